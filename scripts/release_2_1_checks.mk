# Release 2.1 is made in metal alone on release 2.0's routed top, so its GDS
# may differ from release 2.0's on M1 to M4 and the vias between them, and
# its spares are counted without those that the change has used.
RELEASE_2_1_CHECKS_BUILD = $(BUILD)/checks_2_1
RELEASE_2_1_TOP = $(BUILD)/irrawaddy_fec_2_1

# layers of the top's GDS
GDS_LAYERS_BEFORE = $(BUILD)/irrawaddy_fec_2_0/final.gds
GDS_LAYERS_AFTER = $(RELEASE_2_1_TOP)/final.gds
GDS_LAYERS_REPORT = $(RELEASE_2_1_CHECKS_BUILD)/gds_layers.txt
GDS_LAYERS_ALLOW = M1 V1 M2 V2 M3 V3 M4
GDS_LAYERS_SAME = fec_slice
GDS_LAYERS_NEGATIVE = $(BUILD)/gds_layers_negative

.PHONY: gds-layers gds-layers-2-0 gds-layers-check-fails
gds-layers: $(GDS_LAYERS_BEFORE) $(GDS_LAYERS_AFTER) scripts/gds_layers.py
	@mkdir -p $(dir $(GDS_LAYERS_REPORT))
	$(PYTHON_EXE) scripts/gds_layers.py --before $(GDS_LAYERS_BEFORE) --after $(GDS_LAYERS_AFTER) --top irrawaddy_fec \
	  --allow $(GDS_LAYERS_ALLOW) --same-cell $(GDS_LAYERS_SAME) --report $(GDS_LAYERS_REPORT)

# release 2.0 against itself, with no layer allowed to differ
gds-layers-2-0: $(GDS_LAYERS_BEFORE) scripts/gds_layers.py
	@mkdir -p $(RELEASE_2_1_CHECKS_BUILD)
	$(PYTHON_EXE) scripts/gds_layers.py --before $(GDS_LAYERS_BEFORE) --after $(GDS_LAYERS_BEFORE) --top irrawaddy_fec \
	  --same-cell $(GDS_LAYERS_SAME) --report $(RELEASE_2_1_CHECKS_BUILD)/gds_layers_2_0.txt

# doctored copies of release 2.0's GDS
# Each copy changes the top cell once: a square of 1 um on M5 (50/0), a
# NAND2 moved up by one row, or a square on M3 (30/0), which is allowed.
GDS_LAYERS_READ = import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
  top = layout.cell("irrawaddy_fec")
GDS_LAYERS_WRITE = layout.write(sys.argv[2])

$(GDS_LAYERS_NEGATIVE)/m5_shape.gds: $(GDS_LAYERS_BEFORE)
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c '$(GDS_LAYERS_READ); top.shapes(layout.layer(50, 0)).insert(db.DBox(10, 10, 11, 11)); \
	  $(GDS_LAYERS_WRITE)' $< $@

$(GDS_LAYERS_NEGATIVE)/moved_nand2.gds: $(GDS_LAYERS_BEFORE)
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c '$(GDS_LAYERS_READ); next(instance for instance in top.each_inst() \
	  if instance.cell.name.startswith("NAND2")).transform(db.DTrans(0, 0.27)); $(GDS_LAYERS_WRITE)' $< $@

$(GDS_LAYERS_NEGATIVE)/m3_shape.gds: $(GDS_LAYERS_BEFORE)
	@mkdir -p $(@D)
	$(PYTHON_EXE) -c '$(GDS_LAYERS_READ); top.shapes(layout.layer(30, 0)).insert(db.DBox(10, 10, 11, 10.072)); \
	  $(GDS_LAYERS_WRITE)' $< $@

# Arguments: copy, line that must fail.
define gds_layers_must_fail
	@if $(PYTHON_EXE) scripts/gds_layers.py --before $(GDS_LAYERS_BEFORE) --after $(GDS_LAYERS_NEGATIVE)/$(1).gds \
	  --top irrawaddy_fec --allow $(GDS_LAYERS_ALLOW) --same-cell $(GDS_LAYERS_SAME) \
	  --report $(GDS_LAYERS_NEGATIVE)/$(1).txt > /dev/null 2>&1; then \
	  echo "$(1): the comparison passed"; exit 1; fi
	@grep -E '^FAIL $(2)' $(GDS_LAYERS_NEGATIVE)/$(1).txt || \
	  { tail -20 $(GDS_LAYERS_NEGATIVE)/$(1).txt; echo "$(1): the comparison failed, but not on $(2)"; exit 1; }
endef

gds-layers-check-fails: $(GDS_LAYERS_NEGATIVE)/m5_shape.gds $(GDS_LAYERS_NEGATIVE)/moved_nand2.gds \
  $(GDS_LAYERS_NEGATIVE)/m3_shape.gds scripts/gds_layers.py
	$(call gds_layers_must_fail,m5_shape,M5 \(50/0\) differs)
	$(call gds_layers_must_fail,moved_nand2,Active \(11/0\) differs)

	$(PYTHON_EXE) scripts/gds_layers.py --before $(GDS_LAYERS_BEFORE) --after $(GDS_LAYERS_NEGATIVE)/m3_shape.gds \
	  --top irrawaddy_fec --allow $(GDS_LAYERS_ALLOW) --same-cell $(GDS_LAYERS_SAME) \
	  --report $(GDS_LAYERS_NEGATIVE)/m3_shape.txt > /dev/null
	@grep -E '^PASS M3 \(30/0\) differs' $(GDS_LAYERS_NEGATIVE)/m3_shape.txt

# used spares of the routed top
# The top's check must fail on a DEF with used spares once they are counted
# as spares, and pass the same item when they are not.
SPARES_USED_DEF ?= $(RELEASE_2_1_TOP)/final.def
SPARES_USED_NETLIST ?= $(RELEASE_2_1_TOP)/final.v
SPARES_USED_NEGATIVE = $(BUILD)/spares_used_negative
SPARES_USED_ITEM = spare inputs tied

.PHONY: spares-used-check-fails
ifeq ($(RELEASE),2.0)
SPARES_USED_CHECK = python3 scripts/check_top_floorplan.py \
  $(IRRAWADDY_FEC_FLOORPLAN_TARGETS) $(IRRAWADDY_FEC_PLACE_SETTINGS) $(IRRAWADDY_FEC_2_0_SPARE_CHECK) \
  --def $(SPARES_USED_DEF) --netlist $(SPARES_USED_NETLIST) --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(SLICE_LEF)

spares-used-check-fails: $(SPARES_USED_DEF) $(SPARES_USED_NETLIST) scripts/spare_cells.py scripts/layout_reader.py \
  scripts/check_top_floorplan.py
	@mkdir -p $(SPARES_USED_NEGATIVE)
	@if $(SPARES_USED_CHECK) --count-used-spares > $(SPARES_USED_NEGATIVE)/counted.log 2>&1; then \
	  echo "the check passed with the used spares counted"; exit 1; fi
	@grep -E '^FAIL $(SPARES_USED_ITEM)' $(SPARES_USED_NEGATIVE)/counted.log || \
	  { tail -20 $(SPARES_USED_NEGATIVE)/counted.log; echo "the check failed, but not on $(SPARES_USED_ITEM)"; exit 1; }

	@$(SPARES_USED_CHECK) > $(SPARES_USED_NEGATIVE)/not_counted.log 2>&1 || true
	@grep -E '^[1-9][0-9]* spare cells used by a change' $(SPARES_USED_NEGATIVE)/not_counted.log || \
	  { echo "$(SPARES_USED_DEF) has no used spare"; exit 1; }
	@grep -E '^PASS $(SPARES_USED_ITEM)' $(SPARES_USED_NEGATIVE)/not_counted.log || \
	  { tail -20 $(SPARES_USED_NEGATIVE)/not_counted.log; echo "$(SPARES_USED_ITEM) fails with the used spares left out"; exit 1; }
else
spares-used-check-fails:
	$(RELEASE_2_0) $@
endif

# The project's own checks on release 2.1's layout: the same targets as for
# release 2.0, pointed at the patched top with release 2.0's slice, the top's
# parasitics from its own sign-off run, and the patched bench and RTL. The
# spare settings are release 2.0's, so the spares left must meet them.
RELEASE_2_1_SLICE_BUILD = $(BUILD)/fec_slice_2_0
RELEASE_2_1_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_2_1/parasitics

.PHONY: release-2-1-own-checks release-2-1-checks release-2-1-routed-latency release-2-1-scan-sim
.PHONY: release-2-1-xprop-sim mapped-patch mapped-patch-check-fails
release-2-1-own-checks: release-2-1-checks release-2-1-routed-latency release-2-1-scan-sim release-2-1-xprop-sim \
  irrawaddy_fec_2_1-equivalence mapped-patch gds-layers metal-spacing-2-1

release-2-1-checks:
	$(MAKE) -k checks CHECKS_BUILD=$(RELEASE_2_1_CHECKS_BUILD) \
	  CHECKS_SLICE_VIEWS=$(RELEASE_2_1_SLICE_BUILD)/views CHECKS_SLICE_DEF=$(RELEASE_2_1_SLICE_BUILD)/final.def \
	  CHECKS_SLICE_FLOORPLAN=$(RELEASE_2_1_SLICE_BUILD)/02_floorplan.def \
	  CHECKS_TOP_DEF=$(RELEASE_2_1_TOP)/final.def CHECKS_TOP_NETLIST=$(RELEASE_2_1_TOP)/final.v \
	  CHECKS_TOP_PARASITICS=$(RELEASE_2_1_PARASITICS) CHECKS_TOP_SPARES="$(IRRAWADDY_FEC_2_0_SPARE_CHECK)"

# The routed netlist also runs the bench's last_packet run, which checks
# bit 39 on the east pins.
release-2-1-routed-latency: $(ECO_2_1_SOURCES)/patched
	$(MAKE) routed-latency NETLIST_BENCH_BUILD=$(BUILD)/netlist_sim_2_1 \
	  NETLIST_BENCH_RUNS='workload windows repair_tag last_packet' \
	  NETLIST_BENCH_FIGURES_repair_tag=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_last_packet=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_REPORT=$(RELEASE_2_1_CHECKS_BUILD)/routed_latency.txt NETLIST_BENCH_TOP=$(RELEASE_2_1_TOP)/final.v \
	  NETLIST_BENCH_SLICE=$(RELEASE_2_1_SLICE_BUILD)/final.v \
	  NETLIST_BENCH_PACKAGE=$(ECO_2_1_SOURCES)/rtl/fec_pkg.sv NETLIST_BENCH_TB=$(ECO_2_1_SOURCES)/tb/irrawaddy_fec_tb.sv

release-2-1-scan-sim:
	$(MAKE) scan-sim SCAN_BUILD=$(BUILD)/scan_2_1 SCAN_TOP_NETLIST=$(RELEASE_2_1_TOP)/final.v \
	  SCAN_SLICE_NETLIST=$(RELEASE_2_1_SLICE_BUILD)/final.v

release-2-1-xprop-sim: $(ECO_2_1_SOURCES)/patched
	$(MAKE) xprop-sim XPROP_BUILD=$(BUILD)/xprop_2_1 XPROP_RTL='$(ECO_2_1_RTL)'

# the mapped patch against its rule, for every input, and on a copy with one
# gate's input swapped, where it must fail
MAPPED_PATCH = flow/irrawaddy_fec_2_1/last_packet.tcl
MAPPED_PATCH_NEGATIVE = $(BUILD)/mapped_patch_negative

mapped-patch: $(MAPPED_PATCH) scripts/mapped_patch.py
	python3 scripts/mapped_patch.py $(MAPPED_PATCH)

mapped-patch-check-fails: $(MAPPED_PATCH) scripts/mapped_patch.py
	@mkdir -p $(MAPPED_PATCH_NEGATIVE)
	sed 's/B1 closes_zero_n B2 closes_zero_n/B1 closes_zero_n B2 row_differs/' $(MAPPED_PATCH) \
	  > $(MAPPED_PATCH_NEGATIVE)/last_packet.tcl
	@cmp -s $(MAPPED_PATCH) $(MAPPED_PATCH_NEGATIVE)/last_packet.tcl && { echo "the copy was not changed"; exit 1; } || true
	@if python3 scripts/mapped_patch.py $(MAPPED_PATCH_NEGATIVE)/last_packet.tcl > $(MAPPED_PATCH_NEGATIVE)/check.log; then \
	  echo "the check passed on the changed copy"; exit 1; fi
	@grep '^FAIL last_packet differs' $(MAPPED_PATCH_NEGATIVE)/check.log
