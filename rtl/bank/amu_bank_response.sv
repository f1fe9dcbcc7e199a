module amu_bank_response
  import amu_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  input  logic                        next_valid,
  input  logic [DATA_BITS-1:0]        next_data,
  input  logic [SOURCE_BITS-1:0]      next_source,
  input  logic [TAG_BITS-1:0]         next_tag,
  input  logic [BANK_STATUS_BITS-1:0] next_status,
  input  logic                        next_count,
  input  logic                        next_inv,
  input  logic [SOURCE_BITS-1:0]      next_inv_l1,

  output logic                        brsp_valid,
  output logic [DATA_BITS-1:0]        brsp_data,
  output logic [SOURCE_BITS-1:0]      brsp_source,
  output logic [TAG_BITS-1:0]         brsp_tag,
  output logic [BANK_STATUS_BITS-1:0] brsp_status,
  output logic                        brsp_count,
  output logic                        brsp_inv,
  output logic [SOURCE_BITS-1:0]      brsp_inv_l1
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      brsp_valid <= 1'b0;
    end else begin
      brsp_valid <= next_valid;
    end
  end

  // fields hold their last response while brsp_valid is low
  logic response_clk;

  amu_clock_gate u_response_gate (
    .clk(clk),
    .enable(next_valid),
    .scan_en(scan_en),
    .gated_clk(response_clk)
  );

  always_ff @(posedge response_clk) begin
    brsp_data <= next_data;
    brsp_source <= next_source;
    brsp_tag <= next_tag;
    brsp_status <= next_status;
    brsp_count <= next_count;
    brsp_inv <= next_inv;
    brsp_inv_l1 <= next_inv_l1;
  end

endmodule
