source $::env(FLOW_SCRIPTS)/pre_cts.tcl

# CLOCK WIRE RULES
# The tree's nets keep the default width and spacing. In the 12 um channel the
# tracks are the scarce resource, and the global router would otherwise drop
# the wider rule net by net, with a full set of extra iterations each time.
set_cts_config -apply_ndr none

# CLOCK GATES BY COLUMN
# The banks split the tile below the channel into columns that only the
# channel joins. A clock gate whose registers stand in more than one column
# would get a tree whose branches cross a bank, and a wire over a bank has no
# horizontal track at this level, so it runs up one gap, along the channel and
# down the next. Each column's registers therefore get a copy of the gate,
# placed among them, with the same clock, enable and test enable.
set block [ord::get_db_block]
set column_edges {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sf_bank"} {
    set box [$inst getBBox]
    lappend column_edges [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set column_edges [lsort -integer $column_edges]

proc column_of {x edges} {
  set column 0
  foreach edge $edges {
    if {$x > $edge} {
      incr column
    }
  }
  return $column
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set copies 0
foreach gate $gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  set by_column [dict create]
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      dict lappend by_column [column_of $x $column_edges] $iterm
    }
  }
  if {[dict size $by_column] < 2} {
    continue
  }

  # The gate stays with its largest column.
  set largest ""
  dict for {column sinks} $by_column {
    if {$largest eq "" || [llength $sinks] > [llength [dict get $by_column $largest]]} {
      set largest $column
    }
  }
  dict for {column sinks} $by_column {
    set sum_x 0
    set sum_y 0
    foreach iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $sinks]}]
    set y [expr {$sum_y / [llength $sinks]}]
    if {$column == $largest} {
      $gate setLocation $x $y
      continue
    }
    set name "[$gate getName]_column$column"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
      }
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_column$column"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $net
    }
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::info FLW 939 "$copies clock gate copies for registers in other columns"
global_connect
