// Lane-group control

module zpr_group_ctrl
  import zpr_pkg::*;
(
  input  logic                clk,
  input  logic                reset_n,
  input  logic                scan_en,

  // job port
  input  logic                job_valid,
  input  logic [JOB_W-1:0]    job_data,
  output logic                job_ready,

  // group read port
  output logic                grp_rd_valid,
  output logic [2:0]          grp_rd_bank,
  output logic [1:0]          grp_rd_sel,
  output logic [ADDR_W-1:0]   grp_rd_addr,
  output logic                grp_rd_last,

  // broadcast sample markers
  input  logic                sample_valid,
  input  logic                sample_chirp,
  input  logic                sample_first,
  input  logic                sample_pass,

  // result port state
  input  logic                result_valid,
  input  logic                result_valid_next,

  // coefficient generator
  output logic                coef_start,
  output logic                coef_pass,
  output logic [BIN_W-1:0]    coef_bin_up,
  output logic [BIN_W-1:0]    coef_bin_down,
  input  logic                coef_done,

  // running job, for the fit unit
  output logic [JOB_W-1:0]    run_job,
  output logic [LAT_W-1:0]    latency_up,
  output logic [LAT_W-1:0]    latency_down
);

  localparam int PAIR_W = ADDR_W + 1;
  localparam logic [PAIR_W-1:0] PASS_TWO_PAIR = PAIR_W'(WORDS);
  localparam logic [PAIR_W-1:0] FINAL_PAIR = PAIR_W'(2 * WORDS - 1);
  localparam logic [2:0] SPACING_DONE = 3'd7;

  logic                job_valid_port;
  logic [JOB_W-1:0]    job_data_port;
  logic [2:0]          phase;
  logic [2:0]          phase_next;
  logic                queue_valid;
  logic [JOB_W-1:0]    queue_job;
  logic                run_valid;
  logic [PAIR_W-1:0]   run_pair;
  logic                run_down;
  logic                run_second;
  logic [2:0]          since_last_up;
  logic                prepared;
  logic                consume_pending;
  logic                coef_running;
  logic                latency_up_running;
  logic                latency_down_running;
  logic [1:0]          run_slot;
  logic [1:0]          queue_slot;
  logic                pass_two_gate;
  logic                issue_down;
  logic                issue_up;
  logic                start_job;
  logic                claim;
  logic                prepare_second;
  logic                prepare_queued;
  logic                start_coef;
  logic                accept;
  logic                queue_valid_next;
  logic                run_valid_next;
  logic                run_second_next;
  logic [JOB_W-1:0]    request_job;
  logic                first_up_sample;
  logic                first_down_sample;
  logic                run_job_clk;
  logic                queue_job_clk;
  logic                coef_request_clk;

  // job port registers, without reset gates
  always_ff @(posedge clk) begin
    job_valid_port <= job_valid;
    job_data_port <= job_data;
  end

  // Every group clears its phase counter with the same reset edge, so slot
  // pairs line up across groups
  assign phase_next = phase + 3'd1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= '0;
    end else begin
      phase <= phase_next;
    end
  end

  // read schedule
  assign run_slot = run_job[JOB_SLOT_LSB +: 2];
  assign queue_slot = queue_job[JOB_SLOT_LSB +: 2];
  assign pass_two_gate = (run_pair != PASS_TWO_PAIR) || prepared;
  assign issue_down = run_valid && run_down;
  assign issue_up = run_valid && !run_down && (phase_next == {run_slot, 1'b0}) && pass_two_gate;
  assign start_job = !run_valid && queue_valid && prepared && !result_valid
                     && (since_last_up == SPACING_DONE) && (phase_next == {queue_slot, 1'b0});
  assign request_job = start_job ? queue_job : run_job;

  // read request register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      grp_rd_valid <= 1'b0;
      grp_rd_bank <= '0;
      grp_rd_sel <= '0;
      grp_rd_addr <= '0;
      grp_rd_last <= 1'b0;
    end else begin
      grp_rd_valid <= issue_up || issue_down || start_job;
      grp_rd_last <= issue_down && (run_pair == FINAL_PAIR);
      if (issue_up || issue_down || start_job) begin
        grp_rd_bank <= request_job[JOB_BANK_LSB +: 3];
        grp_rd_sel <= {request_job[JOB_BUFFER], issue_down};
        grp_rd_addr <= start_job ? '0 : run_pair[ADDR_W-1:0];
      end
    end
  end

  // running job
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      run_valid <= 1'b0;
      run_pair <= '0;
      run_down <= 1'b0;
      run_second <= 1'b0;
      since_last_up <= SPACING_DONE;
    end else begin
      if (start_job) begin
        run_valid <= 1'b1;
        run_pair <= '0;
        run_down <= 1'b1;
        run_second <= 1'b0;
      end else if (issue_up) begin
        run_down <= 1'b1;
        if (run_pair == PASS_TWO_PAIR) begin
          run_second <= 1'b1;
        end
      end else if (issue_down) begin
        run_down <= 1'b0;
        run_pair <= run_pair + PAIR_W'(1);
        if (run_pair == FINAL_PAIR) begin
          run_valid <= 1'b0;
        end
      end
      if (issue_up && (run_pair == FINAL_PAIR)) begin
        since_last_up <= '0;
      end else if (since_last_up != SPACING_DONE) begin
        since_last_up <= since_last_up + 3'd1;
      end
    end
  end

  // gate the running job
  zpr_clock_gate u_run_job_gate (
    .clk        (clk),
    .enable     (start_job),
    .test_enable(scan_en),
    .gated_clk  (run_job_clk)
  );

  always_ff @(posedge run_job_clk) begin
    run_job <= queue_job;
  end

  // queued job
  assign accept = job_valid_port && !queue_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= 1'b0;
    end else if (accept) begin
      queue_valid <= 1'b1;
    end else if (start_job) begin
      queue_valid <= 1'b0;
    end
  end

  // gate the queued job
  zpr_clock_gate u_queue_job_gate (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (queue_job_clk)
  );

  always_ff @(posedge queue_job_clk) begin
    queue_job <= job_data_port;
  end

  // Simulation only: the check below starts after a reset of at least eight
  // edges, which a random start state of the reset chain cannot mimic, since
  // before it this unit and the units that feed it hold arbitrary state.
`ifndef SYNTHESIS
  logic checks_on;
  logic [3:0] reset_edges;

  initial begin
    checks_on = 1'b0;
    reset_edges = '0;
  end

  always @(posedge clk) begin
    if (reset_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  // The dispatcher sends a job only while job_ready is high
  a_job_queue_free : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_on)
                                      job_valid_port |-> !queue_valid);
`endif

  // job ready, from the state after this edge
  assign queue_valid_next = accept || (queue_valid && !start_job);
  assign run_valid_next = start_job || (run_valid && !(issue_down && (run_pair == FINAL_PAIR)));
  assign run_second_next = !start_job && (run_second || (issue_up && (run_pair == PASS_TWO_PAIR)));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      job_ready <= 1'b0;
    end else begin
      job_ready <= !queue_valid_next && (!run_valid_next || run_second_next) && !result_valid_next;
    end
  end

  // Coefficients for a pass are prepared once the lanes have taken the
  // previous pass's shadows, and claimed by that pass's first read. The lanes
  // copy their shadows two cycles after the first up sample, long before the
  // generator's first write about twenty cycles later.
  assign claim = start_job || (issue_up && (run_pair == PASS_TWO_PAIR));
  assign prepare_second = run_valid && !run_second;
  assign prepare_queued = !prepare_second && queue_valid;
  assign start_coef = !prepared && !consume_pending && !coef_running && (prepare_second || prepare_queued);
  assign first_up_sample = sample_valid && sample_first && !sample_chirp;
  assign first_down_sample = sample_valid && sample_first && sample_chirp;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      prepared <= 1'b0;
      consume_pending <= 1'b0;
      coef_running <= 1'b0;
      coef_start <= 1'b0;
    end else begin
      if (claim) begin
        prepared <= 1'b0;
      end else if (coef_done) begin
        prepared <= 1'b1;
      end
      if (claim) begin
        consume_pending <= 1'b1;
      end else if (first_up_sample) begin
        consume_pending <= 1'b0;
      end
      if (start_coef) begin
        coef_running <= 1'b1;
      end else if (coef_done) begin
        coef_running <= 1'b0;
      end
      coef_start <= start_coef;
    end
  end

  // gate the coefficient request
  zpr_clock_gate u_coef_request_gate (
    .clk        (clk),
    .enable     (start_coef),
    .test_enable(scan_en),
    .gated_clk  (coef_request_clk)
  );

  // Mask the bin of an absent chirp, which is computed at bin 0
  always_ff @(posedge coef_request_clk) begin
    if (prepare_second) begin
      coef_pass <= 1'b1;
      coef_bin_up <= run_job[JOB_UP_VALID] ? run_job[JOB_UP_BIN_LSB +: BIN_W] : '0;
      coef_bin_down <= run_job[JOB_DN_VALID] ? run_job[JOB_DN_BIN_LSB +: BIN_W] : '0;
    end else begin
      coef_pass <= 1'b0;
      coef_bin_up <= queue_job[JOB_UP_VALID] ? queue_job[JOB_UP_BIN_LSB +: BIN_W] : '0;
      coef_bin_down <= queue_job[JOB_DN_VALID] ? queue_job[JOB_DN_BIN_LSB +: BIN_W] : '0;
    end
  end

  // Count the read latency from the job's first request of each chirp to
  // the edge that loads its first sample into the lanes
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      latency_up <= '0;
      latency_down <= '0;
      latency_up_running <= 1'b0;
      latency_down_running <= 1'b0;
    end else begin
      if (start_job) begin
        latency_up <= '0;
        latency_up_running <= 1'b1;
      end else if (latency_up_running) begin
        if (latency_up != '1) begin
          latency_up <= latency_up + LAT_W'(1);
        end
        if (first_up_sample && !sample_pass) begin
          latency_up_running <= 1'b0;
        end
      end
      if (issue_down && (run_pair == '0)) begin
        latency_down <= '0;
        latency_down_running <= 1'b1;
      end else if (latency_down_running) begin
        if (latency_down != '1) begin
          latency_down <= latency_down + LAT_W'(1);
        end
        if (first_down_sample && !sample_pass) begin
          latency_down_running <= 1'b0;
        end
      end
    end
  end

endmodule
