# csic block build

TOP := csic
LANES ?=
NUM_THREADS ?= 8

# Speed grades
# Both grades lay out the base grade's synthesized netlist, so that they start placement
# at the same utilization. The fast grade times the core clock at 666 ps.
GRADES := csic csic_fast
GRADE ?= csic
SYNTH_DIR := build/csic
FUNC_SDC_csic := constraints/func.sdc
FUNC_SDC_csic_fast := constraints/func_fast.sdc
DESIGN_JSON_csic := design.json
DESIGN_JSON_csic_fast := design_fast.json
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is none of $(GRADES))
endif
# A build folder given on the command line is kept; one inherited from the environment
# is not, since a make call of one grade exports its folder to the commands it runs.
ifneq ($(origin BUILD_DIR),command line)
BUILD_DIR := build/$(GRADE)
endif
DESIGN_JSON := $(DESIGN_JSON_$(GRADE))
DOC_SUFFIX := $(if $(filter csic_fast,$(GRADE)),_fast)

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: all grade-files grade-files-check synth floorplan scan pdn place cts route eco final views gds picture check-floorplan early layout-signoff test ci signoff release clean FORCE

all: final gds

# Kit views
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS := LVT RVT SLVT
corner_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SLOW_LIBS := $(strip $(call corner_libs,SS))
FAST_LIBS := $(strip $(call corner_libs,FF))
MACROS := fakeram_256x64 fakeram7_256x32 fakeram7_128x64 fakeram7_64x28 fakeregfile_32x46
MACRO_LIBS := $(MACROS:%=$(LIB_DIR)/%.lib)
MACRO_LEFS := $(MACROS:%=$(LEF_DIR)/%.lef)
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,L R SL,$(LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# Cells kept out of synthesis and repair
# The weak xp cells are barred as in the kit's own flow, and flops without a scan twin
# (DFFHQx4, DFFLQx4, latches) so that every flop can take its scan flop later.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*

# Design sources
RTL_DIR ?= rtl
RTL_INCLUDE ?= $(RTL_DIR)
RTL_PACKAGES := $(RTL_DIR)/csic_pkg.sv $(filter-out $(RTL_DIR)/csic_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*_pkg.sv $(RTL_DIR)/*/*_pkg.sv)))
RTL_FILES ?= $(RTL_PACKAGES) $(filter-out $(RTL_PACKAGES),$(sort $(wildcard $(RTL_DIR)/*.sv $(RTL_DIR)/*/*.sv)))
FUNC_SDC := $(FUNC_SDC_$(GRADE))
SHIFT_SDC := constraints/shift.sdc
SYNTH_EFFORT ?= medium

export TOP GRADE LANES NUM_THREADS BUILD_DIR SYNTH_LEAST_PERIOD PLATFORM_DIR SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS \
  TECH_LEF CELL_LEFS DONT_USE_CELLS RTL_INCLUDE RTL_FILES FUNC_SDC SHIFT_SDC SYNTH_EFFORT

# Tool commands
include tools/tools.mk

# Stamp of a stage's inputs, rewritten only when their content or settings change
# The new stamp's name holds the shell's process id, since the fast grade's make call
# also checks the base grade's synthesis stamp.
define stamp
	@mkdir -p $(@D)
	@{ $(foreach v,$(2),echo '$(v)=$($(v))';) sha256sum $(1); } > $@.$$$$.new; \
	if cmp -s $@.$$$$.new $@; then rm $@.$$$$.new; else mv $@.$$$$.new $@; echo "$(@F): inputs changed"; fi
endef

# Fast grade's constraints and design description, derived from the base grade's
grade-files:
	$(PYTHON) scripts/grade_files.py
grade-files-check:
	$(PYTHON) scripts/grade_files.py --check

# Synthesis
# The fast grade takes a copy of the base grade's netlist and synthesis stages.
ifeq ($(GRADE),csic)
$(BUILD_DIR)/synth.stamp: $(RTL_FILES) $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(filter-out FORCE,$^),LANES SYNTH_EFFORT SYNTH_LEAST_PERIOD DONT_USE_CELLS SLOW_LIBS MACRO_LIBS SYNTH)
$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.stamp
	$(SYNTH) 2>&1 | tee $(BUILD_DIR)/synth.log
else
$(BUILD_DIR)/synth.v: FORCE
	$(MAKE) GRADE=csic BUILD_DIR=$(SYNTH_DIR) synth
	@mkdir -p $(@D)
	@cmp -s $(SYNTH_DIR)/synth.v $@ || cp $(SYNTH_DIR)/synth.v $@
	@diff -rq $(SYNTH_DIR)/synth.stages $(@D)/synth.stages >/dev/null 2>&1 || \
	  { rm -rf $(@D)/synth.stages && cp -a $(SYNTH_DIR)/synth.stages $(@D)/synth.stages; }
endif
synth: $(BUILD_DIR)/synth.v

# Layout stages, each from the DEF of the one before
LAYOUT_COMMON := flow/settings.tcl flow/load.tcl $(FUNC_SDC)

$(BUILD_DIR)/floorplan.stamp: $(BUILD_DIR)/synth.v flow/floorplan.tcl flow/pin_table.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(BUILD_DIR)/floorplan.def: $(BUILD_DIR)/floorplan.stamp
	$(PNR) flow/floorplan.tcl 2>&1 | tee $(BUILD_DIR)/floorplan.log
floorplan: $(BUILD_DIR)/floorplan.def

$(BUILD_DIR)/scan.stamp: $(BUILD_DIR)/floorplan.def flow/scan.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(BUILD_DIR)/scan.def: $(BUILD_DIR)/scan.stamp
	$(PNR) flow/scan.tcl 2>&1 | tee $(BUILD_DIR)/scan.log
scan: $(BUILD_DIR)/scan.def

$(BUILD_DIR)/pdn.stamp: $(BUILD_DIR)/scan.def flow/pdn.tcl $(LAYOUT_COMMON) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(BUILD_DIR)/pdn.def: $(BUILD_DIR)/pdn.stamp
	$(PNR) flow/pdn.tcl 2>&1 | tee $(BUILD_DIR)/pdn.log
pdn: $(BUILD_DIR)/pdn.def

$(BUILD_DIR)/place.stamp: $(BUILD_DIR)/pdn.def flow/place.tcl flow/modes.tcl $(LAYOUT_COMMON) $(REPORT_HOOK) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(BUILD_DIR)/place.def: $(BUILD_DIR)/place.stamp
	$(PNR) flow/place.tcl 2>&1 | tee $(BUILD_DIR)/place.log
place: $(BUILD_DIR)/place.def

# Clock trees, routing and the final layout, timed in both modes
LAYOUT_TIMED := $(LAYOUT_COMMON) flow/modes.tcl flow/report.tcl flow/supplies.tcl $(SHIFT_SDC) $(REPORT_HOOK)

$(BUILD_DIR)/cts.stamp: $(BUILD_DIR)/place.def flow/cts.tcl $(LAYOUT_TIMED) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(BUILD_DIR)/cts.def: $(BUILD_DIR)/cts.stamp
	$(PNR) flow/cts.tcl 2>&1 | tee $(BUILD_DIR)/cts.log
cts: $(BUILD_DIR)/cts.def

$(BUILD_DIR)/route.stamp: $(BUILD_DIR)/cts.def flow/route.tcl $(LAYOUT_TIMED) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(BUILD_DIR)/route.def: $(BUILD_DIR)/route.stamp
	$(PNR) flow/route.tcl 2>&1 | tee $(BUILD_DIR)/route.log
route: $(BUILD_DIR)/route.def

$(BUILD_DIR)/eco.stamp: $(BUILD_DIR)/route.def flow/eco.tcl $(LAYOUT_TIMED) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(BUILD_DIR)/eco.def: $(BUILD_DIR)/eco.stamp
	$(PNR) flow/eco.tcl 2>&1 | tee $(BUILD_DIR)/eco.log
eco: $(BUILD_DIR)/eco.def

$(BUILD_DIR)/final.stamp: $(BUILD_DIR)/eco.def flow/finish.tcl $(LAYOUT_TIMED) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(BUILD_DIR)/final.def: $(BUILD_DIR)/final.stamp
	$(PNR) flow/finish.tcl 2>&1 | tee $(BUILD_DIR)/final.log
final: $(BUILD_DIR)/final.def

# Hand-off views, one corner or mode a session
# The slow session also writes the abstract and the netlist.
VIEW_CORNERS := slow typical fast
VIEW_MODES := func shift
VIEWS := $(VIEW_CORNERS:%=$(BUILD_DIR)/views/$(TOP)_%.lib) $(VIEW_MODES:%=$(BUILD_DIR)/views/$(TOP).%.sdc)
VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(VIEW_MODES:%=$(TOP).%.sdc) \
  $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef)
$(BUILD_DIR)/views.stamp: $(BUILD_DIR)/final.def flow/views.tcl flow/view_constraints.tcl $(LAYOUT_TIMED) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR VIEW_CORNERS VIEW_MODES)
$(BUILD_DIR)/views/$(TOP)_%.lib: $(BUILD_DIR)/views.stamp
	@mkdir -p $(@D)
	VIEW_CORNER=$* $(PNR) flow/views.tcl 2>&1 | tee $(BUILD_DIR)/views.$*.log
$(BUILD_DIR)/views/$(TOP).%.sdc: $(BUILD_DIR)/views.stamp
	@mkdir -p $(@D)
	VIEW_MODE=$* $(PNR) flow/view_constraints.tcl 2>&1 | tee $(BUILD_DIR)/views.$*.log
$(BUILD_DIR)/views/$(TOP).gds: $(BUILD_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
views: $(VIEWS) $(BUILD_DIR)/views/$(TOP).gds
	@missing=""; \
	for file in $(VIEW_FILES); do [ -s $(BUILD_DIR)/views/$$file ] || missing="$$missing $$file"; done; \
	if [ -n "$$missing" ]; then echo "views: missing$$missing"; exit 1; fi; \
	echo "views: $(words $(VIEW_FILES)) files in $(BUILD_DIR)/views"

# Stream with the cells' layouts
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty 'fake.*' --out $@ 2>&1 | tee $(BUILD_DIR)/gds.log
gds: $(BUILD_DIR)/final.gds

# Picture of the layout for the README, one for each grade
PICTURE := doc/layout$(DOC_SUFFIX).png
$(PICTURE): $(BUILD_DIR)/final.def scripts/layout_picture.py scripts/layout_reader.py
	$(PYTHON) scripts/layout_picture.py --def $< --regions-def $(BUILD_DIR)/scan.def \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --png $@
picture: $(PICTURE)

# Floorplan and scan targets on the placed design
PYTHON ?= $(or $(PYTHON_EXE),python3)
FLOORPLAN_CHECK_DEF ?= $(BUILD_DIR)/place.def
check-floorplan:
	$(call need_files,$(FLOORPLAN_CHECK_DEF) $(BUILD_DIR)/scan.def)
	$(PYTHON) scripts/check_floorplan.py --def $(FLOORPLAN_CHECK_DEF) --start-def $(BUILD_DIR)/scan.def \
	  --settings flow/settings.tcl $(addprefix --lef ,$(CELL_LEFS) $(MACRO_LEFS))

# Constraints and taps before routing, in every mode
early: $(BUILD_DIR)/place.def
	$(SIGNOFF) run signoff/$(GRADE).toml --early $< --out build/signoff/early-$(GRADE)

# Placement, macros, grid, routing and slack of the routed layout
layout-signoff:
	$(SIGNOFF) run signoff/$(GRADE).toml --only placement,macros,grid,routing,slack -j $(NUM_THREADS) \
	  --out build/signoff/layout-$(GRADE)

# Model and bench only
test:
	python3 -m pytest -q model
	$(SIGNOFF) run signoff/$(TOP).toml --only lock,design,bench -j $(NUM_THREADS) --out build/signoff/test

# Everything that continuous integration runs
ci:
	scripts/ci.sh

# Whole sign-off of both grades from the sources to GDS, then the own checks
# The runs record their figures in runs/signoff.csv, which you commit with their verdicts.
# A failure of either sign-off stops neither the other grade nor the own checks. The
# grades are signed off one after the other, since six jobs of one run keep it under the
# machine's memory at this size.
SIGNOFF_JOBS ?= 6
grade_make = $(MAKE) GRADE=$(1) BUILD_DIR=build/$(1)
signoff release: grade-files-check
	status=0; \
	for grade in $(GRADES); do $(call grade_make,$$grade) all || status=1; done; \
	for grade in $(GRADES); do \
	  $(SIGNOFF) run signoff/$$grade.toml $(if $(filter release,$@),--release,--record) -j $(SIGNOFF_JOBS) || status=1; \
	  $(call grade_make,$$grade) -k own-checks equivalence || status=1; \
	done; \
	exit $$status

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# Own checks
include scripts/checks.mk

# Hand-off reports and trials of the views
include scripts/handoff.mk
