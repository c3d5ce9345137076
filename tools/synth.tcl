# =============================================================================
# synth.tcl
# Synthesis of one level to a gate netlist
# =============================================================================

set top      $::env(DESIGN_NAME)
set out_dir  $::env(STAGE_DIR)

set_thread_count $::env(SYNTH_THREADS)

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

# LVT is read first, as it sets the units. The barred list keeps flops and
# clock gates in LVT.
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
set_dont_use $::env(DONT_USE_CELLS)

# -----------------------------------------------------------------------------
# Design and settings
# -----------------------------------------------------------------------------

set boxes {}
foreach box $::env(BLACKBOXES) {
  lappend boxes -blackbox $box
}
read_rtl -top $top {*}$boxes {*}$::env(RTL_FILES)

# Modules kept whole, so that layout can place their logic as one
if {[info exists ::env(KEEP_MODULES)] && $::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy {*}$::env(KEEP_MODULES)
}

# Registers pair one to one with the RTL, for the sign-off RTL check and the
# equivalence proof of the scan netlist.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Constraints may source the sign-off helpers, which the SDC interpreter of
# synthesis reads only from a folder named here.
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A level may build for more setup uncertainty than layout is held to, which
# leaves margin for what placement finds beyond the estimate. This replaces
# the constraints' own setup uncertainty on every clock, in synthesis alone.
if {[info exists ::env(SYNTH_SETUP_UNCERTAINTY)]} {
  set_clock_uncertainty -setup $::env(SYNTH_SETUP_UNCERTAINTY) [all_clocks]
}

# -----------------------------------------------------------------------------
# Build
# -----------------------------------------------------------------------------

synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/synth_stages

report_results              > $out_dir/synth_results.rpt
report_cell_usage           > $out_dir/synth_cells.rpt
report_estimate             > $out_dir/synth_estimate.rpt
report_checks -path_count 5 > $out_dir/synth_timing.rpt

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set cell_count 0
set cell_area  0.0
foreach cell [get_cells *] {
  incr cell_count
  set cell_area [expr {$cell_area + [get_property $cell area]}]
}
set figures [open $out_dir/synth_area.txt w]
puts $figures "cells $cell_count"
puts $figures "area  [format %.3f $cell_area]"
close $figures

write_netlist $out_dir/synth.v
