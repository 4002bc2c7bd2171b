# Release 4.0: the eight-row derivative of release 2.1 (N_ROWS = 8, 64 SRAM
# macros) at 1.0 GHz, both levels laid out anew in an outline of their own
# (Plan, Release 4.0). Its stages are the releases' own rules, run again by
# make with RELEASE=4.0, with release 2.0's settings and the changes below.
RELEASE_4_0 = $(MAKE) RELEASE=4.0

# patched sources
# Release 2.1's patches and the row count's, applied in name order to a copy
# of the RTL, the bench and the model. The bench is release 2.1's, unchanged.
ECO_4_0_SOURCES = $(BUILD)/eco_4_0
ECO_4_0_PATCHES = $(sort $(wildcard eco/0[1-8]_*.patch))
ECO_4_0_ORIGINALS = $(sort $(wildcard rtl/*.sv tb/* model/*.py model/*.mk))

.PHONY: eco-4-0-sources eco-4-0-model
eco-4-0-sources: $(ECO_4_0_SOURCES)/patched

$(ECO_4_0_SOURCES)/sources.inputs: $(ECO_4_0_PATCHES) $(ECO_4_0_ORIGINALS) FORCE
	$(call irrawaddy_fec_inputs,)

$(ECO_4_0_SOURCES)/patched: $(ECO_4_0_SOURCES)/sources.inputs
	rm -rf $(ECO_4_0_SOURCES)/rtl $(ECO_4_0_SOURCES)/tb $(ECO_4_0_SOURCES)/model
	cp -r rtl tb model $(ECO_4_0_SOURCES)/
	for patch in $(ECO_4_0_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_4_0_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# The model holds the code's ten rows and the part's eight. Its self-check
# runs at eight, and the committed vectors, which hold a window of ten rows
# whose first eight the bench compares, come out unchanged.
eco-4-0-model: $(ECO_4_0_SOURCES)/patched
	python3 -B $(ECO_4_0_SOURCES)/model/check_model.py
	mkdir -p $(ECO_4_0_SOURCES)/vectors
	python3 -B $(ECO_4_0_SOURCES)/model/gen_vectors.py --output $(ECO_4_0_SOURCES)/vectors/fec_cases.memh
	cmp tests/cases/fec_cases.memh $(ECO_4_0_SOURCES)/vectors/fec_cases.memh

ifeq ($(RELEASE),4.0)

# slice
# The package sets the row count; the slice's own RTL is release 1.0's.
FEC_SLICE_BUILD = $(BUILD)/fec_slice_4_0
FEC_SLICE_PACKAGE = $(ECO_4_0_SOURCES)/rtl/fec_pkg.sv

# Over the north pairs M6 alone carries wires west to east. With 10 % of it
# kept back, the east end of the band was one track short at three gcells.
FEC_SLICE_ROUTE_ADJUSTMENT = 0.05

# top
IRRAWADDY_FEC_BUILD = $(BUILD)/irrawaddy_fec_4_0
IRRAWADDY_FEC_RTL = $(patsubst rtl/%,$(ECO_4_0_SOURCES)/rtl/%,$(filter-out $(FEC_SLICE_RTL),$(wildcard rtl/*.sv)) rtl/fec_slice.sv)
IRRAWADDY_FEC_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_4_0/parasitics

# Eight macros at the 5.4 mW of their Liberty with both clocks running.
SLICE_POWER_MW = 43.2

# The stages on extracted wires read the SDC again after the parasitics, as
# sign-off does (release 3.0's scripts).
IRRAWADDY_FEC_ECO_SCRIPT = flow/irrawaddy_fec_3_0/eco.tcl
IRRAWADDY_FEC_FINAL_SCRIPT = flow/irrawaddy_fec_3_0/final.tcl
IRRAWADDY_FEC_EXTRACTED_FILES = flow/irrawaddy_fec_3_0/extracted.tcl

endif

.PHONY: fec_slice_4_0 fec_slice_4_0-synth fec_slice_4_0-floorplan fec_slice_4_0-gpl fec_slice_4_0-place
.PHONY: fec_slice_4_0-cts fec_slice_4_0-grt fec_slice_4_0-views fec_slice_4_0-equivalence fec_slice_4_0-congestion
fec_slice_4_0 fec_slice_4_0-synth fec_slice_4_0-floorplan fec_slice_4_0-gpl fec_slice_4_0-place \
fec_slice_4_0-cts fec_slice_4_0-grt fec_slice_4_0-views fec_slice_4_0-equivalence fec_slice_4_0-congestion: eco-4-0-sources
	$(RELEASE_4_0) $(subst fec_slice_4_0,fec_slice,$@)

.PHONY: irrawaddy_fec_4_0 irrawaddy_fec_4_0-synth irrawaddy_fec_4_0-place-check irrawaddy_fec_4_0-place
irrawaddy_fec_4_0 irrawaddy_fec_4_0-synth irrawaddy_fec_4_0-place-check irrawaddy_fec_4_0-place: eco-4-0-sources
	$(RELEASE_4_0) $(subst irrawaddy_fec_4_0,irrawaddy_fec,$@)

# Sign-off's frozen check reads release 2.1's routed top with release 4.0's
# slice abstract, which lacks the ten-row slice's pins, so it reads the top
# without its slices.
.PHONY: irrawaddy_fec_2_1-without-slices
irrawaddy_fec_2_1-without-slices: $(BUILD)/irrawaddy_fec_2_1/final_without_slices.def

$(BUILD)/irrawaddy_fec_2_1/final_without_slices.def: $(BUILD)/irrawaddy_fec_2_1/final.odb scripts/def_without_instances.py
	python3 scripts/def_without_instances.py --def $(BUILD)/irrawaddy_fec_2_1/final.def --master fec_slice --output $@
