// ============================================================================
// top_ahb.sv    AHB-Lite slave and top register file
// ============================================================================

module top_ahb #(
  parameter int LANE_BUS_STAGES = 0
) (
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         test_mode,
  input  logic         hsel,
  input  logic [31:0]  haddr,
  // SEQ and NONSEQ are served alike, so only htrans[1] is decoded
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]   htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  // Burst type and protection are ignored by definition
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic [31:0]  hrdata,
  output logic         hreadyout,
  output logic         hresp,
  input  logic         core_clk,
  input  logic         core_rst_n,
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

  localparam logic [31:0] ID_VALUE = 32'h4F52_5201;

  // --------------------------------------------------------------------------
  // hclk reset
  // --------------------------------------------------------------------------

  // hresetn is released synchronously to hclk by the bus, so it serves as a
  // plain synchronous reset and the slave takes a transfer in the first cycle
  // after it. Test mode holds it inactive like the reset synchronizers.
  logic hrst_n;

  assign hrst_n = hresetn | test_mode;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic accept;
  logic size_ok;
  logic hit_top;
  logic hit_status;
  logic hit_lane;
  logic hit_core;
  logic start_core;

  assign accept     = hsel & hready & htrans[1] & hreadyout;
  assign size_ok    = (hsize == 3'd2) && (haddr[1:0] == 2'd0);
  assign hit_top    = (haddr[31:4] == 28'h0000000);
  assign hit_status = (haddr[31:4] == 28'h0000010);
  assign hit_lane   = (haddr[31:11] == 21'd2);
  assign hit_core   = hit_status | hit_lane;

  // --------------------------------------------------------------------------
  // Handshake status from core_clk
  // --------------------------------------------------------------------------

  logic       core_up;
  logic       core_busy;
  logic       core_ack;
  logic [2:0] core_flags;
  logic [2:0] core_flags_sync;
  logic       req;
  logic       handshake_idle;
  logic       core_ready;

  assign core_flags = {core_up, core_busy, core_ack};

  orr_sync2 #(.WIDTH(3)) u_flag_sync (
    .clk (hclk),
    .d   (core_flags),
    .q   (core_flags_sync)
  );

  // A core access ends only after the handshake is idle again, so an idle
  // handshake is normal here. After a reset of either domain it is not, and
  // core accesses get ERROR until it is.
  assign handshake_idle = !req && !core_flags_sync[1] && !core_flags_sync[0];
  assign core_ready     = core_flags_sync[2] && handshake_idle;
  assign start_core     = accept && size_ok && hit_core && core_ready;

  // --------------------------------------------------------------------------
  // Transfer sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    ERROR_FIRST,
    ERROR_LAST,
    CORE_DATA,
    CORE_REQ,
    CORE_END
  } state_t;

  state_t      state;
  logic        top_write;
  logic [1:0]  top_index;
  logic [1:0]  ctrl;
  logic [31:0] scratch;
  logic [31:0] top_word;
  logic [31:0] core_rdata;

  // Payload towards core_clk
  logic        payload_write;
  logic        payload_lane;
  logic [2:0]  payload_index;
  logic [5:0]  payload_reg;
  logic [31:0] payload_wdata;

  // Read value with the write of the current data phase forwarded
  always_comb begin
    case (haddr[3:2])
      2'd0:    top_word = ID_VALUE;
      2'd1:    top_word = {30'd0, (top_write && top_index == 2'd1) ? hwdata[1:0] : ctrl};
      2'd2:    top_word = (top_write && top_index == 2'd2) ? hwdata : scratch;
      default: top_word = 32'd0;
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      state     <= IDLE;
      hreadyout <= 1'b1;
      hresp     <= 1'b0;
      hrdata    <= 32'd0;
      req       <= 1'b0;
      top_write <= 1'b0;
      top_index <= 2'd0;
    end else begin
      top_write <= 1'b0;
      case (state)
        ERROR_FIRST: begin
          state     <= ERROR_LAST;
          hreadyout <= 1'b1;
          hresp     <= 1'b1;
        end
        CORE_DATA: begin
          if (!core_flags_sync[2]) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
          end else begin
            state <= CORE_REQ;
            req   <= 1'b1;
          end
        end
        CORE_REQ: begin
          if (!core_flags_sync[2]) begin
            state <= ERROR_FIRST;
            hresp <= 1'b1;
            req   <= 1'b0;
          end else if (core_flags_sync[0]) begin
            state  <= CORE_END;
            hrdata <= payload_write ? 32'd0 : core_rdata;
            req    <= 1'b0;
          end
        end
        CORE_END: begin
          if (!core_flags_sync[2] || (!core_flags_sync[1] && !core_flags_sync[0])) begin
            state     <= IDLE;
            hreadyout <= 1'b1;
          end
        end
        default: begin
          hresp  <= 1'b0;
          hrdata <= 32'd0;
          state  <= IDLE;
          if (accept) begin
            if (!size_ok || !(hit_top || hit_core)) begin
              state     <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end else if (hit_top) begin
              top_write <= hwrite;
              top_index <= haddr[3:2];
              if (!hwrite) begin
                hrdata <= top_word;
              end
            end else if (start_core) begin
              state     <= CORE_DATA;
              hreadyout <= 1'b0;
            end else begin
              state     <= ERROR_FIRST;
              hreadyout <= 1'b0;
              hresp     <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Top register writes at the end of the data phase
  always_ff @(posedge hclk) begin
    if (!hrst_n) begin
      ctrl <= 2'b11;
    end else if (top_write && top_index == 2'd1) begin
      ctrl <= hwdata[1:0];
    end
  end

  logic scratch_clk_en;
  logic scratch_clk;

  assign scratch_clk_en = !hrst_n | (top_write & (top_index == 2'd2));

  orr_clk_gate u_scratch_gate (
    .clk       (hclk),
    .enable    (scratch_clk_en),
    .test_mode (test_mode),
    .gclk      (scratch_clk)
  );

  always_ff @(posedge scratch_clk) begin
    if (!hrst_n) begin
      scratch <= 32'd0;
    end else if (top_write && top_index == 2'd2) begin
      scratch <= hwdata;
    end
  end

  // The payload has no reset, because an AHB reset must not change it while
  // the core side may still be copying it for an access in progress.
  always_ff @(posedge hclk) begin
    if ((state == IDLE || state == ERROR_LAST) && start_core) begin
      payload_write <= hwrite;
      payload_lane  <= hit_lane;
      payload_index <= haddr[10:8];
      payload_reg   <= haddr[7:2];
    end
    if (state == CORE_DATA) begin
      payload_wdata <= hwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Core side
  // --------------------------------------------------------------------------

  top_regbus #(
    .LANE_BUS_STAGES (LANE_BUS_STAGES)
  ) u_regbus (
    .clk            (core_clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .req            (req),
    .payload_write  (payload_write),
    .payload_lane   (payload_lane),
    .payload_index  (payload_index),
    .payload_reg    (payload_reg),
    .payload_wdata  (payload_wdata),
    .ctrl           (ctrl),
    .up             (core_up),
    .busy           (core_busy),
    .ack            (core_ack),
    .rdata          (core_rdata),
    .snap_en        (snap_en),
    .rollback_en    (rollback_en),
    .status_aligned (status_aligned),
    .status_busy    (status_busy),
    .status_count   (status_count),
    .status_next    (status_next),
    .event_count    (event_count),
    .align_count    (align_count),
    .align_sel      (align_sel),
    .align_data     (align_data),
    .reg_sel        (reg_sel),
    .reg_wr         (reg_wr),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .frz_mask       (frz_mask)
  );

endmodule
