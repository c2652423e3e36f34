// ============================================================================
// scan_shift_tb.sv  Scan shift of all eight chains on a netlist
// ============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int    CHAINS       = 8;
  localparam int    MAX_LENGTH   = 8192;
  localparam int    EXTRA_BITS   = 64;
  localparam int    RESET_CYCLES = 8;
  localparam real   PERIOD       = 40.0;
  localparam real   SAMPLE_PHASE = 13.0;

  // ==========================================================================
  // Clocks and test controls
  // ==========================================================================

  logic clk_core     = 1'b0;
  logic clk_sample   = 1'b0;
  logic rst_core_n   = 1'b0;
  logic rst_sample_n = 1'b0;
  logic test_mode    = 1'b1;
  logic scan_en      = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Both clock pins run at the shift rate, at an unrelated phase
  initial begin
    forever #(PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(SAMPLE_PHASE);
    forever #(PERIOD / 2) clk_sample = ~clk_sample;
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  wire [63:0] fft_data;
  wire [3:0]  fft_aircraft;
  wire        fft_last;
  wire        fft_valid;
  wire [63:0] est_data;
  wire [3:0]  est_aircraft;
  wire        est_last;
  wire        est_valid;
  wire        pkt_in_ready;
  wire [31:0] pkt_out_data;
  wire        pkt_out_last;
  wire        pkt_out_valid;

  ulfe dut (
    .clk_core       (clk_core),
    .clk_sample     (clk_sample),
    .rst_core_n     (rst_core_n),
    .rst_sample_n   (rst_sample_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .dfe_data       (64'd0),
    .dfe_valid      (1'b0),
    .dfe_start      (1'b0),
    .fft_data       (fft_data),
    .fft_aircraft   (fft_aircraft),
    .fft_last       (fft_last),
    .fft_valid      (fft_valid),
    .fft_ready      (1'b0),
    .pilot_data     (64'd0),
    .pilot_aircraft (4'd0),
    .pilot_last     (1'b0),
    .pilot_valid    (1'b0),
    .est_data       (est_data),
    .est_aircraft   (est_aircraft),
    .est_last       (est_last),
    .est_valid      (est_valid),
    .est_ready      (1'b0),
    .pkt_in_data    (32'd0),
    .pkt_in_last    (1'b0),
    .pkt_in_valid   (1'b0),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_out_data   (pkt_out_data),
    .pkt_out_last   (pkt_out_last),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_ready  (1'b0)
  );

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  int length [CHAINS];
  int longest;
  bit lengths_ok;

  initial begin
    lengths_ok = 1'b1;
    longest    = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain])) begin
        $display("SCAN FAIL chain %0d: no +chain_length_%0d given", chain, chain);
        lengths_ok = 1'b0;
      end else if (length[chain] < 1 || 2 * length[chain] + EXTRA_BITS > MAX_LENGTH) begin
        $display("SCAN FAIL chain %0d: length %0d out of range", chain, length[chain]);
        lengths_ok = 1'b0;
      end else if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // ==========================================================================
  // Reset
  // ==========================================================================

  // The resets reach the flip-flops straight from the pins in test mode.
  // They are held through several edges of both clocks and released
  // between edges.
  bit shifting = 1'b0;

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_sample);
    @(negedge clk_core);
    rst_core_n   = 1'b1;
    rst_sample_n = 1'b1;
    repeat (4) @(posedge clk_sample);
    shifting = 1'b1;
  end

  // ==========================================================================
  // Shift and compare, one process a chain
  // ==========================================================================

  // Each chain gets its own 31-bit LFSR sequence. The bit driven before
  // rising edge k+1 must show at scan_out after edge k+length.
  int checked    [CHAINS];
  int mismatches [CHAINS];
  bit done       [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    wire clock = (chain == 0) ? clk_sample : clk_core;
    bit  history [MAX_LENGTH];

    initial begin
      logic [30:0] lfsr;
      int          edges;
      int          lag;

      lfsr = 31'h1234_567 ^ (31'h0f1e_2d3c * (chain + 1));
      wait (shifting);
      if (lengths_ok) begin
        lag   = length[chain];
        edges = 2 * lag + EXTRA_BITS;
        for (int edge_count = 0; edge_count < edges; edge_count++) begin
          @(negedge clock);
          if (edge_count >= lag) begin
            checked[chain]++;
            if (scan_out[chain] !== history[edge_count - lag]) begin
              mismatches[chain]++;
              if (mismatches[chain] <= 4) begin
                $display("SCAN MISMATCH chain %0d bit %0d: scan_out %b, expected %b",
                         chain, edge_count - lag, scan_out[chain], history[edge_count - lag]);
              end
            end
          end
          history[edge_count] = lfsr[0];
          scan_in[chain]      = lfsr[0];
          lfsr                = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        end
      end
      done[chain] = 1'b1;
    end
  end

  // ==========================================================================
  // Verdict and watchdog
  // ==========================================================================

  initial begin
    int failed;

    wait (shifting);
    for (int chain = 0; chain < CHAINS; chain++) begin
      wait (done[chain]);
    end
    failed = lengths_ok ? 0 : 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %5d  bits checked %5d  mismatches %5d",
               chain, length[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] < length[chain]) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

  initial begin
    #(1.0 * (RESET_CYCLES + 8 + 2 * MAX_LENGTH) * PERIOD);
    $display("SCAN FAIL watchdog");
    $finish;
  end

endmodule
