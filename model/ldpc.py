import math

import numpy as np

from model.codes import CODES, COLUMNS, LANES, Code
from model.tables import TABLES

# NUMBER FORMATS
LLR_MIN, LLR_MAX = -16, 15
P_LIMIT = 31                 # posteriors kept in -31..31
R_LIMIT = 7                  # message magnitude, 3 bits
LLR_SCALE = 2.0              # one LLR step is 0.5 in natural-log units

# SCHEDULE
WRITE_DELAY = 11             # position i of a layer is written at last read + 11 + i
DECISION_DELAY = 7           # last read of an iteration or sweep to its decision


def sat6(values):
    return np.clip(values, -P_LIMIT, P_LIMIT)


def hard(values):
    return (np.asarray(values) < 0).astype(np.uint8)


# CHANNEL
def transmit(code, snr_db, generator):
    """Random information bits, systematic codeword, BPSK over AWGN and
    5-bit LLRs. snr_db is Eb/N0 in dB for the code's rate. The generator is
    a random.Random, so that a seed gives the same LLRs on every platform."""
    if not isinstance(code, Code):
        code = CODES[code]
    information = np.array(
        [1 if generator.random() < 0.5 else 0 for _ in range(code.information_bits)],
        dtype=np.uint8,
    )
    codeword = code.encode(information)
    rate = code.information_columns / COLUMNS
    sigma = math.sqrt(1.0 / (2.0 * rate * 10.0 ** (snr_db / 10.0)))
    llr = np.zeros(len(codeword), dtype=np.int32)
    for n, bit in enumerate(codeword):
        received = (1.0 - 2.0 * bit) + sigma * gaussian(generator)
        value = 2.0 * received / (sigma * sigma)
        llr[n] = min(LLR_MAX, max(LLR_MIN, math.floor(value * LLR_SCALE + 0.5)))
    return information, codeword, llr


def gaussian(generator):
    # Box-Muller on random(), whose sequence Python keeps stable across versions
    u1 = 1.0 - generator.random()
    u2 = generator.random()
    return math.sqrt(-2.0 * math.log(u1)) * math.cos(2.0 * math.pi * u2)


# LAYER ARITHMETIC
def layer_update(q_values, offset):
    """Min-sum over one layer. q_values holds one row of Z lanes per
    circulant in read order. Returns the new messages and posteriors."""
    count, z = q_values.shape
    magnitude = np.abs(q_values)
    negative = q_values < 0
    min1 = np.full(z, P_LIMIT)
    min2 = np.full(z, P_LIMIT)
    index = np.zeros(z, dtype=np.int32)
    sign = np.zeros(z, dtype=bool)
    for i in range(count):
        m = magnitude[i]
        lower = m < min1
        second = ~lower & (m < min2)
        min2 = np.where(lower, min1, np.where(second, m, min2))
        min1 = np.where(lower, m, min1)
        index = np.where(lower, i, index)
        sign ^= negative[i]

    messages = np.zeros((count, z), dtype=np.int32)
    posteriors = np.zeros((count, z), dtype=np.int32)
    for i in range(count):
        chosen = np.where(index == i, min2, min1)
        chosen = np.clip(chosen - offset, 0, R_LIMIT)
        message_sign = (sign ^ negative[i]) & (chosen != 0)
        messages[i] = np.where(message_sign, -chosen, chosen)
        posteriors[i] = sat6(q_values[i] + messages[i])
    return messages, posteriors


# SEQUENTIAL REFERENCE
def reference_decode(code, llr, limit=8, early_stop=True, offset=1):
    """Plain layered decoding in table order without timing, for checking
    the engine. Returns (iterations, parity_ok, information bits)."""
    if not isinstance(code, Code):
        code = CODES[code]
    table = TABLES[code.number]
    z = code.z
    limit = max(1, limit)
    posterior = np.array(llr, dtype=np.int32).copy()
    messages = np.zeros((len(table.entries), z), dtype=np.int32)
    t = 0
    while True:
        t += 1
        held = True
        for layer in range(code.layers):
            entries = table.layer_entries(layer)
            variables = [e.column * z + (np.arange(z) + e.shift) % z for e in entries]
            aligned = np.array([posterior[v] for v in variables])
            if np.bitwise_xor.reduce(hard(aligned), axis=0).any():
                held = False
            old = messages[[e.number for e in entries]] if t > 1 else 0
            q_values = sat6(aligned - old)
            new_messages, new_posteriors = layer_update(q_values, offset)
            for e, v, m, p in zip(entries, variables, new_messages, new_posteriors):
                messages[e.number] = m
                posterior[v] = p
        if held and (early_stop or t >= limit):
            if not code.syndrome(hard(posterior)).any():
                return t, True, hard(posterior[: code.information_bits])
            if t >= limit:
                return t, False, hard(posterior[: code.information_bits])
        elif t >= limit:
            return t, False, hard(posterior[: code.information_bits])


# ENGINE
class Job:
    def __init__(self, code, llr, limit, early_stop, ready=0, name=None):
        self.code = code if isinstance(code, Code) else CODES[code]
        self.table = TABLES[self.code.number]
        self.limit = limit
        self.early_stop = early_stop
        self.ready = ready
        self.name = name
        z = self.code.z
        self.posterior = np.zeros((COLUMNS, LANES), dtype=np.int32)
        self.posterior[:, :z] = np.asarray(llr, dtype=np.int32).reshape(COLUMNS, z)
        self.rotation = np.zeros(COLUMNS, dtype=np.int32)
        self.first_read = None
        self.finish = None
        self.iterations = None
        self.parity_ok = None
        self.last_reads = []          # last read of every iteration
        self.layer_last_reads = []    # per iteration, last read of every layer
        self.iteration_checks = []    # per iteration, layer checks held

    def aligned(self, column, shift):
        z = self.code.z
        amount = (shift - self.rotation[column]) % z
        lanes = self.posterior[column, :z]
        return np.roll(lanes, -amount), int(amount)

    def natural(self):
        z = self.code.z
        out = np.zeros((COLUMNS, z), dtype=np.int32)
        for j in range(COLUMNS):
            out[j] = np.roll(self.posterior[j, :z], self.rotation[j])
        return out.reshape(-1)

    @property
    def cycles(self):
        return self.finish - self.first_read + 1

    @property
    def information(self):
        return hard(self.natural()[: self.code.information_bits])


class Layer:
    def __init__(self, job, iteration, layer):
        self.job = job
        self.iteration = iteration
        self.layer = layer
        self.reads = []               # (cycle, entry, aligned P, old R, Q)
        self.last_read = None
        self.writes = []              # (cycle, entry, new R, new P)
        self.held = None


class Engine:
    """Cycle model of one engine. Time counts posterior-macro access cycles
    from the first read at cycle 0."""

    def __init__(self, offset=1, trace=False, sweep=True):
        self.offset = offset
        self.sweeping = sweep
        self.tracing = trace
        self.events = []
        self.layers = []
        self.messages = np.zeros((128, LANES), dtype=np.int32)

    def log(self, **event):
        if self.tracing:
            self.events.append(event)

    def run(self, jobs):
        self.jobs = list(jobs)
        self.queue = list(self.jobs)
        self.scoreboard = {}          # column -> write cycle, inf while unknown
        self.writes = {}              # cycle -> [(layer record, position)]
        self.claim = (-(10 ** 9), 0)  # last read and size of the latest layer
        self.decisions = []
        self.speculation = None
        self.cursor = None
        self.layer = None
        self.pending_finish = []
        self.read_cycles = {}
        cycle = 0
        self.start_next(0)
        while True:
            self.decide(cycle)
            self.issue(cycle)
            self.write(cycle)
            self.finish_due(cycle)
            cycle += 1
            if (self.cursor is None and not self.writes and not self.decisions
                    and not self.pending_finish and not self.queue):
                break
            if cycle > 10 ** 7:
                raise RuntimeError("engine model did not finish")
        return self.jobs

    # READ PORT
    def start_next(self, not_before):
        if self.queue:
            job = self.queue.pop(0)
            self.cursor = Cursor(job, "decode", 1, 0, max(not_before, job.ready))
        else:
            self.cursor = None

    def issue(self, cycle):
        cursor = self.cursor
        if cursor is None or cycle < cursor.not_before:
            return
        if cursor.mode == "sweep":
            self.sweep_read(cycle)
        else:
            self.decode_read(cycle)

    def decode_read(self, cycle):
        cursor = self.cursor
        job = cursor.job
        entry = job.table.entries[cursor.entry]
        if self.scoreboard.get(entry.column, -1) >= cycle:
            self.log(kind="stall", cycle=cycle, reason="hazard", column=entry.column,
                     job=job.name, iteration=cursor.iteration, entry=entry.number)
            return
        size = len(job.table.orders[entry.layer])
        if entry.layer_last and cycle < self.claim[0] + self.claim[1]:
            self.log(kind="stall", cycle=cycle, reason="write port", column=entry.column,
                     job=job.name, iteration=cursor.iteration, entry=entry.number)
            return

        if job.first_read is None:
            job.first_read = cycle
        if entry.position == 0:
            self.layer = Layer(job, cursor.iteration, entry.layer)
            if self.speculation is not None:
                self.speculation["layers"].append(self.layer)
        aligned, amount = job.aligned(entry.column, entry.shift)
        z = job.code.z
        old = self.messages[entry.number, :z].copy() if cursor.iteration > 1 else np.zeros(z, dtype=np.int32)
        q_value = sat6(aligned - old)
        self.layer.reads.append((cycle, entry, aligned, old, q_value))
        self.read_cycles[entry.column] = cycle
        self.scoreboard[entry.column] = math.inf
        if self.speculation is not None:
            self.speculation["columns"].append(entry.column)
        self.log(kind="read", cycle=cycle, job=job.name, iteration=cursor.iteration,
                 layer=entry.layer, position=entry.position, entry=entry.number,
                 column=entry.column, shift=entry.shift, amount=amount,
                 speculative=self.speculation is not None)

        if entry.layer_last:
            self.close_layer(cycle, size)
        if entry.code_last:
            self.end_iteration(cycle)
        else:
            cursor.entry += 1

    def close_layer(self, cycle, size):
        record = self.layer
        record.last_read = cycle
        q_values = np.array([read[4] for read in record.reads])
        aligned = np.array([read[2] for read in record.reads])
        record.held = not np.bitwise_xor.reduce(hard(aligned), axis=0).any()
        messages, posteriors = layer_update(q_values, self.offset)
        for position, (read, message, posterior) in enumerate(zip(record.reads, messages, posteriors)):
            when = cycle + WRITE_DELAY + position
            entry = read[1]
            record.writes.append((when, entry, message, posterior))
            self.writes.setdefault(when, []).append((record, position))
            self.scoreboard[entry.column] = when
        self.claim = (cycle, size)
        self.layers.append(record)
        self.layer = None

    def end_iteration(self, cycle):
        cursor = self.cursor
        job = cursor.job
        t = cursor.iteration
        limit = job.limit(cycle) if callable(job.limit) else job.limit
        limit = max(1, limit)
        records = [r for r in self.layers if r.job is job and r.iteration == t]
        held = all(r.held for r in records)
        job.last_reads.append(cycle)
        job.layer_last_reads.append([r.last_read for r in records])
        job.iteration_checks.append([r.held for r in records])
        last_write = cycle + WRITE_DELAY + len(job.table.orders[-1]) - 1
        self.log(kind="iteration", cycle=cycle, job=job.name, iteration=t,
                 limit=limit, held=held, last_write=last_write)

        # Reads issued after this one up to the decision cycle are speculative.
        # At the limit the next codeword, if loaded, starts at once and is
        # discarded with them when the decision calls for a sweep.
        decided = job.early_stop or t >= limit
        if decided:
            self.decisions.append(dict(
                cycle=cycle + DECISION_DELAY, kind="iteration", job=job,
                iteration=t, limit=limit, held=held, last_read=cycle,
                last_write=last_write))
            self.speculation = dict(claim=self.claim, columns=[], layers=[], job=None)
        if t < limit:
            self.cursor = Cursor(job, "decode", t + 1, 0, cycle + 1)
        else:
            self.start_next(cycle + 1)
            if self.speculation is not None and self.cursor is not None:
                self.speculation["job"] = self.cursor.job

    def sweep_read(self, cycle):
        cursor = self.cursor
        job = cursor.job
        entry = job.table.entries[cursor.entry]
        aligned, amount = job.aligned(entry.column, entry.shift)
        cursor.parity ^= hard(aligned)
        self.read_cycles[entry.column] = cycle
        self.log(kind="sweep", cycle=cycle, job=job.name, entry=entry.number,
                 column=entry.column, shift=entry.shift, amount=amount)
        if entry.layer_last:
            if cursor.parity.any():
                cursor.held = False
            cursor.parity[:] = 0
        if entry.code_last:
            self.decisions.append(dict(
                cycle=cycle + DECISION_DELAY, kind="sweep", job=job,
                iteration=cursor.iteration, limit=cursor.limit, held=cursor.held))
            self.cursor = Cursor(job, "wait", cursor.iteration, 0, math.inf)
        else:
            cursor.entry += 1

    # DECISIONS
    def decide(self, cycle):
        # A decision known at cycle d acts on the reads from d + 1 on.
        for decision in [d for d in self.decisions if d["cycle"] == cycle - 1]:
            self.decisions.remove(decision)
            job = decision["job"]
            t = decision["iteration"]
            limit = decision["limit"]
            if decision["kind"] == "iteration":
                speculation, self.speculation = self.speculation, None
                if decision["held"] and (job.early_stop or t >= limit) and not self.sweeping:
                    # stop on the layer checks alone, for the soundness check only
                    self.discard(speculation, cycle)
                    self.pending_finish.append((decision["last_write"], job, t, True))
                    self.cursor = None
                    self.start_next(decision["last_write"] + 1)
                elif decision["held"] and (job.early_stop or t >= limit):
                    self.discard(speculation, cycle)
                    start = max(decision["cycle"], decision["last_write"]) + 1
                    self.cursor = Cursor(job, "sweep", t, 0, start)
                    self.cursor.limit = limit
                    self.log(kind="decision", cycle=cycle - 1, job=job.name,
                             iteration=t, outcome="sweep", sweep_start=start)
                elif t >= limit:
                    self.pending_finish.append((decision["last_write"], job, t, False))
                    self.log(kind="decision", cycle=cycle - 1, job=job.name,
                             iteration=t, outcome="limit")
                else:
                    self.log(kind="decision", cycle=cycle - 1, job=job.name,
                             iteration=t, outcome="continue")
            else:
                if decision["held"]:
                    self.complete(job, t, True, cycle - 1)
                    self.start_next(cycle)
                elif t >= limit:
                    self.complete(job, t, False, cycle - 1)
                    self.start_next(cycle)
                else:
                    self.cursor = Cursor(job, "decode", t + 1, 0, cycle)
                self.log(kind="decision", cycle=cycle - 1, job=job.name, iteration=t,
                         outcome="sweep held" if decision["held"] else "sweep failed")

    def discard(self, speculation, cycle):
        # no speculative write is due before the decision, so none has happened
        for column in speculation["columns"]:
            self.scoreboard.pop(column, None)
        for record in speculation["layers"]:
            if record in self.layers:
                self.layers.remove(record)
            for when, _, _, _ in record.writes:
                self.writes[when] = [w for w in self.writes.get(when, []) if w[0] is not record]
                if not self.writes[when]:
                    del self.writes[when]
            self.log(kind="discard", cycle=cycle - 1, job=record.job.name,
                     iteration=record.iteration, layer=record.layer,
                     reads=[read[0] for read in record.reads])
        self.claim = speculation["claim"]
        self.layer = None
        other = speculation["job"]
        if other is not None:
            other.first_read = None
            self.queue.insert(0, other)

    def finish_due(self, cycle):
        for item in [f for f in self.pending_finish if f[0] == cycle]:
            self.pending_finish.remove(item)
            _, job, t, ok = item
            self.complete(job, t, ok, cycle)

    def complete(self, job, iterations, parity_ok, cycle):
        job.finish = cycle
        job.iterations = iterations
        job.parity_ok = parity_ok
        self.log(kind="finish", cycle=cycle, job=job.name, iterations=iterations,
                 parity_ok=parity_ok)

    # WRITE PORT
    def write(self, cycle):
        due = self.writes.pop(cycle, [])
        if len(due) > 1:
            raise RuntimeError(f"two posterior writes at cycle {cycle}")
        for record, position in due:
            when, entry, message, posterior = record.writes[position]
            job = record.job
            z = job.code.z
            if self.read_cycles.get(entry.column) == cycle:
                raise RuntimeError(f"read and write of column {entry.column} at cycle {cycle}")
            job.posterior[entry.column, :z] = posterior
            job.rotation[entry.column] = entry.shift
            self.messages[entry.number, :z] = message
            if self.scoreboard.get(entry.column) == cycle:
                del self.scoreboard[entry.column]
            self.log(kind="write", cycle=cycle, job=job.name, iteration=record.iteration,
                     layer=record.layer, position=position, entry=entry.number,
                     column=entry.column, rotation=entry.shift)


class Cursor:
    def __init__(self, job, mode, iteration, entry, not_before):
        self.job = job
        self.mode = mode
        self.iteration = iteration
        self.entry = entry
        self.not_before = not_before
        self.parity = np.zeros(job.code.z, dtype=np.uint8)
        self.held = True
        self.limit = None


class Result:
    def __init__(self, job, engine):
        self.iterations = job.iterations
        self.parity_ok = job.parity_ok
        self.information = job.information
        self.cycles = job.cycles
        self.first_read = job.first_read
        self.finish = job.finish
        self.last_reads = job.last_reads
        self.layer_last_reads = job.layer_last_reads
        self.iteration_checks = job.iteration_checks
        self.events = engine.events if engine.tracing else None
        self.layers = [r for r in engine.layers if r.job is job] if engine.tracing else None
        self.posterior = job.natural()


def decode(code, llr, limit=8, early_stop=True, offset=1, trace=False, sweep=True):
    """Decode one codeword in an idle engine, bit- and cycle-exact.

    code        code number 0..11 ({size, rate}) or a Code
    llr         24*Z channel LLRs in natural variable order, -16..15
    limit       iteration limit, or a function of the cycle that returns the
                live limit (sampled at the last read of each iteration);
                0 counts as 1
    early_stop  early-stop enable
    offset      min-sum offset 0..7
    trace       keep every event and every layer's values
    sweep       False stops on the layer checks alone without the sweep,
                which the engine never does (for the soundness check only)

    Returns a Result with
      iterations   iterations run (sweeps not counted)
      parity_ok    True only when a sweep confirmed every check
      information  hard decisions of the information bits, Kb*Z values
      cycles       first read to finish, both counted (finish is the last
                   write, or the sweep's decision)
      last_reads   cycle of the last read of every iteration
      layer_last_reads  per iteration, the last-read cycle of every layer
      iteration_checks  per iteration, whether every layer's checks held
      posterior    final posteriors in natural order
    and, with trace, events and layers. Cycles count from the first read
    at cycle 0. events is a list of dicts with a kind of
      read      cycle, iteration, layer, position, entry, column, shift,
                amount (shifter setting), speculative
      stall     cycle, reason ("hazard" or "write port"), column, entry
      write     cycle, iteration, layer, position, entry, column, rotation
      iteration cycle of the last read, iteration, limit, held, last_write
      decision  cycle at which it is known, outcome
      discard   speculative layer dropped, with the cycles of its reads
      sweep     cycle, entry, column, shift, amount
      finish    cycle, iterations, parity_ok
    and layers lists every layer that wrote back, each with reads (cycle,
    entry, P as read and shifted, old R, Q) and writes (cycle, entry, new
    R, new P), all as Z-lane arrays.
    """
    engine = Engine(offset=offset, trace=trace, sweep=sweep)
    job = Job(code, llr, limit, early_stop)
    engine.run([job])
    return Result(job, engine)


def decode_stream(items, early_stop=True, offset=1, trace=False):
    """Back-to-back codewords in one engine, each fully loaded by its ready
    cycle. items holds (code, llr, limit) or (code, llr, limit, ready).
    A codeword starts the cycle after the previous one finished, or, when
    the previous one reached its limit, the cycle after the previous one's
    last read. The scoreboard and the write-port rule span codewords.
    Returns the Results in order, with cycles on one time axis."""
    engine = Engine(offset=offset, trace=trace)
    jobs = []
    for n, item in enumerate(items):
        code, llr, limit = item[:3]
        ready = item[3] if len(item) > 3 else 0
        jobs.append(Job(code, llr, limit, early_stop, ready=ready, name=n))
    engine.run(jobs)
    return [Result(job, engine) for job in jobs]
