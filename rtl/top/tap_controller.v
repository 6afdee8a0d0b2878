// IEEE 1149.1 TAP controller with IDCODE, BYPASS, wrapper access and MBIST registers
module tap_controller (
    input  wire        tck,
    input  wire        rst_n,
    input  wire        tms,
    input  wire        tdi,
    output reg         tdo,
    output reg         tdo_en,

    // WRAPPER ACCESS
    output reg  [3:0]  state_next,
    output wire [3:0]  instruction_next,
    input  wire        wrapper_out,

    // MBIST CROSSING
    output reg         mbist_request,
    input  wire        mbist_acknowledge_async,
    input  wire        mbist_ready_async,
    input  wire        mbist_running_async,
    input  wire        mbist_done_async,
    input  wire        mbist_refused_async,
    input  wire [63:0] mbist_fail              // held by the core while done
);

    localparam TEST_LOGIC_RESET = 4'hF;
    localparam RUN_TEST_IDLE    = 4'hC;
    localparam SELECT_DR        = 4'h7;
    localparam CAPTURE_DR       = 4'h6;
    localparam SHIFT_DR         = 4'h2;
    localparam EXIT1_DR         = 4'h1;
    localparam PAUSE_DR         = 4'h3;
    localparam EXIT2_DR         = 4'h0;
    localparam UPDATE_DR        = 4'h5;
    localparam SELECT_IR        = 4'h4;
    localparam CAPTURE_IR       = 4'hE;
    localparam SHIFT_IR         = 4'hA;
    localparam EXIT1_IR         = 4'h9;
    localparam PAUSE_IR         = 4'hB;
    localparam EXIT2_IR         = 4'h8;
    localparam UPDATE_IR        = 4'hD;

    localparam IDCODE              = 4'b0001;
    localparam WRAPPER_INSTRUCTION = 4'b0100;
    localparam WRAPPER_DATA        = 4'b0101;
    localparam MBIST_CONTROL       = 4'b1000;
    localparam MBIST_STATUS        = 4'b1001;

    localparam IDCODE_VALUE = 32'h0F6A0001;

    reg [3:0]  state;
    reg [3:0]  instruction;
    reg [3:0]  instruction_shift;
    reg [66:0] data_shift;

    // CONTROLLER
    always @(*) begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
            default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
        endcase
        if (!rst_n)
            state_next = TEST_LOGIC_RESET;
    end

    // The TAP reset acts at once, so a stopped tck still leaves the controller in
    // Test-Logic-Reset, the instruction at IDCODE and tdo disabled.
    always @(posedge tck or negedge rst_n) begin
        if (!rst_n)
            state <= TEST_LOGIC_RESET;
        else
            state <= state_next;
    end

    // INSTRUCTION REGISTER
    assign instruction_next = (!rst_n | (state == TEST_LOGIC_RESET)) ? IDCODE
                            : (state == UPDATE_IR) ? instruction_shift : instruction;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n)
            instruction <= IDCODE;
        else
            instruction <= instruction_next;
    end

    always @(posedge tck) begin
        if (state == CAPTURE_IR)
            instruction_shift <= 4'b0001;
        else if (state == SHIFT_IR)
            instruction_shift <= {tdi, instruction_shift[3:1]};
    end

    // DATA REGISTERS
    wire running;
    wire done;
    wire refused;

    always @(posedge tck) begin
        if (state == CAPTURE_DR) begin
            case (instruction)
                IDCODE:        data_shift <= {35'd0, IDCODE_VALUE};
                MBIST_CONTROL: data_shift <= {66'd0, running};
                MBIST_STATUS:  data_shift <= {done ? mbist_fail : 64'd0, refused, done, running};
                default:       data_shift <= 67'd0;
            endcase
        end else if (state == SHIFT_DR) begin
            case (instruction)
                IDCODE:        data_shift <= {35'd0, tdi, data_shift[31:1]};
                MBIST_STATUS:  data_shift <= {tdi, data_shift[66:1]};
                default:       data_shift <= {66'd0, tdi};
            endcase
        end
    end

    // TEST DATA OUT
    wire wrapper_selected = (instruction == WRAPPER_INSTRUCTION) | (instruction == WRAPPER_DATA);

    always @(negedge tck or negedge rst_n) begin
        if (!rst_n) begin
            tdo <= 1'b0;
            tdo_en <= 1'b0;
        end else begin
            if (state == SHIFT_IR)
                tdo <= instruction_shift[0];
            else if (state == SHIFT_DR)
                tdo <= wrapper_selected ? wrapper_out : data_shift[0];
            else
                tdo <= 1'b0;
            tdo_en <= (state == SHIFT_IR) | (state == SHIFT_DR);
        end
    end

    // MBIST START REQUEST
    // The core withdraws its ready while it is in reset, and a waiting request is then
    // dropped and raised again once the core is ready. Test-Logic-Reset drops any request.
    wire acknowledge;
    wire core_ready;
    reg  start_pending;
    reg  [1:0] link_state;

    localparam LINK_IDLE    = 2'd0;
    localparam LINK_WAIT    = 2'd1;
    localparam LINK_RETRY   = 2'd2;
    localparam LINK_RELEASE = 2'd3;

    sync_bit u_acknowledge_sync (
        .clk      (tck),
        .rst_n    (rst_n),
        .data_in  (mbist_acknowledge_async),
        .data_out (acknowledge)
    );

    sync_bit u_ready_sync (
        .clk      (tck),
        .rst_n    (rst_n),
        .data_in  (mbist_ready_async),
        .data_out (core_ready)
    );

    sync_bit u_running_sync (
        .clk      (tck),
        .rst_n    (rst_n),
        .data_in  (mbist_running_async),
        .data_out (running)
    );

    sync_bit u_done_sync (
        .clk      (tck),
        .rst_n    (rst_n),
        .data_in  (mbist_done_async),
        .data_out (done)
    );

    sync_bit u_refused_sync (
        .clk      (tck),
        .rst_n    (rst_n),
        .data_in  (mbist_refused_async),
        .data_out (refused)
    );

    wire start_update = (state == UPDATE_DR) & (instruction == MBIST_CONTROL) & data_shift[0];
    wire link_start = (link_state == LINK_IDLE) & start_pending & core_ready & !acknowledge;

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n)
            start_pending <= 1'b0;
        else if (state == TEST_LOGIC_RESET)
            start_pending <= 1'b0;
        else if (start_update)
            start_pending <= 1'b1;
        else if (link_start)
            start_pending <= 1'b0;
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n)
            link_state <= LINK_IDLE;
        else if (state == TEST_LOGIC_RESET)
            link_state <= LINK_IDLE;
        else
            case (link_state)
                LINK_IDLE:    link_state <= link_start ? LINK_WAIT : LINK_IDLE;
                LINK_WAIT:    link_state <= !core_ready ? LINK_RETRY : acknowledge ? LINK_RELEASE : LINK_WAIT;
                LINK_RETRY:   link_state <= (core_ready & !acknowledge) ? LINK_WAIT : LINK_RETRY;
                default:      link_state <= acknowledge ? LINK_RELEASE : LINK_IDLE;
            endcase
    end

    always @(posedge tck or negedge rst_n) begin
        if (!rst_n)
            mbist_request <= 1'b0;
        else if (state == TEST_LOGIC_RESET)
            mbist_request <= 1'b0;
        else if (link_start | ((link_state == LINK_RETRY) & core_ready & !acknowledge))
            mbist_request <= 1'b1;
        else if ((link_state == LINK_WAIT) & (!core_ready | acknowledge))
            mbist_request <= 1'b0;
    end

endmodule
