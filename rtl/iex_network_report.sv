// Report pipeline of the result network

module iex_network_report
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // flush acting in this cycle, and the one acting in the next
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,
  input  logic flush_next_valid,
  input  logic [ROB_BITS-1:0] flush_next_rob,

  // granted buses
  input  logic [BUSES-1:0] grant_valid,
  input  logic [BUSES-1:0] grant_aged,
  input  logic [BUSES-1:0][TAG_BITS-1:0] grant_tag,
  input  logic [BUSES-1:0][ROB_BITS-1:0] grant_rob,

  // evictions, one per home cluster
  input  logic [CLUSTERS-1:0] evict_valid,
  input  logic [CLUSTERS-1:0] evict_aged,
  input  logic [CLUSTERS-1:0][TAG_BITS-1:0] evict_tag,
  input  logic [CLUSTERS-1:0][ROB_BITS-1:0] evict_rob,

  // reports
  output logic [BUSES-1:0] rpt_glb_valid,
  output logic [BUSES-1:0][TAG_BITS-1:0] rpt_glb_tag,
  output logic [CLUSTERS-1:0] rpt_loc_valid,
  output logic [CLUSTERS-1:0][TAG_BITS-1:0] rpt_loc_tag
);

  logic [BUSES-1:0] sent_valid_q;
  logic [BUSES-1:0] sent_aged_q;
  logic [BUSES-1:0][TAG_BITS-1:0] sent_tag_q;
  logic [BUSES-1:0][ROB_BITS-1:0] sent_rob_q;
  logic [BUSES-1:0] sent_kill;
  logic [CLUSTERS-1:0] evict_kill;

  // Drop the reports of killed operations that are not aged, with the flush that acts now and with the one
  // that acts in the next cycle, so that no report presented in the flush cycle names a killed operation.
  // Only the network knows which entries are aged, so the top passes the reports on unfiltered.
  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      sent_kill[b] = !sent_aged_q[b]
                   & ((flush_valid & rob_younger(sent_rob_q[b], flush_rob))
                   | (flush_next_valid & rob_younger(sent_rob_q[b], flush_next_rob)));
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      evict_kill[k] = !evict_aged[k]
                    & ((flush_valid & rob_younger(evict_rob[k], flush_rob))
                    | (flush_next_valid & rob_younger(evict_rob[k], flush_next_rob)));
    end
  end

  // The global report waits one cycle behind the broadcast register, until every cluster has written
  // the value. The local report leaves the cycle after the eviction.
  always_ff @(posedge clk) begin
    if (rst) begin
      sent_valid_q <= '0;
      rpt_glb_valid <= '0;
      rpt_loc_valid <= '0;
    end else begin
      sent_valid_q <= grant_valid;
      rpt_glb_valid <= sent_valid_q & ~sent_kill;
      rpt_loc_valid <= evict_valid & ~evict_kill;
    end
  end

  always_ff @(posedge clk) begin
    sent_aged_q <= grant_aged;
    sent_tag_q <= grant_tag;
    sent_rob_q <= grant_rob;
    rpt_glb_tag <= sent_tag_q;
    rpt_loc_tag <= evict_tag;
  end

endmodule
