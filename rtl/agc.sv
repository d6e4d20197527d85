module agc (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              sym_tick,

  input  logic              agc_enable,
  input  logic [7:0]        agc_level,
  input  logic [3:0]        agc_if_shift,
  input  logic [3:0]        agc_rf_shift,

  input  logic              agc_valid,
  input  logic [1:0]        agc_antenna,
  input  logic signed [7:0] agc_i,
  input  logic signed [7:0] agc_q,

  output logic [3:0]        agc_rf,
  output logic [3:0]        agc_if
);

  localparam int IF_WIDTH = 18;
  localparam int RF_WIDTH = 20;
  localparam logic [IF_WIDTH-1:0] IF_MID = 18'h20000;
  localparam logic [RF_WIDTH-1:0] RF_MID = 20'h80000;

  // stage 1: magnitudes of I and Q
  logic       pipe_clk;
  logic       pipe_enable;
  logic       valid_1;
  logic [1:0] antenna_1;
  logic [7:0] abs_i_1;
  logic [7:0] abs_q_1;
  logic       valid_2;
  logic [1:0] antenna_2;
  logic [8:0] magnitude_2;
  logic       valid_3;
  logic [1:0] antenna_3;
  logic signed [IF_WIDTH-1:0] if_step_3;
  logic signed [RF_WIDTH-1:0] rf_step_3;

  assign pipe_enable = agc_valid || valid_1 || valid_2 || valid_3;

  clock_gate u_cg_pipe (
    .clk         (clk),
    .enable      (pipe_enable),
    .test_enable (test_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      antenna_1 <= 2'd0;
      abs_i_1 <= 8'd0;
      abs_q_1 <= 8'd0;
    end else begin
      valid_1 <= agc_valid && agc_enable;
      antenna_1 <= agc_antenna;
      abs_i_1 <= agc_i[7] ? 8'(-agc_i) : 8'(agc_i);
      abs_q_1 <= agc_q[7] ? 8'(-agc_q) : 8'(agc_q);
    end
  end

  // stage 2: max plus half of min
  logic [7:0] larger_1;
  logic [7:0] smaller_1;

  assign larger_1 = (abs_i_1 > abs_q_1) ? abs_i_1 : abs_q_1;
  assign smaller_1 = (abs_i_1 > abs_q_1) ? abs_q_1 : abs_i_1;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      antenna_2 <= 2'd0;
      magnitude_2 <= 9'd0;
    end else begin
      valid_2 <= valid_1 && agc_enable;
      antenna_2 <= antenna_1;
      magnitude_2 <= {1'b0, larger_1} + 9'(smaller_1 >> 1);
    end
  end

  // stage 3: loop steps, the rf step uses the if gain before this sample
  logic [IF_WIDTH-1:0] if_gain [4];
  logic [RF_WIDTH-1:0] rf_gain [4];
  logic signed [9:0]  level_error_2;
  logic signed [IF_WIDTH-1:0] if_error_2;
  logic signed [7:0]  if_offset_2;
  logic signed [RF_WIDTH-1:0] rf_error_2;

  assign level_error_2 = $signed({2'b00, agc_level}) - $signed({1'b0, magnitude_2});
  assign if_error_2 = IF_WIDTH'(level_error_2) <<< 8;
  assign if_offset_2 = $signed({~if_gain[antenna_2][IF_WIDTH-1], if_gain[antenna_2][IF_WIDTH-2:IF_WIDTH-8]});
  assign rf_error_2 = RF_WIDTH'(if_offset_2) <<< 4;

  always_ff @(posedge pipe_clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
      antenna_3 <= 2'd0;
      if_step_3 <= '0;
      rf_step_3 <= '0;
    end else begin
      valid_3 <= valid_2 && agc_enable;
      antenna_3 <= antenna_2;
      if_step_3 <= if_error_2 >>> agc_if_shift;
      rf_step_3 <= rf_error_2 >>> agc_rf_shift;
    end
  end

  // stage 4: saturating gain accumulators
  logic signed [IF_WIDTH+1:0] if_sum_3;
  logic signed [RF_WIDTH+1:0] rf_sum_3;
  logic [IF_WIDTH-1:0] if_next_3;
  logic [RF_WIDTH-1:0] rf_next_3;
  logic                enable_last;
  logic                gain_restore;

  assign if_sum_3 = $signed({2'b00, if_gain[antenna_3]}) + (IF_WIDTH+2)'(if_step_3);
  assign rf_sum_3 = $signed({2'b00, rf_gain[antenna_3]}) + (RF_WIDTH+2)'(rf_step_3);

  always_comb begin
    if (if_sum_3[IF_WIDTH+1]) begin
      if_next_3 = '0;
    end else if (if_sum_3[IF_WIDTH]) begin
      if_next_3 = '1;
    end else begin
      if_next_3 = if_sum_3[IF_WIDTH-1:0];
    end
  end

  always_comb begin
    if (rf_sum_3[RF_WIDTH+1]) begin
      rf_next_3 = '0;
    end else if (rf_sum_3[RF_WIDTH]) begin
      rf_next_3 = '1;
    end else begin
      rf_next_3 = rf_sum_3[RF_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_last <= 1'b0;
    end else begin
      enable_last <= agc_enable;
    end
  end

  assign gain_restore = enable_last && !agc_enable;

  for (genvar a = 0; a < 4; a++) begin : g_antenna
    logic                gain_clk;
    logic                gain_load;
    logic [IF_WIDTH-1:0] if_gain_reg;
    logic [RF_WIDTH-1:0] rf_gain_reg;

    assign gain_load = valid_3 && (antenna_3 == 2'(a));

    clock_gate u_cg_gain (
      .clk         (clk),
      .enable      (gain_load || gain_restore),
      .test_enable (test_en),
      .gated_clk   (gain_clk)
    );

    always_ff @(posedge gain_clk or negedge rst_n) begin
      if (!rst_n) begin
        if_gain_reg <= IF_MID;
        rf_gain_reg <= RF_MID;
      end else if (gain_restore) begin
        if_gain_reg <= IF_MID;
        rf_gain_reg <= RF_MID;
      end else begin
        if_gain_reg <= if_next_3;
        rf_gain_reg <= rf_next_3;
      end
    end

    assign if_gain[a] = if_gain_reg;
    assign rf_gain[a] = rf_gain_reg;
  end

  // pulse density modulators on the symbol clock phase
  logic       pdm_clk;
  logic [7:0] if_residue [4];
  logic [7:0] rf_residue [4];

  clock_gate u_cg_pdm (
    .clk         (clk),
    .enable      (sym_tick),
    .test_enable (test_en),
    .gated_clk   (pdm_clk)
  );

  for (genvar a = 0; a < 4; a++) begin : g_pdm
    always_ff @(posedge pdm_clk or negedge rst_n) begin
      if (!rst_n) begin
        if_residue[a] <= 8'd0;
        rf_residue[a] <= 8'd0;
        agc_if[a] <= 1'b0;
        agc_rf[a] <= 1'b0;
      end else begin
        {agc_if[a], if_residue[a]} <= {1'b0, if_residue[a]} + {1'b0, if_gain[a][IF_WIDTH-1:IF_WIDTH-8]};
        {agc_rf[a], rf_residue[a]} <= {1'b0, rf_residue[a]} + {1'b0, rf_gain[a][RF_WIDTH-1:RF_WIDTH-8]};
      end
    end
  end

  // the sdc times agc_rf and agc_if as a multicycle from core_clk, which holds only if they change after sym_tick
  logic [7:0] gains_before;
  logic       tick_before;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gains_before <= 8'd0;
      tick_before <= 1'b0;
    end else begin
      gains_before <= {agc_rf, agc_if};
      tick_before <= sym_tick;
    end
  end

  assert property (@(posedge clk) ({agc_rf, agc_if} != gains_before) |-> tick_before);

endmodule
