# sign-off's workload power by unit and pipeline stage
# Registers, macros, gates and port cells are grouped by name, and every
# other cell joins the group of the first of those that its outputs reach.
POWER_BREAKDOWN_BUILD = $(BUILD)/power_breakdown

POWER_BREAKDOWN_SLICE_GROUPS = \
  --group 'macros=g_row.*u_macro' \
  --group 'SRAM port gates=.*u_(read|write)_gate.*' \
  --group 'product gates=.*u_product_gate.*' \
  --group 'lane 0 gate=u_lane_gate.*' \
  --group 'port buffers=(input|output)[0-9]+' \
  --group 'S2 products=g_row.*s2_product.*' \
  --group 'S1 lane 0=(s1_lane_0.*|s1_lanes\[([0-9]|[1-5][0-9]|6[0-3])\].*)' \
  --group 'S1 lanes 1 to 3=s1_lanes.*' \
  --group 'S1 control=s1_.*' \
  --group 'S2 control and lane=s2_.*' \
  --group 'S3=s3_.*' \
  --group 'spares=spare.*' \
  --group 'reset station=station.*'

POWER_BREAKDOWN_TOP_GROUPS = \
  --group 'clock gates=u_.*u_(register|average|coefficient)_gate.*' \
  --group 'port delay cells=input[0-9]+' \
  --group 'hold buffers=hold[0-9]+' \
  --group 'port buffers=output[0-9]+' \
  --group 'west port=u_west_port.*' \
  --group 'issue stage, lanes=u_issue_stage\.(north|south)_lanes.*' \
  --group 'issue stage, coefficients=u_issue_stage\.(north|south)_coefficients.*' \
  --group 'issue stage, control and descriptor=u_issue_stage.*' \
  --group 'descriptor stations=desc_station.*' \
  --group 'east port=u_east_port.*' \
  --group 'loss estimator=u_loss_estimator.*' \
  --group 'configuration=u_cfg_decoder.*' \
  --group 'descriptor builder=u_desc_builder.*' \
  --group 'redundancy selector=u_redundancy_selector.*' \
  --group 'reset tree and credit stations=(u_reset_tree|credit_station).*' \
  --group 'spares=spare.*'

# Arguments: release tag, level, groups.
define power_breakdown
$(POWER_BREAKDOWN_BUILD)/$(2)_$(1).tsv: $(BUILD)/$(2)_$(1)/final.v $(BUILD)/signoff/$(2)_$(1)/power/instances.tsv \
  scripts/power_breakdown.py
	@mkdir -p $$(@D)
	python3 scripts/power_breakdown.py --netlist $(BUILD)/$(2)_$(1)/final.v \
	  --power $(BUILD)/signoff/$(2)_$(1)/power/instances.tsv $(3) --output $$@
	@column -t -s '	' $$@
endef
$(foreach release,4_0 4_1,$(eval $(call power_breakdown,$(release),fec_slice,$(POWER_BREAKDOWN_SLICE_GROUPS))))
$(foreach release,4_0 4_1,$(eval $(call power_breakdown,$(release),irrawaddy_fec,$(POWER_BREAKDOWN_TOP_GROUPS))))

.PHONY: power-breakdown
power-breakdown: $(foreach release,4_0 4_1,$(foreach level,fec_slice irrawaddy_fec,$(POWER_BREAKDOWN_BUILD)/$(level)_$(release).tsv))
