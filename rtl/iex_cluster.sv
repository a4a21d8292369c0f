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

  // dispatch input register
  logic disp_valid_q;
  uop_t disp_uop_q;
  logic [CLUSTERS-1:0] alloc_valid_q;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] alloc_tag_q;

  // bus input register
  logic [BUSES-1:0] bus_accept;
  logic [BUSES-1:0] bus_valid_q;
  logic [BUSES-1:0][TAG_BITS-1:0] bus_tag_q;
  logic [BUSES-1:0][DATA_BITS-1:0] bus_data_q;
  logic [BUSES-1:0] bus_write;

  // live-value table
  logic [1:0] insert_src1_state;
  logic [1:0] insert_src2_state;
  logic insert_src1_allocated;
  logic insert_src2_allocated;
  logic [1:0] read_a_state;
  logic [1:0] read_b_state;

  // select in c0
  logic issue_valid;
  logic [OP_BITS-1:0] issue_op;
  logic [TAG_BITS-1:0] issue_src1_tag;
  logic [TAG_BITS-1:0] issue_src2_tag;
  logic issue_use_imm;
  logic issue_dst_valid;
  logic [TAG_BITS-1:0] issue_dst_tag;
  logic [ROB_BITS-1:0] issue_rob;
  logic [IMM_BITS-1:0] issue_imm;
  logic issue_pred_taken;
  logic read_enable;
`ifdef IEX_LOW_POWER
  logic issue_select;
  logic [1:0] issue_src1_bank;
  logic [1:0] issue_src2_bank;
  logic [1:0][2:0] read_clock_enable;
`endif

  // operand read in c1
  logic [TAG_BITS-1:0] read_a_tag;
  logic [TAG_BITS-1:0] read_b_tag;
  logic [1:0][2:0][DATA_BITS-1:0] read_data;

  // execute in c2
  logic exec_valid;
  logic [OP_BITS-1:0] exec_op;
  logic exec_dst_valid;
  logic [TAG_BITS-1:0] exec_dst_tag;
  logic [ROB_BITS-1:0] exec_rob;
  logic exec_pred_taken;
  logic [DATA_BITS-1:0] exec_operand_a;
  logic [DATA_BITS-1:0] exec_operand_b;
  logic exec_bypass_a;
  logic exec_bypass_b;
  logic [1:0] exec_live_a;
  logic [1:0] exec_live_b;

  // result register in c3
  logic result_valid;
  logic result_dst_valid;
  logic [TAG_BITS-1:0] result_dst_tag;
  logic [ROB_BITS-1:0] result_rob;
  logic [DATA_BITS-1:0] result_data;
  logic result_taken;
  logic result_mispredict;
  logic [EXC_BITS-1:0] result_exc;
  logic result_kill;
  logic result_write;

  // local macro write port
  logic sweep_write;
  logic [TAG_BITS-1:0] sweep_addr;
  logic local_write;
  logic [TAG_BITS-1:0] local_write_addr;
  logic [DATA_BITS-1:0] local_write_data;

  // register the dispatch and the allocations
  always_ff @(posedge clk) begin
    if (rst) begin
      disp_valid_q <= 1'b0;
      alloc_valid_q <= '0;
    end else begin
      disp_valid_q <= disp_valid;
      alloc_valid_q <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    disp_uop_q <= disp_uop;
    alloc_tag_q <= alloc_tag;
  end

  // accept broadcasts from other home clusters only
  always_comb begin
    for (int b = 0; b < BUSES; b++) begin
      bus_accept[b] = bus_valid[b] & (bus_home[2*b +: 2] != cluster_id);
    end
  end

  // Register the buses. A flush does not filter them here, because an aged result can carry
  // an identifier that looks younger than the survivor; the network drops killed results.
  always_ff @(posedge clk) begin
    if (rst) begin
      bus_valid_q <= '0;
    end else begin
      bus_valid_q <= bus_accept;
    end
  end

  always_ff @(posedge clk) begin
    bus_tag_q <= bus_tag;
    bus_data_q <= bus_data;
  end

  assign bus_write = bus_valid_q;

  iex_live_table u_live_table (
    .clk(clk),
    .rst(rst),
    .alloc_valid(alloc_valid_q),
    .alloc_tag(alloc_tag_q),
    .local_valid(issue_dst_valid),
    .local_tag(issue_dst_tag),
    .bus_valid(bus_valid_q),
    .bus_tag(bus_tag_q),
    .insert_src1_tag(disp_uop_q.src1_tag),
    .insert_src2_tag(disp_uop_q.src2_tag),
    .insert_src1_state(insert_src1_state),
    .insert_src2_state(insert_src2_state),
    .insert_src1_allocated(insert_src1_allocated),
    .insert_src2_allocated(insert_src2_allocated),
    .read_a_tag(read_a_tag),
    .read_b_tag(read_b_tag),
    .read_a_state(read_a_state),
    .read_b_state(read_b_state)
  );

  iex_issue_queue u_issue_queue (
    .clk(clk),
    .rst(rst),
    .insert_valid(disp_valid_q),
    .insert_uop(disp_uop_q),
    .insert_src1_state(insert_src1_state),
    .insert_src1_allocated(insert_src1_allocated),
    .insert_src2_state(insert_src2_state),
    .insert_src2_allocated(insert_src2_allocated),
    .bus_valid_q(bus_valid_q),
    .bus_tag_q(bus_tag_q),
    .bus_next_valid(bus_accept),
    .bus_next_tag(bus_tag),
    .hold(hold),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_src1_tag(issue_src1_tag),
    .issue_src2_tag(issue_src2_tag),
    .issue_use_imm(issue_use_imm),
    .issue_dst_valid(issue_dst_valid),
    .issue_dst_tag(issue_dst_tag),
    .issue_rob(issue_rob),
    .issue_imm(issue_imm),
    .issue_pred_taken(issue_pred_taken),
    .read_enable(read_enable),
`ifdef IEX_LOW_POWER
    .issue_select(issue_select),
    .issue_src1_bank(issue_src1_bank),
    .issue_src2_bank(issue_src2_bank),
`endif
    .iq_room(iq_room)
  );

`ifdef IEX_LOW_POWER
  // Enable the read clock of the one bank that each operand of the selected operation reads. An
  // immediate takes the place of operand B.
  function automatic logic [2:0] bank_select(input logic [1:0] state);
    case (state)
      LV_BUS0: return 3'b010;
      LV_BUS1: return 3'b100;
      default: return 3'b001;
    endcase
  endfunction

  assign read_clock_enable[0] = {3{issue_select}} & bank_select(issue_src1_bank);
  assign read_clock_enable[1] = {3{issue_select & ~issue_use_imm}} & bank_select(issue_src2_bank);
`endif

  iex_operand u_operand (
    .clk(clk),
    .rst(rst),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .issue_valid(issue_valid),
    .issue_op(issue_op),
    .issue_src1_tag(issue_src1_tag),
    .issue_src2_tag(issue_src2_tag),
    .issue_use_imm(issue_use_imm),
    .issue_dst_valid(issue_dst_valid),
    .issue_dst_tag(issue_dst_tag),
    .issue_rob(issue_rob),
    .issue_imm(issue_imm),
    .issue_pred_taken(issue_pred_taken),
`ifdef IEX_LOW_POWER
    .issue_select(issue_select),
    .read_clock_enable(read_clock_enable),
`endif
    .read_a_tag(read_a_tag),
    .read_b_tag(read_b_tag),
    .read_a_state(read_a_state),
    .read_b_state(read_b_state),
    .read_data(read_data),
    .write_valid({bus_write, result_write}),
    .write_tag({bus_tag_q, result_dst_tag}),
    .write_data({bus_data_q, result_data}),
    .result_write(result_valid & result_dst_valid),
    .result_tag(result_dst_tag),
    .result_data(result_data),
    .exec_valid(exec_valid),
    .exec_op(exec_op),
    .exec_dst_valid(exec_dst_valid),
    .exec_dst_tag(exec_dst_tag),
    .exec_rob(exec_rob),
    .exec_pred_taken(exec_pred_taken),
    .exec_operand_a(exec_operand_a),
    .exec_operand_b(exec_operand_b),
    .exec_bypass_a(exec_bypass_a),
    .exec_bypass_b(exec_bypass_b),
    .exec_live_a(exec_live_a),
    .exec_live_b(exec_live_b)
  );

  iex_alu u_alu (
    .clk(clk),
    .rst(rst),
    .flush_valid(flush_valid),
    .flush_rob(flush_rob),
    .exec_valid(exec_valid),
    .exec_op(exec_op),
    .exec_dst_valid(exec_dst_valid),
    .exec_dst_tag(exec_dst_tag),
    .exec_rob(exec_rob),
    .exec_pred_taken(exec_pred_taken),
    .exec_operand_a(exec_operand_a),
    .exec_operand_b(exec_operand_b),
    .exec_bypass_a(exec_bypass_a),
    .exec_bypass_b(exec_bypass_b),
    .result_valid(result_valid),
    .result_dst_valid(result_dst_valid),
    .result_dst_tag(result_dst_tag),
    .result_rob(result_rob),
    .result_data(result_data),
    .result_taken(result_taken),
    .result_mispredict(result_mispredict),
    .result_exc(result_exc)
  );

  // drop a result that this cycle's flush kills
  assign result_kill = flush_valid & rob_younger(result_rob, flush_rob);
  assign result_write = result_valid & result_dst_valid & ~result_kill;

  // Send the result to the network without the flush compare, which would run from the flush
  // input straight to an output. The network drops a killed result as it registers it.
  assign res_valid = result_valid & result_dst_valid;
  assign res_tag = result_dst_tag;
  assign res_rob = result_rob;
  assign res_data = result_data;

  // Complete every operation; the top's completion register drops those that the flush kills.
  assign cmp_valid = result_valid;
  assign cmp_rob = result_rob;
  assign cmp_taken = result_taken;
  assign cmp_mispredict = result_mispredict;
  assign cmp_exc = result_exc;

  iex_reset_sweep u_reset_sweep (
    .clk(clk),
    .rst(rst),
    .sweep_write(sweep_write),
    .sweep_addr(sweep_addr),
    .sweep_done(sweep_done)
  );

  // write zeros during the sweep, results after it
  assign local_write = sweep_write | result_write;
  assign local_write_addr = sweep_write ? sweep_addr : result_dst_tag;
  assign local_write_data = sweep_write ? '0 : result_data;

  // register files by read port
  iex_regfile u_regfile_local_a (
    .clk(clk),
`ifdef IEX_LOW_POWER
    .test_enable(scan_en),
    .read_clock_enable(read_clock_enable[0][0]),
    .write_clock_enable(local_write),
    .read_enable(read_clock_enable[0][0]),
`else
    .read_enable(read_enable),
`endif
    .read_addr(issue_src1_tag),
    .read_data(read_data[0][0]),
    .write_enable(local_write),
    .write_addr(local_write_addr),
    .write_data(local_write_data)
  );

  iex_regfile u_regfile_bus0_a (
    .clk(clk),
`ifdef IEX_LOW_POWER
    .test_enable(scan_en),
    .read_clock_enable(read_clock_enable[0][1]),
    .write_clock_enable(bus_write[0]),
    .read_enable(read_clock_enable[0][1]),
`else
    .read_enable(read_enable),
`endif
    .read_addr(issue_src1_tag),
    .read_data(read_data[0][1]),
    .write_enable(bus_write[0]),
    .write_addr(bus_tag_q[0]),
    .write_data(bus_data_q[0])
  );

  iex_regfile u_regfile_bus1_a (
    .clk(clk),
`ifdef IEX_LOW_POWER
    .test_enable(scan_en),
    .read_clock_enable(read_clock_enable[0][2]),
    .write_clock_enable(bus_write[1]),
    .read_enable(read_clock_enable[0][2]),
`else
    .read_enable(read_enable),
`endif
    .read_addr(issue_src1_tag),
    .read_data(read_data[0][2]),
    .write_enable(bus_write[1]),
    .write_addr(bus_tag_q[1]),
    .write_data(bus_data_q[1])
  );

  iex_regfile u_regfile_local_b (
    .clk(clk),
`ifdef IEX_LOW_POWER
    .test_enable(scan_en),
    .read_clock_enable(read_clock_enable[1][0]),
    .write_clock_enable(local_write),
    .read_enable(read_clock_enable[1][0]),
`else
    .read_enable(read_enable),
`endif
    .read_addr(issue_src2_tag),
    .read_data(read_data[1][0]),
    .write_enable(local_write),
    .write_addr(local_write_addr),
    .write_data(local_write_data)
  );

  iex_regfile u_regfile_bus0_b (
    .clk(clk),
`ifdef IEX_LOW_POWER
    .test_enable(scan_en),
    .read_clock_enable(read_clock_enable[1][1]),
    .write_clock_enable(bus_write[0]),
    .read_enable(read_clock_enable[1][1]),
`else
    .read_enable(read_enable),
`endif
    .read_addr(issue_src2_tag),
    .read_data(read_data[1][1]),
    .write_enable(bus_write[0]),
    .write_addr(bus_tag_q[0]),
    .write_data(bus_data_q[0])
  );

  iex_regfile u_regfile_bus1_b (
    .clk(clk),
`ifdef IEX_LOW_POWER
    .test_enable(scan_en),
    .read_clock_enable(read_clock_enable[1][2]),
    .write_clock_enable(bus_write[1]),
    .read_enable(read_clock_enable[1][2]),
`else
    .read_enable(read_enable),
`endif
    .read_addr(issue_src2_tag),
    .read_data(read_data[1][2]),
    .write_enable(bus_write[1]),
    .write_addr(bus_tag_q[1]),
    .write_data(bus_data_q[1])
  );

  // leave the chains to the layout flow
  assign scan_out = '0;

endmodule
