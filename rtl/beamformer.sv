module beamformer (
  input  logic              clk,
  input  logic [7:0]        stream_clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic [3:0]        antenna_enable,
  input  logic [1:0]        carrier_active,
  input  logic [1:0]        cp_enable,
  input  logic              ctrl_valid,
  input  logic              ctrl_carrier,
  input  logic              ctrl_restore,
  input  logic [15:0]       ctrl_slot,
  input  logic              strobe_valid,
  input  logic [2:0]        strobe_stream,
  input  logic [11:0]       strobe_i,
  input  logic [11:0]       strobe_q,
  input  logic [12:0]       strobe_time,
  input  logic              strobe_restored,
  input  logic              slot_done_valid,
  input  logic              slot_done_carrier,
  input  logic [15:0]       slot_done_slot,
  input  logic              slot_done_saved,
  output logic [7:0]        queue_room,
  input  logic [3:0][31:0]  weights_a,
  input  logic [3:0][31:0]  weights_b,
  input  logic [3:0]        weight_lead_a,
  input  logic [3:0]        weight_lead_b,
  output logic              y_valid,
  output logic              y_carrier,
  output logic [9:0]        y_i,
  output logic [9:0]        y_q,
  output logic [15:0]       y_slot,
  output logic [3:0][23:0]  symbol_z_a,
  output logic [3:0][23:0]  symbol_z_b,
  input  logic [1:0]        symbol_done,
  output logic [1:0]        busy,
  output logic [7:0]        queue_used,
  output logic              slot_end_valid,
  output logic              slot_end_carrier,
  output logic [15:0]       slot_end_slot,
  output logic              slot_end_saved
);

  // strobe queues, four entries per stream
  logic [7:0][1:0]  head;
  logic [7:0][2:0]  count;
  logic [7:0]       push;
  logic [7:0]       pop;
  logic [7:0]       clear;
  logic [7:0][36:0] head_entry;
  logic [1:0][3:0]  restore_mask;
  logic [1:0][3:0]  members;
  logic [1:0][3:0][23:0] symbol_z;

  genvar s;
  genvar e;
  generate
    for (s = 0; s < 8; s++) begin : g_queue
      logic [3:0][36:0] entry;
      logic [1:0]       tail;
      logic [3:0]       head_select;

      assign tail = 2'(head[s] + 2'(count[s]));
      assign push[s] = strobe_valid && (strobe_stream == 3'(s))
                     && (!strobe_restored || restore_mask[s / 4][s % 4]);
      assign pop[s] = (symbol_done[s / 4] && members[s / 4][s % 4])
                    || (drop && (decide_carrier == 1'(s / 4)) && stale[s % 4]);
      assign clear[s] = ctrl_valid && (ctrl_carrier == 1'(s / 4));
      // one-hot copy of the head pointer for the read mux
      always_comb begin
        head_entry[s] = '0;
        for (int k = 0; k < 4; k++) begin
          head_entry[s] = head_entry[s] | (head_select[k] ? entry[k] : 37'd0);
        end
      end
      assign queue_room[s] = (count[s] <= 3'd2);
      assign queue_used[s] = (count[s] != 3'd0);

      assert property (@(posedge clk) !(push[s] && !pop[s] && count[s] == 3'd4));

      for (e = 0; e < 4; e++) begin : g_entry
        logic entry_clk;

        clock_gate u_cg_entry (
          .clk         (stream_clk[s]),
          .enable      (push[s] && (tail == 2'(e))),
          .test_enable (test_en),
          .gated_clk   (entry_clk)
        );

        logic [36:0] value;

        always_ff @(posedge entry_clk) begin
          value <= {strobe_i, strobe_q, strobe_time};
        end

        assign entry[e] = value;
      end

      logic       pointer_clk;
      logic [1:0] head_reg;
      logic [2:0] count_reg;

      clock_gate u_cg_pointer (
        .clk         (stream_clk[s]),
        .enable      (clear[s] | push[s] | pop[s]),
        .test_enable (test_en),
        .gated_clk   (pointer_clk)
      );

      always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
          head_reg <= 2'd0;
          head_select <= 4'b0001;
          count_reg <= 3'd0;
        end else if (clear[s]) begin
          head_reg <= 2'd0;
          head_select <= 4'b0001;
          count_reg <= 3'd0;
        end else begin
          if (pop[s]) begin
            head_reg <= head_reg + 2'd1;
            head_select <= {head_select[2:0], head_select[3]};
          end
          count_reg <= count_reg + 3'(push[s]) - 3'(pop[s]);
        end
      end

      assign head[s] = head_reg;
      assign count[s] = count_reg;
    end
  endgenerate

  // per carrier slot tracking
  logic             restore_index;
  logic [1:0][15:0] timing_slot;
  logic [1:0][15:0] work_slot;
  logic [1:0]       grid_saved;
  logic [1:0][1:0][3:0] pending_flags;
  logic [1:0]       ready;
  logic [15:0]      slot_ahead [2];
  logic [1:0][12:0] grid;
  logic [1:0]       grid_valid;

  // scheduler: ages in the first cycle, decision in the second
  logic             evaluate;
  logic             decide;
  logic             decide_carrier;
  logic             turn;
  logic [3:0]       age_valid;
  logic [3:0][12:0] age;
  logic [3:0]       head_valid;
  logic [3:0][12:0] head_age;
  logic [12:0]      horizon;
  logic             evaluate_carrier;
  logic [12:0]      evaluate_grid;
  logic [3:0][12:0] head_deviation;
  logic [12:0]      oldest;
  logic [3:0][12:0] deviation;
  logic [12:0]      grid_age;
  logic             grid_known;
  logic [3:0]       stale;
  logic [3:0]       in_window;
  logic             drop;
  logic             form;
  logic             lose;
  logic             anchor;
  logic             end_slot;
  logic [1:0]       issue_count;
  logic             issuing;
  logic             issue_carrier;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      slot_ahead[c] = timing_slot[c] - work_slot[c];
      ready[c] = carrier_active[c] && !busy[c] && !slot_ahead[c][15];
    end
  end

  // bit 6 of ctrl_slot + 1
  assign restore_index = ctrl_slot[6] ^ (ctrl_slot[5:0] == 6'd63);

  assign evaluate = !decide && !issuing && (ready != 2'b00);
  assign evaluate_carrier = (ready == 2'b11) ? turn : ready[1];
  assign horizon = {work_slot[evaluate_carrier][3:0], 9'd0};
  assign evaluate_grid = grid[evaluate_carrier];

  // the deviation from the grid is taken from the strobe time, which gives D - d without a second subtraction
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      head_valid[a] = antenna_enable[a] && (count[4 * evaluate_carrier + a] != 3'd0);
      head_age[a] = horizon - head_entry[4 * evaluate_carrier + a][12:0];
      head_deviation[a] = head_entry[4 * evaluate_carrier + a][12:0] - evaluate_grid;
    end
  end

  logic evaluate_clk;

  clock_gate u_cg_evaluate (
    .clk         (clk),
    .enable      (evaluate),
    .test_enable (test_en),
    .gated_clk   (evaluate_clk)
  );

  // antennas whose weight is at least half the carrier's largest, from weight_adapt's sizes, which it writes in
  // the cycle after each load of a weight; they are final here, since a weight load comes at the latest in the
  // cycle that sets symbol_done and a carrier is evaluated only after its busy has cleared
  logic [3:0] weight_lead;
  logic [3:0] lead;

  assign weight_lead = evaluate_carrier ? weight_lead_b : weight_lead_a;

  always_ff @(posedge evaluate_clk) begin
    lead <= weight_lead;
    age_valid <= head_valid;
    age <= head_age;
    deviation <= head_deviation;
    grid_age <= horizon - evaluate_grid;
    grid_known <= grid_valid[evaluate_carrier];
    decide_carrier <= evaluate_carrier;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decide <= 1'b0;
      turn <= 1'b0;
    end else begin
      decide <= evaluate;
      if (evaluate) begin
        turn <= ~evaluate_carrier;
      end
    end
  end

  // oldest head, for the anchor
  // the oldest valid head is also the oldest due head whenever any head is due
  logic [3:0][12:0] age_floor;
  logic [1:0][12:0] oldest_pair;
  logic [3:0]       due;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      age_floor[a] = age_valid[a] ? age[a] : 13'h1000;
      due[a] = age_valid[a] && (signed'(age[a]) > 13'sd256);
    end
    for (int p = 0; p < 2; p++) begin
      oldest_pair[p] = (signed'(age_floor[2 * p + 1]) > signed'(age_floor[2 * p])) ? age_floor[2 * p + 1] : age_floor[2 * p];
    end
    oldest = (signed'(oldest_pair[1]) > signed'(oldest_pair[0])) ? oldest_pair[1] : oldest_pair[0];
  end

  // heads against the grid, half a sample either side
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      stale[a] = age_valid[a] && (signed'(deviation[a]) < -13'sd128);
      in_window[a] = age_valid[a] && (signed'(deviation[a]) >= -13'sd128) && (signed'(deviation[a]) <= 13'sd128);
    end
  end

  // one action per decision, in this order
  assign drop = decide && grid_known && (stale != 4'b0000);
  assign form = decide && grid_known && (stale == 4'b0000) && (signed'(grid_age) > 13'sd128) && (in_window != 4'b0000);
  assign lose = decide && grid_known && (stale == 4'b0000) && (signed'(grid_age) > 13'sd128) && (in_window == 4'b0000);
  assign anchor = decide && !grid_known && (due != 4'b0000);
  assign end_slot = decide && !drop && !form && !lose && !anchor;

  // next grid
  // grid + 512 + (S >>> 2) is taken as the top bits of 4 grid + 2048 + S, so the members' deviations and the
  // grid share one adder tree
  // the sum takes the members with a leading weight, or every member when none of them leads
  logic [14:0] grid_sum;
  logic [12:0] grid_step;
  logic [12:0] grid_anchor;
  logic [3:0]  steering;

  assign steering = ((in_window & lead) != 4'b0000) ? (in_window & lead) : in_window;

  always_comb begin
    grid_sum = {grid[decide_carrier], 2'b00} + 15'd2048;
    for (int a = 0; a < 4; a++) begin
      grid_sum = grid_sum + (steering[a] ? 15'(signed'(deviation[a][8:0])) : 15'd0);
    end
  end

  assign grid_step = grid_sum[14:2];
  assign grid_anchor = {work_slot[decide_carrier][3:0], 9'd64} - oldest;

  // slot state
  genvar c;
  generate
    for (c = 0; c < 2; c++) begin : g_carrier
      logic control;
      logic done_here;
      logic end_here;
      logic start_here;
      logic lose_here;
      logic anchor_here;
      logic member_clk;
      logic flags_clk;
      logic grid_clk;

      assign control = ctrl_valid && (ctrl_carrier == 1'(c));
      assign done_here = slot_done_valid && (slot_done_carrier == 1'(c));
      assign end_here = end_slot && (decide_carrier == 1'(c));
      assign start_here = form && (decide_carrier == 1'(c));
      assign lose_here = lose && (decide_carrier == 1'(c));
      assign anchor_here = anchor && (decide_carrier == 1'(c));

      logic        slot_clk;
      logic [15:0] timing_slot_reg;
      logic [15:0] work_slot_reg;
      logic [3:0]  restore_mask_reg;

      clock_gate u_cg_slot (
        .clk         (clk),
        .enable      (control | done_here | end_here),
        .test_enable (test_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          timing_slot_reg <= 16'd0;
          work_slot_reg <= 16'd1;
          restore_mask_reg <= 4'd0;
        end else if (control) begin
          timing_slot_reg <= ctrl_slot + 16'd1;
          work_slot_reg <= ctrl_slot + 16'd2;
          restore_mask_reg <= ctrl_restore ? pending_flags[c][restore_index] : 4'd0;
        end else begin
          if (done_here) begin
            timing_slot_reg <= slot_done_slot;
          end
          if (end_here) begin
            work_slot_reg <= work_slot_reg + 16'd1;
          end
        end
      end

      assign timing_slot[c] = timing_slot_reg;
      assign work_slot[c] = work_slot_reg;
      assign restore_mask[c] = restore_mask_reg;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          grid_saved[c] <= 1'b0;
          busy[c] <= 1'b0;
        end else if (control) begin
          grid_saved[c] <= 1'b0;
          if (!ctrl_restore) begin
            busy[c] <= 1'b0;
          end
        end else begin
          if (done_here && slot_done_saved) begin
            grid_saved[c] <= 1'b1;
          end
          if (end_here && work_slot[c][5:0] == 6'd63) begin
            grid_saved[c] <= 1'b0;
          end
          if (start_here) begin
            busy[c] <= 1'b1;
          end else if (symbol_done[c]) begin
            busy[c] <= 1'b0;
          end
        end
      end

      clock_gate u_cg_member (
        .clk         (clk),
        .enable      (start_here | control),
        .test_enable (test_en),
        .gated_clk   (member_clk)
      );

      logic [3:0] member_mask;
      logic [3:0][23:0] member_z;
      logic [1:0][3:0] flags;
      logic [1:0][12:0] checkpoint_grid;
      logic [1:0]       checkpoint_grid_valid;

      // the members' strobes are copied out of the queues, so the multipliers never read the queue mux
      always_ff @(posedge member_clk or negedge rst_n) begin
        if (!rst_n) begin
          member_mask <= 4'd0;
          member_z <= '0;
        end else if (control) begin
          member_mask <= 4'd0;
          member_z <= '0;
        end else begin
          member_mask <= in_window;
          for (int a = 0; a < 4; a++) begin
            member_z[a] <= in_window[a] ? head_entry[4 * c + a][36:13] : 24'd0;
          end
        end
      end

      assign members[c] = member_mask;
      assign symbol_z[c] = member_z;
      assign pending_flags[c] = flags;

      // checkpoint record: antennas still holding a strobe older than the horizon, and the grid
      clock_gate u_cg_flags (
        .clk         (clk),
        .enable      (end_here && grid_saved[c] && work_slot[c][5:0] == 6'd63 && cp_enable[c]),
        .test_enable (test_en),
        .gated_clk   (flags_clk)
      );

      always_ff @(posedge flags_clk) begin
        for (int a = 0; a < 4; a++) begin
          flags[work_slot[c][6]][a] <= age_valid[a] && !age[a][12] && (age[a] != 13'd0);
        end
        checkpoint_grid[work_slot[c][6]] <= grid[c];
        checkpoint_grid_valid[work_slot[c][6]] <= grid_valid[c];
      end

      // pairing grid
      clock_gate u_cg_grid (
        .clk         (clk),
        .enable      (control | start_here | lose_here | anchor_here),
        .test_enable (test_en),
        .gated_clk   (grid_clk)
      );

      logic [12:0] grid_reg;
      logic        grid_valid_reg;

      always_ff @(posedge grid_clk or negedge rst_n) begin
        if (!rst_n) begin
          grid_reg <= 13'd0;
          grid_valid_reg <= 1'b0;
        end else if (control) begin
          grid_reg <= ctrl_restore ? checkpoint_grid[restore_index] : 13'd0;
          grid_valid_reg <= ctrl_restore && checkpoint_grid_valid[restore_index];
        end else if (start_here) begin
          grid_reg <= grid_step;
        end else if (lose_here) begin
          grid_valid_reg <= 1'b0;
        end else begin
          grid_reg <= grid_anchor;
          grid_valid_reg <= 1'b1;
        end
      end

      assign grid[c] = grid_reg;
      assign grid_valid[c] = grid_valid_reg;
    end
  endgenerate

  assign slot_end_valid = end_slot;
  assign slot_end_carrier = decide_carrier;
  assign slot_end_slot = work_slot[decide_carrier];
  assign slot_end_saved = grid_saved[decide_carrier] && (work_slot[decide_carrier][5:0] == 6'd63);

  assign symbol_z_a = symbol_z[0];
  assign symbol_z_b = symbol_z[1];

  // combiner: one antenna per cycle through the shared multiplier
  logic               issue_clk;
  logic [15:0]        issue_slot;
  logic [31:0]        issue_weight;
  logic [23:0]        issue_z;
  logic               product_valid;
  logic signed [28:0] product_i;
  logic signed [28:0] product_q;
  logic [2:0]         stage_first;
  logic [2:0]         stage_last;
  logic               accumulate_last;
  logic signed [30:0] accumulator_i;
  logic signed [30:0] accumulator_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issuing <= 1'b0;
      issue_count <= 2'd0;
      stage_first <= 3'd0;
      stage_last <= 3'd0;
      accumulate_last <= 1'b0;
      y_valid <= 1'b0;
    end else begin
      if (form) begin
        issuing <= 1'b1;
        issue_count <= 2'd0;
      end else if (issuing) begin
        issue_count <= issue_count + 2'd1;
        if (issue_count == 2'd3) begin
          issuing <= 1'b0;
        end
      end
      stage_first <= {stage_first[1:0], issuing && issue_count == 2'd0};
      stage_last <= {stage_last[1:0], issuing && issue_count == 2'd3};
      accumulate_last <= stage_last[2];
      y_valid <= accumulate_last;
    end
  end

  clock_gate u_cg_issue (
    .clk         (clk),
    .enable      (form),
    .test_enable (test_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_carrier <= decide_carrier;
    issue_slot <= work_slot[decide_carrier];
  end

  // the operand mux uses a one-hot copy of the carrier and antenna being issued
  logic [7:0] issue_select;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_select <= 8'd0;
    end else if (form) begin
      issue_select <= decide_carrier ? 8'h10 : 8'h01;
    end else if (issuing) begin
      issue_select <= (issue_count == 2'd3) ? 8'd0 : {issue_select[6:0], 1'b0};
    end
  end

  always_comb begin
    issue_weight = '0;
    issue_z = '0;
    for (int a = 0; a < 4; a++) begin
      issue_weight = issue_weight | (issue_select[a] ? weights_a[a] : 32'd0)
                                  | (issue_select[4 + a] ? weights_b[a] : 32'd0);
      issue_z = issue_z | (issue_select[a] ? symbol_z_a[a] : 24'd0)
                        | (issue_select[4 + a] ? symbol_z_b[a] : 24'd0);
    end
  end

  // operand register, since the weights come from the adaptation units across the core
  logic        operand_clk;
  logic        operand_valid;
  logic [31:0] operand_weight;
  logic [23:0] operand_z;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issuing;
    end
  end

  clock_gate u_cg_operand (
    .clk         (clk),
    .enable      (issuing),
    .test_enable (test_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_weight <= issue_weight;
    operand_z <= issue_z;
  end

  complex_mult #(
    .A_WIDTH (16),
    .B_WIDTH (12)
  ) u_mult (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (test_en),
    .in_valid  (operand_valid),
    .a_i       (operand_weight[31:16]),
    .a_q       (operand_weight[15:0]),
    .b_i       (operand_z[23:12]),
    .b_q       (operand_z[11:0]),
    .out_valid (product_valid),
    .out_i     (product_i),
    .out_q     (product_q)
  );

  logic accumulate_clk;
  logic output_clk;
  logic signed [30:0] rounded_i;
  logic signed [30:0] rounded_q;

  clock_gate u_cg_accumulate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (test_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    accumulator_i <= (stage_first[2] ? 31'sd8192 : accumulator_i) + 31'(product_i);
    accumulator_q <= (stage_first[2] ? 31'sd8192 : accumulator_q) + 31'(product_q);
  end

  // the next symbol may be issued before this one leaves the accumulator
  logic        tag_clk;
  logic        accumulate_carrier;
  logic [15:0] accumulate_slot;

  clock_gate u_cg_tag (
    .clk         (clk),
    .enable      (stage_first[2]),
    .test_enable (test_en),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    accumulate_carrier <= issue_carrier;
    accumulate_slot <= issue_slot;
  end

  // the accumulator starts at the rounding constant
  assign rounded_i = accumulator_i >>> 14;
  assign rounded_q = accumulator_q >>> 14;

  function automatic logic [9:0] saturate10(input logic signed [30:0] value);
    if (value > 31'sd511) begin
      return 10'h1ff;
    end else if (value < -31'sd512) begin
      return 10'h200;
    end else begin
      return value[9:0];
    end
  endfunction

  clock_gate u_cg_output (
    .clk         (clk),
    .enable      (accumulate_last),
    .test_enable (test_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    y_i <= saturate10(rounded_i);
    y_q <= saturate10(rounded_q);
    y_carrier <= accumulate_carrier;
    y_slot <= accumulate_slot;
  end

endmodule
