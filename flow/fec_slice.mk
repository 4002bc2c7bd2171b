FEC_SLICE_BUILD ?= $(BUILD)/fec_slice
FEC_SLICE_FLOW = flow/fec_slice
FEC_SLICE_SDC ?= constraints/fec_slice/flow.sdc
FEC_SLICE_FUNC_SDC ?= constraints/fec_slice/func.sdc
FEC_SLICE_SYNTH_SDC ?= $(FEC_SLICE_SDC)
FEC_SLICE_UTILIZATION ?= 53
FEC_SLICE_OUTLINE_CHECK ?=
FEC_SLICE_RTL ?= rtl/fec_slice.sv rtl/sram_2p_64x64.sv rtl/clock_gate.sv rtl/gf_mul.sv

# The repair-row count N_ROWS is set in the package, which is read first.
FEC_SLICE_PACKAGE ?= rtl/fec_pkg.sv

# kit
ASAP7 = $(FLOW_HOME)/platforms/asap7
FEC_SLICE_FLAVOURS = R L SL
FEC_SLICE_SLOW_LIBS = $(foreach flavour,$(FEC_SLICE_FLAVOURS), \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(flavour)VT_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(flavour)VT_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)VT_SS_nldm_220123.lib)
FEC_SLICE_MACRO_LIBS = $(ASAP7)/lib/NLDM/fakeregfile_64x64.lib
FEC_SLICE_TECH_LEF = $(ASAP7)/lef/asap7_tech_1x_201209.lef
FEC_SLICE_CELL_LEFS = $(foreach flavour,$(FEC_SLICE_FLAVOURS),$(ASAP7)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
FEC_SLICE_MACRO_LEFS = $(ASAP7)/lef/fakeregfile_64x64.lef

# Tiny cells crowd the pins, and flops other than DFFHQN have no scan twin
# with the same pins.
FEC_SLICE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

FEC_SLICE_KIT = \
  DESIGN=fec_slice \
  PLATFORM_DIR='$(ASAP7)' \
  TECH_LEF='$(FEC_SLICE_TECH_LEF)' \
  CELL_LEFS='$(strip $(FEC_SLICE_CELL_LEFS))' \
  MACRO_LEFS='$(FEC_SLICE_MACRO_LEFS)' \
  SLOW_LIBS='$(strip $(FEC_SLICE_SLOW_LIBS))' \
  MACRO_LIBS='$(FEC_SLICE_MACRO_LIBS)' \
  DONT_USE_CELLS='$(FEC_SLICE_DONT_USE)' \
  FLOW_DIR=$(FEC_SLICE_FLOW) \
  FLOW_SDC=$(FEC_SLICE_SDC)

# synthesis
FEC_SLICE_SYNTH_SETTINGS = \
  RTL_FILES='$(FEC_SLICE_PACKAGE) $(FEC_SLICE_RTL)' \
  SYNTH_LIBS='$(strip $(FEC_SLICE_SLOW_LIBS))' \
  SYNTH_SDC=$(FEC_SLICE_SYNTH_SDC) \
  SDC_HELPER_DIR=/opt/signoff \
  SYNTH_THREADS=$(SYNTH_THREADS)

# floorplan
# The top's die is four slice columns and its own regions wide (west 25 um,
# three column channels of 12 um, east 12 um) and two slice rows, the 12 um
# spine and two 2 um margins high, at 3:1.
FEC_SLICE_FLOORPLAN_SETTINGS = \
  CORE_UTILIZATION=$(FEC_SLICE_UTILIZATION) \
  TOP_FIXED_WIDTH=73 \
  TOP_FIXED_HEIGHT=16 \
  DIE_ASPECT=3 \
  SRAM_CHANNEL=9.5 \
  SRAM_HALO=1.08 \
  PLACE_SITE=asap7sc7p5t \
  TAP_CELL=TAPCELL_ASAP7_75t_R \
  TAP_DISTANCE=25 \
  EDGE_PIN_LAYERS='M4 M6' \
  SPINE_PIN_LAYER=M5

# power grid
# Strap width, spacing, pitch and offset. The M5 pitch keeps the straps off
# the ends of the macros' supply bars, and the floorplan keeps signal pins
# off the straps' tracks.
FEC_SLICE_GRID_SETTINGS = \
  STRAP_M5='0.12 0.072 2.64 0.804' \
  STRAP_M6='0.288 0.096 5.4 0.513' \
  TOP_SUPPLY_LAYER=M6

# placement
FEC_SLICE_PLACE_SETTINGS = \
  ROUTING_LAYERS=M2-M6 \
  CLOCK_LAYERS=M4-M6 \
  PLACE_DENSITY=0.62 \
  MAX_FANOUT=24 \
  SCAN_CHAINS=3

# clock tree
# The macros' clock pins lead the registers' mean arrival by at least
# SRAM_CLOCK_LEAD ps at the slow corner, and by enough at the fast one that
# their 50 ps of input hold is met by skew rather than by buffers. Their
# branch is built of SLVT gates and buffers, so that it leads without delay
# stages in front of the register tree, which would add to every register's
# latency and to the top's tree.
FEC_SLICE_FAST_LIBS = $(subst _SS_,_FF_,$(FEC_SLICE_SLOW_LIBS))
FEC_SLICE_CLOCK_SETTINGS = \
  FAST_LIBS='$(strip $(FEC_SLICE_FAST_LIBS))' \
  CLOCK_WIRE_LAYER=M5 \
  CLOCK_MAX_SKEW=20 \
  SRAM_CLOCK_GATE=ICGx5_ASAP7_75t_SL \
  SRAM_CLOCK_BUFFERS='BUFx24_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL' \
  SRAM_CLOCK_LEAD=60 \
  REGISTER_DELAY_BUFFER=BUFx24_ASAP7_75t_R \
  SETUP_MARGIN=20 \
  HOLD_MARGIN=10

# routing
# Every flavour has its own fillers, since a gap takes the implant of the
# cells beside it.
FEC_SLICE_FILLERS = DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5
FEC_SLICE_FILL_CELLS = $(foreach flavour,$(FEC_SLICE_FLAVOURS),$(foreach cell,$(FEC_SLICE_FILLERS),$(cell)_ASAP7_75t_$(flavour)))
FEC_SLICE_PHYSICAL_CELLS = $(FEC_SLICE_FILL_CELLS) $(foreach flavour,$(FEC_SLICE_FLAVOURS),TAPCELL_ASAP7_75t_$(flavour))

# Global routes keep 10 % of every layer for the detailed router. At 15 %
# the M6 tracks over the south pairs' inner macros, which carry wires from
# their channels to the logic in the middle, were one track short at six
# gcell edges.
FEC_SLICE_ROUTE_ADJUSTMENT ?= 0.10
FEC_SLICE_ROUTE_SETTINGS = \
  ROUTE_ADJUSTMENT=$(FEC_SLICE_ROUTE_ADJUSTMENT) \
  ROUTE_SLACK_LIMIT=20 \
  FILL_CELLS='$(strip $(FEC_SLICE_FILL_CELLS))'

# stream and views
FEC_SLICE_GDS_SETTINGS = \
  LAYER_MAP=$(ASAP7)/KLayout/asap7.lyt \
  CELL_GDS='$(foreach flavour,$(FEC_SLICE_FLAVOURS),$(ASAP7)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)' \
  GDS_ALLOW_EMPTY='fakeregfile_*' \
  PIN_DATATYPE=251
FEC_SLICE_VIEWS = $(FEC_SLICE_BUILD)/views
FEC_SLICE_VIEW_SDC = $(FEC_SLICE_SDC)
FEC_SLICE_VIEW_LIBS_SS = $(FEC_SLICE_SLOW_LIBS) $(FEC_SLICE_MACRO_LIBS)
FEC_SLICE_VIEW_LIBS_TT = $(subst _SS_,_TT_,$(FEC_SLICE_SLOW_LIBS)) $(FEC_SLICE_MACRO_LIBS)
FEC_SLICE_VIEW_LIBS_FF = $(FEC_SLICE_FAST_LIBS) $(FEC_SLICE_MACRO_LIBS)
PYTHON_EXE ?= python3

# A stage runs again when the hash of its inputs, files and settings, has
# changed, not when a file is only newer.
define fec_slice_inputs
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out fec_slice-force,$^); printf '%s\n' "$(subst ",',$(1))"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

define fec_slice_run
	@echo "$(2) ..."
	@start=$$(date +%s); \
	env $(1) $(3) > $(FEC_SLICE_BUILD)/$(2).log 2>&1; status=$$?; \
	echo "$(2) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(FEC_SLICE_BUILD)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(FEC_SLICE_BUILD)/$(2).log; rm -f $@; exit $$status; fi
endef

define fec_slice_check_floorplan
	$(call fec_slice_run,,$(2),python3 scripts/check_floorplan.py $(3) $(FEC_SLICE_OUTLINE_CHECK) \
	  $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_GRID_SETTINGS) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_SPARE_CHECK) \
	  --def $(1) --floorplan $(FEC_SLICE_BUILD)/02_floorplan.def \
	  --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(FEC_SLICE_MACRO_LEFS))
endef

.PHONY: fec_slice fec_slice-synth fec_slice-floorplan fec_slice-pdn fec_slice-gpl fec_slice-place fec_slice-cts
.PHONY: fec_slice-grt fec_slice-route fec_slice-gds fec_slice-views fec_slice-eco fec_slice-force
fec_slice: fec_slice-place fec_slice-route fec_slice-gds fec_slice-views
fec_slice-synth: $(FEC_SLICE_BUILD)/01_synth.v
fec_slice-floorplan: $(FEC_SLICE_BUILD)/02_floorplan.odb
fec_slice-pdn: $(FEC_SLICE_BUILD)/03_pdn.odb
fec_slice-gpl: $(FEC_SLICE_BUILD)/04_global_place.checked
fec_slice-cts: $(FEC_SLICE_BUILD)/06_clock_tree.odb
fec_slice-grt: $(FEC_SLICE_BUILD)/07_global_route.odb
fec_slice-route: $(FEC_SLICE_BUILD)/final.odb $(FEC_SLICE_BUILD)/final_report.log $(FEC_SLICE_BUILD)/final.png
fec_slice-gds: $(FEC_SLICE_BUILD)/final.gds
fec_slice-views: $(FEC_SLICE_VIEWS)/fec_slice.lef $(FEC_SLICE_VIEWS)/fec_slice.v \
  $(foreach corner,SS TT FF,$(FEC_SLICE_VIEWS)/fec_slice_$(corner).lib) \
  $(foreach corner,SS FF,$(FEC_SLICE_VIEWS)/fec_slice_$(corner).spef)
fec_slice-eco: $(FEC_SLICE_BUILD)/11_eco.odb
fec_slice-place: $(FEC_SLICE_BUILD)/05_place.checked $(FEC_SLICE_BUILD)/05_report.log $(FEC_SLICE_BUILD)/place.png

# 01 synthesis
$(FEC_SLICE_BUILD)/01_synth.inputs: $(FEC_SLICE_PACKAGE) $(FEC_SLICE_RTL) $(FEC_SLICE_SYNTH_SDC) $(SYNTH_SCRIPT) fec_slice-force
	$(call fec_slice_inputs,$(SYNTH) $(FEC_SLICE_KIT) $(FEC_SLICE_SYNTH_SETTINGS))

$(FEC_SLICE_BUILD)/01_synth.v: $(FEC_SLICE_BUILD)/01_synth.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_SYNTH_SETTINGS) NETLIST=$@.new \
	  SYNTH_STAT=$(FEC_SLICE_BUILD)/01_synth.stat SYNTH_TIMING=$(FEC_SLICE_BUILD)/01_synth.timing,01_synth,$(SYNTH))
	@mv $@.new $@

# 02 floorplan, scan flops
# A release may place the edge pins again after the floorplan, with a
# script and settings of its own.
FEC_SLICE_PIN_SCRIPT ?=
FEC_SLICE_PIN_SETTINGS ?=

$(FEC_SLICE_BUILD)/02_floorplan.inputs: $(FEC_SLICE_BUILD)/01_synth.v $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/floorplan.tcl $(FEC_SLICE_PIN_SCRIPT) $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_GRID_SETTINGS)$(if $(FEC_SLICE_PIN_SETTINGS), $(FEC_SLICE_PIN_SETTINGS)))

$(FEC_SLICE_BUILD)/02_floorplan.odb: $(FEC_SLICE_BUILD)/02_floorplan.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_GRID_SETTINGS) \
	  NETLIST=$(FEC_SLICE_BUILD)/01_synth.v OUTPUT_DB=$(if $(FEC_SLICE_PIN_SCRIPT),$(@:.odb=_outline.odb),$@) \
	  OUTPUT_DEF=$(if $(FEC_SLICE_PIN_SCRIPT),$(@:.odb=_outline.def),$(@:.odb=.def)),02_floorplan,$(PNR) $(FEC_SLICE_FLOW)/floorplan.tcl)
	$(if $(FEC_SLICE_PIN_SCRIPT),$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_GRID_SETTINGS) \
	  $(FEC_SLICE_PIN_SETTINGS) INPUT_DB=$(@:.odb=_outline.odb) OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def),02_edge_pins, \
	  $(PNR) $(FEC_SLICE_PIN_SCRIPT)))

# 03 power grid
$(FEC_SLICE_BUILD)/03_pdn.inputs: $(FEC_SLICE_BUILD)/02_floorplan.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/pdn.tcl $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_GRID_SETTINGS))

$(FEC_SLICE_BUILD)/03_pdn.odb: $(FEC_SLICE_BUILD)/03_pdn.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_GRID_SETTINGS) \
	  INPUT_DB=$(FEC_SLICE_BUILD)/02_floorplan.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def),03_pdn,$(PNR) $(FEC_SLICE_FLOW)/pdn.tcl)

# 04 global placement, scan chains
# A release may hold registers in place while the cells are placed, with a
# script and settings of its own.
FEC_SLICE_GLOBAL_PLACE_SCRIPT ?= $(FEC_SLICE_FLOW)/global_place.tcl
FEC_SLICE_SEED_SETTINGS ?=

$(FEC_SLICE_BUILD)/04_global_place.inputs: $(FEC_SLICE_BUILD)/03_pdn.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_GLOBAL_PLACE_SCRIPT) $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS)$(if $(FEC_SLICE_SEED_SETTINGS), $(FEC_SLICE_SEED_SETTINGS)))

$(FEC_SLICE_BUILD)/04_global_place.odb: $(FEC_SLICE_BUILD)/04_global_place.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_SEED_SETTINGS) \
	  INPUT_DB=$(FEC_SLICE_BUILD)/03_pdn.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v),04_global_place,$(PNR) $(FEC_SLICE_GLOBAL_PLACE_SCRIPT))

# placement again for routability, where a release has it
# The spares' stage reads this database in place of the global placement.
FEC_SLICE_ROUTABILITY_SETTINGS ?=
FEC_SLICE_GLOBAL_PLACED = $(FEC_SLICE_BUILD)/$(if $(FEC_SLICE_ROUTABILITY_SETTINGS),04_routability,04_global_place)

$(FEC_SLICE_BUILD)/04_routability.inputs: $(FEC_SLICE_BUILD)/04_global_place.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/routability.tcl $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_ROUTE_SETTINGS) \
	  $(FEC_SLICE_ROUTABILITY_SETTINGS))

$(FEC_SLICE_BUILD)/04_routability.odb: $(FEC_SLICE_BUILD)/04_routability.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_ROUTE_SETTINGS) $(FEC_SLICE_ROUTABILITY_SETTINGS) \
	  INPUT_DB=$(FEC_SLICE_BUILD)/04_global_place.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v),04_routability,$(PNR) $(FEC_SLICE_FLOW)/routability.tcl)

# Checks that CI runs on the globally placed slice: constraints that match
# nothing, unconstrained endpoints, macros off their legal places, supplies
# that reach no pin, and the floorplan and scan targets.
# spare cells, placed after global placement where a release has them
# The later stages read this database in place of the global placement.
FEC_SLICE_SPARE_SETTINGS ?=
FEC_SLICE_PLACED = $(FEC_SLICE_BUILD)/$(if $(FEC_SLICE_SPARE_SETTINGS),04_spares,04_global_place)

FEC_SLICE_SPARE_SCRIPT ?= flow/spares.tcl

$(FEC_SLICE_BUILD)/04_spares.inputs: $(FEC_SLICE_GLOBAL_PLACED).odb $(sort flow/spares.tcl $(FEC_SLICE_SPARE_SCRIPT)) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_SPARE_SETTINGS))

$(FEC_SLICE_BUILD)/04_spares.odb: $(FEC_SLICE_BUILD)/04_spares.inputs
	$(call fec_slice_run,$(FEC_SLICE_SPARE_SETTINGS) SPARE_IN_DB=$(FEC_SLICE_GLOBAL_PLACED).odb SPARE_OUT_DB=$@ \
	  SPARE_OUT_DEF=$(@:.odb=.def) SPARE_OUT_NETLIST=$(@:.odb=.v),04_spares,$(PNR) $(FEC_SLICE_SPARE_SCRIPT))

$(FEC_SLICE_BUILD)/04_global_place.checked: $(FEC_SLICE_PLACED).odb \
  $(FEC_SLICE_FLOW)/check_setup.tcl scripts/check_floorplan.py scripts/spare_cells.py scripts/layout_reader.py
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) \
	  INPUT_DB=$(FEC_SLICE_PLACED).odb,04_check_setup,$(PNR) $(FEC_SLICE_FLOW)/check_setup.tcl)
	$(call fec_slice_check_floorplan,$(FEC_SLICE_PLACED).def,04_check_floorplan,--global-placement)
	@touch $@

# 05 port buffers, repair, detailed placement
$(FEC_SLICE_BUILD)/05_place.inputs: $(FEC_SLICE_PLACED).odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/place.tcl $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS))

$(FEC_SLICE_BUILD)/05_place.odb: $(FEC_SLICE_BUILD)/05_place.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) \
	  INPUT_DB=$(FEC_SLICE_PLACED).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v),05_place,$(PNR) $(FEC_SLICE_FLOW)/place.tcl)

$(FEC_SLICE_BUILD)/05_place.checked: $(FEC_SLICE_BUILD)/05_place.odb scripts/check_floorplan.py \
  scripts/spare_cells.py scripts/layout_reader.py
	$(call fec_slice_check_floorplan,$(FEC_SLICE_BUILD)/05_place.def,05_check_floorplan)
	@touch $@

# reports at the slow corner in mode func, and a picture
$(FEC_SLICE_BUILD)/05_report.log: $(FEC_SLICE_BUILD)/05_place.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/report.tcl $(FEC_SLICE_FUNC_SDC)
	$(call fec_slice_run,$(FEC_SLICE_KIT) FLOW_SDC=$(FEC_SLICE_FUNC_SDC) \
	  INPUT_DB=$(FEC_SLICE_BUILD)/05_place.odb,05_report,$(PNR) $(FEC_SLICE_FLOW)/report.tcl)

$(FEC_SLICE_BUILD)/place.png: $(FEC_SLICE_BUILD)/05_place.odb $(FEC_SLICE_FLOW)/picture.tcl
	$(call fec_slice_run,$(FEC_SLICE_KIT) INPUT_DEF=$(FEC_SLICE_BUILD)/05_place.def IMAGE=$@,05_picture, \
	  $(PICTURE) $(FEC_SLICE_FLOW)/picture.tcl)

# 06 register tree, SRAM clock branch, repair at both corners
$(FEC_SLICE_BUILD)/06_clock_tree.inputs: $(FEC_SLICE_BUILD)/05_place.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/clock_tree.tcl $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_PLACE_SETTINGS) \
	  $(FEC_SLICE_CLOCK_SETTINGS))

$(FEC_SLICE_BUILD)/06_clock_tree.odb: $(FEC_SLICE_BUILD)/06_clock_tree.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_PLACE_SETTINGS) \
	  $(FEC_SLICE_CLOCK_SETTINGS) INPUT_DB=$(FEC_SLICE_BUILD)/05_place.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v),06_clock_tree,$(PNR) $(FEC_SLICE_FLOW)/clock_tree.tcl)

# power recovery after the clock tree, where a release has it
# The later stages read this database in place of the clock tree's.
FEC_SLICE_POWER_SETTINGS ?=
FEC_SLICE_TREE = $(FEC_SLICE_BUILD)/$(if $(FEC_SLICE_POWER_SETTINGS),06_power,06_clock_tree)

$(FEC_SLICE_BUILD)/06_power.inputs: $(FEC_SLICE_BUILD)/06_clock_tree.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/power_recovery.tcl $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_CLOCK_SETTINGS) \
	  $(FEC_SLICE_POWER_SETTINGS))

$(FEC_SLICE_BUILD)/06_power.odb: $(FEC_SLICE_BUILD)/06_power.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_CLOCK_SETTINGS) $(FEC_SLICE_POWER_SETTINGS) \
	  INPUT_DB=$(FEC_SLICE_BUILD)/06_clock_tree.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) \
	  OUTPUT_NETLIST=$(@:.odb=.v),06_power,$(PNR) $(FEC_SLICE_FLOW)/power_recovery.tcl)

# 07 global route, repair on its parasitics
# A release may repair on the global routes with a margin of its own.
FEC_SLICE_ROUTE_REPAIR_SETTINGS ?=

$(FEC_SLICE_BUILD)/07_global_route.inputs: $(FEC_SLICE_TREE).odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/global_route.tcl $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_CLOCK_SETTINGS) \
	  $(FEC_SLICE_ROUTE_SETTINGS)$(if $(FEC_SLICE_ROUTE_REPAIR_SETTINGS), $(FEC_SLICE_ROUTE_REPAIR_SETTINGS)))

$(FEC_SLICE_BUILD)/07_global_route.odb: $(FEC_SLICE_BUILD)/07_global_route.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_CLOCK_SETTINGS) $(FEC_SLICE_ROUTE_SETTINGS) \
	  $(FEC_SLICE_ROUTE_REPAIR_SETTINGS) INPUT_DB=$(FEC_SLICE_TREE).odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def),07_global_route, \
	  $(PNR) $(FEC_SLICE_FLOW)/global_route.tcl)

# 08 detailed route with fillers
$(FEC_SLICE_BUILD)/08_detailed_route.inputs: $(FEC_SLICE_BUILD)/07_global_route.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/detailed_route.tcl $(FEC_SLICE_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_CLOCK_SETTINGS) \
	  $(FEC_SLICE_ROUTE_SETTINGS))

$(FEC_SLICE_BUILD)/08_detailed_route.odb: $(FEC_SLICE_BUILD)/08_detailed_route.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_CLOCK_SETTINGS) $(FEC_SLICE_ROUTE_SETTINGS) \
	  INPUT_DB=$(FEC_SLICE_BUILD)/07_global_route.odb OUTPUT_DB=$@ OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v),08_detailed_route, \
	  $(PNR) $(FEC_SLICE_FLOW)/detailed_route.tcl)

# 11 ECO on the routed database
# It repairs the last misses on the parasitics of a sign-off run, given as
# FEC_SLICE_ECO_PARASITICS=build/SIGNOFF_RUN/parasitics, else on its own.
FEC_SLICE_ECO_PARASITICS ?=

$(FEC_SLICE_BUILD)/11_eco.inputs: $(FEC_SLICE_BUILD)/08_detailed_route.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/eco.tcl $(FEC_SLICE_SDC) \
  $(if $(FEC_SLICE_ECO_PARASITICS),$(FEC_SLICE_ECO_PARASITICS)/SS.spef $(FEC_SLICE_ECO_PARASITICS)/FF.spef) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_CLOCK_SETTINGS) \
	  $(FEC_SLICE_ROUTE_SETTINGS) ECO_PARASITICS=$(FEC_SLICE_ECO_PARASITICS))

$(FEC_SLICE_BUILD)/11_eco.odb: $(FEC_SLICE_BUILD)/11_eco.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_CLOCK_SETTINGS) $(FEC_SLICE_ROUTE_SETTINGS) \
	  ECO_PARASITICS=$(FEC_SLICE_ECO_PARASITICS) INPUT_DB=$(FEC_SLICE_BUILD)/08_detailed_route.odb OUTPUT_DB=$@ \
	  OUTPUT_DEF=$(@:.odb=.def) OUTPUT_NETLIST=$(@:.odb=.v),11_eco,$(PNR) $(FEC_SLICE_FLOW)/eco.tcl)

# final database, DEF and netlist
# They come from the detailed route, or with FEC_SLICE_ECO=1 from the ECO on it.
FEC_SLICE_ECO ?= 0
FEC_SLICE_ROUTED = $(FEC_SLICE_BUILD)/$(if $(filter 1,$(FEC_SLICE_ECO)),11_eco,08_detailed_route)

$(FEC_SLICE_BUILD)/final.inputs: $(FEC_SLICE_ROUTED).odb fec_slice-force
	$(call fec_slice_inputs,$(FEC_SLICE_ROUTED))

$(FEC_SLICE_BUILD)/final.odb: $(FEC_SLICE_BUILD)/final.inputs
	cp $(FEC_SLICE_ROUTED).def $(FEC_SLICE_BUILD)/final.def
	cp $(FEC_SLICE_ROUTED).v $(FEC_SLICE_BUILD)/final.v
	cp $(FEC_SLICE_ROUTED).odb $@

$(FEC_SLICE_BUILD)/final.def $(FEC_SLICE_BUILD)/final.v: $(FEC_SLICE_BUILD)/final.odb

$(FEC_SLICE_BUILD)/final_report.log: $(FEC_SLICE_BUILD)/final.odb $(FEC_SLICE_FLOW)/load.tcl \
  $(FEC_SLICE_FLOW)/report.tcl $(FEC_SLICE_FUNC_SDC)
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_CLOCK_SETTINGS) FLOW_SDC=$(FEC_SLICE_FUNC_SDC) CLOCK_TREE_BUILT=1 \
	  INPUT_DB=$(FEC_SLICE_BUILD)/final.odb,final_report,$(PNR) $(FEC_SLICE_FLOW)/report.tcl)

$(FEC_SLICE_BUILD)/final.png: $(FEC_SLICE_BUILD)/final.odb $(FEC_SLICE_FLOW)/picture.tcl
	$(call fec_slice_run,$(FEC_SLICE_KIT) INPUT_DEF=$(FEC_SLICE_BUILD)/final.def IMAGE=$@,final_picture, \
	  $(PICTURE) $(FEC_SLICE_FLOW)/picture.tcl)

# use of the global routes' tracks, estimated from the guides
$(FEC_SLICE_BUILD)/congestion.png: $(FEC_SLICE_BUILD)/07_global_route.odb scripts/congestion_map.py scripts/layout_reader.py
	$(call fec_slice_run,,07_congestion,python3 scripts/congestion_map.py --def $(FEC_SLICE_BUILD)/07_global_route.def \
	  --guides $(FEC_SLICE_BUILD)/07_global_route.guide --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(FEC_SLICE_MACRO_LEFS) \
	  --horizontal M2 M4 M6 --vertical M3 M5 --macro-layers M1 M2 M3 M4 --adjustment $(FEC_SLICE_ROUTE_ADJUSTMENT) --image $@)

.PHONY: fec_slice-congestion
fec_slice-congestion: $(FEC_SLICE_BUILD)/congestion.png

# 09 GDS
$(FEC_SLICE_BUILD)/09_gds.inputs: $(FEC_SLICE_BUILD)/final.odb $(FEC_SLICE_FLOW)/stream.py fec_slice-force
	$(call fec_slice_inputs,$(PYTHON_EXE) $(FEC_SLICE_KIT) $(FEC_SLICE_GDS_SETTINGS))

$(FEC_SLICE_BUILD)/final.gds: $(FEC_SLICE_BUILD)/09_gds.inputs
	$(call fec_slice_run,$(FEC_SLICE_KIT) $(FEC_SLICE_GDS_SETTINGS) INPUT_DEF=$(FEC_SLICE_BUILD)/final.def OUTPUT_GDS=$@,09_gds, \
	  $(PYTHON_EXE) $(FEC_SLICE_FLOW)/stream.py)

# 10 views for the top, each in a session of its own
$(FEC_SLICE_VIEWS)/views.inputs: $(FEC_SLICE_BUILD)/final.odb $(FEC_SLICE_FLOW)/abstract.tcl $(FEC_SLICE_VIEW_SDC) fec_slice-force
	$(call fec_slice_inputs,$(PNR) $(FEC_SLICE_VIEW_LIBS_SS) $(FEC_SLICE_VIEW_LIBS_TT) $(FEC_SLICE_VIEW_LIBS_FF))

$(FEC_SLICE_VIEWS)/fec_slice.lef: $(FEC_SLICE_VIEWS)/views.inputs
	$(call fec_slice_run,SLICE_DB=$(FEC_SLICE_BUILD)/final.odb VIEW=lef VIEW_FILE=$@,10_view_lef,$(PNR) $(FEC_SLICE_FLOW)/abstract.tcl)

$(FEC_SLICE_VIEWS)/fec_slice.v: $(FEC_SLICE_VIEWS)/views.inputs
	$(call fec_slice_run,SLICE_DB=$(FEC_SLICE_BUILD)/final.odb VIEW=netlist VIEW_FILE=$@ \
	  PHYSICAL_CELLS='$(strip $(FEC_SLICE_PHYSICAL_CELLS))',10_view_netlist,$(PNR) $(FEC_SLICE_FLOW)/abstract.tcl)

define fec_slice_view
$(FEC_SLICE_VIEWS)/fec_slice_$(1).lib: $(FEC_SLICE_VIEWS)/views.inputs
	$$(call fec_slice_run,SLICE_DB=$(FEC_SLICE_BUILD)/final.odb VIEW=$(1) VIEW_FILE=$$@ SLICE_SDC=$(FEC_SLICE_VIEW_SDC) \
	  VIEW_LIBS='$(strip $(FEC_SLICE_VIEW_LIBS_$(1)))' SET_RC_TCL=$(ASAP7)/setRC.tcl \
	  $(if $(filter SS FF,$(1)),SPEF_FILE=$(FEC_SLICE_VIEWS)/fec_slice_$(1).spef),10_view_$(1),$(PNR) $(FEC_SLICE_FLOW)/abstract.tcl)
endef
$(foreach corner,SS TT FF,$(eval $(call fec_slice_view,$(corner))))

$(FEC_SLICE_VIEWS)/fec_slice_SS.spef $(FEC_SLICE_VIEWS)/fec_slice_SS.latency: $(FEC_SLICE_VIEWS)/fec_slice_SS.lib
$(FEC_SLICE_VIEWS)/fec_slice_FF.spef $(FEC_SLICE_VIEWS)/fec_slice_FF.latency: $(FEC_SLICE_VIEWS)/fec_slice_FF.lib
