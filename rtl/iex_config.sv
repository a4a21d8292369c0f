// Configuration registers, core side

module iex_config
  import iex_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // held request from the AHB side
  input  logic request,
  input  logic [3:0] request_index,
  input  logic request_write,
  input  logic [1:0] request_wdata,

  // held answer to the AHB side
  output logic acknowledge,
  output logic core_down,
  output logic [31:0] answer_rdata,

  // status sources
  input  logic [CLUSTERS-1:0] sweep_done,
  input  logic [CLUSTERS-1:0] steer_error,
  input  logic [CLUSTERS*TAG_BITS-1:0] steer_error_tag,
  input  logic [6:0][15:0] count_low,
  input  logic [6:0][15:0] count_high,
  input  logic [6:0] count_carry,

  // counter control
  output logic counter_enable,
  output logic counter_clear
);

  localparam logic [31:0] IEX_ID = 32'h4945_5801;

  // register word indexes
  localparam logic [3:0] INDEX_ID = 4'd0;
  localparam logic [3:0] INDEX_CONTROL = 4'd1;
  localparam logic [3:0] INDEX_STATUS = 4'd2;
  localparam logic [3:0] INDEX_ERROR_INFO = 4'd3;

  logic request_sync;
  logic draining;
  logic take;
  logic access;
  logic [3:0] index;
  logic write;
  logic [1:0] wdata;
  logic write_control;
  logic write_status;
  logic sweep_all;
  logic steer_any;
  logic [1:0] steer_slice;
  logic [TAG_BITS-1:0] steer_tag;
  logic steer_sticky;
  logic [1:0] info_slice;
  logic [TAG_BITS-1:0] info_tag;
  logic [31:0] read_value;
  logic [2:0] count_select;
  logic [31:0] count_value;

  // synchronize the request
  iex_sync u_request_sync (
    .clk(clk),
    .async_in(request),
    .sync_out(request_sync)
  );

  // A reset leaves the handshake draining until the AHB side drops its request, so that a request
  // raised before or during the reset is never served afterwards. The AHB side sees draining as the
  // core being in reset and answers ERROR.
  always_ff @(posedge clk) begin
    if (rst) begin
      draining <= 1'b1;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else if (draining) begin
      draining <= request_sync;
    end else if (take) begin
      access <= 1'b1;
    end else if (access) begin
      access <= 1'b0;
      acknowledge <= 1'b1;
    end else if (~request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  assign core_down = draining;
  assign take = ~draining & request_sync & ~access & ~acknowledge;

  // Copy the held request into this domain first, so that only flop-to-flop paths cross.
  always_ff @(posedge clk) begin
    if (take) begin
      index <= request_index;
      write <= request_write;
      wdata <= request_wdata;
    end
  end

  // decode writes
  assign write_control = access & write & (index == INDEX_CONTROL);
  assign write_status = access & write & (index == INDEX_STATUS);

  // control register
  always_ff @(posedge clk) begin
    if (rst) begin
      counter_enable <= 1'b1;
      counter_clear <= 1'b0;
    end else begin
      if (write_control) begin
        counter_enable <= wdata[0];
      end
      counter_clear <= write_control & wdata[1];
    end
  end

  // register the status sources
  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_all <= 1'b0;
      steer_any <= 1'b0;
    end else begin
      sweep_all <= &sweep_done;
      steer_any <= |steer_error;
    end
  end

  // pick the lowest slice with a steering error
  always_ff @(posedge clk) begin
    steer_slice <= 2'd0;
    steer_tag <= steer_error_tag[0 +: TAG_BITS];
    for (int k = CLUSTERS - 1; k >= 0; k--) begin
      if (steer_error[k]) begin
        steer_slice <= 2'(k);
        steer_tag <= steer_error_tag[k*TAG_BITS +: TAG_BITS];
      end
    end
  end

  // An error in the cycle of a clear counts as the first one after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      steer_sticky <= 1'b0;
      info_slice <= '0;
      info_tag <= '0;
    end else begin
      steer_sticky <= (steer_sticky & ~(write_status & wdata[0])) | steer_any;
      if (steer_any & (~steer_sticky | (write_status & wdata[0]))) begin
        info_slice <= steer_slice;
        info_tag <= steer_tag;
      end
    end
  end

  // read mux
  assign count_select = 3'(index - 4'd4);
  assign count_value = {count_high[count_select] + 16'(count_carry[count_select]), count_low[count_select]};

  always_comb begin
    case (index)
      INDEX_ID: read_value = IEX_ID;
      INDEX_CONTROL: read_value = {31'd0, counter_enable};
      INDEX_STATUS: read_value = {30'd0, sweep_all, steer_sticky};
      INDEX_ERROR_INFO: read_value = {22'd0, info_slice, 1'b0, info_tag};
      4'd4, 4'd5, 4'd6, 4'd7, 4'd8, 4'd9, 4'd10: read_value = count_value;
      default: read_value = 32'd0;
    endcase
  end

  // hold the answer while the acknowledge is up
  always_ff @(posedge clk) begin
    if (access) begin
      answer_rdata <= read_value;
    end
  end

endmodule
