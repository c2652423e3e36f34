// ============================================================================
// pilot_estimator.sv  Pilot descrambling, estimate store and readout
// ============================================================================

module pilot_estimator (
    input  logic        clk,
    // the assertions also sample the reset
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic [63:0] pilot_data,
    input  logic [3:0]  pilot_aircraft,
    input  logic        pilot_last,
    input  logic        pilot_valid,

    input  logic        wq_push,
    input  logic [3:0]  wq_aircraft,
    input  logic [7:0]  wq_symbol,
    input  logic [9:0]  wq_offset,
    input  logic [1:0]  wq_epoch,
    input  logic        wq_cut,

    input  logic [31:0] epochs,

    input  logic        cfg_apply,
    input  logic [3:0]  cfg_aircraft,
    input  logic [14:0] cfg_seed,

    output logic [63:0] est_data,
    output logic [3:0]  est_aircraft,
    output logic        est_last,
    output logic        est_valid,
    input  logic        est_ready,

    output logic        cor_valid,
    output logic        cor_first,
    output logic        cor_last,
    output logic        cor_good,
    output logic        cor_inter,
    output logic [3:0]  cor_aircraft,
    output logic [63:0] cor_h,
    output logic [63:0] cor_g,

    output logic        ev_readout_cut,
    output logic        ev_pilot_error,
    output logic        ev_queue_overflow
);

    localparam int QUEUE_DEPTH = 16;
    localparam int JOB_DEPTH   = 32;
    localparam int FIFO_DEPTH  = 4;

    // The pilot port is registered first, so a pilot accepted in cycle p is
    // checked against the window queue and the readout jobs in cycle p+1.
    // The state that these checks read (prev_valid, seeds, readout jobs and
    // credits) is kept one cycle behind the interface cycle numbers. The
    // events and the window queue count are corrected where they must show
    // in the pilot's own cycle.

    // ========================================================================
    // Pilot register
    // ========================================================================

    logic        bin_valid;
    logic [63:0] bin_data;
    logic [3:0]  bin_aircraft;
    logic        bin_last;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid    <= 1'b0;
            bin_data     <= '0;
            bin_aircraft <= '0;
            bin_last     <= 1'b0;
        end else begin
            bin_valid <= pilot_valid;
            if (pilot_valid) begin
                bin_data     <= pilot_data;
                bin_aircraft <= pilot_aircraft;
                bin_last     <= pilot_last;
            end
        end
    end

    // ========================================================================
    // Window queue
    // ========================================================================

    logic [3:0] queue_aircraft [QUEUE_DEPTH];
    logic [7:0] queue_symbol   [QUEUE_DEPTH];
    logic [9:0] queue_offset   [QUEUE_DEPTH];
    logic [1:0] queue_epoch    [QUEUE_DEPTH];
    logic       queue_cut      [QUEUE_DEPTH];
    logic [3:0] queue_head;
    logic [3:0] queue_second;
    logic [3:0] queue_tail;
    logic [4:0] queue_count;
    logic       seen_head;
    logic       seen_second;

    logic       queue_write;
    logic [1:0] queue_pops;
    logic [4:0] queue_left;
    logic [3:0] head_aircraft;
    logic [3:0] second_aircraft;
    logic [4:0] head_key;
    logic [4:0] second_key;

    assign queue_second    = queue_head + 4'd1;
    assign head_aircraft   = head_key[4:1];
    assign second_aircraft = second_key[4:1];

    // The pops of a pilot land a cycle late, so they are taken off the count
    // that a push of this cycle finds.
    assign queue_left        = queue_count - 5'(queue_pops);
    assign queue_write       = wq_push & (queue_count != 5'(QUEUE_DEPTH) + 5'(queue_pops));
    assign ev_queue_overflow = wq_push & ~queue_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_aircraft[i] <= '0;
                queue_symbol[i]   <= '0;
                queue_offset[i]   <= '0;
                queue_epoch[i]    <= '0;
                queue_cut[i]      <= 1'b0;
            end
        end else if (queue_write) begin
            queue_aircraft[queue_tail] <= wq_aircraft;
            queue_symbol[queue_tail]   <= wq_symbol;
            queue_offset[queue_tail]   <= wq_offset;
            queue_epoch[queue_tail]    <= wq_epoch;
            queue_cut[queue_tail]      <= wq_cut;
        end
    end

    // A push in the pilot's own cycle is already in the queue when the pilot
    // is checked a cycle later, and must stay out of its view. The entries
    // that the pilot sees are those left after the pops of the cycle before,
    // so their two flags are registered.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head    <= '0;
            queue_tail    <= '0;
            queue_count   <= '0;
            seen_head     <= 1'b0;
            seen_second   <= 1'b0;
        end else begin
            seen_head     <= queue_left != 5'd0;
            seen_second   <= queue_left >= 5'd2;
            if (queue_write)
                queue_tail <= queue_tail + 4'd1;
            queue_head  <= queue_head + 4'(queue_pops);
            queue_count <= queue_count + 5'(queue_write) - 5'(queue_pops);
        end
    end

    // The keys of the next head and second entry are read from the queue a
    // cycle early, so that the cut check of a pilot starts from registers.
    // An entry written in this cycle is taken from the push instead.
    logic [4:0] ahead_key [4];
    logic [3:0] ahead_index;

    always_comb begin
        for (int p = 0; p < 4; p++) begin
            ahead_index  = queue_head + 4'(p);
            ahead_key[p] = {queue_aircraft[ahead_index], queue_symbol[ahead_index][0]};
            if (queue_write & (queue_tail == ahead_index))
                ahead_key[p] = {wq_aircraft, wq_symbol[0]};
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_key   <= '0;
            second_key <= '0;
        end else begin
            head_key   <= ahead_key[queue_pops];
            second_key <= ahead_key[queue_pops + 2'd1];
        end
    end

    // Copies of the two aircraft numbers address the previous groups and
    // the seeds, several hundred loads, and leave the compares to the keys.
    // Flat synthesis merges equal registers, so the keys and copies are kept.
    logic [3:0] head_prev_select;
    logic [3:0] second_prev_select;
    logic [3:0] head_seed_select;
    logic [3:0] second_seed_select;

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_prev_select   <= '0;
            second_prev_select <= '0;
        end else begin
            head_prev_select   <= ahead_key[queue_pops][4:1];
            second_prev_select <= ahead_key[queue_pops + 2'd1][4:1];
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_seed_select   <= '0;
            second_seed_select <= '0;
        end else begin
            head_seed_select   <= ahead_key[queue_pops][4:1];
            second_seed_select <= ahead_key[queue_pops + 2'd1][4:1];
        end
    end

    // ========================================================================
    // Aircraft flags and seeds
    // ========================================================================

    // A configuration takes effect a cycle late here, in step with the pilot
    // register, so that a pilot still sees the state of its own cycle.
    logic        config_apply;
    logic [3:0]  config_aircraft;
    logic [14:0] config_seed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_apply    <= 1'b0;
            config_aircraft <= '0;
            config_seed     <= '0;
        end else begin
            config_apply <= cfg_apply;
            if (cfg_apply) begin
                config_aircraft <= cfg_aircraft;
                config_seed     <= (cfg_seed == 15'd0) ? 15'd1 : cfg_seed;
            end
        end
    end

    logic [15:0] prev_valid;
    logic [7:0]  prev_symbol [16];
    logic [9:0]  prev_offset [16];
    logic [1:0]  prev_epoch  [16];
    logic [14:0] seed        [16];

    // ========================================================================
    // Group checks, cycle p+1
    // ========================================================================

    logic        in_group;
    logic        group_entry;
    logic        group_clean;
    logic        group_cut;
    logic        group_inter;
    logic [3:0]  group_aircraft;
    logic [7:0]  group_symbol;
    logic [9:0]  group_offset;
    logic [1:0]  group_epoch;
    logic [5:0]  pilot_count;
    logic [14:0] scrambler;
    logic [1:0]  epoch_at_pilot;

    logic        first_pilot;
    logic        found;
    logic        take_second;
    logic [3:0]  entry_aircraft;
    logic [7:0]  entry_symbol;
    logic [9:0]  entry_offset;
    logic [1:0]  entry_epoch;
    logic        entry_cut;
    logic        entry_inter;
    logic [14:0] entry_seed;
    logic        head_inter;
    logic        second_inter;

    // Both candidate entries are checked at once, and the aircraft of the
    // registered pilot picks one late.
    assign head_inter   = prev_valid[head_prev_select]
                        & (prev_symbol[head_prev_select] == queue_symbol[queue_head] - 8'd1)
                        & (prev_offset[head_prev_select] == queue_offset[queue_head])
                        & (prev_epoch[head_prev_select] == queue_epoch[queue_head]);
    assign second_inter = prev_valid[second_prev_select]
                        & (prev_symbol[second_prev_select] == queue_symbol[queue_second] - 8'd1)
                        & (prev_offset[second_prev_select] == queue_offset[queue_second])
                        & (prev_epoch[second_prev_select] == queue_epoch[queue_second]);

    // first pilot: the head entry, or the second when only that one matches
    assign first_pilot    = bin_valid & ~in_group;
    assign found          = seen_head;
    assign take_second    = seen_second
                          & (bin_aircraft != head_aircraft)
                          & (bin_aircraft == second_aircraft);
    assign queue_pops     = (first_pilot & found) ? 2'd1 + 2'(take_second) : 2'd0;
    assign entry_aircraft = take_second ? second_aircraft              : head_aircraft;
    assign entry_symbol   = take_second ? queue_symbol[queue_second]   : queue_symbol[queue_head];
    assign entry_offset   = take_second ? queue_offset[queue_second]   : queue_offset[queue_head];
    assign entry_epoch    = take_second ? queue_epoch[queue_second]    : queue_epoch[queue_head];
    assign entry_cut      = take_second ? queue_cut[queue_second]      : queue_cut[queue_head];
    assign entry_inter    = found & (take_second ? second_inter : head_inter);
    assign entry_seed     = take_second ? seed[second_seed_select] : seed[head_seed_select];

    logic        entry_now;
    logic        cut_now;
    logic        inter_now;
    logic [3:0]  aircraft_now;
    logic [7:0]  symbol_now;
    logic [9:0]  offset_now;
    logic [1:0]  epoch_now;
    logic [5:0]  index_now;
    logic [14:0] generator;
    logic        clean_now;
    logic        good_now;
    logic        group_end;
    logic        group_good;
    logic        group_current;

    assign entry_now    = first_pilot ? found          : group_entry;
    assign cut_now      = first_pilot ? entry_cut      : group_cut;
    assign inter_now    = first_pilot ? entry_inter    : group_inter;
    assign aircraft_now = first_pilot ? entry_aircraft : group_aircraft;
    assign symbol_now   = first_pilot ? entry_symbol   : group_symbol;
    assign offset_now   = first_pilot ? entry_offset   : group_offset;
    assign epoch_now    = first_pilot ? entry_epoch    : group_epoch;
    assign index_now    = first_pilot ? 6'd0           : pilot_count;
    assign generator    = first_pilot ? entry_seed     : scrambler;

    // a group is clean while it has an entry, one aircraft and at most 32 pilots
    assign clean_now     = (first_pilot ? found : group_clean)
                         & (bin_aircraft == aircraft_now)
                         & ~index_now[5];
    assign good_now      = clean_now & ~cut_now;
    assign group_end     = bin_valid & bin_last;
    assign group_good    = group_end & good_now & (index_now == 6'd31);
    assign group_current = epoch_now == epoch_at_pilot;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            in_group       <= 1'b0;
            group_entry    <= 1'b0;
            group_clean    <= 1'b0;
            group_cut      <= 1'b0;
            group_inter    <= 1'b0;
            group_aircraft <= '0;
            group_symbol   <= '0;
            group_offset   <= '0;
            group_epoch    <= '0;
            pilot_count    <= '0;
            scrambler      <= '0;
        end else if (bin_valid) begin
            in_group       <= ~bin_last;
            group_entry    <= entry_now;
            group_clean    <= clean_now;
            group_cut      <= cut_now;
            group_inter    <= inter_now;
            group_aircraft <= aircraft_now;
            group_symbol   <= symbol_now;
            group_offset   <= offset_now;
            group_epoch    <= epoch_now;
            pilot_count    <= index_now[5] ? index_now : index_now + 6'd1;
            scrambler      <= {generator[12:0], generator[14] ^ generator[13], generator[13] ^ generator[12]};
        end
    end

    // The epoch is judged in the cycle of the last pilot. Only a group of 32
    // pilots can be good, so the group register already names its aircraft.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            epoch_at_pilot <= '0;
        else
            epoch_at_pilot <= epochs[2*group_aircraft +: 2];
    end

    // previous good group and seed of each aircraft
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_valid <= '0;
            for (int a = 0; a < 16; a++) begin
                prev_symbol[a] <= '0;
                prev_offset[a] <= '0;
                prev_epoch[a]  <= '0;
                seed[a]        <= 15'd1;
            end
        end else begin
            // a group of an older configuration leaves the flag as it is
            if (group_end & entry_now & ~group_good)
                prev_valid[aircraft_now] <= 1'b0;
            if (group_good & group_current) begin
                prev_valid[aircraft_now]  <= 1'b1;
                prev_symbol[aircraft_now] <= symbol_now;
                prev_offset[aircraft_now] <= offset_now;
                prev_epoch[aircraft_now]  <= epoch_now;
            end
            // a configuration in the same cycle wins over the group result
            if (config_apply) begin
                prev_valid[config_aircraft] <= 1'b0;
                seed[config_aircraft]       <= config_seed;
            end
        end
    end

    // ========================================================================
    // Pilot pipeline
    // ========================================================================

    // descrambled estimate: sat16((x*sx + y*sy) >> 1)
    function automatic logic [15:0] half_sum(input logic [15:0] x, input logic negate_x,
                                             input logic [15:0] y, input logic negate_y);
        logic signed [17:0] term_x;
        logic signed [17:0] term_y;
        logic signed [16:0] half;
        term_x = negate_x ? -18'(signed'(x)) : 18'(signed'(x));
        term_y = negate_y ? -18'(signed'(y)) : 18'(signed'(y));
        half   = 17'((term_x + term_y) >>> 1);
        if (half > 17'sd32767)
            half_sum = 16'h7fff;
        else if (half < -17'sd32768)
            half_sum = 16'h8000;
        else
            half_sum = half[15:0];
    endfunction

    // store stage, cycle p+2
    logic [1:0]  store_negate;
    logic        store_write;
    logic        store_read;
    logic        store_select;
    logic [8:0]  store_address;
    logic        store_record;
    logic        store_first;
    logic        store_last;
    logic        store_good;
    logic        store_inter;
    logic [3:0]  store_aircraft;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            store_negate   <= '0;
            store_write    <= 1'b0;
            store_read     <= 1'b0;
            store_select   <= 1'b0;
            store_address  <= '0;
            store_record   <= 1'b0;
            store_first    <= 1'b0;
            store_last     <= 1'b0;
            store_good     <= 1'b0;
            store_inter    <= 1'b0;
            store_aircraft <= '0;
        end else begin
            store_write  <= bin_valid & entry_now & ~index_now[5];
            store_read   <= bin_valid & good_now & inter_now;
            store_record <= bin_valid & good_now;
            if (bin_valid) begin
                store_negate   <= generator[14:13];
                store_select   <= symbol_now[0];
                store_address  <= {aircraft_now, index_now[4:0]};
                store_first    <= index_now == 6'd0;
                store_last     <= bin_last;
                store_good     <= group_good & group_current;
                store_inter    <= inter_now;
                store_aircraft <= aircraft_now;
            end
        end
    end

    // The estimate is formed in the store stage from the pilot register,
    // which holds the pilot until p+4 because pilots come at least four
    // cycles apart. It must stay valid through the record cycle p+3.
    logic [63:0] estimate;

    always_comb begin
        for (int antenna = 0; antenna < 2; antenna++) begin
            estimate[32*antenna +: 16]    = half_sum(bin_data[32*antenna +: 16], store_negate[1],
                                                     bin_data[32*antenna+16 +: 16], store_negate[0]);
            estimate[32*antenna+16 +: 16] = half_sum(bin_data[32*antenna+16 +: 16], store_negate[1],
                                                     bin_data[32*antenna +: 16], ~store_negate[0]);
        end
    end

    // record stage, cycle p+3
    logic record_past_store;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cor_valid         <= 1'b0;
            cor_first         <= 1'b0;
            cor_last          <= 1'b0;
            cor_good          <= 1'b0;
            cor_inter         <= 1'b0;
            cor_aircraft      <= '0;
            record_past_store <= 1'b0;
        end else begin
            cor_valid <= store_record;
            if (store_record) begin
                cor_first         <= store_first;
                cor_last          <= store_last;
                cor_good          <= store_good;
                cor_inter         <= store_inter;
                cor_aircraft      <= store_aircraft;
                record_past_store <= ~store_select;
            end
        end
    end

    // ========================================================================
    // Readout jobs
    // ========================================================================

    // A readout request is decided and sent to the store in its own cycle c,
    // with the pilot of cycle c-1 already in the pilot register.

    // job of a good group, queued at the end of p_last+2 so that it can start in p_last+3
    logic       job_new;
    logic [3:0] job_new_aircraft;
    logic       job_new_store;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_new          <= 1'b0;
            job_new_aircraft <= '0;
            job_new_store    <= 1'b0;
        end else begin
            job_new <= group_good;
            if (group_good) begin
                job_new_aircraft <= aircraft_now;
                job_new_store    <= symbol_now[0];
            end
        end
    end

    // queued jobs, oldest at entry 0; at most one per aircraft and store
    logic [3:0]           job_aircraft [JOB_DEPTH];
    logic                 job_store    [JOB_DEPTH];
    logic [5:0]           job_count;
    logic [JOB_DEPTH-1:0] job_queued;

    // running job, made at least one request and not yet its last
    logic       run_valid;
    logic       run_cut;
    logic [3:0] run_aircraft;
    logic       run_store;
    logic [4:0] run_word;

    logic [2:0] credit;
    logic       taken;
    logic       taken_before;
    logic [1:0] pilot_busy;

    logic                 cut_check;
    logic                 run_hit;
    logic [JOB_DEPTH-1:0] job_hit;
    logic                 head_dropped;
    logic                 next_present;
    logic [3:0]           next_aircraft;
    logic                 next_store;
    logic                 want_store;
    logic                 request;
    logic                 job_start;
    logic                 cut_pending;
    logic                 request_cut;
    logic                 request_last;
    logic [3:0]           request_aircraft;
    logic [4:0]           request_word;
    logic [1:0]           removed_before [JOB_DEPTH];
    logic [1:0]           removed;
    logic [5:0]           job_remaining;
    logic [JOB_DEPTH-1:0] head_match;
    logic [JOB_DEPTH-1:0] second_match;
    logic [JOB_DEPTH-1:0] head_below;
    logic [JOB_DEPTH-1:0] second_below;
    logic                 request_kept;
    logic                 request_dropped;

    // a first pilot cuts the readout of its aircraft from the store it will overwrite
    assign cut_check = first_pilot & found;
    assign run_hit   = cut_check & run_valid
                     & (take_second ? ({run_aircraft, run_store} == second_key)
                                    : ({run_aircraft, run_store} == head_key));

    // Every job is matched against both keys from registers, and the
    // aircraft of the pilot picks one of the results late.
    always_comb begin
        for (int i = 0; i < JOB_DEPTH; i++) begin
            head_match[i]   = (6'(i) < job_count) & ({job_aircraft[i], job_store[i]} == head_key);
            second_match[i] = (6'(i) < job_count) & ({job_aircraft[i], job_store[i]} == second_key);
        end

        for (int i = 0; i < JOB_DEPTH; i++) begin
            head_below[i]   = |(head_match & JOB_DEPTH'((64'd2 << i) - 64'd1));
            second_below[i] = |(second_match & JOB_DEPTH'((64'd2 << i) - 64'd1));
        end
    end

    assign job_hit = cut_check ? (take_second ? second_match : head_match) : '0;

    // stores taken by a pilot write or inter-pilot read in this cycle
    assign pilot_busy[0] = (store_write & ~store_select) | (store_read &  store_select);
    assign pilot_busy[1] = (store_write &  store_select) | (store_read & ~store_select);

    // the credit register holds the count of the cycle before
    assign head_dropped     = job_hit[0];
    assign next_present     = job_count > (head_dropped ? 6'd1 : 6'd0);
    assign next_aircraft    = head_dropped ? job_aircraft[1] : job_aircraft[0];
    assign next_store       = head_dropped ? job_store[1]    : job_store[0];
    assign want_store       = run_valid ? run_store : next_store;

    // The request is formed for both outcomes of the cut of the head job,
    // which comes late.
    assign request_kept     = (run_valid | (job_count > 6'd0)) & (credit != 3'd0)
                            & ~pilot_busy[run_valid ? run_store : job_store[0]];
    assign request_dropped  = (run_valid | (job_count > 6'd1)) & (credit != 3'd0)
                            & ~pilot_busy[run_valid ? run_store : job_store[1]];
    assign request          = head_dropped ? request_dropped : request_kept;
    assign job_start        = request & ~run_valid;
    assign cut_pending      = run_cut | run_hit;
    assign request_cut      = run_valid & cut_pending;
    assign request_last     = run_valid & (cut_pending | (run_word == 5'd31));
    assign request_aircraft = run_valid ? run_aircraft : next_aircraft;
    assign request_word     = run_valid ? run_word : 5'd0;

    // entries removed at or below each position: the dropped one and the started one
    always_comb begin
        for (int i = 0; i < JOB_DEPTH; i++) begin
            logic start_below;
            logic hit_below;
            start_below       = job_start & ((i > 0) | ~head_dropped);
            hit_below         = cut_check & (take_second ? second_below[i] : head_below[i]);
            removed_before[i] = 2'(start_below) + 2'(hit_below);
        end
    end

    assign removed       = removed_before[JOB_DEPTH-1];
    assign job_remaining = job_count - 6'(removed);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < JOB_DEPTH; i++) begin
                job_aircraft[i] <= '0;
                job_store[i]    <= 1'b0;
            end
            job_count <= '0;
        end else begin
            // The new job's place is decoded from the count register for
            // each number of removed jobs, which is known late.
            for (int i = 0; i < JOB_DEPTH; i++) begin
                if (job_new & ((removed == 2'd0) ? (job_count == 6'(i))
                             : (removed == 2'd1) ? (job_count == 6'(i + 1))
                                                 : (job_count == 6'(i + 2)))) begin
                    job_aircraft[i] <= job_new_aircraft;
                    job_store[i]    <= job_new_store;
                end else if (removed_before[i] == 2'd0) begin
                    job_aircraft[i] <= job_aircraft[i];
                    job_store[i]    <= job_store[i];
                end else if ((i + 1 < JOB_DEPTH) && (removed_before[(i+1) % JOB_DEPTH] == 2'd1)) begin
                    job_aircraft[i] <= job_aircraft[(i+1) % JOB_DEPTH];
                    job_store[i]    <= job_store[(i+1) % JOB_DEPTH];
                end else if (i + 2 < JOB_DEPTH) begin
                    job_aircraft[i] <= job_aircraft[(i+2) % JOB_DEPTH];
                    job_store[i]    <= job_store[(i+2) % JOB_DEPTH];
                end
            end
            case (removed)
                2'd0:    job_count <= job_count + 6'(job_new);
                2'd1:    job_count <= job_count + 6'(job_new) - 6'd1;
                default: job_count <= job_count + 6'(job_new) - 6'd2;
            endcase
        end
    end

    // running job
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_valid    <= 1'b0;
            run_cut      <= 1'b0;
            run_aircraft <= '0;
            run_store    <= 1'b0;
            run_word     <= '0;
        end else if (run_valid) begin
            if (request) begin
                run_word  <= run_word + 5'd1;
                run_cut   <= 1'b0;
                run_valid <= ~request_last;
            end else begin
                run_cut <= cut_pending;
            end
        end else if (job_start) begin
            run_valid    <= 1'b1;
            run_cut      <= 1'b0;
            run_store    <= next_store;
            run_aircraft <= next_aircraft;
            run_word     <= 5'd1;
        end
    end

    // credits
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit       <= 3'(FIFO_DEPTH);
            taken_before <= 1'b0;
        end else begin
            credit       <= credit - 3'(request) + 3'(taken_before);
            taken_before <= taken;
        end
    end

    // ========================================================================
    // Readout cut event, cycle p
    // ========================================================================

    // Jobs queued, by aircraft and store, kept beside the job queue so that the
    // event of a first pilot can be raised in the pilot's own cycle.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_queued <= '0;
        end else begin
            if (job_start)
                job_queued[{next_aircraft, next_store}] <= 1'b0;
            if (|job_hit)
                job_queued[take_second ? second_key : head_key] <= 1'b0;
            if (job_new)
                job_queued[{job_new_aircraft, job_new_store}] <= 1'b1;
        end
    end

    // A running job that makes its last request in this cycle has ended for
    // a pilot of this cycle. The pilot register is empty in a pilot's own
    // cycle, since pilots come at least four cycles apart, so no cut from it
    // is pending and the request needs only the run's own conditions here.
    logic run_ends;
    logic run_open;
    logic head_open;
    logic second_open;
    logic port_first;
    logic port_second;

    assign run_ends    = (run_cut | (run_word == 5'd31)) & (credit != 3'd0) & ~pilot_busy[run_store];
    assign run_open    = run_valid & ~run_ends;
    assign head_open   = job_queued[head_key]   | (run_open & ({run_aircraft, run_store} == head_key));
    assign second_open = job_queued[second_key] | (run_open & ({run_aircraft, run_store} == second_key));

    assign port_first  = pilot_valid & ~in_group & (queue_count != 5'd0);
    assign port_second = (queue_count >= 5'd2)
                       & (pilot_aircraft != head_aircraft)
                       & (pilot_aircraft == second_aircraft);

    assign ev_readout_cut = port_first & (port_second ? second_open : head_open);

    // ========================================================================
    // Pilot error event, cycle p
    // ========================================================================

    // good and cut-only groups raise nothing; both need 32 clean pilots
    assign ev_pilot_error = pilot_valid & pilot_last
                          & ~(in_group & group_clean
                              & (pilot_aircraft == group_aircraft)
                              & (pilot_count == 6'd31));

    // ========================================================================
    // Estimate stores
    // ========================================================================

    logic [1:0]  mem_enable;
    logic [1:0]  mem_write;
    logic [8:0]  mem_address [2];
    logic [63:0] mem_rdata   [2];

    always_comb begin
        for (int s = 0; s < 2; s++) begin
            logic pilot_access;
            pilot_access   = (store_write & (store_select == s[0]))
                           | (store_read  & (store_select != s[0]));
            mem_write[s]   = store_write & (store_select == s[0]);
            mem_enable[s]  = pilot_access
                           | (request & ~request_cut & (want_store == s[0]));
            mem_address[s] = pilot_access ? store_address : {request_aircraft, request_word};
        end
    end

    sram_512x64 est_store0 (
        .clk   (clk),
        .enable(mem_enable[0]),
        .write (mem_write[0]),
        .addr  (mem_address[0]),
        .wdata (estimate),
        .rdata (mem_rdata[0])
    );

    sram_512x64 est_store1 (
        .clk   (clk),
        .enable(mem_enable[1]),
        .write (mem_write[1]),
        .addr  (mem_address[1]),
        .wdata (estimate),
        .rdata (mem_rdata[1])
    );

    assign cor_h = estimate;
    assign cor_g = record_past_store ? mem_rdata[1] : mem_rdata[0];

    // ========================================================================
    // Output FIFO
    // ========================================================================

    logic       fill_valid;
    logic       fill_cut;
    logic       fill_last;
    logic       fill_store;
    logic [3:0] fill_aircraft;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_valid    <= 1'b0;
            fill_cut      <= 1'b0;
            fill_last     <= 1'b0;
            fill_store    <= 1'b0;
            fill_aircraft <= '0;
        end else begin
            fill_valid <= request;
            if (request) begin
                fill_cut      <= request_cut;
                fill_last     <= request_last;
                fill_store    <= want_store;
                fill_aircraft <= request_aircraft;
            end
        end
    end

    assign taken = est_valid & est_ready;

    // shifting FIFO so that the port is driven by entry 0, which keeps the
    // last word shown while the FIFO is empty
    logic [63:0]           fifo_data     [FIFO_DEPTH];
    logic [3:0]            fifo_aircraft [FIFO_DEPTH];
    logic                  fifo_last     [FIFO_DEPTH];
    logic [FIFO_DEPTH-1:0] fifo_full;
    logic [FIFO_DEPTH-1:0] fifo_kept;
    logic [FIFO_DEPTH-1:0] fifo_slot;
    logic [FIFO_DEPTH-1:0] fifo_shift;
    logic [FIFO_DEPTH-1:0] fill_from0;
    logic [FIFO_DEPTH-1:0] fill_from1;
    logic [63:0]           fifo_next     [FIFO_DEPTH];

    assign fifo_kept  = taken ? (fifo_full >> 1) : fifo_full;
    assign fifo_slot  = fill_valid ? (~fifo_kept & (fifo_kept << 1 | FIFO_DEPTH'(1))) : '0;
    assign fifo_shift = taken ? (fifo_full >> 1) : '0;

    // Each entry takes a read word straight from its store under a select of
    // its own, with the cut folded in, which leaves a single AND-OR level
    // after the macro outputs.
    assign fill_from0 = fifo_slot & {FIFO_DEPTH{~fill_cut & ~fill_store}};
    assign fill_from1 = fifo_slot & {FIFO_DEPTH{~fill_cut & fill_store}};

    always_comb begin
        for (int i = 0; i < FIFO_DEPTH; i++)
            fifo_next[i] = (mem_rdata[0] & {64{fill_from0[i]}})
                         | (mem_rdata[1] & {64{fill_from1[i]}})
                         | (fifo_data[(i+1) % FIFO_DEPTH] & {64{~fifo_slot[i]}});
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                fifo_data[i]     <= '0;
                fifo_aircraft[i] <= '0;
                fifo_last[i]     <= 1'b0;
            end
            fifo_full <= '0;
        end else begin
            for (int i = 0; i < FIFO_DEPTH; i++) begin
                if (fifo_slot[i] | fifo_shift[i])
                    fifo_data[i] <= fifo_next[i];
                if (fifo_slot[i]) begin
                    fifo_aircraft[i] <= fill_aircraft;
                    fifo_last[i]     <= fill_last;
                end else if (fifo_shift[i]) begin
                    fifo_aircraft[i] <= fifo_aircraft[(i+1) % FIFO_DEPTH];
                    fifo_last[i]     <= fifo_last[(i+1) % FIFO_DEPTH];
                end
            end
            fifo_full <= fifo_kept | fifo_slot;
        end
    end

    assign est_valid    = fifo_full[0];
    assign est_data     = fifo_data[0];
    assign est_aircraft = fifo_aircraft[0];
    assign est_last     = fifo_last[0];

    // ========================================================================
    // Checks
    // ========================================================================

    // one job per aircraft and store at most, so the job queue never overflows
    job_queue_room : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(job_new & (job_remaining == 6'(JOB_DEPTH)))
    );

    // credits keep the output FIFO from overflowing
    fifo_room : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(fill_valid & fifo_kept[FIFO_DEPTH-1])
    );

    // the event of a first pilot and the cut made a cycle later agree
    logic readout_cut_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            readout_cut_seen <= 1'b0;
        else
            readout_cut_seen <= ev_readout_cut;
    end

    readout_cut_agrees : assert property (
        @(posedge clk) disable iff (!rst_n)
        readout_cut_seen == (run_hit | (|job_hit))
    );

endmodule
