// ============================================================================
// rxs_slice_select.sv : SRAM word and slot selection
// ============================================================================

module rxs_slice_select
  import rxs_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,

  // ---------------------------------------------------------------- stage 1 results
  input  logic                             record_valid,
  input  logic [1:0]                       status,
  input  logic [1:0]                       buffers,
  input  logic [1:0]                       pool0,
  input  logic [1:0]                       pool1,
  input  logic [1:0]                       pool2,
  input  logic [2:0]                       head_small,
  input  logic [2:0]                       head_medium,
  input  logic [2:0]                       head_large,
  input  logic [LOCAL_QID_WIDTH-1:0]       in_queue,
  input  logic [LEN_WIDTH-1:0]             in_len,
  input  logic [LEN_WIDTH-1:0]             in_first,
  input  logic [TAG_WIDTH-1:0]             in_tag,

  // ---------------------------------------------------------------- SRAM words
  input  logic [5:0][RECORD_WIDTH-1:0]     read_words,

  // ---------------------------------------------------------------- stage 3 register
  output logic                             result_valid,
  output logic [1:0]                       result_status,
  output logic [1:0]                       result_buffers,
  output logic [LOCAL_QID_WIDTH-1:0]       result_queue,
  output logic [LEN_WIDTH-1:0]             result_len,
  output logic [LEN_WIDTH-1:0]             result_first,
  output logic [TAG_WIDTH-1:0]             result_tag,
  output logic [2:0][ADDR_WIDTH-1:0]       result_address,
  output logic [2:0][1:0]                  result_pool
);

  logic                             stage_valid;
  logic [1:0]                       stage_status;
  logic [1:0]                       stage_buffers;
  logic [2:0][1:0]                  stage_pool;
  logic [2:0]                       stage_head_small;
  logic [2:0]                       stage_head_medium;
  logic [2:0]                       stage_head_large;
  logic [LOCAL_QID_WIDTH-1:0]       stage_queue;
  logic [LEN_WIDTH-1:0]             stage_len;
  logic [LEN_WIDTH-1:0]             stage_first;
  logic [TAG_WIDTH-1:0]             stage_tag;

  logic [2*RECORD_WIDTH-1:0]        ring_small;
  logic [2*RECORD_WIDTH-1:0]        ring_medium;
  logic [2*RECORD_WIDTH-1:0]        ring_large;
  logic [ADDR_WIDTH-1:0]            small_address;
  logic [ADDR_WIDTH-1:0]            medium_address;
  logic [2:0][ADDR_WIDTH-1:0]       large_address;
  logic [2:0][ADDR_WIDTH-1:0]       buffer_address;
  logic [2:0]                       large_slot [3];

  // ---------------------------------------------------------------- stage 2 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_status      <= status;
    stage_buffers     <= buffers;
    stage_pool        <= {pool2, pool1, pool0};
    stage_head_small  <= head_small;
    stage_head_medium <= head_medium;
    stage_head_large  <= head_large;
    stage_queue       <= in_queue;
    stage_len         <= in_len;
    stage_first       <= in_first;
    stage_tag         <= in_tag;
  end

  // ---------------------------------------------------------------- slots
  // Slot j of pool p is lane j mod 4 of SRAM 2p + j/4, so each ring is the
  // upper half word over the lower one. Large buffers take consecutive slots.
  assign ring_small  = {read_words[1], read_words[0]};
  assign ring_medium = {read_words[3], read_words[2]};
  assign ring_large  = {read_words[5], read_words[4]};

  assign small_address  = ring_small[stage_head_small*ADDR_WIDTH +: ADDR_WIDTH];
  assign medium_address = ring_medium[stage_head_medium*ADDR_WIDTH +: ADDR_WIDTH];

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      large_slot[i]    = stage_head_large + 3'(i);
      large_address[i] = ring_large[large_slot[i]*ADDR_WIDTH +: ADDR_WIDTH];
    end
  end

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      case (stage_pool[i])
        POOL_SMALL:  buffer_address[i] = small_address;
        POOL_MEDIUM: buffer_address[i] = medium_address;
        default:     buffer_address[i] = large_address[i];
      endcase
    end
  end

  // ---------------------------------------------------------------- stage 3 register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    result_status  <= stage_status;
    result_buffers <= stage_buffers;
    result_queue   <= stage_queue;
    result_len     <= stage_len;
    result_first   <= stage_first;
    result_tag     <= stage_tag;
    result_address <= buffer_address;
    result_pool    <= stage_pool;
  end

endmodule
