"""Estimates the top's static drop a rail for a bump pattern on a resistor sheet of M7 to M9."""
import argparse
import numpy as np

STEP = 2.0
DIE = (560.736, 281.340)
ENGINE = (135.648, 120.420)
ENGINE_ORIGINS = [(x, y) for x in (0.0, 141.696, 283.392, 425.088) for y in (0.0, 160.920)]
OHMS_ACROSS = 0.401 * 10.0 / 1.6     # M8, one strap of a net every 10 um
OHMS_ALONG = 0.401 * 5.4 / 0.544     # M7, one strap of a net every 5.4 um
STRAP_OHMS_PER_UM = 0.401 / 3.2      # two M9 straps of 1.6 um under a bump


def grid():
    xs = np.arange(int(DIE[0] / STEP) + 1) * STEP
    ys = np.arange(int(DIE[1] / STEP) + 1) * STEP
    return np.meshgrid(xs, ys)


def load(x, y, engine_mw, total_mw, volts):
    current = np.zeros_like(x)
    for x0, y0 in ENGINE_ORIGINS:
        inside = (x >= x0) & (x < x0 + ENGINE[0]) & (y >= y0) & (y < y0 + ENGINE[1])
        current[inside] += engine_mw / 1000 / volts / inside.sum()
    spine = (y >= ENGINE[1]) & (y < DIE[1] - ENGINE[1])
    current[spine] += (total_mw - len(ENGINE_ORIGINS) * engine_mw) / 1000 / volts / spine.sum()
    return current


def bumps(pattern):
    nets = {"VDD": [], "VSS": []}
    for column, bx in enumerate(np.arange(25.0, DIE[0], 50.0)):
        for row, by in enumerate(np.arange(25.0, DIE[1], 50.0)):
            odd = column % 2 if pattern == "columns" else (column + row) % 2
            nets["VSS" if odd else "VDD"].append((bx, by))
    return nets


def solve(current, bump_points):
    ny, nx = current.shape
    across = np.full((ny, nx - 1), 1 / OHMS_ACROSS)
    along = np.full((ny - 1, nx), 1 / OHMS_ALONG)
    for column in sorted({bx for bx, _ in bump_points}):
        along[:, int(round(column / STEP))] += 1 / (STRAP_OHMS_PER_UM * STEP)
    fixed = np.zeros((ny, nx), bool)
    for bx, by in bump_points:
        for dy in (-8.0, 0.0, 8.0):
            fixed[min(ny - 1, max(0, int(round((by + dy) / STEP)))), int(round(bx / STEP))] = True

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
    parser.add_argument("--total-mw", type=float, default=268.1)
    parser.add_argument("--volts", type=float, default=0.7)
    args = parser.parse_args()
    x, y = grid()
    current = load(x, y, args.engine_mw, args.total_mw, args.volts)
    print("pattern  rail  bumps  engine mean drop in mV, engines 0 to 7  worst mean")
    for pattern in ("columns", "checker"):
        for net, points in bumps(pattern).items():
            v = solve(current, points) * 1000
            means = []
            for x0, y0 in ENGINE_ORIGINS:
                inside = (x >= x0) & (x < x0 + ENGINE[0]) & (y >= y0) & (y < y0 + ENGINE[1])
                means.append(v[inside].mean())
            order = [means[i] for i in (1, 0, 3, 2, 5, 4, 7, 6)]
            print(f"{pattern:8} {net:4} {len(points):5}  " + " ".join(f"{m:4.1f}" for m in order)
                  + f"  {max(means):4.1f}")


if __name__ == "__main__":
    main()
