# =============================================================================
# scan_order.tcl
# Scan chain order report of one database
# =============================================================================

source [file join [file dirname [info script]] checks.tcl]

read_db $::env(INPUT_DB)

set block    [ord::get_db_block]
set in_base  $::env(SCAN_IN_BASE)
set out_base $::env(SCAN_OUT_BASE)

# Names as the netlist writer gives them, without the database's escapes
proc plain_name {name} {
  return [regsub -all {\\(.)} $name {\1}]
}

# -----------------------------------------------------------------------------
# Block chains
# -----------------------------------------------------------------------------

# A block on a chain is taken as one segment from its own order report,
# which must hold exactly one chain.
array set block_chain {}
foreach entry $::env(BLOCK_ORDERS) {
  lassign [split $entry =] master report
  set channel [open $report]
  set chains  {}
  while {[gets $channel line] >= 0} {
    set fields [split $line " "]
    if {[lindex $fields 0] eq "chain"} {
      lappend chains [lrange $fields 2 5]
    }
  }
  close $channel
  if {[llength $chains] != 1} {
    stage_fail "$report holds [llength $chains] chains, not one"
  }
  set block_chain($master) [lindex $chains 0]
}

# -----------------------------------------------------------------------------
# Chains
# -----------------------------------------------------------------------------

set out_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {$name eq $out_base} {
    lappend out_ports [list 0 $bterm]
  } elseif {[regexp {^(.*)\[([0-9]+)\]$} $name -> base index] && $base eq $out_base} {
    lappend out_ports [list $index $bterm]
  }
}
set out_ports [lsort -integer -index 0 $out_ports]
if {[llength $out_ports] == 0} {
  stage_fail "no port $out_base"
}
if {[lindex $out_ports end 0] != [llength $out_ports] - 1} {
  stage_fail "the scan outputs are not numbered from 0 on"
}

set reports    {}
set on_chain   {}
foreach port $out_ports {
  lassign $port chain bterm
  set in_port [expr {[$bterm getName] eq $out_base ? $in_base : "$in_base\[$chain\]"}]

  # Backwards from the output port, one element per driving cell
  set net      [$bterm getNet]
  set elements {}
  set start    ""
  set seen     {}
  while {$start eq ""} {
    if {$net eq "NULL"} {
      stage_fail "chain $chain is open"
    }
    if {[dict exists $seen [$net getName]]} {
      stage_fail "chain $chain loops at net [plain_name [$net getName]]"
    }
    dict set seen [$net getName] 1

    set inputs [lmap item [$net getBTerms] {expr {[$item getIoType] eq "INPUT" ? [$item getName] : [continue]}}]
    if {[llength $inputs] > 0} {
      set start [lindex $inputs 0]
      break
    }
    set drivers [lmap item [$net getITerms] {expr {[$item isOutputSignal] ? $item : [continue]}}]
    if {[llength $drivers] != 1} {
      stage_fail "net [plain_name [$net getName]] of chain $chain has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set inst   [$driver getInst]
    set master [$inst getMaster]
    set pin    [[$driver getMTerm] getName]

    if {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
      if {$pin ni {Q QN}} {
        stage_fail "chain $chain leaves [plain_name [$inst getName]] at $pin"
      }
      lappend elements [list flop $inst [expr {$pin eq "QN"}] $pin]
      set net [[$inst findITerm SI] getNet]
    } elseif {[$master isBlock]} {
      if {![info exists block_chain([$master getName])]} {
        stage_fail "chain $chain passes the block [plain_name [$inst getName]] ([$master getName]), which has no order report"
      }
      lassign $block_chain([$master getName]) block_in block_out length inverted
      if {$pin ne $block_out} {
        stage_fail "chain $chain leaves [plain_name [$inst getName]] at $pin, not at $block_out"
      }
      lappend elements [list block $inst $inverted $length]
      set net [[$inst findITerm $block_in] getNet]
    } else {
      set loads [lmap item [$inst getITerms] {expr {[$item isInputSignal] ? $item : [continue]}}]
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
        stage_fail "chain $chain passes [plain_name [$inst getName]] ([$master getName])"
      }
      lappend elements [list cell $inst [expr {$kind eq "INV"}] {}]
      set net [[lindex $loads 0] getNet]
    }
  }
  if {$start ne $in_port} {
    stage_fail "chain $chain starts at $start, not at $in_port"
  }

  # Forwards from the input port, with the position and polarity of each
  # flop's output and of each block's input
  set position 0
  set inverted 0
  set lines    {}
  foreach element [lreverse $elements] {
    lassign $element kind inst flip extra
    set name [plain_name [$inst getName]]
    switch $kind {
      flop {
        set inverted [expr {$inverted ^ $flip}]
        lappend lines [list flop $chain $position $name [[$inst getMaster] getName] $extra $inverted]
        dict incr on_chain [$inst getName]
        incr position
      }
      block {
        lappend lines [list block $chain $position $name [[$inst getMaster] getName] $inverted $extra]
        set inverted [expr {$inverted ^ $flip}]
        incr position $extra
      }
      cell {
        set inverted [expr {$inverted ^ $flip}]
      }
    }
  }
  lappend reports [list chain $chain $in_port [$bterm getName] $position $inverted] {*}$lines
  puts [format "Scan order: chain %d from %s to %s, %d flops, output %s" \
    $chain $in_port [$bterm getName] $position [expr {$inverted ? "inverted" : "true"}]]
}

# -----------------------------------------------------------------------------
# Checks and results
# -----------------------------------------------------------------------------

# Every scan flop of the database is on exactly one chain.
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} {
    continue
  }
  incr flop_count
  if {![dict exists $on_chain [$inst getName]]} {
    stage_fail "scan flop [plain_name [$inst getName]] is on no chain"
  }
  if {[dict get $on_chain [$inst getName]] != 1} {
    stage_fail "scan flop [plain_name [$inst getName]] is on the chains [dict get $on_chain [$inst getName]] times"
  }
}
if {$flop_count == 0} {
  stage_fail "no scan flops"
}
puts "Scan order: [llength $out_ports] chains, $flop_count flops of [$block getName]"

# The position counts flops from the scan input, those of blocks included.
# Inverted means that the data there is the complement of the bit at the
# chain's scan input, at a flop's output and at a block's scan input.
set channel [open $::env(ORDER_FILE) w]
puts $channel "# Scan chain order of [$block getName] from $::env(INPUT_DB)"
puts $channel "# chain <chain> <scan input> <scan output> <length> <inverted at the output>"
puts $channel "# flop  <chain> <position> <instance> <master> <output pin> <inverted>"
puts $channel "# block <chain> <position> <instance> <master> <inverted at its input> <length>"
foreach entry $reports {
  puts $channel [join $entry " "]
}
close $channel
