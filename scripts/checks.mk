# Own checks on the RTL and the layout

.PHONY: own-checks reset-check scan-check stall-slack broadcast-check slvt-check util-check skew-check index-assertions \
  access-record power-estimate path-shares

CHECK_DIR = $(BUILD_DIR)/checks
CELL_MODELS = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_*.v) $(PLATFORM_DIR)/verilog/stdcell/empty.v
BENCH_MODELS = $(wildcard tb/models/*.sv)
LEF_ARGS = $(addprefix --lef ,$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS))
TYPICAL_LIBS = $(strip $(call corner_libs,TT))
export TYPICAL_LIBS

# Latest layout, its parasitics if extracted, and the layout at the start of placement
LAYOUT_STAGES := place cts route final
LAYOUT_DEF ?= $(or $(lastword $(wildcard $(LAYOUT_STAGES:%=$(BUILD_DIR)/%.def))),$(BUILD_DIR)/place.def)
LAYOUT_SPEF ?= $(LAYOUT_DEF:.def=.spef)
START_DEF ?= $(BUILD_DIR)/pdn.def
SCAN_LOG ?= $(BUILD_DIR)/scan.log
layout_env = LAYOUT_DEF=$(LAYOUT_DEF) LAYOUT_SPEF=$(LAYOUT_SPEF) CHECK_CORNER=$(1)

# Stop unless the files $(1) are there
# The checks read whatever layout the build folder holds and never start the flow for it,
# so that they can also be run on a planted copy of a built file.
need_files = @for file in $(1); do [ -s $$file ] || { echo "$@: $$file is missing"; exit 1; }; done

own-checks: reset-check scan-check stall-slack broadcast-check slvt-check util-check skew-check

# Control outputs known after reset, on the RTL
RESET_SOURCES = $(RTL_FILES) $(BENCH_MODELS) scripts/reset_check_tb.sv
reset-check: $(RESET_SOURCES)
	@mkdir -p $(CHECK_DIR)
	$(call simulate,reset_check_tb,$(RESET_SOURCES)) 2>&1 | tee $(CHECK_DIR)/reset_check.log
	@grep -q '^reset-check PASS' $(CHECK_DIR)/reset_check.log

# Index bounds of the squarers and of coefficient selection, on every run of the bench
# The bench's top, files, runs and clock period are read from design.json, so that the
# RTL's assertions run in the four-state simulator on the same runs as at sign-off.
# Each simulation reads its standard input from /dev/null, so that it cannot take lines of the run list.
design_entry = $(shell $(PYTHON) -c 'import json; design = json.load(open("$(DESIGN_JSON)")); print($(1))')
BENCH_TOP = $(call design_entry,design["bench"]["top"])
BENCH_SOURCES = $(call design_entry," ".join(design["files"] + design["bench"]["files"]))
BENCH_PERIOD = $(call design_entry,design["clocks"][0]["period_ns"])
INDEX_DIR = $(CHECK_DIR)/index_assertions
REQUEST_ASSERTIONS = scripts/request_assertions.sv
index-assertions: $(DESIGN_JSON) $(REQUEST_ASSERTIONS)
	@mkdir -p $(INDEX_DIR)
	$(PYTHON) -c 'import json; print(*json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"], sep="\n")' > $(INDEX_DIR)/runs.txt
	@total=$$(grep -c . $(INDEX_DIR)/runs.txt || true); \
	if [ "$$total" -eq 0 ]; then echo "index-assertions FAIL: design.json lists no bench run"; exit 1; fi; \
	echo "index-assertions: $$total runs of $(BENCH_TOP) at $(BENCH_PERIOD) ns, logs in $(INDEX_DIR)"; \
	run=0; failed=""; begin=$$SECONDS; \
	while read -r plusargs; do \
	  run=$$((run + 1)); \
	  name=$$(echo $$plusargs | tr -d + | tr ' ' ,); \
	  log=$(INDEX_DIR)/$$name.log; \
	  start=$$SECONDS; \
	  status=0; \
	  $(call simulate,$(BENCH_TOP),$(BENCH_SOURCES) $(REQUEST_ASSERTIONS) $$plusargs +period_ns=$(BENCH_PERIOD)) \
	    < /dev/null > $$log 2>&1 || status=$$?; \
	  fired=$$(grep -c -F '$(SIM_ASSERTION_FAILED)' $$log || true); \
	  last=$$(tail -n 1 $$log); \
	  verdict=pass; \
	  if [ $$status -ne 0 ] || [ $$fired -ne 0 ] || [ "$$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' $$log; then \
	    verdict=FAIL; \
	    failed="$$failed $$name"; \
	    grep -F '$(SIM_ASSERTION_FAILED)' $$log | sort | uniq -c | head -n 5 || true; \
	  fi; \
	  echo "index-assertions: run $$run of $$total, $$name: $$verdict, exit $$status, $$fired failed assertions, last line '$$last', $$((SECONDS - start)) s"; \
	done < $(INDEX_DIR)/runs.txt; \
	if [ -n "$$failed" ]; then echo "index-assertions FAIL:$$failed"; exit 1; fi; \
	echo "index-assertions PASS: $$total runs with BENCH PASS and no failed assertion in $$((SECONDS - begin)) s"

# SRAM access and sequencer phase counts on the workload run
# The probe binds into the bench, which stays as locked. Every count line must be present,
# and the probe's report windows must equal the bench's own cycles of each report.
ACCESS_DIR = $(CHECK_DIR)/access
ACCESS_PROBE ?= scripts/access_probe.sv
ACCESS_RUN = $(filter +test=workload,$(call design_entry," ".join(design["bench"]["plusargs"])))
ACCESS_MACROS = u_beam.u_ev_bank0 u_beam.u_ev_bank1 u_beam.u_ev_bank2 u_beam.u_ev_bank3 u_beam.u_ev_bank4 \
  u_beam.u_power_mem u_transform.u_proj_bank0 u_transform.u_proj_bank1 u_transform.u_proj_bank2 \
  u_transform.u_proj_bank3 u_transform.u_twiddle_mem u_transform.u_coef_bank0 u_transform.u_coef_bank1 \
  u_transform.u_coef_bank2 u_transform.u_coef_bank3 u_packer.u_report u_fifo.write u_fifo.read
ACCESS_PHASES = ingress search first_pass2 layers select pack idle_after_start
access-record: $(DESIGN_JSON) $(ACCESS_PROBE)
	@mkdir -p $(ACCESS_DIR)
	@if [ -z "$(ACCESS_RUN)" ]; then echo "access-record FAIL: design.json lists no +test=workload run"; exit 1; fi
	@echo "access-record: $(BENCH_TOP) $(ACCESS_RUN) at $(BENCH_PERIOD) ns with $(ACCESS_PROBE)"
	start=$$SECONDS; status=0; \
	$(call simulate,$(BENCH_TOP),$(BENCH_SOURCES) $(ACCESS_PROBE) $(ACCESS_RUN) +period_ns=$(BENCH_PERIOD)) \
	  < /dev/null > $(ACCESS_DIR)/workload.log 2>&1 || status=$$?; \
	echo "access-record: simulation exit $$status after $$((SECONDS - start)) s, log $(ACCESS_DIR)/workload.log"; \
	grep -E '^(FIGURE|WINDOW|PHASE|ACCESS|access-probe)' $(ACCESS_DIR)/workload.log > $(ACCESS_DIR)/access.txt || true; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(ACCESS_DIR)/workload.log | tail -n 1); \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	  echo "access-record FAIL: exit $$status, bench verdict '$$last'"; exit 1; fi
	@missing=""; \
	reports=$$(grep -c '^WINDOW report=[0-9]' $(ACCESS_DIR)/access.txt || true); \
	if [ "$$reports" -eq 0 ]; then missing="$$missing report-windows"; fi; \
	for report in run $$(seq 1 $$reports); do \
	  grep -q "^WINDOW report=$$report clk_core=[0-9]* clk_fab=[0-9]*" $(ACCESS_DIR)/access.txt \
	    || missing="$$missing window/$$report"; \
	  for macro in $(ACCESS_MACROS); do \
	    grep -q "^ACCESS report=$$report macro=$$macro clock=clk_[a-z]* cycles=[0-9][0-9]*$$" $(ACCESS_DIR)/access.txt \
	      || missing="$$missing $$macro/$$report"; \
	  done; \
	done; \
	for report in $$(seq 1 $$reports); do \
	  for phase in $(ACCESS_PHASES); do \
	    grep -q "^PHASE report=$$report phase=$$phase cycles=[0-9][0-9]*$$" $(ACCESS_DIR)/access.txt \
	      || missing="$$missing $$phase/$$report"; \
	  done; \
	done; \
	if [ -n "$$missing" ]; then echo "access-record FAIL: missing counts:$$missing"; exit 1; fi; \
	bench=$$(sed -n 's/.*tb: entry [0-9]* report tag .* \([0-9][0-9]*\) core cycles$$/\1/p' $(ACCESS_DIR)/workload.log | xargs); \
	probe=$$(sed -n 's/^WINDOW report=[0-9]* clk_core=\([0-9]*\).*/\1/p' $(ACCESS_DIR)/access.txt | xargs); \
	if [ -z "$$bench" ] || [ "$$bench" != "$$probe" ]; then \
	  echo "access-record FAIL: bench report cycles '$$bench', probe windows '$$probe'"; exit 1; fi; \
	figure=$$(sed -n 's/^FIGURE report_cycles //p' $(ACCESS_DIR)/access.txt); \
	longest=$$(echo $$probe | tr ' ' '\n' | sort -n | tail -n 1); \
	if [ -z "$$figure" ] || [ "$$figure" != "$$longest" ]; then \
	  echo "access-record FAIL: bench report_cycles '$$figure', longest probe window '$$longest'"; exit 1; fi; \
	echo "access-record PASS: $$reports report windows of $$probe core cycles as the bench counts them, report_cycles $$figure, counts in $(ACCESS_DIR)/access.txt"

# Shift through every chain of the layout's netlist
SCAN_SOURCES = $(CHECK_DIR)/layout_sim.v $(BENCH_MODELS) scripts/scan_flop_model.sv scripts/scan_shift_tb.sv
scan-check:
	$(call need_files,$(LAYOUT_DEF) $(SCAN_LOG))
	@mkdir -p $(CHECK_DIR)
	LAYOUT_DEF=$(LAYOUT_DEF) NETLIST=$(CHECK_DIR)/layout.v $(LAYOUT_TOOL) scripts/write_netlist.tcl
	$(PYTHON) scripts/scan_chains.py --netlist $(CHECK_DIR)/layout.v $(LEF_ARGS) --scan-log $(SCAN_LOG) \
	  --plusargs $(CHECK_DIR)/chains.args --sim-netlist $(CHECK_DIR)/layout_sim.v
	start=$$SECONDS; \
	$(call simulate,scan_shift_tb,$(SCAN_SOURCES) $(call sim_arguments,$(CHECK_DIR)/chains.args)) 2>&1 \
	  | tee $(CHECK_DIR)/scan_check.log; \
	echo "scan-check: simulation took $$((SECONDS - start)) s"
	@grep -q '^scan-check PASS' $(CHECK_DIR)/scan_check.log

# Slack of every stall-driven enable at the slow corner
stall-slack:
	$(call need_files,$(LAYOUT_DEF))
	@mkdir -p $(CHECK_DIR)
	$(call layout_env,SS) $(LAYOUT_TOOL) scripts/stall_slack.tcl 2>&1 | tee $(CHECK_DIR)/stall_slack.log

# Broadcast stages to every lane, and their slack at the slow corner
broadcast-check:
	$(call need_files,$(LAYOUT_DEF))
	@mkdir -p $(CHECK_DIR)
	$(PYTHON) scripts/broadcast_stages.py --def $(LAYOUT_DEF) $(LEF_ARGS)
	$(call layout_env,SS) $(LAYOUT_TOOL) scripts/broadcast_slack.tcl 2>&1 | tee $(CHECK_DIR)/broadcast_slack.log

# Threshold flavours of the latest layout
slvt-check:
	$(call need_files,$(LAYOUT_DEF))
	$(PYTHON) scripts/slvt_share.py --def $(LAYOUT_DEF) $(LEF_ARGS)

# Utilization of the L at the start of placement and later
util-check:
	$(call need_files,$(START_DEF) $(LAYOUT_DEF))
	$(PYTHON) scripts/l_utilization.py --start-def $(START_DEF) \
	  $(addprefix --def ,$(wildcard $(LAYOUT_STAGES:%=$(BUILD_DIR)/%.def))) $(LEF_ARGS)

# Core clock skew at every corner, once the tree is built
skew-check:
	$(call need_files,$(LAYOUT_DEF))
	@mkdir -p $(CHECK_DIR)
	failed=""; \
	for corner in SS TT FF; do \
	  $(call layout_env,$$corner) $(LAYOUT_TOOL) scripts/clock_skew.tcl 2>&1 | tee $(CHECK_DIR)/skew_$$corner.log \
	    || failed="$$failed $$corner"; \
	done; \
	if [ -n "$$failed" ]; then echo "skew-check FAIL at$$failed"; exit 1; fi; \
	echo "skew-check PASS at SS, TT and FF"

# Power of the latest layout at the typical corner, on the bench's workload
# The workload runs on the layout's netlist, so that gated clocks and stopped registers
# count. Its activity is taken from the release of the resets to the end of the run.
# Every cell is simulated on its RVT model, since the kit ships RVT models only, and the
# scan flops on the delayed model, so that a zero-delay clock tree cannot race them.
# The simulator writes no scope for a kit cell, so each net's activity is copied onto
# the pins of the cells on it before the power analysis reads it.
POWER_DIR = $(CHECK_DIR)/power
POWER_STAGE = $(basename $(notdir $(LAYOUT_DEF)))
POWER_FROM_NS = 20
POWER_SOURCES = $(POWER_DIR)/layout_sim.v $(BENCH_MODELS) scripts/scan_flop_model.sv tb/csic_tb.sv
power-estimate: $(DESIGN_JSON)
	$(call need_files,$(LAYOUT_DEF))
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/*.saif $(POWER_DIR)/*.json $(POWER_DIR)/annotation.txt $(CHECK_DIR)/power_estimate.tsv
	@echo "power-estimate: $(LAYOUT_DEF) at $(POWER_STAGE), files in $(POWER_DIR)"
	@begin=$$SECONDS; \
	LAYOUT_DEF=$(LAYOUT_DEF) NETLIST=$(POWER_DIR)/layout.v $(LAYOUT_TOOL) scripts/write_netlist.tcl \
	  > $(POWER_DIR)/netlist.log 2>&1 || { tail -n 20 $(POWER_DIR)/netlist.log; echo "power-estimate FAIL: no netlist"; exit 1; }; \
	sed -E 's/^(\s*\w+_ASAP7_75t_)(L|SL)(\s)/\1R\3/' $(POWER_DIR)/layout.v > $(POWER_DIR)/layout_sim.v; \
	echo "power-estimate: netlist written in $$((SECONDS - begin)) s, simulating the workload"; \
	start=$$SECONDS; \
	status=0; \
	$(call simulate,$(BENCH_TOP),$(POWER_SOURCES) +test=workload +period_ns=$(BENCH_PERIOD) \
	  $(call sim_activity,$(POWER_DIR)/workload.saif,$(BENCH_TOP).dut,$(POWER_FROM_NS))) \
	  < /dev/null > $(POWER_DIR)/workload.log 2>&1 || status=$$?; \
	last=$$(grep -E '^BENCH (PASS|FAIL)' $(POWER_DIR)/workload.log | tail -n 1); \
	echo "power-estimate: workload exit $$status, '$$last', $$((SECONDS - start)) s"; \
	if [ $$status -ne 0 ] || [ "$$last" != "BENCH PASS" ]; then \
	  tail -n 20 $(POWER_DIR)/workload.log; echo "power-estimate FAIL: the workload did not pass on the netlist"; exit 1; fi; \
	[ -s $(POWER_DIR)/workload.saif ] || { echo "power-estimate FAIL: no activity written"; exit 1; }; \
	$(PYTHON) scripts/pin_activity.py --saif $(POWER_DIR)/workload.saif --scope $(BENCH_TOP)/dut \
	  --netlist $(POWER_DIR)/layout.v --output $(POWER_DIR)/pins.saif \
	  || { echo "power-estimate FAIL: no activity on the cell pins"; exit 1; }; \
	start=$$SECONDS; \
	$(call layout_env,TT) ACTIVITY=$(POWER_DIR)/pins.saif ACTIVITY_SCOPE=$(BENCH_TOP)/dut \
	  POWER_DIR=$(POWER_DIR) $(LAYOUT_TOOL) scripts/power_estimate.tcl \
	  2>&1 | tee $(POWER_DIR)/power.log || { echo "power-estimate FAIL: the power analysis ended with an error"; exit 1; }; \
	echo "power-estimate: power analysis took $$((SECONDS - start)) s"; \
	$(PYTHON) scripts/power_table.py --def $(LAYOUT_DEF) $(LEF_ARGS) --power-dir $(POWER_DIR) \
	  --stage $(POWER_STAGE) --table $(CHECK_DIR)/power_estimate.tsv; \
	echo "power-estimate: done in $$((SECONDS - begin)) s"

# Failing setup endpoints by unit and the worst paths' shares of logic, buffers and wire
SHARES_STAGE ?= final
SHARES_FROM ?=
SHARES_PATHS ?= 10
path-shares:
	$(call need_files,$(BUILD_DIR)/$(SHARES_STAGE).def)
	@mkdir -p $(BUILD_DIR)/reports
	SHARES_TABLE=$(BUILD_DIR)/reports/$(SHARES_STAGE)$(if $(SHARES_FROM),.ports).shares.tsv \
	  SHARES_FROM="$(SHARES_FROM)" SHARES_PATHS=$(SHARES_PATHS) \
	  $(call layout_env,SS) LAYOUT_DEF=$(BUILD_DIR)/$(SHARES_STAGE).def LAYOUT_SPEF=$(BUILD_DIR)/$(SHARES_STAGE).spef \
	  $(LAYOUT_TOOL) scripts/path_shares.tcl 2>&1 | tee $(BUILD_DIR)/reports/$(SHARES_STAGE)$(if $(SHARES_FROM),.ports).shares.log
	@grep -q '^path-shares: wrote' $(BUILD_DIR)/reports/$(SHARES_STAGE)$(if $(SHARES_FROM),.ports).shares.log
