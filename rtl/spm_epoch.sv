module spm_epoch
  import spm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [23:0]       epoch_len,
  input  logic [3:0]        hist_m,
  input  logic              hist_m_written,
  input  logic [95:0]       excess_thr,
  input  logic [31:0]       sum_margin,
  input  logic [11:0]       gain_thr,

  input  logic [35:0]       gain,
  input  logic              excess_valid,
  input  logic [1:0]        excess_band,
  input  logic [31:0]       excess,

  output logic [EREC_W-1:0] erec,
  output logic              erec_update,
  output logic [15:0]       epoch_num,
  output logic              record_valid,
  output logic              history_full,

  input  logic              mem_req,
  input  logic [10:0]       mem_addr,
  output logic              mem_ack,
  output logic [31:0]       mem_rdata
);

  // epoch timer on the free clock
  // The boundary flag is computed a cycle ahead from the count it will
  // follow, so every boundary consumer starts at a flip-flop. EPOCH_LEN is
  // still seen one cycle after it shows, and a count at or past the new last
  // value ends the epoch in the next cycle. count_lead runs two ahead of the
  // epoch count with a registered carry between its halves, and the compare
  // is built from nibbles, which keeps both carry chains short.
  logic [23:0] count_lead;
  logic [23:0] count_ahead;
  logic [11:0] lead_low;
  logic [11:0] lead_high;
  logic        lead_carry;
  logic [5:0]  nibble_greater;
  logic [5:0]  nibble_equal;
  logic        reach;
  logic        boundary;

  assign count_ahead = boundary ? 24'd1 : count_lead;

  assign lead_low = count_lead[11:0] + 12'd1;
  assign lead_high = count_lead[23:12] + {11'd0, lead_carry};

  always_comb begin
    for (int n = 0; n < 6; n++) begin
      nibble_greater[n] = count_ahead[4 * n +: 4] > epoch_len[4 * n +: 4];
      nibble_equal[n] = count_ahead[4 * n +: 4] == epoch_len[4 * n +: 4];
    end
    reach = 1'b1;
    for (int n = 0; n < 6; n++) begin
      reach = nibble_greater[n] | (nibble_equal[n] & reach);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_lead <= 24'd2;
      lead_carry <= 1'b0;
      boundary <= RST_EPOCH_LEN <= 24'd1;
      epoch_num <= '0;
    end else begin
      count_lead <= boundary ? 24'd2 : {lead_high, lead_low};
      lead_carry <= ~boundary & (count_lead[11:0] == 12'hFFE);
      boundary <= reach;
      if (boundary) begin
        epoch_num <= epoch_num + 16'd1;
      end
    end
  end

  // last finished excess of each band
  logic [BANDS-1:0][31:0] excess_last;
  logic [BANDS-1:0]       finished;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      excess_last <= '0;
      finished <= '0;
    end else if (clear) begin
      excess_last <= '0;
      finished <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        if (excess_valid && excess_band == 2'(b)) begin
          excess_last[b] <= excess;
          finished[b] <= 1'b1;
        end
      end
    end
  end

  // record sequencer, step k in the k-th cycle after the boundary
  localparam logic [4:0] STEP_SUM = 5'd3;
  localparam logic [4:0] STEP_WRITE = 5'd4;
  localparam logic [4:0] STEP_QUOTIENT = 5'd13;
  localparam logic [4:0] STEP_RECORD = 5'd23;

  logic [4:0] step;
  logic       divide;
  logic       divide_load;

  assign divide = step > 5'd1 && step <= STEP_QUOTIENT;

  // the dividers load in step 1, which keeps their 63 load selects off the
  // boundary flag
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      divide_load <= 1'b0;
    end else begin
      divide_load <= boundary;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (boundary) begin
      step <= 5'd1;
    end else if (step == STEP_RECORD) begin
      step <= '0;
    end else if (step != 5'd0) begin
      step <= step + 5'd1;
    end
  end

  // history count
  logic       restart;
  logic [9:0] hist_count;
  logic [9:0] hist_size;
  logic       count_full;

  assign restart = clear | hist_m_written;
  assign hist_size = 10'd1 << hist_m;
  assign count_full = hist_count == hist_size;
  assign history_full = count_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_count <= '0;
    end else if (restart) begin
      hist_count <= '0;
    end else if (boundary && !count_full) begin
      hist_count <= hist_count + 10'd1;
    end
  end

  // boundary snapshot, on a clock gated to the boundary cycle
  logic                   snap_clk;
  logic [BANDS-1:0][11:0] snap_gain;
  logic [BANDS-1:0][31:0] snap_excess;
  logic [31:0]            snap_margin;
  logic [BANDS-1:0]       snap_flag;
  logic [15:0]            snap_epoch;
  logic [11:0]            snap_gain_thr;
  logic [9:0]             snap_count;
  logic                   snap_full;
  spm_clock_gate u_snap_gate (
    .clk(clk),
    .enable(boundary),
    .test_enable(scan_en),
    .gated_clk(snap_clk)
  );

  always_ff @(posedge snap_clk) begin
    for (int b = 0; b < BANDS; b++) begin
      snap_gain[b] <= gain[12 * b +: 12];
      snap_excess[b] <= excess_last[b];
      snap_flag[b] <= excess_last[b] > excess_thr[32 * b +: 32];
    end
    snap_epoch <= epoch_num;
    snap_margin <= sum_margin;
    snap_gain_thr <= gain_thr;
    snap_count <= hist_count;
    snap_full <= count_full;
  end

  // A clear after the boundary still drops the valid flag of the record in
  // flight, since that record reaches the port after the clear.
  logic snap_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid <= 1'b0;
    end else if (boundary) begin
      snap_valid <= &finished & ~clear;
    end else if (clear) begin
      snap_valid <= 1'b0;
    end
  end

  // history memories
  logic        ring_served;
  logic        ring_issue;
  logic [1:0]  ring_stage;
  logic        old_read;
  logic        memory_busy;
  logic        hist_en0;
  logic        hist_en1;
  logic        hist_we;
  logic [8:0]  hist_addr;
  logic [63:0] hist_wdata0;
  logic [63:0] hist_wdata1;
  logic [63:0] hist_rdata0;
  logic [63:0] hist_rdata1;
  logic [63:0] hist_capture0;
  logic [63:0] hist_capture1;

  // The old entry must stay on the macro output while the band sums take it
  // in steps 3 to 5, so the ring waits from the boundary to the entry write.
  // Each access is set up in the cycle before it.
  assign old_read = boundary & count_full;
  assign memory_busy = old_read | (step != 5'd0 && step < STEP_WRITE);
  assign ring_issue = mem_req & ~ring_served & ~memory_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hist_en0 <= 1'b0;
      hist_en1 <= 1'b0;
      hist_we <= 1'b0;
      hist_addr <= '0;
    end else if (old_read) begin
      hist_en0 <= 1'b1;
      hist_en1 <= 1'b0;
      hist_we <= 1'b0;
      hist_addr <= epoch_num[8:0] - hist_size[8:0];
    end else if (step == STEP_WRITE - 5'd1) begin
      hist_en0 <= 1'b1;
      hist_en1 <= 1'b1;
      hist_we <= 1'b1;
      hist_addr <= snap_epoch[8:0];
    end else if (ring_issue) begin
      hist_en0 <= ~mem_addr[1];
      hist_en1 <= mem_addr[1];
      hist_we <= 1'b0;
      hist_addr <= mem_addr[10:2];
    end else begin
      hist_en0 <= 1'b0;
      hist_en1 <= 1'b0;
      hist_we <= 1'b0;
    end
  end

  // x >> 8 of a 32-bit excess always fits the 24-bit entry field
  assign hist_wdata0 = {snap_excess[1][11:8], snap_excess[0][31:8], snap_gain[2], snap_gain[1], snap_gain[0]};
  assign hist_wdata1 = {4'h0, snap_epoch, snap_excess[2][31:8], snap_excess[1][31:12]};

  spm_sram_1p_512x64 u_hist0 (
    .clk(clk),
    .scan_en(scan_en),
    .en(hist_en0),
    .we(hist_we),
    .addr(hist_addr),
    .wdata(hist_wdata0),
    .rdata(hist_rdata0)
  );

  spm_sram_1p_512x64 u_hist1 (
    .clk(clk),
    .scan_en(scan_en),
    .en(hist_en1),
    .we(hist_we),
    .addr(hist_addr),
    .wdata(hist_wdata1),
    .rdata(hist_rdata1)
  );

  // read data straight into capture flops; the macro output holds between reads
  always_ff @(posedge clk) begin
    hist_capture0 <= hist_rdata0;
    hist_capture1 <= hist_rdata1;
  end

  // ring reads, acknowledged when the capture flops hold the word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_served <= 1'b0;
      ring_stage <= '0;
      mem_ack <= 1'b0;
    end else begin
      ring_served <= mem_req & (ring_served | ring_issue);
      ring_stage <= {ring_stage[0], ring_issue};
      mem_ack <= ring_stage[1];
    end
  end

  // The word select is registered from the address, which stands from
  // before the request rises until the access ends, so the register block's
  // read-back path starts at this unit's own flops.
  logic [1:0] ring_select;

  always_ff @(posedge clk) begin
    ring_select <= mem_addr[1:0];
  end

  always_comb begin
    case (ring_select)
      2'd0: mem_rdata = hist_capture0[31:0];
      2'd1: mem_rdata = hist_capture0[63:32];
      2'd2: mem_rdata = hist_capture1[31:0];
      default: mem_rdata = hist_capture1[63:32];
    endcase
  end

  // gain sums over the logged entries
  // The old entry is on the capture flops from step 3, so the change of
  // every band is registered in step 3 and added to all three sums in step 4.
  logic                   sum_abort;
  logic                   sum_update;
  logic [BANDS-1:0][20:0] gain_sum;
  logic [BANDS-1:0][12:0] gain_change;
  logic [11:0]            gain_old;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_update <= 1'b0;
    end else begin
      sum_update <= step == STEP_SUM;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANDS; b++) begin
      gain_old = snap_full ? hist_capture0[12 * b +: 12] : 12'd0;
      gain_change[b] <= {1'b0, snap_gain[b]} - {1'b0, gain_old};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_abort <= 1'b0;
    end else if (boundary) begin
      sum_abort <= restart;
    end else begin
      sum_abort <= sum_abort | restart;
    end
  end

  // The sums clear a cycle after the restart, because the dividers take them
  // in step 1 and must see them as they stood in the boundary cycle.
  logic sum_clear;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_clear <= 1'b0;
    end else begin
      sum_clear <= restart;
    end
  end

  // Each sum is added in two halves, the low eleven bits in the update cycle
  // and the high ten bits with the registered carry in the next, so that no
  // cycle holds a 21-bit carry chain.
  logic sum_high;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_high <= 1'b0;
    end else begin
      sum_high <= sum_update && !sum_abort && !sum_clear;
    end
  end

  for (genvar b = 0; b < BANDS; b++) begin : g_sum
    logic [20:0] sum;
    logic [11:0] low_sum;
    logic        low_carry;
    logic [9:0]  high_change;

    assign low_sum = {1'b0, sum[10:0]} + {1'b0, gain_change[b][10:0]};

    always_ff @(posedge clk) begin
      low_carry <= low_sum[11];
      high_change <= {{8{gain_change[b][12]}}, gain_change[b][12:11]};
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum <= '0;
      end else if (sum_clear) begin
        sum <= '0;
      end else if (sum_update && !sum_abort) begin
        sum[10:0] <= low_sum[10:0];
      end else if (sum_high) begin
        sum[20:11] <= sum[20:11] + high_change + 10'(low_carry);
      end
    end

    assign gain_sum[b] = sum;
  end

  // mean gain of the logged entries
  logic [BANDS-1:0][11:0] mean;

  for (genvar b = 0; b < BANDS; b++) begin : g_divider
    spm_epoch_divider u_divider (
      .clk(clk),
      .load(divide_load),
      .run(divide),
      .dividend(gain_sum[b]),
      .divisor(snap_count),
      .quotient(mean[b])
    );
  end

  // trends and gain drop, from the quotients held since the division ended
  logic [BANDS-1:0][12:0] trend;
  logic [BANDS-1:0]       below;
  logic [12:0]            trend_word;
  logic                   gain_drop;

  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      trend_word = (snap_count == 10'd0) ? 13'd0 : {1'b0, snap_gain[b]} - {1'b0, mean[b]};
      trend[b] = trend_word;
      below[b] = $signed({trend_word[12], trend_word}) < -$signed({2'b00, snap_gain_thr});
    end
  end

  assign gain_drop = |below;

  // sum limits, added in two halves between the boundary and the record
  logic [BANDS-1:0][31:0] limit;

  for (genvar b = 0; b < BANDS; b++) begin : g_limit
    logic [31:0] excess_word;
    logic [16:0] low;
    logic [16:0] high;

    assign excess_word = snap_excess[b];

    always_ff @(posedge clk) begin
      low <= {1'b0, excess_word[15:0]} + {1'b0, snap_margin[15:0]};
    end

    assign high = {1'b0, excess_word[31:16]} + {1'b0, snap_margin[31:16]} + {16'd0, low[16]};
    assign limit[b] = high[16] ? 32'hFFFF_FFFF : {high[15:0], low[15:0]};
  end

  // epoch record, body on a gated clock enabled in the update cycle
  logic                record_load;
  logic                record_clk;
  logic [EREC_W-1:1]   record_body;
  logic                record_flag;

  assign record_load = step == STEP_RECORD;

  // The gate also opens while reset is asserted, so that a reset held from
  // power-up, which has no falling edge, clears these registers in an
  // event-driven simulation too.
  spm_clock_gate u_record_gate (
    .clk(clk),
    .enable(record_load | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_body <= '0;
    end else begin
      record_body <= {limit[2], limit[1], limit[0],
                      trend[2], trend[1], trend[0],
                      gain_drop, snap_flag, snap_epoch, snap_full};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_flag <= 1'b0;
      erec_update <= 1'b0;
    end else begin
      erec_update <= record_load;
      if (clear) begin
        record_flag <= 1'b0;
      end else if (record_load) begin
        record_flag <= snap_valid;
      end
    end
  end

  assign erec = {record_body, record_flag};
  assign record_valid = record_flag;

endmodule
