// Lane port cells of one partition

module lane_port_cells (
  input  logic [383:0] tsv_rx,
  output logic [383:0] tsv_rx_n,
  input  logic [383:0] tsv_tx_n,
  output logic [383:0] tsv_tx,
  input  logic [383:0] phy_rx,
  output logic [383:0] phy_rx_n,
  input  logic [383:0] phy_tx_n,
  output logic [383:0] phy_tx
);

  // Invert every lane between the top's port and the partition's pin, in both directions
  // An inverter is faster than a buffer of the same drive, and the partition's lane path does
  // not care about polarity, so its pins carry the complemented lane and the top's ports the
  // true one.
  for (genvar j = 0; j < 384; j++) begin : g_lane
    INVx4_ASAP7_75t_SL u_tsv_rx (
      .A (tsv_rx[j]),
      .Y (tsv_rx_n[j])
    );

    INVx4_ASAP7_75t_SL u_tsv_tx (
      .A (tsv_tx_n[j]),
      .Y (tsv_tx[j])
    );

    INVx4_ASAP7_75t_SL u_phy_rx (
      .A (phy_rx[j]),
      .Y (phy_rx_n[j])
    );

    INVx4_ASAP7_75t_SL u_phy_tx (
      .A (phy_tx_n[j]),
      .Y (phy_tx[j])
    );
  end

endmodule
