# ============================================================================
# synth.tcl : gatesyn synthesis of one level at the slow corner
# ============================================================================

source $::env(TECH_DIR)/tech.tcl

set top    $::env(SYNTH_TOP)
set output $::env(SYNTH_OUT)
file mkdir $output

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units, then macros
read_liberty -dont_use $tech_dont_use $tech_slow_libs
read_liberty [concat $tech_macro_libs $::env(SYNTH_MACRO_LIBS)]
set_tie_cells -low $tech_tie_low -high $tech_tie_high

read_lef $tech_lef
read_lef [glob $tech_platform_dir/lef/asap7sc7p5t_28_*_1x_220121a.lef]
read_lef [concat $tech_macro_lefs $::env(SYNTH_MACRO_LEFS)]
flow_source $::env(TECH_DIR)/wire_rc_$top.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach module $::env(SYNTH_BLACKBOXES) {
  read_rtl -blackbox $module
}
read_rtl -top $top {*}$::env(SYNTH_RTL)
set_reset_inputs $::env(SYNTH_RESETS)

# Registers keep their names and polarity, so that the netlist pairs with the
# RTL register by register in the equivalence check and at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $output/stages

write_netlist $output/netlist.v
write_register_record $output/registers.tsv

report_results                    > $output/results.txt
report_cell_usage -flat           > $output/cells.txt
report_estimate                   > $output/estimate.txt
report_checks -path_count 20      > $output/paths.txt
report_worst_slack -max -digits 1 > $output/worst_slack.txt
report_self_check                 > $output/self_check.txt

# ----------------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------------

# Cells by flavour suffix: _L is LVT, _R is RVT, _SL is SLVT. Macros and black
# boxes are no standard cells and are not counted.
array set flavour {L 0 R 0 SL 0}
foreach cell [get_cells *] {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [get_property $cell ref_name] -> suffix]} {
    incr flavour($suffix)
  }
}
set total [expr {$flavour(L) + $flavour(R) + $flavour(SL)}]
set slvt_pct [expr {$total ? 100.0 * $flavour(SL) / $total : 0.0}]
set report [open $output/vt_mix.txt w]
puts $report [format "%-6s %8s %7s" flavour cells share]
foreach {name suffix} {LVT L RVT R SLVT SL} {
  puts $report [format "%-6s %8d %6.1f%%" $name $flavour($suffix) [expr {$total ? 100.0 * $flavour($suffix) / $total : 0.0}]]
}
puts $report [format "%-6s %8d" total $total]
close $report

if {$slvt_pct > $tech_slvt_max_pct} {
  error [format "SLVT holds %.1f%% of the cells, over the cap of %s%%" $slvt_pct $tech_slvt_max_pct]
}
