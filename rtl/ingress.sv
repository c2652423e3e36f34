// ============================================================================
// ingress.sv  Sample capture and asynchronous FIFO into clk_core
// ============================================================================

module ingress (
  input  logic        clk_sample,
  input  logic        rst_sample_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,

  input  logic [63:0] dfe_data,
  input  logic        dfe_valid,
  input  logic        dfe_start,

  output logic        arr_valid,
  output logic [63:0] arr_data,
  output logic        arr_start,
  output logic        sample_reset_seen
);

  localparam int DEPTH = 8;

  typedef logic [3:0] pointer_t;

  function automatic pointer_t to_gray(pointer_t value);
    return value ^ (value >> 1);
  endfunction

  function automatic pointer_t from_gray(pointer_t value);
    pointer_t result;
    result[3] = value[3];
    for (int i = 2; i >= 0; i--) begin
      result[i] = result[i + 1] ^ value[i];
    end
    return result;
  endfunction

  // ==========================================================================
  // Sample side: reset views
  // ==========================================================================

  logic core_running;
  logic sample_reset_held;
  logic sample_reset_delayed_n;
  logic write_clear;

  // The core reset arrives as data only. This synchronizer has no reset of its
  // own, so that a sample reset does not hide a core reset behind it.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_reset_sync (
    .clk   (clk_sample),
    .rst_n (1'b1),
    .d     (rst_core_n),
    .q     (core_running)
  );

  // The own reset clears the write pointer only from its third edge on, after
  // the core has seen the flag and stopped reading. Its assertion is
  // asynchronous, so it is sampled through two flip-flops first. Its release is
  // synchronous and ends the clear at once.
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_sample_reset_delay (
    .clk   (clk_sample),
    .rst_n (1'b1),
    .d     (rst_sample_n),
    .q     (sample_reset_delayed_n)
  );

  assign sample_reset_held = ~sample_reset_delayed_n & ~rst_sample_n;
  assign write_clear       = sample_reset_held | ~core_running;

  // ==========================================================================
  // Sample side: capture register
  // ==========================================================================

  logic        capture_valid;
  logic        capture_start;
  logic [63:0] capture_data;
  logic        capture_clock;

  clock_gate u_capture_gate (
    .clk       (clk_sample),
    .enable    (dfe_valid),
    .test_mode (test_mode),
    .gclk      (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_start <= dfe_start;
    capture_data  <= dfe_data;
  end

  always_ff @(posedge clk_sample or negedge rst_sample_n) begin
    if (!rst_sample_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= dfe_valid & core_running;
    end
  end

  // ==========================================================================
  // Sample side: FIFO write
  // ==========================================================================

  // The write pointer is cleared synchronously. An asynchronous clear would
  // move several Gray bits at once while the core may still be reading.
  pointer_t write_gray;
  pointer_t write_binary;
  logic     write_enable;

  assign write_binary = from_gray(write_gray);
  assign write_enable = capture_valid & core_running;

  always_ff @(posedge clk_sample) begin
    if (write_clear) begin
      write_gray <= '0;
    end else if (write_enable) begin
      write_gray <= to_gray(write_binary + 4'd1);
    end
  end

  logic [64:0] entry [DEPTH];

  for (genvar i = 0; i < DEPTH; i++) begin : gen_entry
    logic entry_clock;

    clock_gate u_gate (
      .clk       (clk_sample),
      .enable    (write_enable & (write_binary[2:0] == i[2:0])),
      .test_mode (test_mode),
      .gclk      (entry_clock)
    );

    logic [64:0] word;

    always_ff @(posedge entry_clock) begin
      word <= {capture_start, capture_data};
    end

    assign entry[i] = word;
  end

  // ==========================================================================
  // Core side: synchronizers
  // ==========================================================================

  pointer_t write_gray_core;
  logic     sample_running;

  sync_2ff #(
    .WIDTH       (4),
    .RESET_VALUE (4'd0)
  ) u_write_pointer_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  // Reset to running, so that a core reset alone raises no gap
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_sample_reset_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (rst_sample_n),
    .q     (sample_running)
  );

  assign sample_reset_seen = ~sample_running;

  // ==========================================================================
  // Core side: FIFO read
  // ==========================================================================

  pointer_t    read_binary;
  logic        fifo_empty;
  logic [64:0] head_entry;

  assign fifo_empty = (to_gray(read_binary) == write_gray_core);
  assign arr_valid  = ~fifo_empty & ~sample_reset_seen;
  assign head_entry = entry[read_binary[2:0]];
  assign arr_start  = head_entry[64];
  assign arr_data   = head_entry[63:0];

  // The read side empties while the sample reset is seen. The write pointer is
  // zero again before the flag falls.
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      read_binary <= '0;
    end else if (sample_reset_seen) begin
      read_binary <= '0;
    end else if (arr_valid) begin
      read_binary <= read_binary + 4'd1;
    end
  end

endmodule
