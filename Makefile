# ============================================================================
# Makefile
# Build, implementation and check targets of roi_preselector
# ============================================================================

SHELL        := /usr/bin/env bash
.SHELLFLAGS  := -eo pipefail -c
.DEFAULT_GOAL := place

PROJECT_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD_DIR    ?= $(PROJECT_DIR)/build
RTL_DIR      ?= $(PROJECT_DIR)/rtl
FLOW_VARIANT ?= base
# The kit and the flow as installed on the machine. They are exported, so
# that the flow's own make and the sign-off tool find them in an empty
# environment too.
export FLOW_HOME ?= /opt/orfs/flow
export PDK_ROOT  ?= /opt/pdk
export PDK       ?= sky130A
CONFIG       := $(PROJECT_DIR)/flow/config.mk
PLATFORM     := sky130hd
DESIGN       := roi_preselector

WORK_DIR     := $(BUILD_DIR)/orfs
VIEWS_DIR    := $(BUILD_DIR)/views
STAMP_DIR    := $(BUILD_DIR)/stamps/$(FLOW_VARIANT)
RESULTS_DIR  := $(WORK_DIR)/results/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
REPORTS_DIR  := $(WORK_DIR)/reports/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
LOG_DIR      := $(WORK_DIR)/logs/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT)
STAGE_TIMES  := $(REPORTS_DIR)/stage_times.txt

# A variant may start from another variant's netlist and may source a script
# of its own at the end of the floorplan stage (test cases do both).
SYNTH_ODB           ?= $(RESULTS_DIR)/1_synth.odb
FLOORPLAN_OVERRIDES ?=

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CONFIG) \
       WORK_HOME=$(WORK_DIR) FLOW_VARIANT=$(FLOW_VARIANT) BUILD_DIR=$(BUILD_DIR) \
       RTL_DIR=$(RTL_DIR) VIEWS_DIR=$(VIEWS_DIR) SYNTH_ODB=$(SYNTH_ODB) \
       FLOORPLAN_OVERRIDES=$(FLOORPLAN_OVERRIDES)

FLOW_SCRIPTS := $(PROJECT_DIR)/flow/scripts
FLOORPLAN_SCRIPTS := $(addprefix $(FLOW_SCRIPTS)/,load.tcl floorplan.tcl scan.tcl macros.tcl pins.tcl taps.tcl pdn.tcl)
RTL_FILES     = $(sort $(wildcard $(RTL_DIR)/*.sv))

.PHONY: FORCE

# A stage that fails its checks leaves no result behind, so the next run
# repeats it instead of building on it.
.DELETE_ON_ERROR:

# The flow settings, read here too so that each stage stamp holds the values
# of its own settings only
include $(CONFIG)

SYNTH_SETTINGS        := DESIGN_NAME PLATFORM VERILOG_FILES SDC_FILE ADDITIONAL_LEFS ADDITIONAL_LIBS \
                         SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL SYNTH_ARGS ABC_AREA ABC_CLOCK_PERIOD_IN_PS
FLOORPLAN_SETTINGS    := CORNERS SLOW_LIB_FILES FAST_LIB_FILES FLOW_SDC_FILE DIE_AREA CORE_AREA \
                         MACRO_HALO CHANNEL_MOUTH TAP_DISTANCE TIE_SEPARATION MIN_ROUTING_LAYER \
                         MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER SCAN_CHAIN_COUNT
GLOBAL_PLACE_SETTINGS := PLACE_DENSITY GPL_TIMING_DRIVEN GPL_ROUTABILITY_DRIVEN CELL_PAD_GLOBAL PORT_BUFFER
PLACE_SETTINGS        := CELL_PAD_DETAIL SCAN_ENABLE_TILE SLEW_MARGIN CAP_MARGIN PLACE_REPAIR_TIMING \
                         SETUP_SLACK_MARGIN MAX_UTILIZATION
CTS_SETTINGS          := SCAN_CHAIN_COUNT SCAN_IN_PORT SCAN_OUT_PORT SCAN_BAND SCAN_LOCKUP_CELL SCAN_DIODE_CELL SCAN_DIODE_HOP \
                         CLOCK_ROOT_CELL CLOCK_PORT_CELL CTS_ROOT_CELL CTS_BUFFERS \
                         CLOCK_TRUNK_SPACING CLOCK_DELAY_CELL CLOCK_DELAY_NS CLOCK_MATCH_TOLERANCE CTS_CLUSTER_SIZE \
                         CTS_CLUSTER_DIAMETER HOLD_SLACK_MARGIN CLOCK_LEAF_REACH CLOCK_LEAF_LATE CLOCK_LEAF_SLEW \
                         MACRO_OUTPUT_REACH MACRO_OUTPUT_CELL MACRO_INPUT_REACH CLOCK_STRUCTURE \
                         CLOCK_TRUNK_CELL CLOCK_INVERTER_SPACING CLOCK_TRUNK_INSET CLOCK_TRUNK_EAST_INSET \
                         CLOCK_QUARTER_TAP_X CLOCK_DROP_CELL CLOCK_DROP_INVERTER CLOCK_DROP_SPACING \
                         CLOCK_DROP_REACH CLOCK_MID_CELL CLOCK_MID_FANOUT CLOCK_MID_SPAN CLOCK_LEAF_CELL \
                         CLOCK_LEAF_SINKS CLOCK_LEAF_SPAN CLOCK_GATE_CELL CLOCK_GATE_SINKS CLOCK_ROOT_FANOUT \
                         CLOCK_DROP_DELAY_NS CLOCK_EXPRESS_X CLOCK_DIVIDED_REACH CLOCK_DIVIDED_ELEMENTS \
                         CLOCK_GATE_SPAN CLOCK_DIVIDER_TAP_CELL CLOCK_CROSSING_SKEW CLOCK_LEAF_MATCH_NS
GLOBAL_ROUTE_SETTINGS := GRT_ADJUST_MET1 GRT_ADJUST_MET2 GRT_ADJUST_MET3 GRT_ADJUST_MET4 GRT_ANTENNA_MARGIN \
                         GRT_ANTENNA_ITERATIONS GRT_SETUP_MARGIN GRT_SLEW_MARGIN GRT_CAP_MARGIN MAX_UTILIZATION
ROUTE_SETTINGS        := OR_SEED ROUTE_THREADS FILL_CELLS DRT_ANTENNA_ROUNDS DRT_ANTENNA_MARGIN
ANTENNA_SETTINGS      := ANTENNA_ROUNDS
ECO_SETTINGS          := ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_ANTENNA_ROUNDS ECO_CLOCK_REACH ECO_CLOCK_SLEW \
                         ECO_ELECTRICAL ECO_CLOCK_PIN_SLEW ECO_WIRE_LENGTH ECO_SLEW_MARGIN ECO_DRIVER_BUFFER ECO_SETUP_SIZING \
                         CTS_BUFFERS CLOCK_DELAY_CELL SLEW_MARGIN CAP_MARGIN MAX_UTILIZATION
# Paths inside the checkout are written relative to it, so that a checkout
# at another path gets the same stamps.
settings = $(foreach name,$(1),'$(name)=$(subst $(PROJECT_DIR)/,,$($(name)))')

SRAM_LEFS := $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro).lef)
SRAM_LIBS := $(foreach macro,$(SRAM_MACROS),$(VIEWS_DIR)/$(macro)_TT_1p8V_25C.lib)

# ============================================================================
# Stage stamps
# ============================================================================

# A stamp holds the hash of a stage's input files and settings. It is
# rewritten only when that hash changes, so make reruns a stage on a change of
# content and never on a change of date alone.
define write_stamp
	@mkdir -p $(dir $@)
	@{ for file in $(1); do printf '%s ' "$${file##*/}"; sha256sum < "$$file"; done; \
	   printf '%s\n' $(2); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "$(notdir $@): inputs changed"; fi
endef

# Runs one stage and records its wall time
define run_stage
	@mkdir -p $(REPORTS_DIR)
	@start=$$(date +%s); \
	$(1); \
	echo "$(2) $$(( $$(date +%s) - start )) s" >> $(STAGE_TIMES)
endef

$(STAMP_DIR)/views.hash: FORCE
	$(call write_stamp,$(foreach macro,$(SRAM_MACROS),$(SRAM_DIR)/lef/$(macro).lef $(SRAM_DIR)/lib/$(macro)_TT_1p8V_25C.lib),'$(LEF_EDIT)' '$(LIB_EDIT)')

$(STAMP_DIR)/synth.hash: $(STAMP_DIR)/views.hash FORCE
	$(call write_stamp,$< $(RTL_FILES) $(PROJECT_DIR)/constraints/func.sdc $(FLOW_SCRIPTS)/cell_count.tcl,$(call settings,$(SYNTH_SETTINGS)))

$(STAMP_DIR)/floorplan.hash: $(STAMP_DIR)/synth.hash FORCE
	$(call write_stamp,$< $(FLOORPLAN_SCRIPTS) $(FLOORPLAN_OVERRIDES),$(call settings,$(FLOORPLAN_SETTINGS) SYNTH_ODB))

$(STAMP_DIR)/global_place.hash: $(STAMP_DIR)/floorplan.hash FORCE
	$(call write_stamp,$< $(FLOW_SCRIPTS)/global_place.tcl $(FLOW_SCRIPTS)/clock_root.tcl $(FLOW_SCRIPTS)/root_cells.tcl $(FLOW_SCRIPTS)/stage_checks.tcl,$(call settings,$(GLOBAL_PLACE_SETTINGS)))

$(STAMP_DIR)/place.hash: $(STAMP_DIR)/global_place.hash FORCE
	$(call write_stamp,$< $(FLOW_SCRIPTS)/detail_place.tcl $(FLOW_SCRIPTS)/scan_enable.tcl,$(call settings,$(PLACE_SETTINGS)))

$(STAMP_DIR)/cts.hash: $(STAMP_DIR)/place.hash FORCE
	$(call write_stamp,$< $(FLOW_SCRIPTS)/clock_tree.tcl $(FLOW_SCRIPTS)/clock_drop.tcl $(FLOW_SCRIPTS)/clock_leaves.tcl $(FLOW_SCRIPTS)/macro_outputs.tcl $(FLOW_SCRIPTS)/scan_stitch.tcl $(FLOW_SCRIPTS)/load.tcl $(FLOW_SCRIPTS)/stage_checks.tcl $(FLOW_SCRIPTS)/root_cells.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/corner_hold.tcl,$(call settings,$(CTS_SETTINGS)))

$(STAMP_DIR)/global_route.hash: $(STAMP_DIR)/cts.hash FORCE
	$(call write_stamp,$< $(FLOW_SCRIPTS)/global_route.tcl $(FLOW_SCRIPTS)/root_cells.tcl $(FLOW_SCRIPTS)/corners.tcl $(FLOW_SCRIPTS)/corner_hold.tcl,$(call settings,$(GLOBAL_ROUTE_SETTINGS)))

$(STAMP_DIR)/detail_route.hash: $(STAMP_DIR)/global_route.hash FORCE
	$(call write_stamp,$< $(FLOW_SCRIPTS)/detail_route.tcl $(FLOW_SCRIPTS)/route_checks.tcl $(FLOW_SCRIPTS)/macro_guides.tcl,$(call settings,$(ROUTE_SETTINGS)))

$(STAMP_DIR)/route.hash: $(STAMP_DIR)/detail_route.hash FORCE
	$(call write_stamp,$< $(FLOW_SCRIPTS)/antennas_fill.tcl $(FLOW_SCRIPTS)/route_checks.tcl,$(call settings,$(ROUTE_SETTINGS) $(ANTENNA_SETTINGS)))

$(STAMP_DIR)/eco.hash: $(STAMP_DIR)/route.hash FORCE
	$(call write_stamp,$< $(FLOW_SCRIPTS)/eco_extract.tcl $(FLOW_SCRIPTS)/eco.tcl $(FLOW_SCRIPTS)/eco_electrical.tcl $(FLOW_SCRIPTS)/net_names.tcl $(FLOW_SCRIPTS)/route_checks.tcl,$(call settings,$(ROUTE_SETTINGS) $(ECO_SETTINGS)))

$(STAMP_DIR)/finish.hash: $(STAMP_DIR)/eco.hash FORCE
	$(call write_stamp,$< $(FLOW_SCRIPTS)/finish.tcl $(FLOW_SCRIPTS)/route_checks.tcl,)

# ============================================================================
# Run-time views
# ============================================================================

# Copies of the SRAM LEFs with antenna gate area on every input pin, so that
# antenna repair protects the nets into the macros
LEF_EDIT := /DIRECTION INPUT/ { print; print "      ANTENNAGATEAREA 0.06 ;"; next } { print }

$(VIEWS_DIR)/%.lef: $(STAMP_DIR)/views.hash
	@mkdir -p $(@D)
	awk '$(LEF_EDIT)' $(SRAM_DIR)/lef/$*.lef > $@

# Copies of the SRAM Liberty views without the 0.04 ns input slew limit,
# which stops repair at the slow corner
LIB_EDIT := /max_transition *: *0\.04 *;/d

$(VIEWS_DIR)/%_TT_1p8V_25C.lib: $(STAMP_DIR)/views.hash
	@mkdir -p $(@D)
	sed '$(LIB_EDIT)' $(SRAM_DIR)/lib/$*_TT_1p8V_25C.lib > $@

.PHONY: views
views: $(SRAM_LEFS) $(SRAM_LIBS)

# ============================================================================
# Synthesis
# ============================================================================

$(RESULTS_DIR)/1_synth.odb: $(STAMP_DIR)/synth.hash | views
	@rm -f $(RESULTS_DIR)/1_*
	$(call run_stage,$(ORFS) do-yosys-canonicalize do-yosys do-1_synth,synth)
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/cell_count.tcl RUN_LOG_NAME_STEM=1_3_cell_count
	@touch $@

.PHONY: synth
synth: $(RESULTS_DIR)/1_synth.odb

# ============================================================================
# Floorplan
# ============================================================================

$(RESULTS_DIR)/2_floorplan.odb: $(STAMP_DIR)/floorplan.hash | $(SYNTH_ODB)
	@rm -f $(RESULTS_DIR)/2_*
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan,floorplan)
	@touch $@

.PHONY: floorplan
floorplan: $(RESULTS_DIR)/2_floorplan.odb

# ============================================================================
# Placement
# ============================================================================

$(RESULTS_DIR)/3_3_place_gp.odb: $(STAMP_DIR)/global_place.hash | $(RESULTS_DIR)/2_floorplan.odb
	@rm -f $(RESULTS_DIR)/3_*
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/global_place.tcl RUN_LOG_NAME_STEM=3_3_place_gp,global_place)
	@touch $@

$(RESULTS_DIR)/3_place.odb: $(STAMP_DIR)/place.hash | $(RESULTS_DIR)/3_3_place_gp.odb
	@rm -f $(RESULTS_DIR)/3_4_* $(RESULTS_DIR)/3_5_* $(RESULTS_DIR)/3_place.*
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/detail_place.tcl RUN_LOG_NAME_STEM=3_5_place_dp,detail_place)
	@touch $@

.PHONY: global_place place
global_place: $(RESULTS_DIR)/3_3_place_gp.odb
place: $(RESULTS_DIR)/3_place.odb

# ============================================================================
# Scan chains and clock trees
# ============================================================================

$(RESULTS_DIR)/4_cts.odb: $(STAMP_DIR)/cts.hash | $(RESULTS_DIR)/3_place.odb
	@rm -f $(RESULTS_DIR)/4_* $(RESULTS_DIR)/scan_chains.txt
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/clock_tree.tcl RUN_LOG_NAME_STEM=4_cts,cts)
	@touch $@

.PHONY: cts
cts: $(RESULTS_DIR)/4_cts.odb

# ============================================================================
# Routing
# ============================================================================

$(RESULTS_DIR)/5_1_grt.odb: $(STAMP_DIR)/global_route.hash | $(RESULTS_DIR)/4_cts.odb
	@rm -f $(RESULTS_DIR)/5_*
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/global_route.tcl RUN_LOG_NAME_STEM=5_1_grt,global_route)
	@touch $@

# Detailed routing saves its database before antennas and fill, so that a
# stop in the later steps does not cost the router's hours.
$(RESULTS_DIR)/5_2_route_drt.odb: $(STAMP_DIR)/detail_route.hash | $(RESULTS_DIR)/5_1_grt.odb
	@rm -f $(RESULTS_DIR)/5_2_* $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.*
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route,detail_route)
	@touch $@

$(RESULTS_DIR)/5_route.odb: $(STAMP_DIR)/route.hash | $(RESULTS_DIR)/5_2_route_drt.odb
	@rm -f $(RESULTS_DIR)/5_2_route.odb $(RESULTS_DIR)/5_3_* $(RESULTS_DIR)/5_route.*
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/antennas_fill.tcl RUN_LOG_NAME_STEM=5_3_antennas_fill,antennas_fill)
	@touch $@

.PHONY: global_route detail_route route
global_route: $(RESULTS_DIR)/5_1_grt.odb
detail_route: $(RESULTS_DIR)/5_2_route_drt.odb
route: $(RESULTS_DIR)/5_route.odb

# The last setup and hold misses are repaired on the routed database, and
# only the nets that the repair touched are routed again.
$(RESULTS_DIR)/5_4_eco.odb: $(STAMP_DIR)/eco.hash | $(RESULTS_DIR)/5_route.odb
	@rm -f $(RESULTS_DIR)/5_4_*
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco_extract.tcl RUN_LOG_NAME_STEM=5_4_eco_extract && \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco,eco)
	@touch $@

.PHONY: eco
eco: $(RESULTS_DIR)/5_4_eco.odb

# ============================================================================
# Final views and GDS
# ============================================================================

# Sign-off parasitics of the final layout, from the sign-off command's
# parasitics check alone. A failing check still leaves its files, and the
# whole run judges it again.
SIGNOFF_CONFIG   := signoff/$(DESIGN).toml
PARASITICS_OUT   := $(BUILD_DIR)/signoff_parasitics
SPEF_DIR         ?= $(PARASITICS_OUT)/parasitics
SIGNOFF_SPEFS    := $(foreach view,ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95,$(SPEF_DIR)/$(view).spef)

$(SIGNOFF_SPEFS) &: $(RESULTS_DIR)/6_final.gds
	-signoff run $(SIGNOFF_CONFIG) --only parasitics --out $(PARASITICS_OUT)
	@for spef in $(SIGNOFF_SPEFS); do \
	    [ -s $$spef ] || { echo "parasitics: $$spef was not written"; exit 1; }; touch $$spef; \
	done

.PHONY: parasitics
parasitics: $(SIGNOFF_SPEFS)

$(RESULTS_DIR)/6_final.odb: $(STAMP_DIR)/finish.hash | $(RESULTS_DIR)/5_4_eco.odb
	@rm -f $(RESULTS_DIR)/6_*
	$(call run_stage,$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/finish.tcl RUN_LOG_NAME_STEM=6_finish,finish)
	@touch $@

$(RESULTS_DIR)/6_final.gds: $(RESULTS_DIR)/6_final.odb
	$(call run_stage,$(ORFS) do-gds,gds)
	@touch $@

.PHONY: finish gds
finish: $(RESULTS_DIR)/6_final.odb
gds: $(RESULTS_DIR)/6_final.gds

# Hand-off views: GDS, abstract LEF, and the Liberty timing model and SPEF
# of every corner, the final netlist with and without supply pins, the
# synthesized netlist, the constraints of both modes, the crossing report and
# the timing view tables. Each view is read back by the tool that uses it.
# The SPEF files are the ones that the sign-off command extracts, taken
# from a run of its parasitics check alone, so that the views exist before
# the whole sign-off run compares them with the committed ones. The crossing
# report goes with the hand-off whether or not the crossings meet their
# targets, and stops it only where it ended before its figures.
# RELEASE_RUN names the run in the generated tables' headers.
HANDOFF_DIR     ?= $(BUILD_DIR)/handoff
RELEASE_RUN     ?=
export RELEASE_RUN
HANDOFF_CORNERS := slow typical fast
TIMING_VIEW_CHECK = TIMING_VIEW_MODEL=$(1) TIMING_VIEW_DATA=$(REPORTS_DIR)/timing_view_$(2).tcl \
                    TIMING_VIEW_RESULT=$(3) sta -no_init -no_splash -exit $(PROJECT_DIR)/scripts/timing_view_check.tcl

.PHONY: handoff
handoff: $(RESULTS_DIR)/6_final.gds $(SIGNOFF_SPEFS)
	@mkdir -p $(HANDOFF_DIR) $(LOG_DIR)
	@rm -f $(REPORTS_DIR)/timing_view_*.tcl
	for corner in $(HANDOFF_CORNERS); do \
	    $(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_views.tcl RUN_LOG_NAME_STEM=handoff_$$corner \
	        VIEW_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) SPEF_DIR=$(SPEF_DIR) || exit 1; \
	    $(call TIMING_VIEW_CHECK,$(HANDOFF_DIR)/$(DESIGN)_$$corner.lib,$$corner,$(REPORTS_DIR)/timing_view_check_$$corner.tcl) \
	        > $(LOG_DIR)/timing_view_check_$$corner.log 2>&1 || { tail -5 $(LOG_DIR)/timing_view_check_$$corner.log; exit 1; }; \
	    grep '^TIMING VIEW CHECK' $(LOG_DIR)/timing_view_check_$$corner.log; \
	done
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/handoff_abstract.tcl RUN_LOG_NAME_STEM=handoff_abstract \
	    HANDOFF_DIR=$(HANDOFF_DIR)
	cp $(RESULTS_DIR)/6_final.gds $(HANDOFF_DIR)/$(DESIGN).gds
	klayout -b -r $(FLOW_SCRIPTS)/handoff_gds.py -rd gds=$(HANDOFF_DIR)/$(DESIGN).gds -rd lef=$(HANDOFF_DIR)/$(DESIGN).lef
	cp $(RESULTS_DIR)/6_final.v $(HANDOFF_DIR)/$(DESIGN).v
	cp $(RESULTS_DIR)/1_2_yosys.v $(HANDOFF_DIR)/$(DESIGN)_synth.v
	cp $(PROJECT_DIR)/constraints/func.sdc $(PROJECT_DIR)/constraints/shift.sdc $(HANDOFF_DIR)/
	TIMING_VIEW_DIR=$(REPORTS_DIR) TIMING_VIEW_TABLE=$(HANDOFF_DIR)/timing_view.rst \
	    tclsh $(PROJECT_DIR)/scripts/timing_view_table.tcl
	@rm -f $(CROSSING_DIR)/crossings_*.rpt
	-$(MAKE) --no-print-directory crossing-report
	@for corner in $(CROSSING_CORNERS); do \
	    grep -Eq '^CROSSING REPORT (PASS|FAIL: worst skew)' $(CROSSING_DIR)/crossing_$$corner.log \
	        || { echo "handoff: the crossing report of the $$corner corner stopped before its figures"; exit 1; }; \
	    cp $(CROSSING_DIR)/crossings_$$corner.rpt $(HANDOFF_DIR)/; \
	done
	ls -l $(HANDOFF_DIR)

# The release's abstract LEF and timing models, committed under views/.
# The sign-off command holds them to the hand-off's ([[rebuilt]]).
RELEASE_VIEWS := $(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(DESIGN)_$(corner).lib)

.PHONY: release-views
release-views: handoff
	@mkdir -p $(PROJECT_DIR)/views
	for view in $(RELEASE_VIEWS); do cp $(HANDOFF_DIR)/$$view $(PROJECT_DIR)/views/; done

# Pin map of the integration datasheet, from the release's abstract
PIN_MAP         ?= $(PROJECT_DIR)/doc/pin_map.rst
PIN_MAP_BAD_DIR := $(BUILD_DIR)/pin_map_bad

.PHONY: pin-map pin-map-bad
pin-map: $(PROJECT_DIR)/views/$(DESIGN).lef
	python3 $(PROJECT_DIR)/scripts/pin_map.py $< --output $(PIN_MAP)

# The failing case is an abstract without its SIZE, which must stop the
# generator before it writes a table.
pin-map-bad:
	@mkdir -p $(PIN_MAP_BAD_DIR)
	@rm -f $(PIN_MAP_BAD_DIR)/pin_map.rst
	@if python3 $(PROJECT_DIR)/scripts/pin_map.py $(PROJECT_DIR)/tests/cases/pin_map_no_size.lef \
	        --output $(PIN_MAP_BAD_DIR)/pin_map.rst > $(PIN_MAP_BAD_DIR)/pin_map.log 2>&1; then \
	    echo "pin-map-bad: the generator passed an abstract without SIZE"; exit 1; \
	fi
	@if [ -e $(PIN_MAP_BAD_DIR)/pin_map.rst ]; then \
	    echo "pin-map-bad: the generator wrote a table"; exit 1; \
	fi
	@grep '^PIN MAP FAIL: .*has no SIZE' $(PIN_MAP_BAD_DIR)/pin_map.log
	@echo "pin-map-bad: the generator failed as expected"

# The router's violation count, which stops the detailed routing and antenna
# stages, on a report in the router's format with three violations left
ROUTE_DRC_BAD_DIR := $(BUILD_DIR)/route_drc_bad

.PHONY: route-drc-bad
route-drc-bad:
	@mkdir -p $(ROUTE_DRC_BAD_DIR)
	@printf '%s\n' 'source $(FLOW_SCRIPTS)/route_checks.tcl' \
	    'if {[router_violations $(PROJECT_DIR)/tests/cases/route_drc_short.rpt]} {exit 1}' \
	    | tclsh > $(ROUTE_DRC_BAD_DIR)/check.log 2>&1 \
	    && { echo "route-drc-bad: the check passed a report with three violations"; exit 1; } || true
	@grep '^router violations: 3 in route_drc_short.rpt' $(ROUTE_DRC_BAD_DIR)/check.log
	@echo "route-drc-bad: the check failed as expected"

# The ECO stage's electrical round reads the timer's report of slew,
# capacitance and fanout violators, and stops where the timer counts
# violations that it read none of. The case gives a report in the timer's
# format, which must be read, and the same lines without their
# "(VIOLATED)" mark, which must stop it.
ECO_REPORT_BAD_DIR := $(BUILD_DIR)/eco_report_bad

.PHONY: eco-report-bad
eco-report-bad:
	@mkdir -p $(ECO_REPORT_BAD_DIR)
	@status=0; tclsh $(PROJECT_DIR)/tests/cases/electrical_report_reformatted.tcl $(FLOW_SCRIPTS) \
	    > $(ECO_REPORT_BAD_DIR)/check.log 2>&1 || status=$$?; cat $(ECO_REPORT_BAD_DIR)/check.log; \
	    [ $$status -eq 1 ] || { echo "eco-report-bad: the case ended with status $$status, not the check's failure"; exit 1; }
	@grep -q '^ELECTRICAL REPORT CHECK FAIL: the timer counts 3' $(ECO_REPORT_BAD_DIR)/check.log
	@echo "eco-report-bad: the check failed as expected"

# The failing case drops every arc of one hit port from the slow corner's
# timing model, which the read-back must find.
HANDOFF_BAD_DIR := $(BUILD_DIR)/handoff_bad

.PHONY: handoff-bad
handoff-bad: $(HANDOFF_DIR)/$(DESIGN)_slow.lib
	@mkdir -p $(HANDOFF_BAD_DIR)
	CASE_MODEL=$< CASE_PORT='hit_valid[3]' CASE_RESULT=$(HANDOFF_BAD_DIR)/$(DESIGN)_slow.lib \
	    tclsh $(PROJECT_DIR)/tests/cases/handoff_model_port_dropped.tcl
	@if $(call TIMING_VIEW_CHECK,$(HANDOFF_BAD_DIR)/$(DESIGN)_slow.lib,slow,$(HANDOFF_BAD_DIR)/check_slow.tcl) \
	        > $(HANDOFF_BAD_DIR)/check_slow.log 2>&1; then \
	    echo "handoff-bad: the read-back passed a model without the arcs of hit_valid[3]"; exit 1; \
	fi
	@grep '^TIMING VIEW CHECK FAIL: .*hit_valid\[3\] from clk_half_out' $(HANDOFF_BAD_DIR)/check_slow.log
	@echo "handoff-bad: the read-back failed as expected"

# ============================================================================
# Checks
# ============================================================================

# Floorplan and scan chain targets on the first placement. A chain file in
# CHECK_SCAN_CHAINS is judged too.
CHECK_ODB         ?= $(RESULTS_DIR)/3_3_place_gp.odb
CHECK_SCAN_CHAINS ?=
CHECK_PENDING     ?= $(PROJECT_DIR)/signoff/pending

.PHONY: check-floorplan
check-floorplan: $(CHECK_ODB)
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	    CHECK_ODB=$(CHECK_ODB) CHECK_SCAN_CHAINS=$(CHECK_SCAN_CHAINS) CHECK_PENDING=$(CHECK_PENDING)

# The check must reject a floorplan that breaks its rules. The case starts
# from this variant's netlist, moves macros and pins by a script of its own
# and asks for signals on met5 and seven scan chains, and the check runs on
# its floorplan.
BAD_CASE     := $(PROJECT_DIR)/tests/cases/floorplan_bad.tcl
BAD_LOG      := $(BUILD_DIR)/check_floorplan_bad.log
BAD_SETTINGS := FLOW_VARIANT=floorplan_bad FLOORPLAN_OVERRIDES=$(BAD_CASE) MAX_ROUTING_LAYER=met5 \
                SCAN_CHAIN_COUNT=7 SYNTH_ODB=$(RESULTS_DIR)/1_synth.odb

.PHONY: check-floorplan-bad
check-floorplan-bad: $(RESULTS_DIR)/1_synth.odb
	$(MAKE) --no-print-directory floorplan $(BAD_SETTINGS)
	@if $(MAKE) --no-print-directory check-floorplan $(BAD_SETTINGS) \
	        CHECK_ODB=$(WORK_DIR)/results/$(PLATFORM)/$(DESIGN)/floorplan_bad/2_floorplan.odb > $(BAD_LOG) 2>&1; then \
	    echo "check-floorplan-bad: the check passed a floorplan that breaks its rules"; exit 1; \
	fi
	@if ! grep -q '^FLOORPLAN CHECK FAILED' $(BAD_LOG); then \
	    tail -20 $(BAD_LOG); \
	    echo "check-floorplan-bad: the run stopped before the check judged the floorplan"; exit 1; \
	fi
	@if ! grep -q '^FAIL  SCAN_CHAIN_COUNT 7 chains' $(BAD_LOG); then \
	    echo "check-floorplan-bad: the check did not reject seven scan chains"; exit 1; \
	fi
	@grep '^FAIL' $(BAD_LOG)
	@echo "check-floorplan-bad: the check failed as expected"

# ============================================================================
# Four-state and scan flush simulations
# ============================================================================

FINAL_NETLIST ?= $(RESULTS_DIR)/6_final.v
FINAL_ODB     ?= $(RESULTS_DIR)/6_final.odb
SCAN_CHAINS   ?= $(RESULTS_DIR)/scan_chains.txt

# No control output may be unknown after reset, in the RTL and in the final
# netlist. The failing case leaves the core reset pin open and must end
# with exit status 1, an unknown output.
.PHONY: four-state four-state-rtl four-state-bad
four-state-rtl:
	scripts/four_state.sh --out $(BUILD_DIR)/four_state/rtl

four-state: four-state-rtl $(FINAL_NETLIST)
	scripts/four_state.sh --netlist $(FINAL_NETLIST) --out $(BUILD_DIR)/four_state/final

four-state-bad:
	@status=0; scripts/four_state.sh --case tests/cases/four_state_core_reset_open.sv \
	    --out $(BUILD_DIR)/four_state/bad || status=$$?; \
	if [ $$status -ne 1 ]; then echo "four-state-bad: exit status $$status, not an unknown output"; exit 1; fi
	@echo "four-state-bad: the check failed as expected"

# Every chain of the final netlist shifts a pattern through in shift mode.
# The failing case skips one flop of chain 3.
SCAN_BAD_DIR := $(BUILD_DIR)/scan_flush_bad

.PHONY: scan-flush scan-flush-bad
scan-flush: $(FINAL_NETLIST)
	tclsh scripts/scan_flush.tcl $(FINAL_NETLIST) $(SCAN_CHAINS) $(BUILD_DIR)/scan_flush

scan-flush-bad: $(FINAL_NETLIST)
	@mkdir -p $(SCAN_BAD_DIR)
	tclsh tests/cases/scan_flush_skip.tcl $(FINAL_NETLIST) $(SCAN_CHAINS) $(SCAN_BAD_DIR)/roi_preselector.v
	@if tclsh scripts/scan_flush.tcl $(SCAN_BAD_DIR)/roi_preselector.v $(SCAN_CHAINS) $(SCAN_BAD_DIR) \
	        > $(SCAN_BAD_DIR)/flush.log 2>&1; then \
	    echo "scan-flush-bad: the flush passed a broken chain"; exit 1; \
	fi
	@if ! grep -q '^FAIL  chain 3: scan_out\[3\] follows scan_in\[3\] after' $(SCAN_BAD_DIR)/flush.log; then \
	    tail -20 $(SCAN_BAD_DIR)/flush.log; \
	    echo "scan-flush-bad: the flush stopped before it judged chain 3"; exit 1; \
	fi
	@grep '^FAIL' $(SCAN_BAD_DIR)/flush.log
	@echo "scan-flush-bad: the flush failed as expected"

# Proof for the shift mode's false paths to the scan flops' D and DE inputs
# (constraints/shift.sdc): every scan flop takes SCD whenever SCE is 1, and
# its SCE comes from scan_en through buffers only. It also proves the
# functional mode's false paths from lockup latches into another clock's
# SCD inputs (constraints/func.sdc): no scan flop's next state depends on SCD
# while SCE is 0, and the functional constraints hold every SCE at 0.
.PHONY: scan-select scan-select-bad
scan-select: $(FINAL_ODB)
	SCAN_SELECT_ODB=$(FINAL_ODB) $(OPENROAD_SCRIPT) scripts/scan_select.tcl

scan-select-bad: $(FINAL_ODB)
	@mkdir -p $(BUILD_DIR)/scan_select_bad
	CASE_ODB=$(FINAL_ODB) CASE_RESULT=$(BUILD_DIR)/scan_select_bad/enable_cut.odb \
	    $(OPENROAD_SCRIPT) tests/cases/scan_select_enable_cut.tcl > $(BUILD_DIR)/scan_select_bad/case.log 2>&1
	@if SCAN_SELECT_ODB=$(BUILD_DIR)/scan_select_bad/enable_cut.odb $(OPENROAD_SCRIPT) scripts/scan_select.tcl \
	        > $(BUILD_DIR)/scan_select_bad/check.log 2>&1; then \
	    echo "scan-select-bad: the check passed a flop whose SCE is cut from scan_en"; exit 1; \
	fi
	@grep -q 'SCE is not driven from scan_en' $(BUILD_DIR)/scan_select_bad/check.log
	@grep '^SCAN SELECT CHECK FAIL' $(BUILD_DIR)/scan_select_bad/check.log
	CASE_SDC=constraints/func.sdc CASE_RESULT=$(BUILD_DIR)/scan_select_bad/enable_free.sdc \
	    $(OPENROAD_SCRIPT) tests/cases/scan_select_enable_free.tcl > $(BUILD_DIR)/scan_select_bad/free_case.log 2>&1
	@if SCAN_SELECT_ODB=$(FINAL_ODB) SCAN_SELECT_SDC=$(BUILD_DIR)/scan_select_bad/enable_free.sdc \
	        $(OPENROAD_SCRIPT) scripts/scan_select.tcl > $(BUILD_DIR)/scan_select_bad/free_check.log 2>&1; then \
	    echo "scan-select-bad: the check passed functional constraints that leave scan_en free"; exit 1; \
	fi
	@grep -q 'SCE is not held at 0' $(BUILD_DIR)/scan_select_bad/free_check.log
	@grep '^SCAN SELECT CHECK FAIL' $(BUILD_DIR)/scan_select_bad/free_check.log
	@echo "scan-select-bad: the check failed on both cases as expected"

# ============================================================================
# Clock and utilization checks
# ============================================================================

OPENROAD_SCRIPT := openroad -exit -no_init -no_splash
CLOCK_DIR       := $(BUILD_DIR)/clock_checks
CLOCK_CORNERS   := slow typical fast

# Insertion delay, skew, crossings and exported clocks at every corner, with
# the sign-off parasitics. Every corner runs, and the target fails at the
# end if any corner missed.
.PHONY: clock-checks
clock-checks: $(FINAL_ODB) $(SIGNOFF_SPEFS)
	@mkdir -p $(CLOCK_DIR)
	@failed=""; for corner in $(CLOCK_CORNERS); do \
	    case $$corner in slow) view=ss_100C_1v60 ;; typical) view=tt_025C_1v80 ;; fast) view=ff_n40C_1v95 ;; esac; \
	    CLOCK_ODB=$(FINAL_ODB) CLOCK_CORNER=$$corner CLOCK_SPEF=$(SPEF_DIR)/$$view.spef \
	    CLOCK_CROSSING_REPORT=$(CLOCK_DIR)/crossings_$$corner.rpt \
	        $(OPENROAD_SCRIPT) scripts/clock_checks.tcl > $(CLOCK_DIR)/clock_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	    grep -E '^CLOCK CHECK|FAIL' $(CLOCK_DIR)/clock_$$corner.log | tail -20 | sed "s/^/$$corner: /"; \
	done; \
	if [ -n "$$failed" ]; then echo "clock-checks: failed at$$failed"; exit 1; fi

# The failing case delays the clock of one hit port register and of the
# uplink valid register by two delay cells each.
.PHONY: clock-checks-bad
clock-checks-bad: $(RESULTS_DIR)/4_cts.odb
	@mkdir -p $(CLOCK_DIR)/bad
	CASE_ODB=$(RESULTS_DIR)/4_cts.odb CASE_RESULT=$(CLOCK_DIR)/bad/late.odb \
	    $(OPENROAD_SCRIPT) tests/cases/clock_late_port_registers.tcl > $(CLOCK_DIR)/bad/case.log 2>&1
	@if CLOCK_ODB=$(CLOCK_DIR)/bad/late.odb CLOCK_CORNER=fast \
	        CLOCK_CROSSING_REPORT=$(CLOCK_DIR)/bad/crossings_fast.rpt \
	        $(OPENROAD_SCRIPT) scripts/clock_checks.tcl > $(CLOCK_DIR)/bad/clock_fast.log 2>&1; then \
	    echo "clock-checks-bad: the check passed late port registers"; exit 1; \
	fi
	@if ! grep -q '^CLOCK CHECK FAIL' $(CLOCK_DIR)/bad/clock_fast.log; then \
	    tail -20 $(CLOCK_DIR)/bad/clock_fast.log; echo "clock-checks-bad: the run stopped before its verdict"; exit 1; \
	fi
	@grep 'FAIL' $(CLOCK_DIR)/bad/clock_fast.log | head -20
	@echo "clock-checks-bad: the check failed as expected"

# The second failing case moves the falling clk_core edge 1 ns ahead of the
# rising one, which only a latch that launches on the falling edge sees.
.PHONY: clock-checks-fall-bad
clock-checks-fall-bad: $(FINAL_ODB) $(SIGNOFF_SPEFS)
	@mkdir -p $(CLOCK_DIR)/fall_bad
	@if CLOCK_ODB=$(FINAL_ODB) CLOCK_CORNER=fast CLOCK_SPEF=$(SPEF_DIR)/ff_n40C_1v95.spef \
	        CLOCK_SDC=$(PROJECT_DIR)/tests/cases/clock_fall_launch.sdc \
	        CLOCK_CROSSING_REPORT=$(CLOCK_DIR)/fall_bad/crossings_fast.rpt \
	        $(OPENROAD_SCRIPT) scripts/clock_checks.tcl > $(CLOCK_DIR)/fall_bad/clock_fast.log 2>&1; then \
	    echo "clock-checks-fall-bad: the check passed an early falling edge"; exit 1; \
	fi
	@grep -E '^scan_lockup_[0-9]+/Q .* FAIL$$' $(CLOCK_DIR)/fall_bad/crossings_fast.rpt || \
	    { tail -20 $(CLOCK_DIR)/fall_bad/clock_fast.log; echo "clock-checks-fall-bad: no latch crossing failed"; exit 1; }
	@echo "clock-checks-fall-bad: the check failed as expected"

# Every path between clk_core and a divided clock, at the slow and the fast
# corner with the sign-off parasitics. Both corners run, and the target
# fails at the end if either missed.
CROSSING_DIR     ?= $(BUILD_DIR)/crossing_report
CROSSING_CORNERS := slow fast

.PHONY: crossing-report
crossing-report: $(FINAL_ODB) $(SIGNOFF_SPEFS)
	@mkdir -p $(CROSSING_DIR)
	@failed=""; for corner in $(CROSSING_CORNERS); do \
	    case $$corner in slow) view=ss_100C_1v60 ;; fast) view=ff_n40C_1v95 ;; esac; \
	    CROSSING_ODB=$(FINAL_ODB) CROSSING_CORNER=$$corner CROSSING_SPEF=$(SPEF_DIR)/$$view.spef \
	    CROSSING_DIR=$(CROSSING_DIR) \
	        $(OPENROAD_SCRIPT) scripts/crossing_report.tcl > $(CROSSING_DIR)/crossing_$$corner.log 2>&1 || failed="$$failed $$corner"; \
	    awk '/^Launch /{on=1} on && NF || /^CROSSING REPORT/' $(CROSSING_DIR)/crossing_$$corner.log | sed "s/^/$$corner: /"; \
	done; \
	if [ -n "$$failed" ]; then echo "crossing-report: failed at$$failed"; exit 1; fi

# The failing case cuts the fast corner's timer report short inside a path.
# The whole report is written first, and its own verdict does not matter here.
.PHONY: crossing-report-bad
crossing-report-bad: $(FINAL_ODB) $(SIGNOFF_SPEFS)
	@mkdir -p $(CROSSING_DIR)/bad
	CROSSING_ODB=$(FINAL_ODB) CROSSING_CORNER=fast CROSSING_SPEF=$(SPEF_DIR)/ff_n40C_1v95.spef \
	    CROSSING_DIR=$(CROSSING_DIR)/bad/whole $(OPENROAD_SCRIPT) scripts/crossing_report.tcl \
	    > $(CROSSING_DIR)/bad/whole.log 2>&1 || true
	CASE_REPORT=$(CROSSING_DIR)/bad/whole/timer_fast.rpt CASE_RESULT=$(CROSSING_DIR)/bad/cut_fast.rpt \
	    $(OPENROAD_SCRIPT) tests/cases/crossing_report_cut.tcl > $(CROSSING_DIR)/bad/case.log 2>&1
	@if CROSSING_TIMER_REPORT=$(CROSSING_DIR)/bad/cut_fast.rpt CROSSING_CORNER=fast CROSSING_DIR=$(CROSSING_DIR)/bad \
	        $(OPENROAD_SCRIPT) scripts/crossing_report.tcl > $(CROSSING_DIR)/bad/crossing_fast.log 2>&1; then \
	    echo "crossing-report-bad: the report passed a cut timer report"; exit 1; \
	fi
	@grep '^CROSSING REPORT FAIL: .*ends inside section' $(CROSSING_DIR)/bad/crossing_fast.log
	@echo "crossing-report-bad: the report failed as expected"

# The ten worst setup paths at ss and hold paths at ff of both modes, with
# the sign-off parasitics, as one line a path for the run records
RECORDS_DIR := $(BUILD_DIR)/records

.PHONY: path-summaries
path-summaries: $(FINAL_ODB) $(SIGNOFF_SPEFS)
	SUMMARY_ODB=$(FINAL_ODB) SUMMARY_SPEF_DIR=$(SPEF_DIR) SUMMARY_VIEWS_DIR=$(VIEWS_DIR) \
	    SUMMARY_REPORT=$(RECORDS_DIR)/path_summaries.rpt $(OPENROAD_SCRIPT) scripts/path_summaries.tcl

# The latest clock path of each clock and the worst setup path at ss, stage
# by stage, with the sign-off parasitics
.PHONY: report-excerpts
report-excerpts: $(FINAL_ODB) $(SIGNOFF_SPEFS)
	@mkdir -p $(RECORDS_DIR)
	PDK_ROOT=$(PDK_ROOT) EXCERPT_CORNER=slow EXCERPT_ODB=$(FINAL_ODB) EXCERPT_SPEF=$(SPEF_DIR)/ss_100C_1v60.spef \
	    EXCERPT_DIR=$(RECORDS_DIR) EXCERPT_SRAM_LIB_DIR=$(VIEWS_DIR) EXCERPT_RUN="$(RELEASE_RUN)" \
	    $(OPENROAD_SCRIPT) scripts/report_excerpts.tcl

# Utilization by the plan's definition: held to its target at the first
# placement, reported with the outline on the final database.
.PHONY: utilization utilization-bad
utilization: $(RESULTS_DIR)/3_3_place_gp.odb $(FINAL_ODB)
	UTILIZATION_ODB=$(RESULTS_DIR)/3_3_place_gp.odb UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	    UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(OPENROAD_SCRIPT) scripts/utilization.tcl
	UTILIZATION_ODB=$(FINAL_ODB) UTILIZATION_TARGET= $(OPENROAD_SCRIPT) scripts/utilization.tcl

utilization-bad: $(RESULTS_DIR)/3_3_place_gp.odb
	@mkdir -p $(BUILD_DIR)/utilization_bad
	CASE_ODB=$(RESULTS_DIR)/3_3_place_gp.odb CASE_RESULT=$(BUILD_DIR)/utilization_bad/large.odb \
	    $(OPENROAD_SCRIPT) tests/cases/utilization_large_core.tcl > $(BUILD_DIR)/utilization_bad/case.log 2>&1
	@if UTILIZATION_ODB=$(BUILD_DIR)/utilization_bad/large.odb UTILIZATION_TARGET=$(UTILIZATION_TARGET) \
	        UTILIZATION_TOLERANCE=$(UTILIZATION_TOLERANCE) $(OPENROAD_SCRIPT) scripts/utilization.tcl \
	        > $(BUILD_DIR)/utilization_bad/check.log 2>&1; then \
	    echo "utilization-bad: the check passed a core 21% too large"; exit 1; \
	fi
	@grep -q '^UTILIZATION CHECK FAIL' $(BUILD_DIR)/utilization_bad/check.log
	@echo "utilization-bad: the check failed as expected"

# ============================================================================
# Module map port 0 and resets
# ============================================================================

# Every clocked cell behind a port-0 input of either module map copy takes
# clk_core alone and has no asynchronous set or clear, and no port reaches
# those inputs through logic alone, so no reset changes them between edges.
# CI runs the check on the synthesized netlist, sign-off on the final
# database (map-reset-check-final). The failing case moves addr0[3] of copy
# B onto a module map flop that the core reset clears asynchronously.
MAP_RESET_ODB     ?= $(RESULTS_DIR)/1_synth.odb
MAP_RESET_BAD_DIR := $(BUILD_DIR)/map_reset_bad
MAP_RESET_RUN      = $(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/map_reset_check.tcl \
                     RUN_LOG_NAME_STEM=$(2) MAP_RESET_ODB=$(1)

.PHONY: map-reset-check map-reset-check-final map-reset-check-bad
map-reset-check: $(MAP_RESET_ODB) | views
	$(call MAP_RESET_RUN,$(MAP_RESET_ODB),map_reset_check)

map-reset-check-final: $(FINAL_ODB) | views
	$(call MAP_RESET_RUN,$(FINAL_ODB),map_reset_check_final)

map-reset-check-bad: $(RESULTS_DIR)/1_synth.odb | views
	@mkdir -p $(MAP_RESET_BAD_DIR)
	CASE_ODB=$(RESULTS_DIR)/1_synth.odb CASE_RESULT=$(MAP_RESET_BAD_DIR)/address_cleared.odb \
	    $(OPENROAD_SCRIPT) tests/cases/map_reset_address_cleared.tcl > $(MAP_RESET_BAD_DIR)/case.log 2>&1
	@if $(call MAP_RESET_RUN,$(MAP_RESET_BAD_DIR)/address_cleared.odb,map_reset_check_bad) \
	        > $(MAP_RESET_BAD_DIR)/check.log 2>&1; then \
	    echo "map-reset-check-bad: the check passed an address pin driven by a cleared flop"; exit 1; \
	fi
	@if ! grep -q '^FAIL .*u_copy_b/u_macro addr0' $(MAP_RESET_BAD_DIR)/check.log || \
	    ! grep -q '^MAP RESET CHECK FAIL' $(MAP_RESET_BAD_DIR)/check.log; then \
	    tail -20 $(MAP_RESET_BAD_DIR)/check.log; \
	    echo "map-reset-check-bad: the run stopped before the check judged copy B's address"; exit 1; \
	fi
	@grep '^FAIL\|^MAP RESET CHECK' $(MAP_RESET_BAD_DIR)/check.log
	@echo "map-reset-check-bad: the check failed as expected"

# ============================================================================
# Reset pulse
# ============================================================================

# Shortest low pulse on each reset port that meets the minimum pulse width of
# every synchronizer pin it clears, at ss with the sign-off parasitics. The
# failing case slows the fall at the clk_quarter synchronizer to 0.75 ns.
RESET_PULSE_DIR ?= $(BUILD_DIR)/reset_pulse
RESET_PULSE_RUN  = RESET_PULSE_ODB=$(FINAL_ODB) RESET_PULSE_SPEF=$(SPEF_DIR)/ss_100C_1v60.spef \
                   RESET_PULSE_VIEWS_DIR=$(VIEWS_DIR) RESET_PULSE_SDC=$(1) \
                   $(OPENROAD_SCRIPT) scripts/reset_pulse.tcl

.PHONY: reset-pulse reset-pulse-bad
reset-pulse: $(FINAL_ODB) $(SIGNOFF_SPEFS)
	@mkdir -p $(RESET_PULSE_DIR)
	$(call RESET_PULSE_RUN,constraints/func.sdc) | tee $(RESET_PULSE_DIR)/reset_pulse.log

reset-pulse-bad: $(FINAL_ODB) $(SIGNOFF_SPEFS)
	@mkdir -p $(RESET_PULSE_DIR)/bad
	@if $(call RESET_PULSE_RUN,tests/cases/reset_pulse_slow_fall.sdc) > $(RESET_PULSE_DIR)/bad/check.log 2>&1; then \
	    echo "reset-pulse-bad: the check passed a slow reset fall at the clk_quarter synchronizer"; exit 1; \
	fi
	@if ! grep -q '^RESET PULSE CHECK FAIL: rst_core_n needs .*u_quarter_reset' $(RESET_PULSE_DIR)/bad/check.log; then \
	    tail -20 $(RESET_PULSE_DIR)/bad/check.log; \
	    echo "reset-pulse-bad: the run stopped before the check judged the core reset"; exit 1; \
	fi
	@grep '^FAIL\|^RESET PULSE CHECK' $(RESET_PULSE_DIR)/bad/check.log
	@echo "reset-pulse-bad: the check failed as expected"

# ============================================================================
# Sign-off
# ============================================================================


# Design description, testbench, coverage, mutants and the goals. The die
# area goal takes its figure from the placement check, which CI runs on a
# legalized copy of the first placement.
CI_PLACED_ODB := $(RESULTS_DIR)/ci_placed.odb

$(CI_PLACED_ODB): $(RESULTS_DIR)/3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(FLOW_SCRIPTS)/legalize.tcl RUN_LOG_NAME_STEM=ci_legalize

.PHONY: bench
bench: $(CI_PLACED_ODB)
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants,placement,goals \
	    -D odb=$(CI_PLACED_ODB)

# Constraints and taps in every mode and corner on the first placement
.PHONY: early
early: $(RESULTS_DIR)/3_3_place_gp.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS_DIR)/3_3_place_gp.odb

# Every result rebuilt from the checkout to GDS and the hand-off views, then
# the sign-off command in both modes at every corner beside the project's
# own checks with their failing cases. The command compares the committed
# LEF and Liberty views with the hand-off's, and its output follows the
# checks' (it is kept in build/signoff.log). Every step runs, and the target
# fails at the end if any step failed.
# SIGNOFF_ARGS passes options to the command, --record for a run that writes
# runs/signoff.csv.
SIGNOFF_ARGS ?=
SIGNOFF_LOG  := $(BUILD_DIR)/signoff.log
PROJECT_CHECKS := four-state four-state-bad scan-flush scan-flush-bad scan-select scan-select-bad \
                  map-reset-check-final map-reset-check-bad \
                  clock-checks clock-checks-bad clock-checks-fall-bad crossing-report crossing-report-bad \
                  utilization utilization-bad reset-pulse reset-pulse-bad pin-map-bad

.PHONY: signoff
signoff: $(RESULTS_DIR)/6_final.gds handoff
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_ARGS) > $(SIGNOFF_LOG) 2>&1 & command=$$!; \
	for check in $(PROJECT_CHECKS); do \
	    $(MAKE) --no-print-directory $$check || { echo "signoff: $$check failed"; status=1; }; \
	done; \
	wait $$command || status=1; \
	cat $(SIGNOFF_LOG); \
	exit $$status

# ============================================================================
# CI and pictures
# ============================================================================

.PHONY: ci-flow
ci-flow: global_place check-floorplan check-floorplan-bad map-reset-check map-reset-check-bad

# The test command of the repository
.PHONY: ci
ci: bench four-state-rtl four-state-bad pin-map-bad route-drc-bad eco-report-bad ci-flow early

PICTURE_ODB ?= $(RESULTS_DIR)/3_place.odb
PICTURE_PNG ?= $(PROJECT_DIR)/doc/images/placed.png

.PHONY: picture
picture: $(PICTURE_ODB)
	@mkdir -p $(dir $(PICTURE_PNG))
	PICTURE_ODB=$(PICTURE_ODB) PICTURE_PNG=$(PICTURE_PNG) \
	    openroad -python -exit -no_init -no_splash $(FLOW_SCRIPTS)/layout_picture.py

# Picture of the routed GDS: the SRAMs and the four signal metals
GDS_PICTURE_PNG ?= $(PROJECT_DIR)/doc/images/routed.png

.PHONY: gds-picture
gds-picture: $(RESULTS_DIR)/6_final.gds
	@mkdir -p $(dir $(GDS_PICTURE_PNG))
	klayout -b -r $(FLOW_SCRIPTS)/gds_picture.py -rd gds=$(RESULTS_DIR)/6_final.gds -rd png=$(GDS_PICTURE_PNG)

# Global routing congestion markers over the macros
CONGESTION_ODB    ?= $(RESULTS_DIR)/5_1_grt.odb
CONGESTION_REPORT ?= $(REPORTS_DIR)/5_1_congestion.rpt
CONGESTION_PNG    ?= $(PROJECT_DIR)/doc/images/congestion.png

.PHONY: congestion-picture
congestion-picture: $(CONGESTION_ODB)
	@mkdir -p $(dir $(CONGESTION_PNG))
	CONGESTION_ODB=$(CONGESTION_ODB) CONGESTION_REPORT=$(CONGESTION_REPORT) CONGESTION_PNG=$(CONGESTION_PNG) \
	    openroad -python -exit -no_init -no_splash $(FLOW_SCRIPTS)/congestion_picture.py

.PHONY: clean-flow
clean-flow:
	rm -rf $(WORK_DIR)/*/$(PLATFORM)/$(DESIGN)/$(FLOW_VARIANT) $(STAMP_DIR)
