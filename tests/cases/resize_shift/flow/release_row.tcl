# ------------------------------------------------------------------
# release_row.tcl  Free the fixed cells before fill
# ------------------------------------------------------------------

# The cells were fixed only to keep their places through placement, the
# clock tree and routing. The start carries no fixed cell, so that the
# tool itself decides which cells may move.
foreach name {launch side_gate driver side_q tail_0 capture} {
  [[ord::get_db_block] findInst $name] setPlacementStatus PLACED
}
