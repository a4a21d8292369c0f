// Result network partition

module iex_network
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // dispatch of all four slices, from the top's dispatch register
  input  logic [CLUSTERS-1:0] disp_valid,
  input  logic [CLUSTERS*NET_UOP_BITS-1:0] disp_uop,

  // flush, from the top's flush register
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,

  // results from the four clusters
  input  logic [CLUSTERS-1:0] res_valid,
  input  logic [CLUSTERS*TAG_BITS-1:0] res_tag,
  input  logic [CLUSTERS*ROB_BITS-1:0] res_rob,
  input  logic [CLUSTERS*DATA_BITS-1:0] res_data,

  // issue holdback, one bit per home cluster
  output logic [CLUSTERS-1:0] hold,

  // granted buses, into the top's broadcast stage
  output logic [BUSES-1:0] bus_valid,
  output logic [BUSES*TAG_BITS-1:0] bus_tag,
  output logic [BUSES*2-1:0] bus_home,
  output logic [BUSES*ROB_BITS-1:0] bus_rob,
  output logic [BUSES*DATA_BITS-1:0] bus_data,

  // reports, into the top's report register
  output logic [BUSES-1:0] rpt_glb_valid,
  output logic [BUSES*TAG_BITS-1:0] rpt_glb_tag,
  output logic [BUSES*ROB_BITS-1:0] rpt_glb_rob,
  output logic [CLUSTERS-1:0] rpt_loc_valid,
  output logic [CLUSTERS*TAG_BITS-1:0] rpt_loc_tag,
  output logic [CLUSTERS*ROB_BITS-1:0] rpt_loc_rob,

  // steering errors, one pulse per dispatch slice
  output logic [CLUSTERS-1:0] steer_error,
  output logic [CLUSTERS*TAG_BITS-1:0] steer_error_tag,

  // scan
  input  logic scan_en,
  input  logic [NETWORK_CHAINS-1:0] scan_in,
  output logic [NETWORK_CHAINS-1:0] scan_out
);

endmodule
