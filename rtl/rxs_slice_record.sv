// ============================================================================
// rxs_slice_record.sv : record build and slice output register
// ============================================================================

module rxs_slice_record
  import rxs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2:0]                   slice_number,

  // ---------------------------------------------------------------- stage 3 register
  input  logic                         result_valid,
  input  logic [1:0]                   result_status,
  input  logic [1:0]                   result_buffers,
  input  logic [LOCAL_QID_WIDTH-1:0]   result_queue,
  input  logic [LEN_WIDTH-1:0]         result_len,
  input  logic [LEN_WIDTH-1:0]         result_first,
  input  logic [TAG_WIDTH-1:0]         result_tag,
  input  logic [2:0][ADDR_WIDTH-1:0]   result_address,
  input  logic [2:0][1:0]              result_pool,

  // ---------------------------------------------------------------- record
  output logic                         rec_valid,
  output logic [RECORD_WIDTH-1:0]      rec_data
);

  logic                        served;
  logic [1:0]                  count;
  logic [LEN_WIDTH-1:0]        first;
  logic [RECORD_WIDTH-1:0]     record;

  assign served = result_status == STATUS_OK;
  assign count  = served ? result_buffers : 2'd0;

  assign first  = served ? result_first : '0;

  // ---------------------------------------------------------------- bit map
  always_comb begin
    record = '0;
    record[REC_QID_LSB    +: QID_WIDTH] = {result_queue, slice_number};
    record[REC_LEN_LSB    +: LEN_WIDTH] = result_len;
    record[REC_TAG_LSB    +: TAG_WIDTH] = result_tag;
    record[REC_STATUS_LSB +: 2]         = result_status;
    record[REC_COUNT_LSB  +: 2]         = count;
    record[REC_FIRST_LSB  +: LEN_WIDTH] = first;
    for (int i = 0; i < 3; i++) begin
      if (2'(i) < count) begin
        record[REC_BUFFER0_LSB + i*REC_BUFFER_SIZE +: REC_BUFFER_SIZE] = {result_pool[i], result_address[i]};
      end
    end
  end

  // ---------------------------------------------------------------- output register
  always_ff @(posedge clk) begin
    if (!rst_n || !result_valid) begin
      rec_valid <= 1'b0;
      rec_data  <= '0;
    end else begin
      rec_valid <= 1'b1;
      rec_data  <= record;
    end
  end

endmodule
