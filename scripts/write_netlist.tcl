# Netlist from a layout

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# Read the layout and write its logic
puts "Netlist: reading $::env(LAYOUT_DEF)"
read_def $::env(LAYOUT_DEF)
write_verilog $::env(NETLIST)
puts "Netlist: wrote $::env(NETLIST)"
