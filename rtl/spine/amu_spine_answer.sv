module amu_spine_answer
  import amu_pkg::*;
(
  input  logic                        clk,
  input  logic                        spine_reset,

  // a request answered by the spine itself
  input  logic                        load,
  input  logic                        retry,
  input  logic [$clog2(BANKS)-1:0]    lane,
  input  logic [SOURCE_BITS-1:0]      source,
  input  logic [TAG_BITS-1:0]         tag,
  input  logic [OP_BITS-1:0]          op,
  input  logic [3:0]                  address,
  input  logic [SOURCE_BITS-1:0]      count_source,

  // register contents
  input  logic [3:0]                  hold_occupancy,
  input  logic [3:0]                  side_used,
  output logic [SOURCE_BITS-1:0]      read_source,
  input  logic [COUNT_BITS-1:0]       read_count,

  output logic                        answer_valid,
  output logic [$clog2(BANKS)-1:0]    answer_lane,
  output logic [SOURCE_BITS-1:0]      answer_source,
  output logic [TAG_BITS-1:0]         answer_tag,
  output logic [BANK_STATUS_BITS-1:0] answer_status,
  output logic [31:0]                 answer_data,
  input  logic                        pop
);

  logic                        is_read;
  logic                        is_count;
  logic [BANK_STATUS_BITS-1:0] status;
  logic [31:0]                 value;
  logic                        answer_count;
  logic [SOURCE_BITS-1:0]      answer_count_source;
  logic [31:0]                 answer_value;

  assign is_read = op == OP_CFG_READ;
  assign is_count = !retry && is_read && (address == SPINE_REG_COUNT);

  // STATUS leaves out the config request's own hold entry
  always_comb begin
    status = STATUS_ERROR;
    value = '0;
    if (retry) begin
      status = STATUS_RETRY;
    end else if (is_read && (address == SPINE_REG_STATUS)) begin
      status = STATUS_OK;
      value[3:0] = hold_occupancy - 4'd1;
      value[11:8] = side_used;
    end else if (is_count) begin
      status = STATUS_OK;
    end
  end

  always_ff @(posedge clk) begin
    if (spine_reset) begin
      answer_valid <= 1'b0;
    end else if (load) begin
      answer_valid <= 1'b1;
    end else if (pop) begin
      answer_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      answer_lane <= lane;
      answer_source <= source;
      answer_tag <= tag;
      answer_status <= status;
      answer_value <= value;
      answer_count <= is_count;
      answer_count_source <= count_source;
    end
  end

  // COUNT is read behind the register to keep the counter lookup off the hold buffer's path.
  // It returns the count as it stands when the answer enters the egress register.
  assign read_source = answer_count_source;
  assign answer_data = answer_count ? 32'(read_count) : answer_value;

  answer_loaded_when_empty : assert property (@(posedge clk) disable iff (spine_reset) !load || !answer_valid);

endmodule
