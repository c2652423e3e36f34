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
    input  logic        wq_cut,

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

    // ========================================================================
    // Window queue
    // ========================================================================

    logic [3:0] queue_aircraft [QUEUE_DEPTH];
    logic [7:0] queue_symbol   [QUEUE_DEPTH];
    logic [9:0] queue_offset   [QUEUE_DEPTH];
    logic       queue_cut      [QUEUE_DEPTH];
    logic [3:0] queue_head;
    logic [3:0] queue_tail;
    logic [4:0] queue_count;

    logic       queue_empty;
    logic       queue_full;
    logic       queue_write;
    logic       queue_take;
    logic [3:0] head_aircraft;
    logic [7:0] head_symbol;
    logic [9:0] head_offset;
    logic       head_cut;

    assign queue_empty   = queue_count == 5'd0;
    assign queue_full    = queue_count == 5'(QUEUE_DEPTH);
    assign queue_write   = wq_push & ~queue_full;
    assign head_aircraft = queue_aircraft[queue_head];
    assign head_symbol   = queue_symbol[queue_head];
    assign head_offset   = queue_offset[queue_head];
    assign head_cut      = queue_cut[queue_head];

    assign ev_queue_overflow = wq_push & queue_full;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < QUEUE_DEPTH; i++) begin
                queue_aircraft[i] <= '0;
                queue_symbol[i]   <= '0;
                queue_offset[i]   <= '0;
                queue_cut[i]      <= 1'b0;
            end
        end else if (queue_write) begin
            queue_aircraft[queue_tail] <= wq_aircraft;
            queue_symbol[queue_tail]   <= wq_symbol;
            queue_offset[queue_tail]   <= wq_offset;
            queue_cut[queue_tail]      <= wq_cut;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
        end else begin
            if (queue_write)
                queue_tail <= queue_tail + 4'd1;
            if (queue_take)
                queue_head <= queue_head + 4'd1;
            queue_count <= queue_count + 5'(queue_write) - 5'(queue_take);
        end
    end

    // ========================================================================
    // Aircraft flags and seeds
    // ========================================================================

    logic [15:0] prev_valid;
    logic [7:0]  prev_symbol [16];
    logic [9:0]  prev_offset [16];
    logic [14:0] seed        [16];

    logic        head_inter;
    logic [14:0] head_seed;

    assign head_inter = ~queue_empty
                      & prev_valid[head_aircraft]
                      & (prev_symbol[head_aircraft] == head_symbol - 8'd1)
                      & (prev_offset[head_aircraft] == head_offset);
    assign head_seed  = (seed[head_aircraft] == 15'd0) ? 15'd1 : seed[head_aircraft];

    // ========================================================================
    // Group checks
    // ========================================================================

    logic        in_group;
    logic        group_entry;
    logic        group_clean;
    logic        group_cut;
    logic        group_inter;
    logic [3:0]  group_aircraft;
    logic [7:0]  group_symbol;
    logic [9:0]  group_offset;
    logic [5:0]  pilot_count;
    logic [14:0] scrambler;

    logic        first_pilot;
    logic        entry_now;
    logic        cut_now;
    logic        inter_now;
    logic [3:0]  aircraft_now;
    logic [7:0]  symbol_now;
    logic [9:0]  offset_now;
    logic [5:0]  index_now;
    logic        clean_now;
    logic        good_now;
    logic        group_end;
    logic        group_good;
    logic        only_cut;
    logic [14:0] generator;

    assign first_pilot  = pilot_valid & ~in_group;
    assign queue_take   = first_pilot & ~queue_empty;

    assign entry_now    = first_pilot ? ~queue_empty   : group_entry;
    assign cut_now      = first_pilot ? head_cut       : group_cut;
    assign inter_now    = first_pilot ? head_inter     : group_inter;
    assign aircraft_now = first_pilot ? head_aircraft  : group_aircraft;
    assign symbol_now   = first_pilot ? head_symbol    : group_symbol;
    assign offset_now   = first_pilot ? head_offset    : group_offset;
    assign index_now    = first_pilot ? 6'd0           : pilot_count;
    assign generator    = first_pilot ? head_seed      : scrambler;

    // a group is clean while it has an entry, one aircraft and at most 32 pilots
    assign clean_now  = (first_pilot ? ~queue_empty : group_clean)
                      & (pilot_aircraft == aircraft_now)
                      & ~index_now[5];
    assign good_now   = clean_now & ~cut_now;
    assign group_end  = pilot_valid & pilot_last;
    assign group_good = group_end & good_now & (index_now == 6'd31);
    assign only_cut   = clean_now & cut_now & (index_now == 6'd31);

    assign ev_pilot_error = group_end & ~group_good & ~only_cut;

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
            pilot_count    <= '0;
            scrambler      <= '0;
        end else if (pilot_valid) begin
            in_group       <= ~pilot_last;
            group_entry    <= entry_now;
            group_clean    <= clean_now;
            group_cut      <= cut_now;
            group_inter    <= inter_now;
            group_aircraft <= aircraft_now;
            group_symbol   <= symbol_now;
            group_offset   <= offset_now;
            pilot_count    <= index_now[5] ? index_now : index_now + 6'd1;
            scrambler      <= {generator[12:0], generator[14] ^ generator[13], generator[13] ^ generator[12]};
        end
    end

    // previous good group and seed of each aircraft
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            prev_valid <= '0;
            for (int a = 0; a < 16; a++) begin
                prev_symbol[a] <= '0;
                prev_offset[a] <= '0;
                seed[a]        <= '0;
            end
        end else begin
            if (group_end & entry_now) begin
                prev_valid[aircraft_now] <= group_good;
                if (group_good) begin
                    prev_symbol[aircraft_now] <= symbol_now;
                    prev_offset[aircraft_now] <= offset_now;
                end
            end
            // a configuration in the same cycle wins over the group result
            if (cfg_apply) begin
                prev_valid[cfg_aircraft] <= 1'b0;
                seed[cfg_aircraft]       <= cfg_seed;
            end
        end
    end

    // ========================================================================
    // Pilot pipeline
    // ========================================================================

    // bin stage, cycle p+1
    logic        bin_valid;
    logic [63:0] bin_data;
    logic        bin_negate0;
    logic        bin_negate1;
    logic        bin_write;
    logic        bin_read;
    logic        bin_store;
    logic [8:0]  bin_address;
    logic        bin_record;
    logic        bin_first;
    logic        bin_last;
    logic        bin_good;
    logic        bin_inter;
    logic [3:0]  bin_aircraft;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bin_valid    <= 1'b0;
            bin_data     <= '0;
            bin_negate0  <= 1'b0;
            bin_negate1  <= 1'b0;
            bin_write    <= 1'b0;
            bin_read     <= 1'b0;
            bin_store    <= 1'b0;
            bin_address  <= '0;
            bin_record   <= 1'b0;
            bin_first    <= 1'b0;
            bin_last     <= 1'b0;
            bin_good     <= 1'b0;
            bin_inter    <= 1'b0;
            bin_aircraft <= '0;
        end else begin
            bin_valid <= pilot_valid;
            bin_write <= pilot_valid & entry_now & ~index_now[5];
            bin_read  <= pilot_valid & good_now & inter_now;
            if (pilot_valid) begin
                bin_data     <= pilot_data;
                bin_negate0  <= generator[14];
                bin_negate1  <= generator[13];
                bin_store    <= symbol_now[0];
                bin_address  <= {aircraft_now, index_now[4:0]};
                bin_record   <= good_now;
                bin_first    <= index_now == 6'd0;
                bin_last     <= pilot_last;
                bin_good     <= group_good;
                bin_inter    <= inter_now;
                bin_aircraft <= aircraft_now;
            end
        end
    end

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

    logic [63:0] estimate;
    logic [63:0] estimate_next;

    always_comb begin
        for (int antenna = 0; antenna < 2; antenna++) begin
            estimate_next[32*antenna +: 16] = half_sum(bin_data[32*antenna +: 16], bin_negate0,
                                                       bin_data[32*antenna+16 +: 16], bin_negate1);
            estimate_next[32*antenna+16 +: 16] = half_sum(bin_data[32*antenna+16 +: 16], bin_negate0,
                                                          bin_data[32*antenna +: 16], ~bin_negate1);
        end
    end

    // store stage, cycle p+2
    logic       store_write;
    logic       store_read;
    logic       store_select;
    logic [8:0] store_address;
    logic       store_record;
    logic       store_first;
    logic       store_last;
    logic       store_good;
    logic       store_inter;
    logic [3:0] store_aircraft;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            estimate       <= '0;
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
            store_write  <= bin_write;
            store_read   <= bin_read;
            store_record <= bin_valid & bin_record;
            if (bin_valid) begin
                estimate       <= estimate_next;
                store_select   <= bin_store;
                store_address  <= bin_address;
                store_first    <= bin_first;
                store_last     <= bin_last;
                store_good     <= bin_good;
                store_inter    <= bin_inter;
                store_aircraft <= bin_aircraft;
            end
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
    // Estimate stores
    // ========================================================================

    logic        readout_valid;
    logic        readout_cut;
    logic        readout_last;
    logic        readout_store;
    logic [3:0]  readout_aircraft;
    logic [4:0]  readout_word;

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
                           | (readout_valid & ~readout_cut & (readout_store == s[0]));
            mem_address[s] = pilot_access ? store_address : {readout_aircraft, readout_word};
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

    // the estimate register holds a pilot's value until p+5, past the record cycle
    assign cor_h = estimate;
    assign cor_g = record_past_store ? mem_rdata[1] : mem_rdata[0];

    // ========================================================================
    // Readout jobs
    // ========================================================================

    // job of a good group, queued at the end of p_last+1 so that it can start in p_last+3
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
    logic [3:0] job_aircraft [JOB_DEPTH];
    logic       job_store    [JOB_DEPTH];
    logic [5:0] job_count;

    // running job, made at least one request and not yet its last
    logic       run_valid;
    logic       run_cut;
    logic [3:0] run_aircraft;
    logic       run_store;
    logic [4:0] run_word;

    logic [2:0] credit;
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
    logic [1:0]           removed_before [JOB_DEPTH];
    logic [5:0]           job_remaining;

    // a first pilot cuts the readout of its aircraft from the store it will overwrite
    assign cut_check = first_pilot & ~queue_empty;
    assign run_hit   = cut_check & run_valid
                     & (run_aircraft == head_aircraft) & (run_store == head_symbol[0]);

    always_comb begin
        for (int i = 0; i < JOB_DEPTH; i++)
            job_hit[i] = cut_check & (6'(i) < job_count)
                       & (job_aircraft[i] == head_aircraft) & (job_store[i] == head_symbol[0]);
    end

    assign ev_readout_cut = run_hit | (|job_hit);

    // stores taken by a pilot write or inter-pilot read in the next cycle
    assign pilot_busy[0] = (bin_write & ~bin_store) | (bin_read &  bin_store);
    assign pilot_busy[1] = (bin_write &  bin_store) | (bin_read & ~bin_store);

    assign head_dropped  = job_hit[0];
    assign next_present  = job_count > (head_dropped ? 6'd1 : 6'd0);
    assign next_aircraft = head_dropped ? job_aircraft[1] : job_aircraft[0];
    assign next_store    = head_dropped ? job_store[1]    : job_store[0];
    assign want_store    = run_valid ? run_store : next_store;
    assign request       = (run_valid | next_present) & (credit != 3'd0) & ~pilot_busy[want_store];
    assign job_start     = request & ~run_valid;
    assign cut_pending   = run_cut | run_hit;

    // entries removed at or below each position: the dropped one and the started one
    always_comb begin
        for (int i = 0; i < JOB_DEPTH; i++) begin
            logic start_below;
            logic hit_below;
            start_below       = job_start & ((i > 0) | ~head_dropped);
            hit_below         = |(job_hit & JOB_DEPTH'((64'd2 << i) - 64'd1));
            removed_before[i] = 2'(start_below) + 2'(hit_below);
        end
    end

    assign job_remaining = job_count - 6'(removed_before[JOB_DEPTH-1]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < JOB_DEPTH; i++) begin
                job_aircraft[i] <= '0;
                job_store[i]    <= 1'b0;
            end
            job_count <= '0;
        end else begin
            for (int i = 0; i < JOB_DEPTH; i++) begin
                if (job_new & (6'(i) == job_remaining)) begin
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
            job_count <= job_remaining + 6'(job_new);
        end
    end

    // running job and the request register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_valid        <= 1'b0;
            run_cut          <= 1'b0;
            run_aircraft     <= '0;
            run_store        <= 1'b0;
            run_word         <= '0;
            readout_valid    <= 1'b0;
            readout_cut      <= 1'b0;
            readout_last     <= 1'b0;
            readout_store    <= 1'b0;
            readout_aircraft <= '0;
            readout_word     <= '0;
        end else begin
            readout_valid <= request;
            if (run_valid) begin
                if (request) begin
                    readout_cut      <= cut_pending;
                    readout_last     <= cut_pending | (run_word == 5'd31);
                    readout_store    <= run_store;
                    readout_aircraft <= run_aircraft;
                    readout_word     <= run_word;
                    run_word         <= run_word + 5'd1;
                    run_cut          <= 1'b0;
                    run_valid        <= ~cut_pending & (run_word != 5'd31);
                end else begin
                    run_cut <= cut_pending;
                end
            end else if (job_start) begin
                readout_cut      <= 1'b0;
                readout_last     <= 1'b0;
                readout_store    <= next_store;
                readout_aircraft <= next_aircraft;
                readout_word     <= 5'd0;
                run_valid        <= 1'b1;
                run_cut          <= 1'b0;
                run_store        <= next_store;
                run_aircraft     <= next_aircraft;
                run_word         <= 5'd1;
            end
        end
    end

    // ========================================================================
    // Output FIFO and credits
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
            fill_valid <= readout_valid;
            if (readout_valid) begin
                fill_cut      <= readout_cut;
                fill_last     <= readout_last;
                fill_store    <= readout_store;
                fill_aircraft <= readout_aircraft;
            end
        end
    end

    logic [63:0] fill_data;
    logic        taken;

    assign fill_data = fill_cut   ? 64'd0
                     : fill_store ? mem_rdata[1] : mem_rdata[0];
    assign taken     = est_valid & est_ready;

    // credit holds the count of the current cycle, decided one cycle ahead
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            credit <= 3'(FIFO_DEPTH);
        else
            credit <= credit - 3'(request) + 3'(taken);
    end

    // shifting FIFO so that the port is driven by entry 0
    logic [63:0]           fifo_data     [FIFO_DEPTH];
    logic [3:0]            fifo_aircraft [FIFO_DEPTH];
    logic                  fifo_last     [FIFO_DEPTH];
    logic [FIFO_DEPTH-1:0] fifo_full;
    logic [FIFO_DEPTH-1:0] fifo_kept;
    logic [FIFO_DEPTH-1:0] fifo_slot;

    assign fifo_kept = taken ? (fifo_full >> 1) : fifo_full;
    assign fifo_slot = fill_valid ? (~fifo_kept & (fifo_kept << 1 | FIFO_DEPTH'(1))) : '0;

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
                if (fifo_slot[i]) begin
                    fifo_data[i]     <= fill_data;
                    fifo_aircraft[i] <= fill_aircraft;
                    fifo_last[i]     <= fill_last;
                end else if (taken & (i + 1 < FIFO_DEPTH)) begin
                    fifo_data[i]     <= fifo_data[(i+1) % FIFO_DEPTH];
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

endmodule
