// AHB-Lite slave, AHB side

module iex_ahb_slave (
  input  logic ahb_hclk,
  input  logic rst,

  // AHB-Lite
  input  logic ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0] ahb_htrans,
  input  logic ahb_hwrite,
  input  logic [2:0] ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic ahb_hreadyout,
  output logic ahb_hresp,

  // held request to the core side, with the only data bits that any register takes
  output logic request,
  output logic [3:0] request_index,
  output logic request_write,
  output logic [1:0] request_wdata,

  // held answer from the core side
  input  logic acknowledge,
  input  logic core_down,
  input  logic [31:0] answer_rdata
);

  // highest mapped word, COUNT_FLUSHES at 0x028
  localparam logic [9:0] LAST_WORD = 10'd10;
  localparam logic [2:0] SIZE_WORD = 3'b010;
  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ = 2'b11;

  typedef enum logic [2:0] {
    IDLE,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_e;

  state_e state;
  logic acknowledge_sync;
  logic core_down_sync;
  logic address_phase;
  logic legal;

  // synchronize the answer handshake
  iex_sync u_acknowledge_sync (
    .clk(ahb_hclk),
    .async_in(acknowledge),
    .sync_out(acknowledge_sync)
  );

  iex_sync u_core_down_sync (
    .clk(ahb_hclk),
    .async_in(core_down),
    .sync_out(core_down_sync)
  );

  // decode the address phase
  assign address_phase = ahb_hsel & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ)) & ahb_hready & ((state == IDLE) | (state == ERROR_SECOND));
  assign legal = (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:2] <= LAST_WORD) & (ahb_hsize == SIZE_WORD) & ~core_down_sync;

  // transfer state
  // While the reset is held, a transfer is answered with ERROR, so that one started in the cycles in
  // which the synchronized reset still lags ahb_hresetn is never lost.
  always_ff @(posedge ahb_hclk) begin
    if (rst) begin
      request <= 1'b0;
      if (address_phase) begin
        state <= ERROR_FIRST;
      end else if (state == ERROR_FIRST) begin
        state <= ERROR_SECOND;
      end else begin
        state <= IDLE;
      end
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (address_phase & legal) begin
            state <= ISSUE;
          end else if (address_phase) begin
            state <= ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end
        ISSUE: begin
          if (core_down_sync) begin
            state <= ERROR_FIRST;
          end else if (~acknowledge_sync) begin
            state <= WAIT;
            request <= 1'b1;
          end
        end
        WAIT: begin
          if (acknowledge_sync) begin
            state <= IDLE;
            request <= 1'b0;
          end else if (core_down_sync) begin
            state <= ERROR_FIRST;
            request <= 1'b0;
          end
        end
        ERROR_FIRST: begin
          state <= ERROR_SECOND;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hold the address and data without reset, and keep them through a reset, so that a request still
  // seen by the core side after an AHB reset is served with the values that it was raised with.
  always_ff @(posedge ahb_hclk) begin
    if (address_phase & legal & ~rst) begin
      request_index <= ahb_haddr[5:2];
      request_write <= ahb_hwrite;
    end
    if ((state == ISSUE) & request_write & ~rst) begin
      request_wdata <= ahb_hwdata[1:0];
    end
  end

  // drive the read data in the last cycle of a read only, and zero otherwise
  always_ff @(posedge ahb_hclk) begin
    if (rst) begin
      ahb_hrdata <= '0;
    end else if ((state == WAIT) & acknowledge_sync & ~request_write) begin
      ahb_hrdata <= answer_rdata;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  assign ahb_hreadyout = (state == IDLE) | (state == ERROR_SECOND);
  assign ahb_hresp = (state == ERROR_FIRST) | (state == ERROR_SECOND);

endmodule
