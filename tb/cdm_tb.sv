`timescale 1ns / 1ps

module cdm_tb;

  localparam logic [6:0] CHIP_ID = 7'h00;
  localparam logic [6:0] CTRL = 7'h01;
  localparam logic [6:0] CAPTURE = 7'h02;
  localparam logic [6:0] STATUS = 7'h03;
  localparam logic [6:0] IRQ_STATUS = 7'h04;
  localparam logic [6:0] IRQ_ENABLE = 7'h05;
  localparam logic [6:0] ADAPT_MU = 7'h06;
  localparam logic [6:0] CARRIER_GAIN = 7'h07;
  localparam logic [6:0] TIMING_GAIN = 7'h08;
  localparam logic [6:0] LOCK_LEVEL = 7'h09;
  localparam logic [6:0] AGC_LEVEL = 7'h0A;
  localparam logic [6:0] AGC_GAIN = 7'h0B;
  localparam logic [6:0] LOST_A = 7'h0C;
  localparam logic [6:0] LOST_B = 7'h0D;
  localparam logic [6:0] SENT_A = 7'h0E;
  localparam logic [6:0] SENT_B = 7'h0F;

  localparam logic [31:0] IDCODE = 32'h1CD01001;

  localparam real SMP_HALF_NS = 19.05;
  localparam real TCK_HALF_NS = 25.0;
  localparam real SLOT_NS = 16 * 2 * SMP_HALF_NS;

  localparam int EV_SPI_WRITE = 16;
  localparam int EV_MARK = 32;
  localparam int MARK_EXCUSE = 1;
  localparam int MARK_RESTART = 3;
  localparam int MARK_SETUP_RESTART = 4;
  localparam int MARK_REPLAY_LIMIT = 5;
  localparam string STEADY_SCENES [6] = '{"fade", "fast_shadow", "shadow_turns", "weak_one", "weak_pair", "parting"};
  localparam string HELD_SCENES [9] = '{"early_shadow", "pair_10", "one_10", "four_20", "pair_12", "one_14", "four_14",
                                         "pair_18", "pair_14"};

  // pins
  logic       core_clk;
  logic       core_rst_n;
  logic       smp_clk;
  logic       smp_sync;
  logic [7:0] smp_data;
  logic [3:0] agc_rf;
  logic [3:0] agc_if;
  logic       sym_clk;
  logic [7:0] sym_data;
  logic       sym_valid;
  logic       sym_carrier;
  logic [1:0] sts_lock;
  logic       sts_irq;
  logic       spi_sclk;
  logic       spi_cs_n;
  logic       spi_mosi;
  logic       spi_miso;
  logic       jtag_tck;
  logic       jtag_tms;
  logic       jtag_tdi;
  logic       jtag_tdo;
  logic       jtag_trst_n;
  logic       test_mode;
  logic       test_scan_en;
  logic       test_bist_fail;

  cdm_chip dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .smp_clk        (smp_clk),
    .smp_sync       (smp_sync),
    .smp_data       (smp_data),
    .agc_rf         (agc_rf),
    .agc_if         (agc_if),
    .sym_clk        (sym_clk),
    .sym_data       (sym_data),
    .sym_valid      (sym_valid),
    .sym_carrier    (sym_carrier),
    .sts_lock       (sts_lock),
    .sts_irq        (sts_irq),
    .spi_sclk       (spi_sclk),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .jtag_tck       (jtag_tck),
    .jtag_tms       (jtag_tms),
    .jtag_tdi       (jtag_tdi),
    .jtag_tdo       (jtag_tdo),
    .jtag_trst_n    (jtag_trst_n),
    .test_mode      (test_mode),
    .test_scan_en   (test_scan_en),
    .test_bist_fail (test_bist_fail)
  );

  sample_source u_source (
    .smp_clk  (smp_clk),
    .smp_data (smp_data),
    .smp_sync (smp_sync)
  );

  symbol_sink u_sink (
    .sym_clk     (sym_clk),
    .sym_data    (sym_data),
    .sym_valid   (sym_valid),
    .sym_carrier (sym_carrier),
    .sts_lock    (sts_lock),
    .sts_irq     (sts_irq),
    .agc_rf      (agc_rf),
    .agc_if      (agc_if)
  );

  spi_master u_spi (
    .spi_sclk (spi_sclk),
    .spi_cs_n (spi_cs_n),
    .spi_mosi (spi_mosi),
    .spi_miso (spi_miso)
  );

  jtag_master u_jtag (
    .jtag_tck (jtag_tck),
    .jtag_tms (jtag_tms),
    .jtag_tdi (jtag_tdi),
    .jtag_tdo (jtag_tdo)
  );

  real core_period;
  bit core_hold;
  string test;
  int errors;

  // clocks, each free-running from its own phase
  initial begin
    core_hold = 1'b0;
    core_clk = 1'b0;
    #(1.3);
    forever begin
      #(core_period / 2.0);
      if (!core_hold || core_clk) core_clk = ~core_clk;
    end
  end

  bit smp_hold;

  initial begin
    smp_hold = 1'b0;
    smp_clk = 1'b0;
    #(7.77);
    forever begin
      #(SMP_HALF_NS);
      if (!smp_hold || smp_clk) smp_clk = ~smp_clk;
    end
  end

  initial begin
    jtag_tck = 1'b0;
    #(3.1);
    forever #(TCK_HALF_NS) jtag_tck = ~jtag_tck;
  end

  function automatic void fail(input string message);
    errors++;
    $display("BENCH FAIL %s at %0t ns", message, $time);
  endfunction

  task automatic finish();
    int total;
    total = errors + u_sink.errors + u_spi.errors + u_jtag.errors;
    if (u_source.loaded && u_source.slot >= u_source.scene_slots) begin
      if (u_source.checksum != u_source.expected_checksum) begin
        total++;
        $display("BENCH FAIL stimulus checksum %08h differs from the generator's %08h", u_source.checksum[31:0],
                 u_source.expected_checksum);
      end
    end
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("errors: %0d", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic watchdog(input real limit_us);
    fork
      begin
        #(limit_us * 1000.0);
        fail($sformatf("watchdog: test %s still running after %0.0f us", test, limit_us));
        finish();
      end
    join_none
  endtask

  // each scene's own limit, which the next scene of the same run replaces
  int scene_generation;

  task automatic scene_watchdog(input real limit_us);
    scene_generation++;
    fork
      begin
        automatic int generation = scene_generation;
        #(limit_us * 1000.0);
        if (generation == scene_generation) begin
          fail($sformatf("watchdog: scene of test %s still running after %0.0f us", test, limit_us));
          finish();
        end
      end
    join_none
  endtask

  // reset and configuration

  // both resets are first released and then asserted, because a two-state simulator starts every
  // flop at 0 and a reset that is low from time 0 gives the asynchronous clears no falling edge
  task automatic chip_reset();
    #(120.0);
    core_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(200.0);
    jtag_trst_n = 1'b1;
    #(37.3);
    core_rst_n = 1'b1;
    u_sink.set_core_period(core_period);
    repeat (8) @(posedge core_clk);
  endtask

  task automatic spi_write(input logic [6:0] address, input logic [15:0] data);
    u_spi.write(address, data);
  endtask

  task automatic spi_read(input logic [6:0] address, output logic [15:0] data);
    u_spi.read(address, data);
  endtask

  task automatic spi_check(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask,
                           input string what);
    u_spi.check(address, expected, mask, what);
  endtask

  // control events of the scene at slot 0 are applied before the first sample
  task automatic configure();
    for (int i = 64; i < 64 + 4 * u_source.event_count; i += 4) begin
      if (u_source.scene[i] == 0 && u_source.scene[i + 1] == EV_SPI_WRITE)
        spi_write(u_source.scene[i + 2][6:0], u_source.scene[i + 3][15:0]);
    end
  endtask

  task automatic take_marks();
    for (int i = 64; i < 64 + 4 * u_source.event_count; i += 4) begin
      int slot;
      logic [31:0] value;
      slot = int'(u_source.scene[i]);
      value = u_source.scene[i + 3];
      if (u_source.scene[i + 1] == EV_MARK && u_source.scene[i + 2] == MARK_EXCUSE)
        u_sink.add_excuse(int'(value[31]), slot, slot + int'(value[28:0]), value[30], value[29]);
    end
  endtask

  task automatic control_events();
    for (int i = 64; i < 64 + 4 * u_source.event_count; i += 4) begin
      int slot;
      int code;
      slot = int'(u_source.scene[i]);
      code = int'(u_source.scene[i + 1]);
      if (slot == 0 || code != EV_SPI_WRITE) continue;
      wait (u_source.slot >= slot);
      spi_write(u_source.scene[i + 2][6:0], u_source.scene[i + 3][15:0]);
    end
  endtask

  // register values that the model gives for the end of the scene
  task automatic model_registers();
    for (int i = 0; i < u_sink.expect_registers; i++) begin
      logic [31:0] word;
      word = u_sink.expect_word[8 + i];
      spi_check(word[22:16], word[15:0], 16'hFFFF, "model register value");
    end
  endtask

  task automatic start_scene(input string name, input bit data_a, input bit data_b);
    u_source.load(name);
    u_sink.load_expect(name);
    u_sink.check_data[0] = data_a;
    u_sink.check_data[1] = data_b;
    take_marks();
    scene_watchdog(real'(u_source.scene_slots + 1500) * SLOT_NS / 1000.0 + 400.0);
    configure();
    fork
      u_source.run();
      control_events();
    join_none
    wait (u_source.running);
  endtask

  // the tail goes on until every symbol of the model has come out, or for at most 1500 slots
  task automatic end_scene(input bit expect_all);
    wait (u_source.slot >= u_source.scene_slots + u_source.TAIL_SLOTS || !u_source.running);
    while (expect_all && !u_sink.model_complete() && u_source.slot < u_source.scene_slots + 1500) @(posedge sym_clk);
    u_source.stop_request = 1'b1;
    wait (!u_source.running);

    // the port drains what the last samples produced; wait until it has been quiet for 5 us
    begin
      int seen;
      do begin
        seen = u_sink.count[0] + u_sink.count[1];
        #(5000.0);
      end while (u_sink.count[0] + u_sink.count[1] != seen);
    end
    u_sink.finish_checks(expect_all, u_source.slot - u_source.scene_slots);
  endtask

  // SENT counters against the symbols seen at the port
  task automatic check_sent();
    logic [15:0] sent;
    spi_read(SENT_A, sent);
    if (sent != 16'(u_sink.count[0])) fail($sformatf("SENT_A reads %0d, %0d symbols of carrier A seen", sent, u_sink.count[0]));
    spi_read(SENT_B, sent);
    if (sent != 16'(u_sink.count[1])) fail($sformatf("SENT_B reads %0d, %0d symbols of carrier B seen", sent, u_sink.count[1]));
  endtask

  // tests

  task automatic test_workload();
    logic [15:0] status;
    realtime window_start;
    realtime window_end;
    bit in_window;
    bit window_done;
    realtime poll_time;

    start_scene("workload", 1'b1, 1'b1);
    in_window = 1'b0;
    window_done = 1'b0;
    window_start = 0;
    window_end = 0;
    while (u_source.slot < u_source.scene_slots) begin
      poll_time = $realtime;
      spi_read(STATUS, status);

      // the window opens when the read that shows both replays has ended, since a replay can start while
      // the frame is still being sent, before sts_lock shows both carriers locked
      if (!in_window && !window_done && status[5:4] == 2'b11) begin
        in_window = 1'b1;
        window_start = $realtime;
      end
      if (in_window && status[5:4] != 2'b11) begin
        in_window = 1'b0;
        window_done = 1'b1;
        window_end = poll_time;
      end
    end
    end_scene(1'b1);
    model_registers();
    check_sent();

    if (!window_done) begin
      fail("workload: STATUS never showed both carriers replaying, so slot_cycles is not measured");
    end else begin
      real cycles [0:1];
      for (int c = 0; c < 2; c++) begin
        int first;
        int last;
        first = -1;
        last = -1;
        for (int m = 0; m < u_sink.count[c] && m < u_sink.MAX_SYMBOLS; m++) begin
          if (u_sink.arrival[c][m] >= window_start && u_sink.arrival[c][m] <= window_end) begin
            if (first < 0) first = m;
            last = m;
          end
        end
        if (first < 0 || last - first < 16) begin
          fail($sformatf("workload: too few symbols of carrier %0d in the replay window", c));
          cycles[c] = 0.0;
        end else begin
          cycles[c] = (u_sink.arrival[c][last] - u_sink.arrival[c][first]) / core_period / real'(last - first);
        end
      end
      $display("FIGURE workload_start_ns %0.0f", window_start);
      $display("FIGURE workload_end_ns %0.0f", window_end);
      $display("replay window: carrier A %0.2f, carrier B %0.2f core cycles per symbol", cycles[0], cycles[1]);
      $display("FIGURE slot_cycles %0.2f", (cycles[0] + cycles[1]) / 2.0);
    end
  endtask

  task automatic test_idle();
    logic [15:0] status;
    int base [0:1];
    int toggles_rf;
    int toggles_if;
    base[0] = u_sink.count[0];
    base[1] = u_sink.count[1];
    toggles_rf = u_sink.toggles_rf[0];
    toggles_if = u_sink.toggles_if[0];
    start_scene("idle", 1'b0, 1'b0);
    wait (u_source.slot >= u_source.scene_slots / 2);
    spi_read(STATUS, status);
    if (status[6] != 1'b1) fail($sformatf("idle: STATUS 0x%04h, capture not running", status));
    if (status[5:0] != 6'h00) fail($sformatf("idle: STATUS 0x%04h shows lock, outage or replay", status));
    end_scene(1'b1);
    if (u_sink.count[0] != base[0] || u_sink.count[1] != base[1])
      fail($sformatf("idle: %0d and %0d symbols sent with no carrier enabled", u_sink.count[0] - base[0],
                     u_sink.count[1] - base[1]));
    if (u_sink.toggles_rf[0] - toggles_rf < 4 || u_sink.toggles_if[0] - toggles_if < 4)
      fail($sformatf("idle: AGC outputs of antenna 0 toggled %0d (RF) and %0d (IF) times", u_sink.toggles_rf[0] - toggles_rf,
                     u_sink.toggles_if[0] - toggles_if));
    if (sts_lock != 2'b00) fail("idle: sts_lock set with no carrier enabled");
    spi_check(SENT_A, 16'h0000, 16'hFFFF, "idle: SENT_A with no carrier enabled");
    spi_check(SENT_B, 16'h0000, 16'hFFFF, "idle: SENT_B with no carrier enabled");
  endtask

  task automatic test_partial();
    start_scene("partial", 1'b1, 1'b0);
    end_scene(1'b1);
    model_registers();
    if (u_sink.count[1] != 0) fail($sformatf("partial: %0d symbols of carrier B, which is off", u_sink.count[1]));
    if (u_sink.toggles_rf[0] < 4 || u_sink.toggles_rf[1] < 4) fail("partial: AGC of antennas 0 and 1 not running");
    check_sent();
  endtask


  typedef struct {
    logic [6:0] address;
    logic [15:0] reset_value;
    logic [15:0] mask;
  } register_t;

  // read-write registers and their fields
  register_t rw_registers [0:7] = '{
    '{CTRL, 16'h0000, 16'h01FF},
    '{IRQ_ENABLE, 16'h0000, 16'h00FF},
    '{ADAPT_MU, 16'h0006, 16'h000F},
    '{CARRIER_GAIN, 16'h0064, 16'h00FF},
    '{TIMING_GAIN, 16'h0085, 16'h00FF},
    '{LOCK_LEVEL, 16'h2010, 16'hFFFF},
    '{AGC_LEVEL, 16'h0040, 16'h00FF},
    '{AGC_GAIN, 16'h0035, 16'h00FF}
  };

  // every listed register at its reset value
  task automatic check_reset_values(input string when);
    logic [15:0] reset_value [0:15];
    reset_value = '{16'hCD01, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0000, 16'h0006, 16'h0064,
                    16'h0085, 16'h2010, 16'h0040, 16'h0035, 16'h0000, 16'h0000, 16'h0000, 16'h0000};
    for (int a = 0; a < 16; a++) spi_check(7'(a), reset_value[a], 16'hFFFF, $sformatf("reset value %s", when));
  endtask

  task automatic unlisted_address(input logic [6:0] address);
    spi_write(address, 16'hFFFF);
    spi_check(address, 16'h0000, 16'hFFFF, "unlisted address");
  endtask

  task automatic hold_core_clock(input int smp_cycles);
    core_hold = 1'b1;
    repeat (smp_cycles) @(posedge smp_clk);
    core_hold = 1'b0;
  endtask

  // with the AGC disabled every gain output has a density of one half
  task automatic check_half_density(input string when);
    u_sink.clear_density();
    repeat (64) @(posedge sym_clk);
    for (int a = 0; a < 4; a++) begin
      if (2 * u_sink.ones_rf[a] - u_sink.density_beats > 2 || u_sink.density_beats - 2 * u_sink.ones_rf[a] > 2)
        fail($sformatf("agc_rf[%0d] high in %0d of %0d beats %s", a, u_sink.ones_rf[a], u_sink.density_beats, when));
      if (2 * u_sink.ones_if[a] - u_sink.density_beats > 2 || u_sink.density_beats - 2 * u_sink.ones_if[a] > 2)
        fail($sformatf("agc_if[%0d] high in %0d of %0d beats %s", a, u_sink.ones_if[a], u_sink.density_beats, when));
    end
  endtask

  task automatic test_spi();
    logic [15:0] data;
    logic [15:0] snapshot [0:15];
    logic [15:0] unused;

    u_spi.watch_miso = 1'b1;
    check_reset_values("after core_rst_n");
    check_half_density("after core_rst_n");

    // unlisted addresses read 0 and ignore writes: each address bit alone, and the ends
    for (int b = 4; b < 7; b++) unlisted_address(7'(1 << b));
    unlisted_address(7'h11);
    unlisted_address(7'h1F);
    unlisted_address(7'h55);
    unlisted_address(7'h6A);
    unlisted_address(7'h7F);
    check_reset_values("after writes to unlisted addresses");

    // read-write fields
    foreach (rw_registers[i]) begin
      register_t r;
      r = rw_registers[i];
      spi_write(r.address, 16'hFFFF);
      spi_check(r.address, r.mask, 16'hFFFF, "all ones");
      spi_write(r.address, 16'h0000);
      spi_check(r.address, 16'h0000, 16'hFFFF, "all zeros");
      spi_write(r.address, 16'hA5C3);
      spi_check(r.address, 16'hA5C3 & r.mask, 16'hFFFF, "pattern A5C3");
      spi_write(r.address, r.reset_value);
    end

    // read-only registers ignore writes; LOST_A and LOST_B clear on a write
    foreach (snapshot[a]) spi_read(7'(a), snapshot[a]);
    spi_write(CHIP_ID, 16'h0000);
    spi_write(STATUS, 16'hFFFF);
    spi_write(SENT_A, 16'hFFFF);
    spi_write(SENT_B, 16'hFFFF);
    spi_write(LOST_A, 16'hFFFF);
    spi_write(LOST_B, 16'hFFFF);
    spi_write(IRQ_STATUS, 16'hFFFF);
    check_reset_values("after writes to read-only registers");

    // a frame cut short has no effect
    for (int bits = 1; bits < 24; bits += 7) begin
      u_spi.frame({1'b0, CTRL, 16'h01FF}, bits, unused);
      spi_check(CTRL, 16'h0000, 16'hFFFF, $sformatf("CTRL after a write cut at %0d bits", bits));
    end
    u_spi.frame({1'b0, ADAPT_MU, 16'h000F}, 23, unused);
    spi_check(ADAPT_MU, 16'h0006, 16'hFFFF, "ADAPT_MU after a write cut at 23 bits");
    u_spi.frame({1'b1, CHIP_ID, 16'h0000}, 12, unused);
    spi_check(CHIP_ID, 16'hCD01, 16'hFFFF, "CHIP_ID after a read cut at 12 bits");

    // CAPTURE reads 1 while a restart waits for smp_clk
    smp_hold = 1'b1;
    spi_write(CAPTURE, 16'h0001);
    spi_check(CAPTURE, 16'h0001, 16'hFFFF, "CAPTURE during a restart with smp_clk stopped");
    smp_hold = 1'b0;
    #(2000.0);
    spi_check(CAPTURE, 16'h0000, 16'hFFFF, "CAPTURE after the restart");

    // sample FIFO overflow with the core clock held, then write 1 to clear
    spi_write(IRQ_ENABLE, 16'h0080);
    spi_write(CTRL, 16'h0110);
    fork
      u_source.idle(64);
      begin
        repeat (4) @(posedge smp_clk);
        hold_core_clock(20);
      end
    join
    #(500.0);
    spi_check(IRQ_STATUS, 16'h0080, 16'h0080, "sample FIFO overflow");
    if (sts_irq !== 1'b1) fail("sts_irq low with IRQ_STATUS[7] set and enabled");
    spi_write(IRQ_STATUS, 16'hFF7F);
    spi_check(IRQ_STATUS, 16'h0080, 16'h0080, "overflow after writing 0 to its bit");
    spi_write(IRQ_STATUS, 16'h0080);
    spi_check(IRQ_STATUS, 16'h0000, 16'h0080, "overflow after writing 1 to its bit");
    #(200.0);
    if (sts_irq !== 1'b0) fail("sts_irq high after IRQ_STATUS was cleared");
    spi_write(CTRL, 16'h0000);
    spi_write(IRQ_ENABLE, 16'h0000);
    check_half_density("after the AGC was disabled");

    // lock gained on carrier A, with its interrupt
    start_scene("spi", 1'b1, 1'b0);
    spi_write(IRQ_ENABLE, 16'h0001);
    wait (u_source.slot >= u_source.scene_slots - 40);
    spi_read(STATUS, data);
    if (data[6] != 1'b1) fail($sformatf("STATUS 0x%04h: capture not running during the scene", data));
    if (data[0] != 1'b1) fail($sformatf("STATUS 0x%04h: carrier A not locked", data));
    if (data[1] != 1'b0) fail($sformatf("STATUS 0x%04h: carrier B locked while off", data));
    if (sts_lock !== data[1:0]) fail($sformatf("sts_lock %b differs from STATUS[1:0] %b", sts_lock, data[1:0]));
    spi_check(IRQ_STATUS, 16'h0001, 16'h0003, "lock gained");
    if (sts_irq !== 1'b1) fail("sts_irq low with IRQ_STATUS[0] set and enabled");
    spi_write(IRQ_ENABLE, 16'h0000);
    #(200.0);
    if (sts_irq !== 1'b0) fail("sts_irq high with every interrupt disabled");
    spi_write(IRQ_STATUS, 16'h0001);
    spi_check(IRQ_STATUS, 16'h0000, 16'h0001, "lock gained after writing 1 to its bit");
    end_scene(1'b1);
    model_registers();
    check_sent();
    spi_check(SENT_B, 16'h0000, 16'hFFFF, "SENT_B with carrier B off");

    // the idle scene follows from a chip reset, since the bench has room for twelve runs only
    next_scene();
    test_idle();
  endtask

  int sent_base [0:1];

  // SENT counters against the symbols seen at the port since the last core reset; in mid-traffic
  // the count is taken at the read's eighth rising edge of spi_sclk, and one symbol may be on its way
  task automatic check_sent_since_reset(input bit moving);
    logic [15:0] sent;
    int seen;
    for (int c = 0; c < 2; c++) begin
      fork
        spi_read(c == 0 ? SENT_A : SENT_B, sent);
        begin
          repeat (8) @(posedge spi_sclk);
          seen = u_sink.count[c] - sent_base[c];
        end
      join
      if (moving ? (int'(sent) < seen - 1 || int'(sent) > seen + 1) : int'(sent) != seen)
        fail($sformatf("SENT of carrier %0d reads %0d, %0d symbols seen since the last core reset", c, sent, seen));
    end
  endtask

  task automatic model_ends_here();
    u_sink.end_model();
  endtask

  task automatic read_idcode(output logic [31:0] idcode);
    logic [63:0] out;
    u_jtag.shift_dr(64'h0, 32, out);
    idcode = out[31:0];
  endtask

  task automatic wait_for_slot(input int slot);
    wait (u_source.slot >= slot);
  endtask

  task automatic test_resets();
    logic [31:0] idcode_before;
    logic [31:0] idcode_after;
    logic [15:0] data;
    logic [15:0] ctrl;
    bit valid_in_reset;

    u_jtag.reset_logic();
    read_idcode(idcode_before);
    if (idcode_before !== IDCODE) fail($sformatf("IDCODE 0x%08h after reset", idcode_before));
    sent_base = '{0, 0};
    start_scene("resets", 1'b1, 1'b1);

    // TAP reset alone: the symbol stream goes on untouched; jtag_trst_n is released with jtag_tms high,
    // and the first edge after it keeps the TAP in Test-Logic-Reset
    wait_for_slot(200);
    u_jtag.jtag_tms = 1'b1;
    @(negedge jtag_tck);
    #(7.0);
    jtag_trst_n = 1'b0;
    repeat (3) @(posedge jtag_tck);
    #(11.0);
    jtag_trst_n = 1'b1;
    u_jtag.idle(1);
    read_idcode(idcode_after);
    if (idcode_after !== IDCODE) fail($sformatf("IDCODE 0x%08h after jtag_trst_n", idcode_after));
    spi_check(CTRL, 16'h01FF, 16'hFFFF, "CTRL after jtag_trst_n");

    // capture restart alone
    wait_for_slot(300);
    model_ends_here();
    spi_write(CAPTURE, 16'h0001);
    spi_check(CAPTURE, 16'h0000, 16'h0001, "CAPTURE after the restart");
    spi_check(STATUS, 16'h0040, 16'h0040, "STATUS capture running after the restart");
    spi_check(CTRL, 16'h01FF, 16'hFFFF, "CTRL after the restart");

    // core reset alone, with a write during it and a read in the first cycle after it
    wait_for_slot(450);
    check_sent_since_reset(1'b1);
    u_sink.check_timing = 1'b0;
    @(posedge core_clk);
    #(1.0);
    core_rst_n = 1'b0;
    valid_in_reset = 1'b0;
    fork
      begin
        spi_write(CTRL, 16'h0013);
      end
      begin
        repeat (100) begin
          #(30.0);
          if (sym_valid !== 1'b0 || sts_lock !== 2'b00) valid_in_reset = 1'b1;
        end
      end
    join
    if (valid_in_reset) fail("sym_valid or sts_lock high during core_rst_n");
    @(posedge core_clk);
    #(1.0);
    u_jtag.jtag_tms = 1'b0;
    core_rst_n = 1'b1;
    fork
      begin
        @(posedge core_clk);
        spi_check(CHIP_ID, 16'hCD01, 16'hFFFF, "CHIP_ID read from the first cycle after core_rst_n");
      end
      begin
        // the TAP leaves the chip reset two jtag_tck edges after core_rst_n rises
        repeat (2) @(posedge jtag_tck);
        u_jtag.idle(1);
        read_idcode(idcode_after);
        if (idcode_after !== IDCODE) fail($sformatf("IDCODE 0x%08h from the first TAP cycle after core_rst_n", idcode_after));
      end
    join
    spi_check(CTRL, 16'h0000, 16'hFFFF, "CTRL after a write during core_rst_n");
    spi_check(SENT_A, 16'h0000, 16'hFFFF, "SENT_A after core_rst_n");
    sent_base[0] = u_sink.count[0];
    sent_base[1] = u_sink.count[1];
    for (int c = 0; c < 2; c++) u_sink.forget(c);
    repeat (8) @(posedge sym_clk);
    u_sink.check_timing = 1'b1;
    spi_write(CTRL, 16'h01FF);
    spi_check(CTRL, 16'h01FF, 16'hFFFF, "CTRL written after core_rst_n");
    wait_for_slot(690);
    spi_check(STATUS, 16'h0043, 16'h0043, "STATUS 250 slots after core_rst_n");
    tail_start(2'b11, ctrl);
    switch_antennas(ctrl);

    end_scene(1'b0);
    check_sent_since_reset(1'b0);
  endtask

  // capture restart written at the start of the given slot, with the core clock held for some
  // sample clocks first to fill the sample FIFO; smp_sync stays low until the slot after next
  task automatic capture_restart(input int slot, input int hold);
    logic [23:0] command;
    command = {1'b0, CAPTURE, 16'h0001};
    u_source.quiet_first = 2 * slot + 1;
    u_source.quiet_last = 2 * slot + 5;
    wait_for_slot(slot - 6);
    u_spi.frame_open(command);
    do @(u_source.sync_coming); while (u_source.coming_sample != 2 * slot);
    if (hold > 0) begin
      core_hold = 1'b1;
      repeat (hold) @(posedge smp_clk);
    end
    u_spi.frame_last_edge();
    #(1.0);
    core_hold = 1'b0;
    u_spi.frame_close();
    wait_for_slot(slot + 3);
    spi_check(CAPTURE, 16'h0000, 16'hFFFF, $sformatf("CAPTURE after the restart at slot %0d", slot));
    wait_for_slot(slot + 30);
    u_sink.next_segment();
  endtask

  task automatic scene_restarts();
    for (int i = 64; i < 64 + 4 * u_source.event_count; i += 4) begin
      if (u_source.scene[i + 1] == EV_MARK && u_source.scene[i + 2] == MARK_RESTART)
        capture_restart(int'(u_source.scene[i]), int'(u_source.scene[i + 3]));
    end
  endtask

  task automatic test_restart();
    start_scene("restart", 1'b1, 1'b1);
    scene_restarts();
    end_scene(1'b1);
    model_registers();
    check_sent();
    next_scene();
    test_rewind_restart();
  endtask

  // a second scene in the same run starts from a chip reset, once the first one's stimulus is checked
  task automatic next_scene();
    if (u_source.checksum != u_source.expected_checksum)
      fail($sformatf("stimulus checksum %08h differs from the generator's %08h", u_source.checksum[31:0],
                     u_source.expected_checksum));
    u_sink.check_timing = 1'b0;
    chip_reset();
    u_sink.check_timing = 1'b1;
    u_source.stop_request = 1'b0;
    u_source.quiet_first = -1;
    u_source.quiet_last = -1;
    u_sink.new_scene();
  endtask

  // capture restart written while a carrier sets up its replay.  Lock returns after an outage, and the
  // frame, opened while the outage lasts, ends on the rise of sts_lock, so that the write takes effect
  // before the rewind.  smp_sync stays low from the first slot allowed to two after the last one
  task automatic setup_restart(input int carrier, input int first, input int last, input int quiet_until);
    logic [15:0] lost_before;
    logic [15:0] data;
    int slot;
    bit returned;
    bit lock_seen;

    u_source.quiet_first = 2 * first;
    u_source.quiet_last = 2 * last + 5;
    wait (sts_lock[carrier] === 1'b1 || u_source.slot > last);
    wait (sts_lock[carrier] === 1'b0 || u_source.slot > last);
    if (u_source.slot > last) begin
      fail($sformatf("carrier %0d had no outage before slot %0d", carrier, last));
      return;
    end

    // outage seen: clear the events so far, then wait for lock with the frame open
    spi_write(IRQ_STATUS, 16'h00FF);
    spi_read(carrier == 0 ? LOST_A : LOST_B, lost_before);
    u_spi.frame_open({1'b0, CAPTURE, 16'h0001});
    wait (sts_lock[carrier] === 1'b1 || u_source.slot > last);
    returned = sts_lock[carrier] === 1'b1;
    slot = u_source.slot;
    u_spi.frame_last_edge();
    u_spi.frame_close();
    if (!returned)
      fail($sformatf("carrier %0d: lock not back by slot %0d, restart written there", carrier, slot));
    else if (slot < first)
      fail($sformatf("carrier %0d: restart written in slot %0d, before slot %0d", carrier, slot, first));
    else
      $display("carrier %0d: capture restart written in slot %0d, as its lock returned", carrier, slot);

    // no lock on either carrier for the 16 slots that the new capture needs before its first window
    fork
      begin
        realtime start;
        start = $realtime;
        while ($realtime - start < 16.0 * SLOT_NS) begin
          #(20.0);
          if (sts_lock !== 2'b00) begin
            fail($sformatf("sts_lock %b within 16 slots of the restart", sts_lock));
            break;
          end
        end
      end
      begin
        spi_check(STATUS, 16'h0000, 16'h003F, "STATUS lock, outage and replay active just after the restart");
        spi_write(IRQ_STATUS, 16'(1 << carrier));
        spi_check(carrier == 0 ? LOST_A : LOST_B, lost_before, 16'hFFFF, "LOST after a restart during the replay setup");
      end
    join

    // what was committed when lock returned, exactly, and nothing of the abandoned replay
    wait_for_slot(last + 30);
    if (u_sink.count[carrier] - u_sink.segment_base[carrier] != u_sink.expect_count[carrier])
      fail($sformatf("carrier %0d sent %0d symbols of the old capture, %0d were committed when lock returned", carrier,
                     u_sink.count[carrier] - u_sink.segment_base[carrier], u_sink.expect_count[carrier]));
    u_sink.next_segment();

    // no replay on the new capture until its own outage; the carrier's lock gained again, and no lock
    // lost or symbols lost on either carrier
    lock_seen = 1'b0;
    while (u_source.slot < quiet_until) begin
      spi_read(STATUS, data);
      if (data[5:4] != 2'b00) fail($sformatf("STATUS 0x%04h: replay active on the new capture before its outage", data));
      if (data[carrier]) lock_seen = 1'b1;
    end
    if (!lock_seen) fail($sformatf("carrier %0d never locked on the new capture", carrier));
    spi_check(IRQ_STATUS, 16'(1 << carrier), 16'h003C | 16'(1 << carrier), "lock events after the restart");
  endtask

  // a replay must end within the slots that its lag and the specification's replay gain allow
  task automatic replay_duration(input int carrier, input int limit);
    logic [15:0] data;
    int start;
    int waited;

    start = u_source.slot;
    do spi_read(STATUS, data);
    while (data[4 + carrier] == 1'b0 && u_source.slot < start + 200);
    if (data[4 + carrier] == 1'b0) begin
      fail($sformatf("carrier %0d did not replay within 200 slots of slot %0d", carrier, start));
      return;
    end
    start = u_source.slot;
    do spi_read(STATUS, data);
    while (data[4 + carrier] == 1'b1 && u_source.slot <= start + limit);
    waited = u_source.slot - start;
    if (data[4 + carrier] == 1'b1)
      fail($sformatf("carrier %0d still replays %0d slots after the replay started, against %0d", carrier, waited, limit));
    else
      $display("carrier %0d: replay ended %0d slots after it started, within %0d", carrier, waited, limit);
  endtask

  task automatic test_rewind_restart();
    int carrier;
    int first;
    int last;
    int replay_carrier;
    int replay_slot;
    int limit;

    carrier = -1;
    replay_carrier = -1;
    sent_base[0] = u_sink.count[0];
    sent_base[1] = u_sink.count[1];
    start_scene("rewind_restart", 1'b1, 1'b1);
    for (int i = 64; i < 64 + 4 * u_source.event_count; i += 4) begin
      logic [31:0] value;
      value = u_source.scene[i + 3];
      if (u_source.scene[i + 1] == EV_MARK && u_source.scene[i + 2] == MARK_SETUP_RESTART) begin
        carrier = int'(value[31]);
        first = int'(u_source.scene[i]);
        last = first + int'(value[30:0]);
      end
      if (u_source.scene[i + 1] == EV_MARK && u_source.scene[i + 2] == MARK_REPLAY_LIMIT) begin
        replay_carrier = int'(value[31]);
        replay_slot = int'(u_source.scene[i]);
        limit = int'(value[30:0]);
      end
    end
    if (carrier < 0 || replay_carrier < 0) begin
      fail("scene rewind_restart lacks its restart or replay mark");
    end else begin
      setup_restart(carrier, first, last, replay_slot);
      replay_duration(replay_carrier, limit);
    end
    end_scene(1'b1);
    model_registers();
    check_sent_since_reset(1'b0);
  endtask

  // runs whose checks are the model, the transmitted data and the port protocol
  task automatic test_scene(input string name);
    start_scene(name, 1'b1, 1'b1);
    end_scene(1'b1);
    model_registers();
    check_sent();
  endtask

  // a scene of clean carriers, each on the antennas that carry it: once a carrier shows lock it keeps it
  // until the scene's last slot
  task automatic steady_scene(input string name);
    logic [1:0] locked;
    locked = 2'b00;
    sent_base[0] = u_sink.count[0];
    sent_base[1] = u_sink.count[1];
    start_scene(name, 1'b1, 1'b1);
    while (u_source.slot < u_source.scene_slots) begin
      @(posedge sym_clk);
      for (int c = 0; c < 2; c++) begin
        if (sts_lock[c] === 1'b1) begin
          locked[c] = 1'b1;
        end else if (locked[c]) begin
          fail($sformatf("%s: carrier %0d lost lock in slot %0d", name, c, u_source.slot));
          locked[c] = 1'b0;
        end
      end
    end
    if (locked != 2'b11) fail($sformatf("%s: sts_lock %b at the end of the scene", name, sts_lock));
    end_scene(1'b1);
    model_registers();
    check_sent_since_reset(1'b0);
  endtask

  // shadows of one antenna at a time, clean carriers on one or two antennas and a start on two antennas
  // whose timing loops part, each scene from a chip reset
  task automatic test_shadow();
    steady_scene("shadow");
    foreach (STEADY_SCENES[i]) begin
      next_scene();
      steady_scene(STEADY_SCENES[i]);
    end
  endtask

  // clean carriers at 10 to 20 LSB per antenna held 2,000 slots after lock, and a fast shadow soon after lock.
  // The model's LOST values are read as well, but every transmitted symbol must arrive, so both must be 0
  task automatic test_held();
    logic [15:0] lost;
    foreach (HELD_SCENES[i]) begin
      if (i > 0) next_scene();
      steady_scene(HELD_SCENES[i]);
      spi_read(LOST_A, lost);
      if (lost != 16'h0000) fail($sformatf("%s: LOST_A reads %0d", HELD_SCENES[i], lost));
      spi_read(LOST_B, lost);
      if (lost != 16'h0000) fail($sformatf("%s: LOST_B reads %0d", HELD_SCENES[i], lost));
    end
  endtask

  // carrier enables and antenna set changes in the tail of a scene

  localparam int STALE_SLOTS = 32;
  localparam int RESUME_SYMBOLS = 4;
  localparam int RESUME_SLOTS = 600;
  localparam int LOCKED_SILENCE = 150;

  // the switching changes what the carriers send, so it starts once the model's symbols are all out,
  // and the carriers switched are no longer matched with the transmitted data
  task automatic tail_start(input logic [1:0] carriers, output logic [15:0] ctrl);
    while (!u_sink.model_complete() && u_source.slot < u_source.scene_slots + 1500) @(posedge sym_clk);
    for (int c = 0; c < 2; c++)
      while (carriers[c] && u_sink.check_data[c] && !u_sink.aligned[c] && u_source.slot < u_source.scene_slots + 1500)
        @(posedge sym_clk);
    for (int c = 0; c < 2; c++)
      if (carriers[c]) u_sink.close_data(c);
    spi_read(CTRL, ctrl);
    $display("switching from slot %0d with CTRL 0x%04h", u_source.slot, ctrl);
  endtask

  // the end of a round of samples at the pins, when the last Q sample of a slot is taken
  task automatic round_end();
    do @(u_source.sync_coming); while (u_source.coming_sample % 2 != 0);
    @(negedge smp_clk);
  endtask

  // a write whose last spi_sclk edge comes the given number of core cycles after a round end
  task automatic write_after_round(input logic [6:0] address, input logic [15:0] data, input int cycles);
    u_spi.frame_open({1'b0, address, data});
    round_end();
    repeat (cycles) @(posedge core_clk);
    u_spi.frame_last_edge();
    u_spi.frame_close();
  endtask

  bit silence_watch;

  // a carrier that shows lock keeps sending.  The longest legal quiet stretch in lock is the wait
  // after lock is gained for the next checkpoint and 32 more symbols, up to about 100 slots
  task automatic watch_locked_silence(input string what);
    int seen [0:1];
    realtime quiet_since [0:1];
    bit reported [0:1];
    for (int c = 0; c < 2; c++) begin
      seen[c] = u_sink.count[c];
      quiet_since[c] = $realtime;
      reported[c] = 1'b0;
    end
    while (silence_watch) begin
      @(posedge sym_clk);
      for (int c = 0; c < 2; c++) begin
        if (sts_lock[c] !== 1'b1 || u_sink.count[c] != seen[c]) begin
          seen[c] = u_sink.count[c];
          quiet_since[c] = $realtime;
        end else if (!reported[c] && $realtime - quiet_since[c] > LOCKED_SILENCE * SLOT_NS) begin
          fail($sformatf("%s: carrier %0d sent no symbol for %0d slots while sts_lock showed it locked", what, c,
                         LOCKED_SILENCE));
          reported[c] = 1'b1;
        end
      end
    end
  endtask

  // an enable empties the FIFO, and the new start commits nothing for 32 slots: it processes from
  // 16 slots after the writer's slot, and a symbol is committed 32 symbols after it is written.  The
  // count is taken before the frame, since a stale symbol would follow the write within a few cycles
  task automatic enable_carriers(input string what, input logic [15:0] ctrl, input logic [1:0] carriers);
    int base [0:1];
    int slot;
    base = u_sink.count;
    spi_write(CTRL, ctrl);
    slot = u_source.slot;
    $display("%s in slot %0d", what, slot);
    wait_for_slot(slot + STALE_SLOTS);
    for (int c = 0; c < 2; c++)
      if (carriers[c] && u_sink.count[c] != base[c])
        fail($sformatf("%s: %0d symbols of carrier %0d within %0d slots of its enable, before its new start can commit one",
                       what, u_sink.count[c] - base[c], c, STALE_SLOTS));
  endtask

  // each carrier of the mask locks and sends again within RESUME_SLOTS slots
  task automatic carriers_resume(input string what, input logic [1:0] carriers);
    int base [0:1];
    int locked_at [0:1];
    int start;
    bit done;
    base = u_sink.count;
    start = u_source.slot;
    locked_at = '{-1, -1};
    do begin
      @(posedge sym_clk);
      done = 1'b1;
      for (int c = 0; c < 2; c++) begin
        if (sts_lock[c] === 1'b1 && locked_at[c] < 0) locked_at[c] = u_source.slot;
        if (carriers[c] && (u_sink.count[c] - base[c] < RESUME_SYMBOLS || sts_lock[c] !== 1'b1)) done = 1'b0;
      end
    end while (!done && u_source.slot < start + RESUME_SLOTS);
    for (int c = 0; c < 2; c++) begin
      if (!carriers[c]) continue;
      if (u_sink.count[c] - base[c] < RESUME_SYMBOLS || sts_lock[c] !== 1'b1)
        fail($sformatf("%s: carrier %0d sent %0d symbols in %0d slots, sts_lock %b", what, c, u_sink.count[c] - base[c],
                       u_source.slot - start, sts_lock));
      else
        $display("%s: carrier %0d locked in slot %0d and sending in slot %0d", what, c, locked_at[c], u_source.slot);
    end
  endtask

  // carrier B disabled and enabled again, first between its symbols and then with a symbol in flight,
  // while carrier A goes on and keeps its data check.  A write takes effect three core cycles after its
  // last edge, so the second one lands at cycle 40 of the round, after B's beamformer has formed its
  // symbol (cycle 36 to 37) and before the combiner output reaches the adaptation (cycle 44 to 45)
  localparam int CLEAR_CYCLES = 0;
  localparam int IN_FLIGHT_CYCLES = 37;

  task automatic switch_carrier_b(input logic [15:0] ctrl);
    int held;

    write_after_round(CTRL, ctrl & 16'hFFFD, CLEAR_CYCLES);
    wait_for_slot(u_source.slot + 1);
    held = u_sink.count[1];
    spi_check(STATUS, 16'h0000, 16'h002A, "carrier B's lock, outage and replay active after its disable");
    if (u_sink.count[1] != held) fail($sformatf("%0d symbols of carrier B sent after its disable", u_sink.count[1] - held));
    if (sts_lock[1] !== 1'b0) fail("sts_lock[1] high after carrier B was disabled");
    enable_carriers("carrier B enabled again", ctrl, 2'b10);

    write_after_round(CTRL, ctrl & 16'hFFFD, IN_FLIGHT_CYCLES);
    wait_for_slot(u_source.slot + 2);
    enable_carriers("carrier B enabled after a disable with a symbol in flight", ctrl, 2'b10);
    carriers_resume("carrier B enabled after a disable with a symbol in flight", 2'b10);
  endtask

  // carrier B disabled while it replays, and left off
  task automatic disable_in_replay(input logic [15:0] ctrl);
    logic [15:0] status;
    spi_read(STATUS, status);
    if (status[5] !== 1'b1) begin
      fail($sformatf("STATUS 0x%04h: carrier B no longer replays, so it is not disabled during a replay", status));
      return;
    end
    spi_write(CTRL, ctrl & 16'hFFFD);
    spi_check(STATUS, 16'h0000, 16'h002A, "carrier B's lock, outage and replay active after its disable during its replay");
    if (sts_lock[1] !== 1'b0) fail("sts_lock[1] high after carrier B was disabled during its replay");
  endtask

  // both carriers disabled between a Q beat and its idle beat, then enabled again
  task automatic switch_both_carriers(input logic [15:0] ctrl);
    logic previous;
    realtime written;
    int valid_beats;
    int lock_beats;
    bit watching;

    // last edge one core cycle after an I beat is taken
    u_spi.frame_open({1'b0, CTRL, ctrl & 16'hFFFC});
    previous = 1'b1;
    forever begin
      @(posedge sym_clk);
      if (sym_valid === 1'b1 && previous === 1'b0) break;
      previous = sym_valid;
    end
    @(posedge core_clk);
    u_spi.frame_last_edge();
    written = $realtime;
    u_spi.frame_close();

    // committed symbols may still go out within a slot; after that the port is idle and no lock is shown
    valid_beats = 0;
    lock_beats = 0;
    watching = 1'b1;
    fork
      while (watching) begin
        @(posedge sym_clk);
        if (sts_lock !== 2'b00 && $realtime - written > 200.0) lock_beats++;
        if (sym_valid !== 1'b0 && $realtime - written > SLOT_NS) valid_beats++;
      end
    join_none
    spi_check(STATUS, 16'h0040, 16'h007F, "STATUS with both carriers disabled");
    check_sent();
    watching = 1'b0;
    if (lock_beats > 0) fail($sformatf("sts_lock high in %0d beats after both carriers were disabled", lock_beats));
    if (valid_beats > 0)
      fail($sformatf("sym_valid high in %0d beats from one slot after both carriers were disabled", valid_beats));

    enable_carriers("both carriers enabled again", ctrl, 2'b11);
    carriers_resume("both carriers enabled again", 2'b11);
  endtask

  // with both carriers running, antenna 0 off for 8 slots, then every antenna off for 20, then all four on
  task automatic switch_antennas(input logic [15:0] ctrl);
    silence_watch = 1'b1;
    fork
      watch_locked_silence("antenna set changed");
    join_none
    spi_write(CTRL, ctrl & 16'hFFEF);
    wait_for_slot(u_source.slot + 8);
    spi_write(CTRL, ctrl & 16'hFF0F);
    wait_for_slot(u_source.slot + 20);
    spi_write(CTRL, ctrl);
    carriers_resume("every antenna enabled again", 2'b11);
    silence_watch = 1'b0;
  endtask

  task automatic test_offset();
    logic [15:0] ctrl;
    start_scene("offset", 1'b1, 1'b1);
    tail_start(2'b10, ctrl);
    model_registers();
    switch_carrier_b(ctrl);
    end_scene(1'b1);
    check_sent();
  endtask

  task automatic test_outage();
    logic [15:0] data;
    start_scene("outage", 1'b1, 1'b1);
    end_scene(1'b1);
    model_registers();
    check_sent();

    // symbols counted as lost are exactly those missing from the port
    spi_read(LOST_A, data);
    if (data != 16'(u_sink.gaps[0])) fail($sformatf("LOST_A reads %0d, %0d symbols of carrier A missing at the port", data, u_sink.gaps[0]));
    if (data == 0) fail("LOST_A reads 0 after an outage beyond the lag limit");
    spi_read(LOST_B, data);
    if (data != 16'(u_sink.gaps[1])) fail($sformatf("LOST_B reads %0d, %0d symbols of carrier B missing at the port", data, u_sink.gaps[1]));
    spi_check(IRQ_STATUS, 16'h001F, 16'h001F, "lock gained, lock lost and symbols lost of carrier A");
    spi_write(LOST_A, 16'h0000);
    spi_check(LOST_A, 16'h0000, 16'hFFFF, "LOST_A after a write");
  endtask

  localparam logic [3:0] IR_IDCODE = 4'h1;
  localparam logic [3:0] IR_MBIST_CONFIG = 4'h8;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h9;
  localparam logic [3:0] IR_MBIST_LOG = 4'hA;
  localparam logic [3:0] IR_BYPASS = 4'hF;

  task automatic tap_instruction(input logic [3:0] code);
    logic [63:0] out;
    u_jtag.shift_ir(64'(code), 4, out);
    if (out[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b, not 0001", out[3:0]));
  endtask

  task automatic bist_config(input logic [4:0] mask, input bit run, input logic [2:0] select);
    logic [63:0] out;
    tap_instruction(IR_MBIST_CONFIG);
    u_jtag.shift_dr(64'({select, run, mask}), 9, out);
  endtask

  task automatic bist_status(output logic [4:0] done, output logic [4:0] failed);
    logic [63:0] out;
    tap_instruction(IR_MBIST_STATUS);
    u_jtag.shift_dr(64'h0, 10, out);
    done = out[4:0];
    failed = out[9:5];
  endtask

  // one test of the masked controllers to its end, polled through the TAP
  task automatic bist_complete(input logic [4:0] mask, input real limit_us);
    logic [4:0] done;
    logic [4:0] failed;
    logic [63:0] out;
    realtime start;

    bist_config(mask, 1'b0, 3'd0);
    bist_config(mask, 1'b1, 3'd0);
    tap_instruction(IR_MBIST_CONFIG);
    u_jtag.shift_dr(64'({3'd0, 1'b1, mask}), 9, out);
    if (out[8:0] !== {3'd0, 1'b1, mask}) fail($sformatf("MBIST_CONFIG reads 0x%03h, 0x%03h written", out[8:0], {3'd0, 1'b1, mask}));
    start = $realtime;
    do begin
      #(20000.0);
      bist_status(done, failed);
    end while (done != mask && $realtime - start < limit_us * 1000.0);
    if (done !== mask || failed !== 5'b0)
      fail($sformatf("BIST of controllers %b: done %b, fail %b after %0.0f us", mask, done, failed, ($realtime - start) / 1000.0));
    if (test_bist_fail !== 1'b0) fail($sformatf("test_bist_fail high after a passing BIST of controllers %b", mask));
    for (int n = 0; n < 5; n++) begin
      if (mask[n]) begin
        bist_config(mask, 1'b1, 3'(n));
        tap_instruction(IR_MBIST_LOG);
        u_jtag.shift_dr(64'h0, 24, out);
        if (out[23:0] !== 24'h0) fail($sformatf("MBIST_LOG of controller %0d reads 0x%06h after a pass", n, out[23:0]));
      end
    end
    bist_config(mask, 1'b0, 3'd0);
    $display("BIST of controllers %b passed in %0.0f us", mask, ($realtime - start) / 1000.0);
  endtask

  // one controller for part of its run, then a falling run bit; every bank is read back within the first
  // 1,100 cycles, so a memory clocked too little or not at all shows as a fail
  task automatic bist_partial(input logic [4:0] mask, input real run_us);
    logic [4:0] done;
    logic [4:0] failed;
    bist_config(mask, 1'b0, 3'd0);
    bist_config(mask, 1'b1, 3'd0);
    #(run_us * 1000.0);
    bist_status(done, failed);
    if (done !== 5'b0 || failed !== 5'b0)
      fail($sformatf("BIST of controllers %b after %0.0f us: done %b, fail %b", mask, run_us, done, failed));
    if (test_bist_fail !== 1'b0) fail($sformatf("test_bist_fail high during a BIST of controllers %b", mask));
    bist_config(mask, 1'b0, 3'd0);
    #(2000.0);
    bist_status(done, failed);
    if (done !== 5'b0 || failed !== 5'b0)
      fail($sformatf("BIST of controllers %b stopped by its run bit: done %b, fail %b", mask, done, failed));
  endtask

  // a TAP reset in the middle of a test of every controller
  task automatic bist_abort(input real after_us);
    logic [4:0] done;
    logic [4:0] failed;
    bist_config(5'h1F, 1'b0, 3'd0);
    bist_config(5'h1F, 1'b1, 3'd0);
    #(after_us * 1000.0);
    u_jtag.jtag_tms = 1'b1;
    @(negedge jtag_tck);
    #(9.0);
    jtag_trst_n = 1'b0;
    repeat (2) @(posedge jtag_tck);
    #(13.0);
    jtag_trst_n = 1'b1;
    u_jtag.idle(2);
    #(2000.0);
    bist_status(done, failed);
    if (done !== 5'b0 || failed !== 5'b0)
      fail($sformatf("BIST aborted by jtag_trst_n after %0.1f us: done %b, fail %b", after_us, done, failed));
    if (test_bist_fail !== 1'b0) fail("test_bist_fail high after an aborted BIST");
  endtask

  // scans through the pause states, and scans of no bits, which update the captured value
  task automatic tap_pauses();
    logic [63:0] out;
    u_jtag.scan(1'b1, 64'(IR_BYPASS), 4, 2, 1'b1, out);
    if (out[3:0] !== 4'b0001) fail($sformatf("instruction register captured %b in a paused scan", out[3:0]));
    u_jtag.scan(1'b0, 64'h5, 3, 1, 1'b0, out);
    if (out[2:0] !== 3'b010) fail($sformatf("BYPASS gave %b in a paused scan of 101", out[2:0]));
    u_jtag.scan(1'b1, 64'h0, 0, 0, 1'b0, out);
    u_jtag.scan(1'b0, 64'h0, 32, 13, 1'b1, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE 0x%08h after an instruction scan of no bits", out[31:0]));
    u_jtag.scan(1'b0, 64'h0, 0, 0, 1'b1, out);
    u_jtag.shift_dr(64'h0, 32, out);
    if (out[31:0] !== IDCODE) fail($sformatf("IDCODE 0x%08h after a data scan of no bits", out[31:0]));
  endtask

  // a FIFO test in mid-traffic: the port sends nothing while it runs, apart from a symbol already
  // fetched, and afterwards the stream goes on with nothing lost or repeated.  The test overwrites the
  // symbols that were waiting in the FIFO, so the next ones are neither compared nor judged
  localparam int FIFO_OVERWRITTEN = 40;

  task automatic fifo_test_in_traffic(input real run_us);
    logic [4:0] done;
    logic [4:0] failed;
    int held [0:1];

    bist_config(5'h10, 1'b0, 3'd0);
    for (int c = 0; c < 2; c++) begin
      int first;
      first = u_sink.count[c];
      u_sink.skip_model(c, first, first + FIFO_OVERWRITTEN);
      if (u_sink.aligned[c])
        u_sink.add_excuse(c, first + u_sink.offset[c], first + u_sink.offset[c] + FIFO_OVERWRITTEN, 1'b0, 1'b0);
    end
    bist_config(5'h10, 1'b1, 3'd0);
    #(600.0);
    held = u_sink.count;
    #(run_us * 1000.0);
    for (int c = 0; c < 2; c++)
      if (u_sink.count[c] != held[c])
        fail($sformatf("%0d symbols of carrier %0d sent while the FIFO test ran", u_sink.count[c] - held[c], c));
    bist_config(5'h10, 1'b0, 3'd0);
    bist_status(done, failed);
    if (done !== 5'b0 || failed !== 5'b0)
      fail($sformatf("FIFO test stopped in mid-traffic: done %b, fail %b", done, failed));
  endtask

  task automatic test_bist();
    logic [63:0] out;
    logic [31:0] idcode;
    logic [15:0] ctrl;

    // from reset with no carrier enabled
    u_jtag.reset_logic();
    read_idcode(idcode);
    if (idcode !== IDCODE) fail($sformatf("IDCODE 0x%08h after reset", idcode));
    tap_instruction(IR_BYPASS);
    u_jtag.shift_dr(64'hB2, 8, out);
    if (out[7:0] !== 8'h64) fail($sformatf("BYPASS shifted 0x%02h out of 0xB2", out[7:0]));
    tap_pauses();
    for (int n = 0; n < 4; n++) bist_partial(5'(1 << n), 25.0);
    bist_complete(5'h10, 200.0);
    bist_complete(5'h1F, 450.0);

    // TAP resets during a test with capture running, then the banks in functional use again
    start_scene("bist", 1'b1, 1'b1);
    wait_for_slot(20);
    bist_abort(3.0);
    bist_abort(61.0);
    if (u_source.slot > 370) fail("BIST part of the run ended after slot 370");
    spi_write(IRQ_STATUS, 16'h00FF);
    scene_restarts();
    wait_for_slot(360);
    fifo_test_in_traffic(3.0);
    tail_start(2'b11, ctrl);
    model_registers();
    switch_both_carriers(ctrl);
    end_scene(1'b1);
    check_sent();
  endtask

  // short FIFO tests while carrier A replays, which hold the replay's comparison reads.  Each test
  // ends within its first March element and writes zeros to the lowest hundred FIFO words at most, so
  // only some of the comparisons read overwritten words, and the majority still finds the quarter
  task automatic test_replay();
    logic [15:0] status;
    logic [15:0] ctrl;
    logic [63:0] out;
    logic [4:0] done;
    logic [4:0] failed;

    u_jtag.reset_logic();
    start_scene("replay", 1'b1, 1'b1);
    tap_instruction(IR_MBIST_CONFIG);
    u_jtag.shift_dr(64'({3'd0, 1'b0, 5'h10}), 9, out);
    do spi_read(STATUS, status);
    while (status[4] == 1'b0 && u_source.slot < u_source.scene_slots);
    if (status[4] == 1'b0) begin
      fail("replay: STATUS never showed carrier A replaying");
    end else begin
      $display("FIFO tests during the replay from slot %0d", u_source.slot);
      repeat (5) begin
        u_jtag.shift_dr(64'({3'd0, 1'b1, 5'h10}), 9, out);
        u_jtag.shift_dr(64'({3'd0, 1'b0, 5'h10}), 9, out);
        #(3000.0);
      end
      bist_status(done, failed);
      if (done !== 5'b0 || failed !== 5'b0)
        fail($sformatf("FIFO test stopped during the replay: done %b, fail %b", done, failed));
    end
    tail_start(2'b10, ctrl);
    model_registers();
    disable_in_replay(ctrl);
    end_scene(1'b1);
    check_sent();
  endtask

  // memory faults from +sram_fault, which this run must be given:
  //   g_bank[0]:300:46:1  g_bank[4]:20:7:0  g_bank[6]:129:27:0  g_bank[3]:77:50:1  g_bank[3]:77:35:1
  //   g_bank[7]:77:2:1  u_ram_b:200:13:0
  // background 0 is all zeros, so a cell stuck at 1 first fails in element 1 (r0) and one stuck at 0 in
  // element 2 (r1), both in ascending order.  Controller 0 meets bank 4's lower address only in element 2,
  // after bank 0's failure, and controller 1 has no fault
  localparam logic [4:0] FAULTY = 5'b11101;

  function automatic logic [23:0] log_value(input logic [1:0] memories, input int address, input int position,
                                            input int element, input int background);
    return {3'(background), 3'(element), 6'(position), 9'(address), memories, 1'b1};
  endfunction

  task automatic bist_log(input logic [4:0] mask, input bit run, input int select, output logic [23:0] value);
    logic [63:0] out;
    bist_config(mask, run, 3'(select));
    tap_instruction(IR_MBIST_LOG);
    u_jtag.shift_dr(64'h0, 24, out);
    value = out[23:0];
  endtask

  task automatic bist_expect(input string when, input logic [4:0] done_expected, input logic [4:0] fail_expected);
    logic [4:0] done;
    logic [4:0] failed;
    bist_status(done, failed);
    if (done !== done_expected || failed !== fail_expected)
      fail($sformatf("MBIST_STATUS %s: done %b, fail %b, expected done %b, fail %b", when, done, failed,
                     done_expected, fail_expected));
    if (test_bist_fail !== |fail_expected)
      fail($sformatf("test_bist_fail %b %s, with fail flags %b expected", test_bist_fail, when, fail_expected));
  endtask

  task automatic test_bist_faults();
    logic [23:0] expected [5];
    logic [23:0] entry;
    logic [4:0] done;
    logic [4:0] failed;
    realtime start;

    expected[0] = log_value(2'b01, 300, 46, 1, 0);
    expected[1] = 24'h0;
    expected[2] = log_value(2'b10, 129, 27, 2, 0);
    expected[3] = log_value(2'b11, 77, 35, 1, 0);
    expected[4] = log_value(2'b10, 200, 13, 2, 0);
    if (!$test$plusargs("sram_fault=")) fail("test=bist_faults runs without the memory faults of +sram_fault");

    // all five from reset; the earliest failure comes about 670 cycles after the start
    u_jtag.reset_logic();
    bist_expect("after reset", 5'b0, 5'b0);
    bist_config(5'h1F, 1'b1, 3'd0);
    start = $realtime;
    #(500.0);
    if (test_bist_fail !== 1'b0) fail("test_bist_fail high 500 ns into the test, before any failure");

    // after every first failure and the second one of controller 0, before any controller is done
    #(24500.0);
    bist_expect("25 us into the test", 5'b0, FAULTY);
    bist_log(5'h1F, 1'b1, 0, entry);
    if (entry !== expected[0])
      fail($sformatf("MBIST_LOG of controller 0 reads 0x%06h 25 us into the test, expected 0x%06h", entry, expected[0]));

    // the FIFO controller ends with its failure logged; a falling run bit then aborts the banks' test, which
    // leaves their done flags low and keeps their failures
    do begin
      #(5000.0);
      bist_status(done, failed);
    end while (done == 5'b0 && $realtime - start < 200000.0);
    bist_expect("when the FIFO controller is done", 5'h10, FAULTY);
    $display("FIFO controller done after %0.0f us", ($realtime - start) / 1000.0);
    bist_config(5'h1F, 1'b0, 3'd0);
    #(2000.0);
    bist_expect("after the run bit fell", 5'h10, FAULTY);
    for (int n = 0; n < 5; n++) begin
      bist_log(5'h1F, 1'b0, n, entry);
      if (entry !== expected[n])
        fail($sformatf("MBIST_LOG of controller %0d reads 0x%06h, expected 0x%06h", n, entry, expected[n]));
    end

    // a new run clears the flags and logs of every controller, enabled or not
    bist_config(5'h02, 1'b1, 3'd0);
    #(500.0);
    if (test_bist_fail !== 1'b0) fail("test_bist_fail still high 500 ns after a new run started");
    #(19500.0);
    bist_expect("20 us into a test of controller 1", 5'b0, 5'b0);
    for (int n = 0; n < 5; n++) begin
      bist_log(5'h02, 1'b1, n, entry);
      if (entry !== 24'h0) fail($sformatf("MBIST_LOG of controller %0d reads 0x%06h after a new run", n, entry));
    end
    bist_config(5'h02, 1'b0, 3'd0);
    #(2000.0);
    bist_expect("after controller 1 was stopped", 5'b0, 5'b0);
  endtask

  initial begin
    errors = 0;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.695;
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    test_mode = 1'b0;
    test_scan_en = 1'b0;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    $display("test %s, core_clk period %0.3f ns", test, core_period);
    watchdog(30000.0);
    chip_reset();
    case (test)
      "workload": test_workload();
      "idle": test_idle();
      "partial": test_partial();
      "spi": test_spi();
      "resets": test_resets();
      "restart": test_restart();
      "rewind_restart": test_rewind_restart();
      "outage": test_outage();
      "bist": test_bist();
      "replay": test_replay();
      "bist_faults": test_bist_faults();
      "offset": test_offset();
      "shadow": test_shadow();
      "held": test_held();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish();
  end

endmodule
