// Tremolite-ZPR top level

module zpr
  import zpr_pkg::*;
(
  input  logic                         clk,
  input  logic                         pclk,
  input  logic                         rst_n,
  input  logic                         presetn,

  // sample streams
  input  logic [CHANNELS*SAMPLE_W-1:0] smp_data,
  input  logic [CHANNELS-1:0]          smp_valid,
  input  logic [CHANNELS*PIXEL_W-1:0]  smp_pixel,

  // coarse peaks
  input  logic [31:0]                  cpk_data,
  input  logic                         cpk_valid,
  output logic                         cpk_ready,

  // point records
  output logic [WORD_W-1:0]            pts_data,
  output logic                         pts_valid,
  input  logic                         pts_ready,

  // APB
  input  logic [11:0]                  apb_paddr,
  input  logic                         apb_psel,
  input  logic                         apb_penable,
  input  logic                         apb_pwrite,
  input  logic [31:0]                  apb_pwdata,
  output logic [31:0]                  apb_prdata,
  output logic                         apb_pready,
  output logic                         apb_pslverr,

  // test
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // resets
  logic                              core_port_rst_n;
  logic                              core_rst_n;
  logic                              apb_port_rst_n;
  logic                              apb_rst_n;

  // bank writes
  logic [GROUPS-1:0]                 bank_wr_valid;
  logic [GROUPS-1:0][1:0]            bank_wr_sel;
  logic [GROUPS-1:0][ADDR_W-1:0]     bank_wr_addr;
  logic [GROUPS-1:0][WORD_W-1:0]     bank_wr_data;

  // bank reads
  logic [GROUPS-1:0]                 bank_rd_valid;
  logic [GROUPS-1:0][1:0]            bank_rd_sel;
  logic [GROUPS-1:0][ADDR_W-1:0]     bank_rd_addr;
  logic [GROUPS-1:0][WORD_W-1:0]     bank_rd_data;
  logic [GROUPS-1:0]                 grp_rd_valid;
  logic [GROUPS-1:0][2:0]            grp_rd_bank;
  logic [GROUPS-1:0][1:0]            grp_rd_sel;
  logic [GROUPS-1:0][ADDR_W-1:0]     grp_rd_addr;
  logic [GROUPS-1:0]                 grp_rd_last;
  logic [GROUPS-1:0]                 grp_word_valid;
  logic [GROUPS-1:0][WORD_W-1:0]     grp_word;
  logic [GROUPS-1:0]                 last_valid;
  logic                              bank_conflict;

  // jobs and results
  logic [GROUPS-1:0]                 job_valid;
  logic [JOB_W-1:0]                  job_data;
  logic [GROUPS-1:0]                 job_ready;
  logic [GROUPS-1:0]                 res_valid;
  logic [GROUPS-1:0][RES_W-1:0]      res_data;
  logic [GROUPS-1:0]                 res_ready;

  // pixel events
  logic [CHANNELS-1:0]               claim_valid;
  logic [CHANNELS-1:0]               claim_buffer;
  logic [CHANNELS-1:0][PIXEL_W-1:0]  claim_pixel;
  logic [CHANNELS-1:0]               abort_valid;
  logic [CHANNELS-1:0]               abort_buffer;
  logic [CHANNELS-1:0]               complete_valid;
  logic [CHANNELS-1:0]               complete_buffer;
  logic [CHANNELS-1:0]               pixel_dropped;
  logic [CHANNELS-1:0][1:0]          buffer_owned;

  // dispatcher to pairing unit
  logic                              notify_valid;
  logic [2:0]                        notify_channel;
  logic [PIXEL_W-1:0]                notify_pixel;
  logic [2:0]                        notify_jobs;
  logic                              accept_valid;
  logic [2:0]                        accept_group;
  logic [2:0]                        accept_bank;
  logic [LAT_W-1:0]                  accept_latency_up;
  logic [LAT_W-1:0]                  accept_latency_down;

  // registers
  logic                              ctrl_enable;
  logic                              ctrl_gate_en;
  logic [3:0]                        cfg_state_shift;
  logic [3:0]                        cfg_cost_shift;
  logic [GROUPS-1:0]                 groups_running;
  logic [CHANNELS-1:0]               channels_held;
  logic                              desc_discarded;
  logic                              peak_discarded;
  logic                              point_sent;
  logic                              request;
  logic [9:0]                        request_word;
  logic                              request_write;
  logic [7:0]                        request_wdata;
  logic                              acknowledge;
  logic [31:0]                       response_rdata;
  logic                              response_error;

  // test
  logic [GROUPS-1:0][GROUP_CHAINS-1:0] unused_scan_out;
  logic [SPINE_CHAINS:0]               unused_scan_in;

  // Tie the scan outputs, since the chains are stitched in the layout
  assign scan_out = '0;
  assign unused_scan_in = scan_in[SCAN_CHAINS-1:GROUPS*GROUP_CHAINS];

  // Synchronize the resets
  zpr_reset_sync u_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .scan_mode (scan_mode),
    .port_rst_n(core_port_rst_n),
    .rst_out_n (core_rst_n)
  );

  zpr_reset_sync u_preset_sync (
    .clk       (pclk),
    .rst_in_n  (presetn),
    .scan_mode (scan_mode),
    .port_rst_n(apb_port_rst_n),
    .rst_out_n (apb_rst_n)
  );

  // Write samples into the banks
  zpr_ingest u_ingest (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .gate_en        (ctrl_gate_en),
    .smp_data       (smp_data),
    .smp_valid      (smp_valid),
    .smp_pixel      (smp_pixel),
    .buffer_owned   (buffer_owned),
    .bank_wr_valid  (bank_wr_valid),
    .bank_wr_sel    (bank_wr_sel),
    .bank_wr_addr   (bank_wr_addr),
    .bank_wr_data   (bank_wr_data),
    .claim_valid    (claim_valid),
    .claim_buffer   (claim_buffer),
    .claim_pixel    (claim_pixel),
    .abort_valid    (abort_valid),
    .abort_buffer   (abort_buffer),
    .complete_valid (complete_valid),
    .complete_buffer(complete_buffer),
    .pixel_dropped  (pixel_dropped)
  );

  // Collect peaks and dispatch jobs
  zpr_dispatch u_dispatch (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .scan_en        (scan_en),
    .cpk_data       (cpk_data),
    .cpk_valid      (cpk_valid),
    .cpk_ready      (cpk_ready),
    .claim_valid    (claim_valid),
    .claim_buffer   (claim_buffer),
    .claim_pixel    (claim_pixel),
    .abort_valid    (abort_valid),
    .abort_buffer   (abort_buffer),
    .complete_valid (complete_valid),
    .complete_buffer(complete_buffer),
    .buffer_owned   (buffer_owned),
    .ctrl_enable    (ctrl_enable),
    .job_ready      (job_ready),
    .job_valid      (job_valid),
    .job_data       (job_data),
    .last_valid     (last_valid),
    .notify_valid   (notify_valid),
    .notify_channel (notify_channel),
    .notify_pixel   (notify_pixel),
    .notify_jobs    (notify_jobs),
    .accept_valid   (accept_valid),
    .accept_group   (accept_group),
    .groups_running (groups_running),
    .desc_discarded (desc_discarded),
    .peak_discarded (peak_discarded)
  );

  // Route bank reads
  zpr_xbar u_xbar (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .grp_rd_valid  (grp_rd_valid),
    .grp_rd_bank   (grp_rd_bank),
    .grp_rd_sel    (grp_rd_sel),
    .grp_rd_addr   (grp_rd_addr),
    .grp_rd_last   (grp_rd_last),
    .bank_rd_valid (bank_rd_valid),
    .bank_rd_sel   (bank_rd_sel),
    .bank_rd_addr  (bank_rd_addr),
    .bank_rd_data  (bank_rd_data),
    .grp_word_valid(grp_word_valid),
    .grp_word      (grp_word),
    .last_valid    (last_valid),
    .conflict      (bank_conflict)
  );

  // Pair peaks into point records
  zpr_pair u_pair (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .port_rst_n         (core_port_rst_n),
    .scan_en            (scan_en),
    .gate_en            (ctrl_gate_en),
    .cost_shift         (cfg_cost_shift),
    .res_valid          (res_valid),
    .res_data           (res_data),
    .res_ready          (res_ready),
    .notify_valid       (notify_valid),
    .notify_channel     (notify_channel),
    .notify_pixel       (notify_pixel),
    .notify_jobs        (notify_jobs),
    .job_valid          (job_valid),
    .pts_data           (pts_data),
    .pts_valid          (pts_valid),
    .pts_ready          (pts_ready),
    .accept_valid       (accept_valid),
    .accept_group       (accept_group),
    .accept_bank        (accept_bank),
    .accept_latency_up  (accept_latency_up),
    .accept_latency_down(accept_latency_down),
    .point_sent         (point_sent),
    .channels_held      (channels_held)
  );

  // Serve APB accesses in pclk
  zpr_apb u_apb (
    .pclk          (pclk),
    .rst_n         (apb_rst_n),
    .port_rst_n    (apb_port_rst_n),
    .core_rst_n    (rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .request_word  (request_word),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // Keep the registers in clk
  zpr_regs u_regs (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .request            (request),
    .request_word       (request_word),
    .request_write      (request_write),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_rdata     (response_rdata),
    .response_error     (response_error),
    .ctrl_enable        (ctrl_enable),
    .ctrl_gate_en       (ctrl_gate_en),
    .cfg_state_shift    (cfg_state_shift),
    .cfg_cost_shift     (cfg_cost_shift),
    .groups_running     (groups_running),
    .channels_held      (channels_held),
    .pts_waiting        (pts_valid),
    .pixel_done         (complete_valid),
    .pixel_dropped      (pixel_dropped),
    .desc_discarded     (desc_discarded),
    .peak_discarded     (peak_discarded),
    .point_sent         (point_sent),
    .bank_conflict      (bank_conflict),
    .accept_valid       (accept_valid),
    .accept_group       (accept_group),
    .accept_bank        (accept_bank),
    .accept_latency_up  (accept_latency_up),
    .accept_latency_down(accept_latency_down)
  );

  // Lane-group partitions
  zpr_group u_group0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_wr_valid  (bank_wr_valid[0]),
    .bank_wr_sel    (bank_wr_sel[0]),
    .bank_wr_addr   (bank_wr_addr[0]),
    .bank_wr_data   (bank_wr_data[0]),
    .bank_rd_valid  (bank_rd_valid[0]),
    .bank_rd_sel    (bank_rd_sel[0]),
    .bank_rd_addr   (bank_rd_addr[0]),
    .bank_rd_data   (bank_rd_data[0]),
    .grp_rd_valid   (grp_rd_valid[0]),
    .grp_rd_bank    (grp_rd_bank[0]),
    .grp_rd_sel     (grp_rd_sel[0]),
    .grp_rd_addr    (grp_rd_addr[0]),
    .grp_rd_last    (grp_rd_last[0]),
    .grp_word_valid (grp_word_valid[0]),
    .grp_word       (grp_word[0]),
    .job_valid      (job_valid[0]),
    .job_data       (job_data),
    .job_ready      (job_ready[0]),
    .res_valid      (res_valid[0]),
    .res_data       (res_data[0]),
    .res_ready      (res_ready[0]),
    .cfg_state_shift(cfg_state_shift),
    .cfg_gate_en    (ctrl_gate_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[5:0]),
    .scan_out       (unused_scan_out[0])
  );

  zpr_group u_group1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_wr_valid  (bank_wr_valid[1]),
    .bank_wr_sel    (bank_wr_sel[1]),
    .bank_wr_addr   (bank_wr_addr[1]),
    .bank_wr_data   (bank_wr_data[1]),
    .bank_rd_valid  (bank_rd_valid[1]),
    .bank_rd_sel    (bank_rd_sel[1]),
    .bank_rd_addr   (bank_rd_addr[1]),
    .bank_rd_data   (bank_rd_data[1]),
    .grp_rd_valid   (grp_rd_valid[1]),
    .grp_rd_bank    (grp_rd_bank[1]),
    .grp_rd_sel     (grp_rd_sel[1]),
    .grp_rd_addr    (grp_rd_addr[1]),
    .grp_rd_last    (grp_rd_last[1]),
    .grp_word_valid (grp_word_valid[1]),
    .grp_word       (grp_word[1]),
    .job_valid      (job_valid[1]),
    .job_data       (job_data),
    .job_ready      (job_ready[1]),
    .res_valid      (res_valid[1]),
    .res_data       (res_data[1]),
    .res_ready      (res_ready[1]),
    .cfg_state_shift(cfg_state_shift),
    .cfg_gate_en    (ctrl_gate_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[11:6]),
    .scan_out       (unused_scan_out[1])
  );

  zpr_group u_group2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_wr_valid  (bank_wr_valid[2]),
    .bank_wr_sel    (bank_wr_sel[2]),
    .bank_wr_addr   (bank_wr_addr[2]),
    .bank_wr_data   (bank_wr_data[2]),
    .bank_rd_valid  (bank_rd_valid[2]),
    .bank_rd_sel    (bank_rd_sel[2]),
    .bank_rd_addr   (bank_rd_addr[2]),
    .bank_rd_data   (bank_rd_data[2]),
    .grp_rd_valid   (grp_rd_valid[2]),
    .grp_rd_bank    (grp_rd_bank[2]),
    .grp_rd_sel     (grp_rd_sel[2]),
    .grp_rd_addr    (grp_rd_addr[2]),
    .grp_rd_last    (grp_rd_last[2]),
    .grp_word_valid (grp_word_valid[2]),
    .grp_word       (grp_word[2]),
    .job_valid      (job_valid[2]),
    .job_data       (job_data),
    .job_ready      (job_ready[2]),
    .res_valid      (res_valid[2]),
    .res_data       (res_data[2]),
    .res_ready      (res_ready[2]),
    .cfg_state_shift(cfg_state_shift),
    .cfg_gate_en    (ctrl_gate_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[17:12]),
    .scan_out       (unused_scan_out[2])
  );

  zpr_group u_group3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_wr_valid  (bank_wr_valid[3]),
    .bank_wr_sel    (bank_wr_sel[3]),
    .bank_wr_addr   (bank_wr_addr[3]),
    .bank_wr_data   (bank_wr_data[3]),
    .bank_rd_valid  (bank_rd_valid[3]),
    .bank_rd_sel    (bank_rd_sel[3]),
    .bank_rd_addr   (bank_rd_addr[3]),
    .bank_rd_data   (bank_rd_data[3]),
    .grp_rd_valid   (grp_rd_valid[3]),
    .grp_rd_bank    (grp_rd_bank[3]),
    .grp_rd_sel     (grp_rd_sel[3]),
    .grp_rd_addr    (grp_rd_addr[3]),
    .grp_rd_last    (grp_rd_last[3]),
    .grp_word_valid (grp_word_valid[3]),
    .grp_word       (grp_word[3]),
    .job_valid      (job_valid[3]),
    .job_data       (job_data),
    .job_ready      (job_ready[3]),
    .res_valid      (res_valid[3]),
    .res_data       (res_data[3]),
    .res_ready      (res_ready[3]),
    .cfg_state_shift(cfg_state_shift),
    .cfg_gate_en    (ctrl_gate_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[23:18]),
    .scan_out       (unused_scan_out[3])
  );

  zpr_group u_group4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_wr_valid  (bank_wr_valid[4]),
    .bank_wr_sel    (bank_wr_sel[4]),
    .bank_wr_addr   (bank_wr_addr[4]),
    .bank_wr_data   (bank_wr_data[4]),
    .bank_rd_valid  (bank_rd_valid[4]),
    .bank_rd_sel    (bank_rd_sel[4]),
    .bank_rd_addr   (bank_rd_addr[4]),
    .bank_rd_data   (bank_rd_data[4]),
    .grp_rd_valid   (grp_rd_valid[4]),
    .grp_rd_bank    (grp_rd_bank[4]),
    .grp_rd_sel     (grp_rd_sel[4]),
    .grp_rd_addr    (grp_rd_addr[4]),
    .grp_rd_last    (grp_rd_last[4]),
    .grp_word_valid (grp_word_valid[4]),
    .grp_word       (grp_word[4]),
    .job_valid      (job_valid[4]),
    .job_data       (job_data),
    .job_ready      (job_ready[4]),
    .res_valid      (res_valid[4]),
    .res_data       (res_data[4]),
    .res_ready      (res_ready[4]),
    .cfg_state_shift(cfg_state_shift),
    .cfg_gate_en    (ctrl_gate_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[29:24]),
    .scan_out       (unused_scan_out[4])
  );

  zpr_group u_group5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_wr_valid  (bank_wr_valid[5]),
    .bank_wr_sel    (bank_wr_sel[5]),
    .bank_wr_addr   (bank_wr_addr[5]),
    .bank_wr_data   (bank_wr_data[5]),
    .bank_rd_valid  (bank_rd_valid[5]),
    .bank_rd_sel    (bank_rd_sel[5]),
    .bank_rd_addr   (bank_rd_addr[5]),
    .bank_rd_data   (bank_rd_data[5]),
    .grp_rd_valid   (grp_rd_valid[5]),
    .grp_rd_bank    (grp_rd_bank[5]),
    .grp_rd_sel     (grp_rd_sel[5]),
    .grp_rd_addr    (grp_rd_addr[5]),
    .grp_rd_last    (grp_rd_last[5]),
    .grp_word_valid (grp_word_valid[5]),
    .grp_word       (grp_word[5]),
    .job_valid      (job_valid[5]),
    .job_data       (job_data),
    .job_ready      (job_ready[5]),
    .res_valid      (res_valid[5]),
    .res_data       (res_data[5]),
    .res_ready      (res_ready[5]),
    .cfg_state_shift(cfg_state_shift),
    .cfg_gate_en    (ctrl_gate_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[35:30]),
    .scan_out       (unused_scan_out[5])
  );

  zpr_group u_group6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_wr_valid  (bank_wr_valid[6]),
    .bank_wr_sel    (bank_wr_sel[6]),
    .bank_wr_addr   (bank_wr_addr[6]),
    .bank_wr_data   (bank_wr_data[6]),
    .bank_rd_valid  (bank_rd_valid[6]),
    .bank_rd_sel    (bank_rd_sel[6]),
    .bank_rd_addr   (bank_rd_addr[6]),
    .bank_rd_data   (bank_rd_data[6]),
    .grp_rd_valid   (grp_rd_valid[6]),
    .grp_rd_bank    (grp_rd_bank[6]),
    .grp_rd_sel     (grp_rd_sel[6]),
    .grp_rd_addr    (grp_rd_addr[6]),
    .grp_rd_last    (grp_rd_last[6]),
    .grp_word_valid (grp_word_valid[6]),
    .grp_word       (grp_word[6]),
    .job_valid      (job_valid[6]),
    .job_data       (job_data),
    .job_ready      (job_ready[6]),
    .res_valid      (res_valid[6]),
    .res_data       (res_data[6]),
    .res_ready      (res_ready[6]),
    .cfg_state_shift(cfg_state_shift),
    .cfg_gate_en    (ctrl_gate_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[41:36]),
    .scan_out       (unused_scan_out[6])
  );

  zpr_group u_group7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .bank_wr_valid  (bank_wr_valid[7]),
    .bank_wr_sel    (bank_wr_sel[7]),
    .bank_wr_addr   (bank_wr_addr[7]),
    .bank_wr_data   (bank_wr_data[7]),
    .bank_rd_valid  (bank_rd_valid[7]),
    .bank_rd_sel    (bank_rd_sel[7]),
    .bank_rd_addr   (bank_rd_addr[7]),
    .bank_rd_data   (bank_rd_data[7]),
    .grp_rd_valid   (grp_rd_valid[7]),
    .grp_rd_bank    (grp_rd_bank[7]),
    .grp_rd_sel     (grp_rd_sel[7]),
    .grp_rd_addr    (grp_rd_addr[7]),
    .grp_rd_last    (grp_rd_last[7]),
    .grp_word_valid (grp_word_valid[7]),
    .grp_word       (grp_word[7]),
    .job_valid      (job_valid[7]),
    .job_data       (job_data),
    .job_ready      (job_ready[7]),
    .res_valid      (res_valid[7]),
    .res_data       (res_data[7]),
    .res_ready      (res_ready[7]),
    .cfg_state_shift(cfg_state_shift),
    .cfg_gate_en    (ctrl_gate_en),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in[47:42]),
    .scan_out       (unused_scan_out[7])
  );

endmodule
