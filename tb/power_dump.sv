`timescale 1ns / 1ps

bind cdm_tb power_dump u_power_dump ();

module power_dump;
  string file;
  real from_ns;
  real to_ns;
  int from_slot;
  int to_slot;
  bit by_time;
  bit by_slot;

  task automatic report(input string bound);
    int errors;
    errors = cdm_tb.errors + cdm_tb.u_sink.errors + cdm_tb.u_spi.errors + cdm_tb.u_jtag.errors;
    $display("POWER window_%s_ns %0.0f slot %0d sts_lock %b symbols %0d %0d errors %0d", bound, $realtime,
             cdm_tb.u_source.slot, cdm_tb.sts_lock, cdm_tb.u_sink.count[0], cdm_tb.u_sink.count[1], errors);
  endtask

  // window by time, or by slot of the scene
  initial begin
    by_time = $value$plusargs("power_from_ns=%f", from_ns) && $value$plusargs("power_to_ns=%f", to_ns);
    by_slot = $value$plusargs("power_from_slot=%d", from_slot) && $value$plusargs("power_to_slot=%d", to_slot);
    if (by_time || by_slot) begin
      if (by_time) #(from_ns);
      else wait (cdm_tb.u_source.running && cdm_tb.u_source.slot >= from_slot);
      if ($value$plusargs("power_vcd=%s", file)) begin
        $dumpfile(file);
        $dumpvars(0, cdm_tb.dut);
      end
      report("start");

      if (by_time) #(to_ns - from_ns);
      else wait (cdm_tb.u_source.slot >= to_slot);
      report("end");

      // the run ends with the window, so the bench's closing checks are left to the gate-level sign-off run
      $dumpflush;
      $finish;
    end
  end
endmodule

// the sample source stays out of the trace, because tracing it stops Verilator 5.046 with an internal error
// in its localize step
`verilator_config
tracing_off -file "tb/sample_source.sv"
