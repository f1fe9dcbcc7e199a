module bank_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import amu_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [BANK_SCAN_CHAINS-1:0] scan_in;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  // idle inputs
  logic breq_valid = 1'b0;
  logic [SECTOR_BITS-1:0] breq_sector = '0;
  logic [OP_BITS-1:0] breq_op = '0;
  logic breq_wide = 1'b0;
  logic [SOURCE_BITS-1:0] breq_source = '0;
  logic [TAG_BITS-1:0] breq_tag = '0;
  logic [DATA_BITS-1:0] breq_data = '0;
  logic [BE_BITS-1:0] breq_be = '0;
  logic breq_count = 1'b0;
  logic breq_inv = 1'b0;
  logic [SOURCE_BITS-1:0] breq_inv_l1 = '0;
  logic brsp_credit = 1'b0;

  // outputs
  logic breq_credit;
  logic brsp_valid;
  logic [DATA_BITS-1:0] brsp_data;
  logic [SOURCE_BITS-1:0] brsp_source;
  logic [TAG_BITS-1:0] brsp_tag;
  logic [BANK_STATUS_BITS-1:0] brsp_status;
  logic brsp_count;
  logic brsp_inv;
  logic [SOURCE_BITS-1:0] brsp_inv_l1;

  amu_bank dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .breq_valid(breq_valid),
    .breq_sector(breq_sector),
    .breq_op(breq_op),
    .breq_wide(breq_wide),
    .breq_source(breq_source),
    .breq_tag(breq_tag),
    .breq_data(breq_data),
    .breq_be(breq_be),
    .breq_count(breq_count),
    .breq_inv(breq_inv),
    .breq_inv_l1(breq_inv_l1),
    .breq_credit(breq_credit),
    .brsp_valid(brsp_valid),
    .brsp_data(brsp_data),
    .brsp_source(brsp_source),
    .brsp_tag(brsp_tag),
    .brsp_status(brsp_status),
    .brsp_count(brsp_count),
    .brsp_inv(brsp_inv),
    .brsp_inv_l1(brsp_inv_l1),
    .brsp_credit(brsp_credit)
  );

  scan_shift #(.CHAINS(BANK_SCAN_CHAINS)) u_scan (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  real period_ns = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = ~clk;
    end
  end

  // control outputs, which must be known after reset
  logic [1:0] control;
  logic [DATA_BITS+SOURCE_BITS+TAG_BITS+BANK_STATUS_BITS+SOURCE_BITS+2-1:0] payload;

  assign control = {breq_credit, brsp_valid};
  assign payload = {brsp_data, brsp_source, brsp_tag, brsp_status, brsp_count, brsp_inv, brsp_inv_l1};

  task automatic report_control(input string label);
    $display("%s: breq_credit %b brsp_valid %b", label, breq_credit, brsp_valid);
  endtask

  `include "reset_check.svh"

  initial begin
    int failures;

    if ($test$plusargs("scan")) begin
      scan_en = 1'b1;
      u_scan.run(failures);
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
