// Base-die DFT top

module base_dft
  import dft_pkg::*;
(
  input  logic [1535:0] tsv_rx,
  output logic [1535:0] tsv_tx,
  output logic [15:0]   tsv_rep_data,
  output logic [15:0]   tsv_rep_valid,
  input  logic [1535:0] phy_rx,
  output logic [1535:0] phy_tx,
  input  logic          core_clk,
  input  logic          wrck,
  input  logic          core_rst_n,
  input  logic          wrstn,
  input  logic          wsp_wsi,
  input  logic          wsp_select_wir,
  input  logic          wsp_shift_wr,
  input  logic          wsp_capture_wr,
  input  logic          wsp_update_wr,
  output logic          wsp_wso,
  input  logic          test_mode,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0]   scan_out
);

  // Clocks and resets
  logic core_clock;
  logic either_reset_n;
  logic core_reset_n;
  logic core_handshake_reset_n;
  logic wrapper_reset_n;
  logic wrapper_handshake_reset_n;
  logic both_reset_n;
  logic power_up_reset_n;

  // Wrapper port
  logic wbr_shift;
  logic wbr_capture;
  logic wbr_update;
  logic wbr_drive;
  logic config_shift;
  logic config_update;
  logic status_shift;
  logic status_capture;
  logic config_out;
  logic status_out;

  // Packet crossing
  logic        packet_request;
  logic [15:0] packet_address;
  logic [31:0] packet_payload;
  logic [3:0]  packet_tag;
  logic        packet_write;
  logic        packet_acknowledge;
  logic        response_toggle;
  logic [31:0] response_data;
  logic [3:0]  response_tag;
  logic        response_error;
  logic        core_ready;
  logic        loaded_flag;

  // Command engine
  logic        engine_link_request;
  logic        engine_link_write;
  logic [1:0]  engine_link_quad;
  logic [1:0]  engine_link_channel;
  logic [10:0] engine_link_offset;
  logic [31:0] engine_link_wdata;
  logic        engine_link_done;
  logic        engine_image_request;
  logic [3:0]  engine_image_entry;
  logic        engine_image_done;
  logic        log_request;
  logic [11:0] log_address;
  logic        log_done;
  logic [31:0] log_data;
  logic        run_start;
  logic        run_stop;
  logic        bist_start;
  logic        alloc_start;
  logic        fuse_program;
  logic        fuse_load;
  logic        log_clear;
  logic        arm_write;
  logic        arm_value;

  // Link responses
  logic [31:0] link_response_data;
  logic        link_response_error;
  logic        run_busy;

  // Fuse sequencer
  logic        load_link_request;
  logic [3:0]  load_link_channel;
  logic [31:0] load_link_remap;
  logic        load_link_done;
  logic        fuse_image_request;
  logic [3:0]  fuse_image_entry;
  logic        fuse_image_done;
  logic        fuse_rd_en;
  logic [5:0]  fuse_addr;
  logic [15:0] fuse_rd_data;
  logic        fuse_pgm_en;
  logic [15:0] fuse_pgm_data;
  logic        fuse_pgm_lock;
  logic        remap_loaded;
  logic        fuse_busy;
  logic        fuse_done;
  logic        fuse_blank;
  logic        fuse_armed;

  // Spare allocator
  logic         alloc_link_request;
  logic [3:0]   alloc_link_channel;
  logic [10:0]  alloc_link_offset;
  logic         alloc_link_done;
  logic [31:0]  image_data;
  logic         alloc_busy;
  logic         alloc_done;
  logic         alloc_unrepairable;
  logic [15:0]  alloc_result;
  logic [127:0] alloc_groups;

  // Fail log
  logic [11:0] log_count;
  logic [15:0] log_dropped;
  logic        log_overflow;

  // Memory BIST
  logic                    bist_clear;
  logic                    bist_busy;
  logic                    bist_done;
  logic [17:0]             bist_result;
  logic                    image_bist_en;
  logic                    image_bist_ce;
  logic                    image_bist_we;
  logic [7:0]              image_bist_addr;
  logic [63:0]             image_bist_wdata;
  logic [63:0]             image_rdata;
  logic                    log_bist_en;
  logic                    log_bist_ce;
  logic                    log_bist_we;
  logic [10:0]             log_bist_addr;
  logic [RECORD_WIDTH-1:0] log_bist_wdata;
  logic [RECORD_WIDTH-1:0] log_rdata;


  // Spine to inner partitions
  logic        west_req_valid;
  logic        west_req_write;
  logic [1:0]  west_req_quad;
  logic [1:0]  west_req_chan;
  logic [10:0] west_req_addr;
  logic [31:0] west_req_wdata;
  logic        west_rsp_valid;
  logic        west_rsp_err;
  logic [31:0] west_rsp_rdata;
  logic        west_rec_valid;
  logic [38:0] west_rec_data;
  logic        west_grant;
  logic        west_run_start;
  logic        west_run_stop;
  logic [3:0]  west_run_delay;
  logic        west_bist_start;
  logic        west_busy;
  logic        west_bist_busy;
  logic [15:0] west_bist_fail;
  logic        east_req_valid;
  logic        east_req_write;
  logic [1:0]  east_req_quad;
  logic [1:0]  east_req_chan;
  logic [10:0] east_req_addr;
  logic [31:0] east_req_wdata;
  logic        east_rsp_valid;
  logic        east_rsp_err;
  logic [31:0] east_rsp_rdata;
  logic        east_rec_valid;
  logic [38:0] east_rec_data;
  logic        east_grant;
  logic        east_run_start;
  logic        east_run_stop;
  logic [3:0]  east_run_delay;
  logic        east_bist_start;
  logic        east_busy;
  logic        east_bist_busy;
  logic [15:0] east_bist_fail;

  // Inner to outer partitions
  logic        west_outer_req_valid;
  logic        west_outer_req_write;
  logic [1:0]  west_outer_req_quad;
  logic [1:0]  west_outer_req_chan;
  logic [10:0] west_outer_req_addr;
  logic [31:0] west_outer_req_wdata;
  logic        west_outer_rsp_valid;
  logic        west_outer_rsp_err;
  logic [31:0] west_outer_rsp_rdata;
  logic        west_outer_rec_valid;
  logic        west_outer_rec_slot;
  logic [38:0] west_outer_rec_data;
  logic        west_outer_grant;
  logic        west_outer_run_start;
  logic        west_outer_run_stop;
  logic [3:0]  west_outer_run_delay;
  logic        west_outer_bist_start;
  logic        west_outer_busy;
  logic        west_outer_bist_busy;
  logic [15:0] west_outer_bist_fail;
  logic        east_outer_req_valid;
  logic        east_outer_req_write;
  logic [1:0]  east_outer_req_quad;
  logic [1:0]  east_outer_req_chan;
  logic [10:0] east_outer_req_addr;
  logic [31:0] east_outer_req_wdata;
  logic        east_outer_rsp_valid;
  logic        east_outer_rsp_err;
  logic [31:0] east_outer_rsp_rdata;
  logic        east_outer_rec_valid;
  logic        east_outer_rec_slot;
  logic [38:0] east_outer_rec_data;
  logic        east_outer_grant;
  logic        east_outer_run_start;
  logic        east_outer_run_stop;
  logic [3:0]  east_outer_run_delay;
  logic        east_outer_bist_start;
  logic        east_outer_busy;
  logic        east_outer_bist_busy;
  logic [15:0] east_outer_bist_fail;

  // Chain ends, boundary register and test controls
  logic       west_end_grant;
  logic       east_end_grant;
  logic       west_wbr_outer_si;
  logic       west_wbr_end;
  logic       west_wbr_outer_return;
  logic       west_wbr_return;
  logic       east_wbr_outer_si;
  logic       east_wbr_end;
  logic       east_wbr_outer_return;
  logic       east_wbr_return;
  logic       west_outer_wbr_shift;
  logic       west_outer_wbr_capture;
  logic       west_outer_wbr_update;
  logic       west_outer_wbr_drive;
  logic       east_outer_wbr_shift;
  logic       east_outer_wbr_capture;
  logic       east_outer_wbr_update;
  logic       east_outer_wbr_drive;
  logic       west_outer_test_mode;
  logic       west_outer_scan_en;
  logic       east_outer_test_mode;
  logic       east_outer_scan_en;
  logic [7:0] west_scan_outer;
  logic [7:0] east_scan_outer;

  // Partition lane pins, complemented
  logic [1535:0] tsv_rx_n;
  logic [1535:0] tsv_tx_n;
  logic [1535:0] phy_rx_n;
  logic [1535:0] phy_tx_n;

  // Run the core tree from wrck in test mode
  clock_mux u_clock_mux (
    .clk0    (core_clk),
    .clk1    (wrck),
    .select  (test_mode),
    .clk_out (core_clock)
  );

  // Synchronize each reset in each domain
  // The handshake flags take either reset, so a reset of one domain clears
  // both ends of every crossing even while the other clock is stopped.
  assign either_reset_n = core_rst_n && wrstn;

  reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_core_handshake_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (either_reset_n),
    .test_mode (test_mode),
    .rst_out_n (core_handshake_reset_n)
  );

  reset_sync u_wrapper_reset_sync (
    .clk       (wrck),
    .rst_in_n  (wrstn),
    .test_mode (test_mode),
    .rst_out_n (wrapper_reset_n)
  );

  reset_sync u_wrapper_handshake_reset_sync (
    .clk       (wrck),
    .rst_in_n  (either_reset_n),
    .test_mode (test_mode),
    .rst_out_n (wrapper_handshake_reset_n)
  );

  // Synchronize the reset of both domains together, as at power-up
  // It gates the fuse strobes. A reset of one domain alone leaves it high, so
  // that the strobes change only at clock edges.
  assign both_reset_n = core_rst_n || wrstn;

  reset_sync u_power_up_reset_sync (
    .clk       (core_clock),
    .rst_in_n  (both_reset_n),
    .test_mode (test_mode),
    .rst_out_n (power_up_reset_n)
  );

  // Wrapper serial port
  wrapper_port u_wrapper_port (
    .wrck           (wrck),
    .reset_n        (wrapper_reset_n),
    .drive_reset_n  (wrapper_handshake_reset_n),
    .wsp_wsi        (wsp_wsi),
    .wsp_select_wir (wsp_select_wir),
    .wsp_shift_wr   (wsp_shift_wr),
    .wsp_capture_wr (wsp_capture_wr),
    .wsp_update_wr  (wsp_update_wr),
    .wsp_wso        (wsp_wso),
    .wbr_return     (east_wbr_return),
    .config_out     (config_out),
    .status_out     (status_out),
    .config_shift   (config_shift),
    .config_update  (config_update),
    .status_shift   (status_shift),
    .status_capture (status_capture),
    .wbr_shift      (wbr_shift),
    .wbr_capture    (wbr_capture),
    .wbr_update     (wbr_update),
    .wbr_drive      (wbr_drive)
  );

  packet_port u_packet_port (
    .wrck               (wrck),
    .reset_n            (wrapper_reset_n),
    .handshake_reset_n  (wrapper_handshake_reset_n),
    .wsp_wsi            (wsp_wsi),
    .config_shift       (config_shift),
    .config_update      (config_update),
    .status_shift       (status_shift),
    .status_capture     (status_capture),
    .config_out         (config_out),
    .status_out         (status_out),
    .packet_request     (packet_request),
    .packet_address     (packet_address),
    .packet_payload     (packet_payload),
    .packet_tag         (packet_tag),
    .packet_write       (packet_write),
    .packet_acknowledge (packet_acknowledge),
    .response_toggle    (response_toggle),
    .response_data      (response_data),
    .response_tag       (response_tag),
    .response_error     (response_error),
    .core_ready         (core_ready),
    .remap_loaded       (loaded_flag)
  );

  // Core command engine
  command_engine u_command_engine (
    .clk                (core_clock),
    .reset_n            (core_reset_n),
    .handshake_reset_n  (core_handshake_reset_n),
    .packet_request     (packet_request),
    .packet_address     (packet_address),
    .packet_payload     (packet_payload),
    .packet_tag         (packet_tag),
    .packet_write       (packet_write),
    .packet_acknowledge (packet_acknowledge),
    .response_toggle    (response_toggle),
    .response_data      (response_data),
    .response_tag       (response_tag),
    .response_error     (response_error),
    .core_ready         (core_ready),
    .loaded_flag        (loaded_flag),
    .link_request       (engine_link_request),
    .link_write         (engine_link_write),
    .link_quad          (engine_link_quad),
    .link_channel       (engine_link_channel),
    .link_offset        (engine_link_offset),
    .link_wdata         (engine_link_wdata),
    .link_done          (engine_link_done),
    .link_rdata         (link_response_data),
    .link_error         (link_response_error),
    .image_request      (engine_image_request),
    .image_entry        (engine_image_entry),
    .image_done         (engine_image_done),
    .image_data         (image_data),
    .log_request        (log_request),
    .log_address        (log_address),
    .log_done           (log_done),
    .log_data           (log_data),
    .run_start          (run_start),
    .run_stop           (run_stop),
    .bist_start         (bist_start),
    .alloc_start        (alloc_start),
    .fuse_program       (fuse_program),
    .fuse_load          (fuse_load),
    .log_clear          (log_clear),
    .arm_write          (arm_write),
    .arm_value          (arm_value),
    .remap_loaded       (remap_loaded),
    .run_busy           (run_busy),
    .bist_busy          (bist_busy),
    .bist_done          (bist_done),
    .bist_result        (bist_result),
    .alloc_busy         (alloc_busy),
    .alloc_done         (alloc_done),
    .alloc_unrepairable (alloc_unrepairable),
    .alloc_result       (alloc_result),
    .alloc_groups       (alloc_groups),
    .fuse_busy          (fuse_busy),
    .fuse_done          (fuse_done),
    .fuse_blank         (fuse_blank),
    .fuse_armed         (fuse_armed),
    .log_count          (log_count),
    .log_dropped        (log_dropped),
    .log_overflow       (log_overflow)
  );

  // Link to both chains
  link_master u_link_master (
    .clk            (core_clock),
    .reset_n        (core_reset_n),
    .load_request   (load_link_request),
    .load_channel   (load_link_channel),
    .load_remap     (load_link_remap),
    .load_done      (load_link_done),
    .engine_request (engine_link_request),
    .engine_write   (engine_link_write),
    .engine_quad    (engine_link_quad),
    .engine_channel (engine_link_channel),
    .engine_offset  (engine_link_offset),
    .engine_wdata   (engine_link_wdata),
    .engine_done    (engine_link_done),
    .alloc_request  (alloc_link_request),
    .alloc_channel  (alloc_link_channel),
    .alloc_offset   (alloc_link_offset),
    .alloc_done     (alloc_link_done),
    .response_data  (link_response_data),
    .response_error (link_response_error),
    .run_start      (run_start),
    .run_stop       (run_stop),
    .run_busy       (run_busy),
    .west_req_valid (west_req_valid),
    .west_req_write (west_req_write),
    .west_req_quad  (west_req_quad),
    .west_req_chan  (west_req_chan),
    .west_req_addr  (west_req_addr),
    .west_req_wdata (west_req_wdata),
    .west_rsp_valid (west_rsp_valid),
    .west_rsp_err   (west_rsp_err),
    .west_rsp_rdata (west_rsp_rdata),
    .west_run_start (west_run_start),
    .west_run_stop  (west_run_stop),
    .west_run_delay (west_run_delay),
    .west_busy      (west_busy),
    .east_req_valid (east_req_valid),
    .east_req_write (east_req_write),
    .east_req_quad  (east_req_quad),
    .east_req_chan  (east_req_chan),
    .east_req_addr  (east_req_addr),
    .east_req_wdata (east_req_wdata),
    .east_rsp_valid (east_rsp_valid),
    .east_rsp_err   (east_rsp_err),
    .east_rsp_rdata (east_rsp_rdata),
    .east_run_start (east_run_start),
    .east_run_stop  (east_run_stop),
    .east_run_delay (east_run_delay),
    .east_busy      (east_busy)
  );

  // Fuse load and program
  fuse_sequencer u_fuse_sequencer (
    .clk           (core_clock),
    .reset_n       (core_reset_n),
    .power_up_reset_n (power_up_reset_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .load_start    (fuse_load),
    .program_start (fuse_program),
    .arm_write     (arm_write),
    .arm_value     (arm_value),
    .alloc_busy    (alloc_busy),
    .link_request  (load_link_request),
    .link_channel  (load_link_channel),
    .link_remap    (load_link_remap),
    .link_done     (load_link_done),
    .image_request (fuse_image_request),
    .image_entry   (fuse_image_entry),
    .image_done    (fuse_image_done),
    .image_data    (image_data),
    .fuse_rd_en    (fuse_rd_en),
    .fuse_addr     (fuse_addr),
    .fuse_rd_data  (fuse_rd_data),
    .fuse_pgm_en   (fuse_pgm_en),
    .fuse_pgm_data (fuse_pgm_data),
    .fuse_pgm_lock (fuse_pgm_lock),
    .remap_loaded  (remap_loaded),
    .fuse_busy     (fuse_busy),
    .fuse_done     (fuse_done),
    .fuse_blank    (fuse_blank),
    .fuse_armed    (fuse_armed)
  );

  rfuse_64x16 u_fuse_array (
    .clk      (core_clock),
    .rd_en    (fuse_rd_en),
    .addr     (fuse_addr),
    .rd_data  (fuse_rd_data),
    .pgm_en   (fuse_pgm_en),
    .pgm_data (fuse_pgm_data),
    .pgm_lock (fuse_pgm_lock)
  );

  // Spare allocation and staged image
  spare_allocator u_spare_allocator (
    .clk                 (core_clock),
    .reset_n             (core_reset_n),
    .start               (alloc_start),
    .clear               (bist_clear),
    .link_request        (alloc_link_request),
    .link_channel        (alloc_link_channel),
    .link_offset         (alloc_link_offset),
    .link_done           (alloc_link_done),
    .link_rdata          (link_response_data),
    .fuse_read_request   (fuse_image_request),
    .fuse_read_entry     (fuse_image_entry),
    .fuse_read_done      (fuse_image_done),
    .engine_read_request (engine_image_request),
    .engine_read_entry   (engine_image_entry),
    .engine_read_done    (engine_image_done),
    .read_data           (image_data),
    .bist_en             (image_bist_en),
    .bist_ce             (image_bist_ce),
    .bist_we             (image_bist_we),
    .bist_addr           (image_bist_addr),
    .bist_wdata          (image_bist_wdata),
    .memory_rdata        (image_rdata),
    .alloc_busy          (alloc_busy),
    .alloc_done          (alloc_done),
    .alloc_unrepairable  (alloc_unrepairable),
    .alloc_result        (alloc_result),
    .alloc_groups        (alloc_groups)
  );

  // Fail log
  fail_log u_fail_log (
    .clk               (core_clock),
    .reset_n           (core_reset_n),
    .west_grant        (west_grant),
    .east_grant        (east_grant),
    .west_record_valid (west_rec_valid),
    .west_record       (west_rec_data),
    .east_record_valid (east_rec_valid),
    .east_record       (east_rec_data),
    .clear             (log_clear || bist_clear),
    .read_request      (log_request),
    .read_address      (log_address),
    .read_done         (log_done),
    .read_data         (log_data),
    .bist_en           (log_bist_en),
    .bist_ce           (log_bist_ce),
    .bist_we           (log_bist_we),
    .bist_addr         (log_bist_addr),
    .bist_wdata        (log_bist_wdata),
    .memory_rdata      (log_rdata),
    .log_count         (log_count),
    .log_dropped       (log_dropped),
    .log_overflow      (log_overflow)
  );

  // Memory BIST
  bist_controller u_bist_controller (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .start            (bist_start),
    .clear            (bist_clear),
    .west_bist_start  (west_bist_start),
    .east_bist_start  (east_bist_start),
    .west_bist_busy   (west_bist_busy),
    .east_bist_busy   (east_bist_busy),
    .west_bist_fail   (west_bist_fail),
    .east_bist_fail   (east_bist_fail),
    .bist_busy        (bist_busy),
    .bist_done        (bist_done),
    .bist_result      (bist_result),
    .image_bist_en    (image_bist_en),
    .image_bist_ce    (image_bist_ce),
    .image_bist_we    (image_bist_we),
    .image_bist_addr  (image_bist_addr),
    .image_bist_wdata (image_bist_wdata),
    .image_rdata      (image_rdata),
    .log_bist_en      (log_bist_en),
    .log_bist_ce      (log_bist_ce),
    .log_bist_we      (log_bist_we),
    .log_bist_addr    (log_bist_addr),
    .log_bist_wdata   (log_bist_wdata),
    .log_rdata        (log_rdata)
  );

  // Lane port cells, one set beside each partition
  lane_port_cells u_ports0 (
    .tsv_rx   (tsv_rx[0 +: 384]),
    .tsv_rx_n (tsv_rx_n[0 +: 384]),
    .tsv_tx_n (tsv_tx_n[0 +: 384]),
    .tsv_tx   (tsv_tx[0 +: 384]),
    .phy_rx   (phy_rx[0 +: 384]),
    .phy_rx_n (phy_rx_n[0 +: 384]),
    .phy_tx_n (phy_tx_n[0 +: 384]),
    .phy_tx   (phy_tx[0 +: 384])
  );

  lane_port_cells u_ports1 (
    .tsv_rx   (tsv_rx[384 +: 384]),
    .tsv_rx_n (tsv_rx_n[384 +: 384]),
    .tsv_tx_n (tsv_tx_n[384 +: 384]),
    .tsv_tx   (tsv_tx[384 +: 384]),
    .phy_rx   (phy_rx[384 +: 384]),
    .phy_rx_n (phy_rx_n[384 +: 384]),
    .phy_tx_n (phy_tx_n[384 +: 384]),
    .phy_tx   (phy_tx[384 +: 384])
  );

  lane_port_cells u_ports2 (
    .tsv_rx   (tsv_rx[768 +: 384]),
    .tsv_rx_n (tsv_rx_n[768 +: 384]),
    .tsv_tx_n (tsv_tx_n[768 +: 384]),
    .tsv_tx   (tsv_tx[768 +: 384]),
    .phy_rx   (phy_rx[768 +: 384]),
    .phy_rx_n (phy_rx_n[768 +: 384]),
    .phy_tx_n (phy_tx_n[768 +: 384]),
    .phy_tx   (phy_tx[768 +: 384])
  );

  lane_port_cells u_ports3 (
    .tsv_rx   (tsv_rx[1152 +: 384]),
    .tsv_rx_n (tsv_rx_n[1152 +: 384]),
    .tsv_tx_n (tsv_tx_n[1152 +: 384]),
    .tsv_tx   (tsv_tx[1152 +: 384]),
    .phy_rx   (phy_rx[1152 +: 384]),
    .phy_rx_n (phy_rx_n[1152 +: 384]),
    .phy_tx_n (phy_tx_n[1152 +: 384]),
    .phy_tx   (phy_tx[1152 +: 384])
  );

  // Check the partition lane pins against the ports at every edge of either clock
  lane_pins_on_core_clk: assert property (@(posedge core_clk)
    {tsv_rx_n, tsv_tx_n, phy_rx_n, phy_tx_n} === ~{tsv_rx, tsv_tx, phy_rx, phy_tx})
    else $error("a partition lane pin does not carry the complement of its port");

  lane_pins_on_wrck: assert property (@(posedge wrck)
    {tsv_rx_n, tsv_tx_n, phy_rx_n, phy_tx_n} === ~{tsv_rx, tsv_tx, phy_rx, phy_tx})
    else $error("a partition lane pin does not carry the complement of its port");

  // West chain, inner then outer partition
  // Each outer partition returns its grants as empty record slots and closes
  // its boundary register onto the return path. Its onward link outputs stay open.
  // verilator lint_off PINCONNECTEMPTY
  lane_quad u_quad1 (
    .core_clk          (core_clock),
    .wrck              (wrck),
    .core_rst_n        (core_rst_n),
    .wrstn             (wrstn),
    .quad_id           (2'd1),
    .tsv_rx            (tsv_rx_n[384 +: 384]),
    .tsv_tx            (tsv_tx_n[384 +: 384]),
    .tsv_rep_data      (tsv_rep_data[4 +: 4]),
    .tsv_rep_valid     (tsv_rep_valid[4 +: 4]),
    .phy_rx            (phy_rx_n[384 +: 384]),
    .phy_tx            (phy_tx_n[384 +: 384]),
    .lnk_up_req_valid  (west_req_valid),
    .lnk_up_req_write  (west_req_write),
    .lnk_up_req_quad   (west_req_quad),
    .lnk_up_req_chan   (west_req_chan),
    .lnk_up_req_addr   (west_req_addr),
    .lnk_up_req_wdata  (west_req_wdata),
    .lnk_up_rsp_valid  (west_rsp_valid),
    .lnk_up_rsp_err    (west_rsp_err),
    .lnk_up_rsp_rdata  (west_rsp_rdata),
    .lnk_up_rec_valid  (west_rec_valid),
    .lnk_up_rec_slot   (),
    .lnk_up_rec_data   (west_rec_data),
    .lnk_up_grant      (west_grant),
    .lnk_up_run_start  (west_run_start),
    .lnk_up_run_stop   (west_run_stop),
    .lnk_up_run_delay  (west_run_delay),
    .lnk_up_bist_start (west_bist_start),
    .lnk_up_busy       (west_busy),
    .lnk_up_bist_busy  (west_bist_busy),
    .lnk_up_bist_fail  (west_bist_fail),
    .lnk_dn_req_valid  (west_outer_req_valid),
    .lnk_dn_req_write  (west_outer_req_write),
    .lnk_dn_req_quad   (west_outer_req_quad),
    .lnk_dn_req_chan   (west_outer_req_chan),
    .lnk_dn_req_addr   (west_outer_req_addr),
    .lnk_dn_req_wdata  (west_outer_req_wdata),
    .lnk_dn_rsp_valid  (west_outer_rsp_valid),
    .lnk_dn_rsp_err    (west_outer_rsp_err),
    .lnk_dn_rsp_rdata  (west_outer_rsp_rdata),
    .lnk_dn_rec_valid  (west_outer_rec_valid),
    .lnk_dn_rec_slot   (west_outer_rec_slot),
    .lnk_dn_rec_data   (west_outer_rec_data),
    .lnk_dn_grant      (west_outer_grant),
    .lnk_dn_run_start  (west_outer_run_start),
    .lnk_dn_run_stop   (west_outer_run_stop),
    .lnk_dn_run_delay  (west_outer_run_delay),
    .lnk_dn_bist_start (west_outer_bist_start),
    .lnk_dn_busy       (west_outer_busy),
    .lnk_dn_bist_busy  (west_outer_bist_busy),
    .lnk_dn_bist_fail  (west_outer_bist_fail),
    .wbr_si            (wsp_wsi),
    .wbr_ret_out       (west_wbr_return),
    .wbr_so            (west_wbr_outer_si),
    .wbr_ret_in        (west_wbr_outer_return),
    .wbr_shift_in      (wbr_shift),
    .wbr_capture_in    (wbr_capture),
    .wbr_update_in     (wbr_update),
    .wbr_drive_in      (wbr_drive),
    .wbr_shift_out     (west_outer_wbr_shift),
    .wbr_capture_out   (west_outer_wbr_capture),
    .wbr_update_out    (west_outer_wbr_update),
    .wbr_drive_out     (west_outer_wbr_drive),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_mode_out     (west_outer_test_mode),
    .scan_en_out       (west_outer_scan_en),
    .scan_in           (scan_in[7:0]),
    .scan_out          (west_scan_outer)
  );

  lane_quad u_quad0 (
    .core_clk          (core_clock),
    .wrck              (wrck),
    .core_rst_n        (core_rst_n),
    .wrstn             (wrstn),
    .quad_id           (2'd0),
    .tsv_rx            (tsv_rx_n[0 +: 384]),
    .tsv_tx            (tsv_tx_n[0 +: 384]),
    .tsv_rep_data      (tsv_rep_data[0 +: 4]),
    .tsv_rep_valid     (tsv_rep_valid[0 +: 4]),
    .phy_rx            (phy_rx_n[0 +: 384]),
    .phy_tx            (phy_tx_n[0 +: 384]),
    .lnk_up_req_valid  (west_outer_req_valid),
    .lnk_up_req_write  (west_outer_req_write),
    .lnk_up_req_quad   (west_outer_req_quad),
    .lnk_up_req_chan   (west_outer_req_chan),
    .lnk_up_req_addr   (west_outer_req_addr),
    .lnk_up_req_wdata  (west_outer_req_wdata),
    .lnk_up_rsp_valid  (west_outer_rsp_valid),
    .lnk_up_rsp_err    (west_outer_rsp_err),
    .lnk_up_rsp_rdata  (west_outer_rsp_rdata),
    .lnk_up_rec_valid  (west_outer_rec_valid),
    .lnk_up_rec_slot   (west_outer_rec_slot),
    .lnk_up_rec_data   (west_outer_rec_data),
    .lnk_up_grant      (west_outer_grant),
    .lnk_up_run_start  (west_outer_run_start),
    .lnk_up_run_stop   (west_outer_run_stop),
    .lnk_up_run_delay  (west_outer_run_delay),
    .lnk_up_bist_start (west_outer_bist_start),
    .lnk_up_busy       (west_outer_busy),
    .lnk_up_bist_busy  (west_outer_bist_busy),
    .lnk_up_bist_fail  (west_outer_bist_fail),
    .lnk_dn_req_valid  (),
    .lnk_dn_req_write  (),
    .lnk_dn_req_quad   (),
    .lnk_dn_req_chan   (),
    .lnk_dn_req_addr   (),
    .lnk_dn_req_wdata  (),
    .lnk_dn_rsp_valid  (1'b0),
    .lnk_dn_rsp_err    (1'b0),
    .lnk_dn_rsp_rdata  (32'd0),
    .lnk_dn_rec_valid  (1'b0),
    .lnk_dn_rec_slot   (west_end_grant),
    .lnk_dn_rec_data   (39'd0),
    .lnk_dn_grant      (west_end_grant),
    .lnk_dn_run_start  (),
    .lnk_dn_run_stop   (),
    .lnk_dn_run_delay  (),
    .lnk_dn_bist_start (),
    .lnk_dn_busy       (1'b0),
    .lnk_dn_bist_busy  (1'b0),
    .lnk_dn_bist_fail  (16'd0),
    .wbr_si            (west_wbr_outer_si),
    .wbr_ret_out       (west_wbr_outer_return),
    .wbr_so            (west_wbr_end),
    .wbr_ret_in        (west_wbr_end),
    .wbr_shift_in      (west_outer_wbr_shift),
    .wbr_capture_in    (west_outer_wbr_capture),
    .wbr_update_in     (west_outer_wbr_update),
    .wbr_drive_in      (west_outer_wbr_drive),
    .wbr_shift_out     (),
    .wbr_capture_out   (),
    .wbr_update_out    (),
    .wbr_drive_out     (),
    .test_mode         (west_outer_test_mode),
    .scan_en           (west_outer_scan_en),
    .test_mode_out     (),
    .scan_en_out       (),
    .scan_in           (west_scan_outer),
    .scan_out          (scan_out[7:0])
  );

  // East chain, inner then outer partition
  lane_quad u_quad2 (
    .core_clk          (core_clock),
    .wrck              (wrck),
    .core_rst_n        (core_rst_n),
    .wrstn             (wrstn),
    .quad_id           (2'd2),
    .tsv_rx            (tsv_rx_n[768 +: 384]),
    .tsv_tx            (tsv_tx_n[768 +: 384]),
    .tsv_rep_data      (tsv_rep_data[8 +: 4]),
    .tsv_rep_valid     (tsv_rep_valid[8 +: 4]),
    .phy_rx            (phy_rx_n[768 +: 384]),
    .phy_tx            (phy_tx_n[768 +: 384]),
    .lnk_up_req_valid  (east_req_valid),
    .lnk_up_req_write  (east_req_write),
    .lnk_up_req_quad   (east_req_quad),
    .lnk_up_req_chan   (east_req_chan),
    .lnk_up_req_addr   (east_req_addr),
    .lnk_up_req_wdata  (east_req_wdata),
    .lnk_up_rsp_valid  (east_rsp_valid),
    .lnk_up_rsp_err    (east_rsp_err),
    .lnk_up_rsp_rdata  (east_rsp_rdata),
    .lnk_up_rec_valid  (east_rec_valid),
    .lnk_up_rec_slot   (),
    .lnk_up_rec_data   (east_rec_data),
    .lnk_up_grant      (east_grant),
    .lnk_up_run_start  (east_run_start),
    .lnk_up_run_stop   (east_run_stop),
    .lnk_up_run_delay  (east_run_delay),
    .lnk_up_bist_start (east_bist_start),
    .lnk_up_busy       (east_busy),
    .lnk_up_bist_busy  (east_bist_busy),
    .lnk_up_bist_fail  (east_bist_fail),
    .lnk_dn_req_valid  (east_outer_req_valid),
    .lnk_dn_req_write  (east_outer_req_write),
    .lnk_dn_req_quad   (east_outer_req_quad),
    .lnk_dn_req_chan   (east_outer_req_chan),
    .lnk_dn_req_addr   (east_outer_req_addr),
    .lnk_dn_req_wdata  (east_outer_req_wdata),
    .lnk_dn_rsp_valid  (east_outer_rsp_valid),
    .lnk_dn_rsp_err    (east_outer_rsp_err),
    .lnk_dn_rsp_rdata  (east_outer_rsp_rdata),
    .lnk_dn_rec_valid  (east_outer_rec_valid),
    .lnk_dn_rec_slot   (east_outer_rec_slot),
    .lnk_dn_rec_data   (east_outer_rec_data),
    .lnk_dn_grant      (east_outer_grant),
    .lnk_dn_run_start  (east_outer_run_start),
    .lnk_dn_run_stop   (east_outer_run_stop),
    .lnk_dn_run_delay  (east_outer_run_delay),
    .lnk_dn_bist_start (east_outer_bist_start),
    .lnk_dn_busy       (east_outer_busy),
    .lnk_dn_bist_busy  (east_outer_bist_busy),
    .lnk_dn_bist_fail  (east_outer_bist_fail),
    .wbr_si            (west_wbr_return),
    .wbr_ret_out       (east_wbr_return),
    .wbr_so            (east_wbr_outer_si),
    .wbr_ret_in        (east_wbr_outer_return),
    .wbr_shift_in      (wbr_shift),
    .wbr_capture_in    (wbr_capture),
    .wbr_update_in     (wbr_update),
    .wbr_drive_in      (wbr_drive),
    .wbr_shift_out     (east_outer_wbr_shift),
    .wbr_capture_out   (east_outer_wbr_capture),
    .wbr_update_out    (east_outer_wbr_update),
    .wbr_drive_out     (east_outer_wbr_drive),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .test_mode_out     (east_outer_test_mode),
    .scan_en_out       (east_outer_scan_en),
    .scan_in           (scan_in[15:8]),
    .scan_out          (east_scan_outer)
  );

  lane_quad u_quad3 (
    .core_clk          (core_clock),
    .wrck              (wrck),
    .core_rst_n        (core_rst_n),
    .wrstn             (wrstn),
    .quad_id           (2'd3),
    .tsv_rx            (tsv_rx_n[1152 +: 384]),
    .tsv_tx            (tsv_tx_n[1152 +: 384]),
    .tsv_rep_data      (tsv_rep_data[12 +: 4]),
    .tsv_rep_valid     (tsv_rep_valid[12 +: 4]),
    .phy_rx            (phy_rx_n[1152 +: 384]),
    .phy_tx            (phy_tx_n[1152 +: 384]),
    .lnk_up_req_valid  (east_outer_req_valid),
    .lnk_up_req_write  (east_outer_req_write),
    .lnk_up_req_quad   (east_outer_req_quad),
    .lnk_up_req_chan   (east_outer_req_chan),
    .lnk_up_req_addr   (east_outer_req_addr),
    .lnk_up_req_wdata  (east_outer_req_wdata),
    .lnk_up_rsp_valid  (east_outer_rsp_valid),
    .lnk_up_rsp_err    (east_outer_rsp_err),
    .lnk_up_rsp_rdata  (east_outer_rsp_rdata),
    .lnk_up_rec_valid  (east_outer_rec_valid),
    .lnk_up_rec_slot   (east_outer_rec_slot),
    .lnk_up_rec_data   (east_outer_rec_data),
    .lnk_up_grant      (east_outer_grant),
    .lnk_up_run_start  (east_outer_run_start),
    .lnk_up_run_stop   (east_outer_run_stop),
    .lnk_up_run_delay  (east_outer_run_delay),
    .lnk_up_bist_start (east_outer_bist_start),
    .lnk_up_busy       (east_outer_busy),
    .lnk_up_bist_busy  (east_outer_bist_busy),
    .lnk_up_bist_fail  (east_outer_bist_fail),
    .lnk_dn_req_valid  (),
    .lnk_dn_req_write  (),
    .lnk_dn_req_quad   (),
    .lnk_dn_req_chan   (),
    .lnk_dn_req_addr   (),
    .lnk_dn_req_wdata  (),
    .lnk_dn_rsp_valid  (1'b0),
    .lnk_dn_rsp_err    (1'b0),
    .lnk_dn_rsp_rdata  (32'd0),
    .lnk_dn_rec_valid  (1'b0),
    .lnk_dn_rec_slot   (east_end_grant),
    .lnk_dn_rec_data   (39'd0),
    .lnk_dn_grant      (east_end_grant),
    .lnk_dn_run_start  (),
    .lnk_dn_run_stop   (),
    .lnk_dn_run_delay  (),
    .lnk_dn_bist_start (),
    .lnk_dn_busy       (1'b0),
    .lnk_dn_bist_busy  (1'b0),
    .lnk_dn_bist_fail  (16'd0),
    .wbr_si            (east_wbr_outer_si),
    .wbr_ret_out       (east_wbr_outer_return),
    .wbr_so            (east_wbr_end),
    .wbr_ret_in        (east_wbr_end),
    .wbr_shift_in      (east_outer_wbr_shift),
    .wbr_capture_in    (east_outer_wbr_capture),
    .wbr_update_in     (east_outer_wbr_update),
    .wbr_drive_in      (east_outer_wbr_drive),
    .wbr_shift_out     (),
    .wbr_capture_out   (),
    .wbr_update_out    (),
    .wbr_drive_out     (),
    .test_mode         (east_outer_test_mode),
    .scan_en           (east_outer_scan_en),
    .test_mode_out     (),
    .scan_en_out       (),
    .scan_in           (east_scan_outer),
    .scan_out          (scan_out[15:8])
  );

  // verilator lint_on PINCONNECTEMPTY

  // Leave the spine's own chains to scan stitching
  assign scan_out[17:16] = 2'b00;

endmodule
