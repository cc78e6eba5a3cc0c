// Partition link stage

module lane_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [1:0]   quad_id,

  // Toward the spine
  input  logic         up_req_valid,
  input  logic         up_req_write,
  input  logic [1:0]   up_req_quad,
  input  logic [1:0]   up_req_chan,
  input  logic [10:0]  up_req_addr,
  input  logic [31:0]  up_req_wdata,
  output logic         up_rsp_valid,
  output logic         up_rsp_err,
  output logic [31:0]  up_rsp_rdata,
  output logic         up_rec_valid,
  output logic         up_rec_slot,
  output logic [38:0]  up_rec_data,
  input  logic         up_grant,
  input  logic         up_run_start,
  input  logic         up_run_stop,
  input  logic [3:0]   up_run_delay,
  input  logic         up_bist_start,
  output logic         up_busy,
  output logic         up_bist_busy,
  output logic [15:0]  up_bist_fail,

  // Away from the spine
  output logic         dn_req_valid,
  output logic         dn_req_write,
  output logic [1:0]   dn_req_quad,
  output logic [1:0]   dn_req_chan,
  output logic [10:0]  dn_req_addr,
  output logic [31:0]  dn_req_wdata,
  input  logic         dn_rsp_valid,
  input  logic         dn_rsp_err,
  input  logic [31:0]  dn_rsp_rdata,
  input  logic         dn_rec_valid,
  input  logic         dn_rec_slot,
  input  logic [38:0]  dn_rec_data,
  output logic         dn_grant,
  output logic         dn_run_start,
  output logic         dn_run_stop,
  output logic [3:0]   dn_run_delay,
  output logic         dn_bist_start,
  input  logic         dn_busy,
  input  logic         dn_bist_busy,
  input  logic [15:0]  dn_bist_fail,

  // Channels
  output logic [3:0]   reg_request,
  output logic         reg_write,
  output logic [10:0]  reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [3:0]   reg_ack,
  input  logic [3:0]   reg_err,
  input  logic [127:0] reg_rdata,
  output logic         start_now,
  output logic         stop_now,
  input  logic [3:0]   channel_busy,
  input  logic [3:0]   record_valid,
  input  logic [139:0] record,
  output logic [3:0]   record_pop,

  // Memory test
  output logic         bist_start,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic [3:0]   bist_fail
);

  // Forward requests
  // The forwarded registers also hold the request for this partition.
  always_ff @(posedge clk) begin
    if (!rst_n)
      dn_req_valid <= 1'b0;
    else
      dn_req_valid <= up_req_valid;
  end

  always_ff @(posedge clk) begin
    dn_req_write <= up_req_write;
    dn_req_quad <= up_req_quad;
    dn_req_chan <= up_req_chan;
    dn_req_addr <= up_req_addr;
    dn_req_wdata <= up_req_wdata;
  end

  // Decode requests for this partition on the way in
  // The match is registered beside the forwarded request, so that no port reaches the
  // channels' register decode in the same cycle.
  logic       match;
  logic       own_space;
  logic       own_request_q;
  logic [3:0] channel_request_q;

  assign match = up_req_valid & (up_req_quad == quad_id);
  assign own_space = (up_req_addr[10:8] == 3'b001);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      own_request_q <= 1'b0;
      channel_request_q <= '0;
    end else begin
      own_request_q <= match & own_space;
      for (int c = 0; c < 4; c++)
        channel_request_q[c] <= match & ~own_space & (up_req_chan == 2'(c));
    end
  end

  assign reg_request = channel_request_q;
  assign reg_write = dn_req_write;
  assign reg_addr = dn_req_addr;
  assign reg_wdata = dn_req_wdata;

  // Read the partition registers
  logic        own_known;
  logic [31:0] own_value;

  assign own_known = (dn_req_addr == 11'h100) | (dn_req_addr == 11'h101);

  always_comb begin
    own_value = '0;
    if (dn_req_addr == 11'h100)
      own_value = {24'd0, bist_fail, 2'd0, bist_done, bist_busy};
    if (dn_req_addr == 11'h101)
      own_value = {30'd0, quad_id};
    if (dn_req_write)
      own_value = '0;
  end

  // Return own or downstream responses
  // The own response takes one register stage more, since it comes through the channels' read
  // multiplexers. One request is outstanding, so it never meets a downstream response.
  logic        local_ack;
  logic        local_err;
  logic [31:0] local_data;
  logic        local_ack_q;
  logic        local_err_q;
  logic [31:0] local_data_q;

  always_comb begin
    local_ack = own_request_q;
    local_err = own_request_q & dn_req_write & own_known;
    local_data = own_request_q ? own_value : 32'd0;
    for (int c = 0; c < 4; c++) begin
      if (reg_ack[c]) begin
        local_ack = 1'b1;
        local_err = local_err | reg_err[c];
        local_data = local_data | reg_rdata[32 * c +: 32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      local_ack_q <= 1'b0;
      local_err_q <= 1'b0;
      local_data_q <= '0;
    end else begin
      local_ack_q <= local_ack;
      local_err_q <= local_err;
      local_data_q <= local_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_rsp_valid <= 1'b0;
      up_rsp_err <= 1'b0;
      up_rsp_rdata <= '0;
    end else begin
      up_rsp_valid <= local_ack_q | dn_rsp_valid;
      up_rsp_err <= local_ack_q ? local_err_q : dn_rsp_err;
      up_rsp_rdata <= local_ack_q ? local_data_q : dn_rsp_rdata;
    end
  end

  // Refill the offer register from the channels in turn
  // It refills only while empty, because slots reach a partition every second cycle at most.
  logic        offer_valid_q;
  logic [38:0] offer_q;
  logic [1:0]  turn_q;
  logic [1:0]  chosen;
  logic        found;
  logic        refill;
  logic        fill;
  logic [34:0] chosen_record;

  always_comb begin
    chosen = turn_q;
    found = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (!found && record_valid[2'(turn_q + 2'(k))]) begin
        chosen = 2'(turn_q + 2'(k));
        found = 1'b1;
      end
    end
  end

  assign refill = ~offer_valid_q & found;
  assign chosen_record = record[35 * chosen +: 35];

  // Pop one cycle later, while the offer register is full and ignores the old head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_pop <= '0;
    end else begin
      for (int c = 0; c < 4; c++)
        record_pop[c] <= refill & (chosen == 2'(c));
    end
  end

  // Fill an empty slot
  assign fill = dn_rec_slot & ~dn_rec_valid & offer_valid_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_valid_q <= 1'b0;
      turn_q <= '0;
    end else if (refill) begin
      offer_valid_q <= 1'b1;
      turn_q <= chosen + 2'd1;
    end else if (fill) begin
      offer_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (refill)
      offer_q <= {chosen_record[34], quad_id, chosen, chosen_record[33:0]};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_rec_valid <= 1'b0;
      up_rec_slot <= 1'b0;
      up_rec_data <= '0;
    end else begin
      up_rec_valid <= dn_rec_valid | fill;
      up_rec_slot <= dn_rec_slot;
      up_rec_data <= dn_rec_valid ? dn_rec_data : (fill ? offer_q : 39'd0);
    end
  end

  // Forward the grant
  always_ff @(posedge clk) begin
    if (!rst_n)
      dn_grant <= 1'b0;
    else
      dn_grant <= up_grant;
  end

  // Delay run start and stop
  // A pulse with delay d acts d cycles after it arrives and goes on with d - 1.
  // The pulse is registered first, so a delay of 0 acts one cycle late, as 1 would.
  logic       start_pending_q;
  logic [3:0] start_left_q;
  logic       stop_pending_q;
  logic [3:0] stop_left_q;
  logic [3:0] delay_next;

  assign delay_next = (up_run_delay == 4'd0) ? 4'd0 : up_run_delay - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_pending_q <= 1'b0;
      start_left_q <= '0;
    end else if (up_run_start) begin
      start_pending_q <= 1'b1;
      start_left_q <= delay_next;
    end else if (start_pending_q) begin
      start_pending_q <= (start_left_q != 4'd0);
      start_left_q <= start_left_q - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_pending_q <= 1'b0;
      stop_left_q <= '0;
    end else if (up_run_stop) begin
      stop_pending_q <= 1'b1;
      stop_left_q <= delay_next;
    end else if (stop_pending_q) begin
      stop_pending_q <= (stop_left_q != 4'd0);
      stop_left_q <= stop_left_q - 1'b1;
    end
  end

  assign start_now = start_pending_q & (start_left_q == 4'd0);
  assign stop_now = stop_pending_q & (stop_left_q == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_run_start <= 1'b0;
      dn_run_stop <= 1'b0;
      dn_run_delay <= '0;
    end else begin
      dn_run_start <= up_run_start;
      dn_run_stop <= up_run_stop;
      dn_run_delay <= (up_run_start | up_run_stop) ? delay_next : 4'd0;
    end
  end

  // Forward the memory test start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_bist_start <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      dn_bist_start <= up_bist_start;
      bist_start <= up_bist_start;
    end
  end

  // Chain the status
  // Place the fail bits with a shift, not an indexed part-select write. The partition's mutant
  // analysis reads that write as a select with a negative base, which the simulator gets wrong.
  logic [15:0] placed_fail;

  assign placed_fail = 16'(bist_fail) << (4 * quad_id);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      up_busy <= 1'b0;
      up_bist_busy <= 1'b0;
      up_bist_fail <= '0;
    end else begin
      up_busy <= (|channel_busy) | offer_valid_q | up_rec_valid | start_pending_q | dn_busy;
      up_bist_busy <= bist_busy | bist_start | dn_bist_busy;
      up_bist_fail <= placed_fail | dn_bist_fail;
    end
  end

endmodule
