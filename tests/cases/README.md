Bad inputs for the floorplan check
==================================

Each file here is a deliberately wrong input for `scripts/check_floorplan.tcl`, which must fail on it.

| File | Fault | Expected line |
|---|---|---|
| `pin_order_axi_a_south.cfg` | the AXI port A pins are ordered onto the south edge | `FAIL pin_order: axi_a_araddr wants north, is on south` |

The file was made from the flow's pin order with:

    sed 's/^north \(.*\) axi_a_araddr/south \1 axi_a_araddr/' flow/pin_order.cfg > tests/cases/pin_order_axi_a_south.cfg

It is checked from the project root with:

    CHECK_PIN_ORDER=tests/cases/pin_order_axi_a_south.cfg openroad -no_init -exit scripts/check_floorplan.tcl

The run must exit with a non-zero status and print the expected line. The other checks read the placed database as usual, so without a placed design they fail too.

Faults planted in the late changes
==================================

Each patch in `faults/` changes one line of a revision's RTL patch in `eco/`. The revision's sign-off configuration lists it under `[[fault]]`, and the `faults` check of `signoff run -D rev=eco1` (or `eco2`) applies it to a copy of the project, makes the patched sources again with `make -f eco/eco.mk eco-src`, and must see the bench fail. They exist because sign-off's mutant draw put none of its 50 mutants in the changed logic.

| File | Fault | Caught by (run r19) |
|---|---|---|
| `faults/eco1_path_a_alpha.patch` | path A's lane 1 counts telltale pixels whatever their alpha | `workload`, unexpected fault on layer 2, lane 1 |
| `faults/eco1_path_b_hold.patch` | path B's telltale lanes both step when either has a visible pixel | `workload`, unexpected fault on layer 2, lane 0 |
| `faults/eco2_not_sticky.patch` | `Q_OVERFLOW` holds for one cycle only | `overflow`, `STATUS` reads without bit 8 |
| `faults/eco2_irq_unmasked.patch` | `Q_OVERFLOW` raises `fault_irq` without its enable | `queue_flag`, `fault_irq` rose with `IRQ_EN` bit 8 clear |

The combined revision `eco12` applies both RTL patches from `eco/eco1/` and `eco/eco2/` themselves (`eco/eco12/series`), so a fault patch reaches its sources unchanged. Its configuration `signoff/eco12.toml` plants the same four faults, each built with `make -f eco/eco.mk eco-src ECO_REV=eco12`. Sign-off allows twelve bench runs, so eco12's bench runs eco2's `queue_flag` and then eco1's `telltale` in one run (`+test=queue_flag +next=telltale`, with a reset of both domains between them). With each fault applied to a copy of the project, `make -f eco/eco.mk eco-sim ECO_REV=eco12` failed: `eco1_path_a_alpha` in 11 of its 12 runs and `eco1_path_b_hold` in 10 (the telltale half of the combined run among them), `eco2_not_sticky` in `overflow` and in the queue_flag half of the combined run, and `eco2_irq_unmasked` in the combined run alone (`fault_irq rose with Q_OVERFLOW set and IRQ_EN bit 8 clear`).

Each patch was made by editing one line of a copy of the revision's `rtl.patch` and taking `diff -u` of the two copies. No fault was planted in path B's overflow input, because path B's queue drops no record in operation (`doc/interface.rst`, Overflow flag), so no bench can reach it.
