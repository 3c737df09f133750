// APB slave

module zpr_apb (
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

  // access to the core registers
  output logic        request,
  output logic [9:0]  request_word,
  output logic        request_write,
  output logic [7:0]  request_wdata,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  logic        select_in;
  logic        enable_in;
  logic        write_in;
  logic [9:0]  word_in;
  logic [7:0]  wdata_in;
  logic        unused_inputs;
  logic        core_up;
  logic        acknowledge_sync;
  logic        answered;
  logic        access;
  logic        respond;
  logic        respond_error;

  // Capture the port inputs
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      select_in <= 1'b0;
      enable_in <= 1'b0;
    end else begin
      select_in <= apb_psel;
      enable_in <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_in <= apb_pwrite;
    word_in <= apb_paddr[11:2];
    wdata_in <= apb_pwdata[7:0];
  end

  // Leave out the byte offset and the data bits that no register holds
  assign unused_inputs = ^{apb_paddr[1:0], apb_pwdata[31:8]};

  // Synchronize the core reset and the acknowledge
  zpr_sync u_core_sync (
    .clk     (pclk),
    .async_in(core_rst_n),
    .sync_out(core_up)
  );

  zpr_sync u_acknowledge_sync (
    .clk     (pclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  // Serve each access phase once
  assign access = select_in && enable_in && !answered;

  always_comb begin
    respond = 1'b0;
    respond_error = 1'b0;
    if (request) begin
      if (!core_up) begin
        respond = 1'b1;
        respond_error = 1'b1;
      end else if (acknowledge_sync) begin
        respond = 1'b1;
        respond_error = response_error;
      end
    end else if (access && !core_up) begin
      respond = 1'b1;
      respond_error = 1'b1;
    end
  end

  // Raise the request only after the last acknowledge has fallen
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      request <= 1'b0;
      answered <= 1'b0;
    end else begin
      if (respond) begin
        request <= 1'b0;
      end else if (access && core_up && !acknowledge_sync) begin
        request <= 1'b1;
      end
      if (respond) begin
        answered <= 1'b1;
      end else if (!enable_in) begin
        answered <= 1'b0;
      end
    end
  end

  // Hold the access while the request is up
  always_ff @(posedge pclk) begin
    if (!request) begin
      request_word <= word_in;
      request_write <= write_in;
      request_wdata <= wdata_in;
    end
  end

  // Drive the response registers
  always_ff @(posedge pclk) begin
    if (!port_rst_n) begin
      apb_pready <= 1'b0;
    end else begin
      apb_pready <= respond;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata <= '0;
      apb_pslverr <= 1'b0;
    end else if (respond) begin
      apb_prdata <= respond_error ? '0 : response_rdata;
      apb_pslverr <= respond_error;
    end
  end

endmodule
