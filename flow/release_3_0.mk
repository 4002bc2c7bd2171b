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
FEC_SLICE_SYNTH_SDC = $(BUILD)/constraints_3_0/fec_slice.sdc
IRRAWADDY_FEC_SDC = constraints/irrawaddy_fec_3_0/flow.sdc
IRRAWADDY_FEC_FUNC_SDC = constraints/irrawaddy_fec_3_0/func.sdc
IRRAWADDY_FEC_SYNTH_SDC = $(BUILD)/constraints_3_0/irrawaddy_fec.sdc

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

endif

$(BUILD)/constraints_3_0/%.sdc: constraints/%_3_0/flow.sdc constraints/%/flow.sdc
	@mkdir -p $(@D)
	awk '$$1 == "source" && $$2 ~ /^constraints\// { while ((getline line < $$2) > 0) print line; close($$2); next } \
	  { print }' $< > $@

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
