// Gather sequence over 6 components x 16 columns with the bank words of each column
module address_generator #(
  parameter MAC_LANES = 4
) (
  input  wire        clk,
  input  wire        rst,

  // START CONDITIONS
  input  wire        slot_particle,
  input  wire        weights_ready,
  input  wire        fill_set,
  input  wire [17:0] stencil_starts,
  input  wire        buffer_ready,
  input  wire        read_pointer,
  input  wire        push_ready,
  input  wire        result_room,
  output wire        start_valid,

  // ISSUE
  output wire        issue_valid,
  output wire        issue_read,
  output wire        issue_first,
  output wire        issue_last,
  output wire [2:0]  issue_component,
  output wire        issue_phase,
  output wire        issue_set,
  output wire        issue_buffer,
  output wire [1:0]  issue_rotation,
  output wire [31:0] bank_words,       // word of bank b in [8b+7:8b]
  output wire [2:0]  next_component,
  output wire [1:0]  next_ix,
  output wire [1:0]  next_iy,
  output wire        next_set,

  output wire        credit_window,
  output reg         running
);

  localparam TWO_CYCLE_COLUMNS = MAC_LANES < 4;

  // COMPONENT TABLE
  function [2:0] half_axes;            // {x, y, z}
    input [2:0] component;
    case (component)
      3'd0:    half_axes = 3'b100;
      3'd1:    half_axes = 3'b010;
      3'd2:    half_axes = 3'b001;
      3'd3:    half_axes = 3'b011;
      3'd4:    half_axes = 3'b101;
      default: half_axes = 3'b110;
    endcase
  endfunction

  function [9:0] component_base;
    input [2:0] component;
    case (component)
      3'd0:    component_base = 10'd0;
      3'd1:    component_base = 10'd150;
      3'd2:    component_base = 10'd300;
      3'd3:    component_base = 10'd450;
      3'd4:    component_base = 10'd630;
      default: component_base = 10'd810;
    endcase
  endfunction

  // (Ny - 3) x Nz, the step from column (ix, 3) to column (ix + 1, 0)
  function [4:0] row_step;
    input [2:0] component;
    case (component)
      3'd0:    row_step = 5'd10;
      3'd1:    row_step = 5'd15;
      3'd2:    row_step = 5'd12;
      3'd3:    row_step = 5'd18;
      3'd4:    row_step = 5'd12;
      default: row_step = 5'd15;
    endcase
  endfunction

  // SEQUENCE STATE
  reg [2:0] component;
  reg [1:0] ix;
  reg [1:0] iy;
  reg       phase;
  reg       run_set;
  reg       run_buffer;
  reg [9:0] first_index;               // n0 of the column being issued
  reg [9:0] upcoming_start;            // n0 of the next component's first column

  assign start_valid = slot_particle && weights_ready && buffer_ready && !running && push_ready && result_room;

  assign issue_valid     = start_valid || running;
  assign issue_component = component;
  assign issue_phase     = phase;
  assign issue_set       = running ? run_set : fill_set;
  assign issue_buffer    = running ? run_buffer : read_pointer;
  assign issue_first     = ix == 2'd0 && iy == 2'd0 && !phase;
  assign issue_read      = issue_valid && !phase;

  wire column_done = !TWO_CYCLE_COLUMNS || phase;
  wire last_column = ix == 2'd3 && iy == 2'd3;
  assign issue_last = last_column && column_done;

  wire [9:0] issue_index = running ? first_index : upcoming_start;

  // BANK WORDS
  // Bank b holds point (b - n0) mod 4 of the column, one word further on where b < n0 mod 4.
  wire [7:0] word = issue_index[9:2];
  wire [1:0] rotation = issue_index[1:0];

  assign bank_words[7:0]   = word + {7'd0, rotation != 2'd0};
  assign bank_words[15:8]  = word + {7'd0, rotation[1]};
  assign bank_words[23:16] = word + {7'd0, rotation == 2'd3};
  assign bank_words[31:24] = word;
  assign issue_rotation    = rotation;

  // COLUMN STEP
  wire       issue_half_z = component == 3'd2 || component == 3'd3 || component == 3'd4;
  wire [9:0] column_step  = iy == 2'd3 ? {5'd0, row_step(component)} : (issue_half_z ? 10'd6 : 10'd5);

  reg       running_next;
  reg [2:0] component_next;
  reg [1:0] ix_next;
  reg [1:0] iy_next;
  reg       phase_next;
  reg       run_set_next;

  always @(*) begin
    running_next   = running;
    component_next = component;
    ix_next        = ix;
    iy_next        = iy;
    phase_next     = phase;
    run_set_next   = run_set;
    if (issue_valid) begin
      if (start_valid) begin
        running_next = 1'b1;
        run_set_next = fill_set;
      end
      if (!column_done) begin
        phase_next = 1'b1;
      end else begin
        phase_next = 1'b0;
        iy_next    = iy + 2'd1;
        if (iy == 2'd3)
          ix_next = ix + 2'd1;
        if (last_column) begin
          if (component == 3'd5) begin
            component_next = 3'd0;
            running_next   = 1'b0;
          end else begin
            component_next = component + 3'd1;
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst) begin
      running    <= 1'b0;
      component  <= 3'd0;
      ix         <= 2'd0;
      iy         <= 2'd0;
      phase      <= 1'b0;
      run_set    <= 1'b1;
      run_buffer <= 1'b0;
    end else begin
      running   <= running_next;
      component <= component_next;
      ix        <= ix_next;
      iy        <= iy_next;
      phase     <= phase_next;
      run_set   <= run_set_next;
      if (start_valid)
        run_buffer <= read_pointer;
    end
  end

  // NEXT SLOT
  // The weight unit selects the next slot's wx and wy a cycle ahead. When no gather runs
  // next cycle, the slot that a start would issue uses the fill set after this cycle.
  assign next_component = component_next;
  assign next_ix        = ix_next;
  assign next_iy        = iy_next;
  assign next_set       = running_next ? run_set_next : fill_set ^ start_valid;

  always @(posedge clk)
    if (issue_valid) begin
      if (!column_done)
        first_index <= issue_index;
      else if (last_column)
        first_index <= upcoming_start;
      else
        first_index <= issue_index + column_step;
    end

  // NEXT COMPONENT START
  // n = base + ((sx * Ny) + sy) * Nz + sz, with Ny = 6 on a half y axis and Nz = 6 on a half z axis.
  wire       next_is_first = !running || component == 3'd5;
  wire [2:0] target_component = next_is_first ? 3'd0 : component + 3'd1;
  wire       target_set = next_is_first ? fill_set : run_set;
  wire [8:0] target_starts = target_set ? stencil_starts[17:9] : stencil_starts[8:0];

  wire [2:0] target_half = half_axes(target_component);
  wire       target_half_x = target_half[2];
  wire       target_half_y = target_half[1];
  wire       target_half_z = target_half[0];
  wire [9:0] target_base = component_base(target_component);

  wire [1:0] start_x = target_half_x ? target_starts[2:1] : {1'b0, target_starts[0]};
  wire [1:0] start_y = target_half_y ? target_starts[5:4] : {1'b0, target_starts[3]};
  wire [1:0] start_z = target_half_z ? target_starts[8:7] : {1'b0, target_starts[6]};

  wire [3:0] row = {start_x, 2'd0} + {2'd0, start_x} + (target_half_y ? {2'd0, start_x} : 4'd0) + {2'd0, start_y};
  wire [6:0] row_base = {1'b0, row, 2'd0} + {3'd0, row} + (target_half_z ? {3'd0, row} : 7'd0);

  always @(posedge clk)
    upcoming_start <= target_base + {3'd0, row_base} + {8'd0, start_z};

  // CREDIT WINDOW
  // The current gather has at most 64 cycles left from the first column of Ez at 4 lanes,
  // and at most 96 from the first column of Bx at 2 or 3 lanes.
  assign credit_window = !running || component >= (TWO_CYCLE_COLUMNS ? 3'd3 : 3'd2);

endmodule
