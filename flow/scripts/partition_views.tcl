source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(VIEW_ODB)
set block [ord::get_db_block]

# CONSTRAINTS
# The ports' driving cell is left out, because write_timing_model would count
# it into every arc and the top would then read hold too optimistically.
set source [open $::env(SDC_FILE)]
set kept {}
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* [string trim $line]]} {
    lappend kept $line
  }
}
close $source
set view_sdc [file rootname $::env(VIEW_LIB)].sdc
set out [open $view_sdc w]
puts $out [join $kept "\n"]
close $out
read_sdc $view_sdc
source $::env(PLATFORM_DIR)/setRC.tcl

# PARASITICS
# Before the tree is built the clock is one unbuffered net, whose wire delay
# would stand in the model as insertion delay, so clock wires are left out
# and the partition's registers see an ideal clock, as the top's do. From the
# tree on, the clock is propagated. A floorplan database has no cells placed
# yet, so its nets stay ideal.
set stage [lindex [split [file tail $::env(VIEW_ODB)] _] 0]
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
} else {
  set_wire_rc -clock -resistance 0 -capacitance 0
}
set spef [file rootname $::env(VIEW_ODB)].spef
if {$stage >= 6 && [file exists $spef]} {
  read_spef $spef
} elseif {$placed} {
  estimate_parasitics -placement
} else {
  utl::warn FLW 851 "[file tail $::env(VIEW_ODB)] has no placed cells, so its view has no wire delay"
}

# TIMING MODEL
# One corner is loaded, so the model gets that corner's clock-to-output.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# Before the tree is built, the model's clock tree path is the delay of
# clock gates that drive hundreds of flops unbuffered (2.8 ns in the bank),
# while its other arcs assume an ideal clock. Both levels are timed with
# ideal clocks until then, so that path is set to zero.
if {$stage < 4} {
  set model [open $::env(VIEW_LIB)]
  set text [read $model]
  close $model
  set zeroed [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\()"[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\()"[-0-9.]+} $text {\1"0.00000\2"0.00000} text]
  if {$zeroed != 2} {
    utl::error FLW 852 "expected a min and a max clock tree path in [file tail $::env(VIEW_LIB)], found $zeroed"
  }
  set model [open $::env(VIEW_LIB) w]
  puts -nonewline $model $text
  close $model
}

# ABSTRACT
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}

# LANES FOR THE TOP
# The M6 obstruction is cut into strips that leave the top's lanes open
# (partition_lanes.tcl), once the layout is shown to have nothing there.
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne "" && [info exists ::env(PARTITION_LANES)] && $stage >= 2} {
  source $::env(FLOW_SCRIPTS)/partition_lanes.tcl
  set lanes [partition_lanes $block]
  set intruders [lane_intruders $block $lanes]
  if {[llength $intruders]} {
    utl::error FLW 982 "[llength $intruders] nets have M6 wires in the top's lanes: [lrange $intruders 0 9]"
  }

  set abstract [open $::env(VIEW_LEF)]
  set text [read $abstract]
  close $abstract
  set dbu [$block getDbUnitsPerMicron]
  set obs [string first "\n  OBS\n" $text]
  set pins [string range $text 0 $obs]
  set obstructions [string range $text [expr {$obs + 1}] end]
  if {$obs < 0 || ![regexp {\n( *)LAYER M6 ;\n( *)RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) *;} $obstructions whole layer_indent rect_indent x0 y0 x1 y1]} {
    utl::error FLW 983 "no single M6 obstruction in [file tail $::env(VIEW_LEF)]"
  }
  set strips {}
  set bottom $y0
  foreach lane [lsort -integer -index 1 $lanes] {
    set lane_y0 [expr {double([lindex $lane 1]) / $dbu}]
    set lane_y1 [expr {double([lindex $lane 3]) / $dbu}]
    lappend strips "${rect_indent}RECT  $x0 $bottom $x1 $lane_y0 ;"
    set bottom $lane_y1
  }
  lappend strips "${rect_indent}RECT  $x0 $bottom $x1 $y1 ;"
  set obstructions [string map [list $whole "\n${layer_indent}LAYER M6 ;\n[join $strips "\n"]"] $obstructions]
  set abstract [open $::env(VIEW_LEF) w]
  puts -nonewline $abstract "$pins$obstructions"
  close $abstract

  # the obstruction's M6 now holds one strip more than there are lanes
  regexp {LAYER M6 ;\n((?: *RECT[^\n]*\n)+)} $obstructions - m6_rects
  set strip_count [llength [regexp -all -inline {RECT} $m6_rects]]
  if {$strip_count != [llength $lanes] + 1} {
    utl::error FLW 985 "the abstract has $strip_count M6 obstructions, expected [expr {[llength $lanes] + 1}]"
  }

  lassign [lindex $lanes 0] - first_y0
  lassign [lindex $lanes end] - - - last_y1
  utl::info FLW 984 [format "%d M6 lanes left open for the top from y = %.3f to %.3f um" [llength $lanes] [expr {double($first_y0) / $dbu}] [expr {double($last_y1) / $dbu}]]
}
