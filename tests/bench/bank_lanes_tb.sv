// The bank partition alone, at the ALU lane count given by its parameter (-GALU_LANES=4 or 8).
// The top's bench reaches a bank through the spine, and its four-lane build needs a defparam across
// levels, which Verilator does not take; this bench sets the bank's parameter directly, so that
// both lane counts build in Verilator as well as in the simulator.
//
// It fills a small set of sectors, then sends data requests back to back on the bank's credits:
// FILL, WRITE, READ and every atomic, narrow and wide, with byte enables drawn from all bytes,
// one half, one word or two and random bytes. Every response is checked at the bank's ports
// against the reference model's sector, computed when the request is sent (requests to one sector
// are performed in arrival order), and matched by source and tag, since the bank's response order
// is not specified. An isolated READ checks the uncontended latency that *Neversink-AMU ports and
// registers*, section "Bank partition ports", gives: brsp_valid five cycles after breq_valid at
// ALU_LANES = 8, six at 4.
module bank_lanes_tb #(
  parameter int ALU_LANES = 4
);

  timeunit 1ns;
  timeprecision 1ps;

  import amu_pkg::*;
  import amu_ref_model::*;

  localparam int SECTORS_USED = 12;
  localparam int REQUESTS = 3000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic [BANK_SCAN_CHAINS-1:0] scan_in = '0;
  logic [BANK_SCAN_CHAINS-1:0] scan_out;

  logic breq_valid = 1'b0;
  logic [SECTOR_BITS-1:0] breq_sector = '0;
  logic [OP_BITS-1:0] breq_op = '0;
  logic breq_wide = 1'b0;
  logic [SOURCE_BITS-1:0] breq_source = '0;
  logic [TAG_BITS-1:0] breq_tag = '0;
  logic [DATA_BITS-1:0] breq_data = '0;
  logic [BE_BITS-1:0] breq_be = '0;
  logic breq_count = 1'b0;
  logic breq_inv = 1'b0;
  logic [SOURCE_BITS-1:0] breq_inv_l1 = '0;
  logic brsp_credit = 1'b0;

  logic breq_credit;
  logic brsp_valid;
  logic [DATA_BITS-1:0] brsp_data;
  logic [SOURCE_BITS-1:0] brsp_source;
  logic [TAG_BITS-1:0] brsp_tag;
  logic [BANK_STATUS_BITS-1:0] brsp_status;
  logic brsp_count;
  logic brsp_inv;
  logic [SOURCE_BITS-1:0] brsp_inv_l1;

  // every port by name, from the signals above
  amu_bank #(
    .ALU_LANES(ALU_LANES)
  ) dut (.*);

  real period_ns = 1.04167;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2) clk = ~clk;
    end
  end

  // what a response must carry, keyed by {source, tag}
  typedef struct {
    bit [3:0]   op;
    bit [255:0] data;
    bit         check_data;
    bit         count;
    bit         inv;
    bit [5:0]   inv_l1;
    bit [8:0]   sector;
    int         sent;
  } expect_t;

  expect_t pending[int];
  bit [255:0] sector_data[int];
  bit [8:0] sectors[SECTORS_USED];
  int cycle = 0;
  int errors = 0;
  int responses = 0;
  int request_credits = REQBUF_ENTRIES;
  int credits_to_return = 0;
  int next_id = 0;
  int last_latency = -1;

  // the driver steps after the monitor, at the same falling edge
  event step;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Inputs change and outputs are read at the falling edge, half a period from the bank's flops.
  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      if (breq_credit) begin
        request_credits++;
        if (request_credits > REQBUF_ENTRIES) begin
          fail("breq_credit beyond the request buffer's 32 entries");
        end
      end
      brsp_credit = 1'b0;
      if (credits_to_return > 0) begin
        brsp_credit = 1'b1;
        credits_to_return--;
      end
      if (brsp_valid) begin
        int id;
        id = {brsp_source, brsp_tag};
        responses++;
        credits_to_return++;
        if (!pending.exists(id)) begin
          fail($sformatf("response with source %0d tag %0d that no request awaits", brsp_source, brsp_tag));
        end else begin
          expect_t e;
          e = pending[id];
          pending.delete(id);
          last_latency = cycle - e.sent;
          if (brsp_status !== STATUS_OK) begin
            fail($sformatf("%s sector 0x%03h source %0d tag %0d: status %0d", op_name(e.op), e.sector,
                           brsp_source, brsp_tag, brsp_status));
          end
          if (e.check_data && brsp_data !== e.data) begin
            fail($sformatf("%s sector 0x%03h source %0d tag %0d sent at %0d: data expected %064h seen %064h",
                           op_name(e.op), e.sector, brsp_source, brsp_tag, e.sent, e.data, brsp_data));
          end
          if (brsp_count !== e.count || brsp_inv !== e.inv || brsp_inv_l1 !== e.inv_l1) begin
            fail($sformatf("%s sector 0x%03h source %0d tag %0d: count %b inv %b inv_l1 %0d, expected %b %b %0d",
                           op_name(e.op), e.sector, brsp_source, brsp_tag, brsp_count, brsp_inv,
                           brsp_inv_l1, e.count, e.inv, e.inv_l1));
          end
        end
      end
    end
    -> step;
  end

  function automatic bit [255:0] random_data();
    bit [255:0] d;
    for (int w = 0; w < 8; w++) begin
      d[32*w +: 32] = $urandom;
    end
    return d;
  endfunction

  function automatic bit [31:0] random_be();
    case ($urandom_range(0, 7))
      0: return 32'hffff_ffff;
      1: return 32'hffff_0000;
      2: return 32'h0000_ffff;
      3: return 32'hf << (4 * $urandom_range(4, 7));
      4: return 32'hff << (8 * $urandom_range(2, 3));
      5: return 32'hf << (4 * $urandom_range(0, 7));
      default: return $urandom;
    endcase
  endfunction

  // one request in the next cycle, on a request credit; the expected response is taken from the
  // sector as all earlier requests left it
  task automatic send(input bit [3:0] op, input bit [8:0] sector, input bit wide, input bit [255:0] data,
                      input bit [31:0] be);
    int id;
    while (request_credits == 0) begin
      breq_valid = 1'b0;
      @(step);
    end
    id = next_id;
    next_id = (next_id + 1) % 1024;
    while (pending.exists(id)) begin
      id = next_id;
      next_id = (next_id + 1) % 1024;
    end
    breq_valid = 1'b1;
    breq_op = op;
    breq_sector = sector;
    breq_wide = wide;
    breq_data = data;
    breq_be = be;
    {breq_source, breq_tag} = id;
    breq_count = $urandom;
    breq_inv = $urandom;
    breq_inv_l1 = $urandom;
    request_credits--;
    if (has_response(op)) begin
      expect_t e;
      e.op = op;
      e.data = sector_data[sector];
      e.check_data = returns_sector(op);
      e.count = breq_count;
      e.inv = breq_inv;
      e.inv_l1 = breq_inv_l1;
      e.sector = sector;
      e.sent = cycle;
      pending[id] = e;
    end
    sector_data[sector] = sector_apply(op, wide, sector_data[sector], data, be);
    @(step);
    breq_valid = 1'b0;
  endtask

  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while ((pending.size() > 0 || request_credits < REQBUF_ENTRIES) && waited < limit) begin
      @(step);
      waited++;
    end
    if (pending.size() > 0) begin
      fail($sformatf("%0d responses still missing after %0d cycles", pending.size(), limit));
    end
    if (request_credits != REQBUF_ENTRIES) begin
      fail($sformatf("%0d of 32 request credits back after %0d cycles", request_credits, limit));
    end
  endtask

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("bank at %0d ALU lanes, seed %0d", ALU_LANES, seed);
    for (int s = 0; s < SECTORS_USED; s++) begin
      sectors[s] = (s * 37 + 5) % 256;
    end

    repeat (8) @(step);
    rst_n = 1'b1;

    // known contents
    for (int s = 0; s < SECTORS_USED; s++) begin
      send(OP_FILL, sectors[s], 1'b0, random_data(), '1);
    end
    drain(200);

    // uncontended latency of one READ, from the edge that takes breq_valid to the edge that
    // raises brsp_valid
    last_latency = -1;
    send(OP_READ, sectors[0], 1'b0, '0, '1);
    drain(200);
    if (last_latency != ((ALU_LANES == 4) ? 6 : 5)) begin
      fail($sformatf("uncontended READ answered after %0d cycles, expected %0d", last_latency,
                     (ALU_LANES == 4) ? 6 : 5));
    end

    // back-to-back data requests, with idle gaps now and then
    for (int r = 0; r < REQUESTS; r++) begin
      bit [3:0] op;
      case ($urandom_range(0, 5))
        0: op = OP_WRITE;
        1: op = OP_READ;
        2: op = (r % 40 == 0) ? OP_FILL : OP_WRITE;
        default: op = 4'($urandom_range(OP_ADD, OP_CAS));
      endcase
      send(op, sectors[$urandom_range(0, SECTORS_USED - 1)], $urandom, random_data(), random_be());
      if ($urandom_range(0, 9) == 0) begin
        repeat ($urandom_range(1, 6)) @(step);
      end
    end
    drain(400);

    // every sector read back
    for (int s = 0; s < SECTORS_USED; s++) begin
      send(OP_READ, sectors[s], 1'b0, '0, '1);
    end
    drain(200);

    if (errors == 0) begin
      $display("BENCH PASS: %0d responses checked at %0d ALU lanes", responses, ALU_LANES);
    end else begin
      $display("BENCH FAIL: %0d errors at %0d ALU lanes", errors, ALU_LANES);
      $error("bank bench failed");
    end
    $finish;
  end

  // watchdog
  initial begin
    #(period_ns * 20000);
    $display("BENCH FAIL: watchdog at cycle %0d", cycle);
    $error("watchdog");
    $finish;
  end

endmodule
