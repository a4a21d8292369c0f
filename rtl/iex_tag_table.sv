// Tag table of the result network

module iex_tag_table
  import iex_pkg::*;
#(
  parameter int SOURCES = 2 * CLUSTERS
)
(
  input  logic clk,
  input  logic rst,

  // dispatch of this cycle
  input  logic [CLUSTERS-1:0] disp_valid,
  input  net_uop_t [CLUSTERS-1:0] disp_uop,

  // sources whose value is held in a queue
  input  logic [SOURCES-1:0] lookup_held,

  // results that arrive in the next cycle, one per home cluster, and the remote demands that act then
  input  logic [CLUSTERS-1:0][TAG_BITS-1:0] arrive_tag,
  input  logic [CLUSTERS-1:0][SOURCES-1:0] arrive_demand_valid,
  input  logic [SOURCES-1:0][TAG_BITS-1:0] arrive_demand_tag,
  output logic [CLUSTERS-1:0] arrive_demanded,

  // evictions as reported, and the granted heads
  input  logic [CLUSTERS-1:0] evict_valid,
  input  logic [CLUSTERS-1:0][TAG_BITS-1:0] evict_tag,
  input  logic [CLUSTERS-1:0] grant_valid,
  input  logic [CLUSTERS-1:0][TAG_BITS-1:0] grant_tag,

  // steering errors
  output logic [CLUSTERS-1:0] steer_error,
  output logic [CLUSTERS-1:0][TAG_BITS-1:0] steer_error_tag
);

  // Each tag keeps its home, a bit that says its value lives only at the home (evicted and not broadcast
  // since), and one bit for a demand from any cluster other than the home. Only the union of the demands
  // is ever read, so one bit stands for the four.
  logic [TAGS-1:0][1:0] home_q;
  logic [TAGS-1:0] local_q;
  logic [TAGS-1:0] demanded_q;

  logic [TAGS-1:0][1:0] home_next;
  logic [TAGS-1:0] local_next;
  logic [TAGS-1:0] demanded_next;

  logic [SOURCES-1:0][TAG_BITS-1:0] lookup_tag;
  logic [SOURCES-1:0] source_needed;
  logic [SOURCES-1:0] source_allocated;
  logic [SOURCES-1:0] source_remote;
  logic [SOURCES-1:0] source_local;
  logic [SOURCES-1:0] source_error;
  logic [CLUSTERS-1:0] error_next;
  logic [CLUSTERS-1:0][TAG_BITS-1:0] error_tag_next;

  // list the sources that wait for a value
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      lookup_tag[2 * c] = disp_uop[c].src1_tag;
      lookup_tag[2 * c + 1] = disp_uop[c].src2_tag;
      source_needed[2 * c] = disp_valid[c] & !disp_uop[c].src1_ready;
      source_needed[2 * c + 1] = disp_valid[c] & !disp_uop[c].src2_ready & !disp_uop[c].use_imm;
    end
  end

  // look up each source, with this cycle's allocations applied first
  always_comb begin
    for (int s = 0; s < SOURCES; s++) begin
      logic [1:0] home;
      source_allocated[s] = 1'b0;
      home = home_q[lookup_tag[s]];
      for (int c = 0; c < CLUSTERS; c++) begin
        if (disp_valid[c] && disp_uop[c].dst_valid && disp_uop[c].dst_tag == lookup_tag[s]) begin
          source_allocated[s] = 1'b1;
          home = 2'(c);
        end
      end
      source_remote[s] = source_needed[s] & (home != 2'(s / 2));
      source_local[s] = local_q[lookup_tag[s]];
    end
  end

  // A remote source whose value lives only at its home and is no longer held is a steering error.
  assign source_error = source_remote & ~source_allocated & source_local & ~lookup_held;

  // apply allocations, then demands, grants and evictions
  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic allocated;
      logic evicted;
      logic granted;
      allocated = 1'b0;
      home_next[t] = home_q[t];
      for (int c = 0; c < CLUSTERS; c++) begin
        if (disp_valid[c] && disp_uop[c].dst_valid && disp_uop[c].dst_tag == TAG_BITS'(t)) begin
          allocated = 1'b1;
          home_next[t] = 2'(c);
        end
      end
      demanded_next[t] = demanded_q[t] & !allocated;
      for (int s = 0; s < SOURCES; s++) begin
        if (source_remote[s] && lookup_tag[s] == TAG_BITS'(t)) begin
          demanded_next[t] = 1'b1;
        end
      end
      evicted = 1'b0;
      for (int k = 0; k < CLUSTERS; k++) begin
        evicted = evicted | (evict_valid[k] && evict_tag[k] == TAG_BITS'(t));
      end
      granted = 1'b0;
      for (int k = 0; k < CLUSTERS; k++) begin
        granted = granted | (grant_valid[k] && grant_tag[k] == TAG_BITS'(t));
      end
      local_next[t] = !allocated & !granted & (local_q[t] | evicted);
    end
  end

  // A result takes every demand recorded up to its arrival cycle, those of that cycle included. It is looked
  // up a cycle ahead, so that the queue starts its arrival cycle from a flop.
  always_comb begin
    for (int k = 0; k < CLUSTERS; k++) begin
      arrive_demanded[k] = demanded_next[arrive_tag[k]];
      for (int s = 0; s < SOURCES; s++) begin
        if (arrive_demand_valid[k][s] && arrive_demand_tag[s] == arrive_tag[k]) begin
          arrive_demanded[k] = 1'b1;
        end
      end
    end
  end

  // report a steering error per slice, the first source first
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      error_next[c] = source_error[2 * c] | source_error[2 * c + 1];
      error_tag_next[c] = source_error[2 * c] ? lookup_tag[2 * c] : lookup_tag[2 * c + 1];
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      home_q <= '0;
      local_q <= '0;
      demanded_q <= '0;
      steer_error <= '0;
    end else begin
      home_q <= home_next;
      local_q <= local_next;
      demanded_q <= demanded_next;
      steer_error <= error_next;
    end
  end

  always_ff @(posedge clk) begin
    steer_error_tag <= error_tag_next;
  end

endmodule
