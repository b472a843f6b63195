// Scan flush of a final netlist in shift mode, every chain at once
`timescale 1ns/1ps

module flush_tb;

  `include "chains.svh"

  logic              clock = 1'b0;
  logic              reset_n = 1'b0;
  logic              scan_en = 1'b0;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  `include "level.svh"

  // 100 MHz shift clock
  always #5 clock = ~clock;

  logic [31:0] state [CHAINS];
  logic        sent [CHAINS][CYCLES];
  int          wrong [CHAINS];
  int          first_wrong [CHAINS];
  int          failed;

  function automatic logic [31:0] next_state(input logic [31:0] value);
    logic [31:0] result;
    result = value ^ (value << 13);
    result = result ^ (result >> 17);
    result = result ^ (result << 5);
    return result;
  endfunction

  initial begin
    for (int i = 0; i < CHAINS; i++) begin
      state[i] = 32'h1234_5678 + 32'h0101_0101 * i;
      wrong[i] = 0;
      first_wrong[i] = -1;
    end

    // Reset in test mode, then shift
    repeat (8) @(negedge clock);
    reset_n = 1'b1;
    repeat (2) @(negedge clock);
    scan_en = 1'b1;

    // Each chain gets its own pattern. At every falling edge the output is compared with
    // the bit sent LENGTH cycles earlier, inverted once for each inversion on the way.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clock);
      for (int i = 0; i < CHAINS; i++) begin
        if (TRACED[i] && cycle >= LENGTH[i] && scan_out[i] !== (sent[i][cycle - LENGTH[i]] ^ INVERTED[i])) begin
          if (wrong[i] == 0) begin
            first_wrong[i] = cycle;
          end
          wrong[i]++;
        end
        state[i] = next_state(state[i]);
        sent[i][cycle] = state[i][0];
        scan_in[i] = state[i][0];
      end
    end

    // One line per chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!TRACED[i]) begin
        $display("chain %0d: %0d flops, %0d inversions, trace broken, FAIL", i, LENGTH[i], INVERSIONS[i]);
        failed++;
      end else if (wrong[i] > 0) begin
        $display("chain %0d: %0d flops, %0d inversions, %0d of %0d bits wrong from cycle %0d, FAIL",
                 i, LENGTH[i], INVERSIONS[i], wrong[i], CYCLES - LENGTH[i], first_wrong[i]);
        failed++;
      end else begin
        $display("chain %0d: %0d flops, %0d inversions, %0d bits checked, PASS",
                 i, LENGTH[i], INVERSIONS[i], CYCLES - LENGTH[i]);
      end
    end
    $display("shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
