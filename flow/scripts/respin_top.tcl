source $::env(SCRIPTS_DIR)/load.tcl

# BASE LAYOUT
# The base's final DEF is read rather than its database, because the detailed
# router's access-point writer crashes on a routed database once the held nets
# below are special. The route runs on copies of the cell LEFs whose M1 signal
# pins near the cells' sides are cut back by the V1 pad's reach, so that every
# new via keeps its pad inside the real pin (as in respin_remap.tcl). The
# partitions' abstracts have no M1 pins and pass through unchanged. The routed
# DEF is read again with the kit's LEFs by respin_finish.tcl.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  set access $::env(OBJECTS_DIR)/[file rootname [file tail $lef]]_access.lef
  exec python3 $::env(FLOW_SCRIPTS)/respin_access_lef.py $lef $access
  read_lef $access
}
read_def $::env(RESULTS_DIR)/6_0_base.def
read_sdc $::env(RESULTS_DIR)/6_0_base.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# NET SNAPSHOT
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set before {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL"} {
    dict set before [$net getName] [net_pins $net]
  }
}

# SNOOP LINE BITS 1:0
# The return stage's line register is named by its output, result_line, and
# bits 1:0 now take bank ^ tag[1:0]. Each XOR reads the D nets of bits 1:0
# and 11:10, which the inverters beside those flops drive from the first
# stage's QN, so the XOR of the two values needs no inverter of its own. The
# tag bits' flops stand about 90 um east of the bank bits', so one input of
# each XOR runs that far whichever spare is used, and the spares beside the
# bank bits are used.
proc register {bit} {
  set inst [[ord::get_db_block] findInst "u_return.result_line\\\[$bit\\\]\$_DFF_P_"]
  if {$inst eq "NULL"} {
    utl::error FLW 970 "no result_line register for bit $bit"
  }
  return $inst
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

foreach {bit gate_name} {0 spare_14_xor2 1 spare_13_xor2} {
  set flop [register $bit]
  set bank_net [[$flop findITerm D] getNet]
  set tag_net [[[register [expr {$bit + 10}]] findITerm D] getNet]
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    utl::error FLW 971 "no spare $gate_name for result_line bit $bit"
  }
  foreach pin {A B} {
    set tie [[$gate findITerm $pin] getNet]
    if {$tie eq "NULL" || ![string match "spare_*_low" [$tie getName]]} {
      utl::error FLW 972 "$gate_name/$pin is not on its cluster's tie net"
    }
  }
  lassign [centre $flop] x y
  lassign [centre $gate] gate_x gate_y
  set distance [expr {double(abs($gate_x - $x) + abs($gate_y - $y)) / $dbu}]
  utl::info FLW 994 [format "result_line bit %d from %s at %.1f um, on %s and %s" $bit $gate_name $distance [$bank_net getName] [$tag_net getName]]

  set line_net [odb::dbNet_create $block respin_result_line_$bit]
  $gate setDoNotTouch 0
  foreach {pin net} [list A $bank_net B $tag_net Y $line_net] {
    set iterm [$gate findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  $gate setDoNotTouch 1
  [$flop findITerm D] disconnect
  [$flop findITerm D] connect $line_net
}

# CHANGED NETS
# A net whose pins changed keeps a wire that no longer fits them, and a tie
# net's old wire still touches the inputs that left it, so both are routed
# again. The M1 pad of each of their V1 vias is part of the frozen M1 mask,
# so its box is kept with the pins that the net had.
source $::env(FLOW_SCRIPTS)/respin_geometry.tcl

proc release {net pins} {
  upvar 1 base_pads base_pads
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return
  }
  foreach pad [via_pads $wire M1] {
    lappend base_pads [list $pad $pins]
  }
  odb::dbWire_destroy $wire
}

set changed {}
set base_pads {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name]} {
    lappend changed $net
  } elseif {[dict get $before $name] ne [net_pins $net]} {
    release $net [dict get $before $name]
    lappend changed $net
  }
}
utl::info FLW 974 "[llength $changed] nets changed and routed again, [llength $base_pads] V1 pads on their pins"

# NEIGHBOURS
# With vias only inside the cut-back pins, a changed pin may be left with M2
# tracks that held wires fill. Signal nets with M2 within a track of a
# changed pin are therefore routed again as well. Clock nets stay held.
set window_x 54
set window_y 45
set bin 1000
set windows {}
foreach net $changed {
  foreach iterm [$net getITerms] {
    foreach box [m1_boxes $iterm] {
      lassign $box x0 y0 x1 y1
      set window [list [expr {$x0 - $window_x}] [expr {$y0 - $window_y}] [expr {$x1 + $window_x}] [expr {$y1 + $window_y}]]
      lassign $window wx0 wy0 wx1 wy1
      for {set bx [expr {$wx0 / $bin}]} {$bx <= $wx1 / $bin} {incr bx} {
        for {set by [expr {$wy0 / $bin}]} {$by <= $wy1 / $bin} {incr by} {
          dict lappend windows $bx,$by $window
        }
      }
    }
  }
}

proc near_window {box} {
  upvar 1 windows windows bin bin
  lassign $box x0 y0 x1 y1
  for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
    for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
      if {![dict exists $windows $bx,$by]} {
        continue
      }
      foreach window [dict get $windows $bx,$by] {
        if {[overlaps $box $window]} {
          return 1
        }
      }
    }
  }
  return 0
}

set neighbours {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net getSigType] ne "SIGNAL" || [$net isSpecial] || $wire eq "NULL" || $net in $changed} {
    continue
  }
  set near 0
  $shapes begin $wire
  while {!$near && [$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        foreach box [$via getBoxes] {
          if {[[$box getTechLayer] getName] eq "M2"
              && [near_window [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]]} {
            set near 1
          }
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2"
                && [near_window [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]} {
        set near 1
      }
      if {$near} {
        break
      }
    }
  }
  if {$near} {
    lappend neighbours $net
  }
}
foreach net $neighbours {
  release $net [net_pins $net]
  lappend changed $net
}
set routed {}
foreach net $changed {
  dict set routed $net 1
}
utl::info FLW 995 "[llength $neighbours] neighbouring nets routed again, [llength $base_pads] V1 pads on the pins of all routed nets"

# HELD WIRES
# Every other routed net, clock nets included, is made special for the route,
# with its shapes copied as special wires, so that the detailed router keeps
# it as it is. Its own wire is detached meanwhile and put back afterwards.
# The copies have shape type COREWIRE, which the router reads as drawn. With
# NONE it extends both ends of each box by half a width and misses corner
# spacing beside the real ends.
# The wire path iterator skips a wire's RECT patches (the router's min-area
# patches, with TAPER on clock nets), so they are read from the base DEF and
# held too. Net names are kept as the DEF writes them, because the database
# keeps their escapes (u_return.first_line\[10\]). A name that is not found
# stops the script, since its patches would otherwise be dropped unseen.
proc read_patches {file_name} {
  set patches {}
  set def [open $file_name]
  set in_nets 0
  while {[gets $def line] >= 0} {
    if {!$in_nets} {
      set in_nets [string match "NETS *" $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    regexp {^\s*- (\S+)} $line -> net_name
    if {[regexp {(M\d+) (?:TAPER )?\( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)} $line -> layer x y x0 y0 x1 y1]} {
      dict lappend patches $net_name [list $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
    }
  }
  close $def
  foreach net_name [dict keys $patches] {
    if {[[ord::get_db_block] findNet $net_name] eq "NULL"} {
      utl::error FLW 988 "router patches of $net_name in $file_name, but no such net"
    }
  }
  return $patches
}
set patches [read_patches $::env(RESULTS_DIR)/6_0_base.def]

proc hold {net} {
  upvar 1 held held held_patches held_patches patches patches
  upvar 1 path path path_shape path_shape shapes shapes
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  if {[dict exists $patches [$net getName]]} {
    foreach patch [dict get $patches [$net getName]] {
      lassign $patch layer x0 y0 x1 y1
      odb::dbSBox_create $special [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1 COREWIRE
      incr held_patches
    }
  }
  $shapes begin $wire
  while {[$shapes getNextPath $path]} {
    while {[$shapes getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $special $via $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] COREWIRE
      }
    }
  }
  $wire detach
  $net setSpecial
  dict set held $net $wire
}

# ROUTING
# The database keeps the flow's routing layers, M2 to M7, so vias start at V1.
# Via-in-pin on M1 keeps each V1 pad inside its pin (see BASE LAYOUT).
# The router still left a min-area patch of a rerouted net 18 nm beside the
# V2 pad of a held clock net, with 1 nm of parallel run, which its own
# checker flags as corner spacing once both nets are ordinary. The routed
# area is therefore checked after each round, and the nets of the first
# round that a marker above M1 names are routed again in a second round on
# their first guides, with all else held. A second global route in the same
# session gave guides that missed the pins of the nets it took up (DRT-0218 on
# the tile of the views and clock-pin run), so only the first round routes
# globally, and a held net of a marker stays as the base left it. Markers on
# M1 are left out, since this session's pins are cut back.
set round 1
while {1} {
  set held {}
  set held_patches 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL" && ![dict exists $routed $net]} {
      hold $net
    }
  }
  utl::info FLW 976 "round $round: [dict size $routed] nets routed, [dict size $held] held, with $held_patches router patches"

  if {$round == 1} {
    global_route
  }
  dict for {net wire} $held {
    $net clearGuides
  }
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/respin_route_drc_$round.rpt \
    -drc_report_iter_step 5 \
    -via_in_pin_bottom_layer M1 \
    -via_in_pin_top_layer M1 \
    -verbose 1

  dict for {net wire} $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    $wire attach $net
  }

  # AREA CHECK
  set xs {}
  set ys {}
  dict for {net flag} $routed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $shapes begin $wire
    while {[$shapes getNextPath $path]} {
      while {[$shapes getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          lappend xs $x
          lappend ys $y
        } else {
          lappend xs [$shape xMin] [$shape xMax]
          lappend ys [$shape yMin] [$shape yMax]
        }
      }
    }
  }
  set area [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
  lassign $area ax0 ay0 ax1 ay1
  set margin [expr {2 * $dbu}]
  set report $::env(REPORTS_DIR)/respin_check_$round.rpt
  drt::check_drc -box [list [expr {$ax0 - $margin}] [expr {$ay0 - $margin}] [expr {$ax1 + $margin}] [expr {$ay1 + $margin}]] -output_file $report

  set again {}
  set markers 0
  set sources {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      continue
    }
    if {![regexp {on Layer (\S+)} $line -> layer] || $layer eq "M1"} {
      continue
    }
    set nets {}
    foreach source [split [string trim $sources] " "] {
      if {[regexp {^net:(.+)$} $source -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] eq "SIGNAL"} {
          lappend nets $net
        }
      }
    }
    set touches 0
    foreach net $nets {
      if {[dict exists $routed $net]} {
        set touches 1
        dict set again $net 1
      }
    }
    if {$touches} {
      incr markers
    }
  }
  close $file
  utl::info FLW 977 "round $round: $markers markers above M1 on routed nets in the routed area"
  if {$markers == 0} {
    break
  }
  if {$round == 2} {
    utl::warn FLW 978 "$markers markers above M1 on routed nets are left after round $round"
    break
  }

  # A net routed in the first round has no base pads left to keep, and the
  # patches of its new wire are read from the round's DEF.
  write_def $::env(RESULTS_DIR)/6_0_round_$round.def
  set patches [read_patches $::env(RESULTS_DIR)/6_0_round_$round.def]
  dict for {net flag} $again {
    odb::dbWire_destroy [$net getWire]
  }
  set routed $again
  incr round
}

# ROUTED LAYOUT
set pads [open $::env(RESULTS_DIR)/6_0_base_pads.txt w]
foreach item $base_pads {
  puts $pads $item
}
close $pads
write_def $::env(RESULTS_DIR)/6_0_routed.def
