r08: repair on r07's routed database
====================================

``make eco`` reads r07's ``6_final.odb`` with the parasitics that r07's full sign-off run extracted (``build/signoff/full/parasitics``), repairs it in place with the clock cells held, routes the changed nets again, and streams the result as a variant of its own (6 threads). Each try was judged by ``signoff run -D rev=VARIANT --only placement,antenna,electrical,parasitics,slack,clocks,routing``, which leaves the function, layout deck and power checks out.

Against r07 (base), sign-off had found: hold -0.167 ns (slow), -0.092 (typical), -0.082 (fast, 22 endpoints); 2 slew and 8 capacitance pins over at the slow corner; one register clock pin at 353 ps against 150; the port registers 0.534 ns from their mean (22 of 411).

Try a: repair and capacitance buffers, port leaves lifted
---------------------------------------------------------

``flow/eco.tcl`` of r06 with two steps added: each leaf buffer of a port register more than 0.4 ns after the port mean hung one stage higher, and each pin still over its capacitance limit after ``repair_design`` given a buffer beside it (8 pins).

::

   repair_design 17 slew, 4 fanout, 29 capacitance violations; 5 buffers; 110 hold buffers; 562 nets routed again
   electrical   capacitance met at every corner; slew 2 SRAM inputs at 0.613 and 0.603 ns (at most 0.595)
   parasitics   FAIL: clock_trunk_net_1 and clock_trunk_net_2 partly open
   slack        hold -0.152 ns at the fast corner, 12 endpoints, pix_data_1[13] to pix_data[13]
   clocks       clock pin slew 353 ps (unchanged); port registers 0.752 ns (2 of 411, pix_data[13] at 2.911 ns)

The lift brought 20 of the 22 late port registers inside, but made ``pix_data[13]`` later. Its own leaf was not moved (it was the only load of its parent); the likely cause is that the three leaves lifted beside it loaded the net above its branch with three wires of over 300 um. The trunk came out open as in r06, although the database keeps its route guides (see the note in :doc:`r06_eco`).

Try c: trunk wires held, pins over limits buffered (commit cfa9218)
-------------------------------------------------------------------

The trunk nets' wires are written as FIXED while the router runs and as ROUTED after it; register clock pins over 0.15 ns of slew get a clock buffer; slew violators are buffered like the capacitance ones; a leaf is lifted only when the net above lies within 300 um, and a parent left without a load is taken out.

::

   6 trunk nets keep their wires; 2 register clock pins buffered; 10 pins buffered; 1 leaf lifted;
   97 hold buffers; 540 nets routed again; detailed route 0 violations after two antenna rounds
   parasitics   PASS
   electrical   capacitance met; slew 2 SRAM inputs at 0.602 and 0.5957 ns (at most 0.5952)
   slack        hold -0.026 ns at the fast corner, 15 endpoints, pix_data[18] to pix_data[22] (scan path)
   clocks       clock pin slew met; port registers 0.615 ns (4 of 411, pix_data[19] at 2.853 ns)

Holding the trunk closed the open nets, and the clock pin buffers closed the slew. The four pixel leaves stood 302 to 362 um from the net above and stayed; which leaf was lifted is not in the log. The port spread grew, with hold misses between pixel registers on the scan path, and the cause was not found.

Try d: the pixel leaves lifted from 400 um
------------------------------------------

The same with the lift allowed up to 400 um, so that the four pixel leaves and the parent left with one load went too (5 leaves lifted). It stopped at the end of its third routing pass with a Tcl error (``wrong # args`` for ``foreach``, reported at the script's ``design_is_routed`` line), whose cause was not found, and it was not judged.

Try e: no lift, SRAM inputs buffered from 0.5 ns (the variant ``eco``)
---------------------------------------------------------------------

The lift is gone, since it made the pixel registers later or could not be placed. SRAM inputs over 0.5 ns of slew at the slow corner (their limit is 0.595 ns) are buffered with the pins over their limits. It ran with the lift still in the script and set off (``ECO_PORT_TARGET=9``, no leaf lifted); the lift was then taken out, so ``flow/eco.tcl`` of commit 88dfdc3 takes the same steps. Its results folder was renamed from ``eco_e`` to ``eco``, the variant that ``make eco`` writes.

::

   2 register clock pins buffered; 21 pins buffered (slew, capacitance, SRAM inputs); repair_design
   5 buffers and 2 resized; 91 hold buffers; 655 nets routed again; 6 trunk nets kept;
   detailed route 1,437 violations after the first pass, 0 after the fourth; an antenna round of
   8 violations and 14 diodes; a second round found none, and the router still ran once more
   (the loop reads repair_antennas' result as work done); 43 minutes to GDS

``signoff run -D rev=eco`` in full, with ``--record`` (``runs/signoff.csv``, rows ``scanout_lockstep-eco``):

::

   SIGNOFF FAIL scanout_lockstep-eco (not signed off): 27 passed; failed: slack, clocks;
   not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock, design, size, bench, coverage, structure, equiv, crossings, placement, mutants, antenna, gatesim,
         grid, parasitics, electrical, macros, corners, constrained, exceptions, power, sdc, routing, ir, rtl, lvs,
         drc (main rules), goals
   FAIL  slack    hold/fast: -0.017 ns, axi_a_rdata[33] to u_fetch_a/beat_data[33]; 10 of 23,747 endpoints
   FAIL  clocks   port_skew/slow/clk_core: 0.507 ns (at most 0.5), pix_data[12] at 2.742 ns, mean 2.235;
                  18 of 411 port registers over

   figures: setup_slack_ns=0.28261 hold_slack_ns=-0.016934 power_mw=81.311 wire_length_um=4.2722e+06

Against r07 the repair closed hold at the slow and typical corners, every slew and capacitance miss, the clock pin slew and the open trunk nets, for 0.02 ns of setup slack (+0.283 ns). The two misses left had no rows in ``signoff/pending`` when the run began, so the verdict is FAIL rather than OPEN; they stand there now. The hold misses are at input ports of path A's read data; why the repair's hold step (0.05 ns margin) left them was not examined. The port spread is the pixel registers' late branch, which the repair leaves as the tree built it.
