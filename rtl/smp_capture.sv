module smp_capture (
  input  logic        smp_clk,
  input  logic        smp_rst_n,
  input  logic        smp_sync,
  input  logic [7:0]  smp_data,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        restart,
  output logic        restart_busy,

  output logic        sample_valid,
  input  logic        sample_ready,
  output logic [15:0] sample_data,
  output logic [2:0]  sample_stream,
  output logic        sample_sync,
  output logic        sample_overflow
);

  logic        restart_request;
  logic        restart_smp;
  logic        clear_done;
  logic        restart_ack;
  logic        restart_ack_core;

  logic [7:0]  capture_i;
  logic        capture_sync;
  logic [7:0]  capture_q;
  logic        primed;
  logic [2:0]  stream_count;
  logic [2:0]  stream_next;

  logic [3:0]  write_pointer;
  logic [3:0]  write_pointer_next;
  logic [3:0]  write_gray;
  logic [3:0]  write_gray_core;
  logic [3:0]  read_pointer;
  logic [3:0]  read_pointer_next;
  logic [3:0]  read_gray;
  logic [3:0]  read_gray_smp;
  logic        fifo_full;
  logic        fifo_empty;
  logic        push;
  logic        pop;
  logic [19:0] fifo_word [8];

  logic        overflow_toggle;
  logic        overflow_toggle_core;
  logic        overflow_seen;

  // ddr capture, Q follows its I by half a period
  always_ff @(posedge smp_clk) begin
    capture_i <= smp_data;
    capture_sync <= smp_sync;
  end

  always_ff @(negedge smp_clk) begin
    capture_q <= smp_data;
  end

  // restart request into the sample domain
  synchronizer #(.WIDTH(1)) u_restart_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (restart_request),
    .q     (restart_smp)
  );

  // the acknowledge trails the clear by one cycle so that the cleared pointer reaches the core first
  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      clear_done <= 1'b0;
      restart_ack <= 1'b0;
    end else begin
      clear_done <= restart_smp;
      restart_ack <= clear_done;
    end
  end

  // stream numbering and write side
  assign stream_next = capture_sync ? 3'd0 : stream_count + 3'd1;
  assign fifo_full = write_gray == {~read_gray_smp[3:2], read_gray_smp[1:0]};
  assign push = primed && !restart_smp && !fifo_full;
  assign write_pointer_next = write_pointer + 4'd1;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      primed <= 1'b0;
      stream_count <= 3'd0;
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
      overflow_toggle <= 1'b0;
    end else if (restart_smp) begin
      primed <= 1'b0;
      stream_count <= 3'd0;
      write_pointer <= 4'd0;
      write_gray <= 4'd0;
    end else begin
      primed <= 1'b1;
      if (primed) begin
        stream_count <= stream_next;
      end
      if (push) begin
        write_pointer <= write_pointer_next;
        write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (primed && fifo_full) begin
        overflow_toggle <= !overflow_toggle;
      end
    end
  end

  // fifo words
  for (genvar e = 0; e < 8; e++) begin : g_word
    logic        word_clk;
    logic [19:0] word;

    clock_gate u_word_gate (
      .clk         (smp_clk),
      .enable      (push && (write_pointer[2:0] == 3'(e))),
      .test_enable (test_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= {capture_sync, stream_next, capture_q, capture_i};
    end

    assign fifo_word[e] = word;
  end

  // pointers across
  synchronizer #(.WIDTH(4)) u_write_gray_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (write_gray),
    .q     (write_gray_core)
  );

  synchronizer #(.WIDTH(4)) u_read_gray_sync (
    .clk   (smp_clk),
    .rst_n (smp_rst_n),
    .d     (read_gray),
    .q     (read_gray_smp)
  );

  synchronizer #(.WIDTH(1)) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (restart_ack),
    .q     (restart_ack_core)
  );

  synchronizer #(.WIDTH(1)) u_overflow_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (overflow_toggle),
    .q     (overflow_toggle_core)
  );

  // restart handshake, core side
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_request <= 1'b0;
      restart_busy <= 1'b0;
    end else if (restart && !restart_busy) begin
      restart_request <= 1'b1;
      restart_busy <= 1'b1;
    end else if (restart_request && restart_ack_core) begin
      restart_request <= 1'b0;
    end else if (!restart_request && !restart_ack_core) begin
      restart_busy <= 1'b0;
    end
  end

  // read side
  assign fifo_empty = read_gray == write_gray_core;
  assign pop = !fifo_empty && (!sample_valid || sample_ready) && !restart_request;
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      sample_valid <= 1'b0;
    end else if (restart_request) begin
      read_pointer <= 4'd0;
      read_gray <= 4'd0;
      sample_valid <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
        sample_valid <= 1'b1;
      end else if (sample_ready) begin
        sample_valid <= 1'b0;
      end
    end
  end

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    {sample_sync, sample_stream, sample_data} <= fifo_word[read_pointer[2:0]];
  end

  // overflow event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      overflow_seen <= 1'b0;
      sample_overflow <= 1'b0;
    end else begin
      overflow_seen <= overflow_toggle_core;
      sample_overflow <= overflow_toggle_core ^ overflow_seen;
    end
  end

endmodule
