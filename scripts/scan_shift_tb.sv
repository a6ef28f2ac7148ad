`timescale 1ns/1ps

module scan_shift_tb;
  localparam int PATTERN_BITS = 256;

  logic clk;
  logic pclk;
  logic scan_en;

  `include "dut.svh"

  logic [PATTERN_BITS-1:0] pattern [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int first_wrong [CHAINS];
  int longest;
  int failed;

  function automatic int chain_length(int chain);
    return int'(LENGTHS[32*chain +: 32]);
  endfunction

  // zeros, ones and a 0011 flush ahead of a different pseudo-random run on every chain
  task automatic make_patterns();
    logic [31:0] state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'hace1_2468 ^ (32'h9e37_79b9 * (chain + 1));
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (bit_index < 8) begin
          pattern[chain][bit_index] = 1'b0;
        end else if (bit_index < 16) begin
          pattern[chain][bit_index] = 1'b1;
        end else if (bit_index < 48) begin
          pattern[chain][bit_index] = bit_index[1];
        end else begin
          state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
          pattern[chain][bit_index] = state[0];
        end
      end
    end
  endtask

  // scan_in moves after the falling edge and scan_out is sampled in the low phase, once the lockup latches are open
  initial begin
    make_patterns();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong[chain] = 0;
      unknown[chain] = 0;
      first_wrong[chain] = -1;
      if (chain_length(chain) > longest) longest = chain_length(chain);
    end

    clk = 1'b0;
    pclk = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;

    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle % PATTERN_BITS];
      end
      #3;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = cycle - chain_length(chain);
        if (TRACED[chain] && index >= 0 && index < PATTERN_BITS) begin
          if (scan_out[chain] !== (pattern[chain][index] ^ INVERTED[chain])) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) unknown[chain]++;
            if (first_wrong[chain] < 0) first_wrong[chain] = index;
            wrong[chain]++;
          end
        end
      end
      #1;
      clk = 1'b1;
      pclk = 1'b1;
      #5;
      clk = 1'b0;
      pclk = 1'b0;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!TRACED[chain]) begin
        $display("SCAN-SHIFT chain %0d not shifted, no traced length", chain);
        failed++;
      end else if (wrong[chain] != 0) begin
        $display("SCAN-SHIFT chain %0d FAIL %0d of %0d bits wrong (%0d unknown), first at bit %0d",
                 chain, wrong[chain], PATTERN_BITS, unknown[chain], first_wrong[chain]);
        failed++;
      end else begin
        $display("SCAN-SHIFT chain %0d PASS %0d bits after %0d cycles", chain, PATTERN_BITS, chain_length(chain));
      end
    end
    $display("SCAN-SHIFT %0d of %0d chains failed at %0t", failed, CHAINS, $time);
    $finish;
  end
endmodule
