#!/usr/bin/env python3
import argparse
import collections
import re
import sys

POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)")


class DefError(Exception):
    pass


# DEF READER
# Statements are gathered up to their semicolon. Wiring is kept shape by shape, each shape with the
# layers it draws on, so that a via counts on its cut and on both of its metals.
class Layout:
    def __init__(self, path):
        self.path = path
        self.vias = {}          # DEF via -> layers
        self.components = {}    # name -> (master, status, x, y, orientation)
        self.pins = {}          # name -> statement
        self.special = {}       # name -> statement
        self.nets = {}          # name -> sorted connections
        self.wiring = {}        # name -> set of (layer, shape)
        self.die = None


def tech_vias(lef_path):
    vias = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["VIA"]:
                name = words[1]
                vias[name] = []
            elif words[:1] == ["LAYER"] and name is not None:
                vias[name].append(words[1])
            elif words[:1] == ["END"] and words[1:2] == [name]:
                name = None
    return vias


def statements(handle, first):
    text = first
    while not text.rstrip().endswith(";"):
        line = handle.readline()
        if not line:
            raise DefError("file ends inside a statement")
        text += " " + line.strip()
    return text


def via_layers(text):
    match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", text)
    if match:
        return list(match.groups())
    layers = []
    for layer in re.findall(r"\+ RECT (\S+)", text):
        if layer not in layers:
            layers.append(layer)
    return layers


def net_shapes(routing, vias, name):
    shapes = set()
    for element in re.split(r"\sNEW\s", " " + routing + " "):
        words = element.replace("(", " ( ").replace(")", " ) ").split()
        if not words:
            continue
        layer = words[0]
        style = []
        position = 1
        previous = None
        while position < len(words):
            word = words[position]
            if word == "(":
                end = words.index(")", position)
                values = words[position + 1:end]
                position = end + 1
                if previous is None:
                    x, y = values[0], values[1]
                else:
                    x = previous[0] if values[0] == "*" else values[0]
                    y = previous[1] if values[1] == "*" else values[1]
                point = (int(x), int(y), values[2] if len(values) > 2 else "")
                if previous is not None:
                    ends = sorted([previous, point])
                    shapes.add((layer, ("wire", layer, *ends[0], *ends[1], *style)))
                previous = point
            elif word == "RECT":
                box = [int(value) for value in words[position + 2:position + 6]]
                x, y = previous[:2]
                shapes.add((layer, ("rect", layer, x + box[0], y + box[1], x + box[2], y + box[3])))
                position += 7
            elif word == "VIRTUAL":
                end = words.index(")", position)
                values = words[position + 2:end]
                previous = (int(values[0]), int(values[1]), "")
                position = end + 1
            elif word in ("TAPER", "MASK", "TAPERRULE", "STYLE"):
                step = 1 if word == "TAPER" else 2
                style += words[position:position + step]
                position += step
            elif word in vias:
                if previous is None:
                    raise DefError(f"net {name}: via {word} without a point")
                x, y = previous[:2]
                for via_layer in vias[word]:
                    shapes.add((via_layer, ("via", word, x, y)))
                if layer == vias[word][0]:
                    layer = vias[word][-1]
                elif layer == vias[word][-1]:
                    layer = vias[word][0]
                position += 1
            elif word in ("0", "1", "2", "3") and position == 1:
                position += 1
            else:
                raise DefError(f"net {name}: cannot read '{word}' in its wiring")
    return shapes


def read_def(path, tech_lef, wiring=True):
    layout = Layout(path)
    vias = tech_vias(tech_lef)
    section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DIEAREA":
                    layout.die = line.strip()
                elif words[0] in ("VIAS", "COMPONENTS", "PINS", "SPECIALNETS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if words[0] != "-":
                raise DefError(f"{path}: unexpected line in {section}: {line.strip()[:80]}")
            text = statements(handle, line.strip())
            name = words[1]
            if section == "VIAS":
                vias[name] = via_layers(text)
                layout.vias[name] = vias[name]
            elif section == "COMPONENTS":
                match = re.search(r"\+ (PLACED|FIXED|COVER|UNPLACED)(?: \( (\S+) (\S+) \) (\S+))?", text)
                if not match:
                    raise DefError(f"{path}: component {name} without a status")
                layout.components[name] = (words[2], *match.groups())
            elif section == "PINS":
                layout.pins[name] = " ".join(text.split())
            elif section == "SPECIALNETS":
                layout.special[name] = " ".join(text.split())
            elif section == "NETS":
                parts = re.split(r"\s\+\s", text.rstrip(" ;"))
                connections = sorted(tuple(pair) for pair in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", parts[0][2:]))
                layout.nets[name] = connections
                if wiring:
                    routing = " NEW ".join(part.split(None, 1)[1] for part in parts[1:]
                                           if part.split()[0] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"))
                    layout.wiring[name] = net_shapes(routing, vias, name)
    if layout.die is None or not layout.components:
        raise DefError(f"{path}: no die area or no components")
    return layout


def layers_used(shapes):
    return {layer for layer, _ in shapes}


# COMPARISON

def compare(base, eco, held):
    failures = []
    report = []

    moved = []
    for name in sorted(set(base.components) | set(eco.components)):
        before = base.components.get(name)
        after = eco.components.get(name)
        if before != after:
            moved.append((name, before, after))
    report.append(f"components: {len(base.components)} in the start, {len(eco.components)} in the ECO, "
                  f"{len(moved)} differ in name, master, status, location or orientation")
    for name, before, after in moved[:20]:
        report.append(f"  {name}: {before} -> {after}")
    if moved:
        failures.append(f"{len(moved)} components differ")

    for label, first, second in (("pins", base.pins, eco.pins), ("special nets", base.special, eco.special)):
        changed = sorted(name for name in set(first) | set(second) if first.get(name) != second.get(name))
        report.append(f"{label}: {len(changed)} differ" + (f" ({', '.join(changed[:8])})" if changed else ""))
        if changed:
            failures.append(f"{len(changed)} {label} differ")
    if base.die != eco.die:
        failures.append("the die area differs")

    connected = sorted(name for name in set(base.nets) | set(eco.nets) if base.nets.get(name) != eco.nets.get(name))
    added_nets = sorted(set(eco.nets) - set(base.nets))
    report.append(f"nets: {len(base.nets)} in the start, {len(eco.nets)} in the ECO, {len(added_nets)} added, "
                  f"{len(connected)} with other connections")
    for name in connected:
        before = set(base.nets.get(name, []))
        after = set(eco.nets.get(name, []))
        gained = " ".join(f"+{inst}/{pin}" for inst, pin in sorted(after - before))
        lost = " ".join(f"-{inst}/{pin}" for inst, pin in sorted(before - after))
        report.append(f"  {name}: {' '.join(part for part in (gained, lost) if part)}")

    per_layer = collections.defaultdict(lambda: [0, 0, set()])
    rerouted = []
    for name in sorted(set(base.wiring) | set(eco.wiring)):
        before = base.wiring.get(name, set())
        after = eco.wiring.get(name, set())
        if before == after:
            continue
        rerouted.append(name)
        for layer, _ in before - after:
            per_layer[layer][0] += 1
            per_layer[layer][2].add(name)
        for layer, _ in after - before:
            per_layer[layer][1] += 1
            per_layer[layer][2].add(name)
    report.append(f"nets rerouted: {len(rerouted)}")
    for name in rerouted:
        before = layers_used(base.wiring.get(name, set()))
        after = layers_used(eco.wiring.get(name, set()))
        report.append(f"  {name}: layers {','.join(sorted(before)) or '-'} -> {','.join(sorted(after)) or '-'}")
    report.append("layer  shapes removed  shapes added  nets")
    for layer in sorted(per_layer, key=layer_order):
        removed, added, nets = per_layer[layer]
        mark = "  HELD" if layer in held else ""
        report.append(f"{layer:<6} {removed:>14} {added:>13} {len(nets):>5}{mark}")
        if layer in held:
            failures.append(f"{layer} changed on {len(nets)} nets ({', '.join(sorted(nets)[:5])})")
    return report, failures


def layer_order(layer):
    match = re.match(r"([A-Za-z]+)(\d+)", layer)
    if not match:
        return (99, layer)
    return (int(match.group(2)) * 2 + (1 if match.group(1).upper() == "V" else 0), layer)


# FAULTS
# A copy of the ECO's DEF with one fault: the first placed cell that is not fill moved by a site, or the
# first M5 segment of a signal net made one track longer.
def broken_copy(path, fault, out):
    section = None
    done = False
    with open(path) as source, open(out, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] in (["COMPONENTS"], ["NETS"]):
                section = words[0]
            elif words[:1] == ["END"]:
                section = None
            if not done and fault == "cell" and section == "COMPONENTS" and words[:1] == ["-"] \
                    and not words[2].startswith(("FILLER", "TAPCELL")):
                match = re.search(r"\+ PLACED \( (\d+) ", line)
                if match:
                    line = line.replace(match.group(0), f"+ PLACED ( {int(match.group(1)) + 54} ")
                    done = f"component {words[1]} moved by 54 units"
            elif not done and fault == "held" and section == "NETS":
                match = re.search(r"NEW M5 \( (\d+) (\d+) \) \( \* (\d+) \)", line)
                if match:
                    longer = int(match.group(3)) + 36 if int(match.group(3)) > int(match.group(2)) \
                        else int(match.group(3)) - 36
                    line = line.replace(match.group(0), match.group(0).replace(f"* {match.group(3)}", f"* {longer}"))
                    done = f"an M5 segment at ({match.group(1)}, {match.group(2)}) made longer"
            target.write(line)
    if not done:
        raise DefError(f"{path}: no place for the {fault} fault")
    return done


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="the released DEF")
    parser.add_argument("eco", help="the DEF after the ECO")
    parser.add_argument("--tech-lef", required=True, help="technology LEF, for the layers of its vias")
    parser.add_argument("--held", nargs="*", default=[], help="layers that must keep every shape")
    parser.add_argument("--fault", choices=("cell", "held"), help="compare with a broken copy of the ECO's DEF")
    parser.add_argument("--fault-out", help="where the broken copy goes")
    args = parser.parse_args()
    try:
        if args.fault:
            print(f"fault: {broken_copy(args.eco, args.fault, args.fault_out)} in {args.fault_out}")
            args.eco = args.fault_out
        base = read_def(args.start, args.tech_lef)
        eco = read_def(args.eco, args.tech_lef)
    except (DefError, OSError, ValueError, IndexError) as error:
        print(f"FAIL eco-compare: {error}")
        return 1
    report, failures = compare(base, eco, set(args.held))
    print(f"start {args.start}")
    print(f"eco   {args.eco}")
    print("\n".join(report))
    if failures:
        for failure in failures:
            print(f"FAIL eco-compare: {failure}")
        return 1
    print(f"PASS eco-compare: no component, pin or special net changed, and no shape on {' '.join(args.held)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
