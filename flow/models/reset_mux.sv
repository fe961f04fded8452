module reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic test_select,
  output logic rst_n
);

  assign rst_n = test_select ? test_rst_n : func_rst_n;

endmodule
