# SCAN FLOPS
# Each plain flop is replaced by a new scan flop of the same name, size and
# threshold, since swapMaster refuses the extra SE and SI pins. The capture
# flops of the reset synchronisers keep their asynchronous clear, which no
# scan flop has, and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  utl::error FLW 891 "scan_en drives nothing, so scan flops can't be enabled"
}

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFASRHQN* $master] && [string match *_reset_sync.capture* [$inst getName]]} {
    lappend kept [$inst getName]
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} $master -> size vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_en
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]] && [$inst getName] ni $kept} {
    lappend plain [$inst getName]
  }
}
if {[llength $plain]} {
  utl::error FLW 892 "[llength $plain] flops have no scan twin, such as [lindex $plain 0]"
}
utl::info FLW 893 "replaced $swapped flops by scan flops, kept [llength $kept] reset capture flops"

# The swapped flops are new instances, so the crossing exceptions still name
# the old ones. The constraints are read afresh before the stage writes them.
sta::clear_sta
read_sdc $::env(TOP_SDC)
