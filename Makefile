BGU_ROOT := $(abspath .)
FLOW_BUILD := $(BGU_ROOT)/build/flow
VARIANT ?= base
STAMPS := $(FLOW_BUILD)/stamps/$(VARIANT)
WORK := $(FLOW_BUILD)/orfs
RESULTS := $(WORK)/results/asap7/bgu/$(VARIANT)
LOGS := $(WORK)/logs/asap7/bgu/$(VARIANT)
REPORTS := $(WORK)/reports/asap7/bgu/$(VARIANT)
OWN_REPORTS := $(FLOW_BUILD)/reports/$(VARIANT)
TRIAL := $(OWN_REPORTS)/trial

NUM_CORES := 8
RTL ?= $(sort $(wildcard rtl/*.sv))
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
PYTHON ?= $(or $(PYTHON_EXE),python3)

# ORFS steps run one after another, also when make ci runs the checks side by side
ORFS = env BGU_ROOT=$(BGU_ROOT) BGU_VERILOG="$(abspath $(RTL))" $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(BGU_ROOT)/flow/config.mk WORK_HOME=$(WORK) FLOW_VARIANT=$(VARIANT) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' OWN_REPORTS=$(OWN_REPORTS)
RUN = $(ORFS) TRIAL=$(TRIAL) run RUN_SCRIPT=$(BGU_ROOT)/flow/$(1).tcl RUN_LOG_NAME_STEM=$(1)
DRT_ITERATIONS ?= 20
DRT_SCOPE ?= macros
STAMP = $(PYTHON) flow/stamp.py
COMMON = flow/config.mk flow/bgu_flow.sdc constraints/bgu_func.sdc

SHELL := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c
.PHONY: all synth floorplan gplace place cts route final eco grt drt-trial ci-flow checks scan-shift test-checks clean FORCE
all: place

# SYNTHESIS
$(STAMPS)/synth.in: FORCE
	@$(STAMP) $@ $(RTL) $(COMMON) flow/synth.mk -- "$(DONT_USE)"

$(STAMPS)/synth.done: $(STAMPS)/synth.in
	mkdir -p $(OWN_REPORTS)
	$(ORFS) do-yosys-canonicalize do-yosys do-1_synth
	$(PYTHON) flow/unit_cells.py $(REPORTS)/synth_stat.txt | tee $(OWN_REPORTS)/unit_cells.txt
	touch $@

synth: $(STAMPS)/synth.done

# FLOORPLAN
# KEEP_NETLIST=1 takes the last synthesized netlist as it is, without looking at the RTL
$(STAMPS)/floorplan.in: $(if $(KEEP_NETLIST),,$(STAMPS)/synth.done) FORCE
	@$(STAMP) $@ $(RESULTS)/1_2_yosys.v $(RESULTS)/1_synth.sdc $(COMMON) flow/floorplan.mk \
		flow/die_size.tcl flow/revision_keep.tcl flow/macro_place.tcl flow/pins.tcl flow/pdn.tcl flow/scan_swap.tcl

$(STAMPS)/floorplan.done: $(STAMPS)/floorplan.in
	$(ORFS) do-floorplan
	touch $@

floorplan: $(STAMPS)/floorplan.done

# GLOBAL PLACEMENT
$(STAMPS)/gplace.in: $(STAMPS)/floorplan.done FORCE
	@$(STAMP) $@ $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc $(COMMON) flow/place.mk flow/lane_bands.tcl flow/lane_order.tcl flow/spare_cells.tcl flow/scan_stitch.tcl flow/post_gplace.tcl

$(STAMPS)/gplace.done: $(STAMPS)/gplace.in
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	touch $@

gplace: $(STAMPS)/gplace.done

# PLACEMENT: repair, legalization and timing repair
$(STAMPS)/place.in: $(STAMPS)/gplace.done FORCE
	@$(STAMP) $@ $(RESULTS)/3_3_place_gp.odb $(COMMON) flow/place.mk flow/place_repair.tcl flow/report_place.tcl

$(STAMPS)/place.done: $(STAMPS)/place.in
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call RUN,place_repair)
	$(call RUN,report_place)
	touch $@

place: $(STAMPS)/place.done
	$(MAKE) --no-print-directory checks

# TRIAL GLOBAL ROUTE
$(STAMPS)/grt.in: $(STAMPS)/place.done FORCE
	@$(STAMP) $@ $(RESULTS)/3_6_place_repair_timing.odb flow/grt_trial.tcl flow/layout_image.py

$(STAMPS)/grt.done: $(STAMPS)/grt.in
	mkdir -p $(TRIAL)
	$(call RUN,grt_trial)
	$(PYTHON) flow/layout_image.py $(TRIAL)/5_1_grt_trial.def $(TRIAL)/layout.png --congestion $(TRIAL)/congestion.rpt
	touch $@

grt: $(STAMPS)/grt.done

# TRIAL DETAILED ROUTE
$(STAMPS)/drt.in: $(STAMPS)/grt.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_1_grt_trial.odb flow/drt_trial.tcl scripts/macro_pin_access.py -- $(DRT_ITERATIONS) $(DRT_SCOPE)

$(STAMPS)/drt.done: $(STAMPS)/drt.in
	$(call RUN,drt_trial) DRT_ITERATIONS=$(DRT_ITERATIONS) DRT_SCOPE=$(DRT_SCOPE)
	$(PYTHON) scripts/macro_pin_access.py $(TRIAL)/5_2_route_trial.def $(TRIAL)/macro_pins.txt
	touch $@

drt-trial: $(STAMPS)/drt.done

# CLOCK TREE
# The tree starts from the repaired placement, which ORFS expects under the name of its own last step.
$(STAMPS)/cts.in: $(STAMPS)/place.done FORCE
	@$(STAMP) $@ $(RESULTS)/3_6_place_repair_timing.odb $(COMMON) flow/cts.mk flow/cts_prepare.tcl flow/post_cts.tcl flow/scan_restitch.tcl flow/clock_report.tcl

$(STAMPS)/cts.done: $(STAMPS)/cts.in
	cp $(RESULTS)/3_6_place_repair_timing.odb $(RESULTS)/3_place.odb
	$(ORFS) do-4_1_cts do-4_cts
	touch $@

cts: $(STAMPS)/cts.done

# ROUTING
$(STAMPS)/route.in: $(STAMPS)/cts.done FORCE
	@$(STAMP) $@ $(RESULTS)/4_cts.odb $(COMMON) flow/route.mk flow/grt_reference.tcl flow/port_leaves.tcl flow/clock_report.tcl

$(STAMPS)/route.done: $(STAMPS)/route.in
	$(ORFS) do-5_1_grt do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	cp $(RESULTS)/5_route.odb $(RESULTS)/5_route_drt.odb
	touch $@

route: $(STAMPS)/route.done

# ECO ON THE ROUTED DATABASE
# The ECO repairs the router's database against extracted parasitics and writes the route stage's result, from
# which the final stage goes on. With nothing to repair it passes the routed database on unchanged. ECO_SCRIPT
# names a script of further edits, and ECO_REROUTE the nets to route again. ECO_MODE=metal takes only the
# reconnections listed in ECO_EDITS.
ECO_MODE ?= repair
ECO_EDITS ?=
ECO_SCRIPT ?=
ECO_REROUTE ?= flow/eco_reroute.txt
ECO_SETTINGS = ECO_SETUP_MARGIN=5 ECO_HOLD_MARGIN=5 ECO_SLEW_MARGIN=5 ECO_CLOCK_SLEW_PS=70 \
	ECO_MODE=$(ECO_MODE) ECO_EDITS=$(abspath $(ECO_EDITS)) ECO_SCRIPT=$(abspath $(ECO_SCRIPT)) \
	ECO_REROUTE=$(abspath $(ECO_REROUTE))
ECO_TECH_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
ECO = $(ORFS) $(ECO_SETTINGS) ECO_DRC_REPORT=$(REPORTS)/5_route_drc.rpt ECO_PYTHON=$(PYTHON) run RUN_SCRIPT=$(BGU_ROOT)/flow/eco.tcl

$(STAMPS)/eco.in: $(STAMPS)/route.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_route_drt.odb $(RESULTS)/route.guide $(REPORTS)/5_route_drc.rpt $(COMMON) \
		flow/eco.tcl scripts/eco_wiring.py $(ECO_EDITS) $(ECO_SCRIPT) $(ECO_REROUTE) -- $(ECO_SETTINGS)

$(STAMPS)/eco.done: $(STAMPS)/eco.in
	rm -f $(RESULTS)/eco_after.def $(RESULTS)/5_route.odb
	$(ECO) ECO_STEP=extract RUN_LOG_NAME_STEM=eco_extract
	$(ECO) ECO_STEP=edit RUN_LOG_NAME_STEM=eco
	$(PYTHON) scripts/eco_wiring.py compare $(RESULTS) --lef $(ECO_TECH_LEF) | tee $(OWN_REPORTS)/eco_wiring.txt
	touch $@

eco: $(STAMPS)/eco.done

# FINAL DATABASE AND GDS
$(STAMPS)/final.in: $(STAMPS)/eco.done FORCE
	@$(STAMP) $@ $(RESULTS)/5_route.odb $(COMMON) flow/final_rc.tcl flow/layout_image.py flow/gds_image.py

$(STAMPS)/final.done: $(STAMPS)/final.in
	$(ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds
	$(PYTHON) flow/layout_image.py $(RESULTS)/6_final.def $(OWN_REPORTS)/units_routed.png --congestion $(REPORTS)/congestion.rpt
	$(PYTHON) flow/gds_image.py $(RESULTS)/6_final.gds $(OWN_REPORTS)/layout_routed.png
	touch $@

final: $(STAMPS)/final.done

# CHECKS
PLACED_DEF = $(OWN_REPORTS)/3_place.def
checks:
	$(PYTHON) scripts/check_floorplan.py $(PLACED_DEF) --config flow/floorplan.mk
	$(PYTHON) scripts/utilization.py $(PLACED_DEF)
	$(PYTHON) scripts/slvt_share.py $(PLACED_DEF)
	$(PYTHON) scripts/slice_bands.py $(PLACED_DEF)
	$(PYTHON) scripts/spare_cells.py $(PLACED_DEF) $(OWN_REPORTS)/spare_cells.txt
	$(PYTHON) scripts/revision_field.py $(PLACED_DEF)

# CI: through global placement, failing on constraint, macro and supply faults
ci-flow: $(STAMPS)/gplace.done
	$(call RUN,ci_checks)
	@! sed -n '/CI-CONSTRAINTS-BEGIN/,/CI-CONSTRAINTS-END/p' $(LOGS)/ci_checks.log | grep -E "(ERROR|WARNING) STA-"
	$(PYTHON) scripts/check_floorplan.py $(OWN_REPORTS)/3_3_place_gp.def --config flow/floorplan.mk --skip-halos
	$(PYTHON) scripts/utilization.py $(OWN_REPORTS)/3_3_place_gp.def
	$(PYTHON) scripts/spare_cells.py $(OWN_REPORTS)/3_3_place_gp.def $(OWN_REPORTS)/spare_cells.txt
	$(PYTHON) scripts/revision_field.py $(OWN_REPORTS)/3_3_place_gp.def

# Scan shift through every chain of the placed design (about 5 minutes, one thread)
scan-shift: $(STAMPS)/place.done
	$(PYTHON) scripts/scan_shift.py --odb $(RESULTS)/3_place.odb

test-checks:
	python3 -m pytest -q tests/test_layout_checks.py

clean:
	rm -rf $(RESULTS) $(LOGS) $(REPORTS) $(WORK)/objects/asap7/bgu/$(VARIANT) $(STAMPS) $(OWN_REPORTS)

FORCE:

include ci.mk
include views.mk
include gls.mk
