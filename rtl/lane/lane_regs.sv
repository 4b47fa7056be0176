// ============================================================================
// lane_regs.sv    Lane register slice
// ============================================================================

module lane_regs (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,

  // Register bus pins
  input  logic               reg_sel,
  input  logic               reg_wr,
  input  logic [5:0]         reg_addr,
  input  logic [31:0]        reg_wdata,
  output logic [31:0]        reg_rdata,

  // Status
  input  logic               smp_valid,
  input  logic               wr_running,
  input  logic               overrun,
  input  logic               underrun,
  input  logic [63:0]        state0,
  input  logic [63:0]        state1,

  // Settings
  output logic               auto_trim,
  output logic [2:0]         deskew,
  output logic [19:0]        trim_th,
  output logic [15:0]        gain0,
  output logic [15:0]        gain1,
  output logic signed [11:0] offset0,
  output logic signed [11:0] offset1,
  output logic signed [11:0] clip_hi0,
  output logic signed [11:0] clip_hi1,
  output logic signed [11:0] clip_lo0,
  output logic signed [11:0] clip_lo1,

  // Trim writes to the estimator
  output logic               trim_wr0,
  output logic               trim_wr1,
  output logic [7:0]         trim_wdata
);

  // --------------------------------------------------------------------------
  // Register map
  // --------------------------------------------------------------------------

  localparam logic [5:0] ADDR_CTRL     = 6'd0;
  localparam logic [5:0] ADDR_DESKEW   = 6'd1;
  localparam logic [5:0] ADDR_STATUS   = 6'd2;
  localparam logic [5:0] ADDR_TRIM_TH  = 6'd3;
  localparam logic [5:0] ADDR_GAIN0    = 6'd4;
  localparam logic [5:0] ADDR_OFFSET0  = 6'd5;
  localparam logic [5:0] ADDR_CLIP_HI0 = 6'd6;
  localparam logic [5:0] ADDR_CLIP_LO0 = 6'd7;
  localparam logic [5:0] ADDR_GAIN1    = 6'd8;
  localparam logic [5:0] ADDR_OFFSET1  = 6'd9;
  localparam logic [5:0] ADDR_CLIP_HI1 = 6'd10;
  localparam logic [5:0] ADDR_CLIP_LO1 = 6'd11;
  localparam logic [5:0] ADDR_EST0_LO  = 6'd12;
  localparam logic [5:0] ADDR_EST0_HI  = 6'd13;
  localparam logic [5:0] ADDR_EST1_LO  = 6'd14;
  localparam logic [5:0] ADDR_EST1_HI  = 6'd15;
  localparam logic [5:0] ADDR_TRIM0    = 6'd16;
  localparam logic [5:0] ADDR_TRIM1    = 6'd17;

  // --------------------------------------------------------------------------
  // Input registers
  // --------------------------------------------------------------------------

  logic        sel_q;
  logic        wr_q;
  logic [5:0]  addr_q;
  logic [19:0] wdata_q;
  logic [11:0] unused_wdata;

  // No reset here: the registered core reset moves with these registers, so
  // an access is taken exactly when core_rst_n was high in its pin cycle.
  always_ff @(posedge clk) begin
    sel_q   <= reg_sel;
    wr_q    <= reg_wr;
    addr_q  <= reg_addr;
    wdata_q <= reg_wdata[19:0];
  end

  // No register is wider than 20 bits
  assign unused_wdata = reg_wdata[31:20];

  logic write;
  logic read;

  assign write = rst_n & sel_q & wr_q;
  assign read  = rst_n & sel_q & ~wr_q;

  // --------------------------------------------------------------------------
  // Settings
  // --------------------------------------------------------------------------

  logic settings_clk_en;
  logic settings_clk;

  assign settings_clk_en = !rst_n | write;

  orr_clk_gate u_settings_gate (
    .clk       (clk),
    .enable    (settings_clk_en),
    .test_mode (test_mode),
    .gclk      (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (!rst_n) begin
      auto_trim <= 1'b0;
      deskew    <= '0;
      trim_th   <= 20'h00400;
      gain0     <= 16'h4000;
      offset0   <= '0;
      clip_hi0  <= 12'sh7FF;
      clip_lo0  <= 12'sh800;
      gain1     <= 16'h4000;
      offset1   <= '0;
      clip_hi1  <= 12'sh7FF;
      clip_lo1  <= 12'sh800;
    end else if (write) begin
      case (addr_q)
        ADDR_CTRL:     auto_trim <= wdata_q[0];
        ADDR_DESKEW:   deskew    <= wdata_q[2:0];
        ADDR_TRIM_TH:  trim_th   <= wdata_q[19:0];
        ADDR_GAIN0:    gain0     <= wdata_q[15:0];
        ADDR_OFFSET0:  offset0   <= wdata_q[11:0];
        ADDR_CLIP_HI0: clip_hi0  <= wdata_q[11:0];
        ADDR_CLIP_LO0: clip_lo0  <= wdata_q[11:0];
        ADDR_GAIN1:    gain1     <= wdata_q[15:0];
        ADDR_OFFSET1:  offset1   <= wdata_q[11:0];
        ADDR_CLIP_HI1: clip_hi1  <= wdata_q[11:0];
        ADDR_CLIP_LO1: clip_lo1  <= wdata_q[11:0];
        default:       ;
      endcase
    end
  end

  // Trim writes go straight to the estimator state, which holds the trim
  assign trim_wr0   = write & (addr_q == ADDR_TRIM0);
  assign trim_wr1   = write & (addr_q == ADDR_TRIM1);
  assign trim_wdata = wdata_q[7:0];

  // --------------------------------------------------------------------------
  // Estimate hold registers
  // --------------------------------------------------------------------------

  // Reading ESTn_LO takes the upper half of the same state, so that the
  // following ESTn_HI read returns one consistent 64-bit value.
  logic [31:0] est0_hold;
  logic [31:0] est1_hold;
  logic        read_clk_en;
  logic        read_clk;

  // One gate serves the hold registers and the read data register
  assign read_clk_en = !rst_n | read;

  orr_clk_gate u_read_gate (
    .clk       (clk),
    .enable    (read_clk_en),
    .test_mode (test_mode),
    .gclk      (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      est0_hold <= '0;
      est1_hold <= '0;
    end else if (read) begin
      if (addr_q == ADDR_EST0_LO) begin
        est0_hold <= state0[63:32];
      end
      if (addr_q == ADDR_EST1_LO) begin
        est1_hold <= state1[63:32];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    case (addr_q)
      ADDR_CTRL:     read_data = {31'd0, auto_trim};
      ADDR_DESKEW:   read_data = {29'd0, deskew};
      ADDR_STATUS:   read_data = {28'd0, underrun, overrun, wr_running, smp_valid};
      ADDR_TRIM_TH:  read_data = {12'd0, trim_th};
      ADDR_GAIN0:    read_data = {16'd0, gain0};
      ADDR_OFFSET0:  read_data = {20'd0, offset0};
      ADDR_CLIP_HI0: read_data = {20'd0, clip_hi0};
      ADDR_CLIP_LO0: read_data = {20'd0, clip_lo0};
      ADDR_GAIN1:    read_data = {16'd0, gain1};
      ADDR_OFFSET1:  read_data = {20'd0, offset1};
      ADDR_CLIP_HI1: read_data = {20'd0, clip_hi1};
      ADDR_CLIP_LO1: read_data = {20'd0, clip_lo1};
      ADDR_EST0_LO:  read_data = state0[31:0];
      ADDR_EST0_HI:  read_data = est0_hold;
      ADDR_EST1_LO:  read_data = state1[31:0];
      ADDR_EST1_HI:  read_data = est1_hold;
      ADDR_TRIM0:    read_data = {24'd0, state0[63:56]};
      ADDR_TRIM1:    read_data = {24'd0, state1[63:56]};
      default:       read_data = '0;
    endcase
  end

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (read) begin
      reg_rdata <= read_data;
    end
  end

endmodule
