# Ardara-LZE implementation flow

VARIANT ?= base
SOURCE_RTL := rtl/lze_pkg.sv rtl/$(VARIANT)/lze_rev_pkg.sv $(filter-out rtl/lze_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Speed grades (GRADE=fast): a new layout of the ECO 1 sources through the whole flow at the grade's core_clk
# period, in release 1.1's outline and pin map. Its settings are in flow/grade_GRADE.tcl; every setting and the
# period keep their released values without GRADE.
GRADES := fast
GRADE_PERIOD_NS_fast := 0.869
# Low-power layouts (LP=1): the fast grade with the spare field again, built from ECO 2's patched copy with
# power/rtl.patch on top (SRAM and bank clock gates) and with the tree stage of power/cts.patch
# 1.25 GHz grade (G125=1): the narrow layouts at core_clk 0.800 ns in release 1.5's outline, pins and spare field,
# with the grade's settings in g125/settings.tcl over the narrow ones and its stage scripts made from the narrow
# ones (g125/stage.tcl sourced after the constraints)
# Release 1.7 (G125B=1): release 1.6's 1.25 GHz layout with its clock tree leveled again. The same netlist,
# floorplan and placement (the grade's placed database, build/g125/VARIANT/place), then the grade's tree stage with
# g125b/cts.patch, whose leveling is g125b/level.tcl, and the grade's routing and timing ECO stages.
# Release 1.8 (R18=1): release 1.7's design with the token check's repair (r18/rtl.patch on the narrow copy),
# through the whole flow again from synthesis in the same outline, pins and spare field, with release 1.7's tree
# stage
# Release 1.9 (R19=1): release 1.8's design with the lane discarding an ended chunk's later tokens (r19/rtl.patch on
# release 1.8's copy), through the whole flow again from synthesis in the same outline, pins and spare field, with
# release 1.7's tree stage
ifeq ($(R19),1)
ifneq ($(R18)$(G125B),)
$(error R19=1, R18=1 and G125B=1 are different builds; give one)
endif
override G125 := 1
BUILD ?= build/r19/$(VARIANT)
CHECKS ?= build/checks/r19-$(VARIANT)
GRADE_SRC := build/r19/src
CTS_SCRIPT := build/g125b/flow/cts.tcl
G125B_FILES := g125b/level.tcl tools/estimate_hooks.tcl
endif
ifeq ($(R18),1)
ifneq ($(G125B),)
$(error R18=1 and G125B=1 are different builds; give one)
endif
override G125 := 1
BUILD ?= build/r18/$(VARIANT)
CHECKS ?= build/checks/r18-$(VARIANT)
GRADE_SRC := build/r18/src
CTS_SCRIPT := build/g125b/flow/cts.tcl
G125B_FILES := g125b/level.tcl tools/estimate_hooks.tcl
endif
ifeq ($(G125B),1)
override G125 := 1
BUILD ?= build/g125b/$(VARIANT)
CHECKS ?= build/checks/g125b-$(VARIANT)
PLACE_BUILD := build/g125/$(VARIANT)
CTS_SCRIPT := build/g125b/flow/cts.tcl
G125B_FILES := g125b/level.tcl tools/estimate_hooks.tcl
endif
ifeq ($(G125),1)
override NARROW := 1
CORE_PERIOD_NS := 0.800
# The base is synthesized at release 1.5's period, so that it starts placement in the utilization window, and the
# layout's repair at 0.800 ns makes up the rest. The drop's netlist of that period left the scan enable's paths to
# its lane gates 43 ps short at global route, and its start figure is a listed miss below its target, so the drop
# is synthesized at the grade's period.
SYNTH_PERIOD_NS := $(if $(filter base,$(VARIANT)),0.869,0.800)
BUILD ?= build/g125/$(VARIANT)
CHECKS ?= build/checks/g125-$(VARIANT)
GRADE_SETTINGS := g125/settings.tcl
CTS_SCRIPT ?= build/g125/flow/cts.tcl
ROUTE_SCRIPT := build/g125/flow/route.tcl
ROUTE_ECO_SCRIPT := build/g125/flow/route_eco.tcl
G125_FILES := g125/stage.tcl
endif
# Narrow layouts (NARROW=1): the low-power layouts with bank clock gates (narrow/rtl.patch on the low-power copy), in
# an outline of the row's height whose width follows from the starting utilization (narrow/settings.tcl), with the
# tree stage of power/cts.patch and narrow/cts.patch and the functional view's scan_mode held at 0
ifeq ($(NARROW),1)
override GRADE := fast
override SPARES := 1
ifneq ($(filter 1,$(ECO2) $(LP)),)
$(error NARROW=1, LP=1 and ECO2=1 are different builds; give one)
endif
GRADE_SRC ?= build/narrow/src
BUILD ?= build/narrow/$(VARIANT)
CHECKS ?= build/checks/narrow-$(VARIANT)
GRADE_SETTINGS ?= narrow/settings.tcl
NARROW_SYNTH := HOLD_SCAN_MODE=1
NARROW_FILES := flow/grade_fast.tcl narrow/spare_map.tcl HOLD_SCAN_MODE=1
CTS_SCRIPT ?= build/narrow/flow/cts.tcl
ROUTE_ECO_SCRIPT ?= build/lp/flow/route_eco.tcl
ROUTE_ECO_HOOKS := tools/wiring.tcl
SYNTH_GOAL := area
export LZE_HOLD_SCAN_MODE := 1
endif
ifeq ($(LP),1)
override GRADE := fast
override SPARES := 1
ifeq ($(ECO2),1)
$(error LP=1 and ECO2=1 are two different builds; give one)
endif
GRADE_SRC := build/lp/src
BUILD ?= build/lp/$(VARIANT)
CHECKS ?= build/checks/lp-$(VARIANT)
CTS_SCRIPT := build/lp/flow/cts.tcl
ROUTE_ECO_SCRIPT := build/lp/flow/route_eco.tcl
ROUTE_ECO_HOOKS := tools/wiring.tcl
SYNTH_GOAL := area
endif
ROUTE_ECO_SCRIPT ?= flow/route_eco.tcl
ROUTE_SCRIPT ?= flow/route.tcl
export LZE_SYNTH_GOAL := $(SYNTH_GOAL)
CTS_SCRIPT ?= flow/cts.tcl
ifneq ($(GRADE),)
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
ifeq ($(ECO),1)
$(error ECO=1 and GRADE are two different builds; give one)
endif
# The grade's flow runs at four threads by default, as its recording and release runs do, so that it repeats
THREADS ?= 4
CORE_PERIOD_NS ?= $(GRADE_PERIOD_NS_$(GRADE))
GRADE_SETTINGS ?= flow/grade_$(GRADE).tcl
GRADE_SRC ?= build/eco/src
# Spare layouts (SPARES=1): the fast grade again, with the spare field of flow/spare_map.tcl
ifeq ($(SPARES),1)
ifneq ($(GRADE),fast)
$(error SPARES=1 builds the fast grade only; give GRADE=fast)
endif
BUILD ?= build/spare/$(VARIANT)
CHECKS ?= build/checks/spare-$(VARIANT)
endif
# ECO 2 revisions (ECO2=1): ECO 2's patched copy, and the layout made by the ECO 2 stage from the finished spare
# layout of the same revision
ifeq ($(ECO2),1)
ifneq ($(GRADE)$(SPARES),fast)
$(error ECO2=1 builds on the fast grade's spare layout; give GRADE=fast and no SPARES)
endif
GRADE_SRC := build/eco2/src
BUILD ?= build/eco2/$(VARIANT)
CHECKS ?= build/checks/eco2-$(VARIANT)
# The floorplan check reads the spare layout's placement start and the ECO 2 layout's spares
PLACED_DEF ?= build/spare/$(VARIANT)/place/lze.def
FLOORPLAN_DEF ?= build/spare/$(VARIANT)/floorplan/lze.def
endif
BUILD ?= build/$(GRADE)/$(VARIANT)
RTL ?= $(patsubst rtl/%,$(GRADE_SRC)/rtl/%,$(SOURCE_RTL))
CHECKS ?= build/checks/$(GRADE)-$(VARIANT)
TESTBENCHES ?= $(GRADE_SRC)/tb
# A timing ECO on the routed database comes between routing and finishing
ROUTED ?= $(BUILD)/route_eco/lze.odb
endif
# core_clk's period in ns, read by constraints/lze_period.sdc in every stage, view and check
CORE_PERIOD_NS ?= 0.952
export LZE_CORE_PERIOD_NS := $(CORE_PERIOD_NS)
SYNTH_PERIOD_NS ?= $(CORE_PERIOD_NS)
export LZE_GRADE_SETTINGS := $(GRADE_SETTINGS)
export LZE_SPARES := $(SPARES)
SPARE_FILES := $(if $(filter 1,$(SPARES)),SPARES=1 flow/spares.tcl flow/spare_dense.tcl flow/spare_map.tcl)

# ECO 1 revisions (ECO=1): sources patched in a copy, and the layout made by the ECO stage from the routed
# release 1.0 database of the same revision
ECO_SRC := build/eco/src
GRADE_SRC ?= $(ECO_SRC)
ifeq ($(ECO),1)
# The ECO stage runs at four threads by default, as CI and sign-off run it, so that its layout repeats
THREADS ?= 4
BUILD ?= build/eco/$(VARIANT)
RTL ?= $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(SOURCE_RTL))
CHECKS ?= build/checks/eco-$(VARIANT)
TESTBENCHES ?= $(ECO_SRC)/tb
ROUTED ?= $(BUILD)/eco/lze.odb
PLACED_DEF ?= $(BUILD)/final/lze.def
FLOORPLAN_DEF ?= build/$(VARIANT)/floorplan/lze.def
endif

BUILD ?= build/$(VARIANT)
# Synthesis, floorplan and placement are those of PLACE_BUILD, which is BUILD but for release 1.7
PLACE_BUILD ?= $(BUILD)
RTL ?= $(SOURCE_RTL)
TESTBENCHES ?= tb
ROUTED ?= $(BUILD)/route/lze.odb
PLACED_DEF ?= $(PLACE_BUILD)/place/lze.def
FLOORPLAN_DEF ?= $(PLACE_BUILD)/floorplan/lze.def

include tools/tools.mk
include tests/checks.mk
CONSTRAINTS := $(sort $(wildcard constraints/*.sdc))
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(CONSTRAINTS) tools/tools.mk tools/layout_hooks.tcl CORE_PERIOD_NS=$(CORE_PERIOD_NS) $(GRADE_SETTINGS) \
	$(SPARE_FILES) $(NARROW_FILES) $(G125_FILES)
TIMED = /usr/bin/time -f '%e s' -o $(@D)/runtime.txt

# Floorplan check
UTILIZATION_base = 57
UTILIZATION_drop = 62
KIT = $(FLOW_HOME)/platforms/asap7
KIT_GDS = $(addprefix $(KIT)/gds/asap7sc7p5t_28_,R_220121a.gds L_220121a.gds SL_220121a.gds)
KIT_LEFS = $(addprefix $(KIT)/lef/,asap7sc7p5t_28_R_1x_220121a.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef)

.PHONY: all synth floorplan place picture check cts route finish views clocks clean FORCE
all: place picture check

synth: $(PLACE_BUILD)/synth/lze.v
floorplan: $(PLACE_BUILD)/floorplan/lze.odb
place: $(PLACE_BUILD)/place/lze.odb
picture: $(BUILD)/placed.png
cts: $(BUILD)/cts/lze.odb
route: $(BUILD)/route/lze.odb
finish: $(BUILD)/final/lze.gds $(BUILD)/final.png

# A narrow layout keeps the row's height, the west pins' places and the east pins' heights of the finished low-power
# base
# The 1.25 GHz grade keeps every pin and the outline of the finished narrow base
PIN_CONTRACT = $(if $(filter 1,$(NARROW)),$(if $(filter 1,$(G125)),--pin-contract $(if $(filter 1,$(R18) $(R19)),$(R18_PINS),build/narrow/base/final/lze.def) \
	--die-height 192.78 --max-die-width 279.018,--pin-contract build/lp/base/final/lze.def --die-height 192.78 --max-die-width 282.5))
# Releases 1.8 and 1.9 are held to the outline and pins of release 1.7's finished base, which kept release 1.5's
R18_PINS := r18/outline_pins.def
# A spare layout's groups must reach every logic cell of the finished layout
SPARE_CHECK = $(if $(filter 1,$(SPARES) $(ECO2)),--spares --coverage-def $(BUILD)/final/lze.def)
check: $(if $(filter 1,$(ECO2)),,$(PLACED_DEF)) $(if $(filter 1,$(SPARES) $(ECO2)),$(BUILD)/final/lze.odb)
	python3 scripts/check_floorplan.py --def $(PLACED_DEF) --floorplan-def $(FLOORPLAN_DEF) \
		--settings flow/settings.tcl --utilization $(UTILIZATION_$(VARIANT)) --variant $(VARIANT) $(addprefix --lef ,$(KIT_LEFS)) \
		$(SPARE_CHECK) $(PIN_CONTRACT)

# Each stage reruns only when the hash of its inputs changes
$(BUILD)/%/inputs.sha: FORCE
	@python3 scripts/stage_hash.py $@ $(STAGE_INPUTS)
ifneq ($(PLACE_BUILD),$(BUILD))
$(PLACE_BUILD)/%/inputs.sha: FORCE
	@python3 scripts/stage_hash.py $@ $(STAGE_INPUTS)
endif

# Synthesis
$(PLACE_BUILD)/synth/inputs.sha: STAGE_INPUTS = VARIANT=$(VARIANT) CORE_PERIOD_NS=$(SYNTH_PERIOD_NS) $(RTL) $(CONSTRAINTS) \
	tools/synth.tcl tools/tools.mk $(if $(SYNTH_GOAL),SYNTH_GOAL=$(SYNTH_GOAL)) $(NARROW_SYNTH)
$(PLACE_BUILD)/synth/lze.v: $(PLACE_BUILD)/synth/inputs.sha
	LZE_CORE_PERIOD_NS=$(SYNTH_PERIOD_NS) $(TIMED) $(SYNTHESIS) $(@D) $(SYNTHESIS_ARGS) $(RTL) > $(@D)/synth.log 2>&1 \
		|| (tail -20 $(@D)/synth.log; exit 1)
	python3 scripts/netlist_stats.py $@ | tee $(@D)/stats.rpt

# Floorplan and power grid
$(PLACE_BUILD)/floorplan/inputs.sha: $(PLACE_BUILD)/synth/lze.v
$(PLACE_BUILD)/floorplan/inputs.sha: STAGE_INPUTS = $(PLACE_BUILD)/synth/lze.v $(FLOW_COMMON) flow/floorplan.tcl \
	flow/macros.py flow/pins.py flow/pdn.tcl
$(PLACE_BUILD)/floorplan/lze.odb: $(PLACE_BUILD)/floorplan/inputs.sha
	STAGE_DIR=$(@D) NETLIST=$(PLACE_BUILD)/synth/lze.v $(TIMED) $(LAYOUT) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
		|| (tail -20 $(@D)/floorplan.log; exit 1)
	grep "^floorplan:" $(@D)/floorplan.log

# Placement
$(PLACE_BUILD)/place/inputs.sha: $(PLACE_BUILD)/floorplan/lze.odb
$(PLACE_BUILD)/place/inputs.sha: STAGE_INPUTS = $(PLACE_BUILD)/floorplan/lze.odb $(FLOW_COMMON) flow/place.tcl \
	flow/scan_swap.tcl flow/scan_stitch.tcl flow/reports.tcl
$(PLACE_BUILD)/place/lze.odb: $(PLACE_BUILD)/place/inputs.sha
	STAGE_DIR=$(@D) FLOORPLAN_DB=$(PLACE_BUILD)/floorplan/lze.odb FLOORPLAN_DIR=$(PLACE_BUILD)/floorplan \
		$(TIMED) $(LAYOUT) flow/place.tcl > $(@D)/place.log 2>&1 || (tail -20 $(@D)/place.log; exit 1)
	cat $(@D)/place.rpt

# Picture of the placed layout
$(BUILD)/picture/inputs.sha: $(PLACE_BUILD)/place/lze.odb
$(BUILD)/picture/inputs.sha: STAGE_INPUTS = $(PLACE_BUILD)/place/lze.def flow/picture.tcl flow/settings.tcl tools/tools.mk
$(BUILD)/placed.png: $(BUILD)/picture/inputs.sha
	DEF=$(PLACE_BUILD)/place/lze.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/picture/picture.log 2>&1 \
		|| (tail -20 $(BUILD)/picture/picture.log; exit 1)

# Clock tree, with repair at both corners
LATER_STAGES := $(FLOW_COMMON) flow/corners.tcl flow/constraints.tcl flow/timing_report.tcl flow/clock_latency.tcl
$(BUILD)/cts/inputs.sha: $(PLACE_BUILD)/place/lze.odb
$(BUILD)/cts/inputs.sha: STAGE_INPUTS = $(PLACE_BUILD)/place/lze.odb $(LATER_STAGES) $(CTS_SCRIPT) scripts/clock_report.py $(G125B_FILES)
$(BUILD)/cts/lze.odb: $(BUILD)/cts/inputs.sha
	STAGE_DIR=$(@D) PLACE_DB=$(PLACE_BUILD)/place/lze.odb $(TIMED) $(LAYOUT) $(CTS_SCRIPT) > $(@D)/cts.log 2>&1 \
		|| (tail -20 $(@D)/cts.log; exit 1)
	grep "^timing:" $(@D)/cts.log
	# The tree is judged on extracted wires (make clocks); on placement estimates a miss is only reported.
	python3 scripts/clock_report.py $(@D)/clock_latency.txt --output $(@D)/clock_check.rpt \
		|| echo "cts: clock insertion or skew over the limit on placement estimates"

# Global and detailed routing
$(BUILD)/route/inputs.sha: $(BUILD)/cts/lze.odb
$(BUILD)/route/inputs.sha: STAGE_INPUTS = $(BUILD)/cts/lze.odb $(LATER_STAGES) $(ROUTE_SCRIPT)
$(BUILD)/route/lze.odb: $(BUILD)/route/inputs.sha
	STAGE_DIR=$(@D) CTS_DB=$(BUILD)/cts/lze.odb $(TIMED) $(LAYOUT) $(ROUTE_SCRIPT) > $(@D)/route.log 2>&1 \
		|| (tail -20 $(@D)/route.log; exit 1)
	grep "^timing:\|^route:" $(@D)/route.log

# Timing ECO on the routed database (grades only)
$(BUILD)/route_eco/inputs.sha: $(BUILD)/route/lze.odb
$(BUILD)/route_eco/inputs.sha: STAGE_INPUTS = $(BUILD)/route/lze.odb $(LATER_STAGES) $(ROUTE_ECO_SCRIPT) $(ROUTE_ECO_HOOKS)
$(BUILD)/route_eco/lze.odb: $(BUILD)/route_eco/inputs.sha
	STAGE_DIR=$(@D) ROUTE_DB=$(BUILD)/route/lze.odb $(TIMED) $(LAYOUT) $(ROUTE_ECO_SCRIPT) > $(@D)/route_eco.log 2>&1 \
		|| (tail -20 $(@D)/route_eco.log; exit 1)
	grep "^timing:\|^route_eco:" $(@D)/route_eco.log

# Fill, final database, DEF, netlist, extracted timing, GDS and picture
ifneq ($(ECO2),1)
$(BUILD)/final/inputs.sha: $(ROUTED)
$(BUILD)/final/inputs.sha: STAGE_INPUTS = $(ROUTED) $(LATER_STAGES) flow/finish.tcl flow/def2gds.py
$(BUILD)/final/lze.odb: $(BUILD)/final/inputs.sha
	STAGE_DIR=$(@D) ROUTE_DB=$(ROUTED) $(TIMED) $(LAYOUT) flow/finish.tcl > $(@D)/finish.log 2>&1 \
		|| (tail -20 $(@D)/finish.log; exit 1)
	grep "^timing:\|^finish:" $(@D)/finish.log
endif
$(BUILD)/final/lze.gds: $(BUILD)/final/lze.odb
	cd $(@D) && $(STREAM) $(CURDIR)/flow/def2gds.py -rd def=lze.def -rd gds=lze.gds -rd tech=$(KIT)/KLayout/asap7.lyt \
		-rd lefs="$(KIT)/lef/asap7_tech_1x_201209.lef $(KIT_LEFS)" -rd cells="$(KIT_GDS)" -rd allow_empty='fakeram.*' \
		> stream.log 2>&1 || (tail -20 stream.log; exit 1)
	tail -1 $(@D)/stream.log
$(BUILD)/final.png: $(BUILD)/final/lze.odb flow/picture.tcl
	DEF=$(BUILD)/final/lze.def IMAGE=$@ $(PICTURE) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1 \
		|| (tail -20 $(BUILD)/final/picture.log; exit 1)

# Clock insertion and skew on the extracted layout
# Release 1.6's base core_clk skew is a listed miss (signoff/pending); releases 1.7 to 1.9 have none
clocks: $(BUILD)/final/lze.odb
	python3 scripts/clock_report.py $(BUILD)/final/clock_latency.txt --output $(BUILD)/final/clock_check.rpt --groups \
		$(if $(filter 1,$(G125)),$(if $(filter 1,$(G125B) $(R18) $(R19)),,|| python3 scripts/listed_miss.py --key g125-$(VARIANT)-clock-skew \
		--report $(BUILD)/final/clock_check.rpt --allowed '^FAIL core_clk: skew '))

# Hand-off views: GDS, LEF abstract, netlist and SPEF of the finished layout, the SDC of each mode,
# and Liberty of each corner
VIEWS := $(BUILD)/views
MODES := func shift
VIEW_FILES := $(addprefix $(VIEWS)/,lze.gds lze.lef lze.v lze.spef $(MODES:%=lze_%.sdc) lze_slow.lib lze_fast.lib)
views: $(VIEW_FILES)
$(VIEWS)/lze.gds: $(BUILD)/final/lze.gds
	mkdir -p $(@D) && cp $< $@
$(VIEWS)/lze.lef $(VIEWS)/lze.v $(VIEWS)/lze.spef: $(VIEWS)/%: $(BUILD)/final/lze.odb
	mkdir -p $(@D) && cp $(BUILD)/final/$* $@
$(VIEWS)/lze_%.sdc: $(BUILD)/final/lze.odb flow/mode_sdc.tcl flow/corners.tcl $(CONSTRAINTS)
	mkdir -p $(@D) && FINAL_DIR=$(BUILD)/final MODE=$* OUTPUT=$@ $(LAYOUT) flow/mode_sdc.tcl > $(@D)/sdc_$*.log 2>&1 \
		|| (tail -20 $(@D)/sdc_$*.log; exit 1)
# Each corner's timing model is written in a session that loads that corner alone.
$(VIEWS)/lze_%.lib: $(BUILD)/final/lze.odb flow/views.tcl flow/corners.tcl $(CONSTRAINTS)
	mkdir -p $(@D) && STAGE_DIR=$(@D) FINAL_DIR=$(BUILD)/final CORNERS=$* $(LAYOUT) flow/views.tcl > $(@D)/views_$*.log 2>&1 \
		|| (tail -20 $(@D)/views_$*.log; exit 1)

clean:
	rm -rf $(BUILD)

# ECO 1: copy of the sources with the patch applied, design files of the ECO revisions, the start database
# checked against release 1.0, and the ECO stage
ECO_SOURCES := rtl tb model tests designs
ECO_PATCH := eco/eco1.patch
.PHONY: eco-src
eco-src: $(ECO_SRC)/applied
$(ECO_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && python3 scripts/stage_hash.py $@ $(ECO_PATCH) scripts/eco_design.py \
		$$(find $(ECO_SOURCES) -type f | sort)
$(ECO_SRC)/applied: $(ECO_SRC)/inputs.sha
	cd $(ECO_SRC) && rm -rf $(ECO_SOURCES)
	cp -r $(ECO_SOURCES) $(ECO_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $(ECO_PATCH) > $(ECO_SRC)/patch.log \
		|| { cat $(ECO_SRC)/patch.log; exit 1; }
	for variant in base drop; do python3 scripts/eco_design.py $(ECO_SRC)/designs/lze_$$variant.json $(ECO_SRC) \
		build/eco/designs/lze_eco_$$variant.json || exit 1; done
	touch $@

# The ECO revisions and the grades are built from the patched copy
ifneq ($(filter 1,$(ECO))$(GRADE),)
$(PLACE_BUILD)/synth/inputs.sha: $(ECO_SRC)/applied
endif
ifeq ($(ECO2),1)
$(PLACE_BUILD)/synth/inputs.sha: build/eco2/src/applied
endif
ifeq ($(LP),1)
$(PLACE_BUILD)/synth/inputs.sha: build/lp/src/applied
$(BUILD)/cts/inputs.sha: $(CTS_SCRIPT)
$(BUILD)/route_eco/inputs.sha: $(ROUTE_ECO_SCRIPT)
endif
ifeq ($(R18),1)
$(PLACE_BUILD)/synth/inputs.sha: build/r18/src/applied
endif
ifeq ($(R19),1)
$(PLACE_BUILD)/synth/inputs.sha: build/r19/src/applied
endif
ifeq ($(NARROW),1)
$(PLACE_BUILD)/synth/inputs.sha: build/narrow/src/applied
$(BUILD)/cts/inputs.sha: $(CTS_SCRIPT)
$(BUILD)/route/inputs.sha: $(ROUTE_SCRIPT)
$(BUILD)/route_eco/inputs.sha: $(ROUTE_ECO_SCRIPT)
endif

# ECO 2: a copy of ECO 1's patched copy with eco/eco2.patch applied, and the design files of the ECO 2 revisions.
# The patch's change to the interface document is in doc/interface.rst, which describes the shipped release.
ECO2_SRC := build/eco2/src
ECO2_PATCH := eco/eco2.patch
.PHONY: eco2-src
eco2-src: $(ECO2_SRC)/applied
$(ECO2_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && python3 scripts/stage_hash.py $@ $(ECO2_PATCH) scripts/eco_design.py scripts/patch_filter.py
$(ECO2_SRC)/applied: $(ECO2_SRC)/inputs.sha $(ECO_SRC)/applied
	cd $(ECO2_SRC) && rm -rf $(ECO_SOURCES) doc
	cp -r $(addprefix $(ECO_SRC)/,$(ECO_SOURCES)) $(ECO2_SRC)/
	python3 scripts/patch_filter.py $(ECO2_PATCH) --exclude doc/interface.rst > $(ECO2_SRC)/eco2_sources.patch
	patch -p1 --no-backup-if-mismatch -d $(ECO2_SRC) < $(ECO2_SRC)/eco2_sources.patch > $(ECO2_SRC)/patch.log \
		|| { cat $(ECO2_SRC)/patch.log; exit 1; }
	for variant in base drop; do python3 scripts/eco_design.py $(ECO2_SRC)/designs/lze_$$variant.json $(ECO2_SRC) \
		build/eco2/designs/lze_eco2_$$variant.json || exit 1; done
	touch $@

# Low-power copy: ECO 2's patched copy with power/rtl.patch applied, and its design files. The bench, the model and
# the cases are ECO 2's, unchanged.
LP_SRC := build/lp/src
LP_PATCH := power/rtl.patch
.PHONY: lp-src
lp-src: $(LP_SRC)/applied
$(LP_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && python3 scripts/stage_hash.py $@ $(LP_PATCH) scripts/eco_design.py
$(LP_SRC)/applied: $(LP_SRC)/inputs.sha $(ECO2_SRC)/applied
	cd $(LP_SRC) && rm -rf $(ECO_SOURCES) doc
	cp -r $(addprefix $(ECO2_SRC)/,$(ECO_SOURCES)) $(LP_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(LP_SRC) < $(LP_PATCH) > $(LP_SRC)/patch.log \
		|| { cat $(LP_SRC)/patch.log; exit 1; }
	for variant in base drop; do python3 scripts/eco_design.py $(LP_SRC)/designs/lze_$$variant.json $(LP_SRC) \
		build/lp/designs/lze_lp_$$variant.json || exit 1; done
	touch $@

# Narrow copy: the low-power copy with narrow/rtl.patch applied (bank clock gates and the reset change), and its
# design files. The bench, the model and the cases are ECO 2's, unchanged.
NARROW_SRC := build/narrow/src
NARROW_PATCH := narrow/rtl.patch
.PHONY: narrow-src
narrow-src: $(NARROW_SRC)/applied
$(NARROW_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && python3 scripts/stage_hash.py $@ $(NARROW_PATCH) scripts/eco_design.py
$(NARROW_SRC)/applied: $(NARROW_SRC)/inputs.sha $(LP_SRC)/applied
	cd $(NARROW_SRC) && rm -rf $(ECO_SOURCES) doc
	cp -r $(addprefix $(LP_SRC)/,$(ECO_SOURCES)) $(NARROW_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(NARROW_SRC) < $(NARROW_PATCH) > $(NARROW_SRC)/patch.log \
		|| { cat $(NARROW_SRC)/patch.log; exit 1; }
	for variant in base drop; do python3 scripts/eco_design.py $(NARROW_SRC)/designs/lze_$$variant.json $(NARROW_SRC) \
		build/narrow/designs/lze_narrow_$$variant.json || exit 1; done
	touch $@

# Release 1.8's copy: the narrow copy with r18/rtl.patch applied (the token check's repair and its bench case),
# and its design files
R18_SRC := build/r18/src
R18_PATCH := r18/rtl.patch
.PHONY: r18-src
r18-src: $(R18_SRC)/applied
$(R18_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && python3 scripts/stage_hash.py $@ $(R18_PATCH) scripts/eco_design.py
$(R18_SRC)/applied: $(R18_SRC)/inputs.sha $(NARROW_SRC)/applied
	cd $(R18_SRC) && rm -rf $(ECO_SOURCES)
	cp -r $(addprefix $(NARROW_SRC)/,$(ECO_SOURCES)) $(R18_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(R18_SRC) < $(R18_PATCH) > $(R18_SRC)/patch.log \
		|| { cat $(R18_SRC)/patch.log; exit 1; }
	for variant in base drop; do python3 scripts/eco_design.py $(R18_SRC)/designs/lze_$$variant.json $(R18_SRC) \
		build/r18/designs/lze_r18_$$variant.json || exit 1; done
	touch $@

# Release 1.9's copy: release 1.8's copy with r19/rtl.patch applied (the lane's discard of an ended chunk's later
# tokens and the bench's test of it), and its design files
R19_SRC := build/r19/src
R19_PATCH := r19/rtl.patch
.PHONY: r19-src
r19-src: $(R19_SRC)/applied
$(R19_SRC)/inputs.sha: FORCE
	@mkdir -p $(@D) && python3 scripts/stage_hash.py $@ $(R19_PATCH) scripts/eco_design.py
$(R19_SRC)/applied: $(R19_SRC)/inputs.sha $(R18_SRC)/applied
	cd $(R19_SRC) && rm -rf $(ECO_SOURCES)
	cp -r $(addprefix $(R18_SRC)/,$(ECO_SOURCES)) $(R19_SRC)/
	patch -p1 --no-backup-if-mismatch -d $(R19_SRC) < $(R19_PATCH) > $(R19_SRC)/patch.log \
		|| { cat $(R19_SRC)/patch.log; exit 1; }
	for variant in base drop; do python3 scripts/eco_design.py $(R19_SRC)/designs/lze_$$variant.json $(R19_SRC) \
		build/r19/designs/lze_r19_$$variant.json || exit 1; done
	touch $@

# The narrow tree stage: the low-power stage's copy with narrow/cts.patch applied
build/narrow/flow/cts.tcl: build/lp/flow/cts.tcl narrow/cts.patch
	mkdir -p $(@D)
	cp build/lp/flow/cts.tcl $@
	patch --no-backup-if-mismatch $@ < narrow/cts.patch > $(@D)/patch_cts.log || { cat $(@D)/patch_cts.log; rm -f $@; exit 1; }

# Release 1.7's tree stage: the grade's with g125b/cts.patch applied to a copy
build/g125b/flow/cts.tcl: build/g125/flow/cts.tcl g125b/cts.patch
	mkdir -p $(@D)
	cp build/g125/flow/cts.tcl $@
	patch --no-backup-if-mismatch $@ < g125b/cts.patch > $(@D)/patch_cts.log || { cat $(@D)/patch_cts.log; rm -f $@; exit 1; }

# The 1.25 GHz grade's tree, routing and timing ECO stages: the narrow ones with g125/stage.tcl sourced after the
# constraints, made by scripts/source_after.py
build/g125/flow/cts.tcl: build/narrow/flow/cts.tcl scripts/source_after.py
build/g125/flow/route.tcl: flow/route.tcl scripts/source_after.py
build/g125/flow/route_eco.tcl: build/lp/flow/route_eco.tcl scripts/source_after.py
build/g125/flow/%.tcl:
	python3 scripts/source_after.py --input $< --output $@ --after "source flow/constraints.tcl" --source g125/stage.tcl

# The low-power tree and timing ECO stages: the released stage scripts with power/STAGE.patch applied to a copy
build/lp/flow/%.tcl: flow/%.tcl power/%.patch
	mkdir -p $(@D)
	cp flow/$*.tcl $@
	patch --no-backup-if-mismatch $@ < power/$*.patch > $(@D)/patch_$*.log || { cat $(@D)/patch_$*.log; rm -f $@; exit 1; }

ifeq ($(ECO),1)

# Release 1.0's routed database, built at four threads as it was recorded; a copy whose hash differs
# from the recorded one is refused.
$(BUILD)/start/lze.def: FORCE
	$(MAKE) ECO= BUILD=build/$(VARIANT) VARIANT=$(VARIANT) THREADS=4 finish
	mkdir -p $(@D)
	cmp -s build/$(VARIANT)/final/lze.def $@ || cp build/$(VARIANT)/final/lze.def $@
	@expected=$$(awk '$$2 == "$(VARIANT)" { print $$1 }' eco/start.md5); actual=$$(md5sum < $@ | cut -d' ' -f1); \
	if [ "$$actual" != "$$expected" ]; then \
		echo "eco: FAIL, the start database of $(VARIANT) is not release 1.0's (md5 $$actual, recorded $$expected);" \
			"build it again with make VARIANT=$(VARIANT) clean, then make VARIANT=$(VARIANT) THREADS=4 finish"; \
		rm -f $@; exit 1; fi; \
	echo "eco: start database of $(VARIANT) is release 1.0's (md5 $$actual)"

$(BUILD)/eco/inputs.sha: $(BUILD)/start/lze.def $(PLACE_BUILD)/synth/lze.v
$(BUILD)/eco/inputs.sha: STAGE_INPUTS = $(BUILD)/start/lze.def $(PLACE_BUILD)/synth/lze.v $(LATER_STAGES) \
	flow/eco.tcl flow/eco_patch.py
$(BUILD)/eco/lze.odb: $(BUILD)/eco/inputs.sha
	STAGE_DIR=$(@D) START_DEF=$(BUILD)/start/lze.def SYNTH_NETLIST=$(PLACE_BUILD)/synth/lze.v $(TIMED) $(LAYOUT) \
		flow/eco.tcl > $(@D)/eco.log 2>&1 || (tail -20 $(@D)/eco.log; exit 1)
	grep "^timing:\|^eco: [^ ]* s$$\|^eco: cells\|^eco: router\|^eco_patch:" $(@D)/eco.log

# Sign-off configuration of the ECO revision. Once the ECO stage has run, its frozen exceptions are the
# registers added and the gates swept that the stage's patch report lists.
.PHONY: eco-config
eco-config:
	@mkdir -p build/eco/signoff; report=""; \
	if [ -f $(BUILD)/eco/patch.rpt ]; then report="--report $(BUILD)/eco/patch.rpt"; fi; \
	python3 scripts/eco_config.py signoff/lze_eco.toml.in $(VARIANT) build/eco/signoff/lze_eco_$(VARIANT).toml $$report

endif

ifeq ($(ECO2),1)

# The finished spare layout of the revision, built at four threads as recorded; a copy whose MD5 differs from
# runs/spare.md5 is refused.
$(BUILD)/start/lze.def: FORCE
	$(MAKE) ECO2= GRADE=fast SPARES=1 VARIANT=$(VARIANT) THREADS=4 finish
	mkdir -p $(@D)
	cmp -s build/spare/$(VARIANT)/final/lze.def $@ || cp build/spare/$(VARIANT)/final/lze.def $@
	python3 scripts/check_md5.py --record runs/spare.md5 --revision $(VARIANT) --file $@ \
		--what "spare layout $(VARIANT)" || { rm -f $@; exit 1; }

# The ECO 2 stage writes the finished layout itself, since its fill must stay as it was
ECO2_FILE = eco/eco2_$(VARIANT).eco
$(BUILD)/final/inputs.sha: $(BUILD)/start/lze.def
$(BUILD)/final/inputs.sha: STAGE_INPUTS = $(BUILD)/start/lze.def $(ECO2_FILE) $(LATER_STAGES) flow/eco2.tcl \
	flow/def2gds.py
$(BUILD)/final/lze.odb: $(BUILD)/final/inputs.sha
	STAGE_DIR=$(@D) START_DEF=$(BUILD)/start/lze.def ECO_FILE=$(ECO2_FILE) $(TIMED) $(LAYOUT) flow/eco2.tcl \
		> $(@D)/eco2.log 2>&1 || (tail -20 $(@D)/eco2.log; exit 1)
	grep "^timing:\|^eco2:" $(@D)/eco2.log
	python3 scripts/eco2_figures.py --start $(BUILD)/start/lze.def --final $(BUILD)/final/lze.def | tee $(@D)/figures.rpt

# The ECO file derived again from the spare layout must equal the committed one
.PHONY: eco2-file
eco2-file: $(BUILD)/start/lze.def
	mkdir -p $(BUILD)/design
	python3 scripts/eco2_design.py --def $(BUILD)/start/lze.def $(addprefix --lef ,$(KIT_LEFS)) \
		$(addprefix --lib ,$(SLOW_LIBS)) --variant $(VARIANT) --output $(BUILD)/design/eco2_$(VARIANT).eco \
		--report $(BUILD)/design/eco2_design.rpt
	cmp $(BUILD)/design/eco2_$(VARIANT).eco $(ECO2_FILE) && echo "eco2-file: PASS ($(ECO2_FILE) derives again from the spare layout)" \
		|| { echo "eco2-file: FAIL ($(ECO2_FILE) differs from the one derived from the spare layout)"; exit 1; }

endif

ifneq ($(filter 1,$(ECO))$(GRADE),)
ifneq ($(GRADE),)
# Design file and sign-off configuration of the grade's revision; the spare and ECO 2 layouts have their own
GRADE_CONFIG = $(if $(filter 1,$(R19)),r19,$(if $(filter 1,$(R18)),r18,$(if $(filter 1,$(G125B)),g125b,$(if $(filter 1,$(G125)),g125,$(if $(filter 1,$(NARROW)),narrow,$(if $(filter 1,$(LP)),lp,$(if $(filter 1,$(ECO2)),eco2,$(if $(filter 1,$(SPARES)),spare,$(GRADE)))))))))
GRADE_DESIGN = $(if $(filter 1,$(R19)),build/r19/designs/lze_r19_$(VARIANT).json,$(if $(filter 1,$(R18)),build/r18/designs/lze_r18_$(VARIANT).json,$(if $(filter 1,$(NARROW)),build/narrow/designs/lze_narrow_$(VARIANT).json,$(if $(filter 1,$(LP)),build/lp/designs/lze_lp_$(VARIANT).json,$(if $(filter 1,$(ECO2)),build/eco2/designs/lze_eco2_$(VARIANT).json,build/eco/designs/lze_eco_$(VARIANT).json)))))
.PHONY: grade-config
grade-config: $(GRADE_SRC)/applied
	python3 scripts/grade_files.py --design $(GRADE_DESIGN) \
		--template signoff/lze_$(GRADE_CONFIG).toml.in --variant $(VARIANT) --period-ns $(CORE_PERIOD_NS) \
		--design-out build/$(GRADE_CONFIG)/designs/lze_$(GRADE_CONFIG)_$(if $(filter 1,$(G125)),,$(if $(filter 1,$(ECO2) $(LP) $(NARROW)),fast_))$(VARIANT).json \
		--config-out build/$(GRADE_CONFIG)/signoff/lze_$(GRADE_CONFIG)_$(VARIANT).toml
endif

# CHUNKS_FALLBACK wraps at 16 bits: a bench of the status block alone, since the top-level runs see
# too few chunks
.PHONY: status-wrap
# The recipe is not echoed, so that the verdict words appear only when the bench prints them.
status-wrap: $(GRADE_SRC)/applied
	@mkdir -p $(CHECKS)/status-wrap
	@printf '%s\n' $(GRADE_SRC)/rtl/lze_status.sv $(GRADE_SRC)/tb/lze_status_tb.sv > $(CHECKS)/status-wrap/files.f
	@$(call simulate,$(CHECKS)/status-wrap/files.f,lze_status_tb) > $(CHECKS)/status-wrap/sim.log 2>&1; status=$$?; \
		grep '^STATUS-WRAP' $(CHECKS)/status-wrap/sim.log; \
		[ $$status -eq 0 ] && grep -q '^STATUS-WRAP PASS' $(CHECKS)/status-wrap/sim.log || \
		{ tail -5 $(CHECKS)/status-wrap/sim.log; echo "status-wrap: FAIL (exit $$status)"; exit 1; }
endif

FORCE:

# Netlist checks on the latest layout stage: scan shift simulation and equivalence with the RTL

.PHONY: scan-check equiv
CHECKS ?= build/checks/$(VARIANT)
LAYOUT_STAGES = place cts route final
CHECK_STAGE ?= $(lastword place $(foreach stage,$(LAYOUT_STAGES),$(if $(wildcard $(BUILD)/$(stage)/lze.odb),$(stage))))
CHECK_NETLIST ?= $(CHECKS)/netlist/$(CHECK_STAGE).v
KIT_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
KIT_MODELS = $(sort $(wildcard $(KIT_MODEL_DIR)/asap7sc7p5t_*.v))
SLOW_LIBS = $(foreach vt,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ,\
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*))) \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib)

# Netlist of the stage, written from its database where the stage writes none
$(CHECKS)/netlist/%.v: $(BUILD)/%/lze.odb flow/write_netlist.tcl
	mkdir -p $(@D)
	if [ -f $(BUILD)/$*/lze.v ]; then cp $(BUILD)/$*/lze.v $@; \
	else DB=$< NETLIST=$@ $(WRITE_NETLIST) > $(@D)/$*.log 2>&1 || { tail -20 $(@D)/$*.log; exit 1; }; fi

# The kit models cover RVT only. The LVT and SLVT cells share their function, so the models are copied
# with the cell names changed.
$(CHECKS)/cells/models.f: $(KIT_MODELS)
	test -n "$(KIT_MODELS)" || { echo "scan-check: FAIL (no cell models under FLOW_HOME)"; exit 1; }
	mkdir -p $(@D)
	printf '%s\n' $(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v > $@
	for model in $(KIT_MODELS); do for vt in L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $$model > $(@D)/$$(basename $$model .v)_$$vt.v; \
		echo $(@D)/$$(basename $$model .v)_$$vt.v >> $@; done; done

# Scan shift: chains traced from the netlist, then shifted in both clock domains
scan-check: $(CHECK_NETLIST) $(CHECKS)/cells/models.f
	mkdir -p $(CHECKS)/scan
	rm -f $(CHECKS)/scan/chains.f
	python3 scripts/scan_chains.py $(CHECK_NETLIST) --models $(KIT_MODELS) $(KIT_MODEL_DIR)/empty.v tb/fakeram_256x128.sv \
		--chain-clock core_clk:0-14 --chain-clock ring_clk:15 --plusargs $(CHECKS)/scan/chains.f \
		> $(CHECKS)/scan/chains.rpt; status=$$?; cat $(CHECKS)/scan/chains.rpt; \
		[ $$status -eq 0 ] || { echo "scan-check: FAIL (chain trace)"; exit 1; }
	{ cat $(CHECKS)/cells/models.f; echo tb/fakeram_256x128.sv; echo $(CHECK_NETLIST); echo tb/lze_scan_tb.sv; \
		cat $(CHECKS)/scan/chains.f; } > $(CHECKS)/scan/files.f
	start=$$(date +%s); $(call simulate,$(CHECKS)/scan/files.f,lze_scan_tb) > $(CHECKS)/scan/sim.log 2>&1; \
		status=$$?; echo "$$(( $$(date +%s) - start )) s" > $(CHECKS)/scan/runtime.txt; \
		grep '^scan-check:' $(CHECKS)/scan/sim.log; \
		[ $$status -eq 0 ] && grep -q '^scan-check: PASS' $(CHECKS)/scan/sim.log || \
		{ tail -20 $(CHECKS)/scan/sim.log; echo "scan-check: FAIL (simulation, exit $$status)"; exit 1; }

# Equivalence: RTL reference and netlist without the scan outputs, in in/ below the run folder
EQUIV_DIR = $(CHECKS)/equiv
$(EQUIV_DIR)/in/reference.v: $(RTL) tools/tools.mk
	mkdir -p $(@D)
	$(call equiv_reference,lze,$@,$(SLOW_LIBS),$(RTL)) > $(EQUIV_DIR)/reference.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/reference.log; echo "equiv: FAIL (reference)"; exit 1; }

$(EQUIV_DIR)/in/netlist.v: $(CHECK_NETLIST)
	mkdir -p $(@D)
	python3 scripts/remove_ports.py $< $@ --port scan_out

# Inner stages of synthesis, which guide the proof
$(EQUIV_DIR)/in/stages/hints.lec: $(PLACE_BUILD)/synth/lze.v
	rm -rf $(EQUIV_DIR)/in/stages
	mkdir -p $(EQUIV_DIR)/in
	cp -r $(PLACE_BUILD)/synth/stages $(EQUIV_DIR)/in/stages

equiv: $(EQUIV_DIR)/in/reference.v $(EQUIV_DIR)/in/netlist.v $(EQUIV_DIR)/in/stages/hints.lec tools/equiv.yaml.in
	$(call equiv_job,lze,$(SLOW_LIBS),$(EQUIV_DIR)/job.yaml)
	rm -f $(EQUIV_DIR)/report.json
	start=$$(date +%s); ( $(call equiv,$(EQUIV_DIR)) ) > $(EQUIV_DIR)/run.log 2>&1; status=$$?; \
		echo "$$(( $$(date +%s) - start )) s" > $(EQUIV_DIR)/runtime.txt; \
		tail -3 $(EQUIV_DIR)/run.log; echo "equiv: $$(cat $(EQUIV_DIR)/runtime.txt)"; \
		if [ $$status -eq 0 ]; then echo "equiv: PASS ($(CHECK_NETLIST))"; \
		else echo "equiv: FAIL ($(CHECK_NETLIST), exit $$status)"; exit 1; fi

# SRAM accesses and clock edges of the low-power copy in the bench's workload run: a gated SRAM takes clock edges
# in its access cycles only, at the access rates of the plan
.PHONY: access-check
access-check: $(GRADE_SRC)/applied
	@mkdir -p $(CHECKS)/access
	@printf '%s\n' $(RTL) $(TESTBENCHES)/fakeram_256x128.sv $(TESTBENCHES)/models/ICGx1_ASAP7_75t_R.sv \
		$(TESTBENCHES)/lze_tb.sv power/lze_access_tb.sv > $(CHECKS)/access/files.f
	@$(call simulate,$(CHECKS)/access/files.f,lze_access_tb) +test=workload +cases=$(GRADE_SRC)/tests/cases/ \
		> $(CHECKS)/access/sim.log 2>&1; status=$$?; grep '^ACCESS' $(CHECKS)/access/sim.log; \
		[ $$status -eq 0 ] && grep -q '^ACCESS PASS' $(CHECKS)/access/sim.log || \
		{ tail -5 $(CHECKS)/access/sim.log; echo "access-check: FAIL (exit $$status)"; exit 1; }

# Clock gates of the narrow copy in the bench's workload run: every gate passes an edge exactly in its open cycles,
# the unit gates close between chunks, and the bench passes. The table gives each gate's idle share.
.PHONY: gate-check
gate-check: $(GRADE_SRC)/applied
	@mkdir -p $(CHECKS)/gates
	@printf '%s\n' $(RTL) $(TESTBENCHES)/fakeram_256x128.sv $(TESTBENCHES)/models/ICGx1_ASAP7_75t_R.sv \
		$(TESTBENCHES)/lze_tb.sv narrow/lze_gate_tb.sv > $(CHECKS)/gates/files.f
	@$(call simulate,$(CHECKS)/gates/files.f,lze_gate_tb) +test=workload +cases=$(GRADE_SRC)/tests/cases/ \
		+gate_table=$(CHECKS)/gates/gates.csv $(if $(filter 1,$(NARROW)),+bank_gates) > $(CHECKS)/gates/sim.log 2>&1; \
		status=$$?; grep '^GATES' $(CHECKS)/gates/sim.log; \
		[ $$status -eq 0 ] && grep -q '^GATES PASS' $(CHECKS)/gates/sim.log || \
		{ tail -5 $(CHECKS)/gates/sim.log; echo "gate-check: FAIL (exit $$status)"; exit 1; }

# Four-state check that no control output is unknown after each reset
.PHONY: xcheck
xcheck:
	mkdir -p $(CHECKS)/xcheck
	printf '%s\n' $(RTL) $(TESTBENCHES)/fakeram_256x128.sv $(TESTBENCHES)/models/ICGx1_ASAP7_75t_R.sv \
		$(TESTBENCHES)/lze_reset_x_tb.sv > $(CHECKS)/xcheck/files.f
	$(call simulate,$(CHECKS)/xcheck/files.f,lze_reset_x_tb) > $(CHECKS)/xcheck/sim.log 2>&1; status=$$?; \
		grep '^XCHECK' $(CHECKS)/xcheck/sim.log; \
		[ $$status -eq 0 ] && grep -q '^XCHECK PASS' $(CHECKS)/xcheck/sim.log || \
		{ grep -m5 'ERROR' $(CHECKS)/xcheck/sim.log; echo "xcheck: FAIL (exit $$status)"; exit 1; }

# The checks of an ECO revision or a grade read the patched copy
ifneq ($(filter 1,$(ECO))$(GRADE),)
xcheck $(EQUIV_DIR)/in/reference.v: $(GRADE_SRC)/applied
endif

# The README's picture of the routed fast grade base, made smaller
doc/layout.png: build/fast/base/final.png
	convert $< -resize 640x -colors 64 $@

# The README's picture of the finished spare base with its spare groups marked
doc/spare_layout.png: build/spare/base/final.png build/spare/base/final/lze.def scripts/spare_picture.py
	python3 scripts/spare_picture.py --def build/spare/base/final/lze.def --image $< --output $@

# The README's picture of the finished low-power base with its clock gates marked
doc/lp_layout.png: build/lp/base/final.png build/lp/base/final/lze.def scripts/gate_picture.py
	python3 scripts/gate_picture.py --def build/lp/base/final/lze.def --image $< --output $@

# The README's picture of the finished narrow base with its clock gates marked, bank gates in yellow
doc/narrow_layout.png: build/narrow/base/final.png build/narrow/base/final/lze.def scripts/gate_picture.py
	python3 scripts/gate_picture.py --bank-gates --def build/narrow/base/final/lze.def --image $< --output $@

# The README's picture of the finished 1.25 GHz base with its clock gates marked, bank gates in yellow
doc/g125_layout.png: build/g125/base/final.png build/g125/base/final/lze.def scripts/gate_picture.py
	python3 scripts/gate_picture.py --bank-gates --def build/g125/base/final/lze.def --image $< --output $@
doc/g125b_layout.png: build/g125b/base/final.png build/g125b/base/final/lze.def scripts/gate_picture.py
	python3 scripts/gate_picture.py --bank-gates --def build/g125b/base/final/lze.def --image $< --output $@
doc/r18_layout.png: build/r18/base/final.png build/r18/base/final/lze.def scripts/gate_picture.py
	python3 scripts/gate_picture.py --bank-gates --def build/r18/base/final/lze.def --image $< --output $@
doc/r19_layout.png: build/r19/base/final.png build/r19/base/final/lze.def scripts/gate_picture.py
	python3 scripts/gate_picture.py --bank-gates --def build/r19/base/final/lze.def --image $< --output $@

# Worst setup path of each timing class of the fast grade's plan, on the finished layout as it stands (no
# prerequisite, so that release 1.1's layouts can be read at the grade's period without a rebuild):
# make ECO=1 VARIANT=base CORE_PERIOD_NS=0.869 class-report
.PHONY: class-report
class-report:
	test -f $(BUILD)/final/lze.odb -a -f $(BUILD)/final/lze.spef || { echo "class-report: FAIL (no finished layout in $(BUILD))"; exit 1; }
	FINAL_DIR=$(BUILD)/final OUTPUT=$(BUILD)/final/class_paths_$(CORE_PERIOD_NS).rpt $(LAYOUT) flow/class_report.tcl \
		> $(BUILD)/final/class_report.log 2>&1 || { tail -20 $(BUILD)/final/class_report.log; echo "class-report: FAIL"; exit 1; }
	cat $(BUILD)/final/class_paths_$(CORE_PERIOD_NS).rpt

# Worst setup path (slow corner) and hold path (fast corner) of each timing class of the 1.25 GHz plan on the
# finished layout as it stands, with the hold cells on each, one corner a session
.PHONY: class-paths
class-paths:
	test -f $(BUILD)/final/lze.odb -a -f $(BUILD)/final/lze.spef || { echo "class-paths: FAIL (no finished layout in $(BUILD))"; exit 1; }
	for corner in slow fast; do FINAL_DIR=$(BUILD)/final CORNERS=$$corner OUTPUT=$(BUILD)/final/class_paths_$$corner.rpt \
		$(LAYOUT) flow/class_paths.tcl > $(BUILD)/final/class_paths_$$corner.log 2>&1 \
		|| { tail -20 $(BUILD)/final/class_paths_$$corner.log; echo "class-paths: FAIL"; exit 1; }; done
	cat $(BUILD)/final/class_paths_slow.rpt $(BUILD)/final/class_paths_fast.rpt

# Enable setup and hold at every clock gate of the finished layout, worst of each kind
.PHONY: gate-report
gate-report:
	test -f $(BUILD)/final/lze.odb -a -f $(BUILD)/final/lze.spef || { echo "gate-report: FAIL (no finished layout in $(BUILD))"; exit 1; }
	FINAL_DIR=$(BUILD)/final OUTPUT=$(BUILD)/final/gates.rpt $(LAYOUT) flow/gate_report.tcl \
		> $(BUILD)/final/gate_report.log 2>&1 || { tail -20 $(BUILD)/final/gate_report.log; echo "gate-report: FAIL"; exit 1; }
	cat $(BUILD)/final/gates.rpt

# Threshold mix of the finished netlist against the SLVT limit
.PHONY: vt
vt:
	python3 scripts/vt_share.py $(BUILD)/final/lze.v

# Checks of a landing, as CI runs them
.PHONY: test signoff
test:
	scripts/ci_checks.sh

# Release 1.9: both revisions side by side from a clean build. Each builds its layout from synthesis at four
# threads and compares it with runs/r19.md5, then runs its own checks and the sign-off command on it. Each revision
# takes SIGNOFF_THREADS cores. make signoff SIGNOFF_FLAGS=--record is the recording run. Release 1.8 stays as
# make signoff-1.8. Releases 1.0 to 1.7 and their ECO stages are rebuilt and compared with their records by make
# signoff-1.7 at commit 7b40c9f, since release 1.8's constraints changed beneath them.
SIGNOFF_THREADS ?= 7
SIGNOFF_FLAGS ?= --release
signoff:
	@start=$$(date +%s); mkdir -p build/release; rm -f build/release/r19-*.md5; status=0; \
	$(MAKE) eco-src eco2-src lp-src narrow-src r18-src r19-src > build/release/src.out 2>&1 || { cat build/release/src.out; exit 1; }; \
	scripts/release_r19.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/release_r19.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	if ls build/release/r19-*.md5 > /dev/null 2>&1; then cat build/release/r19-base.md5 build/release/r19-drop.md5 \
		> build/release/r19.md5; echo "make signoff: release 1.9 DEF MD5s recorded in build/release/r19.md5"; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.8: both revisions side by side from a clean build, as released in run r27 at commit 4319e70. Each builds
# its layout from synthesis at four threads and compares it with runs/r18.md5, then runs its own checks and the
# sign-off command on it. make signoff-1.8 SIGNOFF_FLAGS=--record was its recording run.
.PHONY: signoff-1.8
signoff-1.8:
	@start=$$(date +%s); mkdir -p build/release; rm -f build/release/r18-*.md5; status=0; \
	$(MAKE) eco-src eco2-src lp-src narrow-src r18-src > build/release/src.out 2>&1 || { cat build/release/src.out; exit 1; }; \
	scripts/release_r18.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/release_r18.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	if ls build/release/r18-*.md5 > /dev/null 2>&1; then cat build/release/r18-base.md5 build/release/r18-drop.md5 \
		> build/release/r18.md5; echo "make signoff: release 1.8 DEF MD5s recorded in build/release/r18.md5"; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.7: both revisions side by side from a clean build, as released in run r25 at commit 7b40c9f. Each rebuilds releases 1.0 to 1.6 and compares
# their finished DEFs with their recorded MD5 sums, builds the release 1.7 layout (release 1.6's placement with the
# tree leveled again) at four threads and compares it with runs/g125b.md5, then runs its own checks and the
# sign-off command on it. Each revision takes SIGNOFF_THREADS cores. make signoff-1.7 SIGNOFF_FLAGS=--record was its
# recording run.
.PHONY: signoff-1.7
signoff-1.7:
	@start=$$(date +%s); mkdir -p build/release; rm -f build/release/*.released build/release/g125b-*.md5; status=0; \
	$(MAKE) eco-src eco2-src lp-src narrow-src > build/release/eco-src.out 2>&1 || { cat build/release/eco-src.out; exit 1; }; \
	scripts/release_g125b.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/release_g125b.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	if ls build/release/g125b-*.md5 > /dev/null 2>&1; then cat build/release/g125b-base.md5 build/release/g125b-drop.md5 \
		> build/release/g125b.md5; echo "make signoff: release 1.7 DEF MD5s recorded in build/release/g125b.md5"; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.6: both revisions side by side from a clean build, as released in run r22. Each rebuilds releases 1.0 to 1.5 and compares
# their finished DEFs with their recorded MD5 sums, builds the 1.25 GHz layout at four threads and compares it with
# runs/g125.md5, then runs its own checks and the sign-off command on it. Each revision takes SIGNOFF_THREADS
# cores. make signoff-1.6 SIGNOFF_FLAGS=--record was its recording run.
.PHONY: signoff-1.6
signoff-1.6:
	@start=$$(date +%s); mkdir -p build/release; rm -f build/release/*.released build/release/g125-*.md5; status=0; \
	$(MAKE) eco-src eco2-src lp-src narrow-src > build/release/eco-src.out 2>&1 || { cat build/release/eco-src.out; exit 1; }; \
	scripts/release_g125.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/release_g125.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	if ls build/release/g125-*.md5 > /dev/null 2>&1; then cat build/release/g125-base.md5 build/release/g125-drop.md5 \
		> build/release/g125.md5; echo "make signoff: 1.25 GHz DEF MD5s recorded in build/release/g125.md5"; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.5: both revisions side by side from a clean build, as released in run r19. Each rebuilds releases 1.0 to 1.4 and compares
# their finished DEFs with their recorded MD5 sums, builds the narrow layout at four threads and compares it with
# runs/narrow.md5, then runs its own checks and the sign-off command on it. Each revision takes SIGNOFF_THREADS
# cores. make signoff-1.5 SIGNOFF_FLAGS=--record was its recording run.
.PHONY: signoff-1.5
signoff-1.5:
	@start=$$(date +%s); mkdir -p build/release; rm -f build/release/*.released build/release/narrow-*.md5; status=0; \
	$(MAKE) eco-src eco2-src lp-src narrow-src > build/release/eco-src.out 2>&1 || { cat build/release/eco-src.out; exit 1; }; \
	scripts/release_narrow.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/release_narrow.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	if ls build/release/narrow-*.md5 > /dev/null 2>&1; then cat build/release/narrow-base.md5 build/release/narrow-drop.md5 \
		> build/release/narrow.md5; echo "make signoff: narrow DEF MD5s recorded in build/release/narrow.md5"; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.4: both revisions side by side from a clean build, as released in run r17. Each rebuilds releases 1.0 to 1.3 and compares
# their finished DEFs with their recorded MD5 sums, builds the low-power layout at four threads and compares it with
# runs/lp.md5, then runs its own checks and the sign-off command on it. Each revision takes SIGNOFF_THREADS cores.
# make signoff-1.4 SIGNOFF_FLAGS=--record was its recording run.
.PHONY: signoff-1.4
signoff-1.4:
	@start=$$(date +%s); mkdir -p build/release; rm -f build/release/*.released build/release/lp-*.md5; status=0; \
	$(MAKE) eco-src eco2-src lp-src > build/release/eco-src.out 2>&1 || { cat build/release/eco-src.out; exit 1; }; \
	scripts/release_lp.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/release_lp.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	if ls build/release/lp-*.md5 > /dev/null 2>&1; then cat build/release/lp-base.md5 build/release/lp-drop.md5 \
		> build/release/lp.md5; echo "make signoff: low-power DEF MD5s recorded in build/release/lp.md5"; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.3: both revisions side by side from a clean build, as released in run r15. Each rebuilds releases 1.0, 1.1 and 1.2 and compares
# them with their recorded MD5 sums, builds the spare layout at four threads and compares it with runs/spare.md5,
# derives the ECO file again, runs the ECO 2 stage and compares its DEF with runs/eco2.md5, then runs the own
# checks and the sign-off command on the spare and the ECO 2 layout. Each revision takes SIGNOFF_THREADS cores.
# make signoff-1.3 SIGNOFF_FLAGS=--record was its recording run.
.PHONY: signoff-1.3
signoff-1.3:
	@start=$$(date +%s); mkdir -p build/release; rm -f build/release/*.released build/release/eco2-*.md5; status=0; \
	$(MAKE) eco-src eco2-src > build/release/eco-src.out 2>&1 || { cat build/release/eco-src.out; exit 1; }; \
	scripts/release_spare.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/release_spare.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	if ls build/release/eco2-*.md5 > /dev/null 2>&1; then cat build/release/eco2-base.md5 build/release/eco2-drop.md5 \
		> build/release/eco2.md5; echo "make signoff: ECO 2 DEF MD5s recorded in build/release/eco2.md5"; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.2: the fast grade of both revisions, as released in run r13
.PHONY: signoff-1.2
signoff-1.2:
	@start=$$(date +%s); mkdir -p build/release; rm -f build/release/*.released build/release/fast-*.md5; status=0; \
	$(MAKE) eco-src > build/release/eco-src.out 2>&1 || { cat build/release/eco-src.out; exit 1; }; \
	scripts/release_revision.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/release_revision.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	if ls build/release/fast-*.md5 > /dev/null 2>&1; then cat build/release/fast-base.md5 build/release/fast-drop.md5 \
		> build/release/fast.md5; echo "make signoff: grade DEF MD5s recorded in build/release/fast.md5"; fi; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Release 1.1: both ECO 1 revisions side by side from a clean build, each from release 1.0's database of its
# revision, through the ECO stage to the sign-off command. Each revision takes SIGNOFF_THREADS cores.
.PHONY: signoff-1.1
signoff-1.1:
	@start=$$(date +%s); mkdir -p build/release; status=0; \
	$(MAKE) eco-src > build/release/eco-src.out 2>&1 || { cat build/release/eco-src.out; exit 1; }; \
	scripts/signoff_revision.sh base $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/base.out 2>&1 & base=$$!; \
	scripts/signoff_revision.sh drop $(SIGNOFF_THREADS) $(SIGNOFF_FLAGS) > build/release/drop.out 2>&1 & drop=$$!; \
	wait $$base || status=1; wait $$drop || status=1; \
	cat build/release/base.out build/release/drop.out; \
	echo "make signoff: $$(( $$(date +%s) - start )) s, $$([ $$status -eq 0 ] && echo PASS || echo FAIL)"; \
	exit $$status

# Worst setup (slow corner) and hold (fast corner) from scan_en in the shift mode on the finished layout as it
# stands, into each clock's flops and clock gates, one corner a session
.PHONY: scan-enable-report
scan-enable-report:
	test -f $(BUILD)/final/lze.odb -a -f $(BUILD)/final/lze.spef || { echo "scan-enable-report: FAIL (no finished layout in $(BUILD))"; exit 1; }
	for corner in slow fast; do FINAL_DIR=$(BUILD)/final CORNERS=$$corner OUTPUT=$(BUILD)/final/scan_enable_$$corner.rpt \
		$(LAYOUT) flow/scan_enable_report.tcl > $(BUILD)/final/scan_enable_$$corner.log 2>&1 \
		|| { tail -20 $(BUILD)/final/scan_enable_$$corner.log; echo "scan-enable-report: FAIL"; exit 1; }; done
	cat $(BUILD)/final/scan_enable_slow.rpt $(BUILD)/final/scan_enable_fast.rpt
