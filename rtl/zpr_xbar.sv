// Bank read crossbar

module zpr_xbar
  import zpr_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // group requests
  input  logic [GROUPS-1:0]              grp_rd_valid,
  input  logic [GROUPS-1:0][2:0]         grp_rd_bank,
  input  logic [GROUPS-1:0][1:0]         grp_rd_sel,
  input  logic [GROUPS-1:0][ADDR_W-1:0]  grp_rd_addr,
  input  logic [GROUPS-1:0]              grp_rd_last,

  // bank ports
  output logic [GROUPS-1:0]              bank_rd_valid,
  output logic [GROUPS-1:0][1:0]         bank_rd_sel,
  output logic [GROUPS-1:0][ADDR_W-1:0]  bank_rd_addr,
  input  logic [GROUPS-1:0][WORD_W-1:0]  bank_rd_data,

  // returned words
  output logic [GROUPS-1:0]              grp_word_valid,
  output logic [GROUPS-1:0][WORD_W-1:0]  grp_word,

  // dispatcher and counters
  output logic [GROUPS-1:0]              last_valid,
  output logic                           conflict
);

  logic [GROUPS-1:0][GROUPS-1:0] request_hit;
  logic [GROUPS-1:0][1:0]        request_sel;
  logic [GROUPS-1:0][ADDR_W-1:0] request_addr;
  logic [GROUPS-1:0]             request_last;
  logic [GROUPS-1:0][GROUPS-1:0] return_hit2;
  logic [GROUPS-1:0][GROUPS-1:0] return_hit3;
  logic [GROUPS-1:0][GROUPS-1:0] return_hit4;
  logic [GROUPS-1:0][GROUPS-1:0] grant;
  logic [GROUPS-1:0]             bank_conflict;

  // Register requests at mid-spine, bank decoded
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_hit <= '0;
      request_last <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        for (int b = 0; b < GROUPS; b++) begin
          request_hit[g][b] <= grp_rd_valid[g] && grp_rd_bank[g] == 3'(b);
        end
        request_last[g] <= grp_rd_valid[g] && grp_rd_last[g];
      end
    end
  end

  // gate each group's request address on its valid
  for (genvar g = 0; g < GROUPS; g++) begin : gen_request
    logic request_clk;

    zpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (grp_rd_valid[g]),
      .test_enable(scan_en),
      .gated_clk  (request_clk)
    );

    always_ff @(posedge request_clk) begin
      request_sel[g] <= grp_rd_sel[g];
      request_addr[g] <= grp_rd_addr[g];
    end
  end

  assign last_valid = request_last;

  // Select one request per bank, lowest group first
  always_comb begin
    for (int b = 0; b < GROUPS; b++) begin
      logic taken;
      logic extra;
      taken = 1'b0;
      extra = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        grant[b][g] = request_hit[g][b] && !taken;
        extra = extra | (request_hit[g][b] && taken);
        taken = taken | request_hit[g][b];
      end
      bank_conflict[b] = extra;
    end
  end

  always_comb begin
    for (int b = 0; b < GROUPS; b++) begin
      bank_rd_valid[b] = |grant[b];
      bank_rd_sel[b] = '0;
      bank_rd_addr[b] = '0;
      for (int g = 0; g < GROUPS; g++) begin
        bank_rd_sel[b] = bank_rd_sel[b] | ({2{grant[b][g]}} & request_sel[g]);
        bank_rd_addr[b] = bank_rd_addr[b] | ({ADDR_W{grant[b][g]}} & request_addr[g]);
      end
    end
  end

  // Count cycles with a bank conflict
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      conflict <= 1'b0;
    end else begin
      conflict <= |bank_conflict;
    end
  end

  // Delay the bank choice over the bank's three stages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_hit2 <= '0;
      return_hit3 <= '0;
      return_hit4 <= '0;
    end else begin
      return_hit2 <= request_hit;
      return_hit3 <= return_hit2;
      return_hit4 <= return_hit3;
    end
  end

  // Register the returned word for each group
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_word_valid <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        grp_word_valid[g] <= |return_hit4[g];
      end
    end
  end

  // gate each returned word on its valid
  for (genvar g = 0; g < GROUPS; g++) begin : gen_word
    logic word_load;
    logic word_clk;

    assign word_load = |return_hit4[g];

    zpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (word_load),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      logic [WORD_W-1:0] word;
      word = '0;
      for (int b = 0; b < GROUPS; b++) begin
        word = word | ({WORD_W{return_hit4[g][b]}} & bank_rd_data[b]);
      end
      grp_word[g] <= word;
    end
  end

endmodule
