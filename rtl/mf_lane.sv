module mf_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        job_start,
  input  logic        job_odd,
  output logic        ready,
  output logic        busy,

  output logic        fetch,
  input  logic [63:0] load_data,

  output logic        result_valid,
  input  logic        result_take,
  output logic [11:0] result_i0,
  output logic [11:0] result_q0,
  output logic [11:0] result_i1,
  output logic [11:0] result_q1
);

  localparam logic signed [18:0] ROUNDING = 19'sd32;

  // load sequence: words arrive at load_step 3 to 11, offsets 8 0 7 1 6 2 5 3 4
  logic [3:0]  load_step;
  logic        load_write;
  logic [3:0]  load_position;
  logic        next_odd;
  logic        pending;
  logic        loaded;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step <= 4'd0;
    end else if (job_start) begin
      load_step <= 4'd1;
    end else if (load_step == 4'd11) begin
      load_step <= 4'd0;
    end else if (load_step != 4'd0) begin
      load_step <= load_step + 4'd1;
    end
  end

  assign fetch = (load_step >= 4'd2) && (load_step <= 4'd10);

  always_comb begin
    load_write = 1'b1;
    case (load_step)
      4'd3: load_position = 4'd8;
      4'd4: load_position = 4'd0;
      4'd5: load_position = 4'd7;
      4'd6: load_position = 4'd1;
      4'd7: load_position = 4'd6;
      4'd8: load_position = 4'd2;
      4'd9: load_position = 4'd5;
      4'd10: load_position = 4'd3;
      4'd11: load_position = 4'd4;
      default: begin
        load_position = 4'd0;
        load_write = 1'b0;
      end
    endcase
  end

  // window buffer
  logic [63:0] window [9];

  for (genvar p = 0; p < 9; p++) begin : g_word
    logic        word_clk;
    logic [63:0] word;

    clock_gate u_word_gate (
      .clk         (clk),
      .enable      (load_write && (load_position == 4'(p))),
      .test_enable (test_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= load_data;
    end

    assign window[p] = word;
  end

  // job control
  logic       mac_busy;
  logic       mac_last;
  logic [5:0] mac_count;
  logic [4:0] low_position;
  logic [5:0] high_position;
  logic       start;
  logic       result_room;
  logic [1:0] unretired;
  logic       sums_final;
  logic       sums_waiting;
  logic       retire;

  assign mac_last = mac_busy && (mac_count == 6'd33);
  assign loaded = pending && ((load_step == 4'd0) || (load_step >= 4'd4));
  assign result_room = !result_valid || (unretired == 2'd0);
  assign start = loaded && (!mac_busy || mac_last) && result_room;
  assign ready = !pending && !job_start && (!mac_busy || (mac_count >= 6'd21));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_odd <= 1'b0;
      pending <= 1'b0;
    end else if (job_start) begin
      next_odd <= job_odd;
      pending <= 1'b1;
    end else if (start) begin
      pending <= 1'b0;
    end
  end

  // even cycles take w[t] and w[32-t], odd cycles w[t+1] and w[33-t]
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_busy <= 1'b0;
      mac_count <= 6'd0;
      low_position <= 5'd0;
      high_position <= 6'd0;
    end else if (start) begin
      mac_busy <= 1'b1;
      mac_count <= 6'd0;
      low_position <= {3'd0, next_odd, 1'b0};
      high_position <= 6'd32 + {4'd0, next_odd, 1'b0};
    end else if (mac_last) begin
      mac_busy <= 1'b0;
    end else if (mac_busy) begin
      mac_count <= mac_count + 6'd1;
      if (!mac_count[0]) begin
        low_position <= low_position + 5'd1;
        high_position <= high_position + 6'd1;
      end else begin
        high_position <= high_position - 6'd2;
      end
    end
  end

  // sample selection
  logic [63:0] low_word;
  logic [63:0] high_word;
  logic [15:0] low_sample;
  logic [15:0] high_sample;

  always_comb begin
    case (low_position[4:2])
      3'd0: low_word = window[0];
      3'd1: low_word = window[1];
      3'd2: low_word = window[2];
      3'd3: low_word = window[3];
      default: low_word = window[4];
    endcase
  end

  always_comb begin
    case (high_position[5:2])
      4'd4: high_word = window[4];
      4'd5: high_word = window[5];
      4'd6: high_word = window[6];
      4'd7: high_word = window[7];
      default: high_word = window[8];
    endcase
  end

  assign low_sample = low_word[{low_position[1:0], 4'd0} +: 16];
  assign high_sample = high_word[{high_position[1:0], 4'd0} +: 16];

  // stage 1: selected pair
  logic        select_valid;
  logic        select_odd;
  logic        select_first;
  logic        select_last;
  logic [4:0]  select_tap;
  logic [15:0] select_low;
  logic [15:0] select_high;
  logic        select_clk;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (mac_busy),
    .test_enable (test_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    select_odd <= mac_count[0];
    select_first <= mac_count[5:1] == 5'd0;
    select_last <= mac_count == 6'd33;
    select_tap <= mac_count[5:1];
    select_low <= low_sample;
    select_high <= mac_count[5] ? 16'd0 : high_sample;
  end

  // stage 2: pre-add and coefficient
  logic              sum_valid;
  logic              sum_odd;
  logic              sum_first;
  logic              sum_last;
  logic signed [8:0] sum_i;
  logic signed [8:0] sum_q;
  logic signed [9:0] coefficient;
  logic signed [9:0] coefficient_next;
  logic              sum_clk;

  // generated by model/rrc.py --sv (roll-off 0.35, centre tap 511)
  always_comb begin
    case (select_tap)
      5'd0: coefficient_next = 10'sd1;
      5'd1: coefficient_next = -10'sd2;
      5'd2: coefficient_next = 10'sd0;
      5'd3: coefficient_next = 10'sd2;
      5'd4: coefficient_next = -10'sd3;
      5'd5: coefficient_next = 10'sd1;
      5'd6: coefficient_next = 10'sd3;
      5'd7: coefficient_next = -10'sd5;
      5'd8: coefficient_next = 10'sd1;
      5'd9: coefficient_next = 10'sd4;
      5'd10: coefficient_next = -10'sd12;
      5'd11: coefficient_next = 10'sd12;
      5'd12: coefficient_next = 10'sd27;
      5'd13: coefficient_next = -10'sd63;
      5'd14: coefficient_next = -10'sd39;
      5'd15: coefficient_next = 10'sd283;
      5'd16: coefficient_next = 10'sd511;
      default: coefficient_next = 10'sd0;
    endcase
  end

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (test_en),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_odd <= select_odd;
    sum_first <= select_first;
    sum_last <= select_last;
    sum_i <= $signed({select_low[7], select_low[7:0]}) + $signed({select_high[7], select_high[7:0]});
    sum_q <= $signed({select_low[15], select_low[15:8]}) + $signed({select_high[15], select_high[15:8]});
    coefficient <= coefficient_next;
  end

  // stage 3: products
  logic               product_valid;
  logic               product_odd;
  logic               product_first;
  logic               product_last;
  logic signed [18:0] product_i;
  logic signed [18:0] product_q;
  logic               product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (sum_valid),
    .test_enable (test_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_odd <= sum_odd;
    product_first <= sum_first;
    product_last <= sum_last;
    product_i <= sum_i * coefficient;
    product_q <= sum_q * coefficient;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      sum_valid <= 1'b0;
      product_valid <= 1'b0;
      sums_final <= 1'b0;
    end else begin
      select_valid <= mac_busy;
      sum_valid <= select_valid;
      product_valid <= sum_valid;
      sums_final <= product_valid && product_last;
    end
  end

  // accumulators, one pair per output
  logic signed [18:0] accumulator_i0;
  logic signed [18:0] accumulator_q0;
  logic signed [18:0] accumulator_i1;
  logic signed [18:0] accumulator_q1;
  logic               even_clk;
  logic               odd_clk;

  clock_gate u_even_gate (
    .clk         (clk),
    .enable      (product_valid && !product_odd),
    .test_enable (test_en),
    .gated_clk   (even_clk)
  );

  clock_gate u_odd_gate (
    .clk         (clk),
    .enable      (product_valid && product_odd),
    .test_enable (test_en),
    .gated_clk   (odd_clk)
  );

  always_ff @(posedge even_clk) begin
    accumulator_i0 <= (product_first ? ROUNDING : accumulator_i0) + product_i;
    accumulator_q0 <= (product_first ? ROUNDING : accumulator_q0) + product_q;
  end

  always_ff @(posedge odd_clk) begin
    accumulator_i1 <= (product_first ? ROUNDING : accumulator_i1) + product_i;
    accumulator_q1 <= (product_first ? ROUNDING : accumulator_q1) + product_q;
  end

  // retire into the result register; a job starts only when its predecessor's result has room
  assign retire = (sums_final || sums_waiting) && !result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_waiting <= 1'b0;
      unretired <= 2'd0;
      result_valid <= 1'b0;
    end else begin
      sums_waiting <= (sums_final || sums_waiting) && !retire;
      unretired <= unretired + {1'b0, start} - {1'b0, retire};
      result_valid <= retire || (result_valid && !result_take);
    end
  end

  // the caller drops the six fraction bits, with the rounding constant already added
  function automatic logic [11:0] saturate(input logic signed [12:0] shifted);
    if (shifted > 13'sd2047) begin
      return 12'h7ff;
    end
    if (shifted < -13'sd2048) begin
      return 12'h800;
    end
    return shifted[11:0];
  endfunction

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (retire),
    .test_enable (test_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_i0 <= saturate(accumulator_i0[18:6]);
    result_q0 <= saturate(accumulator_q0[18:6]);
    result_i1 <= saturate(accumulator_i1[18:6]);
    result_q1 <= saturate(accumulator_q1[18:6]);
  end

  assign busy = pending || mac_busy || (load_step != 4'd0) || select_valid || sum_valid || product_valid
                || sums_final || sums_waiting || result_valid || (unretired != 2'd0);

endmodule
