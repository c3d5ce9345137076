# =============================================================================
# picture_top_compact.tcl
# Marks on the compact top's picture, as on the released one
# =============================================================================

source [file join [file dirname [info script]] picture_top.tcl]
