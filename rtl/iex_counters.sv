// Event counters

module iex_counters
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,
  input  logic enable,
  input  logic clear,

  // events of one cycle
  input  logic [CLUSTERS-1:0] result_written,
  input  logic [BUSES-1:0] broadcast,
  input  logic [CLUSTERS-1:0] local_report,
  input  logic [CLUSTERS-1:0] steer_error,
  input  logic [CLUSTERS-1:0] dispatch,
  input  logic hold,
  input  logic flush,

  // counts in register order, each with the carry into its upper half still pending
  output logic [6:0][15:0] count_low,
  output logic [6:0][15:0] count_high,
  output logic [6:0] count_carry
);

  logic [CLUSTERS-1:0] result_written_q;
  logic [BUSES-1:0] broadcast_q;
  logic [CLUSTERS-1:0] local_report_q;
  logic [CLUSTERS-1:0] steer_error_q;
  logic [CLUSTERS-1:0] dispatch_q;
  logic hold_q;
  logic flush_q;
  logic [6:0][2:0] increment;

  function automatic logic [2:0] ones(input logic [3:0] bits);
    return 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
  endfunction

  // Register the events first because most of them come from the partitions.
  always_ff @(posedge clk) begin
    if (rst) begin
      result_written_q <= '0;
      broadcast_q <= '0;
      local_report_q <= '0;
      steer_error_q <= '0;
      dispatch_q <= '0;
      hold_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      result_written_q <= result_written & {CLUSTERS{enable}};
      broadcast_q <= broadcast & {BUSES{enable}};
      local_report_q <= local_report & {CLUSTERS{enable}};
      steer_error_q <= steer_error & {CLUSTERS{enable}};
      dispatch_q <= dispatch & {CLUSTERS{enable}};
      hold_q <= hold & enable;
      flush_q <= flush & enable;
    end
  end

  // count the events of the cycle
  assign increment[0] = ones(result_written_q);
  assign increment[1] = ones({2'b00, broadcast_q});
  assign increment[2] = ones(local_report_q);
  assign increment[3] = ones(steer_error_q);
  assign increment[4] = ones(dispatch_q);
  assign increment[5] = {2'b00, hold_q};
  assign increment[6] = {2'b00, flush_q};

  // Split each count into halves with a registered carry to keep the adder short. A reader adds the
  // pending carry to the upper half.
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      count_low <= '0;
      count_high <= '0;
      count_carry <= '0;
    end else begin
      for (int i = 0; i < 7; i++) begin
        {count_carry[i], count_low[i]} <= {1'b0, count_low[i]} + 17'(increment[i]);
        count_high[i] <= count_high[i] + 16'(count_carry[i]);
      end
    end
  end

endmodule
