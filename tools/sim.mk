# Simulator and layout tool commands for the own checks

CHECK_THREADS ?= 4

# Four-state simulation of $(2) under the top $(1)
# The kit's cell models serve as a library, with their timing off.
simulate = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --timescale 1ns/1ps \
  -nospecify $(addprefix -v ,$(CELL_MODELS)) --top $(1) $(2)

# More simulator arguments from the file $(1)
sim_arguments = -f $(1)

# Layout reading and timing, one Tcl script a session
LAYOUT_TOOL = laypnr -exit -no_splash -threads $(CHECK_THREADS)

# Text of the simulator's report of a failed assertion
SIM_ASSERTION_FAILED = [ProcAssertFail]

# Switching activity of the scope $(2) into the file $(1), counted from $(3) ns on
# The simulator writes SAIF and counts time in ticks of 1 ps, and no delta-cycle glitch.
sim_activity = --activity $(1) --activity-scope $(2) --activity-from $(shell echo '$(3) * 1000 / 1' | bc)
