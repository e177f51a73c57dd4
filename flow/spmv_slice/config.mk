export DESIGN_NAME = spmv_slice
export DESIGN_NICKNAME = spmv_slice
export PLATFORM = asap7

export SDC_FILE = $(PROJECT_ROOT)/constraints/spmv_slice.sdc

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 943
