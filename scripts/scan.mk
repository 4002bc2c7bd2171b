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
define scan_shift
	@mkdir -p $(SCAN_BUILD)
	tclsh scripts/scan_chains.tcl $(1) $(SCAN_BUILD)/$(1)_chains.f $(2)
	sed -E 's/(_ASAP7_75t_)(SL|L)\b/\1R/g' $(2) > $(SCAN_BUILD)/$(1)_netlist.v
	$(call sim_list,$(SCAN_BUILD)/$(1)_chains.f,scan_shift_tb,$(SCAN_CELL_MODELS) $(SCAN_MACRO_MODELS) \
	  $(SCAN_BUILD)/$(1)_netlist.v tests/scan_shift_tb.sv) > $(SCAN_BUILD)/$(1).log 2>&1 || { tail -20 $(SCAN_BUILD)/$(1).log; exit 1; }
	@grep 'scan shift:' $(SCAN_BUILD)/$(1).log
	@grep -q 'SCAN PASS' $(SCAN_BUILD)/$(1).log
endef

.PHONY: scan-sim
scan-sim:
	@test -n "$(SCAN_SLICE_NETLIST)" || { echo "scan-sim: no netlist of fec_slice with scan chains"; exit 1; }
	$(call scan_shift,fec_slice,$(SCAN_SLICE_NETLIST))
	@test -f "$(SCAN_TOP_NETLIST)" || { echo "scan-sim: no netlist of irrawaddy_fec with scan chains"; exit 1; }
	$(call scan_shift,irrawaddy_fec,$(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST))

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
