module weight_adapt (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,
  input  logic               start,
  input  logic [3:0]         antenna_enable,
  input  logic               adapt_enable,
  input  logic               adapt_hold,
  input  logic               loop_freeze,
  input  logic [3:0]         mu_shift,
  input  logic [3:0]         carrier_kp_shift,
  input  logic [3:0]         carrier_ki_shift,
  input  logic               y_valid,
  input  logic signed [9:0]  y_i,
  input  logic signed [9:0]  y_q,
  input  logic [3:0][23:0]   symbol_z,
  output logic               decision_valid,
  output logic [7:0]         soft_i,
  output logic [7:0]         soft_q,
  output logic [1:0]         quadrant,
  output logic [7:0]         error_metric,
  output logic               weights_done,
  input  logic               quarter_valid,
  input  logic [1:0]         quarter,
  output logic [3:0][31:0]   weights,
  output logic [3:0]         weight_lead,
  output logic [3:0][12:0]   strength
);

  logic [3:0] step;
  logic       stage1_clk;
  logic       stage2_clk;
  logic       loop_clk;
  logic       square_clk;
  logic       factor_clk;

  // squarer from the symmetric partial products
  function automatic logic [22:0] square12(input logic [11:0] value);
    logic [22:0] total;
    total = '0;
    for (int i = 0; i < 12; i++) begin
      total = total + ((23'(value[i]) << (2 * i)));
      for (int j = i + 1; j < 12; j++) begin
        total = total + ((23'(value[i] & value[j]) << (i + j + 1)));
      end
    end
    return total;
  endfunction

  // schedule counter, cycle 1 to 12 after the combiner output
  logic [3:0] step_next;
  logic [1:0] result_antenna_reg;
  logic       result_rotate_phase;

  always_comb begin
    if (y_valid) begin
      step_next = 4'd1;
    end else if (step == 4'd12) begin
      step_next = 4'd0;
    end else if (step != 4'd0) begin
      step_next = step + 4'd1;
    end else begin
      step_next = 4'd0;
    end
  end

  // the result stage's antenna and kind are decoded a cycle ahead, from the step that comes next, so that the
  // weight's adder starts from registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 4'd0;
      result_antenna_reg <= 2'd0;
      result_rotate_phase <= 1'b0;
    end else begin
      step <= step_next;
      result_antenna_reg <= 2'(step_next - 4'd4);
      result_rotate_phase <= (step_next >= 4'd8);
    end
  end

  assign decision_valid = (step == 4'd1);
  assign weights_done = (step == 4'd12);

  // slicer and error
  logic signed [9:0]  y_i_reg;
  logic signed [9:0]  y_q_reg;
  logic signed [10:0] error_i;
  logic signed [10:0] error_q;
  logic signed [10:0] error_i_next;
  logic signed [10:0] error_q_next;
  logic [13:0]        level;
  logic [8:0]         reference_level;
  logic signed [10:0] offset_i;
  logic signed [10:0] offset_q;
  logic [9:0]         distance_i;
  logic [9:0]         distance_q;
  logic [10:0]        distance_sum;
  logic [9:0]         magnitude_i;
  logic [9:0]         magnitude_q;
  logic [10:0]        amplitude;

  assign error_i_next = (y_i[9] ? -11'sd256 : 11'sd256) - 11'(y_i);
  assign error_q_next = (y_q[9] ? -11'sd256 : 11'sd256) - 11'(y_q);

  // lock metric against the tracked amplitude
  // the reference lies in 160 to 256, so the metric is at most 176 and needs no limit at 255
  assign reference_level = level[13:5];
  assign offset_i = y_i[9] ? 11'(reference_level) + 11'(y_i) : 11'(reference_level) - 11'(y_i);
  assign offset_q = y_q[9] ? 11'(reference_level) + 11'(y_q) : 11'(reference_level) - 11'(y_q);
  assign distance_i = offset_i[10] ? 10'(-offset_i) : 10'(offset_i);
  assign distance_q = offset_q[10] ? 10'(-offset_q) : 10'(offset_q);
  assign distance_sum = 11'(distance_i) + 11'(distance_q);
  assign magnitude_i = y_i[9] ? 10'(-y_i) : 10'(y_i);
  assign magnitude_q = y_q[9] ? 10'(-y_q) : 10'(y_q);

  clock_gate u_cg_stage1 (
    .clk         (clk),
    .enable      (y_valid),
    .test_enable (test_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    y_i_reg <= y_i;
    y_q_reg <= y_q;
    error_i <= error_i_next;
    error_q <= error_q_next;
    soft_i <= y_i[9:2];
    soft_q <= y_q[9:2];
    quadrant <= {y_q[9], y_i[9] ^ y_q[9]};
    error_metric <= 8'(distance_sum >> 2);
    amplitude <= 11'(magnitude_i) + 11'(magnitude_q);
  end

  // amplitude level, written at the end of cycle 1 from the registered |yI| + |yQ|
  // level + ((16 amplitude - level) >>> 3) is taken as (16 amplitude + 7 level) >> 3, one adder tree
  logic        level_clk;
  logic        shadowed;
  logic [16:0] level_sum;
  logic [13:0] level_blend;
  logic [13:0] level_next;
  logic [13:0] level_floor;

  assign level_sum = 17'({amplitude, 4'd0}) + 17'({level, 3'd0}) - 17'(level);
  assign level_blend = 14'(level_sum >> 3);
  assign level_floor = shadowed ? 14'd3072 : 14'd5120;
  assign level_next = (level_blend > 14'd8192) ? 14'd8192
                    : (level_blend < level_floor) ? level_floor : level_blend;

  clock_gate u_cg_level (
    .clk         (clk),
    .enable      (start | (step == 4'd1)),
    .test_enable (test_en),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 14'd8192;
    end else if (start) begin
      level <= 14'd8192;
    end else begin
      level <= level_next;
    end
  end

  // antenna strengths, strength + ((|zI| + |zQ| - strength) >>> 2) taken as (|zI| + |zQ| + 3 strength) >> 2,
  // written at the end of cycle 0
  logic             strength_clk;

  clock_gate u_cg_strength (
    .clk         (clk),
    .enable      (start | y_valid),
    .test_enable (test_en),
    .gated_clk   (strength_clk)
  );

  genvar s;
  generate
    for (s = 0; s < 4; s++) begin : g_strength
      logic signed [11:0] part_i;
      logic signed [11:0] part_q;
      logic [11:0]        size_i;
      logic [11:0]        size_q;
      logic [14:0]        blend;

      assign part_i = symbol_z[s][23:12];
      assign part_q = symbol_z[s][11:0];
      assign size_i = part_i[11] ? 12'(-part_i) : 12'(part_i);
      assign size_q = part_q[11] ? 12'(-part_q) : 12'(part_q);
      assign blend = 15'(size_i) + 15'(size_q) + 15'({strength[s], 1'b0}) + 15'(strength[s]);

      always_ff @(posedge strength_clk or negedge rst_n) begin
        if (!rst_n) begin
          strength[s] <= 13'd0;
        end else if (start) begin
          strength[s] <= 13'd0;
        end else begin
          strength[s] <= 13'(blend >> 2);
        end
      end
    end
  endgenerate

  // strongest antenna in cycle 2, for the leak
  logic             strongest_clk;
  logic [12:0]      strongest;
  logic [1:0][12:0] strength_pair;
  logic [12:0]      strongest_next;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      strength_pair[p] = (strength[2 * p + 1] > strength[2 * p]) ? strength[2 * p + 1] : strength[2 * p];
    end
    strongest_next = (strength_pair[1] > strength_pair[0]) ? strength_pair[1] : strength_pair[0];
  end

  clock_gate u_cg_strongest (
    .clk         (clk),
    .enable      (start | (step == 4'd1)),
    .test_enable (test_en),
    .gated_clk   (strongest_clk)
  );

  always_ff @(posedge strongest_clk or negedge rst_n) begin
    if (!rst_n) begin
      strongest <= 13'd0;
    end else if (start) begin
      strongest <= 13'd0;
    end else begin
      strongest <= strongest_next;
    end
  end

  // antennas below a quarter of the strongest, in cycle 3
  logic       weak_clk;
  logic [3:0] weak_antenna;

  clock_gate u_cg_weak (
    .clk         (clk),
    .enable      (step == 4'd2),
    .test_enable (test_en),
    .gated_clk   (weak_clk)
  );

  always_ff @(posedge weak_clk) begin
    for (int a = 0; a < 4; a++) begin
      weak_antenna[a] <= {strength[a], 2'b00} < 15'(strongest);
    end
  end

  // some enabled antenna weak, in cycle 4; the next symbol's level may then fall to the lower floor, so that a
  // shadow of the antenna that holds the weight is not taken for a loss of the carrier
  logic shadowed_clk;

  clock_gate u_cg_shadowed (
    .clk         (clk),
    .enable      (start | (step == 4'd3)),
    .test_enable (test_en),
    .gated_clk   (shadowed_clk)
  );

  always_ff @(posedge shadowed_clk or negedge rst_n) begin
    if (!rst_n) begin
      shadowed <= 1'b0;
    end else if (start) begin
      shadowed <= 1'b0;
    end else begin
      shadowed <= |(weak_antenna & antenna_enable);
    end
  end

  // phase error and mu e
  logic signed [15:0] step_i;
  logic signed [15:0] step_q;
  logic signed [11:0] phase_error_next;

  assign step_i = (16'(error_i) <<< 5) >>> mu_shift;
  assign step_q = (16'(error_q) <<< 5) >>> mu_shift;

  assign phase_error_next = (y_i_reg[9] ? -12'(y_q_reg) : 12'(y_q_reg))
                          - (y_q_reg[9] ? -12'(y_i_reg) : 12'(y_i_reg));

  // The loop's two terms are shifted as the phase error is registered, so that the loop's cycle holds only its
  // two sums and their limits.
  logic signed [17:0] phase_scaled_next;
  logic signed [17:0] phase_ki;
  logic signed [17:0] phase_kp;

  assign phase_scaled_next = 18'(phase_error_next) <<< 5;

  clock_gate u_cg_stage2 (
    .clk         (clk),
    .enable      (step == 4'd1),
    .test_enable (test_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    phase_ki <= phase_scaled_next >>> carrier_ki_shift;
    phase_kp <= phase_scaled_next >>> carrier_kp_shift;
  end

  // carrier loop
  logic signed [17:0] freq;
  logic signed [12:0] dphi;
  logic               hold;
  logic signed [18:0] freq_sum;
  logic signed [17:0] freq_next;
  logic signed [18:0] dphi_sum;
  logic signed [12:0] dphi_next;
  logic               freq_load;
  logic signed [17:0] freq_used;

  assign freq_sum = 19'(freq) + 19'(phase_ki);
  assign freq_next = (freq_sum > 19'sd131071) ? 18'sd131071
                   : (freq_sum < -19'sd131072) ? -18'sd131072 : freq_sum[17:0];
  assign freq_used = loop_freeze ? freq : freq_next;
  assign dphi_sum = adapt_hold ? 19'(freq >>> 4)
                  : 19'(phase_kp) + 19'(freq_used >>> 4);
  assign dphi_next = (dphi_sum > 19'sd2048) ? 13'sd2048
                   : (dphi_sum < -19'sd2048) ? -13'sd2048 : dphi_sum[12:0];
  assign freq_load = start | ((step == 4'd2) & ~adapt_hold & ~loop_freeze);

  clock_gate u_cg_loop (
    .clk         (clk),
    .enable      (step == 4'd2),
    .test_enable (test_en),
    .gated_clk   (loop_clk)
  );

  always_ff @(posedge loop_clk) begin
    dphi <= dphi_next;
    hold <= adapt_hold;
  end

  logic freq_clk;

  clock_gate u_cg_freq (
    .clk         (clk),
    .enable      (freq_load),
    .test_enable (test_en),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= 18'sd0;
    end else if (start) begin
      freq <= 18'sd0;
    end else begin
      freq <= freq_next;
    end
  end

  // rotation factor, second order
  // the cosine term is kept as its offset from 16384, so the multiplier takes 13-bit operands
  logic [11:0]        dphi_magnitude;
  logic [22:0]        dphi_square;
  logic signed [11:0] factor_c_offset;
  logic signed [11:0] factor_c_weak;
  logic signed [12:0] factor_s;
  logic [3:0]         leak_shift;
  logic [10:0]        leak;
  logic [3:0]         weak_shift;
  logic [10:0]        weak_leak;

  assign dphi_magnitude = dphi[12] ? 12'(-dphi) : 12'(dphi);

  clock_gate u_cg_square (
    .clk         (clk),
    .enable      (step == 4'd3),
    .test_enable (test_en),
    .gated_clk   (square_clk)
  );

  always_ff @(posedge square_clk) begin
    dphi_square <= square12(dphi_magnitude);
  end

  clock_gate u_cg_factor (
    .clk         (clk),
    .enable      (step == 4'd4),
    .test_enable (test_en),
    .gated_clk   (factor_clk)
  );

  // weight leak while the lms runs, the same condition as the update, and while the level that this symbol
  // wrote in cycle 1 is at least 5632, scaled with the step size.  Both factors are kept, and each antenna's
  // operand takes its own
  assign leak_shift = (mu_shift < 4'd2) ? 4'd2 : mu_shift;
  assign leak = (adapt_enable && !hold && level >= 14'd5632) ? 11'(13'd4096 >> leak_shift) : 11'd0;

  // a weak antenna leaks four times as fast, at most 1024, whatever the level
  assign weak_shift = (mu_shift < 4'd4) ? 4'd2 : mu_shift - 4'd2;
  assign weak_leak = (adapt_enable && !hold) ? 11'(13'd4096 >> weak_shift) : 11'd0;

  always_ff @(posedge factor_clk) begin
    factor_c_offset <= -12'(dphi_square >> 15) - 12'(leak);
    factor_c_weak <= -12'(dphi_square >> 15) - 12'(weak_leak);
    factor_s <= -dphi;
  end

  // shared two-stage complex multiplier
  // operands are selected one cycle ahead into a register, so the issue cycles stay 2 to 9
  logic               operand_next;
  logic               operand_rotate;
  logic [1:0]         mult_antenna;
  logic               operand_a_load;
  logic               operand_a_clk;
  logic               operand_b_clk;
  logic signed [11:0] z_i;
  logic signed [11:0] z_q;
  logic               mult_valid;
  logic signed [15:0] mult_a_i;
  logic signed [15:0] mult_a_q;
  logic signed [12:0] mult_b_i;
  logic signed [12:0] mult_b_q;
  logic               product_valid;
  logic signed [29:0] product_i;
  logic signed [29:0] product_q;

  assign operand_next = (step >= 4'd1) && (step <= 4'd8);
  assign operand_rotate = (step >= 4'd5);
  assign mult_antenna = 2'(step - 4'd1);
  assign operand_a_load = (step == 4'd1) || (operand_next && operand_rotate);
  assign z_i = symbol_z[mult_antenna][23:12];
  assign z_q = symbol_z[mult_antenna][11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mult_valid <= 1'b0;
    end else begin
      mult_valid <= operand_next;
    end
  end

  clock_gate u_cg_operand_a (
    .clk         (clk),
    .enable      (operand_a_load),
    .test_enable (test_en),
    .gated_clk   (operand_a_clk)
  );

  clock_gate u_cg_operand_b (
    .clk         (clk),
    .enable      (operand_next),
    .test_enable (test_en),
    .gated_clk   (operand_b_clk)
  );

  // mu e is taken once, in cycle 1, and serves the four update products
  always_ff @(posedge operand_a_clk) begin
    if (operand_rotate) begin
      mult_a_i <= weights[mult_antenna][31:16];
      mult_a_q <= weights[mult_antenna][15:0];
    end else begin
      mult_a_i <= step_i;
      mult_a_q <= step_q;
    end
  end

  always_ff @(posedge operand_b_clk) begin
    if (operand_rotate) begin
      mult_b_i <= weak_antenna[mult_antenna] ? 13'(factor_c_weak) : 13'(factor_c_offset);
      mult_b_q <= factor_s;
    end else begin
      mult_b_i <= 13'(z_i);
      mult_b_q <= -13'(z_q);
    end
  end

  complex_mult #(
    .A_WIDTH (16),
    .B_WIDTH (13)
  ) u_mult (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (mult_valid),
    .a_i       (mult_a_i),
    .a_q       (mult_a_q),
    .b_i       (mult_b_i),
    .b_q       (mult_b_q),
    .out_valid (product_valid),
    .out_i     (product_i),
    .out_q     (product_q)
  );

  // results: update in cycles 4 to 7, rotation in cycles 8 to 11
  logic [1:0]         result_antenna;
  logic               result_rotate;
  logic               result_update;
  logic signed [18:0] sum_i;
  logic signed [18:0] sum_q;
  logic signed [15:0] weight_i_next;
  logic signed [15:0] weight_q_next;
  logic [3:0]         weight_load;
  logic [3:0]         size_load;
  logic [3:0][7:0]    weight_size;
  logic signed [15:0] quarter_i [4];
  logic signed [15:0] quarter_q [4];
  logic [1:0]         reference;

  assign result_antenna = result_antenna_reg;
  assign result_rotate = product_valid && result_rotate_phase;
  assign result_update = product_valid && !result_rotate_phase && adapt_enable && !hold;

  // a rotation adds back the weight for the 16384 taken out of the cosine term.  The weight still
  // holds the value that was issued, since nothing writes that antenna in between.  An update
  // is scaled by 8 so both share one rounding point: (aligned + {w, 14'h2000}) >>> 14, taken as
  // aligned[32:14] + w + aligned[13], since the low 14 bits only carry, and exactly when bit 13 is set.
  // The 19-bit sum selects its upper half on the lower half's carry
  function automatic logic [18:0] add19(input logic [18:0] a, input logic [18:0] b, input logic carry_in);
    logic [9:0] low;
    logic [9:0] high_0;
    logic [9:0] high_1;
    low = {1'b0, a[8:0]} + {1'b0, b[8:0]} + 10'(carry_in);
    high_0 = a[18:9] + b[18:9];
    high_1 = a[18:9] + b[18:9] + 10'd1;
    return {low[9] ? high_1 : high_0, low[8:0]};
  endfunction

  // both alignments are summed, and the phase selects the sum, so that the select's fanout is not ahead of
  // the adders: a rotation takes the product's bits 29 to 14 with bit 13 as carry, an update (the product
  // scaled by 8) its bits 29 to 11 with bit 10
  logic signed [18:0] weight_wide_i;
  logic signed [18:0] weight_wide_q;

  assign weight_wide_i = 19'(signed'(weights[result_antenna][31:16]));
  assign weight_wide_q = 19'(signed'(weights[result_antenna][15:0]));
  assign sum_i = result_rotate_phase ? signed'(add19(19'(signed'(product_i[29:14])), weight_wide_i, product_i[13]))
                                     : signed'(add19(product_i[29:11], weight_wide_i, product_i[10]));
  assign sum_q = result_rotate_phase ? signed'(add19(19'(signed'(product_q[29:14])), weight_wide_q, product_q[13]))
                                     : signed'(add19(product_q[29:11], weight_wide_q, product_q[10]));

  function automatic logic signed [15:0] saturate16(input logic signed [18:0] value);
    if (value > 19'sd32767) begin
      return 16'sd32767;
    end else if (value < -19'sd32768) begin
      return -16'sd32768;
    end else begin
      return value[15:0];
    end
  endfunction

  function automatic logic signed [15:0] negate16(input logic signed [15:0] value);
    return (value == -16'sd32768) ? 16'sd32767 : -value;
  endfunction

  assign weight_i_next = saturate16(sum_i);
  assign weight_q_next = saturate16(sum_q);

  always_comb begin
    reference = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (antenna_enable[a]) begin
        reference = 2'(a);
      end
    end
  end

  genvar a;
  generate
    for (a = 0; a < 4; a++) begin : g_weight
      logic weight_clk;
      logic signed [15:0] weight_i;
      logic signed [15:0] weight_q;

      assign weight_load[a] = start | quarter_valid
                            | ((result_rotate | result_update) & (result_antenna == 2'(a)));

      always_comb begin
        case (quarter)
          2'd1: begin
            quarter_i[a] = negate16(weight_q);
            quarter_q[a] = weight_i;
          end
          2'd2: begin
            quarter_i[a] = negate16(weight_i);
            quarter_q[a] = negate16(weight_q);
          end
          2'd3: begin
            quarter_i[a] = weight_q;
            quarter_q[a] = negate16(weight_i);
          end
          default: begin
            quarter_i[a] = weight_i;
            quarter_q[a] = weight_q;
          end
        endcase
      end

      clock_gate u_cg_weight (
        .clk         (clk),
        .enable      (weight_load[a]),
        .test_enable (test_en),
        .gated_clk   (weight_clk)
      );

      always_ff @(posedge weight_clk or negedge rst_n) begin
        if (!rst_n) begin
          weight_i <= 16'sd0;
          weight_q <= 16'sd0;
        end else if (start) begin
          weight_i <= (reference == 2'(a) && antenna_enable[a]) ? 16'sd8192 : 16'sd0;
          weight_q <= 16'sd0;
        end else if (quarter_valid) begin
          weight_i <= quarter_i[a];
          weight_q <= quarter_q[a];
        end else begin
          weight_i <= weight_i_next;
          weight_q <= weight_q_next;
        end
      end

      assign weights[a] = {weight_i, weight_q};

      // the weight's size for the beamformer's grid, (|wI| >> 8) + (|wQ| >> 8) with ones' complement
      // magnitudes, written in the cycle after each load of the weight
      logic       size_clk;
      logic [7:0] size;

      clock_gate u_cg_size (
        .clk         (clk),
        .enable      (size_load[a]),
        .test_enable (test_en),
        .gated_clk   (size_clk)
      );

      always_ff @(posedge size_clk or negedge rst_n) begin
        if (!rst_n) begin
          size <= 8'd0;
        end else begin
          size <= 8'(weight_i[14:8] ^ {7{weight_i[15]}}) + 8'(weight_q[14:8] ^ {7{weight_q[15]}});
        end
      end

      assign weight_size[a] = size;
    end
  endgenerate

  // antennas whose weight is at least half the largest, for the beamformer's grid; only these four bits
  // leave the unit, so the sizes stay beside the weights
  logic [1:0][7:0] size_pair;
  logic [7:0]      size_max;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      size_pair[p] = (weight_size[2 * p + 1] > weight_size[2 * p]) ? weight_size[2 * p + 1] : weight_size[2 * p];
    end
    size_max = (size_pair[1] > size_pair[0]) ? size_pair[1] : size_pair[0];
    for (int a = 0; a < 4; a++) begin
      weight_lead[a] = {weight_size[a], 1'b0} >= {1'b0, size_max};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      size_load <= 4'd0;
    end else begin
      size_load <= weight_load;
    end
  end

  // the rotated weights of a symbol are written within 14 cycles (design review R4)
  logic [3:0] bound_count;
  logic       bound_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bound_open <= 1'b0;
      bound_count <= 4'd0;
    end else if (y_valid) begin
      bound_open <= 1'b1;
      bound_count <= 4'd0;
    end else if (weights_done) begin
      bound_open <= 1'b0;
    end else if (bound_open && bound_count != 4'd15) begin
      bound_count <= bound_count + 4'd1;
    end
  end

  assert property (@(posedge clk) !(bound_open && bound_count >= 4'd14));

endmodule
