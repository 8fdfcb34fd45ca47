r24: release 1.1
================

Run r24 is the release run of release 1.1: one ``make signoff`` in a fresh clone of commit 074a3c0 with an empty build folder, at the pinned thread counts (8 up to placement, 7 from the tree, 4 for each ECO build) and ``SIGNOFF_CORES=5``::

   make signoff SIGNOFF_CORES=5

Against release 1.0 (r20) it adds revision eco12 and the chip grid on the base's abstract, builds eco1 and eco2 with the sized ECO scripts of r22, and runs the clock report on every revision. CI ran beside it on a clean clone of the same commit for its first ten minutes (11 of 11 steps passed in 561 s).

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - base flow, synthesis to GDS
     - 22:53
     - 00:08
   * - base sign-off and own checks, beside the eco1 and eco2 builds
     - 00:08
     - 00:37
   * - eco2 build
     - 00:08
     - 00:32
   * - eco1 build
     - 00:08
     - 00:45
   * - eco12 build, after eco1's
     - 00:45
     - 01:15
   * - last step (eco12's sign-off and clock report)
     - 01:15
     - 01:37

Databases
---------

The base's databases equal r20's, and so r14's, byte for byte, and each ECO revision's final database equals its record run's (first 12 digits of the SHA-1)::

   base 3_place.odb     dc6ae371f69f
   base 4_cts.odb       8095f3932a0f
   base 5_2_route.odb   0fce7da48674
   base 6_final.odb     79213245c782
   eco1 6_final.odb     04fd82de9ca8   (r22)
   eco2 6_final.odb     e0b3a1322e06   (r22)
   eco12 6_final.odb    afac005c9a2d   (r23)

The picture that ``make flow-layout-picture`` renders from r24's base GDS is the same file, byte for byte, as ``runs/pictures/r14_final.png``, so that picture stands for the base. eco12's layout is in ``runs/pictures/r23_eco12_final.png``.

Result
------

::

   SIGNOFF PASS scanout_lockstep-base: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS scanout_lockstep-eco1: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS scanout_lockstep-eco2: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS scanout_lockstep-eco12: 32 passed; not applicable: rebuilt, levels
   signoff-all: 30 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base
     - eco1
     - eco2
     - eco12
   * - Setup, hold
     - +0.394 ns, +0.054 ns
     - +0.389 ns, +0.054 ns
     - +0.332 ns, +0.054 ns
     - +0.379 ns, +0.054 ns
   * - Clock skew, port registers about their mean, clock pin slew
     - 0.589 ns, 0.134 ns, 92 ps
     - 0.589 ns, 0.135 ns, 92 ps
     - 0.589 ns, 0.135 ns, 92 ps
     - 0.589 ns, 0.135 ns, 92 ps
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 99.7%, 99.0%
   * - Planted faults caught
     - none listed
     - 2 of 2
     - 2 of 2
     - 4 of 4
   * - Frozen: added, removed, moved, resized; nets routed again
     - not applicable
     - 119, 14, 0, 0; 417
     - 14, 0, 0, 0; 80
     - 14, 0, 0, 0; 95
   * - DRC markers (main rules), static IR drop, power
     - 0, 0.133%, 82.17 mW
     - 0, 0.133%, 82.09 mW
     - 0, 0.133%, 82.18 mW
     - 0, 0.133%, 82.10 mW
   * - Record, figures within 2% of ``runs/signoff.csv``
     - 17 of 17
     - 18 of 18
     - 18 of 18
     - 18 of 18
   * - Clock report
     - 52 passed, 0 failed; skew 0.589 ns; 22 SRAM pins from 0.798 to 1.131 ns
     - 52 passed, 0 failed; skew 0.589 ns; 22 SRAM pins from 0.799 to 1.131 ns
     - 52 passed, 0 failed; skew 0.589 ns; 22 SRAM pins from 0.798 to 1.131 ns
     - 52 passed, 0 failed; skew 0.589 ns; 22 SRAM pins from 0.798 to 1.131 ns

The summary of ``scripts/signoff_all.sh``::

   base-check-floorplan         pass
   base-clock                   pass
   base-formal                  pass
   base-reset-x-netlist         pass
   base-reset-x                 pass
   base-scan-shift              pass
   base-signoff                 pass
   base-top-grid                pass
   base-views                   pass
   eco1-build                   pass
   eco1-clock                   pass
   eco1-reset-x-netlist         pass
   eco1-reset-x                 pass
   eco1-scan-shift              pass
   eco1-signoff                 pass
   eco1-views                   pass
   eco12-build                  pass
   eco12-clock                  pass
   eco12-reset-x-netlist        pass
   eco12-reset-x                pass
   eco12-scan-shift             pass
   eco12-signoff                pass
   eco12-views                  pass
   eco2-build                   pass
   eco2-clock                   pass
   eco2-reset-x-netlist         pass
   eco2-reset-x                 pass
   eco2-scan-shift              pass
   eco2-signoff                 pass
   eco2-views                   pass


The project's own checks passed on each revision's final database: the scan shift through all 8 chains (25 of 25 each), the four-state reset simulation of the RTL and of the routed netlist (28 of 28 each), and for the base the checker proof, the floorplan check and ``make top-grid`` on the new abstract (481 of 481 VDD and 456 of 456 VSS crossings). ``make views`` wrote the views of all four revisions into ``build/views``. The whole run took 9,844 s (2 h 44 min).

What it did not cover
---------------------

The DRC check ran the kit's main rules only, as the configuration states (``decks.extra_rules = false``). The ``rebuilt`` and ``levels`` checks had nothing to judge, since no view is committed and no macro is a hardened block. The run wrote no record: sign-off refuses ``--record`` in a release, so its figures were compared with the rows of ``runs/signoff.csv`` from r14 for the base and from r22 and r23 for the revisions. ``make top-grid`` ran on the base's abstract only, since the four revisions share the outline, pins and supply stripes.
