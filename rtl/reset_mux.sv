module reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic test_select,
  output logic rst_n
);

  // a library mux, so that the select's change with both inputs high cannot glitch the reset it drives
  sg13g2_mux2_2 u_cell (
    .A0 (func_rst_n),
    .A1 (test_rst_n),
    .S  (test_select),
    .X  (rst_n)
  );

endmodule
