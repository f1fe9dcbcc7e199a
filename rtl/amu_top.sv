module amu_top
  import amu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]       scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]       scan_out,

  // requests, west edge
  input  logic                             req_valid,
  output logic                             req_ready,
  input  logic [BANKS-1:0]                 req_lane_valid,
  input  logic [BANKS*SECTOR_BITS-1:0]     req_sector,
  input  logic [BANKS*OP_BITS-1:0]         req_op,
  input  logic [BANKS-1:0]                 req_wide,
  input  logic [BANKS*2-1:0]               req_order,
  input  logic [BANKS*2-1:0]               req_scope,
  input  logic [BANKS*SOURCE_BITS-1:0]     req_source,
  input  logic [BANKS*SOURCE_BITS-1:0]     req_owner,
  input  logic [BANKS*TAG_BITS-1:0]        req_tag,
  input  logic [BANKS*DATA_BITS-1:0]       req_data,
  input  logic [BANKS*BE_BITS-1:0]         req_be,

  // responses, south edge
  output logic                             rsp_valid,
  input  logic                             rsp_ready,
  output logic [BANKS-1:0]                 rsp_lane_valid,
  output logic [BANKS*SOURCE_BITS-1:0]     rsp_source,
  output logic [BANKS*TAG_BITS-1:0]        rsp_tag,
  output logic [BANKS*DATA_BITS-1:0]       rsp_data,
  output logic [BANKS*STATUS_BITS-1:0]     rsp_status,

  // invalidations, notch edges
  output logic                             inv_valid,
  input  logic                             inv_ready,
  output logic [1:0]                       inv_slot_valid,
  output logic [2*SOURCE_BITS-1:0]         inv_l1
);

  localparam int BANK_BITS = $clog2(BANKS);
  localparam int SELECT_BITS = 2 * (1 << (SOURCE_BITS / 2));

  // reset
  logic                             spine_reset;
  logic                             port_reset;
  logic [BANKS-1:0]                 bank_rst_n;
  logic                             banks_running;

  // beat register
  logic [BANKS-1:0]                 beat_valid;
  logic [BANKS*SECTOR_BITS-1:0]     beat_sector;
  logic [BANKS*OP_BITS-1:0]         beat_op;
  logic [BANKS-1:0]                 beat_wide;
  logic [BANKS*SOURCE_BITS-1:0]     beat_source;
  logic [BANKS*SELECT_BITS-1:0]     beat_select;
  logic [BANKS*TAG_BITS-1:0]        beat_tag;
  logic [BANKS*DATA_BITS-1:0]       beat_data;
  logic [BANKS*BE_BITS-1:0]         beat_be;
  logic [BANKS*SOURCE_BITS-1:0]     beat_l1;
  logic [BANKS-1:0]                 beat_counted;
  logic [BANKS-1:0]                 beat_release;
  logic [BANKS-1:0]                 beat_message;
  logic [BANKS-1:0]                 beat_config;
  logic [BANKS-1:0]                 beat_spine_config;
  logic [BANKS-1:0]                 beat_to_lane;
  logic [BANKS-1:0]                 beat_to_hold;
  logic [BANKS-1:0]                 beat_zero;
  logic [BANKS-1:0]                 beat_reserve;

  // hold buffer
  logic [BANKS*HOLD_DEPTH-1:0]      hold_match;
  logic [HOLD_DEPTH-1:0]            hold_entry_valid;
  logic [HOLD_DEPTH*SELECT_BITS-1:0] hold_entry_select;
  logic [HOLD_DEPTH*SOURCE_BITS-1:0] hold_entry_next_source;
  logic [HOLD_DEPTH*BANKS-1:0]      hold_entry_rewrite;
  logic [HOLD_DEPTH-1:0]            hold_entry_zero;
  logic [BANKS-1:0]                 lane_open;
  logic                             hold_lane_valid;
  logic [BANKS-1:0]                 hold_lane;
  logic                             hold_answer_valid;
  logic                             hold_retry;
  logic                             hold_reserve;
  logic                             hold_counted;
  logic [BANK_BITS-1:0]             hold_bank;
  logic [SECTOR_BITS-1:0]           hold_sector;
  logic [OP_BITS-1:0]               hold_op;
  logic                             hold_wide;
  logic [SOURCE_BITS-1:0]           hold_source;
  logic [SELECT_BITS-1:0]           hold_select;
  logic [TAG_BITS-1:0]              hold_tag;
  logic [DATA_BITS-1:0]             hold_data;
  logic [BE_BITS-1:0]               hold_be;
  logic [SOURCE_BITS-1:0]           hold_l1;
  logic [3:0]                       hold_occupancy;
  logic [BANKS-1:0]                 hold_lane_pending;
  logic                             hold_lane_waiting;

  // write counters
  logic [SOURCE_BITS-1:0]           count_source;
  logic [COUNT_BITS-1:0]            count_value;
  logic [$clog2(BANKS+2)-1:0]       count_pending;
  logic [BANKS:0]                   increment_valid;
  logic [(BANKS+1)*SOURCE_BITS-1:0] increment_source;
  logic [BANKS-1:0]                 decrement_valid;

  // lanes and bank responses
  logic [BANKS*2-1:0]               lane_occupancy;
  logic [BANKS*6-1:0]               lane_credit;
  logic [BANKS-1:0]                 message_valid;
  logic [BANKS*SOURCE_BITS-1:0]     message_l1;
  logic [BANKS-1:0]                 message_captured;
  logic [BANKS-1:0]                 band_valid;
  logic [BANKS-1:0]                 band_inv;
  logic [BANKS-1:0]                 band_count;
  logic [BANKS-1:0]                 band_captured;
  logic [BANKS*DATA_BITS-1:0]       band_data;
  logic [BANKS*SOURCE_BITS-1:0]     band_source;
  logic [BANKS*TAG_BITS-1:0]        band_tag;
  logic [BANKS*BANK_STATUS_BITS-1:0] band_status;
  logic [BANKS*SOURCE_BITS-1:0]     band_l1;
  logic [BANKS-1:0]                 credit_return;
  logic [BANKS-1:0]                 response_credit;
  logic [BANKS-1:0]                 head_valid;
  logic [BANKS*DATA_BITS-1:0]       head_data;
  logic [BANKS*SOURCE_BITS-1:0]     head_source;
  logic [BANKS*TAG_BITS-1:0]        head_tag;
  logic [BANKS*BANK_STATUS_BITS-1:0] head_status;
  logic [BANKS-1:0]                 head_pop;

  // side buffer, answer register
  logic [3:0]                       side_used;
  logic [BANKS-1:0]                 side_valid;
  logic [BANKS*DATA_BITS-1:0]       side_data;
  logic [BANKS*SOURCE_BITS-1:0]     side_source;
  logic [BANKS*TAG_BITS-1:0]        side_tag;
  logic [BANKS*BANK_STATUS_BITS-1:0] side_status;
  logic [BANKS-1:0]                 side_pop;
  logic                             answer_free;
  logic                             answer_valid;
  logic [BANK_BITS-1:0]             answer_lane;
  logic [SOURCE_BITS-1:0]           answer_source;
  logic [TAG_BITS-1:0]              answer_tag;
  logic [BANK_STATUS_BITS-1:0]      answer_status;
  logic [31:0]                      answer_data;
  logic                             answer_pop;

  // bank ports
  logic [BANKS-1:0]                 breq_valid;
  logic [BANKS*SECTOR_BITS-1:0]     breq_sector;
  logic [BANKS*OP_BITS-1:0]         breq_op;
  logic [BANKS-1:0]                 breq_wide;
  logic [BANKS*SOURCE_BITS-1:0]     breq_source;
  logic [BANKS*TAG_BITS-1:0]        breq_tag;
  logic [BANKS*DATA_BITS-1:0]       breq_data;
  logic [BANKS*BE_BITS-1:0]         breq_be;
  logic [BANKS-1:0]                 breq_count;
  logic [BANKS-1:0]                 breq_inv;
  logic [BANKS*SOURCE_BITS-1:0]     breq_inv_l1;
  logic [BANKS-1:0]                 breq_credit;
  logic [BANKS-1:0]                 brsp_valid;
  logic [BANKS*DATA_BITS-1:0]       brsp_data;
  logic [BANKS*SOURCE_BITS-1:0]     brsp_source;
  logic [BANKS*TAG_BITS-1:0]        brsp_tag;
  logic [BANKS*BANK_STATUS_BITS-1:0] brsp_status;
  logic [BANKS-1:0]                 brsp_count;
  logic [BANKS-1:0]                 brsp_inv;
  logic [BANKS*SOURCE_BITS-1:0]     brsp_inv_l1;
  logic [BANKS-1:0]                 brsp_credit;

  // spine chains are stitched in the layout; bank chains pass through
  logic [BANKS-1:0][BANK_SCAN_CHAINS-1:0] bank_scan_out;

  assign scan_out = {bank_scan_out, SPINE_SCAN_CHAINS'(0)};

  amu_spine_reset u_reset (
    .clk           (clk),
    .rst_n         (rst_n),
    .spine_reset   (spine_reset),
    .port_reset    (port_reset),
    .bank_rst_n    (bank_rst_n),
    .banks_running (banks_running)
  );

  amu_spine_ingress u_ingress (
    .clk               (clk),
    .spine_reset       (spine_reset),
    .port_reset        (port_reset),
    .banks_running     (banks_running),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_lane_valid    (req_lane_valid),
    .req_sector        (req_sector),
    .req_op            (req_op),
    .req_wide          (req_wide),
    .req_order         (req_order),
    .req_scope         (req_scope),
    .req_source        (req_source),
    .req_owner         (req_owner),
    .req_tag           (req_tag),
    .req_data          (req_data),
    .req_be            (req_be),
    .beat_valid        (beat_valid),
    .beat_sector       (beat_sector),
    .beat_op           (beat_op),
    .beat_wide         (beat_wide),
    .beat_source       (beat_source),
    .beat_select       (beat_select),
    .beat_tag          (beat_tag),
    .beat_data         (beat_data),
    .beat_be           (beat_be),
    .beat_l1           (beat_l1),
    .beat_counted      (beat_counted),
    .beat_release      (beat_release),
    .beat_message      (beat_message),
    .beat_config       (beat_config),
    .beat_spine_config (beat_spine_config),
    .beat_to_lane      (beat_to_lane),
    .beat_to_hold      (beat_to_hold),
    .hold_match        (hold_match),
    .beat_zero         (beat_zero),
    .hold_occupancy    (hold_occupancy),
    .hold_lane_pending (hold_lane_pending),
    .hold_lane_waiting (hold_lane_waiting),
    .side_used         (side_used),
    .lane_occupancy    (lane_occupancy),
    .lane_credit       (lane_credit),
    .lane_open         (lane_open)
  );

  amu_spine_hold u_hold (
    .clk                   (clk),
    .spine_reset           (spine_reset),
    .port_reset            (port_reset),
    .scan_en               (scan_en),
    .beat_valid            (beat_valid),
    .insert_valid          (beat_to_hold),
    .beat_sector           (beat_sector),
    .beat_op               (beat_op),
    .beat_wide             (beat_wide),
    .beat_source           (beat_source),
    .beat_select           (beat_select),
    .beat_tag              (beat_tag),
    .beat_data             (beat_data),
    .beat_be               (beat_be),
    .beat_l1               (beat_l1),
    .beat_counted          (beat_counted),
    .beat_release          (beat_release),
    .beat_message          (beat_message),
    .beat_config           (beat_config),
    .beat_spine_config     (beat_spine_config),
    .beat_match            (hold_match),
    .entry_valid           (hold_entry_valid),
    .entry_select          (hold_entry_select),
    .entry_next_source     (hold_entry_next_source),
    .entry_rewrite         (hold_entry_rewrite),
    .entry_zero            (hold_entry_zero),
    .lane_open             (lane_open),
    .side_free             (side_used < 4'(SIDE_DEPTH)),
    .answer_free           (answer_free),
    .dispatch_lane_valid   (hold_lane_valid),
    .dispatch_lane         (hold_lane),
    .dispatch_answer_valid (hold_answer_valid),
    .dispatch_retry        (hold_retry),
    .dispatch_reserve      (hold_reserve),
    .dispatch_counted      (hold_counted),
    .dispatch_bank         (hold_bank),
    .dispatch_sector       (hold_sector),
    .dispatch_op           (hold_op),
    .dispatch_wide         (hold_wide),
    .dispatch_source       (hold_source),
    .dispatch_select       (hold_select),
    .dispatch_tag          (hold_tag),
    .dispatch_data         (hold_data),
    .dispatch_be           (hold_be),
    .dispatch_l1           (hold_l1),
    .occupancy             (hold_occupancy),
    .lane_pending          (hold_lane_pending),
    .lane_waiting          (hold_lane_waiting)
  );

  // counted when leaving toward a lane
  assign increment_valid = {hold_lane_valid && hold_counted, beat_to_lane & beat_counted};
  assign increment_source = {hold_source, beat_source};
  assign decrement_valid = band_valid & band_count;
  assign beat_reserve = beat_to_lane & beat_message;

  amu_spine_counter u_counter (
    .clk              (clk),
    .spine_reset      (spine_reset),
    .port_reset       (port_reset),
    .scan_en          (scan_en),
    .increment_valid  (increment_valid),
    .increment_source (increment_source),
    .late_select      (hold_select),
    .decrement_valid  (decrement_valid),
    .decrement_source (band_source),
    .lookup_valid     ({hold_entry_valid, beat_valid}),
    .lookup_select    ({hold_entry_select, beat_select}),
    .lookup_next_source ({hold_entry_next_source, req_source}),
    .lookup_rewrite   ({hold_entry_rewrite, (BANKS*BANKS)'(0)}),
    .lookup_zero      ({hold_entry_zero, beat_zero}),
    .read_source      (count_source),
    .read_count       (count_value),
    .read_pending     (count_pending)
  );

  amu_spine_answer u_answer (
    .clk            (clk),
    .spine_reset    (spine_reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .load           (hold_answer_valid),
    .retry          (hold_retry),
    .lane           (hold_bank),
    .source         (hold_source),
    .tag            (hold_tag),
    .op             (hold_op),
    .address        (hold_sector[3:0]),
    .count_source   (hold_data[SOURCE_BITS-1:0]),
    .free           (answer_free),
    .hold_occupancy (hold_occupancy),
    .side_used      (side_used),
    .read_source    (count_source),
    .read_count     (count_value),
    .read_pending   (count_pending),
    .answer_valid   (answer_valid),
    .answer_lane    (answer_lane),
    .answer_source  (answer_source),
    .answer_tag     (answer_tag),
    .answer_status  (answer_status),
    .answer_data    (answer_data),
    .pop            (answer_pop)
  );

  // lanes, bank partitions and their responses
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int TRUNK = (bank >= BANKS / 2) ? FAR_STAGES : 0;

    amu_spine_lane #(
      .TRUNK_STAGES (TRUNK)
    ) u_lane (
      .clk             (clk),
      .spine_reset     (spine_reset),
      .port_reset      (port_reset),
      .scan_en         (scan_en),
      .beat_valid      (beat_to_lane[bank]),
      .beat_sector     (beat_sector[bank*SECTOR_BITS +: SECTOR_BITS]),
      .beat_op         (beat_op[bank*OP_BITS +: OP_BITS]),
      .beat_wide       (beat_wide[bank]),
      .beat_source     (beat_source[bank*SOURCE_BITS +: SOURCE_BITS]),
      .beat_tag        (beat_tag[bank*TAG_BITS +: TAG_BITS]),
      .beat_data       (beat_data[bank*DATA_BITS +: DATA_BITS]),
      .beat_be         (beat_be[bank*BE_BITS +: BE_BITS]),
      .beat_count      (beat_counted[bank]),
      .beat_inv        (beat_message[bank]),
      .beat_inv_l1     (beat_l1[bank*SOURCE_BITS +: SOURCE_BITS]),
      .hold_valid      (hold_lane[bank]),
      .hold_sector     (hold_sector),
      .hold_op         (hold_op),
      .hold_wide       (hold_wide),
      .hold_source     (hold_source),
      .hold_tag        (hold_tag),
      .hold_data       (hold_data),
      .hold_be         (hold_be),
      .hold_count      (hold_counted),
      .hold_inv        (hold_reserve),
      .hold_inv_l1     (hold_l1),
      .hold_pending    (hold_lane_pending[bank]),
      .credit_return   (credit_return[bank]),
      .response_credit (response_credit[bank]),
      .occupancy       (lane_occupancy[bank*2 +: 2]),
      .credit          (lane_credit[bank*6 +: 6]),
      .breq_valid      (breq_valid[bank]),
      .breq_sector     (breq_sector[bank*SECTOR_BITS +: SECTOR_BITS]),
      .breq_op         (breq_op[bank*OP_BITS +: OP_BITS]),
      .breq_wide       (breq_wide[bank]),
      .breq_source     (breq_source[bank*SOURCE_BITS +: SOURCE_BITS]),
      .breq_tag        (breq_tag[bank*TAG_BITS +: TAG_BITS]),
      .breq_data       (breq_data[bank*DATA_BITS +: DATA_BITS]),
      .breq_be         (breq_be[bank*BE_BITS +: BE_BITS]),
      .breq_count      (breq_count[bank]),
      .breq_inv        (breq_inv[bank]),
      .breq_inv_l1     (breq_inv_l1[bank*SOURCE_BITS +: SOURCE_BITS]),
      .brsp_credit     (brsp_credit[bank])
    );

    amu_spine_response #(
      .TRUNK_STAGES (TRUNK)
    ) u_response (
      .clk              (clk),
      .spine_reset      (spine_reset),
      .port_reset       (port_reset),
      .scan_en          (scan_en),
      .brsp_valid       (brsp_valid[bank]),
      .brsp_data        (brsp_data[bank*DATA_BITS +: DATA_BITS]),
      .brsp_source      (brsp_source[bank*SOURCE_BITS +: SOURCE_BITS]),
      .brsp_tag         (brsp_tag[bank*TAG_BITS +: TAG_BITS]),
      .brsp_status      (brsp_status[bank*BANK_STATUS_BITS +: BANK_STATUS_BITS]),
      .brsp_count       (brsp_count[bank]),
      .brsp_inv         (brsp_inv[bank]),
      .brsp_inv_l1      (brsp_inv_l1[bank*SOURCE_BITS +: SOURCE_BITS]),
      .breq_credit      (breq_credit[bank]),
      .message_valid    (message_valid[bank]),
      .message_l1       (message_l1[bank*SOURCE_BITS +: SOURCE_BITS]),
      .message_captured (message_captured[bank]),
      .band_valid       (band_valid[bank]),
      .band_inv         (band_inv[bank]),
      .band_count       (band_count[bank]),
      .band_captured    (band_captured[bank]),
      .band_data        (band_data[bank*DATA_BITS +: DATA_BITS]),
      .band_source      (band_source[bank*SOURCE_BITS +: SOURCE_BITS]),
      .band_tag         (band_tag[bank*TAG_BITS +: TAG_BITS]),
      .band_status      (band_status[bank*BANK_STATUS_BITS +: BANK_STATUS_BITS]),
      .band_l1          (band_l1[bank*SOURCE_BITS +: SOURCE_BITS]),
      .credit_return    (credit_return[bank]),
      .head_valid       (head_valid[bank]),
      .head_data        (head_data[bank*DATA_BITS +: DATA_BITS]),
      .head_source      (head_source[bank*SOURCE_BITS +: SOURCE_BITS]),
      .head_tag         (head_tag[bank*TAG_BITS +: TAG_BITS]),
      .head_status      (head_status[bank*BANK_STATUS_BITS +: BANK_STATUS_BITS]),
      .pop              (head_pop[bank]),
      .response_credit  (response_credit[bank])
    );
  end

  amu_bank u_bank0 (
    .clk         (clk),
    .rst_n       (bank_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SPINE_SCAN_CHAINS+0*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out    (bank_scan_out[0]),
    .breq_valid  (breq_valid[0]),
    .breq_sector (breq_sector[0*SECTOR_BITS +: SECTOR_BITS]),
    .breq_op     (breq_op[0*OP_BITS +: OP_BITS]),
    .breq_wide   (breq_wide[0]),
    .breq_source (breq_source[0*SOURCE_BITS +: SOURCE_BITS]),
    .breq_tag    (breq_tag[0*TAG_BITS +: TAG_BITS]),
    .breq_data   (breq_data[0*DATA_BITS +: DATA_BITS]),
    .breq_be     (breq_be[0*BE_BITS +: BE_BITS]),
    .breq_count  (breq_count[0]),
    .breq_inv    (breq_inv[0]),
    .breq_inv_l1 (breq_inv_l1[0*SOURCE_BITS +: SOURCE_BITS]),
    .breq_credit (breq_credit[0]),
    .brsp_valid  (brsp_valid[0]),
    .brsp_data   (brsp_data[0*DATA_BITS +: DATA_BITS]),
    .brsp_source (brsp_source[0*SOURCE_BITS +: SOURCE_BITS]),
    .brsp_tag    (brsp_tag[0*TAG_BITS +: TAG_BITS]),
    .brsp_status (brsp_status[0*BANK_STATUS_BITS +: BANK_STATUS_BITS]),
    .brsp_count  (brsp_count[0]),
    .brsp_inv    (brsp_inv[0]),
    .brsp_inv_l1 (brsp_inv_l1[0*SOURCE_BITS +: SOURCE_BITS]),
    .brsp_credit (brsp_credit[0])
  );

  amu_bank u_bank1 (
    .clk         (clk),
    .rst_n       (bank_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SPINE_SCAN_CHAINS+1*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out    (bank_scan_out[1]),
    .breq_valid  (breq_valid[1]),
    .breq_sector (breq_sector[1*SECTOR_BITS +: SECTOR_BITS]),
    .breq_op     (breq_op[1*OP_BITS +: OP_BITS]),
    .breq_wide   (breq_wide[1]),
    .breq_source (breq_source[1*SOURCE_BITS +: SOURCE_BITS]),
    .breq_tag    (breq_tag[1*TAG_BITS +: TAG_BITS]),
    .breq_data   (breq_data[1*DATA_BITS +: DATA_BITS]),
    .breq_be     (breq_be[1*BE_BITS +: BE_BITS]),
    .breq_count  (breq_count[1]),
    .breq_inv    (breq_inv[1]),
    .breq_inv_l1 (breq_inv_l1[1*SOURCE_BITS +: SOURCE_BITS]),
    .breq_credit (breq_credit[1]),
    .brsp_valid  (brsp_valid[1]),
    .brsp_data   (brsp_data[1*DATA_BITS +: DATA_BITS]),
    .brsp_source (brsp_source[1*SOURCE_BITS +: SOURCE_BITS]),
    .brsp_tag    (brsp_tag[1*TAG_BITS +: TAG_BITS]),
    .brsp_status (brsp_status[1*BANK_STATUS_BITS +: BANK_STATUS_BITS]),
    .brsp_count  (brsp_count[1]),
    .brsp_inv    (brsp_inv[1]),
    .brsp_inv_l1 (brsp_inv_l1[1*SOURCE_BITS +: SOURCE_BITS]),
    .brsp_credit (brsp_credit[1])
  );

  amu_bank u_bank2 (
    .clk         (clk),
    .rst_n       (bank_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SPINE_SCAN_CHAINS+2*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out    (bank_scan_out[2]),
    .breq_valid  (breq_valid[2]),
    .breq_sector (breq_sector[2*SECTOR_BITS +: SECTOR_BITS]),
    .breq_op     (breq_op[2*OP_BITS +: OP_BITS]),
    .breq_wide   (breq_wide[2]),
    .breq_source (breq_source[2*SOURCE_BITS +: SOURCE_BITS]),
    .breq_tag    (breq_tag[2*TAG_BITS +: TAG_BITS]),
    .breq_data   (breq_data[2*DATA_BITS +: DATA_BITS]),
    .breq_be     (breq_be[2*BE_BITS +: BE_BITS]),
    .breq_count  (breq_count[2]),
    .breq_inv    (breq_inv[2]),
    .breq_inv_l1 (breq_inv_l1[2*SOURCE_BITS +: SOURCE_BITS]),
    .breq_credit (breq_credit[2]),
    .brsp_valid  (brsp_valid[2]),
    .brsp_data   (brsp_data[2*DATA_BITS +: DATA_BITS]),
    .brsp_source (brsp_source[2*SOURCE_BITS +: SOURCE_BITS]),
    .brsp_tag    (brsp_tag[2*TAG_BITS +: TAG_BITS]),
    .brsp_status (brsp_status[2*BANK_STATUS_BITS +: BANK_STATUS_BITS]),
    .brsp_count  (brsp_count[2]),
    .brsp_inv    (brsp_inv[2]),
    .brsp_inv_l1 (brsp_inv_l1[2*SOURCE_BITS +: SOURCE_BITS]),
    .brsp_credit (brsp_credit[2])
  );

  amu_bank u_bank3 (
    .clk         (clk),
    .rst_n       (bank_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[SPINE_SCAN_CHAINS+3*BANK_SCAN_CHAINS +: BANK_SCAN_CHAINS]),
    .scan_out    (bank_scan_out[3]),
    .breq_valid  (breq_valid[3]),
    .breq_sector (breq_sector[3*SECTOR_BITS +: SECTOR_BITS]),
    .breq_op     (breq_op[3*OP_BITS +: OP_BITS]),
    .breq_wide   (breq_wide[3]),
    .breq_source (breq_source[3*SOURCE_BITS +: SOURCE_BITS]),
    .breq_tag    (breq_tag[3*TAG_BITS +: TAG_BITS]),
    .breq_data   (breq_data[3*DATA_BITS +: DATA_BITS]),
    .breq_be     (breq_be[3*BE_BITS +: BE_BITS]),
    .breq_count  (breq_count[3]),
    .breq_inv    (breq_inv[3]),
    .breq_inv_l1 (breq_inv_l1[3*SOURCE_BITS +: SOURCE_BITS]),
    .breq_credit (breq_credit[3]),
    .brsp_valid  (brsp_valid[3]),
    .brsp_data   (brsp_data[3*DATA_BITS +: DATA_BITS]),
    .brsp_source (brsp_source[3*SOURCE_BITS +: SOURCE_BITS]),
    .brsp_tag    (brsp_tag[3*TAG_BITS +: TAG_BITS]),
    .brsp_status (brsp_status[3*BANK_STATUS_BITS +: BANK_STATUS_BITS]),
    .brsp_count  (brsp_count[3]),
    .brsp_inv    (brsp_inv[3]),
    .brsp_inv_l1 (brsp_inv_l1[3*SOURCE_BITS +: SOURCE_BITS]),
    .brsp_credit (brsp_credit[3])
  );

  amu_spine_side u_side (
    .clk              (clk),
    .spine_reset      (spine_reset),
    .port_reset       (port_reset),
    .scan_en          (scan_en),
    .beat_reserve     (beat_reserve),
    .hold_reserve     (hold_reserve),
    .used             (side_used),
    .message_valid    (message_valid),
    .message_l1       (message_l1),
    .message_captured (message_captured),
    .band_valid       (band_valid & band_inv),
    .band_captured    (band_captured),
    .band_l1          (band_l1),
    .band_data        (band_data),
    .band_source      (band_source),
    .band_tag         (band_tag),
    .band_status      (band_status),
    .inv_valid        (inv_valid),
    .inv_ready        (inv_ready),
    .inv_slot_valid   (inv_slot_valid),
    .inv_l1           (inv_l1),
    .candidate_valid  (side_valid),
    .candidate_data   (side_data),
    .candidate_source (side_source),
    .candidate_tag    (side_tag),
    .candidate_status (side_status),
    .candidate_pop    (side_pop)
  );

  amu_spine_egress u_egress (
    .clk            (clk),
    .spine_reset    (spine_reset),
    .port_reset     (port_reset),
    .scan_en        (scan_en),
    .side_valid     (side_valid),
    .side_data      (side_data),
    .side_source    (side_source),
    .side_tag       (side_tag),
    .side_status    (side_status),
    .side_pop       (side_pop),
    .answer_valid   (answer_valid),
    .answer_lane    (answer_lane),
    .answer_source  (answer_source),
    .answer_tag     (answer_tag),
    .answer_status  (answer_status),
    .answer_data    (answer_data),
    .answer_pop     (answer_pop),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_source    (head_source),
    .head_tag       (head_tag),
    .head_status    (head_status),
    .head_pop       (head_pop),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_lane_valid (rsp_lane_valid),
    .rsp_source     (rsp_source),
    .rsp_tag        (rsp_tag),
    .rsp_data       (rsp_data),
    .rsp_status     (rsp_status)
  );

endmodule
