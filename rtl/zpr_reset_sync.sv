// Reset synchronizer

module zpr_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic port_rst_n,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;
  logic stage3;

  // Synchronize assertion and release alike, so outputs move only on edges
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Bypass in scan so the tester controls the reset directly
  assign port_rst_n = scan_mode ? rst_in_n : stage2;
  assign rst_out_n = scan_mode ? rst_in_n : stage3;

endmodule
