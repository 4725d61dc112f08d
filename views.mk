# HAND-OFF VIEWS
# From the final database by default. VIEW_DB and VIEW_OUT point the views at another database, read only, and
# VIEW_PARASITICS = placement gives early views of a database that is not routed yet.
VIEW_DB ?= $(RESULTS)/6_final.odb
VIEW_GDS ?= $(basename $(VIEW_DB)).gds
VIEW_OUT ?= $(BGU_ROOT)/build/views
VIEW_STAMPS = $(VIEW_OUT)/stamps
VIEW_LOGS = $(VIEW_OUT)/logs
VIEW_FLOW = $(if $(filter $(abspath $(RESULTS)/6_final.odb),$(abspath $(VIEW_DB))),$(STAMPS)/final.done)
VIEW_PARASITICS ?= extract
OPENROAD = openroad -no_init -no_splash -exit

# Liberty of one corner: the LVT and SLVT cell libraries and the macros' own views, which are typical only
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
NLDM = $(PLATFORM_DIR)/lib/NLDM
VIEW_MACROS := $(shell sed -n 's/^MACRO_NAMES = //p' flow/config.mk)
VIEW_CORNERS := slow typical fast
CORNER_TAG_slow := SS
CORNER_TAG_typical := TT
CORNER_TAG_fast := FF
corner_libs = $(foreach vt,L SL,$(NLDM)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
	$(NLDM)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
	$(foreach macro,$(VIEW_MACROS),$(NLDM)/$(macro).lib)

VIEW_FILES = $(addprefix $(VIEW_OUT)/,bgu.gds bgu.lef bgu.v bgu_pg.v bgu_func.sdc bgu_shift.sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_OUT)/bgu_$(corner).lib $(VIEW_OUT)/bgu_$(corner).spef)

.PHONY: views signoff final-def
.NOTINTERMEDIATE: $(VIEW_STAMPS)/timing_%.in $(VIEW_STAMPS)/sdc_%.in
views: $(VIEW_FILES)

$(VIEW_STAMPS)/db.in: $(VIEW_FLOW) FORCE
	@$(STAMP) $@ $(VIEW_DB)

$(VIEW_STAMPS)/gds.in: $(VIEW_FLOW) FORCE
	@$(STAMP) $@ $(VIEW_GDS)

# GDS AND CONSTRAINTS
$(VIEW_OUT)/bgu.gds: $(VIEW_STAMPS)/gds.in
	cp $(VIEW_GDS) $@

# Each mode's constraints are read on the database at SS and written back by the timer, with the port budgets'
# reference pins resolved, so that the chip reads them without the sign-off helper.
# The SPEF is order-only because the slow timing stamp already stands for it in the hash.
$(VIEW_STAMPS)/sdc_%.in: $(VIEW_STAMPS)/db.in $(VIEW_STAMPS)/timing_slow.in FORCE
	@$(STAMP) $@ $(VIEW_STAMPS)/db.in $(VIEW_STAMPS)/timing_slow.in constraints/bgu_$*.sdc /opt/signoff/sdc.tcl \
		flow/views_sdc.tcl -- $(call corner_libs,SS)

$(VIEW_OUT)/bgu_%.sdc: $(VIEW_STAMPS)/sdc_%.in | $(VIEW_OUT)/bgu_slow.spef
	mkdir -p $(VIEW_LOGS)
	env VIEW_DB=$(abspath $(VIEW_DB)) VIEW_SPEF=$(VIEW_OUT)/bgu_slow.spef VIEW_SDC=constraints/bgu_$*.sdc \
		VIEW_SDC_OUT=$@ VIEW_PLATFORM=$(PLATFORM_DIR) VIEW_LIBS="$(call corner_libs,SS)" \
		$(OPENROAD) flow/views_sdc.tcl 2>&1 | tee $(VIEW_LOGS)/sdc_$*.log

# ABSTRACT AND NETLISTS
$(VIEW_STAMPS)/layout.in: $(VIEW_STAMPS)/db.in FORCE
	@$(STAMP) $@ $(VIEW_STAMPS)/db.in flow/views_layout.tcl

$(VIEW_OUT)/bgu.lef $(VIEW_OUT)/bgu.v $(VIEW_OUT)/bgu_pg.v &: $(VIEW_STAMPS)/layout.in
	mkdir -p $(VIEW_LOGS)
	env VIEW_DB=$(abspath $(VIEW_DB)) VIEW_OUT=$(VIEW_OUT) $(OPENROAD) flow/views_layout.tcl 2>&1 | tee $(VIEW_LOGS)/layout.log

# LIBERTY AND SPEF, one corner a session
$(VIEW_STAMPS)/timing_%.in: $(VIEW_STAMPS)/db.in FORCE
	@$(STAMP) $@ $(VIEW_STAMPS)/db.in flow/views_timing.tcl constraints/bgu_views.sdc $(PLATFORM_DIR)/rcx_patterns.rules \
		-- $(VIEW_PARASITICS) $(call corner_libs,$(CORNER_TAG_$*))

$(VIEW_OUT)/bgu_%.lib $(VIEW_OUT)/bgu_%.spef: $(VIEW_STAMPS)/timing_%.in
	mkdir -p $(VIEW_LOGS)
	env VIEW_DB=$(abspath $(VIEW_DB)) VIEW_OUT=$(VIEW_OUT) VIEW_CORNER=$* VIEW_SDC=$(BGU_ROOT)/constraints/bgu_views.sdc \
		VIEW_PLATFORM=$(PLATFORM_DIR) VIEW_PARASITICS=$(VIEW_PARASITICS) VIEW_LIBS="$(call corner_libs,$(CORNER_TAG_$*))" \
		$(OPENROAD) flow/views_timing.tcl 2>&1 | tee $(VIEW_LOGS)/timing_$*.log

# SIGN-OFF
# Every step runs even when an earlier one fails. A step that fails with a row in signoff/pending stays open.
CHECK_DIR = $(BGU_ROOT)/build/own_checks
FINAL_DB = $(RESULTS)/6_final.odb
FINAL_DEF = $(CHECK_DIR)/6_final.def

final-def:
	mkdir -p $(CHECK_DIR)
	env VIEW_DB=$(FINAL_DB) VIEW_DEF=$(FINAL_DEF) $(OPENROAD) flow/views_def.tcl 2>&1 | tee $(CHECK_DIR)/final_def.log

# The steps name make through SUBMAKE, not MAKE, so that make -n lists this recipe instead of running it.
# The views take the final database as the first step left it, so that a failed flow is not run twice.
SUBMAKE = $(MAKE) --no-print-directory
# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the whole sign-off run.
SIGNOFF_FLAGS ?=

signoff:
	$(PYTHON) scripts/signoff_steps.py --logs $(CHECK_DIR)/logs --pending signoff/pending \
		"final=$(SUBMAKE) final" \
		"signoff=signoff run signoff/bgu.toml -D variant=$(VARIANT) $(SIGNOFF_FLAGS) -j 8 --out build/signoff/bgu" \
		"signoff_odd_bumps=signoff run signoff/bgu.toml -D variant=$(VARIANT) -D bumps=odd --only power,ir -j 8 --out build/signoff/bgu_odd_bumps" \
		"signoff_function=signoff run signoff/bgu_function.toml -D variant=$(VARIANT) --only design,bench,gatesim,coverage,mutants -j 8 --out build/signoff/bgu_function" \
		"scan_shift=$(PYTHON) scripts/scan_shift.py --odb $(FINAL_DB) --build $(CHECK_DIR)/scan" \
		"reset_xcheck=$(PYTHON) scripts/reset_xcheck.py --build $(CHECK_DIR)/xcheck" \
		"reset_xcheck_gates=$(PYTHON) scripts/reset_xcheck.py --gates $(RESULTS)/6_final.v --build $(CHECK_DIR)/xcheck_gates" \
		"placed_checks=$(SUBMAKE) checks" \
		"final_def=$(SUBMAKE) final-def" \
		"check_floorplan=$(PYTHON) scripts/check_floorplan.py $(FINAL_DEF) --config flow/floorplan.mk" \
		"utilization=$(PYTHON) scripts/utilization.py $(FINAL_DEF)" \
		"slvt_share=$(PYTHON) scripts/slvt_share.py $(FINAL_DEF)" \
		"slice_bands=$(PYTHON) scripts/slice_bands.py $(FINAL_DEF)" \
		"spare_cells=$(PYTHON) scripts/spare_cells.py $(FINAL_DEF) $(OWN_REPORTS)/spare_cells.txt" \
		"revision_field=$(PYTHON) scripts/revision_field.py $(FINAL_DEF)" \
		"views=$(SUBMAKE) -j3 views VIEW_FLOW=" \
		"views_check=$(SUBMAKE) views-check" \
		"reset_delay_sim=$(SUBMAKE) reset-delay-sim" \
		"reset_ports=$(SUBMAKE) reset-ports"

# VIEW CHECK
# The views are checked as they stand, so that the check never starts the flow. A missing view fails.
.PHONY: views-check
views-check:
	mkdir -p $(VIEW_LOGS)
	$(PYTHON) scripts/check_views.py --views $(VIEW_OUT) --db $(abspath $(VIEW_DB)) --platform $(PLATFORM_DIR) \
		--libs "$(call corner_libs,SS)" --build $(VIEW_OUT)/check 2>&1 | tee $(VIEW_LOGS)/check.log

# RESET AT THE HANDSHAKE OUTPUTS
# Slack at SS from the core reset synchronizer to the four outputs that the interface holds low in reset.
RESET_PORT_SLACK_PS ?= 10
.PHONY: reset-ports
reset-ports:
	mkdir -p $(VIEW_LOGS)
	env BGU_ROOT=$(BGU_ROOT) VIEW_DB=$(abspath $(VIEW_DB)) VIEW_SPEF=$(VIEW_OUT)/bgu_slow.spef VIEW_PLATFORM=$(PLATFORM_DIR) \
		VIEW_LIBS="$(call corner_libs,SS)" RESET_PORT_SLACK_PS=$(RESET_PORT_SLACK_PS) \
		$(OPENROAD) flow/reset_ports.tcl 2>&1 | tee $(VIEW_LOGS)/reset_ports.log
