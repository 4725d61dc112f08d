# GATE-LEVEL SIMULATION WITH DELAYS
# The reset promise at the four handshake outputs, simulated on the final netlist with SDF that the timer writes
# from the final database and the extracted parasitics of the views, at SS and at FF. Like the other checks on the
# final database it never starts the flow or the views, so a missing netlist, database or SPEF fails.
GLS_OUT ?= $(BGU_ROOT)/build/gls
GLS_NETLIST ?= $(RESULTS)/6_final.v
GLS_DB ?= $(abspath $(VIEW_DB))
GLS_OFFSETS ?= 32
GLS_PULSES ?= 0 300
GLS_JOBS ?= 6

gls_run = $(PYTHON) scripts/reset_delay_sim.py --corner $(1) --netlist $(GLS_NETLIST) --db $(GLS_DB) \
	--spef $(VIEW_OUT)/bgu_$(1).spef --platform $(PLATFORM_DIR) --libs "$(call corner_libs,$(CORNER_TAG_$(1)))" \
	--offsets $(GLS_OFFSETS) --pulses $(GLS_PULSES) --jobs $(GLS_JOBS) --build $(GLS_OUT)/$(1)

# Both corners run even when the first fails
.PHONY: reset-delay-sim
reset-delay-sim:
	mkdir -p $(GLS_OUT)
	status=0; \
	$(call gls_run,slow) 2>&1 | tee $(GLS_OUT)/slow.log || status=1; \
	$(call gls_run,fast) 2>&1 | tee $(GLS_OUT)/fast.log || status=1; \
	exit $$status
