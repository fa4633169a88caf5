# ------------------------------------------------------------------
# place_row.tcl  The weak driver boxed in its row, its load far away
# ------------------------------------------------------------------

source $::env(CASE_COMMON)/place_fixed.tcl

# Cells go side by side from the first free row position at or right of
# the given point, so that the run clears the tap cells. A gap is a
# number of empty sites. Each cell is fixed until routing is done.
proc place_run {x y items} {
  set block [ord::get_db_block]
  set site  [[[lindex [$block getRows] 0] getSite] getWidth]

  set total 0
  foreach item $items {
    if {[string is integer $item]} {
      incr total [expr {$item * $site}]
    } else {
      incr total [[[$block findInst $item] getMaster] getWidth]
    }
  }

  lassign [free_origin $x $y $total] left low orient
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
