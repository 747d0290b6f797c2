Trial synthesis and the engine count
====================================

We synthesized both levels flat with the LVT libraries at SS, registers kept by name and
polarity (``make synth``), and counted cells by unit in a second build with the units kept
(``make synth-units``, whose totals lie 2% to 6% above the flat netlists). The counts below
are of the engine committed with its placed timing closure (505cfc5) and the top of
commit 1c2194c.

===========================  ===========  ===========  =========
level                        cells        flops        plan
===========================  ===========  ===========  =========
``ldpc_engine``              30,052       7,130        26,000
``ancud_ldpc``, its own      15,048       6,478        15,000
===========================  ===========  ===========  =========

====================  =====================  ===========
engine unit           cells (units build)    plan
====================  =====================  ===========
``eng_lane`` x 81     18,071 (223 each)      11,500
``eng_shifter``       4,683                  5,200
``eng_sched``         4,351 (tables incl.)   5,000
``eng_load``          916                    2,000
``eng_drain``         345                    (with load)
``eng_syndrome``      457                    800
rest                  1,724                  1,500
====================  =====================  ===========

The lanes are over their budget because each keeps 53 flops, and every flop in this kit
brings an inverter: the scan flops have only an inverted output while the registers keep
their polarity (6,486 INVx1 against 6,841 flops in the r7 netlist).

Engine count
------------

The sizing rule takes the count from 6 to 8 whose total comes nearest 223,000 cells:

=======  ===========================  ==========
count    total cells                  from 223k
=======  ===========================  ==========
6        6 x 30,052 + 15,048          -27,640
7        7 x 30,052 + 15,048          +2,412
8        8 x 30,052 + 15,048          +32,464
=======  ===========================  ==========

We set ``ENGINES = 7``. The rule already gave seven at the first count (28,715 cells an
engine), and the timing closure only moved it further from eight. The die stays sized for
eight engines and the eighth slot holds the top's east-end logic.

Seven engines carry less than the uplink case: at 1,089 cycles a codeword at rate 5/6 with
eight iterations (bench run ``test=r56``, including the confirming sweep) that is
6.43 M codewords/s against about 7.1 M.

The count was later set to eight, and the rule dropped, for the uplink case (run record Engine
count set to eight).
