// PULI-FGP array: eight push_lane partitions around the spine
module fgp_array (
    input  wire         clk,
    input  wire         rst_n,

    // PARTICLE STREAM
    input  wire [127:0] particle_in_tdata,
    input  wire [16:0]  particle_in_tuser,
    input  wire         particle_in_tvalid,
    input  wire         particle_in_tlast,
    output wire         particle_in_tready,

    // RESULT STREAM
    output wire [127:0] result_out_tdata,
    output wire         result_out_tvalid,
    input  wire         result_out_tready,

    // TILE STREAM
    input  wire [127:0] tile_in_tdata,
    input  wire         tile_in_tuser,
    input  wire         tile_in_tvalid,
    input  wire         tile_in_tlast,
    output wire         tile_in_tready,

    // REGISTER RING
    input  wire         ring_clk,
    input  wire         ring_rst_n,
    input  wire [7:0]   ring_in_data,
    input  wire         ring_in_valid,
    output wire [7:0]   ring_out_data,
    output wire         ring_out_valid,
    input  wire [3:0]   ring_node_id,

    // TAP
    input  wire         tck,
    input  wire         trst_n,
    input  wire         tms,
    input  wire         tdi,
    output wire         tdo,
    output wire         tdo_en,

    // TEST
    input  wire         test_mode,
    input  wire         scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [35:0]  scan_in,          // chains 32 to 35 are stitched by the scan flow
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [35:0]  scan_out
);

    // RESETS
    // The partitions take the core reset through the spine stages. The collector columns
    // leave reset from east to west after the partitions, so every credit pulse that they
    // grant is seen by a partition or a column already out of reset.
    wire       core_rst_sync_n;
    wire       ring_rst_sync_n;
    wire       tap_rst_sync_n;
    wire [3:0] spine_rst_n;
    reg        rst_core_n;
    reg  [3:0] collector_rst_n;
    reg        west_rst_n;

    reset_sync u_core_reset (
        .clk         (clk),
        .async_rst_n (rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (core_rst_sync_n)
    );

    reset_sync u_ring_reset (
        .clk         (ring_clk),
        .async_rst_n (ring_rst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (ring_rst_sync_n)
    );

    reset_sync u_tap_reset (
        .clk         (tck),
        .async_rst_n (trst_n),
        .test_mode   (test_mode),
        .sync_rst_n  (tap_rst_sync_n)
    );

    spine_pipe #(
        .WIDTH  (1),
        .STAGES (4)
    ) u_reset_spine (
        .clk     (clk),
        .data_in (core_rst_sync_n),
        .taps    (spine_rst_n)
    );

    always @(posedge clk) begin
        rst_core_n <= core_rst_sync_n;
        collector_rst_n <= {spine_rst_n[3], collector_rst_n[3:1]};
        west_rst_n <= collector_rst_n[0];
    end

    wire [7:0] lane_rst_n = {spine_rst_n, spine_rst_n};

    // CLOCK GATES
    wire       loader_clk;
    wire       distributor_clk;
    wire       mbist_clk;
    wire       west_clk;
    wire [3:0] column_clk;
    wire       loader_clock_enable;
    wire       distributor_clock_enable;
    wire       mbist_clock_enable;
    wire       west_clock_enable;
    wire [3:0] column_clock_enable;

    clock_gate u_gate_loader (
        .clk         (clk),
        .enable      (loader_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (loader_clk)
    );

    clock_gate u_gate_distributor (
        .clk         (clk),
        .enable      (distributor_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (distributor_clk)
    );

    clock_gate u_gate_mbist (
        .clk         (clk),
        .enable      (mbist_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (mbist_clk)
    );

    clock_gate u_gate_collector_west (
        .clk         (clk),
        .enable      (west_clock_enable),
        .test_enable (test_mode),
        .gated_clk   (west_clk)
    );

    genvar j;
    generate
        for (j = 0; j < 4; j = j + 1) begin : g_column_gate
            clock_gate u_gate_collector (
                .clk         (clk),
                .enable      (column_clock_enable[j]),
                .test_enable (test_mode),
                .gated_clk   (column_clk[j])
            );
        end
    endgenerate

    // PARTITION PORTS
    wire [7:0]   lane_in_valid;
    wire [7:0]   lane_in_credit;
    wire [511:0] lane_out_data;
    wire [7:0]   lane_out_valid;
    wire [7:0]   lane_out_last;
    wire [7:0]   lane_out_credit;
    wire [7:0]   lane_buffer_free;
    wire [7:0]   lane_enable;
    wire [7:0]   lane_busy;
    wire [7:0]   lane_chain_in;
    wire [7:0]   lane_chain_out;
    wire [7:0]   lane_wsi;
    wire [7:0]   lane_wso;
    wire         wrstn;
    wire         select_wir;
    wire         shift_wr;
    wire         capture_wr;
    wire         update_wr;

    // INPUT BUFFERS
    wire [127:0] particle_head_data;
    wire [16:0]  particle_head_user;
    wire         particle_head_last;
    wire         particle_head_valid;
    wire         particle_head_pop;
    wire         particle_close;
    wire [127:0] tile_head_data;
    wire         tile_head_header;
    wire         tile_head_last;
    wire         tile_head_admitted;
    wire         tile_head_valid;
    wire         tile_head_pop;
    wire         tile_close;
    wire         tile_admit;
    wire         tile_held;

    // The distributor takes at most two beats in four cycles, so one entry is enough here
    stream_buffer #(
        .WIDTH   (146),
        .ENTRIES (1)
    ) u_particle_buffer (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .port_rst_n (core_rst_sync_n),
        .close      (particle_close),
        .in_data    ({particle_in_tlast, particle_in_tuser, particle_in_tdata}),
        .in_valid   (particle_in_tvalid),
        .in_ready   (particle_in_tready),
        .out_data   ({particle_head_last, particle_head_user, particle_head_data}),
        .out_valid  (particle_head_valid),
        .out_ready  (particle_head_pop)
    );

    stream_buffer #(
        .WIDTH (131)
    ) u_tile_buffer (
        .clk        (clk),
        .rst_n      (rst_core_n),
        .port_rst_n (core_rst_sync_n),
        .close      (tile_close),
        .in_data    ({tile_admit, tile_in_tlast, tile_in_tuser, tile_in_tdata}),
        .in_valid   (tile_in_tvalid),
        .in_ready   (tile_in_tready),
        .out_data   ({tile_head_admitted, tile_head_last, tile_head_header, tile_head_data}),
        .out_valid  (tile_head_valid),
        .out_ready  (tile_head_pop)
    );

    // CONFIGURATION
    wire         active_enable;
    wire [7:0]   active_mask;
    wire         intake_open;
    wire         drained;
    wire         change_pending;
    wire         config_applied;
    wire         mbist_allowed;
    wire         copy_valid;
    wire         copy_enable;
    wire [7:0]   copy_mask;
    wire         tiles_loaded;
    wire         loader_between_tiles;
    wire         distributor_between_packets;
    wire         lanes_busy;
    wire         collector_empty;
    wire         mbist_running;
    wire         mbist_start;

    config_control u_config (
        .clk                         (clk),
        .rst_n                       (rst_core_n),
        .copy_valid                  (copy_valid),
        .copy_enable                 (copy_enable),
        .copy_mask                   (copy_mask),
        .loader_between_tiles        (loader_between_tiles & !tile_held),
        .tiles_loaded                (tiles_loaded),
        .distributor_between_packets (distributor_between_packets),
        .lanes_busy                  (lanes_busy),
        .collector_empty             (collector_empty),
        .mbist_start                 (mbist_start),
        .mbist_running               (mbist_running),
        .active_enable               (active_enable),
        .active_mask                 (active_mask),
        .intake_open                 (intake_open),
        .drained                     (drained),
        .change_pending              (change_pending),
        .applied                     (config_applied),
        .mbist_allowed               (mbist_allowed)
    );

    // INTAKE
    // Both ports track where the stream stands from the beats that they take, and close at a
    // tile or packet boundary. Every tile whose header the tile port takes is admitted and
    // loaded, so its header is held for the loader even if intake closes behind it. A header
    // that cuts a tile while intake is closed cannot be refused by the registered ready, and
    // it waits at the head until intake opens again.
    reg  tile_boundary;
    reg  packet_boundary;
    wire tile_take = tile_in_tvalid & tile_in_tready;
    wire particle_take = particle_in_tvalid & particle_in_tready;
    wire tile_boundary_next = tile_take ? (tile_in_tlast | (tile_boundary & !tile_in_tuser)) : tile_boundary;
    wire packet_boundary_next = particle_take ? (particle_in_tlast | (packet_boundary & !particle_in_tuser[16]))
                                              : packet_boundary;

    always @(posedge clk) begin
        if (!rst_core_n) begin
            tile_boundary <= 1'b1;
            packet_boundary <= 1'b1;
        end else begin
            tile_boundary <= tile_boundary_next;
            packet_boundary <= packet_boundary_next;
        end
    end

    assign tile_admit = tile_boundary | intake_open;
    assign tile_held = tile_head_valid & tile_head_admitted;
    assign tile_close = tile_boundary_next & !intake_open;

    // With intake closed a packet can start only on a tile already loaded. The port waits
    // one cycle after the last beat leaves the head, until the tile count shows its pop.
    assign particle_close = packet_boundary_next & !intake_open & (particle_head_valid | !tiles_loaded);

    // TILE LOADER
    wire         tile_bus_valid;
    wire         tile_bus_header;
    wire [7:0]   tile_bus_address;
    wire [95:0]  tile_bus_data;
    wire         tile_committed;
    wire [15:0]  committed_number;
    wire         loader_busy;
    wire [1:0]   loader_events;
    wire [15:0]  tile_errors;
    wire [15:0]  conversion_errors;
    wire         buffers_free;
    wire         free_restart = mbist_running | config_applied;
    wire [423:0] tile_taps;

    tile_loader u_loader (
        .clk                  (loader_clk),
        .rst_n                (rst_core_n),
        .head_data            (tile_head_data),
        .head_header          (tile_head_header),
        .head_last            (tile_head_last),
        .head_valid           (tile_head_valid),
        .head_pop             (tile_head_pop),
        .intake_open          (intake_open | tile_head_admitted),
        .buffers_free         (buffers_free),
        .free_restart         (free_restart),
        .bus_valid            (tile_bus_valid),
        .bus_header           (tile_bus_header),
        .bus_address          (tile_bus_address),
        .bus_data             (tile_bus_data),
        .tile_committed       (tile_committed),
        .tile_number          (committed_number),
        .between_tiles        (loader_between_tiles),
        .busy                 (loader_busy),
        .error_events         (loader_events),
        .tile_errors          (tile_errors),
        .conversion_errors    (conversion_errors)
    );

    spine_pipe #(
        .WIDTH  (106),
        .STAGES (4)
    ) u_tile_spine (
        .clk     (loader_clk),
        .data_in ({tile_bus_valid, tile_bus_header, tile_bus_address, tile_bus_data}),
        .taps    (tile_taps)
    );

    wire tile_spine_busy = tile_taps[105] | tile_taps[211] | tile_taps[317] | tile_taps[423];

    assign loader_clock_enable = !rst_core_n | loader_busy | tile_head_valid | tile_spine_busy | free_restart;

    // LOADED TILES
    wire [15:0] oldest_tile;
    wire        tile_done;

    tile_record u_record (
        .clk         (clk),
        .rst_n       (rst_core_n),
        .push        (tile_committed),
        .push_number (committed_number),
        .pop         (tile_done),
        .loaded      (tiles_loaded),
        .oldest      (oldest_tile)
    );

    // PARTICLE DISTRIBUTOR
    wire [7:0]   lane_credit_available;
    wire [7:0]   lane_credit_pulse;
    wire [7:0]   lane_take;
    wire [63:0]  particle_bus_data;
    wire         particle_bus_last;
    wire         particle_bus_marker;
    wire [7:0]   particle_bus_valid;
    wire         distributor_busy;
    wire [3:0]   distributor_events;
    wire [15:0]  dropped_packets;
    wire [15:0]  retired_tiles;
    wire [15:0]  truncated_particles;
    wire [15:0]  discarded_beats;
    wire [263:0] particle_taps;
    wire [7:0]   particle_spine_busy;

    particle_distributor u_distributor (
        .clk                 (distributor_clk),
        .rst_n               (rst_core_n),
        .head_data           (particle_head_data),
        .head_user           (particle_head_user),
        .head_last           (particle_head_last),
        .head_valid          (particle_head_valid),
        .head_pop            (particle_head_pop),
        .tile_loaded         (tiles_loaded),
        .tile_number         (oldest_tile),
        .tile_done           (tile_done),
        .lane_enable         (active_mask),
        .lane_credit         (lane_credit_available),
        .lane_take           (lane_take),
        .bus_data            (particle_bus_data),
        .bus_last            (particle_bus_last),
        .bus_marker          (particle_bus_marker),
        .bus_valid           (particle_bus_valid),
        .between_packets     (distributor_between_packets),
        .busy                (distributor_busy),
        .error_events        (distributor_events),
        .dropped_packets     (dropped_packets),
        .retired_tiles       (retired_tiles),
        .truncated_particles (truncated_particles),
        .discarded_beats     (discarded_beats)
    );

    lane_credits u_credits (
        .clk          (clk),
        .rst_n        (rst_core_n),
        .credit_pulse (lane_credit_pulse),
        .take         (lane_take),
        .available    (lane_credit_available)
    );

    spine_pipe #(
        .WIDTH  (66),
        .STAGES (4)
    ) u_particle_spine (
        .clk     (distributor_clk),
        .data_in ({particle_bus_marker, particle_bus_last, particle_bus_data}),
        .taps    (particle_taps)
    );

    assign distributor_clock_enable = !rst_core_n | distributor_busy | particle_head_valid | (|particle_spine_busy);

    // PER-PARTITION SPINE SIGNALS
    // Valid and enable run east to the partition's column, credit and result count west.
    genvar i;
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_lane_spine
            localparam COLUMN = i % 4;

            wire [COLUMN:0] valid_taps;
            wire [COLUMN:0] enable_taps;
            wire [COLUMN:0] credit_taps;

            spine_pipe #(
                .WIDTH  (1),
                .STAGES (COLUMN + 1)
            ) u_valid (
                .clk     (distributor_clk),
                .data_in (particle_bus_valid[i]),
                .taps    (valid_taps)
            );

            spine_pipe #(
                .WIDTH  (1),
                .STAGES (COLUMN + 1)
            ) u_enable (
                .clk     (clk),
                .data_in (active_mask[i]),
                .taps    (enable_taps)
            );

            spine_pipe #(
                .WIDTH  (1),
                .STAGES (COLUMN + 1)
            ) u_credit (
                .clk     (clk),
                .data_in (lane_in_credit[i]),
                .taps    (credit_taps)
            );

            assign lane_in_valid[i] = valid_taps[COLUMN];
            assign particle_spine_busy[i] = |valid_taps;
            assign lane_enable[i] = enable_taps[COLUMN];
            assign lane_credit_pulse[i] = credit_taps[COLUMN];
        end
    endgenerate

    // PARTITION FLAGS
    // Each column folds its two partitions' flags into a chain that runs west.
    reg  [7:0] free_capture;
    reg  [7:0] busy_capture;
    reg  [3:0] free_chain;
    reg  [3:0] busy_chain;
    reg  [3:0] empty_chain;
    wire [3:0] column_empty;
    wire [3:0] column_free = (free_capture[3:0] | ~lane_enable[3:0]) & (free_capture[7:4] | ~lane_enable[7:4]);
    wire [3:0] column_busy = (busy_capture[3:0] & lane_enable[3:0]) | (busy_capture[7:4] & lane_enable[7:4]);

    always @(posedge clk) begin
        free_capture <= lane_buffer_free;
        busy_capture <= lane_busy;
        free_chain <= column_free & {1'b1, free_chain[3:1]};
        busy_chain <= column_busy | {1'b0, busy_chain[3:1]};
        empty_chain <= column_empty & {1'b1, empty_chain[3:1]};
    end

    assign buffers_free = free_chain[0];
    assign lanes_busy = busy_chain[0];

    // RESULT COLLECTOR
    wire [255:0] merge_data;
    wire [3:0]   merge_valid;
    wire [3:0]   merge_last;
    wire [3:0]   merge_credit;        // from the next stage west
    wire [3:0]   east_credit;
    wire [3:0]   north_result;
    wire [3:0]   south_result;
    wire [3:0]   merge_clock_request;
    wire         west_credit;
    wire         repack_empty;
    wire         repack_clock_request;
    wire [7:0]   lane_result;
    wire [255:0] lane_results;

    generate
        for (j = 0; j < 4; j = j + 1) begin : g_merge
            wire [63:0] east_data;
            wire        east_valid;
            wire        east_last;

            if (j < 3) begin : g_east
                assign east_data = merge_data[64*j+64 +: 64];
                assign east_valid = merge_valid[j+1];
                assign east_last = merge_last[j+1];
            end else begin : g_east_end
                assign east_data = 64'd0;
                assign east_valid = 1'b0;
                assign east_last = 1'b0;
            end

            result_merge #(
                .HAS_EAST (j < 3)
            ) u_merge (
                .clk           (column_clk[j]),
                .rst_n         (collector_rst_n[j]),
                .north_data    (lane_out_data[64*j +: 64]),
                .north_valid   (lane_out_valid[j]),
                .north_last    (lane_out_last[j]),
                .north_credit  (lane_out_credit[j]),
                .south_data    (lane_out_data[64*(j+4) +: 64]),
                .south_valid   (lane_out_valid[j+4]),
                .south_last    (lane_out_last[j+4]),
                .south_credit  (lane_out_credit[j+4]),
                .east_data     (east_data),
                .east_valid    (east_valid),
                .east_last     (east_last),
                .east_credit   (east_credit[j]),
                .out_data      (merge_data[64*j +: 64]),
                .out_valid     (merge_valid[j]),
                .out_last      (merge_last[j]),
                .out_credit    (merge_credit[j]),
                .north_result  (north_result[j]),
                .south_result  (south_result[j]),
                .empty         (column_empty[j]),
                .clock_request (merge_clock_request[j])
            );

            assign merge_credit[j] = (j == 0) ? west_credit : east_credit[(j+3) % 4];
            assign column_clock_enable[j] = !collector_rst_n[j] | merge_clock_request[j];
        end
    endgenerate

    // Result counts travel west one column a cycle
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_result_count
            localparam COLUMN = i % 4;

            wire pulse = (i < 4) ? north_result[COLUMN] : south_result[COLUMN];

            if (COLUMN == 0) begin : g_local
                assign lane_result[i] = pulse;
            end else begin : g_pipe
                wire [COLUMN-1:0] count_taps;

                spine_pipe #(
                    .WIDTH  (1),
                    .STAGES (COLUMN)
                ) u_count (
                    .clk     (clk),
                    .data_in (pulse),
                    .taps    (count_taps)
                );

                assign lane_result[i] = count_taps[COLUMN-1];
            end
        end
    endgenerate

    result_repack u_repack (
        .clk           (west_clk),
        .rst_n         (west_rst_n),
        .port_rst_n    (core_rst_sync_n),
        .in_data       (merge_data[63:0]),
        .in_valid      (merge_valid[0]),
        .in_last       (merge_last[0]),
        .in_credit     (west_credit),
        .result_data   (result_out_tdata),
        .result_valid  (result_out_tvalid),
        .result_ready  (result_out_tready),
        .lane_result   (lane_result),
        .lane_results  (lane_results),
        .empty         (repack_empty),
        .clock_request (repack_clock_request)
    );

    assign collector_empty = empty_chain[0] & repack_empty;
    assign west_clock_enable = !west_rst_n | repack_clock_request;

    // REGISTER RING
    wire         ring_request;
    wire         ring_write;
    wire [7:0]   ring_address;
    wire [7:0]   ring_write_data;
    wire         ring_enable;
    wire [7:0]   ring_mask;
    wire         ring_acknowledge;
    wire         ring_ready;
    wire [31:0]  ring_read_data;

    ring_node u_ring (
        .clk                    (ring_clk),
        .rst_n                  (ring_rst_sync_n),
        .ring_in_data           (ring_in_data),
        .ring_in_valid          (ring_in_valid),
        .ring_out_data          (ring_out_data),
        .ring_out_valid         (ring_out_valid),
        .node_id                (ring_node_id),
        .core_request           (ring_request),
        .core_write             (ring_write),
        .core_address           (ring_address),
        .core_write_data        (ring_write_data),
        .core_enable            (ring_enable),
        .core_mask              (ring_mask),
        .core_acknowledge_async (ring_acknowledge),
        .core_ready_async       (ring_ready),
        .core_read_data         (ring_read_data)
    );

    // CORE REGISTERS
    wire mbist_request;
    wire mbist_acknowledge;
    wire mbist_ready;
    wire mbist_refused;
    wire mbist_done;

    core_registers u_registers (
        .clk                 (clk),
        .rst_n               (rst_core_n),
        .ring_request_async  (ring_request),
        .ring_write          (ring_write),
        .ring_address        (ring_address),
        .ring_write_data     (ring_write_data),
        .ring_enable         (ring_enable),
        .ring_mask           (ring_mask),
        .ring_acknowledge    (ring_acknowledge),
        .ring_ready          (ring_ready),
        .ring_read_data      (ring_read_data),
        .mbist_request_async (mbist_request),
        .mbist_acknowledge   (mbist_acknowledge),
        .mbist_ready         (mbist_ready),
        .mbist_allowed       (mbist_allowed),
        .mbist_start         (mbist_start),
        .mbist_refused       (mbist_refused),
        .copy_valid          (copy_valid),
        .copy_enable         (copy_enable),
        .copy_mask           (copy_mask),
        .drained             (drained),
        .change_pending      (change_pending),
        .mbist_running       (mbist_running),
        .active_enable       (active_enable),
        .active_mask         (active_mask),
        .loader_events       (loader_events),
        .distributor_events  (distributor_events),
        .dropped_packets     (dropped_packets),
        .retired_tiles       (retired_tiles),
        .truncated_particles (truncated_particles),
        .tile_errors         (tile_errors),
        .conversion_errors   (conversion_errors),
        .discarded_beats     (discarded_beats),
        .lane_results        (lane_results)
    );

    // MEMORY BIST
    wire        sequencer_bist_mode;
    wire        sequencer_bist_write;
    wire        sequencer_bist_read;
    wire [7:0]  sequencer_bist_address;
    wire [1:0]  sequencer_bist_pattern;
    wire        sequencer_bist_shift;
    wire [63:0] mbist_fail;
    wire        sequencer_clock_request;
    wire [55:0] bist_taps;
    reg  [7:0]  bist_link;

    mbist_sequencer u_mbist (
        .clk           (mbist_clk),
        .rst_n         (rst_core_n),
        .start         (mbist_start),
        .running       (mbist_running),
        .done          (mbist_done),
        .bist_mode     (sequencer_bist_mode),
        .bist_write    (sequencer_bist_write),
        .bist_read     (sequencer_bist_read),
        .bist_address  (sequencer_bist_address),
        .bist_pattern  (sequencer_bist_pattern),
        .bist_shift    (sequencer_bist_shift),
        .chain_in      (bist_link[7]),
        .fail_flags    (mbist_fail),
        .clock_request (sequencer_clock_request)
    );

    spine_pipe #(
        .WIDTH  (14),
        .STAGES (4)
    ) u_bist_spine (
        .clk     (mbist_clk),
        .data_in ({sequencer_bist_mode, sequencer_bist_write, sequencer_bist_read,
                   sequencer_bist_address, sequencer_bist_pattern, sequencer_bist_shift}),
        .taps    (bist_taps)
    );

    // Fail flag chain: u_lane_0 to u_lane_3 eastward, u_lane_7 to u_lane_4 westward
    always @(posedge mbist_clk) begin
        bist_link <= {lane_chain_out[4], lane_chain_out[5], lane_chain_out[6], lane_chain_out[7],
                      lane_chain_out[3], lane_chain_out[2], lane_chain_out[1], lane_chain_out[0]};
    end

    assign lane_chain_in = {bist_link[3], bist_link[4], bist_link[5], bist_link[6],
                            bist_link[2], bist_link[1], bist_link[0], 1'b0};
    assign mbist_clock_enable = !rst_core_n | sequencer_clock_request;

    // TAP AND WRAPPER CONTROL
    wire [3:0] tap_state_next;
    wire [3:0] tap_instruction_next;

    tap_controller u_tap (
        .tck                     (tck),
        .rst_n                   (tap_rst_sync_n),
        .tms                     (tms),
        .tdi                     (tdi),
        .tdo                     (tdo),
        .tdo_en                  (tdo_en),
        .state_next              (tap_state_next),
        .instruction_next        (tap_instruction_next),
        .wrapper_out             (lane_wso[7]),
        .mbist_request           (mbist_request),
        .mbist_acknowledge_async (mbist_acknowledge),
        .mbist_ready_async       (mbist_ready),
        .mbist_running_async     (mbist_running),
        .mbist_done_async        (mbist_done),
        .mbist_refused_async     (mbist_refused),
        .mbist_fail              (mbist_fail)
    );

    wrapper_control u_wrapper_control (
        .tck              (tck),
        .rst_n            (tap_rst_sync_n),
        .state_next       (tap_state_next),
        .instruction_next (tap_instruction_next),
        .wrstn            (wrstn),
        .select_wir       (select_wir),
        .shift_wr         (shift_wr),
        .capture_wr       (capture_wr),
        .update_wr        (update_wr)
    );

    assign lane_wsi = {lane_wso[6:0], tdi};

    // PARTITIONS
    push_lane u_lane_0 (
        .clk                (clk),
        .rst_n              (lane_rst_n[0]),
        .lane_in_data       (particle_taps[63:0]),
        .lane_in_valid      (lane_in_valid[0]),
        .lane_in_last       (particle_taps[64]),
        .lane_in_marker     (particle_taps[65]),
        .lane_in_credit     (lane_in_credit[0]),
        .lane_out_data      (lane_out_data[63:0]),
        .lane_out_valid     (lane_out_valid[0]),
        .lane_out_last      (lane_out_last[0]),
        .lane_out_credit    (lane_out_credit[0]),
        .tile_write_valid   (tile_taps[105]),
        .tile_write_header  (tile_taps[104]),
        .tile_write_address (tile_taps[103:96]),
        .tile_write_data    (tile_taps[95:0]),
        .tile_buffer_free   (lane_buffer_free[0]),
        .lane_enable        (lane_enable[0]),
        .lane_busy          (lane_busy[0]),
        .bist_mode          (bist_taps[13]),
        .bist_write         (bist_taps[12]),
        .bist_read          (bist_taps[11]),
        .bist_address       (bist_taps[10:3]),
        .bist_pattern       (bist_taps[2:1]),
        .bist_shift         (bist_taps[0]),
        .bist_chain_in      (lane_chain_in[0]),
        .bist_chain_out     (lane_chain_out[0]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[3:0]),
        .scan_out           (scan_out[3:0]),
        .wrck               (tck),
        .wrstn              (wrstn),
        .wsi                (lane_wsi[0]),
        .select_wir         (select_wir),
        .shift_wr           (shift_wr),
        .capture_wr         (capture_wr),
        .update_wr          (update_wr),
        .wso                (lane_wso[0])
    );

    push_lane u_lane_1 (
        .clk                (clk),
        .rst_n              (lane_rst_n[1]),
        .lane_in_data       (particle_taps[129:66]),
        .lane_in_valid      (lane_in_valid[1]),
        .lane_in_last       (particle_taps[130]),
        .lane_in_marker     (particle_taps[131]),
        .lane_in_credit     (lane_in_credit[1]),
        .lane_out_data      (lane_out_data[127:64]),
        .lane_out_valid     (lane_out_valid[1]),
        .lane_out_last      (lane_out_last[1]),
        .lane_out_credit    (lane_out_credit[1]),
        .tile_write_valid   (tile_taps[211]),
        .tile_write_header  (tile_taps[210]),
        .tile_write_address (tile_taps[209:202]),
        .tile_write_data    (tile_taps[201:106]),
        .tile_buffer_free   (lane_buffer_free[1]),
        .lane_enable        (lane_enable[1]),
        .lane_busy          (lane_busy[1]),
        .bist_mode          (bist_taps[27]),
        .bist_write         (bist_taps[26]),
        .bist_read          (bist_taps[25]),
        .bist_address       (bist_taps[24:17]),
        .bist_pattern       (bist_taps[16:15]),
        .bist_shift         (bist_taps[14]),
        .bist_chain_in      (lane_chain_in[1]),
        .bist_chain_out     (lane_chain_out[1]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[7:4]),
        .scan_out           (scan_out[7:4]),
        .wrck               (tck),
        .wrstn              (wrstn),
        .wsi                (lane_wsi[1]),
        .select_wir         (select_wir),
        .shift_wr           (shift_wr),
        .capture_wr         (capture_wr),
        .update_wr          (update_wr),
        .wso                (lane_wso[1])
    );

    push_lane u_lane_2 (
        .clk                (clk),
        .rst_n              (lane_rst_n[2]),
        .lane_in_data       (particle_taps[195:132]),
        .lane_in_valid      (lane_in_valid[2]),
        .lane_in_last       (particle_taps[196]),
        .lane_in_marker     (particle_taps[197]),
        .lane_in_credit     (lane_in_credit[2]),
        .lane_out_data      (lane_out_data[191:128]),
        .lane_out_valid     (lane_out_valid[2]),
        .lane_out_last      (lane_out_last[2]),
        .lane_out_credit    (lane_out_credit[2]),
        .tile_write_valid   (tile_taps[317]),
        .tile_write_header  (tile_taps[316]),
        .tile_write_address (tile_taps[315:308]),
        .tile_write_data    (tile_taps[307:212]),
        .tile_buffer_free   (lane_buffer_free[2]),
        .lane_enable        (lane_enable[2]),
        .lane_busy          (lane_busy[2]),
        .bist_mode          (bist_taps[41]),
        .bist_write         (bist_taps[40]),
        .bist_read          (bist_taps[39]),
        .bist_address       (bist_taps[38:31]),
        .bist_pattern       (bist_taps[30:29]),
        .bist_shift         (bist_taps[28]),
        .bist_chain_in      (lane_chain_in[2]),
        .bist_chain_out     (lane_chain_out[2]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[11:8]),
        .scan_out           (scan_out[11:8]),
        .wrck               (tck),
        .wrstn              (wrstn),
        .wsi                (lane_wsi[2]),
        .select_wir         (select_wir),
        .shift_wr           (shift_wr),
        .capture_wr         (capture_wr),
        .update_wr          (update_wr),
        .wso                (lane_wso[2])
    );

    push_lane u_lane_3 (
        .clk                (clk),
        .rst_n              (lane_rst_n[3]),
        .lane_in_data       (particle_taps[261:198]),
        .lane_in_valid      (lane_in_valid[3]),
        .lane_in_last       (particle_taps[262]),
        .lane_in_marker     (particle_taps[263]),
        .lane_in_credit     (lane_in_credit[3]),
        .lane_out_data      (lane_out_data[255:192]),
        .lane_out_valid     (lane_out_valid[3]),
        .lane_out_last      (lane_out_last[3]),
        .lane_out_credit    (lane_out_credit[3]),
        .tile_write_valid   (tile_taps[423]),
        .tile_write_header  (tile_taps[422]),
        .tile_write_address (tile_taps[421:414]),
        .tile_write_data    (tile_taps[413:318]),
        .tile_buffer_free   (lane_buffer_free[3]),
        .lane_enable        (lane_enable[3]),
        .lane_busy          (lane_busy[3]),
        .bist_mode          (bist_taps[55]),
        .bist_write         (bist_taps[54]),
        .bist_read          (bist_taps[53]),
        .bist_address       (bist_taps[52:45]),
        .bist_pattern       (bist_taps[44:43]),
        .bist_shift         (bist_taps[42]),
        .bist_chain_in      (lane_chain_in[3]),
        .bist_chain_out     (lane_chain_out[3]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[15:12]),
        .scan_out           (scan_out[15:12]),
        .wrck               (tck),
        .wrstn              (wrstn),
        .wsi                (lane_wsi[3]),
        .select_wir         (select_wir),
        .shift_wr           (shift_wr),
        .capture_wr         (capture_wr),
        .update_wr          (update_wr),
        .wso                (lane_wso[3])
    );

    push_lane u_lane_4 (
        .clk                (clk),
        .rst_n              (lane_rst_n[4]),
        .lane_in_data       (particle_taps[63:0]),
        .lane_in_valid      (lane_in_valid[4]),
        .lane_in_last       (particle_taps[64]),
        .lane_in_marker     (particle_taps[65]),
        .lane_in_credit     (lane_in_credit[4]),
        .lane_out_data      (lane_out_data[319:256]),
        .lane_out_valid     (lane_out_valid[4]),
        .lane_out_last      (lane_out_last[4]),
        .lane_out_credit    (lane_out_credit[4]),
        .tile_write_valid   (tile_taps[105]),
        .tile_write_header  (tile_taps[104]),
        .tile_write_address (tile_taps[103:96]),
        .tile_write_data    (tile_taps[95:0]),
        .tile_buffer_free   (lane_buffer_free[4]),
        .lane_enable        (lane_enable[4]),
        .lane_busy          (lane_busy[4]),
        .bist_mode          (bist_taps[13]),
        .bist_write         (bist_taps[12]),
        .bist_read          (bist_taps[11]),
        .bist_address       (bist_taps[10:3]),
        .bist_pattern       (bist_taps[2:1]),
        .bist_shift         (bist_taps[0]),
        .bist_chain_in      (lane_chain_in[4]),
        .bist_chain_out     (lane_chain_out[4]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[19:16]),
        .scan_out           (scan_out[19:16]),
        .wrck               (tck),
        .wrstn              (wrstn),
        .wsi                (lane_wsi[4]),
        .select_wir         (select_wir),
        .shift_wr           (shift_wr),
        .capture_wr         (capture_wr),
        .update_wr          (update_wr),
        .wso                (lane_wso[4])
    );

    push_lane u_lane_5 (
        .clk                (clk),
        .rst_n              (lane_rst_n[5]),
        .lane_in_data       (particle_taps[129:66]),
        .lane_in_valid      (lane_in_valid[5]),
        .lane_in_last       (particle_taps[130]),
        .lane_in_marker     (particle_taps[131]),
        .lane_in_credit     (lane_in_credit[5]),
        .lane_out_data      (lane_out_data[383:320]),
        .lane_out_valid     (lane_out_valid[5]),
        .lane_out_last      (lane_out_last[5]),
        .lane_out_credit    (lane_out_credit[5]),
        .tile_write_valid   (tile_taps[211]),
        .tile_write_header  (tile_taps[210]),
        .tile_write_address (tile_taps[209:202]),
        .tile_write_data    (tile_taps[201:106]),
        .tile_buffer_free   (lane_buffer_free[5]),
        .lane_enable        (lane_enable[5]),
        .lane_busy          (lane_busy[5]),
        .bist_mode          (bist_taps[27]),
        .bist_write         (bist_taps[26]),
        .bist_read          (bist_taps[25]),
        .bist_address       (bist_taps[24:17]),
        .bist_pattern       (bist_taps[16:15]),
        .bist_shift         (bist_taps[14]),
        .bist_chain_in      (lane_chain_in[5]),
        .bist_chain_out     (lane_chain_out[5]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[23:20]),
        .scan_out           (scan_out[23:20]),
        .wrck               (tck),
        .wrstn              (wrstn),
        .wsi                (lane_wsi[5]),
        .select_wir         (select_wir),
        .shift_wr           (shift_wr),
        .capture_wr         (capture_wr),
        .update_wr          (update_wr),
        .wso                (lane_wso[5])
    );

    push_lane u_lane_6 (
        .clk                (clk),
        .rst_n              (lane_rst_n[6]),
        .lane_in_data       (particle_taps[195:132]),
        .lane_in_valid      (lane_in_valid[6]),
        .lane_in_last       (particle_taps[196]),
        .lane_in_marker     (particle_taps[197]),
        .lane_in_credit     (lane_in_credit[6]),
        .lane_out_data      (lane_out_data[447:384]),
        .lane_out_valid     (lane_out_valid[6]),
        .lane_out_last      (lane_out_last[6]),
        .lane_out_credit    (lane_out_credit[6]),
        .tile_write_valid   (tile_taps[317]),
        .tile_write_header  (tile_taps[316]),
        .tile_write_address (tile_taps[315:308]),
        .tile_write_data    (tile_taps[307:212]),
        .tile_buffer_free   (lane_buffer_free[6]),
        .lane_enable        (lane_enable[6]),
        .lane_busy          (lane_busy[6]),
        .bist_mode          (bist_taps[41]),
        .bist_write         (bist_taps[40]),
        .bist_read          (bist_taps[39]),
        .bist_address       (bist_taps[38:31]),
        .bist_pattern       (bist_taps[30:29]),
        .bist_shift         (bist_taps[28]),
        .bist_chain_in      (lane_chain_in[6]),
        .bist_chain_out     (lane_chain_out[6]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[27:24]),
        .scan_out           (scan_out[27:24]),
        .wrck               (tck),
        .wrstn              (wrstn),
        .wsi                (lane_wsi[6]),
        .select_wir         (select_wir),
        .shift_wr           (shift_wr),
        .capture_wr         (capture_wr),
        .update_wr          (update_wr),
        .wso                (lane_wso[6])
    );

    push_lane u_lane_7 (
        .clk                (clk),
        .rst_n              (lane_rst_n[7]),
        .lane_in_data       (particle_taps[261:198]),
        .lane_in_valid      (lane_in_valid[7]),
        .lane_in_last       (particle_taps[262]),
        .lane_in_marker     (particle_taps[263]),
        .lane_in_credit     (lane_in_credit[7]),
        .lane_out_data      (lane_out_data[511:448]),
        .lane_out_valid     (lane_out_valid[7]),
        .lane_out_last      (lane_out_last[7]),
        .lane_out_credit    (lane_out_credit[7]),
        .tile_write_valid   (tile_taps[423]),
        .tile_write_header  (tile_taps[422]),
        .tile_write_address (tile_taps[421:414]),
        .tile_write_data    (tile_taps[413:318]),
        .tile_buffer_free   (lane_buffer_free[7]),
        .lane_enable        (lane_enable[7]),
        .lane_busy          (lane_busy[7]),
        .bist_mode          (bist_taps[55]),
        .bist_write         (bist_taps[54]),
        .bist_read          (bist_taps[53]),
        .bist_address       (bist_taps[52:45]),
        .bist_pattern       (bist_taps[44:43]),
        .bist_shift         (bist_taps[42]),
        .bist_chain_in      (lane_chain_in[7]),
        .bist_chain_out     (lane_chain_out[7]),
        .test_mode          (test_mode),
        .scan_en            (scan_en),
        .scan_in            (scan_in[31:28]),
        .scan_out           (scan_out[31:28]),
        .wrck               (tck),
        .wrstn              (wrstn),
        .wsi                (lane_wsi[7]),
        .select_wir         (select_wir),
        .shift_wr           (shift_wr),
        .capture_wr         (capture_wr),
        .update_wr          (update_wr),
        .wso                (lane_wso[7])
    );

    // The top's own chains are stitched by the scan flow
    assign scan_out[35:32] = 4'd0;

endmodule
