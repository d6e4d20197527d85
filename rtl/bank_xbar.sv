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

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic        lane_clk;
    logic [63:0] lane_word;

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (lane_fetch[l]),
      .test_enable (test_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      lane_word <= bank_data[lane_bank[l]];
    end

    assign lane_data[l] = lane_word;
  end

endmodule
