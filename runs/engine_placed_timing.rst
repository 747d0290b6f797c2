Engine placed timing at the slow corner
=======================================

We took the engine from its first placed netlist to placed timing that meets 1.0 ns at SS.
Every run is synthesis (``make synth``) followed by the layout stages ``1_floorplan`` to
``9_place``, timed at SS with 5% OCV derates, 30 ps setup uncertainty and ideal clocks
(``reports/9_place_setup.rpt`` of each run). Runs r1 to r5 used the synthesis script with the
units kept and r6 onwards the flat script, so their cell counts differ by about 2%.

Cause and fix
-------------

The first placed run missed by 351 ps. 485 of its 668 failing endpoints were one path
group, the write-back position of the sequencer broadcast to all 81 lanes::

    sched.phase_position[4] -> gen_posterior[1] wdata_in[40]   slack -350.8 ps
    370 ps broadcast (QN, two inverters, two slew buffers), then index compare,
    magnitude mux, sign, ripple add and saturation (12 levels, about 900 ps)

We moved the compare a cycle earlier (an ``is_min`` flag per lane from a copy of the
position) and registered the variable-to-check row before the write-back arithmetic, reading
it one cycle earlier so that the last-read to first-write distance of 11 cycles, and every
cycle visible at the ports, stayed as the model has them. After that only the sequencer
failed: its table lookup (a 22-level decode of code and entry at fan-outs up to 85) and its
issue loop. The table was split into twelve copies with a constant code, each registered on
its own, the issue prepares both outcomes and picks one at the register, the restart
decisions are registered a cycle ahead from the syndrome results, and the rotation lookup
carries its four reduction sums so that every shift amount is one subtraction.

Runs
----

=====  =======  ==========  ======  ================================================================
run    WNS ps   TNS ps      cells   worst path and what followed
=====  =======  ==========  ======  ================================================================
r1     -350.8   -97,584     27,805  position broadcast to 81 lanes plus lane arithmetic
r2     -82.1    -7,708      27,763  issue loop, table lookup, write-back after the macro's 240 ps
r3     -150.8   -3,179      28,830  write-back fixed; sequencer paths only
r5     -196.7   -4,115      28,939  table lookup alone, 22 levels
r6     -77.0    -323        28,988  table lookup only; issue loop off the list
r7     -71.7    -1,718      28,715  one-hot decodes merged behind the issue mux
r9     -109.6   -3,887      29,169  table fan-out 85, message-zero flag at fan-out 81
r12    -82.9    -470        29,675  table lookup only
r13    +1.9     0           29,703  met; shifter second-half controls at +1.9
r17    -19.7    -20         29,934  rotation lookup and 8-bit subtract
r20    +18.3    0           30,052  met, 43 endpoints under 60 ps (table lookup +18)
=====  =======  ==========  ======  ================================================================

Runs r4, r8, r10, r11, r14 to r16, r18 and r19 tried variants that were dropped; r4 was not
placed, because a third table copy made synthesis share one table module and grew the engine
to 34,544 cells.

What was not checked
--------------------

- The margin is thin. Near-limit paths moved by 20 to 90 ps between runs with unrelated
  netlist changes, since synthesis sizes every path only until its own estimate meets. Clock
  trees, scan and the lanes' gated clocks are not in these figures.
- Hold, the fast corner and extracted parasitics were not timed.
- Every RTL change was checked bit- and cycle-exact against the model on the four vector sets
  with early stop on and off and limits 1 to 8, back-to-back streams with dropped load
  credits, offsets 0, 3, 5 and 7, a live limit and an engine reset in mid-traffic.
