// ============================================================================
// rxs_tb.sv : self-checking testbench of rxs_top
// ============================================================================

module rxs_tb;

  import rxs_pkg::*;
  import rxs_ref_model_pkg::*;

  // ==========================================================================
  // Addresses and codes
  // ==========================================================================
  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG      = 16'h0004;
  localparam logic [15:0] ADDR_SMALL_SIZE  = 16'h0010;
  localparam logic [15:0] ADDR_MEDIUM_SIZE = 16'h0014;
  localparam logic [15:0] ADDR_LARGE_SIZE  = 16'h0018;
  localparam logic [15:0] ADDR_WATERMARK   = 16'h001C;
  localparam logic [15:0] ADDR_EPOCH       = 16'h0020;
  localparam logic [15:0] ADDR_STALE       = 16'h0024;
  localparam logic [15:0] ADDR_SENSOR      = 16'h0030;
  localparam logic [15:0] ADDR_ALARM       = 16'h0034;
  localparam logic [15:0] ADDR_QUEUE       = 16'h1000;
  localparam logic [15:0] ADDR_COUNTER     = 16'h2000;

  localparam logic [31:0] ID_VALUE         = 32'h5258_0100;
  localparam logic [1:0]  RESP_OKAY        = 2'b00;
  localparam logic [1:0]  RESP_SLVERR      = 2'b10;

  localparam int          SMALL_RESET      = 256;
  localparam int          MEDIUM_RESET     = 2048;
  localparam int          LARGE_RESET      = 4096;

  // The queue count of the product, from its design file's bench defines.
  // Without the define the bench does not compile.
  localparam int          PRODUCT_QUEUES   = `RXS_PRODUCT_QUEUES;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real    period_ns = 1.176;
  logic   clk       = 1'b0;
  logic   axi_clk   = 1'b0;
  logic   fab_clk   = 1'b0;
  logic   sns_clk   = 1'b0;
  logic   rst_n     = 1'b1;
  logic   axi_rst_n = 1'b1;
  logic   fab_rst_n = 1'b1;
  logic   sns_rst_n = 1'b1;
  longint cycle     = 0;

  // axi_clk toggles on every rising edge of clk, so their rising edges stay aligned
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      clk     = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns * 0.5 * 1ns);
      clk     = 1'b0;
    end
  end

  initial begin
    #(($urandom % 997) * 1ps);
    forever #(0.5ns) fab_clk = ~fab_clk;
  end

  initial begin
    #(($urandom % 39989) * 1ps);
    forever #(20ns) sns_clk = ~sns_clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Every reset starts with a falling edge, so asynchronous resets act in four states too
  initial begin
    #(1ps);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    sns_rst_n = 1'b0;
  end

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic                    desc_valid = 1'b0;
  logic                    desc_ready;
  logic [QID_WIDTH-1:0]    desc_qid   = '0;
  logic [LEN_WIDTH-1:0]    desc_len   = '0;
  logic [TAG_WIDTH-1:0]    desc_tag   = '0;
  logic                    rec_valid;
  logic                    rec_ready  = 1'b0;
  logic [RECORD_WIDTH-1:0] rec_data;
  logic [QUEUES-1:0]       pause_queue;
  logic                    refill_req_valid;
  logic                    refill_req_ready = 1'b0;
  logic [QID_WIDTH-1:0]    refill_req_qid;
  logic [1:0]              refill_req_pool;
  logic [EPOCH_WIDTH-1:0]  refill_req_tag;
  logic                    refill_rsp_valid = 1'b0;
  logic                    refill_rsp_ready;
  logic [QID_WIDTH-1:0]    refill_rsp_qid   = '0;
  logic [1:0]              refill_rsp_pool  = '0;
  logic [EPOCH_WIDTH-1:0]  refill_rsp_tag   = '0;
  logic [RECORD_WIDTH-1:0] refill_rsp_addr  = '0;
  logic                    s_axi_awvalid = 1'b0;
  logic                    s_axi_awready;
  logic [15:0]             s_axi_awaddr  = '0;
  logic                    s_axi_wvalid  = 1'b0;
  logic                    s_axi_wready;
  logic [31:0]             s_axi_wdata   = '0;
  logic [3:0]              s_axi_wstrb   = '0;
  logic                    s_axi_bvalid;
  logic                    s_axi_bready  = 1'b0;
  logic [1:0]              s_axi_bresp;
  logic                    s_axi_arvalid = 1'b0;
  logic                    s_axi_arready;
  logic [15:0]             s_axi_araddr  = '0;
  logic                    s_axi_rvalid;
  logic                    s_axi_rready  = 1'b0;
  logic [31:0]             s_axi_rdata;
  logic [1:0]              s_axi_rresp;
  logic [FABRIC_WIDTH-1:0] fabric_in     = '0;
  logic [FABRIC_WIDTH-1:0] fabric_out;
  logic                    droop_alarm;
  logic [11:0]             scan_out;

  rxs_top dut (
    .clk              (clk),
    .axi_clk          (axi_clk),
    .fab_clk          (fab_clk),
    .sns_clk          (sns_clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .fab_rst_n        (fab_rst_n),
    .sns_rst_n        (sns_rst_n),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          (12'h000),
    .scan_out         (scan_out),
    .desc_valid       (desc_valid),
    .desc_ready       (desc_ready),
    .desc_qid         (desc_qid),
    .desc_len         (desc_len),
    .desc_tag         (desc_tag),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_data         (rec_data),
    .pause_queue      (pause_queue),
    .refill_req_valid (refill_req_valid),
    .refill_req_ready (refill_req_ready),
    .refill_req_qid   (refill_req_qid),
    .refill_req_pool  (refill_req_pool),
    .refill_req_tag   (refill_req_tag),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_ready (refill_rsp_ready),
    .refill_rsp_qid   (refill_rsp_qid),
    .refill_rsp_pool  (refill_rsp_pool),
    .refill_rsp_tag   (refill_rsp_tag),
    .refill_rsp_addr  (refill_rsp_addr),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .fabric_in        (fabric_in),
    .fabric_out       (fabric_out),
    .droop_alarm      (droop_alarm)
  );

  // ==========================================================================
  // Model and results
  // ==========================================================================
  rxs_ref_model model = new();
  string        test_name = "workload";
  string        short_reset = "";

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  // ==========================================================================
  // Bench controls, set by the tests at falling clk edges
  // ==========================================================================
  // classifier
  int          traffic      = 0;      // 0 off, 1 random, 2 script
  int          offer_percent = 100;
  bit          obey_pause    = 1'b1;
  int          length_mix   = 0;      // 0 uniform, 1 up to two buffers, 2 with three buffers
  int          length_low   = 1;
  int          length_high  = 256;
  int          queue_choice [$];
  logic [8:0]  script_qid [$];
  logic [13:0] script_len [$];

  // DMA read engine
  int          request_ready_percent = 100;
  int          response_delay_low    = 2;
  int          response_delay_high   = 6;
  bit          response_reorder      = 1'b0;
  int          response_gap_percent  = 0;
  bit          hold_all              = 1'b0;
  bit          hold_slice [SLICES];
  bit          hold_pool  [QUEUES*POOLS];

  // DMA write engine
  int          record_ready_percent  = 100;
  bit          record_stall          = 1'b0;

  // checks
  bit          never_pause [QUEUES];
  bit          credit_check          = 1'b0;

  // ==========================================================================
  // Clock domain state, written by the monitor
  // ==========================================================================
  bit          powered        = 1'b0;
  int          reset_low_edges  = 0;
  longint      accepted       = 0;
  longint      delivered      = 0;
  longint      last_idle_edge  = 0;
  longint      last_stall_edge = -1;
  bit          record_was_stalled = 1'b0;
  logic [255:0] record_held;
  bit          record_seen    = 1'b0;
  longint      record_present_edge;
  longint      stall_at_present;
  longint      requests_seen  = 0;
  longint      responses_seen = 0;
  longint      ready_low_edges = 0;
  logic [QUEUES-1:0] pause_seen = '0;
  logic [15:0] tag_counter    = 16'h0;
  bit          presenting     = 1'b0;
  bit          from_script    = 1'b0;
  int          script_index   = 0;
  longint      in_flight_max  = 0;
  int          requests_of [QUEUES*POOLS];

  typedef struct {
    logic [8:0]   qid;
    logic [1:0]   pool;
    logic [7:0]   tag;
    longint       due;
    bit           has_addresses;
    logic [255:0] addresses;
  } refill_t;

  refill_t     refills [$];
  refill_t     response_now;
  bit          response_presenting = 1'b0;
  longint      address_counter = 1;
  logic [255:0] last_record_of [QUEUES];

  // ==========================================================================
  // Traces of the queues that a directed phase watches
  // ==========================================================================
  typedef struct {
    logic [8:0]  qid;
    logic [15:0] tag;
    logic [1:0]  status;
    logic [1:0]  pool;
    longint      at_edge;
  } trace_t;

  bit          watched [QUEUES];
  bit          slots_watched = 1'b0;
  trace_t      accept_trace   [$];
  trace_t      record_trace   [$];
  trace_t      request_trace  [$];
  trace_t      response_trace [$];
  longint      slot_trace     [$];
  bit          stale_address  [logic [63:0]];
  int          stale_of_epoch [256];
  int          pushes_of [SLICES];

  function automatic trace_t make_trace(logic [8:0] qid, logic [15:0] tag, logic [1:0] status,
                                        logic [1:0] pool, longint at_edge);
    trace_t entry;
    entry.qid     = qid;
    entry.tag     = tag;
    entry.status  = status;
    entry.pool    = pool;
    entry.at_edge = at_edge;
    return entry;
  endfunction

  function automatic logic [63:0] fresh_address();
    logic [63:0] address;
    address[63:48] = 16'($urandom_range(16'hffff, 0));
    address[47:12] = address_counter[35:0];
    address[11:0]  = $urandom_range(12'hfff, 0);
    address_counter++;
    return address;
  endfunction

  function automatic int draw_length();
    int large_bytes  = model.large_size;
    int medium_bytes = model.medium_size;
    int small_bytes  = model.small_size;
    int pick   = $urandom_range(99, 0);
    case (length_mix)
      1: begin
        if (pick < 35)      return $urandom_range(small_bytes, 1);
        else if (pick < 55) return $urandom_range(medium_bytes, small_bytes + 1);
        else if (pick < 75) return $urandom_range(large_bytes, medium_bytes + 1);
        else                return $urandom_range(2 * large_bytes, large_bytes + 1);
      end
      2: begin
        if (pick < 25)      return $urandom_range(small_bytes, 1);
        else if (pick < 40) return $urandom_range(large_bytes, small_bytes + 1);
        else if (pick < 65) return $urandom_range(2 * large_bytes, large_bytes + 1);
        else                return $urandom_range(3 * large_bytes, 2 * large_bytes + 1);
      end
      default: return $urandom_range(length_high, length_low);
    endcase
  endfunction

  function automatic bit response_held(logic [8:0] qid, logic [1:0] pool);
    return hold_all || hold_slice[qid[2:0]] || hold_pool[qid*POOLS + pool];
  endfunction

  // ==========================================================================
  // clk domain: classifier, DMA engines and port checks
  // ==========================================================================
  // Everything here runs at the falling edge, where every output of the design
  // is stable. A transfer is counted for the next rising edge (cycle + 1) from
  // the drive chosen now and the ready or valid seen now.
  always @(negedge clk) begin
    logic [8:0]  next_qid;
    logic [13:0] next_len;
    bit          offer;
    bit          in_reset;
    longint      edge_next;

    edge_next = cycle + 1;

    // reset tracking
    if (!rst_n) begin
      reset_low_edges++;
      if (reset_low_edges >= 3) powered = 1'b1;
    end else begin
      reset_low_edges = 0;
    end
    in_reset = !rst_n;

    // outputs while the core is in reset
    if (in_reset && reset_low_edges >= 3) begin
      if (desc_ready !== 1'b0)       fail("desc_ready high during core reset");
      if (rec_valid !== 1'b0)        fail("rec_valid high during core reset");
      if (refill_req_valid !== 1'b0) fail("refill_req_valid high during core reset");
      if (refill_rsp_ready !== 1'b0) fail("refill_rsp_ready high during core reset");
      if (pause_queue !== '0)        fail("pause_queue not zero during core reset");
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("AXI address or data ready high during core reset");
    end

    // known control outputs
    if (powered && !in_reset) begin
      if ($isunknown({desc_ready, rec_valid, refill_req_valid, refill_rsp_ready}))
        fail("unknown control output after reset");
      if ($isunknown(pause_queue)) fail("unknown pause_queue after reset");
    end

    // ------------------------------------------------------------ classifier
    // The classifier acts on the pause bits it registered at the last rising
    // edge, which is the latest reaction that the pause loop allows.
    if (obey_pause && presenting && pause_seen[desc_qid] === 1'b1) presenting = 1'b0;
    if (!presenting) begin
      offer       = traffic != 0 && $urandom_range(99, 0) < offer_percent;
      from_script = 1'b0;
      if (offer && traffic == 2) begin
        offer = 1'b0;
        foreach (script_qid[i])
          if (!offer && (!obey_pause || pause_seen[script_qid[i]] !== 1'b1)) begin
            offer        = 1'b1;
            script_index = i;
          end
        if (offer) begin
          next_qid    = script_qid[script_index];
          next_len    = script_len[script_index];
          from_script = 1'b1;
        end
      end else if (offer) begin
        offer = 1'b0;
        for (int attempt = 0; attempt < 4 && !offer; attempt++) begin
          if (queue_choice.size() > 0)
            next_qid = queue_choice[$urandom_range(queue_choice.size() - 1, 0)];
          else
            next_qid = $urandom_range(QUEUES - 1, 0);
          offer = pause_seen[next_qid] !== 1'b1;
        end
        next_len = draw_length();
      end
      if (offer) begin
        presenting  = 1'b1;
        tag_counter = tag_counter + 1;
        desc_qid    = next_qid;
        desc_len    = next_len;
        desc_tag    = tag_counter;
      end
    end
    desc_valid = presenting;
    pause_seen = pause_queue;

    // ------------------------------------------------------------ DMA engines, drives
    refill_req_ready = $urandom_range(99, 0) < request_ready_percent;
    rec_ready        = !record_stall && $urandom_range(99, 0) < record_ready_percent;

    if (response_presenting && (in_reset || (response_gap_percent > 0 &&
                                             $urandom_range(99, 0) < response_gap_percent))) begin
      refills.push_front(response_now);
      response_presenting = 1'b0;
    end else if (!response_presenting && !in_reset && refills.size() > 0 &&
                 !(response_gap_percent > 0 && $urandom_range(99, 0) < response_gap_percent)) begin
      int candidates [$];
      int pick;
      candidates.delete();
      foreach (refills[i])
        if (refills[i].due <= cycle && !response_held(refills[i].qid, refills[i].pool))
          candidates.push_back(i);
      if (candidates.size() > 0) begin
        pick = response_reorder ? candidates[$urandom_range(candidates.size() - 1, 0)] : candidates[0];
        response_now = refills[pick];
        refills.delete(pick);
        if (!response_now.has_addresses) begin
          for (int i = 0; i < REFILL_ADDRESSES; i++) response_now.addresses[64*i +: 64] = fresh_address();
          response_now.has_addresses = 1'b1;
        end
        response_presenting = 1'b1;
      end
    end
    refill_rsp_valid = response_presenting;
    refill_rsp_qid   = response_now.qid;
    refill_rsp_pool  = response_now.pool;
    refill_rsp_tag   = response_now.tag;
    refill_rsp_addr  = response_now.addresses;

    // ------------------------------------------------------------ transfers at the next edge
    if (powered && !in_reset) begin

      // descriptor
      if (desc_valid && desc_ready) begin
        model.descriptor(desc_qid, desc_len, desc_tag, edge_next, last_idle_edge);
        if (watched[desc_qid]) accept_trace.push_back(make_trace(desc_qid, desc_tag, 2'd0, 2'd0, edge_next));
        accepted++;
        presenting = 1'b0;
        if (from_script) begin
          script_qid.delete(script_index);
          script_len.delete(script_index);
        end
      end

      // record, presented since the edge that loaded it
      if (rec_valid) begin
        if (record_was_stalled && rec_data !== record_held)
          fail("rec_data changed while rec_ready was low");
        if (!record_seen) begin
          record_seen         = 1'b1;
          record_present_edge = cycle;
          stall_at_present    = last_stall_edge;
        end
        if (rec_ready) begin
          model.take_record(rec_data, record_present_edge, stall_at_present);
          if (watched[rec_data[8:0]])
            record_trace.push_back(make_trace(rec_data[8:0], rec_data[38:23], rec_data[40:39],
                                              rec_data[REC_BUFFER0_LSB + 64 +: 2], record_present_edge));
          for (int i = 0; i < 3; i++)
            if (i < rec_data[42:41] && stale_address.exists(rec_data[REC_BUFFER0_LSB + REC_BUFFER_SIZE*i +: 64]))
              fail($sformatf("record queue %0d tag %h gives address %h of a discarded response", rec_data[8:0],
                             rec_data[38:23], rec_data[REC_BUFFER0_LSB + REC_BUFFER_SIZE*i +: 64]));
          last_record_of[rec_data[8:0]] = rec_data;
          delivered++;
          record_seen        = 1'b0;
          record_was_stalled = 1'b0;
        end else begin
          record_was_stalled = 1'b1;
          record_held        = rec_data;
          last_stall_edge    = edge_next;
        end
      end else begin
        if (record_was_stalled) fail("rec_valid fell before the record was taken");
        record_was_stalled = 1'b0;
        record_seen        = 1'b0;
        last_idle_edge     = cycle;
      end

      // refill request
      if (refill_req_valid && refill_req_ready) begin
        refill_t entry;
        model.request(refill_req_qid, refill_req_pool, refill_req_tag, edge_next);
        if (watched[refill_req_qid])
          request_trace.push_back(make_trace(refill_req_qid, 16'(refill_req_tag), 2'd0, refill_req_pool, edge_next));
        if (refill_req_pool < 3) requests_of[refill_req_qid*POOLS + refill_req_pool]++;
        entry.qid           = refill_req_qid;
        entry.pool          = refill_req_pool;
        entry.tag           = refill_req_tag;
        entry.due           = edge_next + $urandom_range(response_delay_high, response_delay_low);
        entry.has_addresses = 1'b0;
        entry.addresses     = '0;
        refills.push_back(entry);
        requests_seen++;
      end

      // refill response
      if (response_presenting && refill_rsp_ready) begin
        if (response_now.tag !== model.epoch) begin
          stale_of_epoch[response_now.tag]++;
          for (int i = 0; i < REFILL_ADDRESSES; i++) stale_address[response_now.addresses[64*i +: 64]] = 1'b1;
        end
        if (watched[response_now.qid])
          response_trace.push_back(make_trace(response_now.qid, 16'(response_now.tag), 2'd0, response_now.pool,
                                              edge_next));
        if (model.response(response_now.qid, response_now.pool, response_now.tag, response_now.addresses, edge_next))
          pushes_of[response_now.qid[2:0]]++;
        response_presenting = 1'b0;
        responses_seen++;
      end
      if (!refill_rsp_ready) ready_low_edges++;

      // replay slots, seen as desc_ready low while credits are plenty
      if (slots_watched && desc_ready === 1'b0) slot_trace.push_back(cycle);

      // credits, with one record more in the port register than the record queue holds
      if (accepted - delivered > in_flight_max) in_flight_max = accepted - delivered;
      if (credit_check && accepted - delivered > RECORD_QUEUE_DEPTH + 1)
        fail($sformatf("%0d packets in flight, the record queue holds %0d",
                       accepted - delivered, RECORD_QUEUE_DEPTH));

      // pause bits
      if (pause_seen != '0)
        for (int q = 0; q < QUEUES; q++)
          if (pause_seen[q]) begin
            if (never_pause[q])
              fail($sformatf("queue %0d paused although its pools are full", q));
            else if (!model.queues[q].ever_park)
              fail($sformatf("queue %0d paused with drop policy", q));
          end
    end else begin
      presenting         = 1'b0;
      record_seen        = 1'b0;
      record_was_stalled = 1'b0;
    end
  end

  // ==========================================================================
  // axi_clk domain checks
  // ==========================================================================
  int axi_reset_low_edges = 0;

  always @(posedge axi_clk) begin
    if (!axi_rst_n) axi_reset_low_edges++;
    else            axi_reset_low_edges = 0;
  end

  // Rising edge after which s_axi_bvalid went high, for the 4-cycle rule
  longint write_response_edge = -1;
  bit     write_response_seen = 1'b0;

  always @(negedge clk) begin
    if (s_axi_bvalid === 1'b1 && !write_response_seen) write_response_edge = cycle;
    write_response_seen = s_axi_bvalid === 1'b1;
  end

  always @(negedge clk) begin
    if (axi_reset_low_edges >= 3 && !axi_rst_n &&
        {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid} !== 5'b0)
      fail("AXI ready or valid output high during the control reset");
  end

  // ==========================================================================
  // Fabric pass-through
  // ==========================================================================
  logic [FABRIC_WIDTH-1:0] fabric_sent_1 = '0;
  logic [FABRIC_WIDTH-1:0] fabric_sent_2 = '0;
  int  fabric_low_edges  = 0;
  int  fabric_high_edges = 0;
  bit  fabric_powered    = 1'b0;
  longint fabric_checked = 0;

  // Words are driven and compared at falling edges, so fabric_out now must
  // carry the word driven two falling edges ago.
  always @(negedge fab_clk) begin
    logic [FABRIC_WIDTH-1:0] next_word;

    if (!fab_rst_n) begin
      fabric_low_edges++;
      fabric_high_edges = 0;
      if (fabric_low_edges >= 2) fabric_powered = 1'b1;
    end else begin
      fabric_low_edges = 0;
      fabric_high_edges++;
    end

    if (fabric_powered) begin
      if (!fab_rst_n) begin
        if (fabric_low_edges >= 2 && fabric_out !== '0) fail("fabric_out not zero during fabric reset");
      end else if (fabric_high_edges <= 2) begin
        if (fabric_out !== '0) fail("fabric_out not zero in the two cycles after fabric reset");
      end else if (fabric_high_edges <= 6) begin
        if (fabric_out !== '0 && fabric_out !== fabric_sent_2)
          fail("fabric_out neither zero nor the input of two cycles before, after fabric reset");
      end else begin
        if (fabric_out !== fabric_sent_2) fail("fabric_out is not fabric_in of two cycles before");
        fabric_checked++;
      end
    end

    for (int i = 0; i < FABRIC_WIDTH / 32; i++) next_word[32*i +: 32] = $urandom;
    fabric_sent_2 = fabric_sent_1;
    fabric_sent_1 = next_word;
    fabric_in     = next_word;
  end

  // ==========================================================================
  // Droop alarm
  // ==========================================================================
  longint alarm_checks = 0;

  task automatic set_alarm(logic level);
    sensor_stimulus_pkg::sensor_alarm = level;
    #(200ps);
    if (droop_alarm !== level) fail($sformatf("droop_alarm did not follow the sensor alarm to %0b", level));
    alarm_checks++;
  endtask

  always @(negedge fab_clk) begin
    if (droop_alarm !== sensor_stimulus_pkg::sensor_alarm && $time > 10ns)
      fail("droop_alarm differs from the sensor alarm");
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================
  bit     axi_abort      = 1'b0;
  longint axi_start_edge = 0;
  longint axi_end_edge   = 0;
  longint axi_address_edge = 0;

  // Falling clk edge before a rising axi_clk edge, where the master drives and samples
  task automatic axi_step();
    do @(negedge clk); while (axi_clk !== 1'b0);
  endtask

  task automatic axi_idle();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
  endtask

  // data_lead > 0 presents the data that many cycles before the address, < 0 after.
  // ready_delay > 0 holds bready or rready low for that many cycles of a
  // valid response, which must stay as it is.
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp, input int data_lead = 0, input int ready_delay = 0);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    int step         = 0;
    resp = 2'bxx;
    axi_step();
    axi_start_edge = cycle;
    s_axi_awaddr = address;
    s_axi_wdata  = data;
    s_axi_wstrb  = strobe;
    while (!(address_done && data_done)) begin
      if (!address_done && step >= data_lead) s_axi_awvalid = 1'b1;
      if (!data_done && step >= -data_lead)   s_axi_wvalid  = 1'b1;
      if (s_axi_awvalid && s_axi_awready) address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready)   data_done    = 1'b1;
      axi_step();
      if (axi_abort) begin
        axi_idle();
        return;
      end
      if (address_done) s_axi_awvalid = 1'b0;
      if (data_done)    s_axi_wvalid  = 1'b0;
      step++;
    end
    s_axi_bready = ready_delay == 0;
    while (!s_axi_bvalid) begin
      axi_step();
      if (axi_abort) begin
        axi_idle();
        return;
      end
    end
    if (ready_delay > 0) begin
      logic [1:0] held_resp = s_axi_bresp;
      repeat (ready_delay) begin
        axi_step();
        if (s_axi_bvalid !== 1'b1 || s_axi_bresp !== held_resp)
          fail("write response fell or changed while bready was low");
      end
      s_axi_bready = 1'b1;
    end
    resp = s_axi_bresp;
    axi_end_edge = cycle + 1;
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp,
                          input int ready_delay = 0);
    data = 'x;
    resp = 2'bxx;
    axi_step();
    axi_start_edge = cycle;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    while (!s_axi_arready) begin
      axi_step();
      if (axi_abort) begin
        axi_idle();
        return;
      end
    end
    axi_address_edge = cycle + 1;
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_rready  = ready_delay == 0;
    while (!s_axi_rvalid) begin
      axi_step();
      if (axi_abort) begin
        axi_idle();
        return;
      end
    end
    if (ready_delay > 0) begin
      logic [31:0] held_data = s_axi_rdata;
      logic [1:0]  held_resp = s_axi_rresp;
      repeat (ready_delay) begin
        axi_step();
        if (s_axi_rvalid !== 1'b1 || s_axi_rdata !== held_data || s_axi_rresp !== held_resp)
          fail("read response fell or changed while rready was low");
      end
      s_axi_rready = 1'b1;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    axi_end_edge = cycle + 1;
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data, logic [3:0] strobe = 4'hf);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write of %h answered %0d", address, resp));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %h answered %0d", address, resp));
  endtask

  task automatic expect_register(logic [15:0] address, logic [31:0] expected, logic [31:0] mask = '1);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", address, data, expected, mask));
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic logic [15:0] queue_address(int q);
    return ADDR_QUEUE + 16'(4 * q);
  endfunction

  function automatic logic [15:0] counter_address(int s, int i);
    return ADDR_COUNTER + 16'(32 * s + 4 * i);
  endfunction

  // The model learns the change before the write starts, with its end open until the response
  task automatic set_queue(int q, bit enable, bit policy);
    model.queue_setting(q, enable, policy, cycle, 64'h7fff_ffff_ffff);
    write_register(queue_address(q), {30'd0, policy, enable});
    model.close_setting(q, axi_end_edge + 4);
    @(negedge clk);
  endtask

  task automatic set_sizes(int small_bytes, int medium_bytes, int large_bytes);
    write_register(ADDR_SMALL_SIZE, small_bytes);
    write_register(ADDR_MEDIUM_SIZE, medium_bytes);
    write_register(ADDR_LARGE_SIZE, large_bytes);
    model.set_sizes(small_bytes, medium_bytes, large_bytes);
    wait_cycles(6);
  endtask

  task automatic set_watermarks(logic [31:0] value);
    write_register(ADDR_WATERMARK, value);
    model.set_watermarks(value);
    wait_cycles(6);
  endtask

  function automatic void release_holds();
    hold_all = 1'b0;
    for (int s = 0; s < SLICES; s++) hold_slice[s] = 1'b0;
    for (int i = 0; i < QUEUES*POOLS; i++) hold_pool[i] = 1'b0;
  endfunction

  function automatic void hold_queue(int q);
    for (int p = 0; p < POOLS; p++) hold_pool[q*POOLS + p] = 1'b1;
  endfunction

  function automatic bit held(int q, int p);
    return hold_all || hold_slice[q % SLICES] || hold_pool[q*POOLS + p];
  endfunction

  function automatic int refills_waiting();
    int total = 0;
    foreach (refills[i])
      if (!response_held(refills[i].qid, refills[i].pool)) total++;
    return total;
  endfunction

  task automatic add_script(int q, int len, int copies = 1);
    repeat (copies) begin
      script_qid.push_back(q[8:0]);
      script_len.push_back(len[13:0]);
    end
  endtask

  task automatic wait_script(int limit = 4000);
    int waited = 0;
    while (script_qid.size() > 0 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (script_qid.size() > 0) fail($sformatf("%0d scripted descriptors still waiting", script_qid.size()));
  endtask

  // Waits until no refill is waiting or presented for a while
  task automatic wait_refills_quiet(int limit = 6000, int settle = 40);
    int quiet  = 0;
    int waited = 0;
    while (quiet < settle && waited < limit) begin
      @(negedge clk);
      waited++;
      if (response_presenting || refill_req_valid || refills_waiting() > 0) quiet = 0;
      else quiet++;
    end
    if (quiet < settle) fail("refill traffic did not settle");
  endtask

  // Stops traffic, answers every request and waits for every record
  task automatic drain(int limit = 6000);
    int waited = 0;
    traffic = 0;
    wait_cycles(2);
    release_holds();
    record_stall = 1'b0;
    record_ready_percent = 100;
    while ((model.waiting() > 0 || refills_waiting() > 0 || response_presenting) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (model.waiting() > 0)
      fail($sformatf("%0d accepted descriptors gave no record", model.waiting()));
    wait_refills_quiet();
    wait_cycles(20);
  endtask

  task automatic start_up();
    fork
      begin
        wait_cycles(16);
        #(0.3ns) rst_n = 1'b1;
      end
      begin
        repeat (12) @(negedge axi_clk);
        #(0.2ns) axi_rst_n = 1'b1;
      end
      begin
        repeat (12) @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
      begin
        repeat (9) @(negedge sns_clk);
        sns_rst_n = 1'b1;
      end
    join_none
    wait (rst_n === 1'b1 && axi_rst_n === 1'b1);
    wait_cycles(4);
    expect_register(ADDR_ID, ID_VALUE);
    wait_refills_quiet(8000);
    check_refill_levels();
    if (short_reset != "") short_reset_pulse();
  endtask

  // Every enabled queue and pool that is not held keeps at least its watermark
  task automatic check_refill_levels();
    int low = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (!model.enabled_surely(q, cycle)) continue;
      for (int p = 0; p < POOLS; p++) begin
        if (held(q, p)) continue;
        if (model.pool_count(q, p) < model.watermark[p] && !model.pool_outstanding(q, p)) begin
          if (low < 5)
            fail($sformatf("queue %0d pool %0d holds %0d addresses with no refill, watermark %0d",
                           q, p, model.pool_count(q, p), model.watermark[p]));
          low++;
        end
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] data;
    for (int s = 0; s < SLICES; s++)
      for (int i = 0; i < COUNTERS; i++) begin
        read_register(counter_address(s, i), data);
        if (data !== model.count[s][i])
          fail($sformatf("COUNTER(%0d, %0d) reads %0d, expected %0d", s, i, data, model.count[s][i]));
      end
  endtask

  task automatic check_queue_register(int q, bit enable, bit policy, bit idle, bit paused);
    logic [31:0] data;
    read_register(queue_address(q), data);
    if (data[1:0] !== {policy, enable} || data[8] !== idle || data[9] !== paused)
      fail($sformatf("QUEUE(%0d) reads %h, expected enable %0b policy %0b idle %0b paused %0b",
                     q, data, enable, policy, idle, paused));
  endtask

  task automatic check_epoch();
    logic [31:0] data;
    read_register(ADDR_EPOCH, data);
    if (data[7:0] !== model.epoch) fail($sformatf("EPOCH reads %0d, refill tags carry %0d", data[7:0], model.epoch));
    if (data[31:8] !== '0) fail("EPOCH upper bits set");
  endtask

  // Core reset alone, asserted between clock edges
  task automatic core_reset(int length = 12);
    @(negedge clk);
    #(0.1ns) rst_n = 1'b0;
    model.abandon_pending();
    model.reset_core(model.epoch + 8'd1);
    for (int s = 0; s < SLICES; s++) pushes_of[s] = 0;
    for (int q = 0; q < QUEUES; q++) last_record_of[q] = '0;
    wait_cycles(length);
    #(0.2ns) rst_n = 1'b1;
  endtask

  // Fault case only: one port low for four cycles of its own clock, half of
  // what the interface requires, which the synchronizer's assertion must report
  task automatic short_reset_pulse();
    case (short_reset)
      "rst_n": core_reset(4);
      "axi_rst_n": begin
        @(negedge axi_clk);
        #(0.2ns) axi_rst_n = 1'b0;
        repeat (4) @(negedge axi_clk);
        #(0.2ns) axi_rst_n = 1'b1;
      end
      "fab_rst_n": begin
        @(negedge fab_clk);
        #(0.13ns) fab_rst_n = 1'b0;
        repeat (4) @(negedge fab_clk);
        #(0.1ns) fab_rst_n = 1'b1;
      end
      "sns_rst_n": begin
        @(negedge sns_clk);
        #(3ns) sns_rst_n = 1'b0;
        repeat (4) @(negedge sns_clk);
        #(1ns) sns_rst_n = 1'b1;
      end
      default: fail($sformatf("no reset port named %s", short_reset));
    endcase
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Directed phase helpers
  // ==========================================================================
  localparam int REPLAY_BOUND = 20;
  localparam int ONE_LARGE    = 3000;
  localparam int THREE_LARGE  = 2 * LARGE_RESET + 3000;

  function automatic void clear_traces();
    accept_trace.delete();
    record_trace.delete();
    request_trace.delete();
    response_trace.delete();
    slot_trace.delete();
  endfunction

  function automatic void watch(int q);
    for (int i = 0; i < QUEUES; i++) watched[i] = 1'b0;
    if (q >= 0) watched[q] = 1'b1;
    clear_traces();
  endfunction

  // A record later than the fixed latency belongs to a packet that parked
  function automatic bit parked_trace(int i);
    if (i >= accept_trace.size() || i >= record_trace.size()) return 1'b0;
    return record_trace[i].at_edge - accept_trace[i].at_edge > RECORD_LATENCY;
  endfunction

  function automatic longint last_response_edge();
    return response_trace.size() > 0 ? response_trace[response_trace.size() - 1].at_edge : -1000000;
  endfunction

  // The watched queue gives one record per descriptor, in order and with one
  // status. With bounded set, a parked packet must leave within the replay
  // bound of the last response or of the record before it.
  function automatic void check_records(logic [1:0] status, bit bounded);
    longint previous = -1000000;
    longint response_edge = last_response_edge();
    if (record_trace.size() != accept_trace.size())
      fail($sformatf("%0d descriptors gave %0d records", accept_trace.size(), record_trace.size()));
    foreach (record_trace[i]) begin
      longint limit;
      if (i >= accept_trace.size()) break;
      if (record_trace[i].tag !== accept_trace[i].tag)
        fail($sformatf("record %0d of queue %0d carries tag %h, descriptor %0d had tag %h", i,
                       record_trace[i].qid, record_trace[i].tag, i, accept_trace[i].tag));
      if (record_trace[i].status !== status)
        fail($sformatf("queue %0d tag %h: status %0d, expected %0d", record_trace[i].qid, record_trace[i].tag,
                       record_trace[i].status, status));
      limit = accept_trace[i].at_edge + RECORD_LATENCY;
      if (response_edge + REPLAY_BOUND + RECORD_LATENCY > limit)
        limit = response_edge + REPLAY_BOUND + RECORD_LATENCY;
      if (previous + REPLAY_BOUND > limit) limit = previous + REPLAY_BOUND;
      if (bounded && record_trace[i].at_edge > limit)
        fail($sformatf("queue %0d tag %h: record at edge %0d, accepted at %0d, last response at %0d, bound %0d",
                       record_trace[i].qid, record_trace[i].tag, record_trace[i].at_edge,
                       accept_trace[i].at_edge, response_edge, limit));
      previous = record_trace[i].at_edge;
    end
  endfunction

  // Drives between a rising and a falling edge, so the falling-edge engines
  // act on it at once and the transfer lands on the next rising edge
  task automatic drive_point();
    @(posedge clk);
    #(100ps);
  endtask

  // Step 0 is the next drive point. Packets of queue q go out from
  // packet_step at the given gap, one more of other_len at other_step, and
  // the held pools are released at their steps and held again once their
  // response is taken.
  task automatic timed_steps(int q, int len, int packets, int packet_step, int gap,
                             int pool_a, int release_a, int pool_b = -1, int release_b = -1,
                             int other_len = 0, int other_step = -1);
    int  last = packet_step + gap * (packets - 1);
    int  responses = response_trace.size();
    int  expected = pool_b >= 0 ? 2 : 1;
    int  waited = 0;
    if (release_a > last) last = release_a;
    if (pool_b >= 0 && release_b > last) last = release_b;
    if (other_step > last) last = other_step;

    for (int step = 0; step <= last || (response_trace.size() < responses + expected && waited < 100); step++) begin
      drive_point();
      if (step > last) waited++;
      foreach (response_trace[i])
        if (i >= responses) hold_pool[q*POOLS + response_trace[i].pool] = 1'b1;
      if (step == release_a) hold_pool[q*POOLS + pool_a] = 1'b0;
      if (pool_b >= 0 && step == release_b) hold_pool[q*POOLS + pool_b] = 1'b0;
      for (int i = 0; i < packets; i++)
        if (step == packet_step + gap * i) add_script(q, len);
      if (step == other_step) add_script(q, other_len);
    end
    if (response_trace.size() < responses + expected)
      fail($sformatf("queue %0d: %0d of %0d released responses taken", q, response_trace.size() - responses,
                     expected));
    hold_pool[q*POOLS + pool_a] = 1'b1;
    if (pool_b >= 0) hold_pool[q*POOLS + pool_b] = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  // ------------------------------------------------------------------ workload
  task automatic test_workload();
    longint first_record;
    longint first_cycle;
    real    mpps;
    start_up();
    response_delay_low  = 4;
    response_delay_high = 12;
    length_mix = 1;
    traffic    = 1;
    wait_cycles(300);

    first_record = delivered;
    first_cycle  = cycle;
    wait_cycles(4000);
    mpps = real'(delivered - first_record) * 1000.0 / (real'(cycle - first_cycle) * period_ns);
    $display("FIGURE mpps %0.1f", mpps);
    if (mpps < 850.0) fail($sformatf("%0.1f records per microsecond, the specification asks 850", mpps));

    drain();
    check_refill_levels();
    check_counters();
    check_epoch();
  endtask

  // ------------------------------------------------------------------ pool choice
  task automatic test_pools();
    int group [10];
    // empty pools by holding their refills from reset on
    hold_pool[10*POOLS + 0] = 1'b1;
    hold_pool[21*POOLS + 0] = 1'b1;
    hold_pool[21*POOLS + 1] = 1'b1;
    hold_queue(32);
    hold_pool[43*POOLS + 2] = 1'b1;
    hold_pool[54*POOLS + 0] = 1'b1;
    hold_pool[65*POOLS + 0] = 1'b1;
    hold_pool[65*POOLS + 1] = 1'b1;
    hold_pool[76*POOLS + 1] = 1'b1;
    start_up();

    // fallback from empty pools
    traffic = 2;
    add_script(10, 100, 2);
    add_script(21, 100);
    add_script(21, 1000);
    add_script(32, 100);
    add_script(32, 3000);
    add_script(32, 5000);
    add_script(43, 100);
    add_script(43, 3000);
    add_script(43, 5000);
    add_script(43, 1000);
    add_script(54, 4196);
    add_script(54, 6000);
    add_script(65, 4196);
    add_script(65, 100);
    add_script(76, 1000);
    add_script(76, 100);
    wait_script();
    wait_cycles(30);
    if (last_record_of[10][122:121] !== POOL_MEDIUM) fail("queue 10: small packet did not fall back to medium");
    if (last_record_of[76][40:39] !== STATUS_OK || last_record_of[76][122:121] !== POOL_SMALL)
      fail("queue 76: small packet not served from small");

    // size class boundaries, in groups so that refills keep up
    group = '{1, 256, 257, 2048, 2049, 4096, 4097, 8192, 8193, 12288};
    for (int i = 0; i < 10; i++) begin
      add_script(87, group[i]);
      wait_script();
      wait_cycles(40);
      if (last_record_of[87][40:39] !== STATUS_OK)
        fail($sformatf("queue 87: length %0d not served", group[i]));
    end
    add_script(87, 0);
    add_script(87, 12289);
    add_script(95, 16383);
    wait_script();
    wait_cycles(30);

    // pools filled again
    release_holds();
    wait_refills_quiet();
    add_script(10, 100);
    add_script(32, 5000);
    wait_script();
    wait_cycles(30);
    if (last_record_of[10][122:121] !== POOL_SMALL) fail("queue 10: small pool not used after its refill");

    // other sizes and watermarks
    drain();
    set_sizes(100, 1000, 3000);
    set_watermarks(32'h0002_0003);
    wait_refills_quiet();
    check_refill_levels();
    for (int q = 0; q < 24; q++) queue_choice.push_back(q * 21 % QUEUES);
    length_mix  = 0;
    length_low  = 0;
    length_high = 9100;
    traffic     = 1;
    wait_cycles(1500);

    // bursts that empty pools
    traffic = 2;
    for (int i = 0; i < 8; i++) add_script(200, 50);
    for (int i = 0; i < 6; i++) add_script(201, 2500);
    for (int i = 0; i < 4; i++) add_script(202, 6500);
    wait_script();
    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ short pools
  // One queue of each local index, spread over the slices, is held empty from
  // reset with its first refills outstanding. A small packet then finds all
  // three pools short. When the first responses land, each pool holds four
  // addresses, not below its watermark, and must still ask exactly once more.
  function automatic int short_queue(int local_index);
    return local_index * SLICES + local_index % SLICES;
  endfunction

  task automatic phase_short_pools();
    int asked [QUEUES_PER_SLICE][POOLS];
    model.phase = "short pools";
    traffic = 2;
    for (int i = 0; i < QUEUES_PER_SLICE; i++) add_script(short_queue(i), 100);
    wait_script();
    wait_cycles(20);
    for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
      int q = short_queue(i);
      if (last_record_of[q][40:39] !== STATUS_DROPPED)
        fail($sformatf("queue %0d: packet with every pool empty not dropped", q));
      for (int p = 0; p < POOLS; p++) asked[i][p] = requests_of[q*POOLS + p];
    end

    release_holds();
    wait_refills_quiet();
    for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
      int q = short_queue(i);
      for (int p = 0; p < POOLS; p++)
        if (requests_of[q*POOLS + p] - asked[i][p] != 1 || model.pool_count(q, p) != SLOTS)
          fail($sformatf("queue %0d pool %0d: %0d requests after its first response, %0d addresses", q, p,
                         requests_of[q*POOLS + p] - asked[i][p], model.pool_count(q, p)));
    end
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ three buffers
  task automatic test_three_buffer();
    for (int i = 0; i < QUEUES_PER_SLICE; i++) hold_queue(short_queue(i));
    start_up();
    phase_short_pools();
    length_mix = 2;
    traffic    = 1;
    wait_cycles(2000);

    // three-buffer packets back to back with others, same queue and across slices
    traffic = 2;
    for (int i = 0; i < 120; i++) begin
      int q = $urandom_range(QUEUES - 1, 0);
      add_script(q, $urandom_range(3 * LARGE_RESET, 2 * LARGE_RESET + 1));
      if (i % 4 == 0) add_script(q, $urandom_range(3 * LARGE_RESET, 2 * LARGE_RESET + 1));
      add_script((q + 1) % QUEUES, $urandom_range(SMALL_RESET, 1));
      add_script((q + 9) % QUEUES, $urandom_range(2 * LARGE_RESET, LARGE_RESET + 1));
    end
    wait_script();
    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ write buffer bypass
  // The small responses of two queues of a slice whose local numbers differ
  // in bit 1 come back to back while packets of the first arrive every
  // cycle. Reads of the word keep its refill in the write buffer, which must
  // serve it, and the second refill of the same SRAM must not hide the
  // first. Six pairs a slice, with held refills of local queue 16 as filler,
  // put the first refill at each place of the six-entry buffer.
  task automatic phase_bypass();
    int pairs [6] = '{4, 5, 8, 9, 12, 13};
    model.phase = "bypass";
    traffic = 2;
    for (int s = 0; s < SLICES; s++) begin
      int filler = 16 * SLICES + s;
      int fillers_left = POOLS;
      bit placed [6];
      foreach (placed[k]) placed[k] = 1'b0;

      foreach (pairs[i]) begin
        int first  = pairs[i] * SLICES + s;
        int second = (pairs[i] + 2) * SLICES + s;
        int from_small = 0;

        // one filler refill moves the next place on by one
        wait_refills_quiet(2000, 10);
        while (placed[pushes_of[s] % 6] && fillers_left > 0) begin
          int pushes_before = pushes_of[s];
          fillers_left--;
          hold_pool[filler*POOLS + fillers_left] = 1'b0;
          for (int wait_count = 0; wait_count < 50 && pushes_of[s] == pushes_before; wait_count++) @(negedge clk);
          wait_refills_quiet(2000, 10);
        end
        placed[pushes_of[s] % 6] = 1'b1;

        watch(first);
        for (int step = 0; step < 8; step++) begin
          drive_point();
          if (step == 0) hold_pool[first*POOLS + POOL_SMALL] = 1'b0;
          if (step == 1) hold_pool[second*POOLS + POOL_SMALL] = 1'b0;
          add_script(first, 100);
        end
        wait_script();
        wait_cycles(20);
        foreach (record_trace[j])
          if (record_trace[j].status == STATUS_OK && record_trace[j].pool == POOL_SMALL) from_small++;
        if (from_small != REFILL_ADDRESSES)
          fail($sformatf("queue %0d: %0d packets served from the refilled small pool", first, from_small));
      end

      foreach (placed[k])
        if (!placed[k]) fail($sformatf("slice %0d: no first refill at place %0d of the write buffer", s, k));
      for (int p = 0; p < POOLS; p++) hold_pool[filler*POOLS + p] = 1'b0;
    end
    watch(-1);
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ request turns
  // Slice s works on group s mod (QUEUES_PER_SLICE / 8) of its local queues,
  // in groups of eight (six groups at 48 queues a slice, eight at 64).
  // The two lowest queues of the group take every eighth packet between them
  // while the DMA read engine takes one request in ten. Their six pools then
  // keep asking for refills beyond the four requests that a slice may have
  // under way. The highest queue of the group is drained below its small
  // watermark and must still be given a request beside them. The window is
  // long because its request can wait behind the four of its slice, each
  // taking about 80 cycles to be accepted.
  function automatic int turn_queue(int s, int member);
    return (8 * (s % (QUEUES_PER_SLICE / 8)) + member) * SLICES + s;
  endfunction

  task automatic phase_request_turns();
    int asked [SLICES];
    model.phase = "request turns";
    traffic = 2;
    request_ready_percent = 10;
    for (int i = 0; i < 800; i++) add_script(turn_queue(i % SLICES, (i / SLICES) % 2), 100);
    wait_script();

    for (int s = 0; s < SLICES; s++) begin
      int top = turn_queue(s, 7);
      asked[s] = requests_of[top*POOLS + POOL_SMALL];
      add_script(top, 100, model.pool_count(top, POOL_SMALL) - 1);
    end
    for (int i = 0; i < 1200; i++) add_script(turn_queue(i % SLICES, (i / SLICES) % 2), 100);
    wait_script();
    for (int s = 0; s < SLICES; s++) begin
      int top = turn_queue(s, 7);
      if (requests_of[top*POOLS + POOL_SMALL] == asked[s])
        fail($sformatf("queue %0d: no small refill with one address left beside busy neighbours", top));
    end
    request_ready_percent = 100;
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ refill stress
  task automatic test_refill();
    longint low_before;
    int     queue_z = 100;
    int     requests_before;
    int     large_now;
    for (int q = 4 * SLICES; q < 16 * SLICES; q++) hold_pool[q*POOLS + POOL_SMALL] = 1'b1;
    for (int q = 16 * SLICES; q < 17 * SLICES; q++) hold_queue(q);
    start_up();
    phase_bypass();

    // reordered, delayed and withdrawn responses
    response_reorder      = 1'b1;
    response_delay_low    = 1;
    response_delay_high   = 40;
    response_gap_percent  = 20;
    request_ready_percent = 70;
    length_mix = 1;
    traffic    = 1;
    wait_cycles(2000);
    drain();
    response_reorder      = 1'b0;
    response_gap_percent  = 0;
    request_ready_percent = 100;
    response_delay_low    = 0;
    response_delay_high   = 0;

    // back-to-back responses into each slice while its SRAMs are read every cycle
    length_mix  = 0;
    length_low  = LARGE_RESET + 1;
    length_high = LARGE_RESET + SMALL_RESET;
    for (int s = 0; s < SLICES; s++) begin
      queue_choice.delete();
      for (int q = s; q < QUEUES; q += SLICES) queue_choice.push_back(q);
      low_before    = ready_low_edges;
      hold_slice[s] = 1'b1;
      traffic       = 1;
      wait_cycles(120);
      hold_slice[s] = 1'b0;
      wait_cycles(250);
      if (ready_low_edges == low_before)
        fail($sformatf("slice %0d: refill_rsp_ready never fell under back-to-back responses", s));
    end
    drain();
    queue_choice.delete();
    check_refill_levels();

    // a large pool at its watermark and a packet that needs three large buffers
    traffic   = 2;
    large_now = model.pool_count(queue_z, 2);
    for (int i = 2; i < large_now; i++) begin
      add_script(queue_z, 3000);
      wait_script();
      wait_cycles(30);
    end
    if (model.pool_count(queue_z, 2) != 2 || model.pool_outstanding(queue_z, 2))
      fail($sformatf("queue %0d: large pool holds %0d, setup failed", queue_z, model.pool_count(queue_z, 2)));
    requests_before = requests_of[queue_z*POOLS + 2];
    add_script(queue_z, 2 * LARGE_RESET + 3000);
    wait_script();
    wait_cycles(40);
    if (last_record_of[queue_z][40:39] !== STATUS_DROPPED)
      fail($sformatf("queue %0d: three-buffer packet with two large buffers not dropped", queue_z));
    if (requests_of[queue_z*POOLS + 2] == requests_before)
      fail($sformatf("queue %0d: no refill after a packet found too few large buffers", queue_z));
    add_script(queue_z, 2 * LARGE_RESET + 3000);
    wait_script();
    wait_cycles(30);
    if (last_record_of[queue_z][40:39] !== STATUS_OK || last_record_of[queue_z][42:41] !== 2'd3)
      fail($sformatf("queue %0d: three-buffer packet not served after the refill", queue_z));
    drain();
    phase_model_1(101, 109);

    drain();
    phase_request_turns();
    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ model 2
  // Packet A parks with the large pool empty, and B of the same queue follows
  // in the pause loop. B fits the full small pool, so only A keeps it back.
  // Trials sweep A's acceptance against the large response (A - response
  // from -2 to 0 edges) and B's gap to A (1 to 3), so that B parks after the
  // last response in some of them. No later response reaches the queue, and
  // B must still follow A within the replay bound.
  task automatic phase_model_2(int first_queue);
    int trial  = 0;
    int behind = 0;
    model.phase = "model 2";
    for (int offset = -2; offset <= 0; offset++)
      for (int gap = 1; gap <= 3; gap++) begin
        int q = first_queue + trial;
        watch(q);
        timed_steps(q, ONE_LARGE, 1, offset < 0 ? 0 : offset, 1, POOL_LARGE, offset < 0 ? -offset : 0,
                    -1, -1, 100, (offset < 0 ? 0 : offset) + gap);
        wait_cycles(80);
        check_records(STATUS_OK, 1'b1);
        if (parked_trace(0) && parked_trace(1) && accept_trace[1].at_edge > last_response_edge()) behind++;
        trial++;
      end
    $display("model 2: %0d of %0d trials parked the second packet after the last response", behind, trial);
    if (behind == 0) fail("no trial parked the second packet after the last response");
    watch(-1);
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ model 3
  // A three-buffer packet that needs three large buffers meets the large
  // response near its buffer choice (packet - response from -2 to 2 edges).
  // Then a parked one is woken by a small response, and its replay fails
  // while the large response comes 1 to 12 edges after the small one.
  task automatic phase_model_3(int first_queue, int replay_queue);
    int same_edge   = 0;
    int in_flight   = 0;
    int first_slot;
    model.phase = "model 3";
    for (int offset = -2; offset <= 2; offset++) begin
      int q = first_queue + offset + 2;
      watch(q);
      timed_steps(q, THREE_LARGE, 1, offset < 0 ? 0 : offset, 1, POOL_LARGE, offset < 0 ? -offset : 0);
      wait_cycles(80);
      check_records(STATUS_OK, 1'b1);
      if (parked_trace(0) && accept_trace[0].at_edge >= last_response_edge()) same_edge++;
    end
    if (same_edge == 0) fail("no packet parked when accepted at or after the response edge");

    slots_watched = 1'b1;
    for (int delay = 1; delay <= 12; delay++) begin
      int q = replay_queue + delay - 1;
      watch(q);
      drive_point();
      add_script(q, THREE_LARGE);
      wait_cycles(12);
      timed_steps(q, THREE_LARGE, 0, 0, 1, POOL_SMALL, 0, POOL_LARGE, delay);
      wait_cycles(80);
      check_records(STATUS_OK, 1'b1);
      first_slot = -1;
      foreach (slot_trace[i])
        if (first_slot < 0 && slot_trace[i] > response_trace[0].at_edge) first_slot = slot_trace[i];
      if (first_slot >= 0 && first_slot < last_response_edge() && first_slot + 3 >= last_response_edge())
        in_flight++;
    end
    slots_watched = 1'b0;
    $display("model 3: %0d of 12 failed replays had their slot up to 3 edges before the large response", in_flight);
    if (in_flight == 0) fail("no failed replay was in flight when the large response came");
    watch(-1);
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ model 4
  // A parks with every pool empty, and B1 to B3 follow in the pause loop
  // while the queue is being disabled. The descriptors start 0 to 11 cycles
  // after the disable write. Every record must keep its order and be dropped,
  // and the late responses are discarded before QUEUE.idle rises. The trials
  // take the queues first_queue to first_queue + 7 in turn, one a slice.
  task automatic phase_model_4(int first_queue);
    int in_window = 0;
    model.phase = "model 4";
    for (int delay = 0; delay < 12; delay++) begin
      int q = first_queue + delay % SLICES;
      watch(q);
      hold_queue(q);
      set_queue(q, 1'b1, 1'b1);
      wait_cycles(20);
      clear_traces();
      fork
        set_queue(q, 1'b0, 1'b1);
        begin
          wait_cycles(delay);
          drive_point();
          add_script(q, 100, 4);
        end
      join
      wait_script();
      wait_cycles(60);
      check_records(STATUS_DROPPED, 1'b0);
      if (parked_trace(0) && accept_trace.size() > 1 && accept_trace[1].at_edge <= axi_end_edge + 4) in_window++;

      for (int p = 0; p < POOLS; p++) hold_pool[q*POOLS + p] = 1'b0;
      wait_refills_quiet();
      check_queue_register(q, 1'b0, 1'b1, 1'b1, 1'b0);
    end
    $display("model 4: %0d of 12 trials parked the first packet with the next inside the disable window", in_window);
    if (in_window == 0) fail("no trial parked the first packet with the next inside the disable window");
    watch(-1);
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ E2
  // A park-policy queue without host buffers fills the retry buffer. A
  // park-policy neighbour of the same slice with its pools at or above their
  // watermarks keeps running: it is never paused and no packet of it parks.
  task automatic phase_e2(int starved, int neighbour);
    int retry_full_before;
    model.phase = "E2";
    watch(neighbour);
    set_queue(starved, 1'b1, 1'b1);
    set_queue(neighbour, 1'b1, 1'b1);
    wait_cycles(6);
    never_pause[neighbour] = 1'b1;
    retry_full_before = model.outcomes[STATUS_RETRY_FULL];

    obey_pause = 1'b0;
    add_script(starved, 100, RETRY_ENTRIES + 2);
    wait_script();
    wait_cycles(10);
    if (pause_queue[starved] !== 1'b1) fail($sformatf("queue %0d not paused with parked packets", starved));
    add_script(neighbour, 100, 2);
    add_script(neighbour, 1000, 2);
    add_script(neighbour, ONE_LARGE, 2);
    wait_script();
    wait_cycles(30);
    obey_pause = 1'b1;
    check_records(STATUS_OK, 1'b1);
    if (model.outcomes[STATUS_RETRY_FULL] - retry_full_before != 2)
      fail($sformatf("%0d records with status retry full, expected 2",
                     model.outcomes[STATUS_RETRY_FULL] - retry_full_before));

    for (int p = 0; p < POOLS; p++) hold_pool[starved*POOLS + p] = 1'b0;
    wait_cycles(150);
    if (model.parked_now(starved) != 0) fail($sformatf("queue %0d still holds parked packets", starved));
    never_pause[neighbour] = 1'b0;
    watch(-1);
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ model 1
  // Two park-policy queues of one slice hold exactly the large watermark (2)
  // with no refill outstanding, so neither is below its watermark. Each takes
  // a packet that needs three large buffers and parks. The short pool must
  // still ask for a refill, and both packets must then be served.
  task automatic phase_model_1(int first, int second);
    int queues [2] = '{first, second};
    model.phase = "model 1";
    set_queue(first, 1'b1, 1'b1);
    set_queue(second, 1'b1, 1'b1);
    wait_cycles(6);
    traffic = 2;

    // large pools down to the watermark; a refill on the way starts again
    foreach (queues[i])
      for (int attempt = 0; attempt < 3; attempt++) begin
        int extra = model.pool_count(queues[i], POOL_LARGE) - model.watermark[POOL_LARGE];
        if (extra == 0 && !model.pool_outstanding(queues[i], POOL_LARGE)) break;
        if (extra > 0) add_script(queues[i], ONE_LARGE, extra);
        wait_script();
        wait_refills_quiet();
      end
    foreach (queues[i])
      if (model.pool_count(queues[i], POOL_LARGE) != 2 || model.pool_outstanding(queues[i], POOL_LARGE))
        fail($sformatf("queue %0d: large pool holds %0d, setup failed", queues[i],
                       model.pool_count(queues[i], POOL_LARGE)));

    foreach (queues[i]) begin
      watched[queues[i]] = 1'b1;
      add_script(queues[i], THREE_LARGE);
    end
    clear_traces();
    wait_script();
    wait_cycles(200);

    if (record_trace.size() != 2) fail($sformatf("%0d of 2 three-buffer packets left", record_trace.size()));
    foreach (record_trace[i]) begin
      int     q = record_trace[i].qid;
      int     asked = 0;
      longint accept_edge = record_trace[i].at_edge;
      foreach (accept_trace[j])
        if (accept_trace[j].qid == q && accept_trace[j].tag == record_trace[i].tag)
          accept_edge = accept_trace[j].at_edge;
      if (record_trace[i].at_edge - accept_edge <= RECORD_LATENCY)
        fail($sformatf("queue %0d: three-buffer packet with two large buffers did not park", q));
      if (record_trace[i].status !== STATUS_OK || last_record_of[q][42:41] !== 2'd3)
        fail($sformatf("queue %0d: parked three-buffer packet not served", q));
      foreach (request_trace[j])
        if (request_trace[j].qid == q && request_trace[j].pool == POOL_LARGE && request_trace[j].at_edge > accept_edge)
          asked++;
      if (asked == 0) fail($sformatf("queue %0d: no large refill after its packet parked", q));
    end
    watch(-1);
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ pause limit
  // In each slice a starved park-policy queue parks packets one at a time
  // beside a low park-policy queue (small refill held). With one entry taken
  // the low queue runs, and with two (six free) it is paused. Rewriting the
  // starved queue's setting unchanged must not wake its entry. Then the
  // buffer fills and one packet gets status retry full.
  task automatic phase_pause_limit(int first_starved, int first_low);
    model.phase = "pause limit";
    for (int s = 0; s < SLICES; s++) begin
      int starved = first_starved + s;
      int low     = first_low + s;
      int retry_full_before = model.outcomes[STATUS_RETRY_FULL];
      set_queue(starved, 1'b1, 1'b1);
      set_queue(low, 1'b1, 1'b1);
      wait_cycles(6);

      add_script(starved, 100);
      wait_script();
      wait_cycles(12);
      if (pause_queue[low] !== 1'b0) fail($sformatf("queue %0d paused with seven free entries", low));

      slots_watched = 1'b1;
      slot_trace.delete();
      set_queue(starved, 1'b1, 1'b1);
      wait_cycles(30);
      if (slot_trace.size() != 0)
        fail($sformatf("replay slot at edge %0d after an unchanged setting of queue %0d", slot_trace[0], starved));
      slots_watched = 1'b0;

      obey_pause = 1'b0;
      add_script(starved, 100);
      wait_script();
      wait_cycles(12);
      if (pause_queue[low] !== 1'b1) fail($sformatf("low queue %0d not paused with six free entries", low));

      add_script(starved, 100, RETRY_ENTRIES - 1);
      wait_script();
      obey_pause = 1'b1;
      wait_cycles(12);
      if (model.outcomes[STATUS_RETRY_FULL] - retry_full_before != 1)
        fail($sformatf("slice %0d: %0d records with status retry full, expected 1", s,
                       model.outcomes[STATUS_RETRY_FULL] - retry_full_before));

      for (int p = 0; p < POOLS; p++) hold_pool[starved*POOLS + p] = 1'b0;
      wait_cycles(120);
      if (model.parked_now(starved) != 0) fail($sformatf("queue %0d still holds parked packets", starved));
      if (pause_queue[low] !== 1'b0) fail($sformatf("queue %0d still paused with the retry buffer empty", low));
      hold_pool[low*POOLS + POOL_SMALL] = 1'b0;
    end
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ policy change
  // A packet of a park-policy queue parks for want of a large buffer, and the
  // queue then turns to drop policy. The queue stays paused while the packet
  // is parked. A small packet must now be served ahead of it and a large one
  // dropped, and the parked packet is served once the large refill lands.
  task automatic phase_policy_change(int q);
    int order [3] = '{1, 2, 0};
    model.phase = "policy change";
    watch(q);
    set_queue(q, 1'b1, 1'b1);
    wait_cycles(6);
    add_script(q, ONE_LARGE);
    wait_script();
    wait_cycles(20);
    if (pause_queue[q] !== 1'b1) fail($sformatf("queue %0d not paused with a parked packet", q));

    set_queue(q, 1'b1, 1'b0);
    wait_cycles(6);
    if (pause_queue[q] !== 1'b1)
      fail($sformatf("queue %0d not paused with a parked packet after the policy change", q));

    // The parked packet keeps the queue paused, so the classifier ignores pause here
    obey_pause = 1'b0;
    add_script(q, 100);
    add_script(q, ONE_LARGE);
    wait_script();
    obey_pause = 1'b1;
    wait_cycles(20);

    hold_pool[q*POOLS + POOL_LARGE] = 1'b0;
    wait_refills_quiet();
    wait_cycles(20);
    if (record_trace.size() != 3 || accept_trace.size() != 3) begin
      fail($sformatf("queue %0d: %0d records for %0d descriptors", q, record_trace.size(), accept_trace.size()));
    end else begin
      foreach (order[i])
        if (record_trace[i].tag !== accept_trace[order[i]].tag)
          fail($sformatf("queue %0d: record %0d carries tag %h, expected %h", q, i, record_trace[i].tag,
                         accept_trace[order[i]].tag));
      if (record_trace[0].status !== STATUS_OK || record_trace[1].status !== STATUS_DROPPED ||
          record_trace[2].status !== STATUS_OK)
        fail($sformatf("queue %0d: statuses %0d %0d %0d, expected ok, dropped, ok", q, record_trace[0].status,
                       record_trace[1].status, record_trace[2].status));
    end
    if (pause_queue[q] !== 1'b0) fail($sformatf("queue %0d still paused with nothing parked", q));
    watch(-1);
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ park and replay
  task automatic test_park();
    int nine [9];
    int park_queues [6] = '{0, 1, 3, 8, 17, 26};
    int neighbour = 6;
    int parked_queue = 14;
    int flushed = 31;
    int policy_queue = 280;
    int retry_full_before;
    logic [31:0] discarded_before;
    int late_refills;
    bit directed [QUEUES];

    // queues of the directed phases, kept out of the random traffic
    for (int q = 200; q < 272; q++) directed[q] = 1'b1;
    for (int q = 200; q < 214; q++) hold_pool[q*POOLS + POOL_LARGE] = 1'b1;
    for (int q = 214; q < 226; q++) hold_queue(q);
    for (int q = 232; q < 241; q++) hold_queue(q);
    for (int q = 256; q < 264; q++) hold_queue(q);
    for (int q = 264; q < 272; q++) hold_pool[q*POOLS + POOL_SMALL] = 1'b1;
    directed[policy_queue] = 1'b1;
    hold_pool[policy_queue*POOLS + POOL_LARGE] = 1'b1;

    hold_queue(5);
    hold_queue(13);
    for (int i = 0; i < 9; i++) begin
      nine[i] = 2 + SLICES * i;
      hold_queue(nine[i]);
    end
    hold_queue(parked_queue);
    hold_queue(flushed);
    hold_queue(33);
    start_up();
    model.replay_wait_checked = 1'b1;

    // directed cases
    for (int q = 200; q < 226; q++) set_queue(q, 1'b1, 1'b1);
    traffic = 2;
    phase_model_2(200);
    phase_model_3(209, 214);
    phase_model_4(232);
    phase_e2(240, 248);
    phase_pause_limit(256, 264);
    phase_policy_change(policy_queue);
    for (int q = 200; q < 226; q++) hold_pool[q*POOLS + POOL_LARGE] = 1'b0;

    // two queues of slice 5, back to back
    set_queue(5, 1'b1, 1'b1);
    set_queue(13, 1'b1, 1'b1);
    wait_cycles(6);
    traffic = 2;
    for (int i = 0; i < 10; i++) begin
      add_script(5, 100 + i);
      add_script(13, 200 + i);
    end
    wait_cycles(100);
    if (pause_queue[5] !== 1'b1 || pause_queue[13] !== 1'b1) fail("queues 5 and 13 not paused while parked");
    check_queue_register(5, 1'b1, 1'b1, 1'b0, 1'b1);
    hold_pool[5*POOLS + 0] = 1'b0;
    hold_pool[13*POOLS + 0] = 1'b0;
    wait_script();
    wait_cycles(100);
    if (model.parked_now(5) + model.parked_now(13) != 0) fail("queues 5 and 13 still hold parked packets");

    // nine queues of slice 2
    foreach (nine[i]) set_queue(nine[i], 1'b1, 1'b1);
    wait_cycles(6);
    for (int round = 0; round < 2; round++)
      foreach (nine[i]) add_script(nine[i], 64 + i);
    wait_cycles(150);
    foreach (nine[i]) hold_pool[nine[i]*POOLS + 0] = 1'b0;
    wait_script();
    wait_cycles(150);

    // a classifier that ignores pause fills the retry buffer
    set_queue(33, 1'b1, 1'b1);
    wait_cycles(6);
    retry_full_before = model.outcomes[STATUS_RETRY_FULL];
    obey_pause = 1'b0;
    add_script(33, 90, 14);
    wait_script();
    obey_pause = 1'b1;
    wait_cycles(40);
    if (model.outcomes[STATUS_RETRY_FULL] - retry_full_before != 14 - RETRY_ENTRIES)
      fail($sformatf("%0d records with status retry full, expected %0d",
                     model.outcomes[STATUS_RETRY_FULL] - retry_full_before, 14 - RETRY_ENTRIES));
    hold_pool[33*POOLS + 0] = 1'b0;
    wait_cycles(150);

    // a queue with full pools keeps running beside a parked one
    never_pause[neighbour] = 1'b1;
    set_queue(neighbour, 1'b1, 1'b1);
    set_queue(parked_queue, 1'b1, 1'b1);
    wait_cycles(6);
    for (int i = 0; i < 6; i++) begin
      add_script(parked_queue, 300 + i);
      if (i == 2 || i == 5) add_script(neighbour, 50);
    end
    wait_cycles(100);
    if (pause_queue[parked_queue] !== 1'b1) fail("queue 14 not paused while parked");
    release_holds();
    hold_queue(flushed);
    wait_script();
    wait_cycles(100);
    never_pause[neighbour] = 1'b0;

    // replays under continuous traffic
    foreach (park_queues[i]) begin
      hold_queue(park_queues[i]);
      set_queue(park_queues[i], 1'b1, 1'b1);
    end
    wait_cycles(6);
    for (int q = 0; q < QUEUES; q++)
      if (q != flushed && !directed[q]) queue_choice.push_back(q);
    for (int copy = 0; copy < 30; copy++)
      foreach (park_queues[i]) queue_choice.push_back(park_queues[i]);
    length_mix = 1;
    traffic    = 1;
    wait_cycles(300);
    for (int i = 0; i < QUEUES*POOLS; i++) hold_pool[i] = 1'b0;
    hold_queue(flushed);
    wait_cycles(600);
    $display("replay wait: longest %0d cycles from the response to the replay slot", model.replay_wait_max);
    traffic = 0;
    queue_choice.delete();
    wait_cycles(100);

    // queue disable flushes parked packets and discards the late refill
    model.phase = "E5";
    set_queue(flushed, 1'b1, 1'b1);
    wait_cycles(6);
    traffic = 2;
    add_script(flushed, 500, 3);
    wait_script();
    wait_cycles(60);
    check_queue_register(flushed, 1'b1, 1'b1, 1'b0, 1'b1);
    set_queue(flushed, 1'b0, 1'b1);
    wait_cycles(60);
    if (model.parked_now(flushed) != 0) fail("queue 31: parked packets did not leave after disable");
    check_queue_register(flushed, 1'b0, 1'b1, 1'b0, 1'b0);
    add_script(flushed, 700, 2);
    wait_script();
    read_register(counter_address(flushed % SLICES, COUNT_DISCARDED), discarded_before);
    late_refills = 0;
    foreach (refills[i])
      if (refills[i].qid == flushed) late_refills++;
    if (late_refills == 0) fail("no refill of the disabled queue outstanding");
    release_holds();
    wait_refills_quiet();
    wait_cycles(20);
    check_queue_register(flushed, 1'b0, 1'b1, 1'b1, 1'b0);
    expect_register(counter_address(flushed % SLICES, COUNT_DISCARDED), discarded_before + late_refills);
    set_queue(flushed, 1'b1, 1'b0);
    model.phase = "";

    drain();
    if (pause_queue !== '0) fail("pause bits left high with nothing parked");
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ pause of parked packets
  // The first PAUSE_SLICES slices (six at 48 queues a slice, all eight at 64)
  // each park one packet of each of eight park-policy queues, one queue to an
  // entry. The record port is then stalled until the record queue is full, so
  // that no entry can replay, and the large refills are let through. With
  // every pool full again no queue is low, and its pause bit must come from
  // its parked packet alone. The rounds move each queue through every entry,
  // and these slices together take every local index once.
  localparam int PAUSE_SLICES = QUEUES_PER_SLICE / RETRY_ENTRIES;

  function automatic int parked_pause_queue(int s, int k);
    return (PAUSE_SLICES * k + s) * SLICES + s;
  endfunction

  task automatic phase_parked_pause();
    int filler = 1;
    model.phase = "parked pause";
    for (int s = 0; s < PAUSE_SLICES; s++)
      for (int k = 0; k < RETRY_ENTRIES; k++) set_queue(parked_pause_queue(s, k), 1'b1, 1'b1);
    wait_cycles(6);

    // Slice-wide pause would hold back the later packets of a round, so it is ignored
    traffic    = 2;
    obey_pause = 1'b0;

    for (int round = 0; round < RETRY_ENTRIES; round++) begin

      // large pools emptied, their refills held
      for (int s = 0; s < PAUSE_SLICES; s++)
        for (int k = 0; k < RETRY_ENTRIES; k++) begin
          int q          = parked_pause_queue(s, k);
          int held_large = model.pool_count(q, POOL_LARGE);
          hold_pool[q*POOLS + POOL_LARGE] = 1'b1;
          add_script(q, THREE_LARGE, held_large / 3);
          add_script(q, ONE_LARGE, held_large % 3);
        end
      wait_script();

      // In the order of the entries, queue k of a slice takes entry (k - round) mod 8
      for (int e = 0; e < RETRY_ENTRIES; e++)
        for (int s = 0; s < PAUSE_SLICES; s++)
          add_script(parked_pause_queue(s, (e + round) % RETRY_ENTRIES), ONE_LARGE);
      wait_script();

      // record queue full, then the refills
      record_stall = 1'b1;
      add_script(filler, 100, RECORD_QUEUE_DEPTH + 4);
      wait_cycles(40);
      if (desc_ready !== 1'b0) fail("desc_ready high with the record port stalled and the record queue full");
      for (int s = 0; s < PAUSE_SLICES; s++)
        for (int k = 0; k < RETRY_ENTRIES; k++) hold_pool[parked_pause_queue(s, k)*POOLS + POOL_LARGE] = 1'b0;
      wait_refills_quiet(2000, 20);
      wait_cycles(6);
      for (int e = 0; e < RETRY_ENTRIES; e++)
        for (int s = 0; s < PAUSE_SLICES; s++) begin
          int q = parked_pause_queue(s, (e + round) % RETRY_ENTRIES);
          if (model.pool_count(q, POOL_LARGE) != SLOTS)
            fail($sformatf("queue %0d: large pool holds %0d with its packet parked", q,
                           model.pool_count(q, POOL_LARGE)));
          if (pause_queue[q] !== 1'b1)
            fail($sformatf("queue %0d not paused with its packet parked in entry %0d", q, e));
        end

      // replays
      record_stall = 1'b0;
      wait_script();
      for (int waited = 0; waited < 1000 && model.waiting() > 0; waited++) @(negedge clk);
      wait_cycles(10);
      if (model.waiting() > 0) fail($sformatf("%0d packets still waiting after the replays", model.waiting()));
      for (int s = 0; s < PAUSE_SLICES; s++)
        for (int k = 0; k < RETRY_ENTRIES; k++)
          if (pause_queue[parked_pause_queue(s, k)] !== 1'b0)
            fail($sformatf("queue %0d still paused after its replay", parked_pause_queue(s, k)));
    end
    obey_pause = 1'b1;
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ record backpressure
  task automatic test_backpressure();
    start_up();
    credit_check = 1'b1;
    length_mix   = 1;
    traffic      = 1;
    record_ready_percent = 40;
    wait_cycles(1500);
    record_stall = 1'b1;
    wait_cycles(300);
    if (desc_ready !== 1'b0) fail("desc_ready high after 300 cycles without rec_ready");
    record_stall = 1'b0;
    record_ready_percent = 75;
    wait_cycles(1500);
    $display("records in flight: at most %0d", in_flight_max);
    drain();
    credit_check = 1'b0;
    phase_parked_pause();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ queue register sweep
  // Every local queue of slice 0 is written and read back in two passes, the
  // second the complement of the first, so each enable and policy bit takes
  // both values. After each pass a starved drop-policy queue of the slice
  // must still drop beside its park-policy neighbours, and after the second
  // a starved park-policy queue must park. Local queue 1 comes in held empty
  // from reset.
  function automatic bit sweep_enable(int local_index, int pass);
    return local_index[0] ^ pass[0];
  endfunction

  function automatic bit sweep_policy(int local_index, int pass);
    return local_index[1] ^ pass[0];
  endfunction

  task automatic phase_queue_sweep();
    int starved_drop [2] = '{1 * SLICES, 2 * SLICES};
    int starved_park = 0;
    model.phase = "queue sweep";
    traffic = 2;
    for (int pass = 0; pass < 2; pass++) begin

      // Local queue 1 is refilled before this pass disables it, so it reads
      // idle at once. Local queues 0 and 2 are held while disabled, so they
      // come back empty.
      if (pass == 1) begin
        for (int p = 0; p < POOLS; p++) hold_pool[starved_drop[0]*POOLS + p] = 1'b0;
        wait_refills_quiet();
        hold_queue(starved_drop[1]);
        hold_queue(starved_park);
      end

      // settings, rising then falling
      for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
        int local_index = pass == 0 ? i : QUEUES_PER_SLICE - 1 - i;
        set_queue(local_index * SLICES, sweep_enable(local_index, pass), sweep_policy(local_index, pass));
      end
      wait_cycles(6);

      // starved queues
      watch(starved_drop[pass]);
      add_script(starved_drop[pass], 100, 3);
      if (pass == 1) add_script(starved_park, 100);
      wait_script();
      wait_cycles(20);
      check_records(STATUS_DROPPED, 1'b0);

      // read back
      for (int i = 0; i < QUEUES_PER_SLICE; i++) begin
        int q       = i * SLICES;
        bit enable  = sweep_enable(i, pass);
        bit parked  = pass == 1 && q == starved_park;
        bit pending = 1'b0;
        for (int p = 0; p < POOLS; p++) pending |= model.pool_outstanding(q, p);
        check_queue_register(q, enable, sweep_policy(i, pass), !enable && !pending && !parked, parked);
      end
    end

    // the parked packet leaves once its queue is refilled
    release_holds();
    wait_refills_quiet();
    wait_cycles(20);
    if (last_record_of[starved_park][40:39] !== STATUS_OK)
      fail($sformatf("queue %0d: parked packet not served after its refill", starved_park));
    check_queue_register(starved_park, 1'b1, 1'b1, 1'b0, 1'b0);
    watch(-1);
    model.phase = "";
  endtask

  // ------------------------------------------------------------------ registers
  task automatic test_registers();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] read_data;
    logic [1:0]  read_resp;
    logic [1:0]  write_resp;
    logic [15:0] unmapped [14] = '{16'h0008, 16'h000C, 16'h0028, 16'h002C, 16'h0038, 16'h003C, 16'h0040,
                                   16'h0100, 16'h0FFC, 16'h1800, 16'h1FFC, 16'h2100, 16'h3000, 16'hFFFC};
    sensor_stimulus_pkg::sensor_code = 10'h2C5;
    hold_queue(1 * SLICES);
    start_up();

    // identity and reset values
    expect_register(ADDR_ID, ID_VALUE);
    expect_register(ADDR_CONFIG, {20'd0, 4'(SLICES), 8'(QUEUES_PER_SLICE)}, 32'h0000_0FFF);
    expect_register(ADDR_SMALL_SIZE, SMALL_RESET, 32'h3FFF);
    expect_register(ADDR_MEDIUM_SIZE, MEDIUM_RESET, 32'h3FFF);
    expect_register(ADDR_LARGE_SIZE, LARGE_RESET, 32'h3FFF);
    expect_register(ADDR_WATERMARK, 32'h0001_0101, 32'h0003_0303);
    check_epoch();
    expect_register(ADDR_STALE, 0);
    expect_register(ADDR_SENSOR, {15'd0, 1'b1, 6'd0, 10'h2C5}, 32'h0001_03FF);
    expect_register(ADDR_ALARM, 0, 32'h3);
    for (int q = 0; q < QUEUES; q += 37) check_queue_register(q, 1'b1, 1'b0, 1'b0, 1'b0);
    check_queue_register(QUEUES - 9, 1'b1, 1'b0, 1'b0, 1'b0);
    check_queue_register(QUEUES - 8, 1'b1, 1'b0, 1'b0, 1'b0);
    check_queue_register(QUEUES - 1, 1'b1, 1'b0, 1'b0, 1'b0);

    // address bits 1 and 0, write strobes
    expect_register(16'h0003, ID_VALUE);
    write_register(ADDR_SMALL_SIZE + 2, 32'h0000_1234, 4'b0001);
    expect_register(ADDR_SMALL_SIZE, 32'h0134, 32'h3FFF);
    write_register(ADDR_SMALL_SIZE, 32'h0000_0200, 4'b0010);
    expect_register(ADDR_SMALL_SIZE, 32'h0234, 32'h3FFF);
    write_register(ADDR_SMALL_SIZE, 32'h0000_0777, 4'b0000);
    expect_register(ADDR_SMALL_SIZE, 32'h0234, 32'h3FFF);
    write_register(ADDR_MEDIUM_SIZE, 32'hFFFF_FFFF, 4'b1100);
    expect_register(ADDR_MEDIUM_SIZE, MEDIUM_RESET, 32'h3FFF);
    write_register(ADDR_LARGE_SIZE, 32'h0000_3FFF);
    expect_register(ADDR_LARGE_SIZE, 32'h3FFF, 32'h3FFF);
    write_register(ADDR_LARGE_SIZE, 32'h0000_1234, 4'b0010);
    expect_register(ADDR_LARGE_SIZE, 32'h12FF, 32'h3FFF);
    write_register(ADDR_LARGE_SIZE, 32'h0000_2156, 4'b0001);
    expect_register(ADDR_LARGE_SIZE, 32'h1256, 32'h3FFF);
    write_register(ADDR_WATERMARK, 32'h0003_0200);
    expect_register(ADDR_WATERMARK, 32'h0003_0200, 32'h0003_0303);
    write_register(ADDR_WATERMARK, 32'h0000_0003, 4'b0001);
    expect_register(ADDR_WATERMARK, 32'h0003_0203, 32'h0003_0303);
    write_register(ADDR_WATERMARK, 32'h0001_0102, 4'b0110);
    expect_register(ADDR_WATERMARK, 32'h0001_0103, 32'h0003_0303);
    write_register(ADDR_WATERMARK, 32'h0003_0203);

    // data before address, address before data
    axi_write(ADDR_MEDIUM_SIZE, 32'h0000_0900, 4'hF, resp, 3);
    if (resp !== RESP_OKAY) fail("write with data first not OKAY");
    expect_register(ADDR_MEDIUM_SIZE, 32'h0900, 32'h3FFF);
    axi_write(ADDR_MEDIUM_SIZE, 32'h0000_0A00, 4'hF, resp, -3);
    if (resp !== RESP_OKAY) fail("write with address first not OKAY");
    expect_register(ADDR_MEDIUM_SIZE, 32'h0A00, 32'h3FFF);

    // read and write in the same cycle, read first
    fork
      axi_read(ADDR_SMALL_SIZE, read_data, read_resp);
      axi_write(ADDR_SMALL_SIZE, 32'h0000_0155, 4'hF, write_resp);
    join
    if (read_resp !== RESP_OKAY || write_resp !== RESP_OKAY) fail("read and write together not OKAY");
    if (read_data[13:0] !== 14'h0234) fail($sformatf("read beside a write returned %h, not the old value", read_data));
    expect_register(ADDR_SMALL_SIZE, 32'h0155, 32'h3FFF);

    // read-only registers keep their values
    write_register(ADDR_ID, 32'h0);
    expect_register(ADDR_ID, ID_VALUE);
    write_register(ADDR_EPOCH, 32'hFF);
    check_epoch();
    write_register(ADDR_STALE, 32'h5);
    expect_register(ADDR_STALE, 0);

    // responses held while the master is not ready
    axi_read(ADDR_CONFIG, data, resp, 3);
    if (resp !== RESP_OKAY || data[11:0] !== {4'(SLICES), 8'(QUEUES_PER_SLICE)})
      fail($sformatf("read of CONFIG with rready late answered %0d with %h", resp, data));
    axi_read(ADDR_STALE, data, resp, 2);
    if (resp !== RESP_OKAY || data !== '0)
      fail($sformatf("read of STALE_RESPONSES with rready late answered %0d with %h", resp, data));
    axi_read(16'h0008, data, resp, 2);
    if (resp !== RESP_SLVERR || data !== '0)
      fail($sformatf("read of unmapped 0008 with rready late answered %0d", resp));
    axi_write(ADDR_ALARM, 32'h0, 4'hF, resp, 0, 3);
    if (resp !== RESP_OKAY) fail($sformatf("write of ALARM with bready late answered %0d", resp));
    axi_write(16'h0008, 32'h0, 4'hF, resp, 0, 2);
    if (resp !== RESP_SLVERR) fail($sformatf("write of unmapped 0008 with bready late answered %0d", resp));

    // unmapped addresses
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], data, resp);
      if (resp !== RESP_SLVERR || data !== '0)
        fail($sformatf("read of unmapped %h answered %0d with %h", unmapped[i], resp, data));
      axi_write(unmapped[i], 32'hFFFF_FFFF, 4'hF, resp);
      if (resp !== RESP_SLVERR) fail($sformatf("write of unmapped %h answered %0d", unmapped[i], resp));
    end

    // queue numbers past the last queue have no register (with 2^QID_WIDTH
    // queues there are none, and unmapped 1800 above is the word past them)
    for (int q = QUEUES; q < 2 ** QID_WIDTH; q += 127 - SLICES) begin
      axi_read(queue_address(q), data, resp);
      if (resp !== RESP_SLVERR || data !== '0)
        fail($sformatf("read of queue %0d, which does not exist, answered %0d with %h", q, resp, data));
    end
    expect_register(ADDR_ID, ID_VALUE);

    // back to the reset sizes
    write_register(ADDR_SMALL_SIZE, SMALL_RESET);
    write_register(ADDR_MEDIUM_SIZE, MEDIUM_RESET);
    write_register(ADDR_LARGE_SIZE, LARGE_RESET);
    write_register(ADDR_WATERMARK, 32'h0001_0101);
    wait_cycles(6);

    // queue registers
    set_queue(77, 1'b1, 1'b1);
    check_queue_register(77, 1'b1, 1'b1, 1'b0, 1'b0);
    write_register(queue_address(77), 32'h0, 4'b0000);
    check_queue_register(77, 1'b1, 1'b1, 1'b0, 1'b0);
    set_queue(77, 1'b0, 1'b0);
    wait_cycles(30);
    check_queue_register(77, 1'b0, 1'b0, 1'b1, 1'b0);
    set_queue(77, 1'b1, 1'b0);
    check_queue_register(77, 1'b1, 1'b0, 1'b0, 1'b0);
    phase_queue_sweep();

    // counters after traffic
    length_mix = 1;
    traffic    = 1;
    wait_cycles(800);
    drain();
    check_refill_levels();
    check_counters();
    expect_register(ADDR_STALE, 0);
  endtask

  // ------------------------------------------------------------------ core reset
  task automatic test_core_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] epoch_before;
    logic [31:0] small_data;
    logic [1:0]  small_resp;
    logic [1:0]  write_resp;
    int          held_count;
    logic [7:0]  two_back;
    int          held_over_both;
    int          stale_before;

    start_up();
    length_mix = 1;
    traffic    = 1;
    wait_cycles(300);
    read_register(ADDR_EPOCH, epoch_before);
    hold_all = 1'b1;
    wait_cycles(200);
    if (refills.size() == 0) fail("no refill in flight before the core reset");

    // a counter read in the bridge when the reset starts. The held refills
    // are counted as the reset falls, since requests go on until then.
    fork
      axi_read(counter_address(2, 0), data, resp);
      begin
        wait (axi_address_edge > cycle);
        @(posedge axi_clk);
        #(0.1ns) rst_n = 1'b0;
        held_count = refills.size() + int'(response_presenting);
        model.abandon_pending();
        model.reset_core(model.epoch + 8'd1);
      end
    join
    if (resp !== RESP_SLVERR) fail($sformatf("read cut short by the core reset answered %0d", resp));

    // an access during the reset and one in the first cycle after it
    wait_cycles(4);
    fork
      axi_write(ADDR_LARGE_SIZE, LARGE_RESET, 4'hF, write_resp);
      begin
        wait_cycles(12);
        #(0.2ns) rst_n = 1'b1;
        axi_read(ADDR_SMALL_SIZE, small_data, small_resp);
      end
    join
    if (write_resp !== RESP_OKAY) fail("write waiting over the core reset not OKAY");
    if (small_resp !== RESP_OKAY || small_data[13:0] !== SMALL_RESET)
      fail($sformatf("read after the core reset answered %0d with %h", small_resp, small_data));

    // the held responses come back after the release
    wait_cycles(10);
    traffic  = 0;
    hold_all = 1'b0;
    wait_refills_quiet(8000);
    if (model.stale_responses != held_count)
      fail($sformatf("%0d stale responses delivered, %0d held", model.stale_responses, held_count));
    expect_register(ADDR_EPOCH, epoch_before + 1, 32'hFF);
    check_epoch();
    read_register(ADDR_STALE, data);
    if (data !== model.stale_responses)
      fail($sformatf("STALE_RESPONSES reads %0d, expected %0d", data, model.stale_responses));
    check_refill_levels();
    check_counters();

    // two core resets with responses held over both
    model.phase = "E4";
    traffic = 1;
    wait_cycles(300);
    hold_all = 1'b1;
    wait_cycles(150);
    two_back     = model.epoch;
    stale_before = stale_of_epoch[two_back];
    core_reset();
    held_over_both = 0;
    foreach (refills[i])
      if (refills[i].tag == two_back) held_over_both++;
    if (held_over_both == 0) fail("no refill in flight before the two core resets");
    wait_cycles(60);
    core_reset();
    traffic = 0;

    // every pool asks again first, so each old response finds a refill outstanding
    begin
      int quiet  = 0;
      int waited = 0;
      while (quiet < 40 && waited < 4000) begin
        @(negedge clk);
        waited++;
        quiet = refill_req_valid ? 0 : quiet + 1;
      end
      if (quiet < 40) fail("refill requests did not settle after the core reset");
    end
    hold_all = 1'b0;
    wait_refills_quiet(8000);
    expect_register(ADDR_EPOCH, epoch_before + 3, 32'hFF);
    if (stale_of_epoch[two_back] - stale_before != held_over_both)
      fail($sformatf("%0d of %0d responses of epoch %0d came back", stale_of_epoch[two_back] - stale_before,
                     held_over_both, two_back));
    read_register(ADDR_STALE, data);
    if (data !== model.stale_since_reset)
      fail($sformatf("STALE_RESPONSES reads %0d, expected %0d since the last core reset", data,
                     model.stale_since_reset));

    // traffic that would take any address of a discarded response
    traffic = 1;
    wait_cycles(300);
    model.phase = "";
    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ control reset
  task automatic test_axi_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    logic [31:0] id_data;
    logic [1:0]  id_resp;
    logic [1:0]  write_resp;
    logic [31:0] epoch_before;

    sensor_stimulus_pkg::sensor_code = 10'h0F3;
    start_up();
    core_reset();
    wait_refills_quiet(8000);
    read_register(ADDR_EPOCH, epoch_before);
    if (epoch_before[7:0] == 8'd0) fail("EPOCH still zero after a core reset");
    set_alarm(1'b1);
    wait_cycles(40);
    set_alarm(1'b0);
    expect_register(ADDR_ALARM, 32'h1, 32'h3);
    length_mix = 1;
    traffic    = 1;
    wait_cycles(300);

    // reset in the middle of a read
    fork
      axi_read(ADDR_SENSOR, data, resp);
      begin
        repeat (2) @(posedge axi_clk);
        #(0.3ns);
        axi_abort = 1'b1;
        axi_rst_n = 1'b0;
      end
    join
    axi_abort = 1'b0;
    axi_idle();
    repeat (3) @(negedge axi_clk);

    // an access during the reset and one in the first cycle after it
    fork
      axi_read(ADDR_ID, id_data, id_resp);
      begin
        repeat (10) @(negedge axi_clk);
        #(0.2ns) axi_rst_n = 1'b1;
        axi_write(ADDR_ALARM, 32'h1, 4'hF, write_resp);
      end
    join
    if (id_resp !== RESP_OKAY || id_data !== ID_VALUE)
      fail($sformatf("read waiting over the control reset answered %0d with %h", id_resp, id_data));
    if (write_resp !== RESP_OKAY) fail("write in the first cycle after the control reset not OKAY");

    // alarm and sensor register reset, epoch unchanged
    expect_register(ADDR_EPOCH, epoch_before, 32'hFF);
    check_epoch();
    expect_register(ADDR_ALARM, 0, 32'h3);
    wait_cycles(300);
    expect_register(ADDR_SENSOR, {15'd0, 1'b1, 6'd0, 10'h0F3}, 32'h0001_03FF);
    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ fabric reset
  task automatic test_fabric_reset();
    logic [31:0] id_data;
    logic [1:0]  id_resp;
    logic [31:0] config_data;
    logic [1:0]  config_resp;
    start_up();
    length_mix = 1;
    traffic    = 1;
    wait_cycles(300);

    @(negedge fab_clk);
    #(0.13ns) fab_rst_n = 1'b0;
    fork
      axi_read(ADDR_ID, id_data, id_resp);
      begin
        repeat (12) @(negedge fab_clk);
        #(0.1ns) fab_rst_n = 1'b1;
        axi_read(ADDR_CONFIG, config_data, config_resp);
      end
    join
    if (id_resp !== RESP_OKAY || id_data !== ID_VALUE) fail("read during the fabric reset failed");
    if (config_resp !== RESP_OKAY || config_data[11:0] !== {4'(SLICES), 8'(QUEUES_PER_SLICE)})
      fail("read in the first cycle after the fabric reset failed");

    wait_cycles(300);
    drain();
    if (fabric_checked < 1000) fail($sformatf("only %0d fabric words checked", fabric_checked));
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ sensor reset
  task automatic test_sensor_reset();
    logic [31:0] data;
    logic [31:0] during;
    logic [1:0]  during_resp;
    logic [31:0] after;
    logic [1:0]  after_resp;
    sensor_stimulus_pkg::sensor_code = 10'h155;
    start_up();
    expect_register(ADDR_SENSOR, 32'h0001_0155, 32'h0001_03FF);
    length_mix = 1;
    traffic    = 1;
    wait_cycles(200);

    @(negedge sns_clk);
    #(3ns) sns_rst_n = 1'b0;
    sensor_stimulus_pkg::sensor_code = 10'h2AA;
    set_alarm(1'b1);
    repeat (5) @(negedge sns_clk);
    set_alarm(1'b0);
    fork
      axi_read(ADDR_SENSOR, during, during_resp);
      begin
        repeat (4) @(negedge sns_clk);
        #(1ns) sns_rst_n = 1'b1;
        @(posedge axi_clk);
        axi_read(ADDR_SENSOR, after, after_resp);
      end
    join
    if (during_resp !== RESP_OKAY || during[16] !== 1'b0)
      fail($sformatf("SENSOR reads %h during the sensor reset", during));
    if (after_resp !== RESP_OKAY || (after[16] === 1'b1 && after[9:0] !== 10'h2AA) || after[16] === 1'bx)
      fail($sformatf("SENSOR reads %h in the first cycle after the sensor reset", after));
    repeat (6) @(negedge sns_clk);
    expect_register(ADDR_SENSOR, 32'h0001_02AA, 32'h0001_03FF);
    expect_register(ADDR_ALARM, 32'h1, 32'h3);
    write_register(ADDR_ALARM, 32'h1);
    expect_register(ADDR_ALARM, 32'h0, 32'h3);

    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ fabric, sensor, alarm
  task automatic test_fabric_sensor();
    logic [9:0] codes [5] = '{10'h000, 10'h3FF, 10'h155, 10'h2AA, 10'h1C7};
    sensor_stimulus_pkg::sensor_code = 10'h3A1;
    start_up();
    length_mix    = 1;
    offer_percent = 50;
    traffic       = 1;

    // sensor codes
    foreach (codes[i]) begin
      sensor_stimulus_pkg::sensor_code = codes[i];
      repeat (4) @(negedge sns_clk);
      expect_register(ADDR_SENSOR, {15'd0, 1'b1, 6'd0, codes[i]}, 32'h0001_03FF);
    end

    // a code held only between rising sns_clk edges is never captured
    begin
      bit          done = 1'b0;
      logic [31:0] data;
      fork
        begin
          repeat (3) begin
            @(posedge sns_clk);
            #(5ns) sensor_stimulus_pkg::sensor_code = 10'h3C3;
            #(25ns) sensor_stimulus_pkg::sensor_code = 10'h0F0;
          end
          repeat (4) @(negedge sns_clk);
          done = 1'b1;
        end
        while (!done) begin
          read_register(ADDR_SENSOR, data);
          if (data[9:0] === 10'h3C3) fail("SENSOR holds a code that was never present at a rising sns_clk edge");
        end
      join
      if (data[9:0] !== 10'h0F0) fail($sformatf("SENSOR reads %h after the between-edge codes", data));
    end

    // alarm level and sticky bit
    expect_register(ADDR_ALARM, 32'h0, 32'h3);
    set_alarm(1'b1);
    wait_cycles(40);
    expect_register(ADDR_ALARM, 32'h3, 32'h3);
    set_alarm(1'b0);
    wait_cycles(40);
    expect_register(ADDR_ALARM, 32'h1, 32'h3);
    write_register(ADDR_ALARM, 32'h0);
    expect_register(ADDR_ALARM, 32'h1, 32'h3);
    write_register(ADDR_ALARM, 32'h1, 4'b0000);
    expect_register(ADDR_ALARM, 32'h1, 32'h3);
    write_register(ADDR_ALARM, 32'h1);
    expect_register(ADDR_ALARM, 32'h0, 32'h3);
    set_alarm(1'b1);
    #(30ns);
    set_alarm(1'b0);
    wait_cycles(40);
    expect_register(ADDR_ALARM, 32'h1, 32'h3);

    wait_cycles(200);
    drain();
    if (fabric_checked < 1000) fail($sformatf("only %0d fabric words checked", fabric_checked));
    if (alarm_checks < 4) fail("droop_alarm not exercised");
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ size change
  // LARGE_SIZE is written back and forth while a packet of one length comes
  // in every cycle. The model takes the old sizes up to the write and the new
  // ones from the fourth edge after its response, and in between checks each
  // record against either set as a whole.
  task automatic change_large_size(int large_bytes);
    model.change_sizes(model.small_size, model.medium_size, large_bytes, cycle);
    write_register(ADDR_LARGE_SIZE, large_bytes);
    model.close_sizes(write_response_edge + 4);
  endtask

  task automatic phase_size_change(int len, int old_large, int new_large, int writes);
    longint first_accepted;
    longint first_cycle;
    model.phase = $sformatf("size change %0d", len);
    length_mix  = 0;
    length_low  = len;
    length_high = len;
    traffic     = 1;
    wait_cycles(100);

    first_accepted = accepted;
    first_cycle    = cycle;
    for (int i = 0; i < writes; i++) begin
      change_large_size(i % 2 == 0 ? new_large : old_large);
      wait_cycles($urandom_range(6, 1));
    end
    if (accepted - first_accepted < (cycle - first_cycle) * 9 / 10)
      fail($sformatf("%0d descriptors in %0d cycles of size writes", accepted - first_accepted, cycle - first_cycle));
    wait_cycles(50);
    drain();
    model.phase = "";
  endtask

  task automatic test_size_change();
    start_up();
    set_sizes(930, 3065, 12032);
    phase_size_change(7635, 12032, 4664, 40);
    set_sizes(930, 3065, 4096);
    phase_size_change(9552, 4096, 14132, 40);
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ epoch
  // Control reset alone, asserted between axi_clk edges
  task automatic control_reset(int length = 8);
    @(negedge axi_clk);
    #(0.2ns) axi_rst_n = 1'b0;
    repeat (length) @(negedge axi_clk);
    #(0.2ns) axi_rst_n = 1'b1;
    repeat (4) @(negedge axi_clk);
  endtask

  // Both resets asserted together and released lead cycles apart, which
  // clears the epoch whichever is released first. The phase of axi_clk at
  // the assertion decides on which edge the control side leaves its reset.
  task automatic both_resets(bit control_first, int lead, bit axi_phase);
    do @(negedge clk); while (axi_clk !== axi_phase);
    #(0.1ns);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    model.abandon_pending();
    model.reset_core(8'd0);
    for (int s = 0; s < SLICES; s++) pushes_of[s] = 0;
    for (int q = 0; q < QUEUES; q++) last_record_of[q] = '0;
    if (control_first) begin
      wait_cycles(26 - lead);
      #(0.2ns) axi_rst_n = 1'b1;
      wait_cycles(lead);
      #(0.2ns) rst_n = 1'b1;
    end else begin
      wait_cycles(26);
      #(0.2ns) rst_n = 1'b1;
      wait_cycles(lead);
      #(0.2ns) axi_rst_n = 1'b1;
    end
    wait_cycles(4);
  endtask

  // A response held over a control reset and then a core reset is stale
  task automatic test_epoch_control_reset();
    int      q = 45;
    refill_t renewed;
    int      held = 0;
    int      renewed_found = 0;
    start_up();
    check_epoch();
    traffic    = 1;
    length_mix = 1;
    wait_cycles(200);
    drain();

    // core reset, then every pool asks once at epoch 1
    core_reset(8);
    wait_refills_quiet(8000);
    expect_register(ADDR_EPOCH, 1, 32'hFF);
    check_epoch();

    // control reset alone keeps the epoch
    control_reset(8);
    expect_register(ADDR_EPOCH, 1, 32'hFF);
    check_epoch();

    // a small refill of q, held
    watch(q);
    hold_pool[q*POOLS + POOL_SMALL] = 1'b1;
    traffic = 2;
    add_script(q, 1, 3);
    wait_script();
    wait_refills_quiet();
    foreach (refills[i])
      if (refills[i].qid == q && refills[i].pool == POOL_SMALL && refills[i].tag == 8'd1) held++;
    if (held != 1) fail($sformatf("queue %0d: %0d small refills of epoch 1 held, expected 1", q, held));

    // core reset, every pool asks again at epoch 2 and q's new request is held too
    core_reset(8);
    wait_refills_quiet(8000);
    expect_register(ADDR_EPOCH, 2, 32'hFF);
    check_epoch();

    // the held response first, while q's new request is outstanding
    foreach (refills[i])
      if (refills[i].qid == q && refills[i].pool == POOL_SMALL && refills[i].tag != 8'd1) begin
        renewed = refills[i];
        renewed_found++;
      end
    if (renewed_found != 1)
      fail($sformatf("queue %0d: %0d small refills after the core reset, expected 1", q, renewed_found));
    for (int i = refills.size() - 1; i >= 0; i--)
      if (refills[i].qid == q && refills[i].pool == POOL_SMALL && refills[i].tag != 8'd1) refills.delete(i);
    hold_pool[q*POOLS + POOL_SMALL] = 1'b0;
    wait_refills_quiet();
    if (model.stale_since_reset != 1)
      fail($sformatf("%0d stale responses since the core reset, expected the held one", model.stale_since_reset));
    expect_register(ADDR_STALE, 1);
    if (model.pool_outstanding(q, POOL_SMALL) !== 1'b1)
      fail($sformatf("queue %0d: small refill no longer outstanding after the stale response", q));

    // then the true response, whose addresses serve the queue
    if (renewed_found == 1) refills.push_back(renewed);
    wait_refills_quiet();
    add_script(q, 1, 6);
    wait_script();
    wait_cycles(20);
    foreach (record_trace[i])
      if (record_trace[i].status !== STATUS_OK)
        fail($sformatf("queue %0d tag %h: status %0d after the refill", q, record_trace[i].tag,
                       record_trace[i].status));
    watch(-1);

    traffic = 1;
    wait_cycles(300);
    drain();
    check_epoch();
    check_refill_levels();
    check_counters();
    expect_register(ADDR_STALE, 1);
  endtask

  // Both resets together, released four to six cycles apart in either order
  // and at either phase of axi_clk, each time from a non-zero epoch
  task automatic test_epoch_reset_order();
    longint requests_before;
    start_up();
    check_epoch();
    traffic    = 1;
    length_mix = 1;
    wait_cycles(200);
    drain();
    for (int round = 0; round < 12; round++) begin
      bit control_first = round < 6;
      int lead          = 4 + round % 6 / 2;
      bit axi_phase     = round[0];
      model.phase = $sformatf("%s released %0d cycles first, axi_clk %0b", control_first ? "axi_rst_n" : "rst_n",
                              lead, axi_phase);
      core_reset();
      wait_refills_quiet(8000);
      check_epoch();

      requests_before = requests_seen;
      both_resets(control_first, lead, axi_phase);
      wait_refills_quiet(8000);
      if (requests_seen == requests_before) fail("no refill request after the resets");
      expect_register(ADDR_EPOCH, 0, 32'hFF);
      check_epoch();
      check_refill_levels();
    end
    model.phase = "";
    traffic = 1;
    wait_cycles(200);
    drain();
    check_counters();
  endtask

  // ------------------------------------------------------------------ tail short
  // Queue q has its large pool, and the pools in empty, emptied with their
  // refills held. A packet of len that needs a large buffer is then dropped.
  // It marks the large pool short, and a tail pool only where the tail would
  // have taken it and found it empty. A pool with addresses must not ask for
  // a refill, and once the held responses land each marked pool asks once
  // more.
  task automatic phase_tail_short(int q, bit small_empty, bit medium_empty, int len,
                                  bit small_short, bit medium_short);
    int empty_len [POOLS] = '{100, 1000, 3000};
    bit empty [POOLS];
    bit marked [POOLS];
    int asked [POOLS];
    int held_addresses [POOLS];
    empty  = '{small_empty, medium_empty, 1'b1};
    marked = '{small_short, medium_short, 1'b1};
    model.phase = $sformatf("tail short %0d", len);
    traffic = 2;

    // pools emptied, their refills held
    for (int p = 0; p < POOLS; p++)
      if (empty[p]) begin
        hold_pool[q*POOLS + p] = 1'b1;
        add_script(q, empty_len[p], model.pool_count(q, p));
        wait_script();
        wait_cycles(20);
      end
    for (int p = 0; p < POOLS; p++) begin
      int addresses = model.pool_count(q, p);
      if (empty[p] ? addresses != 0 || !model.pool_outstanding(q, p)
                   : addresses != REFILL_ADDRESSES || model.pool_outstanding(q, p))
        fail($sformatf("queue %0d pool %0d: %0d addresses, setup failed", q, p, addresses));
      asked[p]          = requests_of[q*POOLS + p];
      held_addresses[p] = addresses;
    end

    // the dropped packet
    add_script(q, len);
    wait_script();
    wait_cycles(40);
    if (last_record_of[q][40:39] !== STATUS_DROPPED)
      fail($sformatf("queue %0d: len %0d with the large pool empty not dropped", q, len));
    for (int p = 0; p < POOLS; p++)
      if (requests_of[q*POOLS + p] != asked[p])
        fail($sformatf("queue %0d: pool %0d with %0d addresses asked for a refill after len %0d", q, p,
                       held_addresses[p], len));

    // the held responses, then one more request from each marked pool
    for (int p = 0; p < POOLS; p++) hold_pool[q*POOLS + p] = 1'b0;
    wait_refills_quiet();
    for (int p = 0; p < POOLS; p++)
      if (requests_of[q*POOLS + p] - asked[p] != int'(marked[p]))
        fail($sformatf("queue %0d pool %0d: %0d requests after the held responses, expected %0d", q, p,
                       requests_of[q*POOLS + p] - asked[p], marked[p]));
    model.phase = "";
  endtask

  task automatic test_tail_short();
    int small_tail  = LARGE_RESET + SMALL_RESET - 152;
    int medium_tail = LARGE_RESET + MEDIUM_RESET - 1000;
    int three_tail  = 2 * LARGE_RESET + 100;
    start_up();
    phase_tail_short(37, 1'b0, 1'b0, small_tail, 1'b0, 1'b0);
    phase_tail_short(50, 1'b0, 1'b0, medium_tail, 1'b0, 1'b0);
    phase_tail_short(63, 1'b0, 1'b0, three_tail, 1'b0, 1'b0);
    phase_tail_short(76, 1'b1, 1'b0, small_tail, 1'b1, 1'b0);
    phase_tail_short(89, 1'b0, 1'b1, small_tail, 1'b0, 1'b0);
    phase_tail_short(102, 1'b0, 1'b1, medium_tail, 1'b0, 1'b1);
    phase_tail_short(115, 1'b1, 1'b1, small_tail, 1'b1, 1'b1);
    length_mix = 1;
    traffic    = 1;
    wait_cycles(300);
    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ alarm pulse
  // Pulses of 1.5 ns that start 0.3 to 0.8 ns after a rising axi_clk edge
  // end before the next one, and each must still set ALARM.seen
  task automatic test_alarm_pulse();
    real offsets [3] = '{0.3, 0.5, 0.8};
    start_up();
    length_mix = 1;
    traffic    = 1;
    wait_cycles(100);
    foreach (offsets[i]) begin
      expect_register(ADDR_ALARM, 32'h0, 32'h3);
      @(posedge axi_clk);
      #(offsets[i] * 1ns);
      // set_alarm spends 200 ps of the 1.5 ns on its check of droop_alarm
      set_alarm(1'b1);
      #(1.3ns);
      set_alarm(1'b0);
      wait_cycles(20);
      expect_register(ADDR_ALARM, 32'h1, 32'h3);
      write_register(ADDR_ALARM, 32'h1);
    end
    wait_cycles(20);
    expect_register(ADDR_ALARM, 32'h0, 32'h3);
    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ------------------------------------------------------------------ alarm clear
  // One pulse over spanned rising axi_clk edges and one clear whose bvalid
  // rises at clear_edge, counted from the fall as in the interface manual,
  // section 3.7
  task automatic alarm_pulse_and_clear(real offset, int spanned, int clear_edge);
    real         width         = 1.5 + spanned * 2.0 * period_ns;
    bit          stays_set     = clear_edge <= 5 - spanned;
    int          edge_count    = 0;
    int          fall_edge     = -1;
    int          response_edge = -1;
    logic [1:0]  resp;
    logic [31:0] data;

    expect_register(ADDR_ALARM, 32'h0, 32'h3);
    @(posedge axi_clk);
    fork
      begin
        #(offset * 1ns);
        // set_alarm spends 200 ps of the width on its check
        set_alarm(1'b1);
        #((width - 0.2) * 1ns);
        fall_edge = edge_count;
        set_alarm(1'b0);
      end
      begin
        repeat (spanned + clear_edge - 2) @(posedge axi_clk);
        axi_write(ADDR_ALARM, 32'h1, 4'hF, resp);
        if (resp !== RESP_OKAY) fail($sformatf("clear of ALARM answered %0d", resp));
      end
      while (response_edge < 0) begin
        @(posedge axi_clk);
        edge_count++;
        @(negedge clk);
        if (s_axi_bvalid === 1'b1) response_edge = edge_count;
      end
    join

    // timing of the stimulus itself
    if (fall_edge != spanned)
      fail($sformatf("alarm of %.3f ns fell after %0d edges, not %0d", width, fall_edge, spanned));
    if (response_edge - fall_edge != clear_edge)
      fail($sformatf("clear of ALARM answered at edge %0d after the fall, not %0d",
                     response_edge - fall_edge, clear_edge));

    wait_cycles(20);
    read_register(ADDR_ALARM, data);
    if (data[0] !== stays_set)
      fail($sformatf("ALARM.seen reads %b after a clear at edge %0d, pulse over %0d edges from %.1f ns, expected %b",
                     data[0], clear_edge, spanned, offset, stays_set));
    if (data[0] === 1'b1) write_register(ADDR_ALARM, 32'h1);
  endtask

  // Short pulses on both sides of the limit, then pulses over one and two edges
  task automatic test_alarm_clear();
    real offsets [3] = '{0.3, 0.5, 0.8};
    start_up();
    length_mix = 1;
    traffic    = 1;
    wait_cycles(100);
    for (int spanned = 0; spanned <= 2; spanned++)
      foreach (offsets[i])
        for (int clear_edge = 2; clear_edge <= 7; clear_edge++)
          alarm_pulse_and_clear(offsets[i], spanned, clear_edge);
    wait_cycles(20);
    expect_register(ADDR_ALARM, 32'h0, 32'h3);
    drain();
    check_refill_levels();
    check_counters();
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  // +test takes one test or a comma-separated list, run in that order
  longint watchdog_cycles = 60000;
  longint test_start      = 0;
  string  test_names [$];
  int     run_errors      = 0;
  string  run_first_error = "";
  int     run_latency     = 0;

  function automatic void split_tests(string list);
    int first = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_names.push_back(list.substr(first, i - 1));
        first = i + 1;
      end
  endfunction

  // Bench controls, traces and counts at their first values, with a new model
  task automatic clear_bench();
    traffic               = 0;
    offer_percent         = 100;
    obey_pause            = 1'b1;
    length_mix            = 0;
    length_low            = 1;
    length_high           = 256;
    queue_choice.delete();
    script_qid.delete();
    script_len.delete();

    request_ready_percent = 100;
    response_delay_low    = 2;
    response_delay_high   = 6;
    response_reorder      = 1'b0;
    response_gap_percent  = 0;
    release_holds();
    refills.delete();
    response_presenting   = 1'b0;
    record_ready_percent  = 100;
    record_stall          = 1'b0;

    credit_check          = 1'b0;
    slots_watched         = 1'b0;
    for (int q = 0; q < QUEUES; q++) begin
      never_pause[q]    = 1'b0;
      watched[q]        = 1'b0;
      last_record_of[q] = '0;
    end
    for (int i = 0; i < QUEUES*POOLS; i++) requests_of[i] = 0;
    for (int s = 0; s < SLICES; s++) pushes_of[s] = 0;
    for (int e = 0; e < 256; e++) stale_of_epoch[e] = 0;
    stale_address.delete();
    clear_traces();

    accepted            = 0;
    delivered           = 0;
    last_idle_edge      = cycle;
    last_stall_edge     = -1;
    in_flight_max       = 0;
    requests_seen       = 0;
    responses_seen      = 0;
    ready_low_edges     = 0;
    fabric_checked      = 0;
    alarm_checks        = 0;
    write_response_edge = -1;

    axi_abort = 1'b0;
    axi_idle();
    sensor_stimulus_pkg::sensor_code  = 10'h200;
    sensor_stimulus_pkg::sensor_alarm = 1'b0;
    model = new();
  endtask

  // Every reset asserted at once, as at power-up, which also clears the epoch
  task automatic assert_resets();
    @(negedge clk);
    #(0.1ns);
    rst_n     = 1'b0;
    axi_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    sns_rst_n = 1'b0;
  endtask

  task automatic run_test();
    case (test_name)
      "workload":            test_workload();
      "pools":               test_pools();
      "three_buffer":        test_three_buffer();
      "refill":              test_refill();
      "park":                test_park();
      "backpressure":        test_backpressure();
      "registers":           test_registers();
      "core_reset":          test_core_reset();
      "axi_reset":           test_axi_reset();
      "fabric_reset":        test_fabric_reset();
      "sensor_reset":        test_sensor_reset();
      "fabric_sensor":       test_fabric_sensor();
      "size_change":         test_size_change();
      "epoch_control_reset": test_epoch_control_reset();
      "epoch_reset_order":   test_epoch_reset_order();
      "tail_short":          test_tail_short();
      "alarm_pulse":         test_alarm_pulse();
      "alarm_clear":         test_alarm_clear();
      default:               fail($sformatf("no test named %s", test_name));
    endcase
  endtask

  initial begin
    int    seed;
    string test_list = "workload";

    // The RTL must serve the product's queues, or no run may pass
    $display("queues: %0d elaborated, %0d expected", QUEUES, PRODUCT_QUEUES);
    if (QUEUES != PRODUCT_QUEUES) begin
      $display("BENCH FAIL %0d queues elaborated, the product has %0d", QUEUES, PRODUCT_QUEUES);
      $fatal(1, "queue count");
    end

    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("test=%s", test_list));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    void'($value$plusargs("short_reset=%s", short_reset));
    split_tests(test_list);

    // Each test after the first starts from a full reset with the seed of a run of its own
    foreach (test_names[i]) begin
      if (i > 0) assert_resets();
      clear_bench();
      void'($urandom(seed));
      test_name  = test_names[i];
      test_start = cycle;
      run_test();
      end_test();
    end
    finish_run();
  end

  initial begin
    wait (cycle >= 10);
    while (cycle - test_start < watchdog_cycles) @(negedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    end_test();
    finish_run();
  end

  // Summary of one test, whose errors count for the run
  function automatic void end_test();
    int latency = model.latency_max;
    for (int s = 0; s < SLICES; s++)
      if (model.latency_slice_max[s] > 0 &&
          (model.latency_slice_min[s] != latency || model.latency_slice_max[s] != latency))
        fail($sformatf("slice %0d latency %0d to %0d cycles, others %0d", s, model.latency_slice_min[s],
                       model.latency_slice_max[s], latency));
    if (latency > 11) fail($sformatf("latency %0d cycles above 11", latency));
    if (latency == 0) fail("no record was timed");
    $display("run %s: %0d descriptors, %0d records (ok %0d, dropped %0d, retry full %0d, error %0d), %0d parked, %0d replayed",
             test_name, accepted, delivered, model.outcomes[0], model.outcomes[1], model.outcomes[2],
             model.outcomes[3], model.parks, model.replays);
    $display("run %s: %0d refill requests, %0d responses, %0d stale, refill_rsp_ready low %0d cycles, fabric words %0d",
             test_name, requests_seen, responses_seen, model.stale_responses, ready_low_edges, fabric_checked);
    if (model.errors == 0) begin
      $display("run %s: no errors", test_name);
    end else begin
      $display("run %s: %0d errors, first: %s", test_name, model.errors, model.first_error);
      if (run_first_error == "") run_first_error = {test_name, ": ", model.first_error};
    end
    run_errors += model.errors;
    if (latency > run_latency) run_latency = latency;
  endfunction

  function automatic void finish_run();
    $display("FIGURE latency %0d", run_latency);
    if (run_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", run_errors, run_first_error);
    end
    $finish;
  endfunction

endmodule
