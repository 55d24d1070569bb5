# ============================================================================
# gate.tcl : placed-design gate for constraints, macros and supplies
# ============================================================================

source [file join $::env(FLOW_DIR) common setup.tcl]
set stage [expr {[info exists ::env(GATE_STAGE)] ? $::env(GATE_STAGE) : "3_place"}]
read_db [file join $results_dir $stage.odb]

set failures 0
proc gate_fail {what} {
  global failures
  puts "FAIL $what"
  incr failures
}

# ----------------------------------------------------------------------------
# Constraints that match nothing
# ----------------------------------------------------------------------------

# The reader only warns about an object it cannot find, so its messages are
# captured and every one of them counts as a failure.
set sdc_files [list $::env(SDC)]
if {[info exists ::env(EXTRA_SDC)] && $::env(EXTRA_SDC) ne ""} {
  lappend sdc_files $::env(EXTRA_SDC)
}
foreach sdc $sdc_files {
  with_output_to_variable messages { read_sdc $sdc }
  foreach line [split $messages "\n"] {
    if {[string match -nocase "*not found*" $line]} {
      gate_fail "constraint matches nothing: $line"
    }
  }
}
source $::env(RC_TCL)

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------
# Each partition copy's slice_id pins are tied at the top by design, and the
# timer notes (STA-3793) that its view was made with them free, which times
# the copy no better than it is. That note is not a finding.
with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
foreach line [split [string trim $report] "\n"] {
  if {[string match "*STA-3793*slice_id*" $line]} {
    puts "gate: noted: [string trim $line]"
    continue
  }
  if {[string trim $line] ne ""} {
    gate_fail "timing set-up: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set block  [ord::get_db_block]
set core   [$block getCoreArea]
set grid   [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  if {![$macro isPlaced]} {
    gate_fail "macro $name is not placed"
    continue
  }
  set box [$macro getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    gate_fail "macro $name lies outside the core"
  }
  lassign [$macro getOrigin] x y
  if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
    gate_fail "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $macro || [$other getName] <= $name} {
      continue
    }
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
        [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      gate_fail "macros $name and [$other getName] overlap"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        gate_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_pins > 10} {
  gate_fail "[expr {$open_pins - 10}] more supply pins are on no net"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    if {[catch {check_power_grid -net [$net getName]} message]} {
      gate_fail "supply net [$net getName]: $message"
    }
  }
}

puts "gate $design $stage: [llength $macros] macros, $failures failures"
if {$failures > 0} {
  exit 1
}
