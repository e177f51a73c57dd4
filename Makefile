FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3
THREADS ?= 8

BUILD := build
KIT := $(BUILD)/kit/asap7
STAMP := $(PYTHON) scripts/stage_stamp.py
OPENROAD := openroad -no_init -exit
FLOW_ENV = KIT=$(abspath $(KIT)) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen

.PHONY: all kit FORCE
.DELETE_ON_ERROR:

all: slice-place

FORCE:

# KIT

kit: $(KIT)/config.mk

$(BUILD)/stamps/kit.stamp: FORCE
	@$(STAMP) $@ $(FLOW_HOME)/platforms/asap7

$(KIT)/config.mk: $(BUILD)/stamps/kit.stamp
	rm -rf $(KIT) $(KIT).partial
	mkdir -p $(dir $(KIT))
	cp -r $(FLOW_HOME)/platforms/asap7 $(KIT).partial
	find $(KIT).partial -name '*256x64*' -print -delete
	grep -rlZ --include='*.mk' --include='*.cfg' --include='*.tcl' --include='*.sdc' 256x64 $(KIT).partial \
	  | xargs -0r sed -i '/256x64/d'
	! grep -rl 256x64 $(KIT).partial
	mv $(KIT).partial $(KIT)

# SLICE

SLICE := $(BUILD)/spmv_slice
SLICE_RTL ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("designs/spmv_slice.json"))["files"])')
SLICE_SETUP := flow/spmv_slice/setup.tcl flow/lib/common.tcl $(BUILD)/stamps/kit.stamp
SLICE_SDC := constraints/spmv_slice.sdc
SLICE_FLOW = $(FLOW_ENV) BLOCK=spmv_slice WORK=$(SLICE)

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 is barred
# because it has no scan twin.
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
SLICE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/spmv_slice/config.mk \
  WORK_HOME=$(abspath $(SLICE))/orfs PLATFORM_DIR=$(abspath $(KIT)) PROJECT_ROOT=$(CURDIR) \
  NUM_CORES=$(THREADS) VERILOG_FILES="$(abspath $(SLICE_RTL))" DONT_USE_CELLS="$(SLICE_DONT_USE)"

.PHONY: slice-synth slice-floorplan slice-global-place slice-place

slice-synth: $(SLICE)/synth.odb
slice-floorplan: $(SLICE)/floorplan.odb
slice-global-place: $(SLICE)/global_place.odb
slice-place: $(SLICE)/place.odb

$(SLICE)/stamps/synth.stamp: $(KIT)/config.mk FORCE
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_SETUP) flow/spmv_slice/config.mk flow/lib/synth.tcl flow/lib/scan.tcl \
	  --value "dont_use=$(SLICE_DONT_USE)"

$(SLICE)/synth.odb: $(SLICE)/stamps/synth.stamp
	rm -rf $(SLICE)/orfs
	mkdir -p $(SLICE)/logs
	$(SLICE_ORFS) do-yosys-canonicalize do-yosys
	$(SLICE_FLOW) NETLIST=$(SLICE)/orfs/results/asap7/spmv_slice/base/1_2_yosys.v \
	  $(OPENROAD) -log $(SLICE)/logs/synth.log flow/lib/synth.tcl

$(SLICE)/stamps/floorplan.stamp: $(SLICE)/synth.odb FORCE
	@$(STAMP) $@ $(SLICE)/synth.v $(SLICE_SETUP) $(SLICE_SDC) flow/spmv_slice/floorplan.tcl flow/spmv_slice/pdn.tcl \
	  flow/lib/floorplan.tcl

$(SLICE)/floorplan.odb: $(SLICE)/stamps/floorplan.stamp
	$(SLICE_FLOW) $(OPENROAD) -log $(SLICE)/logs/floorplan.log flow/spmv_slice/floorplan.tcl

$(SLICE)/stamps/global_place.stamp: $(SLICE)/floorplan.odb FORCE
	@$(STAMP) $@ $(SLICE)/floorplan.def $(SLICE_SETUP) $(SLICE_SDC) flow/lib/global_place.tcl

$(SLICE)/global_place.odb: $(SLICE)/stamps/global_place.stamp
	$(SLICE_FLOW) $(OPENROAD) -log $(SLICE)/logs/global_place.log flow/lib/global_place.tcl

$(SLICE)/stamps/place.stamp: $(SLICE)/global_place.odb FORCE
	@$(STAMP) $@ $(SLICE)/global_place.def $(SLICE_SETUP) $(SLICE_SDC) flow/lib/place.tcl flow/lib/report_timing.tcl

$(SLICE)/place.odb: $(SLICE)/stamps/place.stamp
	$(SLICE_FLOW) $(OPENROAD) -log $(SLICE)/logs/place.log flow/lib/place.tcl
	$(SLICE_FLOW) STAGE=place SIGNOFF_MODE=func $(OPENROAD) -log $(SLICE)/logs/place_func.log flow/lib/report_timing.tcl

# SLICE CHECKS

.PHONY: ci-slice early-slice check-256x64

ci-slice: $(SLICE)/global_place.odb
	$(SLICE_FLOW) STAGE=global_place $(OPENROAD) -log $(SLICE)/logs/ci_checks.log flow/lib/ci_checks.tcl
	$(PYTHON) scripts/check_floorplan.py $(SLICE)/global_place.odb --start $(SLICE)/synth.odb \
	  --setup flow/spmv_slice/setup.tcl
	$(PYTHON) scripts/check_no_256x64.py $(SLICE)

early-slice: $(SLICE)/global_place.odb
	signoff run signoff/spmv_slice.toml --early $(SLICE)/global_place.odb -j $(THREADS)

check-256x64:
	$(PYTHON) scripts/check_no_256x64.py $(SLICE)

include flow/spmv_engine/engine.mk
include signoff.mk

# MODEL, CASES AND CI
.PHONY: cases fourstate ci

cases:
	$(PYTHON) model/gen_cases.py

fourstate:
	tests/fourstate/run.sh

ci:
	bash scripts/ci.sh
