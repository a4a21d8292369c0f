// Execution cluster partition

module iex_cluster
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] cluster_id,

  // dispatch for this cluster, from the top's dispatch register
  input  logic disp_valid,
  input  logic [UOP_BITS-1:0] disp_uop,

  // allocations of all four slices in the same cycle, own slice included
  input  logic [CLUSTERS-1:0] alloc_valid,
  input  logic [CLUSTERS*TAG_BITS-1:0] alloc_tag,

  // flush, from the top's flush register
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,

  // global buses, from the top's broadcast stage
  input  logic [BUSES-1:0] bus_valid,
  input  logic [BUSES*TAG_BITS-1:0] bus_tag,
  input  logic [BUSES*2-1:0] bus_home,
  input  logic [BUSES*ROB_BITS-1:0] bus_rob,
  input  logic [BUSES*DATA_BITS-1:0] bus_data,

  // issue holdback from the network
  input  logic hold,

  // result to the network
  output logic res_valid,
  output logic [TAG_BITS-1:0] res_tag,
  output logic [ROB_BITS-1:0] res_rob,
  output logic [DATA_BITS-1:0] res_data,

  // completion record
  output logic cmp_valid,
  output logic [ROB_BITS-1:0] cmp_rob,
  output logic cmp_taken,
  output logic cmp_mispredict,
  output logic [EXC_BITS-1:0] cmp_exc,

  // dispatch flow control and reset sweep
  output logic iq_room,
  output logic sweep_done,

  // scan
  input  logic scan_en,
  input  logic [CLUSTER_CHAINS-1:0] scan_in,
  output logic [CLUSTER_CHAINS-1:0] scan_out
);

endmodule
