design = "eco/eco1/design.json"

[frozen]
start = "build/flow/results/ihp-sg13g2/scanout_lockstep/base/6_final.odb"
keep = ["outline", "pins", "pin_order", "clock_tree", "placement"]
except = ["u_signature_b/tt_update*", "u_signature_b/first_tt*", "u_signature_a/crc_enable*",
  "u_signature_a/tt_crc_enable*", "u_signature_b/word_update*", "u_signature_b.place*"]
reason = "eco1 adds tt_update and first_tt for each lane as new clock sinks, renames the two merged enable flops after the patched netlist, and removes the repair buffers of the first flag that no load needs any more"

[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_moved"
max = 300

# faults planted in the change, since the mutant draw seldom falls on it
[[fault]]
patch = "tests/cases/faults/eco1_path_a_alpha.patch"
build = "make -f eco/eco.mk eco-src ECO_REV=eco1"
fails = "bench"

[[fault]]
patch = "tests/cases/faults/eco1_path_b_hold.patch"
build = "make -f eco/eco.mk eco-src ECO_REV=eco1"
fails = "bench"
