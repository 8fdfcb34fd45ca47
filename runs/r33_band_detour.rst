r33: the mended RTL, base revision, setup missed under path B's queue
=====================================================================

Run r33 is the first layout of the RTL with the five mends after release 2.0 (commit 5dc38b6 for the RTL, constraints and flow; the later commits up to 19f074b change only the bench, the documents and the ECO scripts). ``make final`` ran from an empty build folder at the pinned thread counts. It ran to GDS, but its timing rested on the repair's margin rounds, which buffered the one loop that missed setup after detailed routing. It was set aside for run r34.

The run
-------

::

   synthesis     53,139 cells (release 2.0: 54,007), 2,458,378 um2
   floorplan     utilisation 46% (effective 0.460), outline unchanged
   placement     71,290 cells legalised, setup met with ideal clocks
   clock tree    setup -0.40 ns on an output port before the repair, as in release 2.0
   global route  overflow 0 on every layer, setup met on the global-route parasitics
   detailed      0 violations after the last iteration
   repair        before it: setup -2.852 ns (slow), +1.767 ns (typical), hold -0.176 ns
                 repair_timing: -1.034 ns to -0.317 ns, 2 endpoints, "Unable to repair all
                 setup violations" (RSZ-0062) and many "makeBufferedNet failed" (RSZ-0075)
                 for drivers in u_signature_b; after rerouting: setup -1.023 ns (slow)
   margin 0      38 pins within the margin, most of them outputs of u_signature_b's telltale
                 CRC (tt_state and tt_data at 0.25 to 0.28 of 0.30 pF); 30 buffers,
                 239 nets rerouted; setup +0.049 ns (slow)
   margin 1      8 buffers, 92 nets rerouted; setup +0.102 ns (slow), hold +0.152 ns
   margin 2      nothing found

Cause
-----

Both failing endpoints are state flops of path B's telltale CRC (``u_signature_b/tt_state[62]``), whose loop of seven ``xnor2`` levels must close in one cycle. On the repair's slow extraction, before the repair:

::

   u_signature_b/tt_state[36]$_DFF_P_/Q   fanout 4   0.301 pF   slew 0.965 ns
   u_signature_b/_6211_/Y  (xnor2_1)       fanout 1   0.127 pF   slew 1.657 ns   delay 1.674 ns
   u_signature_b/_6972_/Y  (xnor2_1)       fanout 1   0.190 pF   slew 2.419 ns   delay 1.971 ns
   u_signature_b/tt_state[62]$_DFF_P_/D   slack -0.717 ns (after the timing repair)

``_6972_`` stands at (2341.9, 121.0) um and the flop it drives at (2283.8, 306.2) um. Path B's queue covers x 2054.9 to 2839.4 um and y 173.9 to 292.7 um, so the driver lies in the band under the queue and its load above it. The macro blocks Metal1 to Metal4 and the grid takes Metal5 over it, so the routed net runs around the 784 um macro: 0.19 pF is about four times what its 245 um of Manhattan distance would give. Likewise ``_6211_`` above the queue drives ``_6212_`` below it through ``wire31955``. 370 cells of ``u_signature_b`` lay in that band, and the rest of the unit spread over x 1,029 to 2,830 um. The placer's estimates ignore the detour, and the global route's parasitics did not show it either, so nothing before detailed routing flagged the loop.

Release 2.0's routed base met setup by +0.372 ns before its repair (r30), and where its placer put this loop was not looked at. The mended RTL changes ``u_signature_b`` only in its tag outputs, but the placement of the whole block moves with any change of the netlist.

Fix
---

A soft placement blockage covers the band under path B's queue, from the queue's west edge to 250 um short of the east edge (``flow/macros.tcl``, commit 8b73d1b). The placer keeps logic out of it, the repair can still place buffers there, and the east end stays open for the pixel output's registers beside their pins. Under path A's queue the register port and the ``clk_reg`` tree stand by their pins by design, and no unit of path A lay there.

Run r34 rebuilds the base from an empty build folder with the blockage.

Not done
--------

No sign-off was run on r33. Its final database served to try the ECO scripts on the mended netlist before r34 ended. eco1's script stopped there with FLW-0982: ``u_signature_b/tt_state[38]`` drove eight loads with its four antenna diodes counted, so the hold multiplexer of that bit found no room. The scripts' ``tap`` now gives such a net a buffer that takes over its scan data load, which is timed only in shift mode (FLW-0812).
