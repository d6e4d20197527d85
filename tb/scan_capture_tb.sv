`timescale 1ns / 10ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;
  localparam realtime DRIVE_AT = 5.0;
  localparam realtime STROBE_AT = 35.0;

  `include "capture_netlist.svh"

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
  logic test_scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  initial forever begin
    #(PERIOD / 2) core_clk = 1'b1;
    #(PERIOD / 2) core_clk = 1'b0;
  end

  cdm_chip dut (
    .core_clk (core_clk),
    .core_rst_n (core_rst_n),
    .smp_clk (1'b0),
    .smp_sync (1'b0),
    .smp_data (scan_in),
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
    .sym_data (scan_out),
    .sym_valid (),
    .sym_carrier (),
    .sts_lock (),
    .sts_irq (),
    .spi_miso (),
    .jtag_tdo (),
    .test_bist_fail ()
  );

  // pattern and expected response
  logic [CHAINS-1:0] load [LOAD_CYCLES];
  logic loaded_bits [FLOPS];
  logic unknown_bits [FLOPS];
  logic expected_bits [FLOPS];
  logic [31:0] unload [CHAINS * UNLOAD_CYCLES];

  function automatic string file_name(string name);
    string value;
    if (!$value$plusargs({name, "=%s"}, value)) begin
      $display("+%s missing", name);
      $display("SCAN CAPTURE FAIL");
      $fatal(1);
    end
    return value;
  endfunction

  function automatic void incomplete(string name);
    $display("%s is incomplete", name);
    $display("SCAN CAPTURE FAIL");
    $fatal(1);
  endfunction

  logic [FLOPS-1:0] loaded;
  logic [FLOPS-1:0] captured;
  logic [FLOPS-1:0] unloaded;
  bit [FLOPS-1:0] seen;

  int load_errors = 0;
  int unload_errors = 0;
  int seen_errors = 0;
  int hidden_errors = 0;
  int unknown_errors = 0;
  int masked = 0;
  int changed = 0;
  int failures;

  task automatic report(string what, int index, logic value, logic expected);
    $display("%s %s: %b, expected %b", what, flop_name[index], value, expected);
  endtask

  initial begin
    $readmemb(file_name("load"), load);
    $readmemb(file_name("loaded"), loaded_bits);
    $readmemb(file_name("unknown"), unknown_bits);
    $readmemb(file_name("expected"), expected_bits);
    $readmemh(file_name("unload"), unload);
    foreach (load[cycle]) if ($isunknown(load[cycle])) incomplete("the load pattern");
    foreach (loaded_bits[index]) if ($isunknown(loaded_bits[index])) incomplete("the loaded state");
    foreach (unknown_bits[index]) if ($isunknown(unknown_bits[index])) incomplete("the list of unknown flops");
    foreach (unload[entry]) if ($isunknown(unload[entry])) incomplete("the unload map");

    // reset reaches every chain flop directly in test mode
    repeat (4) @(posedge core_clk);
    #(DRIVE_AT);
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;

    // load
    for (int cycle = 0; cycle < LOAD_CYCLES; cycle++) begin
      scan_in = load[cycle];
      #(PERIOD);
    end

    // every scan flop must hold its bit of the pattern
    read_flops(loaded);
    for (int index = 0; index < FLOPS; index++) begin
      if (loaded[index] !== loaded_bits[index]) begin
        if (load_errors < 5) report("loaded", index, loaded[index], loaded_bits[index]);
        load_errors++;
      end
    end

    // capture: the falling edge moves the sample-port flops, the rising edge all others
    preset_srams();
    scan_in = '0;
    test_scan_en = 1'b0;
    #(PERIOD);
    read_flops(captured);
    test_scan_en = 1'b1;

    // unload, strobing each chain late in the cycle
    for (int cycle = 0; cycle < UNLOAD_CYCLES; cycle++) begin
      #(STROBE_AT - DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic [31:0] entry;
        entry = unload[chain * UNLOAD_CYCLES + cycle];
        if (entry != 0) begin
          seen[entry / 2 - 1] = 1'b1;
          unloaded[entry / 2 - 1] = scan_out[chain] ^ entry[0];
        end
      end
      #(PERIOD - STROBE_AT + DRIVE_AT);
    end

    // flop by flop against the synthesized netlist; a flop that no chain shows is read inside the netlist
    for (int index = 0; index < FLOPS; index++) begin
      if (captured[index] !== loaded[index]) changed++;
      if (seen[index] && unloaded[index] !== captured[index]) begin
        if (unload_errors < 5) report("unloaded", index, unloaded[index], captured[index]);
        unload_errors++;
      end
      if (expected_bits[index] === 1'bx || expected_bits[index] === 1'bz) begin
        if (unknown_bits[index] === 1'b1) begin
          masked++;
        end else begin
          if (unknown_errors < 5) $display("unknown in the reference: %s", flop_name[index]);
          unknown_errors++;
        end
      end else if (seen[index]) begin
        if (unloaded[index] !== expected_bits[index]) begin
          if (seen_errors < 10) report("captured", index, unloaded[index], expected_bits[index]);
          seen_errors++;
        end
      end else if (captured[index] !== expected_bits[index]) begin
        if (hidden_errors < 10) report("captured, not seen at scan-out,", index, captured[index], expected_bits[index]);
        hidden_errors++;
      end
    end

    $display("loaded %0d flops through %0d cycles, %0d differ from the pattern", FLOPS, LOAD_CYCLES, load_errors);
    $display("capture changed %0d flops", changed);
    $display("seen at scan-out: %0d flops, %0d differ from the reference, %0d differ from the flop itself",
             $countones(seen), seen_errors, unload_errors);
    $display("not seen at scan-out: %0d flops, %0d differ from the reference", FLOPS - $countones(seen), hidden_errors);
    $display("unknown in the reference: %0d flops loaded from flops off the chains, %0d others", masked,
             unknown_errors);
    failures = load_errors + unload_errors + seen_errors + hidden_errors + unknown_errors;
    $display("%s", failures == 0 ? "SCAN CAPTURE PASS" : "SCAN CAPTURE FAIL");
    if (failures != 0)
      $fatal(1);
    $finish;
  end

endmodule
