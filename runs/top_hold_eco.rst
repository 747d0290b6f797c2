Top: hold ECO on the routed layout
==================================

The top's whole sign-off on the layout of commit 6f71336 missed hold at FF by 1.0 ps at one
scan input, in both modes. The flow's own extraction and flat timing read the same endpoint
0.028 ps short, so the last hold repair, made on the global routes, had left no margin for the
gap between the two extractions.

::

    FAIL  slack
            fail hold/func/FF: -0.001018 ns (at least 0), u_ingress.broadcast_data[252]$_DFF_P_/QN to
                 u_ingress.g_entry[0].data_q[146]$_DFF_P_/SI; 1 of 16492 endpoints miss, by 0.001018 ns in all
            fail hold/shift/FF: -0.001018 ns (at least 0), ... 1 of 16532 endpoints miss


Fix
---

A stage after routing, ``flow/top/16_route_eco.tcl``, repairs hold on the extracted layout. It
extracts, repairs hold at FF to a margin of 3 ps, locks every placed cell while the new delay
cells are legalised, routes the nets of the new cells again, and extracts once more. The margin
is three times the measured gap between the flow's figure and sign-off's (1.0 ps). The engine
keeps its own margin, since its hold inside the top reads a few ps worse in flat timing than alone.

On the checkerboard layout (commit d6c0d52) the stage found four endpoints under the margin, all
scan inputs of ``u_ingress.g_entry[0]``, and inserted 247 delay cells with 224 resized cells on
the way. The router ended with 0 violations.

==========================================  ==========  ==========
figure                                      before ECO  after ECO
==========================================  ==========  ==========
hold at FF, flow's extraction               -0.038 ps   +3.325 ps
setup at SS, flow's extraction              +13.8 ps    +13.8 ps
hold at FF, flat timing (make flat-timing)              +3.325 ps
setup at SS, flat timing                                +15.1 ps
hold at FF, sign-off (--only slack)                     +2.8 ps
setup at SS, sign-off                                   +12.4 ps
==========================================  ==========  ==========

The gap between the flow's hold and sign-off's is now 0.5 ps, inside the margin. The count of
delay cells is far above the four endpoints. We did not trace which paths took them; repair
works on every corner the session holds and pads a shared driver's branches one by one.
