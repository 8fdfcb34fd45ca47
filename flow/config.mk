export DESIGN_NAME = scanout_lockstep
export DESIGN_NICKNAME = scanout_lockstep
export PLATFORM = ihp-sg13g2

export BLOCK_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BLOCK_FLOW_DIR)/..)

export NUM_CORES ?= 8

# libraries and macros
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_MACROS = RM_IHPSG13_2P_512x32_c2_bm_bist \
              RM_IHPSG13_1P_256x32_c2_bm_bist \
              RM_IHPSG13_1P_256x64_c2_bm_bist

export ADDITIONAL_LEFS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAM_MACROS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS = $(ADDITIONAL_SLOW_LIBS)

# the stock flow repairs one corner, so give it both ends
export CORNERS = slow fast

# synthesis and the single-corner steps map against the slow corner, where setup binds
export LIB_FILES = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib $(ADDITIONAL_SLOW_LIBS)

export SDC_FILE ?= $(PROJECT_DIR)/constraints/flow.sdc
# SDC_FILE is unset after the tree, when the constraints are read again
export FLOW_SDC_FILE = $(SDC_FILE)

# synthesis
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
# the flow SDC sets its periods through variables, which the platform's period scan misses
export ABC_CLOCK_PERIOD_IN_PS = 8417
# the area option selects the script that maps for delay, and the default one gave slow logic on this kit
export ABC_AREA = 1

# floorplan
export PRE_FLOORPLAN_TCL = $(BLOCK_FLOW_DIR)/die.tcl
export POST_FLOORPLAN_TCL = $(BLOCK_FLOW_DIR)/post_floorplan.tcl
export IO_CONSTRAINTS = $(BLOCK_FLOW_DIR)/pins.tcl
export PIN_ORDER_FILE = $(BLOCK_FLOW_DIR)/pin_order.cfg
export MACRO_PLACEMENT_TCL = $(BLOCK_FLOW_DIR)/macros.tcl
export TAPCELL_TCL = $(BLOCK_FLOW_DIR)/rows.tcl
export PDN_TCL = $(BLOCK_FLOW_DIR)/pdn.tcl
# die size, derived in die.tcl
export CORE_UTILIZATION_TARGET = 46
export CORE_ASPECT_TARGET = 1.5
# fixed at RTL freeze from the derivation on the freeze synthesis (45.9% with macros)
export CORE_SIZE = 2830.08 1890.00
# no core ring, so the margin only keeps cells clear of the pins
export CORE_MARGIN = 10
# the band under the queues carries the pixel output to its window on the east edge
export MACRO_SOUTH_BAND = 160
# the channel between the last palette and the queue takes the pins of both
export MACRO_SHARED_CHANNEL_WEIGHT = 1.5
export MACRO_MIN_CHANNEL = 50
# ABC leaves about one buffer per logic cell, and the resizer buffers again from placement
export REMOVE_ABC_BUFFERS = 1
# the platform tracks miss the cell grid (0.48 um sites, 3.78 um rows), which slows routing
export MAKE_TRACKS = $(BLOCK_FLOW_DIR)/tracks.tcl
# the placer reads this estimate too, and per-layer values made it inflate cells
export FASTROUTE_TCL = $(BLOCK_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
# TopMetal1 carries the supply and TopMetal2 is left to the chip
export MAX_ROUTING_LAYER = Metal5
# pins on the preferred direction of each edge
export PIN_LAYER_VERTICAL = Metal2
export PIN_LAYER_HORIZONTAL = Metal3

# placement
# below the platform's 0.65, to leave room in the bands for repair buffers and the tree
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(BLOCK_FLOW_DIR)/post_global_place.tcl

# clock tree
# own trunk of sg13g2_buf_16 from the southwest pin to the die centre, along the south band
export PRE_CTS_TCL = $(BLOCK_FLOW_DIR)/clock_trunk.tcl
# The builder works from the port, since it balances the gated branches only when it traces
# them itself. With the own trunk of r07 the gates were moved afterwards, and 46 of 84 stayed
# off target.
export CLOCK_TREE_ROOT ?= port
export CLOCK_TREE_RECENTRE ?= 0
export CLOCK_WIDE_LENGTH = 200
export CLOCK_TRUNK_BUFFER = sg13g2_buf_16
export CLOCK_TRUNK_BAND_Y = 80
export CLOCK_TRUNK_SPACING = 600
export CLOCK_GATE_CELL = sg13g2_slgcp_1
# the kit's fanout limit of 8 holds on clock nets too
export CTS_CLUSTER_SIZE = 8
# At 60 um the leaves held 6.5 registers on average (r24). At 100 um they hold 7.3, and 10%
# fewer leaves and H-tree ends toggle.
export CTS_CLUSTER_DIAMETER = 100
export CTS_BUF_DISTANCE = 300
# The trunk hook passes these with the tap and gated nets as CTS_ARGS, which replaces the
# flow's own options. The trunk carries its own rule, so the builder adds none. Dummy loads
# balance nothing that the taps and the trim do not, and drew 2.4 mW in r24.
export CLOCK_TREE_ARGS = -sink_clustering_enable -sink_clustering_size $(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $(CTS_CLUSTER_DIAMETER) -distance_between_buffers $(CTS_BUF_DISTANCE) \
  -apply_ndr none -repair_clock_nets -dont_use_dummy_load
# Left to itself the builder took sg13g2_buf_16 for every buffer, and 1,012 leaves of them drew
# 16 mW of internal power in r24. The leaves take sg13g2_buf_8, which keeps the leaf stage
# within 0.1 ns of the larger buffer. The root buffer also serves the H-tree ends.
export CLOCK_TREE_BUFFERS = sg13g2_buf_8 sg13g2_buf_16
export CLOCK_ROOT_BUFFER = sg13g2_buf_16
export CLOCK_LEAF_BUFFER = sg13g2_buf_8
# timing is repaired in the hook, against port delays that follow the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(BLOCK_FLOW_DIR)/cts.tcl
# clock gates and SRAM clock pins are moved between tree nets by their arrival at the slow
# corner
export CLOCK_TAP_CORNER = slow
export CLOCK_TAP_TOLERANCE = 0.045
# gates stay where the builder hangs them, unless a reach is given
export CLOCK_TAP_REACH = 0
# The lead window of 0.5 to 1.2 ns is derived in the plan from the macros' hold and read
# timing, so the taps aim at its middle with a tolerance of a fifth of its width.
export CLOCK_SRAM_LEAD = 0.85
export CLOCK_SRAM_TOLERANCE = 0.14
export CLOCK_SRAM_BUFFER = sg13g2_buf_8
# The SRAM taps look over the whole die for an early net. Within 600 um the nearest nets came
# 0.1 to 0.8 ns too late for 13 of 16 taps (r10), since the tree near the macro columns
# branches only late. The feed buffer drives the long wire from its tree load.
export CLOCK_SRAM_REACH = 3000
export CLOCK_SRAM_FEED_BUFFER = sg13g2_buf_16
# a tap still outside the tolerance after its rounds is resized once
export CLOCK_SRAM_ROUNDS = 8
export CLOCK_SRAM_BUFFER_FAST = sg13g2_buf_16
export CLOCK_SRAM_BUFFER_SLOW = sg13g2_buf_4
# Margins for extraction at sign-off. With 0.05 ns of hold margin and none for setup, the
# routed trial of r03 missed hold by up to 0.063 ns at the fast corner.
export HOLD_SLACK_MARGIN = 0.1
export SETUP_SLACK_MARGIN = 0.1

# routing
# Repair at global route keeps 30% from the slew and capacitance limits. Without it the routed
# trial of r03 had 104 slew and 40 capacitance misses at the slow corner, the worst at SRAM
# pins whose wires the detailed router took round a macro.
export SLEW_MARGIN = 30
export CAP_MARGIN = 30
# diodes at the SRAM pins, then per-layer reserves for the router only, once placement is done
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_FLOW_DIR)/pre_global_route.tcl
export SRAM_DIODE_CELL = sg13g2_antennanp
# every antenna round reruns the detailed router, so the diodes at global route do most of it
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2
# plain fill, since the kit's decap cells break M1.b
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# detailed routing
# Ahead of the detailed router, leaves more than 0.2 ns after the median register arrival at
# global route move to a tree net within 150 um in their own gating domain, and leaves more
# than 0.45 ns before the latest register then get a buffer. On r10's tree this took the
# registers from 1.891-2.744 ns to 1.891-2.373 ns at global route by moving 59 leaves, where
# lifting every leaf to within 0.4 ns of the latest had taken 5,563 buffers.
export PRE_DETAIL_ROUTE_TCL = $(BLOCK_FLOW_DIR)/clock_trim.tcl
export CLOCK_TRIM_BUFFER = sg13g2_buf_4
export CLOCK_TRIM_SKEW = 0.40
export CLOCK_TRIM_SPREAD = 0.45
export CLOCK_TRIM_REACH = 150
export CLOCK_TRIM_ROUNDS = 3

# repair
# Hold is repaired at every corner that sign-off checks, on the flow's own extraction of the
# routed database. Sign-off's slow and fast corners take the nominal capacitance 12% up and down,
# and the same scale brings the flow's extraction to exactly sign-off's figures on r07. The margins
# cover what changes after the repair, the new nets being timed on estimated wire until they are
# routed (r08: 0.05 ns of hold margin left 0.048 ns at sign-off).
export REPAIR_CORNERS = slow typ fast
export REPAIR_CAP_SCALE = slow 1.12 typ 1 fast 0.88
export REPAIR_SETUP_MARGIN = 0.05
export REPAIR_HOLD_MARGIN = 0.05
export REPAIR_SLEW_MARGIN = 15
export REPAIR_CAP_MARGIN = 15
export REPAIR_BUFFER = sg13g2_buf_4
# register clock pins over this slew at any corner get a buffer of their own
export REPAIR_CLOCK_SLEW = 0.15
export REPAIR_CLOCK_BUFFER = sg13g2_buf_4
# SRAM inputs are buffered from here, below their 0.595 ns limit
export REPAIR_SRAM_SLEW = 0.5
# SRAM outputs are buffered from here, below their 64 fF limit (r10: 66.67 fF at sign-off on a
# net that the repair had not changed, after neighbouring wires were laid again)
export REPAIR_SRAM_CAP = 0.056
# a held clock wire within this distance of a changed cell or of a rerouted net's pin is laid again
export REPAIR_HELD_HALO = 0.5
# Rounds of repair on the extraction of the repaired and rerouted result, each of which buffers
# every pin within the margins of its slew or capacitance limit on that extraction, every pin
# over its fanout limit (margin_pins.tcl) and every SRAM input over REPAIR_SRAM_SLEW. The rounds stop early when one changes
# nothing. A round reroutes nets and its antenna round adds diodes, which can bring other pins
# within the margin: in r28's first build, after one round, fanout31829/X stood at 0.2716 of
# 0.3 pF at the slow corner, and had not been within the margin before it.
export REPAIR_MARGIN_ROUNDS = 3
# The margin rounds look for pins within the margin plus this guard, in points of the limit: the
# project's margin report, on sign-off's extraction of the finished layout, read
# u_lanes_b/u_palette_tt_0/u_macro/A_DOUT[7] at 55.41 fF, 1.3 points of its 64 fF limit above the
# flow's own extraction (54.6 fF, r28), which the rounds had judged just inside the margin.
export REPAIR_MARGIN_GUARD = 3
