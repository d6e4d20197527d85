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

  // load sequence, counted from job_start: fetch and store of the nine words, start at step 6
  logic [4:0] load_step;
  logic       low_write;
  logic       low_index;
  logic       high_write;
  logic       high_index;
  logic       job_toggle;
  logic       mac_toggle;
  logic       next_odd;
  logic       pending;

  logic load_clk;

  clock_gate u_load_gate (
    .clk         (clk),
    .enable      (job_start || load_step != 5'd0),
    .test_enable (test_en),
    .gated_clk   (load_clk)
  );

  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step <= 5'd0;
    end else if (job_start) begin
      load_step <= 5'd1;
    end else if (load_step == 5'd30) begin
      load_step <= 5'd0;
    end else if (load_step != 5'd0) begin
      load_step <= load_step + 5'd1;
    end
  end

  always_comb begin
    case (load_step)
      5'd2, 5'd3, 5'd5, 5'd7, 5'd13, 5'd15, 5'd21, 5'd23, 5'd29: fetch = 1'b1;
      default: fetch = 1'b0;
    endcase
  end

  // word k of a job goes to buffer word k[0] xor job_toggle on its side, word 4 to both sides
  always_comb begin
    low_write = 1'b0;
    low_index = job_toggle;
    high_write = 1'b0;
    high_index = job_toggle;
    case (load_step)
      5'd3, 5'd16: low_write = 1'b1;
      5'd8, 5'd24: begin
        low_write = 1'b1;
        low_index = !job_toggle;
      end
      5'd4, 5'd14: high_write = 1'b1;
      5'd6, 5'd22: begin
        high_write = 1'b1;
        high_index = !job_toggle;
      end
      5'd30: begin
        low_write = 1'b1;
        high_write = 1'b1;
      end
      default: ;
    endcase
  end

  // window buffer, two words a side
  logic [1:0][63:0] low_buffer;
  logic [1:0][63:0] high_buffer;

  for (genvar p = 0; p < 2; p++) begin : g_word
    logic        low_clk;
    logic        high_clk;
    logic [63:0] low_word;
    logic [63:0] high_word;

    clock_gate u_low_gate (
      .clk         (clk),
      .enable      (low_write && (low_index == p[0])),
      .test_enable (test_en),
      .gated_clk   (low_clk)
    );

    clock_gate u_high_gate (
      .clk         (clk),
      .enable      (high_write && (high_index == p[0])),
      .test_enable (test_en),
      .gated_clk   (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_word <= load_data;
    end

    always_ff @(posedge high_clk) begin
      high_word <= load_data;
    end

    assign low_buffer[p] = low_word;
    assign high_buffer[p] = high_word;
  end

  // job control
  logic       mac_busy;
  logic       mac_last;
  logic [5:0] mac_count;
  logic [4:0] low_position;
  logic [5:0] high_position;
  logic       start;
  logic       sums_final;
  logic       sums_waiting;
  logic       retire;

  // the start is fixed at six cycles after job_start, because the bank reads follow a fixed schedule;
  // ready therefore waits for the last eight cycles of the current job and for an empty result register
  assign mac_last = mac_busy && (mac_count == 6'd33);
  assign start = load_step == 5'd6;
  assign ready = !pending && !job_start && (!mac_busy || (mac_count >= 6'd26)) && !result_valid;

  // start falls on load step 6, so the load gate is open for it
  always_ff @(posedge load_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_odd <= 1'b0;
      pending <= 1'b0;
      job_toggle <= 1'b0;
      mac_toggle <= 1'b0;
    end else if (job_start) begin
      next_odd <= job_odd;
      pending <= 1'b1;
      job_toggle <= !job_toggle;
    end else if (start) begin
      pending <= 1'b0;
      mac_toggle <= job_toggle;
    end
  end

  // even cycles take w[t] and w[32-t], odd cycles w[t+1] and w[33-t]
  logic mac_clk;

  clock_gate u_mac_gate (
    .clk         (clk),
    .enable      (start || mac_busy),
    .test_enable (test_en),
    .gated_clk   (mac_clk)
  );

  always_ff @(posedge mac_clk or negedge rst_n) begin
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

  // sample selection, and-or over the eight samples of a side
  logic [7:0]  low_select;
  logic [7:0]  high_select;
  logic [15:0] low_sample;
  logic [15:0] high_sample;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      low_select[k] = {low_position[2] ^ mac_toggle, low_position[1:0]} == 3'(k);
      high_select[k] = {high_position[2] ^ mac_toggle, high_position[1:0]} == 3'(k);
    end
  end

  always_comb begin
    low_sample = '0;
    high_sample = '0;
    for (int k = 0; k < 8; k++) begin
      low_sample = low_sample | (low_buffer[k / 4][16 * (k % 4) +: 16] & {16{low_select[k]}});
      high_sample = high_sample | (high_buffer[k / 4][16 * (k % 4) +: 16] & {16{high_select[k]}});
    end
  end

  // stage 1: selected pair
  logic        select_valid;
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
    select_first <= mac_count[5:1] == 5'd0;
    select_last <= mac_count == 6'd33;
    select_tap <= mac_count[5:1];
    select_low <= low_sample;
    select_high <= mac_count[5] ? 16'd0 : high_sample;
  end

  // stage 2: pre-add and coefficient
  logic              sum_valid;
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
    sum_first <= select_first;
    sum_last <= select_last;
    sum_i <= $signed({select_low[7], select_low[7:0]}) + $signed({select_high[7], select_high[7:0]});
    sum_q <= $signed({select_low[15], select_low[15:8]}) + $signed({select_high[15], select_high[15:8]});
    coefficient <= coefficient_next;
  end

  // stage 3: products
  logic               product_valid;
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

  // two accumulators in rotation: outputs alternate every cycle, so the register that was
  // loaded two cycles ago belongs to the same output; after the last product the newest
  // holds output 2j + 1 and the older one output 2j
  logic signed [18:0] newest_i;
  logic signed [18:0] newest_q;
  logic signed [18:0] older_i;
  logic signed [18:0] older_q;
  logic               accumulator_clk;

  clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_en),
    .gated_clk   (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    newest_i <= (product_first ? ROUNDING : older_i) + product_i;
    newest_q <= (product_first ? ROUNDING : older_q) + product_q;
    older_i <= newest_i;
    older_q <= newest_q;
  end

  // retire into the result register; ready keeps the next job's first product from arriving before it
  assign retire = (sums_final || sums_waiting) && !result_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sums_waiting <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sums_waiting <= (sums_final || sums_waiting) && !retire;
      result_valid <= retire || (result_valid && !result_take);
    end
  end

  assert property (@(posedge clk) !((sums_final || sums_waiting) && !retire && product_valid));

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
    result_i0 <= saturate(older_i[18:6]);
    result_q0 <= saturate(older_q[18:6]);
    result_i1 <= saturate(newest_i[18:6]);
    result_q1 <= saturate(newest_q[18:6]);
  end

  assign busy = pending || mac_busy || (load_step != 5'd0) || select_valid || sum_valid || product_valid
                || sums_final || sums_waiting || result_valid;

endmodule
