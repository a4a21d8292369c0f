// Bound on the result pools of the network

module pool_bound
  import iex_pkg::*;
#(
  parameter int DEEPEST = 16
)
(
  input  logic clk,
  input  logic rst,
  input  logic [CLUSTERS-1:0] disp_valid,
  input  logic [CLUSTERS*NET_UOP_BITS-1:0] disp_uop,
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,
  input  logic [CLUSTERS-1:0] res_valid,
  input  logic [CLUSTERS*TAG_BITS-1:0] res_tag,
  input  logic [CLUSTERS*ROB_BITS-1:0] res_rob,
  input  logic [CLUSTERS*DATA_BITS-1:0] res_data,
  input  logic scan_en,
  input  logic [NETWORK_CHAINS-1:0] scan_in
);

  localparam int SLOTS = 19;
  localparam int LIVE_MOST = 10;
  localparam int VICTIMS_MOST = 7;

  logic [CLUSTERS-1:0] hold;
  logic [2:0][CLUSTERS-1:0] hold_history = '0;
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    hold_history <= {hold_history[1:0], hold};
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // A cluster presents a result three cycles after its select, and a held cluster selects no operation
  // with a destination. The cluster's side of this is proved by hold_contract.sv.
  always_comb begin
    assume (!(res_valid & hold_history[2]));
  end

  iex_network u_network (
    .*,
    .bus_valid(),
    .bus_tag(),
    .bus_home(),
    .bus_data(),
    .rpt_glb_valid(),
    .rpt_glb_tag(),
    .rpt_loc_valid(),
    .rpt_loc_tag(),
    .steer_error(),
    .steer_error_tag(),
    .scan_out()
  );

  for (genvar k = 0; k < CLUSTERS; k++) begin : g_pool
    logic [SLOTS-1:0] valid;
    logic [SLOTS-1:0] victim;
    logic [SLOTS-1:0] written;
    logic arriving;
    logic victim_room;
    int live_count;
    int victim_count;
    int arrivals_allowed;

    // observe the pool
    assign valid = u_network.g_queue[k].u_queue.valid_q;
    assign victim = u_network.g_queue[k].u_queue.victim_q;
    assign written = u_network.g_queue[k].u_queue.enqueue_select;
    assign arriving = u_network.g_queue[k].u_queue.in_valid;
    assign victim_room = u_network.g_queue[k].u_queue.victim_room_q;

    assign live_count = $countones(valid & ~victim);
    assign victim_count = $countones(valid & victim);

    // One arrival can still come for each of the last four cycles in which the pool's hold was low: the
    // results at the ports now and those selected in the three cycles after.
    assign arrivals_allowed = 32'(!hold[k]) + 32'(!hold_history[0][k]) + 32'(!hold_history[1][k])
                            + 32'(!hold_history[2][k]);

    // Check from the network's first reset on. The last three assertions make the bound inductive.
    always_comb begin
      if (reset_seen) begin
        pool_deepest_write: assert (written[SLOTS-1:DEEPEST+1] == '0);
        pool_deepest_held: assert (valid[SLOTS-1:DEEPEST+1] == '0);
        pool_victims: assert (victim_count <= VICTIMS_MOST);
        pool_victim_room: assert (!victim_room || victim_count < VICTIMS_MOST);
        pool_live: assert (live_count + 32'(arriving) + arrivals_allowed <= LIVE_MOST);
      end
    end
  end

endmodule
