r34: the mended RTL, base revision, signed off
==============================================

Run r34 builds the base revision of the mended RTL from an empty build folder in a fresh clone of commit 8b73d1b, with ``make final`` at the pinned thread counts, and then ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5``, which signs off the base and builds and signs off eco1, eco2 and eco12 on it (run record r35). Its only change against r33 is the soft blockage in the band under path B's queue (run record r33). The base took 1 h 54 min to GDS on a machine shared with other runs.

The run
-------

::

   synthesis     53,139 cells in Yosys's count (sign-off: 53,123)
   placement     no cell of u_signature_b in the band under path B's queue (r33: 370); path B's
                 telltale state flops at y 302 to 559 um, all above the queue (top edge 292.7 um)
   global route  overflow 0
   detailed      0 violations
   repair        before it: setup -0.041 ns (slow, r33: -2.852), hold +0.045 ns (fast);
                 14 SRAM outputs over 56 fF, 25 pins over a limit buffered, 3 hold buffers,
                 240 nets rerouted; after it setup +0.248 ns
   margin 0      32 pins within the margin, 21 buffers, 149 nets rerouted
   margin 1      2 pins, 2 buffers, 14 nets rerouted; setup +0.234 ns, hold +0.053 ns
   margin 2      nothing found

Results
-------

``signoff run signoff/scanout_lockstep.toml -D rev=base -j 5 --record``: SIGNOFF PASS, 28 passed (lock, frozen, rebuilt, levels and faults not applicable; the record written).

::

   PASS  slack        setup +0.2336 ns (u_checker/b_data[31] to the fault log's clock gate), hold +0.0529 ns
   PASS  electrical   slew 0.4818 of 0.5952 ns at u_signature_b/u_queue/u_macro/A_DIN[41]
                      capacitance 50.53 of 64 fF at u_signature_a/u_queue/u_macro/A_DOUT[37], fanout 8 of 8
   PASS  clocks       port registers 0.107 ns (clk_core) and 0.085 ns (clk_reg) of 0.5, clock pin slew 100 ps
   PASS  goals        clock_power_mw 23.126 (at most 28), check latency 14, 2.0 pixels per cycle
   PASS  ir           0.088% (VSS), 0.068% (VDD)
   PASS  mutants      29 of 30 and 19 of 20; survivors u_signature_a.frame_step[0] in head_older and
                      u_checker.a_record stuck at 0
   PASS  rtl          121 of 38,805 compare points rest on random cycles (gfx_sum); note: axi_b_arlen[3]
                      always X in the RTL's random cycles, so not compared there

The project's own steps of the same run all passed: scan shift (25 of 25, chains of 1,455 and 1,456 flops), the RTL and routed-netlist reset simulations (28 of 28 each), the checker proof, the floorplan check (14 of 14), the clock report (52 of 52: insertion 2.295 ns, skew 0.394 ns at slow, SRAM leads 0.736 to 1.010 ns), the margin report (3 of 3), the views and the chip grid (456 VSS crossings connected).

.. list-table::
   :header-rows: 1

   * - Figure
     - r30 (release 2.0)
     - r33
     - r34
   * - Setup before the repair, slow
     - +0.372 ns
     - -2.852 ns
     - -0.041 ns
   * - Setup at sign-off
     - +0.392 ns
     - not signed off
     - +0.234 ns
   * - Hold at sign-off
     - +0.051 ns
     - not signed off
     - +0.053 ns
   * - Clock network power
     - 24.35 mW
     - not signed off
     - 23.13 mW
   * - Placed cells
     - 77,553
     - not signed off
     - 77,197

The setup margin is 0.16 ns less than release 2.0's. The worst path now ends at the clock gate of the checker's fault log, whose enable comes from the record comparison. Read from sign-off's setup report (slow corner, ``func``) and the placement of r34's final database: it starts at ``u_checker/b_data[31]``, one of path B's record registers, placed at x = 2,438 um beside path B's signature queue, and the comparison that it feeds stands at x = 455 to 465 um beside path A's queue. The record registers of both paths lie along the south edge from x = 88 to 2,708 um, each near the queue output that loads it, so this compare bit crosses about 2 mm of the die: the flop's output and two ``buf_4`` drive 241, 225 and 230 fF, 2.13 ns of the path's 6.94 ns. The clock reaches the gate's clock pin at 1.51 ns, 0.75 ns before the launching register's 2.26 ns, as it reaches any gate ahead of its branch, and that 0.75 ns also comes off the cycle. Nothing in the design or flow was changed for it.
