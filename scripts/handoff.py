#!/usr/bin/env python3
import argparse
import csv
import datetime
import hashlib
import json
import os
import re
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def load_report(run):
    path = os.path.join(run, "report.json")
    if not os.path.isfile(path):
        sys.exit(f"FAIL handoff: no sign-off report {path}")
    with open(path) as stream:
        return path, json.load(stream)


def run_time(path):
    stamp = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    return stamp.strftime("%Y-%m-%d %H:%M:%S UTC")


# SIGN-OFF CURRENCY

def current(args):
    # Each run's report must exist, and every input that it hashed must still have that content.
    stale = []
    for run in args.runs:
        path, report = load_report(run)
        inputs = report.get("inputs")
        if not inputs:
            sys.exit(f"FAIL handoff: {path} lists no inputs")
        print(f"{path} {sha256(path)} verdict {report.get('verdict')}")
        for name, digest in sorted(inputs.items()):
            if not os.path.isfile(name):
                stale.append(f"{name} (missing)")
            elif sha256(name) != digest:
                stale.append(f"{name} (changed since {path})")
            else:
                print(f"  {name} {digest}")
    if stale:
        print("FAIL handoff: the databases are not the ones signed off:", file=sys.stderr)
        for name in stale:
            print(f"  {name}", file=sys.stderr)
        sys.exit(1)


# TIMING COMPARISON

FIGURE = re.compile(r"^FIGURE (\S+) (-?[0-9.]+)$")


def compare(args):
    _, report = load_report(args.run)
    wanted = {name: value for name, value in report["figures"].items()
              if re.fullmatch(r"(setup|hold)_slack_(func|shift)_(SS|TT|FF)_ns", name)}
    if not wanted:
        sys.exit(f"FAIL handoff: {args.run}/report.json has no setup or hold figure by mode and corner")
    measured = {}
    for log in args.logs:
        with open(log) as stream:
            for line in stream:
                match = FIGURE.match(line.strip())
                if match:
                    measured[match.group(1)] = float(match.group(2))
    tolerance = args.tolerance_ps / 1000.0
    failed = 0
    rows = []
    for name in sorted(wanted):
        signed = wanted[name]
        if name not in measured:
            rows.append((name, signed, None, None, "FAIL"))
            failed += 1
            continue
        difference = measured[name] - signed
        verdict = "PASS" if abs(difference) <= tolerance else "FAIL"
        failed += verdict == "FAIL"
        rows.append((name, signed, measured[name], difference, verdict))
    for name in sorted(set(measured) - set(wanted)):
        rows.append((name, None, measured[name], None, "FAIL"))
        failed += 1
    print(f"{report['name']}: handoff timing against {args.run}/report.json, tolerance {args.tolerance_ps} ps")
    print(f"{'figure':32} {'sign-off ps':>12} {'handoff ps':>12} {'diff ps':>9}")
    for name, signed, handed, difference, verdict in rows:
        cells = [f"{value * 1000:+12.3f}" if value is not None else f"{'none':>12}" for value in (signed, handed)]
        gap = f"{difference * 1000:+9.3f}" if difference is not None else f"{'':>9}"
        print(f"{verdict} {name:27} {cells[0]} {cells[1]} {gap}")
    for side in ("setup", "hold"):
        name = f"{side}_slack_ns"
        if name in report["figures"]:
            worst = [value for key, value in measured.items() if key.startswith(side)]
            print(f"{name}: sign-off {report['figures'][name] * 1000:+.3f} ps, "
                  f"handoff {min(worst) * 1000:+.3f} ps" if worst else f"{name}: no handoff figure")
    print(f"{'FAILED' if failed else 'PASSED'}: {len(rows) - failed} of {len(rows)} figures within {args.tolerance_ps} ps")
    sys.exit(1 if failed else 0)


# SPARE CELLS

SPARE = re.compile(r"^spare_c(\d+)_([a-z]+)\d+$")


# Every spare of a level from its DEF: master, cluster, kind, placement origin and orientation.
def spares(args):
    try:
        stream = open(args.def_file)
    except OSError as error:
        sys.exit(f"FAIL handoff: cannot read {args.def_file}: {error.strerror}")
    units = None
    rows = []
    inside = False
    statement = ""
    with stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["COMPONENTS"]:
                inside = True
            elif words[:2] == ["END", "COMPONENTS"]:
                break
            elif inside:
                statement += line
                if not line.rstrip().endswith(";"):
                    continue
                component, statement = statement, ""
                match = re.match(r"\s*-\s+(\S+)\s+(\S+)", component)
                if not match:
                    sys.exit(f"FAIL handoff: unparsed component in {args.def_file}: {component.strip()[:80]}")
                name, master = match.groups()
                spare = SPARE.match(name)
                if not name.startswith("spare_"):
                    continue
                place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", component)
                if not spare or not place:
                    sys.exit(f"FAIL handoff: spare {name} in {args.def_file} is misnamed or not placed")
                rows.append((int(spare.group(1)), name, master, spare.group(2), int(place.group(2)),
                             int(place.group(3)), place.group(4)))
    if units is None:
        sys.exit(f"FAIL handoff: no UNITS in {args.def_file}")
    if not rows:
        sys.exit(f"FAIL handoff: no spare cells in {args.def_file}")
    with open(args.out, "w", newline="") as out:
        writer = csv.writer(out, lineterminator="\n")
        writer.writerow(["instance", "master", "cluster", "kind", "x_um", "y_um", "orientation"])
        for cluster, name, master, kind, x, y, orientation in sorted(rows):
            writer.writerow([name, master, f"c{cluster:02d}", kind, f"{x / units:.3f}", f"{y / units:.3f}",
                             orientation])
    print(f"{args.out}: {len(rows)} spares in {len({row[0] for row in rows})} clusters from {args.def_file}")


# MANIFEST

def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


LEVELS = {"ldpc_engine": "build/pd/engine", "ancud_ldpc": "build/pd/top"}
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}


# What made each file of the folder, by its path in it.
def sources(commit, changed):
    table = {"timing_check.txt": "make handoff-timing: flat timing of each level from this folder alone, "
                                 "against the setup and hold figures of its sign-off report"}
    for level, layout in LEVELS.items():
        run = f"build/signoff/{level}"
        table[f"{level}/{level}.gds"] = f"copy of {layout}/final.gds, read by the sign-off run {run}" + (
            ", with the engine merged in" if level == "ancud_ldpc" else "")
        table[f"{level}/{level}.spef"] = (f"copy of {run}/parasitics/SS.spef, the sign-off run's own extraction, "
                                          "the same at SS, TT and FF")
        for netlist, supplies in ((f"{level}.v", "without"), (f"{level}.pg.v", "with")):
            table[f"{level}/{netlist}"] = (f"written by flow/common/write_routed_netlist.tcl from {layout}/final.def, "
                                           f"{supplies} supply pins, fill and taps left out")
        for mode in ("func", "shift"):
            for corner in CORNERS:
                table[f"{level}/{level}.{mode}.{corner}.sdc"] = (
                    f"written by scripts/handoff_sdc.tcl from constraints/{level}.sdc with SIGNOFF_MODE={mode}, "
                    f"on this folder's netlist and SPEF at {corner}")
        table[f"{level}/{level}.spares.csv"] = (
            f"written by scripts/handoff.py spares from {layout}/final.def: every spare cell with its master, "
            "cluster, kind, placement origin in um and orientation as in the DEF")
        for name in (f"{level}.toml", f"{level}.limits.toml"):
            state = "changed in the tree since" if f"signoff/{name}" in changed else "as at"
            table[f"{level}/{name}"] = f"generated copy of signoff/{name}, {state} commit {commit[:7]}"
    table["ldpc_engine/ldpc_engine.lef"] = "copy of build/pd/engine/ldpc_engine.lef, written by flow/engine/20_views.tcl"
    table["ancud_ldpc/ancud_ldpc.lef"] = ("written by flow/top/20_views.tcl from build/pd/top/final.def, "
                                          "the M9 straps added to the supply pins")
    for corner, name in CORNERS.items():
        table[f"ldpc_engine/ldpc_engine_{corner}.lib"] = (
            f"copy of build/pd/engine/ldpc_engine_{name}.lib, written by flow/engine/20_views.tcl, "
            "the view that the top's sign-off read")
        table[f"ancud_ldpc/ancud_ldpc_{corner}.lib"] = (
            f"written by flow/top/20_views.tcl at {corner} from build/pd/top/final.def and ancud_ldpc.spef, "
            "without the driving cell")
    for vt in ("RVT", "LVT", "SLVT"):
        for corner in CORNERS:
            name = f"asap7sc7p5t_SEQ_{vt}_{corner}_nldm_220123.lib"
            table[f"kit/{name}"] = (f"written by scripts/strip_gate_condition.tcl from the kit's {name}, "
                                    "the clock gates' arc condition removed as sign-off does")
    return table


def manifest(args):
    folder = args.folder
    changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
    commit = git("rev-parse", "HEAD").strip()
    table = sources(commit, changed)
    runs = {}
    for run in args.runs:
        path, report = load_report(run)
        figures = report.get("figures", {})
        runs[report["name"]] = {
            "report": path,
            "sha256": sha256(path),
            "verdict": report.get("verdict"),
            "time": run_time(path),
            "setup_slack_ns": figures.get("setup_slack_ns"),
            "hold_slack_ns": figures.get("hold_slack_ns"),
        }
    files = []
    for root, _, names in os.walk(folder):
        for name in sorted(names):
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative == os.path.basename(args.out):
                continue
            if relative not in table:
                sys.exit(f"FAIL handoff: {relative} has no recorded source")
            files.append({"file": relative, "sha256": sha256(path), "bytes": os.path.getsize(path),
                          "made_by": table[relative]})
    missing = sorted(set(table) - {entry["file"] for entry in files})
    if missing:
        sys.exit(f"FAIL handoff: recorded but not written: {', '.join(missing)}")
    record = {
        "design": "ancud_ldpc",
        "levels": ["ldpc_engine", "ancud_ldpc"],
        "commit": commit,
        "tree_clean": not changed,
        "tree_changes": changed,
        "target": args.target,
        "written": datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M:%S UTC"),
        "signoff_runs": runs,
        "files": sorted(files, key=lambda entry: entry["file"]),
    }
    with open(os.path.join(folder, args.out), "w") as stream:
        json.dump(record, stream, indent=2)
        stream.write("\n")
    print(f"{os.path.join(folder, args.out)}: {len(files)} files, commit {record['commit'][:7]}"
          f"{'' if not changed else f', {len(changed)} tracked files changed in the tree'}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("current")
    step.add_argument("runs", nargs="+")
    step.set_defaults(action=current)
    step = commands.add_parser("compare")
    step.add_argument("--run", required=True)
    step.add_argument("--tolerance-ps", type=float, required=True)
    step.add_argument("logs", nargs="+")
    step.set_defaults(action=compare)
    step = commands.add_parser("spares")
    step.add_argument("--def", dest="def_file", required=True)
    step.add_argument("--out", required=True)
    step.set_defaults(action=spares)
    step = commands.add_parser("manifest")
    step.add_argument("--folder", required=True)
    step.add_argument("--target", required=True)
    step.add_argument("--out", default="manifest.json")
    step.add_argument("runs", nargs="+")
    step.set_defaults(action=manifest)
    args = parser.parse_args()
    args.action(args)


if __name__ == "__main__":
    main()
