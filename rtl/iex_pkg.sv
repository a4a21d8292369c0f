// Meionite-IEX shared definitions

package iex_pkg;

  // sizes
  localparam int CLUSTERS = 4;
  localparam int BUSES = 2;
  localparam int TAG_BITS = 7;
  localparam int TAGS = 128;
  localparam int ROB_BITS = 8;
  localparam int DATA_BITS = 64;
  localparam int IMM_BITS = 32;
  localparam int OP_BITS = 5;
  localparam int EXC_BITS = 4;

  // issue-queue depth, the main size parameter (16 to 32)
  localparam int IQ_DEPTH = 32;

  // scan chains per level
  localparam int CLUSTER_CHAINS = 4;
  localparam int NETWORK_CHAINS = 9;
  localparam int TOP_CORE_CHAINS = 2;
  localparam int TOP_AHB_CHAINS = 1;
  localparam int SCAN_CHAINS = CLUSTERS * CLUSTER_CHAINS + NETWORK_CHAINS + TOP_CORE_CHAINS + TOP_AHB_CHAINS;

  // operation codes
  localparam logic [OP_BITS-1:0] OP_ADD = 5'd0;
  localparam logic [OP_BITS-1:0] OP_SUB = 5'd1;
  localparam logic [OP_BITS-1:0] OP_AND = 5'd2;
  localparam logic [OP_BITS-1:0] OP_OR = 5'd3;
  localparam logic [OP_BITS-1:0] OP_XOR = 5'd4;
  localparam logic [OP_BITS-1:0] OP_SLL = 5'd5;
  localparam logic [OP_BITS-1:0] OP_SRL = 5'd6;
  localparam logic [OP_BITS-1:0] OP_SRA = 5'd7;
  localparam logic [OP_BITS-1:0] OP_SLT = 5'd8;
  localparam logic [OP_BITS-1:0] OP_SLTU = 5'd9;
  localparam logic [OP_BITS-1:0] OP_ADDO = 5'd10;
  localparam logic [OP_BITS-1:0] OP_SUBO = 5'd11;
  localparam logic [OP_BITS-1:0] OP_BEQ = 5'd12;
  localparam logic [OP_BITS-1:0] OP_BNE = 5'd13;
  localparam logic [OP_BITS-1:0] OP_BLT = 5'd14;
  localparam logic [OP_BITS-1:0] OP_BGE = 5'd15;
  localparam logic [OP_BITS-1:0] OP_BLTU = 5'd16;
  localparam logic [OP_BITS-1:0] OP_BGEU = 5'd17;

  // exception codes on the completion record
  localparam logic [EXC_BITS-1:0] EXC_NONE = 4'h0;
  localparam logic [EXC_BITS-1:0] EXC_OVERFLOW = 4'h5;
  localparam logic [EXC_BITS-1:0] EXC_ILLEGAL = 4'hA;
  localparam logic [EXC_BITS-1:0] EXC_MACHINE_CHECK = 4'hF;

  // live-value table states
  localparam logic [1:0] LV_LOCAL = 2'd0;
  localparam logic [1:0] LV_BUS0 = 2'd1;
  localparam logic [1:0] LV_BUS1 = 2'd2;
  localparam logic [1:0] LV_ABSENT = 2'd3;

  // one micro-operation as it crosses a rename link
  typedef struct packed {
    logic [OP_BITS-1:0] op;
    logic [TAG_BITS-1:0] src1_tag;
    logic src1_ready;
    logic [TAG_BITS-1:0] src2_tag;
    logic src2_ready;
    logic use_imm;
    logic dst_valid;
    logic [TAG_BITS-1:0] dst_tag;
    logic [ROB_BITS-1:0] rob;
    logic [IMM_BITS-1:0] imm;
    logic pred_taken;
  } uop_t;

  localparam int UOP_BITS = $bits(uop_t);

  // the part of a micro-operation that the network reads
  typedef struct packed {
    logic [TAG_BITS-1:0] src1_tag;
    logic src1_ready;
    logic [TAG_BITS-1:0] src2_tag;
    logic src2_ready;
    logic use_imm;
    logic dst_valid;
    logic [TAG_BITS-1:0] dst_tag;
    logic [ROB_BITS-1:0] rob;
  } net_uop_t;

  localparam int NET_UOP_BITS = $bits(net_uop_t);

  // True when identifier a is younger than identifier b. At most 128 are in flight and a survivor is never
  // older than the last retired identifier, so a is younger when it lies 1 to 128 ahead of b. A difference
  // of 128 can otherwise only be a pool entry 128 behind the survivor, which has retired and is aged.
  function automatic logic rob_younger(input logic [ROB_BITS-1:0] a, input logic [ROB_BITS-1:0] b);
    logic [ROB_BITS-1:0] diff;
    diff = a - b;
    return (diff != '0) && (!diff[ROB_BITS-1] || diff[ROB_BITS-2:0] == '0);
  endfunction

  // True when identifier a lies 128 to 255 behind the newest identifier, so that a has retired.
  function automatic logic rob_behind(input logic [ROB_BITS-1:0] newest, input logic [ROB_BITS-1:0] a);
    logic [ROB_BITS-1:0] diff;
    diff = newest - a;
    return diff[ROB_BITS-1];
  endfunction

endpackage
