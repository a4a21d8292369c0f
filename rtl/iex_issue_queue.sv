// Issue queue with wakeup and select

module iex_issue_queue
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // insertion from the dispatch input register
  input  logic insert_valid,
  input  uop_t insert_uop,
  input  logic [1:0] insert_src1_state,
  input  logic insert_src1_allocated,
  input  logic [1:0] insert_src2_state,
  input  logic insert_src2_allocated,

  // global buses in the input register, and at the ports for next cycle
  input  logic [BUSES-1:0] bus_valid_q,
  input  logic [BUSES-1:0][TAG_BITS-1:0] bus_tag_q,
  input  logic [BUSES-1:0] bus_next_valid,
  input  logic [BUSES-1:0][TAG_BITS-1:0] bus_next_tag,

  // holdback and flush
  input  logic hold,
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,

  // selected operation in c0
  output logic issue_valid,
  output logic [OP_BITS-1:0] issue_op,
  output logic [TAG_BITS-1:0] issue_src1_tag,
  output logic [TAG_BITS-1:0] issue_src2_tag,
  output logic issue_use_imm,
  output logic issue_dst_valid,
  output logic [TAG_BITS-1:0] issue_dst_tag,
  output logic [ROB_BITS-1:0] issue_rob,
  output logic [IMM_BITS-1:0] issue_imm,
  output logic issue_pred_taken,
  output logic read_enable,
`ifdef IEX_LOW_POWER
  output logic issue_select,
  output logic [1:0] issue_src1_bank,
  output logic [1:0] issue_src2_bank,
`endif

  // dispatch flow control
  output logic iq_room
);

  localparam int DEPTH = IQ_DEPTH;
  localparam int AGE_BITS = DEPTH * (DEPTH - 1) / 2;

  // Four micro-operations can still arrive after the count is taken: those in the
  // dispatch input register and the top's dispatch register, and the crossings in
  // the two cycles before the top's ready register sees iq_room fall.
  localparam int IN_FLIGHT = 4;

  // entry state
  logic [DEPTH-1:0] entry_valid;
  logic [DEPTH-1:0] entry_ready1;
  logic [DEPTH-1:0] entry_ready2;
  logic [OP_BITS-1:0] entry_op [DEPTH];
  logic [TAG_BITS-1:0] entry_src1_tag [DEPTH];
  logic [TAG_BITS-1:0] entry_src2_tag [DEPTH];
  logic [DEPTH-1:0] entry_use_imm;
  logic [DEPTH-1:0] entry_dst_valid;
  logic [TAG_BITS-1:0] entry_dst_tag [DEPTH];
  logic [ROB_BITS-1:0] entry_rob [DEPTH];
  logic [IMM_BITS-1:0] entry_imm [DEPTH];
  logic [DEPTH-1:0] entry_pred_taken;

  // age order, one bit per pair (i < j): entry i is older than entry j
  logic [AGE_BITS-1:0] age;
  logic [DEPTH-1:0][DEPTH-1:0] older;

  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] insert_slot;
  logic [DEPTH-1:0] kill;
  logic [DEPTH-1:0] request;
  logic [DEPTH-1:0] request_no_dst;
  logic [DEPTH-1:0] grant_any;
  logic [DEPTH-1:0] grant_no_dst;
  logic [DEPTH-1:0] grant;
  logic [DEPTH-1:0] wake1;
  logic [DEPTH-1:0] wake2;
  logic insert_ready1;
  logic insert_ready2;
`ifdef IEX_LOW_POWER
  logic [1:0] entry_src1_bank [DEPTH];
  logic [1:0] entry_src2_bank [DEPTH];
  logic [1:0] insert_bank1;
  logic [1:0] insert_bank2;
  logic [1:0] wake_bank1 [DEPTH];
  logic [1:0] wake_bank2 [DEPTH];
`endif

  function automatic int age_index(input int i, input int j);
    return i * DEPTH - i * (i + 1) / 2 + (j - i - 1);
  endfunction

  function automatic logic bus_hit(
    input logic [BUSES-1:0] valid,
    input logic [BUSES-1:0][TAG_BITS-1:0] tag,
    input logic [TAG_BITS-1:0] source
  );
    logic hit;
    hit = 1'b0;
    for (int b = 0; b < BUSES; b++) begin
      hit = hit | (valid[b] & (tag[b] == source));
    end
    return hit;
  endfunction

`ifdef IEX_LOW_POWER
  // Return the live-value code that a bus hit gives the source, bus 1 first as in the table, or the
  // code given.
  function automatic logic [1:0] bus_bank(
    input logic [BUSES-1:0] valid,
    input logic [BUSES-1:0][TAG_BITS-1:0] tag,
    input logic [TAG_BITS-1:0] source,
    input logic [1:0] otherwise
  );
    if (valid[1] && tag[1] == source) begin
      return LV_BUS1;
    end else if (valid[0] && tag[0] == source) begin
      return LV_BUS0;
    end
    return otherwise;
  endfunction
`endif

  function automatic int occupancy(input logic [DEPTH-1:0] valid);
    int count;
    count = 0;
    for (int i = 0; i < DEPTH; i++) begin
      count = count + int'(valid[i]);
    end
    return count;
  endfunction

  // pick the lowest free entry
  assign free = ~entry_valid;
  assign insert_slot = free & (~free + 1'b1);

  // expand the age bits into a full relation
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      for (int j = 0; j < DEPTH; j++) begin
        if (i < j) begin
          older[i][j] = age[age_index(i, j)];
        end else if (i > j) begin
          older[i][j] = ~age[age_index(j, i)];
        end else begin
          older[i][j] = 1'b0;
        end
      end
    end
  end

  // find entries younger than the flush survivor
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      kill[i] = flush_valid & rob_younger(entry_rob[i], flush_rob);
    end
  end

  // build requests from the stored ready bits
  assign request = entry_valid & entry_ready1 & entry_ready2;
  assign request_no_dst = request & ~entry_dst_valid;

  // select oldest first, once with and once without the destination ops
  iex_select #(
    .ENTRIES(DEPTH)
  ) u_select_any (
    .request(request),
    .older(older),
    .grant(grant_any)
  );

  iex_select #(
    .ENTRIES(DEPTH)
  ) u_select_no_dst (
    .request(request_no_dst),
    .older(older),
    .grant(grant_no_dst)
  );

  // Apply the holdback after both selects, because hold arrives late from the network.
  assign grant = hold ? grant_no_dst : grant_any;

  // mux the payload of the granted entry
  always_comb begin
    issue_op = '0;
    issue_src1_tag = '0;
    issue_src2_tag = '0;
    issue_use_imm = 1'b0;
    issue_dst_valid = 1'b0;
    issue_dst_tag = '0;
    issue_rob = '0;
    issue_imm = '0;
    issue_pred_taken = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_op = issue_op | ({OP_BITS{grant[i]}} & entry_op[i]);
      issue_src1_tag = issue_src1_tag | ({TAG_BITS{grant[i]}} & entry_src1_tag[i]);
      issue_src2_tag = issue_src2_tag | ({TAG_BITS{grant[i]}} & entry_src2_tag[i]);
      issue_use_imm = issue_use_imm | (grant[i] & entry_use_imm[i]);
      issue_dst_valid = issue_dst_valid | (grant[i] & entry_dst_valid[i]);
      issue_dst_tag = issue_dst_tag | ({TAG_BITS{grant[i]}} & entry_dst_tag[i]);
      issue_rob = issue_rob | ({ROB_BITS{grant[i]}} & entry_rob[i]);
      issue_imm = issue_imm | ({IMM_BITS{grant[i]}} & entry_imm[i]);
      issue_pred_taken = issue_pred_taken | (grant[i] & entry_pred_taken[i]);
    end
  end

  // issue only an entry that survives a flush
  assign issue_valid = |(grant & ~kill);
  assign read_enable = |request;

`ifdef IEX_LOW_POWER
  // mux the banks of the granted entry for the read clocks
  always_comb begin
    issue_src1_bank = '0;
    issue_src2_bank = '0;
    for (int i = 0; i < DEPTH; i++) begin
      issue_src1_bank = issue_src1_bank | ({2{grant[i]}} & entry_src1_bank[i]);
      issue_src2_bank = issue_src2_bank | ({2{grant[i]}} & entry_src2_bank[i]);
    end
  end

  assign issue_select = |grant;
`endif

  // wake sources from the local select and next cycle's buses
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wake1[i] = (issue_dst_valid & (issue_dst_tag == entry_src1_tag[i])) | bus_hit(bus_next_valid, bus_next_tag, entry_src1_tag[i]);
      wake2[i] = (issue_dst_valid & (issue_dst_tag == entry_src2_tag[i])) | bus_hit(bus_next_valid, bus_next_tag, entry_src2_tag[i]);
    end
  end

  // A source allocated in this cycle is absent, and this cycle's global wakeup is
  // for its previous life, so only rename's ready bit and the buses of next cycle count.
  always_comb begin
    logic local1;
    logic local2;
    local1 = issue_dst_valid & (issue_dst_tag == insert_uop.src1_tag);
    local2 = issue_dst_valid & (issue_dst_tag == insert_uop.src2_tag);
    insert_ready1 = insert_uop.src1_ready
                  | (~insert_src1_allocated & ((insert_src1_state != LV_ABSENT) | local1 | bus_hit(bus_valid_q, bus_tag_q, insert_uop.src1_tag)))
                  | bus_hit(bus_next_valid, bus_next_tag, insert_uop.src1_tag);
    insert_ready2 = insert_uop.use_imm
                  | insert_uop.src2_ready
                  | (~insert_src2_allocated & ((insert_src2_state != LV_ABSENT) | local2 | bus_hit(bus_valid_q, bus_tag_q, insert_uop.src2_tag)))
                  | bus_hit(bus_next_valid, bus_next_tag, insert_uop.src2_tag);
  end

`ifdef IEX_LOW_POWER
  // Give each source the code that the live-value table will hold when the entry's read takes it: this
  // cycle's allocations, buses and local select, then next cycle's buses (rule R1).
  always_comb begin
    logic local1;
    logic local2;
    local1 = issue_dst_valid & (issue_dst_tag == insert_uop.src1_tag);
    local2 = issue_dst_valid & (issue_dst_tag == insert_uop.src2_tag);
    insert_bank1 = insert_src1_allocated ? LV_ABSENT
                 : bus_bank(bus_valid_q, bus_tag_q, insert_uop.src1_tag, local1 ? LV_LOCAL : insert_src1_state);
    insert_bank2 = insert_src2_allocated ? LV_ABSENT
                 : bus_bank(bus_valid_q, bus_tag_q, insert_uop.src2_tag, local2 ? LV_LOCAL : insert_src2_state);
    insert_bank1 = bus_bank(bus_next_valid, bus_next_tag, insert_uop.src1_tag, insert_bank1);
    insert_bank2 = bus_bank(bus_next_valid, bus_next_tag, insert_uop.src2_tag, insert_bank2);
  end

  // take the bank of each wakeup, local unless a bus carries the source
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      wake_bank1[i] = bus_bank(bus_next_valid, bus_next_tag, entry_src1_tag[i], LV_LOCAL);
      wake_bank2[i] = bus_bank(bus_next_valid, bus_next_tag, entry_src2_tag[i], LV_LOCAL);
    end
  end

  // update bank fields at insertion and at every wakeup
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_valid && insert_slot[i]) begin
        entry_src1_bank[i] <= insert_bank1;
        entry_src2_bank[i] <= insert_bank2;
      end else begin
        if (wake1[i]) begin
          entry_src1_bank[i] <= wake_bank1[i];
        end
        if (wake2[i]) begin
          entry_src2_bank[i] <= wake_bank2[i];
        end
      end
    end
  end
`endif

  // update valid bits
  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
    end else begin
      for (int i = 0; i < DEPTH; i++) begin
        if (insert_valid && insert_slot[i]) begin
          entry_valid[i] <= 1'b1;
        end else if (grant[i] || kill[i]) begin
          entry_valid[i] <= 1'b0;
        end
      end
    end
  end

  // update ready bits
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_valid && insert_slot[i]) begin
        entry_ready1[i] <= insert_ready1;
        entry_ready2[i] <= insert_ready2;
      end else begin
        entry_ready1[i] <= entry_ready1[i] | wake1[i];
        entry_ready2[i] <= entry_ready2[i] | wake2[i];
      end
    end
  end

  // write the payload of an inserted entry
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (insert_valid && insert_slot[i]) begin
        entry_op[i] <= insert_uop.op;
        entry_src1_tag[i] <= insert_uop.src1_tag;
        entry_src2_tag[i] <= insert_uop.src2_tag;
        entry_use_imm[i] <= insert_uop.use_imm;
        entry_dst_valid[i] <= insert_uop.dst_valid;
        entry_dst_tag[i] <= insert_uop.dst_tag;
        entry_rob[i] <= insert_uop.rob;
        entry_imm[i] <= insert_uop.imm;
        entry_pred_taken[i] <= insert_uop.pred_taken;
      end
    end
  end

  // mark a new entry younger than every other entry
  always_ff @(posedge clk) begin
    if (insert_valid) begin
      for (int i = 0; i < DEPTH; i++) begin
        for (int j = i + 1; j < DEPTH; j++) begin
          if (insert_slot[i]) begin
            age[age_index(i, j)] <= 1'b0;
          end else if (insert_slot[j]) begin
            age[age_index(i, j)] <= 1'b1;
          end
        end
      end
    end
  end

  // register the room for further dispatch
  always_ff @(posedge clk) begin
    if (rst) begin
      iq_room <= 1'b0;
    end else begin
      iq_room <= occupancy(entry_valid) < DEPTH - IN_FLIGHT;
    end
  end

  // check that insertion always finds a free entry
  always_ff @(posedge clk) begin
    if (!rst && insert_valid) begin
      assert (free != '0);
    end
  end

endmodule
