// Top-level smoke run: one tile and one packet (or a whole case), ring reads, IDCODE and MBIST
`timescale 1ns/1ps

module fgp_array_smoke_tb;

  localparam [3:0]  NODE = 4'd5;
  localparam integer TILE_BEATS = 249;
  localparam integer MAX_BEATS = 4096;
  localparam integer MAX_PARTICLES = 1024;

  // CLOCKS
  reg clk = 1'b0;
  reg ring_clk = 1'b0;
  reg tck = 1'b0;

  always #0.625 clk = !clk;
  always #5 ring_clk = !ring_clk;
  always #20 tck = !tck;

  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE
  reg          rst_n = 1'b1;
  reg          ring_rst_n = 1'b1;
  reg          trst_n = 1'b1;

  // The resets fall at time zero, once every process has started, so that the asynchronous
  // clears see the edge.
  initial begin
    #0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
  end
  reg  [7:0]   ring_in_data = 8'd0;
  reg          ring_in_valid = 1'b0;
  reg          tms = 1'b1;
  reg          tdi = 1'b0;
  reg          result_out_tready = 1'b0;
  wire [127:0] particle_in_tdata;
  wire [16:0]  particle_in_tuser;
  wire         particle_in_tvalid;
  wire         particle_in_tlast;
  wire         particle_in_tready;
  wire [127:0] result_out_tdata;
  wire         result_out_tvalid;
  wire [127:0] tile_in_tdata;
  wire         tile_in_tuser;
  wire         tile_in_tvalid;
  wire         tile_in_tlast;
  wire         tile_in_tready;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;
  wire         tdo;
  wire         tdo_en;
  wire [35:0]  scan_out;

  fgp_array dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .particle_in_tdata  (particle_in_tdata),
    .particle_in_tuser  (particle_in_tuser),
    .particle_in_tvalid (particle_in_tvalid),
    .particle_in_tlast  (particle_in_tlast),
    .particle_in_tready (particle_in_tready),
    .result_out_tdata   (result_out_tdata),
    .result_out_tvalid  (result_out_tvalid),
    .result_out_tready  (result_out_tready),
    .tile_in_tdata      (tile_in_tdata),
    .tile_in_tuser      (tile_in_tuser),
    .tile_in_tvalid     (tile_in_tvalid),
    .tile_in_tlast      (tile_in_tlast),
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
    .scan_in            (36'd0),
    .scan_out           (scan_out)
  );

  // CASE FILES
  // Without +stream only the first tile and the first packet are sent.
  reg [135:0] tile_memory [0:MAX_BEATS-1];
  reg [151:0] particle_memory [0:MAX_BEATS-1];
  reg [131:0] expected_memory [0:MAX_PARTICLES-1];
  reg [31:0]  packet_memory [0:MAX_PARTICLES-1];
  reg [31:0]  meta [0:15];
  reg         whole_stream;
  integer     tile_beats;
  integer     particle_beats;
  integer     particles;
  integer     returning;
  integer     packets_sent = 1;
  integer     errors = 0;
  reg [1023:0] case_dir;

  initial begin
    if (!$value$plusargs("case=%s", case_dir))
      case_dir = "tests/cases/short";
    $readmemh({case_dir, "/meta.hex"}, meta);
    $readmemh({case_dir, "/tiles.hex"}, tile_memory, 0, meta[0] - 1);
    $readmemh({case_dir, "/particles.hex"}, particle_memory, 0, meta[1] - 1);
    $readmemh({case_dir, "/expected.hex"}, expected_memory, 0, meta[2] - 1);
    $readmemh({case_dir, "/packets.hex"}, packet_memory, 0, meta[4] - 1);
    whole_stream = $test$plusargs("stream");
    tile_beats = whole_stream ? meta[0] : TILE_BEATS;
    particles = whole_stream ? meta[2] : packet_memory[0][31:16];
    particle_beats = whole_stream ? meta[1] : 2 * particles;
    returning = whole_stream ? meta[3] : particles;
  end

  // STREAM SOURCES
  // In the short run particles follow the tile's commit and come one every 32 cycles, so
  // that none waits for a credit or for the bus and the fixed latencies show.
  reg     streams_on = 1'b0;
  integer tile_index = 0;
  integer particle_index = 0;
  integer particle_hold = 40;
  wire    particles_allowed = whole_stream || (tile_index == tile_beats && particle_hold == 0);

  assign tile_in_tvalid = streams_on && tile_index < tile_beats;
  assign {tile_in_tlast, tile_in_tuser, tile_in_tdata} = tile_memory[tile_index < tile_beats ? tile_index : 0][129:0];
  assign particle_in_tvalid = streams_on && particles_allowed && particle_index < particle_beats;
  assign {particle_in_tlast, particle_in_tuser, particle_in_tdata} =
    particle_memory[particle_index < particle_beats ? particle_index : 0][145:0];

  always @(posedge clk) begin
    if (tile_in_tvalid && tile_in_tready)
      tile_index <= tile_index + 1;
    if (particle_in_tvalid && particle_in_tready)
      particle_index <= particle_index + 1;
    if (particle_in_tvalid && particle_in_tready && particle_index % 2 == 1)
      particle_hold <= 32;
    else if (tile_index == tile_beats && particle_hold != 0)
      particle_hold <= particle_hold - 1;
  end


  // RESULT CHECK
  reg     returned [0:MAX_PARTICLES-1];
  integer results = 0;
  integer k;
  reg [31:0] result_tag;

  initial
    for (k = 0; k < MAX_PARTICLES; k = k + 1)
      returned[k] = 1'b0;

  always @(posedge clk) begin
    result_out_tready <= (cycle % 3) != 0;
    if (result_out_tvalid && result_out_tready) begin
      result_tag = result_out_tdata[127:96];
      if (result_tag >= particles || returned[result_tag] || !expected_memory[result_tag][128]) begin
        $display("ERROR result with tag %0d is not expected", result_tag);
        errors = errors + 1;
      end else begin
        returned[result_tag] = 1'b1;
        if (result_out_tdata !== expected_memory[result_tag][127:0]) begin
          $display("ERROR tag %0d: %h, expected %h", result_tag, result_out_tdata, expected_memory[result_tag][127:0]);
          errors = errors + 1;
        end
      end
      results = results + 1;
    end
  end

  // FIXED LATENCIES
  // From the beat-1 handshake at particle_in to beat 3 at the partition, and from
  // lane_out_last at the partition to the result beat at result_out.
  integer handshake_cycle [0:MAX_PARTICLES-1];
  integer last_out_cycle [0:MAX_PARTICLES-1];
  integer lane_of [0:MAX_PARTICLES-1];
  integer in_latency_min [0:3];
  integer in_latency_max [0:3];
  integer out_latency_min [0:3];
  integer out_latency_max [0:3];
  reg [31:0] lane_tag [0:7];
  integer column;
  integer lane;
  integer result_column;

  initial
    for (k = 0; k < 4; k = k + 1) begin
      in_latency_min[k] = 1 << 30;
      in_latency_max[k] = 0;
      out_latency_min[k] = 1 << 30;
      out_latency_max[k] = 0;
    end

  always @(posedge clk)
    if (particle_in_tvalid && particle_in_tready && particle_index % 2 == 1)
      handshake_cycle[particle_memory[particle_index - 1][127:96]] = cycle;

  wire [7:0]   lane_in_valid = {dut.u_lane_7.lane_in_valid, dut.u_lane_6.lane_in_valid, dut.u_lane_5.lane_in_valid,
                                dut.u_lane_4.lane_in_valid, dut.u_lane_3.lane_in_valid, dut.u_lane_2.lane_in_valid,
                                dut.u_lane_1.lane_in_valid, dut.u_lane_0.lane_in_valid};
  wire [7:0]   lane_out_last = {dut.u_lane_7.lane_out_last, dut.u_lane_6.lane_out_last, dut.u_lane_5.lane_out_last,
                                dut.u_lane_4.lane_out_last, dut.u_lane_3.lane_out_last, dut.u_lane_2.lane_out_last,
                                dut.u_lane_1.lane_out_last, dut.u_lane_0.lane_out_last};
  wire [7:0]   lane_out_valid = {dut.u_lane_7.lane_out_valid, dut.u_lane_6.lane_out_valid, dut.u_lane_5.lane_out_valid,
                                 dut.u_lane_4.lane_out_valid, dut.u_lane_3.lane_out_valid, dut.u_lane_2.lane_out_valid,
                                 dut.u_lane_1.lane_out_valid, dut.u_lane_0.lane_out_valid};
  wire [511:0] lane_out_data = {dut.u_lane_7.lane_out_data, dut.u_lane_6.lane_out_data, dut.u_lane_5.lane_out_data,
                                dut.u_lane_4.lane_out_data, dut.u_lane_3.lane_out_data, dut.u_lane_2.lane_out_data,
                                dut.u_lane_1.lane_out_data, dut.u_lane_0.lane_out_data};
  wire [255:0] column_in_data = {dut.u_lane_3.lane_in_data, dut.u_lane_2.lane_in_data,
                                 dut.u_lane_1.lane_in_data, dut.u_lane_0.lane_in_data};
  wire [3:0]   column_in_last = {dut.u_lane_3.lane_in_last, dut.u_lane_2.lane_in_last,
                                 dut.u_lane_1.lane_in_last, dut.u_lane_0.lane_in_last};
  wire [3:0]   column_in_marker = {dut.u_lane_3.lane_in_marker, dut.u_lane_2.lane_in_marker,
                                   dut.u_lane_1.lane_in_marker, dut.u_lane_0.lane_in_marker};
  reg  [2:0]   in_beat [0:7];

  initial
    for (k = 0; k < 8; k = k + 1)
      in_beat[k] = 3'd0;

  always @(posedge clk)
    for (lane = 0; lane < 8; lane = lane + 1) begin
      column = lane % 4;
      if (lane_in_valid[lane] && !column_in_marker[column]) begin
        if (in_beat[lane] == 3'd1)
          lane_tag[lane] = column_in_data[64*column+32 +: 32];
        if (column_in_last[column]) begin
          lane_of[lane_tag[lane]] = lane;
          if (cycle - handshake_cycle[lane_tag[lane]] < in_latency_min[column])
            in_latency_min[column] = cycle - handshake_cycle[lane_tag[lane]];
          if (cycle - handshake_cycle[lane_tag[lane]] > in_latency_max[column])
            in_latency_max[column] = cycle - handshake_cycle[lane_tag[lane]];
          in_beat[lane] = 3'd0;
        end else begin
          in_beat[lane] = in_beat[lane] + 3'd1;
        end
      end
      if (lane_out_valid[lane] && lane_out_last[lane])
        last_out_cycle[lane_out_data[64*lane+32 +: 32]] = cycle;
    end

  // The first result beat that is offered counts, whatever result_out_tready does
  reg result_offered;

  always @(posedge clk) begin
    if (result_out_tvalid && !result_offered) begin
      result_column = lane_of[result_out_tdata[127:96]] % 4;
      if (cycle - last_out_cycle[result_out_tdata[127:96]] < out_latency_min[result_column])
        out_latency_min[result_column] = cycle - last_out_cycle[result_out_tdata[127:96]];
      if (cycle - last_out_cycle[result_out_tdata[127:96]] > out_latency_max[result_column])
        out_latency_max[result_column] = cycle - last_out_cycle[result_out_tdata[127:96]];
    end
    result_offered = result_out_tvalid && !result_out_tready;
  end

  // The next tile and packet of the case
  task send_next;
    begin
      tile_beats = tile_beats + TILE_BEATS;
      particles = particles + packet_memory[packets_sent][31:16];
      particle_beats = particle_beats + 2 * packet_memory[packets_sent][31:16];
      returning = returning + packet_memory[packets_sent][31:16];
      packets_sent = packets_sent + 1;
      wait (results == returning);
    end
  endtask

  // RING MASTER
  reg [47:0] response;
  integer    byte_count;

  task ring_access(input write, input [7:0] address, input [31:0] data, output [31:0] value);
    integer b;
    reg [47:0] frame;
    begin
      frame = {data, address, write ? 2'b01 : 2'b00, 2'b00, NODE};
      for (b = 0; b < 6; b = b + 1) begin
        @(negedge ring_clk);
        ring_in_valid = 1'b1;
        ring_in_data = frame[8*b +: 8];
      end
      @(negedge ring_clk);
      ring_in_valid = 1'b0;
      byte_count = 0;
      while (byte_count < 6) begin
        @(posedge ring_clk);
        if (ring_out_valid) begin
          response[8*byte_count +: 8] = ring_out_data;
          byte_count = byte_count + 1;
        end
      end
      if (response[7:0] !== {4'b1000, NODE} || response[15:8] !== address) begin
        $display("ERROR ring response header %h for address %h", response[15:0], address);
        errors = errors + 1;
      end
      value = response[47:16];
      repeat (2) @(posedge ring_clk);
    end
  endtask

  // TAP MASTER
  task tap_step(input tms_value, input tdi_value, output tdo_value);
    begin
      @(negedge tck);
      tms = tms_value;
      tdi = tdi_value;
      @(posedge tck);
      tdo_value = tdo;
    end
  endtask

  task tap_instruction(input [3:0] code);
    integer b;
    reg ignored;
    begin
      tap_step(1'b1, 1'b0, ignored);             // Select-DR
      tap_step(1'b1, 1'b0, ignored);             // Select-IR
      tap_step(1'b0, 1'b0, ignored);             // Capture-IR
      tap_step(1'b0, 1'b0, ignored);             // Shift-IR
      for (b = 0; b < 4; b = b + 1)
        tap_step(b == 3, code[b], ignored);
      tap_step(1'b1, 1'b0, ignored);             // Update-IR
      tap_step(1'b0, 1'b0, ignored);             // Run-Test/Idle
    end
  endtask

  task tap_data(input integer length, input [66:0] data_in, output [66:0] data_out);
    integer b;
    reg ignored;
    reg bit_out;
    begin
      data_out = 67'd0;
      tap_step(1'b1, 1'b0, ignored);             // Select-DR
      tap_step(1'b0, 1'b0, ignored);             // Capture-DR
      tap_step(1'b0, 1'b0, ignored);             // Shift-DR
      for (b = 0; b < length; b = b + 1) begin
        tap_step(b == length - 1, data_in[b], bit_out);
        data_out[b] = bit_out;
      end
      tap_step(1'b1, 1'b0, ignored);             // Update-DR
      tap_step(1'b0, 1'b0, ignored);             // Run-Test/Idle
    end
  endtask

  // SEQUENCE
  reg [31:0] value;
  integer    index;
  reg [66:0] shifted;
  reg        ignored_tdo;
  integer    total;
  integer    mbist_start_cycle;
  integer    mbist_cycles;
  reg        fault;

  initial begin
    #1;
    repeat (16) @(posedge clk);
    fork
      repeat (4) @(posedge ring_clk);
      repeat (4) @(posedge tck);
    join
    if (particle_in_tready !== 1'b0 || tile_in_tready !== 1'b0 || result_out_tvalid !== 1'b0 || ring_out_valid !== 1'b0) begin
      $display("ERROR a port is ready or valid in reset");
      errors = errors + 1;
    end
    // The TAP's reset is released first, as at power-up, so that the wrappers are in
    // WS_BYPASS before the core leaves its reset.
    @(negedge tck) trst_n = 1'b1;
    @(negedge clk) rst_n = 1'b1;
    @(negedge ring_clk) ring_rst_n = 1'b1;
    repeat (4) @(posedge tck);
    if (^{particle_in_tready, tile_in_tready, result_out_tvalid, ring_out_valid, tdo, tdo_en} === 1'bx) begin
      $display("ERROR a control output is unknown after reset");
      errors = errors + 1;
    end

    // IDCODE after Test-Logic-Reset
    repeat (5) tap_step(1'b1, 1'b0, ignored_tdo);
    tap_step(1'b0, 1'b0, ignored_tdo);
    tap_data(32, 67'd0, shifted);
    if (shifted[31:0] !== 32'h0F6A0001) begin
      $display("ERROR IDCODE %h", shifted[31:0]);
      errors = errors + 1;
    end
    $display("IDCODE %h", shifted[31:0]);

    // Ring identification and status
    ring_access(1'b0, 8'h00, 32'd0, value);
    if (value !== 32'h46475031) begin
      $display("ERROR ID %h", value);
      errors = errors + 1;
    end
    ring_access(1'b0, 8'h0C, 32'd0, value);
    $display("STATUS %h after reset", value);

    // One tile and one packet, or the whole case
    streams_on = 1'b1;
    wait (results == returning);
    $display("%0d results at cycle %0d", results, cycle);
    repeat (400) @(posedge clk);
    if (results != returning) begin
      $display("ERROR %0d results, expected %0d", results, returning);
      errors = errors + 1;
    end
    for (index = 0; index < 4; index = index + 1)
      $display("FIGURE column %0d: particle_in beat 1 to lane_in beat 3 %0d..%0d cycles, lane_out_last to result_out %0d..%0d cycles",
               index, in_latency_min[index], in_latency_max[index], out_latency_min[index], out_latency_max[index]);

    // Result counts
    total = 0;
    for (index = 0; index < 8; index = index + 1) begin
      ring_access(1'b0, 8'h40 + 4 * index, 32'd0, value);
      total = total + value;
    end
    if (total != returning) begin
      $display("ERROR LANE_RESULTS add up to %0d", total);
      errors = errors + 1;
    end
    ring_access(1'b0, 8'h10, 32'd0, value);
    if (value !== (whole_stream ? meta[12] : 32'd0)) begin
      $display("ERROR ERRORS %h", value);
      errors = errors + 1;
    end
    if (whole_stream)
      for (index = 0; index < 6; index = index + 1) begin
        ring_access(1'b0, 8'h14 + 4 * index, 32'd0, value);
        if (value !== meta[6 + index]) begin
          $display("ERROR counter at %h is %0d, expected %0d", 8'h14 + 4 * index, value, meta[6 + index]);
          errors = errors + 1;
        end
      end
    if (whole_stream)
      ring_access(1'b1, 8'h10, 32'hFF, value);

    // RESETS
    // Each domain alone at its minimum length: a core reset under a waiting ring read,
    // a ring reset after a MASK write, then a TAP reset. Traffic must go on after each.
    if ($test$plusargs("resets") && !whole_stream) begin
      ring_access(1'b1, 8'h08, 32'hDF, value);
      fork
        ring_access(1'b0, 8'h0C, 32'd0, value);
        begin
          repeat (7) @(posedge ring_clk);
          @(negedge clk) rst_n = 1'b0;
          repeat (16) @(posedge clk);
          @(negedge clk) rst_n = 1'b1;
        end
      join
      $display("STATUS %h read across a core reset", value);
      send_next;
      value = 32'd0;
      while (value[1:0] !== 2'b01)
        ring_access(1'b0, 8'h0C, 32'd0, value);
      if (value[16:8] !== 9'h1DF) begin
        $display("ERROR STATUS %h after a core reset, the mask was not taken again", value);
        errors = errors + 1;
      end
      @(negedge ring_clk) ring_rst_n = 1'b0;
      repeat (4) @(posedge ring_clk);
      @(negedge ring_clk) ring_rst_n = 1'b1;
      // The node leaves reset two ring_clk edges later, and the frame starts right then
      @(negedge ring_clk);
      ring_access(1'b0, 8'h08, 32'd0, value);
      if (value !== 32'hFF) begin
        $display("ERROR MASK %h after a ring reset", value);
        errors = errors + 1;
      end
      send_next;
      value = 32'd0;
      while (value[1:0] !== 2'b01)
        ring_access(1'b0, 8'h0C, 32'd0, value);
      if (value[16:8] !== 9'h1FF) begin
        $display("ERROR STATUS %h after a ring reset", value);
        errors = errors + 1;
      end
      @(negedge tck) trst_n = 1'b0;
      repeat (4) @(posedge tck);
      @(negedge tck) trst_n = 1'b1;
      tap_step(1'b1, 1'b0, ignored_tdo);
      tap_step(1'b0, 1'b0, ignored_tdo);
      tap_data(32, 67'd0, shifted);
      if (shifted[31:0] !== 32'h0F6A0001) begin
        $display("ERROR IDCODE %h after a TAP reset", shifted[31:0]);
        errors = errors + 1;
      end
      send_next;
      $display("resets done, %0d results at cycle %0d", results, cycle);
    end

    // MBIST: refused while enabled, then taken after the enable is cleared
    if ($test$plusargs("mbist")) begin
      tap_instruction(4'b1000);
      tap_data(1, 67'd1, shifted);
      repeat (20) @(posedge tck);
      ring_access(1'b0, 8'h10, 32'd0, value);
      if (value !== 32'h80) begin
        $display("ERROR ERRORS %h after a refused MBIST start", value);
        errors = errors + 1;
      end
      ring_access(1'b1, 8'h04, 32'd0, value);
      value = 32'd0;
      while (value[16] !== 1'b0 || value[0] !== 1'b1)
        ring_access(1'b0, 8'h0C, 32'd0, value);
      fault = $test$plusargs("fault");
      tap_instruction(4'b1000);
      tap_data(1, 67'd1, shifted);
      wait (dut.mbist_running);
      mbist_start_cycle = cycle;
      // A stuck bit in macro 2 (bank 1, A) of u_lane_5 is MBIST_STATUS bit 45
      if (fault)
        force dut.u_lane_5.u_cache.u_bank_1_a.read_data[0] = 1'b1;
      wait (dut.mbist_done);
      mbist_cycles = cycle - mbist_start_cycle;
      release dut.u_lane_5.u_cache.u_bank_1_a.read_data[0];
      tap_instruction(4'b1001);
      tap_data(67, 67'd0, shifted);
      $display("FIGURE MBIST %0d cycles, status %h", mbist_cycles, shifted);
      if (shifted[2:0] !== 3'b010) begin
        $display("ERROR MBIST status bits %b", shifted[2:0]);
        errors = errors + 1;
      end
      if (shifted[66:3] !== (fault ? 64'd1 << 42 : 64'd0)) begin
        $display("ERROR MBIST fail flags %h", shifted[66:3]);
        errors = errors + 1;
      end
    end

    if (errors == 0)
      $display("SMOKE PASS");
    else
      $display("SMOKE FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #4000000;
    $display("SMOKE FAIL, timeout with %0d of %0d results", results, particles);
    $finish;
  end

endmodule
