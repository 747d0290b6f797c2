#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
arguments = parser.parse_args()

try:
    with open(arguments.def_file) as handle:
        text = handle.read()
except OSError as error:
    sys.exit(f"FAIL vt:share cannot read {arguments.def_file}: {error.strerror}")
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS")
if start < 0 or end < 0:
    sys.exit(f"FAIL vt:share no COMPONENTS section in {arguments.def_file}")

# Kit cells end in _L (LVT), _SL (SLVT) or _R (RVT); taps, fill and macros are left out. The spares
# are left out too, since their fixed LVT count would thin the share that repair is held to.
counts = {"L": 0, "SL": 0, "R": 0}
spares = {"L": 0, "SL": 0, "R": 0}
for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", text[start:end], re.M):
    flavour = re.match(r".*_ASAP7_75t_(L|SL|R)$", master)
    if flavour and not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        (spares if name.startswith("spare_") else counts)[flavour.group(1)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL vt:share no standard cells found in {arguments.def_file}")
share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"{verdict} vt:share SLVT {counts['SL']} of {total} cells ({share:.1f}%), "
      f"LVT {counts['L']}, RVT {counts['R']}, limit {arguments.limit:.0f}%, "
      f"{sum(spares.values())} spares aside ({spares['SL']} SLVT)")
sys.exit(0 if verdict == "PASS" else 1)
