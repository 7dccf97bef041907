module vlsu_bank
  import vlsu_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // scan
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // element slots from the crossbar
  input  logic [1:0]    in_valid,
  input  logic [1:0]    in_end,
  input  logic [1:0]    in_scatter,
  input  logic [3:0]    in_width,
  input  logic [79:0]   in_line,
  input  logic [11:0]   in_offset,
  input  logic [5:0]    in_itag,
  input  logic [17:0]   in_slot,
  input  logic [127:0]  in_data,
  input  logic [7:0]    in_stamp,
  output logic          in_stall,
  output logic          bank_ready,

  // verdicts
  output logic [1:0]    vrd_valid,
  output logic [1:0]    vrd_accept,
  output logic [1:0]    vrd_first,
  output logic [5:0]    vrd_itag,
  output logic [7:0]    vrd_stamp,

  // scatter lines sent
  output logic          sent_valid,
  output logic [2:0]    sent_itag,
  output logic [6:0]    sent_count,

  // gather elements returned
  output logic [1:0]    ret_valid,
  output logic [1:0]    ret_err,
  output logic [17:0]   ret_slot,
  output logic [127:0]  ret_data,
  input  logic [1:0]    ret_credit,

  // cache request channel
  output logic          cache_req_valid,
  output logic          cache_req_write,
  output logic [47:8]   cache_req_addr,
  output logic [127:0]  cache_req_data,
  output logic [15:0]   cache_req_be,
  output logic [5:0]    cache_req_tag,
  output logic          cache_req_last,
  input  logic          cache_req_credit,

  // cache response channel
  input  logic          cache_rsp_valid,
  input  logic [127:0]  cache_rsp_data,
  input  logic [5:0]    cache_rsp_tag,
  input  logic          cache_rsp_last,
  input  logic          cache_rsp_err,
  output logic          cache_rsp_credit
);

endmodule
