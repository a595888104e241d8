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
# A floorplan database has no cells placed yet, so its nets stay ideal.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    set placed 1
    break
  }
}
if {$placed} {
  estimate_parasitics -placement
} else {
  utl::warn FLW 851 "[file tail $::env(VIEW_ODB)] has no placed cells, so its view has no wire delay"
}

# TIMING MODEL
# One corner is loaded, so the model gets that corner's clock-to-output.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name [file rootname [file tail $::env(VIEW_LIB)]] -cell_name $::env(DESIGN_NAME) $::env(VIEW_LIB)

# ABSTRACT
if {[info exists ::env(VIEW_LEF)] && $::env(VIEW_LEF) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_LEF)
}
