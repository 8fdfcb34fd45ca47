r32: release 2.0
================

Run r32 is the release run of release 2.0: one ``make signoff`` in a fresh clone of commit eea3814 with an empty build folder and an empty HOME, at the pinned thread counts (8 up to placement, 7 from the tree, 4 for each ECO build) and ``SIGNOFF_CORES=5``::

   make signoff SIGNOFF_CORES=5

Against release 1.1 (r24) the base has the clock tree of release 2.0 and the repair's margin rounds on the routed extraction (records r26, r28 and r30), and eco1, eco2 and eco12 are built by the scripts of r31, which size on the global route, hang new flops by clock arrival and search the routed ECO for pins within the margins. Each revision also runs the pin margin report (``make margin``), so the run has 34 steps against r24's 30.

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - base flow, synthesis to GDS
     - 10:34
     - 11:59
   * - base sign-off and own checks, beside the eco1 and eco2 builds
     - 11:59
     - 12:22
   * - eco1 build
     - 11:59
     - 12:54
   * - eco2 build
     - 11:59
     - 13:03
   * - eco12 build, after eco1's
     - 12:54
     - 13:59
   * - last step (eco12's clock and margin reports)
     - 14:22
     - 14:25

The whole run took 3 h 51 min (10:34:11 to 14:25:33), against the estimate of 3 h 30 min; the base's flow took 1 h 25 min.

Databases
---------

First 12 digits of the SHA-1 of each database of the run::

   base 3_place.odb     dc6ae371f69f   (the same as r14's and r24's)
   base 4_cts.odb       50678b315d14
   base 5_2_route.odb   e6dc6ab0813f
   base 6_final.odb     1056a3ece91e
   eco1 6_final.odb     0136accf1f0d
   eco2 6_final.odb     c86111ea6037
   eco12 6_final.odb    0cbf097aff19

The records r30 and r31 did not write the digests of their databases, so the databases cannot be compared with them byte for byte. Their figures can: every figure that ``runs/signoff.csv`` holds for the four revisions equals this run's figure to the six digits of the record, the clock reports give the insertion, skew and pass counts that r30 and r31 record (52 of 52 each), and the margin report passes on each, as there. The picture that ``make flow-layout-picture`` renders from this run's base GDS is the same file, byte for byte, as ``runs/pictures/r30_final.png``, so that picture stands for the base of release 2.0.

Result
------

::

   SIGNOFF PASS scanout_lockstep-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS scanout_lockstep-eco1: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS scanout_lockstep-eco2: 31 passed; not applicable: lock, rebuilt, levels
   SIGNOFF PASS scanout_lockstep-eco12: 31 passed; not applicable: lock, rebuilt, levels
   signoff-all: 34 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - base
     - eco1
     - eco2
     - eco12
   * - Setup, hold
     - +0.392 ns, +0.051 ns
     - +0.392 ns, +0.055 ns
     - +0.392 ns, +0.051 ns
     - +0.392 ns, +0.055 ns
   * - Clock skew, port registers about their mean, clock pin slew
     - 0.409 ns, 0.117 ns, 102 ps
     - 0.409 ns, 0.117 ns, 102 ps
     - 0.410 ns, 0.117 ns, 111 ps
     - 0.410 ns, 0.117 ns, 110 ps
   * - Clock network power (goal at most 28.0 mW), total power
     - 24.351 mW, 65.83 mW
     - 24.309 mW, 65.75 mW
     - 24.358 mW, 65.85 mW
     - 24.316 mW, 65.77 mW
   * - Mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - Coverage, lines and branches
     - 99.7%, 99.0%
     - 99.7%, 99.0%
     - 99.8%, 99.2%
     - 99.8%, 99.2%
   * - Planted faults caught
     - none listed
     - 2 of 2
     - 2 of 2
     - 4 of 4
   * - Frozen: added, removed, moved, resized; nets routed again; ``eco_cells_changed`` (goal at most 300)
     - not applicable
     - 127, 14, 0, 0; 440; 127
     - 32, 0, 0, 0; 274; 32
     - 32, 0, 0, 0; 278; 32
   * - DRC markers (main rules), static IR drop, placed cells
     - 0, 0.107%, 77,553
     - 0, 0.107%, 77,725
     - 0, 0.107%, 77,706
     - 0, 0.107%, 77,879
   * - Record, figures within 2% of ``runs/signoff.csv``
     - 17 of 17
     - 18 of 18
     - 18 of 18
     - 18 of 18
   * - Clock report (``clk_core`` at the slow corner)
     - 52 passed, 0 failed; insertion 2.410 ns, skew 0.409 ns; 22 SRAM pins lead by 0.721 to 1.169 ns
     - 52 passed, 0 failed; insertion 2.410 ns, skew 0.409 ns
     - 52 passed, 0 failed; insertion 2.411 ns, skew 0.410 ns
     - 52 passed, 0 failed; insertion 2.410 ns, skew 0.410 ns
   * - Pin margin report (``make margin``)
     - 3 passed, 0 failed
     - 3 passed, 0 failed
     - 3 passed, 0 failed
     - 3 passed, 0 failed

The summary of ``scripts/signoff_all.sh``::

   base-check-floorplan         pass
   base-clock                   pass
   base-formal                  pass
   base-margin                  pass
   base-reset-x-netlist         pass
   base-reset-x                 pass
   base-scan-shift              pass
   base-signoff                 pass
   base-top-grid                pass
   base-views                   pass
   eco1-build                   pass
   eco1-clock                   pass
   eco1-margin                  pass
   eco1-reset-x-netlist         pass
   eco1-reset-x                 pass
   eco1-scan-shift              pass
   eco1-signoff                 pass
   eco1-views                   pass
   eco12-build                  pass
   eco12-clock                  pass
   eco12-margin                 pass
   eco12-reset-x-netlist        pass
   eco12-reset-x                pass
   eco12-scan-shift             pass
   eco12-signoff                pass
   eco12-views                  pass
   eco2-build                   pass
   eco2-clock                   pass
   eco2-margin                  pass
   eco2-reset-x-netlist         pass
   eco2-reset-x                 pass
   eco2-scan-shift              pass
   eco2-signoff                 pass
   eco2-views                   pass

The project's own checks passed on each revision's final database: the scan shift through all 8 chains (25 of 25 each), the four-state reset simulation of the RTL and of the routed netlist (28 of 28 each), the clock report (52 of 52 each) and the pin margin report at the three corners, and for the base the checker proof, the floorplan check and ``make top-grid`` on the base's abstract. ``make views`` wrote the views of all four revisions into ``build/views``, one timing model per corner, each in a session with that corner alone.

What it did not cover
---------------------

The DRC check ran the kit's main rules only, as the configuration states (``decks.extra_rules = false``). The ``rebuilt`` and ``levels`` checks had nothing to judge, since no view is committed and no macro is a hardened block, and ``lock`` found no ``../shared/lock`` beside the fresh clone, so it compared nothing there. In the project's own checkout of the same commit, ``signoff run signoff/scanout_lockstep.toml -D rev=base --only lock`` (its own ``--out``) passed 3 of 3 items: the copies of the locked limits and of the locked testbench equal the lock. The run wrote no record: sign-off refuses ``--record`` in a release, so its figures were compared with the rows of ``runs/signoff.csv`` from r30 for the base and r31 for the revisions. ``make top-grid`` ran on the base's abstract only, since the four revisions share the outline, pins and supply stripes. On eco2 and eco12 the ECO scripts leave two drivers at 9 loads of 8 when antenna diodes are counted as loads (FLW-0811), as in r31; sign-off's fanout check, which does not count them, passes.
