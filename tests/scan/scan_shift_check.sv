`timescale 1ns / 1ps

module scan_shift_check #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done
);

  localparam int PATTERN_BITS = 256;       // checked bits behind each chain's first one

  logic [31:0] chain_table[CHAINS];        // {inverting, flop count}
  int lengths[CHAINS];
  bit inverting[CHAINS];
  bit pattern[CHAINS][];
  int cycles = 0;
  int errors = 0;

  // Each chain gets its own pseudo-random sequence, so that swapped or merged chains show
  function automatic bit next_bit(inout logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  initial begin
    string path;
    scan_in = '0;
    done = 1'b0;
    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "scan shift: no chain table given (+chains=FILE)");
    for (int chain = 0; chain < CHAINS; chain++)
      chain_table[chain] = 'x;
    $readmemh(path, chain_table);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain]) || chain_table[chain][30:0] == 0)
        $fatal(1, "scan shift: chain %0d missing from %s", chain, path);
      lengths[chain] = int'(chain_table[chain][30:0]);
      inverting[chain] = chain_table[chain][31];
      if (lengths[chain] + PATTERN_BITS > cycles)
        cycles = lengths[chain] + PATTERN_BITS;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic logic [31:0] state = 32'h9E37_79B9 ^ (32'(chain) * 32'h85EB_CA6B);
      pattern[chain] = new[cycles];
      for (int bit_index = 0; bit_index < cycles; bit_index++)
        pattern[chain][bit_index] = next_bit(state);
    end

    // Bit k enters at rising edge k and leaves the last flop at edge k + length - 1
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][edge_index];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        automatic int first = edge_index - lengths[chain] + 1;
        if (first >= 0) begin
          automatic logic expected = pattern[chain][first] ^ inverting[chain];
          if (scan_out[chain] !== expected) begin
            errors++;
            if (errors <= 20)
              $error("scan shift: chain %0d, %0d flops: bit %0d left as %b at edge %0d, expected %b",
                     chain, lengths[chain], first, scan_out[chain], edge_index, expected);
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++)
      $display("chain %2d: %5d flops, %s, %0d bits checked", chain, lengths[chain],
               inverting[chain] ? "inverting" : "not inverting", cycles - lengths[chain] + 1);
    if (errors == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles", CHAINS, cycles);
    else
      $display("SCAN SHIFT FAIL: %0d mismatches", errors);
    done = 1'b1;
  end

endmodule
