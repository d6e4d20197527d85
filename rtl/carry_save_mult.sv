module carry_save_mult #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 16,
  parameter int WIDTH = A_WIDTH + B_WIDTH
) (
  input  logic signed [A_WIDTH-1:0] a,
  input  logic signed [B_WIDTH-1:0] b,
  output logic        [WIDTH-1:0]   sum,
  output logic        [WIDTH-1:0]   carry
);

  localparam int DIGITS = (B_WIDTH + 1) / 2;
  localparam int ROWS = DIGITS + 1;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = (count / 3) * 2 + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed();
    int count;
    int levels;
    count = ROWS;
    levels = 0;
    for (int step = 0; step < 16; step++) begin
      if (count > 2) begin
        count = (count / 3) * 2 + count % 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed();

  logic [WIDTH-1:0]    a_wide;
  logic [B_WIDTH+1:0]  b_pairs;
  logic [WIDTH-1:0]    negate;
  logic [WIDTH-1:0]    tree [LEVELS+1][ROWS];

  assign a_wide = {{(WIDTH-A_WIDTH){a[A_WIDTH-1]}}, a};
  assign b_pairs = {b[B_WIDTH-1], b, 1'b0};

  // radix-4 booth rows, each taken modulo 2**WIDTH
  // a negative digit gives the inverted multiple here and its +1 in the last row
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit++) begin : g_digit
      logic [2:0]       code;
      logic [WIDTH-1:0] multiple;

      assign code = b_pairs[2*digit +: 3];

      always_comb begin
        case (code)
          3'b001, 3'b010: multiple = a_wide;
          3'b011:         multiple = a_wide << 1;
          3'b100:         multiple = ~(a_wide << 1);
          3'b101, 3'b110: multiple = ~a_wide;
          default:        multiple = '0;
        endcase
      end

      assign tree[0][digit] = multiple << (2 * digit);
    end
  endgenerate

  always_comb begin
    negate = '0;
    for (int index = 0; index < DIGITS; index++) begin
      negate[2*index] = b_pairs[2*index+2] & ~(b_pairs[2*index+1] & b_pairs[2*index]);
    end
  end

  assign tree[0][DIGITS] = negate;

  // full-adder levels, three rows into two
  genvar level, group;
  generate
    for (level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(level);
      localparam int GROUPS = COUNT / 3;

      for (group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;

        assign x = tree[level][3*group];
        assign y = tree[level][3*group+1];
        assign z = tree[level][3*group+2];
        assign tree[level+1][2*group] = x ^ y ^ z;
        assign tree[level+1][2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (group = 3 * GROUPS; group < COUNT; group++) begin : g_pass
        assign tree[level+1][group-GROUPS] = tree[level][group];
      end

      for (group = COUNT - GROUPS; group < ROWS; group++) begin : g_unused
        assign tree[level+1][group] = '0;
      end
    end
  endgenerate

  assign sum = tree[LEVELS][0];
  assign carry = tree[LEVELS][1];

endmodule
