module amu_bank_config
  import amu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // request in the lower execute stage
  input  logic                   valid,
  input  logic [OP_BITS-1:0]     op,
  input  logic [SECTOR_BITS-1:0] sector,
  input  logic                   write_value,
  input  logic [5:0]             occupancy,

  output logic                   forward_enable,
  output logic [31:0]            read_value,
  output logic                   error
);

  logic       config_op;
  logic       bank_select;
  logic [3:0] address;
  logic       address_ctrl;
  logic       address_occupancy;

  assign config_op = (op == OP_CFG_READ) || (op == OP_CFG_WRITE);
  assign bank_select = !sector[SECTOR_BITS-1];
  assign address = sector[3:0];
  assign address_ctrl = bank_select && (address == BANK_REG_CTRL);
  assign address_occupancy = bank_select && (address == BANK_REG_OCCUPANCY);

  // unknown address, write to a read-only register, reserved opcode
  assign error = (op == OP_RESERVED) || (config_op && !address_ctrl && !(address_occupancy && (op == OP_CFG_READ)));

  // occupancy counts the buffer without the reading request itself
  always_comb begin
    read_value = '0;
    if (op == OP_CFG_READ) begin
      if (address_ctrl) begin
        read_value[0] = forward_enable;
      end else if (address_occupancy) begin
        read_value[5:0] = occupancy - 6'd1;
      end
    end
  end

  // CTRL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_enable <= 1'b1;
    end else if (valid && (op == OP_CFG_WRITE) && address_ctrl) begin
      forward_enable <= write_value;
    end
  end

endmodule
