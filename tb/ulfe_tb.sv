// ============================================================================
// ulfe_tb.sv  Self-checking top-level testbench against the reference model
// ============================================================================

`timescale 1ns/1ps

module ulfe_tb;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  // the sign-off bench builds the design at its default lane count
`ifdef ULFE_TB_LANES2
  localparam int LANES = 2;
`else
  localparam int LANES = 1;
`endif
  localparam int REQUEST_SPACING = 3 - LANES;
  localparam int MAX_AIRCRAFT    = 6 * LANES;

  string  test;
  int     seed;
  real    period_ns;
  longint core_period_ps;
  longint sample_period_ps;
  longint core_offset_ps;
  longint sample_offset_ps;
  longint core_high_ps;
  longint sample_high_ps;
  longint limit_cycles;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic        clk_core;
  logic        clk_sample;
  logic        rst_core_n;
  logic        rst_sample_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [63:0] dfe_data;
  logic        dfe_valid;
  logic        dfe_start;
  logic        fft_ready;
  logic [63:0] pilot_data;
  logic [3:0]  pilot_aircraft;
  logic        pilot_last;
  logic        pilot_valid;
  logic        est_ready;
  logic [31:0] pkt_in_data;
  logic        pkt_in_last;
  logic        pkt_in_valid;
  logic        pkt_out_ready;

  logic [7:0]  dut_scan_out,      ref_scan_out;
  logic [63:0] dut_fft_data,      ref_fft_data;
  logic [3:0]  dut_fft_aircraft,  ref_fft_aircraft;
  logic        dut_fft_last,      ref_fft_last;
  logic        dut_fft_valid,     ref_fft_valid;
  logic [63:0] dut_est_data,      ref_est_data;
  logic [3:0]  dut_est_aircraft,  ref_est_aircraft;
  logic        dut_est_last,      ref_est_last;
  logic        dut_est_valid,     ref_est_valid;
  logic        dut_pkt_in_ready,  ref_pkt_in_ready;
  logic [31:0] dut_pkt_out_data,  ref_pkt_out_data;
  logic        dut_pkt_out_last,  ref_pkt_out_last;
  logic        dut_pkt_out_valid, ref_pkt_out_valid;

`ifdef ULFE_TB_LANES2
  ulfe #(.LANES(2)) dut (
`else
  ulfe dut (
`endif
    .clk_core       (clk_core),
    .clk_sample     (clk_sample),
    .rst_core_n     (rst_core_n),
    .rst_sample_n   (rst_sample_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (dut_scan_out),
    .dfe_data       (dfe_data),
    .dfe_valid      (dfe_valid),
    .dfe_start      (dfe_start),
    .fft_data       (dut_fft_data),
    .fft_aircraft   (dut_fft_aircraft),
    .fft_last       (dut_fft_last),
    .fft_valid      (dut_fft_valid),
    .fft_ready      (fft_ready),
    .pilot_data     (pilot_data),
    .pilot_aircraft (pilot_aircraft),
    .pilot_last     (pilot_last),
    .pilot_valid    (pilot_valid),
    .est_data       (dut_est_data),
    .est_aircraft   (dut_est_aircraft),
    .est_last       (dut_est_last),
    .est_valid      (dut_est_valid),
    .est_ready      (est_ready),
    .pkt_in_data    (pkt_in_data),
    .pkt_in_last    (pkt_in_last),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_ready   (dut_pkt_in_ready),
    .pkt_out_data   (dut_pkt_out_data),
    .pkt_out_last   (dut_pkt_out_last),
    .pkt_out_valid  (dut_pkt_out_valid),
    .pkt_out_ready  (pkt_out_ready)
  );

  ulfe_model #(.LANES(LANES)) model (
    .clk_core       (clk_core),
    .clk_sample     (clk_sample),
    .rst_core_n     (rst_core_n),
    .rst_sample_n   (rst_sample_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (ref_scan_out),
    .dfe_data       (dfe_data),
    .dfe_valid      (dfe_valid),
    .dfe_start      (dfe_start),
    .fft_data       (ref_fft_data),
    .fft_aircraft   (ref_fft_aircraft),
    .fft_last       (ref_fft_last),
    .fft_valid      (ref_fft_valid),
    .fft_ready      (fft_ready),
    .pilot_data     (pilot_data),
    .pilot_aircraft (pilot_aircraft),
    .pilot_last     (pilot_last),
    .pilot_valid    (pilot_valid),
    .est_data       (ref_est_data),
    .est_aircraft   (ref_est_aircraft),
    .est_last       (ref_est_last),
    .est_valid      (ref_est_valid),
    .est_ready      (est_ready),
    .pkt_in_data    (pkt_in_data),
    .pkt_in_last    (pkt_in_last),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_ready   (ref_pkt_in_ready),
    .pkt_out_data   (ref_pkt_out_data),
    .pkt_out_last   (ref_pkt_out_last),
    .pkt_out_valid  (ref_pkt_out_valid),
    .pkt_out_ready  (pkt_out_ready)
  );

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // one generator per process keeps each stream independent of scheduling order
  longint unsigned rng_state [0:5];
  localparam int RNG_DIRECTOR = 0;
  localparam int RNG_SAMPLE   = 1;
  localparam int RNG_FFT      = 2;
  localparam int RNG_PILOT    = 3;
  localparam int RNG_HOST     = 4;
  localparam int RNG_EST      = 5;

  function automatic int unsigned random(int stream);
    longint unsigned x;
    x = rng_state[stream];
    x ^= x << 13;
    x ^= x >> 7;
    x ^= x << 17;
    rng_state[stream] = x;
    return x[47:16];
  endfunction

  function automatic int random_range(int stream, int low, int high);
    return low + int'(random(stream) % (high - low + 1));
  endfunction

  function automatic logic chance(int stream, int percent);
    return int'(random(stream) % 100) < percent;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  function automatic longint gcd(longint a, longint b);
    while (b != 0) begin
      longint t;
      t = a % b;
      a = b;
      b = t;
    end
    return a;
  endfunction

  // rising edge n of clk_core (n from 1) and k of clk_sample
  function automatic longint core_edge_ps(longint n);
    return core_offset_ps + (n - 1) * core_period_ps;
  endfunction

  function automatic longint sample_edge_ps(longint k);
    return sample_offset_ps + (k - 1) * sample_period_ps;
  endfunction

  function automatic longint first_core_edge_after(longint t);
    return (t - core_offset_ps) / core_period_ps + 2;
  endfunction

  function automatic longint first_sample_edge_after(longint t);
    return (t - sample_offset_ps) / sample_period_ps + 2;
  endfunction

  initial begin
    clk_core   = 1'b0;
    clk_sample = 1'b0;
  end

  initial begin : core_clock
    #1;
    #((core_offset_ps - 1000) / 1000.0);
    forever begin
      clk_core = 1'b1;
      #(core_high_ps / 1000.0);
      clk_core = 1'b0;
      #((core_period_ps - core_high_ps) / 1000.0);
    end
  end

  initial begin : sample_clock
    #1;
    #((sample_offset_ps - 1000) / 1000.0);
    forever begin
      clk_sample = 1'b1;
      #(sample_high_ps / 1000.0);
      clk_sample = 1'b0;
      #((sample_period_ps - sample_high_ps) / 1000.0);
    end
  end

  longint core_cycle;
  longint sample_cycle;
  initial begin
    core_cycle   = 0;
    sample_cycle = 0;
  end
  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;
  always @(posedge clk_sample)
    sample_cycle <= sample_cycle + 1;

  // ==========================================================================
  // Comparison
  // ==========================================================================

  logic compare_on;
  int   mismatches;
  int   checks_failed;
  initial begin
    compare_on    = 1'b0;
    mismatches    = 0;
    checks_failed = 0;
  end

  // the first ten mismatches, and the first of every other signal
  int mismatch_by_signal [string];

  task automatic mismatch(string name, logic [63:0] dut_value, logic [63:0] ref_value);
    mismatches++;
    if (!mismatch_by_signal.exists(name))
      mismatch_by_signal[name] = 0;
    mismatch_by_signal[name]++;
    if (mismatches <= 10 || mismatch_by_signal[name] == 1)
      $display("MISMATCH cycle %0d %s dut=%h model=%h", core_cycle, name, dut_value, ref_value);
  endtask

  always @(posedge clk_core)
    if (compare_on) begin
      if (dut_scan_out !== ref_scan_out)
        mismatch("scan_out", 64'(dut_scan_out), 64'(ref_scan_out));
      if (dut_fft_valid !== ref_fft_valid)
        mismatch("fft_valid", 64'(dut_fft_valid), 64'(ref_fft_valid));
      if (dut_fft_data !== ref_fft_data)
        mismatch("fft_data", dut_fft_data, ref_fft_data);
      if (dut_fft_aircraft !== ref_fft_aircraft)
        mismatch("fft_aircraft", 64'(dut_fft_aircraft), 64'(ref_fft_aircraft));
      if (dut_fft_last !== ref_fft_last)
        mismatch("fft_last", 64'(dut_fft_last), 64'(ref_fft_last));
      if (dut_est_valid !== ref_est_valid)
        mismatch("est_valid", 64'(dut_est_valid), 64'(ref_est_valid));
      if (dut_est_data !== ref_est_data)
        mismatch("est_data", dut_est_data, ref_est_data);
      if (dut_est_aircraft !== ref_est_aircraft)
        mismatch("est_aircraft", 64'(dut_est_aircraft), 64'(ref_est_aircraft));
      if (dut_est_last !== ref_est_last)
        mismatch("est_last", 64'(dut_est_last), 64'(ref_est_last));
      if (dut_pkt_in_ready !== ref_pkt_in_ready)
        mismatch("pkt_in_ready", 64'(dut_pkt_in_ready), 64'(ref_pkt_in_ready));
      if (dut_pkt_out_valid !== ref_pkt_out_valid)
        mismatch("pkt_out_valid", 64'(dut_pkt_out_valid), 64'(ref_pkt_out_valid));
      if (dut_pkt_out_data !== ref_pkt_out_data)
        mismatch("pkt_out_data", 64'(dut_pkt_out_data), 64'(ref_pkt_out_data));
      if (dut_pkt_out_last !== ref_pkt_out_last)
        mismatch("pkt_out_last", 64'(dut_pkt_out_last), 64'(ref_pkt_out_last));
    end

  task automatic check(logic condition, string message);
    if (!condition) begin
      checks_failed++;
      $display("CHECK FAILED %s", message);
    end
  endtask

  // ==========================================================================
  // Aircraft as configured by the host
  // ==========================================================================

  logic        host_active [0:15];
  int          host_offset [0:15];
  logic [14:0] host_seed   [0:15];
  logic [31:0] host_phase  [0:15];
  logic [31:0] host_freq   [0:15];
  real         channel_phase     [0:15];
  real         channel_step      [0:15];
  real         channel_slope     [0:15];
  real         channel_amplitude [0:15];
  logic        channel_alternate [0:15];
  int          groups_sent       [0:15];

  task automatic host_defaults();
    for (int a = 0; a < 16; a++) begin
      host_active[a]       = 1'b0;
      host_offset[a]       = 0;
      host_seed[a]         = 15'h1;
      host_phase[a]        = 32'h0;
      host_freq[a]         = 32'h0;
      channel_phase[a]     = 0.3 * a;
      channel_step[a]      = 0.02 + 0.01 * a;
      channel_slope[a]     = 0.004 * (a % 5);
      channel_amplitude[a] = 6000.0 + 500.0 * a;
      channel_alternate[a] = 1'b0;
      groups_sent[a]       = 0;
    end
  endtask

  initial
    host_defaults();

  // ==========================================================================
  // Host: request packets
  // ==========================================================================

  logic [32:0] host_queue [$];
  int          host_gap_percent;
  int          reply_ready_percent;
  logic        reply_hold;
  int          replies_seen [0:255];
  int          error_codes  [0:7];
  int          event_flags  [0:6];
  logic [31:0] track_reply  [0:4];
  int          track_replies;
  longint      configured_cycle;
  int          reply_word;
  logic [7:0]  reply_type;

  initial begin
    host_gap_percent    = 10;
    reply_ready_percent = 100;
    reply_hold          = 1'b0;
    reply_word          = 0;
    reply_type          = 8'h0;
    for (int i = 0; i < 256; i++)
      replies_seen[i] = 0;
    for (int i = 0; i < 8; i++)
      error_codes[i] = 0;
    for (int i = 0; i < 7; i++)
      event_flags[i] = 0;
    track_replies    = 0;
    configured_cycle = 0;
    pkt_in_valid  = 1'b0;
    pkt_in_data   = 32'h0;
    pkt_in_last   = 1'b0;
    pkt_out_ready = 1'b0;
  end

  task automatic push_word(logic [31:0] word, logic last);
    host_queue.push_back({last, word});
  endtask

  function automatic logic [31:0] header(logic [7:0] kind, int a, int length);
    return {kind, 4'h0, 4'(a), 8'h00, 8'(length)};
  endfunction

  task automatic send_configure(int a, logic on, int offset_samples, logic [31:0] phase, logic [31:0] freq,
                                logic [31:0] lane_rate, logic [14:0] pilot_seed, logic [15:0] gains);
    push_word(header(8'h01, a, 5), 1'b0);
    push_word({8'h00, gains, 7'h00, on}, 1'b0);
    push_word(phase, 1'b0);
    push_word(freq, 1'b0);
    push_word(lane_rate, 1'b0);
    push_word({1'b0, pilot_seed, 16'(offset_samples * 64)}, 1'b1);
    host_active[a] = on;
    host_offset[a] = offset_samples;
    host_seed[a]   = pilot_seed;
    host_phase[a]  = phase;
    host_freq[a]   = freq;
  endtask

  task automatic send_position(int a, int offset_fraction, logic [31:0] freq, logic [31:0] lane_rate);
    push_word(header(8'h02, a, 3), 1'b0);
    push_word({16'h0, 16'(offset_fraction)}, 1'b0);
    push_word(freq, 1'b0);
    push_word(lane_rate, 1'b1);
  endtask

  task automatic send_read_track(int a);
    push_word(header(8'h03, a, 0), 1'b1);
  endtask

  task automatic send_read_status();
    push_word(header(8'h04, 0, 0), 1'b1);
  endtask

  // any one-word packet brings the parser back after a core reset
  task automatic send_resync();
    push_word(header(8'h04, 0, 0), 1'b1);
  endtask

  always @(posedge clk_core) begin
    if (pkt_in_valid && dut_pkt_in_ready)
      void'(host_queue.pop_front());
    if (host_queue.size() != 0 && (pkt_in_valid && !dut_pkt_in_ready || !chance(RNG_HOST, host_gap_percent))) begin
      pkt_in_valid <= 1'b1;
      pkt_in_data  <= host_queue[0][31:0];
      pkt_in_last  <= host_queue[0][32];
    end else begin
      pkt_in_valid <= 1'b0;
      pkt_in_data  <= 32'(random(RNG_HOST));
      pkt_in_last  <= random(RNG_HOST) % 2 == 0;
    end
  end

  // replies are checked by the comparison; these counts only prove coverage
  always @(posedge clk_core) begin
    if (compare_on && dut_pkt_out_valid && pkt_out_ready) begin
      if (reply_word == 0) begin
        reply_type = dut_pkt_out_data[31:24];
        replies_seen[reply_type]++;
      end else if (reply_word == 1 && reply_type == 8'hFF && dut_pkt_out_data < 8) begin
        error_codes[dut_pkt_out_data[2:0]]++;
      end
      if (reply_word == 1 && reply_type == 8'h90)
        for (int i = 0; i < 7; i++)
          event_flags[i] += dut_pkt_out_data[i];
      if (reply_type == 8'h83 && reply_word < 5)
        track_reply[reply_word] = dut_pkt_out_data;
      if (reply_type == 8'h83 && dut_pkt_out_last)
        track_replies++;
      if (reply_type == 8'h81)
        configured_cycle = core_cycle;
      reply_word = dut_pkt_out_last ? 0 : reply_word + 1;
    end
    if (!rst_core_n)
      reply_word = 0;
    pkt_out_ready <= !reply_hold && chance(RNG_HOST, reply_ready_percent);
  end

  // ==========================================================================
  // Sample source
  // ==========================================================================

  int          sample_spacing;
  int          sample_jitter;
  int          symbol_length;
  int          sample_mode;
  logic        samples_on;
  longint      samples_presented;
  longint      next_sample_edge;
  longint      start_numbers [$];
  localparam int SAMPLES_RANDOM    = 0;
  localparam int SAMPLES_FULLSCALE = 1;

  initial begin
    sample_spacing    = 4;
    sample_jitter     = 0;
    symbol_length     = 548;
    sample_mode       = SAMPLES_RANDOM;
    samples_on        = 1'b0;
    samples_presented = 0;
    next_sample_edge  = 8;
    dfe_valid         = 1'b0;
    dfe_start         = 1'b0;
    dfe_data          = 64'h0;
  end

  // full-scale words over every sign combination
  function automatic logic [63:0] fullscale_word(longint n);
    logic [15:0] corner [0:3];
    logic [31:0] h;
    corner[0] = 16'h7fff;
    corner[1] = 16'h8000;
    corner[2] = 16'd30000;
    corner[3] = 16'hd8f0;
    h = 32'(n) * 32'h9e3779b1;
    h = h ^ (h >> 15);
    return {corner[h[7:6]], corner[h[5:4]], corner[h[3:2]], corner[h[1:0]]};
  endfunction

  function automatic logic [63:0] random_word(int stream);
    logic [63:0] word;
    for (int i = 0; i < 4; i++)
      word[i*16 +: 16] = 16'(random_range(stream, -12000, 12000));
    return word;
  endfunction

  // collision targeting, used only by the collision run
  longint forced_edge;
  logic   collision_plan;
  initial begin
    forced_edge    = 0;
    collision_plan = 1'b0;
  end

  // arrival cycle of a sample presented at sample edge k
  function automatic longint arrival_cycle(longint k);
    return first_core_edge_after(sample_edge_ps(k + 1)) + 1;
  endfunction

  task automatic plan_collision(longint edge_now, output logic present);
    longint first;
    longint jump;
    int     lead;
    int     needed;
    int     bank;
    present = 1'b1;
    if (!model.batch_active || !model.batch_started)
      return;
    first = model.batch_first_request;
    // aim at the cycle before the last read of a window
    lead  = REQUEST_SPACING + 1;
    for (int k = 1; k < model.batch_windows; k++) begin
      jump = first + 512 * REQUEST_SPACING * k;
      bank = int'((model.window_first[k - 1] + 16'd511) % 4);
      needed = (bank - int'(samples_presented % 4) + 4) % 4;
      if (arrival_cycle(edge_now + 4 * needed) > jump - lead)
        continue;
      // hold the stream only over the last samples before the jump
      if (arrival_cycle(edge_now + 4 * needed + 16) < jump - lead)
        present = 1'b1;
      else
        present = arrival_cycle(edge_now + 4 * needed) >= jump - lead;
      return;
    end
  endtask

  // the value driven at edge e is sampled at edge e+1
  always @(posedge clk_sample) begin
    logic   present;
    longint edge_now;
    edge_now = sample_cycle + 2;
    present  = samples_on && edge_now >= next_sample_edge;
    if (present && collision_plan)
      plan_collision(edge_now, present);
    if (forced_edge != 0) begin
      if (edge_now == forced_edge)
        present = samples_on;
      else if (edge_now > forced_edge - 4 && edge_now < forced_edge)
        present = 1'b0;
      if (edge_now >= forced_edge)
        forced_edge = 0;
    end
    if (present) begin
      dfe_valid <= 1'b1;
      dfe_start <= (samples_presented % symbol_length) == 0;
      if ((samples_presented % symbol_length) == 0)
        start_numbers.push_back(samples_presented);
      dfe_data  <= (sample_mode == SAMPLES_FULLSCALE) ? fullscale_word(samples_presented) : random_word(RNG_SAMPLE);
      samples_presented = samples_presented + 1;
      next_sample_edge  = edge_now + sample_spacing + ((sample_jitter > 0) ? random_range(RNG_SAMPLE, 0, sample_jitter) : 0);
    end else begin
      dfe_valid <= 1'b0;
      dfe_start <= random(RNG_SAMPLE) % 2 == 0;
      dfe_data  <= {random(RNG_SAMPLE), random(RNG_SAMPLE)};
    end
  end

  // ==========================================================================
  // FFT and pilot return
  // ==========================================================================

  int          fft_ready_percent;
  logic        fft_hold;
  logic [3:0]  window_aircraft_queue [$];
  logic [63:0] window_bins_queue     [$];
  longint      window_done_queue     [$];
  logic [63:0] window_bins [0:31];
  int          word_index;
  longint      fft_words;
  longint      windows_seen;
  longint      batch_first_word;
  longint      batch_last_word;
  int          symbol_cycles;
  int          active_count;
  int          windows_by_aircraft [0:15];
  int          window_length       [0:15];

  initial begin
    for (int a = 0; a < 16; a++) begin
      windows_by_aircraft[a] = 0;
      window_length[a]       = 0;
    end
    fft_ready_percent = 100;
    fft_hold          = 1'b0;
    word_index        = 0;
    fft_words         = 0;
    windows_seen      = 0;
    symbol_cycles     = 0;
    active_count      = 1;
    fft_ready         = 1'b0;
  end

  always @(posedge clk_core) begin
    if (!rst_core_n)
      word_index = 0;
    if (compare_on && dut_fft_valid && fft_ready) begin
      fft_words++;
      if (word_index % 16 == 0 && word_index < 512)
        window_bins[word_index / 16] = dut_fft_data;
      if (word_index == 0 && windows_seen % active_count == 0)
        batch_first_word = core_cycle;
      word_index++;
      if (dut_fft_last) begin
        for (int i = 0; i < 32; i++) begin
          window_bins_queue.push_back((i * 16 < word_index) ? window_bins[i] : 64'h0);
        end
        window_aircraft_queue.push_back(dut_fft_aircraft);
        window_done_queue.push_back(core_cycle);
        windows_seen++;
        windows_by_aircraft[dut_fft_aircraft]++;
        window_length[dut_fft_aircraft] = word_index;
        word_index = 0;
        if (windows_seen % active_count == 0) begin
          batch_last_word = core_cycle;
          if (windows_seen / active_count == 3)
            symbol_cycles = int'(batch_last_word - batch_first_word + 1);
        end
      end
    end
    fft_ready <= !fft_hold && chance(RNG_FFT, fft_ready_percent);
  end

  // pilots
  localparam int PILOTS_CHANNEL = 0;
  localparam int PILOTS_BINS    = 1;
  localparam int PILOTS_CORNERS = 2;
  int          pilot_mode;
  logic        pilots_on;
  logic        pilot_pause;
  int          pilot_delay;
  int          pilot_spacing_max;
  int          pilot_index;
  longint      pilot_next;
  int          pilot_count;
  int          pilot_wrong_at;
  logic        pilot_lose_last;
  logic        pilot_extra_group;
  logic        pilot_drop_group;
  int          pilot_group_length;
  logic [3:0]  pilot_group_aircraft;
  logic [14:0] pilot_lfsr;
  logic        pilot_stray;
  logic [3:0]  pilot_stray_aircraft;
  longint      pilots_sent;

  initial begin
    pilot_mode         = PILOTS_CHANNEL;
    pilots_on          = 1'b1;
    pilot_pause        = 1'b0;
    pilot_delay        = 40;
    pilot_spacing_max  = 6;
    pilot_index        = -1;
    pilot_next         = 0;
    pilot_count        = 32;
    pilot_wrong_at     = -1;
    pilot_lose_last    = 1'b0;
    pilot_extra_group  = 1'b0;
    pilot_drop_group   = 1'b0;
    pilot_group_length = 32;
    pilot_stray        = 1'b0;
    pilots_sent        = 0;
    pilot_valid        = 1'b0;
    pilot_last         = 1'b0;
    pilot_data         = 64'h0;
    pilot_aircraft     = 4'h0;
  end

  function automatic logic [31:0] scrambled_antenna(real amplitude, real angle, logic s0, logic s1);
    int h_i;
    int h_q;
    int m0;
    int m1;
    h_i = $rtoi(amplitude * $cos(angle));
    h_q = $rtoi(amplitude * $sin(angle));
    m0  = s0 ? -1 : 1;
    m1  = s1 ? -1 : 1;
    return {16'(h_q * m0 + h_i * m1), 16'(h_i * m0 - h_q * m1)};
  endfunction

  task automatic drop_window();
    void'(window_aircraft_queue.pop_front());
    void'(window_done_queue.pop_front());
    for (int i = 0; i < 32; i++)
      void'(window_bins_queue.pop_front());
  endtask

  always @(posedge clk_core) begin
    logic        send;
    logic        s0;
    logic        s1;
    logic [63:0] word;
    int          a;
    send = 1'b0;
    if (!rst_core_n) begin
      window_aircraft_queue.delete();
      window_bins_queue.delete();
      window_done_queue.delete();
      pilot_index = -1;
    end
    if (pilot_stray && core_cycle + 1 >= pilot_next) begin
      pilot_valid    <= 1'b1;
      pilot_data     <= {random(RNG_PILOT), random(RNG_PILOT)};
      pilot_aircraft <= pilot_stray_aircraft;
      pilot_last     <= 1'b1;
      pilot_stray    = 1'b0;
      pilot_next     = core_cycle + 1 + 4;
      pilots_sent++;
    end else if (pilot_index < 0 && pilots_on && window_aircraft_queue.size() != 0 &&
        core_cycle >= window_done_queue[0] + pilot_delay && core_cycle + 1 >= pilot_next) begin
      if (pilot_drop_group) begin
        pilot_drop_group = 1'b0;
        drop_window();
      end else begin
        pilot_index          = 0;
        pilot_group_aircraft = window_aircraft_queue[0];
        pilot_group_length   = pilot_count;
        a = int'(pilot_group_aircraft);
        pilot_lfsr = (host_seed[a] == 15'h0) ? 15'h1 : host_seed[a];
      end
    end
    if (pilot_index >= 0 && !pilot_pause && core_cycle + 1 >= pilot_next) begin
      a = int'(pilot_group_aircraft);
      s0 = pilot_lfsr[14];
      pilot_lfsr = {pilot_lfsr[13:0], pilot_lfsr[14] ^ pilot_lfsr[13]};
      s1 = pilot_lfsr[14];
      pilot_lfsr = {pilot_lfsr[13:0], pilot_lfsr[14] ^ pilot_lfsr[13]};
      if (pilot_mode == PILOTS_BINS) begin
        word = window_bins_queue[pilot_index % 32];
      end else if (pilot_mode == PILOTS_CORNERS) begin
        // the estimate saturates only from -32768 inputs
        for (int i = 0; i < 4; i++)
          word[i*16 +: 16] = (random(RNG_PILOT) % 3 == 0) ? 16'h7fff : 16'h8000;
      end else if (channel_alternate[a]) begin
        // Each pilot is the exact negative of its neighbour and of itself a symbol earlier, so
        // Ct and Cf have a negative real part and an imaginary part of zero. $rtoi truncates
        // towards zero, so a negated amplitude negates every part exactly.
        real amplitude;
        amplitude = ((groups_sent[a] + pilot_index) % 2 == 0) ? channel_amplitude[a] : -channel_amplitude[a];
        word = {scrambled_antenna(amplitude * 0.8, channel_phase[a] + 1.0, s0, s1),
                scrambled_antenna(amplitude, channel_phase[a], s0, s1)};
      end else begin
        real angle;
        angle = channel_phase[a] + channel_step[a] * groups_sent[a] + channel_slope[a] * pilot_index;
        word = {scrambled_antenna(channel_amplitude[a] * 0.8, angle + 1.0, s0, s1),
                scrambled_antenna(channel_amplitude[a], angle, s0, s1)};
      end
      pilot_valid    <= 1'b1;
      pilot_data     <= word;
      pilot_aircraft <= (pilot_index == pilot_wrong_at) ? pilot_group_aircraft + 4'd1 : pilot_group_aircraft;
      pilot_last     <= (pilot_index == pilot_group_length - 1) && !pilot_lose_last;
      pilots_sent++;
      send = 1'b1;
      pilot_next = core_cycle + 1 + random_range(RNG_PILOT, 4, pilot_spacing_max);
      pilot_index++;
      if (pilot_index == pilot_group_length) begin
        pilot_wrong_at  = -1;
        pilot_lose_last = 1'b0;
        pilot_count = 32;
        groups_sent[a]++;
        pilot_index = -1;
        if (pilot_extra_group)
          pilot_extra_group = 1'b0;
        else
          drop_window();
      end
    end else if (!send) begin
      pilot_valid    <= 1'b0;
      pilot_data     <= {random(RNG_PILOT), random(RNG_PILOT)};
      pilot_aircraft <= 4'(random(RNG_PILOT));
      pilot_last     <= random(RNG_PILOT) % 2 == 0;
    end
  end

  // ==========================================================================
  // Equalizer
  // ==========================================================================

  int   est_ready_percent;
  logic est_hold;
  int   est_words;
  initial begin
    est_ready_percent = 90;
    est_hold          = 1'b0;
    est_words         = 0;
    est_ready         = 1'b0;
  end

  always @(posedge clk_core) begin
    if (compare_on && dut_est_valid && est_ready)
      est_words++;
    est_ready <= !est_hold && chance(RNG_EST, est_ready_percent);
  end

  // ==========================================================================
  // Input rules kept by the bench itself
  // ==========================================================================

  longint last_dfe_edge;
  longint last_pilot_cycle;
  initial begin
    last_dfe_edge    = -10;
    last_pilot_cycle = -10;
  end

  always @(posedge clk_sample)
    if (dfe_valid) begin
      if (sample_cycle - last_dfe_edge < 4)
        check(1'b0, $sformatf("dfe_valid %0d edges after the previous one", sample_cycle - last_dfe_edge));
      last_dfe_edge = sample_cycle;
    end

  always @(posedge clk_core)
    if (pilot_valid) begin
      if (core_cycle - last_pilot_cycle < 4)
        check(1'b0, $sformatf("pilot_valid %0d cycles after the previous one", core_cycle - last_pilot_cycle));
      last_pilot_cycle = core_cycle;
    end

  // ==========================================================================
  // Bank collisions seen in the model's schedule
  // ==========================================================================

  logic        read_seen     [0:5];
  logic [1:0]  read_bank     [0:5];
  logic        read_first    [0:5];
  logic        read_last     [0:5];
  logic        write_seen    [0:5];
  logic [1:0]  write_bank    [0:5];
  int          single_wait   [0:3];
  int          double_wait   [0:3];
  int          boundary_wait [0:3];

  initial begin
    for (int i = 0; i < 6; i++) begin
      read_seen[i]  = 1'b0;
      read_first[i] = 1'b0;
      read_last[i]  = 1'b0;
      write_seen[i] = 1'b0;
    end
    for (int i = 0; i < 4; i++) begin
      single_wait[i]   = 0;
      double_wait[i]   = 0;
      boundary_wait[i] = 0;
    end
  end

  // index 0 is the newest cycle, and the write under test arrived in the cycle of index 4
  always @(negedge clk_core) begin
    logic [1:0] bank;
    for (int i = 5; i > 0; i--) begin
      read_seen[i]  = read_seen[i-1];
      read_bank[i]  = read_bank[i-1];
      read_first[i] = read_first[i-1];
      read_last[i]  = read_last[i-1];
      write_seen[i] = write_seen[i-1];
      write_bank[i] = write_bank[i-1];
    end
    read_seen[0]  = model.observe_read;
    read_bank[0]  = model.observe_read_sample[1:0];
    read_first[0] = model.observe_read && model.observe_read_first;
    read_last[0]  = model.observe_read && model.observe_read_last;
    write_seen[0] = model.observe_arrival;
    write_bank[0] = model.observe_arrival_number[1:0];
    if (LANES == 1 && read_seen[0] && read_seen[1])
      check(1'b0, "one lane read in two consecutive cycles");
    bank = write_bank[4];
    if (write_seen[4] && read_seen[3] && read_bank[3] == bank) begin
      if (read_seen[2] && read_bank[2] == bank)
        double_wait[bank]++;
      else
        single_wait[bank]++;
      // with one lane the two reads of a window boundary are two cycles apart, and the write
      // waits for either
      if (read_last[3] && read_first[1] && read_bank[1] == bank ||
          read_first[3] && read_last[5] && read_bank[5] == bank)
        boundary_wait[bank]++;
    end
  end

  // ==========================================================================
  // First request after a skipped window
  // ==========================================================================

  int     skips_watched;
  longint skip_cycle;
  int     skip_gap;
  int     fresh_after_skip;
  initial begin
    skips_watched    = 0;
    skip_cycle       = 0;
    skip_gap         = 0;
    fresh_after_skip = 0;
  end

  // a gap of one cycle is the slot after the skip, in the load of the skip cycle
  always @(negedge clk_core) begin
    if (model.event_count[1] != skips_watched) begin
      skips_watched = model.event_count[1];
      skip_cycle    = model.cycle;
    end
    if (model.observe_read && model.observe_read_first && skip_cycle != 0) begin
      skip_gap = int'(model.cycle - skip_cycle);
      if (skip_gap == 1)
        fresh_after_skip++;
      skip_cycle = 0;
    end
  end

  // ==========================================================================
  // Saturation rule, checked apart from the model
  // ==========================================================================

  logic   saturation_check;
  int     saturation_words;
  int     saturation_hits;
  int     saturation_errors;
  int     check_cos [0:1023];
  int     check_sin [0:1023];
  longint window_count_by_aircraft [0:15];
  int     saturation_word [0:15];
  longint saturation_from [0:15];

  initial begin
    saturation_check  = 1'b0;
    saturation_words  = 0;
    saturation_hits   = 0;
    saturation_errors = 0;
    for (int i = 0; i < 1024; i++) begin
      real c;
      real s;
      c = 32767.0 * $cos(6.283185307179586 * i / 1024.0);
      s = 32767.0 * $sin(6.283185307179586 * i / 1024.0);
      check_cos[i] = (c < 0.0) ? -$rtoi(0.5 - c) : $rtoi(c + 0.5);
      check_sin[i] = (s < 0.0) ? -$rtoi(0.5 - s) : $rtoi(s + 0.5);
    end
    for (int a = 0; a < 16; a++) begin
      window_count_by_aircraft[a] = 0;
      saturation_word[a]          = 0;
      saturation_from[a]          = 0;
    end
  end

  function automatic int limit16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return int'(value);
  endfunction

  // batches follow the flagged samples one to one in this run
  always @(posedge clk_core)
    if (saturation_check && compare_on && dut_fft_valid && fft_ready) begin
      int          a;
      int          m;
      longint      j;
      logic [63:0] sample;
      int          index;
      int          batch;
      a     = int'(dut_fft_aircraft);
      m     = saturation_word[a];
      batch = int'(window_count_by_aircraft[a]);
      j     = start_numbers[batch] + longint'(host_offset[a] + m);
      sample = fullscale_word(j);
      index = int'(host_phase[a][31:22]);
      if (host_freq[a] == 32'h0 && batch >= saturation_from[a] && model.event_count[0] == 0 &&
          model.event_count[1] == 0) begin
        for (int ant = 0; ant < 2; ant++) begin
          longint i_in;
          longint q_in;
          int     i_out;
          int     q_out;
          i_in  = longint'($signed(sample[ant*32 +: 16]));
          q_in  = longint'($signed(sample[ant*32 + 16 +: 16]));
          i_out = limit16((i_in * check_cos[index] + q_in * check_sin[index] + 16384) >>> 15);
          q_out = limit16((q_in * check_cos[index] - i_in * check_sin[index] + 16384) >>> 15);
          if (i_out == 32767 || i_out == -32768 || q_out == 32767 || q_out == -32768)
            saturation_hits++;
          if (16'(i_out) != dut_fft_data[ant*32 +: 16] || 16'(q_out) != dut_fft_data[ant*32 + 16 +: 16]) begin
            saturation_errors++;
            if (saturation_errors <= 5)
              $display("SATURATION cycle %0d aircraft %0d word %0d antenna %0d got %h expected %h",
                       core_cycle, a, m, ant, dut_fft_data[ant*32 +: 32], {16'(q_out), 16'(i_out)});
          end
        end
        saturation_words++;
      end
      saturation_word[a]++;
      if (dut_fft_last) begin
        saturation_word[a] = 0;
        window_count_by_aircraft[a]++;
      end
    end

  // ==========================================================================
  // Resets
  // ==========================================================================

  longint core_release_edge;
  int     resets_done;
  logic   resync_by_tail;
  localparam longint RESET_PS = 260400;

  initial begin
    core_release_edge = 0;
    resets_done       = 0;
    resync_by_tail    = 1'b0;
  end

  // next sample edge at which the source presents a sample
  function automatic longint next_presenting_edge();
    longint k;
    k = sample_cycle + 2;
    if (k < next_sample_edge)
      k = next_sample_edge;
    return k;
  endfunction

  // keep asynchronous edges clear of every clock edge
  function automatic longint clear_of_clocks(longint t);
    longint core_phase;
    longint sample_phase;
    for (int i = 0; i < 20; i++) begin
      core_phase   = (t - core_offset_ps) % core_period_ps;
      sample_phase = (t - sample_offset_ps) % sample_period_ps;
      if (core_phase > 150 && core_phase < core_period_ps - 150 &&
          (core_phase - core_high_ps > 150 || core_high_ps - core_phase > 150) &&
          sample_phase > 150 && sample_phase < sample_period_ps - 150 &&
          (sample_phase - sample_high_ps > 150 || sample_high_ps - sample_phase > 150))
        break;
      t = t + 337;
    end
    return t;
  endfunction

  // a pulse placed at a step through the transfer of one sample between clocks
  task automatic reset_pulse(logic core, logic sample, int step);
    longint k;
    longint start;
    longint release_time;
    longint now;
    now   = longint'($realtime * 1000.0);
    k     = next_presenting_edge();
    start = sample_edge_ps(k) - 5000 + longint'(step) * 9000 + longint'(random_range(RNG_DIRECTOR, 0, 900));
    if (start < now + 1000)
      start = start + 4 * sample_period_ps;
    start        = clear_of_clocks(start);
    release_time = clear_of_clocks(start + RESET_PS);
    #((start - now) / 1000.0);
    if (core)
      rst_core_n = 1'b0;
    if (sample) begin
      rst_sample_n = 1'b0;
      // the first, second or third edge after the release presents a sample
      forced_edge = first_sample_edge_after(release_time) + longint'(step % 3);
    end
    #((release_time - start) / 1000.0);
    if (core) begin
      if (!resync_by_tail)
        send_resync();
      core_release_edge = first_core_edge_after(release_time);
      rst_core_n = 1'b1;
    end
    if (sample)
      rst_sample_n = 1'b1;
    resets_done++;
    if (core) begin
      // an access on every port in the first cycles out of reset
      pilot_stray_aircraft = 4'(random(RNG_DIRECTOR));
      pilot_next           = core_release_edge + longint'(step % 3);
      pilot_stray          = 1'b1;
    end
  endtask

  // both resets asserted and released at different times, overlapping
  task automatic overlap_pulse(int step);
    longint now;
    longint core_start;
    longint sample_start;
    longint core_end;
    longint sample_end;
    now          = longint'($realtime * 1000.0);
    core_start   = clear_of_clocks(now + 2000 + longint'(random_range(RNG_DIRECTOR, 0, 40000)));
    sample_start = clear_of_clocks(now + 2000 + longint'(random_range(RNG_DIRECTOR, 0, 40000)));
    core_end     = clear_of_clocks(core_start + RESET_PS + longint'(random_range(RNG_DIRECTOR, 0, 100000)));
    sample_end   = clear_of_clocks(sample_start + RESET_PS + longint'(random_range(RNG_DIRECTOR, 0, 100000)));
    fork
      begin
        #((core_start - now) / 1000.0);
        rst_core_n = 1'b0;
        #((core_end - core_start) / 1000.0);
        send_resync();
        core_release_edge = first_core_edge_after(core_end);
        rst_core_n = 1'b1;
        pilot_stray_aircraft = 4'(random(RNG_DIRECTOR));
        pilot_next           = core_release_edge + longint'(step % 3);
        pilot_stray          = 1'b1;
      end
      begin
        #((sample_start - now) / 1000.0);
        rst_sample_n = 1'b0;
        forced_edge = first_sample_edge_after(sample_end) + longint'(step % 3);
        #((sample_end - sample_start) / 1000.0);
        rst_sample_n = 1'b1;
      end
    join
    resets_done++;
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // batches formed from now on, each to its last request and its pilots
  task automatic wait_batches(int n);
    longint formed;
    for (int i = 0; i < n; i++) begin
      formed = model.batch_formed;
      wait (model.batch_formed != formed);
      wait (!model.batch_active);
    end
    wait_cycles(600);
  endtask

  task automatic finish_run();
    $display("run %s seed %0d, %0d lanes: %0d core cycles, %0d FFT words, %0d windows, %0d pilots, %0d estimates",
             test, seed, LANES, core_cycle, fft_words, windows_seen, pilots_sent, est_words);
    $display("model: %0d good groups (%0d with Ct, %0d offset moved, %0d cut), %0d track updates, %0d readout cut words",
             model.good_groups, model.enabled_groups, model.moved_groups, model.cut_groups,
             model.latency_count, model.readout_cut_words);
    $display("model: %0d deferred lane commands, %0d readout waits on a busy store, %0d queued readouts dropped",
             model.deferred_commands, model.store_waits, model.dropped_jobs);
    $display("model: %0d stale groups (%0d in flight, %0d configured at the last pilot), %0d configures in a group, %0d update ties",
             model.stale_groups, model.stale_in_flight, model.config_at_last, model.config_in_group, model.op_ties);
    $display("model: %0d entries passed over, %0d pilots past 32, %0d loads after a skip (%0d commands deferred), %0d gaps before a request (%0d windows dropped)",
             model.skipped_entries, model.late_pilots, model.loads_after_skip, model.skip_deferrals,
             model.gap_unstarted, model.gap_windows);
    $display("model: offsets %0d moved, %0d held by hysteresis, %0d predictions above 511, at most %0d readout jobs",
             model.offset_moved, model.offset_held, model.offset_high, model.job_peak);
    $display("model: %0d groups current again after an epoch wrap; bench: %0d windows requested in the slot after a skip",
             model.wrapped_groups, fresh_after_skip);
    $display("model: %0d updates with Ct and %0d with Cf on the negative real axis",
             model.half_turn_ct, model.half_turn_cf);
    $display("events: cut %0d skipped %0d gap %0d readout_cut %0d pilot_error %0d start_overflow %0d queue_overflow %0d",
             model.event_count[0], model.event_count[1], model.event_count[2], model.event_count[3],
             model.event_count[4], model.event_count[5], model.event_count[6]);
    $display("event replies: cut %0d skipped %0d gap %0d readout_cut %0d pilot_error %0d start_overflow %0d queue_overflow %0d",
             event_flags[0], event_flags[1], event_flags[2], event_flags[3], event_flags[4], event_flags[5], event_flags[6]);
    $display("replies: configured %0d position %0d track %0d status %0d event %0d error %0d (resync %0d unknown %0d length %0d too_many %0d)",
             replies_seen[8'h81], replies_seen[8'h82], replies_seen[8'h83], replies_seen[8'h84],
             replies_seen[8'h90], replies_seen[8'hFF], error_codes[1], error_codes[2], error_codes[3], error_codes[4]);
    $display("collision waits by bank: single %0d %0d %0d %0d, double %0d %0d %0d %0d, window boundary %0d %0d %0d %0d",
             single_wait[0], single_wait[1], single_wait[2], single_wait[3],
             double_wait[0], double_wait[1], double_wait[2], double_wait[3],
             boundary_wait[0], boundary_wait[1], boundary_wait[2], boundary_wait[3]);
    if (test == "workload") begin
      $display("FIGURE symbol_cycles %0d", symbol_cycles);
      $display("FIGURE track_latency_cycles %0d", model.latency_max);
    end
    foreach (mismatch_by_signal[name])
      $display("mismatches on %s: %0d", name, mismatch_by_signal[name]);
    if (mismatches == 0 && checks_failed == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches, %0d failed checks", mismatches, checks_failed);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : watchdog
    @(posedge clk_core);
    wait (core_cycle > limit_cycles);
    $display("watchdog: run %s passed %0d core cycles", test, limit_cycles);
    checks_failed++;
    finish_run();
  end

  // ==========================================================================
  // Common scenario pieces
  // ==========================================================================

  logic [15:0] gains_default;
  initial gains_default = 16'hf8f8;

  // one lane carries half the windows in a symbol period
  function automatic int fleet(int count);
    return (LANES == 2) ? count : (count + 1) / 2;
  endfunction

  // samples start once the configuration has been taken
  task automatic start_samples();
    wait (host_queue.size() == 0);
    wait_cycles(150);
    samples_on = 1'b1;
  endtask

  task automatic configure_fleet(int count, int spread, logic [15:0] gains);
    for (int a = 0; a < count; a++)
      send_configure(a, 1'b1, (count > 1) ? (a * spread) / (count - 1) : 0,
                     random(RNG_DIRECTOR), 32'(random_range(RNG_DIRECTOR, -300000, 300000)),
                     32'(random_range(RNG_DIRECTOR, -20, 20)), 15'(random(RNG_DIRECTOR)), gains);
    active_count = count;
  endtask

  task automatic reconfigure_active(logic [15:0] gains);
    for (int a = 0; a < 16; a++)
      if (host_active[a])
        send_configure(a, 1'b1, host_offset[a], host_phase[a], host_freq[a], 32'h0, host_seed[a], gains);
  endtask

  task automatic housekeeping(int count);
    for (int i = 0; i < count; i++) begin
      case (random_range(RNG_DIRECTOR, 0, 3))
        0: send_read_status();
        1: send_read_track(random_range(RNG_DIRECTOR, 0, active_count - 1));
        2: send_position(random_range(RNG_DIRECTOR, 0, active_count - 1),
                         host_offset[random_range(RNG_DIRECTOR, 0, active_count - 1)] * 64,
                         32'(random_range(RNG_DIRECTOR, -300000, 300000)), 32'h0);
        default: send_read_track(random_range(RNG_DIRECTOR, 0, active_count - 1));
      endcase
      wait_cycles(random_range(RNG_DIRECTOR, 200, 1500));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_workload();
    int ramp;
    limit_cycles = 340000;
    symbol_length = 548;
    fft_ready_percent = 100;
    est_ready_percent = 100;
    reply_ready_percent = 100;
    send_resync();
    // all but one spread over 0 to 510, the last at 511, which its timing loop drives up to 1,023
    ramp = ((MAX_AIRCRAFT - 1) * 5) % 16;
    for (int k = 0; k < MAX_AIRCRAFT; k++) begin
      int a;
      a = (k * 5) % 16;
      send_configure(a, 1'b1, (k < MAX_AIRCRAFT - 1) ? (k * 510) / (MAX_AIRCRAFT - 2) : 511, random(RNG_DIRECTOR),
                     32'(random_range(RNG_DIRECTOR, -200000, 200000)), 32'(random_range(RNG_DIRECTOR, -8, 8)),
                     15'(random(RNG_DIRECTOR)), (a == ramp) ? 16'h0084 : 16'hf8f4);
    end
    channel_slope[ramp] = -6.283185307179586 * 0.495;
    active_count = MAX_AIRCRAFT;
    start_samples();
    // host traffic beside the stream: reads and unchanged position reports
    fork
      forever begin
        int k;
        int a;
        wait_cycles(random_range(RNG_DIRECTOR, 1500, 3000));
        k = random_range(RNG_DIRECTOR, 0, MAX_AIRCRAFT - 2);
        a = (k * 5) % 16;
        case (random_range(RNG_DIRECTOR, 0, 2))
          0:       send_read_status();
          1:       send_read_track(a);
          default: send_position(a, host_offset[a] * 64, host_freq[a], 32'h0);
        endcase
      end
    join_none
    wait (windows_seen >= 4 * MAX_AIRCRAFT);
    check(symbol_cycles > 0, "workload measured a batch");
    check(model.enabled_groups > 0, "workload ran the frequency loop");
    // the others at offset 0 while the ramp reaches 1,023
    for (int k = 0; k < MAX_AIRCRAFT - 1; k++) begin
      int a;
      a = (k * 5) % 16;
      host_offset[a] = 0;
      send_position(a, 0, host_freq[a], 32'h0);
    end
    wait (model.offset[ramp] == 10'd1023);
    wait (model.batch_active && model.batch_max_offset == 1023);
    wait (!model.batch_active);
    wait_cycles(2500);
    check(model.event_count[0] == 0 && model.event_count[1] == 0, "no stale window with offsets 0 and 1,023");
    check(model.event_count[5] == 0 && model.event_count[6] == 0, "no queue overflow in the workload");
    check(model.latency_count > 0, "workload ran track updates");
  endtask

  task automatic run_collision();
    limit_cycles = (LANES == 2) ? 70000 : 130000;
    symbol_length = 441;
    fft_ready_percent = 100;
    collision_plan = 1'b1;
    send_resync();
    for (int a = 0; a < MAX_AIRCRAFT; a++)
      send_configure(a, 1'b1, a * 7, random(RNG_DIRECTOR), 32'(random_range(RNG_DIRECTOR, -300000, 300000)),
                     32'h0, 15'(random(RNG_DIRECTOR)), gains_default);
    active_count = MAX_AIRCRAFT;
    start_samples();
    wait (windows_seen >= 5 * MAX_AIRCRAFT);
    wait_cycles(300);
    // one lane never reads in consecutive cycles, so no write can wait twice
    for (int b = 0; b < 4; b++)
      if (LANES == 2) begin
        check(double_wait[b] > 0, $sformatf("a write waited two reads on bank %0d", b));
      end else begin
        check(single_wait[b] > 0, $sformatf("a write waited a read on bank %0d", b));
        check(boundary_wait[b] > 0, $sformatf("a write met a window boundary on bank %0d", b));
      end

    // the other aircraft numbers, five at a time
    // In symbols of 1,041 samples the third load of each aircraft finds a reference that old, an
    // odd count over 1,024, since the symbol that the change meets is shorter. The last five need
    // only their first loads.
    if (LANES == 1) begin
      collision_plan = 1'b0;
      for (int first = 6; first < 16; first += 5) begin
        symbol_length = (first == 6) ? 1041 : 441;
        for (int a = 0; a < 16; a++)
          if (host_active[a])
            send_configure(a, 1'b0, host_offset[a], host_phase[a], host_freq[a], 32'h0, host_seed[a], gains_default);
        for (int a = first; a < first + 5; a++)
          send_configure(a, 1'b1, (a - first) * 7, random(RNG_DIRECTOR),
                         32'(random_range(RNG_DIRECTOR, -300000, 300000)), 32'(random_range(RNG_DIRECTOR, -20, 20)),
                         15'(random(RNG_DIRECTOR)), gains_default);
        active_count = 5;
        wait (host_queue.size() == 0);
        wait_batches((first == 6) ? 3 : 1);
      end
    end
  endtask

  // a configure packet cut by a core reset after its third word
  // from the fourth step on, the host finishes the cut packet and its last word ends the resync
  task automatic reset_mid_packet(logic sample, int step);
    push_word(header(8'h01, 2, 5), 1'b0);
    push_word(32'h0000_0001, 1'b0);
    push_word(32'h1111_0000, 1'b0);
    wait (host_queue.size() == 0);
    resync_by_tail = step >= 4;
    reset_pulse(1'b1, sample, step);
    resync_by_tail = 1'b0;
    push_word(32'h2222_0000, 1'b0);
    push_word(32'h0, 1'b0);
    push_word(32'h0003_0100, 1'b1);
  endtask

  task automatic run_resets(logic core, logic sample);
    longint windows_before;
    limit_cycles = 130000;
    symbol_length = 180;
    sample_jitter = 1;
    fft_ready_percent = 95;
    send_resync();
    configure_fleet(fleet(4), 60, gains_default);
    start_samples();
    wait (windows_seen >= 6);
    for (int step = 0; step < 8; step++) begin
      // most resets land inside a window, one of a sample reset before a formed batch's first
      // request, the others anywhere
      if (step % 4 != 3) begin
        wait (model.batch_active && model.batch_started);
        wait_cycles(random_range(RNG_DIRECTOR, 1, 1500));
      end else if (sample && step == 7) begin
        wait (model.batch_active && !model.batch_started && model.batch_formed + 200 < core_cycle);
        wait_cycles(random_range(RNG_DIRECTOR, 0, 200));
      end else begin
        wait_cycles(random_range(RNG_DIRECTOR, 200, 2000));
      end
      if (core && sample && step >= 5)
        overlap_pulse(step);
      else if (core && step % 4 == 1)
        reset_mid_packet(sample, step);
      else
        reset_pulse(core, sample, step);
      if (core) begin
        wait_cycles(random_range(RNG_DIRECTOR, 0, 40));
        reconfigure_active(gains_default);
        housekeeping(1);
      end
    end
    windows_before = windows_seen;
    wait (windows_seen >= windows_before + 2);
    wait_cycles(3000);
    check(resets_done == 8, "eight resets applied");
    check(windows_seen > windows_before, "windows after the last reset");
    if (sample && !core) begin
      check(model.event_count[2] > 1, "sample gaps reported");
      check(model.event_count[0] > 0, "a gap cut a window");
      check(model.gap_unstarted > 0, "a gap dropped a batch before its first request");
    end
  endtask

  // a packet operation with every word but the last taken
  task automatic packet_head(logic configure, int a, logic [15:0] prediction);
    if (configure) begin
      push_word(header(8'h01, a, 5), 1'b0);
      push_word({8'h00, 16'h8484, 7'h00, 1'b1}, 1'b0);
      push_word(random(RNG_DIRECTOR), 1'b0);
      push_word(32'(random_range(RNG_DIRECTOR, -300000, 300000)), 1'b0);
      push_word(32'(random_range(RNG_DIRECTOR, -9, 9)), 1'b0);
    end else begin
      push_word(header(8'h02, a, 3), 1'b0);
      push_word({16'h0, prediction}, 1'b0);
      push_word(32'(random_range(RNG_DIRECTOR, -300000, 300000)), 1'b0);
    end
    wait (host_queue.size() == 0);
  endtask

  // its last word taken in cycle last_cycle, so that the operation arrives in the next
  task automatic packet_tail(logic configure, int a, logic [15:0] prediction, longint last_cycle);
    while (core_cycle + 1 < last_cycle) begin
      @(posedge clk_core);
      #1;
    end
    if (configure)
      push_word({1'b0, host_seed[a], prediction}, 1'b1);
    else
      push_word(32'(random_range(RNG_DIRECTOR, -20, 20)), 1'b1);
    wait (host_queue.size() == 0);
  endtask

  // a packet operation whose sixth cycle falls at X+step of a load of its aircraft, then a read
  // of the track, whose state is taken in X+4 for step 0
  task automatic meet_load(int step, logic configure, int prefer);
    int     window;
    int     a;
    longint load;
    wait (model.batch_active && model.batch_started && model.current_window + 2 < model.batch_windows &&
          model.current_sample < 300);
    window = model.current_window + 2;
    for (int k = window; k < model.batch_windows; k++)
      if (model.window_aircraft[k] == prefer)
        window = k;
    a    = model.window_aircraft[window];
    load = model.batch_first_request + 512 * REQUEST_SPACING * (window - 1);
    if (configure)
      host_seed[a] = 15'(a + 3);
    packet_head(configure, a, 16'(host_offset[a] * 64));
    packet_tail(configure, a, 16'(host_offset[a] * 64), load - 6 + step);
    send_read_track(a);
    wait_cycles(600);
  endtask

  // a configure whose sixth cycle falls at step cycles from the last pilot of a group of its aircraft
  task automatic configure_at_pilot(int a, int step);
    longint second;
    pilot_spacing_max = 4;
    packet_head(1'b1, a, 16'(host_offset[a] * 64));
    wait (!(model.group_open && model.group_aircraft == a));
    wait (model.group_open && model.group_entry && model.group_aircraft == a && model.group_count == 2);
    second = last_pilot_cycle;
    packet_tail(1'b1, a, 16'(host_offset[a] * 64), second + 30 * 4 + step - 6);
    wait_cycles(400);
  endtask

  // a packet operation that arrives in the cycle of a track update
  task automatic meet_update(logic configure, int a);
    longint arrival;
    packet_head(configure, a, 16'(host_offset[a] * 64));
    arrival = 0;
    while (arrival == 0) begin
      @(posedge clk_core);
      #1;
      for (int i = 0; i < 16; i++)
        if (model.update_valid[i] && model.update_arrival[i] > core_cycle + 3)
          arrival = model.update_arrival[i];
    end
    packet_tail(configure, a, 16'(host_offset[a] * 64), arrival - 1);
    wait_cycles(300);
  endtask

  // position reports just inside and just outside the hysteresis, then above 511, past 1023, below 0
  // and back
  task automatic offset_steps(int a);
    int          distance [0:3];
    int          start;
    int          o;
    int          correction;
    logic [15:0] prediction;
    longint      x;
    int          expected;
    distance = '{47, 48, -47, -48};
    start    = int'(model.offset[a]);
    for (int i = 0; i < 8; i++) begin
      o          = int'(model.offset[a]);
      correction = int'($signed(model.t_corr[a]));
      case (i)
        0, 1, 2, 3: prediction = 16'(o * 64 + distance[i] - correction);
        4:          prediction = 16'(700 * 64 - correction);
        5:          prediction = 16'hffff;
        6:          prediction = 16'h0000;
        default:    prediction = 16'(start * 64 - correction);
      endcase
      x = longint'(prediction) + correction;
      if (i == 6)
        check(x + 32 < 0, "a negative offset target");
      if (x - o * 64 < 48 && o * 64 - x < 48)
        expected = o;
      else if (x + 32 < 0)
        expected = 0;
      else if ((x + 32) >>> 6 > 1023)
        expected = 1023;
      else
        expected = int'((x + 32) >>> 6);
      send_position(a, prediction, host_freq[a], 32'h0);
      wait (host_queue.size() == 0);
      wait_cycles(40);
      check(int'(model.offset[a]) == expected,
            $sformatf("offset %0d after a target %0d/64 samples from offset %0d", model.offset[a], x - o * 64, o));
    end
    host_offset[a] = start;
  endtask

  // a packet operation whose command meets the load that follows a skipped window
  task automatic meet_skip();
    longint formed;
    int     k;
    int     b;
    logic   positioned;
    logic   configured;
    positioned        = 1'b0;
    configured        = 1'b0;
    fft_ready_percent = 100;
    host_gap_percent  = 0;
    fft_hold          = 1'b0;
    formed            = model.batch_formed;
    // stale windows at the head of a batch are skipped from cycle h+24 on, one per cycle,
    // and each skip is the load cycle of the next window
    for (int attempt = 0; attempt < 8 && !(positioned && configured); attempt++) begin
      wait (model.batch_formed != formed);
      formed = model.batch_formed;
      k = 0;
      while (k < model.batch_windows && 16'(model.sample_count - model.window_first[k]) >= 16'd2050)
        k++;
      if (!positioned && k == model.batch_windows && k >= 2) begin
        b = model.window_aircraft[1];
        packet_head(1'b0, b, model.offset_pred[b]);
        packet_tail(1'b0, b, model.offset_pred[b], formed + 24 + 1 - 6);
        positioned = 1'b1;
      end else if (!configured && k >= 1 && k < model.batch_windows) begin
        // a configure in the load cycle itself, so the window that requests keeps the old epoch
        b = model.window_aircraft[k];
        packet_head(1'b1, b, model.offset_pred[b]);
        packet_tail(1'b1, b, model.offset_pred[b], formed + 24 + k - 1 - 6);
        configured = 1'b1;
      end
    end
    if (!(positioned && configured))
      $display("meet_skip: position %0d configure %0d after the release", positioned, configured);
  endtask

  task automatic run_reconfig();
    limit_cycles = 150000;
    // six aircraft fit one lane only in symbols of twice the length
    symbol_length = 200 * REQUEST_SPACING;
    fft_ready_percent = 95;
    send_resync();
    configure_fleet(5, 200, 16'h8484);
    start_samples();
    wait (windows_seen >= 15);
    // add an aircraft mid-run, past the offsets of a signed prediction
    send_configure(9, 1'b1, 700, 32'h12345678, 32'h00010000, 32'h00000100, 15'h1234, 16'h8484);
    active_count = 6;
    wait_cycles(9000);
    // reconfigure one in place, deactivate another
    send_configure(2, 1'b1, 30, 32'h40000000, 32'hfff00000, 32'h3, 15'h0, 16'h8484);
    send_configure(4, 1'b0, 0, 32'h0, 32'h0, 32'h0, 15'h5, 16'h8484);
    active_count = 5;
    housekeeping(4);
    wait_cycles(3000);
    // packet operations that meet the loads of their aircraft
    fft_ready_percent = 100;
    host_gap_percent  = 0;
    // a track update queued ahead can move the operation, so the steps inside the load are retried
    for (int step = -2; step <= 4; step++) begin
      int deferred_before;
      deferred_before = model.deferred_commands;
      meet_load(step, step == -1 || (step >= 0 && step % 2 == 0), -1);
      for (int attempt = 0; attempt < 3 && step >= 0 && step <= 3 && model.deferred_commands == deferred_before; attempt++)
        meet_load(step, step % 2 == 0, -1);
    end
    meet_load(0, 1'b0, 9);
    check(model.deferred_commands >= 4, "lane commands met loads");
    check(model.stale_in_flight > 0, "a window in flight across a configuration");
    // configurations around the last pilot of a group, and in the cycle of a track update
    configure_at_pilot(0, -1);
    configure_at_pilot(1, 0);
    configure_at_pilot(3, 1);
    pilot_spacing_max = 6;
    meet_update(1'b0, 0);
    meet_update(1'b1, 1);
    check(model.config_in_group >= 2, "configurations during a pilot group");
    check(model.config_at_last > 0, "a configuration in the cycle of the last pilot");
    check(model.stale_groups > model.stale_in_flight, "a group made stale by a configuration during it");
    check(model.op_ties >= 2, "packet operations tied with track updates");
    fft_ready_percent = 95;
    host_gap_percent  = 10;
    // core reset mid-run, then the same fleet again
    reset_pulse(1'b1, 1'b0, 3);
    wait_cycles(20);
    reconfigure_active(16'h8484);
    wait_cycles(16000);
    housekeeping(4);
    check(model.enabled_groups > 0, "frequency loop ran after configuration");
  endtask

  task automatic run_saturation();
    int checked;
    limit_cycles = 40000 * REQUEST_SPACING;
    symbol_length = 600;
    sample_mode = SAMPLES_FULLSCALE;
    fft_ready_percent = 100;
    pilots_on = 1'b0;
    saturation_check = 1'b1;
    send_resync();
    if (LANES == 2) begin
      // eight fixed phases, one in each octant, and two sweeping lanes
      for (int a = 0; a < 8; a++)
        send_configure(a, 1'b1, a * 3, 32'(a * 128 + 64) << 22, 32'h0, 32'h0, 15'h1, gains_default);
      send_configure(8, 1'b1, 25, 32'h0, 32'h00800000, 32'h0, 15'h1, gains_default);
      send_configure(9, 1'b1, 26, 32'h0, 32'hff000000, 32'h00000100, 15'h1, gains_default);
      active_count = 10;
      start_samples();
      wait (windows_seen >= 3 * 10);
    end else begin
      // four fixed phases and two sweeping lanes, then the fixed ones move to the other four octants
      for (int a = 0; a < 4; a++)
        send_configure(a, 1'b1, a * 3, 32'(a * 128 + 64) << 22, 32'h0, 32'h0, 15'h1, gains_default);
      send_configure(4, 1'b1, 25, 32'h0, 32'h00800000, 32'h0, 15'h1, gains_default);
      send_configure(5, 1'b1, 26, 32'h0, 32'hff000000, 32'h00000100, 15'h1, gains_default);
      active_count = 6;
      start_samples();
      wait (windows_seen >= 3 * 6);
      // a window loaded before the new phase lands may still be on its way, so two are left out
      checked = saturation_words;
      for (int a = 0; a < 4; a++) begin
        saturation_from[a] = window_count_by_aircraft[a] + 2;
        send_configure(a, 1'b1, a * 3, 32'((a + 4) * 128 + 64) << 22, 32'h0, 32'h0, 15'h1, gains_default);
      end
      wait (windows_seen >= 6 * 6);
      check(saturation_words - checked > 1000, "the other four octants checked directly");
    end
    wait_cycles(100);
    check(saturation_words > 1000, "saturation words checked directly");
    check(saturation_hits > 100, "outputs reached the saturation limit");
    check(saturation_errors == 0, "saturation rule holds on the checked words");
    $display("saturation: %0d words checked, %0d at the limit, %0d wrong", saturation_words, saturation_hits, saturation_errors);
  endtask

  task automatic run_backpressure();
    limit_cycles = (LANES == 2) ? 80000 : 100000;
    symbol_length = 230;
    fft_ready_percent = 90;
    reply_ready_percent = 70;
    send_resync();
    configure_fleet(fleet(6), 500, gains_default);
    start_samples();
    wait (windows_seen >= 8);
    // short hold inside the margin, then a slow FFT past the overwrite limit, as slow against one
    // lane's word rate as against two lanes'
    fft_hold = 1'b1;
    wait_cycles(2000);
    fft_hold = 1'b0;
    fft_ready_percent = 30 / REQUEST_SPACING;
    wait_cycles(16000);
    // one lane needs a longer hold before a whole queued batch is stale
    fft_hold = 1'b1;
    wait_cycles((LANES == 2) ? 14000 : 18000);
    meet_skip();
    fft_ready_percent = 100;
    host_gap_percent  = 10;
    housekeeping(3);
    wait_cycles(12000);
    check(model.event_count[0] > 0, "a window was cut");
    check(model.event_count[1] > 0, "a window was skipped");
    check(model.loads_after_skip > 0, "a window loaded in the cycle of a skip");
    check(model.skip_deferrals >= 2, "lane commands met loads that followed a skip");
    check(model.stale_in_flight > 0, "a window loaded before a configuration in the cycle of a skip");
    check(model.event_count[5] > 0, "a symbol start overflowed");
  endtask

  task automatic run_est_stall();
    int leaving;
    limit_cycles = 200000;
    symbol_length = 160;
    fft_ready_percent = 100;
    est_ready_percent = 80;
    send_resync();
    configure_fleet(fleet(4), 40, gains_default);
    leaving = active_count - 1;
    start_samples();
    wait (windows_seen >= 8);
    est_hold = 1'b1;
    wait_cycles(9000);
    est_hold = 1'b0;
    wait_cycles(4000);
    est_hold = 1'b1;
    wait_cycles(5000);
    est_hold = 1'b0;
    wait_cycles(4000);
    // a backlog over two symbols drains at full rate, so queued jobs of both stores move up and start
    for (int i = 0; i < 2; i++) begin
      est_hold = 1'b1;
      wait_cycles(3600 + 1200 * i);
      est_hold = 1'b0;
      est_ready_percent = 100;
      wait_cycles(2500);
    end
    // a slow equalizer cuts running jobs at many words
    est_ready_percent = 35;
    wait_cycles(6000);
    // a slower one keeps a backlog, so the first word of a job often enters the last FIFO entry
    est_ready_percent = 5;
    wait_cycles(8000);
    // all but one aircraft leave during a hold, so later groups drop older jobs from deeper in the
    // queue, and the backlog then drains at half rate, which fills the output FIFO across job boundaries
    for (int round = 0; round < 2; round++) begin
      est_hold = 1'b1;
      wait_cycles(2500 + 2400 * round);
      for (int a = 0; a < leaving; a++)
        send_configure(a, 1'b0, host_offset[a], host_phase[a], host_freq[a], 32'h0, host_seed[a], gains_default);
      wait_cycles(7000);
      est_hold = 1'b0;
      est_ready_percent = 50;
      wait_cycles(4000);
      for (int a = 0; a < leaving; a++)
        send_configure(a, 1'b1, host_offset[a], host_phase[a], host_freq[a], 32'h0, host_seed[a], gains_default);
      est_ready_percent = 80;
      wait_cycles(3000);
    end
    // the job queue fills towards its 32 jobs while the equalizer holds
    est_hold = 1'b1;
    if (LANES == 2) begin
      // twelve aircraft, then four of them swapped for the other four, whose jobs join those left behind
      for (int a = 3; a < 12; a++)
        send_configure(a, 1'b1, 8 * a, random(RNG_DIRECTOR), 32'h0, 32'h0, 15'(a + 1), gains_default);
      wait_cycles(14000);
      for (int a = 0; a < 4; a++)
        send_configure(a, 1'b0, host_offset[a], host_phase[a], host_freq[a], 32'h0, host_seed[a], gains_default);
      for (int a = 12; a < 16; a++)
        send_configure(a, 1'b1, 8 * a, random(RNG_DIRECTOR), 32'h0, 32'h0, 15'(a + 1), gains_default);
      wait_cycles(14000);
    end else begin
      // six aircraft at a time, in symbols long enough for six windows, each set for two batches
      symbol_length = 420;
      for (int first = 0; first < 16; first += 6) begin
        for (int a = 0; a < 16; a++)
          if (host_active[a])
            send_configure(a, 1'b0, host_offset[a], host_phase[a], host_freq[a], 32'h0, host_seed[a], gains_default);
        for (int a = first; a < first + 6 && a < 16; a++)
          send_configure(a, 1'b1, 8 * a, random(RNG_DIRECTOR), 32'h0, 32'h0, 15'(a + 1), gains_default);
        wait (host_queue.size() == 0);
        wait_cycles(20);
        // a third batch of the last set puts jobs of the other store at the tail
        wait_batches((first + 6 < 16) ? 2 : 3);
      end
      symbol_length = 160;
    end
    check(model.job_peak >= 32, $sformatf("%0d readout jobs at once", model.job_peak));
    est_hold = 1'b0;
    est_ready_percent = 50;
    wait_cycles(8000);
    check(model.event_count[3] > 0, "a readout was cut");
    check(model.readout_cut_words > 0, "a running readout ended with a cut word");
  endtask

  task automatic run_packets();
    longint windows_before;
    limit_cycles = 50000;
    symbol_length = 200;
    reply_ready_percent = 60;
    host_gap_percent = 30;
    send_resync();
    configure_fleet(fleet(4), 80, gains_default);
    send_read_status();
    start_samples();
    // truncated, overlong, unknown and wrong length
    push_word(header(8'h02, 1, 3), 1'b0);
    push_word(32'h0000_0100, 1'b1);
    push_word(header(8'h03, 2, 0), 1'b0);
    push_word(32'hdead_beef, 1'b0);
    push_word(32'hdead_beef, 1'b1);
    push_word(header(8'h07, 3, 1), 1'b0);
    push_word(32'h1, 1'b1);
    push_word(header(8'h01, 1, 4), 1'b0);
    for (int i = 0; i < 3; i++)
      push_word(32'h0, 1'b0);
    push_word(32'h0, 1'b1);
    push_word(header(8'h04, 0, 1), 1'b1);
    send_read_track(1);
    wait (windows_seen >= 4);
    // fill to the lane count's limit, then one more is refused
    for (int a = active_count; a < MAX_AIRCRAFT; a++)
      send_configure(a, 1'b1, 10 * a, random(RNG_DIRECTOR), 32'h0, 32'h0, 15'(a), gains_default);
    send_configure(12, 1'b1, 5, 32'h0, 32'h0, 32'h0, 15'h3, gains_default);
    host_active[12] = 1'b0;
    send_configure(3, 1'b1, 35, 32'h0, 32'h0, 32'h0, 15'h3, gains_default);
    send_read_status();
    send_configure(MAX_AIRCRAFT - 1, 1'b0, 0, 32'h0, 32'h0, 32'h0, 15'h3, gains_default);
    send_configure(12, 1'b1, 5, 32'h0, 32'h0, 32'h0, 15'h3, gains_default);
    // at the limit again a new active aircraft is refused, and a new inactive one is taken
    send_configure(13, 1'b1, 15, 32'h0, 32'h0, 32'h0, 15'h7, gains_default);
    host_active[13] = 1'b0;
    send_configure(13, 1'b0, 15, 32'h0, 32'h0, 32'h0, 15'h7, gains_default);
    send_read_status();
    active_count = MAX_AIRCRAFT;
    wait (host_queue.size() == 0);
    wait_cycles(2000);
    check(error_codes[4] == 2, $sformatf("%0d of 2 configurations refused at %0d aircraft", error_codes[4], MAX_AIRCRAFT));
    // core reset in the middle of a configure packet
    reset_mid_packet(1'b0, 2);
    windows_before = windows_seen;
    configure_fleet(fleet(3), 40, gains_default);
    housekeeping(3);
    reply_hold = 1'b1;
    send_read_status();
    wait_cycles(3000);
    reply_hold = 1'b0;
    wait (windows_seen >= windows_before + 4);
    housekeeping(3);
    wait_cycles(2000);
    for (int code = 1; code <= 4; code++)
      check(error_codes[code] > 0, $sformatf("error reply %0d seen", code));
  endtask

  task automatic run_pilots();
    int entries;
    int second;
    limit_cycles = 100000;
    // three windows of one lane fill a symbol of 210 samples
    symbol_length = (LANES == 2) ? 170 : 210;
    fft_ready_percent = 100;
    send_resync();
    // a group before any window meets an empty queue
    pilot_stray_aircraft = 4'h2;
    pilot_next  = 600;
    pilot_stray = 1'b1;
    configure_fleet(fleet(5), 50, 16'h8484);
    second = (LANES == 2) ? 3 : 2;
    start_samples();
    wait (windows_seen >= 12);
    pilot_count = 31;
    wait_cycles(1500);
    pilot_count = 33;
    wait_cycles(1500);
    // a readout of the same store waits until the 32nd pilot of a long group, then runs at full
    // rate beside the late pilots, which must not hold it up
    est_hold = 1'b1;
    wait (model.job_count != 0);
    pilot_count = 40;
    wait (model.group_open && model.group_count == 31);
    est_hold = 1'b0;
    est_ready_percent = 100;
    wait_cycles(1500);
    est_ready_percent = 90;
    pilot_wrong_at = 7;
    wait_cycles(1500);
    pilot_lose_last = 1'b1;
    wait_cycles(1500);
    pilot_extra_group = 1'b1;
    wait_cycles(1500);
    // the group after a lost one takes the second entry while a readout is stopped part way
    entries = model.skipped_entries;
    est_hold = 1'b1;
    wait (model.job_count != 0);
    pilot_drop_group = 1'b1;
    wait (model.skipped_entries != entries);
    wait_cycles(200);
    est_hold = 1'b0;
    check(model.job_words > 0, "a readout ran while the second entry was taken");
    wait_cycles(1300);
    pilot_extra_group = 1'b1;
    wait_cycles(2000);
    // full-scale pilots
    pilot_mode = PILOTS_CORNERS;
    wait_cycles(1500);
    pilot_mode = PILOTS_CHANNEL;
    // move an offset between symbols
    send_position(1, (host_offset[1] + 9) * 64, 32'h0, 32'h0);
    wait_cycles(4000);
    send_position(second, (host_offset[second] + 4) * 64, 32'h0, 32'h0);
    wait_cycles(3000);
    // a steep delay ramp under the fastest timing gains drives t_corr of aircraft 1 negative
    channel_slope[1] = 0.2;
    send_configure(1, 1'b1, host_offset[1], host_phase[1], host_freq[1], 32'h0, host_seed[1], 16'h0084);
    wait_cycles(6000);
    // hold the pilots back until the window queue overflows, with t_corr still meanwhile
    pilots_on = 1'b0;
    wait_cycles(600);
    offset_steps(1);
    wait_cycles((LANES == 2) ? 8000 : 18000);
    pilots_on = 1'b1;
    wait_cycles(4000);
    // a gap cuts a window, whose pilots still come back
    wait (model.batch_active && model.batch_started && model.current_sample > 16 && model.current_sample < 400);
    reset_pulse(1'b0, 1'b1, 4);
    wait_cycles(14000);
    check(model.event_count[4] > 0, "pilot errors raised");
    check(model.moved_groups > 0, "a moved offset skipped the frequency loop");
    check(model.event_count[6] > 0, "the window queue overflowed");
    check(model.cut_groups > 0, "a cut window's pilots returned");
    check(model.skipped_entries > 0, "a lost group's entry was passed over");
    check(model.late_pilots > 0, "a group ran past 32 pilots");
    check(model.offset_held > 0 && model.offset_moved > 0, "offset hysteresis held and moved");
    check(model.offset_high > 0, "a prediction above 511 samples");
  endtask

  task automatic run_random();
    int count;
    limit_cycles = 70000;
    symbol_length = random_range(RNG_DIRECTOR, 150, 548);
    sample_jitter = random_range(RNG_DIRECTOR, 0, 2);
    fft_ready_percent = random_range(RNG_DIRECTOR, 70, 100);
    est_ready_percent = random_range(RNG_DIRECTOR, 50, 100);
    reply_ready_percent = random_range(RNG_DIRECTOR, 40, 100);
    host_gap_percent = random_range(RNG_DIRECTOR, 0, 50);
    pilot_mode = PILOTS_BINS;
    pilot_spacing_max = random_range(RNG_DIRECTOR, 4, 9);
    count = fleet(random_range(RNG_DIRECTOR, 2, 8));
    send_resync();
    configure_fleet(count, random_range(RNG_DIRECTOR, 0, 500), 16'(random(RNG_DIRECTOR)));
    start_samples();
    for (int phase = 0; phase < 6; phase++) begin
      wait_cycles(random_range(RNG_DIRECTOR, 3000, 8000));
      case (random_range(RNG_DIRECTOR, 0, 6))
        0: reset_pulse(1'b0, 1'b1, random_range(RNG_DIRECTOR, 0, 7));
        1: begin
          reset_pulse(1'b1, 1'b0, random_range(RNG_DIRECTOR, 0, 7));
          reconfigure_active(16'(random(RNG_DIRECTOR)));
        end
        2: begin
          fft_hold = 1'b1;
          wait_cycles(random_range(RNG_DIRECTOR, 500, 9000));
          fft_hold = 1'b0;
        end
        3: begin
          push_word(32'(random(RNG_DIRECTOR)), 1'b0);
          push_word(32'(random(RNG_DIRECTOR)), 1'b1);
        end
        4: send_configure(random_range(RNG_DIRECTOR, 0, 15), 1'b1, random_range(RNG_DIRECTOR, 0, 300),
                          random(RNG_DIRECTOR), 32'(random(RNG_DIRECTOR)) >>> 12, 32'h0, 15'(random(RNG_DIRECTOR)),
                          16'(random(RNG_DIRECTOR)));
        5: begin
          est_hold = 1'b1;
          wait_cycles(random_range(RNG_DIRECTOR, 500, 6000));
          est_hold = 1'b0;
        end
        default: housekeeping(3);
      endcase
      active_count = 0;
      for (int a = 0; a < 16; a++)
        active_count += host_active[a];
      if (active_count == 0)
        active_count = 1;
    end
    wait_cycles(6000);
  endtask

  // ==========================================================================
  // Windows after a skip and configuration epochs
  // ==========================================================================

  localparam int FAR_AIRCRAFT = 9;

  // five aircraft at offset 0 and one at 1,023
  task automatic configure_edge_fleet(logic [31:0] far_rate, logic [15:0] far_gains);
    for (int a = 1; a <= 5; a++)
      send_configure(a, 1'b1, 0, random(RNG_DIRECTOR), 32'(random_range(RNG_DIRECTOR, -300000, 300000)),
                     32'(random_range(RNG_DIRECTOR, -20, 20)), 15'(random(RNG_DIRECTOR)), gains_default);
    send_configure(FAR_AIRCRAFT, 1'b1, 1023, random(RNG_DIRECTOR), 32'(random_range(RNG_DIRECTOR, -300000, 300000)),
                   far_rate, 15'(random(RNG_DIRECTOR)), far_gains);
    active_count = 6;
  endtask

  // These stages poll at the falling edge instead of waiting on expressions, because every
  // wait expression of the bench costs simulation time in every run, even while not waited on.

  // fft_ready low from a word of one window of the batch until the batch's first sample is age
  // samples old, then the batch to its end
  task automatic hold_in_window(int window, int word, int age, output int held);
    longint start;
    while (!(model.batch_started && model.current_window == window && model.current_sample >= word))
      @(negedge clk_core);
    fft_hold = 1'b1;
    start    = core_cycle;
    while (16'(model.sample_count - model.batch_start_sample) < 16'(age))
      @(negedge clk_core);
    fft_hold = 1'b0;
    held     = int'(core_cycle - start);
    while (model.batch_active)
      @(negedge clk_core);
    wait_cycles(100);
  endtask

  // Every window at offset 0 starts at the batch's first sample, so a hold that ages it past
  // 2,048 samples leaves the windows still to come at offset 0 stale, while the window at
  // 1,023 is 1,023 samples younger.
  task automatic skip_round(int window, int word, int age, int skipped, int cut);
    int skips;
    int cuts;
    int fresh;
    int far;
    int flags;
    int held;
    longint formed;
    // batches follow each other without a gap, so the counts start at a first request, once the
    // previous batch has left the port
    formed = model.batch_formed;
    while (model.batch_formed == formed)
      @(negedge clk_core);
    while (!model.batch_started)
      @(negedge clk_core);
    skips = model.event_count[1];
    cuts  = model.event_count[0];
    fresh = fresh_after_skip;
    far   = windows_by_aircraft[FAR_AIRCRAFT];
    flags = event_flags[1];
    hold_in_window(window, word, age, held);
    $display("after_skip: fft_ready low %0d cycles from word %0d of window %0d, %0d skipped, %0d cut, next request %0d cycles after the skip, %0d words",
             held, word, window, model.event_count[1] - skips, model.event_count[0] - cuts, skip_gap,
             window_length[FAR_AIRCRAFT]);
    check(model.event_count[1] - skips == skipped, $sformatf("%0d of %0d windows skipped", model.event_count[1] - skips, skipped));
    check(model.event_count[0] - cuts == cut, $sformatf("%0d of %0d windows cut", model.event_count[0] - cuts, cut));
    check(fresh_after_skip - fresh == 1, "the window after the skip requested in the slot after it");
    check(windows_by_aircraft[FAR_AIRCRAFT] - far == 1 && window_length[FAR_AIRCRAFT] == 512,
          "the window after the skip sent all 512 words");
    check(event_flags[1] > flags, "WINDOW_SKIPPED in an event reply");
  endtask

  task automatic run_after_skip();
    int skips;
    limit_cycles = core_cycle + 100000;
    symbol_length = 548;
    fft_ready_percent = 100;
    est_ready_percent = 100;
    send_resync();
    configure_edge_fleet(32'(random_range(RNG_DIRECTOR, -20, 20)), gains_default);
    start_samples();
    wait_batches(1);
    skips = model.event_count[1];
    // window 4 skipped after a whole window 3
    skip_round(3, 256, 2052, 1, 0);
    // windows 3 and 4 skipped in consecutive cycles, so two loads are under way at the next request
    skip_round(2, 256, 2052, 2, 0);
    // window 3 cut, then window 4 skipped
    skip_round(3, 16, 2100, 1, 1);
    wait_cycles(1500);
    check(model.event_count[1] - skips == 4, "no skip outside the holds");
  endtask

  // count configures of the far aircraft between its window's load and the last pilot of the
  // window's group, either before the first pilot or inside a group whose Ct is enabled
  task automatic wrap_round(int count, logic in_group);
    int          a;
    longint      formed;
    longint      load;
    longint      sent;
    longint      last_pilot;
    int          earlier;
    int          stale;
    int          wrapped;
    int          updates;
    int          replies;
    logic        update;
    logic        enabled;
    logic [31:0] freq;
    a       = FAR_AIRCRAFT;
    update  = count % 4 == 0;
    enabled = 1'b0;
    if (in_group) begin
      // the group's Ct needs a good group of the symbol before at the same offset and epoch
      for (int attempt = 0; attempt < 6 && !enabled; attempt++) begin
        while (model.group_open && model.group_aircraft == a)
          @(negedge clk_core);
        while (!(model.group_open && model.group_entry && model.group_aircraft == a && model.group_count == 2))
          @(negedge clk_core);
        enabled = model.group_enabled;
      end
      check(enabled, "a group with Ct enabled for the configures");
      pilot_pause = 1'b1;
    end else begin
      formed = model.batch_formed;
      while (model.batch_formed == formed)
        @(negedge clk_core);
      pilots_on = 1'b0;
      earlier = windows_by_aircraft[a];
      while (windows_by_aircraft[a] == earlier)
        @(negedge clk_core);
    end
    load    = model.load_cycle[a];
    stale   = model.stale_groups;
    wrapped = model.wrapped_groups;
    updates = model.latency_count;
    earlier  = groups_sent[a];
    replies = replies_seen[8'h81];
    sent    = core_cycle;
    for (int i = 0; i < count; i++)
      send_configure(a, 1'b1, 1023, host_phase[a], host_freq[a], 32'h0, host_seed[a], 16'hf084);
    while (replies_seen[8'h81] != replies + count)
      @(negedge clk_core);
    wait_cycles(2);
    pilots_on   = 1'b1;
    pilot_pause = 1'b0;
    while (groups_sent[a] == earlier)
      @(negedge clk_core);
    wait_cycles(2);
    last_pilot = last_pilot_cycle;
    wait_cycles(40);
    replies = track_replies;
    send_read_track(a);
    while (track_replies == replies)
      @(negedge clk_core);
    freq = track_reply[2];
    $display("epoch_wrap: %0d configures %s, load in cycle %0d, configures %0d to %0d, last pilot %0d, offset %0d, freq_ref %h (configured %h)",
             count, in_group ? "inside the group" : "before the group", load, sent, configured_cycle, last_pilot,
             track_reply[1], freq, host_freq[a]);
    check(load < sent && configured_cycle < last_pilot, "every configure between the load and the last pilot");
    if (update) begin
      check(model.wrapped_groups == wrapped + 1 && model.stale_groups == stale, "the group after a wrap is taken as current");
      check(model.latency_count > updates, "the group after a wrap made a track update");
      check(track_reply[1] == 32'd1022, "the timing loop moved the offset from the configured 1,023");
      if (enabled)
        check(freq != host_freq[a], "the frequency loop moved freq_ref");
      else
        check(freq == host_freq[a], "no frequency loop without Ct");
    end else begin
      check(model.stale_groups == stale + 1 && model.wrapped_groups == wrapped, "the group is read out only");
      check(track_reply[1] == 32'd1023 && freq == host_freq[a], "no track update from the group");
    end
  endtask

  task automatic run_epoch_wrap();
    int wrapped;
    limit_cycles = core_cycle + 130000;
    symbol_length = 548;
    fft_ready_percent = 100;
    est_ready_percent = 100;
    reply_ready_percent = 100;
    send_resync();
    // a steep delay slope under kp_t = 0 moves the far window by one sample after each configure
    configure_edge_fleet(32'h0, 16'hf084);
    channel_slope[FAR_AIRCRAFT] = 0.2;
    start_samples();
    wait_batches(1);
    wrapped = model.wrapped_groups;
    wrap_round(3, 1'b0);
    wrap_round(4, 1'b0);
    wrap_round(4, 1'b1);
    wrap_round(3, 1'b1);
    wrap_round(5, 1'b0);
    wait_cycles(1500);
    check(model.wrapped_groups - wrapped == 2, $sformatf("%0d groups after a wrap", model.wrapped_groups - wrapped));
  endtask

  // ==========================================================================
  // Correlations on the negative real axis
  // ==========================================================================

  // Both angles start from a half turn with y = 0 and come to 0x7ffd, just short of it. A
  // first step taken the other way ends at 0x8003, which flips the sign of both loop errors.
  localparam logic [31:0] HALF_TURN_ERROR = 32'h7ffd << 7;

  task automatic run_half_turn();
    int          aircraft [0:1];
    int          ct_before;
    int          cf_before;
    int          replies;
    int          groups;
    int          errors;
    logic [31:0] freq;
    limit_cycles = core_cycle + 60000;
    symbol_length = 200;
    fft_ready_percent = 100;
    est_ready_percent = 100;
    reply_ready_percent = 100;
    send_resync();
    // full gain on both loops, so that every bit of both angles reaches freq_ref and the offset
    aircraft[0] = 3;
    aircraft[1] = 10;
    channel_amplitude[aircraft[1]] = 9000.0;
    foreach (aircraft[i]) begin
      channel_alternate[aircraft[i]] = 1'b1;
      send_configure(aircraft[i], 1'b1, 0, random(RNG_DIRECTOR), 32'(random_range(RNG_DIRECTOR, -300000, 300000)),
                     32'h0, 15'(random(RNG_DIRECTOR)), 16'h0000);
    end
    active_count = 2;
    ct_before = model.half_turn_ct;
    cf_before = model.half_turn_cf;
    start_samples();
    // The first group has no Ct. From the second on, group n leaves f_integ at n - 1 errors and
    // freq_ref moved by n. The timing error holds the offset at 0.
    for (int round = 0; round < 8; round++) begin
      int a;
      a = aircraft[round % 2];
      groups = groups_sent[a];
      while (groups_sent[a] == groups)
        @(negedge clk_core);
      wait_cycles(40);
      replies = track_replies;
      send_read_track(a);
      while (track_replies == replies)
        @(negedge clk_core);
      groups = groups_sent[a];
      freq   = track_reply[2];
      $display("half_turn: aircraft %0d after %0d groups, offset %0d, freq_ref %h (configured %h)",
               a, groups, track_reply[1], freq, host_freq[a]);
      check(track_reply[1] == 32'd0, $sformatf("aircraft %0d held at offset 0 by the timing loop", a));
      errors = (groups > 1) ? groups : 0;
      check(freq - host_freq[a] == 32'(errors) * HALF_TURN_ERROR,
            $sformatf("aircraft %0d freq_ref moved by %0d Ct errors of 0x7ffd", a, errors));
    end
    check(model.half_turn_ct - ct_before >= 6, "Ct on the negative real axis");
    check(model.half_turn_cf - cf_before >= 8, "Cf on the negative real axis");
  endtask

  // ==========================================================================
  // Lane command that waits for two loads
  // ==========================================================================

  // kp_f 0 gives every update with Ct a large frequency step
  localparam logic [15:0] COMMAND_GAINS = 16'hf840;

  logic   load_watch;
  longint load_seen [0:15];
  int     load_aircraft [$];
  longint load_at [$];
  longint request_end_cycle;
  longint group_end_cycle [0:15];

  initial begin
    load_watch        = 1'b0;
    request_end_cycle = 0;
    for (int a = 0; a < 16; a++) begin
      load_seen[a]       = 0;
      group_end_cycle[a] = 0;
    end
  end

  always @(posedge clk_core) begin
    if (pkt_in_valid && dut_pkt_in_ready && pkt_in_last)
      request_end_cycle = core_cycle;
    if (pilot_valid && pilot_last)
      group_end_cycle[pilot_aircraft] = core_cycle;
  end

  always @(negedge clk_core)
    if (load_watch)
      for (int a = 0; a < 16; a++)
        if (model.load_cycle[a] != load_seen[a]) begin
          load_seen[a] = model.load_cycle[a];
          load_aircraft.push_back(a);
          load_at.push_back(load_seen[a]);
        end

  // cycle at whose end a command of aircraft a that arrives in cycle arrival is applied
  function automatic longint command_due(int a, longint arrival, output int waits);
    longint due;
    logic   moved;
    due   = arrival;
    waits = 0;
    moved = 1'b1;
    while (moved) begin
      moved = 1'b0;
      for (int i = 0; i < load_at.size(); i++)
        if (!moved && load_aircraft[i] == a && due >= load_at[i] && due <= load_at[i] + 3) begin
          due   = load_at[i] + 4;
          moved = 1'b1;
          waits++;
        end
    end
    return due;
  endfunction

  // sixth cycles of one packet operation and one track update, the update first on a tie
  function automatic void operation_sixths(longint packet_arrival, longint update_arrival,
                                           output longint packet_sixth, output longint update_sixth);
    if (update_arrival <= packet_arrival) begin
      update_sixth = update_arrival + 5;
      packet_sixth = ((packet_arrival > update_sixth) ? packet_arrival : update_sixth + 1) + 5;
    end else begin
      packet_sixth = packet_arrival + 5;
      update_sixth = ((update_arrival > packet_sixth) ? update_arrival : packet_sixth + 1) + 5;
    end
  endfunction

  task automatic configure_head(int a, logic [31:0] phase, logic [31:0] freq, logic [31:0] lane_rate);
    push_word(header(8'h01, a, 5), 1'b0);
    push_word({8'h00, COMMAND_GAINS, 7'h00, 1'b1}, 1'b0);
    push_word(phase, 1'b0);
    push_word(freq, 1'b0);
    push_word(lane_rate, 1'b0);
    while (host_queue.size() != 0)
      @(negedge clk_core);
  endtask

  task automatic read_track(int a, output logic [31:0] words [1:4]);
    int replies;
    replies = track_replies;
    send_read_track(a);
    while (track_replies == replies)
      @(negedge clk_core);
    for (int i = 1; i <= 4; i++)
      words[i] = track_reply[i];
  endtask

  // Aircraft a, followed by after windows in a wholly stale batch, is configured to the lowest
  // offset in its load cycle X. The next batch, formed once the stale one has skipped its windows,
  // loads it again by X+4, so the configure's command waits twice. A track update of u, held at
  // its last pilot until the stale batch forms, queues behind the configure, so its command
  // arrives six cycles after the configure's.
  task automatic command_round(int a, int after, int u, int offset_samples, logic [31:0] phase,
                               logic [31:0] freq, logic [31:0] lane_rate);
    longint      formed;
    longint      load;
    longint      packet_sixth;
    longint      update_sixth;
    longint      packet_due;
    longint      update_due;
    int          packet_waits;
    int          update_waits;
    int          index;
    int          deferred;
    int          widest;
    logic        held;
    logic        stale;
    logic [31:0] freq_before;
    logic [31:0] corr_before;
    logic [31:0] delta;
    logic [31:0] model_phase;
    logic [31:0] model_freq;
    logic [31:0] model_rate;
    logic [31:0] model_freq_other;
    logic [31:0] reply [1:4];
    logic [31:0] reply_other [1:4];

    // a group of u with Ct, held before its last pilot
    held = 1'b0;
    while (!held) begin
      while (!(pilot_index == 31 && pilot_group_aircraft == u))
        @(negedge clk_core);
      held = model.group_open && model.group_aircraft == u && model.group_enabled;
      if (held)
        pilot_pause = 1'b1;
      else
        while (pilot_index == 31)
          @(negedge clk_core);
    end

    read_track(u, reply_other);
    freq_before = reply_other[2];
    configure_head(a, phase, freq, lane_rate);

    // FFT held until two starts are queued and the older one's windows are all stale
    widest = 0;
    for (int k = 0; k < 16; k++)
      if (host_active[k] && host_offset[k] > widest)
        widest = host_offset[k];
    fft_hold = 1'b1;
    while (!(model.start_count >= 2 &&
             16'(model.sample_count - model.start_sample[model.start_head]) >= 16'(2048 + widest + 16)))
      @(negedge clk_core);
    fft_hold = 1'b0;

    // the first stale batch with a in its place and a start queued behind it
    load_aircraft.delete();
    load_at.delete();
    for (int k = 0; k < 16; k++)
      load_seen[k] = model.load_cycle[k];
    load_watch = 1'b1;
    formed = model.batch_formed;
    stale  = 1'b0;
    index  = 0;
    for (int attempt = 0; attempt < 4 && !stale; attempt++) begin
      while (model.batch_formed == formed)
        @(negedge clk_core);
      formed = model.batch_formed;
      index  = model.batch_windows - 1 - after;
      stale  = index >= 1 && model.window_aircraft[index] == a && model.start_count != 0;
      for (int k = 0; k < model.batch_windows; k++)
        if (16'(model.sample_count - model.window_first[k]) < 16'd2050)
          stale = 1'b0;
    end
    check(stale, $sformatf("a stale batch with aircraft %0d %0d windows from its end", a, after));

    // the last pilot sent now arrives as an update inside the configure's operation
    pilot_pause = 1'b0;
    deferred    = model.deferred_commands;

    // skips run one a cycle from h+24, and the skip before a's window is a's load
    load = formed + 24 + index - 1;
    packet_tail(1'b1, a, 16'(offset_samples * 64), load - 6);
    host_offset[a] = offset_samples;
    host_phase[a]  = phase;
    host_freq[a]   = freq;
    while (core_cycle < load + 3)
      @(negedge clk_core);
    corr_before = model.f_corr[u];
    while (core_cycle < load + 12)
      @(negedge clk_core);
    load_watch       = 1'b0;
    delta            = model.f_corr[u] - corr_before;
    model_phase      = model.phase_ref[a];
    model_freq       = model.freq_ref[a];
    model_rate       = model.rate[a];
    model_freq_other = model.freq_ref[u];

    // arrival and due cycles by the operation and load rules
    operation_sixths(request_end_cycle + 1, group_end_cycle[u] + 23, packet_sixth, update_sixth);
    packet_due = command_due(a, packet_sixth, packet_waits);
    update_due = command_due(u, update_sixth, update_waits);
    $display("pending_command: batch formed in cycle %0d, configure of %0d arrives in cycle %0d, due %0d after %0d waits; update of %0d arrives in cycle %0d, due %0d after %0d waits; step %h",
             formed, a, packet_sixth, packet_due, packet_waits, u, update_sixth, update_due, update_waits, delta);
    for (int i = 0; i < load_at.size(); i++)
      if (load_aircraft[i] == a || load_aircraft[i] == u)
        $display("pending_command: load of aircraft %0d in cycle %0d", load_aircraft[i], load_at[i]);
    check(group_end_cycle[u] > formed, "the held group ended after the stale batch formed");
    check(delta != 32'h0, "the update's command moves freq_ref");
    if (u != a)
      check(packet_waits == 2 && update_waits == 0 && packet_due == update_sixth,
            "a command that waited twice falls due in the cycle in which a command that needs no wait arrives");
    else
      check(packet_waits == 2 && update_waits == 1 && update_sixth == packet_due - 1 && update_due == packet_due,
            "a command that must wait arrives in the cycle before a command that waited twice falls due, and falls due with it");
    check(model.deferred_commands - deferred == packet_waits + update_waits, "the model deferred the same commands");

    // lane state through the port once both are due
    read_track(a, reply);
    check(request_end_cycle >= packet_due && request_end_cycle >= update_due, "the track read after both commands");
    $display("pending_command: aircraft %0d phase_ref %h freq_ref %h rate %h (model %h %h %h, configured %h %h %h)",
             a, reply[4], reply[2], reply[3], model_phase, model_freq, model_rate, phase, freq, lane_rate);
    check(reply[4] == phase && reply[3] == lane_rate, $sformatf("the configure of aircraft %0d applied", a));
    check(model_phase == phase && model_rate == lane_rate, $sformatf("the model applied the configure of aircraft %0d", a));
    if (u != a) begin
      check(reply[2] == freq, $sformatf("freq_ref of aircraft %0d as configured", a));
      check(model_freq == freq, $sformatf("the model's freq_ref of aircraft %0d as configured", a));
      read_track(u, reply_other);
      $display("pending_command: aircraft %0d freq_ref %h, before %h, model %h", u, reply_other[2], freq_before,
               model_freq_other);
      check(reply_other[2] == freq_before + delta, $sformatf("the update of aircraft %0d applied", u));
      check(model_freq_other == freq_before + delta, $sformatf("the model applied the update of aircraft %0d", u));
    end else begin
      // Two commands of one aircraft due in one cycle have no stated order, so freq_ref is the
      // model's, and either order leaves the configured value or that value plus the step.
      $display("pending_command: aircraft %0d freq_ref before %h", a, freq_before);
      check(model_freq == freq || model_freq == freq + delta, "the model's freq_ref from the configure and the update");
      check(reply[2] == model_freq, $sformatf("freq_ref of aircraft %0d as the model's", a));
    end
  endtask

  task automatic run_pending_command();
    int aircraft [0:3];
    int offsets  [0:3];
    limit_cycles        = core_cycle + 250000;
    symbol_length       = 320;
    fft_ready_percent   = 100;
    est_ready_percent   = 100;
    reply_ready_percent = 100;
    host_gap_percent    = 0;
    send_resync();
    aircraft = '{1, 4, 6, 9};
    offsets  = '{10, 20, 30, 40};
    foreach (aircraft[k])
      send_configure(aircraft[k], 1'b1, offsets[k], random(RNG_DIRECTOR), 32'(random_range(RNG_DIRECTOR, -300000, 300000)),
                     32'h0, 15'(random(RNG_DIRECTOR)), COMMAND_GAINS);
    active_count = 4;
    start_samples();
    // the last window, with an update of the first aircraft
    command_round(9, 0, 1, 5, 32'h5a5a_0000, 32'h0012_3400, 32'h0000_0011);
    // the second last, with its own update inside the newer load
    command_round(4, 1, 4, 0, 32'ha5a5_0000, 32'hffed_cc00, 32'hffff_fff3);
    wait_cycles(3000);
  endtask

  // ==========================================================================
  // Stages
  // ==========================================================================

  task automatic seed_streams(int value);
    for (int i = 0; i < 6; i++)
      rng_state[i] = 64'h9e3779b97f4a7c15 * longint'(value * 8 + i + 1) + 64'h2545f4914f6cdd1d;
    for (int i = 0; i < 6; i++)
      for (int k = 0; k < 4; k++)
        void'(random(i));
  endtask

  task automatic run_stage(string name);
    case (name)
      "workload":        run_workload();
      "collision":       run_collision();
      "reset_core":      run_resets(1'b1, 1'b0);
      "reset_sample":    run_resets(1'b0, 1'b1);
      "reset_both":      run_resets(1'b1, 1'b1);
      "reconfig":        run_reconfig();
      "saturation":      run_saturation();
      "backpressure":    run_backpressure();
      "est_stall":       run_est_stall();
      "packets":         run_packets();
      "pilots":          run_pilots();
      "random":          run_random();
      "after_skip":      run_after_skip();
      "epoch_wrap":      run_epoch_wrap();
      "half_turn":       run_half_turn();
      "pending_command": run_pending_command();
      default: begin
        $display("unknown test %s", name);
        checks_failed++;
      end
    endcase
  endtask

  // A second stage in the same run starts from quiet ports, both resets and its own seed. The
  // stage sends its own resync.
  task automatic restart(int next_seed);
    samples_on          = 1'b0;
    collision_plan      = 1'b0;
    saturation_check    = 1'b0;
    fft_hold            = 1'b0;
    est_hold            = 1'b0;
    reply_hold          = 1'b0;
    pilot_pause         = 1'b0;
    pilots_on           = 1'b1;
    fft_ready_percent   = 100;
    est_ready_percent   = 90;
    reply_ready_percent = 100;
    host_gap_percent    = 10;
    wait (host_queue.size() == 0);
    wait_cycles(200);

    seed_streams(next_seed);
    symbol_length     = 548;
    sample_jitter     = 0;
    sample_mode       = SAMPLES_RANDOM;
    pilot_mode        = PILOTS_CHANNEL;
    pilot_spacing_max = 6;
    pilot_count       = 32;
    pilot_wrong_at    = -1;
    pilot_lose_last   = 1'b0;
    pilot_extra_group = 1'b0;
    pilot_drop_group  = 1'b0;
    host_defaults();
    active_count      = 1;
    resync_by_tail    = 1'b1;
    reset_pulse(1'b1, 1'b1, 0);
    resync_by_tail    = 1'b0;
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Start
  // ==========================================================================

  initial begin : director
    longint difference;
    longint divisor;
    string  then_test;
    int     then_seed;
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.695;
    seed_streams(seed);

    core_period_ps   = longint'(period_ns * 1000.0);
    sample_period_ps = 32550;
    core_high_ps     = (core_period_ps + 1) / 2;
    sample_high_ps   = sample_period_ps / 2;
    core_offset_ps   = 3000 + longint'(random_range(RNG_DIRECTOR, 0, 5000));
    sample_offset_ps = 3000 + longint'(random_range(RNG_DIRECTOR, 0, 30000));
    // the two clocks never share an edge
    divisor    = gcd(core_period_ps, sample_period_ps);
    difference = sample_offset_ps - core_offset_ps;
    if (divisor > 1 && ((difference % divisor) + divisor) % divisor == 0)
      sample_offset_ps++;
    limit_cycles = 100000;

    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_in      = 8'h00;
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    $display("run %s seed %0d, %0d lanes, clk_core %0d ps, clk_sample %0d ps", test, seed, LANES, core_period_ps, sample_period_ps);

    // compare once reset has acted on every flip-flop
    #(300.0);
    compare_on = 1'b1;
    #(200.0 + random_range(RNG_DIRECTOR, 0, 100));
    rst_sample_n = 1'b1;
    rst_core_n   = 1'b1;
    wait_cycles(20);

    run_stage(test);

    // sign-off takes twelve runs at most, so a directed stage can follow another in one run
    if ($value$plusargs("then=%s", then_test)) begin
      if (!$value$plusargs("then_seed=%d", then_seed))
        then_seed = seed;
      $display("stage %s seed %0d from core cycle %0d", then_test, then_seed, core_cycle);
      restart(then_seed);
      run_stage(then_test);
    end
    finish_run();
  end

endmodule
