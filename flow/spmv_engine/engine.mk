# ENGINE

ENGINE := $(BUILD)/spmv_engine
ENGINE_RTL ?= $(shell $(PYTHON) -c 'import json; print(*json.load(open("design.json"))["files"])')
ENGINE_SETUP := flow/spmv_engine/setup.tcl flow/lib/common.tcl constraints/spmv_engine.sdc $(BUILD)/stamps/kit.stamp \
  $(BUILD)/stamps/threads.stamp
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
# The engine is implemented on the routed slice's views. ENGINE_SLICE_VIEWS = placed writes a LEF and
# one Liberty view a corner from the placed slice instead, in one session a corner, which is enough
# for synthesis and the floorplan checks in CI.
ENGINE_SLICE_VIEWS ?= routed
SLICE_VIEW_FILES := $(SLICE)/views/spmv_slice.lef $(foreach corner,SS TT FF,$(SLICE)/views/spmv_slice_$(corner).lib \
  $(SLICE)/views/spmv_slice_$(corner).latency)

ifeq ($(ENGINE_SLICE_VIEWS),routed)
$(ENGINE)/stamps/abstract.stamp: $(SLICE)/views/spmv_slice.lef FORCE
	@$(STAMP) $@ $(SLICE_VIEW_FILES)

$(ENGINE)/abstract/spmv_slice.lef: $(ENGINE)/stamps/abstract.stamp
	rm -rf $(ENGINE)/abstract
	mkdir -p $(ENGINE)/abstract $(ENGINE)/logs
	cp $(SLICE_VIEW_FILES) $(ENGINE)/abstract/
else
$(ENGINE)/stamps/abstract.stamp: $(SLICE)/place.odb FORCE
	@$(STAMP) $@ $(SLICE)/place.odb constraints/spmv_slice.sdc flow/spmv_slice/setup.tcl flow/lib/common.tcl \
	  flow/spmv_engine/abstract.tcl

$(ENGINE)/abstract/spmv_slice.lef: $(ENGINE)/stamps/abstract.stamp
	rm -rf $(ENGINE)/abstract
	mkdir -p $(ENGINE)/abstract $(ENGINE)/logs
	for corner in SS TT FF; do \
	  $(ENGINE_FLOW) SLICE_DB=$(SLICE)/place.odb CORNER=$$corner \
	    $(OPENROAD) -log $(ENGINE)/logs/abstract_$$corner.log flow/spmv_engine/abstract.tcl || exit 1; \
	done
endif

# SYNTHESIS
$(ENGINE)/stamps/synth.stamp: $(KIT)/config.mk $(BUILD)/stamps/threads.stamp FORCE
	@$(STAMP) $@ $(ENGINE_RTL) design.json $(ENGINE_SETUP) flow/spmv_engine/config.mk flow/spmv_engine/canonicalize.tcl \
	  flow/lib/synth.tcl flow/lib/scan.tcl --value "dont_use=$(ENGINE_DONT_USE)"

# Yosys sees the slice as a black box, so only the database, which holds the slice's LEF, waits for
# the slice views.
ENGINE_YOSYS := $(ENGINE)/orfs/results/asap7/spmv_engine/base/1_2_yosys.v

$(ENGINE_YOSYS): $(ENGINE)/stamps/synth.stamp
	rm -rf $(ENGINE)/orfs
	mkdir -p $(ENGINE)/logs
	$(TIMED) --label "spmv_engine yosys" $(ENGINE_ORFS) do-yosys-canonicalize do-yosys

$(ENGINE)/synth.odb: $(ENGINE_YOSYS) $(ENGINE)/abstract/spmv_slice.lef
	$(ENGINE_FLOW) NETLIST=$(ENGINE_YOSYS) $(OPENROAD) -log $(ENGINE)/logs/synth.log flow/lib/synth.tcl

# FLOORPLAN, GRID AND PLACEMENT
# Stages that repair timing read the slice's Liberty views too.
ENGINE_SLICE_LIBS = $(foreach corner,SS TT FF,$(ENGINE)/abstract/spmv_slice_$(corner).lib)

$(ENGINE)/stamps/floorplan.stamp: $(ENGINE)/synth.odb FORCE
	@$(STAMP) $@ $(ENGINE)/synth.v $(ENGINE)/abstract/spmv_slice.lef $(ENGINE_SETUP) flow/spmv_engine/floorplan.tcl \
	  flow/lib/floorplan.tcl

$(ENGINE)/floorplan.odb: $(ENGINE)/stamps/floorplan.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/floorplan.log flow/spmv_engine/floorplan.tcl

$(ENGINE)/stamps/pdn.stamp: $(ENGINE)/floorplan.odb FORCE
	@$(STAMP) $@ $(ENGINE)/floorplan.odb $(ENGINE_SETUP) flow/spmv_engine/pdn.tcl

$(ENGINE)/pdn.odb: $(ENGINE)/stamps/pdn.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/pdn.log flow/spmv_engine/pdn.tcl

$(ENGINE)/stamps/place.stamp: $(ENGINE)/pdn.odb FORCE
	@$(STAMP) $@ $(ENGINE)/pdn.odb $(ENGINE_SLICE_LIBS) $(ENGINE_SETUP) flow/spmv_engine/place.tcl flow/lib/report_timing.tcl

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

# ENGINE BACK END
.PHONY: engine-scan engine-clock engine-route engine-gds engine-views engine-final engine-signoff

engine-scan: $(ENGINE)/scan.odb
engine-clock: $(ENGINE)/clock.odb
engine-route: $(ENGINE)/final.odb
engine-gds: $(ENGINE)/final.gds
engine-views: $(ENGINE)/views/spmv_engine.lef
engine-final: engine-gds engine-views

$(ENGINE)/stamps/scan.stamp: $(ENGINE)/place.odb FORCE
	@$(STAMP) $@ $(ENGINE)/place.def $(ENGINE_SLICE_LIBS) $(ENGINE_SETUP) flow/spmv_engine/scan.tcl flow/lib/scan_chains.tcl \
	  flow/lib/enable_tree.tcl

$(ENGINE)/scan.odb: $(ENGINE)/stamps/scan.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/scan.log flow/spmv_engine/scan.tcl

$(ENGINE)/stamps/clock.stamp: $(ENGINE)/scan.odb FORCE
	@$(STAMP) $@ $(ENGINE)/scan.def $(ENGINE)/abstract/spmv_slice_SS.latency $(ENGINE_SLICE_LIBS) $(ENGINE_SETUP) \
	  flow/spmv_engine/clock.tcl flow/lib/corners.tcl flow/lib/clock_arrivals.tcl flow/spmv_engine/hold.tcl

# Hold is repaired in a session of its own, with the fast corner alone (see flow/spmv_engine/hold.tcl).
$(ENGINE)/clock.odb: $(ENGINE)/stamps/clock.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/clock.log flow/spmv_engine/clock.tcl
	$(ENGINE_FLOW) HOLD_STAGE=clock $(OPENROAD) -log $(ENGINE)/logs/clock_hold.log flow/spmv_engine/hold.tcl

$(ENGINE)/stamps/route.stamp: $(ENGINE)/clock.odb FORCE
	@$(STAMP) $@ $(ENGINE)/clock.def $(ENGINE_SLICE_LIBS) $(ENGINE_SETUP) flow/spmv_engine/route.tcl flow/lib/corners.tcl

# As for the slice, routing writes routed.* and the ECO stage writes final.* from it.
$(ENGINE)/routed.odb: $(ENGINE)/stamps/route.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/route.log flow/spmv_engine/route.tcl
	for ext in odb def v; do mv $(ENGINE)/final.$$ext $(ENGINE)/routed.$$ext || exit 1; done

# Detailed routing's last markers are mended on the routing before fill (route_fix.tcl), into repaired.*.
$(ENGINE)/stamps/route_fix.stamp: $(ENGINE)/routed.odb FORCE
	@$(STAMP) $@ $(ENGINE)/routed.def $(ENGINE)/reports/route_drc.rpt $(ENGINE_SETUP) flow/spmv_engine/route_fix.tcl

$(ENGINE)/repaired.odb: $(ENGINE)/stamps/route_fix.stamp
	$(ENGINE_FLOW) $(OPENROAD) -log $(ENGINE)/logs/route_fix.log flow/spmv_engine/route_fix.tcl

# Input ports' hold paths get delay cells, and nets over the slew limit a buffer at their driver, by ECO
# on the routed database (hold_fix.tcl), into hold_fixed.*.
$(ENGINE)/stamps/hold_fix.stamp: $(ENGINE)/repaired.odb FORCE
	@$(STAMP) $@ $(ENGINE)/repaired.def $(ENGINE_SLICE_LIBS) $(ENGINE_SETUP) flow/spmv_engine/hold_fix.tcl \
	  flow/lib/corners.tcl

$(ENGINE)/hold_fixed.odb: $(ENGINE)/stamps/hold_fix.stamp
	$(ENGINE_FLOW) HOLD_FIX_STEP=choose $(OPENROAD) -log $(ENGINE)/logs/hold_fix_choose.log flow/spmv_engine/hold_fix.tcl
	$(ENGINE_FLOW) HOLD_FIX_STEP=apply $(OPENROAD) -log $(ENGINE)/logs/hold_fix_apply.log flow/spmv_engine/hold_fix.tcl

$(ENGINE)/stamps/eco.stamp: $(ENGINE)/hold_fixed.odb FORCE
	@$(STAMP) $@ $(ENGINE)/hold_fixed.def $(ENGINE_SLICE_LIBS) $(ENGINE_SETUP) flow/lib/eco.tcl

$(ENGINE)/final.odb: $(ENGINE)/stamps/eco.stamp
	$(ENGINE_FLOW) ECO_INPUT=hold_fixed ECO_STEP=choose $(OPENROAD) -log $(ENGINE)/logs/eco_choose.log flow/lib/eco.tcl
	$(ENGINE_FLOW) ECO_INPUT=hold_fixed ECO_STEP=apply $(OPENROAD) -log $(ENGINE)/logs/eco_apply.log flow/lib/eco.tcl

# The slices come into the GDS from the slice's own layout.
ENGINE_GDS_LEFS := $(KIT)/lef/asap7_tech_1x_201209.lef $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $(KIT)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(ENGINE)/abstract/spmv_slice.lef
ENGINE_GDS_CELLS := $(abspath $(KIT)/gds/asap7sc7p5t_28_L_220121a.gds $(KIT)/gds/asap7sc7p5t_28_SL_220121a.gds \
  $(SLICE)/final.gds)

$(ENGINE)/stamps/gds.stamp: $(ENGINE)/final.odb FORCE
	@$(STAMP) $@ $(ENGINE)/final.def $(ENGINE_GDS_LEFS) $(ENGINE_GDS_CELLS) $(KIT)/KLayout/asap7.lyt

$(ENGINE)/final.gds: $(ENGINE)/stamps/gds.stamp
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT)/KLayout/asap7.lyt \
	  --output $(ENGINE)/klayout.lyt --lef-files $(ENGINE_GDS_LEFS) --reference-dir $(ENGINE)
	GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen $(TIMED) --label "spmv_engine gds" klayout -zz -rd design_name=spmv_engine \
	  -rd in_def=$(abspath $(ENGINE))/final.def -rd in_files="$(ENGINE_GDS_CELLS)" -rd seal_file= \
	  -rd out_file=$(abspath $@) -rd tech_file=$(abspath $(ENGINE))/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py > $(ENGINE)/logs/gds.log 2>&1 || (tail -20 $(ENGINE)/logs/gds.log; exit 1)
	$(PYTHON) scripts/check_no_256x64.py $(ENGINE)

# One session a corner, as for the slice.
$(ENGINE)/stamps/views.stamp: $(ENGINE)/final.odb FORCE
	@$(STAMP) $@ $(ENGINE)/final.def $(ENGINE)/abstract/spmv_slice.lef $(ENGINE_SETUP) flow/spmv_engine/views.tcl \
	  flow/lib/view_limits.tcl

$(ENGINE)/views/spmv_engine.lef: $(ENGINE)/stamps/views.stamp
	for corner in SS TT FF; do \
	  $(ENGINE_FLOW) CORNER=$$corner $(OPENROAD) -log $(ENGINE)/logs/views_$$corner.log flow/spmv_engine/views.tcl || exit 1; \
	done

engine-signoff: $(ENGINE)/final.gds
	$(TIMED) --label "spmv_engine signoff" signoff run signoff/spmv_engine.toml -j $(SIGNOFF_JOBS) --record \
	  --out $(BUILD)/signoff/spmv_engine
