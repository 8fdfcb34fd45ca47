# scanout_lockstep

A dual-path display scanout lockstep checker for a 130 nm automotive instrument-cluster display controller, in IHP SG13G2. It scans out one 2880 x 1080, 60 Hz panel at two pixels per 118.8 MHz core cycle. Path A fetches a base layer and two indexed layers over AXI, blends them and drives the panel. Path B, a second fetch-and-blend path of different design, renders every line again 1 to 8 lines later. Both reduce each line to CRC-32 signatures, and the checker logs the layer, lane and line of the first mismatch on the fault outputs. The block is flat, with 16 SRAM macros.

![routed layout, run r07](runs/pictures/r07_final.png)

The routed layout of run r07 (flow stages of commit 57eef43, RTL frozen at 06bd796): path A's units on the west, path B's on the east, each beside its column of FIFOs, palettes and signature queue, with the clock trunk along the south band. The design is **not signed off**. The full `signoff` run on r07 ended with SIGNOFF FAIL: 26 checks pass, DRC and LVS among them, while hold (at every corner), the electrical limits (slew and capacitance on a few pins) and the clocks (one register's clock slew, the pixel port registers' spread) miss. `make eco` then repaired r07's routed database as the variant `eco` (run r08), on which a full `signoff run -D rev=eco` leaves two misses: hold at the fast corner (-0.017 ns, 10 endpoints) and the pixel port registers' spread (0.507 ns against 0.5 ns). Each miss stands in `signoff/pending` with its figure and in the table below. The run records are in `runs/`.

## RTL freeze

The RTL is frozen at commit 06bd796, with one later change that alters no logic: the checker's module was renamed from `checker`, which is a SystemVerilog keyword and so could only be written as the escaped identifier `\checker`, to `cross_checker` (file `rtl/cross_checker.sv`), and its instance keeps the name `u_checker`. The outline is fixed from its synthesis: a core of 2,830.08 x 1,890.00 um and a die of 2,850.08 x 1,910.00 um (`CORE_SIZE` in `flow/config.mk`, derivation in `doc/plan.rst`). Later RTL changes need a reason from a report, a review or a failing test.

## Targets

Figures from run r07 (flow stages of commit 57eef43, the flow of r05) unless stated. Sign-off figures come from `signoff run` in full on r07's database (`build/signoff/full`), flow figures from the flow's own reports. Figures marked r08 come from `signoff run -D rev=eco` in full on the variant that `make eco` made from r07 (`flow/eco.tcl` of commit 88dfdc3).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Setup, slow corner, `func` and `shift` | 0 | +0.304 ns, met at every corner | sign-off, r07 |
| Hold, every corner | 0 | r07: -0.167 ns at the slow corner (1 endpoint, `u_fetch_a` index FIFO write data), -0.092 typical (4), -0.082 fast (22); r08 (`eco`): met at the slow and typical corners, -0.017 ns at the fast corner (10 endpoints, `axi_a_rdata` into `u_fetch_a/beat_data`) | sign-off, r07 and r08 |
| Clock insertion delay | 3.0 ns | 2.761 ns at the slow corner (routed, flow extraction) | `scripts/clock_report.tcl`, r07 |
| Clock skew | 0.6 ns | 0.897 ns at the slow corner, 0.683 typical, 0.564 fast (routed, flow extraction); 0.599 at the slow corner after the tree | `scripts/clock_report.tcl`, r07 |
| Port registers about their mean | 0.5 ns | r07: 0.534 ns for `pix_data[12]`, 22 of 411 port registers over, slow corner; r08: 0.507 ns, 18 over | sign-off `clocks`, r07 and r08 |
| Clock pin slew | 150 ps at the typical corner | r07: 353 ps at one register (`u_fetch_b/base_read_data[16]`), the others within; r08: met | sign-off `clocks`, r07 and r08 |
| SRAM clock lead (DR-8) | 0.3 to 0.4 ns | 5 of 22 pins inside, the others from 0.027 to 0.580 ns (routed, flow extraction) | `scripts/clock_report.tcl`, r07 |
| Slew, capacitance, fanout | Liberty and SDC limits | r07: 2 pins over slew at the slow corner (an SRAM input, 0.613 ns against 0.595); 8 pins over capacitance at the slow corner (up to 382.7 fF against 300, SRAM outputs up to 70 fF against 64); fanout met; r08: all met | sign-off `electrical`, r07 and r08 |
| Throughput, 2880 pixels, 400 cycles of read latency | 2.0 pixels per cycle | 2.000 (`FIGURE pixels_per_cycle`) | bench `workload`, 06bd796 |
| Check latency | 20 cycles | 14 cycles (`FIGURE check_latency_cycles`) | bench `inject`, 06bd796 |
| Starting utilisation | 46% | 45.9% of the synthesised area with macros, 51% after placement, 55% routed | r07 |
| Outline | 1.5:1, fixed at RTL freeze | die 2,850.08 x 1,910.00 um, core 1.497:1, fixed | 06bd796 |
| Cells | about 31,000 | 54,023 at synthesis; 78,690 instances after routing, 4,335 of them antenna diodes, fill aside | r07 |
| Scan | 8 chains within 10% | 8 chains of 1,431 or 1,432 flops, shifted through on the routed netlist (25 of 25) | r07, `make scan-shift` |
| Static IR drop | 2% per rail | 0.21% on VDD, 0.17% on VSS at the assumed 150 um TopMetal2 straps | sign-off `ir`, r07 |
| DRC | no marker | none in the kit's 590 main rules; extra rules and density rules not run (below) | sign-off `drc`, r07 |
| LVS, antennas | clean | clean | sign-off `lvs`, `antenna`, r07 |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.0% of branches | sign-off `coverage`, 06bd796 |
| Mutants | 85% and 70% | 30 of 30, 20 of 20 | sign-off `mutants`, 06bd796 |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`), the plan with its sizes (`doc/plan.rst`), the review table (`doc/design_review.rst`), the reference model with its proofs and fetch cycle model, the RTL (frozen), the self-checking testbench (eleven runs, both figures at target), coverage and mutation testing in CI, constraints for both modes, the flow from a clean checkout to GDS by make stages, scan stitched and shifted on the routed netlist, the clock trunk and SRAM taps, the power grid with IR drop within its limit, the fixed outline, the hand-off views (`make views`), a full `signoff` run on the frozen RTL (r07) with its verdict recorded in `runs/signoff.csv`, in which 26 checks pass, DRC and LVS among them, and the repair on the routed database (`make eco`, r08) with its full `signoff` run recorded beside it, in which 27 checks pass.

Open:
- the misses of r07's sign-off run, each in `signoff/pending`: hold at every corner (worst -0.167 ns at the slow corner), 2 slew and 8 capacitance pins at the slow corner, one register clock pin at 353 ps, and the pixel port registers' spread (0.534 ns against 0.5 ns);
- the two misses left after `make eco` (r08, variant `eco`), each in `signoff/pending`: hold at the fast corner (-0.017 ns, 10 endpoints from `axi_a_rdata`) and the pixel port registers' spread (0.507 ns, 18 of 411 over). Lifting the pixel registers' leaf buffers a stage was tried twice in r08 and made the spread worse, so it is not in the repair;
- the clock skew after routing (0.897 ns against the plan's 0.6 ns at the slow corner), which the reports tie to level-8 tree buffers in the middle of the core whose loads lie up to 820 um away beside path B's FIFOs, and to the clock gates that the tap hook could not balance under the fanout limit;
- SRAM clock leads outside the planned window for 17 of 22 pins after routing;
- DRC with the kit's extra rules: `decks.extra_rules = false` leaves them out, as a release leaves them out for a block of over 10,000 cells, since two of their parts ran for over two hours on this layout without ending (r05; the other four parts ended with no marker); the density rules are not run either;
- the cell count is 1.7 times the plan's estimate of about 31,000 (`doc/plan.rst`, Cell count and `LAYERS`);
- the two late changes (ECOs).

## Known problems

These were found by bench probes, unit benches, flow runs and reasoning, and are not fixed.

- A frame that path B drops after a long stall on port B is rendered with the previous frame's settings. If a commit that changes `V_ACTIVE` takes effect in that frame, the two record sequences fall out of step, and the checker reports pairing faults until path B is disabled and enabled again (specified in `doc/interface.rst`, Fetch, and checked by the bench's `axi` run).
- After a resynchronisation, path B begins with the newest settings that path A has taken and path B has not. A unit bench of path B with path A beginning its frames late rendered frames with the previous frame's settings, which shows only when settings change from frame to frame.
- A read manager that begins a frame in the same cycle in which its lanes start it counts as late and drops that frame. No bench run reaches this cycle.
- A long stall inside one frame that stays under the late-word limit can leave the read manager still fetching at the next frame start, which then drops that whole frame.
- The late-word limits (65,535 words in path A, 2,047 in path B) are reached only by the read managers' unit benches (`make unit`, `tb/unit/`), which show both limits exactly and the resynchronisation one word beyond them. The project bench does not reach them.
- `make eco` runs the router once more than needed: its antenna loop takes `repair_antennas`' result as work done even when it found no violation (r08).
- A try of the repair that lifted the pixel leaf buffers from up to 400 um stopped after its third routing pass with a Tcl error (`wrong # args` for `foreach`) whose cause was not found (r08, try d).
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
| `make unit` | the read managers' unit benches at the late-word limits, in CI with `make unit-bad` |
| `make scan-shift`, `reset-x`, `formal` | scan shift through every chain, the four-state reset simulation, the checker proof |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, orientation, chain and layer checks on the placed design |
| `make flow-report`, `make flow-picture` | cell count, utilisation, congestion, placed timing, and the placed picture |
| `make flow-layout-picture` | the picture of the routed GDS |
| `make views` | the hand-off views into `build/views` (GDS, LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make eco` | repair on the routed database with the extraction of the last `make signoff`, as the variant `eco` (`signoff run -D rev=eco`): buffers for pins left over their limits and for far register clock pins, hold repair, the clock trunk's wires held while the changed nets are routed again (run r08) |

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
