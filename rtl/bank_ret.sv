// Gather element return.
// Every accepted gather element leaves a record (entry, byte offset, width, reorder slot)
// in arrival order. The oldest one or two records go out once their entry is filled and a
// return credit is in hand: their words are read from the line store, shifted down to the
// element and zero-extended, three edges after the read is granted. Entry counts drop one
// cycle after the read, which frees an entry only after its last record has left.
module bank_ret
  import vlsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                          checks_on,
  input  logic                          scan_en,

  // records from the allocation stage
  input  logic [1:0]                    record_write,
  input  logic [1:0]                    record_push,
  input  bank_record_t [1:0]            record,
  output logic [1:0]                    record_room,

  // entry table
  input  logic [ENTRIES-1:0]            entry_filled,
  input  logic [ENTRIES-1:0]            entry_bad,
  output logic [ENTRIES-1:0]            extract_first,
  output logic [ENTRIES-1:0]            extract_second,

  // line store
  output logic [1:0]                    ret_read,
  output logic [1:0]                    ret_pending,
  output logic [1:0][2:0]               ret_hint_word,
  output logic                          ret_hint_stale,
  output logic [1:0][2:0]               ret_read_word,
  output logic [1:0][ENTRY_W-1:0]       ret_read_row,
  input  logic [1:0]                    ret_read_grant,
  input  logic [7:0][63:0]              read_data,

  // return port
  output logic [1:0]                    ret_valid,
  output logic [1:0]                    ret_err,
  output logic [17:0]                   ret_slot,
  output logic [127:0]                  ret_data,
  input  logic [1:0]                    ret_credit
);

  localparam int HALF = RECORDS / 2;

  // record store, even and odd records in two banks
  logic [RECORD_W:0]       read_ptr;
  logic [RECORD_W:0]       write_ptr;
  logic [RECORD_W:0]       record_count;
  logic [RECORD_W-1:0]     write_ptr_next;
  bank_record_t [HALF-1:0] store_even;
  bank_record_t [HALF-1:0] store_odd;
  bank_record_t            even_write;
  bank_record_t            odd_write;
  logic [1:0]              record_load;

  // the pointers carry a wrap bit, so the count needs no adder of its own
  assign record_count = write_ptr - read_ptr;
  assign record_room[0] = record_count <= (RECORD_W + 1)'(RECORDS - 1);
  assign record_room[1] = record_count <= (RECORD_W + 1)'(RECORDS - 2);
  assign record_load = record_write & record_room;
  assign write_ptr_next = write_ptr[RECORD_W-1:0] + 1'b1;
  assign even_write = write_ptr[0] ? record[1] : record[0];
  assign odd_write = write_ptr[0] ? record[0] : record[1];

  // Records are written past the tail before the allocation decision is known, and kept only
  // if the write pointer moves.
  for (genvar i = 0; i < HALF; i++) begin : g_store
    logic even_load;
    logic odd_load;
    logic even_clk;
    logic odd_clk;
    bank_record_t even_value;
    bank_record_t odd_value;

    assign even_load = (record_load[0] && write_ptr[RECORD_W-1:0] == RECORD_W'(2 * i))
                     || (record_load[1] && write_ptr_next == RECORD_W'(2 * i));
    assign odd_load = (record_load[0] && write_ptr[RECORD_W-1:0] == RECORD_W'(2 * i + 1))
                    || (record_load[1] && write_ptr_next == RECORD_W'(2 * i + 1));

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

    assign store_even[i] = even_value;
    assign store_odd[i] = odd_value;
  end

  // two oldest records
  bank_record_t [1:0]      head;
  logic [63:0]             filled_wide;
  logic [63:0]             bad_wide;
  logic [1:0]              head_filled;
  logic [1:0]              head_bad;

  // The read selects are kept decoded in registers, so the wide record reads start with one
  // AND-OR level per bit. A read moves the even select when it passes an even record and the
  // odd select when it passes an odd one.
  bank_record_t            even_head;
  bank_record_t            odd_head;
  logic [HALF-1:0]         even_pick;
  logic [HALF-1:0]         odd_pick;

  always_comb begin
    even_head = '0;
    odd_head = '0;
    for (int i = 0; i < HALF; i++) begin
      even_head = even_head | (even_pick[i] ? store_even[i] : '0);
      odd_head = odd_head | (odd_pick[i] ? store_odd[i] : '0);
    end
  end

  assign head[0] = read_ptr[0] ? odd_head : even_head;
  assign head[1] = read_ptr[0] ? even_head : odd_head;
  assign filled_wide = 64'(entry_filled);
  assign bad_wide = 64'(entry_bad);

  for (genvar s = 0; s < SLOTS; s++) begin : g_head
    assign head_filled[s] = filled_wide[head[s].entry];
    assign head_bad[s] = bad_wide[head[s].entry];
  end

  // read requests
  logic [3:0]              credits;
  logic [1:0]              credit_in;
  logic [1:0]              issue;

  assign ret_read[0] = ret_pending[0] && head_filled[0] && credits != 4'd0;
  assign ret_read[1] = ret_read[0] && ret_pending[1] && head_filled[1]
                    && credits >= 4'd2
                    && (head[1].word != head[0].word || head[1].entry == head[0].entry);
  assign ret_pending[0] = record_count != '0;
  assign ret_pending[1] = record_count >= (RECORD_W + 1)'(2);
  assign ret_read_word[0] = head[0].word;
  assign ret_read_word[1] = head[1].word;
  assign ret_read_row[0] = head[0].entry;
  assign ret_read_row[1] = head[1].entry;
  assign issue = ret_read_grant;

  // Pointer and credit sums are formed from the registers alone and only picked by the late
  // grant and push strobes.
  logic [3:0]              credits_returned;
  logic [RECORD_W:0]       read_ptr_next;
  logic [RECORD_W:0]       write_ptr_step;

  assign credits_returned = credits + {3'b000, credit_in[0]} + {3'b000, credit_in[1]};

  always_comb begin
    if (issue[1]) begin
      read_ptr_next = read_ptr + (RECORD_W + 1)'(2);
    end else if (issue[0]) begin
      read_ptr_next = read_ptr + (RECORD_W + 1)'(1);
    end else begin
      read_ptr_next = read_ptr;
    end
    if (record_push[1]) begin
      write_ptr_step = write_ptr + (RECORD_W + 1)'(2);
    end else if (record_push[0]) begin
      write_ptr_step = write_ptr + (RECORD_W + 1)'(1);
    end else begin
      write_ptr_step = write_ptr;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_in <= 2'b00;
      read_ptr <= '0;
      write_ptr <= '0;
      even_pick <= HALF'(1);
      odd_pick <= HALF'(1);
      credits <= 4'(RET_CREDITS);
    end else begin
      credit_in <= ret_credit;
      read_ptr <= read_ptr_next;
      write_ptr <= write_ptr_step;
      if (issue[1] || (issue[0] && !read_ptr[0])) begin
        even_pick <= {even_pick[HALF-2:0], even_pick[HALF-1]};
      end
      if (issue[1] || (issue[0] && read_ptr[0])) begin
        odd_pick <= {odd_pick[HALF-2:0], odd_pick[HALF-1]};
      end
      if (issue[1]) begin
        credits <= credits_returned - 4'd2;
      end else if (issue[0]) begin
        credits <= credits_returned - 4'd1;
      end else begin
        credits <= credits_returned;
      end
    end
  end

  // Head words as of the last edge, for the read arbitration. They are stale whenever the
  // head could have changed at that edge (a read, or a record written into the first two).
  always_ff @(posedge clk) begin
    ret_hint_word[0] <= head[0].word;
    ret_hint_word[1] <= head[1].word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_hint_stale <= 1'b1;
    end else begin
      ret_hint_stale <= issue[0] || (record_push[0] && record_count <= (RECORD_W + 1)'(1));
    end
  end

  // entry counts drop one cycle after the read
  logic [1:0]              extract_valid;
  logic [1:0][ENTRY_W-1:0] extract_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      extract_valid <= 2'b00;
    end else begin
      extract_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    extract_entry[0] <= head[0].entry;
    extract_entry[1] <= head[1].entry;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      extract_first[e] = extract_valid[0] && extract_entry[0] == ENTRY_W'(e);
      extract_second[e] = extract_valid[1] && extract_entry[1] == ENTRY_W'(e);
    end
  end

  // elements in flight, while the line store is read
  logic [1:0][1:0]         stage_valid;
  logic [1:0][1:0]         stage_bad;
  logic [1:0][1:0][2:0]    stage_word;
  logic [1:0][1:0][2:0]    stage_offset;
  logic [1:0][1:0][1:0]    stage_width;
  logic [1:0][1:0][SLOT_W-1:0] stage_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid[0] <= issue;
      stage_valid[1] <= stage_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      stage_bad[0][s] <= head_bad[s];
      stage_word[0][s] <= head[s].word;
      stage_offset[0][s] <= head[s].byte_offset;
      stage_width[0][s] <= head[s].width;
      stage_slot[0][s] <= head[s].slot;
    end
    stage_bad[1] <= stage_bad[0];
    stage_word[1] <= stage_word[0];
    stage_offset[1] <= stage_offset[0];
    stage_width[1] <= stage_width[0];
    stage_slot[1] <= stage_slot[0];
  end

  // element extraction
  logic [1:0][63:0]        element;

  // word select and byte shift, both as AND-OR over decoded selects
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic [63:0] word_data;
      logic [63:0] shifted;
      logic [7:0]  keep_bytes;
      word_data = '0;
      for (int w = 0; w < 8; w++) begin
        word_data = word_data | (read_data[w] & {64{stage_word[1][s] == 3'(w)}});
      end
      shifted = '0;
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 8 - k; j++) begin
          shifted[8*k +: 8] = shifted[8*k +: 8] | (word_data[8*(k+j) +: 8] & {8{stage_offset[1][s] == 3'(j)}});
        end
      end
      keep_bytes = 8'hff >> (4'd8 - (4'd1 << stage_width[1][s]));
      if (!stage_valid[1][s] || stage_bad[1][s]) begin
        keep_bytes = '0;
      end
      for (int k = 0; k < 8; k++) begin
        element[s][8*k +: 8] = shifted[8*k +: 8] & {8{keep_bytes[k]}};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 2'b00;
      ret_err <= 2'b00;
      ret_slot <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        ret_valid[s] <= stage_valid[1][s];
        ret_err[s] <= stage_valid[1][s] && stage_bad[1][s];
        ret_slot[9*s +: 9] <= stage_valid[1][s] ? stage_slot[1][s] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ret_data <= {element[1], element[0]};
  end

  // store and credit bookkeeping
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!checks_on || (RECORDS == 1 << RECORD_W));
      assert (!checks_on || (record_count <= (RECORD_W + 1)'(RECORDS)));
      assert (!checks_on || (odd_pick == HALF'(1) << read_ptr[RECORD_W-1:1]));
      assert (!checks_on || (even_pick == HALF'(1) << (read_ptr[RECORD_W-1:1] + (RECORD_W - 1)'(read_ptr[0]))));
      assert (!checks_on || (credits <= 4'(RET_CREDITS)));
      assert (!checks_on || (!record_push[0] || record_load[0]));
      assert (!checks_on || (!record_push[1] || (record_push[0] && record_load[1])));
    end
  end

endmodule
