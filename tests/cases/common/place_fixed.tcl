# ------------------------------------------------------------------
# place_fixed.tcl  Fix cells at given points of the core
# ------------------------------------------------------------------

# The first row position at or right of the point (x, y) in um where a
# run of the given width in DBU overlaps no placed cell, so that it
# clears the tap cells. A cell being moved is skipped. Gives the origin
# and the orientation of its row.
proc free_origin {x y width {skip ""}} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set row   [lindex [$block getRows] 0]
  set site  [[$row getSite] getWidth]
  set high  [[$row getSite] getHeight]
  set core  [$block getCoreArea]

  set left [expr {[$core xMin] + int(($x * $dbu - [$core xMin]) / $site) * $site}]
  set low  [expr {[$core yMin] + int(($y * $dbu - [$core yMin]) / $high) * $high}]
  while 1 {
    set clear 1
    foreach other [$block getInsts] {
      if {$other eq $skip || [$other getPlacementStatus] in {NONE UNPLACED}} continue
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

  set orient R0
  foreach candidate [$block getRows] {
    if {[lindex [$candidate getOrigin] 1] == $low} { set orient [$candidate getOrient] }
  }
  return [list $left $low $orient]
}

# One cell, fixed at the first free position near the point
proc place_fixed {name x y} {
  set inst [[ord::get_db_block] findInst $name]
  lassign [free_origin $x $y [[$inst getMaster] getWidth] $inst] left low orient
  $inst setOrient $orient
  $inst setLocation $left $low
  $inst setPlacementStatus FIRM
}
