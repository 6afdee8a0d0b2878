`timescale 1ns/1ps

module mbist_top_tb;

  localparam integer CYCLE_LIMIT = 50000;
  localparam integer SCAN_LIMIT = 128;
  localparam [3:0]   NODE = 4'd5;
  localparam [7:0]   REG_CONTROL = 8'h04;
  localparam [7:0]   REG_STATUS = 8'h0C;
  localparam [3:0]   IR_MBIST_CONTROL = 4'b1000;
  localparam [3:0]   IR_MBIST_STATUS = 4'b1001;

  // CLOCKS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;

  always #0.625 clk = !clk;

  initial begin
    #3.3;
    forever #5 ring_clk = !ring_clk;
  end

  initial begin
    #7.1;
    forever #20 tck = !tck;
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE
  reg          rst_n = 1'b1;
  reg          ring_rst_n = 1'b1;
  reg          trst_n = 1'b1;
  wire [7:0]   ring_in_data;
  wire         ring_in_valid;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire         tdo_en;
  wire [127:0] result_out_tdata;
  wire         result_out_tvalid;
  wire         particle_in_tready;
  wire         tile_in_tready;
  wire [35:0]  scan_out;

  fgp_array dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .particle_in_tdata  (128'b0),
    .particle_in_tuser  (17'b0),
    .particle_in_tvalid (1'b0),
    .particle_in_tlast  (1'b0),
    .particle_in_tready (particle_in_tready),
    .result_out_tdata   (result_out_tdata),
    .result_out_tvalid  (result_out_tvalid),
    .result_out_tready  (1'b1),
    .tile_in_tdata      (128'b0),
    .tile_in_tuser      (1'b0),
    .tile_in_tvalid     (1'b0),
    .tile_in_tlast      (1'b0),
    .tile_in_tready     (tile_in_tready),
    .ring_clk           (ring_clk),
    .ring_rst_n         (ring_rst_n),
    .ring_in_data       (ring_in_data),
    .ring_in_valid      (ring_in_valid),
    .ring_out_data      (ring_out_data),
    .ring_out_valid     (ring_out_valid),
    .ring_node_id       (NODE),
    .tck                (tck),
    .trst_n             (trst_n),
    .tms                (tms),
    .tdi                (tdi),
    .tdo                (tdo),
    .tdo_en             (tdo_en),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (36'b0),
    .scan_out           (scan_out)
  );

  ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .node       (NODE),
    .in_data    (ring_in_data),
    .in_valid   (ring_in_valid),
    .out_data   (ring_out_data),
    .out_valid  (ring_out_valid)
  );

  tap_master #(.SCAN_LIMIT(SCAN_LIMIT)) u_tap (
    .tck    (tck),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .tdo_en (tdo_en)
  );

  // SEQUENCE
  integer      errors = 0;
  reg [31:0]   value;
  reg [3:0]    captured;
  reg [SCAN_LIMIT-1:0] out;
  reg [66:0]   status;
  longint      start;
  integer      polls;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("ERROR %0t ns cycle %0d %s", $time, cycle, text);
  endtask

  // RESETS
  // Every reset falls at time zero, once every process has started, so that the asynchronous
  // clears see the edge. The TAP's reset is released first, as at power-up: the spine stages
  // that carry the partitions' credits have no reset, so the wrappers must be in WS_BYPASS,
  // and the credits known, before the core leaves its reset. +no_trst leaves trst_n high
  // throughout and ends the run 400 clk cycles after the core's reset.
  reg no_trst = 1'b0;

  initial begin
    no_trst = $test$plusargs("no_trst");
    #0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    if (!no_trst)
      trst_n = 1'b0;
  end

  initial begin
    #0;
    if (!no_trst) begin
      repeat (4) @(posedge tck);
      #12 trst_n = 1'b1;
    end
    repeat (20) @(posedge clk);
    #0.3 rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #3 ring_rst_n = 1'b1;
    if (no_trst) begin
      repeat (400) @(posedge clk);
      $display("BENCH_ERRORS %0d", errors);
      $finish;
    end
    u_tap.idle(6);

    // IDCODE after Test-Logic-Reset
    u_tap.shift_dr('0, 32, out);
    $display("IDCODE %h", out[31:0]);
    if (out[31:0] !== 32'h0F6A0001)
      fail($sformatf("IDCODE %h", out[31:0]));

    // The enable is cleared and the array drained before a start is taken.
    repeat (8) @(posedge ring_clk);
    u_ring.write(REG_CONTROL, 32'h0, value);
    value = 32'h0;
    polls = 0;
    while (((value & 32'h0001_0007) !== 32'h1) && polls < 100) begin
      u_ring.read(REG_STATUS, value);
      polls = polls + 1;
    end
    $display("STATUS %h before the start", value);
    if ((value & 32'h0001_0007) !== 32'h1)
      fail($sformatf("STATUS %h: not drained with the enable cleared", value));

    // START
    u_tap.shift_ir(IR_MBIST_CONTROL, captured);
    u_tap.shift_dr({{(SCAN_LIMIT-1){1'b0}}, 1'b1}, 1, out);
    start = cycle;

    // POLL
    // Two bits a poll, running and done, so that done is seen within 7 tck cycles
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    out = '0;
    polls = 0;
    while (!out[1] && cycle - start < 2 * CYCLE_LIMIT) begin
      u_tap.shift_dr('0, 2, out);
      polls = polls + 1;
    end
    $display("FIGURE mbist_cycles %0d polls %0d", cycle - start, polls);
    u_tap.shift_dr('0, 67, out);
    status = out[66:0];
    $display("STATUS_BITS running %b done %b refused %b", status[0], status[1], status[2]);
    $display("FAIL_FLAGS %h", status[66:3]);
    if (^status === 1'bx)
      fail($sformatf("MBIST_STATUS %h has unknown bits", status));
    $display("BENCH_ERRORS %0d", errors + u_ring.errors + u_tap.errors);
    $finish;
  end

  initial begin
    #200000;
    $display("ERROR watchdog at 200 us");
    $display("BENCH_ERRORS %0d", errors + 1);
    $finish;
  end

endmodule
