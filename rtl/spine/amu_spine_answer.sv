module amu_spine_answer
  import amu_pkg::*;
(
  input  logic                        clk,
  input  logic                        spine_reset,
  input  logic                        port_reset,
  input  logic                        scan_en,      // read by the assertions alone

  // a request answered by the spine itself
  input  logic                        load,
  input  logic                        retry,
  input  logic [$clog2(BANKS)-1:0]    lane,
  input  logic [SOURCE_BITS-1:0]      source,
  input  logic [TAG_BITS-1:0]         tag,
  input  logic [OP_BITS-1:0]          op,
  input  logic [3:0]                  address,
  input  logic [SOURCE_BITS-1:0]      count_source,
  output logic                        free,

  // register contents
  input  logic [3:0]                  hold_occupancy,
  input  logic [3:0]                  side_used,
  output logic [SOURCE_BITS-1:0]      read_source,
  input  logic [COUNT_BITS-1:0]       read_count,
  input  logic [$clog2(BANKS+2)-1:0] read_pending,

  output logic                        answer_valid,
  output logic [$clog2(BANKS)-1:0]    answer_lane,
  output logic [SOURCE_BITS-1:0]      answer_source,
  output logic [TAG_BITS-1:0]         answer_tag,
  output logic [BANK_STATUS_BITS-1:0] answer_status,
  output logic [31:0]                 answer_data,
  input  logic                        pop
);

  logic                        loaded;
  logic                        first_cycle;
  logic                        answer_retry;
  logic [OP_BITS-1:0]          answer_op;
  logic [3:0]                  answer_address;
  logic [3:0]                  answer_occupancy;
  logic [3:0]                  answer_side_used;
  logic [SOURCE_BITS-1:0]      answer_count_source;
  logic [COUNT_BITS-1:0]       answer_count;
  logic [$clog2(BANKS+2)-1:0]  answer_pending;
  logic                        is_read;
  logic                        is_status;
  logic                        is_count;

  // The request is stored as dispatched and decoded behind the registers, because the load
  // comes late in the cycle from the hold buffer's selection.
  always_ff @(posedge clk) begin
    if (spine_reset) begin
      loaded <= 1'b0;
      first_cycle <= 1'b0;
    end else begin
      first_cycle <= load;
      if (load) begin
        loaded <= 1'b1;
      end else if (pop) begin
        loaded <= 1'b0;
      end
    end
  end

  assign free = !loaded;

  always_ff @(posedge clk) begin
    if (load) begin
      answer_lane <= lane;
      answer_source <= source;
      answer_tag <= tag;
      answer_retry <= retry;
      answer_op <= op;
      answer_address <= address;
      answer_occupancy <= hold_occupancy - 4'd1;
      answer_side_used <= side_used;
      answer_count_source <= count_source;
    end
  end

  // COUNT is looked up by the registered source, so it is offered from the second cycle after the
  // load. The lookup is repeated while the answer waits, and gives the count (counter plus pending
  // increments, added behind the registers) of the cycle before the egress register takes it.
  assign read_source = answer_count_source;

  always_ff @(posedge clk) begin
    if (loaded) begin
      answer_count <= read_count;
      answer_pending <= read_pending;
    end
  end

  // register decode; STATUS leaves out the config request's own hold entry
  assign is_read = !answer_retry && (answer_op == OP_CFG_READ);
  assign is_status = is_read && (answer_address == SPINE_REG_STATUS);
  assign is_count = is_read && (answer_address == SPINE_REG_COUNT);

  assign answer_valid = loaded && !(is_count && first_cycle);

  always_comb begin
    answer_status = STATUS_ERROR;
    answer_data = '0;
    if (answer_retry) begin
      answer_status = STATUS_RETRY;
    end else if (is_status) begin
      answer_status = STATUS_OK;
      answer_data[3:0] = answer_occupancy;
      answer_data[11:8] = answer_side_used;
    end else if (is_count) begin
      answer_status = STATUS_OK;
      answer_data[COUNT_BITS-1:0] = answer_count + COUNT_BITS'(answer_pending);
    end
  end

  answer_loaded_when_free : assert property (@(posedge clk) disable iff (port_reset || scan_en) !load || free);
  answer_popped_when_valid : assert property (@(posedge clk) disable iff (port_reset || scan_en) !pop || answer_valid);

endmodule
