module amu_bank_hazard
  import amu_pkg::*;
#(
  parameter int ENTRIES = REQBUF_ENTRIES,
  parameter int INDEX_BITS = $clog2(REQBUF_ENTRIES),
  parameter int LATE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,      // read by the assertions alone

  input  logic [ENTRIES-1:0]             in_use,

  // arriving request, in the input register cycle
  input  logic                           alloc_valid,
  input  logic [INDEX_BITS-1:0]          alloc_index,
  input  logic [SECTOR_BITS-1:0]         alloc_sector,
  input  logic [OP_BITS-1:0]             alloc_op,

  // issue of this cycle, the oldest eligible entry unless the candidate goes
  input  logic                           grant_forward,
  input  logic [ENTRIES-1:0]             oldest,

  // the atomic that may hand its result on, issued 1 + LATE cycles ago
  input  logic                           forward_source_valid,
  output logic                           candidate_valid,
  output logic [INDEX_BITS-1:0]          candidate_index,

  // entry leaving the buffer
  input  logic                           free_valid,
  input  logic [INDEX_BITS-1:0]          free_index,

  output logic [ENTRIES-1:0]             pending,
  output logic [ENTRIES-1:0]             needs_read,
  output logic [ENTRIES-1:0]             write_class,
  output logic [ENTRIES-1:0]             needs_response,
  output logic [ENTRIES-1:0]             atomic,
  output logic [ENTRIES*SECTOR_BITS-1:0] sector_table
);

  logic [ENTRIES-1:0][SECTOR_BITS-1:0] sector;
  logic [ENTRIES-1:0][INDEX_BITS-1:0]  successor;
  logic [ENTRIES-1:0]                  has_successor;
  logic [ENTRIES-1:0]                  successor_atomic;
  logic [ENTRIES-1:0]                  tail;
  logic [ENTRIES-1:0]                  ready;
  logic [ENTRIES-1:0]                  issued;
  logic [ENTRIES-1:0]                  read_class;

  assign sector_table = sector;
  assign pending = in_use & ready & ~issued;
  assign read_class = needs_read & ~write_class;

  // class of the arriving request
  logic alloc_chained;
  logic alloc_atomic;
  logic alloc_needs_read;
  logic alloc_write_class;

  assign alloc_atomic = is_atomic(alloc_op);
  assign alloc_chained = (alloc_op <= OP_CAS);
  assign alloc_needs_read = (alloc_op == OP_READ) || (alloc_op == OP_WRITE) || alloc_atomic;
  assign alloc_write_class = (alloc_op == OP_FILL) || (alloc_op == OP_WRITE) || alloc_atomic;

  // sector compare against the youngest request of every chain
  logic [ENTRIES-1:0] free_onehot;
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] released;
  logic               alloc_ready;

  always_comb begin
    free_onehot = '0;
    free_onehot[free_index] = free_valid;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_match
    assign match[entry] = alloc_valid && alloc_chained && in_use[entry] && tail[entry] && !free_onehot[entry] && (sector[entry] == alloc_sector);
  end

  // a read lets its successor go once it has issued
  assign released = read_class & (issued | (oldest & {ENTRIES{!grant_forward}}));
  assign alloc_ready = !(|(match & ~released));

  // wake-up by an issued read and by a freed write
  logic [INDEX_BITS-1:0] grant_successor;
  logic                  grant_wakes;
  logic [ENTRIES-1:0]    wake;

  always_comb begin
    grant_successor = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant_successor = grant_successor | ({INDEX_BITS{oldest[entry]}} & successor[entry]);
    end
  end

  assign grant_wakes = !grant_forward && (|(oldest & read_class & has_successor));

  always_comb begin
    wake = '0;
    wake[grant_successor] = grant_wakes;
    if (free_valid && write_class[free_index] && has_successor[free_index]) begin
      wake[successor[free_index]] = 1'b1;
    end
  end

  // issued entries of the last cycles, one-hot, for a short candidate path
  logic [ENTRIES-1:0] issue_onehot;
  logic [ENTRIES-1:0] issued_last;
  logic [ENTRIES-1:0] forward_source;

  always_ff @(posedge clk) begin
    issued_last <= issue_onehot;
  end

  if (LATE == 1) begin : g_two_back
    logic [ENTRIES-1:0] issued_before;

    always_ff @(posedge clk) begin
      issued_before <= issued_last;
    end

    assign forward_source = issued_before;
  end else begin : g_one_back
    assign forward_source = issued_last;
  end

  // forwarding candidate, the waiting atomic behind that one
  always_comb begin
    candidate_index = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      candidate_index = candidate_index | ({INDEX_BITS{forward_source[entry]}} & successor[entry]);
    end
  end

  assign candidate_valid = forward_source_valid && (|(forward_source & has_successor & successor_atomic));

  always_comb begin
    issue_onehot = '0;
    if (grant_forward) begin
      issue_onehot[candidate_index] = 1'b1;
    end else begin
      issue_onehot = oldest;
    end
  end

  // entry state, meaningful only while the entry is in use
  logic [ENTRIES-1:0] alloc_onehot;

  always_comb begin
    alloc_onehot = '0;
    alloc_onehot[alloc_index] = alloc_valid;
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    always_ff @(posedge clk) begin
      if (alloc_onehot[entry]) begin
        sector[entry] <= alloc_sector;
        needs_read[entry] <= alloc_needs_read;
        write_class[entry] <= alloc_write_class;
        needs_response[entry] <= (alloc_op != OP_FILL);
        atomic[entry] <= alloc_atomic;
        tail[entry] <= alloc_chained;
        ready[entry] <= alloc_ready;
        issued[entry] <= 1'b0;
        has_successor[entry] <= 1'b0;
      end else begin
        if (match[entry]) begin
          tail[entry] <= 1'b0;
          has_successor[entry] <= 1'b1;
          successor[entry] <= alloc_index;
          successor_atomic[entry] <= alloc_atomic;
        end
        if (wake[entry]) begin
          ready[entry] <= 1'b1;
        end
        if (issue_onehot[entry]) begin
          issued[entry] <= 1'b1;
        end
      end
    end
  end

`ifndef SYNTHESIS
  // The bank's rst_n comes from registers of the spine, which hold no defined value before the
  // first reset and hold scan data after a shift, so the checks start once a reset has been seen
  // after power-up or the last shift.
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= !scan_en && (reset_seen || !rst_n);

  // at most one younger request per chain, and nothing issues twice
  a_match_onehot : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(match));
  a_issue_pending : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !grant_forward |-> ((oldest & ~pending) == '0));
  a_source_onehot : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) forward_source_valid |-> $onehot(forward_source));
`endif

endmodule
