// Channel lane path

module lane_path (
  input  logic [95:0] tsv_rx,
  input  logic [95:0] phy_rx,
  output logic [95:0] tsv_tx,
  output logic [95:0] phy_tx,
  input  logic [31:0] remap,
  input  logic [31:0] phy_remap,
  input  logic        test_remap,
  input  logic        compare_side,
  input  logic        core_ready,
  input  logic        drive_select,
  input  logic        mode_select,
  input  logic [95:0] pattern_word,
  input  logic [95:0] tsv_update,
  input  logic [95:0] phy_update,
  output logic [95:0] receive_word,
  output logic [95:0] tsv_capture,
  output logic [95:0] phy_capture
);

  logic [95:0] tsv_shifted;
  logic [95:0] phy_shifted;
  logic        pass;
  logic        pattern_only;
  logic [95:0] tsv_keep_n;
  logic [95:0] tsv_shift_n;
  logic [95:0] tsv_test;
  logic [95:0] phy_keep_n;
  logic [95:0] phy_shift_n;
  logic [95:0] phy_test;
  logic [95:0] pattern_keep;
  logic [95:0] pattern_shift;
  logic [95:0] tsv_rx_n;
  logic [95:0] phy_rx_n;
  logic [95:0] tsv_view;

  // Invert each lane input at its pin, and tap the true value there for the captures
  for (genvar j = 0; j < 96; j++) begin : g_input
    lane_input_cell u_tsv (
      .pin     (tsv_rx[j]),
      .lane_n  (tsv_rx_n[j]),
      .capture (tsv_capture[j])
    );

    lane_input_cell u_phy (
      .pin     (phy_rx[j]),
      .lane_n  (phy_rx_n[j]),
      .capture (phy_capture[j])
    );
  end

  // Decode the remap
  // A field of 12 to 15 fails both compares, so it reads as no repair.
  for (genvar g = 0; g < 8; g++) begin : g_decode
    for (genvar i = 0; i < 12; i++) begin : g_place
      if (i == 0) begin : g_first
        assign tsv_shifted[12 * g + i] = 1'b0;
      end else begin : g_later
        assign tsv_shifted[12 * g + i] = (remap[4 * g +: 4] != 4'd0) & (remap[4 * g +: 4] <= 4'(i));
      end
      if (i == 11) begin : g_spare
        assign phy_shifted[12 * g + i] = 1'b0;
      end else begin : g_functional
        assign phy_shifted[12 * g + i] = (phy_remap[4 * g +: 4] != 4'd0) & (phy_remap[4 * g +: 4] <= 4'(i + 1));
      end
    end
  end

  // Derive the static selects, low when the lane gate takes that input
  // A core reset drops the repair as well, so keep is forced on and shift off.
  assign pass = ~drive_select & ~mode_select;
  assign pattern_only = mode_select & ~drive_select;
  assign tsv_keep_n = ~(({96{pass}} & ~tsv_shifted) | {96{~core_ready}});
  assign tsv_shift_n = ~({96{pass & core_ready}} & tsv_shifted);
  assign phy_keep_n = ~(({96{pass}} & ~phy_shifted) | {96{~core_ready}});
  assign phy_shift_n = ~({96{pass & core_ready}} & phy_shifted);

  // Build the test terms
  // The output pins carry the complemented lane, so the data is inverted and the enables are
  // not. With every enable low the terms stay low and the lanes pass through.
  assign pattern_shift = {96{pattern_only & test_remap}} & tsv_shifted;
  assign pattern_keep = {96{pattern_only}} & ~pattern_shift;
  assign phy_test = ({96{drive_select}} & ~phy_update) | ({96{pattern_only}} & ~pattern_word);
  assign tsv_test[0] = (drive_select & ~tsv_update[0]) | (pattern_keep[0] & ~pattern_word[0]);
  for (genvar j = 1; j < 96; j++) begin : g_tsv_test
    assign tsv_test[j] = (drive_select & ~tsv_update[j])
                       | (pattern_keep[j] & ~pattern_word[j])
                       | (pattern_shift[j] & ~pattern_word[j - 1]);
  end

  // Drive each lane output from its own input or its neighbour's
  for (genvar g = 0; g < 8; g++) begin : g_gate
    for (genvar i = 0; i < 12; i++) begin : g_place
      localparam int J = 12 * g + i;
      if (i == 0) begin : g_tsv_first
        lane_gate_single u_tsv (
          .own_n  (phy_rx_n[J]),
          .keep_n (tsv_keep_n[J]),
          .test   (tsv_test[J]),
          .pin    (tsv_tx[J])
        );
      end else begin : g_tsv_later
        lane_gate u_tsv (
          .own_n       (phy_rx_n[J]),
          .keep_n      (tsv_keep_n[J]),
          .neighbour_n (phy_rx_n[J - 1]),
          .shift_n     (tsv_shift_n[J]),
          .test        (tsv_test[J]),
          .pin         (tsv_tx[J])
        );
      end
      if (i == 11) begin : g_phy_spare
        lane_gate_single u_phy (
          .own_n  (tsv_rx_n[J]),
          .keep_n (phy_keep_n[J]),
          .test   (phy_test[J]),
          .pin    (phy_tx[J])
        );
      end else begin : g_phy_functional
        lane_gate u_phy (
          .own_n       (tsv_rx_n[J]),
          .keep_n      (phy_keep_n[J]),
          .neighbour_n (tsv_rx_n[J + 1]),
          .shift_n     (phy_shift_n[J]),
          .test        (phy_test[J]),
          .pin         (phy_tx[J])
        );
      end
    end
  end

  // Select the compared word
  for (genvar g = 0; g < 8; g++) begin : g_view
    for (genvar i = 0; i < 12; i++) begin : g_place
      localparam int J = 12 * g + i;
      if (i == 11) begin : g_spare
        assign tsv_view[J] = tsv_capture[J];
      end else begin : g_functional
        assign tsv_view[J] = (test_remap & phy_shifted[J]) ? tsv_capture[J + 1] : tsv_capture[J];
      end
    end
  end
  assign receive_word = compare_side ? phy_capture : tsv_view;

endmodule
