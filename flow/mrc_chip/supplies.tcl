# SUPPLY PINS
# Buffers added by placement and repair have no supply nets until the global
# connections run again.
global_connect

set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  utl::error FLW 40 "$open supply pins have no net"
}
