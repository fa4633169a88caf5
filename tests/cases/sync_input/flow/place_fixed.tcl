# ------------------------------------------------------------------
# place_fixed.tcl  Launch register and synchronizer 70 um apart
# ------------------------------------------------------------------

# Each cell goes to the first free row position at or right of the
# given point, so that it clears the tap cells.
proc place_fixed {name x y} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set row   [lindex [$block getRows] 0]
  set site  [[$row getSite] getWidth]
  set high  [[$row getSite] getHeight]
  set core  [$block getCoreArea]
  set inst  [$block findInst $name]
  set width [[$inst getMaster] getWidth]

  set left [expr {[$core xMin] + int(($x * $dbu - [$core xMin]) / $site) * $site}]
  set low  [expr {[$core yMin] + int(($y * $dbu - [$core yMin]) / $high) * $high}]
  while 1 {
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $inst || [$other getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$other getBBox]
      if {[$box xMin] < $left + $width && [$box xMax] > $left &&
          [$box yMin] < $low + $high && [$box yMax] > $low} {
        set clear 0
        break
      }
    }
    if {$clear} break
    incr left $site
  }
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $low} { $inst setOrient [$candidate getOrient] }
  }
  $inst setLocation $left $low
  $inst setPlacementStatus FIRM
}

place_fixed launch_q      4.0  5.4
place_fixed launch_gate   6.0  5.4
place_fixed sync_0        74.0 5.4
place_fixed sync_inverter 75.5 5.4
place_fixed sync_1        74.0 5.94
place_fixed capture_q     74.0 6.48
