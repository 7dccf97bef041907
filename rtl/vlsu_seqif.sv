// Sequencer port of the top level.
// Beats are taken into one register, and seq_ready is decided a cycle ahead so that the port sees a plain flop.
// A continuation beat needs only room in the address pipeline. A first beat is judged from the header that the
// sequencer holds while it waits (tag free, reorder groups free, port enabled), so one cycle stays idle between
// operations. The reorder groups of a gather are allocated here when its first beat is taken.
module vlsu_seqif
  import vlsu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // sequencer port
  input  logic                   seq_valid,
  output logic                   seq_ready,
  input  logic                   seq_scatter,
  input  logic                   seq_indexed,
  input  logic [1:0]             seq_width,
  input  logic [VL_W-1:0]        seq_vl,
  input  logic [TAG_W-1:0]       seq_tag,
  input  logic [63:0]            seq_base,
  input  logic [63:0]            seq_stride,
  input  logic [255:0]           seq_index,
  input  logic [255:0]           seq_data,
  input  logic [LANES-1:0]       seq_mask,

  // state of the rest of the block
  input  logic                   enable,
  input  logic [NUM_BANKS-1:0]   bank_ready,
  input  logic [TAGS-1:0]        tag_done,
  input  logic                   group_retired,

  // beat register
  output logic                   beat_valid,
  output logic                   beat_first,
  output logic                   beat_last,
  output logic [3:0]             beat_number,
  output logic                   beat_scatter,
  output logic                   beat_indexed,
  output logic [1:0]             beat_width,
  output logic [VL_W-1:0]        beat_vl,
  output logic [TAG_W-1:0]       beat_tag,
  output logic [5:0]             beat_group,
  output logic [63:0]            beat_base,
  output logic [62:0]            beat_stride,
  output logic [255:0]           beat_operand,
  output logic [255:0]           beat_data,
  output logic [LANES-1:0]       beat_mask,
  input  logic                   beat_take,
  input  logic                   pipe_room,

  // operation start, in the first cycle of its first beat in the register
  output logic                   start_valid
);

  logic                 ready_q;
  logic                 banks_ready_q;
  logic                 op_open_q;
  logic [3:0]           next_beat_q;
  logic [3:0]           last_beat_q;
  logic [TAGS-1:0]      busy_q;
  logic [6:0]           groups_free_q;
  logic [5:0]           alloc_group_q;
  logic                 start_q;
  logic [63:0]          stride_q;

  logic                 accept;
  logic                 is_first;
  logic                 vl_full;
  logic [VL_W-2:0]      vl_low;
  logic [VL_W-1:0]      vl_clamped;
  logic [3:0]           beats_minus_one;
  logic [8:0]           groups_needed;
  logic [3:0]           this_beat;
  logic [3:0]           this_last_beat;
  logic                 is_last;
  logic                 op_open_next;
  logic                 beat_valid_next;
  logic                 room_next;
  logic                 groups_fit;
  logic                 first_ok;
  logic                 ready_next;
  logic                 header_load;
  logic                 op_indexed;
  logic [63:0]          op_stride;
  logic [255:0]         stride_operand;
  logic                 operand_load;
  logic                 data_load;
  logic                 header_gclk;
  logic                 operand_gclk;
  logic                 data_gclk;

  assign seq_ready = ready_q;
  assign accept = seq_valid & ready_q;
  assign is_first = ~op_open_q;

  // first-beat header
  assign vl_full = seq_vl[VL_W-1];
  assign vl_low = seq_vl[VL_W-2:0];
  assign vl_clamped = vl_full ? VL_W'(VLMAX) : seq_vl;
  assign beats_minus_one = vl_full ? 4'd15 : ((vl_low == '0) ? 4'd0 : 4'((vl_low - 6'd1) >> 2));

  // Groups of the gather as a one-hot count: vl / 8 rounded up, or 8 for a full vl.
  always_comb begin
    for (int n = 0; n < 8; n++) begin
      groups_needed[n] = ~vl_full & (|vl_low[2:0] ? (n > 0) && (vl_low[5:3] == 3'(n - 1)) : (vl_low[5:3] == 3'(n)));
    end
    groups_needed[8] = vl_full | ((vl_low[5:3] == 3'd7) & (|vl_low[2:0]));
  end

  // beat position
  assign this_beat = is_first ? 4'd0 : next_beat_q;
  assign this_last_beat = is_first ? beats_minus_one : last_beat_q;
  assign is_last = (this_beat == this_last_beat);

  // operation progress
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_open_q <= 1'b0;
      next_beat_q <= 4'd0;
      last_beat_q <= 4'd0;
    end else if (accept) begin
      op_open_q <= ~is_last;
      next_beat_q <= this_beat + 4'd1;
      last_beat_q <= this_last_beat;
    end
  end

  // tags in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else if (accept & is_first) begin
      busy_q <= (busy_q & ~tag_done) | (TAGS'(1) << seq_tag);
    end else begin
      busy_q <= busy_q & ~tag_done;
    end
  end

  // reorder groups
  // The room check and both counters are formed for every group count a gather can take, so that the port's vl
  // picks one of them. The counters take the count registered in the cycle before the first beat is taken, when
  // its room check looked at the same header, so that only the handshake arrives late at them.
  logic [8:0]           needed_q;
  logic                 gather_start;
  logic [6:0]           free_base;
  logic [8:0][6:0]      free_after;
  logic [8:0][5:0]      alloc_after;
  logic [8:0]           fit_after;
  logic [6:0]           free_taken;
  logic [5:0]           alloc_taken;

  assign gather_start = accept & is_first & ~seq_scatter;
  assign free_base = groups_free_q + 7'(group_retired);

  always_comb begin
    free_taken = '0;
    alloc_taken = '0;
    groups_fit = 1'b0;
    for (int n = 0; n <= 8; n++) begin
      free_after[n] = free_base - 7'(n);
      alloc_after[n] = alloc_group_q + 6'(n);
      fit_after[n] = (7'(n) <= groups_free_q);
      if (groups_needed[n]) begin
        groups_fit = groups_fit | fit_after[n];
      end
      if (needed_q[n]) begin
        free_taken = free_taken | free_after[n];
        alloc_taken = alloc_taken | alloc_after[n];
      end
    end
  end

  always_ff @(posedge clk) begin
    needed_q <= groups_needed;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      groups_free_q <= 7'(ROB_GROUPS);
      alloc_group_q <= 6'd0;
    end else begin
      groups_free_q <= gather_start ? free_taken : free_base;
      alloc_group_q <= gather_start ? alloc_taken : alloc_group_q;
    end
  end

  // ready for the next cycle
  assign op_open_next = accept ? ~is_last : op_open_q;
  assign beat_valid_next = accept | (beat_valid & ~beat_take);
  assign room_next = ~beat_valid_next | pipe_room;
  assign first_ok = seq_valid & enable & ~busy_q[seq_tag] & (seq_scatter | groups_fit);
  assign ready_next = banks_ready_q & room_next & (op_open_next | (~accept & first_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      banks_ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
      banks_ready_q <= &bank_ready;
    end
  end

  // beat register control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      start_q <= 1'b0;
    end else begin
      beat_valid <= beat_valid_next;
      start_q <= accept & is_first;
    end
  end

  assign start_valid = start_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      beat_first <= is_first;
      beat_last <= is_last;
      beat_number <= this_beat;
      beat_mask <= seq_mask;
    end
  end

  // header, taken on a first beat
  assign header_load = accept & is_first;

  vlsu_clock_gate u_header_gate (
    .clk     (clk),
    .en      (header_load),
    .test_en (scan_en),
    .gclk    (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    beat_scatter <= seq_scatter;
    beat_indexed <= seq_indexed;
    beat_width <= seq_width;
    beat_vl <= vl_clamped;
    beat_tag <= seq_tag;
    beat_group <= alloc_group_q;
    beat_base <= seq_base;
    stride_q <= seq_indexed ? 64'd0 : seq_stride;
  end

  // Lane operands hold the index of an indexed operation, or i * stride of a strided one, so that the first
  // address stage starts its adders straight from this register. An indexed operation keeps a zero stride, which
  // leaves its running address at the base and the third term of lane 3 at zero.
  assign op_indexed = is_first ? seq_indexed : beat_indexed;
  assign op_stride = is_first ? seq_stride : stride_q;
  assign beat_stride = stride_q[62:0];
  assign stride_operand = {op_stride, {op_stride[62:0], 1'b0}, op_stride, 64'd0};
  assign operand_load = accept;

  vlsu_clock_gate u_operand_gate (
    .clk     (clk),
    .en      (operand_load),
    .test_en (scan_en),
    .gclk    (operand_gclk)
  );

  always_ff @(posedge operand_gclk) begin
    beat_operand <= op_indexed ? seq_index : stride_operand;
  end

  // store elements, scatters only
  assign data_load = accept & (is_first ? seq_scatter : beat_scatter);

  vlsu_clock_gate u_data_gate (
    .clk     (clk),
    .en      (data_load),
    .test_en (scan_en),
    .gclk    (data_gclk)
  );

  always_ff @(posedge data_gclk) begin
    beat_data <= seq_data;
  end

endmodule
