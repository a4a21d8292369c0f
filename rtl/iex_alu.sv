// ALU and branch pipe

module iex_alu
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // flush
  input  logic flush_valid,
  input  logic [ROB_BITS-1:0] flush_rob,

  // operand registers
  input  logic exec_valid,
  input  logic [OP_BITS-1:0] exec_op,
  input  logic exec_dst_valid,
  input  logic [TAG_BITS-1:0] exec_dst_tag,
  input  logic [ROB_BITS-1:0] exec_rob,
  input  logic exec_pred_taken,
  input  logic [DATA_BITS-1:0] exec_operand_a,
  input  logic [DATA_BITS-1:0] exec_operand_b,
  input  logic exec_bypass_a,
  input  logic exec_bypass_b,

  // result register
  output logic result_valid,
  output logic result_dst_valid,
  output logic [TAG_BITS-1:0] result_dst_tag,
  output logic [ROB_BITS-1:0] result_rob,
  output logic [DATA_BITS-1:0] result_data,
  output logic result_taken,
  output logic result_mispredict,
  output logic [EXC_BITS-1:0] result_exc
);

  logic [DATA_BITS-1:0] a;
  logic [DATA_BITS-1:0] b;
  logic [DATA_BITS-1:0] sum;
  logic [DATA_BITS-1:0] difference;
  logic equal;
  logic less;
  logic less_unsigned;
  logic overflow;
  logic branch;
  logic taken;
  logic [DATA_BITS-1:0] value;
  logic [EXC_BITS-1:0] exception;
  logic kill;

  // take a back-to-back producer from the result register
  assign a = exec_bypass_a ? result_data : exec_operand_a;
  assign b = exec_bypass_b ? result_data : exec_operand_b;

  // add and subtract side by side, so that no operation decode precedes the carry networks
  assign sum = a + b;
  assign difference = a - b;
  assign equal = a == b;
  assign less = $signed(a) < $signed(b);
  assign less_unsigned = a < b;

  // detect signed overflow
  always_comb begin
    if (exec_op == OP_ADDO) begin
      overflow = (a[DATA_BITS-1] == b[DATA_BITS-1]) && (sum[DATA_BITS-1] != a[DATA_BITS-1]);
    end else begin
      overflow = (a[DATA_BITS-1] != b[DATA_BITS-1]) && (difference[DATA_BITS-1] != a[DATA_BITS-1]);
    end
  end

  // resolve branches
  always_comb begin
    branch = 1'b1;
    case (exec_op)
      OP_BEQ: taken = equal;
      OP_BNE: taken = ~equal;
      OP_BLT: taken = less;
      OP_BGE: taken = ~less;
      OP_BLTU: taken = less_unsigned;
      OP_BGEU: taken = ~less_unsigned;
      default: begin
        taken = 1'b0;
        branch = 1'b0;
      end
    endcase
  end

  // pick the result and the exception code
  always_comb begin
    exception = EXC_NONE;
    case (exec_op)
      OP_ADD: value = sum;
      OP_SUB: value = difference;
      OP_AND: value = a & b;
      OP_OR: value = a | b;
      OP_XOR: value = a ^ b;
      OP_SLL: value = a << b[5:0];
      OP_SRL: value = a >> b[5:0];
      OP_SRA: value = $signed(a) >>> b[5:0];
      OP_SLT: value = {{(DATA_BITS - 1){1'b0}}, less};
      OP_SLTU: value = {{(DATA_BITS - 1){1'b0}}, less_unsigned};
      OP_ADDO: begin
        value = sum;
        exception = overflow ? EXC_OVERFLOW : EXC_NONE;
      end
      OP_SUBO: begin
        value = difference;
        exception = overflow ? EXC_OVERFLOW : EXC_NONE;
      end
      OP_BEQ, OP_BNE, OP_BLT, OP_BGE, OP_BLTU, OP_BGEU: value = {{(DATA_BITS - 1){1'b0}}, taken};
      default: begin
        value = '0;
        exception = EXC_ILLEGAL;
      end
    endcase
  end

  // drop an operation younger than the flush survivor
  assign kill = flush_valid & rob_younger(exec_rob, flush_rob);

  // register the result
  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= exec_valid & ~kill;
    end
  end

  always_ff @(posedge clk) begin
    result_dst_valid <= exec_dst_valid;
    result_dst_tag <= exec_dst_tag;
    result_rob <= exec_rob;
    result_data <= value;
    result_taken <= taken;
    result_mispredict <= branch & (taken != exec_pred_taken);
    result_exc <= exception;
  end

endmodule
