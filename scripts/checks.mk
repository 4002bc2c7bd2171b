CHECKS_BUILD = $(BUILD)/checks
CHECKS_THREADS = 2
CHECKS_MODES = func shift
CHECKS_CORNERS = SS FF
CHECKS_CLOCK_CORNERS = SS TT FF

# routed layouts, netlists and parasitics of both levels
CHECKS_SLICE_VIEWS = $(FEC_SLICE_BUILD)/views
CHECKS_SLICE_DEF = $(FEC_SLICE_BUILD)/final.def
CHECKS_SLICE_FLOORPLAN = $(FEC_SLICE_BUILD)/02_floorplan.def
CHECKS_SLICE_NETLIST = $(CHECKS_SLICE_VIEWS)/fec_slice.v
CHECKS_SLICE_SPEF_SS = $(CHECKS_SLICE_VIEWS)/fec_slice_SS.spef
CHECKS_SLICE_SPEF_FF = $(CHECKS_SLICE_VIEWS)/fec_slice_FF.spef
# ASAP7 has one set of RC rules, so the slice's typical parasitics are its SS extraction.
CHECKS_SLICE_SPEF_TT = $(CHECKS_SLICE_VIEWS)/fec_slice_SS.spef
CHECKS_TOP_DEF = $(IRRAWADDY_FEC_BUILD)/final.def
CHECKS_TOP_NETLIST = $(IRRAWADDY_FEC_BUILD)/final.v
CHECKS_TOP_PARASITICS = $(BUILD)/signoff/irrawaddy_fec/parasitics
CHECKS_TOP_SPEF_SS = $(CHECKS_TOP_PARASITICS)/SS.spef
CHECKS_TOP_SPEF_FF = $(CHECKS_TOP_PARASITICS)/FF.spef
CHECKS_TOP_SPEF_TT = $(CHECKS_TOP_PARASITICS)/TT.spef
CHECKS_SDC_DIR = constraints/irrawaddy_fec
CHECKS_SLICE_LEF = $(CHECKS_SLICE_VIEWS)/fec_slice.lef
CHECKS_LEFS = $(FEC_SLICE_CELL_LEFS) $(FEC_SLICE_MACRO_LEFS) $(CHECKS_SLICE_LEF)
CHECKS_LIBS_SS = $(FEC_SLICE_SLOW_LIBS) $(FEC_SLICE_MACRO_LIBS)
CHECKS_LIBS_FF = $(subst _SS_,_FF_,$(FEC_SLICE_SLOW_LIBS)) $(FEC_SLICE_MACRO_LIBS)
CHECKS_LIBS_TT = $(subst _SS_,_TT_,$(FEC_SLICE_SLOW_LIBS)) $(FEC_SLICE_MACRO_LIBS)
CHECKS_PHYSICAL_CELLS = TAPCELL* FILLER* DECAP*
CHECKS_CLOCKS = propagated
CHECKS_LAYOUT = routed
CHECKS_TOP_SPARES ?=

# least flat setup slack by mode in ns, where a release sets one
CHECKS_FLAT_SETUP_func ?=
CHECKS_FLAT_SETUP_shift ?=

# the specification's targets
CHECKS_SLVT_LIMIT = 28
CHECKS_START_UTILIZATION = 53
CHECKS_UTILIZATION_TOLERANCE = 1.0
CHECKS_CHANNEL_LIMIT = 12

define checks_run
	@mkdir -p $(CHECKS_BUILD) $(@D)
	@echo "$(1) ..."
	@rm -f $@
	@start=$$(date +%s); \
	$(2) > $(CHECKS_BUILD)/$(1).log 2>&1; status=$$?; \
	echo "$(1) $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(CHECKS_BUILD)/times.txt; \
	if [ $$status -ne 0 ]; then tail -20 $(CHECKS_BUILD)/$(1).log; exit $$status; fi
endef

.PHONY: checks flat-timing vt-mix utilization bus-plan port-clocks top-floorplan checks-placed
checks: flat-timing vt-mix utilization bus-plan port-clocks top-floorplan
flat-timing: $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_BUILD)/flat/$(mode)_$(corner).passed))
vt-mix: $(CHECKS_BUILD)/vt_mix.passed
utilization: $(CHECKS_BUILD)/utilization.passed
bus-plan: $(CHECKS_BUILD)/bus_plan.rst
port-clocks: $(foreach corner,$(CHECKS_CLOCK_CORNERS),$(CHECKS_BUILD)/port_clocks_$(corner).passed)
top-floorplan: $(CHECKS_BUILD)/top_floorplan.passed

# flat timing, one session for each mode and corner
# A run that times the design leaves its report and net slack even where it
# fails, so that the bus plan can show the slack; its verdict is kept apart.
define checks_flat
$(CHECKS_BUILD)/flat/$(1)_$(2).tsv: private PNR_THREADS = $(CHECKS_THREADS)
$(CHECKS_BUILD)/flat/$(1)_$(2).tsv: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_SLICE_LEF) $(CHECKS_TOP_SPEF_$(2)) \
  $(CHECKS_SLICE_SPEF_$(2)) $(CHECKS_SDC_DIR)/$(1).sdc scripts/flat_timing.tcl
	@mkdir -p $$(@D)
	@echo "flat_$(1)_$(2) ..."
	@rm -f $$@ $$(@:.tsv=.status)
	@start=$$$$(date +%s); \
	env TOP=irrawaddy_fec SLICE=fec_slice MODE=$(1) CORNER=$(2) LIBS='$(strip $(CHECKS_LIBS_$(2)))' \
	  TOP_NETLIST=$(CHECKS_TOP_NETLIST) SLICE_NETLIST=$(CHECKS_SLICE_NETLIST) SLICE_LEF=$(CHECKS_SLICE_LEF) \
	  TOP_SPEF=$(CHECKS_TOP_SPEF_$(2)) SLICE_SPEF=$(CHECKS_SLICE_SPEF_$(2)) SDC=$(CHECKS_SDC_DIR)/$(1).sdc \
	  PHYSICAL_CELLS='$(CHECKS_PHYSICAL_CELLS)' CLOCKS=$(CHECKS_CLOCKS) REPORT=$$(@:.tsv=.rpt) NET_SLACK=$$@.new \
	  SETUP_MIN=$(CHECKS_FLAT_SETUP_$(1)) \
	  $$(PNR) scripts/flat_timing.tcl > $$(@:.tsv=.log) 2>&1; status=$$$$?; \
	echo $$$$status > $$(@:.tsv=.status); \
	echo "flat_$(1)_$(2) $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee -a $(CHECKS_BUILD)/times.txt; \
	if [ ! -s $$@.new ]; then tail -20 $$(@:.tsv=.log); exit 1; fi
	@mv $$@.new $$@

$(CHECKS_BUILD)/flat/$(1)_$(2).passed: $(CHECKS_BUILD)/flat/$(1)_$(2).tsv
	@rm -f $$@
	@if [ "$$$$(cat $$(<:.tsv=.status))" != 0 ]; then grep -h '^FAIL' $$(<:.tsv=.log); exit 1; fi
	@touch $$@
endef
$(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(eval $(call checks_flat,$(mode),$(corner)))))

# clock arrival at the port registers of both levels, flat, in mission mode
# An empty tolerance leaves the bar to the script.
CHECKS_PORT_CLOCKS_SDC = $(CHECKS_SDC_DIR)/func.sdc
CHECKS_PORT_CLOCKS_TOLERANCE =

define checks_port_clocks
$(CHECKS_BUILD)/port_clocks_$(1).passed: private PNR_THREADS = $(CHECKS_THREADS)
$(CHECKS_BUILD)/port_clocks_$(1).passed: $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_NETLIST) $(CHECKS_TOP_SPEF_$(1)) \
  $(CHECKS_SLICE_SPEF_$(1)) $(CHECKS_PORT_CLOCKS_SDC) scripts/port_clocks.tcl
	$$(call checks_run,port_clocks_$(1),env TOP=irrawaddy_fec SLICE=fec_slice CORNER=$(1) \
	  LIBS='$(strip $(CHECKS_LIBS_$(1)))' TOP_NETLIST=$(CHECKS_TOP_NETLIST) SLICE_NETLIST=$(CHECKS_SLICE_NETLIST) \
	  TOP_SPEF=$(CHECKS_TOP_SPEF_$(1)) SLICE_SPEF=$(CHECKS_SLICE_SPEF_$(1)) SDC=$(CHECKS_PORT_CLOCKS_SDC) \
	  TOLERANCE='$(CHECKS_PORT_CLOCKS_TOLERANCE)' REPORT=$(CHECKS_BUILD)/port_clocks_$(1).rpt \
	  TABLE=$(CHECKS_BUILD)/port_clocks_$(1).tsv $$(PNR) scripts/port_clocks.tcl)
	@touch $$@
endef
$(foreach corner,$(CHECKS_CLOCK_CORNERS),$(eval $(call checks_port_clocks,$(corner))))

# vt mix of both levels
$(CHECKS_BUILD)/vt_mix.passed: $(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_SLICE_LEF) scripts/vt_mix.py scripts/layout_reader.py
	$(call checks_run,vt_mix,python3 scripts/vt_mix.py --top-def $(CHECKS_TOP_DEF) --slice-def $(CHECKS_SLICE_DEF) \
	  --lef $(CHECKS_LEFS) --limit $(CHECKS_SLVT_LIMIT) --report $(CHECKS_BUILD)/vt_mix.rpt)
	@touch $@

# slice utilization and the top's channels
$(CHECKS_BUILD)/utilization.passed: $(CHECKS_SLICE_FLOORPLAN) $(CHECKS_SLICE_DEF) $(CHECKS_TOP_DEF) $(CHECKS_SLICE_LEF) \
  scripts/utilization.py scripts/layout_reader.py
	$(call checks_run,utilization,python3 scripts/utilization.py --slice-floorplan $(CHECKS_SLICE_FLOORPLAN) \
	  --slice-def $(CHECKS_SLICE_DEF) --top-def $(CHECKS_TOP_DEF) --lef $(CHECKS_LEFS) \
	  --target $(CHECKS_START_UTILIZATION) --tolerance $(CHECKS_UTILIZATION_TOLERANCE) \
	  --channel-limit $(CHECKS_CHANNEL_LIMIT) --report $(CHECKS_BUILD)/utilization.rpt)
	@touch $@

# the top's floorplan and scan targets, with the settings of its flow
$(CHECKS_BUILD)/top_floorplan.passed: $(CHECKS_TOP_DEF) $(CHECKS_TOP_NETLIST) $(CHECKS_SLICE_LEF) \
  scripts/check_top_floorplan.py scripts/layout_reader.py scripts/spare_cells.py
	$(call checks_run,top_floorplan,python3 scripts/check_top_floorplan.py \
	  $(IRRAWADDY_FEC_FLOORPLAN_TARGETS) $(IRRAWADDY_FEC_PLACE_SETTINGS) $(CHECKS_TOP_SPARES) \
	  --def $(CHECKS_TOP_DEF) --netlist $(CHECKS_TOP_NETLIST) --lef $(FEC_SLICE_TECH_LEF) $(CHECKS_LEFS))
	@touch $@

# bus plan, from both routed layouts and the flat timing
CHECKS_SLACK = $(foreach mode,$(CHECKS_MODES),$(foreach corner,$(CHECKS_CORNERS),$(CHECKS_BUILD)/flat/$(mode)_$(corner).tsv))

$(CHECKS_BUILD)/bus_plan.rst: $(CHECKS_TOP_DEF) $(CHECKS_SLICE_DEF) $(CHECKS_SLICE_LEF) $(CHECKS_SLACK) \
  scripts/bus_plan.py scripts/layout_reader.py
	$(call checks_run,bus_plan,python3 scripts/bus_plan.py --top-def $(CHECKS_TOP_DEF) --slice-def $(CHECKS_SLICE_DEF) \
	  --lef $(CHECKS_LEFS) --slack $(CHECKS_SLACK) $(if $(filter placed,$(CHECKS_LAYOUT)),--placed) --output $@)

# The same checks on the placed databases, with estimated parasitics and ideal
# clocks, for use before both levels are routed.
CHECKS_PLACED = $(BUILD)/checks/placed
CHECKS_PLACED_SLICE_DB = $(FEC_SLICE_BUILD)/05_place.odb
CHECKS_PLACED_SLICE_DEF = $(FEC_SLICE_BUILD)/05_place.def
CHECKS_PLACED_TOP_DB = $(IRRAWADDY_FEC_BUILD)/04_place.odb
CHECKS_PLACED_TOP_DEF = $(IRRAWADDY_FEC_BUILD)/04_place.def
CHECKS_SLICE_TIMING_VIEW = $(CHECKS_SLICE_VIEWS)/fec_slice_SS.lib

$(CHECKS_PLACED)/fec_slice.spef: private PNR_THREADS = $(CHECKS_THREADS)
$(CHECKS_PLACED)/fec_slice.spef: $(CHECKS_PLACED_SLICE_DB) scripts/estimated_parasitics.tcl
	$(call checks_run,placed_fec_slice,env LIBS='$(strip $(CHECKS_LIBS_SS))' INPUT_DB=$< SET_RC_TCL=$(ASAP7)/setRC.tcl \
	  SPEF_FILE=$@ NETLIST_FILE=$(@:.spef=.v) $(PNR) scripts/estimated_parasitics.tcl)

$(CHECKS_PLACED)/irrawaddy_fec.spef: private PNR_THREADS = $(CHECKS_THREADS)
$(CHECKS_PLACED)/irrawaddy_fec.spef: $(CHECKS_PLACED_TOP_DB) $(CHECKS_SLICE_TIMING_VIEW) scripts/estimated_parasitics.tcl
	$(call checks_run,placed_irrawaddy_fec,env LIBS='$(strip $(FEC_SLICE_SLOW_LIBS)) $(CHECKS_SLICE_TIMING_VIEW)' \
	  INPUT_DB=$< SET_RC_TCL=$(ASAP7)/setRC.tcl SPEF_FILE=$@ NETLIST_FILE=$(@:.spef=.v) $(PNR) scripts/estimated_parasitics.tcl)

checks-placed: $(CHECKS_PLACED)/fec_slice.spef $(CHECKS_PLACED)/irrawaddy_fec.spef
	$(MAKE) -k checks CHECKS_BUILD=$(CHECKS_PLACED) CHECKS_LAYOUT=placed CHECKS_CLOCKS=ideal \
	  CHECKS_SLICE_DEF=$(CHECKS_PLACED_SLICE_DEF) CHECKS_TOP_DEF=$(CHECKS_PLACED_TOP_DEF) \
	  CHECKS_SLICE_NETLIST=$(CHECKS_PLACED)/fec_slice.v CHECKS_TOP_NETLIST=$(CHECKS_PLACED)/irrawaddy_fec.v \
	  CHECKS_SLICE_SPEF_SS=$(CHECKS_PLACED)/fec_slice.spef CHECKS_SLICE_SPEF_FF=$(CHECKS_PLACED)/fec_slice.spef \
	  CHECKS_SLICE_SPEF_TT=$(CHECKS_PLACED)/fec_slice.spef CHECKS_TOP_SPEF_TT=$(CHECKS_PLACED)/irrawaddy_fec.spef \
	  CHECKS_TOP_SPEF_SS=$(CHECKS_PLACED)/irrawaddy_fec.spef CHECKS_TOP_SPEF_FF=$(CHECKS_PLACED)/irrawaddy_fec.spef
