# ============================================================================
# write_netlist.tcl : Verilog netlist of a layout database
# ============================================================================

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

read_def $::env(DEF)
write_verilog $::env(NETLIST_OUT)
puts "write_netlist: $::env(DEF) -> $::env(NETLIST_OUT)"
