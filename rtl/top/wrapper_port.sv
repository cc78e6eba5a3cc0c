// Wrapper instruction register and serial port

module wrapper_port (
  input  logic wrck,
  input  logic reset_n,
  input  logic drive_reset_n,
  input  logic wsp_wsi,
  input  logic wsp_select_wir,
  input  logic wsp_shift_wr,
  input  logic wsp_capture_wr,
  input  logic wsp_update_wr,
  output logic wsp_wso,
  input  logic wbr_return,
  input  logic config_out,
  input  logic status_out,
  output logic config_shift,
  output logic config_update,
  output logic status_shift,
  output logic status_capture,
  output logic wbr_shift,
  output logic wbr_capture,
  output logic wbr_update,
  output logic wbr_drive
);

  localparam logic [2:0] WS_BYPASS  = 3'd0;
  localparam logic [2:0] WS_EXTEST  = 3'd1;
  localparam logic [2:0] WS_CLAMP   = 3'd2;
  localparam logic [2:0] WS_PRELOAD = 3'd3;
  localparam logic [2:0] WP_CONFIG  = 3'd4;
  localparam logic [2:0] WP_STATUS  = 3'd5;

  logic [2:0] instruction_shift;
  logic [2:0] instruction;
  logic       boundary_drive;
  logic       bypass_bit;
  logic       select_wbr;
  logic       select_config;
  logic       select_status;
  logic       select_bypass;
  logic       wir_shift;
  logic       wir_capture;
  logic       wir_update;
  logic       data_shift;
  logic       data_capture;
  logic       data_update;
  logic       serial_out;

  // Qualify the serial controls
  assign wir_shift    = wsp_select_wir && wsp_shift_wr;
  assign wir_capture  = wsp_select_wir && wsp_capture_wr;
  assign wir_update   = wsp_select_wir && wsp_update_wr;
  assign data_shift   = !wsp_select_wir && wsp_shift_wr;
  assign data_capture = !wsp_select_wir && wsp_capture_wr;
  assign data_update  = !wsp_select_wir && wsp_update_wr;

  // Decode the instruction
  assign select_wbr    = (instruction == WS_EXTEST) || (instruction == WS_PRELOAD);
  assign select_config = instruction == WP_CONFIG;
  assign select_status = instruction == WP_STATUS;
  assign select_bypass = !select_wbr && !select_config && !select_status;

  // Shift, capture and update the WIR
  // Capture loads the current instruction, so that the tester can read it back.
  always_ff @(posedge wrck) begin
    if (!reset_n) begin
      instruction_shift <= WS_BYPASS;
      instruction       <= WS_BYPASS;
      boundary_drive    <= 1'b0;
    end else begin
      if (wir_capture) begin
        instruction_shift <= instruction;
      end else if (wir_shift) begin
        instruction_shift <= {wsp_wsi, instruction_shift[2:1]};
      end

      if (wir_update) begin
        instruction    <= instruction_shift;
        boundary_drive <= (instruction_shift == WS_EXTEST) || (instruction_shift == WS_CLAMP);
      end
    end
  end

  // Shift and capture the WBY
  always_ff @(posedge wrck) begin
    if (!reset_n) begin
      bypass_bit <= 1'b0;
    end else if (select_bypass && data_capture) begin
      bypass_bit <= 1'b0;
    end else if (select_bypass && data_shift) begin
      bypass_bit <= wsp_wsi;
    end
  end

  // Steer the data register controls
  // A capture wins over a shift in the same cycle. The configuration WDR
  // has nothing to capture, so it holds.
  assign config_shift   = select_config && data_shift && !data_capture;
  assign config_update  = select_config && data_update;
  assign status_shift   = select_status && data_shift;
  assign status_capture = select_status && data_capture;
  assign wbr_shift      = select_wbr && data_shift;
  assign wbr_capture    = select_wbr && data_capture;
  assign wbr_update     = select_wbr && data_update;

  // Force the boundary drive off during either reset
  // drive_reset_n comes from the reset synchronizer of both resets, which
  // asserts without a clock, so the lanes pass through while wrck is stopped.
  assign wbr_drive = boundary_drive && drive_reset_n;

  // Select the serial output
  always_comb begin
    if (wsp_select_wir) begin
      serial_out = instruction_shift[0];
    end else if (select_wbr) begin
      serial_out = wbr_return;
    end else if (select_config) begin
      serial_out = config_out;
    end else if (select_status) begin
      serial_out = status_out;
    end else begin
      serial_out = bypass_bit;
    end
  end

  // Hold the serial output low during the wrapper reset
  // The WIR resets synchronously, so with wrck stopped its select would leave
  // the output unknown until the first edge.
  assign wsp_wso = serial_out && reset_n;

endmodule
