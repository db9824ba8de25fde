# Flow settings by stage

# Floorplan
set CORE_UTILIZATION 62
set CORE_ASPECT_RATIO 1.5
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t
set MACRO_PLACE_HALO 2.0
set MACRO_PIN_GRID 0.048
set MACRO_PIN_CHANNEL 10.0
set MACRO_STACK_GAP 0.48
set ROW_MIN_WIDTH 14.0
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

# Pins
set IO_PLACER_H M4
set IO_PLACER_V M5
set IO_PIN_PITCH 0.48

# Routing layers
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set PDN_PIN_LAYERS {M8 M9}

# Power grid
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 0.3
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_TOP_PITCH 10.8
set PDN_PIN_PITCH 5.4
set PDN_TOP_OFFSET 2.1
set PDN_TOP_WIDTH 1.6
set PDN_TOP_SPACING 1.0

# Scan
set SCAN_CHAINS_CORE 16
set SCAN_CHAINS_FAB 1

# Placement
set PLACE_DENSITY 0.70
set PLACE_SEED 1

# Clock tree
set CLOCK_WIRE_LAYER M5
set CTS_BUFFERS {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_L
set CTS_MAX_SKEW 35
set CTS_MAX_SLEW 55
set CTS_LATE_GATES {*.u_group.u_gate_acc.u_cell *.u_group.u_gate_hold.u_cell}
# One late buffer only: two took the core skew to 63.9 ps at SS, over its 60 ps limit.
set CTS_LATE_BUFFERS {BUFx2_ASAP7_75t_R}

# Repair after the tree
set SETUP_MARGIN 10
set HOLD_MARGIN 10

# Routing
# M6 runs over the projection banks at the notch corner, where M2 and M4 are blocked,
# so it keeps more of its tracks for the router.
set ROUTE_ADJUSTMENTS {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.10 M7 0.10}
set FILL_CELLS {}
foreach flavour {L R SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend FILL_CELLS ${size}_ASAP7_75t_$flavour
  }
}

# Repair on the routed layout
set ECO_ROUNDS 2
set ECO_SETUP_MARGIN 0
set ECO_HOLD_MARGIN 5
