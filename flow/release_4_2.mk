# Release 4.2: release 4.1's top with loss reports of inactive paths
# dropped, made in metal alone on release 4.1's routed top and its spare
# cells (Plan, Release 4.2). The slice is release 4.1's.

# patched sources
# Release 4.1's patches and those of release 4.2, applied in name order to
# a copy of the RTL, the bench, the model and the top's power-intent check.
ECO_4_2_SOURCES = $(BUILD)/eco_4_2
ECO_4_2_PATCHES = $(sort $(wildcard eco/0[1-9]_*.patch eco/1[0-9]_*.patch))
ECO_4_2_ORIGINALS = $(sort $(wildcard rtl/*.sv tb/* model/*.py model/*.mk tests/power_intent_top.sv))
ECO_4_2_RTL = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/irrawaddy_fec_4_2.json'))['files'] if '/rtl/' in f))")

.PHONY: eco-4-2-sources
eco-4-2-sources: $(ECO_4_2_SOURCES)/patched

$(ECO_4_2_SOURCES)/sources.inputs: $(ECO_4_2_PATCHES) $(ECO_4_2_ORIGINALS) FORCE
	$(call irrawaddy_fec_inputs,)

$(ECO_4_2_SOURCES)/patched: $(ECO_4_2_SOURCES)/sources.inputs
	rm -rf $(ECO_4_2_SOURCES)/rtl $(ECO_4_2_SOURCES)/tb $(ECO_4_2_SOURCES)/model $(ECO_4_2_SOURCES)/tests
	cp -r rtl tb model $(ECO_4_2_SOURCES)/
	mkdir -p $(ECO_4_2_SOURCES)/tests
	cp tests/power_intent_top.sv $(ECO_4_2_SOURCES)/tests/
	for patch in $(ECO_4_2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_4_2_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# layout
# The ECO starts from release 4.1's routed top and reads release 4.1's slice
# views. Nothing is placed, sized or removed: spares are wired in M1 to M4.
IRRAWADDY_FEC_4_2_BUILD = $(BUILD)/irrawaddy_fec_4_2
IRRAWADDY_FEC_4_2_FLOW = flow/irrawaddy_fec_4_2
RELEASE_4_2_START = $(BUILD)/irrawaddy_fec_4_1/final
RELEASE_4_2_SLICE = $(BUILD)/fec_slice_4_1
RELEASE_4_2_VIEWS = $(RELEASE_4_2_SLICE)/views
IRRAWADDY_FEC_4_2_LAYOUT = $(subst $(SLICE_VIEWS)/,$(RELEASE_4_2_VIEWS)/,$(IRRAWADDY_FEC_LAYOUT)) \
  REPORT_DIR=$(IRRAWADDY_FEC_4_2_BUILD)

# 01 synthesis of the patched RTL, with release 4.1's script and settings
# against release 4.1's slice, for the equivalence of the patched layout
IRRAWADDY_FEC_4_2_SYNTH_RTL = $(filter-out %/fec_slice.sv %/sram_2p_64x64.sv %/gf_mul.sv,$(ECO_4_2_RTL)) \
  $(ECO_4_2_SOURCES)/rtl/fec_slice.sv

IRRAWADDY_FEC_4_2_SYNTH = $(IRRAWADDY_FEC_4_2_BUILD)/synthesis/01_synth.v

.PHONY: irrawaddy_fec_4_2-synth
irrawaddy_fec_4_2-synth: eco-4-2-sources
	$(RELEASE_4_1) IRRAWADDY_FEC_BUILD=$(IRRAWADDY_FEC_4_2_BUILD)/synthesis \
	  IRRAWADDY_FEC_RTL='$(IRRAWADDY_FEC_4_2_SYNTH_RTL)' $(IRRAWADDY_FEC_4_2_SYNTH)

# masks that may change, and the nets of release 4.1 wired outside them
# With M4 held as well, every net behind path_mask[7] and most buffered taps
# are out of reach, since their wiring uses M4.
RELEASE_4_2_LAYERS = M1 V1 M2 V2 M3 V3 M4
RELEASE_4_2_WIDTHS = 18 18 18 24 24 32 32 40 40

$(IRRAWADDY_FEC_4_2_BUILD)/layers.inputs: FORCE
	$(call irrawaddy_fec_inputs,$(RELEASE_4_2_LAYERS) $(RELEASE_4_2_WIDTHS))

$(IRRAWADDY_FEC_4_2_BUILD)/held_layers.txt: $(RELEASE_4_2_START).def scripts/held_wiring.py \
  $(IRRAWADDY_FEC_4_2_BUILD)/layers.inputs
	python3 scripts/held_wiring.py above --start $< --allow $(RELEASE_4_2_LAYERS) --output $@

# 02 the patch on spare cells: connections only, and the changed nets unrouted
IRRAWADDY_FEC_4_2_ECO_SETTINGS = \
  PATCH=$(IRRAWADDY_FEC_4_2_FLOW)/inactive_drop.tcl \
  SPARE_PREFIX=spare_ \
  SPARE_REACH=$(SPARE_REACH) \
  ABOVE_LIST=$(IRRAWADDY_FEC_4_2_BUILD)/held_layers.txt \
  TAP_SPEF=$(RELEASE_4_2_START).spef

$(IRRAWADDY_FEC_4_2_BUILD)/02_spare_eco.inputs: $(RELEASE_4_2_START).odb $(RELEASE_4_2_START).spef \
  $(IRRAWADDY_FEC_4_2_BUILD)/held_layers.txt flow/irrawaddy_fec_3_0/extracted.tcl \
  $(RELEASE_4_2_VIEWS)/fec_slice_SS.lib $(RELEASE_4_2_VIEWS)/fec_slice_FF.lib $(IRRAWADDY_FEC_FLOW)/load.tcl \
  $(IRRAWADDY_FEC_4_2_FLOW)/spare_eco.tcl $(IRRAWADDY_FEC_4_2_FLOW)/inactive_drop.tcl constraints/irrawaddy_fec/flow.sdc \
  $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_4_2_LAYOUT) $(IRRAWADDY_FEC_4_2_ECO_SETTINGS))

$(IRRAWADDY_FEC_4_2_BUILD)/02_spare_eco.odb: $(IRRAWADDY_FEC_4_2_BUILD)/02_spare_eco.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_4_2_LAYOUT) $(IRRAWADDY_FEC_4_2_ECO_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(RELEASE_4_2_START).odb SPARE_LIST=$(IRRAWADDY_FEC_4_2_BUILD)/spares_used.txt \
	  TAP_LIST=$(IRRAWADDY_FEC_4_2_BUILD)/taps.txt \
	  TOUCHED_LIST=$(IRRAWADDY_FEC_4_2_BUILD)/touched_nets.txt OUT_DB=$@ OUT_DEF=$(@:.odb=.def),02_spare_eco, \
	  $(TOP_PNR) $(IRRAWADDY_FEC_4_2_FLOW)/spare_eco.tcl,$(IRRAWADDY_FEC_4_2_BUILD))

# 03 the changed nets routed in M2 to M4 with every other net held, with
# release 2.1's script, 04 their wiring put into the patched DEF, checked
# against release 4.1's
$(IRRAWADDY_FEC_4_2_BUILD)/03_held.def: $(IRRAWADDY_FEC_4_2_BUILD)/02_spare_eco.odb scripts/held_wiring.py \
  $(IRRAWADDY_FEC_4_2_BUILD)/layers.inputs
	python3 scripts/held_wiring.py hold --def $(IRRAWADDY_FEC_4_2_BUILD)/02_spare_eco.def --start $(RELEASE_4_2_START).def \
	  --touched $(IRRAWADDY_FEC_4_2_BUILD)/touched_nets.txt --allow $(RELEASE_4_2_LAYERS) --widths $(RELEASE_4_2_WIDTHS) \
	  --output $@

$(IRRAWADDY_FEC_4_2_BUILD)/03_route.inputs: $(IRRAWADDY_FEC_4_2_BUILD)/03_held.def $(RELEASE_4_2_VIEWS)/fec_slice.lef \
  $(IRRAWADDY_FEC_2_1_FLOW)/route.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_4_2_LAYOUT))

$(IRRAWADDY_FEC_4_2_BUILD)/03_route.def: $(IRRAWADDY_FEC_4_2_BUILD)/03_route.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_4_2_LAYOUT) IN_DEF=$(IRRAWADDY_FEC_4_2_BUILD)/03_held.def \
	  TOUCHED_LIST=$(IRRAWADDY_FEC_4_2_BUILD)/touched_nets.txt OUT_DEF=$@,03_route, \
	  $(TOP_PNR) $(IRRAWADDY_FEC_2_1_FLOW)/route.tcl,$(IRRAWADDY_FEC_4_2_BUILD))

$(IRRAWADDY_FEC_4_2_BUILD)/04_splice.def: $(IRRAWADDY_FEC_4_2_BUILD)/03_route.def scripts/held_wiring.py \
  $(IRRAWADDY_FEC_4_2_BUILD)/layers.inputs
	python3 scripts/held_wiring.py splice --def $(IRRAWADDY_FEC_4_2_BUILD)/02_spare_eco.def --start $(RELEASE_4_2_START).def \
	  --touched $(IRRAWADDY_FEC_4_2_BUILD)/touched_nets.txt --routed $< --allow $(RELEASE_4_2_LAYERS) --output $@

# 05 the patched layout as a database, 06 its netlist, parasitics and reports
$(IRRAWADDY_FEC_4_2_BUILD)/05_eco.odb: $(IRRAWADDY_FEC_4_2_BUILD)/04_splice.def $(IRRAWADDY_FEC_2_1_FLOW)/read_def.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_4_2_LAYOUT) IN_DEF=$< OUT_DB=$@,05_eco, \
	  $(TOP_PNR) $(IRRAWADDY_FEC_2_1_FLOW)/read_def.tcl,$(IRRAWADDY_FEC_4_2_BUILD))

$(IRRAWADDY_FEC_4_2_BUILD)/final.inputs: $(IRRAWADDY_FEC_4_2_BUILD)/05_eco.odb $(RELEASE_4_2_VIEWS)/fec_slice_SS.lib \
  $(RELEASE_4_2_VIEWS)/fec_slice_FF.lib $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_4_2_FLOW)/final.tcl \
  flow/irrawaddy_fec_3_0/extracted.tcl constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_4_2_LAYOUT) $(IRRAWADDY_FEC_FINAL_SETTINGS))

$(IRRAWADDY_FEC_4_2_BUILD)/final.odb: $(IRRAWADDY_FEC_4_2_BUILD)/final.inputs
	cp $(IRRAWADDY_FEC_4_2_BUILD)/04_splice.def $(IRRAWADDY_FEC_4_2_BUILD)/final.def
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_4_2_LAYOUT) $(IRRAWADDY_FEC_FINAL_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_4_2_BUILD)/05_eco.odb OUT_NETLIST=$(@:.odb=.v) OUT_SPEF=$(@:.odb=.spef) \
	  SPARE_LIST=$(IRRAWADDY_FEC_4_2_BUILD)/spares_used.txt,06_final, \
	  $(TOP_PNR) $(IRRAWADDY_FEC_4_2_FLOW)/final.tcl,$(IRRAWADDY_FEC_4_2_BUILD))
	cp $(IRRAWADDY_FEC_4_2_BUILD)/05_eco.odb $@

# GDS with the slices merged, as for release 4.1
$(IRRAWADDY_FEC_4_2_BUILD)/final.gds: $(IRRAWADDY_FEC_4_2_BUILD)/final.odb $(RELEASE_4_2_SLICE)/final.gds \
  $(RELEASE_4_2_VIEWS)/fec_slice.lef $(IRRAWADDY_FEC_FLOW)/stream.py
	$(call irrawaddy_fec_run,,07_gds,$(PYTHON_EXE) $(IRRAWADDY_FEC_FLOW)/stream.py \
	  --def $(IRRAWADDY_FEC_4_2_BUILD)/final.def $(subst $(SLICE_VIEWS)/,$(RELEASE_4_2_VIEWS)/,$(subst $(SLICE_GDS),$(RELEASE_4_2_SLICE)/final.gds,$(IRRAWADDY_FEC_GDS_INPUTS))) \
	  --out $@,$(IRRAWADDY_FEC_4_2_BUILD))

.PHONY: irrawaddy_fec_4_2
irrawaddy_fec_4_2: irrawaddy_fec_4_2-synth $(IRRAWADDY_FEC_4_2_BUILD)/final.odb $(IRRAWADDY_FEC_4_2_BUILD)/final.gds

# 08 views for chip integration, from the ECO database and the parasitics of
# its sign-off run, each in a session of its own, and their read-back, with
# the scripts and settings of release 1.0 and release 4.1's slice views
IRRAWADDY_FEC_4_2_VIEW_DIR = $(IRRAWADDY_FEC_4_2_BUILD)/views
IRRAWADDY_FEC_4_2_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_4_2/parasitics
IRRAWADDY_FEC_4_2_VIEW_LIBS_SS = $(FEC_SLICE_SLOW_LIBS) $(RELEASE_4_2_VIEWS)/fec_slice_SS.lib
IRRAWADDY_FEC_4_2_VIEW_LIBS_TT = $(subst _SS_,_TT_,$(FEC_SLICE_SLOW_LIBS)) $(RELEASE_4_2_VIEWS)/fec_slice_TT.lib
IRRAWADDY_FEC_4_2_VIEW_LIBS_FF = $(subst _SS_,_FF_,$(FEC_SLICE_SLOW_LIBS)) $(RELEASE_4_2_VIEWS)/fec_slice_FF.lib

.PHONY: irrawaddy_fec_4_2-abstract
irrawaddy_fec_4_2-abstract: $(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec.lef \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec_$(corner).lib) \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_4_2_VIEW_DIR)/readback_$(corner).passed)

$(IRRAWADDY_FEC_4_2_VIEW_DIR)/views.inputs: $(IRRAWADDY_FEC_4_2_BUILD)/final.odb \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(RELEASE_4_2_VIEWS)/fec_slice_$(corner).lib \
  $(IRRAWADDY_FEC_4_2_PARASITICS)/$(corner).spef) \
  $(IRRAWADDY_FEC_VIEW_SDC) $(IRRAWADDY_FEC_FLOW)/abstract.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(TOP_PNR) SUPPLY_PIN_LAYERS=$(IRRAWADDY_FEC_SUPPLY_PIN_LAYERS) \
	  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_4_2_VIEW_LIBS_$(corner))))

$(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec.lef: $(IRRAWADDY_FEC_4_2_VIEW_DIR)/views.inputs
	$(call irrawaddy_fec_run,IN_DB=$(IRRAWADDY_FEC_4_2_BUILD)/final.odb VIEW=lef VIEW_FILE=$@ \
	  SUPPLY_PIN_LAYERS='$(IRRAWADDY_FEC_SUPPLY_PIN_LAYERS)',08_view_lef,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/abstract.tcl, \
	  $(IRRAWADDY_FEC_4_2_VIEW_DIR))

define irrawaddy_fec_4_2_view
$(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec_$(1).lib: $(IRRAWADDY_FEC_4_2_VIEW_DIR)/views.inputs
	$$(call irrawaddy_fec_run,IN_DB=$(IRRAWADDY_FEC_4_2_BUILD)/final.odb VIEW=$(1) VIEW_FILE=$$@ \
	  VIEW_LIBS='$(strip $(IRRAWADDY_FEC_4_2_VIEW_LIBS_$(1)))' VIEW_SDC=$(IRRAWADDY_FEC_VIEW_SDC) \
	  SPEF_FILE=$(IRRAWADDY_FEC_4_2_PARASITICS)/$(1).spef,08_view_$(1),$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/abstract.tcl, \
	  $(IRRAWADDY_FEC_4_2_VIEW_DIR))

$(IRRAWADDY_FEC_4_2_VIEW_DIR)/readback_$(1).passed: $(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec.lef \
  $(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec_$(1).lib $(IRRAWADDY_FEC_4_2_VIEW_DIR)/ports.tsv \
  $(IRRAWADDY_FEC_WRAPPER) $(IRRAWADDY_FEC_WRAPPER_SDC) scripts/view_readback.tcl
	$$(call irrawaddy_fec_run,STEP=views TOP=irrawaddy_fec WRAPPER=$(IRRAWADDY_FEC_WRAPPER) WRAPPER_TOP=irrawaddy_fec_wrapper \
	  SDC=$(IRRAWADDY_FEC_WRAPPER_SDC) TECH_LEF=$(FEC_SLICE_TECH_LEF) CELL_LEFS='$(strip $(FEC_SLICE_CELL_LEFS))' \
	  LIBS='$(strip $(subst _SS_,_$(1)_,$(FEC_SLICE_SLOW_LIBS)))' VIEW_LEF=$(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec.lef \
	  VIEW_LIB=$(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec_$(1).lib PORT_TABLE=$(IRRAWADDY_FEC_4_2_VIEW_DIR)/ports.tsv \
	  REPORT=$$(@:.passed=.rpt),08_readback_$(1),$(TOP_PNR) scripts/view_readback.tcl,$(IRRAWADDY_FEC_4_2_VIEW_DIR))
	@touch $$@
endef
$(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(eval $(call irrawaddy_fec_4_2_view,$(corner))))

$(IRRAWADDY_FEC_4_2_VIEW_DIR)/ports.tsv: $(IRRAWADDY_FEC_4_2_BUILD)/final.odb $(RELEASE_4_2_VIEWS)/fec_slice_SS.lib \
  scripts/view_readback.tcl
	@mkdir -p $(@D)
	$(call irrawaddy_fec_run,STEP=netlist TOP=irrawaddy_fec NETLIST=$(IRRAWADDY_FEC_4_2_BUILD)/final.v \
	  LIBS='$(strip $(IRRAWADDY_FEC_4_2_VIEW_LIBS_SS))' PORT_TABLE=$@,08_readback_netlist, \
	  $(TOP_PNR) scripts/view_readback.tcl,$(IRRAWADDY_FEC_4_2_VIEW_DIR))

# pictures of the routed top and of the patch, the used spare gates over the
# west region
$(IRRAWADDY_FEC_4_2_BUILD)/final.png: $(IRRAWADDY_FEC_4_2_BUILD)/final.odb $(RELEASE_4_2_VIEWS)/fec_slice.lef \
  $(IRRAWADDY_FEC_FLOW)/picture.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_4_2_LAYOUT) IN_DEF=$(IRRAWADDY_FEC_4_2_BUILD)/final.def \
	  PICTURE=$@,09_picture,$(TOP_PICTURE) $(IRRAWADDY_FEC_FLOW)/picture.tcl,$(IRRAWADDY_FEC_4_2_BUILD))

$(IRRAWADDY_FEC_4_2_BUILD)/patch.png: $(IRRAWADDY_FEC_4_2_BUILD)/final.odb $(RELEASE_4_2_VIEWS)/fec_slice.lef \
  $(IRRAWADDY_FEC_FLOW)/eco_picture.tcl
	awk 'NR > 1 { print $$3 }' $(IRRAWADDY_FEC_4_2_BUILD)/spares_used.txt > $(IRRAWADDY_FEC_4_2_BUILD)/used_gates.txt
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_4_2_LAYOUT) IN_DEF=$(IRRAWADDY_FEC_4_2_BUILD)/final.def \
	  ADDED_LIST=$(IRRAWADDY_FEC_4_2_BUILD)/used_gates.txt PICTURE=$@,09_patch_picture,$(TOP_PICTURE) \
	  $(IRRAWADDY_FEC_FLOW)/eco_picture.tcl,$(IRRAWADDY_FEC_4_2_BUILD))

.PHONY: irrawaddy_fec_4_2-pictures
irrawaddy_fec_4_2-pictures: $(IRRAWADDY_FEC_4_2_BUILD)/final.png $(IRRAWADDY_FEC_4_2_BUILD)/patch.png
