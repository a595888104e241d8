read_db $::env(INPUT_ODB)
set block [ord::get_db_block]

# CHAIN 1, STAGE 400
# Chain 1 is followed from its scan input, through buffers, to its 400th
# flop, whose scan input is then left open.
set net [[$block findBTerm {scan_in[1]}] getNet]
set flop ""
set flops 0
while {$flops < 400 && $net ne "NULL"} {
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
if {$flops < 400} {
  puts "chain 1 ends after $flops flops"
  exit 1
}
[$flop findITerm SI] disconnect
puts "scan input of [$flop getName] left open"

write_db $::env(OUTPUT_ODB)
