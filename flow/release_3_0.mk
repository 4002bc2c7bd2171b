# Release 3.0: the 1.1 GHz grade of release 2.1, new layouts of both levels
# in release 2.1's footprint (Plan, Release 3.0). Its stages are the
# releases' own rules, run again by make with RELEASE=3.0, with release 2.0's
# settings and the changes below.
RELEASE_3_0 = $(MAKE) RELEASE=3.0

ifeq ($(RELEASE),3.0)

# constraints
# Synthesis reads an SDC only from its own folder and the sign-off helper's,
# so it reads a copy of the grade's SDC with the sourced file in line.
FEC_SLICE_SDC = constraints/fec_slice_3_0/flow.sdc
FEC_SLICE_FUNC_SDC = constraints/fec_slice_3_0/func.sdc
FEC_SLICE_SYNTH_SDC = $(BUILD)/constraints_3_0/fec_slice/flow.sdc
IRRAWADDY_FEC_SDC = constraints/irrawaddy_fec_3_0/flow.sdc
IRRAWADDY_FEC_FUNC_SDC = constraints/irrawaddy_fec_3_0/func.sdc
IRRAWADDY_FEC_SYNTH_SDC = $(BUILD)/constraints_3_0/irrawaddy_fec/flow.sdc

# slice
# The floorplan derives the outline from the cell area at the start
# utilization. The grade's cells take 0.3 % less area than release 2.0's,
# and 52.85 % is the utilization at which they get release 2.0's outline.
FEC_SLICE_BUILD = $(BUILD)/fec_slice_3_0
FEC_SLICE_UTILIZATION = 52.85
FEC_SLICE_OUTLINE_CHECK = --outline-of $(BUILD)/fec_slice_2_0/02_floorplan.def

# top
# The top is release 2.1's function, on the grade's slice views.
IRRAWADDY_FEC_BUILD = $(BUILD)/irrawaddy_fec_3_0
IRRAWADDY_FEC_RTL = $(patsubst rtl/%,$(BUILD)/eco_2_1/rtl/%,$(filter-out $(FEC_SLICE_RTL),$(wildcard rtl/*.sv)) rtl/fec_slice.sv)
IRRAWADDY_FEC_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_3_0/parasitics

# The stages on extracted wires read the SDC again after the parasitics,
# as sign-off does, so that port budgets count from the same reference
# register.
IRRAWADDY_FEC_ECO_SCRIPT = flow/irrawaddy_fec_3_0/eco.tcl
IRRAWADDY_FEC_FINAL_SCRIPT = flow/irrawaddy_fec_3_0/final.tcl
IRRAWADDY_FEC_EXTRACTED_FILES = flow/irrawaddy_fec_3_0/extracted.tcl

# A delay stage in front of the top's leaves moves their mean by about 31 ps
# at SS and 16 ps at FF on the tree stage's estimate. With three stages the
# routed layout's port clocks put the slices' registers 22 to 25 ps ahead of
# the top's at SS and 15 to 18 ps at FF. Four put the top's registers about
# 16 ps after the slices' at FF and cost the inputs' hold in flat timing.
IRRAWADDY_FEC_CTS_SETTINGS := $(subst CLOCK_BALANCE=5,CLOCK_BALANCE=20,$(IRRAWADDY_FEC_CTS_SETTINGS))

# Routing the repair's buffers moves the east port's registers' clock by up
# to 12 ps at FF, and eight paths from the slices missed hold by up to 4.3 ps
# with a margin of 8 ps.
IRRAWADDY_FEC_REPAIR_SETTINGS = \
  SETUP_MARGIN=20 \
  HOLD_MARGIN=15 \
  LAYER_ADJUSTMENT=0.3

# The last stage repairs hold once more, on the inputs alone, against flat
# timing's reference (constraints/irrawaddy_fec_3_0/flat_hold.sdc).
IRRAWADDY_FEC_ROUTED = $(IRRAWADDY_FEC_BUILD)/09_flat_hold
IRRAWADDY_FEC_FLAT_HOLD_SETTINGS = \
  FLOW_SDC=constraints/irrawaddy_fec_3_0/flat_hold.sdc \
  REPORT_DIR=$(IRRAWADDY_FEC_BUILD)/flat_hold \
  SETUP_MARGIN=20 \
  HOLD_MARGIN=2 \
  LAYER_ADJUSTMENT=0.3

# 09 hold of the inputs against flat timing's reference
$(IRRAWADDY_FEC_BUILD)/09_flat_hold.inputs: $(IRRAWADDY_FEC_BUILD)/09_eco.odb constraints/irrawaddy_fec_3_0/flat_hold.sdc \
  $(IRRAWADDY_FEC_SDC) flow/irrawaddy_fec/eco.tcl flow/irrawaddy_fec/load.tcl flow/irrawaddy_fec_3_0/flat_hold.tcl \
  $(IRRAWADDY_FEC_EXTRACTED_FILES) FORCE
	$(call irrawaddy_fec_inputs,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_FLAT_HOLD_SETTINGS))

$(IRRAWADDY_FEC_BUILD)/09_flat_hold.odb: $(IRRAWADDY_FEC_BUILD)/09_flat_hold.inputs
	@mkdir -p $(IRRAWADDY_FEC_BUILD)/flat_hold
	$(call irrawaddy_fec_run,$(IRRAWADDY_FEC_LAYOUT) $(IRRAWADDY_FEC_FLAT_HOLD_SETTINGS) CLOCK_TREE_BUILT=1 \
	  IN_DB=$(IRRAWADDY_FEC_BUILD)/09_eco.odb OUT_DB=$@ OUT_DEF=$(@:.odb=.def),09_flat_hold,$(TOP_PNR) \
	  flow/irrawaddy_fec_3_0/flat_hold.tcl,$(IRRAWADDY_FEC_BUILD))

endif

# constraints with the sourced files in line, for synthesis and hand-off
define release_3_0_sdc
$(BUILD)/constraints_3_0/$(1)/$(2).sdc: constraints/$(1)_3_0/$(2).sdc constraints/$(1)/$(2).sdc
	@mkdir -p $$(@D)
	awk '$$$$1 == "source" && $$$$2 ~ /^constraints\// { while ((getline line < $$$$2) > 0) print line; close($$$$2); next } \
	  { print }' $$< > $$@
endef
$(foreach level,fec_slice irrawaddy_fec,$(foreach mode,flow func shift,$(eval $(call release_3_0_sdc,$(level),$(mode)))))

.PHONY: fec_slice_3_0 fec_slice_3_0-gpl fec_slice_3_0-place fec_slice_3_0-views fec_slice_3_0-equivalence
fec_slice_3_0:
	$(RELEASE_3_0) fec_slice

fec_slice_3_0-gpl:
	$(RELEASE_3_0) fec_slice-gpl

fec_slice_3_0-place:
	$(RELEASE_3_0) fec_slice-place

fec_slice_3_0-views:
	$(RELEASE_3_0) fec_slice-views

fec_slice_3_0-equivalence:
	$(RELEASE_3_0) fec_slice-equivalence

.PHONY: irrawaddy_fec_3_0 irrawaddy_fec_3_0-synth irrawaddy_fec_3_0-place-check irrawaddy_fec_3_0-place
irrawaddy_fec_3_0: eco-2-1-sources
	$(RELEASE_3_0) irrawaddy_fec

irrawaddy_fec_3_0-synth: eco-2-1-sources
	$(RELEASE_3_0) irrawaddy_fec-synth

irrawaddy_fec_3_0-place-check: eco-2-1-sources
	$(RELEASE_3_0) irrawaddy_fec-place-check

irrawaddy_fec_3_0-place: eco-2-1-sources
	$(RELEASE_3_0) irrawaddy_fec-place
