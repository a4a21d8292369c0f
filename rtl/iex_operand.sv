// Operand read stage

module iex_operand
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // flush
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,

  // selected operation in c0
  input  logic issue_valid,
  input  logic [OP_BITS-1:0] issue_op,
  input  logic [TAG_BITS-1:0] issue_src1_tag,
  input  logic [TAG_BITS-1:0] issue_src2_tag,
  input  logic issue_use_imm,
  input  logic issue_dst_valid,
  input  logic [TAG_BITS-1:0] issue_dst_tag,
  input  logic [ROB_BITS-1:0] issue_rob,
  input  logic [IMM_BITS-1:0] issue_imm,
  input  logic issue_pred_taken,
`ifdef IEX_LOW_POWER
  input  logic issue_select,
  input  logic [1:0][2:0] read_clock_enable,
`endif

  // live-value table read
  output logic [TAG_BITS-1:0] read_a_tag,
  output logic [TAG_BITS-1:0] read_b_tag,
  input  logic [1:0] read_a_state,
  input  logic [1:0] read_b_state,

  // macro read data by read port, then bank (local, bus 0, bus 1)
  input  logic [1:0][2:0][DATA_BITS-1:0] read_data,

  // writes that fill the forwarding registers, by bank
  input  logic [2:0] write_valid,
  input  logic [2:0][TAG_BITS-1:0] write_tag,
  input  logic [2:0][DATA_BITS-1:0] write_data,

  // result register for the bypass in c1
  input  logic result_write,
  input  logic [TAG_BITS-1:0] result_tag,
  input  logic [DATA_BITS-1:0] result_data,

  // operand registers, read by the execute stage in c2
  output logic exec_valid,
  output logic [OP_BITS-1:0] exec_op,
  output logic exec_dst_valid,
  output logic [TAG_BITS-1:0] exec_dst_tag,
  output logic [ROB_BITS-1:0] exec_rob,
  output logic exec_pred_taken,
  output logic [DATA_BITS-1:0] exec_operand_a,
  output logic [DATA_BITS-1:0] exec_operand_b,
  output logic exec_bypass_a,
  output logic exec_bypass_b,
  output logic [1:0] exec_live_a,
  output logic [1:0] exec_live_b
);

  // read stage register
  logic read_valid;
  logic [OP_BITS-1:0] read_op;
  logic read_use_imm;
  logic read_dst_valid;
  logic [TAG_BITS-1:0] read_dst_tag;
  logic [ROB_BITS-1:0] read_rob;
  logic [IMM_BITS-1:0] read_imm;
  logic read_pred_taken;

  // forwarding registers, one per write source
  logic [2:0] forward_valid;
  logic [2:0][TAG_BITS-1:0] forward_tag;
  logic [2:0][DATA_BITS-1:0] forward_data;

  logic [1:0][TAG_BITS-1:0] source_tag;
  logic [1:0][1:0] source_state;
  logic [1:0][DATA_BITS-1:0] source_word;
  logic [1:0] exec_hit;
  logic read_kill;

  // capture the selected operation
  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_op <= issue_op;
    read_a_tag <= issue_src1_tag;
    read_b_tag <= issue_src2_tag;
    read_use_imm <= issue_use_imm;
    read_dst_valid <= issue_dst_valid;
    read_dst_tag <= issue_dst_tag;
    read_rob <= issue_rob;
    read_imm <= issue_imm;
    read_pred_taken <= issue_pred_taken;
  end

  // keep the last word of each write source
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_valid <= '0;
    end else begin
      forward_valid <= forward_valid | write_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      if (write_valid[k]) begin
        forward_tag[k] <= write_tag[k];
        forward_data[k] <= write_data[k];
      end
    end
  end

  assign source_tag[0] = read_a_tag;
  assign source_tag[1] = read_b_tag;
  assign source_state[0] = read_a_state;
  assign source_state[1] = read_b_state;

  // choose bank, forwarding register or result register for each operand
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      int bank;
      logic forward_hit;
      case (source_state[p])
        LV_BUS0: bank = 1;
        LV_BUS1: bank = 2;
        default: bank = 0;
      endcase
      forward_hit = forward_valid[bank] & (forward_tag[bank] == source_tag[p]);
      if (result_write && result_tag == source_tag[p]) begin
        source_word[p] = result_data;
      end else if (forward_hit) begin
        source_word[p] = forward_data[bank];
      end else begin
        source_word[p] = read_data[p][bank];
      end
      exec_hit[p] = exec_valid & exec_dst_valid & (exec_dst_tag == source_tag[p]);
    end
  end

  // drop an operation younger than the flush survivor
  assign read_kill = flush_valid & rob_younger(read_rob, flush_rob);

  // register the operands for the execute stage
  always_ff @(posedge clk) begin
    if (rst) begin
      exec_valid <= 1'b0;
    end else begin
      exec_valid <= read_valid & ~read_kill;
    end
  end

  always_ff @(posedge clk) begin
    exec_op <= read_op;
    exec_dst_valid <= read_dst_valid;
    exec_dst_tag <= read_dst_tag;
    exec_rob <= read_rob;
    exec_pred_taken <= read_pred_taken;
    exec_operand_a <= source_word[0];
    exec_operand_b <= read_use_imm ? {{(DATA_BITS - IMM_BITS){read_imm[IMM_BITS-1]}}, read_imm} : source_word[1];
    exec_bypass_a <= exec_hit[0];
    exec_bypass_b <= exec_hit[1] & ~read_use_imm;
  end

`ifdef IEX_LOW_POWER
  function automatic int bank_index(input logic [1:0] state);
    case (state)
      LV_BUS0: return 1;
      LV_BUS1: return 2;
      default: return 0;
    endcase
  endfunction

  // Arm the read clock checks at the first reset, since the state before it is arbitrary. The fail action
  // of this assertion records the reset in place of a report, so the flag exists in simulation alone.
  bit read_checks_armed = 1'b0;

  always @(posedge clk) begin
    assert (!rst) else read_checks_armed = 1'b1;
  end

  // Check both directions between the read clocks of c0 and the banks that the mux takes in c1: a word
  // that neither the result register nor a forwarding register supplies comes from a bank whose read
  // clock ran, and a read clock runs only for the bank that the selected operation reads.
  for (genvar p = 0; p < 2; p++) begin : g_read_clock_check
    for (genvar b = 0; b < 3; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (rst || !read_checks_armed)
        read_valid && (p == 0 || !read_use_imm) && bank_index(source_state[p]) == b
          && !(result_write && result_tag == source_tag[p])
          && !(forward_valid[b] && forward_tag[b] == source_tag[p])
          |-> $past(read_clock_enable[p][b]));

      assert property (@(posedge clk) disable iff (rst || !read_checks_armed)
        !$past(rst) && $past(read_clock_enable[p][b])
          |-> $past(issue_select) && (p == 0 || !read_use_imm) && bank_index(source_state[p]) == b);
    end
  end
`endif

  // keep the live-value state of each source that was read
  always_ff @(posedge clk) begin
    exec_live_a <= read_a_state;
    exec_live_b <= read_use_imm ? LV_LOCAL : read_b_state;
  end

endmodule
