#!/usr/bin/env tclsh
# ============================================================================
# tech_setup.tcl : technology set-up generated from the installed ASAP7 kit
# ============================================================================

if {[llength $argv] ni {2 3}} {
  puts stderr "usage: tclsh tech_setup.tcl PLATFORM_DIR OUT_DIR ?WIRE_RC_FIT?"
  exit 2
}
lassign $argv platform out fit_file
set platform [file normalize $platform]
set out      [file normalize $out]
file mkdir $out

proc read_text {path} {
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc fail {message} {
  puts stderr "tech_setup: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Kit settings
# ----------------------------------------------------------------------------

# Variables of the platform's make file, continuation lines joined
set kit_text [string map [list "\\\n" " "] [read_text $platform/config.mk]]
set kit [dict create]
foreach line [split $kit_text "\n"] {
  if {[regexp {^\s*export\s+(\w+)\s*(\?=|\+=|=)\s*(.*)$} $line -> name operator value]} {
    set value [string trim $value]
    if {$operator eq "+=" && [dict exists $kit $name]} {
      dict set kit $name "[dict get $kit $name] $value"
    } elseif {$operator eq "=" || ![dict exists $kit $name]} {
      dict set kit $name $value
    }
  }
}
foreach name {DONT_USE_CELLS HOLD_BUF_CELL MIN_ROUTING_LAYER MIN_CLK_ROUTING_LAYER MAX_ROUTING_LAYER
              TECH_LEF SET_RC_TCL WC_NLDM_LIB_FILES_T TC_NLDM_LIB_FILES_T BC_NLDM_LIB_FILES_T} {
  if {![dict exists $kit $name]} { fail "config.mk sets no $name" }
}

proc kit_value {name {vt ""}} {
  set value [dict get $::kit $name]
  set value [string map [list {$(PLATFORM_DIR)} $::platform {$(LIB_DIR)} $::platform/lib/NLDM] $value]
  if {$vt ne ""} {
    set tag [string map {VT ""} $vt]
    set value [string map [list {$(PRIMARY_VT_TAG)} $tag PLACEHOLDER $tag] $value]
  }
  return $value
}

# ----------------------------------------------------------------------------
# Threshold flavours and libraries
# ----------------------------------------------------------------------------

# LVT is the base flavour (flops and clock buffers), RVT is free, SLVT is capped
set vt_list       {LVT RVT SLVT}
set slvt_max_pct  32

set corner_names {slow WC_NLDM_LIB_FILES_T typical TC_NLDM_LIB_FILES_T fast BC_NLDM_LIB_FILES_T}
set libraries [dict create]
foreach {corner template} $corner_names {
  set files {}
  foreach vt $vt_list {
    foreach file [kit_value $template $vt] {
      if {![file exists $file]} { fail "missing library $file" }
      lappend files $file
    }
  }
  dict set libraries $corner $files
}

# Macros of the design; their Liberty comes last, since the first library sets the units
set macros {fakeram_256x128 fakeram_256x64}
set macro_libs {}
set macro_lefs {}
foreach macro $macros {
  lappend macro_libs $platform/lib/NLDM/$macro.lib
  lappend macro_lefs $platform/lef/$macro.lef
}
foreach file [concat $macro_libs $macro_lefs] {
  if {![file exists $file]} { fail "missing macro view $file" }
}

# Every cell name of the flavours in use, from the slow corner
set cells {}
foreach file [dict get $libraries slow] {
  if {[string match *.gz $file]} {
    set channel [open $file rb]
    zlib push gunzip $channel
    set text [read $channel]
    close $channel
  } else {
    set text [read_text $file]
  }
  foreach {-> name} [regexp -all -inline {\n\s*cell\s*\(\s*"?(\w+)"?\s*\)} $text] {
    lappend cells $name
  }
}
set cells [lsort -unique $cells]

# ----------------------------------------------------------------------------
# Cell lists
# ----------------------------------------------------------------------------

# The kit's list, then the project's additions. Flops without a scan twin of
# their output polarity are barred, because scan insertion swaps every flop
# for an SDFH cell. The multi-bit flops have no layout. The full adder is
# barred too: its sum is the slowest XOR of the library (170 ps at the slow
# corner), and the slice hash on the request inputs met its budget only on
# XOR2 cells.
set dont_use [kit_value DONT_USE_CELLS]
lappend dont_use DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFHQNV2X* DFFHQNH2V2X* DFFHQNV4X* FAx1_ASAP7_75t_*

proc barred {cell} {
  foreach pattern $::dont_use {
    if {[string match $pattern $cell]} { return 1 }
  }
  return 0
}

proc allowed {role names} {
  foreach cell $names {
    if {$cell ni $::cells} { fail "$role cell $cell is not in the kit's libraries" }
    if {[barred $cell]} { fail "$role cell $cell is on the don't-use list" }
  }
  return $names
}

# Clock tree in the base flavour, root buffer first
set clock_root  [allowed clock BUFx12_ASAP7_75t_L]
set clock_cells [allowed clock {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]

# Hold repair takes the buffers that give the most delay for their area at
# the fast corner, where hold binds: those within a tenth of the best, the
# best first. The kit's own hold buffer must be among the candidates.
proc library_text {file} {
  set channel [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $channel
  }
  set text [read $channel]
  close $channel
  return $text
}

proc first_table_value {body kind} {
  set pattern [string map [list KIND $kind] {KIND\s*\(\s*\w+\s*\)\s*\{[^\}]*?values\s*\([\s\\]*"\s*([-0-9.eE]+)}]
  if {![regexp $pattern $body -> value]} {
    return ""
  }
  return $value
}

set hold_candidates {}
foreach file [dict get $libraries fast] {
  if {![string match *INVBUF* $file]} {
    continue
  }
  set text [library_text $file]
  foreach start [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?BUF\w+"?\s*\)} $text] {
    set body [string range $text [lindex $start 0] [expr {[lindex $start 0] + 60000}]]
    regexp {cell\s*\(\s*"?(\w+)"?} $body -> name
    set next [string first "\n  cell (" $body 10]
    if {$next > 0} {
      set body [string range $body 0 $next]
    }
    if {[barred $name] || ![regexp {area\s*:\s*([0-9.]+)} $body -> area]} {
      continue
    }
    set rise [first_table_value $body cell_rise]
    set fall [first_table_value $body cell_fall]
    if {$rise eq "" || $fall eq ""} {
      continue
    }
    lappend hold_candidates [list $name [expr {($rise + $fall) / 2.0 / $area}]]
  }
}
if {![llength $hold_candidates]} { fail "no buffer of the fast libraries has delay tables" }
set hold_candidates [lsort -real -decreasing -index 1 $hold_candidates]
set best_delay_per_area [lindex $hold_candidates 0 1]
set hold_cells {}
foreach candidate $hold_candidates {
  lassign $candidate name delay_per_area
  if {$delay_per_area >= 0.9 * $best_delay_per_area} {
    lappend hold_cells $name
  }
}
set kit_hold_cells {}
foreach vt $vt_list {
  lappend kit_hold_cells [kit_value HOLD_BUF_CELL $vt]
}
if {![llength [lmap candidate $hold_candidates {if {[lindex $candidate 0] in $kit_hold_cells} {set candidate} else continue}]]} {
  fail "the kit's hold buffers $kit_hold_cells are not among the buffers of the fast libraries"
}
allowed hold $hold_cells
foreach candidate [lrange $hold_candidates 0 5] {
  puts [format "tech_setup: hold candidate %-22s %6.1f ps/um2 at the fast corner" {*}$candidate]
}

set tie_cells [allowed tie {TIELOx1_ASAP7_75t_L TIEHIx1_ASAP7_75t_L}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set tech_lef [kit_value TECH_LEF]
set layers [dict create]
set name ""
foreach line [split [read_text $tech_lef] "\n"] {
  if {[regexp {^LAYER\s+(\w+)} $line -> name]} {
    set routing 0
  } elseif {$name eq ""} {
    continue
  } elseif {[regexp {^END\s+(\w+)} $line -> closed] && $closed eq $name} {
    set name ""
  } elseif {[regexp {^\s*TYPE\s+ROUTING\s*;} $line] && ![dict exists $layers $name]} {
    dict set layers $name [dict create]
  } elseif {[dict exists $layers $name]} {
    foreach {key pattern} {direction {^\s*DIRECTION\s+(\w+)} pitch {^\s*PITCH\s+([0-9.]+)} width {^\s*WIDTH\s+([0-9.]+)\s*;}} {
      if {![dict exists $layers $name $key] && [regexp $pattern $line -> value]} {
        dict set layers $name $key [string tolower $value]
      }
    }
  }
}
set layer_names [dict keys $layers]

proc layer_index {name} {
  set index [lsearch -exact $::layer_names $name]
  if {$index < 0} { fail "no routing layer $name in $::tech_lef" }
  return $index
}

proc layer_range {low high} {
  lrange $::layer_names [layer_index $low] [layer_index $high]
}

# Signals of a partition stop at M6 and the top's at M7, the kit's highest
# signal layer; M8 and M9 are the top's supply layers.
set kit_low       [kit_value MIN_ROUTING_LAYER]
set kit_clock_low [kit_value MIN_CLK_ROUTING_LAYER]
set kit_high      [kit_value MAX_ROUTING_LAYER]
set levels [dict create \
  ptw_slice    [dict create signal_high M6 supply {M5 M6}] \
  cranefly_ptw [dict create signal_high M7 supply {M8 M9}]]
dict for {level setting} $levels {
  set high [dict get $setting signal_high]
  if {[layer_index $high] > [layer_index $kit_high]} { fail "$level routes above the kit's $kit_high" }
  dict set levels $level signal [list $kit_low $high]
  dict set levels $level clock  [list $kit_clock_low $high]
}

# Tracks exactly as the kit lays them
set tracks {}
foreach line [split [read_text $platform/openRoad/make_tracks.tcl] "\n"] {
  if {[regexp {^\s*make_tracks\s} $line]} { lappend tracks [string trim $line] }
}
if {![llength $tracks]} { fail "the kit's make_tracks.tcl holds no tracks" }

# ----------------------------------------------------------------------------
# Wire resistance and capacitance
# ----------------------------------------------------------------------------

# Per-layer values from the kit's estimate script (kilohm and fF per um)
set layer_rc [dict create]
set via_rc   [dict create]
set kit_signal {}
set kit_clock  {}
foreach line [split [read_text [kit_value SET_RC_TCL]] "\n"] {
  if {[regexp {set_layer_rc\s+-layer\s+(\w+)\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> name r c]} {
    dict set layer_rc $name [list [expr {double($r)}] [expr {double($c)}]]
  } elseif {[regexp {set_layer_rc\s+-via\s+(\w+)\s+-resistance\s+(\S+)} $line -> name r]} {
    dict set via_rc $name [expr {double($r)}]
  } elseif {[regexp {set_wire_rc\s+-signal\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
    set kit_signal [list [expr {double($r)}] [expr {double($c)}]]
  } elseif {[regexp {set_wire_rc\s+-clock\s+-resistance\s+(\S+)\s+-capacitance\s+(\S+)} $line -> r c]} {
    set kit_clock [list [expr {double($r)}] [expr {double($c)}]]
  }
}
if {![llength $kit_signal] || ![llength $kit_clock]} { fail "the kit's setRC.tcl sets no signal or clock wire" }

# Values fitted to the extraction of a routed layout replace the kit's for
# the layers and vias that the fit covers, level by level.
set fit_name $fit_file
if {$fit_file eq ""} {
  set fit_name flow/tech/wire_rc_fit.tcl
  set fit_file [file join [file dirname [file normalize [info script]]] wire_rc_fit.tcl]
}
if {![file exists $fit_file]} { fail "missing $fit_file" }
set wire_rc_fit [dict create]
source $fit_file
dict for {level fit} $wire_rc_fit {
  if {![dict exists $levels $level]} { fail "$fit_file fits $level, which is no level of the design" }
  if {![info exists wire_rc_fit_source($level)] || ![info exists wire_rc_fit_nets($level)]} {
    fail "$fit_file names no source run or nets for $level"
  }
  foreach kind {layer via} {
    dict for {name values} [dict get $fit $kind] {
      set known [expr {$kind eq "layer" ? [dict exists $layer_rc $name] : [dict exists $via_rc $name]}]
      if {!$known} { fail "$fit_file fits $kind $name, which the kit's setRC.tcl lacks" }
      foreach value [lrange $values 0 1] {
        if {![string is double -strict $value] || $value <= 0.0} { fail "$fit_file: $kind $name has value $value" }
      }
    }
  }
}

proc level_rc {level} {
  set layers $::layer_rc
  set vias   $::via_rc
  if {[dict exists $::wire_rc_fit $level]} {
    dict for {name values} [dict get $::wire_rc_fit $level layer] {
      dict set layers $name [lrange $values 0 1]
    }
    dict for {name r} [dict get $::wire_rc_fit $level via] {
      dict set vias $name $r
    }
  }

  # The kit holds M1's capacitance at a placeholder near zero. It is raised to
  # M2's, which has the same pitch, so that short pin wires are not free.
  lassign [dict get $layers M1] r1 c1
  lassign [dict get $layers M2] r2 c2
  if {$c1 < $c2} { dict set layers M1 [list $r1 $c2] }
  list $layers $vias
}

# A level's signal wire is the mean of its signal layers, but never below the
# kit's own signal figure; clocks keep the kit's figure.
proc level_wire {layers names} {
  set r 0.0
  set c 0.0
  foreach name $names {
    lassign [dict get $layers $name] layer_r layer_c
    set r [expr {$r + $layer_r / [llength $names]}]
    set c [expr {$c + $layer_c / [llength $names]}]
  }
  lassign $::kit_signal kit_r kit_c
  list [expr {max($r, $kit_r)}] [expr {max($c, $kit_c)}]
}

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

set stamp_lines [list \
  "Generated by flow/tech/tech_setup.tcl from $platform." \
  "Run make tech to renew it."]
proc stamp {comment} {
  set text ""
  foreach line $::stamp_lines { append text "$comment $line\n" }
  return "$text\n"
}

proc make_list {name values} {
  format "%-32s = %s\n" $name [join $values " "]
}

proc tcl_list {name values} {
  format "set %-32s %s\n" $name [list $values]
}

# Make variables
set mk [stamp #]
append mk [make_list TECH_PLATFORM_DIR    $platform]
append mk [make_list TECH_LEF             $tech_lef]
append mk [make_list TECH_VT_LIST         $vt_list]
append mk [make_list TECH_SLVT_MAX_PCT    $slvt_max_pct]
dict for {corner files} $libraries {
  append mk [make_list TECH_[string toupper $corner]_LIBS $files]
}
append mk [make_list TECH_MACRO_LIBS      $macro_libs]
append mk [make_list TECH_MACRO_LEFS      $macro_lefs]
append mk [make_list TECH_DONT_USE_CELLS  $dont_use]
append mk [make_list TECH_CLOCK_ROOT_CELL $clock_root]
append mk [make_list TECH_CLOCK_CELLS     $clock_cells]
append mk [make_list TECH_HOLD_CELLS      $hold_cells]
append mk [make_list TECH_TIE_LOW         [list [lindex $tie_cells 0] L]]
append mk [make_list TECH_TIE_HIGH        [list [lindex $tie_cells 1] H]]
dict for {level setting} $levels {
  append mk [make_list TECH_[string toupper $level]_SIGNAL_LAYERS [join [dict get $setting signal] -]]
  append mk [make_list TECH_[string toupper $level]_CLOCK_LAYERS  [join [dict get $setting clock] -]]
  append mk [make_list TECH_[string toupper $level]_SUPPLY_LAYERS [dict get $setting supply]]
}
write_text $out/tech.mk $mk

# Tcl variables
set tcl [stamp #]
append tcl [tcl_list tech_platform_dir $platform]
append tcl [tcl_list tech_lef          $tech_lef]
append tcl [tcl_list tech_vt_list      $vt_list]
append tcl [tcl_list tech_slvt_max_pct $slvt_max_pct]
dict for {corner files} $libraries {
  append tcl [tcl_list tech_${corner}_libs $files]
}
append tcl [tcl_list tech_macro_libs   $macro_libs]
append tcl [tcl_list tech_macro_lefs   $macro_lefs]
dict for {name layer} $layers {
  append tcl [tcl_list tech_layer($name) [list [dict get $layer direction] [dict get $layer pitch] [dict get $layer width]]]
}
append tcl [tcl_list tech_dont_use     $dont_use]
append tcl [tcl_list tech_clock_root   $clock_root]
append tcl [tcl_list tech_clock_cells  $clock_cells]
append tcl [tcl_list tech_hold_cells   $hold_cells]
append tcl [tcl_list tech_tie_low      [list [lindex $tie_cells 0] L]]
append tcl [tcl_list tech_tie_high     [list [lindex $tie_cells 1] H]]
dict for {level setting} $levels {
  append tcl [tcl_list tech_signal_layers($level) [dict get $setting signal]]
  append tcl [tcl_list tech_clock_layers($level)  [dict get $setting clock]]
  append tcl [tcl_list tech_supply_layers($level) [dict get $setting supply]]
}
write_text $out/tech.tcl $tcl

# Routing tracks
write_text $out/tracks.tcl "[stamp #][join $tracks \n]\n"

# Wire estimates, one file a level
dict for {level setting} $levels {
  lassign [level_rc $level] level_layers level_vias
  set rc [stamp #]
  if {[dict exists $wire_rc_fit $level]} {
    set fit [dict get $wire_rc_fit $level]
    append rc "# Fitted to extraction  layers [dict keys [dict get $fit layer]], vias [dict keys [dict get $fit via]]\n"
    append rc "# Source                $wire_rc_fit_source($level)\n"
    append rc "# Nets                  $wire_rc_fit_nets($level)\n"
    append rc "# Data                  $fit_name, written by scripts/wire_rc_fit.py\n\n"
  }
  append rc "# Layers, kilohm and fF per um\n"
  foreach name [layer_range M1 [lindex [dict get $setting signal] 1]] {
    lassign [dict get $level_layers $name] r c
    append rc [format "set_layer_rc -layer %-3s -resistance %.5E -capacitance %.5E\n" $name $r $c]
  }
  append rc "\n# Vias, kilohm a cut\n"
  dict for {name r} $level_vias {
    append rc [format "set_layer_rc -via %-3s -resistance %.5E\n" $name $r]
  }
  lassign [level_wire $level_layers [layer_range {*}[dict get $setting signal]]] r c
  append rc "\n# Signal and clock wires ahead of routing\n"
  append rc [format "set_wire_rc -signal -resistance %.5E -capacitance %.5E\n" $r $c]
  lassign $kit_clock r c
  append rc [format "set_wire_rc -clock  -resistance %.5E -capacitance %.5E\n" $r $c]
  write_text $out/wire_rc_$level.tcl $rc
}

puts "tech_setup: wrote [join [lsort [glob -tails -directory $out *]] { }] in $out"
