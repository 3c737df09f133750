// Goertzel lane

module zpr_lane
  import zpr_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset_n,
  input  logic                        gate_en,
  input  logic                        scan_en,

  // broadcast sample bus
  input  logic                        sample_valid,
  input  logic                        sample_chirp,
  input  logic                        sample_first,
  input  logic signed [SAMPLE_W-1:0]  sample,

  // broadcast coefficient bus
  input  logic                        coef_write,
  input  logic                        coef_select,
  input  logic                        coef_chirp,
  input  logic                        coef_active,
  input  logic signed [COEF_W-1:0]    coef_value,

  // states and coefficients at the end of a pass
  output logic signed [STATE_W-1:0]   up_state1,
  output logic signed [STATE_W-1:0]   up_state2,
  output logic signed [STATE_W-1:0]   down_state1,
  output logic signed [STATE_W-1:0]   down_state2,
  output logic signed [COEF_W-1:0]    up_coef,
  output logic signed [COEF_W-1:0]    down_coef
);

  localparam int FRACTION = 16;
  localparam int PRODUCT_W = FRACTION + STATE_W;
  localparam int DIGITS = COEF_W / 2;

  logic                              lane_clk;
  logic                              shadow_up_clk;
  logic                              shadow_down_clk;
  logic                              shadow_active;
  logic signed [COEF_W-1:0]          shadow_up;
  logic signed [COEF_W-1:0]          shadow_down;
  logic                              active;
  logic                              pass_start;
  logic                              active_now;
  logic                              input_valid;
  logic                              input_first;
  logic                              input_chirp;
  logic signed [SAMPLE_W-1:0]        input_sample;
  logic                              product_valid;
  logic                              product_first;
  logic                              product_chirp;
  logic signed [SAMPLE_W-1:0]        addend;
  logic [STATE_W-1:0]                product_sum;
  logic [STATE_W-1:0]                product_carry;
  logic                              product_low_carry;
  logic                              product_last_negative;
  logic [1:0]                        first_delay;
  logic signed [COEF_W-1:0]          coef_now;
  logic signed [COEF_W-1:0]          coef_next;
  logic [COEF_W:0]                   booth_bits;
  logic [2:0]                        window [DIGITS];
  logic [PRODUCT_W-1:0]              multiple [DIGITS];
  logic [DIGITS-1:0]                 negative;
  logic [PRODUCT_W-1:0]              rows [DIGITS];
  logic [PRODUCT_W-1:0]              level1 [6];
  logic [PRODUCT_W-1:0]              level2 [4];
  logic [PRODUCT_W-1:0]              level3 [3];
  logic [PRODUCT_W-1:0]              row_sum;
  logic [PRODUCT_W-1:0]              row_carry;
  logic [FRACTION:0]                 low_sum;
  logic                              clear_history;
  logic signed [STATE_W-1:0]         history;
  logic signed [STATE_W-1:0]         state1;
  logic signed [STATE_W-1:0]         state2;
  logic signed [STATE_W-1:0]         state3;
  logic signed [STATE_W-1:0]         state4;
  logic signed [STATE_W-1:0]         next_state;

  // Keep the shadows on the free-running clock, since a lane is gated through
  // a pass without a bin while the next pass's coefficients arrive
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      shadow_active <= 1'b0;
      active <= 1'b0;
    end else begin
      if (coef_write && coef_select) begin
        shadow_active <= coef_active;
      end
      if (pass_start) begin
        active <= shadow_active;
      end
    end
  end

  // gate the shadow coefficients
  zpr_clock_gate u_shadow_up_gate (
    .clk        (clk),
    .enable     (coef_write && coef_select && !coef_chirp),
    .test_enable(scan_en),
    .gated_clk  (shadow_up_clk)
  );

  zpr_clock_gate u_shadow_down_gate (
    .clk        (clk),
    .enable     (coef_write && coef_select && coef_chirp),
    .test_enable(scan_en),
    .gated_clk  (shadow_down_clk)
  );

  always_ff @(posedge shadow_up_clk) begin
    shadow_up <= coef_value;
  end

  always_ff @(posedge shadow_down_clk) begin
    shadow_down <= coef_value;
  end

  // decide at the first up sample whether this pass has a bin here
  assign pass_start = sample_valid && sample_first && !sample_chirp;
  assign active_now = pass_start ? shadow_active : active;

  // gate the recursion while no sample is in flight
  zpr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!reset_n || !gate_en || (sample_valid && active_now) || input_valid || product_valid),
    .test_enable(scan_en),
    .gated_clk  (lane_clk)
  );

  // pipeline markers
  always_ff @(posedge lane_clk) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
      input_first <= 1'b0;
      input_chirp <= 1'b0;
      product_valid <= 1'b0;
      product_first <= 1'b0;
      product_chirp <= 1'b0;
      first_delay <= '0;
    end else begin
      input_valid <= sample_valid && active_now;
      input_first <= sample_valid && sample_first;
      input_chirp <= sample_chirp;
      product_valid <= input_valid;
      product_first <= input_first;
      product_chirp <= input_chirp;
      first_delay <= {first_delay[0], product_first};
    end
  end

  // Split (c * s) >>> 16 across the two loop stages: the product stage
  // reduces the Booth rows to sum and carry, the adder stage resolves them.
  // Up and down states alternate through one chain, so the multiplier always
  // takes the newest state and the adder the one four cycles old.

  // form radix-4 Booth rows of c * s
  assign booth_bits = {coef_now, 1'b0};

  always_comb begin
    for (int k = 0; k < DIGITS; k++) begin
      window[k] = booth_bits[2 * k +: 3];
      case (window[k])
        3'b001, 3'b010, 3'b101, 3'b110: multiple[k] = PRODUCT_W'(state1);
        3'b011, 3'b100: multiple[k] = PRODUCT_W'(state1) << 1;
        default: multiple[k] = '0;
      endcase
      negative[k] = window[k][2] && (window[k] != 3'b111);
      rows[k] = (negative[k] ? ~multiple[k] : multiple[k]) << (2 * k);
    end

    // The +1 that completes a negative row rides in the empty low bits of
    // the next row; the last row's +1 falls on bit 16 and joins the adder stage
    for (int k = 1; k < DIGITS; k++) begin
      rows[k][2 * k - 2] = negative[k - 1];
    end
  end

  // reduce nine rows to two
  assign {level1[1], level1[0]} = carry_save(rows[0], rows[1], rows[2]);
  assign {level1[3], level1[2]} = carry_save(rows[3], rows[4], rows[5]);
  assign {level1[5], level1[4]} = carry_save(rows[6], rows[7], rows[8]);
  assign {level2[1], level2[0]} = carry_save(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = carry_save(level1[3], level1[4], level1[5]);
  assign {level3[1], level3[0]} = carry_save(level2[0], level2[1], level2[2]);
  assign level3[2] = level2[3];
  assign {row_carry, row_sum} = carry_save(level3[0], level3[1], level3[2]);

  // keep only the carry out of the dropped fraction bits
  assign low_sum = {1'b0, row_sum[FRACTION-1:0]} + {1'b0, row_carry[FRACTION-1:0]};

  // s[n] = x[n] + ((c * s[n-1]) >>> 16) - s[n-2]
  assign clear_history = product_first || first_delay[1];
  assign history = clear_history ? '0 : state4;
  assign next_state = product_sum + product_carry + STATE_W'(product_low_carry) + STATE_W'(product_last_negative)
                      + STATE_W'(addend) - history;

  always_ff @(posedge lane_clk) begin
    input_sample <= sample;
    addend <= input_sample;
    if (input_first) begin
      product_sum <= '0;
      product_carry <= '0;
      product_low_carry <= 1'b0;
      product_last_negative <= 1'b0;
    end else begin
      product_sum <= row_sum[PRODUCT_W-1:FRACTION];
      product_carry <= row_carry[PRODUCT_W-1:FRACTION];
      product_low_carry <= low_sum[FRACTION];
      product_last_negative <= negative[DIGITS-1];
    end
    state1 <= next_state;
    state2 <= state1;
    state3 <= state2;
    state4 <= state3;
  end

  // Load the new coefficients two cycles into the pass, after the old ones
  // have been read out with the final states
  always_ff @(posedge lane_clk) begin
    if (product_first && !product_chirp) begin
      coef_now <= shadow_up;
      coef_next <= shadow_down;
    end else begin
      coef_now <= coef_next;
      coef_next <= coef_now;
    end
  end

  // 3:2 compressor on whole rows
  function automatic logic [1:0][PRODUCT_W-1:0] carry_save(input logic [PRODUCT_W-1:0] a,
                                                           input logic [PRODUCT_W-1:0] b,
                                                           input logic [PRODUCT_W-1:0] c);
    carry_save[0] = a ^ b ^ c;
    carry_save[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // final states, valid in the cycle of the fit unit's pass end
  assign up_state1 = state2;
  assign up_state2 = state4;
  assign down_state1 = state1;
  assign down_state2 = state3;
  assign up_coef = coef_next;
  assign down_coef = coef_now;

endmodule
