#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("engine", help="sign-off output folder of the engine")
parser.add_argument("top", help="sign-off output folder of the top")
parser.add_argument("--scale", type=float, default=1.25, help="power over the peak workload's")
parser.add_argument("--total", type=float, default=3.0, help="drop of both levels together, percent of the supply")
parser.add_argument("--engine-master", default="ldpc_engine", help="the engine's cell in the top's layout")
arguments = parser.parse_args()

failures = 0


def verdict(name, ok, detail):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {name:<18} {detail}")
    if not ok:
        failures += 1


# The ir check gives one item per supply net, such as
#   drop/VSS  "1.2323 % (at most 1), 8.63 mV at clkbuf_leaf_50_clk_core (58.428, 42.12)"
# and the solver's log of each net states the voltage that the net was analyzed at.
ITEM = re.compile(r"^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.*)$")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+) V\s*$", re.M)
# The power check's total, and its note on the power that each block was counted with.
POWER = re.compile(r"^([0-9.]+) mW on the run (\S+), mode (\S+), corner (\S+)$")
BLOCK_POWER = re.compile(r"^each (\S+) counts with the ([0-9.]+) mW of its own run$")


def read_level(level, folder):
    report_file = Path(folder) / "report.json"
    try:
        report = json.loads(report_file.read_text())
    except (OSError, ValueError) as error:
        verdict(f"ir:report/{level}", False, f"cannot read {report_file}: {error}")
        return None
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        verdict(f"ir:report/{level}", False, f"{report_file} holds no ir results")
        return None

    rails = {}
    problems = []
    for item in check["items"]:
        name = item.get("name", "")
        match = ITEM.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            problems.append(f"unparsed item {name!r}: {item.get('text')!r}")
            continue
        percent, share, millivolts, place = match.groups()
        rails[name[len("drop/"):]] = {"percent": float(percent), "share": float(share),
                                     "mv": float(millivolts), "place": place}

    supplies = []
    for rail in rails:
        log = Path(folder) / "ir" / f"{rail}.log"
        try:
            found = SUPPLY.findall(log.read_text())
        except OSError:
            found = []
        if len(found) != 1:
            problems.append(f"no supply voltage in {log}")
        else:
            supplies.append(float(found[0]))
    volts = max(supplies, default=0.0)
    if volts <= 0:
        problems.append("no rail at a positive supply")
    for rail, figures in rails.items():
        if volts > 0 and figures["percent"] > 0:
            implied = figures["mv"] / figures["percent"] / 10.0
            if abs(implied - volts) > 0.01 * volts:
                problems.append(f"{rail}: {figures['mv']} mV is not {figures['percent']}% of {volts} V")

    power = next((POWER.match(item.get("text", "")) for item in (report["checks"].get("power") or {}).get("items", [])
                  if item.get("name") == "total"), None)
    if not power:
        problems.append("no power total with its run, mode and corner")
    blocks = dict(match.groups() for match in (BLOCK_POWER.match(note) for note in
                  (report["checks"].get("power") or {}).get("notes", [])) if match)

    rail_names = ", ".join(sorted(rails)) or "none"
    verdict(f"ir:report/{level}", not problems and len(rails) >= 2,
            "; ".join([f"{report_file}: rails {rail_names} at {volts:g} V, ir check {check.get('status')}"]
                      + problems))
    if problems or len(rails) < 2:
        return None
    return {"volts": volts, "rails": rails, "power": power.groups(), "blocks": blocks}


# The top's drop is that of as many engines as its run's layout places, each drawing the power of the
# engine's run at the same workload, mode and corner. A top run without the engine's power gives the top's
# own drop alone.
def placed_engines(folder):
    path = Path(folder) / "layout" / "final.def"
    count = 0
    inside = False
    try:
        with open(path) as handle:
            for line in handle:
                if line.startswith("COMPONENTS "):
                    inside = True
                elif line.startswith("END COMPONENTS"):
                    break
                elif inside:
                    words = line.split()
                    count += words[:1] == ["-"] and words[2:3] == [arguments.engine_master]
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    return count, path


levels = {"engine": read_level("engine", arguments.engine), "top": read_level("top", arguments.top)}
engines, layout = placed_engines(arguments.top)
if engines is None:
    verdict("ir:engines", False, layout)
elif None not in levels.values():
    engine_mw, *engine_run = levels["engine"]["power"]
    counted = levels["top"]["blocks"].get(arguments.engine_master)
    same = counted is not None and abs(float(counted) - float(engine_mw)) < 0.01
    same_run = engine_run == list(levels["top"]["power"][1:])
    verdict("ir:engines", engines > 0 and same and same_run,
            f"{engines} {arguments.engine_master} in {layout}, each with "
            + (f"{counted} mW of its own run" if counted else "no power of its own run in the top's run")
            + f", the engine's run {engine_mw} mW" + ("" if same_run else
            f" on {', '.join(engine_run)} against the top's {', '.join(levels['top']['power'][1:])}"))
if None in levels.values():
    sys.exit(1)

# EACH LEVEL AGAINST ITS SHARE
# Shares are given at the peak workload's power, which is what sign-off simulates.
for level, data in levels.items():
    for rail, figures in sorted(data["rails"].items()):
        verdict(f"ir:{level}/{rail}", figures["percent"] <= figures["share"],
                f"{figures['mv']:.2f} mV, {figures['percent']:.3f}% at peak against {figures['share']:g}%, "
                f"x{arguments.scale:g} gives {arguments.scale * figures['percent']:.3f}% "
                f"against {arguments.scale * figures['share']:.3f}% (worst at {figures['place']})")

# BOTH LEVELS PER RAIL
engine, top = levels["engine"], levels["top"]
if abs(engine["volts"] - top["volts"]) > 1e-6:
    verdict("ir:supply", False, f"engine at {engine['volts']:g} V, top at {top['volts']:g} V")
for rail in sorted(set(engine["rails"]) | set(top["rails"])):
    if rail not in engine["rails"] or rail not in top["rails"]:
        verdict(f"ir:total/{rail}", False, "rail found at one level only")
        continue
    millivolts = arguments.scale * (engine["rails"][rail]["mv"] + top["rails"][rail]["mv"])
    supply_mv = 1000.0 * engine["volts"]
    limit = arguments.total / 100.0 * supply_mv
    verdict(f"ir:total/{rail}", millivolts <= limit,
            f"{arguments.scale:g} x ({engine['rails'][rail]['mv']:.2f} + {top['rails'][rail]['mv']:.2f}) = "
            f"{millivolts:.2f} mV, {100.0 * millivolts / supply_mv:.2f}% of {engine['volts']:g} V "
            f"against {arguments.total:g}% ({limit:.1f} mV)")

print(f"{'FAILED' if failures else 'PASSED'}: ir budget, {arguments.engine} and {arguments.top}")
sys.exit(1 if failures else 0)
