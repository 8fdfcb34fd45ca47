r37: release 2.1
================

Run r37 is the release run of release 2.1, the mended RTL: one ``make signoff`` in a fresh clone of commit 9a3cf3f with an empty build folder and an empty HOME, at the pinned thread counts (8 up to placement, 7 from the tree, 4 for each ECO build) and ``SIGNOFF_CORES=5``, with the environment cleared but for ``PATH``, ``PDK_ROOT``, ``FLOW_HOME``, ``PYTHON_EXE`` and ``HOME``::

   make signoff SIGNOFF_CORES=5

Against release 2.0 (r32) the RTL carries the five mends, path B's signature queue has a soft placement blockage in the band beneath it (commit 8b73d1b), and eco1's and eco2's patches and scripts are those carried onto the mended netlist (eco2's at commit 1eba085). The record runs of the same files are r34 (base), r35 (eco1) and r36 (eco2, eco12), and ``runs/signoff.csv`` holds their rows. An earlier release run of commit 20a01e1, started on another machine, built the base (the same databases as r34's) and was cut off by the end of its machine before its sign-offs had ended; it gave no result and is not counted. This run began again from an empty build.

The first 16 minutes of the run shared the machine with a run of ``bash .ci/run`` on the same commit in another clone (14 of 14 steps passed).

Time
----

.. list-table::
   :header-rows: 1

   * - Step
     - Start
     - End
   * - base flow, synthesis to GDS
     - 14:33
     - 16:21
   * - base sign-off and own checks, beside the eco1 and eco2 builds
     - 16:26
     - 16:58
   * - eco1 build
     - 16:26
     - 17:16
   * - eco2 build
     - 16:26
     - 17:37
   * - eco12 build, after eco1's
     - 17:16
     - 18:15
   * - eco12 sign-off and own checks
     - 18:15
     - 19:08

The whole run took 4 h 35 min (14:33:13 to 19:08:19), against 3 h 51 min for r32; the base's flow took 1 h 48 min against r32's 1 h 25 min.

Databases
---------

First 12 digits of the SHA-1 of each database of the run::

   base 3_place.odb     e00bbf614a22
   base 4_cts.odb       e521ecf3c996
   base 5_2_route.odb   ab9e4c7ed30c
   base 6_final.odb     aab6370ae246
   eco1 6_final.odb     aca9c2b55ad5
   eco2 6_final.odb     8a4d2835e298
   eco12 6_final.odb    7a59adadd4c6

These are the digests that the records r34, r35 and r36 give, every one: the release run built the databases of the record runs again byte for byte, so the rows of ``runs/signoff.csv`` are figures of these databases. The picture that ``make flow-layout-picture`` renders from this run's base GDS is the same file, byte for byte, as ``runs/pictures/r34_final.png``, so that picture stands for the base of release 2.1.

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
     - +0.234 ns, +0.053 ns
     - +0.227 ns, +0.051 ns
     - +0.233 ns, +0.053 ns
     - +0.224 ns, +0.051 ns
   * - Clock skew, port registers about their mean, clock pin slew
     - 0.394 ns, 0.107 ns, 100 ps
     - 0.393 ns, 0.107 ns, 100 ps
     - 0.394 ns, 0.107 ns, 100 ps
     - 0.394 ns, 0.107 ns, 100 ps
   * - Clock network power (goal at most 28.0 mW), total power
     - 23.126 mW, 64.49 mW
     - 23.081 mW, 64.41 mW
     - 23.143 mW, 64.52 mW
     - 23.098 mW, 64.44 mW
   * - Mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Coverage, lines and branches
     - 99.4%, 98.8%
     - 99.4%, 98.8%
     - 99.4%, 98.8%
     - 99.4%, 98.8%
   * - Planted faults caught
     - none listed
     - 2 of 2
     - 2 of 2
     - 4 of 4
   * - Frozen: added, removed, moved, resized; nets routed again; ``eco_cells_changed`` (goal at most 300)
     - not applicable
     - 126, 19, 0, 0; 418; 126
     - 48, 0, 0, 0; 257; 48
     - 49, 0, 0, 0; 258; 49
   * - DRC markers (main rules), static IR drop, placed cells
     - 0, 0.088%, 77,197
     - 0, 0.088%, 77,353
     - 0, 0.088%, 77,333
     - 0, 0.088%, 77,494
   * - Record, figures within 2% of ``runs/signoff.csv``
     - 17 of 17
     - 18 of 18
     - 18 of 18
     - 18 of 18
   * - Clock report (``clk_core`` at the slow corner)
     - 52 passed, 0 failed; insertion 2.295 ns, skew 0.394 ns; 22 SRAM pins lead by 0.736 to 1.010 ns
     - 52 passed, 0 failed; insertion 2.295 ns, skew 0.393 ns
     - 52 passed, 0 failed; insertion 2.296 ns, skew 0.394 ns
     - 52 passed, 0 failed; insertion 2.296 ns, skew 0.394 ns
   * - Pin margin report (``make margin``)
     - 3 passed, 0 failed
     - 3 passed, 0 failed
     - 3 passed, 0 failed
     - 3 passed, 0 failed

Every figure that ``runs/signoff.csv`` holds for the four revisions (15 rows for the base, 16 for each ECO revision) equals this run's figure to the six digits of the record, read from each revision's ``report.json``. The record check counts the two items ``listed`` and ``measured`` beside the figures.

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

The project's own checks passed on each revision's final database: the scan shift through all 8 chains (25 of 25 each), the four-state reset simulation of the RTL and of the routed netlist (28 of 28 each), the clock report (52 of 52 each) and the pin margin report at the three corners, and for the base the checker proof (base case, induction and cover passed), the floorplan check (14 of 14) and ``make top-grid`` on the base's abstract. ``make views`` wrote the views of all four revisions into ``build/views``, one timing model per corner, each in a session with that corner alone.

What it did not cover
---------------------

The DRC check ran the kit's main rules only, as the configuration states (``decks.extra_rules = false``). The ``rebuilt`` and ``levels`` checks had nothing to judge, since no view is committed and no macro is a hardened block, and ``lock`` found no ``../shared/lock`` beside the fresh clone, so it compared nothing there. In the project's own checkout, ``signoff run signoff/scanout_lockstep.toml -D rev=base --only lock`` (its own ``--out``) passed 2 of 2 items: the copies of the locked limits equal the lock. The run wrote no record: sign-off refuses ``--record`` in a release, so its figures were compared with the rows of ``runs/signoff.csv`` from r34 for the base, r35 for eco1 and r36 for eco2 and eco12. ``make top-grid`` ran on the base's abstract only, since the four revisions share the outline, pins and supply stripes. The ECO scripts' buffer chain on ``u_reg_file/eco2_clear_inverse`` in eco2 and eco12 (record r36) is in these databases, which are r36's files.
