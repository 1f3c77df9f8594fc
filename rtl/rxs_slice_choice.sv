// ============================================================================
// rxs_slice_choice.sv : buffer choice and packet outcome
// ============================================================================

module rxs_slice_choice
  import rxs_pkg::*;
(
  // ---------------------------------------------------------------- packet
  input  logic        in_valid,
  input  logic        in_replay,
  input  logic        in_error,
  input  logic        fits_small,
  input  logic        fits_medium,
  input  logic        fits_large,
  input  logic        fits_two_large,
  input  logic        tail_small,
  input  logic        tail_medium,

  // ---------------------------------------------------------------- queue state
  input  logic        queue_enable,
  input  logic        queue_policy,
  input  logic        queue_parked,
  input  logic        entry_free,
  input  logic        half_small,
  input  logic        half_medium,
  input  logic [2:0]  head_large,
  input  logic [3:0]  count_small,
  input  logic [3:0]  count_medium,
  input  logic [3:0]  count_large,

  // ---------------------------------------------------------------- pool use
  output logic        take_small,
  output logic        take_medium,
  output logic [1:0]  take_large,
  output logic [2:0]  short_found,
  output logic [5:0]  read_enable,

  // ---------------------------------------------------------------- outcome
  output logic        record_valid,
  output logic [1:0]  status,
  output logic [1:0]  buffers,
  output logic [1:0]  pool0,
  output logic [1:0]  pool1,
  output logic [1:0]  pool2,
  output logic        park_new,
  output logic        park_again,
  output logic        release_entry,
  output logic        replay_served
);

  logic       has_small;
  logic       has_medium;
  logic       has_large;
  logic       has_two_large;
  logic       has_three_large;
  logic       single;
  logic       two_leading;
  logic       use_small;
  logic       use_medium;
  logic       use_large;
  logic       leading_ok;
  logic       tail_large_ok;
  logic       tail_from_small;
  logic       tail_from_medium;
  logic       tail_from_large;
  logic       served;
  logic [1:0] tail_pool;
  logic       checked;
  logic       forced_park;
  logic       disabled_park;
  logic       granted;
  logic       parks;
  logic       large_crosses;
  logic       want_small;
  logic       want_medium;

  // ---------------------------------------------------------------- pool levels
  assign has_small       = count_small != 4'd0;
  assign has_medium      = count_medium != 4'd0;
  assign has_large       = count_large != 4'd0;
  assign has_two_large   = count_large >= 4'd2;
  assign has_three_large = count_large >= 4'd3;

  // ---------------------------------------------------------------- one buffer
  assign single     = fits_large;
  assign use_small  = fits_small && has_small;
  assign use_medium = fits_medium && !use_small && has_medium;
  assign use_large  = !use_small && !use_medium && has_large;

  // ---------------------------------------------------------------- large buffers and a tail
  assign two_leading      = !fits_two_large;
  assign leading_ok       = two_leading ? has_two_large : has_large;
  assign tail_large_ok    = two_leading ? has_three_large : has_two_large;
  assign tail_from_small  = tail_small && has_small;
  assign tail_from_medium = tail_medium && !tail_from_small && has_medium;
  assign tail_from_large  = !tail_from_small && !tail_from_medium && tail_large_ok;
  assign tail_pool        = tail_from_small ? POOL_SMALL : (tail_from_medium ? POOL_MEDIUM : POOL_LARGE);

  assign served = single ? (use_small || use_medium || use_large)
                         : (leading_ok && (tail_from_small || tail_from_medium || tail_from_large));

  // ---------------------------------------------------------------- outcome
  // A disabled queue still replays its parked packets to drop them, so a new
  // packet of that queue parks behind them to keep the queue's records in
  // order.
  assign checked       = in_valid && !in_error && queue_enable;
  assign forced_park   = !in_replay && queue_policy && queue_parked;
  assign disabled_park = in_valid && !in_error && !queue_enable && !in_replay && queue_parked;
  assign granted       = checked && served && !forced_park;
  assign parks         = (checked && queue_policy && (forced_park || !served)) || disabled_park;

  assign park_again    = parks && in_replay;
  assign park_new      = parks && !in_replay && entry_free;
  assign record_valid  = in_valid && !park_again && !park_new;
  assign release_entry = in_replay && !parks;
  assign replay_served = in_replay && granted;

  always_comb begin
    if (in_error) begin
      status = STATUS_ERROR;
    end else if (granted) begin
      status = STATUS_OK;
    end else if (parks) begin
      status = STATUS_RETRY_FULL;
    end else begin
      status = STATUS_DROPPED;
    end
  end

  // A packet that is not served marks each pool that it found without enough
  // addresses, so such a pool asks for a refill even above its watermark.
  // The large pool is always among them. A tail looks at the medium pool only
  // where it cannot take a small buffer.
  assign want_small  = single ? fits_small : tail_small;
  assign want_medium = single ? fits_medium : tail_medium;

  assign short_found[POOL_SMALL]  = checked && !served && want_small && !has_small;
  assign short_found[POOL_MEDIUM] = checked && !served && want_medium && !has_medium && !(want_small && has_small);
  assign short_found[POOL_LARGE]  = checked && !served;

  // ---------------------------------------------------------------- buffers taken
  always_comb begin
    take_small  = 1'b0;
    take_medium = 1'b0;
    take_large  = 2'd0;
    buffers     = 2'd1;
    pool0       = POOL_LARGE;
    pool1       = POOL_LARGE;
    pool2       = POOL_LARGE;
    if (single) begin
      take_small  = use_small;
      take_medium = use_medium;
      take_large  = {1'b0, use_large};
      pool0       = use_small ? POOL_SMALL : (use_medium ? POOL_MEDIUM : POOL_LARGE);
    end else begin
      take_small  = tail_from_small;
      take_medium = tail_from_medium;
      take_large  = (two_leading ? 2'd2 : 2'd1) + {1'b0, tail_from_large};
      buffers     = two_leading ? 2'd3 : 2'd2;
      if (two_leading) begin
        pool2 = tail_pool;
      end else begin
        pool1 = tail_pool;
      end
    end
    if (!granted) begin
      take_small  = 1'b0;
      take_medium = 1'b0;
      take_large  = 2'd0;
    end
  end

  // ---------------------------------------------------------------- SRAM reads
  // SRAM 2p+h holds slots 4h to 4h+3 of pool p, so the halves of the first and
  // last slot taken name the SRAMs to read.
  assign large_crosses = ({1'b0, head_large[1:0]} + {1'b0, take_large}) > 3'd4;

  always_comb begin
    read_enable = '0;
    read_enable[{POOL_SMALL, half_small}]   = take_small;
    read_enable[{POOL_MEDIUM, half_medium}] = take_medium;
    if (take_large != 2'd0) begin
      read_enable[{POOL_LARGE, head_large[2]}]                  = 1'b1;
      read_enable[{POOL_LARGE, head_large[2] ^ large_crosses}] = 1'b1;
    end
  end

endmodule
