// ============================================================================
// activity_window.sv  Port traffic and end of an activity window
// ============================================================================

`timescale 1ns / 1ps

module activity_window;

  // The simulator records activity from its own start option; this module
  // ends the run at the close of the window, so the record stops there.
  real start_ns;
  real end_ns;

  int input_beats       = 0;
  int output_beats      = 0;
  int register_requests = 0;

  function automatic bit in_window();
    return $realtime >= start_ns && $realtime < end_ns;
  endfunction

  initial begin
    if (!$value$plusargs("window_start_ns=%f", start_ns))
      $fatal(1, "activity window: no +window_start_ns");
    if (!$value$plusargs("window_end_ns=%f", end_ns))
      $fatal(1, "activity window: no +window_end_ns");
    #(end_ns);
    $display("ACTIVITY WINDOW TRAFFIC input_beats %0d output_beats %0d register_requests %0d",
             input_beats, output_beats, register_requests);
    $display("ACTIVITY WINDOW END %0.1f", $realtime);
    $finish;
  end

  // Port transfers
  // The bench drives its inputs a quarter period after each rising edge, so
  // at the falling edge both sides of a handshake are settled and the
  // transfer completes at the next rising edge.
  always @(negedge katabatic_qrd_tb.clk) begin
    if (in_window()) begin
      if (katabatic_qrd_tb.ch_valid === 1'b1 && katabatic_qrd_tb.ch_ready === 1'b1)
        input_beats++;
      if (katabatic_qrd_tb.det_valid === 1'b1 && katabatic_qrd_tb.det_ready === 1'b1)
        output_beats++;
    end
  end

  always @(posedge katabatic_qrd_tb.reg_req) begin
    if (in_window())
      register_requests++;
  end

endmodule
