// Register-file reset sweep

module iex_reset_sweep
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  output logic sweep_write,
  output logic [TAG_BITS-1:0] sweep_addr,
  output logic sweep_done
);

  // step through every word once after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_addr <= '0;
      sweep_done <= 1'b0;
    end else if (!sweep_done) begin
      sweep_addr <= sweep_addr + 1'b1;
      sweep_done <= &sweep_addr;
    end
  end

  assign sweep_write = ~sweep_done;

endmodule
