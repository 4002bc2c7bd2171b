IRRAWADDY_FEC_BUILD = $(BUILD)/irrawaddy_fec
IRRAWADDY_FEC_FLOW = flow/irrawaddy_fec

# The slice is read only for its declaration, and stands as a cell of its views.
IRRAWADDY_FEC_RTL = $(filter-out $(FEC_SLICE_RTL),$(wildcard rtl/*.sv)) rtl/fec_slice.sv

# trial views of the slice, from its placed database
SLICE_PLACED = $(FEC_SLICE_BUILD)/05_place.odb
SLICE_VIEWS = $(FEC_SLICE_BUILD)/views
SLICE_LEF = $(SLICE_VIEWS)/fec_slice.lef
SLICE_CORNERS = SS TT FF
SLICE_LIBS_SS = $(FEC_SLICE_SLOW_LIBS) $(FEC_SLICE_MACRO_LIBS)
SLICE_LIBS_TT = $(subst _SS_,_TT_,$(FEC_SLICE_SLOW_LIBS)) $(FEC_SLICE_MACRO_LIBS)
SLICE_LIBS_FF = $(subst _SS_,_FF_,$(FEC_SLICE_SLOW_LIBS)) $(FEC_SLICE_MACRO_LIBS)
SLICE_VIEW_SDC = constraints/fec_slice/flow.sdc

# Eight macros at the 5.4 mW of their Liberty with both clocks running; the slice
# logic comes on top, so the top's drop estimate is low.
SLICE_POWER_MW = 43.2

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
  N_ROWS=$(N_ROWS) \
  RTL_FILES='$(IRRAWADDY_FEC_RTL)' \
  SYNTH_LIBS='$(strip $(FEC_SLICE_SLOW_LIBS))' \
  SLICE_LIB=$(SLICE_VIEWS)/fec_slice_SS.lib \
  SYNTH_SDC=constraints/irrawaddy_fec/flow.sdc \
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

.PHONY: irrawaddy_fec irrawaddy_fec-views irrawaddy_fec-synth irrawaddy_fec-floorplan irrawaddy_fec-pdn irrawaddy_fec-place FORCE
irrawaddy_fec: irrawaddy_fec-place irrawaddy_fec-views
irrawaddy_fec-views: $(SLICE_LEF) $(foreach corner,$(SLICE_CORNERS),$(SLICE_VIEWS)/fec_slice_$(corner).lib)
irrawaddy_fec-synth: $(IRRAWADDY_FEC_BUILD)/01_synth.v
irrawaddy_fec-floorplan: $(IRRAWADDY_FEC_BUILD)/02_floorplan.odb
irrawaddy_fec-pdn: $(IRRAWADDY_FEC_BUILD)/03_pdn.odb
irrawaddy_fec-place: $(IRRAWADDY_FEC_BUILD)/05_report.log $(IRRAWADDY_FEC_BUILD)/place.png

# slice abstract and one timing view a corner, each in a session of its own
$(SLICE_VIEWS)/fec_slice.inputs: $(SLICE_PLACED) $(FEC_SLICE_FLOW)/abstract.tcl $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(TOP_PNR))

$(SLICE_LEF): $(SLICE_VIEWS)/fec_slice.inputs
	$(call irrawaddy_fec_run,SLICE_DB=$(SLICE_PLACED) VIEW=lef VIEW_FILE=$@,view_lef,$(TOP_PNR) $(FEC_SLICE_FLOW)/abstract.tcl,$(SLICE_VIEWS))

define slice_view
$(SLICE_VIEWS)/fec_slice_$(1).inputs: $(SLICE_PLACED) $(FEC_SLICE_FLOW)/abstract.tcl $(SLICE_VIEW_SDC) $(TOP_TOOL_FILES) FORCE
	$$(call irrawaddy_fec_inputs,$(TOP_PNR) $(SLICE_LIBS_$(1)))

$(SLICE_VIEWS)/fec_slice_$(1).lib: $(SLICE_VIEWS)/fec_slice_$(1).inputs
	$$(call irrawaddy_fec_run,SLICE_DB=$(SLICE_PLACED) VIEW=$(1) VIEW_FILE=$$@ SLICE_SDC=$(SLICE_VIEW_SDC) \
	  VIEW_LIBS='$(strip $(SLICE_LIBS_$(1)))' SET_RC_TCL=$(ASAP7)/setRC.tcl,view_$(1),$(TOP_PNR) $(FEC_SLICE_FLOW)/abstract.tcl,$(SLICE_VIEWS))
endef
$(foreach corner,$(SLICE_CORNERS),$(eval $(call slice_view,$(corner))))

# 01 synthesis
$(IRRAWADDY_FEC_BUILD)/01_synth.inputs: $(IRRAWADDY_FEC_RTL) $(SLICE_VIEWS)/fec_slice_SS.lib \
  constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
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

# 04 placement and repair
$(IRRAWADDY_FEC_BUILD)/04_place.inputs: $(IRRAWADDY_FEC_BUILD)/03_pdn.odb $(SLICE_VIEWS)/fec_slice_SS.lib \
  $(IRRAWADDY_FEC_FLOW)/place.tcl constraints/irrawaddy_fec/flow.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT))

$(IRRAWADDY_FEC_BUILD)/04_place.odb: $(IRRAWADDY_FEC_BUILD)/04_place.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) FLOW_SDC=constraints/irrawaddy_fec/flow.sdc \
	  IN_DB=$(IRRAWADDY_FEC_BUILD)/03_pdn.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),04_place,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/place.tcl,$(IRRAWADDY_FEC_BUILD))

# 05 reports at the slow corner in mode func, and a picture
$(IRRAWADDY_FEC_BUILD)/bumps.toml: $(IRRAWADDY_FEC_BUILD)/03_pdn.odb

$(IRRAWADDY_FEC_BUILD)/05_report.inputs: $(IRRAWADDY_FEC_BUILD)/04_place.odb $(IRRAWADDY_FEC_BUILD)/bumps.toml $(SLICE_VIEWS)/fec_slice_SS.lib \
  $(IRRAWADDY_FEC_FLOW)/report.tcl constraints/irrawaddy_fec/func.sdc $(TOP_TOOL_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_KIT))

$(IRRAWADDY_FEC_BUILD)/05_report.log: $(IRRAWADDY_FEC_BUILD)/05_report.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) FUNC_SDC=constraints/irrawaddy_fec/func.sdc \
	  IN_DB=$(IRRAWADDY_FEC_BUILD)/04_place.odb REPORT_DIR=$(IRRAWADDY_FEC_BUILD) \
	  BUMPS=$(IRRAWADDY_FEC_BUILD)/bumps.toml SLICE_POWER_MW=$(SLICE_POWER_MW),05_report,$(TOP_PNR) $(IRRAWADDY_FEC_FLOW)/report.tcl,$(IRRAWADDY_FEC_BUILD))

$(IRRAWADDY_FEC_BUILD)/place.png: $(IRRAWADDY_FEC_BUILD)/04_place.odb $(SLICE_LEF) $(IRRAWADDY_FEC_FLOW)/picture.tcl
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_KIT) IN_DEF=$(IRRAWADDY_FEC_BUILD)/04_place.def \
	  PICTURE=$@,05_picture,$(TOP_PICTURE) $(IRRAWADDY_FEC_FLOW)/picture.tcl,$(IRRAWADDY_FEC_BUILD))
