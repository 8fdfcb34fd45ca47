# Four-state reset simulation

Every control output of the block must be known once its resets have been asserted, and stay known in operation. This check simulates the RTL, or a gate netlist of it, in Icarus with four-state values, asserts both resets, and then runs path A over a few short lines.

## Running

From the project root:

    make reset-x
    make reset-x-bad                # rst_core_n never asserted, must fail
    make reset-x-netlist            # the routed netlist 6_final.v of the base flow
    make reset-x-netlist-bad
    make reset-x-netlist NETLIST=path/to/6_final.v

The RTL run takes under ten seconds and the netlist run about two minutes. Files and logs go to build/checks/reset_x and build/checks/reset_x_netlist, or to the folder given by `--out`. The last line is `reset-x: N passed, M failed`. The exit code is 1 when a check fails and 2 when an input is missing, a tool fails or a step times out. The netlist targets do not start the flow, so a missing netlist ends the run with exit code 2.

The RTL and the SRAM macros are named by design.json in the project root. Another one is given by `--design`, for example the patched sources of an ECO revision:

    python3 scripts/reset_x/run.py --design build/eco/eco2/src/design.json

File names in it may be absolute, relative to its own folder or relative to the project root, tried in that order.

## Method

Icarus 13 cannot read this RTL as written (packed-array parameters, named struct patterns, loop-indexed selects of packed arrays). The Yosys slang front end, which synthesis uses too, elaborates it with hierarchy kept and assertions dropped. Only proc and the mux rewrites follow, and write_verilog gives Icarus plain Verilog. Registers, resets and clock gates stay as written. An unknown select leaves unknown each bit in which its choices differ, as in a netlist, where an RTL if or case would take one branch. So this check is somewhat more pessimistic than an RTL simulation.

The SRAM wrappers use the kit's models with FUNCTIONAL defined, and the clock gate wrapper uses the kit's sg13g2_slgcp_1 with its primitives from sg13g2_udp.v.

The bench drives every input to a known value from time 0. Both resets are asserted at 20 ns. rst_reg_n is released at about 203 ns and rst_core_n at about 251 ns, away from the clock edges. After 50 core cycles the register port programs these settings, and then sets CTRL.A_EN:

| Register | Value |
|---|---|
| H_TOTAL, HSYNC | 40, 12 to 16 |
| V_TOTAL, VSYNC | 5, 3 to 4 |
| H_ACTIVE, V_ACTIVE, LAYER_EN | 16, 3, 0x7 |
| BASE_ADDR, GFX_ADDR, TT_ADDR | 0x10000, 0x20000, 0x30000, each with a stride of 256 |
| PAL_A_GFX and PAL_A_TT entries 0 to 3 | known colours |
| IRQ_EN | 0x1003F |

The AXI model answers after 16 cycles with bytes 0 to 3, so every index selects a written palette entry. The bench runs 2,048 cycles to the raster start and four frames of 200 cycles, then reads STATUS and CTRL.

## Checks

The control outputs are sampled at every falling edge of their clock, in two phases: from the assertion of the resets to 50 core cycles after the release, and through the functional stretch. Each output in each phase is one check.

| Check | Passes when |
|---|---|
| reset or run, reg_ack, axi_a_arvalid, axi_b_arvalid, axi_a_rready, axi_b_rready, pix_de, pix_hsync, pix_vsync, fault_valid, fault_pair, fault_irq known | the output is 0 or 1 at every sample of the phase |
| run register accesses acknowledged | every access got reg_ack |
| run path A fetched | port A issued at least one burst |
| run pix_de on active lines | at least nine lines of pix_de, each exactly 8 cycles long |
| run syncs toggled | pix_hsync and pix_vsync both rose |
| run STATUS.A_RUN set, CTRL reads back A_EN | the register reads return those bits |

## Data outputs

These outputs are reported when unknown, but not judged, because each is qualified by a control output.

| Output | Qualified by | Why it can be unknown |
|---|---|---|
| axi_a_araddr, axi_a_arlen, axi_b_araddr, axi_b_arlen | arvalid | the request registers have no reset |
| pix_data | pix_de | carries palette words, undefined until written |
| reg_rdata | reg_ack | a read of an unwritten palette entry |
| fault_layer, fault_lane, fault_line | fault_valid | come from the compared records |
| scan_out | test mode | tied low in the RTL, stitched in the netlist |

## Netlist mode

With `--netlist`, the Verilog that OpenROAD writes replaces the elaborated RTL. It is read with the kit's standard-cell models (sg13g2_stdcell.v and sg13g2_udp.v) and the same SRAM models. A copy is written to netlist.v in the output folder with these changes:

| Change | Reason |
|---|---|
| fill, decap and antenna diode instances removed | no logic function |
| VDD, VSS, VPWR, VGND, VPB and VNB pin connections removed | the models have no power pins |
| every flop and latch output (Q, Q_N) delayed by 0.1 ns | the models switch Q with no delay |

The models switch Q in the same time step as the clock, and a clock tree buffer passes an edge on after a further zero-delay event. A flop late in the tree can therefore capture the new value of a flop early in the tree. The output delay keeps the capture on the old value, as in silicon. The clock tree buffers and clock gates keep zero delay. The delay is set by `--q-delay` (0 switches it off). Escaped identifiers are kept as written.

The bench drives scan_en and test_mode low and scan_in to 0, and every check looks at ports only, so all checks run on a netlist as on the RTL. The run stops with exit code 2 if the bench ever reads a net inside the design, because a netlist need not contain it. The stitched scan_out is reported unknown in every sample, because four of the eight chains end in a flop without a reset (RESET_B tied high) whose data stays unknown.

### Base netlist

On the routed base netlist (78,000 instances, 11,451 flops and latches, no physical-only cells or power pins in the file), the results are:

| Run | Checks passed | Samples in the functional stretch |
|---|---|---|
| RTL | 28 of 28 | 3,582 |
| netlist | 28 of 28 | 3,592 |
| netlist, `--q-delay 0` | 28 of 28 | 3,582 |
| netlist, `--no-core-reset` | 1 of 28 (exit code 1) | 4,769 |

The loss of bits behind the clock tree was not seen on this netlist, but the delay is kept, because a wrong data bit need not reach a control output. The run with the delay lasts 10 core cycles longer. This is most likely at the crossings between clk_reg and clk_core, where a capture edge less than 0.1 ns after the launch edge now takes the old value. It was not traced further.
