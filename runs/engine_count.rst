Engine count set to eight
=========================

The array had seven engines, the count that the plan's sizing rule gave for an engine of
30,052 cells (run record Trial synthesis and the engine count). At the bench's 1,089 cycles a
rate-5/6 codeword at eight iterations, seven engines carried 6.43 M codewords/s against the
7.12 M of the uplink case, 9.7% short. The die is laid out for eight engines whatever the
count, so leaving out the eighth engine saved no area. The review of the change to seven
engines (design review record, R1) showed the case.

We set ``ENGINES`` to 8 in commit e8571bb and dropped the rule. Nothing else in the RTL
changed. With no free slot the top's flow makes no east-end region, and the egress, the
register port, the crossings and status are placed on the spine with the rest of the top.

The top was synthesized again at eight engines (``make synth``), and we ran the top-level bench
on commit 233dd3a, whose RTL is that of e8571bb::

    signoff run signoff/ancud_ldpc.toml --only lock,design,bench --out build/signoff/bench_top8

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 17 s
    PASS  bench        15 of 15 items passed, 116 s
    figures: ... bench_r56_iteration_cycles=123 bench_r56_codeword_cycles=1089
      bench_r56_sweep_cycles=105 bench_engines=8 bench_r56_codewords_per_second=7.3462e+06

The bench reads the engine count from ``CONFIG`` and takes the cost of a codeword over whole
rounds of eight deliveries. All eleven runs pass.

==============================================  ==================  ==================
item                                            seven engines       eight engines
==============================================  ==================  ==================
top's own cells, synthesis                      15,048 (1c2194c)    15,343 (e8571bb)
top's own flops, synthesis                      6,478               6,553
cells in all, engine of 30,052 cells            225,412             255,759
against the estimate of 223,000                 +1.1%               +14.7%
register files                                  154                 176
register-file power at peak                     135.8 mW            155.2 mW
rate 5/6, cycles a codeword at limit 8          1,089 (d04a59f)     1,089 (233dd3a)
rate 5/6, codewords per second                  6,427,915           7,346,189
against 7.12 M                                  -9.7%               +3.2%
rate 1/2, codewords per second                  not recorded        4,651,162
load, drain and change of slot, cycles          0                   0
==============================================  ==================  ==================

The seven-engine bench figures are those of commit d04a59f. Register-file power is the
specification's 0.8 mW for each 64x64 and 1.1 mW for each 128x64 macro, by count, and no power
check has been run.

Not run for this record: the top's placement and both floorplan checks at eight engines,
mutants, coverage, the four-state bench, the engine-level bench and the equivalence of the new
top netlist. The placed figures of the top in the specification and the README are those of
the seven-engine top.
