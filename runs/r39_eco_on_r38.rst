r39: eco1, eco2 and eco12 on r38's base
=======================================

Run r39 builds eco1, eco2 and eco12 on r38's base and signs each off with ``--record``, in r38's clone, within ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5`` (eco1 and eco2 built beside the base's sign-off, eco12 once eco1 had passed, 4 threads each).

The first attempt, at commit d900362, built eco1, but eco2's build stopped in its second round after routing: ``Error: eco2.tcl, 73 unrouted nets remain``, with ``clknet_7_6__leaf_clk_core_regs`` not routed. The incremental global route of that round had taken out the wire of this held clock net (the trunk count fell from 144 to 143 nets), and the detailed router left it open. The repair's margin rounds already save the held clock wires before ``global_route -end_incremental`` and lay back any that it took out (FLW-0803), and r38's repair laid back two that way. The ECO rounds had no such step. They now have it (commit 67b8088, FLW-0813), and the run was started again at that commit, with the first attempt's eco1 and eco12 results set aside. The base's stages were found unchanged and its sign-off and checks ran again with the same results.

::

   eco1   every round: 0 held clock wires laid back; 6_final.odb 69392e04df86, the first attempt's byte for byte
   eco2   round 2 after routing: 1 held clock wires that the global router took out are laid back:
          clknet_7_6__leaf_clk_core_regs

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
     - eco12
   * - Start
     - r38's base
     - r38's base
     - eco1
   * - Build (ECO script)
     - 174 cells added, 14 removed, 0 moved, 331 nets routed again
     - 130 added, 0 removed, 0 moved, 98 nets routed again
     - 119 added, 0 removed, 0 moved, 92 nets routed again
   * - New flops' clock arrival, slow (window 1.968 to 2.506 ns)
     - ``tt_update[0]`` 2.044, ``first_tt[0]`` 2.175, ``tt_update[1]`` 2.183, ``first_tt[1]`` 2.183 ns
     - ``status_overflow`` 2.161, ``irq_overflow_enable`` 2.162 (reach 1,200 um), ``rec_dropped`` 2.196 ns
     - 2.161, 2.162, 2.196 ns (window 1.969 to 2.506 ns)
   * - ECO's own nets at global route, slow: worst slew before sizing, after the rounds
     - 1.061 ns, no round needed
     - 2.146 ns, 2.031 ns after three rounds; 18 cells still outside the global route's margins (FLW-0914), the twelve buffers behind ``eco2_clear_inverse`` among them
     - 2.146 ns, 2.031 ns after three rounds; the same 18 cells (FLW-0914)
   * - ECO's own paths at global route, setup at slow, before and after rounds 1, 2 and 3
     - +2.152 ns
     - +0.035, +0.611, +0.146, -0.119 ns
     - +0.035, +0.612, +0.147, -0.118 ns
   * - ECO's own nets routed, worst slew at slow, before the rounds after routing
     - 1.125 ns
     - 1.534 ns
     - 1.530 ns
   * - Rounds after routing
     - two: 6 splits of drivers over eight loads, then 2
     - two: 10 splits, then one split and one buffer beside the driver of ``fanout32328`` for 0.257 pF
     - one: 9 splits
   * - Left after the rounds, diodes counted as loads
     - nothing
     - ``eco2_margin_11/X`` at 11 loads of 8 (FLW-0811)
     - nothing
   * - ECO's own nets routed, worst slew at slow, typical, fast
     - 0.975, 0.578, 0.340 ns
     - 1.426, 0.784, 0.498 ns
     - 1.427, 0.785, 0.498 ns
   * - ECO's own paths routed, setup at slow, typical, fast
     - +2.136, +4.444, +5.826 ns
     - +0.745, +3.799, +5.459 ns
     - +0.683, +3.762, +5.438 ns
   * - ECO's own paths routed, hold at slow, typical, fast
     - +0.650, +0.360, +0.199 ns
     - +0.568, +0.323, +0.182 ns
     - +0.580, +0.329, +0.185 ns
   * - Sign-off, ``signoff run -D rev=REV --record``
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
     - SIGNOFF PASS, 30 passed
   * - Setup, hold (sign-off, every corner and mode)
     - +0.477, +0.052 ns
     - +0.478, +0.052 ns
     - +0.475, +0.052 ns
   * - Clock network power, total power (sign-off, workload)
     - 23.93, 65.25 mW
     - 23.98, 65.36 mW
     - 23.94, 65.28 mW
   * - Goal ``eco_cells_changed`` (at most 300)
     - 128
     - 46
     - 43
   * - Fanout, sign-off's count
     - 8 of 8 (``_109_/Y``)
     - 5 of 8 at ``eco2_margin_11/X``, the worst
     - 8 of 8 (``_109_/Y``)
   * - Planted faults caught by the bench
     - 2 of 2
     - 2 of 2
     - 4 of 4
   * - Clock report at slow: insertion, skew (``clk_core``)
     - 2.506, 0.537 ns; 52 passed
     - 2.506, 0.538 ns; 52 passed
     - 2.506, 0.537 ns; 52 passed
   * - Own steps: scan shift, reset simulations (RTL, routed netlist), views, margin report
     - 25 of 25, 28 and 28 of 28, built, 3 of 3
     - 25 of 25, 28 and 28 of 28, built, 3 of 3
     - 25 of 25, 28 and 28 of 28, built, 3 of 3

Sign-off's worst slew and capacitance pins are the base's on every revision (0.4766 of 0.5952 ns at ``u_fetch_b/u_index_fifo/u_macro/B_ADDR[3]``, 52.94 of 64 fF at ``u_lanes_a/u_palette_tt_0/u_macro/A_DOUT[11]``). The mutants' survivors are the base's two. The ECO's new flops join leaf nets within the clock's window, and every mean clock arrival of the integration notes' table is within 1 ps of the base's on each revision.

eco2's sizing at global route again strung twelve buffers behind ``u_reg_file/eco2_clear_inverse`` in eco2 and eco12 and left 18 cells outside the global route's margins (FLW-0914), as in release 2.1 (README, Known problems). The routed ECO paths keep +0.745 ns (eco2) and +0.683 ns (eco12) at the slow corner. eco2's second round after routing leaves its new buffer ``eco2_margin_11/X`` at 11 loads of 8 with the antenna diodes counted (FLW-0811), 5 in sign-off's count.

The whole ``make signoff SIGNOFF_ARGS=--record`` ran from 00:22 to 02:51 and ended with ``signoff-all: 34 passed, 0 failed``. Database digests (first 12 hex digits of SHA-256), for a later release run to compare:

::

   base   3_place 61233119c4be, 4_cts 3bda8df87c6c, 5_2_route a0452ab4c6b0, 6_final b314617bba33
   eco1   6_final 69392e04df86
   eco2   6_final 357eec6c9a03
   eco12  6_final 517c822eeb57
