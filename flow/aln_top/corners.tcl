# CORNERS
# The common corners, each with the tile's own timing view of that corner.
source flow/common/corners.tcl
foreach corner $::env(CORNERS) {
  read_liberty -corner $corner $::env(TILE_LIB_[string toupper $corner])
}
