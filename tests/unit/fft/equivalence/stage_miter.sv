module stage_miter
  import spm_pkg::*;
(
  input logic        clk,
  input logic        rst_n,
  input logic        scale,
  input logic        in_valid,
  input logic [15:0] in_re,
  input logic [15:0] in_im
);

  // stage 6 of spm_fft
  localparam int STAGE = 6;
  localparam int DEPTH = BANDS * FFT_LEN / 2 ** STAGE;
  localparam int SPAN_BIT = FFT_LOG - STAGE;
  localparam logic [FFT_LOG-1:0] START = FFT_LOG'(FFT_LEN >> (STAGE - 1));

  logic        original_valid;
  logic [15:0] original_re;
  logic [15:0] original_im;
  logic        original_saturated;
  logic        mutant_valid;
  logic [15:0] mutant_re;
  logic [15:0] mutant_im;
  logic        mutant_saturated;

  spm_fft_reg_stage #(
    .DEPTH(DEPTH),
    .SPAN_BIT(SPAN_BIT),
    .ROTATE(1'b1),
    .START(START)
  ) u_original (
    .clk(clk),
    .rst_n(rst_n),
    .scale(scale),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(original_valid),
    .out_re(original_re),
    .out_im(original_im),
    .saturated(original_saturated)
  );

  spm_fft_reg_stage_mutant #(
    .DEPTH(DEPTH),
    .SPAN_BIT(SPAN_BIT),
    .ROTATE(1'b1),
    .START(START)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scale(scale),
    .in_valid(in_valid),
    .in_re(in_re),
    .in_im(in_im),
    .out_valid(mutant_valid),
    .out_re(mutant_re),
    .out_im(mutant_im),
    .saturated(mutant_saturated)
  );

  // reset in the first cycle, inputs free after it
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      outputs_equal: assert (original_valid == mutant_valid && original_re == mutant_re
                             && original_im == mutant_im && original_saturated == mutant_saturated);
    end
  end

endmodule
