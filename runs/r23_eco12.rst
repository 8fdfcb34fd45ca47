r23: revision eco12, both late changes on one part
===================================================

Revision eco12 is eco2's change made on eco1's finished database, as a stepping from eco1's masks would take it. Run r23 builds it with ``make eco12`` (4 threads) on r22's eco1 database (``6_final.odb`` 04fd82de9ca8, SHA-1), with the sized scripts of r22, and signs it off with ``--record``. Its RTL is the base's with eco1's and then eco2's patch (``eco/eco12/series``), and its synthesis keeps eco1's netlist for every module that eco2's patch leaves alone::

   keep_modules: 117 modules from the base, 2 synthesised from the patched files reg_file.sv scanout_lockstep.sv

The 117 modules come from eco1's netlist, so ``signature_a`` and ``signature_b`` carry eco1's change.

The routed layout of eco12, streamed from its GDS (``runs/pictures/r23_eco12_final.png``):

.. image:: pictures/r23_eco12_final.png
   :width: 100%

Bench
-----

Sign-off allows twelve bench runs. eco1 and eco2 each add one run to the base's eleven, so eco12's bench merges them: ``eco/eco12/merge.patch`` adds a ``+next=`` argument that runs a second test after a reset of both domains, and the run ``+test=queue_flag +next=telltale`` holds eco2's ``queue_flag`` test and then eco1's ``telltale`` test. The merge also places eco2's case item after eco1's, where eco2's own bench patch does not apply. ``make -f eco/eco.mk eco-sim ECO_REV=eco12`` passed 12 of 12 runs. The combined run's log shows both tests::

   clear races: 4 before, 3 in the same cycle, 11 after the dropped record
   test telltale, after a reset of both domains
   fault line 3 layer 2 lane 0, check latency 14
   BENCH PASS

The telltale test starts one cycle later against the clocks in the combined run than in its own run (first pixel 2,071 cycles after the enable, against 2,072), and in the gate-level runs only the first test starts from the power-up states. Each of the four planted faults, applied to a copy of the project, failed eco12's bench: ``eco1_path_a_alpha`` in 11 of 12 runs, ``eco1_path_b_hold`` in 10, ``eco2_not_sticky`` in ``overflow`` and the combined run, and ``eco2_irq_unmasked`` in the combined run alone.

Build
-----

::

   [INFO FLW-0907] eco: u_reg_file/eco2_address_high from sg13g2_nor4_1 to sg13g2_nor4_2
   [INFO FLW-0916] eco: 87 antenna diodes beside gates of long rerouted nets
   [INFO FLW-0976] eco: 41 nets routed again, and 1 held clock nets that lie over a changed cell or pin
   [INFO ANT-0002] Found 1 net violations.
   [INFO GRT-0015] Inserted 4 diodes.
   [INFO FLW-0973] 1 antenna rounds
   [INFO FLW-0904] eco: 0 rounds of sizing on the extraction
   [INFO FLW-0994] eco: 105 cells added, 0 removed, 0 moved, 41 nets routed again

The final database is ``6_final.odb`` afac005c9a2d. The script placed, sized and stitched the same 14 cells as on the base. The one antenna violation after routing lay on ``pal_wdata[22]``, a net that the ECO does not change and the router laid again beside the new cells, and one round of repair mended it. ``flow/eco_check.tcl`` on the final database (with eco1's cell names as the start) found no cell under the repair margins. The figures of r23 below come from that check with all three corners, and with each corner alone for the slew and capacitance.

.. list-table::
   :header-rows: 1

   * - Figure (flow's extraction)
     - r17, unsized
     - r23
   * - Worst slew on the ECO's nets, slow, typical, fast
     - 1.817 ns on ``eco2_address_high`` at the slow corner
     - 1.642, 0.909, 0.569 ns
   * - Worst capacitance on the ECO's nets, slow, typical, fast
     - 67 fF on the same net
     - 157.7, 143.0, 128.5 fF
   * - Setup on the ECO's paths, slow, typical, fast
     - -0.048 ns at the slow corner
     - +0.692, +3.905, +5.644 ns
   * - Hold on the ECO's paths, slow, typical, fast
     - not reported
     - +0.972, +0.525, +0.276 ns
   * - Whole block, setup and hold at the slow corner
     - -0.048, +0.222 ns
     - +0.379, +0.222 ns
   * - Whole block, hold at the fast corner
     - +0.054 ns
     - +0.054 ns
   * - Antenna violations left
     - 2, after 2 rounds
     - 0, after 1 round

Checks
------

``signoff run signoff/scanout_lockstep.toml -D rev=eco12 -j 5 --record`` wrote eco12's row of ``runs/signoff.csv``::

   SIGNOFF PASS scanout_lockstep-eco12: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Check
     - eco12
   * - Frozen against eco1's database: added, removed, moved, resized; nets routed again
     - 14, 0, 0, 0; 95
   * - Goal ``eco_cells_changed`` (at most 300)
     - 14
   * - Setup, hold (worst, every corner and mode)
     - +0.379, +0.054 ns
   * - ``equiv``: layout against the synthesised netlist
     - 11,456 of 11,456 registers, with ``scan_en`` at 0 and ``scan_out`` left out
   * - ``rtl``: synthesised netlist against the RTL with both patches
     - 11,349 of 11,466 registers proved, 117 of 38,219 compare points on 20,000 random cycles
   * - Planted faults
     - 4 of 4 caught (``eco2_irq_unmasked`` by the combined run, the others by ``workload`` and ``overflow``)
   * - Mutants, coverage
     - 30 of 30 and 20 of 20; 99.7% of lines, 99.0% of branches
   * - DRC, LVS, antennas, IR drop, power
     - clean, clean, clean, 0.133%, 82.10 mW
   * - Clock report (``scripts/clock_report.tcl`` on sign-off's extraction)
     - 52 passed: insertion 2.535 ns, skew 0.589, 0.439 and 0.369 ns at the slow, typical and fast corners, 22 of 22 SRAM clock pins from 0.798 to 1.131 ns
   * - Scan shift, 8 chains
     - 25 of 25
   * - Four-state reset, RTL and routed netlist
     - 28 of 28, 28 of 28

The worst setup path lies in path A's lanes, as on eco1.

Not checked
-----------

eco12's faults are those of eco1 and eco2, planted in each change alone, and none is planted where the two meet, since the two changes share no logic.
