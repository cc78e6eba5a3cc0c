// Fuse load and program sequencer

module fuse_sequencer
  import dft_pkg::*;
(
  input  logic        clk,
  input  logic        reset_n,
  input  logic        power_up_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        load_start,
  input  logic        program_start,
  input  logic        arm_write,
  input  logic        arm_value,
  input  logic        alloc_busy,
  output logic        link_request,
  output logic [3:0]  link_channel,
  output logic [31:0] link_remap,
  input  logic        link_done,
  output logic        image_request,
  output logic [3:0]  image_entry,
  input  logic        image_done,
  input  logic [31:0] image_data,
  output logic        fuse_rd_en,
  output logic [5:0]  fuse_addr,
  input  logic [15:0] fuse_rd_data,
  output logic        fuse_pgm_en,
  output logic [15:0] fuse_pgm_data,
  output logic        fuse_pgm_lock,
  output logic        remap_loaded,
  output logic        fuse_busy,
  output logic        fuse_done,
  output logic        fuse_blank,
  output logic        fuse_armed
);

  localparam logic [5:0] SIGNATURE_ROW = 6'd32;

  // The array needs 16 cycles after a program strobe. The same wait opens
  // every load, because a core reset can cut a program sequence just after
  // its strobe.
  localparam logic [4:0] RECOVERY_COUNT = 5'd15;

  // Each channel of a load takes a fixed slot of 13 cycles, so that the load
  // has one length whatever the partitions' response time. The slot holds a
  // partition that answers its own register write within 6 cycles of the
  // request reaching it, and a slower answer stretches the slot. The rows of
  // the next channel are read while the write is on the link.
  localparam logic [3:0] SLOT_COUNT = 4'd11;

  typedef enum logic [3:0] {
    IDLE,
    RECOVER,
    LOAD_SIGNATURE,
    LOAD_SIGNATURE_WAIT,
    LOAD_SIGNATURE_CHECK,
    LOAD_ISSUE,
    LOAD_WAIT,
    PROGRAM_FETCH,
    PROGRAM_STROBE,
    PROGRAM_GAP,
    PROGRAM_FINISH
  } state_t;

  state_t      state;
  logic        load_pending;
  logic [4:0]  wait_count;
  logic [3:0]  slot_count;
  logic        written;
  logic [3:0]  channel;
  logic [5:0]  row;
  logic        signature_good;
  logic [2:0]  fetch_step;
  logic [3:0]  fetch_channel;
  logic        fetch_ready;
  logic [15:0] fetch_low;
  logic [31:0] fetch_remap;
  logic [31:0] image_word;
  logic        read_strobe;
  logic        program_strobe;
  logic [15:0] program_data;
  logic        row_needs_image;

  assign row_needs_image = !row[0] && (row != SIGNATURE_ROW);

  // Run the load and program sequences
  // The reset state starts the load, so the remap returns after every core reset.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state          <= RECOVER;
      load_pending   <= 1'b0;
      wait_count     <= RECOVERY_COUNT;
      slot_count     <= 4'd0;
      written        <= 1'b0;
      channel        <= 4'd0;
      row            <= 6'd0;
      signature_good <= 1'b0;
      fetch_step     <= 3'd0;
      fetch_channel  <= 4'd0;
      fetch_ready    <= 1'b0;
      read_strobe    <= 1'b0;
      program_strobe <= 1'b0;
      fuse_addr      <= 6'd0;
      link_request   <= 1'b0;
      link_channel   <= 4'd0;
      image_request  <= 1'b0;
      image_entry    <= 4'd0;
      remap_loaded   <= 1'b0;
      fuse_done      <= 1'b0;
      fuse_blank     <= 1'b0;
      fuse_armed     <= 1'b0;
    end else begin
      read_strobe    <= 1'b0;
      program_strobe <= 1'b0;

      if (slot_count != 4'd0) begin
        slot_count <= slot_count - 4'd1;
      end

      // Take the CONTROL and FUSE_ARM writes
      if (load_start) begin
        load_pending <= 1'b1;
        remap_loaded <= 1'b0;
      end

      if (arm_write) begin
        fuse_armed <= arm_value;
      end

      // Read both rows of a channel, then hold them for its slot
      // This comes ahead of the sequence below, which starts each fetch.
      case (fetch_step)
        3'd1: begin
          read_strobe <= 1'b1;
          fuse_addr   <= {1'b0, fetch_channel, 1'b0};
          fetch_step  <= 3'd2;
        end

        3'd2: begin
          read_strobe <= 1'b1;
          fuse_addr   <= {1'b0, fetch_channel, 1'b1};
          fetch_step  <= 3'd3;
        end

        3'd3: begin
          fetch_step <= 3'd4;
        end

        3'd4: begin
          fetch_ready <= 1'b1;
          fetch_step  <= 3'd0;
        end

        default: begin
          fetch_step <= 3'd0;
        end
      endcase

      case (state)
        IDLE: begin
          if (program_start) begin
            row       <= 6'd0;
            fuse_done <= 1'b0;
            state     <= PROGRAM_FETCH;
          end else if (load_pending && !alloc_busy) begin
            load_pending <= 1'b0;
            wait_count   <= RECOVERY_COUNT;
            state        <= RECOVER;
          end
        end

        RECOVER: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            channel <= 4'd0;
            state   <= LOAD_SIGNATURE;
          end
        end

        // Read the signature row first
        LOAD_SIGNATURE: begin
          read_strobe <= 1'b1;
          fuse_addr   <= SIGNATURE_ROW;
          state       <= LOAD_SIGNATURE_WAIT;
        end

        LOAD_SIGNATURE_WAIT: begin
          state <= LOAD_SIGNATURE_CHECK;
        end

        LOAD_SIGNATURE_CHECK: begin
          signature_good <= fuse_rd_data == FUSE_SIGNATURE;
          fetch_step     <= 3'd1;
          fetch_channel  <= 4'd0;
          state          <= LOAD_ISSUE;
        end

        // Write CH_REMAP of the channel, or 0 for a blank array, and fetch the next
        LOAD_ISSUE: begin
          if (fetch_ready) begin
            fetch_ready  <= 1'b0;
            link_request <= 1'b1;
            link_channel <= channel;
            slot_count   <= SLOT_COUNT;
            written      <= 1'b0;
            state        <= LOAD_WAIT;
            if (channel != 4'd15) begin
              fetch_step    <= 3'd1;
              fetch_channel <= channel + 4'd1;
            end
          end
        end

        // Close the slot once the write has returned
        LOAD_WAIT: begin
          if (link_done) begin
            link_request <= 1'b0;
            written      <= 1'b1;
          end
          if ((written || link_done) && (slot_count == 4'd0)) begin
            channel <= channel + 4'd1;
            state   <= LOAD_ISSUE;
            if (channel == 4'd15) begin
              remap_loaded <= 1'b1;
              fuse_blank   <= !signature_good;
              state        <= IDLE;
            end
          end
        end

        // Fetch the staged remap of the next channel
        PROGRAM_FETCH: begin
          if (!row_needs_image) begin
            state <= PROGRAM_STROBE;
          end else if (image_done) begin
            image_request <= 1'b0;
            state         <= PROGRAM_STROBE;
          end else begin
            image_request <= 1'b1;
            image_entry   <= row[4:1];
          end
        end

        // Burn one row, then wait out the recovery time
        PROGRAM_STROBE: begin
          program_strobe <= 1'b1;
          fuse_addr      <= row;
          wait_count     <= RECOVERY_COUNT;
          state          <= PROGRAM_GAP;
        end

        PROGRAM_GAP: begin
          wait_count <= wait_count - 5'd1;
          if (wait_count == 5'd0) begin
            row   <= row + 6'd1;
            state <= PROGRAM_FETCH;
            if (row == SIGNATURE_ROW) begin
              state <= PROGRAM_FINISH;
            end
          end
        end

        PROGRAM_FINISH: begin
          fuse_armed <= 1'b0;
          fuse_done  <= 1'b1;
          state      <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Assemble the remap read and the row to burn
  always_ff @(posedge clk) begin
    if (fetch_step == 3'd3) begin
      fetch_low <= fuse_rd_data;
    end

    if (fetch_step == 3'd4) begin
      fetch_remap <= {fuse_rd_data, fetch_low};
    end

    if ((state == LOAD_ISSUE) && fetch_ready) begin
      link_remap <= signature_good ? fetch_remap : 32'd0;
    end

    if (image_done) begin
      image_word <= image_data;
    end

    if (state == PROGRAM_STROBE) begin
      if (row == SIGNATURE_ROW) begin
        program_data <= FUSE_SIGNATURE;
      end else if (row[0]) begin
        program_data <= image_word[31:16];
      end else begin
        program_data <= image_word[15:0];
      end
    end
  end

  assign fuse_busy = (state != IDLE) || load_pending;

  // Gate the strobes off in scan and in the reset of both domains
  // At power-up the strobe and arm registers hold any value until the first
  // clock edge in reset, so a reset that asserts without a clock must hold
  // the strobes off. A core reset alone must not cut a launched strobe inside
  // the array's setup and hold window, so the gate is the power-up reset,
  // which stays high through a reset of one domain alone and is released at
  // a clock edge.
  assign fuse_rd_en    = read_strobe && power_up_reset_n && !test_mode && !scan_en;
  assign fuse_pgm_en   = program_strobe && fuse_armed && power_up_reset_n && !test_mode && !scan_en;
  assign fuse_pgm_data = program_data;
  assign fuse_pgm_lock = test_mode || scan_en;

endmodule
