# =============================================================================
# picture.tcl
# Layout picture of a level for the documents
# =============================================================================

foreach lef $::env(PICTURE_LEFS) {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

# -----------------------------------------------------------------------------
# Marks
# -----------------------------------------------------------------------------

# Highlight colours of groups 0 to 4, for the legend
set group_colour {0 #00ff00 1 #ffff00 2 #00ffff 3 #ff00ff 4 #ff4040}

proc microns {value} {
  expr {double($value) / $::units}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]
}

# Group of an instance by the first rule that it meets, or "" if none. A rule
# is {group name PATTERNS} or {group inside BOXES}, boxes in um, taken at
# the instance's centre.
proc rule_group {rules inst} {
  set name [$inst getName]
  lassign [box_of $inst] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  foreach rule $rules {
    lassign $rule group kind items
    foreach item $items {
      if {$kind eq "name" && [string match $item $name]} {
        return $group
      }
      if {$kind eq "inside"} {
        lassign $item bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} {
          return $group
        }
      }
    }
  }
  return ""
}

# Highlight the standard cells by rule, and count them by group.
proc mark_cells {rules} {
  set count {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master isBlock]} {
      continue
    }
    set group [rule_group $rules $inst]
    if {$group ne ""} {
      gui::highlight_inst [$inst getName] $group
      dict incr count $group
    }
  }
  return $count
}

# Legend row: coloured names from left to right, starting at x y (um). Each
# name takes its length times the width of a character (um) and a gap of
# four characters.
proc legend {x y character size items} {
  foreach {group text} $items {
    set colour [expr {$group eq "" ? "white" : [dict get $::group_colour $group]}]
    gui::add_label $x $y $text "bottom left" $colour $size
    set x [expr {$x + ([string length $text] + 4) * $character}]
  }
}

# -----------------------------------------------------------------------------
# Drawing
# -----------------------------------------------------------------------------

# The supply grid, the routing and the fill would hide the placement, so only
# the cells, the macros' outlines and the pins are drawn.
proc draw_picture {} {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible false
  gui::set_display_controls "Misc/Detailed view" visible true
  gui::set_display_controls "Shape Types/Pins" visible true

  uplevel #0 [list source $::env(PICTURE_MARKS)]

  set x0 [expr {[microns [$::die xMin]] - [lindex $::picture_margin 0]}]
  set y0 [expr {[microns [$::die yMin]] - [lindex $::picture_margin 1]}]
  set x1 [expr {[microns [$::die xMax]] + [lindex $::picture_margin 2]}]
  set y1 [expr {[microns [$::die yMax]] + [lindex $::picture_margin 3]}]
  save_image -area [list $x0 $y0 $x1 $y1] -width $::env(PICTURE_WIDTH) [file normalize $::env(PICTURE_FILE)]
}

# Display controls, highlights and labels exist only in a GUI session, so the
# drawing runs in one that closes when it is done.
gui::show draw_picture false
