# Hand-off reports and trials of the views

.PHONY: handoff stall-report broadcast-report timing-reports try-views lef-pins pin-order

# Every hand-off view, report and picture of one grade
# The fast grade's pins are compared with the base grade's LEF, which is release 2.0's
# while the base layout is unchanged.
handoff: views timing-reports
	status=0; \
	$(MAKE) -k try-views stall-report broadcast-report picture || status=1; \
	if [ "$(GRADE)" != csic ]; then $(MAKE) lef-pins REFERENCE_LEF=build/csic/views/$(TOP).lef || status=1; fi; \
	exit $$status

# Routed layout and its extraction
REPORT_DEF ?= $(BUILD_DIR)/final.def
REPORT_SPEF ?= $(BUILD_DIR)/final.spef
REPORT_DIR = $(BUILD_DIR)/reports/handoff
TIMING_REPORTS = $(BUILD_DIR)/reports/timing
STALL_REPORT ?= doc/stall_report$(DOC_SUFFIX).rst
BROADCAST_REPORT ?= doc/broadcast_report$(DOC_SUFFIX).rst
report_env = LAYOUT_DEF=$(REPORT_DEF) LAYOUT_SPEF=$(REPORT_SPEF) CHECK_CORNER=$(1)

# Stall-driven enables, setup at SS and hold at FF
stall-report:
	$(call need_files,$(REPORT_DEF) $(REPORT_SPEF))
	@mkdir -p $(REPORT_DIR)
	failed=""; \
	for corner in SS FF; do \
	  STALL_TABLE=$(REPORT_DIR)/stall.$$corner.tsv $(call report_env,$$corner) $(LAYOUT_TOOL) scripts/stall_slack.tcl \
	    2>&1 | tee $(REPORT_DIR)/stall.$$corner.log || failed="$$failed $$corner"; \
	done; \
	$(PYTHON) scripts/report_tables.py stall --setup $(REPORT_DIR)/stall.SS.tsv --hold $(REPORT_DIR)/stall.FF.tsv \
	  --layout $(REPORT_DEF) --spef $(REPORT_SPEF) --out $(STALL_REPORT); \
	if [ -n "$$failed" ]; then echo "stall-report: the check failed at$$failed"; exit 1; fi

# Broadcast stages to every lane from every bank, and the slack of each hop
broadcast-report:
	$(call need_files,$(REPORT_DEF) $(REPORT_SPEF))
	@mkdir -p $(REPORT_DIR)
	failed=""; \
	$(PYTHON) scripts/broadcast_stages.py --def $(REPORT_DEF) $(LEF_ARGS) --table $(REPORT_DIR)/broadcast.json \
	  2>&1 | tee $(REPORT_DIR)/broadcast.stages.log || failed="stages"; \
	for corner in SS FF; do \
	  BROADCAST_TABLE=$(REPORT_DIR)/broadcast.$$corner.tsv $(call report_env,$$corner) $(LAYOUT_TOOL) \
	    scripts/broadcast_slack.tcl 2>&1 | tee $(REPORT_DIR)/broadcast.$$corner.log || failed="$$failed $$corner"; \
	done; \
	$(PYTHON) scripts/report_tables.py broadcast --stages $(REPORT_DIR)/broadcast.json \
	  --setup $(REPORT_DIR)/broadcast.SS.tsv --hold $(REPORT_DIR)/broadcast.FF.tsv \
	  --layout $(REPORT_DEF) --spef $(REPORT_SPEF) --out $(BROADCAST_REPORT); \
	if [ -n "$$failed" ]; then echo "broadcast-report: the check failed at $$failed"; exit 1; fi

# Summary, worst paths, ports and bounds of each mode at SS and FF, one corner a session
timing-reports:
	$(call need_files,$(REPORT_DEF) $(REPORT_SPEF))
	@mkdir -p $(TIMING_REPORTS)
	for mode in func shift; do \
	  for corner in SS FF; do \
	    TIMING_REPORTS=$(TIMING_REPORTS) CHECK_MODE=$$mode $(call report_env,$$corner) $(LAYOUT_TOOL) \
	      scripts/timing_reports.tcl 2>&1 | tee $(TIMING_REPORTS)/$$mode.$$corner.log; \
	  done; \
	done
	@for summary in $(TIMING_REPORTS)/*.summary.txt; do echo "== $$summary"; cat $$summary; done

# Views tried as an integrator would, against the flat timing and the routed DEF
# The Liberty models are compared with a flat session under the constraints that they were
# written from, and both sessions give the pins the slews of tests/cases/view_pins.sdc in
# place of drivers. A driver's delay into a pin is the parent's. The parent's timer sees a
# model pin as one capacitance, where flat timing sees the block's wire behind it, and timers
# differ in whether an input's first path point includes its driver. Port times of the
# models may then differ from flat timing by the interpolation of their tables. The netlist,
# parasitics and constraints must give the flat figures within rounding.
VIEW_DIR ?= $(BUILD_DIR)/views
VIEW_FLAT = $(REPORT_DIR)/view_flat
PORT_TOLERANCE ?= 3.0
FLAT_TOLERANCE ?= 0.5
CORE_PERIOD := $(shell sed -n 's/^create_clock -name clk_core -period \([0-9.]*\) .*/\1/p' $(FUNC_SDC))
try-views:
	$(call need_files,$(REPORT_DEF) $(REPORT_SPEF) $(addprefix $(VIEW_DIR)/,$(VIEW_FILES) func.nodrive.sdc) \
	  $(foreach mode,func shift,$(foreach corner,SS FF,$(TIMING_REPORTS)/$(mode).$(corner).summary.txt)))
	@mkdir -p $(REPORT_DIR) $(VIEW_FLAT)
	cat $(VIEW_DIR)/func.nodrive.sdc tests/cases/view_pins.sdc > $(VIEW_FLAT)/func.sdc
	failed=""; \
	$(PYTHON) scripts/compare_views.py --def $(REPORT_DEF) --gds $(VIEW_DIR)/$(TOP).gds --abstract $(VIEW_DIR)/$(TOP).lef \
	  --tech $(PLATFORM_DIR)/KLayout/asap7.lyt $(LEF_ARGS) 2>&1 | tee $(REPORT_DIR)/views.layout.log || failed="layout"; \
	for corner in slow typical fast; do \
	  flat=$$(case $$corner in slow) echo SS;; typical) echo TT;; fast) echo FF;; esac); \
	  TIMING_REPORTS=$(VIEW_FLAT) CHECK_MODE=func FUNC_SDC=$(VIEW_FLAT)/func.sdc $(call report_env,$$flat) $(LAYOUT_TOOL) \
	    scripts/timing_reports.tcl > $(VIEW_FLAT)/func.$$flat.log 2>&1 || failed="$$failed flat-$$corner"; \
	  VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=$$corner VIEW_TOLERANCE=$(PORT_TOLERANCE) CORE_PERIOD=$(CORE_PERIOD) \
	    FLAT_PORTS=$(VIEW_FLAT)/func.$$flat.ports.tsv VIEW_TABLE=$(REPORT_DIR)/views.$$corner.tsv \
	    $(OPENROAD) scripts/try_views.tcl 2>&1 | tee $(REPORT_DIR)/views.$$corner.log || failed="$$failed $$corner"; \
	done; \
	for mode in func shift; do \
	  VIEW_DIR=$(VIEW_DIR) VIEW_CORNER=slow VIEW_MODE=$$mode VIEW_TOLERANCE=$(FLAT_TOLERANCE) \
	    FLAT_SUMMARY=$(TIMING_REPORTS)/$$mode.SS.summary.txt $(LAYOUT_TOOL) scripts/try_flat_views.tcl \
	    2>&1 | tee $(REPORT_DIR)/views.flat.$$mode.log || failed="$$failed flat-$$mode"; \
	done; \
	if [ -n "$$failed" ]; then echo "try-views FAIL:$$failed"; exit 1; fi; \
	echo "try-views PASS: GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and SDC of both modes"

# Pins of the LEF view against an earlier release's
# Build the earlier view from its release commit (release 1.3: make eco1-views at 3a26258)
# and name it here.
REFERENCE_LEF ?=
lef-pins:
	@[ -n "$(REFERENCE_LEF)" ] || { echo "lef-pins: REFERENCE_LEF names no view"; exit 1; }
	$(call need_files,$(REFERENCE_LEF) $(VIEW_DIR)/$(TOP).lef)
	$(PYTHON) scripts/compare_lef_pins.py $(REFERENCE_LEF) $(VIEW_DIR)/$(TOP).lef

# Pin order of every port along its edge, for the integration notes
PIN_ORDER_LEF ?= $(VIEW_DIR)/$(TOP).lef
PIN_ORDER ?= doc/pin_order.rst
pin-order:
	$(call need_files,$(PIN_ORDER_LEF))
	$(PYTHON) scripts/pin_order.py $(PIN_ORDER_LEF) --out $(PIN_ORDER)
