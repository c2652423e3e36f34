# ============================================================================
# Makefile  Build of the block ulfe from RTL to GDS and views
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

# Lane count of the top (1 or 2); empty keeps the parameter's default
export LANES          ?=
export SDC_SHIFT      := constraints/ulfe_shift.sdc

# Parasitics of the routed block at each corner come from the kit's OpenRCX
# pattern rules, which are nominal only. Slow and fast scale every
# capacitance by 1.12 and 0.88. The kit's magic-derived rules gave about
# three times the capacitance on clock nets (243 fF against 81 fF on the
# trunk's last net of run route-2), so they are not used.
RCX_DIR               = $(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx
VIEW_CORNERS          = slow typ fast
export LIB_TYP        = sg13g2_stdcell_typ_1p20V_25C.lib
export MACRO_LIB_TYP  = typ_1p20V_25C.lib
export RCX_RULES_SLOW = $(RCX_DIR)/IHP_rcx_patterns.rules
export RCX_RULES_TYP  = $(RCX_DIR)/IHP_rcx_patterns.rules
export RCX_RULES_FAST = $(RCX_DIR)/IHP_rcx_patterns.rules
export RCX_SCALE_SLOW = 1.12
export RCX_SCALE_TYP  = 1.0
export RCX_SCALE_FAST = 0.88

# Final layout from the platform copy's LEF and the kit's GDS
GDS_LEFS      = $(addprefix $(PLATFORM_DIR)/lef/,sg13g2_tech.lef sg13g2_stdcell.lef \
                RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_256x64_c2_bm_bist.lef)
GDS_LIBRARIES = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
                $(addprefix $(SRAM_VIEWS)/gds/,RM_IHPSG13_1P_512x64_c2_bm_bist.gds RM_IHPSG13_1P_256x64_c2_bm_bist.gds)

OPENROAD = openroad -exit -no_init -no_splash -threads $(THREADS)
LOG      = $(BUILD_DIR)/logs

# ----------------------------------------------------------------------------
# Stage inputs
# ----------------------------------------------------------------------------
# A stage runs again when the hash of its scripts, its settings or its
# sources changes. Dates of checked-out files are never compared.
setup_files     = $(FLOW_DIR)/setup.sh
setup_vars      = WITHDRAWN_MACRO SRAM_VIEWS LIB_SLOW LIB_FAST MACRO_LIB_SLOW MACRO_LIB_FAST
setup_kit       = find $(FLOW_HOME)/platforms/ihp-sg13g2 $(FLOW_HOME)/platforms/common $(SRAM_VIEWS) -type f | sort | xargs sha256sum

synth_files     = $(FLOW_DIR)/synth.tcl $(FLOW_DIR)/abc.script $(DESIGN) $(DESIGN_FILES)
synth_vars      = DESIGN_TOP DESIGN_FILES DESIGN_INC DESIGN_DEFINES LANES CLOCK_GATE_CELL CLOCK_GATE_MIN ABC_PERIOD_PS ABC_DRIVER ABC_LOAD_FF DONT_USE

floorplan_files = $(FLOW_DIR)/floorplan.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC)
floorplan_vars  = PACKET_BAND CORNERS CORE_UTILIZATION DIE_SIZE CORE_ASPECT CORE_MARGIN MACRO_HALO EAST_COLUMN_MIN BANK_CHANNEL PIN_HOR_LAYER PIN_VER_LAYER SCAN_CHAINS DONT_USE

pdn_files       = $(FLOW_DIR)/pdn.tcl $(FLOW_DIR)/load.tcl
pdn_vars        = RAIL_WIDTH STRAP_WIDTH STRAP_PITCH MACRO_STRAP_WIDTH MACRO_STRAP_PITCH

place_files     = $(FLOW_DIR)/place.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC) $(SDC_SHIFT)
place_vars      = PLACE_DENSITY MACRO_TIE_PINS READ_BUFFER ANTENNA_DIODE REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE SCAN_CHAINS

cts_files       = $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/cts_balance.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC)
cts_vars        = DONT_USE CLOCK_GATE_CELL CTS_GATE_SPAN CTS_ADVANCED_MACROS CTS_BANK_BUFFER CTS_BANK_DELAY MACRO_HALO REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN CTS_TRUNK_BUFFER CTS_TRUNK_STEP CTS_ROOT_BUFFER CTS_BUFFERS CTS_CLUSTER_SIZE CTS_CLUSTER_DIAMETER CTS_BUF_DISTANCE CTS_BALANCE_BUFFER CTS_BAND_MIN_SINKS CTS_TAP_STAGE CTS_BALANCE_WINDOW CTS_BALANCE_RADIUS CTS_BALANCE_STAGE CTS_INPUT_SKEW CTS_INPUT_SLACK CTS_GATE_LEAD_MAX CTS_REPAIR_TNS SETUP_MARGIN HOLD_MARGIN

grt_files       = $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/cts_balance.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC) scripts/check_grt_log.py
grt_vars        = GRT_BALANCE GRT_BALANCE_WINDOW GRT_GATE_LEAD_MAX CTS_BALANCE_WINDOW CTS_BALANCE_RADIUS CTS_BALANCE_STAGE CTS_BALANCE_BUFFER CTS_BUFFERS CTS_TRUNK_BUFFER CTS_CLUSTER_SIZE CLOCK_GATE_CELL DONT_USE MACRO_HALO REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN GRT_REPAIR_TNS MIN_ROUTING_LAYER MAX_ROUTING_LAYER GRT_ADJUSTMENTS GRT_CLOSED_MACROS GRT_REPAIR SETUP_MARGIN HOLD_MARGIN ANTENNA_DIODE ANTENNA_MARGIN FILL_CELLS

route_files     = $(FLOW_DIR)/route.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC)
route_vars      = DROUTE_END_ITER MACRO_ROUTE_INSET ANTENNA_DIODE ANTENNA_ROUNDS FILL_CELLS

eco_files       = $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/extract.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC) $(RCX_RULES_SLOW) $(RCX_RULES_FAST)
eco_vars        = RCX_SCALE_SLOW RCX_SCALE_FAST CORNERS DONT_USE REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN ECO_REPAIR ECO_SLEW_BUFFER ECO_PORT_BUFFER ECO_PORT_REACH ECO_MACRO_CAP ECO_ROUNDS ECO_REPAIR_TNS ECO_SETUP_MARGIN SETUP_MARGIN HOLD_MARGIN DROUTE_END_ITER ANTENNA_DIODE ANTENNA_ROUNDS FILL_CELLS

finish_files    = $(FLOW_DIR)/finish.tcl $(FLOW_DIR)/load.tcl
finish_vars     = CORNERS

gds_files       = scripts/stream_gds.py $(GDS_LIBRARIES)
gds_vars        = DESIGN_TOP GDS_LEFS GDS_LIBRARIES

views_files     = $(FLOW_DIR)/views.tcl $(FLOW_DIR)/load.tcl $(SDC_FUNC) $(SDC_SHIFT) $(RCX_RULES_SLOW) $(RCX_RULES_TYP) $(RCX_RULES_FAST)
views_vars      = RCX_SCALE_SLOW RCX_SCALE_TYP RCX_SCALE_FAST CORNERS VIEW_CORNERS LIB_SLOW LIB_TYP LIB_FAST MACRO_LIB_SLOW MACRO_LIB_TYP MACRO_LIB_FAST

STAGES = setup synth floorplan pdn place cts grt route eco finish gds views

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
.PHONY: all $(STAGES) check_floorplan check_layout check_clocks check_views check_views_broken picture clean FORCE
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

cts: $(BUILD_DIR)/cts.done
$(BUILD_DIR)/cts.done: $(BUILD_DIR)/cts.hash $(BUILD_DIR)/place.done
	$(OPENROAD) -log $(LOG)/5_cts.log $(FLOW_DIR)/cts.tcl
	touch $@

grt: $(BUILD_DIR)/grt.done
$(BUILD_DIR)/grt.done: $(BUILD_DIR)/grt.hash $(BUILD_DIR)/cts.done
	$(OPENROAD) -log $(LOG)/5_grt.log $(FLOW_DIR)/grt.tcl
	python3 scripts/check_grt_log.py $(LOG)/5_grt.log || test "$(GRT_ALLOW_OVERFLOW)" = 1
	touch $@

route: $(BUILD_DIR)/route.done
$(BUILD_DIR)/route.done: $(BUILD_DIR)/route.hash $(BUILD_DIR)/grt.done
	$(OPENROAD) -log $(LOG)/5_route.log $(FLOW_DIR)/route.tcl
	touch $@

# The routed repair runs in ECO_ROUNDS rounds. Each round extracts the
# database that the last one left, one corner per session, and repairs and
# routes it again; the last round writes 5_eco.odb, which is extracted and
# reported once more. Without ECO_REPAIR one round passes the database on.
ECO_RUNS = $(if $(strip $(ECO_REPAIR)),$(shell seq 1 $(ECO_ROUNDS)),1)
ECO_LAST = $(lastword $(ECO_RUNS))

eco: $(BUILD_DIR)/eco.done
$(BUILD_DIR)/eco.done: $(BUILD_DIR)/eco.hash $(BUILD_DIR)/route.done
	mkdir -p $(BUILD_DIR)/eco
	in=5_route.odb; \
	for round in $(ECO_RUNS); do \
	  out=$$(if [ $$round = $(ECO_LAST) ]; then echo 5_eco.odb; else echo 5_eco_$$round.odb; fi); \
	  for corner in $(if $(strip $(ECO_REPAIR)),$(CORNERS)); do \
	    CORNERS=$$corner EXTRACT_DB=$$in EXTRACT_SPEF=$(BUILD_DIR)/eco/$${round}_$$corner.spef \
	      $(OPENROAD) -log $(LOG)/5_eco_$${round}_extract_$$corner.log $(FLOW_DIR)/extract.tcl; \
	  done; \
	  ECO_IN=$$in ECO_OUT=$$out ECO_ROUND=$$round ECO_SPEF=$(BUILD_DIR)/eco/$${round}_CORNER.spef \
	    $(OPENROAD) -log $(LOG)/5_eco_$$round.log $(FLOW_DIR)/eco.tcl; \
	  in=$$out; \
	done
	for corner in $(if $(strip $(ECO_REPAIR)),$(CORNERS)); do \
	  CORNERS=$$corner EXTRACT_DB=5_eco.odb EXTRACT_SPEF=$(BUILD_DIR)/eco/after_$$corner.spef \
	    $(OPENROAD) -log $(LOG)/5_eco_extract_after_$$corner.log $(FLOW_DIR)/extract.tcl; \
	done
	$(if $(strip $(ECO_REPAIR)),REPORT_DB=5_eco.odb REPORT_SPEF=$(BUILD_DIR)/eco/after_CORNER.spef \
	  REPORT_FILE=$(BUILD_DIR)/reports/5_eco_after.rpt $(OPENROAD) -log $(LOG)/5_eco_after.log $(FLOW_DIR)/report.tcl)
	touch $@

finish: $(BUILD_DIR)/finish.done
$(BUILD_DIR)/finish.done: $(BUILD_DIR)/finish.hash $(BUILD_DIR)/eco.done
	$(OPENROAD) -log $(LOG)/6_finish.log $(FLOW_DIR)/finish.tcl
	touch $@

gds: $(BUILD_DIR)/gds.done
$(BUILD_DIR)/gds.done: $(BUILD_DIR)/gds.hash $(BUILD_DIR)/finish.done
	klayout -zz -r scripts/stream_gds.py -rd def_path=$(BUILD_DIR)/6_final.def -rd top=$(DESIGN_TOP) \
	  -rd tech=$(PLATFORM_DIR)/sg13g2.lyt -rd lefs="$(GDS_LEFS)" -rd gds="$(GDS_LIBRARIES)" \
	  -rd out=$(BUILD_DIR)/6_final.gds 2>&1 | tee $(LOG)/6_gds.log
	touch $@

# Every timing model has a session of its own, and the constraints of each
# mode read the parasitics that those sessions extracted.
views: $(BUILD_DIR)/views.done
$(BUILD_DIR)/views.done: $(BUILD_DIR)/views.hash $(BUILD_DIR)/finish.done $(BUILD_DIR)/gds.done
	for corner in $(VIEW_CORNERS); do \
	  VIEW=timing CORNERS=$$corner $(OPENROAD) -log $(LOG)/6_views_$$corner.log $(FLOW_DIR)/views.tcl; \
	done
	for mode in func shift; do \
	  VIEW=constraints MODE=$$mode $(OPENROAD) -log $(LOG)/6_views_$$mode.log $(FLOW_DIR)/views.tcl; \
	done
	for view in netlist abstract; do \
	  VIEW=$$view $(OPENROAD) -log $(LOG)/6_views_$$view.log $(FLOW_DIR)/views.tcl; \
	done
	touch $@

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check_floorplan: $(BUILD_DIR)/place.done
	CHECK_DB=$(BUILD_DIR)/4_place.odb $(OPENROAD) -log $(LOG)/check_floorplan.log scripts/check_floorplan.tcl

# The check reads the final database as it stands and fails when there is none.
check_layout:
	@mkdir -p $(LOG)
	CHECK_DB=$(BUILD_DIR)/6_final.odb $(OPENROAD) -log $(LOG)/check_layout.log scripts/check_layout.tcl

# One session for each mode and corner, since latencies mix when several
# corners are loaded. Every corner reads the SPEF of the hand-off views; an
# empty CLOCKS_SPEF estimates the parasitics instead, and the log says so.
CLOCKS_DB   ?= $(BUILD_DIR)/6_final.odb
CLOCKS_SPEF ?= $(BUILD_DIR)/views/ulfe_CORNER.spef

check_clocks:
	@mkdir -p $(LOG)
	status=0; \
	for mode in func shift; do \
	  for corner in $(VIEW_CORNERS); do \
	    CHECK_DB=$(CLOCKS_DB) CHECK_MODE=$$mode CHECK_CORNER=$$corner CHECK_SPEF=$(subst CORNER,$$corner,$(CLOCKS_SPEF)) \
	      $(OPENROAD) -log $(LOG)/check_clocks_$${mode}_$$corner.log scripts/check_clocks.tcl || status=1; \
	  done; \
	done; \
	exit $$status

# The views as they stand against the final layout, one corner per session.
# A missing view fails the check.
check_views:
	@mkdir -p $(LOG) $(BUILD_DIR)/reports
	for corner in $(VIEW_CORNERS); do \
	  CORNERS=$$corner CHECK_TABLE=$(BUILD_DIR)/reports/check_views_$$corner.txt \
	    $(OPENROAD) -log $(LOG)/check_views_$$corner.log scripts/check_views.tcl; \
	done
	python3 scripts/check_views.py --views $(BUILD_DIR)/views --reports $(BUILD_DIR)/reports \
	  --def $(BUILD_DIR)/6_final.def --gds $(BUILD_DIR)/6_final.gds \
	  --cells $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --corners "$(VIEW_CORNERS)" \
	  | tee $(BUILD_DIR)/reports/check_views.txt

# A fast model written with the slow corner loaded too and an abstract with
# one pin moved must both fail the check above, which reads the port timing
# that check_views wrote last.
check_views_broken:
	rm -rf $(BUILD_DIR)/views_broken
	mkdir -p $(LOG) $(BUILD_DIR)/views_broken
	for view in $(BUILD_DIR)/views/*; do ln -s $$(realpath $$view) $(BUILD_DIR)/views_broken/; done
	rm $(BUILD_DIR)/views_broken/ulfe_fast.lib $(BUILD_DIR)/views_broken/ulfe.lef
	CORNERS="slow fast" BROKEN_DIR=$(BUILD_DIR)/views_broken \
	  $(OPENROAD) -log $(LOG)/check_views_broken.log scripts/check_views_broken.tcl
	if python3 scripts/check_views.py --views $(BUILD_DIR)/views_broken --reports $(BUILD_DIR)/reports \
	  --def $(BUILD_DIR)/6_final.def --gds $(BUILD_DIR)/6_final.gds \
	  --cells $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef --corners "$(VIEW_CORNERS)" \
	  > $(BUILD_DIR)/reports/check_views_broken.txt; then \
	  echo "check_views_broken: the faulty views passed"; exit 1; fi
	grep FAIL $(BUILD_DIR)/reports/check_views_broken.txt
	grep -q 'FAIL fast: clock_to_output' $(BUILD_DIR)/reports/check_views_broken.txt
	grep -q 'FAIL pin fft_valid' $(BUILD_DIR)/reports/check_views_broken.txt

# ----------------------------------------------------------------------------
# Testbench and sign-off
# ----------------------------------------------------------------------------
SIGNOFF_CFG = signoff/ulfe.toml
OWN_CHECKS  = check_floorplan check_layout check_clocks check_views scan-shift four-state-netlist

.PHONY: bench bench-lanes2 signoff-function signoff-early ci signoff
bench:
	BUILD=build/bench THREADS=$(THREADS) tb/run.sh

# The sign-off bench runs the default of one lane. The two-lane build runs
# the same twelve runs through the bench's own lane-count switch.
bench-lanes2:
	scripts/bench_lanes.sh 2

# The sign-off command empties its output folder, so each run has its own.
signoff-function:
	signoff run $(SIGNOFF_CFG) --only lock,design,bench,coverage,mutants --out build/signoff-function

signoff-early: $(BUILD_DIR)/place.done
	signoff run $(SIGNOFF_CFG) --early $(BUILD_DIR)/4_place.odb --out build/signoff-early

# Landing checks: function, the flow through placement, the early sign-off
# run on the placed database and the floorplan and scan check.
ci: signoff-function bench-lanes2 place check_floorplan signoff-early

# Full sign-off: the block is rebuilt from nothing, so the checkout must
# hold no uncommitted change, and the configuration reads build/flow. The
# project's own checks run even when the sign-off command fails. No line
# holds both the command and $(MAKE), since make -n runs such lines.
signoff:
	@if [ -n "$$(git status --porcelain)" ]; then git status --short; echo "signoff: commit or remove these changes first"; exit 1; fi
	@if [ "$(BUILD_DIR)" != build/flow ]; then echo "signoff: $(SIGNOFF_CFG) reads build/flow, not $(BUILD_DIR)"; exit 1; fi
	rm -rf $(BUILD_DIR) build/signoff-full.failed
	$(MAKE) finish gds views
	time signoff run $(SIGNOFF_CFG) -j $(THREADS) --record --out build/signoff-full || touch build/signoff-full.failed
	$(MAKE) -k $(OWN_CHECKS)
	test ! -e build/signoff-full.failed

# ----------------------------------------------------------------------------
# Scan and unknown-state checks
# ----------------------------------------------------------------------------
NETLIST ?= $(BUILD_DIR)/views/ulfe.v

.PHONY: scan-shift scan-shift-broken four-state four-state-broken four-state-netlist
scan-shift:
	scripts/scan_shift.sh --netlist $(NETLIST) --build $(BUILD_DIR)/scan_shift

# Each broken copy of the netlist must fail the check above.
scan-shift-broken:
	for kind in cut swap enable; do \
	  scripts/scan_shift.sh --netlist $(NETLIST) --build $(BUILD_DIR)/scan_shift_$$kind --broken $$kind; \
	done

four-state:
	scripts/four_state.sh --build $(BUILD_DIR)/four_state

four-state-broken:
	scripts/four_state.sh --build $(BUILD_DIR)/four_state_broken --broken

four-state-netlist:
	scripts/four_state.sh --build $(BUILD_DIR)/four_state_netlist --netlist $(NETLIST)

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
