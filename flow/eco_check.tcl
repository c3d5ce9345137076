# =============================================================================
# eco_check.tcl
# Spacing check around the ECO's changed nets
# =============================================================================

source [file join [file dirname [info script]] checks.tcl]

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(MACRO_LEF)] {
  read_lef $lef
}
read_def $::env(INPUT_DEF)

set block [ord::get_db_block]
if {[$block getGCellGrid] eq "NULL"} {
  stage_fail "$::env(INPUT_DEF) has no GCell grid"
}
set margin [expr {int($::env(CHECK_MARGIN_UM) * [$block getDbUnitsPerMicron])}]

# Boxes around each changed net's wiring
set names [split [string trim [read [open $::env(CHECK_NETS)]]] \n]
set report [open $::env(CHECK_REPORT) w]
set checked 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    stage_fail "net $name is not in $::env(INPUT_DEF)"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set box [$wire getBBox]
  set area [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                 [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  set part $::env(CHECK_REPORT).part
  file delete $part
  drt::check_drc -box $area -output_file $part -marker_name eco_check
  if {![file exists $part]} {
    stage_fail "check of $name wrote no report"
  }
  set input [open $part r]
  puts -nonewline $report [read $input]
  close $input
  incr checked
}
close $report
puts "checked $checked nets"
