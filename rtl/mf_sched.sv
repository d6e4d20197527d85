module mf_sched #(
  parameter int LANES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   test_en,

  input  logic                   restart_busy,
  input  logic [15:0]            write_slot,
  input  logic [7:0]             stream_enable,

  input  logic                   rewind_valid,
  input  logic                   rewind_carrier,
  input  logic [15:0]            rewind_slot,
  output logic                   rewind_ack,
  output logic [15:0]            proc_slot_a,
  output logic [15:0]            proc_slot_b,
  output logic                   busy,

  output logic [7:0]             read_en,
  output logic [7:0][8:0]        read_addr,

  output logic [LANES-1:0]       job_start,
  output logic [LANES-1:0]       job_odd,
  input  logic [LANES-1:0]       lane_ready,
  output logic [LANES-1:0][2:0]  lane_bank,

  input  logic [LANES-1:0]       result_valid,
  output logic [LANES-1:0]       result_take,
  input  logic [LANES-1:0][11:0] result_i0,
  input  logic [LANES-1:0][11:0] result_q0,
  input  logic [LANES-1:0][11:0] result_i1,
  input  logic [LANES-1:0][11:0] result_q1,

  output logic                   mf_valid,
  input  logic                   mf_ready,
  output logic [2:0]             mf_stream,
  output logic [15:0]            mf_slot,
  output logic [11:0]            mf_i0,
  output logic [11:0]            mf_q0,
  output logic [11:0]            mf_i1,
  output logic [11:0]            mf_q1
);

  localparam int DEPTH = 2 * LANES;
  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [15:0] FIRST_SLOT = 16'd16;

  logic running;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= 1'b1;
    end
  end

  assign rewind_ack = running && !restart_busy;

  // next job of each carrier
  logic [1:0][15:0] pointer;
  logic [1:0][1:0]  next_antenna;
  logic [1:0][3:0]  remaining;
  logic [1:0][1:0]  antenna;
  logic [1:0]       has_job;
  logic [1:0]       more_after;
  logic [1:0]       slot_ready;
  logic [1:0]       can_go;
  logic [7:0]       bank_free;

  function automatic logic [1:0] lowest_of_four(input logic [2:0] bits);
    if (bits[0]) begin
      return 2'd0;
    end
    if (bits[1]) begin
      return 2'd1;
    end
    if (bits[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  for (genvar c = 0; c < 2; c++) begin : g_carrier
    logic [15:0] lag;

    assign remaining[c] = stream_enable[4*c +: 4] & (4'b1111 << next_antenna[c]);
    assign antenna[c] = lowest_of_four(remaining[c][2:0]);
    assign has_job[c] = |remaining[c];
    assign more_after[c] = |(remaining[c] & ~(4'b0001 << antenna[c]));
    assign lag = write_slot - pointer[c];
    assign slot_ready[c] = (lag != 16'd0) && !lag[15];
    assign can_go[c] = has_job[c] && slot_ready[c] && bank_free[{c[0], antenna[c]}];
  end

  // lane, carrier and dispatch
  logic [LANES-1:0] free_lanes;
  logic [2:0]       chosen_lane;
  logic             chosen_carrier;
  logic             last_carrier;
  logic             dispatch;
  logic [2:0]       dispatch_stream;
  logic [15:0]      dispatch_slot;
  logic [8:0]       dispatch_base;
  logic [COUNT_BITS-1:0] queue_count;

  assign free_lanes = lane_ready & ~job_start;

  always_comb begin
    chosen_lane = 3'd0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (free_lanes[l]) begin
        chosen_lane = 3'(l);
      end
    end
  end

  assign chosen_carrier = (can_go[0] && can_go[1]) ? !last_carrier : can_go[1];
  assign dispatch = running && !restart_busy && (|free_lanes) && (queue_count != COUNT_BITS'(DEPTH)) && (|can_go);
  assign dispatch_stream = {chosen_carrier, antenna[chosen_carrier]};
  assign dispatch_slot = pointer[chosen_carrier];
  // base word of the window, (j - 16)[9:1]
  assign dispatch_base = dispatch_slot[9:1] - 9'd8;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_carrier <= 1'b0;
    end else if (dispatch) begin
      last_carrier <= chosen_carrier;
    end
  end

  // processing pointers
  logic rewind_take;

  assign rewind_take = rewind_valid && rewind_ack;

  for (genvar c = 0; c < 2; c++) begin : g_pointer
    logic        rewind_here;
    logic        dispatch_here;
    logic        skip_here;
    logic        update;
    logic [15:0] pointer_next;
    logic [1:0]  antenna_next;
    logic        pointer_clk;
    logic [15:0] pointer_value;
    logic [1:0]  antenna_value;

    assign rewind_here = rewind_take && (rewind_carrier == c[0]);
    assign dispatch_here = dispatch && (chosen_carrier == c[0]);
    assign skip_here = !has_job[c] && (next_antenna[c] != 2'd0);
    assign update = !running || restart_busy || rewind_here || dispatch_here || skip_here;

    always_comb begin
      pointer_next = pointer[c] + 16'd1;
      antenna_next = 2'd0;
      if (!running || restart_busy) begin
        pointer_next = FIRST_SLOT;
      end else if (rewind_here) begin
        pointer_next = rewind_slot;
      end else if (dispatch_here && more_after[c]) begin
        pointer_next = pointer[c];
        antenna_next = antenna[c] + 2'd1;
      end
    end

    clock_gate u_pointer_gate (
      .clk         (clk),
      .enable      (update),
      .test_enable (test_en),
      .gated_clk   (pointer_clk)
    );

    // stored as pointer xor 16, so the reset value is zero: the root clock may be stopped
    // through reset, and a zero-initialised simulation then still starts the pointer at slot 16
    always_ff @(posedge pointer_clk or negedge rst_n) begin
      if (!rst_n) begin
        pointer_value <= 16'd0;
        antenna_value <= 2'd0;
      end else begin
        pointer_value <= pointer_next ^ FIRST_SLOT;
        antenna_value <= antenna_next;
      end
    end

    assign pointer[c] = pointer_value ^ FIRST_SLOT;
    assign next_antenna[c] = antenna_value;
  end

  assign proc_slot_a = pointer[0];
  assign proc_slot_b = pointer[1];

  // bank read windows: nine reads spread over 28 cycles, in step with the lane's use of the words
  logic [7:0] window_active;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    logic       open;
    logic       stepping;
    logic [4:0] window_count;
    logic [8:0] window_base;
    logic [8:0] word_offset;
    logic       base_clk;
    logic       address_clk;
    logic [8:0] address;

    assign open = dispatch && (dispatch_stream == 3'(b));
    assign bank_free[b] = window_count == 5'd0;
    assign window_active[b] = window_count != 5'd0;

    // the next read's word offset from the base word, for the read in the following cycle
    always_comb begin
      stepping = 1'b1;
      case (window_count)
        5'd1: word_offset = 9'd8;
        5'd3: word_offset = 9'd7;
        5'd5: word_offset = 9'd1;
        5'd11: word_offset = 9'd6;
        5'd13: word_offset = 9'd2;
        5'd19: word_offset = 9'd5;
        5'd21: word_offset = 9'd3;
        5'd27: word_offset = 9'd4;
        default: begin
          stepping = 1'b0;
          word_offset = 9'd0;
        end
      endcase
    end

    logic window_clk;
    logic read_enable;

    // steps fall inside the window, so read_en is already low whenever this gate is shut
    clock_gate u_window_gate (
      .clk         (clk),
      .enable      (open || window_count != 5'd0),
      .test_enable (test_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_count <= 5'd0;
        read_enable <= 1'b0;
      end else begin
        read_enable <= open || stepping;
        if (open) begin
          window_count <= 5'd1;
        end else if (window_count == 5'd28) begin
          window_count <= 5'd0;
        end else if (window_count != 5'd0) begin
          window_count <= window_count + 5'd1;
        end
      end
    end

    clock_gate u_base_gate (
      .clk         (clk),
      .enable      (open),
      .test_enable (test_en),
      .gated_clk   (base_clk)
    );

    always_ff @(posedge base_clk) begin
      window_base <= dispatch_base;
    end

    clock_gate u_address_gate (
      .clk         (clk),
      .enable      (open || stepping),
      .test_enable (test_en),
      .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk) begin
      address <= open ? dispatch_base : window_base + word_offset;
    end

    assign read_addr[b] = address;
    assign read_en[b] = read_enable;
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic       assign_here;
    logic       lane_clk;
    logic       odd;
    logic [2:0] bank;

    assign assign_here = dispatch && (chosen_lane == 3'(l));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        job_start[l] <= 1'b0;
      end else begin
        job_start[l] <= assign_here;
      end
    end

    clock_gate u_lane_gate (
      .clk         (clk),
      .enable      (assign_here),
      .test_enable (test_en),
      .gated_clk   (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      odd <= dispatch_slot[0];
      bank <= dispatch_stream;
    end

    assign job_odd[l] = odd;
    assign lane_bank[l] = bank;
  end

  // order queue
  logic [INDEX_BITS-1:0] queue_head;
  logic [INDEX_BITS-1:0] queue_tail;
  logic [2:0]            queue_lane [DEPTH];
  logic [2:0]            queue_stream [DEPTH];
  logic [15:0]           queue_slot [DEPTH];
  logic [DEPTH-1:0]      queue_stale;
  logic [2:0]            head_lane;
  logic                  head_ready;
  logic                  head_stale;
  logic                  out_load;
  logic                  discard;
  logic                  pop;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic push_here;
    logic entry_clk;
    logic [2:0]  entry_lane;
    logic [2:0]  entry_stream;
    logic [15:0] entry_slot;

    assign push_here = dispatch && (queue_tail == INDEX_BITS'(i));

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push_here),
      .test_enable (test_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_lane <= chosen_lane;
      entry_stream <= dispatch_stream;
      entry_slot <= dispatch_slot;
    end

    assign queue_lane[i] = entry_lane;
    assign queue_stream[i] = entry_stream;
    assign queue_slot[i] = entry_slot;

    // entries dispatched before a capture restart are dropped
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_stale[i] <= 1'b0;
      end else if (restart_busy) begin
        queue_stale[i] <= 1'b1;
      end else if (push_here) begin
        queue_stale[i] <= 1'b0;
      end
    end
  end

  // the head entry's lane and stale flag are kept in registers, so that the pop decision starts at flip-flops
  logic [INDEX_BITS-1:0] head_after;
  logic [COUNT_BITS-1:0] count_after;
  logic                  head_from_push;

  assign head_after = pop ? ((queue_head == INDEX_BITS'(DEPTH - 1)) ? '0 : queue_head + 1'b1) : queue_head;
  assign count_after = queue_count + COUNT_BITS'(dispatch) - COUNT_BITS'(pop);
  assign head_from_push = dispatch && (head_after == queue_tail);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_lane <= 3'd0;
      head_stale <= 1'b0;
    end else begin
      if (head_from_push) begin
        head_lane <= chosen_lane;
      end else begin
        head_lane <= queue_lane[head_after];
      end
      if (restart_busy) begin
        head_stale <= 1'b1;
      end else if (head_from_push) begin
        head_stale <= 1'b0;
      end else begin
        head_stale <= queue_stale[head_after];
      end
    end
  end

  assign head_ready = (queue_count != '0) && result_valid[head_lane];
  assign out_load = head_ready && !head_stale && !restart_busy && (!mf_valid || mf_ready);
  assign discard = head_ready && (head_stale || restart_busy);
  assign pop = out_load || discard;

  for (genvar l = 0; l < LANES; l++) begin : g_take
    assign result_take[l] = pop && (head_lane == 3'(l));
  end

  logic queue_clk;

  clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (dispatch || pop),
    .test_enable (test_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (dispatch) begin
        queue_tail <= (queue_tail == INDEX_BITS'(DEPTH - 1)) ? '0 : queue_tail + 1'b1;
      end
      queue_head <= head_after;
      queue_count <= count_after;
    end
  end

  // output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mf_valid <= 1'b0;
    end else if (restart_busy) begin
      mf_valid <= 1'b0;
    end else if (out_load) begin
      mf_valid <= 1'b1;
    end else if (mf_ready) begin
      mf_valid <= 1'b0;
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (out_load),
    .test_enable (test_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    mf_stream <= queue_stream[queue_head];
    mf_slot <= queue_slot[queue_head];
    mf_i0 <= result_i0[head_lane];
    mf_q0 <= result_q0[head_lane];
    mf_i1 <= result_i1[head_lane];
    mf_q1 <= result_q1[head_lane];
  end

  assign busy = (|window_active) || (queue_count != '0) || mf_valid || (|job_start);

endmodule
