// Bank input stage and hold buffer.
// Two crossbar slots are registered at the pins and decoded into line tag, word, byte mask
// and aligned store data, together with a line-tag match vector against the entry table.
// The hold buffer is the two-element evaluation window that bank_alloc works on plus a
// FIFO behind it, so an element that arrives while older ones are held waits in order.
// FIFO elements carry no match or byte-overlap vectors against the entry table: both are
// built for the elements about to enter the window, and the window's own vectors follow
// every allocation and write, so that bank_alloc starts from registered vectors.
module bank_in
  import vlsu_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                                  checks_on,
  input  logic                                  scan_en,

  // crossbar slots
  input  logic [1:0]                            in_valid,
  input  logic [1:0]                            in_end,
  input  logic [1:0]                            in_scatter,
  input  logic [3:0]                            in_width,
  input  logic [79:0]                           in_line,
  input  logic [11:0]                           in_offset,
  input  logic [5:0]                            in_itag,
  input  logic [17:0]                           in_slot,
  input  logic [127:0]                          in_data,
  input  logic [7:0]                            in_stamp,
  output logic                                  in_stall,

  // entry table
  input  logic [ENTRIES-1:0][LINE_TAG_W-1:0]    entry_line,
  input  logic [ENTRIES-1:0][63:0]              entry_mask,

  // allocation results of this cycle
  input  logic [1:0]                            consumed,
  input  logic [ENTRIES-1:0]                    alloc_first,
  input  logic [ENTRIES-1:0]                    alloc_second,
  input  logic [ENTRIES-1:0]                    write_first,
  input  logic [ENTRIES-1:0]                    write_second,

  // evaluation window
  output bank_element_t [1:0]                   window,
  output logic [1:0]                            window_valid,
  output logic                                  window_first,
  output logic [1:0][ENTRIES-1:0]               window_match,
  output logic [1:0][ENTRIES-1:0]               window_overlap,
  output logic                                  window_same_line,

  // elements appended to the FIFO at the last edge
  output logic [1:0]                            arrival_valid,
  output logic [1:0][TAG_W-1:0]                 arrival_itag,
  output logic [1:0][STAMP_W-1:0]               arrival_stamp
);

  localparam int HALF = HOLD_FIFO / 2;

  // input register
  logic [1:0]              input_valid;
  logic [1:0]              input_end;
  logic [1:0]              input_scatter;
  logic [3:0]              input_width;
  logic [79:0]             input_line;
  logic [11:0]             input_offset;
  logic [5:0]              input_itag;
  logic [17:0]             input_slot;
  logic [127:0]            input_data;
  logic [7:0]              input_stamp;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= '0;
    end else begin
      input_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    input_end <= in_end;
    input_scatter <= in_scatter;
    input_width <= in_width;
    input_line <= in_line;
    input_offset <= in_offset;
    input_itag <= in_itag;
    input_slot <= in_slot;
    input_data <= in_data;
    input_stamp <= in_stamp;
  end

  // decode
  bank_element_t [1:0]     arriving;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [7:0]  size_mask;
      logic [63:0] aligned;
      logic [2:0]  byte_offset;

      byte_offset = input_offset[6*s +: 3];
      size_mask = 8'hff >> (4'd8 - (4'd1 << input_width[2*s +: 2]));
      aligned = '0;
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j <= k; j++) begin
          aligned[8*k +: 8] = aligned[8*k +: 8] | ((byte_offset == 3'(j)) ? input_data[64*s + 8*(k-j) +: 8] : 8'h00);
        end
      end

      arriving[s].end_marker = input_end[s];
      arriving[s].scatter = input_scatter[s];
      arriving[s].itag = input_itag[3*s +: 3];
      arriving[s].stamp = input_stamp[4*s +: 4];
      arriving[s].line = input_line[40*s +: 40];
      arriving[s].word = input_offset[6*s + 3 +: 3];
      arriving[s].byte_offset = byte_offset;
      arriving[s].width = input_width[2*s +: 2];
      arriving[s].byte_mask = size_mask << byte_offset;
      arriving[s].payload = input_scatter[s] ? aligned : 64'(input_slot[9*s +: 9]);
    end
  end

  // FIFO storage, even and odd slots in two banks
  logic [HOLD_PTR_W:0]     read_ptr;
  logic [HOLD_PTR_W:0]     write_ptr;
  bank_element_t [HALF-1:0] fifo_even;
  bank_element_t [HALF-1:0] fifo_odd;
  bank_element_t           even_write;
  bank_element_t           odd_write;
  logic [HOLD_PTR_W-1:0]   write_ptr_next;

  assign write_ptr_next = write_ptr[HOLD_PTR_W-1:0] + 1'b1;
  assign even_write = write_ptr[0] ? arriving[1] : arriving[0];
  assign odd_write = write_ptr[0] ? arriving[0] : arriving[1];

  // Arrivals are written past the tail every cycle and kept only if the pointer moves, so
  // the slot enables never wait for the allocation decision.
  for (genvar i = 0; i < HALF; i++) begin : g_fifo
    logic even_load;
    logic odd_load;
    logic even_clk;
    logic odd_clk;
    bank_element_t even_value;
    bank_element_t odd_value;

    assign even_load = (input_valid[0] && write_ptr[HOLD_PTR_W-1:0] == HOLD_PTR_W'(2 * i))
                     || (input_valid[1] && write_ptr_next == HOLD_PTR_W'(2 * i));
    assign odd_load = (input_valid[0] && write_ptr[HOLD_PTR_W-1:0] == HOLD_PTR_W'(2 * i + 1))
                    || (input_valid[1] && write_ptr_next == HOLD_PTR_W'(2 * i + 1));

    vlsu_clock_gate u_even_gate (
      .clk     (clk),
      .en      (even_load),
      .test_en (scan_en),
      .gclk    (even_clk)
    );

    vlsu_clock_gate u_odd_gate (
      .clk     (clk),
      .en      (odd_load),
      .test_en (scan_en),
      .gclk    (odd_clk)
    );

    always_ff @(posedge even_clk) begin
      even_value <= even_write;
    end

    always_ff @(posedge odd_clk) begin
      odd_value <= odd_write;
    end

    assign fifo_even[i] = even_value;
    assign fifo_odd[i] = odd_value;
  end

  // two oldest FIFO elements
  bank_element_t [1:0]     fifo_head;


  bank_element_t           even_head;
  bank_element_t           odd_head;

  // The read selects are kept decoded in registers, ahead of the wide head read. A pop moves
  // the even select past an even slot and the odd select past an odd one.
  logic [HALF-1:0]         even_pick;
  logic [HALF-1:0]         odd_pick;

  always_comb begin
    even_head = '0;
    odd_head = '0;
    for (int i = 0; i < HALF; i++) begin
      even_head = even_head | (even_pick[i] ? fifo_even[i] : '0);
      odd_head = odd_head | (odd_pick[i] ? fifo_odd[i] : '0);
    end
  end

  assign fifo_head[0] = read_ptr[0] ? odd_head : even_head;
  assign fifo_head[1] = read_ptr[0] ? even_head : odd_head;

  // match vectors of the elements that can enter the window
  logic                    fifo_busy;
  logic                    fifo_many;
  logic [1:0][LINE_TAG_W-1:0] candidate_line;
  logic [1:0][ENTRIES-1:0] table_match;
  logic [1:0]              candidate_first;
  logic [1:0]              candidate_second;
  logic [1:0][ENTRIES-1:0] candidate_match;


  for (genvar s = 0; s < SLOTS; s++) begin : g_compare
    assign candidate_line[s] = fifo_busy ? fifo_head[s].line : arriving[s].line;
    assign candidate_first[s] = candidate_line[s] == window[0].line;
    assign candidate_second[s] = candidate_line[s] == window[1].line;

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      assign table_match[s][e] = entry_line[e] == candidate_line[s];
    end

    // bypass for entries allocated at this edge
    always_comb begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (alloc_first[e]) begin
          candidate_match[s][e] = candidate_first[s];
        end else if (alloc_second[e]) begin
          candidate_match[s][e] = candidate_second[s];
        end else begin
          candidate_match[s][e] = table_match[s][e];
        end
      end
    end
  end

  assign window_same_line = window[0].line == window[1].line;

  // byte overlap of two elements, which share a word
  function automatic logic bytes_meet(input logic [2:0] left_word, input logic [7:0] left_bytes,
                                      input logic [2:0] right_word, input logic [7:0] right_bytes);
    return left_word == right_word && (left_bytes & right_bytes) != 8'h00;
  endfunction

  // Byte overlap vectors of the elements that can enter the window. Entries written at this
  // edge add the writer's bytes, and a newly allocated entry holds only those.
  logic [1:0][2:0]         candidate_word;
  logic [1:0][7:0]         candidate_bytes;
  logic [1:0][ENTRIES-1:0] table_overlap;
  logic [1:0][ENTRIES-1:0] candidate_overlap;
  logic [ENTRIES-1:0]      allocated;
  logic [ENTRIES-1:0]      second_overlap_moved;

  assign allocated = alloc_first | alloc_second;

  for (genvar s = 0; s < SLOTS; s++) begin : g_overlap
    logic meets_first;
    logic meets_second;

    assign candidate_word[s] = fifo_busy ? fifo_head[s].word : arriving[s].word;
    assign candidate_bytes[s] = fifo_busy ? fifo_head[s].byte_mask : arriving[s].byte_mask;
    assign meets_first = bytes_meet(candidate_word[s], candidate_bytes[s], window[0].word, window[0].byte_mask);
    assign meets_second = bytes_meet(candidate_word[s], candidate_bytes[s], window[1].word, window[1].byte_mask);

    for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
      logic [7:0] word_hit;
      for (genvar w = 0; w < 8; w++) begin : g_word
        assign word_hit[w] = |(entry_mask[e][8*w +: 8] & candidate_bytes[s]);
      end
      assign table_overlap[s][e] = |(word_hit & (8'd1 << candidate_word[s]));
      assign candidate_overlap[s][e] = (table_overlap[s][e] && !allocated[e])
                                    || (write_first[e] && meets_first)
                                    || (write_second[e] && meets_second);
    end
  end

  // slot 1 moving up sees only slot 0's write, since it was not accepted itself
  assign second_overlap_moved = (window_overlap[1] & ~allocated)
                              | (write_first & {ENTRIES{bytes_meet(window[1].word, window[1].byte_mask,
                                                                   window[0].word, window[0].byte_mask)}});

  // window refill
  logic                    keep_first;
  logic                    move_second;
  logic                    leftover;
  logic                    load_arrivals;
  logic [1:0]              pop_count;
  logic [1:0]              push_count;
  logic [ENTRIES-1:0]      second_match_moved;
  bank_element_t [1:0]     window_next;
  logic [1:0]              window_valid_next;
  logic [1:0][ENTRIES-1:0] window_match_next;
  logic [1:0][ENTRIES-1:0] window_overlap_next;

  assign keep_first = window_valid[0] && !consumed[0];
  assign move_second = consumed[0] && window_valid[1] && !consumed[1];
  assign leftover = keep_first || move_second;
  assign load_arrivals = !leftover && !fifo_busy;
  assign second_match_moved = (window_match[1] & ~alloc_first) | (alloc_first & {ENTRIES{window_same_line}});

  // Each window slot takes one of four sources. The selects are one-hot, so every bit is a
  // single AND-OR behind the late allocation decision.
  logic [3:0]              first_source;
  logic [3:0]              second_source;

  assign first_source[0] = keep_first;
  assign first_source[1] = move_second;
  assign first_source[2] = !leftover && fifo_busy;
  assign first_source[3] = load_arrivals;
  assign second_source[0] = keep_first && window_valid[1];
  assign second_source[1] = (keep_first && !window_valid[1]) || move_second;
  assign second_source[2] = !leftover && fifo_many;
  assign second_source[3] = load_arrivals;

  always_comb begin
    window_next[0] = (first_source[1] ? window[1] : '0)
                   | (first_source[2] ? fifo_head[0] : '0)
                   | (first_source[3] ? arriving[0] : '0);
    window_next[1] = (second_source[1] ? fifo_head[0] : '0)
                   | (second_source[2] ? fifo_head[1] : '0)
                   | (second_source[3] ? arriving[1] : '0);
    window_match_next[0] = (first_source[1] ? second_match_moved : '0)
                         | (first_source[2] || first_source[3] ? candidate_match[0] : '0);
    window_match_next[1] = (second_source[1] ? candidate_match[0] : '0)
                         | (second_source[2] || second_source[3] ? candidate_match[1] : '0);
    window_overlap_next[0] = (first_source[1] ? second_overlap_moved : '0)
                           | (first_source[2] || first_source[3] ? candidate_overlap[0] : '0);
    window_overlap_next[1] = (second_source[1] ? candidate_overlap[0] : '0)
                           | (second_source[2] || second_source[3] ? candidate_overlap[1] : '0);
  end

  always_comb begin
    window_valid_next[0] = keep_first || move_second || (!leftover && fifo_busy)
                         || (load_arrivals && input_valid[0]);
    window_valid_next[1] = (keep_first && (window_valid[1] || fifo_busy)) || (move_second && fifo_busy)
                         || (!leftover && fifo_many) || (load_arrivals && input_valid[1]);
    if (!leftover) begin
      pop_count = fifo_many ? 2'd2 : {1'b0, fifo_busy};
    end else if (second_source[1]) begin
      pop_count = {1'b0, fifo_busy};
    end else begin
      pop_count = 2'd0;
    end
  end

  assign push_count = load_arrivals ? 2'd0 : {1'b0, input_valid[0]} + {1'b0, input_valid[1]};

  // FIFO occupancy flags are registered from the next pointers, because they steer the
  // decode comparators at the start of the cycle. The pointers carry a wrap bit.
  // Both flags are formed for every pop count from the registers alone, so that only the
  // late push and pop choice follows the allocation decision.
  logic [HOLD_PTR_W:0]     read_ptr_next;
  logic [HOLD_PTR_W:0]     write_ptr_step;
  logic [HOLD_PTR_W:0]     fifo_count;
  logic [HOLD_PTR_W:0]     count_with_arrivals;
  logic [2:0]              busy_kept;
  logic [2:0]              many_kept;
  logic [2:0]              busy_pushed;
  logic [2:0]              many_pushed;
  logic                    fifo_busy_next;
  logic                    fifo_many_next;

  assign read_ptr_next = read_ptr + (HOLD_PTR_W + 1)'(pop_count);
  assign write_ptr_step = write_ptr + (HOLD_PTR_W + 1)'(push_count);
  assign fifo_count = write_ptr - read_ptr;
  assign count_with_arrivals = fifo_count + (HOLD_PTR_W + 1)'({1'b0, input_valid[0]} + {1'b0, input_valid[1]});

  always_comb begin
    for (int p = 0; p < 3; p++) begin
      busy_kept[p] = fifo_count != (HOLD_PTR_W + 1)'(p);
      many_kept[p] = fifo_count > (HOLD_PTR_W + 1)'(p + 1);
      busy_pushed[p] = count_with_arrivals != (HOLD_PTR_W + 1)'(p);
      many_pushed[p] = count_with_arrivals > (HOLD_PTR_W + 1)'(p + 1);
    end
  end

  assign fifo_busy_next = load_arrivals ? busy_kept[pop_count] : busy_pushed[pop_count];
  assign fifo_many_next = load_arrivals ? many_kept[pop_count] : many_pushed[pop_count];

  // window slots hold their element while it is kept
  logic [1:0]              window_clk;

  for (genvar s = 0; s < SLOTS; s++) begin : g_window
    vlsu_clock_gate u_window_gate (
      .clk     (clk),
      .en      (!(s == 0 ? first_source[0] : second_source[0])),
      .test_en (scan_en),
      .gclk    (window_clk[s])
    );

    bank_element_t      element_value;
    logic [ENTRIES-1:0] match_value;
    logic [ENTRIES-1:0] overlap_value;

    always_ff @(posedge window_clk[s]) begin
      element_value <= window_next[s];
      match_value <= window_match_next[s];
      overlap_value <= window_overlap_next[s];
    end

    assign window[s] = element_value;
    assign window_match[s] = match_value;
    assign window_overlap[s] = overlap_value;
  end

  // window control and FIFO registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_first <= 1'b0;
      read_ptr <= '0;
      write_ptr <= '0;
      fifo_busy <= 1'b0;
      fifo_many <= 1'b0;
      even_pick <= HALF'(1);
      odd_pick <= HALF'(1);
      in_stall <= 1'b1;
      arrival_valid <= '0;
    end else begin
      window_valid <= window_valid_next;
      window_first <= load_arrivals;
      read_ptr <= read_ptr_next;
      write_ptr <= write_ptr_step;
      fifo_busy <= fifo_busy_next;
      fifo_many <= fifo_many_next;
      if (pop_count == 2'd2 || (pop_count == 2'd1 && !read_ptr[0])) begin
        even_pick <= {even_pick[HALF-2:0], even_pick[HALF-1]};
      end
      if (pop_count == 2'd2 || (pop_count == 2'd1 && read_ptr[0])) begin
        odd_pick <= {odd_pick[HALF-2:0], odd_pick[HALF-1]};
      end
      in_stall <= leftover || fifo_busy;
      arrival_valid <= load_arrivals ? 2'b00 : (input_valid & ~input_end);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      arrival_itag[s] <= input_itag[3*s +: 3];
      arrival_stamp[s] <= input_stamp[4*s +: 4];
    end
  end

  // buffer invariants
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!checks_on || (HOLD_FIFO == 1 << HOLD_PTR_W));
      assert (!checks_on || (fifo_count <= (HOLD_PTR_W + 1)'(HOLD_FIFO)));
      assert (!checks_on || (fifo_busy == (fifo_count != '0)));
      assert (!checks_on || (odd_pick == HALF'(1) << read_ptr[HOLD_PTR_W-1:1]));
      assert (!checks_on || (even_pick == HALF'(1) << (read_ptr[HOLD_PTR_W-1:1] + (HOLD_PTR_W - 1)'(read_ptr[0]))));
      assert (!checks_on || (fifo_many == (fifo_count > (HOLD_PTR_W + 1)'(1))));
      assert (!checks_on || (!consumed[1] || consumed[0]));
      assert (!checks_on || (!window_valid[1] || window_valid[0]));
      assert (!checks_on || (!input_valid[1] || (input_valid[0] && !input_end[0] && !input_end[1])));
      assert (!checks_on || (!window_first || arrival_valid == 2'b00));
      assert (!checks_on || (!(window_valid[0] && window_valid[1]) || window[0].end_marker || window[1].end_marker
                             || window[0].itag == window[1].itag));
    end
  end

endmodule
