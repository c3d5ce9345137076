// =============================================================================
// read_rule_check.sv
// Clock-gated registers against their 2.0 logic when read
// =============================================================================

// Each checker keeps a copy of one gated register as release 2.0 loads it,
// and compares the register with the copy on every edge at which a reader
// takes it. Both are seen as the reader's flops see them, before the edge's
// nonblocking updates. The checkers are bound by module name, so a netlist
// without these modules runs without them.
//
// The checks judge mode func from a core reset on. In mode shift every
// gate is open, so a gated register loads on every edge, and what the shift
// leaves stands until the next core reset, as at power-up.
//
// A checker prints one line at the first read it compares after each
// arming, so that a run shows which checks took part. The lines come before
// the bench's verdict, which must stay the last line of a run.

// =============================================================================
// Arming
// =============================================================================

// Neither the power-up state nor mode shift and the state that it leaves is
// judged. reset_seen rises after the first edge that finds core_reset high
// and scan_en low, and armed after the first edge that then finds both low.
// An edge that finds scan_en high clears both, and neither is high on it, so
// after mode shift the checks wait for the next core reset.
module read_rule_arming (
  input  logic clk,
  input  logic core_reset,
  input  logic scan_en,
  output logic reset_seen,
  output logic armed
);

  logic seen     = 1'b0;
  logic released = 1'b0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      seen     <= 1'b0;
      released <= 1'b0;
    end else if (core_reset) begin
      seen <= 1'b1;
    end else if (seen) begin
      released <= 1'b1;
    end
  end

  assign reset_seen = seen & ~scan_en;
  assign armed      = released & ~scan_en;

endmodule

// =============================================================================
// Window shuffle: broadcast and held word
// =============================================================================

module read_rule_window_shuffle (
  input  logic         clk,
  input  logic         core_reset,
  input  logic         scan_en,
  input  logic [255:0] weight_data,
  input  logic [383:0] column_word,
  input  logic         gear_valid,
  input  logic [1:0]   gear_phase,
  input  logic         layer_one,
  input  logic [383:0] gear_word,
  input  logic [383:0] broadcast,
  input  logic [3:0]   window_shift,
  input  logic [15:0]  weight_load
);

  logic reset_seen;
  logic armed;

  read_rule_arming u_arming (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .reset_seen (reset_seen),
    .armed      (armed)
  );

  // 2.0 registers
  logic [255:0] held_copy;
  logic [383:0] gear_copy;
  logic [383:0] broadcast_copy;

  always_ff @(posedge clk) begin
    held_copy      <= weight_data;
    broadcast_copy <= gear_valid ? gear_copy : column_word;
  end

  always_comb begin
    gear_copy = 384'd0;
    if (layer_one) begin
      case (gear_phase)
        2'd0:    gear_copy[191:0] = weight_data[191:0];
        2'd1:    gear_copy[191:0] = {weight_data[127:0], held_copy[255:192]};
        2'd2:    gear_copy[191:0] = {weight_data[63:0], held_copy[255:128]};
        default: gear_copy[191:0] = held_copy[255:64];
      endcase
    end else begin
      if (gear_phase == 2'd1) begin
        gear_copy = {weight_data[127:0], held_copy};
      end else begin
        gear_copy = {weight_data, held_copy[255:128]};
      end
    end
  end

  // Reads
  logic slice_started = 1'b0;
  logic held_started  = 1'b0;

  always @(posedge clk) begin
    if (!armed) begin
      slice_started = 1'b0;
      held_started  = 1'b0;
    end else begin
      for (int group = 0; group < 4; group++) begin
        if (window_shift[group] | (|weight_load[group * 4 +: 4])) begin
          if (!slice_started) begin
            $display("read rule check started: window_shuffle/broadcast at %0t", $realtime);
            slice_started = 1'b1;
          end
          assert (broadcast[group * 96 +: 96] === broadcast_copy[group * 96 +: 96])
            else $error("read rule: window_shuffle broadcast slice %0d differs from 2.0 as its tiles take it (window_shift %b, weight_load %b)",
                        group, window_shift[group], weight_load[group * 4 +: 4]);
        end
      end
      if (gear_valid) begin
        if (!held_started) begin
          $display("read rule check started: window_shuffle/held_word at %0t", $realtime);
          held_started = 1'b1;
        end
        assert (gear_word === gear_copy)
          else $error("read rule: window_shuffle held_word differs from 2.0 as gear_word takes it (gear_phase %0d, layer_one %b)",
                      gear_phase, layer_one);
      end
    end
  end

endmodule

// =============================================================================
// Tile reduction: return registers
// =============================================================================

// The group add reads the return registers on every edge, so they must
// equal 2.0's on every edge of mode func from a core reset on. They load on
// every reset edge, so the check starts on the edge after the first reset
// edge since power-up or mode shift, rather than after reset.
module read_rule_tile_reduction (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic [15:0][21:0] partial_sum,
  input  logic [15:0][21:0] returned
);

  logic reset_seen;
  logic armed;

  read_rule_arming u_arming (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .reset_seen (reset_seen),
    .armed      (armed)
  );

  // 2.0 register
  logic [15:0][21:0] returned_copy;

  always_ff @(posedge clk) begin
    returned_copy <= partial_sum;
  end

  // Reads
  logic started = 1'b0;

  always @(posedge clk) begin
    if (!reset_seen) begin
      started = 1'b0;
    end else begin
      if (!started) begin
        $display("read rule check started: tile_reduction/returned at %0t", $realtime);
        started = 1'b1;
      end
      for (int group = 0; group < 4; group++) begin
        assert (returned[group * 4 +: 4] === returned_copy[group * 4 +: 4])
          else $error("read rule: tile_reduction returned group %0d differs from 2.0 (core_reset %b)",
                      group, core_reset);
      end
    end
  end

endmodule

// =============================================================================
// Requantizer: result word
// =============================================================================

module read_rule_requantizer (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              lane_enable,
  input  logic [1:0]        lane_slot,
  input  logic              lane_layer_four,
  input  logic [3:0][7:0]   byte_value,
  input  logic [3:0][9:0]   rgb_value,
  input  logic              result_write,
  input  logic [3:0][127:0] result_data
);

  logic reset_seen;
  logic armed;

  read_rule_arming u_arming (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .reset_seen (reset_seen),
    .armed      (armed)
  );

  // 2.0 register. Until the check arms, the copy follows the register, so
  // that both leave reset in the same state: Verilator starts each register
  // at a random value of its own, and layer 1 never writes the upper half
  // of the word.
  logic [3:0][127:0] result_copy;
  logic [3:0][127:0] copy_state;
  logic [3:0][127:0] copy_next;

  assign copy_state = armed ? result_copy : result_data;

  always_comb begin
    for (int copy = 0; copy < 4; copy++) begin
      copy_next[copy] = copy_state[copy];
      if (lane_layer_four) begin
        for (int field = 0; field < 12; field++) begin
          if (2'(field / 4) == lane_slot) begin
            copy_next[copy][field * 10 +: 10] = rgb_value[field % 4];
          end
        end
        copy_next[copy][127:120] = 8'd0;
      end else begin
        for (int field = 0; field < 16; field++) begin
          if (2'(field / 4) == lane_slot) begin
            copy_next[copy][field * 8 +: 8] = byte_value[field % 4];
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    result_copy <= lane_enable ? copy_next : copy_state;
  end

  // Reads
  logic started = 1'b0;

  always @(posedge clk) begin
    if (!armed) begin
      started = 1'b0;
    end else if (result_write) begin
      if (!started) begin
        $display("read rule check started: requantizer/result_data at %0t", $realtime);
        started = 1'b1;
      end
      for (int copy = 0; copy < 4; copy++) begin
        for (int quarter = 0; quarter < 4; quarter++) begin
          assert (result_data[copy][quarter * 32 +: 32] === result_copy[copy][quarter * 32 +: 32])
            else $error("read rule: requantizer result_data copy %0d quarter %0d differs from 2.0 as the SRAM writes it",
                        copy, quarter);
        end
      end
    end
  end

endmodule

// =============================================================================
// Output streamer: FIFO entries
// =============================================================================

module read_rule_output_streamer (
  input  logic              clk,
  input  logic              core_reset,
  input  logic              scan_en,
  input  logic              data_valid,
  input  logic [1:0]        write_pointer,
  input  logic [119:0]      data_word,
  input  logic              pop,
  input  logic [1:0]        read_pointer,
  input  logic [3:0][119:0] entry
);

  logic reset_seen;
  logic armed;

  read_rule_arming u_arming (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .reset_seen (reset_seen),
    .armed      (armed)
  );

  // 2.0 register, following the entries until the check arms
  logic [3:0][119:0] entry_copy;
  logic [3:0][119:0] copy_state;

  assign copy_state = armed ? entry_copy : entry;

  always_ff @(posedge clk) begin
    entry_copy <= copy_state;
    if (data_valid) begin
      entry_copy[write_pointer] <= data_word;
    end
  end

  // Reads
  logic started = 1'b0;

  always @(posedge clk) begin
    if (!armed) begin
      started = 1'b0;
    end else if (pop) begin
      if (!started) begin
        $display("read rule check started: output_streamer/entry at %0t", $realtime);
        started = 1'b1;
      end
      assert (entry[read_pointer] === entry_copy[read_pointer])
        else $error("read rule: output_streamer entry %0d differs from 2.0 as rgb_data takes it", read_pointer);
    end
  end

endmodule

// =============================================================================
// Input packer: fill register
// =============================================================================

module read_rule_input_packer (
  input  logic            clk,
  input  logic            core_reset,
  input  logic            scan_en,
  input  logic            quad_taken,
  input  logic            last_quad,
  input  logic [1:0]      bank,
  input  logic [7:0]      row_base,
  input  logic [5:0]      column,
  input  logic [47:0]     taken_data,
  input  logic [3:0][7:0] activation,
  input  logic            fill_write,
  input  logic            write_last,
  input  logic [1:0]      fill_bank,
  input  logic [7:0]      fill_address,
  input  logic [39:0]     fill_data
);

  logic reset_seen;
  logic armed;

  read_rule_arming u_arming (
    .clk        (clk),
    .core_reset (core_reset),
    .scan_en    (scan_en),
    .reset_seen (reset_seen),
    .armed      (armed)
  );

  // 2.0 registers, following the fill register until the check arms
  logic        last_copy;
  logic [1:0]  bank_copy;
  logic [7:0]  address_copy;
  logic [39:0] data_copy;

  always_ff @(posedge clk) begin
    if (quad_taken) begin
      last_copy    <= last_quad;
      bank_copy    <= bank;
      address_copy <= row_base + 8'(column);
      data_copy    <= {taken_data[47:40], activation[3], activation[2], activation[1], activation[0]};
    end else if (!armed) begin
      last_copy    <= write_last;
      bank_copy    <= fill_bank;
      address_copy <= fill_address;
      data_copy    <= fill_data;
    end
  end

  // Reads
  logic started = 1'b0;

  always @(posedge clk) begin
    if (!armed) begin
      started = 1'b0;
    end else if (fill_write) begin
      if (!started) begin
        $display("read rule check started: input_packer/fill at %0t", $realtime);
        started = 1'b1;
      end
      assert (write_last === last_copy)
        else $error("read rule: input_packer write_last differs from 2.0 as fill_complete takes it");
      assert (fill_bank === bank_copy)
        else $error("read rule: input_packer fill_bank differs from 2.0 as the SRAM writes it");
      assert (fill_address === address_copy)
        else $error("read rule: input_packer fill_address differs from 2.0 as the SRAM writes it");
      assert (fill_data === data_copy)
        else $error("read rule: input_packer fill_data differs from 2.0 as the SRAM writes it");
    end
  end

endmodule

// =============================================================================
// Binds
// =============================================================================

bind window_shuffle read_rule_window_shuffle u_read_rule (
  .clk          (clk),
  .core_reset   (core_reset),
  .scan_en      (scan_en),
  .weight_data  (weight_data),
  .column_word  (column_word),
  .gear_valid   (gear_valid),
  .gear_phase   (gear_phase),
  .layer_one    (layer_one),
  .gear_word    (gear_word),
  .broadcast    (broadcast),
  .window_shift (window_shift),
  .weight_load  (weight_load)
);

// tile_reduction has no reset of its own, so the top's core reset is taken
// by an upward name.
bind tile_reduction read_rule_tile_reduction u_read_rule (
  .clk         (clk),
  .core_reset  (jdd_top.core_reset),
  .scan_en     (scan_en),
  .partial_sum (partial_sum),
  .returned    (returned)
);

bind requantizer read_rule_requantizer u_read_rule (
  .clk             (clk),
  .core_reset      (core_reset),
  .scan_en         (scan_en),
  .lane_enable     (lane_enable),
  .lane_slot       (lane_slot),
  .lane_layer_four (lane_layer_four),
  .byte_value      (byte_value),
  .rgb_value       (rgb_value),
  .result_write    (result_write),
  .result_data     (result_data)
);

bind output_streamer read_rule_output_streamer u_read_rule (
  .clk           (clk),
  .core_reset    (core_reset),
  .scan_en       (scan_en),
  .data_valid    (data_valid),
  .write_pointer (write_pointer),
  .data_word     (data_word),
  .pop           (pop),
  .read_pointer  (read_pointer),
  .entry         (entry)
);

bind input_packer read_rule_input_packer u_read_rule (
  .clk          (clk),
  .core_reset   (core_reset),
  .scan_en      (scan_en),
  .quad_taken   (quad_taken),
  .last_quad    (last_quad),
  .bank         (bank),
  .row_base     (row_base),
  .column       (column),
  .taken_data   (taken_data),
  .activation   (activation),
  .fill_write   (fill_write),
  .write_last   (write_last),
  .fill_bank    (fill_bank),
  .fill_address (fill_address),
  .fill_data    (fill_data)
);
