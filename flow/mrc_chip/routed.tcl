# THE ROUTED DATABASE
# Shared by the route stage's repair and the final stage's ECO.

# EXTRACTION
# A routed database on disk is extracted in sessions of its own, one RC corner each, with the
# capacitance scaled for the slow and fast corners as sign-off does. Returns the commands that
# read the parasitics, for the caller to run after every switch of mode.
proc chip_extract_corners {routed prefix} {
  set reads {}
  foreach {corner factor} {slow 1.12 fast 0.88} {
    set spef $::env(RESULTS_DIR)/${prefix}_$corner.spef
    exec env EXTRACT_DB=$routed EXTRACT_SPEF=$spef EXTRACT_FACTOR=$factor \
      $::env(OPENROAD_EXE) -exit -no_init -no_splash -threads $::env(NUM_CORES) \
      [file join $::chip_flow extract.tcl] >@ stdout 2>@ stderr
    lappend reads "read_spef -corner $corner $spef"
  }
  return [join $reads "\n"]
}

# ROUTES OF TOUCHED NETS
# A cell counts as touched when it
# is new, or its master or place differs from the record taken before the edit; every signal net
# on it loses its wires, with the nets that the caller names, so that the router draws them
# again, followed by up to three rounds of antenna repair.

# Master and place of every cell, by name.
proc chip_cell_record {block} {
  set record [dict create]
  foreach inst [$block getInsts] {
    dict set record [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $record
}

proc chip_cell_unchanged {record inst} {
  set name [$inst getName]
  return [expr {[dict exists $record $name] && [dict get $record $name] eq \
                  [list [[$inst getMaster] getName] [$inst getLocation]]}]
}

# Returns the number of nets routed again.
proc chip_reroute_touched {block record extra_nets drc_report} {
  set touched {}
  foreach inst [$block getInsts] {
    if {[chip_cell_unchanged $record $inst]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend touched $net
      }
    }
  }
  set touched [lsort -unique [concat $touched $extra_nets]]
  foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_connect
  global_route -end_incremental
  detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
  set round 0
  while {[check_antennas] && $round < 3} {
    repair_antennas
    detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1
    incr round
  }
  return [llength $touched]
}
