`timescale 1ps/1ps

module scan_protocol #(
  parameter real SHIFT_NS = 10.0,    // one shift cycle, eight clk cycles of 1.25 ns
  parameter real WINDOW_NS = 0.5     // launch window after a boundary, 40% of the clk period
) (
  input wire clk,
  input wire scan_en,
  input wire test_mode
);

  integer errors = 0;
  integer changes = 0;
  integer samples = 0;

  // SHIFT-CYCLE BOUNDARIES
  // Boundaries fall every SHIFT_NS from the first rising edge of clk. The module counts
  // in whole picoseconds, so that the grid carries no rounding error.
  longint anchor_ps = -1;
  reg     last_scan_en = 1'b0;
  reg     last_test_mode = 1'b0;

  longint early_strobe_ps = -1;

  always @(posedge clk)
    if (anchor_ps < 0) begin
      anchor_ps = $time;
      last_scan_en = scan_en;
      last_test_mode = test_mode;
      if (early_strobe_ps >= 0 && early_strobe_ps != anchor_ps)
        report($sformatf("scan_out sampled at %0.3f ns, before the first edge of clk", early_strobe_ps / 1000.0));
    end

  function automatic longint shift_ps();
    shift_ps = longint'(SHIFT_NS * 1000.0);
  endfunction

  function automatic longint now_ps();
    now_ps = $time;
  endfunction

  // Time since the last boundary, or -1 before the first rising edge of clk
  function automatic longint offset_ps();
    if (anchor_ps < 0)
      offset_ps = -1;
    else
      offset_ps = (now_ps() - anchor_ps) % shift_ps();
  endfunction

  task automatic report(input string text);
    errors = errors + 1;
    if (errors <= 20)
      $display("SCAN PROTOCOL FAIL %0.3f ns: %s", now_ps() / 1000.0, text);
  endtask

  // TEST PINS
  // scan_en and test_mode may change only inside the window after a boundary, and a pin
  // changes at most once a shift cycle. Before the first edge of clk nothing is judged.
  longint scan_en_change_ps = -1;
  longint test_mode_change_ps = -1;

  task automatic judge(input string pin, inout longint previous_ps);
    longint offset;
    offset = offset_ps();
    changes = changes + 1;
    if (offset > longint'(WINDOW_NS * 1000.0))
      report($sformatf("%s changed %0.3f ns after the shift-cycle boundary at %0.3f ns", pin, offset / 1000.0,
                       (now_ps() - offset) / 1000.0));
    else if (previous_ps >= 0 && now_ps() - previous_ps < shift_ps())
      report($sformatf("%s changed again %0.3f ns after its change at %0.3f ns, within one shift cycle", pin,
                       (now_ps() - previous_ps) / 1000.0, previous_ps / 1000.0));
    previous_ps = now_ps();
  endtask

  always @(scan_en or test_mode) begin
    if (anchor_ps >= 0 && scan_en !== last_scan_en)
      judge("scan_en", scan_en_change_ps);
    if (anchor_ps >= 0 && test_mode !== last_test_mode)
      judge("test_mode", test_mode_change_ps);
    last_scan_en = scan_en;
    last_test_mode = test_mode;
  end

  // SCAN_OUT STROBE
  // A bench calls strobe() where it samples scan_out, which must be on a boundary. A sample
  // before the first edge of clk is judged at that edge.
  task automatic strobe();
    longint offset;
    offset = offset_ps();
    samples = samples + 1;
    if (offset < 0)
      early_strobe_ps = now_ps();
    else if (offset != 0)
      report($sformatf("scan_out sampled %0.3f ns after the shift-cycle boundary", offset / 1000.0));
  endtask

  // Waits for the next boundary and returns inside its window, after the edge of clk there.
  task automatic next_boundary();
    longint offset;
    offset = offset_ps();
    if (offset < 0)
      @(posedge clk);
    else
      #(shift_ps() - offset);
    #(WINDOW_NS * 200.0);
  endtask

endmodule
