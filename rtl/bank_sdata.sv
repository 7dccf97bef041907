// Bank line store.
// Eight 64x64 SRAMs hold word w of every entry's line in SRAM w, row = entry number. Every
// SRAM input comes straight from a flop. A response beat takes its two SRAMs outright, and
// the allocation stage only sends writes that do not collide with it (two slots on one
// SRAM always share a row and are merged, slot 1's bytes on top). The read ports are shared
// by bank_cache and bank_ret, with the priority swapped every cycle.
module bank_sdata
  import vlsu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                          checks_on,
  input  logic                          scan_en,

  // scatter writes from the allocation stage
  input  logic [1:0]                    store_write,
  input  logic [1:0][ENTRY_W-1:0]       store_row,
  input  logic [1:0][2:0]               store_word,
  input  logic [1:0][7:0]               store_bytes,
  input  logic [1:0][63:0]              store_data,

  // response beat
  input  logic [7:0]                    response_sram,
  input  logic [ENTRY_W-1:0]            response_row,
  input  logic [127:0]                  response_data,

  // read requests
  input  logic                          cache_read,
  input  logic [1:0]                    cache_read_beat,
  input  logic [ENTRY_W-1:0]            cache_read_row,
  output logic                          cache_read_grant,
  input  logic [1:0]                    ret_read,
  input  logic [1:0]                    ret_pending,
  input  logic [1:0][2:0]               ret_hint_word,
  input  logic                          ret_hint_stale,
  input  logic [1:0][2:0]               ret_read_word,
  input  logic [1:0][ENTRY_W-1:0]       ret_read_row,
  output logic [1:0]                    ret_read_grant,

  // read data, valid in the cycle after the read edge
  output logic [7:0][63:0]              read_data
);

  // Read arbitration. When bank_ret has priority, bank_cache yields to any pending head record
  // on its SRAM pair whether or not that record is ready, and to any pending record at all
  // while the registered head words are stale. The cache grant starts the next line, so it
  // must not wait for the head read and ready check of this cycle.
  logic       cache_first;
  logic [1:0] pair_match;
  logic [1:0] hint_match;
  logic [1:0] ret_conflict;

  for (genvar s = 0; s < SLOTS; s++) begin : g_conflict
    assign pair_match[s] = ret_read_word[s][2:1] == cache_read_beat;
    assign hint_match[s] = ret_hint_stale || ret_hint_word[s][2:1] == cache_read_beat;
    assign ret_conflict[s] = ret_read[s] && cache_read && pair_match[s];
  end

  always_comb begin
    if (cache_first) begin
      cache_read_grant = cache_read;
      ret_read_grant[0] = ret_read[0] && !ret_conflict[0];
      ret_read_grant[1] = ret_read[1] && ret_read_grant[0] && !ret_conflict[1];
    end else begin
      ret_read_grant = ret_read;
      cache_read_grant = cache_read && (ret_pending & hint_match) == 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_first <= 1'b0;
    end else begin
      cache_first <= !cache_first;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_sram

    // write port
    logic              response_hit;
    logic              first_hit;
    logic              second_hit;
    logic              write_enable;
    logic              write_clk;
    logic              sram_wen;
    logic [ENTRY_W-1:0] sram_waddr;
    logic [63:0]       sram_wdata;
    logic [7:0]        sram_wbe;
    logic [ENTRY_W-1:0] waddr_next;
    logic [63:0]       wdata_next;
    logic [7:0]        wbe_next;

    assign response_hit = response_sram[j];
    assign first_hit = store_write[0] && store_word[0] == 3'(j);
    assign second_hit = store_write[1] && store_word[1] == 3'(j);
    assign write_enable = response_hit || first_hit || second_hit;

    // byte sources as one-hot selects, so each data bit is a single AND-OR
    logic [7:0]        take_second;
    logic [7:0]        take_first;

    assign take_second = store_bytes[1] & {8{second_hit && !response_hit}};
    assign take_first = ~take_second & {8{!response_hit}};

    always_comb begin
      waddr_next = response_hit ? response_row : (first_hit ? store_row[0] : store_row[1]);
      wbe_next = {8{response_hit}} | (store_bytes[0] & {8{first_hit}}) | (store_bytes[1] & {8{second_hit}});
      for (int b = 0; b < 8; b++) begin
        wdata_next[8*b +: 8] = (response_data[64*(j%2) + 8*b +: 8] & {8{response_hit}})
                             | (store_data[1][8*b +: 8] & {8{take_second[b]}})
                             | (store_data[0][8*b +: 8] & {8{take_first[b]}});
      end
    end

    vlsu_clock_gate u_write_gate (
      .clk     (clk),
      .en      (write_enable),
      .test_en (scan_en),
      .gclk    (write_clk)
    );

    always_ff @(posedge write_clk) begin
      sram_waddr <= waddr_next;
      sram_wdata <= wdata_next;
      sram_wbe <= wbe_next;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_wen <= 1'b0;
      end else begin
        sram_wen <= write_enable;
      end
    end

    // read port
    logic              cache_hit;
    logic [1:0]        ret_hit;
    logic              sram_ren;
    logic [ENTRY_W-1:0] sram_raddr;

    assign cache_hit = cache_read_grant && cache_read_beat == 2'(j / 2);
    assign ret_hit[0] = ret_read_grant[0] && ret_read_word[0] == 3'(j);
    assign ret_hit[1] = ret_read_grant[1] && ret_read_word[1] == 3'(j);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        sram_ren <= 1'b0;
      end else begin
        sram_ren <= cache_hit || ret_hit != 2'b00;
      end
    end

    // the address follows the requests, since only the enable has to wait for the grants
    always_ff @(posedge clk) begin
      sram_raddr <= cache_hit ? cache_read_row : (ret_read_word[0] == 3'(j) ? ret_read_row[0] : ret_read_row[1]);
    end

    vlsu_sram_64x64 u_sram (
      .clk   (clk),
      .ren   (sram_ren),
      .raddr (sram_raddr),
      .rdata (read_data[j]),
      .wen   (sram_wen),
      .waddr (sram_waddr),
      .wdata (sram_wdata),
      .wbe   (sram_wbe)
    );

    // one writer and one row per SRAM and cycle
    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!checks_on || (!(response_hit && (first_hit || second_hit))));
        assert (!checks_on || (!(first_hit && second_hit) || store_row[0] == store_row[1]));
        assert (!checks_on || (!(ret_hit[0] && ret_hit[1]) || ret_read_row[0] == ret_read_row[1]));
        assert (!checks_on || (!(cache_hit && ret_hit != 2'b00)));
      end
    end

  end

endmodule
