// ============================================================================
// reg_port.sv  Control-clock side of the register port
// ============================================================================

module reg_port (
  input  logic        ctl_clk,
  input  logic        control_reset,
  input  logic        compute_reset,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request_level,
  output logic        hold_write,
  output logic [7:0]  hold_address,
  output logic [31:0] hold_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] hold_rdata
);

  logic acknowledge_sync;
  logic compute_reset_sync;
  logic acknowledge_pulse;
  logic start;
  logic complete;
  logic awake;
  logic gated_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // The synchronizers stay on the free control clock
  assign awake = control_reset | reg_req | request_level | acknowledge_pulse;

  clock_gate u_clock_gate (
    .clk         (ctl_clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Synchronizers from the compute domain
  // ==========================================================================
  sync_2ff u_acknowledge_sync (
    .clk      (ctl_clk),
    .async_in (acknowledge_level),
    .sync_out (acknowledge_sync)
  );

  sync_2ff u_compute_reset_sync (
    .clk      (ctl_clk),
    .async_in (compute_reset),
    .sync_out (compute_reset_sync)
  );

  // ==========================================================================
  // Handshake
  // ==========================================================================
  // A new access waits for the acknowledge of the last one to fall. This also
  // covers an acknowledge that a control reset left high on the compute side.
  // No access starts in control reset, so the holding registers stay still
  // while the compute side may still sample them.
  assign start    = reg_req & ~request_level & ~acknowledge_sync & ~compute_reset_sync & ~control_reset;
  assign complete = request_level & acknowledge_sync;

  always_ff @(posedge gated_clk) begin
    if (control_reset) begin
      request_level     <= 1'b0;
      acknowledge_pulse <= 1'b0;
    end else begin
      request_level     <= start | (request_level & ~acknowledge_sync);
      acknowledge_pulse <= complete;
    end
  end

  assign reg_ack = acknowledge_pulse & ~control_reset;

  // ==========================================================================
  // Holding registers
  // ==========================================================================
  // No reset, so a control reset never changes what the compute side samples
  always_ff @(posedge gated_clk) begin
    if (start) begin
      hold_write   <= reg_we;
      hold_address <= reg_addr;
      hold_wdata   <= reg_wdata;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (complete) begin
      reg_rdata <= hold_rdata;
    end
  end

endmodule
