// Peak dispatcher

module zpr_dispatch
  import zpr_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             port_rst_n,
  input  logic                             scan_en,

  // coarse-peak port
  input  logic [31:0]                      cpk_data,
  input  logic                             cpk_valid,
  output logic                             cpk_ready,

  // pixel events from the ingest
  input  logic [CHANNELS-1:0]              claim_valid,
  input  logic [CHANNELS-1:0]              claim_buffer,
  input  logic [CHANNELS-1:0][PIXEL_W-1:0] claim_pixel,
  input  logic [CHANNELS-1:0]              abort_valid,
  input  logic [CHANNELS-1:0]              abort_buffer,
  input  logic [CHANNELS-1:0]              complete_valid,
  input  logic [CHANNELS-1:0]              complete_buffer,
  output logic [CHANNELS-1:0][1:0]         buffer_owned,

  // jobs to the groups
  input  logic                             ctrl_enable,
  input  logic [GROUPS-1:0]                job_ready,
  output logic [GROUPS-1:0]                job_valid,
  output logic [JOB_W-1:0]                 job_data,
  input  logic [GROUPS-1:0]                last_valid,

  // pixels to the pairing unit
  output logic                             notify_valid,
  output logic [2:0]                       notify_channel,
  output logic [PIXEL_W-1:0]               notify_pixel,
  output logic [2:0]                       notify_jobs,
  input  logic                             accept_valid,
  input  logic [2:0]                       accept_group,

  // status and counters
  output logic [GROUPS-1:0]                groups_running,
  output logic                             desc_discarded,
  output logic                             peak_discarded
);

  localparam int BUFFERS = 2 * CHANNELS;
  localparam int PAIRS = BUFFERS * (BUFFERS - 1) / 2;
  localparam int PEAKS = 4;

  // Index of buffer pair i < j in the triangular age matrix
  function automatic int pair_index(input int i, input int j);
    return i * (2 * BUFFERS - i - 1) / 2 + j - i - 1;
  endfunction

  // descriptor stages
  logic [31:0]              cpk_word;
  logic                     cpk_taken;
  logic                     desc_valid;
  logic [BIN_W-1:0]         desc_bin;
  logic                     desc_chirp;
  logic                     desc_peak;
  logic                     desc_last;
  logic [2:0]               desc_channel;
  logic [PIXEL_W-1:0]       desc_pixel;

  // buffer state
  logic [BUFFERS-1:0]                  owned;
  logic [BUFFERS-1:0]                  closed;
  logic [BUFFERS-1:0]                  complete;
  logic [BUFFERS-1:0]                  queued;
  logic [BUFFERS-1:0]                  drained;
  logic [CHANNELS-1:0]                 first;
  logic [BUFFERS-1:0][PIXEL_W-1:0]     pixel;
  logic [BUFFERS-1:0][2:0]             up_count;
  logic [BUFFERS-1:0][2:0]             down_count;
  logic [BUFFERS-1:0][2:0]             issued;
  logic [BUFFERS-1:0][2:0]             reads_done;
  logic [BUFFERS-1:0][PEAKS-1:0][BIN_W-1:0] up_bin;
  logic [BUFFERS-1:0][PEAKS-1:0][BIN_W-1:0] down_bin;
  logic [PAIRS-1:0]                    ahead;
  logic                                bin_write;
  logic [BIN_W-1:0]                    bin_value;
  logic                                bin_chirp;
  logic [3:0]                          bin_buffer;
  logic [1:0]                          bin_slot;

  // per-buffer events
  logic [BUFFERS-1:0]       claim_hit;
  logic [BUFFERS-1:0]       abort_hit;
  logic [BUFFERS-1:0]       complete_hit;
  logic [BUFFERS-1:0]       match;
  logic [BUFFERS-1:0]       chosen;
  logic [BUFFERS-1:0]       store_up;
  logic [BUFFERS-1:0]       store_down;
  logic [BUFFERS-1:0]       close_hit;
  logic [BUFFERS-1:0][2:0]  jobs;
  logic [BUFFERS-1:0]       newly;
  logic [BUFFERS-1:0]       release_hit;
  logic [BUFFERS-1:0]       dispatch_hit;
  logic [BUFFERS-1:0]       read_hit;
  logic [BUFFERS-1:0]       head;
  logic                     desc_useful;
  logic                     desc_matched;
  logic                     desc_overflow;

  // gated clocks
  logic                     desc_clk;
  logic                     bin_clk;
  logic                     job_clk;

  // head of the ready order and its job
  logic [BUFFERS-1:0]       head_q;
  logic [3:0]               head_encoded;
  logic                     head_valid;
  logic [3:0]               head_index;
  logic [2:0]               head_issued;
  logic [2:0]               head_up_count;
  logic [2:0]               head_down_count;
  logic [2:0]               head_jobs;
  logic [2:0]               head_channel;
  logic [1:0]               head_job;
  logic [3:0]               head_free;
  logic [1:0]               head_slot;
  logic                     head_up;
  logic                     head_down;
  logic                     info_valid;
  logic [3:0]               info_buffer;
  logic [1:0]               info_index;
  logic                     info_final;
  logic [2:0]               info_jobs;
  logic [1:0]               info_slot;
  logic [JOB_W-1:0]         info_job;

  // group choice
  logic [GROUPS-1:0][2:0]   block;
  logic [GROUPS-1:0]        eligible;
  logic [2:0]               last_group;
  logic [2:0]               pick;
  logic                     found;
  logic [2:0]               pick_q;
  logic                     found_q;
  logic [1:0]               holdoff;
  logic                     go;

  // read slots and jobs in flight
  logic [CHANNELS-1:0][3:0] slot_busy;
  logic [GROUPS-1:0][1:0][5:0] track;
  logic [GROUPS-1:0][1:0]   track_count;
  logic [GROUPS-1:0]        pending_last;
  logic [GROUPS-1:0]        last_take;
  logic                     last_any;
  logic [5:0]               last_entry;
  logic [GROUPS-1:0][1:0]   running;

  // Hold ready on the port register, cleared ahead of the logic
  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      cpk_ready <= 1'b0;
    end else begin
      cpk_ready <= 1'b1;
    end
  end

  // Capture descriptors, then split their fields
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpk_taken <= 1'b0;
      desc_valid <= 1'b0;
    end else begin
      cpk_taken <= cpk_valid && cpk_ready;
      desc_valid <= cpk_taken;
    end
  end

  always_ff @(posedge clk) begin
    cpk_word <= cpk_data;
  end

  // gate the descriptor fields
  zpr_clock_gate u_desc_gate (
    .clk        (clk),
    .enable     (cpk_taken),
    .test_enable(scan_en),
    .gated_clk  (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_bin <= cpk_word[CPK_BIN_LSB +: BIN_W];
    desc_chirp <= cpk_word[CPK_CHIRP];
    desc_peak <= cpk_word[CPK_PEAK];
    desc_last <= cpk_word[CPK_LAST];
    desc_channel <= cpk_word[CPK_CHANNEL_LSB +: 3];
    desc_pixel <= cpk_word[CPK_PIXEL_LSB +: PIXEL_W];
  end

  // Decode ingest events per buffer
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      claim_hit[b] = claim_valid[b / 2] && claim_buffer[b / 2] == 1'(b % 2);
      abort_hit[b] = abort_valid[b / 2] && abort_buffer[b / 2] == 1'(b % 2);
      complete_hit[b] = complete_valid[b / 2] && complete_buffer[b / 2] == 1'(b % 2);
    end
  end

  // Match a descriptor to an open pixel, the older buffer first
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      match[b] = owned[b]
               && !closed[b]
               && desc_channel == 3'(b / 2)
               && desc_pixel == pixel[b];
    end
    for (int c = 0; c < CHANNELS; c++) begin
      chosen[2 * c] = match[2 * c] && (!match[2 * c + 1] || !first[c]);
      chosen[2 * c + 1] = match[2 * c + 1] && (!match[2 * c] || first[c]);
    end
  end

  assign desc_useful = desc_peak || desc_last;
  assign desc_matched = |chosen;

  always_comb begin
    desc_overflow = 1'b0;
    for (int b = 0; b < BUFFERS; b++) begin
      logic accepted;
      accepted = desc_valid && desc_useful && chosen[b];
      store_up[b] = accepted && desc_peak && !desc_chirp && up_count[b] != 3'(PEAKS);
      store_down[b] = accepted && desc_peak && desc_chirp && down_count[b] != 3'(PEAKS);
      close_hit[b] = accepted && desc_last;
      if (accepted && desc_peak && !store_up[b] && !store_down[b]) begin
        desc_overflow = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_discarded <= 1'b0;
      peak_discarded <= 1'b0;
    end else begin
      desc_discarded <= desc_valid && !(desc_useful && desc_matched);
      peak_discarded <= desc_overflow;
    end
  end

  // Find pixels that become ready, and buffers to release
  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      logic [2:0] larger;
      larger = up_count[b] > down_count[b] ? up_count[b] : down_count[b];
      jobs[b] = larger;
      newly[b] = owned[b] && closed[b] && complete[b] && !queued[b] && !drained[b] && larger != 3'd0;
      release_hit[b] = owned[b]
                     && closed[b]
                     && complete[b]
                     && (larger == 3'd0 || (drained[b] && reads_done[b] == larger));
    end
  end

  // Update buffer flags, a claim taking over an aborted buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owned <= '0;
      closed <= '0;
      complete <= '0;
      queued <= '0;
      drained <= '0;
    end else begin
      for (int b = 0; b < BUFFERS; b++) begin
        if (claim_hit[b]) begin
          owned[b] <= 1'b1;
          closed[b] <= 1'b0;
          complete[b] <= 1'b0;
          queued[b] <= 1'b0;
          drained[b] <= 1'b0;
        end else if (abort_hit[b] || release_hit[b]) begin
          owned[b] <= 1'b0;
          queued[b] <= 1'b0;
          drained[b] <= 1'b0;
        end else begin
          if (close_hit[b]) begin
            closed[b] <= 1'b1;
          end
          if (complete_hit[b]) begin
            complete[b] <= 1'b1;
          end
          if (newly[b]) begin
            queued[b] <= 1'b1;
          end
          if (dispatch_hit[b] && info_final) begin
            queued[b] <= 1'b0;
            drained[b] <= 1'b1;
          end
        end
      end
    end
  end

  // Remember which buffer of a channel was claimed first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first <= '0;
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        if (claim_valid[c]) begin
          logic other;
          logic other_kept;
          other = !claim_buffer[c];
          other_kept = owned[2 * c + int'(other)] && !(abort_valid[c] && abort_buffer[c] == other);
          first[c] <= other_kept ? other : claim_buffer[c];
        end
      end
    end
  end

  assign buffer_owned = owned;

  // gate each buffer's pixel number
  for (genvar b = 0; b < BUFFERS; b++) begin : gen_pixel
    logic pixel_clk;

    zpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (claim_hit[b]),
      .test_enable(scan_en),
      .gated_clk  (pixel_clk)
    );

    always_ff @(posedge pixel_clk) begin
      pixel[b] <= claim_pixel[b / 2];
    end
  end

  // Count peaks, jobs and reads
  always_ff @(posedge clk) begin
    for (int b = 0; b < BUFFERS; b++) begin
      if (claim_hit[b]) begin
        up_count[b] <= '0;
        down_count[b] <= '0;
        issued[b] <= '0;
        reads_done[b] <= '0;
      end else begin
        if (store_up[b]) begin
          up_count[b] <= up_count[b] + 3'd1;
        end
        if (store_down[b]) begin
          down_count[b] <= down_count[b] + 3'd1;
        end
        if (dispatch_hit[b]) begin
          issued[b] <= issued[b] + 3'd1;
        end
        if (read_hit[b]) begin
          reads_done[b] <= reads_done[b] + 3'd1;
        end
      end
    end
  end

  // Write each stored bin a cycle later, long before a job reads it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bin_write <= 1'b0;
    end else begin
      bin_write <= |(store_up | store_down);
    end
  end

  // gate the bin staging
  zpr_clock_gate u_bin_gate (
    .clk        (clk),
    .enable     (desc_valid),
    .test_enable(scan_en),
    .gated_clk  (bin_clk)
  );

  always_ff @(posedge bin_clk) begin
    bin_value <= desc_bin;
    bin_chirp <= desc_chirp;
    for (int b = 0; b < BUFFERS; b++) begin
      if (store_up[b] || store_down[b]) begin
        bin_buffer <= 4'(b);
        bin_slot <= desc_chirp ? down_count[b][1:0] : up_count[b][1:0];
      end
    end
  end

  // gate each bin entry on its own write
  for (genvar b = 0; b < BUFFERS; b++) begin : gen_buffer
    for (genvar s = 0; s < PEAKS; s++) begin : gen_slot
      logic entry_write;
      logic up_load;
      logic down_load;
      logic up_clk;
      logic down_clk;

      assign entry_write = bin_write && bin_buffer == 4'(b) && bin_slot == 2'(s);
      assign up_load = entry_write && !bin_chirp;
      assign down_load = entry_write && bin_chirp;

      zpr_clock_gate u_up_gate (
        .clk        (clk),
        .enable     (up_load),
        .test_enable(scan_en),
        .gated_clk  (up_clk)
      );

      zpr_clock_gate u_down_gate (
        .clk        (clk),
        .enable     (down_load),
        .test_enable(scan_en),
        .gated_clk  (down_clk)
      );

      always_ff @(posedge up_clk) begin
        up_bin[b][s] <= bin_value;
      end

      always_ff @(posedge down_clk) begin
        down_bin[b][s] <= bin_value;
      end
    end
  end

  // Order ready pixels by age, lower buffer first on a tie
  always_ff @(posedge clk) begin
    for (int i = 0; i < BUFFERS; i++) begin
      for (int j = i + 1; j < BUFFERS; j++) begin
        if (newly[j]) begin
          ahead[pair_index(i, j)] <= 1'b1;
        end else if (newly[i]) begin
          ahead[pair_index(i, j)] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    for (int i = 0; i < BUFFERS; i++) begin
      logic older;
      older = 1'b0;
      for (int j = 0; j < BUFFERS; j++) begin
        if (j < i) begin
          older = older | (queued[j] && ahead[pair_index(j, i)]);
        end else if (j > i) begin
          older = older | (queued[j] && !ahead[pair_index(i, j)]);
        end
      end
      head[i] = queued[i] && !older;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_q <= '0;
    end else begin
      head_q <= head;
    end
  end

  // Encode the head and read its counts
  always_comb begin
    head_encoded = '0;
    for (int b = 0; b < BUFFERS; b++) begin
      if (head_q[b]) begin
        head_encoded = 4'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= |head_q;
    end
  end

  always_ff @(posedge clk) begin
    head_index <= head_encoded;
    head_issued <= issued[head_encoded];
    head_up_count <= up_count[head_encoded];
    head_down_count <= down_count[head_encoded];
    head_jobs <= jobs[head_encoded];
  end

  // Build the head pixel's next job
  always_comb begin
    head_channel = head_index[3:1];
    head_job = head_issued[1:0];
    head_free = ~slot_busy[head_channel];
    head_slot = 2'd3;
    for (int s = 2; s >= 0; s--) begin
      if (head_free[s]) begin
        head_slot = 2'(s);
      end
    end
    head_up = head_issued < head_up_count;
    head_down = head_issued < head_down_count;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      info_valid <= 1'b0;
    end else begin
      info_valid <= head_valid && |head_free;
    end
  end

  always_ff @(posedge clk) begin
    info_buffer <= head_index;
    info_index <= head_job;
    info_jobs <= head_jobs;
    info_final <= head_issued + 3'd1 == head_jobs;
    info_slot <= head_slot;
    info_job[JOB_UP_BIN_LSB +: BIN_W] <= head_up ? up_bin[head_index][head_job] : '0;
    info_job[JOB_UP_VALID] <= head_up;
    info_job[JOB_DN_BIN_LSB +: BIN_W] <= head_down ? down_bin[head_index][head_job] : '0;
    info_job[JOB_DN_VALID] <= head_down;
    info_job[JOB_SLOT_LSB +: 2] <= head_slot;
    info_job[JOB_BANK_LSB +: 3] <= head_channel;
    info_job[JOB_BUFFER] <= head_index[0];
    info_job[JOB_PIXEL_LSB +: PIXEL_W] <= pixel[head_index];
    info_job[JOB_INDEX_LSB +: 2] <= head_job;
  end

  // Choose the next ready group after the last one served, one cycle ahead
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      eligible[g] = job_ready[g] && block[g] == 3'd0;
    end
    found = 1'b0;
    pick = '0;
    for (int k = 1; k <= GROUPS; k++) begin
      logic [2:0] candidate;
      candidate = last_group + 3'(k);
      if (!found && eligible[candidate]) begin
        found = 1'b1;
        pick = candidate;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found_q <= 1'b0;
    end else begin
      found_q <= found;
    end
  end

  always_ff @(posedge clk) begin
    pick_q <= pick;
  end

  assign go = ctrl_enable && info_valid && holdoff == 2'd0 && found_q;

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      dispatch_hit[b] = go && info_buffer == 4'(b);
    end
  end

  // Send the job as a one-cycle pulse, then wait for the head to settle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_valid <= '0;
      last_group <= 3'(GROUPS - 1);
      holdoff <= '0;
      block <= '0;
    end else begin
      job_valid <= '0;
      if (holdoff != 2'd0) begin
        holdoff <= holdoff - 2'd1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (block[g] != 3'd0) begin
          block[g] <= block[g] - 3'd1;
        end
      end
      if (go) begin
        job_valid[pick_q] <= 1'b1;
        last_group <= pick_q;
        holdoff <= 2'd3;
        block[pick_q] <= 3'd4;
      end
    end
  end

  // gate the job word and the pixel notice
  zpr_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (go),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  always_ff @(posedge job_clk) begin
    job_data <= info_job;
  end

  // Tell the pairing unit each pixel at its first job
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      notify_valid <= 1'b0;
    end else begin
      notify_valid <= go && info_index == 2'd0;
    end
  end

  always_ff @(posedge job_clk) begin
    notify_channel <= info_buffer[3:1];
    notify_pixel <= info_job[JOB_PIXEL_LSB +: PIXEL_W];
    notify_jobs <= info_jobs;
  end

  // Take one group's last read per cycle
  always_comb begin
    last_take = '0;
    last_any = 1'b0;
    last_entry = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (pending_last[g] && !last_any) begin
        last_take[g] = 1'b1;
        last_any = 1'b1;
        last_entry = track[g][0];
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BUFFERS; b++) begin
      read_hit[b] = last_any && last_entry[5:2] == 4'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_last <= '0;
    end else begin
      pending_last <= (pending_last & ~last_take) | last_valid;
    end
  end

  // Track each group's jobs until their last read, in dispatch order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      track_count <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic push;
        logic pop;
        logic [5:0] entry;
        push = go && pick_q == 3'(g);
        pop = last_take[g];
        entry = {info_buffer, info_slot};
        if (push && pop) begin
          if (track_count[g] == 2'd2) begin
            track[g][0] <= track[g][1];
            track[g][1] <= entry;
          end else begin
            track[g][0] <= entry;
          end
        end else if (push) begin
          if (track_count[g] == 2'd0) begin
            track[g][0] <= entry;
          end else begin
            track[g][1] <= entry;
          end
          track_count[g] <= track_count[g] + 2'd1;
        end else if (pop) begin
          track[g][0] <= track[g][1];
          track_count[g] <= track_count[g] - 2'd1;
        end
      end
    end
  end

  // Reserve a slot pair from dispatch until the job's last read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_busy <= '0;
    end else begin
      if (last_any) begin
        slot_busy[last_entry[5:3]][last_entry[1:0]] <= 1'b0;
      end
      if (go) begin
        slot_busy[info_buffer[3:1]][info_slot] <= 1'b1;
      end
    end
  end

  // Count jobs held by each group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        logic add;
        logic remove;
        add = go && pick_q == 3'(g);
        remove = accept_valid && accept_group == 3'(g);
        if (add && !remove) begin
          running[g] <= running[g] + 2'd1;
        end else if (remove && !add) begin
          running[g] <= running[g] - 2'd1;
        end
      end
    end
  end

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      groups_running[g] = running[g] != 2'd0;
    end
  end

endmodule
