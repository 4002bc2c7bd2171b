IRRAWADDY_FEC_ECO_BUILD = $(BUILD)/irrawaddy_fec_eco

# patched sources
# Release 1.1 is release 1.0 with the first three patches of eco/ applied, in
# name order, to a copy of the RTL, the bench and the model. The released
# files stay as they are, so release 1.0 still builds from them. Later
# patches belong to later releases.
ECO_SOURCES = $(BUILD)/eco
ECO_PATCHES = $(sort $(wildcard eco/0[1-3]_*.patch))
ECO_ORIGINALS = $(sort $(wildcard rtl/*.sv tb/* model/*.py model/*.mk))

.PHONY: eco-sources eco-model
eco-sources: $(ECO_SOURCES)/patched

$(ECO_SOURCES)/sources.inputs: $(ECO_PATCHES) $(ECO_ORIGINALS) FORCE
	$(call irrawaddy_fec_inputs,)

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/sources.inputs
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# reference model of release 1.1, its self-check and the committed vectors
eco-model: $(ECO_SOURCES)/patched
	python3 -B $(ECO_SOURCES)/model/check_model.py
	mkdir -p $(ECO_SOURCES)/vectors
	python3 -B $(ECO_SOURCES)/model/gen_vectors.py --output $(ECO_SOURCES)/vectors/fec_cases.memh
	cmp tests/cases/fec_cases.memh $(ECO_SOURCES)/vectors/fec_cases.memh

# 01 synthesis of the patched RTL, with the same script and settings as release 1.0
IRRAWADDY_FEC_ECO_RTL = $(patsubst rtl/%,$(ECO_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL))
IRRAWADDY_FEC_ECO_SYNTH_SETTINGS = $(IRRAWADDY_FEC_SYNTH_SETTINGS) RTL_FILES='$(IRRAWADDY_FEC_ECO_RTL)'

.PHONY: irrawaddy_fec_eco-synth
irrawaddy_fec_eco-synth: $(IRRAWADDY_FEC_ECO_BUILD)/01_synth.v

$(IRRAWADDY_FEC_ECO_BUILD)/01_synth.inputs: $(ECO_SOURCES)/patched $(SLICE_VIEWS)/fec_slice_SS.lib \
  constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT) $(IRRAWADDY_FEC_ECO_SYNTH_SETTINGS) $(shell cat $(IRRAWADDY_FEC_ECO_RTL) 2>/dev/null | sha256sum))

$(IRRAWADDY_FEC_ECO_BUILD)/01_synth.v: $(IRRAWADDY_FEC_ECO_BUILD)/01_synth.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) $(IRRAWADDY_FEC_ECO_SYNTH_SETTINGS) \
	  SYNTH_STAT=$(IRRAWADDY_FEC_ECO_BUILD)/01_synth.stat SYNTH_TIMING=$(IRRAWADDY_FEC_ECO_BUILD)/01_synth.timing \
	  NETLIST=$@.new,01_synth,$(TOP_SYNTH),$(IRRAWADDY_FEC_ECO_BUILD))
	@mv $@.new $@

# 02 patch: the registers whose inputs change, and the logic to build, found
# by simulating the patched netlist and the released layout's netlist on the
# same random patterns
IRRAWADDY_FEC_ECO_PREFIX = eco_
IRRAWADDY_FEC_ECO_START = $(IRRAWADDY_FEC_BUILD)/final
IRRAWADDY_FEC_ECO_LIBS = $(FEC_SLICE_SLOW_LIBS)

$(IRRAWADDY_FEC_ECO_BUILD)/02_patch.tcl: $(IRRAWADDY_FEC_ECO_BUILD)/01_synth.v $(IRRAWADDY_FEC_ECO_START).v \
  scripts/eco_patch.py scripts/gate_netlist.py
	$(call irrawaddy_fec_run,,02_patch,python3 scripts/eco_patch.py --new $(IRRAWADDY_FEC_ECO_BUILD)/01_synth.v \
	  --layout $(IRRAWADDY_FEC_ECO_START).v --lib $(IRRAWADDY_FEC_ECO_LIBS) --hold scan_en scan_in scan_out \
	  --scan-flop SDFHx1_ASAP7_75t_R --prefix $(IRRAWADDY_FEC_ECO_PREFIX) --tcl $@.new \
	  --report $(IRRAWADDY_FEC_ECO_BUILD)/02_patch.rpt,$(IRRAWADDY_FEC_ECO_BUILD))
	@mv $@.new $@

# 03 the patch on the routed database: new cells in free sites, dead logic
# removed, the new registers on the nearest clock leaves and in a top chain,
# repair of the new paths, and the changed nets routed again
IRRAWADDY_FEC_ECO_SETTINGS = \
  ECO_PREFIX=$(IRRAWADDY_FEC_ECO_PREFIX) \
  CLOCK_LOADS_ADDED=3 \
  ENABLE_LOADS_ADDED=2 \
  SCAN_CHAINS=8 \
  SCAN_CHAIN_LIMIT=380 \
  SETUP_MARGIN=20 \
  HOLD_MARGIN=15 \
  ISOLATE_LOADS=4 \
  ISOLATE_BUFFER=BUFx4_ASAP7_75t_R

IRRAWADDY_FEC_ECO_LAYOUT = $(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_FINAL_SETTINGS) REPORT_DIR=$(IRRAWADDY_FEC_ECO_BUILD)

.PHONY: irrawaddy_fec_eco irrawaddy_fec_eco-route irrawaddy_fec_eco-final irrawaddy_fec_eco-gds
irrawaddy_fec_eco: irrawaddy_fec_eco-final irrawaddy_fec_eco-gds
irrawaddy_fec_eco-route: $(IRRAWADDY_FEC_ECO_BUILD)/03_eco.odb
irrawaddy_fec_eco-final: $(IRRAWADDY_FEC_ECO_BUILD)/final.odb $(IRRAWADDY_FEC_ECO_BUILD)/final.png $(IRRAWADDY_FEC_ECO_BUILD)/patch.png
irrawaddy_fec_eco-gds: $(IRRAWADDY_FEC_ECO_BUILD)/final.gds

$(IRRAWADDY_FEC_ECO_BUILD)/03_eco.inputs: $(IRRAWADDY_FEC_ECO_START).odb $(IRRAWADDY_FEC_ECO_START).spef $(IRRAWADDY_FEC_ECO_BUILD)/02_patch.tcl \
  $(IRRAWADDY_FEC_VIEWS) $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_FLOW)/functional_eco.tcl \
  constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_ECO_LAYOUT) $(IRRAWADDY_FEC_ECO_SETTINGS))

$(IRRAWADDY_FEC_ECO_BUILD)/03_eco.odb: $(IRRAWADDY_FEC_ECO_BUILD)/03_eco.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_ECO_LAYOUT) $(IRRAWADDY_FEC_ECO_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_ECO_START).odb START_SPEF=$(IRRAWADDY_FEC_ECO_START).spef ECO_PATCH=$(IRRAWADDY_FEC_ECO_BUILD)/02_patch.tcl \
	  FILL_LIST=$(IRRAWADDY_FEC_ECO_BUILD)/released_fill.txt TOUCHED_LIST=$(IRRAWADDY_FEC_ECO_BUILD)/rerouted_nets.txt \
	  ADDED_LIST=$(IRRAWADDY_FEC_ECO_BUILD)/added_cells.txt REMOVED_LIST=$(IRRAWADDY_FEC_ECO_BUILD)/removed_cells.txt \
	  PLACED_DB=$(IRRAWADDY_FEC_ECO_BUILD)/03_eco_placed.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),03_eco,$(TOP_PNR) \
	  $(IRRAWADDY_FEC_FLOW)/functional_eco.tcl,$(IRRAWADDY_FEC_ECO_BUILD))

# 04 released fill back in place, then the release's final stage: fill of the
# sites left, netlist, parasitics and reports
$(IRRAWADDY_FEC_ECO_BUILD)/04_fill.inputs: $(IRRAWADDY_FEC_ECO_BUILD)/03_eco.odb $(IRRAWADDY_FEC_VIEWS) \
  $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_FLOW)/restore_fill.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_ECO_LAYOUT))

$(IRRAWADDY_FEC_ECO_BUILD)/04_fill.odb: $(IRRAWADDY_FEC_ECO_BUILD)/04_fill.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_ECO_LAYOUT) CLOCK_TREE_BUILT=1 IN_DB=$(IRRAWADDY_FEC_ECO_BUILD)/03_eco.odb \
	  FILL_LIST=$(IRRAWADDY_FEC_ECO_BUILD)/released_fill.txt ADDED_LIST=$(IRRAWADDY_FEC_ECO_BUILD)/added_cells.txt \
	  OUT_DB=$@,04_fill,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/restore_fill.tcl,$(IRRAWADDY_FEC_ECO_BUILD))

$(IRRAWADDY_FEC_ECO_BUILD)/final.inputs: $(IRRAWADDY_FEC_ECO_BUILD)/04_fill.odb $(IRRAWADDY_FEC_VIEWS) \
  $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_FLOW)/final.tcl constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_ECO_LAYOUT))

$(IRRAWADDY_FEC_ECO_BUILD)/final.odb: $(IRRAWADDY_FEC_ECO_BUILD)/final.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_ECO_LAYOUT) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_ECO_BUILD)/04_fill.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  OUT_SPEF=$(@:.odb=.spef),05_final,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/final.tcl,$(IRRAWADDY_FEC_ECO_BUILD))

$(IRRAWADDY_FEC_ECO_BUILD)/final.png: $(IRRAWADDY_FEC_ECO_BUILD)/final.odb $(SLICE_LEF) $(IRRAWADDY_FEC_FLOW)/picture.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) IN_DEF=$(IRRAWADDY_FEC_ECO_BUILD)/final.def \
	  PICTURE=$@,05_picture,$(TOP_PICTURE) $(IRRAWADDY_FEC_FLOW)/picture.tcl,$(IRRAWADDY_FEC_ECO_BUILD))

# GDS with the slices merged, as for release 1.0
$(IRRAWADDY_FEC_ECO_BUILD)/final.gds: $(IRRAWADDY_FEC_ECO_BUILD)/final.odb $(SLICE_GDS) $(SLICE_LEF) $(IRRAWADDY_FEC_FLOW)/stream.py
	$(call irrawaddy_fec_run,,06_gds,$(PYTHON_EXE) $(IRRAWADDY_FEC_FLOW)/stream.py \
	  --def $(IRRAWADDY_FEC_ECO_BUILD)/final.def $(IRRAWADDY_FEC_GDS_INPUTS) --out $@,$(IRRAWADDY_FEC_ECO_BUILD))

# 07 views for chip integration, from the ECO database and the parasitics of
# its sign-off run, each in a session of its own, and their read-back, with
# the scripts and settings of release 1.0
IRRAWADDY_FEC_ECO_VIEW_DIR = $(IRRAWADDY_FEC_ECO_BUILD)/views
IRRAWADDY_FEC_ECO_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_eco/parasitics

.PHONY: irrawaddy_fec_eco-abstract
irrawaddy_fec_eco-abstract: $(IRRAWADDY_FEC_ECO_VIEW_DIR)/irrawaddy_fec.lef \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_ECO_VIEW_DIR)/irrawaddy_fec_$(corner).lib) \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_ECO_VIEW_DIR)/readback_$(corner).passed)

$(IRRAWADDY_FEC_ECO_VIEW_DIR)/views.inputs: $(IRRAWADDY_FEC_ECO_BUILD)/final.odb \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(SLICE_VIEWS)/fec_slice_$(corner).lib $(IRRAWADDY_FEC_ECO_PARASITICS)/$(corner).spef) \
  $(IRRAWADDY_FEC_VIEW_SDC) $(IRRAWADDY_FEC_FLOW)/abstract.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(TOP_PNR) SUPPLY_PIN_LAYERS=$(IRRAWADDY_FEC_SUPPLY_PIN_LAYERS) \
	  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_VIEW_LIBS_$(corner))))

$(IRRAWADDY_FEC_ECO_VIEW_DIR)/irrawaddy_fec.lef: $(IRRAWADDY_FEC_ECO_VIEW_DIR)/views.inputs
	$(call irrawaddy_fec_run,IN_DB=$(IRRAWADDY_FEC_ECO_BUILD)/final.odb VIEW=lef VIEW_FILE=$@ \
	  SUPPLY_PIN_LAYERS='$(IRRAWADDY_FEC_SUPPLY_PIN_LAYERS)',07_view_lef,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/abstract.tcl,$(IRRAWADDY_FEC_ECO_VIEW_DIR))

define irrawaddy_fec_eco_view
$(IRRAWADDY_FEC_ECO_VIEW_DIR)/irrawaddy_fec_$(1).lib: $(IRRAWADDY_FEC_ECO_VIEW_DIR)/views.inputs
	$$(call irrawaddy_fec_run,IN_DB=$(IRRAWADDY_FEC_ECO_BUILD)/final.odb VIEW=$(1) VIEW_FILE=$$@ \
	  VIEW_LIBS='$(strip $(IRRAWADDY_FEC_VIEW_LIBS_$(1)))' VIEW_SDC=$(IRRAWADDY_FEC_VIEW_SDC) \
	  SPEF_FILE=$(IRRAWADDY_FEC_ECO_PARASITICS)/$(1).spef,07_view_$(1),$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/abstract.tcl,$(IRRAWADDY_FEC_ECO_VIEW_DIR))

$(IRRAWADDY_FEC_ECO_VIEW_DIR)/readback_$(1).passed: $(IRRAWADDY_FEC_ECO_VIEW_DIR)/irrawaddy_fec.lef \
  $(IRRAWADDY_FEC_ECO_VIEW_DIR)/irrawaddy_fec_$(1).lib $(IRRAWADDY_FEC_ECO_VIEW_DIR)/ports.tsv \
  $(IRRAWADDY_FEC_WRAPPER) $(IRRAWADDY_FEC_WRAPPER_SDC) scripts/view_readback.tcl
	$$(call irrawaddy_fec_run,STEP=views TOP=irrawaddy_fec WRAPPER=$(IRRAWADDY_FEC_WRAPPER) WRAPPER_TOP=irrawaddy_fec_wrapper \
	  SDC=$(IRRAWADDY_FEC_WRAPPER_SDC) TECH_LEF=$(FEC_SLICE_TECH_LEF) CELL_LEFS='$(strip $(FEC_SLICE_CELL_LEFS))' \
	  LIBS='$(strip $(subst _SS_,_$(1)_,$(FEC_SLICE_SLOW_LIBS)))' VIEW_LEF=$(IRRAWADDY_FEC_ECO_VIEW_DIR)/irrawaddy_fec.lef \
	  VIEW_LIB=$(IRRAWADDY_FEC_ECO_VIEW_DIR)/irrawaddy_fec_$(1).lib PORT_TABLE=$(IRRAWADDY_FEC_ECO_VIEW_DIR)/ports.tsv \
	  REPORT=$$(@:.passed=.rpt),07_readback_$(1),$(TOP_PNR) scripts/view_readback.tcl,$(IRRAWADDY_FEC_ECO_VIEW_DIR))
	@touch $$@
endef
$(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(eval $(call irrawaddy_fec_eco_view,$(corner))))

$(IRRAWADDY_FEC_ECO_VIEW_DIR)/ports.tsv: $(IRRAWADDY_FEC_ECO_BUILD)/final.odb $(SLICE_VIEWS)/fec_slice_SS.lib scripts/view_readback.tcl
	@mkdir -p $(@D)
	$(call irrawaddy_fec_run,STEP=netlist TOP=irrawaddy_fec NETLIST=$(IRRAWADDY_FEC_ECO_BUILD)/final.v \
	  LIBS='$(strip $(IRRAWADDY_FEC_VIEW_LIBS_SS))' PORT_TABLE=$@,07_readback_netlist, \
	  $(TOP_PNR) scripts/view_readback.tcl,$(IRRAWADDY_FEC_ECO_VIEW_DIR))

# picture of the patch: the added cells highlighted over the west region
$(IRRAWADDY_FEC_ECO_BUILD)/patch.png: $(IRRAWADDY_FEC_ECO_BUILD)/final.odb $(SLICE_LEF) $(IRRAWADDY_FEC_FLOW)/eco_picture.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) IN_DEF=$(IRRAWADDY_FEC_ECO_BUILD)/final.def \
	  ADDED_LIST=$(IRRAWADDY_FEC_ECO_BUILD)/added_cells.txt PICTURE=$@,05_patch_picture,$(TOP_PICTURE) \
	  $(IRRAWADDY_FEC_FLOW)/eco_picture.tcl,$(IRRAWADDY_FEC_ECO_BUILD))
