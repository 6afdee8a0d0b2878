`timescale 1ns/1ps

module push_lane_tb;

  parameter MAC_LANES = 4;

  localparam CREDIT_WINDOW = MAC_LANES == 4 ? 64 : 96;   // gather cycles left once the slot credit may go
  localparam PARTICLES     = 15;
  localparam TILES         = 4;

  // CLOCKS AND PORTS
  reg clk  = 1'b0;
  reg wrck = 1'b0;

  always #0.625 clk = !clk;
  always #5 wrck = !wrck;

  reg         rst_n = 1'b0;
  reg  [63:0] lane_in_data = 64'd0;
  reg         lane_in_valid = 1'b0;
  reg         lane_in_last = 1'b0;
  reg         lane_in_marker = 1'b0;
  wire        lane_in_credit;
  wire [63:0] lane_out_data;
  wire        lane_out_valid;
  wire        lane_out_last;
  reg         lane_out_credit = 1'b0;
  reg         tile_write_valid = 1'b0;
  reg         tile_write_header = 1'b0;
  reg  [7:0]  tile_write_address = 8'd0;
  reg  [95:0] tile_write_data = 96'd0;
  wire        tile_buffer_free;
  reg         lane_enable = 1'b1;
  wire        lane_busy;
  reg         bist_mode = 1'b0;
  reg         bist_write = 1'b0;
  reg         bist_read = 1'b0;
  reg  [7:0]  bist_address = 8'd0;
  reg  [1:0]  bist_pattern = 2'd0;
  reg         bist_shift = 1'b0;
  reg         bist_chain_in = 1'b0;
  wire        bist_chain_out;
  wire [3:0]  scan_out;
  reg         wrstn = 1'b0;
  reg         wsi = 1'b0;
  reg         select_wir = 1'b0;
  reg         shift_wr = 1'b0;
  reg         capture_wr = 1'b0;
  reg         update_wr = 1'b0;
  wire        wso;

  push_lane #(
    .MAC_LANES (MAC_LANES)
  ) dut (
    .clk                (clk),
    .rst_n              (rst_n),
    .lane_in_data       (lane_in_data),
    .lane_in_valid      (lane_in_valid),
    .lane_in_last       (lane_in_last),
    .lane_in_marker     (lane_in_marker),
    .lane_in_credit     (lane_in_credit),
    .lane_out_data      (lane_out_data),
    .lane_out_valid     (lane_out_valid),
    .lane_out_last      (lane_out_last),
    .lane_out_credit    (lane_out_credit),
    .tile_write_valid   (tile_write_valid),
    .tile_write_header  (tile_write_header),
    .tile_write_address (tile_write_address),
    .tile_write_data    (tile_write_data),
    .tile_buffer_free   (tile_buffer_free),
    .lane_enable        (lane_enable),
    .lane_busy          (lane_busy),
    .bist_mode          (bist_mode),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_address       (bist_address),
    .bist_pattern       (bist_pattern),
    .bist_shift         (bist_shift),
    .bist_chain_in      (bist_chain_in),
    .bist_chain_out     (bist_chain_out),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            (4'd0),
    .scan_out           (scan_out),
    .wrck               (wrck),
    .wrstn              (wrstn),
    .wsi                (wsi),
    .select_wir         (select_wir),
    .shift_wr           (shift_wr),
    .capture_wr         (capture_wr),
    .update_wr          (update_wr),
    .wso                (wso)
  );

  // CASE FILES
  reg [104:0] tile_line [0:249*TILES-1];
  reg [63:0]  particle_beat [0:4*PARTICLES-1];
  reg [31:0]  expected_field [0:6*PARTICLES-1];
  reg [63:0]  expected_beat [0:2*PARTICLES-1];
  reg [31:0]  packet_size [0:TILES-1];
  reg [1023:0] cases;

  integer errors = 0;
  integer cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    if (!$value$plusargs("cases=%s", cases))
      cases = "build/lane/unit";
    $readmemh({cases, "/tiles.hex"}, tile_line);
    $readmemh({cases, "/particles.hex"}, particle_beat);
    $readmemh({cases, "/fields.hex"}, expected_field);
    $readmemh({cases, "/results.hex"}, expected_beat);
    $readmemh({cases, "/meta.hex"}, packet_size);
  end

  // INPUT CREDITS
  integer input_credits = 0;

  always @(posedge clk)
    if (lane_in_credit)
      input_credits <= input_credits + 1;

  integer arrival [0:PARTICLES-1];

  task send_particle;
    input integer index;
    integer beat;
    begin
      wait (input_credits > 0);
      @(negedge clk);
      input_credits = input_credits - 1;
      for (beat = 0; beat < 4; beat = beat + 1) begin
        lane_in_valid = 1'b1;
        lane_in_last  = beat == 3;
        lane_in_data  = particle_beat[4*index+beat];
        @(negedge clk);
      end
      arrival[index] = cycle;
      lane_in_valid = 1'b0;
      lane_in_last  = 1'b0;
    end
  endtask

  task send_marker;
    begin
      wait (input_credits > 0);
      @(negedge clk);
      input_credits  = input_credits - 1;
      lane_in_valid  = 1'b1;
      lane_in_last   = 1'b1;
      lane_in_marker = 1'b1;
      lane_in_data   = 64'd0;
      @(negedge clk);
      lane_in_valid  = 1'b0;
      lane_in_last   = 1'b0;
      lane_in_marker = 1'b0;
    end
  endtask

  // TILE BUS
  task write_tile;
    input integer tile;
    integer line;
    begin
      wait (tile_buffer_free);
      @(negedge clk);
      for (line = 0; line < 249; line = line + 1) begin
        tile_write_valid   = 1'b1;
        tile_write_header  = tile_line[249*tile+line][104];
        tile_write_address = tile_line[249*tile+line][103:96];
        tile_write_data    = tile_line[249*tile+line][95:0];
        @(negedge clk);
      end
      tile_write_valid  = 1'b0;
      tile_write_header = 1'b0;
      // The free flag answers the header write three cycles later.
      repeat (4) @(negedge clk);
    end
  endtask

  // FIELD CHECK
  integer fields_seen = 0;
  reg     traffic = 1'b1;

  always @(posedge clk)
    if (traffic && dut.u_convert.field_valid) begin
      if (dut.u_convert.field_value !== expected_field[fields_seen]
          || dut.u_convert.field_index !== fields_seen % 6) begin
        $display("FAIL field %0d of particle %0d: index %0d value %h, expected %h",
                 fields_seen % 6, fields_seen / 6, dut.u_convert.field_index,
                 dut.u_convert.field_value, expected_field[fields_seen]);
        errors = errors + 1;
      end
      fields_seen = fields_seen + 1;
    end

  // SLOT WAIT
  // Particles 1 to 5 find their tile loaded, so only the gather ahead holds them.
  integer starts = 0;
  integer worst_wait = 0;

  always @(posedge clk)
    if (dut.start_valid) begin
      if (starts >= 1 && starts <= 5 && cycle - arrival[starts] > worst_wait)
        worst_wait = cycle - arrival[starts];
      starts = starts + 1;
    end

  // RESULTS AND THEIR CREDITS
  // In the latency run the partition holds two to five beat credits at every edge, so
  // that no result waits for one.
  integer beats_seen = 0;
  integer credit_delay = 0;
  integer credits_owed = 2;
  integer credits_held = 0;
  integer credit_target = 2;
  reg     latency_run = 1'b0;

  always @(posedge clk) begin
    if (traffic && lane_out_valid) begin
      if (lane_out_data !== expected_beat[beats_seen] || lane_out_last !== beats_seen % 2) begin
        $display("FAIL result beat %0d: %h last %b, expected %h", beats_seen, lane_out_data,
                 lane_out_last, expected_beat[beats_seen]);
        errors = errors + 1;
      end
      beats_seen   = beats_seen + 1;
      credits_owed = credits_owed + 1;
    end
    if (lane_out_valid)
      credits_held = credits_held - 1;
  end

  always @(negedge clk) begin
    lane_out_credit = 1'b0;
    if (latency_run) begin
      if (cycle % 13 == 0)
        credit_target = 3 + (cycle * 7) % 3;
      if (credits_held < credit_target) begin
        lane_out_credit = 1'b1;
        credits_held    = credits_held + 1;
      end
    end else if (rst_n && credits_owed > 0) begin
      if (credit_delay == 0) begin
        lane_out_credit = 1'b1;
        credits_owed    = credits_owed - 1;
        credits_held    = credits_held + 1;
        credit_delay    = (cycle * 7) % 5;
      end else begin
        credit_delay = credit_delay - 1;
      end
    end
  end

  // LATENCY
  // From the edge that takes a particle's last beat at the pins to the edge that sees its
  // lane_out_last beat, while results never wait for credits
  localparam LATENCY_LIMIT  = MAC_LANES == 4 ? 256 : 384;
  localparam LATENCY_ROUNDS = 2;

  integer last_beat_cycle [0:63];
  integer latency_sent = 0;
  integer latency_beats = 0;
  integer latency_worst = 0;
  integer latency_worst_particle = -1;
  integer latency_low_credit = 0;
  integer latency;

  always @(posedge clk)
    if (latency_run) begin
      if (lane_in_valid && lane_in_last && !lane_in_marker) begin
        last_beat_cycle[latency_sent] = cycle;
        latency_sent = latency_sent + 1;
      end
      if (lane_out_valid) begin
        if (lane_out_data !== expected_beat[latency_beats % (2 * packet_size[0])] || lane_out_last !== latency_beats % 2) begin
          $display("FAIL latency run result beat %0d: %h last %b, expected %h", latency_beats, lane_out_data,
                   lane_out_last, expected_beat[latency_beats % (2 * packet_size[0])]);
          errors = errors + 1;
        end
        if (lane_out_last) begin
          latency = cycle - last_beat_cycle[latency_beats / 2];
          if (latency > latency_worst) begin
            latency_worst = latency;
            latency_worst_particle = latency_beats / 2;
          end
        end
        latency_beats = latency_beats + 1;
      end
      if (credits_held < 2)
        latency_low_credit = latency_low_credit + 1;
    end

  // MEMORY TEST STEPS
  task bist_step;
    input write;
    input read;
    input [7:0] address;
    input [1:0] pattern;
    begin
      @(negedge clk);
      bist_write   = write;
      bist_read    = read;
      bist_address = address;
      bist_pattern = pattern;
      @(negedge clk);
      bist_write = 1'b0;
      bist_read  = 1'b0;
    end
  endtask

  // WRAPPER STEPS
  task wrapper_shift;
    input wir;
    input bit_in;
    output bit_out;
    begin
      @(negedge wrck);
      select_wir = wir;
      shift_wr   = 1'b1;
      wsi        = bit_in;
      bit_out    = wso;
      @(negedge wrck);
      shift_wr = 1'b0;
    end
  endtask

  task wrapper_pulse;
    input wir;
    input capture;
    input update;
    begin
      @(negedge wrck);
      select_wir = wir;
      capture_wr = capture;
      update_wr  = update;
      @(negedge wrck);
      capture_wr = 1'b0;
      update_wr  = 1'b0;
    end
  endtask

  task load_instruction;
    input [2:0] code;
    integer i;
    reg unused;
    begin
      for (i = 0; i < 3; i = i + 1)
        wrapper_shift(1'b1, code[i], unused);
      wrapper_pulse(1'b1, 1'b0, 1'b1);
    end
  endtask

  // SEQUENCE
  integer index;
  integer tile;
  integer packet;
  integer i;
  integer chain_ones;
  reg [243:0] boundary;
  reg [15:0] chain;
  reg bit_out;

  initial begin
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    @(negedge wrck);
    @(negedge wrck);
    wrstn = 1'b1;

    // Initial credit and idle state after reset
    repeat (6) @(negedge clk);
    if (input_credits != 1 || lane_busy !== 1'b0 || tile_buffer_free !== 1'b1 || lane_out_valid !== 1'b0
        || lane_in_credit !== 1'b0 || lane_out_last !== 1'b0 || bist_chain_out !== 1'b0 || scan_out !== 4'd0
        || wso === 1'bx) begin
      $display("FAIL state after reset: credits %0d busy %b free %b", input_credits, lane_busy, tile_buffer_free);
      errors = errors + 1;
    end

    // Traffic: tiles on the bus while the packets and their markers follow
    fork
      begin
        for (tile = 0; tile < TILES; tile = tile + 1)
          write_tile(tile);
      end
      begin
        i = 0;
        for (packet = 0; packet < TILES; packet = packet + 1) begin
          for (index = 0; index < packet_size[packet]; index = index + 1) begin
            send_particle(i);
            i = i + 1;
          end
          send_marker;
        end
      end
    join

    wait (beats_seen == 2 * PARTICLES);
    repeat (40) @(negedge clk);
    if (fields_seen != 6 * PARTICLES || lane_busy !== 1'b0 || tile_buffer_free !== 1'b1
        || dut.u_cache.loaded !== 2'b00 || input_credits != 1) begin
      $display("FAIL drain: fields %0d busy %b free %b loaded %b credits %0d", fields_seen, lane_busy,
               tile_buffer_free, dut.u_cache.loaded, input_credits);
      errors = errors + 1;
    end

    traffic = 1'b0;

    // Latency: one tile, then its particles twice, each as soon as the slot credit comes
    latency_run = 1'b1;
    write_tile(0);
    for (packet = 0; packet < LATENCY_ROUNDS; packet = packet + 1)
      for (index = 0; index < packet_size[0]; index = index + 1)
        send_particle(index);
    send_marker;
    wait (latency_beats == 2 * LATENCY_ROUNDS * packet_size[0]);
    repeat (40) @(negedge clk);
    latency_run = 1'b0;
    $display("FIGURE worst_latency %0d", latency_worst);
    if (latency_worst > LATENCY_LIMIT) begin
      $display("FAIL latency %0d cycles (particle %0d of the latency run) above %0d", latency_worst,
               latency_worst_particle, LATENCY_LIMIT);
      errors = errors + 1;
    end
    if (latency_low_credit != 0) begin
      $display("FAIL latency run: result credits short in %0d cycles", latency_low_credit);
      errors = errors + 1;
    end
    if (lane_busy !== 1'b0 || tile_buffer_free !== 1'b1 || dut.u_cache.loaded !== 2'b00 || input_credits != 1) begin
      $display("FAIL drain after the latency run: busy %b free %b loaded %b credits %0d", lane_busy,
               tile_buffer_free, dut.u_cache.loaded, input_credits);
      errors = errors + 1;
    end

    // A disabled partition ignores the tile bus
    lane_enable = 1'b0;
    write_tile(0);
    if (dut.u_cache.loaded !== 2'b00 || lane_busy !== 1'b0) begin
      $display("FAIL disabled partition took a tile");
      errors = errors + 1;
    end
    lane_enable = 1'b1;

    // Memory test: solid and checkerboard words pass, then one planted word fails in macro 4
    @(negedge clk);
    bist_mode = 1'b1;
    repeat (3) @(negedge clk);
    bist_step(1'b1, 1'b0, 8'd5, 2'b00);
    bist_step(1'b1, 1'b0, 8'd6, 2'b10);
    bist_step(1'b1, 1'b0, 8'd7, 2'b11);
    bist_step(1'b0, 1'b1, 8'd6, 2'b10);
    bist_step(1'b0, 1'b1, 8'd7, 2'b11);
    bist_step(1'b0, 1'b1, 8'd5, 2'b00);
    repeat (3) @(negedge clk);
    if (dut.u_cache.fail_chain[8:1] !== 8'd0) begin
      $display("FAIL memory test flags %b on good words", dut.u_cache.fail_chain[8:1]);
      errors = errors + 1;
    end
    bist_mode = 1'b0;
    repeat (3) @(negedge clk);

    tile_write_valid   = 1'b1;
    tile_write_address = 8'd5;
    tile_write_data    = 96'd1 << 48;
    @(negedge clk);
    tile_write_valid = 1'b0;
    repeat (2) @(negedge clk);

    bist_mode = 1'b1;
    repeat (3) @(negedge clk);
    bist_step(1'b0, 1'b1, 8'd5, 2'b00);
    repeat (3) @(negedge clk);
    bist_chain_in = 1'b1;
    for (i = 0; i < 16; i = i + 1) begin
      bist_shift = i < 12;
      chain[i]   = bist_chain_out;
      @(negedge clk);
    end
    bist_shift = 1'b0;
    bist_mode  = 1'b0;

    // Macro 7 leaves first: three clean flags, macro 4's fail, four clean flags, then the chain input
    chain_ones = 0;
    for (i = 0; i < 16; i = i + 1)
      if (chain[i])
        chain_ones = chain_ones + 1;
    i = 0;
    while (i < 16 && !chain[i])
      i = i + 1;
    if (i < 3 || i > 6 || chain[i+1] || chain[i+2] || chain[i+3] || chain[i+4] || !chain[i+5]) begin
      $display("FAIL fail flag chain %b", chain);
      errors = errors + 1;
    end

    // Wrapper: bypass, sample of the boundary, external test drive of the outputs
    wrapper_shift(1'b0, 1'b1, bit_out);
    wrapper_shift(1'b0, 1'b0, bit_out);
    if (bit_out !== 1'b1) begin
      $display("FAIL wrapper bypass");
      errors = errors + 1;
    end

    lane_in_data = 64'h0123456789ABCDEF;
    load_instruction(3'b011);
    wrapper_pulse(1'b0, 1'b1, 1'b0);
    for (i = 0; i < 244; i = i + 1) begin
      wrapper_shift(1'b0, i >= 176 && i < 240 ? (64'hCAFEF00D12345678 >> (i - 176)) & 1 : i == 240, bit_out);
      boundary[i] = bit_out;
    end
    if (boundary[63:0] !== 64'h0123456789ABCDEF || boundary[174] !== 1'b1 || boundary[243] !== 1'b0
        || boundary[242] !== 1'b1 || boundary[240] !== 1'b0) begin
      $display("FAIL wrapper sample %h", boundary);
      errors = errors + 1;
    end
    wrapper_pulse(1'b0, 1'b0, 1'b1);
    load_instruction(3'b001);
    if (lane_out_data !== 64'hCAFEF00D12345678 || lane_out_valid !== 1'b1) begin
      $display("FAIL wrapper external test drive %h %b", lane_out_data, lane_out_valid);
      errors = errors + 1;
    end
    load_instruction(3'b000);
    if (lane_out_valid !== 1'b0) begin
      $display("FAIL wrapper bypass did not return the outputs");
      errors = errors + 1;
    end

    $display("FIGURE worst_slot_wait %0d", worst_wait);
    if (worst_wait > CREDIT_WINDOW + 2) begin
      $display("FAIL slot wait %0d above the credit window of %0d cycles", worst_wait, CREDIT_WINDOW);
      errors = errors + 1;
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  always @(posedge clk)
    if (errors > 20) begin
      $display("BENCH FAIL %0d errors", errors);
      $finish;
    end

  initial begin
    #200000;
    $display("BENCH FAIL watchdog: fields %0d beats %0d", fields_seen, beats_seen);
    $finish;
  end

endmodule
