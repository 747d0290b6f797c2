Register access in the first cycle after a register-port reset
==============================================================

The first full run of the testbench (``signoff run signoff/ancud_ldpc.toml --only bench``)
passed ten of its eleven runs. ``test=cfg_reset`` failed::

    BENCH FAIL [cfg_reset] cycle 7215 (7215.370 ns): an access in the first cycle after
    a register port reset got no cfg_ack

A probe showed that a request raised 0 to 6 ``clk_cfg`` cycles after ``rst_cfg_n`` rose was
never acknowledged while it stayed high, and one raised 7 cycles or later was served.

Cause. The register port ignores a request that was already high across its reset until it
has seen ``cfg_req`` low. The flag that records the low level was held clear by the
stretched logic reset, so a low level seen during the synchronizer stages and the four-cycle
hold was lost, and a request raised just after the pin rose counted as one left over from
before the reset.

Fix. The flag is cleared only in the first cycle of the port reset, and any low level of
``cfg_req`` after that sets it, during the reset or after it. A request held high through
the whole reset is still ignored until it falls. The same pattern was looked for in the
status crossing of the core domain and is not there.

=================  ============  ============
run                before        after
=================  ============  ============
bench runs passed  10 of 11      11 of 11
=================  ============  ============
