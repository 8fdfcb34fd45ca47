ECO_REVISIONS = eco1 eco2 eco12
# pinned as the base's stages are, at the count of r15
ECO_THREADS ?= 4
$(ECO_REVISIONS) $(addsuffix -synth,$(ECO_REVISIONS)) $(addprefix eco-build-,$(ECO_REVISIONS)): FLOW_THREADS = $(ECO_THREADS)
# a new flop looks this far for a clock leaf, and further where none has room
export ECO_CLOCK_REACH ?= 150
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_RESULTS_ROOT = $(FLOW_WORK)/results/ihp-sg13g2/scanout_lockstep
eco_results = $(ECO_RESULTS_ROOT)/$(1)
eco_source = $(FLOW_ROOT)/build/eco/$(1)/src

# eco12 is eco2's change made on eco1's finished revision, the others start from the base
ECO_START_eco12 = eco1
ECO_CHANGE_eco12 = eco2
eco_start = $(if $(ECO_START_$(1)),$(call eco_results,$(ECO_START_$(1))),$(ECO_BASE_RESULTS))
eco_change = $(or $(ECO_CHANGE_$(1)),$(1))

# the RTL patches of a revision, its own or those that its series names
eco_series = $(wildcard $(FLOW_ROOT)/eco/$(1)/series)
eco_rtl_patches = $(if $(call eco_series,$(1)),$(call eco_series,$(1)) $(addprefix $(FLOW_ROOT)/,\
  $(filter %/rtl.patch,$(shell grep -v '^\#' $(call eco_series,$(1))))),$(FLOW_ROOT)/eco/$(1)/rtl.patch)

.PHONY: $(ECO_REVISIONS) $(addsuffix -synth,$(ECO_REVISIONS))

# patched RTL, made again only when a patch changes, since benches may be reading it
$(foreach rev,$(ECO_REVISIONS),$(eval $(call eco_source,$(rev))/design.json: $(call eco_rtl_patches,$(rev))))
$(foreach rev,$(ECO_REVISIONS),$(call eco_source,$(rev))/design.json): $(call eco_source,%)/design.json:
	$(MAKE) -f $(FLOW_ROOT)/eco/eco.mk eco-src ECO_REV=$*

# The revision's synthesis, as the base flow's, from the patched RTL. Modules whose files the
# patch leaves alone then take the netlist of the revision's start: Yosys maps them differently
# after an edit elsewhere (r10: four untouched units of other sizes), and the proof of eco2 on
# r07 left 8 registers of path A's blend undecided, in a unit that the patch does not touch.
$(foreach rev,$(ECO_REVISIONS),$(eval $(call eco_results,$(rev))/1_2_yosys.v: $(call eco_start,$(rev))/1_2_yosys.v))
$(foreach rev,$(ECO_REVISIONS),$(call eco_results,$(rev))/1_2_yosys.v): $(ECO_RESULTS_ROOT)/%/1_2_yosys.v: \
  $(call eco_source,%)/design.json $(FLOW_CONFIG) $(FLOW_ROOT)/eco/keep_modules.py
	$(ORFS) FLOW_VARIANT=$* VERILOG_FILES="$$(ls $(call eco_source,$*)/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys
	cp $@ $(call eco_results,$*)/1_2_yosys_full.v
	python3 $(FLOW_ROOT)/eco/keep_modules.py $(call eco_start,$*)/1_2_yosys.v $@ \
	  $(FLOW_ROOT)/eco/$(call eco_change,$*)/rtl.patch

$(addsuffix -synth,$(ECO_REVISIONS)): %-synth: $(ECO_RESULTS_ROOT)/%/1_2_yosys.v

# The revision starts from a copy of its start's final database and ends as a variant of
# its own. ORFS's run target drops the script's exit status, so the fill database is
# removed first and checked after. A stamp hashes the build's inputs by content (the start's
# final database, constraints and chains, the revision's synthesis, the scripts and the
# configuration), and the build is skipped while they and its results stand.
ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,eco_common.tcl eco_sizing.tcl eco_finish.tcl eco_check.tcl \
  reroute.tcl spef_corners.tcl margin_pins.tcl)
eco_inputs = $(call eco_start,$(1))/6_final.odb $(call eco_start,$(1))/6_final.sdc \
  $(wildcard $(call eco_start,$(1))/scan_chains.txt) $(call eco_results,$(1))/1_2_yosys.v \
  $(sort $(FLOW_ROOT)/flow/$(1).tcl $(FLOW_ROOT)/flow/$(call eco_change,$(1)).tcl) $(ECO_SCRIPTS) $(FLOW_CONFIG)
eco_hash = { echo '$(FLOW_ARGS) $(ECO_CLOCK_REACH)'; sha256sum $(call eco_inputs,$(1)) | cut -c1-64; } | sha256sum | cut -c1-32

# eco1 is finished, or found unchanged, before eco12 copies its database
eco12: eco1

$(ECO_REVISIONS): %: %-synth
	test -f $(call eco_start,$*)/6_final.odb && test -f $(call eco_start,$*)/6_final.sdc
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$($(call eco_hash,$*)); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/$* 2>/dev/null)" ] && \
	  [ -f $(call eco_results,$*)/6_final.odb ] && [ -f $(call eco_results,$*)/6_final.gds ]; then \
	  echo "$*: inputs unchanged"; \
	else \
	  rm -f $(FLOW_STAMPS)/$* && \
	  $(MAKE) --no-print-directory eco-build-$* && \
	  echo $$hash > $(FLOW_STAMPS)/$*; \
	fi

.PHONY: $(addprefix eco-build-,$(ECO_REVISIONS))
$(addprefix eco-build-,$(ECO_REVISIONS)): eco-build-%:
	cp $(call eco_start,$*)/6_final.odb $(call eco_results,$*)/eco_base.odb
	cp $(call eco_start,$*)/6_final.sdc $(call eco_results,$*)/eco_base.sdc
	rm -f $(addprefix $(call eco_results,$*)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.gds \
	  scan_chains.txt eco_base_chains.txt)
	if [ -f $(call eco_start,$*)/scan_chains.txt ]; then \
	  cp $(call eco_start,$*)/scan_chains.txt $(call eco_results,$*)/eco_base_chains.txt; fi
	$(ORFS) run FLOW_VARIANT=$* RUN_SCRIPT=$(FLOW_ROOT)/flow/$*.tcl RUN_LOG_NAME_STEM=$*
	test -f $(call eco_results,$*)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$* do-6_report do-gds
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
	ls -l $(addprefix $(call eco_results,$*)/,1_2_yosys.v 6_final.odb 6_final.gds)
