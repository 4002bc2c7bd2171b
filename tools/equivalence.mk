EQUIVALENCE_THREADS ?= 3
EQUIVALENCE_BUDGET ?= 600

# netlist under check and the folder of the proof
FEC_SLICE_EQUIVALENCE_NETLIST ?= $(FEC_SLICE_BUILD)/04_global_place.v
FEC_SLICE_EQUIVALENCE_DIR ?= $(FEC_SLICE_BUILD)/equivalence
FEC_SLICE_EQUIVALENCE_INPUTS = $(FEC_SLICE_EQUIVALENCE_DIR)/inputs
FEC_SLICE_EQUIVALENCE_LIBS = $(FEC_SLICE_SLOW_LIBS) $(FEC_SLICE_MACRO_LIBS)

# The scan outputs are driven by the stitched chains in the netlist and by
# constants in the RTL, so both sides lose them and scan_en is held at 0.
FEC_SLICE_SCAN_OUTPUT = scan_out
FEC_SLICE_SCAN_ENABLE = scan_en

# The flow's variables are read when the recipe runs, because the flow is
# included after this file. Each step is quick, so all of them run every time.
.PHONY: fec_slice-equivalence
fec_slice-equivalence:
	@test -f $(FEC_SLICE_EQUIVALENCE_NETLIST) || { echo "missing netlist $(FEC_SLICE_EQUIVALENCE_NETLIST)"; exit 1; }
	@mkdir -p $(FEC_SLICE_EQUIVALENCE_INPUTS)

# reference from the RTL
	gatesyn ref --top fec_slice --threads $(EQUIVALENCE_THREADS) \
	  $(addprefix --lib ,$(FEC_SLICE_EQUIVALENCE_LIBS)) \
	  --remove-port $(FEC_SLICE_SCAN_OUTPUT) \
	  --findings $(FEC_SLICE_EQUIVALENCE_INPUTS)/reference.findings \
	  -o $(FEC_SLICE_EQUIVALENCE_INPUTS)/reference.v \
	  $(FEC_SLICE_PACKAGE) $(FEC_SLICE_RTL) > $(FEC_SLICE_EQUIVALENCE_INPUTS)/reference.log 2>&1 \
	  || { tail -20 $(FEC_SLICE_EQUIVALENCE_INPUTS)/reference.log; exit 1; }

# netlist copy without the scan outputs
# The port leaves the header and its declaration becomes a wire, so that cells
# that drive it directly stay legal.
	perl -0p \
	  -e 's{^(module\s+\S+\s*\()(.*?)(\)\s*;)}{$$1 . join(",", grep { !/^\s*$(FEC_SLICE_SCAN_OUTPUT)\s*$$/ } split(/,/, $$2)) . $$3}mse;' \
	  -e 's{\boutput\s+(?:wire\s+)?((?:\[[^\]]*\]\s*)?$(FEC_SLICE_SCAN_OUTPUT)\s*;)}{wire $$1}g;' \
	  $(FEC_SLICE_EQUIVALENCE_NETLIST) > $(FEC_SLICE_EQUIVALENCE_INPUTS)/netlist.v

# job
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: 'fec_slice'"; \
	  echo "verilog_design2_top: 'fec_slice'"; \
	  libraries=""; \
	  for library in $(FEC_SLICE_EQUIVALENCE_LIBS); do \
	    path=$$(realpath -e $$library) || exit 1; \
	    libraries="$$libraries$${libraries:+, }'$$path'"; \
	  done; \
	  echo "liberty_files: [$$libraries]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {$(FEC_SLICE_SCAN_ENABLE): 0}"; \
	  echo "threads: $(EQUIVALENCE_THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	} > $(FEC_SLICE_EQUIVALENCE_DIR)/job.yaml

# proof
# The checker refuses a path through a symbolic link and inputs in its working
# folder, so it runs in the resolved folder with the inputs one level down.
# Only exit 0 is a pass, because a real difference can also end as no answer.
	@work=$$(realpath -e $(FEC_SLICE_EQUIVALENCE_DIR)) || exit 1; \
	echo "equivalence of $(FEC_SLICE_EQUIVALENCE_NETLIST) in $$work"; \
	start=$$(date +%s); \
	(cd $$work && eqcheck --config job.yaml) > $$work/run.log 2>&1; status=$$?; \
	grep -h -e 'Found difference' -e 'diagnosis:' -e 'Verdict:' $$work/run.log || tail -20 $$work/run.log; \
	echo "equivalence $$(( $$(date +%s) - start )) s, exit $$status"; \
	exit $$status
