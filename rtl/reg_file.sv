// ============================================================================
// reg_file.sv  Compute-clock registers, counters and acknowledge
// ============================================================================

module reg_file #(
  parameter int NUM_UNITS = 6
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        request_level,
  input  logic        hold_write,
  input  logic [7:0]  hold_address,
  input  logic [31:0] hold_wdata,
  output logic        acknowledge_level,
  output logic [31:0] hold_rdata,

  output logic        dispatch_enable,
  output logic        clock_gate_disable,

  input  logic [8:0]  input_fill,
  input  logic        input_partial,
  input  logic [6:0]  output_fill,
  input  logic        output_pending,
  input  logic        units_busy,

  input  logic        input_event,
  input  logic        output_event,
  input  logic        saturation_event
);

  localparam logic [7:0]  ADDRESS_ID         = 8'h00;
  localparam logic [7:0]  ADDRESS_CTRL       = 8'h04;
  localparam logic [7:0]  ADDRESS_STATUS     = 8'h08;
  localparam logic [7:0]  ADDRESS_CONFIG     = 8'h0C;
  localparam logic [7:0]  ADDRESS_IN_COUNT   = 8'h10;
  localparam logic [7:0]  ADDRESS_OUT_COUNT  = 8'h14;
  localparam logic [7:0]  ADDRESS_SAT_COUNT  = 8'h18;
  localparam logic [7:0]  ADDRESS_CLOCK_CTRL = 8'h1C;
  localparam logic [31:0] BLOCK_ID           = 32'h4B515244;

  logic        request_sync;
  logic        perform;
  logic        write_ctrl;
  logic        write_clock_ctrl;
  logic        clear_counters;
  logic        busy;
  logic [31:0] status;
  logic [31:0] read_value;
  logic [31:0] in_count;
  logic [31:0] out_count;
  logic [31:0] sat_count;
  logic        awake;
  logic        gated_clk;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // The request synchronizer and the acknowledge stay on the free clock. The
  // rest changes only on an access that the compute side performs, on an
  // event and in reset.
  assign awake = rst | perform | input_event | output_event | saturation_event | clock_gate_disable;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (awake),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Request from the control domain
  // ==========================================================================
  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (request_level),
    .sync_out (request_sync)
  );

  // The acknowledge level has no reset and keeps following the request in
  // compute reset, so an access acknowledged before a reset is not repeated.
  assign perform = request_sync & ~acknowledge_level & ~rst;

  always_ff @(posedge clk) begin
    acknowledge_level <= request_sync & (acknowledge_level | ~rst);
  end

  // ==========================================================================
  // Control registers
  // ==========================================================================
  assign write_ctrl     = perform & hold_write & (hold_address == ADDRESS_CTRL);
  assign clear_counters = write_ctrl & hold_wdata[1];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      dispatch_enable <= 1'b0;
    end else if (write_ctrl) begin
      dispatch_enable <= hold_wdata[0];
    end
  end

  // CG_DISABLE holds every compute gate open but those of the units. No proof
  // covers a unit with its gate held open, because the gating proof replaces
  // the unit datapath by a stand-in, so the units keep their own enables.
  assign write_clock_ctrl = perform & hold_write & (hold_address == ADDRESS_CLOCK_CTRL);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      clock_gate_disable <= 1'b0;
    end else if (write_clock_ctrl) begin
      clock_gate_disable <= hold_wdata[0];
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  // A clear keeps the increment of its own cycle
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      in_count  <= 32'd0;
      out_count <= 32'd0;
      sat_count <= 32'd0;
    end else begin
      in_count  <= clear_counters ? {31'd0, input_event}      : in_count  + {31'd0, input_event};
      out_count <= clear_counters ? {31'd0, output_event}     : out_count + {31'd0, output_event};
      sat_count <= clear_counters ? {31'd0, saturation_event} : sat_count + {31'd0, saturation_event};
    end
  end

  // ==========================================================================
  // Read data
  // ==========================================================================
  assign busy   = units_busy | input_partial | output_pending | (input_fill != 9'd0) | (output_fill != 7'd0);
  assign status = {busy, 8'd0, output_fill, 7'd0, input_fill};

  always_comb begin
    case (hold_address)
      ADDRESS_ID:         read_value = BLOCK_ID;
      ADDRESS_CTRL:       read_value = {31'd0, dispatch_enable};
      ADDRESS_STATUS:     read_value = status;
      ADDRESS_CONFIG:     read_value = {28'd0, 4'(NUM_UNITS)};
      ADDRESS_IN_COUNT:   read_value = in_count;
      ADDRESS_OUT_COUNT:  read_value = out_count;
      ADDRESS_SAT_COUNT:  read_value = sat_count;
      ADDRESS_CLOCK_CTRL: read_value = {31'd0, clock_gate_disable};
      default:            read_value = 32'd0;
    endcase
  end

  // No reset, so data read before a compute reset reaches the control side
  always_ff @(posedge gated_clk) begin
    if (perform) begin
      hold_rdata <= read_value;
    end
  end

endmodule
