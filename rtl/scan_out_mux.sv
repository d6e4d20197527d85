module scan_out_mux (
  input  logic func_data,
  input  logic select,
  output logic data_out
);

  logic scan_data;

  // the scan stitch moves A1 from this tie to the chain's last flop
  sg13g2_tielo u_tie (
    .L_LO (scan_data)
  );

  sg13g2_mux2_2 u_cell (
    .A0 (func_data),
    .A1 (scan_data),
    .S  (select),
    .X  (data_out)
  );

endmodule
