// =============================================================================
// sram_sample.sv
// SRAM stand-in that registers what the macro takes
// =============================================================================

// A proof sees the pins of a black box in every cycle, while the macro takes
// them only on an edge of its gated clock. This stand-in registers address,
// write enable and written data on that edge and passes them to a black box,
// so a proof compares what the macro stores. The read data comes from the box.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic         taken_enable;
  logic         taken_write;
  logic [7:0]   taken_address;
  logic [127:0] taken_data;

  // Data is taken only with a write
  always_ff @(posedge clk) begin
    taken_enable  <= ce_in;
    taken_write   <= we_in;
    taken_address <= addr_in;
    taken_data    <= we_in ? wd_in : 128'd0;
  end

  sram_port u_port (
    .clk     (clk),
    .enable  (taken_enable),
    .write   (taken_write),
    .address (taken_address),
    .data    (taken_data),
    .rd_out  (rd_out)
  );

endmodule
