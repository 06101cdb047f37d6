module spm_window
  import spm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        win_en,

  input  logic        smp_valid,
  input  logic [1:0]  smp_band,
  input  logic [11:0] smp_i,
  input  logic [11:0] smp_q,

  output logic        out_valid,
  output logic [1:0]  out_band,
  output logic [15:0] out_re,
  output logic [15:0] out_im,

  input  logic        mem_req,
  input  logic        mem_we,
  input  logic [7:0]  mem_addr,
  input  logic [15:0] mem_wdata,
  output logic        mem_ack,
  output logic [15:0] mem_rdata
);

  localparam int DELAY = 4;

  // word index
  logic       word_start;
  logic [7:0] word_index;

  assign word_start = smp_valid & (smp_band == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= 8'd0;
    end else if (word_start) begin
      word_index <= word_index + 8'd1;
    end
  end

  // memory port, data path first
  logic        ram_en;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [15:0] ram_wdata;
  logic [15:0] ram_rdata;
  logic        ring_pending;
  logic        ring_issued;
  logic        coef_read;

  assign coef_read = word_start & win_en;
  assign ring_pending = mem_req & ~ring_issued;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_en <= 1'b0;
      ram_we <= 1'b0;
      ring_issued <= 1'b0;
    end else begin
      ram_en <= coef_read | ring_pending;
      ram_we <= ~coef_read & ring_pending & mem_we;
      if (!mem_req) begin
        ring_issued <= 1'b0;
      end else if (ring_pending && !coef_read) begin
        ring_issued <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (coef_read) begin
      ram_addr <= word_index;
    end else begin
      ram_addr <= mem_addr;
    end
    ram_wdata <= mem_wdata;
  end

  spm_sram_1p_256x16 u_ram (
    .clk(clk),
    .scan_en(scan_en),
    .en(ram_en),
    .we(ram_we),
    .addr(ram_addr),
    .wdata(ram_wdata),
    .rdata(ram_rdata)
  );

  // read data capture
  logic [15:0] ram_q;

  always_ff @(posedge clk) begin
    ram_q <= ram_rdata;
  end

  assign mem_rdata = ram_q;

  // ring acknowledge, in the cycle where ram_q holds the read data
  logic [2:0] ring_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_stage <= 3'd0;
    end else begin
      ring_stage <= {ring_stage[1:0], ring_pending & ~coef_read};
    end
  end

  assign mem_ack = ring_stage[2];

  // sample delay to meet the coefficient
  logic [DELAY-1:0] delay_valid;
  logic [DELAY-1:0] delay_start;
  logic [DELAY-1:0] delay_win;
  logic [1:0]       delay_band [DELAY];
  logic [11:0]      delay_i [DELAY];
  logic [11:0]      delay_q [DELAY];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= '0;
      delay_start <= '0;
    end else begin
      delay_valid <= {delay_valid[DELAY-2:0], smp_valid};
      delay_start <= {delay_start[DELAY-2:0], word_start};
    end
  end

  always_ff @(posedge clk) begin
    delay_win <= {delay_win[DELAY-2:0], win_en};
    delay_band[0] <= smp_band;
    delay_i[0] <= smp_i;
    delay_q[0] <= smp_q;
    for (int s = 1; s < DELAY; s++) begin
      delay_band[s] <= delay_band[s-1];
      delay_i[s] <= delay_i[s-1];
      delay_q[s] <= delay_q[s-1];
    end
  end

  // coefficient of the word
  // with the window off it is 65536 (1.0), and the rounded product is exactly I << 4
  // Each channel's multiplier has its own copy, kept apart in synthesis, so
  // that a coefficient bit drives one partial-product array.
  logic [16:0] coef_re;
  logic [16:0] coef_im;

  (* keep *) always_ff @(posedge clk) begin
    if (delay_start[DELAY-2]) begin
      if (delay_win[DELAY-2]) begin
        coef_re <= {1'b0, ram_q};
        coef_im <= {1'b0, ram_q};
      end else begin
        coef_re <= 17'h10000;
        coef_im <= 17'h10000;
      end
    end
  end

  // multiply, partial products reduced to carry-save form
  // Row j is the sample, sign-extended to 29 bits, where coefficient bit j is
  // set, shifted by j; a last row adds 2048 to round. The 29-bit sum is the
  // product modulo 2**29, and bits 27 to 12 are the same as in exact
  // arithmetic, since the rounded product lies within 28 signed bits.
  localparam int ROWS = 18;
  localparam int WIDTH = 29;

  function automatic logic [ROWS*WIDTH-1:0] product_rows(input logic [11:0] sample,
                                                        input logic [16:0] coef);
    logic [WIDTH-1:0] extended;
    extended = {{(WIDTH-12){sample[11]}}, sample};
    product_rows = '0;
    for (int j = 0; j < 17; j++) begin
      product_rows[j*WIDTH +: WIDTH] = (extended & {WIDTH{coef[j]}}) << j;
    end
    product_rows[17*WIDTH +: WIDTH] = 29'd2048;
  endfunction

  logic [ROWS*WIDTH-1:0] re_rows;
  logic [ROWS*WIDTH-1:0] im_rows;
  logic [WIDTH-1:0]      re_tree_sum;
  logic [WIDTH-1:0]      re_tree_carry;
  logic [WIDTH-1:0]      im_tree_sum;
  logic [WIDTH-1:0]      im_tree_carry;

  assign re_rows = product_rows(delay_i[DELAY-1], coef_re);
  assign im_rows = product_rows(delay_q[DELAY-1], coef_im);

  spm_fft_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_re_tree (
    .rows(re_rows),
    .sum(re_tree_sum),
    .carry(re_tree_carry)
  );

  spm_fft_csa_tree #(
    .ROWS(ROWS),
    .WIDTH(WIDTH)
  ) u_im_tree (
    .rows(im_rows),
    .sum(im_tree_sum),
    .carry(im_tree_carry)
  );

  logic             mul_valid;
  logic [1:0]       mul_band;
  logic [WIDTH-1:0] re_sum;
  logic [WIDTH-1:0] re_carry;
  logic [WIDTH-1:0] im_sum;
  logic [WIDTH-1:0] im_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mul_valid <= 1'b0;
    end else begin
      mul_valid <= delay_valid[DELAY-1];
    end
  end

  always_ff @(posedge clk) begin
    mul_band <= delay_band[DELAY-1];
    re_sum <= re_tree_sum;
    re_carry <= re_tree_carry;
    im_sum <= im_tree_sum;
    im_carry <= im_tree_carry;
  end

  // multiply, final addition
  logic [WIDTH-1:0] re_total;
  logic [WIDTH-1:0] im_total;

  assign re_total = re_sum + re_carry;
  assign im_total = im_sum + im_carry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= mul_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_band <= mul_band;
    out_re <= re_total[27:12];
    out_im <= im_total[27:12];
  end

endmodule
