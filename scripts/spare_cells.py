#!/usr/bin/env python3
import argparse
import csv
import hashlib
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from spare_use import PHYSICAL, TIE, SpareError, read_cells, read_def, spares_of  # noqa: E402

# Every cluster must offer each of these, so that a metal-only fix finds its gate near the logic.
NEEDED = {
    "scan flop": re.compile(r"^SDFH"),
    "NAND2": re.compile(r"^NAND2"),
    "NOR2": re.compile(r"^NOR2"),
    "inverter": re.compile(r"^INV"),
    "AOI, OAI or mux": re.compile(r"^(AOI|OAI|MUX)"),
    "buffer or delay cell": re.compile(r"^(BUF|HB\d)"),
}

parser = argparse.ArgumentParser()
parser.add_argument("--level", action="append", required=True, metavar="NAME=DEF",
                    help="a level and its routed DEF")
parser.add_argument("--run", action="append", default=[], metavar="NAME=FOLDER",
                    help="the level's sign-off run, for the spares' power where its table is there")
parser.add_argument("--lef-dir", required=True, help="folder of the kit's cell LEF files")
parser.add_argument("--min-share", type=float, default=1.0, help="least free spare share of the cell area, percent")
parser.add_argument("--max-used", type=int, help="most spares that may be used (0 for a layout before any ECO)")
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL spare:cells {message}")
    sys.exit(1)


try:
    masters = read_cells(arguments.lef_dir)
except SpareError as error:
    stop(str(error))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# POWER
# Free spares' own power from the sign-off run's table, only when that run read this very DEF. Used
# spares are design logic and stay in the level's power.
def spare_power(level, def_path, run, spares):
    report = os.path.join(run, "report.json")
    table = os.path.join(run, "power", "instances.tsv")
    if not os.path.isfile(report) or not os.path.isfile(table):
        return f"not stated, no sign-off power table in {run}"
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    read = {name: digest for name, digest in inputs.items() if name.endswith(".def")}
    if sha256(def_path) not in read.values():
        return f"not stated, the DEF that {run} read ({', '.join(sorted(read)) or 'none'}) is not this one"
    columns = ("leakage_w", "internal_w", "switching_w", "total_w")
    free = dict.fromkeys(columns, 0.0)
    level_sum = dict.fromkeys(columns, 0.0)
    counted = set()
    with open(table, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames is None or not {"instance", *columns} <= set(reader.fieldnames):
            stop(f"{level} {table} has no columns instance, {', '.join(columns)}")
        for row in reader:
            try:
                values = {column: float(row[column]) for column in columns}
            except ValueError:
                stop(f"{level} unreadable power in {table} for {row['instance']}")
            for column in columns:
                level_sum[column] += values[column]
            spare = spares.get(row["instance"])
            if spare is None:
                continue
            counted.add(spare.name)
            if not spare.used:
                for column in columns:
                    free[column] += values[column]
    if not counted:
        stop(f"{level} {table} lists no spares, though its run read this DEF")
    if counted != set(spares):
        stop(f"{level} {table} lists {len(counted)} spares, the DEF {len(spares)}")
    share = 100 * free["leakage_w"] / level_sum["leakage_w"] if level_sum["leakage_w"] else 0.0
    free_count = sum(not spare.used for spare in spares.values())
    return (f"{free_count} free spares in {table}: leakage {free['leakage_w'] * 1e9:.4g} nW ({share:.2f}% of the "
            f"level's), internal {free['internal_w'] * 1e9:.4g} nW, switching {free['switching_w'] * 1e9:.4g} nW, "
            f"total {free['total_w'] * 1e9:.4g} nW")


def describe(spare):
    pins = [f"{pin} {net or 'open'}" for pin, net in list(spare.inputs.items()) + list(spare.outputs.items())]
    return ", ".join(pins)


runs = dict(entry.split("=", 1) for entry in arguments.run)
failed = False
for entry in arguments.level:
    level, _, def_path = entry.partition("=")
    try:
        layout = read_def(def_path)
        all_spares = spares_of(layout, masters)
    except SpareError as error:
        print(f"FAIL spare:cells {level} {error}")
        failed = True
        continue
    components = layout.components
    problems = []
    notes = []

    # AREA
    cell_area = 0.0
    for name, (master, status, *_) in components.items():
        if master not in masters or master.startswith(PHYSICAL) or status not in ("PLACED", "FIXED"):
            continue
        cell_area += masters[master]["area"]
    spares = {name: spare for name, spare in all_spares.items() if components[name][1] in ("PLACED", "FIXED")}
    if not spares:
        print(f"FAIL spare:cells {level} no spare cells in {def_path}")
        failed = True
        continue
    for name in sorted(set(all_spares) - set(spares)):
        problems.append(f"{name}: not placed")
    used = {name: spare for name, spare in spares.items() if spare.used}
    free = {name: spare for name, spare in spares.items() if not spare.used}

    # FLAVOUR
    for name, spare in sorted(spares.items()):
        if spare.master.endswith("_ASAP7_75t_SL"):
            problems.append(f"{name}: SLVT master {spare.master}")

    # CLUSTER MIX
    # Every cluster was placed with the whole mix. A kind that an ECO has used up is only noted, and
    # the reach check tells how far the next free one lies.
    placed_kinds = {}
    free_kinds = {}
    for spare in spares.values():
        placed_kinds.setdefault(spare.cluster, set()).add(spare.master)
        if not spare.used:
            free_kinds.setdefault(spare.cluster, set()).add(spare.master)
    complete = 0
    for cluster, kinds in sorted(placed_kinds.items()):
        lacking = [need for need, pattern in NEEDED.items() if not any(pattern.match(kind) for kind in kinds)]
        if lacking:
            problems.append(f"cluster c{cluster:02d} lacks {', '.join(lacking)}")
            continue
        left = free_kinds.get(cluster, set())
        spent = [need for need, pattern in NEEDED.items() if not any(pattern.match(kind) for kind in left)]
        if spent:
            notes.append(f"cluster c{cluster:02d} has no free {', '.join(spent)} left")
        else:
            complete += 1

    # TIES AND PINS
    # A free spare has every input on a net of a tie cell and its outputs open. A used spare must have no
    # open input.
    drivers = {}
    for net, pins in layout.nets.items():
        drivers[net] = [instance for instance, pin in pins if instance in components
                        and TIE.match(components[instance][0])
                        and pin in masters.get(components[instance][0], {}).get("outputs", ())]
    tied = 0
    for name, spare in sorted(spares.items()):
        if spare.is_tie:
            continue
        for pin, net in spare.inputs.items():
            if net is None:
                problems.append(f"{name}: input {pin} is open")
            elif not spare.used and not drivers.get(net):
                problems.append(f"{name}: input {pin} is on net {net}, which no tie cell drives")
            elif not spare.used:
                tied += 1
    if arguments.max_used is not None and len(used) > arguments.max_used:
        problems.append(f"{len(used)} spares used, at most {arguments.max_used}: {', '.join(sorted(used)[:8])}")

    # REPORT
    free_area = sum(masters[spare.master]["area"] for spare in free.values())
    share = 100 * free_area / cell_area
    print(f"spares of {level} ({def_path})")
    print(f"  {'master':<26} {'placed':>6} {'used':>6} {'free':>6} {'free um2':>9}")
    for master in sorted({spare.master for spare in spares.values()}):
        placed = sum(spare.master == master for spare in spares.values())
        spent = sum(spare.master == master for spare in used.values())
        print(f"  {master:<26} {placed:>6} {spent:>6} {placed - spent:>6} "
              f"{(placed - spent) * masters[master]['area']:>9.2f}")
    print(f"  {'all':<26} {len(spares):>6} {len(used):>6} {len(free):>6} {free_area:>9.2f}")
    print(f"  clusters {len(placed_kinds)}, {complete} with a free spare of every kind, "
          f"{tied} free spare inputs on tie nets")
    for name, spare in sorted(used.items()):
        x, y = components[name][2:4]
        print(f"  used {name} {spare.master} at ({x / layout.units:.3f}, {y / layout.units:.3f}) um: "
              f"{describe(spare)}")
    for note in notes:
        print(f"  {note}")
    print(f"  share {free_area:.2f} of {cell_area:.1f} um2 = {share:.2f}% (free spares against the cell area of "
          f"the placed standard cells, spares and tie cells included, fillers, taps, decaps and macros aside)")
    if level in runs:
        print(f"  power: {spare_power(level, def_path, runs[level], spares)}")
    else:
        print("  power: not stated, no sign-off run given")
    if share < arguments.min_share:
        problems.append(f"free spares are {share:.2f}% of the cell area, under {arguments.min_share:g}%")
    for problem in problems[:40]:
        print(f"FAIL spare:cells {level} {problem}")
    if len(problems) > 40:
        print(f"FAIL spare:cells {level} {len(problems) - 40} more")
    if problems:
        failed = True
    else:
        print(f"PASS spare:cells {level} {len(free)} free and {len(used)} used spares in {len(placed_kinds)} clusters, "
              f"{share:.2f}% of the cell area free, none SLVT, every free input tied, no used input open")
sys.exit(1 if failed else 0)
