`timescale 1ns / 1ps

module unit_front_tb #(
  parameter int LANES = 6
);

  localparam int SLOTS = 1200;
  localparam int PORT_WORDS = 2 * (SLOTS * 16) + 48;
  localparam int FIRST_EPOCH_WORDS = SLOTS * 16;
  localparam int GAP_WORDS = 48;

  logic clk = 1'b0;
  logic smp_clk = 1'b0;
  logic rst_n = 1'b1;
  logic smp_rst_n = 1'b1;
  real core_half = 4.3475;
  real smp_half = 19.05;

  always #(core_half) clk = !clk;
  always #(smp_half) smp_clk = !smp_clk;

  // sample port
  logic [16:0] port [PORT_WORDS];
  logic [47:0] expected_first [8 * SLOTS];
  logic [47:0] expected_second [8 * SLOTS];
  logic        smp_sync = 1'b0;
  logic [7:0]  smp_data = 8'd0;
  int          port_index = 0;
  bit          port_run = 1'b0;

  always @(negedge smp_clk) begin
    #2;
    if (port_run && port_index < PORT_WORDS) begin
      smp_data <= port[port_index][7:0];
      smp_sync <= port[port_index][16];
    end else begin
      smp_data <= 8'd0;
      smp_sync <= 1'b0;
    end
  end

  always @(posedge smp_clk) begin
    #2;
    if (port_run && port_index < PORT_WORDS) begin
      smp_data <= port[port_index][15:8];
      port_index <= port_index + 1;
    end
  end

  // design
  logic                   test_en = 1'b0;
  logic                   restart = 1'b0;
  logic                   restart_busy;
  logic                   sample_valid;
  logic                   sample_ready;
  logic [15:0]            sample_data;
  logic [2:0]             sample_stream;
  logic                   sample_sync;
  logic                   sample_overflow;
  logic [7:0]             bank_enable = 8'hff;
  logic [7:0]             stream_enable = 8'hff;
  logic [7:0]             write_req;
  logic [7:0][8:0]        write_addr;
  logic [7:0][63:0]       write_data;
  logic [7:0][63:0]       write_mask;
  logic [7:0]             write_ack;
  logic [15:0]            write_slot;
  logic                   capture_running;
  logic                   agc_valid;
  logic [1:0]             agc_antenna;
  logic [7:0]             agc_i;
  logic [7:0]             agc_q;
  logic [7:0]             read_en;
  logic [7:0][8:0]        read_addr;
  logic [7:0][63:0]       bank_data;
  logic [LANES-1:0]       job_start;
  logic [LANES-1:0]       job_odd;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0]       lane_busy;
  logic [LANES-1:0]       lane_fetch;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0][63:0] lane_data;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0]       result_take;
  logic [LANES-1:0][11:0] result_i0;
  logic [LANES-1:0][11:0] result_q0;
  logic [LANES-1:0][11:0] result_i1;
  logic [LANES-1:0][11:0] result_q1;
  logic                   rewind_valid = 1'b0;
  logic                   rewind_carrier = 1'b0;
  logic [15:0]            rewind_slot = 16'd0;
  logic                   rewind_ack;
  logic [15:0]            proc_slot_a;
  logic [15:0]            proc_slot_b;
  logic                   sched_busy;
  logic                   mf_valid;
  logic                   mf_ready = 1'b1;
  logic [2:0]             mf_stream;
  logic [15:0]            mf_slot;
  logic [11:0]            mf_i0;
  logic [11:0]            mf_q0;
  logic [11:0]            mf_i1;
  logic [11:0]            mf_q1;

  smp_capture u_capture (
    .smp_clk, .smp_rst_n, .smp_sync, .smp_data,
    .clk, .rst_n, .test_en,
    .restart, .restart_busy,
    .sample_valid, .sample_ready, .sample_data, .sample_stream, .sample_sync, .sample_overflow
  );

  bank_writer u_writer (
    .clk, .rst_n, .test_en,
    .restart_busy, .bank_enable,
    .sample_valid, .sample_ready, .sample_data, .sample_stream, .sample_sync,
    .write_req, .write_addr, .write_data, .write_mask, .write_ack,
    .write_slot, .capture_running,
    .agc_valid, .agc_antenna, .agc_i, .agc_q
  );

  for (genvar n = 0; n < 8; n++) begin : g_bank
    history_bank u_bank (
      .clk, .rst_n, .test_en,
      .read_en     (read_en[n]),
      .read_addr   (read_addr[n]),
      .read_data   (bank_data[n]),
      .write_req   (write_req[n]),
      .write_addr  (write_addr[n]),
      .write_data  (write_data[n]),
      .write_mask  (write_mask[n]),
      .write_ack   (write_ack[n]),
      .func_hold   (1'b0),
      .bist_en     (1'b0),
      .bist_men    (1'b0),
      .bist_wen    (1'b0),
      .bist_ren    (1'b0),
      .bist_addr   (9'd0),
      .bist_din    (64'd0),
      .bist_bm     (64'd0)
    );
  end

  bank_xbar #(.LANES(LANES)) u_xbar (
    .clk, .test_en,
    .bank_data, .lane_bank,
    .lane_fetch,
    .lane_data
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    mf_lane u_lane (
      .clk, .rst_n, .test_en,
      .job_start    (job_start[l]),
      .job_odd      (job_odd[l]),
      .ready        (lane_ready[l]),
      .busy         (lane_busy[l]),
      .fetch        (lane_fetch[l]),
      .load_data    (lane_data[l]),
      .result_valid (result_valid[l]),
      .result_take  (result_take[l]),
      .result_i0    (result_i0[l]),
      .result_q0    (result_q0[l]),
      .result_i1    (result_i1[l]),
      .result_q1    (result_q1[l])
    );
  end

  mf_sched #(.LANES(LANES)) u_sched (
    .clk, .rst_n, .test_en,
    .restart_busy, .write_slot, .stream_enable,
    .rewind_valid, .rewind_carrier, .rewind_slot, .rewind_ack,
    .proc_slot_a, .proc_slot_b, .busy(sched_busy),
    .read_en, .read_addr,
    .job_start, .job_odd, .lane_ready, .lane_bank,
    .result_valid, .result_take, .result_i0, .result_q0, .result_i1, .result_q1,
    .mf_valid, .mf_ready, .mf_stream, .mf_slot, .mf_i0, .mf_q0, .mf_i1, .mf_q1
  );

  // checking
  string  test_name;
  string  vectors;
  int     epoch = 0;
  int     errors = 0;
  int     results = 0;
  int     epoch_results [2];
  int     expect_next [8];
  bit     free_jump [8];
  int     rewind_target [2];
  bit     rewind_seen [2];
  int     overflows = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge clk) begin
    if (sample_overflow) begin
      overflows <= overflows + 1;
    end
  end

  task automatic check_result();
    int s;
    int j;
    int c;
    logic [47:0] want;
    s = int'(mf_stream);
    j = int'(mf_slot);
    c = s / 4;
    if (j >= SLOTS || j < 16) begin
      $display("BENCH FAIL slot %0d of stream %0d out of range at cycle %0d", j, s, cycle);
      errors++;
      return;
    end
    if (!(j == expect_next[s] || free_jump[s] || (rewind_seen[c] && j == rewind_target[c]))) begin
      $display("BENCH FAIL stream %0d slot %0d, expected %0d at cycle %0d", s, j, expect_next[s], cycle);
      errors++;
    end
    free_jump[s] = 1'b0;
    expect_next[s] = j + 1;
    want = (epoch == 0) ? expected_first[s * SLOTS + j] : expected_second[s * SLOTS + j];
    if ({mf_i0, mf_q0, mf_i1, mf_q1} != want) begin
      $display("BENCH FAIL stream %0d slot %0d got %03x %03x %03x %03x expected %012x",
               s, j, mf_i0, mf_q0, mf_i1, mf_q1, want);
      errors++;
    end
    results++;
    epoch_results[epoch]++;
  endtask

  always @(posedge clk) begin
    if (rst_n && mf_valid && mf_ready) begin
      check_result();
    end
  end

  // agc feed against the port words
  int agc_base = 0;
  int agc_count = 0;
  int agc_total = 0;

  always @(posedge clk) begin
    if (rst_n && agc_valid) begin
      if ({agc_q, agc_i} != port[agc_base + agc_count][15:0] || int'(agc_antenna) != (agc_count % 4)) begin
        $display("BENCH FAIL agc sample %0d is %02x %02x antenna %0d", agc_count, agc_q, agc_i, agc_antenna);
        errors++;
      end
      agc_count++;
      agc_total++;
    end
  end

  // measurement of the replay rate
  int     measure_results = 0;
  longint measure_start = 0;
  bit     measuring = 1'b0;

  always @(posedge clk) begin
    if (measuring && mf_valid && mf_ready) begin
      measure_results <= measure_results + 1;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_slot(int slot);
    while (int'(write_slot) < slot) @(posedge clk);
  endtask

  // inputs change on the falling edge, away from the sampling edge
  task automatic rewind(int carrier, int slot);
    bit taken;
    @(negedge clk);
    rewind_valid = 1'b1;
    rewind_carrier = carrier[0];
    rewind_slot = 16'(slot);
    taken = 1'b0;
    while (!taken) begin
      @(posedge clk);
      taken = rewind_ack;
    end
    @(negedge clk);
    rewind_valid = 1'b0;
    rewind_target[carrier] = slot;
    rewind_seen[carrier] = 1'b1;
    $display("rewind carrier %0d to slot %0d at write_slot %0d", carrier, slot, write_slot);
  endtask

  // ready pattern for the stall run
  bit random_ready = 1'b0;

  always @(negedge clk) begin
    if (random_ready) begin
      mf_ready = ($urandom_range(0, 99) < 60);
    end
  end

  task automatic replay_and_measure(int back);
    int target;
    longint cycles;
    target = int'(write_slot) - back;
    rewind(0, target);
    rewind(1, target);
    wait_cycles(200);
    measure_results = 0;
    measure_start = cycle;
    measuring = 1'b1;
    while ((int'(write_slot) - int'(proc_slot_a) > 20) && (int'(write_slot) - int'(proc_slot_b) > 20) && (cycle - measure_start < 20000)) @(posedge clk);
    measuring = 1'b0;
    cycles = cycle - measure_start;
    $display("FIGURE slot_cycles %0.2f", real'(cycles) * 8.0 / real'(measure_results));
    $display("replay: %0d results in %0d cycles", measure_results, cycles);
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/rtl_front/vectors";
    end
    $readmemh({vectors, "/port.hex"}, port);
    $readmemh({vectors, "/expected0.hex"}, expected_first);
    $readmemh({vectors, "/expected1.hex"}, expected_second);
    for (int s = 0; s < 8; s++) begin
      expect_next[s] = 16;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end

    #1;
    rst_n = 1'b0;
    smp_rst_n = 1'b0;
    #100;
    smp_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(5);
    port_run = 1'b1;

    if (test_name == "workload") begin
      wait_slot(300);
      rewind(0, int'(write_slot) - 250);
      wait_slot(450);
      replay_and_measure(250);
      wait_slot(SLOTS - 40);
    end else if (test_name == "stalls") begin
      random_ready = 1'b1;
      wait_slot(200);
      @(negedge clk);
      stream_enable = 8'b1011_1110;
      wait_slot(300);
      rewind(1, int'(write_slot) - 100);
      wait_slot(400);
      rewind(0, int'(write_slot) - 30);
      wait_cycles(10);
      @(negedge clk);
      stream_enable = 8'b1111_1111;
      free_jump[0] = 1'b1;
      free_jump[6] = 1'b1;
      wait_slot(700);
      rewind(1, int'(write_slot) - 300);
      wait_slot(SLOTS - 40);
      random_ready = 1'b0;
      @(negedge clk);
      mf_ready = 1'b1;
    end else if (test_name == "restart") begin
      wait_slot(300);
      rewind(0, int'(write_slot) - 200);
      while (port_index < FIRST_EPOCH_WORDS + 8) @(posedge clk);
      @(negedge clk);
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;
      @(posedge clk);
      while (restart_busy) @(posedge clk);
      $display("restart done at cycle %0d, port word %0d, write_slot %0d", cycle, port_index, write_slot);
      if (port_index >= FIRST_EPOCH_WORDS + GAP_WORDS) begin
        $display("BENCH FAIL restart outlasted the gap");
        errors++;
      end
      epoch = 1;
      agc_base = FIRST_EPOCH_WORDS + GAP_WORDS;
      agc_count = 0;
      for (int s = 0; s < 8; s++) begin
        expect_next[s] = 16;
      end
      rewind_seen[0] = 1'b0;
      rewind_seen[1] = 1'b0;
      wait_slot(400);
      rewind(1, int'(write_slot) - 150);
      wait_slot(SLOTS - 40);
    end
    wait_cycles(400);

    $display("results %0d (epoch 0: %0d, epoch 1: %0d), agc samples %0d, overflows %0d, final write_slot %0d",
             results, epoch_results[0], epoch_results[1], agc_total, overflows, write_slot);
    if (overflows != 0) begin
      $display("BENCH FAIL sample fifo overflow");
      errors++;
    end
    if (results < 1000) begin
      $display("BENCH FAIL too few results");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule

