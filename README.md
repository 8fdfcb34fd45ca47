# scanout_lockstep

A dual-path display scanout lockstep checker for a 130 nm automotive instrument-cluster display controller, in IHP SG13G2. It scans out one 2880 x 1080, 60 Hz panel at two pixels per 118.8 MHz core cycle. Path A fetches a base layer and two indexed layers over AXI, blends them and drives the panel. Path B, a second fetch-and-blend path of different design, renders every line again 1 to 8 lines later. Both reduce each line to CRC-32 signatures, and the checker logs the layer, lane and line of the first mismatch on the fault outputs. The block is flat, with 16 SRAM macros.

![routed layout, run r10](runs/pictures/r10_final.png)

The routed layout of run r10 (commit 870103d): path A's units on the west, path B's on the east, each beside its column of FIFOs, palettes and signature queue. The design is **not signed off**. The full `signoff` run on r10 ended with SIGNOFF FAIL: 26 checks pass, among them setup and hold at every corner in both modes, the port registers' spread and clock pin slew, DRC with the kit's main rules and IR drop, while three fail on two faults: one short between a clock net and a signal net on Metal2 (seen by both the routing check and LVS), and one SRAM output 4% over its capacitance limit. The project's clock report passes insertion and skew (0.590 ns against 0.6 ns at the slow corner) and misses the SRAM clock lead on 6 of 22 pins. Each miss stands in `signoff/pending` with its figure and in the table below. The run records are in `runs/`, and the clock tree over the floorplan is in `runs/pictures/r10_tree.png`.

## RTL freeze

The RTL is frozen at commit 06bd796, with one later change that alters no logic: the checker's module was renamed from `checker`, which is a SystemVerilog keyword and so could only be written as the escaped identifier `\checker`, to `cross_checker` (file `rtl/cross_checker.sv`), and its instance keeps the name `u_checker`. The outline is fixed from its synthesis: a core of 2,830.08 x 1,890.00 um and a die of 2,850.08 x 1,910.00 um (`CORE_SIZE` in `flow/config.mk`, derivation in `doc/plan.rst`). Later RTL changes need a reason from a report, a review or a failing test.

## Targets

Figures from run r10 (commit 870103d) unless stated: sign-off figures from `signoff run` in full with `--record` on r10's database, flow figures from the flow's own reports, clock figures from `scripts/clock_report.tcl` on the routed database.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, `func` and `shift` | 0 | +0.278 ns, met at every corner in both modes (r07: +0.304) | sign-off `slack` |
| Hold, every corner | 0 | +0.040 ns, met at every corner in both modes (r07: -0.167 at the slow corner) | sign-off `slack` |
| Clock insertion delay | 3.0 ns | 2.508 ns at the slow corner, 1.662 typical, 1.197 fast (routed, sign-off extraction) | `scripts/clock_report.tcl` |
| Clock skew | 0.6 ns | 0.590 ns at the slow corner, 0.425 typical, 0.344 fast (routed, sign-off extraction; r07: 0.960 slow) | `scripts/clock_report.tcl` |
| Port registers about their mean | 0.5 ns | met at every corner for all 411 port registers (r07: 0.534 ns for `pix_data[12]`) | sign-off `clocks` |
| Clock pin slew | 150 ps at the typical corner | met (r07: 353 ps at one register) | sign-off `clocks` |
| SRAM clock lead | 0.5 to 1.2 ns at the slow corner, derived in the plan (DR-8) | 16 of 22 pins inside; path B's base FIFO 0 at 0.030 ns, path A's base FIFO 0 at 0.235 ns, two graphics palettes at 0.408 and 0.483 ns (routed, sign-off extraction) | `scripts/clock_report.tcl` |
| Slew, capacitance, fanout | Liberty and SDC limits | 1 pin over capacitance at the slow corner: `u_lanes_b/u_palette_tt_1/u_macro/A_DOUT[16]` 66.67 fF against 64 fF; slew and fanout met | sign-off `electrical` |
| Throughput, 2880 pixels, 400 cycles of read latency | 2.0 pixels per cycle | 2.000 (`FIGURE pixels_per_cycle`) | bench `workload` |
| Check latency | 20 cycles | 14 cycles (`FIGURE check_latency_cycles`) | bench `inject` |
| Starting utilisation | 46% | 45.9% of the synthesised area with macros, 55% routed | r10 |
| Outline | 1.5:1, fixed at RTL freeze | die 2,850.08 x 1,910.00 um, core 1.497:1 | sign-off `goals` |
| Cells | about 31,000 | 54,023 at synthesis; 78,631 instances after routing, 4,320 of them antenna diodes, fill aside | r10 |
| Scan | 8 chains within 10% | 8 chains of 1,431 or 1,432 flops | `make scan-shift` on r10 |
| Static IR drop | 2% per rail | 0.128% (1.54 mV) worst rail at the assumed 150 um TopMetal2 straps | sign-off `ir` |
| DRC | no marker | none in the kit's main rules; extra rules not run (below) | sign-off `drc` |
| LVS, antennas | clean | LVS fails on the one short; antennas clean | sign-off `lvs`, `antenna` |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | sign-off `coverage` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | sign-off `mutants` |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with the sections of the two late changes, the plan with its sizes and the derived SRAM clock lead (`doc/plan.rst`), the review table with the review of both late changes (`doc/design_review.rst`), the reference model with its proofs and a revision option, the RTL (frozen), the self-checking testbench (eleven runs, both figures at target), the read managers' unit benches, coverage and mutation testing in CI, constraints for both modes, the flow from a clean checkout to GDS by make stages with the repair as a stage of its own, scan stitched and shifted on the routed netlist, the clock tree built from the pin and trimmed at global route, the power grid, the fixed outline, the late changes' RTL and bench patches (each revision passes 12 of 12 bench runs), and their ECO scripts (`make eco1`, `make eco2`) with a sign-off configuration for each revision.

Run r10 from a clean build folder closes, against r07: hold at every corner, the slew and capacitance misses but one, the clock pin slew, the port registers' spread and the clock skew (0.590 ns, from 0.960 ns at the slow corner on sign-off's extraction). The verdict is recorded in `runs/signoff.csv`. The project's own checks ran on the same database: the scan shift through all 8 chains (25 of 25), the four-state reset simulation (28 of 28), the checker proof and the floorplan check (14 of 14) pass, and the clock report passes insertion, skew and the port groups and fails the 6 SRAM pins below (46 of 52).

Open:
- the short on Metal2 at 873.6, 224.7 um between `clknet_2_2__leaf_clk_reg_regs` and `u_reg_port/busy_sync`, which fails the routing check and LVS. The clock net carries the wide rule, so the repair stage held its wires while the router ran, and the router reported no violation. Whether the short came from that hold or from the detailed router before the repair was not examined;
- one SRAM output over its capacitance limit at the slow corner (66.67 fF against 64 fF);
- 6 of 22 SRAM clock pins outside the derived lead window. The taps could not find tree nets early enough within their reach on the new tree, and 13 of 16 were resized. No sign-off timing check fails on them;
- the late changes are built and judged only on r07's database (runs r11): eco1 passes equivalence and the frozen check with 117 cells added; eco2 adds 14 cells, and its equivalence proof was undecided on 8 registers of path A's lanes. Neither has had a full sign-off run, and neither has been built on r10;
- the hand-off views of the three revisions (`make views` builds the base's only), the integration notes on the port registers' mean clock arrival, and release 1.0;
- DRC with the kit's extra rules: `decks.extra_rules = false` leaves them out, as a release leaves them out for a block of over 10,000 cells, since two of their parts ran for over two hours on this layout without ending (r05; the other four parts ended with no marker). The block carries no metal fill, and density is left to the chip's fill;
- the cell count is 1.7 times the plan's estimate of about 31,000 (`doc/plan.rst`, Cell count and `LAYERS`).

## Known problems

These were found by bench probes, unit benches, flow runs and reasoning, and are not fixed.

- A frame that path B drops after a long stall on port B is rendered with the previous frame's settings. If a commit that changes `V_ACTIVE` takes effect in that frame, the two record sequences fall out of step, and the checker reports pairing faults until path B is disabled and enabled again (specified in `doc/interface.rst`, Fetch, and checked by the bench's `axi` run).
- After a resynchronisation, path B begins with the newest settings that path A has taken and path B has not, so a frame can be rendered with the previous frame's settings when settings change from frame to frame. This was seen once in a probe of path B alone that is not committed, and no committed bench reaches it.
- A read manager that begins a frame in the same cycle in which its lanes start it counts as late and drops that frame. No bench run reaches this cycle.
- A long stall inside one frame that stays under the late-word limit can leave the read manager still fetching at the next frame start, which then drops that whole frame.
- The late-word limits (65,535 words in path A, 2,047 in path B) are reached only by the read managers' unit benches (`make unit`, `tb/unit/`), which show both limits exactly and the resynchronisation one word beyond them. The project bench does not reach them.
- Revision eco2's equivalence proof was undecided on 8 registers of path A's lanes when its ECO ran on r07's database (r11), whose lanes came from an older synthesis than the patched netlist. It has not been run on r10.
- The watchdog for a trailing path that stops writing records cannot be reached from the pins. It is covered by a proof on the checker alone, not by the bench.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with numpy. Only `signoff` judges sign-off, and only its SIGNOFF PASS counts.

The test command, which CI runs, is `bash .ci/run` (that is, `make ci`). It runs the bench, coverage and mutants beside the flow through placement, then `signoff run --early` on the placed database and the floorplan check with its bad input, in 20 to 30 minutes on this machine.

| Target | What it does |
|---|---|
| `make model` | reference model, blend and CRC proofs, fetch cycle model (outside CI) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final` | the flow into `build/flow`, each stage rerun when the content of its inputs changes. `route` trims the tree on the global-route parasitics before the detailed router, and `repair` mends hold, slew, capacitance and clock pin slew on the routed database with its own extraction at every corner |
| `make signoff` | the flow to GDS, then `signoff run` in full and the project's own checks (hours, outside CI) |
| `make unit` | the read managers' unit benches at the late-word limits, in CI with `make unit-bad` |
| `make scan-shift`, `reset-x`, `formal` | scan shift through every chain, the four-state reset simulation, the checker proof |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, orientation, chain and layer checks on the placed design |
| `make flow-report`, `make flow-picture` | cell count, utilisation, congestion, placed timing, and the placed picture |
| `make flow-layout-picture` | the picture of the routed GDS |
| `make views` | the hand-off views into `build/views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make eco1`, `make eco2` | each late change as an ECO on a copy of the base's final database, finished as the flow variant of its name, judged by `signoff run signoff/scanout_lockstep.toml -D rev=eco1` (or `eco2`) |
| `make -f eco/eco.mk eco-src`, `eco-sim` (`ECO_REV=eco1` or `eco2`) | the late changes' patches applied to a copy of the sources under `build/eco`, and the bench on it |

`build/` holds every generated file and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench, and the read managers' unit benches in `tb/unit/` |
| `model/` | the Python reference model |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan and clock hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, plan, review table, integration notes |
| `eco/` | the late changes' RTL and bench patches |
| `runs/` | the run table and records |
| `tests/cases/` | bad inputs for the project's own checks |
