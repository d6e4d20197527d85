module replay_ctrl (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic [1:0]        carrier_enable,
  input  logic [3:0]        antenna_enable,
  input  logic              replay_enable,
  input  logic [7:0]        lock_level,
  input  logic [7:0]        outage_level,
  input  logic              restart_busy,
  input  logic [15:0]       write_slot,
  input  logic [1:0]        lost_clear,
  input  logic              y_valid,
  input  logic              y_carrier,
  input  logic [15:0]       y_slot,
  input  logic [1:0]        decision_valid,
  input  logic [1:0][7:0]   soft_i,
  input  logic [1:0][7:0]   soft_q,
  input  logic [1:0][1:0]   quadrant,
  input  logic [1:0][7:0]   error_metric,
  input  logic [1:0]        weights_done,
  input  logic [1:0][3:0][12:0] strength,
  input  logic              slot_end_valid,
  input  logic              slot_end_carrier,
  input  logic [15:0]       slot_end_slot,
  input  logic              slot_end_saved,
  input  logic [1:0]        busy,
  output logic              ctrl_valid,
  output logic              ctrl_carrier,
  output logic              ctrl_restore,
  output logic [15:0]       ctrl_slot,
  input  logic              ctrl_done,
  output logic [1:0]        adapt_start,
  output logic [1:0]        adapt_hold,
  output logic [1:0]        loop_freeze,
  output logic [1:0]        quarter_valid,
  output logic [1:0]        quarter_a,
  output logic [1:0]        quarter_b,
  output logic [1:0]        carrier_active,
  output logic [1:0]        cp_enable,
  output logic [1:0]        symbol_done,
  output logic              rewind_valid,
  output logic              rewind_carrier,
  output logic [15:0]       rewind_slot,
  input  logic              rewind_ack,
  output logic              fifo_write,
  output logic              fifo_carrier,
  output logic [8:0]        fifo_addr,
  output logic [15:0]       fifo_data,
  input  logic              fifo_ready,
  output logic              compare_read,
  output logic              compare_carrier,
  output logic [7:0]        compare_addr,
  input  logic              compare_ready,
  input  logic              compare_valid,
  input  logic [1:0]        compare_quadrant,
  output logic [8:0]        commit_a,
  output logic [8:0]        commit_b,
  output logic [1:0]        fifo_clear,
  output logic [1:0]        lock,
  output logic [1:0]        outage,
  output logic [1:0]        replay_active,
  output logic [1:0]        lock_gained,
  output logic [1:0]        lock_lost,
  output logic [1:0]        symbols_lost_event,
  output logic [15:0]       lost_a,
  output logic [15:0]       lost_b,
  output logic              control_busy
);

  localparam logic [1:0] OFF = 2'd0;
  localparam logic [1:0] ACQUIRING = 2'd1;
  localparam logic [1:0] LOCKED = 2'd2;
  localparam logic [1:0] OUTAGE = 2'd3;

  localparam logic [2:0] P_IDLE = 3'd0;
  localparam logic [2:0] P_SYMBOL = 3'd1;
  localparam logic [2:0] P_DONE = 3'd2;
  localparam logic [2:0] P_START = 3'd3;
  localparam logic [2:0] P_CTRL = 3'd4;
  localparam logic [2:0] P_CTRL_WAIT = 3'd5;
  localparam logic [2:0] P_REWIND = 3'd6;

  // shared buses: requests per carrier, carrier A first
  logic [1:0]       ctrl_request;
  logic [1:0]       rewind_request;
  logic [1:0]       write_request;
  logic [1:0]       compare_request;
  logic [1:0][15:0] target_slot;
  logic [1:0]       target_restore;
  logic [1:0][8:0]  write_addr;
  logic [1:0][15:0] write_data;
  logic [1:0][7:0]  read_addr;
  logic             ctrl_owner;
  logic             ctrl_busy;
  logic             rewind_owner;
  logic             compare_owner;
  logic             compare_waiting;
  logic [1:0]       ctrl_granted;
  logic [1:0]       ctrl_finished;
  logic [1:0]       rewind_finished;
  logic [1:0]       write_granted;
  logic [1:0]       compare_returned;

  assign ctrl_granted[0] = !ctrl_busy && ctrl_request[0];
  assign ctrl_granted[1] = !ctrl_busy && ctrl_request[1] && !ctrl_request[0];
  assign ctrl_valid = ctrl_granted != 2'b00;
  assign ctrl_carrier = ctrl_granted[1];
  assign ctrl_restore = target_restore[ctrl_granted[1]];
  assign ctrl_slot = target_slot[ctrl_granted[1]];
  assign ctrl_finished[0] = ctrl_done && ctrl_owner == 1'b0;
  assign ctrl_finished[1] = ctrl_done && ctrl_owner == 1'b1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctrl_busy <= 1'b0;
      ctrl_owner <= 1'b0;
      rewind_valid <= 1'b0;
      rewind_owner <= 1'b0;
      compare_waiting <= 1'b0;
      compare_owner <= 1'b0;
    end else begin
      if (ctrl_valid) begin
        ctrl_busy <= 1'b1;
        ctrl_owner <= ctrl_carrier;
      end else if (ctrl_done) begin
        ctrl_busy <= 1'b0;
      end
      if (restart_busy) begin
        rewind_valid <= 1'b0;
      end else if (rewind_valid && rewind_ack) begin
        rewind_valid <= 1'b0;
      end else if (!rewind_valid && rewind_request != 2'b00) begin
        rewind_valid <= 1'b1;
        rewind_owner <= !rewind_request[0];
      end
      if (compare_read && compare_ready) begin
        compare_waiting <= 1'b1;
        compare_owner <= compare_carrier;
      end else if (compare_valid) begin
        compare_waiting <= 1'b0;
      end
    end
  end

  // A change of the antenna set takes the enabled carriers through one cycle of disable and starts them again,
  // because a slot in progress and the timing state of an antenna that joins belong to the old set.
  logic [3:0] antenna_seen;
  logic       antenna_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      antenna_seen <= 4'd0;
    end else begin
      antenna_seen <= antenna_enable;
    end
  end

  assign antenna_change = antenna_enable != antenna_seen;

  assign rewind_carrier = rewind_owner;
  assign rewind_slot = target_slot[rewind_owner];
  assign rewind_finished[0] = rewind_valid && rewind_ack && rewind_owner == 1'b0;
  assign rewind_finished[1] = rewind_valid && rewind_ack && rewind_owner == 1'b1;

  assign fifo_write = write_request != 2'b00;
  assign fifo_carrier = !write_request[0];
  assign fifo_addr = write_addr[fifo_carrier];
  assign fifo_data = write_data[fifo_carrier];
  assign write_granted[0] = fifo_ready && write_request[0];
  assign write_granted[1] = fifo_ready && write_request[1] && !write_request[0];

  assign compare_read = !compare_waiting && compare_request != 2'b00;
  assign compare_carrier = !compare_request[0];
  assign compare_addr = read_addr[compare_carrier];
  assign compare_returned[0] = compare_valid && compare_owner == 1'b0;
  assign compare_returned[1] = compare_valid && compare_owner == 1'b1;

  logic [1:0][15:0] lost;
  logic [1:0][8:0]  commit;
  logic [1:0][1:0]  quarter;
  logic [1:0]       carrier_busy;

  assign lost_a = lost[0];
  assign lost_b = lost[1];
  assign commit_a = commit[0];
  assign commit_b = commit[1];
  assign quarter_a = quarter[0];
  assign quarter_b = quarter[1];

  genvar c;
  generate
    for (c = 0; c < 2; c++) begin : g_carrier
      logic [1:0]  state;
      logic [2:0]  phase;
      logic [11:0] average;
      logic [15:0] number;
      logic [15:0] commit_number;
      logic [15:0] reference;
      logic [15:0] offset;
      logic [8:0]  fifo_next;
      logic [8:0]  commit_addr;
      logic        write_on;
      logic        gap;
      logic        protect;
      logic        replaying;
      logic [15:0] return_slot;
      logic [15:0] symbol_slot;
      logic [3:0][5:0] counts;
      logic [1:0]  cp_valid;
      logic [1:0][15:0] cp_number;
      logic [1:0][15:0] cp_slot;
      logic [1:0][3:0][9:0] cp_strength;
      logic        enabled;
      logic        enabled_seen;
      logic        enable_seen;
      logic        fresh;
      logic        start_pending;
      logic        need_write;
      logic        need_compare;
      logic        need_quarter;
      logic        need_rewind;
      logic        weights_seen;
      logic        restore_sequence;
      logic        restarted;
      logic        rewind_dropped;
      logic [1:0]  replay_quadrant;
      logic        active;
      logic        protect_at_symbol;
      logic        after_commit;
      logic        freeze;
      logic        symbol_rules;
      logic [15:0] lost_add;
      logic        blocked;
      logic        replay_end;

      // lock detector, loaded with this symbol's metric in cycle 1
      logic signed [12:0] average_step;
      logic [11:0] average_next;
      logic        high;
      logic        low;
      logic [15:0] n;
      logic [15:0] n_next;
      logic [15:0] to_commit;
      logic [15:0] from_reference;
      logic        before_commit;
      logic        in_window;
      logic        is_reference;
      logic [8:0]  symbol_addr;
      logic        symbol_event;
      logic        end_event;

      assign symbol_event = decision_valid[c];
      assign end_event = slot_end_valid && (slot_end_carrier == 1'(c));
      assign average_step = (13'(signed'({1'b0, error_metric[c], 4'd0})) - 13'(signed'({1'b0, average}))) >>> 3;
      assign average_next = 12'(13'(signed'({1'b0, average})) + average_step);
      assign high = average[11:4] > outage_level;
      assign low = average[11:4] < lock_level;
      assign n = number;
      assign n_next = number + 16'd1;
      assign to_commit = n - commit_number;
      assign from_reference = n - reference;
      assign before_commit = to_commit[15];
      assign in_window = signed'(to_commit) >= -16'sd32;
      assign is_reference = signed'(from_reference) >= 16'sd0;
      assign symbol_addr = 9'(n - offset);
      assign enabled = carrier_enable[c] && !restart_busy && !antenna_change;

      // a sequence crossed by a capture restart ends without its rewind, whose slot is of the old capture
      assign rewind_dropped = restart_busy || restarted;

      // restore point: newest valid checkpoint at or before the commit point.  It is worked out
      // in two register stages ahead of the symbol rules, since neither the checkpoints nor the
      // commit point can change while a symbol of this carrier is in flight
      logic [1:0]  candidate;
      logic        best_next;
      logic [15:0] best_k_diff;
      logic [15:0] cm_minus_0;
      logic [15:0] cm_minus_1;
      logic        best;
      logic        any_candidate;
      logic [15:0] restore_slot;
      logic [15:0] lag;
      logic        rewind_ok;
      logic [3:0]  below;
      logic        fallen;

      assign cm_minus_0 = commit_number - cp_number[0];
      assign cm_minus_1 = commit_number - cp_number[1];
      assign candidate[0] = cp_valid[0] && (signed'(cm_minus_0) >= 16'sd0);
      assign candidate[1] = cp_valid[1] && (signed'(cm_minus_1) >= 16'sd0);
      assign best_k_diff = cp_number[1] - cp_number[0];
      assign best_next = (candidate == 2'b11) ? (signed'(best_k_diff) > 16'sd0) : candidate[1];
      assign restore_slot = cp_slot[best] - 16'd1;
      assign lag = write_slot - restore_slot;

      // antennas below an eighth of their strength at the restore point, with this symbol's strengths in cycle 1
      always_comb begin
        for (int a = 0; a < 4; a++) begin
          below[a] = strength[c][a] < 13'(cp_strength[best][a]);
        end
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          best <= 1'b0;
          any_candidate <= 1'b0;
          rewind_ok <= 1'b0;
          fallen <= 1'b0;
        end else begin
          best <= best_next;
          any_candidate <= candidate != 2'b00;
          rewind_ok <= replay_enable && blocked && any_candidate && (signed'(lag) <= 16'sd1000);
          fallen <= any_candidate && below != 4'd0;
        end
      end

      // no symbol may follow its slot end within two cycles, or the decision above would be stale
      logic [1:0] end_recent;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          end_recent <= 2'b00;
        end else begin
          end_recent <= {end_recent[0], end_event};
        end
      end

      assert property (@(posedge clk) (end_recent != 2'b00) |-> !symbol_event);

      // most frequent quarter, lowest on a tie
      logic [1:0] best_quarter;

      always_comb begin
        best_quarter = 2'd0;
        for (int q = 1; q < 4; q++) begin
          if (counts[q] > counts[best_quarter]) begin
            best_quarter = 2'(q);
          end
        end
      end

      // registered, since the counts settle at least two cycles before quarter_valid
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          quarter[c] <= 2'd0;
        end else begin
          quarter[c] <= best_quarter;
        end
      end

      // lost counter, one cycle behind the symbol rules
      logic [16:0] lost_sum;
      logic [15:0] lost_base;
      logic        lost_clk;
      logic [15:0] lost_count;

      assign lost_base = lost_clear[c] ? 16'd0 : lost_count;
      assign lost_sum = 17'(lost_base) + 17'(lost_add);

      // lost_add is zero outside the cycle after the symbol rules, so lost holds while the gate is shut
      clock_gate u_cg_lost (
        .clk         (clk),
        .enable      (symbol_rules || symbols_lost_event[c] || lost_clear[c]),
        .test_enable (test_en),
        .gated_clk   (lost_clk)
      );

      always_ff @(posedge lost_clk or negedge rst_n) begin
        if (!rst_n) begin
          lost_add <= 16'd0;
          lost_count <= 16'd0;
        end else begin
          lost_add <= 16'd0;
          lost_count <= lost_sum[16] ? 16'hffff : lost_sum[15:0];
          if (symbol_rules) begin
            case (state)
              ACQUIRING: begin
                if (gap) begin
                  lost_add <= 16'd1;
                end
              end
              LOCKED: begin
                if (!write_on && gap) begin
                  lost_add <= 16'd1;
                end
              end
              OUTAGE: begin
                if (low && !rewind_ok) begin
                  lost_add <= to_commit + 16'd1;
                end
              end
              default: begin
              end
            endcase
          end
        end
      end

      assign lost[c] = lost_count;
      assign symbols_lost_event[c] = lost_add != 16'd0;

      assign lock_gained[c] = symbol_rules && low && (state == ACQUIRING || state == OUTAGE);
      assign lock_lost[c] = symbol_rules && high && state == LOCKED
                          && (!write_on || (!before_commit && !protect));

      logic        start_taken;
      logic        locked_writing;
      logic        rewind_taken;
      logic        write_opened;
      logic [15:0] slot_end_minus_return;
      logic        protect_ends;

      assign start_taken = phase == P_START && !busy[c] && enabled;
      assign locked_writing = symbol_rules && state == LOCKED && write_on && !before_commit;
      assign rewind_taken = symbol_rules && state == OUTAGE && low && rewind_ok;
      assign write_opened = end_event && slot_end_saved && state == LOCKED && !write_on;
      assign slot_end_minus_return = slot_end_slot - return_slot;
      assign protect_ends = end_event && protect && signed'(slot_end_minus_return) >= 16'sd0;

      // control flags and sequencing
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state <= OFF;
          phase <= P_IDLE;
          write_on <= 1'b0;
          gap <= 1'b0;
          protect <= 1'b0;
          replaying <= 1'b0;
          cp_valid <= 2'b00;
          enabled_seen <= 1'b0;
          enable_seen <= 1'b0;
          fresh <= 1'b0;
          start_pending <= 1'b0;
          need_write <= 1'b0;
          need_compare <= 1'b0;
          need_quarter <= 1'b0;
          need_rewind <= 1'b0;
          weights_seen <= 1'b0;
          restore_sequence <= 1'b0;
          restarted <= 1'b0;
          blocked <= 1'b0;
          replay_end <= 1'b0;
          replay_quadrant <= 2'd0;
          active <= 1'b0;
          protect_at_symbol <= 1'b0;
          after_commit <= 1'b0;
          freeze <= 1'b0;
          symbol_rules <= 1'b0;
          fifo_clear[c] <= 1'b0;
          adapt_start[c] <= 1'b0;
          quarter_valid[c] <= 1'b0;
          symbol_done[c] <= 1'b0;
        end else begin
          fifo_clear[c] <= 1'b0;
          adapt_start[c] <= 1'b0;
          quarter_valid[c] <= 1'b0;
          symbol_done[c] <= 1'b0;
          enabled_seen <= enabled;
          enable_seen <= carrier_enable[c];
          symbol_rules <= symbol_event;

          // cycle 1: lock detector and the controls that weight_adapt takes in cycle 2.  The loop
          // integrator is frozen in an outage as well, so that a replay holds the weights at the
          // frequency found in lock and not at one pulled by noise
          if (symbol_event) begin
            protect_at_symbol <= protect;
            after_commit <= !before_commit;
            freeze <= ((state == LOCKED) && before_commit) || (state == OUTAGE);
            phase <= P_SYMBOL;
            weights_seen <= 1'b0;
          end

          // a symbol formed before a disable can still arrive in P_START; the start is taken after it
          if (symbol_event && phase == P_START) begin
            start_pending <= 1'b1;
          end

          // cycle 2: symbol rules, with the metric of this symbol in average
          if (symbol_rules) begin
            case (state)
              ACQUIRING: begin
                if (low) begin
                  state <= LOCKED;
                end
              end
              LOCKED: begin
                if (!write_on) begin
                  if (high) begin
                    state <= ACQUIRING;
                  end
                end else if (before_commit) begin
                  if (in_window && is_reference) begin
                    need_compare <= 1'b1;
                    replay_quadrant <= quadrant[c];
                  end
                  if (n_next == commit_number) begin
                    need_quarter <= 1'b1;
                  end
                end else if (!protect && high) begin
                  state <= OUTAGE;
                  // a loss in the first symbol after a protected replay belongs to the outage that it replayed
                  blocked <= fallen || (replay_end && blocked);
                end else begin
                  need_write <= 1'b1;
                end
              end
              OUTAGE: begin
                if (low) begin
                  state <= LOCKED;
                  if (rewind_ok) begin
                    protect <= 1'b1;
                    replaying <= 1'b1;
                    need_rewind <= 1'b1;
                  end else begin
                    cp_valid <= 2'b00;
                    write_on <= 1'b0;
                    gap <= 1'b1;
                  end
                end else if (fallen) begin
                  // an antenna lost its signal after the restore point, and only then is the stretch replayed,
                  // since with the signal present on every antenna a replay forms the same symbols
                  blocked <= 1'b1;
                end
              end
              default: begin
              end
            endcase
            replay_end <= 1'b0;
          end

          // committed decision back from the FIFO
          if (compare_returned[c]) begin
            need_compare <= 1'b0;
          end

          if (write_granted[c]) begin
            need_write <= 1'b0;
          end

          if (weights_done[c]) begin
            weights_seen <= 1'b1;
          end

          // finishing a symbol
          if (phase == P_SYMBOL && !symbol_event && !symbol_rules && weights_seen && !need_write && !need_compare) begin
            if (need_quarter) begin
              need_quarter <= 1'b0;
              quarter_valid[c] <= 1'b1;
              phase <= P_DONE;
            end else if (need_rewind) begin
              need_rewind <= 1'b0;
              restore_sequence <= 1'b1;
              phase <= P_CTRL;
            end else begin
              phase <= P_DONE;
            end
          end

          if (phase == P_DONE) begin
            symbol_done[c] <= 1'b1;
            phase <= P_IDLE;
          end

          // start after an enable or the end of a capture restart
          if (carrier_enable[c] && !enable_seen) begin
            fresh <= 1'b1;
          end
          if (enabled && !enabled_seen) begin
            start_pending <= 1'b1;
          end
          if (phase == P_IDLE && start_pending && !symbol_event) begin
            start_pending <= 1'b0;
            phase <= P_START;
          end

          if (start_taken) begin
            state <= ACQUIRING;
            write_on <= 1'b0;
            gap <= 1'b0;
            protect <= 1'b0;
            replaying <= 1'b0;
            cp_valid <= 2'b00;
            need_write <= 1'b0;
            need_compare <= 1'b0;
            need_quarter <= 1'b0;
            need_rewind <= 1'b0;
            fresh <= 1'b0;
            restarted <= 1'b0;
            if (fresh) begin
              fifo_clear[c] <= 1'b1;
            end
            adapt_start[c] <= 1'b1;
            restore_sequence <= 1'b0;
            phase <= P_CTRL;
          end

          if (phase == P_CTRL && ctrl_granted[c]) begin
            phase <= P_CTRL_WAIT;
          end

          if (phase == P_CTRL_WAIT && ctrl_finished[c]) begin
            phase <= P_REWIND;
          end

          if (phase == P_REWIND && (rewind_finished[c] || rewind_dropped)) begin
            if (restore_sequence) begin
              phase <= P_DONE;
            end else begin
              phase <= P_IDLE;
              active <= enabled && !rewind_dropped;
            end
          end

          // slot end: checkpoint record, start of writing, end of protection.  Only decisions
          // committed in lock after the last loss, restart or protected replay are compared
          if (end_event) begin
            if (slot_end_saved) begin
              if (state == ACQUIRING || state == LOCKED) begin
                cp_valid[slot_end_slot[6]] <= 1'b1;
              end else begin
                cp_valid[slot_end_slot[6]] <= 1'b0;
              end
            end
            if (write_opened) begin
              write_on <= 1'b1;
              gap <= 1'b0;
            end
            if (protect_ends) begin
              protect <= 1'b0;
              replay_end <= 1'b1;
            end
            if (replaying && signed'(write_slot - slot_end_slot) <= 16'sd2) begin
              replaying <= 1'b0;
            end
          end

          // a disable stops the carrier at once; a running sequence still finishes
          if (!enabled) begin
            state <= OFF;
            active <= 1'b0;
            replaying <= 1'b0;
          end

          // capture restart
          if (restart_busy) begin
            restarted <= 1'b1;
            replaying <= 1'b0;
          end
        end
      end

      // symbol counts, commit point, FIFO pointers and rewind target change only on these events
      logic        track_clk;
      logic [15:0] carrier_target_slot;
      logic        carrier_target_restore;

      clock_gate u_cg_track (
        .clk         (clk),
        .enable      (symbol_event || symbol_rules || end_event || compare_returned[c] || start_taken),
        .test_enable (test_en),
        .gated_clk   (track_clk)
      );

      always_ff @(posedge track_clk or negedge rst_n) begin
        if (!rst_n) begin
          average <= 12'd4080;
          number <= 16'd0;
          commit_number <= 16'd0;
          reference <= 16'd0;
          offset <= 16'd0;
          fifo_next <= 9'd0;
          commit_addr <= 9'd0;
          return_slot <= 16'd0;
          counts <= '0;
          carrier_target_slot <= 16'd0;
          carrier_target_restore <= 1'b0;
        end else begin
          if (symbol_event) begin
            average <= average_next;
          end

          if (symbol_rules) begin
            number <= n_next;
          end

          if (locked_writing) begin
            if (!protect && high) begin
              fifo_next <= commit_addr;
            end else begin
              fifo_next <= symbol_addr + 9'd1;
              if (protect) begin
                commit_number <= n_next;
                commit_addr <= symbol_addr + 9'd1;
              end else if (!to_commit[15] && to_commit >= 16'd32) begin
                commit_number <= n_next - 16'd32;
                commit_addr <= symbol_addr + 9'd1 - 9'd32;
              end
            end
          end

          if (rewind_taken) begin
            number <= cp_number[best];
            return_slot <= symbol_slot;
            counts <= '0;
            carrier_target_slot <= restore_slot;
            carrier_target_restore <= 1'b1;
          end

          if (compare_returned[c]) begin
            counts[2'(compare_quadrant - replay_quadrant)] <= counts[2'(compare_quadrant - replay_quadrant)] + 6'd1;
          end

          if (start_taken) begin
            average <= 12'd4080;
            number <= 16'd0;
            commit_number <= 16'd0;
            reference <= 16'd0;
            counts <= '0;
            if (fresh) begin
              fifo_next <= 9'd0;
              commit_addr <= 9'd0;
            end else begin
              fifo_next <= commit_addr;
            end
            carrier_target_slot <= write_slot + 16'd16;
            carrier_target_restore <= 1'b0;
          end

          if (write_opened) begin
            commit_number <= number;
            reference <= number;
            offset <= number - 16'(fifo_next);
          end

          if (protect_ends) begin
            reference <= number;
          end
        end
      end

      assign target_slot[c] = carrier_target_slot;
      assign target_restore[c] = carrier_target_restore;

      // symbol slot of the combiner output
      logic slot_clk;

      clock_gate u_cg_slot (
        .clk         (clk),
        .enable      (y_valid && y_carrier == 1'(c)),
        .test_enable (test_en),
        .gated_clk   (slot_clk)
      );

      always_ff @(posedge slot_clk or negedge rst_n) begin
        if (!rst_n) begin
          symbol_slot <= 16'd0;
        end else begin
          symbol_slot <= y_slot;
        end
      end

      logic        record_clk;
      logic        symbol_clk;

      // checkpoint records and the symbol's FIFO access
      clock_gate u_cg_record (
        .clk         (clk),
        .enable      (end_event && slot_end_saved && (state == ACQUIRING || state == LOCKED)),
        .test_enable (test_en),
        .gated_clk   (record_clk)
      );

      always_ff @(posedge record_clk) begin
        cp_number[slot_end_slot[6]] <= number;
        cp_slot[slot_end_slot[6]] <= slot_end_slot;
        for (int a = 0; a < 4; a++) begin
          cp_strength[slot_end_slot[6]][a] <= 10'(strength[c][a] >> 3);
        end
      end

      clock_gate u_cg_symbol (
        .clk         (clk),
        .enable      (symbol_event),
        .test_enable (test_en),
        .gated_clk   (symbol_clk)
      );

      logic [8:0]  symbol_addr_reg;
      logic [15:0] symbol_data_reg;

      always_ff @(posedge symbol_clk) begin
        symbol_addr_reg <= symbol_addr;
        symbol_data_reg <= {soft_q[c], soft_i[c]};
      end

      assign write_addr[c] = symbol_addr_reg;
      assign write_data[c] = symbol_data_reg;
      assign read_addr[c] = symbol_addr_reg[7:0];

      assign ctrl_request[c] = (phase == P_CTRL);
      assign rewind_request[c] = (phase == P_REWIND) && !rewind_dropped && !(rewind_valid && rewind_owner != 1'(c));
      assign write_request[c] = need_write;
      assign compare_request[c] = need_compare && !(compare_waiting && compare_owner == 1'(c));
      assign commit[c] = commit_addr;
      assign carrier_active[c] = active;
      assign cp_enable[c] = (state == ACQUIRING) || (state == LOCKED);
      assign adapt_hold[c] = protect_at_symbol && after_commit && high;
      assign loop_freeze[c] = freeze;
      assign lock[c] = (state == LOCKED);
      assign outage[c] = (state == OUTAGE);
      assign replay_active[c] = replaying;

      // P_START and a pending start wait for the next enable with the clock stopped
      assign carrier_busy[c] = enable_seen || enabled_seen || state != OFF || active || replaying || need_write
                             || need_compare || !(phase == P_IDLE || phase == P_START);
    end
  endgenerate

  assign control_busy = carrier_busy != 2'b00 || ctrl_busy || rewind_valid || compare_waiting;

endmodule
