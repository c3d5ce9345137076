# =============================================================================
# eco_final.tcl
# Final views of the routed ECO top from its DEF
# =============================================================================

set ::clock_tree_built 1
source [file join [file dirname [info script]] checks.tcl]
source [file join [file dirname [info script]] figures.tcl]

# -----------------------------------------------------------------------------
# Libraries and layout
# -----------------------------------------------------------------------------

set corners [split $::env(CORNERS) ,]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(LIB_FILES_$corner) {
    read_liberty -corner $corner $lib
  }
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

# A design read from DEF builds its timing graph at the first timing command,
# which would put the libraries' link warnings into the setup report. A query
# ahead of the constraints builds it here, and its warnings go to the log.
report_worst_slack -max

read_constraints $::env(SDC_FILE)
source $::env(SET_RC_TCL)
set_propagated_clock [all_clocks]

set stage_dir $::env(STAGE_DIR)
set block     [ord::get_db_block]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# The ECO's DEF is taken as it stands: nothing is placed, filled or routed
# here, so a fault stops the stage rather than being mended.
check_legal_placement $stage_dir/final_legality.rpt
check_supplies
check_grid {VDD VSS}

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    incr unrouted
    if {$unrouted <= 20} {
      puts "FLOW-FAIL: net [$net getName] has no wire"
    }
  }
}
if {$unrouted > 0} {
  stage_fail "$unrouted signal nets are not routed"
}

# Every row is filled from end to end, counted by row piece as in the
# released final stage.
set pieces {}
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend pieces [$box yMin] [list [$box xMin] [$box xMax]]
}
set filled {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set cell [$inst getBBox]
  if {![dict exists $pieces [$cell yMin]]} {
    continue
  }
  foreach piece [dict get $pieces [$cell yMin]] {
    lassign $piece x_min x_max
    if {[$cell xMin] >= $x_min && [$cell xMax] <= $x_max} {
      dict incr filled "[$cell yMin],$x_min" [$cell dx]
      break
    }
  }
}
set gaps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set key "[$box yMin],[$box xMin]"
  if {![dict exists $filled $key] || [dict get $filled $key] != [$box dx]} {
    incr gaps
  }
}
if {$gaps > 0} {
  stage_fail "$gaps rows are not filled"
}

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_db      $::env(OUTPUT_DB)
write_def     $::env(OUTPUT_DEF)
write_verilog -remove_cells [split $::env(NETLIST_SKIP_CELLS) ,] $::env(OUTPUT_NETLIST)

# -----------------------------------------------------------------------------
# Extracted timing
# -----------------------------------------------------------------------------

extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OUTPUT_SPEF)
read_spef  $::env(OUTPUT_SPEF)

check_constraints $stage_dir/final_setup.rpt
write_paths   $stage_dir/final_timing.rpt
write_figures $stage_dir/final_summary.txt
report_design_area
