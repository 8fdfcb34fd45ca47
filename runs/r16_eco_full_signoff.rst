r16: full sign-off of r15's two revisions, before the release run
=================================================================

Run r16 runs every check of ``signoff`` on the two revisions that r15 built on r14's database (``build/flow``, ECO scripts of commit 03549fc), side by side, without ``--record`` and without ``--release``, so that a miss in the checks that r15 left out (mutants, gate simulation, size, rtl, macros, grid, routing, power, IR, DRC, LVS, goals) shows before the release run reaches the revisions::

   signoff run signoff/scanout_lockstep.toml -D rev=eco1 -j 3 --out build/signoff/eco1_full
   signoff run signoff/scanout_lockstep.toml -D rev=eco2 -j 3 --out build/signoff/eco2_full

Both ran beside the release run's flow and CI, on a loaded machine: 97 minutes for eco1 and 87 for eco2.

Result
------

::

   SIGNOFF FAIL scanout_lockstep-eco1 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL scanout_lockstep-eco2 (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

The one failure of each is the ``record`` check, which without ``--record`` compares the figures with ``runs/signoff.csv`` and finds no row for the revision (``runs/signoff.csv has no row for scanout_lockstep-eco1: run once with --record, and commit it``). The release run writes those rows. Every other check passed on both, among them mutants, gate simulation, rtl, routing, DRC (the kit's main rules), LVS, IR, power and the goals.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - eco1
     - eco2
   * - Setup, hold
     - +0.394 ns, +0.054 ns
     - +0.387 ns, +0.054 ns
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - Frozen: added, removed, moved, resized; nets routed again
     - 119, 14, 0, 0; 415
     - 14, 0, 0, 0; 130
   * - Goal ``eco_cells_changed`` (at most 300)
     - 119
     - 14
   * - Clock skew, port registers about their mean
     - 0.589 ns, 0.135 ns
     - 0.589 ns, 0.134 ns
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - Static IR drop, power
     - 0.133%, 82.1 mW
     - 0.133%, 82.2 mW
   * - Placed cells, cells at synthesis
     - 78,377; 54,078
     - 78,310; 54,003

The rtl check's comparison is a full proof except for 122 (eco1) and 117 (eco2) of about 38,200 compare points in path A's blend adders, which rest on 20,000 random cycles, as on the base.

A weakness found in the mutant list
-----------------------------------

``build/signoff/eco*_full/mutants/mutants.csv`` lists where each of the 50 drawn mutants lies. For both revisions the draw falls on the same files as r14's base run, and none lies in the changed logic: no mutant touches the alpha test of eco1's telltale engines or eco2's overflow flag, its clear and its interrupt enable. The mutants figure therefore says nothing about the changes. What tests the changes is each revision's bench (the alpha-0 palette case of eco1 and the overflow runs of eco2, ``doc/interface.rst``) and coverage of the patched RTL; no fault planted in the changed logic has been run.
