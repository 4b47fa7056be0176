// ============================================================================
// top_merge.sv    Replaced sample merge and delay line
// ============================================================================

module top_merge #(
  parameter int N_INTERP = 3
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,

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

  logic valid_line [PLAN_STAGES];

  // Packed, because each lane's slice is written on its own gated clock
  logic [PLAN_STAGES-1:0][15:0]            overrange_line;
  logic [PLAN_STAGES-1:0][16*N_INTERP-1:0] pos_line;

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

  // Flags and positions rest at zero while no sample is clipped, and a shift
  // of zeros changes nothing. Each lane's two samples get a gate of their
  // own, which runs while their plan input or any of their stages, the
  // merged flags included, is nonzero, and in reset.
  for (genvar lane = 0; lane < 8; lane++) begin : g_plan
    logic plan_busy;
    logic plan_clk_en;
    logic plan_clk;

    always_comb begin
      plan_busy = (|plan_overrange[2*lane +: 2]) | (|mrg_overrange[2*lane +: 2]);
      for (int u = 0; u < N_INTERP; u++) begin
        plan_busy = plan_busy | (|unit_pos[16*u + 2*lane +: 2]);
      end
      for (int n = 0; n < PLAN_STAGES; n++) begin
        plan_busy = plan_busy | (|overrange_line[n][2*lane +: 2]);
        for (int u = 0; u < N_INTERP; u++) begin
          plan_busy = plan_busy | (|pos_line[n][16*u + 2*lane +: 2]);
        end
      end
    end

    assign plan_clk_en = !rst_n | plan_busy;

    orr_clk_gate u_plan_gate (
      .clk       (clk),
      .enable    (plan_clk_en),
      .test_mode (test_mode),
      .gclk      (plan_clk)
    );

    always_ff @(posedge plan_clk) begin
      overrange_line[0][2*lane +: 2] <= plan_overrange[2*lane +: 2];
      for (int u = 0; u < N_INTERP; u++) begin
        pos_line[0][16*u + 2*lane +: 2] <= unit_pos[16*u + 2*lane +: 2];
      end
      for (int n = 1; n < PLAN_STAGES; n++) begin
        overrange_line[n][2*lane +: 2] <= overrange_line[n-1][2*lane +: 2];
        for (int u = 0; u < N_INTERP; u++) begin
          pos_line[n][16*u + 2*lane +: 2] <= pos_line[n-1][16*u + 2*lane +: 2];
        end
      end
      mrg_overrange[2*lane +: 2] <= overrange_line[PLAN_STAGES-1][2*lane +: 2];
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
    mrg_data <= merged;
  end

endmodule
