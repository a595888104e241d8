# SCAN CHAINS
# Chains 0 to 19 belong to the partitions and only pass through the top. The
# top's own scan flops form seven chains on clk and one on ring_clk, so that
# no chain mixes the domains. A flop's domain is the clock port behind its
# clock pin, through any clock gate.
set block [ord::get_db_block]
set first_chain 20
set mesh_chains 7
set ring_chain 27

proc clock_port {net} {
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set gate ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq ""} {
      return ""
    }
    set net [[$gate findITerm CLK] getNet]
  }
  return ""
}

proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc inst_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc inst_y {inst} {
  return [lindex [$inst getLocation] 1]
}

# DOMAINS
# The second stage of each synchroniser is taken out here and put back right
# behind its first stage, so that a first stage never ends a chain and feeds
# only its own second stage. The second stage is the flop that the first
# stage drives, directly or through one inverter or buffer.
proc second_stage {flop} {
  set nets [list [[$flop findITerm QN] getNet]]
  foreach iterm [[lindex $nets 0] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [$master getName]]} {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal]} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "D" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        return [$iterm getInst]
      }
    }
  }
  utl::error FLW 904 "[$flop getName] drives no second stage"
}

set domains [dict create clk {} ring_clk {}]
set second_stages {}
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lappend flops $inst
  if {[string match *.stage1_q* [$inst getName]]} {
    dict set second_stages [$inst getName] [second_stage $inst]
  }
}
set seconds [dict values $second_stages]
foreach inst $flops {
  if {$inst in $seconds} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    utl::error FLW 901 "[$inst getName] is clocked from '$port', not from clk or ring_clk"
  }
  dict lappend domains $port $inst
}

proc with_second_stages {flops second_stages} {
  set chain {}
  foreach flop $flops {
    lappend chain $flop
    if {[dict exists $second_stages [$flop getName]]} {
      lappend chain [dict get $second_stages [$flop getName]]
    }
  }
  return $chain
}

# Each chain takes a band of flops from west to east, runs east through its
# southern half and comes back west through its northern half, so that it
# starts and ends at the west edge beside remap, where its scan pins are.
proc order_band {band} {
  set by_y [lsort -command {apply {{a b} {expr {[inst_y $a] - [inst_y $b]}}}} $band]
  set half [expr {[llength $by_y] / 2}]
  set out [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [lrange $by_y 0 [expr {$half - 1}]]]
  set back [lsort -command {apply {{a b} {expr {[inst_x $b] - [inst_x $a]}}}} [lrange $by_y $half end]]
  return [concat $out $back]
}

proc stitch {block chain flops} {
  set net [scan_port_net $block scan_in\[$chain\]]
  foreach flop $flops {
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
  utl::info FLW 902 "scan chain $chain has [llength $flops] flops"
  return [llength $flops]
}

# MESH CHAINS
set stitched 0
set mesh [lsort -command {apply {{a b} {expr {[inst_x $a] - [inst_x $b]}}}} [dict get $domains clk]]
for {set chain 0} {$chain < $mesh_chains} {incr chain} {
  set band [lrange $mesh [expr {$chain * [llength $mesh] / $mesh_chains}] [expr {($chain + 1) * [llength $mesh] / $mesh_chains - 1}]]
  incr stitched [stitch $block [expr {$first_chain + $chain}] [with_second_stages [order_band $band] $second_stages]]
}

# RING CHAIN
incr stitched [stitch $block $ring_chain [with_second_stages [order_band [dict get $domains ring_clk]] $second_stages]]

if {$stitched != [llength $flops]} {
  utl::error FLW 903 "$stitched of [llength $flops] scan flops are in a chain"
}
