// Up/down pairing unit

module zpr_pair
  import zpr_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            port_rst_n,
  input  logic                            scan_en,
  input  logic                            gate_en,
  input  logic [3:0]                      cost_shift,

  // results from the groups
  input  logic [GROUPS-1:0]               res_valid,
  input  logic [GROUPS-1:0][RES_W-1:0]    res_data,
  output logic [GROUPS-1:0]               res_ready,

  // dispatched pixels
  input  logic                            notify_valid,
  input  logic [2:0]                      notify_channel,
  input  logic [PIXEL_W-1:0]              notify_pixel,
  input  logic [2:0]                      notify_jobs,
  input  logic [GROUPS-1:0]               job_valid,

  // point port
  output logic [WORD_W-1:0]               pts_data,
  output logic                            pts_valid,
  input  logic                            pts_ready,

  // status and counters
  output logic                            accept_valid,
  output logic [2:0]                      accept_group,
  output logic [2:0]                      accept_bank,
  output logic [LAT_W-1:0]                accept_latency_up,
  output logic [LAT_W-1:0]                accept_latency_down,
  output logic                            point_sent,
  output logic [CHANNELS-1:0]             channels_held
);

  localparam int PEAKS = 4;
  localparam int PEAK_W = POS_W + MAG_W + 1;
  localparam int TERM_W = 20;
  localparam int DOPPLER_W = 17;
  localparam int PTS_MAG_W = 12;
  localparam int ENTRY_W = PIXEL_W + 3;
  localparam int PERMUTATIONS = 24;
  localparam logic [1:0] PHASE_COST = 2'd0;
  localparam logic [1:0] PHASE_SEARCH = 2'd1;
  localparam logic [1:0] PHASE_EMIT = 2'd2;
  localparam logic [1:0] PHASE_LOAD = 2'd3;
  localparam logic [4:0] COST_LAST_STEP = 5'd18;
  localparam logic [4:0] SEARCH_LAST_STEP = 5'd27;

  // Down position of each up position, in lexicographic order
  function automatic logic [7:0] permutation(input logic [4:0] index);
    case (index)
      5'd0: return {2'd3, 2'd2, 2'd1, 2'd0};
      5'd1: return {2'd2, 2'd3, 2'd1, 2'd0};
      5'd2: return {2'd3, 2'd1, 2'd2, 2'd0};
      5'd3: return {2'd1, 2'd3, 2'd2, 2'd0};
      5'd4: return {2'd2, 2'd1, 2'd3, 2'd0};
      5'd5: return {2'd1, 2'd2, 2'd3, 2'd0};
      5'd6: return {2'd3, 2'd2, 2'd0, 2'd1};
      5'd7: return {2'd2, 2'd3, 2'd0, 2'd1};
      5'd8: return {2'd3, 2'd0, 2'd2, 2'd1};
      5'd9: return {2'd0, 2'd3, 2'd2, 2'd1};
      5'd10: return {2'd2, 2'd0, 2'd3, 2'd1};
      5'd11: return {2'd0, 2'd2, 2'd3, 2'd1};
      5'd12: return {2'd3, 2'd1, 2'd0, 2'd2};
      5'd13: return {2'd1, 2'd3, 2'd0, 2'd2};
      5'd14: return {2'd3, 2'd0, 2'd1, 2'd2};
      5'd15: return {2'd0, 2'd3, 2'd1, 2'd2};
      5'd16: return {2'd1, 2'd0, 2'd3, 2'd2};
      5'd17: return {2'd0, 2'd1, 2'd3, 2'd2};
      5'd18: return {2'd2, 2'd1, 2'd0, 2'd3};
      5'd19: return {2'd1, 2'd2, 2'd0, 2'd3};
      5'd20: return {2'd2, 2'd0, 2'd1, 2'd3};
      5'd21: return {2'd0, 2'd2, 2'd1, 2'd3};
      5'd22: return {2'd1, 2'd0, 2'd2, 2'd3};
      default: return {2'd0, 2'd1, 2'd2, 2'd3};
    endcase
  endfunction

  function automatic logic [3:0] job_mask(input logic [2:0] count);
    case (count)
      3'd1: return 4'b0001;
      3'd2: return 4'b0011;
      3'd3: return 4'b0111;
      3'd4: return 4'b1111;
      default: return 4'b0000;
    endcase
  endfunction

  // Every dispatched pixel that is not a channel's head has a job at a group,
  // and a group holds at most two jobs (one queued or running, one in its fit
  // or result), so sixteen later entries hold every pixel that can wait.
  localparam int LATER = 2 * GROUPS;

  // A channel has at most its head and the sixteen later pixels unsent, so a
  // count of its pixels modulo 32 tells all of them apart.
  localparam int SERIAL_W = $clog2(LATER + 1);

  // each channel's head pixel
  logic [CHANNELS-1:0]                   head_valid;
  logic [CHANNELS-1:0][ENTRY_W-1:0]      head_entry;

  // later pixels of every channel, in dispatch order
  logic [LATER-1:0]                      later_valid;
  logic [LATER-1:0][2:0]                 later_channel;
  logic [LATER-1:0][ENTRY_W-1:0]         later_entry;
  logic [LATER-1:0]                      promote;
  logic [LATER-1:0]                      shift;
  logic [LATER-1:0]                      kept_valid;
  logic [LATER-1:0]                      append_at;
  logic                                  promoted;
  logic [ENTRY_W-1:0]                    promoted_entry;
  logic [ENTRY_W-1:0]                    notify_entry;
  logic                                  notify_to_head;
  logic                                  append;
  logic [CHANNELS-1:0]                   full;
  logic [CHANNELS-1:0]                   full_q;
  logic [CHANNELS-1:0][PEAKS-1:0]        filled;

  // each channel's pixel count at dispatch and at leaving, and the counts of
  // the pixels whose jobs each group holds, oldest first
  logic [CHANNELS-1:0][SERIAL_W-1:0]     sent_count;
  logic [CHANNELS-1:0][SERIAL_W-1:0]     left_count;
  logic [SERIAL_W-1:0]                   sending_serial;
  logic [SERIAL_W-1:0]                   job_serial_in;
  logic [GROUPS-1:0]                     job_taken;
  logic [GROUPS-1:0][1:0]                job_count;
  logic [GROUPS-1:0][1:0][SERIAL_W-1:0]  job_serial;

  // result acceptance
  logic [GROUPS-1:0]                     result_seen;
  logic [GROUPS-1:0][2:0]                result_channel;
  logic [GROUPS-1:0][1:0]                result_index;
  logic [GROUPS-1:0][2:0]                block;
  logic [GROUPS-1:0]                     eligible;
  logic [GROUPS-1:0]                     grant;
  logic [GROUPS-1:0]                     eligible_q;
  logic [1:0]                            accept_wait;
  logic [RES_W-1:0]                      accept_word;
  logic [2:0]                            accept_channel;
  logic [1:0]                            accept_index;
  logic                                  accept_load;
  logic                                  accept_clk;

  // result store, and the search engine on the gated clock
  logic                                  gate_open;
  logic                                  gated_clk;
  logic [CHANNELS-1:0][PEAKS-1:0][PEAK_W-1:0] up_store;
  logic [CHANNELS-1:0][PEAKS-1:0][PEAK_W-1:0] down_store;
  logic                                  busy;
  logic [1:0]                            phase;
  logic [4:0]                            step;
  logic [2:0]                            engine_channel;
  logic [PIXEL_W-1:0]                    engine_pixel;
  logic [PEAKS-1:0]                      up_exists;
  logic [PEAKS-1:0]                      down_exists;
  logic                                  start;
  logic [2:0]                            start_channel;
  logic                                  finish;
  logic                                  finish_q;

  // operand reads
  logic [1:0]                            read_up;
  logic [1:0]                            read_down;
  logic [PEAK_W-1:0]                     operand_up;
  logic [PEAK_W-1:0]                     operand_down;

  // cost pipeline
  logic                                  cost_valid1;
  logic                                  cost_valid2;
  logic                                  cost_valid3;
  logic [3:0]                            cost_cell1;
  logic [3:0]                            cost_cell2;
  logic [3:0]                            cost_cell3;
  logic [1:0]                            cost_exists1;
  logic [1:0]                            cost_exists2;
  logic [1:0]                            cost_exists3;
  logic signed [POS_W:0]                 pos_difference;
  logic signed [MAG_W:0]                 mag_difference;
  logic [POS_W-1:0]                      pos_distance;
  logic [MAG_W-1:0]                      mag_distance;
  logic [PEAKS*PEAKS-1:0][TERM_W-1:0]    term;

  // assignment search
  logic                                  search_valid1;
  logic                                  search_valid2;
  logic                                  search_valid3;
  logic [4:0]                            search_index1;
  logic [4:0]                            search_index2;
  logic [4:0]                            search_index3;
  logic [PEAKS-1:0][TERM_W-1:0]          search_term;
  logic [TERM_W:0]                       sum_low;
  logic [TERM_W:0]                       sum_high;
  logic [COST_W-1:0]                     total;
  logic [COST_W-1:0]                     best_total;
  logic [4:0]                            best_index;
  logic [7:0]                            sigma;
  logic [PEAKS-1:0]                      paired_down;

  // record emission
  logic                                  emit_has;
  logic [1:0]                            emit_kind;
  logic [1:0]                            emit_up_index;
  logic [1:0]                            emit_down_index;
  logic                                  emit_advance;
  logic                                  record_valid;
  logic [1:0]                            record_kind;
  logic [1:0]                            record_up_index;
  logic [1:0]                            record_down_index;
  logic [2:0]                            record_channel;
  logic [PIXEL_W-1:0]                    record_pixel;
  logic [WORD_W-1:0]                     record;
  logic signed [POS_W:0]                 pos_up;
  logic signed [POS_W:0]                 pos_down;
  logic signed [POS_W:0]                 range_sum;
  logic signed [POS_W:0]                 doppler_difference;
  logic [MAG_W-1:0]                      mag_up;
  logic [MAG_W-1:0]                      mag_down;
  logic [MAG_W-1:0]                      mag_peak;
  logic [POS_W-1:0]                      range;
  logic [DOPPLER_W-1:0]                  doppler;
  logic                                  unused_record;

  // point staging and port
  logic [WORD_W-1:0]                     point_word;
  logic                                  point_valid;
  logic [WORD_W-1:0]                     skid;
  logic                                  skid_valid;
  logic                                  port_load;

  // Find the next pixel of the channel that leaves the engine
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < LATER; i++) begin
      promote[i] = finish_q && later_valid[i] && later_channel[i] == engine_channel && !seen;
      seen = seen | promote[i];
    end
    promoted = seen;
  end

  always_comb begin
    promoted_entry = '0;
    for (int i = 0; i < LATER; i++) begin
      promoted_entry = promoted_entry | ({ENTRY_W{promote[i]}} & later_entry[i]);
    end
  end

  // Close the gap behind the promoted entry
  always_comb begin
    logic removed;
    removed = 1'b0;
    for (int i = 0; i < LATER; i++) begin
      removed = removed | promote[i];
      shift[i] = removed;
    end
    for (int i = 0; i < LATER - 1; i++) begin
      kept_valid[i] = shift[i] ? later_valid[i + 1] : later_valid[i];
    end
    kept_valid[LATER-1] = !shift[LATER-1] && later_valid[LATER-1];
  end

  // A new pixel becomes its channel's head, or joins the later entries
  assign notify_entry = {notify_pixel, notify_jobs};
  assign notify_to_head = !head_valid[notify_channel]
                        || (finish_q && engine_channel == notify_channel && !promoted);
  assign append = notify_valid && !notify_to_head;

  always_comb begin
    append_at[0] = append && !kept_valid[0];
    for (int i = 1; i < LATER; i++) begin
      append_at[i] = append && !kept_valid[i] && kept_valid[i - 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (notify_valid && notify_channel == 3'(c) && notify_to_head) begin
          head_valid[c] <= 1'b1;
        end else if (finish_q && engine_channel == 3'(c) && !promoted) begin
          head_valid[c] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (finish_q && engine_channel == 3'(c) && promoted) begin
        head_entry[c] <= promoted_entry;
      end else if (notify_valid && notify_channel == 3'(c) && notify_to_head) begin
        head_entry[c] <= notify_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      later_valid <= '0;
    end else begin
      later_valid <= kept_valid | append_at;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < LATER - 1; i++) begin
      if (append_at[i]) begin
        later_channel[i] <= notify_channel;
        later_entry[i] <= notify_entry;
      end else if (shift[i]) begin
        later_channel[i] <= later_channel[i + 1];
        later_entry[i] <= later_entry[i + 1];
      end
    end
    if (append_at[LATER-1]) begin
      later_channel[LATER-1] <= notify_channel;
      later_entry[LATER-1] <= notify_entry;
    end
  end

  // Simulation only: the check below starts after a reset of at least eight
  // edges, which a random start state of the reset chain cannot mimic.
`ifndef SYNTHESIS
  logic checks_on;
  logic [3:0] reset_edges;

  initial begin
    checks_on = 1'b0;
    reset_edges = '0;
  end

  always @(posedge clk) begin
    if (rst_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  // A new later pixel always finds a free entry
  a_later_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                                  append |-> !kept_valid[LATER-1]);

  // A taken result is of its channel's head pixel
  a_result_pixel : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                                    accept_valid |-> head_valid[accept_channel]
                                    && head_entry[accept_channel][3 +: PIXEL_W]
                                       == accept_word[RES_PIXEL_LSB +: PIXEL_W]);

  for (genvar g = 0; g < GROUPS; g++) begin : gen_job_checks
    // A group is sent a job only while it holds fewer than two
    a_job_room : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                                  job_valid[g] |-> job_count[g] != 2'd2 || job_taken[g]);
    // A group's result is of a job that it was sent
    a_job_held : assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_on)
                                  job_taken[g] |-> job_count[g] != 2'd0);
  end
`endif

  // Count each channel's dispatched pixels, and those that have left; a
  // channel's pixels leave in dispatch order, so its head's count is the
  // number that have left
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
      left_count <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (notify_valid && notify_channel == 3'(c)) begin
          sent_count[c] <= sent_count[c] + SERIAL_W'(1);
        end
        if (finish_q && engine_channel == 3'(c)) begin
          left_count[c] <= left_count[c] + SERIAL_W'(1);
        end
      end
    end
  end

  // A pixel's first job comes with its notice, and the dispatcher sends all
  // of a pixel's jobs before the next pixel's first
  assign job_serial_in = notify_valid ? sent_count[notify_channel] : sending_serial;

  always_ff @(posedge clk) begin
    if (notify_valid) begin
      sending_serial <= sent_count[notify_channel];
    end
  end

  // Keep the count of each job's pixel at its group until the group's
  // result is taken; a group runs its jobs and returns their results in the
  // order that it was sent them
  assign job_taken = {GROUPS{accept_valid}} & (GROUPS'(1) << accept_group);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_count <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        if (job_valid[g] && !job_taken[g]) begin
          job_count[g] <= job_count[g] + 2'd1;
        end else if (job_taken[g] && !job_valid[g]) begin
          job_count[g] <= job_count[g] - 2'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      if (job_taken[g]) begin
        job_serial[g][0] <= job_valid[g] && job_count[g] == 2'd1 ? job_serial_in : job_serial[g][1];
        if (job_valid[g]) begin
          job_serial[g][1] <= job_serial_in;
        end
      end else if (job_valid[g]) begin
        if (job_count[g] == 2'd0) begin
          job_serial[g][0] <= job_serial_in;
        end else begin
          job_serial[g][1] <= job_serial_in;
        end
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      full[c] = head_valid[c] && filled[c] == job_mask(head_entry[c][2:0]);
    end
  end

  assign channels_held = head_valid;

  // Register each group's valid and result tag at the spine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_seen <= '0;
    end else begin
      result_seen <= res_valid;
    end
  end

  // gate each group's result tag on its valid
  for (genvar g = 0; g < GROUPS; g++) begin : gen_result
    logic result_clk;

    zpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (res_valid[g]),
      .test_enable(scan_en),
      .gated_clk  (result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_channel[g] <= res_data[g][RES_CHANNEL_LSB +: 3];
      result_index[g] <= res_data[g][RES_INDEX_LSB +: 2];
    end
  end

  // Find the results of each channel's head pixel a cycle ahead: a group's
  // result is of its oldest job, whose pixel's count must be the head's
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic [2:0] channel;
      logic [PEAKS-1:0] expected;
      channel = result_channel[g];
      expected = job_mask(head_entry[channel][2:0]);
      eligible[g] = result_seen[g]
                  && block[g] == 3'd0
                  && head_valid[channel]
                  && job_serial[g][0] == left_count[channel]
                  && expected[result_index[g]]
                  && !filled[channel][result_index[g]];
    end
  end

  // Grant one result per three cycles, so that the eligibility sees the last
  // grant's block and filled flag
  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int g = 0; g < GROUPS; g++) begin
      grant[g] = eligible_q[g] && accept_wait == 2'd0 && !taken;
      taken = taken | eligible_q[g];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      eligible_q <= '0;
      accept_wait <= '0;
      res_ready <= '0;
      accept_valid <= 1'b0;
      block <= '0;
    end else begin
      eligible_q <= eligible;
      res_ready <= grant;
      accept_valid <= |grant;
      if (|grant) begin
        accept_wait <= 2'd2;
      end else if (accept_wait != 2'd0) begin
        accept_wait <= accept_wait - 2'd1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (grant[g]) begin
          block[g] <= 3'd4;
        end else if (block[g] != 3'd0) begin
          block[g] <= block[g] - 3'd1;
        end
      end
    end
  end

  // Capture the granted result from the group's port
  assign accept_load = |grant;

  zpr_clock_gate u_accept_gate (
    .clk        (clk),
    .enable     (accept_load),
    .test_enable(scan_en),
    .gated_clk  (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    logic [RES_W-1:0] word;
    logic [2:0] group;
    word = '0;
    group = '0;
    for (int g = 0; g < GROUPS; g++) begin
      word = word | ({RES_W{grant[g]}} & res_data[g]);
      if (grant[g]) begin
        group = 3'(g);
      end
    end
    accept_word <= word;
    accept_group <= group;
  end

  assign accept_channel = accept_word[RES_CHANNEL_LSB +: 3];
  assign accept_index = accept_word[RES_INDEX_LSB +: 2];
  assign accept_bank = accept_channel;
  assign accept_latency_up = accept_word[RES_LAT_UP_LSB +: LAT_W];
  assign accept_latency_down = accept_word[RES_LAT_DN_LSB +: LAT_W];

  // Mark stored results, and clear a channel when its pixel leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      filled <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (finish_q && engine_channel == 3'(c)) begin
          filled[c] <= '0;
        end else if (accept_valid && accept_channel == 3'(c)) begin
          filled[c][accept_index] <= 1'b1;
        end
      end
    end
  end

  // Gate the engine while idle
  assign gate_open = accept_valid | busy | (|full_q) | record_valid | !rst_n | !gate_en;

  zpr_clock_gate u_gate (
    .clk        (clk),
    .enable     (gate_open),
    .test_enable(scan_en),
    .gated_clk  (gated_clk)
  );

  // gate each store entry on its own write
  for (genvar c = 0; c < CHANNELS; c++) begin : gen_store
    for (genvar i = 0; i < PEAKS; i++) begin : gen_entry
      logic store_load;
      logic store_clk;

      assign store_load = accept_valid && accept_channel == 3'(c) && accept_index == 2'(i);

      zpr_clock_gate u_gate (
        .clk        (clk),
        .enable     (store_load),
        .test_enable(scan_en),
        .gated_clk  (store_clk)
      );

      always_ff @(posedge store_clk) begin
        up_store[c][i] <= {
          accept_word[RES_UP_VALID],
          accept_word[RES_UP_MAG_LSB +: MAG_W],
          accept_word[RES_UP_POS_LSB +: POS_W]
        };
        down_store[c][i] <= {
          accept_word[RES_DN_VALID],
          accept_word[RES_DN_MAG_LSB +: MAG_W],
          accept_word[RES_DN_POS_LSB +: POS_W]
        };
      end
    end
  end

  // Register full channels, dropping the one released this cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full_q <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        full_q[c] <= full[c] && !(finish_q && engine_channel == 3'(c));
      end
    end
  end

  // Start on the lowest channel whose pixel has all its results
  always_comb begin
    start = 1'b0;
    start_channel = '0;
    for (int c = CHANNELS - 1; c >= 0; c--) begin
      if (full_q[c]) begin
        start = !busy && !finish_q;
        start_channel = 3'(c);
      end
    end
  end

  // Step through cost, search and emission
  assign finish = busy && phase == PHASE_EMIT && step == 5'd7 && emit_advance;

  // Release the channel a cycle after the last record, from a register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      finish_q <= 1'b0;
    end else begin
      finish_q <= finish;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      phase <= PHASE_COST;
      step <= '0;
    end else if (start) begin
      busy <= 1'b1;
      phase <= PHASE_LOAD;
      step <= '0;
    end else if (busy) begin
      if (phase == PHASE_LOAD) begin
        phase <= PHASE_COST;
      end else if (phase == PHASE_COST && step == COST_LAST_STEP) begin
        phase <= PHASE_SEARCH;
        step <= '0;
      end else if (phase == PHASE_SEARCH && step == SEARCH_LAST_STEP) begin
        phase <= PHASE_EMIT;
        step <= '0;
      end else if (finish) begin
        busy <= 1'b0;
      end else if (phase != PHASE_EMIT || emit_advance) begin
        step <= step + 5'd1;
      end
    end
  end

  // Latch the channel, then which of its peaks exist
  always_ff @(posedge gated_clk) begin
    if (start) begin
      engine_channel <= start_channel;
      engine_pixel <= head_entry[start_channel][3 +: PIXEL_W];
    end
    if (busy && phase == PHASE_LOAD) begin
      for (int i = 0; i < PEAKS; i++) begin
        up_exists[i] <= filled[engine_channel][i] && up_store[engine_channel][i][PEAK_W-1];
        down_exists[i] <= filled[engine_channel][i] && down_store[engine_channel][i][PEAK_W-1];
      end
    end
  end

  // Read one up and one down peak of the engine's channel
  always_comb begin
    if (phase == PHASE_EMIT) begin
      read_up = emit_up_index;
      read_down = emit_down_index;
    end else begin
      read_up = step[3:2];
      read_down = step[1:0];
    end
  end

  always_ff @(posedge gated_clk) begin
    operand_up <= up_store[engine_channel][read_up];
    operand_down <= down_store[engine_channel][read_down];
  end

  // Form each cost term in three stages
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      cost_valid1 <= 1'b0;
      cost_valid2 <= 1'b0;
      cost_valid3 <= 1'b0;
    end else begin
      cost_valid1 <= busy && phase == PHASE_COST && !step[4];
      cost_valid2 <= cost_valid1;
      cost_valid3 <= cost_valid2;
    end
  end

  always_ff @(posedge gated_clk) begin
    cost_cell1 <= step[3:0];
    cost_exists1 <= {up_exists[step[3:2]], down_exists[step[1:0]]};
    cost_cell2 <= cost_cell1;
    cost_exists2 <= cost_exists1;
    pos_difference <= signed'({operand_up[POS_W-1], operand_up[POS_W-1:0]})
                    - signed'({operand_down[POS_W-1], operand_down[POS_W-1:0]});
    mag_difference <= signed'({1'b0, operand_up[POS_W +: MAG_W]})
                    - signed'({1'b0, operand_down[POS_W +: MAG_W]});
    cost_cell3 <= cost_cell2;
    cost_exists3 <= cost_exists2;
    pos_distance <= POS_W'(pos_difference[POS_W] ? -pos_difference : pos_difference);
    mag_distance <= MAG_W'(mag_difference[MAG_W] ? -mag_difference : mag_difference) >> cost_shift;
    if (cost_valid3) begin
      if (cost_exists3 == 2'b11) begin
        term[cost_cell3] <= TERM_W'(pos_distance) + TERM_W'(mag_distance);
      end else if (cost_exists3 == 2'b00) begin
        term[cost_cell3] <= '0;
      end else begin
        term[cost_cell3] <= TERM_W'(MISS_COST);
      end
    end
  end

  // Total one assignment per cycle, keeping the first lowest
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      search_valid1 <= 1'b0;
      search_valid2 <= 1'b0;
      search_valid3 <= 1'b0;
    end else begin
      search_valid1 <= busy && phase == PHASE_SEARCH && step < 5'(PERMUTATIONS);
      search_valid2 <= search_valid1;
      search_valid3 <= search_valid2;
    end
  end

  always_ff @(posedge gated_clk) begin
    logic [7:0] candidate;
    candidate = permutation(step);
    search_index1 <= step;
    for (int i = 0; i < PEAKS; i++) begin
      search_term[i] <= term[4 * i + int'(candidate[2 * i +: 2])];
    end
    search_index2 <= search_index1;
    sum_low <= (TERM_W + 1)'(search_term[0]) + (TERM_W + 1)'(search_term[1]);
    sum_high <= (TERM_W + 1)'(search_term[2]) + (TERM_W + 1)'(search_term[3]);
    search_index3 <= search_index2;
    total <= COST_W'(sum_low) + COST_W'(sum_high);
    if (search_valid3 && (search_index3 == 5'd0 || total < best_total)) begin
      best_total <= total;
      best_index <= search_index3;
    end
  end

  // Register the chosen assignment and the down peaks that it pairs
  always_ff @(posedge gated_clk) begin
    logic [7:0] chosen;
    chosen = permutation(best_index);
    sigma <= chosen;
    for (int j = 0; j < PEAKS; j++) begin
      logic paired;
      paired = 1'b0;
      for (int i = 0; i < PEAKS; i++) begin
        paired = paired | (up_exists[i] && chosen[2 * i +: 2] == 2'(j));
      end
      paired_down[j] <= paired;
    end
  end

  // Walk the up positions, then the unpaired down peaks
  always_comb begin
    if (!step[2]) begin
      emit_up_index = step[1:0];
      emit_down_index = sigma[2 * step[1:0] +: 2];
      emit_has = up_exists[step[1:0]];
      emit_kind = down_exists[emit_down_index] ? KIND_PAIR : KIND_UP;
    end else begin
      emit_up_index = 2'd0;
      emit_down_index = step[1:0];
      emit_has = down_exists[step[1:0]] && !paired_down[step[1:0]];
      emit_kind = KIND_DOWN;
    end
  end

  // Issue a record only when no record is on its way and the skid register is
  // free, so the port needs no look at pts_ready beyond its own registers
  assign emit_advance = !emit_has || (!record_valid && !point_valid && !skid_valid);

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= busy && phase == PHASE_EMIT && emit_has && emit_advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    record_kind <= emit_kind;
    record_up_index <= emit_up_index;
    record_down_index <= emit_down_index;
    record_channel <= engine_channel;
    record_pixel <= engine_pixel;
  end

  // Format the point record
  assign pos_up = signed'({operand_up[POS_W-1], operand_up[POS_W-1:0]});
  assign pos_down = signed'({operand_down[POS_W-1], operand_down[POS_W-1:0]});
  assign mag_up = operand_up[POS_W +: MAG_W];
  assign mag_down = operand_down[POS_W +: MAG_W];
  assign range_sum = pos_up + pos_down;
  assign doppler_difference = pos_down - pos_up;

  always_comb begin
    case (record_kind)
      KIND_PAIR: begin
        mag_peak = mag_up > mag_down ? mag_up : mag_down;
        range = range_sum[POS_W:1];
        doppler = doppler_difference[DOPPLER_W:1];
      end
      KIND_UP: begin
        mag_peak = mag_up;
        range = pos_up[POS_W-1:0];
        doppler = '0;
      end
      default: begin
        mag_peak = mag_down;
        range = pos_down[POS_W-1:0];
        doppler = '0;
      end
    endcase
  end

  assign record[PTS_MAG_LSB +: PTS_MAG_W] = mag_peak[MAG_W-1:MAG_W-PTS_MAG_W];
  assign record[PTS_DOPPLER_LSB +: DOPPLER_W] = doppler;
  assign record[PTS_RANGE_LSB +: POS_W] = range;
  assign record[PTS_DN_INDEX_LSB +: 2] = record_kind == KIND_UP ? 2'd0 : record_down_index;
  assign record[PTS_UP_INDEX_LSB +: 2] = record_up_index;
  assign record[PTS_KIND_LSB +: 2] = record_kind;
  assign record[PTS_PIXEL_LSB +: PIXEL_W] = record_pixel;
  assign record[PTS_CHANNEL_LSB +: 3] = record_channel;

  // Drop the bits that the shifts and the 17-bit field leave out
  assign unused_record = ^{
    range_sum[0],
    doppler_difference[POS_W],
    doppler_difference[0],
    mag_peak[MAG_W-PTS_MAG_W-1:0]
  };

  // Register the record
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_valid <= 1'b0;
    end else begin
      point_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid) begin
      point_word <= record;
    end
  end

  // Park a record in the skid register while the port is held
  assign port_load = !pts_valid || pts_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
    end else if (port_load) begin
      skid_valid <= skid_valid && point_valid;
    end else if (point_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (point_valid) begin
      skid <= point_word;
    end
  end

  // Drive the port registers, pts_ready enabling them directly
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      pts_valid <= 1'b0;
    end else if (port_load) begin
      pts_valid <= skid_valid || point_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pts_data <= '0;
    end else if (port_load) begin
      pts_data <= skid_valid ? skid : point_word;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      point_sent <= 1'b0;
    end else begin
      point_sent <= pts_valid && pts_ready;
    end
  end

endmodule
