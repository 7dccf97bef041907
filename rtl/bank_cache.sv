// Bank cache port.
// Closed entries are picked round-robin into a send register and leave as one read beat
// (gather) or four write beats (scatter), each beat taking one request credit. A write
// beat reads its two words from the line store, so a beat reaches the pins three edges
// after it issues. Response beats are registered at the pins, written into the line store
// over two SRAMs each, and give their credit back after that write.
module bank_cache
  import vlsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                                  checks_on,
  input  logic                                  scan_en,

  // entry table
  input  logic [ENTRIES-1:0][LINE_TAG_W-1:0]    entry_line,
  input  logic [ENTRIES-1:0][63:0]              entry_mask,
  input  logic [ENTRIES-1:0][TAG_W-1:0]         entry_itag,
  input  logic [ENTRIES-1:0]                    entry_scatter,
  input  logic [ENTRIES-1:0][COUNT_W-1:0]       entry_count,
  input  logic [ENTRIES-1:0]                    entry_closed,
  output logic [ENTRIES-1:0]                    send_start,
  output logic [ENTRIES-1:0]                    send_done,
  output logic [ENTRIES-1:0]                    fill_error,
  output logic [ENTRIES-1:0]                    fill_done,

  // line store
  output logic [7:0]                            response_sram,
  output logic [ENTRY_W-1:0]                    response_row,
  output logic [127:0]                          response_data,
  output logic                                  cache_read,
  output logic [1:0]                            cache_read_beat,
  output logic [ENTRY_W-1:0]                    cache_read_row,
  input  logic                                  cache_read_grant,
  input  logic [7:0][63:0]                      read_data,

  // request channel
  output logic                                  cache_req_valid,
  output logic                                  cache_req_write,
  output logic [47:8]                           cache_req_addr,
  output logic [127:0]                          cache_req_data,
  output logic [15:0]                           cache_req_be,
  output logic [5:0]                            cache_req_tag,
  output logic                                  cache_req_last,
  input  logic                                  cache_req_credit,

  // response channel
  input  logic                                  cache_rsp_valid,
  input  logic [127:0]                          cache_rsp_data,
  input  logic [5:0]                            cache_rsp_tag,
  input  logic                                  cache_rsp_last,
  input  logic                                  cache_rsp_err,
  output logic                                  cache_rsp_credit,

  // scatter lines sent
  output logic                                  sent_valid,
  output logic [2:0]                            sent_itag,
  output logic [6:0]                            sent_count
);

  // entry vector of an index
  function automatic logic [ENTRIES-1:0] entry_decode(input logic [ENTRY_W-1:0] index);
    logic [ENTRIES-1:0] onehot;
    for (int e = 0; e < ENTRIES; e++) begin
      onehot[e] = index == ENTRY_W'(e);
    end
    return onehot;
  endfunction

  // index of the lowest set bit and whether there is one, through a balanced tree
  function automatic logic [ENTRY_W:0] lowest_index(input logic [ENTRIES-1:0] vector);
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

  // pin registers
  logic                  credit_in;
  logic                  response_valid;
  logic [127:0]          response_beat_data;
  logic [5:0]            response_tag;
  logic                  response_last;
  logic                  response_err;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      credit_in <= cache_req_credit;
      response_valid <= cache_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_beat_data <= cache_rsp_data;
    response_tag <= cache_rsp_tag;
    response_last <= cache_rsp_last;
    response_err <= cache_rsp_err;
  end

  // Round-robin pick among closed entries, starting above the last pick. An entry is picked
  // only from the second cycle it is closed, when its element count has settled.
  logic [ENTRIES-1:0]    closed_before;
  logic [ENTRIES-1:0]    settled;
  logic [ENTRIES-1:0]    rotate_mask;
  logic [ENTRY_W:0]      upper_lowest;
  logic [ENTRY_W:0]      all_lowest;
  logic [ENTRY_W-1:0]    pick_index;
  logic [ENTRIES-1:0]    pick;
  logic                  pick_any;
  logic [ENTRIES-1:0]    rotate_next;

  assign settled = entry_closed & closed_before;
  assign upper_lowest = lowest_index(settled & rotate_mask);
  assign all_lowest = lowest_index(settled);
  assign pick_index = upper_lowest[ENTRY_W] ? upper_lowest[ENTRY_W-1:0] : all_lowest[ENTRY_W-1:0];
  assign pick_any = all_lowest[ENTRY_W];
  assign pick = entry_decode(pick_index) & {ENTRIES{pick_any}};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      rotate_next[e] = ENTRY_W'(e) > pick_index;
    end
  end

  // Send register. It holds only the picked entry, whose fields cannot change while it is
  // being sent, so every beat reads them from the table through the registered select.
  logic                  send_valid;
  logic [1:0]            send_beat;
  logic [ENTRIES-1:0]    send_select;
  logic [ENTRY_W-1:0]    send_entry;
  logic                  send_scatter;
  logic                  send_clk;
  logic                  send_load;
  logic                  credit_ok;
  logic                  issue;
  logic                  issue_last;
  logic                  reload;
  logic [3:0]            credits;

  assign credit_ok = credits != 4'd0;
  assign cache_read = send_valid && send_scatter && credit_ok;
  assign cache_read_beat = send_beat;
  assign cache_read_row = send_entry;
  assign issue = send_valid && credit_ok && (!send_scatter || cache_read_grant);
  assign issue_last = issue && (!send_scatter || send_beat == 2'd3);
  assign reload = !send_valid || issue_last;
  assign send_load = reload && pick_any;
  assign send_start = pick & {ENTRIES{reload}};
  assign send_done = send_select & {ENTRIES{issue_last && send_scatter}};

  vlsu_clock_gate u_send_gate (
    .clk     (clk),
    .en      (send_load),
    .test_en (scan_en),
    .gclk    (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_select <= pick;
    send_entry <= pick_index;
    send_scatter <= |(pick & entry_scatter);
  end

  // fields of the entry being sent
  logic [LINE_TAG_W-1:0] send_line;
  logic [63:0]           send_mask;
  logic [TAG_W-1:0]      send_itag;
  logic [COUNT_W-1:0]    send_count;

  always_comb begin
    send_line = '0;
    send_mask = '0;
    send_itag = '0;
    send_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      send_line = send_line | (entry_line[e] & {LINE_TAG_W{send_select[e]}});
      send_mask = send_mask | (entry_mask[e] & {64{send_select[e]}});
      send_itag = send_itag | (entry_itag[e] & {TAG_W{send_select[e]}});
      send_count = send_count | (entry_count[e] & {COUNT_W{send_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      send_valid <= 1'b0;
      send_beat <= 2'd0;
      closed_before <= '0;
      rotate_mask <= '1;
      credits <= 4'(REQ_CREDITS);
    end else begin
      credits <= credits - {3'b000, issue} + {3'b000, credit_in};
      closed_before <= entry_closed;
      if (reload) begin
        send_valid <= pick_any;
        send_beat <= 2'd0;
      end else if (issue) begin
        send_beat <= send_beat + 2'd1;
      end
      if (send_load) begin
        rotate_mask <= rotate_next;
      end
    end
  end

  // beats in flight, while the line store is read
  logic [1:0]            beat_valid;
  logic [1:0]            beat_write;
  logic [1:0]            beat_last;
  logic [1:0][1:0]       beat_index;
  logic [1:0][ENTRY_W-1:0] beat_entry;
  logic [1:0][LINE_TAG_W-1:0] beat_line;
  logic [1:0][15:0]      beat_be;
  logic [1:0][TAG_W-1:0] beat_itag;
  logic [1:0][COUNT_W-1:0] beat_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= '0;
    end else begin
      beat_valid <= {beat_valid[0], issue};
    end
  end

  always_ff @(posedge clk) begin
    beat_write[0] <= send_scatter;
    beat_last[0] <= issue_last;
    beat_index[0] <= send_beat;
    beat_entry[0] <= send_entry;
    beat_line[0] <= send_line;
    beat_be[0] <= send_scatter ? send_mask[16*send_beat +: 16] : 16'h0000;
    beat_itag[0] <= send_itag;
    beat_count[0] <= send_count;
    beat_write[1] <= beat_write[0];
    beat_last[1] <= beat_last[0];
    beat_index[1] <= beat_index[0];
    beat_entry[1] <= beat_entry[0];
    beat_line[1] <= beat_line[0];
    beat_be[1] <= beat_be[0];
    beat_itag[1] <= beat_itag[0];
    beat_count[1] <= beat_count[0];
  end

  // request outputs
  logic [15:0]           out_be;
  logic [127:0]          out_bits;
  logic [127:0]          line_words;

  assign out_be = beat_be[1] & {16{beat_valid[1]}};
  always_comb begin
    line_words = '0;
    for (int k = 0; k < 4; k++) begin
      line_words = line_words | ((beat_index[1] == 2'(k)) ? {read_data[2*k+1], read_data[2*k]} : '0);
    end
  end

  for (genvar b = 0; b < 16; b++) begin : g_bytes
    assign out_bits[8*b +: 8] = {8{out_be[b]}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_req_valid <= 1'b0;
      cache_req_write <= 1'b0;
      cache_req_last <= 1'b0;
      cache_req_tag <= '0;
      cache_req_be <= '0;
      cache_req_addr <= '0;
      sent_valid <= 1'b0;
      sent_itag <= '0;
      sent_count <= '0;
    end else begin
      cache_req_valid <= beat_valid[1];
      cache_req_write <= beat_valid[1] && beat_write[1];
      cache_req_last <= beat_valid[1] && beat_last[1];
      cache_req_tag <= beat_valid[1] ? beat_entry[1] : '0;
      cache_req_be <= out_be;
      cache_req_addr <= beat_valid[1] ? beat_line[1] : '0;
      sent_valid <= beat_valid[1] && beat_write[1] && beat_last[1];
      sent_itag <= beat_valid[1] ? beat_itag[1] : '0;
      sent_count <= beat_valid[1] ? beat_count[1] : '0;
    end
  end

  always_ff @(posedge clk) begin
    cache_req_data <= line_words & out_bits;
  end

  // response beats
  logic [1:0]            response_beat;
  logic                  response_written;
  logic [ENTRIES-1:0]    response_entry;

  assign response_sram = {8{response_valid}} & (8'b0000_0011 << {response_beat, 1'b0});
  assign response_row = response_tag;
  assign response_data = response_beat_data;
  assign response_entry = entry_decode(response_tag);
  assign fill_error = response_entry & {ENTRIES{response_valid && response_err}};
  assign fill_done = response_entry & {ENTRIES{response_valid && response_last}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_beat <= 2'd0;
      response_written <= 1'b0;
      cache_rsp_credit <= 1'b0;
    end else begin
      if (response_valid) begin
        response_beat <= response_last ? 2'd0 : response_beat + 2'd1;
      end
      response_written <= response_valid;
      cache_rsp_credit <= response_written;
    end
  end

  // credit and beat bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!checks_on || (credits <= 4'(REQ_CREDITS)));
      assert (!checks_on || (!response_valid || !response_last || response_beat == 2'd3));
      assert (!checks_on || (!response_valid || response_tag < 6'(ENTRIES)));
    end
  end

endmodule
