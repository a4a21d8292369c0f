// Core-domain reset distribution

module iex_reset_core
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_ahead,
  output logic rst_top,
  output logic rst_network,
  output logic [CLUSTERS-1:0] rst_cluster
);

  logic synced_n;
  logic selected_n;
  logic pipe_first;
  logic pipe_second;

  // synchronize the raw reset
  iex_sync u_sync (
    .clk(clk),
    .async_in(rst_n),
    .sync_out(synced_n)
  );

  // let the tester drive the reset in scan mode
  iex_test_mux u_test_mux (
    .test_mode(scan_mode),
    .functional_in(synced_n),
    .test_in(rst_n),
    .mux_out(selected_n)
  );

  // carry the reset towards the partitions
  always_ff @(posedge clk) begin
    pipe_first <= ~selected_n;
    pipe_second <= pipe_first;
  end

  // one reset register per partition and one for the top
  always_ff @(posedge clk) begin
    rst_top <= pipe_second;
    rst_network <= pipe_second;
    rst_cluster <= {CLUSTERS{pipe_second}};
  end

  // The dispatch port closes one cycle ahead of the reset so that nothing crosses in a reset cycle.
  assign rst_ahead = pipe_second;

endmodule
