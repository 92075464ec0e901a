// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  `include "chains.svh"
  `include "dut.svh"

  localparam int MAX_LENGTH = max_length();
  localparam int CYCLES = 2 * MAX_LENGTH;

  bit sent [CHAINS][CYCLES];
  bit seen [CHAINS][CYCLES];
  int failures;

  function automatic int max_length();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  // Step a 32-bit xorshift generator
  function automatic logic [31:0] next_random(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Find the shift count after which the output repeats the input, or -1
  function automatic int find_lag(int chain);
    for (int lag = 1; lag <= CYCLES - 64; lag++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        int cycle = lag;
        while (cycle < CYCLES && seen[chain][cycle] == (sent[chain][cycle - lag] ^ polarity[0])) begin
          cycle++;
        end
        if (cycle == CYCLES) begin
          return lag;
        end
      end
    end
    return -1;
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    int errors;
    int first_error;
    int lag;
    string result;

    $display("scan_shift: %0d chains, shifting %0d cycles at 10 ns", CHAINS, CYCLES);
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9e3779b9 ^ (32'(chain + 1) * 32'h01000193);
    end
    scan_in = '0;

    // Sample each output ahead of driving the next input, both at the falling edge
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[OUT_BIT[chain]];
        state[chain] = next_random(state[chain]);
        sent[chain][cycle] = state[chain][0];
        scan_in[IN_BIT[chain]] = state[chain][0];
      end
      if (cycle % 2000 == 1999) begin
        $display("scan_shift: %0d cycles shifted", cycle + 1);
      end
    end

    // Compare the second chain length of output with the pattern shifted in
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = 0;
      first_error = -1;
      for (int cycle = LENGTH[chain]; cycle < 2 * LENGTH[chain]; cycle++) begin
        if (seen[chain][cycle] != (sent[chain][cycle - LENGTH[chain]] ^ INVERT[chain])) begin
          errors++;
          if (first_error < 0) begin
            first_error = cycle - LENGTH[chain];
          end
        end
      end
      if (errors == 0) begin
        result = INVERT[chain] ? "inverting" : "not inverting";
        $display("scan_shift: chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops, %0s, pass", chain,
                 IN_BIT[chain], OUT_BIT[chain], LENGTH[chain], result);
      end else begin
        lag = find_lag(chain);
        result = lag < 0 ? "pattern not seen at any shift" : $sformatf("pattern seen after %0d shifts", lag);
        failures++;
        $display("scan_shift: FAIL: chain %0d scan_in[%0d] to scan_out[%0d]: %0d flops, %0d of %0d bits wrong, first at bit %0d, %0s",
                 chain, IN_BIT[chain], OUT_BIT[chain], LENGTH[chain], errors, LENGTH[chain], first_error, result);
      end
    end

    if (failures == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
