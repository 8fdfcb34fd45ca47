r15: the late changes as ECOs on r14's database
===============================================

Run r15 builds both revisions with ``make eco1`` and ``make eco2`` (4 threads each, side by side) on a copy of r14's ``6_final.odb``, with the ECO scripts of commit 03549fc: the change of each revision between the shared ``flow/eco_common.tcl`` and ``flow/eco_finish.tcl``, the release of held clock wires over new cells, and the revision's synthesis with the base's netlist for every module that its patch leaves alone.

::

   keep_modules: 117 modules from the base, 2 synthesised from the patched files signature_a.sv signature_b.sv
   keep_modules: 117 modules from the base, 2 synthesised from the patched files reg_file.sv scanout_lockstep.sv

eco1
----

::

   [INFO FLW-0976] eco: 0 held clock nets lie over a changed cell or pin and are routed again
   [INFO FLW-0973] 1 antenna rounds
   [INFO FLW-0994] eco: 117 cells added, 12 removed, 0 moved, 315 nets routed again

.. list-table::
   :header-rows: 1

   * - Corner (flow's extraction)
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - slow
     - 0.394
     - 0.394
     - 0.222
     - 0.222
   * - typical
     - 2.455
     - 2.425
     - 0.143
     - 0.142
   * - fast
     - 3.055
     - 3.038
     - 0.054
     - 0.054

``signoff run signoff/scanout_lockstep.toml -D rev=eco1 -j 6`` with the checks that fit the session (lock, design, bench, coverage, structure, equiv, frozen, placement, antenna, parasitics, electrical, slack, corners, clocks, sdc, constrained, exceptions, crossings) passed all 18: SIGNOFF PARTIAL, since mutants, gate simulation, size, rtl, macros, grid, routing, power, IR, DRC, LVS and goals were not run. Sign-off's own figures: setup +0.394 ns, hold +0.054 ns, and for the frozen check 119 cells added and 14 removed (the script counts 117 and 12; the difference of two on each side matches the two renamed flops), 0 moved, 0 resized and 415 nets routed again, so the goal ``eco_cells_changed`` stands at 119 of 300 but was not judged in this selection. The equivalence proof passed, where on r07 the undecided points lay in untouched modules of eco2. The scan shift passed 25 of 25 on eco1's database (chains of 1,431 to 1,433 flops), and the four-state reset simulation of eco1's routed netlist 28 of 28.

eco2
----

::

   [INFO FLW-0976] eco: 1 held clock nets lie over a changed cell or pin and are routed again
   [INFO FLW-0973] 2 antenna rounds
   [INFO FLW-0994] eco: 14 cells added, 0 moved, 41 nets routed again

.. list-table::
   :header-rows: 1

   * - Corner (flow's extraction)
     - Setup before (ns)
     - Setup after (ns)
     - Hold before (ns)
     - Hold after (ns)
   * - slow
     - 0.394
     - 0.387
     - 0.222
     - 0.222
   * - typical
     - 2.455
     - 2.455
     - 0.143
     - 0.143
   * - fast
     - 3.055
     - 3.055
     - 0.054
     - 0.054

The same selection of sign-off checks with ``-D rev=eco2 -j 10`` passed all 18 (SIGNOFF PARTIAL). Sign-off's own figures: setup +0.387 ns, hold +0.054 ns, and for the frozen check 14 cells added, 0 removed, 0 moved, 0 resized and 130 nets routed again, so ``eco_cells_changed`` stands at 14 of 300 but was not judged in this selection. The equivalence proof passed: the 8 registers of path A's blend that stayed undecided on r07 lie in a module that now keeps the base's netlist. The scan shift passed 25 of 25 on eco2's database (chains of 1,431 to 1,433 flops), and the four-state reset simulation of eco2's routed netlist 28 of 28.

Not run on either revision: the full sign-off (mutants, gate simulation, rtl, routing, DRC, LVS, IR and the goals among them), ``--release``, and whether eco2's script applies on top of eco1's result.
