Drop maps at 1.25 times the peak, before the checkerboard bumps
===============================================================

We drew the static drop of each rail at both levels from the voltage files of the two whole
sign-off runs of record: the engine on the layout of commit 0f76b3e and the top on the layout of
commit 6f71336, which still has the bump columns of alternating nets. ``make ir-maps`` runs
``scripts/ir_map.py`` on ``build/signoff/ldpc_engine`` and ``build/signoff/ancud_ldpc`` and
writes one picture a rail and level into ``doc/images``::

    make ir-maps IR_MAP_ENGINE_RUN="layout 0f76b3e" IR_MAP_TOP_RUN="layout 6f71336" IR_MAP_TOP_TAG=_before

Sign-off computes the drop at its typical corner (TT, 0.7 V), with the power of the bench run
``test=workload`` in mode ``func``, which is the peak workload: every engine decoding rate-1/2
codewords back to back with no early stop, ingress at full rate, and 0.8 mW and 1.1 mW on each
register file. The ideal sources hold their nets at 0.7 V and 0 V, and the grid is a linear
resistor network, so at 1.25 times the power every current, and with it every node's drop from
its source, is 1.25 times larger. The script multiplies each node's drop by 1.25 and takes
percentages of 0.7 V. Before that it checks that the worst node of each file equals the drop that
the run's ``report.json`` states, so that a map can only come from the run that was judged.

The top's voltage file has one node an engine, the terminal that ties all of the engine's M6 pins
together and carries its current, so the top's picture paints each engine with that node's drop.
The sum at the worst engine is the top's drop at that node plus the engine's own worst drop.

Figures
-------

=====================  =============  ================  ===============================
rail and level         at peak        at 1.25 x peak    worst node
=====================  =============  ================  ===============================
engine, VDD            2.26 mV        2.82 mV, 0.40%    ``_48396_`` (62.1, 58.1)
engine, VSS            3.17 mV        3.97 mV, 0.57%    ``clkbuf_0_clk_core`` (62.2, 58.3)
top, VDD               8.66 mV        10.82 mV, 1.55%   engine 5 (351.2, 76.3)
top, VSS               11.88 mV       14.85 mV, 2.12%   engine 7 (492.9, 75.6)
sum at engine 5, VDD   10.92 mV       13.64 mV, 1.95%   within 3% (21.0 mV)
sum at engine 7, VSS   15.05 mV       18.82 mV, 2.69%   within 3% (21.0 mV)
=====================  =============  ================  ===============================

The worst node of the top on each rail is an engine, so the sums equal the totals of
``make ir-budget``. The top's own share at 1.25 times the peak still fails on VSS (2.12% against
1.75%), as signoff/pending states. The pictures of the top are named ``_before``, and the run of
the checkerboard grid will add its own.

Bad inputs
----------

``make ir-maps-fault`` makes five copies of the engine's run, each with one file missing or
spoilt, and runs the script on each. Every one must fail with its own message, and all did::

    missing_map: FAIL ir:map cannot read build/ir_maps/fault/missing_map/ir/VSS.voltage.csv: No such file or directory
    unparsed_line: FAIL ir:map build/ir_maps/fault/unparsed_line/ir/VSS.voltage.csv:1001: unparsed line 'u_bad,VSS,M1,1.0,2.0,n/a'
    empty_map: FAIL ir:map build/ir_maps/fault/empty_map/ir/VSS.voltage.csv: no voltage in the file
    no_supply: FAIL ir:map build/ir_maps/fault/no_supply/ir/VSS.log: no single net and supply voltage
    other_run: FAIL ir:map VSS: worst drop in the voltage file 0.9069% is not the report's 0.45343%

Not checked: the top's analysis ties each engine's pins to one node, so its map shows no drop
across an engine, and the engine's own map holds its pins at ideal supplies. The sum adds the
two and so treats the engine's pins as being at one voltage, which the layout does not make
exact.
