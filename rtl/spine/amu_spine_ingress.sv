module amu_spine_ingress
  import amu_pkg::*;
#(
  localparam int GROUP_BITS = SOURCE_BITS / 2,
  localparam int GROUP_SIZE = 1 << GROUP_BITS,
  localparam int SELECT_BITS = 2 * GROUP_SIZE
) (
  input  logic                           clk,
  input  logic                           spine_reset,
  input  logic                           port_reset,
  input  logic                           banks_running,
  input  logic                           scan_en,

  // request port
  input  logic                           req_valid,
  output logic                           req_ready,
  input  logic [BANKS-1:0]               req_lane_valid,
  input  logic [BANKS*SECTOR_BITS-1:0]   req_sector,
  input  logic [BANKS*OP_BITS-1:0]       req_op,
  input  logic [BANKS-1:0]               req_wide,
  input  logic [BANKS*2-1:0]             req_order,
  input  logic [BANKS*2-1:0]             req_scope,
  input  logic [BANKS*SOURCE_BITS-1:0]   req_source,
  input  logic [BANKS*SOURCE_BITS-1:0]   req_owner,
  input  logic [BANKS*TAG_BITS-1:0]      req_tag,
  input  logic [BANKS*DATA_BITS-1:0]     req_data,
  input  logic [BANKS*BE_BITS-1:0]       req_be,

  // beat register after decode
  output logic [BANKS-1:0]               beat_valid,
  output logic [BANKS*SECTOR_BITS-1:0]   beat_sector,
  output logic [BANKS*OP_BITS-1:0]       beat_op,
  output logic [BANKS-1:0]               beat_wide,
  output logic [BANKS*SOURCE_BITS-1:0]   beat_source,
  output logic [BANKS*SELECT_BITS-1:0]   beat_select,
  output logic [BANKS*TAG_BITS-1:0]      beat_tag,
  output logic [BANKS*DATA_BITS-1:0]     beat_data,
  output logic [BANKS*BE_BITS-1:0]       beat_be,
  output logic [BANKS*SOURCE_BITS-1:0]   beat_l1,
  output logic [BANKS-1:0]               beat_counted,
  output logic [BANKS-1:0]               beat_release,
  output logic [BANKS-1:0]               beat_message,
  output logic [BANKS-1:0]               beat_config,
  output logic [BANKS-1:0]               beat_spine_config,

  // where each lane goes
  output logic [BANKS-1:0]               beat_to_lane,
  output logic [BANKS-1:0]               beat_to_hold,

  // occupancies
  input  logic [BANKS*HOLD_DEPTH-1:0]    hold_match,
  input  logic [BANKS-1:0]               beat_zero,
  input  logic [3:0]                     hold_occupancy,
  input  logic [BANKS-1:0]               hold_lane_pending,
  input  logic                           hold_lane_waiting,
  input  logic [3:0]                     side_used,
  input  logic [BANKS*2-1:0]             lane_occupancy,
  input  logic [BANKS*6-1:0]             lane_credit,
  output logic [BANKS-1:0]               lane_open
);

  localparam int LANE_DEPTH = 2;
  localparam int FLAG_BITS = 6;
  localparam int BEAT_BITS = SECTOR_BITS + OP_BITS + 1 + SOURCE_BITS + SOURCE_BITS + TAG_BITS + BE_BITS + DATA_BITS + SELECT_BITS + FLAG_BITS;

  logic                         ready;
  logic                         accept;
  logic [BANKS-1:0][SELECT_BITS-1:0] request_select;
  logic [BANKS-1:0][SOURCE_BITS-1:0] request_l1;
  logic [BANKS-1:0][FLAG_BITS-1:0] request_flags;
  wire  [BANKS-1:0][BEAT_BITS-1:0] beat_word;
  logic [BANKS-1:0]             blocked;
  logic [BANKS-1:0]             alone;
  logic [BANKS-1:0]             release_ok;
  logic [BANKS-1:0]             reserve_ok;
  logic [BANKS-1:0]             lane_room;
  logic [BANKS:0]               hold_fits;
  logic [2:0]                   hold_inserts;
  logic [2:0]                   next_lanes;
  logic                         hold_room;
  logic                         next_ready;

  assign accept = req_valid && ready;

  // beat register
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {BANKS{accept}} & req_lane_valid;
    end
  end

  // Requests are decoded at the port, so that the beat register holds the flags that the
  // dispatch decision needs, and the source as two one-hot halves for the counter lookups.
  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      logic [OP_BITS-1:0]     op;
      logic [1:0]             order;
      logic [1:0]             scope;
      logic [SOURCE_BITS-1:0] source;
      logic                   counted_op;
      logic                   config_op;
      logic                   wide_scope;
      logic                   acquire_order;
      logic                   release_order;
      logic                   alone_in_beat;
      op = req_op[lane*OP_BITS +: OP_BITS];
      order = req_order[lane*2 +: 2];
      scope = req_scope[lane*2 +: 2];
      source = req_source[lane*SOURCE_BITS +: SOURCE_BITS];
      for (int index = 0; index < GROUP_SIZE; index++) begin
        request_select[lane][GROUP_SIZE + index] = source[SOURCE_BITS-1:GROUP_BITS] == GROUP_BITS'(index);
        request_select[lane][index] = source[GROUP_BITS-1:0] == GROUP_BITS'(index);
      end
      request_l1[lane] = (scope == SCOPE_REMOTE) ? req_owner[lane*SOURCE_BITS +: SOURCE_BITS] : source;

      // order and scope apply to counted opcodes only
      counted_op = is_counted(op);
      config_op = (op == OP_CFG_READ) || (op == OP_CFG_WRITE);
      wide_scope = scope != SCOPE_WORKGROUP;
      acquire_order = (order == ORDER_ACQUIRE) || (order == ORDER_ACQ_REL);
      release_order = (order == ORDER_RELEASE) || (order == ORDER_ACQ_REL);

      // a release goes straight on only when no other request of its source is in the beat
      alone_in_beat = 1'b1;
      for (int other = 0; other < BANKS; other++) begin
        if ((other != lane) && req_lane_valid[other] && (req_source[other*SOURCE_BITS +: SOURCE_BITS] == source)) begin
          alone_in_beat = 1'b0;
        end
      end

      request_flags[lane] = {
        counted_op,
        config_op,
        config_op && req_sector[lane*SECTOR_BITS + SECTOR_BITS - 1],
        counted_op && release_order && wide_scope,
        counted_op && ((acquire_order && wide_scope) || (release_order && (scope == SCOPE_REMOTE))),
        alone_in_beat
      };
    end
  end

  for (genvar lane = 0; lane < BANKS; lane++) begin : g_beat
    logic                 beat_clock;
    logic [BEAT_BITS-1:0] stored;

    amu_clock_gate u_gate (
      .clk       (clk),
      .enable    (accept && req_lane_valid[lane]),
      .scan_en   (scan_en),
      .gated_clk (beat_clock)
    );

    always_ff @(posedge beat_clock) begin
      stored <= {
        req_sector[lane*SECTOR_BITS +: SECTOR_BITS],
        req_op[lane*OP_BITS +: OP_BITS],
        req_wide[lane],
        req_source[lane*SOURCE_BITS +: SOURCE_BITS],
        request_l1[lane],
        req_tag[lane*TAG_BITS +: TAG_BITS],
        req_be[lane*BE_BITS +: BE_BITS],
        req_data[lane*DATA_BITS +: DATA_BITS],
        request_select[lane],
        request_flags[lane]
      };
    end

    assign beat_word[lane] = stored;
  end

  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      {beat_sector[lane*SECTOR_BITS +: SECTOR_BITS],
       beat_op[lane*OP_BITS +: OP_BITS],
       beat_wide[lane],
       beat_source[lane*SOURCE_BITS +: SOURCE_BITS],
       beat_l1[lane*SOURCE_BITS +: SOURCE_BITS],
       beat_tag[lane*TAG_BITS +: TAG_BITS],
       beat_be[lane*BE_BITS +: BE_BITS],
       beat_data[lane*DATA_BITS +: DATA_BITS],
       beat_select[lane*SELECT_BITS +: SELECT_BITS],
       beat_counted[lane],
       beat_config[lane],
       beat_spine_config[lane],
       beat_release[lane],
       beat_message[lane],
       alone[lane]} = beat_word[lane];
    end
  end

  // a message request takes a side-buffer entry here only while one stays spare for the hold buffer
  always_comb begin
    logic [2:0] earlier_messages;
    earlier_messages = '0;
    for (int lane = 0; lane < BANKS; lane++) begin
      reserve_ok[lane] = !beat_message[lane] || ((5'(side_used) + 5'd2 + 5'(earlier_messages)) <= 5'(SIDE_DEPTH));
      earlier_messages = earlier_messages + 3'(beat_valid[lane] && beat_message[lane]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      blocked[lane] = |hold_match[lane*HOLD_DEPTH +: HOLD_DEPTH];
      release_ok[lane] = !beat_release[lane] || (beat_zero[lane] && alone[lane]);
      beat_to_lane[lane] = beat_valid[lane] && !blocked[lane] && !beat_spine_config[lane] && release_ok[lane] && reserve_ok[lane];
      beat_to_hold[lane] = beat_valid[lane] && !beat_to_lane[lane];
    end
  end

  // The hold buffer may enter a lane only while the beats already promised still fit.
  always_comb begin
    next_lanes = '0;
    for (int lane = 0; lane < BANKS; lane++) begin
      logic [2:0] occupied;
      logic [5:0] credit;
      logic       credit_left;
      logic       drain;
      logic [2:0] estimate;
      logic [5:0] credit_low;
      logic [2:0] drains_one;
      logic [2:0] drains_two;
      logic [2:0] capacity;
      logic       next_lane;
      occupied = {1'b0, lane_occupancy[lane*2 +: 2]};
      credit = lane_credit[lane*6 +: 6];
      credit_left = credit != '0;
      drains_one = {2'b00, credit_left};
      drains_two = (credit >= 6'd2) ? 3'd2 : drains_one;
      lane_open[lane] = ((occupied + 3'(beat_valid[lane]) + 3'd1) <= (3'(LANE_DEPTH) + drains_one)) &&
                        ((occupied + 3'(beat_valid[lane]) + 3'd1 + 3'(ready)) <= (3'(LANE_DEPTH) + drains_two));
      drain = credit_left && ((occupied != '0) || beat_valid[lane]);
      estimate = occupied + 3'(beat_valid[lane]) + 3'(lane_open[lane] && hold_lane_pending[lane]) - 3'(drain);
      credit_low = credit - 6'(drain);
      capacity = 3'(LANE_DEPTH) + ((credit_low >= 6'd2) ? 3'd2 : 3'(credit_low));
      next_lane = accept && req_lane_valid[lane];
      lane_room[lane] = next_lane ? ((estimate + 3'd2) <= capacity) : ((estimate + 3'd1) <= capacity);
      next_lanes = next_lanes + 3'(next_lane);
    end
  end

  // Hold room is found for every number of lanes that the port may take, and the lanes taken,
  // which follow the port's inputs, choose last.
  always_comb begin
    hold_inserts = '0;
    for (int lane = 0; lane < BANKS; lane++) begin
      hold_inserts = hold_inserts + 3'(beat_to_hold[lane]);
    end
    for (int lanes = 0; lanes <= BANKS; lanes++) begin
      hold_fits[lanes] = (5'(hold_occupancy) + 5'(hold_inserts) + 5'(lanes)) <= 5'(HOLD_DEPTH - BANKS);
    end
    hold_room = hold_fits[next_lanes];
  end

  assign next_ready = banks_running && hold_room && (&lane_room) && !hold_lane_waiting;

  // ready is a copy of req_ready for the logic behind the port, so that the port register
  // drives the pin alone
  always_ff @(posedge clk) begin
    if (port_reset) begin
      req_ready <= 1'b0;
      ready <= 1'b0;
    end else begin
      req_ready <= next_ready;
      ready <= next_ready;
    end
  end

endmodule
