module complex_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_en,
  input  logic                                in_valid,
  input  logic signed [A_WIDTH-1:0]           a_i,
  input  logic signed [A_WIDTH-1:0]           a_q,
  input  logic signed [B_WIDTH-1:0]           b_i,
  input  logic signed [B_WIDTH-1:0]           b_q,
  output logic                                out_valid,
  output logic signed [A_WIDTH+B_WIDTH:0]     out_i,
  output logic signed [A_WIDTH+B_WIDTH:0]     out_q
);

  localparam int P_WIDTH = A_WIDTH + B_WIDTH;

  logic product_valid;
  logic product_clk;
  logic sum_clk;
  logic signed [P_WIDTH-1:0] product_ii;
  logic signed [P_WIDTH-1:0] product_qq;
  logic signed [P_WIDTH-1:0] product_iq;
  logic signed [P_WIDTH-1:0] product_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      product_valid <= in_valid;
      out_valid <= product_valid;
    end
  end

  clock_gate u_cg_product (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (test_en),
    .gated_clk   (product_clk)
  );

  clock_gate u_cg_sum (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_en),
    .gated_clk   (sum_clk)
  );

  // products registered before the sums
  always_ff @(posedge product_clk) begin
    product_ii <= P_WIDTH'(a_i) * P_WIDTH'(b_i);
    product_qq <= P_WIDTH'(a_q) * P_WIDTH'(b_q);
    product_iq <= P_WIDTH'(a_i) * P_WIDTH'(b_q);
    product_qi <= P_WIDTH'(a_q) * P_WIDTH'(b_i);
  end

  always_ff @(posedge sum_clk) begin
    out_i <= (P_WIDTH+1)'(product_ii) - (P_WIDTH+1)'(product_qq);
    out_q <= (P_WIDTH+1)'(product_iq) + (P_WIDTH+1)'(product_qi);
  end

endmodule
