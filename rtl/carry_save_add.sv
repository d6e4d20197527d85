module carry_save_add #(
  parameter int WIDTH = 32,
  parameter bit SUBTRACT = 1'b0
) (
  input  logic [WIDTH-1:0] sum_a,
  input  logic [WIDTH-1:0] carry_a,
  input  logic [WIDTH-1:0] sum_b,
  input  logic [WIDTH-1:0] carry_b,
  output logic [WIDTH-1:0] total
);

  // (sum_a + carry_a) +/- (sum_b + carry_b), modulo 2**WIDTH
  // a subtrahend's rows go in inverted, and their two +1 terms fill the free low bits of the carry rows
  logic [WIDTH-1:0] row_b;
  logic [WIDTH-1:0] row_c;
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_carry;

  assign row_b = SUBTRACT ? ~sum_b : sum_b;
  assign row_c = SUBTRACT ? ~carry_b : carry_b;

  assign first_sum = sum_a ^ carry_a ^ row_b;
  assign first_carry = (((sum_a & carry_a) | (sum_a & row_b) | (carry_a & row_b)) << 1) | WIDTH'(SUBTRACT);
  assign second_sum = first_sum ^ first_carry ^ row_c;
  assign second_carry = (((first_sum & first_carry) | (first_sum & row_c) | (first_carry & row_c)) << 1)
                      | WIDTH'(SUBTRACT);

  assign total = second_sum + second_carry;

endmodule
