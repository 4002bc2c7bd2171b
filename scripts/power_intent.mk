# clock gating of release 4.1, checked by the bound checkers on its patched RTL
POWER_INTENT_BUILD = $(BUILD)/power_intent
POWER_INTENT_RTL = $(ECO_4_1_SOURCES)/rtl
POWER_INTENT_SECONDS ?= 300
POWER_INTENT_MODELS = models/fakeregfile_64x64.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# benches, with the RTL and checkers in the order of each design description
power_intent_files = $(shell python3 -c "import json; print(' '.join(json.load(open('designs/$(1).json'))['files']))")

POWER_INTENT_DESIGN_slice = fec_slice_4_1
POWER_INTENT_DESIGN_top = irrawaddy_fec_4_1

# The slice's own description lists only the gate check, because its
# netlist runs replace fec_slice. The slice check is listed by the top's
# description and is added to the slice's bench here.
POWER_INTENT_FILES_slice = $(call power_intent_files,$(POWER_INTENT_DESIGN_slice)) tests/power_intent_slice.sv
POWER_INTENT_LISTED_slice = $(POWER_INTENT_DESIGN_slice):tests/power_intent_gate.sv \
  $(POWER_INTENT_DESIGN_top):tests/power_intent_slice.sv
POWER_INTENT_TOP_slice = fec_slice_tb
POWER_INTENT_BENCH_slice = tests/fec_slice_tb.sv

POWER_INTENT_FILES_top = $(call power_intent_files,$(POWER_INTENT_DESIGN_top))
POWER_INTENT_LISTED_top = $(POWER_INTENT_DESIGN_top):tests/power_intent_slice.sv \
  $(POWER_INTENT_DESIGN_top):tests/power_intent_top.sv $(POWER_INTENT_DESIGN_top):tests/power_intent_gate.sv
POWER_INTENT_TOP_top = irrawaddy_fec_tb
POWER_INTENT_BENCH_top = $(ECO_4_1_SOURCES)/tb/irrawaddy_fec_tb.sv

# A run passes only with exit status 0 and BENCH PASS as its last line, so a
# crash, a time-out or a failed check fails it. A design description without
# its checkers would pass unchecked, so that fails too. Arguments: bench, run
# name, plusargs.
define power_intent_run
	@mkdir -p $(POWER_INTENT_BUILD)
	@printf '%s\n' $(POWER_INTENT_FILES_$(1)) $(POWER_INTENT_MODELS) > $(POWER_INTENT_BUILD)/$(1).f
	@for listed in $(POWER_INTENT_LISTED_$(1)); do \
	  design=$${listed%%:*}; check=$${listed#*:}; \
	  python3 -c "import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))['files'])" \
	    designs/$$design.json $$check || \
	    { echo "$(2): FAIL, designs/$$design.json does not list $$check"; exit 1; }; \
	done
	@log=$(POWER_INTENT_BUILD)/$(2).log; \
	timeout $(POWER_INTENT_SECONDS) $(call sim_list,$(POWER_INTENT_BUILD)/$(1).f,$(POWER_INTENT_TOP_$(1)),$(POWER_INTENT_BENCH_$(1)) $(3)) \
	  > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "$(2): BENCH PASS"; \
	else \
	  echo "$(2): FAIL, exit status $$status, last line: $$(tail -n 1 $$log)"; \
	  grep -m 5 'power intent:' $$log; \
	  echo $(2) >> $(POWER_INTENT_BUILD)/failed; \
	fi
endef

.PHONY: power-intent-sim power-intent-check-fails
power-intent-sim: eco-4-1-sources
	@rm -f $(POWER_INTENT_BUILD)/failed
	$(call power_intent_run,slice,slice_workload,+test=workload)
	$(call power_intent_run,slice,slice_windows,+test=windows +seed=1)
	$(call power_intent_run,top,top_workload,+test=workload)
	$(call power_intent_run,top,top_windows,+test=windows)
	@test ! -e $(POWER_INTENT_BUILD)/failed || \
	  { echo "power-intent-sim: failed: $$(tr '\n' ' ' < $(POWER_INTENT_BUILD)/failed)"; exit 1; }

# mutants
# Each is one substitution in a copy of the patched RTL: release 4.0's three
# survivors, both pins of every gate that release 4.1 adds, the coefficient
# of a row whose product gate is off, and both enable pins of the cell inside
# the gate wrapper. Sed scripts stand in double quotes because some hold a
# Verilog constant.
POWER_INTENT_MUTANTS = product_row_3 read_first_block_row_3 read_test_enable coefficient_isolation \
  lane_enable lane_test_enable config_enable config_test_enable loss_enable loss_test_enable \
  coefficient_enable coefficient_test_enable cell_test_enable cell_enable

POWER_INTENT_FILE_product_row_3 = fec_slice.sv
POWER_INTENT_EDIT_product_row_3 = "s/assign product_enable = /assign product_enable = (r == 3) | /"
POWER_INTENT_ON_product_row_3 = slice

POWER_INTENT_FILE_read_first_block_row_3 = fec_slice.sv
POWER_INTENT_EDIT_read_first_block_row_3 = "s/: ~s1_first)/: ~s1_first | (r == 3))/"
POWER_INTENT_ON_read_first_block_row_3 = slice

POWER_INTENT_FILE_read_test_enable = sram_2p_64x64.sv
POWER_INTENT_EDIT_read_test_enable = "/u_read_gate/,/);/s/(test_enable)/(~test_enable)/"
POWER_INTENT_ON_read_test_enable = slice

POWER_INTENT_FILE_coefficient_isolation = fec_slice.sv
POWER_INTENT_EDIT_coefficient_isolation = "s/{8{product_enable}}/{8{1'b1}}/"
POWER_INTENT_ON_coefficient_isolation = slice

POWER_INTENT_FILE_lane_enable = fec_slice.sv
POWER_INTENT_EDIT_lane_enable = "s/(in_ctrl\[0\] & ~in_ctrl\[1\])/(1'b1)/"
POWER_INTENT_ON_lane_enable = slice

POWER_INTENT_FILE_lane_test_enable = fec_slice.sv
POWER_INTENT_EDIT_lane_test_enable = "/u_lane_gate/,/);/s/(scan_en)/(~scan_en)/"
POWER_INTENT_ON_lane_test_enable = slice

POWER_INTENT_FILE_config_enable = cfg_decoder.sv
POWER_INTENT_EDIT_config_enable = "s/(~rst_n | write_valid)/(1'b1)/"
POWER_INTENT_ON_config_enable = top

POWER_INTENT_FILE_config_test_enable = cfg_decoder.sv
POWER_INTENT_EDIT_config_test_enable = "/u_register_gate/,/);/s/(scan_en)/(~scan_en)/"
POWER_INTENT_ON_config_test_enable = top

POWER_INTENT_FILE_loss_enable = loss_estimator.sv
POWER_INTENT_EDIT_loss_enable = "s/(~rst_n | report_valid)/(1'b1)/"
POWER_INTENT_ON_loss_enable = top

POWER_INTENT_FILE_loss_test_enable = loss_estimator.sv
POWER_INTENT_EDIT_loss_test_enable = "/u_average_gate/,/);/s/(scan_en)/(~scan_en)/"
POWER_INTENT_ON_loss_test_enable = top

POWER_INTENT_FILE_coefficient_enable = issue_stage.sv
POWER_INTENT_EDIT_coefficient_enable = "s/(next_valid & ~next_drain & (next_address == 6'd0))/(1'b1)/"
POWER_INTENT_ON_coefficient_enable = top

POWER_INTENT_FILE_coefficient_test_enable = issue_stage.sv
POWER_INTENT_EDIT_coefficient_test_enable = "/u_coefficient_gate/,/);/s/(scan_en)/(~scan_en)/"
POWER_INTENT_ON_coefficient_test_enable = top

# Only the gate check sees the cell's own pins, so these two must fail with
# its message.
POWER_INTENT_FILE_cell_test_enable = clock_gate.sv
POWER_INTENT_EDIT_cell_test_enable = "s/\(\.SE *\)(test_enable)/\1(~test_enable)/"
POWER_INTENT_ON_cell_test_enable = slice
POWER_INTENT_MESSAGE_cell_test_enable = power intent: gated clock

POWER_INTENT_FILE_cell_enable = clock_gate.sv
POWER_INTENT_EDIT_cell_enable = "s/\(\.ENA *\)(enable)/\1(1'b1)/"
POWER_INTENT_ON_cell_enable = slice
POWER_INTENT_MESSAGE_cell_enable = power intent: gated clock

POWER_INTENT_MUTANT_RUN_slice = +test=windows +seed=1
POWER_INTENT_MUTANT_RUN_top = +test=windows

# A mutant is caught only when its run fails with a checker's message, or
# with the one message that it names. A time-out, or a failure without that
# message, leaves it uncaught.
power-intent-mutant-%: eco-4-1-sources
	@test -n "$(POWER_INTENT_FILE_$*)" || { echo "$*: no such mutant"; exit 1; }
	@rm -rf $(POWER_INTENT_BUILD)/$*
	@mkdir -p $(POWER_INTENT_BUILD)/$*/rtl
	@cp $(POWER_INTENT_RTL)/*.sv $(POWER_INTENT_BUILD)/$*/rtl/
	@sed -i -e $(POWER_INTENT_EDIT_$*) $(POWER_INTENT_BUILD)/$*/rtl/$(POWER_INTENT_FILE_$*)
	@! cmp -s $(POWER_INTENT_RTL)/$(POWER_INTENT_FILE_$*) $(POWER_INTENT_BUILD)/$*/rtl/$(POWER_INTENT_FILE_$*) || \
	  { echo "$*: the substitution matched nothing in $(POWER_INTENT_FILE_$*)"; exit 1; }
	@diff $(POWER_INTENT_RTL)/$(POWER_INTENT_FILE_$*) $(POWER_INTENT_BUILD)/$*/rtl/$(POWER_INTENT_FILE_$*) \
	  > $(POWER_INTENT_BUILD)/$*/change.diff || true
	@printf '%s\n' $(patsubst $(POWER_INTENT_RTL)/%,$(POWER_INTENT_BUILD)/$*/rtl/%,$(POWER_INTENT_FILES_$(POWER_INTENT_ON_$*))) \
	  $(POWER_INTENT_MODELS) > $(POWER_INTENT_BUILD)/$*/files.f
	@log=$(POWER_INTENT_BUILD)/$*/run.log; \
	timeout $(POWER_INTENT_SECONDS) $(call sim_list,$(POWER_INTENT_BUILD)/$*/files.f,$(POWER_INTENT_TOP_$(POWER_INTENT_ON_$*)),$(POWER_INTENT_BENCH_$(POWER_INTENT_ON_$*)) $(POWER_INTENT_MUTANT_RUN_$(POWER_INTENT_ON_$*))) \
	  > $$log 2>&1; \
	status=$$?; \
	message=$$(grep -m 1 '$(or $(POWER_INTENT_MESSAGE_$*),power intent:)' $$log); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$message" ]; then \
	  echo "$*: caught, exit status $$status, bench's last line '$$(tail -n 1 $$log)'"; \
	  echo "  $$message"; \
	else \
	  echo "$*: NOT CAUGHT, exit status $$status, last line '$$(tail -n 1 $$log)'"; \
	  exit 1; \
	fi

power-intent-check-fails:
	@$(MAKE) --no-print-directory -k $(addprefix power-intent-mutant-,$(POWER_INTENT_MUTANTS)) || \
	  { echo "power-intent-check-fails: a mutant was not caught, or could not be made"; exit 1; }
	@echo "power-intent-check-fails: all $(words $(POWER_INTENT_MUTANTS)) mutants caught"
