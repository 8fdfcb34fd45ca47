r20: release 1.0
================

Run r20 is the release run of release 1.0: one ``make signoff`` in a fresh clone of commit e3ad086 with an empty build folder, at the pinned thread counts (8 up to placement, 7 from the tree, 4 for each ECO build) and ``SIGNOFF_CORES=5``::

   make signoff SIGNOFF_CORES=5

It differs from r18 only in the planted faults of the two ECO revisions (run r19), which no build stage reads. CI ran beside it on the same machine for about 20 minutes during detailed routing.

Time
----

The base flow ran beside the end of r18's sign-off and beside CI, so it took longer than r18's.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - base flow, synthesis to GDS
     - 13:26
     - 15:00
   * - base sign-off and own checks, beside the eco1 and eco2 builds
     - 15:00
     - 15:31
   * - eco1 build
     - 15:00
     - 15:37
   * - eco1 sign-off and own checks
     - 15:37
     - 16:08
   * - eco2 build
     - 15:00
     - 15:48
   * - eco2 sign-off and own checks
     - 15:48
     - 16:15

Databases
---------

Every database equals r18's, and so r14's and r15's, byte for byte (first 12 digits of the SHA-1)::

   3_place.odb       dc6ae371f69f
   4_cts.odb         8095f3932a0f
   5_2_route.odb     0fce7da48674
   6_final.odb       79213245c782
   eco1 6_final.odb  920a2343e42e
   eco2 6_final.odb  c29c4423c89e

The GDS files differ in their bytes from r18's. The picture that ``make flow-layout-picture`` renders from r20's base GDS is the same file, byte for byte, as ``runs/pictures/r14_final.png``, so that picture stands for this run.

Result
------

::

   SIGNOFF PASS scanout_lockstep-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scanout_lockstep-eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS scanout_lockstep-eco2: 32 passed; not applicable: rebuilt, levels
   signoff-all: 20 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base
     - eco1
     - eco2
   * - Setup, hold
     - +0.394 ns, +0.054 ns
     - +0.394 ns, +0.054 ns
     - +0.387 ns, +0.054 ns
   * - Clock skew, port registers about their mean, clock pin slew
     - 0.589 ns, 0.134 ns, 92 ps
     - 0.589 ns, 0.135 ns, 92 ps
     - 0.589 ns, 0.134 ns, 92 ps
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - Planted faults caught
     - none listed
     - 2 of 2
     - 2 of 2
   * - Frozen: added, removed, moved, resized; nets routed again
     - not applicable
     - 119, 14, 0, 0; 415
     - 14, 0, 0, 0; 130
   * - DRC markers (main rules), static IR drop, power
     - 0, 0.133%, 82.17 mW
     - 0, 0.133%, 82.08 mW
     - 0, 0.133%, 82.19 mW
   * - Record, figures within 2% of ``runs/signoff.csv``
     - 17 of 17
     - 18 of 18
     - 18 of 18

The project's own checks passed on each revision's final database: the scan shift through all 8 chains (25 of 25 each), the four-state reset simulation of the RTL and of the routed netlist (28 of 28 each), and for the base the checker proof, the floorplan check (14 of 14) and the clock report (52 of 52: skew 0.589 ns and insertion 2.535 ns at the slow corner, every SRAM clock pin inside its lead window). ``make views`` wrote the views of all three revisions into ``build/views``.

The faults check noted that the project's copies lacked 148 built files of over 1 MB, because the build folder is over 3 GB. The planted faults need none of them, since their build makes the patched sources again from the copy's own files.

What it did not cover
---------------------

The DRC check ran the kit's main rules only, as the configuration states (``decks.extra_rules = false``). The ``rebuilt`` and ``levels`` checks had nothing to judge, since no view is committed and no macro is a hardened block. The run wrote no record: sign-off refuses ``--record`` in a release, so its figures were compared with the rows of ``runs/signoff.csv`` from r14 and from the ``--record`` runs on r15's revisions.
