// Test-mode signal mux

module iex_test_mux (
  input  logic test_mode,
  input  logic functional_in,
  input  logic test_in,
  output logic mux_out
);

  assign mux_out = test_mode ? test_in : functional_in;

endmodule
