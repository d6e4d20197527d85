module cubic_interp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        in_valid,
  input  logic [7:0]  in_tag,
  input  logic [7:0]  in_mu,
  input  logic [95:0] in_sample,
  output logic        out_valid,
  output logic [7:0]  out_tag,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  logic [6:0] valid;
  logic [6:0] stage_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[5:0], in_valid};
    end
  end

  assign out_valid = valid[6];

  genvar k;
  generate
    for (k = 0; k < 7; k++) begin : g_cg
      clock_gate u_cg (
        .clk         (clk),
        .enable      (k == 0 ? in_valid : valid[k - 1]),
        .test_enable (test_en),
        .gated_clk   (stage_clk[k])
      );
    end
  endgenerate

  // tag and mu ride along
  generate
    for (k = 0; k < 7; k++) begin : g_stage
      logic [7:0] tag;
      if (k == 0) begin : g_first
        always_ff @(posedge stage_clk[0]) begin
          tag <= in_tag;
        end
      end else begin : g_next
        always_ff @(posedge stage_clk[k]) begin
          tag <= g_stage[k - 1].tag;
        end
      end
    end
    for (k = 0; k < 5; k++) begin : g_fraction
      logic [7:0] mu;
      if (k == 0) begin : g_first
        always_ff @(posedge stage_clk[0]) begin
          mu <= in_mu;
        end
      end else begin : g_next
        always_ff @(posedge stage_clk[k]) begin
          mu <= g_fraction[k - 1].mu;
        end
      end
    end
  endgenerate

  assign out_tag = g_stage[6].tag;

  // one datapath each for I and Q
  logic signed [11:0] part_result [2];

  genvar part;
  generate
    for (part = 0; part < 2; part++) begin : g_part
      logic signed [11:0] sample_m1;
      logic signed [11:0] sample_0;
      logic signed [11:0] sample_1;
      logic signed [11:0] sample_2;
      logic signed [12:0] c1_0;
      logic signed [15:0] c2_0;
      logic signed [14:0] c3_0;
      logic signed [11:0] s0_0;
      logic signed [22:0] p3_1;
      logic signed [12:0] c1_1;
      logic signed [15:0] c2_1;
      logic signed [11:0] s0_1;
      logic signed [16:0] t2_2;
      logic signed [12:0] c1_2;
      logic signed [11:0] s0_2;
      logic signed [24:0] p2_3;
      logic signed [12:0] c1_3;
      logic signed [11:0] s0_3;
      logic signed [17:0] t1_4;
      logic signed [11:0] s0_4;
      logic signed [25:0] p1_5;
      logic signed [11:0] s0_5;
      logic signed [11:0] result;
      logic signed [25:0] sum;

      assign sample_m1 = in_sample[95 - 12 * part -: 12];
      assign sample_0 = in_sample[71 - 12 * part -: 12];
      assign sample_1 = in_sample[47 - 12 * part -: 12];
      assign sample_2 = in_sample[23 - 12 * part -: 12];

      // coefficients at twice their value
      always_ff @(posedge stage_clk[0]) begin
        c1_0 <= 13'(sample_1) - 13'(sample_m1);
        c2_0 <= (16'(sample_m1) <<< 1) - 16'(sample_0) * 16'sd5 + (16'(sample_1) <<< 2) - 16'(sample_2);
        c3_0 <= 15'(sample_0) * 15'sd3 - 15'(sample_1) * 15'sd3 + 15'(sample_2) - 15'(sample_m1);
        s0_0 <= sample_0;
      end

      always_ff @(posedge stage_clk[1]) begin
        p3_1 <= 23'(c3_0) * signed'({15'd0, g_fraction[0].mu});
        c1_1 <= c1_0;
        c2_1 <= c2_0;
        s0_1 <= s0_0;
      end

      always_ff @(posedge stage_clk[2]) begin
        t2_2 <= 17'(c2_1) + 17'(p3_1 >>> 8);
        c1_2 <= c1_1;
        s0_2 <= s0_1;
      end

      always_ff @(posedge stage_clk[3]) begin
        p2_3 <= 25'(t2_2) * signed'({17'd0, g_fraction[2].mu});
        c1_3 <= c1_2;
        s0_3 <= s0_2;
      end

      always_ff @(posedge stage_clk[4]) begin
        t1_4 <= 18'(c1_3) + 18'(p2_3 >>> 8);
        s0_4 <= s0_3;
      end

      always_ff @(posedge stage_clk[5]) begin
        p1_5 <= 26'(t1_4) * signed'({18'd0, g_fraction[4].mu});
        s0_5 <= s0_4;
      end

      assign sum = 26'(s0_5) + ((p1_5 + 26'sd256) >>> 9);

      always_comb begin
        if (sum > 26'sd2047) begin
          result = 12'sd2047;
        end else if (sum < -26'sd2048) begin
          result = -12'sd2048;
        end else begin
          result = sum[11:0];
        end
      end

      assign part_result[part] = result;
    end
  endgenerate

  always_ff @(posedge stage_clk[6]) begin
    out_i <= part_result[0];
    out_q <= part_result[1];
  end

endmodule
