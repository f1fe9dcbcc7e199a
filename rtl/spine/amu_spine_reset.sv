module amu_spine_reset
  import amu_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  output logic             spine_reset,
  output logic             port_reset,
  output logic [BANKS-1:0] bank_rst_n,
  output logic             banks_running
);

  localparam int STRETCH_BITS = $clog2(RESET_STRETCH + 1);
  localparam int NEAR_STAGES = 2;

  logic [STRETCH_BITS-1:0] stretch_count;

  // stretch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stretch_count <= STRETCH_BITS'(RESET_STRETCH);
    end else if (stretch_count != '0) begin
      stretch_count <= stretch_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    spine_reset <= !rst_n || (stretch_count != '0);
  end

  // the port handshakes drop in the cycle after rst_n is seen low
  assign port_reset = spine_reset || !rst_n;

  // Bank reset pipelines, one more stage in the trunk for the far pair. rst_n sets every stage
  // at once, so the banks enter reset with the spine.
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    localparam int STAGES = NEAR_STAGES + ((bank >= BANKS / 2) ? FAR_STAGES : 0);

    logic [STAGES-1:0] stage;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stage <= '1;
      end else begin
        stage <= {stage[STAGES-2:0], spine_reset};
      end
    end

    assign bank_rst_n[bank] = !stage[STAGES-1];
  end

  assign banks_running = !spine_reset && (&bank_rst_n);

endmodule
