# =============================================================================
# groute.tcl
# Global routing and repair on routed estimates
# =============================================================================

# Port budgets count from the built tree from here on.
set ::clock_tree_built 1
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
set_propagated_clock [all_clocks]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)
set_global_routing_layer_adjustment $::env(SIGNAL_LAYERS) $::env(LAYER_ADJUSTMENT)

# -----------------------------------------------------------------------------
# Global routing
# -----------------------------------------------------------------------------

# Edges over the adjusted capacity, from the router's closing message.
proc route_overflow {commands} {
  with_output_to_variable messages {
    uplevel 1 $commands
  }
  puts $messages
  if {[regexp {([0-9]+) gcell edges exceed the adjusted capacity by ([0-9]+) tracks} $messages -> edges tracks]} {
    return [list $edges $tracks]
  }
  return {0 0}
}

lassign [route_overflow {
  global_route \
    -congestion_report_file $stage_dir/groute_congestion.rpt \
    -verbose
}] edges tracks
puts "Global route overflow: $tracks tracks on $edges edges"

estimate_parasitics -global_routing
write_figures $stage_dir/groute_routed.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

global_route -start_incremental
repair_design

set setup_options {}
if {[info exists ::env(SETUP_REPAIR_OPTIONS)]} {
  set setup_options $::env(SETUP_REPAIR_OPTIONS)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_options

# SLVT cells on paths with ample slack go back to LVT, and setup repair
# then mends the few paths that this leaves under the margin.
if {[info exists ::env(SLVT_RECOVERY_SLACK)]} {
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_75t_SL $name] || [$inst isDoNotTouch]} {
      continue
    }
    set slower [[ord::get_db] findMaster "[string range $name 0 end-2]L"]
    if {$slower eq "NULL"} {
      continue
    }
    set slack inf
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
        set slack $pin_slack
      }
    }
    if {$slack > $::env(SLVT_RECOVERY_SLACK)} {
      replace_cell [get_cells [$inst getName]] [$slower getName]
      incr swapped
    }
  }
  puts "SLVT cells swapped to LVT: $swapped"
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_options
}

# Setup repair can hang a gate straight on an input port while it buffers
# the port's other loads. Such a port gets a buffer beside its pin again,
# which takes every load of the port.
if {[info exists ::env(PORT_BUFFER_REPAIR)]} {
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {![$master isSequential] && ![regexp {^BUF} [$master getName]]} {
        set bare 1
      }
    }
    if {!$bare} {
      continue
    }
    set box [$bterm getBBox]
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer \
      -net         [$net getName] \
      -buffer_cell $::env(PORT_BUFFER_REPAIR) \
      -buffer_name ${name}_port_buffer \
      -net_name    ${name}_buffered \
      -location    [list [expr {double([$box xCenter]) / $units}] [expr {double([$box yCenter]) / $units}]]
    puts "Port buffer restored: [$bterm getName]"
  }
}

# Hold repair otherwise takes setup slack down to zero. Where a stage sets
# HOLD_SETUP_MARGIN it keeps that much, so that hold buffers stay off the
# paths that bind setup.
set hold_setup_margin 0
if {[info exists ::env(HOLD_SETUP_MARGIN)]} {
  set hold_setup_margin $::env(HOLD_SETUP_MARGIN)
}
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN) -setup_margin $hold_setup_margin

# Setup repair can hang the scan enable's pins on a far buffer. The timer
# gives a net under case analysis no slew, so the enable is freed while the
# electrical repair runs once more. At the top this pass rebuffers
# thousands of nets that setup repair has sized, so it is left out there.
if {$::env(FREE_ENABLE_REPAIR)} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE_PORT)]
  repair_design -case_ports
  set_case_analysis 0 [get_ports $::env(SCAN_ENABLE_PORT)]
}
detailed_placement
lassign [route_overflow {global_route -end_incremental}] edges tracks
puts "Global route overflow after repair: $tracks tracks on $edges edges"
if {$edges > $::env(OVERFLOW_ALLOWED)} {
  stage_fail "global routing leaves $tracks tracks of overflow on $edges edges"
}

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

check_legal_placement $stage_dir/groute_legality.rpt
check_supplies
estimate_parasitics -global_routing
check_constraints $stage_dir/groute_setup.rpt
write_paths   $stage_dir/groute_timing.rpt
write_figures $stage_dir/groute_summary.txt
report_design_area

write_db  $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
