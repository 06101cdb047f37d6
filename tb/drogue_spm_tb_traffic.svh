  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_ring(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_until_cycle(input longint target);
    while (cycle < target) @(negedge clk);
  endtask

  // inputs driven at a falling edge are taken from the third rising edge
  task automatic wait_core_live();
    @(negedge clk);
    while (!rst_n || core_edges < 2) @(negedge clk);
  endtask

  // resets
  longint release_cycle = 0;

  task automatic power_up();
    #(1.0);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_ring(3);
    #(1.0);
    ring_rst_n = 1'b1;
    release_core();
    ring_forget();
    wait_ring(4);
  endtask

  // Releases rst_n 1 ns after a falling edge of clk, so the next rising
  // edge is the first after the release. release_cycle holds the cycle
  // number of that falling edge.
  task automatic release_core();
    @(negedge clk);
    release_cycle = cycle;
    #(1.0);
    rst_n = 1'b1;
    wait_core_live();
  endtask

  task automatic core_reset_cycles(input int cycles);
    @(negedge clk);
    #(1.0);
    rst_n = 1'b0;
    wait_cycles(cycles);
    release_core();
  endtask

  task automatic ring_reset_cycles(input int cycles);
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    wait_ring(cycles);
    #(1.0);
    ring_rst_n = 1'b1;
    wait_ring(4);
    ring_forget();
  endtask

  // front end words
  bit          words_stop = 1'b0;
  int          words_running = 0;
  bit          words_from_file = 1'b0;
  bit          words_full_scale = 1'b0;
  int          words_square_period = 0;
  bit          words_fixed = 1'b0;
  logic [71:0] word_fixed = '0;
  logic [35:0] word_gain = 36'h600_500_400;

  function automatic logic [71:0] random_word();
    logic [71:0] word;
    for (int i = 0; i < 6; i++) word[12 * i +: 12] = 12'(int'($urandom_range(0, 1023)) - 512);
    return word;
  endfunction

  // Cycles between words carry random data and gains with fe_valid low, so a
  // unit that takes them shows. One process drives the words for every caller.
  int word_count_request = 0;
  int word_spacing_request = 3;
  int word_first_request = 0;
  bit word_request = 1'b0;

  always begin
    wait (word_request);
    for (int w = 0; w < word_count_request && !words_stop; w++) begin
      @(negedge clk);
      fe_valid = 1'b1;
      if (words_square_period > 0) fe_data = {3{12'h000, ((w % words_square_period) < words_square_period / 2) ? 12'h7FF : 12'h801}};
      else if (words_full_scale) fe_data = {6{12'h7FF}};
      else if (words_fixed) fe_data = word_fixed;
      else fe_data = words_from_file ? word_file[(word_first_request + w) % WORD_COUNT][71:0] : random_word();
      fe_gain = word_gain;
      for (int s = 1; s < word_spacing_request && !words_stop; s++) begin
        @(negedge clk);
        fe_valid = 1'b0;
        fe_data = {8'($urandom), $urandom, $urandom};
        fe_gain = {4'($urandom), $urandom};
      end
    end
    if (fe_valid) begin
      @(negedge clk);
      fe_valid = 1'b0;
    end
    word_request = 1'b0;
  end

  task automatic drive_words(input int count, input int spacing, input int first);
    wait (!word_request);
    words_running++;
    word_count_request = count;
    word_spacing_request = spacing;
    word_first_request = first;
    word_request = 1'b1;
    wait (!word_request);
    words_running--;
  endtask

  task automatic words_until_stop();
    drive_words(1 << 30, 3, 0);
  endtask

  task automatic stop_words();
    words_stop = 1'b1;
    while (words_running > 0) @(negedge clk);
    words_stop = 1'b0;
  endtask

  // channel estimates
  bit estimates_stop = 1'b0;
  int estimates_running = 0;

  logic [23:0] estimate_values [$];
  int          estimate_spacing = 1;
  longint      estimate_first = -1;
  bit          estimate_request = 1'b0;

  always begin
    wait (estimate_request);
    estimate_first = -1;
    foreach (estimate_values[i]) begin
      if (estimates_stop) break;
      @(negedge clk);
      if (i == 0) estimate_first = cycle;
      ch_valid = 1'b1;
      ch_data = estimate_values[i];
      for (int s = 1; s < estimate_spacing; s++) begin
        @(negedge clk);
        ch_valid = 1'b0;
        ch_data = 24'($urandom);
      end
    end
    if (ch_valid) begin
      @(negedge clk);
      ch_valid = 1'b0;
      ch_data = 24'($urandom);
    end
    estimate_request = 1'b0;
  end

  task automatic drive_estimates(input logic [23:0] values [$], input int spacing, output longint first_cycle);
    wait (!estimate_request);
    estimates_running++;
    estimate_values = values;
    estimate_spacing = spacing;
    estimate_request = 1'b1;
    wait (!estimate_request);
    first_cycle = estimate_first;
    estimates_running--;
  endtask

  // a steady C/N0 for each identifier, 40 to 48 dB-Hz
  function automatic logic [15:0] steady_cn0(int id);
    return 16'(40 * 256 + ((id * 197) % 2048));
  endfunction

  function automatic logic [23:0] estimate(int id, int cn0);
    return {8'(id), 16'(cn0)};
  endfunction

  // 64 identifiers of bands 0 to 2 from first_id on, each at its steady
  // C/N0 plus offset (in Q8.8 dB)
  function automatic void steady_batch(output logic [23:0] values [$], input int count, input int first_id, input int offset);
    values.delete();
    for (int i = 0; i < count; i++) begin
      int id = (first_id + i) % 192;
      values.push_back(estimate(id, int'(steady_cn0(id)) + offset));
    end
  endfunction

  task automatic send_batch(input logic [23:0] values [$], output int number, output longint first_cycle);
    number = batches_closed + (open_batch ? 1 : 0);
    drive_estimates(values, 1, first_cycle);
  endtask

  task automatic wait_answered(input int number, input int limit);
    int waited = 0;
    while ((batches_closed <= number || !slot_answered[number % BATCH_SLOTS]) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check_count++;
    if (waited >= limit) fail($sformatf("batch %0d has no alarm after %0d cycles", number, limit));
  endtask

  // random traffic: bursts of estimates with idle gaps, until stopped
  bit traffic_band3 = 1'b0;

  task automatic random_estimates(input int bursts);
    logic [23:0] values [$];
    longint first;
    estimates_running++;
    for (int b = 0; b < bursts && !estimates_stop; b++) begin
      int length;
      int first_id;
      length = ($urandom_range(0, 3) == 0) ? 64 : int'($urandom_range(1, 70));
      first_id = int'($urandom_range(0, 191));
      steady_batch(values, length, first_id, int'($urandom_range(0, 512)) - 256);
      if (traffic_band3 && $urandom_range(0, 3) == 0) values[$urandom_range(0, length - 1)][23:22] = 2'b11;
      drive_estimates(values, 1, first);
      for (int idle = int'($urandom_range(1, 3 * gap_now() + 100)); idle > 0 && !estimates_stop; idle--) @(negedge clk);
    end
    estimates_running--;
  endtask

  // ready inputs
  bit ready_random = 1'b0;
  int ready_percent = 50;

  always @(negedge clk) begin
    if (ready_random) begin
      alm_ready = $urandom_range(0, 99) < ready_percent;
      rec_ready = $urandom_range(0, 99) < ready_percent;
    end
  end

  task automatic readies_high();
    ready_random = 1'b0;
    @(negedge clk);
    alm_ready = 1'b1;
    rec_ready = 1'b1;
  endtask

  // status and epoch together; the two reads lie within about 100 cycles
  task automatic read_status_epoch(output logic [31:0] status, output logic [31:0] epoch);
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    addresses.push_back(A_STATUS);
    addresses.push_back(A_EPOCH_NUM);
    reg_read_list(addresses, values, errors);
    status = values[0];
    epoch = values[1];
    check_count++;
    if (errors[0] || errors[1]) fail("read of STATUS or EPOCH_NUM finished with the error bit");
  endtask

  // polls STATUS until the epoch record is valid
  task automatic wait_record_valid(input int limit_cycles);
    logic [31:0] status;
    logic [31:0] epoch;
    longint start;
    start = cycle;
    do begin
      read_status_epoch(status, epoch);
      if (!status[4]) wait_cycles(600);
    end while (!status[4] && cycle - start < limit_cycles);
    check_count++;
    if (!status[4]) fail($sformatf("epoch record not valid after %0d cycles", limit_cycles));
    else record_valid_seen = 1'b1;
  endtask

  // Waits for a boundary after the history count is full, so the record
  // that batches join from then on has its full flag set.
  task automatic wait_record_full(input int limit_cycles);
    logic [31:0] status;
    logic [31:0] epoch;
    logic [31:0] now;
    longint start;
    start = cycle;
    do begin
      read_status_epoch(status, epoch);
      if (!status[5]) wait_cycles(600);
    end while (!status[5] && cycle - start < limit_cycles);
    check_count++;
    if (!status[5]) begin
      fail($sformatf("history not full after %0d cycles", limit_cycles));
      return;
    end
    do begin
      wait_cycles(300);
      read_status_epoch(status, now);
    end while (now == epoch && cycle - start < 2 * limit_cycles);
    wait_cycles(RECORD_DELAY + 8);
    full_expect = 1;
  endtask

  task automatic read_stats(input int ids [$], output logic [31:0] values [$]);
    int addresses [$];
    bit errors [$];
    foreach (ids[i]) addresses.push_back(W_STATS + ids[i]);
    reg_read_list(addresses, values, errors);
    foreach (errors[i]) begin
      check_count++;
      if (errors[i]) fail($sformatf("read of statistics word 0x%0h finished with the error bit", ids[i]));
    end
  endtask

  // statistics words of seeded identifiers against the model
  task automatic check_stats(input int ids [$], input string what);
    logic [31:0] values [$];
    read_stats(ids, values);
    foreach (ids[i]) begin
      if (stat_seeded[ids[i]] && stats_known)
        expect_equal(values[i], {stat_mad[ids[i]], stat_mean[ids[i]]}, $sformatf("%s: statistics of identifier 0x%02h", what, ids[i]));
    end
  endtask
