# Spare cells added to each level's final database (laypnr), each edited database extracted by
# sign-off before its hold repair. The final databases are read, never written.
SPARE_SLICE := $(ROOT)/build/rtd_slice_spares
SPARE_TOP := $(ROOT)/build/rtd_top_spares
SPARE_SLICE_SIGNOFF_EDIT := $(ROOT)/build/signoff/rtd_slice_spares_edit
SPARE_TOP_SIGNOFF_EDIT := $(ROOT)/build/signoff/rtd_top_spares_edit
SPARE_COMMON := $(ROOT)/flow/lib/spares.tcl

.PHONY: spares-slice-edit spares-slice-final spares-slice-gds spares-slice-views spares-slice \
	spares-top-edit spares-top-final spares-top-gds spares-top

# slice: the clusters, tie nets routed
SPARE_SLICE_ENV = BLOCK_BUILD=$(SPARE_SLICE) SDC_FUNC=$(SLICE_SDC) NETLIST=$(SLICE)/synth/rtd_slice.v \
	SPARES_START=$(SLICE)/final/rtd_slice.odb SPARES_SPEF_SLOW=$(SPARE_SLICE_SIGNOFF_EDIT)/parasitics/SS.spef \
	SPARES_SPEF_FAST=$(SPARE_SLICE_SIGNOFF_EDIT)/parasitics/FF.spef
run_spare_slice = cd $(ROOT) && $(SPARE_SLICE_ENV) laypnr -exit $(1) > $(2) 2>&1 || { grep -h 'ERROR\|^Error\|^check:\|^spares:' $(2) | tail -20; exit 1; }

$(SPARE_SLICE)/edit.key: $(SLICE)/final/rtd_slice.def FORCE
	$(call refresh_key,$< $(FLOW_LIB) $(SPARE_COMMON) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/spares.tcl $(SLICE_SDC),threads $(THREADS))

$(SPARE_SLICE)/edit/rtd_slice.def: $(SPARE_SLICE)/edit.key
	mkdir -p $(@D)
	$(call run_spare_slice,$(SLICE_FLOW)/spares.tcl,$(@D)/edit.log)
	grep -h '^check:\|^spares:' $(@D)/edit.log

spares-slice-edit: $(SPARE_SLICE)/edit/rtd_slice.def

# sign-off's extraction of the edited slice, for the repair
$(SPARE_SLICE)/parasitics.key: $(SPARE_SLICE)/edit/rtd_slice.def FORCE
	$(call refresh_key,$(SPARE_SLICE)/edit/rtd_slice.def $(SLICE)/synth/rtd_slice.v,)

$(SPARE_SLICE_SIGNOFF_EDIT)/parasitics/FF.spef: $(SPARE_SLICE)/parasitics.key
	signoff run signoff/rtd_slice_spares.toml -j $(SIGNOFF_JOBS) -D stage=edit --only frozen,parasitics --out $(SPARE_SLICE_SIGNOFF_EDIT) \
	  > $(SPARE_SLICE)/edit/parasitics.log 2>&1 || { tail -5 $(SPARE_SLICE)/edit/parasitics.log; exit 1; }
	test -s $(SPARE_SLICE_SIGNOFF_EDIT)/parasitics/SS.spef -a -s $@

$(SPARE_SLICE)/final.key: $(SPARE_SLICE_SIGNOFF_EDIT)/parasitics/FF.spef FORCE
	$(call refresh_key,$(SPARE_SLICE)/edit/rtd_slice.def $(FLOW_LIB) $(SPARE_COMMON) $(SLICE_FLOW)/setup.tcl $(SLICE_FLOW)/spares_repair.tcl $(SLICE_SDC),threads $(THREADS))

$(SPARE_SLICE)/final/rtd_slice.def: $(SPARE_SLICE)/final.key
	mkdir -p $(@D)
	$(call run_spare_slice,$(SLICE_FLOW)/spares_repair.tcl,$(@D)/final.log)
	grep -h '^check:\|^spares:' $(@D)/final.log

spares-slice-final: $(SPARE_SLICE)/final/rtd_slice.def

$(SPARE_SLICE)/final/rtd_slice.gds: $(SPARE_SLICE)/final/rtd_slice.def $(ROOT)/flow/lib/stream_gds.py
	$(PYTHON_EXE) $(ROOT)/flow/lib/stream_gds.py --def $< --top rtd_slice --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(GDS_LEFS)) $(addprefix --gds ,$(GDS_CELLS)) --black-box 'fakeram7_*' --out $@ > $(@D)/stream.log 2>&1 \
	  || { tail -5 $(@D)/stream.log; exit 1; }
	grep -h '^stream:' $(@D)/stream.log

spares-slice-gds: $(SPARE_SLICE)/final/rtd_slice.gds

# The slice's views, written again from the slice with spares, one corner a session.
$(SPARE_SLICE)/views/rtd_slice.views.sdc: $(SLICE_SDC)
	mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(SPARE_SLICE)/views/rtd_slice_%.lib: $(SPARE_SLICE)/final/rtd_slice.def $(SPARE_SLICE)/views/rtd_slice.views.sdc $(SLICE_FLOW)/views.tcl
	cd $(ROOT) && $(SPARE_SLICE_ENV) VIEW_CORNER=$* VIEW_STAGE=final VIEW_SDC=$(SPARE_SLICE)/views/rtd_slice.views.sdc \
	  laypnr -exit $(SLICE_FLOW)/views.tcl > $(SPARE_SLICE)/views/$*.log 2>&1 || { grep -h 'ERROR\|^Error' $(SPARE_SLICE)/views/$*.log | tail -20; exit 1; }
	grep -h '^views:' $(SPARE_SLICE)/views/$*.log

$(SPARE_SLICE)/views/rtd_slice.lef: $(SPARE_SLICE)/views/rtd_slice_SS.lib

spares-slice-views: $(foreach corner,$(VIEW_CORNERS),$(SPARE_SLICE)/views/rtd_slice_$(corner).lib) $(SPARE_SLICE)/views/rtd_slice.lef

spares-slice: spares-slice-gds spares-slice-views

# top: the clusters in the bands and the spine, timed with the views of the slice with spares
SPARE_SLICE_VIEWS := SLICE_LEF=$(SPARE_SLICE)/views/rtd_slice.lef SLICE_LIB=$(SPARE_SLICE)/views/rtd_slice_SS.lib \
	SLICE_LIB_FAST=$(SPARE_SLICE)/views/rtd_slice_FF.lib
SPARE_TOP_ENV = THREADS=$(TOP_THREADS) BLOCK_BUILD=$(SPARE_TOP) SDC_FUNC=$(TOP_SDC) NETLIST=$(TOP)/synth/rtd_top.v \
	$(SPARE_SLICE_VIEWS) SPARES_START=$(TOP)/final/rtd_top.odb SPARES_SPEF_SLOW=$(SPARE_TOP_SIGNOFF_EDIT)/parasitics/SS.spef \
	SPARES_SPEF_FAST=$(SPARE_TOP_SIGNOFF_EDIT)/parasitics/FF.spef
run_spare_top = cd $(ROOT) && $(SPARE_TOP_ENV) laypnr -exit $(1) > $(2) 2>&1 || { grep -h 'ERROR\|^Error\|^check:\|^spares:' $(2) | tail -20; exit 1; }
SPARE_SLICE_TIMING := $(SPARE_SLICE)/views/rtd_slice.lef $(SPARE_SLICE)/views/rtd_slice_SS.lib $(SPARE_SLICE)/views/rtd_slice_FF.lib

$(SPARE_TOP)/edit.key: $(TOP)/final/rtd_top.def $(SPARE_SLICE_TIMING) FORCE
	$(call top_key,$< $(SPARE_SLICE_TIMING) $(TOP_COMMON) $(SPARE_COMMON) $(TOP_FLOW)/spares.tcl $(TOP_SDC),threads $(TOP_THREADS))

$(SPARE_TOP)/edit/rtd_top.def: $(SPARE_TOP)/edit.key
	mkdir -p $(@D)
	$(call run_spare_top,$(TOP_FLOW)/spares.tcl,$(@D)/edit.log)
	grep -h '^check:\|^spares:' $(@D)/edit.log

spares-top-edit: $(SPARE_TOP)/edit/rtd_top.def

$(SPARE_TOP)/parasitics.key: $(SPARE_TOP)/edit/rtd_top.def FORCE
	$(call top_key,$(SPARE_TOP)/edit/rtd_top.def $(TOP)/synth/rtd_top.v $(SPARE_SLICE_TIMING),)

$(SPARE_TOP_SIGNOFF_EDIT)/parasitics/FF.spef: $(SPARE_TOP)/parasitics.key
	signoff run signoff/rtd_top_spares.toml -j $(SIGNOFF_JOBS) -D stage=edit --only frozen,parasitics --out $(SPARE_TOP_SIGNOFF_EDIT) \
	  > $(SPARE_TOP)/edit/parasitics.log 2>&1 || { tail -5 $(SPARE_TOP)/edit/parasitics.log; exit 1; }
	test -s $(SPARE_TOP_SIGNOFF_EDIT)/parasitics/SS.spef -a -s $@

$(SPARE_TOP)/final.key: $(SPARE_TOP_SIGNOFF_EDIT)/parasitics/FF.spef FORCE
	$(call top_key,$(SPARE_TOP)/edit/rtd_top.def $(SPARE_SLICE_TIMING) $(TOP_COMMON) $(SPARE_COMMON) $(TOP_FLOW)/spares_repair.tcl $(TOP_SDC),)

$(SPARE_TOP)/final/rtd_top.def: $(SPARE_TOP)/final.key
	mkdir -p $(@D)
	$(call run_spare_top,$(TOP_FLOW)/spares_repair.tcl,$(@D)/final.log)
	grep -h '^check:\|^spares:' $(@D)/final.log

spares-top-final: $(SPARE_TOP)/final/rtd_top.def

$(SPARE_TOP)/gds.key: $(SPARE_TOP)/final/rtd_top.def $(SPARE_SLICE)/final/rtd_slice.gds FORCE
	$(call top_key,$< $(SPARE_SLICE)/final/rtd_slice.gds $(SPARE_SLICE)/views/rtd_slice.lef $(ROOT)/flow/lib/stream_gds.py $(TOP_FLOW)/merge_slice.py,)

$(SPARE_TOP)/final/rtd_top.gds: $(SPARE_TOP)/gds.key
	$(PYTHON_EXE) $(ROOT)/flow/lib/stream_gds.py --def $(SPARE_TOP)/final/rtd_top.def --top rtd_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(filter-out $(SLICE_LEF),$(TOP_GDS_LEFS)) $(SPARE_SLICE)/views/rtd_slice.lef) $(addprefix --gds ,$(TOP_GDS_CELLS)) \
	  --black-box rtd_slice --out $(@D)/rtd_top_cells.gds > $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }
	$(PYTHON_EXE) $(TOP_FLOW)/merge_slice.py --top-gds $(@D)/rtd_top_cells.gds --block-gds $(SPARE_SLICE)/final/rtd_slice.gds --block rtd_slice \
	  --block-lef $(SPARE_SLICE)/views/rtd_slice.lef --out $@.new >> $(@D)/stream.log 2>&1 || { tail -5 $(@D)/stream.log; exit 1; }
	mv $@.new $@
	grep -h '^stream:\|^merge:' $(@D)/stream.log

spares-top-gds: $(SPARE_TOP)/final/rtd_top.gds

spares-top: spares-top-gds

# Own checks on the databases with spares: flat timing from both levels' sign-off runs, the bus
# plan, scan shift, reset from an unknown start, the targets and the spare reach.
SPARE_SIGNOFF := $(ROOT)/build/signoff/rtd_top_spares
SPARE_SLICE_SIGNOFF := $(ROOT)/build/signoff/rtd_slice_spares
SPARE_CHECKS := $(ROOT)/build/checks_spares

.PHONY: spares-flat spares-bus-check spares-checks spares-views spares-picture

spares-flat:
	$(MAKE) top-flat FLAT=$(SPARE_TOP)/flat FLAT_TOP_OUT=$(SPARE_SIGNOFF) FLAT_SLICE_OUT=$(SPARE_SLICE_SIGNOFF)

spares-bus-check: $(SPARE_TOP)/final/rtd_top.def
	mkdir -p $(SPARE_TOP)/bus_check
	rm -f $(SPARE_TOP)/bus_check/report.txt
	cd $(ROOT) && $(SPARE_TOP_ENV) BUS_CHECK_DB=$(SPARE_TOP)/final/rtd_top.odb BUS_PLAN=$(BUS_PLAN) BUS_CHECK_REPORT=$(SPARE_TOP)/bus_check/report.txt \
	  laypnr -exit $(TOP_FLOW)/bus_check.tcl > $(SPARE_TOP)/bus_check/bus_check.log 2>&1; status=$$?; \
	  cat $(SPARE_TOP)/bus_check/report.txt; grep -h '^bus check:\|ERROR' $(SPARE_TOP)/bus_check/bus_check.log; exit $$status

# The spare reach and the scan check are also seen to fail on a spoiled copy of the slice.
SPARE_CHECK_FILES = SPARES=1 CHECKS=$(SPARE_CHECKS) \
	SLICE_NETLIST=$(SPARE_SLICE)/final/rtd_slice.v SLICE_DEF=$(SPARE_SLICE)/final/rtd_slice.def \
	SLICE_SPEF=$(SPARE_SLICE)/final/rtd_slice.spef SLICE_ABSTRACT=$(SPARE_SLICE)/views/rtd_slice.lef \
	TOP_NETLIST=$(SPARE_TOP)/final/rtd_top.v TOP_DEF=$(SPARE_TOP)/final/rtd_top.def TOP_SPEF=$(SPARE_SIGNOFF)/parasitics/SS.spef

spares-checks:
	status=0; \
	$(MAKE) -f $(ROOT)/mk/checks.mk checks $(SPARE_CHECK_FILES) || status=1; \
	$(MAKE) -f $(ROOT)/mk/checks.mk check-spares-bad check-scan-spares-bad $(SPARE_CHECK_FILES) || status=1; \
	exit $$status

# The top's abstract and timing views with spares, one corner a session with the slice's
# model of that corner
$(SPARE_TOP)/views/rtd_top_%.lib: $(SPARE_TOP)/final/rtd_top.def $(TOP)/views/rtd_top.views.sdc $(TOP_FLOW)/views.tcl
	mkdir -p $(@D)
	cd $(ROOT) && $(SPARE_TOP_ENV) VIEW_CORNER=$* VIEW_SDC=$(TOP)/views/rtd_top.views.sdc \
	  VIEW_SLICE_LIB=$(SPARE_SLICE)/views/rtd_slice_$*.lib \
	  laypnr -exit $(TOP_FLOW)/views.tcl > $(@D)/$*.log 2>&1 || { grep -h 'ERROR\|^Error' $(@D)/$*.log | tail -20; exit 1; }
	grep -h '^views:' $(@D)/$*.log

$(SPARE_TOP)/views/rtd_top.lef: $(SPARE_TOP)/views/rtd_top_SS.lib

spares-views: $(foreach corner,$(TOP_VIEW_CORNERS),$(SPARE_TOP)/views/rtd_top_$(corner).lib) $(SPARE_TOP)/views/rtd_top.lef

# Each level with its spare cells highlighted, drawn by OpenROAD since the layout tool draws
# none. The run record named by PICTURE_RUN keeps a copy.
PICTURE_RUN ?= 029

spares-picture: $(SPARE_SLICE)/final/rtd_slice.def $(SPARE_TOP)/final/rtd_top.def
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(SPARE_SLICE) openroad -exit -no_init $(SLICE_FLOW)/spares_picture.tcl \
	  > $(SPARE_SLICE)/final/picture.log 2>&1 || { tail -5 $(SPARE_SLICE)/final/picture.log; exit 1; }
	cd $(ROOT) && QT_QPA_PLATFORM=offscreen BLOCK_BUILD=$(SPARE_TOP) SLICE_LEF=$(SPARE_SLICE)/views/rtd_slice.lef \
	  openroad -exit -no_init $(TOP_FLOW)/spares_picture.tcl > $(SPARE_TOP)/final/picture.log 2>&1 || { tail -5 $(SPARE_TOP)/final/picture.log; exit 1; }
	convert $(SPARE_SLICE)/final/spares.png -resize 50% -colors 32 $(ROOT)/runs/$(PICTURE_RUN)-slice-spares.png
	convert $(SPARE_TOP)/final/spares.png -resize 50% -colors 32 $(ROOT)/runs/$(PICTURE_RUN)-top-spares.png
