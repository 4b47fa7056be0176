// ============================================================================
// top_merge.sv    Replaced sample merge and delay line
// ============================================================================

module top_merge #(
  parameter int N_INTERP = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Assembly stage
  input  logic [191:0]            asm_data,
  output logic [191:0]            data_d2,

  // Replacement plan, four cycles after assembly
  input  logic                    plan_valid,
  input  logic [15:0]             plan_overrange,
  input  logic [16*N_INTERP-1:0]  unit_pos,

  // Interpolated samples, nine cycles after assembly
  input  logic [12*N_INTERP-1:0]  unit_value,

  // Merged cycle, ten cycles after assembly
  output logic [191:0]            mrg_data,
  output logic [15:0]             mrg_overrange,
  output logic                    mrg_valid
);

  // Stage counts follow the clip map (assembly to plan) and the
  // interpolator (plan to value)
  localparam int SAMPLE_STAGES = 9;
  localparam int PLAN_STAGES   = 5;

  // ==========================================================================
  // Sample delay line
  // ==========================================================================

  logic [191:0] sample_line [SAMPLE_STAGES];

  always_ff @(posedge clk) begin
    sample_line[0] <= asm_data;
    for (int n = 1; n < SAMPLE_STAGES; n++) begin
      sample_line[n] <= sample_line[n-1];
    end
  end

  assign data_d2 = sample_line[1];

  // ==========================================================================
  // Plan delay line
  // ==========================================================================

  logic                   valid_line     [PLAN_STAGES];
  logic [15:0]            overrange_line [PLAN_STAGES];
  logic [16*N_INTERP-1:0] pos_line       [PLAN_STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int n = 0; n < PLAN_STAGES; n++) begin
        valid_line[n] <= 1'b0;
      end
    end else begin
      valid_line[0] <= plan_valid;
      for (int n = 1; n < PLAN_STAGES; n++) begin
        valid_line[n] <= valid_line[n-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    overrange_line[0] <= plan_overrange;
    pos_line[0]       <= unit_pos;
    for (int n = 1; n < PLAN_STAGES; n++) begin
      overrange_line[n] <= overrange_line[n-1];
      pos_line[n]       <= pos_line[n-1];
    end
  end

  // ==========================================================================
  // Merge
  // ==========================================================================

  logic [191:0] merged;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      logic        replaced;
      logic [11:0] interp;

      replaced = 1'b0;
      interp   = '0;
      for (int u = 0; u < N_INTERP; u++) begin
        replaced = replaced | pos_line[PLAN_STAGES-1][16*u + s];
        interp   = interp | ({12{pos_line[PLAN_STAGES-1][16*u + s]}} & unit_value[12*u +: 12]);
      end
      merged[12*s +: 12] = replaced ? interp : sample_line[SAMPLE_STAGES-1][12*s +: 12];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mrg_valid <= 1'b0;
    end else begin
      mrg_valid <= valid_line[PLAN_STAGES-1];
    end
  end

  always_ff @(posedge clk) begin
    mrg_data      <= merged;
    mrg_overrange <= overrange_line[PLAN_STAGES-1];
  end

endmodule
