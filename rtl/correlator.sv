// ============================================================================
// correlator.sv  Shared complex MAC for pilot correlations
// ============================================================================

module correlator (
    input  logic        clk,
    // the assertions also sample the reset
    /* verilator lint_off SYNCASYNCNET */
    input  logic        rst_n,
    /* verilator lint_on SYNCASYNCNET */

    input  logic        cor_valid,
    input  logic        cor_first,
    input  logic        cor_last,
    input  logic        cor_good,
    input  logic        cor_inter,
    input  logic [3:0]  cor_aircraft,
    input  logic [63:0] cor_h,
    input  logic [63:0] cor_g,

    output logic        corr_done,
    output logic [3:0]  corr_aircraft,
    output logic        corr_inter,
    output logic [39:0] corr_ct_re,
    output logic [39:0] corr_ct_im,
    output logic [39:0] corr_cf_re,
    output logic [39:0] corr_cf_im
);

    // ========================================================================
    // Operand registers
    // ========================================================================

    // Four operations per pilot: Ct antenna 0 and 1, then Cf antenna 0 and 1.
    // The operands of the next operation are selected a cycle ahead into
    // operand_x and operand_y, which keeps the select off the product path.
    logic [63:0] h_current;
    logic [63:0] h_previous;
    logic [31:0] g_antenna1;
    logic [31:0] operand_x;
    logic [31:0] operand_y;
    logic        record_first;
    logic        record_second;
    logic        record_end;
    logic        record_inter;
    logic [3:0]  record_aircraft;
    logic        busy;
    logic [1:0]  phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            h_current       <= '0;
            h_previous      <= '0;
            g_antenna1      <= '0;
            record_first    <= 1'b0;
            record_second   <= 1'b0;
            record_end      <= 1'b0;
            record_inter    <= 1'b0;
            record_aircraft <= '0;
        end else if (cor_valid) begin
            h_current       <= cor_h;
            h_previous      <= h_current;
            g_antenna1      <= cor_g[63:32];
            record_first    <= cor_first;
            record_second   <= record_first & ~cor_first;
            record_end      <= cor_last & cor_good;
            record_inter    <= cor_inter;
            record_aircraft <= cor_aircraft;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            phase     <= '0;
            operand_x <= '0;
            operand_y <= '0;
        end else if (cor_valid) begin
            busy      <= 1'b1;
            phase     <= '0;
            operand_x <= cor_h[31:0];
            operand_y <= cor_g[31:0];
        end else if (busy) begin
            busy  <= phase != 2'd3;
            phase <= phase + 2'd1;
            case (phase)
                2'd0: begin
                    operand_x <= h_current[63:32];
                    operand_y <= g_antenna1;
                end
                2'd1: begin
                    operand_x <= h_current[31:0];
                    operand_y <= h_previous[31:0];
                end
                default: begin
                    operand_x <= h_current[63:32];
                    operand_y <= h_previous[63:32];
                end
            endcase
        end
    end

    // ========================================================================
    // Partial products
    // ========================================================================

    // Each 16x16 product is split on the low byte of its second operand and
    // summed in the next stage, so that no stage holds a full multiplier
    // and an adder.
    logic               antenna;
    logic               frequency;
    logic               operation;
    logic signed [15:0] x_i;
    logic signed [15:0] x_q;
    logic signed [7:0]  y_i_high;
    logic signed [8:0]  y_i_low;
    logic signed [7:0]  y_q_high;
    logic signed [8:0]  y_q_low;

    assign antenna   = phase[0];
    assign frequency = phase[1];
    assign operation = busy & (frequency ? ~record_first : record_inter);
    assign x_i       = operand_x[15:0];
    assign x_q       = operand_x[31:16];
    assign y_i_high  = operand_y[15:8];
    assign y_i_low   = {1'b0, operand_y[7:0]};
    assign y_q_high  = operand_y[31:24];
    assign y_q_low   = {1'b0, operand_y[23:16]};

    // (a + jb)(c - jd) with a, b from h and c, d from the conjugated operand
    logic signed [23:0] part_ac_high;
    logic signed [24:0] part_ac_low;
    logic signed [23:0] part_bd_high;
    logic signed [24:0] part_bd_low;
    logic signed [23:0] part_bc_high;
    logic signed [24:0] part_bc_low;
    logic signed [23:0] part_ad_high;
    logic signed [24:0] part_ad_low;
    logic               part_valid;
    logic               part_frequency;
    logic               part_load;
    logic               part_final;
    logic               part_inter;
    logic [3:0]         part_aircraft;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_ac_high   <= '0;
            part_ac_low    <= '0;
            part_bd_high   <= '0;
            part_bd_low    <= '0;
            part_bc_high   <= '0;
            part_bc_low    <= '0;
            part_ad_high   <= '0;
            part_ad_low    <= '0;
            part_valid     <= 1'b0;
            part_frequency <= 1'b0;
            part_load      <= 1'b0;
            part_final     <= 1'b0;
            part_inter     <= 1'b0;
            part_aircraft  <= '0;
        end else begin
            part_valid <= operation;
            part_final <= busy & (phase == 2'd3) & record_end;
            if (operation) begin
                part_ac_high   <= x_i * y_i_high;
                part_ac_low    <= x_i * y_i_low;
                part_bd_high   <= x_q * y_q_high;
                part_bd_low    <= x_q * y_q_low;
                part_bc_high   <= x_q * y_i_high;
                part_bc_low    <= x_q * y_i_low;
                part_ad_high   <= x_i * y_q_high;
                part_ad_low    <= x_i * y_q_low;
                part_frequency <= frequency;
                part_load      <= ~antenna & (frequency ? record_second : record_first);
            end
            if (busy & (phase == 2'd3)) begin
                part_inter    <= record_inter;
                part_aircraft <= record_aircraft;
            end
        end
    end

    // ========================================================================
    // Product sums
    // ========================================================================

    logic signed [24:0] high_re;
    logic signed [25:0] low_re;
    logic signed [24:0] high_im;
    logic signed [25:0] low_im;
    logic signed [32:0] term_re;
    logic signed [32:0] term_im;
    logic               term_valid;
    logic               term_frequency;
    logic               term_load;
    logic               term_final;
    logic               term_inter;
    logic [3:0]         term_aircraft;

    assign high_re = 25'(part_ac_high) + 25'(part_bd_high);
    assign low_re  = 26'(part_ac_low)  + 26'(part_bd_low);
    assign high_im = 25'(part_bc_high) - 25'(part_ad_high);
    assign low_im  = 26'(part_bc_low)  - 26'(part_ad_low);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            term_re        <= '0;
            term_im        <= '0;
            term_valid     <= 1'b0;
            term_frequency <= 1'b0;
            term_load      <= 1'b0;
            term_final     <= 1'b0;
            term_inter     <= 1'b0;
            term_aircraft  <= '0;
        end else begin
            term_valid <= part_valid;
            term_final <= part_final;
            if (part_valid) begin
                term_re        <= (33'(high_re) <<< 8) + 33'(low_re);
                term_im        <= (33'(high_im) <<< 8) + 33'(low_im);
                term_frequency <= part_frequency;
                term_load      <= part_load;
            end
            if (part_final) begin
                term_inter    <= part_inter;
                term_aircraft <= part_aircraft;
            end
        end
    end

    // ========================================================================
    // Accumulators
    // ========================================================================

    logic signed [39:0] base_re;
    logic signed [39:0] base_im;

    assign base_re = term_load ? 40'sd0 : (term_frequency ? corr_cf_re : corr_ct_re);
    assign base_im = term_load ? 40'sd0 : (term_frequency ? corr_cf_im : corr_ct_im);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            corr_ct_re    <= '0;
            corr_ct_im    <= '0;
            corr_cf_re    <= '0;
            corr_cf_im    <= '0;
            corr_done     <= 1'b0;
            corr_inter    <= 1'b0;
            corr_aircraft <= '0;
        end else begin
            if (term_valid & ~term_frequency) begin
                corr_ct_re <= base_re + 40'(term_re);
                corr_ct_im <= base_im + 40'(term_im);
            end
            if (term_valid & term_frequency) begin
                corr_cf_re <= base_re + 40'(term_re);
                corr_cf_im <= base_im + 40'(term_im);
            end
            corr_done <= term_final;
            if (term_final) begin
                corr_inter    <= term_inter;
                corr_aircraft <= term_aircraft;
            end
        end
    end

    // ========================================================================
    // Checks
    // ========================================================================

    // pilots at least four cycles apart leave each record its four operations
    record_spacing : assert property (
        @(posedge clk) disable iff (!rst_n)
        !(cor_valid & busy & (phase != 2'd3))
    );

endmodule
