# =============================================================================
# picture_tile_compact.tcl
# Marks on the compact tile's picture, as on the released one
# =============================================================================

source [file join [file dirname [info script]] picture_tile.tcl]
