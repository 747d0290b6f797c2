"""Current a bump at the top, from the branch currents of a sign-off run's static drop analysis."""
import argparse
import collections
import csv
import re
import sys

PITCH = 50.0
OFFSET = 25.0
HALF_BOX = 0.8


def sources(config, net):
    text = open(config).read()
    start = text.find(f"sources.{net} = [")
    if start < 0:
        sys.exit(f"bump_current: no sources.{net} in {config}")
    block = text[start:text.index("\n]", start)]
    points = [(float(x), float(y)) for x, y in re.findall(r'\["M9", ([0-9.]+), ([0-9.]+)\]', block)]
    if not points:
        sys.exit(f"bump_current: sources.{net} in {config} holds no M9 point")
    return points


def bump_of(point):
    x, y = point
    return (OFFSET + PITCH * round((x - OFFSET) / PITCH), OFFSET + PITCH * round((y - OFFSET) / PITCH))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="a sign-off output folder of the top")
    parser.add_argument("--config", default="signoff/ancud_ldpc.toml")
    args = parser.parse_args()
    for net in ("VDD", "VSS"):
        points = sources(args.config, net)

        def source_at(x, y):
            for px, py in points:
                if abs(x - px) <= HALF_BOX + 1e-3 and abs(y - py) <= HALF_BOX + 1e-3:
                    return (px, py)
            return None

        into = collections.defaultdict(float)
        rows = 0
        path = f"{args.run}/ir/{net}.current.csv"
        with open(path) as handle:
            reader = csv.reader(handle)
            next(reader)
            for row in reader:
                if len(row) != 7:
                    sys.exit(f"bump_current: unparsed line {reader.line_num} of {path}")
                rows += 1
                layer0, x0, y0, layer1, x1, y1, amps = row
                if "M9" not in (layer0, layer1):
                    continue
                first = source_at(float(x0), float(y0)) if layer0 == "M9" else None
                second = source_at(float(x1), float(y1)) if layer1 == "M9" else None
                if first and not second:
                    into[first] += abs(float(amps))
                elif second and not first:
                    into[second] += abs(float(amps))
        if not into:
            sys.exit(f"bump_current: no current leaves the {net} sources in {path} ({rows} branches)")
        bumps = collections.defaultdict(float)
        for point, amps in into.items():
            bumps[bump_of(point)] += amps
        most = max(bumps, key=bumps.get)
        least = min(bumps, key=bumps.get)
        total = sum(bumps.values())
        print(f"{net}: {len(bumps)} bumps, {total * 1e3:.1f} mA leaving the sources, "
              f"{total / len(bumps) * 1e3:.1f} mA a bump on average, "
              f"most {bumps[most] * 1e3:.1f} mA at ({most[0]:.0f}, {most[1]:.0f}), "
              f"least {bumps[least] * 1e3:.1f} mA at ({least[0]:.0f}, {least[1]:.0f})")


if __name__ == "__main__":
    main()
