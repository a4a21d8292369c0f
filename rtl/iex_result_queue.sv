// Result queue of one home cluster

module iex_result_queue
  import iex_pkg::*;
#(
  parameter int LIVE_ENTRIES = 12,
  parameter int VICTIM_ENTRIES = 7,
  parameter int UNDEMANDED_LIMIT = 4,
  parameter int HOLD_LIMIT = 6,
  parameter int WINDOW = 6,
  parameter int SOURCES = 8
)
(
  input  logic clk,
  input  logic rst,

  // arriving result
  input  logic in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [ROB_BITS-1:0] in_rob,
  input  logic [DATA_BITS-1:0] in_data,
  input  logic in_demanded,

  // remote demands that act in the next cycle, and the sources found held when they act
  input  logic [SOURCES-1:0] demand_valid,
  input  logic [SOURCES-1:0][TAG_BITS-1:0] demand_tag,
  output logic [SOURCES-1:0] demand_held_q,

  // allocations that act in the next cycle
  input  logic [CLUSTERS-1:0] alloc_valid,
  input  logic [CLUSTERS-1:0][TAG_BITS-1:0] alloc_tag,

  // age and flush
  input  logic [ROB_BITS-1:0] newest_rob,
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,

  // head for the grant
  output logic head_valid,
  output logic head_demanded,
  output logic head_aged,
  output logic head_exempt,
  output logic [TAG_BITS-1:0] head_tag,
  output logic [ROB_BITS-1:0] head_rob,
  output logic [DATA_BITS-1:0] head_data,
  input  logic granted,

  // eviction, reported as local
  output logic evict_valid,
  output logic evict_aged,
  output logic [TAG_BITS-1:0] evict_tag,
  output logic [ROB_BITS-1:0] evict_rob,

  // issue holdback
  output logic hold
);

  // The live queue and the victim store share one pool of slots. A slot in the victim state counts against
  // the victim store's capacity only, so the two capacities stay separate while an eviction moves no data.
  localparam int SLOTS = LIVE_ENTRIES + VICTIM_ENTRIES;
  localparam int PAIRS = SLOTS * (SLOTS - 1) / 2;
  localparam int COUNT_BITS = $clog2(SLOTS + 1);
  localparam int AGE_BITS = $clog2(WINDOW + 1);
  localparam logic [AGE_BITS-1:0] AGE_FIRST = AGE_BITS'(1);
  localparam logic [AGE_BITS-1:0] AGE_LAST = AGE_BITS'(WINDOW);

  // The order matrix keeps one bit per pair of slots, set when the lower slot holds the older entry.
  function automatic int pair_index(input int low, input int high);
    return low * SLOTS - (low * (low + 1)) / 2 + high - low - 1;
  endfunction

  function automatic logic slot_older(input logic [PAIRS-1:0] order, input int a, input int b);
    if (a < b) begin
      return order[pair_index(a, b)];
    end
    return !order[pair_index(b, a)];
  endfunction

  function automatic logic [COUNT_BITS-1:0] count_ones(input logic [SLOTS-1:0] bits);
    logic [COUNT_BITS-1:0] total;
    total = '0;
    for (int a = 0; a < SLOTS; a++) begin
      total = total + COUNT_BITS'(bits[a]);
    end
    return total;
  endfunction

  // slot state
  logic [SLOTS-1:0] valid_q;
  logic [SLOTS-1:0] victim_q;
  logic [SLOTS-1:0] demanded_q;
  logic [SLOTS-1:0] aged_q;
  logic [SLOTS-1:0][AGE_BITS-1:0] window_q;
  logic [SLOTS-1:0][TAG_BITS-1:0] tag_q;
  logic [SLOTS-1:0][ROB_BITS-1:0] rob_q;
  logic [SLOTS-1:0][DATA_BITS-1:0] data_q;
  logic [PAIRS-1:0] order_q;
  logic [SLOTS-1:0] hit_q;
  logic [SLOTS-1:0] realloc_q;
  logic [SLOTS-1:0] head_q;
  logic head_valid_q;
  logic head_demanded_q;
  logic head_aged_q;
  logic [TAG_BITS-1:0] head_tag_q;
  logic [ROB_BITS-1:0] head_rob_q;
  logic over_limit_q;
  logic at_limit_q;
  logic victim_room_q;
  logic flush_after_q;
  logic hold_n_q;

  // per cycle
  logic [SLOTS-1:0] live;
  logic [SLOTS-1:0] kill;
  logic [SLOTS-1:0] hit;
  logic [SLOTS-1:0] hit_next;
  logic [SOURCES-1:0] demand_held;
  logic [SLOTS-1:0] demanded_next;
  logic [SLOTS-1:0] aged_next;
  logic [SLOTS-1:0] undemanded;
  logic [SLOTS-1:0] evict_candidate;
  logic [SLOTS-1:0] evict_pick;
  logic [SLOTS-1:0] evict_select;
  logic [SLOTS-1:0] expire;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] enqueue_select;
  logic [SLOTS-1:0] new_older;
  logic [SLOTS-1:0] best_all;
  logic [SLOTS-1:0] best_rest;
  logic [SLOTS-1:0] rest;
  logic [SLOTS-1:0] realloc_next;
  logic [SLOTS-1:0] drop;
  logic [SLOTS-1:0] head_next;
  logic [SLOTS-1:0] valid_next;
  logic [SLOTS-1:0] victim_next;
  logic [SLOTS-1:0] demanded_state_next;
  logic [SLOTS-1:0] aged_state_next;
  logic [PAIRS-1:0] order_next;
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] undemanded_kept;
  logic [SLOTS-1:0] victim_kept;
  logic [COUNT_BITS-1:0] undemanded_count;
  logic [COUNT_BITS-1:0] victim_count;
  logic undemanded_leaves;
  logic victim_leaves;
  logic over_limit_next;
  logic at_limit_next;
  logic victim_room_next;
  logic evict_enable;
  logic head_demanded_next;
  logic head_aged_next;
  logic [TAG_BITS-1:0] head_tag_next;
  logic [ROB_BITS-1:0] head_rob_next;
  logic new_aged;
  logic new_best_all;
  logic new_best_rest;

  // Age and kill every slot. The newest identifier counts every crossing up to three cycles back, which
  // for the flush acting now is every crossing before the flush's own, so the kill takes the aged state
  // of this cycle.
  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      aged_next[a] = aged_q[a] | rob_behind(newest_rob, rob_q[a]);
      kill[a] = flush_valid & valid_q[a] & !aged_next[a] & rob_younger(rob_q[a], flush_rob);
    end
  end

  // Match the demands one cycle ahead against what each slot will hold, so that only a flop stands
  // between a demand and the head choice. A slot freed in between is no longer valid when the hit acts.
  // A granted entry no longer counts as held, but its tag is then no longer local either.
  always_comb begin
    hit_next = '0;
    demand_held = '0;
    for (int s = 0; s < SOURCES; s++) begin
      if (in_valid && demand_tag[s] == in_tag) begin
        hit_next = hit_next | (enqueue_select & {SLOTS{demand_valid[s]}});
        demand_held[s] = 1'b1;
      end
      for (int a = 0; a < SLOTS; a++) begin
        if (!enqueue_select[a] && demand_tag[s] == tag_q[a]) begin
          hit_next[a] = hit_next[a] | demand_valid[s];
          demand_held[s] = demand_held[s] | (valid_q[a] & !expire[a]);
        end
      end
    end
  end

  // A tag is reallocated only after its first report, so any slot that still holds it is an evicted entry
  // in its revival window. An allocation of that tag drops an entry that no earlier demand has revived,
  // and a demand that acts in the same cycle belongs to the new producer and revives nothing. The match
  // is made a cycle ahead, like the demands.
  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      realloc_next[a] = 1'b0;
      for (int c = 0; c < CLUSTERS; c++) begin
        realloc_next[a] = realloc_next[a] | (alloc_valid[c] && alloc_tag[c] == tag_q[a]);
      end
    end
  end

  assign drop = realloc_q & valid_q & victim_q & ~demanded_q;
  assign hit = hit_q & valid_q & ~drop;
  assign live = valid_q & ~victim_q;
  assign demanded_next = demanded_q | hit;

  // Evict the oldest undemanded live entry that is not the head, while the victim store has room. The
  // counts come from registers and leave out killed entries, so no entry is evicted in the flush cycle
  // or the cycle after it, when the counts are not yet exact.
  assign undemanded = live & ~demanded_q;
  assign evict_candidate = undemanded & ~head_q;
  assign evict_enable = !flush_valid & !flush_after_q & victim_room_q
                      & (over_limit_q | (at_limit_q & in_valid & !in_demanded));

  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      evict_pick[a] = evict_candidate[a];
      for (int b = 0; b < SLOTS; b++) begin
        if (b != a && evict_candidate[b] && !slot_older(order_q, a, b)) begin
          evict_pick[a] = 1'b0;
        end
      end
    end
  end

  assign evict_select = evict_pick & {SLOTS{evict_enable}};
  assign evict_valid = |evict_select;

  always_comb begin
    evict_aged = 1'b0;
    evict_tag = '0;
    evict_rob = '0;
    for (int a = 0; a < SLOTS; a++) begin
      if (evict_select[a]) begin
        evict_aged = evict_aged | aged_q[a];
        evict_tag = evict_tag | tag_q[a];
        evict_rob = evict_rob | rob_q[a];
      end
    end
  end

  // Drop a victim at the end of its window unless a demand has revived it, and at once when its tag is
  // reallocated. A revived victim keeps its demanded bit and waits for a bus like any demanded entry.
  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      expire[a] = drop[a] | (valid_q[a] & victim_q[a] & !demanded_next[a] & (window_q[a] == AGE_LAST));
    end
  end

  // place the arriving result in the lowest free slot
  always_comb begin
    enqueue_select = '0;
    for (int a = SLOTS - 1; a >= 0; a--) begin
      if (!valid_q[a]) begin
        enqueue_select = '0;
        enqueue_select[a] = in_valid;
      end
    end
  end

  // Rank the arriving result against every slot. A slot not yet marked aged is less than 128 identifiers
  // behind the arriving result, which was dispatched earlier, so the identifiers compare correctly.
  always_comb begin
    new_aged = rob_behind(newest_rob, in_rob);
    for (int a = 0; a < SLOTS; a++) begin
      new_older[a] = !aged_q[a] & (new_aged | rob_younger(rob_q[a], in_rob));
    end
  end

  // Choose the head, demanded first and then oldest. The choice ignores the flush, to keep the flush
  // compare off this path. A killed head is dropped with its slot and leaves the queue without a head for a
  // cycle. The head beats the entry that the eviction picks, which is undemanded and not the head, so only
  // the best of the rest has to leave out an evicted entry that no demand revives.
  assign candidate = valid_q & (live | demanded_next);
  assign rest = candidate & ~head_q & ~(evict_select & ~demanded_next);

  always_comb begin
    for (int a = 0; a < SLOTS; a++) begin
      logic beats_new;
      beats_new = (demanded_next[a] & !in_demanded) | ((demanded_next[a] == in_demanded) & !new_older[a]);
      best_all[a] = candidate[a] & (!in_valid | beats_new);
      best_rest[a] = rest[a] & (!in_valid | beats_new);
      for (int b = 0; b < SLOTS; b++) begin
        if (b != a) begin
          logic beats;
          beats = (demanded_next[a] & !demanded_next[b])
                | ((demanded_next[a] == demanded_next[b]) & slot_older(order_q, a, b));
          if (candidate[b] && !beats) begin
            best_all[a] = 1'b0;
          end
          if (rest[b] && !beats) begin
            best_rest[a] = 1'b0;
          end
        end
      end
    end
    new_best_all = in_valid;
    new_best_rest = in_valid;
    for (int b = 0; b < SLOTS; b++) begin
      logic new_beats;
      new_beats = (in_demanded & !demanded_next[b]) | ((in_demanded == demanded_next[b]) & new_older[b]);
      if (candidate[b] && !new_beats) begin
        new_best_all = 1'b0;
      end
      if (rest[b] && !new_beats) begin
        new_best_rest = 1'b0;
      end
    end
  end

  // A granted head leaves, so its successor is the best of the rest. Both choices are ready before the
  // grant, which only selects between them.
  always_comb begin
    if (granted) begin
      head_next = best_rest | (enqueue_select & {SLOTS{new_best_rest}});
    end else begin
      head_next = best_all | (enqueue_select & {SLOTS{new_best_all}});
    end
  end

  // write the arriving result's row of the order matrix
  always_comb begin
    order_next = order_q;
    for (int a = 0; a < SLOTS; a++) begin
      for (int b = a + 1; b < SLOTS; b++) begin
        if (enqueue_select[a]) begin
          order_next[pair_index(a, b)] = new_older[b];
        end else if (enqueue_select[b]) begin
          order_next[pair_index(a, b)] = !new_older[a];
        end
      end
    end
  end

  // free killed, expired and granted slots
  assign valid_next = enqueue_select | (valid_q & ~kill & ~expire & ~(head_q & {SLOTS{granted}}));
  assign victim_next = ~enqueue_select & (victim_q | evict_select);
  assign demanded_state_next = (enqueue_select & {SLOTS{in_demanded}}) | (~enqueue_select & demanded_next);
  assign aged_state_next = (enqueue_select & {SLOTS{new_aged}}) | (~enqueue_select & aged_next);

  // Count the next state for the eviction and the victim store. The grant takes the head away late in the
  // cycle, so both outcomes are compared before it selects one.
  assign kept = enqueue_select | (valid_q & ~expire);
  assign undemanded_kept = kept & ~victim_next & ~demanded_state_next;
  assign victim_kept = kept & victim_next;
  assign undemanded_count = count_ones(undemanded_kept);
  assign victim_count = count_ones(victim_kept);
  assign undemanded_leaves = granted & |(head_q & undemanded_kept);
  assign victim_leaves = granted & |(head_q & victim_kept);

  always_comb begin
    if (undemanded_leaves) begin
      over_limit_next = undemanded_count > COUNT_BITS'(UNDEMANDED_LIMIT + 1);
      at_limit_next = undemanded_count == COUNT_BITS'(UNDEMANDED_LIMIT + 1);
    end else begin
      over_limit_next = undemanded_count > COUNT_BITS'(UNDEMANDED_LIMIT);
      at_limit_next = undemanded_count == COUNT_BITS'(UNDEMANDED_LIMIT);
    end
    if (victim_leaves) begin
      victim_room_next = victim_count < COUNT_BITS'(VICTIM_ENTRIES + 1);
    end else begin
      victim_room_next = victim_count < COUNT_BITS'(VICTIM_ENTRIES);
    end
  end

  // Register the next head's fields, so that the grant starts from flops.
  always_comb begin
    head_demanded_next = 1'b0;
    head_aged_next = 1'b0;
    head_tag_next = '0;
    head_rob_next = '0;
    for (int a = 0; a < SLOTS; a++) begin
      if (head_next[a]) begin
        head_demanded_next = head_demanded_next | demanded_state_next[a];
        head_aged_next = head_aged_next | aged_state_next[a];
        head_tag_next = head_tag_next | (enqueue_select[a] ? in_tag : tag_q[a]);
        head_rob_next = head_rob_next | (enqueue_select[a] ? in_rob : rob_q[a]);
      end
    end
  end

  // present the head
  assign head_valid = head_valid_q;
  assign head_demanded = head_demanded_q;
  assign head_aged = head_aged_q;

  // The head's aged state for the flush that acts now, one crossing cycle later than the rank's.
  assign head_exempt = head_aged_q | rob_behind(newest_rob, head_rob_q);
  assign head_tag = head_tag_q;
  assign head_rob = head_rob_q;

  always_comb begin
    head_data = '0;
    for (int a = 0; a < SLOTS; a++) begin
      if (head_q[a]) begin
        head_data = head_data | data_q[a];
      end
    end
  end

  // registers
  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      hit_q <= '0;
      demand_held_q <= '0;
      realloc_q <= '0;
      head_q <= '0;
      head_valid_q <= 1'b0;
      over_limit_q <= 1'b0;
      at_limit_q <= 1'b0;
      victim_room_q <= 1'b1;
      flush_after_q <= 1'b0;
      hold_n_q <= 1'b1;
    end else begin
      valid_q <= valid_next;
      hit_q <= hit_next;
      demand_held_q <= demand_held;
      realloc_q <= realloc_next;
      head_q <= head_next;
      head_valid_q <= |(head_next & ~kill);
      over_limit_q <= over_limit_next;
      at_limit_q <= at_limit_next;
      victim_room_q <= victim_room_next;
      flush_after_q <= flush_valid;
      hold_n_q <= count_ones(live) + COUNT_BITS'(in_valid) < COUNT_BITS'(HOLD_LIMIT);
    end
  end

  always_ff @(posedge clk) begin
    head_demanded_q <= head_demanded_next;
    head_aged_q <= head_aged_next;
    head_tag_q <= head_tag_next;
    head_rob_q <= head_rob_next;
  end

  always_ff @(posedge clk) begin
    order_q <= order_next;
    for (int a = 0; a < SLOTS; a++) begin
      victim_q[a] <= victim_next[a];
      demanded_q[a] <= demanded_state_next[a];
      aged_q[a] <= aged_state_next[a];
      if (enqueue_select[a]) begin
        tag_q[a] <= in_tag;
        rob_q[a] <= in_rob;
        data_q[a] <= in_data;
      end else begin
        if (evict_select[a]) begin
          window_q[a] <= AGE_FIRST;
        end else if (victim_q[a] && !demanded_next[a] && window_q[a] != AGE_LAST) begin
          window_q[a] <= window_q[a] + AGE_FIRST;
        end
      end
    end
  end

  // The holdback is stored inverted, so that the flop's inverting output drives the port directly.
  assign hold = !hold_n_q;

  // The holdback keeps at most ten live entries and the eviction rule at most seven victims, so an arrival
  // always finds a free slot.
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!in_valid || !(&valid_q))
        else $error("result queue overflow");
    end
  end

endmodule
