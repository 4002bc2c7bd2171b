# Release 5.0: a new base of the eight-row part, both levels laid out anew
# from release 4.2's RTL in release 4.1's outline, with release 4.2's top
# footprint (Plan, Release 5.0). Its stages are the releases' own rules, run
# again by make with RELEASE=5.0, with release 2.0's settings and the
# changes below. The sources are release 4.2's patched copy.
RELEASE_5_0 = $(MAKE) RELEASE=5.0
RELEASE_5_0_SOURCES = $(BUILD)/eco_4_2

# spare checks
# Above the floor of release 2.0 (one change of release 1.1's size), the
# west region holds a second such change, and the groups around the loss
# estimator, the configuration decoder and the redundancy selector each hold
# a change of release 4.2's size. Every spare flop of both levels is on an
# ungated leaf.
SPARE_CHANGE_4_2 = aoi22:7,oai22:9,inv:5,buf:2
RELEASE_5_0_SLICE_SPARE_CHECK = $(FEC_SLICE_2_0_SPARE_CHECK) SPARE_UNGATED=1
RELEASE_5_0_TOP_SPARE_CHECK = \
  SPARE_PREFIX=spare_ \
  SPARE_KINDS='$(SPARE_KINDS)' \
  SPARE_REACH=$(SPARE_REACH) \
  SPARE_SHARE=1.5 \
  SPARE_WEST='flop:50 aoi22+oai22:100 buf:8' \
  SPARE_NEAR='u_loss_estimator:$(SPARE_CHANGE_4_2) u_cfg_decoder:$(SPARE_CHANGE_4_2) u_redundancy_selector:$(SPARE_CHANGE_4_2)' \
  SPARE_UNGATED=1

ifeq ($(RELEASE),5.0)

# slice
FEC_SLICE_BUILD = $(BUILD)/fec_slice_5_0
FEC_SLICE_PACKAGE = $(RELEASE_5_0_SOURCES)/rtl/fec_pkg.sv
FEC_SLICE_RTL = $(addprefix $(RELEASE_5_0_SOURCES)/rtl/,fec_slice.sv sram_2p_64x64.sv clock_gate.sv gf_mul.sv)
FEC_SLICE_UTILIZATION = 53.3
FEC_SLICE_OUTLINE_CHECK = --outline-of $(BUILD)/fec_slice_4_1/02_floorplan.def
FEC_SLICE_ROUTABILITY_SETTINGS = ROUTABILITY=1

# north band
# The lowest 20 bits of the four lanes move on M6 to the height of the
# outer south macros, each bit with its four lanes so that every lane that
# passes the slice stays straight, and 70 further pins stand beside the
# strip. Each row's product registers are held where its pair's channel
# opens while the cells are placed, so that the row's cone forms there and
# not across a macro.
FEC_SLICE_PIN_SCRIPT = flow/fec_slice_5_0/edge_pins.tcl
FEC_SLICE_PIN_SETTINGS = SOUTH_PIN_BITS=20 SOUTH_PIN_SPAN='1.0 11.2' STRIP_PINS=70
FEC_SLICE_GLOBAL_PLACE_SCRIPT = flow/fec_slice_5_0/global_place.tcl
FEC_SLICE_SEED_SETTINGS = SRAM_HALO=1.08 SEED_MARGIN=4 SEED_BANDS='north south'

# Every spare flop of both levels takes the clock root before the tree.
FEC_SLICE_SPARE_SCRIPT = flow/spares_ungated.tcl
IRRAWADDY_FEC_SPARE_SCRIPT = flow/spares_ungated.tcl
FEC_SLICE_SPARE_CHECK = $(RELEASE_5_0_SLICE_SPARE_CHECK)
IRRAWADDY_FEC_SPARE_CHECK = $(RELEASE_5_0_TOP_SPARE_CHECK)

FEC_SLICE_POWER_SETTINGS = RECOVER_POWER=100 SETUP_MARGIN=55

# Empty: the repair on the global routes keeps the clock stage's 20 ps of
# setup (FEC_SLICE_CLOCK_SETTINGS), and the power recovery above keeps 55 ps,
# the goal at SS (Plan, Release 5.0, Margins and repair).
FEC_SLICE_ROUTE_REPAIR_SETTINGS =

# top
IRRAWADDY_FEC_BUILD = $(BUILD)/irrawaddy_fec_5_0
IRRAWADDY_FEC_RTL = $(addprefix $(RELEASE_5_0_SOURCES)/rtl/,$(filter-out fec_pkg.sv fec_slice.sv sram_2p_64x64.sv clock_gate.sv gf_mul.sv,$(notdir $(wildcard rtl/*.sv)))) \
  $(RELEASE_5_0_SOURCES)/rtl/fec_pkg.sv $(RELEASE_5_0_SOURCES)/rtl/clock_gate.sv $(RELEASE_5_0_SOURCES)/rtl/fec_slice.sv
IRRAWADDY_FEC_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_5_0/parasitics

# The west region's squares are 12 um wide and 9 um high, half release
# 2.0's height, so that it holds twice release 1.1's change.
IRRAWADDY_FEC_SPARE_SETTINGS = \
  SPARE_GROUP='$(strip $(SPARE_GROUP))' \
  SPARE_TIE=$(SPARE_TIE) \
  SPARE_PITCH=$(IRRAWADDY_FEC_SPARE_PITCH) \
  SPARE_FINE_PITCH='12 9' \
  SPARE_CHAIN_JOIN=nearest \
  SPARE_LEGALIZE=1

IRRAWADDY_FEC_CTS_SCRIPT = flow/irrawaddy_fec_5_0/cts.tcl
IRRAWADDY_FEC_CTS_SETTINGS += CLOCK_LEAF_SPAN=50 CLOCK_BALANCE_TARGET=0
IRRAWADDY_FEC_POWER_SETTINGS = RECOVER_POWER=100 SETUP_MARGIN=40

SLICE_POWER_MW = 43.2

# The repair on extracted wires keeps ECO_SETUP_MARGIN ps of setup, which
# sign-off read about 9 ps higher on the first layout, and puts the last
# delay cells in front of register pins.
IRRAWADDY_FEC_REPAIR_SETTINGS = \
  SETUP_MARGIN=40 \
  HOLD_MARGIN=15 \
  LAYER_ADJUSTMENT=0.3 \
  ECO_SETUP_MARGIN=48 \
  HOLD_CELLS_LAST='HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R' \
  SLICE_BUFFER_CELLS='BUFx24_ASAP7_75t_R BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_R BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_R' \
  HOLD_LAST_MARGIN=5
IRRAWADDY_FEC_ECO_SCRIPT = flow/irrawaddy_fec_5_0/eco.tcl
IRRAWADDY_FEC_FINAL_SCRIPT = flow/irrawaddy_fec_3_0/final.tcl
IRRAWADDY_FEC_EXTRACTED_FILES = flow/irrawaddy_fec_3_0/extracted.tcl

endif

.PHONY: fec_slice_5_0 fec_slice_5_0-synth fec_slice_5_0-floorplan fec_slice_5_0-gpl fec_slice_5_0-place
.PHONY: fec_slice_5_0-cts fec_slice_5_0-grt fec_slice_5_0-views fec_slice_5_0-equivalence fec_slice_5_0-congestion
fec_slice_5_0 fec_slice_5_0-synth fec_slice_5_0-floorplan fec_slice_5_0-gpl fec_slice_5_0-place \
fec_slice_5_0-cts fec_slice_5_0-grt fec_slice_5_0-views fec_slice_5_0-equivalence fec_slice_5_0-congestion: eco-4-2-sources
	$(RELEASE_5_0) $(subst fec_slice_5_0,fec_slice,$@)

.PHONY: irrawaddy_fec_5_0 irrawaddy_fec_5_0-synth irrawaddy_fec_5_0-place-check irrawaddy_fec_5_0-place
.PHONY: irrawaddy_fec_5_0-cts irrawaddy_fec_5_0-route irrawaddy_fec_5_0-abstract
irrawaddy_fec_5_0 irrawaddy_fec_5_0-synth irrawaddy_fec_5_0-place-check irrawaddy_fec_5_0-place \
irrawaddy_fec_5_0-cts irrawaddy_fec_5_0-route irrawaddy_fec_5_0-abstract: eco-4-2-sources
	$(RELEASE_5_0) $(subst irrawaddy_fec_5_0,irrawaddy_fec,$@)
