# Synthesis (gatesyn) and layout (laypnr) of the subsystem top, with the slices as hardened blocks
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
export PLATFORM_DIR THREADS
# The top's layout runs repeat exactly only at one thread count: eight, as its recorded runs used.
TOP_THREADS := 8

SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04

TOP := $(ROOT)/build/rtd_top
TOP_FLOW := $(ROOT)/flow/rtd_top
TOP_SDC := $(ROOT)/constraints/rtd_top.func.sdc
TOP_UNITS := rtd_top rtd_north_port rtd_link_mask rtd_in_station rtd_out_station rtd_south_port \
	rtd_record_fifo rtd_regs rtd_ahb_slave rtd_counter rtd_hold_register rtd_pipe rtd_sync \
	rtd_reset_sync rtd_clock_gate rtd_check_enable
TOP_RTL := $(ROOT)/rtl/rtd_pkg.sv $(ROOT)/rtl/rtd_map_pkg.sv $(foreach unit,$(TOP_UNITS),$(ROOT)/rtl/$(unit).sv)
TOP_COMMON := $(FLOW_LIB) $(TOP_FLOW)/setup.tcl $(TOP_FLOW)/netlist.tcl
TOP_FLOORPLAN_FILES := $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,floorplan.tcl pdn.tcl pins.tcl stations.tcl bands.tcl)
TOP_PLACE_FILES := $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,place.tcl scan.tcl bus_plan.tcl bus_plan.csv)

# The slice's abstract and slow-corner view, as its flow writes them, and its RTL, which stands
# for it in synthesis until they exist
SLICE_LEF ?= $(ROOT)/build/rtd_slice/views/rtd_slice.lef
SLICE_LIB ?= $(ROOT)/build/rtd_slice/views/rtd_slice_SS.lib
SLICE_LIB_FAST ?= $(ROOT)/build/rtd_slice/views/rtd_slice_FF.lib
export SLICE_LEF SLICE_LIB SLICE_LIB_FAST

# A stage runs again only when the content of what it reads changes.
top_key = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sed 's| /.*/| |' | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE top-synth top-floorplan top-place top-congestion top-picture top-cts top-route top-eco top-final top-gds \
	top-bus-check top-flat top-views top-picture-routed
FORCE:

# synthesis
$(TOP)/synth.key: FORCE
	$(call top_key,$(TOP_RTL) $(ROOT)/rtl/rtd_slice.sv $(ROOT)/tools/synth_top.tcl $(TOP_SDC) $(wildcard $(SLICE_LIB) $(SLICE_LEF)),$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(TOP)/synth/rtd_top.v: $(TOP)/synth.key
	mkdir -p $(@D)
	cd $(ROOT) && SYNTH_OUT=$(@D) SYNTH_FILES="$(TOP_RTL)" SYNTH_SLICE_RTL=$(ROOT)/rtl/rtd_slice.sv SYNTH_SDC=$(TOP_SDC) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  gatesyn --run-record $(@D)/record.json tools/synth_top.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log

top-synth: $(TOP)/synth/rtd_top.v

# layout stages
TOP_ENV = THREADS=$(TOP_THREADS) BLOCK_BUILD=$(TOP) SDC_FUNC=$(TOP_SDC) NETLIST=$(TOP)/synth/rtd_top.v
run_top = cd $(ROOT) && $(TOP_ENV) laypnr -exit $(1) > $(2) 2>&1 || { grep -h 'ERROR\|^Error\|^check:' $(2) | tail -20; exit 1; }

$(TOP)/floorplan.key: $(TOP)/synth/rtd_top.v FORCE
	$(call top_key,$< $(TOP_FLOORPLAN_FILES) $(TOP_SDC) $(SLICE_LEF) $(SLICE_LIB),threads $(TOP_THREADS))

$(TOP)/floorplan/rtd_top.def: $(TOP)/floorplan.key
	mkdir -p $(@D)
	$(call run_top,$(TOP_FLOW)/floorplan.tcl,$(@D)/floorplan.log)
	grep -h '^floorplan: die\|^Design area' $(@D)/floorplan.log

$(TOP)/place.key: $(TOP)/floorplan/rtd_top.def FORCE
	$(call top_key,$< $(TOP_PLACE_FILES) $(TOP_SDC),)

$(TOP)/place/rtd_top.def: $(TOP)/place.key
	mkdir -p $(@D)
	$(call run_top,$(TOP_FLOW)/place.tcl,$(@D)/place.log)
	grep -h '^check:\|^worst slack\|^tns\|^Design area' $(@D)/place.log

$(TOP)/congestion/cut.txt: $(TOP)/place/rtd_top.def
	mkdir -p $(@D)
	$(call run_top,$(TOP_FLOW)/congestion.tcl,$(@D)/congestion.log)
	cat $@

$(TOP)/cts.key: $(TOP)/place/rtd_top.def FORCE
	$(call top_key,$< $(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/bus_plan.tcl $(TOP_SDC) $(SLICE_LIB_FAST),)

$(TOP)/cts/rtd_top.def: $(TOP)/cts.key
	mkdir -p $(@D)
	$(call run_top,$(TOP_FLOW)/cts.tcl,$(@D)/cts.log)
	grep -h '^check:\|^cts:\|^worst slack\|^tns' $(@D)/cts.log

$(TOP)/route.key: $(TOP)/cts/rtd_top.def FORCE
	$(call top_key,$< $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,route.tcl bus_plan.tcl bus_plan.csv cuts.tcl) $(TOP_SDC),)

$(TOP)/route/rtd_top.def: $(TOP)/route.key
	mkdir -p $(@D)
	$(call run_top,$(TOP_FLOW)/route.tcl,$(@D)/route.log)
	grep -h '^check:\|^route:\|GRT-9010' $(@D)/route.log | tail -8
	convert $(@D)/worst_cut.ppm -scale 400% $(@D)/worst_cut.png

$(TOP)/eco.key: $(TOP)/route/rtd_top.def FORCE
	$(call top_key,$< $(TOP_COMMON) $(addprefix $(TOP_FLOW)/,eco.tcl bus_plan.tcl bus_plan.csv) $(TOP_SDC),)

$(TOP)/eco/rtd_top.def: $(TOP)/eco.key
	mkdir -p $(@D)
	$(call run_top,$(TOP_FLOW)/eco.tcl,$(@D)/eco.log)
	grep -h '^check:\|^eco:' $(@D)/eco.log

$(TOP)/final.key: $(TOP)/eco/rtd_top.def FORCE
	$(call top_key,$< $(TOP_COMMON) $(TOP_FLOW)/final.tcl $(TOP_SDC),)

$(TOP)/final/rtd_top.def: $(TOP)/final.key
	mkdir -p $(@D)
	$(call run_top,$(TOP_FLOW)/final.tcl,$(@D)/final.log)
	grep -h '^check:\|^worst slack\|^tns' $(@D)/final.log

# GDS: the kit's cells are streamed with the final DEF, and the slice's own GDS then takes the
# place of its empty cell.
SLICE_GDS ?= $(ROOT)/build/rtd_slice/final/rtd_slice.gds
TOP_GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(SLICE_LEF)
TOP_GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The slice's GDS is read by its checksum only, so that make never tries to build it from here.
$(TOP)/gds.key: $(TOP)/final/rtd_top.def FORCE
	test -f $(SLICE_GDS) || { echo "gds: no slice GDS at $(SLICE_GDS)"; exit 1; }
	$(call top_key,$< $(SLICE_GDS) $(SLICE_LEF) $(ROOT)/flow/lib/stream_gds.py $(TOP_FLOW)/merge_slice.py,)

$(TOP)/final/rtd_top.gds: $(TOP)/gds.key
	$(PYTHON_EXE) $(ROOT)/flow/lib/stream_gds.py --def $(TOP)/final/rtd_top.def --top rtd_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TOP_GDS_LEFS)) $(addprefix --gds ,$(TOP_GDS_CELLS)) --black-box rtd_slice \
	  --out $(@D)/rtd_top_cells.gds > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }
	$(PYTHON_EXE) $(TOP_FLOW)/merge_slice.py --top-gds $(@D)/rtd_top_cells.gds --block-gds $(SLICE_GDS) --block rtd_slice \
	  --block-lef $(SLICE_LEF) --out $@.new >> $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }
	mv $@.new $@
	grep -h '^stream:\|^merge:' $(@D)/stream.log

# Views for the chip: the abstract and one timing model a corner, each written in a session of
# its own with the slice's model of that corner, from the functional constraints without their
# driving cells.
TOP_VIEW_CORNERS := SS TT FF

$(TOP)/views/rtd_top.views.sdc: $(TOP_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(TOP)/views/rtd_top_%.lib: $(TOP)/final/rtd_top.def $(TOP)/views/rtd_top.views.sdc $(TOP_FLOW)/views.tcl
	cd $(ROOT) && $(TOP_ENV) VIEW_CORNER=$* VIEW_SDC=$(TOP)/views/rtd_top.views.sdc \
	  VIEW_SLICE_LIB=$(ROOT)/build/rtd_slice/views/rtd_slice_$*.lib \
	  laypnr -exit $(TOP_FLOW)/views.tcl > $(TOP)/views/$*.log 2>&1 || { grep -h 'ERROR\|^Error' $(TOP)/views/$*.log | tail -20; exit 1; }
	grep -h '^views:' $(TOP)/views/$*.log

$(TOP)/views/rtd_top.lef: $(TOP)/views/rtd_top_SS.lib

top-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(TOP)/views/rtd_top_$(corner).lib) $(TOP)/views/rtd_top.lef

# The routed top against the bus plan. BUS_PLAN names another plan, to see the check fail.
BUS_PLAN ?= $(TOP_FLOW)/bus_plan.csv
top-bus-check: $(TOP)/final/rtd_top.def
	mkdir -p $(TOP)/bus_check
	rm -f $(TOP)/bus_check/report.txt
	cd $(ROOT) && $(TOP_ENV) BUS_CHECK_DB=$(TOP)/final/rtd_top.odb BUS_PLAN=$(BUS_PLAN) BUS_CHECK_REPORT=$(TOP)/bus_check/report.txt \
	  laypnr -exit $(TOP_FLOW)/bus_check.tcl > $(TOP)/bus_check/bus_check.log 2>&1; status=$$?; \
	  cat $(TOP)/bus_check/report.txt; grep -h '^bus check:\|ERROR' $(TOP)/bus_check/bus_check.log; exit $$status

# Flat timing of both levels from their sign-off runs, each mode and corner in a session of its
# own. The kit's clock gates are read without the condition on their clock arc, which would
# stop the clock where the scan enable holds SE at 1.
FLAT := $(TOP)/flat
FLAT_TOP_OUT ?= $(ROOT)/build/signoff/rtd_top
FLAT_SLICE_OUT ?= $(ROOT)/build/signoff/rtd_slice
flat_libs = $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_$(1)_nldm_2[12]*.lib.gz)) \
	$(FLAT)/lib/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

$(FLAT)/lib/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	mkdir -p $(@D)
	sed 's/^\( *\)when : "(ENA) + (!ENA \* SE)";/\1/' $< > $@

top-flat: $(call flat_libs,SS) $(call flat_libs,FF)
	status=0; \
	for mode in func shift; do for corner in SS FF; do \
	  mkdir -p $(FLAT)/$$mode/$$corner; \
	  if [ $$corner = SS ]; then libs="$(call flat_libs,SS)"; else libs="$(call flat_libs,FF)"; fi; \
	  FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) \
	    FLAT_REPORTS=$(FLAT)/$$mode/$$corner FLAT_SDC=$(ROOT)/constraints/rtd_top.$$mode.sdc FLAT_LIBS="$$libs" \
	    sta -no_init -exit -threads $(THREADS) $(ROOT)/scripts/flat_timing.tcl > $(FLAT)/$$mode/$$corner/flat.log 2>&1 || status=1; \
	  grep -h '^flat:\|^Error' $(FLAT)/$$mode/$$corner/flat.log; \
	done; done; exit $$status

top-floorplan: $(TOP)/floorplan/rtd_top.def
top-place: $(TOP)/place/rtd_top.def
top-congestion: $(TOP)/congestion/cut.txt
top-cts: $(TOP)/cts/rtd_top.def
top-route: $(TOP)/route/rtd_top.def
top-eco: $(TOP)/eco/rtd_top.def
top-final: $(TOP)/final/rtd_top.def
top-gds: $(TOP)/final/rtd_top.gds

# Pictures come from OpenROAD itself, since the layout tool draws none. The documents keep a copy.
top-picture: $(TOP)/place/rtd_top.def
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(TOP) PICTURE_STAGE=place openroad -exit -no_init $(TOP_FLOW)/picture.tcl \
	  > $(TOP)/place/picture.log 2>&1 || { tail -5 $(TOP)/place/picture.log; exit 1; }
	convert $(TOP)/place/rtd_top.png -colors 48 $(ROOT)/doc/rtd_top_place.png

top-picture-routed: $(TOP)/final/rtd_top.def
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(TOP) PICTURE_STAGE=final openroad -exit -no_init $(TOP_FLOW)/picture.tcl \
	  > $(TOP)/final/picture.log 2>&1 || { tail -5 $(TOP)/final/picture.log; exit 1; }
	convert $(TOP)/final/rtd_top.png -resize 50% -colors 64 $(ROOT)/doc/rtd_top_routed.png
