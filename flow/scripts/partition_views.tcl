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
