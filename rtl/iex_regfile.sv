// Register-file macro wrapper

module iex_regfile (
  input  logic clk,
`ifdef IEX_LOW_POWER
  input  logic test_enable,
  input  logic read_clock_enable,
  input  logic write_clock_enable,
`endif
  input  logic read_enable,
  input  logic [6:0] read_addr,
  output logic [63:0] read_data,
  input  logic write_enable,
  input  logic [6:0] write_addr,
  input  logic [63:0] write_data
);

`ifdef IEX_LOW_POWER
  logic read_clk;
  logic write_clk;

  // gate each macro clock as its leaf
  iex_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_clock_enable),
    .test_enable(test_enable),
    .gated_clk(read_clk)
  );

  iex_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_clock_enable),
    .test_enable(test_enable),
    .gated_clk(write_clk)
  );

  // check that each clock runs exactly in the cycles whose access it serves
  always_ff @(posedge clk) begin
    assert (read_enable === read_clock_enable);
    assert (write_enable === write_clock_enable);
  end
`endif

  // tie the write mask high, since every write is a whole word
  fakeregfile_128x64 u_macro (
`ifdef IEX_LOW_POWER
    .rclk(read_clk),
`else
    .rclk(clk),
`endif
    .ren_in(read_enable),
    .raddr_in(read_addr),
    .rdata_out(read_data),
`ifdef IEX_LOW_POWER
    .wclk(write_clk),
`else
    .wclk(clk),
`endif
    .wen_in(write_enable),
    .waddr_in(write_addr),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}})
  );

endmodule
