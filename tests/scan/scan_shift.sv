// ============================================================================
// scan_shift.sv    Scan chain length and shift check
// ============================================================================

`timescale 1ns/1ps

module scan_shift #(
  parameter int  CHAINS     = 2,
  parameter int  MAX_LENGTH = 8192,
  parameter real PERIOD     = 10.0
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned      state [CHAINS];
  bit               pattern [CHAINS][2*MAX_LENGTH+16];
  int               length [CHAINS];
  logic [CHAINS-1:0] parity;
  int               errors = 0;

  // One scan clock cycle: data changes at the falling edge, the chain
  // shifts at the rising edge and scan_out is read half a period later
  task automatic shift(input logic [CHAINS-1:0] data);
    scan_in = data;
    #(PERIOD / 2.0);
    scan_clk = 1'b1;
    #(PERIOD / 2.0);
    scan_clk = 1'b0;
  endtask

  initial begin
    int last;
    int cycle;

    scan_clk = 1'b0;
    scan_in  = '0;
    #(4 * PERIOD);

    // Flush with zeros, then read each chain's polarity
    for (int n = 0; n < MAX_LENGTH; n++) begin
      shift('0);
    end
    parity = scan_out;
    if ($isunknown(scan_out)) begin
      $display("SCAN FAIL scan_out %b unknown after %0d zeros", scan_out, MAX_LENGTH);
      errors++;
    end

    // A single one measures every chain
    foreach (length[chain]) length[chain] = 0;
    for (cycle = 1; cycle <= MAX_LENGTH; cycle++) begin
      shift(cycle == 1 ? '1 : '0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] == 0 && scan_out[chain] !== parity[chain]) begin
          length[chain] = cycle;
        end
      end
    end
    last = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("SCAN FAIL chain %0d: no pulse at scan_out within %0d cycles", chain, MAX_LENGTH);
        errors++;
      end
      last = length[chain] > last ? length[chain] : last;
    end

    // Pattern of the chain's length plus 16 bits, checked bit by bit against
    // the pattern or its complement, as the flush polarity says
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e37_79b9 ^ (chain * 32'h85eb_ca6b);
      for (int bit_index = 0; bit_index < length[chain] + 16; bit_index++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        pattern[chain][bit_index] = state[chain][7];
      end
    end

    begin
      int checked [CHAINS];
      int wrong   [CHAINS];
      logic [CHAINS-1:0] data;

      foreach (checked[chain]) begin
        checked[chain] = 0;
        wrong[chain]   = 0;
      end
      for (cycle = 1; cycle <= 2 * last + 16; cycle++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          data[chain] = cycle <= length[chain] + 16 ? pattern[chain][cycle-1] : 1'b0;
        end
        shift(data);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (length[chain] > 0 && cycle >= length[chain] && cycle < 2 * length[chain] + 16) begin
            checked[chain]++;
            if (scan_out[chain] !== (pattern[chain][cycle-length[chain]] ^ parity[chain])) begin
              wrong[chain]++;
            end
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && wrong[chain] == 0 && checked[chain] == length[chain] + 16) begin
          $display("SCAN chain %0d length %0d inverted %0d checked %0d PASS", chain, length[chain],
                   parity[chain], checked[chain]);
        end else begin
          $display("SCAN chain %0d length %0d inverted %0d checked %0d wrong %0d FAIL", chain,
                   length[chain], parity[chain], checked[chain], wrong[chain]);
          errors++;
        end
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
