module history_bank (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data,

  input  logic        write_req,
  input  logic [8:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic        write_ack,

  input  logic        func_hold,

  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  input  logic [63:0] bist_bm
);

  logic        memory_enable;
  logic        write_enable;
  logic [8:0]  address;
  logic [63:0] macro_dout;
  logic        read_issued;
  logic        read_done;

  // reads win over the pending write
  assign memory_enable = (read_en || write_req) && !func_hold;
  assign write_enable = write_req && !read_en;
  assign write_ack = write_req && !read_en && !func_hold;
  assign address = read_en ? read_addr : write_addr;

  RM_IHPSG13_1P_512x64_c2_bm_bist u_sram (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_en),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (write_mask),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   (bist_bm)
  );

  // output register at the macro pins
  assign read_issued = bist_en ? (bist_men && bist_ren) : (read_en && !func_hold);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= read_issued;
    end
  end

  logic read_clk;

  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (test_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_dout;
  end

  // a pending write never waits longer than one read window
  logic [3:0] write_wait;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_wait <= 4'd0;
    end else if (!write_req || write_ack || func_hold) begin
      write_wait <= 4'd0;
    end else begin
      write_wait <= write_wait + 4'd1;
    end
  end

  assert property (@(posedge clk) write_wait < 4'd3);

endmodule
