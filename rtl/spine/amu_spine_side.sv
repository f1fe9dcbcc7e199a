module amu_spine_side
  import amu_pkg::*;
(
  input  logic                                clk,
  input  logic                                spine_reset,
  input  logic                                port_reset,
  input  logic                                scan_en,

  // reservations made by dispatched message requests
  input  logic [BANKS-1:0]                    beat_reserve,
  input  logic                                hold_reserve,
  output logic [3:0]                          used,

  // messages arriving at the band registers at this edge
  input  logic [BANKS-1:0]                    message_valid,
  input  logic [BANKS*SOURCE_BITS-1:0]        message_l1,
  output logic [BANKS-1:0]                    message_captured,

  // band registers holding a response that carries a message
  input  logic [BANKS-1:0]                    band_valid,
  input  logic [BANKS-1:0]                    band_captured,
  input  logic [BANKS*SOURCE_BITS-1:0]        band_l1,
  input  logic [BANKS*DATA_BITS-1:0]          band_data,
  input  logic [BANKS*SOURCE_BITS-1:0]        band_source,
  input  logic [BANKS*TAG_BITS-1:0]           band_tag,
  input  logic [BANKS*BANK_STATUS_BITS-1:0]   band_status,

  // invalidation port
  output logic                                inv_valid,
  input  logic                                inv_ready,
  output logic [1:0]                          inv_slot_valid,
  output logic [2*SOURCE_BITS-1:0]            inv_l1,

  // oldest released response of each lane
  output logic [BANKS-1:0]                    candidate_valid,
  output logic [BANKS*DATA_BITS-1:0]          candidate_data,
  output logic [BANKS*SOURCE_BITS-1:0]        candidate_source,
  output logic [BANKS*TAG_BITS-1:0]           candidate_tag,
  output logic [BANKS*BANK_STATUS_BITS-1:0]   candidate_status,
  input  logic [BANKS-1:0]                    candidate_pop
);

  localparam int DEPTH = SIDE_DEPTH;
  localparam int SLOTS = 2;
  localparam int BANK_BITS = $clog2(BANKS);
  localparam int ENTRY_BITS = BANK_BITS + SOURCE_BITS + BANK_STATUS_BITS + SOURCE_BITS + TAG_BITS + DATA_BITS;

  // entry states
  localparam logic [1:0] STATE_FREE = 2'd0;
  localparam logic [1:0] STATE_WAITING = 2'd1;
  localparam logic [1:0] STATE_OFFERED = 2'd2;
  localparam logic [1:0] STATE_TAKEN = 2'd3;

  logic [DEPTH-1:0][1:0]              state;
  logic [DEPTH-1:0][1:0]              next_state;
  logic [DEPTH-1:0][DEPTH-1:0]        older;
  logic [DEPTH-1:0][DEPTH-1:0]        next_older;
  wire  [DEPTH-1:0][ENTRY_BITS-1:0]   entry_word;
  logic [DEPTH-1:0][BANK_BITS-1:0]    entry_lane;
  logic [DEPTH-1:0][SOURCE_BITS-1:0]  entry_l1;
  logic [BANKS-1:0][ENTRY_BITS-1:0]   band_word;

  logic                               fire;
  logic                               load;
  logic [DEPTH-1:0]                   free;
  logic [DEPTH-1:0]                   waiting;
  logic [DEPTH-1:0]                   first_waiting;
  logic [DEPTH-1:0]                   second_waiting;
  logic                               have_first;
  logic                               have_second;
  logic [BANKS-1:0]                   first_message;
  logic [BANKS-1:0]                   second_message;
  logic [SLOTS-1:0]                   next_slot_valid;
  logic [SLOTS-1:0][SOURCE_BITS-1:0]  next_slot_l1;
  logic [SLOTS-1:0]                   slot_valid;
  logic [SLOTS-1:0][SOURCE_BITS-1:0]  slot_l1;

  logic [BANKS-1:0][DEPTH-1:0]        free_rank;
  logic [BANKS-1:0][DEPTH-1:0]        pick;
  logic [DEPTH-1:0][BANKS-1:0]        allocate_select;
  logic [DEPTH-1:0]                   allocate;
  logic [BANKS-1:0][DEPTH-1:0]        candidate;
  logic [DEPTH-1:0]                   leaving;
  logic [2:0]                         reserved;
  logic [2:0]                         released;
  logic [2:0]                         candidates;
  logic [2:0]                         beat_reserved;
  logic [3:0]                         used_left;
  logic [3:0]                         used_kept;
  logic [3:0]                         used_taken;
  logic [3:0]                         used_beat;
  logic [3:0]                         used_more;
  logic [3:0]                         occupied;
  logic [3:0]                         arriving;

  assign fire = inv_valid && inv_ready;
  assign load = !inv_valid || inv_ready;

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      free[entry] = state[entry] == STATE_FREE;
      waiting[entry] = state[entry] == STATE_WAITING;
      entry_lane[entry] = entry_word[entry][ENTRY_BITS-1 -: BANK_BITS];
      entry_l1[entry] = entry_word[entry][ENTRY_BITS-BANK_BITS-1 -: SOURCE_BITS];
    end
  end

  // the two oldest waiting messages go first, then messages arriving now in bank order
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic older_waiting;
      older_waiting = 1'b0;
      for (int other = 0; other < DEPTH; other++) begin
        older_waiting = older_waiting || (waiting[other] && older[other][entry]);
      end
      first_waiting[entry] = waiting[entry] && !older_waiting;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic older_waiting;
      older_waiting = 1'b0;
      for (int other = 0; other < DEPTH; other++) begin
        older_waiting = older_waiting || (waiting[other] && !first_waiting[other] && older[other][entry]);
      end
      second_waiting[entry] = waiting[entry] && !first_waiting[entry] && !older_waiting;
    end
    have_first = |first_waiting;
    have_second = |second_waiting;
  end

  always_comb begin
    logic [1:0] seen;
    seen = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      first_message[bank] = message_valid[bank] && (seen == 2'd0);
      second_message[bank] = message_valid[bank] && (seen == 2'd1);
      seen = seen + 2'(message_valid[bank] && (seen != 2'd2));
    end
  end

  always_comb begin
    logic [SOURCE_BITS-1:0] first_entry_l1;
    logic [SOURCE_BITS-1:0] second_entry_l1;
    logic [SOURCE_BITS-1:0] first_message_l1;
    logic [SOURCE_BITS-1:0] second_message_l1;
    first_entry_l1 = '0;
    second_entry_l1 = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      first_entry_l1 = first_entry_l1 | ({SOURCE_BITS{first_waiting[entry]}} & entry_l1[entry]);
      second_entry_l1 = second_entry_l1 | ({SOURCE_BITS{second_waiting[entry]}} & entry_l1[entry]);
    end
    first_message_l1 = '0;
    second_message_l1 = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      first_message_l1 = first_message_l1 | ({SOURCE_BITS{first_message[bank]}} & message_l1[bank*SOURCE_BITS +: SOURCE_BITS]);
      second_message_l1 = second_message_l1 | ({SOURCE_BITS{second_message[bank]}} & message_l1[bank*SOURCE_BITS +: SOURCE_BITS]);
    end
    next_slot_valid[0] = have_first || (|first_message);
    next_slot_l1[0] = have_first ? first_entry_l1 : first_message_l1;
    next_slot_valid[1] = have_second || (have_first && (|first_message)) || (|second_message);
    next_slot_l1[1] = have_second ? second_entry_l1 : (have_first ? first_message_l1 : second_message_l1);
    for (int bank = 0; bank < BANKS; bank++) begin
      message_captured[bank] = load && !have_second &&
        (first_message[bank] || (!have_first && second_message[bank]));
    end
  end

  // invalidation register
  always_ff @(posedge clk) begin
    if (port_reset) begin
      inv_valid <= 1'b0;
      slot_valid <= '0;
      slot_l1 <= '0;
    end else if (load) begin
      inv_valid <= next_slot_valid[0];
      slot_valid <= next_slot_valid;
      for (int slot = 0; slot < SLOTS; slot++) begin
        slot_l1[slot] <= next_slot_valid[slot] ? next_slot_l1[slot] : '0;
      end
    end
  end

  assign inv_slot_valid = slot_valid;
  assign inv_l1 = slot_l1;

  // Arrivals take free entries in bank order. Their reservations guarantee enough of them.
  // The first free entries are ranked from the state alone, and each arrival takes the rank
  // given by the arrivals of lower banks, so the two are found side by side.
  always_comb begin
    for (int rank = 0; rank < BANKS; rank++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic [3:0] free_below;
        free_below = '0;
        for (int lower = 0; lower < entry; lower++) begin
          free_below = free_below + 4'(free[lower]);
        end
        free_rank[rank][entry] = free[entry] && (free_below == 4'(rank));
      end
    end
    for (int bank = 0; bank < BANKS; bank++) begin
      logic [2:0] lower_arrivals;
      lower_arrivals = '0;
      for (int lower = 0; lower < bank; lower++) begin
        lower_arrivals = lower_arrivals + 3'(band_valid[lower]);
      end
      pick[bank] = band_valid[bank] ? free_rank[lower_arrivals] : '0;
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        allocate_select[entry][bank] = pick[bank][entry];
      end
      allocate[entry] = |allocate_select[entry];
    end
  end

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_band
    assign band_word[bank] = {
      BANK_BITS'(bank),
      band_l1[bank*SOURCE_BITS +: SOURCE_BITS],
      band_status[bank*BANK_STATUS_BITS +: BANK_STATUS_BITS],
      band_source[bank*SOURCE_BITS +: SOURCE_BITS],
      band_tag[bank*TAG_BITS +: TAG_BITS],
      band_data[bank*DATA_BITS +: DATA_BITS]
    };
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;
    logic [ENTRY_BITS-1:0] write_word;

    always_comb begin
      write_word = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        write_word = write_word | ({ENTRY_BITS{allocate_select[entry][bank]}} & band_word[bank]);
      end
    end

    amu_clock_gate u_gate (
      .clk       (clk),
      .enable    (allocate[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_word;
    end

    assign entry_word[entry] = stored;
  end

  // released responses, oldest first in each lane
  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int entry = 0; entry < DEPTH; entry++) begin
        logic older_taken;
        older_taken = 1'b0;
        for (int other = 0; other < DEPTH; other++) begin
          older_taken = older_taken || ((state[other] == STATE_TAKEN) && (entry_lane[other] == BANK_BITS'(lane)) && older[other][entry]);
        end
        candidate[lane][entry] = (state[entry] == STATE_TAKEN) && (entry_lane[entry] == BANK_BITS'(lane)) && !older_taken;
      end
    end
  end

  // The egress choice needs only whether a lane has a released response, not which one.
  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      candidate_valid[lane] = 1'b0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        candidate_valid[lane] = candidate_valid[lane] || ((state[entry] == STATE_TAKEN) && (entry_lane[entry] == BANK_BITS'(lane)));
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      logic [ENTRY_BITS-1:0] word;
      word = '0;
      for (int entry = 0; entry < DEPTH; entry++) begin
        word = word | ({ENTRY_BITS{candidate[lane][entry]}} & entry_word[entry]);
      end
      candidate_status[lane*BANK_STATUS_BITS +: BANK_STATUS_BITS] = word[DATA_BITS+TAG_BITS+SOURCE_BITS +: BANK_STATUS_BITS];
      candidate_source[lane*SOURCE_BITS +: SOURCE_BITS] = word[DATA_BITS+TAG_BITS +: SOURCE_BITS];
      candidate_tag[lane*TAG_BITS +: TAG_BITS] = word[DATA_BITS +: TAG_BITS];
      candidate_data[lane*DATA_BITS +: DATA_BITS] = word[DATA_BITS-1:0];
    end
  end

  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      leaving[entry] = 1'b0;
      for (int lane = 0; lane < BANKS; lane++) begin
        leaving[entry] = leaving[entry] || (candidate_pop[lane] && candidate[lane][entry]);
      end
    end
  end

  // entry states
  always_comb begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      logic captured;
      captured = |(allocate_select[entry] & band_captured);
      next_state[entry] = state[entry];
      if (allocate[entry]) begin
        next_state[entry] = captured ? (fire ? STATE_TAKEN : STATE_OFFERED) : STATE_WAITING;
      end else if ((state[entry] == STATE_OFFERED) && fire) begin
        next_state[entry] = STATE_TAKEN;
      end else if (load && (first_waiting[entry] || second_waiting[entry])) begin
        next_state[entry] = STATE_OFFERED;
      end else if (leaving[entry]) begin
        next_state[entry] = STATE_FREE;
      end
    end
  end

  always_comb begin
    next_older = older;
    for (int later = 0; later < DEPTH; later++) begin
      for (int earlier = 0; earlier < DEPTH; earlier++) begin
        logic first;
        first = !free[earlier] && allocate[later];
        if (allocate[later] || allocate[earlier]) begin
          for (int bank = 0; bank < BANKS; bank++) begin
            for (int other = 0; other < BANKS; other++) begin
              first = first || (allocate_select[earlier][bank] && allocate_select[later][other] && (bank < other));
            end
          end
          next_older[earlier][later] = first;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      state <= '0;
      older <= '0;
    end else begin
      state <= next_state;
      older <= next_older;
    end
  end

  // reservations
  always_comb begin
    reserved = 3'(hold_reserve);
    released = '0;
    candidates = '0;
    occupied = '0;
    arriving = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      reserved = reserved + 3'(beat_reserve[bank]);
      released = released + 3'(candidate_pop[bank] && candidate_valid[bank]);
      candidates = candidates + 3'(candidate_valid[bank]);
      arriving = arriving + 4'(band_valid[bank]);
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      occupied = occupied + 4'(!free[entry]);
    end
  end

  // The egress takes every candidate or none, as rsp_ready decides late in the cycle, and the
  // hold buffer's reservation comes with its selection. Both are applied last, to sums prepared
  // for each case.
  always_comb begin
    beat_reserved = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      beat_reserved = beat_reserved + 3'(beat_reserve[bank]);
    end
  end

  assign used_left = used - 4'(candidates);
  assign used_kept = used + 4'(beat_reserved);
  assign used_taken = used_left + 4'(beat_reserved);
  assign used_beat = (candidate_pop != '0) ? used_taken : used_kept;
  assign used_more = (candidate_pop != '0) ? used_taken + 4'd1 : used_kept + 4'd1;

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      used <= '0;
    end else begin
      used <= hold_reserve ? used_more : used_beat;
    end
  end

  candidates_taken_together : assert property (@(posedge clk) disable iff (port_reset || scan_en)
    (candidate_pop == '0) || (candidate_pop == candidate_valid));

  // reservation range
  side_entry_found : assert property (@(posedge clk) disable iff (port_reset || scan_en) (occupied + arriving) <= 4'(DEPTH));
  side_reservations_in_range : assert property (@(posedge clk) disable iff (port_reset || scan_en)
    ((5'(used) + 5'(reserved) - 5'(released)) <= 5'(DEPTH)) && ((occupied + arriving) <= (used + 4'(reserved))));

endmodule
