module amu_bank
  import amu_pkg::*;
#(
  parameter int ALU_LANES = 8
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic [BANK_SCAN_CHAINS-1:0] scan_in,
  output logic [BANK_SCAN_CHAINS-1:0] scan_out,

  input  logic                        breq_valid,
  input  logic [SECTOR_BITS-1:0]      breq_sector,
  input  logic [OP_BITS-1:0]          breq_op,
  input  logic                        breq_wide,
  input  logic [SOURCE_BITS-1:0]      breq_source,
  input  logic [TAG_BITS-1:0]         breq_tag,
  input  logic [DATA_BITS-1:0]        breq_data,
  input  logic [BE_BITS-1:0]          breq_be,
  input  logic                        breq_count,
  input  logic                        breq_inv,
  input  logic [SOURCE_BITS-1:0]      breq_inv_l1,
  output logic                        breq_credit,

  output logic                        brsp_valid,
  output logic [DATA_BITS-1:0]        brsp_data,
  output logic [SOURCE_BITS-1:0]      brsp_source,
  output logic [TAG_BITS-1:0]         brsp_tag,
  output logic [BANK_STATUS_BITS-1:0] brsp_status,
  output logic                        brsp_count,
  output logic                        brsp_inv,
  output logic [SOURCE_BITS-1:0]      brsp_inv_l1,
  input  logic                        brsp_credit
);

  localparam int ENTRIES = REQBUF_ENTRIES;
  localparam int INDEX_BITS = $clog2(REQBUF_ENTRIES);

  // at four lanes the upper half of a sector runs one cycle behind the lower half
  localparam int LATE = (ALU_LANES == 4) ? 1 : 0;

  if ((ALU_LANES != 4) && (ALU_LANES != 8)) begin : g_lanes_check
    $fatal(1, "ALU_LANES must be 4 or 8");
  end

  // chains are stitched in the layout
  assign scan_out = '0;

  // input register
  logic                   request_valid;
  logic [SECTOR_BITS-1:0] request_sector;
  logic [OP_BITS-1:0]     request_op;
  logic                   request_wide;
  logic [SOURCE_BITS-1:0] request_source;
  logic [TAG_BITS-1:0]    request_tag;
  logic [DATA_BITS-1:0]   request_data;
  logic [BE_BITS-1:0]     request_be;
  logic                   request_count;
  logic                   request_inv;
  logic [SOURCE_BITS-1:0] request_inv_l1;
  logic                   response_credit;

  amu_bank_input u_input (
    .clk(clk),
    .rst_n(rst_n),
    .breq_valid(breq_valid),
    .breq_sector(breq_sector),
    .breq_op(breq_op),
    .breq_wide(breq_wide),
    .breq_source(breq_source),
    .breq_tag(breq_tag),
    .breq_data(breq_data),
    .breq_be(breq_be),
    .breq_count(breq_count),
    .breq_inv(breq_inv),
    .breq_inv_l1(breq_inv_l1),
    .brsp_credit(brsp_credit),
    .request_valid(request_valid),
    .request_sector(request_sector),
    .request_op(request_op),
    .request_wide(request_wide),
    .request_source(request_source),
    .request_tag(request_tag),
    .request_data(request_data),
    .request_be(request_be),
    .request_count(request_count),
    .request_inv(request_inv),
    .request_inv_l1(request_inv_l1),
    .response_credit(response_credit)
  );

  // request buffer
  logic [INDEX_BITS-1:0]  alloc_index;
  logic [ENTRIES-1:0]     in_use;
  logic [5:0]             occupancy;
  logic [SECTOR_BITS-1:0] stored_sector;
  logic [OP_BITS-1:0]     stored_op;
  logic                   stored_wide;
  logic [SOURCE_BITS-1:0] stored_source;
  logic [TAG_BITS-1:0]    stored_tag;
  logic [DATA_BITS-1:0]   stored_data;
  logic [BE_BITS-1:0]     stored_be;
  logic                   stored_count;
  logic                   stored_inv;
  logic [SOURCE_BITS-1:0] stored_inv_l1;

  logic                   grant_valid;
  logic                   grant_forward;
  logic [ENTRIES-1:0]     oldest;
  logic [INDEX_BITS-1:0]  grant_index;
  logic                   grant_read;
  logic [SECTOR_BITS-1:0] grant_sector;
  logic                   upper_valid;
  logic                   upper_forward;
  logic                   upper_write;
  logic                   upper_response;
  logic [INDEX_BITS-1:0]  upper_index;
  logic [SECTOR_BITS-1:0] upper_sector;

  amu_bank_reqbuf #(
    .ENTRIES(ENTRIES),
    .INDEX_BITS(INDEX_BITS)
  ) u_reqbuf (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .write_valid(request_valid),
    .write_sector(request_sector),
    .write_op(request_op),
    .write_wide(request_wide),
    .write_source(request_source),
    .write_tag(request_tag),
    .write_data(request_data),
    .write_be(request_be),
    .write_count(request_count),
    .write_inv(request_inv),
    .write_inv_l1(request_inv_l1),
    .alloc_index(alloc_index),
    .in_use(in_use),
    .occupancy(occupancy),
    .read_next(grant_valid),
    .read_index_next(grant_index),
    .read_sector(stored_sector),
    .read_op(stored_op),
    .read_wide(stored_wide),
    .read_source(stored_source),
    .read_tag(stored_tag),
    .read_data(stored_data),
    .read_be(stored_be),
    .read_count(stored_count),
    .read_inv(stored_inv),
    .read_inv_l1(stored_inv_l1),
    .free_valid(upper_valid),
    .free_index(upper_index),
    .breq_credit(breq_credit)
  );

  // hazard chains
  logic                         forward_source_valid;
  logic                         candidate_valid;
  logic [INDEX_BITS-1:0]        candidate_index;
  logic [ENTRIES-1:0]           pending;
  logic [ENTRIES-1:0]           needs_read;
  logic [ENTRIES-1:0]           write_class;
  logic [ENTRIES-1:0]           needs_response;
  logic [ENTRIES-1:0]           atomic;
  logic [ENTRIES*SECTOR_BITS-1:0] sector_table;

  amu_bank_hazard #(
    .ENTRIES(ENTRIES),
    .INDEX_BITS(INDEX_BITS),
    .LATE(LATE)
  ) u_hazard (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .in_use(in_use),
    .alloc_valid(request_valid),
    .alloc_index(alloc_index),
    .alloc_sector(request_sector),
    .alloc_op(request_op),
    .grant_forward(grant_forward),
    .oldest(oldest),
    .forward_source_valid(forward_source_valid),
    .candidate_valid(candidate_valid),
    .candidate_index(candidate_index),
    .free_valid(upper_valid),
    .free_index(upper_index),
    .pending(pending),
    .needs_read(needs_read),
    .write_class(write_class),
    .needs_response(needs_response),
    .atomic(atomic),
    .sector_table(sector_table)
  );

  // issue
  logic forward_enable;
  logic lower_valid;
  logic lower_forward;
  logic lower_write;
  logic lower_response;

  amu_bank_issue #(
    .ENTRIES(ENTRIES),
    .INDEX_BITS(INDEX_BITS),
    .LATE(LATE)
  ) u_issue (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .alloc_valid(request_valid),
    .alloc_index(alloc_index),
    .pending(pending),
    .needs_read(needs_read),
    .write_class(write_class),
    .needs_response(needs_response),
    .atomic(atomic),
    .sector_table(sector_table),
    .candidate_valid(candidate_valid),
    .candidate_index(candidate_index),
    .forward_enable(forward_enable),
    .response_credit(response_credit),
    .grant_valid(grant_valid),
    .grant_forward(grant_forward),
    .oldest(oldest),
    .grant_index(grant_index),
    .grant_read(grant_read),
    .grant_sector(grant_sector),
    .forward_source_valid(forward_source_valid),
    .lower_valid(lower_valid),
    .lower_forward(lower_forward),
    .lower_write(lower_write),
    .lower_response(lower_response),
    .upper_valid(upper_valid),
    .upper_forward(upper_forward),
    .upper_write(upper_write),
    .upper_response(upper_response),
    .upper_index(upper_index),
    .upper_sector(upper_sector)
  );

  // data array
  logic [DATA_BITS-1:0]        result;
  logic [1:0][DATA_BITS/2-1:0] lower_data;
  logic [1:0]                  lower_read;
  logic [1:0][DATA_BITS/2-1:0] upper_data;
  logic [1:0]                  upper_read;

  amu_bank_data #(
    .LATE(LATE)
  ) u_data (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .read_next(grant_valid && grant_read),
    .read_sector(grant_sector),
    .write_next(upper_valid && upper_write),
    .write_sector(upper_sector),
    .write_data(result),
    .lower_data(lower_data),
    .lower_read(lower_read),
    .upper_data(upper_data),
    .upper_read(upper_read)
  );

  // config registers
  logic [31:0] config_value;
  logic        config_error;

  amu_bank_config u_config (
    .clk(clk),
    .rst_n(rst_n),
    .valid(lower_valid),
    .op(stored_op),
    .sector(stored_sector),
    .write_value(stored_data[0]),
    .occupancy(occupancy),
    .forward_enable(forward_enable),
    .read_value(config_value),
    .error(config_error)
  );

  // merge, ALU and response value
  logic                        next_valid;
  logic [DATA_BITS-1:0]        next_data;
  logic [SOURCE_BITS-1:0]      next_source;
  logic [TAG_BITS-1:0]         next_tag;
  logic [BANK_STATUS_BITS-1:0] next_status;
  logic                        next_count;
  logic                        next_inv;
  logic [SOURCE_BITS-1:0]      next_inv_l1;

  amu_bank_execute #(
    .ALU_LANES(ALU_LANES),
    .LATE(LATE)
  ) u_execute (
    .clk(clk),
    .scan_en(scan_en),
    .lower_valid(lower_valid),
    .lower_forward(lower_forward),
    .lower_write(lower_write),
    .lower_response(lower_response),
    .upper_valid(upper_valid),
    .upper_forward(upper_forward),
    .upper_write(upper_write),
    .upper_response(upper_response),
    .op(stored_op),
    .wide(stored_wide),
    .payload(stored_data),
    .byte_enable(stored_be),
    .source(stored_source),
    .tag(stored_tag),
    .count(stored_count),
    .inv(stored_inv),
    .inv_l1(stored_inv_l1),
    .config_value(config_value),
    .config_error(config_error),
    .lower_data(lower_data),
    .lower_read(lower_read),
    .upper_data(upper_data),
    .upper_read(upper_read),
    .result(result),
    .response_valid(next_valid),
    .response_data(next_data),
    .response_source(next_source),
    .response_tag(next_tag),
    .response_status(next_status),
    .response_count(next_count),
    .response_inv(next_inv),
    .response_inv_l1(next_inv_l1)
  );

  // response register
  amu_bank_response u_response (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .next_valid(next_valid),
    .next_data(next_data),
    .next_source(next_source),
    .next_tag(next_tag),
    .next_status(next_status),
    .next_count(next_count),
    .next_inv(next_inv),
    .next_inv_l1(next_inv_l1),
    .brsp_valid(brsp_valid),
    .brsp_data(brsp_data),
    .brsp_source(brsp_source),
    .brsp_tag(brsp_tag),
    .brsp_status(brsp_status),
    .brsp_count(brsp_count),
    .brsp_inv(brsp_inv),
    .brsp_inv_l1(brsp_inv_l1)
  );

endmodule
