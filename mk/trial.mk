# Metal-only trial with spare cells: the added delay computed beforehand, and sign-off of each level
# on the groups that judge it (frozen, equiv, routing, slack). Not released.
TRIAL_GROUPS := frozen,equiv,routing,slack
TRIAL_SIGNOFF_FLAGS ?=

# Transitions at the driver's input and at the register's clock pin, read off the path through
# the trial's net at SS in a timing report of the start database.
TRIAL_SLICE_SLEWS ?= --input-slew 21.4 --clock-slew 35.5
TRIAL_TOP_SLEWS ?= --input-slew 136.4 --clock-slew 33.0

.PHONY: trial-delay trial-signoff trial-signoff-slice trial-signoff-top

trial-delay:
	python3 scripts/trial_delay.py --list $(TRIAL_SLICE_LIST) --def $(TRIAL_SLICE_START:.odb=.def) $(TRIAL_SLICE_SLEWS)
	python3 scripts/trial_delay.py --list $(TRIAL_TOP_LIST) --def $(TRIAL_TOP_START:.odb=.def) $(TRIAL_TOP_SLEWS)

trial-signoff-slice: $(TRIAL_SLICE)/rtd_slice.def
	signoff run signoff/rtd_slice_trial.toml -j $(SIGNOFF_JOBS) --only $(TRIAL_GROUPS) $(TRIAL_SIGNOFF_FLAGS) --out build/signoff/rtd_slice_trial

trial-signoff-top: $(TRIAL_TOP)/rtd_top.def
	signoff run signoff/rtd_top_trial.toml -j $(SIGNOFF_JOBS) --only $(TRIAL_GROUPS) $(TRIAL_SIGNOFF_FLAGS) --out build/signoff/rtd_top_trial

# one level after the other, so that a top run never shares the machine with another
trial-signoff:
	@failed=""; \
	for level in slice top; do \
	  $(MAKE) trial-signoff-$$level || failed="$$failed $$level"; \
	done; \
	if [ -n "$$failed" ]; then echo "trial-signoff: failed:$$failed"; exit 1; fi; \
	echo "trial-signoff: both levels passed"
