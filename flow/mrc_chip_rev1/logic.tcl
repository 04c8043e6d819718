# Metal revision 1: the fill_late event, bit 2 of IRQ_ENABLE and IRQ_STATUS,
# and the REVISION register, around the register file.
set regfile u_core.u_control.u_regfile
set reach_um 220.0

# Registers keep their RTL names with the mapper's suffix.
set registers [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $regfile.* $name]} {
    regsub {\$_[A-Z0-9_]+_$} [string range $name [string length $regfile.] end] {} key
    dict set registers [string map {\\ {}} $key] $inst
  }
}
proc register {name} {
  if {![dict exists $::registers $name]} {
    utl::error FLW 504 "no register $name in the register file"
  }
  return [dict get $::registers $name]
}

# TAPPED NETS
# FILL_CYCLES bits 1 to 7 are read at the flops' D inputs, which carry
# stat_fill_cycles in the cycle of stat_done. Bits 8 to 15 are read at the
# NAND of stat_done and the bit that the base forms for each flop's input,
# so the compare needs no load on the partition's pins.
set stat_done [$block findNet u_core.stat_done]
for {set bit 1} {$bit <= 7} {incr bit} {
  set tap(x$bit) [pin_net [register fill_cycles\[$bit\]] D]
}
for {set bit 8} {$bit <= 15} {incr bit} {
  set select [expect [driver [pin_net [register fill_cycles\[$bit\]] D]] sg13g2_o21ai_1]
  set nand [expect [driver [pin_net $select B1]] sg13g2_nand2_1]
  set inputs [list [[pin_net $nand A] getName] [[pin_net $nand B] getName]]
  if {[lsearch -exact $inputs u_core.stat_done] < 0 || [lsearch -exact $inputs "u_core.stat_fill_cycles\\\[$bit\\\]"] < 0} {
    utl::error FLW 505 "[$nand getName] is not stat_done and stat_fill_cycles\[$bit\]: $inputs"
  }
  set tap(n$bit) [pin_net $select B1]
}

# Write decodes of IRQ_ENABLE and IRQ_STATUS, active low.
set enable_next [expect [driver [pin_net [register irq_enable\[0\]] D]] sg13g2_o21ai_1]
set tap(write_enable_n) [pin_net $enable_next A2]
set status_next [expect [driver [pin_net [register irq_status\[1\]] D]] sg13g2_o21ai_1]
set status_keep [expect [driver [pin_net $status_next B1]] sg13g2_o21ai_1]
set tap(write_status_n) [pin_net $status_keep A2]
set tap(write_data) [pin_net [register write_data_held\[2\]] Q]

# CTRL not zero, the frame error's own qualifier.
set tap(control_set) [pin_net $status_next A1]
set control_nand [expect [driver $tap(control_set)] sg13g2_nand2_1]
foreach pin {A B} {
  set inverter [expect [driver [pin_net $control_nand $pin]] sg13g2_inv_1]
  set source [[pin_net $inverter A] getName]
  if {$source ni {u_core.cfg_core_reset u_core.cfg_io_reset}} {
    utl::error FLW 506 "CTRL qualifier reads $source"
  }
}

# irq input, NAND of status and enable bit 0.
set irq_next [expect [driver [pin_net [register irq] D]] sg13g2_o21ai_1]
set tap(irq_low) [pin_net $irq_next B1]
set irq_nand [expect [driver $tap(irq_low)] sg13g2_nand2_1]

# Read multiplexer, bit 0 (a21oi) and bit 2 (a22oi). The term nets are high
# for a read strobe whose value bit is 0.
set read0 [expect [driver [pin_net [register read_data\[0\]] D]] sg13g2_a21oi_1]
set tap(read0_term) [pin_net $read0 B1]
set read2 [expect [driver [pin_net [register read_data\[2\]] D]] sg13g2_a22oi_1]
set tap(read2_term) [pin_net $read2 B2]

# Address decodes of 0x08 and 0x09, from the status and enable reads of bit 0.
proc decode_gate {register_name} {
  foreach iterm [[pin_net [register $register_name] Q] getITerms] {
    set inst [$iterm getInst]
    if {[master_of $inst] eq "sg13g2_nand3_1"} {
      return $inst
    }
  }
  utl::error FLW 507 "no read decode on $register_name"
}
proc nor_reads {net register_name} {
  set gate [driver $net]
  if {[master_of $gate] ne "sg13g2_nor2_1"} {
    return 0
  }
  set q [[pin_net [register $register_name] Q] getName]
  return [expr {[[pin_net $gate A] getName] eq $q || [[pin_net $gate B] getName] eq $q}]
}
set status_read [decode_gate irq_status\[0\]]
set enable_read [decode_gate irq_enable\[0\]]
foreach pin {A B C} {
  set net [pin_net $status_read $pin]
  if {[nor_reads $net read_addr_held\[2\]]} {
    set tap(page) $net
  } elseif {[nor_reads $net read_addr_held\[1\]]} {
    set tap(odd) $net
  }
}
foreach pin {A B C} {
  set net [pin_net $enable_read $pin]
  if {$net ne $tap(page) && [driver $net] ne [register irq_enable\[0\]]} {
    set tap(even) $net
  }
}
foreach key {page odd even} {
  if {![info exists tap($key)]} {
    utl::error FLW 508 "read decode $key not found"
  }
}

# The page decode is NOR(addr[2], NOT(addr[6:3] == 1)); its two inputs give
# 0x0C to 0x0F with addr[2] inverted.
set page_gate [driver $tap(page)]
set a2 [[pin_net [register read_addr_held\[2\]] Q] getName]
foreach pin {A B} {
  if {[[pin_net $page_gate $pin] getName] ne $a2} {
    set tap(high_n) [pin_net $page_gate $pin]
  }
}
foreach iterm [[pin_net [register read_addr_held\[2\]] Q] getITerms] {
  set inst [$iterm getInst]
  if {[master_of $inst] eq "sg13g2_inv_1"} {
    set tap(a2_n) [pin_net $inst Y]
  }
}
foreach key {high_n a2_n} {
  if {![info exists tap($key)]} {
    utl::error FLW 509 "read decode $key not found"
  }
}

# GATES
# Each gate: name, spare type, and its inputs by pin. A net is a tapped net
# (tap key), a new gate's output (@name), or the cluster's tie (HI, LO). Two
# NOR functions use an a21oi with one AND input tied high, because the NOR2
# spares near the register file are fewer than the demand.
set gates {
  late_low_or    nor2  {A x3 B x2}
  late_bit1_n    inv   {A x1}
  late_low       nand2 {A @late_low_or B @late_bit1_n}
  late_mid_a     nand2 {A x6 B x5}
  late_mid_b     nand2 {A x4 B @late_low}
  late_mid       nor2  {A @late_mid_a B @late_mid_b}
  late_bit7_n    nor2  {A x7 B @late_mid}
  late_bit8      nor2  {A n8 B @late_bit7_n}
  late_bit9      nand2 {A n10 B n9}
  late_bit10_n   nor2  {A @late_bit9 B @late_bit8}
  late_bit11     nor2  {A n11 B @late_bit10_n}
  late_top_a     nand2 {A n15 B n14}
  late_top_b     nand2 {A n13 B n12}
  late_top_n     nor2  {A @late_top_a B @late_top_b}
  late_top       inv   {A @late_top_n}
  late_n         a21oi {A1 @late_top A2 HI B1 @late_bit11}
  late_event     nor2  {A @late_n B control_set}
  status_write   inv   {A write_status_n}
  status_keep    a21oi {A1 @status_write A2 write_data B1 @status_q_n}
  status_next_n  a21oi {A1 @late_event A2 HI B1 @status_keep}
  status_next    inv   {A @status_next_n}
  status         dfrbp {D @status_next}
  enable_next    mux2  {S write_enable_n A0 write_data A1 @enable_q}
  enable         dfrbp {D @enable_next}
  irq_old        inv   {A irq_low}
  irq_low_new    a21oi {A1 @status_q A2 @enable_q B1 @irq_old}
  revision_page  nor2  {A high_n B a2_n}
  read0_old      inv   {A read0_term}
  read0_term_new a21oi {A1 @revision_page A2 odd B1 @read0_old}
  read2_enable   nand2 {A even B @enable_q}
  read2_status   nand2 {A odd B @status_q}
  read2_either   nand2 {A @read2_enable B @read2_status}
  read2_old      inv   {A read2_term}
  read2_term_new a21oi {A1 @read2_either A2 page B1 @read2_old}
}

# Existing pins moved onto new nets
set moves [list \
  [list $irq_next B1 @irq_low_new] \
  [list $read0 B1 @read0_term_new] \
  [list $read2 B2 @read2_term_new]]

