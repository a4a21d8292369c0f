// Cluster results under the holdback

module hold_contract
  import iex_pkg::*;
#(
  parameter int LAG = 3
)
(
  input  logic clk,
  input  logic rst,
  input  logic [1:0] cluster_id,
  input  logic disp_valid,
  input  logic [UOP_BITS-1:0] disp_uop,
  input  logic [CLUSTERS-1:0] alloc_valid,
  input  logic [CLUSTERS*TAG_BITS-1:0] alloc_tag,
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,
  input  logic [BUSES-1:0] bus_valid,
  input  logic [BUSES*TAG_BITS-1:0] bus_tag,
  input  logic [BUSES*2-1:0] bus_home,
  input  logic [BUSES*DATA_BITS-1:0] bus_data,
  input  logic hold,
  input  logic scan_en,
  input  logic [CLUSTER_CHAINS-1:0] scan_in
);

  logic res_valid;
  logic [LAG-1:0] hold_history;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    hold_history <= {hold_history[LAG-2:0], hold};
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // check from the cluster's first reset on
  always_comb begin
    if (reset_seen) begin
      result_after_hold: assert (!(res_valid && hold_history[LAG-1]));
    end
  end

  iex_cluster u_cluster (
    .*,
    .res_tag(),
    .res_rob(),
    .res_data(),
    .cmp_valid(),
    .cmp_rob(),
    .cmp_taken(),
    .cmp_mispredict(),
    .cmp_exc(),
    .iq_room(),
    .sweep_done(),
    .scan_out()
  );

endmodule
