design = "eco/eco2/design.json"

[frozen]
start = "build/flow/results/ihp-sg13g2/scanout_lockstep/base/6_final.odb"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["u_reg_file/status_overflow*", "u_reg_file/irq_overflow_enable*", "u_signature_a/rec_dropped*"]
reason = "eco2 adds three flops, the overflow flag, its interrupt enable and path A's dropped-record pulse (which reaches nothing in the base, so the base has no flop for it), and they join the clock tree as sinks"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

# faults planted in the change, since the mutant draw seldom falls on it
[[fault]]
patch = "tests/cases/faults/eco2_not_sticky.patch"
build = "make -f eco/eco.mk eco-src ECO_REV=eco2"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2_irq_unmasked.patch"
build = "make -f eco/eco.mk eco-src ECO_REV=eco2"
fails = "bench"
