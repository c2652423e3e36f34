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

    // Radix-4 Booth rows of first_y first_x + second_y second_x for signed
    // 16-bit operands, with the digits of first_y and second_y taken from
    // operand_y. Each row's sign bit is inverted and a single constant
    // corrects all of them, so no row is sign-extended. The sum leaves in
    // carry-save form and the carry-propagate add is done in the next stage.
    function automatic logic [16:0] booth_row(
        input logic        one,
        input logic        two,
        input logic        invert,
        input logic [15:0] multiplicand
    );
        logic [16:0] magnitude;

        magnitude = ({17{one}} & {multiplicand[15], multiplicand}) |
                    ({17{two}} & {multiplicand, 1'b0});
        return invert ? ~magnitude : magnitude;
    endfunction

    function automatic logic [65:0] product_tree(
        input logic [7:0]  first_single,
        input logic [7:0]  first_double,
        input logic [7:0]  first_negative,
        input logic [15:0] first_x,
        input logic [7:0]  second_single,
        input logic [7:0]  second_double,
        input logic [7:0]  second_negative,
        input logic [15:0] second_x
    );
        logic [16:0] first_row;
        logic [16:0] second_row;
        logic [32:0] first_carry;
        logic [32:0] second_carry;
        logic [32:0] bias;
        logic [32:0] operand [19];
        logic [32:0] level   [19];
        int          count;
        int          next;

        first_carry  = '0;
        second_carry = '0;
        bias         = '0;
        for (int k = 0; k < 8; k++) begin
            first_row         = booth_row(first_single[k], first_double[k], first_negative[k], first_x);
            second_row        = booth_row(second_single[k], second_double[k], second_negative[k], second_x);
            operand[2*k]      = {16'd0, ~first_row[16], first_row[15:0]} << (2*k);
            operand[2*k + 1]  = {16'd0, ~second_row[16], second_row[15:0]} << (2*k);
            first_carry[2*k]  = first_negative[k];
            second_carry[2*k] = second_negative[k];
            bias              = bias - (33'd2 << (16 + 2*k));
        end
        operand[16] = first_carry;
        operand[17] = second_carry;
        operand[18] = bias;

        // 3:2 compressor levels
        count = 19;
        while (count > 2) begin
            next = 0;
            for (int j = 0; j + 2 < count; j += 3) begin
                level[next]     = operand[j] ^ operand[j + 1] ^ operand[j + 2];
                level[next + 1] = ((operand[j] & operand[j + 1]) |
                                   (operand[j] & operand[j + 2]) |
                                   (operand[j + 1] & operand[j + 2])) << 1;
                next += 2;
            end
            for (int j = count - count % 3; j < count; j++) begin
                level[next] = operand[j];
                next += 1;
            end
            for (int j = 0; j < next; j++)
                operand[j] = level[j];
            count = next;
        end
        return {operand[1], operand[0]};
    endfunction

    logic               antenna;
    logic               frequency;
    logic               operation;
    logic        [15:0] x_i;
    logic        [15:0] x_q;
    logic        [2:0]  digit [16];
    logic        [15:0] single;
    logic        [15:0] double;
    logic        [15:0] negative;
    logic        [7:0]  flipped;
    logic        [65:0] re_tree;
    logic        [65:0] im_tree;

    assign antenna   = phase[0];
    assign frequency = phase[1];
    assign operation = busy & (frequency ? ~record_first : record_inter);
    assign x_i       = operand_x[15:0];
    assign x_q       = operand_x[31:16];

    // Booth digits of c (0 to 7) and d (8 to 15)
    always_comb begin
        for (int k = 0; k < 8; k++) begin
            digit[k]     = {operand_y[2*k + 1], operand_y[2*k], (k == 0) ? 1'b0 : operand_y[2*k - 1]};
            digit[k + 8] = {operand_y[2*k + 17], operand_y[2*k + 16], (k == 0) ? 1'b0 : operand_y[2*k + 15]};
        end
        for (int k = 0; k < 16; k++) begin
            single[k]   = digit[k][1] ^ digit[k][0];
            double[k]   = (digit[k] == 3'b011) | (digit[k] == 3'b100);
            negative[k] = digit[k][2] & (digit[k] != 3'b111);
        end
    end

    // A zero digit stays positive when the a d product is negated
    assign flipped = (single[15:8] | double[15:8]) & ~negative[15:8];

    // (a + jb)(c - jd) with a, b from h and c, d from the conjugated operand
    assign re_tree = product_tree(single[7:0], double[7:0], negative[7:0], x_i,
                                  single[15:8], double[15:8], negative[15:8], x_q);
    assign im_tree = product_tree(single[7:0], double[7:0], negative[7:0], x_q,
                                  single[15:8], double[15:8], flipped, x_i);

    logic [32:0] part_re_save;
    logic [32:0] part_re_carry;
    logic [32:0] part_im_save;
    logic [32:0] part_im_carry;
    logic        part_valid;
    logic        part_frequency;
    logic        part_load;
    logic        part_final;
    logic        part_inter;
    logic [3:0]  part_aircraft;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_re_save   <= '0;
            part_re_carry  <= '0;
            part_im_save   <= '0;
            part_im_carry  <= '0;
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
                part_re_save   <= re_tree[32:0];
                part_re_carry  <= re_tree[65:33];
                part_im_save   <= im_tree[32:0];
                part_im_carry  <= im_tree[65:33];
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

    logic signed [32:0] term_re;
    logic signed [32:0] term_im;
    logic               term_valid;
    logic               term_frequency;
    logic               term_load;
    logic               term_final;
    logic               term_inter;
    logic [3:0]         term_aircraft;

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
                term_re        <= part_re_save + part_re_carry;
                term_im        <= part_im_save + part_im_carry;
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
