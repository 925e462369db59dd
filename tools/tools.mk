# Tool commands for the Makefile

THREADS ?= 8

# Synthesis: gatesyn, one Tcl script
SYNTHESIS = gatesyn tools/synth.tcl
SYNTHESIS_ARGS = $(THREADS)

# Place and route: laypnr, which runs the OpenROAD Tcl stages in flow/
LAYOUT = laypnr -threads $(THREADS) -exit

# Pictures: OpenROAD's own renderer, since laypnr draws none
PICTURE = QT_QPA_PLATFORM=offscreen openroad -no_init -exit

# Netlist of a layout database
WRITE_NETLIST = $(LAYOUT) flow/write_netlist.tcl

# Simulation: Poppy in four states, cell models without their timing
# $(call simulate,FILE_LIST,TOP)
simulate = poppy sim --threads $(THREADS) --seed 1 -nospecify -f $(1) --top $(2)

# Equivalence: gatesyn writes the RTL as a flat reference, eqcheck proves a netlist against it
# $(call equiv_reference,TOP,OUTPUT,LIBERTY,SOURCES)
equiv_reference = gatesyn ref --threads $(THREADS) --top $(1) --remove-port scan_out \
	$(addprefix --lib ,$(3)) --findings $(2).findings -o $(2) $(4)
# $(call equiv_job,TOP,LIBERTY,OUTPUT)
equiv_job = sed -e 's|@TOP@|$(1)|g' -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	-e 's|@LIBERTY@|$(subst $(space),$(comma)$(space),$(strip $(2)))|' tools/equiv.yaml.in > $(3)
EQUIV_BUDGET_S = 1200
# eqcheck refuses paths through a symbolic link and inputs in its working folder, so it runs in the real
# folder with its inputs in in/ below it. Exit 0 is the only pass, 2 (no answer) included among failures.
# $(call equiv,FOLDER)
equiv = cd "$$(realpath $(1))" && eqcheck --config job.yaml

empty :=
space := $(empty) $(empty)
comma := ,

# GDS merge: KLayout in batch mode, running the flow's own stream script
STREAM = klayout -zz -r
