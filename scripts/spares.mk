# spare check on layouts without their west spares
# Each level's placed-design check must fail on a copy of its DEF with the
# spares of one region taken out, and name the item that caught it.
SPARES_SLICE_DEF ?= $(BUILD)/fec_slice_2_0/05_place.def
SPARES_TOP_DEF ?= $(BUILD)/irrawaddy_fec_2_0/04_spares.def
SPARES_NEGATIVE = $(BUILD)/spares_negative

# Arguments: level, check command, item that must fail.
define spares_must_fail
	@if $(2) > $(SPARES_NEGATIVE)/$(1).log 2>&1; then \
	  echo "$(1): the check passed without the spares"; exit 1; fi
	@grep -E '^FAIL $(3)' $(SPARES_NEGATIVE)/$(1).log || \
	  { tail -20 $(SPARES_NEGATIVE)/$(1).log; echo "$(1): the check failed, but not on $(3)"; exit 1; }
endef

.PHONY: spares-check-fails
ifeq ($(RELEASE),2.0)
spares-check-fails: $(SPARES_SLICE_DEF) $(SPARES_TOP_DEF) scripts/spare_cells.py scripts/layout_reader.py \
  scripts/check_floorplan.py scripts/check_top_floorplan.py
	@mkdir -p $(SPARES_NEGATIVE)

	python3 scripts/spare_cells.py --def $(SPARES_SLICE_DEF) --output $(SPARES_NEGATIVE)/fec_slice.def
	$(call spares_must_fail,fec_slice,python3 scripts/check_floorplan.py \
	  $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_GRID_SETTINGS) $(FEC_SLICE_PLACE_SETTINGS) $(FEC_SLICE_SPARE_CHECK) \
	  --def $(SPARES_NEGATIVE)/fec_slice.def --floorplan $(FEC_SLICE_BUILD)/02_floorplan.def \
	  --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(FEC_SLICE_MACRO_LEFS),spare spread)

	python3 scripts/spare_cells.py --def $(SPARES_TOP_DEF) --output $(SPARES_NEGATIVE)/irrawaddy_fec.def --west-of fec_slice
	$(call spares_must_fail,irrawaddy_fec,python3 scripts/check_top_floorplan.py \
	  $(IRRAWADDY_FEC_FLOORPLAN_TARGETS) $(IRRAWADDY_FEC_PLACE_SETTINGS) $(IRRAWADDY_FEC_SPARE_CHECK) \
	  --def $(SPARES_NEGATIVE)/irrawaddy_fec.def --netlist $(IRRAWADDY_FEC_BUILD)/01_synth.v \
	  --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(SLICE_LEF),spares in the west region)
else
spares-check-fails:
	$(RELEASE_2_0) $@
endif
