module vlsu
  import vlsu_pkg::*;
(
  // clocks and resets
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axi_clk,
  input  logic          axi_rst_n,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // sequencer operations
  input  logic          seq_valid,
  output logic          seq_ready,
  input  logic          seq_scatter,
  input  logic          seq_indexed,
  input  logic [1:0]    seq_width,
  input  logic [6:0]    seq_vl,
  input  logic [2:0]    seq_tag,
  input  logic [63:0]   seq_base,
  input  logic [63:0]   seq_stride,
  input  logic [255:0]  seq_index,
  input  logic [255:0]  seq_data,
  input  logic [3:0]    seq_mask,

  // sequencer completions
  output logic [7:0]    seq_ordered,
  output logic [7:0]    seq_done,
  output logic [7:0]    seq_done_err,

  // register file
  output logic          rf_valid,
  input  logic          rf_ready,
  output logic [2:0]    rf_tag,
  output logic [2:0]    rf_group,
  output logic          rf_last,
  output logic [7:0]    rf_mask,
  output logic [7:0]    rf_err,
  output logic [511:0]  rf_data,

  // cache bank 0
  output logic          cache0_req_valid,
  output logic          cache0_req_write,
  output logic [47:6]   cache0_req_addr,
  output logic [127:0]  cache0_req_data,
  output logic [15:0]   cache0_req_be,
  output logic [5:0]    cache0_req_tag,
  output logic          cache0_req_last,
  input  logic          cache0_req_credit,
  input  logic          cache0_rsp_valid,
  input  logic [127:0]  cache0_rsp_data,
  input  logic [5:0]    cache0_rsp_tag,
  input  logic          cache0_rsp_last,
  input  logic          cache0_rsp_err,
  output logic          cache0_rsp_credit,

  // cache bank 1
  output logic          cache1_req_valid,
  output logic          cache1_req_write,
  output logic [47:6]   cache1_req_addr,
  output logic [127:0]  cache1_req_data,
  output logic [15:0]   cache1_req_be,
  output logic [5:0]    cache1_req_tag,
  output logic          cache1_req_last,
  input  logic          cache1_req_credit,
  input  logic          cache1_rsp_valid,
  input  logic [127:0]  cache1_rsp_data,
  input  logic [5:0]    cache1_rsp_tag,
  input  logic          cache1_rsp_last,
  input  logic          cache1_rsp_err,
  output logic          cache1_rsp_credit,

  // cache bank 2
  output logic          cache2_req_valid,
  output logic          cache2_req_write,
  output logic [47:6]   cache2_req_addr,
  output logic [127:0]  cache2_req_data,
  output logic [15:0]   cache2_req_be,
  output logic [5:0]    cache2_req_tag,
  output logic          cache2_req_last,
  input  logic          cache2_req_credit,
  input  logic          cache2_rsp_valid,
  input  logic [127:0]  cache2_rsp_data,
  input  logic [5:0]    cache2_rsp_tag,
  input  logic          cache2_rsp_last,
  input  logic          cache2_rsp_err,
  output logic          cache2_rsp_credit,

  // cache bank 3
  output logic          cache3_req_valid,
  output logic          cache3_req_write,
  output logic [47:6]   cache3_req_addr,
  output logic [127:0]  cache3_req_data,
  output logic [15:0]   cache3_req_be,
  output logic [5:0]    cache3_req_tag,
  output logic          cache3_req_last,
  input  logic          cache3_req_credit,
  input  logic          cache3_rsp_valid,
  input  logic [127:0]  cache3_rsp_data,
  input  logic [5:0]    cache3_rsp_tag,
  input  logic          cache3_rsp_last,
  input  logic          cache3_rsp_err,
  output logic          cache3_rsp_credit,

  // AXI4-Lite configuration and status
  input  logic          s_axi_awvalid,
  output logic          s_axi_awready,
  input  logic [11:0]   s_axi_awaddr,
  input  logic          s_axi_wvalid,
  output logic          s_axi_wready,
  input  logic [31:0]   s_axi_wdata,
  input  logic [3:0]    s_axi_wstrb,
  output logic          s_axi_bvalid,
  input  logic          s_axi_bready,
  output logic [1:0]    s_axi_bresp,
  input  logic          s_axi_arvalid,
  output logic          s_axi_arready,
  input  logic [11:0]   s_axi_araddr,
  output logic          s_axi_rvalid,
  input  logic          s_axi_rready,
  output logic [31:0]   s_axi_rdata,
  output logic [1:0]    s_axi_rresp
);

endmodule
