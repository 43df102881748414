# Release 1.1 as an ECO on the released top: the patched copy, its synthesis (gatesyn), the edit and
# repair stages (laypnr) and the GDS. Release 1.0's sources and database are read, never written.
ECO := $(ROOT)/build/rtd_top_eco
ECO_SRC := $(ECO)/src
ECO_PATCH := $(ROOT)/eco/release_1_1.patch
ECO_BASE := $(wildcard $(ROOT)/rtl/*.sv) $(wildcard $(ROOT)/model/*.sv) $(ROOT)/tb/rtd_tb.sv \
	$(wildcard $(ROOT)/tests/*.sv) $(ROOT)/design.json $(wildcard $(ROOT)/mk/*.mk) $(ROOT)/tools/checks.mk
ECO_RTL = $(patsubst $(ROOT)/rtl/%,$(ECO_SRC)/rtl/%,$(TOP_RTL))
ECO_SIGNOFF_EDIT := $(ROOT)/build/signoff/rtd_top_eco_edit

.PHONY: eco-src eco-synth eco-edit eco-parasitics eco-final eco-gds

# patched copy
$(ECO)/src.key: FORCE
	$(call top_key,$(ECO_BASE) $(ECO_PATCH) $(ROOT)/scripts/eco_design.py,)

$(ECO_SRC)/design.json: $(ECO)/src.key
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cd $(ROOT) && cp -r rtl model tb tests mk tools design.json $(ECO_SRC)/
	cd $(ECO_SRC) && patch -p1 --no-backup-if-mismatch < $(ECO_PATCH) > $(ECO)/patch.log \
	  || { cat $(ECO)/patch.log; exit 1; }
	python3 $(ROOT)/scripts/eco_design.py --design $(ECO_SRC)/design.json --prefix build/rtd_top_eco/src

eco-src: $(ECO_SRC)/design.json

# synthesis of the patched top with the top's own script
$(ECO)/synth.key: $(ECO_SRC)/design.json FORCE
	$(call top_key,$(ECO_RTL) $(ECO_SRC)/rtl/rtd_slice.sv $(ROOT)/tools/synth_top.tcl $(TOP_SDC) $(wildcard $(SLICE_LIB) $(SLICE_LEF)),$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(ECO)/synth/rtd_top.v: $(ECO)/synth.key
	mkdir -p $(@D)
	cd $(ROOT) && SYNTH_OUT=$(@D) SYNTH_FILES="$(ECO_RTL)" SYNTH_SLICE_RTL=$(ECO_SRC)/rtl/rtd_slice.sv SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  gatesyn --run-record $(@D)/record.json tools/synth_top.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log

eco-synth: $(ECO)/synth/rtd_top.v

# The edits start from the released top's final database and leave it as it is.
ECO_ENV = THREADS=$(TOP_THREADS) BLOCK_BUILD=$(ECO) SDC_FUNC=$(TOP_SDC) NETLIST=$(ECO)/synth/rtd_top.v \
	ECO_START=$(TOP)/final/rtd_top.odb ECO_SPEF_SLOW=$(ECO_SIGNOFF_EDIT)/parasitics/SS.spef \
	ECO_SPEF_FAST=$(ECO_SIGNOFF_EDIT)/parasitics/FF.spef
run_eco = cd $(ROOT) && $(ECO_ENV) laypnr -exit $(1) > $(2) 2>&1 || { grep -h 'ERROR\|^Error\|^check:' $(2) | tail -20; exit 1; }

$(ECO)/edit.key: $(TOP)/final/rtd_top.def FORCE
	$(call top_key,$< $(TOP_COMMON) $(TOP_FLOW)/clear_eco.tcl $(TOP_SDC),threads $(TOP_THREADS))

$(ECO)/edit/rtd_top.def: $(ECO)/edit.key
	mkdir -p $(@D)
	$(call run_eco,$(TOP_FLOW)/clear_eco.tcl,$(@D)/edit.log)
	grep -h '^check:\|^eco:' $(@D)/edit.log

eco-edit: $(ECO)/edit/rtd_top.def

# sign-off's extraction of the edited top, for the repair
$(ECO)/parasitics.key: $(ECO)/edit/rtd_top.def $(ECO)/synth/rtd_top.v FORCE
	$(call top_key,$(ECO)/edit/rtd_top.def $(ECO)/synth/rtd_top.v,)

$(ECO_SIGNOFF_EDIT)/parasitics/FF.spef: $(ECO)/parasitics.key
	signoff run signoff/rtd_top_eco.toml -j $(SIGNOFF_JOBS) -D stage=edit --only parasitics --out $(ECO_SIGNOFF_EDIT) \
	  > $(ECO)/edit/parasitics.log 2>&1 || { tail -5 $(ECO)/edit/parasitics.log; exit 1; }
	test -s $(ECO_SIGNOFF_EDIT)/parasitics/SS.spef -a -s $@

eco-parasitics: $(ECO_SIGNOFF_EDIT)/parasitics/FF.spef

$(ECO)/final.key: $(ECO_SIGNOFF_EDIT)/parasitics/FF.spef FORCE
	$(call top_key,$(ECO)/edit/rtd_top.def $(TOP_COMMON) $(TOP_FLOW)/clear_repair.tcl $(TOP_SDC),)

$(ECO)/final/rtd_top.def: $(ECO)/final.key
	mkdir -p $(@D)
	$(call run_eco,$(TOP_FLOW)/clear_repair.tcl,$(@D)/final.log)
	grep -h '^check:\|^eco:' $(@D)/final.log

eco-final: $(ECO)/final/rtd_top.def

$(ECO)/gds.key: $(ECO)/final/rtd_top.def FORCE
	test -f $(SLICE_GDS) || { echo "gds: no slice GDS at $(SLICE_GDS)"; exit 1; }
	$(call top_key,$< $(SLICE_GDS) $(SLICE_LEF) $(ROOT)/flow/lib/stream_gds.py $(TOP_FLOW)/merge_slice.py,)

$(ECO)/final/rtd_top.gds: $(ECO)/gds.key
	$(PYTHON_EXE) $(ROOT)/flow/lib/stream_gds.py --def $(ECO)/final/rtd_top.def --top rtd_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) --black-box rtd_slice \
	  --out $(@D)/rtd_top_cells.gds > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }
	$(PYTHON_EXE) $(TOP_FLOW)/merge_slice.py --top-gds $(@D)/rtd_top_cells.gds --block-gds $(SLICE_GDS) --block rtd_slice \
	  --block-lef $(SLICE_LEF) --out $@.new >> $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }
	mv $@.new $@
	grep -h '^stream:\|^merge:' $(@D)/stream.log

eco-gds: $(ECO)/final/rtd_top.gds

# Own checks on release 1.1's database: flat timing from its sign-off run, the bus plan, scan
# shift, reset from an unknown start and the targets, each into a folder of its own.
ECO_SIGNOFF := $(ROOT)/build/signoff/rtd_top_eco
ECO_CHECKS := $(ROOT)/build/checks_eco
ECO_DESIGN_FILES = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ECO_SRC)/design.json'))['files']))")

.PHONY: eco-flat eco-bus-check eco-checks eco-bench eco-views eco-picture

eco-flat:
	$(MAKE) top-flat FLAT=$(ECO)/flat FLAT_TOP_OUT=$(ECO_SIGNOFF)

eco-bus-check: $(ECO)/final/rtd_top.def
	mkdir -p $(ECO)/bus_check
	rm -f $(ECO)/bus_check/report.txt
	cd $(ROOT) && $(ECO_ENV) BUS_CHECK_DB=$(ECO)/final/rtd_top.odb BUS_PLAN=$(BUS_PLAN) BUS_CHECK_REPORT=$(ECO)/bus_check/report.txt \
	  laypnr -exit $(TOP_FLOW)/bus_check.tcl > $(ECO)/bus_check/bus_check.log 2>&1; status=$$?; \
	  cat $(ECO)/bus_check/report.txt; grep -h '^bus check:\|ERROR' $(ECO)/bus_check/bus_check.log; exit $$status

eco-checks: $(ECO_SRC)/design.json
	$(MAKE) -f $(ROOT)/mk/checks.mk checks CHECKS=$(ECO_CHECKS) TOP_NETLIST=$(ECO)/final/rtd_top.v \
	  TOP_DEF=$(ECO)/final/rtd_top.def TOP_SPEF=$(ECO_SIGNOFF)/parasitics/SS.spef \
	  XCHECK_RTL="$(addprefix $(ROOT)/,$(ECO_DESIGN_FILES)) $(ECO_SRC)/model/ICGx1_ASAP7_75t_R.sv $(ECO_SRC)/model/fakeram7_64x256.sv"

# The bench runs that sign-off does not make, on the patched copy, from inside it
ECO_BENCH_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('$(ROOT)/design.json'))['files']))")

eco-bench: $(ECO_SRC)/design.json
	$(MAKE) -f $(ECO_SRC)/mk/bench.mk bench-extra BENCH_BUILD=$(ECO)/benches BENCH_RTL="$(ECO_BENCH_RTL)"

# The top's abstract and timing views of release 1.1, one corner a session as for release 1.0
$(ECO)/views/rtd_top_%.lib: $(ECO)/final/rtd_top.def $(TOP)/views/rtd_top.views.sdc $(TOP_FLOW)/views.tcl
	mkdir -p $(@D)
	cd $(ROOT) && $(ECO_ENV) VIEW_CORNER=$* VIEW_SDC=$(TOP)/views/rtd_top.views.sdc \
	  VIEW_SLICE_LIB=$(ROOT)/build/rtd_slice/views/rtd_slice_$*.lib \
	  laypnr -exit $(TOP_FLOW)/views.tcl > $(@D)/$*.log 2>&1 || { grep -h 'ERROR\|^Error' $(@D)/$*.log | tail -20; exit 1; }
	grep -h '^views:' $(@D)/$*.log

$(ECO)/views/rtd_top.lef: $(ECO)/views/rtd_top_SS.lib

eco-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(ECO)/views/rtd_top_$(corner).lib) $(ECO)/views/rtd_top.lef

# The west half of the north band with the cells that the ECO added, drawn by OpenROAD since the
# layout tool draws none. The run record keeps a copy.
eco-picture: $(ECO)/final/rtd_top.def
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(ECO) openroad -exit -no_init $(TOP_FLOW)/clear_picture.tcl \
	  > $(ECO)/final/picture.log 2>&1 || { tail -5 $(ECO)/final/picture.log; exit 1; }
	convert $(ECO)/final/north_band.png -colors 32 $(ROOT)/runs/026-north-band.png
