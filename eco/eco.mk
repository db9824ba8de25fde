# Twiddle check ECO on the released layout

ECO_DIR := build/eco1
ECO_SOURCE := $(ECO_DIR)/src
ECO_PATCH := eco/twiddle_check.patch
RELEASE_DIR := $(BUILD_DIR)

# New flops keep their hold multiplexers
ECO_UNGATED := u_ingress.n_tw*

ECO_SOURCES := $(sort $(wildcard rtl/*.sv rtl/*/*.sv tb/*.sv tb/models/*.sv model/*.py model/tests/*.py)) \
  tests/gen_cases.py design.json scripts/eco_design.py
ECO_RTL_FILES := $(addprefix $(ECO_SOURCE)/,$(RTL_FILES))
ECO_LAYOUT := flow/settings.tcl flow/load.tcl eco/settings.tcl $(FUNC_SDC)
ECO_TIMED := $(ECO_LAYOUT) flow/modes.tcl flow/report.tcl flow/supplies.tcl $(SHIFT_SDC) $(REPORT_HOOK)
eco_env = BUILD_DIR=$(ECO_DIR) RELEASE_DIR=$(RELEASE_DIR)

.PHONY: eco1-source eco1-synth eco1-import eco1-place eco1-route eco1-final eco1-gds eco1

# Patched copy of the sources, with the vectors of the patched model
$(ECO_DIR)/source.stamp: $(ECO_PATCH) $(ECO_SOURCES) FORCE
	$(call stamp,$(filter-out FORCE,$^))
$(ECO_SOURCE)/design.json: $(ECO_DIR)/source.stamp
	rm -rf $(ECO_SOURCE)
	mkdir -p $(ECO_SOURCE)
	cp -r rtl tb model tests design.json $(ECO_SOURCE)/
	patch -d $(ECO_SOURCE) -p1 --no-backup-if-mismatch < $(ECO_PATCH)
	cd $(ECO_SOURCE) && python3 tests/gen_cases.py
	$(PYTHON) scripts/eco_design.py design.json --copy $(ECO_SOURCE) --out $@
eco1-source: $(ECO_SOURCE)/design.json

# Resynthesis with the release's settings
$(ECO_DIR)/synth.stamp: $(ECO_DIR)/source.stamp $(FUNC_SDC) $(SYNTH_SCRIPT) FORCE
	$(call stamp,$(filter-out FORCE,$^),LANES SYNTH_EFFORT DONT_USE_CELLS SLOW_LIBS MACRO_LIBS SYNTH ECO_UNGATED)
$(ECO_DIR)/synth.v: $(ECO_DIR)/synth.stamp $(ECO_SOURCE)/design.json
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE=$(ECO_SOURCE)/rtl SYNTH_UNGATED='$(ECO_UNGATED)' \
	  $(SYNTH) 2>&1 | tee $(ECO_DIR)/synth.log
eco1-synth: $(ECO_DIR)/synth.v

# Cones of the changed registers, copied into the released layout
$(ECO_DIR)/import.stamp: $(ECO_DIR)/synth.v $(RELEASE_DIR)/final.def $(RELEASE_DIR)/scan.log scripts/eco_cones.py \
  eco/registers.txt eco/import.tcl $(ECO_LAYOUT) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(ECO_DIR)/import.def: $(ECO_DIR)/import.stamp
	$(PYTHON) scripts/eco_cones.py --netlist $(ECO_DIR)/synth.v --def $(RELEASE_DIR)/final.def $(LEF_ARGS) \
	  --registers eco/registers.txt --tcl $(ECO_DIR)/edits.tcl --summary $(ECO_DIR)/cones.json \
	  2>&1 | tee $(ECO_DIR)/cones.log
	$(eco_env) ECO_EDITS=$(ECO_DIR)/edits.tcl $(PNR) eco/import.tcl 2>&1 | tee $(ECO_DIR)/import.log
eco1-import: $(ECO_DIR)/import.def

# Placement in a window beside the ingress
$(ECO_DIR)/place.stamp: $(ECO_DIR)/import.def eco/place.tcl $(ECO_LAYOUT) flow/supplies.tcl FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(ECO_DIR)/place.def: $(ECO_DIR)/place.stamp
	$(eco_env) $(PNR) eco/place.tcl 2>&1 | tee $(ECO_DIR)/place.log
eco1-place: $(ECO_DIR)/place.def

# Routing of the touched nets
$(ECO_DIR)/route.stamp: $(ECO_DIR)/place.def eco/route.tcl $(ECO_TIMED) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(ECO_DIR)/route.def: $(ECO_DIR)/route.stamp
	$(eco_env) $(PNR) eco/route.tcl 2>&1 | tee $(ECO_DIR)/route.log
eco1-route: $(ECO_DIR)/route.def

# Final layout, netlist and parasitics
$(ECO_DIR)/final.stamp: $(ECO_DIR)/route.def eco/finish.tcl $(ECO_TIMED) FORCE
	$(call stamp,$(filter-out FORCE,$^),PNR)
$(ECO_DIR)/final.def: $(ECO_DIR)/final.stamp
	$(eco_env) $(PNR) eco/finish.tcl 2>&1 | tee $(ECO_DIR)/final.log
eco1-final: $(ECO_DIR)/final.def

$(ECO_DIR)/final.gds: $(ECO_DIR)/final.def scripts/merge_gds.py
	$(PYTHON) scripts/merge_gds.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) $(addprefix --gds ,$(CELL_GDS)) \
	  --allow-empty 'fake.*' --out $@ 2>&1 | tee $(ECO_DIR)/gds.log
eco1-gds: $(ECO_DIR)/final.gds

eco1: eco1-final eco1-gds

# Own checks and equivalence on the ECO layout
# The checks read the ECO's build folder, the patched RTL and the chain lengths that the
# import wrote. The start of placement is the release's, which the ECO keeps.
ECO_CHECK_VARIABLES = BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" RTL_INCLUDE=$(ECO_SOURCE)/rtl \
  START_DEF=$(RELEASE_DIR)/pdn.def SCAN_LOG=$(ECO_DIR)/scan.log LAYOUT_DEF=$(ECO_DIR)/final.def

.PHONY: eco1-checks eco1-equivalence
eco1-checks:
	$(MAKE) -k own-checks $(ECO_CHECK_VARIABLES)

# The stages of the ECO's resynthesis serve as hints. With the release's stages the proof
# ended without an answer.
eco1-equivalence:
	$(MAKE) equivalence $(ECO_CHECK_VARIABLES) SYNTH_STAGES=$(ECO_DIR)/synth.stages

# Hand-off views of the ECO layout, tried as for the release, and its abstract's pins
# against the release's
.PHONY: eco1-views eco1-try-views eco1-lef-pins eco1-reports
eco1-views: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds
	$(MAKE) -o $(ECO_DIR)/final.def -o $(ECO_DIR)/final.gds views BUILD_DIR=$(ECO_DIR)

eco1-try-views:
	$(MAKE) timing-reports try-views BUILD_DIR=$(ECO_DIR)

eco1-lef-pins:
	$(call need_files,$(RELEASE_DIR)/views/$(TOP).lef $(ECO_DIR)/views/$(TOP).lef)
	$(PYTHON) scripts/compare_lef_pins.py $(RELEASE_DIR)/views/$(TOP).lef $(ECO_DIR)/views/$(TOP).lef

# Stall and broadcast reports of the ECO layout
eco1-reports:
	$(MAKE) stall-report broadcast-report BUILD_DIR=$(ECO_DIR) \
	  STALL_REPORT=doc/stall_report_eco1.rst BROADCAST_REPORT=doc/broadcast_report_eco1.rst

# Worst paths into the changed registers and through the new cells, at SS and FF
.PHONY: eco1-paths
eco1-paths:
	$(call need_files,$(ECO_DIR)/final.def $(ECO_DIR)/final.spef)
	@mkdir -p $(ECO_DIR)/checks
	for corner in SS FF; do \
	  LAYOUT_DEF=$(ECO_DIR)/final.def LAYOUT_SPEF=$(ECO_DIR)/final.spef CHECK_CORNER=$$corner \
	    $(LAYOUT_TOOL) eco/paths.tcl 2>&1 | tee $(ECO_DIR)/checks/paths_$$corner.log; \
	done

# Pictures of the ECO layout: the whole die with the ECO's cells in black, and the window
ECO_CELLS := ^(eco1_|u_ingress\.n_tw)
ECO_PICTURE_FRAME := 95 30 135 60
.PHONY: eco1-picture
eco1-picture: doc/layout_eco1.png runs/021-eco-window.png
doc/layout_eco1.png: $(ECO_DIR)/final.def scripts/layout_picture.py scripts/layout_reader.py
	$(PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --png $@ \
	  --highlight '$(ECO_CELLS)' --highlight-label "twiddle check ECO"
runs/021-eco-window.png: $(ECO_DIR)/final.def scripts/layout_picture.py scripts/layout_reader.py
	$(PYTHON) scripts/layout_picture.py --def $< $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)) --png $@ \
	  --highlight '$(ECO_CELLS)' --highlight-label "twiddle check ECO" --frame $(ECO_PICTURE_FRAME) --width 600
