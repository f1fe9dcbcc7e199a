module amu_spine_counter
  import amu_pkg::*;
#(
  parameter int INCREMENTS = BANKS + 1,
  parameter int LOOKUPS = BANKS + HOLD_DEPTH,
  localparam int GROUP_BITS = SOURCE_BITS / 2,
  localparam int GROUP_SIZE = 1 << GROUP_BITS,
  localparam int SELECT_BITS = 2 * GROUP_SIZE
) (
  input  logic                              clk,
  input  logic                              spine_reset,
  input  logic                              port_reset,
  input  logic                              scan_en,      // read by the assertions alone

  input  logic [INCREMENTS-1:0]             increment_valid,
  input  logic [INCREMENTS*SOURCE_BITS-1:0] increment_source,
  input  logic [SELECT_BITS-1:0]            late_select,
  input  logic [BANKS-1:0]                  decrement_valid,
  input  logic [BANKS*SOURCE_BITS-1:0]      decrement_source,

  input  logic [LOOKUPS-1:0]                lookup_valid,
  input  logic [LOOKUPS*SELECT_BITS-1:0]    lookup_select,
  input  logic [LOOKUPS*SOURCE_BITS-1:0]    lookup_next_source,
  input  logic [LOOKUPS*(INCREMENTS-1)-1:0] lookup_rewrite,
  output logic [LOOKUPS-1:0]                lookup_zero,

  input  logic [SOURCE_BITS-1:0]            read_source,
  output logic [COUNT_BITS-1:0]             read_count,
  output logic [$clog2(INCREMENTS+1)-1:0]   read_pending
);

  localparam int SOURCES = 1 << SOURCE_BITS;
  localparam int STEP_BITS = $clog2(INCREMENTS + 1);
  localparam int BEAT_PORTS = INCREMENTS - 1;
  localparam int HOLD_PORT = INCREMENTS - 1;

  logic [INCREMENTS-1:0]                  pending_valid;
  logic [INCREMENTS*SOURCE_BITS-1:0]      pending_source;
  logic [SOURCES-1:0][COUNT_BITS-1:0]     count;
  logic [SOURCES-1:0][COUNT_BITS-1:0]     next_count;
  logic [SOURCES-1:0]                     zero;
  logic [SOURCES-1:0][INCREMENTS-1:0]     pending_hit;
  logic [SOURCES-1:0][BANKS-1:0]          decrement_hit;
  logic [SOURCES-1:0]                     underflow;
  logic [SOURCES-1:0]                     overflow;
  logic [SELECT_BITS-1:0]                 pending_late_select;
  logic [BEAT_PORTS-1:0]                  port_in_flight;
  logic [LOOKUPS-1:0]                     next_in_flight;
  logic [LOOKUPS-1:0]                     in_flight;
  logic [LOOKUPS-1:0]                     late_match;
  logic [LOOKUPS-1:0]                     pending_match;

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
    pending_late_select <= late_select;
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

  // Increments of the beat lanes are compared with the sources the lookups will hold next cycle
  // and registered, which keeps the pending sources off the dispatch paths. A lookup that
  // lookup_rewrite points at beat lane k takes that lane's source, and the rewrite selects last.
  always_comb begin
    for (int lane = 0; lane < BEAT_PORTS; lane++) begin
      port_in_flight[lane] = 1'b0;
      for (int port = 0; port < BEAT_PORTS; port++) begin
        port_in_flight[lane] = port_in_flight[lane] ||
          (increment_valid[port] && (increment_source[port*SOURCE_BITS +: SOURCE_BITS] == increment_source[lane*SOURCE_BITS +: SOURCE_BITS]));
      end
    end
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      logic [BEAT_PORTS-1:0] rewrite;
      logic             kept_in_flight;
      rewrite = lookup_rewrite[lookup*BEAT_PORTS +: BEAT_PORTS];
      kept_in_flight = 1'b0;
      for (int port = 0; port < BEAT_PORTS; port++) begin
        kept_in_flight = kept_in_flight ||
          (increment_valid[port] && (increment_source[port*SOURCE_BITS +: SOURCE_BITS] == lookup_next_source[lookup*SOURCE_BITS +: SOURCE_BITS]));
      end
      next_in_flight[lookup] = (rewrite == '0) ? kept_in_flight : |(rewrite & port_in_flight);
    end
  end

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      in_flight <= '0;
    end else begin
      in_flight <= next_in_flight;
    end
  end

  // Lookups name their source by two one-hot halves, so the 64-way selection is two AND-OR
  // levels. The hold buffer's increment comes late from its selection, so it is compared once
  // pending, by its one-hot select, beside the zero flag's selection.
  always_comb begin
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      logic [GROUP_SIZE-1:0] high_select;
      logic [GROUP_SIZE-1:0] low_select;
      logic [GROUP_SIZE-1:0] group_zero;
      {high_select, low_select} = lookup_select[lookup*SELECT_BITS +: SELECT_BITS];
      for (int group = 0; group < GROUP_SIZE; group++) begin
        group_zero[group] = |(low_select & zero[group*GROUP_SIZE +: GROUP_SIZE]);
      end
      late_match[lookup] = pending_valid[HOLD_PORT] &&
        (|(high_select & pending_late_select[SELECT_BITS-1:GROUP_SIZE])) && (|(low_select & pending_late_select[GROUP_SIZE-1:0]));
      lookup_zero[lookup] = (|(high_select & group_zero)) && !in_flight[lookup] && !late_match[lookup];
    end
  end

  // COUNT register read: the count and its pending increments, which the reader adds
  assign read_count = count[read_source];

  always_comb begin
    read_pending = '0;
    for (int port = 0; port < INCREMENTS; port++) begin
      read_pending = read_pending + STEP_BITS'(pending_valid[port] && (pending_source[port*SOURCE_BITS +: SOURCE_BITS] == read_source));
    end
  end

  // in-flight flags against the pending increments
  always_comb begin
    for (int lookup = 0; lookup < LOOKUPS; lookup++) begin
      logic [GROUP_SIZE-1:0] high_select;
      logic [GROUP_SIZE-1:0] low_select;
      {high_select, low_select} = lookup_select[lookup*SELECT_BITS +: SELECT_BITS];
      pending_match[lookup] = 1'b0;
      for (int port = 0; port < INCREMENTS; port++) begin
        logic [SOURCE_BITS-1:0] source;
        source = pending_source[port*SOURCE_BITS +: SOURCE_BITS];
        pending_match[lookup] = pending_match[lookup] ||
          (pending_valid[port] && high_select[source[SOURCE_BITS-1:GROUP_BITS]] && low_select[source[GROUP_BITS-1:0]]);
      end
    end
  end

  in_flight_matches_pending : assert property (@(posedge clk) disable iff (port_reset || scan_en)
    (((in_flight | late_match) ^ pending_match) & lookup_valid) == '0);

  // count range
  count_in_range : assert property (@(posedge clk) disable iff (port_reset || scan_en) (underflow == '0) && (overflow == '0));

endmodule
