read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set out [open $::env(IMAGE_BOXES) w]
set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  switch -glob [[$inst getMaster] getType] {
    BLOCK { set kind macro }
    CORE_WELLTAP { set kind tap }
    default {
      set kind [expr {[string match spare_* [$inst getName]] ? "spare" : "cell"}]
    }
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $out
