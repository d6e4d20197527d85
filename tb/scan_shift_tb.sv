`timescale 1ns / 10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA_CYCLES = 128;
  localparam int MAX_CYCLES = 16384;
  localparam realtime PERIOD = 40.0;
  localparam realtime DRIVE_AT = 5.0;
  localparam realtime STROBE_AT = 35.0;
  localparam realtime STORAGE_DELAY = 0.1;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic jtag_trst_n = 1'b0;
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
    .test_scan_en (1'b1),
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

  // expected chains from the netlist trace
  int delay [CHAINS];
  int inverted [CHAINS];
  int flops [CHAINS];
  int lockups [CHAINS];
  int missing = 0;

  function automatic int chain_value(string name, int chain);
    int value;
    if (!$value$plusargs($sformatf("%s%0d=%%d", name, chain), value)) begin
      missing++;
      value = 0;
    end
    return value;
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay[chain] = chain_value("delay", chain);
      inverted[chain] = chain_value("inverted", chain);
      flops[chain] = chain_value("flops", chain);
      lockups[chain] = chain_value("lockups", chain);
    end
  end

  // a 31-bit maximal-length sequence for each chain, from its own seed
  logic [30:0] lfsr [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  function automatic logic [30:0] lfsr_step(logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // Every flop's output must move exactly STORAGE_DELAY after its clock edge.  A scan output that moves with
  // the edge itself means the models without that delay were read, and the shift may have raced.
  realtime last_edge = 0.0;
  int timing_errors = 0;
  bit shifting = 1'b0;

  always @(core_clk)
    last_edge = $realtime;

  always @(scan_out) begin
    realtime offset;
    offset = $realtime - last_edge;
    if (shifting && (offset < STORAGE_DELAY - 0.001 || offset > STORAGE_DELAY + 0.001)) begin
      if (timing_errors < 5)
        $display("scan_out moved %0.3f ns after a clock edge at %0.1f ns", offset, $realtime);
      timing_errors++;
    end
  end

  initial begin
    int cycles;
    int failures;
    int mismatches;
    int found;
    string diagnosis;

    for (int chain = 0; chain < CHAINS; chain++)
      lfsr[chain] = 31'h2545_f491 ^ (31'h0f1e_2d3c * (chain + 1));

    // reset reaches every chain flop directly in test mode
    repeat (4) @(posedge core_clk);
    #(DRIVE_AT);
    core_rst_n = 1'b1;
    jtag_trst_n = 1'b1;
    #0;
    if (missing != 0) begin
      $display("chain plusargs missing: %0d", missing);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end

    cycles = EXTRA_CYCLES;
    for (int chain = 0; chain < CHAINS; chain++)
      if (delay[chain] + EXTRA_CYCLES > cycles)
        cycles = delay[chain] + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("chains longer than %0d cycles", MAX_CYCLES - EXTRA_CYCLES);
      $display("SCAN SHIFT FAIL");
      $fatal(1);
    end

    // shift: drive after each rising edge, strobe before the next
    shifting = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        sent[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
      #(STROBE_AT - DRIVE_AT);
      for (int chain = 0; chain < CHAINS; chain++)
        seen[chain][cycle] = scan_out[chain];
      #(PERIOD - STROBE_AT + DRIVE_AT);
      if (cycle % 256 == 255) begin
        $display("shifted %0d of %0d cycles", cycle + 1, cycles);
        $fflush;
      end
    end
    shifting = 1'b0;

    // compare each chain's output with its input delayed by the traced delay
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = delay[chain]; cycle < cycles; cycle++)
        if (seen[chain][cycle] !== (sent[chain][cycle - delay[chain]] ^ inverted[chain][0]))
          mismatches++;
      if (mismatches == 0) begin
        $display("chain %0d: %0d flops, %0d lockup latches, delay %0d cycles, %0d bits compared, pass",
                 chain, flops[chain], lockups[chain], delay[chain], cycles - delay[chain]);
        continue;
      end
      failures++;

      // the delay that the output shows, if any, for the diagnosis
      found = -1;
      for (int trial = 0; trial + EXTRA_CYCLES <= cycles && found < 0; trial++) begin
        found = trial;
        for (int cycle = cycles - EXTRA_CYCLES; cycle < cycles; cycle++)
          if (seen[chain][cycle] !== (sent[chain][cycle - trial] ^ inverted[chain][0]))
            found = -1;
      end
      diagnosis = "no delay matches the last bits";
      if (found >= 0)
        diagnosis = $sformatf("the output shows a delay of %0d", found);
      $display("chain %0d: %0d flops, %0d lockup latches, delay %0d cycles, %0d of %0d bits differ, FAIL (%s)",
               chain, flops[chain], lockups[chain], delay[chain], mismatches, cycles - delay[chain], diagnosis);
    end

    $display("shifted %0d cycles at %0.1f ns, scan_out timing errors %0d", cycles, PERIOD, timing_errors);
    if (timing_errors != 0)
      failures++;
    $display("%s", failures == 0 ? "SCAN SHIFT PASS" : "SCAN SHIFT FAIL");
    if (failures != 0)
      $fatal(1);
    $finish;
  end

endmodule
