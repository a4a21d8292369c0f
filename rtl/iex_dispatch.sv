// Dispatch and flush registers

module iex_dispatch
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic rst_ahead,

  // rename links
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

  // flow control from the clusters
  input  logic [CLUSTERS-1:0] sweep_done,
  input  logic [CLUSTERS-1:0] iq_room,

  // registered dispatch
  output logic [CLUSTERS-1:0] uop_valid,
  output uop_t [CLUSTERS-1:0] uop,
  output logic [CLUSTERS-1:0] alloc_valid,
  output logic [CLUSTERS*TAG_BITS-1:0] alloc_tag,
  output logic [CLUSTERS*NET_UOP_BITS-1:0] net_uop,

  // flush as the partitions see it
  output logic flush_valid,
  output logic [ROB_BITS-1:0] flush_rob,

  // flush one cycle ahead, for the network, which registers it once more
  output logic flush_early_valid,
  output logic [ROB_BITS-1:0] flush_early_rob,

  // registered flush crossing, for the counters
  output logic flush_taken
);

  logic ready;
  uop_t [CLUSTERS-1:0] uop_in;
  logic flush_first_valid;
  logic [ROB_BITS-1:0] flush_first_rob;

  // assemble each slice
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      uop_in[k].op = disp_op[k*OP_BITS +: OP_BITS];
      uop_in[k].src1_tag = disp_src1_tag[k*TAG_BITS +: TAG_BITS];
      uop_in[k].src1_ready = disp_src1_ready[k];
      uop_in[k].src2_tag = disp_src2_tag[k*TAG_BITS +: TAG_BITS];
      uop_in[k].src2_ready = disp_src2_ready[k];
      uop_in[k].use_imm = disp_use_imm[k];
      uop_in[k].dst_valid = disp_dst_valid[k];
      uop_in[k].dst_tag = disp_dst_tag[k*TAG_BITS +: TAG_BITS];
      uop_in[k].rob = disp_rob[k*ROB_BITS +: ROB_BITS];
      uop_in[k].imm = disp_imm[k*IMM_BITS +: IMM_BITS];
      uop_in[k].pred_taken = disp_pred_taken[k];
    end
  end

  // ready for the next cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b0;
    end else begin
      ready <= ~rst_ahead & (&sweep_done) & (&iq_room);
    end
  end

  // One register drives every link, so a group crosses whole or not at all.
  assign disp_ready = {CLUSTERS{ready}};

  // capture the crossing slices
  always_ff @(posedge clk) begin
    if (rst) begin
      uop_valid <= '0;
    end else begin
      uop_valid <= disp_valid & {CLUSTERS{ready}};
    end
  end

  // Payload flops load every cycle and the valid bits qualify them.
  always_ff @(posedge clk) begin
    uop <= uop_in;
  end

  // register the flush twice
  always_ff @(posedge clk) begin
    if (rst) begin
      flush_first_valid <= 1'b0;
      flush_valid <= 1'b0;
    end else begin
      flush_first_valid <= disp_flush_valid;
      flush_valid <= flush_first_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_first_rob <= disp_flush_rob;
    flush_rob <= flush_first_rob;
  end

  assign flush_early_valid = flush_first_valid;
  assign flush_early_rob = flush_first_rob;
  assign flush_taken = flush_first_valid;

  // split out allocations and the network fields
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      net_uop_t fields;
      alloc_valid[k] = uop_valid[k] & uop[k].dst_valid;
      alloc_tag[k*TAG_BITS +: TAG_BITS] = uop[k].dst_tag;
      fields.src1_tag = uop[k].src1_tag;
      fields.src1_ready = uop[k].src1_ready;
      fields.src2_tag = uop[k].src2_tag;
      fields.src2_ready = uop[k].src2_ready;
      fields.use_imm = uop[k].use_imm;
      fields.dst_valid = uop[k].dst_valid;
      fields.dst_tag = uop[k].dst_tag;
      fields.rob = uop[k].rob;
      net_uop[k*NET_UOP_BITS +: NET_UOP_BITS] = fields;
    end
  end

endmodule
