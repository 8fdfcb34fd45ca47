# scanout_lockstep

A dual-path display scanout lockstep checker for a 130 nm automotive instrument-cluster display controller, in IHP SG13G2. It scans out one 2880 x 1080, 60 Hz panel at two pixels per 118.8 MHz core cycle. Path A fetches a base layer and two indexed layers over AXI, blends them and drives the panel. Path B, a second fetch-and-blend path of different design, renders every line again 1 to 8 lines later. Both reduce each line to CRC-32 signatures, and the checker logs the layer, lane and line of the first mismatch on the fault outputs. The block is flat, with 16 SRAM macros.

![placed trial, run r01](runs/pictures/r01_placed.png)

The placed trial of run r01 (commit d7e26e8): path A's units on the west, path B's on the east, each beside its column of FIFOs, palettes and signature queue. The design is **not signed off**: no routed database exists yet, and `signoff` has not been run in full. The run records are in `runs/`.

## Targets

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock at the slow corner | 8.417 ns | setup WNS +0.820 ns, TNS 0 (placed, ideal clocks) | r01, d7e26e8 |
| Setup after the tree, slow corner | 8.417 ns | WNS +0.01 ns, TNS 0 at global route (flow estimate) | r03, 8bdf002 |
| Hold, slow and fast corners | 0 | no violation at global route (flow estimate) | r03, 8bdf002 |
| Clock insertion delay | 3.0 ns | 2.324 ns at the slow corner (trunk tree, placement parasitics) | r03, 8bdf002 |
| Clock skew | 0.6 ns | 0.410 ns at the slow corner (trunk tree, placement parasitics) | r03, 8bdf002 |
| SRAM clock lead (DR-8) | 0.3 to 0.4 ns | 0.13 to 0.43 ns, most FIFOs under 0.3 | r03, 8bdf002 |
| Throughput, 2880 pixels, 400 cycles of read latency | 2.0 pixels per cycle | 2.000 (`FIGURE pixels_per_cycle`) | bench `workload`, e9298d6 |
| Check latency | 20 cycles | 14 cycles (`FIGURE check_latency_cycles`) | bench `inject`, e9298d6 |
| Starting utilisation | 46% | 46.1% of the synthesised area, 50.3% after scan replacement | r01, d7e26e8 |
| Outline | 1.5:1, fixed at RTL freeze | die 2,848.2 x 1,906.2 um, core 1.502:1 (not frozen) | r01, d7e26e8 |
| Cells | about 31,000 | 49,974 at synthesis, buffers and ties aside (`LAYERS` = 3) | r01, d7e26e8 |
| Scan | 8 chains within 10% | 8 chains of 1,430 or 1,431 flops | r01, d7e26e8 |
| Routing layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | set in the flow, checked on the placed design | r01, d7e26e8 |
| Port budgets, slew, capacitance, fanout | locked limits | constraints checked by `signoff run --early`, not timed | CI |
| Coverage | 90% of lines and branches | 98.2% of lines, 97.9% of branches | `signoff --only coverage`, e9298d6 |
| Static IR drop | 2% per rail | not run | |
| DRC, LVS, antennas | clean | not run | |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with its sizes (`doc/plan.rst`), the review table (`doc/design_review.rst`), the reference model with its proofs and fetch cycle model, the full-size RTL, the self-checking testbench (eleven runs, both figures at target), coverage and mutation testing, constraints for both modes, and the flow through placement with scan stitched, all in CI.

Open:
- the clock tree meets insertion and skew on placement parasitics (r03), but most SRAM clocks lead their registers by less than the planned 0.3 ns;
- detailed routing, GDS, the full `signoff` run (`make signoff`), IR drop, DRC and LVS;
- the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built by the Makefile yet;
- the RTL freeze and the fixed outline;
- the two late changes (ECOs);
- the cell count is 1.6 times the plan's estimate.

## Known problems

These were found by bench probes, unit benches and reasoning, and are not fixed.

- A frame that path B drops after a long stall on port B is rendered with the previous frame's settings. If a commit that changes `V_ACTIVE` takes effect in that frame, the two record sequences fall out of step, and the checker reports pairing faults until path B is disabled and enabled again (specified in `doc/interface.rst`, Fetch, and checked by the bench's `axi` run).
- After a resynchronisation, path B begins with the newest settings that path A has taken and path B has not. A unit bench of path B with path A beginning its frames late rendered frames with the previous frame's settings, which shows only when settings change from frame to frame.
- A read manager that begins a frame in the same cycle in which its lanes start it counts as late and drops that frame. No bench run reaches this cycle.
- A long stall inside one frame that stays under the late-word limit can leave the read manager still fetching at the next frame start, which then drops that whole frame.
- The late-word limits (65,535 words in path A, 2,047 in path B) are reached only by the paths' own unit benches, which are not committed. The project bench does not reach them.
- The watchdog for a trailing path that stops writing records cannot be reached from the pins. It is covered by a proof on the checker alone, not by the bench.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with numpy. Only `signoff` judges sign-off, and only its SIGNOFF PASS counts.

The test command, which CI runs, is `bash .ci/run` (that is, `make ci`). It runs the bench, coverage and mutants beside the flow through placement, then `signoff run --early` on the placed database and the floorplan check with its bad input, in 20 to 30 minutes on this machine.

| Target | What it does |
|---|---|
| `make model` | reference model, blend and CRC proofs, fetch cycle model (outside CI) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow into `build/flow`, each stage rerun when the content of its inputs changes |
| `make signoff` | the flow to GDS, then `signoff run` in full and the project's own checks (hours, outside CI) |
| `make scan-shift`, `reset-x`, `formal` | scan shift through every chain, the four-state reset simulation, the checker proof |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, orientation, chain and layer checks on the placed design |
| `make flow-report`, `make flow-picture` | cell count, utilisation, congestion, placed timing, and the layout picture |

`build/` holds every generated file and is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | the testbench |
| `model/` | the Python reference model |
| `constraints/` | SDC for `func`, `shift` and the flow |
| `flow/` | ORFS configuration and the floorplan, pin, grid, scan and clock hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration and the locked limits |
| `doc/` | specification, plan, review table, integration notes |
| `runs/` | the run table and records |
| `tests/cases/` | bad inputs for the project's own checks |
