# =============================================================================
# scan_chain.tcl
# Scan chain order, stitching and tracing
# =============================================================================

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterms {inst} {
  return [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      lappend flops $inst
    }
  }
  return $flops
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------

# Flops of one half of the core in column strips, from one side, up the
# first strip, down the next and so on.
proc strip_order {flops x_min x_max count from_right} {
  set width [expr {double($x_max - $x_min) / $count}]
  set keyed {}
  foreach flop $flops {
    lassign [inst_centre $flop] x y
    set strip [expr {min($count - 1, int(($x - $x_min) / $width))}]
    if {$from_right} {
      set strip [expr {$count - 1 - $strip}]
    }
    lappend keyed [list $strip [expr {$strip % 2 == 0 ? $y : -$y}] $flop]
  }
  set ordered [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  return [lmap entry $ordered {lindex $entry 2}]
}

# The chain runs as a ring of column strips: through the lower half of the
# core away from the scan pins, and back through the upper half. The lower
# half has an odd number of strips and the upper half an even number, so the
# chain crosses between the halves at the far side and ends next to the pins.
proc location_order {flops pin_x strip_width} {
  set block  [ord::get_db_block]
  set units  [[ord::get_db_tech] getDbUnitsPerMicron]
  set core   [$block getCoreArea]
  set from_right [expr {$pin_x > ([$core xMin] + [$core xMax]) / 2}]
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set strips [expr {max(2, int(round(double([$core dx]) / $units / $strip_width / 2)) * 2)}]

  set lower {}
  set upper {}
  foreach flop $flops {
    if {[lindex [inst_centre $flop] 1] < $middle} {
      lappend lower $flop
    } else {
      lappend upper $flop
    }
  }
  return [concat \
    [strip_order $lower [$core xMin] [$core xMax] [expr {$strips - 1}] $from_right] \
    [strip_order $upper [$core xMin] [$core xMax] $strips [expr {!$from_right}]]]
}

# Flops from a start point, each followed by the nearest one not yet taken.
proc nearest_order {flops start} {
  set left    [lmap flop $flops {list $flop {*}[inst_centre $flop]}]
  set ordered {}
  lassign $start x y
  while {[llength $left] > 0} {
    set best      0
    set best_cost inf
    set index     0
    foreach entry $left {
      set cost [expr {abs([lindex $entry 1] - $x) + abs([lindex $entry 2] - $y)}]
      if {$cost < $best_cost} {
        set best      $index
        set best_cost $cost
      }
      incr index
    }
    lassign [lindex $left $best] flop x y
    lappend ordered $flop
    set left [lreplace $left $best $best]
  }
  return $ordered
}

# Flops grouped by the clock net at their clock pins. From the first flop
# of the chain on, the next group is the one with the flop nearest the last
# one taken, and it is walked from there by nearest flops. Returns the new
# order and the number of groups.
proc leaf_order {chain} {
  set groups {}
  foreach flop $chain {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set left    [dict values $groups]
  set ordered {}
  set last    [inst_centre [lindex $chain 0]]
  while {[llength $left] > 0} {
    set best      0
    set best_cost inf
    set index     0
    foreach members $left {
      foreach flop $members {
        lassign [inst_centre $flop] x y
        set cost [expr {abs($x - [lindex $last 0]) + abs($y - [lindex $last 1])}]
        if {$cost < $best_cost} {
          set best      $index
          set best_cost $cost
        }
      }
      incr index
    }
    set members [nearest_order [lindex $left $best] $last]
    lappend ordered {*}$members
    set last [inst_centre [lindex $members end]]
    set left [lreplace $left $best $best]
  }
  return [list $ordered [dict size $groups]]
}

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

# Each flop's scan input takes the output of the flop before it. The first
# takes the head net and the last drives the tail pin.
proc stitch_chain {flops head_net tail_iterm} {
  set block    [ord::get_db_block]
  set previous $head_net
  foreach flop $flops {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous

    set qn [$flop findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_[$flop getName]"]
      $qn connect $previous
    }
  }
  $tail_iterm disconnect
  $tail_iterm connect $previous
}

# Manhattan length between the centres of consecutive flops, in microns.
proc chain_length {flops} {
  set units  [[ord::get_db_tech] getDbUnitsPerMicron]
  set length 0
  set previous {}
  foreach flop $flops {
    set centre [inst_centre $flop]
    if {$previous ne ""} {
      set length [expr {$length + abs([lindex $centre 0] - [lindex $previous 0]) + abs([lindex $centre 1] - [lindex $previous 1])}]
    }
    set previous $centre
  }
  return [expr {double($length) / $units}]
}

# Cells whose only output now drives nothing, such as the tie cells of the
# unstitched scan inputs or buffers left on old links, are removed until
# none is left. Flops and clock gates stay.
proc remove_dangling {patterns} {
  set block   [ord::get_db_block]
  set removed 0
  set found   1
  while {$found} {
    set found 0
    foreach inst [$block getInsts] {
      set master_name [[$inst getMaster] getName]
      if {![llength [lmap pattern $patterns {expr {[string match $pattern $master_name] ? 1 : [continue]}}]]} {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL"} {
        continue
      }
      set net [$output getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        continue
      }
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set found 1
    }
  }
  return $removed
}

# -----------------------------------------------------------------------------
# Tracing
# -----------------------------------------------------------------------------

# The chain is traced back from the scan output through buffers and
# inverters. Returns the flops from the scan input on, the net at the first
# flop's scan input and the pin that the last flop drives towards the port.
# A repair buffer on the way may also drive functional loads, so the
# chain's end is cut at the first net, seen from the port, that has other
# loads.
proc trace_chain {scan_in scan_out limit} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $scan_out] getNet]
  set flops {}
  set tail  NULL
  set head  NULL
  set load  NULL
  for {set steps 0} {$steps < $limit} {incr steps} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$tail eq "NULL" && $load ne "NULL" && [llength $loads] > 1} {
      set tail $load
    }
    set bterms [lmap bterm [$net getBTerms] {$bterm getName}]
    if {$scan_in in $bterms} {
      return [list [lreverse $flops] $head $tail]
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      stage_fail "scan chain broken at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      if {$tail eq "NULL"} {
        set tail $load
      }
      lappend flops $inst
      set net  [[$inst findITerm SI] getNet]
      set head $net
      set load [$inst findITerm SI]
      continue
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
      stage_fail "scan chain passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set load [lindex $inputs 0]
    set net  [$load getNet]
    if {$net eq "NULL"} {
      stage_fail "scan chain open at [$inst getName]"
    }
  }
  stage_fail "scan chain does not reach $scan_in"
}

# Every scan flop is on the chain exactly once.
proc check_chain {scan_in scan_out} {
  set flops [scan_flops]
  lassign [trace_chain $scan_in $scan_out [expr {4 * [llength $flops] + 1000}]] chain head tail
  set seen {}
  foreach flop $chain {
    dict incr seen [$flop getName]
  }
  if {[dict size $seen] != [llength $flops] || [llength $chain] != [llength $flops]} {
    stage_fail "scan chain holds [dict size $seen] of [llength $flops] flops in [llength $chain] stages"
  }
  puts "Scan chain traced: [llength $chain] flops"
  return $chain
}

# -----------------------------------------------------------------------------
# Clocks, synchronizers and chains of a top level
# -----------------------------------------------------------------------------

# The port behind a net, through buffers, inverters and clock gates.
proc source_port {net} {
  for {set steps 0} {$steps < 64} {incr steps} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set gate_clock [$inst findITerm CLK]
    if {[string match ICG* [[$inst getMaster] getName]] && $gate_clock ne "NULL"} {
      set net [$gate_clock getNet]
    } elseif {[llength [input_iterms $inst]] == 1} {
      set net [[lindex [input_iterms $inst] 0] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return [source_port $net]
}

# Each synchronizer's second stage follows its first stage, so that the
# first stage drives nothing but its own second stage, in shift too.
proc follow_synchronizers {flops first_pattern second_pattern} {
  set block  [ord::get_db_block]
  set from   [string map {* {}} $first_pattern]
  set to     [string map {* {}} $second_pattern]
  set second {}
  foreach flop $flops {
    set name [$flop getName]
    if {![string match $first_pattern $name]} {
      continue
    }
    set partner [$block findInst [string map [list $from $to] $name]]
    if {$partner eq "NULL"} {
      stage_fail "synchronizer $name has no second stage"
    }
    dict set second $flop $partner
  }
  set seconds [dict values $second]
  set ordered {}
  foreach flop $flops {
    if {$flop in $seconds} {
      continue
    }
    lappend ordered $flop
    if {[dict exists $second $flop]} {
      lappend ordered [dict get $second $flop]
    }
  }
  return $ordered
}

# Backwards from a scan output through buffers, inverters and flops, to a
# port or to a block's scan output. Returns the flops in chain order, the
# net at the first flop's scan input, the pin where the chain leaves the
# last flop's logic towards the port, and the port or block where the chain
# starts. A repair buffer on the way may also drive functional loads, so
# the chain's end is cut at the first net, seen from the port, that has
# other loads.
proc trace_segment {scan_out limit} {
  set block [ord::get_db_block]
  set net   [[$block findBTerm $scan_out] getNet]
  set flops {}
  set tail  NULL
  set head  NULL
  set load  NULL
  for {set steps 0} {$steps < $limit} {incr steps} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {$tail eq "NULL" && $load ne "NULL" && [llength $loads] > 1} {
      set tail $load
    }
    set bterms [lmap bterm [$net getBTerms] {expr {[$bterm getIoType] eq "INPUT" ? [$bterm getName] : [continue]}}]
    if {[llength $bterms] > 0} {
      if {$tail eq "NULL"} {
        set tail $load
      }
      return [list [lreverse $flops] $head $tail [lindex $bterms 0]]
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      stage_fail "scan chain broken at net [$net getName]"
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      if {$tail eq "NULL"} {
        set tail $load
      }
      return [list [lreverse $flops] $head $tail [$inst getName]]
    }
    if {[[$inst getMaster] findMTerm SI] ne "NULL"} {
      if {$tail eq "NULL"} {
        set tail $load
      }
      lappend flops $inst
      set net  [[$inst findITerm SI] getNet]
      set head $net
      set load [$inst findITerm SI]
      continue
    }
    set inputs [input_iterms $inst]
    if {[llength $inputs] != 1} {
      stage_fail "scan chain passes [$inst getName] ([[$inst getMaster] getName])"
    }
    set load [lindex $inputs 0]
    set net  [$load getNet]
    if {$net eq "NULL"} {
      stage_fail "scan chain open at [$inst getName]"
    }
  }
  stage_fail "scan chain from $scan_out does not end"
}

# Every chain k runs from scan_in[k], through tile k for the first ones, to
# scan_out[k]. Every scan flop is on one chain, no chain holds two clocks,
# and no synchronizer's first stage drives more than its second stage.
proc check_top_chains {chain_count tile_master first_pattern second_pattern} {
  set block [ord::get_db_block]
  set seen  {}
  set limit [expr {4 * [llength [scan_flops]] + 1000}]
  for {set k 0} {$k < $chain_count} {incr k} {
    lassign [trace_segment "scan_out\[$k\]" $limit] flops head tail start
    set clocks [lsort -unique [lmap flop $flops {clock_port $flop}]]
    if {[llength $clocks] > 1} {
      stage_fail "scan chain $k mixes the clocks $clocks"
    }
    if {[llength $flops] > 0 && [string match $first_pattern [[lindex $flops end] getName]]} {
      stage_fail "scan chain $k ends on the synchronizer stage [[lindex $flops end] getName]"
    }
    if {$start ne "scan_in\[$k\]"} {
      set tile [$block findInst $start]
      if {$tile eq "NULL" || [[$tile getMaster] getName] ne $tile_master} {
        stage_fail "scan chain $k starts at $start"
      }
      set tile_in [[$tile findITerm scan_in] getNet]
      if {$tile_in eq "NULL" || [source_port $tile_in] ne "scan_in\[$k\]"} {
        stage_fail "scan chain $k passes $start, which scan_in\[$k\] does not feed"
      }
    }
    foreach flop $flops {
      dict incr seen [$flop getName]
    }
    puts [format "Scan chain %d traced: %d flops on %s from %s" $k [llength $flops] [join $clocks] $start]
  }
  set flop_count [llength [scan_flops]]
  if {[dict size $seen] != $flop_count || [tcl::mathop::+ {*}[dict values $seen]] != $flop_count} {
    stage_fail "scan chains hold [dict size $seen] of $flop_count flops"
  }
  foreach flop [scan_flops] {
    if {![string match $first_pattern [$flop getName]]} {
      continue
    }
    set net   [[$flop findITerm QN] getNet]
    set links [lmap iterm [$net getITerms] {expr {[[$iterm getMTerm] getName] eq "SI" ? [[$iterm getInst] getName] : [continue]}}]
    set links [lmap name $links {expr {[string match $second_pattern $name] ? [continue] : $name}}]
    if {[llength [$net getBTerms]] > 0 || [llength $links] > 0} {
      stage_fail "synchronizer stage [$flop getName] drives the scan chain into [concat [lmap bterm [$net getBTerms] {$bterm getName}] $links]"
    }
  }
  puts "Scan chains traced: $chain_count chains, $flop_count flops"
}

# Largest fanout in the scan enable's tree, down to the flops, clock gates
# and blocks.
proc enable_tree_fanout {net block_master} {
  set enable_fanout 0
  set enable_nets   [list $net]
  set enable_pins   0
  while {[llength $enable_nets] > 0} {
    set next {}
    foreach net $enable_nets {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      set enable_fanout [expr {max($enable_fanout, [llength $loads])}]
      foreach iterm $loads {
        set mterm [[$iterm getMTerm] getName]
        if {$mterm in {SE scan_en}} {
          incr enable_pins
          continue
        }
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set enable_nets $next
  }
  puts "Scan enable: $enable_pins pins, largest fanout $enable_fanout"
  return $enable_fanout
}
