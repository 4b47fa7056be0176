// ============================================================================
// orr_coef_pkg.sv    Interpolation coefficients, generated file
// Regenerate with: python3 model/coefficients.py --sv rtl/top/orr_coef_pkg.sv
// ============================================================================

package orr_coef_pkg;

  localparam int COEF_W = 16;

  function automatic logic signed [15:0] coef(input logic [1:0] run_len,
                                              input logic [1:0] idx,
                                              input logic [2:0] tap);
    logic signed [15:0] value;
    case ({run_len, idx, tap})
      {2'd1, 2'd0, 3'd0}: value =   16'sd1565;
      {2'd1, 2'd0, 3'd1}: value =  -16'sd6479;
      {2'd1, 2'd0, 3'd2}: value =  16'sd13148;
      {2'd1, 2'd0, 3'd3}: value =  16'sd13148;
      {2'd1, 2'd0, 3'd4}: value =  -16'sd6479;
      {2'd1, 2'd0, 3'd5}: value =   16'sd1565;
      {2'd2, 2'd0, 3'd0}: value =   16'sd4348;
      {2'd2, 2'd0, 3'd1}: value = -16'sd14660;
      {2'd2, 2'd0, 3'd2}: value =  16'sd22352;
      {2'd2, 2'd0, 3'd3}: value =  16'sd11315;
      {2'd2, 2'd0, 3'd4}: value =  -16'sd9990;
      {2'd2, 2'd0, 3'd5}: value =   16'sd3373;
      {2'd2, 2'd1, 3'd0}: value =   16'sd3373;
      {2'd2, 2'd1, 3'd1}: value =  -16'sd9990;
      {2'd2, 2'd1, 3'd2}: value =  16'sd11315;
      {2'd2, 2'd1, 3'd3}: value =  16'sd22352;
      {2'd2, 2'd1, 3'd4}: value = -16'sd14660;
      {2'd2, 2'd1, 3'd5}: value =   16'sd4348;
      {2'd3, 2'd0, 3'd0}: value =   16'sd8203;
      {2'd3, 2'd0, 3'd1}: value = -16'sd23521;
      {2'd3, 2'd0, 3'd2}: value =  16'sd29522;
      {2'd3, 2'd0, 3'd3}: value =  16'sd10068;
      {2'd3, 2'd0, 3'd4}: value = -16'sd12296;
      {2'd3, 2'd0, 3'd5}: value =   16'sd5279;
      {2'd3, 2'd1, 3'd0}: value =  16'sd10791;
      {2'd3, 2'd1, 3'd1}: value = -16'sd27147;
      {2'd3, 2'd1, 3'd2}: value =  16'sd25274;
      {2'd3, 2'd1, 3'd3}: value =  16'sd25274;
      {2'd3, 2'd1, 3'd4}: value = -16'sd27147;
      {2'd3, 2'd1, 3'd5}: value =  16'sd10791;
      {2'd3, 2'd2, 3'd0}: value =   16'sd5279;
      {2'd3, 2'd2, 3'd1}: value = -16'sd12296;
      {2'd3, 2'd2, 3'd2}: value =  16'sd10068;
      {2'd3, 2'd2, 3'd3}: value =  16'sd29522;
      {2'd3, 2'd2, 3'd4}: value = -16'sd23521;
      {2'd3, 2'd2, 3'd5}: value =   16'sd8203;
      default:            value =      16'sd0;
    endcase
    return value;
  endfunction

endpackage
