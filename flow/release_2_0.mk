# Release 2.0: new layouts of both levels, with spare cells, from release
# 1.0's floorplans and release 1.1's function. Its stages are the releases'
# own rules, run again by make with RELEASE=2.0, which sets the folders and
# settings below before those rules are read.
RELEASE_2_0 = $(MAKE) RELEASE=2.0

# spare groups
# Each group holds what a metal-only change of one or two registers needs:
# two scan flops, four gates that form 2:1 multiplexers with the inverters,
# NAND2 and NOR2 gates, a buffer and a spare tie cell of each value. One
# further low tie holds the inputs of the group.
SPARE_GROUP = \
  SDFHx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R \
  AOI22x1_ASAP7_75t_R AOI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R OAI22x1_ASAP7_75t_R \
  NAND2x1_ASAP7_75t_R NAND2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R NOR2x1_ASAP7_75t_R \
  INVx1_ASAP7_75t_R INVx1_ASAP7_75t_R BUFx2_ASAP7_75t_R \
  TIEHIx1_ASAP7_75t_R TIELOx1_ASAP7_75t_R
SPARE_TIE = TIELOx1_ASAP7_75t_R

# Every register has a spare of each kind within SPARE_REACH um, counted
# along x and y: a group stands in every square of the grid that holds a
# register, at the register nearest its middle.
SPARE_REACH = 30
SPARE_KINDS = flop inv buf nand2 nor2 aoi22 oai22 tiehi tielo

# The placed-design checks of both levels hold the spares' count, kinds and
# spread, and at the top the share that release 1.1's change needed in the
# west region.
FEC_SLICE_2_0_SPARE_CHECK = \
  SPARE_PREFIX=spare_ \
  SPARE_KINDS='$(SPARE_KINDS)' \
  SPARE_REACH=$(SPARE_REACH) \
  SPARE_SHARE=1.0
IRRAWADDY_FEC_2_0_SPARE_CHECK = \
  SPARE_PREFIX=spare_ \
  SPARE_KINDS='$(SPARE_KINDS)' \
  SPARE_REACH=$(SPARE_REACH) \
  SPARE_SHARE=1.5 \
  SPARE_WEST='flop:25 aoi22+oai22:50 buf:4'

# The routed top may hold this many hold buffers at most.
HOLD_BUFFER_LIMIT = 1000

# Releases 3.0, 4.0, 4.1 and 5.0 keep these settings, and change some of them in their
# own files.
ifneq ($(filter 2.0 3.0 4.0 4.1 5.0,$(RELEASE)),)

# slice
# The slice keeps release 1.0's synthesis, floorplan, grid and global
# placement, so its scan chains keep their order, and the spare flops join
# each chain at its end.
FEC_SLICE_BUILD = $(BUILD)/fec_slice_2_0
FEC_SLICE_SPARE_PITCH = 20
FEC_SLICE_SPARE_SETTINGS = \
  SPARE_GROUP='$(strip $(SPARE_GROUP))' \
  SPARE_TIE=$(SPARE_TIE) \
  SPARE_PITCH=$(FEC_SLICE_SPARE_PITCH) \
  SPARE_CHAIN_JOIN=tail \
  SPARE_LEGALIZE=0
FEC_SLICE_SPARE_CHECK = $(FEC_SLICE_2_0_SPARE_CHECK)
FEC_SLICE_EQUIVALENCE_NETLIST = $(FEC_SLICE_BUILD)/04_spares.v

# top
# The top is release 1.1's function: the released RTL with the patches of
# eco/, synthesized with the release's script against the new slice's views.
IRRAWADDY_FEC_BUILD = $(BUILD)/irrawaddy_fec_2_0
IRRAWADDY_FEC_RTL = $(patsubst rtl/%,$(BUILD)/eco/rtl/%,$(filter-out $(FEC_SLICE_RTL),$(wildcard rtl/*.sv)) rtl/fec_slice.sv)

# The top's spare flops join the nearest link of a chain, since its chains
# are stitched anew. The west region, 24 um wide, is cut into two columns
# of squares 12 um wide and 18 um high, so that its groups hold what release 1.1's
# change needed there.
IRRAWADDY_FEC_SPARE_PITCH = 24
IRRAWADDY_FEC_SPARE_SETTINGS = \
  SPARE_GROUP='$(strip $(SPARE_GROUP))' \
  SPARE_TIE=$(SPARE_TIE) \
  SPARE_PITCH=$(IRRAWADDY_FEC_SPARE_PITCH) \
  SPARE_FINE_PITCH='12 18' \
  SPARE_CHAIN_JOIN=nearest \
  SPARE_LEGALIZE=1
IRRAWADDY_FEC_SPARE_CHECK = $(IRRAWADDY_FEC_2_0_SPARE_CHECK)

# clock tree and hold repair
# The input port buffers that feed one register each become delay cells.
# Hold is repaired only after detailed routing, on extracted wires, with the
# two largest delay cells. With a margin of 5 ps, sign-off read 2 to 3 ps
# less hold than the flow on four message-buffer inputs and missed by 0.8 ps.
IRRAWADDY_FEC_CTS_SCRIPT = flow/irrawaddy_fec_2_0/cts.tcl
IRRAWADDY_FEC_ROUTE_SCRIPT = flow/irrawaddy_fec_2_0/global_route.tcl
IRRAWADDY_FEC_HOLD_CELLS = */HB3xp67_ASAP7_75t_* */HB4xp67_ASAP7_75t_*
IRRAWADDY_FEC_CTS_SETTINGS = \
  TRUNK_CELL=BUFx24_ASAP7_75t_R \
  SLICE_LATENCY_SLOW=$(FEC_SLICE_BUILD)/views/fec_slice_SS.latency \
  SLICE_LATENCY_FAST=$(FEC_SLICE_BUILD)/views/fec_slice_FF.latency \
  CLOCK_DELAY_CELLS='BUFx2_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx24_ASAP7_75t_R' \
  CLOCK_BALANCE=5 \
  TRUNK_SPACING=160 \
  CLOCK_MAX_SKEW=30 \
  CLOCK_MAX_SLEW=60 \
  PORT_DELAY_PORTS='mb_valid mb_data* mb_desc* lr_valid lr_data* tx_credit' \
  PORT_DELAY_CELL=HB4xp67_ASAP7_75t_R
IRRAWADDY_FEC_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_2_0/parasitics
IRRAWADDY_FEC_REPAIR_SETTINGS = \
  SETUP_MARGIN=20 \
  HOLD_MARGIN=8 \
  LAYER_ADJUSTMENT=0.3

endif

# The slice's rails and the vias on them lie up to 23 nm outside its
# outline, where its abstract has no obstruction. A last stage routes every
# net of the top that comes within a layer's spacing of that metal again,
# with the metal shown to the router (Plan, Release 2.0, Slice edges).
ifeq ($(RELEASE),2.0)
IRRAWADDY_FEC_ROUTED = $(IRRAWADDY_FEC_BUILD)/09_slice_edges
SLICE_OVERHANG_LAYERS = M1 M2 M3 M4 M5 M6 M7

$(IRRAWADDY_FEC_BUILD)/slice_overhang.txt: $(FEC_SLICE_BUILD)/final.gds $(FEC_SLICE_BUILD)/views/fec_slice.lef \
  scripts/block_overhang.py
	@mkdir -p $(@D)
	$(PYTHON_EXE) scripts/block_overhang.py --gds $< --lef $(FEC_SLICE_BUILD)/views/fec_slice.lef --cell fec_slice \
	  --tech $(ASAP7)/KLayout/asap7.lyt --layers $(SLICE_OVERHANG_LAYERS) --out $@.new
	@mv $@.new $@

# 09 nets of the top routed again clear of the slices' metal outside their outline
# (prerequisites by path, since the top's flow is read after this file)
$(IRRAWADDY_FEC_BUILD)/09_slice_edges.inputs: $(IRRAWADDY_FEC_BUILD)/09_eco.odb $(IRRAWADDY_FEC_BUILD)/slice_overhang.txt \
  $(FEC_SLICE_BUILD)/views/fec_slice_SS.lib $(FEC_SLICE_BUILD)/views/fec_slice_FF.lib flow/irrawaddy_fec/load.tcl \
  flow/irrawaddy_fec_2_0/slice_edges.tcl constraints/irrawaddy_fec/flow.sdc tools/top.mk FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_LAYOUT))

$(IRRAWADDY_FEC_BUILD)/09_slice_edges.odb: $(IRRAWADDY_FEC_BUILD)/09_slice_edges.inputs
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_LAYOUT) CLOCK_TREE_BUILT=1 SLICE_OVERHANG=$(IRRAWADDY_FEC_BUILD)/slice_overhang.txt \
	  IN_DB=$(IRRAWADDY_FEC_BUILD)/09_eco.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),09_slice_edges,$(TOP_PNR) \
	  flow/irrawaddy_fec_2_0/slice_edges.tcl,$(IRRAWADDY_FEC_BUILD))
endif

.PHONY: fec_slice_2_0 fec_slice_2_0-gpl fec_slice_2_0-views fec_slice_2_0-equivalence
fec_slice_2_0:
	$(RELEASE_2_0) fec_slice

fec_slice_2_0-gpl:
	$(RELEASE_2_0) fec_slice-gpl

fec_slice_2_0-views:
	$(RELEASE_2_0) fec_slice-views

fec_slice_2_0-equivalence:
	$(RELEASE_2_0) fec_slice-equivalence

.PHONY: irrawaddy_fec_2_0 irrawaddy_fec_2_0-synth irrawaddy_fec_2_0-place-check
irrawaddy_fec_2_0: eco-sources
	$(RELEASE_2_0) irrawaddy_fec

irrawaddy_fec_2_0-synth: eco-sources
	$(RELEASE_2_0) irrawaddy_fec-synth

irrawaddy_fec_2_0-place-check: eco-sources
	$(RELEASE_2_0) irrawaddy_fec-place-check

# the routed top against release 1.1's patched RTL, with the slices as boxes
.PHONY: irrawaddy_fec_2_0-equivalence
irrawaddy_fec_2_0-equivalence: eco-sources
	$(MAKE) irrawaddy_fec_eco-equivalence IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(BUILD)/irrawaddy_fec_2_0/final.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(BUILD)/irrawaddy_fec_2_0/equivalence

# pictures of the spare cells of both routed levels
.PHONY: spares-pictures
spares-pictures: $(BUILD)/fec_slice_2_0/spares.png $(BUILD)/irrawaddy_fec_2_0/spares.png

$(BUILD)/fec_slice_2_0/spares.png: $(BUILD)/fec_slice_2_0/final.def flow/spares_picture.tcl
	env TECH_LEF=$(FEC_SLICE_TECH_LEF) CELL_LEFS='$(strip $(FEC_SLICE_CELL_LEFS) $(FEC_SLICE_MACRO_LEFS))' \
	  IN_DEF=$< SPARE_PREFIX=spare_ RESOLUTION=0.06 PICTURE=$@ $(PICTURE) flow/spares_picture.tcl \
	  > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }

$(BUILD)/irrawaddy_fec_2_0/spares.png: $(BUILD)/irrawaddy_fec_2_0/final.def $(BUILD)/fec_slice_2_0/views/fec_slice.lef \
  flow/spares_picture.tcl
	env TECH_LEF=$(FEC_SLICE_TECH_LEF) CELL_LEFS='$(strip $(FEC_SLICE_CELL_LEFS) $(BUILD)/fec_slice_2_0/views/fec_slice.lef)' \
	  IN_DEF=$< SPARE_PREFIX=spare_ RESOLUTION=0.25 PICTURE=$@ $(PICTURE) flow/spares_picture.tcl \
	  > $(@:.png=.log) 2>&1 || { tail -20 $(@:.png=.log); exit 1; }
