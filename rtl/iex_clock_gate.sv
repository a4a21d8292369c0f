// Clock gate wrapper

module iex_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_gate (
    .CLK(clk),
    .ENA(enable),
    .SE(test_enable),
    .GCLK(gated_clk)
  );

  // check that the gated clock rises only in a cycle that enables it
  always_ff @(posedge gated_clk) begin
    assert (enable !== 1'b0 || test_enable !== 1'b0);
  end

endmodule
