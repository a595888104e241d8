source $::env(SCRIPTS_DIR)/load.tcl

# ROUTED LAYOUT
# The route ran on cut-back pins (respin_remap.tcl), so its DEF is read again
# with the kit's own cell LEFs.
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/6_0_routed.def
read_sdc $::env(RESULTS_DIR)/6_0_base.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_SCRIPTS)/respin_geometry.tcl

set block [ord::get_db_block]

# BASE M1 PADS
# A base V1 via that the new route no longer has leaves its M1 pad out of the
# mask wherever the pad reaches past the pin. Each such pad is put back as an
# M1 patch on the net that now owns the pin, so the M1 mask stays the base's.
set base_pads {}
set pads [open $::env(RESULTS_DIR)/6_0_base_pads.txt]
while {[gets $pads line] >= 0} {
  lassign $line pad pins
  set landing NULL
  foreach pin $pins {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    foreach box [m1_boxes $iterm] {
      if {[overlaps $pad $box]} {
        set landing $iterm
      }
    }
  }
  if {$landing eq "NULL"} {
    utl::error FLW 965 "the base V1 pad at $pad lands on none of its net's pins"
  }
  lappend base_pads [list $landing $pad]
}
close $pads

set m1 [[ord::get_db_tech] findLayer M1]
set restored {}
foreach item $base_pads {
  lassign $item iterm pad
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    utl::error FLW 966 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] lost its net, and its base V1 pad has no owner"
  }
  set wire [$net getWire]
  set boxes [m1_boxes $iterm]
  if {$wire ne "NULL"} {
    lappend boxes {*}[via_pads $wire M1]
  }
  if {[llength [uncovered $pad $boxes]] == 0} {
    continue
  }
  if {$pad in $restored} {
    continue
  }
  lassign $pad x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set encoder [odb::dbWireEncoder]
  if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
  } else {
    $encoder append $wire
  }
  $encoder newPath $m1 ROUTED
  $encoder addPoint $x $y
  $encoder addRect [expr {$x0 - $x}] [expr {$y0 - $y}] [expr {$x1 - $x}] [expr {$y1 - $y}]
  $encoder end
  lappend restored $pad
}
utl::info FLW 967 "[llength $restored] base V1 pads put back as M1 patches"

check_antennas -report_file $::env(REPORTS_DIR)/respin_antennas.log
global_connect
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

# FLAT NAMES
# A layout read from DEF keeps the hierarchy divider unescaped in its names
# (u_registers/wire832), and OpenSTA reads such a name in the SPEF as a path
# through an instance u_registers, which the flat database lacks, so the
# parasitics of every net inside the hierarchy were dropped (STA-1648). The
# divider is escaped as in a database linked from the netlist.
set escape [list "\\/" "\\/" "/" "\\/"]
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set flat [string map $escape $name]
  if {$flat ne $name} {
    if {![$inst rename $flat]} {
      utl::error FLW 997 "cannot rename instance $name to $flat"
    }
    incr renamed
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  set flat [string map $escape $name]
  if {$flat ne $name} {
    $net rename $flat
    incr renamed
  }
}
utl::info FLW 998 "$renamed instance and net names given an escaped divider"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
