ancud-ldpc specification
========================

ancud-ldpc is the array of LDPC decoders behind the uplink of a Wi-Fi 7 access
point. Each codeword enters as LLRs from the MIMO demapper on the west side of
the die, goes to one of eight identical decoder engines, and comes out on the
east side as hard-decision information bits for the MAC, released per user in
the order the codewords came in. The target is ASAP7 at 1.0 GHz in the slow
corner (SS, 0.63 V, 100 C, 5% OCV), and the supply comes only from package
bumps through a grid that is sized for peak decode.

The ports and registers are specified in the interface specification. This
document describes the design that stands behind them.


Levels and sizing
-----------------

We build two levels. The engine is hardened once as a partition, and the top
places ``ENGINES`` copies of it.

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Planned cells
     - Trial synthesis
     - Macros
   * - partition
     - ``ldpc_engine``
     - ``ENGINES`` = 8
     - 26,000
     - 30,052 (7,130 flops)
     - 22 register files
   * - top
     - ``ancud_ldpc``
     - 1
     - 15,000 of its own
     - 15,343 of its own (6,553 flops)
     - the engines

The trial counts come from ``make synth``, which maps each level flat onto
the kit's LVT cells at the slow corner and keeps every register. The top is
built with the engine as a black box. The counts are taken before scan
insertion, clock tree and repair, and tools/README.rst gives the synthesis
settings. The engine's count is that of the netlist whose placed timing
closes (see Placed timing). The top's count is that of commit e8571bb with
eight engines. The only RTL change from the seven-engine top of commit
1c2194c (15,048 cells, 6,478 flops) is the engine count, so the eighth engine
costs the top 295 cells and 75 flops.

Engine count
~~~~~~~~~~~~

``ENGINES`` may be 6 to 8, and we build eight. The die is laid out for eight
engines whatever the count, so an engine less saves no area, and only eight
carry the uplink case (see Throughput). Eight engines hold the 176 register
files that the specification names. Release 1.4 adds a derivative of six
engines on a die of its own for the three-stream uplink (see Six-engine
derivative).

The plan first took the count from 6 to 8 whose total lands nearest the
223,000 cells that the specification estimates for the whole array. At
30,052 cells an engine that rule gives seven, which miss the uplink case by
9.7%. We dropped the rule, because the 223,000 cells are the estimate of
eight engines of 26,000 cells under a top of 15,000, and the excess of the
total lies almost entirely in the engine (30,052 against 26,000). The run
record Engine count set to eight gives the figures before and after.

.. list-table::
   :header-rows: 1

   * - ``ENGINES``
     - Total cells
     - Against 223,000
     - Rate 5/6, eight iterations
   * - 6
     - 6 x 30,052 + 15,048 = 195,360
     - -27,640
     - 5.51 M codewords/s
   * - 7
     - 7 x 30,052 + 15,048 = 225,412
     - +2,412
     - 6.43 M codewords/s
   * - 8
     - 8 x 30,052 + 15,343 = 255,759
     - +32,759
     - 7.35 M codewords/s

The top of eight engines is that of commit e8571bb, and the top of seven
engines of commit 1c2194c stands in for six, which was not synthesized. The
throughput of seven engines is the bench's at commit d04a59f, that of eight
the bench's at commit 233dd3a, and that of six is 6 x 10^9 / 1,089 from the
same cycle count. Eight engines put the array 14.7% above the estimate of
the specification, which states every count as an estimate.

Cells by unit
~~~~~~~~~~~~~

``make synth-units`` builds both levels a second time with the units kept and
counts cells by unit. For the engine of the placed timing closure it totals
30,547 cells, 1.6% above the flat netlist, whose count is the one used
above.

.. list-table:: Engine
   :header-rows: 1

   * - Unit
     - Planned
     - Trial synthesis
   * - ``eng_lane`` x 81
     - 11,500
     - 18,071 (223 a lane)
   * - ``eng_shifter``
     - 5,200
     - 4,683
   * - ``eng_sched`` with ``eng_tables``
     - 5,000
     - 4,351
   * - ``eng_load``
     - 2,000 with ``eng_drain``
     - 916
   * - ``eng_drain``
     -
     - 345
   * - ``eng_syndrome``
     - 800
     - 457
   * - memory interface and wrappers
     - 1,500
     - 1,724
   * - total
     - 26,000
     - 30,547

Nearly all of the engine's growth is in the lanes, at 223 cells a lane
against about 142 planned, with 53 flops each (4,293 of the engine's 7,130).
The kit's flops (DFFHQN, which the layout swaps for the SDFH scan flop) have
only an inverted output, and synthesis keeps the polarity of every register
so that the equivalence check can pair it with the RTL. About one inverter
therefore comes with every flop. The cell report of run r7 of the engine's
timing closure lists 6,486 INVx1 against 6,841 flops. The shifter, the
sequencer with its tables, load, drain and the syndrome check all stay below
their budgets. Against the first units build (17,366 cells in the lanes and
4,059 in the sequencer), the lanes grew by about 700 cells and the sequencer
by about 300 in the timing closure, which moved the write-back compare a
cycle earlier and split the table lookup.

No units build of the present top has been recorded. The table below is from
the first top RTL, before the release tracker was re-pipelined and before the
ingress head copy and the reset copies were added.

.. list-table:: Top, first RTL
   :header-rows: 1

   * - Unit
     - Planned
     - Trial synthesis
     - Flops
   * - ``top_ingress``
     - 5,000
     - 7,341
     - 3,623
   * - ``top_egress``
     - 3,000
     - 3,589
     - 1,776
   * - ``top_release``
     - 2,500
     - 2,488
     - 618
   * - ``top_dispatch``
     - 600
     - 671
     - 164
   * - ``top_status``, ``top_cdc``, ``top_regs``
     - 2,500
     - 622 + 314 + 221
     - 128 + 100 + 54
   * - ``top_budget``
     - 300
     - 119
     - 38
   * - ``top_reset``
     - 500
     - 54
     - 21
   * - connections between units
     -
     - 20
     - 0
   * - total
     - 14,400 (15,000 for the level)
     - 15,439
     - 6,522

In the top, ingress takes 7,341 cells against 5,000, half of them its 3,623
flops (port registers, staging buffer and the stages along the spine). The
register port, the crossings and the reset logic need far less than planned.

Throughput
~~~~~~~~~~

The uplink case of the specification (four streams at 320 MHz, 4096-QAM,
rate 5/6) asks for about 7.1 M codewords/s of 1,944 bits at eight
iterations. At the per-engine bounds of 130 cycles an iteration and 60 cycles
for load and drain, an engine spends 8 x 130 + 60 = 1,100 cycles a codeword,
and eight such engines carry 7.27 M codewords/s.

The testbench measures the engine as built in its runs ``workload`` and
``r56`` (see Verification), and the model gives the cycle count of every
codeword. The figures below are from the bench at commit 233dd3a with eight
engines (``signoff run signoff/ancud_ldpc.toml --only lock,design,bench``),
and the bench gave the same cycle counts with seven engines at commit
d04a59f.

.. list-table::
   :header-rows: 1

   * - 1,944-bit codes
     - Rate 1/2
     - Rate 5/6
     - Bound
   * - iteration, bench and model
     - 215
     - 123
     - 235 and 130
   * - sweep after the eighth iteration, bench and model
     - none
     - 105
     -
   * - codeword at limit 8, early stop off, model
     - 8 x 215 = 1,720
     - 8 x 123 + 105 = 1,089
     - 1,100 at rate 5/6
   * - steady cost a codeword and engine, bench
     - 1,720
     - 1,089
     -
   * - load, drain and change of slot, bench
     - 0
     - 0
     - 60

At limit 8 without early stop, a rate-5/6 codeword whose last iteration
passed every check runs a confirming sweep before it finishes, and all 64
codewords of the ``r56`` run did. By the model such a codeword costs
1,089 cycles, within the 1,100 that the bounds allow. The rate-1/2 codewords
of ``workload`` never pass their checks, so they end at the limit without a
sweep.

The bench takes the steady cost over whole rounds of eight deliveries, and
it equals the model's own engine time for every codeword, so load, drain and
the change of slot cost nothing measurable (goal
``bench_codeword_overhead_cycles``, 0 against 60). The confirming sweep is
not a load or drain cost and is printed on its own as ``r56_sweep_cycles``.

The uplink case comes to 3,920 data tones x 12 bits x 4 streams in a symbol
of 13.6 us, 7.12 M codewords/s of 1,944 bits. Eight engines carry
8 x 10^9 / 1,089 = 7.35 M codewords/s in the rate-5/6 case, 3.2% above it.
The bench reads the engine count from ``CONFIG`` and measures the same.

.. list-table::
   :header-rows: 1

   * - Engines
     - ``r56_codewords_per_second``
     - Against 7.12 M
     - Run
   * - 7
     - 6,427,915
     - -9.7%
     - bench at commit d04a59f
   * - 8
     - 7,346,189
     - +3.2%
     - bench at commit 233dd3a

With eight engines the ``workload`` run carries 4.65 M codewords/s of
1,944 bits at rate 1/2 (``r12_codewords_per_second``, 1,720 cycles a
codeword).

With early stop on, codewords that converge stop earlier. For the ``r56`` set,
at an SNR where most codewords converge, the model's results
(``tests/cases/r56``) give a mean of 604.7 cycles a codeword with early stop
at limit 8 (4.06 iterations), which eight engines would carry at
13.2 M codewords/s. This does not replace the eight-iteration case, which is
the one the specification states.


Codes
-----

The engines handle all twelve QC-LDPC codes of IEEE Std 802.11, whose
parity-check matrices are given in the HT PHY clause (LDPC codes) and in its
annex of HT LDPC matrix definitions. All of them have 24 block columns. A code
is named by a 4-bit number, ``{size[1:0], rate[1:0]}``.

.. list-table::
   :header-rows: 1

   * - size
     - n
     - Z
   * - 0
     - 648
     - 27
   * - 1
     - 1,296
     - 54
   * - 2
     - 1,944
     - 81
   * - 3
     - invalid
     -

.. list-table::
   :header-rows: 1

   * - rate
     - Code rate
     - Layers L
     - Information columns Kb
   * - 0
     - 1/2
     - 12
     - 12
   * - 1
     - 2/3
     - 8
     - 16
   * - 2
     - 3/4
     - 6
     - 18
   * - 3
     - 5/6
     - 4
     - 20

Block columns 0 to Kb - 1 carry the information bits. In block row r, a
circulant at block column j with shift s ties check k (0 <= k < Z) to variable
j x Z + ((k + s) mod Z). No code has more than 88 circulants.

Each block row is a layer, and layers run in order from 0 to L - 1. The model
picks the order of the circulants inside each layer ahead of time. Columns that
the preceding layer leaves alone go first, and columns it shares follow in the
order in which the preceding layer writes them back. Layer L - 1 counts as the
layer before layer 0.

The model turns these orders into the base-matrix ROM ``eng_tables``, which is
committed together with its generator. For every code the ROM holds the
circulants layer after layer in read order, each with its column, its shift
and flags for the end of its layer and of the code. A circulant's entry number
doubles as its row in the edge-message memory, and its position (0 to 31) is
its index within its layer.


Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Value
     - Format
     - Range
   * - channel LLR
     - 5-bit two's complement
     - -16 to 15
   * - posterior P
     - 6-bit two's complement
     - -31 to 31
   * - check-to-variable message R
     - 4-bit sign and magnitude ``{sign, mag[2:0]}``
     - -7 to 7
   * - variable-to-check value Q
     - 6-bit two's complement
     - -31 to 31

A posterior starts as the sign-extended channel LLR. ``sat6(x)`` clips x to
the range -31 to 31, so -32 never occurs. R is never stored as a negative
zero. The hard decision of P is 1 when P is negative.


Layered offset min-sum
----------------------

The update below is bit-exact, and the model and the RTL implement exactly
this. The 81 lanes run it independently. Lanes from Z upwards get don't-care
inputs, which the model holds at 0, and no result of theirs is used or
delivered.

Every layer has a read phase followed by a write phase. With the layer's n
circulants at positions i = 0 to n - 1 in read order, lane k computes::

    start:  min1 = 31, min2 = 31, idx = 0, sp = 0

    read phase, i = 0 .. n-1
      P_i  = posterior of the circulant's column, read and shifted
      R_i  = stored message of the circulant, forced to 0 in iteration 1
      Q_i  = sat6(P_i - R_i)           stored in the variable-to-check memory
      m    = |Q_i|, s_i = (Q_i < 0)
      if m < min1:    min2 = min1, min1 = m, idx = i
      elif m < min2:  min2 = m
      sp   = sp xor s_i

    write phase, i = 0 .. n-1, same order
      mag  = min2 if i == idx else min1
      mag  = min(7, max(0, mag - offset))
      sign = 0 if mag == 0 else sp xor s_i
      R_i' = {sign, mag}                written to the edge-message memory
      P_i' = sat6(Q_i + R_i')           written to the posterior memory

The offset ranges from 0 to 7 and is set through the register port (default
1). Both comparisons are strict, so among equal magnitudes the first one seen
keeps ``idx``.

In the first iteration of each codeword every R read returns 0, since the
edge-message memory still holds the previous codeword's messages.

Parity is checked layer by layer on the posterior signs as they are read. Lane
k < Z of layer l XORs the hard decisions of its P_i, taken after the shifter
and before R comes off. A layer passes when all of its lanes below Z give 0.


Delta-shift storage
-------------------

Posteriors are kept rotated, so a single cyclic shifter on the read side is
enough for decoding, and the drain uses the same shifter. A block column
stored with rotation r has variable j x Z + ((k + r) mod Z) in lane k. A
column is loaded with rotation 0, and each slot records a 7-bit rotation
``rot[slot][j]`` for every one of its 24 columns.

For a shift amount a between 0 and Z - 1, output lane k < Z of the shifter
carries input lane (k + a) mod Z, and the lanes from Z upwards give 0.

- Decoding the circulant of column j with shift s reads with
  a = (s - rot[j]) mod Z. Its posterior goes back in that alignment, so
  ``rot[slot][j]`` takes the value s when the write happens.
- Draining column j reads with a = (Z - rot[j]) mod Z, which puts the column
  back in natural order. Bit k of the beat is the hard decision of lane k.

``eng_shifter`` rotates 81 lanes of 6 bits modulo 27, 54 or 81, choosing its
inputs and its wrap point by Z, and has two pipeline stages. It is a 7-stage
rotator, and the number of wires across its worst east-west cut decides how
high the datapath band must be (see Floorplan).


Early stop and the sweep
------------------------

Early stop is exact. ``parity_ok`` is only ever set after a pass that reads
every circulant without writing has seen all checks pass.

- Iteration t processes layers 0 to L - 1 once, and the first iteration is
  number 1.
- The decision on iteration t belongs to the cycle of its last read. The
  limit is sampled in that cycle, and a limit of 0 acts as 1.
- cand(t) is true when the checks of every layer passed during iteration t.
  It becomes known D cycles after that last read (the decision delay), and
  any read of the next iteration issued in the meantime is speculative.
- When cand(t) is true and early stop is enabled or t has reached the limit,
  the speculative reads are thrown away. They write neither P nor R, and
  their scoreboard bits are cleared. The engine then waits for iteration t's
  last write and starts a sweep.
- A sweep reads all circulants of the code once each, in table order, at one
  a cycle, and only accumulates the layer checks. Since it writes nothing it
  never waits on a hazard. It starts in the cycle after both the decision and
  iteration t's last write have happened, and its own result is known D
  cycles after its last read.
- A sweep in which every check passes finishes the codeword with
  ``parity_ok = 1``. After a failed sweep the codeword finishes with
  ``parity_ok = 0`` if t has reached the limit. If not, iteration t + 1
  starts over from layer 0, entry 0, in the cycle after the sweep's result.
- When cand(t) is false and t has reached the limit, reading stops, and the
  codeword finishes with ``parity_ok = 0`` as soon as iteration t's last write
  is done.
- In every other case the engine simply continues with iteration t + 1.

A finished codeword reports t as its iteration count, and sweeps do not
count. D is fixed by the engine RTL, and the model uses the same value under
a named constant.

The sweep is needed because each layer checks the signs as it reads them,
and a later layer of the same iteration can still flip a posterior. Without
the sweep a codeword could end with ``parity_ok`` set while an earlier layer's
check fails on the posteriors that are drained.

The iteration limit can change at any time. The top's budget unit sends it to
every engine, and each decision compares it with the iteration count.


Engine schedule
---------------

The schedule counts cycles at the posterior macros, that is, the clock edges
at which they sample their pins. The model applies the rules below cycle by
cycle, and the RTL must give the same cycles.

- The posterior memory takes at most one read and one write a cycle.
- During its read phase a layer issues its circulants in read order, one a
  cycle when nothing stalls it.
- Hazard rule. Column j can be read for decoding in cycle r only when every
  earlier decode read of column j that was not thrown away has already been
  written back in a cycle before r. A scoreboard of 24 bits, one a column, is
  set by the read and cleared by the write. Nothing is bypassed, and a read
  and the write of the same address never fall in one cycle.
- Write phase. When the last read of layer l is in cycle a, the circulant at
  position i is written in cycle a + 11 + i. This is 12 cycles from last read
  to first write, counting both accesses, and a write phase never stops once
  it has begun.
- Write-port rule. The last read of a layer can go in cycle a only when
  a >= a_prev + n_prev. Here a_prev is the last-read cycle and n_prev the
  circulant count of the layer processed before it in this engine, whichever
  codeword that layer belongs to, and the rule keeps write phases from
  overlapping. Only the last read waits under this rule, not the reads before
  it.
- Each cycle the engine reads the next circulant in order when both rules
  permit. When they do not, the cycle is a stall and a drain may use the read
  port.
- A layer can begin reading in the cycle right after the last read of the
  layer before. For this the lanes hold the minimum state being built apart
  from the state being used by the write phase.
- Layer l keeps its Q values in half (l mod 2) of the variable-to-check
  memory, at row half x 32 + position, and its write phase reads them back
  from there.
- A codeword waiting fully loaded in the other slot issues its first read in
  the cycle after the engine's current codeword has finished. If the current
  codeword stops at the limit with no sweep, the next one may start in the
  cycle after the last read, so that its reads overlap the write-back, and the
  write-port rule then applies across the two.

We treat the 12-cycle latency as a ceiling. Each cycle added to it pushes
every write-back one cycle later, and so every read of a shared column that
waits for a write-back waits one cycle more.


Memories
--------

An engine has 22 register-file macros from the kit. Each array is wrapped by a
module (``sram_1r1w_64x64``, ``sram_1r1w_128x64``) that clocks the macro's
read side only when it reads and its write side only when it writes, through
``cg_icg``, and holds the write mask at all ones.

.. list-table::
   :header-rows: 1

   * - Array
     - Macro
     - Count
     - Rows used
     - Row layout
   * - posterior
     - fakeregfile_64x64
     - 8
     - slot x 32 + column (0 to 23 and 32 to 55)
     - lane k at bits [6k+5:6k] of 512, 486 used
   * - edge message
     - fakeregfile_128x64
     - 6
     - entry number, 0 to 87
     - lane k at bits [4k+3:4k] of 384, 324 used
   * - variable-to-check
     - fakeregfile_64x64
     - 8
     - half x 32 + position
     - lane k at bits [6k+5:6k] of 512, 486 used

In our simulation models of the macros, a rising ``rclk`` with ``ren_in`` high
loads ``rdata_out`` from ``mem[raddr_in]``, and the output keeps its value
otherwise. A rising ``wclk`` with ``wen_in`` high stores
``(mem & ~wmask_in) | (wdata_in & wmask_in)``. The design never reads and
writes one row at the same edge.


Throughput per iteration
------------------------

One iteration lasts E + S cycles. E is the number of circulants in the code,
and S is the number of stall cycles that the hazard rule and the write-port
rule add. We measure it from an iteration's first read to the first read of
the iteration after it. The specification's bounds fix the most stalls that
each case can carry.

.. list-table::
   :header-rows: 1

   * - Code
     - E
     - Bound on E + S
     - Largest S
   * - 1944, rate 1/2
     - 86
     - 235
     - 149
   * - 1944, rate 5/6
     - 79
     - 130
     - 51

The bound applies to a whole iteration, not to each layer. The model's report
command (``python3 -m model.report``, run from the repository root) prints E,
the stalls of each layer, S and E + S for all twelve codes. The table below is
its output for this revision, with a write at last read + 11 + i and a
decision delay of 7 cycles. S is the steady state of a 4-iteration run without
early stop (iterations 2 to 4 stall alike in every code), and the first
iteration stalls less because its layer 0 has no earlier write-back to wait
for. The figures come from the model, and the bench's iteration goals check
the RTL against them.

.. list-table::
   :header-rows: 1
   :widths: 5 6 5 4 6 4 6 4 6 6 48

   * - Code
     - n
     - Rate
     - Z
     - Layers
     - E
     - S, iteration 1
     - S
     - E + S
     - Bound
     - Stalls per layer
   * - 0
     - 648
     - 1/2
     - 27
     - 12
     - 88
     - 121
     - 132
     - 220
     -
     - 11 10 12 11 11 10 12 11 10 12 10 12
   * - 1
     - 648
     - 2/3
     - 27
     - 8
     - 88
     - 77
     - 88
     - 176
     -
     - 11 11 11 11 11 11 11 11
   * - 2
     - 648
     - 3/4
     - 27
     - 6
     - 88
     - 55
     - 66
     - 154
     -
     - 11 11 11 12 11 10
   * - 3
     - 648
     - 5/6
     - 27
     - 4
     - 88
     - 33
     - 44
     - 132
     -
     - 11 11 11 11
   * - 4
     - 1,296
     - 1/2
     - 54
     - 12
     - 86
     - 118
     - 129
     - 215
     -
     - 11 10 11 11 11 11 10 10 12 11 10 11
   * - 5
     - 1,296
     - 2/3
     - 54
     - 8
     - 88
     - 77
     - 88
     - 176
     -
     - 11 11 11 11 11 11 11 11
   * - 6
     - 1,296
     - 3/4
     - 54
     - 6
     - 88
     - 56
     - 66
     - 154
     -
     - 10 12 10 11 11 12
   * - 7
     - 1,296
     - 5/6
     - 54
     - 4
     - 85
     - 33
     - 44
     - 129
     -
     - 11 11 10 12
   * - 8
     - 1,944
     - 1/2
     - 81
     - 12
     - 86
     - 117
     - 129
     - 215
     - 235
     - 12 11 11 11 11 11 9 12 11 10 10 10
   * - 9
     - 1,944
     - 2/3
     - 81
     - 8
     - 88
     - 77
     - 88
     - 176
     -
     - 11 11 11 11 11 11 11 11
   * - 10
     - 1,944
     - 3/4
     - 81
     - 6
     - 85
     - 55
     - 66
     - 151
     -
     - 11 11 11 10 12 11
   * - 11
     - 1,944
     - 5/6
     - 81
     - 4
     - 79
     - 34
     - 44
     - 123
     - 130
     - 10 11 11 12

The bench measures the iteration length of the RTL for codes 8 and 11 and
finds the model's 215 and 123 cycles (see Verification).


Slots, load and drain
---------------------

An engine has room for two codewords. While one slot decodes, the other is
loading or holding a finished codeword until it is released. An engine
decodes its codewords in the order they were loaded, and a decoding codeword
never depends on the other slot.

Load credits
~~~~~~~~~~~~

The posterior write port belongs to write-back, and load beats fill the cycles
that write-back does not use. Every write phase begins exactly 11 cycles after
its layer's last read, so the engine can see which write cycles will stay
free, and it hands the top one load credit for each of them.

- When ``ld_credit`` is high at the engine's port in cycle c, one load beat
  may arrive at that port in cycle c + 6 (``LD_RTT`` = 6), and in no other
  cycle.
- A credit lives for one cycle. If the top lets it pass, it is gone.
- Credits are only issued while a slot that is empty or part-way through
  loading lacks beats, counting 24 beats a codeword less those already in and
  less the credits still outstanding.
- From a credit to the posterior write of its beat can take at most 11
  cycles. By the time the credit leaves, every layer whose write phase could
  reach that cycle has already issued its last read, so no later write-back
  can claim it.

The single staging buffer for ingress beats sits in the top, so the engine
holds no load buffer of its own.

Drain credits
~~~~~~~~~~~~~

Once the top grants release, the engine reads the slot's information columns
0 to Kb - 1 in order, each in a cycle when the read port is idle, through the
shifter with the inverse rotation. A read needs a drain credit. The engine
keeps count of ``ctl_drain_credit`` pulses (at most 31, zero after reset), and
the top sends one pulse for each beat it has room for on its way to the
egress. The egress can thus wait on ``out_ready`` for any length of time and
lose nothing. The slot becomes free after its last column has been read.

Because loading and draining take only cycles that decoding leaves free, what
a codeword costs on top of its iterations is the change of slot, which the
specification limits to 60 cycles. The bench measures load, drain and the
change of slot together over whole rounds of deliveries, and they cost
nothing measurable (see Throughput).


Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
   * - ``top_ingress``
     - west-edge port registers, skid and staging buffer, framing and header
       checks, and the two register stages that carry beats along the spine
   * - ``top_dispatch``
     - round-robin choice among engines with a free slot, a registered copy
       of the staging buffer's head, beats sent on that engine's credits
   * - ``top_release``
     - release order for each of 16 users
   * - ``top_budget``
     - live iteration limit and the engines' control registers
   * - ``top_egress``
     - drain multiplexer with its first stage beside each engine column,
       drain credits, egress buffer and the east-edge output stage
   * - ``top_regs``, ``top_cdc``
     - register port on ``clk_cfg`` and the handshake crossings to
       ``clk_core``
   * - ``top_status``
     - sequence flags and counters on ``clk_core``
   * - ``top_reset``
     - reset synchronizers, reset hold, a copy of the core reset for each
       unit and engine column, engine reset pipeline, test bypass

Their cell counts are in Levels and sizing.

Ingress and dispatch
~~~~~~~~~~~~~~~~~~~~

Each codeword takes 24 beats, one block column each, and its header comes with
the first. Codewords are dispatched in the order they arrive. The dispatcher
looks for an engine with a free slot, starting with the one after the engine
it chose last, and sends the beats to it over a load bus that all engines
share, one beat for each of that engine's credits. ``llr_ready`` drops while
the staging buffer has no room.

The staging buffer stands in the ingress region at the west pins (see Top
floorplan), and the dispatcher is placed further east along the spine. To keep
the pop decision to one crossing between them, the dispatcher holds a
registered copy of the buffer's head. Each cycle it loads the copy with the
entry that its own pop leaves at the head, either the head itself or the entry
behind it, both of which the buffer sends over. Assertions compare the copy
with the buffer's live head.

- Ingress takes in a codeword with an invalid code and throws it away without
  dispatching it. Its beats are counted to 24 like those of a kept codeword,
  so that beats after its 24th are a run of their own.
- When a new first beat arrives before the current codeword is complete, the
  partial codeword is abandoned. Some of its beats may already sit in an
  engine, so the dispatcher completes it there with pad beats on that engine's
  credits. The engine decodes it as usual, the release tracker drains it in
  its user's turn, and the egress throws it away. The engine port therefore
  never sees a partial codeword.
- Each codeword takes its user's next dispatch tag as it is dispatched, and an
  abandoned codeword keeps the tag it has.

Ordering and release
~~~~~~~~~~~~~~~~~~~~

Within a user, codewords leave in dispatch order, whatever sequence numbers
the source gave them. For each user the tracker knows the next tag due, and
it grants the drain to the finished codeword holding that tag. When codewords
of several users are ready, any order between the users is allowed, and the
RTL serves them round robin. The egress drains a single codeword at a time.

``llr_seq`` rides along with its codeword and reappears unchanged as
``out_seq``. Ingress checks each number against the last one of the same user
and records a gap or a repeat in a sticky status bit, but holds nothing back,
so a missing or doubled codeword never blocks the rest. The release protocol
model checks this ordering (see Release protocol model).

The array cannot deadlock. Codewords are dispatched as they arrive, and no
decoding codeword waits on the second slot of its engine. Whichever codeword
has been in flight longest is therefore sure to finish decoding, and since
every older codeword of its user has already gone, it can always be released.

Iteration budget
~~~~~~~~~~~~~~~~

A first beat with a valid code that marks a PPDU start resets the limit to
``ITER_MAX`` (default 8). Each deadline step takes ``ITER_STEP`` off the
limit, stopping at ``ITER_MIN``. Up to release 1.2 every cycle with
``dl_strobe`` high is a step. From release 1.3 only a rising edge is a step,
so a strobe that PHY timing holds for several cycles counts once; release 1.3
makes this change as a metal-only ECO of the released top (see Release 1.3
ECO). All engines see the
same live limit and compare it with their iteration count at every decision.
The interface specification, section Deadline strobe and iteration limit,
gives the exact rules, including a strobe in the same cycle as a PPDU start.


Resets of one domain
--------------------

Each reset pin, ``rst_core_n`` and ``rst_cfg_n``, passes through a
``sync_2ff`` clocked by its own domain, both when it asserts and when it
releases, and no flop in the design has an asynchronous reset. At one clock
edge the synchronized reset pulls the port handshakes low, and from the
following edge the logic behind them is held in reset. Whatever was
transferred before the handshake dropped is discarded with everything else. A
further ``sync_2ff`` carries each domain's synchronized reset into the other
domain. The interface specification, section Resets, gives the timing edge by
edge.

A reset of the core alone has these effects:

- all codewords in flight are lost, and the release tracker and its tags
  start afresh
- ``llr_ready`` and ``out_valid`` go low
- once it ends, ingress ignores beats until one arrives with ``llr_first``
- the configuration registers keep their contents, the ``clk_cfg`` side sends
  them over again once the core is out of reset, and nothing is dispatched
  before they have arrived
- while it lasts, any access to a core register finishes straight away with
  zero data and ``cfg_error`` set

A reset of the register port alone has these effects:

- the registers go back to their reset values, and the core takes these as a
  new configuration once the reset has ended
- the configuration's toggle and data and the status access's toggle keep
  their values, so the reset itself is no transfer, and a transfer in flight
  keeps its data until it is answered; only both resets together clear the
  toggles
- ``cfg_ack`` stays low as long as the reset lasts
- an access under way is dropped on both sides of the crossing

A reset in either domain forces every clock-gate enable of that domain on, so
the registers behind the gates receive the synchronous reset. Once its
synchronizer has released, the core logic stays in reset for 16 more cycles,
which covers the reset pipeline to the engines and through them, and the
register-port logic stays in reset for 4 more. The held reset is registered
once for every unit of the core and once for every engine column, all copies
at the same depth, so that no single register drives the reset along the whole
spine. Each engine receives ``rst_n`` from two further registers, the second
of them one for each engine column. ``llr_ready`` rises again at about the
19th edge after ``rst_core_n`` rises.

A request that is high on the register port when its reset asserts belongs to
an abandoned handshake, so the port ignores it until it has seen ``cfg_req``
low. A low level seen at any edge during the reset or after it counts. The
interface specification, section Resets, gives the edges.


Release protocol model
----------------------

The top exists mainly to release every user's codewords in the order it
dispatched them, so this protocol was model-checked in Murphi before we wrote
``top_dispatch`` and ``top_release``, and checked again once the tracker had
been re-pipelined for timing. Two models sit in ``model/murphi/``:

- ``release_protocol.m``, in which dispatch, the engines, the tracker and the
  egress are processes that talk through messages
- ``tracker_pipeline.m``, which steps the tracker one clock at a time through
  all of its tables

``make model`` translates both with the Rumur verifier and runs them outside
continuous integration, each compiled with ``-O2 -mcx16``, pinned to two
threads and stopped after 300 s. We count a run as passed only if the
verifier reports "No error found" together with a state count. Any other end,
a time-out or a failure to translate or compile included, fails it.

Message model
~~~~~~~~~~~~~

We model 2 users and 2 engines of 2 slots, with dispatch tags of 2 bits.
Codewords of either user with arbitrary source numbers enter the staging
buffer. Dispatch hands each one the next tag of its user and sends it to any
engine that has a free slot, and the top keeps, per engine, the headers it
has dispatched there in load order. The engine loads into one of its free
slots and finishes its codewords in load order after an arbitrary delay. On
``st_done`` it names the slot of each codeword it finishes, and on
``st_free`` each slot that a drain has emptied. The tracker grants a single
drain at a time, always to a finished codeword that holds its user's next
tag. After a further arbitrary delay the drained codeword arrives at the
egress, which checks the header against the data.

Channels carry the loads, the grants, the drained data and the ``st_``
reports, the last in one ordered queue per engine. Any message that arrives
where its receiver has no use for it is an error. A load to an engine whose
slots are all taken, a ``st_done`` from an engine that holds no dispatched
codeword, and a grant naming an unfinished slot all stop the check.

Pipeline model
~~~~~~~~~~~~~~

The second model copies the tracker's pipeline register for register. Each
record carries a ``NEXT`` bit, which is set while the record's tag equals its
user's next release tag, so the pick never compares tags. The tracker has
three stages.

- Stage P picks a finished record whose ``NEXT`` bit is set, whenever
  ``BUSY`` is low. The search takes the lowest such record above the last
  grant, as marked by ``MASK``, and otherwise the lowest of all. The pick is
  registered one-hot in ``PICKED`` and raises ``BUSY``.
- Stage G reads the picked record, frees it, moves ``MASK`` past it and loads
  the grant register with the record's fields and with ``RTAG``, its tag plus
  one.
- Stage U writes ``RTAG`` into the user's ``NEXT_REL`` and sets ``NEXT`` in
  every record of that user whose tag equals ``RTAG``.

Dispatch, abort and ``st_done`` write ``REC`` and ``NEWEST`` on the same edge
as the stages, and ``DRAIN_END`` lowers ``BUSY``. A record filled at dispatch
takes its ``NEXT`` bit from a compare of its tag with ``NEXT_REL``.

Each register is read during a cycle and written at its end, with a single
bypass. A record filled in the cycle in which stage U retires its user's tag
compares its tag with ``RTAG`` as well, since the compare of stage U cannot
see a record that is only being written. For two cycles after a pick, stage P
still sees the picked record as finished and does not yet see the ``NEXT``
bit of the user's following record. These are the only stale reads, and
stage P ignores both because ``BUSY`` is high.

Each cycle the environment decides freely whether the codeword in loading is
dispatched, aborted or completed, which engines complete their oldest
codeword, and whether the codeword being drained gets to the east stage of
the egress. An abort may fall in the cycle that ends the load, so a dispatch
can follow an abort by one cycle, as in the RTL. Reports of ``st_done`` from
both engines, picks, tag updates, dispatches and drain ends can thus meet on
one user in one cycle or in successive ones. Engines start draining in the
cycle the grant reaches them, and the model includes the port registers on
both sides of the boundary.

Properties
~~~~~~~~~~

The two models check one set of properties, and the pipeline model adds
checks on its own tables. For the checks, and only in the models, each
codeword is tagged with its user, its source number and its age, the count of
codewords of its user that are older and still in flight.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - What is checked
   * - ownership
     - No slot ever holds two codewords, and each dispatched codeword is held
       in exactly one place until it has left. A finished entry or record
       matches the codeword in its slot, records never share a slot, a grant
       only names a finished slot not yet drained, and the egress never
       carries two drains at once. In the pipeline model no second record is
       picked before stage U has retired the first tag and its drain has
       ended.
   * - data
     - A delivered codeword comes out with its own user and source number.
       The pipeline model also checks that an aborted codeword keeps its
       discard flag.
   * - order
     - Only the oldest codeword of a user may leave. For each finished
       codeword, its tag is its user's next release tag plus its age, minus
       one while one of that user's codewords is draining. In the pipeline
       model every record in use has ``NEXT`` set exactly when its tag equals
       its user's ``NEXT_REL``.
   * - round robin
     - Pipeline model only. Each pick is the first releasable record after
       the last grant, counted by record index with wrap-around.
   * - deadlock
     - The source may stop for good in any state. From every state reached,
       the array can then empty itself with no new codeword and no reset.

Both models have a core reset rule that can fire at any time while the source
is still sending. It clears the engines, the channels, the tracker and its
tags. Once the source has stopped the rule is disabled, since a reset
would otherwise make the deadlock check pass trivially.

Results
~~~~~~~

``make model`` passes with Rumur 2025.02.02 on two threads. The figures are
those of ``model/murphi/run.sh`` as ``make model`` calls it, for the
three-stage tracker. Run times vary by about 15 s with the load on the
machine.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``release_protocol``
     - 2 users, 2 engines, 2 slots, 2-bit tags, core reset
     - 513,576
     - 2,505,372
     - 45 s
     - no error
   * - ``tracker_pipeline``
     - 2 users, 2 engines, 2 records an engine, 2-bit tags, at most 2
       codewords in flight
     - 86,154
     - 562,934
     - 45 s
     - no error

To see that the pipeline model's checks can fail, we planted faults in copies
of it and ran each with the same translation, compiler options and two
threads.

.. list-table::
   :header-rows: 1

   * - Planted fault
     - First check to fail
     - States
   * - no bypass at dispatch
     - ``NEXT`` against ``NEXT_REL``
     - 1,305
   * - no bypass at dispatch, ``NEXT`` check removed
     - deadlock
     - 124,138
   * - stage U sets ``NEXT`` only in finished records
     - ``NEXT`` against ``NEXT_REL``
     - 1,797
   * - stage U sets ``NEXT`` only in finished records, ``NEXT`` check removed
     - deadlock
     - 135,370
   * - ``BUSY`` raised by stage G instead of stage P
     - second pick before the release update
     - 1,842
   * - ``MASK`` never moves
     - round robin
     - 13,851
   * - ``MASK`` moves to the picked record instead of past it
     - round robin
     - 20,442

Both ``MASK`` faults pass every other check, because the order in which
releasable records are picked changes neither what is released nor whether
it drains. The round-robin check was added for that reason.

Decisions
~~~~~~~~~

Writing the models forced these choices, which the RTL follows.

- A drain is over at ``DRAIN_END``, once its last beat has reached the east
  stage of the egress, and not at ``st_free``. The slot may thus be loaded
  again while its previous codeword is still leaving.
- Stage G frees the record and stage U retires the tag a cycle later. We also
  checked, in the message model, the variant in which the tag moves when the
  drain ends, and it passes with 2-bit tags as well (510,577 states), since a
  draining codeword's record is already free and the tracker grants nothing
  while a drain is open. A tag counter with one value too few (3 values for
  4 slots) fails, because with four codewords of one user in flight the
  fourth overtakes the first.
- The top pairs a ``st_done`` with the codeword it dispatched to that engine
  earliest and still unfinished, and reads the slot from ``st_done_slot``. In
  the message model the engine may use any free slot, in the pipeline model
  the lowest one.
- ``st_done`` and ``st_free`` from one engine stay in order, because both
  leave through port registers of equal latency.
- Dispatch is allowed to pick any engine with a free slot and the tracker any
  codeword that may be released, so round robin is one case of each. The
  dispatcher registers its choice a cycle ahead from the free-slot counts and
  ``st_free`` port registers of that cycle. No choice is made in the cycle
  after a choice, so the registered choice always names an engine with a
  free slot, and the models' free choice covers it. The pipeline model picks
  with the RTL's ``MASK`` and checks the pick against round robin by index.
- The source number steers nothing, so the design only carries it. In the
  models the source gives a distinct number to one codeword in flight at a
  time and the same number to all others. Any mix-up of numbers between
  codewords is then caught, and gaps, repeats and reordering by the source are
  covered.
- Tags are only tested for equality and wrap at their range. After each step
  the models shift all tags of a user, ``RTAG`` included, so that its next
  release tag reads 0. Equivalent states merge, while every difference
  between tags, and so any wrap that aliases, survives.
- A core reset takes the top, the engines and the registers between them in
  one step, because the reset is held for longer than the deepest pipeline.
- The pipeline model allows most delays to be a single cycle, far less than
  the RTL can produce (24 beats to load, hundreds of cycles to decode), so it
  reaches closer collisions than the design meets. One codeword at a time is
  loading. It may be aborted at most once and only while it loads, possibly
  in the cycle that ends the load. ``DRAIN_END`` comes at least three cycles
  after the grant register (grant port, drain, east stage), against at least
  13 in the RTL, and the stale reads after a pick need only one.
- Free records hold no fields in the pipeline model. The RTL's stage U also
  compares free records, but their stale ``NEXT`` bit is overwritten when the
  record is filled, so leaving them out removes no reachable behaviour.

Counterexamples
~~~~~~~~~~~~~~~

The protocol and the pipeline as specified gave no error in either model. The
counterexamples below came from the alternatives rejected above and from the
planted faults, and each one defines a testbench case.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rejected alternative and its trace
     - Testbench case
     - Present coverage
   * - The drain ends at ``st_free``. One engine holds two finished codewords
       of one user. The first is granted, its ``st_free`` gets to the tracker
       while its beats are still in the egress, and the second is granted and
       follows it into the egress.
     - One user, two codewords in one engine, and ``out_ready`` low across
       the last beat of the first. Every beat must keep its own codeword's
       ``out_user`` and ``out_seq``, and the two codewords must not mix.
     - Every run fails a beat whose user, sequence number or parity differs
       from the first beat of its codeword, and ``backpressure`` holds
       ``out_ready`` low in mid-codeword. The bench does not yet aim a hold at
       the last beat of the first of two such codewords.
   * - No bypass at dispatch. A user's only codeword is aborted, finishes and
       is picked. The user's next codeword is dispatched in the cycle of
       stage G, so its record is filled as stage U retires the tag. The record
       gets ``NEXT`` low although its tag has just become the next one, and
       it is never picked.
     - Two codewords of one user, with the first beat of the second held back
       by a delay swept across the cycles around the grant of the first, so
       that one run dispatches it in the cycle of stage G. Both codewords must
       leave.
     - The bench has no run that sweeps this delay. A codeword that is never
       released would fail any run as a lost codeword, but no run is known to
       hit that cycle.
   * - ``BUSY`` is raised by stage G, a cycle after the pick. Stage P then
       still sees the picked record as finished with ``NEXT`` set and picks
       it again, so one codeword is granted twice.
     - One codeword on an idle array, and an assertion that ``ctl_grant``
       pulses once per delivered codeword.
     - ``workload``, ``r56`` and ``early_stop`` send single codewords to an
       idle array. A second grant would reach the ports as a duplicate
       delivery, which fails the bench. The grant assertion is not written,
       because the bench observes only the top's ports.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Framing at ingress, the gap and repeat flags, invalid codes, the iteration
  limit, parity, both kinds of credit, and the egress after its east stage.
  Because the next grant overwrites the egress header register, each beat has
  to carry its ``out_user`` and ``out_seq`` beyond that stage, and the
  testbench checks that it does.
- Fairness under sustained load. The deadlock property proves that the array
  can always make progress, and the round-robin property that every pick
  follows the last grant in order. With two codewords in flight a releasable
  record is passed over at most once (a probe with that assertion found no
  error in 87,738 states), so the model cannot show that round robin serves
  every user when many records compete. The sustained bench runs look at
  this.
- The crossings between the clocks and the register-port reset. Both models
  treat the core reset as one atomic step.
- The pipeline model is limited to two codewords in flight. With three, the
  verifier had gone through 1,220,000 states in 228 s without an error, with
  138,162 still queued, when the 300 s limit stopped it, so we count that size
  as unchecked. The wrap of the 2-bit tags is covered by the message model,
  which reaches five codewords of one user in flight.


Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Setup uncertainty
     - Hold uncertainty
     - Where
   * - ``clk_core``
     - 1.0 ns
     - 30 ps
     - 8 ps
     - top and engines
   * - ``clk_cfg``
     - 4.0 ns
     - 120 ps
     - 8 ps
     - top only, asynchronous to ``clk_core``
   * - every clock in ``shift``
     - 10 ns
     - as above
     - 8 ps
     - both levels

The design has two modes, ``func`` and ``shift``, and no capture mode of its
own.

- Every clock gate is a ``cg_icg`` wrapper around ICGx1_ASAP7_75t_L. Its test
  enable is ``scan_en | test_mode``, and the domain's reset is ORed into its
  enable.
- Every synchronizer is a ``sync_2ff`` wrapper, two flops without reset. It
  serves every crossing, and both reset pins. ``test_mode`` bypasses the
  reset synchronizers, so that the tester drives the synchronous reset from
  the pin.
- Cells are instantiated only inside wrappers. Flops have a synchronous reset
  or none, which suits ASAP7's scan flops, since they have no reset pin.
- Full scan uses mux-D SDFH flops. Their only output is QN, so a chain
  inverts along its length. A chain holds a single clock domain and never
  ends on the first stage of a synchronizer (see Scan chains).
- The clock pins of the macros share the balanced tree of the registers. The
  plan gave them an early offset chosen at the fast corner, which is where
  the macros' 50 ps input hold is hardest to meet, so that the 1,728 timed
  macro inputs of an engine (addresses, enables and write data of its 22
  macros) would need no hold buffer each. The offset has not been built and
  stays open (see Clocking). Each run records how many hold buffers remain
  after the tree.

Clocking
~~~~~~~~

Each level has one balanced tree on ``clk_core``. In the engine, each register
file's read and write clocks come from the clock gate of its wrapper, and the
tree builder puts a buffer behind every gate, so the register files arrive
with the registers and not ahead of them. We tried three ways of building the
early offset into the engine's tree, and none reached it (run record
Register-file clocks ahead of the registers, three attempts).

- Moving each gate's clock pin up the tree loaded the upper nets with long
  wires, and every clock came out later, the register files most of all.
- A branch of its own from the root made the register files later than the
  registers, because an ICGx1 driving a register file alone is slow. Sized up
  to ICGx4, the gates brought the register files only 0.7 ps ahead.
- A negative latency on the gates' clock pins was timed as ideal by the tree
  builder, which lengthened the whole tree and built no lead.

The tree therefore stays as built, and the offset is open. The hold repair
buffers the inputs that the offset was meant to protect.

.. list-table:: Engine tree as built
   :header-rows: 1
   :widths: 45 30 25

   * - Item
     - Value
     - Run
   * - mean arrival at FF, registers
     - 122.1 ps (115.7 to 130.6 ps)
     - tree of stage ``13_cts`` on the engine of commit 233dd3a, placement
       estimates
   * - mean arrival at FF, register files
     - 124.1 ps (119.5 to 129.9 ps)
     - same
   * - endpoints failing hold at FF before repair
     - 1,284, of them 374 at register-file inputs and 411 at the load inputs
     - same
   * - hold buffers
     - 4,170 after the tree, 2,088 more at global route
     - layout of commit 0f76b3e
   * - clock latency at SS, skew
     - 205 ps, 22 ps
     - engine sign-off run on the layout of commit 0f76b3e

The load inputs keep a minimum input delay of 0 ps and are the largest group
that hold repair pays for, so the register files are not its main cost.

The top's tree is built to the engines' mean register arrival, from which the
engine port budgets count (see Engine port budgets). Stage ``11_engine_clock``
reads that mean from the routed engine, 182.9 ps at SS and 115.1 ps at FF.
Stage ``13_cts`` then brings each engine's clock pin to the mean arrival of
the top's port registers less the engine's own mean, later through a buffer
in front of the pin or earlier by moving the pin up the tree, so that on
average the engine's registers and the top's port registers see the same
edge.

Scan chains
~~~~~~~~~~~

Synthesis maps every register to a DFFHQN. In the layout each of them is
swapped for the SDFH of equal drive and keeps its instance name, which the
comparison with the RTL relies on. Once the first global placement has placed
the flops, one serpentine walk over them in rows of 5.4 um is cut into the
chains. The repair after global placement, with the test controls left free,
then builds a buffer tree of its own for the scan enable.

An engine has exactly four chains (``scan_in[3:0]``, ``scan_out[3:0]``), which
the top numbers 4e to 4e + 3 for engine e, so the eight engines take chains
0 to 31. The ports fix the number of chains, so their length follows the
flop count. The 7,130 flops of the placed engine
give chains of 1,782 and 1,783 flops, about a fifth above the planned 1,500,
and the floorplan check allows at most 1,800 in an engine. Shorter chains
would need more engine ports.

The top's own flops go on chains 32 to 37, and no chain mixes two clocks.
Clocks are served in the order of their names, each with the number of chains
that 1,500 flops a chain call for, and the check allows at most 1,650 flops on
a chain. At eight engines chains 38 and 39 hold no flop and are tied low, as
in the RTL. The reset pipeline and the copies of the core reset are scanned.
Eight flops of ``u_reset`` stay off the chains: those of the two reset
synchronizers, which ``test_mode`` bypasses, and those of the two
synchronizers that carry each domain's reset into the other. The last two are
neither scanned nor bypassed in test, so a tester can neither set nor read
them, and we list them as a weakness. The table below is the top of eight
engines as the scan trace of ``make scan-flush`` found it (run record Scan
shift through every chain and four-state reset).

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Chains
     - Flops a chain
   * - ``clk_core``, engine e
     - 7,130 an engine
     - 4e to 4e + 3
     - 1,782 or 1,783
   * - ``clk_cfg``
     - 101
     - 32
     - 101
   * - ``clk_core``
     - 6,444
     - 33 to 37
     - 1,288 or 1,289
   * - none
     - 0
     - 38, 39
     - tied low as in the RTL
   * - ``u_reset`` synchronizers
     - 8
     - none
     -

The top's own 101 + 6,444 + 8 = 6,553 flops are those of the synthesized top.
At the top, the engines' chains are timed through the engine's timing model,
which contains the chain arcs besides the functional ones.

``make scan-flush`` traces every chain of the engine netlist and of the top
netlist with its eight engines, from each ``scan_out`` bit back to its
``scan_in`` bit, and fails on a flop that is on no chain or on two, on a chain
that mixes clocks or passes through any cell but a buffer, an inverter or an
engine's own chain, and on a scan enable that does not come from ``scan_en``.
It then shifts a pattern through every chain in simulation, with ``test_mode``
and ``scan_en`` high, and checks each ``scan_out`` for the chain's length and
polarity. Both levels pass on the placed and on the routed netlists of this
session, and ``make scan-flush-fault`` fails on every bad copy of the netlist.
The shift has zero delays, so it shows connectivity and polarity, and the
shift timing is left to the timing runs in ``shift``.


Floorplan
---------

We define utilization as the standard-cell area, taps included, divided by
the core area without the macros. The engine's outline follows its netlist
at 47% utilization and was fixed at the RTL freeze (see RTL freeze), and the
top's die follows from the engines, the channels and the spine.

Unless a figure names a later run, the figures in this section come from the
placement runs (``make place``) on the engine netlist of 30,052 cells
(commit 505cfc5) and on the top of commit 1c2194c, with seven engines and
15,048 cells of its own. Both levels have since been laid out to GDS at
eight engines (``make route-engine``, ``make route-top``). The engine enters
the top as its own abstract with the views written from the routed block
(``make views-engine``). The die, the slots and the channels do not change
with the engine count, and the spine's figures at eight engines are not
recorded in this section.

Grids
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 16 56

   * - Grid
     - Pitch
     - Reason
   * - engine outline, x
     - 0.432 um
     - the site width (0.054 um) and the M3 and M5 pitches (0.036 and
       0.048 um) all divide it, so the top's sites and vertical tracks run
       on through a placed engine
   * - engine outline, y
     - 0.54 um
     - a row pair, so a copy mirrored about x has VDD and VSS rails where the
       top expects them
   * - engine corners in the top
     - 0.432 x 0.54 um
     - as above, and the channel (6.048 um, 14 steps) and the spine (40.5 um,
       75 steps) fit the grid
   * - register-file corners in the engine
     - 0.054 x 0.048 um
     - a site in x and an M4 track in y, which puts the M4 pins of the macros
       on routing tracks

Engine outline
~~~~~~~~~~~~~~

The outline is the core area that the netlist needs at 47%, shaped so that the
top's die comes out 2:1. The six-engine derivative takes the same outline on
a die near 1.49:1 (see Six-engine derivative). The floorplan stage of the
placement run derives it as follows.

.. list-table::
   :header-rows: 1

   * - Step
     - Area
   * - standard cells of the netlist
     - 4,376 um2
   * - growth of 7,130 flops into scan flops, five sites each
     - + 520 um2
   * - buffers of placement repair (3.5%), then taps and end caps (1%)
     - x 1.035 x 1.01 = 5,118 um2
   * - core for them at 47%
     - 10,889 um2
   * - macros, 16 x fakeregfile_64x64 and 6 x fakeregfile_128x64
     - + 5,431 um2
   * - core needed
     - 16,320 um2

The die is four engines and three 6.048 um channels wide and two engines and
a 40.5 um spine high. It is 2:1 when 4w + 18.144 = 2 x (2h + 40.5), which
means w = h + 15.7 um. With w x h = 16,320 um2 this gives h = 120.14 um, which
the y grid rounds up to 120.42 um, and then w = 16,320 / 120.42 = 135.53 um,
which the x grid rounds up to 135.648 um. The first engine netlist (28,715
cells, 6,841 flops) gave 133.920 x 118.800 um by the same steps, and the
outline grew with the timing closure.

This outline stands at the RTL freeze. After placement the engine has
5,125 um2 of standard cells in 10,904 um2 of core without the macros, 47.0%
(``make engine-utilization``, placed engine of this session). The check also
prints the outline that exactly 47% asks for, which is one 0.432 um step
wider, because at 47.001% the cells need a fraction of a square micron more
than the present core. We keep the placed outline, since it gives 47.0%.

.. list-table::
   :header-rows: 1

   * - Outline
     - Engine
     - Die
   * - placed, kept
     - 135.648 x 120.420 um, 16,334.7 um2
     - 560.736 x 281.340 um, 157,757.5 um2, 1.993:1
   * - for exactly 47%, not used
     - 136.080 x 120.420 um, 16,386.8 um2
     - 562.464 x 281.340 um, 158,243.6 um2, 1.999:1

.. list-table::
   :header-rows: 1

   * - Engine
     - Value
   * - outline
     - 135.648 x 120.420 um
   * - datapath band
     - 51.84 um tall, at least 45.36 um
   * - routing strip between the band and the stacks
     - 1.104 um, with no rows
   * - channels between the macro stacks
     - six, 7.03 um wide
   * - gap between stacks back to back
     - four, 0.226 um wide, at least 0.216 um
   * - utilization after placement
     - 47.0%, allowed 47% +- 1.5 points
   * - placed density
     - band 49%, channels 43% to 53%, limit 55% (commit 505cfc5)

North of the band the 22 macros form eleven stacks of two. In eight of them
a posterior macro stands below the variable-to-check macro that serves the
same lanes, and the other three hold two edge-message macros each, one among
every three of the first kind. Since a register file has its pins on one edge
only, we alternate MY and R0 from stack to stack, so that two stacks turn
their pins towards one channel and the lanes of both are placed there. The
stacks use 11 x 8.36 = 92 um of the width. Stacks that stand back to back
keep a gap of at least 0.216 um, which the site grid makes 0.226 um, because
snapped to the sites alone they had stood 10 nm apart, closer than the
macros' metal spacing allows. The four such gaps and the two ends leave
42.2 um to the six channels (stage ``2_macros``).

The stacks stand on a routing strip above the band. The band ends at
51.84 um, the strip takes 1.08 um rounded up to the M4 pin tracks, and the
stacks start at 52.944 um. The four rows under the strip are taken out, so no
cell stands there. Without the strip the band's top row ran right up to the
macros' M4 obstruction, and a wire coming down from a pin column had no free
M4 or V4 to turn on before it met the cells' own pins. The router then left
54 to 66 markers along the stacks' south edge, mostly shorts on M5 and M3,
and extraction refused the layout (RCX-0577). With the strip the router
finished with no marker (run record Engine routed clean, and its grid mended
for the drop).

Band height
~~~~~~~~~~~

The shifter shares the band with load and drain, the port registers, the
sequencer and the tables, and the number of shifter wires crossing its worst
east-west cut sets the band's height. Our estimate from the structure of the
7-stage rotator with the Z = 54 wrap is about 1,300 wires, and the cut table
of the shifter as built is still to be written.

- M2, M4 and M6 run east-west. With seven M2 tracks on each 0.27 um row and
  pitches of 0.048 um on M4 and 0.064 um on M6, the band has 62 tracks for
  each um of height.
- Only half of these count as usable, since the M2 rails, the pin access and
  the wiring of the band's own cells consume the other half. At that rate the
  cut needs 42 um.
- We keep the plan's floor of 45 um, rounded up to a whole number of 2.16 um
  steps (eight rows, the height step of the macro rows), which gives
  45.36 um. The outline leaves 51.84 um below the routing strip, and the band
  takes all of it.
- Two M6 strap pairs cross the band, at a third and two thirds of its height,
  and take 1.09 um of M6 each. They leave the band 47 um of M6 tracks for
  the shifter, above the 45 um floor (see Power).

The global route of the placed engine of commit 505cfc5 (stage
``10_congestion`` of ``make place``) has no horizontal overflow in the band
before rip-up, and none anywhere after it. The router estimates that 5.9% of
the engine asks for more than detailed routing can fill, tightest (125%) at
the north edge of the band. The routed engine of this session (layout of
commit 0f76b3e) has no overflow in its global route and no marker after
detailed routing, with the two strap pairs in the band, so the band holds the
shifter as built. The cut table of that shifter has not been written.

Regions
~~~~~~~

We use no fenced regions in the engine. The placer would treat any region as a
fence, and the band's units are wired to each other too densely to be cut
apart. If a region becomes necessary, its size is the synthesized area of its
unit divided by 0.47. The band's units come to these areas in the cell report
of the first ``make synth-units`` build, on the first engine RTL. The timing
closure has since added about 300 cells to the sequencer, and the areas were
not reported again.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cell area
     - Room at 47%
   * - ``eng_shifter``
     - 643 um2
     - 1,367 um2
   * - ``eng_sched`` with ``eng_tables``
     - 541 um2
     - 1,151 um2
   * - memory interface and wrappers
     - 262 um2
     - 557 um2
   * - ``eng_load``
     - 152 um2
     - 323 um2
   * - ``eng_syndrome``
     - 64 um2
     - 136 um2
   * - ``eng_drain``
     - 47 um2
     - 99 um2
   * - total
     - 1,709 um2
     - 3,636 um2

The band has 135.648 x 51.84 = 7,032 um2, so about half of it is left to the
lanes. The 81 lanes (2,504 um2 of cells, 5,328 um2 at 47%) use that
part of the band and the channels.

Left to itself, the placer moves the sequencer to the east end of the band and
into the channel next to the last stack. In trial placements of the previous
engine revision, seeding the sequencer in the middle of the band made the
placed timing worse, because its write-position register drives every lane
wherever it stands. We keep the placer's own choice.

Engine pins
~~~~~~~~~~~

All signal pins of the engine lie on its south edge, towards the spine. A pin
on that edge needs a vertical layer, which in ASAP7 means M3 or M5. We use M5,
clear of the band's dense M2 and M3 wiring, and fall back to M3 only where an
M5 strap reaches the edge, which in the placement of commit 505cfc5 gave 282
of the 527 pins on M5 and 245 on M3. The top then reaches each pin straight
down from the spine. Each lane's load and drain bits are placed under the pin
edge of its posterior macro, with the control pins in the middle of the edge.

Top floorplan
~~~~~~~~~~~~~

The engines stand in eight slots, two rows of four. The north row is placed
R0 with its pins to the south and the south row MX with its pins to the
north, so that both rows face one horizontal spine, where the top's own logic
sits. The engines reach the die edges, and there are no end regions. Above
the engines the top may only use M7, a vertical layer, so the spine carries
every horizontal signal of the top.

.. list-table::
   :header-rows: 1

   * - Top
     - Value
   * - die
     - 4 x 135.648 + 3 x 6.048 = 560.736 um by 2 x 120.420 + 40.5 = 281.340 um,
       157,757.5 um2, 1.993:1
   * - die for an engine at exactly 47%, not used
     - 4 x 136.080 + 3 x 6.048 = 562.464 um by 281.340 um, 158,243.6 um2,
       1.999:1
   * - spine
     - 560.736 x 40.5 um, 75 row pairs
   * - channels
     - three in each row, 6.048 um, where the specification allows 12 um
   * - ingress region
     - 46.224 x 40.5 um at the west end of the spine
   * - placed density of the spine
     - 11% with seven engines (commit 1c2194c), limit 55%

The flow counts the engines in the netlist and puts engines 2c and 2c + 1
into the north and south slots of column c, counting columns from the west.
The two engines of a column share one load stage and one drain stage of the
top, which then stand on the spine between them. With eight engines every
slot holds an engine, and all of the top's own logic stands on the spine. The
east-end logic (the egress, the register port, the crossings and status) has
no region and is placed with the rest of the spine, as are the load and drain
stages of every column.

The die stays laid out for eight engines whatever the count, and the flow
still accepts six or seven. It then leaves the slots of the east column
empty, south first, and makes them one region for the east-end logic and the
load and drain stages of the east column. The budget and the reset
synchronizers stay outside that region, because they drive every column. The
seven-engine top of commit 1c2194c was placed this way. With three columns
the flow lays out the six-engine derivative on a die of its own instead (see
Six-engine derivative).

The ``llr_*`` inputs leave 350 ps from the pin to the first register (see Port
budgets), too little to cross the spine. A region at the west end of the
spine, beside those pins, therefore holds the ingress port registers, the
staging buffer, framing, the sequence check and the broadcast stage, together
with the drop counter of status, which counts ingress events only. The region
spans the spine's height and is as wide as its cells need at 40% before the
scan swap, 46.224 um in the placement of commit 1c2194c. Every first register
of a west pin then lies within 46 um of its pin.

Only registers and clock gates carry their unit's name in the flat netlist.
The flow therefore adds to a region every gate whose registers on both sides
belong to that region, so that a unit's own logic is not pushed out of it.
In the placement of commit 1c2194c the ingress region held 3,673 cells
(743 um2), and the east-end region in the free slot 4,455 cells (846 um2).

We size the spine from its worst cut. Counting every group at one cut gives
an upper bound.

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
   * - load bus (data 405, first 1, code 4)
     - 410
   * - live limit, offset, early stop
     - 8
   * - per-engine signals for eight engines, 14 x 8 (``ld_valid``,
       ``ld_credit``, ``st_free``, ``st_done`` with slot, parity and a 4-bit
       count, ``ctl_grant`` with slot, drain credit, ``rst_n``)
     - 112
   * - drain buses after the first mux stage, 84 x 4 columns
     - 336
   * - total
     - 866

If the drain multiplexer sat entirely at the east end, the drain buses would
need 84 x 8 = 672 wires and the cut would come to about 1,200. At the band's
62 tracks for each um, half of them usable, the 40.5 um spine offers about
1,250 tracks, and the bound takes about 70% of them. Before rip-up, the global
route of the seven-engine top of commit 1c2194c overflows horizontally in
5,106 gcells of the spine, so every east-west signal of the top is competing
for the spine's tracks.
After rip-up no overflow is left, and the router rates 1.7% of the die above
what detailed routing can fill, tightest (114%) where the spine meets the pin
edge of the south row.

Top pins
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - ingress (``llr_*``)
     - west, within the spine
   * - egress, ``dl_strobe``, register port, clocks, resets, ``test_mode``,
       ``scan_en``
     - east, within the spine
   * - scan ports of the north engines and of chains 32 to 35
     - north
   * - scan ports of the south engines and of chains 36 to 39
     - south

Pins on the west and east edges use M4 and M6. The north and south edges lie
over the engines, whose abstracts block M1 to M6 up to the die edge, so the
scan pins there use M7 only. They keep off the M7 straps where these reach
the edge, since a pin under a strap left the router only M6 to reach it, and
off the engines' side edges, where a pin's wire down to the channel broke the
spacing to the engine's M6 obstruction.

Layers
~~~~~~

An engine routes on M1 to M6 only, its power grid included. The top routes
signals on layers up to M7, and M8 and M9 carry power only.

Floorplan checks
~~~~~~~~~~~~~~~~

A placed level has to pass two scripts. The gate stage (``make gate`` and
``make gate-top``) runs after placement and stops the build when a gate
fails. The floorplan check (``make check-floorplan`` and
``make check-floorplan-top``) compares the level with the targets of this
section. Continuous integration runs both at both levels.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Gate
     - Rule
   * - constraints
     - both modes (``func``, ``shift``) read their constraints with no
       warning, so every object pattern matches something
   * - setup
     - in both modes no endpoint is untimed, no port lacks its delays, no
       register lacks a clock, and no loop exists
   * - macros
     - each block is fixed, lies inside the core, overlaps no other block and
       has its corner on the level's grid
   * - supply
     - each supply pin of each instance is on VDD or VSS, and the shapes of
       each net form a single connected grid
   * - scan
     - each flop of the netlist is found by its name, and the scan enable
       reaches its loads through buffers only, at most 100 loads a net

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - Check
     - Rule
     - Last placed run
   * - utilization
     - engine within 1.5 points of 47%
     - 47.0%
   * - density
     - band and each channel of the engine, spine of the top, at most 55%
     - 53% and 11% at most
   * - band
     - engine band at least 45.36 um tall
     - 51.84 um
   * - channels
     - no gap next to an engine or to the east-end region wider than 12 um
     - 6.05 um
   * - free slots
     - a region exactly where engines are missing, and none with eight
     - one slot, one region (seven engines)
   * - columns
     - engines 2c and 2c + 1 at the same x, the first north of the second
     - pass
   * - ingress
     - every register driven by a west input pin inside the ingress region
     - 1,298 registers, none outside
   * - aspect
     - die 1.9:1 to 2.1:1, the derivative's window in Six-engine derivative
     - 1.993:1
   * - pins
     - the engine's pins on its south edge, the top's pins on the edges of
       Top pins, those on the west and east inside the spine's span
     - pass
   * - macros
     - stacks oriented as planned with their pins towards a channel, engines
       R0 in the north row and MX in the south row
     - pass
   * - chains
     - every flop on a chain, at most 1,800 flops a chain in the engine and
       1,650 in the top (see Scan chains)
     - 1,783 and 1,274 at most
   * - layers
     - no signal above M6 in the engine or M7 in the top, no supply above M6
       in the engine or M9 in the top, and no supply pin without a net
     - pass

Both scripts pass on the placed engine of commit 505cfc5 and the placed top
of commit 1c2194c (``make place``, then both checks). That top had seven
engines, and neither script has been recorded in this document on a top of
eight. At eight engines the chain lengths come from the scan trace (see Scan
chains), at most 1,289 flops a chain of the top's own.


Spare cells
-----------

Once the base layers of a level are fixed, any functional change in its
cells would need a respin of the whole base. Spare cells let us make a
control fix in metal only, so release 1.2 puts clusters of spares into the
base layers of both levels. The RTL, the testbench and the vectors do not
change.

Both levels meet two bars:

- Every placed standard cell of a level lies within 30 um of a spare cluster
  of its own level, measured from the centre of the cell to the centroid of
  the cluster's cells. ``make spare-reach`` measures it on the routed
  database of each level.
- The spares of a level take at least 1% of its standard-cell area.

Cluster sites
~~~~~~~~~~~~~

The clusters cover each level's standard-cell area and stand closer together
where a control change is likely. Stage ``9_spares`` chooses their sites in
three passes, each site on a placed cell so that the legalizer finds rows
next to it:

1. One site at each focus unit, on the cell nearest the centroid of the
   unit's cells.
2. One site for each square of a grid over the cell area, 30 um in the
   engine and 36 um at the top, on the cell nearest the centroid of the
   square's cells. A square of fewer than 100 cells gets no site, and
   neither does one whose site would fall within a third of the pitch of a
   site already chosen.
3. One more site at the farthest cell, as long as any cell lies more than
   25 um from every site.

We aim at 25 um at insertion to leave 5 um of the 30 um bar to the
legalizer, which spreads each cluster over the rows around its site. Each
cluster is set down in one row centred on its site.

A site inside a unit region (the top's ``ingress_west``) puts its cluster
into that region's group. On the first top layout with spares the legalizer
pushed the three ingress clusters 27 to 47 um east to the region's edge,
which left the west edge 48 um from the nearest cluster. The clusters then
stood where the ingress paths leave the region, and the hold repair at
placement put down 1,922 delay cells against about 1,070 with the clusters
inside the region.

.. list-table:: Focus units
   :header-rows: 1
   :widths: 12 24 64

   * - Level
     - Unit
     - Instances
   * - engine
     - sequencer
     - ``sched.*``
   * - engine
     - tables
     - ``stage_*``, ``write_fields*``
   * - engine
     - load
     - ``load.*``
   * - engine
     - drain
     - ``drain.*``
   * - engine
     - syndrome
     - ``syndrome.*``
   * - engine
     - shifter
     - ``shifter.*``
   * - engine
     - lanes
     - ``gen_lane*``
   * - top
     - ingress
     - ``u_ingress.g_entry*``, ``u_ingress.broadcast_data*``,
       ``u_ingress.prev_seq*``
   * - top
     - dispatch
     - ``u_dispatch.*``
   * - top
     - release
     - ``u_release.*``
   * - top
     - budget
     - ``u_budget.*``
   * - top
     - egress
     - ``u_egress.g_entry*``, ``u_egress.out_entry*``,
       ``u_egress.skid_entry*``, ``u_egress.east_beat*``
   * - top
     - registers and crossings
     - ``u_regs.*``, ``u_cdc.*``
   * - top
     - status
     - ``u_status.*``
   * - top
     - load of column k, k = 0 to 3
     - ``u_ingress.g_column[k].*``
   * - top
     - drain of column k, k = 0 to 3
     - ``u_egress.g_column[k].*``

The engine thus has seven focus clusters and the top fifteen.

Cluster mix
~~~~~~~~~~~

Every cluster holds the same 23 spares and three tie cells, 26 cells of about
2.45 um2 in all. The kind names the instance (see Ties, clocks and names).

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 56

   * - Master
     - Kind
     - Per cluster
     - Use
   * - SDFHx1_ASAP7_75t_L
     - ``flop``
     - 3
     - a register, the design's own scan flop, whose scan mux gives it an
       enable
   * - NAND2xp5_ASAP7_75t_L
     - ``nand``
     - 4
     - with the NOR2 and the inverters, any two-input function
   * - NOR2xp33_ASAP7_75t_L
     - ``nor``
     - 4
     - as above
   * - INVx1_ASAP7_75t_L
     - ``inv``
     - 6
     - as above, and polarity
   * - AOI21xp5_ASAP7_75t_L
     - ``aoi``
     - 1
     - a compact AND-OR cone
   * - OAI21xp5_ASAP7_75t_L
     - ``oai``
     - 1
     - a compact OR-AND cone
   * - AOI22xp5_ASAP7_75t_L
     - ``aoib``
     - 1
     - a two-way select or a wider cone
   * - XNOR2xp5_ASAP7_75t_L
     - ``xnor``
     - 1
     - a compare bit or a parity term
   * - BUFx2_ASAP7_75t_L
     - ``buf``
     - 1
     - buffering of a long or heavily loaded ECO net
   * - HB1xp67_ASAP7_75t_L
     - ``delay``
     - 1
     - a hold fix on a path that an ECO makes
   * - TIELOx1_ASAP7_75t_L
     - tie
     - 3
     - ties the cluster's 48 spare inputs low, 16 each

Every spare is in the base LVT flavour and none in SLVT. The spares then
leave the SLVT share that Timing bounds as it was, and they leak less than
SLVT cells would.

Ties, clocks and names
~~~~~~~~~~~~~~~~~~~~~~

- Every input of every spare is tied low through a tie cell of its own
  cluster, never straight to a rail, so that an ECO only lifts a metal
  connection from the tie net. A tie cell drives at most 16 inputs.
- Outputs are left open.
- The spares and their tie nets are dont_touch, so that repair and buffer
  removal in the later stages leave them in place.
- The clock pins of the spare flops are tied low with their other inputs. A
  spare flop thus loads no clock tree, adds no clock power and starts or ends
  no timing path. An ECO that uses one connects its clock in metal to the
  nearest leaf net of the tree. That adds one sink to the leaf, about the
  clock-pin capacitance of one flop, and the ECO must time the leaf again.
- The spare flops are on no scan chain, so the chains and the scan checks
  count the functional flops only. An ECO that uses a spare flop can stitch
  it into a chain in metal.

.. list-table::
   :header-rows: 1

   * - Object
     - Name
   * - spare
     - ``spare_cNN_<kind><i>`` (``spare_c04_nand2``)
   * - tie cell
     - ``spare_cNN_tie<t>``
   * - tie net
     - ``spare_cNN_lo<t>``

NN is the cluster index from 00, and i and t count from 0 within the
cluster. Our own scripts tell the spares from all other cells by the prefix
``spare_``, and a spare whose output is on a net is used: an ECO keeps the
names, so a used spare counts as design logic in every own check and only
the free ones count as spares. ``make hold-cells`` does not count free spares
as hold cells, the scan checks do not count free spare flops among the
functional flops, and placed utilization counts all spares with every other
cell. By the first engine run's
figures below, the spares add 0.6 points to the engine's placed 47.0%,
within the 1.5 points that the floorplan check allows.

Flow stage and ECO
~~~~~~~~~~~~~~~~~~

Stage ``9_spares`` (``flow/engine/9_spares.tcl``, ``flow/top/9_spares.tcl``)
runs after placement and its repair (stage ``9_place``) and before the clock
tree (stage ``13_cts``). It inserts the clusters and ties, legalizes the
placement, reports the farthest cell from a cluster centroid and the spares
by master, and saves ``9_spares.odb``. Its settings are in the SPARES section
of each level's ``settings.tcl``. The tree, the repairs and the router then
see the spares as placed cells that they must leave alone.

A change that uses the spares is made by an ECO stage on the routed layout.
Its first version is a trial ECO (``flow/engine/21_spare_eco.tcl``,
``flow/top/21_spare_eco.tcl``), run by ``make spare-eco-engine`` and
``make spare-eco-top``. It wires two spare inverters of one cluster into a
net as a pair and routes the changed nets alone; sign-off's frozen check
found no cell added, removed, resized or moved at either level
(runs/spare_eco_trial.rst).

Spare figures
~~~~~~~~~~~~~

The figures are those of the release 1.2 layouts (``make spare-cells``,
``make spare-reach``; runs/spare_cells.rst). The cell area is that of the
placed standard cells with the spares, fillers, taps and macros aside.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 22 18 22

   * - Level
     - Clusters
     - Cells
     - Area
     - Farthest cell
     - Leakage at TT
   * - engine
     - 27 (7 focus, 18 grid, 2 reach)
     - 702
     - 66.1 um2, 1.24% of 5,325.7 um2
     - 24.4 um
     - 0.47 uW, 1.1% of the engine's
   * - top
     - 59 (15 focus, 35 grid, 9 reach)
     - 1,534
     - 144.5 um2, 3.42% of 4,220.6 um2
     - 24.8 um
     - see the release record

The top needs more clusters than its cell area alone would ask for, since
its cells stand along the 40 um spine and in the channels between the
engines, where tap cells reach up the whole height of the die.

Release 1.3 ECO
~~~~~~~~~~~~~~~

Release 1.3 lowers the limit once per rising edge of ``dl_strobe`` (see
Iteration budget). In the RTL this is one register, ``strobe_previous``,
behind the strobe port register of ``top_budget``, reset with it, and one
term in the limit's enable. The frozen RTL, bench and scripts of release 1.2
stay as they are, so that ``make`` rebuilds the released databases. The
change is a set of patches in ``eco/`` that ``make eco-sources`` applies to a
copy in ``build/eco/src``: the RTL, the bench with ten directed cases of the
new rule, the four-state reset test, and one mutant patch for each new term.

The layout change is stage ``22_eco`` on the routed top
(``make route-top-eco``):

- the patched copy is synthesized with the top's own script;
- ``scripts/eco_patch.py`` pairs the registers of both netlists by name,
  finds by simulation the registers whose next state changed (the four
  limit bits) and the new one, and maps the new register's input and one cut
  in the limit's enable onto the spare masters, then proves the patched
  netlist equal to the new one over the budget unit's registers;
- ``flow/top/22_eco.tcl`` wires the patch onto the spares of the budget
  unit's cluster, takes the flop's clock from the leaf that clocks the
  strobe port register, its scan enable from the nearest ``scan_en`` leaf,
  and links it into the nearest chain, then routes the changed nets on M2
  to M4 with every shape from V4 up as released;
- ``scripts/eco_compare.py`` compares the DEF with the released one by
  component and by layer.

The ECO has its own sign-off configuration, ``signoff/ancud_ldpc_eco.toml``,
with the top's limits, the patched RTL, the netlist synthesized from it, a
frozen table that keeps the base layers, ports, pins, pin order, outline and
the layers from V4 to M9, and goals of no cell added, removed, moved or
resized. The run record is runs/top_eco_strobe.rst.

Release 1.4.1
~~~~~~~~~~~~~

Release 1.4.1 mends the ingress framing and the configuration crossing as
described under Ingress and dispatch and under Clocks, resets and test. The mend is a patch in
``fix/`` that ``make fix-sources`` applies after those of ``eco/``, with a
bench patch that adds the cases of both faults. It changes 17 registers'
reset terms and adds one register with its counting logic, in both tops, so
both are laid out anew from the patched RTL by the top's flow, with nothing
of the flow changed: the eight-engine top in ``build/pd_fix`` on the routed
engine (``make route-top-fix``) and the derivative from the engine's
hand-off. The engine is unchanged. The ECO stage of release 1.3 and the
released top of 1.2 are no longer part of the release run. The sign-off
configuration is ``signoff/ancud_ldpc_fix.toml``, and the run record is
runs/top_fix.rst.

Power
-----

The only supply entry is the package bump array. It covers the whole die on a
50 um pitch, and VDD and VSS alternate along every row and every column, as a
checkerboard. The westmost column is 25 um in from the west edge, and rows are
placed 25 um in from the south edge and every 50 um after. For the die of
560.736 x 281.340 um the columns run from x = 25 to 525 um (eleven of them)
and the rows from y = 25 to 275 um (six), so each rail has 33 bumps. The bump
at column c and row r (both counted from 0) is VDD when c + r is even. The
six-engine derivative centres its columns on its die (see Six-engine
derivative).

Each bump column carries four M9 straps of 1.6 um, in the order VDD, VSS,
VDD, VSS at 6 and 2 um west and 2 and 6 um east of the column. A bump of
either net thus sits over two straps of its own net within its 16 um
footprint. The grid stage of the top writes each bump as a power source on
both of them, at its centre and at the ends of its footprint, and the top's
sign-off configuration takes these points as its sources.

.. list-table::
   :header-rows: 1

   * - Level
     - Layer
     - Width
     - Pitch
     - Where
   * - top
     - M9
     - 1.6 um
     - 50 um, four a column
     - under each bump column, 4 um apart, VDD, VSS, VDD, VSS
   * - top
     - M8
     - 1.6 um
     - 10 um
     - across the M9 straps
   * - top
     - M7
     - 0.544 um
     - 5.4 um
     - down to the engines' M6 pins and the rails of the spine
   * - engine
     - M1, M2
     - 0.018 um
     - rows
     - rails on every row
   * - engine
     - M5
     - 0.504 um
     - 2.16 um
     - above the stacks and on through the band, plus one pair along the
       centre of every channel
   * - engine
     - M6
     - 0.544 um
     - 5.4 um
     - above the macros, plus one pair beside the south edge and two pairs
       across the band

The engine's grid uses M1 to M6 only, and the top connects from M7 to its M6
straps, which are the engine's supply pins. M5 repeats at the height step of
the macro rows and M6 every ten rows. We put M5 above the stacks because no
lane wiring needs M5 there and the straps land straight on the macros' M4
supply stripes. Each channel still gets an M5 pair, since the rows in it end
against macros on either side.

The band was first fed only through M5, from the M6 straps to its north and
from the pair along its south edge, to keep its east-west tracks for the
shifter. Its middle then lay 20 um or more along M5 from any M6 strap, and
the engine's sign-off drop on VSS came to 1.23% against its share of 1.0%.
Two M6 strap pairs now cross the band, at a third and two thirds of its
height. They take 1.09 um of M6 each and leave the band 47 um of M6 tracks,
above the 45 um floor of Band height.

The top's M9 straps are 1.6 um wide, because the kit's rule allows at most
2 um on M9, and two of them stand under each bump.

The bump columns alternated VDD and VSS up to the layout of commit 6f71336.
The eleven columns then gave VDD six and VSS five, and the east edge lay
85 um from the last VSS column but 35 um from the last VDD one. The top's
drop came to 1.70% on VSS and 1.24% on VDD on the same metal, both at the
south-east and south-centre engines. With the checkerboard both rails have
33 bumps, every column carries both rails, and no engine is more than one
bump pitch from two bumps of either rail. The via stacks from the
rails up to M7 use a wider cut pitch, like those from M8 to M9, so that the
V6 cuts keep their spacing. The first whole sign-off of the top, with 8 um
straps and the default via stacks, failed its DRC on both counts (see
Sign-off runs).

IR drop
~~~~~~~

Per rail, the static drop may reach 3% at 1.25 times the power of the peak
workload. Static drop grows linearly with current, so at peak this is 2.4%,
and since the drops of the two levels add up we divide it between them.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Drop at peak
     - At 0.63 V
   * - top
     - bump to engine pin
     - 1.4%
     - 8.8 mV
   * - engine
     - pin to cell
     - 1.0%
     - 6.3 mV
   * - total
     -
     - 2.4%
     - 15.1 mV

The peak workload has every engine decoding low-SNR rate-1/2 codewords back
to back without any early stop, and the ingress running at full rate. The
activity comes from the ``workload`` run of the bench, whose sustained window
it prints.

Sign-off computes the static drop at its typical corner, 0.7 V, so its
millivolts are taken at that supply. The engine's figures below come from
``signoff run signoff/ldpc_engine.toml --only ir,power`` on the layout of
commit 0f76b3e, and those before the band's M6 straps from the whole
sign-off run of the layout before it.

.. list-table::
   :header-rows: 1

   * - Level
     - Rail
     - Drop at peak, before the band's M6 straps
     - Drop at peak, with them
     - Share
   * - engine
     - VSS
     - 1.23%
     - 0.45% (3.17 mV)
     - 1.0%
   * - engine
     - VDD
     - 0.77%
     - 0.32% (2.26 mV)
     - 1.0%

Expected drop of the top
~~~~~~~~~~~~~~~~~~~~~~~~

We estimated the top's drop for the checkerboard before its first run, from
the figures of the column layout.

- Current a rail at peak: 268.1 mW at 0.7 V, 383 mA, of which each engine
  draws 47 mA (32.9 mW).
- Current a bump: 383 / 33 = 11.6 mA on average. An engine in the south row
  has rows 25 and 75 over it and the row at 125 um 4.6 um beyond its north
  edge. It spans 2.7 bump columns, so it has two to three bumps of each rail
  over it and about two more at its edges, or 16 to 24 mA a bump near it.
- Longest lateral path: in the checkerboard the bumps of one rail form a
  square lattice turned by 45 degrees with a side of 70.7 um, and no point
  is farther than 50 um from one of them. Every column carries both rails,
  so the path across, on M8, is at most 25 um, and the rest runs along the
  M9 straps. In the column layout the path across was up to 50 um for VDD
  and 85 um at the east edge for VSS.

The column layout read 8.7 mV (1.24%) on VDD, where the east engines had two
bumps of the rail over them and two at their edge, and 11.9 mV (1.70%) on
VSS at engine 7, which had only two VSS bumps and an 85 um path. The
checkerboard gives each engine the bump count of the better VDD case and
shortens its path across, so we expected about 8 mV (1.1 to 1.2%) on both
rails, at the east engines. A resistor sheet of M7 to M9 with the engines'
current spread over their outlines (``python3 scripts/grid_sheet.py``) gives
the same order, 6.2 mV on VDD and 7.0 mV on VSS at the worst engine. On the
column layout it reads the worst engine of each rail within 25% of sign-off
(7.1 against 8.7 mV on VDD, 13.5 against 11.9 mV on VSS) but single engines
only within 50%, since it spreads each engine's current evenly and has no
vias. The sign-off figures are in Sign-off runs.

The top's sign-off ``ir`` check of release 1.0 gives 1.06% on VDD and 1.26%
on VSS at peak, within the 1.4% share and the estimate above.

SRAM power
~~~~~~~~~~

The register files are charged at the specification's figures of 0.8 mW for a
64x64 and 1.1 mW for a 128x64 macro, 16 x 0.8 + 6 x 1.1 = 19.4 mW an engine
and 155.2 mW across eight engines. The kit's views hold typical data only and
placeholder energies of 1.345 pJ per edge on each clock pin. Because sign-off
adds its own macro figure on top of whatever power the Liberty view carries,
the flow and sign-off use copies of the views with the power groups removed.
These copies are made during the build, outside the repository, and both
levels name them as the macros' views.

The engine's locked limits carry the two macro figures. Its sign-off power
check of this session, on the layout of commit 0f76b3e, gives 32.9 mW for the
engine, 19.55 mW of it in the register files, against 19.4 mW by the figures.
The run does not break down the 0.15 mW between them.

The engines' register files sit inside the partition, so the top's
configuration lists no register-file figures of its own. Each engine counts
at the top with the power of its own sign-off run, register files included,
and the top's power and drop therefore include the register files of every
engine. The top's power check, whose total is eight engines plus the top's own
logic, passed in the top's first whole sign-off run.


Timing
------

- Setup and hold have to close in all modes at both the slow and the fast
  corner, on extracted parasitics and with 5% OCV.
- The SRAM views are typical only, so their arcs are derated by 10% (218 ps
  clock to data becomes 240 ps). Any figure that depends on them is an
  estimate.
- Cells come from LVT. SLVT replaces them only on paths that fail, and our own
  script keeps SLVT at 32% of the cells or fewer at each level. On the routed
  levels of this session it counts 37 SLVT cells of 38,822 in the engine
  (0.1%) and 960 of 33,325 in the top (2.9%) (``make vt-share-final``,
  development run).
- Long paths are fixed in the RTL until the placed design comes within 5% of
  the period at SS, counting scan, clock gating, OCV and uncertainty.

Port budgets
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - External delay
     - Left inside at 1.0 ns
     - Register
   * - ``llr_*`` inputs
     - 650 ps
     - 350 ps to the first flop
     - port register at the west edge
   * - ``llr_ready``
     - 650 ps
     - 350 ps from clock to pin
     - flop gated only by the synchronized reset
   * - ``out_*``, ``out_ready``
     - 450 ps in and out
     - 550 ps
     - registers and skid buffer at the east edge
   * - ``dl_strobe``
     - 400 ps
     - 600 ps
     - port register
   * - ``cfg_*``
     - 2.0 ns in and out
     - 2.0 ns of 4.0 ns
     - port registers on ``clk_cfg``
   * - scan ports in ``shift``
     - 4.0 ns in and out
     - 6.0 ns of 10 ns
     -

All ports see a BUFx4_ASAP7_75t_L driver and a 10 fF load. The scan outputs
carry a false path in ``func``, because the tester reads them in ``shift``
only. The two clocks are asynchronous, each crossing goes through a
``sync_2ff``, and the data that goes with a handshake does not change between
request and acknowledge.

The ingress bus of 405 bits must reach its first flop within 350 ps and then
feeds every engine. Its port register therefore stands at the west edge, and
two register stages carry it along the spine.

Engine port budgets
~~~~~~~~~~~~~~~~~~~

Every ``ld_``, ``dr_``, ``st_`` and ``ctl_`` port and ``rst_n`` has a flop on
each side of the boundary, so a boundary path is one ``clk_core`` cycle from a
flop at one level to a flop at the other. The budget is the top's part of that
cycle, written as input or output delay against the mean clock arrival at the
engine's registers. The delays below come from a one-path timing run on the
kit's SS LVT Liberty with a 5% late derate and the platform's wire RC.

.. list-table::
   :header-rows: 1

   * - Path
     - Top needs
     - Engine needs
     - Top share (delay)
     - Engine share
   * - top flop to engine flop
     - 230 ps
     - 70 ps
     - 650 ps
     - 320 ps
   * - engine flop to top flop
     - 155 ps
     - 140 ps
     - 650 ps
     - 320 ps

- Inputs, top side: 95 ps clock to output, 75 ps for up to 100 um of spine
  with one repeater, and 60 ps of skew between the levels (30 ps at each).
- Inputs, engine side: 40 ps of port buffer and wire to the port flop and
  20 ps of setup, about 70 ps with derate and slew.
- Outputs: 95 ps clock to output plus 40 ps of port buffer in the engine,
  and 75 ps of wire, 20 ps of setup and 60 ps of skew in the top.
- Each share is 1000 ps less the other share and the 30 ps setup
  uncertainty. The top takes the larger share because its wires are the long
  ones, while the engine's port flops stand next to their pins. Both
  directions then use the same 650 ps.
- Hold is constrained with a minimum delay of 0 in both directions, except
  at the engine's ``ld_`` and ``ctl_`` inputs, which carry a hold budget of
  55 ps from the engine's mean clock arrival (integration notes, Hold
  budget). The engine's own run counts these paths against a reference
  register that shares no clock path with them, and so charges them the
  derate of its whole tree. Flat timing across both levels sees both trees
  and proves the budget, and the top's repair puts any delay cell these
  paths still need on the top's side, ahead of the fork to both engines of a
  column.
- In ``shift`` the boundary and scan ports of the engine get 5000 ps each
  side of the 10 ns period. In ``func`` the engine's ``scan_in`` is held at 0
  by case analysis, because the scan flop keeps its setup check on SI and a
  false path would leave each chain's first flop unconstrained, and
  ``scan_out`` has a false path.


Placed timing
~~~~~~~~~~~~~

At commits 505cfc5 and 1c2194c both levels met 1.0 ns at SS after placement,
timed with 5% OCV derates, 30 ps setup uncertainty and ideal clocks
(``make place``, report ``9_place_setup.rpt``). The top is timed on the
engine's abstract and timing model.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Cells
     - Outline
     - WNS
     - TNS
   * - engine
     - 505cfc5
     - 30,052
     - 135.6 x 120.4 um, 47.0%
     - +18.3 ps
     - 0
   * - top, seven engines
     - 1c2194c
     - 15,048 of its own
     - 560.7 x 281.3 um, 1.993:1
     - +100.1 ps
     - 0

The engine started at -351 ps. Its write-back position was broadcast to all
81 lanes and then compared, muxed, added and saturated in the same cycle, and
the sequencer's table lookup took 22 levels of logic. The compare now happens
a cycle earlier from a copy of the position, the variable-to-check row is
registered ahead of the write-back arithmetic, and the table is split into
twelve copies with a constant code. None of this moves a cycle at the ports
or in the model. The engine's margin is thin (43 endpoints lie within 60 ps),
and paths near the limit moved by 20 to 90 ps between runs with unrelated
netlist changes.

The engine's netlist has not changed since, but its placements of this
session miss by a little. The first, commit 233dd3a with the stack gap only,
gave -5.7 ps (TNS -14.3 ps) before the tree,
and the placement under the routed layout of commit 0f76b3e, with the
routing strip and the band's M6 straps, reports -47.6 ps (TNS -305.2 ps) in
its ``9_place_setup.rpt``. Both lie within the 5% of the period up to which
long paths are fixed in the RTL, and the repair after the tree closes them
(see Routed timing).

.. list-table::
   :header-rows: 1

   * - Engine
     - WNS at SS
     - TNS
   * - placed, commit 505cfc5
     - +18.3 ps
     - 0
   * - placed, commit 233dd3a
     - -5.7 ps
     - -14.3 ps
   * - placed, layout of commit 0f76b3e
     - -47.6 ps
     - -305.2 ps
   * - routed, layout of commit 0f76b3e, sign-off
     - +55.3 ps
     - 0

The top started at -741 ps, through the release tracker's single-cycle match
and pick, which led to the three-stage tracker of Release protocol model.
With seven engines the ``llr_*`` inputs then missed until the ingress region
was added (see Top floorplan). The last fix took the pop of the staging
buffer off a round trip across the spine. The dispatcher keeps a registered
copy of the buffer's head and chooses between the head and the entry behind
it, and each unit and engine column of the core takes its own copy of the
core reset, since a single register had 552 loads along the spine. The top's
figures at eight engines are kept in the README and in the table of runs.

The run records Engine placed timing at the slow corner and Top placed timing
at the slow corner list every run up to commits 505cfc5 and 1c2194c.

Routed timing
~~~~~~~~~~~~~

Both levels are taken from the tree to GDS (``make route-engine``,
``make route-top``) and timed by sign-off on extracted parasitics, in both
modes at SS, TT and FF. The engine's figures below come from its whole
sign-off run of this session on the layout of commit 0f76b3e.

.. list-table::
   :header-rows: 1

   * - Engine, routed
     - Value
   * - setup, ``func`` at SS
     - +55.3 ps
   * - hold, ``func`` at FF
     - +6.8 ps
   * - clock latency at SS, skew
     - 205 ps, 22 ps
   * - placed cells
     - 38,848
   * - cell area
     - 5,572.8 um2
   * - router violations
     - 0
   * - power
     - 32.9 mW, 19.55 mW of it in the register files

Hold repair
~~~~~~~~~~~

Hold is repaired where the flow's parasitics come close to sign-off's, to a
margin set from the gap measured between the two (run record Hold-cell
recovery for release 1.1).

- The engine repairs hold once, on its global routes, to 9 ps. The worst end
  lost 4.5 ps from those estimates to the extracted layout.
- The top repairs hold at placement, to 4 ps, and not on its global routes,
  whose estimate spreads the top's clock arrivals about twice as wide as the
  extraction does.
- Both levels then repair hold on the extracted routed layout (stage
  ``16_route_eco``), the engine to 8.5 ps and the top to 10 ps. On the first
  layouts of this flow, sign-off read the worst hold up to 2.8 ps below the
  flow's extraction at an engine register file's address pin, and up to
  3.0 ps below it on the top's paths into the engines, against 0.3 and 0.5 ps
  at other endpoints in release 1.0.
- From release 1.2 the top adds a hold pass after its ECO, one stage a mode
  (``16_route_hold_func``, ``16_route_hold_shift``), to 7 ps with 14 ps of
  setup kept at SS. It reads the extraction ahead of the mode's constraints,
  so that the port budgets count from the register that the final timing
  picks, and it pads the ingress pins against an outside 6 ps earlier, since
  sign-off read their hold 4 to 6 ps below the flow (run record Spare cells
  at both levels).
- Every repair pads only the ends under its margin.
- The scan chains are walked again behind the tree, one clock leaf at a time
  (``flow/common/scan_reorder.tcl``), so that few links of a chain cross
  between leaves. Within a leaf a link has at least 14 ps of hold at FF.

The top's layout runs through stages ``13_cts`` to ``19_timing``, with its
tree built to the engines' mean register arrival (see Clocking), repair,
routing, a hold trim on the extracted layout, a hold ECO, fill, extraction
and GDS with the engines inside. The ECO stage (``16_route_eco``), which the
engine now has too, repairs hold at SS and FF on the extracted routed
layout, locks every other cell while the new delay cells are legalised, and
routes their nets again. In release 1.0 its margin was 3 ps and the top
signed off at +2.8 ps (run record Top: hold ECO on the routed layout). The figures of the final top are kept in the README
and in the table of runs. The flat timing across both levels
(``make flat-timing``) is not recorded in this document.


RTL freeze
----------

The RTL is frozen at commit 7101f1f. Its last two changes (commits fa58d5b
and 7101f1f) made the assertions in ``top_dispatch``, ``eng_sched`` and
``ldpc_engine`` wait for the first reset, because a netlist simulated from a
random state reaches that reset late. They are for simulation only, and the
synthesized netlists of both levels are byte-identical before and after
them. The engine's outline and the top's die are those of the freeze (see
Engine outline and Top floorplan).

After the freeze, the RTL changes only for a reason taken from a report, a
review or a failing test, and the reason is recorded in a run record under
``runs/``.


Verification
------------

- The Python model of the engine matches the RTL bit for bit and cycle for
  cycle, with its stalls, sweeps and decision delay, so its cycle counts can
  be trusted as much as its bits. It picks the read orders, generates
  ``eng_tables`` and prints E and the per-layer stalls of all twelve codes.
  ``make test-model`` runs its 85 unit tests, which pass. One of them
  checks that each ``corner`` codeword still changes its bits under the
  faulty lane saturation.
- The model writes the test inputs and expected results to ``tests/cases/``,
  and they are committed with it. The sets are ``mixed`` (all twelve codes,
  three codewords each across several SNRs), ``workload`` (32 codewords of
  1944 rate 1/2 at an SNR where no iteration passes all checks within eight
  iterations), ``r56`` (32 codewords of 1944 rate 5/6, most of which
  converge), ``offset2`` (six codewords decoded at offset 2), ``sweep``
  (four codewords whose checks all hold in some iteration but whose
  confirming sweep fails, found by a seeded search) and ``corner`` (two
  codewords whose bits at limit 8 change when one lane saturates a posterior
  sum of -24 to -31, found by ``model/corner_search.py``). One of the sweep
  set resumes and converges, and one fails its sweep at the limit. For every
  codeword they
  give the decode time, the
  iterations, ``parity_ok`` and the information bits with early stop off and
  on and for limits 1 to 8.
- ``python3 -m model.soundness`` decodes 300 codewords near the waterfall of
  five codes with early stop at limit 8. Of the 213 that stop with
  ``parity_ok`` set, none has a non-zero full syndrome. With the sweep turned
  off (``--no-sweep``) one of 214 does, and the check fails as it must.
- The models of the release protocol run in ``make model`` (see Release
  protocol model).

Testbench
~~~~~~~~~

The self-checking testbench of the whole top (``tb/tb_ancud_ldpc.sv``) was
written from this document and the interface specification by an engineer
who did not write the RTL. A run is chosen with ``+test=``, and the sign-off
command's bench check runs all eleven at either level
(``signoff run signoff/NAME.toml --only design,bench`` for ``ldpc_engine``
and ``ancud_ldpc``).

In every run the bench checks each delivered codeword's bits,
``out_parity_ok``, ``out_user`` and ``out_seq`` against the model, at any
limit that the live limit allowed while the codeword decoded. It also checks
the order within each user, that no codeword is invented or lost, that the
egress holds while ``out_ready`` is low, that no handshake output is high from
E4 of a reset to the third edge after the pin rises (the reset-window
assertion), that no output is unknown after the first reset, and the status
registers at the end.

.. list-table::
   :header-rows: 1
   :widths: 16 68 16

   * - Run
     - What it drives
     - Result
   * - ``workload``
     - iteration length at rate 1/2 from single codewords on an idle array,
       then the ``workload`` set back to back on every engine with ingress
       and egress never held, for the cost of a codeword and the activity
       window of the power analysis
     - pass
   * - ``r56``
     - iteration length at rate 5/6, then the ``r56`` set twice over at limit 8
       without early stop, for the cost, the sweep and the codewords per
       second
     - pass
   * - ``codes``
     - the ``mixed`` set with the code changing from each codeword to the next
     - pass
   * - ``early_stop``
     - stops and sweeps of the ``r56`` set with early stop on and off, and of
       the ``sweep`` set at limits 8 and 7 on every engine, each codeword timed
       to the cycle against the model, then code pairs whose next codeword's
       reads run up to the decision, and the ``mixed`` set at limit 3 without
       early stop
     - pass
   * - ``deadline``
     - strobes that lower the limit during decoding, a strobe at the floor,
       a new PPDU that restores ``ITER_MAX``, and a limit of 0; in release
       1.3 also ten cases of the rising-edge rule (held strobes, consecutive
       cycles, strobes across a PPDU-start beat, a core reset and a
       configuration landing), each read back by a probe codeword
     - pass
   * - ``regs``
     - reset values, read-write fields, read-only registers, unmapped
       addresses, a slow master, counters and flags, clearing by writing 1,
       status reads during decoding
     - pass
   * - ``backpressure``
     - random gaps on ingress and egress, ``out_ready`` held low for 250 and
       for 3,000 cycles in mid-codeword, the longer hold stopping ingress
     - pass
   * - ``core_reset``
     - three core resets in full-rate traffic of four users, the first in
       mid-codeword with a status read raised and ``llr_valid`` high as it
       ends, the second with an acknowledged read held across it, the third
       after the request fell, each followed by an access in the first
       register cycle after it, and the configuration kept
     - pass
   * - ``cfg_reset``
     - register-port reset during a write whose request stays high across
       it, and in mid-traffic with a request raised as the reset ends
     - pass
   * - ``sequence``
     - four users, one skipping a number, one repeating one and one wrapping
     - pass
   * - ``offset``
     - the ``offset2`` set at offset 2 with early stop and at limit 4, then
       each ``corner`` codeword on every engine at offset 1 and limit 8
     - pass

All eleven runs pass at commit d04a59f at both levels, in 27.4 s of
simulation together, and at the top with eight engines at commit 233dd3a
(29.8 s). With the ``corner`` batches added to ``offset``, all twelve runs
pass at both levels (``signoff run signoff/NAME.toml --only
lock,design,bench``) in 36.4 s (top) and 37.5 s (engine) of simulator CPU
time together. The same runs just before the change took 42.2 s and 43.0 s
on a busier machine, so the load, not the bench, sets the difference.
``offset`` alone went from 1.3 s to 1.9 s at the top.
The first full run had failed ``cfg_reset``, because a request
raised 0 to 6 ``clk_cfg`` cycles after ``rst_cfg_n`` rose was never
acknowledged. The flag that records a low
``cfg_req`` was held clear for the whole stretched reset, so a low level seen
during it was lost. The flag is now cleared only in the first cycle of the
port reset, as the interface specification, section Register-port reset
alone, requires (run record Register access in the first cycle after a
register-port reset). ``make bench-4state`` runs the eleven runs under the
four-state simulator too, and all pass at commit d9f3f1d (37 s).

The bench measures the iteration length (goals ``bench_r12_iteration_cycles``
and ``bench_r56_iteration_cycles``) from the latency of one codeword on an
idle array at two iteration limits, over a range of limits in which the model
adds no sweep, divided by the difference of the limits. For the cost of a
codeword it runs a set back to back on every engine and takes the spacing of
deliveries over whole rounds of ``ENGINES`` codewords. That cost less the
model's own engine time for each codeword is the goal
``bench_codeword_overhead_cycles``, the cost of load, drain and the change of
slot.

The top-level coverage of lines and branches is 99.96% and 99.81%.
Unreached are the test-mode arms of the reset synchronizers and the drain's
lane mask for the invalid size code. At the engine level, the whole sign-off
run of this session reaches 99.94% of lines and 99.92% of branches.

Mutants
~~~~~~~

The sign-off's mutant check draws 30 mutants over all the RTL and 20 more in
control logic, at each level, and runs the twelve runs on each. The engine's
draw sits in engine 0 of the top bench. The draw depends only on the RTL,
which is frozen at commit 7101f1f, and our runs drew the same mutants as the
whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Run
     - All
     - Control
     - Survivors
   * - engine, whole sign-off (bench of acf5bae)
     - 29 of 30
     - 16 of 20
     - 30, 90, 93, 99, 103
   * - top, whole sign-off (bench of acf5bae)
     - 27 of 30
     - 18 of 20
     - 14, 24, 26, 91, 104
   * - engine, ``--only mutants`` with the ``corner`` set
     - 29 of 30
     - 16 of 20
     - the same five
   * - top, ``--only mutants`` with the ``corner`` set
     - 28 of 30
     - 18 of 20
     - 14, 26, 91, 104

The last two rows are ``signoff run signoff/NAME.toml --only mutants -j 4``
on the bench of this section. A survivor is answered by a run that fails on
it, or by a proof that it changes no port. The sign-off check only counts its
own runs, so a mutant that the four-state reset run catches or that the
equivalence check proves still counts as a survivor there. The top's run
did not try its survivors for equivalence, because its own analysis had not
finished after 15 minutes.

Of the ten survivors of the whole sign-off, two are now killed by a run (top
24 by ``offset``, engine 90 by the four-state reset run), three are proven
equal at the ports (top 14, engine 99 and 103, of which 103 also fails the
four-state reset run), and five stay misses (engine 30 and 93, top 26, 91
and 104).

Each survivor, the logic it touches and its answer:

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Mutant
     - Logic and what it does for the function
     - Answer
   * - top 24, ``eng_lane.sv:188``, lane 24 of engine 6
     - The lane saturates each new posterior to -31..31. With bit 3 of the
       compare inverted, a sum of -24 is stored as -31 and -32 is stored
       unsaturated. The sign is kept, so the bits change only when later
       layers bring the posterior back to zero.
     - killed by ``offset``: every engine decodes the two ``corner``
       codewords, whose bits change under this fault in the model. The top's
       mutant run fails it on both, in the copies that engine 6 decoded
   * - top 14, ``sram_1r1w_128x64.sv:19``, a message bank of engine 1
     - ``scan_en`` held low in the test enable of the register file's two
       clock gates, which open the gates in shift and test mode. The register
       file reads and writes only with ``ren`` or ``wen`` high, and the
       gates always pass those cycles, so extra clock edges change nothing.
     - proven equal at the wrapper's ports, so at the top's
       (``make mutant-proofs``)
   * - engine 99, ``sram_1r1w_64x64.sv:24``, variable-to-check bank 7
     - The read gate's reset term stuck at 1, so the read clock runs in
       every cycle. As for 14, the register file ignores a read clock without
       ``ren``.
     - proven equal at the wrapper's ports (``make mutant-proofs``)
   * - engine 103, ``sram_1r1w_128x64.sv:24``, message bank 2
     - The read gate's reset term stuck at 0, so the read clock stops during
       reset. The term gives the gate an edge in every reset, which the
       four-state run asks of every gate. A read in reset has ``ren`` low and
       changes nothing.
     - proven equal at the wrapper's ports (``make mutant-proofs``), and
       killed by ``make reset-4state-fault`` (row ``message_read_gate``)
   * - engine 90, ``eng_sched.sv:796``, rotation of slot 1, column 22
     - The reset term of the rotation register's clock gate stuck at 0. The
       register holds the shift of the column's last write-back, has no reset
       and takes a value in reset through this term. A load clears it before
       the slot can be read, so by reading no port shows the change.
     - killed by ``make reset-4state-fault`` (row ``rotation_gate``, the
       term taken out for this one gate): the gate passes no edge in reset
   * - engine 30, ``eng_sched.sv:843``
     - The token carries a layer from its last read to its write-back and
       marks whether the layer was read ahead of a pending decision. A
       discard then drops a token that was read ahead. In the drawn mutant
       the flag is read inverted and its register holds the inverted value,
       so the flag that the flush sees flips in every cycle and is true when
       the token's timer is odd. In the runs ``early_stop``, ``codes``,
       ``r56``, ``sequence`` and ``offset`` the flush met a live token 319
       times, always at timer 1 and never one read ahead (a probe in a copy
       of ``eng_sched.sv``, not kept).
     - miss. By reading, the discard comes a fixed number of cycles after
       the token is issued, so no input brings the flush at an even timer.
       The equality holds only over reachable states, which the
       equivalence check cannot take
   * - engine 93, ``ldpc_engine.sv:275``
     - The reset of the decode flags of read stages 0 to 3 taken out. The
       flags enable the message read, the variable-to-check write, the
       running minimum and the layer check. After a core reset in decoding,
       up to four stale flags run out. By reading, they write one
       variable-to-check row, which the next layer writes before it reads
       it, and the first read of a layer restarts the minimum and the parity.
     - miss. The four-state reset run passes this copy, the bench's core
       resets show nothing, and the equality holds only over reachable
       states, which the equivalence check cannot take
   * - top 26, ``ldpc_engine.sv:484``, variable-to-check bank 5 of engine 7
     - The bank's write enable stuck at 1. The bank keeps the
       variable-to-check values of a layer from its read phase to its
       write-back, and is then written in every cycle at the address of read
       stage 3.
     - miss. Every run passes it, and the two memories hold different
       rows, so no pairing of registers can prove it. A probe in a copy of
       ``ldpc_engine.sv`` (not kept) saw such writes change rows 37,171
       times in ``offset`` alone, and in none of the twelve runs a read of a
       changed row before its next regular write
   * - top 91, ``top_regs.sv:157``
     - ``config_changed`` set by the register-port reset. It asks for a copy
       of the configuration to the core after a write. Set in reset, it can
       send the unchanged configuration a second time, which only delays a
       write made in the first register cycles after the reset.
     - miss. The bench accepts any limit that was live while a codeword
       decoded, so it cannot see the delay
   * - top 104, ``eng_sched.sv:791``, rotation of slot 1, column 4 of
       engine 0
     - The column compare of the load stuck at 1, so every load beat of slot
       1 clears the rotation of column 4. A slot is loaded only when free, and
       column 4's own beat clears it again before the slot can be read.
     - miss. The equality holds only over reachable states

``make mutant-proofs`` runs the equivalence check on each register-file
wrapper with the mutant's patch (``tests/cases/mutants/``) against the
wrapper as written, in both directions, with the register file's simulation
model for the macro. A mutant inside the wrapper that changes none of the
wrapper's ports changes none of the level's, since nothing else differs. The
check cannot pair the clock-gate latches, which hold different enables, so it
compares the registers free and takes each gate as the enable of its
flip-flops. It therefore says nothing about pulses on the gated clocks. A
copy whose read gate ignores ``ren`` (``bad_read_gate``) is found not
equivalent, at ``rdata[0]``, and the target fails unless it is. A fresh run
at this commit took nine minutes with ``make -j 3``.

Scan and reset
~~~~~~~~~~~~~~

``make scan-flush`` shifts a pattern through every chain of both levels (see
Scan chains). ``make reset-4state`` runs the RTL of both levels from an
unknown state with every clock gate closed. The top runs three times, first
reset by both pins, by the core pin or by the register-port pin, and each run
then applies a core reset alone, a register-port reset alone and both
together. The engine runs alone with two resets. The testbench checks the
handshake outputs during each reset, that no output is unknown once its
domain's first reset has ended, the register accesses held across a reset, and
that every clock gate passes at least one edge during every core reset. Both
pass, and their runs on bad inputs (``make scan-flush-fault``,
``make reset-4state-fault``) fail on every bad copy (run record Scan shift
through every chain and four-state reset). The rows ``rotation_gate`` and
``message_read_gate`` of ``tests/cases/reset_faults.tsv`` are engine
mutants 90 and 103 of the sign-off draw (see Mutants), and both fail the
engine's run with the gate named. The reset runs are RTL only, and the shift
has zero delays.

Sign-off runs
~~~~~~~~~~~~~

The engine's whole sign-off run of this session, on the layout of commit
0f76b3e, gives the figures of Routed timing, IR drop and SRAM power. The
top's first whole sign-off run, made before the grid changes of Power,
passed ``slack``, ``ir``, ``power``, ``lvs``, ``routing`` and
``electrical`` and failed the checks below.

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - Check
     - Failure
     - Change
   * - ``drc``
     - M9 width (11 markers), V6 spacing (79,423 markers)
     - M9 straps of 1.6 um, two under each bump, and via stacks from M2 to M7
       with the wider cut pitch (see Power)
   * - clock-pin slew at TT
     - 85 pins over 60 ps, worst 75 ps, at the ingress entries
     - sink slew bound of the top's tree lowered from 70 ps to 45 ps
   * - structure, crossings
     - unread inputs, constant outputs and crossings that the configuration
       did not list
     - listed with their reasons in the top's sign-off configuration
   * - ``gatesim``
     - assertions fired before the first reset in the netlist run from a
       random state
     - assertions wait for the first reset (see RTL freeze)
   * - levels
     - the engine's sign-off report was stale
     - ``make signoff`` runs the engine's sign-off before the top's

The top's second whole run, on the layout of commit 6f71336, failed only
``slack`` (hold at FF, -1.0 ps at one scan input) and ``ir`` (VSS 1.70%).
The checkerboard bumps (see Power) and the hold ECO (see Routed timing)
answered both. ``make signoff`` on a clean checkout of commit dd6d310 then
gave SIGNOFF PASS at both levels with the release bars, and every own check
passed (run record Release 1.0).

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine
     - Top
   * - setup at SS, hold at FF
     - +55.3 ps, +6.8 ps
     - +12.4 ps, +2.8 ps
   * - static drop at peak, VDD and VSS
     - 0.32%, 0.45%
     - 1.06%, 1.26% (7.45 and 8.85 mV)
   * - estimate before the run (Expected drop of the top)
     -
     - about 8 mV on both rails
   * - sum at the worst engine at 1.25 x peak, VDD and VSS
     -
     - 1.73%, 2.15%
   * - power at peak
     - 32.9 mW
     - 268.1 mW

The figures of the final top are kept in the README and in the table of runs.

Release 1.1 recovered the hold cells (see Hold repair). ``make signoff`` on a
clean checkout of commit fc2eecf gave SIGNOFF PASS at both levels with the
release bars and passed every own check, with setup +96.5 ps and hold
+6.2 ps in the engine, setup +20.4 ps and hold +8.3 ps at the top, and
10,384 hold cells in the chip against 59,581 (run records Release runs and
Hold-cell recovery for release 1.1). A first release run, of commit 7ad6935,
failed at both levels and is described there.

Not run or open: the register-file clock offset (see Clocking), the cut table
of the shifter as built, a gate-level reset run, and a way to set and read the
two cross-domain reset synchronizers in test (see Scan chains).

The failing cases that the reviews of the plan found, and the test or run that
covers each one, are kept in the design review record.


Six-engine derivative
---------------------

Release 1.4 adds a second product of the same design, the top
``ancud_ldpc6`` with six engines. It has the eight-engine top's function
(release 1.4.1's from that release), the engine
exactly as released, and the eight-engine top's targets for timing, power,
drop and test. The engine enters it only through the engine's hand-off
views (integration notes, Six-engine derivative). The eight-engine top keeps
its die, its rules and its releases.

Unless a figure names another run, the figures below come from the layout in
build/pd6/top, made by the top's flow with ``TOP_ENGINES=6 TOP_COLUMNS=3
TOP_DESIGN=ancud_ldpc6`` (``make route-derivative``, placement of commit
39fe623, nine bump columns from commit 7570de3, DEF 9b0a6865), from its
synthesis log build/synth/ancud_ldpc6.log and from its sign-off
(runs/derivative.rst). The release 1.4 run of commit 950f5c7 rebuilt the same
DEF, and its sign-off figures equal those of the working run (sign-off's
record check).

Engine count of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The three-stream access point sends 3,920 data tones x 12 bits x 3 streams
every 13.6 us. In 1,944-bit codewords at rate 5/6 and eight iterations this
is 5.34 M codewords/s. At the bench's 1,089 cycles a rate-5/6 codeword, six
engines carry 6 x 10^9 / 1,089 = 5.51 M codewords/s, 3.2% above the need,
and six is the smallest count that ``ENGINES`` takes. Sign-off's bench on the
derivative's sources reads ``bench_engines`` = 6 from ``CONFIG`` and gives
``r56_codewords_per_second`` = 5,509,641 with 123 cycles an iteration
(``signoff run signoff/ancud_ldpc6.toml --only lock,design,bench``,
build/derivative/signoff_bench).

Synthesis of the derivative (``make synth-derivative``) gives 13,696 cells of
the top's own, 5,899 of them registers, against 15,388 and 6,554 for release
1.3's top of eight engines (build/synth/ancud_ldpc_eco.log). The two engines
less take a column's load and drain stages and their per-engine signals in
the dispatcher, release tracker and budget with them.

Outline
~~~~~~~

Six engines stand in three columns of two, with the eight-engine top's
channel and spine between them.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - width
     - 3 x 135.648 + 2 x 6.048 = 419.040 um
   * - height
     - 2 x 120.420 + 40.5 = 281.340 um
   * - area
     - 117,892.7 um2, against the goal of at most 117,893 um2
   * - aspect
     - 1.489:1
   * - window of the outline check for this die
     - 1.45:1 to 1.55:1

Near 2:1 stays the rule of the eight-engine die. Six engines reach it only
with an empty column, which is the eight-engine die of 560.736 x 281.340 um
with a quarter of its slots unused. Three columns of two keep every engine's
pin edge towards the spine and every channel at 6.048 um, and give the
smallest die for six engines in two rows about one spine. The outline check
therefore takes a window for each design, and this die's window is centred
on its 1.489:1.

Spine regions
~~~~~~~~~~~~~

We place the top's units along the spine in the order of the data flow, from
the ingress pins in the west to the egress pins in the east.

.. list-table::
   :header-rows: 1
   :widths: 20 32 48

   * - Units
     - Where
     - Reason
   * - ingress port registers, staging buffer, framing, sequence check,
       broadcast stage, drop counter of status
     - region ``ingress_west``, 0 to 46.224 um, spine height, 3,656 cells
       (742.3 um2)
     - the ``llr_*`` inputs leave 350 ps to the first register, too little to
       cross the spine, as on the eight-engine die
   * - load and drain stages of column c
     - free, on the spine between engines 2c and 2c + 1
     - the two engines of a column share them
   * - dispatcher, release tracker, budget
     - free
     - each drives or reads all six engines, so we leave them where the
       placer puts their wires to the engines shortest
   * - egress output stage (entries, output registers, skid buffer, east
       beat), register port, crossings, status
     - region ``egress_east``, 376.704 to 419.040 um, spine height, 3,542
       cells (683.0 um2)
     - ``out_*`` leave 550 ps and ``cfg_*`` run on their own clock, so their
       registers must stand beside the east pins, as the ingress does beside
       the west ones

Both regions are sized by the ingress region's rule, from the area of their
cells at 40% before the scan swap, and come to 48.5% and 48.9% after it
against the limit of 55% (stage ``7_place_initial``). The egress region
leaves out the drain stages of the columns and the drop counter, which stays
with the ingress. The eight-engine die fences no east region and leaves its
east-end logic to the placer. The derivative fences it, so that the registers
of the east pins stand beside them whatever the placer does with the units in
the middle of the spine.

The placer puts the release tracker at the centre of the spine
(x = 209.5 um) and the dispatcher 40 um west of it. The centroids below are
those of the registers and clock gates of each unit, the only cells that
carry its name, in the placed DEF (``9_spares.def``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Centroid
     - Span in x
   * - ``u_dispatch``
     - 170
     - (169.5, 137.3) um
     - 48.3 to 209.6 um
   * - ``u_release``
     - 487
     - (205.3, 143.4) um
     - 164.4 to 374.5 um
   * - ``u_budget``
     - 31
     - (261.6, 130.9) um
     - 115.8 to 374.9 um

The budget's registers split by use. The per-column copies of the limit,
offset and early stop stand near their columns (x = 115.8 to 148.3, 208.4 to
211.1 and 347.9 to 351.3 um), and the limit and the strobe registers near the
``dl_strobe`` pin (x = 371.7 to 374.9 um).

Pins
~~~~

The pins follow the rules of Top pins. Stage ``5_pins`` places them on the
derivative's die as follows.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layers
     - Span
   * - west
     - 429, ``llr_*``
     - 251 on M4, 178 on M6
     - y = 129.1 to 159.4 um, within the spine
   * - east
     - 185, ``out_*``, ``dl_strobe``, ``cfg_*``, clocks, resets,
       ``test_mode``, ``scan_en``
     - 106 on M4, 79 on M6
     - y = 121.4 to 159.9 um, within the spine
   * - north
     - 40, ``scan_in`` and ``scan_out`` of chains 0 to 3, 8 to 11, 16 to 19,
       24 to 27 and 32 to 35
     - M7
     -
   * - south
     - 40, ``scan_in`` and ``scan_out`` of chains 4 to 7, 12 to 15, 20 to 23,
       28 to 31 and 36 to 39
     - M7
     -

Chains 24 to 31 have no engine at six engines. Their ports are split between
the north and south edges like the top's own, and the floorplan check lets
them stand on any edge.

Bumps and grid
~~~~~~~~~~~~~~

The bumps keep the rules of Power: a 50 um pitch over the whole die, rows
from 25 um in at the south, VDD and VSS alternating along rows and columns.
The columns are centred on the die instead of starting 25 um in from the
west edge, and there are as many as keep every point of the die within half a
pitch of a column.

- Columns at 25 + 50k um stop at 375 um on this die. That leaves a strip of
  44 um over the east ends of engines 4 and 5 with no bump column, and
  engine 5 with only two bumps of each rail over it.
- Eight centred columns (x = 34.5 to 384.5 um) leave strips of 34.5 um at
  both edges. The first layout had them, and sign-off read 9.92 mV (1.42%)
  of VSS drop at engine 1, over the share (see Expected drop of the
  derivative).
- Nine centred columns run from x = 9.5 to 409.5 um, 9.5 um from each edge,
  so every engine has three or four bump columns over it or at its edge. The
  south engines have two bump rows over them and the north engines three.
- With six rows (y = 25 to 275 um) there are 54 bumps, 27 VDD and 27 VSS.
  The bump at column c and row r, both counted from 0, is VDD when c + r is
  even.

The grid stage writes the sources to build/pd6/top/bumps.toml (``bump
columns from 9.500 um``, ``27 VDD and 27 VSS bumps`` in stage ``4_grid``).

M7, M8 and M9 are those of the eight-engine top (see Power), and no wider
strap is needed.

- A bump carries 10.6 mA on average at the derivative's peak, against
  11.6 mA on the eight-engine die, and an engine draws the same current on
  both dies.
- No engine lies farther from a bump column of either rail than on the
  eight-engine die, so the path across on M8 is no longer.
- The rule allows at most 2 um on M9, and two 1.6 um straps of each rail
  already stand under every bump.

Expected drop of the derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We estimated each rail's drop from the bump map before the derivative's
sign-off, by the resistor sheet of Expected drop of the top, with each engine
at its released power of 32.7 mW (the engine's sign-off run,
build/signoff/ldpc_engine) and the top's own logic at the eight-engine top's
4.9 mW (268.1 - 8 x 32.9 mW in release 1.0's sign-off), 201.1 mW in all, or
287 mA a rail at 0.7 V::

  python3 scripts/grid_sheet.py --columns 3 --engine-mw 32.7 \
      --bump-map build/pd6/top/bumps.toml

.. list-table:: Mean drop over each engine, mV
   :header-rows: 1

   * - Bumps
     - Rail
     - Engines 0 to 5
     - Worst
   * - columns at 25 + 50k um
     - VDD
     - 5.3, 5.3, 5.1, 5.4, 6.6, 8.0
     - 8.0 at engine 5
   * - columns at 25 + 50k um
     - VSS
     - 5.1, 6.0, 5.1, 5.3, 7.0, 6.7
     - 7.0 at engine 4
   * - eight centred columns
     - VDD
     - 6.0, 5.9, 5.1, 5.4, 5.7, 6.8
     - 6.8 at engine 5
   * - eight centred columns
     - VSS
     - 5.7, 6.8, 5.1, 5.4, 6.0, 5.9
     - 6.8 at engine 1
   * - nine centred columns
     - VDD
     - 4.9, 5.0, 4.9, 5.3, 4.9, 5.0
     - 5.3 at engine 3
   * - nine centred columns
     - VSS
     - 4.8, 5.4, 5.0, 5.2, 4.8, 5.4
     - 5.4 at engines 1 and 5

On the eight-engine die the sheet reads 6.2 mV on VDD and 7.0 mV on VSS at
the worst engine, where release 1.1's sign-off gave 7.43 and 8.83 mV, so
sign-off came out 1.20 and 1.26 times the sheet. Scaled alike, eight centred
columns gave about 8.2 mV (1.17%) on VDD and 8.6 mV (1.22%) on VSS, within the
top's share of 1.4%, which is 9.8 mV at sign-off's 0.7 V. Columns at 25 + 50k
um give about 9.6 to 10.1 mV on VDD at engine 5, at or above the share. The
planning estimate, which scaled engine 5's released drop by the bumps near
it, gave about 11.6 mV (design review, D2).

The first layout, with eight centred columns, read 7.97 mV (1.14%) on VDD and
9.92 mV (1.42%) on VSS at engine 1 in sign-off, 1.17 and 1.46 times the
sheet, so the VSS share was missed. The sheet spreads each engine's current
evenly and has no vias, and it misses where an engine's current gathers
between two bumps of a rail 50 um apart in x and y. Nine columns shorten that
path. Scaled by the first layout's ratios, they give about 6.2 mV on VDD and
7.9 mV on VSS. The derivative's working sign-off of the nine-column layout
read 6.30 mV (0.90%) on VDD and 7.67 mV (1.10%) on VSS (runs/derivative.rst).

Clock tree
~~~~~~~~~~

The derivative's tree is built as the eight-engine top's (see Clocking). The
engine's mean register arrival comes from the hand-off's clock table
(``ldpc_engine.clock.csv``) instead of the engine's routed layout: 187.9 ps
at SS, 142.8 ps at TT and 117.3 ps at FF. Stage ``13_cts`` builds one tree on
``clk_core`` with 5,800 sinks and 717 buffers, and one on ``clk_cfg`` with 105
sinks and 8 buffers. It then brings each engine's clock pin to the port
registers' mean arrival less the engine's mean, 409.8 - 187.9 = 221.9 ps at
SS on placement estimates, with three buffers in front of engine pins. The
six engine pins then arrive at 214.1 to 220.2 ps.

In the derivative's sign-off (runs/derivative.rst) the registers of
``clk_core`` see the clock at 395.5 ps at SS and 299.4 ps at TT on average,
with 31.8 ps of skew. The port registers lie within 16.5 ps of that mean,
against 50 ps, and the worst clock-pin slew at TT is 49.9 ps, against 60 ps.

Scan
~~~~

Engine e drives chains 4e to 4e + 3, so the six engines take chains 0 to 23,
of 1,782 and 1,783 flops. The top's own flops are stitched by clock as on the
eight-engine top (stage ``8_scan_stitch``).

.. list-table::
   :header-rows: 1

   * - Clock
     - Flops
     - Chains
     - Flops a chain
   * - ``clk_core``, engine e
     - 7,130 an engine
     - 4e to 4e + 3
     - 1,782 or 1,783
   * - ``clk_cfg``
     - 101
     - 32
     - 101
   * - ``clk_core``
     - 5,790
     - 33 to 36
     - 1,447 or 1,448
   * - none
     - 0
     - 24 to 31, 37 to 39
     - ports tied off
   * - ``u_reset`` synchronizers
     - 8
     - none
     -

The top's 101 + 5,790 + 8 = 5,899 flops are those of the synthesized
derivative. Its 5,790 ``clk_core`` flops need four chains at 1,500 flops a
chain, so chain 37 holds no flop, besides 38 and 39 as at eight engines. The
RTL drives ``scan_out`` only for the engines it has, so chains 24 to 31 read
low, and their ``scan_in`` bits are read by nothing. There are 29 chains with
flops, and the longest holds 1,783 flops.

``make scan-flush-derivative`` traces and shifts every chain of the routed
netlist with the engine's hand-off netlist: 29 chains, 48,671 flops, the
longest 1,783, in 2,111 cycles.

Spares
~~~~~~

Stage ``9_spares`` places clusters by the rules of release 1.2 (see Cluster
sites). The focus units are those of the eight-engine top, with the load and
drain stages of three columns.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - clusters
     - 43: 13 focus, 27 grid, 3 reach
   * - in a region
     - 4 in ``ingress_west``, 6 in ``egress_east``
   * - cells
     - 1,118, 105.3 um2
   * - share of the cell area
     - 3.5% of the 2,994 um2 placed before the spares (stage ``9_place``)
   * - farthest cell from a cluster
     - 23.7 um after legalization

On the routed layout (``make spare-cells-derivative``, ``make
spare-reach-derivative``) the 1,118 free spares in 43 clusters take 105.3 um2,
2.88% of the 3,651.6 um2 of standard cells, and every placed cell lies within
23.7 um of a cluster, against 30 um.

Flow settings
~~~~~~~~~~~~~

The top's flow takes the derivative's differences from three settings, not
from a copy of its scripts.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Setting
     - Derivative
     - What it sets
   * - ``TOP_DESIGN``
     - ``ancud_ldpc6``
     - the netlist build/synth/ancud_ldpc6/synth.v and the top cell's name
   * - ``TOP_ENGINES``
     - 6
     - the engine count that stage ``2_macros`` requires in the netlist
   * - ``TOP_COLUMNS``
     - 3
     - the slots, the aspect window, centred bump columns, the
       ``egress_east`` region, the edges of the chain ports without a slot,
       and the spare focus units of the column stages

``PD_BUILD`` puts the layout in build/pd6, and the engine's views are copies
of the hand-off's in build/pd6/engine_views. Without these settings the flow
takes eight engines in four columns, and every difference above depends on a
column count other than four, so the eight-engine top and the ECO'd top of
release 1.3 take the same settings as before.

A clean clone of commit 39fe623, which made the change, rebuilt the
eight-engine top to c688ba80 and the ECO'd top to bded5173, the DEFs of
releases 1.2 and 1.3 (runs/derivative.rst). The later change to nine bump
columns lies in the branch of the centred columns alone, and the release run
checks the eight-engine top's DEF again (``make top-released-def``).

Speed grade at 1.1 GHz
----------------------

Release 1.5 adds a faster bin of the eight-engine product, the engine
``ldpc_engine_g11`` and the top ``ancud_ldpc_g11``, for access points that
decode the four-stream uplink at nine iterations where the SNR is low. It has
release 1.3's function on the released engine outline, die, pins and bumps,
laid out anew at a ``clk_core`` period of 909 ps. ``clk_cfg`` (4.0 ns), the
shift clock (10 ns), the uncertainties and every port budget keep their values
in ps. The register files' peak power rises with their access rate to 0.88 and
1.21 mW. The 1.0 GHz product keeps its releases and its rules. Figures named
without a run come from runs/speed_grade.rst.

The grade's cycle counts are the released ones: 123 cycles an iteration at
rate 5/6 and 215 at rate 1/2, no load-and-drain overhead and 1,089 cycles a
codeword at rate 5/6 and eight iterations. Nine iterations of the four-stream
case need 7.1 M codewords/s, which at the bench's eight iterations is
7.1 M x (1,089 + 123) / 1,089 = 7.90 M, so the grade asks 8.0 M of the bench.
At 909 ps the bench gives 8.08 M, and its limit-9 run 1,212 cycles a codeword
and 7.26 M.

Sources and period
~~~~~~~~~~~~~~~~~~

The grade's sources are the frozen RTL with the patches of ``eco/`` and then
those of ``grade/``: the module names, two port-path changes of the top and a
bench case at limit 9. The layer pipeline is not touched, since each cycle
between a layer's last read and its first write-back costs four an iteration
at rate 5/6.

- The staging entries of the ingress are written whenever a beat may land,
  with the gate of the free entry enabled by ``ready_q`` and the write
  pointer, both registered. ``llr_valid`` then reaches no clock gate. Only a
  committed entry is read, and the entry that a beat lands in is never a
  committed one.
- The egress output register takes a value formed from registered state, and
  ``out_ready`` only enables it.

The period stands in the grade's two configurations
(``[vars] core_period_ps``), and their modes pass it to the constraints as
``CORE_PERIOD_PS``. The constraints keep 1000 ps without it, for the released
levels, and bound the crossings and the reset pins' wires to one core period.
Every synthesis and layout step of the grade reads the period from the two
configurations and stops when it is missing or they disagree, and the grade's
flow settings stop on a grade design without it.

Engine
~~~~~~

The grade's engine keeps the released outline (135.648 x 120.420 um), its
macro stacks, pins, grid and scan chains. Its hold ECO keeps 10.5 ps at the
routed extraction, 2 ps more than the released engine's, since sign-off read
the grade's register-file pins 3.5 ps below the flow. It met 909 ps with
+19.9 ps of setup at SS and +8.3 ps of hold at FF, with 3.7% SLVT, at
36.16 mW at peak.

Top
~~~

The top's die, engine slots, spine, regions and bumps are the released ones.
Three differences apply to ``ancud_ldpc_g11`` alone.

- Stage ``13_cts`` moves the entry gates of the ingress and the header port
  registers up the tree, a buffer at a time, while their registers arrive
  more than 12.5 ps after a target 25 ps ahead of the mean arrival at SS. They
  end 15 to 31 ps ahead of the mean, within the 45 ps that port registers may
  stand from it. An earlier capture costs the pins 0.95 ps of setup
  at SS for each ps and gives them 0.73 ps of hold at FF, since the tree slows
  1.44 times from FF to SS and the hold cells 2.27 times.
- Stage ``16_route_trim``, after the hold passes, times FF alone, as sign-off
  does, and takes out or shrinks the hold cells behind the ``llr_*`` pins while
  every register behind a cell keeps 15 ps at FF. The hold passes time both
  corners in one session and padded those pins 15 to 22 ps beyond what
  sign-off's FF session needs.
- The grid's M9 straps are 1.9 um wide with 2.1 um spacing, and M8 straps
  2.0 um wide at an 8 um pitch from 4 um, so that every bump of both rails has
  two M8 straps of its net under it. Each rail's drop at the grade's peak came
  to about 7 mV (1.0%) in our solver, against the top's share of 9.8 mV.

The ingress window is not closed: the top's worst setup at SS is about
-32 ps on the ``llr_data`` pins (runs/speed_grade.rst, Top), where each pin's
hold cells ahead of the fork serve three staging entries.
