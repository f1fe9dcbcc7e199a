module amu_bank_data
  import amu_pkg::*;
#(
  parameter int LATE = 0
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,      // read by the assertions alone

  // read issued this cycle, performed next cycle
  input  logic                   read_next,
  input  logic [SECTOR_BITS-1:0] read_sector,

  // write-back scheduled for the next cycle, data from the result register
  input  logic                   write_next,
  input  logic [SECTOR_BITS-1:0] write_sector,
  input  logic [DATA_BITS-1:0]   write_data,

  // both groups' halves, valid in the cycle after a read of that group
  output logic [1:0][DATA_BITS/2-1:0] lower_data,
  output logic [1:0]                  lower_read,
  output logic [1:0][DATA_BITS/2-1:0] upper_data,
  output logic [1:0]                  upper_read
);

  localparam int GROUPS = 2;
  localparam int SLICES = 4;
  localparam int SLICE_BITS = DATA_BITS / SLICES;
  localparam int ROW_BITS = SECTOR_BITS - 1;

  // port registers, the upper half trails the lower half by LATE cycles
  logic [ROW_BITS-1:0] lower_row;
  logic [GROUPS-1:0]   lower_enable;
  logic                lower_write;
  logic [ROW_BITS-1:0] upper_row;
  logic [GROUPS-1:0]   upper_enable;
  logic                upper_write;

  logic [SECTOR_BITS-1:0] port_sector;

  assign port_sector = write_next ? write_sector : read_sector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lower_enable <= '0;
      lower_write <= 1'b0;
    end else begin
      lower_enable[0] <= (write_next || read_next) && !port_sector[ROW_BITS];
      lower_enable[1] <= (write_next || read_next) && port_sector[ROW_BITS];
      lower_write <= write_next;
    end
  end

  always_ff @(posedge clk) begin
    if (write_next || read_next) begin
      lower_row <= port_sector[ROW_BITS-1:0];
    end
  end

  if (LATE == 1) begin : g_trail
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        upper_enable <= '0;
        upper_write <= 1'b0;
      end else begin
        upper_enable <= lower_enable;
        upper_write <= lower_write;
      end
    end

    always_ff @(posedge clk) begin
      upper_row <= lower_row;
    end
  end else begin : g_together
    assign upper_enable = lower_enable;
    assign upper_write = lower_write;
    assign upper_row = lower_row;
  end

  // macros, group by sector bit 8, slice k holds bits 64k to 64k+63
  logic [1:0][GROUPS-1:0]   half_enable;
  logic [1:0]               half_write;
  logic [1:0][ROW_BITS-1:0] half_row;

  assign half_enable = {upper_enable, lower_enable};
  assign half_write = {upper_write, lower_write};
  assign half_row = {upper_row, lower_row};

  logic [GROUPS-1:0][DATA_BITS-1:0] group_data;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      amu_sram_data u_ram (
        .clk(clk),
        .chip_enable(half_enable[slice / 2][group]),
        .write_enable(half_write[slice / 2]),
        .address(half_row[slice / 2]),
        .write_data(write_data[slice * SLICE_BITS +: SLICE_BITS]),
        .read_data(group_data[group][slice * SLICE_BITS +: SLICE_BITS])
      );
    end
  end

  // group read by each half in the cycle before, a one-hot select or none
  always_ff @(posedge clk) begin
    lower_read <= lower_enable & {GROUPS{!lower_write}};
    upper_read <= upper_enable & {GROUPS{!upper_write}};
  end

  for (genvar group = 0; group < GROUPS; group++) begin : g_out
    assign lower_data[group] = group_data[group][DATA_BITS/2-1:0];
    assign upper_data[group] = group_data[group][DATA_BITS-1:DATA_BITS/2];
  end

`ifndef SYNTHESIS
  // The bank's rst_n comes from registers of the spine, which hold no defined value before the
  // first reset and hold scan data after a shift, so the checks start once a reset has been seen
  // after power-up or the last shift.
  bit reset_seen = 1'b0;
  always @(posedge clk) reset_seen <= !scan_en && (reset_seen || !rst_n);

  a_port_single : assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_next && read_next));
`endif

endmodule
