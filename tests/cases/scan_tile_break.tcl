read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# CHAIN 22, STAGE 300
# The tile's own chain 22 is followed from its scan input, through buffers,
# to its 300th flop, whose scan input is then left open.
set net [[$block findBTerm {scan_in[22]}] getNet]
set flop ""
set flops 0
while {$flops < 300 && $net ne "NULL"} {
  set next "NULL"
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      set flop $inst
      set next [[$inst findITerm QN] getNet]
      incr flops
      break
    }
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set next [[$inst findITerm Y] getNet]
    }
  }
  set net $next
}
if {$flops < 300} {
  puts "chain 22 ends after $flops flops"
  exit 1
}
[$flop findITerm SI] disconnect
puts "scan input of [$flop getName] left open"

# CHAIN 6 AT U_BANK1
# Chain 6 passes through the third chain of u_bank1, whose scan output is
# left open.
set bank [$block findInst u_bank1]
if {$bank eq "NULL"} {
  puts "no u_bank1"
  exit 1
}
[$bank findITerm {scan_out[2]}] disconnect
puts "scan_out\[2\] of u_bank1 left open"

write_db $::env(OUTPUT_ODB)
