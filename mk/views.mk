# Hand-off views of both levels, gathered from where the flows and sign-off leave them
VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_LEVELS := rtd_slice rtd_top
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift

# Release 1.1 hands off the top edited by its ECO, and both levels' constraints stand alone, one
# file a mode and corner. Release 1.0's views can still be gathered (HANDOFF_RELEASE=1.0). The
# slice's layout is the same in both.
HANDOFF_RELEASE ?= 1.1
ifeq ($(HANDOFF_RELEASE),1.0)
HANDOFF := $(VIEWS_ROOT)/build/handoff_1_0
build_rtd_top := $(VIEWS_ROOT)/build/rtd_top
signoff_rtd_top := $(VIEWS_ROOT)/build/signoff/rtd_top
sdc_rtd_top = $(foreach mode,$(HANDOFF_MODES),$(VIEWS_ROOT)/constraints/rtd_top.$(mode).sdc:rtd_top.$(mode).sdc)
else
HANDOFF := $(VIEWS_ROOT)/build/handoff
build_rtd_top := $(VIEWS_ROOT)/build/rtd_top_eco
signoff_rtd_top := $(VIEWS_ROOT)/build/signoff/rtd_top_eco
sdc_rtd_top = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(VIEWS_ROOT)/build/handoff_sdc/rtd_top.$(mode).$(corner).sdc:rtd_top.$(mode).$(corner).sdc))
endif
build_rtd_slice := $(VIEWS_ROOT)/build/rtd_slice
signoff_rtd_slice := $(VIEWS_ROOT)/build/signoff/rtd_slice
ifeq ($(HANDOFF_RELEASE),1.0)
sdc_rtd_slice = $(foreach mode,$(HANDOFF_MODES),$(VIEWS_ROOT)/constraints/rtd_slice.$(mode).sdc:rtd_slice.$(mode).sdc)
else
sdc_rtd_slice = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
	$(VIEWS_ROOT)/build/handoff_sdc/rtd_slice.$(mode).$(corner).sdc:rtd_slice.$(mode).$(corner).sdc))
endif

# The views of one level, each as SOURCE:NAME in the hand-off folder
level_views = \
	$(build_$(1))/final/$(1).gds:$(1).gds \
	$(build_$(1))/views/$(1).lef:$(1).lef \
	$(foreach corner,$(HANDOFF_CORNERS),$(build_$(1))/views/$(1)_$(corner).lib:$(1)_$(corner).lib) \
	$(build_$(1))/final/$(1).v:$(1).v \
	$(foreach corner,$(HANDOFF_CORNERS),$(signoff_$(1))/parasitics/$(corner).spef:$(1)_$(corner).spef) \
	$(sdc_$(1))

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
	@echo "views: $(words $(HANDOFF_VIEWS)) views of $(HANDOFF_LEVELS), release $(HANDOFF_RELEASE), in $(HANDOFF)"
