`timescale 1ns / 10ps

module scan_capture_reference_tb;

  localparam realtime PERIOD = 40.0;
  localparam realtime DRIVE_AT = 5.0;

  `include "capture_reference.svh"

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
  logic test_scan_en = 1'b1;
  logic [7:0] sample_data = 8'h00;

  initial forever begin
    #(PERIOD / 2) core_clk = 1'b1;
    #(PERIOD / 2) core_clk = 1'b0;
  end

  cdm_chip dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .smp_clk (1'b0),
    .smp_sync (1'b0),
    .smp_data (sample_data),
    .spi_sclk (1'b0),
    .spi_cs_n (1'b1),
    .spi_mosi (1'b0),
    .jtag_tck (1'b0),
    .jtag_tms (1'b1),
    .jtag_tdi (1'b0),
    .jtag_trst_n (jtag_trst_n),
    .test_mode (1'b1),
    .test_scan_en (test_scan_en),
    .agc_rf (),
    .agc_if (),
    .sym_clk (),
    .sym_data (),
    .sym_valid (),
    .sym_carrier (),
    .sts_lock (),
    .sts_irq (),
    .spi_miso (),
    .jtag_tdo (),
    .test_bist_fail ()
  );

  logic loaded_bits [FLOPS];
  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] captured;
  logic [FLOPS-1:0] clocks;
  logic [OTHERS-1:0] others;
  string loaded_path;
  string expected_path;
  string others_path;
  int file;
  int unknown;
  int unknown_others;
  int changed;

  initial begin
    if (!$value$plusargs("loaded=%s", loaded_path) || !$value$plusargs("expected=%s", expected_path)
        || !$value$plusargs("others=%s", others_path)) begin
      $display("+loaded, +expected or +others missing");
      $display("SCAN CAPTURE FAIL");
      $fatal(1);
    end
    $readmemb(loaded_path, loaded_bits);
    foreach (loaded_bits[index]) loaded[index] = loaded_bits[index];
    if ($isunknown(loaded)) begin
      $display("loaded state incomplete in %s", loaded_path);
      $display("SCAN CAPTURE FAIL");
      $fatal(1);
    end

    // The resets are asserted after time zero, because this flop model takes its reset on an edge only and the
    // flops on jtag_tck never see a clock edge here to make up for a missed one.
    #(DRIVE_AT);
    core_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
    repeat (4) @(posedge core_clk);
    #(DRIVE_AT);
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    // Shift mode, which leaves every clock gate's latch open as a load does, with the chains and the sample data
    // unknown because the load moves them.  A flop off the chains that still holds 0 or 1 afterwards has that
    // level after any load, and the others stay unknown.
    hold_chains_unknown();
    sample_data = 'x;
    repeat (SETTLE_CYCLES) @(posedge core_clk);
    #(DRIVE_AT);
    release_chains();
    sample_data = 8'h00;
    read_others(others);

    // the loaded state, set by name while core_clk is high, then one cycle with test_scan_en low
    load_flops(loaded);
    preset_srams();
    test_scan_en = 1'b0;
    @(posedge core_clk);
    #(DRIVE_AT);
    read_flops(captured);
    read_clocks(clocks);
    test_scan_en = 1'b1;

    file = $fopen(expected_path, "w");
    unknown = 0;
    changed = 0;
    for (int index = 0; index < FLOPS; index++) begin
      $fdisplay(file, "%b", captured[index]);
      if (captured[index] === 1'bx || captured[index] === 1'bz) unknown++;
      else if (captured[index] !== loaded[index]) changed++;
    end
    $fclose(file);
    file = $fopen(others_path, "w");
    for (int index = 0; index < OTHERS; index++) $fdisplay(file, "%b", others[index]);
    $fclose(file);
    unknown_others = 0;
    for (int index = 0; index < OTHERS; index++) if ($isunknown(others[index])) unknown_others++;
    $display("reference: %0d flops, %0d clocked by the capture edge, %0d changed, %0d unknown", FLOPS,
             $countones(clocks), changed, unknown);
    $display("reference: %0d flops off the chains, %0d at rest after reset and %0d unknown after a load", OTHERS,
             OTHERS - unknown_others, unknown_others);
    $display("SCAN CAPTURE REFERENCE DONE");
    $finish;
  end

endmodule
