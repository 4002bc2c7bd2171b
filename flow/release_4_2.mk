# Release 4.2: release 4.1's top with loss reports of inactive paths
# dropped, made in metal alone on release 4.1's routed top and its spare
# cells (Plan, Release 4.2). The slice is release 4.1's.

# patched sources
# Release 4.1's patches and those of release 4.2, applied in name order to
# a copy of the RTL, the bench, the model and the top's power-intent check.
ECO_4_2_SOURCES = $(BUILD)/eco_4_2
ECO_4_2_PATCHES = $(sort $(wildcard eco/0[1-9]_*.patch eco/1[0-9]_*.patch))
ECO_4_2_ORIGINALS = $(sort $(wildcard rtl/*.sv tb/* model/*.py model/*.mk tests/power_intent_top.sv))
ECO_4_2_RTL = $(shell python3 -c "import json; print(' '.join(f for f in json.load(open('designs/irrawaddy_fec_4_2.json'))['files'] if '/rtl/' in f))")

.PHONY: eco-4-2-sources
eco-4-2-sources: $(ECO_4_2_SOURCES)/patched

$(ECO_4_2_SOURCES)/sources.inputs: $(ECO_4_2_PATCHES) $(ECO_4_2_ORIGINALS) FORCE
	$(call irrawaddy_fec_inputs,)

$(ECO_4_2_SOURCES)/patched: $(ECO_4_2_SOURCES)/sources.inputs
	rm -rf $(ECO_4_2_SOURCES)/rtl $(ECO_4_2_SOURCES)/tb $(ECO_4_2_SOURCES)/model $(ECO_4_2_SOURCES)/tests
	cp -r rtl tb model $(ECO_4_2_SOURCES)/
	mkdir -p $(ECO_4_2_SOURCES)/tests
	cp tests/power_intent_top.sv $(ECO_4_2_SOURCES)/tests/
	for patch in $(ECO_4_2_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_4_2_SOURCES) < $$patch || exit 1; \
	done
	@touch $@
