# cell and macro models
SCAN_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SCAN_CELL_MODELS = $(addprefix $(SCAN_KIT_MODELS)/, \
  empty.v \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v)
SCAN_MACRO_MODELS = models/fakeregfile_64x64.v

# scan shift through every chain of the latest netlist with chains
SCAN_BUILD = $(BUILD)/scan
SCAN_SLICE_NETLIST ?= $(firstword $(wildcard $(BUILD)/fec_slice/final.v $(BUILD)/fec_slice/views/fec_slice.v $(BUILD)/fec_slice/05_place.v))
SCAN_TOP_NETLIST ?= $(BUILD)/irrawaddy_fec/final.v

# The kit has models of its R cells only. L and SL cells have the same
# function, so the simulated copy of the netlist names the R cells.
# Arguments: top module, netlists, build folder, more bench files.
define scan_shift
	@mkdir -p $(3)
	tclsh scripts/scan_chains.tcl $(1) $(3)/$(1)_chains.f $(2)
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(2) > $(3)/$(1)_netlist.v
	$(call sim_list,$(3)/$(1)_chains.f,scan_shift_tb,$(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) \
	  $(3)/$(1)_netlist.v tests/scan_shift_tb.sv $(4)) > $(3)/$(1).log 2>&1 || { tail -20 $(3)/$(1).log; exit 1; }
	@grep 'scan shift:' $(3)/$(1).log
	@grep -q 'SCAN PASS' $(3)/$(1).log
endef

.PHONY: scan-sim
scan-sim:
	@test -n "$(SCAN_SLICE_NETLIST)" || { echo "scan-sim: no netlist of fec_slice with scan chains"; exit 1; }
	$(call scan_shift,fec_slice,$(SCAN_SLICE_NETLIST),$(SCAN_BUILD))
	@test -f "$(SCAN_TOP_NETLIST)" || { echo "scan-sim: no netlist of irrawaddy_fec with scan chains"; exit 1; }
	$(call scan_shift,irrawaddy_fec,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST),$(SCAN_BUILD))

# scan shift with the functional enable of every clock gate held at 0
# A gate whose SE is open then stops its registers, and their chains fail.
SCAN_GATES_BUILD ?= $(BUILD)/scan_gates
SCAN_GATES_SLICE_NETLIST ?= $(BUILD)/fec_slice_4_1/final.v
SCAN_GATES_TOP_NETLIST ?= $(BUILD)/irrawaddy_fec_4_1/final.v

# Arguments: top module, netlists.
define scan_shift_gates_low
	@mkdir -p $(SCAN_GATES_BUILD)
	tclsh scripts/scan_gate_enables.tcl $(1) $(SCAN_GATES_BUILD)/$(1)_gate_enables.sv $(2)
	$(call scan_shift,$(1),$(2),$(SCAN_GATES_BUILD),$(SCAN_GATES_BUILD)/$(1)_gate_enables.sv)
	@grep -Eq '^scan shift: [1-9][0-9]* clock gate enables held at 0' $(SCAN_GATES_BUILD)/$(1).log || \
	  { echo "$(1): the simulation held no clock gate enable"; exit 1; }
endef

.PHONY: scan-sim-gates-low
scan-sim-gates-low:
	@test -f "$(SCAN_GATES_SLICE_NETLIST)" || { echo "scan-sim-gates-low: no netlist $(SCAN_GATES_SLICE_NETLIST)"; exit 1; }
	$(call scan_shift_gates_low,fec_slice,$(SCAN_GATES_SLICE_NETLIST))
	@test -f "$(SCAN_GATES_TOP_NETLIST)" || { echo "scan-sim-gates-low: no netlist $(SCAN_GATES_TOP_NETLIST)"; exit 1; }
	$(call scan_shift_gates_low,irrawaddy_fec,$(SCAN_GATES_TOP_NETLIST) $(SCAN_GATES_SLICE_NETLIST))

# gates-low run on copies with one gate's SE tied to 0
# Each must fail on a chain mismatch, so that a crash or a time-out is not
# taken for the expected failure.
SCAN_GATES_NEGATIVE = $(BUILD)/scan_gates_negative
SCAN_GATES_CUT_SLICE ?= \g_row[0].u_product_gate.u_cell
SCAN_GATES_CUT_TOP ?= \u_loss_estimator.u_average_gate.u_cell
SCAN_CHAIN_MISMATCH = ^error: chain [0-9]+, shift [0-9]+: scan_out [01xz], expected [01]

# Arguments: netlist, clock gate instance, copy.
define scan_gate_cut
	@line=$$(grep -nF ' $(2) ' $(1) | grep -E '^[0-9]+: *ICGx' | cut -d: -f1); \
	  test "$$(echo $$line | wc -w)" = 1 || { echo "$(1): no single clock gate $(2)"; exit 1; }; \
	  sed "$$line,/;/ s/\.SE([^)]*)/.SE(1'b0)/" $(1) > $(3)
	@diff $(1) $(3) | grep '^[<>]' || { echo "$(3): the copy was not changed"; exit 1; }
	@test "$$(diff $(1) $(3) | grep -c '^>')" = 1 || { echo "$(3): more than one line changed"; exit 1; }
endef

# Arguments: run name, failing level, slice netlist, top netlist.
define scan_gates_must_fail
	@if $(MAKE) --no-print-directory scan-sim-gates-low SCAN_GATES_BUILD=$(SCAN_GATES_NEGATIVE)/$(1) \
	  SCAN_GATES_SLICE_NETLIST=$(3) SCAN_GATES_TOP_NETLIST=$(4) > $(SCAN_GATES_NEGATIVE)/$(1).log 2>&1; then \
	  echo "$(1): the run passed with a gate's SE cut"; exit 1; fi
	@grep -m1 -E '$(SCAN_CHAIN_MISMATCH)' $(SCAN_GATES_NEGATIVE)/$(1)/$(2).log || \
	  { tail -20 $(SCAN_GATES_NEGATIVE)/$(1).log; echo "$(1): the run failed, but not on a chain"; exit 1; }
endef

.PHONY: scan-sim-gates-low-fails
scan-sim-gates-low-fails:
	@mkdir -p $(SCAN_GATES_NEGATIVE)
	$(call scan_gate_cut,$(SCAN_GATES_SLICE_NETLIST),$(SCAN_GATES_CUT_SLICE),$(SCAN_GATES_NEGATIVE)/fec_slice_cut.v)
	$(call scan_gates_must_fail,slice_cut,fec_slice,$(SCAN_GATES_NEGATIVE)/fec_slice_cut.v,$(SCAN_GATES_TOP_NETLIST))
	$(call scan_gate_cut,$(SCAN_GATES_TOP_NETLIST),$(SCAN_GATES_CUT_TOP),$(SCAN_GATES_NEGATIVE)/irrawaddy_fec_cut.v)
	$(call scan_gates_must_fail,top_cut,irrawaddy_fec,$(SCAN_GATES_SLICE_NETLIST),$(SCAN_GATES_NEGATIVE)/irrawaddy_fec_cut.v)

# reset from an unknown state in four states, then traffic
XPROP_BUILD = $(BUILD)/xprop
XPROP_RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('designs/irrawaddy_fec.json'))['files']))")

.PHONY: xprop-sim
xprop-sim:
	@mkdir -p $(XPROP_BUILD)
	printf '%s\n' $(XPROP_RTL) > $(XPROP_BUILD)/files.f
	$(call sim_list,$(XPROP_BUILD)/files.f,reset_xprop_tb,$(SCAN_MACRO_MODELS) \
	  $(SCAN_KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v tests/reset_xprop_tb.sv) > $(XPROP_BUILD)/reset_xprop.log 2>&1 || { tail -20 $(XPROP_BUILD)/reset_xprop.log; exit 1; }
	@grep 'reset from unknown:' $(XPROP_BUILD)/reset_xprop.log
	@grep -q 'XPROP PASS' $(XPROP_BUILD)/reset_xprop.log
