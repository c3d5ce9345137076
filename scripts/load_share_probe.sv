// =============================================================================
// load_share_probe.sv
// Edge counts of register load conditions in the top
// =============================================================================

module load_share_probe (
  input  logic        clk,
  input  logic        core_reset,

  // Window shuffle
  input  logic        column_read,
  input  logic        gear_valid,
  input  logic [1:0]  gear_phase,
  input  logic        layer_one,
  input  logic [3:0]  group_active,
  input  logic [3:0]  pipeline_enable,

  // Layer sequencer
  input  logic        command_gear_valid,
  input  logic [10:0] tag_valid,

  // Requantizer
  input  logic        lane_enable,
  input  logic [1:0]  lane_slot,
  input  logic        lane_layer_four,

  // Output streamer
  input  logic        data_valid,
  input  logic [1:0]  write_pointer,
  input  logic        rgb_valid,
  input  logic        rgb_ready,
  input  logic [2:0]  filled,

  // Input packer
  input  logic        accept,
  input  logic        quad_taken,

  // Tile (0, 0)
  input  logic        tile_window_shift,
  input  logic        tile_pipeline_enable,
  input  logic        tile_weight_load,
  input  logic [3:0]  tile_weight_index,

  // Register file
  input  logic        register_reset,
  input  logic        fetch_done,
  input  logic        register_write,
  input  logic        select_weight_data,
  input  logic [2:0]  weight_data_index,
  input  logic        tile_drained,
  input  logic        respond,
  input  logic        register_accept
);

  localparam int PIECES = 12;

  // ---------------------------------------------------------------------------
  // Counts
  // ---------------------------------------------------------------------------

  // Counts by name, in the order of their first edge. The active window
  // runs from the first quad taken to the last RGB word taken, as the
  // bench's power window does.
  string  order [$];
  longint total [string];
  longint window_start [string];
  longint window_end [string];
  bit     window_open = 1'b0;

  function automatic void tally(input string name, input logic condition);
    if (!total.exists(name)) begin
      total[name] = 0;
      order.push_back(name);
    end
    if (condition === 1'b1)
      total[name]++;
  endfunction

  // ---------------------------------------------------------------------------
  // Conditions
  // ---------------------------------------------------------------------------

  // Counting starts on the first edge that samples the core reset low after
  // it has been seen high, and runs to the end of the simulation, later
  // resets included. Unknown conditions are not counted.
  bit reset_seen = 1'b0;
  bit counting   = 1'b0;

  // pipeline_enable as the edge before sampled it
  logic [3:0] pipeline_enable_before = 4'd0;

  always @(posedge clk) begin
    if (core_reset === 1'b1)
      reset_seen = 1'b1;
    else if (reset_seen && core_reset === 1'b0)
      counting = 1'b1;

    if (counting) begin
      if (!window_open && accept === 1'b1) begin
        window_open  = 1'b1;
        window_start = total;
      end

      tally("edges", 1'b1);

      for (int group = 0; group < 4; group++)
        tally($sformatf("broadcast_read_g%0d", group), (column_read | gear_valid) & group_active[group]);

      tally("held_word_gear_valid", command_gear_valid);
      // Layer 1 phase 0 takes the memory word alone
      tally("held_word_read", gear_valid & ~(layer_one & (gear_phase == 2'd0)));

      tally("result_lane_enable", lane_enable);
      for (int quarter = 0; quarter < 4; quarter++)
        tally($sformatf("result_quarter_q%0d", quarter),
              lane_enable & (lane_layer_four | (lane_slot == 2'(quarter))));
      tally("result_layer_four", lane_enable & lane_layer_four);

      for (int index = 0; index < 4; index++)
        tally($sformatf("entry_%0d", index), data_valid & (write_pointer == 2'(index)));
      tally("rgb_take", ~rgb_valid | rgb_ready);
      tally("rgb_pop", (~rgb_valid | rgb_ready) & (filled != 3'd0));

      tally("taken_accept", accept);
      tally("fill_quad_taken", quad_taken);

      for (int group = 0; group < 4; group++)
        tally($sformatf("returned_g%0d", group), pipeline_enable_before[group]);

      for (int stage = 6; stage <= 10; stage++)
        tally($sformatf("tag_valid_%0d", stage), tag_valid[stage]);

      tally("tile_window_shift", tile_window_shift);
      tally("tile_pipeline_enable", tile_pipeline_enable);
      for (int index = 0; index < PIECES; index++)
        tally($sformatf("tile_piece_%0d", index), tile_weight_load && tile_weight_index == 4'(index));

      for (int part = 0; part < 8; part++)
        tally($sformatf("staging_part_%0d", part),
              register_reset | fetch_done
              | (register_write & select_weight_data & (weight_data_index == 3'(part))));
      tally("control_write", register_reset | register_write);
      tally("tile_count_drained", register_reset | tile_drained);
      tally("response_respond", respond);
      tally("command_accept", register_accept);

      if ((rgb_valid & rgb_ready) === 1'b1)
        window_end = total;
    end

    pipeline_enable_before = pipeline_enable;
  end

  // ---------------------------------------------------------------------------
  // Report
  // ---------------------------------------------------------------------------

  final begin
    if (order.size() == 0)
      $display("LOAD_SHARE edges 0 0");
    foreach (order[index])
      $display("LOAD_SHARE %s %0d %0d", order[index], total[order[index]], total["edges"]);
    if (window_open && window_end.exists("edges")) begin
      foreach (order[index])
        $display("LOAD_SHARE_ACTIVE %s %0d %0d", order[index],
                 window_end[order[index]] - window_start[order[index]],
                 window_end["edges"] - window_start["edges"]);
    end
  end

endmodule

// The probe sits inside the top, so that the bench files stay as they are
bind jdd_top load_share_probe u_load_share_probe (
  .clk                  (clk),
  .core_reset           (core_reset),
  .column_read          (u_window_shuffle.column_read),
  .gear_valid           (u_window_shuffle.gear_valid),
  .gear_phase           (u_window_shuffle.gear_phase),
  .layer_one            (u_window_shuffle.layer_one),
  .group_active         (u_window_shuffle.group_active),
  .pipeline_enable      (u_window_shuffle.pipeline_enable),
  .command_gear_valid   (u_layer_sequencer.command_gear_valid),
  .tag_valid            (u_layer_sequencer.tag_valid),
  .lane_enable          (u_requantizer.lane_enable),
  .lane_slot            (u_requantizer.lane_slot),
  .lane_layer_four      (u_requantizer.lane_layer_four),
  .data_valid           (u_output_streamer.data_valid),
  .write_pointer        (u_output_streamer.write_pointer),
  .rgb_valid            (u_output_streamer.rgb_valid),
  .rgb_ready            (u_output_streamer.rgb_ready),
  .filled               (u_output_streamer.filled),
  .accept               (u_input_packer.accept),
  .quad_taken           (u_input_packer.quad_taken),
  .tile_window_shift    (u_tile_g0_l0.window_shift),
  .tile_pipeline_enable (u_tile_g0_l0.pipeline_enable),
  .tile_weight_load     (u_tile_g0_l0.weight_load),
  .tile_weight_index    (u_tile_g0_l0.weight_index),
  .register_reset       (u_register_file.core_reset),
  .fetch_done           (u_register_file.fetch_done),
  .register_write       (u_register_file.register_write),
  .select_weight_data   (u_register_file.select_weight_data),
  .weight_data_index    (u_register_file.weight_data_index),
  .tile_drained         (u_register_file.tile_drained),
  .respond              (u_register_file.respond),
  .register_accept      (u_register_file.accept)
);
