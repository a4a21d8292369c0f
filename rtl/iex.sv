// Meionite-IEX integer execution complex

module iex
  import iex_pkg::*;
(
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // rename dispatch, one slice per cluster
  input  logic [CLUSTERS-1:0] disp_valid,
  output logic [CLUSTERS-1:0] disp_ready,
  input  logic [CLUSTERS*OP_BITS-1:0] disp_op,
  input  logic [CLUSTERS*TAG_BITS-1:0] disp_src1_tag,
  input  logic [CLUSTERS-1:0] disp_src1_ready,
  input  logic [CLUSTERS*TAG_BITS-1:0] disp_src2_tag,
  input  logic [CLUSTERS-1:0] disp_src2_ready,
  input  logic [CLUSTERS-1:0] disp_use_imm,
  input  logic [CLUSTERS-1:0] disp_dst_valid,
  input  logic [CLUSTERS*TAG_BITS-1:0] disp_dst_tag,
  input  logic [CLUSTERS*ROB_BITS-1:0] disp_rob,
  input  logic [CLUSTERS*IMM_BITS-1:0] disp_imm,
  input  logic [CLUSTERS-1:0] disp_pred_taken,
  input  logic disp_flush_valid,
  input  logic [ROB_BITS-1:0] disp_flush_rob,

  // report to rename
  output logic [BUSES-1:0] rpt_glb_valid,
  output logic [BUSES*TAG_BITS-1:0] rpt_glb_tag,
  output logic [CLUSTERS-1:0] rpt_loc_valid,
  output logic [CLUSTERS*TAG_BITS-1:0] rpt_loc_tag,

  // completion to the reorder buffer
  output logic [CLUSTERS-1:0] cmp_valid,
  output logic [CLUSTERS*ROB_BITS-1:0] cmp_rob,
  output logic [CLUSTERS-1:0] cmp_taken,
  output logic [CLUSTERS-1:0] cmp_mispredict,
  output logic [CLUSTERS*EXC_BITS-1:0] cmp_exc,

  // AHB-Lite slave
  input  logic ahb_hclk,
  input  logic ahb_hresetn,
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

  // resets
  logic rst_ahead;
  logic rst_top;
  logic rst_network;
  logic [CLUSTERS-1:0] rst_cluster;
  logic rst_ahb;

  // dispatch register
  logic [CLUSTERS-1:0] uop_valid;
  uop_t [CLUSTERS-1:0] uop;
  logic [CLUSTERS-1:0] alloc_valid;
  logic [CLUSTERS*TAG_BITS-1:0] alloc_tag;
  logic [CLUSTERS*NET_UOP_BITS-1:0] net_uop;
  logic flush_early_valid;
  logic [ROB_BITS-1:0] flush_early_rob;
  logic flush_valid;
  logic [ROB_BITS-1:0] flush_rob;
  logic flush_taken;

  // cluster outputs
  logic [CLUSTERS-1:0] res_valid;
  logic [CLUSTERS*TAG_BITS-1:0] res_tag;
  logic [CLUSTERS*ROB_BITS-1:0] res_rob;
  logic [CLUSTERS*DATA_BITS-1:0] res_data;
  logic [CLUSTERS-1:0] done_valid;
  logic [CLUSTERS*ROB_BITS-1:0] done_rob;
  logic [CLUSTERS-1:0] done_taken;
  logic [CLUSTERS-1:0] done_mispredict;
  logic [CLUSTERS*EXC_BITS-1:0] done_exc;
  logic [CLUSTERS-1:0] iq_room;
  logic [CLUSTERS-1:0] sweep_done;

  // network outputs
  logic [CLUSTERS-1:0] hold;
  logic [BUSES-1:0] grant_valid;
  logic [BUSES*TAG_BITS-1:0] grant_tag;
  logic [BUSES*2-1:0] grant_home;
  logic [BUSES*DATA_BITS-1:0] grant_data;
  logic [BUSES-1:0] glb_valid;
  logic [BUSES*TAG_BITS-1:0] glb_tag;
  logic [CLUSTERS-1:0] loc_valid;
  logic [CLUSTERS*TAG_BITS-1:0] loc_tag;
  logic [CLUSTERS-1:0] steer_error;
  logic [CLUSTERS*TAG_BITS-1:0] steer_error_tag;

  // broadcast register
  logic [BUSES-1:0] bus_valid;
  logic [BUSES*TAG_BITS-1:0] bus_tag;
  logic [BUSES*2-1:0] bus_home;
  logic [BUSES*DATA_BITS-1:0] bus_data;

  // configuration crossing
  logic request;
  logic [3:0] request_index;
  logic request_write;
  logic [1:0] request_wdata;
  logic acknowledge;
  logic core_down;
  logic [31:0] answer_rdata;
  logic counter_enable;
  logic counter_clear;
  logic [6:0][15:0] count_low;
  logic [6:0][15:0] count_high;
  logic [6:0] count_carry;

  // reset distribution
  iex_reset_core u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .scan_mode(scan_mode),
    .rst_ahead(rst_ahead),
    .rst_top(rst_top),
    .rst_network(rst_network),
    .rst_cluster(rst_cluster)
  );

  iex_reset_ahb u_ahb_reset (
    .ahb_hclk(ahb_hclk),
    .ahb_hresetn(ahb_hresetn),
    .scan_mode(scan_mode),
    .rst_ahb(rst_ahb)
  );

  // dispatch and flush
  iex_dispatch u_dispatch (
    .clk(clk),
    .rst(rst_top),
    .rst_ahead(rst_ahead),
    .disp_valid(disp_valid),
    .disp_ready(disp_ready),
    .disp_op(disp_op),
    .disp_src1_tag(disp_src1_tag),
    .disp_src1_ready(disp_src1_ready),
    .disp_src2_tag(disp_src2_tag),
    .disp_src2_ready(disp_src2_ready),
    .disp_use_imm(disp_use_imm),
    .disp_dst_valid(disp_dst_valid),
    .disp_dst_tag(disp_dst_tag),
    .disp_rob(disp_rob),
    .disp_imm(disp_imm),
    .disp_pred_taken(disp_pred_taken),
    .disp_flush_valid(disp_flush_valid),
    .disp_flush_rob(disp_flush_rob),
    .sweep_done(sweep_done),
    .iq_room(iq_room),
    .uop_valid(uop_valid),
    .uop(uop),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .net_uop(net_uop),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .flush_early_valid(flush_early_valid),
    .flush_early_rob(flush_early_rob),
    .flush_taken(flush_taken)
  );

  // cluster 0
  iex_cluster u_cluster0 (
    .clk(clk),
    .rst(rst_cluster[0]),
    .cluster_id(2'd0),
    .disp_valid(uop_valid[0]),
    .disp_uop(uop[0]),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .bus_valid(bus_valid),
    .bus_tag(bus_tag),
    .bus_home(bus_home),
    .bus_data(bus_data),
    .hold(hold[0]),
    .res_valid(res_valid[0]),
    .res_tag(res_tag[0*TAG_BITS +: TAG_BITS]),
    .res_rob(res_rob[0*ROB_BITS +: ROB_BITS]),
    .res_data(res_data[0*DATA_BITS +: DATA_BITS]),
    .cmp_valid(done_valid[0]),
    .cmp_rob(done_rob[0*ROB_BITS +: ROB_BITS]),
    .cmp_taken(done_taken[0]),
    .cmp_mispredict(done_mispredict[0]),
    .cmp_exc(done_exc[0*EXC_BITS +: EXC_BITS]),
    .iq_room(iq_room[0]),
    .sweep_done(sweep_done[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  // cluster 1
  iex_cluster u_cluster1 (
    .clk(clk),
    .rst(rst_cluster[1]),
    .cluster_id(2'd1),
    .disp_valid(uop_valid[1]),
    .disp_uop(uop[1]),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .bus_valid(bus_valid),
    .bus_tag(bus_tag),
    .bus_home(bus_home),
    .bus_data(bus_data),
    .hold(hold[1]),
    .res_valid(res_valid[1]),
    .res_tag(res_tag[1*TAG_BITS +: TAG_BITS]),
    .res_rob(res_rob[1*ROB_BITS +: ROB_BITS]),
    .res_data(res_data[1*DATA_BITS +: DATA_BITS]),
    .cmp_valid(done_valid[1]),
    .cmp_rob(done_rob[1*ROB_BITS +: ROB_BITS]),
    .cmp_taken(done_taken[1]),
    .cmp_mispredict(done_mispredict[1]),
    .cmp_exc(done_exc[1*EXC_BITS +: EXC_BITS]),
    .iq_room(iq_room[1]),
    .sweep_done(sweep_done[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  // cluster 2
  iex_cluster u_cluster2 (
    .clk(clk),
    .rst(rst_cluster[2]),
    .cluster_id(2'd2),
    .disp_valid(uop_valid[2]),
    .disp_uop(uop[2]),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .bus_valid(bus_valid),
    .bus_tag(bus_tag),
    .bus_home(bus_home),
    .bus_data(bus_data),
    .hold(hold[2]),
    .res_valid(res_valid[2]),
    .res_tag(res_tag[2*TAG_BITS +: TAG_BITS]),
    .res_rob(res_rob[2*ROB_BITS +: ROB_BITS]),
    .res_data(res_data[2*DATA_BITS +: DATA_BITS]),
    .cmp_valid(done_valid[2]),
    .cmp_rob(done_rob[2*ROB_BITS +: ROB_BITS]),
    .cmp_taken(done_taken[2]),
    .cmp_mispredict(done_mispredict[2]),
    .cmp_exc(done_exc[2*EXC_BITS +: EXC_BITS]),
    .iq_room(iq_room[2]),
    .sweep_done(sweep_done[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  // cluster 3
  iex_cluster u_cluster3 (
    .clk(clk),
    .rst(rst_cluster[3]),
    .cluster_id(2'd3),
    .disp_valid(uop_valid[3]),
    .disp_uop(uop[3]),
    .alloc_valid(alloc_valid),
    .alloc_tag(alloc_tag),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .bus_valid(bus_valid),
    .bus_tag(bus_tag),
    .bus_home(bus_home),
    .bus_data(bus_data),
    .hold(hold[3]),
    .res_valid(res_valid[3]),
    .res_tag(res_tag[3*TAG_BITS +: TAG_BITS]),
    .res_rob(res_rob[3*ROB_BITS +: ROB_BITS]),
    .res_data(res_data[3*DATA_BITS +: DATA_BITS]),
    .cmp_valid(done_valid[3]),
    .cmp_rob(done_rob[3*ROB_BITS +: ROB_BITS]),
    .cmp_taken(done_taken[3]),
    .cmp_mispredict(done_mispredict[3]),
    .cmp_exc(done_exc[3*EXC_BITS +: EXC_BITS]),
    .iq_room(iq_room[3]),
    .sweep_done(sweep_done[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // result network
  iex_network u_network (
    .clk(clk),
    .rst(rst_network),
    .disp_valid(uop_valid),
    .disp_uop(net_uop),
    .flush_valid(flush_early_valid),
    .flush_rob(flush_early_rob),
    .res_valid(res_valid),
    .res_tag(res_tag),
    .res_rob(res_rob),
    .res_data(res_data),
    .hold(hold),
    .bus_valid(grant_valid),
    .bus_tag(grant_tag),
    .bus_home(grant_home),
    .bus_data(grant_data),
    .rpt_glb_valid(glb_valid),
    .rpt_glb_tag(glb_tag),
    .rpt_loc_valid(loc_valid),
    .rpt_loc_tag(loc_tag),
    .steer_error(steer_error),
    .steer_error_tag(steer_error_tag),
    .scan_en(scan_en),
    .scan_in(scan_in[24:16]),
    .scan_out(scan_out[24:16])
  );

  // broadcast to the clusters
  iex_broadcast u_broadcast (
    .clk(clk),
    .rst(rst_top),
    .grant_valid(grant_valid),
    .grant_tag(grant_tag),
    .grant_home(grant_home),
    .grant_data(grant_data),
    .bus_valid(bus_valid),
    .bus_tag(bus_tag),
    .bus_home(bus_home),
    .bus_data(bus_data)
  );

  // completion to the reorder buffer
  iex_completion u_completion (
    .clk(clk),
    .rst(rst_top),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .done_valid(done_valid),
    .done_rob(done_rob),
    .done_taken(done_taken),
    .done_mispredict(done_mispredict),
    .done_exc(done_exc),
    .cmp_valid(cmp_valid),
    .cmp_rob(cmp_rob),
    .cmp_taken(cmp_taken),
    .cmp_mispredict(cmp_mispredict),
    .cmp_exc(cmp_exc)
  );

  // report to rename
  iex_report_register u_report (
    .clk(clk),
    .rst(rst_top),
    .glb_valid(glb_valid),
    .glb_tag(glb_tag),
    .loc_valid(loc_valid),
    .loc_tag(loc_tag),
    .rpt_glb_valid(rpt_glb_valid),
    .rpt_glb_tag(rpt_glb_tag),
    .rpt_loc_valid(rpt_loc_valid),
    .rpt_loc_tag(rpt_loc_tag)
  );

  // AHB-Lite slave
  iex_ahb_slave u_ahb_slave (
    .ahb_hclk(ahb_hclk),
    .rst(rst_ahb),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .core_down(core_down),
    .answer_rdata(answer_rdata)
  );

  // configuration registers
  iex_config u_config (
    .clk(clk),
    .rst(rst_top),
    .request(request),
    .request_index(request_index),
    .request_write(request_write),
    .request_wdata(request_wdata),
    .acknowledge(acknowledge),
    .core_down(core_down),
    .answer_rdata(answer_rdata),
    .sweep_done(sweep_done),
    .steer_error(steer_error),
    .steer_error_tag(steer_error_tag),
    .count_low(count_low),
    .count_high(count_high),
    .count_carry(count_carry),
    .counter_enable(counter_enable),
    .counter_clear(counter_clear)
  );

  // event counters
  iex_counters u_counters (
    .clk(clk),
    .rst(rst_top),
    .enable(counter_enable),
    .clear(counter_clear),
    .result_written(res_valid),
    .broadcast(bus_valid),
    .local_report(rpt_loc_valid),
    .steer_error(steer_error),
    .dispatch(uop_valid),
    .hold(|hold),
    .flush(flush_taken),
    .count_low(count_low),
    .count_high(count_high),
    .count_carry(count_carry)
  );

  // The top's own chains are stitched in the layout flow.
  assign scan_out[SCAN_CHAINS-1:25] = '0;

endmodule
