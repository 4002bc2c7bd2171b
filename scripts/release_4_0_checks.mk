# The project's own checks on release 4.0's layouts: the 1.0 GHz targets,
# pointed at both eight-row layouts, the top's parasitics from its own
# sign-off run, and the RTL, bench and model patched to eight rows.
RELEASE_4_0_CHECKS_BUILD = $(BUILD)/checks_4_0
RELEASE_4_0_SLICE = $(BUILD)/fec_slice_4_0
RELEASE_4_0_TOP = $(BUILD)/irrawaddy_fec_4_0
RELEASE_4_0_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_4_0/parasitics
RELEASE_4_0_SDC_DIR = constraints/irrawaddy_fec
RELEASE_4_0_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/irrawaddy_fec_4_0.json'))['files']))")

RELEASE_4_0_SLICE_NETLIST = $(RELEASE_4_0_SLICE)/views/fec_slice.v
RELEASE_4_0_SLICE_SPEF_SS = $(RELEASE_4_0_SLICE)/views/fec_slice_SS.spef
RELEASE_4_0_SLICE_SPEF_TT = $(RELEASE_4_0_SLICE)/views/fec_slice_SS.spef
RELEASE_4_0_SLICE_SPEF_FF = $(RELEASE_4_0_SLICE)/views/fec_slice_FF.spef

.PHONY: release-4-0-own-checks release-4-0-checks release-4-0-routed-latency release-4-0-scan-sim
.PHONY: release-4-0-xprop-sim release-4-0-hold-buffers release-4-0-equivalence release-4-0-top-equivalence
.PHONY: release-4-0-slice-equivalence release-4-0-clock-slew release-4-0-slice-floorplan release-4-0-check-fails
release-4-0-own-checks: release-4-0-checks release-4-0-slice-floorplan release-4-0-routed-latency \
  release-4-0-scan-sim release-4-0-xprop-sim release-4-0-hold-buffers release-4-0-equivalence \
  release-4-0-clock-slew eight-rows-sim metal-spacing-4-0

release-4-0-check-fails: eight-rows-check-fails

# flat timing, port clocks, vt mix, utilization, bus plan and the top's
# floorplan with its spares
# The checks name every file of release 4.0 and run without RELEASE=4.0, so
# that they never start the release's layout flow.
RELEASE_4_0_CHECK_SETTINGS = CHECKS_BUILD=$(RELEASE_4_0_CHECKS_BUILD) CHECKS_SDC_DIR=$(RELEASE_4_0_SDC_DIR) \
  CHECKS_SLICE_VIEWS=$(RELEASE_4_0_SLICE)/views CHECKS_SLICE_DEF=$(RELEASE_4_0_SLICE)/final.def \
  CHECKS_SLICE_FLOORPLAN=$(RELEASE_4_0_SLICE)/02_floorplan.def \
  CHECKS_TOP_DEF=$(RELEASE_4_0_TOP)/final.def CHECKS_TOP_NETLIST=$(RELEASE_4_0_TOP)/final.v \
  CHECKS_TOP_PARASITICS=$(RELEASE_4_0_PARASITICS) CHECKS_TOP_SPARES="$(IRRAWADDY_FEC_2_0_SPARE_CHECK)"

release-4-0-checks:
	$(MAKE) -k checks $(RELEASE_4_0_CHECK_SETTINGS)

# The slice's floorplan and scan targets, spares and the new outline
# included, on its placed layout as the flow checks it; the top's run on its
# routed layout among the checks above.
release-4-0-slice-floorplan: eco-4-0-sources
	$(RELEASE_4_0) $(RELEASE_4_0_SLICE)/05_place.checked

release-4-0-routed-latency: $(ECO_4_0_SOURCES)/patched
	$(MAKE) routed-latency NETLIST_BENCH_BUILD=$(BUILD)/netlist_sim_4_0 \
	  NETLIST_BENCH_RUNS='workload windows repair_tag last_packet' \
	  NETLIST_BENCH_FIGURES_repair_tag=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_last_packet=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_REPORT=$(RELEASE_4_0_CHECKS_BUILD)/routed_latency.txt NETLIST_BENCH_TOP=$(RELEASE_4_0_TOP)/final.v \
	  NETLIST_BENCH_SLICE=$(RELEASE_4_0_SLICE)/final.v \
	  NETLIST_BENCH_PACKAGE=$(ECO_4_0_SOURCES)/rtl/fec_pkg.sv NETLIST_BENCH_TB=$(ECO_4_0_SOURCES)/tb/irrawaddy_fec_tb.sv

release-4-0-scan-sim:
	$(MAKE) scan-sim SCAN_BUILD=$(BUILD)/scan_4_0 SCAN_TOP_NETLIST=$(RELEASE_4_0_TOP)/final.v \
	  SCAN_SLICE_NETLIST=$(RELEASE_4_0_SLICE)/final.v

release-4-0-xprop-sim: $(ECO_4_0_SOURCES)/patched
	$(MAKE) xprop-sim XPROP_BUILD=$(BUILD)/xprop_4_0 XPROP_RTL='$(RELEASE_4_0_RTL)'

release-4-0-hold-buffers: $(RELEASE_4_0_TOP)/final.v scripts/hold_groups.py
	@mkdir -p $(RELEASE_4_0_CHECKS_BUILD)
	python3 scripts/hold_groups.py $(RELEASE_4_0_TOP)/final.v --limit $(HOLD_BUFFER_LIMIT) \
	  --table $(RELEASE_4_0_CHECKS_BUILD)/hold_buffers.tsv

# both routed levels against the eight-row RTL
RELEASE_4_0_EQUIVALENCE = $(BUILD)/equivalence_4_0

release-4-0-equivalence: release-4-0-top-equivalence release-4-0-slice-equivalence

release-4-0-top-equivalence: eco-4-0-sources
	$(MAKE) irrawaddy_fec_eco-equivalence IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(RELEASE_4_0_TOP)/final.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(RELEASE_4_0_EQUIVALENCE)/irrawaddy_fec \
	  IRRAWADDY_FEC_ECO_RTL='$(patsubst rtl/%,$(ECO_4_0_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL))'

release-4-0-slice-equivalence: eco-4-0-sources
	$(MAKE) fec_slice-equivalence FEC_SLICE_EQUIVALENCE_NETLIST=$(RELEASE_4_0_SLICE)/final.v \
	  FEC_SLICE_EQUIVALENCE_DIR=$(RELEASE_4_0_EQUIVALENCE)/fec_slice FEC_SLICE_PACKAGE=$(ECO_4_0_SOURCES)/rtl/fec_pkg.sv

# clock slew at every pin of the flat tree, in both modes at each corner
CLOCK_SLEW_4_0_BUILD = $(RELEASE_4_0_CHECKS_BUILD)/clock_slew

define release_4_0_clock_slew
$(CLOCK_SLEW_4_0_BUILD)/$(1)_$(2).passed: private PNR_THREADS = $(CHECKS_THREADS)
$(CLOCK_SLEW_4_0_BUILD)/$(1)_$(2).passed: $(RELEASE_4_0_TOP)/final.v $(RELEASE_4_0_SLICE_NETLIST) \
  $(RELEASE_4_0_PARASITICS)/$(2).spef $(RELEASE_4_0_SLICE_SPEF_$(2)) $(RELEASE_4_0_SDC_DIR)/$(1).sdc scripts/clock_slew.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "clock slew $(1) $(2) ..."
	@env TOP=irrawaddy_fec SLICE=fec_slice MODE=$(1) CORNER=$(2) LIMIT=$(CLOCK_SLEW_LIMIT_$(2)) \
	  LIBS='$(strip $(CHECKS_LIBS_$(2)))' TOP_NETLIST=$(RELEASE_4_0_TOP)/final.v SLICE_NETLIST=$(RELEASE_4_0_SLICE_NETLIST) \
	  TOP_SPEF=$(RELEASE_4_0_PARASITICS)/$(2).spef SLICE_SPEF=$(RELEASE_4_0_SLICE_SPEF_$(2)) \
	  SDC=$(RELEASE_4_0_SDC_DIR)/$(1).sdc REPORT=$$(@:.passed=.rpt) $(PNR) scripts/clock_slew.tcl > $$(@:.passed=.log) 2>&1 || \
	  { grep '^worst at' $$(@:.passed=.rpt); grep '^FAIL' $$(@:.passed=.log) || tail -20 $$(@:.passed=.log); exit 1; }
	@grep '^worst ' $$(@:.passed=.rpt)
	@touch $$@
endef
$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(eval $(call release_4_0_clock_slew,$(mode),$(corner)))))

release-4-0-clock-slew: $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_4_0_BUILD)/$(mode)_$(corner).passed))
