// ============================================================================
// top_assemble.sv    Sample assembly and neighbour return
// ============================================================================

module top_assemble (
  input  logic         clk,
  input  logic         rst_n,

  // Lane outputs
  input  logic [191:0] smp_data,
  input  logic [15:0]  smp_clip,
  input  logic [7:0]   smp_marker,
  input  logic [7:0]   smp_valid,
  input  logic [7:0]   frz_mask,

  // Assembly registers
  output logic [191:0] asm_data,
  output logic [15:0]  asm_clip,
  output logic [15:0]  event_clip,
  output logic [7:0]   asm_marker,
  output logic [7:0]   asm_valid,

  // Lane neighbour inputs
  output logic [191:0] nbr_data
);

  // ==========================================================================
  // Assembly registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asm_clip   <= '0;
      asm_marker <= '0;
      asm_valid  <= '0;
    end else begin
      asm_clip   <= smp_clip;
      asm_marker <= smp_marker;
      asm_valid  <= smp_valid;
    end
  end

  always_ff @(posedge clk) begin
    asm_data <= smp_data;
  end

  // ==========================================================================
  // Event clip register
  // ==========================================================================

  // The mask is taken here, one stage ahead of the event detection, so that
  // no gate enters the event OR. Lane k carries samples 2k and 2k+1.
  logic [15:0] clip_mask;

  for (genvar k = 0; k < 8; k++) begin : g_clip_mask
    assign clip_mask[2*k +: 2] = {2{frz_mask[k]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_clip <= '0;
    end else begin
      event_clip <= smp_clip & ~clip_mask;
    end
  end

  // ==========================================================================
  // Neighbour transport
  // ==========================================================================

  // Lane k gets sample 2k-1 in bits 11:0 and sample 2k+2 in bits 23:12.
  // Every pair takes two transport registers, except the wrap pairs: sample 0
  // of the next cycle leaves lane 0 one cycle late and takes one, and sample
  // 15 of the previous cycle left lane 7 one cycle early and takes three.
  logic [11:0] early_hop1 [8];
  logic [11:0] early_hop2 [8];
  logic [11:0] early_hop3;
  logic [11:0] late_hop1  [8];
  logic [11:0] late_hop2  [7];

  for (genvar k = 0; k < 8; k++) begin : g_lane
    localparam int EARLY = (k == 0) ? 15 : 2 * k - 1;
    localparam int LATE  = (k == 7) ? 0  : 2 * k + 2;

    always_ff @(posedge clk) begin
      early_hop1[k] <= asm_data[12*EARLY +: 12];
      early_hop2[k] <= early_hop1[k];
      late_hop1[k]  <= asm_data[12*LATE +: 12];
    end

    if (k == 0) begin : g_wrap_early
      always_ff @(posedge clk) begin
        early_hop3 <= early_hop2[0];
      end
      assign nbr_data[24*k +: 12] = early_hop3;
    end else begin : g_early
      assign nbr_data[24*k +: 12] = early_hop2[k];
    end

    if (k == 7) begin : g_wrap_late
      assign nbr_data[24*k+12 +: 12] = late_hop1[7];
    end else begin : g_late
      always_ff @(posedge clk) begin
        late_hop2[k] <= late_hop1[k];
      end
      assign nbr_data[24*k+12 +: 12] = late_hop2[k];
    end
  end

endmodule
