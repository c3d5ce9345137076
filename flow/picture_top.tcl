# =============================================================================
# picture_top.tcl
# Macros, channels, repeaters and pins marked on the top's picture
# =============================================================================

# Room above the die for the north pins and below it for the legend
set picture_margin {2.0 16.0 2.0 10.0}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name   [$inst getName]
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  if {$master eq "jdd_tile" && [regexp {u_tile_g(\d)_l(\d)} $name -> group lane]} {
    gui::add_label $x $y "tile ($group, $lane)" center white 11
  } elseif {$master eq "fakeram_256x128"} {
    if {[regexp {u_buffer(\d)\.u_bank(\d)} $name -> buffer bank]} {
      set lines [list b$buffer k$bank]
    } else {
      set lines [list w [expr {[string match *low* $name] ? "lo" : "hi"}]]
    }
    gui::add_label $x [expr {$y + 3}] [lindex $lines 0] "bottom center" white 10
    gui::add_label $x [expr {$y - 3}] [lindex $lines 1] "top center" white 10
    lappend srams [list $x0 $y0 $x1 $y1]
  }
}

# The SRAMs stand in pairs from the west, pin edges facing, and each pair's
# logic channel lies between its two SRAMs.
set channels {}
set srams [lsort -real -index 0 $srams]
foreach {west east} $srams {
  lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $east 3]]
}

# -----------------------------------------------------------------------------
# Cells
# -----------------------------------------------------------------------------

set count [mark_cells [list \
  {1 name {pass_repeater_*}} \
  {2 name {u_pass_through.*}} \
  [list 0 inside $channels] \
  {3 name {u_input_packer.* u_output_streamer.*}} \
  {4 name {u_window_shuffle.* u_tile_reduction.* u_requantizer.*}} \
]]
puts "Picture marks: $count, [llength $channels] SRAM channels"

# -----------------------------------------------------------------------------
# Pins
# -----------------------------------------------------------------------------

# Each pin group is named beside its pins: inside the band on the west and
# east edges, above the die on the north edge.
set width  [microns [$die xMax]]
set height [microns [$die yMax]]
set groups {
  {quad_*}                    west "quad in and ready, M4"
  {pass_in_*}                 west "pass-through in, M6"
  {rgb_*}                     east "RGB out and ready, M4"
  {pass_out_*}                east "pass-through out, M6"
  {scan_in* scan_out*}        north "scan_in, scan_out, M7"
  {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en}
                              north "APB, clocks, resets, scan_en, M7"
}
foreach {patterns side text} $groups {
  set places {}
  foreach pin [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$pin getName]]} {
        set box [$pin getBBox]
        lappend places [microns [expr {$side eq "north" ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]]
        break
      }
    }
  }
  set low  [tcl::mathfunc::min {*}$places]
  set high [tcl::mathfunc::max {*}$places]
  set mid  [expr {($low + $high) / 2}]
  switch $side {
    west  { gui::add_label 14.0 $mid $text "left center" white 11 }
    east  { gui::add_label [expr {$width - 14.0}] $mid $text "right center" white 11 }
    north {
      set x [expr {$high - $low > 100 ? $low : $mid}]
      set anchor [expr {$high - $low > 100 ? "bottom left" : "bottom center"}]
      gui::add_label $x [expr {$height + 2.0}] $text $anchor white 11
    }
  }
}

legend 0.0 -14.0 4.4 11 {
  0 "SRAM channel cells"
  1 "pass-through repeaters"
  2 "pass-through stages"
  3 "quad packer, RGB streamer"
  4 "shuffle, reduction, requantizer"
  "" "grey: other cells; bN kM: buffer N, bank M; w: weight"
}
