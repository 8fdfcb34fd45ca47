r38: the access sequencer mended, base revision laid out again and signed off
=============================================================================

Release 2.1 lost a register access that reached the core while a held ``CTRL.A_EN`` took effect. ``take``, the enable of ``reg_file``'s command copy, is held off from the enable taking effect until path A's read manager begins its first frame, but the access sequencer left ``IDLE`` on the synchronised request alone. An access whose request was synchronised in those three cycles was never loaded into the command copy. The sequencer performed the previous access again in its place and acknowledged it, so a write was lost, a read returned another register's value, and the previous access, which could be a write, was performed twice. The sequencer now leaves ``IDLE`` only on ``take`` (commit 1519fc9), so it performs exactly the access that the command copy holds. eco1's and eco2's patches leave the sequencer alone and apply to the mended file with offsets only.

The bench's ``short`` run has a new part, ``accesses_at_held_enable`` (commit d900362). It disables path A with bursts outstanding, writes ``CTRL`` = 1 at once, and goes on with ``STATUS`` reads, ``TRAIL`` writes and ``TRAIL`` reads every 32 cycles until the enable has taken effect, over 92 rounds in which the read latency steps from 70 to 161 cycles. The register driver now checks that every write acknowledges with ``reg_rdata`` = 0.

::

   release 2.1's reg_file   accesses at a held enable: 92 rounds, 1172 accesses checked, 12 misses in 9 rounds
                            round 25 (latency 93), access 10 after CTRL = 1: write of TRAIL = 1 acknowledged
                            with reg_rdata 00080000
                            BENCH FAIL: 15 errors
   mended reg_file          accesses at a held enable: 92 rounds, 1172 accesses checked, 0 misses in 0 rounds
                            path A asked for line 0 0 to 31 cycles after the last access request: 31 of 32
                            offsets, at most 1 in a row missed

Path A's first request of line 0 is the bench's view of the enable taking effect, a fixed few cycles later. One of the 32 offsets of the access period is not reached, because the register requests fall on ``clk_reg`` edges. The defect's window is three offsets wide and is met in nine rounds. The ``short`` run now takes 1.33 ms of simulated time (0.86 ms before). eco1's, eco2's and eco12's benches pass 12 of 12 runs with the patches applied.

The run
-------

Run r38 builds the base from an empty build folder in a fresh clone of commit d900362, with ``make final`` at the pinned thread counts (21:19 to 23:16), and then ``make signoff SIGNOFF_ARGS=--record SIGNOFF_CORES=5``, which signs off the base and builds and signs off eco1, eco2 and eco12 on it (record r39).

::

   synthesis     53,141 cells in sign-off's count (r34: 53,123)
   clock tree    before routing: setup -0.33 ns, 20 endpoints (r34: -0.34 ns)
   global route  overflow 0
   detailed      0 violations
   repair        before it: setup +0.478 ns (slow, r34: -0.041), hold -0.003 ns (fast);
                 10 SRAM outputs over 56 fF, 14 pins over a limit buffered, 4 hold buffers,
                 176 nets rerouted; after it setup +0.478 ns, hold +0.051 ns
   margin 0      16 pins within the margin, 1 SRAM input buffered, 106 nets rerouted
   margin 1      2 pins, 10 nets rerouted
   margin 2      1 split of a driver over eight loads, 13 nets rerouted; setup +0.477 ns, hold +0.052 ns
   left          repair_margin_1_pin_032367/X at 10 loads of 8 with its antenna diodes counted
                 (FLW-0949); 7 of 8 in sign-off's count

Results
-------

``signoff run signoff/scanout_lockstep.toml -D rev=base -j 5 --record``: SIGNOFF PASS, 28 passed (lock, frozen, rebuilt, levels and faults not applicable; the record written).

::

   PASS  slack        setup +0.4772 ns (u_lanes_a/base_delayed[1][32] to path A's graphics blend sum
                      gfx_sum[15] of lane 1), hold +0.0521 ns
   PASS  electrical   slew 0.4766 of 0.5952 ns at u_fetch_b/u_index_fifo/u_macro/B_ADDR[3]
                      capacitance 52.94 of 64 fF at u_lanes_a/u_palette_tt_0/u_macro/A_DOUT[11], fanout 7 of 8
   PASS  clocks       port registers 0.115 ns (clk_core) and 0.086 ns (clk_reg) of 0.5, clock pin slew 105 ps
   PASS  goals        clock_power_mw 23.969 (at most 28), check latency 14, 2.0 pixels per cycle
   PASS  ir           0.092% (VDD), 0.081% (VSS)
   PASS  mutants      29 of 30 and 19 of 20; survivors u_signature_a.frame_step[0] in head_older and
                      u_checker.a_record stuck at 0, as in r34
   PASS  coverage     99.4% of lines, 98.8% of branches

The project's own steps of the same run all passed: scan shift (25 of 25), the RTL and routed-netlist reset simulations (28 of 28 each), the checker proof, the floorplan check (14 of 14; chains of 1,455 and 1,456 flops), the clock report (52 of 52), the margin report (3 of 3), the views and the chip grid (456 VSS crossings connected).

.. list-table::
   :header-rows: 1

   * - Figure
     - r34 (release 2.1)
     - r38
   * - Setup before the repair, slow
     - -0.041 ns
     - +0.478 ns
   * - Setup at sign-off
     - +0.234 ns
     - +0.477 ns
   * - Hold at sign-off
     - +0.053 ns
     - +0.052 ns
   * - Clock network power
     - 23.13 mW
     - 23.97 mW
   * - Power, workload
     - 64.49 mW
     - 65.33 mW
   * - Clock insertion, skew at slow (``clk_core``, clock report)
     - 2.295 ns, 0.394 ns
     - 2.506 ns, 0.538 ns
   * - SRAM clock lead at slow
     - 0.736 to 1.010 ns
     - 0.754 to 1.170 ns
   * - Placed cells
     - 77,197
     - 77,042

The new placement moved the worst setup path. The record comparison from ``u_checker/b_data[31]`` across the die to the fault log's clock gate, r34's worst path, is no longer the worst, and the worst now lies inside path A's graphics blend. The clock tree is built by the same flow, and on this placement it reaches ``u_fetch_b/base_read_data[7]`` at 2.506 ns at the slow corner, which widens the skew to 0.538 ns, 12 ps inside the 0.55 ns target (limit 0.6 ns). The cause was not studied. Nothing in the design or flow was changed for either.
