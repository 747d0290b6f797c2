#!/usr/bin/env python3
import argparse
import csv
import glob
import hashlib
import json
import os
import re
import sys

SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z]+)(\d+)$")
PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
TIE = re.compile(r"^TIE(LO|HI)")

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
parser.add_argument("--min-share", type=float, default=1.0, help="least spare share of the cell area, percent")
arguments = parser.parse_args()


def stop(message):
    print(f"FAIL spare:cells {message}")
    sys.exit(1)


# KIT CELLS
masters = {}
lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
if not lef_files:
    stop(f"no cell LEF in {arguments.lef_dir}")
for lef in lef_files:
    master = pin = None
    with open(lef) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = {"area": None, "inputs": set(), "outputs": set()}
                masters[words[1]] = master
            elif words[:1] == ["SIZE"] and master is not None:
                master["area"] = float(words[1]) * float(words[3])
            elif words[:1] == ["PIN"] and master is not None:
                pin = {"name": words[1], "direction": None, "use": "SIGNAL"}
            elif words[:1] == ["DIRECTION"] and pin is not None:
                pin["direction"] = words[1]
            elif words[:1] == ["USE"] and pin is not None:
                pin["use"] = words[1]
            elif words[:1] == ["END"] and pin is not None and words[1:2] == [pin["name"]]:
                if pin["use"] == "SIGNAL" and pin["direction"] == "INPUT":
                    master["inputs"].add(pin["name"])
                elif pin["use"] == "SIGNAL" and pin["direction"] == "OUTPUT":
                    master["outputs"].add(pin["name"])
                pin = None


# ROUTED DEF
# Components with their master and status, and the pins of every net that reaches a spare.
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_def(level, path):
    try:
        handle = open(path)
    except OSError as error:
        stop(f"{level} cannot read {path}: {error.strerror}")
    components = {}
    nets = {}
    section = None
    statement = []
    wiring = False
    with handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue
            if section is None:
                continue
            if words[0] == "-":
                statement = []
                wiring = False
            # The wiring of a routed net follows its pins and is not kept.
            if section == "NETS" and words[0] in ("+", "NEW"):
                wiring = True
            if not wiring:
                statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            wiring = False
            if section == "COMPONENTS":
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)(.*);", text, re.S)
                if not match:
                    stop(f"{level} unparsed component in {path}: {text.strip()[:80]}")
                name, master, rest = match.groups()
                status = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b", rest)
                components[name] = (master, status.group(1) if status else "UNPLACED")
            else:
                match = re.match(r"\s*-\s+(\S+)(.*)", text, re.S)
                if not match:
                    stop(f"{level} unparsed net in {path}: {text.strip()[:80]}")
                head = re.split(r"\s\+\s|;", match.group(2), maxsplit=1)[0]
                pins = CONNECTION.findall(head)
                if any(instance.startswith("spare_") for instance, _ in pins):
                    nets[match.group(1)] = pins
    if not components:
        stop(f"{level} no COMPONENTS in {path}")
    return components, nets


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Spares' own power from the sign-off run's table, only when that run read this very DEF.
def spare_power(level, def_path, run, expected):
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
    spares = dict.fromkeys(columns, 0.0)
    level_sum = dict.fromkeys(columns, 0.0)
    counted = 0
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
            if SPARE_NAME.match(row["instance"]):
                counted += 1
                for column in columns:
                    spares[column] += values[column]
    if counted == 0:
        stop(f"{level} {table} lists no spares, though its run read this DEF")
    if counted != expected:
        stop(f"{level} {table} lists {counted} spares, the DEF {expected}")
    share = 100 * spares["leakage_w"] / level_sum["leakage_w"] if level_sum["leakage_w"] else 0.0
    return (f"{counted} spares in {table}: leakage {spares['leakage_w'] * 1e9:.4g} nW ({share:.2f}% of the "
            f"level's), internal {spares['internal_w'] * 1e9:.4g} nW, switching {spares['switching_w'] * 1e9:.4g} nW, "
            f"total {spares['total_w'] * 1e9:.4g} nW")


runs = dict(entry.split("=", 1) for entry in arguments.run)
failed = False
for entry in arguments.level:
    level, _, def_path = entry.partition("=")
    components, nets = read_def(level, def_path)
    problems = []

    # AREA
    cell_area = 0.0
    spares = {}
    for name, (master, status) in components.items():
        if master not in masters:
            if name.startswith("spare_"):
                problems.append(f"{name}: master {master} is in no kit LEF")
            continue
        if master.startswith(PHYSICAL) or status not in ("PLACED", "FIXED"):
            continue
        cell_area += masters[master]["area"]
        if name.startswith("spare_"):
            spares[name] = master
    if not spares:
        print(f"FAIL spare:cells {level} no spare cells in {def_path}")
        failed = True
        continue

    by_master = {}
    clusters = {}
    for name, master in spares.items():
        match = SPARE_NAME.match(name)
        if not match:
            problems.append(f"{name}: not named spare_cNN_<kind><index>")
            continue
        by_master.setdefault(master, []).append(name)
        clusters.setdefault(match.group(1), set()).add(master)
        if master.endswith("_ASAP7_75t_SL"):
            problems.append(f"{name}: SLVT master {master}")

    # CLUSTER MIX
    for cluster, kinds in sorted(clusters.items()):
        lacking = [need for need, pattern in NEEDED.items() if not any(pattern.match(kind) for kind in kinds)]
        if lacking:
            problems.append(f"cluster c{cluster} lacks {', '.join(lacking)}")

    # TIES AND OPEN OUTPUTS
    pin_net = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
    tied = 0
    for name, master in sorted(spares.items()):
        if TIE.match(master):
            continue
        for pin in sorted(masters[master]["outputs"]):
            if (name, pin) in pin_net:
                problems.append(f"{name}: output {pin} is on net {pin_net[(name, pin)]}")
        for pin in sorted(masters[master]["inputs"]):
            net = pin_net.get((name, pin))
            drivers = [instance for instance, driver_pin in nets.get(net, [])
                       if instance in components and TIE.match(components[instance][0])
                       and driver_pin in masters[components[instance][0]]["outputs"]]
            if net is None:
                problems.append(f"{name}: input {pin} is open")
            elif not drivers:
                problems.append(f"{name}: input {pin} is on net {net}, which no tie cell drives")
            else:
                tied += 1

    # REPORT
    spare_area = sum(masters[master]["area"] for master in spares.values())
    share = 100 * spare_area / cell_area
    print(f"spares of {level} ({def_path})")
    print(f"  {'master':<26} {'cells':>6} {'area um2':>9}")
    for master in sorted(by_master):
        count = len(by_master[master])
        print(f"  {master:<26} {count:>6} {count * masters[master]['area']:>9.2f}")
    print(f"  {'all':<26} {len(spares):>6} {spare_area:>9.2f}")
    print(f"  clusters {len(clusters)}, {tied} spare inputs on tie nets")
    print(f"  share {spare_area:.2f} of {cell_area:.1f} um2 = {share:.2f}% (cell area of the placed standard cells, "
          f"spares and tie cells included, fillers, taps, decaps and macros aside)")
    if level in runs:
        print(f"  power: {spare_power(level, def_path, runs[level], len(spares))}")
    else:
        print("  power: not stated, no sign-off run given")
    if share < arguments.min_share:
        problems.append(f"spares are {share:.2f}% of the cell area, under {arguments.min_share:g}%")
    for problem in problems[:40]:
        print(f"FAIL spare:cells {level} {problem}")
    if len(problems) > 40:
        print(f"FAIL spare:cells {level} {len(problems) - 40} more")
    if problems:
        failed = True
    else:
        print(f"PASS spare:cells {level} {len(spares)} spares in {len(clusters)} complete clusters, {share:.2f}% "
              f"of the cell area, none SLVT, every input tied, every output open")
sys.exit(1 if failed else 0)
