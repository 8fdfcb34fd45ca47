r36: eco2 and eco12 of the mended RTL on r34's base
===================================================

Run r36 builds eco2 and eco12 of the mended RTL again on r34's base with eco2's mended script (commit 1eba085, which builds path A's full-queue compare as ``q_count == 64`` exactly), in r34's clone at commit 20a01e1, and signs both off with ``--record``. eco1 of r35 stands: its script, synthesis and start are unchanged, so ``make eco12`` found eco1's stamp equal and used r35's eco1 database.

::

   make eco2                  # beside: make eco12 (4 threads each)
   signoff run signoff/scanout_lockstep.toml -D rev=eco2 -j 4 --record --out build/signoff/eco2
   signoff run signoff/scanout_lockstep.toml -D rev=eco12 -j 4 --record --out build/signoff/eco12

Each sign-off ran with the revision's own steps of ``scripts/signoff_all.sh`` (scan shift, the RTL and routed-netlist reset simulations, the views, the clock report and the pin margin report), at ``SIGNOFF_CORES=4``. The builds ran from 09:40 to 10:47 (eco2) and 10:58 (eco12); eco2's steps ended at 11:24 and eco12's at 11:36.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco2
     - eco12
   * - Start
     - r34's base
     - r35's eco1
   * - Build (ECO script)
     - 136 cells added, 0 removed, 0 moved, 101 nets routed again
     - 141 added, 0 removed, 0 moved, 103 nets routed again
   * - New flops' clock arrival, slow (window 1.901 to 2.295 ns)
     - ``status_overflow`` 2.095, ``irq_overflow_enable`` 2.181 (reach 1,200 um), ``rec_dropped`` 2.129 ns
     - 2.095, 2.181, 2.130 ns
   * - ECO's own nets at global route, slow: worst slew before sizing, after three rounds
     - 3.098 ns, 1.910 ns; 18 cells, the address taps' buffers among them, still outside the global route's margins (FLW-0914)
     - 3.098 ns, 1.910 ns; the same 18 cells
   * - ECO's own paths at global route, setup at slow, after rounds 1, 2 and 3
     - +0.352, +0.047, -0.323 ns
     - the same rounds, -0.323 ns after the third
   * - ECO's own nets routed, worst slew at slow, before the rounds after routing
     - 1.432 ns
     - 1.552 ns
   * - Rounds after routing
     - round 1: nine drivers over eight loads split, one buffer beside ``u_lanes_a/place26019`` (0.251 pF); round 2: three more splits
     - round 1: the same ten; round 2: four splits
   * - Left after the rounds, diodes counted as loads
     - nothing
     - nothing
   * - ECO's own nets routed: worst slew at slow, typical, fast
     - 1.417, 0.799, 0.494 ns
     - 1.386, 0.808, 0.466 ns
   * - ECO's own nets routed: worst capacitance at slow, typical, fast
     - 132.4, 119.3, 106.4 fF
     - 138.5, 125.9, 113.5 fF
   * - ECO's own paths routed: setup at slow, typical, fast
     - +0.568, +3.680, +5.400 ns
     - +0.725, +3.765, +5.451 ns
   * - ECO's own paths routed: hold at slow, typical, fast
     - +0.602, +0.350, +0.203 ns
     - +0.602, +0.350, +0.203 ns
   * - ``eco_cells_changed`` (at most 300)
     - 48
     - 49
   * - Sign-off
     - SIGNOFF PASS, 30 passed; not applicable: lock, rebuilt, levels, record
     - SIGNOFF PASS, 30 passed; the same
   * - Setup, hold (sign-off, every corner and mode)
     - +0.233 ns, +0.053 ns
     - +0.224 ns, +0.051 ns
   * - Clock network power, power (workload, typical)
     - 23.14 mW, 64.52 mW
     - 23.10 mW, 64.44 mW
   * - Equivalence with the synthesised netlist; with the RTL
     - 11,649 of 11,649 registers; 11,546 of 11,667 (the rest are path A's blend sums, as in the base)
     - 11,653 of 11,653; 11,544 of 11,667
   * - Planted faults caught by the bench
     - 2 of 2
     - 4 of 4
   * - Clock report: insertion, skew at slow (``clk_core``)
     - 2.296, 0.394 ns; 52 passed
     - 2.296, 0.394 ns; 52 passed
   * - Pin margin report
     - 3 passed
     - 3 passed
   * - Scan shift, reset simulations (RTL, routed netlist), views
     - 25 of 25, 28 and 28 of 28, built
     - 25 of 25, 28 and 28 of 28, built

The rows of ``runs/signoff.csv`` for eco2 and eco12 are r36's (commit db524f8). With r34's base and r35's eco1, every revision of the mended RTL has its own rows.

``u_signature_a.rec_dropped``, the register that failed both proofs in r35, is now proved equal to the synthesised netlist and to the RTL in both revisions.

Read and not changed
--------------------

- At global route the sizing rounds lowered the slew of eco2's own nets from 3.098 to 1.910 ns but took the estimated setup of its own paths from +0.352 ns after the first round to -0.323 ns after the third. The routed extraction gives +0.417 ns before the rounds after routing and +0.568 ns after them, and sign-off's worst path in both revisions is the base's, from ``u_checker/b_data[31]`` to the clock gate of the checker's fault log (record r34). The cause, read from the build's lines (FLW-0907, FLW-0908) and the final database: ``u_reg_file/eco2_clear_inverse``, a ``nand4_1`` with no larger drive, lies about 480 um from its one load, ``eco2_flag_next``. Each pass that found its net outside the slew margin gave it a buffer at the middle of its loads, beside the previous buffer, so twelve buffers stand in series next to ``eco2_flag_next`` (``eco2_buffer_0`` to ``_11``, up to ``buf_16``), and the long wire stays on the ``nand4_1``. eco12 has the same chain.
- 18 cells, the address taps' buffers among them, stay outside the global route's margins after three rounds (FLW-0914), as the rounds stop there. After routing and the rounds after it, none of the ECO's pins is within the repair's margins or over its fanout limit.
- eco12 took eco2's change on eco1 with the same flops, taps and buffers as eco2; its slews differ by the routes.

Databases
---------

First 12 digits of the SHA-1 of each final database of the mended RTL in r34's clone (r34's base, r35's eco1, r36's eco2 and eco12)::

   base 3_place.odb     e00bbf614a22
   base 4_cts.odb       e521ecf3c996
   base 5_2_route.odb   ab9e4c7ed30c
   base 6_final.odb     aab6370ae246
   eco1 6_final.odb     aca9c2b55ad5
   eco2 6_final.odb     8a4d2835e298
   eco12 6_final.odb    7a59adadd4c6

The base was also built again from a fresh clone of commit 20a01e1 with an empty build folder and an empty HOME (``make final`` at the pinned thread counts, 09:40 to 11:25, as the first part of a release run). Its ``3_place.odb``, ``4_cts.odb``, ``5_2_route.odb`` and ``6_final.odb`` are r34's above, byte for byte.
