# HAND-OFF VIEWS
# make handoff brings both levels to GDS and views first, then collects them. make handoff-collect
# collects what build/ holds now, and its manifest says that the flow was not run before.
HANDOFF := $(BUILD)/handoff/macon_spmv
HANDOFF_WORK := $(BUILD)/handoff/work
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
HANDOFF_ENV = KIT=$(abspath $(KIT)) THREADS=$(HANDOFF_THREADS) ABSTRACT=$(BUILD)/spmv_engine/abstract

handoff_views = $(1)/$(1).gds=$(BUILD)/$(1)/final.gds $(1)/$(1).v=$(BUILD)/$(1)/final.v \
  $(1)/$(1).lef=$(BUILD)/$(1)/views/$(1).lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(1)/$(1)_$(corner).lib=$(BUILD)/$(1)/views/$(1)_$(corner).lib \
    $(1)/$(1)_$(corner).spef=$(BUILD)/$(1)/views/$(1)_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(1)/$(1)_$(mode).sdc=$(HANDOFF_WORK)/$(1)_$(mode).sdc)

define handoff_collect
rm -rf $(HANDOFF) $(HANDOFF).partial $(HANDOFF_WORK) $(BUILD)/handoff/logs
mkdir -p $(HANDOFF_WORK) $(BUILD)/handoff/logs
for block in spmv_slice spmv_engine; do \
  for mode in $(HANDOFF_MODES); do \
    $(HANDOFF_ENV) BLOCK=$$block WORK=$(BUILD)/$$block SIGNOFF_MODE=$$mode OUT=$(HANDOFF_WORK)/$${block}_$$mode.sdc \
      $(OPENROAD) -log $(BUILD)/handoff/logs/sdc_$${block}_$$mode.log scripts/handoff_sdc.tcl || exit 1; \
  done; \
done
$(PYTHON) scripts/handoff_manifest.py $(HANDOFF).partial $(call handoff_views,spmv_slice) \
  $(call handoff_views,spmv_engine) --readme scripts/handoff_README.md $(1)
mv $(HANDOFF).partial $(HANDOFF)
endef

.PHONY: handoff handoff-collect

handoff: slice-final engine-final
	$(call handoff_collect,--flow-current)

handoff-collect:
	$(call handoff_collect)
