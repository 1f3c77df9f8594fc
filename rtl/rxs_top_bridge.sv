// ============================================================================
// rxs_top_bridge.sv : register bridge, core registers and register bus
// ============================================================================

module rxs_top_bridge
  import rxs_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  output logic                               core_in_reset,

  // ---------------------------------------------------------------- from the AXI slave
  input  logic                               bridge_request,
  input  logic                               bridge_write,
  input  logic                               bridge_queue,
  input  logic                               bridge_counter,
  input  logic [8:0]                         bridge_index,
  // Bits 15:14 belong to no field
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [17:0]                        bridge_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]                         bridge_strobe,
  output logic                               bridge_reply,
  output logic [31:0]                        bridge_reply_data,

  // ---------------------------------------------------------------- core registers
  input  logic                               stale_response,
  output logic [LEN_WIDTH-1:0]               cfg_small_size,
  output logic [LEN_WIDTH-1:0]               cfg_medium_size,
  output logic [LEN_WIDTH-1:0]               cfg_large_size,
  output logic [5:0]                         cfg_watermark,

  // ---------------------------------------------------------------- register bus
  output logic                               reg_valid,
  output logic                               reg_write,
  output logic [2:0]                         reg_slice,
  output logic [REG_INDEX_WIDTH-1:0]         reg_index,
  output logic [1:0]                         reg_wdata,
  input  logic [SLICES-1:0]                  slice_reg_ack,
  input  logic [SLICES-1:0][31:0]            slice_reg_rdata
);

  localparam logic [3:0] INDEX_SMALL     = 4'h4;
  localparam logic [3:0] INDEX_MEDIUM    = 4'h5;
  localparam logic [3:0] INDEX_LARGE     = 4'h6;
  localparam logic [3:0] INDEX_WATERMARK = 4'h7;
  localparam logic [3:0] INDEX_STALE     = 4'h9;

  logic        request_seen;
  logic        start;
  logic        bus_access;
  logic        waiting;
  logic        answer_valid;
  logic [31:0] merged_data;
  logic [31:0] answer_data;
  logic        reply_event;
  logic [31:0] reply_data;
  logic        reply_second;
  logic [31:0] register_data;
  logic [31:0] stale_count;

  // ---------------------------------------------------------------- core reset state
  always_ff @(posedge clk) begin
    core_in_reset <= !rst_n;
  end

  // ---------------------------------------------------------------- request edge
  // Start on the rising edge of bridge_request, which lasts two clk cycles.
  // request_seen follows it during reset too, to avoid starting a request
  // that the reset cut.
  always_ff @(posedge clk) begin
    request_seen <= bridge_request;
  end

  assign start          = bridge_request && !request_seen;
  assign bus_access = (bridge_queue && (!bridge_write || bridge_strobe[0]))
                   || (bridge_counter && !bridge_write);

  // ---------------------------------------------------------------- core registers
  always_comb begin
    case (bridge_index[3:0])
      INDEX_SMALL:     register_data = 32'(cfg_small_size);
      INDEX_MEDIUM:    register_data = 32'(cfg_medium_size);
      INDEX_LARGE:     register_data = 32'(cfg_large_size);
      INDEX_WATERMARK: register_data = {14'd0, cfg_watermark[5:4], 6'd0, cfg_watermark[3:2],
                                        6'd0, cfg_watermark[1:0]};
      INDEX_STALE:     register_data = stale_count;
      default:         register_data = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_small_size  <= LEN_WIDTH'(256);
      cfg_medium_size <= LEN_WIDTH'(2048);
      cfg_large_size  <= LEN_WIDTH'(4096);
      cfg_watermark   <= 6'b01_01_01;
    end else if (start && bridge_write && !bridge_queue && !bridge_counter) begin
      case (bridge_index[3:0])
        INDEX_SMALL: begin
          if (bridge_strobe[0]) cfg_small_size[7:0]  <= bridge_data[7:0];
          if (bridge_strobe[1]) cfg_small_size[13:8] <= bridge_data[13:8];
        end
        INDEX_MEDIUM: begin
          if (bridge_strobe[0]) cfg_medium_size[7:0]  <= bridge_data[7:0];
          if (bridge_strobe[1]) cfg_medium_size[13:8] <= bridge_data[13:8];
        end
        INDEX_LARGE: begin
          if (bridge_strobe[0]) cfg_large_size[7:0]  <= bridge_data[7:0];
          if (bridge_strobe[1]) cfg_large_size[13:8] <= bridge_data[13:8];
        end
        INDEX_WATERMARK: begin
          if (bridge_strobe[0]) cfg_watermark[1:0] <= bridge_data[1:0];
          if (bridge_strobe[1]) cfg_watermark[3:2] <= bridge_data[9:8];
          if (bridge_strobe[2]) cfg_watermark[5:4] <= bridge_data[17:16];
        end
        default: ;
      endcase
    end
  end

  // Count in two halves to keep the carry chain short
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
    end else if (stale_response) begin
      stale_count[15:0] <= stale_count[15:0] + 1'b1;
      if (&stale_count[15:0]) begin
        stale_count[31:16] <= stale_count[31:16] + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------- register bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= 1'b0;
      waiting   <= 1'b0;
    end else begin
      reg_valid <= start && bus_access;
      if (start && bus_access) begin
        waiting <= 1'b1;
      end else if (answer_valid) begin
        waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start && bus_access) begin
      reg_write <= bridge_write;
      reg_wdata <= bridge_data[1:0];
      if (bridge_queue) begin
        reg_slice <= bridge_index[2:0];
        reg_index <= REG_INDEX_WIDTH'(bridge_index[8:3]);
      end else begin
        reg_slice <= bridge_index[5:3];
        reg_index <= REG_INDEX_WIDTH'(REG_COUNTER_BASE) + REG_INDEX_WIDTH'(bridge_index[2:0]);
      end
    end
  end

  // Merged slice answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= |slice_reg_ack;
    end
  end

  always_comb begin
    merged_data = '0;
    for (int s = 0; s < SLICES; s++) begin
      merged_data = merged_data | slice_reg_rdata[s];
    end
  end

  always_ff @(posedge clk) begin
    answer_data <= merged_data;
  end

  // ---------------------------------------------------------------- reply
  // Hold the reply for two clk cycles, because exactly one axi_clk edge must
  // see it
  assign reply_event = (start && !bus_access) || (waiting && answer_valid);
  assign reply_data  = waiting ? answer_data : (bridge_write ? '0 : register_data);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bridge_reply <= 1'b0;
      reply_second <= 1'b0;
    end else begin
      bridge_reply <= reply_event || (bridge_reply && !reply_second);
      reply_second <= bridge_reply && !reply_second;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_event) begin
      bridge_reply_data <= reply_data;
    end
  end

  // ---------------------------------------------------------------- checks
  answer_expected : assert property (@(posedge clk) disable iff (!rst_n)
    answer_valid |-> waiting);

endmodule
