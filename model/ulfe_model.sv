// ============================================================================
// ulfe_model.sv  Cycle-exact port reference model of ulfe
// ============================================================================

module ulfe_model #(
  parameter int LANES = 1
) (
  input  logic        clk_core,
  input  logic        clk_sample,
  input  logic        rst_core_n,
  input  logic        rst_sample_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic [63:0] dfe_data,
  input  logic        dfe_valid,
  input  logic        dfe_start,
  output logic [63:0] fft_data,
  output logic [3:0]  fft_aircraft,
  output logic        fft_last,
  output logic        fft_valid,
  input  logic        fft_ready,
  input  logic [63:0] pilot_data,
  input  logic [3:0]  pilot_aircraft,
  input  logic        pilot_last,
  input  logic        pilot_valid,
  output logic [63:0] est_data,
  output logic [3:0]  est_aircraft,
  output logic        est_last,
  output logic        est_valid,
  input  logic        est_ready,
  input  logic [31:0] pkt_in_data,
  input  logic        pkt_in_last,
  input  logic        pkt_in_valid,
  output logic        pkt_in_ready,
  output logic [31:0] pkt_out_data,
  output logic        pkt_out_last,
  output logic        pkt_out_valid,
  input  logic        pkt_out_ready
);

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int FFT_DEPTH    = (LANES == 1) ? 6 : 10;
  localparam int PIPE_STAGES  = (LANES == 1) ? 6 : 5;
  localparam int EST_DEPTH    = 4;
  localparam int START_DEPTH  = 4;
  localparam int WINDOW_DEPTH = 16;
  localparam int JOB_SLOTS    = 64;
  localparam int MAX_ACTIVE   = (LANES == 1) ? 6 : 12;

  localparam logic [6:0] EV_WINDOW_CUT     = 7'h01;
  localparam logic [6:0] EV_WINDOW_SKIPPED = 7'h02;
  localparam logic [6:0] EV_SAMPLE_GAP     = 7'h04;
  localparam logic [6:0] EV_READOUT_CUT    = 7'h08;
  localparam logic [6:0] EV_PILOT_ERROR    = 7'h10;
  localparam logic [6:0] EV_START_OVERFLOW = 7'h20;
  localparam logic [6:0] EV_QUEUE_OVERFLOW = 7'h40;

  localparam logic [31:0] ERR_RESYNC       = 32'd1;
  localparam logic [31:0] ERR_UNKNOWN_TYPE = 32'd2;
  localparam logic [31:0] ERR_BAD_LENGTH   = 32'd3;
  localparam logic [31:0] ERR_TOO_MANY     = 32'd4;

  localparam int OP_UPDATE    = 0;
  localparam int OP_POSITION  = 1;
  localparam int OP_CONFIGURE = 2;

  assign scan_out = 8'h00;

  initial
    if (LANES != 1 && LANES != 2)
      $fatal(1, "ulfe_model: LANES is %0d, only 1 and 2 are defined", LANES);

  // ==========================================================================
  // Tables
  // ==========================================================================

  int cos_table  [0:1023];
  int sin_table  [0:1023];
  int atan_table [0:11];

  function automatic int round_half_away(real value);
    if (value >= 0.0)
      return $rtoi(value + 0.5);
    return -$rtoi(-value + 0.5);
  endfunction

  initial begin
    real turn;
    for (int i = 0; i < 1024; i++) begin
      turn = 2.0 * 3.14159265358979323846 * i / 1024.0;
      cos_table[i] = round_half_away(32767.0 * $cos(turn));
      sin_table[i] = round_half_away(32767.0 * $sin(turn));
    end
    for (int i = 0; i < 12; i++)
      atan_table[i] = round_half_away(65536.0 * $atan(1.0 / (2.0 ** i)) / (2.0 * 3.14159265358979323846));
  end

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767)
      return 16'h7fff;
    if (value < -32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  // phase of sample m from its window load
  function automatic logic [31:0] phase_at(logic [31:0] p, logic [31:0] f, logic [31:0] r, int m);
    longint unsigned steps;
    longint unsigned triangle;
    steps    = longint'(m);
    triangle = (m > 1) ? steps * (steps - 1) / 2 : 0;
    return p + 32'(steps) * f + r * 32'(triangle);
  endfunction

  function automatic logic [31:0] rotate_antenna(logic [31:0] sample, logic [31:0] phase);
    int     index;
    longint i_in, q_in, c, s, a, b;
    index = int'(phase[31:22]);
    c     = longint'(cos_table[index]);
    s     = longint'(sin_table[index]);
    i_in  = longint'($signed(sample[15:0]));
    q_in  = longint'($signed(sample[31:16]));
    a     = i_in * c + q_in * s;
    b     = q_in * c - i_in * s;
    return {sat16((b + 16384) >>> 15), sat16((a + 16384) >>> 15)};
  endfunction

  // least-squares estimate of one antenna
  function automatic logic [31:0] descramble_antenna(logic [31:0] bin, logic s0, logic s1);
    longint i_in, q_in, m0, m1;
    i_in = longint'($signed(bin[15:0]));
    q_in = longint'($signed(bin[31:16]));
    m0   = s0 ? -1 : 1;
    m1   = s1 ? -1 : 1;
    return {sat16((q_in * m0 - i_in * m1) >>> 1), sat16((i_in * m0 + q_in * m1) >>> 1)};
  endfunction

  // smallest shift that brings both parts into 16 bits
  function automatic int angle_shift(logic [39:0] re, logic [39:0] im);
    longint x_wide, y_wide;
    int     k;
    k = 0;
    x_wide = longint'($signed(re));
    y_wide = longint'($signed(im));
    while (k < 24 && ((x_wide >>> k) > 32767 || (x_wide >>> k) < -32768 ||
                      (y_wide >>> k) > 32767 || (y_wide >>> k) < -32768))
      k++;
    return k;
  endfunction

  // negative real part and a shifted imaginary part of exactly zero
  function automatic logic half_turn(logic [39:0] re, logic [39:0] im);
    int k;
    k = angle_shift(re, im);
    return re[39] && (longint'($signed(im)) >>> k) == 0;
  endfunction

  function automatic logic [15:0] angle_of(logic [39:0] re, logic [39:0] im);
    longint          x_wide, y_wide;
    logic signed [17:0] x, y, x_next, y_next;
    logic [15:0]     z;
    int              k;
    k = angle_shift(re, im);
    x_wide = longint'($signed(re)) >>> k;
    y_wide = longint'($signed(im)) >>> k;
    if (x_wide < 0) begin
      x = 18'(-x_wide);
      y = 18'(-y_wide);
      z = 16'h8000;
    end else begin
      x = 18'(x_wide);
      y = 18'(y_wide);
      z = 16'h0000;
    end
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
        z      = z + 16'(atan_table[i]);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
        z      = z - 16'(atan_table[i]);
      end
      x = x_next;
      y = y_next;
    end
    return z;
  endfunction

  // offset target x in samples with 6 fraction bits
  function automatic logic signed [31:0] offset_target(logic [15:0] prediction, logic [31:0] correction);
    return $signed({16'h0, prediction} + correction);
  endfunction

  function automatic logic [9:0] offset_round(logic signed [31:0] target);
    longint sum;
    sum = (longint'(target) + 64'sd32) >>> 6;
    if (sum < 0)
      return 10'd0;
    if (sum > 1023)
      return 10'd1023;
    return 10'(sum);
  endfunction

  // hysteresis of 0.75 sample
  function automatic logic [9:0] offset_step(logic [9:0] current, logic signed [31:0] target);
    longint distance;
    distance = longint'(target) - longint'(current) * 64;
    if (distance < 48 && distance > -48)
      return current;
    return offset_round(target);
  endfunction

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic [1:0] core_reset_sync;
  logic [1:0] sample_reset_sync;
  logic       core_run;
  logic       sample_run;

  always @(posedge clk_core or negedge rst_core_n)
    if (!rst_core_n)
      core_reset_sync <= 2'b00;
    else
      core_reset_sync <= {core_reset_sync[0], 1'b1};

  always @(posedge clk_sample or negedge rst_sample_n)
    if (!rst_sample_n)
      sample_reset_sync <= 2'b00;
    else
      sample_reset_sync <= {sample_reset_sync[0], 1'b1};

  assign core_run   = core_reset_sync[1];
  assign sample_run = sample_reset_sync[1];

  // ==========================================================================
  // Ingress, sample side
  // ==========================================================================

  logic [1:0]  core_seen_sync;
  logic        capture_valid;
  logic        capture_start;
  logic [63:0] capture_data;
  logic [3:0]  write_bin;
  logic [3:0]  write_gray;
  logic [64:0] ingress_mem [0:7];

  // core state reaches the sample side as data only
  always @(posedge clk_sample)
    core_seen_sync <= {core_seen_sync[0], core_run};

  always @(posedge clk_sample or negedge sample_run)
    if (!sample_run) begin
      capture_valid <= 1'b0;
      capture_start <= 1'b0;
      capture_data  <= 64'h0;
      write_bin     <= 4'h0;
      write_gray    <= 4'h0;
    end else begin
      capture_valid <= dfe_valid & core_seen_sync[1];
      capture_start <= dfe_start;
      capture_data  <= dfe_data;
      if (!core_seen_sync[1]) begin
        write_bin  <= 4'h0;
        write_gray <= 4'h0;
      end else if (capture_valid) begin
        ingress_mem[write_bin[2:0]] <= {capture_start, capture_data};
        write_bin  <= write_bin + 4'h1;
        write_gray <= to_gray(write_bin + 4'h1);
      end
    end

  // ==========================================================================
  // Core state
  // ==========================================================================

  longint cycle;
  initial cycle = 0;
  always @(posedge clk_core)
    cycle <= cycle + 1;

  // ingress, core side
  logic [3:0]  write_sync1;
  logic [3:0]  write_sync2;
  logic        gap_sync1;
  logic        gap_sync2;
  logic        gap_seen;
  logic [3:0]  read_bin;
  logic [15:0] sample_count;
  logic [7:0]  symbol_number;
  logic [63:0] sample_buffer [0:2047];

  // start queue
  logic [15:0] start_sample [0:START_DEPTH-1];
  logic [7:0]  start_symbol [0:START_DEPTH-1];
  int          start_head;
  int          start_count;

  // batch and windows
  logic        batch_active;
  longint      batch_formed;
  longint      batch_end;
  longint      batch_first_request;
  logic        batch_started;
  logic [15:0] batch_start_sample;
  logic [7:0]  batch_symbol;
  int          batch_max_offset;
  int          batch_windows;
  int          window_aircraft [0:15];
  logic [9:0]  window_offset   [0:15];
  logic [15:0] window_first    [0:15];
  logic [1:0]  window_epoch    [0:15];
  int          window_configures [0:15];
  logic [31:0] window_phase    [0:15];
  logic [31:0] window_freq     [0:15];
  logic [31:0] window_rate     [0:15];
  int          current_window;
  int          current_sample;
  logic        current_cut_pending;
  logic        batch_drop_rest;

  // request register
  logic        request_valid;
  logic        request_skip;
  logic        request_cut;
  logic        request_last;
  int          request_window;
  int          request_sample;
  int          fft_credit;

  // derotation pipeline and output FIFO
  logic        pipe_valid    [0:PIPE_STAGES-1];
  logic [63:0] pipe_data     [0:PIPE_STAGES-1];
  logic [3:0]  pipe_aircraft [0:PIPE_STAGES-1];
  logic        pipe_last     [0:PIPE_STAGES-1];
  logic [63:0] fft_fifo_data     [0:FFT_DEPTH-1];
  logic [3:0]  fft_fifo_aircraft [0:FFT_DEPTH-1];
  logic        fft_fifo_last     [0:FFT_DEPTH-1];
  int          fft_head;
  int          fft_count;

  // window queue
  logic [3:0]  queue_aircraft [0:WINDOW_DEPTH-1];
  logic [7:0]  queue_symbol   [0:WINDOW_DEPTH-1];
  logic [9:0]  queue_offset   [0:WINDOW_DEPTH-1];
  logic [1:0]  queue_epoch    [0:WINDOW_DEPTH-1];
  int          queue_configures [0:WINDOW_DEPTH-1];
  logic        queue_cut      [0:WINDOW_DEPTH-1];
  int          queue_head;
  int          queue_count;

  // lane state
  logic [31:0] phase_ref  [0:15];
  logic [31:0] freq_ref   [0:15];
  logic [31:0] rate       [0:15];
  logic [15:0] ref_sample [0:15];
  logic        ref_valid  [0:15];
  longint      load_cycle [0:15];
  logic        load_skip  [0:15];

  logic        load_write_valid    [0:7];
  longint      load_write_cycle    [0:7];
  int          load_write_aircraft [0:7];
  logic [31:0] load_write_phase    [0:7];
  logic [31:0] load_write_freq     [0:7];
  logic [15:0] load_write_sample   [0:7];

  logic        command_valid    [0:7];
  longint      command_cycle    [0:7];
  int          command_kind     [0:7];
  int          command_aircraft [0:7];
  logic [31:0] command_phase    [0:7];
  logic [31:0] command_freq     [0:7];
  logic [31:0] command_rate     [0:7];

  // track state and configuration
  logic        active       [0:15];
  logic [9:0]  offset       [0:15];
  logic [15:0] offset_pred  [0:15];
  logic [31:0] f_integ      [0:15];
  logic [31:0] f_corr       [0:15];
  logic [31:0] t_integ      [0:15];
  logic [31:0] t_corr       [0:15];
  logic [3:0]  kp_f         [0:15];
  logic [3:0]  ki_f         [0:15];
  logic [3:0]  kp_t         [0:15];
  logic [3:0]  ki_t         [0:15];
  logic [14:0] pilot_seed   [0:15];
  logic [1:0]  epoch        [0:15];
  int          configures   [0:15];

  // track operations
  logic        op_valid    [0:15];
  longint      op_sixth    [0:15];
  int          op_kind     [0:15];
  int          op_aircraft [0:15];
  logic [31:0] op_word     [0:15][0:4];
  logic        op_enabled  [0:15];
  logic [15:0] op_angle_t  [0:15];
  logic [15:0] op_angle_f  [0:15];
  longint      op_finished [0:15];
  longint      track_last_sixth;

  logic        update_valid    [0:15];
  longint      update_arrival  [0:15];
  longint      update_finished [0:15];
  int          update_aircraft [0:15];
  logic        update_enabled  [0:15];
  logic [15:0] update_angle_t  [0:15];
  logic [15:0] update_angle_f  [0:15];

  // pilots and estimates
  logic        group_open;
  int          group_count;
  logic        group_entry;
  int          group_aircraft;
  logic [7:0]  group_symbol;
  logic [9:0]  group_offset;
  logic [1:0]  group_epoch;
  int          group_configures;
  logic        group_stale_first;
  logic        group_cut;
  logic        group_wrong_aircraft;
  logic        group_enabled;
  logic        group_moved;
  logic [14:0] group_lfsr;
  logic [63:0] group_h [0:31];
  logic [63:0] group_g [0:31];
  logic        prev_valid  [0:15];
  logic [7:0]  prev_symbol [0:15];
  logic [9:0]  prev_offset [0:15];
  logic [1:0]  prev_epoch  [0:15];
  logic        store_write_valid;
  logic        store_write_store;
  logic [8:0]  store_write_addr;
  logic [63:0] store_write_data;
  logic        store_read_valid;
  logic        store_read_store;
  logic        store_next_write_valid;
  logic        store_next_write_store;
  logic [8:0]  store_next_write_addr;
  logic [63:0] store_next_write_data;
  logic        store_next_read_valid;
  logic        store_next_read_store;
  logic [63:0] est_store [0:1][0:511];

  // readout
  // 32 queued jobs beside a running one whose cut word still waits for a credit
  int          job_aircraft [0:JOB_SLOTS-1];
  logic        job_store    [0:JOB_SLOTS-1];
  longint      job_eligible [0:JOB_SLOTS-1];
  int          job_head;
  int          job_count;
  int          job_words;
  logic        job_cut_pending;
  logic        readout_valid;
  logic        readout_cut;
  logic        readout_last;
  int          readout_aircraft;
  logic        readout_store;
  int          readout_word;
  logic        est_stage_valid;
  logic [63:0] est_stage_data;
  logic [3:0]  est_stage_aircraft;
  logic        est_stage_last;
  logic [63:0] est_fifo_data     [0:EST_DEPTH-1];
  logic [3:0]  est_fifo_aircraft [0:EST_DEPTH-1];
  logic        est_fifo_last     [0:EST_DEPTH-1];
  int          est_head;
  int          est_count;
  int          est_credit;

  // packets
  logic        parser_resync;
  logic        parser_open;
  logic [7:0]  parser_type;
  logic [3:0]  parser_aircraft;
  logic [7:0]  parser_length;
  int          parser_words;
  logic [31:0] parser_payload [0:4];
  logic        waiting;
  logic        action_valid;
  longint      action_cycle;
  int          action_kind;
  logic [3:0]  action_aircraft;
  logic [31:0] action_error;
  logic [31:0] action_payload [0:4];
  logic        reply_pending;
  longint      reply_ready;
  logic [31:0] reply_words [0:4];
  int          reply_length;
  logic        out_valid;
  logic        out_request;
  logic [31:0] out_words [0:4];
  int          out_length;
  int          out_index;
  logic        out_last_taken;
  logic [6:0]  event_pending;

  // observation for the testbench
  int          latency_max;
  int          latency_count;
  int          event_count [0:6];
  int          good_groups;
  int          enabled_groups;
  int          moved_groups;
  int          cut_groups;
  int          readout_cut_words;
  int          deferred_commands;
  int          store_waits;
  int          dropped_jobs;
  int          stale_groups;
  int          config_in_group;
  int          skipped_entries;
  int          late_pilots;
  int          gap_unstarted;
  int          gap_windows;
  int          loads_after_skip;
  int          offset_moved;
  int          offset_held;
  int          offset_high;
  int          stale_in_flight;
  int          config_at_last;
  int          skip_deferrals;
  int          wrapped_groups;
  int          half_turn_ct;
  int          half_turn_cf;
  int          op_ties;
  int          job_peak;
  logic        observe_arrival;
  logic [15:0] observe_arrival_number;
  logic        observe_read;
  logic [15:0] observe_read_sample;
  logic        observe_read_first;
  logic        observe_read_last;

  // ==========================================================================
  // Reset of the core domain
  // ==========================================================================

  task automatic core_reset();
    write_sync1         = 4'h0;
    write_sync2         = 4'h0;
    gap_sync1           = 1'b0;
    gap_sync2           = 1'b0;
    gap_seen            = 1'b0;
    read_bin            = 4'h0;
    sample_count        = 16'h0;
    symbol_number       = 8'h0;
    start_head          = 0;
    start_count         = 0;
    batch_active        = 1'b0;
    batch_end           = -1;
    batch_started       = 1'b0;
    batch_windows       = 0;
    current_window      = 0;
    current_sample      = 0;
    current_cut_pending = 1'b0;
    batch_drop_rest     = 1'b0;
    request_valid       = 1'b0;
    request_skip        = 1'b0;
    request_cut         = 1'b0;
    request_last        = 1'b0;
    fft_credit          = FFT_DEPTH;
    for (int i = 0; i < PIPE_STAGES; i++)
      pipe_valid[i] = 1'b0;
    fft_head            = 0;
    fft_count           = 0;
    queue_head          = 0;
    queue_count         = 0;
    for (int a = 0; a < 16; a++) begin
      phase_ref[a]   = 32'h0;
      freq_ref[a]    = 32'h0;
      rate[a]        = 32'h0;
      ref_sample[a]  = 16'h0;
      ref_valid[a]   = 1'b0;
      load_cycle[a]  = -100;
      load_skip[a]   = 1'b0;
      active[a]      = 1'b0;
      offset[a]      = 10'h0;
      offset_pred[a] = 16'h0;
      f_integ[a]     = 32'h0;
      f_corr[a]      = 32'h0;
      t_integ[a]     = 32'h0;
      t_corr[a]      = 32'h0;
      kp_f[a]        = 4'h0;
      ki_f[a]        = 4'h0;
      kp_t[a]        = 4'h0;
      ki_t[a]        = 4'h0;
      pilot_seed[a]  = 15'h0;
      prev_valid[a]  = 1'b0;
      prev_symbol[a] = 8'h0;
      prev_offset[a] = 10'h0;
      prev_epoch[a]  = 2'h0;
      epoch[a]       = 2'h0;
    end
    for (int i = 0; i < 8; i++) begin
      load_write_valid[i] = 1'b0;
      command_valid[i]    = 1'b0;
    end
    for (int i = 0; i < 16; i++) begin
      op_valid[i]     = 1'b0;
      update_valid[i] = 1'b0;
    end
    track_last_sixth    = -100;
    group_open          = 1'b0;
    group_count         = 0;
    store_write_valid      = 1'b0;
    store_read_valid       = 1'b0;
    store_next_write_valid = 1'b0;
    store_next_read_valid  = 1'b0;
    job_head            = 0;
    job_count           = 0;
    job_words           = 0;
    job_cut_pending     = 1'b0;
    readout_valid       = 1'b0;
    est_stage_valid     = 1'b0;
    est_head            = 0;
    est_count           = 0;
    est_credit          = EST_DEPTH;
    parser_resync       = 1'b1;
    parser_open         = 1'b0;
    parser_words        = 0;
    waiting             = 1'b0;
    action_valid        = 1'b0;
    reply_pending       = 1'b0;
    out_valid           = 1'b0;
    out_request         = 1'b0;
    out_index           = 0;
    out_length          = 0;
    out_last_taken      = 1'b0;
    event_pending       = 7'h0;
    observe_arrival     = 1'b0;
    observe_read        = 1'b0;
    fft_valid     <= 1'b0;
    fft_data      <= 64'h0;
    fft_aircraft  <= 4'h0;
    fft_last      <= 1'b0;
    est_valid     <= 1'b0;
    est_data      <= 64'h0;
    est_aircraft  <= 4'h0;
    est_last      <= 1'b0;
    pkt_in_ready  <= 1'b0;
    pkt_out_valid <= 1'b0;
    pkt_out_data  <= 32'h0;
    pkt_out_last  <= 1'b0;
  endtask

  initial begin
    latency_max       = 0;
    latency_count     = 0;
    good_groups       = 0;
    enabled_groups    = 0;
    moved_groups      = 0;
    cut_groups        = 0;
    readout_cut_words = 0;
    deferred_commands = 0;
    store_waits       = 0;
    dropped_jobs      = 0;
    stale_groups      = 0;
    config_in_group   = 0;
    skipped_entries   = 0;
    late_pilots       = 0;
    gap_unstarted     = 0;
    gap_windows       = 0;
    loads_after_skip  = 0;
    offset_moved      = 0;
    offset_held       = 0;
    offset_high       = 0;
    stale_in_flight   = 0;
    config_at_last    = 0;
    skip_deferrals    = 0;
    wrapped_groups    = 0;
    half_turn_ct      = 0;
    half_turn_cf      = 0;
    for (int a = 0; a < 16; a++)
      configures[a] = 0;
    op_ties           = 0;
    job_peak           = 0;
    observe_arrival    = 1'b0;
    observe_read       = 1'b0;
    observe_read_first = 1'b0;
    observe_read_last  = 1'b0;
    for (int i = 0; i < 7; i++)
      event_count[i] = 0;
  end

  // ==========================================================================
  // Lane loads and commands
  // ==========================================================================

  task automatic compute_load(int a, logic [15:0] first, output logic [31:0] p, output logic [31:0] f);
    logic [15:0]     distance;
    longint unsigned n;
    longint unsigned triangle;
    if (ref_valid[a]) begin
      distance = first - ref_sample[a];
      n        = longint'(distance);
      triangle = (n > 1) ? n * (n - 1) / 2 : 0;
      p = phase_ref[a] + 32'(n) * freq_ref[a] + rate[a] * 32'(triangle);
      f = freq_ref[a] + 32'(n) * rate[a];
    end else begin
      p = phase_ref[a];
      f = freq_ref[a];
    end
  endtask

  task automatic schedule_load(int window, longint c, logic after_skip);
    int          a;
    logic [31:0] p;
    logic [31:0] f;
    a = window_aircraft[window];
    compute_load(a, window_first[window], p, f);
    window_phase[window] = p;
    window_freq[window]  = f;
    window_rate[window]  = rate[a];
    window_epoch[window] = epoch[a];
    window_configures[window] = configures[a];
    load_cycle[a]        = c;
    load_skip[a]         = after_skip;
    for (int i = 0; i < 8; i++)
      if (!load_write_valid[i]) begin
        load_write_valid[i]    = 1'b1;
        load_write_cycle[i]    = c + 3;
        load_write_aircraft[i] = a;
        load_write_phase[i]    = p;
        load_write_freq[i]     = f;
        load_write_sample[i]   = window_first[window];
        break;
      end
  endtask

  task automatic issue_command(longint c, int kind, int a, logic [31:0] phase, logic [31:0] freq, logic [31:0] lane_rate);
    for (int i = 0; i < 8; i++)
      if (!command_valid[i]) begin
        command_valid[i]    = 1'b1;
        command_cycle[i]    = c;
        command_kind[i]     = kind;
        command_aircraft[i] = a;
        command_phase[i]    = phase;
        command_freq[i]     = freq;
        command_rate[i]     = lane_rate;
        break;
      end
  endtask

  task automatic apply_lane_writes(longint c);
    int a;
    for (int i = 0; i < 8; i++)
      if (load_write_valid[i] && load_write_cycle[i] == c) begin
        a = load_write_aircraft[i];
        phase_ref[a]  = load_write_phase[i];
        freq_ref[a]   = load_write_freq[i];
        ref_sample[a] = load_write_sample[i];
        ref_valid[a]  = 1'b1;
        load_write_valid[i] = 1'b0;
      end

    // a command that meets a load of its aircraft waits until X+4
    for (int i = 0; i < 8; i++)
      if (command_valid[i] && command_cycle[i] == c) begin
        a = command_aircraft[i];
        if (c >= load_cycle[a] && c <= load_cycle[a] + 3) begin
          command_cycle[i] = load_cycle[a] + 4;
          deferred_commands++;
          if (load_skip[a])
            skip_deferrals++;
        end
      end

    for (int i = 0; i < 8; i++)
      if (command_valid[i] && command_cycle[i] == c) begin
        a = command_aircraft[i];
        case (command_kind[i])
          OP_UPDATE: freq_ref[a] = freq_ref[a] + command_freq[i];
          OP_POSITION: begin
            freq_ref[a] = command_freq[i];
            rate[a]     = command_rate[i];
          end
          default: begin
            phase_ref[a] = command_phase[i];
            freq_ref[a]  = command_freq[i];
            rate[a]      = command_rate[i];
            ref_valid[a] = 1'b0;
          end
        endcase
        command_valid[i] = 1'b0;
      end
  endtask

  // ==========================================================================
  // Track operations
  // ==========================================================================

  task automatic enqueue_op(longint c, int kind, int a);
    longint start;
    start = (track_last_sixth + 1 > c) ? track_last_sixth + 1 : c;
    track_last_sixth = start + 5;
    for (int i = 0; i < 16; i++)
      if (!op_valid[i]) begin
        op_valid[i]    = 1'b1;
        op_sixth[i]    = start + 5;
        op_kind[i]     = kind;
        op_aircraft[i] = a;
        op_enabled[i]  = 1'b0;
        break;
      end
  endtask

  task automatic count_offset(int a, logic signed [31:0] target, logic [9:0] value);
    if (value != offset[a])
      offset_moved++;
    else if (offset_round(target) != offset[a])
      offset_held++;
  endtask

  function automatic int last_op_slot();
    longint best;
    int     slot;
    best = -1;
    slot = -1;
    for (int i = 0; i < 16; i++)
      if (op_valid[i] && op_sixth[i] > best) begin
        best = op_sixth[i];
        slot = i;
      end
    return slot;
  endfunction

  // derotation pipeline: a word requested in cycle c enters the FIFO at the end of c+PIPE_STAGES
  logic        pipe_out_valid;
  logic [63:0] pipe_out_data;
  logic [3:0]  pipe_out_aircraft;
  logic        pipe_out_last;

  task automatic request_pipe(logic new_valid, logic [63:0] new_data, logic [3:0] new_aircraft, logic new_last);
    pipe_out_valid    = pipe_valid[PIPE_STAGES-1];
    pipe_out_data     = pipe_data[PIPE_STAGES-1];
    pipe_out_aircraft = pipe_aircraft[PIPE_STAGES-1];
    pipe_out_last     = pipe_last[PIPE_STAGES-1];
    for (int k = PIPE_STAGES - 1; k > 0; k--) begin
      pipe_valid[k]    = pipe_valid[k-1];
      pipe_data[k]     = pipe_data[k-1];
      pipe_aircraft[k] = pipe_aircraft[k-1];
      pipe_last[k]     = pipe_last[k-1];
    end
    pipe_valid[0]    = new_valid;
    pipe_data[0]     = new_data;
    pipe_aircraft[0] = new_aircraft;
    pipe_last[0]     = new_last;
  endtask

  // ==========================================================================
  // Core cycle
  // ==========================================================================

  task automatic core_step();
    longint      c;
    logic [6:0]  raised;
    logic        fft_take;
    logic        est_take;
    logic        out_take;
    logic        in_take;
    logic        update_now;
    logic        request_made;
    logic        slot;

    // staged writes, applied at the end of the cycle
    logic        arrival;
    logic [64:0] arrival_word;
    logic        start_pop;
    logic        gap_rise;
    logic        queue_push;
    int          queue_pops;
    logic [3:0]  push_aircraft;
    logic [7:0]  push_symbol;
    logic [9:0]  push_offset;
    logic [1:0]  push_epoch;
    int          push_configures;
    logic        push_cut;
    logic        offset_write;
    int          offset_aircraft;
    logic [9:0]  offset_value;
    logic        config_write;
    int          config_aircraft;
    logic        config_active;
    logic [14:0] config_seed;
    logic        prev_clear;
    int          prev_clear_aircraft;
    logic        next_store_write_valid;
    logic        next_store_write_store;
    logic [8:0]  next_store_write_addr;
    logic [63:0] next_store_write_data;
    logic        next_store_read_valid;
    logic        next_store_read_store;

    c        = cycle;
    raised   = 7'h0;
    observe_arrival = 1'b0;
    observe_read    = 1'b0;
    fft_take = fft_valid && fft_ready;
    est_take = est_valid && est_ready;
    out_take = pkt_out_valid && pkt_out_ready;
    in_take  = pkt_in_ready && pkt_in_valid;
    update_now = 1'b0;

    arrival      = 1'b0;
    arrival_word = '0;
    start_pop    = 1'b0;
    gap_rise     = 1'b0;
    queue_push   = 1'b0;
    queue_pops   = 0;
    offset_write = 1'b0;
    config_write = 1'b0;
    prev_clear   = 1'b0;
    push_aircraft = 4'h0;
    push_symbol  = 8'h0;
    push_offset  = 10'h0;
    push_epoch   = 2'h0;
    push_configures = 0;
    push_cut     = 1'b0;
    offset_aircraft = 0;
    offset_value = 10'h0;
    config_aircraft = 0;
    config_active = 1'b0;
    config_seed  = 15'h0;
    prev_clear_aircraft = 0;
    next_store_write_valid = 1'b0;
    next_store_write_store = 1'b0;
    next_store_write_addr  = 9'h0;
    next_store_write_data  = 64'h0;
    next_store_read_valid  = 1'b0;
    next_store_read_store  = 1'b0;

    // ------------------------------------------------------------------------
    // Track updates arriving in this cycle come first
    // ------------------------------------------------------------------------
    for (int i = 0; i < 16; i++)
      if (update_valid[i] && update_arrival[i] == c) begin
        int slot;
        enqueue_op(c, OP_UPDATE, update_aircraft[i]);
        slot = last_op_slot();
        op_enabled[slot]  = update_enabled[i];
        op_angle_t[slot]  = update_angle_t[i];
        op_angle_f[slot]  = update_angle_f[i];
        op_finished[slot] = update_finished[i];
        update_valid[i]   = 1'b0;
        update_now        = 1'b1;
      end

    // ------------------------------------------------------------------------
    // Request action in the cycle after its last word
    // ------------------------------------------------------------------------
    if (action_valid && action_cycle == c) begin
      int a;
      int count;
      if (update_now && (action_kind == 1 || action_kind == 2))
        op_ties++;
      a = int'(action_aircraft);
      action_valid = 1'b0;
      case (action_kind)
        0: begin
          reply_words[0] = {8'hFF, 4'h0, action_aircraft, 16'h0001};
          reply_words[1] = action_error;
          reply_length   = 2;
          reply_pending  = 1'b1;
          reply_ready    = c + 1;
        end
        1: begin
          count = 0;
          for (int i = 0; i < 16; i++)
            if (i == a)
              count += action_payload[0][0];
            else
              count += active[i];
          if (count > MAX_ACTIVE) begin
            reply_words[0] = {8'hFF, 4'h0, action_aircraft, 16'h0001};
            reply_words[1] = ERR_TOO_MANY;
            reply_length   = 2;
            reply_pending  = 1'b1;
            reply_ready    = c + 1;
          end else begin
            int slot;
            enqueue_op(c, OP_CONFIGURE, a);
            slot = last_op_slot();
            for (int i = 0; i < 5; i++)
              op_word[slot][i] = action_payload[i];
          end
        end
        2: begin
          int slot;
          enqueue_op(c, OP_POSITION, a);
          slot = last_op_slot();
          for (int i = 0; i < 3; i++)
            op_word[slot][i] = action_payload[i];
        end
        3: begin
          reply_words[0] = {8'h83, 4'h0, action_aircraft, 16'h0004};
          reply_words[1] = {22'h0, offset[a]};
          reply_words[2] = freq_ref[a];
          reply_words[3] = rate[a];
          reply_words[4] = phase_ref[a];
          reply_length   = 5;
          reply_pending  = 1'b1;
          reply_ready    = c + 1;
        end
        default: begin
          logic [15:0] flags;
          for (int i = 0; i < 16; i++)
            flags[i] = active[i];
          reply_words[0] = {8'h84, 4'h0, action_aircraft, 16'h0002};
          reply_words[1] = {16'h0, flags};
          reply_words[2] = {24'h0, symbol_number};
          reply_length   = 3;
          reply_pending  = 1'b1;
          reply_ready    = c + 1;
        end
      endcase
    end

    // ------------------------------------------------------------------------
    // Track operation in its sixth cycle
    // ------------------------------------------------------------------------
    for (int i = 0; i < 16; i++)
      if (op_valid[i] && op_sixth[i] == c) begin
        int a;
        a = op_aircraft[i];
        op_valid[i] = 1'b0;
        case (op_kind[i])
          OP_UPDATE: begin
            logic signed [31:0] error_f;
            logic signed [31:0] error_t;
            logic [31:0]        corr_new;
            int                 latency;
            if (op_enabled[i]) begin
              error_f    = $signed({{16{op_angle_t[i][15]}}, op_angle_t[i]}) <<< 7;
              f_integ[a] = f_integ[a] + 32'(error_f >>> ki_f[a]);
              corr_new   = f_integ[a] + 32'(error_f >>> kp_f[a]);
              issue_command(c, OP_UPDATE, a, 32'h0, corr_new - f_corr[a], 32'h0);
              f_corr[a]  = corr_new;
            end
            error_t    = -($signed({{16{op_angle_f[i][15]}}, op_angle_f[i]}) >>> 5);
            t_integ[a] = t_integ[a] + 32'(error_t >>> ki_t[a]);
            t_corr[a]  = t_integ[a] + 32'(error_t >>> kp_t[a]);
            offset_write    = 1'b1;
            offset_aircraft = a;
            offset_value    = offset_step(offset[a], offset_target(offset_pred[a], t_corr[a]));
            count_offset(a, offset_target(offset_pred[a], t_corr[a]), offset_value);
            latency = int'(c - op_finished[i]);
            if (latency > latency_max)
              latency_max = latency;
            latency_count++;
          end
          OP_POSITION: begin
            offset_pred[a]  = op_word[i][0][15:0];
            if (op_word[i][0][15])
              offset_high++;
            offset_write    = 1'b1;
            offset_aircraft = a;
            offset_value    = offset_step(offset[a], offset_target(op_word[i][0][15:0], t_corr[a]));
            count_offset(a, offset_target(op_word[i][0][15:0], t_corr[a]), offset_value);
            issue_command(c, OP_POSITION, a, 32'h0, op_word[i][1] + f_corr[a], op_word[i][2]);
            reply_words[0] = {8'h82, 4'h0, 4'(a), 16'h0000};
            reply_length   = 1;
            reply_pending  = 1'b1;
            reply_ready    = c + 1;
          end
          default: begin
            kp_f[a]        = op_word[i][0][11:8];
            ki_f[a]        = op_word[i][0][15:12];
            kp_t[a]        = op_word[i][0][19:16];
            ki_t[a]        = op_word[i][0][23:20];
            offset_pred[a] = op_word[i][4][15:0];
            f_integ[a]     = 32'h0;
            f_corr[a]      = 32'h0;
            t_integ[a]     = 32'h0;
            t_corr[a]      = 32'h0;
            offset_write    = 1'b1;
            offset_aircraft = a;
            offset_value    = offset_round(offset_target(op_word[i][4][15:0], 32'h0));
            config_write    = 1'b1;
            config_aircraft = a;
            config_active   = op_word[i][0][0];
            config_seed     = op_word[i][4][30:16];
            prev_clear          = 1'b1;
            prev_clear_aircraft = a;
            if (group_open && group_entry && group_aircraft == a)
              config_in_group++;
            if (op_word[i][4][15])
              offset_high++;
            issue_command(c, OP_CONFIGURE, a, op_word[i][1], op_word[i][2], op_word[i][3]);
            reply_words[0] = {8'h81, 4'h0, 4'(a), 16'h0000};
            reply_length   = 1;
            reply_pending  = 1'b1;
            reply_ready    = c + 1;
          end
        endcase
      end

    // ------------------------------------------------------------------------
    // Sample arrival and sample-domain reset
    // ------------------------------------------------------------------------
    if (!gap_sync2 && write_sync2 != to_gray(read_bin)) begin
      arrival      = 1'b1;
      arrival_word = ingress_mem[read_bin[2:0]];
      observe_arrival_number = sample_count;
      if (arrival_word[64] && start_count == START_DEPTH)
        raised |= EV_START_OVERFLOW;
    end
    if (gap_sync2 && !gap_seen) begin
      gap_rise = 1'b1;
      raised  |= EV_SAMPLE_GAP;
      if (batch_active && current_sample > 0) begin
        current_cut_pending = 1'b1;
        batch_drop_rest     = 1'b1;
        gap_windows += batch_windows - current_window - 1;
      end else if (batch_active) begin
        // no window in progress, so none requests again, even before the first request
        if (!batch_started)
          gap_unstarted++;
        gap_windows += batch_windows - current_window;
        batch_drop_rest = 1'b1;
        current_window  = batch_windows;
        if (!request_valid) begin
          batch_active = 1'b0;
          batch_end    = c;
        end
      end
    end

    // ------------------------------------------------------------------------
    // Request held in this cycle
    // ------------------------------------------------------------------------
    begin
      logic        new_valid;
      logic [63:0] new_data;
      logic [3:0]  new_aircraft;
      logic        new_last;
      new_valid    = 1'b0;
      new_data     = 64'h0;
      new_aircraft = 4'h0;
      new_last     = 1'b0;
      if (request_valid) begin
        int          w;
        int          a;
        logic [15:0] j;
        logic [31:0] phase;
        logic [63:0] word;
        w = request_window;
        a = window_aircraft[w];
        if (request_sample == 0 && w + 1 < batch_windows)
          schedule_load(w + 1, c, request_skip);
        if (request_skip && w + 1 < batch_windows && !batch_drop_rest)
          loads_after_skip++;
        if (request_skip) begin
          raised |= EV_WINDOW_SKIPPED;
        end else begin
          j     = window_first[w] + 16'(request_sample);
          phase = phase_at(window_phase[w], window_freq[w], window_rate[w], request_sample);
          if (request_cut) begin
            word    = 64'h0;
            raised |= EV_WINDOW_CUT;
          end else begin
            observe_read        = 1'b1;
            observe_read_sample = j;
            observe_read_first  = request_sample == 0;
            observe_read_last   = request_last;
            word = sample_buffer[j[10:0]];
            word = {rotate_antenna(word[63:32], phase), rotate_antenna(word[31:0], phase)};
          end
          new_valid    = 1'b1;
          new_data     = word;
          new_aircraft = 4'(a);
          new_last     = request_last || request_cut;
          if (request_last || request_cut) begin
            if (queue_count == WINDOW_DEPTH) begin
              raised |= EV_QUEUE_OVERFLOW;
            end else begin
              queue_push    = 1'b1;
              push_aircraft = 4'(a);
              push_symbol   = batch_symbol;
              push_offset   = window_offset[w];
              push_epoch    = window_epoch[w];
              push_configures = window_configures[w];
              push_cut      = request_cut;
            end
          end
        end
        if ((request_last || request_cut || request_skip) && (w + 1 >= batch_windows || batch_drop_rest)) begin
          batch_active = 1'b0;
          batch_end    = c;
        end
      end
      request_pipe(new_valid, new_data, new_aircraft, new_last);
    end
    request_made  = request_valid && !request_skip;
    request_valid = 1'b0;

    // ------------------------------------------------------------------------
    // Batch formation
    // ------------------------------------------------------------------------
    if (!batch_active && batch_end < c && start_count != 0 && !gap_sync2) begin
      int list [0:15];
      int n;
      start_pop           = 1'b1;
      batch_start_sample  = start_sample[start_head];
      batch_symbol        = start_symbol[start_head];
      batch_formed        = c;
      batch_started       = 1'b0;
      current_window      = 0;
      current_sample      = 0;
      current_cut_pending = 1'b0;
      batch_drop_rest     = 1'b0;
      n = 0;
      for (int a = 0; a < 16; a++)
        if (active[a]) begin
          list[n] = a;
          n++;
        end
      // sort by offset, then aircraft
      for (int x = 1; x < n; x++)
        for (int y = x; y > 0; y--)
          if (offset[list[y]] < offset[list[y-1]]) begin
            int t;
            t = list[y];
            list[y] = list[y-1];
            list[y-1] = t;
          end
      batch_windows    = n;
      batch_max_offset = 0;
      for (int k = 0; k < n; k++) begin
        window_aircraft[k] = list[k];
        window_offset[k]   = offset[list[k]];
        window_first[k]    = batch_start_sample + 16'(offset[list[k]]);
        if (int'(offset[list[k]]) > batch_max_offset)
          batch_max_offset = int'(offset[list[k]]);
      end
      if (n == 0) begin
        batch_end = c;
      end else begin
        batch_active = 1'b1;
        schedule_load(0, c, 1'b0);
      end
    end

    // ------------------------------------------------------------------------
    // Request for the next cycle
    // ------------------------------------------------------------------------
    // one lane takes no request in the cycle after a request, and a skip is none
    slot = fft_credit > 0 && (LANES == 2 || !request_made);
    if (batch_active && current_window < batch_windows && slot) begin
      logic ready;
      ready = 1'b1;
      if (!batch_started) begin
        logic [15:0] arrived;
        arrived = sample_count - batch_start_sample;
        if (c + 1 < batch_formed + 24)
          ready = 1'b0;
        if (int'(arrived) < batch_max_offset + 512)
          ready = 1'b0;
      end
      if (ready) begin
        logic [15:0] j;
        logic [15:0] age;
        logic        stale;
        j     = window_first[current_window] + 16'(current_sample);
        age   = sample_count - j;
        stale = age >= 16'd2048;
        if (!batch_started)
          batch_first_request = c + 1;
        batch_started  = 1'b1;
        request_valid  = 1'b1;
        request_window = current_window;
        request_sample = current_sample;
        request_skip   = 1'b0;
        request_cut    = 1'b0;
        request_last   = 1'b0;
        if (current_cut_pending) begin
          request_cut         = 1'b1;
          current_cut_pending = 1'b0;
        end else if (stale && current_sample == 0) begin
          request_skip = 1'b1;
        end else if (stale) begin
          request_cut = 1'b1;
        end else if (current_sample == 511) begin
          request_last = 1'b1;
        end
        if (request_skip || request_cut || request_last) begin
          current_window++;
          current_sample = 0;
        end else begin
          current_sample++;
        end
      end
    end
    fft_credit = fft_credit - ((request_valid && !request_skip) ? 1 : 0) + (fft_take ? 1 : 0);

    // ------------------------------------------------------------------------
    // FFT output FIFO
    // ------------------------------------------------------------------------
    if (fft_take) begin
      fft_head  = (fft_head + 1) % FFT_DEPTH;
      fft_count = fft_count - 1;
    end
    if (pipe_out_valid) begin
      int tail;
      tail = (fft_head + fft_count) % FFT_DEPTH;
      fft_fifo_data[tail]     = pipe_out_data;
      fft_fifo_aircraft[tail] = pipe_out_aircraft;
      fft_fifo_last[tail]     = pipe_out_last;
      fft_count = fft_count + 1;
    end

    // ------------------------------------------------------------------------
    // Estimate store access of this cycle
    // ------------------------------------------------------------------------
    if (store_write_valid)
      est_store[store_write_store][store_write_addr] = store_write_data;

    // ------------------------------------------------------------------------
    // Pilot accepted in this cycle
    // ------------------------------------------------------------------------
    if (pilot_valid) begin
      int          a;
      int          index;
      logic        s0;
      logic        s1;
      logic [63:0] h;
      if (!group_open) begin
        group_open           = 1'b1;
        group_count          = 0;
        group_wrong_aircraft = 1'b0;
        group_entry          = (queue_count != 0);
        group_enabled        = 1'b0;
        group_moved          = 1'b0;
        group_stale_first    = 1'b0;
        if (group_entry) begin
          int taken;
          // a head entry whose pilots never came gives way to a matching second entry
          taken      = queue_head;
          queue_pops = 1;
          if (queue_count >= 2 && queue_aircraft[queue_head] != pilot_aircraft &&
              queue_aircraft[(queue_head + 1) % WINDOW_DEPTH] == pilot_aircraft) begin
            taken      = (queue_head + 1) % WINDOW_DEPTH;
            queue_pops = 2;
            skipped_entries++;
          end
          group_aircraft = int'(queue_aircraft[taken]);
          group_symbol   = queue_symbol[taken];
          group_offset   = queue_offset[taken];
          group_epoch    = queue_epoch[taken];
          group_configures = queue_configures[taken];
          group_cut      = queue_cut[taken];
          a = group_aircraft;
          group_stale_first = (group_epoch != epoch[a]);
          group_moved   = prev_valid[a] && prev_symbol[a] == group_symbol - 8'd1 &&
                          prev_offset[a] != group_offset;
          group_enabled = !group_cut && prev_valid[a] &&
                          prev_symbol[a] == group_symbol - 8'd1 &&
                          prev_offset[a] == group_offset &&
                          prev_epoch[a] == group_epoch;
          // readout cut by the pilots of symbol n+2
          begin
            int kept;
            int scan;
            int target;
            kept = 0;
            for (int i = 0; i < job_count; i++) begin
              scan   = (job_head + i) % JOB_SLOTS;
              target = (job_head + kept) % JOB_SLOTS;
              if (job_aircraft[scan] == a && job_store[scan] == group_symbol[0]) begin
                raised |= EV_READOUT_CUT;
                if (i == 0 && job_words > 0) begin
                  job_cut_pending = 1'b1;
                  kept++;
                end else begin
                  dropped_jobs++;
                end
              end else begin
                job_aircraft[target] = job_aircraft[scan];
                job_store[target]    = job_store[scan];
                job_eligible[target] = job_eligible[scan];
                kept++;
              end
            end
            job_count = kept;
          end
        end else begin
          group_aircraft = int'(pilot_aircraft);
          group_symbol   = 8'h0;
          group_offset   = 10'h0;
          group_epoch    = 2'h0;
          group_configures = 0;
          group_cut      = 1'b0;
        end
        group_lfsr = (pilot_seed[group_aircraft] == 15'h0) ? 15'h1 : pilot_seed[group_aircraft];
      end
      a = group_aircraft;
      if (!group_entry || pilot_aircraft != 4'(a))
        group_wrong_aircraft = 1'b1;
      s0 = group_lfsr[14];
      group_lfsr = {group_lfsr[13:0], group_lfsr[14] ^ group_lfsr[13]};
      s1 = group_lfsr[14];
      group_lfsr = {group_lfsr[13:0], group_lfsr[14] ^ group_lfsr[13]};
      h = {descramble_antenna(pilot_data[63:32], s0, s1), descramble_antenna(pilot_data[31:0], s0, s1)};
      if (group_count < 32)
        group_h[group_count] = h;
      if (group_entry && group_count >= 32)
        late_pilots++;
      if (group_entry && group_count < 32) begin
        index = group_count;
        next_store_write_valid = 1'b1;
        next_store_write_store = group_symbol[0];
        next_store_write_addr  = 9'(a * 32 + index);
        next_store_write_data  = h;
        // the previous estimate is read only while the group can still turn out good
        if (group_enabled && !group_wrong_aircraft) begin
          next_store_read_valid = 1'b1;
          next_store_read_store = !group_symbol[0];
          group_g[group_count]  = est_store[!group_symbol[0]][9'(a * 32 + index)];
        end
      end
      if (group_count < 255)
        group_count++;
      if (pilot_last) begin
        logic good;
        group_open = 1'b0;
        good = group_entry && !group_cut && !group_wrong_aircraft && group_count == 32;
        if (!good && !(group_entry && group_cut && !group_wrong_aircraft && group_count == 32))
          raised |= EV_PILOT_ERROR;
        if (group_entry && group_cut && !group_wrong_aircraft && group_count == 32)
          cut_groups++;
        if (good) begin
          good_groups++;
          if (group_enabled)
            enabled_groups++;
          else if (group_moved)
            moved_groups++;
          job_aircraft[(job_head + job_count) % JOB_SLOTS] = a;
          job_store[(job_head + job_count) % JOB_SLOTS]    = group_symbol[0];
          job_eligible[(job_head + job_count) % JOB_SLOTS] = c + 3;
          job_count++;
          if (job_count > job_peak)
            job_peak = job_count;
          // derotated under an older configuration: read out only
          if (config_write && config_aircraft == a)
            config_at_last++;
          if (group_epoch != epoch[a]) begin
            stale_groups++;
            if (group_stale_first)
              stale_in_flight++;
          end else begin
            logic signed [63:0] ct_re, ct_im, cf_re, cf_im;
            // four configures since the load bring the epoch round to the window's again
            if (group_configures != configures[a])
              wrapped_groups++;
            prev_valid[a]  = 1'b1;
            prev_symbol[a] = group_symbol;
            prev_offset[a] = group_offset;
            prev_epoch[a]  = group_epoch;
            ct_re = 0;
            ct_im = 0;
            cf_re = 0;
            cf_im = 0;
            for (int i = 0; i < 32; i++)
              for (int ant = 0; ant < 2; ant++) begin
                longint hi, hq, gi, gq, pi, pq;
                hi = longint'($signed(group_h[i][ant*32 +: 16]));
                hq = longint'($signed(group_h[i][ant*32 + 16 +: 16]));
                if (group_enabled) begin
                  gi = longint'($signed(group_g[i][ant*32 +: 16]));
                  gq = longint'($signed(group_g[i][ant*32 + 16 +: 16]));
                  ct_re += hi * gi + hq * gq;
                  ct_im += hq * gi - hi * gq;
                end
                if (i > 0) begin
                  pi = longint'($signed(group_h[i-1][ant*32 +: 16]));
                  pq = longint'($signed(group_h[i-1][ant*32 + 16 +: 16]));
                  cf_re += hi * pi + hq * pq;
                  cf_im += hq * pi - hi * pq;
                end
              end
            for (int i = 0; i < 16; i++)
              if (!update_valid[i]) begin
                update_valid[i]    = 1'b1;
                update_arrival[i]  = c + 23;
                update_finished[i] = c + 9;
                update_aircraft[i] = a;
                update_enabled[i]  = group_enabled;
                update_angle_t[i]  = angle_of(ct_re[39:0], ct_im[39:0]);
                update_angle_f[i]  = angle_of(cf_re[39:0], cf_im[39:0]);
                if (half_turn(ct_re[39:0], ct_im[39:0]))
                  half_turn_ct++;
                if (half_turn(cf_re[39:0], cf_im[39:0]))
                  half_turn_cf++;
                break;
              end
          end
        end else if (group_entry) begin
          prev_valid[a] = 1'b0;
        end
      end
    end
    // store accesses of a pilot come in cycle p+2
    store_write_valid      = store_next_write_valid;
    store_write_store      = store_next_write_store;
    store_write_addr       = store_next_write_addr;
    store_write_data       = store_next_write_data;
    store_read_valid       = store_next_read_valid;
    store_read_store       = store_next_read_store;
    store_next_write_valid = next_store_write_valid;
    store_next_write_store = next_store_write_store;
    store_next_write_addr  = next_store_write_addr;
    store_next_write_data  = next_store_write_data;
    store_next_read_valid  = next_store_read_valid;
    store_next_read_store  = next_store_read_store;

    // ------------------------------------------------------------------------
    // Estimate readout
    // ------------------------------------------------------------------------
    if (est_take) begin
      est_head  = (est_head + 1) % EST_DEPTH;
      est_count = est_count - 1;
    end
    if (est_stage_valid) begin
      int tail;
      tail = (est_head + est_count) % EST_DEPTH;
      est_fifo_data[tail]     = est_stage_data;
      est_fifo_aircraft[tail] = est_stage_aircraft;
      est_fifo_last[tail]     = est_stage_last;
      est_count = est_count + 1;
    end
    est_stage_valid = readout_valid;
    if (readout_valid) begin
      est_stage_data     = readout_cut ? 64'h0 : est_store[readout_store][9'(readout_aircraft * 32 + readout_word)];
      est_stage_aircraft = 4'(readout_aircraft);
      est_stage_last     = readout_last;
    end
    readout_valid = 1'b0;
    if (job_count != 0 && c + 1 >= job_eligible[job_head] && est_credit > 0 &&
        (store_write_valid && store_write_store == job_store[job_head] ||
         store_read_valid && store_read_store == job_store[job_head]))
      store_waits++;
    if (job_count != 0 && c + 1 >= job_eligible[job_head] && est_credit > 0 &&
        !(store_write_valid && store_write_store == job_store[job_head]) &&
        !(store_read_valid && store_read_store == job_store[job_head])) begin
      readout_valid    = 1'b1;
      readout_aircraft = job_aircraft[job_head];
      readout_store    = job_store[job_head];
      readout_word     = job_words;
      readout_cut      = job_cut_pending;
      readout_last     = job_cut_pending || job_words == 31;
      if (job_cut_pending)
        readout_cut_words++;
      if (readout_last) begin
        job_head        = (job_head + 1) % JOB_SLOTS;
        job_count       = job_count - 1;
        job_words       = 0;
        job_cut_pending = 1'b0;
      end else begin
        job_words++;
      end
    end
    est_credit = est_credit - (readout_valid ? 1 : 0) + (est_take ? 1 : 0);

    // ------------------------------------------------------------------------
    // Reply port
    // ------------------------------------------------------------------------
    begin
      logic idle;
      logic last_taken;
      logic event_start;
      idle        = !out_valid && !out_last_taken;
      last_taken  = 1'b0;
      event_start = 1'b0;
      if (idle) begin
        if (reply_pending && c >= reply_ready) begin
          for (int i = 0; i < 5; i++)
            out_words[i] = reply_words[i];
          out_length    = reply_length;
          out_index     = 0;
          out_valid     = 1'b1;
          out_request   = 1'b1;
          reply_pending = 1'b0;
        end else if (event_pending != 7'h0) begin
          out_words[0] = {8'h90, 4'h0, 4'h0, 16'h0001};
          out_words[1] = {25'h0, event_pending};
          out_length   = 2;
          out_index    = 0;
          out_valid    = 1'b1;
          out_request  = 1'b0;
          event_start  = 1'b1;
        end
      end else if (out_take) begin
        if (out_index == out_length - 1) begin
          last_taken = 1'b1;
          out_valid  = 1'b0;
          if (out_request)
            waiting = 1'b0;
        end else begin
          out_index++;
        end
      end
      out_last_taken = last_taken;
      event_pending  = (event_start ? 7'h0 : event_pending) | raised;
      for (int i = 0; i < 7; i++)
        if (raised[i])
          event_count[i]++;
    end

    // ------------------------------------------------------------------------
    // Request parser
    // ------------------------------------------------------------------------
    if (in_take) begin
      if (parser_resync) begin
        if (pkt_in_last) begin
          parser_resync   = 1'b0;
          waiting         = 1'b1;
          action_valid    = 1'b1;
          action_cycle    = c + 1;
          action_kind     = 0;
          action_aircraft = 4'h0;
          action_error    = ERR_RESYNC;
        end
      end else begin
        if (!parser_open) begin
          parser_open     = 1'b1;
          parser_type     = pkt_in_data[31:24];
          parser_aircraft = pkt_in_data[19:16];
          parser_length   = pkt_in_data[7:0];
          parser_words    = 0;
        end else begin
          if (parser_words < 5)
            parser_payload[parser_words] = pkt_in_data;
          if (parser_words < 255)
            parser_words++;
        end
        if (pkt_in_last) begin
          int expected;
          parser_open     = 1'b0;
          waiting         = 1'b1;
          action_valid    = 1'b1;
          action_cycle    = c + 1;
          action_aircraft = parser_aircraft;
          case (parser_type)
            8'h01:   expected = 5;
            8'h02:   expected = 3;
            8'h03:   expected = 0;
            8'h04:   expected = 0;
            default: expected = -1;
          endcase
          if (expected < 0) begin
            action_kind  = 0;
            action_error = ERR_UNKNOWN_TYPE;
          end else if (int'(parser_length) != expected || parser_words != expected) begin
            action_kind  = 0;
            action_error = ERR_BAD_LENGTH;
          end else begin
            action_kind = int'(parser_type);
            for (int i = 0; i < 5; i++)
              action_payload[i] = parser_payload[i];
          end
        end
      end
    end

    // ------------------------------------------------------------------------
    // End-of-cycle writes
    // ------------------------------------------------------------------------
    apply_lane_writes(c);
    if (offset_write)
      offset[offset_aircraft] = offset_value;
    if (config_write) begin
      active[config_aircraft]     = config_active;
      pilot_seed[config_aircraft] = config_seed;
      epoch[config_aircraft]      = epoch[config_aircraft] + 2'd1;
      configures[config_aircraft]++;
    end
    if (prev_clear)
      prev_valid[prev_clear_aircraft] = 1'b0;

    observe_arrival = arrival;
    if (arrival) begin
      sample_buffer[sample_count[10:0]] = arrival_word[63:0];
      if (arrival_word[64]) begin
        if (start_count != START_DEPTH) begin
          start_sample[(start_head + start_count) % START_DEPTH] = sample_count;
          start_symbol[(start_head + start_count) % START_DEPTH] = symbol_number;
          start_count++;
        end
        symbol_number = symbol_number + 8'd1;
      end
      sample_count = sample_count + 16'd1;
      read_bin     = read_bin + 4'h1;
    end
    if (start_pop) begin
      start_head  = (start_head + 1) % START_DEPTH;
      start_count = start_count - 1;
    end
    if (gap_rise) begin
      start_count   = 0;
      symbol_number = symbol_number + 8'd1;
    end
    if (gap_sync2)
      read_bin = 4'h0;
    gap_seen    = gap_sync2;
    write_sync2 = write_sync1;
    write_sync1 = write_gray;
    gap_sync2   = gap_sync1;
    gap_sync1   = !sample_run;

    if (queue_pops != 0) begin
      queue_head  = (queue_head + queue_pops) % WINDOW_DEPTH;
      queue_count = queue_count - queue_pops;
    end
    if (queue_push) begin
      int tail;
      tail = (queue_head + queue_count) % WINDOW_DEPTH;
      queue_aircraft[tail] = push_aircraft;
      queue_symbol[tail]   = push_symbol;
      queue_offset[tail]   = push_offset;
      queue_epoch[tail]    = push_epoch;
      queue_configures[tail] = push_configures;
      queue_cut[tail]      = push_cut;
      queue_count = queue_count + 1;
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    // payload outputs keep the last word shown while valid is low
    fft_valid <= (fft_count != 0);
    if (fft_count != 0) begin
      fft_data     <= fft_fifo_data[fft_head];
      fft_aircraft <= fft_fifo_aircraft[fft_head];
      fft_last     <= fft_fifo_last[fft_head];
    end
    est_valid <= (est_count != 0);
    if (est_count != 0) begin
      est_data     <= est_fifo_data[est_head];
      est_aircraft <= est_fifo_aircraft[est_head];
      est_last     <= est_fifo_last[est_head];
    end
    pkt_in_ready  <= !waiting;
    pkt_out_valid <= out_valid;
    if (out_valid) begin
      pkt_out_data <= out_words[out_index];
      pkt_out_last <= out_index == out_length - 1;
    end
  endtask

  always @(posedge clk_core or negedge core_run)
    if (!core_run)
      core_reset();
    else
      core_step();

endmodule
