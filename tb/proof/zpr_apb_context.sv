// APB slave with the core side's capture, for mutant proofs

module zpr_apb_context (
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        core_rst_n,

  // APB port
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // access as the core registers take it
  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [7:0]  taken_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic       request_before;
  logic [7:0] request_wdata;

  zpr_apb u_apb (
    .pclk          (pclk),
    .rst_n         (rst_n),
    .port_rst_n    (port_rst_n),
    .core_rst_n    (core_rst_n),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .request       (request),
    .request_word  (request_word),
    .request_write (request_write),
    .request_wdata (request_wdata),
    .acknowledge   (acknowledge),
    .response_rdata(response_rdata),
    .response_error(response_error)
  );

  // The registers take an access two clk edges after its request arrives,
  // or one more while a counter carry moves, so within the pclk cycle in
  // which the request rose. Take the write data there.
  always_ff @(posedge pclk) begin
    request_before <= request;
    if (request && !request_before) begin
      taken_wdata <= request_wdata;
    end
  end

endmodule
