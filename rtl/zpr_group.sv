// Lane-group partition

module zpr_group
  import zpr_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // bank write
  input  logic                    bank_wr_valid,
  input  logic [1:0]              bank_wr_sel,
  input  logic [ADDR_W-1:0]       bank_wr_addr,
  input  logic [WORD_W-1:0]       bank_wr_data,

  // bank read
  input  logic                    bank_rd_valid,
  input  logic [1:0]              bank_rd_sel,
  input  logic [ADDR_W-1:0]       bank_rd_addr,
  output logic [WORD_W-1:0]       bank_rd_data,

  // group read
  output logic                    grp_rd_valid,
  output logic [2:0]              grp_rd_bank,
  output logic [1:0]              grp_rd_sel,
  output logic [ADDR_W-1:0]       grp_rd_addr,
  output logic                    grp_rd_last,
  input  logic                    grp_word_valid,
  input  logic [WORD_W-1:0]       grp_word,

  // job
  input  logic                    job_valid,
  input  logic [JOB_W-1:0]        job_data,
  output logic                    job_ready,

  // result
  output logic                    res_valid,
  output logic [RES_W-1:0]        res_data,
  input  logic                    res_ready,

  // configuration
  input  logic [3:0]              cfg_state_shift,
  input  logic                    cfg_gate_en,

  // test
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [GROUP_CHAINS-1:0] scan_in,
  output logic [GROUP_CHAINS-1:0] scan_out
);

  logic                          reset_n;
  logic [3:0]                    state_shift;
  logic                          gate_en;
  logic                          sample_valid;
  logic                          sample_chirp;
  logic                          sample_first;
  logic                          sample_pass;
  logic signed [SAMPLE_W-1:0]    sample;
  logic                          pass_end;
  logic                          pass_end_pass;
  logic                          coef_start;
  logic                          coef_pass;
  logic [BIN_W-1:0]              coef_bin_up;
  logic [BIN_W-1:0]              coef_bin_down;
  logic                          coef_done;
  logic                          coef_write;
  logic [LANES-1:0]              coef_select;
  logic                          coef_chirp;
  logic                          coef_active;
  logic signed [COEF_W-1:0]      coef_value;
  logic [JOB_W-1:0]              run_job;
  logic [LAT_W-1:0]              latency_up;
  logic [LAT_W-1:0]              latency_down;
  logic                          result_valid_next;
  logic [LANES-1:0][STATE_W-1:0] lane_up_state1;
  logic [LANES-1:0][STATE_W-1:0] lane_up_state2;
  logic [LANES-1:0][STATE_W-1:0] lane_down_state1;
  logic [LANES-1:0][STATE_W-1:0] lane_down_state2;
  logic [LANES-1:0][COEF_W-1:0]  lane_up_coef;
  logic [LANES-1:0][COEF_W-1:0]  lane_down_coef;
  logic                          unused_test;

  // Register the reset from the spine once more, to drive it across the partition
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Keep every input port register free of reset gates, so that only a
  // flip-flop stands behind each pin. The spine clears what it drives here
  // one edge before this partition's reset takes effect.
  always_ff @(posedge clk) begin
    state_shift <= cfg_state_shift;
    gate_en <= cfg_gate_en;
  end

  // Leave the scan ports open until layout inserts the chains
  assign scan_out = '0;
  assign unused_test = ^{scan_mode, scan_in};

  zpr_bank u_bank (
    .clk          (clk),
    .reset_n      (reset_n),
    .bank_wr_valid(bank_wr_valid),
    .bank_wr_sel  (bank_wr_sel),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .bank_rd_valid(bank_rd_valid),
    .bank_rd_sel  (bank_rd_sel),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data)
  );

  zpr_group_ctrl u_ctrl (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_en          (scan_en),
    .job_valid        (job_valid),
    .job_data         (job_data),
    .job_ready        (job_ready),
    .grp_rd_valid     (grp_rd_valid),
    .grp_rd_bank      (grp_rd_bank),
    .grp_rd_sel       (grp_rd_sel),
    .grp_rd_addr      (grp_rd_addr),
    .grp_rd_last      (grp_rd_last),
    .sample_valid     (sample_valid),
    .sample_chirp     (sample_chirp),
    .sample_first     (sample_first),
    .sample_pass      (sample_pass),
    .result_valid     (res_valid),
    .result_valid_next(result_valid_next),
    .coef_start       (coef_start),
    .coef_pass        (coef_pass),
    .coef_bin_up      (coef_bin_up),
    .coef_bin_down    (coef_bin_down),
    .coef_done        (coef_done),
    .run_job          (run_job),
    .latency_up       (latency_up),
    .latency_down     (latency_down)
  );

  zpr_fetch u_fetch (
    .clk           (clk),
    .reset_n       (reset_n),
    .scan_en       (scan_en),
    .grp_word_valid(grp_word_valid),
    .grp_word      (grp_word),
    .sample_valid  (sample_valid),
    .sample_chirp  (sample_chirp),
    .sample_first  (sample_first),
    .sample_pass   (sample_pass),
    .sample        (sample),
    .pass_end      (pass_end),
    .pass_end_pass (pass_end_pass)
  );

  zpr_coef u_coef (
    .clk        (clk),
    .reset_n    (reset_n),
    .gate_en    (gate_en),
    .scan_en    (scan_en),
    .start      (coef_start),
    .pass       (coef_pass),
    .bin_up     (coef_bin_up),
    .bin_down   (coef_bin_down),
    .done       (coef_done),
    .coef_write (coef_write),
    .coef_select(coef_select),
    .coef_chirp (coef_chirp),
    .coef_active(coef_active),
    .coef_value (coef_value)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    zpr_lane u_lane (
      .clk         (clk),
      .reset_n     (reset_n),
      .gate_en     (gate_en),
      .scan_en     (scan_en),
      .sample_valid(sample_valid),
      .sample_chirp(sample_chirp),
      .sample_first(sample_first),
      .sample      (sample),
      .coef_write  (coef_write),
      .coef_select (coef_select[lane]),
      .coef_chirp  (coef_chirp),
      .coef_active (coef_active),
      .coef_value  (coef_value),
      .up_state1   (lane_up_state1[lane]),
      .up_state2   (lane_up_state2[lane]),
      .down_state1 (lane_down_state1[lane]),
      .down_state2 (lane_down_state2[lane]),
      .up_coef     (lane_up_coef[lane]),
      .down_coef   (lane_down_coef[lane])
    );
  end

  zpr_fit u_fit (
    .clk              (clk),
    .reset_n          (reset_n),
    .gate_en          (gate_en),
    .scan_en          (scan_en),
    .state_shift      (state_shift),
    .pass_end         (pass_end),
    .pass_end_pass    (pass_end_pass),
    .lane_up_state1   (lane_up_state1),
    .lane_up_state2   (lane_up_state2),
    .lane_down_state1 (lane_down_state1),
    .lane_down_state2 (lane_down_state2),
    .lane_up_coef     (lane_up_coef),
    .lane_down_coef   (lane_down_coef),
    .run_job          (run_job),
    .latency_up       (latency_up),
    .latency_down     (latency_down),
    .res_ready        (res_ready),
    .res_valid        (res_valid),
    .res_data         (res_data),
    .result_valid_next(result_valid_next)
  );

endmodule
