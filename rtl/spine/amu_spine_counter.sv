module amu_spine_counter
  import amu_pkg::*;
#(
  parameter int INCREMENTS = BANKS + 1,
  parameter int LOOKUPS = BANKS + HOLD_DEPTH
) (
  input  logic                              clk,
  input  logic                              spine_reset,

  input  logic [INCREMENTS-1:0]             increment_valid,
  input  logic [INCREMENTS*SOURCE_BITS-1:0] increment_source,
  input  logic [BANKS-1:0]                  decrement_valid,
  input  logic [BANKS*SOURCE_BITS-1:0]      decrement_source,

  input  logic [LOOKUPS*SOURCE_BITS-1:0]    lookup_source,
  output logic [LOOKUPS-1:0]                lookup_zero,

  input  logic [SOURCE_BITS-1:0]            read_source,
  output logic [COUNT_BITS-1:0]             read_count
);

  localparam int SOURCES = 1 << SOURCE_BITS;
  localparam int STEP_BITS = $clog2(INCREMENTS + 1);

  logic [INCREMENTS-1:0]                  pending_valid;
  logic [INCREMENTS*SOURCE_BITS-1:0]      pending_source;
  logic [SOURCES-1:0][COUNT_BITS-1:0]     count;
  logic [SOURCES-1:0][COUNT_BITS-1:0]     next_count;
  logic [SOURCES-1:0]                     zero;
  logic [SOURCES-1:0][INCREMENTS-1:0]     pending_hit;
  logic [SOURCES-1:0][BANKS-1:0]          decrement_hit;
  logic [SOURCES-1:0]                     underflow;
  logic [SOURCES-1:0]                     overflow;

  // Increments are applied a cycle after dispatch to keep the dispatch logic off the adders,
  // so every lookup and the COUNT read add the pending ones.
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= increment_valid;
    end
  end

  always_ff @(posedge clk) begin
    pending_source <= increment_source;
  end

  // per-source update
  always_comb begin
    for (int source = 0; source < SOURCES; source++) begin
      logic [STEP_BITS-1:0] up;
      logic [STEP_BITS-1:0] down;
      up = '0;
      down = '0;
      for (int port = 0; port < INCREMENTS; port++) begin
        pending_hit[source][port] = pending_valid[port] && (pending_source[port*SOURCE_BITS +: SOURCE_BITS] == SOURCE_BITS'(source));
        up = up + STEP_BITS'(pending_hit[source][port]);
      end
      for (int bank = 0; bank < BANKS; bank++) begin
        decrement_hit[source][bank] = decrement_valid[bank] && (decrement_source[bank*SOURCE_BITS +: SOURCE_BITS] == SOURCE_BITS'(source));
        down = down + STEP_BITS'(decrement_hit[source][bank]);
      end
      next_count[source] = count[source] + COUNT_BITS'(up) - COUNT_BITS'(down);
      underflow[source] = ({1'b0, count[source]} + (COUNT_BITS + 1)'(up)) < (COUNT_BITS + 1)'(down);
      overflow[source] = ({1'b0, count[source]} + (COUNT_BITS + 1)'(up)) > ((COUNT_BITS + 1)'((1 << COUNT_BITS) - 1) + (COUNT_BITS + 1)'(down));
    end
  end

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      count <= '0;
      zero <= '1;
    end else begin
      count <= next_count;
      for (int source = 0; source < SOURCES; source++) begin
        zero[source] <= (next_count[source] == '0);
      end
    end
  end

  // zero lookups
  always_comb begin
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      logic [SOURCE_BITS-1:0] wanted;
      logic                   in_flight;
      wanted = lookup_source[lookup*SOURCE_BITS +: SOURCE_BITS];
      in_flight = 1'b0;
      for (int port = 0; port < INCREMENTS; port++) begin
        in_flight = in_flight || (pending_valid[port] && (pending_source[port*SOURCE_BITS +: SOURCE_BITS] == wanted));
      end
      lookup_zero[lookup] = zero[wanted] && !in_flight;
    end
  end

  // COUNT register read
  always_comb begin
    read_count = count[read_source];
    for (int port = 0; port < INCREMENTS; port++) begin
      read_count = read_count + COUNT_BITS'(pending_valid[port] && (pending_source[port*SOURCE_BITS +: SOURCE_BITS] == read_source));
    end
  end

  // count range
  count_in_range : assert property (@(posedge clk) disable iff (spine_reset) (underflow == '0) && (overflow == '0));

endmodule
