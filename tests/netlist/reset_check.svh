// Every flop and memory starts unknown. rst_n is low for reset_cycles rising edges with the
// inputs idle. The control outputs are sampled after every edge from the first one with rst_n
// high (H) on, and printed whenever they change.
task automatic reset_check(output int failures);
  int reset_cycles = 1;
  int watch_cycles = 64;
  int printed = 0;
  logic [$bits(control)-1:0] last;

  void'($value$plusargs("reset_cycles=%d", reset_cycles));
  void'($value$plusargs("watch_cycles=%d", watch_cycles));
  scan_en = 1'b0;
  rst_n = 1'b0;
  #(period_ns / 4);
  report_control("start");
  repeat (reset_cycles) begin
    @(posedge clk);
  end
  @(negedge clk);
  rst_n = 1'b1;
  $display("rst_n low for %0d cycles", reset_cycles);

  failures = 0;
  last = control;
  for (int cycle = 0; cycle < watch_cycles; cycle++) begin
    @(negedge clk);
    if ($isunknown(control)) begin
      failures++;
    end
    if ((cycle == 0 || control !== last) && printed < 16) begin
      printed++;
      report_control($sformatf("H+%0d", cycle));
    end
    last = control;
  end
  report_control($sformatf("H+%0d", watch_cycles - 1));
  $display("data outputs: %0d of %0d bits unknown at the end", $countbits(payload, 1'bx, 1'bz), $bits(payload));
endtask
