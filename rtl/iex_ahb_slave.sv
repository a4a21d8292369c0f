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
    HELD,
    ISSUE,
    WAIT,
    ERROR_FIRST,
    ERROR_SECOND
  } state_e;

  state_e state;
  logic acknowledge_sync;
  logic core_down_sync;
  logic ready;
  logic address_phase;
  logic decoded;
  logic held_decoded;
  logic [1:0] settle;
  logic [2:0] taken_recently;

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

  // The synchronized reset lags ahb_hresetn by up to three edges at both ends. While it is high the slave
  // is ready and answers OKAY, except for a transfer taken after ahb_hresetn has risen, which is held
  // with HREADYOUT low until the reset ends.
  assign ready = rst ? (state != HELD) : ((state == IDLE) | (state == ERROR_SECOND));

  // decode the address phase
  assign address_phase = ahb_hsel & ((ahb_htrans == TRANS_NONSEQ) | (ahb_htrans == TRANS_SEQ)) & ahb_hready & ready;
  assign decoded = (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:2] <= LAST_WORD) & (ahb_hsize == SIZE_WORD);

  // Note the address phases of the last three edges. The reset ends at most three edges after a transfer
  // that it holds, so a held state that outlives them belongs to no transfer. Only the state flop's
  // power-up value can leave it there, and it goes to IDLE rather than issue a request from address flops
  // that no transfer has set.
  always_ff @(posedge ahb_hclk) begin
    taken_recently <= {taken_recently[1:0], address_phase};
  end

  // transfer state
  always_ff @(posedge ahb_hclk) begin
    if (rst) begin
      request <= 1'b0;
      if (address_phase | ((state == HELD) & (|taken_recently))) begin
        state <= HELD;
      end else begin
        state <= IDLE;
      end
    end else begin
      case (state)
        IDLE, ERROR_SECOND: begin
          if (address_phase & decoded & ~core_down_sync) begin
            state <= ISSUE;
          end else if (address_phase) begin
            state <= ERROR_FIRST;
          end else begin
            state <= IDLE;
          end
        end
        HELD: begin
          if (held_decoded & ~core_down_sync) begin
            state <= ISSUE;
          end else begin
            state <= ERROR_FIRST;
          end
        end
        ISSUE: begin
          if (core_down_sync) begin
            state <= ERROR_FIRST;
          end else if (~acknowledge_sync & (~request_write | (settle == 2'd3))) begin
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

  // A write waits three edges in ISSUE before it raises the request, which is as long as an ahb_hresetn
  // that falls at the end of its address phase takes to reach the state. A master cut off there never
  // drives the write data, so such a write must not reach the core.
  always_ff @(posedge ahb_hclk) begin
    if (state != ISSUE) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  // Hold the address and data without reset. The request is low whenever a new address phase is taken,
  // and the core side copies them within three core cycles of the request, so a taken request is never
  // served with the next transfer's values. Write data is sampled on the first edge in ISSUE, which lies
  // in the data phase, so a master reset after that edge cannot change it.
  always_ff @(posedge ahb_hclk) begin
    if (address_phase) begin
      request_index <= ahb_haddr[5:2];
      request_write <= ahb_hwrite;
      held_decoded <= decoded;
    end
    if ((state == ISSUE) & (settle == 2'd0) & request_write) begin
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

  assign ahb_hreadyout = ready;
  assign ahb_hresp = ~rst & ((state == ERROR_FIRST) | (state == ERROR_SECOND));

endmodule
