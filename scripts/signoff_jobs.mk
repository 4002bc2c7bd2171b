# Sign-off of every release runs as jobs of three kinds: the layout of one
# level, the sign-off run of one configuration, and a release's own checks.
# Layouts and own checks call make on build folders that releases share (the
# patched sources, a frozen start, a slice's views), and each make writes the
# input hashes of the stages it reads, so these jobs form one lane and run one
# at a time. Runs only read the build folders and write their own under
# build/signoff, so they form a second lane beside the first.
#
# A run keeps every core it is given busy, most of all in the DRC windows of
# a top, so two runs side by side take as long as one after the other. The
# runs therefore go one at a time on SIGNOFF_CORES, and the lane takes the
# other three of the 15 cores. Its own checks use two or three threads, and
# its layouts six (tools/), which the first runs share for about 20 minutes.
SIGNOFF_SLOTS = 2
SIGNOFF_CORES = 12
SIGNOFF_RUN = signoff run -j $(SIGNOFF_CORES)
SIGNOFF_JOBS_BUILD = $(BUILD)/signoff_jobs
SIGNOFF_RELEASES = 1.0 1.1 2.0 2.1 3.0 4.0 4.1 4.2 5.0

# The jobs' make calls run one recipe at a time, as they would alone, so that
# no call starts more tools than its thread counts allow.
SIGNOFF_MAKE = $(MAKE) -j1

# jobs of each release
SIGNOFF_JOBS_1.0 = layout-fec_slice layout-irrawaddy_fec run-fec_slice run-irrawaddy_fec checks-1-0
SIGNOFF_JOBS_1.1 = layout-irrawaddy_fec_eco run-irrawaddy_fec_eco checks-1-1
SIGNOFF_JOBS_2.0 = layout-fec_slice_2_0 layout-irrawaddy_fec_2_0 run-fec_slice_2_0 run-irrawaddy_fec_2_0 checks-2-0
SIGNOFF_JOBS_2.1 = layout-irrawaddy_fec_2_1 run-irrawaddy_fec_2_1 checks-2-1
SIGNOFF_JOBS_3.0 = layout-fec_slice_3_0 layout-irrawaddy_fec_3_0 run-fec_slice_3_0 run-irrawaddy_fec_3_0 checks-3-0
SIGNOFF_JOBS_4.0 = layout-fec_slice_4_0 layout-irrawaddy_fec_4_0 layout-irrawaddy_fec_2_1-without-slices \
  run-fec_slice_4_0 run-irrawaddy_fec_4_0 checks-4-0
SIGNOFF_JOBS_4.1 = layout-fec_slice_4_1 layout-irrawaddy_fec_4_1 run-fec_slice_4_1 run-irrawaddy_fec_4_1 checks-4-1
SIGNOFF_JOBS_4.2 = layout-irrawaddy_fec_4_2 run-irrawaddy_fec_4_2 checks-4-2
SIGNOFF_JOBS_5.0 = layout-fec_slice_5_0 layout-irrawaddy_fec_5_0 run-fec_slice_5_0 run-irrawaddy_fec_5_0 checks-5-0

# The lane builds every layout first, since the runs wait for them, and then
# takes the own checks in release order. Runs follow in release order.
SIGNOFF_LANE_ORDER = \
  layout-fec_slice layout-irrawaddy_fec layout-irrawaddy_fec_eco \
  layout-fec_slice_2_0 layout-irrawaddy_fec_2_0 layout-irrawaddy_fec_2_1 \
  layout-fec_slice_3_0 layout-irrawaddy_fec_3_0 layout-irrawaddy_fec_2_1-without-slices \
  layout-fec_slice_4_0 layout-irrawaddy_fec_4_0 layout-fec_slice_4_1 layout-irrawaddy_fec_4_1 \
  layout-irrawaddy_fec_4_2 layout-fec_slice_5_0 layout-irrawaddy_fec_5_0 \
  checks-1-0 checks-1-1 checks-2-0 checks-2-1 checks-3-0 checks-4-0 checks-4-1 checks-4-2 checks-5-0
SIGNOFF_RUN_ORDER = \
  run-fec_slice run-irrawaddy_fec run-irrawaddy_fec_eco run-fec_slice_2_0 run-irrawaddy_fec_2_0 \
  run-irrawaddy_fec_2_1 run-fec_slice_3_0 run-irrawaddy_fec_3_0 run-fec_slice_4_0 run-irrawaddy_fec_4_0 \
  run-fec_slice_4_1 run-irrawaddy_fec_4_1 run-irrawaddy_fec_4_2 run-fec_slice_5_0 run-irrawaddy_fec_5_0

# Arguments: releases.
signoff_jobs_of = $(filter $(foreach release,$(1),$(SIGNOFF_JOBS_$(release))),$(SIGNOFF_LANE_ORDER) $(SIGNOFF_RUN_ORDER))

SIGNOFF_SELECTED = $(call signoff_jobs_of,$(SIGNOFF_RELEASES))
SIGNOFF_LANE = $(filter $(SIGNOFF_SELECTED),$(SIGNOFF_LANE_ORDER))

# A job of a release that is not selected is taken as done, as a release
# signed off alone takes the earlier releases' builds as they are.
signoff_present = $(filter $(SIGNOFF_SELECTED),$(1))

# Arguments: job, jobs whose files it reads, jobs that it only follows.
# A job whose inputs failed is not run and counts as failed. One that only
# follows, such as a top's run after its slice's, runs whatever the verdict.
define signoff_edges
$(1): $(call signoff_present,$(2) $(3))
$(1): private SIGNOFF_NEEDS = $(call signoff_present,$(2))
endef

# Arguments: jobs in lane order.
define signoff_chain
$(if $(word 2,$(1)),$(eval $(word 2,$(1)): $(word 1,$(1)))$(call signoff_chain,$(wordlist 2,$(words $(1)),$(1))))
endef
$(call signoff_chain,$(SIGNOFF_LANE))
$(call signoff_chain,$(filter $(SIGNOFF_SELECTED),$(SIGNOFF_RUN_ORDER)))

# One job: its output goes to its log and is printed when it ends, and its
# exit status and time to its status file. The job itself always succeeds,
# so that make goes on with every other job; the verdict is summed up below.
# Arguments: commands.
define signoff_job
	@mkdir -p $(SIGNOFF_JOBS_BUILD)
	@log=$(SIGNOFF_JOBS_BUILD)/$@.log; result=$(SIGNOFF_JOBS_BUILD)/$@.status; \
	for needed in $(SIGNOFF_NEEDS); do \
	  if [ "$$(cut -d' ' -f1 $(SIGNOFF_JOBS_BUILD)/$$needed.status 2>/dev/null)" != 0 ]; then \
	    echo "$@ not run: $$needed failed" | tee $$log; echo "blocked 0" > $$result; exit 0; \
	  fi; \
	done; \
	echo "=== $@"; \
	start=$$(date +%s); \
	( $(1) ) > $$log 2>&1; status=$$?; \
	cat $$log; \
	echo "$$status $$(( $$(date +%s) - start ))" > $$result; \
	echo "=== $@ exit $$status after $$(( $$(date +%s) - start )) s"
endef

# verdict of the selected jobs, one line each
# Arguments: releases.
define signoff_summary
	@echo; \
	failed=0; \
	for job in $(call signoff_jobs_of,$(1)); do \
	  read -r status seconds 2>/dev/null < $(SIGNOFF_JOBS_BUILD)/$$job.status || { status="no result"; seconds=0; }; \
	  case "$$status" in \
	    0) outcome=pass ;; \
	    blocked) outcome="FAIL (inputs failed)"; failed=1 ;; \
	    [0-9]*) outcome="FAIL (exit $$status)"; failed=1 ;; \
	    *) outcome="FAIL ($$status)"; failed=1 ;; \
	  esac; \
	  verdict=$$(grep -h '^SIGNOFF ' $(SIGNOFF_JOBS_BUILD)/$$job.log 2>/dev/null | tail -1); \
	  printf '%-44s %-22s %6s s  %s\n' "$$job" "$$outcome" "$$seconds" "$$verdict"; \
	done; \
	exit $$failed
endef

# The summary is a recipe line of its own, so that make -n prints it and the
# jobs' commands without running them.
# Arguments: releases.
define signoff_releases
	@mkdir -p $(SIGNOFF_JOBS_BUILD)
	@rm -f $(foreach job,$(call signoff_jobs_of,$(1)),$(SIGNOFF_JOBS_BUILD)/$(job).status $(SIGNOFF_JOBS_BUILD)/$(job).log)
	+-$(MAKE) -j$(SIGNOFF_SLOTS) --output-sync=recurse signoff-jobs SIGNOFF_RELEASES='$(1)'
endef

# Every level from RTL to GDS and its sign-off, ECOs included, then the
# project's own checks, which read the top's extracted parasitics from its
# run. Make fails at the end if any job failed.
.PHONY: signoff signoff-jobs signoff-eco signoff-2-0 signoff-2-1 signoff-3-0 signoff-4-0 signoff-4-1 signoff-4-2 signoff-5-0
signoff:
	$(call signoff_releases,$(SIGNOFF_RELEASES))
	$(call signoff_summary,$(SIGNOFF_RELEASES))

signoff-jobs: $(SIGNOFF_SELECTED)

# one release with its own checks, on the earlier releases' builds
signoff-eco:
	$(call signoff_releases,1.1)
	$(call signoff_summary,1.1)

signoff-2-0:
	$(call signoff_releases,2.0)
	$(call signoff_summary,2.0)

signoff-2-1:
	$(call signoff_releases,2.1)
	$(call signoff_summary,2.1)

signoff-3-0:
	$(call signoff_releases,3.0)
	$(call signoff_summary,3.0)

signoff-4-0:
	$(call signoff_releases,4.0)
	$(call signoff_summary,4.0)

signoff-4-1:
	$(call signoff_releases,4.1)
	$(call signoff_summary,4.1)

signoff-4-2:
	$(call signoff_releases,4.2)
	$(call signoff_summary,4.2)

signoff-5-0:
	$(call signoff_releases,5.0)
	$(call signoff_summary,5.0)

.PHONY: $(SIGNOFF_LANE_ORDER) $(SIGNOFF_RUN_ORDER)

# release 1.0
$(eval $(call signoff_edges,layout-irrawaddy_fec,layout-fec_slice,))
$(eval $(call signoff_edges,run-fec_slice,layout-fec_slice,))
$(eval $(call signoff_edges,run-irrawaddy_fec,layout-fec_slice layout-irrawaddy_fec,run-fec_slice))
$(eval $(call signoff_edges,checks-1-0,layout-fec_slice layout-irrawaddy_fec,run-fec_slice run-irrawaddy_fec))

layout-fec_slice:
	$(call signoff_job,$(SIGNOFF_MAKE) fec_slice)

layout-irrawaddy_fec:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec)

run-fec_slice:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/fec_slice.toml)

run-irrawaddy_fec:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec.toml)

checks-1-0:
	$(call signoff_job,status=0; \
	  $(SIGNOFF_MAKE) bumps-check || status=1; \
	  $(SIGNOFF_MAKE) -k checks routed-latency scan-sim xprop-sim metal-spacing-1-0 || status=1; \
	  exit $$status)

# release 1.1, the functional ECO on release 1.0's routed top
$(eval $(call signoff_edges,layout-irrawaddy_fec_eco,layout-fec_slice layout-irrawaddy_fec,))
$(eval $(call signoff_edges,run-irrawaddy_fec_eco,layout-fec_slice layout-irrawaddy_fec layout-irrawaddy_fec_eco,run-fec_slice))
$(eval $(call signoff_edges,checks-1-1,layout-irrawaddy_fec_eco,run-irrawaddy_fec_eco))

layout-irrawaddy_fec_eco:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_eco)

run-irrawaddy_fec_eco:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec_eco.toml)

checks-1-1:
	$(call signoff_job,$(SIGNOFF_MAKE) -k eco-own-checks)

# release 2.0, both levels anew, with release 1.1's function
$(eval $(call signoff_edges,layout-irrawaddy_fec_2_0,layout-fec_slice_2_0,))
$(eval $(call signoff_edges,run-fec_slice_2_0,layout-fec_slice layout-fec_slice_2_0,))
$(eval $(call signoff_edges,run-irrawaddy_fec_2_0,layout-irrawaddy_fec_eco layout-fec_slice_2_0 layout-irrawaddy_fec_2_0,run-fec_slice_2_0))
$(eval $(call signoff_edges,checks-2-0,layout-fec_slice_2_0 layout-irrawaddy_fec_2_0,run-fec_slice_2_0 run-irrawaddy_fec_2_0))

layout-fec_slice_2_0:
	$(call signoff_job,$(SIGNOFF_MAKE) fec_slice_2_0)

layout-irrawaddy_fec_2_0:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_2_0)

run-fec_slice_2_0:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/fec_slice_2_0.toml)

run-irrawaddy_fec_2_0:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec_2_0.toml)

checks-2-0:
	$(call signoff_job,status=0; \
	  $(SIGNOFF_MAKE) bumps-check-2-0 || status=1; \
	  $(SIGNOFF_MAKE) -k release-2-0-own-checks spares-check-fails metal-spacing-check-fails || status=1; \
	  exit $$status)

# release 2.1, in metal alone on release 2.0's routed top
$(eval $(call signoff_edges,layout-irrawaddy_fec_2_1,layout-fec_slice_2_0 layout-irrawaddy_fec_2_0,))
$(eval $(call signoff_edges,run-irrawaddy_fec_2_1,layout-fec_slice_2_0 layout-irrawaddy_fec_2_0 layout-irrawaddy_fec_2_1,run-fec_slice_2_0))
$(eval $(call signoff_edges,checks-2-1,layout-irrawaddy_fec_2_1,run-irrawaddy_fec_2_0 run-irrawaddy_fec_2_1))

layout-irrawaddy_fec_2_1:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_2_1)

run-irrawaddy_fec_2_1:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec_2_1.toml)

checks-2-1:
	$(call signoff_job,$(SIGNOFF_MAKE) -k release-2-1-own-checks gds-layers-check-fails spares-used-check-fails \
	  mapped-patch-check-fails)

# release 3.0, the 1.1 GHz grade in release 2.1's footprint
# The slice's outline check reads release 2.0's floorplan, the top's frozen
# check release 2.1's routed top, and the drop-in check release 2.0's
# abstract, which its run's parasitics give.
$(eval $(call signoff_edges,layout-fec_slice_3_0,layout-fec_slice_2_0,))
$(eval $(call signoff_edges,layout-irrawaddy_fec_3_0,layout-fec_slice_3_0,))
$(eval $(call signoff_edges,run-fec_slice_3_0,layout-fec_slice_2_0 layout-fec_slice_3_0,))
$(eval $(call signoff_edges,run-irrawaddy_fec_3_0,layout-irrawaddy_fec_2_1 layout-fec_slice_3_0 layout-irrawaddy_fec_3_0,run-fec_slice_3_0))
$(eval $(call signoff_edges,checks-3-0,layout-fec_slice_3_0 layout-irrawaddy_fec_3_0,run-irrawaddy_fec_2_0 run-fec_slice_3_0 \
  run-irrawaddy_fec_3_0))

layout-fec_slice_3_0:
	$(call signoff_job,$(SIGNOFF_MAKE) fec_slice_3_0)

layout-irrawaddy_fec_3_0:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_3_0)

run-fec_slice_3_0:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/fec_slice_3_0.toml)

run-irrawaddy_fec_3_0:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec_3_0.toml)

checks-3-0:
	$(call signoff_job,status=0; \
	  $(SIGNOFF_MAKE) bumps-check-3-0 || status=1; \
	  $(RELEASE_3_0) -j1 irrawaddy_fec-abstract || status=1; \
	  $(SIGNOFF_MAKE) -k release-3-0-own-checks release-3-0-check-fails handoff-3-0-sdc-check \
	    handoff-3-0-sdc-check-fails || status=1; \
	  exit $$status)

# release 4.0, the eight-row part
# Its top's frozen check reads release 2.1's routed top without the slices.
$(eval $(call signoff_edges,layout-irrawaddy_fec_2_1-without-slices,layout-irrawaddy_fec_2_1,))
$(eval $(call signoff_edges,layout-irrawaddy_fec_4_0,layout-fec_slice_4_0,))
$(eval $(call signoff_edges,run-fec_slice_4_0,layout-fec_slice_4_0,))
$(eval $(call signoff_edges,run-irrawaddy_fec_4_0,layout-irrawaddy_fec_2_1-without-slices layout-fec_slice_4_0 \
  layout-irrawaddy_fec_4_0,run-fec_slice_4_0))
$(eval $(call signoff_edges,checks-4-0,layout-fec_slice_4_0 layout-irrawaddy_fec_4_0,run-fec_slice_4_0 run-irrawaddy_fec_4_0))

layout-irrawaddy_fec_2_1-without-slices:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_2_1-without-slices)

layout-fec_slice_4_0:
	$(call signoff_job,$(SIGNOFF_MAKE) fec_slice_4_0)

layout-irrawaddy_fec_4_0:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_4_0)

run-fec_slice_4_0:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/fec_slice_4_0.toml)

run-irrawaddy_fec_4_0:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec_4_0.toml)

checks-4-0:
	$(call signoff_job,status=0; \
	  $(SIGNOFF_MAKE) bumps-check-4-0 || status=1; \
	  $(RELEASE_4_0) -j1 irrawaddy_fec-abstract || status=1; \
	  $(SIGNOFF_MAKE) -k release-4-0-own-checks release-4-0-check-fails || status=1; \
	  exit $$status)

# release 4.1, release 4.0 at lower power
# The slice's outline check reads release 4.0's floorplan, the top's frozen
# check release 4.0's routed top, and the drop-in checks release 4.0's
# abstract.
$(eval $(call signoff_edges,layout-fec_slice_4_1,layout-fec_slice_4_0,))
$(eval $(call signoff_edges,layout-irrawaddy_fec_4_1,layout-fec_slice_4_1,))
$(eval $(call signoff_edges,run-fec_slice_4_1,layout-fec_slice_4_1,))
$(eval $(call signoff_edges,run-irrawaddy_fec_4_1,layout-irrawaddy_fec_4_0 layout-fec_slice_4_1 layout-irrawaddy_fec_4_1,run-fec_slice_4_1))
$(eval $(call signoff_edges,checks-4-1,layout-irrawaddy_fec_4_0 layout-fec_slice_4_1 layout-irrawaddy_fec_4_1, \
  run-irrawaddy_fec_4_0 run-fec_slice_4_1 run-irrawaddy_fec_4_1))

layout-fec_slice_4_1:
	$(call signoff_job,$(SIGNOFF_MAKE) fec_slice_4_1)

layout-irrawaddy_fec_4_1:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_4_1)

run-fec_slice_4_1:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/fec_slice_4_1.toml)

run-irrawaddy_fec_4_1:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec_4_1.toml)

checks-4-1:
	$(call signoff_job,status=0; \
	  $(SIGNOFF_MAKE) bumps-check-4-1 || status=1; \
	  $(RELEASE_4_0) -j1 irrawaddy_fec-abstract || status=1; \
	  $(RELEASE_4_1) -j1 irrawaddy_fec-abstract || status=1; \
	  $(SIGNOFF_MAKE) -k release-4-1-own-checks release-4-1-check-fails || status=1; \
	  exit $$status)

# release 4.2, in metal alone on release 4.1's routed top, with release
# 4.1's slice
$(eval $(call signoff_edges,layout-irrawaddy_fec_4_2,layout-fec_slice_4_1 layout-irrawaddy_fec_4_1,))
$(eval $(call signoff_edges,run-irrawaddy_fec_4_2,layout-fec_slice_4_1 layout-irrawaddy_fec_4_1 layout-irrawaddy_fec_4_2,run-fec_slice_4_1))
$(eval $(call signoff_edges,checks-4-2,layout-irrawaddy_fec_4_1 layout-irrawaddy_fec_4_2,run-irrawaddy_fec_4_1 run-irrawaddy_fec_4_2))

layout-irrawaddy_fec_4_2:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_4_2)

run-irrawaddy_fec_4_2:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec_4_2.toml)

checks-4-2:
	$(call signoff_job,status=0; \
	  $(RELEASE_4_1) -j1 irrawaddy_fec-abstract || status=1; \
	  $(SIGNOFF_MAKE) -k release-4-2-own-checks release-4-2-check-fails || status=1; \
	  exit $$status)

# release 5.0
# Its top's frozen check reads release 4.2's routed top. Its rules come from
# flow/release_5_0.mk and scripts/release_5_0_checks.mk: while one of its
# files is missing, its jobs fail rather than leave the release out.
SIGNOFF_5_0_FILES = flow/release_5_0.mk scripts/release_5_0_checks.mk signoff/fec_slice_5_0.toml signoff/irrawaddy_fec_5_0.toml

$(eval $(call signoff_edges,layout-fec_slice_5_0,layout-fec_slice_4_1,))
$(eval $(call signoff_edges,layout-irrawaddy_fec_5_0,layout-fec_slice_5_0,))
$(eval $(call signoff_edges,run-fec_slice_5_0,layout-fec_slice_4_1 layout-fec_slice_5_0,))
$(eval $(call signoff_edges,run-irrawaddy_fec_5_0,layout-irrawaddy_fec_4_2 layout-fec_slice_5_0 layout-irrawaddy_fec_5_0,run-fec_slice_5_0))
$(eval $(call signoff_edges,checks-5-0,layout-fec_slice_4_1 layout-irrawaddy_fec_4_2 layout-fec_slice_5_0 layout-irrawaddy_fec_5_0, \
  run-irrawaddy_fec_4_2 run-fec_slice_5_0 run-irrawaddy_fec_5_0 checks-4-2))

layout-fec_slice_5_0:
	$(call signoff_job,for file in $(SIGNOFF_5_0_FILES); do \
	    test -f $$file || { echo "release 5.0 needs $$file: it is missing"; exit 1; }; \
	  done; \
	  $(SIGNOFF_MAKE) fec_slice_5_0)

layout-irrawaddy_fec_5_0:
	$(call signoff_job,$(SIGNOFF_MAKE) irrawaddy_fec_5_0)

run-fec_slice_5_0:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/fec_slice_5_0.toml)

run-irrawaddy_fec_5_0:
	$(call signoff_job,$(SIGNOFF_RUN) signoff/irrawaddy_fec_5_0.toml)

checks-5-0:
	$(call signoff_job,status=0; \
	  $(SIGNOFF_MAKE) bumps-check-5-0 || status=1; \
	  $(RELEASE_5_0) -j1 irrawaddy_fec-abstract || status=1; \
	  $(SIGNOFF_MAKE) -k release-5-0-own-checks release-5-0-check-fails || status=1; \
	  exit $$status)
