r03: clock trunk, SRAM taps and global route
============================================

The stock tree of the trial (r01, last section) missed both clock limits, with insertion delays of 3.48 to 4.12 ns and a spread of 0.64 ns, and it clocked the SRAMs no earlier than their registers, so hold repair added 1,899 buffers, most of them on SRAM inputs. This run replaces it with the plan's structure: a trunk of ``sg13g2_buf_16`` from the southwest pin along the south band to the die centre (``flow/clock_trunk.tcl``), the tree balanced below the trunk taps, and each SRAM clock pin and clock gate moved to the tree net whose slow-corner arrival leads its registers by 0.35 ns (``flow/cts.tcl``). Diodes are placed at the SRAM inputs before global routing (``flow/sram_diodes.tcl``). It ran on the placed database of r01's files with the uncommitted flow changes that this record's commit adds.

Clock tree
----------

``scripts/clock_report.tcl`` on ``4_cts.odb``, with parasitics estimated from placement:

::

   PASS insertion/clk_core/slow: 2.324 ns at u_fetch_b/base_write_data[3]$_DFF_P_/CLK, limit 3.00, 11374 pins
   PASS skew/clk_core/slow: 0.410 ns over 11352 registers (mean 2.174), limit 0.60
   PASS insertion/clk_core/fast: 1.110 ns at u_reg_file/snapshot_new$_DFF_PN0_/CLK, limit 3.00, 11374 pins
   PASS insertion/clk_reg/slow: 1.096 ns at u_reset_sync_reg/stage_2$_DFF_PN0_/CLK, limit 3.00, 93 pins
   FAIL sram/u_fetch_b/u_base_fifo_0/u_macro/A_CLK: leads its 84 registers by 0.126 ns at slow (window 0.30 to 0.40)

Insertion and skew are now within their limits at every corner, and every interface's port registers lie within 0.17 ns of their mean. The first version of the tree left the registers behind clock gates 0.3 ns off the ungated mean (skew 0.583 ns), so each clock gate is now moved to the tree net that brings its registers onto that mean, which took the skew to 0.410 ns. The palettes and queues lead their registers by 0.3 to 0.4 ns, except one graphics palette of path A at 0.238 ns. Five of the six two-port FIFOs lead by only 0.126 to 0.285 ns, because the tap buffer beside each SRAM (``sg13g2_buf_8``) delays 0.15 to 0.2 ns where 0.1 ns was budgeted. The report counts these 13 pins as failures (39 passed, 13 failed).

Global route
------------

::

   Metal2          363593        137059           37.70%             0 /  0 /  0
   Metal3          741207        251139           33.88%             0 /  0 /  0
   Total          3162811        582294           18.41%             0 /  0 /  0
   [INFO RSZ-0046] Found 95 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 89 hold buffers.
   worst slack max 0.01
   tns max 0.00
   hold violation count 0

Two earlier global routes on this tree decided its last changes. The first ended with ``GRT-0116 Global routing finished with congestion`` and an overflow of 19, all in path B's palette channels where the via stacks of the VSS TopMetal1 stripes cross the channel wiring, so the per-layer reserves were lowered from 0.65, 0.5 and 0.15 to 0.6, 0.4 and 0.1 (Metal2, Metal3 and above). The second stalled in hold repair at -1.038 ns on ``u_fetch_b/u_base_fifo_0/u_macro/B_ADDR[2]``. That SRAM's clock pin hung on a tree net up to 400 um away with 0.227 ns of slew, and the macro's hold time grows with clock slew, so each SRAM clock pin now has its own buffer beside the macro. In this run the worst setup slack after the tree and before repair was -1.10 ns, and repair at global route closed setup (+0.01 ns) and hold (+0.050 ns, no violation) with no overflow. Detailed routing was stopped 30% into its first pass, with 1,830 violations still open at that point, to free the machine for the last CI run of the session. So there is no routed database, GDS or sign-off run from this record.

Routed later
------------

In the next session the global-route database of this run was routed to GDS outside the make stages (``do-5_2_route``, ``do-5_3_fillcell``, ``do-finish`` and ``do-gds`` of the flow on a copy of ``5_1_grt.odb``, 8 threads), and ``signoff run`` was made on it with the layout and timing groups only, since the RTL had changed meanwhile. Detailed routing took 44 minutes. Its first pass ended with 5,741 violations at 90% and the last iteration with none. The antenna check then found 22 violations, the router inserted 24 diodes, and the second routing ended clean.

::

   PASS  placement, grid, antenna, parasitics, corners, power, macros, constrained, exceptions, sdc, routing
   FAIL  electrical   3 of 19 items passed
         slew/func/slow: 104 pins over; worst u_fetch_a/_08332_/A 3.232 ns (at most 2.507)
         capacitance/func/slow: 40 pins over; worst u_lanes_a/u_palette_tt_0/u_macro/A_DOUT[17] 128.2 fF (at most 64)
         fanout/func/slow: 15 pins over; worst clkbuf_0_u_fetch_a/cfg_clk/X 32 (at most 8)
   FAIL  slack        32 of 39 items passed
         setup/func/slow: -0.765 ns, u_signature_b/tt_state[49] to tt_state[33]; 2 of 23,788 endpoints
         hold/func/fast: -0.063 ns, u_fetch_b/gen_stage_slot[5].slot_beat[106] to base_write_data[3]/SCD; 7 endpoints
   FAIL  clocks       14 of 16 items passed
         slew/func/typ: 190.96 ps (at most 150), u_signature_b/tt_state[36]/CLK; 9 of 11,445 pins

These findings decided the changes of run r05. The slew and capacitance misses sit where the detailed router took a wire round a macro, and at SRAM pins with a 0.595 ns slew limit, so repair at global route now keeps a 30% margin. The setup miss follows a 3.1 ns slew inside a CRC loop. The fanout misses are the roots of gated trees, which the tree builder gave 16 or 32 buffers, and tree nets onto which the tap hook had moved several clock gates in one round. The clock slew miss is a leaf net with nine loads and four antenna diodes.

Not checked
-----------

In this record's own run: detailed routing, antennas, DRC, LVS, IR drop and sign-off timing on extracted parasitics. The clock figures rest on placement-estimated parasitics. In the later routing above, DRC, LVS and IR drop were run too, and their results are in the run table.
