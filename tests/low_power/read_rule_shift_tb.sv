// =============================================================================
// read_rule_shift_tb.sv
// Mode shift between tiles, with the read-rule assertions bound
// =============================================================================

// A tile runs in mode func and stops shortly before its last layer-4 write.
// The engine then spends 1,500 clk cycles in mode shift, in which the tile
// finishes and starts to drain, returns to mode func, and takes both resets
// at their minimum lengths. Each round reloads the network, the black levels
// and CONTROL through the APB port. After the last shift a tile runs in full,
// and every RGB word of it is compared with the reference, from
// tests/cases/workload. The read-rule assertions of read_rule_check.sv are
// bound into the RTL and judge mode func from a core reset on.
//
// Plusargs:
//   +shifts=KIND[,KIND...]  one mode shift per KIND, each followed by both
//                           resets: random drives random values on every
//                           input but the clocks, resets and scan_en; still
//                           holds them, with rgb_ready high; stalled holds
//                           them with rgb_ready low, so that the words that
//                           the shift left are taken in mode func
//   +seed=N                 seeds the random values and the stop point
//   +period_ns=T            clk period in mode func
//
// The simulator starts every register at 0 for these runs, so that the
// values that mode shift leaves are known and the assertions can tell them
// from release 2.0's. The last line of a run is BENCH PASS or BENCH FAIL
// with the reason.
// The ports and rules are those of the Horley-JDD Interface.

`timescale 1ns/1ps

module read_rule_shift_tb;

  // ===========================================================================
  // Constants
  // ===========================================================================

  localparam int QUADS_PER_TILE = 960;
  localparam int RGB_PER_TILE   = 512;
  localparam int WEIGHT_WORDS   = 256;
  localparam int CASE_TILES     = 4;

  localparam logic [11:0] CONTROL        = 12'h000;
  localparam logic [11:0] TILE_COUNT     = 12'h008;
  localparam logic [11:0] BLACK_LEVEL_R  = 12'h010;
  localparam logic [11:0] WEIGHT_ADDRESS = 12'h020;
  localparam logic [11:0] WEIGHT_COMMAND = 12'h024;
  localparam logic [11:0] WEIGHT_DATA0   = 12'h040;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam real PCLK_PERIOD_NS  = 10.0;
  localparam real DRIVE_NS        = 0.05;

  // Mode shift: its length, and the span after the tile's last quad within
  // which it begins, shortly before the tile's last layer-4 write
  localparam int SHIFT_CYCLES     = 1500;
  localparam int STOP_EARLIEST    = 10400;
  localparam int STOP_LATEST      = 10600;

  // Minimum reset lengths (Interface, Section "Lengths and first transfers")
  localparam int RST_N_CLK_CYCLES    = 64;
  localparam int RESET_PCLK_CYCLES   = 4;
  // pclk cycles after both resets before the first access, past the 3 in
  // which an access may still meet the core reset
  localparam int FIRST_ACCESS_CYCLES = 6;

  // clk cycles from the last quad of the compared tile to its last word
  localparam int DRAIN_TIMEOUT    = 30000;
  localparam int APB_WAIT_LIMIT   = 16;

  // ===========================================================================
  // Run selection and clocks
  // ===========================================================================

  int    seed            = 1;
  string shift_list      = "still";
  real   func_period_ns  = 0.889;
  real   clk_period_ns   = 0.889;
  real   pclk_offset_ns  = 3.217;
  logic  clk             = 1'b0;
  logic  pclk            = 1'b0;

  // The high phase of each clk cycle is taken from the period of that cycle.
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("shifts=%s", shift_list));
    if (!$value$plusargs("period_ns=%f", func_period_ns))
      $display("NOTE no +period_ns given, using %0.3f ns", func_period_ns);
    clk_period_ns  = func_period_ns;
    pclk_offset_ns = 1.0137 + real'((32'(seed) * 32'd7919) % 32'd8000) / 1000.0;
    fork
      forever begin
        real period;
        period = clk_period_ns;
        #($floor(period * 500.0) / 1000.0) clk = 1'b1;
        #(period - $floor(period * 500.0) / 1000.0) clk = 1'b0;
      end
      begin
        #(pclk_offset_ns);
        forever begin
          #(PCLK_PERIOD_NS / 2.0) pclk = 1'b1;
          #(PCLK_PERIOD_NS / 2.0) pclk = 1'b0;
        end
      end
    join
  end

  // ===========================================================================
  // Design under test
  // ===========================================================================

  logic         rst_n          = 1'b0;
  logic         presetn        = 1'b0;
  logic         quad_valid     = 1'b0;
  logic [47:0]  quad_data      = '0;
  wire          quad_ready;
  wire          rgb_valid;
  wire  [119:0] rgb_data;
  logic         rgb_ready      = 1'b0;
  logic         pass_in_valid  = 1'b0;
  logic [383:0] pass_in_data   = '0;
  wire          pass_out_valid;
  wire  [383:0] pass_out_data;
  logic         psel           = 1'b0;
  logic         penable        = 1'b0;
  logic         pwrite         = 1'b0;
  logic [11:0]  paddr          = '0;
  logic [31:0]  pwdata         = '0;
  wire  [31:0]  prdata;
  wire          pready;
  wire          pslverr;
  logic         scan_en        = 1'b0;
  logic [16:0]  scan_in        = '0;
  wire  [16:0]  scan_out;

  jdd_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .quad_valid     (quad_valid),
    .quad_ready     (quad_ready),
    .quad_data      (quad_data),
    .rgb_valid      (rgb_valid),
    .rgb_ready      (rgb_ready),
    .rgb_data       (rgb_data),
    .pass_in_valid  (pass_in_valid),
    .pass_in_data   (pass_in_data),
    .pass_out_valid (pass_out_valid),
    .pass_out_data  (pass_out_data),
    .pclk           (pclk),
    .presetn        (presetn),
    .psel           (psel),
    .penable        (penable),
    .pwrite         (pwrite),
    .paddr          (paddr),
    .pwdata         (pwdata),
    .prdata         (prdata),
    .pready         (pready),
    .pslverr        (pslverr),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Reference data and verdict
  // ===========================================================================

  logic [47:0]  quad_words   [CASE_TILES * QUADS_PER_TILE];
  logic [119:0] rgb_words    [CASE_TILES * RGB_PER_TILE];
  logic [255:0] weight_words [WEIGHT_WORDS];
  logic [9:0]   black_words  [4];

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  task automatic fail(input string text);
    $display("BENCH FAIL %s (cycle %0d, %0t)", text, cycle, $realtime);
    $finish;
  endtask

  // The run's own generator, so that a run repeats whatever the simulator
  // seeds
  logic [31:0] random_state = 32'h1;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ===========================================================================
  // APB master
  // ===========================================================================

  // One access: setup phase after a rising edge of pclk, access phase after
  // the next, completing on the first rising edge with pready high.
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error);
    int waits = 0;
    @(posedge pclk);
    #(DRIVE_NS);
    psel    = 1'b1;
    penable = 1'b0;
    pwrite  = write;
    paddr   = address;
    pwdata  = data;
    @(posedge pclk);
    #(DRIVE_NS);
    penable = 1'b1;
    forever begin
      @(posedge pclk);
      if (pready === 1'b1) break;
      waits++;
      if (waits > APB_WAIT_LIMIT)
        fail($sformatf("APB access to 0x%03h has no pready after %0d wait states", address, waits));
    end
    read_data = prdata;
    error     = pslverr;
    #(DRIVE_NS);
    psel    = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    apb_access(1'b1, address, data, read_data, error);
    if (error !== 1'b0)
      fail($sformatf("write of 0x%08h to 0x%03h: PSLVERR %b", data, address, error));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_access(1'b0, address, 32'd0, data, error);
    if (error !== 1'b0)
      fail($sformatf("read of 0x%03h: PSLVERR %b", address, error));
  endtask

  // The network through the staging register and a commit per word, then
  // the black levels and the run enable
  task automatic program_engine();
    for (int word = 0; word < WEIGHT_WORDS; word++) begin
      for (int part = 0; part < 8; part++)
        apb_write(WEIGHT_DATA0 + 12'(4 * part), weight_words[word][32 * part +: 32]);
      apb_write(WEIGHT_ADDRESS, 32'(word));
      apb_write(WEIGHT_COMMAND, 32'd1);
    end
    for (int plane = 0; plane < 4; plane++)
      apb_write(BLACK_LEVEL_R + 12'(4 * plane), 32'(black_words[plane]));
    apb_write(CONTROL, 32'd1);
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // Both resets fall together, presetn rises after 4 rising edges of pclk
  // and rst_n after 64 of clk, the minimum lengths.
  task automatic apply_resets();
    rst_n   = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        #(DRIVE_NS) presetn = 1'b1;
      end
      begin
        repeat (RST_N_CLK_CYCLES) @(posedge clk);
        #(DRIVE_NS) rst_n = 1'b1;
      end
    join
    repeat (FIRST_ACCESS_CYCLES) @(posedge pclk);
  endtask

  // ===========================================================================
  // Streams
  // ===========================================================================

  // Words taken from the last core reset on are compared once compare_tile
  // is set; words taken before it are not compared.
  int     compare_tile    = -1;
  int     compared        = 0;
  int     words_before    = 0;
  longint last_quad_cycle = 0;

  always @(posedge clk) begin
    if (rgb_valid === 1'b1 && rgb_ready === 1'b1) begin
      if (compare_tile < 0) begin
        words_before++;
      end else if (compared >= RGB_PER_TILE) begin
        fail($sformatf("RGB word %h after the tile's %0d words", rgb_data, RGB_PER_TILE));
      end else begin
        if (rgb_data !== rgb_words[compare_tile * RGB_PER_TILE + compared])
          fail($sformatf("RGB word %0d of tile %0d: got %h, expected %h", compared, compare_tile,
                         rgb_data, rgb_words[compare_tile * RGB_PER_TILE + compared]));
        compared++;
      end
    end
  end

  // One tile with quad_valid high on every cycle, until its last quad is
  // taken; quad_valid is then low.
  task automatic send_tile(input int tile);
    int position = 0;
    @(posedge clk);
    #(DRIVE_NS);
    quad_valid = 1'b1;
    quad_data  = quad_words[tile * QUADS_PER_TILE];
    while (position < QUADS_PER_TILE) begin
      @(posedge clk);
      if (quad_ready === 1'b1) begin
        position++;
        if (position == QUADS_PER_TILE) last_quad_cycle = cycle;
      end
      #(DRIVE_NS);
      if (position < QUADS_PER_TILE) begin
        quad_data = quad_words[tile * QUADS_PER_TILE + position];
      end else begin
        quad_valid = 1'b0;
        quad_data  = '0;
      end
    end
  endtask

  // Transfers in mode shift
  int shift_words = 0;
  int shift_quads = 0;

  always @(posedge clk) begin
    if (scan_en === 1'b1) begin
      if (rgb_valid === 1'b1 && rgb_ready === 1'b1) shift_words++;
      if (quad_valid === 1'b1 && quad_ready === 1'b1) shift_quads++;
    end
  end

  // Random values on the inputs other than the clocks, resets and scan_en,
  // on every edge of each input's clock while random_inputs is set
  logic random_inputs = 1'b0;

  always @(posedge clk) begin
    if (random_inputs) begin
      logic [31:0] bits;
      #(DRIVE_NS);
      bits          = next_random();
      quad_valid    = bits[0];
      rgb_ready     = bits[1];
      pass_in_valid = bits[2];
      scan_in       = bits[19:3];
      quad_data     = {bits[31:20], 4'(next_random()), next_random()};
      for (int part = 0; part < 12; part++)
        pass_in_data[32 * part +: 32] = next_random();
    end
  end

  always @(posedge pclk) begin
    if (random_inputs) begin
      logic [31:0] bits;
      #(DRIVE_NS);
      bits    = next_random();
      psel    = bits[0];
      penable = bits[1];
      pwrite  = bits[2];
      paddr   = bits[14:3];
      pwdata  = next_random();
    end
  end

  // Mode shift: the streams stop, scan_en rises and clk runs at the shift
  // period; then the inputs are quiet again and the engine returns to func.
  task automatic run_shift(input string kind);
    @(posedge clk);
    #(DRIVE_NS);
    quad_valid    = 1'b0;
    quad_data     = '0;
    rgb_ready     = (kind != "stalled");
    pass_in_valid = 1'b0;
    scan_en       = 1'b1;
    clk_period_ns = SHIFT_PERIOD_NS;
    $display("SHIFT BENCH mode shift (%s) from cycle %0d, %0t", kind, cycle, $realtime);
    random_inputs = (kind == "random");
    repeat (SHIFT_CYCLES) @(posedge clk);
    random_inputs = 1'b0;
    #(2.0 * DRIVE_NS);
    quad_valid    = 1'b0;
    quad_data     = '0;
    rgb_ready     = 1'b1;
    pass_in_valid = 1'b0;
    pass_in_data  = '0;
    scan_in       = '0;
    psel          = 1'b0;
    penable       = 1'b0;
    scan_en       = 1'b0;
    clk_period_ns = func_period_ns;
    $display("SHIFT BENCH mode func from cycle %0d, %0t, after %0d RGB and %0d quad transfers in mode shift",
             cycle, $realtime, shift_words, shift_quads);
    #20.0;
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  string shifts [$];

  function automatic void split_shifts();
    int start = 0;
    for (int i = 0; i <= shift_list.len(); i++) begin
      if (i == shift_list.len() || shift_list[i] == ",") begin
        shifts.push_back(shift_list.substr(start, i - 1));
        start = i + 1;
      end
    end
  endfunction

  initial begin
    logic [31:0] value;
    int          stop_after;

    $readmemh("tests/cases/workload/quads.hex", quad_words);
    $readmemh("tests/cases/workload/rgb.hex", rgb_words);
    $readmemh("tests/cases/workload/weights.hex", weight_words);
    $readmemh("tests/cases/workload/black_level.hex", black_words);
    if ($isunknown(quad_words[CASE_TILES * QUADS_PER_TILE - 1]) || $isunknown(rgb_words[CASE_TILES * RGB_PER_TILE - 1]) ||
        $isunknown(weight_words[WEIGHT_WORDS - 1]) || $isunknown(black_words[3]))
      fail("a file of tests/cases/workload is missing or short");

    split_shifts();
    foreach (shifts[i])
      if (shifts[i] != "random" && shifts[i] != "still" && shifts[i] != "stalled")
        fail($sformatf("shift kind '%s' is not random, still or stalled", shifts[i]));
    random_state = 32'h9E3779B9 ^ (32'(seed) * 32'd2654435761);
    if (random_state == 0) random_state = 32'h1;
    $display("SHIFT BENCH seed %0d, shifts %s, clk %0.3f ns in func", seed, shift_list, func_period_ns);

    for (int round = 0; round <= shifts.size(); round++) begin
      int tile;
      tile = round % CASE_TILES;
      apply_resets();
      $display("SHIFT BENCH round %0d: both resets done at cycle %0d, %0t", round, cycle, $realtime);
      if (round == shifts.size()) begin
        $display("SHIFT BENCH compared tile from the last core reset");
        compare_tile = tile;
      end
      program_engine();
      send_tile(tile);
      if (round < shifts.size()) begin
        stop_after = STOP_EARLIEST + int'(next_random() % (STOP_LATEST - STOP_EARLIEST + 1));
        $display("SHIFT BENCH round %0d: tile %0d's last quad at cycle %0d, mode shift %0d cycles later",
                 round, tile, last_quad_cycle, stop_after);
        while (cycle < last_quad_cycle + stop_after) @(posedge clk);
        run_shift(shifts[round]);
      end
    end

    while (compared < RGB_PER_TILE) begin
      @(posedge clk);
      if (cycle > last_quad_cycle + DRAIN_TIMEOUT)
        fail($sformatf("%0d of the tile's %0d words taken %0d cycles after its last quad",
                       compared, RGB_PER_TILE, DRAIN_TIMEOUT));
    end
    apb_read(TILE_COUNT, value);
    if (value !== 32'd1)
      fail($sformatf("TILE_COUNT %0d after the compared tile, 1 expected", value));
    $display("BENCH PASS %0d shifts, %0d words of tile %0d compared, %0d words before not compared",
             shifts.size(), compared, compare_tile, words_before);
    $finish;
  end

endmodule
