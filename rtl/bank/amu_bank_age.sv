module amu_bank_age #(
  parameter int ENTRIES = 32,
  parameter int INDEX_BITS = $clog2(ENTRIES)
) (
  input  logic                  clk,
  input  logic                  alloc_valid,
  input  logic [INDEX_BITS-1:0] alloc_index,
  input  logic [ENTRIES-1:0]    request,
  output logic [ENTRIES-1:0]    oldest
);

  logic [ENTRIES-1:0] alloc_onehot;

  always_comb begin
    alloc_onehot = '0;
    alloc_onehot[alloc_index] = alloc_valid;
  end

  // older[a][b] is set when entry a arrived before entry b, with one flop per pair
  wire [ENTRIES-1:0][ENTRIES-1:0] older;

  for (genvar low = 0; low < ENTRIES; low++) begin : g_row
    for (genvar high = low; high < ENTRIES; high++) begin : g_column
      if (low == high) begin : g_self
        assign older[low][high] = 1'b0;
      end else begin : g_pair
        logic low_first;

        always_ff @(posedge clk) begin
          if (alloc_onehot[high]) begin
            low_first <= 1'b1;
          end else if (alloc_onehot[low]) begin
            low_first <= 1'b0;
          end
        end

        assign older[low][high] = low_first;
        assign older[high][low] = !low_first;
      end
    end
  end

  // an entry goes when no older entry requests
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_select
    logic [ENTRIES-1:0] older_request;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      assign older_request[other] = request[other] && older[other][entry];
    end

    assign oldest[entry] = request[entry] && !(|older_request);
  end

endmodule
