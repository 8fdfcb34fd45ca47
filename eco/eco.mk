ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_REV ?= eco1
ECO_BUILD = build/eco/$(ECO_REV)
ECO_SRC = $(ECO_BUILD)/src
ECO_PATCH_DIR ?= $(ECO_ROOT)/eco/$(ECO_REV)
ECO_PATCHES = $(sort $(wildcard $(abspath $(ECO_PATCH_DIR))/*.patch))

ECO_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
ECO_MACRO_LIBS = $(foreach macro,RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,\
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/$(macro)_typ_1p20V_25C.lib)
ECO_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_ROOT)/$(ECO_SRC)/design.json'))['files']))")
ECO_READ = $(foreach lib,$(ECO_LIBS) $(ECO_MACRO_LIBS),read_liberty -lib $(lib);) read_slang $(ECO_FILES);

.PHONY: eco-src eco-elab eco-synth eco-count

# base sources with the revision's patches, rtl first and then the bench
# a patch that applies only with fuzz leaves an .orig file, and is refused
eco-src:
	test -n "$(ECO_REV)" && test "$(ECO_REV)" = base -o -d $(ECO_PATCH_DIR)
	cd $(ECO_ROOT) && rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cd $(ECO_ROOT) && cp -rL rtl tb design.json $(ECO_SRC)/
	cd $(ECO_ROOT)/$(ECO_SRC) && for file in $(ECO_PATCHES); do patch -p1 --forward --batch < $$file || exit 1; done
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
