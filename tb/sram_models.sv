`timescale 1ns / 1ps

module sram_1p_model #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic                  A_CLK,
  input  logic                  A_MEN,
  input  logic                  A_WEN,
  input  logic                  A_REN,
  input  logic [ADDR_WIDTH-1:0] A_ADDR,
  input  logic [DATA_WIDTH-1:0] A_DIN,
  input  logic                  A_DLY,
  output logic [DATA_WIDTH-1:0] A_DOUT,
  input  logic [DATA_WIDTH-1:0] A_BM,
  input  logic                  A_BIST_CLK,
  input  logic                  A_BIST_EN,
  input  logic                  A_BIST_MEN,
  input  logic                  A_BIST_WEN,
  input  logic                  A_BIST_REN,
  input  logic [ADDR_WIDTH-1:0] A_BIST_ADDR,
  input  logic [DATA_WIDTH-1:0] A_BIST_DIN,
  input  logic [DATA_WIDTH-1:0] A_BIST_BM
);

  localparam int WORDS = 2 ** ADDR_WIDTH;

  // stuck-at cells, from +sram_fault=<part of the instance path>:<address>:<bit>:<0|1>[,...]
  bit                    faulty;
  logic [DATA_WIDTH-1:0] stuck_mask [int];
  logic [DATA_WIDTH-1:0] stuck_value [int];

  function automatic bit path_contains(input string path, input string part);
    for (int i = 0; i + part.len() <= path.len(); i++) begin
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit is_number(input string text);
    if (text.len() == 0) return 1'b0;
    for (int i = 0; i < text.len(); i++) begin
      if (text.getc(i) < "0" || text.getc(i) > "9") return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void add_fault(input string entry, input string path);
    string field [4];
    int    count;
    int    start;
    int    address;
    int    position;

    count = 0;
    start = 0;
    for (int i = 0; i <= entry.len(); i++) begin
      if (i == entry.len() || entry.getc(i) == ":") begin
        if (count < 4) field[count] = entry.substr(start, i - 1);
        count++;
        start = i + 1;
      end
    end
    if (count != 4 || field[0].len() == 0 || !is_number(field[1]) || !is_number(field[2])
        || (field[3] != "0" && field[3] != "1")) begin
      $fatal(1, "sram fault '%s' is not <instance>:<address>:<bit>:<0|1>", entry);
    end
    if (!path_contains(path, field[0])) return;

    address = field[1].atoi();
    position = field[2].atoi();
    if (address >= WORDS || position >= DATA_WIDTH) begin
      $fatal(1, "sram fault '%s' lies outside %0d words of %0d bits in %s", entry, WORDS, DATA_WIDTH, path);
    end
    if (!stuck_mask.exists(address)) begin
      stuck_mask[address] = '0;
      stuck_value[address] = '0;
    end
    stuck_mask[address][position] = 1'b1;
    stuck_value[address][position] = (field[3] == "1");
    faulty = 1'b1;
    $display("sram fault: %s address %0d bit %0d stuck at %s", path, address, position, field[3]);
  endfunction

  string fault_list;
  string instance_path;
  int    entry_start;

  initial begin
    faulty = 1'b0;
    instance_path = $sformatf("%m");
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      entry_start = 0;
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i == fault_list.len() || fault_list.getc(i) == ",") begin
          add_fault(fault_list.substr(entry_start, i - 1), instance_path);
          entry_start = i + 1;
        end
      end
    end
  end

  function automatic logic [DATA_WIDTH-1:0] cells(input logic [ADDR_WIDTH-1:0] address,
                                                  input logic [DATA_WIDTH-1:0] word);
    int index;
    index = int'(address);
    if (faulty && stuck_mask.exists(index)) return (word & ~stuck_mask[index]) | stuck_value[index];
    return word;
  endfunction

  // port select, the clock included
  logic                  clock;
  logic                  memory_enable;
  logic                  write_enable;
  logic                  read_enable;
  logic [ADDR_WIDTH-1:0] address;
  logic [DATA_WIDTH-1:0] data;
  logic [DATA_WIDTH-1:0] mask;

  assign clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign memory_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write_enable = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read_enable = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign mask = A_BIST_EN ? A_BIST_BM : A_BM;

  // array and output register, with write-through when both enables are set
  logic [DATA_WIDTH-1:0] array [WORDS];
  logic [DATA_WIDTH-1:0] read_word;

  always_ff @(posedge clock) begin
    logic [DATA_WIDTH-1:0] merged;
    if (memory_enable && write_enable) begin
      merged = (array[address] & ~mask) | (data & mask);
      array[address] <= merged;
      if (read_enable) read_word <= cells(address, merged);
    end else if (memory_enable && read_enable) begin
      read_word <= cells(address, array[address]);
    end
  end

  assign A_DOUT = read_word;

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  sram_1p_model #(
    .ADDR_WIDTH (9),
    .DATA_WIDTH (64)
  ) u_model (.*);

endmodule

module RM_IHPSG13_1P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM
);

  sram_1p_model #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (16)
  ) u_model (.*);

endmodule
