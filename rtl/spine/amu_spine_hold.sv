module amu_spine_hold
  import amu_pkg::*;
#(
  localparam int SELECT_BITS = 2 * (1 << (SOURCE_BITS / 2))
) (
  input  logic                              clk,
  input  logic                              spine_reset,
  input  logic                              port_reset,
  input  logic                              scan_en,

  // beat lanes, compared with held entries and written when held
  input  logic [BANKS-1:0]                  beat_valid,
  input  logic [BANKS-1:0]                  insert_valid,
  input  logic [BANKS*SECTOR_BITS-1:0]      beat_sector,
  input  logic [BANKS*OP_BITS-1:0]          beat_op,
  input  logic [BANKS-1:0]                  beat_wide,
  input  logic [BANKS*SOURCE_BITS-1:0]      beat_source,
  input  logic [BANKS*SELECT_BITS-1:0]      beat_select,
  input  logic [BANKS*TAG_BITS-1:0]         beat_tag,
  input  logic [BANKS*DATA_BITS-1:0]        beat_data,
  input  logic [BANKS*BE_BITS-1:0]          beat_be,
  input  logic [BANKS*SOURCE_BITS-1:0]      beat_l1,
  input  logic [BANKS-1:0]                  beat_counted,
  input  logic [BANKS-1:0]                  beat_release,
  input  logic [BANKS-1:0]                  beat_message,
  input  logic [BANKS-1:0]                  beat_config,
  input  logic [BANKS-1:0]                  beat_spine_config,
  output logic [BANKS*HOLD_DEPTH-1:0]       beat_match,

  // dispatch conditions
  output logic [HOLD_DEPTH-1:0]             entry_valid,
  output logic [HOLD_DEPTH*SELECT_BITS-1:0] entry_select,
  output logic [HOLD_DEPTH*SOURCE_BITS-1:0] entry_next_source,
  output logic [HOLD_DEPTH*BANKS-1:0]       entry_rewrite,
  input  logic [HOLD_DEPTH-1:0]             entry_zero,
  input  logic [BANKS-1:0]                  lane_open,
  input  logic                              side_free,
  input  logic                              answer_free,

  // one entry leaves per cycle
  output logic                              dispatch_lane_valid,
  output logic [BANKS-1:0]                  dispatch_lane,
  output logic                              dispatch_answer_valid,
  output logic                              dispatch_retry,
  output logic                              dispatch_reserve,
  output logic                              dispatch_counted,
  output logic [$clog2(BANKS)-1:0]          dispatch_bank,
  output logic [SECTOR_BITS-1:0]            dispatch_sector,
  output logic [OP_BITS-1:0]                dispatch_op,
  output logic                              dispatch_wide,
  output logic [SOURCE_BITS-1:0]            dispatch_source,
  output logic [SELECT_BITS-1:0]            dispatch_select,
  output logic [TAG_BITS-1:0]               dispatch_tag,
  output logic [DATA_BITS-1:0]              dispatch_data,
  output logic [BE_BITS-1:0]                dispatch_be,
  output logic [SOURCE_BITS-1:0]            dispatch_l1,

  output logic [3:0]                        occupancy,
  output logic [BANKS-1:0]                  lane_pending,
  output logic                              lane_waiting
);

  localparam int BANK_BITS = $clog2(BANKS);

  // entry word fields
  localparam int SELECT_AT = 0;
  localparam int DATA_AT = SELECT_AT + SELECT_BITS;
  localparam int BE_AT = DATA_AT + DATA_BITS;
  localparam int L1_AT = BE_AT + BE_BITS;
  localparam int TAG_AT = L1_AT + SOURCE_BITS;
  localparam int WIDE_AT = TAG_AT + TAG_BITS;
  localparam int OP_AT = WIDE_AT + 1;
  localparam int SPINE_CONFIG_AT = OP_AT + OP_BITS;
  localparam int CONFIG_AT = SPINE_CONFIG_AT + 1;
  localparam int MESSAGE_AT = CONFIG_AT + 1;
  localparam int RELEASE_AT = MESSAGE_AT + 1;
  localparam int COUNTED_AT = RELEASE_AT + 1;
  localparam int SECTOR_AT = COUNTED_AT + 1;
  localparam int SOURCE_AT = SECTOR_AT + SECTOR_BITS;
  localparam int BANK_AT = SOURCE_AT + SOURCE_BITS;
  localparam int WORD_BITS = BANK_AT + BANK_BITS;

  logic [HOLD_DEPTH-1:0]                  valid;
  logic [HOLD_DEPTH-1:0]                  valid_mirror;
  logic [HOLD_DEPTH-1:0]                  next_valid;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0]  depend;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0]  next_depend;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0]  older;
  logic [HOLD_DEPTH-1:0][HOLD_DEPTH-1:0]  next_older;

  logic [BANKS-1:0][WORD_BITS-1:0]        insert_word;
  wire  [HOLD_DEPTH-1:0][WORD_BITS-1:0]   entry_word;

  logic [HOLD_DEPTH-1:0][BANK_BITS-1:0]   entry_bank;
  logic [HOLD_DEPTH-1:0][SOURCE_BITS-1:0] entry_source_value;
  logic [HOLD_DEPTH-1:0][SECTOR_BITS-1:0] entry_sector;
  logic [HOLD_DEPTH-1:0]                  entry_release;
  logic [HOLD_DEPTH-1:0]                  entry_message;
  logic [HOLD_DEPTH-1:0]                  entry_config;
  logic [HOLD_DEPTH-1:0]                  entry_spine_config;

  logic [BANKS-1:0][HOLD_DEPTH-1:0]       pick;
  logic [BANKS-1:0][HOLD_DEPTH-1:0]       data_pick;
  logic [BANKS-1:0]                       pick_found;
  logic [HOLD_DEPTH-1:0][BANKS-1:0]       write_select;
  logic [HOLD_DEPTH-1:0]                  write_entry;
  logic [HOLD_DEPTH-1:0][BANKS-1:0]       insert_select;
  logic [HOLD_DEPTH-1:0]                  insert_entry;
  logic [BANKS-1:0][BANKS-1:0]            ahead;
  logic [BANKS-1:0][BANKS-1:0]            beat_depend;

  logic [HOLD_DEPTH-1:0]                  blocked;
  logic [HOLD_DEPTH-1:0]                  waiting_done;
  logic [HOLD_DEPTH-1:0]                  wants_answer;
  logic [HOLD_DEPTH-1:0]                  lane_ok;
  logic [HOLD_DEPTH-1:0][BANKS-1:0]       lane_target;
  logic [HOLD_DEPTH-1:0]                  entry_retry;
  logic [HOLD_DEPTH-1:0]                  entry_reserve;
  logic [HOLD_DEPTH-1:0]                  eligible;
  logic [HOLD_DEPTH-1:0]                  selected;
  logic [WORD_BITS-1:0]                   dispatch_word;
  logic                                   order_broken;

  // entry words
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_insert
    assign insert_word[lane] = {
      BANK_BITS'(lane),
      beat_source[lane*SOURCE_BITS +: SOURCE_BITS],
      beat_sector[lane*SECTOR_BITS +: SECTOR_BITS],
      beat_counted[lane],
      beat_release[lane],
      beat_message[lane],
      beat_config[lane],
      beat_spine_config[lane],
      beat_op[lane*OP_BITS +: OP_BITS],
      beat_wide[lane],
      beat_tag[lane*TAG_BITS +: TAG_BITS],
      beat_l1[lane*SOURCE_BITS +: SOURCE_BITS],
      beat_be[lane*BE_BITS +: BE_BITS],
      beat_data[lane*DATA_BITS +: DATA_BITS],
      beat_select[lane*SELECT_BITS +: SELECT_BITS]
    };
  end

  for (genvar entry = 0; entry < HOLD_DEPTH; entry++) begin : g_entry
    logic                 entry_clock;
    logic [WORD_BITS-1:0] stored;
    logic [WORD_BITS-1:0] write_word;

    always_comb begin
      write_word = '0;
      for (int lane = 0; lane < BANKS; lane++) begin
        write_word = write_word | ({WORD_BITS{data_pick[lane][entry]}} & insert_word[lane]);
      end
    end

    amu_clock_gate u_gate (
      .clk       (clk),
      .enable    (insert_entry[entry]),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_word;
    end

    assign entry_word[entry] = stored;
    assign entry_next_source[entry*SOURCE_BITS +: SOURCE_BITS] = stored[SOURCE_AT +: SOURCE_BITS];
    assign entry_rewrite[entry*BANKS +: BANKS] = write_select[entry];
  end

  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      entry_bank[entry] = entry_word[entry][BANK_AT +: BANK_BITS];
      entry_source_value[entry] = entry_word[entry][SOURCE_AT +: SOURCE_BITS];
      entry_sector[entry] = entry_word[entry][SECTOR_AT +: SECTOR_BITS];
      entry_release[entry] = entry_word[entry][RELEASE_AT];
      entry_message[entry] = entry_word[entry][MESSAGE_AT];
      entry_config[entry] = entry_word[entry][CONFIG_AT];
      entry_spine_config[entry] = entry_word[entry][SPINE_CONFIG_AT];
      entry_select[entry*SELECT_BITS +: SELECT_BITS] = entry_word[entry][SELECT_AT +: SELECT_BITS];
    end
  end

  // Config requests match on source alone, because they keep only their source's order.
  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
        beat_match[lane*HOLD_DEPTH + entry] = valid[entry] && (
          (entry_source_value[entry] == beat_source[lane*SOURCE_BITS +: SOURCE_BITS]) ||
          (!entry_config[entry] && !beat_config[lane] &&
           (entry_bank[entry] == BANK_BITS'(lane)) &&
           (entry_sector[entry] == beat_sector[lane*SECTOR_BITS +: SECTOR_BITS])));
      end
    end
  end

  // Lane k takes the k-th free entry. The port admits a beat only when four entries will be free at its dispatch.
  function automatic logic [BANKS-1:0][HOLD_DEPTH-1:0] free_entries(input logic [HOLD_DEPTH-1:0] taken);
    logic [HOLD_DEPTH-1:0] free;
    free = ~taken;
    for (int lane = 0; lane < BANKS; lane++) begin
      free_entries[lane] = '0;
      for (int entry = HOLD_DEPTH - 1; entry >= 0; entry--) begin
        if (free[entry]) begin
          free_entries[lane] = HOLD_DEPTH'(1) << entry;
        end
      end
      free = free & ~free_entries[lane];
    end
  endfunction

  // The entry words are steered by picks made from a mirror of valid, because each pick selects
  // a whole word. The picks from valid itself then drive only the clock gates and order matrices.
  assign pick = free_entries(valid);
  assign data_pick = free_entries(valid_mirror);

  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      pick_found[lane] = |pick[lane];
    end
  end

  // The order matrices are written for every picked entry, inserted or not, to keep the dispatch
  // decision off their paths. A picked entry that stays free is written again before it is used.
  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      for (int lane = 0; lane < BANKS; lane++) begin
        write_select[entry][lane] = pick[lane][entry];
        insert_select[entry][lane] = insert_valid[lane] && pick[lane][entry];
      end
      write_entry[entry] = |write_select[entry];
      insert_entry[entry] = |insert_select[entry];
    end
  end

  // a release is the youngest of its beat
  always_comb begin
    for (int first = 0; first < BANKS; first++) begin
      for (int second = 0; second < BANKS; second++) begin
        ahead[first][second] = beat_valid[first] && beat_valid[second] && (first != second) &&
          ((!beat_release[first] && beat_release[second]) ||
           ((beat_release[first] == beat_release[second]) && (first < second)));
        beat_depend[second][first] = ahead[first][second] && beat_release[second] &&
          (beat_source[first*SOURCE_BITS +: SOURCE_BITS] == beat_source[second*SOURCE_BITS +: SOURCE_BITS]);
      end
    end
  end

  assign entry_valid = valid;

  // dispatch conditions
  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      blocked[entry] = |(depend[entry] & valid);
      waiting_done[entry] = valid[entry] && !blocked[entry] && (!entry_release[entry] || entry_zero[entry]);
      wants_answer[entry] = entry_spine_config[entry] || (entry_message[entry] && !side_free);
      lane_ok[entry] = lane_open[entry_bank[entry]];
      eligible[entry] = waiting_done[entry] && (wants_answer[entry] ? answer_free : lane_ok[entry]);
    end
  end

  // Where an entry goes is known before the selection, so the dispatch outputs are ORs of the
  // selected entry's flags rather than decodes of the dispatched word.
  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      for (int lane = 0; lane < BANKS; lane++) begin
        lane_target[entry][lane] = !wants_answer[entry] && (entry_bank[entry] == BANK_BITS'(lane));
      end
      entry_retry[entry] = !entry_spine_config[entry] && entry_message[entry] && !side_free;
      entry_reserve[entry] = !wants_answer[entry] && entry_message[entry];
    end
  end

  // oldest eligible entry
  always_comb begin
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      logic older_eligible;
      older_eligible = 1'b0;
      for (int other = 0; other < HOLD_DEPTH; other++) begin
        older_eligible = older_eligible || (eligible[other] && older[other][entry]);
      end
      selected[entry] = eligible[entry] && !older_eligible;
    end
  end

  always_comb begin
    dispatch_word = '0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      dispatch_word = dispatch_word | ({WORD_BITS{selected[entry]}} & entry_word[entry]);
    end
  end

  assign dispatch_bank = dispatch_word[BANK_AT +: BANK_BITS];
  assign dispatch_source = dispatch_word[SOURCE_AT +: SOURCE_BITS];
  assign dispatch_select = dispatch_word[SELECT_AT +: SELECT_BITS];
  assign dispatch_sector = dispatch_word[SECTOR_AT +: SECTOR_BITS];
  assign dispatch_counted = dispatch_word[COUNTED_AT];
  assign dispatch_op = dispatch_word[OP_AT +: OP_BITS];
  assign dispatch_wide = dispatch_word[WIDE_AT];
  assign dispatch_tag = dispatch_word[TAG_AT +: TAG_BITS];
  assign dispatch_l1 = dispatch_word[L1_AT +: SOURCE_BITS];
  assign dispatch_be = dispatch_word[BE_AT +: BE_BITS];
  assign dispatch_data = dispatch_word[DATA_AT +: DATA_BITS];

  always_comb begin
    dispatch_lane = '0;
    dispatch_answer_valid = 1'b0;
    dispatch_retry = 1'b0;
    dispatch_reserve = 1'b0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      dispatch_lane = dispatch_lane | ({BANKS{selected[entry]}} & lane_target[entry]);
      dispatch_answer_valid = dispatch_answer_valid || (selected[entry] && wants_answer[entry]);
      dispatch_retry = dispatch_retry || (selected[entry] && entry_retry[entry]);
      dispatch_reserve = dispatch_reserve || (selected[entry] && entry_reserve[entry]);
    end
  end

  assign dispatch_lane_valid = |dispatch_lane;

  // next state
  always_comb begin
    next_valid = (valid & ~selected) | insert_entry;
    next_depend = depend;
    next_older = older;
    for (int later = 0; later < HOLD_DEPTH; later++) begin
      for (int earlier = 0; earlier < HOLD_DEPTH; earlier++) begin
        logic waits;
        logic first;
        waits = 1'b0;
        first = valid[earlier] && !write_entry[earlier];
        for (int lane = 0; lane < BANKS; lane++) begin
          waits = waits || (write_select[later][lane] && beat_match[lane*HOLD_DEPTH + earlier]);
          for (int other = 0; other < BANKS; other++) begin
            waits = waits || (write_select[later][lane] && write_select[earlier][other] && beat_depend[lane][other]);
            first = first || (write_select[earlier][lane] && write_select[later][other] && ahead[lane][other]);
          end
        end
        if (write_entry[later]) begin
          next_depend[later][earlier] = waits;
        end else if (write_entry[earlier]) begin
          next_depend[later][earlier] = 1'b0;
        end
        if (write_entry[later] || write_entry[earlier]) begin
          next_older[earlier][later] = first;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      valid <= '0;
      valid_mirror <= '0;
      depend <= '0;
      older <= '0;
    end else begin
      valid <= next_valid;
      valid_mirror <= next_valid;
      depend <= next_depend;
      older <= next_older;
    end
  end

  // status
  always_comb begin
    occupancy = '0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      occupancy = occupancy + 4'(valid[entry]);
    end
  end

  always_comb begin
    lane_waiting = 1'b0;
    for (int lane = 0; lane < BANKS; lane++) begin
      lane_pending[lane] = 1'b0;
      for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
        lane_pending[lane] = lane_pending[lane] || (valid[entry] && (entry_bank[entry] == BANK_BITS'(lane)));
      end
    end
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      lane_waiting = lane_waiting || (waiting_done[entry] && !wants_answer[entry] && !lane_ok[entry]);
    end
  end

  // leaving order
  always_comb begin
    order_broken = 1'b0;
    for (int entry = 0; entry < HOLD_DEPTH; entry++) begin
      for (int other = 0; other < HOLD_DEPTH; other++) begin
        if (selected[entry] && valid[other] && older[other][entry]) begin
          if ((entry_source_value[other] == entry_source_value[entry]) && (entry_release[entry] || entry_release[other])) begin
            order_broken = 1'b1;
          end
          if (!entry_config[entry] && !entry_config[other] && (entry_bank[other] == entry_bank[entry]) &&
              (entry_sector[other] == entry_sector[entry])) begin
            order_broken = 1'b1;
          end
        end
      end
    end
  end

  held_entries_leave_in_order : assert property (@(posedge clk) disable iff (port_reset || scan_en) !order_broken);

  valid_mirrored : assert property (@(posedge clk) disable iff (port_reset || scan_en) valid_mirror == valid);

  held_lane_finds_entry : assert property (@(posedge clk) disable iff (port_reset || scan_en) (insert_valid & ~pick_found) == '0);

endmodule
