// ============================================================================
// activity_window.sv  End of the activity window of a bench run
// ============================================================================

`timescale 1ns / 1ps

module activity_window;

  // The simulator records activity from its own start option; this module
  // ends the run at the close of the window, so the record stops there.
  real end_ns;

  initial begin
    if (!$value$plusargs("window_end_ns=%f", end_ns))
      $fatal(1, "activity window: no +window_end_ns");
    #(end_ns);
    $display("ACTIVITY WINDOW END %0.1f", $realtime);
    $finish;
  end

endmodule
