// Sample bank

module zpr_bank
  import zpr_pkg::*;
(
  input  logic              clk,
  input  logic              reset_n,

  // write port
  input  logic              bank_wr_valid,
  input  logic [1:0]        bank_wr_sel,
  input  logic [ADDR_W-1:0] bank_wr_addr,
  input  logic [WORD_W-1:0] bank_wr_data,

  // read port
  input  logic              bank_rd_valid,
  input  logic [1:0]        bank_rd_sel,
  input  logic [ADDR_W-1:0] bank_rd_addr,
  output logic [WORD_W-1:0] bank_rd_data
);

  localparam int MEMORIES = 4;

  logic              write_valid;
  logic [1:0]        write_select;
  logic [ADDR_W-1:0] write_address;
  logic [WORD_W-1:0] write_data;
  logic              read_valid;
  logic [1:0]        read_select;
  logic [ADDR_W-1:0] read_address;
  logic              output_valid;
  logic [1:0]        output_select;
  logic [WORD_W-1:0] memory_data [MEMORIES];

  // port registers, without reset gates
  always_ff @(posedge clk) begin
    write_valid <= bank_wr_valid;
    read_valid <= bank_rd_valid;
    write_select <= bank_wr_sel;
    write_address <= bank_wr_addr;
    write_data <= bank_wr_data;
    read_select <= bank_rd_sel;
    read_address <= bank_rd_addr;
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

  // The crossbar never sends a read and a write to one memory in a cycle
  a_one_access : assert property (@(posedge clk) disable iff (reset_n !== 1'b1 || !checks_on)
                                  !(write_valid && read_valid && write_select == read_select));
`endif

  // memories, selected by {buffer, chirp}
  for (genvar m = 0; m < MEMORIES; m++) begin : g_memory
    logic write_hit;
    logic read_hit;

    assign write_hit = write_valid && (write_select == 2'(m));
    assign read_hit = read_valid && (read_select == 2'(m));

    zpr_sram_256x64 u_sram (
      .clk       (clk),
      .enable    (write_hit || read_hit),
      .write     (write_hit),
      .addr      (write_hit ? write_address : read_address),
      .write_data(write_data),
      .read_data (memory_data[m])
    );
  end

  // track the read through the memory stage
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      output_valid <= 1'b0;
    end else begin
      output_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    output_select <= read_select;
  end

  // read data register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bank_rd_data <= '0;
    end else if (output_valid) begin
      bank_rd_data <= memory_data[output_select];
    end
  end

endmodule
