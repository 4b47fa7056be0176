// ============================================================================
// snap_alias_probe.sv    Last write to each SRAM word pair
// ============================================================================

`timescale 1ns/1ps

module snap_alias_probe (
  input  logic       clk,
  input  logic       ce_in,
  input  logic       we_in,
  input  logic [5:0] addr_in
);

  // Word w and w+32 form one pair. last_write holds the full address of
  // the last write to either, as a macro whose addr[5] is held at 1 would
  // see it in their shared word.
  logic [5:0] last_write [32];
  logic       pair_written [32];
  logic       word_written [64];

  int reads         = 0;
  int partner_reads = 0;
  int untouched     = 0;
  int mismatches    = 0;

  initial begin
    for (int w = 0; w < 32; w++) begin
      last_write[w]   = '0;
      pair_written[w] = 1'b0;
    end
    for (int w = 0; w < 64; w++) begin
      word_written[w] = 1'b0;
    end
  end

  // Sampled before the macro's own edge, as the macro sees its inputs
  always @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      last_write[addr_in[4:0]]   = addr_in;
      pair_written[addr_in[4:0]] = 1'b1;
      word_written[addr_in]      = 1'b1;
    end else if (ce_in === 1'b1 && we_in === 1'b0) begin
      reads++;
      if (word_written[addr_in ^ 6'd32]) begin
        partner_reads++;
      end
      // A restore with no slot reads word 63 before any write to the pair,
      // which the shared word at 63 also holds untouched
      if (!pair_written[addr_in[4:0]] && addr_in[5]) begin
        untouched++;
      end else if (!pair_written[addr_in[4:0]]) begin
        mismatches++;
        $display("ALIAS MISMATCH %m %0.3f ns: read of word %0d, neither it nor word %0d written",
                 $realtime, addr_in, addr_in ^ 6'd32);
      end else if (last_write[addr_in[4:0]] != addr_in) begin
        mismatches++;
        $display("ALIAS MISMATCH %m %0.3f ns: read of word %0d, last write to the pair was word %0d",
                 $realtime, addr_in, last_write[addr_in[4:0]]);
      end
    end
  end

  final begin
    $display("ALIAS %m reads %0d partner_written %0d untouched %0d mismatches %0d",
             reads, partner_reads, untouched, mismatches);
  end

endmodule

bind fakeram7_64x256 snap_alias_probe u_alias_probe (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
