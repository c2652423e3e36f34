// ============================================================================
// track_unit.sv  Angle units, track loops and operation sequencer
// ============================================================================

module track_unit (
    input  logic         clk,
    // the assertions also sample the reset
    /* verilator lint_off SYNCASYNCNET */
    input  logic         rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic         corr_done,
    input  logic [3:0]   corr_aircraft,
    input  logic         corr_inter,
    input  logic [39:0]  corr_ct_re,
    input  logic [39:0]  corr_ct_im,
    input  logic [39:0]  corr_cf_re,
    input  logic [39:0]  corr_cf_im,

    input  logic         op_valid,
    input  logic         op_kind,
    input  logic [3:0]   op_aircraft,
    // payload bits that carry no field
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0]  op_word1,
    input  logic [31:0]  op_word2,
    input  logic [31:0]  op_word3,
    input  logic [31:0]  op_word4,
    input  logic [31:0]  op_word5,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic         op_done,
    output logic [15:0]  active,
    output logic [159:0] offsets,
    output logic [31:0]  epochs,

    output logic         cmd_valid,
    output logic [1:0]   cmd_kind,
    output logic [3:0]   cmd_aircraft,
    output logic [31:0]  cmd_phase,
    output logic [31:0]  cmd_freq,
    output logic [31:0]  cmd_rate,

    output logic         cfg_apply,
    output logic [3:0]   cfg_aircraft,
    output logic [14:0]  cfg_seed,

    output logic         update_done
);

    // ========================================================================
    // Angle units
    // ========================================================================

    // t(i) = round(65536 atan(2^-i) / (2 pi)), angle in 2^-16 turn
    function automatic logic [15:0] arctangent(input logic [3:0] step);
        case (step)
            4'd0:    arctangent = 16'd8192;
            4'd1:    arctangent = 16'd4836;
            4'd2:    arctangent = 16'd2555;
            4'd3:    arctangent = 16'd1297;
            4'd4:    arctangent = 16'd651;
            4'd5:    arctangent = 16'd326;
            4'd6:    arctangent = 16'd163;
            4'd7:    arctangent = 16'd81;
            4'd8:    arctangent = 16'd41;
            4'd9:    arctangent = 16'd20;
            4'd10:   arctangent = 16'd10;
            4'd11:   arctangent = 16'd5;
            default: arctangent = 16'd0;
        endcase
    endfunction

    // smallest shift that brings both parts into 16 bits
    function automatic logic [4:0] normal_shift(input logic [39:0] x, input logic [39:0] y);
        normal_shift = 5'd0;
        for (int j = 15; j <= 38; j++)
            if ((x[j] != x[39]) || (y[j] != y[39]))
                normal_shift = 5'(j - 14);
    endfunction

    logic [39:0]        corr_x [2];
    logic [39:0]        corr_y [2];
    logic signed [17:0] angle_x [2];
    logic signed [17:0] angle_y [2];
    logic [15:0]        angle_z [2];
    logic [3:0]         angle_step;
    logic [3:0]         iteration;
    logic               update_arrive;
    logic [3:0]         update_aircraft;
    logic               update_inter;

    assign corr_x[0]     = corr_ct_re;
    assign corr_y[0]     = corr_ct_im;
    assign corr_x[1]     = corr_cf_re;
    assign corr_y[1]     = corr_cf_im;
    assign update_arrive = angle_step == 4'd13;

    // steps 1 to 12 iterate, the update arrives at step 13 (cycle p_last + 23)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            angle_step      <= '0;
            iteration       <= '0;
            update_aircraft <= '0;
            update_inter    <= 1'b0;
        end else if (corr_done) begin
            angle_step      <= 4'd1;
            iteration       <= '0;
            update_aircraft <= corr_aircraft;
            update_inter    <= corr_inter;
        end else if (angle_step != 4'd0) begin
            angle_step <= update_arrive ? 4'd0 : angle_step + 4'd1;
            iteration  <= iteration + 4'd1;
        end
    end

    logic signed [17:0] start_x [2];
    logic signed [17:0] start_y [2];
    logic signed [17:0] step_x  [2];
    logic signed [17:0] step_y  [2];

    // normalization and iteration shifts
    always_comb begin
        for (int u = 0; u < 2; u++) begin
            logic [4:0] shift;
            shift      = normal_shift(corr_x[u], corr_y[u]);
            start_x[u] = 18'(16'($signed(corr_x[u]) >>> shift));
            start_y[u] = 18'(16'($signed(corr_y[u]) >>> shift));
            step_x[u]  = angle_x[u] >>> iteration;
            step_y[u]  = angle_y[u] >>> iteration;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int u = 0; u < 2; u++) begin
                angle_x[u] <= '0;
                angle_y[u] <= '0;
                angle_z[u] <= '0;
            end
        end else begin
            for (int u = 0; u < 2; u++) begin
                if (corr_done) begin
                    // pre-rotation by a half turn into the right half plane
                    angle_x[u] <= corr_x[u][39] ? -start_x[u] : start_x[u];
                    angle_y[u] <= corr_x[u][39] ? -start_y[u] : start_y[u];
                    angle_z[u] <= corr_x[u][39] ? 16'h8000 : 16'h0000;
                end else if ((angle_step != 4'd0) && (angle_step <= 4'd12)) begin
                    if (!angle_y[u][17]) begin
                        angle_x[u] <= angle_x[u] + step_y[u];
                        angle_y[u] <= angle_y[u] - step_x[u];
                        angle_z[u] <= angle_z[u] + arctangent(iteration);
                    end else begin
                        angle_x[u] <= angle_x[u] - step_y[u];
                        angle_y[u] <= angle_y[u] + step_x[u];
                        angle_z[u] <= angle_z[u] - arctangent(iteration);
                    end
                end
            end
        end
    end

    // ========================================================================
    // Operation sequencer
    // ========================================================================

    // op_step is the cycle of the operation in progress (2 to 6), 0 when idle.
    // op_kind, op_aircraft and op_word1 to op_word5 are read until the sixth
    // cycle and must hold from op_valid until op_done.
    logic [2:0] op_step;
    logic       update_wait;
    logic       packet_wait;
    logic       packet_older;
    logic       update_ready;
    logic       packet_ready;
    logic       choose_packet;
    logic       start;
    logic       start_update;
    logic [3:0] start_aircraft;
    logic       start_config;

    assign update_ready   = update_wait | update_arrive;
    assign packet_ready   = packet_wait | op_valid;
    // older first; an update and a packet operation arriving together run update first
    assign choose_packet  = packet_ready
                          & ~(update_ready & ~(packet_wait & (~update_wait | packet_older)));
    assign start          = (op_step == 3'd0) & (update_ready | packet_ready);
    assign start_update   = start & ~choose_packet;
    assign start_aircraft = choose_packet ? op_aircraft : update_aircraft;
    assign start_config   = choose_packet & (op_kind == 1'b0);

    logic       run_update;
    logic       run_config;
    logic       run_position;
    logic       run_inter;
    logic       run_known;
    logic [3:0] run_aircraft;
    logic [15:0] written;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_step      <= '0;
            update_wait  <= 1'b0;
            packet_wait  <= 1'b0;
            packet_older <= 1'b0;
            run_update   <= 1'b0;
            run_config   <= 1'b0;
            run_position <= 1'b0;
            run_inter    <= 1'b0;
            run_known    <= 1'b0;
            run_aircraft <= '0;
        end else begin
            update_wait <= update_ready & ~start_update;
            packet_wait <= packet_ready & ~(start & choose_packet);
            if (op_valid)
                packet_older <= ~update_ready;
            if (start) begin
                op_step      <= 3'd2;
                run_update   <= ~choose_packet;
                run_config   <= start_config;
                run_position <= choose_packet & (op_kind == 1'b1);
                run_inter    <= ~choose_packet & update_inter;
                run_known    <= written[start_aircraft];
                run_aircraft <= start_aircraft;
            end else if (op_step != 3'd0) begin
                op_step <= (op_step == 3'd6) ? 3'd0 : op_step + 3'd1;
            end
        end
    end

    // ========================================================================
    // Track store
    // ========================================================================

    // Words of an aircraft (16 reserved, three used):
    //   w0  {f_corr, f_integ}
    //   w1  {t_corr, t_integ}
    //   w2  {angle of Cf, angle of Ct, ki_t, kp_t, ki_f, kp_f, offset_pred}
    //       63:48        47:32        31:28 27:24 23:20 19:16 15:0
    // Every operation reads w2, w1, w0 in its cycles 1 to 3 and writes them
    // back in cycles 4 to 6. Words of an aircraft not yet written since reset
    // are never read and count as zero.
    logic        store_enable;
    logic        store_write;
    logic [7:0]  store_address;
    logic [63:0] store_wdata;
    logic [63:0] store_rdata;
    logic        read_allowed;
    logic        write_loops;
    logic [63:0] word2_next;
    logic [63:0] loop_next;

    assign read_allowed = run_known & ~run_config;
    assign write_loops  = run_config | ~run_known;

    always_comb begin
        store_enable  = 1'b0;
        store_write   = 1'b0;
        store_address = {run_aircraft, 4'd0};
        store_wdata   = '0;
        if (start) begin
            store_enable  = written[start_aircraft] & ~start_config;
            store_address = {start_aircraft, 4'd2};
        end else begin
            case (op_step)
                3'd2: begin
                    store_enable  = read_allowed;
                    store_address = {run_aircraft, 4'd1};
                end
                3'd3: begin
                    store_enable  = read_allowed;
                    store_address = {run_aircraft, 4'd0};
                end
                3'd4: begin
                    store_enable  = 1'b1;
                    store_write   = 1'b1;
                    store_address = {run_aircraft, 4'd2};
                    store_wdata   = word2_next;
                end
                3'd5: begin
                    store_enable  = write_loops | run_update;
                    store_write   = 1'b1;
                    store_address = {run_aircraft, 4'd1};
                    store_wdata   = loop_next;
                end
                3'd6: begin
                    store_enable  = write_loops | (run_update & run_inter);
                    store_write   = 1'b1;
                    store_address = {run_aircraft, 4'd0};
                    store_wdata   = loop_next;
                end
                default: ;
            endcase
        end
    end

    sram_256x64 track_store (
        .clk   (clk),
        .enable(store_enable),
        .write (store_write),
        .addr  (store_address),
        .wdata (store_wdata),
        .rdata (store_rdata)
    );

    // read data of cycles 1, 2 and 3, registered in cycles 2, 3 and 4
    logic [63:0] word2;
    logic [63:0] loop_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word2     <= '0;
            loop_word <= '0;
        end else begin
            if (op_step == 3'd2)
                word2 <= read_allowed ? store_rdata : 64'd0;
            if ((op_step == 3'd3) || (op_step == 3'd4))
                loop_word <= read_allowed ? store_rdata : 64'd0;
        end
    end

    // ========================================================================
    // Loops
    // ========================================================================

    logic [3:0]  kp_f;
    logic [3:0]  ki_f;
    logic [3:0]  kp_t;
    logic [3:0]  ki_t;
    logic [15:0] offset_pred;
    logic [15:0] angle_ct;
    logic [15:0] angle_cf;

    assign kp_f     = word2[19:16];
    assign ki_f     = word2[23:20];
    assign kp_t     = word2[27:24];
    assign ki_t     = word2[31:28];
    assign angle_ct = angle_z[0];
    assign angle_cf = angle_z[1];

    always_comb begin
        if (run_config)
            offset_pred = op_word5[15:0];
        else if (run_position)
            offset_pred = op_word1[15:0];
        else
            offset_pred = word2[15:0];
    end

    // loop gains in cycle 3, frequency gain sum in cycle 4
    logic signed [31:0] error_f;
    logic signed [31:0] error_t;
    logic signed [22:0] gain_f_integ;
    logic signed [22:0] gain_f_prop;
    logic signed [11:0] gain_t_integ;
    logic signed [11:0] gain_t_prop;
    logic [31:0]        gain_f_sum;

    assign error_f = 32'($signed(angle_ct)) <<< 7;
    assign error_t = -(32'($signed(angle_cf)) >>> 5);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gain_f_integ <= '0;
            gain_f_prop  <= '0;
            gain_t_integ <= '0;
            gain_t_prop  <= '0;
            gain_f_sum   <= '0;
        end else begin
            if (op_step == 3'd3) begin
                gain_f_integ <= 23'(error_f >>> ki_f);
                gain_f_prop  <= 23'(error_f >>> kp_f);
                gain_t_integ <= 12'(error_t >>> ki_t);
                gain_t_prop  <= 12'(error_t >>> kp_t);
            end
            if (op_step == 3'd4)
                gain_f_sum <= 32'(gain_f_integ) + 32'(gain_f_prop);
        end
    end

    // w2 to write in cycle 4
    always_comb begin
        if (run_config)
            word2_next = {32'd0, op_word1[23:8], op_word5[15:0]};
        else if (run_update)
            word2_next = {angle_cf, run_inter ? angle_ct : word2[47:32], word2[31:0]};
        else
            word2_next = {word2[63:16], offset_pred};
    end

    // timing loop in cycle 4 and frequency loop in cycle 5, each written back
    // one cycle later through loop_next
    logic [31:0]        t_integ_new;
    logic [31:0]        t_corr_new;
    logic [31:0]        f_integ_new;
    logic [31:0]        f_corr_new;
    logic [31:0]        f_step;
    logic [31:0]        offset_rounded;
    logic [31:0]        offset_scaled;
    logic               offset_moves;
    logic [9:0]         offset_next;
    logic [9:0]         offset_now;
    logic [9:0]         offset_held;
    logic signed [17:0] offset_upper;
    logic signed [17:0] offset_lower;

    assign t_integ_new   = loop_word[31:0] + 32'(gain_t_integ);
    assign t_corr_new    = t_integ_new + 32'(gain_t_prop);
    assign f_integ_new   = loop_word[31:0] + 32'(gain_f_integ);
    assign f_corr_new    = loop_word[31:0] + gain_f_sum;
    assign f_step        = loop_word[31:0] + gain_f_sum - loop_word[63:32];

    // Offset in cycle 6 from the target x plus one half sample, registered
    // in cycle 5. The offset moves only when x is 0.75 sample or more away,
    // so that a delay between two samples does not move the window every
    // symbol. With the half sample added the bounds become 80 and -16 around
    // the present offset. The present offset and both bounds are registered
    // in cycle 5 as well, which keeps the aircraft select off the compare.
    assign offset_scaled = 32'($signed(offset_rounded) >>> 6);
    assign offset_moves  = run_config
                         | ($signed(offset_rounded) >= offset_upper)
                         | ($signed(offset_rounded) <= offset_lower);

    always_comb begin
        if (!offset_moves)
            offset_next = offset_held;
        else if (offset_scaled[31])
            offset_next = 10'd0;
        else if (offset_scaled > 32'd1023)
            offset_next = 10'd1023;
        else
            offset_next = offset_scaled[9:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loop_next      <= '0;
            offset_rounded <= '0;
            offset_held    <= '0;
            offset_upper   <= '0;
            offset_lower   <= '0;
            cmd_valid      <= 1'b0;
            cmd_kind       <= '0;
            cmd_aircraft   <= '0;
            cmd_phase      <= '0;
            cmd_freq       <= '0;
            cmd_rate       <= '0;
            op_done        <= 1'b0;
            update_done    <= 1'b0;
            cfg_apply      <= 1'b0;
            cfg_aircraft   <= '0;
            cfg_seed       <= '0;
        end else begin
            cmd_valid   <= 1'b0;
            op_done     <= 1'b0;
            update_done <= 1'b0;
            cfg_apply   <= 1'b0;
            if (op_step == 3'd4)
                loop_next <= run_update ? {t_corr_new, t_integ_new} : loop_word;
            if (op_step == 3'd5) begin
                loop_next <= (run_update & run_inter) ? {f_corr_new, f_integ_new} : loop_word;

                // offset_pred is zero-extended; a configuration has t_corr zero here
                offset_rounded <= {16'd0, offset_pred} + loop_next[63:32] + 32'd32;
                offset_held    <= offset_now;
                offset_upper   <= $signed({2'd0, offset_now, 6'd0}) + 18'sd80;
                offset_lower   <= $signed({2'd0, offset_now, 6'd0}) - 18'sd16;

                cmd_valid    <= ~run_update | run_inter;
                cmd_aircraft <= run_aircraft;
                if (run_config) begin
                    cmd_kind  <= 2'd2;
                    cmd_phase <= op_word2;
                    cmd_freq  <= op_word3;
                    cmd_rate  <= op_word4;
                end else if (run_position) begin
                    cmd_kind <= 2'd1;
                    cmd_freq <= op_word2 + loop_word[63:32];
                    cmd_rate <= op_word3;
                end else begin
                    cmd_kind <= 2'd0;
                    cmd_freq <= f_step;
                end

                op_done      <= ~run_update;
                update_done  <= run_update;
                cfg_apply    <= run_config;
                cfg_aircraft <= run_aircraft;
                cfg_seed     <= op_word5[30:16];
            end
        end
    end

    // ========================================================================
    // Offsets, active and written flags
    // ========================================================================

    logic [9:0] offset [16];
    logic [1:0] epoch  [16];

    assign offset_now = offset[run_aircraft];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int a = 0; a < 16; a++)
                offset[a] <= '0;
            active  <= '0;
            written <= '0;
        end else if (op_step == 3'd6) begin
            offset[run_aircraft]  <= offset_next;
            written[run_aircraft] <= 1'b1;
            if (run_config)
                active[run_aircraft] <= op_word1[0];
        end
    end

    // configuration epochs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int a = 0; a < 16; a++)
                epoch[a] <= '0;
        end else if ((op_step == 3'd6) && run_config) begin
            epoch[run_aircraft] <= epoch[run_aircraft] + 2'd1;
        end
    end

    always_comb begin
        for (int a = 0; a < 16; a++) begin
            offsets[10*a +: 10] = offset[a];
            epochs[2*a +: 2]    = epoch[a];
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // cycles since the corr_done of the pending update
    logic [4:0] update_age;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n)
            update_age <= '0;
        else if (corr_done)
            update_age <= 5'd1;
        else if (update_done)
            update_age <= '0;
        else if (update_age != 5'd0)
            update_age <= update_age + 5'd1;
    end

    // every update follows its corr_done within 26 cycles
    update_latency : assert property (
        @(posedge clk) disable iff (!rst_n)
        update_age <= 5'd26
    );

    update_origin : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(update_done & (update_age == 5'd0))
    );

    // the angle units hold one update at a time
    angle_units_free : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(corr_done & (angle_step != 4'd0))
    );

endmodule
