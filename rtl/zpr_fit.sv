// Peak fit unit

module zpr_fit
  import zpr_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            gate_en,
  input  logic                            scan_en,
  input  logic [3:0]                      state_shift,

  // end of a pass in the lanes
  input  logic                            pass_end,
  input  logic                            pass_end_pass,
  input  logic [LANES-1:0][STATE_W-1:0]   lane_up_state1,
  input  logic [LANES-1:0][STATE_W-1:0]   lane_up_state2,
  input  logic [LANES-1:0][STATE_W-1:0]   lane_down_state1,
  input  logic [LANES-1:0][STATE_W-1:0]   lane_down_state2,
  input  logic [LANES-1:0][COEF_W-1:0]    lane_up_coef,
  input  logic [LANES-1:0][COEF_W-1:0]    lane_down_coef,

  // running job
  input  logic [JOB_W-1:0]                run_job,
  input  logic [LAT_W-1:0]                latency_up,
  input  logic [LAT_W-1:0]                latency_down,

  // result port
  input  logic                            res_ready,
  output logic                            res_valid,
  output logic [RES_W-1:0]                res_data,
  output logic                            result_valid_next
);

  localparam int ENTRIES = 2 * LANES;
  localparam int ENTRY_W = $clog2(ENTRIES);
  localparam int BIN_INDEX_W = $clog2(2 * LANES);
  localparam int ACCUMULATOR_W = POWER_W + 2;
  localparam int SCALED_W = REDUCED_W + 2;
  localparam int COUNT_W = $clog2(REDUCED_W);
  localparam int SLOPE_W = POWER_W + 1;
  localparam int REMAINDER_W = POWER_W + 4;
  localparam int SHIFTED_W = POWER_W + 5;
  localparam int DIFFERENCE_W = SHIFTED_W + 1;
  localparam int QUOTIENT_W = 5;
  localparam int EXPONENT_W = 6;
  localparam int FRACTION_W = 10;
  localparam int FRACTION = 16;

  typedef enum logic [3:0] {
    FIT_IDLE,
    FIT_LOAD,
    FIT_MULTIPLY,
    FIT_TRACK,
    FIT_SPREAD,
    FIT_CURVE,
    FIT_SLOPE,
    FIT_SETUP,
    FIT_DIVIDE,
    FIT_POSITION,
    FIT_NORMALIZE,
    FIT_RESULT
  } fit_state_t;

  fit_state_t                       state;
  logic                             unit_clk;
  logic                             snapshot_clk;
  logic                             job_clk;
  logic                             track_clk;
  logic                             finish_clk;
  logic                             result_clk;
  logic                             finishing;
  logic                             res_ready_port;

  // snapshot
  logic [STATE_W-1:0]               snapshot_state1 [ENTRIES];
  logic [STATE_W-1:0]               snapshot_state2 [ENTRIES];
  logic [COEF_W-1:0]                snapshot_coef [ENTRIES];
  logic                             snapshot_full;
  logic                             snapshot_pass;
  logic [ENTRY_W-1:0]               entry;
  logic [BIN_INDEX_W-1:0]           head_bin;
  logic                             head_chirp;
  logic                             head_unused;
  logic                             last_entry;
  logic                             advance;

  // job of the tracked bins
  logic [BIN_W-1:0]                 job_up_bin;
  logic [BIN_W-1:0]                 job_down_bin;
  logic                             job_up_valid;
  logic                             job_down_valid;
  logic [1:0]                       job_index;
  logic [PIXEL_W-1:0]               job_pixel;
  logic [2:0]                       job_bank;
  logic                             job_buffer;
  logic [LAT_W-1:0]                 job_latency_up;
  logic [LAT_W-1:0]                 job_latency_down;

  // power
  logic [1:0]                       operation;
  logic [COUNT_W-1:0]               count;
  logic signed [STATE_W-1:0]        head_state;
  logic signed [STATE_W-1:0]        head_shifted;
  logic signed [REDUCED_W-1:0]      reduced;
  logic signed [ACCUMULATOR_W-1:0]  multiplicand;
  logic signed [REDUCED_W-1:0]      multiplier;
  logic signed [ACCUMULATOR_W-1:0]  accumulator;
  logic signed [SCALED_W-1:0]       scaled;
  logic signed [SCALED_W-1:0]       scaled_hold;
  logic                             negate;
  logic signed [ACCUMULATOR_W-1:0]  partial;
  logic [POWER_W-1:0]               power;

  // peak tracking
  logic [POWER_W-1:0]               last_power [2];
  logic [POWER_W-1:0]               peak_power [2];
  logic [POWER_W-1:0]               below_power [2];
  logic [POWER_W-1:0]               above_power [2];
  logic [BIN_INDEX_W-1:0]           peak_bin [2];
  logic                             need_above [2];
  logic                             new_peak;

  // interpolation and magnitude
  logic                             final_chirp;
  logic [SLOPE_W-1:0]               slope;
  logic                             flat;
  logic                             slope_negative;
  logic [ACCUMULATOR_W-1:0]         curvature;
  logic [REMAINDER_W-1:0]           remainder;
  logic [SHIFTED_W-1:0]             divisor_shifted;
  logic signed [DIFFERENCE_W-1:0]   difference;
  logic [QUOTIENT_W-1:0]            quotient;
  logic [3:0]                       step_size;
  logic signed [4:0]                offset;
  logic [BIN_W-1:0]                 final_bin;
  logic signed [POS_W-1:0]          position;
  logic [POWER_W-1:0]               normal;
  logic [EXPONENT_W-1:0]            normal_shift;
  logic [POS_W-1:0]                 final_position [2];
  logic [MAG_W-1:0]                 final_magnitude [2];
  logic                             load_result;

  // result acknowledge port register, without reset gate
  always_ff @(posedge clk) begin
    res_ready_port <= res_ready;
  end

  // gate the clock while no pass and no result is pending
  zpr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!reset_n || !gate_en || pass_end || snapshot_full || (state != FIT_IDLE) || res_ready_port),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // snapshot head
  assign head_bin = snapshot_pass ? BIN_INDEX_W'(LANES) + BIN_INDEX_W'(entry >> 1) : BIN_INDEX_W'(entry >> 1);
  assign head_chirp = entry[0];
  assign head_unused = (32'(head_bin) >= BINS);
  assign last_entry = (entry == ENTRY_W'(ENTRIES - 1));
  assign advance = ((state == FIT_LOAD) && head_unused) || (state == FIT_TRACK);

  // gate the snapshot registers
  zpr_clock_gate u_snapshot_gate (
    .clk        (clk),
    .enable     (pass_end || advance),
    .test_enable(scan_en),
    .gated_clk  (snapshot_clk)
  );

  // Capture the final states of every lane in the cycle after the last down
  // sample leaves the adders, then read them out one entry at a time
  always_ff @(posedge snapshot_clk) begin
    if (pass_end) begin
      for (int lane = 0; lane < LANES; lane++) begin
        snapshot_state1[2 * lane] <= lane_up_state1[lane];
        snapshot_state2[2 * lane] <= lane_up_state2[lane];
        snapshot_coef[2 * lane] <= lane_up_coef[lane];
        snapshot_state1[2 * lane + 1] <= lane_down_state1[lane];
        snapshot_state2[2 * lane + 1] <= lane_down_state2[lane];
        snapshot_coef[2 * lane + 1] <= lane_down_coef[lane];
      end
    end else begin
      for (int index = 0; index < ENTRIES - 1; index++) begin
        snapshot_state1[index] <= snapshot_state1[index + 1];
        snapshot_state2[index] <= snapshot_state2[index + 1];
        snapshot_coef[index] <= snapshot_coef[index + 1];
      end
    end
  end

  // Simulation only: the checks below start after a reset of at least eight
  // edges, which a random start state of the reset chain cannot mimic, since
  // before it this unit and the units that feed it hold arbitrary state.
`ifndef SYNTHESIS
  logic checks_on;
  logic [3:0] reset_edges;

  initial begin
    checks_on = 1'b0;
    reset_edges = '0;
  end

  always @(posedge unit_clk) begin
    if (reset_n !== 1'b0) begin
      reset_edges <= '0;
    end else if (reset_edges != 4'd8) begin
      reset_edges <= reset_edges + 4'd1;
    end
    if (reset_edges == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  // The group starts a job only with the result port free, so the previous
  // job's result has left before this snapshot arrives
  a_snapshot_free : assert property (@(posedge unit_clk) disable iff (reset_n !== 1'b1 || !checks_on) pass_end |-> !snapshot_full);
  a_final_done : assert property (@(posedge unit_clk) disable iff (reset_n !== 1'b1 || !checks_on)
                                  (pass_end && !pass_end_pass) |-> (state == FIT_IDLE));
`endif

  // gate the job fields
  zpr_clock_gate u_job_gate (
    .clk        (clk),
    .enable     (pass_end && !pass_end_pass),
    .test_enable(scan_en),
    .gated_clk  (job_clk)
  );

  // job fields, taken at the end of its first pass
  always_ff @(posedge job_clk) begin
    job_up_bin <= run_job[JOB_UP_VALID] ? run_job[JOB_UP_BIN_LSB +: BIN_W] : '0;
    job_down_bin <= run_job[JOB_DN_VALID] ? run_job[JOB_DN_BIN_LSB +: BIN_W] : '0;
    job_up_valid <= run_job[JOB_UP_VALID];
    job_down_valid <= run_job[JOB_DN_VALID];
    job_index <= run_job[JOB_INDEX_LSB +: 2];
    job_pixel <= run_job[JOB_PIXEL_LSB +: PIXEL_W];
    job_bank <= run_job[JOB_BANK_LSB +: 3];
    job_buffer <= run_job[JOB_BUFFER];
    job_latency_up <= latency_up;
    job_latency_down <= latency_down;
  end

  // reduce a final state to 24 bits
  assign head_state = (operation[1] == 1'b0) ? $signed(snapshot_state1[0]) : $signed(snapshot_state2[0]);
  assign head_shifted = head_state >>> state_shift;

  always_comb begin
    if (head_shifted > STATE_W'((1 << (REDUCED_W - 1)) - 1)) begin
      reduced = REDUCED_W'((1 << (REDUCED_W - 1)) - 1);
    end else if (head_shifted < -STATE_W'(1 << (REDUCED_W - 1))) begin
      reduced = REDUCED_W'(-(1 << (REDUCED_W - 1)));
    end else begin
      reduced = REDUCED_W'(head_shifted);
    end
  end

  // Form P = a*a + e*e - ((c*a) >>> 16)*e on one shift-and-add multiplier,
  // whose last step subtracts because the multiplier is signed
  assign scaled = accumulator[FRACTION +: SCALED_W];
  assign negate = (count == '0) ^ (operation == 2'd3);
  assign partial = multiplier[0] ? multiplicand : '0;

  always_comb begin
    if (accumulator < 0) begin
      power = '0;
    end else if (accumulator >= ACCUMULATOR_W'(1) <<< POWER_W) begin
      power = '1;
    end else begin
      power = accumulator[POWER_W-1:0];
    end
  end

  // track the peak of each chirp as its bins arrive in order
  assign new_peak = (head_bin == '0) || (power > peak_power[head_chirp]);

  // gate the peak tracking registers
  zpr_clock_gate u_track_gate (
    .clk        (clk),
    .enable     (state == FIT_TRACK),
    .test_enable(scan_en),
    .gated_clk  (track_clk)
  );

  always_ff @(posedge track_clk) begin
    last_power[head_chirp] <= power;
    if (new_peak) begin
      peak_power[head_chirp] <= power;
      peak_bin[head_chirp] <= head_bin;
      below_power[head_chirp] <= last_power[head_chirp];
      need_above[head_chirp] <= 1'b1;
    end else if (need_above[head_chirp]) begin
      above_power[head_chirp] <= power;
      need_above[head_chirp] <= 1'b0;
    end
  end

  // restoring division step
  assign difference = DIFFERENCE_W'(remainder) - DIFFERENCE_W'(divisor_shifted);

  // offset d and position
  assign step_size = (quotient[4] || (quotient[3:0] > 4'd8)) ? 4'd8 : quotient[3:0];
  assign offset = flat ? 5'sd0 : (slope_negative ? -$signed({1'b0, step_size}) : $signed({1'b0, step_size}));
  assign final_bin = final_chirp ? job_down_bin : job_up_bin;
  assign position = POS_W'(final_bin) * POS_W'(96) + POS_W'(peak_bin[final_chirp]) * POS_W'(16)
                    - POS_W'(88) + POS_W'(offset);

  // sequence
  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      state <= FIT_IDLE;
      snapshot_full <= 1'b0;
      snapshot_pass <= 1'b0;
      entry <= '0;
      operation <= '0;
      final_chirp <= 1'b0;
    end else begin
      if (pass_end) begin
        snapshot_full <= 1'b1;
        snapshot_pass <= pass_end_pass;
      end
      case (state)
        FIT_IDLE: begin
          if (snapshot_full) begin
            state <= FIT_LOAD;
            operation <= '0;
          end
        end
        FIT_LOAD: begin
          if (!head_unused) begin
            state <= FIT_MULTIPLY;
          end
        end
        FIT_MULTIPLY: begin
          if (count == '0) begin
            operation <= operation + 2'd1;
            state <= (operation == 2'd3) ? FIT_TRACK : FIT_LOAD;
          end
        end
        FIT_SPREAD: begin
          state <= FIT_CURVE;
        end
        FIT_CURVE: begin
          state <= FIT_SLOPE;
        end
        FIT_SLOPE: begin
          state <= FIT_SETUP;
        end
        FIT_SETUP: begin
          state <= FIT_DIVIDE;
        end
        FIT_DIVIDE: begin
          if (count == '0) begin
            state <= FIT_POSITION;
          end
        end
        FIT_POSITION: begin
          state <= FIT_NORMALIZE;
        end
        FIT_NORMALIZE: begin
          if ((normal == '0) || normal[POWER_W-1]) begin
            final_chirp <= !final_chirp;
            state <= final_chirp ? FIT_RESULT : FIT_SPREAD;
          end
        end
        FIT_RESULT: begin
          if (load_result) begin
            state <= FIT_IDLE;
          end
        end
        default: begin
        end
      endcase
      if (advance) begin
        operation <= '0;
        if (last_entry) begin
          snapshot_full <= 1'b0;
          entry <= '0;
          state <= snapshot_pass ? FIT_SPREAD : FIT_IDLE;
        end else begin
          entry <= entry + ENTRY_W'(1);
          state <= FIT_LOAD;
        end
      end
    end
  end

  // multiplier registers
  always_ff @(posedge unit_clk) begin
    case (state)
      FIT_LOAD: begin
        count <= COUNT_W'(REDUCED_W - 1);
        case (operation)
          2'd0: begin
            accumulator <= '0;
            multiplicand <= ACCUMULATOR_W'(reduced);
            multiplier <= REDUCED_W'($signed(snapshot_coef[0]));
          end
          2'd1: begin
            accumulator <= '0;
            scaled_hold <= scaled;
            multiplicand <= ACCUMULATOR_W'(reduced);
            multiplier <= reduced;
          end
          2'd2: begin
            multiplicand <= ACCUMULATOR_W'(reduced);
            multiplier <= reduced;
          end
          default: begin
            multiplicand <= ACCUMULATOR_W'(scaled_hold);
            multiplier <= reduced;
          end
        endcase
      end
      FIT_MULTIPLY: begin
        accumulator <= negate ? accumulator - partial : accumulator + partial;
        multiplicand <= multiplicand <<< 1;
        multiplier <= multiplier >>> 1;
        count <= count - COUNT_W'(1);
      end
      FIT_SETUP: begin
        count <= COUNT_W'(QUOTIENT_W - 1);
      end
      FIT_DIVIDE: begin
        count <= count - COUNT_W'(1);
      end
      default: begin
      end
    endcase
  end

  // gate the interpolation registers
  assign finishing = (state inside {FIT_SPREAD, FIT_CURVE, FIT_SLOPE, FIT_SETUP, FIT_DIVIDE, FIT_POSITION, FIT_NORMALIZE});

  zpr_clock_gate u_finish_gate (
    .clk        (clk),
    .enable     (finishing),
    .test_enable(scan_en),
    .gated_clk  (finish_clk)
  );

  always_ff @(posedge finish_clk) begin
    case (state)
      // D = 2P[j] - P[j-1] - P[j+1] and N = P[j+1] - P[j-1], over two cycles
      FIT_SPREAD: begin
        curvature <= (ACCUMULATOR_W'(peak_power[final_chirp]) << 1) - ACCUMULATOR_W'(below_power[final_chirp]);
        slope <= SLOPE_W'(above_power[final_chirp]) - SLOPE_W'(below_power[final_chirp]);
      end
      FIT_CURVE: begin
        curvature <= curvature - ACCUMULATOR_W'(above_power[final_chirp]);
      end
      FIT_SLOPE: begin
        flat <= (peak_bin[final_chirp] == '0) || (32'(peak_bin[final_chirp]) == BINS - 1) || (curvature == '0);
        slope_negative <= slope[SLOPE_W-1];
        if (slope[SLOPE_W-1]) begin
          slope <= -slope;
        end
      end
      FIT_SETUP: begin
        remainder <= (REMAINDER_W'(slope) << 3) + REMAINDER_W'(curvature >> 1);
        divisor_shifted <= SHIFTED_W'(curvature) << 4;
        quotient <= '0;
      end
      FIT_DIVIDE: begin
        if (difference >= 0) begin
          remainder <= REMAINDER_W'(difference);
        end
        quotient <= {quotient[QUOTIENT_W-2:0], difference >= 0};
        divisor_shifted <= divisor_shifted >> 1;
      end
      FIT_POSITION: begin
        final_position[final_chirp] <= position;
        normal <= peak_power[final_chirp];
        normal_shift <= '0;
      end
      FIT_NORMALIZE: begin
        if (normal == '0) begin
          final_magnitude[final_chirp] <= '0;
        end else if (normal[POWER_W-1]) begin
          final_magnitude[final_chirp] <= {EXPONENT_W'(POWER_W - 1) - normal_shift, normal[POWER_W-2 -: FRACTION_W]};
        end else begin
          normal <= normal << 1;
          normal_shift <= normal_shift + EXPONENT_W'(1);
        end
      end
      default: begin
      end
    endcase
  end

  // result register, held until the pairing unit acknowledges it
  assign load_result = (state == FIT_RESULT) && (!res_valid || res_ready_port);
  assign result_valid_next = load_result || (res_valid && !res_ready_port);

  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= result_valid_next;
    end
  end

  // Gate the result data, and open the gate in reset so that its
  // synchronous clear still takes effect
  zpr_clock_gate u_result_gate (
    .clk        (clk),
    .enable     (!reset_n || load_result),
    .test_enable(scan_en),
    .gated_clk  (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!reset_n) begin
      res_data <= '0;
    end else begin
      res_data[RES_UP_POS_LSB +: POS_W] <= final_position[0];
      res_data[RES_UP_MAG_LSB +: MAG_W] <= final_magnitude[0];
      res_data[RES_UP_VALID] <= job_up_valid;
      res_data[RES_DN_POS_LSB +: POS_W] <= final_position[1];
      res_data[RES_DN_MAG_LSB +: MAG_W] <= final_magnitude[1];
      res_data[RES_DN_VALID] <= job_down_valid;
      res_data[RES_INDEX_LSB +: 2] <= job_index;
      res_data[RES_PIXEL_LSB +: PIXEL_W] <= job_pixel;
      res_data[RES_CHANNEL_LSB +: 3] <= job_bank;
      res_data[RES_BUFFER] <= job_buffer;
      res_data[RES_LAT_UP_LSB +: LAT_W] <= job_latency_up;
      res_data[RES_LAT_DN_LSB +: LAT_W] <= job_latency_down;
    end
  end

endmodule
