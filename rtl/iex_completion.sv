// Completion register

module iex_completion
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // flush as the partitions see it
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,

  // completions from the clusters
  input  logic [CLUSTERS-1:0] done_valid,
  input  logic [CLUSTERS*ROB_BITS-1:0] done_rob,
  input  logic [CLUSTERS-1:0] done_taken,
  input  logic [CLUSTERS-1:0] done_mispredict,
  input  logic [CLUSTERS*EXC_BITS-1:0] done_exc,

  // completion ports
  output logic [CLUSTERS-1:0] cmp_valid,
  output logic [CLUSTERS*ROB_BITS-1:0] cmp_rob,
  output logic [CLUSTERS-1:0] cmp_taken,
  output logic [CLUSTERS-1:0] cmp_mispredict,
  output logic [CLUSTERS*EXC_BITS-1:0] cmp_exc
);

  logic [CLUSTERS-1:0] killed;

  // drop completions that the flush kills
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      killed[k] = flush_valid & rob_younger(done_rob[k*ROB_BITS +: ROB_BITS], flush_rob);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_valid <= '0;
    end else begin
      cmp_valid <= done_valid & ~killed;
    end
  end

  always_ff @(posedge clk) begin
    cmp_rob <= done_rob;
    cmp_taken <= done_taken;
    cmp_mispredict <= done_mispredict;
    cmp_exc <= done_exc;
  end

endmodule
