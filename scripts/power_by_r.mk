# whole-block power on the routed netlists at each repair count and idle
POWER_BY_R_BUILD = $(BUILD)/power_by_r/4_0
POWER_BY_R_TOP = $(BUILD)/irrawaddy_fec_4_0
POWER_BY_R_SLICE = $(BUILD)/fec_slice_4_0
POWER_BY_R_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_4_0/parasitics
POWER_BY_R_SLICE_PARASITICS = $(BUILD)/signoff/fec_slice_4_0/parasitics
POWER_BY_R_TABLE = $(POWER_BY_R_BUILD)/power_by_r.tsv

POWER_BY_R_RUNS = 0 2 4 8 idle
POWER_BY_R_THREADS = 4
POWER_BY_R_SECONDS = 900
POWER_BY_R_LEAST_ANNOTATED = 95

# power as sign-off takes it, at TT with the extracted wires
POWER_BY_R_LIBS = $(CHECKS_LIBS_TT)
POWER_BY_R_MACRO = $(basename $(notdir $(FEC_SLICE_MACRO_LIBS)))
POWER_BY_R_SDC = constraints/irrawaddy_fec/func.sdc

POWER_BY_R_SOURCES = $(NETLIST_BENCH_CELL_MODELS) models/fakeregfile_64x64.v \
  $(POWER_BY_R_SLICE)/final.v $(POWER_BY_R_TOP)/final.v tests/power_runs_tb.sv

POWER_BY_R_HEADER = R cycles top_mw slice_mw macro_mw total_mw internal_mw switching_mw leakage_mw pins_from_dump_pct

# Each run passes only with exit status 0, the bench's own PASS line, its
# activity window, a dump and the power step's PASS line. A dump takes about
# 0.5 GB at R = 8, so it is removed once its power has been read, and kept
# where a step failed. The table is written only when every run passed.
.PHONY: power-by-r power-by-r-4-1
power-by-r: private NETLIST_SIM_THREADS = $(POWER_BY_R_THREADS)
power-by-r: private PNR_THREADS = $(POWER_BY_R_THREADS)
power-by-r: $(NETLIST_BENCH_CELL_MODELS)
	@for file in $(POWER_BY_R_TOP)/final.v $(POWER_BY_R_SLICE)/final.v \
	  $(POWER_BY_R_PARASITICS)/TT.spef $(POWER_BY_R_SLICE_PARASITICS)/TT.spef; do \
	  test -f $$file || { echo "power-by-r: missing $$file"; exit 1; }; \
	done
	@mkdir -p $(POWER_BY_R_BUILD)
	@rm -f $(POWER_BY_R_TABLE) $(POWER_BY_R_BUILD)/*.row $(POWER_BY_R_BUILD)/times.txt
	@printf '%s\n' $(POWER_BY_R_SOURCES) > $(POWER_BY_R_BUILD)/files.f
	@: > $(POWER_BY_R_BUILD)/failed

# bench and power, one run at a time
	@for run in $(POWER_BY_R_RUNS); do \
	  base=$(POWER_BY_R_BUILD)/$$run; \
	  if [ $$run = idle ]; then plusargs=+idle; pass='POWER RUNS PASS idle'; \
	  else plusargs=+repairs=$$run; pass="POWER RUNS PASS repairs $$run"; fi; \
	  rm -f $$base.vcd; \
	  start=$$(date +%s); \
	  timeout $(POWER_BY_R_SECONDS) $(call netlist_sim,$(POWER_BY_R_BUILD)/files.f,power_runs_tb,$$plusargs +vcd=$$base.vcd) \
	    > $$base.log 2>&1; \
	  status=$$?; \
	  simulated=$$(date +%s); \
	  if [ $$status -ne 0 ] || ! grep -qx "$$pass" $$base.log; then \
	    echo "$$run: bench FAIL, exit status $$status, in $$(( simulated - start )) s"; \
	    grep -m 6 -E 'error|fatal|^summary' $$base.log || tail -5 $$base.log; \
	    echo $$run >> $(POWER_BY_R_BUILD)/failed; \
	    continue; \
	  fi; \
	  set -- $$(sed -n 's/^ACTIVITY from \([0-9.]*\) ns to \([0-9.]*\) ns, \([0-9]*\) cycles$$/\1 \2 \3/p' $$base.log); \
	  if [ $$# -ne 3 ] || [ ! -s $$base.vcd ]; then \
	    echo "$$run: FAIL, no activity window or no dump $$base.vcd"; \
	    echo $$run >> $(POWER_BY_R_BUILD)/failed; \
	    continue; \
	  fi; \
	  env TOP=irrawaddy_fec SLICE=fec_slice MACRO=$(POWER_BY_R_MACRO) RUN=$$run CYCLES=$$3 FROM_NS=$$1 TO_NS=$$2 \
	    LIBS='$(strip $(POWER_BY_R_LIBS))' TOP_NETLIST=$(POWER_BY_R_TOP)/final.v SLICE_NETLIST=$(POWER_BY_R_SLICE)/final.v \
	    TOP_SPEF=$(POWER_BY_R_PARASITICS)/TT.spef SLICE_SPEF=$(POWER_BY_R_SLICE_PARASITICS)/TT.spef SDC=$(POWER_BY_R_SDC) \
	    VCD=$$base.vcd SCOPE=power_runs_tb/dut LEAST_ANNOTATED=$(POWER_BY_R_LEAST_ANNOTATED) ROW=$$base.row \
	    $(PNR) scripts/power_by_r.tcl > $$base.power.log 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] || ! grep -q "^PASS power of $$run\$$" $$base.power.log; then \
	    echo "$$run: power FAIL, exit status $$status"; \
	    grep -m 4 -E '^(FAIL|pins|Error)' $$base.power.log || tail -5 $$base.power.log; \
	    rm -f $$base.row; \
	    echo $$run >> $(POWER_BY_R_BUILD)/failed; \
	    continue; \
	  fi; \
	  rm -f $$base.vcd; \
	  echo "$$run: pass, simulation $$(( simulated - start )) s, power $$(( $$(date +%s) - simulated )) s," \
	    "$$(grep -m 1 '^pins ' $$base.power.log)" | tee -a $(POWER_BY_R_BUILD)/times.txt; \
	done

# table
	@test ! -s $(POWER_BY_R_BUILD)/failed || \
	  { echo "power-by-r: failed: $$(tr '\n' ' ' < $(POWER_BY_R_BUILD)/failed)"; exit 1; }
	@{ echo '$(POWER_BY_R_HEADER)' | tr ' ' '\t'; \
	  for run in $(POWER_BY_R_RUNS); do cat $(POWER_BY_R_BUILD)/$$run.row; done; } > $(POWER_BY_R_TABLE)
	@column -t $(POWER_BY_R_TABLE)

# Release 4.1's layouts and its sign-off parasitics.
power-by-r-4-1:
	$(MAKE) power-by-r POWER_BY_R_BUILD=$(BUILD)/power_by_r/4_1 POWER_BY_R_TOP=$(BUILD)/irrawaddy_fec_4_1 \
	  POWER_BY_R_SLICE=$(BUILD)/fec_slice_4_1 POWER_BY_R_PARASITICS=$(BUILD)/signoff/irrawaddy_fec_4_1/parasitics \
	  POWER_BY_R_SLICE_PARASITICS=$(BUILD)/signoff/fec_slice_4_1/parasitics
