# =============================================================================
# power_breakdown.tcl
# Flat power of the top by part, class and flavour
# =============================================================================

set script_dir [file dirname [file normalize [info script]]]
source [file join $script_dir .. flow checks.tcl]

proc power_fail {message} {
  puts "POWER-FAIL: $message"
  exit 1
}

# setting NAME DEFAULT: a value from the environment, or its default
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    power_fail "$name is not set"
  }
  return $default
}

# -----------------------------------------------------------------------------
# Inputs
# -----------------------------------------------------------------------------

foreach name {TOP_NETLIST TILE_NETLIST TOP_SPEF TILE_SPEF SDC_FILE ACTIVITY_FILE} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    power_fail "$name $path is missing or empty"
  }
}
set libraries [setting LIB_FILES]
foreach path $libraries {
  if {![file isfile $path]} {
    power_fail "library $path is missing"
  }
}

set results_file    [setting RESULTS_FILE]
set report_file     [setting REPORT_FILE]
set activity_scope  [setting ACTIVITY_SCOPE jdd_top_tb/dut]
set least_annotated [setting LEAST_ANNOTATED_PCT 95]

# -----------------------------------------------------------------------------
# Design
# -----------------------------------------------------------------------------

foreach path $libraries {
  read_liberty $path
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(TILE_NETLIST)
link_design [setting TOP_MODULE jdd_top]

set tile_module  [setting TILE_MODULE jdd_tile]
set tile_pattern [setting TILE_INSTANCES u_tile_g*]
set tile_count   [setting TILE_COUNT 16]

set tile_names {}
foreach inst [get_cells -quiet $tile_pattern] {
  if {[get_property $inst ref_name] eq $tile_module} {
    lappend tile_names [get_full_name $inst]
  }
}
if {[llength $tile_names] != $tile_count} {
  power_fail "tile pattern $tile_pattern matches [llength $tile_names] instances of $tile_module, not $tile_count"
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach name $tile_names {
  read_spef -path $name $::env(TILE_SPEF)
}

# The port budgets count from the mean clock arrival, which the routed
# netlists give.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Activity
# -----------------------------------------------------------------------------

# The simulator's SAIF names nets, one scope for each module instance, while
# the timer's read_saif takes names of cell pins and so annotates the ports
# alone. Each net's toggle count and high time are therefore given to every
# cell pin on it. The run counts no transition to or from an unknown value,
# and the duty is taken over the time that the net was known.
# plain NAME: the name without its escapes
proc plain {name} {
  return [string map {\\ {}} $name]
}

# Counts of every net under the scope, by its path below the scope
set scope_path [split $activity_scope /]
set handle [open $::env(ACTIVITY_FILE) r]
set stack {}
set in_net 0
set duration 0
set timescale 0
set saif_nets {}
while {[gets $handle line] >= 0} {
  set line [string trim $line]
  if {[regexp {^\(DURATION\s+(\d+)\)} $line -> duration]} {
    continue
  }
  if {[regexp {^\(TIMESCALE\s+(\d+)\s*(\w+)\)} $line -> number unit]} {
    set scale [dict get {s 1 ms 1e-3 us 1e-6 ns 1e-9 ps 1e-12 fs 1e-15} $unit]
    set timescale [expr {$number * $scale}]
    continue
  }
  if {[regexp {^\(INSTANCE\s+(\S+)} $line -> name]} {
    lappend stack [plain $name]
    continue
  }
  if {$line eq "(NET"} {
    set in_net 1
    continue
  }
  if {$line eq ")"} {
    if {$in_net} {
      set in_net 0
    } else {
      set stack [lrange $stack 0 end-1]
    }
    continue
  }
  if {!$in_net || [lrange $stack 0 [llength $scope_path]-1] ne $scope_path} {
    continue
  }
  if {![regexp {^\((\S+)\s+(.*)\)$} $line -> name fields]} {
    continue
  }
  set states {T0 0 T1 0 TC 0}
  foreach {-> key value} [regexp -all -inline {\((T0|T1|TX|TC)\s+(\d+)\)} $fields] {
    dict set states $key $value
  }
  set path [join [concat [lrange $stack [llength $scope_path] end] [list [plain $name]]] /]
  dict set saif_nets $path [list [dict get $states TC] [dict get $states T0] [dict get $states T1]]
}
close $handle
if {$duration == 0 || $timescale == 0 || [dict size $saif_nets] == 0} {
  power_fail "$::env(ACTIVITY_FILE) has no duration, time scale or nets under $activity_scope"
}
set seconds [expr {double($duration) * $timescale}]
set time_unit [sta::time_ui_sta 1.0]
puts [format "Activity: %d nets over %.3f us under %s" [dict size $saif_nets] [expr {$seconds * 1e6}] $activity_scope]

set matched 0
foreach net [get_nets -hierarchical *] {
  set name [plain [get_full_name $net]]
  if {![dict exists $saif_nets $name]} {
    continue
  }
  lassign [dict get $saif_nets $name] toggles low high
  set pins [get_pins -quiet -of_objects $net -filter "is_hierarchical==0"]
  if {[llength $pins] == 0} {
    continue
  }
  set known [expr {$low + $high}]
  set duty [expr {$known > 0 ? double($high) / $known : 0.5}]
  set density [expr {$toggles / $seconds * $time_unit}]
  set_power_activity -pins $pins -density $density -duty $duty
  incr matched
}
foreach port [all_inputs -no_clocks] {
  set name [plain [get_full_name $port]]
  if {[dict exists $saif_nets $name]} {
    lassign [dict get $saif_nets $name] toggles low high
    set known [expr {$low + $high}]
    set_power_activity -input_ports $port -density [expr {$toggles / $seconds * $time_unit}] \
      -duty [expr {$known > 0 ? double($high) / $known : 0.5}]
  }
}

set leaves [get_cells -hierarchical -filter "is_hierarchical==0" *]

# A wrong scope or a renamed netlist leaves the timer's defaults in place,
# which look plausible, so the share of pins set from the file is held to
# a floor.
set origins {}
set counted 0
foreach inst $leaves {
  if {[get_property $inst liberty_cell] eq ""} {
    power_fail "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty cell"
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin net] eq ""} {
      continue
    }
    dict incr origins [lindex [get_property $pin activity] 2]
    incr counted
  }
}
set annotated [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]
set annotated_pct [expr {$counted ? 100.0 * $annotated / $counted : 0.0}]
puts [format "Activity: %d nets matched, %d of %d connected pins set (%.2f%%), origins %s" \
  $matched $annotated $counted $annotated_pct $origins]
if {$annotated_pct < $least_annotated} {
  power_fail [format "the activity file sets %.2f%% of the pins, under %s%%; check ACTIVITY_SCOPE %s" \
    $annotated_pct $least_annotated $activity_scope]
}

# -----------------------------------------------------------------------------
# Pass-through
# -----------------------------------------------------------------------------

# The unit is its own cells (u_pass_through.*) and every cell on the bus
# between the ports and the two stages: port buffers, the crossing inverters
# and the fixed repeater chains, which the layout adds at the top. The gated
# branches below its two clock gates belong to it too.
set pass_prefix [setting PASS_PREFIX u_pass_through.]
set pass_cells [get_cells -quiet "$pass_prefix*"]
if {[llength $pass_cells] == 0} {
  power_fail "no cell is named $pass_prefix*"
}
set stage_pins {}
foreach inst $pass_cells {
  foreach pin [get_pins -quiet -of_objects $inst -filter "direction==input"] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    set port [get_property [get_property $pin liberty_port] name]
    if {$port in {D ENA}} {
      lappend stage_pins $pin
    }
  }
}
set pass_outputs [get_ports -quiet [setting PASS_OUTPUT_PORTS pass_out_*]]
if {[llength $stage_pins] == 0 || [llength $pass_outputs] == 0} {
  power_fail "the pass-through has [llength $stage_pins] stage inputs and [llength $pass_outputs] output ports"
}

# walk OBJECTS DIRECTION: cells reached from the pins or ports over wires
# and cells without state, with the registers and clock gates where a walk
# ends. Backward walks follow drivers, forward walks follow loads.
proc walk {objects direction} {
  set found {}
  set queue $objects
  for {set index 0} {$index < [llength $queue]} {incr index} {
    set net [get_nets -quiet -of_objects [lindex $queue $index]]
    if {$net eq ""} {
      continue
    }
    set side [expr {$direction eq "back" ? "output" : "input"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==$side"] {
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $found $name]} {
        continue
      }
      dict set found $name 1
      if {![get_property $inst is_sequential]} {
        set next [expr {$direction eq "back" ? "input" : "output"}]
        lappend queue {*}[get_pins -quiet -of_objects $inst -filter "direction==$next"]
      }
    }
  }
  return [dict keys $found]
}

set pass_set {}
foreach inst $pass_cells {
  dict set pass_set [get_full_name $inst] 1
}
foreach name [walk [concat $stage_pins $pass_outputs] back] {
  dict set pass_set $name 1
}
set gate_outputs [get_pins -quiet -filter "direction==output" -of_objects \
                    [get_cells -quiet -filter "is_clock_gate==1" "$pass_prefix*"]]
if {[llength $gate_outputs] == 0} {
  power_fail "the pass-through has no clock gate named $pass_prefix*"
}
foreach name [walk $gate_outputs forward] {
  dict set pass_set $name 1
}
puts "Pass-through: [llength $pass_cells] cells named $pass_prefix*, [dict size $pass_set] with its wires and gated branches"

# -----------------------------------------------------------------------------
# Power by cell
# -----------------------------------------------------------------------------

# The groups of the timer's own report, kept for the cross-check below
report_power -digits 6 > $report_file
set groups {}
set handle [open $report_file r]
foreach line [split [read $handle] \n] {
  if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line \
         -> group internal switching leakage total]} {
    dict set groups $group [list $internal $switching $leakage $total]
  }
}
close $handle
foreach group {Sequential Combinational Clock Macro Total} {
  if {![dict exists $groups $group]} {
    power_fail "report_power gave no $group line, see $report_file"
  }
}

# part_of NAME: tile, sram, pass or top
proc part_of {inst name} {
  set owner [lindex [split $name /] 0]
  if {$owner ne $name && $owner in $::tile_names} {
    return tile
  }
  if {[get_property $inst is_memory]} {
    return sram
  }
  if {[dict exists $::pass_set $name]} {
    return pass
  }
  return top
}

# class_of INST: as the timer groups it, so that the sums can be checked.
# A cell is in the clock network when every output carries a clock.
proc class_of {inst} {
  if {[get_property $inst is_memory] || [get_property $inst is_macro]} {
    return macro
  }
  set outputs [get_pins -quiet -of_objects $inst -filter "direction==output"]
  set clocked 0
  foreach pin $outputs {
    if {[llength [get_property $pin clocks]] > 0} {
      incr clocked
    }
  }
  if {[llength $outputs] > 0 && $clocked == [llength $outputs]} {
    return clock
  }
  if {[get_property $inst is_sequential]} {
    return register
  }
  return combinational
}

proc flavour_of {cell} {
  foreach {suffix flavour} {_SL SLVT _L LVT _R RVT} {
    if {[string match "*$suffix" $cell]} {
      return $flavour
    }
  }
  return none
}

set scene [sta::cmd_scene]
set sums {}
set tile_totals {}
foreach inst $leaves {
  set name    [get_full_name $inst]
  set cell    [get_property $inst ref_name]
  set part    [part_of $inst $name]
  set class   [class_of $inst]
  set flavour [flavour_of $cell]
  lassign [sta::instance_power $inst $scene] internal switching leakage total
  set key [list $part $class $flavour]
  if {![dict exists $sums $key]} {
    dict set sums $key {0 0.0 0.0 0.0}
  }
  lassign [dict get $sums $key] count sum_internal sum_switching sum_leakage
  dict set sums $key [list [incr count] [expr {$sum_internal + $internal}] \
                       [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
  if {$part eq "tile"} {
    set owner [lindex [split $name /] 0]
    set before [expr {[dict exists $tile_totals $owner] ? [dict get $tile_totals $owner] : 0.0}]
    dict set tile_totals $owner [expr {$before + $total}]
  }
}

# -----------------------------------------------------------------------------
# Cross-check and results
# -----------------------------------------------------------------------------

# Each class summed over the parts must give the timer's group.
set class_groups {clock Clock register Sequential combinational Combinational macro Macro}
set class_sums {}
set grand 0.0
dict for {key values} $sums {
  lassign $key part class flavour
  lassign $values count internal switching leakage
  set total [expr {$internal + $switching + $leakage}]
  dict set class_sums $class [expr {([dict exists $class_sums $class] ? [dict get $class_sums $class] : 0.0) + $total}]
  set grand [expr {$grand + $total}]
}
foreach {class group} [concat $class_groups Total Total] {
  set reported [lindex [dict get $groups $group] 3]
  set summed [expr {$class eq "Total" ? $grand : ([dict exists $class_sums $class] ? [dict get $class_sums $class] : 0.0)}]
  puts [format "Check %-13s summed %.6e W, report_power %.6e W" $class $summed $reported]
  if {abs($summed - $reported) > 1e-5 * max(abs($reported), 1e-6)} {
    power_fail [format "%s cells sum to %.6e W, report_power gives %.6e W" $class $summed $reported]
  }
}

set results [open $results_file w]
puts $results "# power_breakdown: watts, TT, activity [file tail $::env(ACTIVITY_FILE)]"
puts $results "activity\t$annotated\t$counted"
foreach group {Sequential Combinational Clock Macro Total} {
  puts $results "group\t$group\t[join [dict get $groups $group] \t]"
}
foreach key [lsort [dict keys $sums]] {
  puts $results "cells\t[join $key \t]\t[join [dict get $sums $key] \t]"
}
foreach name [lsort $tile_names] {
  puts $results "tile\t$name\t[dict get $tile_totals $name]"
}
close $results
puts "Results in $results_file"

# -----------------------------------------------------------------------------
# Further reports
# -----------------------------------------------------------------------------

# POWER_EXTRA_SCRIPT, when set, runs last in this session, with the activity
# and the names above in place (scripts/load_share_power.tcl).
set extra_script [setting POWER_EXTRA_SCRIPT none]
if {$extra_script ne "none"} {
  source $extra_script
}
