module counter_miter
  import spm_pkg::*;
(
  input logic clk,
  input logic rst_n,
  input logic advance
);

  // stage 6 of spm_fft
  localparam int STAGE = 6;
  localparam int SPAN_BIT = FFT_LOG - STAGE;
  localparam logic [FFT_LOG-1:0] START = FFT_LOG'(FFT_LEN >> (STAGE - 1));

  logic [1:0]         original_band;
  logic [FFT_LOG-1:0] original_position;
  logic               original_live;
  logic [1:0]         mutant_band;
  logic [FFT_LOG-1:0] mutant_position;
  logic               mutant_live;

  spm_fft_counter #(
    .START(START)
  ) u_original (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .band(original_band),
    .position(original_position),
    .live(original_live)
  );

  spm_fft_counter_mutant #(
    .START(START)
  ) u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .advance(advance),
    .band(mutant_band),
    .position(mutant_position),
    .live(mutant_live)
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
      count_equal: assert (original_band == mutant_band && original_position == mutant_position);
`ifdef EVERY_SAMPLE
      live_equal: assert (original_live == mutant_live);
`else
      // the stage reads the live flag only together with position[SPAN_BIT]
      live_lower_half: assert (original_live == mutant_live || !original_position[SPAN_BIT]);
`endif
    end
  end

endmodule
