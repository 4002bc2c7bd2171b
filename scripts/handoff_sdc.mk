# Release 3.0's hand-off constraints, with one definition of each clock
# The grade's SDC sources the 1.0 GHz file and then defines the clock again
# at 909 ps. Tools differ in what a redefinition keeps, so the hand-off file
# puts the grade's definition in place of the first one.
HANDOFF_SDC_3_0_BUILD = $(BUILD)/handoff_sdc_3_0
HANDOFF_SDC_3_0_LEVELS = fec_slice irrawaddy_fec
HANDOFF_SDC_3_0_MODES = flow func shift
HANDOFF_SDC_3_0_FILES = $(foreach level,$(HANDOFF_SDC_3_0_LEVELS),$(foreach mode,$(HANDOFF_SDC_3_0_MODES),$(HANDOFF_SDC_3_0_BUILD)/$(level)/$(mode).sdc))

define handoff_sdc_3_0_write
$(HANDOFF_SDC_3_0_BUILD)/$(1)/$(2).sdc: constraints/$(1)_3_0/$(2).sdc constraints/$(1)/$(2).sdc scripts/handoff_sdc.py
	@mkdir -p $$(@D)
	python3 scripts/handoff_sdc.py write $$< $$@
endef
$(foreach level,$(HANDOFF_SDC_3_0_LEVELS),$(foreach mode,$(HANDOFF_SDC_3_0_MODES),$(eval $(call handoff_sdc_3_0_write,$(level),$(mode)))))

.PHONY: handoff-3-0-sdc handoff-3-0-sdc-check handoff-3-0-sdc-check-fails
handoff-3-0-sdc: $(HANDOFF_SDC_3_0_FILES)

$(HANDOFF_SDC_3_0_BUILD)/check.passed: $(HANDOFF_SDC_3_0_FILES) scripts/handoff_sdc.py
	@rm -f $@
	python3 scripts/handoff_sdc.py check $(HANDOFF_SDC_3_0_FILES)
	@touch $@

# routed top, timed with the sign-off SDC and with the hand-off file
# Each run is a session of its own on the top's netlist, the slice's Liberty
# view and the top's parasitics from its sign-off run.
HANDOFF_SDC_3_0_TIMING = $(HANDOFF_SDC_3_0_BUILD)/timing
HANDOFF_SDC_3_0_TIMING_MODES = func shift
HANDOFF_SDC_3_0_CORNERS = SS FF
HANDOFF_SDC_3_0_THREADS = 4
HANDOFF_SDC_3_0_SIGNOFF_CONFIG = signoff/irrawaddy_fec_3_0.toml
HANDOFF_SDC_3_0_SIGNOFF_SDC_DIR = constraints/irrawaddy_fec_3_0
HANDOFF_SDC_3_0_TOP_NETLIST = $(BUILD)/irrawaddy_fec_3_0/final.v
HANDOFF_SDC_3_0_SLICE_VIEWS = $(BUILD)/fec_slice_3_0/views
HANDOFF_SDC_3_0_PARASITICS = $(BUILD)/signoff/irrawaddy_fec_3_0/parasitics
HANDOFF_SDC_3_0_PAIRS = $(foreach mode,$(HANDOFF_SDC_3_0_TIMING_MODES),$(foreach corner,$(HANDOFF_SDC_3_0_CORNERS),$(mode)_$(corner)))

# lines that every report must hold
HANDOFF_SDC_3_0_REPORT_LINES = '^top irrawaddy_fec, mode [a-z]+, corner [A-Z]+$$' \
  '^setup worst slack -?[0-9]+\.[0-9]+ ps$$' '^hold worst slack -?[0-9]+\.[0-9]+ ps$$' \
  '^setup endpoints [1-9][0-9]*$$' '^hold endpoints [1-9][0-9]*$$' '^clock clk period [0-9]+\.[0-9]+ ps$$' \
  '^clock clk setup uncertainty [0-9]+\.[0-9]+ ps$$' '^clock clk hold uncertainty [0-9]+\.[0-9]+ ps$$'

HANDOFF_SDC_3_0_MODE_SDC = import sys, tomllib; \
  modes = {mode["name"]: mode["sdc"] for mode in tomllib.load(open(sys.argv[1], "rb"))["mode"]}; \
  sys.exit(modes.get(sys.argv[2]) != [sys.argv[3]])

# The runs take a lock, so that under make -j they still run one at a time
# and use no more than HANDOFF_SDC_3_0_THREADS threads together.
# Arguments: mode, corner, name of the constraints (signoff or handoff), SDC.
define handoff_sdc_3_0_timing
$(HANDOFF_SDC_3_0_TIMING)/$(1)_$(2)_$(3).rpt: private PNR_THREADS = $(HANDOFF_SDC_3_0_THREADS)
$(HANDOFF_SDC_3_0_TIMING)/$(1)_$(2)_$(3).rpt: $(HANDOFF_SDC_3_0_TOP_NETLIST) $(HANDOFF_SDC_3_0_SLICE_VIEWS)/fec_slice_$(2).lib \
  $(HANDOFF_SDC_3_0_PARASITICS)/$(2).spef $(4) scripts/handoff_sdc.tcl
	@mkdir -p $$(@D)
	@rm -f $$@ $$@.new $$(@:.rpt=_effective.sdc)
	@echo "timing $(1) $(2) with $(4) ..."
	@start=$$$$(date +%s); \
	flock $$(@D)/sta.lock env TOP=irrawaddy_fec SLICE=fec_slice MODE=$(1) CORNER=$(2) LIBS='$$(strip $$(CHECKS_LIBS_$(2)))' \
	  SLICE_LIB=$(HANDOFF_SDC_3_0_SLICE_VIEWS)/fec_slice_$(2).lib TOP_NETLIST=$(HANDOFF_SDC_3_0_TOP_NETLIST) \
	  TOP_SPEF=$(HANDOFF_SDC_3_0_PARASITICS)/$(2).spef SDC=$(4) REPORT=$$@.new CONSTRAINTS=$$(@:.rpt=_effective.sdc) \
	  $$(PNR) scripts/handoff_sdc.tcl > $$(@:.rpt=.log) 2>&1; status=$$$$?; \
	echo "timing $(1) $(2) $(3) $$$$(( $$$$(date +%s) - start )) s, exit $$$$status" | tee -a $(HANDOFF_SDC_3_0_TIMING)/times.txt; \
	if [ $$$$status -ne 0 ] || [ ! -s $$@.new ]; then grep '^FAIL' $$(@:.rpt=.log) || tail -20 $$(@:.rpt=.log); exit 1; fi
	@for pattern in $$(HANDOFF_SDC_3_0_REPORT_LINES); do \
	  grep -Eq "$$$$pattern" $$@.new || { echo "FAIL $$@: no line matching $$$$pattern"; exit 1; }; \
	done
	@mv $$@.new $$@
endef

# The comparison stops where the sign-off configuration names another SDC
# for the mode than the one timed here.
define handoff_sdc_3_0_pair
$(call handoff_sdc_3_0_timing,$(1),$(2),signoff,$(HANDOFF_SDC_3_0_SIGNOFF_SDC_DIR)/$(1).sdc)
$(call handoff_sdc_3_0_timing,$(1),$(2),handoff,$(HANDOFF_SDC_3_0_BUILD)/irrawaddy_fec/$(1).sdc)

$(HANDOFF_SDC_3_0_TIMING)/$(1)_$(2)_signoff.rpt: $(HANDOFF_SDC_3_0_SIGNOFF_CONFIG) constraints/irrawaddy_fec/$(1).sdc
$(HANDOFF_SDC_3_0_TIMING)/$(1)_$(2)_handoff.rpt: | $(HANDOFF_SDC_3_0_BUILD)/check.passed

$(HANDOFF_SDC_3_0_TIMING)/$(1)_$(2).same: $(HANDOFF_SDC_3_0_TIMING)/$(1)_$(2)_signoff.rpt $(HANDOFF_SDC_3_0_TIMING)/$(1)_$(2)_handoff.rpt
	@rm -f $$@
	@python3 -c '$$(HANDOFF_SDC_3_0_MODE_SDC)' $(HANDOFF_SDC_3_0_SIGNOFF_CONFIG) $(1) $(HANDOFF_SDC_3_0_SIGNOFF_SDC_DIR)/$(1).sdc || \
	  { echo "FAIL $(HANDOFF_SDC_3_0_SIGNOFF_CONFIG) names another SDC than $(HANDOFF_SDC_3_0_SIGNOFF_SDC_DIR)/$(1).sdc for mode $(1)"; exit 1; }
	@cmp $$^ || { diff $$^; echo "FAIL mode $(1), corner $(2): the hand-off SDC times the top differently"; exit 1; }
	@cmp $$(^:.rpt=_effective.sdc) || \
	  { diff $$(^:.rpt=_effective.sdc) | head -20; echo "FAIL mode $(1), corner $(2): the constraints read back differ"; exit 1; }
	@touch $$@
endef
$(foreach mode,$(HANDOFF_SDC_3_0_TIMING_MODES),$(foreach corner,$(HANDOFF_SDC_3_0_CORNERS),$(eval $(call handoff_sdc_3_0_pair,$(mode),$(corner)))))

handoff-3-0-sdc-check: $(HANDOFF_SDC_3_0_BUILD)/check.passed $(foreach pair,$(HANDOFF_SDC_3_0_PAIRS),$(HANDOFF_SDC_3_0_TIMING)/$(pair).same)
	@printf '%-6s %-6s %9s %9s %8s %8s %9s %8s %8s\n' mode corner setup_ps hold_ps setup_n hold_n period_ps setup_unc hold_unc
	@for pair in $(HANDOFF_SDC_3_0_PAIRS); do \
	  awk -v pair=$$pair '/worst slack/ { worst[$$1] = $$4 } / endpoints / { ends[$$1] = $$3 } / period / { period = $$4 } \
	    / uncertainty / { margin[$$3] = $$5 } \
	    END { split(pair, key, "_"); printf "%-6s %-6s %9s %9s %8s %8s %9s %8s %8s\n", key[1], key[2], worst["setup"], \
	      worst["hold"], ends["setup"], ends["hold"], period, margin["setup"], margin["hold"] }' \
	    $(HANDOFF_SDC_3_0_TIMING)/$${pair}_handoff.rpt; \
	done
	@echo "PASS the hand-off SDC times the top as the sign-off SDC does in $(HANDOFF_SDC_3_0_PAIRS)"

# The check must fail on the in-line copies that synthesis reads. The grade's
# shift SDC defines no clock of its own, so its copies hold one definition
# and must pass, and the copies of flow and func must each be flagged.
HANDOFF_SDC_3_0_INLINE = $(foreach level,$(HANDOFF_SDC_3_0_LEVELS),$(foreach mode,$(HANDOFF_SDC_3_0_MODES),$(BUILD)/constraints_3_0/$(level)/$(mode).sdc))
HANDOFF_SDC_3_0_REDEFINED = $(foreach level,$(HANDOFF_SDC_3_0_LEVELS),$(foreach mode,flow func,$(BUILD)/constraints_3_0/$(level)/$(mode).sdc))
HANDOFF_SDC_3_0_SINGLE = $(filter-out $(HANDOFF_SDC_3_0_REDEFINED),$(HANDOFF_SDC_3_0_INLINE))

handoff-3-0-sdc-check-fails: $(HANDOFF_SDC_3_0_INLINE) scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF_SDC_3_0_BUILD)
	@if python3 scripts/handoff_sdc.py check $(HANDOFF_SDC_3_0_INLINE) > $(HANDOFF_SDC_3_0_BUILD)/inline_check.txt; then \
	  cat $(HANDOFF_SDC_3_0_BUILD)/inline_check.txt; echo "FAIL the check passed on the in-line copies"; exit 1; fi
	@cat $(HANDOFF_SDC_3_0_BUILD)/inline_check.txt
	@for file in $(HANDOFF_SDC_3_0_REDEFINED); do \
	  grep -q "^FAIL $$file: clock clk is created 2 times" $(HANDOFF_SDC_3_0_BUILD)/inline_check.txt || \
	    { echo "FAIL $$file was not flagged"; exit 1; }; \
	done
	@for file in $(HANDOFF_SDC_3_0_SINGLE); do \
	  grep -q "^PASS $$file:" $(HANDOFF_SDC_3_0_BUILD)/inline_check.txt || { echo "FAIL $$file did not pass"; exit 1; }; \
	done
	@echo "PASS the check flagged the $(words $(HANDOFF_SDC_3_0_REDEFINED)) in-line copies that define clk twice"
