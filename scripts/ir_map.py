#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys
import tomllib
from pathlib import Path

import numpy as np

import matplotlib

matplotlib.use("Agg")
import matplotlib.pyplot as plt
from matplotlib.patches import Rectangle

parser = argparse.ArgumentParser()
parser.add_argument("engine", help="sign-off output folder of the engine")
parser.add_argument("top", help="sign-off output folder of the top")
parser.add_argument("--engine-config", default="signoff/ldpc_engine.toml")
parser.add_argument("--top-config", default="signoff/ancud_ldpc.toml")
parser.add_argument("--engine-run", default="", help="name of the engine's run, such as its layout commit")
parser.add_argument("--top-run", default="", help="name of the top's run")
parser.add_argument("--engine-tag", default="", help="appended to the engine's file names")
parser.add_argument("--top-tag", default="", help="appended to the top's file names")
parser.add_argument("--scale", type=float, default=1.25, help="power over the peak workload's")
parser.add_argument("--total", type=float, default=3.0, help="drop of both levels together, percent of the supply")
parser.add_argument("--out", default="doc/images")
parser.add_argument("--top-only", action="store_true", help="draw the top's maps alone")
arguments = parser.parse_args()


class InputError(Exception):
    pass


# SIGN-OFF FILES OF ONE LEVEL
ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.*)$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V\s*$", re.M)
NET = re.compile(r"^Net\s*:\s*(\S+)\s*$", re.M)
POWER = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
BLOCK_POWER = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")
SOURCE = re.compile(r'\[list "(\w+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]\]')
HEADER = "Instance,Terminal,Layer,X location,Y location,Voltage"


def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(path.read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    checks = report.get("checks", {})
    items = (checks.get("ir") or {}).get("items") or []
    if not items:
        raise InputError(f"{path} holds no ir results")
    rails = {}
    for item in items:
        name, text = item.get("name", ""), item.get("text", "")
        match = ITEM.match(text)
        if not name.startswith("drop/") or not match:
            raise InputError(f"{path}: unparsed ir item {name!r}: {text!r}")
        rails[name[len("drop/"):]] = {"percent": float(match.group(1)), "share": float(match.group(2))}
    power = None
    for item in (checks.get("power") or {}).get("items") or []:
        if item.get("name") == "total":
            power = POWER.match(item.get("text", ""))
    if not power:
        raise InputError(f"{path}: no power total with its run, mode and corner")
    blocks = dict(match.groups() for match in (BLOCK_POWER.match(note) for note in
                  (checks.get("power") or {}).get("notes", [])) if match)
    return {"design": report.get("top") or report.get("name"), "items": rails, "workload": power.group(2),
            "mode": power.group(3), "corner": power.group(4), "milliwatts": float(power.group(1)), "block_power": blocks}


def read_log(path):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    supplies, nets = SUPPLY.findall(text), NET.findall(text)
    if len(supplies) != 1 or len(nets) < 1:
        raise InputError(f"{path}: no single net and supply voltage")
    try:
        return nets[0], float(supplies[0])
    except ValueError:
        raise InputError(f"{path}: supply voltage {supplies[0]!r} is not a number")


def read_voltages(path):
    names, points = [], []
    try:
        with open(path) as handle:
            header = handle.readline().strip()
            if header != HEADER:
                raise InputError(f"{path}: header {header!r} is not {HEADER!r}")
            for number, line in enumerate(handle, start=2):
                fields = line.rstrip("\n").split(",")
                try:
                    if len(fields) != 6:
                        raise ValueError
                    points.append((float(fields[3]), float(fields[4]), float(fields[5])))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed line {line.strip()!r}")
                names.append(fields[0].replace("\\", ""))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not points:
        raise InputError(f"{path}: no voltage in the file")
    return names, np.array(points)


def read_sources(path, units):
    try:
        text = path.read_text()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    line = next((line for line in text.splitlines() if line.startswith("set ::so::sources ")), None)
    if line is None:
        raise InputError(f"{path}: no sources")
    return [tuple(int(value) / units for value in match[1:]) for match in SOURCE.findall(line)]


# Macros may stand in an included file, and their paths may name the configuration's own variables.
def read_macros(config_path):
    try:
        config = tomllib.loads(Path(config_path).read_text())
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {config_path}: {error}")
    macros, variables = [], {}
    included_files = config.get("include", [])
    for included in [included_files] if isinstance(included_files, str) else included_files:
        more, more_variables = read_macros(included)
        macros += more
        variables.update(more_variables)
    variables.update(config.get("vars", {}))
    return macros + config.get("macro", []), variables


def read_lef_sizes(config_path):
    macros, variables = read_macros(config_path)
    if not macros:
        raise InputError(f"{config_path} names no macro")
    sizes = {}
    for macro in macros:
        lef = macro["lef"]
        for name, value in sorted(variables.items(), key=lambda item: -len(item[0])):
            lef = lef.replace(f"${name}", value)
        lef = Path(os.path.expandvars(lef))
        try:
            text = lef.read_text()
        except OSError as error:
            raise InputError(f"cannot read {lef}: {error.strerror}")
        size = re.search(rf"^MACRO {re.escape(macro['name'])}\b.*?^\s*SIZE ([0-9.]+) BY ([0-9.]+)", text, re.M | re.S)
        if not size:
            raise InputError(f"{lef}: no SIZE for {macro['name']}")
        sizes[macro["name"]] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path, sizes):
    units, die, blocks = None, None, []
    placement = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s*(?:FIXED|PLACED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)")
    try:
        with open(path) as handle:
            inside = False
            for line in handle:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    die = [int(value) for value in re.findall(r"-?\d+", line)]
                elif line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    match = placement.match(line)
                    if match and match.group(2) in sizes:
                        width, height = sizes[match.group(2)]
                        if match.group(5) in ("E", "W", "FE", "FW"):
                            width, height = height, width
                        blocks.append((match.group(1).replace("\\", ""), match.group(2), int(match.group(3)),
                                       int(match.group(4)), width, height))
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    if not units or not die or len(die) != 4:
        raise InputError(f"{path}: no units or die area")
    die = [value / units for value in die]
    blocks = [(name, master, x / units, y / units, width, height) for name, master, x, y, width, height in blocks]
    return units, die, blocks


def read_level(folder, config):
    folder = Path(folder)
    report = read_report(folder)
    units, die, blocks = read_def(folder / "layout" / "final.def", read_lef_sizes(config))
    rails = {}
    for rail, figures in sorted(report.pop("items").items()):
        net, supply = read_log(folder / "ir" / f"{rail}.log")
        if net != rail:
            raise InputError(f"{folder / 'ir' / (rail + '.log')} is the log of {net}")
        names, points = read_voltages(folder / "ir" / f"{rail}.voltage.csv")
        drop = np.abs(points[:, 2] - supply)
        if np.any((points[:, 2] - supply) * (1 if supply == 0 else -1) < -1e-5):
            raise InputError(f"{rail}: a node lies beyond its supply of {supply:g} V")
        rails[rail] = {"supply": supply, "names": names, "x": points[:, 0], "y": points[:, 1], "drop": drop,
                       "figures": figures, "sources": read_sources(folder / "ir" / f"{rail}.tcl", units)}
    volts = max(rail["supply"] for rail in rails.values())
    if volts <= 0 or len(rails) < 2:
        raise InputError(f"{folder}: rails {', '.join(rails)} with no positive supply")

    # The map must be the one that sign-off judged.
    for rail, data in rails.items():
        percent = 100.0 * data["drop"].max() / volts
        if abs(percent - data["figures"]["percent"]) > 0.01:
            raise InputError(f"{rail}: worst drop in the voltage file {percent:.4f}% is not the report's "
                             f"{data['figures']['percent']:g}%")
    return {"volts": volts, "die": die, "blocks": blocks, "rails": rails, **report}


try:
    engine = read_level(arguments.engine, arguments.engine_config)
    top = read_level(arguments.top, arguments.top_config)
except InputError as error:
    print(f"FAIL ir:map {error}")
    sys.exit(1)
same = [engine[key] == top[key] for key in ("workload", "mode", "corner")]
if abs(engine["volts"] - top["volts"]) > 1e-6 or set(engine["rails"]) != set(top["rails"]) or not all(same):
    print("FAIL ir:map the levels differ in supply, rails, workload, mode or corner")
    sys.exit(1)
# Each engine must draw its own run's power in the top's run, or the top's map lacks the engines' current.
counted = top["block_power"].get(engine["design"])
if counted is None or abs(float(counted) - engine["milliwatts"]) >= 0.01:
    print(f"FAIL ir:map the top's run counts {engine['design']} with {counted or 'no'} mW of its own run, "
          f"the engine's run has {engine['milliwatts']:g} mW")
    sys.exit(1)


# PICTURES
def raster(data, die, step):
    columns = int(np.ceil((die[2] - die[0]) / step))
    rows = int(np.ceil((die[3] - die[1]) / step))
    column = np.clip(((data["x"] - die[0]) / step).astype(int), 0, columns - 1)
    row = np.clip(((data["y"] - die[1]) / step).astype(int), 0, rows - 1)
    grid = np.full(rows * columns, -1.0)
    np.maximum.at(grid, row * columns + column, data["drop"])
    grid = grid.reshape(rows, columns)
    return np.ma.masked_less(grid, 0.0)


def draw(level, rail, run, tag, step, is_top):
    data = level["rails"][rail]
    volts, die = level["volts"], level["die"]
    scaled = dict(data, drop=arguments.scale * 1000.0 * data["drop"])
    highest = scaled["drop"].max()
    worst = int(np.argmax(scaled["drop"]))
    blocks = {name: (x, y, width, height) for name, master, x, y, width, height in level["blocks"]}
    nodes = {}
    if is_top:
        for index, instance in enumerate(scaled["names"]):
            if instance in blocks:
                nodes.setdefault(instance, []).append(index)
    limit = arguments.scale * data["figures"]["share"] / 100.0 * volts * 1000.0

    width = 11.0 if is_top else 7.5
    figure, axes = plt.subplots(figsize=(width, width * (die[3] - die[1]) / (die[2] - die[0]) * 0.82 + 1.2))
    colours = plt.get_cmap("inferno_r").copy()
    colours.set_bad("#d8d8d8")
    image = axes.imshow(raster(scaled, die, step), origin="lower", extent=(die[0], die[2], die[1], die[3]),
                        cmap=colours, vmin=0.0, vmax=highest, interpolation="nearest")

    # The top sees each engine as one supply terminal, so an engine is painted with the drop at that node.
    for name, (x, y, block_width, block_height) in blocks.items():
        if is_top:
            node = nodes.get(name, [])
            if len(node) != 1:
                print(f"FAIL ir:map {rail}: {name} has {len(node)} nodes in the top's voltage file")
                sys.exit(1)
            value = scaled["drop"][node[0]]
            axes.add_patch(Rectangle((x, y), block_width, block_height, facecolor=colours(value / highest),
                                     edgecolor="black", linewidth=1.0))
            axes.text(x + block_width / 2, y + block_height / 2, f"{name.split('.')[0]}\n{value:.2f} mV",
                      ha="center", va="center", fontsize=8, color="white" if value > 0.6 * highest else "black")
        else:
            axes.add_patch(Rectangle((x, y), block_width, block_height, fill=False, edgecolor="#505050",
                                     linewidth=0.6))
    # The engine is fed over its whole M6 pins, which would hide the map, so only the top's bumps are drawn.
    for left, bottom, right, upper in data["sources"] if is_top else []:
        axes.add_patch(Rectangle((left, bottom), right - left, upper - bottom, fill=False, edgecolor="#1f6fd0",
                                 linewidth=0.6))

    axes.plot(scaled["x"][worst], scaled["y"][worst], marker="*", markersize=16, color="#00c0ff",
              markeredgecolor="black")
    axes.annotate("worst", (scaled["x"][worst], scaled["y"][worst]), xytext=(8, 8), textcoords="offset points",
                  fontsize=8, color="#00c0ff", fontweight="bold")
    axes.set_xlim(die[0], die[2])
    axes.set_ylim(die[1], die[3])
    axes.set_xlabel("x (um)")
    axes.set_ylabel("y (um)")
    axes.set_title(f"{level['design']}, {rail}: static drop at {arguments.scale:g} x peak power\n"
                   f"sign-off run{' of ' + run if run else ''}, {level['workload']}, {level['corner']}, "
                   f"{volts:g} V\nworst {highest:.2f} mV ({100.0 * highest / 1000.0 / volts:.2f}%) at "
                   f"{scaled['names'][worst]} ({scaled['x'][worst]:.1f}, {scaled['y'][worst]:.1f})",
                   loc="left", fontsize=10)

    bar = figure.colorbar(image, ax=axes, fraction=0.04, pad=0.09 if is_top else 0.16)
    bar.set_label(f"drop (mV) at {arguments.scale:g} x peak")
    percent = bar.ax.secondary_yaxis("left", functions=(lambda mv: mv / volts / 10.0, lambda pct: pct * volts * 10.0))
    percent.set_ylabel(f"% of {volts:g} V")
    if limit <= highest:
        bar.ax.axhline(limit, color="#00c0ff", linewidth=2)
        bar.ax.text(1.3, limit, f"share {arguments.scale:g} x {data['figures']['share']:g}%",
                    transform=bar.ax.get_yaxis_transform(), fontsize=7, va="center")

    if is_top:
        legend = ("Engines are drawn in the colour of the top's drop at the node that ties each one's supply pins. "
                  "Blue squares are the bump sources, grey has no cell.")
    else:
        legend = "Register files are outlined, grey has no cell. The engine is fed at its M6 pins."
    axes.text(0.0, -0.13 if is_top else -0.12, legend, transform=axes.transAxes, fontsize=8, va="top")

    Path(arguments.out).mkdir(parents=True, exist_ok=True)
    name = Path(arguments.out) / f"ir_{level['design']}_{rail}{tag}.png"
    figure.savefig(name, dpi=110, bbox_inches="tight", metadata={"Software": "scripts/ir_map.py"})
    plt.close(figure)
    print(f"wrote {name}: worst {highest:.2f} mV at {scaled['names'][worst]} "
          f"({scaled['x'][worst]:.3f}, {scaled['y'][worst]:.3f})")


for rail in sorted(engine["rails"]):
    if not arguments.top_only:
        draw(engine, rail, arguments.engine_run, arguments.engine_tag, 0.5, False)
    draw(top, rail, arguments.top_run, arguments.top_tag, 1.0, True)


# WORST DROPS AND THE SUM AT THE WORST ENGINE
failures = 0
supply_mv = 1000.0 * engine["volts"]
print(f"drops at {arguments.scale:g} x the peak power of each run ({engine['workload']}, mode {engine['mode']}, "
      f"corner {engine['corner']} at {engine['volts']:g} V): every node's drop from its source times "
      f"{arguments.scale:g}")
for level in (engine, top):
    for rail, data in sorted(level["rails"].items()):
        worst = int(np.argmax(data["drop"]))
        millivolts = arguments.scale * 1000.0 * data["drop"][worst]
        print(f"     {level['design']}/{rail}: {1000.0 * data['drop'][worst]:.2f} mV at peak, "
              f"{millivolts:.2f} mV ({100.0 * millivolts / supply_mv:.2f}%) at {arguments.scale:g} x, "
              f"at {data['names'][worst]}")

engine_names = {name for name, master, *_ in top["blocks"] if master == engine["design"]}
for rail in sorted(top["rails"]):
    data = top["rails"][rail]
    at_engines = [(data["drop"][index], name) for index, name in enumerate(data["names"]) if name in engine_names]
    if len(at_engines) != len(engine_names) or not at_engines:
        print(f"FAIL ir:sum/{rail} the top's voltage file has {len(at_engines)} engine nodes "
              f"for {len(engine_names)} engines")
        failures += 1
        continue
    top_drop, name = max(at_engines)
    own_drop = engine["rails"][rail]["drop"].max()
    millivolts = arguments.scale * 1000.0 * (top_drop + own_drop)
    limit = arguments.total / 100.0 * supply_mv
    ok = millivolts <= limit
    failures += 0 if ok else 1
    print(f"{'PASS' if ok else 'FAIL'} ir:sum/{rail} at {name}: {arguments.scale:g} x ({1000.0 * top_drop:.2f} + "
          f"{1000.0 * own_drop:.2f}) = {millivolts:.2f} mV, {100.0 * millivolts / supply_mv:.2f}% "
          f"against {arguments.total:g}% ({limit:.1f} mV)")

print(f"{'FAILED' if failures else 'PASSED'}: ir maps, {arguments.engine} and {arguments.top}")
sys.exit(1 if failures else 0)
