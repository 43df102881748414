# Hand-off SDCs that stand alone, one a level, mode and corner
HANDOFF_SDC_MAKEFILE := $(abspath $(lastword $(MAKEFILE_LIST)))
HANDOFF_SDC_ROOT := $(abspath $(dir $(HANDOFF_SDC_MAKEFILE))/..)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
HANDOFF_SDC_LEVELS ?= rtd_top rtd_slice
HANDOFF_SDC_SIGNOFF ?= build/signoff/rtd_top
HANDOFF_SDC_SLICE_SIGNOFF ?= build/signoff/rtd_slice
HANDOFF_SDC_SLICE_VIEWS ?= build/rtd_slice/views
HANDOFF_SDC_OUT ?= build/handoff_sdc
HANDOFF_SDC_THREADS ?= 4
HANDOFF_SDC_JOBS ?= 6
HANDOFF_SDC_MODES := func shift
HANDOFF_SDC_CORNERS := SS TT FF

# relative folders count from the repository's root
handoff_sdc_path = $(if $(filter /%,$(1)),$(1),$(HANDOFF_SDC_ROOT)/$(1))
HANDOFF_SDC_TO := $(call handoff_sdc_path,$(HANDOFF_SDC_OUT))

# sign-off folders and hardened blocks by level
handoff_sdc_from_rtd_top := $(call handoff_sdc_path,$(HANDOFF_SDC_SIGNOFF))
handoff_sdc_from_rtd_slice := $(call handoff_sdc_path,$(HANDOFF_SDC_SLICE_SIGNOFF))
handoff_sdc_blocks_rtd_top = $(call handoff_sdc_path,$(HANDOFF_SDC_SLICE_VIEWS))/rtd_slice_$(1).lib
handoff_sdc_blocks_rtd_slice =

# The kit's cells of one corner as sign-off reads them: its clock gates without the condition on
# their clock arc, which would stop the clock in the shift mode and move the mean arrival.
handoff_sdc_libs = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2[12]*.lib.gz)) \
	$(HANDOFF_SDC_TO)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

$(HANDOFF_SDC_TO)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@.new && mv $@.new $@

# sessions, named LEVEL.MODE.CORNER
HANDOFF_SDC_SESSIONS := $(foreach level,$(HANDOFF_SDC_LEVELS),$(foreach mode,$(HANDOFF_SDC_MODES),$(foreach corner,$(HANDOFF_SDC_CORNERS),$(level).$(mode).$(corner))))
handoff_sdc_word = $(word $(1),$(subst ., ,$(2)))

# The top's summary lines name no level.
handoff_sdc_label = $(filter-out rtd_top,$(subst ., ,$(1)))

# $(call handoff_sdc_step,STEP,SESSION,LOG[,FILE])
handoff_sdc_step = HANDOFF_SDC_STEP=$(1) HANDOFF_SDC_FILE=$(4) HANDOFF_SDC_LABEL="$(call handoff_sdc_label,$(2))" \
	HANDOFF_SDC_LEVEL=$(call handoff_sdc_word,1,$(2)) HANDOFF_SDC_MODE=$(call handoff_sdc_word,2,$(2)) HANDOFF_SDC_CORNER=$(call handoff_sdc_word,3,$(2)) \
	HANDOFF_SDC_SIGNOFF=$(handoff_sdc_from_$(call handoff_sdc_word,1,$(2))) HANDOFF_SDC_OUT=$(HANDOFF_SDC_TO) \
	HANDOFF_SDC_LIBS="$(call handoff_sdc_libs,$(call handoff_sdc_word,3,$(2))) $(call handoff_sdc_blocks_$(call handoff_sdc_word,1,$(2)),$(call handoff_sdc_word,3,$(2)))" \
	HANDOFF_SDC_COMMITTED=$(HANDOFF_SDC_ROOT)/constraints/$(call handoff_sdc_word,1,$(2)).$(call handoff_sdc_word,2,$(2)).sdc \
	sta -no_init -exit -threads $(HANDOFF_SDC_THREADS) $(HANDOFF_SDC_ROOT)/scripts/standalone_sdc.tcl \
	> $(HANDOFF_SDC_TO)/work/$(2)/$(3).log 2>&1

# $(call handoff_sdc_report,SESSION): its own lines, or its log's last line where it died
handoff_sdc_report = work=$(HANDOFF_SDC_TO)/work/$(1); \
	grep -h '^standalone_sdc:' $$work/write.log $$work/compare.log 2>/dev/null; \
	if [ "$$(cat $$work/status 2>/dev/null)" != 0 ] && ! grep -qs '^standalone_sdc: FAIL' $$work/write.log $$work/compare.log; then \
	  log=$$work/compare.log; test -f $$log || log=$$work/write.log; \
	  echo "standalone_sdc: FAIL $(call handoff_sdc_label,$(1)): the session died, $$log ends: $$(tail -1 $$log)"; \
	fi;

.PHONY: handoff-sdc handoff-sdc-compare $(addprefix handoff-sdc-session/,$(HANDOFF_SDC_SESSIONS))

# Earlier outputs go first, so that a failed run leaves none that looks good. The sessions run in
# a make of their own, at most HANDOFF_SDC_JOBS at once even without -j, and the summary alone
# decides the result.
handoff-sdc: $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_sdc_libs,$(corner)))
	@for input in $(foreach level,$(HANDOFF_SDC_LEVELS),$(handoff_sdc_from_$(level))/layout/final.v \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(handoff_sdc_from_$(level))/parasitics/$(corner).spef $(call handoff_sdc_blocks_$(level),$(corner)))); do \
	  test -s $$input || { echo "standalone_sdc: FAIL missing $$input"; exit 1; }; \
	done
	rm -rf $(foreach level,$(HANDOFF_SDC_LEVELS),$(HANDOFF_SDC_TO)/work/$(level).* $(HANDOFF_SDC_TO)/$(level).*.sdc) $(HANDOFF_SDC_TO)/summary.txt
	@$(MAKE) --no-print-directory -j $(HANDOFF_SDC_JOBS) -f $(HANDOFF_SDC_MAKEFILE) SHELL=$(SHELL) \
	  PLATFORM_DIR=$(PLATFORM_DIR) HANDOFF_SDC_SIGNOFF=$(HANDOFF_SDC_SIGNOFF) HANDOFF_SDC_SLICE_SIGNOFF=$(HANDOFF_SDC_SLICE_SIGNOFF) \
	  HANDOFF_SDC_SLICE_VIEWS=$(HANDOFF_SDC_SLICE_VIEWS) \
	  HANDOFF_SDC_OUT=$(HANDOFF_SDC_OUT) HANDOFF_SDC_THREADS=$(HANDOFF_SDC_THREADS) "HANDOFF_SDC_LEVELS=$(HANDOFF_SDC_LEVELS)" \
	  $(addprefix handoff-sdc-session/,$(HANDOFF_SDC_SESSIONS))
	@{ $(foreach session,$(HANDOFF_SDC_SESSIONS),$(call handoff_sdc_report,$(session))) } | tee $(HANDOFF_SDC_TO)/summary.txt; \
	if grep -q '^standalone_sdc: FAIL' $(HANDOFF_SDC_TO)/summary.txt; then exit 1; fi; \
	echo "standalone_sdc: $(words $(HANDOFF_SDC_SESSIONS)) hand-off SDCs in $(HANDOFF_SDC_TO)"

$(addprefix handoff-sdc-session/,$(HANDOFF_SDC_SESSIONS)): handoff-sdc-session/%:
	@mkdir -p $(HANDOFF_SDC_TO)/work/$*
	@{ $(call handoff_sdc_step,write,$*,write) && $(call handoff_sdc_step,compare,$*,compare); }; echo $$? > $(HANDOFF_SDC_TO)/work/$*/status

# Another standalone SDC of one level, mode and corner against the committed figures of the last
# handoff-sdc run, e.g. to see the comparison fail on a hand-edited copy:
#   make -f mk/handoff_sdc.mk handoff-sdc-compare HANDOFF_SDC_CHECK=FILE HANDOFF_SDC_CHECK_LEVEL=rtd_slice HANDOFF_SDC_CHECK_MODE=func HANDOFF_SDC_CHECK_CORNER=SS
HANDOFF_SDC_CHECK_LEVEL ?= rtd_top
HANDOFF_SDC_CHECK_MODE ?= func
HANDOFF_SDC_CHECK_CORNER ?= SS
handoff_sdc_check = $(HANDOFF_SDC_CHECK_LEVEL).$(HANDOFF_SDC_CHECK_MODE).$(HANDOFF_SDC_CHECK_CORNER)
handoff-sdc-compare: $(call handoff_sdc_libs,$(HANDOFF_SDC_CHECK_CORNER))
	@test -n "$(HANDOFF_SDC_CHECK)" || { echo "standalone_sdc: FAIL name the file in HANDOFF_SDC_CHECK"; exit 1; }
	@mkdir -p $(HANDOFF_SDC_TO)/work/$(handoff_sdc_check)
	@$(call handoff_sdc_step,compare,$(handoff_sdc_check),check,$(abspath $(HANDOFF_SDC_CHECK))); \
	  status=$$?; grep -h '^standalone_sdc:' $(HANDOFF_SDC_TO)/work/$(handoff_sdc_check)/check.log; exit $$status
