Release 1.4.1: drop count and register-port reset mended
========================================================

Two faults of the top's RTL were in every delivered top: the ECO'd top of release 1.3 and the
six-engine derivative of release 1.4. Release 1.4.1 mends both in the frozen sources by a patch
(``fix/rtl.patch``, applied after those of ``eco/`` by ``make fix-sources``) and lays out both
tops anew from the patched RTL. The engine is unchanged and released as it was (DEF 952da7db).

Faults and causes
-----------------

**A run of beats after a codeword with an invalid code was not counted.** After a first beat with
an invalid code (size 3) and its 23 further beats, a run of beats without ``llr_first`` read
``DROP_COUNT`` 1 where the interface specification (Ingress, Register map) gives 2. In
``top_ingress`` the invalid first beat cleared ``in_word`` and set ``stray_counted``, and
``beat_count`` did not advance on the invalid codeword's beats, which are not ``accept_next``.
The codeword's beats and the beats after it were therefore one run, counted in advance, that
lasted until the next first beat.

**A register-port reset alone handed the core its reset configuration at about E4.** In
``top_cdc`` the register-port reset forced the configuration toggle ``snapshot_req`` to 0 and the
copy ``snapshot`` to the reset values. When the toggle was 1, the reset was itself a toggle,
which the core side took about two ``clk_core`` cycles later as a new configuration, because
that side does not look at the reset. A PPDU-start codeword taken between E4 and F then decoded
at the reset ``ITER_MAX`` of 8 instead of the kept 12. The same reset changed ``snapshot`` while
a transfer toggled just before could still be sampled. The status access's toggle
``access_req`` was reset the same way.

Mend
----

- ``top_ingress``: a flag ``in_bad`` beside ``in_word`` marks a codeword with an invalid code.
  Its beats advance ``beat_count`` to 24 as a kept codeword's do, without entering the staging
  buffer, and are kept out of the stray count. A beat after its 24th starts a run of its own. A
  first beat that ends it early counts it once (no abort is counted, since it was never kept).
- ``top_cdc``: ``snapshot_req``, ``snapshot`` and ``access_req`` keep their values through a
  register-port reset alone. The pending copy, set by the reset as before, sends the reset
  values after F. Only while both resets are low are the toggles cleared, so they are known after
  power-up, and ``snapshot`` loaded with the reset values.
- Where both resets overlap, the ``clk_cfg`` side still sees the core in reset for about two edges
  after the core's F, so clearing the toggle there can reach a running core. That core then takes
  the reset values, as the interface specification gives for both resets (Where requests meet,
  both resets at once).

The first mend cleared only the toggle in that case. The bench's new cases found the window: a
register-port pin falling 4 or 8 ns after ``rst_core_n`` rose, one write of ``ITER`` before,
left a later codeword without PPDU start at limit 12 instead of 8 (2 of 12 rounds of
``make fix-cfg-after-core-reset``; release 1.3's RTL passes them). Loading the reset values as
well closed it. That first mend was laid out once (top DEF b7e58c3f, derivative 485627a9), and
the top's whole sign-off at 4 cores passed every check up to its DRC, which was stopped once the
window was found; those layouts are not kept.

Tests
-----

``fix/bench.patch`` adds two tests to the bench, carried by the ``regs`` and ``cfg_reset`` runs
(``+drop_runs``, ``+cfg_reset_limit``), since sign-off takes at most twelve runs; ``+test=NAME``
runs each alone.

- ``drop_runs`` reads ``DROP_COUNT`` before and after each case: 1, 3 and 4 beats after an
  invalid codeword and 30 beats after an invalid first beat (2 each), an invalid codeword with a
  three-cycle gap before its 24th beat (1), an invalid codeword ended at its 11th beat by a first
  beat (1), a kept codeword aborted by an invalid first beat and 3 beats after that codeword (3),
  a kept codeword aborted by a valid first beat (1), and 3 beats after a kept codeword (1).
- ``cfg_reset_limit`` writes ``ITER_MAX`` 12, repeats the write 0 to 3 times, pulls
  ``rst_cfg_n`` low across 2 edges (4 rounds) or 40 edges (2 rounds) and sends a PPDU-start
  codeword between E4 and F. Its limit is read from its decoding time: the mixed set's codeword 1
  meets no check up to 12 iterations, and each iteration adds a fixed step that the bench takes
  from the model. Every round must decode at 12, ``ITER`` must read its reset value, and a
  PPDU-start codeword after F must decode at 8. Two more rounds start a register-port reset 14 ns
  after a core reset, where the limit after both must be 8.
- ``make fix-cfg-after-core-reset`` sweeps the register-port pin 0 to 16 ns and 40 ns after the
  core pin, with one and two writes, and needs limit 8 where the port's E1 comes before the core's
  F. It is not one of sign-off's bench runs.

On release 1.3's RTL (``make fix-bench-fault``) ``drop_runs`` fails 5 cases and
``cfg_reset_limit`` 3 of its 6 register-port rounds (2 short, 1 long)::

    PASS: drop_runs fails 5 cases on release 1.3's RTL
    PASS: cfg_reset_limit fails 3 cases on release 1.3's RTL

``make fix-mutants`` runs the mutants of ``fix/mutants`` and the six of ``eco/mutants`` on
copies of the patched RTL, through the new tests, the four-state reset runs and the design's
bench runs; the runs without a mutant pass, and in the release run of 11b37c9 all 13 were caught
(the six of the mend below, ``strobe_without_reset`` by ``reset=both``, the six of release 1.3 by
``deadline`` or ``reset=both``)::

    bad_beats_not_counted: caught by test=drop_runs
    bad_ended_without_beat: caught by test=drop_runs
    bad_kept_after_24th: caught by test=drop_runs
    copy_kept_by_both_resets: caught by test=cfg_after_core_reset
    stray_in_bad_codeword: caught by test=drop_runs
    toggle_cleared_by_port_reset: caught by test=cfg_reset_limit

``bad_ended_without_beat`` came from sign-off's own mutant run on the first layout, where the
same change survived (in_bad cleared at the 23rd beat without waiting for the 24th); the gap case
of ``drop_runs`` was added for it. Three changes are not kept as mutants, because no run can tell
them from the mend (``mk/fix_checks.mk``): ``stray_counted`` set to ``code_bad`` at a first beat
(never read while either flag is set), ``access_req`` cleared by a register-port reset alone (the
core answers the false toggle with the error response that no access reads), and ``snapshot``
loaded with the reset values by a register-port reset alone (the core reads it only after a
toggle).

The four-state reset runs pass on the patched RTL in all three orders (``make
fix-reset-4state``, ``make derivative-reset-4state``).

Layouts
-------

Both tops are laid out anew by the top's stages from the netlist of the patched sources, the
eight-engine top in ``build/pd_fix`` on the routed engine's views (``make route-top-fix``) and
the derivative in ``build/pd6`` from the engine's hand-off (``make route-derivative``). Nothing
of the flow changed. The flow's routed timing and sign-off's:

===============================  ==========  ==========  ==============  ===================
layout                           DEF         flow setup  sign-off setup  sign-off hold (FF)
===============================  ==========  ==========  ==============  ===================
top of 1.2 (release 1.3 run)     c688ba80    n/a         +18.7 ps        +8.3 ps
top, first mend                  b7e58c3f    +17.1 ps    +17.2 ps        +8.3 ps
top of 1.4.1                     321ef06d    +10.2 ps    +10.1 ps        +7.9 ps
derivative of 1.4 (1.4 run)      9b0a6865    n/a         +26.9 ps        +9.1 ps
derivative of 1.4.1              d8f94c9d    +35.3 ps    +36.5 ps        +8.4 ps (shift +5.7)
===============================  ==========  ==========  ==============  ===================

The top's worst setup path is an ingress data pin into a staging entry (``llr_data[271]`` to
``g_entry[1].data_q[271]``, three hold cells of 224 ps on it), the same class as in every
earlier layout of the top; it meets the +10 ps bar of release 1.2 with 0.1 ps to spare. The own
checks on these layouts:

=====================================  ==============================  ==============================
check                                  top of 1.4.1                    derivative of 1.4.1
=====================================  ==============================  ==============================
flat timing, setup / hold / columns    +10.15 / +8.60 / +11.64 ps      +35.31 / +6.49 / +10.66 ps
hold cells by class                    1,387 (1,193 on ingress pins)   1,604 (1,488 on ingress pins)
SLVT share                             4.2%                            3.1%
spare reach                            24.57 um                        23.16 um
earliest column data at FF / SS        20.2 / 54.9 ps                  24.9 / 62.7 ps
scan flush, routed netlists            38 chains, 63,587 flops         29 chains, 48,672 flops
four-state reset, routed netlist       3 orders pass                   3 orders pass
=====================================  ==============================  ==============================

Sign-off's memory
-----------------

A whole sign-off of the first mend's top at 4 cores (``make signoff-top-fix
TOP_SIGNOFF_JOBS=4`` under ``scripts/peak_memory.py``) peaked at 46.9 GB for its process tree
and 47.8 GB (94.4%) for the machine, 9.5 minutes in, while its layout, netlist and equivalence
checks ran side by side; its mutant step came later and stayed lower. Simulations of up to 4
threads ran beside it. At 8 cores the ECO'd top of release 1.3 had reached 50.45 of 50.68 GB in
release 1.4. The release run therefore signs off the eight-engine top at 4 cores and the
derivative (40.5 GB at 8 cores in release 1.4) at 8, and holds the machine under 98%. In the first
release run the top's sign-off at 4 cores, with nothing beside it, peaked at 44.6 GB (machine
45.2 GB, 89.3%), and in the second 40.8 GB (machine 42.3 GB, 83.5%), under the speed grade's
target of 90% both times.

Release run
-----------

``make signoff`` on a clean checkout of 11b37c9 passed all 43 steps in 109 minutes and rebuilt
the DEFs of the working runs (engine 952da7db, top 321ef06d, derivative d8f94c9d)::

    SIGNOFF PASS ldpc_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ancud_ldpc-fix: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS ancud_ldpc6: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Not checked: the register-port sweep of ``make fix-cfg-after-core-reset`` is outside sign-off's
bench runs, and the derivative's sign-off survivor 17 was not tried outside sign-off.
