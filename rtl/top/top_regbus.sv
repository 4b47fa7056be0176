// ============================================================================
// top_regbus.sv    Core side of the register handshake
// ============================================================================

module top_regbus #(
  parameter int LANE_BUS_STAGES = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         req,
  input  logic         payload_write,
  input  logic         payload_lane,
  input  logic [2:0]   payload_index,
  input  logic [5:0]   payload_reg,
  input  logic [31:0]  payload_wdata,
  input  logic [1:0]   ctrl,
  output logic         up,
  output logic         busy,
  output logic         ack,
  output logic [31:0]  rdata,
  output logic         snap_en,
  output logic         rollback_en,
  input  logic         status_aligned,
  input  logic         status_busy,
  input  logic [6:0]   status_count,
  input  logic [5:0]   status_next,
  input  logic [15:0]  event_count,
  input  logic [15:0]  align_count,
  input  logic [7:0]   align_sel,
  input  logic [2:0]   align_data,
  output logic [7:0]   reg_sel,
  output logic         reg_wr,
  output logic [5:0]   reg_addr,
  output logic [31:0]  reg_wdata,
  input  logic [255:0] reg_rdata,
  output logic [7:0]   frz_mask
);

  localparam int READ_WAIT = 2 + 2 * LANE_BUS_STAGES;

  // --------------------------------------------------------------------------
  // Synchronizers into core_clk
  // --------------------------------------------------------------------------

  logic req_sync;
  logic [1:0] ctrl_sync;

  orr_sync2 #(.WIDTH(1)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  orr_sync2 #(.WIDTH(2)) u_ctrl_sync (
    .clk (clk),
    .d   (ctrl),
    .q   (ctrl_sync)
  );

  assign snap_en     = ctrl_sync[0];
  assign rollback_en = ctrl_sync[1];

  // --------------------------------------------------------------------------
  // Request sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    DRAIN,
    IDLE,
    ISSUE,
    READ,
    DONE
  } state_t;

  state_t      state;
  state_t      state_next;
  logic        access_write;
  logic [2:0]  access_index;
  logic [5:0]  access_reg;
  logic [31:0] access_wdata;
  logic [3:0]  read_wait;
  logic        align_busy;
  logic        issue_now;
  logic        sample_now;
  logic [31:0] status_word;
  logic [31:0] lane_word;

  assign align_busy = |align_sel;
  assign issue_now  = (state == ISSUE) && !align_busy;
  assign sample_now = (state == READ) && (read_wait == 4'd0);

  // After a core reset the request may still be high from the aborted
  // access, so DRAIN waits for it to fall before any request is taken.
  always_comb begin
    state_next = state;
    case (state)
      DRAIN: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
      IDLE: begin
        if (req_sync) begin
          state_next = payload_lane ? ISSUE : DONE;
        end
      end
      ISSUE: begin
        if (!align_busy) begin
          state_next = access_write ? DONE : READ;
        end
      end
      READ: begin
        if (sample_now) begin
          state_next = DONE;
        end
      end
      default: begin
        if (!req_sync) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state     <= DRAIN;
      up        <= 1'b0;
      busy      <= 1'b1;
      ack       <= 1'b0;
      read_wait <= 4'd0;
    end else begin
      state     <= state_next;
      up        <= 1'b1;
      busy      <= (state_next != IDLE);
      ack       <= (state_next == DONE);
      read_wait <= (state == READ) ? read_wait - 4'd1 : 4'(READ_WAIT);
    end
  end

  // Payload is stable while the request is high, so it is copied once
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_index <= 3'd0;
      access_reg   <= 6'd0;
      access_wdata <= 32'd0;
    end else if (state == IDLE && req_sync) begin
      access_write <= payload_write;
      access_index <= payload_index;
      access_reg   <= payload_reg;
      access_wdata <= payload_wdata;
    end
  end

  // --------------------------------------------------------------------------
  // Freeze mask
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frz_mask <= 8'd0;
    end else if (state == IDLE && req_sync && !payload_lane && payload_write && payload_reg[1:0] == 2'd3) begin
      frz_mask <= payload_wdata[7:0];
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  always_comb begin
    case (payload_reg[1:0])
      2'd0:    status_word = {10'd0, status_next, 1'b0, status_count, 6'd0, status_busy, status_aligned};
      2'd1:    status_word = {16'd0, event_count};
      2'd2:    status_word = {16'd0, align_count};
      default: status_word = {24'd0, frz_mask};
    endcase
  end

  assign lane_word = reg_rdata[32*access_index +: 32];

  // Read data has no reset: the hclk side samples it after ack, and a core
  // reset in that window must not change it.
  always_ff @(posedge clk) begin
    if (state == IDLE && req_sync && !payload_lane) begin
      rdata <= payload_write ? 32'd0 : status_word;
    end else if (sample_now) begin
      rdata <= lane_word;
    end else if (state == ISSUE && !align_busy && access_write) begin
      rdata <= 32'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Lane register bus
  // --------------------------------------------------------------------------

  // The bus registers rest at zero between writes and reads, and a load
  // there gives zero again, so their clock runs only while a write or read
  // is issued or a bus register is nonzero, and in reset.
  logic bus_busy;
  logic bus_clk_en;
  logic bus_clk;

  assign bus_busy   = align_busy | issue_now | (|reg_sel) | reg_wr | (|reg_addr) | (|reg_wdata);
  assign bus_clk_en = !rst_n | bus_busy;

  orr_clk_gate u_bus_gate (
    .clk       (clk),
    .enable    (bus_clk_en),
    .test_mode (test_mode),
    .gclk      (bus_clk)
  );

  // top_align goes first, an AHB access waits in ISSUE
  always_ff @(posedge bus_clk) begin
    if (!rst_n) begin
      reg_sel   <= 8'd0;
      reg_wr    <= 1'b0;
      reg_addr  <= 6'd0;
      reg_wdata <= 32'd0;
    end else if (align_busy) begin
      reg_sel   <= align_sel;
      reg_wr    <= 1'b1;
      reg_addr  <= 6'd1;
      reg_wdata <= {29'd0, align_data};
    end else if (issue_now) begin
      reg_sel   <= 8'd1 << access_index;
      reg_wr    <= access_write;
      reg_addr  <= access_reg;
      reg_wdata <= access_wdata;
    end else begin
      reg_sel   <= 8'd0;
      reg_wr    <= 1'b0;
      reg_addr  <= 6'd0;
      reg_wdata <= 32'd0;
    end
  end

endmodule
