module symbol_ram (
  input  logic        clk,
  input  logic        test_en,
  input  logic        read_en,
  input  logic        write_en,
  input  logic [7:0]  addr,
  input  logic [15:0] write_data,
  output logic [15:0] read_data,
  input  logic        func_hold,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [15:0] bist_din,
  input  logic [15:0] bist_bm
);

  logic [15:0] macro_dout;
  logic        read_issued;
  logic        read_done;
  logic        data_clk;

  RM_IHPSG13_1P_256x16_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       ((read_en | write_en) & ~func_hold),
    .A_WEN       (write_en),
    .A_REN       (read_en),
    .A_ADDR      (addr),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (16'hffff),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // read data register at the macro pins
  assign read_issued = bist_en ? (bist_men & bist_ren) : (read_en & ~func_hold);

  always_ff @(posedge clk) begin
    read_done <= read_issued;
  end

  clock_gate u_cg_data (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= macro_dout;
  end

endmodule
