// ============================================================================
// symbol_buffer.sv  Banked symbol buffer with one-cycle read
// ============================================================================

module symbol_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,

  input  logic        wr_valid,
  input  logic [10:0] wr_addr,
  input  logic [63:0] wr_data,

  input  logic        rd_valid,
  input  logic [10:0] rd_addr,
  input  logic        rd_zero,
  output logic [63:0] rd_data
);

  localparam int BANKS = 4;

  // ==========================================================================
  // Pending write
  // ==========================================================================

  logic        pending_valid;
  logic [10:0] pending_addr;
  logic [63:0] pending_data;
  logic        pending_done;
  logic        pending_clock;

  clock_gate u_pending_gate (
    .clk       (clk),
    .enable    (wr_valid),
    .test_mode (test_mode),
    .gclk      (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_addr <= wr_addr;
    pending_data <= wr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= wr_valid | (pending_valid & ~pending_done);
    end
  end

  // ==========================================================================
  // Bank access
  // ==========================================================================

  // A read holds its bank, and the pending write waits for the next free cycle.
  // Cut words carry no data, so they leave the banks free.
  logic [BANKS-1:0] read_hit;
  logic [BANKS-1:0] write_hit;
  logic [63:0]      bank_data [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    assign read_hit[b]  = rd_valid & ~rd_zero & (rd_addr[1:0] == b[1:0]);
    assign write_hit[b] = pending_valid & (pending_addr[1:0] == b[1:0]) & ~read_hit[b];
  end

  assign pending_done = |write_hit;

  sram_512x64 sym_bank0 (
    .clk    (clk),
    .enable (read_hit[0] | write_hit[0]),
    .write  (write_hit[0]),
    .addr   (read_hit[0] ? rd_addr[10:2] : pending_addr[10:2]),
    .wdata  (pending_data),
    .rdata  (bank_data[0])
  );

  sram_512x64 sym_bank1 (
    .clk    (clk),
    .enable (read_hit[1] | write_hit[1]),
    .write  (write_hit[1]),
    .addr   (read_hit[1] ? rd_addr[10:2] : pending_addr[10:2]),
    .wdata  (pending_data),
    .rdata  (bank_data[1])
  );

  sram_512x64 sym_bank2 (
    .clk    (clk),
    .enable (read_hit[2] | write_hit[2]),
    .write  (write_hit[2]),
    .addr   (read_hit[2] ? rd_addr[10:2] : pending_addr[10:2]),
    .wdata  (pending_data),
    .rdata  (bank_data[2])
  );

  sram_512x64 sym_bank3 (
    .clk    (clk),
    .enable (read_hit[3] | write_hit[3]),
    .write  (write_hit[3]),
    .addr   (read_hit[3] ? rd_addr[10:2] : pending_addr[10:2]),
    .wdata  (pending_data),
    .rdata  (bank_data[3])
  );

  // ==========================================================================
  // Bank select and read register
  // ==========================================================================

  // The select is one-hot or zero, so the mux is a single AND-OR level after
  // the macro access. A cut word or an idle cycle selects nothing and reads zero.
  logic [BANKS-1:0] bank_select;
  logic [63:0]      read_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_select <= '0;
    end else begin
      bank_select <= read_hit;
    end
  end

  always_comb begin
    read_word = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_word = read_word | ({64{bank_select[b]}} & bank_data[b]);
    end
  end

  always_ff @(posedge clk) begin
    rd_data <= read_word;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Arrivals are many cycles apart and a write waits at most two cycles
  no_pending_overrun : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(wr_valid && pending_valid && !pending_done)
  );

  // Windows start only after their samples are written
  no_unwritten_read : assert property (
    @(posedge clk) disable iff (!rst_n)
    !(rd_valid && !rd_zero && pending_valid && rd_addr == pending_addr)
  );

endmodule
