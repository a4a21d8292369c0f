// AHB-domain reset

module iex_reset_ahb (
  input  logic ahb_hclk,
  input  logic ahb_hresetn,
  input  logic scan_mode,
  output logic rst_ahb
);

  logic synced_n;
  logic selected_n;

  // synchronize the raw reset
  iex_sync u_sync (
    .clk(ahb_hclk),
    .async_in(ahb_hresetn),
    .sync_out(synced_n)
  );

  // let the tester drive the reset in scan mode
  iex_test_mux u_test_mux (
    .test_mode(scan_mode),
    .functional_in(synced_n),
    .test_in(ahb_hresetn),
    .mux_out(selected_n)
  );

  // register the reset for the slave
  always_ff @(posedge ahb_hclk) begin
    rst_ahb <= ~selected_n;
  end

endmodule
