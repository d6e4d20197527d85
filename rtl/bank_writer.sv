module bank_writer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,

  input  logic             restart_busy,
  input  logic [7:0]       bank_enable,

  input  logic             sample_valid,
  output logic             sample_ready,
  input  logic [15:0]      sample_data,
  input  logic [2:0]       sample_stream,
  input  logic             sample_sync,

  output logic [7:0]       write_req,
  output logic [7:0][8:0]  write_addr,
  output logic [7:0][63:0] write_data,
  output logic [7:0][63:0] write_mask,
  input  logic [7:0]       write_ack,

  output logic [15:0]      write_slot,
  output logic             capture_running,

  output logic             agc_valid,
  output logic [1:0]       agc_antenna,
  output logic [7:0]       agc_i,
  output logic [7:0]       agc_q
);

  logic        running;
  logic        aligned;
  logic        take;
  logic        use_sample;
  logic [7:0]  load;
  logic [7:0]  pending;
  logic [7:0]  pending_next;
  logic [10:0] sample_index;
  logic        round_end;
  logic        close_now;
  logic        closing;
  logic [7:0]  closing_mask;
  logic [7:0]  closing_left;
  logic        slot_done;

  // a sample waits in the fifo while its bank still holds the previous one
  assign sample_ready = running && !restart_busy && !(pending[sample_stream] && bank_enable[sample_stream]);
  assign take = sample_valid && sample_ready;
  assign use_sample = take && (aligned || sample_sync);
  assign round_end = use_sample && (sample_stream == 3'd7);
  assign close_now = round_end && sample_index[0];

  for (genvar n = 0; n < 8; n++) begin : g_load
    assign load[n] = use_sample && (sample_stream == 3'(n)) && bank_enable[n];
  end

  assign write_req = pending & bank_enable;
  assign pending_next = (pending & ~write_ack & bank_enable) | load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      aligned <= 1'b0;
      pending <= 8'd0;
    end else begin
      running <= 1'b1;
      if (restart_busy) begin
        aligned <= 1'b0;
        pending <= 8'd0;
      end else begin
        aligned <= aligned || (take && sample_sync);
        pending <= pending_next;
      end
    end
  end

  assign capture_running = aligned;

  // pending samples, one per bank
  for (genvar n = 0; n < 8; n++) begin : g_pending
    logic        pending_clk;
    logic [15:0] pending_sample;
    logic [1:0]  pending_quarter;
    logic [8:0]  pending_address;

    clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (load[n]),
      .test_enable (test_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_sample <= sample_data;
      pending_quarter <= sample_index[1:0];
      pending_address <= sample_index[10:2];
    end

    assign write_addr[n] = pending_address;
    assign write_data[n] = {4{pending_sample}};
    assign write_mask[n] = 64'hffff << {pending_quarter, 4'd0};
  end

  // sample index
  logic index_clk;

  clock_gate u_index_gate (
    .clk         (clk),
    .enable      (round_end || restart_busy || !running),
    .test_enable (test_en),
    .gated_clk   (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_index <= 11'd0;
    end else if (restart_busy || !running) begin
      sample_index <= 11'd0;
    end else begin
      sample_index <= sample_index + 11'd1;
    end
  end

  // slot count: an odd round is complete once the writes pending at its end have landed
  assign closing_left = close_now ? pending_next : (closing_mask & pending_next);
  assign slot_done = (close_now || closing) && (closing_left == 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      closing <= 1'b0;
      closing_mask <= 8'd0;
    end else if (restart_busy) begin
      closing <= 1'b0;
      closing_mask <= 8'd0;
    end else begin
      closing <= (close_now || closing) && (closing_left != 8'd0);
      closing_mask <= closing_left;
    end
  end

  logic slot_clk;

  clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_done || restart_busy || !running),
    .test_enable (test_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_slot <= 16'd0;
    end else if (restart_busy || !running) begin
      write_slot <= 16'd0;
    end else begin
      write_slot <= write_slot + 16'd1;
    end
  end

  // agc feed
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      agc_valid <= 1'b0;
    end else begin
      agc_valid <= use_sample;
    end
  end

  logic agc_clk;

  clock_gate u_agc_gate (
    .clk         (clk),
    .enable      (use_sample),
    .test_enable (test_en),
    .gated_clk   (agc_clk)
  );

  always_ff @(posedge agc_clk) begin
    agc_antenna <= sample_stream[1:0];
    agc_i <= sample_data[7:0];
    agc_q <= sample_data[15:8];
  end

  // a round must close before the next odd round ends
  assert property (@(posedge clk) !(close_now && closing));

endmodule
