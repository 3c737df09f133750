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
  logic scan_mode_n;

  // Synchronize assertion and release alike, so outputs move only on edges
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
    stage3 <= stage2;
  end

  // Bypass in scan so the tester controls the reset directly. Each select is
  // one and-or cell of the kit, kept through synthesis, so that with
  // scan_mode held at 0 the raw reset is cut at that cell; a select merged
  // into other gates can keep a redundant term through which it still leads.
  INVx1_ASAP7_75t_R u_scan_mode_n (
    .A(scan_mode),
    .Y(scan_mode_n)
  );

  AO22x1_ASAP7_75t_R u_port_select (
    .A1(scan_mode_n),
    .A2(stage2),
    .B1(scan_mode),
    .B2(rst_in_n),
    .Y (port_rst_n)
  );

  AO22x1_ASAP7_75t_R u_out_select (
    .A1(scan_mode_n),
    .A2(stage3),
    .B1(scan_mode),
    .B2(rst_in_n),
    .Y (rst_out_n)
  );

endmodule
