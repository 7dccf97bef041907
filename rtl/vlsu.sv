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


  // resets
  logic                                   core_rst_n;
  logic                                   axi_core_rst_n;
  logic                                   bank_rst_n_q;

  vlsu_reset_sync u_core_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  vlsu_reset_sync u_axi_reset (
    .clk    (axi_clk),
    .arst_n (axi_rst_n),
    .rst_n  (axi_core_rst_n)
  );

  // Assertions hold only once the reset has acted. From power-up the synchronizer needs two
  // edges, so they also wait for the reset input itself.
  logic                                   checks_on;
  assign checks_on = rst_n & core_rst_n;

  // The banks take the synchronized reset through this register and their own pin register.
  always_ff @(posedge clk) begin
    bank_rst_n_q <= core_rst_n;
  end

  // between the units
  logic                                   enable;
  logic [NUM_BANKS-1:0]                   bank_ready;
  logic [NUM_BANKS-1:0]                   in_stall;
  logic                                   beat_valid;
  logic                                   beat_first;
  logic                                   beat_last;
  logic [3:0]                             beat_number;
  logic                                   beat_scatter;
  logic                                   beat_indexed;
  logic [1:0]                             beat_width;
  logic [VL_W-1:0]                        beat_vl;
  logic [TAG_W-1:0]                       beat_tag;
  logic [5:0]                             beat_group;
  logic [63:0]                            beat_base;
  logic [62:0]                            beat_stride;
  logic [255:0]                           beat_operand;
  logic [255:0]                           beat_data;
  logic [LANES-1:0]                       beat_mask;
  logic                                   beat_take;
  logic                                   pipe_room;
  logic                                   start_valid;
  logic [NUM_BANKS-1:0][SLOTS-1:0]        disp_valid;
  logic [NUM_BANKS-1:0]                   disp_end;
  logic [NUM_BANKS-1:0]                   disp_scatter;
  logic [NUM_BANKS-1:0][1:0]              disp_width;
  logic [NUM_BANKS-1:0][TAG_W-1:0]        disp_itag;
  logic [NUM_BANKS-1:0][STAMP_W-1:0]      disp_stamp;
  logic [NUM_BANKS-1:0][SLOTS-1:0][LINE_TAG_W-1:0] disp_line;
  logic [NUM_BANKS-1:0][SLOTS-1:0][5:0]   disp_offset;
  logic [NUM_BANKS-1:0][SLOTS-1:0][63:0]  disp_payload;
  logic [STAMP_W-1:0]                     now;
  logic [5:0]                             mark_row;
  logic [7:0]                             mark_lanes;
  logic [7:0]                             mark_error;
  logic                                   report_valid;
  logic [TAG_W-1:0]                       report_tag;
  logic [2:0]                             report_inactive;
  logic                                   report_error;
  logic                                   err_range;
  logic                                   err_align;
  logic                                   err_cache;
  logic                                   retire_valid;
  logic [TAG_W-1:0]                       retire_tag;
  logic                                   retire_last;
  logic                                   retire_error;
  logic                                   latency_valid;
  logic [STAMP_W-1:0]                     latency_max;
  logic [3:0]                             held_count;

  // bank pins, one row per bank
  logic [NUM_BANKS-1:0][1:0]              bank_in_valid;
  logic [NUM_BANKS-1:0][1:0]              bank_in_end;
  logic [NUM_BANKS-1:0][1:0]              bank_in_scatter;
  logic [NUM_BANKS-1:0][3:0]              bank_in_width;
  logic [NUM_BANKS-1:0][79:0]             bank_in_line;
  logic [NUM_BANKS-1:0][11:0]             bank_in_offset;
  logic [NUM_BANKS-1:0][5:0]              bank_in_itag;
  logic [NUM_BANKS-1:0][17:0]             bank_in_slot;
  logic [NUM_BANKS-1:0][127:0]            bank_in_data;
  logic [NUM_BANKS-1:0][7:0]              bank_in_stamp;
  logic [NUM_BANKS-1:0][1:0]              vrd_valid;
  logic [NUM_BANKS-1:0][1:0]              vrd_accept;
  logic [NUM_BANKS-1:0][1:0]              vrd_first;
  logic [NUM_BANKS-1:0][5:0]              vrd_itag;
  logic [NUM_BANKS-1:0][7:0]              vrd_stamp;
  logic [NUM_BANKS-1:0]                   sent_valid;
  logic [NUM_BANKS-1:0][2:0]              sent_itag;
  logic [NUM_BANKS-1:0][6:0]              sent_count;
  logic [NUM_BANKS-1:0][1:0]              ret_valid;
  logic [NUM_BANKS-1:0][1:0]              ret_err;
  logic [NUM_BANKS-1:0][17:0]             ret_slot;
  logic [NUM_BANKS-1:0][127:0]            ret_data;
  logic [NUM_BANKS-1:0][1:0]              ret_credit;
  logic [NUM_BANKS-1:0][47:8]             bank_req_addr;
  logic [NUM_BANKS:0][7:0]                scan_chain;

  // sequencer port
  vlsu_seqif u_seqif (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .seq_valid     (seq_valid),
    .seq_ready     (seq_ready),
    .seq_scatter   (seq_scatter),
    .seq_indexed   (seq_indexed),
    .seq_width     (seq_width),
    .seq_vl        (seq_vl),
    .seq_tag       (seq_tag),
    .seq_base      (seq_base),
    .seq_stride    (seq_stride),
    .seq_index     (seq_index),
    .seq_data      (seq_data),
    .seq_mask      (seq_mask),
    .enable        (enable),
    .bank_ready    (bank_ready),
    .tag_done      (seq_done),
    .group_retired (retire_valid),
    .beat_valid    (beat_valid),
    .beat_first    (beat_first),
    .beat_last     (beat_last),
    .beat_number   (beat_number),
    .beat_scatter  (beat_scatter),
    .beat_indexed  (beat_indexed),
    .beat_width    (beat_width),
    .beat_vl       (beat_vl),
    .beat_tag      (beat_tag),
    .beat_group    (beat_group),
    .beat_base     (beat_base),
    .beat_stride   (beat_stride),
    .beat_operand  (beat_operand),
    .beat_data     (beat_data),
    .beat_mask     (beat_mask),
    .beat_take     (beat_take),
    .pipe_room     (pipe_room),
    .start_valid   (start_valid)
  );

  // address generator and issue queues
  vlsu_agen u_agen (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .checks_on       (checks_on),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_first      (beat_first),
    .beat_last       (beat_last),
    .beat_number     (beat_number),
    .beat_scatter    (beat_scatter),
    .beat_indexed    (beat_indexed),
    .beat_width      (beat_width),
    .beat_vl         (beat_vl),
    .beat_tag        (beat_tag),
    .beat_group      (beat_group),
    .beat_base       (beat_base),
    .beat_stride     (beat_stride),
    .beat_operand    (beat_operand),
    .beat_data       (beat_data),
    .beat_mask       (beat_mask),
    .beat_take       (beat_take),
    .pipe_room       (pipe_room),
    .in_stall        (in_stall),
    .disp_valid      (disp_valid),
    .disp_end        (disp_end),
    .disp_scatter    (disp_scatter),
    .disp_width      (disp_width),
    .disp_itag       (disp_itag),
    .disp_stamp      (disp_stamp),
    .disp_line       (disp_line),
    .disp_offset     (disp_offset),
    .disp_payload    (disp_payload),
    .now             (now),
    .mark_row        (mark_row),
    .mark_lanes      (mark_lanes),
    .mark_error      (mark_error),
    .report_valid    (report_valid),
    .report_tag      (report_tag),
    .report_inactive (report_inactive),
    .report_error    (report_error),
    .err_range       (err_range),
    .err_align       (err_align)
  );

  // crossbar register of bank 0
  vlsu_xbar u_xbar0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .disp_valid   (disp_valid[0]),
    .disp_end     (disp_end[0]),
    .disp_scatter (disp_scatter[0]),
    .disp_width   (disp_width[0]),
    .disp_itag    (disp_itag[0]),
    .disp_stamp   (disp_stamp[0]),
    .disp_line    (disp_line[0]),
    .disp_offset  (disp_offset[0]),
    .disp_payload (disp_payload[0]),
    .in_valid     (bank_in_valid[0]),
    .in_end       (bank_in_end[0]),
    .in_scatter   (bank_in_scatter[0]),
    .in_width     (bank_in_width[0]),
    .in_line      (bank_in_line[0]),
    .in_offset    (bank_in_offset[0]),
    .in_itag      (bank_in_itag[0]),
    .in_slot      (bank_in_slot[0]),
    .in_data      (bank_in_data[0]),
    .in_stamp     (bank_in_stamp[0])
  );

  // crossbar register of bank 1
  vlsu_xbar u_xbar1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .disp_valid   (disp_valid[1]),
    .disp_end     (disp_end[1]),
    .disp_scatter (disp_scatter[1]),
    .disp_width   (disp_width[1]),
    .disp_itag    (disp_itag[1]),
    .disp_stamp   (disp_stamp[1]),
    .disp_line    (disp_line[1]),
    .disp_offset  (disp_offset[1]),
    .disp_payload (disp_payload[1]),
    .in_valid     (bank_in_valid[1]),
    .in_end       (bank_in_end[1]),
    .in_scatter   (bank_in_scatter[1]),
    .in_width     (bank_in_width[1]),
    .in_line      (bank_in_line[1]),
    .in_offset    (bank_in_offset[1]),
    .in_itag      (bank_in_itag[1]),
    .in_slot      (bank_in_slot[1]),
    .in_data      (bank_in_data[1]),
    .in_stamp     (bank_in_stamp[1])
  );

  // crossbar register of bank 2
  vlsu_xbar u_xbar2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .disp_valid   (disp_valid[2]),
    .disp_end     (disp_end[2]),
    .disp_scatter (disp_scatter[2]),
    .disp_width   (disp_width[2]),
    .disp_itag    (disp_itag[2]),
    .disp_stamp   (disp_stamp[2]),
    .disp_line    (disp_line[2]),
    .disp_offset  (disp_offset[2]),
    .disp_payload (disp_payload[2]),
    .in_valid     (bank_in_valid[2]),
    .in_end       (bank_in_end[2]),
    .in_scatter   (bank_in_scatter[2]),
    .in_width     (bank_in_width[2]),
    .in_line      (bank_in_line[2]),
    .in_offset    (bank_in_offset[2]),
    .in_itag      (bank_in_itag[2]),
    .in_slot      (bank_in_slot[2]),
    .in_data      (bank_in_data[2]),
    .in_stamp     (bank_in_stamp[2])
  );

  // crossbar register of bank 3
  vlsu_xbar u_xbar3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .disp_valid   (disp_valid[3]),
    .disp_end     (disp_end[3]),
    .disp_scatter (disp_scatter[3]),
    .disp_width   (disp_width[3]),
    .disp_itag    (disp_itag[3]),
    .disp_stamp   (disp_stamp[3]),
    .disp_line    (disp_line[3]),
    .disp_offset  (disp_offset[3]),
    .disp_payload (disp_payload[3]),
    .in_valid     (bank_in_valid[3]),
    .in_end       (bank_in_end[3]),
    .in_scatter   (bank_in_scatter[3]),
    .in_width     (bank_in_width[3]),
    .in_line      (bank_in_line[3]),
    .in_offset    (bank_in_offset[3]),
    .in_itag      (bank_in_itag[3]),
    .in_slot      (bank_in_slot[3]),
    .in_data      (bank_in_data[3]),
    .in_stamp     (bank_in_stamp[3])
  );

  // bank 0
  vlsu_bank u_bank0 (
    .clk              (clk),
    .rst_n            (bank_rst_n_q),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .in_valid         (bank_in_valid[0]),
    .in_end           (bank_in_end[0]),
    .in_scatter       (bank_in_scatter[0]),
    .in_width         (bank_in_width[0]),
    .in_line          (bank_in_line[0]),
    .in_offset        (bank_in_offset[0]),
    .in_itag          (bank_in_itag[0]),
    .in_slot          (bank_in_slot[0]),
    .in_data          (bank_in_data[0]),
    .in_stamp         (bank_in_stamp[0]),
    .in_stall         (in_stall[0]),
    .bank_ready       (bank_ready[0]),
    .vrd_valid        (vrd_valid[0]),
    .vrd_accept       (vrd_accept[0]),
    .vrd_first        (vrd_first[0]),
    .vrd_itag         (vrd_itag[0]),
    .vrd_stamp        (vrd_stamp[0]),
    .sent_valid       (sent_valid[0]),
    .sent_itag        (sent_itag[0]),
    .sent_count       (sent_count[0]),
    .ret_valid        (ret_valid[0]),
    .ret_err          (ret_err[0]),
    .ret_slot         (ret_slot[0]),
    .ret_data         (ret_data[0]),
    .ret_credit       (ret_credit[0]),
    .cache_req_valid  (cache0_req_valid),
    .cache_req_write  (cache0_req_write),
    .cache_req_addr   (bank_req_addr[0]),
    .cache_req_data   (cache0_req_data),
    .cache_req_be     (cache0_req_be),
    .cache_req_tag    (cache0_req_tag),
    .cache_req_last   (cache0_req_last),
    .cache_req_credit (cache0_req_credit),
    .cache_rsp_valid  (cache0_rsp_valid),
    .cache_rsp_data   (cache0_rsp_data),
    .cache_rsp_tag    (cache0_rsp_tag),
    .cache_rsp_last   (cache0_rsp_last),
    .cache_rsp_err    (cache0_rsp_err),
    .cache_rsp_credit (cache0_rsp_credit)
  );

  // bank 1
  vlsu_bank u_bank1 (
    .clk              (clk),
    .rst_n            (bank_rst_n_q),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .in_valid         (bank_in_valid[1]),
    .in_end           (bank_in_end[1]),
    .in_scatter       (bank_in_scatter[1]),
    .in_width         (bank_in_width[1]),
    .in_line          (bank_in_line[1]),
    .in_offset        (bank_in_offset[1]),
    .in_itag          (bank_in_itag[1]),
    .in_slot          (bank_in_slot[1]),
    .in_data          (bank_in_data[1]),
    .in_stamp         (bank_in_stamp[1]),
    .in_stall         (in_stall[1]),
    .bank_ready       (bank_ready[1]),
    .vrd_valid        (vrd_valid[1]),
    .vrd_accept       (vrd_accept[1]),
    .vrd_first        (vrd_first[1]),
    .vrd_itag         (vrd_itag[1]),
    .vrd_stamp        (vrd_stamp[1]),
    .sent_valid       (sent_valid[1]),
    .sent_itag        (sent_itag[1]),
    .sent_count       (sent_count[1]),
    .ret_valid        (ret_valid[1]),
    .ret_err          (ret_err[1]),
    .ret_slot         (ret_slot[1]),
    .ret_data         (ret_data[1]),
    .ret_credit       (ret_credit[1]),
    .cache_req_valid  (cache1_req_valid),
    .cache_req_write  (cache1_req_write),
    .cache_req_addr   (bank_req_addr[1]),
    .cache_req_data   (cache1_req_data),
    .cache_req_be     (cache1_req_be),
    .cache_req_tag    (cache1_req_tag),
    .cache_req_last   (cache1_req_last),
    .cache_req_credit (cache1_req_credit),
    .cache_rsp_valid  (cache1_rsp_valid),
    .cache_rsp_data   (cache1_rsp_data),
    .cache_rsp_tag    (cache1_rsp_tag),
    .cache_rsp_last   (cache1_rsp_last),
    .cache_rsp_err    (cache1_rsp_err),
    .cache_rsp_credit (cache1_rsp_credit)
  );

  // bank 2
  vlsu_bank u_bank2 (
    .clk              (clk),
    .rst_n            (bank_rst_n_q),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .in_valid         (bank_in_valid[2]),
    .in_end           (bank_in_end[2]),
    .in_scatter       (bank_in_scatter[2]),
    .in_width         (bank_in_width[2]),
    .in_line          (bank_in_line[2]),
    .in_offset        (bank_in_offset[2]),
    .in_itag          (bank_in_itag[2]),
    .in_slot          (bank_in_slot[2]),
    .in_data          (bank_in_data[2]),
    .in_stamp         (bank_in_stamp[2]),
    .in_stall         (in_stall[2]),
    .bank_ready       (bank_ready[2]),
    .vrd_valid        (vrd_valid[2]),
    .vrd_accept       (vrd_accept[2]),
    .vrd_first        (vrd_first[2]),
    .vrd_itag         (vrd_itag[2]),
    .vrd_stamp        (vrd_stamp[2]),
    .sent_valid       (sent_valid[2]),
    .sent_itag        (sent_itag[2]),
    .sent_count       (sent_count[2]),
    .ret_valid        (ret_valid[2]),
    .ret_err          (ret_err[2]),
    .ret_slot         (ret_slot[2]),
    .ret_data         (ret_data[2]),
    .ret_credit       (ret_credit[2]),
    .cache_req_valid  (cache2_req_valid),
    .cache_req_write  (cache2_req_write),
    .cache_req_addr   (bank_req_addr[2]),
    .cache_req_data   (cache2_req_data),
    .cache_req_be     (cache2_req_be),
    .cache_req_tag    (cache2_req_tag),
    .cache_req_last   (cache2_req_last),
    .cache_req_credit (cache2_req_credit),
    .cache_rsp_valid  (cache2_rsp_valid),
    .cache_rsp_data   (cache2_rsp_data),
    .cache_rsp_tag    (cache2_rsp_tag),
    .cache_rsp_last   (cache2_rsp_last),
    .cache_rsp_err    (cache2_rsp_err),
    .cache_rsp_credit (cache2_rsp_credit)
  );

  // bank 3
  vlsu_bank u_bank3 (
    .clk              (clk),
    .rst_n            (bank_rst_n_q),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[3]),
    .scan_out         (scan_chain[4]),
    .in_valid         (bank_in_valid[3]),
    .in_end           (bank_in_end[3]),
    .in_scatter       (bank_in_scatter[3]),
    .in_width         (bank_in_width[3]),
    .in_line          (bank_in_line[3]),
    .in_offset        (bank_in_offset[3]),
    .in_itag          (bank_in_itag[3]),
    .in_slot          (bank_in_slot[3]),
    .in_data          (bank_in_data[3]),
    .in_stamp         (bank_in_stamp[3]),
    .in_stall         (in_stall[3]),
    .bank_ready       (bank_ready[3]),
    .vrd_valid        (vrd_valid[3]),
    .vrd_accept       (vrd_accept[3]),
    .vrd_first        (vrd_first[3]),
    .vrd_itag         (vrd_itag[3]),
    .vrd_stamp        (vrd_stamp[3]),
    .sent_valid       (sent_valid[3]),
    .sent_itag        (sent_itag[3]),
    .sent_count       (sent_count[3]),
    .ret_valid        (ret_valid[3]),
    .ret_err          (ret_err[3]),
    .ret_slot         (ret_slot[3]),
    .ret_data         (ret_data[3]),
    .ret_credit       (ret_credit[3]),
    .cache_req_valid  (cache3_req_valid),
    .cache_req_write  (cache3_req_write),
    .cache_req_addr   (bank_req_addr[3]),
    .cache_req_data   (cache3_req_data),
    .cache_req_be     (cache3_req_be),
    .cache_req_tag    (cache3_req_tag),
    .cache_req_last   (cache3_req_last),
    .cache_req_credit (cache3_req_credit),
    .cache_rsp_valid  (cache3_rsp_valid),
    .cache_rsp_data   (cache3_rsp_data),
    .cache_rsp_tag    (cache3_rsp_tag),
    .cache_rsp_last   (cache3_rsp_last),
    .cache_rsp_err    (cache3_rsp_err),
    .cache_rsp_credit (cache3_rsp_credit)
  );

  // the bank number fills line address bits [7:6]
  assign cache0_req_addr = {bank_req_addr[0], 2'd0};
  assign cache1_req_addr = {bank_req_addr[1], 2'd1};
  assign cache2_req_addr = {bank_req_addr[2], 2'd2};
  assign cache3_req_addr = {bank_req_addr[3], 2'd3};

  // scan chain through the banks, where the flow adds the top segment behind bank 3
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[NUM_BANKS];

  // reorder buffer
  vlsu_rob u_rob (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .checks_on        (checks_on),
    .scan_en          (scan_en),
    .start_valid      (start_valid & ~beat_scatter & (beat_vl != '0)),
    .start_tag        (beat_tag),
    .start_last_group (3'((beat_vl - 7'd1) >> 3)),
    .mark_row         (mark_row),
    .mark_lanes       (mark_lanes),
    .mark_error       (mark_error),
    .ret_valid        (ret_valid),
    .ret_err          (ret_err),
    .ret_slot         (ret_slot),
    .ret_data         (ret_data),
    .ret_credit       (ret_credit),
    .rf_valid         (rf_valid),
    .rf_ready         (rf_ready),
    .rf_tag           (rf_tag),
    .rf_group         (rf_group),
    .rf_last          (rf_last),
    .rf_mask          (rf_mask),
    .rf_err           (rf_err),
    .rf_data          (rf_data),
    .retire_valid     (retire_valid),
    .retire_tag       (retire_tag),
    .retire_last      (retire_last),
    .retire_error     (retire_error),
    .cache_error      (err_cache)
  );

  // completion tracking
  vlsu_cmpl u_cmpl (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .checks_on       (checks_on),
    .start_valid     (start_valid),
    .start_tag       (beat_tag),
    .start_vl        (beat_vl),
    .start_scatter   (beat_scatter),
    .report_valid    (report_valid),
    .report_tag      (report_tag),
    .report_inactive (report_inactive),
    .report_error    (report_error),
    .vrd_valid       (vrd_valid),
    .vrd_accept      (vrd_accept),
    .vrd_first       (vrd_first),
    .vrd_itag        (vrd_itag),
    .vrd_stamp       (vrd_stamp),
    .sent_valid      (sent_valid),
    .sent_itag       (sent_itag),
    .sent_count      (sent_count),
    .retire_valid    (retire_valid),
    .retire_tag      (retire_tag),
    .retire_last     (retire_last),
    .retire_error    (retire_error),
    .now             (now),
    .seq_ordered     (seq_ordered),
    .seq_done        (seq_done),
    .seq_done_err    (seq_done_err),
    .latency_valid   (latency_valid),
    .latency_max     (latency_max),
    .held_count      (held_count)
  );

  // configuration and status
  vlsu_csr u_csr (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_core_rst_n),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .enable        (enable),
    .err_range     (err_range),
    .err_align     (err_align),
    .err_cache     (err_cache),
    .latency_valid (latency_valid),
    .latency_max   (latency_max),
    .held_count    (held_count)
  );

endmodule
