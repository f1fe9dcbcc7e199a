module top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import amu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_in;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // idle inputs, with both receivers ready
  logic req_valid = 1'b0;
  logic [BANKS-1:0] req_lane_valid = '0;
  logic [BANKS*SECTOR_BITS-1:0] req_sector = '0;
  logic [BANKS*OP_BITS-1:0] req_op = '0;
  logic [BANKS-1:0] req_wide = '0;
  logic [BANKS*2-1:0] req_order = '0;
  logic [BANKS*2-1:0] req_scope = '0;
  logic [BANKS*SOURCE_BITS-1:0] req_source = '0;
  logic [BANKS*SOURCE_BITS-1:0] req_owner = '0;
  logic [BANKS*TAG_BITS-1:0] req_tag = '0;
  logic [BANKS*DATA_BITS-1:0] req_data = '0;
  logic [BANKS*BE_BITS-1:0] req_be = '0;
  logic rsp_ready = 1'b1;
  logic inv_ready = 1'b1;

  // outputs
  logic req_ready;
  logic rsp_valid;
  logic [BANKS-1:0] rsp_lane_valid;
  logic [BANKS*SOURCE_BITS-1:0] rsp_source;
  logic [BANKS*TAG_BITS-1:0] rsp_tag;
  logic [BANKS*DATA_BITS-1:0] rsp_data;
  logic [BANKS*STATUS_BITS-1:0] rsp_status;
  logic inv_valid;
  logic [1:0] inv_slot_valid;
  logic [2*SOURCE_BITS-1:0] inv_l1;

  amu_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_lane_valid(req_lane_valid),
    .req_sector(req_sector),
    .req_op(req_op),
    .req_wide(req_wide),
    .req_order(req_order),
    .req_scope(req_scope),
    .req_source(req_source),
    .req_owner(req_owner),
    .req_tag(req_tag),
    .req_data(req_data),
    .req_be(req_be),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_lane_valid(rsp_lane_valid),
    .rsp_source(rsp_source),
    .rsp_tag(rsp_tag),
    .rsp_data(rsp_data),
    .rsp_status(rsp_status),
    .inv_valid(inv_valid),
    .inv_ready(inv_ready),
    .inv_slot_valid(inv_slot_valid),
    .inv_l1(inv_l1)
  );

  scan_shift #(.CHAINS(TOP_SCAN_CHAINS)) u_scan (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 10.0;

  // The bank chains pass straight through the top, so the scan pins of bank k follow top pins
  // [4k+7:4k+4]. Equal lengths alone would not show two banks swapped.
  logic [BANKS*BANK_SCAN_CHAINS-1:0] bank_scan_in;
  logic [BANKS*BANK_SCAN_CHAINS-1:0] bank_scan_out;
  int unfollowed [BANKS];

  assign bank_scan_in = {dut.u_bank3.scan_in, dut.u_bank2.scan_in, dut.u_bank1.scan_in, dut.u_bank0.scan_in};
  assign bank_scan_out = {dut.u_bank3.scan_out, dut.u_bank2.scan_out, dut.u_bank1.scan_out, dut.u_bank0.scan_out};

  always @(posedge clk) begin
    if (scan_en) begin
      #(period_ns / 4);
      for (int bank = 0; bank < BANKS; bank++) begin
        automatic int low = SPINE_SCAN_CHAINS + bank * BANK_SCAN_CHAINS;
        if (bank_scan_in[bank * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS] !== scan_in[low +: BANK_SCAN_CHAINS]
            || bank_scan_out[bank * BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS] !== scan_out[low +: BANK_SCAN_CHAINS]) begin
          unfollowed[bank]++;
        end
      end
    end
  end

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = ~clk;
    end
  end

  // control outputs, which must be known after reset
  logic [8:0] control;
  logic [BANKS*(SOURCE_BITS+TAG_BITS+DATA_BITS+STATUS_BITS)+2*SOURCE_BITS-1:0] payload;

  assign control = {req_ready, rsp_valid, rsp_lane_valid, inv_valid, inv_slot_valid};
  assign payload = {rsp_source, rsp_tag, rsp_data, rsp_status, inv_l1};

  task automatic report_control(input string label);
    $display("%s: req_ready %b rsp_valid %b rsp_lane_valid %b inv_valid %b inv_slot_valid %b",
             label, req_ready, rsp_valid, rsp_lane_valid, inv_valid, inv_slot_valid);
  endtask

  `include "reset_check.svh"

  initial begin
    int failures;

    if ($test$plusargs("scan")) begin
      scan_en = 1'b1;
      u_scan.run(failures);
      for (int bank = 0; bank < BANKS; bank++) begin
        $display("chain %2d to %2d: scan pins of u_bank%0d %s", SPINE_SCAN_CHAINS + bank * BANK_SCAN_CHAINS,
                 SPINE_SCAN_CHAINS + bank * BANK_SCAN_CHAINS + BANK_SCAN_CHAINS - 1, bank,
                 unfollowed[bank] ? $sformatf("differ from the top's in %0d cycles, FAIL", unfollowed[bank]) : "follow the top's, pass");
        failures += (unfollowed[bank] != 0);
      end
      $display("SCAN %s: %0d failed checks", failures ? "FAIL" : "PASS", failures);
      if (failures) begin
        $error("scan shift failed");
      end
    end else begin
      reset_check(failures);
      $display("RESET %s: %0d cycles with an unknown control output", failures ? "FAIL" : "PASS", failures);
      if (failures) begin
        $error("control output unknown after reset");
      end
    end
    $finish;
  end

endmodule
