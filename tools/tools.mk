# Tool commands for the Makefile

THREADS ?= 8

# Synthesis: gatesyn, one Tcl script
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_ARGS = $(THREADS)

# Place and route: laypnr, which runs the OpenROAD Tcl stages in flow/
LAYOUT = laypnr -threads $(THREADS) -exit

# Pictures: OpenROAD's own renderer, since laypnr draws none
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit
