# The project's own checks on the ECO's layout: the same targets as for
# release 1.0, pointed at the patched top, its parasitics from its own
# sign-off run, the patched bench and the patched RTL. The slice is release
# 1.0's throughout.
ECO_CHECKS_BUILD = $(BUILD)/checks_eco
ECO_TOP = $(IRRAWADDY_FEC_ECO_BUILD)/final
ECO_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_eco/parasitics
ECO_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/irrawaddy_fec_eco.json'))['files']))")

.PHONY: eco-checks eco-routed-latency eco-scan-sim eco-xprop-sim eco-own-checks
eco-own-checks: eco-checks eco-routed-latency eco-scan-sim eco-xprop-sim irrawaddy_fec_eco-equivalence \
  metal-spacing-1-1

eco-checks:
	$(MAKE) -k checks CHECKS_BUILD=$(ECO_CHECKS_BUILD) CHECKS_TOP_DEF=$(ECO_TOP).def \
	  CHECKS_TOP_NETLIST=$(ECO_TOP).v CHECKS_TOP_PARASITICS=$(ECO_PARASITICS)

# The routed netlist also runs the bench's repair_tag run, which checks the
# new fields on the east pins.
eco-routed-latency: $(ECO_SOURCES)/patched
	$(MAKE) routed-latency NETLIST_BENCH_BUILD=$(BUILD)/netlist_sim_eco \
	  NETLIST_BENCH_RUNS='workload windows repair_tag' \
	  NETLIST_BENCH_FIGURES_repair_tag=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_REPORT=$(ECO_CHECKS_BUILD)/routed_latency.txt NETLIST_BENCH_TOP=$(ECO_TOP).v \
	  NETLIST_BENCH_PACKAGE=$(ECO_SOURCES)/rtl/fec_pkg.sv NETLIST_BENCH_TB=$(ECO_SOURCES)/tb/irrawaddy_fec_tb.sv

eco-scan-sim:
	$(MAKE) scan-sim SCAN_BUILD=$(BUILD)/scan_eco SCAN_TOP_NETLIST=$(ECO_TOP).v

eco-xprop-sim: $(ECO_SOURCES)/patched
	$(MAKE) xprop-sim XPROP_BUILD=$(BUILD)/xprop_eco XPROP_RTL='$(ECO_RTL)'
