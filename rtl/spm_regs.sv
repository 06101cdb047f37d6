module spm_regs
  import spm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        ring_running,

  input  logic        req_async,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        ack,
  output logic [31:0] rsp_rdata,
  output logic        rsp_error,

  output logic        win_en,
  output logic        clear,
  output logic [7:0]  fft_scale,
  output logic [3:0]  avg_shift,
  output logic [7:0]  floor_rise,
  output logic [23:0] epoch_len,
  output logic [3:0]  hist_m,
  output logic        hist_m_written,
  output logic [15:0] batch_gap,
  output logic [95:0] excess_thr,
  output logic [31:0] sum_margin,
  output logic [4:0]  sum_shift,
  output logic [11:0] gain_thr,
  output logic [7:0]  trend_coef,
  output logic [3:0]  thr_mult,
  output logic [15:0] thr_min,
  output logic [3:0]  stat_shift,
  output logic [15:0] mad_init,
  output logic [6:0]  fail_count,

  input  logic        alarm_merged,
  input  logic        record_dropped,
  input  logic        rate_error,
  input  logic        fft_saturated,
  input  logic        record_valid,
  input  logic        history_full,
  input  logic [15:0] epoch_num,
  input  logic [47:0] frames,
  input  logic [47:0] refresh_max,

  output logic        win_mem_req,
  output logic        win_mem_we,
  output logic [7:0]  win_mem_addr,
  output logic [15:0] win_mem_wdata,
  input  logic        win_mem_ack,
  input  logic [15:0] win_mem_rdata,

  output logic        pwr_mem_req,
  output logic [10:0] pwr_mem_addr,
  input  logic        pwr_mem_ack,
  input  logic [31:0] pwr_mem_rdata,

  output logic        hist_mem_req,
  output logic [10:0] hist_mem_addr,
  input  logic        hist_mem_ack,
  input  logic [31:0] hist_mem_rdata,

  output logic        stat_mem_req,
  output logic [7:0]  stat_mem_addr,
  input  logic        stat_mem_ack,
  input  logic [31:0] stat_mem_rdata
);

  localparam int REGISTERS = 31;

  // request from the ring node
  logic request;

  spm_sync2 u_req_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(req_async),
    .q(request)
  );

  // arming
  // After a core reset the core takes no request for 64 cycles, longer than
  // the ring node takes to see that reset (three ring cycles) and drop every
  // request that was high at the reset or raised before it saw it. A request
  // still high after that is a new one. While the ring node is in reset the
  // core is disarmed, and it arms again only once it has seen the request
  // low, so a request of either domain's past is never replayed.
  logic [5:0] settle;
  logic       settled;
  logic       armed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      settle <= '0;
      settled <= 1'b0;
      armed <= 1'b0;
    end else begin
      if (!settled) begin
        settle <= settle + 6'd1;
      end
      if (settle == 6'd63) begin
        settled <= 1'b1;
      end
      if (!ring_running) begin
        armed <= 1'b0;
      end else if (settle == 6'd63 && !settled) begin
        armed <= 1'b1;
      end else if (settled && !request) begin
        armed <= 1'b1;
      end
    end
  end

  // access sequence
  typedef enum logic [2:0] {
    S_IDLE,
    S_DECODE,
    S_ACCESS,
    S_MEMORY,
    S_RESPONSE,
    S_ACKNOWLEDGE
  } state_t;

  state_t state;
  logic   take;
  logic   orphan;

  assign take = (state == S_IDLE) & armed & ring_running & request;

  // payload, stable in the ring domain while the request is high
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;

  always_ff @(posedge clk) begin
    if (take) begin
      access_write <= req_write;
      access_addr <= req_addr;
      access_wdata <= req_wdata;
    end
  end

  // address decode
  logic [4:0]  index;
  logic        register_space;
  logic        register_read_only;
  logic        hit_window;
  logic        hit_power;
  logic        hit_history;
  logic        hit_stats;
  logic        decode_error;
  logic [23:0] clamped_epoch_len;
  logic [3:0]  clamped_hist_m;
  logic [15:0] clamped_batch_gap;
  logic [31:0] decode_value;

  assign index = access_addr[4:0];
  assign register_space = (access_addr[15:5] == 11'd0) & (index < 5'(REGISTERS));
  assign register_read_only = (index == A_ID[4:0]) | (index >= A_CNT_MERGED[4:0]);
  assign hit_window = access_addr[15:8] == W_WINDOW[15:8];
  assign hit_power = (access_addr[15:11] == W_AVERAGE[15:11]) & (access_addr[9:8] != 2'd3);
  assign hit_history = access_addr[15:11] == W_HISTORY[15:11];
  assign hit_stats = access_addr[15:8] == W_STATS[15:8];

  assign decode_error = ~(register_space | hit_window | hit_power | hit_history | hit_stats)
                      | (access_write & register_space & register_read_only)
                      | (access_write & (hit_power | hit_history | hit_stats));

  assign clamped_epoch_len = (access_wdata[23:0] < EPOCH_LEN_MIN) ? EPOCH_LEN_MIN : access_wdata[23:0];
  assign clamped_hist_m = (access_wdata[3:0] > HIST_M_MAX) ? HIST_M_MAX : access_wdata[3:0];
  assign clamped_batch_gap = (access_wdata[15:0] == 16'd0) ? 16'd1 : access_wdata[15:0];

  always_comb begin
    decode_value = access_wdata;
    if (index == A_EPOCH_LEN[4:0]) begin
      decode_value = {8'd0, clamped_epoch_len};
    end
    if (index == A_HIST_M[4:0]) begin
      decode_value = {28'd0, clamped_hist_m};
    end
    if (index == A_BATCH_GAP[4:0]) begin
      decode_value = {16'd0, clamped_batch_gap};
    end
  end

  // decoded access
  logic [REGISTERS-1:0] select;
  logic [31:0]          write_value;
  logic                 access_error;
  logic                 target_window;
  logic                 target_power;
  logic                 target_history;
  logic                 target_stats;
  logic                 target_floor;
  logic                 config_write;

  always_ff @(posedge clk) begin
    if (state == S_DECODE) begin
      for (int i = 0; i < REGISTERS; i++) begin
        select[i] <= register_space & (index == 5'(i));
      end
      write_value <= decode_value;
      access_error <= decode_error;
      target_window <= hit_window;
      target_power <= hit_power;
      target_history <= hit_history;
      target_stats <= hit_stats;
      target_floor <= access_addr[10];
    end
  end

  // enable of the configuration clock gate, high in the access cycle only
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_write <= 1'b0;
    end else begin
      config_write <= (state == S_DECODE) & access_write & register_space & ~register_read_only
                    & (index != A_STATUS[4:0]);
    end
  end

  // sequencer
  // an access whose ring node was reset meanwhile completes without an
  // acknowledge. the node that asked for it is gone, and a new request may
  // already be up that must not take this response.
  logic memory_ack;
  logic deliver;

  assign memory_ack = (win_mem_req & win_mem_ack)
                    | (pwr_mem_req & pwr_mem_ack)
                    | (hist_mem_req & hist_mem_ack)
                    | (stat_mem_req & stat_mem_ack);
  assign deliver = ~orphan & ring_running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_IDLE;
      orphan <= 1'b0;
      ack <= 1'b0;
      win_mem_req <= 1'b0;
      pwr_mem_req <= 1'b0;
      hist_mem_req <= 1'b0;
      stat_mem_req <= 1'b0;
    end else begin
      case (state)
        S_IDLE: begin
          orphan <= 1'b0;
          if (take) begin
            state <= S_DECODE;
          end
        end
        S_DECODE: begin
          orphan <= orphan | ~ring_running;
          if (!decode_error && !register_space) begin
            win_mem_req <= hit_window;
            pwr_mem_req <= hit_power;
            hist_mem_req <= hit_history;
            stat_mem_req <= hit_stats;
            state <= S_MEMORY;
          end else begin
            state <= S_ACCESS;
          end
        end
        S_ACCESS: begin
          orphan <= orphan | ~ring_running;
          state <= S_RESPONSE;
        end
        S_MEMORY: begin
          orphan <= orphan | ~ring_running;
          if (memory_ack) begin
            win_mem_req <= 1'b0;
            pwr_mem_req <= 1'b0;
            hist_mem_req <= 1'b0;
            stat_mem_req <= 1'b0;
            state <= S_RESPONSE;
          end
        end
        S_RESPONSE: begin
          ack <= deliver;
          state <= deliver ? S_ACKNOWLEDGE : S_IDLE;
        end
        S_ACKNOWLEDGE: begin
          if (!request) begin
            ack <= 1'b0;
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // memory port payload
  assign win_mem_we = access_write;
  assign win_mem_addr = access_addr[7:0];
  assign win_mem_wdata = access_wdata[15:0];
  assign pwr_mem_addr = access_addr[10:0];
  assign hist_mem_addr = access_addr[10:0];
  assign stat_mem_addr = access_addr[7:0];

  // configuration registers
  logic config_clk;

  // The gate also opens while reset is asserted, so that a reset held from
  // power-up, which has no falling edge, clears these registers in an
  // event-driven simulation too.
  spm_clock_gate u_config_gate (
    .clk(clk),
    .enable(config_write | ~rst_n),
    .test_enable(scan_en),
    .gated_clk(config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_en <= 1'b0;
      fft_scale <= RST_FFT_SCALE;
      avg_shift <= RST_AVG_SHIFT;
      floor_rise <= RST_FLOOR_RISE;
      epoch_len <= RST_EPOCH_LEN;
      hist_m <= RST_HIST_M;
      batch_gap <= RST_BATCH_GAP;
      excess_thr <= {3{RST_EXCESS_THR}};
      sum_margin <= RST_SUM_MARGIN;
      sum_shift <= RST_SUM_SHIFT;
      gain_thr <= RST_GAIN_THR;
      trend_coef <= RST_TREND_COEF;
      thr_mult <= RST_THR_MULT;
      thr_min <= RST_THR_MIN;
      stat_shift <= RST_STAT_SHIFT;
      mad_init <= RST_MAD_INIT;
      fail_count <= RST_FAIL_COUNT;
    end else begin
      if (select[A_CTRL[4:0]]) begin
        win_en <= write_value[0];
      end
      if (select[A_FFT_SCALE[4:0]]) begin
        fft_scale <= write_value[7:0];
      end
      if (select[A_AVG_SHIFT[4:0]]) begin
        avg_shift <= write_value[3:0];
      end
      if (select[A_FLOOR_RISE[4:0]]) begin
        floor_rise <= write_value[7:0];
      end
      if (select[A_EPOCH_LEN[4:0]]) begin
        epoch_len <= write_value[23:0];
      end
      if (select[A_HIST_M[4:0]]) begin
        hist_m <= write_value[3:0];
      end
      if (select[A_BATCH_GAP[4:0]]) begin
        batch_gap <= write_value[15:0];
      end
      if (select[A_EXCESS_THR0[4:0]]) begin
        excess_thr[31:0] <= write_value;
      end
      if (select[A_EXCESS_THR1[4:0]]) begin
        excess_thr[63:32] <= write_value;
      end
      if (select[A_EXCESS_THR2[4:0]]) begin
        excess_thr[95:64] <= write_value;
      end
      if (select[A_SUM_MARGIN[4:0]]) begin
        sum_margin <= write_value;
      end
      if (select[A_SUM_SHIFT[4:0]]) begin
        sum_shift <= write_value[4:0];
      end
      if (select[A_GAIN_THR[4:0]]) begin
        gain_thr <= write_value[11:0];
      end
      if (select[A_TREND_COEF[4:0]]) begin
        trend_coef <= write_value[7:0];
      end
      if (select[A_THR_MULT[4:0]]) begin
        thr_mult <= write_value[3:0];
      end
      if (select[A_THR_MIN[4:0]]) begin
        thr_min <= write_value[15:0];
      end
      if (select[A_STAT_SHIFT[4:0]]) begin
        stat_shift <= write_value[3:0];
      end
      if (select[A_MAD_INIT[4:0]]) begin
        mad_init <= write_value[15:0];
      end
      if (select[A_FAIL_COUNT[4:0]]) begin
        fail_count <= write_value[6:0];
      end
    end
  end

  // write strobes outside the gated bank
  logic write_strobe;
  logic status_write;

  assign write_strobe = (state == S_ACCESS) & access_write & ~access_error;
  assign status_write = write_strobe & select[A_STATUS[4:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear <= 1'b0;
      hist_m_written <= 1'b0;
    end else begin
      clear <= write_strobe & select[A_CTRL[4:0]] & write_value[1];
      hist_m_written <= write_strobe & select[A_HIST_M[4:0]];
    end
  end

  // sticky status
  // an event in the cycle of its clearing write is kept
  logic [3:0] status_flags;
  logic [3:0] status_events;

  assign status_events = {fft_saturated, rate_error, record_dropped, alarm_merged};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_flags <= 4'd0;
    end else if (status_write) begin
      status_flags <= (status_flags & ~write_value[3:0]) | status_events;
    end else begin
      status_flags <= status_flags | status_events;
    end
  end

  // event counters
  logic [15:0] count_merged;
  logic [15:0] count_dropped;
  logic [15:0] count_rate;

  spm_regs_counter u_count_merged (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .event_pulse(alarm_merged),
    .count(count_merged)
  );

  spm_regs_counter u_count_dropped (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .event_pulse(record_dropped),
    .count(count_dropped)
  );

  spm_regs_counter u_count_rate (
    .clk(clk),
    .rst_n(rst_n),
    .clear(clear),
    .event_pulse(rate_error),
    .count(count_rate)
  );

  // register read
  logic [31:0] register_value [REGISTERS];
  logic [31:0] read_value;

  always_comb begin
    for (int i = 0; i < REGISTERS; i++) begin
      register_value[i] = 32'd0;
    end
    register_value[A_ID[4:0]] = ID_VALUE;
    register_value[A_CTRL[4:0]][0] = win_en;
    register_value[A_STATUS[4:0]][5:0] = {history_full, record_valid, status_flags};
    register_value[A_FFT_SCALE[4:0]][7:0] = fft_scale;
    register_value[A_AVG_SHIFT[4:0]][3:0] = avg_shift;
    register_value[A_FLOOR_RISE[4:0]][7:0] = floor_rise;
    register_value[A_EPOCH_LEN[4:0]][23:0] = epoch_len;
    register_value[A_HIST_M[4:0]][3:0] = hist_m;
    register_value[A_BATCH_GAP[4:0]][15:0] = batch_gap;
    register_value[A_EXCESS_THR0[4:0]] = excess_thr[31:0];
    register_value[A_EXCESS_THR1[4:0]] = excess_thr[63:32];
    register_value[A_EXCESS_THR2[4:0]] = excess_thr[95:64];
    register_value[A_SUM_MARGIN[4:0]] = sum_margin;
    register_value[A_SUM_SHIFT[4:0]][4:0] = sum_shift;
    register_value[A_GAIN_THR[4:0]][11:0] = gain_thr;
    register_value[A_TREND_COEF[4:0]][7:0] = trend_coef;
    register_value[A_THR_MULT[4:0]][3:0] = thr_mult;
    register_value[A_THR_MIN[4:0]][15:0] = thr_min;
    register_value[A_STAT_SHIFT[4:0]][3:0] = stat_shift;
    register_value[A_MAD_INIT[4:0]][15:0] = mad_init;
    register_value[A_FAIL_COUNT[4:0]][6:0] = fail_count;
    register_value[A_CNT_MERGED[4:0]][15:0] = count_merged;
    register_value[A_CNT_DROPPED[4:0]][15:0] = count_dropped;
    register_value[A_CNT_RATE[4:0]][15:0] = count_rate;
    register_value[A_FRAMES0[4:0]][15:0] = frames[15:0];
    register_value[A_FRAMES1[4:0]][15:0] = frames[31:16];
    register_value[A_FRAMES2[4:0]][15:0] = frames[47:32];
    register_value[A_REFRESH_MAX0[4:0]][15:0] = refresh_max[15:0];
    register_value[A_REFRESH_MAX1[4:0]][15:0] = refresh_max[31:16];
    register_value[A_REFRESH_MAX2[4:0]][15:0] = refresh_max[47:32];
    register_value[A_EPOCH_NUM[4:0]][15:0] = epoch_num;
  end

  always_comb begin
    read_value = 32'd0;
    for (int i = 0; i < REGISTERS; i++) begin
      read_value = read_value | (register_value[i] & {32{select[i]}});
    end
  end

  // memory read data, valid in the acknowledge cycle only
  logic [31:0] memory_value;

  always_comb begin
    memory_value = 32'd0;
    if (target_window) begin
      memory_value[15:0] = win_mem_rdata;
    end
    if (target_power) begin
      memory_value = pwr_mem_rdata;
      if (target_floor) begin
        memory_value[31:16] = 16'd0;
      end
    end
    if (target_history) begin
      memory_value = hist_mem_rdata;
    end
    if (target_stats) begin
      memory_value = stat_mem_rdata;
    end
  end

  // response payload, loaded a cycle before ack rises
  // The two load conditions come from flags of their own, which are high
  // exactly in the ACCESS and in the MEMORY state, so that the state
  // register's fanout stays off the 33 loads.
  logic access_cycle;
  logic memory_cycle;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      access_cycle <= 1'b0;
      memory_cycle <= 1'b0;
    end else begin
      access_cycle <= (state == S_DECODE) & (decode_error | register_space);
      memory_cycle <= ((state == S_DECODE) & ~decode_error & ~register_space)
                    | ((state == S_MEMORY) & ~memory_ack);
    end
  end

  always_ff @(posedge clk) begin
    if (access_cycle) begin
      rsp_rdata <= read_value;
      rsp_error <= access_error;
    end else if (memory_cycle && memory_ack) begin
      rsp_rdata <= memory_value;
      rsp_error <= 1'b0;
    end
  end

endmodule
