# clock arrival at the eight slices' clock pins of a routed top, the slices
# as timing views, one session for each corner with both modes
CLOCK_SPREAD_BUILD = $(CHECKS_BUILD)/clock_spread
CLOCK_SPREAD_TOP = $(IRRAWADDY_FEC_BUILD)
CLOCK_SPREAD_PARASITICS = $(CHECKS_TOP_PARASITICS)
CLOCK_SPREAD_SLICE_VIEWS = $(CHECKS_SLICE_VIEWS)
CLOCK_SPREAD_SDC_DIR = $(CHECKS_SDC_DIR)
CLOCK_SPREAD_MODES = func shift
CLOCK_SPREAD_CORNERS = SS FF
CLOCK_SPREAD_SLICES = 8
CLOCK_SPREAD_LIMIT = 5

# Arguments: corner, parasitics folder, report folder.
define clock_spread_command
env TOP=irrawaddy_fec SLICE=fec_slice CLOCK_PIN=clk CORNER=$(1) MODES='$(CLOCK_SPREAD_MODES)' \
  LIBS='$(strip $(CHECKS_LIBS_$(1)))' SLICE_LIB=$(CLOCK_SPREAD_SLICE_VIEWS)/fec_slice_$(1).lib \
  TOP_NETLIST=$(CLOCK_SPREAD_TOP)/final.v TOP_SPEF=$(2)/$(1).spef SDC_DIR=$(CLOCK_SPREAD_SDC_DIR) \
  SLICES=$(CLOCK_SPREAD_SLICES) LIMIT=$(CLOCK_SPREAD_LIMIT) REPORT=$(3)/$(1).rpt TABLE=$(3)/$(1).tsv \
  $(PNR) scripts/clock_spread.tcl
endef

define clock_spread
$(CLOCK_SPREAD_BUILD)/$(1).passed: private PNR_THREADS = $(CHECKS_THREADS)
$(CLOCK_SPREAD_BUILD)/$(1).passed: $(CLOCK_SPREAD_TOP)/final.v $(CLOCK_SPREAD_SLICE_VIEWS)/fec_slice_$(1).lib \
  $(CLOCK_SPREAD_PARASITICS)/$(1).spef $(foreach mode,$(CLOCK_SPREAD_MODES),$(CLOCK_SPREAD_SDC_DIR)/$(mode).sdc) \
  scripts/clock_spread.tcl
	@mkdir -p $$(@D)
	@rm -f $$@
	@echo "clock spread $(1) ..."
	@$$(call clock_spread_command,$(1),$(CLOCK_SPREAD_PARASITICS),$(CLOCK_SPREAD_BUILD)) > $$(@:.passed=.log) 2>&1 || \
	  { grep -h '^mode ' $$(@:.passed=.log); grep '^FAIL' $$(@:.passed=.log) || tail -20 $$(@:.passed=.log); exit 1; }
	@grep -h '^mode ' $$(@:.passed=.log)
	@touch $$@
endef
$(foreach corner,$(CLOCK_SPREAD_CORNERS),$(eval $(call clock_spread,$(corner))))

.PHONY: clock-spread
clock-spread: $(foreach corner,$(CLOCK_SPREAD_CORNERS),$(CLOCK_SPREAD_BUILD)/$(corner).passed)

# Release 4.2's top, whose column 0 is clocked later than the others, must
# fail on the spread at each corner, and a run without its parasitics must
# fail on the missing file.
CLOCK_SPREAD_NEGATIVE = $(BUILD)/clock_spread_negative_4_2
CLOCK_SPREAD_4_2 = CLOCK_SPREAD_BUILD=$(CLOCK_SPREAD_NEGATIVE) CLOCK_SPREAD_TOP=$(RELEASE_4_2_TOP) \
  CLOCK_SPREAD_PARASITICS=$(RELEASE_4_2_PARASITICS) CLOCK_SPREAD_SLICE_VIEWS=$(RELEASE_4_1_SLICE)/views \
  CLOCK_SPREAD_SDC_DIR=$(RELEASE_4_2_SDC_DIR)

.PHONY: release-4-2-clock-spread-fails
release-4-2-clock-spread-fails:
	@mkdir -p $(CLOCK_SPREAD_NEGATIVE)
	@if $(MAKE) --no-print-directory -k clock-spread $(CLOCK_SPREAD_4_2) > $(CLOCK_SPREAD_NEGATIVE)/make.log 2>&1; then \
	  echo "the check passed on release 4.2's top"; exit 1; fi
	@for corner in $(CLOCK_SPREAD_CORNERS); do \
	  grep -E '^FAIL slice clock spread, corner '$$corner': mode .* over' $(CLOCK_SPREAD_NEGATIVE)/$$corner.log || \
	  { tail -20 $(CLOCK_SPREAD_NEGATIVE)/$$corner.log; echo "corner $$corner failed, but not on the spread"; exit 1; }; \
	done
	@mkdir -p $(CLOCK_SPREAD_NEGATIVE)/no_parasitics
	@if $(MAKE) --no-print-directory -s clock-spread-no-parasitics $(CLOCK_SPREAD_4_2) \
	  > $(CLOCK_SPREAD_NEGATIVE)/no_parasitics/SS.log 2>&1; then echo "the check passed without parasitics"; exit 1; fi
	@grep -E '^FAIL TOP_SPEF file .* is missing' $(CLOCK_SPREAD_NEGATIVE)/no_parasitics/SS.log

.PHONY: clock-spread-no-parasitics
clock-spread-no-parasitics: private PNR_THREADS = $(CHECKS_THREADS)
clock-spread-no-parasitics:
	$(call clock_spread_command,SS,$(CLOCK_SPREAD_NEGATIVE)/no_parasitics,$(CLOCK_SPREAD_NEGATIVE)/no_parasitics)
