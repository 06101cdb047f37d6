module spm_consist
  import spm_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              clear,
  input  logic [15:0]       batch_gap,
  input  logic [4:0]        sum_shift,
  input  logic [7:0]        trend_coef,
  input  logic [3:0]        thr_mult,
  input  logic [15:0]       thr_min,
  input  logic [3:0]        stat_shift,
  input  logic [15:0]       mad_init,
  input  logic [6:0]        fail_count,

  input  logic [EREC_W-1:0] erec,
  input  logic              erec_update,
  input  logic              rate_error,

  input  logic              ch_valid,
  input  logic [23:0]       ch_data,

  output logic              alm_valid,
  output logic [7:0]        alm_vector,
  input  logic              alm_ready,
  output logic              rec_valid,
  output logic [63:0]       rec_data,
  input  logic              rec_ready,
  output logic              alarm_merged,
  output logic              record_dropped,

  input  logic              mem_req,
  input  logic [7:0]        mem_addr,
  output logic              mem_ack,
  output logic [31:0]       mem_rdata
);

  // slot of the consistency pipeline: an estimate, a batch close, or both
  typedef struct packed {
    logic       valid;
    logic       close;
    logic       first;
    logic       update;
    logic       seeded;
    logic [1:0] band;
    logic [7:0] id;
  } slot_t;

  // what the close of a batch carries to the alarm and record
  typedef struct packed {
    logic [2:0]  wideband;
    logic        gain_drop;
    logic        fail_enable;
    logic        record_valid;
    logic        batch_error;
    logic        input_error;
    logic [6:0]  count;
    logic [15:0] epoch;
  } close_t;

  // carry-save step, carry word first
  function automatic logic [47:0] compress(input logic [23:0] x, input logic [23:0] y,
                                           input logic [23:0] z);
    logic [23:0] majority;
    majority = (x & y) | (x & z) | (y & z);
    return {majority[22:0], 1'b0, x ^ y ^ z};
  endfunction

  // |c - m| saturated to 16 bits, both differences formed side by side so
  // that the magnitude needs no serial negation
  function automatic logic [15:0] distance(input logic signed [17:0] centre,
                                           input logic [15:0] mean);
    logic signed [18:0] difference;
    logic signed [18:0] difference_negated;
    logic [18:0]        magnitude;
    difference = $signed({centre[17], centre}) - $signed({3'b000, mean});
    difference_negated = $signed({3'b000, mean}) - $signed({centre[17], centre});
    magnitude = difference[18] ? difference_negated : difference;
    return (|magnitude[18:16]) ? 16'hFFFF : magnitude[15:0];
  endfunction

  // m + ((c - m) >>> s) as m - (m >> s) + (c >> s) - borrow, where the
  // borrow is (c mod 2**s) < (m mod 2**s). The caller passes c >> s,
  // c mod 2**s and two copies of s, one for each half of m >> s. Both
  // carry-ins of the low half are formed, so the borrow compare runs beside
  // the shift and the adders, and the halves are joined by a carry select.
  // The selects are masks, which keeps resource sharing in synthesis from
  // folding the adder pairs into one.
  function automatic logic [15:0] step_toward(input logic [15:0] m, input logic [15:0] target_high,
                                              input logic [15:0] target_low, input logic [7:0] shift,
                                              input logic [15:0] mask);
    logic [15:0] sum;
    logic [15:0] carry;
    logic [15:0] majority;
    logic [15:0] m_high;
    logic [15:0] m_high_lower;
    logic [15:0] m_high_upper;
    logic        no_borrow;
    logic [8:0]  low_plain;
    logic [8:0]  low_plus;
    logic [8:0]  low;
    logic [7:0]  high_plain;
    logic [7:0]  high_plus;
    m_high_lower = m >> shift[3:0];
    m_high_upper = m >> shift[7:4];
    m_high = {m_high_upper[15:8], m_high_lower[7:0]};
    no_borrow = target_low >= (m & mask);
    sum = m ^ ~m_high ^ target_high;
    majority = (m & ~m_high) | (m & target_high) | (~m_high & target_high);
    carry = {majority[14:0], 1'b0};
    low_plain = {1'b0, sum[7:0]} + {1'b0, carry[7:0]};
    low_plus = 9'(({1'b0, sum[7:0], 1'b1} + {1'b0, carry[7:0], 1'b1}) >> 1);
    high_plain = sum[15:8] + carry[15:8];
    high_plus = 8'(({sum[15:8], 1'b1} + {carry[15:8], 1'b1}) >> 1);
    low = ({9{~no_borrow}} & low_plain) | ({9{no_borrow}} & low_plus);
    return {({8{~low[8]}} & high_plain) | ({8{low[8]}} & high_plus), low[7:0]};
  endfunction

  // batch framing on the arriving estimate
  // Only the decisions of the arriving estimate's own cycle use ch_valid.
  // The idle count restarts from the registered estimate a cycle later, and
  // whether the gap is reached is registered a cycle ahead.
  logic [1:0]  ch_band;
  logic        ch_error;
  logic        in_valid;
  logic        batch_open;
  logic [6:0]  batch_count;
  logic [15:0] idle_count;
  logic [15:0] idle_next;
  logic        gap_one;
  logic        gap_idle;
  logic        gap_reached;
  logic        batch_error;
  logic        rate_seen;
  logic        rate_any;
  logic        opening;
  logic        close_count;
  logic        close_gap;
  logic        close_now;
  logic        open_next;
  logic [6:0]  count_next;
  logic        error_next;

  assign ch_band = ch_data[23:22];
  assign ch_error = ch_band == 2'd3;

  assign idle_next = in_valid ? 16'd1 : idle_count + {15'd0, batch_open};
  assign gap_one = batch_gap <= 16'd1;
  assign gap_reached = in_valid ? gap_one : gap_idle;

  assign opening = ch_valid & ~batch_open;
  assign close_count = ch_valid & batch_open & (batch_count == 7'(BATCH_LEN - 1));
  assign close_gap = ~ch_valid & batch_open & gap_reached;
  assign close_now = close_count | close_gap;
  assign open_next = (batch_open | ch_valid) & ~close_now;
  assign count_next = opening ? 7'd1 : batch_count + 7'd1;
  assign error_next = (batch_error & ~opening) | ch_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_open <= 1'b0;
      batch_count <= '0;
      idle_count <= '0;
      gap_idle <= 1'b0;
      batch_error <= 1'b0;
      rate_seen <= 1'b0;
      rate_any <= 1'b0;
    end else begin
      batch_open <= open_next;
      rate_seen <= ~close_now & (rate_seen | rate_error);
      rate_any <= rate_seen | rate_error;
      idle_count <= idle_next;
      gap_idle <= {1'b0, idle_next} + 17'd1 >= {1'b0, batch_gap};
      if (ch_valid) begin
        batch_count <= count_next;
        batch_error <= error_next;
      end
    end
  end

  // epoch record of the batch
  // The copy follows erec in every cycle that leaves no batch open and stops
  // in the cycle of the opening estimate, so a record that first shows in
  // that cycle is not taken.
  logic              record_clk;
  logic [EREC_W-1:0] batch_record;
  logic              record_ok;
  logic              record_full;
  logic [15:0]       record_epoch;
  logic [2:0]        record_wideband;
  logic              record_drop;

  // The gate also opens while reset is asserted, so that a reset held from
  // power-up, which has no falling edge, clears these registers in an
  // event-driven simulation too.
  spm_clock_gate u_record_gate (
    .clk(clk),
    .enable(~open_next | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_record <= '0;
    end else begin
      batch_record <= erec;
    end
  end

  assign record_ok = batch_record[0];
  assign record_full = batch_record[1];
  assign record_epoch = batch_record[17:2];
  assign record_wideband = batch_record[20:18];
  assign record_drop = batch_record[21];

  // band fields of the batch's record, copied in the opening cycle
  // The estimate picks its band's fields a cycle after it arrives, when a
  // close by that estimate may already have moved the record copy on. The
  // trend is held negated for the residual's partial products.
  logic                   band_clk;
  logic [BANDS-1:0][13:0] band_trend;
  logic [BANDS-1:0][31:0] band_limit;

  // The gate also opens while reset is asserted, so that a reset held from
  // power-up, which has no falling edge, clears these registers in an
  // event-driven simulation too.
  spm_clock_gate u_band_gate (
    .clk(clk),
    .enable(opening | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(band_clk)
  );

  always_ff @(posedge band_clk) begin
    for (int b = 0; b < BANDS; b++) begin
      band_trend[b] <= 14'(-$signed(batch_record[22 + 13 * b +: 13]));
      band_limit[b] <= batch_record[61 + 32 * b +: 32];
    end
  end

  // close information, taken while the batch's own record is still held
  close_t close_info;

  always_comb begin
    close_info.wideband = {3{record_ok}} & record_wideband;
    close_info.gain_drop = record_ok & record_full & record_drop;
    close_info.fail_enable = record_ok & record_full;
    close_info.record_valid = record_ok;
    close_info.input_error = 1'b0;
    close_info.batch_error = 1'b0;
    close_info.count = '0;
    close_info.epoch = record_epoch;
  end

  // input register, on the free clock
  logic        in_close;
  logic        in_first;
  logic [7:0]  in_id;
  logic [15:0] in_cn0;
  logic        in_record_ok;
  close_t      in_info;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_close <= 1'b0;
      in_first <= 1'b0;
    end else begin
      in_valid <= ch_valid;
      in_close <= close_now;
      in_first <= opening;
    end
  end

  always_ff @(posedge clk) begin
    in_id <= ch_data[23:16];
    in_cn0 <= ch_data[15:0];
    in_record_ok <= record_ok;
    in_info <= close_info;
  end

  // seeded flags, looked up and set in the input register stage
  slot_t slot1;
  logic  seeded;

  spm_consist_seeded u_seeded (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .id(in_id),
    .set(slot1.update),
    .next_id(ch_data[23:16]),
    .seeded(seeded)
  );

  always_comb begin
    slot1.valid = in_valid;
    slot1.close = in_close;
    slot1.first = in_first;
    slot1.update = in_valid & (in_id[7:6] != 2'd3) & in_record_ok;
    slot1.seeded = seeded;
    slot1.band = in_id[7:6];
    slot1.id = in_id;
  end

  // pipeline clock
  logic  pipe_clk;
  slot_t slot2;
  slot_t slot3;
  slot_t slot4;
  slot_t slot5;
  slot_t slot6;
  slot_t slot7;
  slot_t slot8;

  // The enable is registered a cycle ahead from the stages that feed each
  // register, so only the arriving estimate joins it directly. It is true in
  // the same cycles as the combined form.
  logic pipe_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pipe_busy <= 1'b0;
    end else begin
      pipe_busy <= ch_valid | batch_open | in_valid | in_close
                 | slot2.valid | slot2.close | slot3.valid | slot3.close
                 | slot4.valid | slot4.close | slot5.valid | slot5.close
                 | slot6.valid | slot6.close | slot7.valid | slot7.close;
    end
  end

  // The gate also opens while reset is asserted, so that a reset held from
  // power-up, which has no falling edge, clears these registers in an
  // event-driven simulation too.
  spm_clock_gate u_pipe_gate (
    .clk(clk),
    .enable(ch_valid | pipe_busy | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot2 <= '0;
      slot3 <= '0;
      slot4 <= '0;
      slot5 <= '0;
      slot6 <= '0;
      slot7 <= '0;
      slot8 <= '0;
    end else begin
      slot2 <= slot1;
      slot3 <= slot2;
      slot4 <= slot3;
      slot5 <= slot4;
      slot6 <= slot5;
      slot7 <= slot6;
      slot8 <= slot7;
    end
  end

  // statistics memory, port A read per estimate, port B update
  // The read is skipped while an update of the same word is still in flight.
  // Forwarding supplies that value, the port stays free for the ring, and the
  // update four ahead, which lands in the read cycle, never meets the read.
  logic        update_ahead;
  logic        read_needed;
  logic        ring_served;
  logic        ring_issue;
  logic [1:0]  ring_stage;
  logic        stat_read;
  logic [7:0]  stat_read_addr;
  logic [31:0] stat_rdata;
  logic [31:0] stat_capture;
  logic        estimate_read;
  logic        estimate_word;
  logic [31:0] estimate_capture;
  logic [15:0] stat5_mean;
  logic [31:0] stat6;
  logic [31:0] stat7;
  logic [31:0] stat8;

  assign update_ahead = (slot2.update & (slot2.id == in_id)) | (slot3.update & (slot3.id == in_id))
                      | (slot4.update & (slot4.id == in_id)) | (slot5.update & (slot5.id == in_id));
  assign read_needed = slot1.update & seeded & ~update_ahead;
  assign ring_issue = mem_req & ~ring_served & ~read_needed
                    & ~(slot5.update & (slot5.id == mem_addr));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_read <= 1'b0;
      stat_read_addr <= '0;
      estimate_read <= 1'b0;
      estimate_word <= 1'b0;
    end else begin
      stat_read <= read_needed | ring_issue;
      stat_read_addr <= read_needed ? in_id : mem_addr;
      estimate_read <= read_needed;
      estimate_word <= estimate_read;
    end
  end

  spm_sram_2p_256x32 u_stats (
    .clk(clk),
    .scan_en(scan_en),
    .rd_en(stat_read),
    .rd_addr(stat_read_addr),
    .rd_data(stat_rdata),
    .wr_en(slot6.update),
    .wr_addr(slot6.id),
    .wr_data(stat6)
  );

  // The ring's capture takes every word. The estimates' capture takes only a
  // word read for an estimate, which is an entry already written, and zero
  // otherwise: a word of an entry never written is unknown, and stage 4 works
  // on the capture for every estimate, seeded or not, before the seeded
  // selects drop it. With a known zero there, no unknown value enters the
  // pipeline, in the RTL or in any netlist made from it.
  always_ff @(posedge clk) begin
    stat_capture <= stat_rdata;
    estimate_capture <= stat_rdata & {32{estimate_word}};
  end

  // ring reads, acknowledged when the capture flop holds the word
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

  assign mem_rdata = stat_capture;

  // configuration held next to its use
  // The fields are quasi-static, so a register on the way costs nothing but a
  // cycle after a write, and it keeps the register block's fanout trees off
  // the arithmetic. The statistics shift has one copy per shifter, kept
  // apart in synthesis so that each drives a single shifter.
  logic [7:0]  coefficient;
  logic [4:0]  sum_scale;
  logic [15:0] stat_mask;
  logic [3:0]  threshold_scale;
  logic [15:0] threshold_floor;
  logic [21:0] threshold_offset;

  always_ff @(posedge clk) begin
    coefficient <= trend_coef;
    sum_scale <= sum_shift;
    stat_mask <= ~(16'hFFFF << stat_shift);
    threshold_scale <= thr_mult;
    threshold_floor <= thr_min;
    threshold_offset <= ~{5'd0, threshold_floor, 1'b0} + 22'd4;
  end

  logic [3:0]      target_shift;
  logic [2:0][7:0] mean_shift;
  logic [2:0][7:0] mad_shift;

  (* keep *) always_ff @(posedge clk) begin
    target_shift <= stat_shift;
    for (int i = 0; i < 3; i++) begin
      mean_shift[i] <= {2{stat_shift}};
    end
    for (int i = 0; i < 3; i++) begin
      mad_shift[i] <= {2{stat_shift}};
    end
  end

  // stage 1: band fields and linear power
  // The batch's count and input error registers still hold the closing
  // batch's values in this cycle, a close without an estimate is a close
  // by the gap.
  close_t      info1;
  logic [15:0] cn0_2;
  logic [13:0] trend2;
  logic [31:0] limit2;
  close_t      info2;
  logic [29:0] power4;

  always_comb begin
    info1 = in_info;
    info1.input_error = batch_error;
    info1.batch_error = (in_close & ~in_valid) | batch_error | rate_any;
    info1.count = batch_count;
  end

  always_ff @(posedge pipe_clk) begin
    cn0_2 <= in_cn0;
    info2 <= info1;
    case (in_id[7:6])
      2'd0: begin
        trend2 <= band_trend[0];
        limit2 <= band_limit[0];
      end
      2'd1: begin
        trend2 <= band_trend[1];
        limit2 <= band_limit[1];
      end
      default: begin
        trend2 <= band_trend[2];
        limit2 <= band_limit[2];
      end
    endcase
  end

  spm_consist_linear u_linear (
    .clk(pipe_clk),
    .cn0(in_cn0),
    .power(power4)
  );

  // stage 2: trend term
  // cn0 - ((trend * TREND_COEF) >>> 6) is the top of
  // 64 cn0 + 63 - trend * TREND_COEF, whose partial products of the negated
  // trend are reduced to two rows here and added in the next stage.
  logic [8:0][23:0]   centre_rows;
  logic [23:0]        centre_sum;
  logic [23:0]        centre_carry;
  logic [23:0]        centre_sum3;
  logic [23:0]        centre_carry3;
  logic [15:0]        cn0_3;
  logic [15:0]        mean_target_high4;
  logic [15:0]        mean_target_low4;
  logic [31:0]        limit3;
  close_t             info3;

  always_comb begin
    centre_rows[0] = {2'b00, cn0_2, 6'b111111};
    for (int j = 0; j < 8; j++) begin
      centre_rows[1 + j] = ({{10{trend2[13]}}, trend2} << j) & {24{coefficient[j]}};
    end
  end

  always_comb begin
    logic [23:0] sum_a;
    logic [23:0] carry_a;
    logic [23:0] sum_b;
    logic [23:0] carry_b;
    logic [23:0] sum_c;
    logic [23:0] carry_c;
    logic [23:0] sum_d;
    logic [23:0] carry_d;
    logic [23:0] sum_e;
    logic [23:0] carry_e;
    logic [23:0] sum_f;
    logic [23:0] carry_f;
    {carry_a, sum_a} = compress(centre_rows[0], centre_rows[1], centre_rows[2]);
    {carry_b, sum_b} = compress(centre_rows[3], centre_rows[4], centre_rows[5]);
    {carry_c, sum_c} = compress(centre_rows[6], centre_rows[7], centre_rows[8]);
    {carry_d, sum_d} = compress(sum_a, carry_a, sum_b);
    {carry_e, sum_e} = compress(carry_b, sum_c, carry_c);
    {carry_f, sum_f} = compress(sum_d, carry_d, sum_e);
    {centre_carry, centre_sum} = compress(sum_f, carry_f, carry_e);
  end

  always_ff @(posedge pipe_clk) begin
    centre_sum3 <= centre_sum;
    centre_carry3 <= centre_carry;
    cn0_3 <= cn0_2;
    limit3 <= limit2;
    info3 <= info2;
  end

  // stage 4 and 5: band sums, lower half then upper half
  // Each half is its own accumulate loop, the carry of the lower half goes
  // to the upper half a cycle later. Every band has its own adder, and the
  // keep, write and clear selects are registered a stage ahead, so the loops
  // hold only the adder and the write select.
  logic [BANDS-1:0]       low_keep4;
  logic [BANDS-1:0]       low_write4;
  logic [BANDS-1:0]       low_clear4;
  logic [BANDS-1:0]       high_keep5;
  logic [BANDS-1:0]       high_write5;
  logic [BANDS-1:0]       high_clear5;
  logic [BANDS-1:0][17:0] low_sum;
  logic [BANDS-1:0][17:0] high_sum;
  logic [BANDS-1:0][17:0] low_next;
  logic [BANDS-1:0][17:0] high_next;
  logic [BANDS-1:0]       low_carry;
  logic                   carry5;
  logic [11:0]            power_high5;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_keep4 <= '0;
      low_write4 <= '0;
      low_clear4 <= '0;
      high_keep5 <= '0;
      high_write5 <= '0;
      high_clear5 <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        low_keep4[b] <= (slot3.band == 2'(b)) & ~slot3.first;
        low_write4[b] <= slot3.valid & (slot3.band == 2'(b));
        low_clear4[b] <= slot3.valid & slot3.first & (slot3.band != 2'(b));
        high_keep5[b] <= (slot4.band == 2'(b)) & ~slot4.first;
        high_write5[b] <= slot4.valid & (slot4.band == 2'(b));
        high_clear5[b] <= slot4.valid & slot4.first & (slot4.band != 2'(b));
      end
    end
  end

  // The upper half takes the carry in the spare bit of {sum, carry} plus
  // {power, 1}, which keeps it a single adder.
  always_comb begin
    for (int b = 0; b < BANDS; b++) begin
      logic [18:0] low_total;
      logic [18:0] high_total;
      low_total = {1'b0, low_sum[b] & {18{low_keep4[b]}}} + {1'b0, power4[17:0]};
      high_total = {high_sum[b] & {18{high_keep5[b]}}, carry5} + {6'd0, power_high5, 1'b1};
      low_next[b] = low_total[17:0];
      high_next[b] = high_total[18:1];
      low_carry[b] = low_write4[b] & low_total[18];
    end
  end

  always_ff @(posedge pipe_clk) begin
    carry5 <= |low_carry;
    power_high5 <= power4[29:18];
  end

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      low_sum <= '0;
      high_sum <= '0;
    end else begin
      for (int b = 0; b < BANDS; b++) begin
        if (low_write4[b]) begin
          low_sum[b] <= low_next[b];
        end else if (low_clear4[b]) begin
          low_sum[b] <= '0;
        end
        if (high_write5[b]) begin
          high_sum[b] <= high_next[b];
        end else if (high_clear5[b]) begin
          high_sum[b] <= '0;
        end
      end
    end
  end

  // forwarding selects, from the updates up to four estimates ahead
  // match3 pairs the stage 2 estimate with the updates two to four ahead
  // and follows it into stage 4, match_near pairs it with the next one.
  logic [2:0]  match3;
  logic [2:0]  match4;
  logic        match_near4;
  logic        older_hit4;
  logic        source_near4;
  logic        source_older4;
  logic [15:0] older_mean4;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      match3 <= '0;
      match4 <= '0;
      match_near4 <= 1'b0;
      older_hit4 <= 1'b0;
    end else begin
      match3[0] <= slot4.update & (slot4.id == slot2.id);
      match3[1] <= slot5.update & (slot5.id == slot2.id);
      match3[2] <= slot6.update & (slot6.id == slot2.id);
      match4 <= match3;
      match_near4 <= slot4.update & (slot4.id == slot3.id);
      older_hit4 <= |match3;
    end
  end

  // copies of the two selects for the residual's source pick alone, kept
  // apart in synthesis from the fanout of the mean update's selects
  (* keep *) always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      source_near4 <= 1'b0;
      source_older4 <= 1'b0;
    end else begin
      source_near4 <= slot4.update & (slot4.id == slot3.id);
      source_older4 <= |match3;
    end
  end

  // newest older mean, picked a cycle ahead of its use
  always_ff @(posedge pipe_clk) begin
    if (match3[0]) begin
      older_mean4 <= stat5_mean;
    end else if (match3[1]) begin
      older_mean4 <= stat6[15:0];
    end else begin
      older_mean4 <= stat7[15:0];
    end
  end

  // stage 4: mean update, residual, sum limit flags
  logic [23:0]        centre_total;
  logic signed [17:0] centre4;
  logic [15:0]        cn0_4;
  logic [31:0]        limit4;
  close_t             info4;
  logic [15:0]        memory_mean;
  logic [15:0]        older_mad;
  logic [15:0]        near_mean_next;
  logic [15:0]        older_mean_next;
  logic [15:0]        memory_mean_next;
  logic               pick_near_mean;
  logic               pick_older_mean;
  logic               pick_memory_mean;
  logic [15:0]        mean_next;
  logic [15:0]        near_error;
  logic [15:0]        older_error;
  logic [15:0]        memory_error;
  logic [15:0]        error_size;

  assign centre_total = centre_sum3 + centre_carry3;

  always_ff @(posedge pipe_clk) begin
    centre4 <= centre_total[23:6];
    cn0_4 <= cn0_3;
    mean_target_high4 <= cn0_3 >> target_shift;
    mean_target_low4 <= cn0_3 & stat_mask;
    limit4 <= limit3;
    info4 <= info3;
  end

  assign memory_mean = estimate_capture[15:0];

  // One candidate mean per source, each from a register, so the loop
  // through stat5_mean holds only its own update and the final mask.
  assign near_mean_next = step_toward(stat5_mean, mean_target_high4, mean_target_low4,
                                      mean_shift[0], stat_mask);
  assign older_mean_next = step_toward(older_mean4, mean_target_high4, mean_target_low4,
                                       mean_shift[1], stat_mask);
  assign memory_mean_next = step_toward(memory_mean, mean_target_high4, mean_target_low4,
                                        mean_shift[2], stat_mask);

  assign pick_near_mean = slot4.seeded & match_near4;
  assign pick_older_mean = slot4.seeded & ~match_near4 & older_hit4;
  assign pick_memory_mean = slot4.seeded & ~match_near4 & ~older_hit4;
  assign mean_next = ({16{pick_near_mean}} & near_mean_next)
                   | ({16{pick_older_mean}} & older_mean_next)
                   | ({16{pick_memory_mean}} & memory_mean_next)
                   | ({16{~slot4.seeded}} & cn0_4);

  // r = cn0 - mean - e, one saturated magnitude per mean source
  // The source is picked after the subtraction, so the select's fanout tree
  // runs beside the adders rather than ahead of them. The pick is a mask, to
  // keep resource sharing from moving it back in front.
  assign near_error = distance(centre4, stat5_mean);
  assign older_error = distance(centre4, older_mean4);
  assign memory_error = distance(centre4, memory_mean);
  assign error_size = ({16{source_near4}} & near_error)
                    | ({16{~source_near4 & source_older4}} & older_error)
                    | ({16{~source_near4 & ~source_older4}} & memory_error);

  // spread source for stage 5 other than the update just ahead
  always_comb begin
    if (match4[0]) begin
      older_mad = stat6[31:16];
    end else if (match4[1]) begin
      older_mad = stat7[31:16];
    end else if (match4[2]) begin
      older_mad = stat8[31:16];
    end else begin
      older_mad = estimate_capture[31:16];
    end
  end

  // sum limit per estimate, L > ((limit << SUM_SHIFT) | ones) in halves
  // The upper half in stage 6 and the lower half held since stage 5 both
  // include exactly the estimates up to this one.
  logic [62:0] limit_shifted;
  logic [35:0] sum_limit5;
  logic        sum_never5;
  logic [17:0] limit_high6;
  logic        limit_never6;
  logic [17:0] low_current;
  logic        low_over6;
  logic [17:0] high_current;
  logic        sum_over;
  logic        batch_over;

  assign limit_shifted = {31'd0, limit4} << sum_scale;

  always_ff @(posedge pipe_clk) begin
    sum_limit5 <= limit_shifted[35:0] | 36'((37'd1 << sum_scale) - 37'd1);
    sum_never5 <= |limit_shifted[62:36];
    limit_high6 <= sum_limit5[35:18];
    limit_never6 <= sum_never5;
  end

  always_comb begin
    case (slot5.band)
      2'd0: low_current = low_sum[0];
      2'd1: low_current = low_sum[1];
      default: low_current = low_sum[2];
    endcase
    case (slot6.band)
      2'd0: high_current = high_sum[0];
      2'd1: high_current = high_sum[1];
      default: high_current = high_sum[2];
    endcase
  end

  always_ff @(posedge pipe_clk) begin
    low_over6 <= low_current > sum_limit5[17:0];
  end

  assign sum_over = (slot6.band != 2'd3) & ~limit_never6
                  & ((high_current > limit_high6) | ((high_current == limit_high6) & low_over6));

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_over <= 1'b0;
    end else if (slot6.valid) begin
      batch_over <= (batch_over & ~slot6.first) | sum_over;
    end
  end

  // sum of the three bands for the record, in the same halves
  // The sum of 64 estimates stays below 2**36, so the record field never
  // saturates.
  logic [19:0] total_low6;
  logic [19:0] total_high;
  logic [19:0] total7;

  always_ff @(posedge pipe_clk) begin
    total_low6 <= {2'd0, low_sum[0]} + {2'd0, low_sum[1]} + {2'd0, low_sum[2]};
  end

  assign total_high = {2'd0, high_sum[0]} + {2'd0, high_sum[1]} + {2'd0, high_sum[2]}
                    + {18'd0, total_low6[19:18]};

  always_ff @(posedge pipe_clk) begin
    total7 <= {total_high[17:0], total_low6[17:16]};
  end

  // stage 5: spread update, threshold
  logic [15:0]        error5;
  logic [15:0]        mad5_older;
  logic               match5;
  close_t             info5;
  logic [15:0]        error_shift_lower;
  logic [15:0]        error_shift_upper;
  logic [15:0]        error_high;
  logic [15:0]        error_low;
  logic [15:0]        near_mad_next;
  logic [15:0]        older_mad_next;
  logic               pick_near_mad;
  logic               pick_older_mad;
  logic [15:0]        mad_next;
  logic [15:0]        mad_source;
  logic [5:0][21:0]   threshold_rows;
  logic [21:0]        threshold_sum;
  logic [21:0]        threshold_carry;

  always_ff @(posedge pipe_clk) begin
    stat5_mean <= mean_next;
    error5 <= error_size;
    mad5_older <= older_mad;
    match5 <= match_near4;
    info5 <= info4;
  end

  assign error_shift_lower = error5 >> mad_shift[0][3:0];
  assign error_shift_upper = error5 >> mad_shift[0][7:4];
  assign error_high = {error_shift_upper[15:8], error_shift_lower[7:0]};
  assign error_low = error5 & stat_mask;
  assign near_mad_next = step_toward(stat6[31:16], error_high, error_low, mad_shift[1], stat_mask);
  assign older_mad_next = step_toward(mad5_older, error_high, error_low, mad_shift[2], stat_mask);

  assign pick_near_mad = slot5.seeded & match5;
  assign pick_older_mad = slot5.seeded & ~match5;
  assign mad_next = ({16{pick_near_mad}} & near_mad_next)
                  | ({16{pick_older_mad}} & older_mad_next)
                  | ({16{~slot5.seeded}} & mad_init);

  // threshold test as a sign, a > ((mad * THR_MULT) >> 1) + THR_MIN
  // exactly when 2a - 2 THR_MIN - mad * THR_MULT - 1 >= 0. The partial
  // products go in negated, and threshold_offset holds -2 THR_MIN - 1 plus
  // the four ones of their negation. The rows are reduced to two here and
  // added in the next stage.
  assign mad_source = ({16{match5}} & stat6[31:16]) | ({16{~match5}} & mad5_older);

  always_comb begin
    threshold_rows[0] = {5'd0, error5, 1'b0};
    threshold_rows[1] = threshold_offset;
    for (int j = 0; j < 4; j++) begin
      threshold_rows[2 + j] = ~({6'd0, mad_source & {16{threshold_scale[j]}}} << j);
    end
  end

  always_comb begin
    logic [23:0] sum_a;
    logic [23:0] carry_a;
    logic [23:0] sum_b;
    logic [23:0] carry_b;
    logic [23:0] sum_c;
    logic [23:0] carry_c;
    logic [23:0] sum_d;
    logic [23:0] carry_d;
    {carry_a, sum_a} = compress(24'(threshold_rows[0]), 24'(threshold_rows[1]), 24'(threshold_rows[2]));
    {carry_b, sum_b} = compress(24'(threshold_rows[3]), 24'(threshold_rows[4]), 24'(threshold_rows[5]));
    {carry_c, sum_c} = compress(sum_a, carry_a, sum_b);
    {carry_d, sum_d} = compress(sum_c, carry_c, carry_b);
    threshold_sum = sum_d[21:0];
    threshold_carry = carry_d[21:0];
  end

  // stage 6: statistics write, threshold test, failure count
  logic [21:0] threshold_sum6;
  logic [21:0] threshold_carry6;
  logic [21:0] threshold_margin;
  close_t      info6;
  logic        fail;
  logic [6:0]  fail_total;

  always_ff @(posedge pipe_clk) begin
    stat6 <= {mad_next, stat5_mean};
    threshold_sum6 <= threshold_sum;
    threshold_carry6 <= threshold_carry;
    info6 <= info5;
  end

  assign threshold_margin = threshold_sum6 + threshold_carry6;
  assign fail = slot6.update & slot6.seeded & ~threshold_margin[21];

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_total <= '0;
    end else if (slot6.valid) begin
      fail_total <= (slot6.first ? 7'd0 : fail_total) + {6'd0, fail};
    end
  end

  // stage 7: alarm and record of the closing batch
  close_t      info7;
  logic [7:0]  alarm;
  logic [63:0] record;

  always_ff @(posedge pipe_clk) begin
    stat7 <= stat6;
    stat8 <= stat7;
    info7 <= info6;
  end

  always_comb begin
    alarm[2:0] = info7.wideband;
    alarm[3] = info7.record_valid & batch_over;
    alarm[4] = info7.fail_enable & (fail_count != 7'd0) & (fail_total >= fail_count);
    alarm[5] = info7.gain_drop;
    alarm[6] = info7.batch_error;
    alarm[7] = |alarm[5:0];
  end

  assign record = {4'd0, total7, info7.input_error, info7.count, info7.record_valid,
                   fail_total, info7.epoch, alarm};

  // output queues on the free clock
  spm_consist_queue #(
    .WIDTH(8),
    .MERGE(1'b1)
  ) u_alarm_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(slot7.close),
    .push_data(alarm),
    .ready(alm_ready),
    .valid(alm_valid),
    .data(alm_vector),
    .overflow(alarm_merged)
  );

  spm_consist_queue #(
    .WIDTH(64),
    .MERGE(1'b0)
  ) u_record_queue (
    .clk(clk),
    .rst_n(rst_n),
    .push(slot7.close),
    .push_data(record),
    .ready(rec_ready),
    .valid(rec_valid),
    .data(rec_data),
    .overflow(record_dropped)
  );

endmodule
