Top placed timing at the slow corner
====================================

The top is placed on the engine's abstract and timing model (``11_abstract``), with the
layout stages ``1_floorplan`` to ``9_place`` of ``flow/top`` and the same timing conditions
as the engine (SS, 5% OCV, 30 ps uncertainty, ideal clocks).

Cause and fix
-------------

The first placement, on an area-mode netlist of the first top RTL with eight engines, missed
by 741 ps. The path ran from ``u_release.last_record[1]`` to ``u_release.next_release[*]``
through 24 to 28 logic levels: the release tracker matched every record against its user's
next tag and picked by round robin in one cycle. The tracker was split into pick, grant and
update stages with a NEXT bit per record, and its Murphi cycle model was brought up to the
new pipeline.

With seven engines the ingress's first registers then sat about 130 um east of the west
pins, so the ``llr_*`` inputs missed. A region at the west end of the spine now holds the
ingress port registers and staging buffer, and every first register lies within 46 um of its
pin. That left one round trip of 69.9 ps between the staging buffer and the dispatcher::

    u_ingress.read_ptr -> head header mux -> u_dispatch pop (OR5, 144 ps)
        -> count_next -> ready_port / ready_q              slack -69.9 ps

The dispatcher now keeps a registered copy of the buffer's head and chooses between the head
and the entry behind it, so the pop crosses the spine once. The core reset is also copied
per unit, since one register had 552 loads across the spine.

Runs
----

=====================================  =======  ========  =================================
run                                    WNS ps   TNS ps    worst path
=====================================  =======  ========  =================================
first RTL, eight engines               -741     -80,600   release tracker, 28 levels
tracker re-pipelined, eight engines    -88.2    -1,700    drop counter; ``llr_*`` inputs
seven engines                          -107.5   -4,300    ``llr_valid`` input port
ingress region at the west pins        -69.9    -181      staging buffer to dispatcher pop
registered head copy (1c2194c)         +100.1   0         met
=====================================  =======  ========  =================================

The last run is ``make place-top`` on commit 1c2194c, die 560.7 x 281.3 um (1.993:1),
15,048 cells of the top's own at synthesis. Global routing of the placed top ends with no
overflow; before rip-up the spine overflowed horizontally in 5,106 gcells, which shows that
every east-west signal of the top shares the 40.5 um spine.

Not checked: hold, the fast corner, clock trees, and paths inside the engines (the top times
against the engine's model only; flat timing across the levels follows the routed engine).
