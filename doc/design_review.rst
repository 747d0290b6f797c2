ancud-ldpc design review
========================

Before design work started, the plan went to reviewers who had not taken part
in writing it and who worked only from the requirements and the plan. They
traced concrete cases through it and redid its budgets, and each finding
below stands on a case that fails. The plan was corrected accordingly, and the
specification describes the corrected design. A second review later added
four cases.

So far no bench, placement or sign-off run has covered any of these. The only
covering run with a result is the model's stall report under O3.


First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - O1
     - A codeword could end with ``parity_ok`` set although an earlier layer's
       check failed, since the old signs that would reveal it (about 1,900
       bits an engine at rate 5/6) had nowhere to be kept.
     - high
     - After an iteration in which every check passed, a sweep reads all
       circulants without writing, and the reads issued ahead of it are
       dropped. Only a sweep that passes sets ``parity_ok``.
     - model run close to the waterfall that counts early stops with a
       failing syndrome in the drained bits, which must be none: no result recorded
       yet. ``out_parity_ok`` compared with the model's syndrome for each
       delivered codeword, bench run test=mixed: not yet run.
   * - O2
     - Load and drain had 2,000 cells, yet a load buffer of four beats with
       the ``ld_`` register came to about 2,050 flops. An engine of 28,000
       cells makes the sizing rule choose seven engines, too few for the
       uplink rate.
     - medium
     - The only staging buffer moved to the top, and each engine gives load
       credits in advance for write cycles it knows to be free. The unit
       budgets were redone.
     - cell count of each unit at the first synthesis against its budget:
       not yet run. Codewords per second at the chosen engine count, bench
       run test=sustained_r56: not yet run.
   * - O3
     - The plan bounded stalls per layer, but with its read orders some
       layers stall for longer than the 12-cycle latency, even though each
       iteration stays within its total.
     - low
     - The bound now applies to an iteration. At rate 5/6 the latency cannot
       grow.
     - model report of every layer's stalls for the twelve codes
       (``python3 -m model.report``): run, table in the specification section
       Throughput per iteration, with S = 129 and 44 for the 1944-bit codes
       at rates 1/2 and 5/6 and no layer above 12 stall cycles.
       Iteration-length goals, bench runs
       test=sustained_r12 and test=sustained_r56: not yet run.
   * - L1
     - Releasing by source number let a single lost codeword hold back every
       later codeword of its user until all slots were taken and
       ``llr_ready`` stayed low for everyone. A repeated number after the
       4,096 wrap let an old codeword out.
     - high
     - Each user's codewords leave in dispatch order by tags kept inside the
       top. ``llr_seq`` passes through untouched, and gaps and repeats only
       set status bits.
     - bench run test=seq_faults (four users at full rate with a lost, a
       repeated and a wrapping number): not yet run. Model check of the
       release protocol with any source numbers: no result recorded yet.
   * - L2
     - A core reset in mid-traffic restarted the tracker at 0 while the
       source kept counting, and ingress took the rest of a half-sent
       codeword for a new one. The array then stalled and never recovered.
     - high
     - The tags start again together with the tracker, and after the reset
       ingress ignores beats up to the next ``llr_first``.
     - bench run test=core_reset_mid_traffic (``rst_core_n`` alone, in the
       middle of a codeword, four users at full rate, ``llr_valid`` high in
       the first cycle after the reset): not yet run.
   * - L3
     - Each domain missed the other's reset. After a core reset the core
       decoded with defaults while the registers said otherwise, reading
       status while the core was in reset hung, and a register-port reset in the middle
       of a write left the write done, so the master's retry applied it
       twice.
     - medium
     - Each domain learns of the other's reset through a synchronizer. The
       configuration goes over again after a core reset, with dispatch held
       until it arrives. During a core reset a core register access ends at
       once with zero data and ``cfg_error``. After a reset a request counts
       only once it has been seen low.
     - bench runs test=core_reset_cfg_access (non-default configuration,
       status read at every handshake phase) and test=cfg_reset_mid_write,
       each followed by an access in the first cycle after the reset: not yet
       run.
   * - L4
     - Behind a clock gate whose enable came out of reset at 0, the registers
       never saw a clock edge during reset, so they powered up unknown and
       kept old state through a reset in mid-traffic.
     - medium
     - The domain's reset turns every gate enable on, and the reset lasts
       longer than the deepest reset pipeline.
     - four-state reset simulation starting with all enables low: not yet
       run. Gate-level simulation from random and all-ones states: not yet
       run. Bench run test=core_reset_mid_traffic with idle banks: not yet
       run.
   * - L5
     - ``llr_ready`` and ``cfg_ack`` were reset synchronously like any other
       flop, so the port could take a beat or a write on the very edge that
       reset the logic behind it.
     - low
     - The handshake outputs drop one clock edge before the logic behind the
       port enters reset (see the note below the second table).
     - bench assertion that no transfer completes between E3 and the end of
       the reset, with resets at random points inside bursts, bench run
       test=reset_phases: not yet run.
   * - B1
     - The 12 um band on the south edge had room for about 705 um2 of cells
       at 47%, and the tables, sequencer, load, drain and port registers need
       about 1,320 um2.
     - high
     - Each region is sized from the synthesized area of what it holds. The
       tables and the sequencer go into the datapath band with the shifter.
       A region placed above about 55% density is enlarged before the
       outline freezes.
     - area of each module at the first synthesis against its region,
       density map after placement, and the floorplan check in CI: not yet
       run.
   * - B2
     - A shifter band of 25 um offered about 1,100 usable east-west tracks,
       and the worst cut of the rotator has about 1,280 wires.
     - high
     - The band height is taken from the cut count of the shifter actually
       built, 45 um or more, and no M6 strap crosses the band.
     - cut table of the built shifter in the specification: not yet written.
       Global-route congestion over the band in the first placed run: not yet
       run.
   * - B3
     - Stacks of three macros made the engine about 125 x 127 um. Four such
       engines side by side with 6 um channels reached 2:1 only with 52 um of
       unused die or with channels wider than 12 um.
     - medium
     - Stacks of two, an engine of about 133 x 118 um, no end regions, and a
       die of 4w + 18 by 2h + 40 um.
     - outline arithmetic, specification section Floorplan: written. CI
       check that no gap between engines or to the die edge exceeds 12 um and
       that the die is close to 2:1: not yet run.
   * - B4
     - Sign-off adds its own macro figure to the power in the Liberty view,
       and the kit's views already charge 1.345 pJ for each edge on each
       clock pin, so the register files would have counted roughly 44 to
       53 mW an engine beyond the specification's 19.4 mW.
     - medium
     - The flow and sign-off read copies of the register-file views without
       power groups, made at build time and named at both levels.
     - sign-off power check on the first routed engine, expecting 19.4 mW for
       the macros and 0.8 mW for a single 64x64: not yet run.

Two notes went into the plan with the first review:

- The early clock offset of the macros is chosen at the fast corner, because
  their 50 ps input hold is the binding limit there.
- The spine is 40 um, with the first drain-mux stage next to each engine
  column. A multiplexer placed entirely at the east end would push the worst
  cut to about 1,200 wires.


Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 28 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covering test or run
   * - S1
     - At the top the drop analysis saw the engines' register files at zero
       power, because their views have no power groups and the top's sign-off
       gave no macro figures. 155.2 mW of peak power was thus missing from
       the top grid.
     - high
     - The top's sign-off lists the same figures for both register files as
       the engine's.
     - sign-off power and drop check at the top with the engines' register
       files at the specification's figures: not yet run.
   * - S2
     - Asserting the reset asynchronously at the port flops could drop
       ``llr_ready`` or ``cfg_ack`` in the middle of a cycle. The source and
       the port register could then disagree about a transfer, and nothing
       timed the path from the reset pin.
     - medium
     - The reset is synchronized on assertion as well as on release, and no
       flop is reset asynchronously. The handshake outputs are low after E3,
       and the logic behind the port is reset from E4.
     - bench run test=reset_phases with its port assertions: not yet run.
       Four-state reset simulation: not yet run.
   * - S3
     - The top could keep a load credit and use it later. Its beat then came
       in a cycle that a write-back had taken since, and the two collided at
       the posterior write port.
     - high
     - A credit is good for its own cycle only, its beat arrives exactly 6
       cycles later, and a credit not used is gone.
     - bench assertion on every engine port that ``ld_valid`` follows a
       credit by 6 cycles, in bench runs test=sustained_r12 and
       test=sustained_r56: not yet run.
   * - S4
     - Nothing throttled the drain. With ``out_ready`` held low by the MAC,
       the beats that the engines kept sending had no place in the egress.
     - high
     - The egress hands out drain credits. An engine counts up to 31 of them
       and reads a column only when it holds one.
     - bench run test=egress_backpressure (``out_ready`` low for long random
       spells under full traffic) with an assertion that no engine sends more
       beats than its credits: not yet run.

The fix for L5 changed because of S2. It first forced ``llr_ready`` and
``cfg_ack`` low from the asynchronous reset, next to the port flop, which is
the case S2 breaks. Each reset pin now goes through a two-flop synchronizer
for assertion too. The handshake outputs fall after the third edge at which
the pin is seen low, and the logic behind the port goes into reset at the edge
that follows. A transfer on any of those first three edges still completes,
and its data is thrown away with the rest, so a port never takes a transfer
once the logic behind it is held in reset.
