module amu_spine_response
  import amu_pkg::*;
#(
  parameter int TRUNK_STAGES = 0
) (
  input  logic                        clk,
  input  logic                        spine_reset,
  input  logic                        port_reset,
  input  logic                        scan_en,

  // bank response port
  input  logic                        brsp_valid,
  input  logic [DATA_BITS-1:0]        brsp_data,
  input  logic [SOURCE_BITS-1:0]      brsp_source,
  input  logic [TAG_BITS-1:0]         brsp_tag,
  input  logic [BANK_STATUS_BITS-1:0] brsp_status,
  input  logic                        brsp_count,
  input  logic                        brsp_inv,
  input  logic [SOURCE_BITS-1:0]      brsp_inv_l1,
  input  logic                        breq_credit,

  // message arriving with the band register
  output logic                        message_valid,
  output logic [SOURCE_BITS-1:0]      message_l1,
  input  logic                        message_captured,

  // band register
  output logic                        band_valid,
  output logic                        band_inv,
  output logic                        band_count,
  output logic                        band_captured,
  output logic [DATA_BITS-1:0]        band_data,
  output logic [SOURCE_BITS-1:0]      band_source,
  output logic [TAG_BITS-1:0]         band_tag,
  output logic [BANK_STATUS_BITS-1:0] band_status,
  output logic [SOURCE_BITS-1:0]      band_l1,
  output logic                        credit_return,

  // response queue head
  output logic                        head_valid,
  output logic [DATA_BITS-1:0]        head_data,
  output logic [SOURCE_BITS-1:0]      head_source,
  output logic [TAG_BITS-1:0]         head_tag,
  output logic [BANK_STATUS_BITS-1:0] head_status,
  input  logic                        pop,

  // one response credit back to the bank
  output logic                        response_credit
);

  localparam int DEPTH = RSP_QUEUE_DEPTH;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_WIDTH = $clog2(DEPTH + 1);
  localparam int L1_AT = DATA_BITS + TAG_BITS + SOURCE_BITS;
  localparam int INV_AT = L1_AT + SOURCE_BITS;
  localparam int WORD_BITS = INV_AT + 1 + 1 + BANK_STATUS_BITS;
  localparam int ENTRY_BITS = BANK_STATUS_BITS + SOURCE_BITS + TAG_BITS + DATA_BITS;

  logic                              in_valid;
  logic                              in_credit;
  logic [WORD_BITS-1:0]              in_word;
  logic [WORD_BITS-1:0]              band_word;
  logic [ENTRY_BITS-1:0]             band_entry;
  logic                              write;
  logic [POINTER_BITS-1:0]           write_pointer;
  logic [POINTER_BITS-1:0]           read_pointer;
  logic [COUNT_WIDTH-1:0]            count;
  wire  [DEPTH-1:0][ENTRY_BITS-1:0]  entry_word;
  logic [ENTRY_BITS-1:0]             head_word;
  logic [COUNT_WIDTH-1:0]            count_kept;
  logic [COUNT_WIDTH-1:0]            count_popped;
  logic                              parked;
  logic [COUNT_WIDTH-1:0]            credit_owed;
  logic [COUNT_WIDTH-1:0]            owed_kept;
  logic [COUNT_WIDTH-1:0]            owed_popped;

  // trunk registers of the far pair
  wire [TRUNK_STAGES:0]                chain_valid;
  wire [TRUNK_STAGES:0]                chain_credit;
  wire [TRUNK_STAGES:0][WORD_BITS-1:0] chain_word;

  assign chain_valid[0] = brsp_valid;
  assign chain_credit[0] = breq_credit;
  assign chain_word[0] = {brsp_status, brsp_count, brsp_inv, brsp_inv_l1, brsp_source, brsp_tag, brsp_data};

  for (genvar stage = 0; stage < TRUNK_STAGES; stage++) begin : g_trunk
    logic                 trunk_valid;
    logic                 trunk_credit;
    logic [WORD_BITS-1:0] trunk_word;

    always_ff @(posedge clk) begin
      if (spine_reset) begin
        trunk_valid <= 1'b0;
        trunk_credit <= 1'b0;
      end else begin
        trunk_valid <= chain_valid[stage];
        trunk_credit <= chain_credit[stage];
      end
    end

    always_ff @(posedge clk) begin
      trunk_word <= chain_word[stage];
    end

    assign chain_valid[stage+1] = trunk_valid;
    assign chain_credit[stage+1] = trunk_credit;
    assign chain_word[stage+1] = trunk_word;
  end

  assign in_valid = chain_valid[TRUNK_STAGES];
  assign in_credit = chain_credit[TRUNK_STAGES];
  assign in_word = chain_word[TRUNK_STAGES];

  // The invalidation register loads a message at the same edge as the band register, so it is
  // offered while the response is in the band register.
  assign message_valid = in_valid && in_word[INV_AT];
  assign message_l1 = in_word[L1_AT +: SOURCE_BITS];

  // band register
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      band_valid <= 1'b0;
      band_captured <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      band_valid <= in_valid;
      band_captured <= message_captured;
      credit_return <= in_credit;
    end
  end

  always_ff @(posedge clk) begin
    band_word <= in_word;
  end

  assign {band_status, band_count, band_inv, band_l1, band_source, band_tag, band_data} = band_word;
  assign band_entry = {band_status, band_source, band_tag, band_data};

  // response queue, messages aside
  assign write = band_valid && !band_inv;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;

    amu_clock_gate u_gate (
      .clk       (clk),
      .enable    (write && (write_pointer == POINTER_BITS'(entry))),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= band_entry;
    end

    assign entry_word[entry] = stored;
  end

  // pop follows rsp_ready, so it selects between values prepared for either case
  assign count_kept = count + COUNT_WIDTH'(write);
  assign count_popped = count - COUNT_WIDTH'(!write);

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write) begin
        write_pointer <= (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      count <= pop ? count_popped : count_kept;
    end
  end

  always_comb begin
    head_word = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      head_word = head_word | ({ENTRY_BITS{read_pointer == POINTER_BITS'(entry)}} & entry_word[entry]);
    end
  end

  assign head_valid = count != '0;
  assign {head_status, head_source, head_tag, head_data} = head_word;

  // A response parked in the side buffer returns its credit at once. One credit goes back per
  // cycle, and credits that meet in a cycle are owed.
  assign parked = band_valid && band_inv;
  assign response_credit = pop || parked || (credit_owed != '0);
  assign owed_popped = credit_owed + COUNT_WIDTH'(parked);
  assign owed_kept = (parked || (credit_owed == '0)) ? credit_owed : credit_owed - 1'b1;

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      credit_owed <= '0;
    end else begin
      credit_owed <= pop ? owed_popped : owed_kept;
    end
  end

  // queue range
  queue_never_overflows : assert property (@(posedge clk) disable iff (port_reset || scan_en)
    !write || pop || (count != COUNT_WIDTH'(DEPTH)));
  pop_needs_entry : assert property (@(posedge clk) disable iff (port_reset || scan_en) !pop || head_valid);

endmodule
