r13: the repair stage mends r10's two sign-off faults
=====================================================

Run r13 repeats r10's repair stage and finish on r10's routed database (``5_3_fillcell.odb``, flow of commit 870103d up to detailed routing) with the repair of commit 8d8399e, on 8 threads. Nothing before the repair changed, so setup, the tree and the routing are r10's.

Causes in r10
-------------

The short on Metal2 at 873.6, 224.7 um joined ``u_reg_port/busy_sync`` and ``clknet_2_2__leaf_clk_reg_regs``. The repair's timing step had resized ``u_reg_port/_109_`` from ``sg13g2_nor4_1`` to ``sg13g2_nor4_2``, which moved its pin B from x = 872.16 um to 873.60 um, right under the clock net's vertical Metal2 wire (x = 873.60 um, y = 217.98 to 231.42 um). That wire carries the wide rule, so the repair stage held it as FIXED while the router ran, and the router reached pin B through it with a Via1 and a Metal2 stub. The router's own check reported no violation in any of its runs. The short was not in ``5_3_fillcell.odb``, where ``busy_sync`` met the old pin at 872.16 um. The repair also compared nets by their pins and cells' places only, so the resized cell's nets did not count as changed.

The SRAM output over its limit, ``u_lanes_b/u_palette_tt_1/u_macro/A_DOUT[16]``, drives a 210 um read-data wire to ``u_lanes_b/tt_data[48]`` whose routing is the same before and after the repair. Its capacitance rose past 64 fF (66.67 fF at sign-off, 67.6 fF on the flow's slow extraction) once the repair's new wires ran beside it. The repair buffered only pins over their limits before it, and an SRAM output cannot be resized.

Fix
---

- Nets are compared with their cells' masters too, so a resized cell's nets are routed again.
- A held clock wire within 0.5 um (``REPAIR_HELD_HALO``) of a changed cell or of a pin of a rerouted net loses its wire and is routed again from new guides, with its rule.
- Every SRAM output whose net exceeds 56 fF (``REPAIR_SRAM_CAP``) at any corner gets a buffer beside it, as SRAM inputs over 0.5 ns of slew already did.

::

   [INFO FLW-0974] repair: 13 SRAM outputs drive over 0.056 pF
   [INFO FLW-0966] repair: 23 pins over their slew or capacitance limit after repair each got a buffer
   [INFO FLW-0960] repair: 454 nets rerouted
   [INFO FLW-0975] repair: 3 held clock nets lie over a changed cell or pin and are routed again
   [INFO FLW-0973] repair: 1 antenna rounds
   detailed routing: 0 violations; check_antennas: 0 nets, 0 pins

Results
-------

``make signoff`` steps on r13's database (``scripts/signoff_all.sh`` with ``--record``, 6 cores):

::

   FAIL  electrical   19 of 20 items passed
         fail pending/capacitance/*/slow_1p08V_125C: nothing fails under the pending row ...: remove the row
   FAIL  routing      6 of 8 items passed
         fail pending/shorts: nothing fails under the pending row ...: remove the row
         fail pending/rules/Short/Metal2: nothing fails under the pending row ...: remove the row
   FAIL  lvs          12 of 13 items passed
         fail pending/shorts: nothing fails under the pending row ...: remove the row
   SIGNOFF FAIL scanout_lockstep-base (not signed off): 26 passed; failed: routing, lvs, electrical

Every check that failed did so only on a row of ``signoff/pending`` whose fault is gone, so the rows were removed. No check was run again after that, so r13 has no recorded SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r13
   * - Shorts (routing, LVS)
     - 1
     - 0
   * - Capacitance over the limit, slow corner
     - 1 pin, 66.67 fF
     - none
   * - Setup, slow corner
     - +0.278 ns
     - +0.277 ns
   * - Hold, worst corner
     - +0.040 ns
     - +0.040 ns
   * - Clock skew, slow corner (sign-off extraction)
     - 0.590 ns
     - 0.590 ns
   * - SRAM clock pins in the lead window
     - 16 of 22
     - 16 of 22

The project's own checks on the same database: scan shift 25 of 25 (8 chains of 1,431 or 1,432 flops), four-state reset 28 of 28, the checker proof, and the floorplan check 14 of 14 pass. The clock report on sign-off's extraction passes insertion (2.508 ns), skew and the port groups, and fails the SRAM lead on 6 pins (46 of 52).

The SRAM clock lead is r10's, since the tree did not change: 6 of 22 pins lie below 0.5 ns (path B's base FIFO 0 at 0.030 ns, path A's at 0.235 ns, the graphics palettes 0 at 0.408 and 0.483 ns). Run r14 takes that on.
