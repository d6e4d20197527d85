module cdm_core #(
  parameter int LANES = 5
) (
  input  logic       core_clk,
  input  logic       core_rst_n,

  input  logic       smp_clk,
  input  logic       smp_sync,
  input  logic [7:0] smp_data,
  output logic [3:0] agc_rf,
  output logic [3:0] agc_if,

  output logic       sym_clk,
  output logic [7:0] sym_data,
  output logic       sym_valid,
  output logic       sym_carrier,
  output logic [1:0] sts_lock,
  output logic       sts_irq,

  input  logic       spi_sclk,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,

  input  logic       jtag_tck,
  input  logic       jtag_tms,
  input  logic       jtag_tdi,
  input  logic       jtag_trst_n,
  output logic       jtag_tdo,

  input  logic       test_mode,
  input  logic       test_scan_en,
  output logic       test_bist_fail
);

  // resets and clocks

  logic rst_n;
  logic smp_rst_n;
  logic smp_clk_int;
  logic sym_clk_raw;
  logic sym_tick;

  reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // shift mode clocks the sample domain from core_clk
  clock_mux u_smp_clk_mux (
    .clk0    (smp_clk),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (smp_clk_int)
  );

  reset_sync u_smp_rst_sync (
    .clk       (smp_clk_int),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (smp_rst_n)
  );

  sym_divider u_sym_div (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .sym_clk_raw (sym_clk_raw),
    .sym_tick    (sym_tick)
  );

  clock_buffer u_sym_clk_buf (
    .clk_in  (sym_clk_raw),
    .clk_out (sym_clk)
  );

  // control

  logic [1:0]  carrier_enable;
  logic        adapt_enable;
  logic        replay_enable;
  logic [3:0]  antenna_enable;
  logic        agc_enable;
  logic        capture_restart;
  logic [3:0]  mu_shift;
  logic [3:0]  carrier_kp_shift;
  logic [3:0]  carrier_ki_shift;
  logic [3:0]  timing_kp_shift;
  logic [3:0]  timing_ki_shift;
  logic [7:0]  lock_level;
  logic [7:0]  outage_level;
  logic [7:0]  agc_level;
  logic [3:0]  agc_if_shift;
  logic [3:0]  agc_rf_shift;
  logic [1:0]  lock;
  logic [1:0]  outage;
  logic [1:0]  replay_active;
  logic        capture_running;
  logic        restart_busy;
  logic [1:0]  lock_gained;
  logic [1:0]  lock_lost;
  logic [1:0]  symbols_lost_event;
  logic        symbol_overflow;
  logic        sample_overflow;
  logic [15:0] lost_a;
  logic [15:0] lost_b;
  logic [15:0] sent_a;
  logic [15:0] sent_b;
  logic [1:0]  lost_clear;
  logic        irq;
  logic        regs_clk;

  // the register file runs whenever the chip is out of reset; the gate keeps its depth equal to the other units'
  clock_gate u_cg_regs (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (test_scan_en),
    .gated_clk   (regs_clk)
  );

  spi_regs u_regs (
    .clk                (regs_clk),
    .rst_n              (rst_n),
    .test_en            (test_scan_en),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .carrier_enable     (carrier_enable),
    .adapt_enable       (adapt_enable),
    .replay_enable      (replay_enable),
    .antenna_enable     (antenna_enable),
    .agc_enable         (agc_enable),
    .capture_restart    (capture_restart),
    .mu_shift           (mu_shift),
    .carrier_kp_shift   (carrier_kp_shift),
    .carrier_ki_shift   (carrier_ki_shift),
    .timing_kp_shift    (timing_kp_shift),
    .timing_ki_shift    (timing_ki_shift),
    .lock_level         (lock_level),
    .outage_level       (outage_level),
    .agc_level          (agc_level),
    .agc_if_shift       (agc_if_shift),
    .agc_rf_shift       (agc_rf_shift),
    .lock               (lock),
    .outage             (outage),
    .replay_active      (replay_active),
    .capture_running    (capture_running),
    .restart_busy       (restart_busy),
    .lock_gained        (lock_gained),
    .lock_lost          (lock_lost),
    .symbols_lost_event (symbols_lost_event),
    .symbol_overflow    (symbol_overflow),
    .sample_overflow    (sample_overflow),
    .lost_a             (lost_a),
    .lost_b             (lost_b),
    .sent_a             (sent_a),
    .sent_b             (sent_b),
    .lost_clear         (lost_clear),
    .irq                (irq)
  );

  // root gate enables

  logic       demod_active;
  logic       demod_run;
  logic [7:0] bank_enable;
  logic [7:0] stream_enable;
  logic [4:0] group_active;

  assign demod_active = |carrier_enable;

  for (genvar stream = 0; stream < 8; stream++) begin : g_stream
    assign bank_enable[stream] = antenna_enable[stream % 4];
    assign stream_enable[stream] = carrier_enable[stream / 4] && antenna_enable[stream % 4];
  end

  // capture and bank writer

  logic        sample_valid;
  logic        sample_ready;
  logic [15:0] sample_data;
  logic [2:0]  sample_stream;
  logic        sample_sync;
  logic        agc_valid;
  logic [1:0]  agc_antenna;
  logic [7:0]  agc_i;
  logic [7:0]  agc_q;
  logic [15:0] write_slot;

  logic [7:0]       write_req;
  logic [7:0][8:0]  write_addr;
  logic [7:0][63:0] write_data;
  logic [7:0][63:0] write_mask;
  logic [7:0]       write_ack;

  logic capture_smp_clk;
  logic capture_clk;
  logic writer_clk;

  // The capture and the writer take every sample whatever the enables, so their root gates stay open.
  // The gates keep their registers two gates below the clock root, level with the gated units.
  clock_gate u_cg_capture_smp (
    .clk         (smp_clk_int),
    .enable      (1'b1),
    .test_enable (test_scan_en),
    .gated_clk   (capture_smp_clk)
  );

  clock_gate u_cg_capture (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (test_scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_cg_writer (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (test_scan_en),
    .gated_clk   (writer_clk)
  );

  smp_capture u_capture (
    .smp_clk         (capture_smp_clk),
    .smp_rst_n       (smp_rst_n),
    .smp_sync        (smp_sync),
    .smp_data        (smp_data),
    .clk             (capture_clk),
    .rst_n           (rst_n),
    .test_en         (test_scan_en),
    .restart         (capture_restart),
    .restart_busy    (restart_busy),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready),
    .sample_data     (sample_data),
    .sample_stream   (sample_stream),
    .sample_sync     (sample_sync),
    .sample_overflow (sample_overflow)
  );

  bank_writer u_writer (
    .clk             (writer_clk),
    .rst_n           (rst_n),
    .test_en         (test_scan_en),
    .restart_busy    (restart_busy),
    .bank_enable     (bank_enable),
    .sample_valid    (sample_valid),
    .sample_ready    (sample_ready),
    .sample_data     (sample_data),
    .sample_stream   (sample_stream),
    .sample_sync     (sample_sync),
    .write_req       (write_req),
    .write_addr      (write_addr),
    .write_data      (write_data),
    .write_mask      (write_mask),
    .write_ack       (write_ack),
    .write_slot      (write_slot),
    .capture_running (capture_running),
    .agc_valid       (agc_valid),
    .agc_antenna     (agc_antenna),
    .agc_i           (agc_i),
    .agc_q           (agc_q)
  );

  // memory BIST

  logic                  bist_run;
  logic                  bist_run_sync;
  logic [4:0]            bist_mask;
  logic [4:0]            bist_done;
  logic [4:0]            bist_fail;
  logic [4:0][22:0]      bist_log;
  logic [4:0]            bist_clock_request;
  logic [4:0]            bist_clk;
  logic [3:0]            bank_bist_en;
  logic [3:0]            bank_bist_men;
  logic [3:0]            bank_bist_wen;
  logic [3:0]            bank_bist_ren;
  logic [3:0][8:0]       bank_bist_addr;
  logic [3:0][63:0]      bank_bist_din;
  logic [3:0][63:0]      bank_bist_bm;
  logic [3:0]            bank_func_hold;
  logic [7:0][63:0]      bank_data;
  logic                  fifo_bist_en;
  logic                  fifo_bist_men;
  logic                  fifo_bist_wen;
  logic                  fifo_bist_ren;
  logic [7:0]            fifo_bist_addr;
  logic [15:0]           fifo_bist_din;
  logic [15:0]           fifo_bist_bm;
  logic                  fifo_func_hold;
  logic [15:0]           fifo_data_a;
  logic [15:0]           fifo_data_b;

  jtag_tap u_tap (
    .jtag_tck    (jtag_tck),
    .jtag_trst_n (jtag_trst_n),
    .jtag_tms    (jtag_tms),
    .jtag_tdi    (jtag_tdi),
    .jtag_tdo    (jtag_tdo),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .test_en     (test_scan_en),
    .bist_run    (bist_run),
    .bist_mask   (bist_mask),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail),
    .bist_log    (bist_log)
  );

  synchronizer u_bist_run_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .d     (bist_run),
    .q     (bist_run_sync)
  );

  for (genvar group = 0; group < 5; group++) begin : g_bist
    clock_gate u_cg_bist (
      .clk         (core_clk),
      .enable      (bist_run_sync || bist_clock_request[group]),
      .test_enable (test_scan_en),
      .gated_clk   (bist_clk[group])
    );
  end

  for (genvar group = 0; group < 4; group++) begin : g_bank_bist
    mbist_ctrl #(
      .ADDR_WIDTH (9),
      .DATA_WIDTH (64)
    ) u_bist (
      .clk           (bist_clk[group]),
      .rst_n         (rst_n),
      .test_en       (test_scan_en),
      .run           (bist_run_sync),
      .enable        (bist_mask[group]),
      .bist_en       (bank_bist_en[group]),
      .bist_men      (bank_bist_men[group]),
      .bist_wen      (bank_bist_wen[group]),
      .bist_ren      (bank_bist_ren[group]),
      .bist_addr     (bank_bist_addr[group]),
      .bist_din      (bank_bist_din[group]),
      .bist_bm       (bank_bist_bm[group]),
      .func_hold     (bank_func_hold[group]),
      .read_data_0   (bank_data[group]),
      .read_data_1   (bank_data[group + 4]),
      .clock_request (bist_clock_request[group]),
      .group_active  (group_active[group]),
      .done          (bist_done[group]),
      .fail          (bist_fail[group]),
      .log_entry     (bist_log[group])
    );
  end

  mbist_ctrl #(
    .ADDR_WIDTH (8),
    .DATA_WIDTH (16)
  ) u_fifo_bist (
    .clk           (bist_clk[4]),
    .rst_n         (rst_n),
    .test_en       (test_scan_en),
    .run           (bist_run_sync),
    .enable        (bist_mask[4]),
    .bist_en       (fifo_bist_en),
    .bist_men      (fifo_bist_men),
    .bist_wen      (fifo_bist_wen),
    .bist_ren      (fifo_bist_ren),
    .bist_addr     (fifo_bist_addr),
    .bist_din      (fifo_bist_din),
    .bist_bm       (fifo_bist_bm),
    .func_hold     (fifo_func_hold),
    .read_data_0   (fifo_data_a),
    .read_data_1   (fifo_data_b),
    .clock_request (bist_clock_request[4]),
    .group_active  (group_active[4]),
    .done          (bist_done[4]),
    .fail          (bist_fail[4]),
    .log_entry     (bist_log[4])
  );

  assign test_bist_fail = |bist_fail;

  // history banks

  logic [7:0]      read_en;
  logic [7:0][8:0] read_addr;
  logic [7:0]      bank_clk;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    clock_gate u_cg_bank (
      .clk         (core_clk),
      .enable      (bank_enable[bank] || group_active[bank % 4]),
      .test_enable (test_scan_en),
      .gated_clk   (bank_clk[bank])
    );

    history_bank u_bank (
      .clk        (bank_clk[bank]),
      .rst_n      (rst_n),
      .test_en    (test_scan_en),
      .read_en    (read_en[bank]),
      .read_addr  (read_addr[bank]),
      .read_data  (bank_data[bank]),
      .write_req  (write_req[bank]),
      .write_addr (write_addr[bank]),
      .write_data (write_data[bank]),
      .write_mask (write_mask[bank]),
      .write_ack  (write_ack[bank]),
      .func_hold  (bank_func_hold[bank % 4]),
      .bist_en    (bank_bist_en[bank % 4]),
      .bist_men   (bank_bist_men[bank % 4]),
      .bist_wen   (bank_bist_wen[bank % 4]),
      .bist_ren   (bank_bist_ren[bank % 4]),
      .bist_addr  (bank_bist_addr[bank % 4]),
      .bist_din   (bank_bist_din[bank % 4]),
      .bist_bm    (bank_bist_bm[bank % 4])
    );
  end

  // filter: scheduler, crossbar and lanes

  logic                   sched_clk;
  logic                   xbar_clk;
  logic [LANES-1:0]       lane_clk;
  logic                   rewind_valid;
  logic                   rewind_carrier;
  logic [15:0]            rewind_slot;
  logic                   rewind_ack;
  logic                   sched_busy;
  logic [LANES-1:0]       job_start;
  logic [LANES-1:0]       job_odd;
  logic [LANES-1:0]       lane_ready;
  logic [LANES-1:0][2:0]  lane_bank;
  logic [LANES-1:0]       lane_fetch;
  logic [LANES-1:0][63:0] lane_data;
  logic [LANES-1:0]       result_valid;
  logic [LANES-1:0]       result_take;
  logic [LANES-1:0][11:0] result_i0;
  logic [LANES-1:0][11:0] result_q0;
  logic [LANES-1:0][11:0] result_i1;
  logic [LANES-1:0][11:0] result_q1;
  logic                   mf_valid;
  logic                   mf_ready;
  logic [2:0]             mf_stream;
  logic [15:0]            mf_slot;
  logic [11:0]            mf_i0;
  logic [11:0]            mf_q0;
  logic [11:0]            mf_i1;
  logic [11:0]            mf_q1;

  clock_gate u_cg_sched (
    .clk         (core_clk),
    .enable      (demod_run || restart_busy || sched_busy),
    .test_enable (test_scan_en),
    .gated_clk   (sched_clk)
  );

  mf_sched #(
    .LANES (LANES)
  ) u_sched (
    .clk            (sched_clk),
    .rst_n          (rst_n),
    .test_en        (test_scan_en),
    .restart_busy   (restart_busy),
    .write_slot     (write_slot),
    .stream_enable  (stream_enable),
    .rewind_valid   (rewind_valid),
    .rewind_carrier (rewind_carrier),
    .rewind_slot    (rewind_slot),
    .rewind_ack     (rewind_ack),
    .proc_slot_a    (),
    .proc_slot_b    (),
    .busy           (sched_busy),
    .read_en        (read_en),
    .read_addr      (read_addr),
    .job_start      (job_start),
    .job_odd        (job_odd),
    .lane_ready     (lane_ready),
    .lane_bank      (lane_bank),
    .result_valid   (result_valid),
    .result_take    (result_take),
    .result_i0      (result_i0),
    .result_q0      (result_q0),
    .result_i1      (result_i1),
    .result_q1      (result_q1),
    .mf_valid       (mf_valid),
    .mf_ready       (mf_ready),
    .mf_stream      (mf_stream),
    .mf_slot        (mf_slot),
    .mf_i0          (mf_i0),
    .mf_q0          (mf_q0),
    .mf_i1          (mf_i1),
    .mf_q1          (mf_q1)
  );

  clock_gate u_cg_xbar (
    .clk         (core_clk),
    .enable      (demod_run || sched_busy),
    .test_enable (test_scan_en),
    .gated_clk   (xbar_clk)
  );

  bank_xbar #(
    .LANES (LANES)
  ) u_xbar (
    .clk        (xbar_clk),
    .test_en    (test_scan_en),
    .bank_data  (bank_data),
    .lane_bank  (lane_bank),
    .lane_fetch (lane_fetch),
    .lane_data  (lane_data)
  );

  // A lane's root gate opens only while the lane holds a job or is handed one: with busy low and no job_start,
  // no register of the lane changes on an edge, so the lane sees the same edges as under the unit-wide enable
  // wherever it can change.  At partial load the scheduler hands jobs to the lowest free lanes, and the others
  // stay shut.
  logic [LANES-1:0] lane_busy;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    clock_gate u_cg_lane (
      .clk         (core_clk),
      .enable      ((demod_run || sched_busy) && (lane_busy[lane] || job_start[lane])),
      .test_enable (test_scan_en),
      .gated_clk   (lane_clk[lane])
    );

    mf_lane u_lane (
      .clk          (lane_clk[lane]),
      .rst_n        (rst_n),
      .test_en      (test_scan_en),
      .job_start    (job_start[lane]),
      .job_odd      (job_odd[lane]),
      .ready        (lane_ready[lane]),
      .busy         (lane_busy[lane]),
      .fetch        (lane_fetch[lane]),
      .load_data    (lane_data[lane]),
      .result_valid (result_valid[lane]),
      .result_take  (result_take[lane]),
      .result_i0    (result_i0[lane]),
      .result_q0    (result_q0[lane]),
      .result_i1    (result_i1[lane]),
      .result_q1    (result_q1[lane])
    );
  end

  // timing recovery and interpolator

  logic        timing_clk;
  logic        interp_clk;
  logic [1:0]  carrier_active;
  logic [1:0]  cp_enable;
  logic        ctrl_valid;
  logic        ctrl_carrier;
  logic        ctrl_restore;
  logic [15:0] ctrl_slot;
  logic        ctrl_done;
  logic        interp_valid;
  logic [7:0]  interp_tag;
  logic [7:0]  interp_mu;
  logic [95:0] interp_sample;
  logic        interp_out_valid;
  logic [7:0]  interp_out_tag;
  logic [11:0] interp_out_i;
  logic [11:0] interp_out_q;
  logic [7:0]  queue_room;
  logic        slot_end_valid;
  logic        slot_end_carrier;
  logic [15:0] slot_end_slot;
  logic        slot_end_saved;
  logic        strobe_valid;
  logic [2:0]  strobe_stream;
  logic [11:0] strobe_i;
  logic [11:0] strobe_q;
  logic [12:0] strobe_time;
  logic        strobe_restored;
  logic        slot_done_valid;
  logic        slot_done_carrier;
  logic [15:0] slot_done_slot;
  logic        slot_done_saved;
  logic [7:0]  timing_stream_clk;
  logic [7:0]  stream_busy;
  logic [1:0]  ctrl_hold;

  clock_gate u_cg_timing (
    .clk         (core_clk),
    .enable      (demod_run),
    .test_enable (test_scan_en),
    .gated_clk   (timing_clk)
  );

  // per-stream root gates.  Each enable covers every cycle in which a leaf gate of the stream can open: a result
  // taken while the stream is active, one in flight (stream_busy), or a start or restore of its carrier (ctrl_hold)
  for (genvar stream = 0; stream < 8; stream++) begin : u_cg_timing_stream
    logic enable;

    assign enable = demod_run && ((carrier_active[stream / 4] && antenna_enable[stream % 4])
                                  || stream_busy[stream] || ctrl_hold[stream / 4]);

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable),
      .test_enable (test_scan_en),
      .gated_clk   (timing_stream_clk[stream])
    );
  end

  gardner_timing u_timing (
    .clk               (timing_clk),
    .stream_clk        (timing_stream_clk),
    .rst_n             (rst_n),
    .test_en           (test_scan_en),
    .mf_valid          (mf_valid),
    .mf_ready          (mf_ready),
    .mf_stream         (mf_stream),
    .mf_slot           (mf_slot),
    .mf_i0             (mf_i0),
    .mf_q0             (mf_q0),
    .mf_i1             (mf_i1),
    .mf_q1             (mf_q1),
    .carrier_active    (carrier_active),
    .antenna_enable    (antenna_enable),
    .timing_kp_shift   (timing_kp_shift),
    .timing_ki_shift   (timing_ki_shift),
    .cp_enable         (cp_enable),
    .ctrl_valid        (ctrl_valid),
    .ctrl_carrier      (ctrl_carrier),
    .ctrl_restore      (ctrl_restore),
    .ctrl_slot         (ctrl_slot),
    .ctrl_done         (ctrl_done),
    .interp_valid      (interp_valid),
    .interp_tag        (interp_tag),
    .interp_mu         (interp_mu),
    .interp_sample     (interp_sample),
    .interp_out_valid  (interp_out_valid),
    .interp_out_tag    (interp_out_tag),
    .interp_out_i      (interp_out_i),
    .interp_out_q      (interp_out_q),
    .queue_room        (queue_room),
    .slot_end_valid    (slot_end_valid),
    .slot_end_carrier  (slot_end_carrier),
    .slot_end_slot     (slot_end_slot),
    .strobe_valid      (strobe_valid),
    .strobe_stream     (strobe_stream),
    .strobe_i          (strobe_i),
    .strobe_q          (strobe_q),
    .strobe_time       (strobe_time),
    .strobe_restored   (strobe_restored),
    .slot_done_valid   (slot_done_valid),
    .slot_done_carrier (slot_done_carrier),
    .slot_done_slot    (slot_done_slot),
    .slot_done_saved   (slot_done_saved),
    .stream_busy       (stream_busy),
    .ctrl_hold         (ctrl_hold)
  );

  clock_gate u_cg_interp (
    .clk         (core_clk),
    .enable      (demod_run),
    .test_enable (test_scan_en),
    .gated_clk   (interp_clk)
  );

  cubic_interp u_interp (
    .clk       (interp_clk),
    .rst_n     (rst_n),
    .test_en   (test_scan_en),
    .in_valid  (interp_valid),
    .in_tag    (interp_tag),
    .in_mu     (interp_mu),
    .in_sample (interp_sample),
    .out_valid (interp_out_valid),
    .out_tag   (interp_out_tag),
    .out_i     (interp_out_i),
    .out_q     (interp_out_q)
  );

  // beamformer and adaptation

  logic             beam_clk;
  logic [1:0]       adapt_clk;
  logic [3:0][31:0] weights_a;
  logic [3:0][31:0] weights_b;
  logic [3:0]       weight_lead_a;
  logic [3:0]       weight_lead_b;
  logic             y_valid;
  logic             y_carrier;
  logic [9:0]       y_i;
  logic [9:0]       y_q;
  logic [15:0]      y_slot;
  logic [3:0][23:0] symbol_z_a;
  logic [3:0][23:0] symbol_z_b;
  logic [1:0]       symbol_done;
  logic [1:0]       beam_busy;
  logic [1:0]       adapt_start;
  logic [1:0]       adapt_hold;
  logic [1:0]       loop_freeze;
  logic [1:0]       decision_valid;
  logic [1:0][7:0]  soft_i;
  logic [1:0][7:0]  soft_q;
  logic [1:0][1:0]  quadrant;
  logic [1:0][7:0]  error_metric;
  logic [1:0]       weights_done;
  logic [1:0][3:0][12:0] strength;
  logic [1:0]       quarter_valid;
  logic [1:0]       quarter_a;
  logic [1:0]       quarter_b;
  logic [7:0]       beam_stream_clk;
  logic [7:0]       queue_used;

  clock_gate u_cg_beam (
    .clk         (core_clk),
    .enable      (demod_run),
    .test_enable (test_scan_en),
    .gated_clk   (beam_clk)
  );

  // per-stream root gates.  A queue takes a strobe only while its stream has a result in flight or its carrier is
  // restored, pops only while it holds strobes, and is cleared by the carrier's control
  for (genvar stream = 0; stream < 8; stream++) begin : u_cg_beam_stream
    logic enable;

    assign enable = demod_run && (stream_busy[stream] || ctrl_hold[stream / 4] || queue_used[stream]
                                  || (ctrl_valid && ctrl_carrier == 1'(stream / 4)));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (enable),
      .test_enable (test_scan_en),
      .gated_clk   (beam_stream_clk[stream])
    );
  end

  beamformer u_beam (
    .clk               (beam_clk),
    .stream_clk        (beam_stream_clk),
    .rst_n             (rst_n),
    .test_en           (test_scan_en),
    .antenna_enable    (antenna_enable),
    .carrier_active    (carrier_active),
    .cp_enable         (cp_enable),
    .ctrl_valid        (ctrl_valid),
    .ctrl_carrier      (ctrl_carrier),
    .ctrl_restore      (ctrl_restore),
    .ctrl_slot         (ctrl_slot),
    .strobe_valid      (strobe_valid),
    .strobe_stream     (strobe_stream),
    .strobe_i          (strobe_i),
    .strobe_q          (strobe_q),
    .strobe_time       (strobe_time),
    .strobe_restored   (strobe_restored),
    .slot_done_valid   (slot_done_valid),
    .slot_done_carrier (slot_done_carrier),
    .slot_done_slot    (slot_done_slot),
    .slot_done_saved   (slot_done_saved),
    .queue_room        (queue_room),
    .weights_a         (weights_a),
    .weights_b         (weights_b),
    .weight_lead_a     (weight_lead_a),
    .weight_lead_b     (weight_lead_b),
    .y_valid           (y_valid),
    .y_carrier         (y_carrier),
    .y_i               (y_i),
    .y_q               (y_q),
    .y_slot            (y_slot),
    .symbol_z_a        (symbol_z_a),
    .symbol_z_b        (symbol_z_b),
    .symbol_done       (symbol_done),
    .busy              (beam_busy),
    .queue_used        (queue_used),
    .slot_end_valid    (slot_end_valid),
    .slot_end_carrier  (slot_end_carrier),
    .slot_end_slot     (slot_end_slot),
    .slot_end_saved    (slot_end_saved)
  );

  // a symbol formed before a disable is still taken, or its carrier's next start waits on beam_busy for ever
  clock_gate u_cg_adapt_a (
    .clk         (core_clk),
    .enable      (carrier_enable[0] || beam_busy[0]),
    .test_enable (test_scan_en),
    .gated_clk   (adapt_clk[0])
  );

  weight_adapt u_adapt_a (
    .clk              (adapt_clk[0]),
    .rst_n            (rst_n),
    .test_en          (test_scan_en),
    .start            (adapt_start[0]),
    .antenna_enable   (antenna_enable),
    .adapt_enable     (adapt_enable),
    .adapt_hold       (adapt_hold[0]),
    .loop_freeze      (loop_freeze[0]),
    .mu_shift         (mu_shift),
    .carrier_kp_shift (carrier_kp_shift),
    .carrier_ki_shift (carrier_ki_shift),
    .y_valid          (y_valid && !y_carrier),
    .y_i              (y_i),
    .y_q              (y_q),
    .symbol_z         (symbol_z_a),
    .decision_valid   (decision_valid[0]),
    .soft_i           (soft_i[0]),
    .soft_q           (soft_q[0]),
    .quadrant         (quadrant[0]),
    .error_metric     (error_metric[0]),
    .weights_done     (weights_done[0]),
    .quarter_valid    (quarter_valid[0]),
    .quarter          (quarter_a),
    .weights          (weights_a),
    .weight_lead      (weight_lead_a),
    .strength         (strength[0])
  );

  clock_gate u_cg_adapt_b (
    .clk         (core_clk),
    .enable      (carrier_enable[1] || beam_busy[1]),
    .test_enable (test_scan_en),
    .gated_clk   (adapt_clk[1])
  );

  weight_adapt u_adapt_b (
    .clk              (adapt_clk[1]),
    .rst_n            (rst_n),
    .test_en          (test_scan_en),
    .start            (adapt_start[1]),
    .antenna_enable   (antenna_enable),
    .adapt_enable     (adapt_enable),
    .adapt_hold       (adapt_hold[1]),
    .loop_freeze      (loop_freeze[1]),
    .mu_shift         (mu_shift),
    .carrier_kp_shift (carrier_kp_shift),
    .carrier_ki_shift (carrier_ki_shift),
    .y_valid          (y_valid && y_carrier),
    .y_i              (y_i),
    .y_q              (y_q),
    .symbol_z         (symbol_z_b),
    .decision_valid   (decision_valid[1]),
    .soft_i           (soft_i[1]),
    .soft_q           (soft_q[1]),
    .quadrant         (quadrant[1]),
    .error_metric     (error_metric[1]),
    .weights_done     (weights_done[1]),
    .quarter_valid    (quarter_valid[1]),
    .quarter          (quarter_b),
    .weights          (weights_b),
    .weight_lead      (weight_lead_b),
    .strength         (strength[1])
  );

  // replay control and symbol output

  logic        replay_clk;
  logic        out_clk;
  logic        fifo_write;
  logic        fifo_carrier;
  logic [8:0]  fifo_addr;
  logic [15:0] fifo_data;
  logic        fifo_ready;
  logic        compare_read;
  logic        compare_carrier;
  logic [7:0]  compare_addr;
  logic        compare_ready;
  logic        compare_valid;
  logic [1:0]  compare_quadrant;
  logic [8:0]  commit_a;
  logic [8:0]  commit_b;
  logic [1:0]  fifo_clear;
  logic [7:0]  sym_data_func;
  logic [1:0]  sts_lock_func;
  logic        control_busy;
  logic        out_busy;

  // The units behind demod_active run on after the last disable until the control has taken it and no result,
  // symbol or control sequence is in flight, so that the next enable finds them stopped and not frozen.
  assign demod_run = demod_active || control_busy || beam_busy != 2'b00 || stream_busy != 8'd0
                     || ctrl_hold != 2'b00;

  clock_gate u_cg_replay (
    .clk         (core_clk),
    .enable      (demod_run || restart_busy),
    .test_enable (test_scan_en),
    .gated_clk   (replay_clk)
  );

  replay_ctrl u_replay (
    .clk                (replay_clk),
    .rst_n              (rst_n),
    .test_en            (test_scan_en),
    .carrier_enable     (carrier_enable),
    .antenna_enable     (antenna_enable),
    .replay_enable      (replay_enable),
    .lock_level         (lock_level),
    .outage_level       (outage_level),
    .restart_busy       (restart_busy),
    .write_slot         (write_slot),
    .lost_clear         (lost_clear),
    .y_valid            (y_valid),
    .y_carrier          (y_carrier),
    .y_slot             (y_slot),
    .decision_valid     (decision_valid),
    .soft_i             (soft_i),
    .soft_q             (soft_q),
    .quadrant           (quadrant),
    .error_metric       (error_metric),
    .weights_done       (weights_done),
    .strength           (strength),
    .slot_end_valid     (slot_end_valid),
    .slot_end_carrier   (slot_end_carrier),
    .slot_end_slot      (slot_end_slot),
    .slot_end_saved     (slot_end_saved),
    .busy               (beam_busy),
    .ctrl_valid         (ctrl_valid),
    .ctrl_carrier       (ctrl_carrier),
    .ctrl_restore       (ctrl_restore),
    .ctrl_slot          (ctrl_slot),
    .ctrl_done          (ctrl_done),
    .adapt_start        (adapt_start),
    .adapt_hold         (adapt_hold),
    .loop_freeze        (loop_freeze),
    .quarter_valid      (quarter_valid),
    .quarter_a          (quarter_a),
    .quarter_b          (quarter_b),
    .carrier_active     (carrier_active),
    .cp_enable          (cp_enable),
    .symbol_done        (symbol_done),
    .rewind_valid       (rewind_valid),
    .rewind_carrier     (rewind_carrier),
    .rewind_slot        (rewind_slot),
    .rewind_ack         (rewind_ack),
    .fifo_write         (fifo_write),
    .fifo_carrier       (fifo_carrier),
    .fifo_addr          (fifo_addr),
    .fifo_data          (fifo_data),
    .fifo_ready         (fifo_ready),
    .compare_read       (compare_read),
    .compare_carrier    (compare_carrier),
    .compare_addr       (compare_addr),
    .compare_ready      (compare_ready),
    .compare_valid      (compare_valid),
    .compare_quadrant   (compare_quadrant),
    .commit_a           (commit_a),
    .commit_b           (commit_b),
    .fifo_clear         (fifo_clear),
    .lock               (lock),
    .outage             (outage),
    .replay_active      (replay_active),
    .lock_gained        (lock_gained),
    .lock_lost          (lock_lost),
    .symbols_lost_event (symbols_lost_event),
    .lost_a             (lost_a),
    .lost_b             (lost_b),
    .control_busy       (control_busy)
  );

  clock_gate u_cg_out (
    .clk         (core_clk),
    .enable      (demod_run || group_active[4] || out_busy),
    .test_enable (test_scan_en),
    .gated_clk   (out_clk)
  );

  symbol_out u_symbol_out (
    .clk              (out_clk),
    .rst_n            (rst_n),
    .test_en          (test_scan_en),
    .sym_tick         (sym_tick),
    .lock             (lock),
    .fifo_write       (fifo_write),
    .fifo_carrier     (fifo_carrier),
    .fifo_addr        (fifo_addr),
    .fifo_data        (fifo_data),
    .fifo_ready       (fifo_ready),
    .compare_read     (compare_read),
    .compare_carrier  (compare_carrier),
    .compare_addr     (compare_addr),
    .compare_ready    (compare_ready),
    .compare_valid    (compare_valid),
    .compare_quadrant (compare_quadrant),
    .commit_a         (commit_a),
    .commit_b         (commit_b),
    .fifo_clear       (fifo_clear),
    .sym_data         (sym_data_func),
    .sym_valid        (sym_valid),
    .sym_carrier      (sym_carrier),
    .sts_lock         (sts_lock_func),
    .sent_a           (sent_a),
    .sent_b           (sent_b),
    .symbol_overflow  (symbol_overflow),
    .func_hold        (fifo_func_hold),
    .bist_en          ({2{fifo_bist_en}}),
    .bist_men         ({2{fifo_bist_men}}),
    .bist_wen         ({2{fifo_bist_wen}}),
    .bist_ren         ({2{fifo_bist_ren}}),
    .bist_addr        ({2{fifo_bist_addr}}),
    .bist_din         ({2{fifo_bist_din}}),
    .bist_bm          ({2{fifo_bist_bm}}),
    .read_data_a      (fifo_data_a),
    .read_data_b      (fifo_data_b),
    .busy             (out_busy)
  );

  assign sts_lock = sts_lock_func;

  // agc

  logic agc_clk;

  clock_gate u_cg_agc (
    .clk         (core_clk),
    .enable      (1'b1),
    .test_enable (test_scan_en),
    .gated_clk   (agc_clk)
  );

  agc u_agc (
    .clk          (agc_clk),
    .rst_n        (rst_n),
    .test_en      (test_scan_en),
    .sym_tick     (sym_tick),
    .agc_enable   (agc_enable),
    .agc_level    (agc_level),
    .agc_if_shift (agc_if_shift),
    .agc_rf_shift (agc_rf_shift),
    .agc_valid    (agc_valid),
    .agc_antenna  (agc_antenna),
    .agc_i        (agc_i),
    .agc_q        (agc_q),
    .agc_rf       (agc_rf),
    .agc_if       (agc_if)
  );

  // interrupt on the sym_clk phase

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_irq <= 1'b0;
    end else if (sym_tick) begin
      sts_irq <= irq;
    end
  end

  // the sdc times sts_irq as a multicycle from core_clk, which holds only if it changes after sym_tick
  logic irq_before;
  logic irq_tick_before;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_before <= 1'b0;
      irq_tick_before <= 1'b0;
    end else begin
      irq_before <= sts_irq;
      irq_tick_before <= sym_tick;
    end
  end

  assert property (@(posedge core_clk) (sts_irq != irq_before) |-> irq_tick_before);

  // scan outputs share the symbol pins

  logic scan_select;

  assign scan_select = test_mode && test_scan_en;

  for (genvar chain = 0; chain < 8; chain++) begin : g_scan
    scan_out_mux u_scan_mux (
      .func_data (sym_data_func[chain]),
      .select    (scan_select),
      .data_out  (sym_data[chain])
    );
  end

endmodule
