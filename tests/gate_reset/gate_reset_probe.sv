// ============================================================================
// gate_reset_probe.sv    Reset check of one gated register
// ============================================================================

`timescale 1ns/1ps

module gate_reset_probe #(
  parameter int               WIDTH  = 1,
  parameter logic [WIDTH-1:0] MASK   = '1,
  parameter logic [WIDTH-1:0] VALUE  = '0,
  parameter logic             ACTIVE = 1'b0,
  parameter string            NAME   = "",
  parameter string            GATE   = ""
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             rst,
  input  logic [WIDTH-1:0] value,
  input  logic             window,
  input  logic [127:0]     domain,
  output logic             member,
  output logic             checked,
  output logic             wrong,
  output logic             away,
  output logic             blocked,
  output logic             busy
);

  logic opened;

  initial begin
    member  = 1'b0;
    checked = 1'b0;
    wrong   = 1'b0;
    away    = 1'b0;
    blocked = 1'b0;
    busy    = 1'b0;
    opened  = 1'b0;
  end

  // State held when the test of one reset begins
  always @(posedge window) begin
    member  = 1'b0;
    checked = 1'b0;
    wrong   = 1'b0;
    blocked = 1'b0;
    busy    = 1'b0;
    opened  = 1'b0;
    away    = (value & MASK) !== (VALUE & MASK);
  end

  // The block runs before the flip-flops take this edge, so value is what
  // the register held through the cycle that ends here
  always @(posedge clk) begin
    if (window && !checked) begin
      if (rst === ACTIVE) begin
        member = 1'b1;
        if (enable === 1'b1) begin
          opened = 1'b1;
        end
      end else if (!member) begin
        if (enable === 1'b1) begin
          busy = 1'b1;
        end
      end else if (rst === !ACTIVE) begin
        checked = 1'b1;
        blocked = !opened;
        if ((value & MASK) !== (VALUE & MASK)) begin
          wrong = 1'b1;
          $display("GATE_RESET FAIL %0s: %0s (gate %0s) holds 'h%0h in the first cycle after its reset, expected 'h%0h under mask 'h%0h",
                   domain, NAME, GATE, value, VALUE, MASK);
        end
        if (blocked) begin
          $display("GATE_RESET FAIL %0s: gate %0s stayed closed in every cycle of the reset of %0s",
                   domain, GATE, NAME);
        end
      end
    end
  end

endmodule
