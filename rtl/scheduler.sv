// ============================================================================
// scheduler.sv  Symbol timing, window requests and lane loads
// ============================================================================

module scheduler #(
  parameter int LANES   = 2,
  parameter int CREDITS = 10
) (
  input  logic         clk,
  // the assertions also sample the reset
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         test_mode,

  input  logic         arr_valid,
  input  logic         arr_start,
  input  logic         sample_reset_seen,
  input  logic         fft_pop,

  input  logic [15:0]  active,
  input  logic [159:0] offsets,
  input  logic [31:0]  epochs,
  input  logic         cmd_valid,
  input  logic [1:0]   cmd_kind,
  input  logic [3:0]   cmd_aircraft,
  input  logic [31:0]  cmd_phase,
  input  logic [31:0]  cmd_freq,
  input  logic [31:0]  cmd_rate,

  input  logic [3:0]   query_aircraft,
  output logic [31:0]  query_phase,
  output logic [31:0]  query_freq,
  output logic [31:0]  query_rate,
  output logic [7:0]   symbol_number,

  output logic         wr_valid,
  output logic [10:0]  wr_addr,
  output logic         rd_valid,
  output logic [10:0]  rd_addr,
  output logic         rd_zero,

  output logic         lane_valid,
  output logic         lane_first,
  output logic         lane_last,
  output logic [3:0]   lane_aircraft,
  output logic [31:0]  lane_phase,
  output logic [31:0]  lane_freq,
  output logic [31:0]  lane_rate,

  output logic         wq_push,
  output logic [3:0]   wq_aircraft,
  output logic [7:0]   wq_symbol,
  output logic [9:0]   wq_offset,
  output logic         wq_cut,
  output logic [1:0]   wq_epoch,

  output logic         ev_window_cut,
  output logic         ev_window_skipped,
  output logic         ev_sample_gap,
  output logic         ev_start_overflow
);

  localparam int          AIRCRAFT     = 16;
  localparam logic [4:0]  SORT_CYCLES  = 5'd23;
  localparam logic [10:0] WINDOW       = 11'd512;

  localparam logic [1:0]  KIND_ADD       = 2'd0;
  localparam logic [1:0]  KIND_POSITION  = 2'd1;
  localparam logic [1:0]  KIND_CONFIGURE = 2'd2;

  // ==========================================================================
  // Sample count and buffer writes
  // ==========================================================================

  logic [15:0] sample_count;

  assign wr_valid = arr_valid;
  assign wr_addr  = sample_count[10:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sample_count <= '0;
    else if (arr_valid)
      sample_count <= sample_count + 16'd1;
  end

  // ==========================================================================
  // Sample-domain reset and symbol number
  // ==========================================================================

  logic gap_seen;
  logic gap_start;
  logic start_arrival;

  assign gap_start     = sample_reset_seen & ~gap_seen;
  assign start_arrival = arr_valid & arr_start;
  assign ev_sample_gap = gap_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_seen      <= 1'b0;
      symbol_number <= '0;
    end else begin
      gap_seen      <= sample_reset_seen;
      symbol_number <= symbol_number + 8'(start_arrival) + 8'(gap_start);
    end
  end

  // ==========================================================================
  // Start queue
  // ==========================================================================

  logic [15:0] start_sample [4];
  logic [7:0]  start_symbol [4];
  logic [2:0]  start_count;
  logic [2:0]  start_slot;
  logic        start_full;
  logic        start_push;
  logic        batch_form;

  assign start_full        = start_count == 3'd4;
  assign start_push        = start_arrival & ~start_full;
  assign start_slot        = start_count - 3'(batch_form);
  assign ev_start_overflow = start_arrival & start_full;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      start_count <= '0;
    else if (sample_reset_seen)
      start_count <= '0;
    else
      start_count <= start_count + 3'(start_push) - 3'(batch_form);
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_start
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        start_sample[slot] <= '0;
        start_symbol[slot] <= '0;
      end else if (start_push && start_slot == 3'(slot)) begin
        start_sample[slot] <= sample_count;
        start_symbol[slot] <= symbol_number;
      end else if (batch_form && slot < 3) begin
        start_sample[slot] <= start_sample[(slot + 1) % 4];
        start_symbol[slot] <= start_symbol[(slot + 1) % 4];
      end
    end
  end

  // ==========================================================================
  // Credits
  // ==========================================================================

  typedef logic [$clog2(CREDITS + 1)-1:0] credit_t;

  credit_t credit_count;
  logic    credit_ok;
  logic    slot_ok;
  logic    request_next;

  assign credit_ok = credit_count != '0;

  // A single lane takes each word over two cycles, so no request follows a
  // request directly.
  assign slot_ok = credit_ok & ~((LANES == 1) & rd_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      credit_count <= credit_t'(CREDITS);
    else
      credit_count <= credit_count + credit_t'(fft_pop) - credit_t'(request_next);
  end

  // ==========================================================================
  // Lane state
  // ==========================================================================

  logic [31:0] phase_ref  [AIRCRAFT];
  logic [31:0] freq_ref   [AIRCRAFT];
  logic [31:0] rate       [AIRCRAFT];
  logic [15:0] ref_sample [AIRCRAFT];
  logic        ref_valid  [AIRCRAFT];

  assign query_phase = phase_ref[query_aircraft];
  assign query_freq  = freq_ref[query_aircraft];
  assign query_rate  = rate[query_aircraft];

  // ==========================================================================
  // Sort
  // ==========================================================================

  // The first window's aircraft is found in cycle h from the live active
  // flags and offsets, because its load reads the lane state in that cycle.
  // Four groups of four pick a winner each by all-pairs compares, then the
  // four winners meet the same way. The same tree then picks one aircraft
  // per cycle from the latched copy until all sixteen are placed.
  logic [9:0]  key_offset [AIRCRAFT];
  logic [15:0] key_remaining;
  logic [3:0]  sort_left;
  logic        sorting;
  logic        sorting_next;
  logic [15:0] sort_select;
  logic [9:0]  tree_offset [AIRCRAFT];
  logic [15:0] tree_active;
  logic [3:0]  group_pick [4];
  logic [3:0]  group_valid;
  logic [9:0]  group_offset [4];
  logic [1:0]  group_member [4];
  logic [15:0] aircraft_count [AIRCRAFT];
  logic [15:0] group_count [4];
  logic [31:0] group_phase [4];
  logic [31:0] group_freq [4];
  logic [31:0] group_rate [4];
  logic [3:0]  group_ref_valid;
  logic [3:0]  top_pick;
  logic [15:0] pick;
  logic        pick_valid;
  logic [9:0]  pick_offset;
  logic [3:0]  pick_aircraft;
  logic [15:0] pick_count;
  logic [31:0] pick_phase;
  logic [31:0] pick_freq;
  logic [31:0] pick_rate;
  logic        pick_ref_valid;

  always_comb begin
    for (int aircraft = 0; aircraft < AIRCRAFT; aircraft++) begin
      tree_offset[aircraft] = sort_select[aircraft] ? key_offset[aircraft] : offsets[10*aircraft +: 10];
      tree_active[aircraft] = sort_select[aircraft] ? key_remaining[aircraft] : active[aircraft];
    end
  end

  // group winners
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      for (int member = 0; member < 4; member++)
        group_pick[group][member] = tree_active[4*group + member];

      for (int first = 0; first < 3; first++) begin
        for (int second = first + 1; second < 4; second++) begin
          if (tree_offset[4*group + first] <= tree_offset[4*group + second])
            group_pick[group][second] = group_pick[group][second] & ~tree_active[4*group + first];
          else
            group_pick[group][first] = group_pick[group][first] & ~tree_active[4*group + second];
        end
      end

      group_valid[group]  = |tree_active[4*group +: 4];
      group_offset[group] = '0;
      group_member[group] = '0;
      for (int member = 0; member < 4; member++) begin
        if (group_pick[group][member]) begin
          group_offset[group] = group_offset[group] | tree_offset[4*group + member];
          group_member[group] = group_member[group] | 2'(member);
        end
      end
    end
  end

  // N is formed for every aircraft beside the tree, from the live offsets
  // that the tree reads in cycle h. Each group then takes N and the lane
  // state of its winner beside the final compare. The results are used only
  // in cycle h.
  always_comb begin
    for (int aircraft = 0; aircraft < AIRCRAFT; aircraft++)
      aircraft_count[aircraft] = start_sample[0] + 16'(offsets[10*aircraft +: 10]) - ref_sample[aircraft];
  end

  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_count[group]     = '0;
      group_phase[group]     = '0;
      group_freq[group]      = '0;
      group_rate[group]      = '0;
      group_ref_valid[group] = 1'b0;
      for (int member = 0; member < 4; member++) begin
        if (group_pick[group][member]) begin
          group_count[group]     = group_count[group] | aircraft_count[4*group + member];
          group_phase[group]     = group_phase[group] | phase_ref[4*group + member];
          group_freq[group]      = group_freq[group] | freq_ref[4*group + member];
          group_rate[group]      = group_rate[group] | rate[4*group + member];
          group_ref_valid[group] = group_ref_valid[group] | ref_valid[4*group + member];
        end
      end
    end
  end

  // winner of the winners
  always_comb begin
    top_pick = group_valid;
    for (int first = 0; first < 3; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        if (group_offset[first] <= group_offset[second])
          top_pick[second] = top_pick[second] & ~group_valid[first];
        else
          top_pick[first] = top_pick[first] & ~group_valid[second];
      end
    end

    pick_valid     = |group_valid;
    pick_offset    = '0;
    pick_aircraft  = '0;
    pick_count     = '0;
    pick_phase     = '0;
    pick_freq      = '0;
    pick_rate      = '0;
    pick_ref_valid = 1'b0;
    for (int group = 0; group < 4; group++) begin
      pick[4*group +: 4] = top_pick[group] ? group_pick[group] : 4'd0;
      if (top_pick[group]) begin
        pick_offset    = pick_offset | group_offset[group];
        pick_aircraft  = pick_aircraft | {2'(group), group_member[group]};
        pick_count     = pick_count | group_count[group];
        pick_phase     = pick_phase | group_phase[group];
        pick_freq      = pick_freq | group_freq[group];
        pick_rate      = pick_rate | group_rate[group];
        pick_ref_valid = pick_ref_valid | group_ref_valid[group];
      end
    end
  end

  // ==========================================================================
  // Batch and window list
  // ==========================================================================

  logic        batch_run;
  logic        batch_closing;
  logic        batch_open;
  logic        batch_started;
  logic [15:0] batch_sample;
  logic [7:0]  batch_symbol;
  logic [4:0]  batch_age;
  logic [10:0] ready_threshold;
  logic        cut_pending;
  logic        cut_pending_next;
  logic        gap_cut_now;
  logic        gap_drop;
  logic        key_clock;
  logic        list_clock;
  logic        list_shift;
  logic        list_valid    [AIRCRAFT];
  logic [3:0]  list_aircraft [AIRCRAFT];
  logic [9:0]  list_offset   [AIRCRAFT];
  logic        window_advance;
  logic        batch_end;
  logic        batch_first;
  logic [15:0] first_sample;

  assign batch_form = ~batch_run & (start_count != 3'd0) & ~sample_reset_seen;
  assign list_shift = batch_form | sorting | window_advance;

  // The first window's sample number is formed in cycle h+1 from the list,
  // which keeps the add off the sort path of cycle h.
  assign batch_first  = batch_age == 5'd1;
  assign first_sample = batch_sample + 16'(list_offset[AIRCRAFT - 1]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      batch_run       <= 1'b0;
      batch_closing   <= 1'b0;
      batch_sample    <= '0;
      batch_symbol    <= '0;
      batch_age       <= '0;
      ready_threshold <= '0;
      cut_pending     <= 1'b0;
      key_remaining   <= '0;
      sort_left       <= '0;
    end else begin
      batch_closing <= batch_end;

      if (batch_form) begin
        batch_run    <= pick_valid;
        batch_sample <= start_sample[0];
        batch_symbol <= start_symbol[0];
        batch_age    <= 5'd1;
      end else if (batch_closing) begin
        batch_run <= 1'b0;
      end else if (batch_age != SORT_CYCLES) begin
        batch_age <= batch_age + 5'd1;
      end

      cut_pending <= cut_pending_next;

      if (batch_form) begin
        key_remaining <= active & ~pick;
        sort_left     <= 4'd14;
      end else if (sorting) begin
        key_remaining <= key_remaining & ~pick;
        sort_left     <= sort_left - 4'd1;
      end

      if ((batch_form || sorting) && pick_valid)
        ready_threshold <= 11'(pick_offset) + WINDOW;
    end
  end

  assign sorting_next = batch_form ? pick_valid : sorting & (sort_left != 4'd0) & ~gap_drop;

  // The tree's input muxes take one copy of the sort flag per aircraft,
  // because a single flag needs a deep buffer tree in front of the sort.
  // Flat synthesis merges equal registers, so every copy is kept.
  (* keep *)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      sorting <= 1'b0;
    else
      sorting <= sorting_next;
  end

  for (genvar aircraft = 0; aircraft < AIRCRAFT; aircraft++) begin : g_sort_select
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        sort_select[aircraft] <= 1'b0;
      else
        sort_select[aircraft] <= sorting_next;
    end
  end

  // Offsets are latched once per batch and the list moves only while sorting
  // or between windows, so both sit behind clock gates instead of hold muxes.
  clock_gate u_key_gate (
    .clk       (clk),
    .enable    (batch_form),
    .test_mode (test_mode),
    .gclk      (key_clock)
  );

  clock_gate u_list_gate (
    .clk       (clk),
    .enable    (list_shift),
    .test_mode (test_mode),
    .gclk      (list_clock)
  );

  always_ff @(posedge key_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int aircraft = 0; aircraft < AIRCRAFT; aircraft++)
        key_offset[aircraft] <= '0;
    end else begin
      for (int aircraft = 0; aircraft < AIRCRAFT; aircraft++)
        key_offset[aircraft] <= offsets[10*aircraft +: 10];
    end
  end

  // The list is filled at the top during the sort and read at the bottom, so
  // after sixteen shifts entry 0 holds the first window.
  always_ff @(posedge list_clock or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < AIRCRAFT; entry++) begin
        list_valid[entry]    <= 1'b0;
        list_aircraft[entry] <= '0;
        list_offset[entry]   <= '0;
      end
    end else begin
      for (int entry = 0; entry < AIRCRAFT - 1; entry++) begin
        list_valid[entry]    <= list_valid[entry + 1];
        list_aircraft[entry] <= list_aircraft[entry + 1];
        list_offset[entry]   <= list_offset[entry + 1];
      end
      list_valid[AIRCRAFT - 1]    <= (batch_form | sorting) & pick_valid;
      list_aircraft[AIRCRAFT - 1] <= pick_aircraft;
      list_offset[AIRCRAFT - 1]   <= pick_offset;
    end
  end

  // ==========================================================================
  // Requests
  // ==========================================================================

  logic [15:0] window_sample;
  logic [8:0]  window_count;
  logic [15:0] next_sample;
  logic [15:0] sample_age;
  logic [15:0] batch_span;
  logic        in_window;
  logic        stale;
  logic        batch_ready;
  logic        decide;
  logic        may_go;
  logic        issue;
  logic        cut;
  logic        skip;
  logic        gap_cut;
  logic        window_end;
  logic        last_next;
  logic        load_next;

  assign in_window   = window_count != 9'd0;
  assign next_sample = batch_sample + 16'(list_offset[1]);
  assign sample_age  = sample_count - window_sample;
  assign batch_span  = sample_count - batch_sample;
  assign stale       = sample_age >= 16'd2048;
  assign batch_ready = batch_span >= 16'(ready_threshold);

  assign batch_open = batch_run & ~batch_closing;
  assign decide     = batch_open & list_valid[0];

  // A sample-domain reset seen while a window is part way through cuts that
  // window at its next request and drops the rest of the batch. With no window
  // part way through, the whole batch is dropped, even one still being sorted.
  assign gap_cut_now      = cut_pending | (gap_start & decide & in_window);
  assign gap_cut          = gap_cut_now & slot_ok;
  assign cut_pending_next = gap_cut_now & ~slot_ok;
  assign gap_drop         = gap_start & batch_open & ~in_window;

  assign may_go   = decide & ~cut_pending & ~gap_start & slot_ok
                  & (batch_started | (batch_age == SORT_CYCLES & batch_ready));

  assign skip       = may_go & ~in_window & stale;
  assign cut        = may_go & in_window & stale;
  assign issue      = may_go & ~stale;
  assign window_end = issue & (window_count == 9'd511);

  assign request_next   = issue | cut | gap_cut;
  assign last_next      = window_end | cut | gap_cut;
  assign window_advance = window_end | cut | skip;
  assign batch_end      = (window_advance & ~list_valid[1]) | gap_cut | gap_drop;
  assign load_next      = ((issue & ~in_window) | skip) & list_valid[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_sample <= '0;
      window_count  <= '0;
      batch_started <= 1'b0;
    end else begin
      if (batch_first)
        window_sample <= first_sample;
      else if (window_advance)
        window_sample <= next_sample;
      else if (issue)
        window_sample <= window_sample + 16'd1;

      if (batch_form || window_advance || gap_cut)
        window_count <= '0;
      else if (issue)
        window_count <= window_count + 9'd1;

      if (batch_form)
        batch_started <= 1'b0;
      else if (request_next || skip)
        batch_started <= 1'b1;
    end
  end

  // ==========================================================================
  // Request register, lane controls and window queue
  // ==========================================================================

  logic       request_first;
  logic       request_last;
  logic [3:0] request_aircraft;
  logic       stage_valid;
  logic       stage_first;
  logic       stage_last;
  logic [3:0] stage_aircraft;
  logic [1:0] window_epoch [AIRCRAFT];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid          <= 1'b0;
      rd_addr           <= '0;
      rd_zero           <= 1'b0;
      request_first     <= 1'b0;
      request_last      <= 1'b0;
      request_aircraft  <= '0;
      stage_valid       <= 1'b0;
      stage_first       <= 1'b0;
      stage_last        <= 1'b0;
      stage_aircraft    <= '0;
      lane_valid        <= 1'b0;
      lane_first        <= 1'b0;
      lane_last         <= 1'b0;
      lane_aircraft     <= '0;
      wq_push           <= 1'b0;
      wq_aircraft       <= '0;
      wq_symbol         <= '0;
      wq_offset         <= '0;
      wq_cut            <= 1'b0;
      wq_epoch          <= '0;
      ev_window_cut     <= 1'b0;
      ev_window_skipped <= 1'b0;
    end else begin
      rd_valid          <= request_next;
      rd_addr           <= window_sample[10:0];
      rd_zero           <= cut | gap_cut;
      request_first     <= issue & ~in_window;
      request_last      <= last_next;
      request_aircraft  <= list_aircraft[0];

      stage_valid       <= rd_valid;
      stage_first       <= request_first;
      stage_last        <= request_last;
      stage_aircraft    <= request_aircraft;

      lane_valid        <= stage_valid;
      lane_first        <= stage_first;
      lane_last         <= stage_last;
      lane_aircraft     <= stage_aircraft;

      wq_push           <= last_next;
      wq_aircraft       <= list_aircraft[0];
      wq_symbol         <= batch_symbol;
      wq_offset         <= list_offset[0];
      wq_cut            <= cut | gap_cut;
      wq_epoch          <= window_epoch[list_aircraft[0]];

      ev_window_cut     <= cut | gap_cut;
      ev_window_skipped <= skip;
    end
  end

  // ==========================================================================
  // Loads
  // ==========================================================================

  // With G = N rate + 2 freq_ref - rate, kept to 33 bits, the load is
  //   P = phase_ref + U V,  U = N and V = G / 2 for odd N,
  //                         U = N / 2 and V = G for even N,
  //   F = G - freq_ref + rate,
  // which needs one 16x32 product per cycle. N is taken as 0 when ref_valid is
  // clear, which gives P = phase_ref and F = freq_ref. The load is
  // deliberately spread over four cycles:
  //   cycle X    read the lane state, N prepared a cycle earlier or by the sort
  //   cycle X+1  G
  //   cycle X+2  P and F into the load register
  //   cycle X+3  commit to the lane state

  // Low 33 bits of multiplier * multiplicand + addend + extra, radix-4 Booth
  // on the unsigned multiplier. A negative digit adds the complement of its
  // row and a carry at the row's first bit.
  function automatic logic [32:0] product_sum(
    input logic [15:0] multiplier,
    input logic [32:0] multiplicand,
    input logic [32:0] addend,
    input logic [32:0] extra
  );
    logic [17:0] padded;
    logic [2:0]  digit;
    logic [32:0] selected;
    logic [32:0] carry;
    logic        negative;
    logic [32:0] sum;

    padded = {2'b00, multiplier};
    carry  = '0;
    sum    = addend + extra;
    for (int k = 0; k < 9; k++) begin
      digit = {padded[2*k + 1], padded[2*k], (k == 0) ? 1'b0 : padded[2*k - 1]};
      case (digit)
        3'b001, 3'b010, 3'b101, 3'b110: selected = multiplicand;
        3'b011, 3'b100:                 selected = multiplicand << 1;
        default:                        selected = '0;
      endcase
      negative     = digit[2] & ~(digit[1] & digit[0]);
      sum          = sum + ((negative ? ~selected : selected) << (2*k));
      carry[2*k]   = negative;
    end
    return sum + carry;
  endfunction

  logic        load_go;
  logic [15:0] load_select;
  logic [3:0]  load_aircraft;
  logic [15:0] load_sample;
  logic [15:0] load_count;
  logic        load_now;
  logic [3:0]  load_aircraft_now;
  logic [31:0] read_phase;
  logic [31:0] read_freq;
  logic [31:0] read_rate;
  logic        read_ref_valid;

  assign load_now          = (batch_form & pick_valid) | load_go;
  assign load_aircraft_now = load_go ? load_aircraft : pick_aircraft;

  // The first load of a batch takes the state that the sort tree read, and
  // a later load reads its own aircraft.
  always_comb begin
    read_phase     = batch_form ? pick_phase : '0;
    read_freq      = batch_form ? pick_freq : '0;
    read_rate      = batch_form ? pick_rate : '0;
    read_ref_valid = batch_form & pick_ref_valid;
    for (int aircraft = 0; aircraft < AIRCRAFT; aircraft++) begin
      if (load_go && load_select[aircraft]) begin
        read_phase     = read_phase | phase_ref[aircraft];
        read_freq      = read_freq | freq_ref[aircraft];
        read_rate      = read_rate | rate[aircraft];
        read_ref_valid = read_ref_valid | ref_valid[aircraft];
      end
    end
  end

  // An aircraft has one window per batch, so its epoch is kept per aircraft
  // until the window queue push. Every epoch is taken in cycle h, which keeps
  // the sort out of the enables, and each later load takes its own again.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int aircraft = 0; aircraft < AIRCRAFT; aircraft++)
        window_epoch[aircraft] <= '0;
    end else begin
      for (int aircraft = 0; aircraft < AIRCRAFT; aircraft++)
        if (batch_form || (load_go && load_select[aircraft]))
          window_epoch[aircraft] <= epochs[2*aircraft +: 2];
    end
  end

  // next window, prepared in its predecessor's decision cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_go       <= 1'b0;
      load_select   <= '0;
      load_aircraft <= '0;
      load_sample   <= '0;
      load_count    <= '0;
    end else begin
      load_go <= load_next;
      if (load_next) begin
        load_select   <= 16'd1 << list_aircraft[1];
        load_aircraft <= list_aircraft[1];
        load_sample   <= next_sample;
        load_count    <= next_sample - ref_sample[list_aircraft[1]];
      end
    end
  end

  // cycle X
  logic        snap_valid;
  logic [3:0]  snap_aircraft;
  logic [15:0] snap_sample;
  logic [31:0] snap_phase;
  logic [31:0] snap_freq;
  logic [31:0] snap_rate;
  logic        snap_ref_valid;
  logic [15:0] snap_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snap_valid     <= 1'b0;
      snap_aircraft  <= '0;
      snap_sample    <= '0;
      snap_phase     <= '0;
      snap_freq      <= '0;
      snap_rate      <= '0;
      snap_ref_valid <= 1'b0;
      snap_count     <= '0;
    end else begin
      snap_valid     <= load_now;
      snap_aircraft  <= load_aircraft_now;
      snap_sample    <= load_sample;
      snap_phase     <= read_phase;
      snap_freq      <= read_freq;
      snap_rate      <= read_rate;
      snap_ref_valid <= read_ref_valid;
      snap_count     <= load_go ? load_count : pick_count;
    end
  end

  // cycle X+1
  logic [15:0] count_used;
  logic        odd_used;
  logic [15:0] outer;
  logic [32:0] rate_used;
  logic [32:0] partial;
  logic        mid_valid;
  logic [3:0]  mid_aircraft;
  logic [15:0] mid_sample;
  logic [31:0] mid_phase;
  logic [31:0] mid_freq;
  logic [31:0] mid_rate;
  logic        mid_odd;
  logic [15:0] mid_outer;
  logic [32:0] mid_partial;

  assign count_used = snap_ref_valid ? snap_count : 16'd0;
  assign odd_used   = count_used[0];
  assign outer      = odd_used ? count_used : count_used >> 1;
  assign rate_used  = snap_ref_valid ? {1'b0, snap_rate} : 33'd0;

  // 2 freq_ref - rate enters as 2 freq_ref + 1 and the complement of rate.
  // The product is cleared through the rate operand, which enters the
  // multiplier after the Booth digits, to keep the valid flag off the
  // digit path.
  assign partial    = product_sum(snap_count, rate_used, {snap_freq, 1'b1}, ~{1'b0, snap_rate});

  // the first load of a batch gets its sample number here, see first_sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_valid    <= 1'b0;
      mid_aircraft <= '0;
      mid_sample   <= '0;
      mid_phase    <= '0;
      mid_freq     <= '0;
      mid_rate     <= '0;
      mid_odd      <= 1'b0;
      mid_outer    <= '0;
      mid_partial  <= '0;
    end else begin
      mid_valid    <= snap_valid;
      mid_aircraft <= snap_aircraft;
      mid_sample   <= batch_first ? first_sample : snap_sample;
      mid_phase    <= snap_phase;
      mid_freq     <= snap_freq;
      mid_rate     <= snap_rate;
      mid_odd      <= odd_used;
      mid_outer    <= outer;
      mid_partial  <= partial;
    end
  end

  // cycle X+2, the load register holds until the next load
  logic [31:0] half_partial;
  logic [31:0] phase_sum;
  logic        load_clock;
  logic        commit_valid;
  logic [3:0]  commit_aircraft;
  logic [15:0] commit_sample;

  assign half_partial = mid_odd ? mid_partial[32:1] : mid_partial[31:0];
  assign phase_sum    = 32'(product_sum(mid_outer, {1'b0, half_partial}, {1'b0, mid_phase}, 33'd0));

  clock_gate u_load_gate (
    .clk       (clk),
    .enable    (mid_valid),
    .test_mode (test_mode),
    .gclk      (load_clock)
  );

  always_ff @(posedge load_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_phase      <= '0;
      lane_freq       <= '0;
      lane_rate       <= '0;
      commit_aircraft <= '0;
      commit_sample   <= '0;
    end else begin
      lane_phase      <= phase_sum;
      lane_freq       <= mid_partial[31:0] - mid_freq + mid_rate;
      lane_rate       <= mid_rate;
      commit_aircraft <= mid_aircraft;
      commit_sample   <= mid_sample;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      commit_valid <= 1'b0;
    else
      commit_valid <= mid_valid;
  end

  // ==========================================================================
  // Lane-state commands
  // ==========================================================================

  // The aircraft that the sort tree picks in cycle h is found again here by
  // comparing its offset with every other one, because the tree is too deep
  // for the command path. Ties go to the lower aircraft, as in the tree.
  // The tree reads the live offsets and flags in cycle h, so these are
  // compared directly, without the tree's input muxes.
  function automatic logic sort_winner(input logic [3:0] aircraft);
    logic [9:0] offset;
    logic       wins;

    offset = offsets[10*aircraft +: 10];
    wins   = active[aircraft];
    for (int other = 0; other < AIRCRAFT; other++) begin
      if (4'(other) < aircraft)
        wins = wins & (~active[other] | (offset < offsets[10*other +: 10]));
      else if (4'(other) > aircraft)
        wins = wins & (~active[other] | (offset <= offsets[10*other +: 10]));
    end
    return wins;
  endfunction

  // A command for an aircraft whose load cycle X lies at most three cycles back
  // waits and is applied at the end of X+4, on top of the load. The stage of
  // the load pipeline that holds the aircraft gives the wait. A waiting command
  // whose cycle falls inside a newer load of the same aircraft waits again.
  function automatic logic [3:0] load_wait(input logic [3:0] aircraft);
    if (load_go ? (load_aircraft == aircraft) : (batch_form & sort_winner(aircraft)))
      return 4'b1000;
    else if (snap_valid && snap_aircraft == aircraft)
      return 4'b0100;
    else if (mid_valid && mid_aircraft == aircraft)
      return 4'b0010;
    else if (commit_valid && commit_aircraft == aircraft)
      return 4'b0001;
    else
      return 4'b0000;
  endfunction

  logic [3:0]  command_timer;
  logic        command_wait;
  logic        command_now;
  logic [3:0]  pend_timer;
  logic [1:0]  pend_kind;
  logic [3:0]  pend_aircraft;
  logic [31:0] pend_phase;
  logic [31:0] pend_freq;
  logic [31:0] pend_rate;
  logic        pend_due;
  logic        pend_apply;
  logic        pend_load;
  logic        pend_update;
  logic        second_wait;
  logic        second;
  logic        same_aircraft;
  logic        merge;
  logic        split;
  logic        apply_from_pend;
  logic        add_from_pend;
  logic        apply;
  logic [1:0]  apply_kind;
  logic [3:0]  apply_aircraft;
  logic [31:0] apply_phase;
  logic [31:0] apply_freq;
  logic [31:0] apply_rate;
  logic [3:0]  add_aircraft;
  logic [31:0] add_base;
  logic [31:0] add_step;
  logic [31:0] add_sum;
  logic [31:0] freq_command;
  logic [31:0] commit_freq;

  // The waiting command is checked again through the command path. The track
  // unit holds cmd_aircraft for six cycles, so at the first due cycle it still
  // names the waiting aircraft, and at the second no load is in flight.
  assign command_timer = load_wait(cmd_aircraft);
  assign command_wait  = cmd_valid & (command_timer != 4'd0);
  assign command_now   = cmd_valid & (command_timer == 4'd0);
  assign pend_due      = pend_timer[0];
  assign pend_apply    = pend_due & (command_timer == 4'd0);
  assign pend_load     = command_wait & (pend_timer == 4'd0);
  assign apply         = pend_apply | command_now;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_timer    <= '0;
      pend_kind     <= '0;
      pend_aircraft <= '0;
      pend_phase    <= '0;
      pend_freq     <= '0;
      pend_rate     <= '0;
      second_wait   <= 1'b0;
    end else begin
      if (pend_load || pend_due)
        pend_timer <= command_timer;
      else
        pend_timer <= pend_timer >> 1;

      if (pend_load) begin
        pend_kind     <= cmd_kind;
        pend_aircraft <= cmd_aircraft;
        pend_phase    <= cmd_phase;
        pend_freq     <= cmd_freq;
        pend_rate     <= cmd_rate;
      end

      if (pend_due)
        second_wait <= 1'b0;
      else if (command_wait && pend_timer != 4'd0)
        second_wait <= 1'b1;
    end
  end

  // A command that waited twice falls due in h+4, up to eight cycles after it
  // arrived. A second command can arrive in that cycle, or in h+2 or h+3 for
  // the same aircraft and wait with it, its fields held by the track unit.
  // Packet commands come at least 11 cycles apart and track updates at least
  // 26, so one of the two is an update. The other takes the apply path and
  // the update takes the adder. An update of another aircraft is written
  // through the commit path, which is idle in h+4. An update of the same
  // aircraft is added to the frequency of a packet command before it, and is
  // overwritten by one after it.
  assign pend_update     = pend_kind == KIND_ADD;
  assign second          = cmd_valid | second_wait;
  assign same_aircraft   = cmd_aircraft == pend_aircraft;
  assign merge           = pend_due & second & ~pend_update & same_aircraft;
  assign split           = pend_due & second & ~same_aircraft;
  assign apply_from_pend = pend_due & ~(second & pend_update);
  assign add_from_pend   = pend_due & ~(second & ~pend_update);

  // The command fields are chosen from registers alone, which keeps the sort
  // of cycle h out of the read-add path of an add command.
  assign apply_kind     = apply_from_pend ? pend_kind : cmd_kind;
  assign apply_aircraft = apply_from_pend ? pend_aircraft : cmd_aircraft;
  assign apply_phase    = apply_from_pend ? pend_phase : cmd_phase;
  assign apply_freq     = apply_from_pend ? pend_freq : cmd_freq;
  assign apply_rate     = apply_from_pend ? pend_rate : cmd_rate;

  assign add_aircraft = add_from_pend ? pend_aircraft : cmd_aircraft;
  assign add_step     = add_from_pend ? pend_freq : cmd_freq;
  assign add_base     = merge ? pend_freq : freq_ref[add_aircraft];
  assign add_sum      = add_base + add_step;

  // a command never meets a commit of its own aircraft, since it waits
  assign freq_command = (apply_kind == KIND_ADD || merge) ? add_sum : apply_freq;
  assign commit_freq  = split ? add_sum : lane_freq;

  // ==========================================================================
  // Lane-state registers, one clock gate per field and aircraft
  // ==========================================================================

  for (genvar aircraft = 0; aircraft < AIRCRAFT; aircraft++) begin : g_state
    logic        commit_here;
    logic        apply_here;
    logic        update_here;
    logic        configure_here;
    logic        rate_here;
    logic        phase_clock;
    logic        freq_clock;
    logic        rate_clock;
    logic        sample_clock;
    logic [31:0] phase_value;
    logic [31:0] freq_value;
    logic [31:0] rate_value;
    logic [15:0] sample_value;
    logic        valid_value;

    assign commit_here    = commit_valid & (commit_aircraft == 4'(aircraft));
    assign apply_here     = apply & (apply_aircraft == 4'(aircraft)) & (apply_kind != 2'd3);
    assign update_here    = split & (add_aircraft == 4'(aircraft));
    assign configure_here = apply_here & (apply_kind == KIND_CONFIGURE);
    assign rate_here      = apply_here & (apply_kind == KIND_POSITION | apply_kind == KIND_CONFIGURE);

    clock_gate u_phase_gate (
      .clk       (clk),
      .enable    (commit_here | configure_here),
      .test_mode (test_mode),
      .gclk      (phase_clock)
    );

    clock_gate u_freq_gate (
      .clk       (clk),
      .enable    (commit_here | apply_here | update_here),
      .test_mode (test_mode),
      .gclk      (freq_clock)
    );

    clock_gate u_rate_gate (
      .clk       (clk),
      .enable    (rate_here),
      .test_mode (test_mode),
      .gclk      (rate_clock)
    );

    clock_gate u_sample_gate (
      .clk       (clk),
      .enable    (commit_here),
      .test_mode (test_mode),
      .gclk      (sample_clock)
    );

    always_ff @(posedge phase_clock or negedge rst_n) begin
      if (!rst_n)
        phase_value <= '0;
      else
        phase_value <= configure_here ? apply_phase : lane_phase;
    end

    always_ff @(posedge freq_clock or negedge rst_n) begin
      if (!rst_n)
        freq_value <= '0;
      else
        freq_value <= apply_here ? freq_command : commit_freq;
    end

    always_ff @(posedge rate_clock or negedge rst_n) begin
      if (!rst_n)
        rate_value <= '0;
      else
        rate_value <= apply_rate;
    end

    always_ff @(posedge sample_clock or negedge rst_n) begin
      if (!rst_n)
        sample_value <= '0;
      else
        sample_value <= commit_sample;
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n)
        valid_value <= 1'b0;
      else if (configure_here)
        valid_value <= 1'b0;
      else if (commit_here)
        valid_value <= 1'b1;
    end

    assign phase_ref[aircraft]  = phase_value;
    assign freq_ref[aircraft]   = freq_value;
    assign rate[aircraft]       = rate_value;
    assign ref_sample[aircraft] = sample_value;
    assign ref_valid[aircraft]  = valid_value;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  // the command path finds the sort winner from the live offsets
  sort_idle_at_batch : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(batch_form & sorting)
  );

  // the waiting command's check is the command path's
  pend_check_shared : assert property (
    @(posedge clk) disable iff (!rst_n)
    !pend_due || command_timer == load_wait(pend_aircraft)
  );

  // a second command waits for the same load as the first
  second_same_load : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(command_wait && pend_timer != 4'd0) || (cmd_aircraft == pend_aircraft && command_timer == pend_timer >> 1)
  );

  second_held : assert property (
    @(posedge clk) disable iff (!rst_n)
    !second_wait || (!cmd_valid && $stable({cmd_kind, cmd_aircraft, cmd_phase, cmd_freq, cmd_rate}))
  );

  // two commands due together are one update and one other, with no load in flight
  pair_kinds : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(pend_due && second) || (pend_update != (cmd_kind == KIND_ADD) && command_timer == 4'd0 && !commit_valid)
  );

endmodule
