# csic view comparison pin slews (ps)

# Slews at the block's pins in place of drivers
# Both the test top and the flat session read this file, so that each starts at the pins
# with the same slews. The values lie near what the sign-off's BUFx4 drivers give at SS.
set_input_transition 20 [all_inputs]
set_input_transition 45 [get_ports {clk_core clk_fab}]
