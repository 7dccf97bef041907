// Bank partition, hardened once and placed four times.
// Elements from the crossbar are checked against the entry table and coalesced by line,
// lines move to and from the cache bank through the line store, and gathered elements return
// to the reorder buffer. Every pin is registered inside the partition.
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

  // partition reset, registered at the pin
  logic reset_pin;

  always_ff @(posedge clk) begin
    reset_pin <= rst_n;
  end

  // Assertions hold only once the bank has been in reset for four cycles in a row, since
  // from power-up its reset pin comes from registers that start at any value. Neither
  // register reaches the logic.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_on = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_pin) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_pin) begin
      bank_ready <= 1'b0;
    end else begin
      bank_ready <= 1'b1;
    end
  end

  // scan chains are stitched by the flow
  assign scan_out = '0;

  // entry table
  logic [ENTRIES-1:0][LINE_TAG_W-1:0] entry_line;
  logic [ENTRIES-1:0][63:0]           entry_mask;
  logic [ENTRIES-1:0][TAG_W-1:0]      entry_itag;
  logic [ENTRIES-1:0]                 entry_scatter;
  logic [ENTRIES-1:0][COUNT_W-1:0]    entry_count;
  logic [ENTRIES-1:0]                 entry_valid;
  logic [ENTRIES-1:0]                 entry_open;
  logic [ENTRIES-1:0]                 entry_closed;
  logic [ENTRIES-1:0]                 entry_filled;
  logic [ENTRIES-1:0]                 entry_bad;

  // window and decision
  bank_element_t [1:0]                window;
  logic [1:0]                         window_valid;
  logic                               window_first;
  logic [1:0][ENTRIES-1:0]            window_match;
  logic [1:0][ENTRIES-1:0]            window_overlap;
  logic                               window_same_line;
  logic [1:0]                         arrival_valid;
  logic [1:0][TAG_W-1:0]              arrival_itag;
  logic [1:0][STAMP_W-1:0]            arrival_stamp;
  logic [1:0]                         consumed;
  logic [ENTRIES-1:0]                 alloc_first;
  logic [ENTRIES-1:0]                 alloc_second;
  logic [1:0][LINE_TAG_W-1:0]         alloc_line;
  logic [ENTRIES-1:0]                 write_first;
  logic [ENTRIES-1:0]                 write_second;
  logic [1:0][63:0]                   line_mask;
  logic [ENTRIES-1:0]                 close;
  logic [1:0]                         count_write;
  logic [1:0]                         count_new;
  logic [1:0][ENTRY_W-1:0]            count_index;

  // records
  logic [1:0]                         record_write;
  logic [1:0]                         record_push;
  bank_record_t [1:0]                 record;
  logic [1:0]                         record_room;
  logic [ENTRIES-1:0]                 extract_first;
  logic [ENTRIES-1:0]                 extract_second;

  // line store
  logic [1:0]                         store_write;
  logic [1:0][ENTRY_W-1:0]            store_row;
  logic [7:0]                         response_sram;
  logic [ENTRY_W-1:0]                 response_row;
  logic [127:0]                       response_data;
  logic                               cache_read;
  logic [1:0]                         cache_read_beat;
  logic [ENTRY_W-1:0]                 cache_read_row;
  logic                               cache_read_grant;
  logic [1:0]                         ret_read;
  logic [1:0]                         ret_pending;
  logic [1:0][2:0]                    ret_hint_word;
  logic                               ret_hint_stale;
  logic [1:0][2:0]                    ret_read_word;
  logic [1:0][ENTRY_W-1:0]            ret_read_row;
  logic [1:0]                         ret_read_grant;
  logic [7:0][63:0]                   read_data;

  // cache port steps
  logic [ENTRIES-1:0]                 send_start;
  logic [ENTRIES-1:0]                 send_done;
  logic [ENTRIES-1:0]                 fill_error;
  logic [ENTRIES-1:0]                 fill_done;

  bank_in u_in (
    .clk              (clk),
    .rst_n            (reset_pin),
    .checks_on    (checks_on),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_end           (in_end),
    .in_scatter       (in_scatter),
    .in_width         (in_width),
    .in_line          (in_line),
    .in_offset        (in_offset),
    .in_itag          (in_itag),
    .in_slot          (in_slot),
    .in_data          (in_data),
    .in_stamp         (in_stamp),
    .in_stall         (in_stall),
    .entry_line       (entry_line),
    .entry_mask       (entry_mask),
    .consumed         (consumed),
    .alloc_first      (alloc_first),
    .alloc_second     (alloc_second),
    .write_first      (write_first),
    .write_second     (write_second),
    .window           (window),
    .window_valid     (window_valid),
    .window_first     (window_first),
    .window_match     (window_match),
    .window_overlap   (window_overlap),
    .window_same_line (window_same_line),
    .arrival_valid    (arrival_valid),
    .arrival_itag     (arrival_itag),
    .arrival_stamp    (arrival_stamp)
  );

  bank_alloc u_alloc (
    .clk               (clk),
    .rst_n             (reset_pin),
    .checks_on     (checks_on),
    .window            (window),
    .window_valid      (window_valid),
    .window_first      (window_first),
    .window_match      (window_match),
    .window_overlap    (window_overlap),
    .window_same_line  (window_same_line),
    .arrival_valid     (arrival_valid),
    .arrival_itag      (arrival_itag),
    .arrival_stamp     (arrival_stamp),
    .entry_itag        (entry_itag),
    .entry_scatter     (entry_scatter),
    .entry_valid       (entry_valid),
    .entry_open        (entry_open),
    .record_room       (record_room),
    .response_sram     (response_sram),
    .consumed          (consumed),
    .alloc_first       (alloc_first),
    .alloc_second      (alloc_second),
    .alloc_line        (alloc_line),
    .write_first       (write_first),
    .write_second      (write_second),
    .line_mask         (line_mask),
    .close             (close),
    .count_write       (count_write),
    .count_new         (count_new),
    .count_index       (count_index),
    .record_write      (record_write),
    .record_push       (record_push),
    .record            (record),
    .store_write       (store_write),
    .store_row         (store_row),
    .vrd_valid         (vrd_valid),
    .vrd_accept        (vrd_accept),
    .vrd_first         (vrd_first),
    .vrd_itag          (vrd_itag),
    .vrd_stamp         (vrd_stamp)
  );

  bank_entries u_entries (
    .clk               (clk),
    .rst_n             (reset_pin),
    .checks_on     (checks_on),
    .scan_en           (scan_en),
    .alloc_new         (alloc_first | alloc_second),
    .alloc_line        (alloc_line),
    .write_first       (write_first),
    .write_second      (write_second),
    .first_mask        (line_mask[0]),
    .second_mask       (line_mask[1]),
    .alloc_itag        (window[0].itag),
    .alloc_scatter     (window[0].scatter),
    .close             (close),
    .count_write       (count_write),
    .count_new         (count_new),
    .count_index       (count_index),
    .send_start        (send_start),
    .send_done         (send_done),
    .fill_error        (fill_error),
    .fill_done         (fill_done),
    .extract_first     (extract_first),
    .extract_second    (extract_second),
    .entry_line        (entry_line),
    .entry_mask        (entry_mask),
    .entry_itag        (entry_itag),
    .entry_scatter     (entry_scatter),
    .entry_count       (entry_count),
    .entry_valid       (entry_valid),
    .entry_open        (entry_open),
    .entry_closed      (entry_closed),
    .entry_filled      (entry_filled),
    .entry_bad         (entry_bad)
  );

  bank_sdata u_sdata (
    .clk              (clk),
    .rst_n            (reset_pin),
    .checks_on    (checks_on),
    .scan_en          (scan_en),
    .store_write      (store_write),
    .store_row        (store_row),
    .store_word       ({window[1].word, window[0].word}),
    .store_bytes      ({window[1].byte_mask, window[0].byte_mask}),
    .store_data       ({window[1].payload, window[0].payload}),
    .response_sram    (response_sram),
    .response_row     (response_row),
    .response_data    (response_data),
    .cache_read       (cache_read),
    .cache_read_beat  (cache_read_beat),
    .cache_read_row   (cache_read_row),
    .cache_read_grant (cache_read_grant),
    .ret_read         (ret_read),
    .ret_pending      (ret_pending),
    .ret_hint_word    (ret_hint_word),
    .ret_hint_stale   (ret_hint_stale),
    .ret_read_word    (ret_read_word),
    .ret_read_row     (ret_read_row),
    .ret_read_grant   (ret_read_grant),
    .read_data        (read_data)
  );

  bank_cache u_cache (
    .clk              (clk),
    .rst_n            (reset_pin),
    .checks_on    (checks_on),
    .scan_en          (scan_en),
    .entry_line       (entry_line),
    .entry_mask       (entry_mask),
    .entry_itag       (entry_itag),
    .entry_scatter    (entry_scatter),
    .entry_count      (entry_count),
    .entry_closed     (entry_closed),
    .send_start       (send_start),
    .send_done        (send_done),
    .fill_error       (fill_error),
    .fill_done        (fill_done),
    .response_sram    (response_sram),
    .response_row     (response_row),
    .response_data    (response_data),
    .cache_read       (cache_read),
    .cache_read_beat  (cache_read_beat),
    .cache_read_row   (cache_read_row),
    .cache_read_grant (cache_read_grant),
    .read_data        (read_data),
    .cache_req_valid  (cache_req_valid),
    .cache_req_write  (cache_req_write),
    .cache_req_addr   (cache_req_addr),
    .cache_req_data   (cache_req_data),
    .cache_req_be     (cache_req_be),
    .cache_req_tag    (cache_req_tag),
    .cache_req_last   (cache_req_last),
    .cache_req_credit (cache_req_credit),
    .cache_rsp_valid  (cache_rsp_valid),
    .cache_rsp_data   (cache_rsp_data),
    .cache_rsp_tag    (cache_rsp_tag),
    .cache_rsp_last   (cache_rsp_last),
    .cache_rsp_err    (cache_rsp_err),
    .cache_rsp_credit (cache_rsp_credit),
    .sent_valid       (sent_valid),
    .sent_itag        (sent_itag),
    .sent_count       (sent_count)
  );

  bank_ret u_ret (
    .clk            (clk),
    .rst_n          (reset_pin),
    .checks_on  (checks_on),
    .scan_en        (scan_en),
    .record_write   (record_write),
    .record_push    (record_push),
    .record         (record),
    .record_room    (record_room),
    .entry_filled   (entry_filled),
    .entry_bad      (entry_bad),
    .extract_first  (extract_first),
    .extract_second (extract_second),
    .ret_read       (ret_read),
    .ret_pending    (ret_pending),
    .ret_hint_word  (ret_hint_word),
    .ret_hint_stale (ret_hint_stale),
    .ret_read_word  (ret_read_word),
    .ret_read_row   (ret_read_row),
    .ret_read_grant (ret_read_grant),
    .read_data      (read_data),
    .ret_valid      (ret_valid),
    .ret_err        (ret_err),
    .ret_slot       (ret_slot),
    .ret_data       (ret_data),
    .ret_credit     (ret_credit)
  );

endmodule
