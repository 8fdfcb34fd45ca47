r11: revision eco1 on r07's routed database
============================================

Revision eco1 lets each lane's telltale CRC take only pixels whose telltale alpha is nonzero, in both paths. ``make eco1`` synthesises the patched RTL as the base flow does, and ``flow/eco1.tcl`` then edits a copy of the base's ``6_final.odb``, routes the changed nets again and writes the variant ``eco1``, which ``do-6_report`` and ``do-gds`` finish. Both tries ran on a copy of r07's database in a work folder of their own, with 3 threads:

::

   make eco1 FLOW_WORK=build/eco/flow FLOW_THREADS=3 \
     ECO_BASE_RESULTS=build/eco/flow/results/ihp-sg13g2/scanout_lockstep/base

The change
----------

In the base netlist synthesis had merged each telltale enable into its neighbour: ``tt_crc_enable`` into ``crc_enable`` in path A, ``tt_update`` into ``word_update`` and ``first_tt`` into ``first_word`` in path B. The script takes those flops by their register names, renames the two that the patched netlist renames, and adds the rest:

.. list-table::
   :header-rows: 1

   * - Cells
     - Function
   * - 10
     - path A: alpha of each lane from ``tt_data``, restart (with an inverter for ``resetting``, stored inverted), the enable of each lane's ``u_gate_tt``
   * - 8
     - path B: alpha of each lane from ``u_lanes_b/sig_tt``, ``tt_crc_enable`` of each lane
   * - 4
     - scan flops ``tt_update[0:1]`` and ``first_tt[0:1]`` (the latter stored inverted, as synthesis stores a flop that resets to 1)
   * - 4
     - next state of ``first_tt``
   * - 26
     - ``first_tt`` of each lane and its inverse to the 64 ``tt_data`` and 64 telltale ``record`` loads that the base's first flag drove (2 inverters, 16 buffers), and ``tt_update`` to the hold multiplexers (8 buffers)
   * - 64
     - hold multiplexers in front of ``tt_state``, since both lanes share the gate
   * - 1
     - OR of the two ``tt_update`` for the shared gate

The loads that move to ``first_tt`` are found by following the base's first flag through its buffers to the gates whose data reaches ``tt_data`` or ``record[128:191]``. Twelve repair buffers of that flag were left without a load and removed.

Try a: the first flag's loads on the wrong polarity
---------------------------------------------------

::

   [INFO FLW-0994] eco: 117 cells added, 12 removed, 0 moved, 315 nets routed again
   detailed route 0 violations; check_antennas 2 nets, 2 pins; 4 diodes; 0 after the second route
   scan shift: Verilator refused the netlist (an instance and a net of one name, 113 times)

The script named each new net after its cell, which Verilator does not accept. The nets were renamed in the routed database by a separate session, ``do-6_report`` and ``do-gds`` were run again, and the script now adds ``_net`` to such names. The scan shift check then passed (25 of 25). Sign-off (``--only lock,design,structure,equiv,placement,routing,antenna,electrical,slack,frozen``):

::

   PASS  lock, design, structure, placement, antenna, routing
   FAIL  equiv        128 of 11454 registers' next states differ from the synthesised netlist:
                      u_signature_b.record[128] and 127 more
   FAIL  frozen       placement: 12 changes (the removed buffers, u_signature_b.place26245 and 11 more);
                      listed: ANTENNA_*, u_signature_a/eco1_*, u_signature_b/eco1_* match no change
   FAIL  electrical   2 slew and 8 capacitance pins over at the slow corner
   FAIL  slack        hold -0.167 ns (slow), -0.092 (typical), -0.082 (fast, 21 endpoints)
   frozen figures: cells_added=119 cells_removed=14 cells_moved=0 nets_rerouted=394

The 128 registers are the telltale ``tt_data`` and ``record`` bits of both lanes. The polarity test that decides whether a moved load reads ``first_tt`` or its inverse was written the wrong way round, so every load took the other one. The test was corrected. The frozen failures are in the configuration: added cells are no placement change and need no entry, and the removed buffers must be listed (now ``u_signature_b.place*``). The electrical and hold misses are r07's own (the same pins and endpoints as in r07's sign-off).

Try b: polarity corrected
-------------------------

The same run with the corrected polarity and the ``_net`` names, from a fresh synthesis of the patched RTL:

::

   [INFO FLW-0994] eco: 117 cells added, 12 removed, 0 moved, 315 nets routed again
   detailed route 0 violations after 18 minutes; check_antennas 0 nets
   scan shift: 25 passed, 0 failed; chains of 1,432, 1,432, 1,431, 1,431, 1,431, 1,433, 1,431 and 1,433 flops

``tt_update[0]`` was stitched ahead of ``u_signature_b/tt_data[19]``, ``first_tt[0]`` ahead of ``tt_data[20]``, ``tt_update[1]`` ahead of ``u_lanes_b/tt_pipe[112]`` and ``first_tt[1]`` ahead of ``u_signature_b/out_data[32]``.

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
     - 0.310
     - -0.167
     - -0.167
   * - typical
     - 2.629
     - 2.629
     - -0.092
     - -0.092
   * - fast
     - 2.952
     - 2.952
     - -0.082
     - -0.082

Sign-off (the same selection and ``goals``, with the corrected except list):

::

   PASS  lock, design, structure, equiv, frozen, placement, antenna, routing
   FAIL  electrical   2 slew and 8 capacitance pins over at the slow corner (pix_data_1[2], _203_/Y)
   FAIL  slack        hold -0.167 ns (slow), -0.092 (typical), -0.082 (fast, 22 endpoints)
   ERROR goals        bench_pixels_per_cycle and bench_check_latency_cycles not measured in this selection
   frozen figures: cells_added=119 cells_removed=14 cells_moved=0 nets_rerouted=393
   eco_cells_changed=119 (at most 300); setup_slack_ns=0.31016 hold_slack_ns=-0.16683

equiv proves the routed revision against the patched synthesis register by register. The frozen check keeps the outline, pins, pin order, clock tree and placement, with the four new flops and the two renamed ones under except as clock-tree changes and the twelve removed buffers as placement changes. Sign-off counts 119 cells added and 14 removed, against 117 and 12 from the script, since each renamed flop counts as one removed and one added. The electrical and hold misses are r07's own, on the same pins and endpoints.

Open points
-----------

- The removed buffers are named by r07's repair (``u_signature_b/place26245`` and so on), so the except entry ``u_signature_b.place*`` covers every repair buffer of ``signature_b``. On another base the script removes other buffers of the same tree, and the entry still matches them.
- Timing and the electrical checks are not met, for r07's own reasons. The revision adds no miss.
- The bench, gate simulation, rtl, clocks, crossings, power, DRC and LVS were not run on the variant.
- Try a's database was renamed by hand after routing, and that variant is gone. Try b is what ``make eco1`` writes.
