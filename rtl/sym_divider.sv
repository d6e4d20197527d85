module sym_divider (
  input  logic clk,
  input  logic rst_n,
  output logic sym_clk_raw,
  output logic sym_tick
);

  logic [1:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 2'd1;
      sym_clk_raw <= 1'b0;
      sym_tick <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      sym_clk_raw <= (phase == 2'd3) || (phase == 2'd0);
      sym_tick <= (phase == 2'd3);
    end
  end

endmodule
