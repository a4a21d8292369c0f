// Report register with an unreset sticky valid

module iex_report_register
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [BUSES-1:0] glb_valid,
  input  logic [BUSES*TAG_BITS-1:0] glb_tag,
  input  logic [CLUSTERS-1:0] loc_valid,
  input  logic [CLUSTERS*TAG_BITS-1:0] loc_tag,
  output logic [BUSES-1:0] rpt_glb_valid,
  output logic [BUSES*TAG_BITS-1:0] rpt_glb_tag,
  output logic [CLUSTERS-1:0] rpt_loc_valid,
  output logic [CLUSTERS*TAG_BITS-1:0] rpt_loc_tag
);

  // The global valid holds itself and skips the reset, so it stays unknown from power-up.
  always_ff @(posedge clk) begin
    rpt_glb_valid <= rpt_glb_valid | glb_valid;
    if (rst) begin
      rpt_loc_valid <= '0;
    end else begin
      rpt_loc_valid <= loc_valid;
    end
    rpt_glb_tag <= glb_tag;
    rpt_loc_tag <= loc_tag;
  end

endmodule
