Hand-off views of both levels
=============================

``make handoff`` collects what chip integration takes from this repository into
``build/handoff``, one folder a level and a manifest, and ``make handoff-timing`` times
each level again from that folder alone. We ran both on the databases of the two whole
sign-off runs of record: the engine's (``build/signoff/ldpc_engine``, SIGNOFF PASS, report
of 15:43 UTC) and the top's (``build/signoff/ancud_ldpc``, FAIL on slack and ir, report of
17:03 UTC).

What the folder holds
---------------------

========================================  ==========================================================
file (each level)                         source
========================================  ==========================================================
``NAME.gds``                              the GDS that sign-off read; the top's has the engines merged
``NAME.lef``                              the engine's view LEF; the top's from ``flow/top/20_views.tcl``
``NAME_SS.lib``, ``_TT``, ``_FF``         the engine's views that the top's sign-off read; the top's
                                          from ``flow/top/20_views.tcl``, one session a corner
``NAME.v``, ``NAME.pg.v``                 written from the routed DEF, without and with supply pins
``NAME.spef``                             the sign-off run's own extraction (the same at every corner)
``NAME.MODE.CORNER.sdc``                  ``func`` and ``shift`` at SS, TT and FF
``NAME.toml``, ``NAME.limits.toml``       copies of the sign-off configurations
``kit/asap7sc7p5t_SEQ_*.lib``             the kit's sequential cells, clock-gate arc condition removed
``timing_check.txt``, ``manifest.json``   the comparison below, and every file's checksum and source
========================================  ==========================================================

The handoff reruns neither layout nor sign-off. It first checks that every input that each
sign-off report hashed still has that content, and stops otherwise. The top's abstract
carries its 696 pins, the VDD and VSS pins with the M9 straps added to the grid's edge pins
(12 straps of VDD and 10 of VSS), and obstructions on every layer over the whole die. The
engine's carries VDD and VSS on M6. The top's GDS was read with KLayout: one top cell,
eight instances of ``ldpc_engine`` with 434,481 shapes of its own, and only the two register
files empty, since the kit has no layout for them.

How this run went
-----------------

The first ``make handoff`` passed the currency check at 18:49 UTC and wrote the copies, the
netlists and the top's views from the signed-off databases by 18:50. At 18:53 the top was
rebuilt with the hold ECO, and the testbench changed in the tree, so every later run stops
at the check::

    FAIL handoff: the databases are not the ones signed off:
      tb/tb_ancud_ldpc.sv (changed since build/signoff/ldpc_engine/report.json)
      build/pd/top/final.def (changed since build/signoff/ancud_ldpc/report.json)
      build/pd/top/final.gds (changed since build/signoff/ancud_ldpc/report.json)

We finished the folder from its own files: the kit copies and the constraints with ``make
-o build/handoff_work/signoff.key -o build/handoff_work/netlists.key -o
build/handoff_work/views.key`` on the folder's files, then ``make handoff-timing`` and the
manifest, whose ``target`` says so. The top's GDS in the folder has the checksum that the
top's report gives for ``build/pd/top/final.gds`` (``e947a20d``), and both netlists hold
the same lines as the netlists that sign-off wrote from the DEF, in another pin order.
After the next whole sign-off, a plain ``make handoff`` rebuilds everything.

Timing from the folder alone
----------------------------

Each level is read in one session a mode and corner from the folder and the kit's LEF and
Liberty: the netlist without supplies, the SPEF, the SDC of that mode and corner and, for
the top, the engine's LEF and view. Every loaded driver was annotated in all 12 sessions.
The tolerance is 0.1 ps.

==================  ================  ================  ================  ================
figure              engine sign-off   engine handoff    top sign-off      top handoff
==================  ================  ================  ================  ================
setup, func SS      +55.294 ps        +55.294 ps        +12.605 ps        +12.605 ps
setup, func TT      +124.002 ps       +124.002 ps       +107.000 ps       +107.000 ps
setup, func FF      +157.671 ps       +157.671 ps       +155.363 ps       +155.363 ps
setup, shift SS     +4705.295 ps      +4705.295 ps      +450.824 ps       +450.824 ps
setup, shift TT     +4774.002 ps      +4774.002 ps      +607.930 ps       +607.930 ps
setup, shift FF     +4807.672 ps      +4807.671 ps      +695.350 ps       +695.350 ps
hold, func SS       +21.712 ps        +21.712 ps        +15.906 ps        +15.906 ps
hold, func TT       +15.033 ps        +15.033 ps        +6.601 ps         +6.601 ps
hold, func FF       +6.840 ps         +6.840 ps         -1.018 ps         -1.018 ps
hold, shift SS      +21.712 ps        +21.712 ps        +15.906 ps        +15.906 ps
hold, shift TT      +15.033 ps        +15.033 ps        +6.601 ps         +6.601 ps
hold, shift FF      +6.840 ps         +6.840 ps         -1.018 ps         -1.018 ps
==================  ================  ================  ================  ================

All 24 figures agree within 0.001 ps, so the top's setup_slack_ns (+12.605 ps) and
hold_slack_ns (-1.018 ps) come back from the handed-off files.

Three things had to be matched first:

- The constraints choose the register nearest the mean clock arrival as the reference of
  the port budgets, and near-ties are common. Sign-off chose different registers at each
  corner (``u_ingress.g_entry[0].data_q[316]`` for clk_core at SS,
  ``u_ingress.g_column[2].data_q[224]`` at TT), so we write one SDC a mode and corner.
  Two such registers at SS had the same mean but late arrivals 1.9 ps apart.
- The layout tool's timer read the top at func SS, on the same netlist, SPEF and reference
  register, as +12.634 ps setup and +15.941 ps hold, against +12.605 and +15.906 ps. Its
  arrival procedure then chose ``u_ingress.g_column[2].data_q[245]``, which gave +14.570 ps.
  The constraints are therefore written, and the timing read, in the open timer that
  sign-off runs.
- The kit's clock gates state their clock arc only when ENA or SE is high, so with the scan
  enable held at 1 the timer passes no rising edge and the registers behind every gate go
  unclocked in shift mode. Sign-off times with a copy of the library without that
  condition. With the kit's own library, the engine's shift figures missed by up to
  +6.425 ps (hold at SS) and -2.197 ps (setup at SS), and the constraints chose other
  reference registers in shift mode. The handoff carries the copies under ``kit/``.

Bad inputs
----------

``make handoff-timing-fault`` checks two copies of the folder with the top's SPEF spoilt,
and both failed, as they must:

- ``resistance``, every resistance 10% higher: all 12 figures missed, setup at func SS
  +10.175 ps against +12.605 and hold at FF -1.816 ps against -1.018.
- ``flow``, the flow's ``build/pd/top/final.spef``, which is now that of the ECO layout:
  498 loaded drivers without parasitics and 246 in part, in every session.

``make handoff-gds-fault`` gives the engine's GDS as the top's, and the GDS check refused
it (top cell ``ldpc_engine``, no instance of the engine). The currency check refused the
stale sign-off runs as shown above.

Not checked
-----------

- The top's timing views were written but not compared with flat timing or with sign-off,
  and the layout tool warned that its model leaves out path exceptions with ``-to`` (the
  crossings' hold cuts), so the model may be tighter than the design.
- Both abstracts block every layer over the whole block, pins included, as the engine's
  always did. An integrator must take the pins out of the obstructions, as
  ``flow/top/engine_abstract.tcl`` does for the engine. No placement or routing trial was
  made with the top's LEF.
- The netlists leave out fill and taps, so an LVS of the GDS against them must ignore
  those cells. The register files stay empty in the GDS.
- The check reads the register files' views from the kit, not the project's copies without
  power groups. The engine's figures agree, so their timing is the same.
