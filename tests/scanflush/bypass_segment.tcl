read_db $::env(ODB)
set block [ord::get_db_block]

# BYPASS
# Chain 2 is cut before the partition's segment: the chain 2 pad takes the
# net that fed the segment's lockup latch, and the latch's input is left
# open, so chain 2 ends on the chip's own last flop.
set partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[2\]"] ne "NULL"} {
    set partition $inst
  }
}
if {$partition eq ""} {
  puts "no block with scan_in\[2\]"
  exit 1
}
set segment_in [$partition findITerm "scan_in\[2\]"]
set feed [$segment_in getNet]
if {$feed eq "NULL"} {
  puts "scan_in\[2\] of [$partition getName] has no net"
  exit 1
}
foreach iterm [$feed getITerms] {
  set latch [$iterm getInst]
  if {[$iterm isOutputSignal] && [$latch findITerm D] ne "NULL" && [$latch findITerm GATE_N] ne "NULL"} {
    set feed [[$latch findITerm D] getNet]
    [$latch findITerm D] disconnect
    break
  }
}

set pad_pin ""
foreach iterm [[[$block findBTerm "scan_out\[2\]"] getNet] getITerms] {
  if {[[[$iterm getInst] getMaster] isPad]} {
    set pad_pin [[$iterm getInst] findITerm c2p]
  }
}
if {$pad_pin eq "" || $pad_pin eq "NULL"} {
  puts "no pad on scan_out\[2\]"
  exit 1
}
$pad_pin disconnect
$pad_pin connect $feed
puts "chain 2 ends at net [$feed getName], before [$partition getName]"
write_db $::env(OUT)
