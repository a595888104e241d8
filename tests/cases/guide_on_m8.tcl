# One global-route guide moved onto M8, which the guide check must refuse.
read_db $::env(INPUT_ODB)
set block [ord::get_db_block]
set m8 [[ord::get_db_tech] findLayer M8]
set net [lindex [$block getNets] 0]
odb::dbGuide_create $net $m8 $m8 [odb::Rect "0 0 1000 1000"] 0
source $::env(FLOW_SCRIPTS)/top_guide_check.tcl
