# the chip-level grid on the abstract: make top-grid
TOP_GRID_LEF ?= $(FLOW_ROOT)/build/views/base/scanout_lockstep.lef
TOP_GRID_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2

.PHONY: top-grid

top-grid:
	TOP_GRID_LEF=$(abspath $(TOP_GRID_LEF)) TOP_GRID_VERILOG=$(FLOW_ROOT)/scripts/top_grid/top_grid.v \
	  TOP_GRID_TECH_LEF=$(TOP_GRID_PLATFORM)/lef/sg13g2_tech.lef TOP_GRID_CELL_LEF=$(TOP_GRID_PLATFORM)/lef/sg13g2_stdcell.lef \
	  openroad -no_init -exit -threads 4 $(FLOW_ROOT)/scripts/top_grid/top_grid.tcl
