module amu_bank_input
  import amu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   breq_valid,
  input  logic [SECTOR_BITS-1:0] breq_sector,
  input  logic [OP_BITS-1:0]     breq_op,
  input  logic                   breq_wide,
  input  logic [SOURCE_BITS-1:0] breq_source,
  input  logic [TAG_BITS-1:0]    breq_tag,
  input  logic [DATA_BITS-1:0]   breq_data,
  input  logic [BE_BITS-1:0]     breq_be,
  input  logic                   breq_count,
  input  logic                   breq_inv,
  input  logic [SOURCE_BITS-1:0] breq_inv_l1,
  input  logic                   brsp_credit,

  output logic                   request_valid,
  output logic [SECTOR_BITS-1:0] request_sector,
  output logic [OP_BITS-1:0]     request_op,
  output logic                   request_wide,
  output logic [SOURCE_BITS-1:0] request_source,
  output logic [TAG_BITS-1:0]    request_tag,
  output logic [DATA_BITS-1:0]   request_data,
  output logic [BE_BITS-1:0]     request_be,
  output logic                   request_count,
  output logic                   request_inv,
  output logic [SOURCE_BITS-1:0] request_inv_l1,
  output logic                   response_credit
);

  // control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      response_credit <= 1'b0;
    end else begin
      request_valid <= breq_valid;
      response_credit <= brsp_credit;
    end
  end

  // payload, loaded every cycle so that the ports see a flop and nothing else
  always_ff @(posedge clk) begin
    request_sector <= breq_sector;
    request_op <= breq_op;
    request_wide <= breq_wide;
    request_source <= breq_source;
    request_tag <= breq_tag;
    request_data <= breq_data;
    request_be <= breq_be;
    request_count <= breq_count;
    request_inv <= breq_inv;
    request_inv_l1 <= breq_inv_l1;
  end

endmodule
