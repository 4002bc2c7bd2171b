# clock gating of release 4.2, checked by the bound checkers on its patched RTL
# The slice is release 4.1's, so only the top's bench runs here.
POWER_INTENT_4_2_BUILD = $(BUILD)/power_intent_4_2
POWER_INTENT_4_2_RTL = $(ECO_4_2_SOURCES)/rtl

POWER_INTENT_4_2_FILES_top = $(call power_intent_files,irrawaddy_fec_4_2)
POWER_INTENT_4_2_LISTED_top = irrawaddy_fec_4_2:tests/power_intent_slice.sv \
  irrawaddy_fec_4_2:$(ECO_4_2_SOURCES)/tests/power_intent_top.sv irrawaddy_fec_4_2:tests/power_intent_gate.sv
POWER_INTENT_4_2_TOP_top = irrawaddy_fec_tb
POWER_INTENT_4_2_BENCH_top = $(ECO_4_2_SOURCES)/tb/irrawaddy_fec_tb.sv

# Runs loss, config and inactive_paths send reports of masked paths, which
# the averages' gate must ignore.
.PHONY: power-intent-sim-4-2 power-intent-check-fails-4-2
power-intent-sim-4-2: eco-4-2-sources
	@rm -f $(POWER_INTENT_4_2_BUILD)/failed
	$(call power_intent_run,POWER_INTENT_4_2,top,top_workload,+test=workload)
	$(call power_intent_run,POWER_INTENT_4_2,top,top_windows,+test=windows)
	$(call power_intent_run,POWER_INTENT_4_2,top,top_loss,+test=loss)
	$(call power_intent_run,POWER_INTENT_4_2,top,top_config,+test=config)
	$(call power_intent_run,POWER_INTENT_4_2,top,top_inactive_paths,+test=inactive_paths)
	@test ! -e $(POWER_INTENT_4_2_BUILD)/failed || \
	  { echo "power-intent-sim-4-2: failed: $$(tr '\n' ' ' < $(POWER_INTENT_4_2_BUILD)/failed)"; exit 1; }

# mutants
# Release 4.1's mutants of the top's gates and of the cell inside the gate
# wrapper, and two of release 4.2's mask. Each must fail with the message of
# the checker that watches the faulty gate.
POWER_INTENT_4_2_MUTANTS = config_enable config_test_enable loss_enable loss_test_enable \
  coefficient_enable coefficient_test_enable cell_enable cell_test_enable \
  drop_removed loss_enable_without_mask

POWER_INTENT_4_2_FILE_config_enable = cfg_decoder.sv
POWER_INTENT_4_2_EDIT_config_enable = "s/(~rst_n | write_valid)/(1'b1)/"
POWER_INTENT_4_2_ON_config_enable = top
POWER_INTENT_4_2_MESSAGE_config_enable = power intent: configuration gate

POWER_INTENT_4_2_FILE_config_test_enable = cfg_decoder.sv
POWER_INTENT_4_2_EDIT_config_test_enable = "/u_register_gate/,/);/s/(scan_en)/(~scan_en)/"
POWER_INTENT_4_2_ON_config_test_enable = top
POWER_INTENT_4_2_MESSAGE_config_test_enable = power intent: configuration gate

POWER_INTENT_4_2_FILE_loss_enable = loss_estimator.sv
POWER_INTENT_4_2_EDIT_loss_enable = "s/(~rst_n | report_active)/(1'b1)/"
POWER_INTENT_4_2_ON_loss_enable = top
POWER_INTENT_4_2_MESSAGE_loss_enable = power intent: loss average gate

POWER_INTENT_4_2_FILE_loss_test_enable = loss_estimator.sv
POWER_INTENT_4_2_EDIT_loss_test_enable = "/u_average_gate/,/);/s/(scan_en)/(~scan_en)/"
POWER_INTENT_4_2_ON_loss_test_enable = top
POWER_INTENT_4_2_MESSAGE_loss_test_enable = power intent: loss average gate

POWER_INTENT_4_2_FILE_coefficient_enable = issue_stage.sv
POWER_INTENT_4_2_EDIT_coefficient_enable = "s/(next_valid & ~next_drain & (next_address == 6'd0))/(1'b1)/"
POWER_INTENT_4_2_ON_coefficient_enable = top
POWER_INTENT_4_2_MESSAGE_coefficient_enable = power intent: chain coefficient gate

POWER_INTENT_4_2_FILE_coefficient_test_enable = issue_stage.sv
POWER_INTENT_4_2_EDIT_coefficient_test_enable = "/u_coefficient_gate/,/);/s/(scan_en)/(~scan_en)/"
POWER_INTENT_4_2_ON_coefficient_test_enable = top
POWER_INTENT_4_2_MESSAGE_coefficient_test_enable = power intent: chain coefficient gate

POWER_INTENT_4_2_FILE_cell_enable = clock_gate.sv
POWER_INTENT_4_2_EDIT_cell_enable = "s/\(\.ENA *\)(enable)/\1(1'b1)/"
POWER_INTENT_4_2_ON_cell_enable = top
POWER_INTENT_4_2_MESSAGE_cell_enable = power intent: gated clock

POWER_INTENT_4_2_FILE_cell_test_enable = clock_gate.sv
POWER_INTENT_4_2_EDIT_cell_test_enable = "s/\(\.SE *\)(test_enable)/\1(~test_enable)/"
POWER_INTENT_4_2_ON_cell_test_enable = top
POWER_INTENT_4_2_MESSAGE_cell_test_enable = power intent: gated clock

# Reports of masked paths update their averages again, as up to release
# 4.1. The averages' checker must catch it, whatever the bench finds.
POWER_INTENT_4_2_FILE_drop_removed = loss_estimator.sv
POWER_INTENT_4_2_EDIT_drop_removed = "s/= report_valid & path_mask\[report_path\];/= report_valid;/"
POWER_INTENT_4_2_ON_drop_removed = top
POWER_INTENT_4_2_RUN_drop_removed = +test=loss
POWER_INTENT_4_2_MESSAGE_drop_removed = power intent: loss average gate

# The gate also runs on reports of masked paths, while the averages still
# ignore them. Nothing changes at the ports.
POWER_INTENT_4_2_FILE_loss_enable_without_mask = loss_estimator.sv
POWER_INTENT_4_2_EDIT_loss_enable_without_mask = "/u_average_gate/,/);/s/(~rst_n | report_active)/(~rst_n | report_valid)/"
POWER_INTENT_4_2_ON_loss_enable_without_mask = top
POWER_INTENT_4_2_RUN_loss_enable_without_mask = +test=loss
POWER_INTENT_4_2_MESSAGE_loss_enable_without_mask = power intent: loss average gate

POWER_INTENT_4_2_MUTANT_RUN_top = +test=windows

power-intent-4-2-mutant-%: eco-4-2-sources
	$(call power_intent_mutant,POWER_INTENT_4_2,$*)

# The mutants' runs must first pass on release 4.2's own RTL.
power-intent-check-fails-4-2: power-intent-sim-4-2
	$(call power_intent_check_fails,power-intent-4-2-mutant-,$(POWER_INTENT_4_2_MUTANTS))
