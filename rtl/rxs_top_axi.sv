// ============================================================================
// rxs_top_axi.sv : AXI4-Lite slave and local registers
// ============================================================================

module rxs_top_axi
  import rxs_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // ---------------------------------------------------------------- AXI4-Lite
  input  logic                   s_axi_awvalid,
  output logic                   s_axi_awready,
  // Address bits 1:0 are ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            s_axi_awaddr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   s_axi_wvalid,
  output logic                   s_axi_wready,
  // No field lies above bit 17
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            s_axi_wdata,
  input  logic [3:0]             s_axi_wstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   s_axi_bvalid,
  input  logic                   s_axi_bready,
  output logic [1:0]             s_axi_bresp,
  input  logic                   s_axi_arvalid,
  output logic                   s_axi_arready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]            s_axi_araddr,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                   s_axi_rvalid,
  input  logic                   s_axi_rready,
  output logic [31:0]            s_axi_rdata,
  output logic [1:0]             s_axi_rresp,

  // ---------------------------------------------------------------- core domain
  input  logic                   core_in_reset,
  input  logic [EPOCH_WIDTH-1:0] epoch,

  // ---------------------------------------------------------------- sensor
  input  logic [CODE_WIDTH-1:0]  sensor_code,
  input  logic                   sensor_valid,
  input  logic                   alarm_seen,
  input  logic                   alarm_live,
  output logic                   alarm_clear,

  // ---------------------------------------------------------------- register bridge
  output logic                   bridge_request,
  output logic                   bridge_write,
  output logic                   bridge_queue,
  output logic                   bridge_counter,
  output logic [8:0]             bridge_index,
  output logic [17:0]            bridge_data,
  output logic [2:0]             bridge_strobe,
  input  logic                   bridge_reply,
  input  logic [31:0]            bridge_reply_data
);

  localparam logic [31:0] ID_VALUE = 32'h5258_0100;

  // Word addresses (byte address / 4)
  localparam logic [13:0] WORD_ID        = 14'h000;
  localparam logic [13:0] WORD_CONFIG    = 14'h001;
  localparam logic [13:0] WORD_SMALL     = 14'h004;
  localparam logic [13:0] WORD_MEDIUM    = 14'h005;
  localparam logic [13:0] WORD_LARGE     = 14'h006;
  localparam logic [13:0] WORD_WATERMARK = 14'h007;
  localparam logic [13:0] WORD_EPOCH     = 14'h008;
  localparam logic [13:0] WORD_STALE     = 14'h009;
  localparam logic [13:0] WORD_SENSOR    = 14'h00C;
  localparam logic [13:0] WORD_ALARM     = 14'h00D;

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_BRIDGE,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic        core_reset_seen;

  logic        read_held;
  logic [13:0] read_address;
  logic        write_address_held;
  logic [13:0] write_address;
  logic        write_data_held;
  logic [17:0] write_data;
  logic [2:0]  write_strobe;

  logic        read_held_next;
  logic        write_address_held_next;
  logic        write_data_held_next;

  logic        start_read;
  logic        start_write;
  logic [13:0] word;
  logic        local_hit;
  logic        core_hit;
  logic [31:0] local_data;
  logic        access_write;
  logic        read_error;
  logic        write_error;

  // ---------------------------------------------------------------- core reset
  // One register samples core_in_reset, because axi_clk is clk divided by
  // two with aligned edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_reset_seen <= 1'b0;
    end else begin
      core_reset_seen <= core_in_reset;
    end
  end

  // ---------------------------------------------------------------- address and data capture
  assign start_read  = (state == STATE_IDLE) && read_held;
  assign start_write = (state == STATE_IDLE) && !read_held && write_address_held && write_data_held;

  always_comb begin
    read_held_next          = read_held;
    write_address_held_next = write_address_held;
    write_data_held_next    = write_data_held;

    if (s_axi_arvalid && s_axi_arready) begin
      read_held_next = 1'b1;
    end else if (start_read) begin
      read_held_next = 1'b0;
    end

    if (s_axi_awvalid && s_axi_awready) begin
      write_address_held_next = 1'b1;
    end else if (start_write) begin
      write_address_held_next = 1'b0;
    end

    if (s_axi_wvalid && s_axi_wready) begin
      write_data_held_next = 1'b1;
    end else if (start_write) begin
      write_data_held_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_held          <= 1'b0;
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      s_axi_arready      <= 1'b0;
      s_axi_awready      <= 1'b0;
      s_axi_wready       <= 1'b0;
    end else begin
      read_held          <= read_held_next;
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      s_axi_arready      <= !core_in_reset && !read_held_next;
      s_axi_awready      <= !core_in_reset && !write_address_held_next;
      s_axi_wready       <= !core_in_reset && !write_data_held_next;
    end
  end

  always_ff @(posedge clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_address <= s_axi_araddr[15:2];
    end
    if (s_axi_awvalid && s_axi_awready) begin
      write_address <= s_axi_awaddr[15:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data   <= s_axi_wdata[17:0];
      write_strobe <= s_axi_wstrb[2:0];
    end
  end

  // ---------------------------------------------------------------- decode
  assign word = start_read ? read_address : write_address;

  always_comb begin
    local_hit  = 1'b1;
    local_data = '0;
    case (word)
      WORD_ID:     local_data = ID_VALUE;
      WORD_CONFIG: local_data = {20'd0, 4'(SLICES), 8'(QUEUES_PER_SLICE)};
      WORD_EPOCH:  local_data = {24'd0, epoch};
      WORD_SENSOR: local_data = {15'd0, sensor_valid, 6'd0, sensor_code};
      WORD_ALARM:  local_data = {30'd0, alarm_live, alarm_seen};
      default:     local_hit  = 1'b0;
    endcase
  end

  // QUEUE(q) at word 0x400 + q for local queues that exist, COUNTER(s, i)
  // at word 0x800 + 8s + i
  always_comb begin
    case (word) inside
      WORD_SMALL, WORD_MEDIUM, WORD_LARGE, WORD_WATERMARK, WORD_STALE:
        core_hit = 1'b1;
      [14'h400 : 14'h5FF]:
        core_hit = int'(word[8:3]) < QUEUES_PER_SLICE;
      [14'h800 : 14'h83F]:
        core_hit = 1'b1;
      default:
        core_hit = 1'b0;
    endcase
  end

  assign alarm_clear = start_write && (word == WORD_ALARM) && write_strobe[0] && write_data[0];

  // ---------------------------------------------------------------- access and response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      access_write   <= 1'b0;
      bridge_request <= 1'b0;
      s_axi_rvalid   <= 1'b0;
      s_axi_bvalid   <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start_read || start_write) begin
            access_write <= start_write;
            if (core_hit && !core_reset_seen) begin
              bridge_request <= 1'b1;
              state          <= STATE_BRIDGE;
            end else begin
              s_axi_rvalid <= start_read;
              s_axi_bvalid <= start_write;
              state        <= STATE_RESPOND;
            end
          end
        end

        STATE_BRIDGE: begin
          bridge_request <= 1'b0;
          if (core_reset_seen || bridge_reply) begin
            s_axi_rvalid <= !access_write;
            s_axi_bvalid <= access_write;
            state        <= STATE_RESPOND;
          end
        end

        default: begin
          if ((s_axi_rvalid && s_axi_rready) || (s_axi_bvalid && s_axi_bready)) begin
            s_axi_rvalid <= 1'b0;
            s_axi_bvalid <= 1'b0;
            state        <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Response data
  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && (start_read || start_write)) begin
      s_axi_rdata <= local_hit ? local_data : '0;
    end else if (state == STATE_BRIDGE) begin
      s_axi_rdata <= core_reset_seen ? '0 : bridge_reply_data;
    end
  end

  // Response codes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_error  <= 1'b0;
      write_error <= 1'b0;
    end else if (state == STATE_IDLE && (start_read || start_write)) begin
      read_error  <= !local_hit;
      write_error <= !local_hit;
    end else if (state == STATE_BRIDGE) begin
      read_error  <= core_reset_seen;
      write_error <= core_reset_seen;
    end
  end

  // Only OKAY (00) and SLVERR (10) are answered
  assign s_axi_rresp = {read_error, 1'b0};
  assign s_axi_bresp = {write_error, 1'b0};

  // ---------------------------------------------------------------- bridge request
  always_ff @(posedge clk) begin
    if ((start_read || start_write) && core_hit) begin
      bridge_write   <= start_write;
      bridge_queue   <= word[10];
      bridge_counter <= word[11];
      bridge_index   <= word[8:0];
      bridge_data    <= write_data;
      bridge_strobe  <= write_strobe;
    end
  end

  // ---------------------------------------------------------------- checks
  bridge_request_once : assert property (@(posedge clk) disable iff (!rst_n)
    bridge_request |=> !bridge_request);

endmodule
