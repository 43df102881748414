# The project's own checks of what sign-off does not measure: scan shift, reset X and targets
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := $(CHECKS_ROOT)/build/checks
CHECK_TIMEOUT ?= 1500

SLICE_NETLIST ?= $(CHECKS_ROOT)/build/rtd_slice/final/rtd_slice.v
TOP_NETLIST ?= $(CHECKS_ROOT)/build/rtd_top/final/rtd_top.v

.PHONY: checks check-scan check-scan-slice check-scan-top check-reset-x check-reset-x-rtl check-reset-x-gates check-targets

# Every check runs, and the target fails at the end if any of them failed.
checks:
	@failed=""; \
	for check in check-scan check-reset-x check-targets; do \
	  $(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: failed:$$failed"; exit 1; fi

# Cell models
# The kit ships models of its RVT cells only. The LVT and SLVT cells behave alike, so
# each gets a copy under its own name.
KIT_MODELS := $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
CELL_MODELS := $(foreach vt,R L SL,$(addprefix $(CHECKS)/cells/$(vt)_,$(notdir $(KIT_MODELS)))) \
	$(PLATFORM_DIR)/verilog/stdcell/empty.v

$(CHECKS)/cells/models.stamp: $(KIT_MODELS)
	test -n "$(KIT_MODELS)" -a -f $(PLATFORM_DIR)/verilog/stdcell/empty.v || { echo "checks: no cell models under $(PLATFORM_DIR)"; exit 1; }
	mkdir -p $(@D)
	for model in $(KIT_MODELS); do for vt in R L SL; do \
	  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$${vt}_$$(basename $$model) || exit 1; \
	done; done
	touch $@

# Scan shift
# Each level's chains are traced in its netlist, shifted in simulation and the two compared.
SCAN_LEFS := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
SRAM_MODEL := $(CHECKS_ROOT)/model/fakeram7_64x256.sv
scan_tool = python3 $(CHECKS_ROOT)/scripts/scan_shift.py

# $(call scan_level,NAME,NETLISTS,BLOCKS,DEFINES)
define scan_level
	mkdir -p $(CHECKS)/scan
	rm -f $(CHECKS)/scan/$(1).json $(CHECKS)/scan/$(1).log
	$(scan_tool) trace --netlist $(lastword $(2)) --top $(1) $(addprefix --block ,$(3)) $(addprefix --lef ,$(SCAN_LEFS)) \
	  --json $(CHECKS)/scan/$(1).json
	cd $(CHECKS_ROOT) && timeout $(CHECK_TIMEOUT) $(call check_simulate_gates,$(CELL_MODELS),$(SRAM_MODEL) $(2) \
	  tests/scan_shift_tb.sv,scan_shift_tb,$(4),+longest=$$($(scan_tool) longest --json $(CHECKS)/scan/$(1).json),\
	  $(CHECKS)/scan/$(1).log) || { status=$$?; tail -5 $(CHECKS)/scan/$(1).log; echo "scan: FAIL the simulation of $(1) ended with status $$status"; exit 1; }
	$(scan_tool) judge --json $(CHECKS)/scan/$(1).json --log $(CHECKS)/scan/$(1).log
endef

check-scan-slice: $(CHECKS)/cells/models.stamp
	$(call scan_level,rtd_slice,$(SLICE_NETLIST),,)

check-scan-top: $(CHECKS)/cells/models.stamp
	$(call scan_level,rtd_top,$(SLICE_NETLIST) $(TOP_NETLIST),rtd_slice=$(SLICE_NETLIST),SCAN_TOP)

check-scan:
	status=0; \
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk check-scan-slice || status=1; \
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk check-scan-top || status=1; \
	exit $$status

# Reset from an unknown start
# The RTL runs with the models the bench uses, the netlists with the kit's cells.
RTL_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(CHECKS_ROOT)/design.json'))['files']))")
XCHECK_RTL ?= $(addprefix $(CHECKS_ROOT)/,$(RTL_FILES)) $(CHECKS_ROOT)/model/ICGx1_ASAP7_75t_R.sv $(SRAM_MODEL)
XCHECK_GATES ?= $(CHECKS_ROOT)/rtl/rtd_pkg.sv $(SRAM_MODEL) $(SLICE_NETLIST) $(TOP_NETLIST)

check-reset-x-rtl:
	mkdir -p $(CHECKS)/reset
	rm -f $(CHECKS)/reset/rtl.log
	cd $(CHECKS_ROOT) && timeout $(CHECK_TIMEOUT) $(call check_simulate,,$(XCHECK_RTL) tests/reset_xcheck_tb.sv,reset_xcheck_tb,,,\
	  $(CHECKS)/reset/rtl.log) || { status=$$?; tail -5 $(CHECKS)/reset/rtl.log; echo "reset-x: FAIL the RTL run ended with status $$status"; exit 1; }
	python3 $(CHECKS_ROOT)/scripts/reset_xcheck.py --log $(CHECKS)/reset/rtl.log --name rtl

check-reset-x-gates: $(CHECKS)/cells/models.stamp
	mkdir -p $(CHECKS)/reset
	rm -f $(CHECKS)/reset/gates.log
	cd $(CHECKS_ROOT) && timeout $(CHECK_TIMEOUT) $(call check_simulate_gates,$(CELL_MODELS),$(XCHECK_GATES) tests/reset_xcheck_tb.sv,\
	  reset_xcheck_tb,,,$(CHECKS)/reset/gates.log) || { status=$$?; tail -5 $(CHECKS)/reset/gates.log; echo "reset-x: FAIL the netlist run ended with status $$status"; exit 1; }
	python3 $(CHECKS_ROOT)/scripts/reset_xcheck.py --log $(CHECKS)/reset/gates.log --name netlists

check-reset-x:
	status=0; \
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk check-reset-x-rtl || status=1; \
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk check-reset-x-gates || status=1; \
	exit $$status

# Targets
# Utilization, channels and SLVT come from the final layouts and netlists. The hop's clock
# arrivals come from a flat timing run of both levels at each corner.
SLICE_DEF ?= $(CHECKS_ROOT)/build/rtd_slice/final/rtd_slice.def
TOP_DEF ?= $(CHECKS_ROOT)/build/rtd_top/final/rtd_top.def
SLICE_ABSTRACT ?= $(CHECKS_ROOT)/build/rtd_slice/views/rtd_slice.lef
SLICE_SPEF ?= $(CHECKS_ROOT)/build/rtd_slice/final/rtd_slice.spef
TOP_SPEF ?= $(CHECKS_ROOT)/build/rtd_top/final/rtd_top.spef
HOP_CORNERS := SS FF
targets_tool = python3 $(CHECKS_ROOT)/scripts/targets.py
hop_libs = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2[12]*.lib.gz)) \
	$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

check-targets:
	mkdir -p $(CHECKS)/targets
	rm -f $(CHECKS)/targets/*.arrivals $(CHECKS)/targets/hop_registers.txt
	status=0; \
	$(targets_tool) layout --slice-def $(SLICE_DEF) --top-def $(TOP_DEF) --slice-lef $(SLICE_ABSTRACT) \
	  $(addprefix --lef ,$(SCAN_LEFS)) --netlist $(SLICE_NETLIST) --netlist $(TOP_NETLIST) || status=1; \
	$(targets_tool) registers --slice-netlist $(SLICE_NETLIST) --top-netlist $(TOP_NETLIST) $(addprefix --lef ,$(SCAN_LEFS)) \
	  --registers $(CHECKS)/targets/hop_registers.txt || exit 1; \
	for corner in $(HOP_CORNERS); do \
	  if [ $$corner = SS ]; then libs="$(call hop_libs,SS)"; else libs="$(call hop_libs,FF)"; fi; \
	  cd $(CHECKS_ROOT) && TARGETS_LIBS="$$libs" TARGETS_SDC=constraints/rtd_top.func.sdc \
	    TARGETS_SLICE_NETLIST=$(SLICE_NETLIST) TARGETS_TOP_NETLIST=$(TOP_NETLIST) TARGETS_SLICE_SPEF=$(SLICE_SPEF) \
	    TARGETS_TOP_SPEF=$(TOP_SPEF) TARGETS_REGISTERS=$(CHECKS)/targets/hop_registers.txt \
	    timeout $(CHECK_TIMEOUT) sta -no_init -exit -threads $(CHECK_THREADS) scripts/targets.tcl > $(CHECKS)/targets/$$corner.log 2>&1 \
	    || { echo "targets: FAIL the $$corner timing run ended with status $$?"; grep -h '^Error' $(CHECKS)/targets/$$corner.log | tail -3; status=1; }; \
	  grep '^hop' $(CHECKS)/targets/$$corner.log > $(CHECKS)/targets/$$corner.arrivals; \
	done; \
	$(targets_tool) skew $(foreach corner,$(HOP_CORNERS),--arrivals $(CHECKS)/targets/$(corner).arrivals) || status=1; \
	exit $$status
