r11: revision eco2 on r07's routed database
============================================

Revision eco2 adds the sticky signature-queue overflow flag (``STATUS`` bit 8) and its interrupt enable (``IRQ_EN`` bit 8) to the register file. ``make eco2`` synthesises the patched RTL as the base flow does, and ``flow/eco2.tcl`` then edits a copy of the base's ``6_final.odb``, routes the changed nets again and writes the variant ``eco2``, which ``do-6_report`` and ``do-gds`` finish. The try ran on a copy of r07's database in a work folder of its own, with 3 threads:

::

   make eco2 FLOW_WORK=build/eco/flow FLOW_THREADS=3 \
     ECO_BASE_RESULTS=build/eco/flow/results/ihp-sg13g2/scanout_lockstep/base

The change
----------

The script finds every cell that it joins by the RTL's register, instance and net names (``cmd_addr``, ``pal_wdata[8]``, ``pal_we``, ``access``, ``rec_dropped`` of both signature units, ``core_rdata[8]``, ``fault_irq``). It adds 12 gates and two scan flops:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 4
     - address decode of ``STATUS`` and ``IRQ_EN`` (address bits 11 to 1)
   * - 2
     - ``STATUS`` select for the clear, ``IRQ_EN`` or ``STATUS`` select for a read
   * - 3
     - clear on a write of 1 to ``STATUS`` bit 8, set by either path's dropped record, next flag
   * - 2
     - ``status_overflow``, on a free clock leaf beside ``status_error``, and ``irq_overflow_enable``, on a leaf of the ``irq_enable_clk`` gate
   * - 2
     - read bit 8 into ``core_rdata[8]``, and the new term of ``fault_irq``
   * - 1
     - the read multiplexer of bit 8

``status_overflow`` was stitched ahead of ``u_lanes_a/gfx_delayed[1][55]`` and ``irq_overflow_enable`` ahead of ``u_lanes_a/base_delayed[1][171]``, the nearest clk_core scan flops. No other cell moved.

::

   [INFO FLW-0994] eco: 14 cells added, 0 moved, 41 nets routed again
   detailed route 0 violations; check_antennas 12 nets, 19 pins; 41 diodes; 0 after the second route

Results
-------

Slack from the flow's own extraction, scaled to sign-off's corners, before the change and on the written database:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - slow
     - 0.304
     - 0.287
     - -0.167
     - -0.167
   * - typical
     - 2.629
     - 2.625
     - -0.092
     - -0.092
   * - fast
     - 2.952
     - 2.950
     - -0.082
     - -0.082

The scan shift check on the written ``6_final.odb`` passed (25 of 25), with chains of 1,433, 1,433 and six of 1,431 flops.

``signoff run`` with ``-D rev=eco2 --only lock,design,structure,equiv,placement,routing,antenna,electrical,slack,frozen``:

::

   PASS  lock, design, structure, placement, antenna, routing
   FAIL  frozen       listed: 2 frozen.except names that match no change: ANTENNA_*, u_reg_file/eco2_*
   FAIL  electrical   2 slew and 8 capacitance pins over at the slow corner (u_fetch_b/u_base_fifo_1 A_DIN[22], _203_/Y)
   FAIL  slack        hold -0.167 ns (slow), -0.092 (typical), -0.082 (fast, 22 endpoints)
   ERROR equiv        8 of 11452 registers' next states are undecided: u_lanes_a.tt_sum[8] to [15]
   frozen figures: cells_added=14 cells_removed=0 cells_moved=0 nets_rerouted=154
   setup_slack_ns=0.28729 hold_slack_ns=-0.16727

The frozen check counts the new flops as clock-tree changes and no placement change. It failed only on except names that matched nothing, since a cell that is merely added is no placement change and the diodes are not counted. With the except list cut to the two flops, a second run (``--only lock,design,frozen,equiv,goals``) gave:

::

   PASS  frozen       6 of 6 items passed (clock_tree: frozen.except allows 2 changes)
   ERROR equiv        the same 8 registers undecided
   ERROR goals        bench_pixels_per_cycle, bench_check_latency_cycles and die_area_um2 not measured in this selection
   figures: eco_cells_changed=14

The electrical and hold misses are r07's own (the same pins and endpoints as in r07's sign-off). The undecided registers lie in path A's lanes, which the change does not touch. Path A's lanes came out of the revision's synthesis with other cell counts than in r07's synthesis of the same RTL. The revision was synthesised on 3 threads and r07 on 8, and whether that alone changes ABC's result was not checked.

Open points
-----------

- equiv is not proved. The undecided points are outside the change, but an undecided proof is no pass. It may close on a base that is synthesised by the same flow as the revision.
- ``flow/eco2.tcl`` as committed names each new net after its cell with ``_net`` added. The try ran before that change: Verilator refused nets and instances of one name (found on eco1), so the 12 nets were renamed in the routed database by a separate session before ``do-6_report``. The script itself was not run again.
- The bench, gate simulation, rtl, clocks, crossings, power, DRC and LVS were not run on the variant.
