# Metal gaps of each release's routed top, slices included
# Sign-off's layout rules read a die of this size in sampled windows, and
# its first spacing rule of M1, M2 and M3 passes over every gap that meets an
# edge of 36 nm or less. This check measures every gap of every metal layer
# of a top's whole GDS at the technology LEF's minimum spacing, whatever the
# edges' lengths, and fails on any.
METAL_SPACING_BUILD = $(BUILD)/metal_spacing
METAL_SPACING_LAYERS = M1 M2 M3 M4 M5 M6 M7 M8 M9
METAL_SPACING_THREADS ?= 3
METAL_SPACING_INPUTS = --top irrawaddy_fec --tech $(ASAP7)/KLayout/asap7.lyt --tech-lef $(FEC_SLICE_TECH_LEF) \
  --layers $(METAL_SPACING_LAYERS) --threads $(METAL_SPACING_THREADS)

# routed tops by release
METAL_SPACING_GDS_1_0 = $(BUILD)/irrawaddy_fec/final.gds
METAL_SPACING_GDS_1_1 = $(BUILD)/irrawaddy_fec_eco/final.gds
METAL_SPACING_GDS_2_0 = $(BUILD)/irrawaddy_fec_2_0/final.gds
METAL_SPACING_GDS_2_1 = $(BUILD)/irrawaddy_fec_2_1/final.gds
METAL_SPACING_GDS_3_0 = $(BUILD)/irrawaddy_fec_3_0/final.gds
METAL_SPACING_GDS_4_0 = $(BUILD)/irrawaddy_fec_4_0/final.gds
METAL_SPACING_GDS_4_1 = $(BUILD)/irrawaddy_fec_4_1/final.gds
METAL_SPACING_GDS_4_2 = $(BUILD)/irrawaddy_fec_4_2/final.gds
METAL_SPACING_GDS_5_0 = $(BUILD)/irrawaddy_fec_5_0/final.gds
METAL_SPACING_RELEASES = 1_0 1_1 2_0 2_1 3_0 4_0 4_1 4_2 5_0

# Arguments: release, with an underscore.
# The GDS is no prerequisite, so that the check never builds a layout; a
# missing one fails it.
define metal_spacing_rule
.PHONY: metal-spacing-$(subst _,-,$(1))
metal-spacing-$(subst _,-,$(1)): scripts/metal_spacing.py
	@mkdir -p $(METAL_SPACING_BUILD)
	$(PYTHON_EXE) scripts/metal_spacing.py --gds $(METAL_SPACING_GDS_$(1)) $(METAL_SPACING_INPUTS) \
	  --report $(METAL_SPACING_BUILD)/irrawaddy_fec_$(1).txt
endef
$(foreach release,$(METAL_SPACING_RELEASES),$(eval $(call metal_spacing_rule,$(release))))

.PHONY: metal-spacing
metal-spacing: $(foreach release,$(METAL_SPACING_RELEASES),metal-spacing-$(subst _,-,$(release)))

# small layouts that the check must judge, made here: each holds a wire of
# 1 um on every metal layer, far apart, and one case of its own:
#   clean        two M2 stubs of 36 by 18 nm end to end, 18 nm apart (passes)
#   m2_ends_17   the same stubs 17 nm apart, all four facing edges 18 nm long
#   m2_corner    two M2 stubs corner to corner, 12 nm apart each way (17 nm)
#   m5_side_23   an M5 stub 23 nm beside the M5 wire
#   no_m9        no M9 at all, which the check cannot judge
METAL_SPACING_NEGATIVE = $(BUILD)/metal_spacing_negative
METAL_SPACING_CASES = clean m2_ends_17 m2_corner m5_side_23 no_m9
METAL_SPACING_CASE = import sys, klayout.db as db; \
  case = sys.argv[1]; layout = db.Layout(); layout.dbu = 0.001; top = layout.create_cell("irrawaddy_fec"); \
  add = lambda number, box: top.shapes(layout.layer(number, 0)).insert(db.DBox(*box)); \
  [add(number, (2.0 * index, 0.0, 2.0 * index + 1.0, 0.1)) for index, number in enumerate((19, 20, 30, 40, 50, 60, 70, 80, 90)) \
   if not (case == "no_m9" and number == 90)]; \
  cases = {"clean": [(20, (1.0, 1.0, 1.036, 1.018)), (20, (1.054, 1.0, 1.09, 1.018))], \
           "m2_ends_17": [(20, (1.0, 1.0, 1.036, 1.018)), (20, (1.053, 1.0, 1.089, 1.018))], \
           "m2_corner": [(20, (1.0, 1.0, 1.036, 1.018)), (20, (1.048, 1.03, 1.084, 1.048))], \
           "m5_side_23": [(50, (8.0, 0.123, 8.06, 0.147))]}; \
  [add(*shape) for shape in cases.get(case, [])]; layout.write(sys.argv[2])

$(METAL_SPACING_NEGATIVE)/%.gds: scripts/metal_spacing.mk
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c '$(METAL_SPACING_CASE)' $* $@

# Arguments: case, line that must be in the report or the error, exit status the check must give.
define metal_spacing_must
	@$(PYTHON_EXE) scripts/metal_spacing.py --gds $(METAL_SPACING_NEGATIVE)/$(1).gds $(METAL_SPACING_INPUTS) \
	  --report $(METAL_SPACING_NEGATIVE)/$(1).txt > $(METAL_SPACING_NEGATIVE)/$(1).out 2>&1; status=$$?; \
	if [ $$status -ne $(3) ]; then cat $(METAL_SPACING_NEGATIVE)/$(1).out; echo "$(1): the check gave exit $$status, not $(3)"; exit 1; fi
	@grep -E '$(2)' $(METAL_SPACING_NEGATIVE)/$(1).out || \
	  { cat $(METAL_SPACING_NEGATIVE)/$(1).out; echo "$(1): the check printed no line $(2)"; exit 1; }
endef

.PHONY: metal-spacing-check-fails
metal-spacing-check-fails: $(foreach case,$(METAL_SPACING_CASES),$(METAL_SPACING_NEGATIVE)/$(case).gds) scripts/metal_spacing.py
	$(call metal_spacing_must,clean,^PASS 0 of 9 layers with gaps$$,0)
	$(call metal_spacing_must,m2_ends_17,^  at \(1\.044, 1\.009\) um: 17 nm between edges of 18 and 18 nm; top wiring$$,1)
	$(call metal_spacing_must,m2_corner,^FAIL M2 \(20/0\) gaps under 18 nm: 1$$,1)
	$(call metal_spacing_must,m5_side_23,^FAIL M5 \(50/0\) gaps under 24 nm: 1$$,1)
	$(call metal_spacing_must,no_m9,^ERROR .* has no layer M9 \(90/0\)$$,2)
	$(call metal_spacing_must,missing,^ERROR cannot read ,2)
