`timescale 1ns / 1ps

module jtag_master (
  input  logic jtag_tck,
  output logic jtag_tms,
  output logic jtag_tdi,
  input  logic jtag_tdo
);

  int errors;

  initial begin
    jtag_tms = 1'b1;
    jtag_tdi = 1'b0;
    errors = 0;
  end

  // tms and tdi change on the falling edge, tdo is sampled on the rising edge
  task automatic step(input logic tms, input logic tdi, output logic tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic reset_logic();
    logic unused;
    for (int i = 0; i < 6; i++) step(1'b1, 1'b0, unused);
    step(1'b0, 1'b0, unused);
  endtask

  task automatic idle(input int cycles);
    logic unused;
    for (int i = 0; i < cycles; i++) step(1'b0, 1'b0, unused);
  endtask

  // from run-test/idle through a shift state and back to run-test/idle
  task automatic shift(input bit instruction, input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    scan(instruction, data_in, length, 0, 1'b0, data_out);
  endtask

  // exit1, pause, exit2; jtag_tdo must stay low outside the shift states
  task automatic pause();
    logic tdo;
    step(1'b0, 1'b0, tdo);
    check_low(tdo);
    step(1'b0, 1'b0, tdo);
    check_low(tdo);
    step(1'b1, 1'b0, tdo);
    check_low(tdo);
  endtask

  function automatic void check_low(input logic tdo);
    if (tdo !== 1'b0) begin
      errors++;
      $display("BENCH FAIL jtag_tdo %b outside Shift-DR and Shift-IR at %0t ns", tdo, $time);
    end
  endfunction

  // a scan that pauses after pause_at bits (none for 0) and, with pause_end, leaves through the
  // pause state; a length of 0 goes from the capture state straight to exit1
  task automatic scan(input bit instruction, input logic [63:0] data_in, input int length, input int pause_at,
                      input bit pause_end, output logic [63:0] data_out);
    logic tdo;

    data_out = 64'h0;
    step(1'b1, 1'b0, tdo);
    if (instruction) step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
    if (length == 0) begin
      step(1'b1, 1'b0, tdo);
    end else begin
      step(1'b0, 1'b0, tdo);
      for (int i = 0; i < length; i++) begin
        step(i == length - 1 || i == pause_at - 1, data_in[i], tdo);
        data_out[i] = tdo;
        if (i == pause_at - 1 && i != length - 1) begin
          pause();
          step(1'b0, 1'b0, tdo);
          check_low(tdo);
        end
      end
    end
    if (pause_end) pause();
    step(1'b1, 1'b0, tdo);
    step(1'b0, 1'b0, tdo);
  endtask

  task automatic shift_ir(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    shift(1'b1, data_in, length, data_out);
  endtask

  task automatic shift_dr(input logic [63:0] data_in, input int length, output logic [63:0] data_out);
    shift(1'b0, data_in, length, data_out);
  endtask

endmodule
