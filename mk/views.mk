# Hand-off views of both levels, gathered from where the flows and sign-off leave them
VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_LEVELS := rtd_slice rtd_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Both levels are handed off with their spare cells and spare inventories, and both levels'
# constraints stand alone, one file a mode and corner.
HANDOFF := $(VIEWS_ROOT)/build/handoff
HANDOFF_SDC_FROM := $(VIEWS_ROOT)/build/handoff_sdc
build_rtd_top := $(VIEWS_ROOT)/build/rtd_top_spares
signoff_rtd_top := $(VIEWS_ROOT)/build/signoff/rtd_top_spares
build_rtd_slice := $(VIEWS_ROOT)/build/rtd_slice_spares
signoff_rtd_slice := $(VIEWS_ROOT)/build/signoff/rtd_slice_spares
sdc_level = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(HANDOFF_SDC_FROM)/$(1).$(mode).$(corner).sdc:$(1).$(mode).$(corner).sdc))
sdc_rtd_top = $(call sdc_level,rtd_top)
sdc_rtd_slice = $(call sdc_level,rtd_slice)
spares_rtd_top = $(VIEWS_ROOT)/build/handoff_spares/rtd_top_spares.csv:rtd_top_spares.csv
spares_rtd_slice = $(VIEWS_ROOT)/build/handoff_spares/rtd_slice_spares.csv:rtd_slice_spares.csv

# The views of one level, each as SOURCE:NAME in the hand-off folder
level_views = \
	$(build_$(1))/final/$(1).gds:$(1).gds \
	$(build_$(1))/views/$(1).lef:$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(build_$(1))/views/$(1)_$(corner).lib:$(1)_$(corner).lib) \
	$(build_$(1))/final/$(1).v:$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(signoff_$(1))/parasitics/$(corner).spef:$(1)_$(corner).spef) \
	$(sdc_$(1)) \
	$(spares_$(1))

HANDOFF_VIEWS := $(foreach level,$(HANDOFF_LEVELS),$(addprefix $(level)/,$(call level_views,$(level)))) \
	rtd_top/$(VIEWS_ROOT)/flow/rtd_top/bus_plan.csv:bus_plan.csv

.PHONY: views

# Every view is looked for first, so that one run lists all that is missing. A view more than a
# minute older than its level's final layout was made from an earlier database and is refused.
views:
	@missing=0; \
	for entry in $(HANDOFF_VIEWS); do \
	  source=$${entry#*/}; source=$${source%:*}; \
	  if [ ! -s $$source ]; then echo "views: missing $$source"; missing=$$((missing + 1)); fi; \
	done; \
	for def in $(foreach level,$(HANDOFF_LEVELS),$(build_$(level))/final/$(level).def); do \
	  if [ ! -s $$def ]; then echo "views: missing the final layout $$def"; missing=$$((missing + 1)); fi; \
	done; \
	if [ $$missing -gt 0 ]; then echo "views: FAIL $$missing of $(words $(HANDOFF_VIEWS)) views missing"; exit 1; fi
	@stale=0; \
	for entry in $(HANDOFF_VIEWS); do \
	  level=$${entry%%/*}; source=$${entry#*/}; source=$${source%:*}; \
	  case $$level in rtd_top) def=$(build_rtd_top)/final/rtd_top.def ;; *) def=$(build_rtd_slice)/final/rtd_slice.def ;; esac; \
	  case $$source in */constraints/*|*/flow/*) continue ;; esac; \
	  if [ $$(stat -L -c %Y $$source) -lt $$(( $$(stat -L -c %Y $$def) - 60 )) ]; then \
	    echo "views: $$source is older than $$def"; stale=$$((stale + 1)); fi; \
	done; \
	if [ $$stale -gt 0 ]; then echo "views: FAIL $$stale views older than their level's final layout"; exit 1; fi
	rm -rf $(HANDOFF)
	@for entry in $(HANDOFF_VIEWS); do \
	  level=$${entry%%/*}; source=$${entry#*/}; source=$${source%:*}; name=$${entry##*:}; \
	  mkdir -p $(HANDOFF)/$$level && cp $$source $(HANDOFF)/$$level/$$name || exit 1; \
	done
	cd $(HANDOFF) && sha256sum */* > manifest.sha256
	@echo "views: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_LEVELS) in $(HANDOFF)"
