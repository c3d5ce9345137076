# =============================================================================
# load_share_power.tcl
# Power of the top's register groups for clock gating
# =============================================================================

# Sourced at the end of scripts/power_breakdown.tcl, in its session, so the
# activity, $leaves, $scene and its procs are in place.

set group_file   [setting GROUP_RESULTS_FILE]
set gate_report  [setting GROUP_GATE_REPORT]
set sample_tile  [setting GROUP_TILE u_tile_g0_l0]

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

# Flops by group and the count that the RTL gives each
set expected {
  broadcast_g0 96   broadcast_g1 96   broadcast_g2 96   broadcast_g3 96
  held_word 256
  result_data_q0 128 result_data_q1 128 result_data_q2 128 result_data_q3 128
  entry_0 120       entry_1 120       entry_2 120       entry_3 120
  rgb_data 120
  taken_data 48
  fill 51
  returned_g0 88    returned_g1 88    returned_g2 88    returned_g3 88
  stage_6 128       stage_7 212       stage_8 340       stage_9 212
  tile_window 288   tile_pipeline 456 tile_pieces 1152
  staging_0 32      staging_1 32      staging_2 32      staging_3 32
  staging_4 32      staging_5 32      staging_6 32      staging_7 32
  control 49
  tile_count 16
  response 33
  command 45
}

# group_of NAME: the group of a top flop by its plain name, or "" for none.
# result_data holds four copies of 128 bits, so its quarter is taken within
# each copy.
proc group_of {name} {
  if {[regexp {^u_window_shuffle\.broadcast\[(\d+)\]} $name -> bit]} {
    return "broadcast_g[expr {$bit / 96}]"
  }
  if {[regexp {^u_window_shuffle\.held_word\[} $name]} {
    return held_word
  }
  if {[regexp {^u_requantizer\.result_data\[(\d+)\]} $name -> bit]} {
    return "result_data_q[expr {$bit % 128 / 32}]"
  }
  if {[regexp {^u_output_streamer\.entry\[(\d+)\]} $name -> bit]} {
    return "entry_[expr {$bit / 120}]"
  }
  if {[regexp {^u_output_streamer\.rgb_data\[} $name]} {
    return rgb_data
  }
  if {[regexp {^u_input_packer\.taken_data\[} $name]} {
    return taken_data
  }
  if {[regexp {^u_input_packer\.(fill_data\[|fill_address\[|fill_bank\[|write_last\$)} $name]} {
    return fill
  }
  if {[regexp {^u_tile_reduction\.returned\[(\d+)\]} $name -> bit]} {
    return "returned_g[expr {$bit / 88}]"
  }
  if {[regexp {^u_tile_reduction\.lane_bias\[} $name]} {
    return stage_6
  }
  if {[regexp {^(u_tile_reduction\.lane_sum|u_requantizer\.lane_scale|u_requantizer\.lane_shift)\[} $name]} {
    return stage_7
  }
  if {[regexp {^u_requantizer\.product_(low|sum|scale|shift)\[} $name]} {
    return stage_8
  }
  if {[regexp {^u_requantizer\.(rounded|rounded_shift)\[} $name]} {
    return stage_9
  }
  if {[regexp {^u_register_file\.staging\[(\d+)\]} $name -> bit]} {
    return "staging_[expr {$bit / 32}]"
  }
  if {[regexp {^u_register_file\.(run_enable_reg\$|(black_(r|gr|gb|b)|weight_address)_reg\[)} $name]} {
    return control
  }
  if {[regexp {^u_register_file\.tile_count\[} $name]} {
    return tile_count
  }
  if {[regexp {^u_register_file\.(crossing_read_data\[|crossing_error\$)} $name]} {
    return response
  }
  if {[regexp {^u_register_file\.(command_write\$|command_address\[|command_data\[)} $name]} {
    return command
  }
  return ""
}

# tile_group_of NAME: the same for a flop of the sample tile, named within it
proc tile_group_of {name} {
  if {[regexp {^window\[} $name]} {
    return tile_window
  }
  if {[regexp {^(slot\[|tree\[\d+\]\.held\[|partial_sum\[)} $name]} {
    return tile_pipeline
  }
  if {[regexp {^weight_piece\[\d+\]\.value\[} $name]} {
    return tile_pieces
  }
  return ""
}

# -----------------------------------------------------------------------------
# Clock nets
# -----------------------------------------------------------------------------

# A clock net's switching power is that of its driving cell, which drives
# that net alone. Each of its sinks takes an equal part.
set clock_nets {}

proc clock_net_share {net} {
  set name [get_full_name $net]
  if {[dict exists $::clock_nets $name]} {
    return [dict get $::clock_nets $name]
  }
  set drivers [get_pins -quiet -of_objects $net -filter "is_hierarchical==0 && direction==output"]
  set sinks [get_pins -quiet -of_objects $net -filter "is_hierarchical==0 && direction==input"]
  if {[llength $drivers] != 1 || [llength $sinks] == 0} {
    power_fail "clock net $name has [llength $drivers] drivers and [llength $sinks] sinks"
  }
  set driver [get_cells -of_objects $drivers]
  set outputs [get_pins -quiet -of_objects $driver -filter "direction==output"]
  if {[llength $outputs] != 1} {
    power_fail "clock net $name is driven by [get_full_name $driver], which has [llength $outputs] outputs"
  }
  set switching [lindex [sta::instance_power $driver $::scene] 1]
  set share [expr {$switching / [llength $sinks]}]
  dict set ::clock_nets $name $share
  return $share
}

# -----------------------------------------------------------------------------
# Flops
# -----------------------------------------------------------------------------

# sums: name -> {flops internal switching leakage clock_wire}
set sums {}
foreach name [concat [dict keys $expected] top_flops] {
  dict set sums $name {0 0.0 0.0 0.0 0.0}
}

proc add_to {group values} {
  set sum {}
  foreach old [dict get $::sums $group] new $values {
    lappend sum [expr {$old + $new}]
  }
  dict set ::sums $group $sum
}

set tile_prefix "$sample_tile/"
set tile_clock {0 0.0 0.0 0.0}
foreach inst $leaves {
  set name [plain [get_full_name $inst]]
  set in_tile [string match "$tile_prefix*" $name]
  if {!$in_tile && [string first / $name] >= 0} {
    continue
  }
  if {$in_tile && [class_of $inst] eq "clock"} {
    lassign [sta::instance_power $inst $scene] internal switching leakage
    lassign $tile_clock count sum_internal sum_switching sum_leakage
    set tile_clock [list [incr count] [expr {$sum_internal + $internal}] \
                      [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
    continue
  }
  if {![get_property $inst is_sequential] || [get_property $inst is_clock_gate] || [get_property $inst is_memory]} {
    continue
  }
  if {$in_tile} {
    set group [tile_group_of [string range $name [string length $tile_prefix] end]]
    if {$group eq ""} {
      power_fail "$name is in no group of $sample_tile"
    }
  } else {
    set group [group_of $name]
  }
  set clock_pins [get_pins -quiet -of_objects $inst -filter "is_register_clock==1"]
  if {[llength $clock_pins] != 1} {
    power_fail "$name has [llength $clock_pins] clock pins"
  }
  set wire [clock_net_share [get_nets -of_objects $clock_pins]]
  lassign [sta::instance_power $inst $scene] internal switching leakage
  set values [list 1 $internal $switching $leakage $wire]
  if {!$in_tile} {
    add_to top_flops $values
  }
  if {$group ne ""} {
    add_to $group $values
  }
}

dict for {group count} $expected {
  set found [lindex [dict get $sums $group] 0]
  if {$found != $count} {
    power_fail "group $group matches $found flops, $count expected"
  }
}
puts [format "Groups: %d, top flops %d, clock nets %d, %d clock cells in %s" \
  [dict size $expected] [lindex [dict get $sums top_flops] 0] [dict size $clock_nets] \
  [lindex $tile_clock 0] $sample_tile]

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The timer's report of every clock gate of the top and of the sample tile
set gates {}
set gate_cells {}
foreach inst [get_cells -hierarchical -filter "is_clock_gate==1" *] {
  set name [plain [get_full_name $inst]]
  if {[string first / $name] < 0 || [string match "$tile_prefix*" $name]} {
    lappend gates $inst
    dict set gate_cells $name [get_property $inst ref_name]
  }
}
if {[llength $gates] == 0} {
  power_fail "no clock gate in the top or in $sample_tile"
}
report_power -instances $gates -digits 6 > $gate_report

set gate_lines {}
set handle [open $gate_report r]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> internal switching leakage total name]
      && [string is double -strict $internal]} {
    set name [plain $name]
    if {![dict exists $gate_cells $name]} {
      power_fail "the gate report names $name, which is no clock gate of the list"
    }
    lappend gate_lines [join [list gate $name [dict get $gate_cells $name] $internal $switching $leakage] \t]
  }
}
close $handle
if {[llength $gate_lines] != [llength $gates]} {
  power_fail "the gate report has [llength $gate_lines] lines for [llength $gates] clock gates, see $gate_report"
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set handle [open $group_file w]
puts $handle "# load_share_power: watts, TT, activity [file tail $::env(ACTIVITY_FILE)]"
dict for {group values} $sums {
  puts $handle [join [concat group $group $values] \t]
}
puts $handle [join [concat clock tile_clock_network $tile_clock] \t]
foreach line $gate_lines {
  puts $handle $line
}
close $handle
puts "Group results in $group_file"

# -----------------------------------------------------------------------------
# Gated branches
# -----------------------------------------------------------------------------

# GROUP_BRANCH_FILE, when set, takes each clock gate of the top with the
# clock cells between it and its sinks, and the groups of the flops that it
# clocks. The flops' clock wire share is given too, because it is part of
# the branch's switching power and is already counted with the groups. The
# toggle rates of the gate's clock input and output give the share of
# edges on which it opened.
set branch_file [setting GROUP_BRANCH_FILE none]
if {$branch_file ne "none"} {
  set branch_lines {}
  foreach gate $gates {
    set gate_name [plain [get_full_name $gate]]
    if {[string first / $gate_name] >= 0} {
      continue
    }

    # Toggle rates
    set rates {}
    foreach pin [get_pins -quiet -of_objects $gate] {
      dict set rates [get_property [get_property $pin liberty_port] name] \
        [lindex [get_property $pin activity] 0]
    }
    if {![dict exists $rates CLK] || ![dict exists $rates GCLK]} {
      power_fail "clock gate $gate_name has no CLK or GCLK pin"
    }

    set branch [list $gate]
    set flops 0
    set memories 0
    set wire 0.0
    set branch_groups {}
    set queue [get_pins -quiet -of_objects $gate -filter "direction==output"]
    for {set index 0} {$index < [llength $queue]} {incr index} {
      set net [get_nets -quiet -of_objects [lindex $queue $index]]
      if {$net eq ""} {
        continue
      }
      foreach pin [get_pins -quiet -of_objects $net -filter "is_hierarchical==0 && direction==input"] {
        set inst [get_cells -of_objects $pin]
        set name [plain [get_full_name $inst]]
        if {[get_property $inst is_memory]} {
          incr memories
        } elseif {[get_property $inst is_clock_gate]} {
          power_fail "clock gate $gate_name drives clock gate $name"
        } elseif {[get_property $inst is_sequential]} {
          if {![get_property $pin is_register_clock]} {
            power_fail "$gate_name drives $name on a pin that is not its clock"
          }
          set group [group_of $name]
          dict incr branch_groups [expr {$group eq "" ? "none" : $group}]
          set wire [expr {$wire + [clock_net_share $net]}]
          incr flops
        } else {
          lappend branch $inst
          lappend queue {*}[get_pins -quiet -of_objects $inst -filter "direction==output"]
        }
      }
    }

    set branch_power {0.0 0.0 0.0}
    foreach inst $branch {
      set branch_power [lmap sum $branch_power value [lrange [sta::instance_power $inst $scene] 0 2] \
                          {expr {$sum + $value}}]
    }
    set group_counts [lmap {group count} $branch_groups {string cat $group : $count}]
    lappend branch_lines [join [concat branch $gate_name [get_property $gate ref_name] \
      [expr {[llength $group_counts] ? [join $group_counts ,] : "none"}] \
      $flops $memories [expr {[llength $branch] - 1}] $branch_power $wire \
      [dict get $rates CLK] [dict get $rates GCLK]] \t]
  }

  set handle [open $branch_file w]
  puts $handle "# load_share_power branches: watts, TT, activity [file tail $::env(ACTIVITY_FILE)]"
  puts $handle "# gate cell groups flops memories buffers internal switching leakage flop_wire clock_rate gated_rate"
  foreach line $branch_lines {
    puts $handle $line
  }
  close $handle
  puts "Branches: [llength $branch_lines] clock gates of the top in $branch_file"
}
