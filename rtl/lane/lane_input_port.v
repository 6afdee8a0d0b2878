// Particle slot and its credit on the ungated clock
module lane_input_port (
  input  wire        clk,
  input  wire        data_clk,         // root gated clock, open while a beat arrives
  input  wire        rst,

  // PIN REGISTERS
  input  wire [63:0] in_data,
  input  wire        in_valid,
  input  wire        in_last,
  input  wire        in_marker,
  input  wire        lane_enable,

  // SLOT RELEASE
  input  wire        start_valid,
  input  wire        marker_take,
  input  wire        credit_window,    // current gather has at most 64 (4 lanes) or 96 (2, 3 lanes) cycles left

  // SLOT CONTENT
  output reg         slot_particle,
  output reg         slot_marker,
  output wire        slot_busy,
  output wire [31:15] position_x,
  output wire [31:15] position_y,
  output wire [31:15] position_z,
  output wire [31:0] tag,
  output wire [31:0] ux,
  output wire [31:0] uy,
  output wire [31:0] uz,
  output wire [31:0] k,

  output reg         credit
);

  wire accept = in_valid && lane_enable;
  wire load   = accept && !in_marker;

  // BEAT COUNT AND SLOT STATE
  reg [1:0] beat;

  always @(posedge clk) begin
    if (rst) begin
      beat          <= 2'd0;
      slot_particle <= 1'b0;
      slot_marker   <= 1'b0;
    end else begin
      if (load)
        beat <= in_last ? 2'd0 : beat + 2'd1;
      if (accept && in_marker)
        slot_marker <= 1'b1;
      else if (marker_take)
        slot_marker <= 1'b0;
      if (load && in_last)
        slot_particle <= 1'b1;
      else if (start_valid)
        slot_particle <= 1'b0;
    end
  end

  assign slot_busy = slot_particle || slot_marker || beat != 2'd0;

  // Checks start after the first reset of eight cycles or more. Registers
  // power up at random, so a netlist run can see a reset of one or two cycles
  // from its synchronizer stages that leaves other state as it was.
  reg [3:0] reset_cycles = 4'd0;
  reg       checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst)
      reset_cycles <= 4'd0;
    else if (reset_cycles != 4'd8)
      reset_cycles <= reset_cycles + 4'd1;
    if (reset_cycles == 4'd8)
      checks_armed <= 1'b1;
  end

  always @(posedge clk)
    if (!rst && checks_armed && accept)
      assert (!slot_particle && !slot_marker);

  // SLOT DATA
  // Position bits below 15 are never used, because the fraction is truncated to 16 bits.
  reg [16:0] slot_x;
  reg [16:0] slot_y;
  reg [16:0] slot_z;
  reg [31:0] slot_tag;
  reg [31:0] slot_ux;
  reg [31:0] slot_uy;
  reg [31:0] slot_uz;
  reg [31:0] slot_k;

  always @(posedge data_clk) begin
    if (load && beat == 2'd0) begin
      slot_x <= in_data[31:15];
      slot_y <= in_data[63:47];
    end
    if (load && beat == 2'd1) begin
      slot_z   <= in_data[31:15];
      slot_tag <= in_data[63:32];
    end
    if (load && beat == 2'd2) begin
      slot_ux <= in_data[31:0];
      slot_uy <= in_data[63:32];
    end
    if (load && beat == 2'd3) begin
      slot_uz <= in_data[31:0];
      slot_k  <= in_data[63:32];
    end
  end

  assign position_x = slot_x;
  assign position_y = slot_y;
  assign position_z = slot_z;
  assign tag        = slot_tag;
  assign ux         = slot_ux;
  assign uy         = slot_uy;
  assign uz         = slot_uz;
  assign k          = slot_k;

  // CREDIT
  // One credit is owed after reset and after each release, and the pulse waits for the
  // gather window so that the next particle never waits more than 64 cycles at 4 lanes
  // or 96 at 2 or 3 lanes.
  reg credit_owed;

  always @(posedge clk) begin
    if (rst) begin
      credit_owed <= 1'b1;
      credit      <= 1'b0;
    end else begin
      credit      <= credit_owed && credit_window;
      credit_owed <= (credit_owed && !credit_window) || start_valid || marker_take;
    end
  end

endmodule
