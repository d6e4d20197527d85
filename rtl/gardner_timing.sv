module gardner_timing (
  input  logic              clk,
  input  logic [7:0]        stream_clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              mf_valid,
  output logic              mf_ready,
  input  logic [2:0]        mf_stream,
  input  logic [15:0]       mf_slot,
  input  logic [11:0]       mf_i0,
  input  logic [11:0]       mf_q0,
  input  logic [11:0]       mf_i1,
  input  logic [11:0]       mf_q1,
  input  logic [1:0]        carrier_active,
  input  logic [3:0]        antenna_enable,
  input  logic [3:0]        timing_kp_shift,
  input  logic [3:0]        timing_ki_shift,
  input  logic [1:0]        cp_enable,
  input  logic              ctrl_valid,
  input  logic              ctrl_carrier,
  input  logic              ctrl_restore,
  input  logic [15:0]       ctrl_slot,
  output logic              ctrl_done,
  output logic              interp_valid,
  output logic [7:0]        interp_tag,
  output logic [7:0]        interp_mu,
  output logic [95:0]       interp_sample,
  input  logic              interp_out_valid,
  input  logic [7:0]        interp_out_tag,
  input  logic [11:0]       interp_out_i,
  input  logic [11:0]       interp_out_q,
  input  logic [7:0]        queue_room,
  input  logic              slot_end_valid,
  input  logic              slot_end_carrier,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]       slot_end_slot,
  // verilator lint_on UNUSEDSIGNAL
  output logic              strobe_valid,
  output logic [2:0]        strobe_stream,
  output logic [11:0]       strobe_i,
  output logic [11:0]       strobe_q,
  output logic [12:0]       strobe_time,
  output logic              strobe_restored,
  output logic              slot_done_valid,
  output logic              slot_done_carrier,
  output logic [15:0]       slot_done_slot,
  output logic              slot_done_saved,
  output logic [7:0]        stream_busy,
  output logic [1:0]        ctrl_hold
);

  localparam int STATE_WIDTH = 96;
  localparam logic signed [17:0] STEP = 18'sd131072;

  // per-stream state
  logic [7:0][17:0] position;
  logic [7:0][13:0] adjust;
  logic [7:0][15:0] integ;
  logic [7:0][23:0] prev;
  logic [7:0]       prev_valid;
  logic [7:0][12:0] last_time;
  logic [7:0][9:0]  amplitude;
  logic [7:0][3:0][23:0] history;
  logic [7:0][15:0] expected_slot;
  logic [7:0][1:0]  prime;
  logic [7:0]       busy;

  // acceptance
  logic        carrier;
  logic [1:0]  antenna;
  logic        stream_on;
  logic        slot_match;
  logic [15:0] slot_following;
  logic        priming;
  logic        grid_slot;
  logic        issue_free;
  logic        accept;
  logic        prime_take;
  logic        drop;
  logic [2:0]  in_flight;
  logic [1:0]  ctx_write;
  logic        write_back;
  logic [1:0]  grid_ready;
  logic [1:0]  save_latch;
  logic        ctrl_pending;
  logic        ctrl_carrier_reg;
  logic        ctrl_restore_reg;
  logic [15:0] ctrl_slot_reg;
  logic        ctrl_load;
  logic        issue_last;

  assign carrier = mf_stream[2];
  assign antenna = mf_stream[1:0];
  assign stream_on = carrier_active[carrier] && antenna_enable[antenna]
                   && !(ctrl_pending && ctrl_carrier_reg == carrier);
  assign slot_match = (mf_slot == expected_slot[mf_stream]);
  assign slot_following = mf_slot + 16'd1;
  assign priming = (prime[mf_stream] != 2'd0);
  assign grid_slot = (mf_slot[5:0] == 6'd63);
  assign issue_free = !interp_valid || issue_last;
  assign drop = mf_valid && !(stream_on && slot_match);
  assign prime_take = mf_valid && stream_on && slot_match && priming;
  assign accept = mf_valid && stream_on && slot_match && !priming && !busy[mf_stream]
                && queue_room[mf_stream] && issue_free && (in_flight != 3'd4)
                && (!grid_slot || grid_ready[carrier]);
  assign mf_ready = drop || prime_take || accept;

  // strobe positions of the accepted slot
  logic signed [17:0] position_a;
  logic signed [18:0] position_sum;
  logic signed [17:0] position_b;
  logic               strobe_a;
  logic               strobe_b;
  logic signed [17:0] position_base;
  logic [12:0]        time_a;
  logic [12:0]        time_b;

  assign position_a = position[mf_stream];
  // P1 reaches 131072 + 4096 when strobe A lies just before the slot edge, so its sign needs a 19th bit
  assign position_sum = 19'(position_a) + 19'sd131072 + 19'(signed'(adjust[mf_stream]));
  assign position_b = position_sum[17:0];
  assign strobe_a = position_a[17];
  assign strobe_b = strobe_a && position_sum[18];
  assign position_base = strobe_b ? position_b : (strobe_a ? position_b - STEP : position_a - STEP);
  assign time_a = {mf_slot[3:0], 9'd0} + 13'(position_a >>> 8);
  assign time_b = {mf_slot[3:0], 9'd0} + 13'(position_b >>> 8);

  // result context, indexed by the tag
  logic [3:0][17:0] ctx_base;
  logic [3:0]       ctx_a;
  logic [3:0]       ctx_b;
  logic [3:0][12:0] ctx_time_a;
  logic [3:0][12:0] ctx_time_b;
  logic [3:0]       ctx_save;
  logic [3:0][15:0] ctx_slot;

  genvar k;
  generate
    for (k = 0; k < 4; k++) begin : g_context
      logic context_clk;
      logic [17:0] base_value;
      logic        a_value;
      logic        b_value;
      logic [12:0] time_a_value;
      logic [12:0] time_b_value;
      logic        save_value;
      logic [15:0] slot_value;

      clock_gate u_cg_context (
        .clk         (clk),
        .enable      (accept && ctx_write == 2'(k)),
        .test_enable (test_en),
        .gated_clk   (context_clk)
      );

      always_ff @(posedge context_clk) begin
        base_value <= position_base;
        a_value <= strobe_a;
        b_value <= strobe_b;
        time_a_value <= time_a;
        time_b_value <= time_b;
        save_value <= grid_slot && save_latch[carrier];
        slot_value <= mf_slot;
      end

      assign ctx_base[k] = base_value;
      assign ctx_a[k] = a_value;
      assign ctx_b[k] = b_value;
      assign ctx_time_a[k] = time_a_value;
      assign ctx_time_b[k] = time_b_value;
      assign ctx_save[k] = save_value;
      assign ctx_slot[k] = slot_value;
    end
  endgenerate

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_write <= 2'd0;
      in_flight <= 3'd0;
    end else begin
      if (accept) begin
        ctx_write <= ctx_write + 2'd1;
      end
      in_flight <= in_flight + 3'(accept) - 3'(write_back);
    end
  end

  // issue register: the window and up to four operations
  logic [5:0][23:0]   window;
  logic [2:0]         issue_stream;
  logic [1:0]         issue_ctx;
  logic [7:0]         mu_a;
  logic [7:0]         mu_b;
  logic               base_a;
  logic [1:0]         op_count;
  logic [1:0]         op_index;
  logic               issue_clk;
  logic               op_strobe;
  logic               op_mid;
  logic [1:0]         op_kind;
  logic [1:0]         first_sample;

  clock_gate u_cg_issue (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_en),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    window <= {history[mf_stream], {mf_i0, mf_q0}, {mf_i1, mf_q1}};
    issue_stream <= mf_stream;
    issue_ctx <= ctx_write;
    mu_a <= position_a[15:8];
    mu_b <= position_b[15:8];
    base_a <= position_a[16];
    op_count <= strobe_b ? 2'd3 : (strobe_a ? 2'd1 : 2'd0);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
      op_index <= 2'd0;
    end else if (accept) begin
      interp_valid <= 1'b1;
      op_index <= 2'd0;
    end else if (issue_last) begin
      interp_valid <= 1'b0;
    end else if (interp_valid) begin
      op_index <= op_index + 2'd1;
    end
  end

  assign issue_last = interp_valid && (op_index == op_count);
  assign op_strobe = op_index[1];
  assign op_mid = op_index[0];
  assign op_kind = (op_count == 2'd0) ? 2'd0 : (op_mid ? 2'd2 : 2'd1);

  // window index of s_-1: the window holds samples 2j-4 to 2j+1
  always_comb begin
    if (op_strobe) begin
      first_sample = op_mid ? 2'd1 : 2'd2;
    end else if (base_a) begin
      first_sample = op_mid ? 2'd1 : 2'd2;
    end else begin
      first_sample = op_mid ? 2'd0 : 2'd1;
    end
  end

  // window is {x0 .. x5} with x0 in the top bits
  assign interp_sample = window[5 - first_sample -: 4];
  assign interp_mu = op_strobe ? mu_b : mu_a;
  assign interp_tag = {issue_ctx, op_strobe, op_kind, issue_stream};

  // gardner datapath behind the interpolator
  logic [1:0]         out_ctx;
  logic               out_strobe;
  logic [1:0]         out_kind;
  logic [2:0]         out_stream;
  logic               out_carrier;
  logic               out_last;
  logic               suppress;
  logic [23:0]        current;
  logic [23:0]        chain_prev;
  logic               chain_prev_valid;
  logic               on_clk;
  logic [10:0]        on_mag_i;
  logic [10:0]        on_mag_q;
  logic [10:0]        on_high;
  logic [10:0]        on_low;
  logic [11:0]        on_size;
  logic [9:0]         size;
  logic [9:0]         amplitude_sel;
  logic [10:0]        amplitude_step;
  logic [9:0]         amplitude_next;

  assign out_ctx = interp_out_tag[7:6];
  assign out_strobe = interp_out_tag[5];
  assign out_kind = interp_out_tag[4:3];
  assign out_stream = interp_out_tag[2:0];
  assign out_carrier = out_stream[2];
  assign out_last = (out_kind == 2'd0) || ((out_kind == 2'd2) && (out_strobe || !ctx_b[out_ctx]));
  assign suppress = ctrl_pending && (ctrl_carrier_reg == out_carrier);

  clock_gate u_cg_on (
    .clk         (clk),
    .enable      (interp_out_valid && out_kind == 2'd1),
    .test_enable (test_en),
    .gated_clk   (on_clk)
  );

  // strobe size: max + min / 2 of the magnitudes, each taken as v or -1 - v
  assign on_mag_i = interp_out_i[10:0] ^ {11{interp_out_i[11]}};
  assign on_mag_q = interp_out_q[10:0] ^ {11{interp_out_q[11]}};
  assign on_high = (on_mag_i > on_mag_q) ? on_mag_i : on_mag_q;
  assign on_low = (on_mag_i > on_mag_q) ? on_mag_q : on_mag_i;
  assign on_size = 12'(on_high) + 12'(on_low[10:1]);

  always_ff @(posedge on_clk) begin
    current <= {interp_out_i, interp_out_q};
    size <= (on_size > 12'd1023) ? 10'd1023 : on_size[9:0];
    chain_prev <= out_strobe ? current : prev[out_stream];
    chain_prev_valid <= out_strobe ? 1'b1 : prev_valid[out_stream];
  end

  // amplitude average, stored with the strobe's own values
  assign amplitude_sel = amplitude[out_stream];
  assign amplitude_step = 11'(size) - 11'(amplitude_sel);
  assign amplitude_next = amplitude_sel + 10'(signed'(amplitude_step) >>> 4);

  logic [4:1]         stage_valid;
  logic [5:0]         loop_tag;
  logic [1:0]         tag_4_next_ctx;
  logic               wb_last;
  logic               g1_clk;
  logic               g2_clk;
  logic               g3_clk;
  logic               g4_clk;
  logic signed [11:0] mid_i;
  logic signed [11:0] mid_q;
  logic signed [12:0] diff_i;
  logic signed [12:0] diff_q;
  logic               diff_valid;
  logic signed [24:0] product_i;
  logic signed [24:0] product_q;
  logic               product_enable;
  logic [9:0]         boost_amplitude;
  logic [2:0]         boost;
  logic [3:0]         ki_shift;
  logic [3:0]         kp_shift;
  logic signed [15:0] error_next;
  logic signed [15:0] error_ki;
  logic signed [15:0] error_kp;
  logic signed [25:0] error_sum;
  logic signed [21:0] error_shifted;
  logic signed [15:0] integ_chain;
  logic signed [13:0] correction;
  logic signed [13:0] correction_a;
  logic signed [15:0] integ_in;
  logic signed [16:0] integ_sum;
  logic signed [15:0] integ_next;
  logic signed [17:0] correction_sum;
  logic signed [15:0] integ_sel;
  logic               integ_high;
  logic               integ_low;
  logic               low_carry;
  logic signed [17:0] correction_open;
  logic signed [13:0] correction_next;
  logic               loop_step;
  logic               g4_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[3:1], interp_out_valid};
    end
  end

  generate
    for (k = 1; k <= 4; k++) begin : g_stage_cg
      logic stage_clk;

      clock_gate u_cg_stage (
        .clk         (clk),
        .enable      (k == 1 ? interp_out_valid : stage_valid[k - 1]),
        .test_enable (test_en),
        .gated_clk   (stage_clk)
      );
    end
  endgenerate

  logic [7:0] tag_1;
  logic [7:0] tag_2;
  logic [5:0] tag_3;
  logic [4:0] tag_4;
  logic [4:1] last;

  always_ff @(posedge g_stage_cg[1].stage_clk) begin
    tag_1 <= interp_out_tag;
    last[1] <= out_last;
  end

  always_ff @(posedge g_stage_cg[2].stage_clk) begin
    tag_2 <= tag_1;
    last[2] <= last[1];
  end

  always_ff @(posedge g_stage_cg[3].stage_clk) begin
    tag_3 <= tag_2[5:0];
    tag_4_next_ctx <= tag_2[7:6];
    last[3] <= last[2];
  end

  always_ff @(posedge g_stage_cg[4].stage_clk) begin
    tag_4 <= {tag_4_next_ctx, tag_3[2:0]};
    last[4] <= last[3];
  end

  assign loop_tag = tag_3;
  assign wb_last = last[4];
  assign g1_clk = g_stage_cg[1].stage_clk;
  assign g2_clk = g_stage_cg[2].stage_clk;
  assign g3_clk = g_stage_cg[3].stage_clk;
  assign g4_clk = g_stage_cg[4].stage_clk;

  // stage 1: mid-point and the difference of on-time values
  always_ff @(posedge g1_clk) begin
    mid_i <= interp_out_i;
    mid_q <= interp_out_q;
    diff_i <= 13'(signed'(chain_prev[23:12])) - 13'(signed'(current[23:12]));
    diff_q <= 13'(signed'(chain_prev[11:0])) - 13'(signed'(current[11:0]));
    diff_valid <= chain_prev_valid && (out_kind == 2'd2);
  end

  // stage 2: products, and the loop's shifts less the stream's boost
  // The shifts are registered here, a stage ahead of their use, so that the boost adds nothing to the detector's
  // stage.  The stream's amplitude already holds this strobe's own size.
  assign boost_amplitude = amplitude[tag_1[2:0]];
  assign boost = 3'(boost_amplitude < 10'd512) + 3'(boost_amplitude < 10'd362)
               + 3'(boost_amplitude < 10'd256) + 3'(boost_amplitude < 10'd181);

  always_ff @(posedge g2_clk) begin
    product_i <= 25'(mid_i) * 25'(diff_i);
    product_q <= 25'(mid_q) * 25'(diff_q);
    product_enable <= diff_valid;
    ki_shift <= (timing_ki_shift > 4'(boost)) ? timing_ki_shift - 4'(boost) : 4'd0;
    kp_shift <= (timing_kp_shift > 4'(boost)) ? timing_kp_shift - 4'(boost) : 4'd0;
  end

  // stage 3: detector output
  assign error_sum = 26'(product_i) + 26'(product_q);
  assign error_shifted = 22'(error_sum >>> 4);

  // The loop's two terms are shifted as the detector output is registered, so that the loop filter's cycle holds
  // only its two sums and their limits.
  assign error_next = !product_enable ? 16'sd0
                    : (error_shifted > 22'sd32767) ? 16'sd32767
                    : (error_shifted < -22'sd32768) ? -16'sd32768 : error_shifted[15:0];

  always_ff @(posedge g3_clk) begin
    error_ki <= error_next >>> ki_shift;
    error_kp <= error_next >>> kp_shift;
  end

  // The stream's integrator is selected as stage 3 registers the loop's terms.  A stream has one result in the
  // pipeline at a time, and its integrator is written back only after that result's last operation, so the
  // value is the one that stage 4 would select.
  always_ff @(posedge g3_clk) begin
    integ_sel <= integ[tag_2[2:0]];
  end

  // stage 4: loop filter, once per strobe
  assign g4_strobe = loop_tag[5];
  assign loop_step = stage_valid[3] && (loop_tag[4:3] == 2'd2);
  assign integ_in = g4_strobe ? integ_chain : integ_sel;
  assign integ_sum = 17'(integ_in) + 17'(error_ki);
  assign integ_high = integ_sum > 17'sd32767;
  assign integ_low = integ_sum < -17'sd32768;
  assign integ_next = integ_high ? 16'sd32767 : integ_low ? -16'sd32768 : integ_sum[15:0];

  // a + (sat(i + e) >>> 4) without the integrator's carry chain ahead of the second sum: unsaturated,
  // (i + e) >>> 4 = (i >>> 4) + (e >>> 4) + carry(i[3:0] + e[3:0]), summed as one carry-save addition, and each
  // limit's sum formed beside it
  assign low_carry = 5'(integ_in[3:0]) + 5'(error_ki[3:0]) > 5'd15;
  carry_save_add #(.WIDTH(18)) u_correction_add (
    .sum_a   (18'(error_kp)),
    .carry_a (18'(integ_in >>> 4)),
    .sum_b   (18'(error_ki >>> 4)),
    .carry_b (18'(low_carry)),
    .total   (correction_open)
  );
  assign correction_sum = integ_high ? 18'(error_kp) + 18'sd2047
                        : integ_low ? 18'(error_kp) - 18'sd2048 : correction_open;
  assign correction_next = (correction_sum > 18'sd4096) ? 14'sd4096
                         : (correction_sum < -18'sd4096) ? -14'sd4096 : correction_sum[13:0];

  always_ff @(posedge g4_clk) begin
    if (loop_step) begin
      integ_chain <= integ_next;
      correction <= correction_next;
      if (!g4_strobe) begin
        correction_a <= correction_next;
      end
    end
  end

  // write back after the result's last operation
  logic [1:0]         wb_ctx;
  logic [2:0]         wb_stream;
  logic               wb_carrier;
  logic [1:0]         wb_antenna;
  logic               wb_strobe;
  logic signed [17:0] wb_position;
  logic [1:0][2:0]    done_count;
  logic [2:0]         enabled_count;
  logic               wb_complete;

  assign write_back = stage_valid[4] && wb_last;
  assign wb_ctx = tag_4[4:3];
  assign wb_stream = tag_4[2:0];
  assign wb_carrier = wb_stream[2];
  assign wb_antenna = wb_stream[1:0];
  assign wb_strobe = ctx_a[wb_ctx];
  assign wb_position = signed'(ctx_base[wb_ctx]) + (ctx_b[wb_ctx] ? 18'(correction_a) : 18'sd0);
  assign enabled_count = 3'(antenna_enable[0]) + 3'(antenna_enable[1])
                       + 3'(antenna_enable[2]) + 3'(antenna_enable[3]);
  assign wb_complete = write_back && (done_count[wb_carrier] + 3'd1 == enabled_count);

  // checkpoint storage: carrier, index, antenna
  // each entry only ever holds one stream, so it loads that stream's next state without a stream mux
  logic [STATE_WIDTH-1:0] saved [2][2][4];
  logic [7:0][STATE_WIDTH-1:0] stream_next;
  logic                   wb_save;

  assign wb_save = write_back && ctx_save[wb_ctx];

  genvar cp_carrier;
  genvar cp_index;
  genvar cp_antenna;
  generate
    for (cp_carrier = 0; cp_carrier < 2; cp_carrier++) begin : g_cp_carrier
      for (cp_index = 0; cp_index < 2; cp_index++) begin : g_cp_index
        for (cp_antenna = 0; cp_antenna < 4; cp_antenna++) begin : g_cp_antenna
          logic save_clk;
          logic [STATE_WIDTH-1:0] value;

          clock_gate u_cg_save (
            .clk         (stream_clk[4 * cp_carrier + cp_antenna]),
            .enable      (wb_save && wb_carrier == 1'(cp_carrier)
                          && ctx_slot[wb_ctx][6] == 1'(cp_index)
                          && wb_antenna == 2'(cp_antenna)),
            .test_enable (test_en),
            .gated_clk   (save_clk)
          );

          always_ff @(posedge save_clk) begin
            value <= stream_next[4 * cp_carrier + cp_antenna];
          end

          assign saved[cp_carrier][cp_index][cp_antenna] = value;
        end
      end
    end
  endgenerate

  // control: drain the carrier, then start or restore its streams
  logic        drained;
  logic [2:0]  emit_index;
  logic        emitting;
  logic        emit_pick;
  logic [2:0]  emit_stream;
  logic        ctrl_index;

  assign drained = (busy[{ctrl_carrier_reg, 2'd0} +: 4] == 4'd0)
                && !(interp_valid && issue_stream[2] == ctrl_carrier_reg);
  assign ctrl_load = ctrl_pending && !emitting && drained && (emit_index == 3'd0);
  assign ctrl_index = ctrl_slot_reg[6] ^ (ctrl_slot_reg[5:0] == 6'd63);
  assign emit_stream = {ctrl_carrier_reg, emit_index[1:0]};
  assign emit_pick = emitting && !(interp_out_valid && out_kind == 2'd1 && !suppress);

  logic ctrl_clk;

  clock_gate u_cg_ctrl (
    .clk         (clk),
    .enable      (ctrl_valid),
    .test_enable (test_en),
    .gated_clk   (ctrl_clk)
  );

  always_ff @(posedge ctrl_clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_carrier_reg <= 1'b0;
      ctrl_restore_reg <= 1'b0;
      ctrl_slot_reg <= 16'd0;
    end else begin
      ctrl_carrier_reg <= ctrl_carrier;
      ctrl_restore_reg <= ctrl_restore;
      ctrl_slot_reg <= ctrl_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_pending <= 1'b0;
      emitting <= 1'b0;
      emit_index <= 3'd0;
      ctrl_done <= 1'b0;
    end else begin
      ctrl_done <= 1'b0;
      if (ctrl_valid) begin
        ctrl_pending <= 1'b1;
      end else if (ctrl_load) begin
        if (ctrl_restore_reg) begin
          emitting <= 1'b1;
        end else begin
          ctrl_pending <= 1'b0;
          ctrl_done <= 1'b1;
        end
      end else if (emit_pick) begin
        if (emit_index == 3'd3) begin
          emitting <= 1'b0;
          emit_index <= 3'd0;
          ctrl_pending <= 1'b0;
          ctrl_done <= 1'b1;
        end else begin
          emit_index <= emit_index + 3'd1;
        end
      end
    end
  end

  // strobes to the beamformer: interpolated, or the last ones after a restore
  logic interp_strobe;

  assign interp_strobe = interp_out_valid && (out_kind == 2'd1) && !suppress;

  always_comb begin
    if (emit_pick) begin
      strobe_valid = antenna_enable[emit_index[1:0]] && prev_valid[emit_stream];
      strobe_stream = emit_stream;
      strobe_i = prev[emit_stream][23:12];
      strobe_q = prev[emit_stream][11:0];
      strobe_time = last_time[emit_stream];
      strobe_restored = 1'b1;
    end else begin
      strobe_valid = interp_strobe;
      strobe_stream = out_stream;
      strobe_i = interp_out_i;
      strobe_q = interp_out_q;
      strobe_time = out_strobe ? ctx_time_b[out_ctx] : ctx_time_a[out_ctx];
      strobe_restored = 1'b0;
    end
  end

  // terms of the stream root gates
  assign stream_busy = busy;
  assign ctrl_hold[0] = ctrl_pending && !ctrl_carrier_reg;
  assign ctrl_hold[1] = ctrl_pending && ctrl_carrier_reg;

  assign slot_done_valid = wb_complete && !(ctrl_pending && ctrl_carrier_reg == wb_carrier);
  assign slot_done_carrier = wb_carrier;
  assign slot_done_slot = ctx_slot[wb_ctx];
  assign slot_done_saved = ctx_save[wb_ctx];

  // per-stream registers
  genvar s;
  generate
    for (s = 0; s < 8; s++) begin : g_stream
      logic loaded;
      logic written;
      logic taken;
      logic stored;
      logic state_clk;
      logic history_clk;
      logic [STATE_WIDTH-1:0] restore_value;
      logic [17:0] position_reg;
      logic [13:0] adjust_reg;
      logic [15:0] integ_reg;
      logic [23:0] prev_reg;
      logic        prev_valid_reg;
      logic [12:0] last_time_reg;
      logic [9:0]  amplitude_reg;
      logic [3:0][23:0] history_reg;

      assign loaded = ctrl_load && (ctrl_carrier_reg == 1'(s / 4));
      assign written = write_back && (wb_stream == 3'(s));
      assign taken = (accept || prime_take) && (mf_stream == 3'(s));
      assign stored = interp_out_valid && (out_kind == 2'd2) && (out_stream == 3'(s));
      assign restore_value = saved[s / 4][ctrl_index][s % 4];
      assign stream_next[s] = {wb_position, wb_strobe ? correction : adjust_reg,
                               wb_strobe ? integ_chain : integ_reg,
                               prev_reg, prev_valid_reg, last_time_reg, amplitude_reg};

      clock_gate u_cg_state (
        .clk         (stream_clk[s]),
        .enable      (loaded | written),
        .test_enable (test_en),
        .gated_clk   (state_clk)
      );

      always_ff @(posedge state_clk) begin
        if (loaded && ctrl_restore_reg) begin
          {position_reg, adjust_reg, integ_reg} <= restore_value[95:48];
        end else if (loaded) begin
          position_reg <= -18'sd65536;
          adjust_reg <= 14'd0;
          integ_reg <= 16'd0;
        end else begin
          {position_reg, adjust_reg, integ_reg} <= stream_next[s][95:48];
        end
      end

      // the strobe's own values are kept at its mid-point, before later results reuse the datapath
      logic strobe_clk;

      clock_gate u_cg_strobe (
        .clk         (stream_clk[s]),
        .enable      (loaded | stored),
        .test_enable (test_en),
        .gated_clk   (strobe_clk)
      );

      always_ff @(posedge strobe_clk) begin
        if (loaded && ctrl_restore_reg) begin
          {prev_reg, prev_valid_reg, last_time_reg, amplitude_reg} <= restore_value[47:0];
        end else if (loaded) begin
          prev_reg <= 24'd0;
          prev_valid_reg <= 1'b0;
          last_time_reg <= 13'd0;
          amplitude_reg <= 10'd1023;
        end else begin
          prev_reg <= current;
          prev_valid_reg <= 1'b1;
          last_time_reg <= out_strobe ? ctx_time_b[out_ctx] : ctx_time_a[out_ctx];
          amplitude_reg <= amplitude_next;
        end
      end

      clock_gate u_cg_history (
        .clk         (stream_clk[s]),
        .enable      (taken),
        .test_enable (test_en),
        .gated_clk   (history_clk)
      );

      always_ff @(posedge history_clk) begin
        history_reg <= {history_reg[1:0], {mf_i0, mf_q0}, {mf_i1, mf_q1}};
      end

      logic        slot_clk;
      logic [15:0] expected_slot_reg;

      clock_gate u_cg_slot (
        .clk         (stream_clk[s]),
        .enable      (loaded | taken),
        .test_enable (test_en),
        .gated_clk   (slot_clk)
      );

      // a taken result matched this stream's slot, so its successor is the result's slot plus one
      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          expected_slot_reg <= 16'd0;
        end else if (loaded) begin
          expected_slot_reg <= ctrl_slot_reg;
        end else begin
          expected_slot_reg <= slot_following;
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          prime[s] <= 2'd0;
          busy[s] <= 1'b0;
        end else if (loaded) begin
          prime[s] <= 2'd2;
          busy[s] <= 1'b0;
        end else begin
          if (prime_take && mf_stream == 3'(s)) begin
            prime[s] <= prime[s] - 2'd1;
          end
          if (accept && mf_stream == 3'(s)) begin
            busy[s] <= 1'b1;
          end else if (written) begin
            busy[s] <= 1'b0;
          end
        end
      end

      assign expected_slot[s] = expected_slot_reg;
      assign position[s] = position_reg;
      assign adjust[s] = adjust_reg;
      assign integ[s] = integ_reg;
      assign prev[s] = prev_reg;
      assign prev_valid[s] = prev_valid_reg;
      assign last_time[s] = last_time_reg;
      assign amplitude[s] = amplitude_reg;
      assign history[s] = history_reg;
    end
  endgenerate

  // slot completion and the checkpoint grid
  genvar c;
  generate
    for (c = 0; c < 2; c++) begin : g_carrier
      logic loaded;
      logic grid_end;
      logic grid_end_reg;
      logic grid_save_reg;

      assign loaded = ctrl_load && (ctrl_carrier_reg == 1'(c));
      assign grid_end = slot_end_valid && (slot_end_carrier == 1'(c)) && (slot_end_slot[5:0] == 6'd62);

      // the slot end comes late out of the beamformer's decision logic, so it is registered first.
      // cp_enable of the same cycle goes with it, which keeps the save decision of the slot end
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          grid_end_reg <= 1'b0;
          grid_save_reg <= 1'b0;
        end else begin
          grid_end_reg <= grid_end && !loaded;
          grid_save_reg <= cp_enable[c];
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          done_count[c] <= 3'd0;
          grid_ready[c] <= 1'b0;
          save_latch[c] <= 1'b0;
        end else if (loaded) begin
          done_count[c] <= 3'd0;
          grid_ready[c] <= ((ctrl_slot_reg[5:0] + 6'd2) == 6'd63);
          save_latch[c] <= cp_enable[c];
        end else begin
          if (write_back && wb_carrier == 1'(c)) begin
            done_count[c] <= wb_complete ? 3'd0 : done_count[c] + 3'd1;
          end
          if (grid_end_reg) begin
            grid_ready[c] <= 1'b1;
            save_latch[c] <= grid_save_reg;
          end else if (wb_complete && wb_carrier == 1'(c) && ctx_slot[wb_ctx][5:0] == 6'd63) begin
            grid_ready[c] <= 1'b0;
          end
        end
      end
    end
  endgenerate

  // P stays below 4096, and strobe B lies within 4096 of the slot edge
  assert property (@(posedge clk) !accept || (signed'(position_a) < 18'sd4096));
  assert property (@(posedge clk) !(accept && strobe_b) || (signed'(position_b) >= -18'sd4096));

endmodule
