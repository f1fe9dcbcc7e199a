module amu_bank_execute
  import amu_pkg::*;
#(
  parameter int ALU_LANES = 8,
  parameter int LATE = 0
) (
  input  logic                         clk,
  input  logic                         scan_en,

  input  logic                         lower_valid,
  input  logic                         lower_forward,
  input  logic                         lower_write,
  input  logic                         lower_response,
  input  logic                         upper_valid,
  input  logic                         upper_forward,
  input  logic                         upper_write,
  input  logic                         upper_response,

  // request fields, valid in the lower stage
  input  logic [OP_BITS-1:0]           op,
  input  logic                         wide,
  input  logic [DATA_BITS-1:0]         payload,
  input  logic [BE_BITS-1:0]           byte_enable,
  input  logic [SOURCE_BITS-1:0]       source,
  input  logic [TAG_BITS-1:0]          tag,
  input  logic                         count,
  input  logic                         inv,
  input  logic [SOURCE_BITS-1:0]       inv_l1,
  input  logic [31:0]                  config_value,
  input  logic                         config_error,

  // sector halves of both groups, and the group that was read
  input  logic [1:0][DATA_BITS/2-1:0]  lower_data,
  input  logic [1:0]                   lower_read,
  input  logic [1:0][DATA_BITS/2-1:0]  upper_data,
  input  logic [1:0]                   upper_read,

  output logic [DATA_BITS-1:0]         result,

  output logic                         response_valid,
  output logic [DATA_BITS-1:0]         response_data,
  output logic [SOURCE_BITS-1:0]       response_source,
  output logic [TAG_BITS-1:0]          response_tag,
  output logic [BANK_STATUS_BITS-1:0]  response_status,
  output logic                         response_count,
  output logic                         response_inv,
  output logic [SOURCE_BITS-1:0]       response_inv_l1
);

  localparam int HALF = DATA_BITS / 2;
  localparam int ALU_BITS = ALU_LANES * 32;

  // reads and atomics answer with the sector as it was before
  logic                        returns_old;
  logic [BANK_STATUS_BITS-1:0] status;

  assign returns_old = (op == OP_READ) || is_atomic(op);
  assign status = config_error ? STATUS_ERROR : STATUS_OK;

  logic [ALU_BITS-1:0] alu_old;
  logic [ALU_BITS-1:0] alu_payload;
  logic [ALU_BITS/8-1:0] alu_enable;
  logic [OP_BITS-1:0]  alu_op;
  logic                alu_wide;
  logic                alu_compare;
  logic [ALU_BITS-1:0] alu_new;

  // operand select in one and-or level: group 0, group 1 or the result register
  logic [DATA_BITS-1:0] result_value;
  logic [HALF-1:0]      lower_old;
  logic [HALF-1:0]      upper_old;

  assign lower_old = (lower_data[0] & {HALF{lower_read[0]}}) | (lower_data[1] & {HALF{lower_read[1]}}) | (result_value[HALF-1:0] & {HALF{lower_forward}});
  assign upper_old = (upper_data[0] & {HALF{upper_read[0]}}) | (upper_data[1] & {HALF{upper_read[1]}}) | (result_value[DATA_BITS-1:HALF] & {HALF{upper_forward}});
  assign result = result_value;

  amu_bank_alu #(
    .LANES(ALU_LANES)
  ) u_alu (
    .op(alu_op),
    .wide(alu_wide),
    .compare_enable(alu_compare),
    .old_value(alu_old),
    .payload(alu_payload),
    .compare(payload[DATA_BITS-1:HALF]),
    .byte_enable(alu_enable),
    .new_value(alu_new)
  );

  if (LATE == 0) begin : g_one_pass
    logic [DATA_BITS-1:0] old_value;
    logic                 result_clk;

    // the forwarding loop: result register, operand select, ALU, result register
    assign old_value = {upper_old, lower_old};
    assign alu_old = old_value;
    assign alu_payload = payload;
    assign alu_enable = byte_enable;
    assign alu_op = op;
    assign alu_wide = wide;
    assign alu_compare = 1'b1;

    amu_clock_gate u_result_gate (
      .clk(clk),
      .enable(lower_valid && lower_write),
      .scan_en(scan_en),
      .gated_clk(result_clk)
    );

    always_ff @(posedge result_clk) begin
      result_value <= alu_new;
    end

    assign response_valid = lower_valid && lower_response;
    assign response_data = returns_old ? old_value : {{(DATA_BITS - 32){1'b0}}, config_value};
    assign response_source = source;
    assign response_tag = tag;
    assign response_status = status;
    assign response_count = count;
    assign response_inv = inv;
    assign response_inv_l1 = inv_l1;

    // with one pass both stage views are the same records
    a_one_pass : assert property (@(posedge clk) (upper_valid === lower_valid) && (upper_forward === lower_forward) && (upper_write === lower_write) && (upper_response === lower_response));
  end else begin : g_two_pass
    logic            upper_pass;
    logic [HALF-1:0] lower_result;
    logic [HALF-1:0] upper_result;

    assign upper_pass = upper_valid && upper_write;

    // upper half operands, held for one cycle
    logic                  hold_clk;
    logic [OP_BITS-1:0]    held_op;
    logic                  held_wide;
    logic [HALF-1:0]       held_payload;
    logic [BE_BITS/2-1:0]  held_enable;

    amu_clock_gate u_hold_gate (
      .clk(clk),
      .enable(lower_valid && lower_write),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      held_op <= op;
      held_wide <= wide;
      held_payload <= payload[DATA_BITS-1:HALF];
      held_enable <= byte_enable[BE_BITS-1:BE_BITS/2];
    end

    // one ALU, lower half in the first pass and upper half in the second
    assign alu_old = upper_pass ? upper_old : lower_old;
    assign alu_payload = upper_pass ? held_payload : payload[HALF-1:0];
    assign alu_enable = upper_pass ? held_enable : byte_enable[BE_BITS/2-1:0];
    assign alu_op = upper_pass ? held_op : op;
    assign alu_wide = upper_pass ? held_wide : wide;
    assign alu_compare = !upper_pass;

    logic lower_result_clk;
    logic upper_result_clk;

    amu_clock_gate u_lower_result_gate (
      .clk(clk),
      .enable(lower_valid && lower_write),
      .scan_en(scan_en),
      .gated_clk(lower_result_clk)
    );

    amu_clock_gate u_upper_result_gate (
      .clk(clk),
      .enable(upper_pass),
      .scan_en(scan_en),
      .gated_clk(upper_result_clk)
    );

    always_ff @(posedge lower_result_clk) begin
      lower_result <= alu_new;
    end

    always_ff @(posedge upper_result_clk) begin
      upper_result <= alu_new;
    end

    assign result_value = {upper_result, lower_result};

    // lower half of the response, held until the upper half is read
    logic                        answer_clk;
    logic                        held_returns_old;
    logic [HALF-1:0]             held_data;
    logic [SOURCE_BITS-1:0]      held_source;
    logic [TAG_BITS-1:0]         held_tag;
    logic [BANK_STATUS_BITS-1:0] held_status;
    logic                        held_count;
    logic                        held_inv;
    logic [SOURCE_BITS-1:0]      held_inv_l1;

    amu_clock_gate u_answer_gate (
      .clk(clk),
      .enable(lower_valid && lower_response),
      .scan_en(scan_en),
      .gated_clk(answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      held_returns_old <= returns_old;
      held_data <= returns_old ? lower_old : {{(HALF - 32){1'b0}}, config_value};
      held_source <= source;
      held_tag <= tag;
      held_status <= status;
      held_count <= count;
      held_inv <= inv;
      held_inv_l1 <= inv_l1;
    end

    assign response_valid = upper_valid && upper_response;
    assign response_data = {held_returns_old ? upper_old : {HALF{1'b0}}, held_data};
    assign response_source = held_source;
    assign response_tag = held_tag;
    assign response_status = held_status;
    assign response_count = held_count;
    assign response_inv = held_inv;
    assign response_inv_l1 = held_inv_l1;
  end

endmodule
