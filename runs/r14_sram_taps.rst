r14: SRAM taps fed from early tree nets
=======================================

Run r14 rebuilds the base revision from the clock tree on r10's placement (``3_place.odb`` of commit 870103d, whose synthesis, floorplan and placement are unchanged since), with the flow of commit 216131f: the new SRAM taps, the repair of r13 with the shared rerouting code, and everything else as in r10. Tree, global route, trim, detailed routing, repair and finish ran on 7 threads in a work folder of their own (``make final FLOW_WORK=build/flow14``).

Cause
-----

The derived window puts each SRAM clock pin 0.5 to 1.2 ns ahead of the registers that feed and capture its macro (plan, SRAM clock lead). In r10 the tree hook hung each macro's clock buffer on the tree net whose nearest load lay within 600 um of the macro. The tree's mean arrival is about 2.05 ns at the slow corner, so the taps wanted nets near 1.15 ns, and the nets within reach of the macro columns were all later than that, since the builder's tree branches late near the columns. At the tree stage 13 of 16 buffers stayed outside their tolerance after eight rounds and were resized, and after routing 6 of 22 pins led by 0.030 to 0.483 ns.

A log line now gives, for each tap, its wanted arrival, the number of tree nets in reach and the earliest of them. Two trials from r10's placement, judged at the tree stage with ``scripts/clock_report.tcl``:

::

   trial                                               in window   skew (slow)   global route
   r10 as built                                        16 of 22    0.532 ns      overflow 0
   buffer beside its tree load, reach 600 um           not carried on: taps 0.08 to 0.63 ns late in round 0
   buffer beside its tree load, reach 3000 um          22 of 22    0.389 ns      overflow 3 on Metal5

With the whole die in reach, 730 or so tree nets qualified for each tap and the earliest arrived at 0.24 ns, so the search had early nets to choose from. The buffer stood beside the chosen net's load and drove the long wire to the macro itself. Its wire took the wide rule (longer than 200 um), and global routing kept an overflow of 1 in each of three Metal5 cells at x = 2,441 to 2,448 um, y = 518 to 547 um, the mouth of path B's palette channel, where the wide wires cross the macro columns' straps.

Fix
---

Each macro keeps its clock buffer beside its pins, so that the pins see a short wire and a clean edge, and that buffer is fed by a second buffer (``sg13g2_buf_16``, ``CLOCK_SRAM_FEED_BUFFER``) that stands beside the load of the chosen tree net. The feed wire keeps the default rule. The reach covers the die (``CLOCK_SRAM_REACH`` = 3000 um). The trim leaves the feed nets alone, and the clock report counts the feed buffers as taps.

The run
-------

::

   tree          16 of 16 taps within 0.14 ns of their aim after 3 rounds, none resized
                 (the earliest tree net in reach of each tap at 0.237 ns)
   global route  overflow 0
                 clock report (global-route estimate): 22 of 22 SRAM pins from 0.790 to 1.044 ns
                 ahead, skew 0.730 ns before the trim
   trim          16 leaves moved, registers from 1.862 to 2.278 ns (r10: 1.924 to 2.373)
   route         0 violations
   repair        16 SRAM outputs over 56 fF, 38 buffers for slew and capacitance, 379 nets
                 rerouted, 4 held clock nets laid again, 2 antenna rounds, 0 violations
                 flow's extraction after it: setup +0.394 ns (slow), hold +0.054 ns (fast)
   final, GDS    78,286 instances (fill aside): 4,349 antenna diodes, 3,038 clock buffers
                 and 467 clock inverters, 55% utilisation

Results
-------

``scripts/signoff_all.sh`` with ``--record`` on r14's database, after the work folder was put in place of ``build/flow``:

::

   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   19 of 19 items passed
   PASS  lvs, routing, drc, antenna, ir, rtl, equiv, gatesim, coverage, mutants ...
   SIGNOFF PASS scanout_lockstep-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock: 52 passed, 0 failed
   scan-shift: 25 passed, 0 failed
   reset-x: 28 passed, 0 failed

The floorplan check failed once in that run, because the work folder lacked the synthesis report that it reads (``synth_stat.txt``, which the copy of the first three stages had left out). With the report copied from r10's folder, whose synthesis r14 shares, it passed 14 of 14 on the same ``3_place.odb``. The four-state reset simulation of the routed netlist (``make reset-x-netlist``) passed 28 of 28.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless stated)
     - r10 and r13
     - r14
   * - SRAM clock pins in the lead window
     - 16 of 22 (0.030 to 0.483 ns for the six outside)
     - 22 of 22 (0.798 to 1.131 ns)
   * - Clock skew, slow, typical, fast
     - 0.590, 0.425, 0.344 ns
     - 0.589, 0.439, 0.369 ns
   * - Clock insertion delay
     - 2.508 ns
     - 2.535 ns
   * - Setup (sign-off)
     - +0.277 ns
     - +0.394 ns
   * - Hold, worst corner (sign-off)
     - +0.040 ns
     - +0.054 ns
   * - Sign-off
     - FAIL (r13 only on stale pending rows)
     - PASS

Skew at the slow corner stays 11 ps under its limit, as in r10, so the trim still decides it. Not checked here: whether a clean ``make signoff`` from a new checkout repeats r14 exactly, since r14 took its first three stages from r10's folder.
