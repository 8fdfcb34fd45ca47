SIGNOFF_CORES ?= 6

include flow/flow.mk
include flow/eco.mk
include scripts/checks.mk
include tests/formal/formal.mk
include tb/unit/unit.mk
include scripts/top_grid/top_grid.mk

SIGNOFF_CONFIG = signoff/scanout_lockstep.toml
PLACED = $(FLOW_RESULTS)/3_place.odb

.PHONY: all model bench function early check-floorplan check-floorplan-bad ci signoff

all: place

# reference model and proofs, outside CI
model:
	python3 model/run_all.py

# testbench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench

# testbench, coverage, mutants and the lock, as CI runs them
function:
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --only lock,design,bench,coverage,mutants --out build/signoff/function

# constraints and taps on the placed trial
early: place
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) --early $(PLACED) --out build/signoff/early

check-floorplan: place
	CHECK_ODB=$(PLACED) openroad -no_init -exit scripts/check_floorplan.tcl

# the check must fail on its bad input
check-floorplan-bad: place
	! CHECK_ODB=$(PLACED) CHECK_PIN_ORDER=tests/cases/pin_order_axi_a_south.cfg \
	  openroad -no_init -exit scripts/check_floorplan.tcl

ci:
	bash scripts/ci.sh

# the release run: the base from a clean checkout to GDS, both ECO revisions on it, sign-off
# with --release and the project's own checks on each, and the views; hours, outside CI
signoff: final
	bash scripts/signoff_all.sh
