# SIGN-OFF SCRIPTS
CHECKS := $(BUILD)/signoff_scripts
CHECK_STAGE ?= place
CHECK_JOBS ?= 2

# With CHECK_STAGE=final the scripts read the netlists and parasitics that a whole signoff run leaves
# under build/signoff. Before that, netlists and placement estimates are written from the stage's
# databases.
ifeq ($(CHECK_STAGE),final)
CHECK_SLICE_DB ?= $(BUILD)/spmv_slice/final.odb
CHECK_ENGINE_DB ?= $(BUILD)/spmv_engine/final.odb
CHECK_SLICE_NETLIST ?= $(BUILD)/signoff/spmv_slice/layout/final.v
CHECK_ENGINE_NETLIST ?= $(BUILD)/signoff/spmv_engine/layout/final.v
CHECK_SLICE_SPEF ?= $(BUILD)/signoff/spmv_slice/parasitics/{corner}.spef
CHECK_ENGINE_SPEF ?= $(BUILD)/signoff/spmv_engine/parasitics/{corner}.spef
else
CHECK_SLICE_DB ?= $(BUILD)/spmv_slice/$(CHECK_STAGE).odb
CHECK_ENGINE_DB ?= $(BUILD)/spmv_engine/$(CHECK_STAGE).odb
CHECK_SLICE_NETLIST ?= $(CHECKS)/views/spmv_slice/spmv_slice.v
CHECK_ENGINE_NETLIST ?= $(CHECKS)/views/spmv_engine/spmv_engine.v
CHECK_SLICE_SPEF ?= $(CHECKS)/views/spmv_slice/spmv_slice.spef
CHECK_ENGINE_SPEF ?= $(CHECKS)/views/spmv_engine/spmv_engine.spef
endif
CHECK_SLICE_LIB ?= $(BUILD)/spmv_engine/abstract/spmv_slice_{corner}.lib

CHECK_VIEWS = KIT=$(abspath $(KIT)) WORK=$(CHECKS) THREADS=1 ABSTRACT=$(BUILD)/spmv_engine/abstract

SIGNOFF_SCRIPT_TARGETS := check-flat-timing check-engine-floorplan check-slice-floorplan check-vt-mix \
  check-scan-slice check-scan-engine check-clock-slew check-no-256x64 check-fourstate

.PHONY: signoff signoff-scripts $(SIGNOFF_SCRIPT_TARGETS)

# WHOLE SIGN-OFF
# Both levels to GDS and views, the signoff command on each, then the project's own scripts on the
# final netlists. The slice's run goes beside the engine's flow, on the cores that the flow leaves
# free, and the engine's run waits for it, because its levels check reads the slice's run. Every
# part runs even after another has failed, and the target fails if any did.
SLICE_SIGNOFF_JOBS := 3
ENGINE_SIGNOFF_JOBS := 13

signoff:
	@failed=""; \
	if ! $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory slice-final; then \
	  echo "signoff: FAIL: slice-flow (nothing else was run)"; exit 1; \
	fi; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory slice-signoff SIGNOFF_JOBS=$(SLICE_SIGNOFF_JOBS) \
	  > $(BUILD)/slice_signoff.log 2>&1 & slice_run=$$!; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory engine-final || failed="$$failed engine-flow"; \
	wait $$slice_run || failed="$$failed slice-signoff"; \
	tail -n 40 $(BUILD)/slice_signoff.log; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory engine-signoff SIGNOFF_JOBS=$(ENGINE_SIGNOFF_JOBS) \
	  || failed="$$failed engine-signoff"; \
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory signoff-scripts CHECK_STAGE=final CHECK_JOBS=4 \
	  || failed="$$failed signoff-scripts"; \
	if [ -n "$$failed" ]; then echo "signoff: FAIL:$$failed"; exit 1; fi; \
	echo "signoff: every level signed off and every script passed"

# Every check runs even after one has failed, and the target fails if any did.
signoff-scripts:
	@failed=""; \
	for target in $(SIGNOFF_SCRIPT_TARGETS); do \
	  $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "signoff-scripts: FAIL:$$failed"; exit 1; fi; \
	echo "signoff-scripts: PASS"

# PLACED VIEWS
# The databases are not prerequisites, because their rules would start the flow. The views are
# rewritten when their database is newer or another one is named.
define placed_views
@test -f $(2) || { echo "signoff-scripts: $(2) does not exist"; exit 1; }
@if [ ! -f $@ ] || [ $(2) -nt $@ ] || [ scripts/write_placed_views.tcl -nt $@ ] || \
    [ "$$(cat $(@D)/source 2>/dev/null)" != "$(2)" ]; then \
  mkdir -p $(CHECKS)/logs && \
  $(CHECK_VIEWS) BLOCK=$(1) DB=$(2) VIEWS=$(@D) \
    $(OPENROAD) -log $(CHECKS)/logs/views_$(1).log scripts/write_placed_views.tcl && \
  echo $(2) > $(@D)/source; \
fi
endef

$(CHECKS)/views/spmv_slice/spmv_slice.v: FORCE
	$(call placed_views,spmv_slice,$(CHECK_SLICE_DB))

$(CHECKS)/views/spmv_engine/spmv_engine.v: FORCE
	$(call placed_views,spmv_engine,$(CHECK_ENGINE_DB))

CHECK_NETLISTS := $(filter $(CHECKS)/%,$(CHECK_SLICE_NETLIST) $(CHECK_ENGINE_NETLIST))

# TIMING
check-flat-timing: $(CHECK_NETLISTS)
	$(PYTHON) scripts/flat_timing.py --slice-netlist $(CHECK_SLICE_NETLIST) --engine-netlist $(CHECK_ENGINE_NETLIST) \
	  --slice-spef $(CHECK_SLICE_SPEF) --engine-spef $(CHECK_ENGINE_SPEF) --kit $(KIT) \
	  --out $(CHECKS)/flat_timing --jobs $(CHECK_JOBS)

# Clock arrival figures of doc/integration.rst (early and late, every corner, lite_clk_out); judges nothing.
.PHONY: integration-clocks
integration-clocks: $(CHECK_NETLISTS)
	$(PYTHON) scripts/integration_clocks.py --slice-netlist $(CHECK_SLICE_NETLIST) --engine-netlist $(CHECK_ENGINE_NETLIST) \
	  --slice-spef $(CHECK_SLICE_SPEF) --engine-spef $(CHECK_ENGINE_SPEF) --kit $(KIT) \
	  --out $(CHECKS)/integration_clocks --jobs $(CHECK_JOBS)

check-clock-slew: $(CHECK_NETLISTS)
	$(PYTHON) scripts/clock_slew.py --top spmv_slice --netlist $(CHECK_SLICE_NETLIST) --spef $(CHECK_SLICE_SPEF) \
	  --sdc constraints/spmv_slice.sdc --kit $(KIT) --out $(CHECKS)/clock_slew/spmv_slice --jobs $(CHECK_JOBS)
	$(PYTHON) scripts/clock_slew.py --top spmv_engine --netlist $(CHECK_ENGINE_NETLIST) --spef $(CHECK_ENGINE_SPEF) \
	  --block-lib $(CHECK_SLICE_LIB) --sdc constraints/spmv_engine.sdc --kit $(KIT) \
	  --out $(CHECKS)/clock_slew/spmv_engine --jobs $(CHECK_JOBS)

# FLOORPLAN AND CELLS
check-engine-floorplan:
	$(PYTHON) scripts/check_engine_floorplan.py $(CHECK_ENGINE_DB) --slice $(CHECK_SLICE_DB)

check-slice-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(CHECK_SLICE_DB) --start $(BUILD)/spmv_slice/synth.odb \
	  --setup flow/spmv_slice/setup.tcl

check-vt-mix: $(CHECK_NETLISTS)
	$(PYTHON) scripts/check_vt_mix.py --slice $(CHECK_SLICE_NETLIST) --engine $(CHECK_ENGINE_NETLIST)

check-no-256x64: $(CHECK_NETLISTS)
	$(PYTHON) scripts/check_no_256x64.py $(BUILD)/spmv_slice $(BUILD)/spmv_engine $(CHECK_SLICE_NETLIST) \
	  $(CHECK_ENGINE_NETLIST)

# SIMULATION
check-scan-slice: $(CHECK_NETLISTS)
	KIT=$(KIT) SCAN_OUT=$(CHECKS)/scan/spmv_slice SCAN_THREADS=$(CHECK_JOBS) \
	  tests/scan/run.sh spmv_slice $(CHECK_SLICE_NETLIST)

check-scan-engine: $(CHECK_NETLISTS)
	KIT=$(KIT) SCAN_OUT=$(CHECKS)/scan/spmv_engine SCAN_THREADS=$(CHECK_JOBS) \
	  tests/scan/run.sh spmv_engine $(CHECK_SLICE_NETLIST) $(CHECK_ENGINE_NETLIST)

check-fourstate:
	tests/fourstate/run.sh
