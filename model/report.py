import numpy as np

from model.codes import CODES, COLUMNS
from model.ldpc import DECISION_DELAY, WRITE_DELAY, decode
from model.tables import TABLES

BUDGETS = {(1944, "1/2"): 235, (1944, "5/6"): 130}
ITERATIONS = 4


def schedule(code):
    # The schedule does not depend on the data while no decision is taken,
    # so a strong all-zero codeword without early stop shows it.
    llr = np.full(COLUMNS * code.z, 15, dtype=np.int32)
    result = decode(code.number, llr, limit=ITERATIONS, early_stop=False)
    table = TABLES[code.number]
    sizes = [len(order) for order in table.orders]
    first = result.layer_last_reads[0]
    first_stalls = [first[0] - result.first_read + 1 - sizes[0]]
    first_stalls += [first[l] - first[l - 1] - sizes[l] for l in range(1, code.layers)]
    steady = []
    for t in range(1, ITERATIONS):
        previous = result.layer_last_reads[t - 1][-1]
        reads = [previous] + result.layer_last_reads[t]
        steady.append([reads[l + 1] - reads[l] - sizes[l] for l in range(code.layers)])
    return first_stalls, steady


def main():
    print(f"Write of position i at last read + {WRITE_DELAY} + i, decision delay {DECISION_DELAY} cycles.")
    print("S is the stall count of one iteration, from a run of "
          f"{ITERATIONS} iterations without early stop.")
    print()
    header = f"{'code':>4} {'size':>5} {'rate':>4} {'Z':>3} {'layers':>6} {'E':>3} " \
             f"{'S first':>7} {'S':>4} {'E+S':>4} {'budget':>6}  stalls per layer (steady state)"
    print(header)
    steady_ok = True
    for code in CODES:
        first, steady = schedule(code)
        if any(s != steady[0] for s in steady):
            steady_ok = False
        stalls = steady[-1]
        total = sum(stalls)
        length = code.circulants + total
        budget = BUDGETS.get((code.size, code.rate))
        verdict = "" if budget is None else f"{budget} {'met' if length <= budget else 'MISSED'}"
        print(f"{code.number:>4} {code.size:>5} {code.rate:>4} {code.z:>3} {code.layers:>6} "
              f"{code.circulants:>3} {sum(first):>7} {total:>4} {length:>4} {verdict:>6}  "
              + " ".join(f"{s:>2}" for s in stalls))
    print()
    print("Iterations 2 to 4 have equal stalls in every code." if steady_ok
          else "Iterations 2 to 4 DIFFER in some code.")


if __name__ == "__main__":
    main()
