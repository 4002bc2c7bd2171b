# The project's own checks on release 4.2's layout: release 4.2's routed
# top with release 4.1's slice, the top's sign-off parasitics and the
# patched RTL and bench. Release 4.2 is made in metal alone, so its GDS may
# differ from release 4.1's on M1 to M4 and the vias between them, and its
# spares are counted without those that the change has used.
RELEASE_4_2_CHECKS_BUILD = $(BUILD)/checks_4_2
RELEASE_4_2_TOP = $(BUILD)/irrawaddy_fec_4_2
RELEASE_4_2_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_4_2/parasitics
RELEASE_4_2_SDC_DIR = constraints/irrawaddy_fec

.PHONY: release-4-2-own-checks release-4-2-check-fails release-4-2-checks release-4-2-routed-latency
.PHONY: release-4-2-scan-sim release-4-2-scan-gates-low release-4-2-xprop-sim release-4-2-hold-buffers
.PHONY: release-4-2-equivalence release-4-2-clock-slew release-4-2-eight-rows release-4-2-credit-station
.PHONY: release-4-2-mapped-patch release-4-2-gds-layers release-4-2-lef-drop-in
release-4-2-own-checks: release-4-2-checks release-4-2-routed-latency release-4-2-scan-sim \
  release-4-2-scan-gates-low release-4-2-xprop-sim release-4-2-hold-buffers release-4-2-equivalence \
  release-4-2-clock-slew release-4-2-eight-rows release-4-2-credit-station release-4-2-mapped-patch \
  release-4-2-gds-layers release-4-2-lef-drop-in inactive-paths-sim power-intent-sim-4-2 metal-spacing-4-2

release-4-2-check-fails: release-4-2-equivalence-fails inactive-paths-fails-on-4-1 power-intent-check-fails-4-2 release-4-2-scan-gates-low-fails \
  release-4-2-mapped-patch-fails release-4-2-gds-layers-fails release-4-2-spares-used-fails

# flat timing, port clocks, vt mix, utilization, bus plan and the top's
# floorplan with its spares, as for release 4.1
RELEASE_4_2_CHECK_SETTINGS = CHECKS_BUILD=$(RELEASE_4_2_CHECKS_BUILD) CHECKS_SDC_DIR=$(RELEASE_4_2_SDC_DIR) \
  CHECKS_SLICE_VIEWS=$(RELEASE_4_1_SLICE)/views CHECKS_SLICE_DEF=$(RELEASE_4_1_SLICE)/final.def \
  CHECKS_SLICE_FLOORPLAN=$(RELEASE_4_1_SLICE)/02_floorplan.def \
  CHECKS_TOP_DEF=$(RELEASE_4_2_TOP)/final.def CHECKS_TOP_NETLIST=$(RELEASE_4_2_TOP)/final.v \
  CHECKS_TOP_PARASITICS=$(RELEASE_4_2_PARASITICS) CHECKS_TOP_SPARES="$(IRRAWADDY_FEC_2_0_SPARE_CHECK)"

release-4-2-checks:
	$(MAKE) -k checks $(RELEASE_4_2_CHECK_SETTINGS)

# the latency checks, last_packet, the new run and credit_saturation, which
# sign-off's runs leave out, on the routed netlists
release-4-2-routed-latency: $(ECO_4_2_SOURCES)/patched
	$(MAKE) routed-latency NETLIST_BENCH_BUILD=$(BUILD)/netlist_sim_4_2 \
	  NETLIST_BENCH_RUNS='workload windows repair_tag last_packet inactive_paths credit_saturation' \
	  NETLIST_BENCH_FIGURES_repair_tag=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_last_packet=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_inactive_paths=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_credit_saturation=passthrough_cycles \
	  NETLIST_BENCH_REPORT=$(RELEASE_4_2_CHECKS_BUILD)/routed_latency.txt NETLIST_BENCH_TOP=$(RELEASE_4_2_TOP)/final.v \
	  NETLIST_BENCH_SLICE=$(RELEASE_4_1_SLICE)/final.v \
	  NETLIST_BENCH_PACKAGE=$(ECO_4_2_SOURCES)/rtl/fec_pkg.sv NETLIST_BENCH_TB=$(ECO_4_2_SOURCES)/tb/irrawaddy_fec_tb.sv

release-4-2-scan-sim:
	$(MAKE) scan-sim SCAN_BUILD=$(BUILD)/scan_4_2 SCAN_TOP_NETLIST=$(RELEASE_4_2_TOP)/final.v \
	  SCAN_SLICE_NETLIST=$(RELEASE_4_1_SLICE)/final.v

# scan shift with every clock gate's functional enable held low, on release
# 4.1's slice and release 4.2's top, and its failing copies
RELEASE_4_2_SCAN_GATES = SCAN_GATES_SLICE_NETLIST=$(RELEASE_4_1_SLICE)/final.v \
  SCAN_GATES_TOP_NETLIST=$(RELEASE_4_2_TOP)/final.v

release-4-2-scan-gates-low:
	$(MAKE) scan-sim-gates-low SCAN_GATES_BUILD=$(BUILD)/scan_gates_4_2 $(RELEASE_4_2_SCAN_GATES)

.PHONY: release-4-2-scan-gates-low-fails
release-4-2-scan-gates-low-fails:
	$(MAKE) scan-sim-gates-low-fails SCAN_GATES_NEGATIVE=$(BUILD)/scan_gates_negative_4_2 $(RELEASE_4_2_SCAN_GATES)

release-4-2-xprop-sim: $(ECO_4_2_SOURCES)/patched
	$(MAKE) xprop-sim XPROP_BUILD=$(BUILD)/xprop_4_2 XPROP_RTL='$(ECO_4_2_RTL)'

release-4-2-hold-buffers: $(RELEASE_4_2_TOP)/final.v scripts/hold_groups.py
	@mkdir -p $(RELEASE_4_2_CHECKS_BUILD)
	python3 scripts/hold_groups.py $(RELEASE_4_2_TOP)/final.v --limit $(HOLD_BUFFER_LIMIT) \
	  --table $(RELEASE_4_2_CHECKS_BUILD)/hold_buffers.tsv

# the routed top against the patched RTL, with the slices as boxes
# From any power-up state the proof finds no relation between the registers
# (run 85), so both designs start from the interface's reset of four cycles.
RELEASE_4_2_EQUIVALENCE = IRRAWADDY_FEC_ECO_RTL='$(patsubst rtl/%,$(ECO_4_2_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL) rtl/clock_gate.sv)' \
  EQUIVALENCE_RESET=rst_n

release-4-2-equivalence: eco-4-2-sources
	$(MAKE) irrawaddy_fec_eco-equivalence IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(RELEASE_4_2_TOP)/final.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(BUILD)/equivalence_4_2/irrawaddy_fec $(RELEASE_4_2_EQUIVALENCE)

# A copy of the routed netlist whose first pair gate reads mask bit 2 in
# place of bit 0 must be found different, not left undecided.
.PHONY: release-4-2-equivalence-fails
release-4-2-equivalence-fails: eco-4-2-sources $(RELEASE_4_2_TOP)/spares_used.txt
	@mkdir -p $(BUILD)/equivalence_4_2/negative
	@pair=$$(awk '$$1 == "pair_0" { print $$3 }' $(RELEASE_4_2_TOP)/spares_used.txt); \
	  mask_0=$$(awk '$$1 == "mask_q_0" { print $$2 }' $(RELEASE_4_2_TOP)/taps.txt); \
	  mask_2=$$(awk '$$1 == "mask_q_2" { print $$2 }' $(RELEASE_4_2_TOP)/taps.txt); \
	  line=$$(grep -n " $$pair " $(RELEASE_4_2_TOP)/final.v | cut -d: -f1); \
	  test -n "$$line" || { echo "no gate $$pair in the netlist"; exit 1; }; \
	  sed "$$line,/;/ s/\.A1($$mask_0)/.A1($$mask_2)/" $(RELEASE_4_2_TOP)/final.v > $(BUILD)/equivalence_4_2/negative/final.v
	@! cmp -s $(RELEASE_4_2_TOP)/final.v $(BUILD)/equivalence_4_2/negative/final.v || { echo "the copy was not changed"; exit 1; }
	@$(MAKE) --no-print-directory irrawaddy_fec_eco-equivalence \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(BUILD)/equivalence_4_2/negative/final.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(BUILD)/equivalence_4_2/negative/proof $(RELEASE_4_2_EQUIVALENCE) \
	  > $(BUILD)/equivalence_4_2/negative/proof.log 2>&1; status=$$?; \
	  grep -m 1 'Verdict' $(BUILD)/equivalence_4_2/negative/proof.log; \
	  grep -q 'Verdict: NOT-EQUIVALENT (exit 1)' $(BUILD)/equivalence_4_2/negative/proof.log || \
	  { echo "the copy was not found different (exit $$status)"; exit 1; }

# clock slew at every pin of the flat tree, in both modes at each corner
CLOCK_SLEW_4_2_BUILD = $(RELEASE_4_2_CHECKS_BUILD)/clock_slew

define release_4_2_clock_slew
$(CLOCK_SLEW_4_2_BUILD)/$(1)_$(2).passed: private PNR_THREADS = $(CHECKS_THREADS)
$(CLOCK_SLEW_4_2_BUILD)/$(1)_$(2).passed: $(RELEASE_4_2_TOP)/final.v $(RELEASE_4_1_SLICE_NETLIST) \
  $(RELEASE_4_2_PARASITICS)/$(2).spef $(RELEASE_4_1_SLICE_SPEF_$(2)) $(RELEASE_4_2_SDC_DIR)/$(1).sdc scripts/clock_slew.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "clock slew $(1) $(2) ..."
	@env TOP=irrawaddy_fec SLICE=fec_slice MODE=$(1) CORNER=$(2) LIMIT=$(CLOCK_SLEW_LIMIT_$(2)) \
	  LIBS='$(strip $(CHECKS_LIBS_$(2)))' TOP_NETLIST=$(RELEASE_4_2_TOP)/final.v SLICE_NETLIST=$(RELEASE_4_1_SLICE_NETLIST) \
	  TOP_SPEF=$(RELEASE_4_2_PARASITICS)/$(2).spef SLICE_SPEF=$(RELEASE_4_1_SLICE_SPEF_$(2)) \
	  SDC=$(RELEASE_4_2_SDC_DIR)/$(1).sdc REPORT=$$(@:.passed=.rpt) $(PNR) scripts/clock_slew.tcl > $$(@:.passed=.log) 2>&1 || \
	  { grep '^worst at' $$(@:.passed=.rpt); grep '^FAIL' $$(@:.passed=.log) || tail -20 $$(@:.passed=.log); exit 1; }
	@grep '^worst ' $$(@:.passed=.rpt)
	@touch $$@
endef
$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(eval $(call release_4_2_clock_slew,$(mode),$(corner)))))

release-4-2-clock-slew: $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_4_2_BUILD)/$(mode)_$(corner).passed))

release-4-2-eight-rows: eco-4-2-sources
	$(MAKE) eight-rows-sim EIGHT_ROWS_RTL_DIR=$(ECO_4_2_SOURCES)/rtl EIGHT_ROWS_BUILD=$(BUILD)/eight_rows_4_2

release-4-2-credit-station:
	$(MAKE) credit-station-reset-proof CREDIT_STATION_RTL=$(ECO_4_2_SOURCES)/rtl CREDIT_STATION_SOURCES=eco-4-2-sources \
	  CREDIT_STATION_BUILD=$(BUILD)/credit_station_proof/release_4_2

# the mapped patch against its rule for every input, and a copy with one
# gate's input swapped, where it must fail
RELEASE_4_2_PATCH = $(IRRAWADDY_FEC_4_2_FLOW)/inactive_drop.tcl
RELEASE_4_2_PATCH_NEGATIVE = $(BUILD)/mapped_patch_negative_4_2

release-4-2-mapped-patch: $(RELEASE_4_2_PATCH) scripts/mapped_patch.py
	python3 scripts/mapped_patch.py --rule inactive_drop $(RELEASE_4_2_PATCH)

.PHONY: release-4-2-mapped-patch-fails
release-4-2-mapped-patch-fails: $(RELEASE_4_2_PATCH) scripts/mapped_patch.py
	@mkdir -p $(RELEASE_4_2_PATCH_NEGATIVE)
	sed 's/B1 mask_q_13 B2 path_0_high/B1 mask_q_12 B2 path_0_high/' $(RELEASE_4_2_PATCH) \
	  > $(RELEASE_4_2_PATCH_NEGATIVE)/inactive_drop.tcl
	@cmp -s $(RELEASE_4_2_PATCH) $(RELEASE_4_2_PATCH_NEGATIVE)/inactive_drop.tcl && { echo "the copy was not changed"; exit 1; } || true
	@if python3 scripts/mapped_patch.py --rule inactive_drop $(RELEASE_4_2_PATCH_NEGATIVE)/inactive_drop.tcl \
	  > $(RELEASE_4_2_PATCH_NEGATIVE)/check.log; then echo "the check passed on the changed copy"; exit 1; fi
	@grep '^FAIL enable differs' $(RELEASE_4_2_PATCH_NEGATIVE)/check.log

# layers of the top's GDS against release 4.1's, slices merged
RELEASE_4_2_GDS_BEFORE = $(BUILD)/irrawaddy_fec_4_1/final.gds
RELEASE_4_2_GDS_NEGATIVE = $(BUILD)/gds_layers_negative_4_2
RELEASE_4_2_GDS_COMPARE = $(PYTHON_EXE) scripts/gds_layers.py --before $(RELEASE_4_2_GDS_BEFORE) --top irrawaddy_fec \
  --allow $(RELEASE_4_2_LAYERS) --same-cell fec_slice

release-4-2-gds-layers: $(RELEASE_4_2_GDS_BEFORE) $(RELEASE_4_2_TOP)/final.gds scripts/gds_layers.py
	@mkdir -p $(RELEASE_4_2_CHECKS_BUILD)
	$(RELEASE_4_2_GDS_COMPARE) --after $(RELEASE_4_2_TOP)/final.gds --report $(RELEASE_4_2_CHECKS_BUILD)/gds_layers.txt

# Release 4.2's GDS with a square added on V4 (45/0), a held layer, must
# fail on it.
.PHONY: release-4-2-gds-layers-fails
release-4-2-gds-layers-fails: $(RELEASE_4_2_TOP)/final.gds scripts/gds_layers.py
	@mkdir -p $(RELEASE_4_2_GDS_NEGATIVE)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	  layout.cell("irrawaddy_fec").shapes(layout.layer(45, 0)).insert(db.DBox(10, 10, 10.1, 10.1)); \
	  layout.write(sys.argv[2])' $< $(RELEASE_4_2_GDS_NEGATIVE)/v4_square.gds
	@if $(RELEASE_4_2_GDS_COMPARE) --after $(RELEASE_4_2_GDS_NEGATIVE)/v4_square.gds \
	  --report $(RELEASE_4_2_GDS_NEGATIVE)/v4_square.txt > /dev/null 2>&1; then echo "the comparison passed"; exit 1; fi
	@grep -E '^FAIL V4 \(45/0\) differs' $(RELEASE_4_2_GDS_NEGATIVE)/v4_square.txt

# The top's floorplan check must fail on release 4.2's layout once its used
# spares are counted, and pass the same item when they are not.
RELEASE_4_2_SPARES_NEGATIVE = $(BUILD)/spares_used_negative_4_2
RELEASE_4_2_SPARES_CHECK = python3 scripts/check_top_floorplan.py \
  $(IRRAWADDY_FEC_FLOORPLAN_TARGETS) $(IRRAWADDY_FEC_PLACE_SETTINGS) $(IRRAWADDY_FEC_2_0_SPARE_CHECK) \
  --def $(RELEASE_4_2_TOP)/final.def --netlist $(RELEASE_4_2_TOP)/final.v --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) \
  $(RELEASE_4_1_SLICE)/views/fec_slice.lef

.PHONY: release-4-2-spares-used-fails
release-4-2-spares-used-fails: $(RELEASE_4_2_TOP)/final.def $(RELEASE_4_2_TOP)/final.v scripts/check_top_floorplan.py
	@mkdir -p $(RELEASE_4_2_SPARES_NEGATIVE)
	@if $(RELEASE_4_2_SPARES_CHECK) --count-used-spares > $(RELEASE_4_2_SPARES_NEGATIVE)/counted.log 2>&1; then \
	  echo "the check passed with the used spares counted"; exit 1; fi
	@grep -E '^FAIL $(SPARES_USED_ITEM)' $(RELEASE_4_2_SPARES_NEGATIVE)/counted.log || \
	  { tail -20 $(RELEASE_4_2_SPARES_NEGATIVE)/counted.log; echo "the check failed, but not on $(SPARES_USED_ITEM)"; exit 1; }
	@$(RELEASE_4_2_SPARES_CHECK) > $(RELEASE_4_2_SPARES_NEGATIVE)/not_counted.log 2>&1 || true
	@grep -E '^[1-9][0-9]* spare cells used by a change' $(RELEASE_4_2_SPARES_NEGATIVE)/not_counted.log || \
	  { echo "release 4.2's top has no used spare"; exit 1; }
	@grep -E '^PASS $(SPARES_USED_ITEM)' $(RELEASE_4_2_SPARES_NEGATIVE)/not_counted.log || \
	  { tail -20 $(RELEASE_4_2_SPARES_NEGATIVE)/not_counted.log; echo "$(SPARES_USED_ITEM) fails with the used spares left out"; exit 1; }

# the top's abstract from the ECO database against release 4.1's, pin by pin
# with direction and use
release-4-2-lef-drop-in: irrawaddy_fec_4_2-abstract scripts/lef_pins.py
	@mkdir -p $(RELEASE_4_2_CHECKS_BUILD)
	python3 scripts/lef_pins.py $(BUILD)/irrawaddy_fec_4_1/views/irrawaddy_fec.lef $(IRRAWADDY_FEC_4_2_VIEW_DIR)/irrawaddy_fec.lef \
	  > $(RELEASE_4_2_CHECKS_BUILD)/lef_drop_in.txt || { cat $(RELEASE_4_2_CHECKS_BUILD)/lef_drop_in.txt; exit 1; }
	@cat $(RELEASE_4_2_CHECKS_BUILD)/lef_drop_in.txt
