// ============================================================================
// x_check_slice_tb.sv : no unknown output of rxs_slice after reset
// ============================================================================

`timescale 1ns/1ps

module x_check_slice_tb;

  import rxs_pkg::*;

  // The queue count of the product, from its design file's bench defines.
  // Without the define the check does not compile.
  localparam int PRODUCT_QUEUES = `RXS_PRODUCT_QUEUES;

  localparam realtime CLK_PERIOD = 1.176;

  logic clk = 1'b0;
  always #(CLK_PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------- ports
  logic                        rst_n;
  logic                        scan_en = 1'b0;
  logic                        test_mode = 1'b0;
  logic                        scan_in = 1'b0;
  wire                         scan_out;
  logic [2:0]                  slice_id = 3'd3;
  logic [LEN_WIDTH-1:0]        cfg_small_size = 14'd256;
  logic [LEN_WIDTH-1:0]        cfg_medium_size = 14'd2048;
  logic [LEN_WIDTH-1:0]        cfg_large_size = 14'd4096;
  logic [5:0]                  cfg_watermark = 6'b01_01_01;
  logic                        desc_valid = 1'b0;
  logic                        desc_replay = 1'b0;
  logic [QID_WIDTH-1:0]        desc_qid = '0;
  logic [LEN_WIDTH-1:0]        desc_len = '0;
  logic [TAG_WIDTH-1:0]        desc_tag = '0;
  wire                         rec_valid;
  wire  [RECORD_WIDTH-1:0]     rec_data;
  wire                         credit_return;
  wire                         replay_request;
  wire  [QUEUES_PER_SLICE-1:0] pause_queue;
  wire                         refill_req_valid;
  logic                        refill_req_grant = 1'b0;
  wire  [LOCAL_QID_WIDTH-1:0]  refill_req_queue;
  wire  [1:0]                  refill_req_pool;
  logic                        refill_rsp_valid = 1'b0;
  logic [QID_WIDTH-1:0]        refill_rsp_qid = '0;
  logic [1:0]                  refill_rsp_pool = '0;
  logic [RECORD_WIDTH-1:0]     refill_rsp_addr = '0;
  wire                         refill_rsp_full;
  logic                        reg_valid = 1'b0;
  logic                        reg_write = 1'b0;
  logic [2:0]                  reg_slice = '0;
  logic [REG_INDEX_WIDTH-1:0]  reg_index = '0;
  logic [1:0]                  reg_wdata = '0;
  wire                         reg_ack;
  wire  [31:0]                 reg_rdata;

  rxs_slice dut (.*);

  // ---------------------------------------------------------------- checks
  // rec_data and reg_rdata are zero while their valid is low, so they are
  // checked at every edge. The refill request's queue and pool are checked
  // only with refill_req_valid. scan_out is undefined in functional mode.
  bit checking;
  int edges_checked;
  int unknowns;
  int records;

  task automatic expect_known(string name, logic [511:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknowns++;
        if (unknowns <= 20)
          $display("%t: %s[%0d] is unknown", $realtime, name, bit_index);
        break;
      end
    end
  endtask

  always @(posedge clk) begin
    if (checking) begin
      edges_checked++;
      records += rec_valid === 1'b1;
      expect_known("rec_valid", rec_valid, 1);
      expect_known("rec_data", rec_data, RECORD_WIDTH);
      expect_known("credit_return", credit_return, 1);
      expect_known("replay_request", replay_request, 1);
      expect_known("pause_queue", pause_queue, QUEUES_PER_SLICE);
      expect_known("refill_req_valid", refill_req_valid, 1);
      if (refill_req_valid === 1'b1) begin
        expect_known("refill_req_queue", refill_req_queue, LOCAL_QID_WIDTH);
        expect_known("refill_req_pool", refill_req_pool, 2);
      end
      expect_known("refill_rsp_full", refill_rsp_full, 1);
      expect_known("reg_ack", reg_ack, 1);
      expect_known("reg_rdata", reg_rdata, 32);
    end
  end

  // ---------------------------------------------------------------- stimulus
  // The package and the slice, RTL or netlist, must both hold the product's
  // queues: the pause port is as wide as the package's queues of a slice.
  initial begin
    $display("queues: %0d elaborated, %0d expected", QUEUES, PRODUCT_QUEUES);
    $display("pause_queue of the slice: %0d bits, %0d queues a slice", $bits(dut.pause_queue), QUEUES_PER_SLICE);
    if (QUEUES != PRODUCT_QUEUES || $bits(dut.pause_queue) != QUEUES_PER_SLICE)
      $fatal(1, "%0d queues elaborated and %0d pause bits a slice, the product has %0d queues", QUEUES,
             $bits(dut.pause_queue), PRODUCT_QUEUES);
    rst_n = 1'b0;
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    checking = 1'b1;

    // one descriptor for each queue of the slice
    repeat (10) @(posedge clk);
    for (int index = 0; index < QUEUES_PER_SLICE; index++) begin
      desc_valid <= 1'b1;
      desc_qid   <= QID_WIDTH'(index * SLICES + int'(slice_id));
      desc_len   <= LEN_WIDTH'(64 + index * 97);
      desc_tag   <= TAG_WIDTH'(index);
      @(posedge clk);
    end
    desc_valid <= 1'b0;

    for (int index = 0; index < 8; index++) begin
      reg_valid <= 1'b1;
      reg_slice <= slice_id;
      reg_index <= REG_INDEX_WIDTH'(index < 4 ? index : 60 + index);
      @(posedge clk);
      reg_valid <= 1'b0;
      repeat (3) @(posedge clk);
    end

    repeat (300) @(posedge clk);
    $display("x-check: %0d clk edges checked, %0d records, %0d unknown outputs", edges_checked, records, unknowns);
    if (unknowns != 0)
      $error("outputs are unknown after reset");
    $finish;
  end

endmodule
