# Release 4.1: release 4.0 at lower power, a drop-in with the same function,
# clock, ports, pins and outline, both levels laid out anew (Plan, Release
# 4.1). Its stages are the releases' own rules, run again by make with
# RELEASE=4.1, with release 2.0's settings and the changes below.
RELEASE_4_1 = $(MAKE) RELEASE=4.1

# patched sources
# Release 4.0's patches and the power measures' patch, applied in name order
# to a copy of the RTL, the bench and the model.
ECO_4_1_SOURCES = $(BUILD)/eco_4_1
ECO_4_1_PATCHES = $(sort $(wildcard eco/0[1-9]_*.patch))
ECO_4_1_ORIGINALS = $(sort $(wildcard rtl/*.sv tb/* model/*.py model/*.mk))

.PHONY: eco-4-1-sources
eco-4-1-sources: $(ECO_4_1_SOURCES)/patched

$(ECO_4_1_SOURCES)/sources.inputs: $(ECO_4_1_PATCHES) $(ECO_4_1_ORIGINALS) FORCE
	$(call irrawaddy_fec_inputs,)

$(ECO_4_1_SOURCES)/patched: $(ECO_4_1_SOURCES)/sources.inputs
	rm -rf $(ECO_4_1_SOURCES)/rtl $(ECO_4_1_SOURCES)/tb $(ECO_4_1_SOURCES)/model
	cp -r rtl tb model $(ECO_4_1_SOURCES)/
	for patch in $(ECO_4_1_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_4_1_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

ifeq ($(RELEASE),4.1)

# slice
FEC_SLICE_BUILD = $(BUILD)/fec_slice_4_1
FEC_SLICE_PACKAGE = $(ECO_4_1_SOURCES)/rtl/fec_pkg.sv
FEC_SLICE_RTL = $(addprefix $(ECO_4_1_SOURCES)/rtl/,fec_slice.sv sram_2p_64x64.sv clock_gate.sv gf_mul.sv)

# The floorplan derives the outline from the cell area at the start
# utilization. The measures add 8.6 um2 of cells, and 53.3 % is the
# utilization at which they keep release 4.0's outline.
FEC_SLICE_UTILIZATION = 53.3
FEC_SLICE_OUTLINE_CHECK = --outline-of $(BUILD)/fec_slice_4_0/02_floorplan.def

# Over the north pairs M6 alone carries wires west to east, and most lane
# pins stand at the band's heights. Placement is spread again where the
# global routes are short of tracks there.
FEC_SLICE_ROUTABILITY_SETTINGS = ROUTABILITY=1

# Setup slack beyond the repair margin goes to power after the clock tree.
FEC_SLICE_POWER_SETTINGS = RECOVER_POWER=100

# top
IRRAWADDY_FEC_BUILD = $(BUILD)/irrawaddy_fec_4_1
IRRAWADDY_FEC_RTL = $(addprefix $(ECO_4_1_SOURCES)/rtl/,$(filter-out fec_pkg.sv fec_slice.sv sram_2p_64x64.sv clock_gate.sv gf_mul.sv,$(notdir $(wildcard rtl/*.sv)))) \
  $(ECO_4_1_SOURCES)/rtl/fec_pkg.sv $(ECO_4_1_SOURCES)/rtl/clock_gate.sv $(ECO_4_1_SOURCES)/rtl/fec_slice.sv
IRRAWADDY_FEC_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_4_1/parasitics

# The top's tree takes its clock gates' nets too, and splits leaves that
# span more than 50 um: the four longest spanned 56 to 70 um and the others
# 32 um at most.
IRRAWADDY_FEC_CTS_SCRIPT = flow/irrawaddy_fec_4_1/cts.tcl
IRRAWADDY_FEC_CTS_SETTINGS += CLOCK_LEAF_SPAN=50

# Setup slack beyond the repair margin goes to power after the tree.
IRRAWADDY_FEC_POWER_SETTINGS = RECOVER_POWER=100

# Eight macros at the 5.4 mW of their Liberty with both clocks running.
SLICE_POWER_MW = 43.2

# The stages on extracted wires read the SDC again after the parasitics, as
# sign-off does (release 3.0's scripts).
IRRAWADDY_FEC_ECO_SCRIPT = flow/irrawaddy_fec_3_0/eco.tcl
IRRAWADDY_FEC_FINAL_SCRIPT = flow/irrawaddy_fec_3_0/final.tcl
IRRAWADDY_FEC_EXTRACTED_FILES = flow/irrawaddy_fec_3_0/extracted.tcl

endif

.PHONY: fec_slice_4_1 fec_slice_4_1-synth fec_slice_4_1-floorplan fec_slice_4_1-gpl fec_slice_4_1-place
.PHONY: fec_slice_4_1-cts fec_slice_4_1-grt fec_slice_4_1-views fec_slice_4_1-equivalence fec_slice_4_1-congestion
fec_slice_4_1 fec_slice_4_1-synth fec_slice_4_1-floorplan fec_slice_4_1-gpl fec_slice_4_1-place \
fec_slice_4_1-cts fec_slice_4_1-grt fec_slice_4_1-views fec_slice_4_1-equivalence fec_slice_4_1-congestion: eco-4-1-sources
	$(RELEASE_4_1) $(subst fec_slice_4_1,fec_slice,$@)

.PHONY: irrawaddy_fec_4_1 irrawaddy_fec_4_1-synth irrawaddy_fec_4_1-place-check irrawaddy_fec_4_1-place
irrawaddy_fec_4_1 irrawaddy_fec_4_1-synth irrawaddy_fec_4_1-place-check irrawaddy_fec_4_1-place: eco-4-1-sources
	$(RELEASE_4_1) $(subst irrawaddy_fec_4_1,irrawaddy_fec,$@)
