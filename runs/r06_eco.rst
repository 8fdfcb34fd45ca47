r06: repair on the routed database
==================================

``make eco`` (``flow/eco.tcl``) reads r05's ``6_final.odb`` with the parasitics that r05's sign-off run extracted, holds every clock cell in place, repairs slew, capacitance and fanout with 15% margins and hold with a 0.05 ns margin, legalises, takes out the wires of every net whose pins changed or moved (289 nets), and routes them again from an incremental global route. The result is the variant ``eco`` (``build/flow/results/.../eco``), finished and streamed by the flow's own final and GDS steps. The stage took 37 minutes on 6 threads.

::

   repair_design:  15 slew, 5 fanout and 51 capacitance violations at the margins; 26 buffers in 71 nets
   repair_timing:  41 endpoints with hold violations; 40 hold buffers, worst hold -0.019 to +0.051 ns
   detailed_route: 644 violations after the first pass, none at the end; no antenna violation

``signoff run -D rev=eco --only placement,antenna,electrical,parasitics,slack,clocks,routing``:

::

   PASS  placement, antenna
   PASS  slack        every hold and setup item
   FAIL  electrical   capacitance/func/slow: 9 pins over; worst u_fetch_a/base_data[7]$_DFF_P_/Q 329.3 fF (at most 300),
                      u_lanes_b/u_palette_tt_1/u_macro/A_DOUT[22] 78.15 fF (at most 64); typical 2 pins; slew met
   FAIL  parasitics   clock_trunk_net_4, clock_trunk_net_2 have no or partial parasitics (unrouted or open?)

The slack figures rest on a trunk without its parasitics, so they are optimistic for the registers below those two nets. The repair closed hold and slew and cut the capacitance misses from 23 to 9, but it left two nets of the clock trunk partly unrouted. A first attempt without holding the clock cells gave the same two nets, so moved cells are not the cause. The likely cause is that the routed database carries no route guides for the nets that the ECO did not touch, so the detailed router cannot lay again a trunk wire that it rips up while clearing the new cells' violations. This variant is therefore not used, and the base revision of r05 stays the one that is signed off.

The cause named above was wrong. r07's routed database keeps the route guides (74,593 of its 74,801 nets carry them, ``clock_trunk_net_2`` 14), and a first try of the repair on r07 again left two trunk nets (``clock_trunk_net_1`` and ``clock_trunk_net_2``) partly open with every guide in place. The router rewrites the trunk's wide wires when it clears the new cells around them, and reports no violation for what it leaves open. ``flow/eco.tcl`` now writes the trunk's wires as FIXED for the routing, which the router does not rip (run r08).
