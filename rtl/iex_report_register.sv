// Report register

module iex_report_register
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // reports from the network
  input  logic [BUSES-1:0] glb_valid,
  input  logic [BUSES*TAG_BITS-1:0] glb_tag,
  input  logic [CLUSTERS-1:0] loc_valid,
  input  logic [CLUSTERS*TAG_BITS-1:0] loc_tag,

  // report ports
  output logic [BUSES-1:0] rpt_glb_valid,
  output logic [BUSES*TAG_BITS-1:0] rpt_glb_tag,
  output logic [CLUSTERS-1:0] rpt_loc_valid,
  output logic [CLUSTERS*TAG_BITS-1:0] rpt_loc_tag
);

  // The network alone drops flushed reports, because only it knows which entries are aged.
  always_ff @(posedge clk) begin
    if (rst) begin
      rpt_glb_valid <= '0;
      rpt_loc_valid <= '0;
    end else begin
      rpt_glb_valid <= glb_valid;
      rpt_loc_valid <= loc_valid;
    end
  end

  always_ff @(posedge clk) begin
    rpt_glb_tag <= glb_tag;
    rpt_loc_tag <= loc_tag;
  end

endmodule
