// Meionite-IEX integer execution complex

module iex
  import iex_pkg::*;
(
  // core clock and reset
  input  logic clk,
  input  logic rst_n,

  // rename dispatch, one slice per cluster
  input  logic [CLUSTERS-1:0] disp_valid,
  output logic [CLUSTERS-1:0] disp_ready,
  input  logic [CLUSTERS*OP_BITS-1:0] disp_op,
  input  logic [CLUSTERS*TAG_BITS-1:0] disp_src1_tag,
  input  logic [CLUSTERS-1:0] disp_src1_ready,
  input  logic [CLUSTERS*TAG_BITS-1:0] disp_src2_tag,
  input  logic [CLUSTERS-1:0] disp_src2_ready,
  input  logic [CLUSTERS-1:0] disp_use_imm,
  input  logic [CLUSTERS-1:0] disp_dst_valid,
  input  logic [CLUSTERS*TAG_BITS-1:0] disp_dst_tag,
  input  logic [CLUSTERS*ROB_BITS-1:0] disp_rob,
  input  logic [CLUSTERS*IMM_BITS-1:0] disp_imm,
  input  logic [CLUSTERS-1:0] disp_pred_taken,
  input  logic disp_flush_valid,
  input  logic [ROB_BITS-1:0] disp_flush_rob,

  // report to rename
  output logic [BUSES-1:0] rpt_glb_valid,
  output logic [BUSES*TAG_BITS-1:0] rpt_glb_tag,
  output logic [CLUSTERS-1:0] rpt_loc_valid,
  output logic [CLUSTERS*TAG_BITS-1:0] rpt_loc_tag,

  // completion to the reorder buffer
  output logic [CLUSTERS-1:0] cmp_valid,
  output logic [CLUSTERS*ROB_BITS-1:0] cmp_rob,
  output logic [CLUSTERS-1:0] cmp_taken,
  output logic [CLUSTERS-1:0] cmp_mispredict,
  output logic [CLUSTERS*EXC_BITS-1:0] cmp_exc,

  // AHB-Lite slave
  input  logic ahb_hclk,
  input  logic ahb_hresetn,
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

  // scan
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out
);

endmodule
