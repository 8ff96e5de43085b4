module flc_scan_shift_tb;

  `include "scan_chains.svh"

  localparam real PERIOD_NS = 10.0;
  localparam int REPORT_LIMIT = 10;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    return longest;
  endfunction

  localparam int LONGEST = longest_chain();
  localparam int FLUSH_CYCLES = LONGEST + 8;
  localparam int PATTERN_CYCLES = 2 * LONGEST;
  localparam int CYCLES = FLUSH_CYCLES + PATTERN_CYCLES + LONGEST + 1;

  logic shift_clock = 1'b0;
  logic scan_enable = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  always #(PERIOD_NS / 2) shift_clock = ~shift_clock;

  // bits driven at each falling edge, per chain
  bit stream [CHAINS][CYCLES];

  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int reported = 0;

  initial begin
    int failures;

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= FLUSH_CYCLES && cycle < FLUSH_CYCLES + PATTERN_CYCLES) begin
          stream[chain][cycle] = $urandom_range(1, 0);
        end else begin
          stream[chain][cycle] = 1'b0;
        end
      end
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge shift_clock);

      // the bit driven LENGTH falling edges ago must be at the output now
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          logic expected;
          expected = stream[chain][cycle - LENGTH[chain]] ^ INVERT[chain];
          checked[chain]++;
          if ($isunknown(scan_out[chain])) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            wrong[chain]++;
          end
          if (scan_out[chain] !== expected && reported < REPORT_LIMIT) begin
            reported++;
            $display("ERROR chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
          end
        end
      end

      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = stream[chain][cycle];
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, invert %0d, %0d bits checked, %0d wrong, %0d unknown",
               chain, LENGTH[chain], INVERT[chain], checked[chain], wrong[chain], unknown[chain]);
      if (checked[chain] != CYCLES - LENGTH[chain] || wrong[chain] != 0 || unknown[chain] != 0) begin
        failures++;
      end
    end

    if (failures != 0) begin
      $error("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles at %0.1f ns", CHAINS, CYCLES, PERIOD_NS);
    end
    $finish;
  end

endmodule
