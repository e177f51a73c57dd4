export DESIGN_NAME = spmv_engine
export DESIGN_NICKNAME = spmv_engine
export PLATFORM = asap7

export SDC_FILE = $(PROJECT_ROOT)/constraints/spmv_engine.sdc

# SYNTHESIS
# The slices are hardened, so spmv_slice stays a black box and the floorplan reads its abstract.
# The SRAM wrappers among the slice sources still name the kit macros, and reading their Liberty
# is what makes the frontend accept every kit cell as a known black box.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES = spmv_slice
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
export SYNTH_CANONICALIZE_TCL = $(PROJECT_ROOT)/flow/spmv_engine/canonicalize.tcl
