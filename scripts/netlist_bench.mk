
NETLIST_BENCH_BUILD = $(BUILD)/netlist_sim
NETLIST_BENCH_REPORT = $(BUILD)/checks/routed_latency.txt

# routed netlists, the slice's for every instance
NETLIST_BENCH_TOP = $(BUILD)/irrawaddy_fec/final.v
NETLIST_BENCH_SLICE = $(BUILD)/fec_slice/final.v

# the specification's targets
NETLIST_BENCH_LIMITS = \
  --limit passthrough_cycles '<=' 12 \
  --limit repair_start_cycles '==' 1 \
  --limit drain_gap_cycles '==' 0 \
  --limit tx_gbps '>=' 512

# runs and the figures that each must print
# The windows run measures no rate, so it is held to the latency figures alone.
NETLIST_BENCH_RUNS = workload windows
NETLIST_BENCH_FIGURES_workload = passthrough_cycles,repair_start_cycles,drain_gap_cycles,tx_gbps
NETLIST_BENCH_FIGURES_windows = passthrough_cycles,repair_start_cycles,drain_gap_cycles

# cell models
# The kit models the RVT cells only. The LVT and SLVT cells have the same
# functions, so their models are renamed copies, made in the build folder.
NETLIST_BENCH_KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
NETLIST_BENCH_KIT_FILES = $(addprefix $(NETLIST_BENCH_KIT_MODELS)/, \
  asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v \
  asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v \
  empty.v)
NETLIST_BENCH_FLAVOURS = L SL
NETLIST_BENCH_CELLS = $(NETLIST_BENCH_BUILD)/cells
NETLIST_BENCH_CELL_MODELS = $(NETLIST_BENCH_KIT_FILES) \
  $(foreach flavour,$(NETLIST_BENCH_FLAVOURS),$(addprefix $(NETLIST_BENCH_CELLS)/$(flavour)/,$(notdir $(NETLIST_BENCH_KIT_FILES))))

define netlist_bench_flavour
$(NETLIST_BENCH_CELLS)/$(1)/%.v: $(NETLIST_BENCH_KIT_MODELS)/%.v
	@mkdir -p $$(@D)
	sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$(1)/g' $$< > $$@
endef
$(foreach flavour,$(NETLIST_BENCH_FLAVOURS),$(eval $(call netlist_bench_flavour,$(flavour))))

# plusargs given to every run, such as the bench's clock period
NETLIST_BENCH_PLUSARGS =

NETLIST_BENCH_PACKAGE = rtl/fec_pkg.sv
NETLIST_BENCH_TB = tb/irrawaddy_fec_tb.sv
NETLIST_BENCH_SOURCES = $(NETLIST_BENCH_CELL_MODELS) models/fakeregfile_64x64.v \
  $(NETLIST_BENCH_SLICE) $(NETLIST_BENCH_TOP) $(NETLIST_BENCH_PACKAGE) $(NETLIST_BENCH_TB)

# The runs take seconds, and the netlists change under other flows, so every
# call runs them again.
.PHONY: routed-latency
routed-latency: $(NETLIST_BENCH_CELL_MODELS)
	@mkdir -p $(NETLIST_BENCH_BUILD) $(dir $(NETLIST_BENCH_REPORT))
	@rm -f $(NETLIST_BENCH_REPORT)
	@for source in $(NETLIST_BENCH_TOP) $(NETLIST_BENCH_SLICE); do \
	  test -f $$source || { echo "missing netlist $$source"; exit 1; }; \
	done
	@printf '%s\n' $(NETLIST_BENCH_SOURCES) > $(NETLIST_BENCH_BUILD)/files.f

# bench runs
	@for run in $(NETLIST_BENCH_RUNS); do \
	  echo "$$run on $(NETLIST_BENCH_TOP) ..."; \
	  start=$$(date +%s); \
	  $(call netlist_sim,$(NETLIST_BENCH_BUILD)/files.f,irrawaddy_fec_tb,$(strip +test=$$run $(NETLIST_BENCH_PLUSARGS))) > $(NETLIST_BENCH_BUILD)/$$run.log 2>&1; status=$$?; \
	  echo "$$run $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(NETLIST_BENCH_BUILD)/times.txt; \
	  if [ $$status -ne 0 ]; then tail -20 $(NETLIST_BENCH_BUILD)/$$run.log; exit $$status; fi; \
	done

# figures against the limits
	python3 scripts/latency_check.py $(NETLIST_BENCH_LIMITS) \
	  $(foreach run,$(NETLIST_BENCH_RUNS),--run $(run) $(NETLIST_BENCH_BUILD)/$(run).log $(NETLIST_BENCH_FIGURES_$(run))) \
	  --netlist $(NETLIST_BENCH_TOP) --netlist $(NETLIST_BENCH_SLICE) --report $(NETLIST_BENCH_REPORT)
