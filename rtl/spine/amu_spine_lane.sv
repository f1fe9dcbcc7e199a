module amu_spine_lane
  import amu_pkg::*;
#(
  parameter int TRUNK_STAGES = 0
) (
  input  logic                   clk,
  input  logic                   spine_reset,
  input  logic                   port_reset,
  input  logic                   scan_en,

  // from the beat register
  input  logic                   beat_valid,
  input  logic [SECTOR_BITS-1:0] beat_sector,
  input  logic [OP_BITS-1:0]     beat_op,
  input  logic                   beat_wide,
  input  logic [SOURCE_BITS-1:0] beat_source,
  input  logic [TAG_BITS-1:0]    beat_tag,
  input  logic [DATA_BITS-1:0]   beat_data,
  input  logic [BE_BITS-1:0]     beat_be,
  input  logic                   beat_count,
  input  logic                   beat_inv,
  input  logic [SOURCE_BITS-1:0] beat_inv_l1,

  // from the hold buffer; older than the beat lane when both arrive
  input  logic                   hold_valid,
  input  logic [SECTOR_BITS-1:0] hold_sector,
  input  logic [OP_BITS-1:0]     hold_op,
  input  logic                   hold_wide,
  input  logic [SOURCE_BITS-1:0] hold_source,
  input  logic [TAG_BITS-1:0]    hold_tag,
  input  logic [DATA_BITS-1:0]   hold_data,
  input  logic [BE_BITS-1:0]     hold_be,
  input  logic                   hold_count,
  input  logic                   hold_inv,
  input  logic [SOURCE_BITS-1:0] hold_inv_l1,
  input  logic                   hold_pending,

  input  logic                   credit_return,
  input  logic                   response_credit,
  output logic [1:0]             occupancy,
  output logic [5:0]             credit,

  // bank request port
  output logic                   breq_valid,
  output logic [SECTOR_BITS-1:0] breq_sector,
  output logic [OP_BITS-1:0]     breq_op,
  output logic                   breq_wide,
  output logic [SOURCE_BITS-1:0] breq_source,
  output logic [TAG_BITS-1:0]    breq_tag,
  output logic [DATA_BITS-1:0]   breq_data,
  output logic [BE_BITS-1:0]     breq_be,
  output logic                   breq_count,
  output logic                   breq_inv,
  output logic [SOURCE_BITS-1:0] breq_inv_l1,
  output logic                   brsp_credit
);

  localparam int DEPTH = 2;
  localparam int WORD_BITS = SECTOR_BITS + OP_BITS + 1 + SOURCE_BITS + TAG_BITS + 1 + 1 + SOURCE_BITS + BE_BITS + DATA_BITS;

  logic [WORD_BITS-1:0]         beat_word;
  logic [WORD_BITS-1:0]         hold_word;
  wire  [DEPTH-1:0][WORD_BITS-1:0] entry_word;
  logic                         head;
  logic [1:0]                   count;
  logic                         credit_left;
  logic                         drain_queue;
  logic                         drain_beat;
  logic                         beat_queued;
  logic                         first_slot;
  logic [DEPTH-1:0]             write_hold;
  logic [DEPTH-1:0]             write_beat;
  logic [DEPTH-1:0]             slot_free;
  logic [DEPTH-1:0]             slot_clock;
  logic                         band_valid;
  logic [WORD_BITS-1:0]         band_word;
  logic                         band_credit;
  logic                         out_valid;
  logic [WORD_BITS-1:0]         out_word;
  logic                         out_credit;

  assign beat_word = {beat_sector, beat_op, beat_wide, beat_source, beat_tag, beat_count, beat_inv, beat_inv_l1, beat_be, beat_data};
  assign hold_word = {hold_sector, hold_op, hold_wide, hold_source, hold_tag, hold_count, hold_inv, hold_inv_l1, hold_be, hold_data};

  // The queue drains one request per credit. A beat lane passes an empty queue.
  assign credit_left = credit != '0;
  assign drain_queue = credit_left && (count != '0);
  assign drain_beat = credit_left && (count == '0) && beat_valid;
  assign beat_queued = beat_valid && !drain_beat;
  assign first_slot = head ^ count[0];

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      write_hold[slot] = hold_valid && (first_slot == 1'(slot));
      write_beat[slot] = beat_queued && ((first_slot ^ hold_valid) == 1'(slot));
    end
  end

  // Free slots (the draining head included) are clocked while the hold buffer has an entry for
  // this lane or a beat is queued, to keep the hold selection off the clock gates. A slot so
  // clocked but not written takes a word of no meaning, which is harmless while it is free.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_free[slot] = (count == '0) || ((count == 2'd1) && (head != 1'(slot))) || (drain_queue && (head == 1'(slot)));
      slot_clock[slot] = slot_free[slot] && (hold_pending || beat_queued);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                 entry_clock;
    logic [WORD_BITS-1:0] stored;

    amu_clock_gate u_gate (
      .clk       (clk),
      .enable    (slot_clock[slot]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_hold[slot] ? hold_word : beat_word;
    end

    assign entry_word[slot] = stored;
  end

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      head <= 1'b0;
      count <= '0;
      credit <= 6'(REQBUF_ENTRIES);
    end else begin
      head <= head ^ drain_queue;
      count <= count + 2'(hold_valid) + 2'(beat_queued) - 2'(drain_queue);
      credit <= credit - 6'(drain_queue || drain_beat) + 6'(credit_return);
    end
  end

  assign occupancy = count;

  // band register toward the bank
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      band_valid <= 1'b0;
      band_credit <= 1'b0;
    end else begin
      band_valid <= drain_queue || drain_beat;
      band_credit <= response_credit;
    end
  end

  always_ff @(posedge clk) begin
    band_word <= drain_queue ? entry_word[head] : beat_word;
  end

  // trunk registers of the far pair
  wire [TRUNK_STAGES:0]                chain_valid;
  wire [TRUNK_STAGES:0]                chain_credit;
  wire [TRUNK_STAGES:0][WORD_BITS-1:0] chain_word;

  assign chain_valid[0] = band_valid;
  assign chain_credit[0] = band_credit;
  assign chain_word[0] = band_word;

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

  assign out_valid = chain_valid[TRUNK_STAGES];
  assign out_credit = chain_credit[TRUNK_STAGES];
  assign out_word = chain_word[TRUNK_STAGES];

  assign breq_valid = out_valid;
  assign brsp_credit = out_credit;
  assign {breq_sector, breq_op, breq_wide, breq_source, breq_tag, breq_count, breq_inv, breq_inv_l1, breq_be, breq_data} = out_word;

  // writes go to free, clocked slots
  slot_written_when_clocked : assert property (@(posedge clk) disable iff (port_reset || scan_en)
    ((write_hold | write_beat) & ~slot_clock) == '0);

  // occupancy and credit range
  lane_never_overflows : assert property (@(posedge clk) disable iff (port_reset || scan_en)
    (3'(count) + 3'(hold_valid) + 3'(beat_queued) - 3'(drain_queue)) <= 3'(DEPTH));
  credit_in_range : assert property (@(posedge clk) disable iff (port_reset || scan_en)
    (7'(credit) - 7'(drain_queue || drain_beat) + 7'(credit_return)) <= 7'(REQBUF_ENTRIES));

endmodule
