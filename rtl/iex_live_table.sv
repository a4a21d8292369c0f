// Live-value table

module iex_live_table
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // allocations of every slice
  input  logic [CLUSTERS-1:0] alloc_valid,
  input  logic [CLUSTERS-1:0][TAG_BITS-1:0] alloc_tag,

  // destination of the local select
  input  logic local_valid,
  input  logic [TAG_BITS-1:0] local_tag,

  // global buses from other home clusters
  input  logic [BUSES-1:0] bus_valid,
  input  logic [BUSES-1:0][TAG_BITS-1:0] bus_tag,

  // sources of the micro-operation being inserted
  input  logic [TAG_BITS-1:0] insert_src1_tag,
  input  logic [TAG_BITS-1:0] insert_src2_tag,
  output logic [1:0] insert_src1_state,
  output logic [1:0] insert_src2_state,
  output logic insert_src1_allocated,
  output logic insert_src2_allocated,

  // sources of the operand read
  input  logic [TAG_BITS-1:0] read_a_tag,
  input  logic [TAG_BITS-1:0] read_b_tag,
  output logic [1:0] read_a_state,
  output logic [1:0] read_b_state
);

  logic [1:0] state [TAGS];

  function automatic logic allocated(
    input logic [CLUSTERS-1:0] valid,
    input logic [CLUSTERS-1:0][TAG_BITS-1:0] tag,
    input logic [TAG_BITS-1:0] source
  );
    logic hit;
    hit = 1'b0;
    for (int k = 0; k < CLUSTERS; k++) begin
      hit = hit | (valid[k] & (tag[k] == source));
    end
    return hit;
  endfunction

  // apply allocations, then buses, then the local select
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int t = 0; t < TAGS; t++) begin
        state[t] <= LV_LOCAL;
      end
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (allocated(alloc_valid, alloc_tag, TAG_BITS'(t))) begin
          state[t] <= LV_ABSENT;
        end else if (bus_valid[1] && bus_tag[1] == TAG_BITS'(t)) begin
          state[t] <= LV_BUS1;
        end else if (bus_valid[0] && bus_tag[0] == TAG_BITS'(t)) begin
          state[t] <= LV_BUS0;
        end else if (local_valid && local_tag == TAG_BITS'(t)) begin
          state[t] <= LV_LOCAL;
        end
      end
    end
  end

  // read for insertion, with this cycle's allocations applied
  assign insert_src1_allocated = allocated(alloc_valid, alloc_tag, insert_src1_tag);
  assign insert_src2_allocated = allocated(alloc_valid, alloc_tag, insert_src2_tag);
  assign insert_src1_state = insert_src1_allocated ? LV_ABSENT : state[insert_src1_tag];
  assign insert_src2_state = insert_src2_allocated ? LV_ABSENT : state[insert_src2_tag];

  // read for the operands
  assign read_a_state = state[read_a_tag];
  assign read_b_state = state[read_b_tag];

endmodule
