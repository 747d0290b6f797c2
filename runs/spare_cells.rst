Spare cells at both levels
==========================

Release 1.2 puts clusters of spare cells into the base layers of both levels (doc/plan.rst, Spare
cells). The stage ``9_spares`` went in at commit 6c559f8. These are the layouts that decided its
settings and the top's hold repair around it. All runs used eight threads and the working build;
figures marked sign-off come from ``signoff run`` on the same layout.

First layouts with spares
-------------------------

The engine took its clusters without trouble. Its first routed layout with spares, which is also the
engine of release 1.2, had 27 clusters (7 at focus units, 18 on the grid, 2 added for reach), 702
cells and 66.1 um2, and its farthest cell lay 24.4 um from a cluster centroid. Its whole sign-off
(``signoff run signoff/ldpc_engine.toml --record``) gave SIGNOFF PASS with 28 checks, setup +95.2 ps
at SS, hold +6.4 ps at FF and 32.71 mW at peak, against +96.5 ps, +6.2 ps and 32.85 mW in release 1.1.
Equivalence, the RTL comparison, structure and LVS needed no entry for the spares.

The top's first layout with spares missed the reach by far:

::

    spares: 60 clusters, 1560 cells
    spare reach 47.8 um at (0.1, 131.4)

Its west end is the ingress region ``ingress_west``, whose group holds the ingress registers. The
three clusters whose sites lay inside the region were not in its group, so the legalizer pushed them
26.8 to 46.8 um east to the region's edge. There they stood where the ingress paths leave the region,
and the hold repair at placement put down 1,922 delay cells, against 1,064 in release 1.1 with almost
the same hold before repair (1,311 endpoints, -84.3 ps worst). The routed top had 2,705 hold cells,
over the release's bound of 2,500.

A site inside a region now puts its cluster into the region's group, and each cluster is set down
centred on its site. With that the top had 59 clusters, its farthest cell 24.8 um from a cluster, and
1,071 delay cells at placement.

Hold at the top
---------------

The top's routed hold ECO (``16_route_eco``) left +9.8 ps at FF in its own session, but the final
timing of the same layout read -2.3 ps, at ``llr_seq[9]`` into ``u_ingress.in_seq[9]``. The port
budgets count from the register nearest the mean clock arrival, which the constraints pick in each
session. The ECO's session, with both corners loaded, the test controls free and the constraints read
ahead of the extraction, picked ``u_budget.limit[0]`` (arrival 286.9 ps at FF), the final timing
``u_ingress.g_column[0].data_q[367]`` (274.8 ps), so the ECO saw the ingress pins launched 12 ps late.

We added a hold pass after the ECO, one stage for each mode (``16_route_hold_func``,
``16_route_hold_shift``), which reads the extraction before that mode's constraints. Run at FF alone
it took the layout to +7.0 ps in both modes in the flow, but sign-off's ``--only slack`` read +0.7 ps
at ``llr_seq[3]`` into ``u_ingress.in_seq[3]``, against the reference ``u_egress.g_entry[9].entry_q[17]``.
Sign-off's extraction puts the deep west end of the tree a little later against the mean than the
flow's does. A guard of 6 ps on the ingress pins' outside delay in the pass closed the gap but took
setup at SS from +15.0 ps to -2.9 ps at ``u_ingress.g_entry[1].data_q[133]``. That end's own hold was
+44 ps: each ingress pin forks to the three entries, and a delay cell ahead of the fork delays them
all. The pass at FF alone could not see setup at SS.

The pass now loads both corners, still with the extraction read first (its reference register launched
the ingress pins within 0.4 ps of the final timing's), and keeps 14 ps of setup while it pads the
ingress pins against the 6 ps guard.

================================  ============  ============  ============  ============  ==========
top layout                        flow setup    flow hold     sign-off      sign-off      hold cells
                                  SS, ps        FF, ps        setup, ps     hold, ps
================================  ============  ============  ============  ============  ==========
clusters pushed out of region     +13.8         +6.3                                    2,705
clusters in the region group      +27.7         -2.3                                    1,800
hold pass at FF alone             +15.0         +7.0          +16.7         +0.7          1,986
same, 6 ps ingress guard          -2.9          +10.1                                   2,149
both corners, guard, 14 ps setup  +15.1         +10.1         +18.7         +8.3          2,074
================================  ============  ============  ============  ============  ==========

Flow figures are the final timing's (``19_timing``, one mode and corner a session, worst of both
modes). Hold cells are those of the routed layout by ``make hold-cell-classes``.

The top's mutant check
----------------------

In release 1.1 the top's mutant check could not try its survivors for equivalence, since its
synthesis of the whole top was killed under shared memory. Run alone on this machine
(``signoff run signoff/ancud_ldpc.toml --only mutants``, 1,515 s), that synthesis peaked at 32.9 GB,
while a top layout took the rest of the 47 GB. The survivors were tried and four stayed (14, 26, 91
and 104). For the release run the machine got a swap file of 24 GB, so that the whole sign-off's
other checks can run beside that synthesis; the swap file is a setting of the machine, not of the
project.
