r04 and r05: the frozen RTL to GDS
==================================

Both runs start from a clean synthesis of commit 06bd796, the RTL that this record freezes. Synthesis, floorplan and placement are shared, and the outline is the one fixed in ``doc/plan.rst``. Run r04 stopped at global route. Run r05 repeated the stages from the clock tree with the changes that r04 and the routed trial of r03 called for, and reached the GDS. Each ran with 8 threads from the make stages of commit b7e5cd4 (r04) and commit 822a47d (r05).

Synthesis and placement
-----------------------

::

   die: cells 969588 um2, macros 1486170 um2, core 2830.1 x 1890.0 um, die 2850.1 x 1910.0 um, utilisation 45.9%
   scan chains by flops: 0:1432 1:1432 2:1431 3:1431 4:1431 5:1431 6:1431 7:1431 (93 clk_reg flops behind the lockup latch on chain 0)
   Design area 2727729 um^2 51% utilization    (after placement)

r04: global route overflow
--------------------------

The tree was built with the SRAM taps looking up to 800 um for an early net. Global routing ended after 30 extra rounds with an overflow of 91 (Metal3 21, Metal4 11, Metal5 59), all of it at the mouths of path B's palette and queue channels (x = 2,420 to 2,485 um, y = 290 to 590 um), where clock leaf nets, palette outputs and queue data cross into the channels on the horizontal layers. The stage stopped with ``GRT-0116``.

r05: changes
------------

* Clock nets: the tree builder gave the roots of the gated trees 16 or 32 buffers, and the tap hook moved several clock gates onto one net in the same round. The hook now splits every tree net over 8 loads by place behind buffers of the driver's kind (24 buffers), and moves a gate or SRAM tap only onto a net with room.
* SRAM taps look up to 600 um instead of 800 um.
* Repair at global route keeps 30% from the slew and capacitance limits, and reads the kit's fanout limit of 8 from a ``set_max_fanout`` in the hook before global routing.
* Hold margin 0.1 ns and setup margin 0.1 ns in every repair.
* Global-route reserves of 0.6, 0.3, 0.1 and 0 on Metal2 to Metal5. A first global route of r05 with 0.35 on Metal3 and 0.05 on Metal5 ended with an overflow of 4 at the same channel mouths.

r05: clock tree
---------------

``scripts/clock_report.tcl`` on ``4_cts.odb``, placement parasitics:

::

   PASS insertion/clk_core/slow: 2.569 ns at u_reg_file/hsync_end[1]$_DFF_PN0_/CLK, limit 3.00, 11380 pins
   FAIL skew/clk_core/slow: 0.656 ns over 11358 registers (mean 2.193), limit 0.60
   PASS skew/clk_core/typ: 0.439 ns over 11358 registers (mean 1.443), limit 0.60
   PASS skew/clk_core/fast: 0.344 ns over 11358 registers (mean 1.020), limit 0.60

The skew at the slow corner is 0.05 ns over the plan's limit. With the fanout rule, 53 of 77 clock gates kept a net outside the 0.045 ns tolerance of the hook (37 before), so the gated registers spread further about the mean. Of the 22 SRAM clock pins, 10 lead their registers by 0.3 to 0.4 ns, 10 by 0.403 to 0.431 ns, and the two pins of path B's base FIFO 0 trail them by 0.038 ns. The tree step inserted 1,368 hold buffers at the 0.1 ns margin.

r05: global route
-----------------

::

   Total          3426171        586350           17.11%             0 /  0 /  0
   Inserted 291 buffers in 278 nets, resized 29 instances     (repair_design at 30% margins)
   Inserted 124 hold buffers
   setup worst slack +0.195 ns, hold worst slack +0.065 ns, TNS 0

r05: detailed route and GDS
---------------------------

The route stage, global and detailed, took 66 minutes on 8 threads. The first pass of detailed routing ended at 16,776 violations (against 5,741 in the routed trial of r03, whose reserves were higher), and the router converged to none. The antenna check then found 16 violations, 16 diodes were inserted, and the second routing ended with none. The final stage and GDS took 11 minutes. The flow's own final report gives setup +0.328 ns and hold -0.029 ns (9 endpoints) with both corners in one session, 78,696 instances (4,336 antenna diodes, 2,994 clock buffers, 7,948 repair buffers, 11,451 flops, 16 macros) and 55% utilisation.

r05: sign-off
-------------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` on the finished stages, that is ``signoff run`` in full with ``--record``, then the project's own checks (``scripts/signoff_all.sh``). The checks that had ended when this record was written:

::

   PASS  lock, design, size, bench, coverage, structure, equiv, crossings, mutants, antenna, gatesim,
         placement, power, grid, parasitics, corners, macros, exceptions, constrained, sdc, routing,
         ir, rtl, lvs
   FAIL  electrical   11 of 19 items passed
         slew/func/slow: 1 pin over; u_lanes_b/u_palette_tt_0/u_macro/A_DIN[3] 0.7718 ns (at most 0.5952)
         capacitance/func/slow: 23 pins over; worst u_signature_a/u_queue/u_macro/A_DOUT[63] 104.4 fF (at most 64),
           u_fetch_a/base_data[7]$_DFF_P_/Q 331.8 fF (at most 300); typ 15 pins, fast 6 pins
   FAIL  slack        37 of 39 items passed
         hold/func/fast: -0.019 ns, u_fetch_a/g_base_slot[4].data[12] to base_write_data[12]; 6 of 23,747 endpoints
   FAIL  clocks       15 of 16 items passed
         port_skew/func/slow/clk_core: 0.557 ns (at most 0.5), pix_data[1] at 2.783 ns, mean 2.225; 10 of 411 port registers

Setup is met in both modes at every corner. IR drop is 0.14% on VDD and 0.18% on VSS with the feed points at the assumed 150 um TopMetal2 straps. The ``rtl`` check rests on 20,000 random cycles for 117 of 38,213 compare points (blend sums in path A's lanes), and the ``equiv`` check compared with ``scan_en`` held at 0.

Against the routed trial of r03, the slow-corner slew misses fell from 104 to 1, the capacitance misses from 40 to 23, the fanout misses from 15 to none, and the clock slew miss is gone. The remaining capacitance misses are SRAM outputs whose capture flop sits across a channel, and the remaining hold misses are in path A's staging at the fast corner.

DRC was still running when this record was written. The kit deck runs in parts, one thread apiece, on the 2.85 x 1.91 mm layout with its 640,000 fill cells. Four parts of the maximum rule set and the front-end and well parts had ended with 0 errors each (their logs and reports in ``build/signoff/full/drc``), while the remaining two parts of the maximum rule set had run for over two hours. The run's verdict and ``runs/signoff.csv`` come at its end, so neither is in this record.

The project's own checks that ``make signoff`` runs after the sign-off run were run by hand on the same database, since the sign-off run had not ended. ``scripts/clock_report.tcl`` with the flow's extraction (``6_final.spef``):

::

   PASS insertion/clk_core/slow: 2.689 ns at pix_data[5]$_DFF_PN0_/CLK, limit 3.00, 11380 pins
   FAIL skew/clk_core/slow: 0.819 ns over 11358 registers (mean 2.173), limit 0.60
   FAIL skew/clk_core/typ: 0.621 ns over 11358 registers (mean 1.451), limit 0.60
   PASS skew/clk_core/fast: 0.511 ns over 11358 registers (mean 1.046), limit 0.60
   FAIL ports/pixel/slow: 51 registers, 0.337 ns from their mean 2.352 and 0.516 from the clk_core mean 2.173, limit 0.50

The skew is 0.16 ns worse than on placement parasitics after the tree, and the pixel port registers at the east edge are the latest sinks. Of the 22 SRAM clock pins, 6 lead their registers by 0.3 to 0.4 ns; the others range from -0.113 ns (path B's base FIFO 0) to 0.509 ns. The scan shift simulation on the routed netlist (``scripts/scan_shift/run.py --odb 6_final.odb``) passed 25 of 25 checks, and failed 4 of 25 with scan_in 1 and 2 exchanged, as it must. The reset-x simulation, the proof and the floorplan check passed in ``.ci/run`` on a clean clone of commit 822a47d.

r05's build folder was gone when work resumed, with the sign-off run unfinished in it, so r05 has no verdict and no line in ``runs/signoff.csv``. Run r07 built the same commit's flow again and ran the sign-off to its end (:doc:`r07_rebuild`).
