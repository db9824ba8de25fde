# Supply connections of the layout stages

# Tie every supply pin to its net
# The rules of the power grid stage do not travel in DEF, so each stage that adds cells
# sets them again before it saves.
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}
