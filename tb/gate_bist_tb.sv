`timescale 1ns / 1ps

// stuck-at cells in the kit's SRAM model, from the same +sram_fault list as the RTL bench's model
// (<part of the instance path>:<address>:<bit>:<0|1>[,...])
module sram_stuck_cells #(
  parameter int ADDR_WIDTH = 9,
  parameter int DATA_WIDTH = 64
) (
  input  logic [ADDR_WIDTH-1:0] address,
  output logic [DATA_WIDTH-1:0] mask,
  output logic [DATA_WIDTH-1:0] value
);

  localparam int WORDS = 2 ** ADDR_WIDTH;

  logic [DATA_WIDTH-1:0] stuck_mask [WORDS];
  logic [DATA_WIDTH-1:0] stuck_value [WORDS];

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

  // the macro's own path, without the model instances below it
  function automatic string macro_path(input string path);
    for (int i = path.len() - 1; i > 0; i--) begin
      if (path.substr(i, path.len() - 1) == ".i_SRAM_1P_behavioral_bm_bist.u_stuck_cells")
        return path.substr(0, i - 1);
    end
    return path;
  endfunction

  function automatic void add_fault(input string entry, input string path);
    string field [4];
    int    count;
    int    start;
    int    word;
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

    word = field[1].atoi();
    position = field[2].atoi();
    if (word >= WORDS || position >= DATA_WIDTH) begin
      $fatal(1, "sram fault '%s' lies outside %0d words of %0d bits in %s", entry, WORDS, DATA_WIDTH, path);
    end
    stuck_mask[word][position] = 1'b1;
    stuck_value[word][position] = (field[3] == "1");
    $display("sram fault: %s address %0d bit %0d stuck at %s", path, word, position, field[3]);
  endfunction

  string fault_list;
  string path;
  int    entry_start;

  initial begin
    for (int i = 0; i < WORDS; i++) begin
      stuck_mask[i] = '0;
      stuck_value[i] = '0;
    end
    path = macro_path($sformatf("%m"));
    if ($value$plusargs("sram_fault=%s", fault_list)) begin
      entry_start = 0;
      for (int i = 0; i <= fault_list.len(); i++) begin
        if (i == fault_list.len() || fault_list.getc(i) == ",") begin
          add_fault(fault_list.substr(entry_start, i - 1), path);
          entry_start = i + 1;
        end
      end
    end
  end

  assign mask = stuck_mask[address];
  assign value = stuck_value[address];

endmodule
