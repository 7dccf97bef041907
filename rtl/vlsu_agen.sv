// Address generator and per-bank issue queues of the top level.
// A beat forms its four byte addresses in two stages (low halves with the alignment check, then high halves with the
// range check), and a write register puts the surviving elements and the end markers into the queues of their banks.
// Each stage also counts, for every bank, the elements that the beat brings, so that the write register and the
// room check for the next beat work from registered counts. Each bank queue is one two-entry FIFO per sequencer lane
// plus an order FIFO of lane numbers, so a write needs no steering, and dispatch takes the two oldest items of a bank
// in element order. The dispatch register holds which entries left, and the crossbar register of the bank reads them
// a cycle later.
module vlsu_agen
  import vlsu_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                                          checks_on,
  input  logic                                          scan_en,

  // beat register
  input  logic                                          beat_valid,
  input  logic                                          beat_first,
  input  logic                                          beat_last,
  input  logic [3:0]                                    beat_number,
  input  logic                                          beat_scatter,
  input  logic                                          beat_indexed,
  input  logic [1:0]                                    beat_width,
  input  logic [VL_W-1:0]                               beat_vl,
  input  logic [TAG_W-1:0]                              beat_tag,
  input  logic [5:0]                                    beat_group,
  input  logic [63:0]                                   beat_base,
  input  logic [62:0]                                   beat_stride,
  input  logic [255:0]                                  beat_operand,
  input  logic [255:0]                                  beat_data,
  input  logic [LANES-1:0]                              beat_mask,
  output logic                                          beat_take,
  output logic                                          pipe_room,

  // bank flow control
  input  logic [NUM_BANKS-1:0]                          in_stall,

  // dispatch register (edge 0) and the queue entries that it selects
  output logic [NUM_BANKS-1:0][SLOTS-1:0]               disp_valid,
  output logic [NUM_BANKS-1:0]                          disp_end,
  output logic [NUM_BANKS-1:0]                          disp_scatter,
  output logic [NUM_BANKS-1:0][1:0]                     disp_width,
  output logic [NUM_BANKS-1:0][TAG_W-1:0]               disp_itag,
  output logic [NUM_BANKS-1:0][STAMP_W-1:0]             disp_stamp,
  output logic [NUM_BANKS-1:0][SLOTS-1:0][LINE_TAG_W-1:0] disp_line,
  output logic [NUM_BANKS-1:0][SLOTS-1:0][5:0]          disp_offset,
  output logic [NUM_BANKS-1:0][SLOTS-1:0][63:0]         disp_payload,

  // free-running stamp counter
  output logic [STAMP_W-1:0]                            now,

  // reorder-buffer marks for slots without a returning element (no lane set when there is no mark)
  output logic [5:0]                                    mark_row,
  output logic [7:0]                                    mark_lanes,
  output logic [7:0]                                    mark_error,

  // per-beat report to completion tracking
  output logic                                          report_valid,
  output logic [TAG_W-1:0]                              report_tag,
  output logic [2:0]                                    report_inactive,
  output logic                                          report_error,
  output logic                                          err_range,
  output logic                                          err_align
);

  localparam int ITEM_W = LINE_TAG_W + 6 + 64;
  localparam int ORDER_PTR_W = $clog2(QUEUE_DEPTH);
  localparam int ORDER_CNT_W = ORDER_PTR_W + 1;

  // order FIFO item: end marker or the lane whose FIFO holds the element
  typedef struct packed {
    logic             end_marker;
    logic [1:0]       lane;
    logic [TAG_W-1:0] itag;
    logic             scatter;
    logic [1:0]       width;
  } order_item_t;

  function automatic logic misaligned(input logic [1:0] width, input logic [2:0] low);
    case (width)
      2'd0:    misaligned = 1'b0;
      2'd1:    misaligned = low[0];
      2'd2:    misaligned = |low[1:0];
      default: misaligned = |low[2:0];
    endcase
  endfunction

  // pipeline control
  logic                         p1_valid_q;
  logic                         p2_valid_q;
  logic                         p2_fits_q;
  logic                         p2_fire;
  logic                         p2_move;
  logic                         p1_move;
  logic                         p1_valid_next;
  logic                         p2_valid_next;
  logic                         fits_next;

  assign p2_fire = p2_valid_q & p2_fits_q;
  assign p2_move = p1_valid_q & (~p2_valid_q | p2_fire);
  assign p1_move = beat_valid & (~p1_valid_q | p2_move);
  assign beat_take = p1_move;

  assign p1_valid_next = p1_move | (p1_valid_q & ~p2_move);
  assign p2_valid_next = p2_move | (p2_valid_q & ~p2_fire);
  assign pipe_room = ~p1_valid_next | ~p2_valid_next | fits_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p1_valid_q <= 1'b0;
      p2_valid_q <= 1'b0;
      p2_fits_q <= 1'b0;
    end else begin
      p1_valid_q <= p1_valid_next;
      p2_valid_q <= p2_valid_next;
      p2_fits_q <= fits_next;
    end
  end

  // address adders, five for each stage (four lanes and the running address)
  // A 32-bit sum is built from eight 4-bit blocks. Each block gives its carry out for a carry-in of 0 and of 1, a
  // prefix tree over the blocks gives each block its carry-in, and the block adds with that carry-in. The block
  // carries and the tree outputs are kept, because without that cut synthesis folds the tree into a ripple chain,
  // which misses the clock.
  localparam int ADDERS = LANES + 1;
  localparam int BLOCKS = 8;

  // Kogge-Stone tree: carry out of blocks 0..j for a carry-in of 0 (low half) and of 1 (high half)
  function automatic logic [2*BLOCKS-1:0] block_tree(input logic [BLOCKS-1:0] zero, input logic [BLOCKS-1:0] one);
    logic [BLOCKS-1:0] zero_next;
    logic [BLOCKS-1:0] one_next;
    for (int span = 1; span < BLOCKS; span = 2 * span) begin
      for (int j = 0; j < BLOCKS; j++) begin
        if (j >= span) begin
          zero_next[j] = zero[j] | (one[j] & zero[j - span]);
          one_next[j] = zero[j] | (one[j] & one[j - span]);
        end else begin
          zero_next[j] = zero[j];
          one_next[j] = one[j];
        end
      end
      zero = zero_next;
      one = one_next;
    end
    block_tree = {one, zero};
  endfunction

  logic [1:0][ADDERS-1:0][31:0] adder_a;
  logic [1:0][ADDERS-1:0][31:0] adder_b;
  logic [1:0][ADDERS-1:0]       adder_carry_in;
  logic [1:0][ADDERS-1:0][32:0] adder_sum;
  logic [LANES-1:0]             high_carry16;

  for (genvar s = 0; s < 2; s++) begin : g_stage
    for (genvar k = 0; k < ADDERS; k++) begin : g_adder
      (* keep *) logic [BLOCKS-1:0] block_carry_zero;
      (* keep *) logic [BLOCKS-1:0] block_carry_one;
      (* keep *) logic [BLOCKS:0]   carry;
      logic [BLOCKS-1:0][4:0]       block_sum;
      logic [2*BLOCKS-1:0]          tree;

      // A block passes a carry-in through when all of its bits propagate.
      always_comb begin
        for (int j = 0; j < BLOCKS; j++) begin
          block_sum[j] = {1'b0, adder_a[s][k][4*j +: 4]} + {1'b0, adder_b[s][k][4*j +: 4]};
          block_carry_zero[j] = block_sum[j][4];
          block_carry_one[j] = block_sum[j][4] | (&(adder_a[s][k][4*j +: 4] ^ adder_b[s][k][4*j +: 4]));
        end
      end

      assign tree = block_tree(block_carry_zero, block_carry_one);

      // carry into bit 16 of a lane's high half, for the range check
      if (s == 1 && k < LANES) begin : g_middle
        assign high_carry16[k] = carry[(PADDR_W - 32) / 4];
      end

      always_comb begin
        carry[0] = adder_carry_in[s][k];
        for (int j = 0; j < BLOCKS; j++) begin
          carry[j+1] = adder_carry_in[s][k] ? tree[BLOCKS + j] : tree[j];
        end
      end

      always_comb begin
        for (int j = 0; j < BLOCKS; j++) begin
          adder_sum[s][k][4*j +: 4] = adder_a[s][k][4*j +: 4] + adder_b[s][k][4*j +: 4] + 4'(carry[j]);
        end
        adder_sum[s][k][32] = carry[BLOCKS];
      end
    end
  end

  // stage A: low address halves
  logic [31:0]                  run_low_q;
  logic [31:0]                  run_high_q;
  logic [31:0]                  run_high_sum;
  logic [31:0]                  x_low;
  logic [LANES-1:0][63:0]       operand;
  logic [31:0]                  extra_low;
  logic [LANES-1:0][32:0]       low_sum;
  logic [31:0]                  low_sum3_save;
  logic [31:0]                  low_carry3_save;
  logic [32:0]                  run_low_sum;
  logic [LANES-1:0]             in_range;
  logic [LANES-1:0]             active;
  logic [LANES-1:0]             align_err;
  logic [5:0]                   row;
  logic [LANES-1:0][SLOT_W-1:0] slot;
  logic [LANES-1:0][SLOT_W-1:0] low_payload;

  // A strided operation adds base + n * stride as a running beat address plus i * stride for lane i. The high half
  // of the beat's base is picked as the beat enters stage A, from the base or from the running sum that stage B
  // forms in the same cycle, so that stage B starts its adders from a register.
  assign x_low = (beat_indexed | beat_first) ? beat_base[31:0] : run_low_q;
  assign operand = beat_operand;
  assign extra_low = {beat_stride[30:0], 1'b0};

  // Lane 3 adds three terms, which a carry-save step reduces to two. The carry-save bit that leaves bit 31 is
  // handed to the high half with the adder's own carry.
  assign low_sum3_save = x_low ^ operand[3][31:0] ^ extra_low;
  assign low_carry3_save = (x_low & operand[3][31:0]) | (x_low & extra_low) | (operand[3][31:0] & extra_low);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      adder_a[0][i] = x_low;
      adder_b[0][i] = operand[i][31:0];
    end
    adder_a[0][3] = low_sum3_save;
    adder_b[0][3] = {low_carry3_save[30:0], 1'b0};
    adder_a[0][LANES] = x_low;
    adder_b[0][LANES] = {beat_stride[29:0], 2'b00};
    adder_carry_in[0] = '0;
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      low_sum[i] = adder_sum[0][i];
    end
    run_low_sum = adder_sum[0][LANES];
  end

  // A gather carries its reorder slot where a scatter carries store data.
  assign row = beat_group + 6'(beat_number[3:1]);

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      slot[i] = {row, beat_number[0], 2'(i)};
      low_payload[i] = beat_scatter ? beat_data[64*i +: SLOT_W] : slot[i];
      in_range[i] = {1'b0, beat_number, 2'(i)} < beat_vl;
      active[i] = in_range[i] & beat_mask[i];
      align_err[i] = misaligned(beat_width, low_sum[i][2:0]);
    end
  end

  // Elements for each bank as the room check counts them. Range errors are not known yet in this stage, so every
  // active aligned lane counts, and the last beat adds an end marker to every bank.
  logic [NUM_BANKS-1:0][LANES-1:0] cand_lanes;
  logic [NUM_BANKS-1:0][2:0]       cand_need;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      cand_need[b] = 3'(beat_last);
      for (int i = 0; i < LANES; i++) begin
        cand_lanes[b][i] = active[i] & ~align_err[i] & (low_sum[i][7:6] == 2'(b));
        cand_need[b] = cand_need[b] + 3'(cand_lanes[b][i]);
      end
    end
  end

  // stage A register
  logic                         p1_last_q;
  logic                         p1_odd_q;
  logic                         p1_scatter_q;
  logic [1:0]                   p1_width_q;
  logic [TAG_W-1:0]             p1_tag_q;
  logic [5:0]                   p1_row_q;
  logic                         p1_empty_q;
  logic [LANES-1:0]             p1_in_range_q;
  logic [LANES-1:0]             p1_active_q;
  logic [LANES-1:0]             p1_align_err_q;
  logic [NUM_BANKS-1:0][LANES-1:0] p1_cand_lanes_q;
  logic [NUM_BANKS-1:0][2:0]    p1_cand_need_q;
  logic [LANES-1:0][31:0]       p1_low_q;
  logic [LANES-1:0]             p1_carry_q;
  logic                         p1_save_carry_q;
  logic [LANES-1:0][31:0]       p1_high_q;
  logic [62:30]                 p1_stride_q;
  logic [31:0]                  x_high_q;
  logic                         p1_run_carry_q;
  logic [LANES-1:0][SLOT_W-1:0] p1_payload_low_q;
  logic [LANES-1:0][63:SLOT_W]  p1_payload_high_q;
  logic                         p1_gclk;
  logic                         p1_data_gclk;

  vlsu_clock_gate u_p1_gate (
    .clk     (clk),
    .en      (p1_move),
    .test_en (scan_en),
    .gclk    (p1_gclk)
  );

  always_ff @(posedge p1_gclk) begin
    p1_last_q <= beat_last;
    p1_odd_q <= beat_number[0];
    p1_scatter_q <= beat_scatter;
    p1_width_q <= beat_width;
    p1_tag_q <= beat_tag;
    p1_row_q <= row;
    p1_empty_q <= (beat_vl == '0);
    p1_in_range_q <= in_range;
    p1_active_q <= active;
    p1_align_err_q <= align_err;
    p1_cand_lanes_q <= cand_lanes;
    p1_cand_need_q <= cand_need;
    for (int i = 0; i < LANES; i++) begin
      p1_low_q[i] <= low_sum[i][31:0];
      p1_carry_q[i] <= low_sum[i][32];
      p1_high_q[i] <= operand[i][63:32];
      p1_payload_low_q[i] <= low_payload[i];
    end
    p1_save_carry_q <= low_carry3_save[31];
    p1_stride_q <= beat_stride[62:30];
    x_high_q <= (beat_indexed | beat_first) ? beat_base[63:32] : (p2_move ? run_high_sum : run_high_q);
    p1_run_carry_q <= run_low_sum[32];
    run_low_q <= run_low_sum[31:0];
  end

  vlsu_clock_gate u_p1_data_gate (
    .clk     (clk),
    .en      (p1_move & beat_scatter),
    .test_en (scan_en),
    .gclk    (p1_data_gclk)
  );

  always_ff @(posedge p1_data_gclk) begin
    for (int i = 0; i < LANES; i++) begin
      p1_payload_high_q[i] <= beat_data[64*i + SLOT_W +: 64 - SLOT_W];
    end
  end

  // stage B: high address halves
  logic [31:0]                  extra_high;
  logic [LANES-1:0][32:0]       high_sum;
  logic [31:0]                  high_sum3_save;
  logic [30:0]                  high_carry3_save;
  logic [LANES-1:0][ITEM_W-1:0] item;

  assign extra_high = p1_stride_q[62:31];

  assign high_sum3_save = x_high_q ^ p1_high_q[3] ^ extra_high;
  assign high_carry3_save = (x_high_q[30:0] & p1_high_q[3][30:0]) | (x_high_q[30:0] & extra_high[30:0]) | (p1_high_q[3][30:0] & extra_high[30:0]);

  always_comb begin
    for (int i = 0; i < 3; i++) begin
      adder_a[1][i] = x_high_q;
      adder_b[1][i] = p1_high_q[i];
    end
    adder_a[1][3] = high_sum3_save;
    adder_b[1][3] = {high_carry3_save, p1_save_carry_q};
    adder_a[1][LANES] = x_high_q;
    adder_b[1][LANES] = p1_stride_q[61:30];
    adder_carry_in[1] = {p1_run_carry_q, p1_carry_q};
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      high_sum[i] = adder_sum[1][i];
    end
    run_high_sum = adder_sum[1][LANES][31:0];
  end

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      item[i] = {high_sum[i][PADDR_W-33:0], p1_low_q[i][31:8], p1_low_q[i][5:0], p1_payload_high_q[i], p1_payload_low_q[i]};
    end
  end

  // Range check. The sum's bits [31:16] are all zero exactly when the carry into bit 16 equals that bit's half
  // sum and every higher bit's half sum equals a | b of the bit below, which is the carry out of a bit whose sum
  // is zero. This needs only the carry into bit 16 from the adder, not its sum.
  logic [LANES-1:0]                range_err;
  logic [LANES-1:0]                error;
  logic [LANES-1:0]                lane_ok;
  logic [LANES-1:0][31:0]          half_sum;
  logic [LANES-1:0][31:0]          either;
  logic [LANES-1:0]                upper_zero;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      half_sum[i] = adder_a[1][i] ^ adder_b[1][i];
      either[i] = adder_a[1][i] | adder_b[1][i];
      upper_zero[i] = (half_sum[i][PADDR_W-32] == high_carry16[i]);
      for (int n = PADDR_W - 31; n < 32; n++) begin
        upper_zero[i] = upper_zero[i] & (half_sum[i][n] == either[i][n-1]);
      end
      range_err[i] = ~upper_zero[i];
      error[i] = p1_active_q[i] & (range_err[i] | p1_align_err_q[i]);
      lane_ok[i] = p1_active_q[i] & ~error[i];
    end
  end

  // writes that the beat makes into each bank queue, with their order
  logic [NUM_BANKS-1:0][LANES-1:0] write_lanes;
  logic [NUM_BANKS-1:0][2:0]       write_count;
  logic [NUM_BANKS-1:0][2:0]       push_count;
  logic [LANES-1:0][1:0]           write_rank;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      write_count[b] = 3'd0;
      for (int i = 0; i < LANES; i++) begin
        write_lanes[b][i] = p1_cand_lanes_q[b][i] & ~range_err[i];
        write_count[b] = write_count[b] + 3'(write_lanes[b][i]);
      end
      push_count[b] = write_count[b] + 3'(p1_last_q);
    end
    for (int i = 0; i < LANES; i++) begin
      write_rank[i] = 2'd0;
      for (int j = 0; j < i; j++) begin
        write_rank[i] = write_rank[i] + 2'(lane_ok[j] & (p1_low_q[j][7:6] == p1_low_q[i][7:6]));
      end
    end
  end

  // stage B register
  logic                         p2_new_q;
  logic                         p2_last_q;
  logic                         p2_odd_q;
  logic [TAG_W-1:0]             p2_tag_q;
  logic                         p2_scatter_q;
  logic                         p2_empty_q;
  logic [1:0]                   p2_width_q;
  logic [5:0]                   p2_row_q;
  logic [LANES-1:0]             p2_in_range_q;
  logic [LANES-1:0]             p2_active_q;
  logic [LANES-1:0]             p2_align_err_q;
  logic [LANES-1:0]             p2_range_err_q;
  logic [LANES-1:0]             p2_error_q;
  logic [LANES-1:0]             p2_lane_ok_q;
  logic [NUM_BANKS-1:0][LANES-1:0] p2_write_lanes_q;
  logic [NUM_BANKS-1:0][2:0]    p2_write_count_q;
  logic [NUM_BANKS-1:0][2:0]    p2_push_count_q;
  logic [LANES-1:0][1:0]        p2_write_rank_q;
  logic [LANES-1:0][ITEM_W-1:0] p2_item_q;
  logic                         p2_gclk;

  vlsu_clock_gate u_p2_gate (
    .clk     (clk),
    .en      (p2_move),
    .test_en (scan_en),
    .gclk    (p2_gclk)
  );

  always_ff @(posedge p2_gclk) begin
    p2_last_q <= p1_last_q;
    p2_odd_q <= p1_odd_q;
    p2_tag_q <= p1_tag_q;
    p2_scatter_q <= p1_scatter_q;
    p2_empty_q <= p1_empty_q;
    p2_width_q <= p1_width_q;
    p2_row_q <= p1_row_q;
    p2_in_range_q <= p1_in_range_q;
    p2_active_q <= p1_active_q;
    p2_align_err_q <= p1_align_err_q;
    p2_range_err_q <= range_err;
    p2_error_q <= error;
    p2_lane_ok_q <= lane_ok;
    p2_write_lanes_q <= write_lanes;
    p2_write_count_q <= write_count;
    p2_push_count_q <= push_count;
    p2_write_rank_q <= write_rank;
    p2_item_q <= item;
    run_high_q <= run_high_sum;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p2_new_q <= 1'b0;
    end else begin
      p2_new_q <= p2_move;
    end
  end

  // inactive elements of the beat in the write register
  logic [LANES-1:0]             dropped;
  logic [2:0]                   inactive_count;

  always_comb begin
    inactive_count = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      dropped[i] = p2_in_range_q[i] & ~p2_lane_ok_q[i];
      inactive_count = inactive_count + 3'(dropped[i]);
    end
  end

  // reports, once for each beat in its first cycle in the write register
  logic [5:0]                   mark_row_q;
  logic [7:0]                   mark_lanes_q;
  logic [7:0]                   mark_error_q;
  logic                         report_valid_q;
  logic [TAG_W-1:0]             report_tag_q;
  logic [2:0]                   report_inactive_q;
  logic                         report_error_q;
  logic                         err_range_q;
  logic                         err_align_q;
  logic [3:0]                   pad_half;

  // The last beat of a group's first half also pads the second half, which no beat covers.
  assign pad_half = {4{p2_last_q}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_lanes_q <= '0;
      report_valid_q <= 1'b0;
      err_range_q <= 1'b0;
      err_align_q <= 1'b0;
    end else begin
      if (p2_new_q & ~p2_scatter_q & ~p2_empty_q) begin
        mark_lanes_q <= p2_odd_q ? {~p2_lane_ok_q, 4'h0} : {pad_half, ~p2_lane_ok_q};
      end else begin
        mark_lanes_q <= '0;
      end
      report_valid_q <= p2_new_q;
      err_range_q <= p2_new_q & |(p2_active_q & p2_range_err_q);
      err_align_q <= p2_new_q & |(p2_active_q & p2_align_err_q);
    end
  end

  always_ff @(posedge clk) begin
    mark_row_q <= p2_row_q;
    mark_error_q <= p2_odd_q ? {p2_error_q, 4'h0} : {4'h0, p2_error_q};
    report_tag_q <= p2_tag_q;
    report_inactive_q <= inactive_count;
    report_error_q <= |p2_error_q;
  end

  assign mark_row = mark_row_q;
  assign mark_lanes = mark_lanes_q;
  assign mark_error = mark_error_q;
  assign report_valid = report_valid_q;
  assign report_tag = report_tag_q;
  assign report_inactive = report_inactive_q;
  assign report_error = report_error_q;
  assign err_range = err_range_q;
  assign err_align = err_align_q;

  // stamp counter
  logic [STAMP_W-1:0]           now_q;
  logic [STAMP_W-1:0]           now_next;

  assign now_next = now_q + STAMP_W'(1);
  assign now = now_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '0;
    end else begin
      now_q <= now_next;
    end
  end

  // issue queues and dispatch
  logic [NUM_BANKS-1:0]                  bank_fits_held;
  logic [NUM_BANKS-1:0]                  bank_fits_free;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_queue

    // writes of the beat in the write register
    logic [LANES-1:0]                 lane_write;
    logic                             end_write;

    assign lane_write = p2_write_lanes_q[b] & {LANES{p2_fire}};
    assign end_write = p2_fire & p2_last_q;

    // order FIFO
    order_item_t                      order_q [QUEUE_DEPTH];
    logic [QUEUE_DEPTH-1:0]           head_q;
    logic [ORDER_PTR_W-1:0]           tail_q;
    logic [ORDER_CNT_W-1:0]           count_q;
    logic [QUEUE_DEPTH-1:0]           head_plus_one;
    order_item_t                      item0;
    order_item_t                      item1;
    logic                             item1_end;
    logic [1:0]                       item1_lane;
    logic                             fire_free;
    logic                             pair_free;
    logic                             fire;
    logic                             pair;
    logic [ORDER_CNT_W-1:0]           order_count_held;
    logic [ORDER_CNT_W-1:0]           order_count_free;
    logic [ORDER_CNT_W-1:0]           order_count_next;
    logic [LANES-1:0][1:0]            lane_count_held;
    logic [LANES-1:0][1:0]            lane_count_free;
    logic [1:0]                       pop_count;
    logic [ORDER_CNT_W-1:0]           push;

    // The head pointer is one-hot, so the two oldest items are read through AND-OR selects.
    assign head_plus_one = {head_q[QUEUE_DEPTH-2:0], head_q[QUEUE_DEPTH-1]};

    always_comb begin
      item0 = '0;
      item1 = '0;
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        item0 = item0 | (order_q[e] & {$bits(order_item_t){head_q[e]}});
        item1 = item1 | (order_q[e] & {$bits(order_item_t){head_plus_one[e]}});
      end
    end

    assign item1_end = item1.end_marker;
    assign item1_lane = item1.lane;

    // Dispatch stops while the bank stalls, because its hold buffer is sized for the elements already in flight.
    // The room check for the next beat is worked out for both values of the stall, which arrives late from the bank.
    assign fire_free = (count_q != '0);
    assign pair_free = fire_free & (count_q > ORDER_CNT_W'(1)) & ~item0.end_marker & ~item1_end;
    assign fire = fire_free & ~in_stall[b];
    assign pair = pair_free & ~in_stall[b];
    assign pop_count = 2'(fire) + 2'(pair);
    assign push = p2_fire ? ORDER_CNT_W'(p2_push_count_q[b]) : '0;
    assign order_count_held = count_q + push;
    assign order_count_free = order_count_held - ORDER_CNT_W'(fire_free) - ORDER_CNT_W'(pair_free);
    assign order_count_next = in_stall[b] ? order_count_held : order_count_free;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q <= QUEUE_DEPTH'(1);
        tail_q <= '0;
        count_q <= '0;
      end else begin
        case (pop_count)
          2'd1:    head_q <= head_plus_one;
          2'd2:    head_q <= {head_q[QUEUE_DEPTH-3:0], head_q[QUEUE_DEPTH-1:QUEUE_DEPTH-2]};
          default: head_q <= head_q;
        endcase
        tail_q <= tail_q + ORDER_PTR_W'(push);
        count_q <= order_count_next;
        assert (!checks_on || order_count_next <= ORDER_CNT_W'(QUEUE_DEPTH));
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < QUEUE_DEPTH; e++) begin
        for (int i = 0; i < LANES; i++) begin
          if (lane_write[i] && (ORDER_PTR_W'(tail_q + ORDER_PTR_W'(p2_write_rank_q[i])) == ORDER_PTR_W'(e))) begin
            order_q[e] <= '{end_marker: 1'b0, lane: 2'(i), itag: p2_tag_q, scatter: p2_scatter_q, width: p2_width_q};
          end
        end
        if (end_write && (ORDER_PTR_W'(tail_q + ORDER_PTR_W'(p2_write_count_q[b])) == ORDER_PTR_W'(e))) begin
          order_q[e] <= '{end_marker: 1'b1, lane: 2'd0, itag: p2_tag_q, scatter: p2_scatter_q, width: p2_width_q};
        end
      end
    end

    // lane FIFOs
    logic [LANES-1:0][1:0][ITEM_W-1:0] lane_entry;
    logic [LANES-1:0]                  lane_rptr;
    logic                              second_same_lane;
    logic [SLOTS-1:0][1:0]             pick_lane;
    logic [SLOTS-1:0]                  pick_entry;

    for (genvar i = 0; i < LANES; i++) begin : g_lane
      logic       wptr_q;
      logic       rptr_q;
      logic [1:0] lcount_q;
      logic       pop_first;
      logic       pop_second;
      logic [1:0] pop_free;

      assign pop_first = fire_free & ~item0.end_marker & (item0.lane == 2'(i));
      assign pop_second = pair_free & (item1_lane == 2'(i));
      assign pop_free = 2'(pop_first) + 2'(pop_second);
      assign lane_count_held[i] = lcount_q + 2'(lane_write[i]);
      assign lane_count_free[i] = lane_count_held[i] - pop_free;
      assign lane_rptr[i] = rptr_q;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          wptr_q <= 1'b0;
          rptr_q <= 1'b0;
          lcount_q <= 2'd0;
        end else begin
          wptr_q <= wptr_q ^ lane_write[i];
          rptr_q <= rptr_q ^ (pop_free[0] & ~in_stall[b]);
          lcount_q <= in_stall[b] ? lane_count_held[i] : lane_count_free[i];
          assert (!checks_on || !(lane_write[i] && (lcount_q == 2'd2)));
        end
      end

      for (genvar e = 0; e < 2; e++) begin : g_entry
        logic              entry_gclk;
        logic [ITEM_W-1:0] entry_q;

        vlsu_clock_gate u_gate (
          .clk     (clk),
          .en      (lane_write[i] & (wptr_q == 1'(e))),
          .test_en (scan_en),
          .gclk    (entry_gclk)
        );

        always_ff @(posedge entry_gclk) begin
          entry_q <= p2_item_q[i];
        end

        assign lane_entry[i][e] = entry_q;
      end
    end

    // room for the candidate beat in this bank, with and without a dispatch this cycle
    logic [LANES-1:0]                 cand_here;
    logic [2:0]                       need;
    logic [ORDER_CNT_W:0]             total;

    // The candidate is the beat in stage A when the write register moves on, else the one waiting there.
    assign cand_here = p2_move ? p1_cand_lanes_q[b] : p2_write_lanes_q[b];
    assign need = p2_move ? p1_cand_need_q[b] : p2_push_count_q[b];
    assign total = (ORDER_CNT_W + 1)'(order_count_held) + (ORDER_CNT_W + 1)'(need);

    // A dispatch frees one place, or two for a pair, so the free case compares against a raised limit.
    always_comb begin
      bank_fits_held[b] = (total <= (ORDER_CNT_W + 1)'(QUEUE_DEPTH));
      bank_fits_free[b] = bank_fits_held[b] | (fire_free & (total <= (ORDER_CNT_W + 1)'(QUEUE_DEPTH + 1)))
                          | (pair_free & (total <= (ORDER_CNT_W + 1)'(QUEUE_DEPTH + 2)));
      for (int i = 0; i < LANES; i++) begin
        bank_fits_held[b] = bank_fits_held[b] & (~cand_here[i] | (lane_count_held[i] < 2'd2));
        bank_fits_free[b] = bank_fits_free[b] & (~cand_here[i] | (lane_count_free[i] < 2'd2));
      end
    end

    assign second_same_lane = (item1_lane == item0.lane);
    assign pick_lane[0] = item0.lane;
    assign pick_entry[0] = lane_rptr[item0.lane];
    assign pick_lane[1] = item1_lane;
    assign pick_entry[1] = lane_rptr[item1_lane] ^ second_same_lane;

    // dispatch register
    logic [SLOTS-1:0]                 disp_valid_q;
    logic                             disp_end_q;
    logic                             disp_scatter_q;
    logic [1:0]                       disp_width_q;
    logic [TAG_W-1:0]                 disp_itag_q;
    logic [STAMP_W-1:0]               disp_stamp_q;
    logic [SLOTS-1:0][1:0]            disp_lane_q;
    logic [SLOTS-1:0]                 disp_entry_q;
    logic [SLOTS-1:0][ITEM_W-1:0]     disp_item;
    logic                             disp_gclk;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        disp_valid_q <= '0;
      end else begin
        disp_valid_q <= {pair, fire};
      end
    end

    vlsu_clock_gate u_disp_gate (
      .clk     (clk),
      .en      (fire),
      .test_en (scan_en),
      .gclk    (disp_gclk)
    );

    always_ff @(posedge disp_gclk) begin
      disp_end_q <= item0.end_marker;
      disp_scatter_q <= item0.scatter;
      disp_width_q <= item0.width;
      disp_itag_q <= item0.itag;
      disp_stamp_q <= now_next;
      disp_lane_q <= pick_lane;
      disp_entry_q <= pick_entry;
    end

    assign disp_valid[b] = disp_valid_q;
    assign disp_end[b] = disp_end_q;
    assign disp_scatter[b] = disp_scatter_q;
    assign disp_width[b] = disp_width_q;
    assign disp_itag[b] = disp_itag_q;
    assign disp_stamp[b] = disp_stamp_q;

    // An entry that left may be rewritten at the edge at which the crossbar register takes it, and the crossbar
    // register still gets the old value.
    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      always_comb begin
        disp_item[s] = '0;
        for (int i = 0; i < LANES; i++) begin
          for (int e = 0; e < 2; e++) begin
            if ((disp_lane_q[s] == 2'(i)) && (disp_entry_q[s] == 1'(e))) begin
              disp_item[s] = disp_item[s] | lane_entry[i][e];
            end
          end
        end
      end
      assign disp_line[b][s] = disp_item[s][ITEM_W-1 -: LINE_TAG_W];
      assign disp_offset[b][s] = disp_item[s][64 +: 6];
      assign disp_payload[b][s] = disp_item[s][63:0];
    end
  end

  // room for the beat that sits in the write register next cycle
  always_comb begin
    fits_next = 1'b1;
    for (int b = 0; b < NUM_BANKS; b++) begin
      fits_next = fits_next & (in_stall[b] ? bank_fits_held[b] : bank_fits_free[b]);
    end
  end

endmodule
