`timescale 1ns / 1ps

module spi_master (
  output logic spi_sclk,
  output logic spi_cs_n,
  output logic spi_mosi,
  input  logic spi_miso
);

  // 10 MHz, mode 0
  localparam real HALF_NS = 50.0;

  int errors;
  bit busy;
  realtime deselect_time;
  bit watch_miso;

  initial begin
    spi_sclk = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    errors = 0;
    busy = 1'b0;
    deselect_time = 0;
    watch_miso = 1'b0;
  end

  // spi_miso is low while spi_cs_n is high, once the core has seen the frame end
  always @(spi_cs_n) if (spi_cs_n) deselect_time = $realtime;

  always @(spi_miso or spi_cs_n) begin
    if (watch_miso && spi_cs_n && spi_miso && $realtime - deselect_time > 2 * HALF_NS) begin
      errors++;
      $display("BENCH FAIL spi_miso high while spi_cs_n is high at %0t ns", $time);
    end
  end

  task automatic check_idle_miso();
    if (watch_miso && spi_cs_n && spi_miso && $realtime - deselect_time > 2 * HALF_NS) begin
      errors++;
      $display("BENCH FAIL spi_miso high while spi_cs_n is high at %0t ns", $time);
    end
  endtask

  // bits sent MSB first; a frame cut short stops after the given number of bits
  task automatic frame(input logic [23:0] command, input int bits, output logic [15:0] read_data);
    logic [23:0] received;

    while (busy) #(HALF_NS);
    busy = 1'b1;
    received = 24'h0;
    spi_cs_n = 1'b0;
    for (int i = 23; i >= 24 - bits; i--) begin
      spi_mosi = command[i];
      #(HALF_NS);
      spi_sclk = 1'b1;
      received[i] = spi_miso;
      #(HALF_NS);
      spi_sclk = 1'b0;
    end
    #(HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * HALF_NS + 10.0);
    check_idle_miso();
    read_data = received[15:0];
    busy = 1'b0;
  endtask

  // a frame in three parts, so that the bench can hold the core clock before the last rising edge
  task automatic frame_open(input logic [23:0] command);
    while (busy) #(HALF_NS);
    busy = 1'b1;
    spi_cs_n = 1'b0;
    for (int i = 23; i >= 1; i--) begin
      spi_mosi = command[i];
      #(HALF_NS);
      spi_sclk = 1'b1;
      #(HALF_NS);
      spi_sclk = 1'b0;
    end
    spi_mosi = command[0];
    #(HALF_NS);
  endtask

  task automatic frame_last_edge();
    spi_sclk = 1'b1;
  endtask

  task automatic frame_close();
    #(HALF_NS);
    spi_sclk = 1'b0;
    #(HALF_NS);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    #(2 * HALF_NS + 10.0);
    busy = 1'b0;
  endtask

  task automatic write(input logic [6:0] address, input logic [15:0] data);
    logic [15:0] unused;
    frame({1'b0, address, data}, 24, unused);
  endtask

  task automatic read(input logic [6:0] address, output logic [15:0] data);
    frame({1'b1, address, 16'h0000}, 24, data);
  endtask

  task automatic check(input logic [6:0] address, input logic [15:0] expected, input logic [15:0] mask, input string what);
    logic [15:0] data;
    read(address, data);
    if ((data & mask) != (expected & mask)) begin
      errors++;
      $display("BENCH FAIL spi %s: address 0x%02h read 0x%04h, expected 0x%04h under mask 0x%04h at %0t ns",
               what, address, data, expected, mask, $time);
    end
  endtask

endmodule
