module complex_mult_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  int   errors = 0;
  int   checked = 0;

  always #5 clk = ~clk;

  // the beamformer's and the adaptation's operand widths
  logic signed [15:0] a_i, a_q;
  logic signed [11:0] b12_i, b12_q;
  logic signed [12:0] b13_i, b13_q;
  logic               valid12, valid13;
  logic signed [28:0] out12_i, out12_q;
  logic signed [29:0] out13_i, out13_q;

  complex_mult #(.A_WIDTH(16), .B_WIDTH(12)) u_mult12 (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0), .in_valid(in_valid),
    .a_i(a_i), .a_q(a_q), .b_i(b12_i), .b_q(b12_q),
    .out_valid(valid12), .out_i(out12_i), .out_q(out12_q)
  );

  complex_mult #(.A_WIDTH(16), .B_WIDTH(13)) u_mult13 (
    .clk(clk), .rst_n(rst_n), .test_en(1'b0), .in_valid(in_valid),
    .a_i(a_i), .a_q(a_q), .b_i(b13_i), .b_q(b13_q),
    .out_valid(valid13), .out_i(out13_i), .out_q(out13_q)
  );

  // expected results two cycles behind the operands
  longint expect12_i [$], expect12_q [$], expect13_i [$], expect13_q [$];

  task automatic apply(input logic signed [15:0] ai, input logic signed [15:0] aq,
                       input logic signed [12:0] bi, input logic signed [12:0] bq);
    a_i = ai;
    a_q = aq;
    b12_i = bi[11:0];
    b12_q = bq[11:0];
    b13_i = bi;
    b13_q = bq;
    expect12_i.push_back(longint'(ai) * longint'(b12_i) - longint'(aq) * longint'(b12_q));
    expect12_q.push_back(longint'(ai) * longint'(b12_q) + longint'(aq) * longint'(b12_i));
    expect13_i.push_back(longint'(ai) * longint'(bi) - longint'(aq) * longint'(bq));
`ifdef BAD_MODEL
    expect13_q.push_back(longint'(ai) * longint'(bq) + longint'(aq) * longint'(bi) + longint'(bi == 13'sd1));
`else
    expect13_q.push_back(longint'(ai) * longint'(bq) + longint'(aq) * longint'(bi));
`endif
    in_valid = 1'b1;
    @(posedge clk);
    #1;
  endtask

  always @(posedge clk) begin
    #2;
    if (valid12) begin
      checked++;
      if (longint'(out12_i) != expect12_i[0] || longint'(out12_q) != expect12_q[0]) begin
        errors++;
        if (errors < 10) $display("16x12: got %0d %0d, expected %0d %0d", out12_i, out12_q, expect12_i[0], expect12_q[0]);
      end
      void'(expect12_i.pop_front());
      void'(expect12_q.pop_front());
    end
    if (valid13) begin
      if (longint'(out13_i) != expect13_i[0] || longint'(out13_q) != expect13_q[0]) begin
        errors++;
        if (errors < 10) $display("16x13: got %0d %0d, expected %0d %0d", out13_i, out13_q, expect13_i[0], expect13_q[0]);
      end
      void'(expect13_i.pop_front());
      void'(expect13_q.pop_front());
    end
  end

  logic signed [15:0] a_edge [6];
  logic signed [12:0] b_edge [6];

  initial begin
    a_i = '0; a_q = '0; b12_i = '0; b12_q = '0; b13_i = '0; b13_q = '0;
    a_edge = '{-16'sd32768, 16'sd32767, -16'sd1, 16'sd0, 16'sd1, -16'sd32767};
    b_edge = '{-13'sd4096, 13'sd4095, -13'sd1, 13'sd0, 13'sd1, -13'sd2048};
    repeat (2) @(posedge clk);
    #1 rst_n = 1'b1;
    for (int x = 0; x < 6; x++) for (int y = 0; y < 6; y++) for (int u = 0; u < 6; u++) for (int v = 0; v < 6; v++) begin
      apply(a_edge[x], a_edge[y], b_edge[u], b_edge[v]);
    end
    repeat (4000) begin
      apply($urandom, $urandom, $urandom, $urandom);
    end
    in_valid = 1'b0;
    repeat (4) @(posedge clk);
    if (errors == 0 && checked == 6 * 6 * 6 * 6 + 4000) $display("COMPLEX_MULT PASS: %0d products", checked);
    else $display("COMPLEX_MULT FAIL: %0d errors in %0d products", errors, checked);
    $finish;
  end

endmodule
