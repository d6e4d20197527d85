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

  localparam int WIDTH = A_WIDTH + B_WIDTH + 1;

  logic product_valid;
  logic product_clk;
  logic sum_clk;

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

  // products in carry-save form, modulo 2**WIDTH
  // The carry-propagate adders move to the second cycle, which halves the products' path (run 20: 11.8 ns of
  // data on a one-cycle multiply at the slow corner).
  logic [WIDTH-1:0] sum_ii_next;
  logic [WIDTH-1:0] carry_ii_next;
  logic [WIDTH-1:0] sum_qq_next;
  logic [WIDTH-1:0] carry_qq_next;
  logic [WIDTH-1:0] sum_iq_next;
  logic [WIDTH-1:0] carry_iq_next;
  logic [WIDTH-1:0] sum_qi_next;
  logic [WIDTH-1:0] carry_qi_next;

  carry_save_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_ii (
    .a(a_i), .b(b_i), .sum(sum_ii_next), .carry(carry_ii_next)
  );

  carry_save_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_qq (
    .a(a_q), .b(b_q), .sum(sum_qq_next), .carry(carry_qq_next)
  );

  carry_save_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_iq (
    .a(a_i), .b(b_q), .sum(sum_iq_next), .carry(carry_iq_next)
  );

  carry_save_mult #(.A_WIDTH(A_WIDTH), .B_WIDTH(B_WIDTH), .WIDTH(WIDTH)) u_qi (
    .a(a_q), .b(b_i), .sum(sum_qi_next), .carry(carry_qi_next)
  );

  logic [WIDTH-1:0] sum_ii;
  logic [WIDTH-1:0] carry_ii;
  logic [WIDTH-1:0] sum_qq;
  logic [WIDTH-1:0] carry_qq;
  logic [WIDTH-1:0] sum_iq;
  logic [WIDTH-1:0] carry_iq;
  logic [WIDTH-1:0] sum_qi;
  logic [WIDTH-1:0] carry_qi;

  always_ff @(posedge product_clk) begin
    sum_ii <= sum_ii_next;
    carry_ii <= carry_ii_next;
    sum_qq <= sum_qq_next;
    carry_qq <= carry_qq_next;
    sum_iq <= sum_iq_next;
    carry_iq <= carry_iq_next;
    sum_qi <= sum_qi_next;
    carry_qi <= carry_qi_next;
  end

  // four rows into two, then one carry-propagate adder for each output
  logic [WIDTH-1:0] real_total;
  logic [WIDTH-1:0] imag_total;

  carry_save_add #(.WIDTH(WIDTH), .SUBTRACT(1'b1)) u_real (
    .sum_a(sum_ii), .carry_a(carry_ii), .sum_b(sum_qq), .carry_b(carry_qq), .total(real_total)
  );

  carry_save_add #(.WIDTH(WIDTH), .SUBTRACT(1'b0)) u_imag (
    .sum_a(sum_iq), .carry_a(carry_iq), .sum_b(sum_qi), .carry_b(carry_qi), .total(imag_total)
  );

  always_ff @(posedge sum_clk) begin
    out_i <= real_total;
    out_q <= imag_total;
  end

endmodule
