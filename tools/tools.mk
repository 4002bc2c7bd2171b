SYNTH_THREADS ?= 6
PNR_THREADS ?= 6

# synthesis, from the script below and the variables that a flow exports
SYNTH_SCRIPT = tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# layout stages, one Tcl script each
PNR = laypnr -threads $(PNR_THREADS) -exit

# pictures, and odb reads that the layout tool's databases don't serve
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit

# simulation and equivalence
SIM = poppy sim
EQUIVALENCE = eqcheck --config
