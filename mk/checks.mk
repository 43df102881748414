# The project's own checks of what sign-off does not measure: scan shift, reset X, targets and spares
CHECKS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(CHECKS_ROOT)/tools/checks.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
CHECKS := $(CHECKS_ROOT)/build/checks
CHECK_TIMEOUT ?= 1500

SLICE_NETLIST ?= $(CHECKS_ROOT)/build/rtd_slice/final/rtd_slice.v
TOP_NETLIST ?= $(CHECKS_ROOT)/build/rtd_top/final/rtd_top.v

.PHONY: checks check-scan check-scan-slice check-scan-top check-reset-x check-reset-x-rtl check-reset-x-gates check-targets \
	check-spares check-spares-bad check-scan-spares-bad spare-inventory check-reset-loads check-reset-loads-bad

# The spare reach runs only with SPARES=1, which the checks of the databases with spares set
# together with those databases (SLICE_DEF, TOP_DEF, netlists, parasitics).
SPARES ?= 0
CHECK_LIST := check-scan check-reset-x check-reset-loads check-targets $(if $(filter 1,$(SPARES)),check-spares)

# Every check runs, and the target fails at the end if any of them failed.
checks:
	@failed=""; \
	for check in $(CHECK_LIST); do \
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
SCAN_OUT ?= $(CHECKS)/scan
scan_tool = python3 $(CHECKS_ROOT)/scripts/scan_shift.py

# $(call scan_level,NAME,NETLISTS,BLOCKS,DEFINES)
define scan_level
	mkdir -p $(SCAN_OUT)
	rm -f $(SCAN_OUT)/$(1).json $(SCAN_OUT)/$(1).log
	$(scan_tool) trace --netlist $(lastword $(2)) --top $(1) $(addprefix --block ,$(3)) $(addprefix --lef ,$(SCAN_LEFS)) \
	  --json $(SCAN_OUT)/$(1).json
	cd $(CHECKS_ROOT) && timeout $(CHECK_TIMEOUT) $(call check_simulate_gates,$(CELL_MODELS),$(SRAM_MODEL) $(2) \
	  tests/scan_shift_tb.sv,scan_shift_tb,$(4),+longest=$$($(scan_tool) longest --json $(SCAN_OUT)/$(1).json),\
	  $(SCAN_OUT)/$(1).log) || { status=$$?; tail -5 $(SCAN_OUT)/$(1).log; echo "scan: FAIL the simulation of $(1) ended with status $$status"; exit 1; }
	$(scan_tool) judge --json $(SCAN_OUT)/$(1).json --log $(SCAN_OUT)/$(1).log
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

# Reset loads
# The cleared stage of each reset synchronizer reaches its own output register only. The AHB
# slave's request also drops with it, because an hclk that starts during a reset gives one edge
# from the power-up state before the output register is cleared, and a request dropped an edge
# early is a request cut short by the reset.
RESET_LOADS_NETLIST ?= $(TOP_NETLIST)
RESET_LOADS_ALLOW := u_ahb_reset_sync:u_ahb.request
loads_tool = python3 $(CHECKS_ROOT)/scripts/reset_loads.py

check-reset-loads:
	test -s $(RESET_LOADS_NETLIST) || { echo "reset_loads: FAIL missing $(RESET_LOADS_NETLIST)"; exit 1; }
	$(loads_tool) $(RESET_LOADS_NETLIST) $(addprefix --allow ,$(RESET_LOADS_ALLOW))

check-reset-loads-bad:
	mkdir -p $(CHECKS)
	! $(loads_tool) $(CHECKS_ROOT)/tests/cases/reset_spread.v > $(CHECKS)/reset_loads_bad.log 2>&1 \
	  || { cat $(CHECKS)/reset_loads_bad.log; echo "reset_loads: FAIL a chain with two loads passed"; exit 1; }
	grep -q 'FAIL u_reset_sync: its cleared stage must reach exactly one register' $(CHECKS)/reset_loads_bad.log
	@echo "reset_loads: the chain with two loads fails as it must"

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

# Spare cells
# Every standard cell of a level must have a whole cluster within the reach, which the DEF
# gives. The top's DEF needs the slice's abstract for the slice instances.
SPARE_LEFS ?= $(SCAN_LEFS)
reach_tool = python3 $(CHECKS_ROOT)/scripts/spare_reach.py
inventory_tool = python3 $(CHECKS_ROOT)/scripts/spare_inventory.py

check-spares:
	mkdir -p $(CHECKS)/spares
	status=0; \
	$(reach_tool) --def $(SLICE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) --report $(CHECKS)/spares/rtd_slice.clusters \
	  > $(CHECKS)/spares/rtd_slice.log 2>&1 || status=1; \
	cat $(CHECKS)/spares/rtd_slice.log; \
	$(reach_tool) --def $(TOP_DEF) $(addprefix --lef ,$(SPARE_LEFS) $(SLICE_ABSTRACT)) --report $(CHECKS)/spares/rtd_top.clusters \
	  > $(CHECKS)/spares/rtd_top.log 2>&1 || status=1; \
	cat $(CHECKS)/spares/rtd_top.log; \
	exit $$status

# The reach must fail on a copy of the slice without the cluster that serves its worst cell.
# The copy drops that cluster's cells and tie net and corrects both section counts.
SPARES_BAD := $(CHECKS)/spares/bad

check-spares-bad:
	mkdir -p $(SPARES_BAD)
	$(reach_tool) --def $(SLICE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) > $(SPARES_BAD)/start.log 2>&1 \
	  || { cat $(SPARES_BAD)/start.log; echo "spares: FAIL the slice itself fails, so it cannot be spoiled"; exit 1; }
	cluster=$$(sed -n 's/.* reach .* from cluster \(c[0-9]*\) .*/\1/p' $(SPARES_BAD)/start.log); \
	test -n "$$cluster" || { echo "spares: FAIL no worst cluster in $(SPARES_BAD)/start.log"; exit 1; }; \
	awk -v cell="spare_$${cluster}_" -v net="spare_$${cluster}_lo" ' \
	  NR == FNR { \
	    if ($$1 == "COMPONENTS" || $$1 == "NETS") section = $$1; \
	    else if ($$1 == "END") section = ""; \
	    else if ($$1 == "-" && section == "COMPONENTS" && index($$2, cell) == 1) cells++; \
	    else if ($$1 == "-" && section == "NETS" && $$2 == net) nets++; \
	    next; \
	  } \
	  $$1 == "COMPONENTS" { print "COMPONENTS", $$2 - cells, ";"; section = $$1; next } \
	  $$1 == "NETS" { print "NETS", $$2 - nets, ";"; section = $$1; next } \
	  $$1 == "END" { section = "" } \
	  $$1 == "-" && (section == "COMPONENTS" && index($$2, cell) == 1 || section == "NETS" && $$2 == net) { skip = 1 } \
	  skip { if ($$0 ~ /;[ \t]*$$/) skip = 0; next } \
	  { print }' $(SLICE_DEF) $(SLICE_DEF) > $(SPARES_BAD)/rtd_slice.def || exit 1; \
	echo "spares: $$cluster taken out of $(SPARES_BAD)/rtd_slice.def"; \
	$(reach_tool) --def $(SPARES_BAD)/rtd_slice.def $(addprefix --lef ,$(SPARE_LEFS)) > $(SPARES_BAD)/spoiled.log 2>&1; \
	status=$$?; \
	cat $(SPARES_BAD)/spoiled.log; \
	if [ $$status -eq 1 ] && grep -q "FAIL .* reach .* beyond the bound" $(SPARES_BAD)/spoiled.log; then \
	  echo "spares: the reach check fails without $$cluster, as it must"; \
	else \
	  echo "spares: FAIL the reach check did not fail on the reach without $$cluster (status $$status)"; exit 1; \
	fi

# The scan check must fail on a copy of the slice's netlist whose spare flop spare_c0_dff0
# takes its D from scan_en instead of its tie net.
check-scan-spares-bad: $(CHECKS)/cells/models.stamp
	mkdir -p $(SPARES_BAD)
	sed '/ spare_c0_dff0 (/,/;/ s/\.D(spare_c0_lo)/.D(scan_en)/' $(SLICE_NETLIST) > $(SPARES_BAD)/rtd_slice.v
	! cmp -s $(SLICE_NETLIST) $(SPARES_BAD)/rtd_slice.v || { echo "scan: FAIL no spare_c0_dff0 D on spare_c0_lo in $(SLICE_NETLIST)"; exit 1; }
	$(MAKE) -f $(CHECKS_ROOT)/mk/checks.mk check-scan-slice SLICE_NETLIST=$(SPARES_BAD)/rtd_slice.v SCAN_OUT=$(SPARES_BAD)/scan \
	  > $(SPARES_BAD)/scan.log 2>&1; \
	status=$$?; \
	grep '^scan:' $(SPARES_BAD)/scan.log; \
	if [ $$status -ne 0 ] && grep -q "FAIL spare flop spare_c0_dff0 D is on scan_en" $(SPARES_BAD)/scan.log; then \
	  echo "scan: the check fails on the spoiled spare flop, as it must"; \
	else \
	  echo "scan: FAIL the check did not fail on the spoiled spare flop (status $$status)"; exit 1; \
	fi

# Inventory for the hand-off, one CSV a level, from the final databases with spares
SPARE_INVENTORY ?= $(CHECKS_ROOT)/build/handoff_spares
INVENTORY_SLICE_DEF ?= $(CHECKS_ROOT)/build/rtd_slice_spares/final/rtd_slice.def
INVENTORY_TOP_DEF ?= $(CHECKS_ROOT)/build/rtd_top_spares/final/rtd_top.def
INVENTORY_SLICE_ABSTRACT ?= $(CHECKS_ROOT)/build/rtd_slice_spares/views/rtd_slice.lef

spare-inventory:
	mkdir -p $(SPARE_INVENTORY)
	cd $(CHECKS_ROOT) || exit 1; \
	status=0; \
	$(inventory_tool) --def $(INVENTORY_SLICE_DEF) $(addprefix --lef ,$(SPARE_LEFS)) \
	  --out $(SPARE_INVENTORY)/rtd_slice_spares.csv || status=1; \
	$(inventory_tool) --def $(INVENTORY_TOP_DEF) $(addprefix --lef ,$(SPARE_LEFS) $(INVENTORY_SLICE_ABSTRACT)) \
	  --out $(SPARE_INVENTORY)/rtd_top_spares.csv || status=1; \
	exit $$status
