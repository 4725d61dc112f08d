# DESIGN
export PLATFORM = asap7
export DESIGN_NAME = bgu
export DESIGN_NICKNAME = bgu
export VERILOG_FILES = $(BGU_VERILOG)
export SDC_FILE = $(BGU_ROOT)/flow/bgu_flow.sdc

# MACROS
MACRO_NAMES = fakeram7_128x64 fakeregfile_128x64 fakeram_256x128
export ADDITIONAL_LEFS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
# Synthesis maps at the slow corner, and repair sees slow and fast together.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT
export SKIP_REPORT_METRICS = 1

include $(BGU_ROOT)/flow/synth.mk
include $(BGU_ROOT)/flow/floorplan.mk
include $(BGU_ROOT)/flow/place.mk
include $(BGU_ROOT)/flow/cts.mk
include $(BGU_ROOT)/flow/route.mk
