# =============================================================================
# eco_paths.tcl
# Slack of the ECO's new paths and the quad_ready arc
# =============================================================================

proc paths_fail {message} {
  puts "PATHS-FAIL: $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    paths_fail "$name is not set"
  }
  return $::env($name)
}

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC_FILE} {
  if {![file isfile [setting $name]]} {
    paths_fail "$name [setting $name] is missing"
  }
}
foreach path [setting LIB_FILES] {
  read_liberty $path
}
read_verilog [setting TOP_NETLIST]
read_verilog [setting TILE_NETLIST]
link_design jdd_top

read_spef [setting TOP_SPEF]
foreach inst [get_cells -quiet u_tile_g*] {
  read_spef -path [get_full_name $inst] [setting TILE_SPEF]
}
set ::clock_tree_built 1
read_sdc [setting SDC_FILE]
set_propagated_clock [all_clocks]

set results [open [setting RESULTS_FILE] w]
set paths   [open [setting PATHS_FILE] w]
set label   "[setting TIMING_MODE] [setting TIMING_CORNER]"

# -----------------------------------------------------------------------------
# Worst path of each kind
# -----------------------------------------------------------------------------

# report NAME ARGUMENTS: worst setup and hold slack of the paths selected
proc report {name arguments} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      paths_fail "$name has no $check path"
    }
    set worst [lindex $ends 0]
    set line [format "PATH %-22s %s %-5s %8.1f ps  %s -> %s" $name $::label $check \
                [get_property $worst slack] \
                [get_full_name [get_property $worst startpoint]] \
                [get_full_name [get_property $worst endpoint]]]
    puts $line
    puts $::results $line
    with_output_to_variable text {
      report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -fields {slew cap} -digits 1
    }
    puts $::paths "$name, $check\n$text"
  }
}

# The released top has no new cell, and only the port arc is reported there.
set new_pins [get_pins -quiet -of_objects [get_cells -quiet eco_*] -filter "direction == output"]
if {[llength $new_pins] > 0} {
  report new_to_quad_ready [list -through $new_pins -to [get_pins {u_input_packer.quad_ready*/D}]]
  report new_to_fill_write [list -through $new_pins -to [get_pins {u_input_packer.fill_write*/D}]]
  report new_to_sequencer  [list -through $new_pins -to [get_pins {u_layer_sequencer.state_of*/D u_layer_sequencer.fill_select*/D}]]
}
report quad_ready_output [list -to [get_ports quad_ready]]

close $results
close $paths
