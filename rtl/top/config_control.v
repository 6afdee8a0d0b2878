// Active configuration, drain detection and configuration apply
module config_control #(
    parameter QUIET_CYCLES = 6'd32
) (
    input  wire       clk,
    input  wire       rst_n,

    // NEWEST COPY OF THE RING REGISTERS
    input  wire       copy_valid,
    input  wire       copy_enable,
    input  wire [7:0] copy_mask,

    // UNIT STATES
    input  wire       loader_between_tiles,
    input  wire       tiles_loaded,
    input  wire       distributor_between_packets,
    input  wire       lanes_busy,
    input  wire       collector_empty,
    input  wire       mbist_start,
    input  wire       mbist_running,

    // ACTIVE CONFIGURATION
    output reg        active_enable,
    output reg  [7:0] active_mask,
    output wire       intake_open,
    output wire       drained,
    output wire       change_pending,
    output reg        applied,
    output wire       mbist_allowed
);

    // DRAIN
    // The partition flags return through the spine, so the array counts as drained only
    // after every unit has looked idle for longer than the spine's round trip.
    reg  [5:0] quiet_count;
    wire       quiet = loader_between_tiles & !tiles_loaded & distributor_between_packets
                     & !lanes_busy & collector_empty & !mbist_running;

    always @(posedge clk) begin
        if (!rst_n)
            quiet_count <= 6'd0;
        else if (!quiet)
            quiet_count <= 6'd0;
        else if (quiet_count != QUIET_CYCLES)
            quiet_count <= quiet_count + 6'd1;
    end

    assign drained = quiet_count == QUIET_CYCLES;

    // APPLY
    // A change never applies in the cycle of an MBIST start, and a start is refused in
    // the cycle of a change, so the two always take effect in one order.
    wire copy_differs = copy_valid & ((copy_enable != active_enable) | (copy_mask != active_mask));
    wire enable_only = copy_enable & !active_enable & (copy_mask == active_mask);
    wire apply = copy_differs & !mbist_start & !mbist_running & (enable_only | drained);

    always @(posedge clk) begin
        if (!rst_n) begin
            active_enable <= 1'b0;
            active_mask <= 8'd0;
        end else if (apply) begin
            active_enable <= copy_enable;
            active_mask <= copy_mask;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            applied <= 1'b0;
        else
            applied <= apply;
    end

    assign change_pending = copy_differs;
    // With no partition in the mask the intake stays closed, as with the enable cleared
    assign intake_open = active_enable & (active_mask != 8'd0) & !(copy_differs & !enable_only) & !mbist_running;
    assign mbist_allowed = !active_enable & drained & !apply;

endmodule
