module amu_bank_alu
  import amu_pkg::*;
#(
  parameter int LANES = 8
) (
  input  logic [OP_BITS-1:0]    op,
  input  logic                  wide,
  input  logic                  compare_enable,
  input  logic [LANES*32-1:0]   old_value,
  input  logic [LANES*32-1:0]   payload,
  input  logic [127:0]          compare,
  input  logic [LANES*4-1:0]    byte_enable,
  output logic [LANES*32-1:0]   new_value
);

  localparam int PAIRS = LANES / 2;

  // operation decode
  logic op_add;
  logic op_and;
  logic op_or;
  logic op_xor;
  logic op_min;
  logic op_max;
  logic op_signed;
  logic op_exchange;
  logic op_cas;
  logic op_write;
  logic op_fill;

  assign op_add = (op == OP_ADD);
  assign op_and = (op == OP_AND);
  assign op_or = (op == OP_OR);
  assign op_xor = (op == OP_XOR);
  assign op_min = (op == OP_SMIN) || (op == OP_UMIN);
  assign op_max = (op == OP_SMAX) || (op == OP_UMAX);
  assign op_signed = (op == OP_SMIN) || (op == OP_SMAX);
  assign op_exchange = (op == OP_XCHG);
  assign op_cas = (op == OP_CAS);
  assign op_write = (op == OP_WRITE);
  assign op_fill = (op == OP_FILL);

  // lane pairs, one 64-bit word or two 32-bit words
  for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
    logic [1:0][31:0] a;
    logic [1:0][31:0] b;
    logic [1:0][31:0] c;
    logic [1:0][3:0]  enable;
    logic [64:0]      sum_wide;
    logic [1:0][31:0] sum;
    logic             upper_equal;
    logic [1:0]       compare_equal;
    logic [1:0]       below;
    logic [1:0]       less32;
    logic             less64;
    logic [1:0]       word_enable;

    assign a = old_value[pair * 64 +: 64];
    assign b = payload[pair * 64 +: 64];
    assign enable = byte_enable[pair * 8 +: 8];

    // compare values come from the upper payload half
    if (pair < 2) begin : g_compare
      assign c = compare[pair * 64 +: 64];
    end else begin : g_no_compare
      assign c = '0;
    end

    // one 65-bit add, whose middle bit passes the carry for 64-bit words and stops it otherwise
    assign sum_wide = {a[1], wide, a[0]} + {b[1], 1'b0, b[0]};
    assign sum[0] = sum_wide[31:0];
    assign sum[1] = sum_wide[64:33];

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane_compare
      assign compare_equal[lane] = (c[lane] == a[lane]);
      assign below[lane] = (a[lane] < b[lane]);
      assign less32[lane] = (op_signed && (a[lane][31] != b[lane][31])) ? a[lane][31] : below[lane];
      assign word_enable[lane] = &enable[lane];
    end

    assign upper_equal = (a[1] == b[1]);
    assign less64 = less32[1] || (upper_equal && below[0]);

    for (genvar lane = 0; lane < 2; lane++) begin : g_lane
      logic        less;
      logic        swap;
      logic        takes_part;
      logic [31:0] result;
      logic [31:0] merged;
      logic [31:0] lane_new;

      assign less = wide ? less64 : less32[lane];
      assign swap = compare_enable && (pair < 2) && (wide ? (&compare_equal) : compare_equal[lane]);
      assign takes_part = wide ? (&word_enable) : word_enable[lane];

      always_comb begin
        result = a[lane];
        if (op_add) begin
          result = sum[lane];
        end else if (op_and) begin
          result = a[lane] & b[lane];
        end else if (op_or) begin
          result = a[lane] | b[lane];
        end else if (op_xor) begin
          result = a[lane] ^ b[lane];
        end else if (op_min) begin
          result = less ? a[lane] : b[lane];
        end else if (op_max) begin
          result = less ? b[lane] : a[lane];
        end else if (op_exchange) begin
          result = b[lane];
        end else if (op_cas) begin
          result = swap ? b[lane] : a[lane];
        end
      end

      for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
        assign merged[byte_index * 8 +: 8] = enable[lane][byte_index] ? b[lane][byte_index * 8 +: 8] : a[lane][byte_index * 8 +: 8];
      end

      always_comb begin
        if (op_fill) begin
          lane_new = b[lane];
        end else if (op_write) begin
          lane_new = merged;
        end else if (takes_part) begin
          lane_new = result;
        end else begin
          lane_new = a[lane];
        end
      end

      assign new_value[pair * 64 + lane * 32 +: 32] = lane_new;
    end
  end

endmodule
