read_db $::env(ODB)
set block [ord::get_db_block]

# Buffers, delay gates and pads pass a chain on unchanged. Hold repair puts
# delay gates into the chains of a routed database.
proc is_transparent {inst} {
  return [regexp {^sg13g2_(buf_[0-9]+|dlygate4sd[0-9]_[0-9]+|IOPad)} [[$inst getMaster] getName]]
}

# Every chain pin, and the chain's end, that a net reaches through buffers and
# pads.
proc chain_loads {net end_net} {
  set found {}
  set queue [list $net]
  set visited [dict create]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    if {[dict exists $visited $net]} {
      continue
    }
    dict set visited $net 1
    if {$net eq $end_net} {
      lappend found end
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" || [$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[is_transparent $inst]} {
        # A pad's pad pin is bidirectional.
        foreach output [$inst getITerms] {
          if {$output ne $iterm && [$output getSigType] eq "SIGNAL" && [$output getIoType] in {OUTPUT INOUT}
              && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dll* [[$inst getMaster] getName]])
                || ([[$inst getMaster] isBlock] && [string match {scan_in\[*\]} $pin])} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# BLOCK CHAINS
# A chain that enters a hardened block at scan_in[k] takes the length of the
# block's chain k, traced in the block's own database beforehand.
set block_lengths [dict create]
if {[info exists ::env(BLOCK_LENGTHS)]} {
  set input [open $::env(BLOCK_LENGTHS)]
  foreach line [split [read $input] "\n"] {
    if {[regexp {^\+length(\d+)=(\d+)$} $line -> chain length]} {
      dict set block_lengths $chain $length
    } elseif {[string trim $line] ne ""} {
      puts "unreadable line in $::env(BLOCK_LENGTHS): $line"
      exit 1
    }
  }
  close $input
}

# CHAIN TRACE
set failed 0
set lengths {}
foreach chain $::env(CHAINS) {
  set start [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set end_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set net $start
  set flops 0
  set latches 0
  set inside {}
  while 1 {
    set loads [chain_loads $net $end_net]
    if {[llength $loads] != 1} {
      puts "chain $chain: [llength $loads] successors of net [$net getName] after $flops flops"
      set failed 1
      break
    }
    if {$loads eq "end"} {
      break
    }
    set inst [$loads getInst]
    set pin [[$loads getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
      regexp {\[(\d+)\]} $pin -> bit
      if {![dict exists $block_lengths $bit]} {
        puts "chain $chain: no traced length of chain $bit in [$inst getName]"
        set failed 1
        break
      }
      incr flops [dict get $block_lengths $bit]
      lappend inside "[dict get $block_lengths $bit] in [$inst getName]"
      set net [[$inst findITerm "scan_out\[$bit\]"] getNet]
    } else {
      if {$pin eq "SCD"} {
        incr flops
      } else {
        incr latches
      }
      set net [[$inst findITerm Q] getNet]
    }
    if {$net eq "NULL" || $flops > 100000} {
      puts "chain $chain: open after [$inst getName]"
      set failed 1
      break
    }
  }
  set where [expr {[llength $inside] ? " ([join $inside {, }])" : ""}]
  puts "chain $chain: $flops scan flops$where, $latches lockup latches"
  lappend lengths "+length$chain=$flops"
}

# NETLIST
# Physical cells without a function are left out of the simulation netlist.
write_verilog -remove_cells {sg13g2_Corner sg13g2_Filler* bondpad_* sg13g2_IOPad*Vdd sg13g2_IOPad*Vss sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp} $::env(NETLIST)

if {$failed} {
  puts "CHAINS FAIL"
  exit 1
}
set output [open $::env(LENGTHS) w]
puts $output [join $lengths "\n"]
close $output
puts "CHAINS PASS"
