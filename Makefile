BUILD ?= build

-include tools/tools.mk
-include tools/top.mk
-include tools/equivalence.mk
-include flow/fec_slice.mk
-include flow/irrawaddy_fec.mk
-include model/model.mk
-include scripts/scan.mk
-include scripts/checks.mk
-include scripts/netlist_bench.mk

.PHONY: all
all: fec_slice irrawaddy_fec
