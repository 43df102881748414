# Synthesis (gatesyn), layout (laypnr) and equivalence (eqcheck) of the slice
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
THREADS ?= 4
export PLATFORM_DIR THREADS

SYNTH_EFFORT ?= medium
SYNTH_LEAK_PRICE ?= 0.04

SLICE := $(ROOT)/build/rtd_slice
SLICE_FLOW := $(ROOT)/flow/rtd_slice
SLICE_SDC := $(ROOT)/constraints/rtd_slice.func.sdc
SLICE_UNITS := rtd_slice rtd_slice_* rtd_bank rtd_pair rtd_reduce rtd_issue rtd_aging rtd_prio_enc \
	rtd_record_out rtd_sram_64x256 rtd_clock_gate rtd_check_enable
SLICE_RTL := $(ROOT)/rtl/rtd_pkg.sv $(sort $(foreach unit,$(SLICE_UNITS),$(wildcard $(ROOT)/rtl/$(unit).sv)))
# the procedures that the release flows read; the spare cell stages name theirs apart
FLOW_LIB := $(addprefix $(ROOT)/flow/lib/,checks.tcl kit.tcl scan.tcl)

# Each stage runs again only when the content of what it reads changes: its key file is rewritten
# only when the hash of its inputs and settings differs.
refresh_key = @mkdir -p $(@D); { sha256sum $(1); echo '$(2)'; } | sed 's| /.*/| |' | sha256sum > $@.new; \
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE slice-synth slice-floorplan slice-global slice-place slice-cts slice-route slice-final slice-eco slice-gds slice-views slice-ci slice-eqcheck slice-links slice-picture
FORCE:

# synthesis
$(SLICE)/synth.key: FORCE
	$(call refresh_key,$(SLICE_RTL) $(ROOT)/tools/synth.tcl $(SLICE_SDC),$(SYNTH_EFFORT) $(SYNTH_LEAK_PRICE))

$(SLICE)/synth/rtd_slice.v: $(SLICE)/synth.key
	mkdir -p $(@D)
	cd $(ROOT) && SYNTH_TOP=rtd_slice SYNTH_OUT=$(@D) SYNTH_FILES="$(SLICE_RTL)" SYNTH_SDC=$(SLICE_SDC) \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  gatesyn --run-record $(@D)/record.json tools/synth.tcl > $(@D)/synth.log 2>&1 \
	  || { tail -20 $(@D)/synth.log; exit 1; }
	grep -h 'FLOW-040\|PROOF-001' $(@D)/synth.log

slice-synth: $(SLICE)/synth/rtd_slice.v

# layout stages
LAYOUT_ENV = BLOCK_BUILD=$(SLICE) SDC_FUNC=$(SLICE_SDC) NETLIST=$(SLICE)/synth/rtd_slice.v FINAL_FROM=$(FINAL_FROM) \
	ECO_SPEF_SLOW=$(ECO_SPEF)/SS.spef ECO_SPEF_FAST=$(ECO_SPEF)/FF.spef
run_layout = cd $(ROOT) && $(LAYOUT_ENV) laypnr -exit $(1) > $(2) 2>&1 || { grep -h 'ERROR\|^Error\|^check:' $(2) | tail -20; exit 1; }

$(SLICE)/floorplan.key: $(SLICE)/synth/rtd_slice.v FORCE
	$(call refresh_key,$< $(FLOW_LIB) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/pdn.tcl $(SLICE_SDC),)

$(SLICE)/floorplan/rtd_slice.def: $(SLICE)/floorplan.key
	mkdir -p $(@D)
	$(call run_layout,$(SLICE_FLOW)/floorplan.tcl,$(@D)/floorplan.log)

$(SLICE)/global.key: $(SLICE)/floorplan/rtd_slice.def FORCE
	$(call refresh_key,$< $(FLOW_LIB) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/global_place.tcl $(SLICE_SDC),)

$(SLICE)/global/rtd_slice.def: $(SLICE)/global.key
	mkdir -p $(@D)
	$(call run_layout,$(SLICE_FLOW)/global_place.tcl,$(@D)/global.log)
	grep -h '^check:\|^worst slack\|^tns\|^Design area' $(@D)/global.log

$(SLICE)/place.key: $(SLICE)/global/rtd_slice.def FORCE
	$(call refresh_key,$< $(FLOW_LIB) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/place.tcl $(SLICE_SDC),)

$(SLICE)/place/rtd_slice.def: $(SLICE)/place.key
	mkdir -p $(@D)
	$(call run_layout,$(SLICE_FLOW)/place.tcl,$(@D)/place.log)
	grep -h '^check:\|^placed:' $(@D)/place.log

$(SLICE)/cts.key: $(SLICE)/place/rtd_slice.def FORCE
	$(call refresh_key,$< $(FLOW_LIB) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/cts.tcl $(SLICE_SDC),)

$(SLICE)/cts/rtd_slice.def: $(SLICE)/cts.key
	mkdir -p $(@D)
	$(call run_layout,$(SLICE_FLOW)/cts.tcl,$(@D)/cts.log)
	grep -h '^check:\|^cts:' $(@D)/cts.log

$(SLICE)/route.key: $(SLICE)/cts/rtd_slice.def FORCE
	$(call refresh_key,$< $(FLOW_LIB) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/route.tcl $(SLICE_SDC),)

$(SLICE)/route/rtd_slice.def: $(SLICE)/route.key
	mkdir -p $(@D)
	$(call run_layout,$(SLICE_FLOW)/route.tcl,$(@D)/route.log)
	grep -h '^check:\|^route:\|GRT-9010\|DRT-0199' $(@D)/route.log | tail -6

# The final database is filled from the routed one, or from the ECO once that is newer.
FINAL_FROM ?= $(if $(shell test $(SLICE)/eco/rtd_slice.def -nt $(SLICE)/route/rtd_slice.def && echo newer),eco,route)

$(SLICE)/final.key: $(SLICE)/$(FINAL_FROM)/rtd_slice.def FORCE
	$(call refresh_key,$< $(FLOW_LIB) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/final.tcl $(SLICE_SDC),$(FINAL_FROM))

$(SLICE)/final/rtd_slice.def: $(SLICE)/final.key
	mkdir -p $(@D)
	$(call run_layout,$(SLICE_FLOW)/final.tcl,$(@D)/final.log)
	grep -h '^check:\|^final:' $(@D)/final.log

# ECO on the final database with sign-off's parasitics, which must come from a sign-off run on
# that same database. The final views are then written again from the ECO. A round runs only
# when slice-eco asks for it: were the parasitics a prerequisite, every make after a sign-off
# run would start another round and part the layout from the one signed off.
ECO_SPEF ?= $(ROOT)/build/signoff/rtd_slice/parasitics

$(SLICE)/eco/rtd_slice.def: $(SLICE)/route/rtd_slice.def $(SLICE_FLOW)/eco.tcl
	test $(ECO_SPEF)/SS.spef -nt $(SLICE)/final/rtd_slice.def -a $(ECO_SPEF)/SS.spef -nt $(SLICE)/route/rtd_slice.def \
	  || { echo "eco: sign-off's parasitics are older than the final database: make slice-gds FINAL_FROM=route, sign off, then make slice-eco"; exit 1; }
	mkdir -p $(@D)
	$(call run_layout,$(SLICE_FLOW)/eco.tcl,$(@D)/eco.log)
	grep -h '^check:\|^eco:' $(@D)/eco.log

slice-eco:
	$(MAKE) -W $(SLICE_FLOW)/eco.tcl $(SLICE)/eco/rtd_slice.def
	$(MAKE) FINAL_FROM=eco slice-gds slice-views

# GDS: the final DEF with the kit's cell layouts, streamed by KLayout. The SRAM has no layout in
# the platform and stays an empty cell.
GDS_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(PLATFORM_DIR)/lef/fakeram7_64x256.lef
GDS_CELLS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

$(SLICE)/final/rtd_slice.gds: $(SLICE)/final/rtd_slice.def $(ROOT)/flow/lib/stream_gds.py
	$(PYTHON_EXE) $(ROOT)/flow/lib/stream_gds.py --def $< --top rtd_slice --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --black-box 'fakeram7_*' --out $@ > $(@D)/stream.log 2>&1 \
	  || { tail -5 $(@D)/stream.log; exit 1; }
	grep -h '^stream:' $(@D)/stream.log

# Views for the top: the abstract and one timing model a corner, each written in a session of
# its own from the functional constraints without their driving cells.
VIEW_STAGE ?= final
VIEW_CORNERS := SS TT FF

$(SLICE)/views/rtd_slice.views.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SLICE)/views/rtd_slice_%.lib: $(SLICE)/$(VIEW_STAGE)/rtd_slice.def $(SLICE)/views/rtd_slice.views.sdc $(SLICE_FLOW)/views.tcl
	cd $(ROOT) && $(LAYOUT_ENV) VIEW_CORNER=$* VIEW_STAGE=$(VIEW_STAGE) VIEW_SDC=$(SLICE)/views/rtd_slice.views.sdc \
	  laypnr -exit $(SLICE_FLOW)/views.tcl > $(SLICE)/views/$*.log 2>&1 || { grep -h 'ERROR\|^Error' $(SLICE)/views/$*.log | tail -20; exit 1; }
	grep -h '^views:' $(SLICE)/views/$*.log

$(SLICE)/views/rtd_slice.lef: $(SLICE)/views/rtd_slice_SS.lib

slice-views: $(foreach corner,$(VIEW_CORNERS),$(SLICE)/views/rtd_slice_$(corner).lib) $(SLICE)/views/rtd_slice.lef

slice-floorplan: $(SLICE)/floorplan/rtd_slice.def
slice-global: $(SLICE)/global/rtd_slice.def
slice-place: $(SLICE)/place/rtd_slice.def
slice-cts: $(SLICE)/cts/rtd_slice.def
slice-route: $(SLICE)/route/rtd_slice.def
slice-final: $(SLICE)/final/rtd_slice.def
slice-gds: $(SLICE)/final/rtd_slice.gds
slice-ci: slice-global slice-eqcheck

# The first synthesis at every allowed LINKS, from scratch copies of the package.
LINKS_SWEEP := 16 20 24 28 32

$(SLICE)/links/L%/cells.txt: $(SLICE_RTL) $(ROOT)/tools/synth.tcl $(SLICE_SDC)
	mkdir -p $(@D)
	sed 's/parameter int LINKS = [0-9]*;/parameter int LINKS = $*;/' $(ROOT)/rtl/rtd_pkg.sv > $(@D)/rtd_pkg.sv
	grep -q 'LINKS = $*;' $(@D)/rtd_pkg.sv
	cd $(ROOT) && SYNTH_TOP=rtd_slice SYNTH_OUT=$(@D) SYNTH_SDC=$(SLICE_SDC) \
	  SYNTH_FILES="$(@D)/rtd_pkg.sv $(filter-out %/rtd_pkg.sv,$(SLICE_RTL))" \
	  SYNTH_EFFORT=$(SYNTH_EFFORT) SYNTH_LEAK_PRICE=$(SYNTH_LEAK_PRICE) \
	  gatesyn tools/synth.tcl > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

slice-links: $(foreach links,$(LINKS_SWEEP),$(SLICE)/links/L$(links)/cells.txt)
	python3 $(ROOT)/tools/cell_table.py $^ | tee $(SLICE)/links/table.txt

# Pictures come from OpenROAD itself, since the layout tool draws none.
PICTURE_STAGE ?= place
PICTURE_RESOLUTION ?= 0.2
PICTURE_WIDTH ?= 360

slice-picture: $(SLICE)/$(PICTURE_STAGE)/rtd_slice.def
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(SLICE) PICTURE_STAGE=$(PICTURE_STAGE) \
	  PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) openroad -exit -no_init $(SLICE_FLOW)/picture.tcl \
	  > $(SLICE)/$(PICTURE_STAGE)/picture.log 2>&1 || { tail -5 $(SLICE)/$(PICTURE_STAGE)/picture.log; exit 1; }
	convert $(SLICE)/$(PICTURE_STAGE)/rtd_slice.png -resize $(PICTURE_WIDTH)x -colors 32 $(SLICE)/$(PICTURE_STAGE)/rtd_slice_small.png

# Equivalence of the last CI netlist (scan flops in, chains stitched) with the RTL, with shift off.
# The checker refuses links and inputs in its own folder, so it runs in the real folder with the
# inputs one below.
EQ := $(realpath $(ROOT)/build)/rtd_slice/eqcheck
EQ_LIBS := $(foreach vt,L R SL,$(foreach group,AO INVBUF OA SIMPLE SEQ,\
	$(wildcard $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)VT_SS_nldm_*.lib*))) \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib
comma := ,

slice-eqcheck: $(SLICE)/global/rtd_slice.def $(SLICE)/synth/rtd_slice.v
	rm -rf $(EQ) && mkdir -p $(EQ)/in
	cd $(ROOT) && gatesyn ref --top rtd_slice $(addprefix --lib ,$(EQ_LIBS)) --remove-port scan_out \
	  --findings $(EQ)/in/findings.txt -o $(EQ)/in/ref.v $(SLICE_RTL) > $(EQ)/ref.log 2>&1 \
	  || { tail -20 $(EQ)/ref.log; exit 1; }
	python3 $(ROOT)/tools/drop_outputs.py scan_out < $(SLICE)/global/rtd_slice.v > $(EQ)/in/net.v
	cp -r $(SLICE)/synth/stages $(EQ)/in/stages
	# The slice reads the pending bit of its hole's candidate, whose link field can name links
	# past LINKS, and the RTL gives that read no value; it is never made, since the candidate
	# always comes from a pending entry, so an x of the RTL may take any value.
	printf '%s\n' \
	  "input_paths:" \
	  "  - ['in/ref.v', 'in/ref.v.boxes']" \
	  "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: rtd_slice" \
	  "verilog_design2_top: rtd_slice" \
	  "liberty_files: [$(subst ' ','$(comma) ',$(patsubst %,'%',$(strip $(EQ_LIBS))))]" \
	  "mode: replace" \
	  "golden_x: dont_care" \
	  "coarse_cells: true" \
	  "clock: [core_clk]" \
	  "constants: {scan_en: 0}" \
	  "hints: ['in/stages']" \
	  "threads: $(THREADS)" \
	  "budget_wall_s: 1200" \
	  "report_json: report.json" > $(EQ)/job.yaml
	cd $(EQ) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -5 eqcheck.log; exit $$status
