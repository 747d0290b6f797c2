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
     - Cell budget
     - Macros
   * - partition
     - ``ldpc_engine``
     - ``ENGINES``, 8 planned
     - 26,000
     - 22 register files
   * - top
     - ``ancud_ldpc``
     - 1
     - 15,000 of its own
     - the engines

The cell budgets are estimates, and the first synthesis replaces them.

``ENGINES`` sets the size of the array, and any value from 6 to 8 is
acceptable. Once the first synthesis has counted an engine's cells, we choose
the value for which 15,000 + ``ENGINES`` x (engine cells) lands closest to
223,000. Eight stays the answer up to an engine of 27,733 cells, where
15,000 + 7.5 x (engine cells) = 223,000, and seven then holds up to 32,000
cells. Throughput is proportional to the count.

Throughput
~~~~~~~~~~

The uplink case of the specification (four streams at 320 MHz, 4096-QAM, rate
5/6) asks for about 7.1 M codewords/s of 1,944 bits, decoded with eight
iterations. An engine that just meets the per-engine bounds spends
8 x 130 + 60 = 1,100 cycles a codeword, or 0.909 M codewords/s at 1.0 GHz.
Eight engines then give 7.27 M codewords/s, 2.4% over the need.

With seven engines each codeword would have to finish in 985 cycles. That
means 8 x (E + S) + 60 <= 985 with E = 79 circulants, so no more than 36 stall
cycles an iteration at rate 5/6, where the model's schedule has 44 (see
Throughput per iteration). With the model's 123 cycles an iteration and the
full 60 cycles of overhead, seven engines would carry 6.7 M codewords/s. The
engine count is therefore a throughput decision as well, and the sustained rate-5/6 bench run measures the rate at
the count we choose.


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
for. The
figures come from the model, not from the RTL, and the bench's iteration goals
check the RTL against them.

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

The bench takes the iteration length (goals ``bench_r12_iteration_cycles`` and
``bench_r56_iteration_cycles``) from every iteration in its sustained runs
that another iteration follows. For the codeword overhead (goal
``bench_codeword_overhead_cycles``) it takes the time between the first reads
of two codewords in a row on one engine and subtracts the first codeword's
iterations times the iteration length, in the workload run with the ingress
at full rate. Sweeps count as decoding time, not as overhead.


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

Because loading and draining hide behind decoding, what a codeword costs on
top of its iterations is the change of slot, which the specification limits
to 60 cycles.


Top
---

.. list-table::
   :header-rows: 1

   * - Unit
     - Function
     - Cell budget
   * - ``top_ingress``
     - west-edge port registers, skid and staging buffer, framing and header
       checks, and the two register stages that carry beats along the spine
     - 5,000
   * - ``top_dispatch``
     - round-robin choice among engines with a free slot, beats sent on that
       engine's credits
     - 600
   * - ``top_release``
     - release order for each of 16 users
     - 2,500
   * - ``top_budget``
     - live iteration limit
     - 300
   * - ``top_egress``
     - drain multiplexer with its first stage beside each engine column,
       drain credits, east-edge skid buffer
     - 3,000
   * - ``top_regs``, ``top_cdc``
     - register port on ``clk_cfg`` and the handshake crossings to
       ``clk_core``
     - 2,500
   * - reset and test
     - reset synchronizers, reset hold and pipeline, test bypass
     - 500

Ingress and dispatch
~~~~~~~~~~~~~~~~~~~~

Each codeword takes 24 beats, one block column each, and its header comes with
the first. Codewords are dispatched in the order they arrive. The dispatcher
looks for an engine with a free slot, starting with the one after the engine
it chose last, and sends the beats to it over a load bus that all engines
share, one beat for each of that engine's credits. ``llr_ready`` drops while
the staging buffer has no room.

- Ingress takes in a codeword with an invalid code and throws it away without
  dispatching it.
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
so a missing or doubled codeword never blocks the rest.

The array cannot deadlock. Codewords are dispatched as they arrive, and no
decoding codeword waits on the second slot of its engine. Whichever codeword
has been in flight longest is therefore sure to finish decoding, and since every older codeword of its user
has already gone, it can always be released.

Iteration budget
~~~~~~~~~~~~~~~~

A first beat with a valid code that marks a PPDU start resets the limit to
``ITER_MAX`` (default 8). Every cycle with ``dl_strobe`` high takes
``ITER_STEP`` off the limit, stopping at ``ITER_MIN``. All engines see the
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
  new configuration
- ``cfg_ack`` stays low as long as the reset lasts
- an access under way is dropped on both sides of the crossing

A reset in either domain forces every clock-gate enable of that domain on, so
the registers behind the gates receive the synchronous reset. Once its
synchronizer has released, the core logic stays in reset for 16 more cycles,
which covers the reset pipeline to the engines and through them, and the
register-port logic stays in reset for 4 more. Each engine receives ``rst_n``
from a chain of registers fed by the synchronized core reset and long enough
to reach every engine.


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
  inverts along its length. A chain has about 1,500 flops and a single clock
  domain, and it never ends on the first stage of a synchronizer. An engine
  has four chains (``scan_in[3:0]``), which the top numbers 4e to 4e + 3 for
  engine e, and the top's own chains are 32 to 39. We stitch the chains by
  placement once the first global placement is done, and our own shift
  simulation flushes each of them.
- The clock pins of the macros share the balanced tree of the registers, with
  an early offset chosen at the fast corner, which is where the macros' 50 ps
  input hold is hardest to meet. The 1,728 timed macro inputs of an engine
  (addresses, enables and write data of its 22 macros) then need no hold
  buffer each. Each run records how many hold buffers remain after the tree.


Floorplan
---------

We define utilization as the standard-cell area, taps included, divided by
the core area without the macros. The engine outline is frozen with the RTL at
47% utilization, and the die of the top is then set by the engines and the
spine. Before the freeze, any region placed at more than about 55% density
gets more room.

Engine outline
~~~~~~~~~~~~~~

By the kit's LEF sizes the macros cover 16 x (8.36 x 28.0) + 6 x (8.36 x 33.6)
= 3,745 + 1,685 = 5,430 um2. We plan with about 4,800 um2 of cells for 26,000
cells after the clock tree and repair, a figure that the first synthesis
replaces. The core is then

  5,430 + 4,800 / 0.47 = 15,640 um2.

A near 2:1 die (see Top floorplan below) needs the engine about 15.5 um wider
than high. Solving w x h = 15,640 with w = h + 15.5 gives h = 117.6 um and
w = 133.1 um, so we plan an engine of about 133 x 118 um.

- A datapath band runs along the edge that carries the pins. It takes the
  shifter, the port registers, load and drain, the sequencer, the syndrome
  check and the tables.
- Beyond the band the macros are stacked two high. Eight stacks put a
  posterior macro next to the band and a variable-to-check macro above it
  (56.0 um), and three stacks of two edge-message macros (67.2 um) stand
  between them. Adjacent stacks alternate between MY and R0, so that pins of
  two stacks look into one channel, where the lanes that use them are placed.
- The eleven stacks together are 11 x 8.36 = 92 um wide, which leaves about
  41 um of the width to the lane channels.
- A 45 um band plus the 67.2 um stacks use 112 um of the 118 um height, with
  about 6 um to spare above the tallest stacks.

Band height
~~~~~~~~~~~

How high the band must be follows from the number of wires across the
shifter's worst east-west cut. Our planning estimate for the 7-stage rotator
with the Z = 54 wrap, drawn from its structure, is about 1,300 wires there.
The cut table of the shifter as built takes its place.

- Inside the partition the horizontal layers are M2 (36 nm pitch), M4 (48 nm)
  and M6 (64 nm), about 64 tracks for each um of band height.
- Rail and pin access leave about 44 of them usable per um.
- Using every usable track, 1,300 wires would fit in 30 um. With at least
  45 um the worst cut fills about two thirds of the usable tracks, and the
  remainder is left to wires of the lanes that cross the band and to the
  band's own cells.
- The band gets no M6 strap. Its supply comes in on M5 from both sides.

At 47% the cells of the band (shifter, tables, sequencer, load, drain and port
registers) also need space, and a 45 x 133 um band has about 6,000 um2 of
core. The first placed run's global-route congestion over the band confirms
the height or sends it back.

Top floorplan
~~~~~~~~~~~~~

Four engines form each of two rows, with 6 um plain channels between
neighbours. The upper row is placed R0, pins to the south, and the lower row
MX, pins to the north, so that both rows open onto one horizontal spine where
the top's own logic sits. The engines reach the die edges, and there are no
end regions.

  die = (4w + 18) x (2h + 40) um

For an exact 2:1 die, 4w + 18 = 2 x (2h + 40), which gives w = h + 15.5. The
planned engine makes a die of about 550 x 276 um. All channels are 6 um, and
the specification allows 12 um.

Above the engines the top may only use M7, a vertical layer, so the spine
carries every horizontal signal of the top. We size the spine at 40 um from
its worst cut. Counting every group at one cut gives an upper bound.

.. list-table::
   :header-rows: 1

   * - Group
     - Wires
   * - load bus (data 405, first 1, code 4)
     - 410
   * - live limit, offset, early stop
     - 8
   * - per-engine signals, 14 x 8 (``ld_valid``, ``ld_credit``, ``st_free``,
       ``st_done`` with slot, parity and a 4-bit count, ``ctl_grant`` with
       slot, drain credit, ``rst_n``)
     - 112
   * - drain buses after the first mux stage, 84 x 4 columns
     - 336
   * - total
     - 866

If the drain multiplexer sat entirely at the east end, the drain buses would
need 84 x 8 = 672 wires and the cut would come to about 1,200. A 40 um spine
offers about 2,570 horizontal tracks on M2, M4 and M6, or about 1,760 usable
ones at the rate above, so the bound takes about half.

Pins
~~~~

On the west edge, inside the span of the spine, are the ingress pins. On the
east edge, also inside that span, are the egress, the deadline strobe, the
register port, the clocks and the resets. The scan ports are divided between
the north and the south edges.

Layers
~~~~~~

An engine routes on M1 to M6 only, its power grid included. The top routes
signals on layers up to M7, and M8 and M9 are kept for power.


Power
-----

The only supply entry is the package bump array. It covers the whole die on a
50 um pitch, and its columns alternate between VDD and VSS. The westmost
column is 25 um in from the west edge, and rows are placed 25 um in from the
south edge and every 50 um after. Each bump feeds the M9 strap beneath it. For
the planned die the columns run from x = 25 to 525 um (eleven of them), and
the rows start at y = 25 um.

- Top grid. M9 straps lie under the bump columns, M8 straps cross them, and
  M7 brings the supply down to the M6 pins of the engines and to the rails of
  the spine.
- Engine grid, on M1 to M6. Cell rows use M2 follow-pins, with M5 and M6
  straps above, and the partition's supply pins are on M6. The macros have
  their supply on M4 stripes, which M5 reaches. The strap pitch balances the
  drop against the routing tracks left to the shifter and the lanes.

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
activity comes from the sustained run of the bench.

SRAM power
~~~~~~~~~~

The register files are charged at the specification's figures of 0.8 mW for a
64x64 and 1.1 mW for a 128x64 macro, 16 x 0.8 + 6 x 1.1 = 19.4 mW an engine
and 155.2 mW across eight engines. The kit's views hold typical data only and
placeholder energies of 1.345 pJ per edge on each clock pin. Because sign-off
adds its own macro figure on top of whatever power the Liberty view carries,
the flow and sign-off use copies of the views with the power groups removed.
These copies are made during the build, outside the repository, and both
levels name them as the macros' views. The top's sign-off configuration lists
the same macro figures as the engine's, so the drop at the top includes the
register files inside the engines.


Timing
------

- Setup and hold have to close in all modes at both the slow and the fast
  corner, on extracted parasitics and with 5% OCV.
- The SRAM views are typical only, so their arcs are derated by 10% (218 ps
  clock to data becomes 240 ps). Any figure that depends on them is an
  estimate.
- Cells come from LVT. SLVT replaces them only on paths that fail, and our own
  script keeps SLVT at 32% of the cells or fewer at each level.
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
feeds eight engines. Its port register therefore stands at the west edge, and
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
- Hold is constrained with a minimum delay of 0 in both directions. The case
  in which the full 60 ps of skew makes a top signal arrive about 20 ps before
  the engine's mean edge at FF is left to the top's flat timing, which sees
  both trees and puts any hold buffer on the top's side.
- In ``shift`` the boundary and scan ports of the engine get 5000 ps each
  side of the 10 ns period. In ``func`` the engine's ``scan_in`` is held at 0
  by case analysis, because the scan flop keeps its setup check on SI and a
  false path would leave each chain's first flop unconstrained, and
  ``scan_out`` has a false path.


Verification
------------

- The Python model of the engine matches the RTL bit for bit and cycle for
  cycle, with its stalls, sweeps and decision delay, so its cycle counts can
  be trusted as much as its bits. It picks the read orders, generates
  ``eng_tables`` and prints E and the per-layer stalls of all twelve codes.
- The model writes the test inputs and expected results to ``tests/cases/``,
  and they are committed with it. The sets are ``mixed`` (all twelve codes,
  three codewords each across several SNRs), ``workload`` (32 codewords of
  1944 rate 1/2 at an SNR where no iteration passes all checks within eight
  iterations), ``r56`` (32 codewords of 1944 rate 5/6, most of which converge)
  and ``offset2`` (six codewords decoded at offset 2). For every codeword they
  give the decode time, the iterations, ``parity_ok`` and the information bits
  with early stop off and on and for limits 1 to 8.
- A self-checking testbench of the whole top is written from this document
  and the interface specification by someone who did not write the RTL. It
  checks every delivered codeword against the model, including
  ``out_parity_ok`` against the model's full syndrome.
- Its sustained runs measure the iteration length, the codeword overhead and
  the codewords per second at the chosen engine count, and they supply the
  activity for the power analysis.
- Each reset is tested on its own in mid-traffic, and the cycle right after
  it ends carries an access.
- A short four-state simulation shows that no control output is unknown after
  reset, and a shift simulation runs through every scan chain.

The failing cases that the reviews of the plan found, and the test or run that
covers each one, are kept in the design review record.
