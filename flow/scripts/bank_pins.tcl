set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] dx]) / $dbu}]

# PIN SITES
# The top is routed to these sites, which the placer chose from the bank's
# first placement. They are fixed here, so that a change of the netlist or of
# its placement cannot move them.
set sites {
  rs_live[0] 2.124 rs_presence[36] 2.22 rs_presence[55] 2.316
  rs_presence[27] 2.412 rs_live[1] 2.508 rs_presence[51] 2.604
  rs_presence[29] 2.7 rs_presence[22] 2.796 rs_presence[19] 2.892
  rs_presence[15] 2.988 rs_presence[11] 3.084 rs_live[4] 3.18
  rs_presence[9] 3.276 rs_presence[5] 3.372 rs_presence[52] 3.468
  rs_presence[49] 3.564 rs_presence[45] 3.66 rs_presence[41] 3.756
  rs_presence[39] 3.852 rs_presence[16] 3.948 rs_presence[33] 4.044
  rs_presence[30] 4.14 rs_presence[28] 4.236 rs_presence[25] 4.332
  rs_presence[7] 4.428 rs_presence[1] 4.524 rs_presence[17] 4.62
  rs_presence[14] 4.716 rs_presence[46] 4.812 rs_live[5] 4.908 rs_live[2] 5.004
  rs_presence[37] 5.1 rs_presence[48] 5.196 rs_presence[31] 5.292
  rs_presence[54] 5.388 rs_presence[26] 5.484 rs_presence[50] 5.58
  rs_presence[20] 5.676 rs_presence[47] 5.772 rs_presence[2] 5.868
  rs_presence[43] 5.964 rs_presence[0] 6.06 rs_presence[3] 6.156
  rs_presence[38] 6.252 rs_presence[6] 6.348 rs_presence[34] 6.444
  rs_presence[32] 6.54 rs_presence[21] 6.636 rs_presence[24] 6.732
  rs_presence[10] 6.828 rs_presence[44] 6.924 rs_presence[23] 7.02
  rs_presence[12] 7.116 rs_presence[8] 7.212 rs_presence[18] 7.308
  rs_presence[42] 7.404 rs_presence[35] 7.5 rs_presence[40] 7.596
  rs_presence[4] 7.692 rs_presence[13] 7.788 rs_live[3] 7.884
  rs_presence[53] 7.98 lk_live[2] 37.452 lk_live[5] 37.548 lk_opcode[0] 42.252
  lk_tag[25] 42.348 lk_tag[8] 42.444 lk_tag[20] 42.54 lk_tag[10] 42.636
  lk_tag[3] 42.732 lk_tag[13] 42.828 lk_tag[4] 42.924 lk_tag[7] 43.02
  lk_tag[12] 43.116 lk_tag[27] 43.212 lk_tag[5] 43.308 lk_tag[6] 43.404
  lk_tag[14] 43.5 lk_tag[19] 43.596 lk_tag[1] 43.692 lk_tag[15] 43.788
  lk_tag[23] 43.884 lk_tag[9] 43.98 lk_tag[22] 44.076 lk_tag[26] 44.172
  lk_tag[0] 44.268 lk_tag[21] 44.364 lk_set[2] 44.46 lk_set[1] 44.556
  lk_opcode[3] 44.652 lk_set[6] 44.748 lk_tag[17] 44.844 lk_tag[28] 44.94
  lk_set[0] 45.036 lk_set[7] 45.132 lk_tag[18] 45.228 lk_tag[11] 45.324
  lk_tag[16] 45.42 lk_tag[2] 45.516 lk_tag[24] 45.612 lk_opcode[2] 45.708
  lk_set[3] 46.092 lk_opcode[1] 46.188 init_done 46.284 lk_core[3] 46.38
  lk_stop[1] 46.476 lk_set[5] 46.572 lk_stop[0] 46.668 lk_set[4] 46.764
  lk_txn[1] 46.86 lk_txn[2] 46.956 lk_stop[2] 47.052 lk_core[2] 47.148
  lk_core[1] 47.244 lk_stop[3] 47.34 lk_core[5] 47.436 lk_core[0] 47.532
  lk_stop[4] 47.628 lk_txn[11] 47.724 lk_txn[0] 47.82 lk_core[4] 47.916
  lk_live[1] 48.3 lk_live[4] 48.396 lk_valid 48.684 lk_live[0] 48.78
  lk_live[3] 48.876 rst_n 49.836 lk_txn[3] 50.028 lk_txn[5] 50.124
  lk_txn[7] 50.22 lk_txn[9] 50.316 lk_txn[6] 50.412 lk_txn[10] 50.508
  lk_txn[8] 50.604 lk_txn[4] 50.7 lk_inject[1] 50.796 lk_inject[0] 50.892
  scan_en 57.612 clk 60.684 scan_mode 64.908 scan_out[1] 65.004
  scan_out[2] 65.1 scan_out[3] 65.196 scan_out[0] 65.292 scan_in[3] 69.708
  scan_in[2] 69.804 scan_in[1] 69.9 scan_in[0] 69.996 rs_core[1] 70.092
  rs_core[2] 70.188 rs_core[3] 70.284 rs_core[4] 70.38 rs_core[5] 70.476
  rs_err_corrected 70.572 rs_err_parity 70.668 rs_err_uncorrectable 70.764
  rs_set[0] 70.86 rs_set[1] 70.956 rs_set[2] 71.052 rs_set[3] 71.148
  rs_set[4] 71.244 rs_set[5] 71.34 rs_set[6] 71.436 rs_set[7] 71.532
  rs_snoop 71.628 rs_snoop_type[0] 71.724 rs_snoop_type[1] 71.82
  rs_status[0] 71.916 rs_status[1] 72.012 rs_status[2] 72.108
  rs_status[3] 72.204 rs_stop[0] 72.3 rs_stop[1] 72.396 rs_stop[2] 72.492
  rs_stop[3] 72.588 rs_stop[4] 72.684 rs_tag[0] 72.78 rs_tag[10] 72.876
  rs_tag[11] 72.972 rs_tag[12] 73.068 rs_tag[13] 73.164 rs_tag[14] 73.26
  rs_tag[15] 73.356 rs_tag[16] 73.452 rs_tag[17] 73.548 rs_tag[18] 73.644
  rs_tag[19] 73.74 rs_tag[1] 73.836 rs_tag[20] 73.932 rs_tag[21] 74.028
  rs_tag[22] 74.124 rs_tag[23] 74.22 rs_tag[24] 74.316 rs_tag[25] 74.412
  rs_tag[26] 74.508 rs_tag[27] 74.604 rs_tag[28] 74.7 rs_tag[2] 74.796
  rs_tag[3] 74.892 rs_tag[4] 74.988 rs_tag[5] 75.084 rs_tag[6] 75.18
  rs_tag[7] 75.276 rs_tag[8] 75.372 rs_tag[9] 75.468 rs_txn[0] 75.564
  rs_txn[10] 75.66 rs_txn[11] 75.756 rs_txn[1] 75.852 rs_txn[2] 75.948
  rs_txn[3] 76.044 rs_txn[4] 76.14 rs_txn[5] 76.236 rs_txn[6] 76.332
  rs_txn[7] 76.428 rs_txn[8] 76.524 rs_txn[9] 76.62 rs_valid 76.716
  rs_core[0] 76.812
}
set top [expr {double([[$block getDieArea] yMax]) / $dbu}]
foreach {name x} $sites {
  if {[$block findBTerm $name] ne "NULL"} {
    place_pin -pin_name $name -layer M5 -location [list $x $top] -force_to_die_boundary
  }
}

# PIN REGIONS
# Every pin is on the north edge. The presence vector and the live index go
# west to remap, so they sit at the west end. The other result fields and the
# scan pins go east past the notch corner, so they sit at the east end. The
# lookup bus and the controls take the middle. Only a pin without a site is
# placed by region.
set regions [dict create west {} middle {} scan {} east {}]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [dict exists $sites $name]} {
    continue
  } elseif {[string match rs_presence* $name] || [string match rs_live* $name]} {
    dict lappend regions west $name
  } elseif {[string match rs_* $name]} {
    dict lappend regions east $name
  } elseif {[string match scan_in* $name] || [string match scan_out* $name]} {
    dict lappend regions scan $name
  } else {
    dict lappend regions middle $name
  }
}

set spans [dict create west 0-8 middle 8-[expr {$width - 13}] scan [expr {$width - 13}]-[expr {$width - 8}] east [expr {$width - 8}]-$width]
dict for {region names} $regions {
  if {[llength $names]} {
    set_io_pin_constraint -pin_names $names -region top:[dict get $spans $region]
  }
}
