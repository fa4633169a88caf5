# ------------------------------------------------------------------
# place_row.tcl  The weak driver boxed in its row, its load far away
# ------------------------------------------------------------------

# Cells go side by side from the first free row position at or right of
# the given point, so that the run clears the tap cells. A gap is a
# number of empty sites. Each cell is fixed until routing is done.
proc place_run {x y items} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set row   [lindex [$block getRows] 0]
  set site  [[$row getSite] getWidth]
  set high  [[$row getSite] getHeight]
  set core  [$block getCoreArea]

  set total 0
  foreach item $items {
    if {[string is integer $item]} {
      incr total [expr {$item * $site}]
    } else {
      incr total [[[$block findInst $item] getMaster] getWidth]
    }
  }

  set left [expr {[$core xMin] + int(($x * $dbu - [$core xMin]) / $site) * $site}]
  set low  [expr {[$core yMin] + int(($y * $dbu - [$core yMin]) / $high) * $high}]
  while 1 {
    set clear 1
    foreach other [$block getInsts] {
      if {[$other getPlacementStatus] in {NONE UNPLACED}} continue
      set box [$other getBBox]
      if {[$box xMin] < $left + $total && [$box xMax] > $left &&
          [$box yMin] < $low + $high && [$box yMax] > $low} {
        set clear 0
        break
      }
    }
    if {$clear} break
    incr left $site
  }
  set orient R0
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $low} { set orient [$candidate getOrient] }
  }
  foreach item $items {
    if {[string is integer $item]} {
      incr left [expr {$item * $site}]
      continue
    }
    set inst [$block findInst $item]
    $inst setOrient $orient
    $inst setLocation $left $low
    $inst setPlacementStatus FIRM
    incr left [[$inst getMaster] getWidth]
  }
}

# The driver's row: a register on each side, two free sites, and the
# neighbour between them. INVx2 is one site wider than INVx1, so the
# driver can grow only if it and the neighbour shift one site left.
place_run 4.0 4.32 {launch 2 side_gate driver side_q}

# The long net's load, 21 um away, and the capture register
place_run 26.0 4.32 {tail_0}
place_run 26.0 4.86 {capture}
