# The top's hand-off SDC, one a mode and corner, standing alone: the committed SDC with the port
# budgets' reference resolved to pins on a sign-off database, then timed against the committed
# SDC port by port. Each step of each mode and corner is an sta session of its own; the six
# modes and corners run side by side. A relative folder counts from the repository's root.
HANDOFF_SDC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC_SIGNOFF ?= build/signoff/rtd_top
HANDOFF_SDC_OUT ?= build/handoff_sdc
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := SS TT FF

handoff_sdc_path = $(if $(filter /%,$(1)),$(1),$(HANDOFF_SDC_ROOT)/$(1))
HANDOFF_SDC_FROM := $(call handoff_sdc_path,$(HANDOFF_SDC_SIGNOFF))
HANDOFF_SDC_TO := $(call handoff_sdc_path,$(HANDOFF_SDC_OUT))

# The kit's cells of one corner as sign-off reads them: its clock gates without the condition on
# their clock arc, which would stop the clock in the shift mode and move the mean arrival.
handoff_sdc_libs = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2[12]*.lib.gz)) \
	$(HANDOFF_SDC_TO)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

$(HANDOFF_SDC_TO)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@.new && mv $@.new $@

# $(call handoff_sdc_step,STEP,MODE,CORNER,LOG[,FILE])
handoff_sdc_step = HANDOFF_SDC_STEP=$(1) HANDOFF_SDC_FILE=$(5) HANDOFF_SDC_MODE=$(2) HANDOFF_SDC_CORNER=$(3) \
	HANDOFF_SDC_SIGNOFF=$(HANDOFF_SDC_FROM) HANDOFF_SDC_OUT=$(HANDOFF_SDC_TO) HANDOFF_SDC_LIBS="$(call handoff_sdc_libs,$(3))" \
	HANDOFF_SDC_SLICE_LIB=$(HANDOFF_SDC_ROOT)/build/rtd_slice/views/rtd_slice_$(3).lib \
	HANDOFF_SDC_COMMITTED=$(HANDOFF_SDC_ROOT)/constraints/rtd_top.$(2).sdc \
	sta -no_init -exit -threads $(HANDOFF_SDC_THREADS) $(HANDOFF_SDC_ROOT)/scripts/standalone_sdc.tcl \
	> $(HANDOFF_SDC_TO)/work/$(2).$(3)/$(4).log 2>&1

.PHONY: handoff-sdc handoff-sdc-compare

# Earlier outputs go first, so that a failed run leaves none that looks good. A session's own
# failure lines, or its log's last lines where it died, are shown.
handoff-sdc: $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_libs,$(corner)))
	@for input in $(HANDOFF_SDC_FROM)/layout/final.v $(foreach corner,$(HANDOFF_SDC_CORNERS),$(HANDOFF_SDC_FROM)/parasitics/$(corner).spef \
	  $(HANDOFF_SDC_ROOT)/build/rtd_slice/views/rtd_slice_$(corner).lib); do \
	  test -s $$input || { echo "standalone_sdc: FAIL missing $$input"; exit 1; }; \
	done
	rm -rf $(HANDOFF_SDC_TO)/work $(HANDOFF_SDC_TO)/rtd_top.*.sdc $(HANDOFF_SDC_TO)/summary.txt
	@pids=""; \
	$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS), \
	  mkdir -p $(HANDOFF_SDC_TO)/work/$(mode).$(corner); \
	  ( $(call handoff_sdc_step,write,$(mode),$(corner),write) && $(call handoff_sdc_step,compare,$(mode),$(corner),compare) ) & pids="$$pids $$!"; \
	)) \
	status=0; for pid in $$pids; do wait $$pid || status=1; done; \
	for mode in $(HANDOFF_SDC_MODES); do for corner in $(HANDOFF_SDC_CORNERS); do \
	  work=$(HANDOFF_SDC_TO)/work/$$mode.$$corner; \
	  grep -h '^standalone_sdc:' $$work/write.log $$work/compare.log 2>/dev/null; \
	  if ! cat $$work/write.log $$work/compare.log 2>/dev/null | grep -q '^standalone_sdc: .*\(ports\|FAIL\)'; then \
	    log=$$work/compare.log; test -f $$log || log=$$work/write.log; \
	    echo "standalone_sdc: FAIL $$mode $$corner: the session died, $$log ends: $$(tail -1 $$log)"; fi; \
	done; done | tee $(HANDOFF_SDC_TO)/summary.txt; \
	if [ $$status -ne 0 ] || grep -q '^standalone_sdc: FAIL' $(HANDOFF_SDC_TO)/summary.txt; then exit 1; fi; \
	echo "standalone_sdc: $(words $(foreach mode,$(HANDOFF_SDC_MODES),$(HANDOFF_SDC_CORNERS))) hand-off SDCs in $(HANDOFF_SDC_TO)"

# Another standalone SDC of one mode and corner against the committed figures of the last
# handoff-sdc run, e.g. to see the comparison fail on a hand-edited copy:
#   make -f mk/handoff_sdc.mk handoff-sdc-compare HANDOFF_SDC_CHECK=FILE HANDOFF_SDC_CHECK_MODE=func HANDOFF_SDC_CHECK_CORNER=SS
HANDOFF_SDC_CHECK_MODE ?= func
HANDOFF_SDC_CHECK_CORNER ?= SS
handoff-sdc-compare: $(call handoff_sdc_libs,$(HANDOFF_SDC_CHECK_CORNER))
	@test -n "$(HANDOFF_SDC_CHECK)" || { echo "standalone_sdc: FAIL name the file in HANDOFF_SDC_CHECK"; exit 1; }
	@mkdir -p $(HANDOFF_SDC_TO)/work/$(HANDOFF_SDC_CHECK_MODE).$(HANDOFF_SDC_CHECK_CORNER)
	@$(call handoff_sdc_step,compare,$(HANDOFF_SDC_CHECK_MODE),$(HANDOFF_SDC_CHECK_CORNER),check,$(abspath $(HANDOFF_SDC_CHECK))); \
	  status=$$?; grep -h '^standalone_sdc:' $(HANDOFF_SDC_TO)/work/$(HANDOFF_SDC_CHECK_MODE).$(HANDOFF_SDC_CHECK_CORNER)/check.log; exit $$status
