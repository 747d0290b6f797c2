"""Estimates the top's static drop a rail for a bump pattern on a resistor sheet of M7 to M9."""
import argparse
import math
import tomllib
import numpy as np

STEP = 2.0
ENGINE = (135.648, 120.420)
CHANNEL = 6.048
SPINE = 40.5
BUMP_PITCH = 50.0
BUMP_OFFSET = 25.0
BUMP_FOOTPRINT = 16.0
TOP_OWN_MW = 4.9                     # the eight-engine top's own logic at peak, 268.1 - 8 x 32.9 mW
OHMS_ACROSS = 0.401 * 10.0 / 1.6     # M8, one strap of a net every 10 um
OHMS_ALONG = 0.401 * 5.4 / 0.544     # M7, one strap of a net every 5.4 um
STRAP_OHMS_PER_UM = 0.401 / 3.2      # two M9 straps of 1.6 um under a bump


def floorplan(columns):
    die = (columns * ENGINE[0] + (columns - 1) * CHANNEL, 2 * ENGINE[1] + SPINE)
    origins = [(column * (ENGINE[0] + CHANNEL), y) for column in range(columns) for y in (0.0, ENGINE[1] + SPINE)]
    return die, origins


def grid(die):
    xs = np.arange(int(die[0] / STEP) + 1) * STEP
    ys = np.arange(int(die[1] / STEP) + 1) * STEP
    return np.meshgrid(xs, ys)


def load(x, y, die, origins, engine_mw, total_mw, volts):
    current = np.zeros_like(x)
    for x0, y0 in origins:
        inside = (x >= x0) & (x < x0 + ENGINE[0]) & (y >= y0) & (y < y0 + ENGINE[1])
        current[inside] += engine_mw / 1000 / volts / inside.sum()
    spine = (y >= ENGINE[1]) & (y < die[1] - ENGINE[1])
    current[spine] += (total_mw - len(origins) * engine_mw) / 1000 / volts / spine.sum()
    return current


def first_column(die, pattern):
    if pattern != "centred":
        return BUMP_OFFSET
    span = math.floor((die[0] - 2 * BUMP_OFFSET) / BUMP_PITCH) * BUMP_PITCH
    return math.floor((die[0] - span) / 2 * 2) / 2


def bumps(die, pattern):
    nets = {"VDD": [], "VSS": []}
    for column, bx in enumerate(np.arange(first_column(die, pattern), die[0], BUMP_PITCH)):
        for row, by in enumerate(np.arange(BUMP_OFFSET, die[1], BUMP_PITCH)):
            odd = column % 2 if pattern == "columns" else (column + row) % 2
            nets["VSS" if odd else "VDD"].append((bx, by))
    return {net: ([(bx, by + dy) for bx, by in centres for dy in (-8.0, 0.0, 8.0)], len(centres))
            for net, centres in nets.items()}


# The layout writes each bump as points on the two M9 straps of its net, four straps a column within
# 12 um. The sheet has one strap line a column, so every point moves to its column's centre.
def bump_map(path, die):
    with open(path, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    for net in ("VDD", "VSS"):
        if not sources.get(net):
            raise SystemExit(f"grid_sheet: {path} has no {net} sources")
        outside = [(x, y) for _, x, y in sources[net] if not (0 <= x <= die[0] and 0 <= y <= die[1])]
        if outside:
            raise SystemExit(f"grid_sheet: {path} has {net} sources off the die of {die[0]:.3f} x {die[1]:.3f} um, "
                             f"such as {outside[0]}")
    straps = sorted({x for points in sources.values() for _, x, _ in points})
    groups = [[straps[0]]]
    for x in straps[1:]:
        if x - groups[-1][-1] > 12.0:
            groups.append([])
        groups[-1].append(x)
    centre = {x: (group[0] + group[-1]) / 2 for group in groups for x in group}
    nets = {}
    for net in ("VDD", "VSS"):
        points = sorted({(centre[x], y) for _, x, y in sources[net]})
        count = 0
        for index, (bx, by) in enumerate(points):
            if index == 0 or bx != points[index - 1][0] or by - points[index - 1][1] > BUMP_FOOTPRINT:
                count += 1
        nets[net] = (points, count)
    return nets


def solve(current, points):
    ny, nx = current.shape
    across = np.full((ny, nx - 1), 1 / OHMS_ACROSS)
    along = np.full((ny - 1, nx), 1 / OHMS_ALONG)
    for column in sorted({bx for bx, _ in points}):
        along[:, int(round(column / STEP))] += 1 / (STRAP_OHMS_PER_UM * STEP)
    fixed = np.zeros((ny, nx), bool)
    for bx, by in points:
        fixed[min(ny - 1, max(0, int(round(by / STEP)))), int(round(bx / STEP))] = True

    def apply(v):
        out = np.zeros_like(v)
        flow = across * (v[:, 1:] - v[:, :-1])
        out[:, 1:] += flow
        out[:, :-1] -= flow
        flow = along * (v[1:, :] - v[:-1, :])
        out[1:, :] += flow
        out[:-1, :] -= flow
        out[fixed] = 0
        return out

    rhs = np.where(fixed, 0.0, current)
    v = np.zeros_like(rhs)
    residual = rhs - apply(v)
    direction = residual.copy()
    norm = (residual * residual).sum()
    for _ in range(20000):
        product = apply(direction)
        alpha = norm / (direction * product).sum()
        v += alpha * direction
        residual -= alpha * product
        new_norm = (residual * residual).sum()
        if new_norm < 1e-24 * (rhs * rhs).sum():
            return v
        direction = residual + (new_norm / norm) * direction
        norm = new_norm
    raise SystemExit("grid_sheet: the solver did not converge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--engine-mw", type=float, default=32.9)
    parser.add_argument("--top-mw", type=float, default=TOP_OWN_MW, help="the top's own logic")
    parser.add_argument("--total-mw", type=float, help="instead of the engines and --top-mw")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--columns", type=int, default=4, help="engine columns of two engines each")
    parser.add_argument("--bump-map", help="the bump sources that the grid stage wrote (bumps.toml)")
    args = parser.parse_args()
    die, origins = floorplan(args.columns)
    total_mw = args.total_mw
    if total_mw is None:
        total_mw = len(origins) * args.engine_mw + args.top_mw
    x, y = grid(die)
    current = load(x, y, die, origins, args.engine_mw, total_mw, args.volts)

    patterns = [("columns", bumps(die, "columns")), ("checker", bumps(die, "checker"))]
    if args.columns != 4:
        patterns = [("checker", bumps(die, "checker")), ("centred", bumps(die, "centred"))]
    if args.bump_map:
        patterns.append(("map", bump_map(args.bump_map, die)))

    # Engines 2c and 2c + 1 stand north and south in column c.
    order = [index + 1 - 2 * (index % 2) for index in range(len(origins))]
    print(f"pattern  rail  bumps  engine mean drop in mV, engines 0 to {len(origins) - 1}  worst mean")
    for pattern, nets in patterns:
        for net, (points, count) in nets.items():
            v = solve(current, points) * 1000
            means = []
            for x0, y0 in origins:
                inside = (x >= x0) & (x < x0 + ENGINE[0]) & (y >= y0) & (y < y0 + ENGINE[1])
                means.append(v[inside].mean())
            print(f"{pattern:8} {net:4} {count:5}  " + " ".join(f"{means[i]:4.1f}" for i in order)
                  + f"  {max(means):4.1f}")


if __name__ == "__main__":
    main()
