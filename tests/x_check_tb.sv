// ============================================================================
// x_check_tb.sv : no unknown output of rxs_top after reset
// ============================================================================

`timescale 1ns/1ps

module x_check_tb;

  import rxs_pkg::*;

  // The queue count of the product, from its design file's bench defines.
  // Without the define the check does not compile.
  localparam int PRODUCT_QUEUES = `RXS_PRODUCT_QUEUES;

  // ---------------------------------------------------------------- clocks
  localparam realtime CLK_PERIOD = 1.176;
  localparam realtime FAB_PERIOD = 1.0;
  localparam realtime SNS_PERIOD = 40.0;

  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic sns_clk = 1'b0;

  // axi_clk is clk divided by two with its rising edges aligned
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;
  always #(FAB_PERIOD / 2) fab_clk = ~fab_clk;
  always #(SNS_PERIOD / 2) sns_clk = ~sns_clk;

  // ---------------------------------------------------------------- ports
  logic                    rst_n;
  logic                    axi_rst_n;
  logic                    fab_rst_n;
  logic                    sns_rst_n;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [11:0]             scan_in = '0;
  wire  [11:0]             scan_out;

  logic                    desc_valid = 1'b0;
  wire                     desc_ready;
  logic [QID_WIDTH-1:0]    desc_qid = '0;
  logic [LEN_WIDTH-1:0]    desc_len = '0;
  logic [TAG_WIDTH-1:0]    desc_tag = '0;
  wire                     rec_valid;
  logic                    rec_ready = 1'b1;
  wire  [RECORD_WIDTH-1:0] rec_data;
  wire  [QUEUES-1:0]       pause_queue;

  wire                     refill_req_valid;
  logic                    refill_req_ready = 1'b1;
  wire  [QID_WIDTH-1:0]    refill_req_qid;
  wire  [1:0]              refill_req_pool;
  wire  [EPOCH_WIDTH-1:0]  refill_req_tag;
  logic                    refill_rsp_valid = 1'b0;
  wire                     refill_rsp_ready;
  logic [QID_WIDTH-1:0]    refill_rsp_qid = '0;
  logic [1:0]              refill_rsp_pool = '0;
  logic [EPOCH_WIDTH-1:0]  refill_rsp_tag = '0;
  logic [RECORD_WIDTH-1:0] refill_rsp_addr = '0;

  logic                    s_axi_awvalid = 1'b0;
  wire                     s_axi_awready;
  logic [15:0]             s_axi_awaddr = '0;
  logic                    s_axi_wvalid = 1'b0;
  wire                     s_axi_wready;
  logic [31:0]             s_axi_wdata = '0;
  logic [3:0]              s_axi_wstrb = '0;
  wire                     s_axi_bvalid;
  logic                    s_axi_bready = 1'b1;
  wire  [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid = 1'b0;
  wire                     s_axi_arready;
  logic [15:0]             s_axi_araddr = '0;
  wire                     s_axi_rvalid;
  logic                    s_axi_rready = 1'b1;
  wire  [31:0]             s_axi_rdata;
  wire  [1:0]              s_axi_rresp;

  logic [FABRIC_WIDTH-1:0] fabric_in = {FABRIC_WIDTH/32{32'hC3A5_0F96}};
  wire  [FABRIC_WIDTH-1:0] fabric_out;
  wire                     droop_alarm;

  rxs_top dut (.*);

  // ---------------------------------------------------------------- checks
  // Checking starts once every domain has left its first reset. The data
  // buses rec_data and s_axi_rdata are checked only while their valid is
  // high, and fabric_out only from its third fab_clk cycle after reset.
  bit checking;
  int fabric_settle;
  int edges_checked;
  int unknowns;
  int records;
  int responses;

  always @(posedge fab_clk)
    if (checking && fabric_settle < 2)
      fabric_settle <= fabric_settle + 1;

  task automatic expect_known(string name, logic [1023:0] value, int width);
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
      records += rec_valid === 1'b1 && rec_ready;
      responses += axi_clk === 1'b0 && (s_axi_rvalid === 1'b1 || s_axi_bvalid === 1'b1);
      expect_known("desc_ready", desc_ready, 1);
      expect_known("rec_valid", rec_valid, 1);
      if (rec_valid === 1'b1)
        expect_known("rec_data", rec_data, RECORD_WIDTH);
      expect_known("pause_queue", pause_queue, QUEUES);
      expect_known("refill_req_valid", refill_req_valid, 1);
      expect_known("refill_req_qid", refill_req_qid, QID_WIDTH);
      expect_known("refill_req_pool", refill_req_pool, 2);
      expect_known("refill_req_tag", refill_req_tag, EPOCH_WIDTH);
      expect_known("refill_rsp_ready", refill_rsp_ready, 1);
      expect_known("s_axi_awready", s_axi_awready, 1);
      expect_known("s_axi_wready", s_axi_wready, 1);
      expect_known("s_axi_bvalid", s_axi_bvalid, 1);
      expect_known("s_axi_bresp", s_axi_bresp, 2);
      expect_known("s_axi_arready", s_axi_arready, 1);
      expect_known("s_axi_rvalid", s_axi_rvalid, 1);
      expect_known("s_axi_rresp", s_axi_rresp, 2);
      if (s_axi_rvalid === 1'b1)
        expect_known("s_axi_rdata", s_axi_rdata, 32);
      if (fabric_settle == 2)
        expect_known("fabric_out", fabric_out, FABRIC_WIDTH);
      expect_known("droop_alarm", droop_alarm, 1);
      expect_known("scan_out", scan_out, 12);
    end
  end

  // ---------------------------------------------------------------- stimulus
  task automatic axi_read(logic [15:0] address);
    @(posedge axi_clk);
    s_axi_araddr  <= address;
    s_axi_arvalid <= 1'b1;
    do @(posedge axi_clk); while (!s_axi_arready);
    s_axi_arvalid <= 1'b0;
    do @(posedge axi_clk); while (!s_axi_rvalid);
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    @(posedge axi_clk);
    s_axi_awaddr  <= address;
    s_axi_awvalid <= 1'b1;
    s_axi_wdata   <= data;
    s_axi_wstrb   <= 4'hF;
    s_axi_wvalid  <= 1'b1;
    fork
      begin
        do @(posedge axi_clk); while (!s_axi_awready);
        s_axi_awvalid <= 1'b0;
      end
      begin
        do @(posedge axi_clk); while (!s_axi_wready);
        s_axi_wvalid <= 1'b0;
      end
    join
    do @(posedge axi_clk); while (!s_axi_bvalid);
  endtask

  task automatic descriptors(int count);
    for (int index = 0; index < count; index++) begin
      @(posedge clk);
      desc_valid <= 1'b1;
      desc_qid   <= QID_WIDTH'(index * 7 % QUEUES);
      desc_len   <= LEN_WIDTH'(64 + index * 97);
      desc_tag   <= TAG_WIDTH'(index);
      do @(posedge clk); while (!desc_ready);
      desc_valid <= 1'b0;
    end
  endtask

  // A reset is held for ten cycles of its clock, above the eight required
  task automatic reset_domain(ref logic reset_n, input realtime period);
    reset_n = 1'b0;
    #(10 * period);
    reset_n = 1'b1;
  endtask

  // The resets fall at time 0 so that the synchronizers see an edge
  initial begin
    $display("queues: %0d elaborated, %0d expected", QUEUES, PRODUCT_QUEUES);
    if (QUEUES != PRODUCT_QUEUES)
      $fatal(1, "%0d queues elaborated, the product has %0d", QUEUES, PRODUCT_QUEUES);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    sns_rst_n = 1'b0;
    #(10 * SNS_PERIOD);
    rst_n     = 1'b1;
    axi_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    sns_rst_n = 1'b1;
    checking  = 1'b1;

    repeat (20) @(posedge clk);
    axi_read(16'h0000);
    axi_write(16'h1000 + 16'(4 * 8), 32'h3);
    axi_read(16'h1000 + 16'(4 * 8));
    descriptors(24);
    axi_read(16'h2000);
    repeat (50) @(posedge clk);

    // One domain at a time, with the others running
    reset_domain(rst_n, CLK_PERIOD);
    repeat (20) @(posedge clk);
    descriptors(8);
    axi_read(16'h0020);
    reset_domain(axi_rst_n, 2 * CLK_PERIOD);
    repeat (20) @(posedge clk);
    axi_read(16'h0030);
    reset_domain(fab_rst_n, FAB_PERIOD);
    reset_domain(sns_rst_n, SNS_PERIOD);
    repeat (100) @(posedge clk);

    $display("x-check: %0d clk edges checked, %0d records, %0d AXI responses, %0d unknown outputs",
             edges_checked, records, responses, unknowns);
    if (unknowns != 0)
      $error("outputs are unknown after reset");
    $finish;
  end

  // Watchdog
  initial begin
    #20us;
    $error("x-check did not finish");
    $finish;
  end

endmodule
