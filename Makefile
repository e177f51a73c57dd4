FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# THREADS
# Every stage of a level runs at one pinned count, because detailed routing and repair give another
# layout at another count. The count is part of every stage's stamp.
override THREADS := 12
override ENGINE_THREADS := 12

BUILD := build
KIT := $(BUILD)/kit/asap7
STAMP := $(PYTHON) scripts/stage_stamp.py
TIMED := scripts/timed.sh
OPENROAD := $(TIMED) openroad -no_init -exit
FLOW_ENV = KIT=$(abspath $(KIT)) THREADS=$(THREADS) QT_QPA_PLATFORM=offscreen

.PHONY: all kit FORCE
.DELETE_ON_ERROR:

all: slice-place

FORCE:

# KIT

kit: $(KIT)/config.mk

$(BUILD)/stamps/kit.stamp: FORCE
	@$(STAMP) $@ $(FLOW_HOME)/platforms/asap7

$(BUILD)/stamps/threads.stamp: FORCE
	@$(STAMP) $@ --value "slice=$(THREADS) engine=$(ENGINE_THREADS)"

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
SLICE_SETUP := flow/spmv_slice/setup.tcl flow/lib/common.tcl $(BUILD)/stamps/kit.stamp $(BUILD)/stamps/threads.stamp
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

$(SLICE)/stamps/synth.stamp: $(KIT)/config.mk $(BUILD)/stamps/threads.stamp FORCE
	@$(STAMP) $@ $(SLICE_RTL) $(SLICE_SETUP) flow/spmv_slice/config.mk flow/lib/synth.tcl flow/lib/scan.tcl \
	  --value "dont_use=$(SLICE_DONT_USE)"

$(SLICE)/synth.odb: $(SLICE)/stamps/synth.stamp
	rm -rf $(SLICE)/orfs
	mkdir -p $(SLICE)/logs
	$(TIMED) --label "spmv_slice yosys" $(SLICE_ORFS) do-yosys-canonicalize do-yosys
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

# SLICE BACK END

.PHONY: slice-scan slice-clock slice-route slice-gds slice-views slice-final slice-signoff

slice-scan: $(SLICE)/scan.odb
slice-clock: $(SLICE)/clock.odb
slice-route: $(SLICE)/final.odb
slice-gds: $(SLICE)/final.gds
slice-views: $(SLICE)/views/spmv_slice.lef
slice-final: slice-gds slice-views

$(SLICE)/stamps/scan.stamp: $(SLICE)/place.odb FORCE
	@$(STAMP) $@ $(SLICE)/place.def $(SLICE_SETUP) $(SLICE_SDC) flow/spmv_slice/scan.tcl flow/lib/scan_chains.tcl \
	  flow/lib/enable_tree.tcl

$(SLICE)/scan.odb: $(SLICE)/stamps/scan.stamp
	$(SLICE_FLOW) $(OPENROAD) -log $(SLICE)/logs/scan.log flow/spmv_slice/scan.tcl

$(SLICE)/stamps/clock.stamp: $(SLICE)/scan.odb FORCE
	@$(STAMP) $@ $(SLICE)/scan.def $(SLICE_SETUP) $(SLICE_SDC) flow/spmv_slice/clock.tcl flow/lib/corners.tcl

$(SLICE)/clock.odb: $(SLICE)/stamps/clock.stamp
	$(SLICE_FLOW) $(OPENROAD) -log $(SLICE)/logs/clock.log flow/spmv_slice/clock.tcl

$(SLICE)/stamps/route.stamp: $(SLICE)/clock.odb FORCE
	@$(STAMP) $@ $(SLICE)/clock.def $(SLICE_SETUP) $(SLICE_SDC) flow/spmv_slice/route.tcl flow/lib/corners.tcl

# The routed database goes to routed.*, and the ECO stage writes final.* from it.
$(SLICE)/routed.odb: $(SLICE)/stamps/route.stamp
	$(SLICE_FLOW) $(OPENROAD) -log $(SLICE)/logs/route.log flow/spmv_slice/route.tcl
	for ext in odb def v; do mv $(SLICE)/final.$$ext $(SLICE)/routed.$$ext || exit 1; done

$(SLICE)/stamps/eco.stamp: $(SLICE)/routed.odb FORCE
	@$(STAMP) $@ $(SLICE)/routed.def $(SLICE_SETUP) $(SLICE_SDC) flow/lib/eco.tcl

$(SLICE)/final.odb: $(SLICE)/stamps/eco.stamp
	$(SLICE_FLOW) ECO_STEP=choose $(OPENROAD) -log $(SLICE)/logs/eco_choose.log flow/lib/eco.tcl
	$(SLICE_FLOW) ECO_STEP=apply $(OPENROAD) -log $(SLICE)/logs/eco_apply.log flow/lib/eco.tcl

# The GDS keeps the standard cells as instances of the kit's layouts. The SRAMs have no layout
# and stay empty. The LEF paths in the layer technology count from the DEF's folder.
SLICE_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(KIT)/lef/fakeram7_256x32.lef $(KIT)/lef/fakeram7_128x64.lef
SLICE_GDS_CELLS := $(abspath $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds)

$(SLICE)/stamps/gds.stamp: $(SLICE)/final.odb FORCE
	@$(STAMP) $@ $(SLICE)/final.def $(SLICE_GDS_LEFS) $(SLICE_GDS_CELLS) $(KIT)/KLayout/asap7.lyt

$(SLICE)/final.gds: $(SLICE)/stamps/gds.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(SLICE)/klayout.lyt --lef-files $(SLICE_GDS_LEFS) --reference-dir $(SLICE)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen $(TIMED) --label "spmv_slice gds" klayout -zz -rd design_name=spmv_slice \
	  -rd in_def=$(abspath $(SLICE))/final.def -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(SLICE))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(SLICE)/logs/gds.log 2>&1 || (tail -20 $(SLICE)/logs/gds.log; exit 1)
	$(PYTHON) scripts/check_no_256x64.py $(SLICE)

# One session a corner, because with several corners loaded every view gets the slow clock-to-output.
$(SLICE)/stamps/views.stamp: $(SLICE)/final.odb FORCE
	@$(STAMP) $@ $(SLICE)/final.def $(SLICE_SETUP) $(SLICE_SDC) flow/spmv_slice/views.tcl flow/lib/clock_arrivals.tcl \
	  flow/lib/view_limits.tcl

$(SLICE)/views/spmv_slice.lef: $(SLICE)/stamps/views.stamp
	for corner in SS TT FF; do \
	  $(SLICE_FLOW) CORNER=$$corner $(OPENROAD) -log $(SLICE)/logs/views_$$corner.log flow/spmv_slice/views.tcl || exit 1; \
	done

# A whole run writes its figures to runs/signoff.csv (--record), which a release run then compares.
SIGNOFF_JOBS ?= 4

slice-signoff: $(SLICE)/final.gds
	$(TIMED) --label "spmv_slice signoff" signoff run signoff/spmv_slice.toml -j $(SIGNOFF_JOBS) --record \
	  --out $(BUILD)/signoff/spmv_slice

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
include handoff.mk

# LAYOUT PICTURES
# The routed pictures in runs/ are rendered from each level's final database and cut to 256 colours
# at 1,400 pixels wide with ImageMagick's convert.
.PHONY: pictures
PICTURE_LEVELS ?= spmv_slice:0.1 spmv_engine:0.25
pictures:
	for level in $(PICTURE_LEVELS); do \
	  block=$${level%%:*}; \
	  DB=$(BUILD)/$$block/final.odb PNG=$(BUILD)/$$block/final_picture.png RESOLUTION=$${level#*:} \
	    QT_QPA_PLATFORM=offscreen $(OPENROAD) -log $(BUILD)/$$block/logs/picture.log scripts/layout_picture.tcl || exit 1; \
	  convert $(BUILD)/$$block/final_picture.png -resize 1400x -colors 256 PNG8:runs/$${block}_final.png || exit 1; \
	done

# CELLS BY UNIT
# The flow's synthesis is flat, so a second synthesis keeps the hierarchy to count each unit's cells.
.PHONY: unit-cells
unit-cells: $(KIT)/config.mk
	FLOW_HOME=$(FLOW_HOME) KIT=$(KIT) WORK=$(BUILD)/unit_cells DONT_USE="$(SLICE_DONT_USE)" \
	  scripts/unit_cells.sh spmv_slice spmv_engine

# MODEL, CASES AND CI
.PHONY: cases fourstate ci

cases:
	$(PYTHON) model/gen_cases.py

fourstate:
	tests/fourstate/run.sh

ci:
	bash scripts/ci.sh
