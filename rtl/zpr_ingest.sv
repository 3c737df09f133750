// Sample ingest writer

module zpr_ingest
  import zpr_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic                               scan_en,
  input  logic                               gate_en,

  // sample streams
  input  logic [CHANNELS*SAMPLE_W-1:0]       smp_data,
  input  logic [CHANNELS-1:0]                smp_valid,
  input  logic [CHANNELS*PIXEL_W-1:0]        smp_pixel,

  // buffer ownership from the dispatcher
  input  logic [CHANNELS-1:0][1:0]           buffer_owned,

  // bank writes
  output logic [CHANNELS-1:0]                bank_wr_valid,
  output logic [CHANNELS-1:0][1:0]           bank_wr_sel,
  output logic [CHANNELS-1:0][ADDR_W-1:0]    bank_wr_addr,
  output logic [CHANNELS-1:0][WORD_W-1:0]    bank_wr_data,

  // pixel events
  output logic [CHANNELS-1:0]                claim_valid,
  output logic [CHANNELS-1:0]                claim_buffer,
  output logic [CHANNELS-1:0][PIXEL_W-1:0]   claim_pixel,
  output logic [CHANNELS-1:0]                abort_valid,
  output logic [CHANNELS-1:0]                abort_buffer,
  output logic [CHANNELS-1:0]                complete_valid,
  output logic [CHANNELS-1:0]                complete_buffer,
  output logic [CHANNELS-1:0]                pixel_dropped
);

  localparam logic [3:0] GAP_LAST = 4'd15;
  localparam logic [10:0] LAST_SAMPLE = 11'(2 * SAMPLES - 1);

  for (genvar c = 0; c < CHANNELS; c++) begin : gen_channel
    logic                valid_in;
    logic [SAMPLE_W-1:0] sample_in;
    logic [PIXEL_W-1:0]  pixel_in;
    logic                gate_open;
    logic                gated_clk;
    logic [3:0]          gap;
    logic                gap_done;
    logic                active;
    logic                stored;
    logic                buffer;
    logic [10:0]         count;
    logic                start;
    logic                take;
    logic                abort;
    logic [1:0]          free;
    logic                claim;
    logic                write_valid;
    logic [1:0]          write_sel;
    logic [ADDR_W-1:0]   write_addr;
    logic [WORD_W-1:0]   write_data;
    logic                claim_pulse;
    logic                claim_slot;
    logic [PIXEL_W-1:0]  claim_number;
    logic                abort_pulse;
    logic                abort_slot;
    logic                complete_pulse;
    logic                complete_slot;
    logic                drop_pulse;

    // Capture the port inputs
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_in <= 1'b0;
      end else begin
        valid_in <= smp_valid[c];
      end
    end

    always_ff @(posedge clk) begin
      sample_in <= smp_data[SAMPLE_W*c +: SAMPLE_W];
      pixel_in <= smp_pixel[PIXEL_W*c +: PIXEL_W];
    end

    // Open the clock while samples, the gap count or pulses need it
    assign gate_open = valid_in
                     | !gap_done
                     | write_valid
                     | claim_pulse
                     | abort_pulse
                     | complete_pulse
                     | drop_pulse
                     | !rst_n
                     | !gate_en;

    zpr_clock_gate u_gate (
      .clk        (clk),
      .enable     (gate_open),
      .test_enable(scan_en),
      .gated_clk  (gated_clk)
    );

    // Frame pixels on the gap before their first sample
    assign start = valid_in && gap_done;
    assign take = valid_in && active && !start;
    assign abort = start && active && stored;

    // Claim the lower free buffer, counting one freed by an abort
    assign free = ~buffer_owned[c] | ({2{abort}} & {buffer, !buffer});
    assign claim = |free;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        gap <= '0;
        gap_done <= 1'b0;
        active <= 1'b0;
        stored <= 1'b0;
        buffer <= 1'b0;
        count <= '0;
        write_valid <= 1'b0;
        claim_pulse <= 1'b0;
        abort_pulse <= 1'b0;
        complete_pulse <= 1'b0;
        drop_pulse <= 1'b0;
      end else begin
        if (valid_in) begin
          gap <= '0;
          gap_done <= 1'b0;
        end else if (!gap_done) begin
          gap <= gap + 4'd1;
          gap_done <= gap == GAP_LAST;
        end
        write_valid <= 1'b0;
        claim_pulse <= 1'b0;
        abort_pulse <= 1'b0;
        complete_pulse <= 1'b0;
        drop_pulse <= 1'b0;
        if (start) begin
          active <= 1'b1;
          stored <= claim;
          buffer <= !free[0];
          count <= 11'd1;
          claim_pulse <= claim;
          abort_pulse <= abort;
          drop_pulse <= abort | !claim;
        end else if (take) begin
          count <= count + 11'd1;
          active <= count != LAST_SAMPLE;
          write_valid <= stored && count[1:0] == 2'd3;
          complete_pulse <= stored && count == LAST_SAMPLE;
        end
      end
    end

    // Pack four samples to a word
    always_ff @(posedge gated_clk) begin
      if (start) begin
        write_data[SAMPLE_W-1:0] <= sample_in;
        claim_slot <= !free[0];
        claim_number <= pixel_in;
        abort_slot <= buffer;
      end else if (take) begin
        case (count[1:0])
          2'd0: write_data[SAMPLE_W-1:0] <= sample_in;
          2'd1: write_data[2*SAMPLE_W-1:SAMPLE_W] <= sample_in;
          2'd2: write_data[3*SAMPLE_W-1:2*SAMPLE_W] <= sample_in;
          default: write_data[4*SAMPLE_W-1:3*SAMPLE_W] <= sample_in;
        endcase
        write_addr <= count[9:2];
        write_sel <= {buffer, count[10]};
        complete_slot <= buffer;
      end
    end

    assign bank_wr_valid[c] = write_valid;
    assign bank_wr_sel[c] = write_sel;
    assign bank_wr_addr[c] = write_addr;
    assign bank_wr_data[c] = write_data;
    assign claim_valid[c] = claim_pulse;
    assign claim_buffer[c] = claim_slot;
    assign claim_pixel[c] = claim_number;
    assign abort_valid[c] = abort_pulse;
    assign abort_buffer[c] = abort_slot;
    assign complete_valid[c] = complete_pulse;
    assign complete_buffer[c] = complete_slot;
    assign pixel_dropped[c] = drop_pulse;
  end

endmodule
