IRRAWADDY_FEC_BUILD ?= $(BUILD)/irrawaddy_fec
IRRAWADDY_FEC_SDC ?= constraints/irrawaddy_fec/flow.sdc
IRRAWADDY_FEC_FUNC_SDC ?= constraints/irrawaddy_fec/func.sdc
IRRAWADDY_FEC_SYNTH_SDC ?= $(IRRAWADDY_FEC_SDC)
IRRAWADDY_FEC_FLOW = flow/irrawaddy_fec

# The slice is read only for its declaration, and stands as a cell of its views.
IRRAWADDY_FEC_RTL ?= $(filter-out $(FEC_SLICE_RTL),$(wildcard rtl/*.sv)) rtl/fec_slice.sv

# views and layout of the slice, built by its own flow
SLICE_VIEWS = $(FEC_SLICE_BUILD)/views
SLICE_LEF = $(SLICE_VIEWS)/fec_slice.lef
SLICE_GDS = $(FEC_SLICE_BUILD)/final.gds

# Ten macros (N_ROWS) at the 5.4 mW of their Liberty with both clocks running;
# the slice logic comes on top, so the top's drop estimate is low.
SLICE_POWER_MW ?= 54.0

IRRAWADDY_FEC_KIT = \
  TECH_LEF='$(ASAP7)/lef/asap7_tech_1x_201209.lef' \
  CELL_LEFS='$(strip $(FEC_SLICE_CELL_LEFS))' \
  SLOW_LIBS='$(strip $(FEC_SLICE_SLOW_LIBS))' \
  DONT_USE_CELLS='$(FEC_SLICE_DONT_USE)' \
  SET_RC_TCL=$(ASAP7)/setRC.tcl \
  TRACKS_TCL=$(ASAP7)/openRoad/make_tracks.tcl \
  SLICE_LEF=$(SLICE_LEF) \
  SLICE_SLOW_LIB=$(SLICE_VIEWS)/fec_slice_SS.lib

IRRAWADDY_FEC_SYNTH_SETTINGS = \
  DESIGN=irrawaddy_fec \
  RTL_FILES='$(IRRAWADDY_FEC_RTL)' \
  SYNTH_LIBS='$(strip $(FEC_SLICE_SLOW_LIBS))' \
  SLICE_LIB=$(SLICE_VIEWS)/fec_slice_SS.lib \
  SYNTH_SDC=$(IRRAWADDY_FEC_SYNTH_SDC) \
  SDC_HELPER_DIR=/opt/signoff \
  SYNTH_THREADS=$(TOP_THREADS)

define irrawaddy_fec_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); printf '%s\n' "$(subst ",',$(1))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define irrawaddy_fec_run
	@mkdir -p $(dir $(4))
	@echo "$(2) ..."
	@start=$$(date +%s); \
	env $(1) $(3) > $(4)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(4)/times.txt; \
	if [ $$status -ne 0 ]; then rm -f $@; tail -20 $(4)/$(2).log; exit $$status; fi
endef

.PHONY: irrawaddy_fec irrawaddy_fec-views irrawaddy_fec-synth irrawaddy_fec-floorplan irrawaddy_fec-pdn irrawaddy_fec-place
.PHONY: irrawaddy_fec-place-check FORCE
irrawaddy_fec: irrawaddy_fec-place irrawaddy_fec-final irrawaddy_fec-gds
irrawaddy_fec-views: fec_slice-views
irrawaddy_fec-synth: $(IRRAWADDY_FEC_BUILD)/01_synth.v
irrawaddy_fec-floorplan: $(IRRAWADDY_FEC_BUILD)/02_floorplan.odb
irrawaddy_fec-pdn: $(IRRAWADDY_FEC_BUILD)/03_pdn.odb
irrawaddy_fec-place: $(IRRAWADDY_FEC_BUILD)/04_place.checked $(IRRAWADDY_FEC_BUILD)/05_report.log $(IRRAWADDY_FEC_BUILD)/place.png
irrawaddy_fec-place-check: $(IRRAWADDY_FEC_BUILD)/04_place.checked

# 01 synthesis
$(IRRAWADDY_FEC_BUILD)/01_synth.inputs: $(IRRAWADDY_FEC_RTL) $(SLICE_VIEWS)/fec_slice_SS.lib \
  $(IRRAWADDY_FEC_SYNTH_SDC) $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT) $(IRRAWADDY_FEC_SYNTH_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/01_synth.v: $(IRRAWADDY_FEC_BUILD)/01_synth.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) $(IRRAWADDY_FEC_SYNTH_SETTINGS) \
	  SYNTH_STAT=$(IRRAWADDY_FEC_BUILD)/01_synth.stat SYNTH_TIMING=$(IRRAWADDY_FEC_BUILD)/01_synth.timing \
	  NETLIST=$@.new,01_synth,$(TOP_SYNTH),$(IRRAWADDY_FEC_BUILD))
	@mv $@.new $@

# 02 floorplan
$(IRRAWADDY_FEC_BUILD)/02_floorplan.inputs: $(IRRAWADDY_FEC_BUILD)/01_synth.v $(SLICE_LEF) \
  $(IRRAWADDY_FEC_FLOW)/floorplan.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT))

$(IRRAWADDY_FEC_BUILD)/02_floorplan.odb: $(IRRAWADDY_FEC_BUILD)/02_floorplan.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) NETLIST=$(IRRAWADDY_FEC_BUILD)/01_synth.v \
	  OUT_DB=$@ OUT_DEF=$(@:.odb=.def),02_floorplan,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/floorplan.tcl,$(IRRAWADDY_FEC_BUILD))

# 03 power grid and bumps
$(IRRAWADDY_FEC_BUILD)/03_pdn.inputs: $(IRRAWADDY_FEC_BUILD)/02_floorplan.odb \
  $(IRRAWADDY_FEC_FLOW)/pdn.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT))

$(IRRAWADDY_FEC_BUILD)/03_pdn.odb: $(IRRAWADDY_FEC_BUILD)/03_pdn.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) IN_DB=$(IRRAWADDY_FEC_BUILD)/02_floorplan.odb \
	  OUT_DB=$@ OUT_DEF=$(@:.odb=.def) BUMPS=$(IRRAWADDY_FEC_BUILD)/bumps.toml SUPPLY_VOLTS=0.63,03_pdn,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/pdn.tcl,$(IRRAWADDY_FEC_BUILD))

# 04 placement, scan chains and repair
IRRAWADDY_FEC_PLACE_SETTINGS = \
  SCAN_CHAINS=8 \
  MAX_FANOUT=24

$(IRRAWADDY_FEC_BUILD)/04_place.inputs: $(IRRAWADDY_FEC_BUILD)/03_pdn.odb $(SLICE_VIEWS)/fec_slice_SS.lib \
  $(IRRAWADDY_FEC_FLOW)/place.tcl $(IRRAWADDY_FEC_SDC) $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT) $(IRRAWADDY_FEC_PLACE_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/04_place.odb: $(IRRAWADDY_FEC_BUILD)/04_place.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) $(IRRAWADDY_FEC_PLACE_SETTINGS) FLOW_SDC=$(IRRAWADDY_FEC_SDC) \
	  IN_DB=$(IRRAWADDY_FEC_BUILD)/03_pdn.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),04_place,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/place.tcl,$(IRRAWADDY_FEC_BUILD))

# spare cells, placed after placement where a release has them
# The later stages read this database in place of the placement.
IRRAWADDY_FEC_SPARE_SETTINGS ?=
IRRAWADDY_FEC_PLACED = $(IRRAWADDY_FEC_BUILD)/$(if $(IRRAWADDY_FEC_SPARE_SETTINGS),04_spares,04_place)

IRRAWADDY_FEC_SPARE_SCRIPT ?= flow/spares.tcl

$(IRRAWADDY_FEC_BUILD)/04_spares.inputs: $(IRRAWADDY_FEC_BUILD)/04_place.odb $(sort flow/spares.tcl $(IRRAWADDY_FEC_SPARE_SCRIPT)) $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(TOP_PNR) $(IRRAWADDY_FEC_SPARE_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/04_spares.odb: $(IRRAWADDY_FEC_BUILD)/04_spares.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_SPARE_SETTINGS) SPARE_IN_DB=$(IRRAWADDY_FEC_BUILD)/04_place.odb SPARE_OUT_DB=$@ \
	  SPARE_OUT_DEF=$(@:.odb=.def),04_spares,$(TOP_PNR) $(IRRAWADDY_FEC_SPARE_SCRIPT),$(IRRAWADDY_FEC_BUILD))

# floorplan and scan targets of the placed top
IRRAWADDY_FEC_FLOORPLAN_TARGETS = \
  SLICE=fec_slice \
  NORTH_ROW='u_slice_n0 u_slice_n1 u_slice_n2 u_slice_n3' \
  SOUTH_ROW='u_slice_s0 u_slice_s1 u_slice_s2 u_slice_s3' \
  NORTH_ORIENTATION=R0 \
  SOUTH_ORIENTATION=MX \
  OUTLINE_ASPECT=3 \
  CHANNEL_LIMIT=$(CHECKS_CHANNEL_LIMIT) \
  LEAST_MARGIN=2 \
  EAST_REGION=12 \
  SLICE_HALO=1.0 \
  PIN_EDGES='mb_:west lr_:north tx_:east scan_:south clk:west rst_n:west' \
  PIN_LAYERS='mb_:M4 lr_:M5 tx_:M4 scan_:M5 clk:M4 rst_n:M4' \
  SPINE_PINS='mb_desc mb_valid mb_ready clk rst_n tx_desc tx_valid tx_credit' \
  ROW_BUSES='mb_data tx_data' \
  TOP_SIGNAL_LAYER=M7 \
  POWER_LAYERS='M8 M9' \
  SCAN_CHAIN_FLOPS=400

$(IRRAWADDY_FEC_BUILD)/04_place.checked: $(IRRAWADDY_FEC_PLACED).odb $(SLICE_LEF) \
  scripts/check_top_floorplan.py scripts/layout_reader.py scripts/spare_cells.py
	$(call irrawaddy_fec_run,,04_check_floorplan,python3 scripts/check_top_floorplan.py \
	  $(IRRAWADDY_FEC_FLOORPLAN_TARGETS) $(IRRAWADDY_FEC_PLACE_SETTINGS) $(IRRAWADDY_FEC_SPARE_CHECK) \
	  --def $(IRRAWADDY_FEC_PLACED).def --netlist $(IRRAWADDY_FEC_BUILD)/01_synth.v \
	  --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(SLICE_LEF),$(IRRAWADDY_FEC_BUILD))
	@touch $@

# 05 reports at the slow corner in mode func, and a picture
$(IRRAWADDY_FEC_BUILD)/bumps.toml: $(IRRAWADDY_FEC_BUILD)/03_pdn.odb

$(IRRAWADDY_FEC_BUILD)/05_report.inputs: $(IRRAWADDY_FEC_PLACED).odb $(IRRAWADDY_FEC_BUILD)/bumps.toml $(SLICE_VIEWS)/fec_slice_SS.lib \
  $(IRRAWADDY_FEC_FLOW)/report.tcl $(IRRAWADDY_FEC_FUNC_SDC) $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT))

$(IRRAWADDY_FEC_BUILD)/05_report.log: $(IRRAWADDY_FEC_BUILD)/05_report.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) FUNC_SDC=$(IRRAWADDY_FEC_FUNC_SDC) \
	  IN_DB=$(IRRAWADDY_FEC_PLACED).odb REPORT_DIR=$(IRRAWADDY_FEC_BUILD) \
	  BUMPS=$(IRRAWADDY_FEC_BUILD)/bumps.toml SLICE_POWER_MW=$(SLICE_POWER_MW),05_report,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/report.tcl,$(IRRAWADDY_FEC_BUILD))

$(IRRAWADDY_FEC_BUILD)/place.png: $(IRRAWADDY_FEC_PLACED).odb $(SLICE_LEF) $(IRRAWADDY_FEC_FLOW)/picture.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) IN_DEF=$(IRRAWADDY_FEC_PLACED).def \
	  PICTURE=$@,05_picture,$(TOP_PICTURE) $(IRRAWADDY_FEC_FLOW)/picture.tcl,$(IRRAWADDY_FEC_BUILD))

# From the clock tree on, stages time and repair at the slow and the fast corner.
IRRAWADDY_FEC_HOLD_CELLS ?= */HB*xp67_ASAP7_75t_*
IRRAWADDY_FEC_LAYOUT = $(IRRAWADDY_FEC_KIT) \
  FLOW_DIR=$(IRRAWADDY_FEC_FLOW) \
  FAST_LIBS='$(strip $(subst _SS_,_FF_,$(FEC_SLICE_SLOW_LIBS)))' \
  SLICE_FAST_LIB=$(SLICE_VIEWS)/fec_slice_FF.lib \
  FLOW_SDC=$(IRRAWADDY_FEC_SDC) \
  HOLD_CELLS='$(IRRAWADDY_FEC_HOLD_CELLS)' \
  RCX_RULES=$(ASAP7)/rcx_patterns.rules \
  REPORT_DIR=$(IRRAWADDY_FEC_BUILD)

# The slices' clock pins hang on the trunk a stage ahead of the registers'
# trees, and delay stages on one side or the other bring the top's register
# mean within CLOCK_BALANCE ps of the slices' at the slow corner.
IRRAWADDY_FEC_CTS_SETTINGS ?= \
  TRUNK_CELL=BUFx24_ASAP7_75t_R \
  SLICE_LATENCY_SLOW=$(SLICE_VIEWS)/fec_slice_SS.latency \
  SLICE_LATENCY_FAST=$(SLICE_VIEWS)/fec_slice_FF.latency \
  CLOCK_DELAY_CELLS='BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R' \
  CLOCK_BALANCE=5 \
  TRUNK_SPACING=160 \
  CLOCK_MAX_SKEW=30 \
  CLOCK_MAX_SLEW=60

# Flat timing measures port budgets from the mean clock arrival over the
# slices' registers too, which lie later than the top's own: with 5 ps of
# hold margin an output missed hold by 1.5 ps there while the top passed alone.
IRRAWADDY_FEC_REPAIR_SETTINGS ?= \
  SETUP_MARGIN=20 \
  HOLD_MARGIN=15 \
  LAYER_ADJUSTMENT=0.3

IRRAWADDY_FEC_FINAL_SETTINGS = \
  FILL_CELLS='$(foreach flavour,$(FEC_SLICE_FLAVOURS),$(foreach cell,FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(flavour)))' \
  TAP_CELL=TAPCELL_ASAP7_75t_R

IRRAWADDY_FEC_VIEWS = $(SLICE_VIEWS)/fec_slice_SS.lib $(SLICE_VIEWS)/fec_slice_FF.lib \
  $(SLICE_VIEWS)/fec_slice_SS.latency $(SLICE_VIEWS)/fec_slice_FF.latency

# scripts of the stages from the clock tree on
IRRAWADDY_FEC_CTS_SCRIPT ?= $(IRRAWADDY_FEC_FLOW)/cts.tcl
IRRAWADDY_FEC_ROUTE_SCRIPT ?= $(IRRAWADDY_FEC_FLOW)/global_route.tcl
IRRAWADDY_FEC_ECO_SCRIPT ?= $(IRRAWADDY_FEC_FLOW)/eco.tcl
IRRAWADDY_FEC_FINAL_SCRIPT ?= $(IRRAWADDY_FEC_FLOW)/final.tcl
IRRAWADDY_FEC_EXTRACTED_FILES ?=

# the routed database that the final stage reads
IRRAWADDY_FEC_ROUTED ?= $(IRRAWADDY_FEC_BUILD)/09_eco

.PHONY: irrawaddy_fec-cts irrawaddy_fec-route irrawaddy_fec-eco irrawaddy_fec-final irrawaddy_fec-gds
irrawaddy_fec-cts: $(IRRAWADDY_FEC_BUILD)/06_cts.odb
irrawaddy_fec-route: $(IRRAWADDY_FEC_BUILD)/08_detail_route.odb
irrawaddy_fec-eco: $(IRRAWADDY_FEC_BUILD)/09_eco.odb
irrawaddy_fec-final: $(IRRAWADDY_FEC_BUILD)/final.odb $(IRRAWADDY_FEC_BUILD)/final.png
irrawaddy_fec-gds: $(IRRAWADDY_FEC_BUILD)/final.gds

# 06 clock trunk and tree, repair
$(IRRAWADDY_FEC_BUILD)/06_cts.inputs: $(IRRAWADDY_FEC_PLACED).odb $(IRRAWADDY_FEC_VIEWS) \
  $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_CTS_SCRIPT) $(IRRAWADDY_FEC_SDC) $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_CTS_SETTINGS) $(IRRAWADDY_FEC_REPAIR_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/06_cts.odb: $(IRRAWADDY_FEC_BUILD)/06_cts.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_CTS_SETTINGS) $(IRRAWADDY_FEC_REPAIR_SETTINGS) \
	  IN_DB=$(IRRAWADDY_FEC_PLACED).odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),06_cts,$(TOP_PNR) $(IRRAWADDY_FEC_CTS_SCRIPT),$(IRRAWADDY_FEC_BUILD))

# power recovery after the clock tree, where a release has it
# Global routing reads this database in place of the clock tree's.
IRRAWADDY_FEC_POWER_SETTINGS ?=
IRRAWADDY_FEC_TREE = $(IRRAWADDY_FEC_BUILD)/$(if $(IRRAWADDY_FEC_POWER_SETTINGS),06_power,06_cts)

$(IRRAWADDY_FEC_BUILD)/06_power.inputs: $(IRRAWADDY_FEC_BUILD)/06_cts.odb $(IRRAWADDY_FEC_VIEWS) \
  $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_FLOW)/power_recovery.tcl $(IRRAWADDY_FEC_SDC) $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_REPAIR_SETTINGS) $(IRRAWADDY_FEC_POWER_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/06_power.odb: $(IRRAWADDY_FEC_BUILD)/06_power.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_REPAIR_SETTINGS) $(IRRAWADDY_FEC_POWER_SETTINGS) \
	  IN_DB=$(IRRAWADDY_FEC_BUILD)/06_cts.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),06_power,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/power_recovery.tcl,$(IRRAWADDY_FEC_BUILD))

# 07 global route, repair
$(IRRAWADDY_FEC_BUILD)/07_global_route.inputs: $(IRRAWADDY_FEC_TREE).odb $(IRRAWADDY_FEC_VIEWS) \
  $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_ROUTE_SCRIPT) $(IRRAWADDY_FEC_SDC) $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_REPAIR_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/07_global_route.odb: $(IRRAWADDY_FEC_BUILD)/07_global_route.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_REPAIR_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_TREE).odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),07_global_route,$(TOP_PNR) $(IRRAWADDY_FEC_ROUTE_SCRIPT),$(IRRAWADDY_FEC_BUILD))

# 08 detailed route
$(IRRAWADDY_FEC_BUILD)/08_detail_route.inputs: $(IRRAWADDY_FEC_BUILD)/07_global_route.odb $(IRRAWADDY_FEC_VIEWS) \
  $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_FLOW)/detail_route.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_LAYOUT))

$(IRRAWADDY_FEC_BUILD)/08_detail_route.odb: $(IRRAWADDY_FEC_BUILD)/08_detail_route.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_LAYOUT) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_BUILD)/07_global_route.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),08_detail_route,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/detail_route.tcl,$(IRRAWADDY_FEC_BUILD))

# 09 timing repair on extracted wires, with the changed nets routed again
$(IRRAWADDY_FEC_BUILD)/09_eco.inputs: $(IRRAWADDY_FEC_BUILD)/08_detail_route.odb $(IRRAWADDY_FEC_VIEWS) \
  $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_FLOW)/eco.tcl $(IRRAWADDY_FEC_SDC) $(TOP_TOOL_FILES) \
  $(IRRAWADDY_FEC_ECO_SCRIPT) $(IRRAWADDY_FEC_EXTRACTED_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_REPAIR_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/09_eco.odb: $(IRRAWADDY_FEC_BUILD)/09_eco.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_REPAIR_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_BUILD)/08_detail_route.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),09_eco,$(TOP_PNR) $(IRRAWADDY_FEC_ECO_SCRIPT),$(IRRAWADDY_FEC_BUILD))

# final database, netlist and parasitics, with fill
$(IRRAWADDY_FEC_BUILD)/final.inputs: $(IRRAWADDY_FEC_ROUTED).odb $(IRRAWADDY_FEC_VIEWS) \
  $(IRRAWADDY_FEC_FLOW)/load.tcl $(IRRAWADDY_FEC_FLOW)/final.tcl $(IRRAWADDY_FEC_SDC) $(TOP_TOOL_FILES) \
  $(IRRAWADDY_FEC_FINAL_SCRIPT) $(IRRAWADDY_FEC_EXTRACTED_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_FINAL_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/final.odb: $(IRRAWADDY_FEC_BUILD)/final.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_FINAL_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_ROUTED).odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def) OUT_NETLIST=$(@:.odb=.v) \
	  OUT_SPEF=$(@:.odb=.spef),10_final,$(TOP_PNR) $(IRRAWADDY_FEC_FINAL_SCRIPT),$(IRRAWADDY_FEC_BUILD))

$(IRRAWADDY_FEC_BUILD)/final.png: $(IRRAWADDY_FEC_BUILD)/final.odb $(SLICE_LEF) $(IRRAWADDY_FEC_FLOW)/picture.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) IN_DEF=$(IRRAWADDY_FEC_BUILD)/final.def \
	  PICTURE=$@,10_picture,$(TOP_PICTURE) $(IRRAWADDY_FEC_FLOW)/picture.tcl,$(IRRAWADDY_FEC_BUILD))

# GDS with the cells' and the slices' layouts
IRRAWADDY_FEC_GDS_INPUTS = \
  --tech $(ASAP7)/KLayout/asap7.lyt \
  --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(SLICE_LEF) \
  --gds $(foreach flavour,$(FEC_SLICE_FLAVOURS),$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds) $(SLICE_GDS)

$(IRRAWADDY_FEC_BUILD)/final.gds: $(IRRAWADDY_FEC_BUILD)/final.odb $(SLICE_GDS) $(SLICE_LEF) $(IRRAWADDY_FEC_FLOW)/stream.py
	$(call irrawaddy_fec_run,,11_gds,$(PYTHON_EXE) $(IRRAWADDY_FEC_FLOW)/stream.py \
	  --def $(IRRAWADDY_FEC_BUILD)/final.def $(IRRAWADDY_FEC_GDS_INPUTS) --out $@,$(IRRAWADDY_FEC_BUILD))

# 12 views for chip integration, each in a session of its own
# The timing views are written from the routed database with the slices as
# their own views and the parasitics of the top's sign-off run.
IRRAWADDY_FEC_VIEW_DIR = $(IRRAWADDY_FEC_BUILD)/views
IRRAWADDY_FEC_VIEW_SDC = $(IRRAWADDY_FEC_SDC)
IRRAWADDY_FEC_PARASITICS ?= $(BUILD)/signoff/irrawaddy_fec/parasitics
IRRAWADDY_FEC_CORNERS = SS TT FF
IRRAWADDY_FEC_VIEW_LIBS_SS = $(FEC_SLICE_SLOW_LIBS) $(SLICE_VIEWS)/fec_slice_SS.lib
IRRAWADDY_FEC_VIEW_LIBS_TT = $(subst _SS_,_TT_,$(FEC_SLICE_SLOW_LIBS)) $(SLICE_VIEWS)/fec_slice_TT.lib
IRRAWADDY_FEC_VIEW_LIBS_FF = $(subst _SS_,_FF_,$(FEC_SLICE_SLOW_LIBS)) $(SLICE_VIEWS)/fec_slice_FF.lib
IRRAWADDY_FEC_SUPPLY_PIN_LAYERS = M8 M9

.PHONY: irrawaddy_fec-abstract
irrawaddy_fec-abstract: $(IRRAWADDY_FEC_VIEW_DIR)/irrawaddy_fec.lef \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_VIEW_DIR)/irrawaddy_fec_$(corner).lib) \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_VIEW_DIR)/readback_$(corner).passed)

$(IRRAWADDY_FEC_VIEW_DIR)/views.inputs: $(IRRAWADDY_FEC_BUILD)/final.odb \
  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(SLICE_VIEWS)/fec_slice_$(corner).lib $(IRRAWADDY_FEC_PARASITICS)/$(corner).spef) \
  $(IRRAWADDY_FEC_VIEW_SDC) $(IRRAWADDY_FEC_FLOW)/abstract.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(TOP_PNR) SUPPLY_PIN_LAYERS=$(IRRAWADDY_FEC_SUPPLY_PIN_LAYERS) \
	  $(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(IRRAWADDY_FEC_VIEW_LIBS_$(corner))))

$(IRRAWADDY_FEC_VIEW_DIR)/irrawaddy_fec.lef: $(IRRAWADDY_FEC_VIEW_DIR)/views.inputs
	$(call irrawaddy_fec_run,IN_DB=$(IRRAWADDY_FEC_BUILD)/final.odb VIEW=lef VIEW_FILE=$@ \
	  SUPPLY_PIN_LAYERS='$(IRRAWADDY_FEC_SUPPLY_PIN_LAYERS)',12_view_lef,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/abstract.tcl,$(IRRAWADDY_FEC_VIEW_DIR))

define irrawaddy_fec_view
$(IRRAWADDY_FEC_VIEW_DIR)/irrawaddy_fec_$(1).lib: $(IRRAWADDY_FEC_VIEW_DIR)/views.inputs
	$$(call irrawaddy_fec_run,IN_DB=$(IRRAWADDY_FEC_BUILD)/final.odb VIEW=$(1) VIEW_FILE=$$@ \
	  VIEW_LIBS='$(strip $(IRRAWADDY_FEC_VIEW_LIBS_$(1)))' VIEW_SDC=$(IRRAWADDY_FEC_VIEW_SDC) \
	  SPEF_FILE=$(IRRAWADDY_FEC_PARASITICS)/$(1).spef,12_view_$(1),$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/abstract.tcl,$(IRRAWADDY_FEC_VIEW_DIR))
endef
$(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(eval $(call irrawaddy_fec_view,$(corner))))

# read-back of the views in a wrapper, linked and timed at each corner
# It fails on a link error, a port that differs from the routed netlist, a
# pin without an arc or an unconstrained path.
IRRAWADDY_FEC_WRAPPER = tests/cases/irrawaddy_fec_wrapper.v
IRRAWADDY_FEC_WRAPPER_SDC = tests/cases/irrawaddy_fec_wrapper.sdc

$(IRRAWADDY_FEC_VIEW_DIR)/ports.tsv: $(IRRAWADDY_FEC_BUILD)/final.odb $(SLICE_VIEWS)/fec_slice_SS.lib scripts/view_readback.tcl
	@mkdir -p $(@D)
	$(call irrawaddy_fec_run,STEP=netlist TOP=irrawaddy_fec NETLIST=$(IRRAWADDY_FEC_BUILD)/final.v \
	  LIBS='$(strip $(IRRAWADDY_FEC_VIEW_LIBS_SS))' PORT_TABLE=$@,12_readback_netlist, \
	  $(TOP_PNR) scripts/view_readback.tcl,$(IRRAWADDY_FEC_VIEW_DIR))

define irrawaddy_fec_readback
$(IRRAWADDY_FEC_VIEW_DIR)/readback_$(1).passed: $(IRRAWADDY_FEC_VIEW_DIR)/irrawaddy_fec.lef \
  $(IRRAWADDY_FEC_VIEW_DIR)/irrawaddy_fec_$(1).lib $(IRRAWADDY_FEC_VIEW_DIR)/ports.tsv \
  $(IRRAWADDY_FEC_WRAPPER) $(IRRAWADDY_FEC_WRAPPER_SDC) scripts/view_readback.tcl
	$$(call irrawaddy_fec_run,STEP=views TOP=irrawaddy_fec WRAPPER=$(IRRAWADDY_FEC_WRAPPER) WRAPPER_TOP=irrawaddy_fec_wrapper \
	  SDC=$(IRRAWADDY_FEC_WRAPPER_SDC) TECH_LEF=$(FEC_SLICE_TECH_LEF) CELL_LEFS='$(strip $(FEC_SLICE_CELL_LEFS))' \
	  LIBS='$(strip $(subst _SS_,_$(1)_,$(FEC_SLICE_SLOW_LIBS)))' VIEW_LEF=$(IRRAWADDY_FEC_VIEW_DIR)/irrawaddy_fec.lef \
	  VIEW_LIB=$(IRRAWADDY_FEC_VIEW_DIR)/irrawaddy_fec_$(1).lib PORT_TABLE=$(IRRAWADDY_FEC_VIEW_DIR)/ports.tsv \
	  REPORT=$$(@:.passed=.rpt),12_readback_$(1),$(TOP_PNR) scripts/view_readback.tcl,$(IRRAWADDY_FEC_VIEW_DIR))
	@touch $$@
endef
$(foreach corner,$(IRRAWADDY_FEC_CORNERS),$(eval $(call irrawaddy_fec_readback,$(corner))))
