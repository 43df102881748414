# Bench runs that sign-off does not make: the bench at LINKS = 16 and 32, the register
# counters through their wrap, hclk started during an AHB reset, and refreshes that race
# a hole with a second entry pending. Each runs in the simulator, and all but the AHB clock
# bench in Verilator as well with BENCH_VERILATOR=1, which builds four more benches of
# about two minutes each.
BENCH_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(BENCH_ROOT)/tools/checks.mk

BENCH_BUILD ?= $(BENCH_ROOT)/build/benches
BENCH_JOBS ?= 3
BENCH_TIMEOUT ?= 1200
BENCH_VERILATOR ?=
BENCH_SIZES := 16 32

BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(BENCH_ROOT)/design.json'))['files']))")
BENCH_MODELS := model/ICGx1_ASAP7_75t_R.sv model/fakeram7_64x256.sv
BENCH_FILES = $(BENCH_MODELS) $(BENCH_RTL) model/rtd_ref.sv tb/rtd_tb.sv

VERILATE = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
	-Wno-MODDUP -Wno-TIMESCALEMOD -j $(BENCH_JOBS)

# A run passes when its last line, before the simulator's closing report, is BENCH PASS
# and it printed no BENCH FAIL.
bench_judge = grep -v '^- ' $(1) | tail -1 | grep -q '^BENCH PASS' && ! grep -q 'BENCH FAIL' $(1) \
	|| { grep -h 'BENCH FAIL' $(1) | head -5; echo "bench: FAIL $(2), see $(1)"; exit 1; }

# $(call bench_verilator,FOLDER,FILES,TOP,PLUSARGS,NAME)
define bench_verilator
	cd $(BENCH_ROOT) && $(VERILATE) --top-module $(3) --Mdir $(1)/obj -o bench $(2) > $(1)/build.log 2>&1 \
	  || { tail -20 $(1)/build.log; echo "bench: FAIL $(5) does not build in Verilator"; exit 1; }
	cd $(BENCH_ROOT) && timeout $(BENCH_TIMEOUT) $(1)/obj/bench $(4) > $(1)/verilator.log 2>&1; \
	  $(call bench_judge,$(1)/verilator.log,$(5) in Verilator)
endef

# $(call bench_simulator,FOLDER,FILES,TOP,PLUSARGS,NAME)
# A failed assertion in the RTL makes the simulator exit with an error while the bench may
# still end with BENCH PASS, so an error exit adds a last line that fails the judge.
define bench_simulator
	cd $(BENCH_ROOT) && timeout $(BENCH_TIMEOUT) $(call check_simulate,,$(2),$(3),,$(4),$(1)/simulator.log) \
	  || echo "bench: the simulator exited with an error" >> $(1)/simulator.log; \
	  $(call bench_judge,$(1)/simulator.log,$(5) in the simulator)
endef

.PHONY: bench-extra bench-sizes bench-wrap bench-ahb-clock bench-second-entry \
	$(foreach links,$(BENCH_SIZES),bench-links-$(links))

bench-extra:
	status=0; \
	$(MAKE) -f $(BENCH_ROOT)/mk/bench.mk bench-sizes || status=1; \
	$(MAKE) -f $(BENCH_ROOT)/mk/bench.mk bench-wrap || status=1; \
	$(MAKE) -f $(BENCH_ROOT)/mk/bench.mk bench-ahb-clock || status=1; \
	$(MAKE) -f $(BENCH_ROOT)/mk/bench.mk bench-second-entry || status=1; \
	exit $$status

bench-sizes: $(foreach links,$(BENCH_SIZES),bench-links-$(links))

# The package is copied with the one value changed, and takes the place of rtl/rtd_pkg.sv.
define bench_links
bench-links-$(1):
	mkdir -p $(BENCH_BUILD)/links$(1)
	sed 's/parameter int LINKS = [0-9]*;/parameter int LINKS = $(1);/' $(BENCH_ROOT)/rtl/rtd_pkg.sv > $(BENCH_BUILD)/links$(1)/rtd_pkg.sv
	grep -q 'parameter int LINKS = $(1);' $(BENCH_BUILD)/links$(1)/rtd_pkg.sv
	$(call bench_simulator,$(BENCH_BUILD)/links$(1),$(subst rtl/rtd_pkg.sv,$(BENCH_BUILD)/links$(1)/rtd_pkg.sv,$(BENCH_FILES)),rtd_tb,+test=links +period_ns=0.941,LINKS = $(1))
	$(if $(BENCH_VERILATOR),$(call bench_verilator,$(BENCH_BUILD)/links$(1),$(subst rtl/rtd_pkg.sv,$(BENCH_BUILD)/links$(1)/rtd_pkg.sv,$(BENCH_FILES)),rtd_tb,+test=links +period_ns=0.941,LINKS = $(1)))
	@echo "bench: PASS LINKS = $(1)"
endef
$(foreach links,$(BENCH_SIZES),$(eval $(call bench_links,$(links))))

# The wrap bench presets the counters, so the bench must say that it counted from the preset.
bench-wrap:
	mkdir -p $(BENCH_BUILD)/wrap
	$(call bench_simulator,$(BENCH_BUILD)/wrap,$(BENCH_FILES) tests/counter_wrap_tb.sv,counter_wrap_tb,+test=counters +period_ns=0.941,counter wrap)
	grep -q 'counters counted from fffffffd' $(BENCH_BUILD)/wrap/simulator.log \
	  || { echo "bench: FAIL the counters were not preset in the simulator"; exit 1; }
	$(if $(BENCH_VERILATOR),$(call bench_verilator,$(BENCH_BUILD)/wrap,$(BENCH_FILES) tests/counter_wrap_tb.sv,counter_wrap_tb,+test=counters +period_ns=0.941,counter wrap))
	$(if $(BENCH_VERILATOR),grep -q 'counters counted from fffffffd' $(BENCH_BUILD)/wrap/verilator.log \
	  || { echo "bench: FAIL the counters were not preset in Verilator"; exit 1; })
	@echo "bench: PASS counter wrap"

# hclk starts while hresetn is held, from power-up values in the AHB slave, once with the
# core side running and once with it held in reset. The bench sets those values by forcing
# registers and releasing them, and Verilator does not keep a released force, so the bench
# runs in the simulator only.
BENCH_AHB_FILES = $(BENCH_MODELS) $(BENCH_RTL) tests/ahb_reset_clock_tb.sv

bench-ahb-clock:
	mkdir -p $(BENCH_BUILD)/ahb_clock_running $(BENCH_BUILD)/ahb_clock_reset
	$(call bench_simulator,$(BENCH_BUILD)/ahb_clock_running,$(BENCH_AHB_FILES),ahb_reset_clock_tb,+core=running,AHB clock with the core side running)
	$(call bench_simulator,$(BENCH_BUILD)/ahb_clock_reset,$(BENCH_AHB_FILES),ahb_reset_clock_tb,+core=reset,AHB clock with the core side in reset)
	$(if $(BENCH_VERILATOR),@echo "bench: the AHB clock bench runs in the simulator only")
	@echo "bench: PASS AHB clock started during its reset"

# Two entries of one slice pending at once, with the first refreshed while its hole request
# is on its way, at full load
bench-second-entry:
	mkdir -p $(BENCH_BUILD)/second_entry
	$(call bench_simulator,$(BENCH_BUILD)/second_entry,$(BENCH_FILES),rtd_tb,+test=second_entry +period_ns=0.941,second entry)
	$(if $(BENCH_VERILATOR),$(call bench_verilator,$(BENCH_BUILD)/second_entry,$(BENCH_FILES),rtd_tb,+test=second_entry +period_ns=0.941,second entry))
	@echo "bench: PASS second entry"
