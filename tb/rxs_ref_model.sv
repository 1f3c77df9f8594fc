// ============================================================================
// rxs_ref_model.sv : reference model and record scoreboard
// ============================================================================

package rxs_ref_model_pkg;

  import rxs_pkg::*;

  // ---------------------------------------------------------------- timing windows
  // The ports do not fix when a response becomes visible to packets, so a packet
  // accepted 1 to 7 edges after the response may see it or not, and from 8 on must.
  localparam int RESPONSE_EARLIEST = 1;
  localparam int RESPONSE_LATEST   = 8;
  localparam int RECORD_LATENCY    = 6;

  typedef struct {
    int     qid;
    longint start_edge;
    longint end_edge;
    bit     enable;
    bit     policy;
  } setting_change_t;

  typedef struct {
    int small_size;
    int medium_size;
    int large_size;
  } sizes_t;

  // A size write is seen by packets from start_edge on, and by every packet from end_edge on
  typedef struct {
    longint start_edge;
    longint end_edge;
    sizes_t sizes;
  } size_change_t;

  typedef struct {
    bit         served;
    int         count;
    int         first;
    logic [1:0] pool [3];
  } choice_t;

  // ==========================================================================
  // Accepted descriptor
  // ==========================================================================
  class rxs_packet;
    logic [8:0]  qid;
    logic [13:0] len;
    logic [15:0] tag;
    longint      accept_edge;
    longint      idle_edge;
    bit          counted_park;
  endclass

  // ==========================================================================
  // Address ring of one queue and pool
  // ==========================================================================
  class rxs_pool;
    logic [63:0] address [$];
    longint      arrival [$];
    int          visible;
    longint      visible_edge;
    bit          outstanding;
    logic [7:0]  outstanding_tag;
    longint      request_edge;
  endclass

  // ==========================================================================
  // One queue: flush and replay bookkeeping
  // ==========================================================================
  class rxs_queue;
    longint          flush_edge;
    bit              ever_park;
    longint          last_response_edge;
    longint          last_replay_edge;
    longint          parked_until;
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================
  class rxs_ref_model;

    rxs_pool    pools  [QUEUES*POOLS];
    rxs_queue   queues [QUEUES];
    rxs_packet  pending [$];
    rxs_packet  parked  [$];

    // Parked packets and setting changes of all queues live in one list each,
    // because per-queue lists inside the queue objects lost elements in Verilator
    setting_change_t changes [$];
    size_change_t    size_changes [$];

    // sizes before the first open change, and the last ones written
    sizes_t     size_base;
    int         small_size;
    int         medium_size;
    int         large_size;
    int         watermark [POOLS];
    logic [7:0] epoch;

    // counters as the slices keep them
    int unsigned count [SLICES][COUNTERS];
    int unsigned stale_responses;
    int unsigned stale_since_reset;
    int          slice_parked [SLICES];

    // address bookkeeping over the whole run
    bit          supplied [logic [63:0]];
    bit          given    [logic [63:0]];

    // results
    int          errors;
    string       first_error;
    string       phase;
    int          records;
    int          latency_max;
    int          latency_slice_min [SLICES];
    int          latency_slice_max [SLICES];
    int          replay_wait_max;
    int          replay_wait_limit;
    bit          replay_wait_checked;
    int          outcomes [4];
    int          replays;
    int          parks;

    function new();
      for (int i = 0; i < QUEUES*POOLS; i++) pools[i] = new();
      for (int q = 0; q < QUEUES; q++) queues[q] = new();
      errors            = 0;
      first_error       = "";
      phase             = "";
      latency_max       = 0;
      replay_wait_max   = 0;
      replay_wait_limit = 20;
      replay_wait_checked = 1'b0;
      stale_responses   = 0;
      for (int s = 0; s < SLICES; s++) begin
        latency_slice_min[s] = 1 << 30;
        latency_slice_max[s] = 0;
      end
      reset_core(8'd0);
    endfunction

    // Failures inside a directed phase carry its name
    function void fail(string message);
      string text = phase == "" ? message : {phase, ": ", message};
      errors++;
      if (first_error == "") first_error = text;
      if (errors <= 20) $display("ERROR %0t: %s", $time, text);
    endfunction

    // ------------------------------------------------------------ core reset
    function void reset_core(logic [7:0] new_epoch);
      for (int i = 0; i < QUEUES*POOLS; i++) begin
        pools[i].address.delete();
        pools[i].arrival.delete();
        pools[i].visible      = 0;
        pools[i].visible_edge = 0;
        pools[i].outstanding  = 1'b0;
      end
      for (int q = 0; q < QUEUES; q++) begin
        queues[q].flush_edge         = -1;
        queues[q].ever_park          = 1'b0;
        queues[q].last_response_edge = -1000;
        queues[q].last_replay_edge   = -1000;
        queues[q].parked_until       = -1000;
      end
      pending.delete();
      parked.delete();
      changes.delete();
      size_changes.delete();
      small_size  = 256;
      medium_size = 2048;
      large_size  = 4096;
      size_base   = current_sizes();
      for (int p = 0; p < POOLS; p++) watermark[p] = 2;
      epoch = new_epoch;
      stale_since_reset = 0;
      for (int s = 0; s < SLICES; s++) begin
        slice_parked[s] = 0;
        for (int i = 0; i < COUNTERS; i++) count[s][i] = 0;
      end
    endfunction

    // ------------------------------------------------------------ settings
    function sizes_t current_sizes();
      sizes_t sizes;
      sizes.small_size  = small_size;
      sizes.medium_size = medium_size;
      sizes.large_size  = large_size;
      return sizes;
    endfunction

    function void set_sizes(int small_bytes, int medium_bytes, int large_bytes);
      if (pending.size() != 0) fail("bench: sizes changed with packets in flight");
      small_size  = small_bytes;
      medium_size = medium_bytes;
      large_size  = large_bytes;
      size_changes.delete();
      size_base = current_sizes();
    endfunction

    // A size write in traffic, with its end open until the write's response
    function void change_sizes(int small_bytes, int medium_bytes, int large_bytes, longint start_edge);
      size_change_t change;
      small_size        = small_bytes;
      medium_size       = medium_bytes;
      large_size        = large_bytes;
      change.start_edge = start_edge;
      change.end_edge   = 64'h7fff_ffff_ffff;
      change.sizes      = current_sizes();
      size_changes.push_back(change);
    endfunction

    // The element is replaced whole, as in close_setting
    function void close_sizes(longint end_edge);
      size_change_t change = size_changes[size_changes.size() - 1];
      change.end_edge = end_edge;
      size_changes[size_changes.size() - 1] = change;
    endfunction

    // Every set of sizes that a packet at this edge may use as a whole
    function void sizes_at(longint at_edge, ref sizes_t options [$]);
      options.delete();
      options.push_back(size_base);
      foreach (size_changes[i]) begin
        if (at_edge >= size_changes[i].end_edge) begin
          options.delete();
          options.push_back(size_changes[i].sizes);
        end else if (at_edge >= size_changes[i].start_edge) begin
          options.push_back(size_changes[i].sizes);
        end
      end
    endfunction

    function void set_watermarks(logic [31:0] value);
      watermark[0] = value[1:0] + 1;
      watermark[1] = value[9:8] + 1;
      watermark[2] = value[17:16] + 1;
    endfunction

    function void queue_setting(int q, bit enable, bit policy, longint start_edge, longint end_edge);
      setting_change_t change;
      bit [3:0] earlier;
      change.qid        = q;
      change.start_edge = start_edge;
      change.end_edge   = end_edge;
      change.enable     = enable;
      change.policy     = policy;
      earlier = settings_at(q, start_edge);
      changes.push_back(change);
      if (policy) queues[q].ever_park = 1'b1;
      if (!enable && earlier[3:2] != 2'b00) queues[q].flush_edge = end_edge;
    endfunction

    // The element is replaced whole, because a member write into a queue element
    // was not kept by Verilator
    function void close_setting(int q, longint end_edge);
      setting_change_t change;
      int last = -1;
      foreach (changes[i])
        if (changes[i].qid == q) last = i;
      change = changes[last];
      change.end_edge = end_edge;
      changes[last] = change;
      if (!change.enable) queues[q].flush_edge = end_edge;
    endfunction

    function bit last_change_enables(int q);
      bit enable = 1'b1;
      foreach (changes[i])
        if (changes[i].qid == q) enable = changes[i].enable;
      return enable;
    endfunction

    // Bit {enable, policy} of the result is set for every setting a packet may see
    function bit [3:0] settings_at(int q, longint at_edge);
      bit [3:0] mask;
      mask = 4'b0100;
      foreach (changes[i]) begin
        if (changes[i].qid != q) continue;
        if (at_edge >= changes[i].end_edge)
          mask = 4'b0001 << {changes[i].enable, changes[i].policy};
        else if (at_edge >= changes[i].start_edge)
          mask |= 4'b0001 << {changes[i].enable, changes[i].policy};
      end
      return mask;
    endfunction

    function bit enabled_surely(int q, longint at_edge);
      bit [3:0] mask = settings_at(q, at_edge);
      return mask[1:0] == 2'b00;
    endfunction

    function bit disabled_surely(int q, longint at_edge);
      bit [3:0] mask = settings_at(q, at_edge);
      return mask[3:2] == 2'b00;
    endfunction

    function bit park_possible(int q, longint at_edge);
      bit [3:0] mask = settings_at(q, at_edge);
      return mask[3];
    endfunction

    // A disabled queue drops its cached addresses, seen by packets from the flush on
    function void apply_flush(int q, longint at_edge);
      if (queues[q].flush_edge >= 0 && at_edge >= queues[q].flush_edge) begin
        for (int p = 0; p < POOLS; p++) begin
          rxs_pool pool = pools[q*POOLS + p];
          while (pool.address.size() > 0 && pool.arrival[0] <= queues[q].flush_edge) begin
            void'(pool.address.pop_front());
            void'(pool.arrival.pop_front());
          end
          pool.visible = 0;
        end
        queues[q].flush_edge = -1;
      end
    endfunction

    // ------------------------------------------------------------ refill port
    function void request(logic [8:0] qid, logic [1:0] pool_index, logic [7:0] tag, longint at_edge);
      int s = qid[2:0];
      rxs_pool pool;
      if (pool_index > 2) begin
        fail($sformatf("refill request for queue %0d with pool %0d", qid, pool_index));
        return;
      end
      pool = pools[qid*POOLS + pool_index];
      if (tag !== epoch)
        fail($sformatf("refill request for queue %0d pool %0d carries tag %0d, epoch is %0d", qid, pool_index, tag, epoch));
      if (pool.outstanding)
        fail($sformatf("second refill request for queue %0d pool %0d while one is outstanding", qid, pool_index));
      if (disabled_surely(qid, at_edge - 2))
        fail($sformatf("refill request for disabled queue %0d", qid));
      pool.outstanding     = 1'b1;
      pool.outstanding_tag = tag;
      pool.request_edge    = at_edge;
      count[s][COUNT_REQUESTS]++;
    endfunction

    // Returns 1 when the response is expected to reach the queue's pool
    function bit response(logic [8:0] qid, logic [1:0] pool_index, logic [7:0] tag,
                          logic [255:0] addresses, longint at_edge);
      int s = qid[2:0];
      rxs_pool pool;
      if (tag !== epoch) begin
        stale_responses++;
        stale_since_reset++;
        return 1'b0;
      end
      pool = pools[qid*POOLS + pool_index];
      if (!pool.outstanding) begin
        count[s][COUNT_DISCARDED]++;
        return 1'b0;
      end
      pool.outstanding = 1'b0;
      // Inside a setting window the last change decides, because a request
      // that follows an enable can only have come from the enabled queue
      if (!enabled_surely(qid, at_edge) && !disabled_surely(qid, at_edge) && !last_change_enables(qid))
        fail($sformatf("bench: response for queue %0d inside its disable window", qid));
      if (disabled_surely(qid, at_edge)) begin
        count[s][COUNT_DISCARDED]++;
        return 1'b0;
      end
      apply_flush(qid, at_edge);
      for (int i = 0; i < REFILL_ADDRESSES; i++) begin
        pool.address.push_back(addresses[64*i +: 64]);
        pool.arrival.push_back(at_edge);
        supplied[addresses[64*i +: 64]] = 1'b1;
      end
      queues[qid].last_response_edge = at_edge;
      return 1'b1;
    endfunction

    // ------------------------------------------------------------ descriptors
    function void descriptor(logic [8:0] qid, logic [13:0] len, logic [15:0] tag,
                             longint at_edge, longint idle_edge);
      rxs_packet packet = new();
      packet.qid          = qid;
      packet.len          = len;
      packet.tag          = tag;
      packet.accept_edge  = at_edge;
      packet.idle_edge    = idle_edge;
      packet.counted_park = 1'b0;
      pending.push_back(packet);
    endfunction

    // ------------------------------------------------------------ buffer choice
    function choice_t choose(int len, int available [3], sizes_t sizes);
      choice_t result;
      int k;
      int tail;
      result.served = 1'b0;
      result.count  = 0;
      result.first  = 0;
      for (int i = 0; i < 3; i++) result.pool[i] = 2'd0;
      if (len <= sizes.large_size) begin
        result.count = 1;
        result.first = len;
        if (len <= sizes.small_size && available[0] > 0) begin
          result.served  = 1'b1;
          result.pool[0] = POOL_SMALL;
        end else if (len <= sizes.medium_size && available[1] > 0) begin
          result.served  = 1'b1;
          result.pool[0] = POOL_MEDIUM;
        end else if (available[2] > 0) begin
          result.served  = 1'b1;
          result.pool[0] = POOL_LARGE;
        end
      end else begin
        k    = (len + sizes.large_size - 1) / sizes.large_size - 1;
        tail = len - k * sizes.large_size;
        result.count = k + 1;
        result.first = sizes.large_size;
        for (int i = 0; i < k; i++) result.pool[i] = POOL_LARGE;
        if (available[2] >= k) begin
          if (tail <= sizes.small_size && available[0] > 0) begin
            result.served  = 1'b1;
            result.pool[k] = POOL_SMALL;
          end else if (tail <= sizes.medium_size && available[1] > 0) begin
            result.served  = 1'b1;
            result.pool[k] = POOL_MEDIUM;
          end else if (available[2] >= k + 1) begin
            result.served  = 1'b1;
            result.pool[k] = POOL_LARGE;
          end
        end
      end
      if (!result.served) begin
        result.count = 0;
        result.first = 0;
        for (int i = 0; i < 3; i++) result.pool[i] = 2'd0;
      end
      return result;
    endfunction

    // Counts of a pool that a packet at this edge may see, lowest and highest
    function void visible_range(int q, int p, longint at_edge, bit replay, output int low, output int high);
      rxs_pool pool = pools[q*POOLS + p];
      // a floor learnt from a later packet says nothing about an earlier one
      low  = at_edge >= pool.visible_edge ? pool.visible : 0;
      high = 0;
      foreach (pool.arrival[i]) begin
        if (pool.arrival[i] + RESPONSE_EARLIEST <= at_edge) high = i + 1;
        if (!replay && pool.arrival[i] + RESPONSE_LATEST <= at_edge && i + 1 > low) low = i + 1;
      end
      if (high < low) high = low;
    endfunction

    // A count is only possible on a boundary between responses
    function bit count_possible(int q, int p, int value, int low, int high);
      rxs_pool pool = pools[q*POOLS + p];
      if (value == low || value == high) return 1'b1;
      return pool.arrival[value] != pool.arrival[value - 1];
    endfunction

    // ------------------------------------------------------------ record fields
    function bit fields_match(logic [255:0] record, choice_t choice);
      if (record[42:41] != choice.count[1:0]) return 1'b0;
      if (record[56:43] != choice.first[13:0]) return 1'b0;
      for (int i = 0; i < choice.count; i++)
        if (record[REC_BUFFER0_LSB + REC_BUFFER_SIZE*i + 64 +: 2] != choice.pool[i]) return 1'b0;
      return 1'b1;
    endfunction

    function void check_format(logic [255:0] record, string name);
      int buffers = record[42:41];
      if (record[255] !== 1'b0)
        fail($sformatf("%s: reserved bit set", name));
      if (record[40:39] == STATUS_OK) begin
        if (buffers == 0) fail($sformatf("%s: status ok with no buffer", name));
        for (int i = buffers; i < 3; i++)
          if (record[REC_BUFFER0_LSB + REC_BUFFER_SIZE*i +: REC_BUFFER_SIZE] != '0)
            fail($sformatf("%s: buffer %0d is not zero above count %0d", name, i, buffers));
      end else if (record[254:41] != '0) begin
        fail($sformatf("%s: status %0d with non-zero count, first or buffers", name, record[40:39]));
      end
    endfunction

    // Takes the record's addresses off the pools and checks them
    function void consume(logic [255:0] record, string name);
      int buffers = record[42:41];
      int q = record[8:0];
      for (int i = 0; i < buffers; i++) begin
        logic [63:0] address = record[REC_BUFFER0_LSB + REC_BUFFER_SIZE*i +: 64];
        logic [1:0]  pool_index = record[REC_BUFFER0_LSB + REC_BUFFER_SIZE*i + 64 +: 2];
        rxs_pool     pool;
        if (pool_index > 2) begin
          fail($sformatf("%s: buffer %0d from pool %0d", name, i, pool_index));
          continue;
        end
        pool = pools[q*POOLS + pool_index];
        if (given.exists(address))
          fail($sformatf("%s: address %h given a second time", name, address));
        else if (!supplied.exists(address))
          fail($sformatf("%s: address %h was never supplied", name, address));
        given[address] = 1'b1;
        if (pool.address.size() == 0) begin
          fail($sformatf("%s: pool %0d of queue %0d has no address", name, pool_index, q));
        end else begin
          if (pool.address[0] !== address)
            fail($sformatf("%s: buffer %0d address %h, expected %h from pool %0d", name, i, address,
                           pool.address[0], pool_index));
          void'(pool.address.pop_front());
          void'(pool.arrival.pop_front());
          if (pool.visible > 0) pool.visible--;
        end
      end
    endfunction

    // Tries every setting and visible count the packet may see. With want_park
    // set it asks whether the packet may have parked instead of giving a record.
    function bit evaluate(rxs_packet packet, logic [255:0] record, bit want_park, bit replay,
                          longint at_edge, output int floor [3]);
      int          q = packet.qid;
      int          s = packet.qid[2:0];
      bit [3:0]    settings;
      int          low [3];
      int          high [3];
      int          available [3];
      choice_t     choice;
      bit          matched;
      logic [1:0]  status = record[40:39];
      bit          bad_length;
      sizes_t      options [$];

      matched = 1'b0;
      for (int p = 0; p < 3; p++) floor[p] = 1 << 30;
      settings = settings_at(q, at_edge);
      sizes_at(at_edge, options);
      for (int p = 0; p < 3; p++) visible_range(q, p, at_edge, replay, low[p], high[p]);

      // The record follows one set of sizes as a whole
      foreach (options[option]) begin
        for (int setting = 0; setting < 4; setting++) begin
          bit enable = setting[1];
          bit policy = setting[0];
          if (!settings[setting]) continue;
          bad_length = packet.len == 0 || packet.len > 3 * options[option].large_size;

          // error and disabled queue
          if (!replay && bad_length) begin
            if (!want_park && status == STATUS_ERROR) matched = 1'b1;
            if (!enable && !want_park && status == STATUS_DROPPED) matched = 1'b1;
            continue;
          end
          // a disabled queue with parked packets parks its new ones behind them
          if (!enable) begin
            if (!replay && parked_behind(q, at_edge)) begin
              if (want_park && slice_parked[s] < RETRY_ENTRIES) matched = 1'b1;
              if (!want_park && status == STATUS_RETRY_FULL && slice_parked[s] >= RETRY_ENTRIES) matched = 1'b1;
              continue;
            end
            if (!want_park && status == STATUS_DROPPED) matched = 1'b1;
            continue;
          end

          // behind parked packets of its own queue
          if (!replay && policy && parked_behind(q, at_edge)) begin
            if (want_park && slice_parked[s] < RETRY_ENTRIES) matched = 1'b1;
            if (!want_park && status == STATUS_RETRY_FULL && slice_parked[s] >= RETRY_ENTRIES) matched = 1'b1;
            continue;
          end

          // every visible count
          for (int c0 = low[0]; c0 <= high[0]; c0++) begin
            if (!count_possible(q, 0, c0, low[0], high[0])) continue;
            for (int c1 = low[1]; c1 <= high[1]; c1++) begin
              if (!count_possible(q, 1, c1, low[1], high[1])) continue;
              for (int c2 = low[2]; c2 <= high[2]; c2++) begin
                bit hit;
                if (!count_possible(q, 2, c2, low[2], high[2])) continue;
                available[0] = c0;
                available[1] = c1;
                available[2] = c2;
                choice = choose(packet.len, available, options[option]);
                hit = 1'b0;
                if (choice.served) begin
                  if (!want_park && status == STATUS_OK && fields_match(record, choice)) hit = 1'b1;
                end else if (replay) begin
                  hit = 1'b0;
                end else if (!policy) begin
                  if (!want_park && status == STATUS_DROPPED) hit = 1'b1;
                end else begin
                  if (want_park && slice_parked[s] < RETRY_ENTRIES) hit = 1'b1;
                  if (!want_park && status == STATUS_RETRY_FULL && slice_parked[s] >= RETRY_ENTRIES) hit = 1'b1;
                end
                if (hit) begin
                  matched = 1'b1;
                  if (c0 < floor[0]) floor[0] = c0;
                  if (c1 < floor[1]) floor[1] = c1;
                  if (c2 < floor[2]) floor[2] = c2;
                end
              end
            end
          end
        end
      end
      return matched;
    endfunction

    function void commit_floor(int q, int floor [3], longint at_edge);
      for (int p = 0; p < 3; p++)
        if (floor[p] != (1 << 30) && floor[p] > pools[q*POOLS + p].visible) begin
          pools[q*POOLS + p].visible = floor[p];
          if (at_edge > pools[q*POOLS + p].visible_edge) pools[q*POOLS + p].visible_edge = at_edge;
        end
    endfunction

    function void count_status(logic [255:0] record);
      int s = record[2:0];
      outcomes[record[40:39]]++;
      case (record[40:39])
        STATUS_OK:         count[s][COUNT_OK]++;
        STATUS_DROPPED:    count[s][COUNT_DROPPED]++;
        STATUS_RETRY_FULL: count[s][COUNT_RETRY_FULL]++;
        default:           count[s][COUNT_ERROR]++;
      endcase
    endfunction

    // ------------------------------------------------------------ parking
    function bit can_park(rxs_packet packet);
      int floor [3];
      logic [255:0] no_record = '0;
      apply_flush(packet.qid, packet.accept_edge);
      return evaluate(packet, no_record, 1'b1, 1'b0, packet.accept_edge, floor);
    endfunction

    function void park(rxs_packet packet);
      int q = packet.qid;
      int s = packet.qid[2:0];
      int floor [3];
      logic [255:0] no_record = '0;
      apply_flush(q, packet.accept_edge);
      if (!evaluate(packet, no_record, 1'b1, 1'b0, packet.accept_edge, floor))
        fail($sformatf("descriptor queue %0d tag %h accepted at edge %0d gave no record in order",
                       q, packet.tag, packet.accept_edge));
      parked.push_back(packet);
      slice_parked[s]++;
      if (!packet.counted_park) begin
        packet.counted_park = 1'b1;
        count[s][COUNT_PARKED]++;
        parks++;
      end
    endfunction

    // ------------------------------------------------------------ latency
    function void note_latency(rxs_packet packet, longint present_edge, longint last_stall_edge);
      int latency = present_edge - packet.accept_edge;
      int s = packet.qid[2:0];
      if (last_stall_edge >= packet.idle_edge) return;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_slice_min[s]) latency_slice_min[s] = latency;
      if (latency > latency_slice_max[s]) latency_slice_max[s] = latency;
      if (latency != RECORD_LATENCY)
        fail($sformatf("queue %0d tag %h: latency %0d cycles, expected %0d", packet.qid, packet.tag,
                       latency, RECORD_LATENCY));
    endfunction

    // ------------------------------------------------------------ replay
    function bit replay_record(rxs_packet packet, logic [255:0] record, longint present_edge,
                               longint last_stall_edge, bit report);
      int     q = packet.qid;
      int     s = packet.qid[2:0];
      longint slot_edge = present_edge - RECORD_LATENCY;
      int     floor [3];
      bit     matched;
      string  name = $sformatf("replayed record queue %0d tag %h", q, packet.tag);

      if (slot_edge > queues[q].parked_until) queues[q].parked_until = slot_edge;
      apply_flush(q, slot_edge);
      if (record[40:39] == STATUS_DROPPED && record[254:41] == '0) begin
        bit [3:0] mask = settings_at(q, slot_edge);
        matched = mask[1:0] != 2'b00;
        if (!matched && report) fail($sformatf("%s: dropped while its queue is enabled", name));
        return matched;
      end
      matched = evaluate(packet, record, 1'b0, 1'b1, slot_edge, floor);
      if (!matched) begin
        if (report) fail($sformatf("%s: status %0d count %0d pools %0d %0d %0d do not follow the buffer choice",
                                   name, record[40:39], record[42:41], record[122:121], record[188:187],
                                   record[254:253]));
        return 1'b0;
      end
      commit_floor(q, floor, slot_edge);
      consume(record, name);
      if (last_stall_edge < slot_edge - 20) begin
        longint ready_edge = queues[q].last_response_edge;
        int     wait_cycles;
        if (queues[q].last_replay_edge > ready_edge) ready_edge = queues[q].last_replay_edge;
        wait_cycles = slot_edge - ready_edge;
        if (wait_cycles > replay_wait_max) replay_wait_max = wait_cycles;
        if (replay_wait_checked && wait_cycles > replay_wait_limit)
          fail($sformatf("%s: replay slot %0d cycles after its response", name, wait_cycles));
      end
      queues[q].last_replay_edge = slot_edge;
      count[s][COUNT_REPLAYED]++;
      replays++;
      return 1'b1;
    endfunction

    // ------------------------------------------------------------ records
    function void take_record(logic [255:0] data, longint present_edge, longint last_stall_edge);
      logic [8:0]  qid = data[8:0];
      logic [15:0] tag = data[38:23];
      int          q = qid;
      int          s = qid[2:0];
      int          index;
      rxs_packet   packet;
      string       name;
      int          floor [3];
      int          older;

      records++;
      name = $sformatf("record queue %0d tag %h", qid, tag);
      check_format(data, name);

      // a new packet
      index = -1;
      foreach (pending[i])
        if (pending[i].qid == qid && pending[i].tag == tag) begin
          index = i;
          break;
        end
      if (index >= 0) begin
        bit clean_in_time;
        packet = pending[index];
        for (int i = 0; i < index; i++) park(pending[i]);
        for (int i = 0; i <= index; i++) void'(pending.pop_front());
        if (data[22:9] != packet.len)
          fail($sformatf("%s: len %0d, descriptor had %0d", name, data[22:9], packet.len));
        apply_flush(q, packet.accept_edge);
        clean_in_time = last_stall_edge < packet.idle_edge &&
                        present_edge - packet.accept_edge == RECORD_LATENCY;
        // a late record with the port free was parked, whatever its packet could have seen
        if ((clean_in_time || last_stall_edge >= packet.idle_edge) &&
            evaluate(packet, data, 1'b0, 1'b0, packet.accept_edge, floor)) begin
          commit_floor(q, floor, packet.accept_edge);
          consume(data, name);
          note_latency(packet, present_edge, last_stall_edge);
          count_status(data);
          return;
        end
        // parked and replayed before anything else left
        if (!clean_in_time && can_park(packet)) begin
          if (parked_now(q) > 0) begin
            fail($sformatf("%s: replayed ahead of an older parked packet of its queue", name));
            return;
          end
          park(packet);
          void'(parked.pop_back());
          slice_parked[s]--;
          void'(replay_record(packet, data, present_edge, last_stall_edge, 1'b1));
          count_status(data);
          return;
        end
        fail($sformatf("%s: status %0d count %0d first %0d pools %0d %0d %0d do not follow the buffer choice",
                       name, data[40:39], data[42:41], data[56:43], data[122:121], data[188:187],
                       data[254:253]));
        count_status(data);
        return;
      end

      // a parked packet
      index = -1;
      older = 0;
      foreach (parked[i])
        if (parked[i].qid == qid) begin
          if (parked[i].tag == tag) begin
            index = i;
            break;
          end
          older++;
        end
      if (index < 0) begin
        fail($sformatf("%s: no such descriptor is waiting", name));
        return;
      end
      packet = parked[index];
      if (older != 0)
        fail($sformatf("%s: replayed ahead of %0d older parked packets of its queue", name, older));
      parked.delete(index);
      slice_parked[s]--;
      if (data[22:9] != packet.len)
        fail($sformatf("%s: len %0d, descriptor had %0d", name, data[22:9], packet.len));
      void'(replay_record(packet, data, present_edge, last_stall_edge, 1'b1));
      count_status(data);
    endfunction

    // ------------------------------------------------------------ end of a run
    function int waiting();
      return pending.size() + parked.size();
    endfunction

    // A packet of q that left the retry buffer after this edge was still
    // parked when a packet accepted at the edge met the buffer choice
    function bit parked_behind(int q, longint at_edge);
      return parked_now(q) > 0 || queues[q].parked_until > at_edge;
    endfunction

    function int parked_now(int q);
      int total = 0;
      foreach (parked[i])
        if (parked[i].qid == q) total++;
      return total;
    endfunction

    function int pool_count(int q, int p);
      return pools[q*POOLS + p].address.size();
    endfunction

    function bit pool_outstanding(int q, int p);
      return pools[q*POOLS + p].outstanding;
    endfunction

    function void abandon_pending();
      pending.delete();
    endfunction

  endclass

endpackage
