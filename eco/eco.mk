ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_REV ?= eco1
ECO_BUILD = build/eco/$(ECO_REV)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH_DIR ?= $(ECO_ROOT)/eco/$(ECO_REV)
ECO_PATCHES = $(sort $(wildcard $(abspath $(ECO_PATCH_DIR))/*.patch))
ECO_SERIES = $(wildcard $(abspath $(ECO_PATCH_DIR))/series)

ECO_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MACRO_LIBS = $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
ECO_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_ROOT)/$(ECO_SRC)/design.json'))['files']))")
ECO_READ = $(foreach lib,$(ECO_LIBS) $(ECO_MACRO_LIBS),read_liberty -lib $(lib);) read_slang $(ECO_FILES);

.PHONY: eco-src eco-elab eco-synth eco-count

# A patch as it is, or without the hunks named FILE:NUMBER after it in a series, counted
# from 1 within each file. A named hunk that the patch does not hold stops the build.
ECO_HUNKS = awk -v drop="$$drop" ' \
  BEGIN { count = split(drop, names, " "); for (i = 1; i <= count; i++) wanted[names[i]] = 0 } \
  old > 0 || new > 0 { \
    if (/^-/) old--; else if (/^[+]/) new--; else if (!/^[\\]/) { old--; new-- } \
    if (!dropping) print; next } \
  /^--- / { header = $$0; next } \
  /^[+][+][+] / { header = header "\n" $$0; file = $$2; sub(/^b\//, "", file); hunk = 0; next } \
  /^@@ / { \
    split($$2, range, ","); old = range[2] == "" ? 1 : range[2]; \
    split($$3, range, ","); new = range[2] == "" ? 1 : range[2]; \
    key = file ":" ++hunk; dropping = (key in wanted); \
    if (dropping) { wanted[key] = 1; next } \
    if (header != "") print header; header = ""; print; next } \
  { print } \
  END { for (key in wanted) if (!wanted[key]) { print "no hunk " key > "/dev/stderr"; exit 1 } }'

# Base sources with the revision's patches, rtl first and then the bench, or those of its series.
# A hunk whose context differs fails and leaves a .rej file, which stops the build. A hunk that
# has only moved is taken, since eco2's bench hunks sit 173 lines lower once eco1's are in.
eco-src:
	test -n "$(ECO_REV)" && test "$(ECO_REV)" = base -o -d $(ECO_PATCH_DIR)
	cd $(ECO_ROOT) && rm -rf $(ECO_SRC) $(ECO_BUILD)/patches && mkdir -p $(ECO_SRC) $(ECO_BUILD)/patches
	cd $(ECO_ROOT) && cp -rL rtl tb design.json $(ECO_SRC)/
	cd $(ECO_ROOT) && $(if $(ECO_SERIES),grep -v -e '^#' -e '^ *$$' $(ECO_SERIES),printf '%s\n' $(ECO_PATCHES)) | \
	  while read -r file drop; do \
	    [ -n "$$file" ] || continue; \
	    case $$file in /*) ;; *) file=$(ECO_ROOT)/$$file ;; esac; \
	    applied=$(ECO_BUILD)/patches/$$(echo $${file#$(ECO_ROOT)/} | tr / _); \
	    $(ECO_HUNKS) $$file > $$applied || exit 1; \
	    (cd $(ECO_SRC) && patch -p1 --forward --batch --fuzz=0 --no-backup-if-mismatch < $(ECO_ROOT)/$$applied) || exit 1; \
	  done
	cd $(ECO_ROOT)/$(ECO_SRC) && ! find . -name '*.rej' -o -name '*.orig' | grep .
	cd $(ECO_ROOT) && python3 eco/design_paths.py $(ECO_SRC)

eco-elab: eco-src
	cd $(ECO_ROOT) && yosys -q -l $(ECO_BUILD)/elab.log -p '$(ECO_READ) hierarchy -check -top scanout_lockstep'

# generic synthesis mapped to the typical library, the whole top and each unit that an eco touches
ECO_MODULES = signature_a signature_b reg_file
ECO_MAP = dfflibmap -liberty $(ECO_LIBS); abc -liberty $(ECO_LIBS); opt_clean

eco-synth: eco-src
	cd $(ECO_ROOT) && yosys -q -l $(ECO_BUILD)/synth.log -p "$(ECO_READ) synth -top scanout_lockstep; \
	  tee -q -o $(ECO_BUILD)/stat_generic.txt stat; $(ECO_MAP); tee -q -o $(ECO_BUILD)/stat_top.txt stat -liberty $(ECO_LIBS)"
	cd $(ECO_ROOT) && for module in $(ECO_MODULES); do \
	  yosys -q -l $(ECO_BUILD)/synth_$$module.log -p "$(subst read_slang,read_slang --top $$module,$(ECO_READ)) \
	    synth -top $$module; $(ECO_MAP); tee -q -o $(ECO_BUILD)/stat_$$module.txt stat -liberty $(ECO_LIBS)" || exit 1; \
	done

# counts against the base, which must have been synthesised first
eco-count:
	cd $(ECO_ROOT) && python3 eco/stat_diff.py build/eco/base $(ECO_BUILD) top $(ECO_MODULES)

# the bench on the revision's sources, built as the sign-off builds it. the clock gate takes the model of the
# formal checks, because verilator cannot read the kit's udp
ECO_SIM = $(ECO_BUILD)/sim
ECO_SRAM_MODELS = $(foreach model,1P_core_behavioral_bm_bist 2P_core_behavioral_bm_bist_ideal \
  2P_512x32_c2_bm_bist 1P_256x32_c2_bm_bist 1P_256x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_$(model).v)
ECO_DESIGN = python3 -c "import json; d = json.load(open('$(ECO_ROOT)/$(ECO_SRC)/design.json')); print($(1))"
ECO_BENCH_DEFINES ?=
ECO_RUN_SECONDS ?= 120

.PHONY: eco-bench eco-sim

eco-bench: eco-src
	cd $(ECO_ROOT) && rm -rf $(ECO_SIM) && mkdir -p $(ECO_SIM)
	cd $(ECO_ROOT) && verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= $(ECO_BENCH_DEFINES) \
	  --x-initial unique --x-assign unique -j 3 --Mdir $(ECO_SIM)/obj -o bench \
	  --top-module $$($(call ECO_DESIGN,d['bench']['top'])) $(ECO_SRAM_MODELS) tests/formal/sg13g2_slgcp_1.sv \
	  $$($(call ECO_DESIGN,' '.join(d['files'] + d['bench']['files']))) > $(ECO_SIM)/build.log 2>&1

# every run of design.json, or those named in ECO_RUNS, with the first clock's period as the sign-off adds it.
# a run passes when its last line is BENCH PASS
eco-sim: eco-bench
	cd $(ECO_ROOT) && period=$$($(call ECO_DESIGN,d['clocks'][0]['period_ns'])) && \
	  $(call ECO_DESIGN,'\n'.join(d['bench']['plusargs'])) | \
	  while read -r args; do \
	    case " $(ECO_RUNS) " in "  ") ;; *" $${args#+test=} "*) ;; *) continue ;; esac; \
	    name=$$(echo $$args | tr -d + | tr ' ' ,); \
	    timeout $(ECO_RUN_SECONDS) $(ECO_SIM)/obj/bench +verilator+seed+1 $$args +period_ns=$$period > $(ECO_SIM)/$$name.log 2>&1; \
	    if grep -q 'BENCH FAIL' $(ECO_SIM)/$$name.log || ! grep -v '^- ' $(ECO_SIM)/$$name.log | tail -1 | grep -qx 'BENCH PASS'; \
	    then echo "FAIL $$name"; else echo "PASS $$name"; fi; \
	  done | tee $(ECO_SIM)/summary.txt
	cd $(ECO_ROOT) && echo "$(ECO_REV): $$(grep -c ^PASS $(ECO_SIM)/summary.txt) of $$(wc -l < $(ECO_SIM)/summary.txt) runs pass" && \
	  ! grep -q ^FAIL $(ECO_SIM)/summary.txt
