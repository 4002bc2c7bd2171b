# eight-row part of release 4.0 against its section of the interface
EIGHT_ROWS_BUILD = $(BUILD)/eight_rows
EIGHT_ROWS_RTL_DIR ?= $(ECO_4_0_SOURCES)/rtl
EIGHT_ROWS_TESTS = repair_max threshold_rows_8_9 credit_minimum credit_below_minimum worst_loss
EIGHT_ROWS_SECONDS ?= 300
EIGHT_ROWS_MODELS = models/fakeregfile_64x64.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
EIGHT_ROWS_ORDER = $(shell python3 -c "import json, os; print(' '.join(os.path.basename(name) for name in json.load(open('designs/irrawaddy_fec_2_1.json'))['files']))")

# Every test runs, and its name goes to the folder's list of passed or failed
# tests. A test passes only with exit status 0 and its own PASS line, so a
# crash, a time-out or a missing line fails. Arguments: RTL folder, output
# folder.
define eight_rows_bench
	@mkdir -p $(2)
	printf '%s\n' $(addprefix $(1)/,$(EIGHT_ROWS_ORDER)) $(EIGHT_ROWS_MODELS) > $(2)/files.f
	@rm -f $(2)/passed $(2)/failed
	@touch $(2)/passed $(2)/failed
	@for test in $(EIGHT_ROWS_TESTS); do \
	  start=$$(date +%s); \
	  timeout $(EIGHT_ROWS_SECONDS) $(call sim_list,$(2)/files.f,eight_rows_tb,tests/eight_rows_tb.sv +test=$$test) \
	    > $(2)/$$test.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "EIGHT ROWS PASS $$test" $(2)/$$test.log; then \
	    echo $$test >> $(2)/passed; \
	    echo "$$test: pass in $$(( $$(date +%s) - start )) s"; \
	  else \
	    echo $$test >> $(2)/failed; \
	    echo "$$test: FAIL, exit status $$status, in $$(( $$(date +%s) - start )) s"; \
	    grep -m 6 -E '^(error|EIGHT ROWS)' $(2)/$$test.log || tail -5 $(2)/$$test.log; \
	  fi; \
	done
endef

.PHONY: eight-rows-sim eight-rows-check-fails
eight-rows-sim: eco-4-0-sources
	$(call eight_rows_bench,$(EIGHT_ROWS_RTL_DIR),$(EIGHT_ROWS_BUILD))
	@test ! -s $(EIGHT_ROWS_BUILD)/failed || { echo "eight-rows-sim: failed: $$(cat $(EIGHT_ROWS_BUILD)/failed | tr '\n' ' ')"; exit 1; }

# The same bench on the ten-row RTL of release 2.1 must fail, and repair_max
# must fail by a check of its own rather than by a crash.
eight-rows-check-fails: eco-2-1-sources
	$(call eight_rows_bench,$(ECO_2_1_SOURCES)/rtl,$(EIGHT_ROWS_BUILD)/ten_rows)
	@echo "eight-rows-check-fails: failed on ten rows: $$(cat $(EIGHT_ROWS_BUILD)/ten_rows/failed | tr '\n' ' ')"
	@grep -qx repair_max $(EIGHT_ROWS_BUILD)/ten_rows/failed || { echo "eight-rows-check-fails: repair_max passed on ten rows"; exit 1; }
	@grep -q '^EIGHT ROWS FAIL repair_max' $(EIGHT_ROWS_BUILD)/ten_rows/repair_max.log || \
	  { echo "eight-rows-check-fails: repair_max ended without its own FAIL line"; exit 1; }
