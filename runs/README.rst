Runs
====

One row per run of the flow that decided something. WNS and TNS are setup at the slow corner in ``func``, hold is the worst hold slack at the fast corner, and overflow is the global-route overflow. Placed figures use ideal clocks. Each run names the commit whose files made it.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - r01
     - d7e26e8
     - placement, global-route estimate
     - +0.820
     - 0
     - -0.688 (before the tree)
     - 0
     - not routed
     - die 2,848.2 x 1,906.2 um, 49,974 cells at synthesis, utilisation 50.3% at floorplan
     - :doc:`r01_placed_trial`
   * - r02
     - d7e26e8 with the trial ``cts.tcl``
     - trial clock tree
     - +0.535
     - 0
     - +0.050
     - not run
     - not routed
     - 1,899 hold buffers added
     - :doc:`r01_placed_trial` (last section)
   * - r03
     - 8bdf002
     - global route after the clock trunk
     - +0.01
     - 0
     - no violation
     - 0
     - not routed
     - 89 hold buffers at global route
     - :doc:`r03_clock_trunk`

   * - r03, routed later
     - 8bdf002 (flow stages run by hand on r03's global route)
     - GDS, sign-off without the RTL checks and with DRC stopped
     - met
     - 0
     - -0.063 (sign-off)
     - 0
     - 0 router violations, DRC stopped unfinished
     - 104 slew, 40 capacitance and 15 fanout misses at the slow corner
     - :doc:`r03_clock_trunk` (last section)
   * - r04
     - 06bd796 (RTL), b7e5cd4 (flow)
     - global route, stopped with overflow
     - +0.708 after the tree
     - 0
     - +0.041 after the tree
     - 91
     - not routed
     - die 2,850.08 x 1,910.00 um, fixed
     - :doc:`r05_freeze`
   * - r05
     - 06bd796 (RTL), 822a47d (flow)
     - GDS, full sign-off
     - met at every corner (sign-off)
     - 0
     - -0.019 at the fast corner (sign-off)
     - 0
     - 0 router violations; sign-off DRC did not end (main rules passed in the parts that ended)
     - 78,696 instances, 55% utilisation
     - :doc:`r05_freeze`

   * - r06
     - r05's database, ``flow/eco.tcl`` of the commit of its record
     - ECO on the routed database, sign-off of timing, electrical and layout checks
     - met at every corner (sign-off)
     - 0
     - met at every corner (sign-off)
     - not run
     - 0 router violations, two clock trunk nets partly unrouted
     - 66 buffers added
     - :doc:`r06_eco`

   * - r07
     - 06bd796 (RTL), 57eef43 (flow stages, those of 822a47d)
     - GDS, full sign-off with its verdict (FAIL) recorded
     - +0.304 at every corner (sign-off)
     - 0
     - -0.167 at the slow corner, -0.082 at the fast corner (sign-off)
     - 0
     - 0 router violations; sign-off DRC (main rules) clean
     - 78,690 instances, 55% utilisation
     - :doc:`r07_rebuild`

   * - r08
     - r07's database, ``flow/eco.tcl`` of commit 88dfdc3 (try e)
     - ECO on the routed database (variant ``eco``), full sign-off with its verdict (FAIL) recorded
     - +0.283 at every corner (sign-off)
     - 0
     - met at the slow and typical corners, -0.017 at the fast corner (sign-off)
     - not run
     - 0 router violations; sign-off DRC (main rules) clean
     - 2 clock and 21 limit buffers, 91 hold buffers
     - :doc:`r08_eco`

   * - r09
     - r07's database, ``flow/repair.tcl`` of commit 578b5f5
     - the repair as a flow stage, on a copy of r07's routed database
     - +0.280 (sign-off)
     - 0
     - +0.048 at the fast corner, met at every corner (sign-off)
     - not run
     - 0 router violations
     - 152 hold buffers, 21 limit buffers, 2 clock pin buffers
     - :doc:`r09_repair_stage`

   * - r10
     - 870103d
     - GDS from synthesis with the tree built from the port and trimmed at global route, full sign-off with its verdict (FAIL) recorded
     - +0.278 at every corner (sign-off)
     - 0
     - +0.040, met at every corner (sign-off)
     - 0
     - 0 router violations; sign-off routing and LVS find 1 short; DRC (main rules) clean
     - 78,631 instances, 55% utilisation
     - :doc:`r10_clock_tree`

   * - r11
     - r07's database, ``flow/eco1.tcl`` and ``flow/eco2.tcl`` of commit b30a517
     - ECOs eco1 and eco2 on a copy of r07's routed database, partial sign-off
     - +0.310 (eco1), +0.287 (eco2), sign-off
     - 0
     - as r07 (-0.167 at the slow corner)
     - not run
     - 0 router violations
     - eco1 117 cells added, eco2 14
     - :doc:`r11_eco1`, :doc:`r11_eco2`

   * - r13
     - 8d8399e (repair and finish on r10's routed database)
     - GDS, full sign-off and the project's checks
     - +0.277 at every corner (sign-off)
     - 0
     - +0.040, met at every corner (sign-off)
     - 0
     - 0 router violations; sign-off routing, LVS, DRC (main rules) and electrical clean, failing only on stale pending rows
     - 13 SRAM output buffers, 454 nets rerouted
     - :doc:`r13_repair_fix`

   * - r14
     - 216131f (tree to GDS on r10's placement)
     - GDS, full sign-off and the project's checks
     - +0.394 at every corner (sign-off)
     - 0
     - +0.054, met at every corner (sign-off)
     - 0
     - 0 router violations; SIGNOFF PASS
     - 78,286 instances, 55% utilisation; 22 of 22 SRAM clock pins in their window
     - :doc:`r14_sram_taps`

   * - r15
     - 03549fc (ECO scripts on r14's database)
     - eco1 and eco2 to GDS, 18 sign-off checks each
     - +0.394 (eco1), +0.387 (eco2), sign-off
     - 0
     - +0.054 (both, sign-off)
     - not run
     - 0 router violations; DRC, LVS and routing checks not run
     - eco1 117 cells added and 12 removed, eco2 14 added
     - :doc:`r15_eco_on_r14`

   * - r16
     - 03549fc (r15's databases)
     - full sign-off of eco1 and eco2 without ``--record``
     - +0.394 (eco1), +0.387 (eco2), sign-off
     - 0
     - +0.054 (both, sign-off)
     - not run
     - 0 markers, LVS clean; 30 checks passed on each, record failed (no row)
     - eco_cells_changed 119 (eco1), 14 (eco2) of 300
     - :doc:`r16_eco_full_signoff`

   * - r17
     - b15dec4 (eco2's script on r15's eco1)
     - GDS, scan shift
     - -0.048 (flow's extraction)
     - not read
     - +0.054 (flow's extraction)
     - not run
     - 0 router violations; 2 antenna violations left
     - 14 cells added; not signed off
     - :doc:`r17_eco2_after_eco1`

   * - r18
     - 11002b8, empty build, new machine
     - ``make signoff``: base, eco1 and eco2 to GDS, sign-off with ``--release``, own checks, views
     - +0.394 (base and eco1), +0.387 (eco2), sign-off
     - 0
     - +0.054 (all three, sign-off)
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS for all three, 20 of 20 steps
     - databases equal to r14's and r15's
     - :doc:`r18_release`

   * - r19
     - e3ad086
     - ``faults`` check alone on eco1 and eco2
     - not run
     - not run
     - not run
     - not run
     - not run
     - 4 of 4 planted faults caught by the bench
     - :doc:`r19_eco_faults`

   * - r20
     - e3ad086, empty build (release 1.0)
     - ``make signoff``: base, eco1 and eco2 to GDS, sign-off with ``--release``, own checks, views
     - +0.394 (base and eco1), +0.387 (eco2), sign-off
     - 0
     - +0.054 (all three, sign-off)
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS for all three, 20 of 20 steps, 2 of 2 faults caught in each revision
     - databases equal to r18's
     - :doc:`r20_release`

   * - r21
     - 2d61292 with this record's ``flow/view_abstract.tcl`` and ``scripts/top_grid``
     - abstract of the base revision into a test folder, ``make top-grid`` on it and on release 1.0's
     - not run
     - not run
     - not run
     - not run
     - not run
     - TopMetal1: 37 VDD and 38 VSS pin shapes, 76 obstructions; 481 of 481 VDD and 456 of 456 VSS crossings connected (0 on release 1.0's abstract)
     - :doc:`r21_abstract_supply_pins`

   * - r22
     - 2d61292 with the ECO scripts of this record (sized cells, diodes before routing)
     - ``make eco1`` and ``make eco2`` on release 1.0's base, sign-off with ``--record``
     - +0.389 (eco1), +0.332 (eco2), sign-off
     - 0
     - +0.054 (both, sign-off)
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS for both, 31 passed each
     - eco1 174 cells added by the script (55 diodes), eco2 101 (87 diodes); sign-off counts 119 and 14
     - :doc:`r22_eco_sized`

   * - r23
     - as r22, with ``eco/eco12`` and ``signoff/eco12.toml``
     - ``make eco12`` on r22's eco1, sign-off with ``--record``
     - +0.379, sign-off
     - 0
     - +0.054, sign-off
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS, 31 passed, 4 of 4 faults caught
     - 105 cells added by the script (91 diodes); sign-off counts 14 against eco1
     - :doc:`r23_eco12`

   * - r24
     - 074a3c0, empty build (release 1.1)
     - ``make signoff``: base, eco1, eco2 and eco12 to GDS, sign-off with ``--release``, own checks with the clock report on each, views, chip grid
     - +0.394 (base), +0.389 (eco1), +0.332 (eco2), +0.379 (eco12), sign-off
     - 0
     - +0.054 (all four, sign-off)
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS for all four, 30 of 30 steps, planted faults 2 of 2, 2 of 2 and 4 of 4
     - databases equal to r20's (base) and to r22's and r23's (revisions)
     - :doc:`r24_release`

   * - r25
     - a03840a
     - none: a split of r24's clock power from its sign-off folder
     - as r24
     - 0
     - as r24
     - as r24
     - not run
     - 40.60 mW of clock power: leaves 21.9, upper levels 14.0, dummy loads 2.4
     - :doc:`r25_clock_power`

   * - r26
     - 1d319be (repair stamp set by hand for its first margin round)
     - base from the clock tree to GDS on r24's placement, sign-off with ``--record``
     - +0.383, sign-off
     - 0
     - +0.051, sign-off
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS, 29 passed
     - clock power 24.35 mW (r24 40.60), skew 0.409 ns, insertion 2.410 ns; 77,541 instances, 4,323 diodes
     - :doc:`r26_clock_rebuild`

   * - r27
     - 1d319be
     - ``make eco1``, ``make eco2`` and ``make eco12`` on r26's base, sign-off with ``--record``
     - +0.377 (eco1), +0.383 (eco2), +0.377 (eco12), sign-off
     - 0
     - +0.051 (all three, sign-off)
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS for all three, planted faults 2 of 2, 2 of 2 and 4 of 4
     - eco1 175 cells added by the script (56 diodes), eco2 and eco12 101 (87 diodes); sign-off counts 119, 14 and 14
     - :doc:`r27_eco_on_r26`

   * - r28
     - 8016c43
     - base from synthesis to GDS, margin rounds that buffer on the extraction; sign-off with ``--record``
     - +0.383, sign-off
     - 0
     - +0.051, sign-off
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS, 29 passed
     - margin report: 1 slow-corner pin beyond 85% (r26: 12), an SRAM output at 86.6%; clock power 24.35 mW, skew 0.409 ns; 77,545 instances
     - :doc:`r28_margin_round`

   * - r29
     - 9aa99dd
     - ``make eco1``, ``make eco2`` and ``make eco12`` on r28's base, sign-off with ``--record``
     - +0.378 (eco1), +0.383 (eco2), +0.378 (eco12), sign-off
     - 0
     - +0.051 (all three, sign-off)
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS for all three, planted faults 2 of 2, 2 of 2 and 4 of 4
     - every ECO net within the global route's margins routed (worst 1.561 ns, eco2); sign-off counts 119, 15 and 14 changed cells; margin report 2 slow-corner pins on eco1 and eco12
     - :doc:`r29_eco_on_r28`

   * - r30
     - b6a8728
     - base repair and final stages on r28's route, margin rounds 3 points inside the margin; sign-off with ``--record``
     - +0.392, sign-off
     - 0
     - +0.051, sign-off
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS, 29 passed
     - margin report passes at every corner (r28: one slow pin at 86.6%); clock power 24.35 mW, skew 0.409 ns; 77,553 placed cells
     - :doc:`r30_margin_guard`

   * - r31
     - e74ec44
     - ``make eco1``, ``make eco2`` and ``make eco12`` on r30's base with a margin round after routing, sign-off with ``--record``
     - +0.392 (eco1), +0.392 (eco2), +0.392 (eco12), sign-off
     - 0
     - +0.055 (eco1), +0.051 (eco2), +0.055 (eco12), sign-off
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS for eco1 and eco2, SIGNOFF PASS for eco12; planted faults 2 of 2, 2 of 2 and 4 of 4
     - margin report passes at every corner on each; sign-off counts 127, 32 and 32 changed cells
     - :doc:`r31_eco_on_r30`

   * - r32
     - eea3814, empty build (release 2.0)
     - ``make signoff``: base, eco1, eco2 and eco12 to GDS, sign-off with ``--release``, own checks with the clock and margin reports on each, views, chip grid
     - +0.392 (all four), sign-off
     - 0
     - +0.051 (base, eco2), +0.055 (eco1, eco12), sign-off
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS for all four, 34 of 34 steps, planted faults 2 of 2, 2 of 2 and 4 of 4
     - every figure of ``runs/signoff.csv`` equal to r30's and r31's to six digits; clock power 24.31 to 24.36 mW, skew 0.409 to 0.410 ns; 3 h 51 min
     - :doc:`r32_release`
   * - r33
     - 5dc38b6 (the mended RTL), empty build
     - ``make final`` to GDS; no sign-off
     - -2.852 after routing, +0.102 after the repair's margin rounds (flow's extraction)
     - -6.7 after the timing repair
     - +0.152 (slow), flow's extraction
     - 0
     - 0 after detailed routing
     - 53,139 cells at synthesis; path B's telltale CRC loop in the band under path B's queue
     - :doc:`r33_band_detour`
   * - r34
     - 8b73d1b, empty build
     - ``make final``, then sign-off of the base with ``--record`` and its own checks in ``make signoff``
     - +0.234, sign-off
     - 0
     - +0.053, sign-off
     - 0
     - 0 markers, LVS clean; SIGNOFF PASS, 28 passed
     - 77,197 placed cells; clock power 23.13 mW, skew 0.394 ns
     - :doc:`r34_mended_base`
   * - r35
     - 8b73d1b with 5ea4423's ECO tap
     - ``make eco1``, ``make eco2`` and ``make eco12`` on r34, sign-off with ``--record``; stopped in eco12's sign-off
     - +0.227 (eco1), +0.233 (eco2), sign-off
     - 0
     - +0.051 (eco1), +0.053 (eco2), sign-off
     - 0
     - eco1 SIGNOFF PASS (30 passed); eco2 SIGNOFF FAIL (equivalence of u_signature_a.rec_dropped)
     - eco_cells_changed 126 and 46
     - :doc:`r35_eco_on_r34`
   * - r36
     - 20a01e1
     - ``make eco2`` and ``make eco12`` on r34 (eco1 of r35), sign-off with ``--record`` and the own steps of both
     - +0.233 (eco2), +0.224 (eco12), sign-off
     - 0
     - +0.053 (eco2), +0.051 (eco12), sign-off
     - 0
     - eco2 and eco12 SIGNOFF PASS (30 passed each)
     - eco_cells_changed 48 and 49
     - :doc:`r36_eco2_eco12_on_r34`
   * - r37
     - 9a3cf3f
     - release 2.1: ``make signoff`` in a fresh clone with an empty build, all four revisions with ``--release``
     - +0.224 to +0.234, sign-off
     - 0
     - +0.051 to +0.053, sign-off
     - 0
     - four times SIGNOFF PASS (29, 31, 31, 31 passed); 34 of 34 steps
     - the databases of r34, r35 and r36 byte for byte
     - :doc:`r37_release`
   * - r38
     - d900362
     - access sequencer mended, bench test added; the base from an empty build in a fresh clone, ``make final``, then ``make signoff SIGNOFF_ARGS=--record``
     - +0.477, sign-off
     - 0
     - +0.052, sign-off
     - 0
     - SIGNOFF PASS (28 passed); eco2's first build stopped with a held clock net open
     - clock skew 0.538 ns at slow
     - :doc:`r38_access_sequencer`
   * - r39
     - 67b8088
     - eco1, eco2 and eco12 on r38 with held clock wires laid back in the ECO rounds, within ``make signoff SIGNOFF_ARGS=--record``
     - +0.477 (eco1), +0.478 (eco2), +0.475 (eco12), sign-off
     - 0
     - +0.052 (each), sign-off
     - 0
     - three times SIGNOFF PASS (30 passed each); eco2's first build at d900362 stopped with a held clock net open
     - eco_cells_changed 128, 46 and 43
     - :doc:`r39_eco_on_r38`

The sign-off tool's own figures of each full run are in ``runs/signoff.csv``, written by ``signoff run --record``.
