# scanout_lockstep

A dual-path display scanout lockstep checker for a 130 nm automotive instrument-cluster display controller, in IHP SG13G2. It scans out one 2880 x 1080, 60 Hz panel at two pixels per 118.8 MHz core cycle. Path A fetches a base layer and two indexed layers over AXI, blends them and drives the panel. Path B, a second fetch-and-blend path of different design, renders every line again 1 to 8 lines later. Both reduce each line to CRC-32 signatures, and the checker logs the layer, lane and line of the first mismatch on the fault outputs. The block is flat, with 16 SRAM macros.

![routed layout, run r14](runs/pictures/r14_final.png)

The routed layout of run r14, which each release run rebuilt byte for byte: path A's units on the west, path B's on the east, each beside its column of FIFOs, palettes and signature queue. The base revision and the three ECO revisions are **signed off**. Release 1.1 is run r24, one `make signoff` from an empty build at commit 074a3c0: it built the base to GDS and eco1, eco2 and eco12 on it, gave SIGNOFF PASS with `--release` for `scanout_lockstep-base`, `-eco1`, `-eco2` and `-eco12`, passed the project's own checks on each revision's final database (the clock report, the scan shift through all 8 chains, the four-state reset simulation of the RTL and of the routed netlist, and for the base the checker proof, the floorplan check and the chip grid on its abstract), and wrote the views of all four, 30 steps of 30. Release 1.0 is run r20 at commit e3ad086. Release 1.1 adds revision eco12 with both late changes, rebuilds eco1 and eco2 with sized ECO logic and antenna diodes placed before routing, runs the clock report on every revision, and writes the abstract with the supply stripes as TopMetal1 pins, while the base's databases stay those of release 1.0 byte for byte. `signoff/pending` is empty. The run records are in `runs/`, and the clock tree over the floorplan is in `runs/pictures/r14_tree.png`.

## RTL freeze

The RTL is frozen at commit 06bd796, with one later change that alters no logic: the checker's module was renamed from `checker`, which is a SystemVerilog keyword and so could only be written as the escaped identifier `\checker`, to `cross_checker` (file `rtl/cross_checker.sv`), and its instance keeps the name `u_checker`. The outline is fixed from its synthesis: a core of 2,830.08 x 1,890.00 um and a die of 2,850.08 x 1,910.00 um (`CORE_SIZE` in `flow/config.mk`, derivation in `doc/plan.rst`). Later RTL changes need a reason from a report, a review or a failing test. The late changes live as patches in `eco/` and leave the frozen RTL alone.

## Targets

Figures of the base revision from release run r24 (commit 074a3c0): sign-off figures from `signoff run --release`, clock figures from `scripts/clock_report.tcl` on sign-off's extraction of each corner. r24's databases equal r14's and r20's byte for byte and every figure below equals r14's; the flow figures (utilisation, instance count) come from r14's flow reports.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, `func` and `shift` | 0 | +0.394 ns, met at every corner in both modes | sign-off `slack` |
| Hold, every corner | 0 | +0.054 ns, met at every corner in both modes | sign-off `slack` |
| Clock insertion delay | 3.0 ns | 2.535 ns at the slow corner, 1.717 typical, 1.253 fast | `scripts/clock_report.tcl` |
| Clock skew | 0.6 ns | 0.589 ns at the slow corner, 0.439 typical, 0.369 fast (`clk_core`); 0.077 ns (`clk_reg`) | `scripts/clock_report.tcl` |
| Port registers about their mean | 0.5 ns | 0.134 ns worst of 411 (`clk_core`), 0.036 ns of 82 (`clk_reg`), slow corner | sign-off `clocks` |
| Clock pin slew | 150 ps at the typical corner | 92 ps worst | sign-off `clocks` |
| SRAM clock lead | 0.5 to 1.2 ns at the slow corner, derived in the plan (DR-8) | 22 of 22 pins inside, from 0.798 to 1.131 ns | `scripts/clock_report.tcl` |
| Slew, capacitance, fanout | Liberty and SDC limits | met; worst slew 0.575 of 0.595 ns at an SRAM input, worst capacitance 297 of 300 fF, fanout 8 of 8 | sign-off `electrical` |
| Throughput, 2880 pixels, 400 cycles of read latency | 2.0 pixels per cycle | 2.000 (`FIGURE pixels_per_cycle`) | bench `workload` |
| Check latency | 20 cycles | 14 cycles (`FIGURE check_latency_cycles`) | bench `inject` |
| Starting utilisation | 46% | 45.9% of the synthesised area with macros, 55% routed | r14 |
| Outline | 1.5:1, fixed at RTL freeze | die 2,850.08 x 1,910.00 um, core 1.497:1 | sign-off `goals` |
| Cells | about 31,000 | 54,007 at synthesis; 78,286 instances after routing, 4,349 of them antenna diodes, fill aside | r14 |
| Scan | 8 chains within 10% | 8 chains of 1,431 or 1,432 flops, 25 of 25 shift checks | `scripts/scan_shift` in r20 |
| Static IR drop | 2% per rail | 0.133% (1.6 mV) worst rail at the assumed 150 um TopMetal2 straps | sign-off `ir` |
| DRC | no marker | none in the kit's main rules; extra rules not run (below) | sign-off `drc` |
| LVS, antennas, routing | clean | clean | sign-off `lvs`, `antenna`, `routing` |
| Layout netlist against the synthesised netlist | equivalent | proved, 185 of 185 outputs and 11,450 of 11,450 registers, with `scan_en` at 0 and the eight `scan_out` pins left out (scan is inserted in the layout and shifted by `scripts/scan_shift`) | sign-off `equiv` |
| Synthesised netlist against the RTL | equivalent | 185 of 185 outputs and 11,347 of 11,464 registers proved, with `scan_en` at 0 and `scan_out` left out; 117 of 38,213 compare points (path A's graphics blend sums `gfx_sum`) rest on 20,000 random cycles in 64 runs, not on a proof | sign-off `rtl` |
| Chip grid on the abstract | every strap crossing connected | 481 of 481 VDD and 456 of 456 VSS crossings | `make top-grid` in r24 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | sign-off `coverage` |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | sign-off `mutants` |

## Revisions

The two late changes of the requirements are ECOs on routed databases: `eco1` counts telltale pixels only where their alpha is nonzero, and `eco2` adds the sticky signature-queue overflow flag (`STATUS` bit 8, `IRQ_EN` bit 8). Revisions eco1 and eco2 each take one change on the base revision's database. Revision `eco12` carries both, as the stepping that takes eco2's change from eco1's masks would: eco2's script on eco1's finished database. Their specifications are in `doc/interface.rst`, their review in `doc/design_review.rst`, their patches in `eco/eco1/` and `eco/eco2/` (eco12 applies both in the order of `eco/eco12/series`, with a merge of the bench), their ECO scripts in `flow/eco1.tcl`, `flow/eco2.tcl` and `flow/eco12.tcl` with the shared `flow/eco_common.tcl`, `flow/eco_sizing.tcl`, `flow/eco_finish.tcl` and `flow/eco_check.tcl`, and their sign-off configurations in `signoff/eco1.toml`, `signoff/eco2.toml` and `signoff/eco12.toml`.

Since release 1.0 the scripts size each new cell for its load, at placement on an estimated wire with the global route's margins and again on the routed extraction with the repair stage's margins, and put an antenna diode beside each gate of a long rerouted net before routing (run r22). So eco1 and eco2 have new databases, and eco2's overflow-flag logic, which ran at slews up to 1.85 ns, now has 1.81 ns at most, within the 15% margin of the 2.51 ns limit. eco2 now routes with no antenna round. eco12's ECO paths have +0.692 ns of setup at the slow corner, where the unsized script on eco1's database missed by 0.048 ns (r17, run r23). The rows of `runs/signoff.csv` for the three revisions were written by `signoff run -D rev=REV --record` on the databases of r22 and r23, since sign-off records in no release run.

Each configuration plants faults in the change, which the revision's bench must catch, because sign-off's mutant draw puts none of its 50 mutants in the changed logic: two for eco1 and for eco2, and all four for eco12 (`tests/cases/README.md`). Sign-off allows twelve bench runs, so eco12's bench runs eco2's `queue_flag` test and then, after a reset of both domains, eco1's `telltale` test in one run (`+test=queue_flag +next=telltale`).

The figures are those of the record runs r22 (eco1, eco2) and r23 (eco12), which the release run r24 rebuilt and signed off again with the same databases byte for byte. The ECO's own paths are the nets and timing paths through the ECO's cells, from `flow/eco_check.tcl` on the flow's own extraction.

| Figure | eco1 | eco2 | eco12 |
|---|---|---|---|
| Start | base | base | eco1 |
| Cells added, removed, moved (ECO script) | 174, 12, 0 (55 of them diodes) | 101, 0, 0 (87 diodes) | 105, 0, 0 (91 diodes) |
| Nets routed again (ECO script), antenna rounds | 315, 1 | 41, 0 | 41, 1 |
| Sign-off frozen figures: added, removed, moved, resized | 119, 14, 0, 0 | 14, 0, 0, 0 | 14, 0, 0, 0 (against eco1) |
| Goal `eco_cells_changed` (at most 300) | 119 | 14 | 14 |
| ECO's own paths: worst slew at slow, typical, fast | 1.313, 0.781, 0.470 ns | 1.808, 1.000, 0.626 ns | 1.642, 0.909, 0.569 ns |
| ECO's own paths: worst capacitance at slow, typical, fast | 220.6, 200.6, 180.8 fF | 158.2, 143.5, 128.9 fF | 157.7, 143.0, 128.5 fF |
| ECO's own paths: setup at slow, typical, fast | +1.473, +4.099, +5.655 ns | +0.332, +3.720, +5.545 ns | +0.692, +3.905, +5.644 ns |
| ECO's own paths: hold at slow, typical, fast | +0.600, +0.349, +0.205 ns | +0.954, +0.515, +0.271 ns | +0.972, +0.525, +0.276 ns |
| Setup, hold (sign-off, every corner and mode) | +0.389 ns, +0.054 ns | +0.332 ns, +0.054 ns | +0.379 ns, +0.054 ns |
| Layout netlist against the synthesised netlist (`equiv`) | 11,454 of 11,454 registers; `scan_en` at 0, `scan_out` left out | 11,452 of 11,452; the same | 11,456 of 11,456; the same |
| Synthesised netlist against the patched RTL (`rtl`) | 118 of 38,213 compare points on 20,000 random cycles, the rest proved; `scan_en` at 0, `scan_out` left out | 121 of 38,219 on random cycles; the same | 117 of 38,219 on random cycles; the same |
| Planted faults caught by the bench | 2 of 2 | 2 of 2 | 4 of 4 |
| Mutants (all, control), coverage (lines, branches) | 30 of 30, 20 of 20; 99.7%, 99.0% | 30 of 30, 20 of 20; 99.7%, 99.0% | 30 of 30, 20 of 20; 99.7%, 99.0% |
| DRC, LVS, antennas, routing, IR | clean, clean, clean, clean, 0.133% | clean, clean, clean, clean, 0.133% | clean, clean, clean, clean, 0.133% |
| Clock report: insertion, skew at slow, typical, fast (`clk_core`) | 2.535 ns; 0.589, 0.439, 0.369 ns | 2.535 ns; 0.589, 0.439, 0.369 ns | 2.535 ns; 0.589, 0.439, 0.369 ns |
| Clock report: SRAM clock pins in their lead window | 22 of 22, 0.799 to 1.131 ns | 22 of 22, 0.798 to 1.131 ns | 22 of 22, 0.798 to 1.131 ns |
| Scan shift, 8 chains | 25 of 25 | 25 of 25 | 25 of 25 |
| Four-state reset, RTL and routed netlist | 28 of 28, 28 of 28 | 28 of 28, 28 of 28 | 28 of 28, 28 of 28 |
| Sign-off verdict (record run, release r24) | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS | SIGNOFF PASS, SIGNOFF PASS |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with the sections of the two late changes and of the part with both, the plan with its sizes and the derived SRAM clock lead (`doc/plan.rst`), the review table with the review of both late changes and of the combined specification (`doc/design_review.rst`), the reference model with its proofs and a revision option, the RTL (frozen), the self-checking testbench (eleven runs, both figures at target), the read managers' unit benches, coverage and mutation testing in CI, constraints for both modes, the flow from a clean checkout to GDS by make stages with the repair as a stage of its own, scan stitched and shifted on the routed netlist, the clock tree built from the pin, fed to the SRAMs from early tree nets and trimmed at global route, the power grid, the fixed outline, the late changes' RTL and bench patches (each revision passes 12 of 12 bench runs), their ECO scripts with sized logic and antenna diodes before routing, their planted faults, the three ECO revisions signed off (eco12 with both changes among them), the clock report on every revision, the views of all four revisions (`make views`) with the supply stripes as pins of the abstract and the chip grid on it (`make top-grid`, run r21), releases 1.0 (run r20) and 1.1 (run r24), and the integration notes (`doc/integration.rst`: port registers' mean clock arrival at each corner, supply pins and the assumed strap pitch, the block's share of the IR-drop limit, no metal fill, each revision's changes).

The base revision closed with run r14 (flow of commit 216131f), built stage by stage from r10's placement: SIGNOFF PASS with `--record` and every own check passing on one database. Against r10 it mends the short and the SRAM output found by sign-off (run r13, repair stage) and brings all 22 SRAM clock pins into their lead window (run r14, SRAM taps). Runs r18 (commit 11002b8) and r20 (commit e3ad086) each rebuilt it with one `make signoff` from an empty build, on another machine than r14's, with the same databases byte for byte, and signed off all three revisions with `--release` (`runs/r18_release.rst`, `runs/r20_release.rst`). Run r24 (commit 074a3c0) rebuilt it once more for release 1.1, again byte for byte, beside the three ECO revisions of this release (`runs/r24_release.rst`). The release run cannot also record (`SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own`), so the rows of `runs/signoff.csv` come from r14 for the base and from `--record` runs on r22's and r23's databases for the revisions, and each release run compared its figures with them within 2%.

Open:
- DRC with the kit's extra rules: `decks.extra_rules = false` leaves them out, as a release leaves them out for a block of over 10,000 cells, since two of their parts ran for over two hours on this layout without ending (r05; the other four parts ended with no marker). The block carries no metal fill, and density is left to the chip's fill.
- The cell count is 1.7 times the plan's estimate of about 31,000 (`doc/plan.rst`, Cell count and `LAYERS`).
- One finding of the review of the combined specification stays open (DR-33 in `doc/design_review.rst`): whether a record that arrives at a full queue in the cycle of the checker's read is dropped, which decides whether `Q_OVERFLOW` is set then.

## Known problems

These were found by bench probes, unit benches, flow runs and reasoning, and are not fixed.

- A frame that path B drops after a long stall on port B is rendered with the previous frame's settings. If a commit that changes `V_ACTIVE` takes effect in that frame, the two record sequences fall out of step, and the checker reports pairing faults until path B is disabled and enabled again (specified in `doc/interface.rst`, Fetch, and checked by the bench's `axi` run).
- After a resynchronisation, path B begins with the newest settings that path A has taken and path B has not, so a frame can be rendered with the previous frame's settings when settings change from frame to frame. This was seen once in a probe of path B alone that is not committed, and no committed bench reaches it.
- A read manager that begins a frame in the same cycle in which its lanes start it counts as late and drops that frame. No bench run reaches this cycle.
- A long stall inside one frame that stays under the late-word limit can leave the read manager still fetching at the next frame start, which then drops that whole frame.
- The late-word limits (65,535 words in path A, 2,047 in path B) are reached only by the read managers' unit benches (`make unit`, `tb/unit/`), which show both limits exactly and the resynchronisation one word beyond them. The project bench does not reach them.
- The watchdog for a trailing path that stops writing records cannot be reached from the pins. It is covered by a proof on the checker alone, not by the bench.
- Clock skew at the slow corner is 0.589 ns against the 0.6 ns limit, with 11 ps to spare, and the worst net capacitance 297 fF against 300 fF.
- eco2's overflow-flag path on the base has +0.332 ns of setup at sign-off, where the unsized script of release 1.0 left +0.618 ns (r15). The 87 diodes and the larger `sg13g2_nor4_2` load the address nets more. It lies above the repair margin (0.05 ns), so no round after routing resized it, and its slews (1.81 ns at most) lie under the limit less the repair margin but over the limit less the global route's margin (1.755 ns). The wire estimate at placement came out below the routed figures there (1.373 ns against 1.808 ns).
- Diodes before routing cover the nets that the ECO changes. The detailed router also lays some unchanged neighbours again, and those took one round of antenna repair in eco1 (two nets) and eco12 (`pal_wdata[22]`).
- The new flops of each ECO hang on the nearest leaf net of their clock root with room under the fanout limit. Skew is not part of that choice. It stays at 0.589 ns in every revision, 11 ps under its limit.
- eco12's bench runs eco1's `telltale` test after eco2's `queue_flag` test in one run, after a reset of both domains. That test starts one cycle later against the clocks than in eco1's own run, and in gate-level simulation only the first test of the run starts from the power-up states.
- Sign-off's mutant draw puts none of its 50 mutants in either change's logic (r16), so the mutants figure says nothing about the changes. Four planted faults stand in (r19, and all four again in eco12): a sample of the change, not a measure of it. No fault can be planted in path B's input to `Q_OVERFLOW`, because no pin sequence makes path B's queue drop a record.
- In the routed netlist `scan_out` stays unknown in the four-state reset simulation, because four of the eight chains end in a flop whose reset is tied off. It is reported there and not judged.

## Building and testing

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts with the IHP SG13G2 platform, Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog, KLayout and Python 3 with numpy. Only `signoff` judges sign-off, and only its SIGNOFF PASS counts.

The test command, which CI runs, is `bash .ci/run` (that is, `make ci`). It runs the bench, coverage and mutants beside the flow through placement, then `signoff run --early` on the placed database and the floorplan check with its bad input, in 20 to 30 minutes on this machine.

| Target | What it does |
|---|---|
| `make model` | reference model, blend and CRC proofs, fetch cycle model (outside CI) |
| `make bench` | the testbench on the RTL through `signoff` |
| `make function` | bench, coverage and mutants through `signoff` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final` | the flow into `build/flow`, each stage rerun when the content of its inputs changes. `route` trims the tree on the global-route parasitics before the detailed router, and `repair` mends hold, slew, capacitance and clock pin slew on the routed database with its own extraction at every corner |
| `make signoff` | the release run: the base's flow to GDS, then beside its `signoff run --release` and own checks the builds of eco1 and eco2, and of eco12 once eco1's has passed, then each revision's sign-off, clock report, scan shift and reset simulations, and the views of all four with the chip grid on the base's abstract; a summary of 30 steps in `build/signoff_all/summary.txt` (2 h 44 min in r24, outside CI) |
| `make unit` | the read managers' unit benches at the late-word limits, in CI with `make unit-bad` |
| `make scan-shift`, `reset-x`, `reset-x-netlist`, `formal` | scan shift through every chain, the four-state reset simulation of the RTL and of a routed netlist (`NETLIST=`), the checker proof |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, orientation, chain and layer checks on the placed design |
| `make flow-report`, `make flow-picture` | cell count, utilisation, congestion, placed timing, and the placed picture |
| `make flow-layout-picture` | the picture of the routed GDS |
| `make views` | the hand-off views of base, eco1, eco2 and eco12 into `build/views/<revision>` (GDS, LEF, a Liberty model and SPEF per corner, netlist, the SDC of each mode, the pin table); `make views-base` and so on for one revision, each from its finished results |
| `make top-grid` | a small chip top that holds the block's abstract as a macro and drops TopMetal2 straps onto its TopMetal1 supply pins; fails unless every crossing gets a via clear of the abstract's obstructions (`TOP_GRID_LEF=` for another abstract) |
| `make eco1`, `make eco2`, `make eco12` | each late change as an ECO on a copy of the base's final database, finished as the flow variant of its name, judged by `signoff run signoff/scanout_lockstep.toml -D rev=eco1` (or `eco2`, `eco12`). The revision's synthesis keeps the base's netlist of every module whose file the patch leaves alone (`eco/keep_modules.py`). `make eco12` makes `eco1` first and runs eco2's script on a copy of eco1's final database, and its synthesis keeps eco1's netlist of every module that eco2's patch leaves alone |
| `make -f eco/eco.mk eco-src`, `eco-sim` (`ECO_REV=eco1`, `eco2` or `eco12`) | the late changes' patches applied to a copy of the sources under `build/eco`, and the bench on it. eco12 applies the patches that `eco/eco12/series` names, both revisions' own and a merge of the bench |

Thread counts are pinned, because the placer's and the routers' results change with them: 8 threads up to placement, 7 from the clock tree to the finish and 4 for each ECO (`FLOW_THREADS_PLACE`, `FLOW_THREADS`, `ECO_THREADS`), the counts of the runs that closed each part (r10, r14, r15). At these counts the release runs r18 and r20, from clean checkouts on another machine, gave every database of r14 and r15 again byte for byte, from placement to the finished ECO revisions, and r24 gave the base's databases again and each ECO revision's database of its record run (r22, r23).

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
