BUILD ?= build

-include tools/tools.mk
-include tools/top.mk
-include tools/equivalence.mk
-include tools/netlist_sim.mk
-include flow/fec_slice.mk
-include flow/irrawaddy_fec.mk
-include model/model.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include scripts/netlist_bench.mk

.PHONY: all
all: fec_slice irrawaddy_fec

# Every level from RTL to GDS, the project's own checks, then one whole
# sign-off run a level, slice first: the top's run reads the slice's verdict.
# A failing check does not stop the others; make fails at the end.
.PHONY: signoff
signoff: fec_slice irrawaddy_fec
	status=0; \
	$(MAKE) -k checks routed-latency scan-sim xprop-sim || status=1; \
	signoff run signoff/fec_slice.toml || status=1; \
	signoff run signoff/irrawaddy_fec.toml || status=1; \
	exit $$status
