# =============================================================================
# Makefile                   zlarin_rmt implementation flow
# =============================================================================
SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN  := zlarin_rmt
THREADS ?= 8

BUILD   ?= build/$(DESIGN)
STAMPS  := $(BUILD)/stamps
LOGS    := $(BUILD)/logs
REPORTS := $(BUILD)/reports

export FLOW_HOME THREADS
export BUILD_DIR   := $(BUILD)
export REPORTS_DIR := $(REPORTS)

# Yosys's ABC hangs with a long TMPDIR.
YOSYS    := TMPDIR=/tmp yosys
STA      := sta -no_init -no_splash -threads $(THREADS) -exit
OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

STAMP := flow/stamp.sh

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------
export DESIGN_JSON ?= design.json
ifneq ($(wildcard $(DESIGN_JSON)),)
RTL_FILES := $(DESIGN_JSON) $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
else
RTL_FILES := $(sort $(wildcard rtl/*.sv))
endif

SDC_FILES := constraints/zlarin_rmt_common.sdc constraints/zlarin_rmt_func.sdc \
             constraints/zlarin_rmt_shift.sdc

TOOLS_YOSYS    := $(shell yosys -V)
TOOLS_OPENROAD := $(shell openroad -version)
TOOLS_KLAYOUT  := $(shell klayout -v)

SYNTH_INPUTS     := $(RTL_FILES) flow/1_synth.tcl
FLOORPLAN_INPUTS := $(BUILD)/1_synth.v flow/2_floorplan.tcl flow/settings.tcl flow/pins.tcl \
                    flow/scan_swap.tcl
PDN_INPUTS       := $(BUILD)/2_floorplan.odb flow/3_pdn.tcl flow/settings.tcl
PLACE_INPUTS     := $(BUILD)/3_pdn.odb flow/4_place.tcl flow/settings.tcl flow/common.tcl \
                    flow/scan_stitch.tcl $(SDC_FILES)
CTS_INPUTS       := $(BUILD)/4_place.odb flow/5_cts.tcl flow/scan_reorder.tcl flow/settings.tcl flow/common.tcl $(SDC_FILES)
REPAIR_INPUTS    := $(BUILD)/5_cts_tree.odb flow/5_cts_repair.tcl flow/settings.tcl flow/common.tcl \
                    $(SDC_FILES)
GROUTE_INPUTS    := $(BUILD)/5_cts.odb flow/6_groute.tcl flow/settings.tcl flow/common.tcl $(SDC_FILES)
DROUTE_INPUTS    := $(BUILD)/6_groute.odb flow/6_droute.tcl flow/settings.tcl
ECO_INPUTS       := $(BUILD)/6_route.odb flow/7_eco.tcl flow/settings.tcl flow/common.tcl $(SDC_FILES)
FINAL_INPUTS     := $(BUILD)/7_eco.odb flow/8_final.tcl flow/settings.tcl $(SDC_FILES)
GDS_INPUTS       := $(BUILD)/8_final.def flow/8_gds.py
VIEWS_INPUTS     := $(BUILD)/8_final.odb flow/8_views.tcl flow/settings.tcl $(SDC_FILES)

# -----------------------------------------------------------------------------
# Targets
# -----------------------------------------------------------------------------
.PHONY: synth floorplan pdn place cts groute route eco final gds views handoff estimate model \
        layout_checks own_checks signoff clean FORCE

synth:     $(BUILD)/1_synth.v $(REPORTS)/synth_timing.txt
floorplan: $(BUILD)/2_floorplan.odb
pdn:       $(BUILD)/3_pdn.odb
place:     $(BUILD)/4_place.odb
cts:       $(BUILD)/5_cts.odb
groute:    $(BUILD)/6_groute.odb
route:     $(BUILD)/6_route.odb
eco:       $(BUILD)/7_eco.odb
final:     $(BUILD)/8_final.odb
gds:       $(BUILD)/8_final.gds
views:     $(BUILD)/$(DESIGN)_ss.lib $(BUILD)/$(DESIGN)_ff.lib
handoff:   final gds views

# Congestion and static drop of the placed design, outside CI.
estimate: $(BUILD)/4_place.odb | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/4_estimate.log flow/4_estimate.tcl

# Protocol models, outside CI: about seven minutes on two threads.
model:
	model/run_models.sh

clean:
	rm -rf $(BUILD)

$(LOGS) $(REPORTS) $(STAMPS):
	mkdir -p $@

# -----------------------------------------------------------------------------
# Stamps
# -----------------------------------------------------------------------------
# Each stamp holds the hash of a stage's inputs and changes only with them.
$(STAMPS)/synth.sum: $(SYNTH_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_YOSYS)" $(SYNTH_INPUTS)

$(STAMPS)/synth_timing.sum: $(BUILD)/1_synth.v FORCE | $(STAMPS)
	@$(STAMP) $@ $(BUILD)/1_synth.v flow/synth/report_timing.tcl $(SDC_FILES)

$(STAMPS)/floorplan.sum: $(FLOORPLAN_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(FLOORPLAN_INPUTS)

$(STAMPS)/pdn.sum: $(PDN_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(PDN_INPUTS)

$(STAMPS)/place.sum: $(PLACE_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(PLACE_INPUTS)

$(STAMPS)/cts.sum: $(CTS_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(CTS_INPUTS)

$(STAMPS)/cts_repair.sum: $(REPAIR_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(REPAIR_INPUTS)

$(STAMPS)/groute.sum: $(GROUTE_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(GROUTE_INPUTS)

$(STAMPS)/droute.sum: $(DROUTE_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(DROUTE_INPUTS)

$(STAMPS)/eco.sum: $(ECO_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(ECO_INPUTS)

$(STAMPS)/final.sum: $(FINAL_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD) threads $(THREADS)" $(FINAL_INPUTS)

$(STAMPS)/gds.sum: $(GDS_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_KLAYOUT)" $(GDS_INPUTS)

$(STAMPS)/views.sum: $(VIEWS_INPUTS) FORCE | $(STAMPS)
	@$(STAMP) $@ -v "$(TOOLS_OPENROAD)" $(VIEWS_INPUTS)

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------
$(BUILD)/1_synth.v: $(STAMPS)/synth.sum | $(LOGS) $(REPORTS)
	$(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/1_synth.tcl

$(REPORTS)/synth_timing.txt: $(STAMPS)/synth_timing.sum | $(LOGS) $(REPORTS)
	$(STA) flow/synth/report_timing.tcl 2>&1 | tee $(LOGS)/1_synth_timing.log

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/2_floorplan.log flow/2_floorplan.tcl

$(BUILD)/3_pdn.odb: $(STAMPS)/pdn.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/3_pdn.log flow/3_pdn.tcl

$(BUILD)/4_place.odb: $(STAMPS)/place.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/4_place.log flow/4_place.tcl

$(BUILD)/5_cts_tree.odb: $(STAMPS)/cts.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/5_cts.log flow/5_cts.tcl

$(BUILD)/5_cts.odb: $(STAMPS)/cts_repair.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/5_cts_repair.log flow/5_cts_repair.tcl

$(BUILD)/6_groute.odb: $(STAMPS)/groute.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/6_groute.log flow/6_groute.tcl

$(BUILD)/6_route.odb: $(STAMPS)/droute.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/6_droute.log flow/6_droute.tcl

$(BUILD)/7_eco.odb: $(STAMPS)/eco.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/7_eco.log flow/7_eco.tcl

# The final stage also writes the DEF, netlists, SPEF, SDC and abstract LEF.
$(BUILD)/8_final.odb: $(STAMPS)/final.sum | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/8_final.log flow/8_final.tcl

$(BUILD)/8_final.def $(BUILD)/8_final.v $(BUILD)/8_final.spef: $(BUILD)/8_final.odb

$(BUILD)/8_final.gds: $(STAMPS)/gds.sum | $(LOGS)
	klayout -zz -r flow/8_gds.py 2>&1 | tee $(LOGS)/8_gds.log

# Each corner's timing view is written in a session of its own.
$(BUILD)/$(DESIGN)_ss.lib: $(STAMPS)/views.sum | $(LOGS)
	VIEW_CORNER=SS $(OPENROAD) -log $(LOGS)/8_views_ss.log flow/8_views.tcl

$(BUILD)/$(DESIGN)_ff.lib: $(STAMPS)/views.sum | $(LOGS)
	VIEW_CORNER=FF $(OPENROAD) -log $(LOGS)/8_views_ff.log flow/8_views.tcl

# -----------------------------------------------------------------------------
# Layout checks
# -----------------------------------------------------------------------------
# Targets of the specification that the sign-off command does not measure,
# on the final database and its extracted parasitics, one corner a session.
LAYOUT_INPUTS  := $(BUILD)/8_final.odb $(BUILD)/8_final.spef checks/layout_session.tcl \
                  flow/settings.tcl $(SDC_FILES)
LAYOUT_REPORTS := $(foreach corner,SS FF,$(REPORTS)/rx_skew_$(corner).rpt $(REPORTS)/tx_window_$(corner).rpt) \
                  $(REPORTS)/core_clock_SS.rpt $(REPORTS)/cell_mix.rpt

layout_checks: $(LAYOUT_REPORTS)

$(REPORTS)/rx_skew_%.rpt: checks/rx_skew.tcl $(LAYOUT_INPUTS) | $(LOGS) $(REPORTS)
	CORNER=$* $(OPENROAD) -log $(LOGS)/rx_skew_$*.log checks/rx_skew.tcl

$(REPORTS)/tx_window_%.rpt: checks/tx_window.tcl $(LAYOUT_INPUTS) | $(LOGS) $(REPORTS)
	CORNER=$* $(OPENROAD) -log $(LOGS)/tx_window_$*.log checks/tx_window.tcl

$(REPORTS)/core_clock_SS.rpt: checks/core_clock.tcl $(LAYOUT_INPUTS) | $(LOGS) $(REPORTS)
	CORNER=SS $(OPENROAD) -log $(LOGS)/core_clock_SS.log checks/core_clock.tcl

$(REPORTS)/cell_mix.rpt: checks/cell_mix.tcl $(BUILD)/8_final.odb $(BUILD)/2_floorplan.odb \
                         flow/settings.tcl | $(LOGS) $(REPORTS)
	$(OPENROAD) -log $(LOGS)/cell_mix.log checks/cell_mix.tcl

# -----------------------------------------------------------------------------
# Simulation checks
# -----------------------------------------------------------------------------
# Scan shift through every chain and four-state reset on the final netlist.
# Each check must also fail on its broken copy of the netlist.
SIM_CHECKS := $(BUILD)/sim_checks

.PHONY: sim_checks scan_shift four_state scan_shift_bad four_state_bad

sim_checks: scan_shift four_state scan_shift_bad four_state_bad

scan_shift: $(BUILD)/8_final.v
	checks/scan_shift.sh $< $(SIM_CHECKS)/scan_shift $(REPORTS)/scan_chains.txt

four_state: $(BUILD)/8_final.v
	checks/four_state.sh $< $(SIM_CHECKS)/four_state

scan_shift_bad: $(BUILD)/8_final.v | $(LOGS)
	mkdir -p $(SIM_CHECKS)
	NETLIST=$< SCAN_CHAINS=$(REPORTS)/scan_chains.txt BAD_NETLIST=$(SIM_CHECKS)/scan_shift_bad.v \
	  $(OPENROAD) -log $(LOGS)/scan_shift_bad.log tests/cases/scan_shift_bad.tcl
	if checks/scan_shift.sh $(SIM_CHECKS)/scan_shift_bad.v $(SIM_CHECKS)/scan_shift_bad \
	     $(REPORTS)/scan_chains.txt; then exit 1; fi
	grep -q '^CHAIN 0 .* FAIL$$' $(SIM_CHECKS)/scan_shift_bad/scan_shift.rpt
	grep -q '^CHAIN 1 .* FAIL$$' $(SIM_CHECKS)/scan_shift_bad/scan_shift.rpt

four_state_bad: $(BUILD)/8_final.v | $(LOGS)
	mkdir -p $(SIM_CHECKS)
	NETLIST=$< BAD_NETLIST=$(SIM_CHECKS)/four_state_unreset.v \
	  $(OPENROAD) -log $(LOGS)/four_state_unreset.log tests/cases/four_state_bad.tcl
	if checks/four_state.sh $(SIM_CHECKS)/four_state_unreset.v $(SIM_CHECKS)/four_state_unreset; then exit 1; fi
	grep -q '^ERROR tx_fclk is x' $(SIM_CHECKS)/four_state_unreset/four_state.rpt
	FAULT=active NETLIST=$< BAD_NETLIST=$(SIM_CHECKS)/four_state_active.v \
	  $(OPENROAD) -log $(LOGS)/four_state_active.log tests/cases/four_state_bad.tcl
	if checks/four_state.sh $(SIM_CHECKS)/four_state_active.v $(SIM_CHECKS)/four_state_active; then exit 1; fi
	grep -q '^ERROR tx_valid is 1 in core reset' $(SIM_CHECKS)/four_state_active/four_state.rpt

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------
# Every stage from a clean checkout, the project's own checks and the
# sign-off command. A failing check does not stop the others, and any
# failure fails the target.
own_checks: layout_checks sim_checks

# SIGNOFF_ARGS=--record renews runs/signoff.csv from a whole run.
SIGNOFF_ARGS ?=

signoff: handoff
	status=0; \
	$(MAKE) -k own_checks BUILD=$(BUILD) THREADS=$(THREADS) || status=1; \
	signoff run signoff/$(DESIGN).toml -j $(THREADS) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

