module amu_bank_issue
  import amu_pkg::*;
#(
  parameter int ENTRIES = REQBUF_ENTRIES,
  parameter int INDEX_BITS = $clog2(REQBUF_ENTRIES),
  parameter int LATE = 0
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,      // read by the assertions alone

  input  logic                           alloc_valid,
  input  logic [INDEX_BITS-1:0]          alloc_index,

  input  logic [ENTRIES-1:0]             pending,
  input  logic [ENTRIES-1:0]             needs_read,
  input  logic [ENTRIES-1:0]             write_class,
  input  logic [ENTRIES-1:0]             needs_response,
  input  logic [ENTRIES-1:0]             atomic,
  input  logic [ENTRIES*SECTOR_BITS-1:0] sector_table,

  input  logic                           candidate_valid,
  input  logic [INDEX_BITS-1:0]          candidate_index,
  input  logic                           forward_enable,
  input  logic                           response_credit,

  // issue of this cycle
  output logic                           grant_valid,
  output logic                           grant_forward,
  output logic [ENTRIES-1:0]             oldest,
  output logic [INDEX_BITS-1:0]          grant_index,
  output logic                           grant_read,
  output logic [SECTOR_BITS-1:0]         grant_sector,

  // issue plus one plus LATE: the atomic whose result can be forwarded
  output logic                           forward_source_valid,

  // issue plus two: lower half of the execute stage
  output logic                           lower_valid,
  output logic                           lower_forward,
  output logic                           lower_write,
  output logic                           lower_response,

  // issue plus two plus LATE: upper half, response, write-back and release
  output logic                           upper_valid,
  output logic                           upper_forward,
  output logic                           upper_write,
  output logic                           upper_response,
  output logic [INDEX_BITS-1:0]          upper_index,
  output logic [SECTOR_BITS-1:0]         upper_sector
);

  localparam int STAGES = 3;
  localparam int CREDIT_BITS = $clog2(RSP_QUEUE_DEPTH + 1);
  localparam int WRITE_RUN_LIMIT = 4;

  logic [SECTOR_BITS-1:0] sector [ENTRIES];

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_sector
    assign sector[entry] = sector_table[entry * SECTOR_BITS +: SECTOR_BITS];
  end

  // pipeline records, index 1 is the cycle after issue
  logic                   stage_valid [1:STAGES];
  logic [INDEX_BITS-1:0]  stage_index [1:STAGES];
  logic [SECTOR_BITS-1:0] stage_sector [1:STAGES];
  logic                   stage_forward [1:STAGES];
  logic                   stage_write [1:STAGES];
  logic                   stage_response [1:STAGES];
  logic                   stage_atomic [1:STAGES];

  // response credits
  logic [CREDIT_BITS-1:0] credits;
  logic                   credit_ok;

  assign credit_ok = (credits != '0);

  // data-macro port and ALU occupancy
  logic read_slot_busy;
  logic alu_busy;

  assign read_slot_busy = upper_valid && upper_write;

  if (LATE == 1) begin : g_alu_two_cycles
    assign alu_busy = stage_valid[1] && stage_write[1];
  end else begin : g_alu_one_cycle
    assign alu_busy = 1'b0;
  end

  // starvation bound
  // fills count as well as forwarded atomics, because both take a write slot without a read
  logic [2:0]         write_run;
  logic               write_run_full;
  logic [ENTRIES-1:0] fill;

  assign write_run_full = (write_run == 3'(WRITE_RUN_LIMIT));
  assign fill = write_class & ~needs_read;

  logic [ENTRIES-1:0] eligible;

  assign eligible = pending & ~(needs_read & {ENTRIES{read_slot_busy}}) & ~(needs_response & {ENTRIES{!credit_ok}}) & ~(write_class & {ENTRIES{alu_busy}}) & ~(fill & {ENTRIES{write_run_full}});

  amu_bank_age #(
    .ENTRIES(ENTRIES),
    .INDEX_BITS(INDEX_BITS)
  ) u_age (
    .clk(clk),
    .alloc_valid(alloc_valid),
    .alloc_index(alloc_index),
    .request(eligible),
    .oldest(oldest)
  );

  // fields of the oldest eligible entry
  logic [INDEX_BITS-1:0]  oldest_index;
  logic [SECTOR_BITS-1:0] oldest_sector;

  always_comb begin
    oldest_index = '0;
    oldest_sector = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      oldest_index = oldest_index | ({INDEX_BITS{oldest[entry]}} & INDEX_BITS'(entry));
      oldest_sector = oldest_sector | ({SECTOR_BITS{oldest[entry]}} & sector[entry]);
    end
  end

  // forwarding goes first
  logic forward_go;
  logic port_waiting;

  assign forward_go = candidate_valid && forward_enable && credit_ok && !write_run_full;
  assign port_waiting = |(pending & needs_read & {ENTRIES{credit_ok}});

  assign grant_forward = forward_go;
  assign grant_valid = forward_go || (|eligible);
  assign grant_index = forward_go ? candidate_index : oldest_index;
  assign grant_sector = forward_go ? stage_sector[1 + LATE] : oldest_sector;
  assign grant_read = !forward_go && (|(oldest & needs_read));

  logic grant_write;
  logic grant_response;
  logic grant_atomic;

  assign grant_write = forward_go || (|(oldest & write_class));
  assign grant_response = forward_go || (|(oldest & needs_response));
  assign grant_atomic = forward_go || (|(oldest & atomic));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_run <= 3'd0;
    end else if (grant_valid && grant_write && !grant_read) begin
      if (!port_waiting) begin
        write_run <= 3'd0;
      end else if (!write_run_full) begin
        write_run <= write_run + 3'd1;
      end
    end else if ((grant_valid && grant_read) || !port_waiting) begin
      write_run <= 3'd0;
    end
  end

  // both neighbours of the count come from the register alone, and the late issue decision only selects
  logic [CREDIT_BITS-1:0] credits_up;
  logic [CREDIT_BITS-1:0] credits_down;
  logic                   credit_used;

  assign credits_up = credits + 1'b1;
  assign credits_down = credits - 1'b1;
  assign credit_used = grant_valid && grant_response;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDIT_BITS'(RSP_QUEUE_DEPTH);
    end else if (response_credit && !credit_used) begin
      credits <= credits_up;
    end else if (!response_credit && credit_used) begin
      credits <= credits_down;
    end
  end

  // records
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid[1] <= 1'b0;
    end else begin
      stage_valid[1] <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_index[1] <= grant_index;
    stage_sector[1] <= grant_sector;
    stage_forward[1] <= grant_forward;
    stage_write[1] <= grant_write;
    stage_response[1] <= grant_response;
    stage_atomic[1] <= grant_atomic;
  end

  for (genvar stage = 2; stage <= STAGES; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage_valid[stage] <= 1'b0;
      end else begin
        stage_valid[stage] <= stage_valid[stage - 1];
      end
    end

    always_ff @(posedge clk) begin
      stage_index[stage] <= stage_index[stage - 1];
      stage_sector[stage] <= stage_sector[stage - 1];
      stage_forward[stage] <= stage_forward[stage - 1];
      stage_write[stage] <= stage_write[stage - 1];
      stage_response[stage] <= stage_response[stage - 1];
      stage_atomic[stage] <= stage_atomic[stage - 1];
    end
  end

  assign forward_source_valid = stage_valid[1 + LATE] && stage_atomic[1 + LATE];

  assign lower_valid = stage_valid[2];
  assign lower_forward = stage_forward[2];
  assign lower_write = stage_write[2];
  assign lower_response = stage_response[2];

  assign upper_valid = stage_valid[2 + LATE];
  assign upper_forward = stage_forward[2 + LATE];
  assign upper_write = stage_write[2 + LATE];
  assign upper_response = stage_response[2 + LATE];
  assign upper_index = stage_index[2 + LATE];
  assign upper_sector = stage_sector[2 + LATE];

`ifndef SYNTHESIS
  // The bank's rst_n comes from registers of the spine, which hold no defined value before the
  // first reset and hold scan data after a shift, so the checks start once a reset has been seen
  // after power-up or the last shift.
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= !scan_en && (reset_seen || !rst_n);

  a_credit_range : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) credits <= CREDIT_BITS'(RSP_QUEUE_DEPTH));
  a_grant_onehot : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) $onehot0(oldest));
`endif

endmodule
