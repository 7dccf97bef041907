// Reorder buffer of the top level.
// Returned gather elements wait in one FIFO per bank, and each bank offers its oldest one to the SRAM of its slot,
// where a round-robin over the banks picks one write a cycle. The arbiter sees only the SRAM number of each bank's
// oldest return, held beside it, and the granted element's data follows from the FIFO a cycle later.
// A two-bit state per slot records data, error or no element. It is written from the registers that drive the
// SRAM's write port, and a group whose eight slots are all marked is read from every SRAM at once and retired to
// the register file in allocation order.
module vlsu_rob
  import vlsu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                                   checks_on,
  input  logic                                   scan_en,

  // gather operations in allocation order
  input  logic                                   start_valid,
  input  logic [TAG_W-1:0]                       start_tag,
  input  logic [2:0]                             start_last_group,

  // slots without a returning element (no lane set when there is no mark)
  input  logic [5:0]                             mark_row,
  input  logic [7:0]                             mark_lanes,
  input  logic [7:0]                             mark_error,

  // bank returns
  input  logic [NUM_BANKS-1:0][SLOTS-1:0]        ret_valid,
  input  logic [NUM_BANKS-1:0][SLOTS-1:0]        ret_err,
  input  logic [NUM_BANKS-1:0][SLOTS-1:0][SLOT_W-1:0] ret_slot,
  input  logic [NUM_BANKS-1:0][SLOTS-1:0][63:0]  ret_data,
  output logic [NUM_BANKS-1:0][SLOTS-1:0]        ret_credit,

  // register file
  output logic                                   rf_valid,
  input  logic                                   rf_ready,
  output logic [TAG_W-1:0]                       rf_tag,
  output logic [2:0]                             rf_group,
  output logic                                   rf_last,
  output logic [7:0]                             rf_mask,
  output logic [7:0]                             rf_err,
  output logic [511:0]                           rf_data,

  // retirement and errors
  output logic                                   retire_valid,
  output logic [TAG_W-1:0]                       retire_tag,
  output logic                                   retire_last,
  output logic                                   retire_error,
  output logic                                   cache_error
);

  localparam int BANKS = NUM_BANKS;
  localparam int SRAMS = ROB_SLOTS / ROB_GROUPS;
  localparam int RET_PTR_W = $clog2(RET_CREDITS);

  localparam logic [1:0] LANE_EMPTY = 2'd0;
  localparam logic [1:0] LANE_NONE = 2'd1;
  localparam logic [1:0] LANE_DATA = 2'd2;
  localparam logic [1:0] LANE_ERROR = 2'd3;

  function automatic logic [BANKS-1:0] round_robin(input logic [BANKS-1:0] request, input logic [1:0] pointer);
    logic       found;
    logic [1:0] index;
    round_robin = '0;
    found = 1'b0;
    for (int k = 0; k < BANKS; k++) begin
      index = pointer + 2'(k);
      if (!found && request[index]) begin
        round_robin[index] = 1'b1;
        found = 1'b1;
      end
    end
  endfunction

  // return buffers
  // Returns wait in a FIFO beside their bank, and only the head register, with the SRAM number of the oldest
  // return, sits beside the write-port arbiter, so the arbiter's loop stays short. The FIFO offers the SRAM number
  // that the head takes next. It learns of each load into the head from a register, a cycle late, and then offers
  // the entry after the one loaded, so every signal between the two crosses the strip once a cycle. The rest of a
  // return (error bit, row and data) is read from the FIFO in the cycle after its grant, when the registered grant
  // selects it into the SRAM's write registers, and the bank's return credit goes back then.
  localparam int PAYLOAD_W = 1 + (SLOT_W - 3) + 64;

  logic [BANKS-1:0][SRAMS-1:0]      head_sram;
  logic [BANKS-1:0][PAYLOAD_W-1:0]  payload;
  logic [BANKS-1:0]                 pop;
  logic [BANKS-1:0]                 granted;
  logic                             cache_error_q;

  for (genvar b = 0; b < BANKS; b++) begin : g_return
    logic [RET_PTR_W-1:0]              wptr_q;
    logic [RET_PTR_W-1:0]              rptr_q;
    logic [RET_PTR_W:0]                count_q;
    logic [1:0]                        incoming;
    logic [1:0]                        in_count;
    logic [RET_PTR_W-2:0]              second_row;
    logic [1:0]                        column_write;
    logic [1:0][RET_PTR_W-2:0]         column_row;
    logic [1:0]                        column_first;
    logic [1:0][PAYLOAD_W-1:0]         slot_payload;
    logic [1:0][2:0]                   slot_sram;
    logic [RET_CREDITS-1:0][2:0]       sram_entry_q;
    logic [RET_CREDITS-1:0][PAYLOAD_W-1:0] payload_entry;
    logic [RET_PTR_W-1:0]              load_ptr_q;
    logic [RET_PTR_W:0]                unloaded_q;
    logic                              head_loaded_q;
    logic [2:0]                        next_sram;
    logic                              next_valid;
    logic                              credit_q;

    assign incoming = ret_valid[b] & {2{rst_n}};
    assign in_count = 2'(incoming[0]) + 2'(incoming[1]);
    assign second_row = wptr_q[RET_PTR_W-1:1] + (RET_PTR_W-1)'(wptr_q[0]);

    always_comb begin
      for (int s = 0; s < SLOTS; s++) begin
        slot_payload[s] = {ret_err[b][s], ret_slot[b][s][SLOT_W-1:3], ret_data[b][s]};
        slot_sram[s] = ret_slot[b][s][2:0];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wptr_q <= '0;
        rptr_q <= '0;
        count_q <= '0;
        credit_q <= 1'b0;
      end else begin
        wptr_q <= wptr_q + RET_PTR_W'(in_count);
        rptr_q <= rptr_q + RET_PTR_W'(granted[b]);
        count_q <= count_q + (RET_PTR_W + 1)'(in_count) - (RET_PTR_W + 1)'(granted[b]);
        credit_q <= granted[b];
        assert (!checks_on || count_q + (RET_PTR_W + 1)'(in_count) <= (RET_PTR_W + 1)'(RET_CREDITS));
      end
    end

    // One entry leaves a cycle at most, so one credit bit is used.
    assign ret_credit[b] = {1'b0, credit_q};

    // Entry k sits in column k mod 2, so two returns of one cycle go to different columns through one mux each.
    for (genvar c = 0; c < 2; c++) begin : g_column
      logic takes_first;

      assign takes_first = (wptr_q[0] == 1'(c));
      assign column_write[c] = takes_first ? (in_count != 2'd0) : (in_count == 2'd2);
      assign column_row[c] = takes_first ? wptr_q[RET_PTR_W-1:1] : second_row;
      assign column_first[c] = takes_first & incoming[0];
    end

    for (genvar k = 0; k < RET_CREDITS; k++) begin : g_entry
      logic                 entry_write;
      logic                 entry_gclk;
      logic [PAYLOAD_W-1:0] entry_q;

      assign entry_write = column_write[k % 2] & (column_row[k % 2] == (RET_PTR_W-1)'(k / 2));

      always_ff @(posedge clk) begin
        if (entry_write) begin
          sram_entry_q[k] <= column_first[k % 2] ? slot_sram[0] : slot_sram[1];
        end
      end

      vlsu_clock_gate u_gate (
        .clk     (clk),
        .en      (entry_write),
        .test_en (scan_en),
        .gclk    (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        entry_q <= column_first[k % 2] ? slot_payload[0] : slot_payload[1];
      end

      assign payload_entry[k] = entry_q;
    end

    assign payload[b] = payload_entry[rptr_q];

    // next SRAM number for the head, past last cycle's load
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        load_ptr_q <= '0;
        unloaded_q <= '0;
      end else begin
        load_ptr_q <= load_ptr_q + RET_PTR_W'(head_loaded_q);
        unloaded_q <= unloaded_q + (RET_PTR_W + 1)'(in_count) - (RET_PTR_W + 1)'(head_loaded_q);
      end
    end

    always_comb begin
      if (head_loaded_q) begin
        next_sram = sram_entry_q[RET_PTR_W'(load_ptr_q + RET_PTR_W'(1))];
        next_valid = (unloaded_q > (RET_PTR_W + 1)'(1));
      end else begin
        next_sram = sram_entry_q[load_ptr_q];
        next_valid = (unloaded_q != '0);
      end
    end

    // head register beside the arbiter, with its SRAM held decoded (all zero when empty) so that the requests
    // start from flops
    logic [SRAMS-1:0]                  head_sram_q;
    logic                              head_load;

    assign head_load = (pop[b] | ~(|head_sram_q)) & next_valid;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_sram_q <= '0;
        head_loaded_q <= 1'b0;
      end else begin
        if (head_load) begin
          head_sram_q <= SRAMS'(1) << next_sram;
        end else if (pop[b]) begin
          head_sram_q <= '0;
        end
        head_loaded_q <= head_load;
      end
    end

    assign head_sram[b] = head_sram_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_error_q <= 1'b0;
    end else begin
      cache_error_q <= |(ret_valid & ret_err);
    end
  end

  assign cache_error = cache_error_q;

  // write-port arbitration, one port per SRAM
  logic [SRAMS-1:0][BANKS-1:0]      bank_request;
  logic [SRAMS-1:0][BANKS-1:0]      grant;
  logic [SRAMS-1:0][BANKS-1:0]      grant_q;
  logic [SRAMS-1:0][1:0]            rr_pointer_q;
  logic [SRAMS-1:0]                 mark_hit;
  logic [SRAMS-1:0]                 mark_hit_q;
  logic [5:0]                       mark_row_q;
  logic [SRAMS-1:0]                 mark_error_q;

  assign mark_hit = mark_lanes;

  // Each bank offers its oldest return to the SRAM of its slot. A mark takes the state port of its SRAM, so
  // returns to that SRAM wait. Grants and marks are registered and reach the write registers together a cycle
  // later.
  always_comb begin
    for (int j = 0; j < SRAMS; j++) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_request[j][b] = head_sram[b][j] & ~mark_hit[j];
      end
      grant[j] = round_robin(bank_request[j], rr_pointer_q[j]);
    end
    for (int b = 0; b < BANKS; b++) begin
      pop[b] = 1'b0;
      for (int j = 0; j < SRAMS; j++) begin
        pop[b] = pop[b] | grant[j][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < SRAMS; j++) begin
      if (!rst_n) begin
        rr_pointer_q[j] <= 2'd0;
      end else if (|grant[j]) begin
        for (int b = 0; b < BANKS; b++) begin
          if (grant[j][b]) begin
            rr_pointer_q[j] <= 2'(b + 1);
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_q <= '0;
      mark_hit_q <= '0;
    end else begin
      grant_q <= grant;
      mark_hit_q <= mark_hit;
    end
  end

  // last cycle's pops, for the FIFOs beside the banks
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      granted[b] = 1'b0;
      for (int j = 0; j < SRAMS; j++) begin
        granted[b] = granted[b] | grant_q[j][b];
      end
    end
  end

  always_ff @(posedge clk) begin
    mark_row_q <= mark_row;
    mark_error_q <= mark_error;
  end

  // write port, the cycle after the grant
  logic [SRAMS-1:0]                 port_write;
  logic [SRAMS-1:0][PAYLOAD_W-1:0]  port_data;

  always_comb begin
    for (int j = 0; j < SRAMS; j++) begin
      port_write[j] = |grant_q[j];
      port_data[j] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_data[j] = port_data[j] | ({PAYLOAD_W{grant_q[j][b]}} & payload[b]);
      end
    end
  end

  // slot states, written from the write-port registers
  logic [ROB_GROUPS-1:0][SRAMS-1:0][1:0] state_q;
  logic [SRAMS-1:0]                 state_write;
  logic [SRAMS-1:0][5:0]            state_row;
  logic [SRAMS-1:0][1:0]            state_value;
  logic [SRAMS-1:0]                 state_write_q;
  logic [SRAMS-1:0][1:0]            state_value_q;
  logic [SRAMS-1:0][5:0]            sram_waddr_q;
  logic [SRAMS-1:0][ROB_GROUPS-1:0] write_row_hit;
  logic [ROB_GROUPS-1:0]            retire_row_hit;
  logic [ROB_GROUPS-1:0]            clear_row;
  logic                             retire_q;
  logic [5:0]                       retire_row_q;

  always_comb begin
    for (int j = 0; j < SRAMS; j++) begin
      state_write[j] = mark_hit_q[j] | port_write[j];
      state_row[j] = mark_hit_q[j] ? mark_row_q : port_data[j][64 +: 6];
      if (mark_hit_q[j]) begin
        state_value[j] = mark_error_q[j] ? LANE_ERROR : LANE_NONE;
      end else begin
        state_value[j] = port_data[j][PAYLOAD_W-1] ? LANE_ERROR : LANE_DATA;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_write_q <= '0;
    end else begin
      state_write_q <= state_write;
    end
  end

  always_ff @(posedge clk) begin
    state_value_q <= state_value;
  end

  always_comb begin
    retire_row_hit = retire_q ? (ROB_GROUPS'(1) << retire_row_q) : '0;
    clear_row = retire_row_hit | {ROB_GROUPS{~rst_n}};
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < ROB_GROUPS; r++) begin
      for (int j = 0; j < SRAMS; j++) begin
        if (clear_row[r]) begin
          state_q[r][j] <= LANE_EMPTY;
        end else if (write_row_hit[j][r]) begin
          state_q[r][j] <= state_value_q[j];
        end
      end
    end
  end

  // SRAMs, inputs straight from flops
  logic                             read_q;
  logic [5:0]                       read_row_q;
  logic [SRAMS-1:0]                 sram_wen_q;
  logic [SRAMS-1:0][63:0]           sram_wdata_q;
  logic [SRAMS-1:0][63:0]           sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_wen_q <= '0;
    end else begin
      sram_wen_q <= port_write;
    end
  end

  for (genvar j = 0; j < SRAMS; j++) begin : g_sram
    logic write_gclk;

    // A mark loads the row too, for the slot state. The SRAM ignores it, since its write enable stays low.
    vlsu_clock_gate u_gate (
      .clk     (clk),
      .en      (state_write[j]),
      .test_en (scan_en),
      .gclk    (write_gclk)
    );

    always_ff @(posedge write_gclk) begin
      sram_waddr_q[j] <= state_row[j];
      sram_wdata_q[j] <= port_data[j][63:0];
    end

    assign write_row_hit[j] = state_write_q[j] ? (ROB_GROUPS'(1) << sram_waddr_q[j]) : '0;

    vlsu_sram_64x64 u_sram (
      .clk   (clk),
      .ren   (read_q),
      .raddr (read_row_q),
      .rdata (sram_rdata[j]),
      .wen   (sram_wen_q[j]),
      .waddr (sram_waddr_q[j]),
      .wdata (sram_wdata_q[j]),
      .wbe   (8'hff)
    );
  end

  // operation records for rf_tag, rf_group and rf_last
  logic [TAGS-1:0][TAG_W-1:0]       op_tag_q;
  logic [TAGS-1:0][2:0]             op_last_group_q;
  logic [2:0]                       op_write_q;
  logic [2:0]                       op_head_q;
  logic [2:0]                       op_group_q;
  logic                             op_group_last;

  always_ff @(posedge clk) begin
    if (start_valid) begin
      op_tag_q[op_write_q] <= start_tag;
      op_last_group_q[op_write_q] <= start_last_group;
    end
  end

  // read pipeline
  logic [5:0]                       read_pointer_q;
  logic                             data_valid_q;
  logic [5:0]                       data_row_q;
  logic [SRAMS-1:0][1:0]            issue_state;
  logic [ROB_GROUPS-1:0]            row_complete;
  logic                             complete;
  logic [SRAMS-1:0][1:0]            read_state_q;
  logic [SRAMS-1:0][1:0]            group_state;
  logic [5:0]                       expect_q;
  logic                             match;
  logic                             accept;
  logic                             reject;
  logic                             issue;

  // A complete group takes no more writes, so its states travel with the read.
  always_comb begin
    issue_state = '0;
    for (int r = 0; r < ROB_GROUPS; r++) begin
      if (read_pointer_q == 6'(r)) begin
        issue_state = issue_state | state_q[r];
      end
    end
  end

  // Each row is checked for completeness before the read pointer picks one.
  always_comb begin
    for (int r = 0; r < ROB_GROUPS; r++) begin
      row_complete[r] = 1'b1;
      for (int j = 0; j < SRAMS; j++) begin
        row_complete[r] = row_complete[r] & (state_q[r][j] != LANE_EMPTY);
      end
    end
    complete = row_complete[read_pointer_q];
  end

  // output register and its skid register
  logic                             rf_valid_q;
  logic                             skid_valid_q;
  logic                             head_free;
  logic                             out_space;
  logic                             rf_load;
  logic                             skid_load;

  // Read data lives for one cycle only. A group that finds no room is read again until it fits, and the copies
  // still in flight are dropped by their group number. The skid register lets the port restart at full rate.
  assign head_free = ~rf_valid_q | rf_ready;
  assign out_space = ~skid_valid_q | rf_ready;
  assign match = data_valid_q & (data_row_q == expect_q);
  assign accept = match & out_space;
  assign reject = match & ~out_space;
  assign issue = ~reject & complete;
  assign rf_load = head_free & (skid_valid_q | accept);
  assign skid_load = accept & (skid_valid_q | ~head_free);
  assign op_group_last = (op_group_q == op_last_group_q[op_head_q]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_write_q <= 3'd0;
      op_head_q <= 3'd0;
      op_group_q <= 3'd0;
      read_pointer_q <= 6'd0;
      expect_q <= 6'd0;
      read_q <= 1'b0;
      data_valid_q <= 1'b0;
      rf_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else begin
      op_write_q <= op_write_q + 3'(start_valid);
      if (accept) begin
        op_head_q <= op_head_q + 3'(op_group_last);
        op_group_q <= op_group_last ? 3'd0 : op_group_q + 3'd1;
        expect_q <= expect_q + 6'd1;
      end
      if (reject) begin
        read_pointer_q <= expect_q + 6'd1;
      end else begin
        read_pointer_q <= read_pointer_q + 6'(issue);
      end
      read_q <= reject | issue;
      data_valid_q <= read_q;
      rf_valid_q <= rf_load | (rf_valid_q & ~rf_ready);
      skid_valid_q <= skid_load | (skid_valid_q & ~head_free);
    end
  end

  // The read row and its states load in every cycle, since they are used only behind a read. This keeps rf_ready,
  // which arrives late, to a single select.
  always_ff @(posedge clk) begin
    read_row_q <= reject ? expect_q : read_pointer_q;
    read_state_q <= reject ? group_state : issue_state;
    data_row_q <= read_row_q;
    group_state <= read_state_q;
  end

  // group leaving the read pipeline
  logic [TAG_W-1:0]                 new_tag;
  logic [7:0]                       new_mask;
  logic [7:0]                       new_err;
  logic [511:0]                     new_data;

  assign new_tag = op_tag_q[op_head_q];

  always_comb begin
    for (int j = 0; j < SRAMS; j++) begin
      new_mask[j] = (group_state[j] == LANE_DATA);
      new_err[j] = (group_state[j] == LANE_ERROR);
      new_data[64*j +: 64] = sram_rdata[j] & {64{new_mask[j]}};
    end
  end

  // skid register
  logic                             skid_gclk;
  logic [TAG_W-1:0]                 skid_tag_q;
  logic [2:0]                       skid_group_q;
  logic                             skid_last_q;
  logic [7:0]                       skid_mask_q;
  logic [7:0]                       skid_err_q;
  logic [511:0]                     skid_data_q;
  logic [5:0]                       skid_row_q;

  vlsu_clock_gate u_skid_gate (
    .clk     (clk),
    .en      (skid_load),
    .test_en (scan_en),
    .gclk    (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_tag_q <= new_tag;
    skid_group_q <= op_group_q;
    skid_last_q <= op_group_last;
    skid_mask_q <= new_mask;
    skid_err_q <= new_err;
    skid_data_q <= new_data;
    skid_row_q <= data_row_q;
  end

  // register-file output register
  logic                             rf_gclk;
  logic [TAG_W-1:0]                 rf_tag_q;
  logic [2:0]                       rf_group_q;
  logic                             rf_last_q;
  logic [7:0]                       rf_mask_q;
  logic [7:0]                       rf_err_q;
  logic [511:0]                     rf_data_q;
  logic [5:0]                       rf_row_q;

  vlsu_clock_gate u_rf_gate (
    .clk     (clk),
    .en      (rf_load),
    .test_en (scan_en),
    .gclk    (rf_gclk)
  );

  always_ff @(posedge rf_gclk) begin
    if (skid_valid_q) begin
      rf_tag_q <= skid_tag_q;
      rf_group_q <= skid_group_q;
      rf_mask_q <= skid_mask_q;
      rf_err_q <= skid_err_q;
      rf_data_q <= skid_data_q;
      rf_row_q <= skid_row_q;
    end else begin
      rf_tag_q <= new_tag;
      rf_group_q <= op_group_q;
      rf_mask_q <= new_mask;
      rf_err_q <= new_err;
      rf_data_q <= new_data;
      rf_row_q <= data_row_q;
    end
  end

  // The last flag is a control output, so it is reset to a known 0.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rf_last_q <= 1'b0;
    end else if (rf_load) begin
      rf_last_q <= skid_valid_q ? skid_last_q : op_group_last;
    end
  end

  assign rf_valid = rf_valid_q;
  assign rf_tag = rf_tag_q;
  assign rf_group = rf_group_q;
  assign rf_last = rf_last_q;
  assign rf_mask = rf_mask_q;
  assign rf_err = rf_err_q;
  assign rf_data = rf_data_q;

  // retirement, one cycle after the register file takes the group
  logic [TAG_W-1:0]                 retire_tag_q;
  logic                             retire_last_q;
  logic                             retire_error_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_q <= 1'b0;
    end else begin
      retire_q <= rf_valid_q & rf_ready;
    end
  end

  always_ff @(posedge clk) begin
    retire_row_q <= rf_row_q;
    retire_tag_q <= rf_tag_q;
    retire_last_q <= rf_last_q;
    retire_error_q <= |rf_err_q;
  end

  assign retire_valid = retire_q;
  assign retire_tag = retire_tag_q;
  assign retire_last = retire_last_q;
  assign retire_error = retire_error_q;

endmodule
