design = "eco/eco12/design.json"

[frozen]
start = "build/flow/results/ihp-sg13g2/scanout_lockstep/eco1/6_final.odb"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["u_reg_file/status_overflow*", "u_reg_file/irq_overflow_enable*", "u_signature_a/rec_dropped*"]
reason = "eco12 makes eco2's change on eco1's database, so its only new clock sinks are eco2's three flops, the overflow flag, its interrupt enable and path A's dropped-record pulse"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

# the faults of both changes, since the mutant draw seldom falls on them
[[fault]]
patch = "tests/cases/faults/eco1_path_a_alpha.patch"
build = "make -f eco/eco.mk eco-src ECO_REV=eco12"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco1_path_b_hold.patch"
build = "make -f eco/eco.mk eco-src ECO_REV=eco12"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2_not_sticky.patch"
build = "make -f eco/eco.mk eco-src ECO_REV=eco12"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco2_irq_unmasked.patch"
build = "make -f eco/eco.mk eco-src ECO_REV=eco12"
fails = "bench"
