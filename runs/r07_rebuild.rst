r07: the frozen RTL to GDS again, and a full sign-off with its verdict
=====================================================================

Run r07 builds every result again from a clean build folder on a new machine, with the stages of commit 57eef43 (the flow of r05, commit 822a47d, unchanged) and 8 threads: ``make final FLOW_THREADS=8`` from synthesis. It then runs ``make signoff SIGNOFF_CORES=8 SIGNOFF_ARGS=--record``, that is ``signoff run`` in full with ``--record`` and then the project's own checks. The only change to the sign-off configuration against r05 is ``decks.extra_rules = false`` (see below).

The run did not repeat r05. Synthesis gave the same 54,023 cells, but the tree hook added 26 split buffers where r05 added 24, repair at global route inserted 241 buffers where r05 inserted 291, and global routing now ended with an antenna repair of 162 jumpers and 72 diodes, which r05's log does not show. The installed tools differ from those of r05's machine, so r07 is a run of its own, and r05's figures stand only for r05.

Flow
----

::

   synthesis     54,023 cells (synth_stat)
   placement     51% utilisation, 8 chains of 1,431 or 1,432 flops                  11 min
   clock tree    26 split buffers; 75 of 84 clock gates moved, 46 kept outside       8 min
                 the 0.045 ns tolerance; 7 of 16 SRAM taps outside it, 7 resized
   global route  overflow 0; 241 repair buffers, 149 hold buffers;                  14 min
                 setup worst slack +0.11 ns, TNS 0
   route         first pass 15,521 violations, 0 after 5 passes; antenna rounds     51 min
                 of 18 and 1 diodes, then none
   final, GDS    78,690 instances (fill aside): 4,335 antenna diodes,              8 min
                 2,989 clock buffers, 7,928 repair buffers, 11,451 flops, 16 macros;
                 55% utilisation

The stages from synthesis to GDS took 1 hour 45 minutes by the clock. The times above are the stage logs' own.

``scripts/clock_report.tcl`` after the tree (placement estimate) and on the routed database (the flow's extraction, ``6_final.spef``):

::

   after the tree   insertion 2.547 ns; skew 0.599 slow, 0.389 typ, 0.315 fast; every port group within 0.5 ns;
                    7 of 22 SRAM clock pins inside the 0.3 to 0.4 ns lead
   routed           insertion 2.761 ns; skew 0.897 slow, 0.683 typ, 0.564 fast;
                    pixel registers 0.493 ns from the clk_core mean (limit 0.5);
                    5 of 22 SRAM clock pins inside the lead, the others from 0.027 to 0.580 ns

The routed skew is 0.3 ns worse than after the tree. The latest registers (path B's base read data, 2.76 ns) hang on level-8 nets of the tree whose buffers stand in the middle of the core while their loads lie up to 820 um away beside the FIFOs at the east edge; ``clknet_8_255`` carries 0.50 pF, and the wire to its leaf buffer adds about 0.35 ns. One register, ``u_fetch_b/base_read_data[16]``, hangs directly on such a net, 555 um from its buffer.

Sign-off
--------

``signoff run`` in full, with ``--record`` (``runs/signoff.csv``, rows ``scanout_lockstep-base``). The verdict:

::

   SIGNOFF FAIL scanout_lockstep-base (not signed off): 26 passed; failed: slack, clocks; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

   PASS  lock, design, size, bench, coverage, structure, equiv, crossings, placement, antenna, grid, parasitics,
         corners, gatesim, power, mutants, macros, constrained, exceptions, sdc, routing, ir, rtl, lvs, drc, goals
   OPEN  electrical  slew/slow: 2 pins over; u_fetch_b/u_base_fifo_1/u_macro/A_DIN[22] 0.6126 ns (at most 0.5952),
                       pix_data_1[2]$_DFF_PN0_/D 2.517 ns (at most 2.507)
                     capacitance: 8 pins over at the slow corner, 2 typical, 1 fast; worst _203_/Y 382.7 fF (at most 300)
   FAIL  slack       hold/slow: -0.167 ns, u_fetch_a/index_write_data[21] to the index FIFO's A_DIN[21], 1 endpoint
                     hold/typ: -0.092 ns, 4 endpoints
                     hold/fast: -0.082 ns, u_fetch_b/base_read_addr[5] to base FIFO 0's B_ADDR[5], 22 endpoints
   FAIL  clocks      slew/typ: 353 ps (at most 150) at u_fetch_b/base_read_data[16]$_DFF_P_/CLK, 1 pin
                     port_skew/slow/clk_core: 0.534 ns (at most 0.5), pix_data[12] at 2.772 ns, mean 2.238;
                     22 of 411 port registers over

   figures: setup_slack_ns=0.30419 hold_slack_ns=-0.16683 power_mw=81.311 synth_cells=54007 wire_length_um=4.2709e+06

The verdict is FAIL rather than OPEN because the hold misses at the slow and typical corners and the clock pin slew were new in r07 and had no row in ``signoff/pending`` when the run began. They stand there now with their figures. Setup is met in both modes at every corner (+0.304 ns). IR drop, LVS and the routing check pass.

DRC ran the kit's main rules and passed with no marker. The kit's extra rules were left out by ``decks.extra_rules = false``, as a release leaves them out for a block of over 10,000 cells: in r05 two of their six parts ran for over two hours on this layout without ending, while the other four ended with no marker. The density rules were not run (``decks.density`` is not set). Both are stated in the README.

The project's own checks (``build/signoff_all``): the scan shift simulation on the routed netlist passed 25 of 25, the four-state reset simulation 28 of 28, the checker proof and the floorplan check (14 of 14) passed, and ``scripts/clock_report.tcl`` failed 19 of 52 items (skew and SRAM leads, figures above), as it must while those misses stand.
