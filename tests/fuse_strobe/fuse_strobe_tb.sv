// Fuse strobe timing check of base_dft

`timescale 1ns/1ps

module fuse_strobe_tb;

  localparam int  LANES = 1536;
  localparam real CORE_PERIOD = 0.889;
  localparam real WRCK_HALF = 5.0;

  localparam logic [2:0]  WP_CONFIG = 3'd4;
  localparam logic [15:0] ADDR_CONTROL = 16'h0001;
  localparam logic [15:0] ADDR_FUSE_ARM = 16'h0002;
  localparam logic [5:0]  SIGNATURE_ROW = 6'd32;
  localparam logic [15:0] SIGNATURE = 16'h5A3C;

  logic [LANES-1:0] tsv_rx = '0;
  logic [LANES-1:0] phy_rx = '0;
  wire  [LANES-1:0] tsv_tx;
  wire  [LANES-1:0] phy_tx;
  wire  [15:0]      tsv_rep_data;
  wire  [15:0]      tsv_rep_valid;
  logic             core_clk = 1'b0;
  logic             wrck = 1'b0;
  logic             core_rst_n;
  logic             wrstn;
  logic             wsp_wsi = 1'b0;
  logic             wsp_select_wir = 1'b0;
  logic             wsp_shift_wr = 1'b0;
  logic             wsp_capture_wr = 1'b0;
  logic             wsp_update_wr = 1'b0;
  wire              wsp_wso;
  logic             test_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [17:0]      scan_in = '0;
  wire  [17:0]      scan_out;

  base_dft dut (
    .tsv_rx         (tsv_rx),
    .tsv_tx         (tsv_tx),
    .tsv_rep_data   (tsv_rep_data),
    .tsv_rep_valid  (tsv_rep_valid),
    .phy_rx         (phy_rx),
    .phy_tx         (phy_tx),
    .core_clk       (core_clk),
    .wrck           (wrck),
    .core_rst_n     (core_rst_n),
    .wrstn          (wrstn),
    .wsp_wsi        (wsp_wsi),
    .wsp_select_wir (wsp_select_wir),
    .wsp_shift_wr   (wsp_shift_wr),
    .wsp_capture_wr (wsp_capture_wr),
    .wsp_update_wr  (wsp_update_wr),
    .wsp_wso        (wsp_wso),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Clocks, started once both resets have fallen
  bit running = 1'b0;

  always #(CORE_PERIOD / 2.0) if (running) core_clk = ~core_clk;
  always #(WRCK_HALF) if (running) wrck = ~wrck;

  // Verdicts
  int checks = 0;
  int failures = 0;

  function automatic void report(bit passed, string name, string detail);
    checks++;
    if (passed) begin
      $display("fuse_strobe: PASS %s: %s", name, detail);
    end else begin
      failures++;
      $error("fuse_strobe: FAIL %s: %s", name, detail);
    end
  endfunction

  // Watch the array's strobes: each change must fall on a rising edge of core_clk
  realtime last_edge = 0.0;
  bit      watching = 1'b0;
  int      off_edge = 0;
  realtime first_off_edge = 0.0;

  always @(posedge core_clk) last_edge = $realtime;

  always @(dut.u_fuse_array.pgm_en or dut.u_fuse_array.rd_en) begin
    if (watching && $realtime != last_edge) begin
      if (off_edge == 0)
        first_off_edge = $realtime;
      off_edge++;
    end
  end

  task automatic start_watch();
    off_edge = 0;
    watching = 1'b1;
  endtask

  // Wrapper serial port, driven after the falling edge and sampled on the rising edge
  task automatic wsp_cycle(bit select_wir, bit shift, bit capture, bit update, bit wsi);
    @(negedge wrck);
    wsp_select_wir = select_wir;
    wsp_shift_wr   = shift;
    wsp_capture_wr = capture;
    wsp_update_wr  = update;
    wsp_wsi        = wsi;
    @(posedge wrck);
  endtask

  task automatic wsp_idle();
    @(negedge wrck);
    wsp_select_wir = 1'b0;
    wsp_shift_wr   = 1'b0;
    wsp_capture_wr = 1'b0;
    wsp_update_wr  = 1'b0;
    wsp_wsi        = 1'b0;
  endtask

  task automatic load_instruction(logic [2:0] code);
    for (int bit_index = 0; bit_index < 3; bit_index++)
      wsp_cycle(1'b1, 1'b1, 1'b0, 1'b0, code[bit_index]);
    wsp_cycle(1'b1, 1'b0, 1'b0, 1'b1, 1'b0);
    wsp_idle();
  endtask

  function automatic logic [7:0] packet_crc(logic [55:0] body);
    logic [7:0] crc = 8'h00;
    for (int index = 55; index >= 0; index--)
      crc = {crc[6:0], 1'b0} ^ ((crc[7] ^ body[index]) ? 8'h07 : 8'h00);
    return crc;
  endfunction

  // Shift one write packet into the configuration WDR, bit 0 first, and update it
  int packets_sent = 0;

  task automatic write_register(logic [15:0] address, logic [31:0] value);
    logic [55:0] body;
    logic [63:0] packet;
    body = {4'd2, 4'(packets_sent), address, value};
    packet = {packet_crc(body), body};
    for (int bit_index = 0; bit_index < 64; bit_index++)
      wsp_cycle(1'b0, 1'b1, 1'b0, 1'b0, packet[bit_index]);
    wsp_cycle(1'b0, 1'b0, 1'b0, 1'b1, 1'b0);
    wsp_idle();
    packets_sent++;
    repeat (8) @(posedge wrck);
  endtask

  // Wait until the core has loaded the remap after a reset
  task automatic wait_loaded(string name);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      @(posedge core_clk);
      if (dut.u_fuse_sequencer.remap_loaded === 1'b1) return;
    end
    report(1'b0, name, "the remap was never loaded");
  endtask

  // Blank the array through the model's rows
  task automatic blank_fuses();
    for (int row = 0; row < 64; row++)
      sim_hooks_pkg::fuse_rows[row] = 16'h0000;
  endtask

  // Arm the array and start a program sequence without an allocation, which burns row 32 alone
  task automatic start_program();
    load_instruction(WP_CONFIG);
    write_register(ADDR_FUSE_ARM, 32'h0000_00A5);
    write_register(ADDR_CONTROL, 32'h0000_0010);
  endtask

  // Return just after the rising edge that launches a strobe, the program strobe of a row or a read
  task automatic wait_strobe_launch(bit programming, logic [5:0] row, output bit found);
    found = 1'b0;
    for (int cycle = 0; cycle < 4000 && !found; cycle++) begin
      @(posedge core_clk);
      #0.001;
      if (programming)
        found = dut.u_fuse_sequencer.program_strobe === 1'b1 && dut.u_fuse_sequencer.fuse_addr === row;
      else
        found = dut.u_fuse_sequencer.read_strobe === 1'b1;
    end
  endtask

  // Release the resets in the order of the integration notes and wait for the reload
  task automatic release_resets(string name);
    #20;
    wrstn = 1'b1;
    #20;
    core_rst_n = 1'b1;
    wait_loaded(name);
  endtask

  // Assert a reset a given time before the edge that takes a launched strobe
  realtime reset_time;

  task automatic reset_before_edge(real lead, bit both);
    #(CORE_PERIOD - 0.001 - lead);
    reset_time = $realtime;
    core_rst_n = 1'b0;
    if (both)
      wrstn = 1'b0;
    repeat (4) @(posedge core_clk);
  endtask

  // A core reset alone inside the signature row's program strobe
  task automatic core_reset_in_program(real lead);
    string name = $sformatf("core reset %0.0f ps before the edge that takes row 32's strobe", lead * 1000.0);
    bit found;
    blank_fuses();
    start_program();
    wait_strobe_launch(1'b1, SIGNATURE_ROW, found);
    report(found, name, "the sequencer launched row 32's program strobe");
    start_watch();
    reset_before_edge(lead, 1'b0);
    watching = 1'b0;
    report(off_edge == 0, name,
           $sformatf("%0d changes of pgm_en or rd_en at the array away from a rising edge of core_clk%s", off_edge,
                     off_edge == 0 ? "" : $sformatf(", the first at %0.3f ns", first_off_edge)));
    report(sim_hooks_pkg::fuse_rows[SIGNATURE_ROW] === SIGNATURE, name,
           $sformatf("the array took the strobe whole: row 32 holds %04h", sim_hooks_pkg::fuse_rows[SIGNATURE_ROW]));
    release_resets(name);
    report(dut.u_fuse_sequencer.fuse_blank === 1'b0, name, "the reload reads the array as signed");
  endtask

  initial begin
    bit found;

    // Power up with both resets low, then start the clocks
    // The resets start unknown and fall 1 ns later, so that the asynchronous clears see the edge.
    $display("fuse_strobe: power-up, both resets low");
    #1;
    core_rst_n = 1'b0;
    wrstn = 1'b0;
    #1;
    running = 1'b1;
    release_resets("power-up");
    report(dut.u_fuse_sequencer.fuse_blank === 1'b1, "power-up", "the first load reads the blank array");

    $display("fuse_strobe: core reset alone in a program strobe");
    core_reset_in_program(0.300);
    core_reset_in_program(0.050);

    // A core reset alone inside a read strobe of the load that follows a reset
    $display("fuse_strobe: core reset alone in a read strobe");
    core_rst_n = 1'b0;
    #20;
    core_rst_n = 1'b1;
    wait_strobe_launch(1'b0, 6'd0, found);
    report(found, "core reset in a read strobe", "the load launched a read strobe");
    start_watch();
    reset_before_edge(0.050, 1'b0);
    watching = 1'b0;
    report(off_edge == 0, "core reset 50 ps before the edge that takes a read strobe",
           $sformatf("%0d changes of pgm_en or rd_en at the array away from a rising edge of core_clk%s", off_edge,
                     off_edge == 0 ? "" : $sformatf(", the first at %0.3f ns", first_off_edge)));
    release_resets("core reset in a read strobe");

    // Both resets together, which the block takes as power-up, gate the strobe off at once
    $display("fuse_strobe: both resets in a program strobe");
    blank_fuses();
    start_program();
    wait_strobe_launch(1'b1, SIGNATURE_ROW, found);
    start_watch();
    reset_before_edge(0.300, 1'b1);
    watching = 1'b0;
    report(found && off_edge == 1 && first_off_edge == reset_time && sim_hooks_pkg::fuse_rows[SIGNATURE_ROW] === 16'h0000,
           "both resets 300 ps before the edge that takes row 32's strobe",
           $sformatf("%0d changes of pgm_en or rd_en away from an edge%s, and row 32 holds %04h", off_edge,
                     off_edge == 0 ? "" : $sformatf(", the first %0.3f ns after the resets", first_off_edge - reset_time),
                     sim_hooks_pkg::fuse_rows[SIGNATURE_ROW]));
    release_resets("both resets");

    if (failures == 0)
      $display("FUSE_STROBE PASS %0d checks", checks);
    else
      $display("FUSE_STROBE FAIL %0d of %0d checks", failures, checks);
    $finish;
  end

  // Stop a run that hangs
  initial begin
    #200000;
    $error("fuse_strobe: watchdog after 200 us");
    $display("FUSE_STROBE FAIL watchdog");
    $finish;
  end

endmodule
