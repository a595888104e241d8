source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_ODB)
set block [ord::get_db_block]
set faults 0

proc fault {check text} {
  global faults
  puts "FAIL $check: $text"
  incr faults
}

# CONSTRAINTS THAT MATCH NOTHING
# Every object query is wrapped while the SDC is read as sign-off reads its
# functional mode, and an empty answer is a fault.
set ::unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
  rename ::$query ::matched_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::matched_QUERY {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC_FILE)
foreach query $queries {
  rename ::$query {}
  rename ::matched_$query ::$query
}
foreach query $::unmatched {
  fault constraints "'$query' in [file tail $::env(SDC_FILE)] matches nothing"
}
puts "constraints: [llength $::unmatched] queries match nothing"

# UNCONSTRAINED ENDPOINTS
sta::redirect_string_begin
check_setup -verbose
set report [string trim [sta::redirect_string_end]]
foreach line [split $report "\n"] {
  fault check_setup $line
}
puts "check_setup: [expr {$report eq {} ? {clean} : {see above}}]"

# MACROS
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault macro "[$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    fault macro "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < [$inst getName]} {
      continue
    }
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] && [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      fault macro "[$inst getName] overlaps [$other getName]"
    }
  }
}
puts "macros: [llength $macros] checked"

# SUPPLIES
set supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr supplies
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $kind} {
      fault supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  if {![llength [$net getSWires]]} {
    fault supply "[$net getName] has no grid"
  }
  if {![llength [$net getBTerms]]} {
    fault supply "[$net getName] has no block pin"
  }
}
# Before legalisation only the fixed cells (SRAMs, taps) sit on the rails.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -floorplanning -net $net}]} {
    fault supply "$net grid is broken or misses a fixed cell"
  }
}
puts "supplies: $supplies supply pins checked"

if {$faults} {
  puts "flow checks: $faults faults"
  exit 1
}
puts "flow checks: clean"
