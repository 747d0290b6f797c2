"""Seeded search for codewords whose decoded bits depend on one lane's
posterior saturation. Lane 24 is given the faulty limit of a single compare
bit: a sum of -24 is stored as -31, and -32 is stored unsaturated. A draw is
a hit when the bits, the iterations or parity_ok at limit 8 with early stop
differ from those of the plain decoder. The hits give CORNER_DRAWS in
model/vectors.py."""
import multiprocessing
import random
import sys

import model.ldpc as ldpc
from model.ldpc import reference_decode, transmit

LANE = 24
PLANS = ((0, 1.5), (0, 2.5), (4, 2.0), (8, 1.5), (8, 1.0), (8, 2.0), (3, 3.5), (11, 3.5))
DRAWS = 400
FIRST_SEED = 9000000
plain_update = ldpc.layer_update


def faulty_update(q_values, offset):
    messages, posteriors = plain_update(q_values, offset)
    count, z = q_values.shape
    if z > LANE:
        for i in range(count):
            total = int(q_values[i][LANE]) + int(messages[i][LANE])
            if total == -24:
                posteriors[i][LANE] = -31
            elif total == -32:
                posteriors[i][LANE] = -32
    return messages, posteriors


def differs(draw):
    number, snr, seed = draw
    llr = transmit(number, snr, random.Random(seed))[2]
    plain = reference_decode(number, llr, 8, True, 1)
    ldpc.layer_update = faulty_update
    try:
        faulty = reference_decode(number, llr, 8, True, 1)
    finally:
        ldpc.layer_update = plain_update
    changed = plain[0] != faulty[0] or plain[1] != faulty[1] or (plain[2] != faulty[2]).any()
    return draw, changed


if __name__ == "__main__":
    workers = int(sys.argv[1]) if len(sys.argv) > 1 else 4
    draws = [(number, snr, FIRST_SEED + 1000 * k + j) for j in range(DRAWS) for k, (number, snr) in enumerate(PLANS)]
    with multiprocessing.Pool(workers) as pool:
        for draw, changed in pool.imap(differs, draws, chunksize=4):
            if changed:
                print(f"hit: code {draw[0]}, {draw[1]} dB, seed {draw[2]}", flush=True)
