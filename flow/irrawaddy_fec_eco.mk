IRRAWADDY_FEC_ECO_BUILD = $(BUILD)/irrawaddy_fec_eco

# patched sources
# Release 1.1 is release 1.0 with the patches of eco/ applied, in name order,
# to a copy of the RTL, the bench and the model. The released files stay as
# they are, so release 1.0 still builds from them.
ECO_SOURCES = $(BUILD)/eco
ECO_PATCHES = $(sort $(wildcard eco/*.patch))
ECO_ORIGINALS = $(sort $(wildcard rtl/*.sv tb/* model/*.py model/*.mk))

.PHONY: eco-sources eco-model
eco-sources: $(ECO_SOURCES)/patched

$(ECO_SOURCES)/sources.inputs: $(ECO_PATCHES) $(ECO_ORIGINALS) FORCE
	$(call irrawaddy_fec_inputs,)

$(ECO_SOURCES)/patched: $(ECO_SOURCES)/sources.inputs
	rm -rf $(ECO_SOURCES)/rtl $(ECO_SOURCES)/tb $(ECO_SOURCES)/model
	cp -r rtl tb model $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch --quiet -d $(ECO_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# reference model of release 1.1, its self-check and the committed vectors
eco-model: $(ECO_SOURCES)/patched
	python3 -B $(ECO_SOURCES)/model/check_model.py
	mkdir -p $(ECO_SOURCES)/vectors
	python3 -B $(ECO_SOURCES)/model/gen_vectors.py --output $(ECO_SOURCES)/vectors/fec_cases.memh
	cmp tests/cases/fec_cases.memh $(ECO_SOURCES)/vectors/fec_cases.memh
