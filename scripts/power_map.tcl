# ============================================================================
# power_map.tcl : per-instance power and placement of one level
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
read_db $::env(POWER_DB)
read_constraints
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics and activity
# ----------------------------------------------------------------------------
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
} else {
  estimate_parasitics -placement
}

# Every input port toggles at this rate per core_clk cycle with a duty of
# one half, and the timer carries it through the logic and registers.
set activity $::env(POWER_ACTIVITY)
set_power_activity -input -activity $activity -duty 0.5
set_power_activity -input_ports [get_ports -quiet {scan_en scan_mode}] -activity 0 -duty 0

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------
set power_json [file join $results_dir [string map {.csv _instances.json} [file tail $::env(POWER_OUT)]]]
report_power -instances [get_cells *] -digits 4 -format json > $power_json
report_power

# ----------------------------------------------------------------------------
# Placement table
# ----------------------------------------------------------------------------
set table [open $::env(POWER_OUT) w]
puts $table "kind,name,master,x1,y1,x2,y2,orient"

set die [$block getDieArea]
puts $table [format "die,%s,,%.4f,%.4f,%.4f,%.4f,R0" [$block getName] \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]]

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $table [format "blockage,,,%.4f,%.4f,%.4f,%.4f,R0" \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  set box  [$inst getBBox]
  set kind [expr {[$master isBlock] ? "macro" : "cell"}]
  puts $table [format "%s,%s,%s,%.4f,%.4f,%.4f,%.4f,%s" $kind [$inst getName] [$master getName] \
    [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]] [$inst getOrient]]
}
close $table
puts "power_map: wrote $::env(POWER_OUT) and $power_json at input activity $activity"
