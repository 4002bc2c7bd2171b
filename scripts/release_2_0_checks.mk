# The project's own checks on release 2.0's layouts: the same targets as for
# release 1.0, pointed at both new layouts, the top's parasitics from its own
# sign-off run, and release 1.1's patched bench and RTL.
RELEASE_2_0_CHECKS_BUILD = $(BUILD)/checks_2_0
RELEASE_2_0_SLICE = $(BUILD)/fec_slice_2_0
RELEASE_2_0_TOP = $(BUILD)/irrawaddy_fec_2_0/final
RELEASE_2_0_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_2_0/parasitics

.PHONY: release-2-0-checks release-2-0-routed-latency release-2-0-scan-sim release-2-0-xprop-sim
.PHONY: release-2-0-hold-buffers release-2-0-own-checks
release-2-0-own-checks: release-2-0-checks release-2-0-routed-latency release-2-0-scan-sim release-2-0-xprop-sim \
  release-2-0-hold-buffers irrawaddy_fec_2_0-equivalence metal-spacing-2-0

# The top's floorplan check also holds the spares on the routed top.
release-2-0-checks:
	$(RELEASE_2_0) -k checks CHECKS_BUILD=$(RELEASE_2_0_CHECKS_BUILD) CHECKS_TOP_PARASITICS=$(RELEASE_2_0_PARASITICS) \
	  CHECKS_TOP_SPARES="$(IRRAWADDY_FEC_2_0_SPARE_CHECK)"

release-2-0-routed-latency: $(ECO_SOURCES)/patched
	$(MAKE) routed-latency NETLIST_BENCH_BUILD=$(BUILD)/netlist_sim_2_0 \
	  NETLIST_BENCH_RUNS='workload windows repair_tag' \
	  NETLIST_BENCH_FIGURES_repair_tag=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_REPORT=$(RELEASE_2_0_CHECKS_BUILD)/routed_latency.txt NETLIST_BENCH_TOP=$(RELEASE_2_0_TOP).v \
	  NETLIST_BENCH_SLICE=$(RELEASE_2_0_SLICE)/final.v \
	  NETLIST_BENCH_PACKAGE=$(ECO_SOURCES)/rtl/fec_pkg.sv NETLIST_BENCH_TB=$(ECO_SOURCES)/tb/irrawaddy_fec_tb.sv

release-2-0-scan-sim:
	$(MAKE) scan-sim SCAN_BUILD=$(BUILD)/scan_2_0 SCAN_TOP_NETLIST=$(RELEASE_2_0_TOP).v \
	  SCAN_SLICE_NETLIST=$(RELEASE_2_0_SLICE)/final.v

release-2-0-xprop-sim: $(ECO_SOURCES)/patched
	$(MAKE) xprop-sim XPROP_BUILD=$(BUILD)/xprop_2_0 XPROP_RTL='$(ECO_RTL)'

# hold buffers of the routed top by the group of paths that they delay
release-2-0-hold-buffers: $(RELEASE_2_0_TOP).v scripts/hold_groups.py
	@mkdir -p $(RELEASE_2_0_CHECKS_BUILD)
	python3 scripts/hold_groups.py $(RELEASE_2_0_TOP).v --limit $(HOLD_BUFFER_LIMIT) \
	  --table $(RELEASE_2_0_CHECKS_BUILD)/hold_buffers.tsv
