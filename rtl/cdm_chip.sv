module cdm_chip (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic smp_clk,
  input  logic smp_sync,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0] smp_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic spi_mosi,
  input  logic jtag_tck,
  input  logic jtag_tms,
  input  logic jtag_tdi,
  input  logic jtag_trst_n,
  input  logic test_mode,
  input  logic test_scan_en,
  output logic [3:0] agc_rf,
  output logic [3:0] agc_if,
  output logic sym_clk,
  output logic [7:0] sym_data,
  output logic sym_valid,
  output logic sym_carrier,
  output logic [1:0] sts_lock,
  output logic sts_irq,
  output logic spi_miso,
  output logic jtag_tdo,
  output logic test_bist_fail
);

  // core side of the pads
  logic core_clk_p2c;
  logic core_rst_n_p2c;
  logic smp_clk_p2c;
  logic smp_sync_p2c;
  logic [7:0] smp_data_p2c;
  logic spi_sclk_p2c;
  logic spi_cs_n_p2c;
  logic spi_mosi_p2c;
  logic jtag_tck_p2c;
  logic jtag_tms_p2c;
  logic jtag_tdi_p2c;
  logic jtag_trst_n_p2c;
  logic test_mode_p2c;
  logic test_scan_en_p2c;
  logic [3:0] agc_rf_c2p;
  logic [3:0] agc_if_c2p;
  logic sym_clk_c2p;
  logic [7:0] sym_data_c2p;
  logic sym_valid_c2p;
  logic sym_carrier_c2p;
  logic [1:0] sts_lock_c2p;
  logic sts_irq_c2p;
  logic spi_miso_c2p;
  logic jtag_tdo_c2p;
  logic test_bist_fail_c2p;

  // the kit's pad models declare pad as inout and list the supply pins, which the Liberty
  // view gives as pg_pins, so supplies are joined by the floorplan's global connections
  /* verilator lint_off PINMISSING */
  /* verilator lint_off ASSIGNIN */

  // input pads
  sg13g2_IOPadIn u_pad_core_clk (
    .pad (core_clk),
    .p2c (core_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_core_rst_n (
    .pad (core_rst_n),
    .p2c (core_rst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_smp_clk (
    .pad (smp_clk),
    .p2c (smp_clk_p2c)
  );

  sg13g2_IOPadIn u_pad_smp_sync (
    .pad (smp_sync),
    .p2c (smp_sync_p2c)
  );

  sg13g2_IOPadIn u_pad_smp_data_0 (
    .pad (smp_data[0]),
    .p2c (smp_data_p2c[0])
  );

  sg13g2_IOPadIn u_pad_smp_data_1 (
    .pad (smp_data[1]),
    .p2c (smp_data_p2c[1])
  );

  sg13g2_IOPadIn u_pad_smp_data_2 (
    .pad (smp_data[2]),
    .p2c (smp_data_p2c[2])
  );

  sg13g2_IOPadIn u_pad_smp_data_3 (
    .pad (smp_data[3]),
    .p2c (smp_data_p2c[3])
  );

  sg13g2_IOPadIn u_pad_smp_data_4 (
    .pad (smp_data[4]),
    .p2c (smp_data_p2c[4])
  );

  sg13g2_IOPadIn u_pad_smp_data_5 (
    .pad (smp_data[5]),
    .p2c (smp_data_p2c[5])
  );

  sg13g2_IOPadIn u_pad_smp_data_6 (
    .pad (smp_data[6]),
    .p2c (smp_data_p2c[6])
  );

  sg13g2_IOPadIn u_pad_smp_data_7 (
    .pad (smp_data[7]),
    .p2c (smp_data_p2c[7])
  );

  sg13g2_IOPadIn u_pad_spi_sclk (
    .pad (spi_sclk),
    .p2c (spi_sclk_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_p2c)
  );

  sg13g2_IOPadIn u_pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_p2c)
  );

  sg13g2_IOPadIn u_pad_jtag_tck (
    .pad (jtag_tck),
    .p2c (jtag_tck_p2c)
  );

  sg13g2_IOPadIn u_pad_jtag_tms (
    .pad (jtag_tms),
    .p2c (jtag_tms_p2c)
  );

  sg13g2_IOPadIn u_pad_jtag_tdi (
    .pad (jtag_tdi),
    .p2c (jtag_tdi_p2c)
  );

  sg13g2_IOPadIn u_pad_jtag_trst_n (
    .pad (jtag_trst_n),
    .p2c (jtag_trst_n_p2c)
  );

  sg13g2_IOPadIn u_pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_p2c)
  );

  sg13g2_IOPadIn u_pad_test_scan_en (
    .pad (test_scan_en),
    .p2c (test_scan_en_p2c)
  );

  // output pads, 16 mA for 10 pF board loads
  sg13g2_IOPadOut16mA u_pad_agc_rf_0 (
    .pad (agc_rf[0]),
    .c2p (agc_rf_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_agc_rf_1 (
    .pad (agc_rf[1]),
    .c2p (agc_rf_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_agc_rf_2 (
    .pad (agc_rf[2]),
    .c2p (agc_rf_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_agc_rf_3 (
    .pad (agc_rf[3]),
    .c2p (agc_rf_c2p[3])
  );

  sg13g2_IOPadOut16mA u_pad_agc_if_0 (
    .pad (agc_if[0]),
    .c2p (agc_if_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_agc_if_1 (
    .pad (agc_if[1]),
    .c2p (agc_if_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_agc_if_2 (
    .pad (agc_if[2]),
    .c2p (agc_if_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_agc_if_3 (
    .pad (agc_if[3]),
    .c2p (agc_if_c2p[3])
  );

  sg13g2_IOPadOut16mA u_pad_sym_clk (
    .pad (sym_clk),
    .c2p (sym_clk_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_sym_data_0 (
    .pad (sym_data[0]),
    .c2p (sym_data_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_sym_data_1 (
    .pad (sym_data[1]),
    .c2p (sym_data_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_sym_data_2 (
    .pad (sym_data[2]),
    .c2p (sym_data_c2p[2])
  );

  sg13g2_IOPadOut16mA u_pad_sym_data_3 (
    .pad (sym_data[3]),
    .c2p (sym_data_c2p[3])
  );

  sg13g2_IOPadOut16mA u_pad_sym_data_4 (
    .pad (sym_data[4]),
    .c2p (sym_data_c2p[4])
  );

  sg13g2_IOPadOut16mA u_pad_sym_data_5 (
    .pad (sym_data[5]),
    .c2p (sym_data_c2p[5])
  );

  sg13g2_IOPadOut16mA u_pad_sym_data_6 (
    .pad (sym_data[6]),
    .c2p (sym_data_c2p[6])
  );

  sg13g2_IOPadOut16mA u_pad_sym_data_7 (
    .pad (sym_data[7]),
    .c2p (sym_data_c2p[7])
  );

  sg13g2_IOPadOut16mA u_pad_sym_valid (
    .pad (sym_valid),
    .c2p (sym_valid_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_sym_carrier (
    .pad (sym_carrier),
    .c2p (sym_carrier_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_sts_lock_0 (
    .pad (sts_lock[0]),
    .c2p (sts_lock_c2p[0])
  );

  sg13g2_IOPadOut16mA u_pad_sts_lock_1 (
    .pad (sts_lock[1]),
    .c2p (sts_lock_c2p[1])
  );

  sg13g2_IOPadOut16mA u_pad_sts_irq (
    .pad (sts_irq),
    .c2p (sts_irq_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_jtag_tdo (
    .pad (jtag_tdo),
    .c2p (jtag_tdo_c2p)
  );

  sg13g2_IOPadOut16mA u_pad_test_bist_fail (
    .pad (test_bist_fail),
    .c2p (test_bist_fail_c2p)
  );

  // supply pads
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_west_vss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_west_vdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_west_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_west_iovss0 ();

  (* keep *) sg13g2_IOPadVss u_pad_east_vss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_east_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_east_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_east_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_east_iovss0 ();

  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_north_vss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_north_vdd1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_north_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_north_iovss0 ();

  (* keep *) sg13g2_IOPadVss u_pad_south_vss0 ();
  (* keep *) sg13g2_IOPadVdd u_pad_south_vdd0 ();
  (* keep *) sg13g2_IOPadVss u_pad_south_vss1 ();
  (* keep *) sg13g2_IOPadIOVdd u_pad_south_iovdd0 ();
  (* keep *) sg13g2_IOPadIOVss u_pad_south_iovss0 ();

  /* verilator lint_on ASSIGNIN */
  /* verilator lint_on PINMISSING */

  cdm_core u_core (
    .core_clk (core_clk_p2c),
    .core_rst_n (core_rst_n_p2c),
    .smp_clk (smp_clk_p2c),
    .smp_sync (smp_sync_p2c),
    .smp_data (smp_data_p2c),
    .spi_sclk (spi_sclk_p2c),
    .spi_cs_n (spi_cs_n_p2c),
    .spi_mosi (spi_mosi_p2c),
    .jtag_tck (jtag_tck_p2c),
    .jtag_tms (jtag_tms_p2c),
    .jtag_tdi (jtag_tdi_p2c),
    .jtag_trst_n (jtag_trst_n_p2c),
    .test_mode (test_mode_p2c),
    .test_scan_en (test_scan_en_p2c),
    .agc_rf (agc_rf_c2p),
    .agc_if (agc_if_c2p),
    .sym_clk (sym_clk_c2p),
    .sym_data (sym_data_c2p),
    .sym_valid (sym_valid_c2p),
    .sym_carrier (sym_carrier_c2p),
    .sts_lock (sts_lock_c2p),
    .sts_irq (sts_irq_c2p),
    .spi_miso (spi_miso_c2p),
    .jtag_tdo (jtag_tdo_c2p),
    .test_bist_fail (test_bist_fail_c2p)
  );

endmodule
