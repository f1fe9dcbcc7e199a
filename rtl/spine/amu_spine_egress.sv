module amu_spine_egress
  import amu_pkg::*;
(
  input  logic                              clk,
  input  logic                              spine_reset,
  input  logic                              port_reset,
  input  logic                              scan_en,

  // released side-buffer responses, first choice
  input  logic [BANKS-1:0]                  side_valid,
  input  logic [BANKS*DATA_BITS-1:0]        side_data,
  input  logic [BANKS*SOURCE_BITS-1:0]      side_source,
  input  logic [BANKS*TAG_BITS-1:0]         side_tag,
  input  logic [BANKS*BANK_STATUS_BITS-1:0] side_status,
  output logic [BANKS-1:0]                  side_pop,

  // spine answer, second choice
  input  logic                              answer_valid,
  input  logic [$clog2(BANKS)-1:0]          answer_lane,
  input  logic [SOURCE_BITS-1:0]            answer_source,
  input  logic [TAG_BITS-1:0]               answer_tag,
  input  logic [BANK_STATUS_BITS-1:0]       answer_status,
  input  logic [31:0]                       answer_data,
  output logic                              answer_pop,

  // response queue heads
  input  logic [BANKS-1:0]                  head_valid,
  input  logic [BANKS*DATA_BITS-1:0]        head_data,
  input  logic [BANKS*SOURCE_BITS-1:0]      head_source,
  input  logic [BANKS*TAG_BITS-1:0]         head_tag,
  input  logic [BANKS*BANK_STATUS_BITS-1:0] head_status,
  output logic [BANKS-1:0]                  head_pop,

  // response port
  output logic                              rsp_valid,
  input  logic                              rsp_ready,
  output logic [BANKS-1:0]                  rsp_lane_valid,
  output logic [BANKS*SOURCE_BITS-1:0]      rsp_source,
  output logic [BANKS*TAG_BITS-1:0]         rsp_tag,
  output logic [BANKS*DATA_BITS-1:0]        rsp_data,
  output logic [BANKS*STATUS_BITS-1:0]      rsp_status
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int WORD_BITS = STATUS_BITS + SOURCE_BITS + TAG_BITS + DATA_BITS;

  logic                   advance;
  logic [BANKS-1:0]       use_side;
  logic [BANKS-1:0]       use_answer;
  logic [BANKS-1:0]       use_head;
  logic [BANKS-1:0]       next_lane_valid;
  wire  [BANKS-1:0][WORD_BITS-1:0] lane_word;

  // the whole beat advances when the port is empty or taken
  assign advance = !rsp_valid || rsp_ready;

  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      use_side[lane] = side_valid[lane];
      use_answer[lane] = !side_valid[lane] && answer_valid && (answer_lane == BANK_BITS'(lane));
      use_head[lane] = !side_valid[lane] && !use_answer[lane] && head_valid[lane];
      next_lane_valid[lane] = use_side[lane] || use_answer[lane] || use_head[lane];
    end
  end

  assign side_pop = {BANKS{advance}} & use_side;
  assign head_pop = {BANKS{advance}} & use_head;
  assign answer_pop = advance && (|use_answer);

  always_ff @(posedge clk) begin
    if (port_reset) begin
      rsp_valid <= 1'b0;
      rsp_lane_valid <= '0;
    end else if (advance) begin
      rsp_valid <= |next_lane_valid;
      rsp_lane_valid <= next_lane_valid;
    end
  end

  // lanes without a response load zeros, and so does every lane during reset
  for (genvar lane = 0; lane < BANKS; lane++) begin : g_lane
    logic                 lane_clock;
    logic [WORD_BITS-1:0] stored;
    logic [WORD_BITS-1:0] next_word;

    always_comb begin
      next_word = {WORD_BITS{use_side[lane]}} & {1'b1,
                                                  side_status[lane*BANK_STATUS_BITS +: BANK_STATUS_BITS],
                                                  side_source[lane*SOURCE_BITS +: SOURCE_BITS],
                                                  side_tag[lane*TAG_BITS +: TAG_BITS],
                                                  side_data[lane*DATA_BITS +: DATA_BITS]};
      next_word = next_word | ({WORD_BITS{use_answer[lane]}} & {1'b0,
                                                                answer_status,
                                                                answer_source,
                                                                answer_tag,
                                                                (DATA_BITS - 32)'(0),
                                                                answer_data});
      next_word = next_word | ({WORD_BITS{use_head[lane]}} & {1'b0,
                                                              head_status[lane*BANK_STATUS_BITS +: BANK_STATUS_BITS],
                                                              head_source[lane*SOURCE_BITS +: SOURCE_BITS],
                                                              head_tag[lane*TAG_BITS +: TAG_BITS],
                                                              head_data[lane*DATA_BITS +: DATA_BITS]});
    end

    amu_clock_gate u_gate (
      .clk       (clk),
      .enable    (spine_reset || (advance && (next_lane_valid[lane] || rsp_lane_valid[lane]))),
      .scan_en   (scan_en),
      .gated_clk (lane_clock)
    );

    always_ff @(posedge lane_clock) begin
      stored <= next_word;
    end

    assign lane_word[lane] = stored;
  end

  always_comb begin
    for (int lane = 0; lane < BANKS; lane++) begin
      {rsp_status[lane*STATUS_BITS +: STATUS_BITS],
       rsp_source[lane*SOURCE_BITS +: SOURCE_BITS],
       rsp_tag[lane*TAG_BITS +: TAG_BITS],
       rsp_data[lane*DATA_BITS +: DATA_BITS]} = lane_word[lane];
    end
  end

  // a held response beat does not change. Like every assertion of the spine, it is judged in
  // function mode only: in shift every clock gate is open and the state is defined again only
  // after a reset.
  held_beat_stable : assert property (@(posedge clk) disable iff (port_reset || scan_en)
    (rsp_valid && !rsp_ready) |=> $stable(rsp_lane_valid) && $stable(rsp_source) && $stable(rsp_tag) && $stable(rsp_data) && $stable(rsp_status));

endmodule
