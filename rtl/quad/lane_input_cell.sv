// Lane input cell

module lane_input_cell (
  input  logic pin,
  output logic lane_n,
  output logic capture
);

  logic capture_early;

  // Drive the crossing from a strong inverter at the pin, and the capture loads from a small
  // buffer hung at its root, so that the crossing carries only the two lane gates
  INVx8_ASAP7_75t_SL u_port (
    .A (pin),
    .Y (lane_n)
  );

  // Delay the capture branch for hold at FF
  // The pin carries the complemented lane, so the tap does not invert and lane_n is the true
  // value. Both hold buffers are barred from synthesis and repair, and are placed here by hand.
  HB1xp67_ASAP7_75t_R u_tap (
    .A (lane_n),
    .Y (capture_early)
  );

  HB3xp67_ASAP7_75t_R u_delay (
    .A (capture_early),
    .Y (capture)
  );

endmodule
