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
# its checkers would pass unchecked, so that fails too. Arguments: the prefix
# of the release's variables, bench, run name, plusargs.
define power_intent_run
	@mkdir -p $($(1)_BUILD)
	@printf '%s\n' $($(1)_FILES_$(2)) $(POWER_INTENT_MODELS) > $($(1)_BUILD)/$(2).f
	@for listed in $($(1)_LISTED_$(2)); do \
	  design=$${listed%%:*}; check=$${listed#*:}; \
	  python3 -c "import json, sys; sys.exit(sys.argv[2] not in json.load(open(sys.argv[1]))['files'])" \
	    designs/$$design.json $$check || \
	    { echo "$(3): FAIL, designs/$$design.json does not list $$check"; exit 1; }; \
	done
	@log=$($(1)_BUILD)/$(3).log; \
	timeout $(POWER_INTENT_SECONDS) $(call sim_list,$($(1)_BUILD)/$(2).f,$($(1)_TOP_$(2)),$($(1)_BENCH_$(2)) $(4)) \
	  > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	  echo "$(3): BENCH PASS"; \
	else \
	  echo "$(3): FAIL, exit status $$status, last line: $$(tail -n 1 $$log)"; \
	  grep -m 5 'power intent:' $$log; \
	  echo $(3) >> $($(1)_BUILD)/failed; \
	fi
endef

.PHONY: power-intent-sim power-intent-check-fails
power-intent-sim: eco-4-1-sources
	@rm -f $(POWER_INTENT_BUILD)/failed
	$(call power_intent_run,POWER_INTENT,slice,slice_workload,+test=workload)
	$(call power_intent_run,POWER_INTENT,slice,slice_windows,+test=windows +seed=1)
	$(call power_intent_run,POWER_INTENT,top,top_workload,+test=workload)
	$(call power_intent_run,POWER_INTENT,top,top_windows,+test=windows)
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
# message, leaves it uncaught. A mutant runs on its bench's run unless it
# names its own. Arguments: the prefix of the release's variables, mutant.
define power_intent_mutant
	@test -n "$($(1)_FILE_$(2))" || { echo "$(2): no such mutant"; exit 1; }
	@rm -rf $($(1)_BUILD)/$(2)
	@mkdir -p $($(1)_BUILD)/$(2)/rtl
	@cp $($(1)_RTL)/*.sv $($(1)_BUILD)/$(2)/rtl/
	@sed -i -e $($(1)_EDIT_$(2)) $($(1)_BUILD)/$(2)/rtl/$($(1)_FILE_$(2))
	@! cmp -s $($(1)_RTL)/$($(1)_FILE_$(2)) $($(1)_BUILD)/$(2)/rtl/$($(1)_FILE_$(2)) || \
	  { echo "$(2): the substitution matched nothing in $($(1)_FILE_$(2))"; exit 1; }
	@diff $($(1)_RTL)/$($(1)_FILE_$(2)) $($(1)_BUILD)/$(2)/rtl/$($(1)_FILE_$(2)) \
	  > $($(1)_BUILD)/$(2)/change.diff || true
	@printf '%s\n' $(patsubst $($(1)_RTL)/%,$($(1)_BUILD)/$(2)/rtl/%,$($(1)_FILES_$($(1)_ON_$(2)))) \
	  $(POWER_INTENT_MODELS) > $($(1)_BUILD)/$(2)/files.f
	@log=$($(1)_BUILD)/$(2)/run.log; \
	timeout $(POWER_INTENT_SECONDS) $(call sim_list,$($(1)_BUILD)/$(2)/files.f,$($(1)_TOP_$($(1)_ON_$(2))),$($(1)_BENCH_$($(1)_ON_$(2))) $(or $($(1)_RUN_$(2)),$($(1)_MUTANT_RUN_$($(1)_ON_$(2))))) \
	  > $$log 2>&1; \
	status=$$?; \
	message=$$(grep -m 1 '$(or $($(1)_MESSAGE_$(2)),power intent:)' $$log); \
	if [ $$status -ne 0 ] && [ $$status -ne 124 ] && [ -n "$$message" ]; then \
	  echo "$(2): caught, exit status $$status, bench's last line '$$(tail -n 1 $$log)'"; \
	  echo "  $$message"; \
	else \
	  echo "$(2): NOT CAUGHT, exit status $$status, last line '$$(tail -n 1 $$log)'"; \
	  exit 1; \
	fi
endef

# Arguments: the prefix of the mutants' targets, mutants.
define power_intent_check_fails
	@$(MAKE) --no-print-directory -k $(addprefix $(1),$(2)) || \
	  { echo "$@: a mutant was not caught, or could not be made"; exit 1; }
	@echo "$@: all $(words $(2)) mutants caught"
endef

power-intent-mutant-%: eco-4-1-sources
	$(call power_intent_mutant,POWER_INTENT,$*)

power-intent-check-fails:
	$(call power_intent_check_fails,power-intent-mutant-,$(POWER_INTENT_MUTANTS))
