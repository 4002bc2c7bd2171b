# The project's own checks on release 3.0's layouts: release 2.1's targets,
# pointed at both new layouts, the grade's constraints, the top's parasitics
# from its own sign-off run, and release 2.1's patched bench and RTL.
RELEASE_3_0_CHECKS_BUILD = $(BUILD)/checks_3_0
RELEASE_3_0_SLICE = $(BUILD)/fec_slice_3_0
RELEASE_3_0_TOP = $(BUILD)/irrawaddy_fec_3_0
RELEASE_3_0_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_3_0/parasitics
RELEASE_3_0_SDC_DIR = constraints/irrawaddy_fec_3_0
RELEASE_3_0_PERIOD_NS = 0.909

# ASAP7 has one set of RC rules, so the slice's typical parasitics are its SS extraction.
RELEASE_3_0_SLICE_NETLIST = $(RELEASE_3_0_SLICE)/views/fec_slice.v
RELEASE_3_0_SLICE_SPEF_SS = $(RELEASE_3_0_SLICE)/views/fec_slice_SS.spef
RELEASE_3_0_SLICE_SPEF_TT = $(RELEASE_3_0_SLICE)/views/fec_slice_SS.spef
RELEASE_3_0_SLICE_SPEF_FF = $(RELEASE_3_0_SLICE)/views/fec_slice_FF.spef

.PHONY: release-3-0-own-checks release-3-0-checks release-3-0-routed-latency release-3-0-scan-sim
.PHONY: release-3-0-xprop-sim release-3-0-hold-buffers release-3-0-equivalence release-3-0-top-equivalence
.PHONY: release-3-0-slice-equivalence release-3-0-flat-hold-early release-3-0-clock-slew
.PHONY: lef-drop-in lef-drop-in-check-fails flat-hold-early-check-fails clock-slew-check-fails
.PHONY: slice-equivalence-check-fails
release-3-0-own-checks: release-3-0-checks release-3-0-routed-latency release-3-0-scan-sim release-3-0-xprop-sim \
  release-3-0-hold-buffers release-3-0-equivalence lef-drop-in release-3-0-clock-slew metal-spacing-3-0

# The run with the neighbours' port registers 50 ps early is a probe beside
# the checks: the minimum input budget of 0 ps does not cover it (Plan,
# Release 3.0).
.PHONY: release-3-0-check-fails
release-3-0-check-fails: lef-drop-in-check-fails clock-slew-check-fails flat-hold-early-check-fails \
  slice-equivalence-check-fails

# flat timing, port clocks, vt mix, utilization, bus plan and the top's
# floorplan with its spares
# The checks name every file of release 3.0 and run without RELEASE=3.0, so
# that they never start the release's layout flow.
RELEASE_3_0_CHECK_SETTINGS = CHECKS_BUILD=$(RELEASE_3_0_CHECKS_BUILD) CHECKS_SDC_DIR=$(RELEASE_3_0_SDC_DIR) \
  CHECKS_SLICE_VIEWS=$(RELEASE_3_0_SLICE)/views CHECKS_SLICE_DEF=$(RELEASE_3_0_SLICE)/final.def \
  CHECKS_SLICE_FLOORPLAN=$(RELEASE_3_0_SLICE)/02_floorplan.def \
  CHECKS_TOP_DEF=$(RELEASE_3_0_TOP)/final.def CHECKS_TOP_NETLIST=$(RELEASE_3_0_TOP)/final.v \
  CHECKS_TOP_PARASITICS=$(RELEASE_3_0_PARASITICS) CHECKS_TOP_SPARES="$(IRRAWADDY_FEC_2_0_SPARE_CHECK)"

release-3-0-checks:
	$(MAKE) -k checks $(RELEASE_3_0_CHECK_SETTINGS)

# The bench's clock runs at the grade's period. Its rate figure counts 512
# bits a cycle, so 512 Gbit/s there is 563 Gbit/s at this grade.
release-3-0-routed-latency: $(ECO_2_1_SOURCES)/patched
	$(MAKE) routed-latency NETLIST_BENCH_BUILD=$(BUILD)/netlist_sim_3_0 \
	  NETLIST_BENCH_RUNS='workload windows repair_tag last_packet' \
	  NETLIST_BENCH_FIGURES_repair_tag=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_FIGURES_last_packet=passthrough_cycles,repair_start_cycles,drain_gap_cycles \
	  NETLIST_BENCH_PLUSARGS=+period_ns=$(RELEASE_3_0_PERIOD_NS) \
	  NETLIST_BENCH_REPORT=$(RELEASE_3_0_CHECKS_BUILD)/routed_latency.txt NETLIST_BENCH_TOP=$(RELEASE_3_0_TOP)/final.v \
	  NETLIST_BENCH_SLICE=$(RELEASE_3_0_SLICE)/final.v \
	  NETLIST_BENCH_PACKAGE=$(ECO_2_1_SOURCES)/rtl/fec_pkg.sv NETLIST_BENCH_TB=$(ECO_2_1_SOURCES)/tb/irrawaddy_fec_tb.sv

release-3-0-scan-sim:
	$(MAKE) scan-sim SCAN_BUILD=$(BUILD)/scan_3_0 SCAN_TOP_NETLIST=$(RELEASE_3_0_TOP)/final.v \
	  SCAN_SLICE_NETLIST=$(RELEASE_3_0_SLICE)/final.v

release-3-0-xprop-sim: $(ECO_2_1_SOURCES)/patched
	$(MAKE) xprop-sim XPROP_BUILD=$(BUILD)/xprop_3_0 XPROP_RTL='$(ECO_2_1_RTL)'

# hold buffers of the routed top by the group of paths that they delay
release-3-0-hold-buffers: $(RELEASE_3_0_TOP)/final.v scripts/hold_groups.py
	@mkdir -p $(RELEASE_3_0_CHECKS_BUILD)
	python3 scripts/hold_groups.py $(RELEASE_3_0_TOP)/final.v --limit $(HOLD_BUFFER_LIMIT) \
	  --table $(RELEASE_3_0_CHECKS_BUILD)/hold_buffers.tsv

# both routed levels against their RTL
# The top is proved with the slices as boxes against release 2.1's patched
# RTL. The routed slice, with its clock tree, repair buffers and spares, is
# proved whole against the slice RTL.
RELEASE_3_0_EQUIVALENCE = $(BUILD)/equivalence_3_0

release-3-0-equivalence: release-3-0-top-equivalence release-3-0-slice-equivalence

release-3-0-top-equivalence: eco-2-1-sources
	$(MAKE) irrawaddy_fec_eco-equivalence IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST=$(RELEASE_3_0_TOP)/final.v \
	  IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR=$(RELEASE_3_0_EQUIVALENCE)/irrawaddy_fec \
	  IRRAWADDY_FEC_ECO_RTL='$(patsubst rtl/%,$(ECO_2_1_SOURCES)/rtl/%,$(IRRAWADDY_FEC_RTL))'

release-3-0-slice-equivalence:
	$(MAKE) fec_slice-equivalence FEC_SLICE_EQUIVALENCE_NETLIST=$(RELEASE_3_0_SLICE)/final.v \
	  FEC_SLICE_EQUIVALENCE_DIR=$(RELEASE_3_0_EQUIVALENCE)/fec_slice

# The slice's proof must end in a difference on a copy of the routed netlist
# with its first XOR gate made an XNOR gate.
SLICE_EQUIVALENCE_NEGATIVE = $(RELEASE_3_0_EQUIVALENCE)/fec_slice_negative

slice-equivalence-check-fails: $(RELEASE_3_0_SLICE)/final.v
	@mkdir -p $(SLICE_EQUIVALENCE_NEGATIVE)
	sed -E '0,/^( *)XOR2x2_ASAP7_75t_R /s//\1XNOR2x2_ASAP7_75t_R /' $< > $(SLICE_EQUIVALENCE_NEGATIVE)/final.v
	@cmp -s $< $(SLICE_EQUIVALENCE_NEGATIVE)/final.v && { echo "the copy was not changed"; exit 1; } || true
	@if $(MAKE) --no-print-directory fec_slice-equivalence FEC_SLICE_EQUIVALENCE_NETLIST=$(SLICE_EQUIVALENCE_NEGATIVE)/final.v \
	  FEC_SLICE_EQUIVALENCE_DIR=$(SLICE_EQUIVALENCE_NEGATIVE)/proof > $(SLICE_EQUIVALENCE_NEGATIVE)/proof.log 2>&1; then \
	  echo "the proof passed on the changed copy"; exit 1; fi
	@grep -E '^equivalence [0-9]+ s, exit [1-9]' $(SLICE_EQUIVALENCE_NEGATIVE)/proof.log || \
	  { tail -20 $(SLICE_EQUIVALENCE_NEGATIVE)/proof.log; echo "the proof did not run to an answer"; exit 1; }

# abstracts of both levels against release 2.0's, which chip integration has
# The top's abstract is written by make RELEASE=3.0 irrawaddy_fec-abstract
# from the parasitics of its sign-off run. An abstract older than its
# layout's final DEF is taken as stale.
LEF_DROP_IN_SLICE = $(BUILD)/fec_slice_2_0/views/fec_slice.lef $(RELEASE_3_0_SLICE)/views/fec_slice.lef
LEF_DROP_IN_TOP = $(BUILD)/irrawaddy_fec_2_0/views/irrawaddy_fec.lef $(RELEASE_3_0_TOP)/views/irrawaddy_fec.lef

# Arguments: level, released abstract, new abstract, final DEF of the new layout.
define lef_drop_in
	@test -f $(3) || { echo "missing abstract $(3)"; exit 1; }
	@test ! $(3) -ot $(4) || { echo "$(3) is older than $(4)"; exit 1; }
	@python3 scripts/lef_pins.py $(2) $(3) > $(RELEASE_3_0_CHECKS_BUILD)/lef_drop_in_$(1).txt; \
	status=$$?; cat $(RELEASE_3_0_CHECKS_BUILD)/lef_drop_in_$(1).txt; exit $$status
endef

# Release 2.0's top abstract is written from the parasitics of its sign-off
# run, which make signoff runs before release 3.0's checks.
ifneq ($(RELEASE),2.0)
$(word 1,$(LEF_DROP_IN_TOP)):
	$(RELEASE_2_0) irrawaddy_fec-abstract
endif

lef-drop-in: scripts/lef_pins.py $(word 1,$(LEF_DROP_IN_SLICE)) $(word 1,$(LEF_DROP_IN_TOP))
	@mkdir -p $(RELEASE_3_0_CHECKS_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory lef-drop-in-fec_slice || status=1; \
	$(MAKE) --no-print-directory lef-drop-in-irrawaddy_fec || status=1; \
	exit $$status

.PHONY: lef-drop-in-fec_slice lef-drop-in-irrawaddy_fec
lef-drop-in-fec_slice:
	$(call lef_drop_in,fec_slice,$(word 1,$(LEF_DROP_IN_SLICE)),$(word 2,$(LEF_DROP_IN_SLICE)),$(RELEASE_3_0_SLICE)/final.def)

lef-drop-in-irrawaddy_fec:
	$(call lef_drop_in,irrawaddy_fec,$(word 1,$(LEF_DROP_IN_TOP)),$(word 2,$(LEF_DROP_IN_TOP)),$(RELEASE_3_0_TOP)/final.def)

# doctored copies of release 2.0's abstracts
# Each copy changes one item: a pin moved by one M4 track (48 nm), a pin
# renamed, a pin dropped, the width grown by one site (54 nm), or an input
# made an output.
LEF_DROP_IN_NEGATIVE = $(RELEASE_3_0_CHECKS_BUILD)/lef_negative
LEF_DROP_IN_TRACK = 0.048
LEF_DROP_IN_SITE = 0.054
LEF_DROP_IN_PIN_fec_slice = in_ctrl[0]
LEF_DROP_IN_PIN_irrawaddy_fec = mb_data[0]

LEF_DROP_IN_EDIT = import re, sys; text = open(sys.argv[1]).read(); pin = sys.argv[3]; \
  block = re.search(r"^\s*PIN " + re.escape(pin) + r"\n.*?^\s*END " + re.escape(pin) + r"\n", text, re.M | re.S); \
  assert block, pin; head, body, tail = text[:block.start()], block.group(0), text[block.end():]
LEF_DROP_IN_WRITE = open(sys.argv[2], "w").write(head + body + tail)

# Arguments: level, released abstract.
define lef_drop_in_copies
	@mkdir -p $(LEF_DROP_IN_NEGATIVE)
	python3 -c '$(LEF_DROP_IN_EDIT); body = re.sub(r"(RECT +\S+ )(\S+)( +\S+ )(\S+)", \
	  lambda rect: rect[1] + f"{float(rect[2]) + $(LEF_DROP_IN_TRACK):.4f}" + rect[3] + f"{float(rect[4]) + $(LEF_DROP_IN_TRACK):.4f}", \
	  body); $(LEF_DROP_IN_WRITE)' $(2) $(LEF_DROP_IN_NEGATIVE)/$(1)_moved.lef '$(LEF_DROP_IN_PIN_$(1))'
	python3 -c '$(LEF_DROP_IN_EDIT); body = body.replace(pin, "renamed_" + pin); $(LEF_DROP_IN_WRITE)' \
	  $(2) $(LEF_DROP_IN_NEGATIVE)/$(1)_renamed.lef '$(LEF_DROP_IN_PIN_$(1))'
	python3 -c '$(LEF_DROP_IN_EDIT); body = ""; $(LEF_DROP_IN_WRITE)' \
	  $(2) $(LEF_DROP_IN_NEGATIVE)/$(1)_dropped.lef '$(LEF_DROP_IN_PIN_$(1))'
	python3 -c '$(LEF_DROP_IN_EDIT); head = re.sub(r"SIZE (\S+)", \
	  lambda size: f"SIZE {float(size[1]) + $(LEF_DROP_IN_SITE):.3f}", head, count=1); $(LEF_DROP_IN_WRITE)' \
	  $(2) $(LEF_DROP_IN_NEGATIVE)/$(1)_size.lef '$(LEF_DROP_IN_PIN_$(1))'
endef

# Arguments: released abstract, copy, number of differences, start of a line that must be among them.
define lef_drop_in_must_fail
	@if python3 scripts/lef_pins.py $(1) $(LEF_DROP_IN_NEGATIVE)/$(2).lef > $(LEF_DROP_IN_NEGATIVE)/$(2).txt; then \
	  echo "$(2): the comparison passed"; exit 1; fi
	@grep -F 'FAIL $(4)' $(LEF_DROP_IN_NEGATIVE)/$(2).txt || \
	  { cat $(LEF_DROP_IN_NEGATIVE)/$(2).txt; echo "$(2): the comparison failed, but not on $(4)"; exit 1; }
	@grep -xF 'FAIL $(3) differences from $(1)' $(LEF_DROP_IN_NEGATIVE)/$(2).txt > /dev/null || \
	  { cat $(LEF_DROP_IN_NEGATIVE)/$(2).txt; echo "$(2): $(3) differences expected"; exit 1; }
endef

lef-drop-in-check-fails: scripts/lef_pins.py $(word 1,$(LEF_DROP_IN_SLICE)) $(word 1,$(LEF_DROP_IN_TOP))
	$(call lef_drop_in_copies,fec_slice,$(word 1,$(LEF_DROP_IN_SLICE)))
	python3 scripts/lef_pins.py $(word 1,$(LEF_DROP_IN_SLICE)) $(word 1,$(LEF_DROP_IN_SLICE))
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_SLICE)),fec_slice_moved,1,pin in_ctrl[0] differs)
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_SLICE)),fec_slice_renamed,2,pin in_ctrl[0] differs)
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_SLICE)),fec_slice_renamed,2,pin renamed_in_ctrl[0] differs)
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_SLICE)),fec_slice_dropped,1,pin in_ctrl[0] differs)
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_SLICE)),fec_slice_size,1,size)
	python3 -c '$(LEF_DROP_IN_EDIT); body = body.replace("DIRECTION INPUT", "DIRECTION OUTPUT"); $(LEF_DROP_IN_WRITE)' \
	  $(word 1,$(LEF_DROP_IN_SLICE)) $(LEF_DROP_IN_NEGATIVE)/fec_slice_direction.lef '$(LEF_DROP_IN_PIN_fec_slice)'
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_SLICE)),fec_slice_direction,1,pin in_ctrl[0] differs)

	$(call lef_drop_in_copies,irrawaddy_fec,$(word 1,$(LEF_DROP_IN_TOP)))
	python3 scripts/lef_pins.py $(word 1,$(LEF_DROP_IN_TOP)) $(word 1,$(LEF_DROP_IN_TOP))
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_TOP)),irrawaddy_fec_moved,1,pin mb_data[0] differs)
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_TOP)),irrawaddy_fec_renamed,2,pin mb_data[0] differs)
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_TOP)),irrawaddy_fec_renamed,2,pin renamed_mb_data[0] differs)
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_TOP)),irrawaddy_fec_dropped,1,pin mb_data[0] differs)
	$(call lef_drop_in_must_fail,$(word 1,$(LEF_DROP_IN_TOP)),irrawaddy_fec_size,1,size)

# flat hold with the neighbours' port registers 50 ps early
# The run reads a second SDC after mode func's, at FF. Its net slack is set
# against that of the plain run on the same layout, and every neighbour input
# must have lost exactly 50 ps, so that the check fails where the second SDC
# is not in force.
HOLD_EARLY_SDC = tests/cases/neighbour_registers_early.sdc
HOLD_EARLY_BUILD = $(RELEASE_3_0_CHECKS_BUILD)/hold_early
HOLD_EARLY_NS = 0.050
HOLD_EARLY_PORTS = ^(mb_valid|mb_data|mb_desc|lr_valid|lr_data|tx_credit)([[]|$$)

# Arguments: extra SDC, folder.
define hold_early_run
	@mkdir -p $(2)
	@rm -f $(2)/func_FF.tsv $(2)/ports.txt
	@echo "flat hold with $(1) ..."
	@start=$$(date +%s); \
	env TOP=irrawaddy_fec SLICE=fec_slice MODE=func CORNER=FF LIBS='$(strip $(CHECKS_LIBS_FF))' \
	  TOP_NETLIST=$(RELEASE_3_0_TOP)/final.v SLICE_NETLIST=$(RELEASE_3_0_SLICE_NETLIST) \
	  SLICE_LEF=$(RELEASE_3_0_SLICE)/views/fec_slice.lef TOP_SPEF=$(RELEASE_3_0_PARASITICS)/FF.spef \
	  SLICE_SPEF=$(RELEASE_3_0_SLICE_SPEF_FF) SDC=$(RELEASE_3_0_SDC_DIR)/func.sdc EXTRA_SDC=$(1) \
	  PHYSICAL_CELLS='$(CHECKS_PHYSICAL_CELLS)' CLOCKS=propagated REPORT=$(2)/func_FF.rpt NET_SLACK=$(2)/func_FF.tsv.new \
	  $(PNR) scripts/flat_timing.tcl > $(2)/func_FF.log 2>&1; status=$$?; \
	echo $$status > $(2)/func_FF.status; \
	echo "flat hold $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ ! -s $(2)/func_FF.tsv.new ]; then tail -20 $(2)/func_FF.log; exit 1; fi
	@mv $(2)/func_FF.tsv.new $(2)/func_FF.tsv
	@awk -F '\t' -v early=$(HOLD_EARLY_NS) -v pattern='$(HOLD_EARLY_PORTS)' ' \
	  FNR == 1 { next } \
	  NR == FNR { before[$$1] = $$3; next } \
	  $$1 !~ pattern || $$3 == "-" || before[$$1] == "-" { next } \
	  { port = $$1; sub(/\[.*/, "", port); \
	    if (!(port in nets)) { order[++ports] = port; low[port] = before[$$1]; high[port] = $$3 } \
	    nets[port]++; \
	    if (before[$$1] < low[port]) low[port] = before[$$1]; \
	    if ($$3 < high[port]) high[port] = $$3; \
	    gap = before[$$1] - $$3 - early; \
	    if (gap > 0.0015 || gap < -0.0015) { \
	      if (++moved <= 5) printf "FAIL %s: hold slack %.3f ns, %.3f ns without the early registers\n", $$1, $$3, before[$$1] } } \
	  END { printf "%-10s %6s %14s %14s\n", "port", "nets", "hold_ns", "early_hold_ns"; \
	    for (i = 1; i <= ports; i++) printf "%-10s %6d %14.3f %14.3f\n", order[i], nets[order[i]], low[order[i]], high[order[i]]; \
	    if (!ports) { print "FAIL no neighbour input timed"; exit 1 } \
	    if (moved) { printf "FAIL %d inputs did not move by %s ns\n", moved, early; exit 1 } }' \
	  $(RELEASE_3_0_CHECKS_BUILD)/flat/func_FF.tsv $(2)/func_FF.tsv > $(2)/ports.txt; \
	status=$$?; cat $(2)/ports.txt; exit $$status
	@sed -n '/^hold  worst slack [-0-9]/,/^$$/p' $(2)/func_FF.rpt
	@if [ "$$(cat $(2)/func_FF.status)" != 0 ]; then grep -h '^FAIL' $(2)/func_FF.log; exit 1; fi
endef

release-3-0-flat-hold-early: $(HOLD_EARLY_SDC) scripts/flat_timing.tcl
	$(MAKE) $(RELEASE_3_0_CHECKS_BUILD)/flat/func_FF.tsv $(RELEASE_3_0_CHECK_SETTINGS)
	$(call hold_early_run,$(HOLD_EARLY_SDC),$(HOLD_EARLY_BUILD))

# The same run must fail with a copy of the second SDC that leaves the
# registers where they were.
flat-hold-early-check-fails: $(HOLD_EARLY_SDC) scripts/flat_timing.tcl
	$(MAKE) $(RELEASE_3_0_CHECKS_BUILD)/flat/func_FF.tsv $(RELEASE_3_0_CHECK_SETTINGS)
	@mkdir -p $(HOLD_EARLY_BUILD)_negative
	sed 's/^set early 50$$/set early 0/' $(HOLD_EARLY_SDC) > $(HOLD_EARLY_BUILD)_negative/on_time.sdc
	@cmp -s $(HOLD_EARLY_SDC) $(HOLD_EARLY_BUILD)_negative/on_time.sdc && { echo "the copy was not changed"; exit 1; } || true
	@if $(MAKE) --no-print-directory hold-early-on-time > $(HOLD_EARLY_BUILD)_negative/check.log 2>&1; then \
	  cat $(HOLD_EARLY_BUILD)_negative/check.log; echo "the check passed with the registers on time"; exit 1; fi
	@grep -E '^FAIL [0-9]+ inputs did not move by $(HOLD_EARLY_NS) ns' $(HOLD_EARLY_BUILD)_negative/check.log || \
	  { tail -20 $(HOLD_EARLY_BUILD)_negative/check.log; echo "the check failed, but not on the inputs"; exit 1; }

.PHONY: hold-early-on-time
hold-early-on-time:
	$(call hold_early_run,$(HOLD_EARLY_BUILD)_negative/on_time.sdc,$(HOLD_EARLY_BUILD)_negative)

# clock slew at every pin of the flat tree, in both modes at each corner
# The clock pins of registers and macros are held to the specification's
# 60 ps at TT in both modes; the other corners and the tree's own pins are
# reported.
CLOCK_SLEW_BUILD = $(RELEASE_3_0_CHECKS_BUILD)/clock_slew
CLOCK_SLEW_MODES = func shift
CLOCK_SLEW_CORNERS = SS TT FF
CLOCK_SLEW_LIMIT_TT = 60

# Arguments: mode, corner, top netlist, report.
clock_slew_run = env TOP=irrawaddy_fec SLICE=fec_slice MODE=$(1) CORNER=$(2) LIMIT=$(CLOCK_SLEW_LIMIT_$(2)) \
  LIBS='$(strip $(CHECKS_LIBS_$(2)))' TOP_NETLIST=$(3) SLICE_NETLIST=$(RELEASE_3_0_SLICE_NETLIST) \
  TOP_SPEF=$(RELEASE_3_0_PARASITICS)/$(2).spef SLICE_SPEF=$(RELEASE_3_0_SLICE_SPEF_$(2)) \
  SDC=$(RELEASE_3_0_SDC_DIR)/$(1).sdc REPORT=$(4) $(PNR) scripts/clock_slew.tcl

define release_3_0_clock_slew
$(CLOCK_SLEW_BUILD)/$(1)_$(2).passed: private PNR_THREADS = $(CHECKS_THREADS)
$(CLOCK_SLEW_BUILD)/$(1)_$(2).passed: $(RELEASE_3_0_TOP)/final.v $(RELEASE_3_0_SLICE_NETLIST) \
  $(RELEASE_3_0_PARASITICS)/$(2).spef $(RELEASE_3_0_SLICE_SPEF_$(2)) $(RELEASE_3_0_SDC_DIR)/$(1).sdc scripts/clock_slew.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "clock slew $(1) $(2) ..."
	@$$(call clock_slew_run,$(1),$(2),$(RELEASE_3_0_TOP)/final.v,$$(@:.passed=.rpt)) > $$(@:.passed=.log) 2>&1 || \
	  { grep '^worst at' $$(@:.passed=.rpt); grep '^FAIL' $$(@:.passed=.log) || tail -20 $$(@:.passed=.log); exit 1; }
	@grep '^worst ' $$(@:.passed=.rpt)
	@touch $$@
endef
$(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(eval $(call release_3_0_clock_slew,$(mode),$(corner)))))

release-3-0-clock-slew: $(foreach mode,$(CLOCK_SLEW_MODES),$(foreach corner,$(CLOCK_SLEW_CORNERS),$(CLOCK_SLEW_BUILD)/$(mode)_$(corner).passed))

# The check must fail at TT on a copy of the top's netlist in which a leaf
# buffer of the west region's registers is the smallest one.
CLOCK_SLEW_NEGATIVE = $(CLOCK_SLEW_BUILD)_negative
CLOCK_SLEW_DOCTORED = clkbuf_leaf_0_clknet_trunk_leaf_0

clock-slew-check-fails: private PNR_THREADS = $(CHECKS_THREADS)
clock-slew-check-fails: $(RELEASE_3_0_TOP)/final.v scripts/clock_slew.tcl
	@mkdir -p $(CLOCK_SLEW_NEGATIVE)
	sed -E 's/^( *)BUFx[0-9]+[a-z]*_ASAP7_75t_[A-Z]+ $(CLOCK_SLEW_DOCTORED) /\1BUFx2_ASAP7_75t_R $(CLOCK_SLEW_DOCTORED) /' \
	  $(RELEASE_3_0_TOP)/final.v > $(CLOCK_SLEW_NEGATIVE)/final.v
	@cmp -s $(RELEASE_3_0_TOP)/final.v $(CLOCK_SLEW_NEGATIVE)/final.v && { echo "the copy was not changed"; exit 1; } || true
	@if $(call clock_slew_run,func,TT,$(CLOCK_SLEW_NEGATIVE)/final.v,$(CLOCK_SLEW_NEGATIVE)/func_TT.rpt) \
	  > $(CLOCK_SLEW_NEGATIVE)/func_TT.log 2>&1; then echo "the check passed with a small trunk buffer"; exit 1; fi
	@grep '^FAIL clock slew' $(CLOCK_SLEW_NEGATIVE)/func_TT.log || \
	  { tail -20 $(CLOCK_SLEW_NEGATIVE)/func_TT.log; echo "the check failed, but not on clock slew"; exit 1; }
	@grep -E '^worst at clock pins' $(CLOCK_SLEW_NEGATIVE)/func_TT.rpt
