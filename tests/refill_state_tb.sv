// ============================================================================
// refill_state_tb.sv : refill requests and responses of every queue
// ============================================================================

`timescale 1ns/1ps

module refill_state_tb;

  import rxs_pkg::*;

  // The queue count of the product, from its design file's bench defines.
  // Without the define the check does not compile.
  localparam int PRODUCT_QUEUES = `RXS_PRODUCT_QUEUES;

  localparam realtime PERIOD = 1.176;

  // Each pool gets another level, so fields swapped in the watermark show.
  // The large pool's level of 0 leaves one buffer above it, where only a
  // packet short of large buffers can ask for a refill.
  localparam logic [1:0] LEVELS [POOLS] = '{2'd3, 2'd2, 2'd0};
  localparam logic [2:0] SLICE          = 3'd5;
  localparam int         REQUEST_WAIT   = 16;
  localparam int         QUIET_CYCLES   = 8;
  localparam int         MAX_ERRORS     = 20;

  // ---------------------------------------------------------------- design
  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  logic                              in_valid = 1'b0;
  logic [QUEUES_PER_SLICE-1:0]       in_select = '0;
  logic                              take_small = 1'b0;
  logic                              take_medium = 1'b0;
  logic [1:0]                        take_large = '0;
  logic [2:0]                        short_found = '0;
  wire  [2:0]                        head_small;
  wire  [2:0]                        head_medium;
  wire  [2:0]                        head_large;
  wire  [3:0]                        count_small;
  wire  [3:0]                        count_medium;
  wire  [3:0]                        count_large;
  wire                               queue_enable;
  wire                               queue_policy;

  wire                               response_valid;
  wire  [LOCAL_QID_WIDTH-1:0]        response_queue;
  wire  [1:0]                        response_pool;
  wire  [RECORD_WIDTH-1:0]           response_data;
  wire                               response_accept;
  wire                               response_discard;
  wire                               response_half;

  wire  [POOLS*QUEUES_PER_SLICE-1:0] refill_candidate;
  wire  [POOLS*QUEUES_PER_SLICE-1:0] request_choice;
  wire                               request_fire;
  wire                               refill_req_valid;
  logic                              refill_req_grant;
  wire  [LOCAL_QID_WIDTH-1:0]        refill_req_queue;
  wire  [1:0]                        refill_req_pool;
  logic                              refill_rsp_valid = 1'b0;
  logic [QID_WIDTH-1:0]              refill_rsp_qid = '0;
  logic [1:0]                        refill_rsp_pool = '0;
  logic [RECORD_WIDTH-1:0]           refill_rsp_addr = '0;

  logic                              write_valid = 1'b0;
  logic [QUEUES_PER_SLICE-1:0]       write_select = '0;
  logic                              write_enable = 1'b0;
  logic                              write_policy = 1'b0;
  wire  [QUEUES_PER_SLICE-1:0]       enable_flags;
  wire  [QUEUES_PER_SLICE-1:0]       policy_flags;
  wire  [QUEUES_PER_SLICE-1:0]       low_flags;
  wire  [QUEUES_PER_SLICE-1:0]       outstanding_flags;

  always #(PERIOD / 2) clk = ~clk;

  rxs_slice_queue_state dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .port_rst_n        (rst_n),
    .scan_en           (1'b0),
    .watermark         ({LEVELS[POOL_LARGE], LEVELS[POOL_MEDIUM], LEVELS[POOL_SMALL]}),
    .in_valid          (in_valid),
    .in_select         (in_select),
    .take_small        (take_small),
    .take_medium       (take_medium),
    .take_large        (take_large),
    .short_found       (short_found),
    .head_small        (head_small),
    .head_medium       (head_medium),
    .head_large        (head_large),
    .count_small       (count_small),
    .count_medium      (count_medium),
    .count_large       (count_large),
    .queue_enable      (queue_enable),
    .queue_policy      (queue_policy),
    .response_valid    (response_valid),
    .response_queue    (response_queue),
    .response_pool     (response_pool),
    .response_accept   (response_accept),
    .response_discard  (response_discard),
    .response_half     (response_half),
    .request_choice    (request_choice),
    .refill_candidate  (refill_candidate),
    .write_valid       (write_valid),
    .write_select      (write_select),
    .write_enable      (write_enable),
    .write_policy      (write_policy),
    .enable_flags      (enable_flags),
    .policy_flags      (policy_flags),
    .low_flags         (low_flags),
    .outstanding_flags (outstanding_flags)
  );

  rxs_slice_refill u_refill (
    .clk              (clk),
    .rst_n            (rst_n),
    .port_rst_n       (rst_n),
    .scan_en          (1'b0),
    .slice_number     (SLICE),
    .refill_candidate (refill_candidate),
    .queue_flush      (write_valid && !write_enable ? write_select : '0),
    .refill_pending   (|outstanding_flags),
    .request_fire     (request_fire),
    .request_choice   (request_choice),
    .refill_req_valid (refill_req_valid),
    .refill_req_grant (refill_req_grant),
    .refill_req_queue (refill_req_queue),
    .refill_req_pool  (refill_req_pool),
    .refill_rsp_valid (refill_rsp_valid),
    .refill_rsp_qid   (refill_rsp_qid),
    .refill_rsp_pool  (refill_rsp_pool),
    .refill_rsp_addr  (refill_rsp_addr),
    .response_valid   (response_valid),
    .response_queue   (response_queue),
    .response_pool    (response_pool),
    .response_data    (response_data)
  );

  // ---------------------------------------------------------------- expected state
  int model_count       [QUEUES_PER_SLICE][POOLS];
  int model_head        [QUEUES_PER_SLICE][POOLS];
  bit model_outstanding [QUEUES_PER_SLICE][POOLS];
  bit model_short       [QUEUES_PER_SLICE][POOLS];
  bit model_enable      [QUEUES_PER_SLICE] = '{default: 1'b1};

  function automatic bit expect_candidate(int queue, int pool);
    return model_enable[queue] && !model_outstanding[queue][pool] && model_count[queue][pool] <= 4
           && (model_count[queue][pool] <= int'(LEVELS[pool]) || model_short[queue][pool]);
  endfunction

  function automatic bit expect_low(int queue);
    for (int pool = 0; pool < POOLS; pool++) begin
      if (model_count[queue][pool] <= int'(LEVELS[pool]) || model_outstanding[queue][pool]
          || model_short[queue][pool]) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit expect_outstanding(int queue);
    return |{model_outstanding[queue][POOL_LARGE], model_outstanding[queue][POOL_MEDIUM],
             model_outstanding[queue][POOL_SMALL]};
  endfunction

  function automatic logic [QUEUES_PER_SLICE-1:0] queue_bit(int queue);
    return QUEUES_PER_SLICE'(1) << queue;
  endfunction

  // ---------------------------------------------------------------- errors and summary
  int errors   = 0;
  int requests = 0;
  int stales   = 0;

  task automatic finish_run();
    $display("refill state: %0d queues, %0d pools, %0d requests, %0d stale responses, %0d errors",
             QUEUES_PER_SLICE, POOLS, requests, stales, errors);
    $finish;
  endtask

  // A wrong model state repeats at every later check, so the run stops
  // after the first few errors
  task automatic count_error();
    errors++;
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      finish_run();
    end
  endtask

  // ---------------------------------------------------------------- request port
  // Every request must be due and must find its pool free. The request
  // register and the outstanding flag load at the same edge.
  typedef struct {
    int queue;
    int pool;
  } request_t;

  request_t raised[$];

  always @(negedge clk) begin : watch_requests
    int queue;
    int pool;
    if (rst_n && refill_req_valid === 1'b1) begin
      queue = int'(refill_req_queue);
      pool  = int'(refill_req_pool);
      requests++;
      if (queue >= QUEUES_PER_SLICE || pool >= POOLS) begin
        $error("request for queue %0d pool %0d, which does not exist", queue, pool);
        count_error();
      end else begin
        if (model_outstanding[queue][pool]) begin
          $error("queue %0d pool %0d: second request while one is outstanding", queue, pool);
          count_error();
        end else if (!expect_candidate(queue, pool)) begin
          $error("queue %0d pool %0d: request with count %0d, level %0d", queue, pool,
                 model_count[queue][pool], LEVELS[pool]);
          count_error();
        end
        model_outstanding[queue][pool] = 1'b1;
        model_short[queue][pool]       = 1'b0;
        raised.push_back('{queue, pool});
      end
    end
  end

  // The top grants each request two cycles after it takes it
  logic [1:0] grant_delay = '0;

  always @(negedge clk) begin
    grant_delay <= {grant_delay[0], rst_n && refill_req_valid === 1'b1};
  end

  assign refill_req_grant = grant_delay[1];

  task automatic expect_request(int queue, int pool);
    request_t request;
    for (int cycle = 0; cycle < REQUEST_WAIT && raised.size() == 0; cycle++) @(negedge clk);
    if (raised.size() == 0) begin
      $error("queue %0d pool %0d: no refill request", queue, pool);
      count_error();
      return;
    end
    request = raised.pop_front();
    if (request.queue != queue || request.pool != pool) begin
      $error("request for queue %0d pool %0d, expected queue %0d pool %0d", request.queue, request.pool,
             queue, pool);
      count_error();
    end
    expect_quiet();
  endtask

  task automatic expect_quiet();
    request_t request;
    repeat (QUIET_CYCLES) @(negedge clk);
    while (raised.size() != 0) begin
      request = raised.pop_front();
      $error("unexpected request for queue %0d pool %0d", request.queue, request.pool);
      count_error();
    end
  endtask

  // ---------------------------------------------------------------- response broadcast
  // The slice registers the broadcast, so the queue state sees it one cycle
  // after the port and updates at the edge after that
  task automatic send_response(int queue, int pool, output logic accepted, output logic discarded,
                               output logic half);
    @(negedge clk);
    refill_rsp_valid = 1'b1;
    refill_rsp_qid   = {LOCAL_QID_WIDTH'(queue), SLICE};
    refill_rsp_pool  = 2'(pool);
    refill_rsp_addr  = {8{32'(queue * 4 + pool)}};
    @(negedge clk);
    refill_rsp_valid = 1'b0;
    if (response_valid !== 1'b1 || response_queue !== LOCAL_QID_WIDTH'(queue) || response_pool !== 2'(pool)) begin
      $error("queue %0d pool %0d: response not passed to the queue state", queue, pool);
      count_error();
    end
    accepted  = response_accept;
    discarded = response_discard;
    half      = response_half;
    @(negedge clk);
  endtask

  task automatic answer(int queue, int pool);
    logic accepted;
    logic discarded;
    logic half;
    logic expected_half;
    expected_half = (model_head[queue][pool] + model_count[queue][pool]) % SLOTS >= 4;
    send_response(queue, pool, accepted, discarded, half);
    if (accepted !== 1'b1 || discarded !== 1'b0) begin
      $error("queue %0d pool %0d: refill not accepted (accept %b, discard %b)", queue, pool, accepted, discarded);
      count_error();
    end else if (half !== expected_half) begin
      $error("queue %0d pool %0d: refill into half %b, expected %b", queue, pool, half, expected_half);
      count_error();
    end
    model_count[queue][pool]       += 4;
    model_outstanding[queue][pool]  = 1'b0;
  endtask

  task automatic stale(int queue, int pool);
    logic accepted;
    logic discarded;
    logic half;
    send_response(queue, pool, accepted, discarded, half);
    stales++;
    if (accepted !== 1'b0 || discarded !== 1'b1) begin
      $error("queue %0d pool %0d: stale response not discarded (accept %b, discard %b)", queue, pool,
             accepted, discarded);
      count_error();
    end
    if (pool < POOLS) model_outstanding[queue][pool] = 1'b0;
  endtask

  // ---------------------------------------------------------------- register writes
  // A queue is disabled and flushed by one write, as the register unit does
  task automatic set_enable(int queue, bit enable);
    @(negedge clk);
    write_valid  = 1'b1;
    write_select = queue_bit(queue);
    write_enable = enable;
    @(negedge clk);
    write_valid  = 1'b0;
    write_select = '0;
    model_enable[queue] = enable;
    if (!enable) begin
      for (int pool = 0; pool < POOLS; pool++) begin
        model_count[queue][pool] = 0;
        model_head[queue][pool]  = 0;
        model_short[queue][pool] = 1'b0;
      end
    end
  endtask

  // ---------------------------------------------------------------- packet port
  // Buffers are taken as the buffer choice takes them, one small or medium
  // buffer or up to three large ones a packet
  task automatic take(int queue, int pool, int buffers);
    int step;
    if (buffers > model_count[queue][pool]) $fatal(1, "queue %0d pool %0d: cannot take %0d buffers", queue, pool, buffers);
    while (buffers > 0) begin
      step = pool == POOL_LARGE && buffers > 1 ? (buffers > 3 ? 3 : buffers) : 1;
      @(negedge clk);
      in_valid    = 1'b1;
      in_select   = queue_bit(queue);
      take_small  = pool == POOL_SMALL;
      take_medium = pool == POOL_MEDIUM;
      take_large  = pool == POOL_LARGE ? 2'(step) : 2'd0;
      @(negedge clk);
      in_valid    = 1'b0;
      take_small  = 1'b0;
      take_medium = 1'b0;
      take_large  = 2'd0;
      model_count[queue][pool] -= step;
      model_head[queue][pool]   = (model_head[queue][pool] + step) % SLOTS;
      buffers -= step;
    end
  endtask

  // A packet of one large buffer and a large tail finds a single large
  // buffer, so the buffer choice marks the large pool short and takes none
  task automatic short_packet(int queue);
    @(negedge clk);
    in_valid    = 1'b1;
    in_select   = queue_bit(queue);
    short_found = 3'b100;
    @(negedge clk);
    in_valid    = 1'b0;
    short_found = 3'b000;
    model_short[queue][POOL_LARGE] = 1'b1;
  endtask

  // ---------------------------------------------------------------- checks
  // The packet port reads the selected queue, and the flags cover them all
  task automatic check_queue(int queue);
    logic [3:0] counts [POOLS];
    logic [2:0] heads  [POOLS];
    @(negedge clk);
    in_select = queue_bit(queue);
    #(PERIOD / 8);
    counts = '{count_small, count_medium, count_large};
    heads  = '{head_small, head_medium, head_large};
    for (int pool = 0; pool < POOLS; pool++) begin
      if (counts[pool] !== 4'(model_count[queue][pool]) || heads[pool] !== 3'(model_head[queue][pool])) begin
        $error("queue %0d pool %0d: count %0d head %0d, expected count %0d head %0d", queue, pool,
               counts[pool], heads[pool], model_count[queue][pool], model_head[queue][pool]);
        count_error();
      end
    end
    check_flags();
  endtask

  task automatic check_flags();
    for (int queue = 0; queue < QUEUES_PER_SLICE; queue++) begin
      if (low_flags[queue] !== expect_low(queue)) begin
        $error("queue %0d: low flag %b, expected %b", queue, low_flags[queue], expect_low(queue));
        count_error();
      end
      if (outstanding_flags[queue] !== expect_outstanding(queue)) begin
        $error("queue %0d: outstanding flag %b, expected %b", queue, outstanding_flags[queue],
               expect_outstanding(queue));
        count_error();
      end
      if (enable_flags[queue] !== model_enable[queue]) begin
        $error("queue %0d: enable flag %b, expected %b", queue, enable_flags[queue], model_enable[queue]);
        count_error();
      end
      for (int pool = 0; pool < POOLS; pool++) begin
        if (refill_candidate[POOLS*queue+pool] !== expect_candidate(queue, pool)) begin
          $error("queue %0d pool %0d: refill candidate %b, expected %b", queue, pool,
                 refill_candidate[POOLS*queue+pool], expect_candidate(queue, pool));
          count_error();
        end
      end
    end
  endtask

  // ---------------------------------------------------------------- test
  initial begin
    request_t request;
    int       answered;

    $display("queues: %0d elaborated, %0d expected", QUEUES, PRODUCT_QUEUES);
    if (QUEUES != PRODUCT_QUEUES)
      $fatal(1, "%0d queues elaborated, the product has %0d", QUEUES, PRODUCT_QUEUES);

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Bring-up
    // Every pool starts empty, so every queue asks for each of its pools
    // once. The requests are answered in the order in which they come.
    answered = 0;
    while (answered < POOLS * QUEUES_PER_SLICE) begin
      for (int cycle = 0; cycle < REQUEST_WAIT && raised.size() == 0; cycle++) @(negedge clk);
      if (raised.size() == 0) begin
        $error("bring-up stalled after %0d of %0d refills", answered, POOLS * QUEUES_PER_SLICE);
        count_error();
        break;
      end
      request = raised.pop_front();
      answer(request.queue, request.pool);
      answered++;
    end
    expect_quiet();
    for (int queue = 0; queue < QUEUES_PER_SLICE; queue++) check_queue(queue);

    // Each pool of each queue in turn
    for (int queue = 0; queue < QUEUES_PER_SLICE; queue++) begin

      // Down to the level
      for (int pool = 0; pool < POOLS; pool++) begin
        take(queue, pool, model_count[queue][pool] - int'(LEVELS[pool]) - 1);
        expect_quiet();
        check_queue(queue);

        take(queue, pool, 1);
        check_queue(queue);
        expect_request(queue, pool);
        check_queue(queue);

        stale(queue, (pool + 1) % POOLS);
        answer(queue, pool);
        check_queue(queue);
      end

      // Short of large buffers above the level
      take(queue, POOL_LARGE, model_count[queue][POOL_LARGE] - 1);
      expect_quiet();
      check_queue(queue);

      short_packet(queue);
      check_queue(queue);
      expect_request(queue, POOL_LARGE);
      check_queue(queue);

      // A second short packet waits for the refill, and then for the pool
      // to drop to four buffers
      short_packet(queue);
      expect_quiet();
      answer(queue, POOL_LARGE);
      expect_quiet();
      check_queue(queue);

      take(queue, POOL_LARGE, 1);
      check_queue(queue);
      expect_request(queue, POOL_LARGE);
      answer(queue, POOL_LARGE);
      check_queue(queue);

      // Disabled with a refill outstanding
      take(queue, POOL_SMALL, model_count[queue][POOL_SMALL] - int'(LEVELS[POOL_SMALL]));
      expect_request(queue, POOL_SMALL);
      set_enable(queue, 1'b0);
      expect_quiet();
      check_queue(queue);

      stale(queue, POOL_SMALL);
      check_queue(queue);

      // Enabled again, every pool empty
      set_enable(queue, 1'b1);
      for (int refill = 0; refill < POOLS; refill++) begin
        for (int cycle = 0; cycle < REQUEST_WAIT && raised.size() == 0; cycle++) @(negedge clk);
        if (raised.size() == 0) begin
          $error("queue %0d: %0d of %0d refills after the enable", queue, refill, POOLS);
          count_error();
          break;
        end
        request = raised.pop_front();
        if (request.queue != queue) begin
          $error("request for queue %0d pool %0d after the enable of queue %0d", request.queue, request.pool,
                 queue);
          count_error();
        end
        answer(request.queue, request.pool);
      end
      expect_quiet();
      check_queue(queue);

      // Nothing outstanding, and a pool that does not exist
      for (int pool = 0; pool <= POOLS; pool++) begin
        stale(queue, pool);
        check_queue(queue);
      end
    end

    // Every queue kept its own counts
    for (int queue = 0; queue < QUEUES_PER_SLICE; queue++) check_queue(queue);
    expect_quiet();

    finish_run();
  end

  initial begin
    #(100000 * PERIOD);
    $error("watchdog: refill state still running");
    $finish;
  end

endmodule
