module bank_xbar #(
  parameter int LANES = 6
) (
  input  logic                  clk,
  input  logic                  test_en,

  input  logic [7:0][63:0]      bank_data,
  input  logic [LANES-1:0][2:0] lane_bank,
  input  logic [LANES-1:0]      lane_fetch,
  output logic [LANES-1:0][63:0] lane_data
);

  // one-hot select and an and-or tree, since the indexed form maps to a chain of mux2 stages per bit
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [7:0]  select;
    logic [63:0] selected;
    logic        lane_clk;
    logic [63:0] lane_word;

    always_ff @(posedge clk) begin
      for (int b = 0; b < 8; b++) begin
        select[b] <= lane_bank[l] == 3'(b);
      end
    end

    always_comb begin
      selected = '0;
      for (int b = 0; b < 8; b++) begin
        selected = selected | (bank_data[b] & {64{select[b]}});
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_fetch[l]),
      .test_enable (test_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_word <= selected;
    end

    assign lane_data[l] = lane_word;
  end

endmodule
