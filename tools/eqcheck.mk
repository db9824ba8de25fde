# Equivalence of the netlists with the RTL

.PHONY: equivalence-synth equivalence

EQCHECK_DIR ?= $(BUILD_DIR)/eqcheck
EQCHECK_STAGES ?= $(or $(SYNTH_STAGES),$(BUILD_DIR)/synth.stages)
EQCHECK_THREADS ?= 4
EQCHECK_BUDGET ?= 600
EQCHECK_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
EQCHECK_CLOCKS := clk_core clk_fab
EQCHECK_CONSTANTS := scan_en=0 test_mode=0
EQCHECK_SCAN_OUTPUTS := scan_out

# Cells without logic
# They are deleted from the netlist copy so that the job can refuse every other cell
# that the libraries lack (no_guess).
EQCHECK_PHYSICAL_CELLS := TAPCELL* FILLER* DECAP*

# Netlists under proof
# The layout netlist is final.v once the flow writes it, else one written from the DEF of
# the latest stage. It is looked up when the recipe runs.
EQCHECK_SYNTH_NETLIST ?= $(BUILD_DIR)/synth.v
EQCHECK_LAYOUT ?= $(or $(wildcard $(BUILD_DIR)/final.v),$(lastword $(wildcard $(addprefix $(BUILD_DIR)/,place.def cts.def route.def eco.def final.def))))
EQCHECK_LAYOUT_NETLIST = $(if $(filter %.def,$(EQCHECK_LAYOUT)),$(EQCHECK_DIR)/layout_netlist.v,$(EQCHECK_LAYOUT))

# Prove netlist $(2) in folder $(1)
# The checker refuses symbolic links and inputs in its own folder, so it runs in the real
# path of $(1) and reads copies in inputs/ below it. It needs the synthesis stages as hints,
# because without them the proof of the placed netlist ran out of time.
define prove_equal
	@test -f $(EQCHECK_STAGES)/hints.lec || { echo "$@: no synthesis stages in $(EQCHECK_STAGES)"; exit 1; }
	rm -rf $(1)
	mkdir -p $(1)/inputs

	@echo "$@: writing the reference from the RTL"
	gatesyn ref --top $(TOP) -I $(RTL_INCLUDE) $(if $(LANES),-G LANES=$(LANES)) $(addprefix --lib ,$(EQCHECK_LIBS)) \
	  $(addprefix --remove-port ,$(EQCHECK_SCAN_OUTPUTS)) --threads $(EQCHECK_THREADS) \
	  --findings $(1)/inputs/reference.findings -o $(1)/inputs/reference.v $(RTL_FILES)

	@echo "$@: copying $(2) without scan outputs and physical cells"
	$(PYTHON) tools/eqcheck/strip_netlist.py $(2) $(1)/inputs/netlist.v --top $(TOP) \
	  $(addprefix --port ,$(EQCHECK_SCAN_OUTPUTS)) $(foreach cell,$(EQCHECK_PHYSICAL_CELLS),--cell '$(cell)')
	cp -r $(EQCHECK_STAGES) $(1)/inputs/stages

	$(PYTHON) tools/eqcheck/write_job.py --template tools/eqcheck/job.template --output $(1)/job.yaml \
	  --top $(TOP) $(addprefix --lib ,$(EQCHECK_LIBS)) $(addprefix --clock ,$(EQCHECK_CLOCKS)) \
	  $(addprefix --constant ,$(EQCHECK_CONSTANTS)) --threads $(EQCHECK_THREADS) --budget $(EQCHECK_BUDGET)

	@echo "$@: proving $(2) equal to the RTL within $(EQCHECK_BUDGET) s"
	cd "$$(realpath -e $(1))"; start=$$SECONDS; status=0; \
	eqcheck --config job.yaml 2>&1 | tee run.log || status=$$?; \
	echo "$@: eqcheck exit $$status after $$((SECONDS - start)) s"; \
	[ $$status -eq 0 ] || echo "$@ FAIL: exit $$status, the netlist is not proved equal to the RTL"; \
	exit $$status
endef

# Synthesized netlist
equivalence-synth: $(EQCHECK_SYNTH_NETLIST)
	$(call prove_equal,$(EQCHECK_DIR)/synth,$<)

# Last netlist of the flow, as the flow left it
equivalence:
	@test -n "$(EQCHECK_LAYOUT)" || { echo "$@: no final.v or layout DEF in $(BUILD_DIR)"; exit 1; }
	@mkdir -p $(EQCHECK_DIR)
	$(if $(filter %.def,$(EQCHECK_LAYOUT)),LAYOUT_DEF=$(EQCHECK_LAYOUT) NETLIST=$(EQCHECK_LAYOUT_NETLIST) \
	  $(PNR) scripts/write_netlist.tcl > $(EQCHECK_DIR)/layout_netlist.log)
	$(call prove_equal,$(EQCHECK_DIR)/layout,$(EQCHECK_LAYOUT_NETLIST))
