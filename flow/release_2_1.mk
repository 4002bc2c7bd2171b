# Release 2.1: release 2.0's routed top with bit 39 of tx_desc marking the
# last packet of each window, made in metal alone on release 2.0's spare
# cells (Plan, Release 2.1). The slice is release 2.0's.

# patched sources
# Release 2.1's function is release 1.1's with the later patches of eco/,
# applied in name order to a copy of the RTL, the bench and the model.
ECO_2_1_SOURCES = $(BUILD)/eco_2_1
ECO_2_1_PATCHES = $(sort $(wildcard eco/0[1-6]_*.patch))
ECO_2_1_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/irrawaddy_fec_2_1.json'))['files']))")

.PHONY: eco-2-1-sources eco-2-1-model
eco-2-1-sources: $(ECO_2_1_SOURCES)/patched

$(ECO_2_1_SOURCES)/sources.inputs: $(ECO_2_1_PATCHES) $(ECO_ORIGINALS) FORCE
	$(call irrawaddy_fec_inputs,)

$(ECO_2_1_SOURCES)/patched: $(ECO_2_1_SOURCES)/sources.inputs
	rm -rf $(ECO_2_1_SOURCES)/rtl $(ECO_2_1_SOURCES)/tb $(ECO_2_1_SOURCES)/model
	cp -r rtl tb model $(ECO_2_1_SOURCES)/
	for patch in $(ECO_2_1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_2_1_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# reference model of release 2.1, its self-check and the committed vectors,
# which release 2.1 leaves as they are
eco-2-1-model: $(ECO_2_1_SOURCES)/patched
	python3 -B $(ECO_2_1_SOURCES)/model/check_model.py
	mkdir -p $(ECO_2_1_SOURCES)/vectors
	python3 -B $(ECO_2_1_SOURCES)/model/gen_vectors.py --output $(ECO_2_1_SOURCES)/vectors/fec_cases.memh
	cmp tests/cases/fec_cases.memh $(ECO_2_1_SOURCES)/vectors/fec_cases.memh

# layout
# The ECO starts from release 2.0's routed top and reads release 2.0's slice
# views. Nothing is placed, sized or removed: spares are wired in M1 to M4.
IRRAWADDY_FEC_2_1_BUILD = $(BUILD)/irrawaddy_fec_2_1
IRRAWADDY_FEC_2_1_FLOW = flow/irrawaddy_fec_2_1
RELEASE_2_1_START = $(BUILD)/irrawaddy_fec_2_0/final
RELEASE_2_1_SLICE = $(BUILD)/fec_slice_2_0
RELEASE_2_1_VIEWS = $(RELEASE_2_1_SLICE)/views
IRRAWADDY_FEC_2_1_LAYOUT = $(subst $(SLICE_VIEWS)/,$(RELEASE_2_1_VIEWS)/,$(IRRAWADDY_FEC_LAYOUT)) \
  REPORT_DIR=$(IRRAWADDY_FEC_2_1_BUILD)

# 01 synthesis of the patched RTL, with release 1.1's script and settings
# against release 2.0's slice, for the equivalence of the patched layout
IRRAWADDY_FEC_2_1_SYNTH_SETTINGS = $(subst $(SLICE_VIEWS)/,$(RELEASE_2_1_VIEWS)/,$(IRRAWADDY_FEC_SYNTH_SETTINGS)) \
  RTL_FILES='$(patsubst rtl/%,$(ECO_2_1_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL))'

$(IRRAWADDY_FEC_2_1_BUILD)/01_synth.inputs: $(ECO_2_1_SOURCES)/patched $(RELEASE_2_1_VIEWS)/fec_slice_SS.lib \
  constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT) $(IRRAWADDY_FEC_2_1_SYNTH_SETTINGS) \
	  $(shell cat $(patsubst rtl/%,$(ECO_2_1_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL)) 2>/dev/null | sha256sum))

$(IRRAWADDY_FEC_2_1_BUILD)/01_synth.v: $(IRRAWADDY_FEC_2_1_BUILD)/01_synth.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) $(IRRAWADDY_FEC_2_1_SYNTH_SETTINGS) \
	  SYNTH_STAT=$(IRRAWADDY_FEC_2_1_BUILD)/01_synth.stat SYNTH_TIMING=$(IRRAWADDY_FEC_2_1_BUILD)/01_synth.timing \
	  NETLIST=$@.new,01_synth,$(TOP_SYNTH),$(IRRAWADDY_FEC_2_1_BUILD))
	@mv $@.new $@

# masks that may change, and the nets of release 2.0 wired outside them
RELEASE_2_1_LAYERS = M1 V1 M2 V2 M3 V3 M4
RELEASE_2_1_WIDTHS = 18 18 18 24 24 32 32 40 40

$(IRRAWADDY_FEC_2_1_BUILD)/above_m4.txt: $(RELEASE_2_1_START).def scripts/held_wiring.py
	@mkdir -p $(@D)
	python3 scripts/held_wiring.py above --start $< --allow $(RELEASE_2_1_LAYERS) --output $@

# 02 the patch on spare cells: connections only, and the changed nets unrouted
IRRAWADDY_FEC_2_1_ECO_SETTINGS = \
  PATCH=$(IRRAWADDY_FEC_2_1_FLOW)/last_packet.tcl \
  SPARE_PREFIX=spare_ \
  SPARE_REACH=$(SPARE_REACH) \
  ABOVE_LIST=$(IRRAWADDY_FEC_2_1_BUILD)/above_m4.txt

$(IRRAWADDY_FEC_2_1_BUILD)/02_spare_eco.inputs: $(RELEASE_2_1_START).odb $(IRRAWADDY_FEC_2_1_BUILD)/above_m4.txt \
  $(RELEASE_2_1_VIEWS)/fec_slice_SS.lib \
  $(RELEASE_2_1_VIEWS)/fec_slice_FF.lib $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_2_1_FLOW)/spare_eco.tcl \
  $(IRRAWADDY_FEC_2_1_FLOW)/last_packet.tcl constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_2_1_LAYOUT) $(IRRAWADDY_FEC_2_1_ECO_SETTINGS))

$(IRRAWADDY_FEC_2_1_BUILD)/02_spare_eco.odb: $(IRRAWADDY_FEC_2_1_BUILD)/02_spare_eco.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_2_1_LAYOUT) $(IRRAWADDY_FEC_2_1_ECO_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(RELEASE_2_1_START).odb SPARE_LIST=$(IRRAWADDY_FEC_2_1_BUILD)/spares_used.txt \
	  TOUCHED_LIST=$(IRRAWADDY_FEC_2_1_BUILD)/touched_nets.txt OUT_DB=$@ OUT_DEF=$(@:.odb=.def),02_spare_eco, \
	  $(TOP_PNR) $(IRRAWADDY_FEC_2_1_FLOW)/spare_eco.tcl,$(IRRAWADDY_FEC_2_1_BUILD))

# 03 the changed nets routed with every other net held, 04 their wiring put
# into the patched DEF, checked against release 2.0's
$(IRRAWADDY_FEC_2_1_BUILD)/03_held.def: $(IRRAWADDY_FEC_2_1_BUILD)/02_spare_eco.odb scripts/held_wiring.py
	python3 scripts/held_wiring.py hold --def $(IRRAWADDY_FEC_2_1_BUILD)/02_spare_eco.def --start $(RELEASE_2_1_START).def \
	  --touched $(IRRAWADDY_FEC_2_1_BUILD)/touched_nets.txt --allow $(RELEASE_2_1_LAYERS) --widths $(RELEASE_2_1_WIDTHS) \
	  --output $@

$(IRRAWADDY_FEC_2_1_BUILD)/03_route.inputs: $(IRRAWADDY_FEC_2_1_BUILD)/03_held.def $(RELEASE_2_1_VIEWS)/fec_slice.lef \
  $(IRRAWADDY_FEC_2_1_FLOW)/route.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_2_1_LAYOUT))

$(IRRAWADDY_FEC_2_1_BUILD)/03_route.def: $(IRRAWADDY_FEC_2_1_BUILD)/03_route.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_2_1_LAYOUT) IN_DEF=$(IRRAWADDY_FEC_2_1_BUILD)/03_held.def \
	  TOUCHED_LIST=$(IRRAWADDY_FEC_2_1_BUILD)/touched_nets.txt OUT_DEF=$@,03_route, \
	  $(TOP_PNR) $(IRRAWADDY_FEC_2_1_FLOW)/route.tcl,$(IRRAWADDY_FEC_2_1_BUILD))

$(IRRAWADDY_FEC_2_1_BUILD)/04_splice.def: $(IRRAWADDY_FEC_2_1_BUILD)/03_route.def scripts/held_wiring.py
	python3 scripts/held_wiring.py splice --def $(IRRAWADDY_FEC_2_1_BUILD)/02_spare_eco.def --start $(RELEASE_2_1_START).def \
	  --touched $(IRRAWADDY_FEC_2_1_BUILD)/touched_nets.txt --routed $< --allow $(RELEASE_2_1_LAYERS) --output $@

# 05 the patched layout as a database, 06 its netlist, parasitics and reports
$(IRRAWADDY_FEC_2_1_BUILD)/05_eco.odb: $(IRRAWADDY_FEC_2_1_BUILD)/04_splice.def $(IRRAWADDY_FEC_2_1_FLOW)/read_def.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_2_1_LAYOUT) IN_DEF=$< OUT_DB=$@,05_eco, \
	  $(TOP_PNR) $(IRRAWADDY_FEC_2_1_FLOW)/read_def.tcl,$(IRRAWADDY_FEC_2_1_BUILD))

$(IRRAWADDY_FEC_2_1_BUILD)/final.inputs: $(IRRAWADDY_FEC_2_1_BUILD)/05_eco.odb $(RELEASE_2_1_VIEWS)/fec_slice_SS.lib \
  $(RELEASE_2_1_VIEWS)/fec_slice_FF.lib $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_2_1_FLOW)/final.tcl \
  constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_2_1_LAYOUT) $(IRRAWADDY_FEC_FINAL_SETTINGS))

$(IRRAWADDY_FEC_2_1_BUILD)/final.odb: $(IRRAWADDY_FEC_2_1_BUILD)/final.inputs
	cp $(IRRAWADDY_FEC_2_1_BUILD)/04_splice.def $(IRRAWADDY_FEC_2_1_BUILD)/final.def
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_2_1_LAYOUT) $(IRRAWADDY_FEC_FINAL_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_2_1_BUILD)/05_eco.odb OUT_NETLIST=$(@:.odb=.v) OUT_SPEF=$(@:.odb=.spef) \
	  SPARE_LIST=$(IRRAWADDY_FEC_2_1_BUILD)/spares_used.txt,06_final, \
	  $(TOP_PNR) $(IRRAWADDY_FEC_2_1_FLOW)/final.tcl,$(IRRAWADDY_FEC_2_1_BUILD))
	cp $(IRRAWADDY_FEC_2_1_BUILD)/05_eco.odb $@

# GDS with the slices merged, as for release 2.0
$(IRRAWADDY_FEC_2_1_BUILD)/final.gds: $(IRRAWADDY_FEC_2_1_BUILD)/final.odb $(RELEASE_2_1_SLICE)/final.gds \
  $(RELEASE_2_1_VIEWS)/fec_slice.lef $(IRRAWADDY_FEC_FLOW)/stream.py
	$(call irrawaddy_fec_run,,07_gds,$(PYTHON_EXE) $(IRRAWADDY_FEC_FLOW)/stream.py \
	  --def $(IRRAWADDY_FEC_2_1_BUILD)/final.def $(subst $(SLICE_VIEWS)/,$(RELEASE_2_1_VIEWS)/,$(subst $(SLICE_GDS),$(RELEASE_2_1_SLICE)/final.gds,$(IRRAWADDY_FEC_GDS_INPUTS))) \
	  --out $@,$(IRRAWADDY_FEC_2_1_BUILD))

.PHONY: irrawaddy_fec_2_1 irrawaddy_fec_2_1-synth irrawaddy_fec_2_1-equivalence
irrawaddy_fec_2_1: $(IRRAWADDY_FEC_2_1_BUILD)/01_synth.v $(IRRAWADDY_FEC_2_1_BUILD)/final.odb \
  $(IRRAWADDY_FEC_2_1_BUILD)/final.gds
irrawaddy_fec_2_1-synth: $(IRRAWADDY_FEC_2_1_BUILD)/01_synth.v

# the routed top against the patched RTL, with the slices as boxes
irrawaddy_fec_2_1-equivalence: eco-2-1-sources
	$(MAKE) irrawaddy_fec_eco-equivalence IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(IRRAWADDY_FEC_2_1_BUILD)/final.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(IRRAWADDY_FEC_2_1_BUILD)/equivalence \
	  IRRAWADDY_FEC_ECO_RTL='$(patsubst rtl/%,$(ECO_2_1_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL))'

# 08 views for chip integration, from the ECO database and the parasitics of
# its sign-off run, each in a session of its own, and their read-back, with
# the scripts and settings of release 1.0 and release 2.0's slice views
IRRAWADDY_FEC_2_1_VIEW_DIR = $(IRRAWADDY_FEC_2_1_BUILD)/views
IRRAWADDY_FEC_2_1_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_2_1/parasitics
IRRAWADDY_FEC_2_1_VIEW_LIBS_SS = $(FEC_SLICE_SLOW_LIBS) $(RELEASE_2_1_VIEWS)/fec_slice_SS.lib
IRRAWADDY_FEC_2_1_VIEW_LIBS_TT = $(subst _SS_,_TT_,$(FEC_SLICE_SLOW_LIBS)) $(RELEASE_2_1_VIEWS)/fec_slice_TT.lib
IRRAWADDY_FEC_2_1_VIEW_LIBS_FF = $(subst _SS_,_FF_,$(FEC_SLICE_SLOW_LIBS)) $(RELEASE_2_1_VIEWS)/fec_slice_FF.lib

.PHONY: irrawaddy_fec_2_1-abstract
irrawaddy_fec_2_1-abstract: $(IRRAWADDY_FEC_2_1_VIEW_DIR)/irrawaddy_fec.lef \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_2_1_VIEW_DIR)/irrawaddy_fec_$(corner).lib) \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_2_1_VIEW_DIR)/readback_$(corner).passed)

$(IRRAWADDY_FEC_2_1_VIEW_DIR)/views.inputs: $(IRRAWADDY_FEC_2_1_BUILD)/final.odb \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(RELEASE_2_1_VIEWS)/fec_slice_$(corner).lib \
  $(IRRAWADDY_FEC_2_1_PARASITICS)/$(corner).spef) \
  $(IRRAWADDY_FEC_VIEW_SDC) $(IRRAWADDY_FEC_FLOW)/abstract.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(TOP_PNR) SUPPLY_PIN_LAYERS=$(IRRAWADDY_FEC_SUPPLY_PIN_LAYERS) \
	  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_2_1_VIEW_LIBS_$(corner))))

$(IRRAWADDY_FEC_2_1_VIEW_DIR)/irrawaddy_fec.lef: $(IRRAWADDY_FEC_2_1_VIEW_DIR)/views.inputs
	$(call irrawaddy_fec_run,IN_DB=$(IRRAWADDY_FEC_2_1_BUILD)/final.odb VIEW=lef VIEW_FILE=$@ \
	  SUPPLY_PIN_LAYERS='$(IRRAWADDY_FEC_SUPPLY_PIN_LAYERS)',08_view_lef,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/abstract.tcl, \
	  $(IRRAWADDY_FEC_2_1_VIEW_DIR))

define irrawaddy_fec_2_1_view
$(IRRAWADDY_FEC_2_1_VIEW_DIR)/irrawaddy_fec_$(1).lib: $(IRRAWADDY_FEC_2_1_VIEW_DIR)/views.inputs
	$$(call irrawaddy_fec_run,IN_DB=$(IRRAWADDY_FEC_2_1_BUILD)/final.odb VIEW=$(1) VIEW_FILE=$$@ \
	  VIEW_LIBS='$(strip $(IRRAWADDY_FEC_2_1_VIEW_LIBS_$(1)))' VIEW_SDC=$(IRRAWADDY_FEC_VIEW_SDC) \
	  SPEF_FILE=$(IRRAWADDY_FEC_2_1_PARASITICS)/$(1).spef,08_view_$(1),$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/abstract.tcl, \
	  $(IRRAWADDY_FEC_2_1_VIEW_DIR))

$(IRRAWADDY_FEC_2_1_VIEW_DIR)/readback_$(1).passed: $(IRRAWADDY_FEC_2_1_VIEW_DIR)/irrawaddy_fec.lef \
  $(IRRAWADDY_FEC_2_1_VIEW_DIR)/irrawaddy_fec_$(1).lib $(IRRAWADDY_FEC_2_1_VIEW_DIR)/ports.tsv \
  $(IRRAWADDY_FEC_WRAPPER) $(IRRAWADDY_FEC_WRAPPER_SDC) scripts/view_readback.tcl
	$$(call irrawaddy_fec_run,STEP=views TOP=irrawaddy_fec WRAPPER=$(IRRAWADDY_FEC_WRAPPER) WRAPPER_TOP=irrawaddy_fec_wrapper \
	  SDC=$(IRRAWADDY_FEC_WRAPPER_SDC) TECH_LEF=$(FEC_SLICE_TECH_LEF) CELL_LEFS='$(strip $(FEC_SLICE_CELL_LEFS))' \
	  LIBS='$(strip $(subst _SS_,_$(1)_,$(FEC_SLICE_SLOW_LIBS)))' VIEW_LEF=$(IRRAWADDY_FEC_2_1_VIEW_DIR)/irrawaddy_fec.lef \
	  VIEW_LIB=$(IRRAWADDY_FEC_2_1_VIEW_DIR)/irrawaddy_fec_$(1).lib PORT_TABLE=$(IRRAWADDY_FEC_2_1_VIEW_DIR)/ports.tsv \
	  REPORT=$$(@:.passed=.rpt),08_readback_$(1),$(TOP_PNR) scripts/view_readback.tcl,$(IRRAWADDY_FEC_2_1_VIEW_DIR))
	@touch $$@
endef
$(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(eval $(call irrawaddy_fec_2_1_view,$(corner))))

$(IRRAWADDY_FEC_2_1_VIEW_DIR)/ports.tsv: $(IRRAWADDY_FEC_2_1_BUILD)/final.odb $(RELEASE_2_1_VIEWS)/fec_slice_SS.lib \
  scripts/view_readback.tcl
	@mkdir -p $(@D)
	$(call irrawaddy_fec_run,STEP=netlist TOP=irrawaddy_fec NETLIST=$(IRRAWADDY_FEC_2_1_BUILD)/final.v \
	  LIBS='$(strip $(IRRAWADDY_FEC_2_1_VIEW_LIBS_SS))' PORT_TABLE=$@,08_readback_netlist, \
	  $(TOP_PNR) scripts/view_readback.tcl,$(IRRAWADDY_FEC_2_1_VIEW_DIR))

# picture of the routed top
$(IRRAWADDY_FEC_2_1_BUILD)/final.png: $(IRRAWADDY_FEC_2_1_BUILD)/final.odb $(RELEASE_2_1_VIEWS)/fec_slice.lef \
  $(IRRAWADDY_FEC_FLOW)/picture.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_2_1_LAYOUT) IN_DEF=$(IRRAWADDY_FEC_2_1_BUILD)/final.def \
	  PICTURE=$@,09_picture,$(TOP_PICTURE) $(IRRAWADDY_FEC_FLOW)/picture.tcl,$(IRRAWADDY_FEC_2_1_BUILD))

# picture of the patch: the used spare gates over the west region
$(IRRAWADDY_FEC_2_1_BUILD)/patch.png: $(IRRAWADDY_FEC_2_1_BUILD)/final.odb $(RELEASE_2_1_VIEWS)/fec_slice.lef \
  $(IRRAWADDY_FEC_FLOW)/eco_picture.tcl
	awk 'NR > 1 && $$1 != "port_register" { print $$3 }' $(IRRAWADDY_FEC_2_1_BUILD)/spares_used.txt \
	  > $(IRRAWADDY_FEC_2_1_BUILD)/used_gates.txt
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_2_1_LAYOUT) IN_DEF=$(IRRAWADDY_FEC_2_1_BUILD)/final.def \
	  ADDED_LIST=$(IRRAWADDY_FEC_2_1_BUILD)/used_gates.txt PICTURE=$@,09_patch_picture,$(TOP_PICTURE) \
	  $(IRRAWADDY_FEC_FLOW)/eco_picture.tcl,$(IRRAWADDY_FEC_2_1_BUILD))

.PHONY: irrawaddy_fec_2_1-pictures
irrawaddy_fec_2_1-pictures: $(IRRAWADDY_FEC_2_1_BUILD)/final.png $(IRRAWADDY_FEC_2_1_BUILD)/patch.png
