# Ardara-LZE implementation flow

VARIANT ?= base
BUILD ?= build/$(VARIANT)

include tools/tools.mk

RTL ?= rtl/lze_pkg.sv rtl/$(VARIANT)/lze_rev_pkg.sv $(filter-out rtl/lze_pkg.sv,$(sort $(wildcard rtl/*.sv)))
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(CONSTRAINTS) tools/tools.mk
TIMED = /usr/bin/time -f '%e s' -o $(@D)/runtime.txt

# Floorplan check
UTILIZATION_base = 57
UTILIZATION_drop = 62
KIT_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: all synth floorplan place picture check clean FORCE
all: place picture check

synth: $(BUILD)/synth/lze.v
floorplan: $(BUILD)/floorplan/lze.odb
place: $(BUILD)/place/lze.odb
picture: $(BUILD)/placed.png

check: $(BUILD)/place/lze.odb
	python3 scripts/check_floorplan.py --def $(BUILD)/place/lze.def --floorplan-def $(BUILD)/floorplan/lze.def \
		--settings flow/settings.tcl --utilization $(UTILIZATION_$(VARIANT)) $(addprefix --lef ,$(KIT_LEFS))

# Each stage reruns only when the hash of its inputs changes
$(BUILD)/%/inputs.sha: FORCE
	@python3 scripts/stage_hash.py $@ $(STAGE_INPUTS)

# Synthesis
$(BUILD)/synth/inputs.sha: STAGE_INPUTS = VARIANT=$(VARIANT) $(RTL) $(CONSTRAINTS) tools/synth.tcl tools/tools.mk
$(BUILD)/synth/lze.v: $(BUILD)/synth/inputs.sha
	$(TIMED) $(SYNTHESIS) $(@D) $(SYNTHESIS_ARGS) $(RTL) > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	python3 scripts/netlist_stats.py $@ | tee $(@D)/stats.rpt

# Floorplan and power grid
$(BUILD)/floorplan/inputs.sha: $(BUILD)/synth/lze.v
$(BUILD)/floorplan/inputs.sha: STAGE_INPUTS = $(BUILD)/synth/lze.v $(FLOW_COMMON) flow/floorplan.tcl \
	flow/macros.py flow/pins.py flow/pdn.tcl
$(BUILD)/floorplan/lze.odb: $(BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) NETLIST=$(BUILD)/synth/lze.v $(TIMED) $(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
		|| (tail -20 $(@D)/floorplan.log; exit 1)
	grep "^floorplan:" $(@D)/floorplan.log

# Placement
$(BUILD)/place/inputs.sha: $(BUILD)/floorplan/lze.odb
$(BUILD)/place/inputs.sha: STAGE_INPUTS = $(BUILD)/floorplan/lze.odb $(FLOW_COMMON) flow/place.tcl \
	flow/scan_swap.tcl flow/scan_stitch.tcl flow/reports.tcl
$(BUILD)/place/lze.odb: $(BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) FLOORPLAN_DB=$(BUILD)/floorplan/lze.odb FLOORPLAN_DIR=$(BUILD)/floorplan \
		$(TIMED) $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	cat $(@D)/place.rpt

# Picture of the placed layout
$(BUILD)/picture/inputs.sha: $(BUILD)/place/lze.odb
$(BUILD)/picture/inputs.sha: STAGE_INPUTS = $(BUILD)/place/lze.def flow/picture.tcl flow/settings.tcl tools/tools.mk
$(BUILD)/placed.png: $(BUILD)/picture/inputs.sha
	DEF=$(BUILD)/place/lze.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1 \
		|| (tail -20 $(BUILD)/picture/picture.log; exit 1)

clean:
	rm -rf $(BUILD)

FORCE:
