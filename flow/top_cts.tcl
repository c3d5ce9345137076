# =============================================================================
# top_cts.tcl
# Top clock tree with SRAMs on the register tree
# =============================================================================

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] figures.tcl]
source [file join [file dirname [info script]] scan_chain.tcl]

set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

set units [[ord::get_db_tech] getDbUnitsPerMicron]

# -----------------------------------------------------------------------------
# SRAM clocks off the tree
# -----------------------------------------------------------------------------

# The tree builder puts the SRAMs with the tiles on one macro tree, which
# clocks them well before the registers. Each SRAM's clock pin and the clock
# input of its own gate are taken off the clock until the register tree
# stands, and the gate is then hung on it.
set sram_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(SRAM_MASTER)} {
    continue
  }
  set sram_clock [$inst findITerm $::env(SRAM_CLOCK_PIN)]
  set gated_net  [$sram_clock getNet]
  set gate       [[lindex [lmap iterm [$gated_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    stage_fail "[$inst getName] is clocked by [$gate getName], not by a clock gate"
  }
  set gate_clock [$gate findITerm CLK]
  lappend sram_gates [list $inst $gated_net $gate [$gate_clock getNet]]
  $sram_clock disconnect
  $gate_clock disconnect
}
puts "SRAM clocks taken off the tree: [llength $sram_gates]"

# -----------------------------------------------------------------------------
# Clock tree
# -----------------------------------------------------------------------------

# Clock wires are priced as the layer that carries the trunks. The tiles'
# views give their own clock latency, which the builder balances against.
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
estimate_parasitics -placement

clock_tree_synthesis \
  -buf_list      [split $::env(CTS_BUFFERS) ,] \
  -root_buf      $::env(CTS_ROOT_BUFFER) \
  -max_skew      $::env(CTS_MAX_SKEW) \
  -max_sink_slew $::env(CTS_MAX_SINK_SLEW)

# -----------------------------------------------------------------------------
# SRAM clocks on the register tree
# -----------------------------------------------------------------------------

# Only nets that reach the root through buffers alone can clock an SRAM,
# because a gated branch stops with its gate's enable.
proc ungated {net} {
  for {set steps 0} {$steps < 64} {incr steps} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    if {$driver eq ""} {
      return 0
    }
    set inputs [input_iterms [$driver getInst]]
    if {[llength $inputs] != 1 || [[lindex $inputs 0] getNet] eq "NULL"} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
  return 0
}

proc sram_arrival {sram} {
  return [clock_arrival [get_pins [$sram getName]/$::env(SRAM_CLOCK_PIN)] clk $::env(SRAM_CLOCK_CORNER)]
}

# Each gate moves beside its SRAM's clock pin, in the channel that the pins
# face, and is legalized with the repair's cells.
foreach entry $sram_gates {
  lassign $entry sram gated_net gate old_net
  set pin_box  [[$sram findITerm $::env(SRAM_CLOCK_PIN)] getBBox]
  set sram_box [$sram getBBox]
  set pin_y    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {[$pin_box xMin] - [$sram_box xMin] < [$sram_box xMax] - [$pin_box xMax]} {
    set gate_x [expr {[$sram_box xMin] - [[$gate getMaster] getWidth] - $units}]
  } else {
    set gate_x [expr {[$sram_box xMax] + $units}]
  }
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  $gate swapMaster [[ord::get_db] findMaster $::env(SRAM_GATE_CELL)]
  [$sram findITerm $::env(SRAM_CLOCK_PIN)] connect $gated_net
}

# Every ungated net of the tree is a tap, at the arrival of its driver's
# output and at the driver's and loads' places.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set taps {}
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} {
    continue
  }
  set output [output_iterm $inst]
  set net    [$output getNet]
  if {$net eq "NULL" || ![ungated $net]} {
    continue
  }
  set arrival [clock_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] clk $::env(SRAM_CLOCK_CORNER)]
  if {$arrival eq ""} {
    continue
  }
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [inst_centre [$iterm getInst]]
  }
  lappend taps [list $net $arrival $places]
}
if {[llength $taps] == 0} {
  stage_fail "the tree has no ungated nets"
}

# The SRAMs are aimed at the registers' mean arrival less an advance,
# because their read paths are longer than the paths into them.
set latency {}
foreach {pin arrival} [register_latencies clk $::env(SRAM_CLOCK_CORNER)] {
  set master [[[$block findInst [file dirname $pin]] getMaster] getName]
  if {$master ni [list $::env(TILE_MASTER) $::env(SRAM_MASTER)] && ![string match ICG* $master]} {
    lappend latency $arrival
  }
}
set mean   [expr {[tcl::mathop::+ {*}$latency] / [llength $latency]}]
set target [expr {$mean - $::env(SRAM_CLOCK_ADVANCE)}]
puts [format "SRAM clock target: %.1f ps, register mean %.1f ps at %s" $target $mean $::env(SRAM_CLOCK_CORNER)]

# The delay from tap to SRAM is taken through each gate on a first tap,
# and the tap is then chosen by its arrival error, priced as wire length,
# plus its distance.
foreach entry $sram_gates {
  lassign $entry sram gated_net gate old_net
  lassign [inst_centre $gate] x y
  set best      {}
  set best_cost inf
  foreach tap $taps {
    foreach place [lindex $tap 2] {
      set cost [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$cost < $best_cost} {
        set best      $tap
        set best_cost $cost
      }
    }
  }
  [$gate findITerm CLK] connect [lindex $best 0]
  estimate_parasitics -placement
  set delay [expr {[sram_arrival $sram] - [lindex $best 1]}]

  set best_cost inf
  foreach tap $taps {
    set error [expr {abs([lindex $tap 1] + $delay - $target)}]
    foreach place [lindex $tap 2] {
      set distance [expr {double(abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)) / $units}]
      set cost     [expr {$error * $::env(SRAM_ARRIVAL_WEIGHT) + $distance}]
      if {$cost < $best_cost} {
        set best      $tap
        set best_cost $cost
      }
    }
  }
  [$gate findITerm CLK] disconnect
  [$gate findITerm CLK] connect [lindex $best 0]
}

estimate_parasitics -placement
set worst 0.0
foreach entry $sram_gates {
  lassign $entry sram gated_net gate old_net
  set offset [expr {[sram_arrival $sram] - $mean}]
  puts [format "SRAM %s: gate on %s, %+.1f ps from the register mean" \
    [$sram getName] [[[$gate findITerm CLK] getNet] getName] $offset]
  set worst [expr {max($worst, abs($offset))}]
}
if {$worst > $::env(SRAM_SKEW_LIMIT)} {
  stage_fail [format "an SRAM is clocked %.1f ps from the register mean, over %s ps" $worst $::env(SRAM_SKEW_LIMIT)]
}

# -----------------------------------------------------------------------------
# Scan chains by clock leaf
# -----------------------------------------------------------------------------

# As in the tile, a link between flops of one leaf needs no hold buffer, so
# each chain's flops are regrouped by leaf. The tile and the second stage
# of each synchronizer keep their places.
set chain_count [expr {[llength [lsearch -all [lmap inst [$block getInsts] {[$inst getMaster] getName}] $::env(TILE_MASTER)]] + 1}]
set limit       [expr {4 * [llength [scan_flops]] + 1000}]
set before      0.0
set after       0.0
for {set k 0} {$k < $chain_count} {incr k} {
  lassign [trace_segment "scan_out\[$k\]" $limit] chain head tail start
  lassign [leaf_order $chain] regrouped leaves
  set regrouped [follow_synchronizers \
    [lmap flop $regrouped {expr {[string match $::env(SYNCHRONIZER_SECOND) [$flop getName]] ? [continue] : $flop}}] \
    $::env(SYNCHRONIZER_FIRST) $::env(SYNCHRONIZER_SECOND)]
  if {[llength $regrouped] != [llength $chain]} {
    stage_fail "scan chain $k has [llength $regrouped] flops after regrouping, [llength $chain] before"
  }
  stitch_chain $regrouped $head $tail
  set before [expr {$before + [chain_length $chain]}]
  set after  [expr {$after + [chain_length $regrouped]}]
}
puts "Scan chain buffers removed: [remove_dangling [split $::env(CHAIN_BUFFER_PATTERNS) ,]]"
puts [format "Scan chains: %.1f um between cells, was %.1f um" $after $before]
check_top_chains $chain_count $::env(TILE_MASTER) $::env(SYNCHRONIZER_FIRST) $::env(SYNCHRONIZER_SECOND)

# -----------------------------------------------------------------------------
# Constraints against the tree
# -----------------------------------------------------------------------------

# Port budgets now count from the mean arrival at the registers.
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

write_figures $stage_dir/cts_tree.txt

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

repair_design
set setup_options {}
if {[info exists ::env(SETUP_REPAIR_OPTIONS)]} {
  set setup_options $::env(SETUP_REPAIR_OPTIONS)
}
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) {*}$setup_options
repair_timing -hold  -hold_margin  $::env(HOLD_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT)

detailed_placement
optimize_mirroring
global_connect

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

check_legal_placement $stage_dir/cts_legality.rpt
check_supplies
check_grid {VDD VSS}
estimate_parasitics -placement
check_constraints $stage_dir/cts_setup.rpt
write_paths   $stage_dir/cts_timing.rpt
write_figures $stage_dir/cts_summary.txt
report_design_area

write_db  $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
