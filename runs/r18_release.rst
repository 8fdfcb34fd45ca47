r18: make signoff from an empty build at commit 11002b8
=======================================================

Run r18 is the first ``make signoff`` to end: the base revision from a clean checkout to GDS, both ECO revisions built on it, ``signoff run --release`` and the project's own checks on each revision, and the views of all three. It ran in a fresh clone of commit 11002b8 with an empty build folder, at the pinned thread counts (8 up to placement, 7 from the tree, 4 for each ECO build) and ``SIGNOFF_CORES=5``::

   make signoff SIGNOFF_CORES=5

An earlier attempt at the same commits had been made in three parts on the previous machine. Its sign-off runs were cut off when that machine was shut down, and none of its results survived, so r18 started again from nothing on a new machine of the same kind.

Time
----

The new machine is about twice as fast as the old one, so the whole run took 2 h 43 min, with nothing else running for most of it.

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - base flow, synthesis to GDS
     - 11:14
     - 12:41
   * - base sign-off and own checks, beside the eco1 and eco2 builds
     - 12:41
     - 13:10
   * - eco1 build
     - 12:41
     - 13:15
   * - eco1 sign-off and own checks
     - 13:15
     - 13:47
   * - eco2 build
     - 12:41
     - 13:28
   * - eco2 sign-off and own checks
     - 13:28
     - 13:57

Detailed routing of the base took 33 minutes.

Databases
---------

The databases are the same as r14's and r15's, byte for byte (first 12 digits of the SHA-1), so the thread pinning holds across machines of this kind::

   3_place.odb       dc6ae371f69f   (r10, r14)
   4_cts.odb         8095f3932a0f   (r14)
   5_2_route.odb     0fce7da48674   (r14)
   6_final.odb       79213245c782   (r14)
   eco1 6_final.odb  920a2343e42e   (r15)
   eco2 6_final.odb  c29c4423c89e   (r15)

``5_1_grt.odb`` differs from r14's in its bytes, as it did in every rebuild, and the next stage's database does not. The GDS files were not compared. The layout is the one in ``runs/pictures/r14_final.png``.

Result
------

::

   SIGNOFF PASS scanout_lockstep-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scanout_lockstep-eco1: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS scanout_lockstep-eco2: 31 passed; not applicable: rebuilt, levels, faults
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
   * - Cells at synthesis
     - 54,007
     - 54,078
     - 54,003
   * - Power
     - 82.17 mW
     - 82.08 mW
     - 82.19 mW
   * - Goal ``eco_cells_changed`` (at most 300)
     - not applicable
     - 119
     - 14
   * - Record, figures within 2% of ``runs/signoff.csv``
     - 17 of 17
     - 18 of 18
     - 18 of 18

The project's own checks passed on each revision's final database: the scan shift through all 8 chains (25 of 25 each), the four-state reset simulation of the RTL and of the routed netlist (28 of 28 each), and for the base also the checker proof, the floorplan check (14 of 14) and the clock report (52 of 52). The clock report gives the same figures as on r14: skew 0.589 ns at the slow corner, insertion 2.535 ns, every SRAM clock pin inside its lead window (0.798 to 1.131 ns at the slow corner), and the port registers of each interface within 0.134 ns of the clock's mean. ``make views`` wrote the views of all three revisions.

What it did not cover
---------------------

The ``faults`` check had nothing to judge at this commit. Commit e3ad086 adds planted faults to both ECO revisions (run r19), so release 1.0 is made from that commit (run r20). The DRC check ran the kit's main rules only, as the configuration states.
