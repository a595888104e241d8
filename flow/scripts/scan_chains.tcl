# SCAN CHAINS
# Flops are split by position along the pin edge into as many bands as there
# are scan inputs, with equal counts. Each chain runs away from the pins in
# the first half of its band and back in the second, so that it starts and
# ends near its pins. The pins are on the north edge (west half first) unless
# SCAN_PIN_EDGE names the west edge (south half first). SDFH has only QN, so
# every stage inverts the shifted data.
set block [ord::get_db_block]

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set pin_edge [expr {[info exists ::env(SCAN_PIN_EDGE)] ? $::env(SCAN_PIN_EDGE) : "north"}]
switch $pin_edge {
  north {
    proc along_edge {inst} { return [lindex [$inst getLocation] 0] }
    proc from_edge {inst} { return [expr {-[lindex [$inst getLocation] 1]}] }
  }
  west {
    proc along_edge {inst} { return [lindex [$inst getLocation] 1] }
    proc from_edge {inst} { return [lindex [$inst getLocation] 0] }
  }
  default {
    utl::error FLW 842 "scan pins on the $pin_edge edge are not supported"
  }
}

set chains 0
while {[$block findBTerm scan_in\[$chains\]] ne "NULL"} {
  incr chains
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set flops [lsort -command {apply {{a b} {expr {[along_edge $a] - [along_edge $b]}}}} $flops]

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * [llength $flops] / $chains}]
  set last [expr {($chain + 1) * [llength $flops] / $chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set outward [lsort -command {apply {{a b} {expr {[from_edge $a] - [from_edge $b]}}}} [lrange $band 0 [expr {$half - 1}]]]
  set inward [lsort -command {apply {{a b} {expr {[from_edge $b] - [from_edge $a]}}}} [lrange $band $half end]]

  set net [scan_port_net $block scan_in\[$chain\]]
  foreach flop [concat $outward $inward] {
    set scan_input [$flop findITerm SI]
    if {[$scan_input getNet] ne "NULL"} {
      $scan_input disconnect
    }
    $scan_input connect $net
    set output [$flop findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$flop getName]_scan]
      $output connect $net
    }
  }

  # The RTL ties the scan output low until the chain is stitched.
  set port [$block findBTerm scan_out\[$chain\]]
  set tied [$port getNet]
  if {$tied ne "NULL"} {
    $port disconnect
    set drivers [$tied getITerms]
    if {[llength [$tied getBTerms]] == 0 && [llength $drivers] == 1 && [string match TIE* [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
      odb::dbInst_destroy [[lindex $drivers 0] getInst]
      odb::dbNet_destroy $tied
    }
  }
  $port connect $net
  utl::info FLW 841 "scan chain $chain has [llength $band] flops"
}
