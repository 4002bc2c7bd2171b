EQUIVALENCE_THREADS ?= 3
EQUIVALENCE_BUDGET ?= 600

# A reset held for the interface's minimum of four cycles before the
# comparison, where a release names one (EQUIVALENCE_RESET = rst_n).
EQUIVALENCE_RESET ?=
EQUIVALENCE_RESET_CYCLES ?= 4

# netlist under check and the folder of the proof
FEC_SLICE_EQUIVALENCE_NETLIST ?= $(FEC_SLICE_BUILD)/04_global_place.v
FEC_SLICE_EQUIVALENCE_DIR ?= $(FEC_SLICE_BUILD)/equivalence
FEC_SLICE_EQUIVALENCE_LIBS = $(FEC_SLICE_SLOW_LIBS) $(FEC_SLICE_MACRO_LIBS)

# Release 1.1's routed top against its patched RTL, with the slices as boxes
# compared at their pins.
IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST ?= $(IRRAWADDY_FEC_ECO_BUILD)/final.v
IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR ?= $(IRRAWADDY_FEC_ECO_BUILD)/equivalence
IRRAWADDY_FEC_ECO_EQUIVALENCE_LIBS = $(FEC_SLICE_SLOW_LIBS)

# The scan outputs are driven by the stitched chains in the netlist and by
# constants in the RTL, so both sides lose them and scan_en is held at 0.
EQUIVALENCE_SCAN_OUTPUT = scan_out
EQUIVALENCE_SCAN_ENABLE = scan_en

# Arguments: top, netlist, folder, libraries, RTL files, black boxes.
# Each step is quick, so all of them run every time.
define equivalence_proof
	@test -f $(2) || { echo "missing netlist $(2)"; exit 1; }
	@mkdir -p $(3)/inputs

# reference from the RTL
	gatesyn ref --top $(1) --threads $(EQUIVALENCE_THREADS) \
	  $(addprefix --lib ,$(4)) $(addprefix --blackbox ,$(6)) \
	  --remove-port $(EQUIVALENCE_SCAN_OUTPUT) \
	  --findings $(3)/inputs/reference.findings \
	  -o $(3)/inputs/reference.v \
	  $(5) > $(3)/inputs/reference.log 2>&1 \
	  || { tail -20 $(3)/inputs/reference.log; exit 1; }

# netlist copy without the scan outputs
# The port leaves the header and its declaration becomes a wire, so that cells
# that drive it directly stay legal.
	perl -0p \
	  -e 's{^(module\s+\S+\s*\()(.*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*$(EQUIVALENCE_SCAN_OUTPUT)\s*$$/ } split(/,/, $$2)) . $$3}mse;' \
	  -e 's{\boutput\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?$(EQUIVALENCE_SCAN_OUTPUT)\s*;)}{wire $$1}g;' \
	  $(2) > $(3)/inputs/netlist.v

# job
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(1)'"; \
	  echo "verilog_design2_top: '$(1)'"; \
	  libraries=""; \
	  for library in $(4); do \
	    path=$$(realpath -e $$library) || exit 1; \
	    libraries="$$libraries$${libraries:+, }'$$path'"; \
	  done; \
	  echo "liberty_files: [$$libraries]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(EQUIVALENCE_SCAN_ENABLE): 0}"; \
	  $(if $(EQUIVALENCE_RESET),echo "reset: {$(EQUIVALENCE_RESET): 0}"; echo "reset_cycles: $(EQUIVALENCE_RESET_CYCLES)";) \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(3)/job.yaml

# proof
# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with the inputs one level down.
# Only exit 0 is a pass, because a real difference can also end as no answer.
	@work=$$(realpath -e $(3)) || exit 1; \
	echo "equivalence of $(2) in $$work"; \
	start=$$(date +%s); \
	(cd $$work && eqcheck --config job.yaml) > $$work/run.log 2>&1; status=$$?; \
	grep -h -e 'Found difference' -e 'diagnosis:' -e 'Verdict:' $$work/run.log || tail -20 $$work/run.log; \
	echo "equivalence $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
endef

# The flow's variables are read when the recipe runs, because the flow is
# included after this file.
.PHONY: fec_slice-equivalence irrawaddy_fec_eco-equivalence
fec_slice-equivalence:
	$(call equivalence_proof,fec_slice,$(FEC_SLICE_EQUIVALENCE_NETLIST),$(FEC_SLICE_EQUIVALENCE_DIR), \
	  $(FEC_SLICE_EQUIVALENCE_LIBS),$(FEC_SLICE_PACKAGE) $(FEC_SLICE_RTL),)

irrawaddy_fec_eco-equivalence: eco-sources
	$(call equivalence_proof,irrawaddy_fec,$(IRRAWADDY_FEC_ECO_EQUIVALENCE_NETLIST),$(IRRAWADDY_FEC_ECO_EQUIVALENCE_DIR), \
	  $(IRRAWADDY_FEC_ECO_EQUIVALENCE_LIBS),$(IRRAWADDY_FEC_ECO_RTL),fec_slice)
