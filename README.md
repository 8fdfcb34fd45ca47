# scanout_lockstep

A dual-path display scanout lockstep checker for a 130 nm automotive instrument-cluster display controller, in IHP SG13G2. It scans out one 2880 x 1080, 60 Hz panel at two pixels per 118.8 MHz core cycle. Path A fetches a base layer and two indexed layers over AXI, blends them and drives the panel. Path B, a second fetch-and-blend path of different design, renders every line again 1 to 8 lines later. Both reduce each line to CRC-32 signatures, and the checker logs the layer, lane and line of the first mismatch on the fault outputs. The block is flat, with 16 SRAM macros.

![routed layout, run r38](runs/pictures/r38_final.png)

The routed layout of the base revision, rendered from run r38's GDS: path A's units on the west, path B's on the east, each beside its column of FIFOs, palettes and signature queue. The band under path B's queue (south-east) is kept free of logic but for the pixel output at its east end.

**The current RTL is signed off revision by revision in record runs r38 (base) and r39 (eco1, eco2, eco12), on the files of commit 67b8088 (the base's stages are those of d900362). Its release run, one `make signoff` from a clean checkout, has not been made.** It is release 2.1's RTL with one more mend, in every revision: the register file's access sequencer starts an access only in the cycle in which its command copy takes it. Release 2.1 lost a register access that reached the core in the three cycles between a held `CTRL.A_EN` taking effect and path A's first frame, and performed the previous access again in its place. The bench's `short` run now disables path A with bursts outstanding, enables it again at once and checks every register access around the enable taking effect over 92 read latencies. It fails on release 2.1's RTL (12 of 1,172 accesses wrong) and passes on the current RTL. All four revisions are laid out again with the same outline and flow. Each gave SIGNOFF PASS with `--record` (base 28 passed, eco1, eco2 and eco12 30 passed each), and the project's own checks passed on each revision (scan shift, both reset simulations, the clock report and the pin margin report; for the base also the checker proof, the floorplan check and the chip grid), and the views of all four were written. Setup is +0.475 to +0.478 ns and hold +0.052 ns on the four revisions, and the clock network takes 23.93 to 23.98 mW against the 28.0 mW goal (`runs/r38_access_sequencer.rst`, `runs/r39_eco_on_r38.rst`). The items still open are listed below. `tb/pending` is empty.

**Release 2.1** is run r37 at commit 9a3cf3f. It has the access defect above, and its release run gave SIGNOFF PASS with `--release` on all four revisions, 34 steps of 34, in 4 h 35 min (`runs/r37_release.rst`).

The releases before it stay buildable: **release 2.0** is run r32 at commit eea3814 (34 steps of 34, 3 h 51 min), release 1.1 is run r24 at commit 074a3c0 (30 steps of 30, 2 h 44 min) and release 1.0 is run r20 at commit e3ad086. Each release is rebuilt from a clean checkout of its commit with `make signoff` (releases 2.1 and 2.0 about 4 h on this machine, 1.1 and 1.0 about 2 h 45 min). The ECO scripts of each release are those of its commit. The current layout uses every ECO script and patch of the tree, as release 2.1 does.

| Release | Commit | Run | What it changed |
|---|---|---|---|
| 1.0 | e3ad086 | r20 | base, eco1 and eco2 |
| 1.1 | 074a3c0 | r24 | eco12 added; ECO logic sized and diodes placed before routing; the clock report on every revision; supply stripes as pins of the abstract. The base's databases are release 1.0's byte for byte |
| 2.0 | eea3814 | r32 (records r26 to r31) | a new clock tree for power and skew margin, so new masks on every layer of the base (clock power 24.35 mW against 40.60, skew 0.409 ns against 0.589); margin rounds of the repair on the routed extraction, so that every pin is within 85% of its slew and capacitance limits; ECO cells sized on the global route, new flops hung by clock arrival, a margin round after routing in the ECO scripts; the pin margin report on every revision; DR-33 closed. The testbench is locked as it stood at release 1.1, so the power figures compare |
| 2.1 | 9a3cf3f | r37 (records r34 to r36) | the five RTL mends and their tests; a soft placement blockage under path B's signature queue; eco1's and eco2's patches and scripts carried onto the mended netlist. All four revisions are laid out again with the same outline and flow (clock power 23.13 mW, setup +0.234 ns on the base) |

## RTL freeze

The RTL was frozen at commit 06bd796, with one later change that alters no logic: the checker's module was renamed from `checker`, which is a SystemVerilog keyword and so could only be written as the escaped identifier `\checker`, to `cross_checker` (file `rtl/cross_checker.sv`), and its instance keeps the name `u_checker`. The outline is fixed from its synthesis: a core of 2,830.08 x 1,890.00 um and a die of 2,850.08 x 1,910.00 um (`CORE_SIZE` in `flow/config.mk`, derivation in `doc/plan.rst`). Later RTL changes need a reason from a report, a review or a failing test. The late changes live as patches in `eco/` and leave the RTL alone. The five mends after release 2.0 change the RTL itself, since every revision carried the defects, so all four revisions are laid out again from the mended RTL with the same outline, and eco1's and eco2's patches and scripts are carried onto it.

## Targets

Figures of the base revision from record run r38 (files of commit d900362): sign-off figures from `signoff run --record`, clock figures from `scripts/clock_report.tcl` and pin margins from `make margin`, each on sign-off's extraction of each corner, with release 2.1's (record run r34, which its release run r37 gave again) beside them.

| Target | Limit | r38 | Release 2.1 (r34) | Source |
|---|---|---|---|---|
| Setup, slow corner, `func` and `shift` | 0 | +0.477 ns | +0.234 ns | sign-off `slack` |
| Hold, every corner | 0 | +0.052 ns | +0.053 ns | sign-off `slack` |
| Clock network power, workload, typical corner | 28.0 mW (goal) | 23.97 mW | 23.13 mW | sign-off `goals` |
| Power, workload, typical corner | none | 65.33 mW | 64.49 mW | sign-off `power` |
| Clock insertion delay, slow | release 1.1's 2.535 ns | 2.506 ns (1.694 typical, 1.232 fast) | 2.295 ns | `scripts/clock_report.tcl` |
| Clock skew, slow (`clk_core`) | 0.55 ns (limit 0.6) | 0.538 ns (0.401 typical, 0.324 fast); `clk_reg` 0.143 ns | 0.394 ns | `scripts/clock_report.tcl` |
| Port registers about their mean | 0.5 ns | 0.115 ns worst of 412 (`clk_core`), 0.086 ns of 82 (`clk_reg`), slow | 0.107 ns | sign-off `clocks` |
| Clock pin slew, typical | 150 ps | 105 ps | 100 ps | sign-off `clocks` |
| SRAM clock lead, slow | 0.5 to 1.2 ns (DR-8) | 22 of 22 pins inside (0.754 to 1.170 ns) | 22 of 22 | `scripts/clock_report.tcl` |
| Slew, within the repair's 15% margin | Liberty and SDC limits | 0.477 of 0.595 ns at `u_fetch_b/u_index_fifo/u_macro/B_ADDR[3]` (80.1%); `make margin` passes | 0.482 of 0.595 ns (81.0%) | sign-off `electrical` |
| Capacitance, within the repair's 15% margin | Liberty and SDC limits | 52.94 of 64 fF at `u_lanes_a/u_palette_tt_0/u_macro/A_DOUT[11]` (82.7%); `make margin` passes | 50.53 of 64 fF (79.0%) | sign-off `electrical` |
| Fanout | 8 | 7 of 8 | 8 of 8 | sign-off `electrical` |
| Throughput, 2880 pixels, 400 cycles of read latency | 2.0 pixels per cycle | 2.000 | 2.000 | bench `workload` |
| Check latency | 20 cycles | 14 cycles | 14 | bench `inject` |
| Outline | 1.5:1, fixed at RTL freeze | die 2,850.08 x 1,910.00 um | the same | sign-off `goals` |
| Cells | about 31,000 | 53,141 at synthesis; 77,042 placed cells after routing, fill aside | 53,123; 77,197 | sign-off `size`, `placement` |
| Scan | 8 chains within 10% | 8 chains of 1,455 or 1,456 flops, 25 of 25 shift checks | the same | `scripts/scan_shift` |
| Static IR drop | 2% per rail | 0.092% worst rail (VDD) | 0.088% | sign-off `ir` |
| DRC | no marker | none in the kit's main rules; extra rules not run (below) | the same | sign-off `drc` |
| LVS, antennas, routing | clean | clean | clean | sign-off `lvs`, `antenna`, `routing` |
| Layout netlist against the synthesised netlist | equivalent | proved, with `scan_en` at 0 and the eight `scan_out` pins left out | the same | sign-off `equiv` |
| Synthesised netlist against the RTL | equivalent | proved but for path A's graphics blend sums (`gfx_sum`), 121 of 38,805 compare points, which rest on 20,000 random cycles; `scan_en` at 0, `scan_out` left out | the same | sign-off `rtl` |
| Coverage | 90% of lines and branches | 99.4% of lines, 98.8% of branches | the same | sign-off `coverage` |
| Mutants | 85% and 70% | 29 of 30, 19 of 20; the two survivors are listed below | the same | sign-off `mutants` |

The split of the clock power below is release 2.0's and was not made again for release 2.1 or r38.

Where the clock power goes, from `scripts/clock_power` on sign-off's own power table (records r25 and r26):

| Part of the clock network | Release 1.1 (r24) | r26 |
|---|---|---|
| Leaf buffers | 1,012 `buf_16`, 21.86 mW | 911 `buf_8`, 12.76 mW |
| Upper levels of the tree | 1,806 `buf_16`, 14.03 mW | 1,678 `buf_16`, 9.15 mW |
| Dummy loads | 634 cells, 2.40 mW | none |
| Delay buffers balancing the gated branches | 51, 1.14 mW | 57, 1.26 mW |
| SRAM feed and tap buffers | 32, 0.90 mW | 32, 0.91 mW |
| Clock gates, repair and split buffers | 114, 0.25 mW | 113, 0.26 mW |
| Total (`clock_power_mw`) | 40.60 mW | 24.35 mW |
| Of which switching of the clock nets: leaf nets, wire and pins | 2.29, 4.13 mW | 2.50, 3.40 mW |
| Of which switching of the clock nets: upper nets, wire and pins | 2.50, 4.24 mW | 2.08, 2.29 mW |

The registers' clock pins alone take 3.23 mW and the shortest wiring that reaches the free-running registers about 2.1 mW, whatever the tree (r25).

## Revisions

The two late changes of the requirements are ECOs on routed databases: `eco1` counts telltale pixels only where their alpha is nonzero, and `eco2` adds the sticky signature-queue overflow flag (`STATUS` bit 8, `IRQ_EN` bit 8). Revisions eco1 and eco2 each take one change on the base revision's database. Revision `eco12` carries both, as the stepping that takes eco2's change from eco1's masks would: eco2's script on eco1's finished database. Their specifications are in `doc/interface.rst`, their review in `doc/design_review.rst`, their patches in `eco/eco1/` and `eco/eco2/` (eco12 applies both in the order of `eco/eco12/series`, with a merge of the bench), their ECO scripts in `flow/eco1.tcl`, `flow/eco2.tcl` and `flow/eco12.tcl` with the shared `flow/eco_common.tcl`, `flow/eco_sizing.tcl`, `flow/eco_finish.tcl` and `flow/eco_check.tcl`, and their sign-off configurations in `signoff/eco1.toml`, `signoff/eco2.toml` and `signoff/eco12.toml`.

The scripts size each new cell on the global route's parasitics with the global route's margins before detailed routing, check the routed result against the same margins and resize a cell that misses, or give it a buffer at the middle of its loads at its largest drive, put an antenna diode beside each gate of a long rerouted net before routing, and hang each new flop's clock on the leaf net whose arrival is closest to that of the registers it exchanges data with (runs r27 and r29). After routing they also search the routed ECO as the repair searches the base, for pins within 18% of a slew or capacitance limit and drivers over eight loads with the diodes counted, and buffer them (run r31). Each round lays back any held clock wire that the incremental global route takes out, as the repair's margin rounds do (run r39). The rows of `runs/signoff.csv` for the three revisions were written by `signoff run -D rev=REV --record` on the databases of r39.

Each configuration plants faults in the change, which the revision's bench must catch, because sign-off's mutant draw puts none of its 50 mutants in the changed logic: two for eco1 and for eco2, and all four for eco12 (`tests/cases/README.md`). Sign-off allows twelve bench runs, so eco12's bench runs eco2's `queue_flag` test and then, after a reset of both domains, eco1's `telltale` test in one run (`+test=queue_flag +next=telltale`).

The figures are those of record run r39 on r38's base (files of commit 67b8088; release 2.1's figures are in the README of commit 51f1bbb and release 2.0's in that of commit 2ea9abe). The ECO's own paths are the nets and timing paths through the ECO's cells, from the builds' own lines on the flow's extraction.

| Figure | eco1 | eco2 | eco12 |
| --- | --- | --- | --- |
| Start | base (r38) | base (r38) | eco1 (r39) |
| Cells added, removed, moved (ECO script) | 174, 14, 0 | 130, 0, 0 | 119, 0, 0 |
| Nets routed again (ECO script) | 331 | 98 | 92 |
| Goal `eco_cells_changed` (at most 300) | 128 | 46 | 43 |
| New flops' clock arrival, slow, in the window of 1.968 to 2.506 ns | 2.044, 2.175, 2.183, 2.183 ns | 2.161, 2.162, 2.196 ns | 2.161, 2.162, 2.196 ns |
| ECO's own nets: worst slew at global route, slow | 1.061 ns, no sizing round needed | 2.031 ns after three rounds of sizing (2.146 before) | 2.031 ns after three rounds (2.146 before) |
| ECO's own nets: worst slew routed, before the rounds after routing, slow | 1.125 ns | 1.534 ns | 1.530 ns |
| Rounds after routing | two: 6 splits of drivers over eight loads, then 2 | two: 10 splits, then one split and one buffer for 0.257 pF | one: 9 splits |
| Left after the rounds, diodes counted as loads | nothing | `eco2_margin_11/X` at 11 loads of 8 (5 in sign-off's count) | nothing |
| ECO's own nets: worst slew routed, slow, typical, fast | 0.975, 0.578, 0.340 ns | 1.426, 0.784, 0.498 ns | 1.427, 0.785, 0.498 ns |
| ECO's own nets: worst capacitance routed, slow, typical, fast | 155.3, 140.7, 126.2 fF | 261.8, 237.2, 212.8 fF | 146.5, 132.0, 117.5 fF |
| ECO's own paths: setup at slow, typical, fast | +2.136, +4.444, +5.826 ns | +0.745, +3.799, +5.459 ns | +0.683, +3.762, +5.438 ns |
| ECO's own paths: hold at slow, typical, fast | +0.650, +0.360, +0.199 ns | +0.568, +0.323, +0.182 ns | +0.580, +0.329, +0.185 ns |
| Setup, hold (sign-off, every corner and mode) | +0.477 ns, +0.052 ns | +0.478 ns, +0.052 ns | +0.475 ns, +0.052 ns |
| Clock network power, total power (sign-off, workload) | 23.93 mW, 65.25 mW | 23.98 mW, 65.36 mW | 23.94 mW, 65.28 mW |
| Clock report: insertion, skew at slow (`clk_core`) | 2.506, 0.537 ns; 52 passed | 2.506, 0.538 ns; 52 passed | 2.506, 0.537 ns; 52 passed |
| Pin margin report (`make margin`) | 3 passed | 3 passed | 3 passed |
| Planted faults caught by the bench | 2 of 2 | 2 of 2 | 4 of 4 |
| Sign-off verdict (record run) | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed | SIGNOFF PASS, 30 passed |

## What is closed and what is open

Closed: the specification (`doc/interface.rst`) with the sections of the two late changes and of the part with both, the plan with its sizes, the derived SRAM clock lead and the clock tree of release 2.0 (`doc/plan.rst`), the review table with the review of both late changes and of the combined specification (`doc/design_review.rst`, every finding closed), the reference model with its proofs and a revision option, the RTL with the five mends after release 2.0 and the mend of the register access sequencer, the self-checking testbench (eleven runs, both figures at target, with a test of each mend and of each case of the review of the mends, and register accesses around a held enable taking effect), the read managers' unit benches, coverage and mutation testing in CI, the proof of the signature queues at a full queue (`make queue-formal`, in CI), constraints for both modes, the flow from a clean checkout to GDS by make stages with the repair as a stage of its own, scan stitched and shifted on the routed netlist, the clock tree built from the pin with sized buffers and no dummy loads, fed to the SRAMs from early tree nets and trimmed at global route, the power grid, the fixed outline, the late changes' RTL and bench patches (each revision passes 12 of 12 bench runs), their ECO scripts with logic sized on the global route, antenna diodes before routing and new flops hung by clock arrival, their planted faults, the views of all four revisions (`make views`) with the supply stripes as pins of the abstract and the chip grid on it (`make top-grid`), releases 1.0 (run r20), 1.1 (run r24), 2.0 (run r32) and 2.1 (run r37), and the integration notes (`doc/integration.rst`).

Release 2.0's records: the split of release 1.1's clock power (r25), the base rebuilt with the new tree (r26) and the three ECO revisions on it (r27), then the base rebuilt again with margin rounds on the extraction (r28) and the three ECO revisions on it with the routed round of their scripts mended (r29), then the base's repair with a guard on its margin rounds (r30) and the three ECO revisions on it with a margin round of their own after routing (r31), each with SIGNOFF PASS in a `--record` run of its own, and then the release run r32 of all four (34 of 34 steps), the clock report (skew 0.409 to 0.410 ns, insertion 2.410 to 2.412 ns at the slow corner) and the clock power goal (24.31 to 24.36 mW) met on every revision. Pin margins are closed: `make margin` passes at every corner on r30 and on each revision of r31, and sign-off's worst pins are at 82.8% of a capacitance limit and 81.5% of a slew limit (r30); release 1.1's worst net, `fanout31641` at 297 of 300 fF, and its worst slew, 0.575 of 0.595 ns at `u_lanes_b/u_palette_tt_0/u_macro/A_DIN[2]`, are gone since r26. The base's views build from r26's database, and the chip grid connects every crossing on its abstract (481 VDD, 456 VSS); the views of all four revisions build from r30's and r31's databases, and again in the release run r32, which also ran the chip grid on the base's new abstract and passed. DR-33 is closed: a record that reaches a full signature queue in the cycle of the checker's read is dropped and sets `Q_OVERFLOW`, shown by a directed step in eco2's `queue_flag` run and by the queue proof.

The mended RTL's records: its first layout (r33, set aside for setup under path B's queue), the base with a soft blockage in that band (r34), eco1 on it (r35), and eco2 and eco12 with eco2's mended script (r36), each revision with SIGNOFF PASS in a `--record` run and its own steps passed; the clock report (skew 0.393 to 0.394 ns, insertion 2.295 to 2.296 ns at the slow corner), the margin report and the clock power goal (23.08 to 23.14 mW) pass on every revision. eco2's script takes path A's full queue as a queue count of exactly 64 (commit 1eba085), which r36 and the release use. The release run r37 of commit 9a3cf3f gave every database of r34, r35 and r36 again byte for byte, from placement to the finished ECO revisions (`runs/r37_release.rst`).

The current RTL's records: the base laid out again from the RTL with the mended access sequencer (r38) and eco1, eco2 and eco12 on it (r39), each revision with SIGNOFF PASS in a `--record` run and its own steps passed, within one `make signoff SIGNOFF_ARGS=--record` from a fresh clone; the clock report (skew 0.537 to 0.538 ns, insertion 2.506 ns at the slow corner), the margin report and the clock power goal (23.93 to 23.98 mW) pass on every revision. eco2's first build on r38 stopped with a held clock net left open, and the ECO scripts now lay back held clock wires as the repair does (commit 67b8088).

Open:
- The release run of the current RTL, one `make signoff` from a clean checkout of the commit that holds r38's and r39's records, has not been made. Until then release 2.1 (run r37) is the last release, and it has the register access defect.
- ECO fanout with diodes counted: the repair and the ECO scripts count an antenna diode as a load against the limit of eight, a stricter count than sign-off's fanout check, which passes on every revision. On eco2 and eco12 (r31, and the same in r32) two drivers that the ECO's address taps load, place26371/X and u_reg_file/cmd_addr[7]$_DFF_P_/Q, are left at 9 loads of 8 by that count, diodes among them (FLW-0811); on eco1 and the base none is left. On release 2.1's revisions (r35, r36) nothing is left on any of the three. In r38 the base's repair leaves `repair_margin_1_pin_032367/X` at 10 loads of 8 by that count (7 in sign-off's count) after its third margin round. eco1's and eco2's rounds split it again, and eco2 leaves `eco2_margin_11/X`, its buffer beside the driver of `fanout32328`, at 11 loads of 8 by that count (5 in sign-off's count); on eco1 and eco12 nothing is left (r39). Each split gives the new buffer's input a diode on the driver's long net, and the scripts' rounds stop after two.
- Why `report_check_types -violators` leaves out a pin whose capacitance is a fraction of a fF over its (scaled) limit was not found. The margin rounds no longer depend on it: they look 3 points inside the margin (`REPAIR_MARGIN_GUARD`), since OpenSTA takes each load's larger capacitance and read one SRAM output of r28 1.3 points of its limit above the flow's own figure (run record r30).
- DRC with the kit's extra rules: `decks.extra_rules = false` leaves them out, as a release leaves them out for a block of over 10,000 cells, since two of their parts ran for over two hours on this layout without ending (r05; the other four parts ended with no marker). The block carries no metal fill, and density is left to the chip's fill.
- The cell count is 1.7 times the plan's estimate of about 31,000 (`doc/plan.rst`, Cell count and `LAYERS`).

## Known problems

These were found by bench probes, unit benches, flow runs and reasoning, and are not fixed.

- A frame that path B drops after a long stall on port B is rendered with an earlier frame's settings. Its lines give mismatches or pairing faults, and path A's lines that path B does not render are discarded with one pairing fault at path B's next line 0. If path A's frame has `64 - TRAIL` or more lines than path B's, path A's queue fills first, and up to `TRAIL + 1` lines at the start of the next frame also give pairing faults (specified in `doc/interface.rst`, Fetch, and checked by the bench's `axi` run).
- If path A resynchronises after beginning a frame and a `COMMIT.GO` is taken between its two begins of that frame, path B can hold the earlier set, and that frame mismatches while path A underflows. Later frames are in step. Found by reasoning, and no bench run reaches it.
- After path B has stopped writing records for three frames or more, two frame bits order path A's stale records wrongly until path A's queue has emptied, so pairing recovers only within about two frames after the stopped-path fault (DR-42). Path B writes records whenever its raster runs, so no pin sequence reaches this. The stopped-path fault fires within one frame and `TRAIL + 2` lines, later than the count of release 2.0 (`TRAIL + 3` records).
- Two mutants of the pairing logic survive the bench, because no pin sequence reaches them: a discard of path A's older records within the frame of path B's record (path B's records always arrive in line order behind path A's), and the trigger of the stopped-path fault. The queue proof and the checker proof cover both.
- A disable does not flag the takes of pixels that were already in the lanes' pipeline (7 cycles in path A, 4 in path B), so a word that was really late in those last cycles before a disable is not reported either. Those pixels are never shown or compared. That the stale takes after a disable cannot reach a restarted read manager rests on the register port's access time (26 and 28 cycles measured from the disable to the earliest restart), not on a proof.
- Path A's dropped-record pulse reaches nothing in the base, since the checker no longer reads it, so the base has no flop for it. eco2's script builds the flop and its logic again from the unit's queue count, as its patched RTL has it.
- A read manager that begins a frame in the same cycle in which its lanes start it counts as late and drops that frame. No bench run reaches this cycle.
- The clock tree of r38 is built by the same flow as release 2.1's, and on r38's placement its skew at the slow corner is 0.538 ns, 12 ps inside the 0.55 ns target (limit 0.6 ns), against 0.394 ns in release 2.1, with an insertion of 2.506 ns against the 2.54 ns bound of the clock report (latest register `u_fetch_b/base_read_data[7]`). The cause was not studied, and nothing was changed for it. The setup margin is +0.477 ns on the base, and release 2.1's worst path, from `u_checker/b_data[31]` across the die to the fault log's clock gate, is no longer the worst.
- The ECO scripts' sizing at global route can string buffers in series on a net with one load. In eco2 and eco12, `u_reg_file/eco2_clear_inverse` (a `nand4_1`, which has no larger drive) drives one load, `eco2_flag_next`, over a long wire. Each time its net missed the global route's slew margin, `buffer_eco_cell` (`flow/eco_common.tcl`) put a new buffer at the middle of its loads, which is beside the previous buffer, so the routed revisions hold twelve buffers in series there (`eco2_buffer_0` to `_11` in eco2), while the long wire stays on the `nand4_1`. In r39 the rounds took the estimated setup of eco2's own paths at the slow corner from +0.035 ns before them to -0.119 ns after the third (+0.611 and +0.146 ns after the first two), and left 18 cells outside the global route's margins (FLW-0914). After routing, the ECO's own paths have +0.745 ns (eco2) and +0.683 ns (eco12), and sign-off passes (read from the build's lines). The buffer should go between the driver and its loads, and a cell should not be buffered again behind its own buffer. The script was not changed for it.
- The `short` run's register accesses around a held enable taking effect reach 31 of the 32 offsets of the access period, because the register requests fall on `clk_reg` edges. The three offsets at which release 2.1 lost an access are met in nine of its 92 rounds (r38).
- A long stall inside one frame that stays under the late-word limit can leave the read manager still fetching at the next frame start, which then drops that whole frame.
- The late-word limits (65,535 words in path A, 2,047 in path B) are reached only by the read managers' unit benches (`make unit`, `tb/unit/`), which show both limits exactly and the resynchronisation one word beyond them. The project bench does not reach them.
- The stopped-path fault for a trailing path that stops writing records cannot be reached from the pins. It is covered by a proof on the checker alone, not by the bench. Likewise a record that reaches a full queue in the very cycle of the checker's pop is covered only by the queue proof, because the checker reads path A's queue only after path B's record is stored.
- The repair stage's stamp of r26 was set by hand for the database of its first margin round. r28 rebuilt the stage from the router's result with the committed margin rounds.
- `irq_overflow_enable`, eco2's new flop on the gate of `IRQ_EN`, stands about 570 um from that gate's leaves, so its leaf was found only with the reach widened to 1,200 um. Its arrival lies inside the clock's window.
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
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `repair`, `final` | the flow into `build/flow`, each stage rerun when the content of its inputs changes. `route` trims the tree on the global-route parasitics before the detailed router, and `repair` mends hold, slew, capacitance and clock pin slew on the routed database with its own extraction at every corner, then in up to three margin rounds buffers every pin within 85% of its slew or capacitance limit, or over its fanout limit, on that extraction (`flow/margin_pins.tcl`) |
| `make signoff` | the release run: the base's flow to GDS, then beside its `signoff run --release` and own checks the builds of eco1 and eco2, and of eco12 once eco1's has passed, then each revision's sign-off, clock report, scan shift and reset simulations, and the views of all four with the chip grid on the base's abstract; and the pin margin report on each revision; a summary of 34 steps in `build/signoff_all/summary.txt` (4 h 35 min in r37, outside CI). A release is rebuilt by the same target on a clean checkout of its commit |
| `make unit` | the read managers' unit benches at the late-word limits, in CI with `make unit-bad` |
| `make scan-shift`, `reset-x`, `reset-x-netlist`, `formal`, `queue-formal` | scan shift through every chain, the four-state reset simulation of the RTL and of a routed netlist (`NETLIST=`), the checker proof, the signature queues' proof at a full queue (the RTL reset simulation and both proofs run in CI with their bad inputs) |
| `make early` | `signoff run --early` on the placed database |
| `make check-floorplan` | floorplan, pin, orientation, chain and layer checks on the placed design |
| `make flow-report`, `make flow-picture` | cell count, utilisation, congestion, placed timing, and the placed picture |
| `make flow-layout-picture` | the picture of the routed GDS |
| `make views` | the hand-off views of base, eco1, eco2 and eco12 into `build/views/<revision>` (GDS, LEF, a Liberty model and SPEF per corner, netlist, the SDC of each mode, the pin table); `make views-base` and so on for one revision, each from its finished results |
| `make top-grid` | a small chip top that holds the block's abstract as a macro and drops TopMetal2 straps onto its TopMetal1 supply pins; fails unless every crossing gets a via clear of the abstract's obstructions (`TOP_GRID_LEF=` for another abstract) |
| `make eco1`, `make eco2`, `make eco12` | each late change as an ECO on a copy of the base's final database, finished as the flow variant of its name, judged by `signoff run signoff/scanout_lockstep.toml -D rev=eco1` (or `eco2`, `eco12`). The revision's synthesis keeps the base's netlist of every module whose file the patch leaves alone (`eco/keep_modules.py`). `make eco12` makes `eco1` first and runs eco2's script on a copy of eco1's final database, and its synthesis keeps eco1's netlist of every module that eco2's patch leaves alone |
| `make -f eco/eco.mk eco-src`, `eco-sim` (`ECO_REV=eco1`, `eco2` or `eco12`) | the late changes' patches applied to a copy of the sources under `build/eco`, and the bench on it. eco12 applies the patches that `eco/eco12/series` names, both revisions' own and a merge of the bench |

Thread counts are pinned, because the placer's and the routers' results change with them: 8 threads up to placement, 7 from the clock tree to the finish and 4 for each ECO (`FLOW_THREADS_PLACE`, `FLOW_THREADS`, `ECO_THREADS`), the counts of the runs that closed each part (r10, r14, r15). At these counts the release runs r18 and r20, from clean checkouts on another machine, gave every database of r14 and r15 again byte for byte, from placement to the finished ECO revisions, and r24 gave the base's databases again and each ECO revision's database of its record run (r22, r23). r32 gave r24's placed database again; r30 and r31 kept no digests of their databases, so r32 is compared with them by its figures, which are equal, and by the layout picture, which is the same file. r37 gave every database of r34, r35 and r36 again byte for byte. In r39, eco1 built again after the change of the ECO rounds (commit 67b8088) gave the database of its first build at d900362 byte for byte.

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
