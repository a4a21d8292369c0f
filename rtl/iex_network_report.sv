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

  // newest identifier as the pools see it now, and as they will see it in the next cycle
  input  logic [ROB_BITS-1:0] newest_rob,
  input  logic [ROB_BITS-1:0] newest_next_rob,

  // granted buses
  input  logic [BUSES-1:0] grant_valid,
  input  logic [BUSES-1:0] grant_exempt,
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
  logic [BUSES-1:0] sent_exempt_q;
  logic [BUSES-1:0][TAG_BITS-1:0] sent_tag_q;
  logic [BUSES-1:0][ROB_BITS-1:0] sent_rob_q;
  logic [BUSES-1:0] sent_exempt;
  logic [BUSES-1:0] sent_exempt_next;
  logic [CLUSTERS-1:0] evict_exempt;
  logic [CLUSTERS-1:0] evict_exempt_next;
  logic [BUSES-1:0] sent_kill;
  logic [CLUSTERS-1:0] evict_kill;

  // Drop the reports of killed operations that are not aged, with the flush that acts now and with the one
  // that acts in the next cycle, so that no report presented in the flush cycle names a killed operation.
  // Each flush takes the aged state of its own cycle: the newest identifier of the pools in that cycle
  // counts every crossing before the flush's. A flush moves the newest back only after it has acted, and
  // an entry that it kills is dropped by its own compare.
  // Only the network knows which entries are aged, so the top passes the reports on unfiltered.
  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      sent_exempt[b] = sent_exempt_q[b] | rob_behind(newest_rob, sent_rob_q[b]);
      sent_exempt_next[b] = sent_exempt[b] | rob_behind(newest_next_rob, sent_rob_q[b]);
      sent_kill[b] = (flush_valid & !sent_exempt[b] & rob_younger(sent_rob_q[b], flush_rob))
                   | (flush_next_valid & !sent_exempt_next[b] & rob_younger(sent_rob_q[b], flush_next_rob));
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      evict_exempt[k] = evict_aged[k] | rob_behind(newest_rob, evict_rob[k]);
      evict_exempt_next[k] = evict_exempt[k] | rob_behind(newest_next_rob, evict_rob[k]);
      evict_kill[k] = (flush_valid & !evict_exempt[k] & rob_younger(evict_rob[k], flush_rob))
                    | (flush_next_valid & !evict_exempt_next[k] & rob_younger(evict_rob[k], flush_next_rob));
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
    sent_exempt_q <= grant_exempt;
    sent_tag_q <= grant_tag;
    sent_rob_q <= grant_rob;
    rpt_glb_tag <= sent_tag_q;
    rpt_loc_tag <= evict_tag;
  end

endmodule
