# The project's own checks on release 5.0's layouts: both levels laid out
# anew from release 4.2's patched RTL, with the top's sign-off parasitics,
# the spares' new placement rules, the slices' clock balance and the
# slice's north band.
RELEASE_5_0_CHECKS_BUILD = $(BUILD)/checks_5_0
RELEASE_5_0_SLICE = $(BUILD)/fec_slice_5_0
RELEASE_5_0_TOP = $(BUILD)/irrawaddy_fec_5_0
RELEASE_5_0_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_5_0/parasitics
RELEASE_5_0_SDC_DIR = constraints/irrawaddy_fec
RELEASE_5_0_RTL_DIR = $(BUILD)/eco_4_2/rtl
RELEASE_5_0_RTL = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/irrawaddy_fec_5_0.json'))['files'] if '/rtl/' in f))")

RELEASE_5_0_SLICE_NETLIST = $(RELEASE_5_0_SLICE)/views/fec_slice.v
RELEASE_5_0_SLICE_SPEF_SS = $(RELEASE_5_0_SLICE)/views/fec_slice_SS.spef
RELEASE_5_0_SLICE_SPEF_FF = $(RELEASE_5_0_SLICE)/views/fec_slice_FF.spef
RELEASE_5_0_SLICE_SPEF_TT = $(RELEASE_5_0_SLICE)/views/fec_slice_SS.spef

.PHONY: release-5-0-own-checks release-5-0-check-fails release-5-0-checks release-5-0-slice-floorplan
.PHONY: release-5-0-routed-latency release-5-0-scan-sim release-5-0-scan-gates-low release-5-0-xprop-sim
.PHONY: release-5-0-hold-buffers release-5-0-equivalence release-5-0-top-equivalence release-5-0-slice-equivalence
.PHONY: release-5-0-clock-slew release-5-0-eight-rows release-5-0-inactive-paths release-5-0-power-intent
.PHONY: release-5-0-lef-drop-in release-5-0-credit-station
release-5-0-own-checks: release-5-0-checks release-5-0-slice-floorplan release-5-0-slice-routed-spares \
  release-5-0-routed-latency \
  release-5-0-scan-sim release-5-0-scan-gates-low release-5-0-xprop-sim release-5-0-hold-buffers \
  release-5-0-equivalence release-5-0-clock-slew release-5-0-clock-spread release-5-0-band \
  release-5-0-eight-rows release-5-0-inactive-paths release-5-0-power-intent release-5-0-lef-drop-in \
  release-5-0-credit-station metal-spacing-5-0

release-5-0-check-fails: release-5-0-scan-gates-low-fails release-5-0-spares-fails release-5-0-clock-spread-fails \
  release-5-0-band-fails

# flat timing, port clocks, vt mix, utilization, bus plan and the top's
# floorplan with its spares
# Flat setup in mode func keeps the margin of the plan.
RELEASE_5_0_CHECK_SETTINGS = CHECKS_BUILD=$(RELEASE_5_0_CHECKS_BUILD) CHECKS_SDC_DIR=$(RELEASE_5_0_SDC_DIR) \
  CHECKS_SLICE_VIEWS=$(RELEASE_5_0_SLICE)/views CHECKS_SLICE_DEF=$(RELEASE_5_0_SLICE)/final.def \
  CHECKS_SLICE_FLOORPLAN=$(RELEASE_5_0_SLICE)/02_floorplan.def \
  CHECKS_TOP_DEF=$(RELEASE_5_0_TOP)/final.def CHECKS_TOP_NETLIST=$(RELEASE_5_0_TOP)/final.v \
  CHECKS_TOP_PARASITICS=$(RELEASE_5_0_PARASITICS) CHECKS_TOP_SPARES="$(RELEASE_5_0_TOP_SPARE_CHECK)" \
  CHECKS_FLAT_SETUP_func=0.040

release-5-0-checks:
	$(MAKE) -k checks $(RELEASE_5_0_CHECK_SETTINGS)

# the slice's floorplan and scan targets with its spares, on its placed
# layout as the flow checks it
release-5-0-slice-floorplan: eco-4-2-sources
	$(RELEASE_5_0) $(RELEASE_5_0_SLICE)/05_place.checked

# the slice's spares on its routed layout, after the tree and the repairs
.PHONY: release-5-0-slice-routed-spares
release-5-0-slice-routed-spares: $(RELEASE_5_0_SLICE)/final.def scripts/check_floorplan.py scripts/spare_cells.py
	python3 scripts/check_floorplan.py $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_GRID_SETTINGS) $(FEC_SLICE_PLACE_SETTINGS) \
	  $(RELEASE_5_0_SLICE_SPARE_CHECK) --def $< --floorplan $(RELEASE_5_0_SLICE)/02_floorplan.def \
	  --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(FEC_SLICE_MACRO_LEFS)

# the latency checks, last_packet, inactive_paths and credit_saturation on
# the routed netlists
release-5-0-routed-latency: eco-4-2-sources
	$(MAKE) routed-latency NETLIST_BENCH_BUILD=$(BUILD)/netlist_sim_5_0 \
	  NETLIST_BENCH_RUNS='workload windows repair_tag last_packet inactive_paths credit_saturation' \
	  NETLIST_BENCH_FIGURES_repair_tag=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_last_packet=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_inactive_paths=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_credit_saturation=passthrough_cycles \
	  NETLIST_BENCH_REPORT=$(RELEASE_5_0_CHECKS_BUILD)/routed_latency.txt NETLIST_BENCH_TOP=$(RELEASE_5_0_TOP)/final.v \
	  NETLIST_BENCH_SLICE=$(RELEASE_5_0_SLICE)/final.v \
	  NETLIST_BENCH_PACKAGE=$(RELEASE_5_0_RTL_DIR)/fec_pkg.sv NETLIST_BENCH_TB=$(BUILD)/eco_4_2/tb/irrawaddy_fec_tb.sv

release-5-0-scan-sim:
	$(MAKE) scan-sim SCAN_BUILD=$(BUILD)/scan_5_0 SCAN_TOP_NETLIST=$(RELEASE_5_0_TOP)/final.v \
	  SCAN_SLICE_NETLIST=$(RELEASE_5_0_SLICE)/final.v

# scan shift with every clock gate's functional enable held low, and its
# failing copies
RELEASE_5_0_SCAN_GATES = SCAN_GATES_SLICE_NETLIST=$(RELEASE_5_0_SLICE)/final.v \
  SCAN_GATES_TOP_NETLIST=$(RELEASE_5_0_TOP)/final.v

release-5-0-scan-gates-low:
	$(MAKE) scan-sim-gates-low SCAN_GATES_BUILD=$(BUILD)/scan_gates_5_0 $(RELEASE_5_0_SCAN_GATES)

.PHONY: release-5-0-scan-gates-low-fails
release-5-0-scan-gates-low-fails:
	$(MAKE) scan-sim-gates-low-fails SCAN_GATES_NEGATIVE=$(BUILD)/scan_gates_negative_5_0 $(RELEASE_5_0_SCAN_GATES)

release-5-0-xprop-sim: eco-4-2-sources
	$(MAKE) xprop-sim XPROP_BUILD=$(BUILD)/xprop_5_0 XPROP_RTL='$(RELEASE_5_0_RTL)'

# The last repair names its delay cells hold_end_N, and they count too.
release-5-0-hold-buffers: $(RELEASE_5_0_TOP)/final.v scripts/hold_groups.py
	@mkdir -p $(RELEASE_5_0_CHECKS_BUILD)
	python3 scripts/hold_groups.py $(RELEASE_5_0_TOP)/final.v --limit $(HOLD_BUFFER_LIMIT) --prefix hold hold_end_ \
	  --table $(RELEASE_5_0_CHECKS_BUILD)/hold_buffers.tsv

# both routed levels against the patched RTL
# The top starts from the interface's reset of four cycles, as release
# 4.2's proof does; the slice from any state, as release 4.1's.
RELEASE_5_0_EQUIVALENCE = $(BUILD)/equivalence_5_0

release-5-0-equivalence: release-5-0-top-equivalence release-5-0-slice-equivalence

release-5-0-top-equivalence: eco-4-2-sources
	$(MAKE) irrawaddy_fec_eco-equivalence IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(RELEASE_5_0_TOP)/final.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(RELEASE_5_0_EQUIVALENCE)/irrawaddy_fec \
	  IRRAWADDY_FEC_ECO_RTL='$(patsubst rtl/%,$(RELEASE_5_0_RTL_DIR)/%,$(IRRAWADDY_FEC_RTL) rtl/clock_gate.sv)' \
	  EQUIVALENCE_RESET=rst_n

release-5-0-slice-equivalence: eco-4-2-sources
	$(MAKE) fec_slice-equivalence FEC_SLICE_EQUIVALENCE_NETLIST=$(RELEASE_5_0_SLICE)/final.v \
	  FEC_SLICE_EQUIVALENCE_DIR=$(RELEASE_5_0_EQUIVALENCE)/fec_slice FEC_SLICE_PACKAGE=$(RELEASE_5_0_RTL_DIR)/fec_pkg.sv \
	  FEC_SLICE_RTL='$(addprefix $(RELEASE_5_0_RTL_DIR)/,fec_slice.sv sram_2p_64x64.sv clock_gate.sv gf_mul.sv)'

# clock slew at every pin of the flat tree, in both modes at each corner
CLOCK_SLEW_5_0_BUILD = $(RELEASE_5_0_CHECKS_BUILD)/clock_slew

define release_5_0_clock_slew
$(CLOCK_SLEW_5_0_BUILD)/$(1)_$(2).passed: private PNR_THREADS = $(CHECKS_THREADS)
$(CLOCK_SLEW_5_0_BUILD)/$(1)_$(2).passed: $(RELEASE_5_0_TOP)/final.v $(RELEASE_5_0_SLICE_NETLIST) \
  $(RELEASE_5_0_PARASITICS)/$(2).spef $(RELEASE_5_0_SLICE_SPEF_$(2)) $(RELEASE_5_0_SDC_DIR)/$(1).sdc scripts/clock_slew.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "clock slew $(1) $(2) ..."
	@env TOP=irrawaddy_fec SLICE=fec_slice MODE=$(1) CORNER=$(2) LIMIT=$(CLOCK_SLEW_LIMIT_$(2)) \
	  LIBS='$(strip $(CHECKS_LIBS_$(2)))' TOP_NETLIST=$(RELEASE_5_0_TOP)/final.v SLICE_NETLIST=$(RELEASE_5_0_SLICE_NETLIST) \
	  TOP_SPEF=$(RELEASE_5_0_PARASITICS)/$(2).spef SLICE_SPEF=$(RELEASE_5_0_SLICE_SPEF_$(2)) \
	  SDC=$(RELEASE_5_0_SDC_DIR)/$(1).sdc REPORT=$$(@:.passed=.rpt) $(PNR) scripts/clock_slew.tcl > $$(@:.passed=.log) 2>&1 || \
	  { grep '^worst at' $$(@:.passed=.rpt); grep '^FAIL' $$(@:.passed=.log) || tail -20 $$(@:.passed=.log); exit 1; }
	@grep '^worst ' $$(@:.passed=.rpt)
	@touch $$@
endef
$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(eval $(call release_5_0_clock_slew,$(mode),$(corner)))))

release-5-0-clock-slew: $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_5_0_BUILD)/$(mode)_$(corner).passed))

# the RTL benches of release 4.2 on the same patched RTL, each in a folder
# of its own
release-5-0-eight-rows: eco-4-2-sources
	$(MAKE) eight-rows-sim EIGHT_ROWS_RTL_DIR=$(RELEASE_5_0_RTL_DIR) EIGHT_ROWS_BUILD=$(BUILD)/eight_rows_5_0

release-5-0-inactive-paths: eco-4-2-sources
	$(MAKE) inactive-paths-sim INACTIVE_PATHS_BUILD=$(BUILD)/inactive_paths_5_0 INACTIVE_PATHS_DESIGN=irrawaddy_fec_5_0

release-5-0-power-intent: eco-4-2-sources
	$(MAKE) power-intent-sim-4-2 POWER_INTENT_4_2_BUILD=$(BUILD)/power_intent_5_0

release-5-0-credit-station:
	$(MAKE) credit-station-reset-proof CREDIT_STATION_RTL=$(RELEASE_5_0_RTL_DIR) CREDIT_STATION_SOURCES=eco-4-2-sources \
	  CREDIT_STATION_BUILD=$(BUILD)/credit_station_proof/release_5_0

# abstracts: the top's against release 4.2's pin by pin with direction and
# use; the slice's against release 4.1's by size and pin names, directions
# and uses, since its pins move for the north band
release-5-0-lef-drop-in: irrawaddy_fec_5_0-abstract irrawaddy_fec_4_2-abstract scripts/lef_pins.py
	@mkdir -p $(RELEASE_5_0_CHECKS_BUILD)
	@status=0; \
	python3 scripts/lef_pins.py $(BUILD)/irrawaddy_fec_4_2/views/irrawaddy_fec.lef $(RELEASE_5_0_TOP)/views/irrawaddy_fec.lef \
	  > $(RELEASE_5_0_CHECKS_BUILD)/lef_drop_in_irrawaddy_fec.txt || status=1; \
	python3 scripts/lef_pins.py --names $(BUILD)/fec_slice_4_1/views/fec_slice.lef $(RELEASE_5_0_SLICE)/views/fec_slice.lef \
	  > $(RELEASE_5_0_CHECKS_BUILD)/lef_drop_in_fec_slice.txt || status=1; \
	cat $(RELEASE_5_0_CHECKS_BUILD)/lef_drop_in_irrawaddy_fec.txt $(RELEASE_5_0_CHECKS_BUILD)/lef_drop_in_fec_slice.txt; \
	exit $$status

# The top keeps release 4.0's die and grid, and so its bumps.
.PHONY: bumps-check-5-0
bumps-check-5-0: irrawaddy_fec_5_0
	{ echo "# generated by make bumps-4-0 from the power-grid stage of release 4.0's top, do not edit"; \
	  cat $(BUILD)/irrawaddy_fec_5_0/bumps.toml; } | cmp - $(BUMPS_4_0)

# the slices' clock pins within the spread at both corners in both modes,
# and its failing runs on release 4.2's top
.PHONY: release-5-0-clock-spread release-5-0-clock-spread-fails
release-5-0-clock-spread:
	$(MAKE) clock-spread CLOCK_SPREAD_BUILD=$(RELEASE_5_0_CHECKS_BUILD)/clock_spread CLOCK_SPREAD_TOP=$(RELEASE_5_0_TOP) \
	  CLOCK_SPREAD_PARASITICS=$(RELEASE_5_0_PARASITICS) CLOCK_SPREAD_SLICE_VIEWS=$(RELEASE_5_0_SLICE)/views \
	  CLOCK_SPREAD_SDC_DIR=$(RELEASE_5_0_SDC_DIR)

release-5-0-clock-spread-fails: release-4-2-clock-spread-fails

# The spare checks must fail on release 4.1's placed slice, whose spare
# flops take gated clocks, on release 5.0's top without the spares near the
# loss estimator, and on it without the spares of its west region.
RELEASE_5_0_SPARES_NEGATIVE = $(BUILD)/spares_negative_5_0
RELEASE_5_0_TOP_LEFS = $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(RELEASE_5_0_SLICE)/views/fec_slice.lef
RELEASE_5_0_TOP_SPARES = python3 scripts/check_top_floorplan.py \
  $(IRRAWADDY_FEC_FLOORPLAN_TARGETS) $(IRRAWADDY_FEC_PLACE_SETTINGS) $(RELEASE_5_0_TOP_SPARE_CHECK) \
  --netlist $(RELEASE_5_0_TOP)/final.v --lef $(RELEASE_5_0_TOP_LEFS)

# Arguments: log, item that must fail.
define release_5_0_must_fail
	@grep -E '^FAIL $(2)' $(1) || { tail -20 $(1); echo "$(1): no failure of $(2)"; exit 1; }
endef

.PHONY: release-5-0-spares-fails
release-5-0-spares-fails: $(RELEASE_5_0_TOP)/final.def scripts/spare_cells.py scripts/check_floorplan.py
	@mkdir -p $(RELEASE_5_0_SPARES_NEGATIVE)
	@if python3 scripts/check_floorplan.py $(FEC_SLICE_FLOORPLAN_SETTINGS) $(FEC_SLICE_GRID_SETTINGS) \
	  $(FEC_SLICE_PLACE_SETTINGS) $(RELEASE_5_0_SLICE_SPARE_CHECK) --def $(BUILD)/fec_slice_4_1/05_place.def \
	  --floorplan $(BUILD)/fec_slice_4_1/02_floorplan.def --lef $(FEC_SLICE_TECH_LEF) $(FEC_SLICE_CELL_LEFS) $(FEC_SLICE_MACRO_LEFS) \
	  > $(RELEASE_5_0_SPARES_NEGATIVE)/slice_4_1.log 2>&1; then echo "the slice check passed on gated spare flops"; exit 1; fi
	$(call release_5_0_must_fail,$(RELEASE_5_0_SPARES_NEGATIVE)/slice_4_1.log,spare flops clocked from port)
	python3 scripts/spare_cells.py --def $(RELEASE_5_0_TOP)/final.def --near u_loss_estimator --lef $(RELEASE_5_0_TOP_LEFS) \
	  --output $(RELEASE_5_0_SPARES_NEGATIVE)/without_loss_estimator.def
	@if $(RELEASE_5_0_TOP_SPARES) --def $(RELEASE_5_0_SPARES_NEGATIVE)/without_loss_estimator.def \
	  > $(RELEASE_5_0_SPARES_NEGATIVE)/without_loss_estimator.log 2>&1; then echo "the top check passed without them"; exit 1; fi
	$(call release_5_0_must_fail,$(RELEASE_5_0_SPARES_NEGATIVE)/without_loss_estimator.log,spares near u_loss_estimator)
	python3 scripts/spare_cells.py --def $(RELEASE_5_0_TOP)/final.def --west-of fec_slice \
	  --output $(RELEASE_5_0_SPARES_NEGATIVE)/without_west.def
	@if $(RELEASE_5_0_TOP_SPARES) --def $(RELEASE_5_0_SPARES_NEGATIVE)/without_west.def \
	  > $(RELEASE_5_0_SPARES_NEGATIVE)/without_west.log 2>&1; then echo "the top check passed without them"; exit 1; fi
	$(call release_5_0_must_fail,$(RELEASE_5_0_SPARES_NEGATIVE)/without_west.log,spares in the west region)

# the north band's M6 at global route, and M5 and the south band beside it
# The target is not met (Plan, Release 5.0, North band) and stands in
# signoff/pending, so a figure over the limit is printed as open while that
# row stands; a report that cannot be read fails, and so does a met target
# with the row still there.
RELEASE_5_0_BAND_ROW = band_5_0:north_m6

.PHONY: release-5-0-band release-5-0-band-fails
release-5-0-band: scripts/band_congestion.py
	@$(MAKE) --no-print-directory $(RELEASE_5_0_SLICE)/07_gcell_usage.rpt BAND_CONGESTION_BUILD=$(RELEASE_5_0_SLICE)
	@python3 scripts/band_congestion.py --usage $(RELEASE_5_0_SLICE)/07_gcell_usage.rpt \
	  --def $(RELEASE_5_0_SLICE)/07_global_route.def --lef $(FEC_SLICE_MACRO_LEFS) --limit $(BAND_CONGESTION_LIMIT) \
	  > $(RELEASE_5_0_SLICE)/band_congestion.txt; status=$$?; cat $(RELEASE_5_0_SLICE)/band_congestion.txt; \
	  listed=$$(grep -c '^$(RELEASE_5_0_BAND_ROW) ' signoff/pending); \
	  if [ $$status -eq 0 ] && [ $$listed -ne 0 ]; then echo "FAIL the band meets its target: remove $(RELEASE_5_0_BAND_ROW) from signoff/pending"; exit 1; fi; \
	  if [ $$status -ne 0 ] && ! grep -q '^FAIL north band M6 peak' $(RELEASE_5_0_SLICE)/band_congestion.txt; then exit 1; fi; \
	  if [ $$status -ne 0 ] && [ $$listed -eq 0 ]; then exit 1; fi; \
	  if [ $$status -ne 0 ]; then echo "OPEN north band M6 over its target, listed in signoff/pending as $(RELEASE_5_0_BAND_ROW)"; fi

# The script must fail on a report cut short, on one without M6, and on
# release 4.1's slice, whose north band is over its target.
RELEASE_5_0_BAND_NEGATIVE = $(BUILD)/band_negative_5_0

release-5-0-band-fails: scripts/band_congestion.py
	@$(MAKE) --no-print-directory $(RELEASE_5_0_SLICE)/07_gcell_usage.rpt BAND_CONGESTION_BUILD=$(RELEASE_5_0_SLICE)
	@mkdir -p $(RELEASE_5_0_BAND_NEGATIVE)
	@head -c 2000000 $(RELEASE_5_0_SLICE)/07_gcell_usage.rpt > $(RELEASE_5_0_BAND_NEGATIVE)/truncated.rpt
	@grep -v '^gcell M6 ' $(RELEASE_5_0_SLICE)/07_gcell_usage.rpt > $(RELEASE_5_0_BAND_NEGATIVE)/without_m6.rpt
	@for copy in truncated without_m6; do \
	  python3 scripts/band_congestion.py --usage $(RELEASE_5_0_BAND_NEGATIVE)/$$copy.rpt \
	    --def $(RELEASE_5_0_SLICE)/07_global_route.def --lef $(FEC_SLICE_MACRO_LEFS) \
	    > $(RELEASE_5_0_BAND_NEGATIVE)/$$copy.log 2>&1; status=$$?; \
	  test $$status -eq 2 || { cat $(RELEASE_5_0_BAND_NEGATIVE)/$$copy.log; echo "$$copy: exit $$status, not 2"; exit 1; }; \
	  echo "$$copy: $$(tail -1 $(RELEASE_5_0_BAND_NEGATIVE)/$$copy.log)"; \
	done
	@$(MAKE) --no-print-directory $(BUILD)/fec_slice_4_1/07_gcell_usage.rpt BAND_CONGESTION_BUILD=$(BUILD)/fec_slice_4_1
	@python3 scripts/band_congestion.py --usage $(BUILD)/fec_slice_4_1/07_gcell_usage.rpt \
	  --def $(BUILD)/fec_slice_4_1/07_global_route.def --lef $(FEC_SLICE_MACRO_LEFS) \
	  > $(RELEASE_5_0_BAND_NEGATIVE)/release_4_1.log 2>&1; status=$$?; \
	  test $$status -eq 1 || { cat $(RELEASE_5_0_BAND_NEGATIVE)/release_4_1.log; echo "release 4.1: exit $$status, not 1"; exit 1; }; \
	  echo "release 4.1: $$(tail -1 $(RELEASE_5_0_BAND_NEGATIVE)/release_4_1.log)"

# the block's power at each repair count and idle, against release 4.1's
.PHONY: power-by-r-5-0
power-by-r-5-0:
	$(MAKE) power-by-r POWER_BY_R_BUILD=$(BUILD)/power_by_r/5_0 POWER_BY_R_TOP=$(RELEASE_5_0_TOP) \
	  POWER_BY_R_SLICE=$(RELEASE_5_0_SLICE) POWER_BY_R_PARASITICS=$(RELEASE_5_0_PARASITICS) \
	  POWER_BY_R_SLICE_PARASITICS=$(BUILD)/signoff/fec_slice_5_0/parasitics
