// Result network partition

module iex_network
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // dispatch of all four slices, from the top's dispatch register
  input  logic [CLUSTERS-1:0] disp_valid,
  input  logic [CLUSTERS*NET_UOP_BITS-1:0] disp_uop,

  // flush from the top's first flush register, one cycle ahead; registered here to act with the clusters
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
  output logic [BUSES*DATA_BITS-1:0] bus_data,

  // reports, into the top's report register
  output logic [BUSES-1:0] rpt_glb_valid,
  output logic [BUSES*TAG_BITS-1:0] rpt_glb_tag,
  output logic [CLUSTERS-1:0] rpt_loc_valid,
  output logic [CLUSTERS*TAG_BITS-1:0] rpt_loc_tag,

  // steering errors, one pulse per dispatch slice
  output logic [CLUSTERS-1:0] steer_error,
  output logic [CLUSTERS*TAG_BITS-1:0] steer_error_tag,

  // scan
  input  logic scan_en,
  input  logic [NETWORK_CHAINS-1:0] scan_in,
  output logic [NETWORK_CHAINS-1:0] scan_out
);

  localparam int LIVE_ENTRIES = 12;
  localparam int VICTIM_ENTRIES = 7;
  localparam int UNDEMANDED_LIMIT = 4;
  localparam int HOLD_LIMIT = 6;
  localparam int REVIVAL_WINDOW = 6;
  localparam int SOURCES = 2 * CLUSTERS;

  // Input registers. The flush and the newest identifier are registered once for each queue, and the flush
  // once more for the grant, so that each copy drives a small load.
  logic [CLUSTERS-1:0] disp_valid_q;
  net_uop_t [CLUSTERS-1:0] disp_uop_q;
  logic flush_valid_q;
  logic [ROB_BITS-1:0] flush_rob_q;
  logic [CLUSTERS-1:0] queue_flush_valid_q;
  logic [CLUSTERS-1:0][ROB_BITS-1:0] queue_flush_rob_q;
  logic grant_flush_valid_q;
  logic [ROB_BITS-1:0] grant_flush_rob_q;
  logic [CLUSTERS-1:0] in_valid_q;
  logic [CLUSTERS-1:0] in_demanded_q;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] in_tag_q;
  logic [CLUSTERS-1:0][ROB_BITS-1:0] in_rob_q;
  logic [CLUSTERS-1:0][DATA_BITS-1:0] in_data_q;
  logic [ROB_BITS-1:0] newest_q;
  logic [CLUSTERS-1:0][ROB_BITS-1:0] queue_newest_q;

  logic [CLUSTERS-1:0][ROB_BITS-1:0] res_rob_slice;
  logic [CLUSTERS-1:0] res_live;
  logic [ROB_BITS-1:0] newest_next;

  // demands
  net_uop_t [CLUSTERS-1:0] disp_uop_slice;
  logic [SOURCES-1:0] demand_valid;
  logic [SOURCES-1:0][TAG_BITS-1:0] demand_tag;
  logic [CLUSTERS-1:0][SOURCES-1:0] queue_demand;
  logic [CLUSTERS-1:0][SOURCES-1:0] queue_held_q;
  logic [SOURCES-1:0] held;
  logic [CLUSTERS-1:0] alloc_valid;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] alloc_tag;

  // tag table
  logic [CLUSTERS-1:0] res_demanded;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] error_tag;

  // queues and grant
  logic [CLUSTERS-1:0] head_valid;
  logic [CLUSTERS-1:0] head_demanded;
  logic [CLUSTERS-1:0] head_aged;
  logic [CLUSTERS-1:0] head_exempt;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] head_tag;
  logic [CLUSTERS-1:0][ROB_BITS-1:0] head_rob;
  logic [CLUSTERS-1:0][DATA_BITS-1:0] head_data;
  logic [CLUSTERS-1:0] granted;
  logic [CLUSTERS-1:0] evict_valid;
  logic [CLUSTERS-1:0] evict_aged;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] evict_tag;
  logic [CLUSTERS-1:0][ROB_BITS-1:0] evict_rob;
  logic [BUSES-1:0] grant_valid;
  logic [BUSES-1:0] grant_exempt;
  logic [BUSES-1:0][TAG_BITS-1:0] grant_tag;
  logic [BUSES-1:0][1:0] grant_home;
  logic [BUSES-1:0][ROB_BITS-1:0] grant_rob;
  logic [BUSES-1:0][DATA_BITS-1:0] grant_data;
  logic [BUSES-1:0][TAG_BITS-1:0] report_glb_tag;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] report_loc_tag;

  // Drop killed results as the input register captures them, with the flush that acts in the next cycle
  // and with the one acting now, since the clusters may still present a killed result in the flush cycle.
  // The register then never holds a killed result when the flush acts.
  assign res_rob_slice = res_rob;

  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      res_live[k] = res_valid[k]
                  & !(flush_valid & rob_younger(res_rob_slice[k], flush_rob))
                  & !(flush_valid_q & rob_younger(res_rob_slice[k], flush_rob_q));
    end
  end

  // track the newest dispatched identifier, moved back by a flush
  always_comb begin
    newest_next = newest_q;
    if (flush_valid_q) begin
      newest_next = flush_rob_q;
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      if (disp_valid_q[c]) begin
        newest_next = disp_uop_q[c].rob;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid_q <= '0;
      flush_valid_q <= 1'b0;
      queue_flush_valid_q <= '0;
      grant_flush_valid_q <= 1'b0;
      in_valid_q <= '0;
      newest_q <= '0;
      queue_newest_q <= '0;
    end else begin
      disp_valid_q <= disp_valid;
      flush_valid_q <= flush_valid;
      queue_flush_valid_q <= {CLUSTERS{flush_valid}};
      grant_flush_valid_q <= flush_valid;
      in_valid_q <= res_live;
      newest_q <= newest_next;
      queue_newest_q <= {CLUSTERS{newest_next}};
    end
  end

  always_ff @(posedge clk) begin
    disp_uop_q <= disp_uop;
    flush_rob_q <= flush_rob;
    queue_flush_rob_q <= {CLUSTERS{flush_rob}};
    grant_flush_rob_q <= flush_rob;
    in_demanded_q <= res_demanded;
    in_tag_q <= res_tag;
    in_rob_q <= res_rob;
    in_data_q <= res_data;
  end

  // List the sources of the dispatch that acts in the next cycle which wait for a value. The queues match
  // them a cycle ahead against the other clusters' results.
  assign disp_uop_slice = disp_uop;

  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      demand_tag[2 * c] = disp_uop_slice[c].src1_tag;
      demand_tag[2 * c + 1] = disp_uop_slice[c].src2_tag;
      demand_valid[2 * c] = disp_valid[c] & !disp_uop_slice[c].src1_ready;
      demand_valid[2 * c + 1] = disp_valid[c] & !disp_uop_slice[c].src2_ready & !disp_uop_slice[c].use_imm;
    end
    for (int k = 0; k < CLUSTERS; k++) begin
      for (int s = 0; s < SOURCES; s++) begin
        queue_demand[k][s] = demand_valid[s] & (s / 2 != k);
      end
    end
  end

  assign held = queue_held_q[0] | queue_held_q[1] | queue_held_q[2] | queue_held_q[3];

  // allocations that act in the next cycle
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      alloc_valid[c] = disp_valid[c] & disp_uop_slice[c].dst_valid;
      alloc_tag[c] = disp_uop_slice[c].dst_tag;
    end
  end

  // tag table
  iex_tag_table #(
    .SOURCES(SOURCES)
  ) u_tag_table (
    .clk(clk),
    .rst(rst),
    .disp_valid(disp_valid_q),
    .disp_uop(disp_uop_q),
    .lookup_held(held),
    .arrive_tag(res_tag),
    .arrive_demand_valid(queue_demand),
    .arrive_demand_tag(demand_tag),
    .arrive_demanded(res_demanded),
    .evict_valid(rpt_loc_valid),
    .evict_tag(report_loc_tag),
    .grant_valid(granted),
    .grant_tag(head_tag),
    .steer_error(steer_error),
    .steer_error_tag(error_tag)
  );

  assign steer_error_tag = error_tag;

  // one result queue per home cluster
  for (genvar k = 0; k < CLUSTERS; k++) begin : g_queue
    iex_result_queue #(
      .LIVE_ENTRIES(LIVE_ENTRIES),
      .VICTIM_ENTRIES(VICTIM_ENTRIES),
      .UNDEMANDED_LIMIT(UNDEMANDED_LIMIT),
      .HOLD_LIMIT(HOLD_LIMIT),
      .WINDOW(REVIVAL_WINDOW),
      .SOURCES(SOURCES)
    ) u_queue (
      .clk(clk),
      .rst(rst),
      .in_valid(in_valid_q[k]),
      .in_tag(in_tag_q[k]),
      .in_rob(in_rob_q[k]),
      .in_data(in_data_q[k]),
      .in_demanded(in_demanded_q[k]),
      .demand_valid(queue_demand[k]),
      .demand_tag(demand_tag),
      .demand_held_q(queue_held_q[k]),
      .alloc_valid(alloc_valid),
      .alloc_tag(alloc_tag),
      .newest_rob(queue_newest_q[k]),
      .flush_valid(queue_flush_valid_q[k]),
      .flush_rob(queue_flush_rob_q[k]),
      .head_valid(head_valid[k]),
      .head_demanded(head_demanded[k]),
      .head_aged(head_aged[k]),
      .head_exempt(head_exempt[k]),
      .head_tag(head_tag[k]),
      .head_rob(head_rob[k]),
      .head_data(head_data[k]),
      .granted(granted[k]),
      .evict_valid(evict_valid[k]),
      .evict_aged(evict_aged[k]),
      .evict_tag(evict_tag[k]),
      .evict_rob(evict_rob[k]),
      .hold(hold[k])
    );
  end

  // grant of the two buses
  iex_grant u_grant (
    .flush_valid(grant_flush_valid_q),
    .flush_rob(grant_flush_rob_q),
    .head_valid(head_valid),
    .head_demanded(head_demanded),
    .head_aged(head_aged),
    .head_exempt(head_exempt),
    .head_tag(head_tag),
    .head_rob(head_rob),
    .head_data(head_data),
    .granted(granted),
    .bus_valid(grant_valid),
    .bus_exempt(grant_exempt),
    .bus_tag(grant_tag),
    .bus_home(grant_home),
    .bus_rob(grant_rob),
    .bus_data(grant_data)
  );

  assign bus_valid = grant_valid;
  assign bus_tag = grant_tag;
  assign bus_home = grant_home;
  assign bus_data = grant_data;

  // reports
  iex_network_report u_report (
    .clk(clk),
    .rst(rst),
    .flush_valid(flush_valid_q),
    .flush_rob(flush_rob_q),
    .flush_next_valid(flush_valid),
    .flush_next_rob(flush_rob),
    .newest_rob(newest_q),
    .newest_next_rob(newest_next),
    .grant_valid(grant_valid),
    .grant_exempt(grant_exempt),
    .grant_tag(grant_tag),
    .grant_rob(grant_rob),
    .evict_valid(evict_valid),
    .evict_aged(evict_aged),
    .evict_tag(evict_tag),
    .evict_rob(evict_rob),
    .rpt_glb_valid(rpt_glb_valid),
    .rpt_glb_tag(report_glb_tag),
    .rpt_loc_valid(rpt_loc_valid),
    .rpt_loc_tag(report_loc_tag)
  );

  assign rpt_glb_tag = report_glb_tag;
  assign rpt_loc_tag = report_loc_tag;

  // Scan chains are stitched in the layout, so the RTL ties them off.
  logic scan_unused;
  assign scan_unused = scan_en ^ (^scan_in);
  assign scan_out = '0;

endmodule
