source $::env(SCRIPTS_DIR)/load.tcl

# BASE LAYOUT
# The base's final DEF is read rather than its database. On a routed database
# the detailed router's access-point writer crashes (signal 11 in
# setAccessPoint) once the held nets below are special, and the DEF is the
# same layout, written by the same final step.
# The router lands V1 on an M1 pin wherever the via's M1 pad keeps the pin
# legal, also with the via centred on a pin end, a tab or a bar's edge, where
# the pad reaches up to 11 nm past the pin and is new M1. The route therefore
# takes via-in-pin on M1 (M1 ACCESS below), which refuses such a pad but does
# not measure its height within three M1 widths of a cell's left or right
# edge. This session reads copies of the cell LEFs in which the M1 rects of
# signal pins there are cut back at their ends by the pad's reach, and tabs
# lower than the pad are left out. The routed layout is read again with the
# kit's LEFs (respin_finish.tcl).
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

# RECONNECTION
# A net named here that does not exist yet is created. Spare cells are
# dont_touch, which odb honours on connect, so it is lifted for the edit and
# set again afterwards.
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc reconnect {inst_name pins} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    utl::error FLW 960 "no instance $inst_name"
  }
  set untouchable [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  foreach {pin net_name} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      utl::error FLW 961 "no pin $pin on $inst_name"
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect [find_net $net_name]
  }
  $inst setDoNotTouch $untouchable
}

# BANK INDEX
# Each XOR sits beside its lk_bank flop and takes the hold-buffered copies of
# hand_line, so that both inputs keep the hold delay that the base gave them.
reconnect spare_49_xor2 {A net3107 B net2705 Y respin_lk_bank_0}
reconnect {u_lookup/lk_bank\[0\]$_DFF_P_} {D respin_lk_bank_0}
reconnect spare_56_xor2 {A net2782 B net2663 Y respin_lk_bank_1}
reconnect {u_lookup/lk_bank\[1\]$_DFF_P_} {D respin_lk_bank_1}

# MISROUTE DECODE
# The decode sits beside the lookup register, so that one net crosses to
# SCRATCH. It includes mr_status[3], so that the capture equals the RTL's
# status compare in every register state, not only in those reached.
reconnect spare_59_nand2 {A u_lookup/_0018_ B u_lookup/_0019_ Y respin_status_low_set}
reconnect spare_58_nand2 {A net2401 B net2400 Y respin_valid_high_n}
reconnect spare_59_nor2 {A respin_status_low_set B respin_valid_high_n Y respin_misroute}

# BUCKET COPIES
# The bucket bits also leave remap as mr_bucket, whose output budget the long
# wires to SCRATCH broke by up to 7 ps at SS, so each bit is copied through an
# inverter beside its port inverter, and the long wire hangs on the copy.
set bucket_copies {spare_59_inv0 spare_59_inv1 spare_58_inv0 spare_58_inv1 spare_60_inv0 spare_60_inv1 spare_52_inv0}
set buckets {net2377 net2378 net2379 net2380 net2381 net2382 net2383}
for {set bit 0} {$bit < 7} {incr bit} {
  reconnect [lindex $bucket_copies $bit] [list A [lindex $buckets $bit] Y respin_bucket_n_$bit]
}

# CAPTURE
# The write select arrives late from the address decode. The capture is
# therefore (misroute & !flag) | (misroute & write), so that the write select
# reaches the write muxes through two spare gates and their reset inputs
# through four.
reconnect spare_11_inv1 {A respin_misroute Y respin_misroute_n}
reconnect spare_11_inv0 {A u_registers/_0004_ Y respin_flag}
reconnect spare_11_nor2 {A respin_misroute_n B respin_flag Y respin_armed_misroute}
reconnect spare_17_inv0 {A u_registers/_1683_ Y respin_write}
reconnect spare_10_nor2 {A respin_misroute_n B u_registers/_1683_ Y respin_write_misroute}
reconnect spare_17_nor2 {A respin_armed_misroute B respin_write_misroute Y respin_capture_n}
reconnect spare_17_inv1 {A respin_capture_n Y respin_capture_east}
reconnect spare_10_inv0 {A respin_capture_n Y respin_capture_west}
reconnect spare_17_nand2 {A respin_write B respin_misroute_n Y respin_take_data_n}
reconnect spare_18_nor2 {A respin_write B respin_armed_misroute Y respin_hold}
# The reset inverters tap rst_n two buffers early in its repeater chain
# (net638), since from the last buffer the reset reached SCRATCH 0.1 ps late
# at SS.
reconnect spare_10_inv1 {A u_registers/net638 Y respin_reset_west}
reconnect spare_18_inv0 {A u_registers/net638 Y respin_reset_east}

# SCRATCH WRITE MUXES
# Bit order of the OA211 write muxes and their hold NAND2 gates.
set write_muxes {_6014_ _6011_ _6008_ _6005_ _6002_ _5999_ _5996_ _8489_}
set hold_gates {_6013_ _6010_ _6007_ _6004_ _6001_ _5998_ _5995_ _8488_}
foreach mux $write_muxes hold $hold_gates {
  reconnect u_registers/$mux {A2 respin_take_data_n}
  reconnect u_registers/$hold {B respin_hold}
}

# BUCKET CAPTURE
# Bits 6:0 clear through their OA211's reset input, which now also clears a
# bit whose bucket bit is 0 on a capture. Bit 7 captures a 1 and keeps rst_n.
# Capture and reset each have a driver for bits 2:0 (west) and for 6:3.
set clear_gates {spare_10_aoi22 spare_9_aoi22 spare_11_aoi22 spare_17_aoi22 spare_24_aoi22 spare_18_aoi22 spare_16_aoi22}
for {set bit 0} {$bit < 7} {incr bit} {
  set side [expr {$bit < 3 ? "west" : "east"}]
  reconnect [lindex $clear_gates $bit] [list A1 respin_capture_$side A2 respin_bucket_n_$bit B1 respin_reset_$side B2 respin_reset_$side Y respin_clear_n_$bit]
  reconnect u_registers/[lindex $write_muxes $bit] [list C respin_clear_n_$bit]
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
utl::info FLW 963 "[llength $changed] nets changed and routed again, [llength $base_pads] V1 pads on their pins"

# NEIGHBOURS
# A changed pin can only take V1 where the via's M1 pad stays inside the pin
# (see BASE LAYOUT), and on an output such as the AOI22's Y that is one short
# bar, whose M2 tracks held wires of other nets may fill. Signal nets with M2
# within a track of a changed pin are therefore routed again as well. Clock
# nets stay held.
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
utl::info FLW 969 "[llength $neighbours] neighbouring nets routed again, [llength $base_pads] V1 pads on the pins of all routed nets"

# HELD WIRES
# Given the whole routed block, the detailed router works over every region
# and rips up neighbours. Each other routed net, clock nets included, is
# therefore made special for the route, with its shapes copied as special
# wires, which the router keeps as they are. Its own wire is detached
# meanwhile and put back afterwards.
# The router reads a special wire of shape NONE as a centre line and extends
# both its ends by half a width, so it saw each held wire 9 nm longer than
# drawn and left corner-to-corner gaps under 20 nm beside the real ends. The
# copies are therefore given a shape type (COREWIRE), which it reads as the
# drawn box.
# The wire path iterator skips a wire's RECT patches (the router's min-area
# patches), so the held copies missed them and new wires came within corner
# and end-of-line spacing of them. Each held net's patches are therefore read
# from the base DEF as well. A clock net's patch may carry TAPER (drawn at
# the default width rather than its rule's), which is read the same way.
# Net names are kept as the DEF writes them, since the database keeps their
# escapes (clknet_0_u_registers\/g_bucket\[69\].gated_clk). With the
# backslashes removed, the patches of every such net were missed, and a
# rerouted net ended 24 nm from a clock net's M4 patch.
set patches {}
set def [open $::env(RESULTS_DIR)/6_0_base.def]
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
  if {[$block findNet $net_name] eq "NULL"} {
    utl::error FLW 987 "router patches of $net_name in the base DEF, but no such net"
  }
}

set held {}
set held_patches 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set shapes [odb::dbWirePathItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $routed $net]} {
    continue
  }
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
utl::info FLW 964 "[dict size $held] routed nets held, with $held_patches router patches"

# ROUTING
# The database keeps the flow's routing layers, M2 to M6, so vias start at V1.
# The global router routes the held nets as well, so their guides are dropped.
global_route
dict for {net wire} $held {
  $net clearGuides
}

# M1 ACCESS
# Pin access offers V1 on M1 tracks and half tracks before a rect's centre,
# and on an 18 nm bar such a track can lie up to 9 nm off the bar's centre
# line, where the via's pad leaks past the bar's side. Via-in-pin on M1
# refuses every access point whose pad reaches outside the pin, so a via on
# such a bar is centred on it.
detailed_route \
  -output_drc $::env(REPORTS_DIR)/respin_route_drc.rpt \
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

# ROUTED LAYOUT
set pads [open $::env(RESULTS_DIR)/6_0_base_pads.txt w]
foreach item $base_pads {
  puts $pads $item
}
close $pads
write_def $::env(RESULTS_DIR)/6_0_routed.def
