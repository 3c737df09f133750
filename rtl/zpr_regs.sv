// Control and status registers

module zpr_regs
  import zpr_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // access from the APB side
  input  logic                   request,
  input  logic [9:0]             request_word,
  input  logic                   request_write,
  input  logic [7:0]             request_wdata,
  output logic                   acknowledge,
  output logic [31:0]            response_rdata,
  output logic                   response_error,

  // configuration
  output logic                   ctrl_enable,
  output logic                   ctrl_gate_en,
  output logic [3:0]             cfg_state_shift,
  output logic [3:0]             cfg_cost_shift,

  // status
  input  logic [GROUPS-1:0]      groups_running,
  input  logic [CHANNELS-1:0]    channels_held,
  input  logic                   pts_waiting,

  // counted events
  input  logic [CHANNELS-1:0]    pixel_done,
  input  logic [CHANNELS-1:0]    pixel_dropped,
  input  logic                   desc_discarded,
  input  logic                   peak_discarded,
  input  logic                   point_sent,
  input  logic                   bank_conflict,
  input  logic                   accept_valid,
  input  logic [2:0]             accept_group,
  input  logic [2:0]             accept_bank,
  input  logic [LAT_W-1:0]       accept_latency_up,
  input  logic [LAT_W-1:0]       accept_latency_down
);

  localparam int COUNTERS = 7;
  localparam int DONE = 0;
  localparam int DROPPED = 1;
  localparam int DESC = 2;
  localparam int PEAK = 3;
  localparam int POINTS = 4;
  localparam int JOBS = 5;
  localparam int CONFLICTS = 6;

  logic                         request_sync;
  logic [3:0]                   done_step;
  logic [3:0]                   dropped_step;
  logic [COUNTERS-1:0][3:0]     step_in;
  logic [COUNTERS-1:0][31:0]    counter;
  logic [COUNTERS-1:0]          counter_clear;
  logic [GROUPS-1:0][LAT_W-1:0] latency_up;
  logic [GROUPS-1:0][LAT_W-1:0] latency_down;
  logic [GROUPS-1:0][2:0]       latency_bank;
  logic [GROUPS-1:0]            latency_seen;
  logic [GROUPS-1:0][15:0]      latency_count;
  logic [GROUPS-1:0]            latency_hit;
  logic [LAT_W-1:0]             latency_up_in;
  logic [LAT_W-1:0]             latency_down_in;
  logic [2:0]                   latency_bank_in;
  logic [COUNTERS-1:0][15:0]    counter_low;
  logic [COUNTERS-1:0][15:0]    counter_high;
  logic [COUNTERS-1:0]          carry;
  logic                         access;
  logic [9:0]                   word;
  logic                         known;
  logic                         writable;
  logic [31:0]                  read_value;
  logic [31:0]                  status;
  logic                         busy;
  logic                         refused;
  logic                         latency_in_clk;

  // Synchronize the request
  zpr_sync u_request_sync (
    .clk     (clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // Hold the access while a carry moves up, so both halves agree
  assign access = request_sync && !acknowledge && !(|carry);

  // Decode the address
  assign word = request_word;
  assign status = {15'd0, pts_waiting, channels_held, groups_running};
  assign busy = |status[15:0];

  // Refuse a change of CFG or of gate_en while any job runs
  assign refused = request_write
                && busy
                && (word == REG_CFG[11:2]
                    || (word == REG_CTRL[11:2] && request_wdata[1] != ctrl_gate_en));

  always_comb begin
    known = 1'b1;
    writable = 1'b1;
    read_value = '0;
    counter_clear = '0;
    case (word)
      REG_ID[11:2]: begin
        read_value = ID_VALUE;
        writable = 1'b0;
      end
      REG_CTRL[11:2]: begin
        read_value = {30'd0, ctrl_gate_en, ctrl_enable};
      end
      REG_CFG[11:2]: begin
        read_value = {24'd0, cfg_cost_shift, cfg_state_shift};
      end
      REG_STATUS[11:2]: begin
        read_value = status;
        writable = 1'b0;
      end
      REG_PIXELS_DONE[11:2]: begin
        read_value = counter[DONE];
        counter_clear[DONE] = 1'b1;
      end
      REG_PIXELS_DROPPED[11:2]: begin
        read_value = counter[DROPPED];
        counter_clear[DROPPED] = 1'b1;
      end
      REG_DESC_DISCARDED[11:2]: begin
        read_value = counter[DESC];
        counter_clear[DESC] = 1'b1;
      end
      REG_PEAKS_DISCARDED[11:2]: begin
        read_value = counter[PEAK];
        counter_clear[PEAK] = 1'b1;
      end
      REG_POINTS_SENT[11:2]: begin
        read_value = counter[POINTS];
        counter_clear[POINTS] = 1'b1;
      end
      REG_JOBS_DONE[11:2]: begin
        read_value = counter[JOBS];
        counter_clear[JOBS] = 1'b1;
      end
      REG_BANK_CONFLICTS[11:2]: begin
        read_value = counter[CONFLICTS];
        counter_clear[CONFLICTS] = 1'b1;
      end
      default: begin
        writable = 1'b0;
        if (word[9:3] == REG_LATENCY_BASE[11:5]) begin
          read_value = {
            latency_count[word[2:0]],
            4'd0,
            latency_seen[word[2:0]],
            latency_bank[word[2:0]],
            latency_down[word[2:0]],
            latency_up[word[2:0]]
          };
        end else begin
          known = 1'b0;
        end
      end
    endcase
  end

  // Answer the access and hold the answer until the request falls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // Keep the answer through a core reset, because the APB side can still see
  // the acknowledge for two pclk edges after the reset has cleared it. Take no
  // new answer in reset, where the request is still seen but the registers
  // already hold their reset values. A refused write keeps its read data,
  // because the APB side returns zero with every error.
  always_ff @(posedge clk) begin
    if (access && rst_n) begin
      response_error <= !known || (request_write && !writable) || refused;
      response_rdata <= known && !(request_write && !writable) ? read_value : '0;
    end
  end

  // Write the control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctrl_enable <= 1'b1;
      ctrl_gate_en <= 1'b1;
      cfg_state_shift <= STATE_SHIFT_RESET;
      cfg_cost_shift <= COST_SHIFT_RESET;
    end else if (access && request_write && !refused) begin
      if (word == REG_CTRL[11:2]) begin
        ctrl_enable <= request_wdata[0];
        ctrl_gate_en <= request_wdata[1];
      end
      if (word == REG_CFG[11:2]) begin
        cfg_state_shift <= request_wdata[3:0];
        cfg_cost_shift <= request_wdata[7:4];
      end
    end
  end

  // Register the per-channel counts before adding them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_step <= '0;
      dropped_step <= '0;
    end else begin
      logic [3:0] done_sum;
      logic [3:0] dropped_sum;
      done_sum = '0;
      dropped_sum = '0;
      for (int c = 0; c < CHANNELS; c++) begin
        done_sum = done_sum + 4'(pixel_done[c]);
        dropped_sum = dropped_sum + 4'(pixel_dropped[c]);
      end
      done_step <= done_sum;
      dropped_step <= dropped_sum;
    end
  end

  assign step_in[DONE] = done_step;
  assign step_in[DROPPED] = dropped_step;
  assign step_in[DESC] = {3'd0, desc_discarded};
  assign step_in[PEAK] = {3'd0, peak_discarded};
  assign step_in[POINTS] = {3'd0, point_sent};
  assign step_in[JOBS] = {3'd0, accept_valid};
  assign step_in[CONFLICTS] = {3'd0, bank_conflict};

  // Count events in two halves with a registered carry, cleared by a write
  for (genvar k = 0; k < COUNTERS; k++) begin : gen_counter
    logic counter_load;
    logic counter_clk;

    // Open the gate on every access rather than on a decoded clear, so that
    // no APB-side signal reaches its enable.
    assign counter_load = step_in[k] != 4'd0 || carry[k] || access || !rst_n;

    zpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (counter_load),
      .test_enable(scan_en),
      .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (!rst_n) begin
        counter_low[k] <= '0;
        counter_high[k] <= '0;
        carry[k] <= 1'b0;
      end else if (access && request_write && counter_clear[k]) begin
        counter_low[k] <= '0;
        counter_high[k] <= '0;
        carry[k] <= 1'b0;
      end else begin
        {carry[k], counter_low[k]} <= 17'(counter_low[k]) + 17'(step_in[k]);
        counter_high[k] <= counter_high[k] + 16'(carry[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < COUNTERS; k++) begin
      counter[k] = {counter_high[k], counter_low[k]};
    end
  end

  // Register each accepted result, decoded by group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_hit <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        latency_hit[g] <= accept_valid && accept_group == 3'(g);
      end
    end
  end

  // gate the accepted result's fields
  zpr_clock_gate u_latency_in_gate (
    .clk        (clk),
    .enable     (accept_valid),
    .test_enable(scan_en),
    .gated_clk  (latency_in_clk)
  );

  always_ff @(posedge latency_in_clk) begin
    latency_up_in <= accept_latency_up;
    latency_down_in <= accept_latency_down;
    latency_bank_in <= accept_bank;
  end

  // gate each group's latency record
  for (genvar g = 0; g < GROUPS; g++) begin : gen_latency
    logic latency_load;
    logic latency_clk;

    assign latency_load = latency_hit[g] || !rst_n;

    zpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (latency_load),
      .test_enable(scan_en),
      .gated_clk  (latency_clk)
    );

    always_ff @(posedge latency_clk) begin
      if (!rst_n) begin
        latency_up[g] <= '0;
        latency_down[g] <= '0;
        latency_bank[g] <= '0;
        latency_seen[g] <= 1'b0;
        latency_count[g] <= '0;
      end else begin
        latency_up[g] <= latency_up_in;
        latency_down[g] <= latency_down_in;
        latency_bank[g] <= latency_bank_in;
        latency_seen[g] <= 1'b1;
        latency_count[g] <= latency_count[g] + 16'd1;
      end
    end
  end

endmodule
