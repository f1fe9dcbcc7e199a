module scan_shift #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  // shortest stretch of matching output that counts as a measured length
  localparam int MIN_MATCH = 64;

  int   expected [CHAINS];
  logic sent [CHAINS][$];
  logic seen [CHAINS][$];

  initial scan_in = '0;

  // Each chain gets its own maximal-length 31-bit sequence. A flop holds the complement of its
  // scan input, so a chain of length L returns the sequence delayed by L and inverted when L is odd.
  function automatic logic [30:0] advance(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // the smallest delay at which the output follows the input, or 0
  function automatic int measure(int chain);
    int cycles = sent[chain].size();
    for (int delay = 1; delay <= cycles - MIN_MATCH; delay++) begin
      bit follows = 1;
      for (int cycle = delay; cycle < cycles && follows; cycle++) begin
        follows = (seen[chain][cycle] === (sent[chain][cycle - delay] ^ logic'(delay % 2)));
      end
      if (follows) begin
        return delay;
      end
    end
    return 0;
  endfunction

  // Shift for the longest chain plus extra cycles (by default the longest chain again), then
  // compare every chain.
  task automatic run(output int failures);
    logic [30:0] state [CHAINS];
    int longest = 0;
    int extra = -1;
    int cycles;

    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      $sformat(name, "length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $fatal(1, "no expected length for chain %0d", chain);
      end
      longest = (expected[chain] > longest) ? expected[chain] : longest;
      state[chain] = 31'h1 + 31'(chain) * 31'h2468ACF;
      sent[chain].delete();
      seen[chain].delete();
    end
    void'($value$plusargs("extra=%d", extra));
    cycles = longest + ((extra < 0) ? longest : extra);

    // the output is sampled and the next bit driven half a period before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        state[chain] = advance(state[chain]);
        scan_in[chain] = state[chain][0];
        sent[chain].push_back(state[chain][0]);
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length = expected[chain];
      int checked = 0;
      int wrong = 0;
      int first_wrong = -1;
      int measured;

      for (int cycle = length; cycle < cycles; cycle++) begin
        checked++;
        if (seen[chain][cycle] !== (sent[chain][cycle - length] ^ logic'(length % 2))) begin
          wrong++;
          if (first_wrong < 0) begin
            first_wrong = cycle;
          end
        end
      end
      measured = wrong ? measure(chain) : length;
      if (wrong == 0 && checked > 0) begin
        $display("chain %2d: length %0d, %0d bits checked, %s, pass", chain, length, checked,
                 (length % 2) ? "inverted" : "not inverted");
      end else begin
        failures++;
        $display("chain %2d: length %0d expected, %0d of %0d bits wrong from cycle %0d, measured %s, FAIL",
                 chain, length, wrong, checked, first_wrong,
                 measured ? $sformatf("%0d", measured) : "none");
      end
    end
  endtask

endmodule
