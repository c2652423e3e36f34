# ============================================================================
# Makefile  Build of the block ulfe from RTL to placed layout
# ============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

.DEFAULT_GOAL := all

THREADS   ?= 4
DESIGN    ?= design.json
BUILD_DIR ?= build/flow
FLOW_DIR  ?= flow

include $(FLOW_DIR)/config.mk

export THREADS BUILD_DIR FLOW_DIR
export DESIGN_TOP     := $(shell jq -r .top $(DESIGN))
export DESIGN_FILES   := $(shell jq -r '.files[]' $(DESIGN))
export DESIGN_INC     := $(shell jq -r '(.inc // [])[]' $(DESIGN))
export DESIGN_DEFINES := $(shell jq -r '(.defines // []) | if type == "object" then to_entries | map("\(.key)=\(.value)") else . end | .[]' $(DESIGN))
export SDC_FUNC       := constraints/ulfe_func.sdc
export SDC_SHIFT      := constraints/ulfe_shift.sdc

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
LOG      = $(BUILD_DIR)/logs

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again when the hash of its scripts, its settings or its
# sources changes. Dates of checked-out files are never compared.
setup_files     = $(FLOW_DIR)/setup.sh
setup_vars      = PLATFORM_DIR WITHDRAWN_MACRO SRAM_VIEWS LIB_SLOW LIB_FAST MACRO_LIB_SLOW MACRO_LIB_FAST
setup_kit       = find $(FLOW_HOME)/platforms/ihp-sg13g2 $(FLOW_HOME)/platforms/common $(SRAM_VIEWS) -type f | sort | xargs sha256sum

synth_files     = $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(DESIGN) $(DESIGN_FILES)
synth_vars      = DESIGN_TOP DESIGN_FILES DESIGN_INC DESIGN_DEFINES CLOCK_GATE_CELL CLOCK_GATE_MIN ABC_PERIOD_PS ABC_DRIVER ABC_LOAD_FF DONT_USE

floorplan_files = $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC)
floorplan_vars  = CORNERS CORE_UTILIZATION CORE_ASPECT CORE_MARGIN MACRO_HALO EAST_COLUMN_MIN BANK_CHANNEL PIN_HOR_LAYER PIN_VER_LAYER SCAN_CHAINS DONT_USE

pdn_files       = $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/load.tcl
pdn_vars        = RAIL_WIDTH STRAP_WIDTH STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH

place_files     = $(FLOW_DIR)/place.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC) $(SDC_SHIFT)
place_vars      = PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE SCAN_CHAINS

STAGES = setup synth floorplan pdn place

define stage_hash
$(BUILD_DIR)/$(1).hash: FORCE
	@mkdir -p $(BUILD_DIR) $(LOG)
	@{ sha256sum $($(1)_files); echo '$(foreach v,$($(1)_vars),$(v)=$($(v)))'; $(if $($(1)_kit),$($(1)_kit);) } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef
$(foreach stage,$(STAGES),$(eval $(call stage_hash,$(stage))))

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
.PHONY: all $(STAGES) check_floorplan picture clean FORCE
all: place check_floorplan

setup: $(BUILD_DIR)/setup.done
$(BUILD_DIR)/setup.done: $(BUILD_DIR)/setup.hash
	$(FLOW_DIR)/setup.sh 2>&1 | tee $(LOG)/0_setup.log
	touch $@

synth: $(BUILD_DIR)/synth.done
$(BUILD_DIR)/synth.done: $(BUILD_DIR)/synth.hash $(BUILD_DIR)/setup.done
	mkdir -p $(BUILD_DIR)/synth
	STAGE_DIR=$(BUILD_DIR)/synth yosys -q -l $(LOG)/1_synth.log -c $(FLOW_DIR)/synth.tcl
	touch $@

floorplan: $(BUILD_DIR)/floorplan.done
$(BUILD_DIR)/floorplan.done: $(BUILD_DIR)/floorplan.hash $(BUILD_DIR)/synth.done
	$(OPENROAD) -log $(LOG)/2_floorplan.log $(FLOW_DIR)/floorplan.tcl
	touch $@

pdn: $(BUILD_DIR)/pdn.done
$(BUILD_DIR)/pdn.done: $(BUILD_DIR)/pdn.hash $(BUILD_DIR)/floorplan.done
	$(OPENROAD) -log $(LOG)/3_pdn.log $(FLOW_DIR)/pdn.tcl
	touch $@

place: $(BUILD_DIR)/place.done
$(BUILD_DIR)/place.done: $(BUILD_DIR)/place.hash $(BUILD_DIR)/pdn.done
	$(OPENROAD) -log $(LOG)/4_place.log $(FLOW_DIR)/place.tcl
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_floorplan: $(BUILD_DIR)/place.done
	CHECK_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD) -log $(LOG)/check_floorplan.log scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Testbench and sign-off
# ----------------------------------------------------------------------------
SIGNOFF_CFG = signoff/ulfe.toml

.PHONY: bench signoff-function signoff-early ci
bench:
	BUILD=build/bench THREADS=$(THREADS) tb/run.sh

# The sign-off command empties its output folder, so each run has its own.
signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff-function

signoff-early: $(BUILD_DIR)/place.done
	signoff run $(SIGNOFF_CFG) --early $(BUILD_DIR)/4_place.odb --out build/signoff-early

# Landing checks: function, the flow through placement, the early sign-off
# run on the placed database and the floorplan and scan check.
ci: signoff-function place check_floorplan signoff-early

# ----------------------------------------------------------------------------
# Layout picture
# ----------------------------------------------------------------------------
PICTURE_LEFS = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
               RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)

picture: $(BUILD_DIR)/place.done
	klayout -zz -r scripts/layout_picture.py -rd layout=$(BUILD_DIR)/4_place.def \
	  -rd lefs="$(PICTURE_LEFS)" -rd png=$(BUILD_DIR)/reports/4_place.png

clean:
	rm -rf $(BUILD_DIR)
