# =============================================================================
# figures.tcl
# Timing, area and clock figures of a stage
# =============================================================================

# Clock arrival at one pin and corner, midway between early and late, or
# an empty string where the clock does not reach the pin.
proc clock_arrival {pin clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

# Register clock latency at each corner, as the port budgets count it.
proc register_latencies {clock corner} {
  set latency {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set arrival [clock_arrival $pin $clock $corner]
    if {$arrival ne ""} {
      dict set latency [get_full_name $pin] $arrival
    }
  }
  return $latency
}

# Summary lines for the stage log and its summary file.
proc write_figures {file_name} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set lines {}

  # Slack at each corner
  foreach corner $::corners {
    lappend lines [format "%-30s %.1f" setup_wns_${corner}_ps [worst_slack -max -corner $corner]]
    lappend lines [format "%-30s %.1f" setup_tns_${corner}_ps [total_negative_slack -max -corner $corner]]
    lappend lines [format "%-30s %.1f" hold_wns_${corner}_ps [worst_slack -min -corner $corner]]
    lappend lines [format "%-30s %.1f" hold_tns_${corner}_ps [total_negative_slack -min -corner $corner]]
  }

  # Cells by kind
  set count    {cells 0 buffers 0 clock 0 taps 0 fill 0 slvt 0}
  set area     {cells 0.0 fill 0.0}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size   [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isFiller]} {
      dict incr count fill
      dict set area fill [expr {[dict get $area fill] + $size}]
      continue
    }
    dict incr count cells
    dict set area cells [expr {[dict get $area cells] + $size}]
    set name [$master getName]
    if {[$master getType] eq "CORE_WELLTAP"} {
      dict incr count taps
    } elseif {[regexp {^(BUF|INV|HB)} $name]} {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
      if {$output ne "" && [$output getNet] ne "NULL" && [[$output getNet] getSigType] eq "CLOCK"} {
        dict incr count clock
      } else {
        dict incr count buffers
      }
    }
    if {[string match *_SL $name]} {
      dict incr count slvt
    }
  }
  set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
  foreach kind {cells buffers clock taps fill} {
    lappend lines [format "%-30s %d" ${kind}_count [dict get $count $kind]]
  }
  lappend lines [format "%-30s %.1f" cell_area_um2 [dict get $area cells]]
  lappend lines [format "%-30s %.1f" utilization_pct [expr {100.0 * [dict get $area cells] / $core_area}]]
  lappend lines [format "%-30s %.1f" slvt_pct [expr {100.0 * [dict get $count slvt] / [dict get $count cells]}]]

  # Clock arrival at the registers
  if {[llength [all_clocks]] > 0 && [get_property [lindex [all_clocks] 0] is_propagated]} {
    set clock [get_name [lindex [all_clocks] 0]]
    foreach corner $::corners {
      set latency [dict values [register_latencies $clock $corner]]
      if {[llength $latency] == 0} {
        continue
      }
      set mean [expr {[tcl::mathop::+ {*}$latency] / [llength $latency]}]
      set low  [tcl::mathfunc::min {*}$latency]
      set high [tcl::mathfunc::max {*}$latency]
      lappend lines [format "%-30s %.1f" latency_mean_${corner}_ps $mean]
      lappend lines [format "%-30s %.1f" latency_spread_${corner}_ps [expr {$high - $low}]]
      lappend lines [format "%-30s %.1f" latency_off_mean_${corner}_ps [expr {max($high - $mean, $mean - $low)}]]
    }
  }

  set handle [open $file_name w]
  foreach line $lines {
    puts $line
    puts $handle $line
  }
  close $handle
}

# Worst paths at each corner: setup, then hold.
proc write_paths {file_name} {
  set handle [open $file_name w]
  close $handle
  foreach corner $::corners {
    report_checks -path_delay max -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 >> $file_name
    report_checks -path_delay min -corner $corner -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap input_pins fanout} -digits 1 >> $file_name
  }
  report_clock_skew -digits 1 >> $file_name
  report_clock_latency -digits 1 >> $file_name
}
