TOP_THREADS = 4

# synthesis of the top, with the slice as a black box of its Liberty view
TOP_SYNTH_SCRIPT = tools/synth_top.tcl
TOP_SYNTH = gatesyn $(TOP_SYNTH_SCRIPT)

# layout stages and the slice's views, one Tcl script each
TOP_PNR = laypnr -threads $(TOP_THREADS) -exit

# Pictures are drawn without -gui: under the offscreen platform openroad -gui
# writes no image (GUI-0078).
TOP_PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_splash -no_init -exit

TOP_TOOL_FILES = tools/top.mk $(TOP_SYNTH_SCRIPT)
