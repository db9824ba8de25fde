# Flow settings by stage

# Floorplan
# The outline was sized at the RTL freeze for 62% starting utilization and stays fixed:
# die 278.208 x 185.760 um, 51,680 um2.
set CORE_WIDTH 273.888
set CORE_HEIGHT 181.440
set CORE_MARGIN 2.16
set PLACE_SITE asap7sc7p5t
set MACRO_PLACE_HALO 2.0
set MACRO_PIN_GRID 0.048
set MACRO_PIN_CHANNEL 10.0
set MACRO_STACK_GAP 0.48
set ROW_MIN_WIDTH 14.0
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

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
# The tree builder keeps back about 54 ps of the limit for routing, which adds less.
# At 35 ps it gave 1,771 buffers and at 50 ps 829, both routed at 46 ps of skew at SS.
set CTS_MAX_SKEW 50
set CTS_MAX_SLEW 70

# Macro clock gates
# The wrapper's gate drives one 25 fF macro clock pin from beside the macro. Every size
# has the same clock pin, so the larger drive costs no load on the tree.
set MACRO_GATE_CELL ICGx4_ASAP7_75t_L
set MACRO_GATE_TOLERANCE 10
set MACRO_GATE_PASSES 4

# Repair after the tree
set SETUP_MARGIN 10
set HOLD_MARGIN 10
set PORT_HOLD_PORTS {}
set PORT_HOLD_CELL BUFx2_ASAP7_75t_R
set PORT_HOLD_EXTRA 5
set PORT_HOLD_SETUP_ROOM 100
set PORT_HOLD_PASSES 4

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
set SKEW_ECO_LIMIT {}
set SKEW_ECO_LATE 25
set SKEW_ECO_EARLY 22
set SKEW_ECO_PASSES 2
set PORT_SETUP_TARGET {}
set PORT_SETUP_PASSES 3

# Fast grade
# The ingress ports give their data bits' hold delay on the bits' own branches, where the
# base grade leaves it to the hold repair at the skid buffer's D pins.
# Its tree spread to 71 ps at SS once routed, against the 60 ps limit, so the routed
# layout's late clock drivers are sized up until the spread is within 54 ps.
# Port paths under 15 ps of setup slack here lose a hold buffer on the routed layout,
# because sign-off read them up to 10.5 ps worse (ev_data[7], -2.1 ps).
if {$::env(GRADE) eq "csic_fast"} {
  set PORT_HOLD_PORTS {ev_valid ev_data[*] ev_last slot_hold}
  set SKEW_ECO_LIMIT 54
  set PORT_SETUP_TARGET 15
}
