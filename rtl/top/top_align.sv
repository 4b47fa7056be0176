// ============================================================================
// top_align.sv    Lane alignment to the SYSREF marker
// ============================================================================

module top_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [7:0]  asm_valid,
  input  logic [7:0]  asm_marker,
  output logic        aligned,
  output logic        aligned_next,
  output logic        aligned_frz,
  output logic [7:0]  align_sel,
  output logic [2:0]  align_data,
  output logic [15:0] align_count
);

  localparam int LANES = 8;

  typedef enum logic [2:0] {
    WAIT_VALID,
    CLEAR,
    SETTLE,
    SEEK,
    WINDOW,
    WRITE,
    WAIT_FIRST,
    LOCKED
  } state_t;

  state_t     state;
  logic       all_valid;
  logic       any_marker;
  logic [5:0] elapsed;
  logic [7:0] seen;
  logic [2:0] offset [LANES];
  logic [2:0] latest;
  logic [2:0] write_lane;
  logic       window_done;
  logic       all_seen;
  logic       start_now;
  logic       frz_start;

  assign all_valid  = &asm_valid;
  assign any_marker = |asm_marker;

  // --------------------------------------------------------------------------
  // Marker offsets
  // --------------------------------------------------------------------------

  // elapsed counts cycles from the first marker of the window (offset 0)
  assign window_done = (state == WINDOW) && (elapsed[2:0] == 3'd7);
  assign all_seen    = &(seen | asm_marker);

  always_comb begin
    latest = 3'd0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (offset[lane] > latest) begin
        latest = offset[lane];
      end
    end
  end

  // The marked stream cycle M is in assembly at elapsed = latest, so the
  // first aligned cycle A = M + 32 arrives at elapsed = latest + 32.
  assign start_now = all_valid && (state == WAIT_FIRST) && (elapsed == {3'd0, latest} + 6'd31);
  assign frz_start = all_valid && (state == WAIT_FIRST) && (elapsed == {3'd0, latest} + 6'd27);

  // Offsets and the count change only in an alignment sequence
  logic offset_clk_en;
  logic offset_clk;

  assign offset_clk_en = !rst_n | (state == SEEK) | (state == WINDOW) | start_now;

  orr_clk_gate u_offset_gate (
    .clk       (clk),
    .enable    (offset_clk_en),
    .test_mode (test_mode),
    .gclk      (offset_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_offset
    always_ff @(posedge offset_clk) begin
      if (!rst_n) begin
        seen[lane]   <= 1'b0;
        offset[lane] <= 3'd0;
      end else if (state == SEEK) begin
        seen[lane]   <= asm_marker[lane];
        offset[lane] <= 3'd0;
      end else if (state == WINDOW && asm_marker[lane] && !seen[lane]) begin
        seen[lane]   <= 1'b1;
        offset[lane] <= elapsed[2:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= WAIT_VALID;
      elapsed    <= 6'd0;
      write_lane <= 3'd0;
    end else if (!all_valid) begin
      state <= WAIT_VALID;
    end else begin
      elapsed <= elapsed + 6'd1;
      case (state)
        WAIT_VALID: begin
          state <= CLEAR;
        end
        CLEAR: begin
          state   <= SETTLE;
          elapsed <= 6'd0;
        end
        SETTLE: begin
          if (elapsed == 6'd15) begin
            state <= SEEK;
          end
        end
        SEEK: begin
          if (any_marker) begin
            state   <= WINDOW;
            elapsed <= 6'd1;
          end
        end
        WINDOW: begin
          if (window_done) begin
            state      <= all_seen ? WRITE : SEEK;
            write_lane <= 3'd0;
          end
        end
        WRITE: begin
          write_lane <= write_lane + 3'd1;
          if (write_lane == 3'd7) begin
            state <= WAIT_FIRST;
          end
        end
        WAIT_FIRST: begin
          if (start_now) begin
            state <= LOCKED;
          end
        end
        default: begin
          state <= LOCKED;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // DESKEW writes
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      align_sel  <= 8'd0;
      align_data <= 3'd0;
    end else if (all_valid && state == CLEAR) begin
      align_sel  <= 8'hFF;
      align_data <= 3'd0;
    end else if (all_valid && state == WRITE) begin
      align_sel  <= 8'd1 << write_lane;
      align_data <= latest - offset[write_lane];
    end else begin
      align_sel  <= 8'd0;
      align_data <= 3'd0;
    end
  end

  // --------------------------------------------------------------------------
  // Aligned flags
  // --------------------------------------------------------------------------

  assign aligned_next = all_valid & (aligned | start_now);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aligned     <= 1'b0;
      aligned_frz <= 1'b0;
    end else begin
      aligned     <= aligned_next;
      aligned_frz <= all_valid & (aligned_frz | frz_start);
    end
  end

  always_ff @(posedge offset_clk) begin
    if (!rst_n) begin
      align_count <= 16'd0;
    end else if (start_now && (align_count != 16'hFFFF)) begin
      align_count <= align_count + 16'd1;
    end
  end

endmodule
