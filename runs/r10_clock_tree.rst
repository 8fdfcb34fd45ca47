r10: the clock tree rebuilt from the port, trimmed at global route
==================================================================

Run r10 rebuilds the base revision from synthesis with the checker's module renamed (commit 330ce37, no change of logic) and a new clock tree. It is the run that ``make signoff`` makes from a clean checkout: synthesis, floorplan and placement with the flow of r07, then the tree, global routing, the trim, detailed routing, the repair stage and the finish, all on 8 threads.

Cause in r07
------------

``scripts/clock_report.tcl`` with ``CLOCK_BREAKDOWN`` splits each register's clock arrival into the trunk, each buffer or gate below it with the wire into it, and the last wire, and writes each clock net's worst wire delay to a file. On r07 at the slow corner, after the tree (placement estimate), at global route (global-route estimate) and routed (the flow's extraction):

::

   stage     earliest  latest   latest register                       its last branch net
   tree      1.948     2.547    u_reg_file/pending_tt_addr[17]        gate behind 9 buffers
   global    1.948     2.617    u_fetch_a/base_read_ptr[3]            3 nets of 0.055-0.082 ns wire
   routed    1.864     2.761    u_fetch_b/base_read_data[6]           0.257 ns of wire into the leaf

   net                                        loads  span    wire delay: tree  global  routed
   clknet_8_255__leaf_clock_trunk_net_4_regs  4      839 um              0.061   -       0.257
   clknet_8_170__leaf_clock_trunk_net_4_regs  4      263 um              0.013   -       0.204
   clknet_8_171__leaf_clock_trunk_net_4_regs  4      269 um              0.008   -       0.177

Two causes stand out. The earliest registers all sit behind clock gates that the tree hook had moved to balance them against the ungated registers, and 46 of the 84 gates stayed outside its tolerance. The latest ones hang on level-8 branch nets of the builder's H-tree whose branch point fell on a macro and was moved to the macro column's lower edge. Their loads lie in the channels between the macros, up to 830 um away, and after routing these wires were up to 20 times slower than the tree's estimate had them (sign-off's extraction of clknet_8_255: 0.48 pF and about 1 kohm to the far loads).

Tries on r07's placement
------------------------

Each try ran the tree and global routing from r07's ``3_place.odb`` in ``build/exp`` (4 threads), judged with ``scripts/clock_report.tcl`` on global-route parasitics (slow corner):

::

   try                                                  tree skew   global-route skew
   r07, own trunk, gates moved by the hook              0.599       0.669
   e1, tree from the port, the builder balances gates   0.509       0.567
   e2, e1 with every tree buffer moved to its loads     0.450       0.709
   e1 with early leaves lifted to within 0.4 ns         -           0.400 (881 buffers)

Built from the port, the builder traces the gated branches itself and balances them with delay buffers (45 of them), which it did not do with the own trunk, where the gated nets are named to it one by one. Moving each buffer to the centre of its loads helped at the tree stage and hurt at global route, because the branch nets above the moved buffers, delay buffers among them, grew instead. It was dropped.

The flow of r10
---------------

- The tree is built from the port (``CLOCK_TREE_ROOT = port``) with ``-repair_clock_nets``, and the gate moves are off (``CLOCK_TAP_REACH = 0``).
- Tree nets whose farthest load lies more than 200 um from the driver get the double-width and double-spacing rule of the old trunk (171 nets).
- The SRAM taps aim at the 0.85 ns lead derived in the plan (Clocks and resets, SRAM clock lead).
- Global routing is a stage of its own. Ahead of the detailed router ``flow/clock_trim.tcl`` works on the global-route parasitics. A leaf more than 0.2 ns after the median register moves to a tree net within 150 um in its own gating domain, and a leaf more than 0.45 ns before the latest register left gets a buffer.

The first form of the trim lifted every leaf to within 0.4 ns of the latest register. On r10's tree the latest registers were a few leaves of path B's base read data behind a level-11 net with 0.35 ns of wire, so it took 5,563 buffers. The detailed router was stopped during pin access and the trim rewritten as above.

::

   tree          26 split buffers, 45 + 6 delay buffers from the builder, 13 of 16 SRAM taps
                 resized, 171 nets on the wide rule; ungated mean 2.009 ns
   global route  overflow 0, 261 repair buffers, 79 hold buffers, setup +0.21 ns (slow);
                 registers from 1.891 to 2.744 ns (skew 0.853 ns), median 2.051 ns
   trim          59 leaves moved, 45 buffers; registers from 1.924 to 2.373 ns (skew 0.449 ns)
   route         detailed router 53 min, 0 violations; 1 antenna round
   repair        1 register clock pin buffered, 13 pins over their limits buffered, 6 buffers and
                 1 resize from repair_design, 52 hold buffers; 351 nets routed again with 168 tree
                 nets held; 1 antenna round; 46 min
   final, GDS    78,631 instances (fill aside): 4,320 antenna diodes, 3,038 clock buffers,
                 467 clock inverters, 7,795 repair buffers, 11,451 flops, 16 macros;
                 55% utilisation; 10 min

Synthesis gave the same 54,023 cells as r07. The stage times are the logs' own; placement and the stages before it took about 25 minutes.

Clock report on the routed database
-----------------------------------

``scripts/clock_report.tcl`` on the repaired ``6_final.odb`` with the flow's extraction (``6_final.spef``, nominal capacitance at every corner):

::

   insertion   2.405 ns slow, 1.662 typical, 1.250 fast
   skew        0.549 ns slow (mean 2.021), 0.425 typical, 0.367 fast   (r07: 0.897, 0.683, 0.564)
   ports       every interface within 0.17 ns of its own mean and of the clk_core mean
   SRAM lead   16 of 22 pins inside 0.5 to 1.2 ns; path B's base FIFO 0 at 0.035 ns, path A's
               base FIFO 0 at 0.23 ns, and two graphics palettes at 0.40 and 0.48 ns

Sign-off's slow and fast corners scale the extracted capacitance by 1.12 and 0.88. On r07 that took the routed skew from 0.897 to 0.960 ns at the slow corner, so ``make signoff`` now runs the clock report on sign-off's own extraction of each corner (``CLOCK_SPEF_DIR``).

Sign-off
--------

``make signoff SIGNOFF_CORES=12 SIGNOFF_ARGS=--record`` after ``make final``, that is ``signoff run`` in full with ``--record`` (``runs/signoff.csv``, rows ``scanout_lockstep-base``) and then the project's own checks; the sign-off run took 44 minutes:

::

   SIGNOFF FAIL scanout_lockstep-base (not signed off): 26 passed; failed: routing, lvs, electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   FAIL  electrical  capacitance/func/slow_1p08V_125C: 1 pins over; worst
                     u_lanes_b/u_palette_tt_1/u_macro/A_DOUT[16] 66.67 fF (at most 64), the same in shift
   FAIL  routing     shorts: 1 shorts: clknet_2_2__leaf_clk_reg_regs to u_reg_port/busy_sync on Metal2
                     at 873.600 224.700 um
   FAIL  lvs         shorts: the same two nets
   PASS  slack (39 of 39), clocks (16 of 16), drc (main rules), ir, goals, and the rest

   figures: setup_slack_ns=0.27782 hold_slack_ns=0.039975 power_mw=81.613 ir_drop_pct=0.128
            wire_length_um=4.2804e+06

``scripts/clock_report.tcl`` on sign-off's extraction of each corner:

::

   insertion   2.508 ns slow, 1.662 typical, 1.197 fast
   skew        0.590 ns slow (mean 2.093), 0.425 typical, 0.344 fast
   SRAM lead   16 of 22 inside 0.5 to 1.2 ns; 0.030 ns (path B base FIFO 0), 0.235 (path A base
               FIFO 0), 0.408 and 0.483 (the two graphics palettes 0)
   clock: 46 passed, 6 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - r07
     - r10
   * - Setup, worst (sign-off)
     - +0.304 ns
     - +0.278 ns
   * - Hold, worst (sign-off)
     - -0.167 ns (slow), -0.082 ns (fast)
     - +0.040 ns
   * - Skew at the slow corner, sign-off extraction
     - 0.960 ns
     - 0.590 ns
   * - Port registers about their mean (sign-off)
     - 0.534 ns, 22 of 411 over
     - met
   * - Clock pin slew, typical (sign-off)
     - 353 ps at one pin
     - met
   * - Slew and capacitance pins over (sign-off)
     - 2 and 8
     - 0 and 1
   * - SRAM pins inside the lead window
     - 5 of 22 (0.3 to 0.4 ns)
     - 16 of 22 (0.5 to 1.2 ns)
   * - Routing and LVS
     - clean
     - 1 short

The short joins a ``clk_reg`` leaf net with a signal net of ``reg_port``. The clock net is longer than 200 um, so it carries the wide rule, and the repair stage held its wires while the router rerouted 351 nets. The router reported no violation at the end of either detailed routing run. Whether the short was made in the repair's router run, against the held wires, or was already in ``5_3_fillcell.odb`` was not examined. The SRAM output over its limit drives a long read-data wire out of path B's telltale palette 1. The repair's own capacitance margin of 15% was computed on the flow's extraction, and the pin was not among the 13 that it buffered; why was not examined.

The six SRAM pins outside the lead window hang on the nets that the tap hook could reach. On the new tree it found nets early enough for the 0.85 ns aim for 3 of 16 taps and resized the other 13. No timing check fails on them, and the hold at their inputs is met.

The project's other checks on the same database (``build/signoff_all``) passed: the scan shift through all 8 chains on the routed netlist (25 of 25), the four-state reset simulation (28 of 28), the checker proof, and the floorplan check (14 of 14, chains of 1,431 or 1,432 flops).
