# CHANNEL BUFFERS
# A net with pins low in two gaps gets a Steiner tree that runs straight over
# the bank between them, where this level has no horizontal track, and the
# global router does not find the way round through the channel. Each gap
# whose pins are not on the driver's side therefore gets a buffer in the
# channel above it that drives those pins, so that every branch runs up or
# down one gap and along the channel. Clock nets are left to the tree.
set block [ord::get_db_block]
set db [ord::get_db]
set channel_y 0
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    lappend banks [$inst getBBox]
    set channel_y [expr {max($channel_y, [[$inst getBBox] yMax])}]
  }
}
set banks [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $banks]
set core [$block getCoreArea]
set gaps {}
set west [$core xMin]
foreach box $banks {
  lappend gaps [list $west [$box xMin]]
  set west [$box xMax]
}
lappend gaps [list $west [$core xMax]]

proc gap_column {x banks} {
  set column 0
  foreach box $banks {
    if {$x > ([$box xMin] + [$box xMax]) / 2} {
      incr column
    }
  }
  return $column
}

# Pins within this distance of the channel reach it directly.
set low_y [expr {$channel_y - 3000}]
set master [$db findMaster $::env(BRIDGE_BUFFER)]
set bridges 0
set bridged_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
    continue
  }
  lassign [[$driver getInst] getLocation] dx dy
  set driver_column [expr {$dy < $low_y ? [gap_column $dx $banks] : -1}]
  set groups [dict create]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    if {$y < $low_y} {
      set column [gap_column $x $banks]
      if {$column != $driver_column} {
        dict lappend groups $column $iterm
      }
    }
  }
  set columns [dict keys $groups]
  if {$driver_column >= 0} {
    lappend columns $driver_column
  }
  if {[llength [lsort -unique $columns]] < 2} {
    continue
  }
  incr bridged_nets
  dict for {column loads} $groups {
    lassign [lindex $gaps $column] gap_west gap_east
    set name "bridge_${bridges}"
    set buffer [odb::dbInst_create $block $master $name]
    set output [odb::dbNet_create $block "${name}_out"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $output
    }
    $buffer setLocation [expr {max($gap_west, ($gap_west + $gap_east - [$master getWidth]) / 2)}] [expr {$channel_y + 500}]
    $buffer setPlacementStatus PLACED
    incr bridges
  }
}
global_connect
utl::info FLW 947 "$bridges channel buffers on $bridged_nets nets with pins in more than one gap"
