# =============================================================================
# picture_top_low_power.tcl
# Marks on the low-power top's picture, with its clock gates
# =============================================================================

source [file join [file dirname [info script]] picture_top.tcl]

# A second legend row below the first
set picture_margin {2.0 25.0 2.0 10.0}

# -----------------------------------------------------------------------------
# Clock gates
# -----------------------------------------------------------------------------

# The gates that low_power/rtl.patch adds, by unit and instance. The gates
# of 2.0 (SRAM banks, requantizer, pass-through) are left unmarked. A gate
# is a few pixels wide and keeps the colour of its unit or channel, so each
# is ringed.
set gate_patterns {
  u_input_packer.u_fill_gate.u_icg
  u_output_streamer.*.u_entry_gate.u_icg
  u_register_file.u_control_gate.u_icg
  u_register_file.u_count_gate.u_icg
  u_register_file.*.u_staging_gate.u_icg
  u_register_file.u_response_gate.u_icg
  u_requantizer.*.u_quarter_gate.u_icg
  u_tile_reduction.*.u_return_gate.u_icg
  u_window_shuffle.*.u_held_gate.u_icg
  u_window_shuffle.*.u_slice_gate.u_icg
}

set gates 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  foreach pattern $gate_patterns {
    if {[string match $pattern $name]} {
      lassign [box_of $inst] x0 y0 x1 y1
      gui::add_label [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "o" center white 16
      incr gates
      break
    }
  }
}
puts "Picture marks: $gates clock gates of release 2.1"

legend 0.0 -22.5 4.4 11 [list "" "white rings: the $gates clock gates added in release 2.1"]
