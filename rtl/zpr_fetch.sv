// Sample fetch and broadcast

module zpr_fetch
  import zpr_pkg::*;
(
  input  logic                       clk,
  input  logic                       reset_n,
  input  logic                       scan_en,

  // returned words
  input  logic                       grp_word_valid,
  input  logic [WORD_W-1:0]          grp_word,

  // broadcast sample bus
  output logic                       sample_valid,
  output logic                       sample_chirp,
  output logic                       sample_first,
  output logic                       sample_pass,
  output logic signed [SAMPLE_W-1:0] sample,

  // final states ready in the lanes
  output logic                       pass_end,
  output logic                       pass_end_pass
);

  localparam int HOLD_W = WORD_W - SAMPLE_W;
  localparam int PAIR_W = ADDR_W + 1;

  logic              word_valid;
  logic              sample_last;
  logic [WORD_W-1:0] word;
  logic              word_valid_before;
  logic              up_arrival;
  logic              down_arrival;
  logic [HOLD_W-1:0] up_hold;
  logic [HOLD_W-1:0] down_hold;
  logic              draining;
  logic [2:0]        step;
  logic [PAIR_W-1:0] pair;
  logic              pass_first_pair;
  logic              pass_last_pair;
  logic [1:0]        end_delay;
  logic [1:0]        end_pass_delay;
  logic              up_hold_load;
  logic              down_hold_load;
  logic              up_hold_clk;
  logic              down_hold_clk;

  // port registers, without reset gates
  always_ff @(posedge clk) begin
    word_valid <= grp_word_valid;
    word <= grp_word;
  end

  // The up word of a slot pair is the one after a cycle without a word
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      word_valid_before <= 1'b0;
    end else begin
      word_valid_before <= word_valid;
    end
  end

  assign up_arrival = word_valid && !word_valid_before;
  assign down_arrival = word_valid && word_valid_before;

  assign pass_first_pair = (pair[ADDR_W-1:0] == '0);
  assign pass_last_pair = (pair[ADDR_W-1:0] == '1);

  // sequence U0 D0 U1 D1 U2 D2 U3 D3
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      sample_chirp <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
      sample_pass <= 1'b0;
      draining <= 1'b0;
      step <= '0;
      pair <= '0;
    end else if (up_arrival) begin
      sample_valid <= 1'b1;
      sample_chirp <= 1'b0;
      sample_first <= pass_first_pair;
      sample_last <= 1'b0;
      sample_pass <= pair[ADDR_W];
    end else if (down_arrival) begin
      sample_valid <= 1'b1;
      sample_chirp <= 1'b1;
      sample_first <= pass_first_pair;
      sample_last <= 1'b0;
      sample_pass <= pair[ADDR_W];
      draining <= 1'b1;
      step <= 3'd2;
    end else if (draining) begin
      sample_valid <= 1'b1;
      sample_chirp <= step[0];
      sample_first <= 1'b0;
      sample_last <= pass_last_pair && (step[2:1] == 2'b11);
      step <= step + 3'd1;
      if (step == 3'd7) begin
        draining <= 1'b0;
        pair <= pair + PAIR_W'(1);
      end
    end else begin
      sample_valid <= 1'b0;
      sample_chirp <= 1'b0;
      sample_first <= 1'b0;
      sample_last <= 1'b0;
    end
  end

  // sample data
  always_ff @(posedge clk) begin
    if (up_arrival || down_arrival) begin
      sample <= word[SAMPLE_W-1:0];
    end else if (draining && step[0]) begin
      sample <= down_hold[SAMPLE_W-1:0];
    end else if (draining) begin
      sample <= up_hold[SAMPLE_W-1:0];
    end
  end

  // gate the hold registers
  assign up_hold_load = up_arrival || (!word_valid && draining && !step[0]);
  assign down_hold_load = down_arrival || (!word_valid && draining && step[0]);

  zpr_clock_gate u_up_hold_gate (
    .clk        (clk),
    .enable     (up_hold_load),
    .test_enable(scan_en),
    .gated_clk  (up_hold_clk)
  );

  zpr_clock_gate u_down_hold_gate (
    .clk        (clk),
    .enable     (down_hold_load),
    .test_enable(scan_en),
    .gated_clk  (down_hold_clk)
  );

  always_ff @(posedge up_hold_clk) begin
    up_hold <= up_arrival ? word[WORD_W-1:SAMPLE_W] : up_hold >> SAMPLE_W;
  end

  always_ff @(posedge down_hold_clk) begin
    down_hold <= down_arrival ? word[WORD_W-1:SAMPLE_W] : down_hold >> SAMPLE_W;
  end

  // Delay the end of a pass until the last down state has left the lane adder
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      end_delay <= '0;
      end_pass_delay <= '0;
      pass_end <= 1'b0;
      pass_end_pass <= 1'b0;
    end else begin
      end_delay <= {end_delay[0], sample_valid && sample_last && sample_chirp};
      end_pass_delay <= {end_pass_delay[0], sample_pass};
      pass_end <= end_delay[1];
      pass_end_pass <= end_pass_delay[1];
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

  // Words arrive only in up and down pairs, eight cycles apart
  a_pair_spacing : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_on) up_arrival |-> !draining);
`endif

endmodule
