# Deliberate test bug: the SI pin of a flop in the middle of chain 7 is disconnected
set net [[[ord::get_db_block] findBTerm {scan_out[7]}] getNet]
set flops 0
while {$flops < 300} {
  set inst [[$net getFirstOutput] getInst]
  if {[$inst findITerm SI] ne "NULL"} {
    incr flops
    set pin [$inst findITerm SI]
  } else {
    set pin [$inst findITerm A]
  }
  set net [$pin getNet]
}
$pin disconnect
puts "scan_broken_chain: SI of [$inst getName] disconnected"
