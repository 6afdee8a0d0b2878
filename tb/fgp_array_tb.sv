`timescale 1ns/1ps

module fgp_array_tb;

  // LIMITS AND FIXED FIGURES
  // The top's fixed stages are those of column 0, the shortest, so far columns read
  // up to 9 cycles long.
  localparam integer TOP_LATENCY_STAGES = 9;
  localparam integer LATENCY_LIMIT = 256;        // 4 lanes, the default
  localparam integer CORE_RESET_CYCLES = 16;
  localparam integer READY_CYCLES = 37;          // from the release of rst_n, ring registers already set
  localparam integer RING_RESET_CYCLES = 4;
  localparam integer TAP_RESET_CYCLES = 4;
  localparam integer TAP_SETTLE_CYCLES = 4;      // Run-Test/Idle cycles that open an access after trst_n, beyond the synchronizer
  localparam integer MBIST_CYCLE_LIMIT = 50000;
  localparam integer TILE_BEATS = 249;
  localparam [31:0]  RING_ID = 32'h46475031;
  localparam [31:0]  IDCODE = 32'h0F6A0001;
  localparam [3:0]   NODE = 4'd5;

  // RING REGISTERS
  localparam [7:0] REG_ID = 8'h00;
  localparam [7:0] REG_CONTROL = 8'h04;
  localparam [7:0] REG_MASK = 8'h08;
  localparam [7:0] REG_STATUS = 8'h0C;
  localparam [7:0] REG_ERRORS = 8'h10;
  localparam [7:0] REG_COUNTERS = 8'h14;         // six counters from DROPPED_PACKETS on
  localparam [7:0] REG_LANE_RESULTS = 8'h40;

  localparam [31:0] STATUS_DRAINED = 32'h0000_0001;
  localparam [31:0] STATUS_PENDING = 32'h0000_0002;
  localparam [31:0] STATUS_MBIST = 32'h0000_0004;
  localparam [31:0] STATUS_MASK = 32'h0000_FF00;
  localparam [31:0] STATUS_ENABLE = 32'h0001_0000;
  localparam [31:0] ERROR_DISCARDED = 32'h20;
  localparam [31:0] ERROR_MBIST_REFUSED = 32'h80;

  // TAP INSTRUCTIONS
  localparam [3:0] IR_IDCODE = 4'b0001;
  localparam [3:0] IR_WRAPPER_INSTRUCTION = 4'b0100;
  localparam [3:0] IR_WRAPPER_DATA = 4'b0101;
  localparam [3:0] IR_MBIST_CONTROL = 4'b1000;
  localparam [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam [3:0] IR_BYPASS = 4'b1111;
  localparam [2:0] WS_BYPASS = 3'b000;
  localparam [2:0] WS_EXTEST = 3'b001;
  localparam [2:0] WS_INTEST = 3'b010;
  localparam [2:0] WS_SAMPLE = 3'b011;

  // boundary register cells of a partition, counted from wso
  localparam integer WBR_CELLS = 244;
  localparam integer CELL_IN_VALID = 64;
  localparam integer CELL_TILE_VALID = 68;
  localparam integer CELL_LANE_ENABLE = 174;
  localparam integer CELL_IN_CREDIT = 175;
  localparam integer CELL_OUT_DATA = 176;
  localparam integer CELL_OUT_VALID = 240;
  localparam integer CELL_OUT_LAST = 241;
  localparam integer CELL_BUFFER_FREE = 242;
  localparam integer CELL_BUSY = 243;
  localparam integer SCAN_LIMIT = 4096;
  localparam integer SEGMENT_LIMIT = 1200;       // longest boundary register taken for one partition

  localparam integer STALL_LIMIT = 20000;        // clk cycles without a handshake while results are due

  // CLOCKS
  // The three periods differ slightly from a ratio of whole numbers, so the edges of the
  // domains drift across each other during a run.
  real period_ns = 1.25;
  real ring_period_ns = 10.0073;
  real tck_period_ns = 40.0291;

  reg clk = 1'b0;
  reg clk_stopped = 1'b0;                          // holds clk low for the WS_EXTEST test
  reg ring_clk = 1'b0;
  reg tck = 1'b0;
  reg tck_stopped = 1'b0;                          // holds tck low for a TAP reset without tck edges
  real tck_stretch_ns = 0.0;                       // added once to a low phase of tck

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    forever begin
      #(period_ns / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  initial begin
    #3.3173;
    forever #(ring_period_ns / 2.0) ring_clk = ~ring_clk;
  end

  realtime ring_rise = 0.0;
  realtime ring_step = 10.0;

  always @(posedge ring_clk) begin
    ring_step = $realtime - ring_rise;
    ring_rise = $realtime;
  end

  initial begin
    #7.1911;
    forever begin
      #(tck_period_ns / 2.0);
      if (!tck && tck_stretch_ns > 0.0) begin
        #(tck_stretch_ns);
        tck_stretch_ns = 0.0;
      end
      if (!tck_stopped || tck)
        tck = ~tck;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DESIGN
  reg          rst_n = 1'b0;
  reg          ring_rst_n = 1'b0;
  reg          trst_n = 1'b0;
  reg          test_mode = 1'b0;
  reg          scan_en = 1'b0;
  reg  [35:0]  scan_in = 36'b0;
  wire [35:0]  scan_out;

  wire [127:0] particle_in_tdata;
  wire [16:0]  particle_in_tuser;
  wire         particle_in_tvalid;
  wire         particle_in_tlast;
  wire         particle_in_tready;
  wire [127:0] result_out_tdata;
  wire         result_out_tvalid;
  wire         result_out_tready;
  wire [127:0] tile_in_tdata;
  wire         tile_in_tuser;
  wire         tile_in_tvalid;
  wire         tile_in_tlast;
  wire         tile_in_tready;
  wire [7:0]   ring_in_data;
  wire         ring_in_valid;
  wire [7:0]   ring_out_data;
  wire         ring_out_valid;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire         tdo_en;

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
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

  // BENCH UNITS
  stream_source #(.USER_WIDTH(1)) u_tiles (
    .clk    (clk),
    .tdata  (tile_in_tdata),
    .tuser  (tile_in_tuser),
    .tlast  (tile_in_tlast),
    .tvalid (tile_in_tvalid),
    .tready (tile_in_tready)
  );

  stream_source #(.USER_WIDTH(17)) u_particles (
    .clk    (clk),
    .tdata  (particle_in_tdata),
    .tuser  (particle_in_tuser),
    .tlast  (particle_in_tlast),
    .tvalid (particle_in_tvalid),
    .tready (particle_in_tready)
  );

  result_checker u_results (
    .clk             (clk),
    .rst_n           (rst_n),
    .cycle           (cycle),
    .particle_tdata  (particle_in_tdata),
    .particle_tuser  (particle_in_tuser),
    .particle_tlast  (particle_in_tlast),
    .particle_tvalid (particle_in_tvalid),
    .particle_tready (particle_in_tready),
    .result_tdata    (result_out_tdata),
    .result_tvalid   (result_out_tvalid),
    .result_tready   (result_out_tready)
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

  scan_protocol u_scan_protocol (
    .clk       (clk),
    .scan_en   (scan_en),
    .test_mode (test_mode)
  );

  // ERRORS
  integer errors = 0;
  integer message_limit = 40;

  function automatic integer errors_total();
    errors_total = errors + u_results.errors + u_ring.errors + u_tap.errors + u_scan_protocol.errors;
  endfunction

  task automatic fail(input string text);
    errors = errors + 1;
    if (errors <= message_limit)
      $display("BENCH FAIL %0t ns cycle %0d %s", $time, cycle, text);
  endtask

  task automatic finish_run();
    integer total;
    total = errors_total();
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", total);
    end
    $finish;

    // The calling process stops here, so nothing runs on after a failed load.
    forever #1000;
  endtask

  // WRAPPER DRIVE
  // Set while some partition's wrapper is in WS_EXTEST or WS_INTEST, where the boundary
  // register drives the core's side of its ports.
  reg wrapper_drives = 1'b0;

  always @(negedge trst_n)
    wrapper_drives = 1'b0;

  // MBIST WORK
  // Set from a start through the TAP until MBIST_STATUS reads done or refused.
  reg bist_work = 1'b0;

`ifdef IDLE_ENABLES
  // IDLE ENABLES
  // Every clock gate's enable and every SRAM read is off while its unit holds no work. The
  // array holds none once its streams, results, ring frames, resets, MBIST and wrappers have
  // been quiet for IDLE_CYCLES. That covers the last tile write, marker and credit, and a
  // configuration change taken from the ring, which the core applies once drained for 32
  // cycles and which holds the loader for up to 31 more. The sign-off's bench may not reach
  // inside dut, and its mutant and gate-level runs have no such hierarchy, so this check is
  // built only with IDLE_ENABLES defined (make idle-enables).
  localparam integer IDLE_CYCLES = 128;
  localparam integer LANE_UNITS = 6;
  localparam integer TOP_GATES = 8;
  localparam integer GATES = TOP_GATES + 8 * LANE_UNITS;

  `define LANE_GATES(k) {dut.u_lane_``k.u_output_gate.enable, dut.u_lane_``k.u_push_gate.enable, \
                         dut.u_lane_``k.u_mac_gate.enable, dut.u_lane_``k.u_cache_gate.enable, \
                         dut.u_lane_``k.u_weight_gate.enable, dut.u_lane_``k.u_root_gate.enable}
  `define BANK_READ(k, bank) (dut.u_lane_``k.u_cache.bank.u_ram.ce_in && !dut.u_lane_``k.u_cache.bank.u_ram.we_in)
  `define LANE_READS(k) {`BANK_READ(k, u_bank_3_b), `BANK_READ(k, u_bank_3_a), `BANK_READ(k, u_bank_2_b), \
                         `BANK_READ(k, u_bank_2_a), `BANK_READ(k, u_bank_1_b), `BANK_READ(k, u_bank_1_a), \
                         `BANK_READ(k, u_bank_0_b), `BANK_READ(k, u_bank_0_a)}

  wire [GATES-1:0] gate_enables = {
    `LANE_GATES(7), `LANE_GATES(6), `LANE_GATES(5), `LANE_GATES(4),
    `LANE_GATES(3), `LANE_GATES(2), `LANE_GATES(1), `LANE_GATES(0),
    dut.g_column_gate[3].u_gate_collector.enable, dut.g_column_gate[2].u_gate_collector.enable,
    dut.g_column_gate[1].u_gate_collector.enable, dut.g_column_gate[0].u_gate_collector.enable,
    dut.u_gate_collector_west.enable, dut.u_gate_mbist.enable, dut.u_gate_distributor.enable,
    dut.u_gate_loader.enable
  };

  wire [63:0] sram_reads = {
    `LANE_READS(7), `LANE_READS(6), `LANE_READS(5), `LANE_READS(4),
    `LANE_READS(3), `LANE_READS(2), `LANE_READS(1), `LANE_READS(0)
  };

  function automatic string gate_name(input integer index);
    string top_names [0:TOP_GATES-1] = '{"u_gate_loader", "u_gate_distributor", "u_gate_mbist",
                                         "u_gate_collector_west", "g_column_gate[0].u_gate_collector",
                                         "g_column_gate[1].u_gate_collector", "g_column_gate[2].u_gate_collector",
                                         "g_column_gate[3].u_gate_collector"};
    string unit_names [0:LANE_UNITS-1] = '{"u_root_gate", "u_weight_gate", "u_cache_gate", "u_mac_gate",
                                          "u_push_gate", "u_output_gate"};
    if (index < TOP_GATES)
      gate_name = top_names[index];
    else
      gate_name = $sformatf("u_lane_%0d.%s", (index - TOP_GATES) / LANE_UNITS,
                            unit_names[(index - TOP_GATES) % LANE_UNITS]);
  endfunction

  function automatic string sram_name(input integer index);
    sram_name = $sformatf("u_lane_%0d.u_cache.u_bank_%0d_%s", index / 8, (index % 8) / 2, index % 2 ? "b" : "a");
  endfunction

  integer          quiet_cycles = 0;
  integer          idle_checks = 0;
  reg [GATES-1:0]  gates_reported = '0;
  reg [63:0]       reads_reported = '0;

  always @(posedge clk)
    if (!judging || !rst_n || !ring_rst_n || test_mode || bist_work || wrapper_drives || particle_in_tvalid || tile_in_tvalid
        || result_out_tvalid || ring_in_valid || u_results.outstanding != 0)
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;

  // Judged between edges, once a signal in each quiet stretch.
  always @(negedge clk)
    if (quiet_cycles < IDLE_CYCLES) begin
      gates_reported <= '0;
      reads_reported <= '0;
    end else begin
      idle_checks = idle_checks + 1;
      for (int i = 0; i < GATES; i++)
        if (gate_enables[i] !== 1'b0 && !gates_reported[i]) begin
          fail($sformatf("idle: clock gate %s enabled after %0d quiet cycles", gate_name(i), quiet_cycles));
          gates_reported[i] <= 1'b1;
        end
      for (int i = 0; i < 64; i++)
        if (sram_reads[i] !== 1'b0 && !reads_reported[i]) begin
          fail($sformatf("idle: SRAM %s read after %0d quiet cycles", sram_name(i), quiet_cycles));
          reads_reported[i] <= 1'b1;
        end
    end

  final
    $display("idle enables: judged in %0d cycles", idle_checks);
`endif

  // WATCHDOG
  real watchdog_us = 0.0;

  initial begin
    wait (watchdog_us > 0.0);
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: run not finished after %0.1f us", watchdog_us));
    finish_run();
  end

  // PORTS HELD IN RESET
  // Checked at every edge after the first one that a reset has covered.
  reg     judging = 1'b0;
  integer core_reset_age = 0;
  integer ring_reset_age = 0;
  integer tap_reset_age = 0;

  always @(posedge clk) begin
    if (judging && !rst_n && core_reset_age > 0) begin
      if (tile_in_tready)
        fail($sformatf("tile_in_tready high at edge %0d of a core reset", core_reset_age + 1));
      if (particle_in_tready)
        fail($sformatf("particle_in_tready high at edge %0d of a core reset", core_reset_age + 1));
      if (result_out_tvalid)
        fail($sformatf("result_out_tvalid high at edge %0d of a core reset", core_reset_age + 1));
    end
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
  end

  always @(posedge ring_clk) begin
    if (judging && !ring_rst_n && ring_reset_age > 0 && ring_out_valid)
      fail($sformatf("ring_out_valid high at edge %0d of a ring reset", ring_reset_age + 1));
    ring_reset_age <= ring_rst_n ? 0 : ring_reset_age + 1;
  end

  always @(posedge tck) begin
    if (judging && !trst_n && tap_reset_age > 0 && tdo_en)
      fail($sformatf("tdo_en high at edge %0d of a TAP reset", tap_reset_age + 1));
    tap_reset_age <= trst_n ? 0 : tap_reset_age + 1;
  end

  // With tck stopped the TAP reset has no edge to act on, so it must clear tdo_en at once.
  reg tdo_en_reported = 1'b0;

  always @(posedge clk)
    if (judging && !trst_n && tck_stopped && tdo_en !== 1'b0 && !tdo_en_reported) begin
      fail($sformatf("tdo_en %b while trst_n is low with tck stopped", tdo_en));
      tdo_en_reported = 1'b1;
    end

  // PARTICLE STREAM BLOCKING
  integer blocked_run = 0;
  integer blocked_longest = 0;

  always @(posedge clk)
    if (particle_in_tvalid && !particle_in_tready) begin
      blocked_run = blocked_run + 1;
      if (blocked_run > blocked_longest)
        blocked_longest = blocked_run;
    end else begin
      blocked_run = 0;
    end

  // RESETS
  // Each is asserted at some point inside a cycle, held for its minimum length counted in
  // rising edges, and released a little after an edge, so that a bench access driven at the
  // next falling edge meets the first rising edge after the reset.
  real release_fraction = 0.3;

  task automatic core_reset();
    rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #(period_ns * release_fraction);
    rst_n = 1'b1;
  endtask

  task automatic ring_reset();
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES) @(posedge ring_clk);
    #(ring_period_ns * release_fraction);
    ring_rst_n = 1'b1;
  endtask

  task automatic tap_reset();
    trst_n = 1'b0;
    repeat (TAP_RESET_CYCLES) @(posedge tck);
    #(tck_period_ns * release_fraction);
    trst_n = 1'b1;
  endtask

  // Moves to a random point inside the current clk cycle.
  task automatic random_phase();
    @(posedge clk);
    #(period_ns * (0.1 + 0.8 * ($urandom_range(999) / 1000.0)));
  endtask

  // CASES
  string  case_name = "";
  string  case_folder = "";
  reg [31:0] meta [0:15];
  reg [31:0] packet_words [0:1023];
  integer packet_first_tag [0:1024];
  integer case_clean = 0;

  // Counts the data lines of a case file, -1 when it cannot be opened.
  function automatic integer data_lines(input string path);
    integer handle;
    integer code;
    string  line;
    data_lines = -1;
    handle = $fopen(path, "r");
    if (handle == 0)
      return -1;
    data_lines = 0;
    while (!$feof(handle)) begin
      line = "";
      code = $fgets(line, handle);
      if (code > 0 && line.len() > 1 && line.substr(0, 1) != "//")
        data_lines = data_lines + 1;
    end
    $fclose(handle);
  endfunction

  task automatic case_file_check(input string file, input integer lines_expected);
    integer lines;
    lines = data_lines({case_folder, file});
    if (lines < 0) begin
      fail($sformatf("case file %s%s cannot be read", case_folder, file));
      finish_run();
    end
    if (lines_expected >= 0 && lines != lines_expected) begin
      fail($sformatf("case file %s%s holds %0d lines, meta.hex gives %0d", case_folder, file, lines,
                     lines_expected));
      finish_run();
    end
  endtask

  // Loads a case into both sources, which restart at its first beat and wait. The result
  // checker keeps its case until checker_take_case.
  task automatic case_read(input string name);
    integer tags;
    case_name = name;
    case_folder = {"tests/cases/", name, "/"};
    case_file_check("meta.hex", 16);
    $readmemh({case_folder, "meta.hex"}, meta);
    case_file_check("tiles.hex", meta[0]);
    case_file_check("particles.hex", meta[1]);
    case_file_check("expected.hex", meta[2]);
    case_file_check("packets.hex", meta[4]);
    if (meta[2] > 4096 || meta[4] > 1024) begin
      fail($sformatf("case %s is larger than the bench takes", name));
      finish_run();
    end
    $readmemh({case_folder, "packets.hex"}, packet_words, 0, meta[4] - 1);

    u_tiles.stop = 0;
    u_particles.stop = 0;
    u_tiles.restart(0);
    u_particles.restart(0);
    u_tiles.load({case_folder, "tiles.hex"}, meta[0]);
    u_particles.load({case_folder, "particles.hex"}, meta[1]);

    // packets of a clean case follow one another with their tiles, one tile a packet
    tags = 0;
    for (int p = 0; p < meta[4]; p++) begin
      packet_first_tag[p] = tags;
      tags = tags + packet_words[p][31:16];
    end
    packet_first_tag[meta[4]] = tags;
    case_clean = meta[0] == TILE_BEATS * meta[5] && meta[1] == 2 * meta[2] && meta[3] == meta[2]
                 && meta[4] == meta[5] && tags == meta[2] && meta[6] == 0 && meta[7] == 0 && meta[8] == 0
                 && meta[9] == 0 && meta[11] == 0;
  endtask

  task automatic checker_take_case();
    u_results.load({case_folder, "expected.hex"}, meta[2]);
    u_results.monitor_reset();
  endtask

  task automatic play_all();
    u_tiles.stop = meta[0];
    u_particles.stop = meta[1];
    u_results.arm(0, meta[2]);
  endtask

  // Packets first to last - 1 of a clean case, with their tiles, from where the sources stand.
  task automatic play_packets(input integer first, input integer last);
    if (!case_clean) begin
      fail($sformatf("case %s is not clean, packets cannot be played alone", case_name));
      finish_run();
    end
    u_tiles.stop = TILE_BEATS * last;
    u_particles.stop = 2 * packet_first_tag[last];
    u_results.arm(packet_first_tag[first], packet_first_tag[last]);
  endtask

  task automatic sources_at_packet(input integer packet);
    u_tiles.stop = 0;
    u_particles.stop = 0;
    u_tiles.restart(TILE_BEATS * packet);
    u_particles.restart(2 * packet_first_tag[packet]);
  endtask

  // WAITING
  task automatic wait_cycles(input integer count);
    repeat (count) @(posedge clk);
  endtask

  // Waits until every result due has come back, failing when nothing moves for too long.
  task automatic wait_results(input string what);
    longint start;
    start = cycle;
    while (u_results.outstanding > 0) begin
      @(posedge clk);
      if (cycle - start > STALL_LIMIT && cycle - u_results.last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("%s: %0d results still due, no progress for %0d cycles", what, u_results.outstanding,
                       STALL_LIMIT));
        u_results.report_missing();
        finish_run();
      end
    end
  endtask

  task automatic wait_streams(input string what);
    longint start;
    start = cycle;
    while (!(u_tiles.idle() && u_particles.idle())) begin
      @(posedge clk);
      if (cycle - start > 4 * STALL_LIMIT) begin
        fail($sformatf("%s: streams not taken, tile beat %0d of %0d, particle beat %0d of %0d", what,
                       u_tiles.next, u_tiles.stop, u_particles.next, u_particles.stop));
        finish_run();
      end
    end
  endtask

  task automatic wait_returned(input integer count);
    longint start;
    start = cycle;
    while (u_results.returned < count && cycle - start < 4 * STALL_LIMIT)
      @(posedge clk);
  endtask

  // Results that come late or twice show up in this time.
  task automatic settle();
    wait_cycles(1500);
  endtask

  // RING ACCESS
  task automatic ring_read(input [7:0] address, output reg [31:0] value);
    u_ring.read(address, value);
  endtask

  task automatic ring_write(input [7:0] address, input [31:0] data, output reg [31:0] value);
    u_ring.write(address, data, value);
  endtask

  task automatic ring_expect(input [7:0] address, input [31:0] expected, input [31:0] mask, input string name);
    reg [31:0] value;
    ring_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s reads %h, expected %h (bits %h)", name, value, expected, mask));
  endtask

  task automatic ring_write_expect(input [7:0] address, input [31:0] data, input [31:0] expected, input string name);
    reg [31:0] value;
    ring_write(address, data, value);
    if (value !== expected)
      fail($sformatf("write of %h to %s answers %h, expected %h", data, name, value, expected));
  endtask

  // A first access that may meet the node still in its reset: no answer is allowed once,
  // and the access is then repeated.
  task automatic ring_first_read(input [7:0] address, output reg [31:0] value);
    integer ok;
    integer dropped;
    u_ring.access(2'd0, address, 32'b0, 60, 0, value, ok);
    if (!ok) begin
      repeat (4) @(posedge ring_clk);
      u_ring.flush(dropped);
      u_ring.access(2'd0, address, 32'b0, 2000, 1, value, ok);
    end
  endtask

  reg [31:0] status_seen = 32'b0;

  task automatic wait_status(input [31:0] mask, input [31:0] value, input string what);
    longint start;
    start = cycle;
    ring_read(REG_STATUS, status_seen);
    while ((status_seen & mask) !== value) begin
      if (cycle - start > 4 * STALL_LIMIT) begin
        fail($sformatf("%s: STATUS %h, expected %h in bits %h", what, status_seen, value, mask));
        return;
      end
      ring_read(REG_STATUS, status_seen);
    end
  endtask

  function automatic [31:0] status_of(input [7:0] mask, input enable);
    status_of = STATUS_DRAINED | ({24'b0, mask} << 8) | (enable ? STATUS_ENABLE : 32'b0);
  endfunction

  localparam [31:0] STATUS_SETTLED = STATUS_DRAINED | STATUS_PENDING | STATUS_MBIST | STATUS_MASK | STATUS_ENABLE;

  // COUNTERS
  string  counter_names [0:5] = '{"DROPPED_PACKETS", "RETIRED_TILES", "TRUNCATED_PARTICLES", "TILE_ERRORS",
                                  "CONVERSION_ERRORS", "DISCARDED_BEATS"};
  integer expect_count [0:5] = '{0, 0, 0, 0, 0, 0};
  reg [31:0] expect_errors = 32'b0;

  task automatic expect_reset();
    for (int i = 0; i < 6; i++)
      expect_count[i] = 0;
    expect_errors = 32'b0;
    u_results.returned = 0;
  endtask

  task automatic expect_case();
    for (int i = 0; i < 6; i++) begin
      expect_count[i] = expect_count[i] + meta[6 + i];
      if (expect_count[i] > 65535)
        expect_count[i] = 65535;
    end
    expect_errors = expect_errors | meta[12];
  endtask

  task automatic check_counters(input string when);
    reg [31:0] value;
    for (int i = 0; i < 6; i++) begin
      ring_read(REG_COUNTERS + 4 * i, value);
      if (value !== expect_count[i])
        fail($sformatf("%s: %s reads %0d, expected %0d", when, counter_names[i], value, expect_count[i]));
    end
    ring_read(REG_ERRORS, value);
    if (value !== expect_errors)
      fail($sformatf("%s: ERRORS reads %h, expected %h", when, value, expect_errors));
  endtask

  reg [31:0] lanes [0:7];

  task automatic read_lanes();
    for (int i = 0; i < 8; i++)
      ring_read(REG_LANE_RESULTS + 4 * i, lanes[i]);
  endtask

  // LANE_RESULTS add up to the results returned since the core reset, and only the
  // partitions of the mask have any.
  task automatic check_lanes(input [7:0] mask, input string when);
    longint sum;
    read_lanes();
    sum = 0;
    for (int i = 0; i < 8; i++) begin
      sum = sum + lanes[i];
      if (!mask[i] && lanes[i] != 0)
        fail($sformatf("%s: LANE_RESULTS[%0d] is %0d outside mask %h", when, i, lanes[i], mask));
    end
    if (sum != u_results.returned)
      fail($sformatf("%s: LANE_RESULTS add up to %0d, %0d results returned", when, sum, u_results.returned));
  endtask

  // START
  task automatic power_up();
    // The reset pins fall at time zero, once every process has started, because a netlist
    // from random registers needs that edge to clear the synchronizers asynchronously. The
    // TAP's reset is released first, as at power-up: the spine stages that carry the
    // partitions' credits have no reset, so the wrappers must be in WS_BYPASS before the
    // core leaves its reset.
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    judging = 1'b1;
    fork
      begin
        repeat (CORE_RESET_CYCLES + 4) @(posedge clk);
        wait (trst_n);
        @(posedge clk);
        #(period_ns * release_fraction);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES + 1) @(posedge ring_clk);
        #(ring_period_ns * release_fraction);
        ring_rst_n = 1'b1;
      end
      begin
        repeat (TAP_RESET_CYCLES + 1) @(posedge tck);
        #(tck_period_ns * release_fraction);
        trst_n = 1'b1;
      end
    join
    expect_reset();
  endtask

  // With trst_n never asserted, TMS high for eight tck cycles puts the TAP in
  // Test-Logic-Reset before rst_n is released.
  task automatic power_up_by_tms();
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    judging = 1'b1;
    fork
      begin
        repeat (8) u_tap.move(1'b1);
        @(posedge clk);
        #(period_ns * release_fraction);
        rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES + 1) @(posedge ring_clk);
        #(ring_period_ns * release_fraction);
        ring_rst_n = 1'b1;
      end
    join
    expect_reset();
  endtask

  task automatic startup_checks();
    ring_expect(REG_ID, RING_ID, 32'hFFFF_FFFF, "ID");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "after reset");
  endtask

  // Plays a whole case and checks results, counters and the drained state.
  task automatic run_case(input string name, input integer gap_percent);
    integer returned_before;
    returned_before = u_results.returned;
    case_read(name);
    checker_take_case();
    u_tiles.set_gaps(gap_percent, 8);
    u_particles.set_gaps(gap_percent, 8);
    play_all();
    wait_results(name);
    wait_streams(name);
    settle();
    expect_case();
    check_counters(name);
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), {name, " drained"});
    $display("case %s: %0d results returned for %0d particles, packets of %0d to %0d particles", name,
             u_results.returned - returned_before, meta[2], u_results.packet_smallest, u_results.packet_largest);
  endtask

  // WORKLOAD
  task automatic test_workload();
    longint window;
    integer smallest;
    watchdog_us = 150.0;
    power_up();
    startup_checks();
    case_read("workload");
    checker_take_case();

    // The streams run without gaps, faster than the array takes particles, so particles
    // queue at the top and the latency is printed here but held to its limit in the stalls
    // runs.
    u_results.latency_mode = 1;
    u_results.latency_offset = TOP_LATENCY_STAGES;
    play_all();
    wait_results("workload");
    settle();

    window = u_results.last_result_cycle - u_results.first_particle_cycle;
    read_lanes();
    smallest = lanes[0];
    for (int i = 0; i < 8; i++) begin
      $display("LANE_RESULTS[%0d] %0d", i, lanes[i]);
      if (lanes[i] < smallest)
        smallest = lanes[i];
    end
    check_lanes(8'hFF, "workload");
    $display("workload: %0d particles in %0d cycles from the first particle beat to the last result",
             u_results.returned, window);
    $display("packet sizes seen: smallest %0d, largest %0d particles, %0d packets", u_results.packet_smallest,
             u_results.packet_largest, u_results.packets_seen);
    $display("latency maximum %0d cycles at the ports with the particle stream queued (tag %0d, %0d particles, %0d top stages taken off)",
             u_results.latency_max, u_results.latency_max_tag, u_results.latency_count, TOP_LATENCY_STAGES);
    if (u_results.returned > 0)
      $display("FIGURE cycles_per_particle %0.3f", real'(window) / u_results.returned);
    if (smallest > 0)
      $display("FIGURE partition_cycles_per_particle %0.3f", real'(window) / smallest);
    else
      fail("a partition returned no result");
    if (u_results.packet_smallest != meta[13] || u_results.packet_largest != meta[14])
      fail($sformatf("packet sizes seen %0d to %0d, case gives %0d to %0d", u_results.packet_smallest,
                     u_results.packet_largest, meta[13], meta[14]));

    expect_case();
    check_counters("workload");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "workload drained");
  endtask

  // STALLS
  task automatic backpressure(input integer holds);
    integer choice;
    integer held;
    integer waiting;
    held = 0;
    while (u_results.outstanding > 0) begin
      choice = $urandom_range(3);
      if (held == 0 || (choice == 0 && held < holds)) begin
        // Results held long enough for the array to fill and every credit to be taken.
        // The first hold comes at once, while enough particles wait to fill the array.
        waiting = (u_particles.stop - u_particles.next) / 2;
        held = held + 1;
        blocked_longest = 0;
        u_results.ready_mode = 2;
        wait_cycles(2500);
        $display("results held 2500 cycles with %0d particles waiting: particle stream blocked for %0d cycles at most",
                 waiting, blocked_longest);
        if (held == 1 && waiting >= 64 && blocked_longest < 1000)
          fail($sformatf("results held but the particle stream was blocked for only %0d cycles", blocked_longest));
      end else if (choice == 1) begin
        u_results.ready_mode = 0;
        wait_cycles($urandom_range(300, 20));
      end else begin
        u_results.ready_mode = 1;
        u_results.ready_percent = $urandom_range(80, 20);
        wait_cycles($urandom_range(800, 50));
      end
    end
    u_results.ready_mode = 0;
  endtask

  task automatic test_stalls(input integer seed);
    string  name;
    integer split;
    watchdog_us = 300.0;
    if (!$value$plusargs("case=%s", name))
      name = seed % 2 == 1 ? "workload" : "stress";
    power_up();
    startup_checks();
    case_read(name);
    checker_take_case();

    // split at the packet that ends the first half of the particles
    split = 1;
    while (split < meta[4] - 1 && 2 * packet_first_tag[split] < meta[2])
      split = split + 1;

    // Latency with no result backpressure. Particles arrive at random spacings no shorter
    // than the array's service time, packets a gather apart so that the end-of-tile markers
    // have left the slots, and tiles run ahead. No particle then waits at the top for a
    // credit or a tile, and the time taken at the ports is the partition's latency plus the
    // top's fixed stages.
    u_tiles.set_gaps(5, 4);
    u_particles.set_pace(2, 12, 40, 120);
    u_results.latency_mode = 2;
    u_results.latency_limit = LATENCY_LIMIT;
    u_results.latency_offset = TOP_LATENCY_STAGES;
    u_results.ready_mode = 0;
    u_tiles.stop = meta[0];
    while (u_tiles.accepted < TILE_BEATS)
      @(posedge clk);
    wait_cycles(40);
    play_packets(0, split);
    u_tiles.stop = meta[0];
    wait_results("stalls without backpressure");
    $display("latency maximum %0d cycles (tag %0d, %0d particles with arrival gaps, %0d top stages taken off)",
             u_results.latency_max, u_results.latency_max_tag, u_results.latency_count, TOP_LATENCY_STAGES);
    $display("FIGURE latency_max %0d", u_results.latency_max);

    // random backpressure with gaps, including holds that fill the array
    u_results.latency_mode = 0;
    u_tiles.set_gaps(35, 12);
    u_particles.set_gaps(35, 12);
    play_packets(split, meta[4]);
    u_tiles.stop = meta[0];
    fork
      backpressure(2);
      wait_results("stalls with backpressure");
    join
    wait_streams("stalls");
    settle();
    expect_case();
    check_counters("stalls");
    check_lanes(8'hFF, "stalls");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "stalls drained");
    $display("case %s with stalls: %0d results returned for %0d particles", name, u_results.returned, meta[2]);
  endtask

  // SINGLE CASES
  task automatic test_case(input string name);
    watchdog_us = 120.0;
    power_up();
    startup_checks();
    run_case(name, 10);
    check_lanes(8'hFF, name);
    if (expect_errors != 0) begin
      ring_write_expect(REG_ERRORS, expect_errors, 32'b0, "ERRORS");
      expect_errors = 32'b0;
      check_counters({name, " after ERRORS cleared"});
    end
  endtask

  // The cancel case follows the stress case. With the B field at zero each push returns
  // v = FMA(k, E, m), and every such sum cancels down to a leading one between bits 0 and
  // 44 of the 48-bit product.
  task automatic test_stress();
    test_case("stress");
    run_case("cancel", 10);
    check_lanes(8'hFF, "cancel");
  endtask

  // CORE RESET
  task automatic test_reset_core();
    reg [47:0] bytes;
    longint    start;
    integer    found;
    integer    lost;
    integer    point;
    watchdog_us = 200.0;
    power_up();
    startup_checks();

    // a mask that the core reset must keep
    ring_write_expect(REG_MASK, 32'hF7, 32'hF7, "MASK");
    wait_status(STATUS_SETTLED, status_of(8'hF7, 1'b1), "mask F7");

    case_read("workload");
    checker_take_case();
    u_tiles.set_gaps(10, 4);
    u_particles.set_gaps(10, 4);
    play_all();
    point = $urandom_range(meta[3] * 3 / 4, 40);
    wait_returned(point);
    wait_cycles($urandom_range(60));

    // A read of a core register whose frame ends as the reset begins must be answered
    // after the reset with the reset value.
    u_ring.flush(found);
    u_ring.send(u_ring.frame(2'd0, NODE, REG_LANE_RESULTS, 32'b0));
    #(period_ns * 0.37);
    $display("core reset in cycle %0d, %0d results returned", cycle, u_results.returned);
    fork
      core_reset();
      case_read("short");
    join
    if (u_ring.receive_queue.size() != 0)
      fail("read that met the core reset answered before the reset ended");
    u_results.reset_in_flight(lost);
    $display("%0d particles in flight at the core reset", lost);
    checker_take_case();
    expect_reset();
    u_tiles.set_gaps(0, 1);
    u_particles.set_gaps(0, 1);
    play_all();

    u_ring.receive(2000, bytes, start, found);
    if (!found)
      fail("no response to the read that met the core reset");
    else if (bytes[47:16] !== 32'b0 || bytes[15:8] != REG_LANE_RESULTS)
      fail($sformatf("read that met the core reset answers %h, expected LANE_RESULTS[0] of 0", bytes));

    wait_results("short after core reset");
    wait_streams("short after core reset");
    settle();
    expect_case();
    check_counters("after core reset");
    ring_expect(REG_MASK, 32'hF7, 32'hFFFF_FFFF, "MASK after core reset");
    ring_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL after core reset");
    wait_status(STATUS_SETTLED, status_of(8'hF7, 1'b1), "core reset, fresh copy");
    check_lanes(8'hF7, "after core reset");

    // a reset with the array drained loses nothing
    random_phase();
    fork
      core_reset();
      case_read("short_b");
    join
    checker_take_case();
    expect_reset();
    play_all();
    wait_results("short_b after a clean reset");
    wait_streams("short_b after a clean reset");
    settle();
    expect_case();
    check_counters("after a clean reset");
    check_lanes(8'hF7, "after a clean reset");
    $display("clean reset: %0d of %0d particles returned, first packet of %0d whole", u_results.returned,
             meta[2], packet_words[0][31:16]);
  endtask

  // CORE RESET AT THE TILE-NUMBER WRAP
  // The workload's tile numbers pass from 65535 to 0 between two packets. The core is reset
  // in the cycle after the tile port takes the header of tile 0, and again in the cycle after
  // the particle port takes the first beat of packet 0. The sources then start again at tile
  // and packet 0, as an upstream sender does after a reset.
  function automatic integer wrap_packet();
    wrap_packet = -1;
    for (int p = 1; p < meta[4]; p++)
      if (packet_words[p][15:0] == 16'h0000 && packet_words[p - 1][15:0] == 16'hFFFF)
        wrap_packet = p;
  endfunction

  // Counts the clk edges from the release of rst_n to the one after which each ready is high.
  task automatic ready_delays(output integer tile_wait, output integer particle_wait);
    tile_wait = -1;
    particle_wait = -1;
    for (int count = 1; count <= 200 && (tile_wait < 0 || particle_wait < 0); count++) begin
      @(posedge clk);
      @(negedge clk);
      if (tile_wait < 0 && tile_in_tready)
        tile_wait = count;
      if (particle_wait < 0 && particle_in_tready)
        particle_wait = count;
    end
  endtask

  task automatic reset_at_wrap(input integer wrap, input string what);
    integer lost;
    integer tile_wait;
    integer particle_wait;
    $display("core reset at the %s in cycle %0d, %0d results returned", what, cycle, u_results.returned);
    fork
      core_reset();
      sources_at_packet(wrap);
    join
    u_results.reset_in_flight(lost);
    expect_reset();
    play_packets(wrap, wrap + 2);
    ready_delays(tile_wait, particle_wait);
    $display("%0d particles in flight, readies high %0d and %0d cycles after the release", lost, tile_wait,
             particle_wait);
    if (tile_wait != READY_CYCLES || particle_wait != READY_CYCLES)
      fail($sformatf("reset at the %s: tile_in_tready after %0d cycles, particle_in_tready after %0d, expected %0d",
                     what, tile_wait, particle_wait, READY_CYCLES));
    wait_results({"tiles 0 and 1 after the reset at the ", what});
    wait_streams({"tiles 0 and 1 after the reset at the ", what});
    settle();
    check_counters({"after the reset at the ", what});
    check_lanes(8'hFF, {"after the reset at the ", what});
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), {"after the reset at the ", what});
  endtask

  task automatic test_wrap_reset();
    integer wrap;
    watchdog_us = 150.0;
    power_up();
    startup_checks();
    case_read("workload");
    wrap = wrap_packet();
    if (wrap < 2 || wrap + 2 > meta[4]) begin
      fail("case workload has no tile-number wrap with two packets on each side");
      finish_run();
    end

    checker_take_case();
    sources_at_packet(wrap - 2);
    play_packets(wrap - 2, wrap + 1);
    wait (u_tiles.next > TILE_BEATS * wrap);
    reset_at_wrap(wrap, "header of tile 0");

    checker_take_case();
    sources_at_packet(wrap - 1);
    play_packets(wrap - 1, wrap + 1);
    wait (u_particles.next > 2 * packet_first_tag[wrap]);
    reset_at_wrap(wrap, "first beat of packet 0");
  endtask

  // RING AND TAP RESETS
  task automatic test_reset_ring();
    reg [31:0] value;
    reg [3:0]  captured;
    bit [SCAN_LIMIT-1:0] out;
    integer    seen_pending;
    watchdog_us = 250.0;
    power_up();
    startup_checks();
    ring_write_expect(REG_MASK, 32'h0F, 32'h0F, "MASK");
    wait_status(STATUS_SETTLED, status_of(8'h0F, 1'b1), "mask 0F");

    // ring reset in mid-traffic: the reset copy waits for the drain
    case_read("workload");
    checker_take_case();
    play_all();
    wait_returned(40);
    @(posedge ring_clk);
    #(ring_period_ns * 0.61);
    $display("ring reset with %0d results returned", u_results.returned);
    ring_reset();
    ring_first_read(REG_MASK, value);
    if (value !== 32'hFF)
      fail($sformatf("MASK after ring reset reads %h", value));
    ring_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after ring reset");

    // While the old mask is active, the change must show as pending.
    seen_pending = 0;
    ring_read(REG_STATUS, status_seen);
    while ((status_seen & STATUS_MASK) == 32'h0F00 && u_results.outstanding > 0) begin
      seen_pending = seen_pending + 1;
      if (!(status_seen & STATUS_PENDING))
        fail($sformatf("STATUS %h after ring reset: old mask active without a pending change", status_seen));
      ring_read(REG_STATUS, status_seen);
    end
    $display("mask 0F active for %0d STATUS reads after the ring reset", seen_pending);
    wait_status(STATUS_MASK | STATUS_ENABLE | STATUS_PENDING, status_of(8'hFF, 1'b1) & ~STATUS_DRAINED,
                "reset copy applied");
    wait_results("workload across ring reset");
    wait_streams("workload across ring reset");
    settle();
    expect_case();
    check_counters("after ring reset");
    read_lanes();
    for (int i = 4; i < 8; i++)
      if (lanes[i] == 0)
        fail($sformatf("LANE_RESULTS[%0d] is 0 after mask FF applied", i));
    check_lanes(8'hFF, "after ring reset");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "after ring reset");

    // TAP reset in mid-traffic, with the controller left in Shift-DR of BYPASS
    u_tap.idle(2);
    u_tap.shift_ir(IR_BYPASS, captured);
    u_tap.enter_shift_dr(3);
    case_read("short");
    checker_take_case();
    play_all();
    wait_returned(u_results.returned + 20);
    @(posedge tck);
    #(tck_period_ns * 0.27);
    tap_reset();
    u_tap.idle(TAP_SETTLE_CYCLES);
    u_tap.shift_dr('0, 32, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE after TAP reset reads %h", out[31:0]));
    wait_results("short across TAP reset");
    wait_streams("short across TAP reset");
    settle();
    expect_case();
    check_counters("after TAP reset");
    check_lanes(8'hFF, "after TAP reset");
  endtask

  // ALL RESETS
  // Inputs toggle at random before the first reset, so the design starts from whatever
  // state that leaves.
  task automatic noise(input integer cycles);
    u_results.judging = 0;
    u_ring.judging = 0;
    u_results.ready_mode = 1;
    u_results.ready_percent = 50;
    u_tiles.noise = 1;
    u_particles.noise = 1;
    u_ring.noise = 1;
    u_tap.noise = 1;
    wait_cycles(cycles);
    u_tiles.noise = 0;
    u_particles.noise = 0;
    u_ring.noise = 0;
    u_tap.noise = 0;
    u_results.ready_mode = 0;
  endtask

  // All three resets asserted together at their minimum lengths, each followed by an access
  // in the first cycle after it ends.
  task automatic all_resets(input string next_case);
    reg [31:0] value;
    bit [SCAN_LIMIT-1:0] out;
    integer lost;
    integer dropped;
    judging = 1'b1;
    fork
      begin
        fork
          core_reset();
          case_read(next_case);
        join
        u_results.reset_in_flight(lost);
        u_results.judging = 1;
        checker_take_case();
        expect_reset();
        play_all();
      end
      begin
        ring_reset();
        u_ring.flush(dropped);
        u_ring.judging = 1;
        ring_first_read(REG_MASK, value);
        if (value !== 32'hFF)
          fail($sformatf("MASK after all resets reads %h", value));
      end
      begin
        tap_reset();
        u_tap.idle(TAP_SETTLE_CYCLES);
        u_tap.shift_dr('0, 32, out);
        if (out[31:0] !== IDCODE)
          fail($sformatf("IDCODE after all resets reads %h", out[31:0]));
      end
    join
  endtask

  task automatic test_reset_all();
    reg [47:0] bytes;
    longint    start;
    integer    found;
    integer    point;
    integer    packet;
    reg [7:0]  mask;
    reg [7:0]  masks [0:3];
    watchdog_us = 400.0;
    masks = '{8'h3C, 8'hC3, 8'h5A, 8'hA5};

    // random start of the core and the ring, with the TAP reset at power-up
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    trst_n = 1'b1;
    #0;
    trst_n = 1'b0;
    fork
      noise($urandom_range(400, 100));
      begin
        repeat (TAP_RESET_CYCLES + 1) @(posedge tck);
        #(tck_period_ns * release_fraction);
        trst_n = 1'b1;
      end
    join
    random_phase();
    all_resets("short");
    wait_results("short after all resets");
    wait_streams("short after all resets");
    settle();
    expect_case();
    check_counters("after all resets");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "after all resets");
    check_lanes(8'hFF, "after all resets");

    // all resets in mid-traffic with a changed mask
    ring_write_expect(REG_MASK, 32'h3C, 32'h3C, "MASK");
    wait_status(STATUS_SETTLED, status_of(8'h3C, 1'b1), "mask 3C");
    case_read("workload");
    checker_take_case();
    play_all();
    point = $urandom_range(meta[3] * 3 / 4, 40);
    wait_returned(point);
    wait_cycles($urandom_range(60));
    random_phase();
    $display("all resets in cycle %0d, %0d results returned", cycle, u_results.returned);
    all_resets("short_b");
    wait_results("short_b after all resets");
    wait_streams("short_b after all resets");
    settle();
    expect_case();
    check_counters("after all resets in traffic");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "after all resets in traffic");
    check_lanes(8'hFF, "after all resets in traffic");

    // core reset in each cycle of the transfer of a MASK write to the core
    case_read("short");
    for (int offset = 0; offset < 64; offset++) begin
      mask = masks[offset % 4];
      packet = offset % 4;
      u_ring.flush(found);
      u_ring.send(u_ring.frame(2'd1, NODE, REG_MASK, {24'b0, mask}));
      repeat (offset) @(posedge clk);
      #(period_ns * (0.1 + 0.8 * ($urandom_range(999) / 1000.0)));
      core_reset();
      expect_reset();
      u_ring.receive(2000, bytes, start, found);
      if (!found)
        fail($sformatf("no response to the MASK write, core reset %0d cycles after it", offset));
      else if (bytes[47:16] !== {24'b0, mask})
        fail($sformatf("MASK write answers %h, core reset %0d cycles after it", bytes, offset));
      ring_expect(REG_MASK, {24'b0, mask}, 32'hFFFF_FFFF, "MASK");
      wait_status(STATUS_SETTLED, status_of(mask, 1'b1), $sformatf("core reset %0d cycles into a MASK write", offset));
      checker_take_case();
      sources_at_packet(packet);
      play_packets(packet, packet + 1);
      wait_results($sformatf("packet after core reset %0d cycles into a MASK write", offset));
      wait_streams("packet after core reset");
      if (offset % 8 == 7)
        check_lanes(mask, $sformatf("core reset %0d cycles into a MASK write", offset));
    end
    settle();
    check_counters("after the core resets");

    // ring reset in each ring cycle of the same transfer
    for (int offset = 0; offset < 8; offset++) begin
      ring_write_expect(REG_MASK, 32'h0F, 32'h0F, "MASK");
      wait_status(STATUS_SETTLED, status_of(8'h0F, 1'b1), "mask 0F");
      u_ring.flush(found);
      u_ring.send(u_ring.frame(2'd1, NODE, REG_MASK, 32'hF0));
      repeat (offset) @(posedge ring_clk);
      #(ring_period_ns * 0.43);
      ring_reset();
      repeat (40) @(posedge ring_clk);
      u_ring.flush(found);
      ring_expect(REG_MASK, 32'hFF, 32'hFFFF_FFFF, "MASK after ring reset");
      wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), $sformatf("ring reset %0d cycles into a MASK write", offset));
    end
    packet = 1;
    checker_take_case();
    sources_at_packet(packet);
    play_packets(packet, packet + 1);
    wait_results("packet after the ring resets");
    wait_streams("packet after the ring resets");
    settle();
    check_counters("after the ring resets");
  endtask

  // CONFIGURATION
  task automatic test_config();
    reg [31:0] value;
    reg [31:0] earlier [0:7];
    integer    accepted_tiles;
    integer    held_beats;
    integer    tags_done;
    watchdog_us = 300.0;
    power_up_by_tms();

    // registers after reset
    ring_expect(REG_ID, RING_ID, 32'hFFFF_FFFF, "ID");
    ring_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL");
    ring_expect(REG_MASK, 32'hFF, 32'hFFFF_FFFF, "MASK");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "after reset");
    check_counters("after reset, the TAP reset by TMS alone");
    check_lanes(8'h00, "after reset");
    ring_write_expect(REG_ID, 32'h0, RING_ID, "ID");
    ring_expect(REG_ID, RING_ID, 32'hFFFF_FFFF, "ID after a write");
    ring_write_expect(REG_COUNTERS, 32'h1234, 32'h0, "DROPPED_PACKETS");
    for (int address = 8'h2C; address < 8'h40; address += 4) begin
      ring_write_expect(address, 32'hFFFF_FFFF, 32'h0, $sformatf("unused %h", address));
      ring_expect(address, 32'h0, 32'hFFFF_FFFF, $sformatf("unused %h", address));
    end
    ring_expect(8'h60, 32'h0, 32'hFFFF_FFFF, "unused 60");
    ring_expect(8'hFC, 32'h0, 32'hFFFF_FFFF, "unused FC");
    ring_write_expect(REG_MASK, 32'h5A, 32'h5A, "MASK");
    ring_write_expect(REG_MASK, 32'hFF, 32'hFF, "MASK");

    // frames that are not requests to this node pass unchanged
    u_ring.pass(u_ring.frame(2'd0, NODE ^ 4'd1, REG_ID, 32'h0));
    u_ring.pass(u_ring.frame(2'd1, NODE ^ 4'd2, REG_MASK, 32'h12345678));
    u_ring.pass(u_ring.frame(2'd0, NODE ^ 4'd4, REG_STATUS, 32'hCAFE0000));
    u_ring.pass(u_ring.frame(2'd1, NODE ^ 4'd8, REG_CONTROL, 32'h0));
    u_ring.pass(u_ring.frame(2'd2, NODE, REG_MASK, 32'h0000_00A5));
    u_ring.pass(u_ring.frame(2'd2, NODE ^ 4'd3, REG_ID, 32'hFFFF_FFFF));
    ring_expect(REG_MASK, 32'hFF, 32'hFFFF_FFFF, "MASK after frames for other nodes");
    ring_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after frames for other nodes");

    // With no partition in the mask the intake stays closed, though the enable is set, and
    // the packet offered meanwhile is taken whole once a mask applies.
    ring_write_expect(REG_MASK, 32'h00, 32'h00, "MASK");
    wait_status(STATUS_SETTLED, status_of(8'h00, 1'b1), "mask 00");
    case_read("short");
    checker_take_case();
    play_packets(0, 1);
    wait_cycles(2000);
    if (u_tiles.accepted != 0 || u_particles.accepted != 0)
      fail($sformatf("mask 00 with the enable set: %0d tile beats and %0d particle beats taken", u_tiles.accepted,
                     u_particles.accepted));
    ring_expect(REG_STATUS, status_of(8'h00, 1'b1), STATUS_SETTLED, "STATUS with mask 00 and traffic offered");
    ring_write_expect(REG_MASK, 32'hFF, 32'hFF, "MASK");
    wait_results("packet offered under mask 00");
    wait_streams("packet offered under mask 00");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "mask FF after mask 00");
    check_counters("after mask 00");

    // traffic on a partial mask
    ring_write_expect(REG_MASK, 32'hA5, 32'hA5, "MASK");
    wait_status(STATUS_SETTLED, status_of(8'hA5, 1'b1), "mask A5");
    run_case_mask("short", 8'hA5);
    read_lanes();
    for (int i = 0; i < 8; i++)
      if (8'hA5 >> i & 1 && lanes[i] == 0)
        fail($sformatf("LANE_RESULTS[%0d] is 0 in mask A5", i));

    // a stray beat between packets, then ERRORS cleared by writing ones
    u_particles.append({6'b0, 1'b0, 17'h0_012C, 32'hFFFF_0000, 96'h0});
    u_particles.stop = u_particles.count;
    wait_streams("stray beat");
    wait_cycles(50);
    expect_count[5] = expect_count[5] + 1;
    expect_errors = expect_errors | ERROR_DISCARDED;
    check_counters("after a stray beat");
    ring_write_expect(REG_ERRORS, 32'h0, expect_errors, "ERRORS");
    ring_write_expect(REG_ERRORS, ERROR_DISCARDED, 32'h0, "ERRORS");
    expect_errors = 32'b0;
    check_counters("after ERRORS cleared");

    // enable cleared with a loaded tile waiting for its packet
    ring_write_expect(REG_MASK, 32'hFF, 32'hFF, "MASK");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "mask FF");
    case_read("short_b");
    checker_take_case();
    u_tiles.stop = meta[0];
    u_particles.stop = 2 * packet_first_tag[1];
    u_results.arm(0, meta[2]);
    while (u_tiles.accepted < 2 * TILE_BEATS)
      @(posedge clk);
    wait_cycles(40);
    ring_write_expect(REG_CONTROL, 32'h0, 32'h0, "CONTROL");
    u_particles.stop = meta[1];
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b0), "enable cleared");
    accepted_tiles = u_tiles.accepted / TILE_BEATS;
    $display("enable cleared: %0d tiles taken, %0d tile beats, drained with %0d results returned", accepted_tiles,
             u_tiles.accepted, u_results.returned);
    held_beats = u_tiles.accepted;
    wait_cycles(2000);
    if (u_tiles.accepted != held_beats)
      fail("tile beats taken with the enable cleared and drained");
    if (u_tiles.accepted % TILE_BEATS != 0)
      fail($sformatf("tile intake stopped inside a tile, after %0d beats", u_tiles.accepted));
    tags_done = packet_first_tag[accepted_tiles < meta[4] ? accepted_tiles : meta[4]];
    for (int tag = 0; tag < tags_done; tag++)
      if (!u_results.seen[tag]) begin
        fail($sformatf("tag %0d of a taken tile not returned before the drain", tag));
        break;
      end
    ring_write_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
    wait_results("short_b after the enable set again");
    wait_streams("short_b after the enable set again");
    settle();
    expect_case();
    check_counters("after the enable cleared");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "enable set again");

    // mask change while running
    case_read("short");
    checker_take_case();
    play_all();
    wait_returned(u_results.returned + 8);
    ring_write_expect(REG_MASK, 32'h0F, 32'h0F, "MASK");
    wait_status(STATUS_MASK | STATUS_PENDING, status_of(8'h0F, 1'b1) & STATUS_MASK, "mask change applied");
    read_lanes();
    for (int i = 0; i < 8; i++)
      earlier[i] = lanes[i];
    wait_results("short across a mask change");
    wait_streams("short across a mask change");
    settle();
    expect_case();
    read_lanes();
    for (int i = 4; i < 8; i++)
      if (lanes[i] != earlier[i])
        fail($sformatf("LANE_RESULTS[%0d] went from %0d to %0d after mask 0F applied", i, earlier[i], lanes[i]));
    if (lanes[0] + lanes[1] + lanes[2] + lanes[3] == earlier[0] + earlier[1] + earlier[2] + earlier[3])
      fail("no results after the mask change");
    check_counters("after a mask change");
    check_lanes(8'hFF, "after a mask change");

    // configuration after a core reset: the ring registers hold, the core takes them again
    ring_write_expect(REG_CONTROL, 32'h0, 32'h0, "CONTROL");
    wait_status(STATUS_SETTLED, status_of(8'h0F, 1'b0), "enable cleared");
    random_phase();
    core_reset();
    expect_reset();
    ring_expect(REG_MASK, 32'h0F, 32'hFFFF_FFFF, "MASK after core reset");
    ring_expect(REG_CONTROL, 32'h0, 32'hFFFF_FFFF, "CONTROL after core reset");
    wait_status(STATUS_SETTLED, status_of(8'h0F, 1'b0), "core reset with the enable cleared");
    check_counters("after core reset");
    case_read("short_b");
    checker_take_case();
    play_all();
    wait_cycles(1500);
    if (u_tiles.accepted != 0 || u_results.returned != 0)
      fail($sformatf("traffic taken with the enable cleared: %0d tile beats, %0d results", u_tiles.accepted,
                     u_results.returned));
    ring_write_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
    wait_results("short_b after the enable set");
    wait_streams("short_b after the enable set");
    settle();
    expect_case();
    check_counters("short_b after core reset");
    check_lanes(8'h0F, "short_b after core reset");
    wait_status(STATUS_SETTLED, status_of(8'h0F, 1'b1), "short_b after core reset");

    // configuration after a ring reset: reset values, counters kept
    read_lanes();
    for (int i = 0; i < 8; i++)
      earlier[i] = lanes[i];
    @(posedge ring_clk);
    #(ring_period_ns * 0.71);
    ring_reset();
    ring_first_read(REG_MASK, value);
    if (value !== 32'hFF)
      fail($sformatf("MASK after ring reset reads %h", value));
    ring_expect(REG_CONTROL, 32'h1, 32'hFFFF_FFFF, "CONTROL after ring reset");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "after ring reset");
    check_counters("after ring reset");
    read_lanes();
    for (int i = 0; i < 8; i++)
      if (lanes[i] != earlier[i])
        fail($sformatf("LANE_RESULTS[%0d] changed by a ring reset", i));
    run_case_mask("short", 8'hFF);

    // Test mode with scan off: every clock gate open and the reset synchronizers bypassed,
    // the function unchanged. The mode changes only under reset, at a shift-cycle boundary.
    random_phase();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(4);
    u_scan_protocol.next_boundary();
    test_mode = 1'b1;
    fork
      core_reset();
      ring_reset();
      tap_reset();
    join
    expect_reset();
    startup_checks();
    run_case("short_b", 10);
    check_lanes(8'hFF, "test mode");
    random_phase();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    trst_n = 1'b0;
    wait_cycles(4);
    u_scan_protocol.next_boundary();
    test_mode = 1'b0;
    fork
      core_reset();
      ring_reset();
      tap_reset();
    join
    expect_reset();
    startup_checks();
  endtask

  // Plays a whole case under a mask and checks that only its partitions worked.
  task automatic run_case_mask(input string name, input [7:0] mask);
    reg [31:0] earlier [0:7];
    read_lanes();
    for (int i = 0; i < 8; i++)
      earlier[i] = lanes[i];
    case_read(name);
    checker_take_case();
    play_all();
    wait_results(name);
    wait_streams(name);
    settle();
    expect_case();
    check_counters(name);
    read_lanes();
    for (int i = 0; i < 8; i++)
      if (!mask[i] && lanes[i] != earlier[i])
        fail($sformatf("%s: LANE_RESULTS[%0d] went from %0d to %0d outside mask %h", name, i, earlier[i], lanes[i],
                       mask));
    check_lanes(8'hFF, name);
  endtask

  // TAP
  function automatic [23:0] wir_vector(input [2:0] lane0, input [2:0] lane3, input [2:0] lane5, input [2:0] lane7);
    // lane 0 is nearest tdi, so its instruction is shifted in last
    wir_vector = {lane0, WS_BYPASS, WS_BYPASS, lane3, WS_BYPASS, lane5, WS_BYPASS, lane7};
  endfunction

  task automatic wir_write(input [23:0] value);
    bit [SCAN_LIMIT-1:0] out;
    bit [3:0] captured;
    u_tap.shift_ir(IR_WRAPPER_INSTRUCTION, captured);
    u_tap.shift_dr({value, value}, 48, out);
    if (out[47:24] !== value)
      fail($sformatf("WIR chain passes %h for %h", out[47:24], value));
    wrapper_drives = 1'b0;
    for (int i = 0; i < 8; i++)
      if (value[3 * i +: 3] == WS_EXTEST || value[3 * i +: 3] == WS_INTEST)
        wrapper_drives = 1'b1;
  endtask

  // Length of the selected data register, found by where a marker comes out, and the bits
  // that it captured.
  task automatic measure_length(input integer limit, output integer length, output bit [SCAN_LIMIT-1:0] captured);
    bit [SCAN_LIMIT-1:0] data;
    bit [SCAN_LIMIT-1:0] out;
    bit [63:0] marker;
    marker = {$urandom, $urandom};
    marker[0] = 1'b1;
    data = '0;
    data[63:0] = marker;
    u_tap.shift_dr(data, limit + 64, out);
    length = -1;
    for (int p = 0; p <= limit && length < 0; p++)
      if (out[p +: 64] == marker)
        length = p;
    captured = out;
  endtask

  task automatic capture(input integer length, output bit [SCAN_LIMIT-1:0] captured);
    bit [SCAN_LIMIT-1:0] out;
    u_tap.shift_dr('0, length, out);
    captured = out;
    for (int i = length; i < SCAN_LIMIT; i++)
      captured[i] = 1'b0;
  endtask

  function automatic integer ones(input bit [SCAN_LIMIT-1:0] value);
    ones = 0;
    for (int i = 0; i < SCAN_LIMIT; i++)
      ones = ones + value[i];
  endfunction

  function automatic integer first_one(input bit [SCAN_LIMIT-1:0] value, input integer from);
    first_one = -1;
    for (int i = from; i < SCAN_LIMIT && first_one < 0; i++)
      if (value[i])
        first_one = i;
  endfunction

  task automatic mask_apply(input [7:0] mask, input enable);
    ring_write_expect(REG_MASK, {24'b0, mask}, {24'b0, mask}, "MASK");
    wait_status(STATUS_SETTLED, status_of(mask, enable), $sformatf("mask %h", mask));
  endtask

  task automatic mbist_start();
    bit [SCAN_LIMIT-1:0] out;
    bit [3:0] captured;
    bist_work = 1'b1;
    u_tap.shift_ir(IR_MBIST_CONTROL, captured);
    u_tap.shift_dr({{(SCAN_LIMIT-1){1'b0}}, 1'b1}, 1, out);
  endtask

  task automatic mbist_status(output bit [66:0] status);
    bit [SCAN_LIMIT-1:0] out;
    u_tap.shift_dr('0, 67, out);
    status = out[66:0];
    if (!status[0] && (status[1] || status[2]))
      bist_work = 1'b0;
  endtask

  // running, done and refused alone
  task automatic mbist_flags(output bit [2:0] flags);
    bit [SCAN_LIMIT-1:0] out;
    bit [3:0] captured;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    u_tap.shift_dr('0, 3, out);
    flags = out[2:0];
    if (!flags[0] && (flags[1] || flags[2]))
      bist_work = 1'b0;
  endtask

  // An MBIST start whose Update-DR comes lead clk cycles after the first byte of a CONTROL
  // write that sets the enable, with a packet and its tile offered. Either the start is
  // refused and the enable applies, or the run goes with the change pending to its end. A
  // STATUS read that shows the run must find no beat taken before it was sent.
  task automatic mbist_against_enable(input integer lead, input integer packet, output integer refused);
    reg [31:0] value;
    bit [2:0]  flags;
    realtime   first_byte;
    longint    start;
    integer    tiles_before;
    integer    particles_before;
    integer    tiles_seen;
    integer    particles_seen;
    integer    run_seen;
    integer    complained;
    string     what;
    what = $sformatf("MBIST start %0d cycles after the enable write", lead);
    ring_write_expect(REG_CONTROL, 32'h0, 32'h0, "CONTROL");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b0), {what, ": enable cleared"});
    checker_take_case();
    sources_at_packet(packet);
    play_packets(packet, packet + 1);
    tiles_before = u_tiles.accepted;
    particles_before = u_particles.accepted;

    // The tck and ring_clk edges keep nearly one phase, so a tck low phase is stretched to
    // put the start's Update-DR, the 16th rising tck edge of its scans, exactly lead clk
    // cycles after the ring_clk edge that takes the frame's first byte.
    @(negedge tck);
    first_byte = $realtime + 16.5 * tck_period_ns - lead * period_ns;
    tck_stretch_ns = ring_rise - first_byte;
    while (tck_stretch_ns < 0.0)
      tck_stretch_ns = tck_stretch_ns + ring_step;
    first_byte = first_byte + tck_stretch_ns;
    fork
      begin
        mbist_start();
        start = cycle;
      end
      begin
        @(posedge ring_clk);
        while ($realtime + ring_step < first_byte - 0.1)
          @(posedge ring_clk);
        #0.01;
        ring_write_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
      end
    join

    run_seen = 0;
    complained = 0;
    value = 32'b0;
    while (!(value & STATUS_ENABLE) && cycle - start < 2 * MBIST_CYCLE_LIMIT) begin
      tiles_seen = u_tiles.accepted;
      particles_seen = u_particles.accepted;
      ring_read(REG_STATUS, value);
      if (value & STATUS_MBIST) begin
        if (!complained && ((value & STATUS_ENABLE) || !(value & STATUS_PENDING))) begin
          fail($sformatf("%s: STATUS %h, MBIST running without the enable change pending", what, value));
          complained = 1;
        end
        if (!complained && (tiles_seen != tiles_before || particles_seen != particles_before)) begin
          fail($sformatf("%s: %0d tile and %0d particle beats taken before a STATUS read that shows the run", what,
                         tiles_seen - tiles_before, particles_seen - particles_before));
          complained = 1;
        end
        run_seen = 1;
      end
    end
    if (!(value & STATUS_ENABLE))
      fail($sformatf("%s: STATUS %h, the enable never applied", what, value));

    ring_read(REG_ERRORS, value);
    refused = (value & ERROR_MBIST_REFUSED) != 0;
    mbist_flags(flags);
    if (refused && run_seen)
      fail($sformatf("%s: ERRORS %h shows the start refused after a run", what, value));
    else if (refused && !flags[2])
      fail($sformatf("%s: ERRORS %h but MBIST_STATUS %b not refused", what, value, flags));
    else if (!refused && !run_seen)
      fail($sformatf("%s: ERRORS %h, the start neither refused nor run", what, value));
    else if (!refused && (!flags[1] || flags[2]))
      fail($sformatf("%s: MBIST_STATUS %b after the run, expected done", what, flags));
    if (refused)
      ring_write_expect(REG_ERRORS, ERROR_MBIST_REFUSED, 32'b0, "ERRORS");
    wait_results(what);
    wait_streams(what);
  endtask

  // Polls MBIST_STATUS until done. Returns the clk cycles from the start's Update-DR.
  task automatic mbist_wait(input longint start, input string what, output longint cycles);
    bit [66:0] status;
    bit [3:0]  captured;
    integer    polls;
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    polls = 0;
    status = '0;
    while (!status[1] && cycle - start < 2 * MBIST_CYCLE_LIMIT) begin
      mbist_status(status);
      polls = polls + 1;
    end
    cycles = cycle - start;
    if (!status[1])
      fail($sformatf("%s: MBIST not done after %0d cycles", what, cycles));
    else if (cycles > MBIST_CYCLE_LIMIT)
      fail($sformatf("%s: MBIST done only after %0d cycles", what, cycles));
    if (status[0])
      fail($sformatf("%s: MBIST_STATUS %h shows running with done", what, status));
    if (status[66:3] != 64'b0)
      fail($sformatf("%s: MBIST fail flags %h", what, status[66:3]));
    $display("%s: MBIST done, seen at poll %0d, %0d clk cycles after the start, fail flags %h", what, polls,
             cycles, status[66:3]);
  endtask

  // CLOCK STOP
  task automatic clock_stop();
    clk_stopped = 1'b1;
    if (clk)
      @(negedge clk);
  endtask

  task automatic clock_edges(input integer count);
    repeat (count) begin
      clk_stopped = 1'b0;
      @(posedge clk);
      clk_stopped = 1'b1;
      @(negedge clk);
    end
  endtask

  // WRAPPER OF U_LANE_6
  // The other partitions are in WS_BYPASS, so the scan is the lane's cells between two WBY bits.
  task automatic lane6_instruction(input [2:0] code);
    wir_write({18'b0, code, WS_BYPASS});
  endtask

  task automatic lane6_scan(input bit [WBR_CELLS-1:0] cells, output bit [WBR_CELLS-1:0] held);
    bit [SCAN_LIMIT-1:0] data;
    bit [SCAN_LIMIT-1:0] out;
    bit [3:0] captured;
    data = '0;
    data[WBR_CELLS:1] = cells;
    u_tap.shift_ir(IR_WRAPPER_DATA, captured);
    u_tap.shift_dr(data, WBR_CELLS + 7, out);
    held = out[WBR_CELLS:1];
  endtask

  // enabled, both buffers free, no beat on any port
  function automatic bit [WBR_CELLS-1:0] idle_cells();
    idle_cells = '0;
    idle_cells[CELL_LANE_ENABLE] = 1'b1;
    idle_cells[CELL_BUFFER_FREE] = 1'b1;
  endfunction

  // One result is driven onto the output pins of u_lane_6 under WS_EXTEST, one beat for each
  // clk edge, with clk stopped while the cells are scanned. It must come out of result_out as
  // driven. The lane's core then stays in WS_INTEST with idle inputs until the merge stage has
  // returned the two credits, because the core never spent them.
  task automatic extest_result();
    bit [WBR_CELLS-1:0] cells;
    bit [WBR_CELLS-1:0] held;
    bit [127:0] beats;
    bit [127:0] seen_data;
    reg [31:0]  results_before;
    reg [31:0]  results_after;
    integer     seen;
    beats = {$urandom, $urandom, $urandom, $urandom};
    ring_read(REG_LANE_RESULTS + 4 * 6, results_before);

    // preload with an idle partition, and the idle pins seen by WS_SAMPLE
    lane6_instruction(WS_SAMPLE);
    lane6_scan(idle_cells(), held);
    if (held[CELL_LANE_ENABLE] !== 1'b1 || held[CELL_BUFFER_FREE] !== 1'b1 || held[CELL_BUSY] !== 1'b0
        || held[CELL_OUT_VALID] !== 1'b0 || held[CELL_IN_VALID] !== 1'b0 || held[CELL_TILE_VALID] !== 1'b0
        || held[CELL_IN_CREDIT] !== 1'b0)
      fail($sformatf("WS_SAMPLE of idle u_lane_6: enable %b free %b busy %b out valid %b in valid %b tile valid %b credit %b",
                     held[CELL_LANE_ENABLE], held[CELL_BUFFER_FREE], held[CELL_BUSY], held[CELL_OUT_VALID],
                     held[CELL_IN_VALID], held[CELL_TILE_VALID], held[CELL_IN_CREDIT]));

    // two result beats from the update stage
    lane6_instruction(WS_EXTEST);
    u_results.judging = 0;
    clock_stop();
    cells = idle_cells();
    cells[CELL_OUT_VALID] = 1'b1;
    cells[CELL_OUT_DATA +: 64] = beats[63:0];
    lane6_scan(cells, held);
    clock_edges(1);
    cells[CELL_OUT_LAST] = 1'b1;
    cells[CELL_OUT_DATA +: 64] = beats[127:64];
    lane6_scan(cells, held);
    clock_edges(1);
    lane6_scan(idle_cells(), held);
    lane6_instruction(WS_INTEST);
    clk_stopped = 1'b0;

    seen = 0;
    for (int i = 0; i < 400; i++) begin
      @(negedge clk);
      if (result_out_tvalid && result_out_tready) begin
        seen = seen + 1;
        seen_data = result_out_tdata;
      end
    end
    if (seen != 1)
      fail($sformatf("WS_EXTEST on u_lane_6: %0d results for one driven", seen));
    else if (seen_data !== beats)
      fail($sformatf("WS_EXTEST on u_lane_6: result %h for beats %h", seen_data, beats));
    else
      $display("WS_EXTEST on u_lane_6: result %h driven by the update stage and returned", beats);
    u_results.returned = u_results.returned + seen;
    u_results.judging = 1;
    lane6_instruction(WS_BYPASS);
    ring_read(REG_LANE_RESULTS + 4 * 6, results_after);
    if (results_after != results_before + seen)
      fail($sformatf("WS_EXTEST on u_lane_6: LANE_RESULTS[6] from %0d to %0d", results_before, results_after));
  endtask

  task automatic test_tap();
    bit [SCAN_LIMIT-1:0] out;
    bit [SCAN_LIMIT-1:0] first;
    bit [SCAN_LIMIT-1:0] second;
    bit [SCAN_LIMIT-1:0] difference;
    bit [3:0]  captured;
    bit [66:0] status;
    bit [15:0] pattern;
    bit [3:0]  codes [0:2];
    reg [31:0] value;
    integer    length;
    integer    single = 0;
    integer    refused;
    string     outcomes;
    integer    position;
    integer    position_low;
    integer    position_high;
    longint    start;
    longint    cycles;
    watchdog_us = 900.0;
    power_up();

    // A TAP reset in Shift-DR with tck stopped, held while the array takes a packet. The
    // reset has no tck edge to act on, so tdo_en must fall at once.
    u_tap.idle(TAP_SETTLE_CYCLES);
    u_tap.enter_shift_dr(3);
    tck_stopped = 1'b1;
    @(negedge tck);
    #(tck_period_ns * 0.3);
    if (tdo_en !== 1'b1)
      fail("tdo_en low in Shift-DR ahead of the TAP reset");
    trst_n = 1'b0;
    case_read("short");
    checker_take_case();
    play_packets(0, 1);
    wait_results("packet with trst_n low and tck stopped");
    wait_streams("packet with trst_n low and tck stopped");
    check_counters("after a packet with trst_n low and tck stopped");
    tck_stopped = 1'b0;
    tap_reset();

    // IDCODE after the reset, and after Test-Logic-Reset by TMS
    u_tap.idle(TAP_SETTLE_CYCLES);
    u_tap.shift_dr('0, 32, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE after trst_n reads %h", out[31:0]));
    u_tap.shift_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captures %b", captured));
    u_tap.reset_by_tms();
    u_tap.shift_dr('0, 32, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE after Test-Logic-Reset reads %h", out[31:0]));
    u_tap.shift_ir(IR_IDCODE, captured);
    u_tap.shift_dr('0, 32, out);
    if (out[31:0] !== IDCODE)
      fail($sformatf("IDCODE instruction reads %h", out[31:0]));

    // BYPASS for its own code and for unused ones
    codes = '{IR_BYPASS, 4'b0000, 4'b0110};
    for (int c = 0; c < 3; c++) begin
      pattern = $urandom;
      u_tap.shift_ir(codes[c], captured);
      if (captured !== 4'b0001)
        fail($sformatf("instruction register captures %b", captured));
      u_tap.shift_dr({{(SCAN_LIMIT-16){1'b0}}, pattern}, 17, out);
      if (out[16:0] !== {pattern, 1'b0})
        fail($sformatf("instruction %b: bypass gives %b for %b", codes[c], out[16:0], pattern));
    end

    // wrapper bypass registers, eight in series
    u_tap.shift_ir(IR_WRAPPER_DATA, captured);
    measure_length(64, length, out);
    if (length != 8)
      fail($sformatf("WRAPPER_DATA after reset is %0d bits, expected 8 WBY", length));
    wir_write(wir_vector(WS_BYPASS, WS_BYPASS, WS_BYPASS, WS_BYPASS));
    u_tap.shift_ir(IR_WRAPPER_DATA, captured);
    measure_length(64, length, out);
    if (length != 8)
      fail($sformatf("WRAPPER_DATA with WS_BYPASS is %0d bits, expected 8", length));

    // MBIST refused during traffic and while enabled
    case_read("short");
    checker_take_case();
    play_all();
    wait_returned(10);
    mbist_start();
    u_tap.shift_ir(IR_MBIST_STATUS, captured);
    mbist_status(status);
    if (!status[2] || status[0])
      fail($sformatf("MBIST start during traffic: MBIST_STATUS %h, expected refused and not running", status));
    ring_read(REG_ERRORS, value);
    if (!(value & ERROR_MBIST_REFUSED))
      fail($sformatf("MBIST start during traffic: ERRORS %h without bit 7", value));
    wait_results("short across a refused MBIST start");
    wait_streams("short across a refused MBIST start");
    settle();
    expect_case();
    expect_errors = expect_errors | ERROR_MBIST_REFUSED;
    check_counters("after a refused MBIST start");
    ring_write_expect(REG_ERRORS, ERROR_MBIST_REFUSED, expect_errors & ~ERROR_MBIST_REFUSED, "ERRORS");
    expect_errors = expect_errors & ~ERROR_MBIST_REFUSED;
    mbist_start();
    ring_read(REG_ERRORS, value);
    if (!(value & ERROR_MBIST_REFUSED))
      fail($sformatf("MBIST start with the enable set: ERRORS %h without bit 7", value));
    ring_read(REG_STATUS, value);
    if (value & STATUS_MBIST)
      fail($sformatf("MBIST start with the enable set: STATUS %h shows MBIST running", value));
    ring_write_expect(REG_ERRORS, ERROR_MBIST_REFUSED, expect_errors, "ERRORS");

    // MBIST with the enable cleared and the array drained
    ring_write_expect(REG_CONTROL, 32'h0, 32'h0, "CONTROL");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b0), "enable cleared for MBIST");
    mbist_start();
    start = cycle;
    ring_read(REG_STATUS, value);
    if (!(value & STATUS_MBIST))
      fail($sformatf("STATUS %h does not show MBIST running", value));
    mbist_wait(start, "MBIST", cycles);
    $display("FIGURE mbist_cycles %0d", cycles);
    ring_read(REG_STATUS, value);
    if (value & STATUS_MBIST)
      fail($sformatf("STATUS %h shows MBIST running after done", value));

    // a TAP reset in the middle of a run leaves it running
    mbist_start();
    start = cycle;
    wait_cycles(1000);
    @(posedge tck);
    #(tck_period_ns * 0.19);
    tap_reset();
    u_tap.idle(TAP_SETTLE_CYCLES);
    mbist_wait(start, "MBIST across a TAP reset", cycles);
    ring_expect(REG_ERRORS, expect_errors, 32'hFFFF_FFFF, "ERRORS after MBIST");

    // MBIST starts against an enable, over leads of the ring frame that bring both to the
    // core in the same and in nearby cycles. The enable wins from a lead of about 17 cycles.
    outcomes = "";
    case_read("short");
    for (int lead = 8; lead <= 26; lead++) begin
      mbist_against_enable(lead, lead % 4, refused);
      outcomes = {outcomes, refused ? "e" : "r"};
    end
    $display("MBIST start 8 to 26 cycles after an enable write: %s (r run first, e enable first)", outcomes);
    settle();
    check_counters("after the MBIST starts against the enable");

    // The boundary cells are compared with the array enabled and idle, so that lane_enable
    // follows the mask alone.
    ring_write_expect(REG_CONTROL, 32'h1, 32'h1, "CONTROL");
    wait_status(STATUS_SETTLED, status_of(8'hFF, 1'b1), "enable set after MBIST");

    // WS_SAMPLE on lane 0 alone: one segment, and the lane_enable cell in it
    wir_write(wir_vector(WS_SAMPLE, WS_BYPASS, WS_BYPASS, WS_BYPASS));
    u_tap.shift_ir(IR_WRAPPER_DATA, captured);
    measure_length(SEGMENT_LIMIT + 7, length, first);
    single = length - 7;
    $display("WS_SAMPLE on u_lane_0: WRAPPER_DATA of %0d bits, boundary register of %0d cells", length, single);
    if (length < 8) begin
      fail($sformatf("WRAPPER_DATA with u_lane_0 in WS_SAMPLE is %0d bits", length));
    end else begin
      for (int i = length; i < SCAN_LIMIT; i++)
        first[i] = 1'b0;
      mask_apply(8'hFE, 1'b1);
      capture(length, second);
      difference = first ^ second;
      position = first_one(difference, 0);
      if (ones(difference) != 1 || position < 7 || !first[position])
        fail($sformatf("WS_SAMPLE of u_lane_0 with lane_enable 1 and 0 differs in %0d bits, first at %0d",
                       ones(difference), position));
      else
        $display("WS_SAMPLE: lane_enable of u_lane_0 at cell %0d of its boundary register", position - 7);
      mask_apply(8'hFF, 1'b1);

      // lanes 0 and 7 in WS_SAMPLE, 3 and 5 on codes that act as WS_BYPASS
      wir_write(wir_vector(WS_SAMPLE, 3'b111, 3'b101, WS_SAMPLE));
      u_tap.shift_ir(IR_WRAPPER_DATA, captured);
      measure_length(2 * single + 6 + 8, length, first);
      if (length != 2 * single + 6)
        fail($sformatf("WRAPPER_DATA with u_lane_0 and u_lane_7 in WS_SAMPLE is %0d bits, expected %0d", length,
                       2 * single + 6));
      else begin
        for (int i = length; i < SCAN_LIMIT; i++)
          first[i] = 1'b0;
        mask_apply(8'h7E, 1'b1);
        capture(length, second);
        difference = first ^ second;
        position_low = first_one(difference, 0);
        position_high = first_one(difference, position_low + 1);
        if (ones(difference) != 2 || position_low != position - 7 || position_high != position_low + single + 6)
          fail($sformatf("WS_SAMPLE of u_lane_7 and u_lane_0 differs in %0d bits at %0d and %0d", ones(difference),
                         position_low, position_high));
        mask_apply(8'hFF, 1'b1);
      end
    end

    // every partition in WS_SAMPLE, and the boundary registers holding through Pause-DR
    if (single > 0) begin
      wir_write({8{WS_SAMPLE}});
      u_tap.shift_ir(IR_WRAPPER_DATA, captured);
      measure_length(8 * single + 8, length, out);
      if (length != 8 * single)
        fail($sformatf("WRAPPER_DATA with every partition in WS_SAMPLE is %0d bits, expected %0d", length,
                       8 * single));
      else begin
        for (int i = 0; i < length; i++)
          first[i] = $urandom_range(1);
        for (int i = length; i < SCAN_LIMIT; i++)
          first[i] = 1'b0;
        u_tap.shift_dr_paused(first, 2 * length, length - single / 2, 9, out);
        for (int i = 0; i < length; i++)
          second[i] = out[length + i];
        for (int i = length; i < SCAN_LIMIT; i++)
          second[i] = 1'b0;
        difference = first ^ second;
        if (ones(difference) != 0)
          fail($sformatf("boundary registers across Pause-DR return %0d bits changed, first at %0d",
                         ones(difference), first_one(difference, 0)));
      end
    end

    // a result through the update stage of u_lane_6
    if (single == WBR_CELLS)
      extest_result();
    else
      fail($sformatf("boundary register of %0d cells, expected %0d", single, WBR_CELLS));

    // Test-Logic-Reset by TMS returns every wrapper to WS_BYPASS
    wir_write(wir_vector(WS_SAMPLE, WS_BYPASS, WS_SAMPLE, WS_SAMPLE));
    u_tap.reset_by_tms();
    u_tap.shift_ir(IR_WRAPPER_DATA, captured);
    measure_length(64, length, out);
    if (length != 8)
      fail($sformatf("WRAPPER_DATA after Test-Logic-Reset is %0d bits, expected 8 WBY", length));

    wir_write(wir_vector(WS_BYPASS, WS_BYPASS, WS_BYPASS, WS_BYPASS));
    u_tap.shift_ir(IR_WRAPPER_DATA, captured);
    measure_length(64, length, out);
    if (length != 8)
      fail($sformatf("WRAPPER_DATA back in WS_BYPASS is %0d bits", length));

    // traffic after MBIST
    run_case("short_b", 0);
    check_lanes(8'hFF, "after MBIST");
  endtask

  // RUN
  string  test = "";
  integer seed = 1;

  initial begin
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d clk %0.3f ns", test, seed, period_ns);
    case (test)
      "workload":   test_workload();
      "stalls":     test_stalls(seed);
      "malformed":  test_case("malformed");
      "stress":     test_stress();
      "wrap":       test_case("wrap");
      "reset_core": test_reset_core();
      "wrap_reset": test_wrap_reset();
      "reset_ring": test_reset_ring();
      "reset_all":  test_reset_all();
      "config":     test_config();
      "tap":        test_tap();
      default:      fail($sformatf("unknown test %s", test));
    endcase
    $display("test %s ended at %0.1f us, %0d clk cycles", test, $realtime / 1000.0, cycle);
    finish_run();
  end

endmodule
