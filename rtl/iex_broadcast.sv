// Broadcast register

module iex_broadcast
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // granted buses from the network
  input  logic [BUSES-1:0] grant_valid,
  input  logic [BUSES*TAG_BITS-1:0] grant_tag,
  input  logic [BUSES*2-1:0] grant_home,
  input  logic [BUSES*DATA_BITS-1:0] grant_data,

  // buses to every cluster
  output logic [BUSES-1:0] bus_valid,
  output logic [BUSES*TAG_BITS-1:0] bus_tag,
  output logic [BUSES*2-1:0] bus_home,
  output logic [BUSES*DATA_BITS-1:0] bus_data
);

  // The network alone drops flushed results, because only it knows which entries are aged.
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid <= '0;
    end else begin
      bus_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    bus_tag <= grant_tag;
    bus_home <= grant_home;
    bus_data <= grant_data;
  end

endmodule
