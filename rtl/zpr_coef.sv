// Coefficient generator

module zpr_coef
  import zpr_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset_n,
  input  logic                     gate_en,
  input  logic                     scan_en,

  // request from group control
  input  logic                     start,
  input  logic                     pass,
  input  logic [BIN_W-1:0]         bin_up,
  input  logic [BIN_W-1:0]         bin_down,
  output logic                     done,

  // broadcast coefficient bus
  output logic                     coef_write,
  output logic [LANES-1:0]         coef_select,
  output logic                     coef_chirp,
  output logic                     coef_active,
  output logic signed [COEF_W-1:0] coef_value
);

  localparam int INDEX_W = $clog2(PHASES);
  localparam int REMAINDER_W = $clog2(QUADRANT);
  localparam int BIN_INDEX_W = $clog2(2 * LANES);
  localparam int STEP_W = $clog2(CORDIC_STEPS);
  localparam int SUM_W = INDEX_W + 1;

  typedef enum logic [2:0] {
    COEF_IDLE,
    COEF_INDEX,
    COEF_QUADRANT,
    COEF_ANGLE,
    COEF_ROTATE,
    COEF_OUTPUT
  } coef_state_t;

  coef_state_t                    state;
  logic                           unit_clk;
  logic [LANES-1:0]               lane_select;
  logic [BIN_INDEX_W-1:0]         bin_index;
  logic                           chirp;
  logic [INDEX_W-1:0]             phase_index;
  logic [1:0]                     quadrant;
  logic [REMAINDER_W-1:0]         remainder;
  logic [STEP_W-1:0]              rotation;
  logic signed [CORDIC_W-1:0]     x;
  logic signed [CORDIC_W-1:0]     y;
  logic signed [ANGLE_W-1:0]      z;
  logic [BIN_W-1:0]               bin;
  logic                           bin_unused;
  logic signed [SUM_W-1:0]        phase_sum;
  logic [INDEX_W-1:0]             phase_wrapped;
  logic [1:0]                     quadrant_next;
  logic [INDEX_W-1:0]             quadrant_base;
  logic signed [CORDIC_W-1:0]     x_step;
  logic signed [CORDIC_W-1:0]     y_step;
  logic signed [ANGLE_W-1:0]      arctangent;
  logic signed [CORDIC_W-1:0]     cosine;
  logic signed [CORDIC_W-1:0]     halved;
  logic signed [COEF_W-1:0]       saturated;
  logic                           last_write;

  // gate the clock while idle
  zpr_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (!reset_n || !gate_en || start || (state != COEF_IDLE) || coef_write || done),
    .test_enable(scan_en),
    .gated_clk  (unit_clk)
  );

  // phase index k = (12b + 2j - 11) mod 12288
  assign bin = chirp ? bin_down : bin_up;
  assign bin_unused = (32'(bin_index) >= BINS);
  assign phase_sum = SUM_W'(bin) * SUM_W'(12) + SUM_W'(bin_index) * SUM_W'(2) - SUM_W'(11);
  assign phase_wrapped = (phase_sum < 0) ? INDEX_W'(phase_sum + SUM_W'(PHASES)) : INDEX_W'(phase_sum);

  // quadrant and remainder
  always_comb begin
    if (phase_index >= INDEX_W'(3 * QUADRANT)) begin
      quadrant_next = 2'd3;
    end else if (phase_index >= INDEX_W'(2 * QUADRANT)) begin
      quadrant_next = 2'd2;
    end else if (phase_index >= INDEX_W'(QUADRANT)) begin
      quadrant_next = 2'd1;
    end else begin
      quadrant_next = 2'd0;
    end
  end

  assign quadrant_base = INDEX_W'(quadrant_next) * INDEX_W'(QUADRANT);

  // arctangent table, scaled by 2^28
  always_comb begin
    case (rotation)
      5'd0:    arctangent = ANGLE_W'(210828714);
      5'd1:    arctangent = ANGLE_W'(124459457);
      5'd2:    arctangent = ANGLE_W'(65760959);
      5'd3:    arctangent = ANGLE_W'(33381290);
      5'd4:    arctangent = ANGLE_W'(16755422);
      5'd5:    arctangent = ANGLE_W'(8385879);
      5'd6:    arctangent = ANGLE_W'(4193963);
      5'd7:    arctangent = ANGLE_W'(2097109);
      5'd8:    arctangent = ANGLE_W'(1048571);
      5'd9:    arctangent = ANGLE_W'(524287);
      5'd10:   arctangent = ANGLE_W'(262144);
      5'd11:   arctangent = ANGLE_W'(131072);
      5'd12:   arctangent = ANGLE_W'(65536);
      5'd13:   arctangent = ANGLE_W'(32768);
      5'd14:   arctangent = ANGLE_W'(16384);
      5'd15:   arctangent = ANGLE_W'(8192);
      5'd16:   arctangent = ANGLE_W'(4096);
      5'd17:   arctangent = ANGLE_W'(2048);
      5'd18:   arctangent = ANGLE_W'(1024);
      default: arctangent = ANGLE_W'(512);
    endcase
  end

  assign x_step = y >>> rotation;
  assign y_step = x >>> rotation;

  // select the quadrant and halve to 2cos in Q16
  always_comb begin
    case (quadrant)
      2'd0:    cosine = x;
      2'd1:    cosine = -y;
      2'd2:    cosine = -x;
      default: cosine = y;
    endcase
  end

  assign halved = cosine >>> 1;

  always_comb begin
    if (halved > CORDIC_W'((1 << (COEF_W - 1)) - 1)) begin
      saturated = COEF_W'((1 << (COEF_W - 1)) - 1);
    end else if (halved < -CORDIC_W'(1 << (COEF_W - 1))) begin
      saturated = COEF_W'(-(1 << (COEF_W - 1)));
    end else begin
      saturated = COEF_W'(halved);
    end
  end

  assign last_write = chirp && lane_select[LANES-1];

  // sequence every lane, up then down
  always_ff @(posedge unit_clk) begin
    if (!reset_n) begin
      state <= COEF_IDLE;
      lane_select <= '0;
      bin_index <= '0;
      chirp <= 1'b0;
      coef_write <= 1'b0;
      done <= 1'b0;
    end else begin
      coef_write <= 1'b0;
      done <= 1'b0;
      case (state)
        COEF_IDLE: begin
          if (start) begin
            state <= COEF_INDEX;
            lane_select <= LANES'(1);
            bin_index <= pass ? BIN_INDEX_W'(LANES) : '0;
            chirp <= 1'b0;
          end
        end
        COEF_INDEX: begin
          state <= bin_unused ? COEF_OUTPUT : COEF_QUADRANT;
        end
        COEF_QUADRANT: begin
          state <= COEF_ANGLE;
        end
        COEF_ANGLE: begin
          state <= COEF_ROTATE;
        end
        COEF_ROTATE: begin
          if (rotation == STEP_W'(CORDIC_STEPS - 1)) begin
            state <= COEF_OUTPUT;
          end
        end
        default: begin
          coef_write <= 1'b1;
          chirp <= !chirp;
          if (last_write) begin
            state <= COEF_IDLE;
            done <= 1'b1;
          end else begin
            state <= COEF_INDEX;
          end
          if (chirp) begin
            lane_select <= lane_select << 1;
            bin_index <= bin_index + BIN_INDEX_W'(1);
          end
        end
      endcase
    end
  end

  // angle set-up and rotation
  always_ff @(posedge unit_clk) begin
    case (state)
      COEF_INDEX: begin
        phase_index <= phase_wrapped;
      end
      COEF_QUADRANT: begin
        quadrant <= quadrant_next;
        remainder <= REMAINDER_W'(phase_index - quadrant_base);
      end
      COEF_ANGLE: begin
        z <= ANGLE_W'(remainder) * ANGLE_W'(ANGLE_STEP);
        x <= CORDIC_W'(CORDIC_GAIN);
        y <= '0;
        rotation <= '0;
      end
      COEF_ROTATE: begin
        if (z >= 0) begin
          x <= x - x_step;
          y <= y + y_step;
          z <= z - arctangent;
        end else begin
          x <= x + x_step;
          y <= y - y_step;
          z <= z + arctangent;
        end
        rotation <= rotation + STEP_W'(1);
      end
      default: begin
      end
    endcase
  end

  // bus data
  always_ff @(posedge unit_clk) begin
    if (state == COEF_OUTPUT) begin
      coef_select <= lane_select;
      coef_chirp <= chirp;
      coef_active <= !bin_unused;
      coef_value <= saturated;
    end
  end

endmodule
