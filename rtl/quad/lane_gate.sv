// Lane gate with a neighbour

module lane_gate (
  input  logic own_n,
  input  logic keep_n,
  input  logic neighbour_n,
  input  logic shift_n,
  input  logic test,
  output logic pin
);

  logic keep_local_n;
  logic shift_local_n;
  logic test_local;
  logic own_term;
  logic neighbour_term;
  logic lane_n;

  // Buffer the static selects beside the gate
  // The timer gives a gate's output the slowest edge of all its inputs, so a select that
  // arrives slowly from afar would slow the lane's own edge.
  BUFx2_ASAP7_75t_R u_keep (
    .A (keep_n),
    .Y (keep_local_n)
  );

  BUFx2_ASAP7_75t_R u_shift (
    .A (shift_n),
    .Y (shift_local_n)
  );

  BUFx2_ASAP7_75t_R u_test (
    .A (test),
    .Y (test_local)
  );

  // Take each inverted lane through a NOR with its select, join the terms in a NOR3 and drive
  // the pin from an inverter, so that the lane meets four inverting stages from pin to pin
  NOR2x2_ASAP7_75t_SL u_own (
    .A (own_n),
    .B (keep_local_n),
    .Y (own_term)
  );

  NOR2x2_ASAP7_75t_SL u_neighbour (
    .A (neighbour_n),
    .B (shift_local_n),
    .Y (neighbour_term)
  );

  // Put the neighbour's term on pin A, the faster one, because it arrives later than the own term
  NOR3x2_ASAP7_75t_SL u_join (
    .A (neighbour_term),
    .B (own_term),
    .C (test_local),
    .Y (lane_n)
  );

  INVx6_ASAP7_75t_SL u_port (
    .A (lane_n),
    .Y (pin)
  );

endmodule
