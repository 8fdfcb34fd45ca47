ECO_REVISIONS = eco1 eco2
# pinned as the base's stages are, at the count of r15
ECO_THREADS ?= 4
$(ECO_REVISIONS) $(addsuffix -synth,$(ECO_REVISIONS)) $(addprefix eco-build-,$(ECO_REVISIONS)): FLOW_THREADS = $(ECO_THREADS)
ECO_BASE_RESULTS ?= $(FLOW_RESULTS)
ECO_RESULTS_ROOT = $(FLOW_WORK)/results/ihp-sg13g2/scanout_lockstep
eco_results = $(ECO_RESULTS_ROOT)/$(1)
eco_source = $(FLOW_ROOT)/build/eco/$(1)/src

.PHONY: $(ECO_REVISIONS) $(addsuffix -synth,$(ECO_REVISIONS))

# patched RTL, made again only when a patch changes, since benches may be reading it
$(foreach rev,$(ECO_REVISIONS),$(call eco_source,$(rev))/design.json): $(call eco_source,%)/design.json: $(FLOW_ROOT)/eco/%/rtl.patch
	$(MAKE) -f $(FLOW_ROOT)/eco/eco.mk eco-src ECO_REV=$*

# The revision's synthesis, as the base flow's, from the patched RTL. Modules whose files the
# patch leaves alone then take the base's netlist: Yosys maps them differently after an edit
# elsewhere (r10: four untouched units of other sizes), and the proof of eco2 on r07 left 8
# registers of path A's blend undecided, in a unit that the patch does not touch.
$(foreach rev,$(ECO_REVISIONS),$(call eco_results,$(rev))/1_2_yosys.v): $(ECO_RESULTS_ROOT)/%/1_2_yosys.v: \
  $(call eco_source,%)/design.json $(FLOW_CONFIG) $(ECO_BASE_RESULTS)/1_2_yosys.v $(FLOW_ROOT)/eco/keep_modules.py
	$(ORFS) FLOW_VARIANT=$* VERILOG_FILES="$$(ls $(call eco_source,$*)/rtl/*.sv | sort | tr '\n' ' ')" \
	  do-yosys-canonicalize do-yosys
	cp $@ $(call eco_results,$*)/1_2_yosys_full.v
	python3 $(FLOW_ROOT)/eco/keep_modules.py $(ECO_BASE_RESULTS)/1_2_yosys.v $@ $(FLOW_ROOT)/eco/$*/rtl.patch

$(addsuffix -synth,$(ECO_REVISIONS)): %-synth: $(ECO_RESULTS_ROOT)/%/1_2_yosys.v

# The revision starts from a copy of the base's final database and ends as a variant of
# its own. ORFS's run target drops the script's exit status, so the fill database is
# removed first and checked after. A stamp hashes the build's inputs by content (the base's
# final database, constraints and chains, the revision's synthesis, the scripts and the
# configuration), and the build is skipped while they and its results stand.
ECO_SCRIPTS = $(addprefix $(FLOW_ROOT)/flow/,eco_common.tcl eco_finish.tcl reroute.tcl spef_corners.tcl)
eco_inputs = $(ECO_BASE_RESULTS)/6_final.odb $(ECO_BASE_RESULTS)/6_final.sdc \
  $(wildcard $(ECO_BASE_RESULTS)/scan_chains.txt) $(call eco_results,$(1))/1_2_yosys.v \
  $(FLOW_ROOT)/flow/$(1).tcl $(ECO_SCRIPTS) $(FLOW_CONFIG)
eco_hash = { echo '$(FLOW_ARGS)'; sha256sum $(call eco_inputs,$(1)) | cut -c1-64; } | sha256sum | cut -c1-32

$(ECO_REVISIONS): %: %-synth
	test -f $(ECO_BASE_RESULTS)/6_final.odb && test -f $(ECO_BASE_RESULTS)/6_final.sdc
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
	cp $(ECO_BASE_RESULTS)/6_final.odb $(call eco_results,$*)/eco_base.odb
	cp $(ECO_BASE_RESULTS)/6_final.sdc $(call eco_results,$*)/eco_base.sdc
	rm -f $(addprefix $(call eco_results,$*)/,6_1_fill.odb 6_1_fill.sdc 6_final.odb 6_final.gds \
	  scan_chains.txt eco_base_chains.txt)
	if [ -f $(ECO_BASE_RESULTS)/scan_chains.txt ]; then \
	  cp $(ECO_BASE_RESULTS)/scan_chains.txt $(call eco_results,$*)/eco_base_chains.txt; fi
	$(ORFS) run FLOW_VARIANT=$* RUN_SCRIPT=$(FLOW_ROOT)/flow/$*.tcl RUN_LOG_NAME_STEM=$*
	test -f $(call eco_results,$*)/6_1_fill.odb
	$(ORFS) FLOW_VARIANT=$* do-6_report do-gds
	cp $(call eco_results,$*)/6_1_fill.sdc $(call eco_results,$*)/6_final.sdc
	ls -l $(addprefix $(call eco_results,$*)/,1_2_yosys.v 6_final.odb 6_final.gds)
