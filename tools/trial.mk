# Metal-only trial with spare cells on each level's database of release 1.2 (laypnr); not released.
# The databases with spares are read, never written.
TRIAL_SLICE := $(ROOT)/build/rtd_slice_trial
TRIAL_TOP := $(ROOT)/build/rtd_top_trial
TRIAL_SLICE_START ?= $(ROOT)/build/rtd_slice_spares/final/rtd_slice.odb
TRIAL_TOP_START ?= $(ROOT)/build/rtd_top_spares/final/rtd_top.odb
TRIAL_SLICE_LIST ?= $(ROOT)/eco/trial_slice.txt
TRIAL_TOP_LIST ?= $(ROOT)/eco/trial_top.txt
TRIAL_SLICE_VIEWS ?= $(ROOT)/build/rtd_slice_spares/views
TRIAL_STAGE := $(ROOT)/flow/lib/spare_trial.tcl

.PHONY: trial-slice trial-top

run_trial = cd $(ROOT) && laypnr -exit $(TRIAL_STAGE) > $(1) 2>&1 || { grep -h 'ERROR\|^Error\|^trial:' $(1) | tail -20; exit 1; }

# The stage reads the database, and make knows the DEF written beside it.
$(TRIAL_SLICE)/trial.key: $(TRIAL_SLICE_START:.odb=.def) FORCE
	$(call refresh_key,$(TRIAL_SLICE_START) $(TRIAL_SLICE_LIST) $(FLOW_LIB) $(TRIAL_STAGE) $(SLICE_FLOW)/setup.tcl $(SLICE_SDC),threads $(THREADS))

$(TRIAL_SLICE)/rtd_slice.def: $(TRIAL_SLICE)/trial.key
	mkdir -p $(@D)
	export TRIAL_DESIGN=rtd_slice TRIAL_START=$(TRIAL_SLICE_START) TRIAL_LIST=$(TRIAL_SLICE_LIST) \
	  BLOCK_BUILD=$(TRIAL_SLICE) SDC_FUNC=$(SLICE_SDC); $(call run_trial,$(@D)/trial.log)
	grep -h '^trial:' $(@D)/trial.log

# The top reads the slice's views of release 1.2.
$(TRIAL_TOP)/trial.key: $(TRIAL_TOP_START:.odb=.def) FORCE
	$(call top_key,$(TRIAL_TOP_START) $(TRIAL_TOP_LIST) $(TOP_COMMON) $(TRIAL_STAGE) $(TOP_SDC) $(TRIAL_SLICE_VIEWS)/rtd_slice.lef \
	  $(TRIAL_SLICE_VIEWS)/rtd_slice_SS.lib $(TRIAL_SLICE_VIEWS)/rtd_slice_FF.lib,threads $(TOP_THREADS))

$(TRIAL_TOP)/rtd_top.def: $(TRIAL_TOP)/trial.key
	mkdir -p $(@D)
	export TRIAL_DESIGN=rtd_top TRIAL_START=$(TRIAL_TOP_START) TRIAL_LIST=$(TRIAL_TOP_LIST) THREADS=$(TOP_THREADS) \
	  BLOCK_BUILD=$(TRIAL_TOP) SDC_FUNC=$(TOP_SDC) SLICE_LEF=$(TRIAL_SLICE_VIEWS)/rtd_slice.lef \
	  SLICE_LIB=$(TRIAL_SLICE_VIEWS)/rtd_slice_SS.lib SLICE_LIB_FAST=$(TRIAL_SLICE_VIEWS)/rtd_slice_FF.lib; \
	  $(call run_trial,$(@D)/trial.log)
	grep -h '^trial:' $(@D)/trial.log

trial-slice: $(TRIAL_SLICE)/rtd_slice.def
trial-top: $(TRIAL_TOP)/rtd_top.def
