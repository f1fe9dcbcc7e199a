module amu_bank_reqbuf
  import amu_pkg::*;
#(
  parameter int ENTRIES = REQBUF_ENTRIES,
  parameter int INDEX_BITS = $clog2(REQBUF_ENTRIES)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,      // read by the assertions alone

  // allocation from the input register
  input  logic                   write_valid,
  input  logic [SECTOR_BITS-1:0] write_sector,
  input  logic [OP_BITS-1:0]     write_op,
  input  logic                   write_wide,
  input  logic [SOURCE_BITS-1:0] write_source,
  input  logic [TAG_BITS-1:0]    write_tag,
  input  logic [DATA_BITS-1:0]   write_data,
  input  logic [BE_BITS-1:0]     write_be,
  input  logic                   write_count,
  input  logic                   write_inv,
  input  logic [SOURCE_BITS-1:0] write_inv_l1,
  output logic [INDEX_BITS-1:0]  alloc_index,
  output logic [ENTRIES-1:0]     in_use,
  output logic [5:0]             occupancy,

  // read of the issued entry, data one cycle after the read cycle
  input  logic                   read_next,
  input  logic [INDEX_BITS-1:0]  read_index_next,
  output logic [SECTOR_BITS-1:0] read_sector,
  output logic [OP_BITS-1:0]     read_op,
  output logic                   read_wide,
  output logic [SOURCE_BITS-1:0] read_source,
  output logic [TAG_BITS-1:0]    read_tag,
  output logic [DATA_BITS-1:0]   read_data,
  output logic [BE_BITS-1:0]     read_be,
  output logic                   read_count,
  output logic                   read_inv,
  output logic [SOURCE_BITS-1:0] read_inv_l1,

  // release of an entry and its credit
  input  logic                   free_valid,
  input  logic [INDEX_BITS-1:0]  free_index,
  output logic                   breq_credit
);

  localparam int PARTS = 7;
  localparam int PART_BITS = 46;
  localparam int WORD_BITS = PARTS * PART_BITS;
  localparam int USED_BITS = DATA_BITS + BE_BITS + SECTOR_BITS + OP_BITS + 1 + SOURCE_BITS + TAG_BITS + 2 + SOURCE_BITS;

  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] read_word;
  logic                 read_enable;
  logic [INDEX_BITS-1:0] read_address;

  // word layout, payload first so that the macros hold it in bit order
  assign write_word = {
    {(WORD_BITS - USED_BITS){1'b0}},
    write_inv_l1,
    write_inv,
    write_count,
    write_tag,
    write_source,
    write_wide,
    write_op,
    write_sector,
    write_be,
    write_data
  };

  assign read_data = read_word[DATA_BITS-1:0];
  assign read_be = read_word[DATA_BITS +: BE_BITS];
  assign read_sector = read_word[DATA_BITS + BE_BITS +: SECTOR_BITS];
  assign read_op = read_word[DATA_BITS + BE_BITS + SECTOR_BITS +: OP_BITS];
  assign read_wide = read_word[DATA_BITS + BE_BITS + SECTOR_BITS + OP_BITS];
  assign read_source = read_word[DATA_BITS + BE_BITS + SECTOR_BITS + OP_BITS + 1 +: SOURCE_BITS];
  assign read_tag = read_word[DATA_BITS + BE_BITS + SECTOR_BITS + OP_BITS + 1 + SOURCE_BITS +: TAG_BITS];
  assign read_count = read_word[DATA_BITS + BE_BITS + SECTOR_BITS + OP_BITS + 1 + SOURCE_BITS + TAG_BITS];
  assign read_inv = read_word[DATA_BITS + BE_BITS + SECTOR_BITS + OP_BITS + 1 + SOURCE_BITS + TAG_BITS + 1];
  assign read_inv_l1 = read_word[DATA_BITS + BE_BITS + SECTOR_BITS + OP_BITS + 1 + SOURCE_BITS + TAG_BITS + 2 +: SOURCE_BITS];

  // buffer macros
  for (genvar part = 0; part < PARTS; part++) begin : g_part
    amu_sram_reqbuf u_rf (
      .clk(clk),
      .write_enable(write_valid),
      .write_address(alloc_index),
      .write_data(write_word[part * PART_BITS +: PART_BITS]),
      .read_enable(read_enable),
      .read_address(read_address),
      .read_data(read_word[part * PART_BITS +: PART_BITS])
    );
  end

  // read address register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= 1'b0;
    end else begin
      read_enable <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    if (read_next) begin
      read_address <= read_index_next;
    end
  end

  // free list
  logic [ENTRIES-1:0]    alloc_onehot;
  logic [ENTRIES-1:0]    free_onehot;
  logic [ENTRIES-1:0]    in_use_next;
  logic [INDEX_BITS-1:0] head_next;

  always_comb begin
    alloc_onehot = '0;
    free_onehot = '0;
    alloc_onehot[alloc_index] = write_valid;
    free_onehot[free_index] = free_valid;
  end

  assign in_use_next = (in_use & ~free_onehot) | alloc_onehot;

  // lowest free entry of the next state
  always_comb begin
    head_next = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!in_use_next[entry]) begin
        head_next = INDEX_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_use <= '0;
      alloc_index <= '0;
      occupancy <= '0;
      breq_credit <= 1'b0;
    end else begin
      in_use <= in_use_next;
      alloc_index <= head_next;
      occupancy <= occupancy + 6'(write_valid) - 6'(free_valid);
      breq_credit <= free_valid;
    end
  end

`ifndef SYNTHESIS
  // The bank's rst_n comes from registers of the spine, which hold no defined value before the
  // first reset and hold scan data after a shift, so the checks start once a reset has been seen
  // after power-up or the last shift.
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= !scan_en && (reset_seen || !rst_n);

  // the spine sends only against a credit
  a_alloc_free : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) write_valid |-> !in_use[alloc_index]);
  a_free_used : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) free_valid |-> in_use[free_index]);
`endif

endmodule
