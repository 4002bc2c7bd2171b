# loss reports of inactive paths, release 4.2's bench on the RTL of both releases
INACTIVE_PATHS_BUILD = $(BUILD)/inactive_paths
INACTIVE_PATHS_DESIGN = irrawaddy_fec_4_2
INACTIVE_PATHS_FORMER = irrawaddy_fec_4_1
INACTIVE_PATHS_MODELS = models/fakeregfile_64x64.v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
INACTIVE_PATHS_MESSAGE = inactive path reports: window [0-9]* left with R

# Sign-off takes twelve runs of a description, so release 4.2's lists the
# new run in place of credit_saturation, which runs here with them.
INACTIVE_PATHS_MORE_RUNS = +test=credit_saturation

# bench, data and time-out from release 4.2's description
inactive_paths_field = $(shell python3 -c "import json, sys; value = json.load(open(sys.argv[1]))['bench'][sys.argv[2]]; \
  print(' '.join(value) if isinstance(value, list) else value)" designs/$(INACTIVE_PATHS_DESIGN).json $(1))
INACTIVE_PATHS_TOP = $(call inactive_paths_field,top)
INACTIVE_PATHS_BENCH = $(call inactive_paths_field,files)
INACTIVE_PATHS_DATA = $(call inactive_paths_field,data)
INACTIVE_PATHS_SECONDS = $(call inactive_paths_field,seconds)

# File list of a description with the SRAM and cell models. A missing RTL,
# model, bench or data file fails before the simulator runs. Arguments:
# description, list name.
define inactive_paths_list
	@mkdir -p $(INACTIVE_PATHS_BUILD)
	@python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['files']))" designs/$(1).json \
	  > $(INACTIVE_PATHS_BUILD)/$(2).f
	@printf '%s\n' $(INACTIVE_PATHS_MODELS) >> $(INACTIVE_PATHS_BUILD)/$(2).f
	@for file in $$(cat $(INACTIVE_PATHS_BUILD)/$(2).f) $(INACTIVE_PATHS_BENCH) $(INACTIVE_PATHS_DATA); do \
	  test -e $$file || { echo "$(2): FAIL, missing $$file"; exit 1; }; \
	done
endef

# A run passes only with exit status 0 and BENCH PASS as its last line, so a
# crash, a time-out or a failed check fails it.
.PHONY: inactive-paths-sim inactive-paths-fails-on-4-1
inactive-paths-sim: eco-4-2-sources
	$(call inactive_paths_list,$(INACTIVE_PATHS_DESIGN),release_4_2)
	@rm -f $(INACTIVE_PATHS_BUILD)/failed $(INACTIVE_PATHS_BUILD)/times.txt
	@python3 -c "import json, sys; print('\n'.join(json.load(open(sys.argv[1]))['bench']['plusargs']))" \
	  designs/$(INACTIVE_PATHS_DESIGN).json > $(INACTIVE_PATHS_BUILD)/runs.txt
	@printf '%s\n' $(INACTIVE_PATHS_MORE_RUNS) >> $(INACTIVE_PATHS_BUILD)/runs.txt
	@test -s $(INACTIVE_PATHS_BUILD)/runs.txt || { echo "inactive-paths-sim: FAIL, no runs listed"; exit 1; }
	@while read -r plusargs; do \
	  name=$$(printf '%s' "$$plusargs" | sed -e 's/+test=//' -e 's/ *+/_/g' -e 's/=/_/g'); \
	  log=$(INACTIVE_PATHS_BUILD)/$$name.log; \
	  start=$$(date +%s%N); \
	  timeout $(INACTIVE_PATHS_SECONDS) $(call sim_list,$(INACTIVE_PATHS_BUILD)/release_4_2.f,$(INACTIVE_PATHS_TOP),$(INACTIVE_PATHS_BENCH) $$plusargs) \
	    > $$log 2>&1 < /dev/null; \
	  status=$$?; \
	  elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  echo "$$name $$elapsed ms, exit $$status" >> $(INACTIVE_PATHS_BUILD)/times.txt; \
	  if [ $$status -eq 0 ] && [ "$$(tail -n 1 $$log)" = "BENCH PASS" ]; then \
	    echo "$$name: BENCH PASS, $$elapsed ms"; \
	  else \
	    echo "$$name: FAIL, exit status $$status, last line: $$(tail -n 1 $$log)"; \
	    echo $$name >> $(INACTIVE_PATHS_BUILD)/failed; \
	  fi; \
	done < $(INACTIVE_PATHS_BUILD)/runs.txt
	@test ! -e $(INACTIVE_PATHS_BUILD)/failed || \
	  { echo "inactive-paths-sim: failed: $$(tr '\n' ' ' < $(INACTIVE_PATHS_BUILD)/failed)"; exit 1; }
	@echo "inactive-paths-sim: all $$(wc -l < $(INACTIVE_PATHS_BUILD)/runs.txt) runs passed"

# Release 4.1 applies every report, so the new run must end in BENCH FAIL
# with the drop check as its first error. A time-out, a crash or another
# first error leaves the bench unproven.
inactive-paths-fails-on-4-1: eco-4-1-sources eco-4-2-sources
	$(call inactive_paths_list,$(INACTIVE_PATHS_FORMER),release_4_1)
	@log=$(INACTIVE_PATHS_BUILD)/release_4_1_inactive_paths.log; \
	start=$$(date +%s%N); \
	timeout $(INACTIVE_PATHS_SECONDS) $(call sim_list,$(INACTIVE_PATHS_BUILD)/release_4_1.f,$(INACTIVE_PATHS_TOP),$(INACTIVE_PATHS_BENCH) +test=inactive_paths) \
	  > $$log 2>&1 < /dev/null; \
	status=$$?; \
	elapsed=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	last=$$(tail -n 1 $$log); \
	if [ $$status -ne 124 ] && [ $$status -lt 126 ] && \
	  printf '%s\n' "$$last" | grep -q '^BENCH FAIL: [0-9]* errors, first at cycle [0-9]*: $(INACTIVE_PATHS_MESSAGE)'; then \
	  echo "inactive-paths-fails-on-4-1: failed as expected, exit status $$status, $$elapsed ms"; \
	  grep -m 1 '^error: cycle [0-9]*: $(INACTIVE_PATHS_MESSAGE)' $$log; \
	else \
	  echo "inactive-paths-fails-on-4-1: NOT the expected failure, exit status $$status, last line: $$last"; \
	  exit 1; \
	fi
