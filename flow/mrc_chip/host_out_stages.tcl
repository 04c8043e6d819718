# HOST_OUT CLOCK LINE STAGES
# Puts one buffer stage for each cell named in masters (sg13g2_buf_1, sg13g2_buf_2, ...)
# between the forwarded clock line's last gate and its buf_16 pad driver, at the driver, and
# returns them. The pad driver keeps driving the pad, so a stage adds its own delay into one
# buf_16 input, and the first one also the buf_16's response to a slower input edge. In run base_layers a buf_1 that drove the
# pad itself, in place of the buf_16, moved the window by 0.17 ns at the fast corner where the
# ECO had counted 0.070 ns. Both the ECO and the window timing (host_out_timing.tcl with
# HOST_OUT_STAGES) use this procedure, so the ECO picks its count on the edit it makes.
proc chip_host_out_clock_stages {block masters} {
  set driver [$block findInst host_out_clk_driver]
  if {$driver eq "NULL"} {
    utl::error FLW 995 "no host_out_clk_driver in front of the forwarded clock pad"
  }
  set pin [$driver findITerm A]
  set net [$pin getNet]
  set kept_net [$net isDoNotTouch]
  set kept_driver [$driver isDoNotTouch]
  $net setDoNotTouch 0
  $driver setDoNotTouch 0
  $pin disconnect
  lassign [$driver getLocation] x y
  set stages {}
  set index 0
  foreach name $masters {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
      utl::error FLW 996 "no cell $name for a host_out clock line stage"
    }
    set stage [odb::dbInst_create $block $master host_out_clk_stage_$index]
    set output [odb::dbNet_create $block host_out_clk_stage_${index}_net]
    $stage setLocation $x $y
    $stage setPlacementStatus PLACED
    [$stage findITerm A] connect $net
    [$stage findITerm X] connect $output
    lappend stages $stage
    set net $output
    incr index
  }
  $pin connect $net
  # The supply pins are joined before the cells are kept: global_connect leaves a kept cell
  # out, and sign-off's IR drop found host_out_clk_stage_0 on no supply net (run early_lift,
  # chip v8).
  global_connect
  foreach stage $stages {
    foreach supply {VDD VSS} {
      if {[[$stage findITerm $supply] getNet] eq "NULL"} {
        utl::error FLW 148 "[$stage getName]: $supply pin on no supply net"
      }
    }
  }
  # The new cells and nets are kept from repair once they are joined.
  foreach stage $stages {
    $stage setDoNotTouch 1
    [[$stage findITerm X] getNet] setDoNotTouch 1
  }
  $driver setDoNotTouch $kept_driver
  if {[llength $stages]} {
    [[[lindex $stages 0] findITerm A] getNet] setDoNotTouch $kept_net
  } else {
    $net setDoNotTouch $kept_net
  }
  return $stages
}
