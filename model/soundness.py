import argparse
import multiprocessing
import random
import sys

from model.codes import CODES, code_number
from model.ldpc import decode, hard, transmit

# codes and Eb/N0 in dB near each waterfall
POINTS = (
    ((1944, "1/2"), (1.5, 1.75, 2.0)),
    ((1944, "5/6"), (3.5, 3.75, 4.0)),
    ((648, "1/2"), (2.0, 2.5)),
    ((1296, "2/3"), (2.5, 3.0)),
    ((648, "3/4"), (3.0, 3.5)),
)
PER_POINT = 25
WORKERS = 4


def trial(task):
    number, snr, seed, sweep = task
    generator = random.Random(seed)
    _, _, llr = transmit(number, snr, generator)
    result = decode(number, llr, limit=8, early_stop=True, sweep=sweep)
    unsound = result.parity_ok and CODES[number].syndrome(hard(result.posterior)).any()
    return bool(result.parity_ok), bool(unsound), result.iterations


def main(arguments):
    parser = argparse.ArgumentParser()
    parser.add_argument("--no-sweep", action="store_true",
                        help="stop on the layer checks alone, which must make the check fail")
    options = parser.parse_args(arguments)
    tasks = []
    for (size, rate), points in POINTS:
        number = code_number(size, rate)
        for snr in points:
            for n in range(PER_POINT):
                tasks.append((number, snr, 1000 * number + 100 * int(10 * snr) + n,
                              not options.no_sweep))
    with multiprocessing.Pool(WORKERS) as pool:
        outcomes = pool.map(trial, tasks)

    stops = sum(ok for ok, _, _ in outcomes)
    unsound = sum(bad for _, bad, _ in outcomes)
    print(f"codewords {len(tasks)}, stops with parity_ok {stops}, "
          f"of which with a non-zero full syndrome {unsound}")
    print("sweep " + ("disabled" if options.no_sweep else "enabled"))
    return 1 if unsound else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
