`timescale 1ns / 10ps

module reset_x_tb;

  localparam realtime CORE_HALF = 4.3475;
  localparam realtime SAMPLE_HALF = 19.05;
  localparam realtime TCK_HALF = 25.0;
  localparam realtime RESET_START = 100.0;
  localparam realtime CORE_RELEASE = 600.0;
  localparam realtime TAP_RELEASE = 637.0;
  localparam realtime RUN_AFTER = 4000.0;
  localparam realtime STORAGE_DELAY = 0.1;

  logic core_clk = 1'b0;
  logic smp_clk = 1'b0;
  logic jtag_tck = 1'b0;
  logic core_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;

  wire [3:0] agc_rf;
  wire [3:0] agc_if;
  wire       sym_clk;
  wire [7:0] sym_data;
  wire       sym_valid;
  wire       sym_carrier;
  wire [1:0] sts_lock;
  wire       sts_irq;
  wire       spi_miso;
  wire       jtag_tdo;
  wire       test_bist_fail;

  // the three clocks start from their own phases and never align
  initial #1.3 forever #(CORE_HALF) core_clk = !core_clk;
  initial #7.9 forever #(SAMPLE_HALF) smp_clk = !smp_clk;
  initial #11.1 forever #(TCK_HALF) jtag_tck = !jtag_tck;

  cdm_chip dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .smp_clk (smp_clk),
    .smp_sync (1'b0),
    .smp_data (8'd0),
    .spi_sclk (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .jtag_tck (jtag_tck),
    .jtag_tms (1'b1),
    .jtag_tdi (1'b0),
    .jtag_trst_n (jtag_trst_n),
    .test_mode (1'b0),
    .test_scan_en (1'b0),
    .agc_rf (agc_rf),
    .agc_if (agc_if),
    .sym_clk (sym_clk),
    .sym_data (sym_data),
    .sym_valid (sym_valid),
    .sym_carrier (sym_carrier),
    .sts_lock (sts_lock),
    .sts_irq (sts_irq),
    .spi_miso (spi_miso),
    .jtag_tdo (jtag_tdo),
    .test_bist_fail (test_bist_fail)
  );

  // judged outputs, one bit each
  localparam int OUTPUTS = 17;
  wire [OUTPUTS-1:0] judged = {agc_rf, agc_if, sym_clk, sym_valid, sym_carrier, sts_lock, sts_irq, spi_miso,
                               jtag_tdo, test_bist_fail};
  string names [OUTPUTS];
  realtime first_unknown [OUTPUTS];
  realtime known_from [OUTPUTS];
  int samples = 0;
  bit judging = 1'b0;

  initial begin
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      names[13 + bit_index] = $sformatf("agc_rf[%0d]", bit_index);
      names[9 + bit_index] = $sformatf("agc_if[%0d]", bit_index);
    end
    names[8] = "sym_clk";
    names[7] = "sym_valid";
    names[6] = "sym_carrier";
    names[5] = "sts_lock[1]";
    names[4] = "sts_lock[0]";
    names[3] = "sts_irq";
    names[2] = "spi_miso";
    names[1] = "jtag_tdo";
    names[0] = "test_bist_fail";
    for (int index = 0; index < OUTPUTS; index++) begin
      first_unknown[index] = -1.0;
      known_from[index] = -1.0;
    end
  end

  // every output is sampled each nanosecond, and known_from keeps the start of its last known stretch
  always #1.0 begin
    for (int index = 0; index < OUTPUTS; index++) begin
      if ($isunknown(judged[index])) begin
        known_from[index] = -1.0;
        if (judging && first_unknown[index] < 0.0)
          first_unknown[index] = $realtime;
      end else if (known_from[index] < 0.0) begin
        known_from[index] = $realtime;
      end
    end
    if (judging)
      samples++;
  end

  // sym_clk comes from a flop, so it must move exactly STORAGE_DELAY after a core_clk edge.  A move with the edge
  // itself means the models without that delay were read.
  realtime last_edge = 0.0;
  int sym_clk_moves = 0;
  int timing_errors = 0;

  always @(core_clk)
    last_edge = $realtime;

  always @(sym_clk) begin
    if (judging) begin
      sym_clk_moves++;
      if ($realtime - last_edge < STORAGE_DELAY - 0.005 || $realtime - last_edge > STORAGE_DELAY + 0.005)
        timing_errors++;
    end
  end

  initial begin
    int failures;
    #(RESET_START);
    core_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    #(CORE_RELEASE - RESET_START);
    core_rst_n = 1'b1;
    judging = 1'b1;
    #(TAP_RELEASE - CORE_RELEASE);
    jtag_trst_n = 1'b1;
    #(RUN_AFTER);
    judging = 1'b0;

    failures = 0;
    $display("outputs judged from core_rst_n release at %0.1f ns to %0.1f ns, %0d samples",
             CORE_RELEASE, $realtime, samples);
    for (int index = OUTPUTS - 1; index >= 0; index--) begin
      if (first_unknown[index] >= 0.0) begin
        $display("  %-15s unknown at %0.1f ns", names[index], first_unknown[index]);
        failures++;
      end else begin
        $display("  %-15s known from %0.1f ns", names[index], known_from[index]);
      end
    end
    if ($isunknown(sym_data))
      $display("  sym_data        %b at the end, data qualified by sym_valid and not judged", sym_data);
    else
      $display("  sym_data        known at the end, not judged");
    $display("sym_clk moved %0d times, %0d of them not %0.1f ns after a core_clk edge",
             sym_clk_moves, timing_errors, STORAGE_DELAY);
    if (samples == 0 || sym_clk_moves == 0 || timing_errors != 0)
      failures++;
    $display("%s", failures == 0 ? "RESET X PASS" : "RESET X FAIL");
    if (failures != 0)
      $fatal(1);
    $finish;
  end

endmodule
