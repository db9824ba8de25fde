# Tool commands for the csic build

# Synthesis
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = gatesyn $(SYNTH_SCRIPT)

# Floorplan, placement and routing
REPORT_HOOK := tools/hooks/report.tcl
export REPORT_HOOK
PNR = laypnr -exit -no_splash -threads $(NUM_THREADS)

# Pictures and DEF reading outside the layout tool
OPENROAD = openroad -exit -no_splash -threads $(NUM_THREADS)

# Sign-off
SIGNOFF = signoff

# Simulation and equivalence targets
include tools/sim.mk
include tools/eqcheck.mk
