// ============================================================================
// counter_carry_tb.sv : carries into the upper half of the event counters
// ============================================================================

`timescale 1ns/1ps

module counter_carry_tb;

  import rxs_pkg::*;

  // The queue count of the product, from its design file's bench defines.
  // Without the define the check does not compile.
  localparam int PRODUCT_QUEUES = `RXS_PRODUCT_QUEUES;

  localparam realtime PERIOD = 1.176;

  // The upper half needs 2^16 events for its first carry and 2^23 for bit 7,
  // so each start is loaded straight into the counter registers
  localparam logic [31:0] STARTS [4] = '{32'h0000_FFFD, 32'h007F_FFFD, 32'h7FFF_FFFD, 32'hFFFF_FFFD};
  localparam int          BURST      = 3 + COUNTERS;

  // ---------------------------------------------------------------- design
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       reg_valid = 1'b0;
  logic [REG_INDEX_WIDTH-1:0] reg_index = '0;
  wire                        reg_ack;
  wire  [31:0]                reg_rdata;
  logic [COUNTERS-1:0]        events = '0;

  always #(PERIOD / 2) clk = ~clk;

  rxs_slice_registers dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .slice_number      (3'd7),
    .reg_valid         (reg_valid),
    .reg_write         (1'b0),
    .reg_slice         (3'd7),
    .reg_index         (reg_index),
    .reg_wdata         (2'b00),
    .reg_ack           (reg_ack),
    .reg_rdata         (reg_rdata),
    .write_valid       (),
    .write_select      (),
    .write_queue       (),
    .write_enable      (),
    .write_policy      (),
    .enable_flags      ('0),
    .policy_flags      ('0),
    .parked_flags      ('0),
    .outstanding_flags ('0),
    .pause_queue       ('0),
    .events            (events)
  );

  // ---------------------------------------------------------------- back door
  event        load;
  logic [31:0] load_value;

  for (genvar i = 0; i < COUNTERS; i++) begin : g_load
    always @(load) begin
      dut.g_counter[i].count_low  = load_value[15:0];
      dut.g_counter[i].count_high = load_value[31:16];
      dut.g_counter[i].low_full   = load_value[15:0] == 16'hFFFF;
    end
  end

  // ---------------------------------------------------------------- register bus
  int errors = 0;
  int reads  = 0;

  task automatic read_counter(int counter, output logic [31:0] value);
    @(negedge clk);
    reg_valid = 1'b1;
    reg_index = REG_INDEX_WIDTH'(REG_COUNTER_BASE + counter);
    @(negedge clk);
    reg_valid = 1'b0;
    repeat (8) begin
      @(negedge clk);
      if (reg_ack) break;
    end
    if (reg_ack !== 1'b1) begin
      $error("COUNTER(7, %0d): no answer on the register bus", counter);
      errors++;
    end
    value = reg_rdata;
    reads++;
  endtask

  task automatic expect_counter(int counter, logic [31:0] expected);
    logic [31:0] value;
    read_counter(counter, value);
    if (value !== expected) begin
      $error("COUNTER(7, %0d) reads %h, expected %h", counter, value, expected);
      errors++;
    end
  endtask

  // ---------------------------------------------------------------- test
  // Counter i takes 3 + i events, so every counter crosses from the lower
  // half into the upper one
  initial begin
    $display("queues: %0d elaborated, %0d expected", QUEUES, PRODUCT_QUEUES);
    if (QUEUES != PRODUCT_QUEUES)
      $fatal(1, "%0d queues elaborated, the product has %0d", QUEUES, PRODUCT_QUEUES);
    foreach (STARTS[s]) begin
      @(negedge clk);
      rst_n = 1'b0;
      repeat (4) @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);

      load_value = STARTS[s];
      -> load;
      @(negedge clk);
      for (int i = 0; i < COUNTERS; i++) expect_counter(i, STARTS[s]);

      for (int cycle = 0; cycle < BURST; cycle++) begin
        for (int i = 0; i < COUNTERS; i++) events[i] = cycle < 3 + i;
        @(negedge clk);
      end
      events = '0;
      repeat (4) @(negedge clk);
      for (int i = 0; i < COUNTERS; i++) expect_counter(i, STARTS[s] + 32'(3 + i));
    end

    $display("counter carry: %0d starts, %0d reads, %0d errors", $size(STARTS), reads, errors);
    $finish;
  end

  initial begin
    #(100000 * PERIOD);
    $error("watchdog: counter carry still running");
    $finish;
  end

endmodule
