// Compare-and-allocate stage.
// The two window elements are checked against every entry (line match and byte overlap
// vectors kept by bank_in) and against each other, and each is held, coalesced into its
// open entry or given a free one, all in one cycle. The same cycle decides the line-store write ports,
// the gather records and the closing of entries, and registers the verdicts at the pins.
// Verdict slots go first to elements that were appended to the FIFO at the last edge,
// because their held verdict is due now; window elements may only be accepted in the slots
// left over.
module bank_alloc
  import vlsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                                  checks_on,

  // evaluation window
  input  bank_element_t [1:0]                   window,
  input  logic [1:0]                            window_valid,
  input  logic                                  window_first,
  input  logic [1:0][ENTRIES-1:0]               window_match,
  input  logic [1:0][ENTRIES-1:0]               window_overlap,
  input  logic                                  window_same_line,
  input  logic [1:0]                            arrival_valid,
  input  logic [1:0][TAG_W-1:0]                 arrival_itag,
  input  logic [1:0][STAMP_W-1:0]               arrival_stamp,

  // entry table
  input  logic [ENTRIES-1:0][TAG_W-1:0]         entry_itag,
  input  logic [ENTRIES-1:0]                    entry_scatter,
  input  logic [ENTRIES-1:0]                    entry_valid,
  input  logic [ENTRIES-1:0]                    entry_open,

  // resources
  input  logic [1:0]                            record_room,
  input  logic [7:0]                            response_sram,

  // decision
  output logic [1:0]                            consumed,
  output logic [ENTRIES-1:0]                    alloc_first,
  output logic [ENTRIES-1:0]                    alloc_second,
  output logic [1:0][LINE_TAG_W-1:0]            alloc_line,
  output logic [ENTRIES-1:0]                    write_first,
  output logic [ENTRIES-1:0]                    write_second,
  output logic [1:0][63:0]                      line_mask,
  output logic [ENTRIES-1:0]                    close,
  output logic [1:0]                            count_write,
  output logic [1:0]                            count_new,
  output logic [1:0][ENTRY_W-1:0]               count_index,

  // gather records
  output logic [1:0]                            record_write,
  output logic [1:0]                            record_push,
  output bank_record_t [1:0]                    record,

  // line-store writes
  output logic [1:0]                            store_write,
  output logic [1:0][ENTRY_W-1:0]               store_row,

  // verdicts
  output logic [1:0]                            vrd_valid,
  output logic [1:0]                            vrd_accept,
  output logic [1:0]                            vrd_first,
  output logic [5:0]                            vrd_itag,
  output logic [7:0]                            vrd_stamp
);

  // index of a one-hot entry vector
  function automatic logic [ENTRY_W-1:0] entry_index(input logic [ENTRIES-1:0] onehot);
    logic [ENTRY_W-1:0] index;
    index = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      index = index | (onehot[e] ? ENTRY_W'(e) : '0);
    end
    return index;
  endfunction

  // index of the lowest set bit and whether there is one, through a balanced tree
  localparam int HALF_ENTRIES = (ENTRIES + 1) / 2;

  function automatic logic [ENTRY_W:0] lowest_index(input logic [HALF_ENTRIES-1:0] vector);
    logic [63:0]              valid;
    logic [63:0][ENTRY_W-1:0] index;
    valid = 64'(vector);
    index = '0;
    for (int level = 0; level < ENTRY_W; level++) begin
      for (int n = 0; n < (64 >> (level + 1)); n++) begin
        index[n] = valid[2*n] ? index[2*n] : (index[2*n+1] | ENTRY_W'(1 << level));
        valid[n] = valid[2*n] | valid[2*n+1];
      end
    end
    return {valid[0], index[0]};
  endfunction

  // entry vector of an index
  function automatic logic [ENTRIES-1:0] entry_decode(input logic [ENTRY_W-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int e = 0; e < ENTRIES; e++) begin
      onehot[e] = index == ENTRY_W'(e);
    end
    return onehot;
  endfunction

  // element kinds
  logic element_first;
  logic element_second;
  logic end_first;

  assign element_first = window_valid[0] && !window[0].end_marker;
  assign element_second = window_valid[1] && !window[1].end_marker;
  assign end_first = window_valid[0] && window[0].end_marker;

  // element byte masks in line position
  logic [1:0][7:0] word_select;

  for (genvar s = 0; s < SLOTS; s++) begin : g_mask
    assign word_select[s] = 8'd1 << window[s].word;
    for (genvar w = 0; w < 8; w++) begin : g_word
      assign line_mask[s][8*w +: 8] = window[s].byte_mask & {8{word_select[s][w]}};
    end
  end

  // Both window elements belong to one instruction (end markers separate instructions and
  // are evaluated alone), so the ownership and kind terms are shared by the two slots.
  logic [ENTRIES-1:0] own;
  logic [ENTRIES-1:0] other;
  logic [1:0][ENTRIES-1:0] hit;
  logic [1:0][ENTRIES-1:0] conflict;
  logic [1:0][ENTRIES-1:0] coalesce;
  logic [1:0][ENTRIES-1:0] suspect;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    assign own[e] = entry_open[e] && entry_itag[e] == window[0].itag;
    assign other[e] = !own[e] && (entry_scatter[e] || window[0].scatter);
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign hit[s][e] = entry_valid[e] && window_match[s][e];
      assign suspect[s][e] = hit[s][e] && other[e];
      assign conflict[s][e] = suspect[s][e] && window_overlap[s][e];
      assign coalesce[s][e] = hit[s][e] && own[e];
    end
  end

  // Free entries. When both slots need a new entry, slot 1 takes the lowest free entry of the
  // other index parity than slot 0's, so that every entry loads its line from one fixed bus.
  // The even and odd searches run as two index trees, since a one-hot priority chain over
  // the whole table is too deep for this stage.
  localparam logic [ENTRIES-1:0] EVEN = ENTRIES'({HALF_ENTRIES{2'b01}});

  logic [ENTRIES-1:0]      free;
  logic [HALF_ENTRIES-1:0] free_even;
  logic [HALF_ENTRIES-1:0] free_odd;
  logic [ENTRY_W:0]        lowest_even;
  logic [ENTRY_W:0]        lowest_odd;
  logic                    first_even;
  logic [ENTRY_W-1:0]      first_free_index;
  logic [ENTRY_W-1:0]      second_free_index;
  logic [ENTRIES-1:0]      first_free;
  logic [ENTRIES-1:0]      second_free;
  logic                    any_free;
  logic                    two_free;
  logic                    more_free;

  assign free = ~entry_valid;

  always_comb begin
    free_even = '0;
    free_odd = '0;
    for (int i = 0; i < HALF_ENTRIES; i++) begin
      free_even[i] = free[2*i];
      if (2 * i + 1 < ENTRIES) begin
        free_odd[i] = free[2*i+1];
      end
    end
  end

  assign lowest_even = lowest_index(free_even);
  assign lowest_odd = lowest_index(free_odd);
  assign first_even = lowest_even[ENTRY_W] && (!lowest_odd[ENTRY_W] || lowest_even[ENTRY_W-1:0] <= lowest_odd[ENTRY_W-1:0]);
  assign first_free_index = first_even ? {lowest_even[ENTRY_W-2:0], 1'b0} : {lowest_odd[ENTRY_W-2:0], 1'b1};
  assign second_free_index = first_even ? {lowest_odd[ENTRY_W-2:0], 1'b1} : {lowest_even[ENTRY_W-2:0], 1'b0};
  assign any_free = lowest_even[ENTRY_W] || lowest_odd[ENTRY_W];
  assign two_free = lowest_even[ENTRY_W] && lowest_odd[ENTRY_W];
  assign first_free = entry_decode(first_free_index) & {ENTRIES{any_free}};
  assign second_free = entry_decode(second_free_index) & {ENTRIES{two_free}};
  assign more_free = |(free & ~first_free);

  // resources and verdict slots
  logic [1:0] overlap_hold;
  logic [1:0] coalesce_any;
  logic [1:0] response_busy;
  logic       blocked_first;
  logic       blocked_second;

  for (genvar s = 0; s < SLOTS; s++) begin : g_hold
    assign overlap_hold[s] = |conflict[s];
    assign coalesce_any[s] = |coalesce[s];
    assign response_busy[s] = window[s].scatter && |(response_sram & word_select[s]);
  end

  assign blocked_first = &arrival_valid;
  assign blocked_second = |arrival_valid;

  // slot 0
  logic new_first;
  logic no_entry_first;
  logic no_record_first;
  logic accept_first;
  logic close_all_first;

  assign new_first = !coalesce_any[0];
  assign no_entry_first = new_first && !any_free;
  assign no_record_first = !window[0].scatter && !record_room[0];
  assign accept_first = element_first && !blocked_first && !overlap_hold[0] && !no_entry_first
                     && !no_record_first && !response_busy[0];
  assign close_all_first = element_first && !blocked_first
                        && ((!overlap_hold[0] && no_entry_first) || no_record_first);

  // slot 1, which joins slot 0's entry on the same line
  logic new_second;
  logic no_entry_second;
  logic no_record_second;
  logic port_second;
  logic accept_second;
  logic close_all_second;
  logic no_free_second;

  assign new_second = !window_same_line && !coalesce_any[1];
  assign no_entry_second = new_second && (new_first ? !two_free : !any_free);
  assign no_free_second = new_second && (new_first ? !more_free : !any_free);
  assign no_record_second = !window[1].scatter && !record_room[1];
  assign port_second = window[1].scatter && window[1].word == window[0].word && !window_same_line;
  assign accept_second = element_second && accept_first && !blocked_second && !overlap_hold[1]
                      && !no_entry_second && !no_record_second && !response_busy[1] && !port_second;
  assign close_all_second = element_second && accept_first && !blocked_second
                         && ((!overlap_hold[1] && no_free_second) || no_record_second);

  assign consumed[0] = accept_first || end_first;
  assign consumed[1] = accept_second;

  // target entries
  logic [ENTRIES-1:0] target_first;
  logic [ENTRIES-1:0] target_second;
  logic [ENTRIES-1:0] second_new_entry;
  logic [ENTRY_W-1:0] index_first;
  logic [ENTRY_W-1:0] index_second;
  logic [ENTRY_W-1:0] index_second_new;

  assign target_first = new_first ? first_free : coalesce[0];
  assign second_new_entry = new_first ? second_free : first_free;

  always_comb begin
    if (window_same_line) begin
      target_second = target_first;
    end else if (coalesce_any[1]) begin
      target_second = coalesce[1];
    end else begin
      target_second = second_new_entry;
    end
  end

  assign index_first = new_first ? first_free_index : entry_index(coalesce[0]);
  assign index_second_new = new_first ? second_free_index : first_free_index;

  always_comb begin
    if (window_same_line) begin
      index_second = index_first;
    end else if (coalesce_any[1]) begin
      index_second = entry_index(coalesce[1]);
    end else begin
      index_second = index_second_new;
    end
  end

  // entry table writes
  assign write_first = target_first & {ENTRIES{accept_first}};
  assign write_second = target_second & {ENTRIES{accept_second}};
  assign alloc_first = first_free & {ENTRIES{accept_first && new_first}};
  assign alloc_second = second_new_entry & {ENTRIES{accept_second && new_second}};

  // line buses of the even and odd entries
  logic [LINE_TAG_W-1:0] first_free_line;

  assign first_free_line = new_first ? window[0].line : window[1].line;
  assign alloc_line[0] = first_even ? first_free_line : window[1].line;
  assign alloc_line[1] = first_even ? window[1].line : first_free_line;

  // element counts, applied by the entry table one cycle later
  assign count_write = {accept_second, accept_first};
  assign count_new = {accept_second && new_second, accept_first && new_first};
  assign count_index = {index_second, index_first};

  // closing by end marker, or all open entries when an element finds no room
  assign close = entry_open & ((own & {ENTRIES{end_first}}) | {ENTRIES{close_all_first || close_all_second}});

  // gather records, written past the tail whenever there is room
  for (genvar s = 0; s < SLOTS; s++) begin : g_record
    assign record_write[s] = (s == 0 ? element_first : element_second) && !window[s].scatter;
    assign record[s].word = window[s].word;
    assign record[s].byte_offset = window[s].byte_offset;
    assign record[s].width = window[s].width;
    assign record[s].slot = window[s].payload[SLOT_W-1:0];
  end

  assign record[0].entry = index_first;
  assign record[1].entry = index_second;
  assign record_push[0] = accept_first && !window[0].scatter;
  assign record_push[1] = accept_second && !window[1].scatter;

  // line-store writes
  assign store_write[0] = accept_first && window[0].scatter;
  assign store_write[1] = accept_second && window[1].scatter;
  assign store_row[0] = index_first;
  assign store_row[1] = index_second;

  // verdicts
  logic [1:0]              verdict_valid;
  logic [1:0]              verdict_accept;
  logic [1:0][TAG_W-1:0]   verdict_itag;
  logic [1:0][STAMP_W-1:0] verdict_stamp;

  always_comb begin
    if (window_first) begin
      verdict_valid = {element_second, element_first};
      verdict_accept = {accept_second, accept_first};
      verdict_itag = {window[1].itag, window[0].itag};
      verdict_stamp = {window[1].stamp, window[0].stamp};
    end else begin
      verdict_valid = {accept_second, accept_first};
      verdict_accept = 2'b11;
      verdict_itag = {window[1].itag, window[0].itag};
      verdict_stamp = {window[1].stamp, window[0].stamp};
      if (arrival_valid[1]) begin
        verdict_valid = 2'b11;
        verdict_accept = 2'b00;
        verdict_itag = arrival_itag;
        verdict_stamp = arrival_stamp;
      end else if (arrival_valid[0]) begin
        verdict_valid[1] = 1'b1;
        verdict_accept[1] = 1'b0;
        verdict_itag[1] = arrival_itag[0];
        verdict_stamp[1] = arrival_stamp[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= '0;
      vrd_accept <= '0;
      vrd_first <= '0;
      vrd_itag <= '0;
      vrd_stamp <= '0;
    end else begin
      vrd_valid <= verdict_valid;
      vrd_accept <= verdict_accept & verdict_valid;
      for (int s = 0; s < SLOTS; s++) begin
        vrd_first[s] <= verdict_valid[s] && (window_first || !verdict_accept[s]);
        vrd_itag[3*s +: 3] <= verdict_valid[s] ? verdict_itag[s] : '0;
        vrd_stamp[4*s +: 4] <= verdict_valid[s] ? verdict_stamp[s] : '0;
      end
    end
  end

  // decision invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!checks_on || ((coalesce[0] & (coalesce[0] - 1'b1)) == '0));
      assert (!checks_on || ((coalesce[1] & (coalesce[1] - 1'b1)) == '0));
      assert (!checks_on || ((write_first & (write_first - 1'b1)) == '0));
      assert (!checks_on || ((write_second & (write_second - 1'b1)) == '0));
      assert (!checks_on || (!(accept_second && new_first && new_second) || second_free != '0));
      assert (!checks_on || (alloc_first == '0 || alloc_second == '0 || (|(alloc_first & EVEN)) != (|(alloc_second & EVEN))));
      assert (!checks_on || ((alloc_first & alloc_second) == '0));
      assert (!checks_on || (!(accept_first && accept_second && window[1].scatter && window[0].word == window[1].word)
                             || index_first == index_second));
    end
  end

endmodule
