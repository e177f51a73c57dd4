# ENGINE

ENGINE := $(BUILD)/spmv_engine
ENGINE_THREADS ?= 4
ENGINE_RTL ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
ENGINE_SETUP := flow/spmv_engine/setup.tcl flow/lib/common.tcl constraints/spmv_engine.sdc $(BUILD)/stamps/kit.stamp
ENGINE_FLOW = KIT=$(abspath $(KIT)) THREADS=$(ENGINE_THREADS) QT_QPA_PLATFORM=offscreen BLOCK=spmv_engine \
  WORK=$(ENGINE) ABSTRACT=$(ENGINE)/abstract

ENGINE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
ENGINE_ORFS = $(MAKE) -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/spmv_engine/config.mk \
  WORK_HOME=$(abspath $(ENGINE))/orfs PLATFORM_DIR=$(abspath $(KIT)) PROJECT_ROOT=$(CURDIR) \
  NUM_CORES=$(ENGINE_THREADS) VERILOG_FILES="$(abspath $(ENGINE_RTL))" DONT_USE_CELLS="$(ENGINE_DONT_USE)"

.PHONY: engine-abstract engine-synth engine-floorplan engine-pdn engine-place engine-ir engine-early

engine-abstract: $(ENGINE)/abstract/spmv_slice.lef
engine-synth: $(ENGINE)/synth.odb
engine-floorplan: $(ENGINE)/floorplan.odb
engine-pdn: $(ENGINE)/pdn.odb
engine-place: $(ENGINE)/place.odb

# SLICE ABSTRACT
# The engine sees each slice through a LEF and one Liberty view a corner, written from the placed
# slice in one session a corner.
$(ENGINE)/stamps/abstract.stamp: $(SLICE)/place.odb FORCE
	@$(STAMP) $@ $(SLICE)/place.odb constraints/spmv_slice.sdc flow/spmv_slice/setup.tcl flow/lib/common.tcl \
	  flow/spmv_engine/abstract.tcl

$(ENGINE)/abstract/spmv_slice.lef: $(ENGINE)/stamps/abstract.stamp
	mkdir -p $(ENGINE)/abstract $(ENGINE)/logs
	for corner in SS TT FF; do \
	  $(ENGINE_FLOW) SLICE_DB=$(SLICE)/place.odb CORNER=$$corner \
	    $(OPENROAD) -log $(ENGINE)/logs/abstract_$$corner.log flow/spmv_engine/abstract.tcl || exit 1; \
	done

# SYNTHESIS
$(ENGINE)/stamps/synth.stamp: $(KIT)/config.mk FORCE
	@$(STAMP) $@ $(ENGINE_RTL) design.json $(ENGINE_SETUP) flow/spmv_engine/config.mk flow/spmv_engine/canonicalize.tcl \
	  flow/lib/synth.tcl flow/lib/scan.tcl --value "dont_use=$(ENGINE_DONT_USE)"

$(ENGINE)/synth.odb: $(ENGINE)/stamps/synth.stamp $(ENGINE)/abstract/spmv_slice.lef
	rm -rf $(ENGINE)/orfs
	mkdir -p $(ENGINE)/logs
	$(ENGINE_ORFS) do-yosys-canonicalize do-yosys
	$(ENGINE_FLOW) NETLIST=$(ENGINE)/orfs/results/asap7/spmv_engine/base/1_2_yosys.v \
	  $(OPENROAD) -log $(ENGINE)/logs/synth.log flow/lib/synth.tcl

# FLOORPLAN, GRID AND PLACEMENT
$(ENGINE)/stamps/floorplan.stamp: $(ENGINE)/synth.odb FORCE
	@$(STAMP) $@ $(ENGINE)/synth.v $(ENGINE)/abstract $(ENGINE_SETUP) flow/spmv_engine/floorplan.tcl \
	  flow/lib/floorplan.tcl

$(ENGINE)/floorplan.odb: $(ENGINE)/stamps/floorplan.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/floorplan.log flow/spmv_engine/floorplan.tcl

$(ENGINE)/stamps/pdn.stamp: $(ENGINE)/floorplan.odb FORCE
	@$(STAMP) $@ $(ENGINE)/floorplan.odb $(ENGINE_SETUP) flow/spmv_engine/pdn.tcl

$(ENGINE)/pdn.odb: $(ENGINE)/stamps/pdn.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/pdn.log flow/spmv_engine/pdn.tcl

$(ENGINE)/stamps/place.stamp: $(ENGINE)/pdn.odb FORCE
	@$(STAMP) $@ $(ENGINE)/pdn.odb $(ENGINE_SETUP) flow/spmv_engine/place.tcl flow/lib/report_timing.tcl

$(ENGINE)/place.odb: $(ENGINE)/stamps/place.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/place.log flow/spmv_engine/place.tcl
	for mode in func shift; do \
	  $(ENGINE_FLOW) STAGE=place SIGNOFF_MODE=$$mode \
	    $(OPENROAD) -log $(ENGINE)/logs/place_$$mode.log flow/lib/report_timing.tcl || exit 1; \
	done

# GRID DROP
engine-ir: $(ENGINE)/place.odb
	$(ENGINE_FLOW) STAGE=place $(OPENROAD) -log $(ENGINE)/logs/ir.log flow/spmv_engine/ir.tcl

# EARLY SIGN-OFF
engine-early: $(ENGINE)/place.odb
	signoff run signoff/spmv_engine.toml -j $(ENGINE_THREADS) --early $(ENGINE)/place.odb --out $(ENGINE)/early
