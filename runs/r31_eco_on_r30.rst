r31: eco1, eco2 and eco12 on the base of r30
=============================================

Run r31 builds the three ECO revisions on r30's base with ``make eco1``, ``make eco2`` and ``make eco12`` at 4 threads each, with the scripts of commit e74ec44, and signs each off with ``--record`` (``-j 5``). eco1 and eco2 ran side by side, and eco12 on eco1's result beside eco1's and eco2's sign-off.

Changes in the scripts
----------------------

The round after routing (``flow/eco_finish.tcl``) now also searches the routed ECO as the repair searches the base: ``margin_pins`` with the repair's 15% margin and its 3-point guard, and the fanout limit with each antenna diode counted as a load. Each pin found gets a ``sg13g2_buf_4`` made by hand: beside the driver taking over its net, beside an SRAM input or a port-driven pin for that pin alone, or, for a driver over its fanout limit, at the centre of its farthest loads. In r29 the project's margin report had found ``u_signature_b/u_queue/u_macro/A_DOUT[38]`` at 86.9% on eco1 and eco12, a net of the base in the unit that eco1 changes.

A first build of eco1 and eco2 with commit b6a8728 was stopped after its round after routing, since every driver that the round had split to eight loads came back with nine. The new buffer's input is a gate on the driver's long net, and the scripts' antenna step puts a diode beside it (eco1: 8 diodes in the first round for 7 buffers, 4 in the second for 4; eco2 buffered the same 13 drivers in both rounds). A split now moves two loads more than the excess, and no more than seven (commit e74ec44).

ECO nets and paths
------------------

From the builds' own lines (``FLW-0905``, ``FLW-0910``, ``FLW-0918``, ``FLW-0810``), worst over the nets that the ECO's cells drive, and setup and hold on the paths through them.

.. list-table::
   :header-rows: 1

   * - Figure
     - eco1
     - eco2
     - eco12
   * - Start
     - base (r30)
     - base (r30)
     - eco1 (r31)
   * - Global route, slew at slow; rounds of sizing there
     - 1.294 ns; 0
     - 2.756 ns before sizing, 1.710 ns after one round (five gates to their ``_2`` drive)
     - 2.759 ns before sizing, 1.710 ns after one round (the same five gates)
   * - Routed, before the round after routing: slew and capacitance at slow
     - 1.446 ns, 223.6 fF (``eco1_first_true_1_net``)
     - 1.642 ns, 137.3 fF (``eco2_clear_inverse_net``)
     - 1.453 ns, 140.6 fF (``eco2_clear_inverse_net``)
   * - Round 1 after routing
     - ``eco1_first_true_1`` to ``sg13g2_inv_2``, ``first_tt[1]`` to ``sg13g2_sdfrbpq_2``; 7 drivers at 11 to 14 loads split (``place25950``, ``first_tt[1]``, ``active_pipe[12]``, ``tt_update[0]``, ``tt_update[1]``, ``place25954``, ``place28758``)
     - 12 drivers at 9 to 15 loads split (``cmd_addr[2]`` to ``cmd_addr[9]``, ``pal_we``, ``state[2]``, ``place26051``, ``place25970``), and ``u_lanes_a/place25511/X`` at 0.2473 of 0.3 pF buffered beside its driver
     - the same 12 splits and one buffer as eco2
   * - Round 2 after routing
     - ``place25950/X`` at 10 loads split again
     - 5 drivers at 9 to 15 loads split (``place26371``, ``cmd_addr[2]``, ``cmd_addr[7]``, ``cmd_addr[8]``, ``pal_we``)
     - the same 5 splits as eco2
   * - Left after the rounds (FLW-0811)
     - nothing
     - ``place26371/X`` and ``u_reg_file/cmd_addr[7]$_DFF_P_/Q`` at 9 loads of 8, a diode among them
     - the same two drivers as eco2, at 9 loads of 8
   * - Routed, final: slew at slow, typical, fast
     - 1.154, 0.665, 0.380 ns
     - 1.531, 0.842, 0.531 ns
     - 1.348, 0.743, 0.470 ns
   * - Routed, final: worst capacitance at slow, typical, fast
     - 190.0, 171.7, 153.6 fF
     - 180.4, 164.2, 148.1 fF
     - 179.9, 163.7, 147.7 fF
   * - Routed, final: setup on the ECO's paths at slow, typical, fast
     - +1.512, +4.134, +5.673 ns
     - +1.014, +3.980, +5.621 ns
     - +1.008, +3.980, +5.622 ns
   * - Routed, final: hold on the ECO's paths at slow, typical, fast
     - +0.631, +0.367, +0.215 ns
     - +0.927, +0.493, +0.253 ns
     - +0.926, +0.492, +0.252 ns
   * - Cells added, removed, moved (script); nets routed again
     - 186, 12, 0; 336
     - 153, 0, 0; 77
     - 154, 0, 0; 77
   * - New flops' clock arrival, slow, window 2.001 to 2.410 ns
     - 2.168, 2.168, 2.265, 2.205 ns
     - 2.139, 2.120 ns
     - 2.139, 2.120 ns

Every ECO net is within the global route's margins routed (largest slew 1.531 ns against 1.755 ns, eco2). The splits cost eco2 0.33 ns of setup on its own paths at the slow corner, which keep more than 1 ns.

Sign-off
--------

``signoff run signoff/scanout_lockstep.toml -D rev=ecoN -j 5 --record`` on each database wrote its rows of ``runs/signoff.csv``.

::

   SIGNOFF PASS scanout_lockstep-eco1: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS scanout_lockstep-eco2: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS scanout_lockstep-eco12: 31 passed; not applicable: rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - eco1
     - eco2
     - eco12
   * - Frozen: outline, pins, pin order, clock tree, placement
     - 0 changes each
     - 0 changes each
     - 0 changes each (against eco1)
   * - Goal ``eco_cells_changed`` (at most 300)
     - 127
     - 32
     - 32
   * - Goal ``clock_power_mw`` (at most 28)
     - 24.309
     - 24.358
     - 24.316
   * - Power, workload, typical corner
     - 65.75 mW
     - 65.85 mW
     - 65.77 mW
   * - Setup (slow), hold (fast)
     - +0.392, +0.055 ns
     - +0.392, +0.051 ns
     - +0.392, +0.055 ns
   * - Worst capacitance and slew at slow (sign-off ``electrical``)
     - 53.01 of 64 fF, 0.4853 of 0.5952 ns (SRAM pins, as the base)
     - 52.99 of 64 fF, 0.4853 of 0.5952 ns
     - 53.01 of 64 fF, 0.4853 of 0.5952 ns
   * - Planted faults caught
     - 2 of 2
     - 2 of 2
     - 4 of 4
   * - Clock report on sign-off's extraction: insertion, skew at slow
     - 2.410, 0.409 ns; 52 passed
     - 2.411, 0.410 ns; 52 passed
     - 2.410, 0.410 ns; 52 passed
   * - Margin report (``make margin``)
     - 3 passed, 0 failed
     - 3 passed, 0 failed
     - 3 passed, 0 failed

What was not met or not checked
-------------------------------

- The scripts count an antenna diode as a load against the fanout limit of eight, as the repair does, a stricter count than sign-off's, whose fanout items pass on every revision. After their two rounds, eco2 and eco12 leave ``place26371/X`` and ``u_reg_file/cmd_addr[7]$_DFF_P_/Q`` at 9 loads of 8 by that count (FLW-0811). Each split gives the new buffer's input a diode on the driver's long net, and an extra load can come back with it; a third round, or a split that counts the diode it will bring, was not tried.
- Run outside the records on each of the three databases (commit cdc60c4): ``scripts/scan_shift/run.py`` 25 passed, 0 failed; ``scripts/reset_x/run.py`` on the routed netlist 28 passed, 0 failed; ``make views-eco1``, ``views-eco2`` and ``views-eco12`` ended without error. The reset simulations of the revisions' RTL were not run on them; the release run runs them.
