# PORT REGISTER CLOCKS
# Sign-off holds the registers on the links' port paths within 5% of the
# period (55.5 ps) of their mean clock arrival at every corner. Their spread
# is reported on global-route parasitics, because on the placement estimate
# the credit registers read late, where the routed tile has them early.

# {leaf driver {arrivals}} of the port registers, reported
proc port_register_leaves {} {
  set link_inputs [get_ports {req_valid req_flit* snp_credit rsp_credit}]
  set link_outputs [get_ports {req_credit snp_valid snp_flit* rsp_valid rsp_flit*}]
  set registers {}
  foreach path [find_timing_paths -from $link_inputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
  foreach path [find_timing_paths -to $link_outputs -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
    dict set registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }

  set leaves {}
  set all {}
  foreach name [dict keys $registers] {
    if {![string match SDFH* [get_property [get_cells $name] ref_name]]} {
      continue
    }
    set clock_pin [get_pins $name/CLK]
    set driver [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction==output"]
    set arrival [get_property $clock_pin arrival_max_rise]
    dict lappend leaves [get_full_name [get_cells -of_objects $driver]] $arrival
    lappend all $arrival
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  utl::info FLW 957 [format "%d port registers on %d leaves, mean clock arrival %.1f ps at SS, from %.1f to %.1f ps" [llength $all] [dict size $leaves] $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  return [list $mean $leaves]
}
