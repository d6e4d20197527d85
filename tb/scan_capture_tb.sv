`timescale 1ns / 10ps

module scan_capture_tb;

  localparam int CHAINS = 8;
  localparam realtime PERIOD = 40.0;
  localparam realtime DRIVE_AT = 5.0;
  localparam realtime STROBE_AT = 35.0;

  `include "capture_netlist.svh"

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic jtag_trst_n = 1'b1;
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
  logic expected_bits [FLOPS];
  logic reference_others [OTHERS];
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
  logic [OTHERS-1:0] others;
  logic [OTHERS-1:0] others_after_reset;
  bit [FLOPS-1:0] seen;
  bit [FLOPS-1:0] mask;

  int load_errors = 0;
  int unload_errors = 0;
  int seen_errors = 0;
  int hidden_errors = 0;
  int unknown_errors = 0;
  int other_errors = 0;
  int moved_others = 0;
  int at_rest = 0;
  int masked = 0;
  int compared;
  int changed = 0;
  int failures;

  task automatic report(string what, int index, logic value, logic expected);
    $display("%s %s: %b, expected %b", what, flop_name[index], value, expected);
  endtask

  initial begin
    $readmemb(file_name("load"), load);
    $readmemb(file_name("loaded"), loaded_bits);

    // the reference writes x for an unknown, so z marks an entry that its files lack
    foreach (expected_bits[index]) expected_bits[index] = 1'bz;
    foreach (reference_others[index]) reference_others[index] = 1'bz;
    $readmemb(file_name("expected"), expected_bits);
    $readmemb(file_name("others"), reference_others);
    $readmemh(file_name("unload"), unload);
    foreach (load[cycle]) if ($isunknown(load[cycle])) incomplete("the load pattern");
    foreach (loaded_bits[index]) if ($isunknown(loaded_bits[index])) incomplete("the loaded state");
    foreach (expected_bits[index]) if (expected_bits[index] === 1'bz) incomplete("the reference's capture");
    foreach (reference_others[index]) if (reference_others[index] === 1'bz) incomplete("the reference's reset state");
    foreach (unload[entry]) if ($isunknown(unload[entry])) incomplete("the unload map");
    foreach (reference_others[index]) others_after_reset[index] = reference_others[index];
    fan_out(others_after_reset, mask);

    // reset as in the reference, which reaches every chain flop directly in test mode
    #(DRIVE_AT);
    core_rst_n = 1'b0;
    jtag_trst_n = 1'b0;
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

    // A flop off the chains that the reference holds at 0 or 1 after reset must hold the same after the load.
    // One that the reference leaves unknown must be on core_clk, and its unknown must reach no clock.
    read_others(others);
    for (int index = 0; index < OTHERS; index++) begin
      if (!$isunknown(others_after_reset[index])) begin
        at_rest++;
        if (others[index] !== others_after_reset[index]) begin
          if (other_errors < 5)
            $display("off the chains %s: %b after the load, %b after reset in the reference", other_name[index],
                     others[index], others_after_reset[index]);
          other_errors++;
        end
      end else if (!other_clocked[index]) begin
        if (other_errors < 5) $display("off the chains %s: unknown after reset in the reference", other_name[index]);
        other_errors++;
      end else if (other_hazard[index] != "") begin
        if (other_errors < 5)
          $display("off the chains %s: unknown, reaches %s", other_name[index], other_hazard[index]);
        other_errors++;
      end else begin
        $display("holding shifted data, unknown in the reference: %s", other_name[index]);
        moved_others++;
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
      if (expected_bits[index] === 1'bx) begin
        if (mask[index]) begin
          masked++;
        end else begin
          if (unknown_errors < 5) $display("unknown in the reference, not masked: %s", flop_name[index]);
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
    $display("off the chains: %0d flops, %0d at rest after reset, %0d holding shifted data, %0d in error", OTHERS,
             at_rest, moved_others, other_errors);
    $display("masked: %0d flops, unknown in the reference as they load from the %0d flops holding shifted data",
             masked, moved_others);
    compared = FLOPS - masked - unknown_errors;
    $display("compared: %0d flops, %0d agree with the reference", compared, compared - seen_errors - hidden_errors);
    $display("unknown in the reference and not masked: %0d flops", unknown_errors);
    $display("covers: load and unload of the %0d chains, one capture cycle of a random pattern (seed %0d) with random",
             CHAINS, SEED);
    $display("covers: SRAM outputs, every scan flop against a zero-delay simulation of the synthesized netlist");
    $display("does not cover: fault coverage (no ATPG patterns), capture at speed, flops off the chains, masked flops");
    failures = load_errors + other_errors + unload_errors + seen_errors + hidden_errors + unknown_errors;
    $display("%s", failures == 0 ? "SCAN CAPTURE PASS" : "SCAN CAPTURE FAIL");
    if (failures != 0)
      $fatal(1);
    $finish;
  end

endmodule
