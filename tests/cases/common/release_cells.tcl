# ------------------------------------------------------------------
# release_cells.tcl  Clear the dont-touch marks of the flow
# ------------------------------------------------------------------

# The marks only kept the case's structure through synthesis and
# placement. The start must not carry them, because the tool decides
# itself what it edits.
foreach inst [[ord::get_db_block] getInsts] { $inst setDoNotTouch 0 }
foreach net [[ord::get_db_block] getNets] { $net setDoNotTouch 0 }
