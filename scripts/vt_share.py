#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from spare_use import PHYSICAL, SpareError, read_cells, read_def, spares_of  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef-dir", required=True, help="folder of the kit's cell LEF files")
parser.add_argument("--limit", type=float, default=32.0, help="highest SLVT share in percent")
arguments = parser.parse_args()

try:
    layout = read_def(arguments.def_file)
    spares = spares_of(layout, read_cells(arguments.lef_dir))
except SpareError as error:
    sys.exit(f"FAIL vt:share {error}")

# Kit cells end in _L (LVT), _SL (SLVT) or _R (RVT); taps, fill and macros are left out. Free spares
# are left out too, since their fixed LVT count would thin the share that repair is held to. A used
# spare is design logic and counts.
counts = {"L": 0, "SL": 0, "R": 0}
free = {"L": 0, "SL": 0, "R": 0}
used = 0
for name, (master, *_) in layout.components.items():
    flavour = re.match(r".*_ASAP7_75t_(L|SL|R)$", master)
    if not flavour or master.startswith(PHYSICAL):
        continue
    spare = spares.get(name)
    if spare is not None and not spare.used:
        free[flavour.group(1)] += 1
        continue
    used += spare is not None
    counts[flavour.group(1)] += 1

total = sum(counts.values())
if total == 0:
    sys.exit(f"FAIL vt:share no standard cells found in {arguments.def_file}")
share = 100.0 * counts["SL"] / total
verdict = "PASS" if share <= arguments.limit else "FAIL"
print(f"{verdict} vt:share SLVT {counts['SL']} of {total} cells ({share:.1f}%), "
      f"LVT {counts['L']}, RVT {counts['R']}, limit {arguments.limit:.0f}%, "
      f"{sum(free.values())} free spares aside ({free['SL']} SLVT), {used} used spares counted")
sys.exit(0 if verdict == "PASS" else 1)
