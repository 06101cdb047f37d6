  // every batch closed so far has had its alarm and record
  task automatic expect_all_answered(input string what, input int limit);
    int waited = 0;
    while (strict_next < batches_closed && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    check_count++;
    if (strict_next < batches_closed) fail($sformatf("%s: %0d batches without an alarm", what, batches_closed - strict_next));
  endtask

  // every dense batch of the run had the interface's latency
  function automatic void check_latency();
    check_count++;
    if (latency_min != ALARM_LATENCY || latency_max != ALARM_LATENCY)
      fail($sformatf("alarm latency %0d to %0d cycles, the interface gives %0d", latency_min, latency_max, ALARM_LATENCY));
  endfunction

  // spectrum checks against the model's frames
  //
  // A bin read while frame `newer` may be partly written holds either that
  // frame's value or the one before: 0 for the older, 1 for the newer, -1
  // for neither. Averages and floors are read apart, so each is classed alone.
  function automatic int frame_of_average(int band, int bin, int older, int newer, logic [31:0] value);
    if (older >= 0 && value == average_file[spectrum_index(older, band, bin)][31:0]) return 0;
    if (newer < FRAME_COUNT && value == average_file[spectrum_index(newer, band, bin)][31:0]) return 1;
    return -1;
  endfunction

  function automatic int frame_of_floor(int band, int bin, int older, int newer, logic [31:0] value);
    if (older >= 0 && value == {16'h0, floor_file[spectrum_index(older, band, bin)][15:0]}) return 0;
    if (newer < FRAME_COUNT && value == {16'h0, floor_file[spectrum_index(newer, band, bin)][15:0]}) return 1;
    return -1;
  endfunction

  task automatic read_bins(input int band, input int bin_list [$], output logic [31:0] averages [$], output logic [31:0] floors [$], output int ids [$]);
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    foreach (bin_list[i]) begin
      addresses.push_back(W_AVERAGE + 'h100 * band + bin_list[i]);
      addresses.push_back(W_FLOOR + 'h100 * band + bin_list[i]);
    end
    reg_read_list(addresses, values, errors);
    ids = list_ids;
    averages.delete();
    floors.delete();
    foreach (bin_list[i]) begin
      averages.push_back(values[2 * i]);
      floors.push_back(values[2 * i + 1]);
      check_count++;
      if (errors[2 * i] || errors[2 * i + 1]) fail($sformatf("read of band %0d bin %0d finished with the error bit", band, bin_list[i]));
    end
  endtask

  // With the words stopped, frame `frames` (counted from 0) is frozen part
  // way: bins at low positions may hold it, the rest the frame before. Every
  // value must be one of the two and the split must be a single position.
  task automatic check_frozen_spectrum(input int band, input int frames, input int bin_list [$]);
    logic [31:0] averages [$];
    logic [31:0] floors [$];
    int ids [$];
    int newest_old = 1 << 30;
    int latest_new = -1;
    read_bins(band, bin_list, averages, floors, ids);
    foreach (bin_list[i]) begin
      int classes [2];
      int position;
      position = bit_reverse(bin_list[i]);
      classes[0] = frame_of_average(band, bin_list[i], frames - 1, frames, averages[i]);
      classes[1] = frame_of_floor(band, bin_list[i], frames - 1, frames, floors[i]);
      check_count++;
      if (classes[0] < 0 || classes[1] < 0)
        fail($sformatf("band %0d bin %0d: average 0x%0h floor 0x%0h, frame %0d has 0x%0h 0x%0h", band, bin_list[i], averages[i], floors[i],
                       frames - 1, average_file[spectrum_index(frames - 1, band, bin_list[i])][31:0], floor_file[spectrum_index(frames - 1, band, bin_list[i])][15:0]));
      foreach (classes[c]) begin
        if (classes[c] == 1 && position > latest_new) latest_new = position;
        if (classes[c] == 0 && position < newest_old) newest_old = position;
      end
    end
    check_count++;
    if (latest_new >= newest_old) fail($sformatf("band %0d: a bin at position %0d holds the newer frame, one at %0d the older", band, latest_new, newest_old));
    if (latest_new >= FFT_LEN / 2) fail($sformatf("band %0d: the stopped frame reached position %0d", band, latest_new));
  endtask

  // bins at both ends of the bit-reversed order, the three tones and a few more
  function automatic void spectrum_sample(output int bin_list [$]);
    int fixed [$] = {0, 1, 2, 3, 37, 64, 90, 127, 128, 129, 192, 200, 254, 255};
    bin_list.delete();
    foreach (fixed[i]) bin_list.push_back(fixed[i]);
    for (int i = 0; i < 4; i++) bin_list.push_back(int'($urandom_range(4, 250)));
  endfunction

  task automatic load_model_window();
    logic [15:0] coefficients [FFT_LEN];
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    foreach (coefficients[n]) coefficients[n] = window_file[n][15:0];
    load_window(coefficients);
    for (int i = 0; i < 8; i++) addresses.push_back(W_WINDOW + ((i == 0) ? 0 : (i == 7) ? 255 : int'($urandom_range(1, 254))));
    reg_read_list(addresses, values, errors);
    foreach (addresses[i]) begin
      check_count++;
      if (errors[i]) fail($sformatf("read of window word 0x%0h finished with the error bit", addresses[i]));
      expect_equal(values[i], {16'h0, coefficients[addresses[i] - W_WINDOW]}, $sformatf("window coefficient %0d", addresses[i] - W_WINDOW));
    end
  endtask

  task automatic read_refresh_max(output int worst);
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    for (int b = 0; b < BANDS; b++) addresses.push_back(A_REFRESH_MAX0 + b);
    reg_read_list(addresses, values, errors);
    worst = 0;
    for (int b = 0; b < BANDS; b++) begin
      check_count++;
      if (errors[b]) fail("read of REFRESH_MAX finished with the error bit");
      if (int'(values[b]) > worst) worst = int'(values[b]);
      report($sformatf("INFO REFRESH_MAX%0d = %0d", b, values[b]));
    end
  endtask

  // workload: the model's words at full rate, batches from the model
  bit          workload_words_done = 1'b0;
  bit          workload_valid = 1'b0;
  int          refresh_frames [$];
  longint      refresh_after [$];
  longint      refresh_before [$];

  // Polls FRAMES0 with one read frame after another. After each refresh two
  // bins of one band, late in bit-reversed order, are read at once: the next
  // frame writes one position every three cycles, so they still hold the
  // frame just finished.
  task automatic workload_spectrum();
    int frames;
    int bin_list [$];
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    int schedule [$];
    int pending [$];
    int pending_address [$];
    int seen = 0;
    int exact = 0;
    longint old_issue;
    bit holding = 1'b0;
    logic [7:0] status;
    logic [31:0] rdata;
    int polls = 0;
    int epoch_seen = 0;

    old_issue = cycle;
    while (!workload_words_done || schedule.size() > 0) begin
      int address;
      int id;
      polls++;
      address = (schedule.size() > 0) ? schedule[0] : (polls % 16 == 0) ? A_STATUS : (polls % 16 == 8) ? A_EPOCH_NUM : A_FRAMES0;
      if (!holding) ring_acquire();
      holding = 1'b1;
      ring_frame(NODE_ID, CMD_READ, 16'(address), $urandom, status, rdata);
      id = status[ST_ACCEPTED] ? last_access : -1;
      if (id >= 0) begin
        pending.push_back(id);
        pending_address.push_back(address);
        if (schedule.size() > 0) void'(schedule.pop_front());
      end
      while (pending.size() > 0 && access_resolved(pending[0])) begin
        int done;
        int done_address;
        logic [31:0] value;
        done = pending.pop_front();
        done_address = pending_address.pop_front();
        value = access_data.exists(done) ? access_data[done] : 32'hDEAD_BEEF;
        check_count++;
        if (!access_data.exists(done) || access_error.exists(done)) fail($sformatf("read of 0x%04h failed", done_address));
        else if (done_address == A_EPOCH_NUM) epoch_seen = int'(value);
        else if (done_address == A_STATUS) begin
          // HIST_M was written before boundary 0, so the record of
          // boundary 2 on has its full flag
          if (value[4] && value[5] && epoch_seen >= 3) begin
            full_expect = 1;
            workload_valid = 1'b1;
          end
        end else if (done_address == A_FRAMES0) begin
          if (int'(value) != seen) begin
            int band;
            check_count++;
            if (int'(value) != seen + 1) fail($sformatf("FRAMES0 went from %0d to %0d between two reads", seen, value));
            refresh_frames.push_back(int'(value));
            refresh_after.push_back(old_issue);
            refresh_before.push_back(access_issue_cycle[done] + 64);
            if (ring_trace) $display("TRACE refresh %0d between cycles %0d and %0d", value, old_issue, access_issue_cycle[done] + 64);
            seen = int'(value);
            band = seen % BANDS;
            if (seen <= FRAME_COUNT) begin
              for (int i = 0; i < 2; i++) begin
                int bin;
                bin = bit_reverse(int'($urandom_range(200, 255)));
                schedule.push_back(W_AVERAGE + 'h100 * band + bin);
                schedule.push_back(W_FLOOR + 'h100 * band + bin);
              end
            end
          end
          old_issue = access_issue_cycle[done];
        end else begin
          int band;
          int bin;
          int which;
          longint elapsed;
          bit floor_read;
          floor_read = done_address >= W_FLOOR;
          band = ((done_address - (floor_read ? W_FLOOR : W_AVERAGE)) >> 8);
          bin = done_address & 'hFF;
          elapsed = access_issue_cycle[done] + 64 - refresh_after[refresh_after.size() - 1];
          which = floor_read ? frame_of_floor(band, bin, seen - 1, seen, value) : frame_of_average(band, bin, seen - 1, seen, value);
          check_count++;
          if (which < 0 || (which == 1 && bit_reverse(bin) > elapsed / 3 + 8))
            fail($sformatf("band %0d bin %0d after refresh %0d: %s 0x%0h, model 0x%0h", band, bin, seen, floor_read ? "floor" : "average", value,
                           floor_read ? 32'(floor_file[spectrum_index(seen - 1, band, bin)][15:0]) : average_file[spectrum_index(seen - 1, band, bin)][31:0]));
          if (bit_reverse(bin) > elapsed / 3 + 8) exact++;
          if (ring_trace) $display("TRACE bin %0d position %0d read %0d cycles after the refresh", bin, bit_reverse(bin), elapsed);
        end
      end

      // the bin reads after a refresh keep the ring; polls share it
      if (schedule.size() == 0 && holding) begin
        ring_release();
        holding = 1'b0;
      end
    end
    if (holding) ring_release();
    check_count++;
    if (exact < 8) fail($sformatf("only %0d bin values were read while they had to hold the finished frame", exact));

    // words stopped: the last finished frame and the partly written one
    wait_cycles(1500);
    addresses.delete();
    for (int b = 0; b < BANDS; b++) addresses.push_back(A_FRAMES0 + b);
    reg_read_list(addresses, values, errors);
    frames = int'(values[0]);
    report($sformatf("INFO frames finished after %0d words: %0d %0d %0d", WORD_COUNT, values[0], values[1], values[2]));
    for (int b = 0; b < BANDS; b++) begin
      check_count++;
      if (values[b] != values[0]) fail($sformatf("FRAMES%0d = %0d, FRAMES0 = %0d", b, values[b], values[0]));
    end
    check_count++;
    if (frames < FRAME_COUNT - 1 || frames > FRAME_COUNT) fail($sformatf("%0d frames finished after %0d frames of words", frames, FRAME_COUNT));
    else begin
      for (int b = 0; b < band_count; b++) begin
        spectrum_sample(bin_list);
        check_frozen_spectrum(b, frames, bin_list);
      end
    end
  endtask

  task automatic workload_batches(output int numbers [FILE_BATCHES]);
    logic [23:0] values [$];
    longint first;
    longint start;

    // the spectrum polls watch STATUS while the words run
    wait (workload_valid || workload_words_done);
    if (workload_valid) record_valid_seen = 1'b1;
    else begin
      wait_record_valid(20000);
      wait_record_full(6000);
    end
    for (int b = 0; b < file_batches; b++) begin
      int slot;
      start = cycle;
      values.delete();
      for (int i = 0; i < BATCH_LEN; i++) values.push_back(estimate_file[b * BATCH_LEN + i][23:0]);
      send_batch(values, numbers[b], first);
      wait_answered(numbers[b], 200);
      slot = numbers[b] % BATCH_SLOTS;
      expect_equal(slot_record[slot][63:24], expect_file[b][63:24], $sformatf("batch %0d record bits 63:24", b));
      expect_equal(slot_vector[slot] & 8'h50, alarm_file[b][7:0], $sformatf("batch %0d alarm bits 4 and 6", b));
      if (b > 0) expect_equal(slot_epoch[slot], slot_epoch[numbers[b - 1] % BATCH_SLOTS] + 16'd1, $sformatf("batch %0d joined epoch", b));
      wait_until_cycle(start + shadow[A_EPOCH_LEN]);
    end
  endtask

  // With the words stopped the record carries the excess of the last
  // finished frame, so thresholds and a margin set around the model's excess
  // give known bits 0 to 3. Each setting acts from the next boundary.
  task automatic workload_thresholds();
    logic [31:0] excess [BANDS];
    logic [31:0] value;
    logic [23:0] values [$];
    longint sums [BANDS];
    longint spread;
    int number;
    longint first;
    int frames;
    group_begin("workload: wideband flags and band sum limits");
    reg_read(A_FRAMES0, value);
    frames = int'(value);
    for (int b = 0; b < BANDS; b++) excess[b] = excess_file[(frames - 1) * BANDS + b][31:0];
    steady_batch(values, BATCH_LEN, 40, 0);
    for (int b = 0; b < BANDS; b++) sums[b] = 0;
    foreach (values[i]) sums[values[i][23:22]] += linear_power(values[i][15:0]);
    spread = 0;
    for (int b = 0; b < BANDS; b++) if (sums[b] - longint'(excess[b]) > spread) spread = sums[b] - longint'(excess[b]);
    reg_write(A_SUM_SHIFT, 0);
    report($sformatf("INFO excess %0d %0d %0d, band sums %0d %0d %0d", excess[0], excess[1], excess[2], sums[0], sums[1], sums[2]));
    for (int round = 0; round < 2; round++) begin
      logic [7:0] expected;
      int addresses [$];
      logic [31:0] data [$];
      bit errors [$];
      addresses = {A_EXCESS_THR0, A_EXCESS_THR0 + 1, A_EXCESS_THR0 + 2, A_SUM_MARGIN};
      if (round == 0) data = {excess[0] - 1, excess[1], excess[2] + 1, 32'(spread)};
      else data = {excess[0], excess[1] - 1, excess[2] - 1, 32'(spread - 1)};
      reg_write_list(addresses, data, errors);
      foreach (addresses[i]) shadow[addresses[i]] = data[i];
      wait_cycles(int'(shadow[A_EPOCH_LEN]) + 2 * RECORD_DELAY);
      expected = (round == 0) ? 8'h81 : 8'h86;
      if (round == 1 && spread > 0) expected[3] = 1'b1;
      send_batch(values, number, first);
      wait_answered(number, 200);
      if (slot_fails[number % BATCH_SLOTS] >= int'(shadow[A_FAIL_COUNT])) expected[4] = 1'b1;
      expect_equal(slot_vector[number % BATCH_SLOTS], expected, $sformatf("alarm with thresholds set round the excess, round %0d", round));
    end
    for (int a = A_EXCESS_THR0; a <= A_SUM_SHIFT; a++) reg_write(a, reg_reset[a]);
    group_end();
  endtask

  int stream_epoch = 0;

  function automatic logic [23:0] excess_field(int frame, int band);
    logic [31:0] excess;
    excess = excess_file[frame * BANDS + band][31:0];
    return ((excess >> 8) > 32'hFF_FFFF) ? 24'hFF_FFFF : 24'(excess >> 8);
  endfunction

  task automatic test_workload();
    int numbers [FILE_BATCHES];
    int worst;
    logic [31:0] value;
    logic [31:0] epoch;
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    logic [127:0] entry;
    int last_frame;

    load_cases();
    power_up();
    group_begin("workload: configuration");
    reg_write(A_EPOCH_LEN, 2000);
    reg_write(A_HIST_M, 1);
    reg_write(A_FAIL_COUNT, 4);
    check_all_registers("after reset", 1'b1);
    addresses = {A_CNT_MERGED, A_CNT_DROPPED, A_CNT_RATE, A_FRAMES0, A_FRAMES0 + 1, A_FRAMES0 + 2, A_REFRESH_MAX0, A_REFRESH_MAX0 + 1, A_REFRESH_MAX0 + 2};
    reg_read_list(addresses, values, errors);
    foreach (addresses[i]) expect_equal(values[i], 32'h0, $sformatf("register 0x%02h after reset", addresses[i]));

    load_model_window();
    group_end();

    // Overflowing words stop part way into a frame, so the delay lines hold
    // what no frame after the reset may show. The window memory keeps its
    // contents through the reset.
    group_begin("workload: core reset over a part frame");
    reg_write(A_FFT_SCALE, 32'h0);
    words_full_scale = 1'b1;
    drive_words(FFT_LEN + FFT_LEN / 2 + 37, 3, 0);
    words_full_scale = 1'b0;
    core_reset_cycles(4);
    reg_write(A_EPOCH_LEN, 2000);
    reg_write(A_HIST_M, 1);
    reg_write(A_FAIL_COUNT, 4);

    // the model's settings, written as well so that a wrong reset value
    // shows once here rather than in every spectrum and batch check
    for (int a = A_FFT_SCALE; a < config_end; a++) if (a != A_EPOCH_LEN && a != A_HIST_M) reg_write(a, reg_reset[a]);
    reg_write(A_CTRL, 32'h1);
    reg_expect(A_CTRL, 32'h1, "CTRL");
    reg_expect(A_STATUS, 32'h0, "STATUS after the reset");
    addresses = {W_WINDOW, W_WINDOW + 100, W_WINDOW + 255};
    reg_read_list(addresses, values, errors);
    foreach (addresses[i]) expect_equal(values[i], {16'h0, window_file[addresses[i] - W_WINDOW][15:0]}, "window coefficient after the reset");
    group_end();

    reg_read(A_EPOCH_NUM, value);
    stream_epoch = int'(value);
    group_begin("workload: spectrum and batches at full rate");
    words_from_file = 1'b1;
    word_gain = 36'h5A0_4B0_3C0;
    // The sustained load is this phase alone: three bands at full rate, the
    // bin memories updated every frame and a batch of 64 estimates each
    // epoch. Its bounds, in ns, give sign-off's power window.
    $display("FIGURE sustained_from_ns %0d", $rtoi($realtime));
    fork
      begin
        drive_words(WORD_COUNT, 3, 0);
        $display("FIGURE sustained_to_ns %0d", $rtoi($realtime));
        workload_words_done = 1'b1;
      end
      workload_spectrum();
      workload_batches(numbers);
    join
    group_end();

    group_begin("workload: refresh interval");
    read_refresh_max(worst);
    $display("FIGURE refresh_cycles %0d", worst);
    check_count++;
    if (worst > REFRESH_CYCLES || worst < REFRESH_CYCLES - 8) fail($sformatf("longest refresh interval %0d cycles at full rate", worst));
    // refreshes seen between two polls close together bound the interval best
    begin
      int narrow [$];
      foreach (refresh_frames[i]) if (refresh_before[i] - refresh_after[i] <= 200) narrow.push_back(i);
      if (narrow.size() >= 2) begin
        int first;
        int last;
        int frames_between;
        real shortest;
        real longest;
        first = narrow[0];
        last = narrow[narrow.size() - 1];
        frames_between = refresh_frames[last] - refresh_frames[first];
        shortest = real'(refresh_after[last] - refresh_before[first]) / frames_between;
        longest = real'(refresh_before[last] - refresh_after[first]) / frames_between;
        report($sformatf("INFO refreshes %0d to %0d seen over the ring: %0.1f to %0.1f cycles each", refresh_frames[first], refresh_frames[last], shortest, longest));
        check_count++;
        if (real'(worst) < shortest - 1.0 || real'(worst) > longest + 1.0)
          fail($sformatf("REFRESH_MAX %0d outside the %0.1f to %0.1f cycles counted over the ring", worst, shortest, longest));
      end
      else fail("fewer than two refreshes seen between close polls");
    end
    group_end();

    group_begin("workload: alarm latency");
    $display("FIGURE alarm_latency_cycles %0d", latency_max);
    report($sformatf("INFO alarm latency %0d to %0d cycles over %0d dense batches", latency_min, latency_max, dense_batches));
    check_count++;
    if (dense_batches < FILE_BATCHES) fail($sformatf("only %0d batches of 64 back to back", dense_batches));
    check_latency();
    group_end();

    workload_thresholds();

    group_begin("workload: counters and history");
    addresses = {A_STATUS, A_CNT_MERGED, A_CNT_DROPPED, A_CNT_RATE, A_FRAMES0, A_EPOCH_NUM};
    reg_read_list(addresses, values, errors);
    expect_equal(values[0], 32'h30, "STATUS after the workload");
    expect_equal(values[1], 32'h0, "CNT_MERGED");
    expect_equal(values[2], 32'h0, "CNT_DROPPED");
    expect_equal(values[3], 32'h0, "CNT_RATE");
    last_frame = int'(values[4]) - 1;
    epoch = values[5] - 2;
    addresses.delete();
    for (int w = 0; w < 4; w++) addresses.push_back(W_HISTORY + 4 * (int'(epoch) % 512) + w);
    reg_read_list(addresses, values, errors);
    entry = {values[3], values[2], values[1], values[0]};
    expect_equal(entry[35:0], word_gain, $sformatf("history entry %0d gains", epoch));
    expect_equal(entry[123:108], epoch[15:0], $sformatf("history entry %0d epoch", epoch));
    expect_equal(entry[127:124], 4'h0, $sformatf("history entry %0d bits 127:124", epoch));
    if (last_frame >= 0 && last_frame < FRAME_COUNT) begin
      for (int b = 0; b < BANDS; b++) expect_equal(entry[36 + 24 * b +: 24], excess_field(last_frame, b), $sformatf("history entry %0d excess of band %0d", epoch, b));
    end

    // entries logged while the words ran hold the excess of some finished
    // frame, or zero before the first
    for (int e = stream_epoch; e < int'(epoch) && e < stream_epoch + 8; e++) begin
      addresses.delete();
      for (int w = 0; w < 4; w++) addresses.push_back(W_HISTORY + 4 * (e % 512) + w);
      reg_read_list(addresses, values, errors);
      entry = {values[3], values[2], values[1], values[0]};
      for (int b = 0; b < BANDS; b++) begin
        bit found;
        found = entry[36 + 24 * b +: 24] == 24'h0;
        for (int f = 0; f < FRAME_COUNT; f++) if (entry[36 + 24 * b +: 24] == excess_field(f, b)) found = 1'b1;
        check_count++;
        if (!found) fail($sformatf("history entry %0d excess of band %0d is 0x%0h, no finished frame's", e, b, entry[36 + 24 * b +: 24]));
      end
    end
    group_end();
  endtask

  // long_batch: 65 and more estimates back to back
  task automatic test_long_batch();
    logic [23:0] values [$];
    int number;
    longint first;
    int gaps [$] = {100, 1, 2, 37, 1024};

    power_up();
    foreach (gaps[g]) begin
      group_begin($sformatf("long_batch: 65 estimates, BATCH_GAP %0d", gaps[g]));
      reg_write(A_BATCH_GAP, gaps[g]);
      steady_batch(values, BATCH_LEN + 1, 8 * g, 0);
      send_batch(values, number, first);
      wait_answered(number + 1, gaps[g] + 200);
      check_count += 4;
      if (slot_record[number % BATCH_SLOTS][38:32] != 7'd64 || slot_vector[number % BATCH_SLOTS][6]) fail("first 64 did not close cleanly");
      if (slot_alarm_latency(number) != ALARM_LATENCY) fail($sformatf("alarm of the first 64 after %0d cycles", slot_alarm_latency(number)));
      if (slot_record[(number + 1) % BATCH_SLOTS][38:32] != 7'd1) fail("65th did not open a batch of its own");
      if (!slot_vector[(number + 1) % BATCH_SLOTS][6]) fail("batch of the 65th estimate without bit 6");
      group_end();
    end

    group_begin("long_batch: gap framing");
    reg_write(A_BATCH_GAP, 20);
    steady_batch(values, 3, 100, 0);
    begin
      longint first_cycle;
      drive_estimates(values, 20, first_cycle);
      wait_cycles(60);
      drive_estimates(values, 21, first_cycle);
      expect_all_answered("3 estimates with 19 and with 20 idle cycles between", 200);
    end
    group_end();

    group_begin("long_batch: 63, 128 and 129 back to back");
    reg_write(A_BATCH_GAP, 50);
    steady_batch(values, 63, 0, 0);
    send_batch(values, number, first);
    wait_answered(number, 200);
    steady_batch(values, 128, 10, 0);
    send_batch(values, number, first);
    wait_answered(number + 1, 200);
    steady_batch(values, 129, 20, 0);
    send_batch(values, number, first);
    wait_answered(number + 2, 300);
    group_end();

    group_begin("long_batch: alarm latency");
    $display("FIGURE alarm_latency_cycles %0d", latency_max);
    report($sformatf("INFO alarm latency %0d to %0d cycles over %0d dense batches", latency_min, latency_max, dense_batches));
    check_latency();
    group_end();
  endtask

  // ring: register map, framing and memory windows
  task automatic write_and_check(input int addresses [$], input logic [31:0] values [$], input string what);
    bit errors [$];
    reg_write_list(addresses, values, errors);
    foreach (addresses[i]) begin
      check_count++;
      if (errors[i]) fail($sformatf("%s: write of 0x%0h to 0x%04h finished with the error bit", what, values[i], addresses[i]));
      else if (addresses[i] < REG_COUNT && is_config(addresses[i])) shadow[addresses[i]] = stored_value(addresses[i], values[i]);
    end
    check_all_registers(what, 1'b1);
  endtask

  // The last run's bytes, for runs the node must pass unchanged. Byte 1 of a
  // short run for this node may carry a status, since the node replaces it
  // before it can know that the run ends early.
  function automatic void expect_run_unchanged(int length, bit status_allowed, string what);
    check_count++;
    for (int i = 0; i < length; i++) begin
      if (!run_rx_valid[i]) begin
        fail($sformatf("%s: byte %0d not forwarded", what, i));
        return;
      end
      if (run_rx[i] != run_tx[i] && !(status_allowed && i == 1 && run_rx[i][ST_MARK])) begin
        fail($sformatf("%s: byte %0d forwarded as 0x%0h, sent 0x%0h", what, i, run_rx[i], run_tx[i]));
        return;
      end
    end
  endfunction

  function automatic void frame_bytes(int offset, logic [7:0] node, logic [7:0] command, int address, logic [31:0] data);
    run_tx[offset] = node;
    run_tx[offset + 1] = command;
    run_tx[offset + 2] = 8'(address >> 8);
    run_tx[offset + 3] = 8'(address);
    run_tx[offset + 4] = data[31:24];
    run_tx[offset + 5] = data[23:16];
    run_tx[offset + 6] = data[15:8];
    run_tx[offset + 7] = data[7:0];
  endfunction

  task automatic test_ring();
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    logic [7:0] status;
    logic [31:0] rdata;
    logic [31:0] value;
    int id;
    int read_id;
    int unmapped [$] = {'h001F, 'h0020, 'h00FF, 'h0100, 'h0FFF, 'h1100, 'h1FFF, 'h2300, 'h23FF, 'h2700, 'h3000,
                        'h3FFF, 'h4800, 'h4FFF, 'h5100, 'h8000, 'hFFFF};
    logic [7:0] bad_commands [$] = {8'h03, 8'h04, 8'h7F, 8'h80, 8'h81, 8'h82, 8'hFF};
    logic [7:0] foreign_nodes [$] = {8'h2D, 8'h00, 8'hAC, 8'h2B, 8'hFF};
    int short_lengths [$] = {1, 2, 3, 5, 7};
    int long_lengths [$] = {9, 12, 16};

    power_up();
    group_begin("ring: reset values");
    check_all_registers("after reset", 1'b0);
    group_end();

    group_begin("ring: write and read back");
    for (int pattern = 0; pattern < pattern_count; pattern++) begin
      addresses.delete();
      values.delete();
      for (int a = 0; a < register_count; a++) begin
        logic [31:0] data;
        if (!is_config(a)) continue;
        case (pattern)
          0: data = $urandom;
          1: data = ~shadow[a];
          2: data = 32'hFFFF_FFFF;
          default: data = 32'h0;
        endcase
        if (a == A_CTRL) data[1] = 1'b0;
        addresses.push_back(a);
        values.push_back(data);
      end
      write_and_check(addresses, values, $sformatf("pattern %0d", pattern));
    end
    addresses = {A_EPOCH_LEN, A_HIST_M, A_BATCH_GAP};
    values = {32'd31, 32'd10, 32'h1_0000};
    write_and_check(addresses, values, "clamps below, above and at zero");
    values = {32'd33, 32'h13, 32'd1};
    write_and_check(addresses, values, "values just inside the clamps");
    values = {32'h100_0000, 32'd9, 32'hFFFF};
    write_and_check(addresses, values, "clamp edges");
    addresses.delete();
    values.delete();
    for (int a = 0; a < register_count; a++) begin
      if (!is_config(a)) continue;
      addresses.push_back(a);
      values.push_back(reg_reset[a]);
    end
    write_and_check(addresses, values, "reset values written back");
    group_end();

    group_begin("ring: read-only and unmapped addresses");
    for (int a = 0; a < register_count; a++) if (reg_read_only[a]) reg_write_expect_error(a, ~reg_reset[a], "read-only register");
    foreach (unmapped[i]) begin
      reg_read_expect_error(unmapped[i], "unmapped address");
      reg_write_expect_error(unmapped[i], $urandom, "unmapped address");
    end
    check_all_registers("after refused writes", 1'b1);
    group_end();

    group_begin("ring: commands and held data");
    ring_acquire();
    ring_frame(NODE_ID, CMD_NOP, 16'($urandom), $urandom, status, rdata);
    expect_equal(status, 8'hC0, "status of a no operation");
    foreach (bad_commands[i]) begin
      ring_frame(NODE_ID, bad_commands[i], A_FAIL_COUNT, 32'h5A, status, rdata);
      expect_equal(status & 8'hFC, 8'h84, $sformatf("status of command 0x%02h", bad_commands[i]));
    end

    // a frame that follows a write by one idle cycle finds the node busy
    ring_frame_idle(NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h11, 1, status, rdata);
    expect_true(status[ST_ACCEPTED], "write before a busy frame not accepted");
    ring_frame_idle(NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h22, 1, status, rdata);
    expect_equal(status & 8'hFC, 8'h88, "status of a write right after a write");
    ring_settle();
    shadow[A_FAIL_COUNT] = 32'h11;

    // held data leave with the next read frame, busy or not, and only once
    ring_frame(NODE_ID, CMD_READ, A_ID, 0, status, rdata);
    read_id = last_access;
    wait_ring(16);
    ring_frame(NODE_ID, CMD_NOP, 0, 0, status, rdata);
    expect_equal(status, 8'hC0, "no operation while read data are held");
    ring_frame_idle(NODE_ID, CMD_WRITE, A_CTRL, 32'h0, 1, status, rdata);
    expect_true(status[ST_ACCEPTED], "write while read data are held not accepted");
    ring_frame_idle(NODE_ID, CMD_READ, A_CTRL, 0, 1, status, rdata);
    expect_equal(status & 8'hF8, 8'hA8, "read frame right after a write: busy with the held data");
    expect_equal(access_data.exists(read_id) ? access_data[read_id] : 32'hDEAD_BEEF, ID_VALUE, "held data of the ID read");
    wait_ring(16);
    ring_frame(NODE_ID, CMD_READ, A_CTRL, 0, status, rdata);
    expect_equal(status & 8'hE0, 8'hC0, "read frame after the held data left");
    ring_release();
    reg_expect(A_CTRL, 32'h0, "CTRL after the read of held data");
    reg_expect(A_FAIL_COUNT, 32'h11, "FAIL_COUNT after bad commands and a busy write");
    group_end();

    group_begin("ring: foreign, short and over-long runs");
    ring_acquire();
    foreach (foreign_nodes[i]) ring_frame(foreign_nodes[i], CMD_WRITE, A_FAIL_COUNT, 32'h5A, status, rdata);
    foreach (short_lengths[i]) begin
      frame_bytes(0, NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h6C);
      ring_run(short_lengths[i], 3);
      expect_run_unchanged(short_lengths[i], 1'b1, $sformatf("run of %0d bytes", short_lengths[i]));
      check_count++;
      if (run_rx_valid[short_lengths[i]]) fail($sformatf("run of %0d bytes: a byte forwarded after its end", short_lengths[i]));
    end
    ring_frame(NODE_ID, CMD_NOP, 0, 0, status, rdata);
    expect_equal(status, 8'hC0, "no operation after short runs");
    foreach (long_lengths[i]) begin
      logic [31:0] first_value;
      first_value = 32'h30 + i;
      frame_bytes(0, NODE_ID, CMD_WRITE, A_FAIL_COUNT, first_value);
      frame_bytes(8, NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h6D);
      ring_run(long_lengths[i], RING_IDLE_MIN);
      check_forwarding(long_lengths[i], 1'b1, CMD_WRITE, RING_IDLE_MIN);
      ring_account(run_rx[1], CMD_WRITE, A_FAIL_COUNT, 0);
      expect_true(run_rx[1][ST_ACCEPTED], $sformatf("first eight bytes of a %0d-byte run not accepted", long_lengths[i]));
      ring_settle();
      shadow[A_FAIL_COUNT] = first_value;
    end
    ring_release();
    reg_expect(A_FAIL_COUNT, shadow[A_FAIL_COUNT], "FAIL_COUNT after foreign, short and over-long runs");
    group_end();

    group_begin("ring: STATUS");
    drive_words(2, 1, 0);
    word_gain = 36'h7FF_7FF_7FF;
    reg_write(A_FFT_SCALE, 32'h0);
    saturating_words(300);
    reg_expect(A_CNT_RATE, 32'd1, "CNT_RATE after one early word");
    reg_read(A_STATUS, value);
    expect_equal(value & 32'h3F, 32'h0C, "STATUS after an early word and saturating frames");
    reg_write(A_STATUS, 32'h4);
    reg_read(A_STATUS, value);
    expect_equal(value & 32'h3F, 32'h08, "STATUS after clearing bit 2");
    reg_write(A_STATUS, 32'h30);
    reg_write(A_STATUS, 32'h0);
    reg_read(A_STATUS, value);
    expect_equal(value & 32'h3F, 32'h08, "STATUS after writes of 0x30 and 0");
    reg_write(A_STATUS, 32'h8);
    reg_read(A_STATUS, value);
    expect_equal(value & 32'h3F, 32'h00, "STATUS after clearing bit 3");
    reg_expect(A_CNT_RATE, 32'd1, "CNT_RATE after STATUS writes");
    group_end();

    // A full-scale DC word keeps its value down the first quarter of every
    // block, so with one stage unscaled only that stage overflows.
    group_begin("ring: saturation of each FFT stage");
    words_full_scale = 1'b1;
    fork
      words_until_stop();
    join_none
    for (int stage = 0; stage <= 8; stage++) begin
      logic [7:0] scale;
      scale = (stage == 8) ? 8'hFF : ~(8'h1 << stage);
      reg_write(A_FFT_SCALE, {24'h0, scale});
      wait_cycles(600);
      reg_write(A_STATUS, 32'h8);
      wait_cycles(1200);
      reg_read(A_STATUS, value);
      expect_equal(value[3], stage != 8, $sformatf("STATUS bit 3 with FFT_SCALE 0x%02h and full-scale DC", scale));
    end
    stop_words();
    words_full_scale = 1'b0;

    // A full-scale square wave in I whose half period is the span of one
    // stage makes that stage's difference overflow and no other, since Q
    // stays zero and no twiddle can then grow a value.
    for (int stage = 0; stage < 8; stage++) begin
      logic [7:0] scale;
      scale = ~(8'h1 << stage);
      words_square_period = 2 * (FFT_LEN / 2) >> stage;
      reg_write(A_FFT_SCALE, {24'h0, scale});
      fork
        words_until_stop();
      join_none
      wait_cycles(600);
      reg_write(A_STATUS, 32'h8);
      wait_cycles(1200);
      reg_read(A_STATUS, value);
      expect_equal(value[3], 1'b1, $sformatf("STATUS bit 3 with FFT_SCALE 0x%02h and a square wave of period %0d", scale, words_square_period));
      stop_words();
    end
    words_square_period = 0;
    reg_write(A_FFT_SCALE, 32'hFF);
    group_end();

    ring_clear_checks();

    group_begin("ring: memory windows");
    reg_write(A_EPOCH_LEN, reg_reset[A_EPOCH_LEN]);
    memory_window_checks();
    group_end();
  endtask

  // words of full-scale I and Q that overflow an unscaled first stage
  task automatic saturating_words(input int count);
    words_full_scale = 1'b1;
    drive_words(count, 3, 0);
    words_full_scale = 1'b0;
  endtask

  task automatic ring_clear_checks();
    logic [23:0] values [$];
    logic [31:0] values_before [$];
    logic [31:0] values_after [$];
    bit errors [$];
    int addresses [$];
    int ids [$];
    int number;
    longint first;

    group_begin("ring: CTRL.clear");
    reg_write(A_EPOCH_LEN, 300);
    reg_write(A_HIST_M, 1);
    word_gain = 36'h600_500_400;
    fork
      words_until_stop();
    join_none
    wait_record_valid(8000);
    wait_record_full(3000);
    steady_batch(values, BATCH_LEN, 0, 0);
    send_batch(values, number, first);
    wait_answered(number, 200);
    send_batch(values, number, first);
    wait_answered(number, 200);
    stop_words();
    drive_words(2, 1, 0);
    wait_cycles(100);
    addresses = {A_STATUS, A_CNT_RATE, A_FRAMES0, A_FRAMES0 + 1, A_FRAMES0 + 2, A_REFRESH_MAX0, A_REFRESH_MAX0 + 1, A_REFRESH_MAX0 + 2, A_EPOCH_NUM};
    reg_read_list(addresses, values_before, errors);
    expect_equal(values_before[0] & 32'h34, 32'h34, "STATUS before the clear");
    for (int i = 1; i < addresses.size() - 1; i++) expect_true(values_before[i] != 0, $sformatf("register 0x%02h zero before the clear", addresses[i]));

    reg_write(A_CTRL, 32'h3);
    addresses = {A_STATUS, A_CTRL, A_CNT_MERGED, A_CNT_DROPPED, A_CNT_RATE, A_FRAMES0, A_FRAMES0 + 1, A_FRAMES0 + 2,
                 A_REFRESH_MAX0, A_REFRESH_MAX0 + 1, A_REFRESH_MAX0 + 2, A_EPOCH_NUM, A_EPOCH_LEN, A_HIST_M};
    reg_read_list(addresses, values_after, errors);
    expect_equal(values_after[0] & 32'h34, 32'h04, "STATUS right after the clear");
    expect_equal(values_after[1], 32'h1, "CTRL after a write of 0x3");
    for (int i = 2; i < 11; i++) expect_equal(values_after[i], 32'h0, $sformatf("register 0x%02h after the clear", addresses[i]));
    expect_true(values_after[11] >= values_before[8], "EPOCH_NUM went back at the clear");
    expect_equal(values_after[12], 32'd300, "EPOCH_LEN after the clear");
    expect_equal(values_after[13], 32'd1, "HIST_M after the clear");
    wait_cycles(900);
    reg_read(A_STATUS, values_after[0]);
    expect_equal(values_after[0] & 32'h10, 32'h0, "record valid without a frame since the clear");

    // the identifiers seeded before the clear start afresh
    fork
      words_until_stop();
    join_none
    wait_record_valid(8000);
    steady_batch(values, BATCH_LEN, 0, 3000);
    send_batch(values, number, first);
    wait_answered(number, 200);
    expect_equal(slot_record[number % BATCH_SLOTS][30:24], 7'd0, "failures of identifiers seeded before the clear");
    for (int i = 0; i < 8; i++) ids.push_back(8 * i);
    check_stats(ids, "after the clear");
    addresses = {A_REFRESH_MAX0, A_REFRESH_MAX0 + 1, A_REFRESH_MAX0 + 2};
    reg_read_list(addresses, values_after, errors);
    foreach (addresses[i]) expect_equal(values_after[i], REFRESH_CYCLES, $sformatf("REFRESH_MAX%0d over refreshes since the clear", i));
    stop_words();
    group_end();
  endtask

  task automatic memory_window_checks();
    int addresses [$];
    logic [31:0] values [$];
    logic [31:0] again [$];
    bit errors [$];
    int indices [$];
    int read_only [$] = {W_AVERAGE, W_AVERAGE + 'hFF, W_AVERAGE + 'h100, W_AVERAGE + 'h1FF, W_AVERAGE + 'h200, W_AVERAGE + 'h2FF,
                         W_FLOOR, W_FLOOR + 'hFF, W_FLOOR + 'h100, W_FLOOR + 'h2FF, W_HISTORY, W_HISTORY + 1, W_HISTORY + 2,
                         W_HISTORY + 3, W_HISTORY + 'h7FC, W_HISTORY + 'h7FF, W_STATS, W_STATS + 'h7F, W_STATS + 'hFF};

    indices = {0, 1, 2, 127, 128, 254, 255};
    while (indices.size() < 12) begin
      int candidate;
      bit taken = 1'b0;
      candidate = $urandom_range(3, 253);
      foreach (indices[j]) if (indices[j] == candidate) taken = 1'b1;
      if (!taken) indices.push_back(candidate);
    end
    foreach (indices[i]) begin
      addresses.push_back(W_WINDOW + indices[i]);
      values.push_back($urandom);
    end
    reg_write_list(addresses, values, errors);
    foreach (errors[i]) begin
      check_count++;
      if (errors[i]) fail($sformatf("write of window word %0d finished with the error bit", indices[i]));
    end
    reg_read_list(addresses, again, errors);
    foreach (addresses[i]) begin
      check_count++;
      if (errors[i]) fail($sformatf("read of window word %0d finished with the error bit", indices[i]));
      expect_equal(again[i], values[i] & 32'hFFFF, $sformatf("window word %0d", indices[i]));
    end

    reg_read_list(read_only, values, errors);
    foreach (read_only[i]) begin
      check_count++;
      if (errors[i]) fail($sformatf("read of 0x%04h finished with the error bit", read_only[i]));
      if (read_only[i] < W_HISTORY && read_only[i] >= W_FLOOR && values[i][31:16] != 16'h0) fail($sformatf("floor word 0x%04h has bits 31:16 set", read_only[i]));
    end
    foreach (read_only[i]) reg_write_expect_error(read_only[i], ~values[i], "memory window");
    reg_read_list(read_only, again, errors);
    foreach (read_only[i]) expect_equal(again[i], values[i], $sformatf("0x%04h after a refused write", read_only[i]));
  endtask

  // reset_core: rst_n alone
  task automatic background_traffic(input int bursts);
    fork
      words_until_stop();
      random_estimates(bursts);
    join_none
  endtask

  task automatic stop_traffic();
    estimates_stop = 1'b1;
    words_stop = 1'b1;
    while (estimates_running > 0 || words_running > 0) @(negedge clk);
    estimates_stop = 1'b0;
    words_stop = 1'b0;
  endtask

  // rst_n low at a time given in ring cycles after the next falling edge of
  // ring_clk, plus a fraction, for a number of clk cycles
  realtime core_fall_time;
  realtime core_rise_time;

  task automatic core_reset_at(input int ring_cycles, input real fraction, input int low_cycles);
    @(negedge ring_clk);
    repeat (ring_cycles) @(negedge ring_clk);
    #(fraction);
    rst_n = 1'b0;
    core_fall_time = $realtime;
    #(low_cycles * clk_period + 0.05);
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  // One point of the sweep: a frame with rst_n falling `offset` ring cycles
  // after its first byte, then no operation frames until the node takes
  // frames again.
  task automatic core_reset_sweep_point(input logic [7:0] command, input int offset, input int low_cycles);
    logic [7:0] status;
    logic [31:0] rdata;
    int setup_id;
    int swept_id;
    bit swept_accepted;
    realtime byte7_edge;
    int probes = 0;
    bit abandoned;
    string where;
    where = $sformatf("%s frame, rst_n falling %0d ring cycles after byte 0 for %0d cycles", command == CMD_WRITE ? "write" : "read", offset, low_cycles);

    reg_write(A_FAIL_COUNT, 32'h2A);
    reg_write(A_CTRL, 32'h1);
    setup_id = last_access;
    ring_acquire();
    fork
      core_reset_at(offset, 0.5 + 39.0 * $urandom_range(0, 1000) / 1000.0, low_cycles);
      ring_frame(NODE_ID, command, A_FAIL_COUNT, 32'h55, status, rdata);
    join
    byte7_edge = run_byte1_time + 6 * RING_PERIOD + 20.0;
    swept_accepted = status[ST_ACCEPTED];
    swept_id = swept_accepted ? last_access : -1;

    // statuses while the core is held and after it is released
    while (probes < 60) begin
      realtime status_time;
      ring_frame_idle(NODE_ID, CMD_NOP, 0, 0, 2, status, rdata);
      status_time = run_byte1_time + 20.0;
      probes++;
      check_count++;
      if (status_time > core_fall_time + VIEW_RING_CYCLES * RING_PERIOD + 1.0 && (!rst_n || status_time < core_rise_time) && !status[ST_CORE_RESET])
        fail($sformatf("%s: status 0x%0h during the core reset", where, status));
      if (rst_n && status_time > core_rise_time + 8 * RING_PERIOD) begin
        if (!status[ST_ACCEPTED]) fail($sformatf("%s: status 0x%0h eight ring cycles after the core reset ended", where, status));
        break;
      end
    end
    if (probes >= 60) fail($sformatf("%s: the node did not take frames again", where));
    ring_release();

    abandoned = swept_id >= 0 && access_abandoned.exists(swept_id);
    check_count += 3;
    if (access_abandoned.exists(setup_id)) fail($sformatf("%s: the finished setup write was reported abandoned", where));
    if (swept_accepted && core_fall_time < byte7_edge && !abandoned) fail($sformatf("%s: access lost without bit 1", where));
    if (abandoned && core_fall_time > byte7_edge + HANDSHAKE_RING_CYCLES * RING_PERIOD) fail($sformatf("%s: bit 1 for an access that had finished", where));
    if (command == CMD_READ && swept_id >= 0) begin
      check_count++;
      if (abandoned && access_data.exists(swept_id)) fail($sformatf("%s: abandoned read returned data", where));
      else if (access_data.exists(swept_id) && access_data[swept_id] != 32'h2A) fail($sformatf("%s: read returned 0x%0h", where, access_data[swept_id]));
    end

    // reset values, and no write performed late
    reg_expect(A_FAIL_COUNT, reg_reset[A_FAIL_COUNT], {where, ": FAIL_COUNT"});
    reg_expect(A_CTRL, 32'h0, {where, ": CTRL"});
    wait_ring(30);
    reg_expect(A_FAIL_COUNT, reg_reset[A_FAIL_COUNT], {where, ": FAIL_COUNT a little later"});
  endtask

  // Cycle at which the record of some boundary replaces the previous one,
  // from trains of one-estimate batches two cycles apart, BATCH_GAP = 1. A
  // second train one cycle later removes the doubt of the first.
  task automatic boundary_phase(output longint change);
    longint found [2];
    for (int train = 0; train < 2; train++) begin
      logic [23:0] values [$];
      int number;
      longint first;
      for (int i = 0; i < 40; i++) values.push_back(estimate(8'hC0 + i, 10000));
      wait_cycles(train + 3);
      number = batches_closed + (open_batch ? 1 : 0);
      drive_estimates(values, 2, first);
      wait_answered(number + 39, 200);
      found[train] = -1;
      for (int i = 1; i < 40 && found[train] < 0; i++)
        if (slot_epoch[(number + i) % BATCH_SLOTS] != slot_epoch[(number + i - 1) % BATCH_SLOTS]) found[train] = slot_first[(number + i) % BATCH_SLOTS];
      check_count++;
      if (found[train] < 0) fail("no record change in 80 cycles with EPOCH_LEN = 32");
    end
    change = ((found[1] - found[0]) % 32 == 1) ? found[1] - 1 : found[1];
  endtask

  // epoch number of the first valid record that one-estimate batches join
  task automatic first_valid_epoch(output int epoch);
    logic [23:0] values [$];
    int number;
    longint first;
    epoch = -1;
    for (int i = 0; i < 50; i++) values.push_back(estimate(8'hC0 + i, 10000));
    for (int chunk = 0; chunk < 40 && epoch < 0; chunk++) begin
      number = batches_closed + (open_batch ? 1 : 0);
      drive_estimates(values, 2, first);
      wait_answered(number + 49, 200);
      for (int i = 0; i < 50 && epoch < 0; i++)
        if (slot_record[(number + i) % BATCH_SLOTS][31]) epoch = int'(slot_epoch[(number + i) % BATCH_SLOTS]);
    end
    check_count++;
    if (epoch < 0) fail("no valid epoch record 4000 cycles after the words started");
  endtask

  // x0' to x2' of a history entry
  task automatic read_history_excess(input int epoch, output logic [BANDS-1:0][23:0] excess);
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    logic [127:0] entry;
    for (int w = 0; w < 4; w++) addresses.push_back(W_HISTORY + 4 * (epoch % 512) + w);
    reg_read_list(addresses, values, errors);
    entry = {values[3], values[2], values[1], values[0]};
    for (int b = 0; b < BANDS; b++) excess[b] = entry[36 + 24 * b +: 24];
    check_count++;
    if (errors[0] || errors[1] || errors[2] || errors[3]) fail("history read finished with the error bit");
    check_count++;
    if (entry[123:108] != 16'(epoch)) fail($sformatf("history entry %0d holds epoch %0d", epoch, entry[123:108]));
  endtask

  // floor code of a power
  function automatic logic [31:0] floor_code(logic [31:0] power);
    int top;
    if (power < 2048) return power;
    top = 31;
    while (!power[top]) top--;
    return 32'((top - 10) * 2048 + ((power >> (top - 11)) & 2047));
  endfunction

  // Random words overflow the unscaled stages, so every delay line holds
  // large values when the core is reset part way into a frame. Every stage
  // then runs unscaled on a DC word with its own I and Q in each band. A
  // stage that takes a held value as a sample of the first frame changes
  // the first spectrum, and one that judges a held value raises bit 3.
  task automatic first_frame_over_full_lines();
    int levels [BANDS][2] = '{'{3, -2}, '{-5, 1}, '{7, 7}};
    logic [71:0] word;
    logic [31:0] power [BANDS];
    int bin_list [$];
    logic [31:0] averages [$];
    logic [31:0] floors [$];
    int ids [$];
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];

    reg_write(A_FFT_SCALE, 32'h0);
    drive_words(FFT_LEN + FFT_LEN / 2 + 37, 3, 0);
    core_reset_cycles(4);
    reg_write(A_FFT_SCALE, 32'h0);
    reg_expect(A_STATUS, 32'h0, "STATUS after a reset over overflowing words");

    // bin 0 of band b is (4096 I, 4096 Q) and every other bin is 0
    for (int b = 0; b < BANDS; b++) begin
      word[24 * b +: 12] = 12'(levels[b][0]);
      word[24 * b + 12 +: 12] = 12'(levels[b][1]);
      power[b] = 32'((4096 * 4096) * (levels[b][0] * levels[b][0] + levels[b][1] * levels[b][1]));
    end
    words_fixed = 1'b1;
    word_fixed = word;
    drive_words(FFT_LEN * 5 / 2, 3, 0);
    words_fixed = 1'b0;
    wait_cycles(100);

    // frame 0 ends with word 2N - 2 and frame 1 with word 3N - 2
    addresses = {A_STATUS, A_FRAMES0, A_FRAMES0 + 1, A_FRAMES0 + 2};
    reg_read_list(addresses, values, errors);
    expect_equal(values[0] & 32'h8, 32'h0, "STATUS bit 3 after the first frame of DC words");
    for (int b = 0; b < BANDS; b++) expect_equal(values[1 + b], 32'd1, $sformatf("FRAMES%0d after %0d DC words", b, FFT_LEN * 5 / 2));

    for (int b = 0; b < BANDS; b++) begin
      spectrum_sample(bin_list);
      read_bins(b, bin_list, averages, floors, ids);
      foreach (bin_list[i]) begin
        logic [31:0] expected;
        expected = (bin_list[i] == 0) ? power[b] : 32'h0;
        expect_equal(averages[i], expected, $sformatf("band %0d bin %0d average of the first frame", b, bin_list[i]));
        expect_equal(floors[i], floor_code(expected), $sformatf("band %0d bin %0d floor of the first frame", b, bin_list[i]));
      end
    end
    reg_write(A_FFT_SCALE, 32'hFF);
  endtask

  task automatic test_reset_core();
    logic [31:0] epoch_start;
    logic [31:0] epoch_end;
    int epochs;
    longint record_change;
    longint words_start;
    int epoch_valid;
    logic [BANDS-1:0][23:0] excess_now;
    logic [BANDS-1:0][23:0] excess_before;
    logic [23:0] values [$];
    logic [23:0] single [$];
    logic [31:0] stats_before [$];
    logic [31:0] stats_after [$];
    int ids [$];
    int number;
    longint first;
    logic [31:0] value;

    power_up();
    group_begin("reset_core: in mid-traffic");
    reg_write(A_BATCH_GAP, 50);
    reg_write(A_EPOCH_LEN, 400);
    background_traffic(1000);
    wait_cycles(int'($urandom_range(1500, 3000)));
    @(negedge clk);
    #(1.3);
    rst_n = 1'b0;
    stop_traffic();
    wait_cycles(5);
    release_core();
    wait_ring(8);
    check_all_registers("after a reset in mid-traffic", 1'b0);
    wait_cycles(1200);
    expect_all_answered("after a reset in mid-traffic", 10);
    group_end();

    group_begin("reset_core: sweep over a write frame");
    for (int point = 0; point < 2 * sweep_points; point++) core_reset_sweep_point(CMD_WRITE, point / 2, (point % 2 == 0) ? 2 : 100);
    group_end();
    group_begin("reset_core: sweep over a read frame");
    for (int point = 0; point < 2 * sweep_points; point++) core_reset_sweep_point(CMD_READ, point / 2, (point % 2 == 0) ? 2 : 100);
    check_all_registers("after the sweeps", 1'b0);
    group_end();

    group_begin("reset_core: minimum length");
    reg_write(A_FAIL_COUNT, 32'h33);
    reg_write(A_BATCH_GAP, 300);
    steady_batch(values, 10, 0, 0);
    drive_estimates(values, 1, first);
    wait_cycles(int'($urandom_range(5, 50)));
    #(0.5 + 7.0 * $urandom_range(0, 100) / 100.0);
    rst_n = 1'b0;
    #(2 * clk_period + 0.01);
    rst_n = 1'b1;
    wait_core_live();
    wait_ring(8);
    check_all_registers("after a reset of two cycles", 1'b0);
    wait_cycles(400);
    expect_all_answered("after a reset of two cycles", 10);
    group_end();

    // edges 1 and 2 after the release ignore inputs, edge 4 takes them
    group_begin("reset_core: inputs right after the release");
    @(negedge clk);
    #(1.0);
    rst_n = 1'b0;
    wait_cycles(3);
    @(negedge clk);
    ch_valid = 1'b1;
    ch_data = estimate(5, 10000);
    fe_valid = 1'b1;
    fe_data = random_word();
    #(1.0);
    rst_n = 1'b1;
    @(negedge clk);
    ch_data = estimate(6, 10000);
    fe_data = random_word();
    @(negedge clk);
    ch_valid = 1'b0;
    fe_valid = 1'b0;
    @(negedge clk);
    ch_valid = 1'b1;
    ch_data = estimate(7, 10000);
    fe_valid = 1'b1;
    fe_data = random_word();
    @(negedge clk);
    ch_valid = 1'b0;
    @(negedge clk);
    fe_valid = 1'b0;
    wait_ring(8);
    reg_expect(A_CNT_RATE, 32'd1, "CNT_RATE after words at edges 1, 2, 4 and 5");
    wait_cycles(gap_now() + 40);
    expect_all_answered("estimates at edges 1, 2 and 4", 10);
    check_count++;
    if (slot_count[(batches_closed - 1) % BATCH_SLOTS] != 1) fail($sformatf("the batch opened after the release has %0d estimates, first at cycle %0d (release at %0d)", slot_count[(batches_closed - 1) % BATCH_SLOTS], slot_first[(batches_closed - 1) % BATCH_SLOTS], release_cycle));
    group_end();

    group_begin("reset_core: first frame over full delay lines");
    first_frame_over_full_lines();
    group_end();

    // before the record is valid a batch neither alarms nor seeds
    group_begin("reset_core: first batch before the record is valid");
    core_reset_cycles(4);
    reg_write(A_EPOCH_LEN, 400);
    reg_write(A_HIST_M, 1);
    for (int i = 0; i < 8; i++) ids.push_back(64 + 8 * i);
    read_stats(ids, stats_before);
    wait_until_cycle(release_cycle + 3 * 400);

    // boundaries have passed, but no band has finished a frame
    fork
      words_until_stop();
    join_none
    steady_batch(values, BATCH_LEN, 64, -10 * 256);
    send_batch(values, number, first);
    wait_answered(number, 200);
    check_count += 2;
    if (slot_record[number % BATCH_SLOTS][31]) fail("first batch after the reset joined a valid record");
    if (slot_vector[number % BATCH_SLOTS][5:0] != 6'h0) fail("first batch after the reset has alarm bits 0 to 5");
    read_stats(ids, stats_after);
    foreach (ids[i]) expect_equal(stats_after[i], stats_before[i], $sformatf("statistics of identifier 0x%02h after a batch on an invalid record", ids[i]));
    wait_record_valid(8000);
    wait_record_full(3000);
    steady_batch(values, BATCH_LEN, 64, 0);
    send_batch(values, number, first);
    wait_answered(number, 200);
    expect_equal(slot_record[number % BATCH_SLOTS][30:24], 7'd0, "failures when the identifiers are first seen");
    check_stats(ids, "after the first batch on a valid record");
    steady_batch(values, BATCH_LEN, 64, 0);
    for (int i = 0; i < 6; i++) values[10 * i][15:0] += 16'd2560;
    send_batch(values, number, first);
    wait_answered(number, 200);
    expect_equal(slot_record[number % BATCH_SLOTS][30:24], 7'd6, "failures of six identifiers up by 10 dB");
    check_count++;
    if (!slot_vector[number % BATCH_SLOTS][4]) fail("no bit 4 for six failures");
    stop_words();
    group_end();

    // The record turns valid at the first boundary after the last band
    // finishes its first frame, and the bands finish a few cycles apart. The
    // words start at each of the 32 phases of a 32-cycle epoch, so some
    // boundary falls between two bands' first excess, and the first valid
    // record must be the first boundary whose history entry holds an excess
    // for every band.
    group_begin("reset_core: first valid record against the history");
    words_square_period = 16;
    for (int phase = 0; phase < 32; phase++) begin
      core_reset_cycles(4);
      reg_write(A_BATCH_GAP, 1);
      reg_write(A_EPOCH_LEN, 32);
      wait_cycles(100);
      boundary_phase(record_change);
      wait_until_cycle(record_change + 32 * ((cycle - record_change) / 32 + 2) + phase - 1);
      words_start = cycle + 1;
      fork
        words_until_stop();
      join_none
      wait_cycles(600);
      first_valid_epoch(epoch_valid);
      stop_words();
      if (epoch_valid < 0) continue;
      check_count++;
      if (epoch_valid == 0) begin
        fail($sformatf("words at phase %0d: record 0 valid", phase));
        continue;
      end
      read_history_excess(epoch_valid, excess_now);
      read_history_excess(epoch_valid - 1, excess_before);
      if (ring_trace) $display("TRACE phase %0d: words from %0d, first valid record %0d, excess %0h %0h %0h, before %0h %0h %0h", phase, words_start, epoch_valid,
                           excess_now[0], excess_now[1], excess_now[2], excess_before[0], excess_before[1], excess_before[2]);
      check_count += 2;
      if (excess_now[0] == 0 || excess_now[1] == 0 || excess_now[2] == 0)
        fail($sformatf("words at phase %0d: first valid record %0d, but its history entry has excess 0x%0h, 0x%0h, 0x%0h", phase, epoch_valid, excess_now[0], excess_now[1], excess_now[2]));
      if (excess_before[0] != 0 && excess_before[1] != 0 && excess_before[2] != 0)
        fail($sformatf("words at phase %0d: record %0d not valid, but its history entry has an excess for every band", phase, epoch_valid - 1));
    end
    words_square_period = 0;
    group_end();

    // an EPOCH_LEN whose low nibble is not zero, measured over 100 epochs
    group_begin("reset_core: epoch length");
    reg_write(A_EPOCH_LEN, 32'h3F);
    wait_cycles(200);
    reg_read(A_EPOCH_NUM, epoch_start);
    first = cycle;
    wait_until_cycle(first + 100 * 32'h3F);
    reg_read(A_EPOCH_NUM, epoch_end);
    epochs = int'(16'(epoch_end - epoch_start));
    check_count++;
    if (epochs < 98 || epochs > 102) fail($sformatf("EPOCH_NUM advanced by %0d in 6300 cycles with EPOCH_LEN = 63", epochs));
    reg_write(A_EPOCH_LEN, 400);
    group_end();
  endtask

  // reset_ring: ring_rst_n alone
  realtime ring_fall_time;

  task automatic ring_reset_at(input int ring_cycles, input real fraction, input int low_cycles);
    @(negedge ring_clk);
    repeat (ring_cycles) @(negedge ring_clk);
    #(fraction);
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
    #(low_cycles * RING_PERIOD + 0.05);
    ring_rst_n = 1'b1;
  endtask

  // the line stays idle until the node has left reset and seen it idle
  task automatic ring_after_reset();
    while (!ring_rst_n) @(negedge ring_clk);
    wait_ring(5);
    ring_forget();
  endtask

  task automatic test_reset_ring();
    logic [7:0] status;
    logic [31:0] rdata;
    logic [31:0] value;
    int id;
    logic [23:0] values [$];
    longint first;
    int number;

    power_up();
    reg_write(A_FAIL_COUNT, 32'h21);
    reg_write(A_THR_MIN, 32'h123);
    reg_write(A_BATCH_GAP, 40);
    reg_write(A_CTRL, 32'h1);
    reg_write(A_EPOCH_LEN, 5000);

    group_begin("reset_ring: in mid-traffic");
    background_traffic(30);
    wait_cycles(800);
    ring_acquire();
    ring_checks = 1'b0;
    ring_accounting = 1'b0;
    fork
      ring_reset_at(4, 10.0, 3);
      ring_frame(NODE_ID, CMD_READ, A_THR_MIN, 0, status, rdata);
    join
    ring_after_reset();
    ring_checks = 1'b1;
    ring_accounting = 1'b1;
    ring_release();
    check_all_registers("after a ring reset in mid-traffic", 1'b1);
    wait_cycles(1500);
    stop_traffic();
    wait_cycles(300);
    expect_all_answered("traffic through a ring reset", 10);
    group_end();

    group_begin("reset_ring: sweep over a write frame");
    for (int offset = 0; offset < sweep_points; offset++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      realtime byte7_edge;
      old_value = 32'h100 + offset;
      new_value = 32'h200 + offset;
      reg_write(A_THR_MIN, old_value);
      ring_acquire();
      ring_checks = 1'b0;
      ring_accounting = 1'b0;
      fork
        ring_reset_at(offset, 0.5 + 39.0 * $urandom_range(0, 1000) / 1000.0, (offset % 2 == 0) ? 2 : 5);
        ring_frame_idle(NODE_ID, CMD_WRITE, A_THR_MIN, new_value, 1, status, rdata);
      join
      byte7_edge = run_byte1_time + 6 * RING_PERIOD + 20.0;
      ring_after_reset();
      ring_checks = 1'b1;
      ring_accounting = 1'b1;
      ring_release();
      reg_read(A_THR_MIN, value);
      check_count++;
      if (ring_fall_time < byte7_edge && value != old_value)
        fail($sformatf("ring reset %0d cycles into a write frame, before byte 7: THR_MIN 0x%0h", offset, value));
      else if (ring_fall_time > byte7_edge + 3 * RING_PERIOD && value != new_value)
        fail($sformatf("ring reset %0d cycles into a write frame, after the core took it: THR_MIN 0x%0h", offset, value));
      else if (value != old_value && value != new_value)
        fail($sformatf("ring reset %0d cycles into a write frame: THR_MIN 0x%0h", offset, value));
      shadow[A_THR_MIN] = value;
    end
    group_end();

    group_begin("reset_ring: sweep over a read frame");
    for (int offset = 0; offset < sweep_points; offset++) begin
      reg_read(A_FAIL_COUNT, value);
      ring_acquire();
      ring_checks = 1'b0;
      ring_accounting = 1'b0;
      fork
        ring_reset_at(offset, 0.5 + 39.0 * $urandom_range(0, 1000) / 1000.0, (offset % 2 == 1) ? 2 : 5);
        ring_frame_idle(NODE_ID, CMD_READ, A_THR_MIN, 0, 1, status, rdata);
      join
      ring_after_reset();
      ring_checks = 1'b1;
      ring_accounting = 1'b1;
      // held data and flags went with the reset; the node may still wait
      // for the core to drop its acknowledge
      for (int tries = 0; tries < 4; tries++) begin
        ring_frame(NODE_ID, CMD_READ, A_FAIL_COUNT, 0, status, rdata);
        check_count++;
        if (status & 8'h23) fail($sformatf("status 0x%0h after a ring reset %0d cycles into a read", status, offset));
        if (status[ST_ACCEPTED]) break;
      end
      expect_true(status[ST_ACCEPTED], $sformatf("no read accepted after a ring reset %0d cycles into a read", offset));
      ring_frame(NODE_ID, CMD_READ, A_FAIL_COUNT, 0, status, rdata);
      expect_equal({status, rdata}, {8'hE0, shadow[A_FAIL_COUNT]}, $sformatf("second read frame after a ring reset %0d cycles into a read", offset));
      ring_release();
    end
    check_all_registers("after the ring reset sweeps", 1'b1);
    group_end();

    group_begin("reset_ring: release inside and right before a frame");
    // released at byte 3 of a run whose bytes 4 to 11 make a write frame
    ring_acquire();
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    wait_ring(3);
    frame_bytes(0, NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h5A);
    frame_bytes(4, NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h5A);
    frame_bytes(8, NODE_ID, CMD_WRITE, A_THR_MIN, 32'h5A);
    fork
      ring_run(16, 2);
      begin
        repeat (4) @(negedge ring_clk);
        #(1.0);
        ring_rst_n = 1'b1;
      end
    join
    check_count++;
    for (int i = 0; i < 16; i++) if (run_rx_valid[i]) begin
      fail($sformatf("byte %0d of a run that the reset release met was forwarded", i));
      break;
    end
    ring_forget();
    ring_frame(NODE_ID, CMD_READ, A_FAIL_COUNT, 0, status, rdata);
    expect_equal(status, 8'hC0, "read frame after a run that the release met");
    ring_frame(NODE_ID, CMD_READ, A_THR_MIN, 0, status, rdata);
    expect_equal({status, rdata}, {8'hE0, shadow[A_FAIL_COUNT]}, "FAIL_COUNT after a run that the release met");

    // released just before the first byte of a write frame
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    wait_ring(3);
    frame_bytes(0, NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h5B);
    fork
      ring_run(8, 1);
      begin
        @(negedge ring_clk);
        #(1.0);
        ring_rst_n = 1'b1;
      end
    join
    check_count++;
    for (int i = 0; i < 8; i++) if (run_rx_valid[i]) begin
      fail($sformatf("byte %0d of a frame in the first cycle after the release was forwarded", i));
      break;
    end
    ring_forget();
    frame_bytes(0, 8'h2D, CMD_WRITE, A_FAIL_COUNT, 32'h5C);
    ring_run(8, RING_IDLE_MIN);
    expect_run_unchanged(8, 1'b0, "foreign frame after a frame that the release met");
    ring_frame(NODE_ID, CMD_READ, A_FAIL_COUNT, 0, status, rdata);
    expect_equal(status, 8'hC0, "read frame two frames after the release");
    ring_frame(NODE_ID, CMD_READ, A_THR_MIN, 0, status, rdata);
    expect_equal({status, rdata}, {8'hE0, shadow[A_FAIL_COUNT]}, "FAIL_COUNT after a frame in the first cycle after the release");

    // One idle cycle right after the release, then a frame. The node is
    // still held by its synchronizer in that cycle, so it never sees the
    // line idle and must drop the whole frame.
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    wait_ring(3);
    frame_bytes(0, NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h5E);
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b1;
    ring_run(8, 1);
    check_count++;
    for (int i = 0; i < 8; i++) if (run_rx_valid[i]) begin
      fail($sformatf("byte %0d of a frame after one idle cycle past the release was forwarded", i));
      break;
    end
    ring_forget();
    frame_bytes(0, 8'h2D, CMD_WRITE, A_FAIL_COUNT, 32'h5F);
    ring_run(8, RING_IDLE_MIN);
    expect_run_unchanged(8, 1'b0, "foreign frame after a frame one idle cycle past the release");
    ring_frame(NODE_ID, CMD_READ, A_FAIL_COUNT, 0, status, rdata);
    expect_equal(status, 8'hC0, "read frame after a frame one idle cycle past the release");
    ring_frame(NODE_ID, CMD_READ, A_THR_MIN, 0, status, rdata);
    expect_equal({status, rdata}, {8'hE0, shadow[A_FAIL_COUNT]}, "FAIL_COUNT after a frame one idle cycle past the release");

    // released five idle cycles before a frame, which is decoded
    @(negedge ring_clk);
    #(1.0);
    ring_rst_n = 1'b0;
    wait_ring(2);
    #(1.0);
    ring_rst_n = 1'b1;
    wait_ring(5);
    ring_forget();
    ring_frame(NODE_ID, CMD_WRITE, A_FAIL_COUNT, 32'h5D, status, rdata);
    expect_equal(status, 8'hC0, "write frame five cycles after the release");
    ring_settle();
    ring_release();
    shadow[A_FAIL_COUNT] = 32'h5D;
    reg_expect(A_FAIL_COUNT, 32'h5D, "FAIL_COUNT written five cycles after the release");
    group_end();

    group_begin("reset_ring: minimum length");
    ring_acquire();
    ring_frame(NODE_ID, CMD_READ, A_ID, 0, status, rdata);
    wait_ring(16);
    @(negedge ring_clk);
    #(1.0 + 30.0 * $urandom_range(0, 100) / 100.0);
    ring_rst_n = 1'b0;
    #(2 * RING_PERIOD + 0.01);
    ring_rst_n = 1'b1;
    ring_after_reset();
    ring_frame(NODE_ID, CMD_READ, A_FAIL_COUNT, 0, status, rdata);
    expect_equal(status, 8'hC0, "read frame after a ring reset of two cycles (held data dropped)");
    ring_frame(NODE_ID, CMD_READ, A_FAIL_COUNT, 0, status, rdata);
    expect_equal({status, rdata}, {8'hE0, 32'h5D}, "read after a ring reset of two cycles");
    ring_release();
    check_all_registers("after a ring reset of two cycles", 1'b1);
    group_end();
  endtask

  // reset_both: both resets at their minimum lengths from a random state
  task automatic random_configuration();
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    for (int a = A_FFT_SCALE; a < config_end; a++) begin
      logic [31:0] data;
      if ($urandom_range(0, 2) == 0) continue;
      data = $urandom;
      if (a == A_EPOCH_LEN) data = $urandom_range(200, 3000);
      if (a == A_BATCH_GAP) data = $urandom_range(20, 300);
      if (a == A_TREND_COEF) data = 0;
      addresses.push_back(a);
      values.push_back(data);
    end
    addresses.push_back(A_CTRL);
    values.push_back($urandom_range(0, 1));
    reg_write_list(addresses, values, errors);
    foreach (addresses[i]) begin
      check_count++;
      if (errors[i]) fail($sformatf("write of 0x%0h to 0x%02h finished with the error bit", values[i], addresses[i]));
      shadow[addresses[i]] = stored_value(addresses[i], values[i]);
    end
  endtask

  task automatic test_reset_both();
    logic [7:0] status;
    logic [31:0] rdata;
    logic [23:0] values [$];
    longint first;
    int number;

    power_up();
    for (int round = 0; round < pattern_count; round++) begin
      group_begin($sformatf("reset_both: round %0d", round));
      random_configuration();
      strict = 1'b0;
      ready_percent = $urandom_range(20, 90);
      ready_random = 1'b1;
      background_traffic(1000);
      wait_cycles(int'($urandom_range(1500, 4000)));
      if ($urandom_range(0, 1)) begin
        stop_words();
        drive_words(3, 1, 0);
      end

      // both fall together; each rises after two cycles of its own clock
      #(40.0 * $urandom_range(0, 100) / 100.0);
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      fork
        begin
          #(2 * clk_period + 0.01);
          rst_n = 1'b1;
        end
        begin
          #(2 * RING_PERIOD + 0.01);
          ring_rst_n = 1'b1;
        end
      join
      stop_traffic();
      readies_high();
      strict = 1'b1;
      strict_next = batches_closed;
      ring_after_reset();
      check_all_registers("after both resets", 1'b0);
      wait_cycles(1100);
      check_count++;
      if (alm_valid || rec_valid) fail("alarm or record after both resets without estimates");
      steady_batch(values, 3, 0, 0);
      send_batch(values, number, first);
      wait_answered(number, 1100);
      group_end();
    end
  endtask

  // batch_boundary: bursts of 64 around epoch boundaries
  task automatic test_batch_boundary();
    logic [23:0] values [$];
    longint first;
    int number;
    int offsets [$];
    int joined [$];
    int step = 1 << 30;
    longint boundary_zero;
    int length = 167;
    int epoch;
    logic [31:0] value;
    logic [31:0] status;

    power_up();
    reg_write(A_EPOCH_LEN, length);
    boundary_zero = release_cycle + length;
    group_begin("batch_boundary: bursts of 64 from 44 before to 30 after a boundary");
    fork
      words_until_stop();
    join_none
    wait_record_valid(8000);
    offsets.push_back(-44);
    for (int o = -30; o <= 30; o++) offsets.push_back(o);
    epoch = int'((cycle - boundary_zero) / length) + 2;
    foreach (offsets[i]) begin
      longint start;
      steady_batch(values, BATCH_LEN, (7 * i) % 192, 0);
      start = boundary_zero + longint'(epoch) * length + offsets[i];
      wait_until_cycle(start - 1);
      send_batch(values, number, first);
      check_count++;
      if (first != start) fail($sformatf("burst meant for cycle %0d began at %0d", start, first));
      wait_answered(number, 200);
      joined.push_back(int'(slot_epoch[number % BATCH_SLOTS]) - (epoch - 1));
      check_count += 2;
      if (slot_record[number % BATCH_SLOTS][38:32] != 7'd64 || slot_vector[number % BATCH_SLOTS][6]) fail($sformatf("burst at offset %0d did not make one clean batch", offsets[i]));
      if (!slot_record[number % BATCH_SLOTS][31]) fail($sformatf("burst at offset %0d joined an invalid record", offsets[i]));
      epoch++;
    end
    stop_words();
    foreach (offsets[i]) begin
      check_count++;
      if (joined[i] != 0 && joined[i] != 1) fail($sformatf("burst at offset %0d joined epoch %0d away from the boundary before", offsets[i], joined[i]));
      if (joined[i] == 1 && offsets[i] < step) step = offsets[i];
    end
    foreach (offsets[i]) begin
      check_count++;
      if ((offsets[i] >= step) != (joined[i] == 1)) fail($sformatf("burst at offset %0d joined %s record", offsets[i], joined[i] == 1 ? "the new" : "the old"));
    end
    report($sformatf("INFO bursts from offset %0d on join the record of the boundary", step));
    check_count++;
    if (step < RECORD_DELAY + 1 - 3 || step > RECORD_DELAY + 1 + 3) fail($sformatf("the record changes %0d cycles after the boundary", step));
    read_status_epoch(status, value);
    check_count++;
    if (int'(value) != int'((cycle - boundary_zero) / length) + 1 && int'(value) != int'((cycle - boundary_zero) / length))
      fail($sformatf("EPOCH_NUM %0d at cycle %0d, %0d cycles after the first boundary", value, cycle, cycle - boundary_zero));
    group_end();

    group_begin("batch_boundary: alarm latency");
    $display("FIGURE alarm_latency_cycles %0d", latency_max);
    report($sformatf("INFO alarm latency %0d to %0d cycles over %0d dense batches", latency_min, latency_max, dense_batches));
    check_latency();
    group_end();
  endtask

  // backpressure: held ready inputs, drops and merges
  int fresh_id = 0;

  // one batch of a kind that sets its own alarm bits: 0 none, 1 closed by
  // the gap (bit 6), 2 six failures (bits 4 and 7), 3 an input error (bit 6)
  task automatic batch_of_kind(input int kind, output int number);
    logic [23:0] values [$];
    longint first;
    case (kind)
      0: steady_batch(values, BATCH_LEN, 0, 0);
      1: steady_batch(values, 5, 100, 0);
      2: begin
        steady_batch(values, BATCH_LEN, 64 + 64 * (fresh_id % 2), 0);
        for (int i = 0; i < 6; i++) values[(fresh_id * 6 + 10 * i) % BATCH_LEN][15:0] += 16'd2560;
        fresh_id++;
      end
      default: begin
        steady_batch(values, 20, 120, 0);
        values[7][23:22] = 2'b11;
      end
    endcase
    send_batch(values, number, first);
  endtask

  task automatic read_counters(output logic [31:0] merged, output logic [31:0] dropped, output logic [31:0] status);
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];
    addresses = {A_CNT_MERGED, A_CNT_DROPPED, A_STATUS};
    reg_read_list(addresses, values, errors);
    merged = values[0];
    dropped = values[1];
    status = values[2];
  endtask

  task automatic backpressure_phase(input bit hold_records, input bit hold_alarms, input int count);
    logic [31:0] merged [2];
    logic [31:0] dropped [2];
    logic [31:0] status [2];
    int first_number;
    int alarms_start;
    int records_start;
    int number;
    int kept;
    logic [7:0] expected [$];
    logic [7:0] tail;

    read_counters(merged[0], dropped[0], status[0]);
    strict = 1'b0;
    @(negedge clk);
    rec_ready = !hold_records;
    alm_ready = !hold_alarms;
    first_number = batches_closed;
    alarms_start = alarms_taken.size();
    records_start = records_taken.size();
    for (int k = 0; k < count; k++) begin
      batch_of_kind((k + count) % 4, number);
      wait_cycles(180);
    end
    wait_cycles(100);
    check_count++;
    if ((hold_records && !rec_valid) || (hold_alarms && !alm_valid)) fail("valid low while its ready was held low");
    readies_high();
    wait_cycles(20);
    strict_next = batches_closed;
    strict = 1'b1;
    read_counters(merged[1], dropped[1], status[1]);

    // records: the first two wait in the queue, the rest are dropped
    kept = hold_records ? 2 : count;
    expect_equal(records_taken.size() - records_start, kept, "records taken after the hold");
    expect_equal(dropped[1] - dropped[0], count - kept, "CNT_DROPPED increase");
    expect_equal(status[1][1], hold_records, "STATUS bit 1");
    for (int j = 0; j < kept && records_start + j < records_taken.size(); j++)
      check_record_fields(first_number + j, records_taken[records_start + j], "record after the hold");
    for (int j = 1; j < kept && records_start + j < records_taken.size(); j++) begin
      check_count++;
      if (records_taken[records_start + j][23:8] <= records_taken[records_start + j - 1][23:8]) fail("records out of epoch order");
    end

    // alarms: the first two kept, every later one merged into the tail
    for (int j = 0; j < count; j++) begin
      int vector;
      vector = slot_expect_vector[(first_number + j) % BATCH_SLOTS];
      if (vector < 0) fail($sformatf("no expected alarm for batch %0d", first_number + j));
      if (!hold_alarms || j < 2) expected.push_back(8'(vector));
      else expected[1] = expected[1] | 8'(vector);
    end
    expect_equal(alarms_taken.size() - alarms_start, expected.size(), "alarms taken after the hold");
    foreach (expected[j]) if (alarms_start + j < alarms_taken.size()) expect_equal(alarms_taken[alarms_start + j], expected[j], $sformatf("alarm %0d after the hold", j));
    expect_equal(merged[1] - merged[0], hold_alarms ? count - 2 : 0, "CNT_MERGED increase");
    expect_equal(status[1][0], hold_alarms, "STATUS bit 0");

    // each record's own alarm lies within the alarm it was paired with
    for (int j = 0; j < kept && records_start + j < records_taken.size(); j++) begin
      int index;
      index = hold_alarms ? ((j < 1) ? 0 : 1) : j;
      check_count++;
      if (alarms_start + index < alarms_taken.size() && (records_taken[records_start + j][7:0] & ~alarms_taken[alarms_start + index]) != 8'h0)
        fail($sformatf("record %0d alarm field 0x%0h not within alarm 0x%0h", j, records_taken[records_start + j][7:0], alarms_taken[alarms_start + index]));
    end
    reg_write(A_STATUS, 32'h3);
    read_counters(merged[0], dropped[0], status[0]);
    expect_equal(status[0][1:0], 2'b00, "STATUS bits 0 and 1 after writing 1s");
    expect_equal({merged[0], dropped[0]}, {merged[1], dropped[1]}, "counters after the STATUS write");
  endtask

  task automatic test_backpressure();
    logic [31:0] merged;
    logic [31:0] dropped;
    logic [31:0] status;
    int number;
    int alarms_start;
    int records_start;
    int first_number;
    int count = 6;

    power_up();
    reg_write(A_EPOCH_LEN, 100);
    reg_write(A_HIST_M, 1);
    reg_write(A_BATCH_GAP, 30);
    fork
      words_until_stop();
    join_none
    wait_record_valid(8000);
    wait_record_full(3000);
    batch_of_kind(0, number);
    wait_answered(number, 200);

    group_begin("backpressure: rec_ready held low");
    backpressure_phase(1'b1, 1'b0, 5);
    group_end();
    group_begin("backpressure: alm_ready held low");
    backpressure_phase(1'b0, 1'b1, 5);
    group_end();
    group_begin("backpressure: both held low");
    backpressure_phase(1'b1, 1'b1, 4);
    group_end();

    group_begin("backpressure: ready inputs at random");
    read_counters(merged, dropped, status);
    strict = 1'b0;
    ready_percent = 40;
    ready_random = 1'b1;
    first_number = batches_closed;
    alarms_start = alarms_taken.size();
    records_start = records_taken.size();
    for (int k = 0; k < count; k++) begin
      batch_of_kind(k % 4, number);
      wait_cycles(150);
    end
    readies_high();
    wait_cycles(50);
    strict_next = batches_closed;
    strict = 1'b1;
    expect_equal(records_taken.size() - records_start, count, "records with ready at random");
    expect_equal(alarms_taken.size() - alarms_start, count, "alarms with ready at random");
    for (int j = 0; j < count && records_start + j < records_taken.size(); j++) begin
      check_record_fields(first_number + j, records_taken[records_start + j], "record with ready at random");
      if (alarms_start + j < alarms_taken.size()) expect_equal(alarms_taken[alarms_start + j], records_taken[records_start + j][7:0], "alarm against its record");
    end
    begin
      logic [31:0] merged_now;
      logic [31:0] dropped_now;
      read_counters(merged_now, dropped_now, status);
      expect_equal({merged_now, dropped_now}, {merged, dropped}, "counters with ready at random");
    end
    stop_words();
    group_end();
  endtask

  // bad_input: band 3 identifiers and early words
  task automatic test_bad_input();
    logic [23:0] values [$];
    logic [31:0] band3_before [$];
    logic [31:0] band3_after [$];
    int band3_ids [$] = {'hC0, 'hC5, 'hFF};
    int sample [$];
    int number;
    longint first;
    logic [31:0] value;

    power_up();
    reg_write(A_EPOCH_LEN, 300);
    reg_write(A_HIST_M, 1);
    reg_write(A_BATCH_GAP, 40);
    fork
      words_until_stop();
    join_none
    wait_record_valid(8000);
    wait_record_full(3000);

    group_begin("bad_input: identifiers with band bits 3");
    read_stats(band3_ids, band3_before);
    steady_batch(values, BATCH_LEN, 0, 0);
    send_batch(values, number, first);
    wait_answered(number, 200);
    steady_batch(values, BATCH_LEN, 0, 100);
    values[10] = estimate('hC5, 12000);
    values[40] = estimate('hFF, 9000);
    send_batch(values, number, first);
    wait_answered(number, 200);
    check_count += 3;
    if (!slot_record[number % BATCH_SLOTS][39]) fail("record bit 39 clear for a batch with band 3 identifiers");
    if (!slot_vector[number % BATCH_SLOTS][6]) fail("bit 6 clear for a batch with band 3 identifiers");
    if (slot_record[number % BATCH_SLOTS][38:32] != 7'd64) fail("band 3 estimates not counted toward the 64");
    for (int i = 0; i < BATCH_LEN; i += 7) sample.push_back(i);
    check_stats(sample, "after a batch with band 3 identifiers");
    values = {estimate('hC0, 11000)};
    send_batch(values, number, first);
    wait_answered(number, 200);
    steady_batch(values, BATCH_LEN, 0, 50);
    send_batch(values, number, first);
    wait_answered(number, 200);
    check_stats(sample, "after a clean batch");
    read_stats(band3_ids, band3_after);
    foreach (band3_ids[i]) expect_equal(band3_after[i], band3_before[i], $sformatf("statistics word of identifier 0x%02h", band3_ids[i]));
    group_end();

    // every identifier of bands 0 to 2 seen once, then its word read back
    group_begin("bad_input: statistics of every identifier");
    for (int b = 0; b < 3; b++) begin
      steady_batch(values, BATCH_LEN, BATCH_LEN * b, 25 * b);
      send_batch(values, number, first);
      wait_answered(number, 200);
    end
    sample.delete();
    for (int id = 0; id < 192; id++) sample.push_back(id);
    check_stats(sample, "after every identifier was seen");

    // Reads while batches with an estimate every other cycle update the
    // words: each read returns one of the words the model went through,
    // never a mixture or another identifier's.
    begin
      logic [31:0] read_words [$];
      int watched [$];
      bit reads_done = 1'b0;
      for (int i = 0; i < 16; i++) watched.push_back(4 * i);
      foreach (watched[i]) stat_log[watched[i]] = {{stat_mad[watched[i]], stat_mean[watched[i]]}};
      stat_logging = 1'b1;
      fork
        begin
          for (int k = 0; k < 8; k++) begin
            steady_batch(values, BATCH_LEN, 0, 40 * k);
            drive_estimates(values, 2, first);
          end
        end
        read_stats(watched, read_words);
      join
      wait_cycles(gap_now() + 20);
      stat_logging = 1'b0;
      foreach (watched[i]) begin
        bit found = 1'b0;
        foreach (stat_log[watched[i]][j]) if (read_words[i] == stat_log[watched[i]][j]) found = 1'b1;
        check_count++;
        if (!found) fail($sformatf("statistics word 0x%02h read as 0x%0h during batches, none of its %0d values", watched[i], read_words[i], stat_log[watched[i]].size()));
      end
    end
    group_end();

    group_begin("bad_input: words faster than one in three cycles");
    stop_words();
    drive_words(2, 2, 0);
    fork
      words_until_stop();
    join_none
    wait_cycles(60);
    steady_batch(values, BATCH_LEN, 0, 0);
    send_batch(values, number, first);
    wait_answered(number, 200);
    check_count++;
    if (!slot_vector[number % BATCH_SLOTS][6]) fail("no bit 6 in the alarm after an early word");
    send_batch(values, number, first);
    wait_answered(number, 200);
    stop_words();
    drive_words(10, 1, 0);
    fork
      words_until_stop();
    join_none
    wait_cycles(60);
    reg_expect(A_CNT_RATE, rate_errors, "CNT_RATE after early words");
    reg_read(A_STATUS, value);
    expect_equal(value[2], 1'b1, "STATUS bit 2 after early words");
    reg_write(A_STATUS, 32'h4);
    reg_read(A_STATUS, value);
    expect_equal(value[2], 1'b0, "STATUS bit 2 after writing 1");
    reg_expect(A_CNT_RATE, rate_errors, "CNT_RATE after the STATUS write");
    send_batch(values, number, first);
    wait_answered(number, 200);
    send_batch(values, number, first);
    wait_answered(number, 200);
    stop_words();
    group_end();

    // The unknown-value checks of the monitors can only fail in a four-state
    // simulator, since Verilator is two-state; this line says they ran.
    report($sformatf("INFO outputs compared against unknown values in every cycle after reset (%0d cycles)", cycle));
  endtask

  // readback: bins read over the ring while the model's words run
  task automatic readback_pass(inout int checked, inout int skipped);
    bit done = 1'b0;
    words_from_file = 1'b1;
    fork
      begin
        drive_words(WORD_COUNT, 3, 0);
        done = 1'b1;
      end
      while (!done) begin
        int band;
        int addresses [$];
        int chosen [$];
        logic [31:0] values [$];
        bit errors [$];
        int frames_low;
        int frames_high;
        band = $urandom_range(0, BANDS - 1);
        addresses = {A_FRAMES0 + band};
        for (int i = 0; i < 4; i++) begin
          int bin = $urandom_range(0, FFT_LEN - 1);
          chosen.push_back(bin);
          addresses.push_back(W_AVERAGE + 'h100 * band + bin);
          addresses.push_back(W_FLOOR + 'h100 * band + bin);
        end
        addresses.push_back(A_FRAMES0 + band);
        reg_read_list(addresses, values, errors);
        frames_low = int'(values[0]);
        frames_high = int'(values[values.size() - 1]);
        if (frames_low == 0) begin
          skipped++;
          continue;
        end
        foreach (chosen[i]) begin
          bit average_found = 1'b0;
          bit floor_found = 1'b0;
          for (int f = frames_low - 1; f <= frames_high && f < FRAME_COUNT; f++) begin
            if (values[1 + 2 * i] == average_file[spectrum_index(f, band, chosen[i])][31:0]) average_found = 1'b1;
            if (values[2 + 2 * i] == {16'h0, floor_file[spectrum_index(f, band, chosen[i])][15:0]}) floor_found = 1'b1;
          end
          check_count += 2;
          checked += 2;
          if (!average_found) fail($sformatf("band %0d bin %0d average 0x%0h with frames %0d to %0d finished", band, chosen[i], values[1 + 2 * i], frames_low, frames_high));
          if (!floor_found) fail($sformatf("band %0d bin %0d floor 0x%0h with frames %0d to %0d finished", band, chosen[i], values[2 + 2 * i], frames_low, frames_high));
        end
      end
    join
  endtask

  task automatic model_settings();
    for (int a = A_FFT_SCALE; a < config_end; a++) reg_write(a, reg_reset[a]);
    reg_write(A_CTRL, 32'h1);
  endtask

  task automatic test_readback();
    int checked = 0;
    int skipped = 0;
    int worst;
    load_cases();
    power_up();
    group_begin("readback: bins during the first pass");
    model_settings();
    load_model_window();
    readback_pass(checked, skipped);
    group_end();
    read_refresh_max(worst);
    $display("FIGURE refresh_cycles %0d", worst);
    check_count++;
    if (worst > REFRESH_CYCLES) fail($sformatf("longest refresh interval %0d cycles", worst));

    // a core reset keeps the window memory, so the words can run again
    group_begin("readback: bins during a second pass after a core reset");
    core_reset_cycles(3);
    model_settings();
    readback_pass(checked, skipped);
    report($sformatf("INFO %0d values checked, %0d reads skipped before the first refresh", checked, skipped));
    check_count++;
    if (checked < 48) fail($sformatf("only %0d bin values checked", checked));
    group_end();
  endtask

  // history: gains logged at each boundary, as the bench set them
  int          change_epoch [$];
  logic [35:0] change_gain [$];
  int          restart_epoch [$];
  int          restart_m [$];

  function automatic logic [35:0] gains_at(int epoch);
    logic [35:0] gains;
    gains = change_gain[0];
    foreach (change_epoch[i]) if (change_epoch[i] <= epoch) gains = change_gain[i];
    return gains;
  endfunction

  function automatic int history_count(int epoch, output int size);
    int start = 0;
    int c;
    size = 16;
    foreach (restart_epoch[i]) if (restart_epoch[i] <= epoch) begin
      start = restart_epoch[i];
      size = 1 << restart_m[i];
    end
    c = epoch - start;
    return (c > size) ? size : c;
  endfunction

  // trend of one band in the record of boundary `epoch`: the gain then less
  // the floor of the mean over the entries logged since the count restarted
  function automatic int history_trend(int epoch, int band);
    int size;
    int c;
    int sum = 0;
    c = history_count(epoch, size);
    if (change_gain.size() == 0 || c == 0) return 0;
    for (int e = epoch - c; e < epoch; e++) sum += int'(gains_at(e)[12 * band +: 12]);
    return int'(gains_at(epoch)[12 * band +: 12]) - sum / c;
  endfunction

  function automatic bit history_full(int epoch);
    int size;
    return history_count(epoch, size) == size;
  endfunction

  // bit 5 of a batch that joined the record of boundary `epoch`, valid flag
  // aside: the history was full and some band's trend fell below -GAIN_THR
  function automatic int history_drop_expect(logic [15:0] epoch);
    if (!history_full(int'(epoch))) return 0;
    for (int b = 0; b < BANDS; b++) if (history_trend(int'(epoch), b) < -int'(shadow[A_GAIN_THR][11:0])) return 1;
    return 0;
  endfunction

  // waits for a boundary to pass, then some way into the epoch; returns
  // EPOCH_NUM, the number of the next boundary
  task automatic into_next_epoch(output int epoch);
    logic [31:0] first;
    logic [31:0] now;
    reg_read(A_EPOCH_NUM, first);
    do reg_read(A_EPOCH_NUM, now);
    while (now == first);
    epoch = int'(now);
  endtask

  // the action since into_next_epoch must have landed before the boundary
  task automatic still_in_epoch(input int epoch, input string what);
    logic [31:0] now;
    reg_read(A_EPOCH_NUM, now);
    check_count++;
    if (int'(now) != epoch) fail($sformatf("%s reached the core only after boundary %0d", what, epoch));
  endtask

  task automatic check_history_status(input string what);
    logic [31:0] status;
    logic [31:0] epoch;
    int size;
    bit full_now;
    bit full_before;
    read_status_epoch(status, epoch);
    full_now = history_count(int'(epoch), size) == size;
    full_before = history_count(int'(epoch) - 1, size) == size;
    check_count++;
    if (status[5] != full_now && status[5] != full_before) fail($sformatf("%s: STATUS bit 5 is %0b with EPOCH_NUM %0d", what, status[5], epoch));
  endtask

  task automatic wait_epoch(input int target, input string what);
    logic [31:0] status;
    logic [31:0] epoch;
    do begin
      wait_cycles(250);
      check_history_status(what);
      read_status_epoch(status, epoch);
    end while (int'(epoch) < target);
  endtask

  bit history_batches_stop = 1'b0;
  int history_epoch = 600;

  task automatic history_batches();
    logic [23:0] values [$];
    int number;
    longint first;
    int round = 0;
    while (!history_batches_stop) begin
      steady_batch(values, BATCH_LEN, BATCH_LEN * (round % BANDS), 0);
      send_batch(values, number, first);
      wait_cycles(history_epoch - BATCH_LEN);
      round++;
    end
  endtask

  task automatic test_history();
    int epoch;
    int drops = 0;
    int first_batch;
    logic [35:0] gains;
    int addresses [$];
    logic [31:0] values [$];
    bit errors [$];

    gains = 36'h8A3_6D5_5B9;
    word_gain = gains;
    change_epoch = {0};
    change_gain = {gains};
    restart_epoch = {0};
    restart_m = {4};
    drop_mode = 2;
    trend_model = 1'b1;
    fork
      words_until_stop();
    join_none
    power_up();
    reg_write(A_EPOCH_LEN, history_epoch);
    reg_write(A_GAIN_THR, 1);
    reg_write(A_TREND_COEF, 255);
    reg_write(A_FAIL_COUNT, 1);
    first_batch = batches_closed;

    // the first batch joins the record of boundary 0, before any frame
    wait_until_cycle(release_cycle + history_epoch + 2 * RECORD_DELAY);
    fork
      history_batches();
    join_none

    group_begin("history: steady gains from reset, HIST_M = 4");
    wait_record_valid(8000);
    wait_epoch(19, "filling from reset");
    group_end();

    group_begin("history: steady gains across a write of HIST_M");
    into_next_epoch(epoch);
    reg_write(A_HIST_M, 3);
    still_in_epoch(epoch, "the HIST_M write");
    restart_epoch.push_back(epoch);
    restart_m.push_back(3);
    check_history_status("right after the HIST_M write");
    wait_epoch(epoch + 11, "filling after the HIST_M write");
    group_end();

    // from here the trend enters the residuals, so failures and the
    // statistics follow the mean that the divider gives
    group_begin("history: a gain drop with the history full");
    reg_write(A_TREND_COEF, 64);
    into_next_epoch(epoch);
    gains[23:12] = gains[23:12] - 12'd1235;
    word_gain = gains;
    still_in_epoch(epoch, "the gain drop");
    change_epoch.push_back(epoch);
    change_gain.push_back(gains);
    wait_epoch(epoch + 11, "after a gain drop");
    group_end();

    group_begin("history: a gain drop while the history fills");
    into_next_epoch(epoch);
    reg_write(A_HIST_M, 3);
    still_in_epoch(epoch, "the second HIST_M write");
    restart_epoch.push_back(epoch);
    restart_m.push_back(3);
    into_next_epoch(epoch);
    into_next_epoch(epoch);
    gains[35:24] = gains[35:24] - 12'd437;
    word_gain = gains;
    still_in_epoch(epoch, "the second gain drop");
    change_epoch.push_back(epoch);
    change_gain.push_back(gains);
    wait_epoch(epoch + 11, "after a gain drop while filling");
    history_batches_stop = 1'b1;
    wait_cycles(400);
    begin
      int ids [$];
      for (int id = 0; id < BANDS * BATCH_LEN; id += 5) ids.push_back(id);
      check_stats(ids, "after the gain drops");
    end
    for (int n = first_batch; n < batches_closed; n++) begin
      drops += slot_vector[n % BATCH_SLOTS][5];
      if (ring_trace) $display("TRACE batch %0d joined epoch %0d valid %0b bit 5 %0b model %0d failures %0d", n, slot_epoch[n % BATCH_SLOTS], slot_record[n % BATCH_SLOTS][31], slot_vector[n % BATCH_SLOTS][5], history_drop_expect(slot_epoch[n % BATCH_SLOTS]), slot_record[n % BATCH_SLOTS][30:24]);
    end
    if (ring_trace) begin
      foreach (change_epoch[i]) $display("TRACE gains %09h from boundary %0d", change_gain[i], change_epoch[i]);
      foreach (restart_epoch[i]) $display("TRACE count restarts before boundary %0d with HIST_M %0d", restart_epoch[i], restart_m[i]);
    end
    report($sformatf("INFO %0d of %0d batches had bit 5", drops, batches_closed - first_batch));
    check_count++;
    if (drops < 8) fail($sformatf("only %0d batches with the gain drop bit", drops));
    group_end();

    group_begin("history: entries read back");
    foreach (change_epoch[i]) begin
      int e;
      logic [127:0] entry;
      e = (i == 0) ? 3 : change_epoch[i];
      addresses.delete();
      for (int w = 0; w < 4; w++) addresses.push_back(W_HISTORY + 4 * (e % 512) + w);
      reg_read_list(addresses, values, errors);
      entry = {values[3], values[2], values[1], values[0]};
      expect_equal(entry[35:0], gains_at(e), $sformatf("history entry %0d gains", e));
      expect_equal(entry[123:108], 16'(e), $sformatf("history entry %0d epoch", e));
      expect_equal(entry[127:124], 4'h0, $sformatf("history entry %0d bits 127:124", e));
    end
    stop_words();
    group_end();
  endtask

  // random: a mix of everything, checking what holds whatever the mix
  task automatic random_ring_checks(input int duration);
    longint stop;
    stop = cycle + duration;
    while (cycle < stop) begin
      int address;
      logic [31:0] value;
      address = $urandom_range(A_CTRL, config_end - 1);
      if (address == A_STATUS) begin
        if ($urandom_range(0, 1)) reg_write(A_STATUS, $urandom_range(0, 15));
      end else begin
        reg_read(address, value);
        expect_equal(value, shadow[address], $sformatf("register 0x%02h in random traffic", address));
      end
      wait_cycles($urandom_range(10, 200));
    end
  endtask

  task automatic test_random();
    power_up();
    traffic_band3 = 1'b1;
    for (int segment = 0; segment < segment_count; segment++) begin
      int mode;
      int duration;
      int first_number;
      int records_start;
      int alarms_start;
      int rates_start;
      int cursor;
      int skipped;
      logic [31:0] counts_before [3];
      logic [31:0] counts_after [3];
      int addresses [$];
      logic [31:0] values [$];
      bit errors [$];

      mode = $urandom_range(0, 2);
      group_begin($sformatf("random: segment %0d (%s)", segment, mode == 1 ? "ready at random" : "ready high"));
      random_configuration();
      addresses = {A_CNT_MERGED, A_CNT_DROPPED, A_CNT_RATE};
      reg_read_list(addresses, values, errors);
      foreach (counts_before[i]) counts_before[i] = values[i];
      rates_start = rate_errors;
      first_number = batches_closed + (open_batch ? 1 : 0);
      records_start = records_taken.size();
      alarms_start = alarms_taken.size();
      if (mode == 1) begin
        strict = 1'b0;
        ready_percent = $urandom_range(20, 90);
        ready_random = 1'b1;
      end
      duration = $urandom_range(1500, 4000);
      fork
        words_until_stop();
        random_estimates(1000);
        random_ring_checks(duration);
      join_none
      wait_cycles(duration);
      if ($urandom_range(0, 2) == 0) begin
        stop_words();
        drive_words(4, 1, 0);
      end
      stop_traffic();
      wait_cycles(gap_now() + 40);
      readies_high();
      wait_cycles(20);
      if (mode == 1) begin
        strict_next = batches_closed;
        strict = 1'b1;
      end
      reg_read_list(addresses, values, errors);
      foreach (counts_after[i]) counts_after[i] = values[i];
      expect_equal(counts_after[2] - counts_before[2], rate_errors - rates_start, "CNT_RATE increase");
      if (mode == 1) begin
        // records in batch order, any missing ones dropped
        cursor = first_number;
        skipped = 0;
        for (int j = records_start; j < records_taken.size(); j++) begin
          while (cursor < batches_closed && (int'(records_taken[j][38:32]) != slot_count[cursor % BATCH_SLOTS]
                 || records_taken[j][63:40] != slot_lin[cursor % BATCH_SLOTS])) begin
            cursor++;
            skipped++;
          end
          check_count++;
          if (cursor >= batches_closed) fail("a record that matches no batch in order");
          else check_record_fields(cursor, records_taken[j], "random segment record");
          cursor++;
        end
        skipped += batches_closed - cursor;
        expect_equal(counts_after[1] - counts_before[1], skipped, "CNT_DROPPED against the records missing");
        expect_equal(alarms_taken.size() - alarms_start + (counts_after[0] - counts_before[0]), batches_closed - first_number, "alarms taken and merged against batches");
      end
      expect_all_answered("end of a random segment", 10);
      group_end();

      case ($urandom_range(0, 3))
        1: core_reset_cycles($urandom_range(2, 5));
        2: ring_reset_cycles($urandom_range(2, 3));
        3: begin
          rst_n = 1'b0;
          ring_rst_n = 1'b0;
          #(2 * RING_PERIOD + 0.01);
          ring_rst_n = 1'b1;
          release_core();
          wait_ring(4);
          ring_forget();
        end
        default: ;
      endcase
    end
  endtask

  // run selection, watchdog and verdict
  task automatic run_selected();
    case (test_name)
      "workload": test_workload();
      "long_batch": test_long_batch();
      "ring": test_ring();
      "reset_core": test_reset_core();
      "reset_ring": test_reset_ring();
      "reset_both": test_reset_both();
      "batch_boundary": test_batch_boundary();
      "backpressure": test_backpressure();
      "bad_input": test_bad_input();
      "readback": test_readback();
      "history": test_history();
      "random": test_random();
      default: fail($sformatf("no test named '%s'", test_name));
    endcase
  endtask

  // a run that has not finished by then has hung
  function automatic real watchdog_ns();
    return 4_000_000.0;
  endfunction

  initial begin
    #(10.0);
    #(watchdog_ns());
    $display("BENCH FAIL: watchdog, %s still running after %0.0f ns", test_name, watchdog_ns());
    $fatal(1, "watchdog");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    ring_trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", run_seed)) void'($urandom(run_seed));
    else void'($urandom(1));
    define_registers();
    for (int a = 0; a < register_count; a++) shadow[a] = reg_reset[a];
    build_p2_table();
    report($sformatf("INFO test %s, seed %0d, clk period %0.3f ns", test_name, run_seed, clk_period));
    run_selected();
    wait_cycles(20);
    wait (report_lines.size() == 0);
    #(1.0);
    $display("INFO %0d ring frames, %0d of them refused as busy", frames_sent, frames_busy);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0 && check_count > 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %0d checks", error_count, check_count);
    $finish;
  end
