// Bank entry table.
// Each entry tracks one line of one instruction: line tag, union byte mask, instruction
// tag, kind, element count and state. Allocation and coalescing come from bank_alloc,
// the send and fill steps from bank_cache, and record extraction from bank_ret; every
// state has exactly one writer, so their updates never meet on one entry.
module bank_entries
  import vlsu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                                checks_on,
  input  logic                                scan_en,

  // allocation stage
  input  logic [ENTRIES-1:0]                  alloc_new,
  input  logic [1:0][LINE_TAG_W-1:0]          alloc_line,
  input  logic [ENTRIES-1:0]                  write_first,
  input  logic [ENTRIES-1:0]                  write_second,
  input  logic [63:0]                         first_mask,
  input  logic [63:0]                         second_mask,
  input  logic [TAG_W-1:0]                    alloc_itag,
  input  logic                                alloc_scatter,
  input  logic [ENTRIES-1:0]                  close,
  input  logic [1:0]                          count_write,
  input  logic [1:0]                          count_new,
  input  logic [1:0][ENTRY_W-1:0]             count_index,

  // cache port
  input  logic [ENTRIES-1:0]                  send_start,
  input  logic [ENTRIES-1:0]                  send_done,
  input  logic [ENTRIES-1:0]                  fill_error,
  input  logic [ENTRIES-1:0]                  fill_done,

  // record extraction
  input  logic [ENTRIES-1:0]                  extract_first,
  input  logic [ENTRIES-1:0]                  extract_second,

  // table contents
  output logic [ENTRIES-1:0][LINE_TAG_W-1:0]  entry_line,
  output logic [ENTRIES-1:0][63:0]            entry_mask,
  output logic [ENTRIES-1:0][TAG_W-1:0]       entry_itag,
  output logic [ENTRIES-1:0]                  entry_scatter,
  output logic [ENTRIES-1:0][COUNT_W-1:0]     entry_count,
  output logic [ENTRIES-1:0]                  entry_valid,
  output logic [ENTRIES-1:0]                  entry_open,
  output logic [ENTRIES-1:0]                  entry_closed,
  output logic [ENTRIES-1:0]                  entry_filled,
  output logic [ENTRIES-1:0]                  entry_bad
);

  entry_state_t [ENTRIES-1:0] state;

  // Counts follow the allocation stage one cycle later, from its registered target indices,
  // so that no adder hangs behind the allocation decision.
  logic [1:0]                 pending_write;
  logic [1:0]                 pending_new;
  logic [1:0][ENTRY_W-1:0]    pending_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_write <= 2'b00;
      pending_new <= 2'b00;
    end else begin
      pending_write <= count_write;
      pending_new <= count_new;
    end
  end

  always_ff @(posedge clk) begin
    pending_index <= count_index;
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry

    logic                   line_clk;
    logic [LINE_TAG_W-1:0]  line_value;
    logic [TAG_W-1:0]       itag_value;
    logic                   scatter_value;
    logic [63:0]            mask_value;
    logic                   mask_clk;
    logic                   mask_load;
    logic [COUNT_W-1:0]     count_next;
    logic [1:0]             pending_hit;
    logic                   count_clear;
    logic [1:0]             count_up;
    logic [1:0]             count_down;
    entry_state_t           state_next;

    // line, tag and kind load at allocation, the line from the bus of the entry's parity
    vlsu_clock_gate u_line_gate (
      .clk     (clk),
      .en      (alloc_new[e]),
      .test_en (scan_en),
      .gclk    (line_clk)
    );

    always_ff @(posedge line_clk) begin
      line_value <= alloc_line[e % 2];
      itag_value <= alloc_itag;
      scatter_value <= alloc_scatter;
    end

    assign entry_line[e] = line_value;
    assign entry_itag[e] = itag_value;
    assign entry_scatter[e] = scatter_value;

    // byte mask grows with every element written into the entry
    assign mask_load = write_first[e] | write_second[e];

    vlsu_clock_gate u_mask_gate (
      .clk     (clk),
      .en      (mask_load),
      .test_en (scan_en),
      .gclk    (mask_clk)
    );

    always_ff @(posedge mask_clk) begin
      mask_value <= (mask_value & {64{~alloc_new[e]}})
                  | (first_mask & {64{write_first[e]}})
                  | (second_mask & {64{write_second[e]}});
    end

    assign entry_mask[e] = mask_value;

    // element count, up for open entries and down at extraction for filled ones
    assign pending_hit[0] = pending_write[0] && pending_index[0] == ENTRY_W'(e);
    assign pending_hit[1] = pending_write[1] && pending_index[1] == ENTRY_W'(e);
    assign count_clear = (pending_new[0] && pending_index[0] == ENTRY_W'(e))
                      || (pending_new[1] && pending_index[1] == ENTRY_W'(e));
    assign count_up = {1'b0, pending_hit[0]} + {1'b0, pending_hit[1]};
    assign count_down = {1'b0, extract_first[e]} + {1'b0, extract_second[e]};
    assign count_next = (count_clear ? '0 : entry_count[e]) + COUNT_W'(count_up) - COUNT_W'(count_down);

    always_ff @(posedge clk) begin
      entry_count[e] <= count_next;
    end

    // state
    always_comb begin
      state_next = state[e];
      if (state[e] == ENTRY_FREE) begin
        if (alloc_new[e]) begin
          state_next = ENTRY_OPEN;
        end
      end else if (state[e] == ENTRY_OPEN) begin
        if (close[e]) begin
          state_next = ENTRY_CLOSED;
        end
      end else if (state[e] == ENTRY_CLOSED) begin
        if (send_start[e]) begin
          state_next = entry_scatter[e] ? ENTRY_SENDING : ENTRY_REQUESTED;
        end
      end else if (state[e] == ENTRY_SENDING) begin
        if (send_done[e]) begin
          state_next = ENTRY_FREE;
        end
      end else if (state[e] == ENTRY_REQUESTED) begin
        if (fill_done[e]) begin
          state_next = ENTRY_FILLED;
        end
      end else if (count_down != 2'd0 && count_next == '0) begin
        state_next = ENTRY_FREE;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[e] <= ENTRY_FREE;
      end else begin
        state[e] <= state_next;
      end
    end

    // response error
    always_ff @(posedge clk) begin
      if (alloc_new[e]) begin
        entry_bad[e] <= 1'b0;
      end else if (fill_error[e]) begin
        entry_bad[e] <= 1'b1;
      end
    end

    assign entry_valid[e] = state[e] != ENTRY_FREE;
    assign entry_open[e] = state[e] == ENTRY_OPEN;
    assign entry_closed[e] = state[e] == ENTRY_CLOSED;
    assign entry_filled[e] = state[e] == ENTRY_FILLED;

    // writers stay within their own states
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!checks_on || (!alloc_new[e] || state[e] == ENTRY_FREE));
        assert (!checks_on || (!(write_first[e] || write_second[e]) || alloc_new[e] || state[e] == ENTRY_OPEN));
        assert (!checks_on || (count_up == 2'd0 || count_down == 2'd0));
        assert (!checks_on || (!send_start[e] || state[e] == ENTRY_CLOSED));
        assert (!checks_on || (!send_done[e] || state[e] == ENTRY_SENDING));
        assert (!checks_on || (!fill_done[e] || state[e] == ENTRY_REQUESTED));
        assert (!checks_on || (count_down == 2'd0 || state[e] == ENTRY_FILLED));
        assert (!checks_on || (COUNT_W'(count_down) <= entry_count[e]));
      end
    end

  end

endmodule
