# The project's own checks on release 4.1's layouts, as release 4.0's, on
# its layouts, its sign-off parasitics and its patched RTL, with the
# power-intent checks and the eight-row bench on that RTL.
RELEASE_4_1_CHECKS_BUILD = $(BUILD)/checks_4_1
RELEASE_4_1_SLICE = $(BUILD)/fec_slice_4_1
RELEASE_4_1_TOP = $(BUILD)/irrawaddy_fec_4_1
RELEASE_4_1_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_4_1/parasitics
RELEASE_4_1_SDC_DIR = constraints/irrawaddy_fec
RELEASE_4_1_RTL = $(filter $(ECO_4_1_SOURCES)/rtl/%,$(shell python3 -c "import json; print(' '.join(json.load(open('designs/irrawaddy_fec_4_1.json'))['files']))"))

RELEASE_4_1_SLICE_NETLIST = $(RELEASE_4_1_SLICE)/views/fec_slice.v
RELEASE_4_1_SLICE_SPEF_SS = $(RELEASE_4_1_SLICE)/views/fec_slice_SS.spef
RELEASE_4_1_SLICE_SPEF_TT = $(RELEASE_4_1_SLICE)/views/fec_slice_SS.spef
RELEASE_4_1_SLICE_SPEF_FF = $(RELEASE_4_1_SLICE)/views/fec_slice_FF.spef

.PHONY: release-4-1-own-checks release-4-1-checks release-4-1-routed-latency release-4-1-scan-sim
.PHONY: release-4-1-xprop-sim release-4-1-hold-buffers release-4-1-equivalence release-4-1-top-equivalence
.PHONY: release-4-1-slice-equivalence release-4-1-clock-slew release-4-1-slice-floorplan release-4-1-check-fails
.PHONY: release-4-1-eight-rows
release-4-1-own-checks: release-4-1-checks release-4-1-slice-floorplan release-4-1-routed-latency \
  release-4-1-scan-sim release-4-1-xprop-sim release-4-1-hold-buffers release-4-1-equivalence \
  release-4-1-clock-slew release-4-1-eight-rows power-intent-sim release-4-1-lef-drop-in \
  release-4-1-credit-station metal-spacing-4-1

release-4-1-check-fails: power-intent-check-fails credit-station-reset-proof-fails

release-4-1-eight-rows: eco-4-1-sources
	$(MAKE) eight-rows-sim EIGHT_ROWS_RTL_DIR=$(ECO_4_1_SOURCES)/rtl EIGHT_ROWS_BUILD=$(BUILD)/eight_rows_4_1

# flat timing, port clocks, vt mix, utilization, bus plan and the top's
# floorplan with its spares
# The checks name every file of release 4.1 and run without RELEASE=4.1, so
# that they never start the release's layout flow.
RELEASE_4_1_CHECK_SETTINGS = CHECKS_BUILD=$(RELEASE_4_1_CHECKS_BUILD) CHECKS_SDC_DIR=$(RELEASE_4_1_SDC_DIR) \
  CHECKS_SLICE_VIEWS=$(RELEASE_4_1_SLICE)/views CHECKS_SLICE_DEF=$(RELEASE_4_1_SLICE)/final.def \
  CHECKS_SLICE_FLOORPLAN=$(RELEASE_4_1_SLICE)/02_floorplan.def \
  CHECKS_TOP_DEF=$(RELEASE_4_1_TOP)/final.def CHECKS_TOP_NETLIST=$(RELEASE_4_1_TOP)/final.v \
  CHECKS_TOP_PARASITICS=$(RELEASE_4_1_PARASITICS) CHECKS_TOP_SPARES="$(IRRAWADDY_FEC_2_0_SPARE_CHECK)"

release-4-1-checks:
	$(MAKE) -k checks $(RELEASE_4_1_CHECK_SETTINGS)

# The slice's floorplan and scan targets, spares and the new outline
# included, on its placed layout as the flow checks it; the top's run on its
# routed layout among the checks above.
release-4-1-slice-floorplan: eco-4-1-sources
	$(RELEASE_4_1) $(RELEASE_4_1_SLICE)/05_place.checked

release-4-1-routed-latency: $(ECO_4_1_SOURCES)/patched
	$(MAKE) routed-latency NETLIST_BENCH_BUILD=$(BUILD)/netlist_sim_4_1 \
	  NETLIST_BENCH_RUNS='workload windows repair_tag last_packet' \
	  NETLIST_BENCH_FIGURES_repair_tag=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_last_packet=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_REPORT=$(RELEASE_4_1_CHECKS_BUILD)/routed_latency.txt NETLIST_BENCH_TOP=$(RELEASE_4_1_TOP)/final.v \
	  NETLIST_BENCH_SLICE=$(RELEASE_4_1_SLICE)/final.v \
	  NETLIST_BENCH_PACKAGE=$(ECO_4_1_SOURCES)/rtl/fec_pkg.sv NETLIST_BENCH_TB=$(ECO_4_1_SOURCES)/tb/irrawaddy_fec_tb.sv

release-4-1-scan-sim:
	$(MAKE) scan-sim SCAN_BUILD=$(BUILD)/scan_4_1 SCAN_TOP_NETLIST=$(RELEASE_4_1_TOP)/final.v \
	  SCAN_SLICE_NETLIST=$(RELEASE_4_1_SLICE)/final.v

release-4-1-xprop-sim: $(ECO_4_1_SOURCES)/patched
	$(MAKE) xprop-sim XPROP_BUILD=$(BUILD)/xprop_4_1 XPROP_RTL='$(RELEASE_4_1_RTL)'

release-4-1-hold-buffers: $(RELEASE_4_1_TOP)/final.v scripts/hold_groups.py
	@mkdir -p $(RELEASE_4_1_CHECKS_BUILD)
	python3 scripts/hold_groups.py $(RELEASE_4_1_TOP)/final.v --limit $(HOLD_BUFFER_LIMIT) \
	  --table $(RELEASE_4_1_CHECKS_BUILD)/hold_buffers.tsv

# both routed levels against the eight-row RTL
RELEASE_4_1_EQUIVALENCE = $(BUILD)/equivalence_4_1

release-4-1-equivalence: release-4-1-top-equivalence release-4-1-slice-equivalence

release-4-1-top-equivalence: eco-4-1-sources
	$(MAKE) irrawaddy_fec_eco-equivalence IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(RELEASE_4_1_TOP)/final.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(RELEASE_4_1_EQUIVALENCE)/irrawaddy_fec \
	  IRRAWADDY_FEC_ECO_RTL='$(patsubst rtl/%,$(ECO_4_1_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL) rtl/clock_gate.sv)'

release-4-1-slice-equivalence: eco-4-1-sources
	$(MAKE) fec_slice-equivalence FEC_SLICE_EQUIVALENCE_NETLIST=$(RELEASE_4_1_SLICE)/final.v \
	  FEC_SLICE_EQUIVALENCE_DIR=$(RELEASE_4_1_EQUIVALENCE)/fec_slice FEC_SLICE_PACKAGE=$(ECO_4_1_SOURCES)/rtl/fec_pkg.sv \
	  FEC_SLICE_RTL='$(addprefix $(ECO_4_1_SOURCES)/rtl/,fec_slice.sv sram_2p_64x64.sv clock_gate.sv gf_mul.sv)'

# clock slew at every pin of the flat tree, in both modes at each corner
CLOCK_SLEW_4_1_BUILD = $(RELEASE_4_1_CHECKS_BUILD)/clock_slew

define release_4_1_clock_slew
$(CLOCK_SLEW_4_1_BUILD)/$(1)_$(2).passed: private PNR_THREADS = $(CHECKS_THREADS)
$(CLOCK_SLEW_4_1_BUILD)/$(1)_$(2).passed: $(RELEASE_4_1_TOP)/final.v $(RELEASE_4_1_SLICE_NETLIST) \
  $(RELEASE_4_1_PARASITICS)/$(2).spef $(RELEASE_4_1_SLICE_SPEF_$(2)) $(RELEASE_4_1_SDC_DIR)/$(1).sdc scripts/clock_slew.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "clock slew $(1) $(2) ..."
	@env TOP=irrawaddy_fec SLICE=fec_slice MODE=$(1) CORNER=$(2) LIMIT=$(CLOCK_SLEW_LIMIT_$(2)) \
	  LIBS='$(strip $(CHECKS_LIBS_$(2)))' TOP_NETLIST=$(RELEASE_4_1_TOP)/final.v SLICE_NETLIST=$(RELEASE_4_1_SLICE_NETLIST) \
	  TOP_SPEF=$(RELEASE_4_1_PARASITICS)/$(2).spef SLICE_SPEF=$(RELEASE_4_1_SLICE_SPEF_$(2)) \
	  SDC=$(RELEASE_4_1_SDC_DIR)/$(1).sdc REPORT=$$(@:.passed=.rpt) $(PNR) scripts/clock_slew.tcl > $$(@:.passed=.log) 2>&1 || \
	  { grep '^worst at' $$(@:.passed=.rpt); grep '^FAIL' $$(@:.passed=.log) || tail -20 $$(@:.passed=.log); exit 1; }
	@grep '^worst ' $$(@:.passed=.rpt)
	@touch $$@
endef
$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(eval $(call release_4_1_clock_slew,$(mode),$(corner)))))

release-4-1-clock-slew: $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_4_1_BUILD)/$(mode)_$(corner).passed))

# abstracts of both levels against release 4.0's, pin by pin with direction
# and use, written from each release's sign-off parasitics
.PHONY: release-4-1-lef-drop-in
release-4-1-lef-drop-in: scripts/lef_pins.py
	@mkdir -p $(RELEASE_4_1_CHECKS_BUILD)
	@status=0; \
	for level in fec_slice irrawaddy_fec; do \
	  released=$(BUILD)/$${level}_4_0/views/$$level.lef; new=$(BUILD)/$${level}_4_1/views/$$level.lef; \
	  test -f $$released -a -f $$new || { echo "missing abstract $$released or $$new"; status=1; continue; }; \
	  test ! $$new -ot $(BUILD)/$${level}_4_1/final.def || { echo "$$new is older than its layout"; status=1; continue; }; \
	  python3 scripts/lef_pins.py $$released $$new > $(RELEASE_4_1_CHECKS_BUILD)/lef_drop_in_$$level.txt || status=1; \
	  cat $(RELEASE_4_1_CHECKS_BUILD)/lef_drop_in_$$level.txt; \
	done; \
	exit $$status

# release 4.1's synthesized levels against release 4.0's RTL
# Registers that the new gates load in fewer cycles differ cycle by cycle
# from release 4.0's, so the proof is expected to end on them; the report
# lists what it proved and what not, and make does not stop on it.
RELEASE_4_1_AGAINST_4_0 = $(BUILD)/equivalence_4_1/against_4_0

.PHONY: release-4-1-against-4-0
release-4-1-against-4-0: eco-4-0-sources eco-4-1-sources
	-$(MAKE) fec_slice-equivalence FEC_SLICE_EQUIVALENCE_NETLIST=$(RELEASE_4_1_SLICE)/01_synth.v \
	  FEC_SLICE_EQUIVALENCE_DIR=$(RELEASE_4_1_AGAINST_4_0)/fec_slice FEC_SLICE_PACKAGE=$(ECO_4_0_SOURCES)/rtl/fec_pkg.sv
	-$(MAKE) irrawaddy_fec_eco-equivalence IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(RELEASE_4_1_TOP)/01_synth.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(RELEASE_4_1_AGAINST_4_0)/irrawaddy_fec \
	  IRRAWADDY_FEC_ECO_RTL='$(patsubst rtl/%,$(ECO_4_0_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL))'

# the survivor of the top's mutant draw, the credit stations' reset removed,
# proved equal at the ports under the reset rule on release 4.1's RTL
.PHONY: release-4-1-credit-station
release-4-1-credit-station:
	$(MAKE) credit-station-reset-proof CREDIT_STATION_RTL=$(ECO_4_1_SOURCES)/rtl CREDIT_STATION_SOURCES=eco-4-1-sources \
	  CREDIT_STATION_BUILD=$(BUILD)/credit_station_proof/release_4_1
