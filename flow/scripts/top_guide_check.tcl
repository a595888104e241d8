# M8 had no capacity, so no guide may use it.
set guides_on_m8 0
set m8 [[ord::get_db_tech] findLayer M8]
foreach net [[ord::get_db_block] getNets] {
  foreach guide [$net getGuides] {
    if {[$guide getLayer] == $m8} {
      incr guides_on_m8
    }
  }
}
if {$guides_on_m8} {
  utl::error FLW 986 "$guides_on_m8 global-route guides on M8, above the tile's top layer"
}
