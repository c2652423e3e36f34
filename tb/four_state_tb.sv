// ============================================================================
// four_state_tb.sv  Unknown-state check of the outputs after reset
// ============================================================================

`timescale 1ns / 1ps

module four_state_tb;

  localparam real CORE_PERIOD   = 8.695;
  localparam real SAMPLE_PERIOD = 32.55;
  localparam int  RESET_PERIODS = 10;
  localparam int  IDLE_CYCLES   = 400;
  localparam int  SAMPLE_CYCLES = 600;

  // ==========================================================================
  // Clocks, resets and idle inputs
  // ==========================================================================

  logic clk_core   = 1'b0;
  logic clk_sample = 1'b0;
  logic rst_core_n;
  logic rst_sample_n;

  initial begin
    forever #(CORE_PERIOD / 2) clk_core = ~clk_core;
  end

  initial begin
    #(7.1);
    forever #(SAMPLE_PERIOD / 2) clk_sample = ~clk_sample;
  end

  logic [63:0] dfe_data       = '0;
  logic        dfe_valid      = 1'b0;
  logic        dfe_start      = 1'b0;
  logic        fft_ready      = 1'b1;
  logic [63:0] pilot_data     = '0;
  logic [3:0]  pilot_aircraft = '0;
  logic        pilot_last     = 1'b0;
  logic        pilot_valid    = 1'b0;
  logic        est_ready      = 1'b1;
  logic [31:0] pkt_in_data    = '0;
  logic        pkt_in_last    = 1'b0;
  logic        pkt_in_valid   = 1'b0;
  logic        pkt_out_ready  = 1'b1;

  // ==========================================================================
  // Design
  // ==========================================================================

  wire [7:0]  scan_out;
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
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out),
    .dfe_data       (dfe_data),
    .dfe_valid      (dfe_valid),
    .dfe_start      (dfe_start),
    .fft_data       (fft_data),
    .fft_aircraft   (fft_aircraft),
    .fft_last       (fft_last),
    .fft_valid      (fft_valid),
    .fft_ready      (fft_ready),
    .pilot_data     (pilot_data),
    .pilot_aircraft (pilot_aircraft),
    .pilot_last     (pilot_last),
    .pilot_valid    (pilot_valid),
    .est_data       (est_data),
    .est_aircraft   (est_aircraft),
    .est_last       (est_last),
    .est_valid      (est_valid),
    .est_ready      (est_ready),
    .pkt_in_data    (pkt_in_data),
    .pkt_in_last    (pkt_in_last),
    .pkt_in_valid   (pkt_in_valid),
    .pkt_in_ready   (pkt_in_ready),
    .pkt_out_data   (pkt_out_data),
    .pkt_out_last   (pkt_out_last),
    .pkt_out_valid  (pkt_out_valid),
    .pkt_out_ready  (pkt_out_ready)
  );

  // ==========================================================================
  // Outputs
  // ==========================================================================

  // Data outputs are judged as well: they hold zero after reset until the
  // first word is shown.
  localparam int OUTPUTS = 13;

  string output_name [OUTPUTS] = '{"fft_valid", "fft_last", "fft_aircraft", "est_valid", "est_last",
                                   "est_aircraft", "pkt_in_ready", "pkt_out_valid", "pkt_out_last",
                                   "scan_out", "fft_data", "est_data", "pkt_out_data"};

  // One bit an output: 1 while any of its bits is X or Z
  wire [OUTPUTS-1:0] unknown = {
    ^pkt_out_data  === 1'bx,
    ^est_data      === 1'bx,
    ^fft_data      === 1'bx,
    ^scan_out      === 1'bx,
    ^pkt_out_last  === 1'bx,
    ^pkt_out_valid === 1'bx,
    ^pkt_in_ready  === 1'bx,
    ^est_aircraft  === 1'bx,
    ^est_last      === 1'bx,
    ^est_valid     === 1'bx,
    ^fft_aircraft  === 1'bx,
    ^fft_last      === 1'bx,
    ^fft_valid     === 1'bx
  };

  function automatic string output_bits(int index);
    case (index)
      0:       return $sformatf("%b", fft_valid);
      1:       return $sformatf("%b", fft_last);
      2:       return $sformatf("%b", fft_aircraft);
      3:       return $sformatf("%b", est_valid);
      4:       return $sformatf("%b", est_last);
      5:       return $sformatf("%b", est_aircraft);
      6:       return $sformatf("%b", pkt_in_ready);
      7:       return $sformatf("%b", pkt_out_valid);
      8:       return $sformatf("%b", pkt_out_last);
      9:       return $sformatf("%b", scan_out);
      10:      return $sformatf("%h", fft_data);
      11:      return $sformatf("%h", est_data);
      default: return $sformatf("%h", pkt_out_data);
    endcase
  endfunction

  // Valids and pkt_in_ready, which must be low while the core is in reset
  wire [3:0] handshakes = {fft_valid, est_valid, pkt_out_valid, pkt_in_ready};

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // Both resets are asserted from power-up with both clocks running and
  // released after more than the minimum of eight clk_sample periods, the
  // core reset away from any clk_core edge. The core acts from edge E+2,
  // where E is the first edge that samples rst_core_n high.
  bit in_reset     = 1'b1;
  bit reset_ended  = 1'b0;
  int cycles_after = 0;

  initial begin
    rst_core_n   = 1'b0;
    rst_sample_n = 1'b0;
    #(RESET_PERIODS * SAMPLE_PERIOD);
    @(posedge clk_sample);
    #(3.0);
    rst_sample_n = 1'b1;
    @(posedge clk_core);
    #(2.5);
    rst_core_n = 1'b1;
    @(posedge clk_core);
    in_reset = 1'b0;
    repeat (2) @(posedge clk_core);
    reset_ended = 1'b1;
  end

  // ==========================================================================
  // Sample traffic after the idle stretch
  // ==========================================================================

  // One sample in every fourth clk_sample cycle, the first with its start
  // flag, so that the ingress FIFO and the sample count move.
  initial begin
    int count;

    count = 0;
    wait (reset_ended);
    repeat (IDLE_CYCLES) @(posedge clk_core);
    forever begin
      @(posedge clk_sample);
      #(1.0);
      dfe_valid = (count % 4 == 0);
      dfe_start = (count == 0);
      dfe_data  = {$urandom, $urandom};
      count++;
    end
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  int unknown_cycles [OUTPUTS];
  int reset_cycles = 0;
  int reset_errors = 0;

  initial begin
    $timeformat(-9, 1, " ns", 10);
  end

  always @(negedge clk_core) begin
    if (in_reset && rst_core_n === 1'b0 && $time > CORE_PERIOD) begin
      reset_cycles++;
      if (handshakes !== 4'b0000) begin
        reset_errors++;
        if (reset_errors <= 4) begin
          $display("FOUR-STATE FAIL at %0t: valids or pkt_in_ready %b while the core is in reset",
                   $time, handshakes);
        end
      end
    end
    if (reset_ended) begin
      cycles_after++;
      for (int index = 0; index < OUTPUTS; index++) begin
        if (unknown[index]) begin
          unknown_cycles[index]++;
          if (unknown_cycles[index] == 1) begin
            $display("FOUR-STATE FAIL at %0t, cycle %0d after reset: %s is X or Z (%s)",
                     $time, cycles_after, output_name[index], output_bits(index));
          end
        end
      end
    end
  end

  // ==========================================================================
  // Verdict and watchdog
  // ==========================================================================

  initial begin
    int failed;

    wait (reset_ended);
    repeat (IDLE_CYCLES + SAMPLE_CYCLES) @(posedge clk_core);
    @(negedge clk_core);
    #(0.1);
    failed = (reset_errors != 0) || (reset_cycles == 0);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("%-14s X or Z in %4d of %4d cycles", output_name[index], unknown_cycles[index], cycles_after);
      failed += (unknown_cycles[index] != 0);
    end
    $display("reset: %0d core cycles checked, %0d with a valid or pkt_in_ready high", reset_cycles, reset_errors);
    if (failed == 0 && cycles_after >= IDLE_CYCLES + SAMPLE_CYCLES) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL");
    end
    $finish;
  end

  initial begin
    #(RESET_PERIODS * SAMPLE_PERIOD + 4 * (IDLE_CYCLES + SAMPLE_CYCLES) * CORE_PERIOD);
    $display("FOUR-STATE FAIL watchdog");
    $finish;
  end

endmodule
