// Top-level testbench of the gather-scatter block

package vlsu_tb_pkg;
  import vlsu_ref_pkg::*;

  // Counting the first clk edge that samples rst_n low as edge 1, the top's outputs are reset
  // after edge 3 and the cache ports after edge 5. axi_clk edges count the same way.
  localparam int TOP_RESET_EDGE = 3;
  localparam int BANK_RESET_EDGE = 5;
  localparam int AXI_RESET_EDGE = 3;

  // run state
  string test_name = "";
  longint cycle = 0;
  int errors = 0;

  // memory behind the four cache banks
  line_data_t memory[line_t];
  bit poisoned[line_t];
  int line_delay[line_t];
  int reads_arrived[line_t];
  int writes_arrived[line_t];
  int responses_sent[line_t];

  // cache bank knobs
  bit hold_credits[4] = '{default: 0};
  int credit_allowance[4] = '{default: -1};
  bit hold_responses[4] = '{default: 0};
  int latency_min = 4;
  int latency_max = 30;
  int credit_percent = 70;
  int process_percent = 80;
  int gap_percent = 10;
  bit [3:0] err_beats = 0;
  bit cache_idle[4] = '{default: 1};
  int bank_request_credits[4] = '{default: vlsu_pkg::REQ_CREDITS};
  int response_credits_out[4] = '{default: 0};
  bit write_open[4] = '{default: 0};
  int write_gaps[4] = '{default: 0};

  // Edges by which each cache bank's own reset lags rst_n, on assertion and on release. At 3
  // a cache bank leaves reset one edge before the block's banks, the latest that Integration
  // notes allow.
  int cache_reset_delay = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic line_data_t memory_line(line_t line);
    if (memory.exists(line)) begin
      return memory[line];
    end
    return initial_line(line);
  endfunction

  function automatic bit [63:0] random64();
    return {$urandom, $urandom};
  endfunction

  // an operation as the bench drives and tracks it
  class vlsu_tb_op extends vlsu_op;
    int gap;
    bit fixed_tag;
    bit taken;
    bit issued;
    bit ordered;
    bit done;
    bit dropped;
    int beats_taken;
    int groups_sent;
    longint issue_cycle;
    longint last_beat_cycle;
    longint first_group_cycle;
    longint last_group_cycle;
    longint group_cycles[$];
    bit [7:0] unsent[bit [47:0]];

    function new();
      super.new();
      gap = 0;
      fixed_tag = 0;
      taken = 0;
      issued = 0;
      ordered = 0;
      done = 0;
      dropped = 0;
      beats_taken = 0;
      groups_sent = 0;
      issue_cycle = -1;
      last_beat_cycle = -1;
      first_group_cycle = -1;
      last_group_cycle = -1;
    endfunction

    static function vlsu_tb_op create(bit scatter, bit indexed, int width, int vl, bit [63:0] base,
                                      bit [63:0] stride = 0);
      vlsu_tb_op op;
      op = new();
      op.scatter = scatter;
      op.indexed = indexed;
      op.width = 2'(width);
      op.vl_field = 7'(vl);
      op.base = base;
      op.stride = stride;
      for (int n = 0; n < 64; n++) begin
        op.data[n] = random64();
        op.index[n] = random64();
        op.mask[n] = 1;
      end
      return op;
    endfunction

    // A random operation whose elements stay inside a window of lines, so that
    // operations overlap and coalesce often.
    static function vlsu_tb_op random(bit [63:0] window, int lines, int scatter_percent = 50,
                                      int mask_percent = 90);
      vlsu_tb_op op;
      int width;
      int vl;
      int choice;
      bit indexed;
      bit [63:0] base;
      bit [63:0] stride;
      width = $urandom_range(3);
      choice = $urandom_range(99);
      if (choice < 40) vl = 64;
      else if (choice < 43) vl = 0;
      else if (choice < 46) vl = $urandom_range(127, 65);
      else vl = $urandom_range(63, 1);
      indexed = 1'($urandom_range(1));
      base = window + 64'($urandom_range(lines - 1) * 64) + 64'(($urandom_range(63) >> width) << width);
      choice = $urandom_range(7);
      case (choice)
        0: stride = 64'(1 << width);
        1: stride = 64'(2 << width);
        2: stride = 64;
        3: stride = 256;
        4: stride = -64'(1 << width);
        5: stride = 0;
        6: stride = 264;
        default: stride = 64'($urandom_range(40) << width);
      endcase
      op = create($urandom_range(99) < scatter_percent, indexed, width, vl, indexed ? window : base, stride);
      for (int n = 0; n < 64; n++) begin
        op.mask[n] = $urandom_range(99) < mask_percent;
        if (indexed) begin
          op.index[n] = 64'(($urandom_range(lines * 64 - 1) >> width) << width);
        end
      end
      return op;
    endfunction

    // indices inside a window of lines, aligned to the element width
    function void random_indices(int lines);
      indexed = 1;
      for (int n = 0; n < 64; n++) begin
        index[n] = 64'(($urandom_range(lines * 64 - 1) >> width) << width);
      end
    endfunction

    function void set_mask(int pattern);
      for (int n = 0; n < 64; n++) begin
        case (pattern)
          0: mask[n] = 0;
          1: mask[n] = 1;
          2: mask[n] = n % 2 == 0;
          3: mask[n] = n % 2 == 1;
          4: mask[n] = n == 0;
          5: mask[n] = n == vl() - 1;
          6: mask[n] = 1'($urandom_range(1));
          7: mask[n] = n != 0;
          default: mask[n] = n < 8 || n >= 16;
        endcase
      end
    endfunction
  endclass

  // memory held by the cache models against the model's
  class vlsu_tb_memory_check;
    static function int compare(vlsu_ref_model reference, string when);
      int bad;
      line_t lines[$];
      bad = 0;
      foreach (memory[l]) lines.push_back(l);
      foreach (reference.lines[l]) begin
        if (!memory.exists(l)) lines.push_back(l);
      end
      foreach (lines[i]) begin
        line_data_t seen;
        line_data_t expected;
        seen = memory_line(lines[i]);
        expected = reference.line(lines[i]);
        if (seen != expected) begin
          for (int b = 0; b < 64; b++) begin
            if (seen[8*b +: 8] != expected[8*b +: 8]) begin
              if (bad < 8) begin
                fail($sformatf("%s: memory byte %h expected %h seen %h", when, {lines[i], 6'(b)},
                               expected[8*b +: 8], seen[8*b +: 8]));
              end
              bad++;
            end
          end
        end
      end
      return bad;
    endfunction
  endclass

  class axi_request;
    bit write;
    int order;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit [1:0] response;
    bit completed;
    bit finished;
    longint accept_cycle;

    function new();
      accept_cycle = -1;
      write = 0;
      order = -1;
      address = 0;
      data = 0;
      strobe = 0;
      response = 0;
      completed = 0;
      finished = 0;
    endfunction
  endclass
endpackage

// One vector cache bank: posted writes, reads answered after a random latency in any
// order between lines, credits returned after a random delay.
module vlsu_tb_cache
  import vlsu_ref_pkg::*;
  import vlsu_tb_pkg::*;
#(
  parameter int BANK = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [47:6]  req_addr,
  input  logic [127:0] req_data,
  input  logic [15:0]  req_be,
  input  logic [5:0]   req_tag,
  input  logic         req_last,
  output logic         req_credit,
  output logic         rsp_valid,
  output logic [127:0] rsp_data,
  output logic [5:0]   rsp_tag,
  output logic         rsp_last,
  output logic         rsp_err,
  input  logic         rsp_credit
);

  typedef struct packed {
    bit         write;
    line_t      line;
    bit [127:0] data;
    bit [15:0]  be;
    bit [5:0]   tag;
  } beat_t;

  typedef struct packed {
    bit [5:0]   tag;
    line_t      line;
    line_data_t data;
    bit [3:0]   err;
    longint     ready;
  } read_t;

  beat_t arrived[$];
  read_t pending[$];
  read_t current = '0;
  bit sending = 0;
  int beat = 0;
  int bank_credits = vlsu_pkg::REQ_CREDITS;
  int rsp_credits = vlsu_pkg::RSP_CREDITS;
  int credits_owed = 0;
  int arrival_beat = 0;
  line_t arrival_line = 0;
  bit [5:0] arrival_tag = 0;
  int process_beat = 0;
  line_data_t write_data = 0;
  bit [63:0] write_mask = 0;
  bit outstanding[64] = '{default: 0};
  int reset_cycles = 0;
  bit junk_credit = 0;

  initial begin
    req_credit = 0;
    rsp_valid = 0;
    rsp_data = 0;
    rsp_tag = 0;
    rsp_last = 0;
    rsp_err = 0;
  end

  function automatic void apply_write(line_t line, line_data_t data, bit [63:0] mask);
    line_data_t value;
    value = memory_line(line);
    for (int b = 0; b < 64; b++) begin
      if (mask[b]) begin
        value[8*b +: 8] = data[8*b +: 8];
      end
    end
    memory[line] = value;
  endfunction

  // A write whose four beats all arrived before the reset is committed, because the cache
  // took it. Partial writes and reads are dropped.
  function automatic void commit_on_reset();
    foreach (arrived[i]) begin
      if (arrived[i].write) begin
        write_data[128*process_beat +: 128] = arrived[i].data;
        write_mask[16*process_beat +: 16] = arrived[i].be;
        process_beat++;
        if (process_beat == 4) begin
          apply_write(arrived[i].line, write_data, write_mask);
          process_beat = 0;
          write_mask = 0;
        end
      end
    end
  endfunction

  function automatic void process_beat_from_queue();
    beat_t item;
    read_t read;
    int latency;
    item = arrived.pop_front();
    if (item.write) begin
      write_data[128*process_beat +: 128] = item.data;
      write_mask[16*process_beat +: 16] = item.be;
      process_beat++;
      if (process_beat == 4) begin
        apply_write(item.line, write_data, write_mask);
        process_beat = 0;
        write_mask = 0;
      end
    end else begin
      read.tag = item.tag;
      read.line = item.line;
      read.data = memory_line(item.line);
      read.err = 0;
      if (poisoned.exists(item.line)) begin
        read.err = err_beats != 0 ? err_beats : 4'($urandom_range(15, 1));
        for (int w = 0; w < 8; w++) begin
          read.data[64*w +: 64] = random64();
        end
      end
      latency = $urandom_range(latency_max, latency_min);
      if (line_delay.exists(item.line)) begin
        latency += line_delay[item.line];
      end
      read.ready = edges + latency;
      pending.push_back(read);
    end
    credits_owed++;
  endfunction

  // this cache bank's own reset, cache_reset_delay edges behind rst_n
  bit [7:0] reset_history = '0;
  int port_reset_edges = 0;
  longint edges = 0;
  longint last_write_edge = 0;

  always @(posedge clk) begin
    edges++;
    reset_history = {reset_history[6:0], !rst_n};
    port_reset_edges = rst_n ? 0 : port_reset_edges + 1;
    if (reset_history[cache_reset_delay]) begin
      if (reset_cycles == 0) begin
        commit_on_reset();
      end
      reset_cycles++;

      // The block's cache ports are in reset from edge 5 of rst_n until its banks leave
      // reset, which is after this cache bank does.
      if (port_reset_edges > BANK_RESET_EDGE || rst_n) begin
        if (req_valid) begin
          fail($sformatf("cache%0d_req_valid high while the block's bank is in reset", BANK));
        end
        if (rsp_credit) begin
          fail($sformatf("cache%0d_rsp_credit high while the block's bank is in reset", BANK));
        end
      end
      arrived.delete();
      pending.delete();
      sending = 0;
      beat = 0;
      bank_credits = vlsu_pkg::REQ_CREDITS;
      rsp_credits = vlsu_pkg::RSP_CREDITS;
      credits_owed = 0;
      arrival_beat = 0;
      process_beat = 0;
      write_mask = 0;
      outstanding = '{default: 0};

      // The bank must ignore credits and responses while it is in reset, so whatever it
      // samples from edge 5 on carries junk. A cache bank still in reset after rst_n has
      // risen drives a credit and a response beat in every cycle, which the block's banks
      // must drop because they leave reset later.
      if (rst_n) begin
        req_credit <= 1;
        rsp_valid <= 1;
        rsp_data <= {random64(), random64()};
        rsp_tag <= 6'($urandom);
        rsp_last <= 1'($urandom);
        rsp_err <= 1'($urandom);
      end else if (port_reset_edges >= BANK_RESET_EDGE - 1) begin
        req_credit <= 1'($urandom);
        rsp_valid <= 1'($urandom);
        rsp_data <= {random64(), random64()};
        rsp_tag <= 6'($urandom);
        rsp_last <= 1'($urandom);
        rsp_err <= 1'($urandom);
      end else begin
        req_credit <= 0;
        rsp_valid <= 0;
        rsp_last <= 0;
        rsp_err <= 0;
      end
      cache_idle[BANK] = 1;
    end else begin
      // the junk of the last reset cycle reaches a bank still in reset
      if (reset_cycles != 0) begin
        junk_credit = 1;
      end
      reset_cycles = 0;

      // request beats
      if (req_valid) begin
        if (bank_credits == 0) begin
          fail($sformatf("cache%0d: request beat without a request credit", BANK));
        end else begin
          bank_credits--;
        end
        if (req_addr[7:6] != 2'(BANK)) begin
          fail($sformatf("cache%0d: request for line %h of another bank", BANK, req_addr));
        end
        if (req_write) begin
          if (arrival_beat != 0 && (req_addr != arrival_line || req_tag != arrival_tag)) begin
            fail($sformatf("cache%0d: write beat for line %h tag %0d inside the write of line %h tag %0d",
                           BANK, req_addr, req_tag, arrival_line, arrival_tag));
          end
          if (req_last != (arrival_beat == 3)) begin
            fail($sformatf("cache%0d: write beat %0d of line %h has last = %0d",
                           BANK, arrival_beat, req_addr, req_last));
          end
          if (arrival_beat == 0) begin
            arrival_line = req_addr;
            arrival_tag = req_tag;
          end else if (last_write_edge != edges - 1) begin
            write_gaps[BANK]++;
          end
          last_write_edge = edges;
          if (arrival_beat == 3) begin
            writes_arrived[req_addr] = writes_arrived.exists(req_addr) ? writes_arrived[req_addr] + 1 : 1;
          end
          arrival_beat = (arrival_beat + 1) % 4;
        end else begin
          if (arrival_beat != 0) begin
            fail($sformatf("cache%0d: read of line %h tag %0d after beat %0d of the write of line %h tag %0d",
                           BANK, req_addr, req_tag, arrival_beat - 1, arrival_line, arrival_tag));
          end
          if (!req_last) begin
            fail($sformatf("cache%0d: read of line %h without last", BANK, req_addr));
          end
          if (req_be != 0) begin
            fail($sformatf("cache%0d: read of line %h with byte enables %h", BANK, req_addr, req_be));
          end
          if (outstanding[req_tag]) begin
            fail($sformatf("cache%0d: read tag %0d reused before its response", BANK, req_tag));
          end
          outstanding[req_tag] = 1;
          if (reads_arrived.exists(req_addr)) begin
            reads_arrived[req_addr]++;
          end else begin
            reads_arrived[req_addr] = 1;
          end
        end
        arrived.push_back('{req_write, req_addr, req_data, req_be, req_tag});
      end

      // credits
      if (req_credit && !junk_credit) begin
        bank_credits++;
      end
      junk_credit = 0;
      if (rsp_credit) begin
        rsp_credits++;
        if (rsp_credits > vlsu_pkg::RSP_CREDITS) begin
          fail($sformatf("cache%0d: more response credits returned than beats sent", BANK));
          rsp_credits = vlsu_pkg::RSP_CREDITS;
        end
      end

      // take one beat
      if (arrived.size() > 0 && $urandom_range(99) < process_percent) begin
        process_beat_from_queue();
      end

      // return request credits
      if (credits_owed > 0 && !hold_credits[BANK] && credit_allowance[BANK] != 0 && $urandom_range(99) < credit_percent) begin
        req_credit <= 1;
        credits_owed--;
        if (credit_allowance[BANK] > 0) credit_allowance[BANK]--;
      end else begin
        req_credit <= 0;
      end

      // choose a ready response
      if (!sending && !hold_responses[BANK]) begin
        automatic int ready[$];
        foreach (pending[i]) begin
          if (pending[i].ready <= edges) begin
            ready.push_back(i);
          end
        end
        if (ready.size() > 0) begin
          automatic int pick;
          pick = ready[$urandom_range(ready.size() - 1)];
          current = pending[pick];
          pending.delete(pick);
          sending = 1;
          beat = 0;
        end
      end

      // response beats, contiguous within a line
      if (sending && rsp_credits > 0 && (beat == 0 || $urandom_range(99) >= gap_percent)) begin
        rsp_valid <= 1;
        rsp_data <= current.data[128*beat +: 128];
        rsp_tag <= current.tag;
        rsp_last <= beat == 3;
        rsp_err <= current.err[beat];
        rsp_credits--;
        beat++;
        if (beat == 4) begin
          sending = 0;
          outstanding[current.tag] = 0;
          if (responses_sent.exists(current.line)) begin
            responses_sent[current.line]++;
          end else begin
            responses_sent[current.line] = 1;
          end
        end
      end else begin
        rsp_valid <= 0;
        rsp_data <= {random64(), random64()};
        rsp_tag <= 6'($urandom);
        rsp_last <= 1'($urandom);
        rsp_err <= 1'($urandom);
      end

      cache_idle[BANK] = arrived.size() == 0 && pending.size() == 0 && !sending &&
                         credits_owed == 0 && process_beat == 0;
    end
    bank_request_credits[BANK] = bank_credits;
    response_credits_out[BANK] = vlsu_pkg::RSP_CREDITS - rsp_credits;
    write_open[BANK] = arrival_beat != 0;
  end

endmodule

module vlsu_tb;
  import vlsu_ref_pkg::*;
  import vlsu_tb_pkg::*;

  // register map
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_ERR_STATUS = 12'h008;
  localparam bit [11:0] REG_PERF_VLAT = 12'h00C;
  localparam bit [11:0] REG_PERF_HOLDS = 12'h010;
  localparam bit [31:0] ID_VALUE = 32'h564C_5355;
  localparam bit [1:0] RESP_OKAY = 2'b00;
  localparam bit [1:0] RESP_SLVERR = 2'b10;

  localparam int RF_RANDOM = 0;
  localparam int RF_HIGH = 1;
  localparam int RF_LOW = 2;

  // clocks and resets
  real period_ns = 1.111;
  logic clk = 0;
  logic axi_clk = 0;
  logic rst_n = 0;
  logic axi_rst_n = 0;

  // sequencer
  logic seq_valid = 0;
  logic seq_ready;
  logic seq_scatter = 0;
  logic seq_indexed = 0;
  logic [1:0] seq_width = 0;
  logic [6:0] seq_vl = 0;
  logic [2:0] seq_tag = 0;
  logic [63:0] seq_base = 0;
  logic [63:0] seq_stride = 0;
  logic [255:0] seq_index = 0;
  logic [255:0] seq_data = 0;
  logic [3:0] seq_mask = 0;
  logic [7:0] seq_ordered;
  logic [7:0] seq_done;
  logic [7:0] seq_done_err;
  logic drv_first = 0;
  int drv_op_id = 0;

  // register file
  logic rf_valid;
  logic rf_ready = 0;
  logic [2:0] rf_tag;
  logic [2:0] rf_group;
  logic rf_last;
  logic [7:0] rf_mask;
  logic [7:0] rf_err;
  logic [511:0] rf_data;

  // cache banks
  logic req_valid[4];
  logic req_write[4];
  logic [47:6] req_addr[4];
  logic [127:0] req_data[4];
  logic [15:0] req_be[4];
  logic [5:0] req_tag[4];
  logic req_last[4];
  logic req_credit[4];
  logic rsp_valid[4];
  logic [127:0] rsp_data[4];
  logic [5:0] rsp_tag[4];
  logic rsp_last[4];
  logic rsp_err[4];
  logic rsp_credit[4];

  // AXI4-Lite
  logic awvalid = 0;
  logic awready;
  logic [11:0] awaddr = 0;
  logic wvalid = 0;
  logic wready;
  logic [31:0] wdata = 0;
  logic [3:0] wstrb = 0;
  logic bvalid;
  logic bready = 0;
  logic [1:0] bresp;
  logic arvalid = 0;
  logic arready;
  logic [11:0] araddr = 0;
  logic rvalid;
  logic rready = 0;
  logic [31:0] rdata;
  logic [1:0] rresp;

  logic [7:0] scan_out;

  vlsu dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .axi_clk           (axi_clk),
    .axi_rst_n         (axi_rst_n),
    .scan_en           (1'b0),
    .scan_in           (8'h00),
    .scan_out          (scan_out),
    .seq_valid         (seq_valid),
    .seq_ready         (seq_ready),
    .seq_scatter       (seq_scatter),
    .seq_indexed       (seq_indexed),
    .seq_width         (seq_width),
    .seq_vl            (seq_vl),
    .seq_tag           (seq_tag),
    .seq_base          (seq_base),
    .seq_stride        (seq_stride),
    .seq_index         (seq_index),
    .seq_data          (seq_data),
    .seq_mask          (seq_mask),
    .seq_ordered       (seq_ordered),
    .seq_done          (seq_done),
    .seq_done_err      (seq_done_err),
    .rf_valid          (rf_valid),
    .rf_ready          (rf_ready),
    .rf_tag            (rf_tag),
    .rf_group          (rf_group),
    .rf_last           (rf_last),
    .rf_mask           (rf_mask),
    .rf_err            (rf_err),
    .rf_data           (rf_data),
    .cache0_req_valid  (req_valid[0]),
    .cache0_req_write  (req_write[0]),
    .cache0_req_addr   (req_addr[0]),
    .cache0_req_data   (req_data[0]),
    .cache0_req_be     (req_be[0]),
    .cache0_req_tag    (req_tag[0]),
    .cache0_req_last   (req_last[0]),
    .cache0_req_credit (req_credit[0]),
    .cache0_rsp_valid  (rsp_valid[0]),
    .cache0_rsp_data   (rsp_data[0]),
    .cache0_rsp_tag    (rsp_tag[0]),
    .cache0_rsp_last   (rsp_last[0]),
    .cache0_rsp_err    (rsp_err[0]),
    .cache0_rsp_credit (rsp_credit[0]),
    .cache1_req_valid  (req_valid[1]),
    .cache1_req_write  (req_write[1]),
    .cache1_req_addr   (req_addr[1]),
    .cache1_req_data   (req_data[1]),
    .cache1_req_be     (req_be[1]),
    .cache1_req_tag    (req_tag[1]),
    .cache1_req_last   (req_last[1]),
    .cache1_req_credit (req_credit[1]),
    .cache1_rsp_valid  (rsp_valid[1]),
    .cache1_rsp_data   (rsp_data[1]),
    .cache1_rsp_tag    (rsp_tag[1]),
    .cache1_rsp_last   (rsp_last[1]),
    .cache1_rsp_err    (rsp_err[1]),
    .cache1_rsp_credit (rsp_credit[1]),
    .cache2_req_valid  (req_valid[2]),
    .cache2_req_write  (req_write[2]),
    .cache2_req_addr   (req_addr[2]),
    .cache2_req_data   (req_data[2]),
    .cache2_req_be     (req_be[2]),
    .cache2_req_tag    (req_tag[2]),
    .cache2_req_last   (req_last[2]),
    .cache2_req_credit (req_credit[2]),
    .cache2_rsp_valid  (rsp_valid[2]),
    .cache2_rsp_data   (rsp_data[2]),
    .cache2_rsp_tag    (rsp_tag[2]),
    .cache2_rsp_last   (rsp_last[2]),
    .cache2_rsp_err    (rsp_err[2]),
    .cache2_rsp_credit (rsp_credit[2]),
    .cache3_req_valid  (req_valid[3]),
    .cache3_req_write  (req_write[3]),
    .cache3_req_addr   (req_addr[3]),
    .cache3_req_data   (req_data[3]),
    .cache3_req_be     (req_be[3]),
    .cache3_req_tag    (req_tag[3]),
    .cache3_req_last   (req_last[3]),
    .cache3_req_credit (req_credit[3]),
    .cache3_rsp_valid  (rsp_valid[3]),
    .cache3_rsp_data   (rsp_data[3]),
    .cache3_rsp_tag    (rsp_tag[3]),
    .cache3_rsp_last   (rsp_last[3]),
    .cache3_rsp_err    (rsp_err[3]),
    .cache3_rsp_credit (rsp_credit[3]),
    .s_axi_awvalid     (awvalid),
    .s_axi_awready     (awready),
    .s_axi_awaddr      (awaddr),
    .s_axi_wvalid      (wvalid),
    .s_axi_wready      (wready),
    .s_axi_wdata       (wdata),
    .s_axi_wstrb       (wstrb),
    .s_axi_bvalid      (bvalid),
    .s_axi_bready      (bready),
    .s_axi_bresp       (bresp),
    .s_axi_arvalid     (arvalid),
    .s_axi_arready     (arready),
    .s_axi_araddr      (araddr),
    .s_axi_rvalid      (rvalid),
    .s_axi_rready      (rready),
    .s_axi_rdata       (rdata),
    .s_axi_rresp       (rresp)
  );

  for (genvar b = 0; b < 4; b++) begin : gen_cache
    vlsu_tb_cache #(
      .BANK(b)
    ) u_cache (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (req_valid[b]),
      .req_write  (req_write[b]),
      .req_addr   (req_addr[b]),
      .req_data   (req_data[b]),
      .req_be     (req_be[b]),
      .req_tag    (req_tag[b]),
      .req_last   (req_last[b]),
      .req_credit (req_credit[b]),
      .rsp_valid  (rsp_valid[b]),
      .rsp_data   (rsp_data[b]),
      .rsp_tag    (rsp_tag[b]),
      .rsp_last   (rsp_last[b]),
      .rsp_err    (rsp_err[b]),
      .rsp_credit (rsp_credit[b])
    );
  end

  // clocks: axi_clk rises on every other rising edge of clk, in the same timestep
  initial begin
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1;
      axi_clk = !axi_clk;
      #(real'(high_ps) / 1000.0);
      clk = 0;
    end
  end

  // scoreboard state
  vlsu_ref_model reference = new();
  vlsu_tb_op op_table[int];
  int next_op_id = 1;
  vlsu_tb_op tag_op[8];
  bit tag_busy[8] = '{default: 0};
  int expect_op[$];
  int expect_group[$];
  int rf_mode = RF_RANDOM;
  int rf_percent = 80;
  bit enable_off = 0;
  bit in_core_reset = 1;
  int core_reset_cycles = 0;
  int release_edges = 0;
  int first_beat_edge = -1;
  int core_resets = 0;
  bit [255:0] reset_candidates[bit [47:0]];
  int write_beat[4] = '{default: 0};
  longint last_progress = 0;
  longint max_cycles = 60000;
  int completed_ops = 0;
  bit rf_waiting = 0;
  logic [534:0] rf_held = 0;

  // driver state
  vlsu_tb_op drive_queue[$];
  bit presenting = 0;

  // AXI state
  axi_request write_queue[$];
  axi_request read_queue[$];
  bit in_axi_reset = 1;
  int axi_reset_cycles = 0;
  int axi_writes_owed = 0;
  int axi_reads_owed = 0;
  bit b_waiting = 0;
  bit r_waiting = 0;
  logic [1:0] b_held = 0;
  logic [33:0] r_held = 0;

  // rf sink
  always @(posedge clk) begin
    case (rf_mode)
      RF_HIGH: rf_ready <= 1;
      RF_LOW: rf_ready <= 0;
      default: rf_ready <= $urandom_range(99) < rf_percent;
    endcase
  end

  // ------------------------------------------------------------------
  // scoreboard

  function automatic void finish_now();
    if (errors == 0) begin
      fail("finished early");
    end
    $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish;
  endfunction

  // what is in flight, for a hang
  function automatic void show_state();
    for (int t = 0; t < 8; t++) begin
      if (tag_busy[t]) begin
        $display("  in flight: %s, %0d of %0d beats taken, ordered %0d", tag_op[t].describe(), tag_op[t].beats_taken,
                 tag_op[t].beats(), tag_op[t].ordered);
      end
    end
    for (int b = 0; b < 4; b++) begin
      $display("  cache port %0d: %0d request credits at the block, %0d response credits out, idle %0d, holds %0d %0d, allowance %0d",
               b, bank_request_credits[b], response_credits_out[b], cache_idle[b], hold_credits[b], hold_responses[b],
               credit_allowance[b]);
    end
  endfunction

  function automatic void drop_in_flight();
    for (int t = 0; t < 8; t++) begin
      if (tag_busy[t]) begin
        vlsu_tb_op op;
        op = tag_op[t];
        op.dropped = 1;
        foreach (op.previous[a]) begin
          if (!reset_candidates.exists(a)) begin
            reset_candidates[a] = 0;
          end
          reset_candidates[a][op.previous[a]] = 1;
          reset_candidates[a][op.written[a]] = 1;
        end
        tag_busy[t] = 0;
      end
    end
    foreach (drive_queue[i]) begin
      drive_queue[i].dropped = 1;
    end
    drive_queue.delete();
    expect_op.delete();
    expect_group.delete();
    write_beat = '{default: 0};
    rf_waiting = 0;
  endfunction

  // After a core reset the memory holds every finished scatter, and for bytes of dropped
  // scatters any value that one of them or the state before them could leave.
  function automatic void resync_memory();
    int shown;
    line_t lines[$];
    shown = 0;
    foreach (memory[l]) lines.push_back(l);
    foreach (reference.lines[l]) begin
      if (!memory.exists(l)) lines.push_back(l);
    end
    foreach (lines[i]) begin
      line_data_t seen;
      line_data_t expected;
      seen = memory_line(lines[i]);
      expected = reference.line(lines[i]);
      for (int b = 0; b < 64; b++) begin
        bit [47:0] address;
        address = {lines[i], 6'(b)};
        if (seen[8*b +: 8] != expected[8*b +: 8]) begin
          if (!reset_candidates.exists(address) || !reset_candidates[address][seen[8*b +: 8]]) begin
            if (shown < 8) begin
              fail($sformatf("after core reset, byte %h holds %h, expected %h (no dropped scatter wrote it)",
                             address, seen[8*b +: 8], expected[8*b +: 8]));
            end
            shown++;
          end
        end
      end
    end
    reference.lines.delete();
    foreach (memory[l]) reference.lines[l] = memory[l];
    reset_candidates.delete();
  endfunction

  function automatic void issue(vlsu_tb_op op);
    reference.execute(op);
    op.issued = 1;
    op.issue_cycle = cycle;
    op.unsent = op.written;
    tag_busy[op.tag] = 1;
    tag_op[op.tag] = op;
    for (int g = 0; g < op.groups(); g++) begin
      expect_op.push_back(op.id);
      expect_group.push_back(g);
    end
  endfunction

  function automatic void check_completions();
    for (int t = 0; t < 8; t++) begin
      if (seq_ordered[t]) begin
        last_progress = cycle;
        if (!tag_busy[t]) begin
          fail($sformatf("seq_ordered[%0d] pulsed with no operation in flight on that tag", t));
        end else if (tag_op[t].ordered) begin
          fail($sformatf("seq_ordered[%0d] pulsed twice for %s", t, tag_op[t].describe()));
        end else begin
          if (tag_op[t].beats_taken < tag_op[t].beats()) begin
            fail($sformatf("seq_ordered[%0d] after %0d of %0d beats of %s were taken", t,
                           tag_op[t].beats_taken, tag_op[t].beats(), tag_op[t].describe()));
          end
          tag_op[t].ordered = 1;
        end
      end
    end
    for (int t = 0; t < 8; t++) begin
      if (seq_done[t]) begin
        vlsu_tb_op op;
        last_progress = cycle;
        if (!tag_busy[t]) begin
          fail($sformatf("seq_done[%0d] pulsed with no operation in flight on that tag", t));
          continue;
        end
        op = tag_op[t];
        if (!op.ordered) begin
          fail($sformatf("seq_done[%0d] before seq_ordered for %s", t, op.describe()));
        end
        if (seq_done_err[t] != op.done_err) begin
          fail($sformatf("seq_done_err[%0d] expected %0d seen %0d for %s", t, op.done_err,
                         seq_done_err[t], op.describe()));
        end
        if (!op.scatter && op.groups_sent != op.groups()) begin
          fail($sformatf("seq_done[%0d] with %0d of %0d groups taken by the register file for %s",
                         t, op.groups_sent, op.groups(), op.describe()));
        end
        if (op.scatter && op.unsent.num() != 0) begin
          bit [47:0] first;
          void'(op.unsent.first(first));
          fail($sformatf("seq_done[%0d] with %0d bytes not yet sent to a cache (first %h) for %s",
                         t, op.unsent.num(), first, op.describe()));
        end
        op.done = 1;
        tag_busy[t] = 0;
        completed_ops++;
      end
    end
  endfunction

  function automatic void check_register_file();
    logic [534:0] outputs;
    vlsu_tb_op op;
    int g;
    bit [511:0] data;
    bit [7:0] mask;
    bit [7:0] err;
    outputs = {rf_tag, rf_group, rf_last, rf_mask, rf_err, rf_data};
    if (rf_waiting) begin
      if (!rf_valid) begin
        fail("rf_valid dropped before rf_ready");
      end else if (outputs != rf_held) begin
        fail("register-file outputs changed while waiting for rf_ready");
      end
    end
    rf_waiting = rf_valid && !rf_ready;
    rf_held = outputs;
    if (!(rf_valid && rf_ready)) begin
      return;
    end
    last_progress = cycle;
    if (expect_op.size() == 0) begin
      fail($sformatf("register-file group (tag %0d group %0d) with no gather expecting one",
                     rf_tag, rf_group));
      return;
    end
    op = op_table[expect_op.pop_front()];
    g = expect_group.pop_front();
    reference.group(op, g, data, mask, err);
    if (rf_tag != op.tag || rf_group != 3'(g) || rf_last != (g == op.groups() - 1)) begin
      fail($sformatf("register-file group expected tag %0d group %0d last %0d, seen tag %0d group %0d last %0d (%s)",
                     op.tag, g, g == op.groups() - 1, rf_tag, rf_group, rf_last, op.describe()));
    end else begin
      for (int j = 0; j < 8; j++) begin
        if (rf_mask[j] != mask[j] || rf_err[j] != err[j] || rf_data[64*j +: 64] != data[64*j +: 64]) begin
          fail($sformatf("group %0d lane %0d (element %0d, address %h) expected mask %0d err %0d data %h, seen mask %0d err %0d data %h (%s)",
                         g, j, 8 * g + j, op.address(8 * g + j), mask[j], err[j], data[64*j +: 64],
                         rf_mask[j], rf_err[j], rf_data[64*j +: 64], op.describe()));
        end
      end
    end
    if (op.groups_sent == 0) begin
      op.first_group_cycle = cycle;
    end
    op.last_group_cycle = cycle;
    op.group_cycles.push_back(cycle);
    op.groups_sent++;
  endfunction

  // write beats leave the block before the scatter may report done
  function automatic void record_writes();
    for (int b = 0; b < 4; b++) begin
      if (req_valid[b] && req_write[b]) begin
        for (int i = 0; i < 16; i++) begin
          if (req_be[b][i]) begin
            bit [47:0] address;
            bit [7:0] value;
            address = {req_addr[b], 6'(16 * write_beat[b] + i)};
            value = req_data[b][8*i +: 8];
            for (int t = 0; t < 8; t++) begin
              if (tag_busy[t] && tag_op[t].scatter && tag_op[t].unsent.exists(address) &&
                  tag_op[t].unsent[address] == value) begin
                tag_op[t].unsent.delete(address);
              end
            end
          end
        end
        write_beat[b] = (write_beat[b] + 1) % 4;
      end
    end
  endfunction

  function automatic void check_sequencer();
    vlsu_tb_op op;
    if (!(seq_valid && seq_ready)) begin
      return;
    end
    last_progress = cycle;
    op = op_table[drv_op_id];
    if (drv_first) begin
      if (tag_busy[seq_tag]) begin
        fail($sformatf("first beat of %s taken while tag %0d is in flight", op.describe(), seq_tag));
      end
      if (enable_off) begin
        fail($sformatf("first beat of %s taken with CTRL.ENABLE = 0", op.describe()));
      end
      issue(op);
    end
    op.beats_taken++;
    if (op.beats_taken == op.beats()) begin
      op.last_beat_cycle = cycle;
    end
  endfunction

  function automatic bit busy();
    return presenting || drive_queue.size() > 0 || expect_op.size() > 0 || tag_busy.or() != 0;
  endfunction

  always @(posedge clk) begin
    cycle++;
    if (!rst_n) begin
      if (!in_core_reset) begin
        in_core_reset = 1;
        core_reset_cycles = 0;
        core_resets++;
        drop_in_flight();
      end
      core_reset_cycles++;
      if (core_reset_cycles > TOP_RESET_EDGE) begin
        if (seq_ready) fail($sformatf("seq_ready high at edge %0d of a core reset", core_reset_cycles));
        if (rf_valid) fail($sformatf("rf_valid high at edge %0d of a core reset", core_reset_cycles));
        if (seq_ordered != 0) fail($sformatf("seq_ordered pulsed at edge %0d of a core reset", core_reset_cycles));
        if (seq_done != 0) fail($sformatf("seq_done pulsed at edge %0d of a core reset", core_reset_cycles));
        if (seq_done_err != 0) fail($sformatf("seq_done_err high at edge %0d of a core reset", core_reset_cycles));
      end
    end else begin
      if (in_core_reset) begin
        in_core_reset = 0;
        release_edges = 0;
        first_beat_edge = -1;
        resync_memory();
      end
      release_edges++;

      // The banks leave reset at edge 5 after the release, and no beat is taken before.
      if (release_edges <= BANK_RESET_EDGE && seq_ready) begin
        fail($sformatf("seq_ready high at edge %0d after a core reset, before the banks left reset", release_edges));
      end
      if (seq_valid && seq_ready && first_beat_edge < 0) begin
        first_beat_edge = release_edges;
      end
      check_completions();
      check_register_file();
      record_writes();
      check_sequencer();
      if ($isunknown({seq_ready, seq_ordered, seq_done, rf_valid, awready, wready, bvalid,
                      arready, rvalid, req_valid[0], req_valid[1], req_valid[2], req_valid[3],
                      rsp_credit[0], rsp_credit[1], rsp_credit[2], rsp_credit[3]})) begin
        fail("control output unknown after reset");
      end
      if (busy()) begin
        if (cycle - last_progress > 4000) begin
          fail("no progress for 4000 cycles with operations in flight");
          show_state();
          finish_now();
        end
      end else begin
        last_progress = cycle;
      end
    end
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: test still running after %0d cycles", max_cycles));
      finish_now();
    end
  end

  // AXI monitor
  always @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      if (!in_axi_reset) begin
        in_axi_reset = 1;
        axi_reset_cycles = 0;
      end
      axi_reset_cycles++;
      axi_writes_owed = 0;
      axi_reads_owed = 0;
      b_waiting = 0;
      r_waiting = 0;
      if (axi_reset_cycles > AXI_RESET_EDGE) begin
        if (awready || wready || arready || bvalid || rvalid) begin
          fail($sformatf("AXI ready or valid high during AXI reset (aw %0d w %0d ar %0d b %0d r %0d)",
                         awready, wready, arready, bvalid, rvalid));
        end
      end
    end else begin
      in_axi_reset = 0;
      if (b_waiting && (!bvalid || bresp != b_held)) fail("B channel changed before bready");
      if (r_waiting && (!rvalid || {rresp, rdata} != r_held)) fail("R channel changed before rready");
      if (bvalid && bready) begin
        if (axi_writes_owed == 0) fail("B response with no write outstanding");
        else axi_writes_owed--;
      end
      if (rvalid && rready) begin
        if (axi_reads_owed == 0) fail("R response with no read outstanding");
        else axi_reads_owed--;
      end
      b_waiting = bvalid && !bready;
      r_waiting = rvalid && !rready;
      b_held = bresp;
      r_held = {rresp, rdata};
    end
  end

  // ------------------------------------------------------------------
  // sequencer driver

  function automatic void drive_idle();
    seq_valid = 0;
    drv_first = 0;
    seq_scatter = 1'($urandom);
    seq_indexed = 1'($urandom);
    seq_width = 2'($urandom);
    seq_vl = 7'($urandom);
    seq_tag = 3'($urandom);
    seq_base = random64();
    seq_stride = random64();
    seq_index = {random64(), random64(), random64(), random64()};
    seq_data = {random64(), random64(), random64(), random64()};
    seq_mask = 4'($urandom);
  endfunction

  // Header fields matter on the first beat only, so later beats carry junk there.
  function automatic void drive_beat(vlsu_tb_op op, int k);
    seq_valid = 1;
    drv_first = k == 0;
    drv_op_id = op.id;
    if (k == 0) begin
      seq_scatter = op.scatter;
      seq_indexed = op.indexed;
      seq_width = op.width;
      seq_vl = op.vl_field;
      seq_tag = op.tag;
      seq_base = op.base;
      seq_stride = op.stride;
    end else begin
      seq_scatter = 1'($urandom);
      seq_indexed = 1'($urandom);
      seq_width = 2'($urandom);
      seq_vl = 7'($urandom);
      seq_tag = 3'($urandom);
      seq_base = random64();
      seq_stride = random64();
    end
    for (int i = 0; i < 4; i++) begin
      int n;
      n = 4 * k + i;
      seq_index[64*i +: 64] = op.indexed ? op.index[n] : random64();
      seq_data[64*i +: 64] = op.scatter ? op.data[n] : random64();
      seq_mask[i] = op.mask[n];
    end
  endfunction

  // One process presents the queued operations in order, the first beat of one straight
  // after the last beat of the one before. Like every bench process it samples on the
  // rising edge of clk and drives on the falling edge, because a non-blocking assignment
  // from a process woken by the edge could reach the design at that same edge. A core
  // reset that starts while an operation waits or is being presented abandons it.
  initial begin
    forever begin
      vlsu_tb_op op;
      int epoch;
      bit abandoned;
      while (drive_queue.size() == 0) begin
        if (seq_valid) begin
          @(negedge clk);
          drive_idle();
        end
        @(posedge clk);
      end
      op = drive_queue.pop_front();
      presenting = 1;
      epoch = core_resets;
      abandoned = 0;

      // The tag is chosen at a falling edge, once the scoreboard has marked the tag of an
      // operation whose first beat was taken at the rising edge before.
      @(negedge clk);
      while (!op.fixed_tag) begin
        automatic int free[$];
        if (core_resets != epoch) begin
          abandoned = 1;
          break;
        end
        for (int t = 0; t < 8; t++) begin
          if (!tag_busy[t]) free.push_back(t);
        end
        if (free.size() > 0) begin
          op.tag = 3'(free[$urandom_range(free.size() - 1)]);
          break;
        end
        drive_idle();
        @(negedge clk);
      end
      for (int k = 0; k < op.beats() && !abandoned; k++) begin
        if (k > 0) @(negedge clk);
        drive_beat(op, k);
        forever begin
          @(posedge clk);
          if (core_resets != epoch) begin
            abandoned = 1;
            break;
          end
          if (seq_valid && seq_ready && rst_n) break;
        end
        if (!abandoned && k < op.beats() - 1 && op.gap > 0 && $urandom_range(99) < op.gap) begin
          @(negedge clk);
          drive_idle();
          repeat ($urandom_range(3, 1)) @(posedge clk);
        end
      end
      if (abandoned) begin
        @(negedge clk);
        drive_idle();
        op.dropped = 1;
      end else begin
        op.taken = 1;
      end
      presenting = 0;
    end
  end

  function automatic void post_op(vlsu_tb_op op, int gap = 0, bit fixed_tag = 0);
    op.gap = gap;
    op.fixed_tag = fixed_tag;
    op.id = next_op_id++;
    op_table[op.id] = op;
    drive_queue.push_back(op);
  endfunction

  // queue an operation and return once all its beats are taken
  task automatic run_op(vlsu_tb_op op, int gap = 0);
    post_op(op, gap);
    while (!(op.taken || op.dropped)) @(posedge clk);
  endtask

  task automatic wait_clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic bit all_idle();
    if (busy()) return 0;
    for (int b = 0; b < 4; b++) begin
      if (!cache_idle[b]) return 0;
    end
    return 1;
  endfunction

  task automatic drain(int limit = 20000);
    int waited;
    waited = 0;
    while (!all_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("block did not drain within %0d cycles", limit));
        finish_now();
      end
    end
    wait_clocks(2);
    credits_home();
  endtask

  // With the port idle, each cache port is back at its initial credit counts.
  task automatic credits_home();
    int waited;
    waited = 0;
    while (!credits_at_start() && waited < 16) begin
      @(posedge clk);
      waited++;
    end
    for (int b = 0; b < 4; b++) begin
      if (bank_request_credits[b] != vlsu_pkg::REQ_CREDITS || response_credits_out[b] != 0) begin
        fail($sformatf("cache port %0d idle with %0d request credits at the block and %0d response credits not returned",
                       b, bank_request_credits[b], response_credits_out[b]));
      end
    end
  endtask

  function automatic bit credits_at_start();
    for (int b = 0; b < 4; b++) begin
      if (bank_request_credits[b] != vlsu_pkg::REQ_CREDITS || response_credits_out[b] != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_done(vlsu_tb_op op, int limit = 20000);
    int waited;
    waited = 0;
    while (!(op.done || op.dropped)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s not done within %0d cycles", op.describe(), limit));
        finish_now();
      end
    end
  endtask

  function automatic vlsu_tb_op make_op(bit scatter, bit indexed, int width, int vl, bit [63:0] base,
                                        bit [63:0] stride = 0);
    return vlsu_tb_op::create(scatter, indexed, width, vl, base, stride);
  endfunction

  // ------------------------------------------------------------------
  // AXI4-Lite master

  task automatic axi_serve_write(axi_request request);
    bit aw_done;
    bit w_done;
    bit aw_taken;
    bit w_taken;
    int order;
    int waited;
    order = request.order >= 0 ? request.order : $urandom_range(2);
    aw_done = 0;
    w_done = 0;
    waited = 0;
    @(negedge clk);
    if (order != 1) begin
      awvalid = 1;
      awaddr = request.address;
    end
    if (order != 0) begin
      wvalid = 1;
      wdata = request.data;
      wstrb = request.strobe;
    end
    while (!(aw_done && w_done)) begin
      @(posedge axi_clk);
      aw_taken = awvalid && awready;
      w_taken = wvalid && wready;
      @(negedge clk);
      if (!axi_rst_n) begin
        awvalid = 0;
        wvalid = 0;
        return;
      end
      if (aw_taken) begin
        aw_done = 1;
        awvalid = 0;
      end
      if (w_taken) begin
        w_done = 1;
        wvalid = 0;
      end
      if (aw_done && w_done) begin
        request.accept_cycle = cycle;
      end
      if (aw_done && !w_done && !wvalid) begin
        wvalid = 1;
        wdata = request.data;
        wstrb = request.strobe;
      end
      if (w_done && !aw_done && !awvalid) begin
        awvalid = 1;
        awaddr = request.address;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI write to %h not accepted", request.address));
        finish_now();
      end
    end
    axi_writes_owed++;
    if (request.order < 0) repeat ($urandom_range(2)) @(posedge axi_clk);
    @(negedge clk);
    bready = 1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) break;
      if (bvalid && bready) begin
        request.response = bresp;
        request.completed = 1;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("no B response for the write to %h", request.address));
        finish_now();
      end
    end
    @(negedge clk);
    bready = 0;
  endtask

  task automatic axi_serve_read(axi_request request);
    int waited;
    waited = 0;
    @(negedge clk);
    arvalid = 1;
    araddr = request.address;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) begin
        @(negedge clk);
        arvalid = 0;
        return;
      end
      if (arvalid && arready) break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("AXI read of %h not accepted", request.address));
        finish_now();
      end
    end
    @(negedge clk);
    request.accept_cycle = cycle;
    arvalid = 0;
    axi_reads_owed++;
    if (request.order < 0) repeat ($urandom_range(2)) @(posedge axi_clk);
    @(negedge clk);
    rready = 1;
    waited = 0;
    forever begin
      @(posedge axi_clk);
      if (!axi_rst_n) break;
      if (rvalid && rready) begin
        request.data = rdata;
        request.response = rresp;
        request.completed = 1;
        break;
      end
      waited++;
      if (waited > 200) begin
        fail($sformatf("no R response for the read of %h", request.address));
        finish_now();
      end
    end
    @(negedge clk);
    rready = 0;
  endtask

  // One process serves writes and another reads, each in order, so that a write and a
  // read can be in progress together. A request cut by an AXI reset finishes with
  // completed at 0.
  initial begin
    forever begin
      axi_request request;
      @(posedge axi_clk);
      if (write_queue.size() == 0 || !axi_rst_n) continue;
      request = write_queue.pop_front();
      axi_serve_write(request);
      request.finished = 1;
    end
  end

  initial begin
    forever begin
      axi_request request;
      @(posedge axi_clk);
      if (read_queue.size() == 0 || !axi_rst_n) continue;
      request = read_queue.pop_front();
      axi_serve_read(request);
      request.finished = 1;
    end
  end

  // order: 0 address first, 1 data first, 2 both together, -1 any (with random ready delays)
  task automatic axi_access(bit write, bit [11:0] address, bit [31:0] data, bit [3:0] strobe,
                            output bit [31:0] value, output bit [1:0] response, output bit completed,
                            input int order = -1);
    axi_request request;
    request = new();
    request.write = write;
    request.order = order;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    if (write) write_queue.push_back(request);
    else read_queue.push_back(request);
    while (!request.finished) @(posedge clk);
    value = request.data;
    response = request.response;
    completed = request.completed;
  endtask

  task automatic reg_write(bit [11:0] address, bit [31:0] value, bit [3:0] strobe = 4'hF);
    bit [31:0] unused;
    bit [1:0] response;
    bit completed;
    axi_access(1, address, value, strobe, unused, response, completed);
    if (completed && response != RESP_OKAY) begin
      fail($sformatf("write of %h to register %h answered %0d, expected OKAY", value, address, response));
    end
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] value);
    bit [1:0] response;
    bit completed;
    axi_access(0, address, 0, 0, value, response, completed);
    if (completed && response != RESP_OKAY) begin
      fail($sformatf("read of register %h answered %0d, expected OKAY", address, response));
    end
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, string what,
                            bit [31:0] care = 32'hFFFF_FFFF);
    bit [31:0] value;
    reg_read(address, value);
    if ((value & care) != (expected & care)) begin
      fail($sformatf("%s: register %h expected %h seen %h", what, address, expected & care, value & care));
    end
  endtask

  // ------------------------------------------------------------------
  // memory

  function automatic void check_memory(string when);
    int bad;
    bad = vlsu_tb_memory_check::compare(reference, when);
    if (bad > 0) begin
      fail($sformatf("%s: %0d memory bytes differ from the reference", when, bad));
    end
  endfunction

  function automatic void set_poison(line_t line, bit on);
    if (on) begin
      poisoned[line] = 1;
      reference.poisoned[line] = 1;
    end else begin
      poisoned.delete(line);
      reference.poisoned.delete(line);
    end
  endfunction

  // ------------------------------------------------------------------
  // traffic

  function automatic vlsu_tb_op random_op(bit [63:0] window, int lines, int scatter_percent = 50,
                                          int mask_percent = 90);
    return vlsu_tb_op::random(window, lines, scatter_percent, mask_percent);
  endfunction

  bit traffic_stop = 0;
  bit traffic_running = 0;

  // random operations, a few queued ahead of the driver
  task automatic traffic(bit [63:0] window, int lines, int count, int gap = 0);
    traffic_running = 1;
    for (int i = 0; i < count && !traffic_stop; i++) begin
      while ((drive_queue.size() >= 2 || !rst_n) && !traffic_stop) @(posedge clk);
      if (!traffic_stop) post_op(random_op(window, lines), gap);
    end
    traffic_running = 0;
  endtask

  // ------------------------------------------------------------------
  // measurements

  // cycles from the first to the last beat taken at the sequencer port, inclusive
  task automatic measure_issue(vlsu_tb_op op, output int cycles);
    drain();
    run_op(op, 0);
    cycles = int'(op.last_beat_cycle - op.issue_cycle + 1);
    wait_done(op);
    drain();
  endtask

  function automatic string group_offsets(vlsu_tb_op op);
    string offsets;
    offsets = "";
    foreach (op.group_cycles[g]) begin
      offsets = {offsets, $sformatf(" %0d", op.group_cycles[g] - op.first_group_cycle)};
    end
    return offsets;
  endfunction

  // Cycles from the first to the last group of a 64-element gather whose lines have all
  // returned, with rf_ready held high. An older one-group gather on bank 0, whose line is
  // held back, keeps the retire head while the measured gather, on banks 1 to 3 only,
  // fills the reorder buffer.
  task automatic measure_retire(bit [63:0] base, output int cycles);
    vlsu_tb_op blocker;
    vlsu_tb_op op;
    line_t blocker_line;
    int already[8];
    int returned;
    drain();
    rf_mode = RF_HIGH;
    blocker_line = 42'(base >> 6);
    line_delay[blocker_line] = 200;
    blocker = make_op(0, 0, 3, 8, base, 8);
    post_op(blocker);
    op = make_op(0, 1, 3, 64, base, 0);
    for (int n = 0; n < 64; n++) begin
      int line;
      line = n / 8 + n / 24 + 1;
      op.index[n] = 64'(line * 64 + (n % 8) * 8);
    end
    for (int l = 0; l < 8; l++) begin
      line_t line;
      line = blocker_line + 42'(l + l / 3 + 1);
      already[l] = responses_sent.exists(line) ? responses_sent[line] : 0;
    end
    run_op(op);
    returned = 0;
    while (op.groups_sent == 0 && !op.dropped) begin
      @(posedge clk);
      if (op.groups_sent == 0) begin
        returned = 0;
        for (int l = 0; l < 8; l++) begin
          line_t line;
          line = blocker_line + 42'(l + l / 3 + 1);
          if (responses_sent.exists(line) && responses_sent[line] > already[l]) returned++;
        end
      end
    end
    if (returned != 8) fail($sformatf("retire measurement: %0d of 8 lines back before group 0", returned));
    if (blocker.last_group_cycle < 0 || op.first_group_cycle - blocker.last_group_cycle > 50) begin
      fail("retire measurement: the gather did not wait behind the held one");
    end
    wait_done(op);
    line_delay.delete();
    cycles = int'(op.last_group_cycle - op.first_group_cycle + 1);
    $display("retire64: groups taken at cycles%s after the first", group_offsets(op));

    // the same after the register file held rf_ready low, released at several points
    // after the last line came back
    for (int trial = 0; trial < 4; trial++) begin
      int settle;
      settle = trial == 0 ? 0 : trial == 1 ? 10 : trial == 2 ? 60 : 250;
      drain();
      rf_mode = RF_LOW;
      wait_clocks(2);
      for (int l = 0; l < 8; l++) begin
        line_t line;
        line = blocker_line + 42'(64 + l);
        already[l] = responses_sent.exists(line) ? responses_sent[line] : 0;
      end
      op = make_op(0, 0, 3, 64, base + 64'h1000, 8);
      run_op(op);
      returned = 0;
      while (returned < 8) begin
        @(posedge clk);
        returned = 0;
        for (int l = 0; l < 8; l++) begin
          line_t line;
          line = blocker_line + 42'(64 + l);
          if (responses_sent.exists(line) && responses_sent[line] > already[l]) returned++;
        end
      end
      wait_clocks(settle);
      if (op.groups_sent != 0) fail("register-file group taken while rf_ready was held low");
      rf_mode = RF_HIGH;
      wait_done(op);
      $display("retire64 with rf_ready raised %0d cycles after the last line returned: %0d cycles, groups at%s",
               settle, op.last_group_cycle - op.first_group_cycle + 1, group_offsets(op));
    end
    rf_mode = RF_RANDOM;
    drain();
  endtask

  // ------------------------------------------------------------------
  // resets

  // asserted between clock edges, where the synchronizer samples it at the next one
  task automatic assert_core_reset();
    #(period_ns * 0.3);
    rst_n = 0;
  endtask

  task automatic startup();
    rst_n = 0;
    axi_rst_n = 0;
    drive_idle();
    wait_clocks(16);
    @(posedge axi_clk);
    @(negedge clk);
    rst_n = 1;
    axi_rst_n = 1;
    wait_clocks(4);
  endtask

  // ------------------------------------------------------------------
  // tests

  bit [63:0] window_base = 64'h0000_2468_0000_0000;

  task automatic test_workload();
    int unit_cycles;
    int stride_cycles;
    int retire_cycles;
    bit [31:0] vlat;
    rf_mode = RF_RANDOM;
    rf_percent = 85;
    latency_min = 4;
    latency_max = 40;
    reg_write(REG_PERF_VLAT, 0);
    traffic(window_base, 48, 160, 5);
    drain();
    check_memory("after mixed traffic");

    // throughput with no overlap
    rf_mode = RF_HIGH;
    measure_issue(make_op(0, 0, 3, 64, window_base + 64'h10_0000, 8), unit_cycles);
    measure_issue(make_op(0, 0, 3, 64, window_base + 64'h20_0000, 64), stride_cycles);
    measure_retire(window_base + 64'h30_0000, retire_cycles);
    $display("gather64 issue cycles: unit stride %0d, 64-byte stride %0d", unit_cycles, stride_cycles);

    // more mixed traffic with every element active
    rf_mode = RF_RANDOM;
    for (int i = 0; i < 60; i++) begin
      while (drive_queue.size() >= 2) @(posedge clk);
      post_op(random_op(window_base + 64'h4000, 32, 50, 100));
    end
    drain();
    reg_read(REG_PERF_VLAT, vlat);
    if (vlat == 0) begin
      fail("PERF_VLAT reads 0 after traffic");
    end
    $display("FIGURE gather64_issue_cycles %0d", unit_cycles > stride_cycles ? unit_cycles : stride_cycles);
    $display("FIGURE verdict_latency_max %0d", vlat[3:0]);
    $display("FIGURE retire64_cycles %0d", retire_cycles);
  endtask

  task automatic check_vlat(string traffic_kind);
    bit [31:0] value;
    reg_read(REG_PERF_VLAT, value);
    $display("verdict latency, %s: %0d", traffic_kind, value);
    if (value == 0 || value > 6) begin
      fail($sformatf("PERF_VLAT after %s is %0d, expected 1 to 6", traffic_kind, value));
    end
    reg_write(REG_PERF_VLAT, 0);
  endtask

  task automatic test_verdict_latency();
    bit [31:0] holds;
    reg_write(REG_PERF_VLAT, 0);
    reg_expect(REG_PERF_VLAT, 0, "PERF_VLAT after a clearing write");
    reg_write(REG_PERF_HOLDS, 0);
    reg_expect(REG_PERF_HOLDS, 0, "PERF_HOLDS after a clearing write");

    // Gathers alone never hold: they do not stall each other, write no line-store port,
    // and two of them fill neither a bank's entries nor its records.
    rf_mode = RF_HIGH;
    post_op(make_op(0, 0, 3, 64, window_base + 64'h20_0000, 8));
    post_op(make_op(0, 1, 0, 64, window_base + 64'h20_0000, 0));
    drain();
    reg_expect(REG_PERF_HOLDS, 0, "PERF_HOLDS after two gathers that cannot be held");

    // unit-stride gathers back to back
    for (int i = 0; i < 6; i++) begin
      post_op(make_op(0, 0, 3, 64, window_base + 64'(i * 512), 8));
    end
    drain();
    check_vlat("unit-stride gathers");

    // random indices put three or four lanes of a beat on one bank
    rf_mode = RF_RANDOM;
    for (int i = 0; i < 24; i++) begin
      vlsu_tb_op op;
      op = random_op(window_base + 64'h8000, 64, 40, 100);
      op.base = window_base + 64'h8000;
      op.vl_field = 64;
      op.random_indices(64);
      run_op(op);
    end
    drain();
    check_vlat("random-index traffic");

    // stalled traffic: every operation overlaps the one before it
    credit_percent = 25;
    latency_min = 20;
    latency_max = 60;
    for (int i = 0; i < 16; i++) begin
      bit [63:0] base;
      base = window_base + 64'h1_0000 + 64'($urandom_range(3) * 64);
      post_op(make_op(1, 0, 3, 32, base, 64));
      post_op(make_op(0, 0, 3, 32, base, 64));
      post_op(make_op(1, 0, 2, 64, base, 32));
      run_op(make_op(0, 1, 3, 16, base, 0));
    end
    drain();
    credit_percent = 70;
    latency_min = 4;
    latency_max = 30;
    check_vlat("stalled traffic");
    reg_read(REG_PERF_HOLDS, holds);
    $display("held first verdicts in stalled traffic: %0d", holds);
    if (holds == 0) fail("PERF_HOLDS is 0 after traffic in which every operation overlaps the one before");
    reg_write(REG_PERF_HOLDS, 0);
    reg_expect(REG_PERF_HOLDS, 0, "PERF_HOLDS cleared after traffic");

    // elements queued behind a held one, and an overlap with each entry of the table
    test_behind_held();
    test_window_bypass();
    test_overlap_every_entry();
  endtask

  task automatic test_line_store_ports();
    bit [63:0] bank0;
    int meeting_beats;
    bank0 = window_base + 64'h2_0000;

    // 256-byte stride: every element on one SRAM of bank 0, each in its own line
    for (int width = 3; width >= 0; width--) begin
      post_op(make_op(1, 0, width, 64, bank0, 256));
      post_op(make_op(1, 0, width, 64, bank0 + 64'(1 << width), 256));
      post_op(make_op(1, 0, width, 64, bank0 + 8, 264));
      run_op(make_op(0, 0, width, 64, bank0, 256));
    end
    drain();
    check_memory("after 256-byte-stride scatters");

    // scatters to bank 0 while gather lines return into the same SRAMs
    meeting_beats = 0;
    for (int i = 0; i < 12; i++) begin
      int release_after;
      bit [63:0] lines;
      vlsu_tb_op scatter;
      lines = bank0 + 64'h4000 + 64'(i * 16 * 256);
      hold_responses[0] = 1;
      post_op(make_op(0, 0, 3, 8, lines, 256));
      run_op(make_op(0, 0, 3, 8, lines + 8 * 256, 256));
      wait_clocks(30);
      release_after = $urandom_range(24);
      scatter = make_op(1, 0, 3, 64, lines + 64'h1_0000 + 64'(8 * (i % 8)), 256 + 8);
      post_op(scatter);
      post_op(make_op(1, 1, 3, 32, lines + 64'h2_0000, 0));
      fork
        begin
          while (!scatter.issued) @(posedge clk);
          while (!scatter.ordered && !scatter.dropped) begin
            @(posedge clk);
            if (rsp_valid[0]) meeting_beats++;
          end
        end
      join_none
      wait_clocks(release_after);
      hold_responses[0] = 0;
      drain();
    end
    $display("response beats into bank 0 while its 256-byte-stride scatters were accepted: %0d", meeting_beats);
    if (meeting_beats == 0) fail("no response beat reached bank 0 while its scatters were being accepted");

    // random indexed scatters, read back by gathers of the same window
    for (int i = 0; i < 30; i++) begin
      vlsu_tb_op op;
      op = random_op(bank0 + 64'h8_0000, 16, 75, 90);
      op.base = bank0 + 64'h8_0000;
      op.random_indices(16);
      run_op(op, 10);
    end
    for (int l = 0; l < 16; l += 4) begin
      post_op(make_op(0, 0, 3, 32, bank0 + 64'h8_0000 + 64'(l * 64), 8));
    end
    drain();
    check_memory("after random indexed scatters");

    // three verdicts due in one cycle
    test_verdict_slots();
  endtask

  task automatic test_coalesced_gather();
    for (int width = 0; width < 4; width++) begin
      bit [63:0] line;
      int count;
      vlsu_tb_op op;
      line = window_base + 64'h3_0000 + 64'(width * 64 * 5);
      count = 64 >> width;

      // fill the line
      post_op(make_op(1, 0, width, count, line, 64'(1 << width)));

      // three elements at 16, 0 and 8 coalesce into one entry
      op = make_op(0, 1, width, 3, line, 0);
      op.index[0] = 16;
      op.index[1] = 0;
      op.index[2] = 8;
      post_op(op);

      // reversed, random and repeated indices inside the line
      op = make_op(0, 1, width, 64, line, 0);
      for (int n = 0; n < 64; n++) op.index[n] = 64'((count - 1 - (n % count)) << width);
      post_op(op);
      op = make_op(0, 1, width, 64, line, 0);
      for (int n = 0; n < 64; n++) op.index[n] = 64'($urandom_range(count - 1) << width);
      post_op(op);
      op = make_op(0, 1, width, 64, line, 0);
      for (int n = 0; n < 64; n++) op.index[n] = 64'((5 % count) << width);
      post_op(op);

      // two lines of one bank and a line of another, interleaved
      op = make_op(0, 1, width, 64, line, 0);
      for (int n = 0; n < 64; n++) begin
        op.index[n] = 64'($urandom_range(count - 1) << width) + 64'((n % 3) * 256 + (n % 3 == 2 ? 64 : 0));
      end
      post_op(op);

      // scatter with repeated indices (the later element wins), then read back
      op = make_op(1, 1, width, 64, line, 0);
      for (int n = 0; n < 64; n++) op.index[n] = 64'($urandom_range(count - 1) << width);
      post_op(op);
      op = make_op(0, 1, width, 64, line, 0);
      for (int n = 0; n < 64; n++) op.index[n] = 64'($urandom_range(count - 1) << width);
      post_op(op);
      run_op(make_op(0, 0, width, 64, line, 64'(1 << width)));
    end
    drain();
    check_memory("after coalesced gathers");

    // the first read of a filled line, and a full record store or table mid-instruction
    test_first_read();
    test_coalesced_every_entry();
    test_full_store();
  endtask

  task automatic test_completion();
    bit [63:0] base;
    vlsu_tb_op held;
    vlsu_tb_op op;
    bit [2:0] held_tag;
    int lengths[7];
    base = window_base + 64'h4_0000;
    lengths = '{0, 1, 5, 8, 13, 64, 100};

    // element 0 returns last
    rf_mode = RF_RANDOM;
    for (int i = 0; i < 3; i++) begin
      line_delay[42'((base + 64'(i * 1024)) >> 6)] = 120;
      post_op(make_op(0, 0, 3, 64, base + 64'(i * 1024), 8));
    end
    drain();
    line_delay.delete();

    // data returned while the register file is stalled
    rf_mode = RF_LOW;
    post_op(make_op(0, 0, 3, 64, base, 8));
    post_op(make_op(0, 1, 2, 40, base, 0));
    wait_clocks(300);
    rf_mode = RF_RANDOM;
    drain();

    // masked patterns of every kind
    for (int scatter = 0; scatter < 2; scatter++) begin
      for (int pattern = 0; pattern < 9; pattern++) begin
        for (int i = 0; i < 7; i++) begin
          op = make_op(1'(scatter), 0, 1 + (pattern % 3), lengths[i], base + 64'(pattern * 512), 8);
          if (i % 2 == 1) op.random_indices(4);
          op.set_mask(pattern);
          while (drive_queue.size() >= 2) @(posedge clk);
          post_op(op, 20);
        end
      end
    end
    drain();
    check_memory("after masked operations");

    // A scatter that cannot be sent for lack of request credits, and younger operations
    // on the same bytes, one of them on its tag.
    base = window_base + 64'h5_0000;
    hold_credits[0] = 1;
    post_op(make_op(1, 0, 3, 8, base + 64'h1000, 8));
    run_op(make_op(1, 0, 3, 8, base + 64'h2000, 8));
    wait_clocks(40);
    held = make_op(1, 0, 3, 8, base, 8);
    run_op(held);
    held_tag = held.tag;
    for (int i = 0; i < 7; i++) begin
      op = make_op(i % 2 == 1, i % 3 == 0, 3, 8, base, 8);
      for (int n = 0; n < 64; n++) op.index[n] = 64'(((n + i) % 8) * 8);
      post_op(op);
    end
    wait_clocks(100);
    if (bank_request_credits[0] != 0) begin
      fail($sformatf("bank 0 still holds %0d request credits, so the held scatter was not held for credits",
                     bank_request_credits[0]));
    end
    if (held.done) fail("scatter reported done while its line could not be sent");
    op = make_op(1, 0, 3, 8, base, 8);
    op.tag = held_tag;
    post_op(op, 0, 1);
    wait_clocks(100);
    if (op.issued) fail("operation taken on the tag of a scatter still in flight");
    hold_credits[0] = 0;
    wait_done(op);

    // the same tag eight times more on the same bytes
    for (int i = 0; i < 8; i++) begin
      vlsu_tb_op next;
      next = make_op(i % 2 == 0, 0, 3, 8, base, 8);
      next.tag = held_tag;
      while (tag_busy[held_tag]) @(posedge clk);
      post_op(next, 0, 1);
      while (!(next.issued || next.dropped)) @(posedge clk);
    end
    drain();
    check_memory("after tag reuse");
  endtask

  task automatic test_core_reset();
    int rounds_with_credits;
    rounds_with_credits = 0;
    latency_min = 10;
    latency_max = 60;
    credit_percent = 30;
    process_percent = 50;
    for (int round = 0; round < 3; round++) begin
      vlsu_tb_op first;
      traffic_stop = 0;
      fork
        traffic(window_base + 64'h6_0000, 24, 1000, 10);
      join_none
      wait_clocks($urandom_range(400, 150));
      if (round == 1) begin
        // the configuration survives a core reset
        reg_write(REG_CTRL, 0);
        wait_clocks(4);
        enable_off = 1;
      end
      traffic_stop = 1;
      cache_reset_delay = round == 2 ? 3 : 0;
      assert_core_reset();
      begin
        int request_out;
        int response_out;
        request_out = 0;
        response_out = 0;
        for (int b = 0; b < 4; b++) begin
          request_out += vlsu_pkg::REQ_CREDITS - bank_request_credits[b];
          response_out += response_credits_out[b];
        end
        $display("core reset %0d at cycle %0d: %0d request credits and %0d response credits outstanding, %0d tags in flight",
                 round, cycle, request_out, response_out, $countones({tag_busy[0], tag_busy[1], tag_busy[2],
                 tag_busy[3], tag_busy[4], tag_busy[5], tag_busy[6], tag_busy[7]}));
        if (request_out + response_out > 0) rounds_with_credits++;
      end

      // core-domain registers read 0 in reset, through the AXI port that keeps working
      wait_clocks(TOP_RESET_EDGE + 1);
      reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS during a core reset");
      reg_expect(REG_PERF_VLAT, 0, "PERF_VLAT during a core reset");
      reg_expect(REG_PERF_HOLDS, 0, "PERF_HOLDS during a core reset");

      // the sequencer offers a new operation while the reset is held
      while (traffic_running) @(posedge clk);
      first = make_op(round != 1, 0, 3, 64, window_base + 64'h6_0000, 8);
      post_op(first);
      wait_clocks(8);
      @(negedge clk);
      rst_n = 1;
      reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS after a core reset");
      if (round == 1) begin
        wait_clocks(200);
        if (first.issued) fail("operation taken after a core reset with CTRL.ENABLE = 0");
        reg_expect(REG_CTRL, 0, "CTRL after a core reset");
        enable_off = 0;
        reg_write(REG_CTRL, 1);
      end
      wait_done(first);
      $display("core reset %0d: first beat taken at edge %0d after the release", round, first_beat_edge);
      drain();
      check_memory($sformatf("after core reset %0d", round));
      cache_reset_delay = 0;
    end
    if (rounds_with_credits == 0) fail("no core reset found credits outstanding on a cache port");
    latency_min = 4;
    latency_max = 30;
    credit_percent = 70;
    process_percent = 80;
    for (int i = 0; i < 20; i++) begin
      run_op(random_op(window_base + 64'h6_0000, 24));
    end
    drain();

    // release order with a write half sent and a read open
    test_release_order();
  endtask

  // An error event of a trial: a cache response error, or an element with a range or
  // alignment error. The event's cycle is the one in which the cache bank was let go, or the
  // one in which the element's beat was taken.
  task automatic prepare_event(int kind, bit [63:0] base, output vlsu_tb_op op);
    line_t line;
    line = 42'(base >> 6);
    case (kind)
      0: begin
        hold_responses[0] = 1;
        reads_arrived.delete(line);
        op = make_op(0, 0, 3, 1, base, 8);
        run_op(op);
        while (!reads_arrived.exists(line)) @(posedge clk);
      end
      1: op = make_op(0, 0, 3, 1, base | 64'h0001_0000_0000_0000, 8);
      default: op = make_op(0, 0, 3, 1, base | 64'h4, 8);
    endcase
  endtask

  // at a falling edge of clk
  task automatic start_event(int kind, vlsu_tb_op op, output longint event_cycle);
    if (kind == 0) begin
      hold_responses[0] = 0;
      event_cycle = cycle + 1;
    end else begin
      post_op(op);
      while (!op.issued) @(posedge clk);
      event_cycle = op.issue_cycle;
    end
  endtask

  function automatic int status_bit(int kind);
    return kind == 0 ? 2 : kind == 1 ? 0 : 1;
  endfunction

  // Cycles from an event to an AXI read of ERR_STATUS whose address was taken that much
  // later, and whether that read saw the event's bit.
  task automatic event_to_read(int kind, int phase, int delay, bit [63:0] base, output int distance,
                               output bit seen);
    vlsu_tb_op op;
    longint event_cycle;
    axi_request read;
    reg_write(REG_ERR_STATUS, 32'h7);
    reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS before a read-latency trial");
    prepare_event(kind, base, op);
    @(posedge axi_clk);
    wait_clocks(phase);
    @(negedge clk);
    start_event(kind, op, event_cycle);
    wait_clocks(delay);
    read = new();
    read.address = REG_ERR_STATUS;
    read.order = 0;
    read_queue.push_back(read);
    while (!read.finished) @(posedge clk);
    distance = int'(read.accept_cycle - event_cycle);
    seen = read.data[status_bit(kind)];
    wait_done(op);
  endtask

  // Cycles from the edge at which a clearing write was taken to an AXI read of ERR_STATUS,
  // queued a chosen number of cycles after the write, and whether that read saw the bit
  // cleared.
  task automatic clear_to_read(int delay, bit [63:0] base, output int distance, output bit cleared);
    axi_request clear;
    axi_request read;
    reg_write(REG_ERR_STATUS, 32'h7);
    run_op(make_op(0, 0, 3, 1, base | 64'h0001_0000_0000_0000, 8));
    drain();
    reg_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS before a clear-latency trial");
    clear = new();
    clear.write = 1;
    clear.order = 2;
    clear.address = REG_ERR_STATUS;
    clear.data = 32'h7;
    clear.strobe = 4'hF;
    write_queue.push_back(clear);
    wait_clocks(delay);
    read = new();
    read.address = REG_ERR_STATUS;
    read.order = 0;
    read_queue.push_back(read);
    while (!(read.finished && clear.finished)) @(posedge clk);
    distance = int'(read.accept_cycle - clear.accept_cycle);
    cleared = !read.data[0];
  endtask

  // The least distance at which a read sees the change, checked to be exact: the sweep must
  // also hold a read that missed it, one cycle (resolution 1) or one axi_clk cycle
  // (resolution 2) earlier, and no read at or beyond it may miss it.
  task automatic read_latency(string what, int distances[$], bit changed[$], int resolution, output int latency);
    bit found;
    bit missed_before;
    string pattern;
    found = 0;
    latency = 0;
    pattern = "";
    foreach (distances[i]) begin
      pattern = {pattern, $sformatf(" %0d:%0d", distances[i], changed[i])};
      if (changed[i] && (!found || distances[i] < latency)) begin
        latency = distances[i];
        found = 1;
      end
    end
    missed_before = 0;
    foreach (distances[i]) begin
      if (!changed[i] && distances[i] == latency - resolution) missed_before = 1;
      if (!changed[i] && distances[i] >= latency && found) begin
        fail($sformatf("%s: a read %0d cycles after it missed it, one %0d cycles after saw it:%s",
                       what, distances[i], latency, pattern));
      end
    end
    $display("%s, read distance and result:%s", what, pattern);
    if (!found || !missed_before) begin
      fail($sformatf("%s: the sweep does not place the first read that sees it:%s", what, pattern));
    end
  endtask

  // One trial of an error event against a status clear. The event is started a chosen
  // number of clk cycles after an axi_clk edge, the clearing write 10 cycles after it. The
  // event's cycle is returned relative to the edge at which the write's address and data
  // were both taken: for an element error the cycle its beat was taken, for a cache error
  // the cycle the cache bank was let go.
  task automatic status_trial(int kind, int offset, bit with_clear, bit [63:0] base, output bit seen,
                              output int delta);
    bit [31:0] value;
    vlsu_tb_op op;
    axi_request clear;
    longint event_cycle;
    reg_write(REG_ERR_STATUS, 32'h7);
    reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS before a trial");
    prepare_event(kind, base, op);
    clear = new();
    clear.write = 1;
    clear.order = 2;
    clear.address = REG_ERR_STATUS;
    clear.data = 32'h7;
    clear.strobe = 4'hF;
    @(posedge axi_clk);
    fork
      begin
        wait_clocks(offset);
        @(negedge clk);
        start_event(kind, op, event_cycle);
      end
      begin
        if (with_clear) begin
          wait_clocks(10);
          write_queue.push_back(clear);
          while (!clear.finished) @(posedge clk);
        end
      end
    join
    wait_done(op);
    wait_clocks(4);
    reg_read(REG_ERR_STATUS, value);
    seen = value[status_bit(kind)];
    if (value != (32'(seen) << status_bit(kind))) begin
      fail($sformatf("ERR_STATUS %h has a bit that no trial event sets", value));
    end
    delta = with_clear ? int'(event_cycle - clear.accept_cycle) : 0;
  endtask

  // An event sets its bit at a fixed delay, and the clear is applied once, in the first clk
  // cycle of its two-cycle level. Against the cycle at which the clearing write was taken,
  // events must therefore be cleared up to one cycle and kept from the next on. The sweep
  // must reach two cycles on each side of that step, so that events in the cycle before the
  // level, in both of its cycles and in the cycle after it are all seen.
  task automatic check_step(string what, int deltas[$], bit results[$], output int step, output bit found);
    bit by_delta[int];
    bit mixed;
    string pattern;
    int first;
    int last;
    mixed = 0;
    foreach (deltas[i]) begin
      if (by_delta.exists(deltas[i]) && by_delta[deltas[i]] != results[i]) mixed = 1;
      by_delta[deltas[i]] = results[i];
    end
    pattern = "";
    step = 0;
    found = 0;
    first = deltas[0];
    last = deltas[0];
    foreach (deltas[i]) begin
      if (deltas[i] < first) first = deltas[i];
      if (deltas[i] > last) last = deltas[i];
    end
    for (int d = first; d <= last; d++) begin
      if (!by_delta.exists(d)) begin
        pattern = {pattern, $sformatf(" %0d:-", d)};
        continue;
      end
      pattern = {pattern, $sformatf(" %0d:%0d", d, by_delta[d])};
      if (by_delta[d] && !found) begin
        step = d;
        found = 1;
      end
    end
    $display("%s against a clear, kept (1) by event cycle after the write was taken:%s", what, pattern);
    if (mixed) fail($sformatf("%s: two events in the same cycle against a clear gave different status", what));
    if (!found || step == first) begin
      fail($sformatf("%s: no cleared event ahead of kept ones:%s", what, pattern));
      return;
    end
    for (int d = step - 2; d <= step + 2; d++) begin
      if (!by_delta.exists(d)) begin
        fail($sformatf("%s: the sweep missed event cycle %0d around the step at %0d", what, d, step));
      end else if (by_delta[d] != (d >= step)) begin
        fail($sformatf("%s: event cycle %0d kept %0d, expected %0d (step at %0d)", what, d, by_delta[d], d >= step,
                       step));
      end
    end
    foreach (deltas[i]) begin
      if (results[i] != (deltas[i] >= step)) begin
        fail($sformatf("%s: status against a clear does not step once:%s", what, pattern));
        break;
      end
    end
    $display("%s: cleared through event cycle %0d, kept from %0d", what, step - 1, step);
  endtask

  task automatic test_error_status();
    bit results[$];
    int deltas[$];
    int delta;
    int distance;
    int clear_latency;
    bit seen;
    bit [63:0] base;
    line_t line;
    base = window_base + 64'h7_0000;
    line = 42'(base >> 6);
    set_poison(line, 1);
    rf_mode = RF_HIGH;
    latency_min = 2;
    latency_max = 2;
    gap_percent = 0;

    // one error on each phase of axi_clk, no clear
    for (int beat = 0; beat < 4; beat++) begin
      for (int phase = 0; phase < 2; phase++) begin
        err_beats = 4'(1 << beat);
        status_trial(0, 12 + phase, 0, base, seen, delta);
        if (!seen) fail($sformatf("cache error on beat %0d, phase %0d of axi_clk, missing from ERR_STATUS", beat, phase));
      end
    end

    // When a clear takes effect, as AXI reads see it. Writes are taken on axi_clk edges, so
    // this is known to an axi_clk cycle, which is exact for a clear applied in the first clk
    // cycle of its level.
    err_beats = 4'b1111;
    results.delete();
    deltas.delete();
    for (int delay = 0; delay < 7; delay++) begin
      clear_to_read(delay, base, distance, seen);
      results.push_back(seen);
      deltas.push_back(distance);
    end
    read_latency("clear of ERR_STATUS", deltas, results, 2, clear_latency);

    // Cache, range and alignment errors: when each sets its bit as reads see it, and then the
    // event swept across a clear. A set wins over a clear in the same cycle and a clear is
    // applied once, so an event is kept exactly when it sets its bit no earlier than the clear
    // takes effect, and the two read latencies place that step.
    for (int kind = 0; kind < 3; kind++) begin
      string what;
      int event_latency;
      int step;
      bit found;
      case (kind)
        0: what = "cache error";
        1: what = "range error";
        default: what = "alignment error";
      endcase
      results.delete();
      deltas.delete();
      for (int phase = 0; phase < 2; phase++) begin
        for (int delay = kind == 0 ? 4 : 0; delay < (kind == 0 ? 14 : 5); delay++) begin
          event_to_read(kind, phase, delay, base, distance, seen);
          results.push_back(seen);
          deltas.push_back(distance);
        end
      end
      read_latency(what, deltas, results, 1, event_latency);
      results.delete();
      deltas.delete();
      for (int offset = 0; offset < 24; offset++) begin
        status_trial(kind, offset, 1, base, seen, delta);
        results.push_back(seen);
        deltas.push_back(delta);
      end
      check_step(what, deltas, results, step, found);
      $display("%s: reads see the event %0d cycles after it and the clear %0d cycles after the write, so events are kept from cycle %0d",
               what, event_latency, clear_latency, clear_latency - event_latency);

      // A cache error reaches ERR_STATUS through the line store's read arbitration, whose
      // timing the specification leaves free, so only element errors are held to the step
      // that the read latencies place.
      if (found && kind != 0 && step != clear_latency - event_latency) begin
        fail($sformatf("%s: kept from event cycle %0d against a clear, expected %0d from the read latencies (a set must win over a clear, and a clear applies once)",
                       what, step, clear_latency - event_latency));
      end
    end
    set_poison(line, 0);
    err_beats = 0;
    latency_min = 4;
    latency_max = 30;
    gap_percent = 10;
    reg_write(REG_ERR_STATUS, 32'h7);

    // a bad line among good ones
    set_poison(42'((base + 64'h100) >> 6), 1);
    rf_mode = RF_RANDOM;
    for (int i = 0; i < 6; i++) begin
      post_op(make_op(0, 0, 2, 64, base + 64'h80, 4));
      run_op(make_op(1, 0, 2, 16, base + 64'h100, 4));
    end
    drain();
    set_poison(42'((base + 64'h100) >> 6), 0);
    reg_expect(REG_ERR_STATUS, 32'h4, "ERR_STATUS after gathers of a bad line");
    reg_write(REG_ERR_STATUS, 32'h4);
    reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS after clearing CACHE");
  endtask

  task automatic test_one_line_gather();
    int cycles;
    int worst;
    bit [63:0] line;
    worst = 0;
    for (int bank = 0; bank < 4; bank++) begin
      line = window_base + 64'h9_0000 + 64'(bank * 64);
      run_op(make_op(1, 0, 0, 64, line, 1));
      rf_mode = RF_HIGH;
      measure_issue(make_op(0, 0, 0, 64, line, 1), cycles);
      $display("64 one-byte elements of one line in bank %0d: %0d cycles at the sequencer port", bank, cycles);
      if (cycles > 32) begin
        fail($sformatf("64 one-byte elements of one line in bank %0d took %0d cycles at the sequencer port, more than 32",
                       bank, cycles));
      end
      if (cycles > worst) worst = cycles;
    end
    $display("FIGURE gather64_byte_line_cycles %0d", worst);

    // every width on one line
    rf_mode = RF_RANDOM;
    for (int width = 0; width < 4; width++) begin
      post_op(make_op(1, 0, width, 64 >> width, line, 64'(1 << width)));
      post_op(make_op(0, 0, width, 64 >> width, line, 64'(1 << width)));
      run_op(make_op(0, 0, width, 64, line, 0));
    end
    drain();
  endtask

  task automatic test_axi_reset();
    bit [31:0] before_vlat;
    bit [31:0] value;
    bit [1:0] response;
    bit completed;
    int finished_before;

    // a range error, so that ERR_STATUS holds something through the reset
    run_op(make_op(0, 0, 3, 4, 64'h0001_0000_0000_0000, 8));
    drain();
    reg_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS after a range error");

    traffic_stop = 0;
    fork
      traffic(window_base + 64'hA_0000, 24, 80, 0);
    join_none
    wait_clocks(200);
    reg_read(REG_PERF_VLAT, before_vlat);
    reg_write(REG_CTRL, 0);
    finished_before = completed_ops;

    // a write address left without its data when the reset hits
    @(negedge clk);
    awvalid = 1;
    awaddr = REG_PERF_VLAT;
    wait_clocks(5);
    #(period_ns * 0.3);
    axi_rst_n = 0;
    @(posedge axi_clk);
    @(negedge clk);
    awvalid = 0;
    repeat (8) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1;

    // read in the first cycle after the reset, while operations continue
    axi_access(0, REG_CTRL, 0, 0, value, response, completed);
    if (!completed || response != RESP_OKAY || value != 1) begin
      fail($sformatf("first read after the AXI reset: CTRL expected 1 OKAY, seen %h response %0d", value, response));
    end
    reg_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS kept through the AXI reset");
    reg_read(REG_PERF_VLAT, value);
    if (value < before_vlat || value == 0) begin
      fail($sformatf("PERF_VLAT %0d after the AXI reset, %0d before", value, before_vlat));
    end
    while (traffic_running) @(posedge clk);
    drain();
    if (completed_ops - finished_before < 20) begin
      fail($sformatf("only %0d operations finished after CTRL returned to ENABLE = 1", completed_ops - finished_before));
    end

    // a second reset with a read in flight
    fork
      axi_access(0, REG_ID, 0, 0, value, response, completed);
    join_none
    @(posedge axi_clk);
    @(posedge axi_clk);
    #(period_ns * 0.2);
    axi_rst_n = 0;
    repeat (4) @(posedge axi_clk);
    @(negedge clk);
    axi_rst_n = 1;
    repeat (2) @(posedge axi_clk);
    reg_expect(REG_ID, ID_VALUE, "ID after a second AXI reset");
    reg_expect(REG_CTRL, 1, "CTRL after a second AXI reset");

    // A read presented during a third reset and held. It is taken once the synchronizer has
    // released the domain, which is after the second axi_clk edge that samples axi_rst_n high.
    begin
      int edges_after;
      bit taken;
      @(posedge axi_clk);
      #(period_ns * 0.3);
      axi_rst_n = 0;
      repeat (2) @(posedge axi_clk);
      @(negedge clk);
      arvalid = 1;
      araddr = REG_ID;
      repeat (3) @(posedge axi_clk);
      @(negedge clk);
      axi_rst_n = 1;
      edges_after = 0;
      taken = 0;
      while (!taken && edges_after < 20) begin
        @(posedge axi_clk);
        edges_after++;
        taken = arvalid && arready;
      end
      @(negedge clk);
      arvalid = 0;
      $display("read held through an AXI reset taken at axi_clk edge %0d after the release", edges_after);
      if (!taken) begin
        fail("read held through an AXI reset was never taken");
      end else begin
        if (edges_after <= 2) fail($sformatf("read taken at axi_clk edge %0d after the AXI reset, before the synchronizer released the domain",
                                             edges_after));
        axi_reads_owed++;
        rready = 1;
        edges_after = 0;
        while (!(rvalid && rready) && edges_after < 20) begin
          @(posedge axi_clk);
          edges_after++;
        end
        if (!rvalid || rdata != ID_VALUE || rresp != RESP_OKAY) begin
          fail($sformatf("read held through an AXI reset returned %h response %0d", rdata, rresp));
        end
        @(negedge clk);
        rready = 0;
      end
    end
  endtask

  task automatic test_enable();
    vlsu_tb_op long_op;
    vlsu_tb_op blocked;
    reg_expect(REG_CTRL, 1, "CTRL after reset");

    // stop with an operation half issued: its remaining beats still go in
    long_op = make_op(1, 0, 3, 64, window_base + 64'hB_0000, 8);
    post_op(long_op, 90);
    while (long_op.beats_taken < 3) @(posedge clk);
    reg_write(REG_CTRL, 0);
    wait_clocks(3);
    enable_off = 1;
    wait_done(long_op, 400);
    if (long_op.beats_taken != 16) fail($sformatf("started operation took %0d of 16 beats", long_op.beats_taken));
    reg_expect(REG_CTRL, 0, "CTRL after writing 0");

    // no new operation while ENABLE is 0
    blocked = make_op(0, 0, 3, 64, window_base + 64'hB_0000, 8);
    post_op(blocked);
    wait_clocks(300);
    if (blocked.issued) fail("operation taken with CTRL.ENABLE = 0");

    // a write without strobe 0 leaves CTRL alone
    reg_write(REG_CTRL, 1, 4'b1110);
    wait_clocks(20);
    reg_expect(REG_CTRL, 0, "CTRL after a write without strobe 0");
    enable_off = 0;
    reg_write(REG_CTRL, 32'hFFFF_FFFF, 4'b0001);
    reg_expect(REG_CTRL, 1, "CTRL after enabling", 32'h1);
    wait_done(blocked, 2000);

    // off and on again under traffic
    for (int i = 0; i < 4; i++) begin
      traffic_stop = 0;
      fork
        traffic(window_base + 64'hB_0000, 16, 12, 0);
      join_none
      wait_clocks($urandom_range(80, 20));
      reg_write(REG_CTRL, 0);
      wait_clocks(3);
      enable_off = 1;
      wait_clocks(150);
      enable_off = 0;
      reg_write(REG_CTRL, 1);
      while (traffic_running) @(posedge clk);
    end
    drain();
  endtask

  task automatic test_address_errors();
    vlsu_tb_op op;
    bit [63:0] base;
    base = window_base + 64'hC_0000;
    rf_mode = RF_RANDOM;
    reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS after reset");

    // strided gather walking past bit 48
    run_op(make_op(0, 0, 3, 16, 64'h0000_FFFF_FFFF_FF00, 64));
    drain();
    reg_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS after range errors");
    reg_write(REG_ERR_STATUS, 32'h1);
    reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS after clearing RANGE");

    // misaligned indices in every width
    for (int width = 1; width < 4; width++) begin
      op = make_op(0, 1, width, 32, base, 0);
      for (int n = 0; n < 64; n++) op.index[n] = 64'(n * 8 + (n % 3 == 0 ? 1 : 0));
      post_op(op);
      op = make_op(1, 1, width, 32, base, 0);
      for (int n = 0; n < 64; n++) op.index[n] = 64'(n * 8 + (n % 4 == 1 ? (1 << width) / 2 : 0));
      run_op(op);
    end
    drain();
    reg_expect(REG_ERR_STATUS, 32'h2, "ERR_STATUS after alignment errors");

    // both kinds in one scatter, with good elements that must still land
    op = make_op(1, 1, 2, 64, base + 64'h200, 0);
    for (int n = 0; n < 64; n++) begin
      case (n % 4)
        1: op.index[n] = 64'h0100_0000_0000_0000 + 64'(n * 4);
        2: op.index[n] = 64'(n * 4 + 2);
        default: op.index[n] = 64'(n * 4);
      endcase
    end
    post_op(op);

    // negative stride wrapping below address zero
    post_op(make_op(1, 0, 3, 12, 64'h100, -64'd64));
    run_op(make_op(0, 0, 3, 12, 64'h100, -64'd64));
    drain();
    reg_expect(REG_ERR_STATUS, 32'h3, "ERR_STATUS after range and alignment errors");

    // clearing one bit leaves the other, a clear without strobe 0 does nothing
    reg_write(REG_ERR_STATUS, 32'h2);
    reg_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS after clearing ALIGN only");
    reg_write(REG_ERR_STATUS, 32'h7, 4'b1110);
    reg_expect(REG_ERR_STATUS, 32'h1, "ERR_STATUS after a clear without strobe 0");
    reg_write(REG_ERR_STATUS, 32'h7);
    reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS after clearing all");

    // bad addresses on masked-off elements and beyond vl raise nothing
    op = make_op(0, 1, 3, 20, base, 0);
    for (int n = 0; n < 64; n++) begin
      op.mask[n] = n % 2 == 0;
      op.index[n] = n % 2 == 0 ? 64'(n * 8) : 64'hFF00_0000_0000_0003;
      if (n >= 20) op.index[n] = 64'h8000_0000_0000_0001;
    end
    post_op(op);
    op = make_op(1, 1, 3, 20, base, 0);
    for (int n = 0; n < 64; n++) begin
      op.mask[n] = n % 2 == 1;
      op.index[n] = n % 2 == 1 ? 64'(n * 8) : 64'h0F00_0000_0000_0005;
    end
    run_op(op);
    drain();
    reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS after bad addresses on inactive elements");

    // every element in error
    run_op(make_op(0, 0, 1, 64, base + 1, 2));
    drain();
    reg_expect(REG_ERR_STATUS, 32'h2, "ERR_STATUS after a gather with every element misaligned");
  endtask

  task automatic test_axi_errors();
    bit [31:0] value;
    bit [1:0] response;
    bit completed;
    bit [11:0] bad_read[8];
    bit [11:0] bad_write[6];
    bad_read = '{12'h014, 12'h018, 12'h100, 12'hFFC, 12'h001, 12'h006, 12'h00B, 12'h803};
    bad_write = '{12'h014, 12'h020, 12'h7F0, 12'h005, 12'h00A, 12'h00F};

    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_CTRL, 1, "CTRL reset value");
    reg_expect(REG_ERR_STATUS, 0, "ERR_STATUS reset value");
    reg_expect(REG_PERF_VLAT, 0, "PERF_VLAT reset value");
    reg_expect(REG_PERF_HOLDS, 0, "PERF_HOLDS reset value");

    foreach (bad_read[i]) begin
      axi_access(0, bad_read[i], 0, 0, value, response, completed);
      if (response != RESP_SLVERR || value != 0) begin
        fail($sformatf("read of unmapped or misaligned %h: expected SLVERR and 0, seen response %0d data %h",
                       bad_read[i], response, value));
      end
    end
    foreach (bad_write[i]) begin
      axi_access(1, bad_write[i], 32'h0, 4'hF, value, response, completed);
      if (response != RESP_SLVERR) begin
        fail($sformatf("write to unmapped or misaligned %h: expected SLVERR, seen %0d", bad_write[i], response));
      end
    end
    reg_expect(REG_CTRL, 1, "CTRL after writes of 0 to unmapped and misaligned addresses");

    // a misaligned write beside CTRL does not reach it
    axi_access(1, REG_CTRL | 12'h2, 32'h0, 4'hF, value, response, completed);
    if (response != RESP_SLVERR) fail($sformatf("write to %h answered %0d, expected SLVERR", REG_CTRL | 12'h2, response));
    reg_expect(REG_CTRL, 1, "CTRL after a misaligned write");

    // the identification register keeps its value
    axi_access(1, REG_ID, 32'h0, 4'hF, value, response, completed);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");

    // CTRL holds only ENABLE
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    reg_expect(REG_CTRL, 0, "CTRL after writing all ones but ENABLE");
    reg_write(REG_CTRL, 32'h1);
    reg_expect(REG_CTRL, 1, "CTRL after writing 1");

    // writes to CTRL while ID is read, both channels busy together
    fork
      begin
        for (int i = 0; i < 12; i++) begin
          bit [31:0] unused;
          bit [1:0] write_response;
          bit write_completed;
          axi_access(1, i % 3 == 2 ? 12'h044 : REG_CTRL, 32'(i % 2 == 0), 4'hF, unused, write_response,
                     write_completed, i % 3);
          if (write_response != (i % 3 == 2 ? RESP_SLVERR : RESP_OKAY)) begin
            fail($sformatf("concurrent write %0d answered %0d", i, write_response));
          end
        end
      end
      begin
        for (int i = 0; i < 16; i++) begin
          bit [31:0] read_value;
          bit [1:0] read_response;
          bit read_completed;
          axi_access(0, i % 4 == 3 ? 12'h00E : REG_ID, 0, 0, read_value, read_response, read_completed);
          if (i % 4 == 3 && (read_response != RESP_SLVERR || read_value != 0)) begin
            fail($sformatf("concurrent misaligned read %0d: %h response %0d", i, read_value, read_response));
          end
          if (i % 4 != 3 && (read_response != RESP_OKAY || read_value != ID_VALUE)) begin
            fail($sformatf("concurrent ID read %0d: %h response %0d", i, read_value, read_response));
          end
        end
      end
    join
    reg_write(REG_CTRL, 1);
    reg_expect(REG_CTRL, 1, "CTRL after the concurrent writes");

    // back-to-back accesses with traffic under way
    traffic_stop = 0;
    fork
      traffic(window_base + 64'hD_0000, 16, 30, 0);
    join_none
    for (int i = 0; i < 20; i++) begin
      axi_access(0, i % 2 ? REG_ID : 12'h00D, 0, 0, value, response, completed);
      if (i % 2 == 1 && (response != RESP_OKAY || value != ID_VALUE)) begin
        fail($sformatf("ID read %0d: %h response %0d", i, value, response));
      end
      if (i % 2 == 0 && (response != RESP_SLVERR || value != 0)) begin
        fail($sformatf("misaligned read %0d: %h response %0d", i, value, response));
      end
    end
    while (traffic_running) @(posedge clk);
    drain();

    // PERF registers clear with any strobe, and not without one
    reg_read(REG_PERF_VLAT, value);
    if (value == 0) fail("PERF_VLAT is 0 after traffic");
    reg_write(REG_PERF_VLAT, 32'h0, 4'b0000);
    reg_expect(REG_PERF_VLAT, value, "PERF_VLAT after a write with no strobe");
    reg_write(REG_PERF_VLAT, 32'h0, 4'b1000);
    reg_expect(REG_PERF_VLAT, 0, "PERF_VLAT after a write with strobe 3 only");
    reg_write(REG_PERF_HOLDS, 32'h0, 4'b0100);
    reg_expect(REG_PERF_HOLDS, 0, "PERF_HOLDS after a write with strobe 2 only");
  endtask

  // ------------------------------------------------------------------
  // directed cases

  function automatic int reads_of(line_t line);
    return reads_arrived.exists(line) ? reads_arrived[line] : 0;
  endfunction

  function automatic int writes_of(line_t line);
    return writes_arrived.exists(line) ? writes_arrived[line] : 0;
  endfunction

  task automatic wait_reads(line_t line, int count, string what, int limit = 400);
    int waited;
    waited = 0;
    while (reads_of(line) < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: no read of line %h reached the cache within %0d cycles", what, line, limit));
        return;
      end
    end
  endtask

  // Bank 0 runs out of request credits on two scatter lines of its own, so that the next
  // closed line waits in the bank until hold_credits[0] is released.
  task automatic use_up_credits(bit [63:0] base);
    int waited;
    hold_credits[0] = 1;
    post_op(make_op(1, 0, 3, 8, base, 8));
    run_op(make_op(1, 0, 3, 8, base + 64'h100, 8));
    waited = 0;
    while (bank_request_credits[0] != 0 || write_open[0]) begin
      @(posedge clk);
      waited++;
      if (waited > 400) begin
        fail($sformatf("bank 0 still holds %0d request credits after two scatter lines", bank_request_credits[0]));
        return;
      end
    end
  endtask

  // Elements behind a held one. A scatter waits in bank 0 for request credits, and element 0
  // of a younger operation overlaps it. The younger operation's other bank 0 elements are
  // dispatched in the cycles after element 0, so each arrives while element 0 is held and gets
  // a held first verdict of its own.
  task automatic test_behind_held();
    bit [63:0] base;
    base = window_base + 64'h2_8000;
    rf_mode = RF_RANDOM;
    for (int variant = 0; variant < 5; variant++) begin
      vlsu_tb_op older;
      vlsu_tb_op younger;
      int bank0;
      int writes;
      int waited;
      bit [31:0] vlat;
      bit [31:0] holds;
      drain();
      use_up_credits(base + 64'h1000);
      writes = writes_of(42'(base >> 6));
      older = make_op(1, 0, 3, 8, base, 8);
      run_op(older);
      waited = 0;
      while (!older.ordered && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      if (!older.ordered || writes_of(42'(base >> 6)) != writes) begin
        fail("held neighbours: the older scatter was not accepted, or it was sent without a credit");
      end
      reg_write(REG_PERF_VLAT, 0);
      reg_write(REG_PERF_HOLDS, 0);
      case (variant)
        0: younger = make_op(0, 0, 3, 16, base, 64);
        1: younger = make_op(1, 0, 3, 16, base, 64);
        2: younger = make_op(0, 0, 3, 16, base, 32);
        3: younger = make_op(0, 0, 0, 16, base + 5, 64);
        default: begin
          // a scatter whose E1 to E3 coalesce in one line, E3 on E1's bytes
          younger = make_op(1, 1, 3, 16, base, 0);
          for (int n = 0; n < 64; n++) younger.index[n] = 64'(64'h2000 + (n / 4) * 256 + (n % 4) * 64);
          younger.index[0] = 0;
          younger.index[4] = 64'h308;
          younger.index[8] = 64'h310;
          younger.index[12] = 64'h308;
        end
      endcase
      bank0 = 0;
      for (int n = 0; n < younger.vl(); n++) begin
        bit [63:0] address;
        address = younger.address(n);
        if (address[7:6] == 2'd0) bank0++;
      end
      run_op(younger);
      wait_clocks(60);
      if (younger.ordered) fail($sformatf("held neighbours %0d: ordered while element 0 waited behind an unsent scatter", variant));
      if (bank_request_credits[0] != 0) fail($sformatf("held neighbours %0d: a request credit reached bank 0 while held", variant));
      @(negedge clk);
      hold_credits[0] = 0;
      wait_done(younger);
      drain();
      reg_read(REG_PERF_VLAT, vlat);
      reg_read(REG_PERF_HOLDS, holds);
      $display("held neighbours %0d: %0d bank 0 elements, PERF_HOLDS %0d, PERF_VLAT %0d", variant, bank0, holds, vlat);
      if (vlat != 6) fail($sformatf("held neighbours %0d: PERF_VLAT %0d, expected 6", variant, vlat));
      if (holds != bank0) begin
        fail($sformatf("held neighbours %0d: %0d held first verdicts, expected one for each of the %0d bank 0 elements",
                       variant, holds, bank0));
      end
    end
    check_memory("after elements behind a held one");
  endtask

  // Overlap against every entry. An older gather reads byte 7 of one word in each of k + 1
  // lines of one bank, each line waiting for its response. A younger scatter on bytes 0 to 3
  // of every word of line k, each word once in slot 0 and once in slot 1, must be accepted,
  // and one on the gather's byte must be held, so it cannot be ordered before the responses
  // are let go. The held one is tried alone in slot 0 and in slot 1 beside another element.
  // One line is tried at a time, because a held element stops everything behind it, and k
  // runs over the entries that the table has at its smallest size of 24.
  task automatic test_overlap_every_entry();
    int wrong;
    wrong = 0;
    rf_mode = RF_HIGH;
    latency_min = 2;
    latency_max = 6;
    for (int bank = 0; bank < 4; bank++) begin
      bit [63:0] lines;
      lines = window_base + 64'h1_8000 + 64'(bank * 64);
      for (int k = 0; k < 23; k++) begin
        for (int slot = 0; slot < 2; slot++) begin
          vlsu_tb_op older;
          vlsu_tb_op apart;
          vlsu_tb_op younger;
          int waited;
          if (slot == 1 && k == 22) continue;
          drain();
          hold_responses[bank] = 1;
          older = make_op(0, 1, 0, k + 1, lines, 0);
          for (int n = 0; n < 64; n++) older.index[n] = 64'(n * 256 + 8 * (n % 8) + 7);
          run_op(older);
          while (!older.ordered) @(posedge clk);

          // words 0 to 7 and then 1 to 7 and 0 make pairs whose slots each see every word
          if (slot == 0) begin
            apart = make_op(1, 1, 2, 16, lines, 0);
            for (int n = 0; n < 16; n++) apart.index[n] = 64'(k * 256 + 8 * ((n + n / 8) % 8));
            run_op(apart);
            waited = 0;
            while (!apart.ordered && waited < 30) begin
              @(posedge clk);
              waited++;
            end
            if (apart.ordered) begin
              wait_done(apart);
            end else begin
              if (wrong < 8) begin
                fail($sformatf("bank %0d: scatter on other bytes of line %0d of a waiting gather was held", bank, k));
              end
              wrong++;
            end
          end

          younger = make_op(1, 1, 3, 2, lines, 0);
          if (slot == 0) begin
            younger.index[0] = 64'(k * 256 + 8 * (k % 8));
            younger.mask[1] = 0;
          end else begin
            younger.index[0] = 64'h8000;
            younger.index[1] = 64'(k * 256 + 8 * (k % 8));
          end
          run_op(younger);
          wait_clocks(24);
          if (younger.ordered) begin
            if (wrong < 8) begin
              fail($sformatf("bank %0d: scatter in slot %0d on the bytes of line %0d of a waiting gather was accepted",
                             bank, slot, k));
            end
            wrong++;
          end
          @(negedge clk);
          hold_responses[bank] = 0;
          wait_done(younger);
        end
      end
    end
    latency_min = 4;
    latency_max = 30;
    rf_mode = RF_RANDOM;
    drain();
    check_memory("after overlaps against every entry");
  endtask

  // Bytes written at the edge elements leave the window. A scatter pair X0 and X1, held behind
  // an older unsent scatter on its bytes, has its end marker and a younger element on the
  // bytes of X0 or X1 queued behind it in the hold buffer. When the older line has been sent,
  // the pair takes a new entry, and at that edge the end marker and the younger element fill
  // the window from the hold buffer, so only the bytes that the pair writes then can hold the
  // younger element. Bank 0 gets credits for the older line alone, so the pair's line stays in
  // the bank and the younger operation cannot be ordered.
  task automatic test_window_bypass();
    bit [63:0] line;
    line = window_base + 64'h2_A000;
    rf_mode = RF_RANDOM;
    for (int variant = 0; variant < 4; variant++) begin
      vlsu_tb_op older;
      vlsu_tb_op held;
      vlsu_tb_op younger;
      int word;
      int waited;
      word = variant < 2 ? 0 : 1;
      drain();
      use_up_credits(line + 64'h1000);
      older = make_op(1, 0, 3, 8, line, 8);
      run_op(older);
      while (!older.ordered) @(posedge clk);
      held = make_op(1, 0, 3, 2, line, 8);
      younger = make_op(1'(variant % 2), 0, 3, 1, line + 64'(8 * word), 8);
      post_op(held);
      post_op(younger);
      while (!younger.issued) @(posedge clk);
      wait_clocks(20);
      if (held.ordered) fail($sformatf("window bypass %0d: scatter accepted on the bytes of an unsent older scatter", variant));
      @(negedge clk);
      credit_allowance[0] = 4;
      hold_credits[0] = 0;
      waited = 0;
      while (!held.ordered && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      wait_clocks(30);
      if (!held.ordered) fail($sformatf("window bypass %0d: held scatter not accepted after the older line was sent", variant));
      if (younger.ordered) begin
        fail($sformatf("window bypass %0d: %s ordered while the scatter on the bytes of its word %0d was still in the bank",
                       variant, younger.describe(), word));
      end
      @(negedge clk);
      credit_allowance[0] = -1;
      wait_done(younger);
    end
    drain();
    check_memory("after the window bypass cases");
  endtask

  // Verdict slots, from the allocation model. Response beat 0 of a gather's line takes SRAM 0
  // in the cycle a lone scatter element for SRAM 0 is at allocation, and a pair for SRAM 0
  // arrives one cycle behind it, so three verdicts fall due together. The response is let go
  // at each cycle across that window.
  task automatic test_verdict_slots();
    bit [63:0] line_a;
    line_t gather_line;
    string pattern;
    int full_hits;
    line_a = window_base + 64'h2_C000;
    gather_line = 42'(line_a >> 6);
    latency_min = 2;
    latency_max = 2;
    gap_percent = 0;
    pattern = "";
    full_hits = 0;
    for (int offset = 0; offset < 12; offset++) begin
      vlsu_tb_op gather;
      vlsu_tb_op scatter;
      bit [31:0] holds;
      bit [31:0] vlat;
      int reads;
      drain();
      reg_write(REG_PERF_VLAT, 0);
      reg_write(REG_PERF_HOLDS, 0);
      reads = reads_of(gather_line);
      hold_responses[0] = 1;
      gather = make_op(0, 0, 0, 1, line_a, 1);
      run_op(gather);
      wait_reads(gather_line, reads + 1, "verdict slots");
      wait_clocks(4);

      // element 0 alone on byte 1 of the gather's line, elements 4 and 5 as a pair in word 0
      // of another bank 0 line
      scatter = make_op(1, 1, 0, 6, line_a, 0);
      scatter.index[0] = 1;
      scatter.index[4] = 256;
      scatter.index[5] = 257;
      for (int n = 1; n < 4; n++) scatter.mask[n] = 0;
      post_op(scatter);
      while (!scatter.issued) @(posedge clk);
      wait_clocks(offset);
      @(negedge clk);
      hold_responses[0] = 0;
      wait_done(scatter);
      wait_done(gather);
      drain();
      reg_read(REG_PERF_VLAT, vlat);
      reg_read(REG_PERF_HOLDS, holds);
      pattern = {pattern, $sformatf(" %0d", holds)};
      if (vlat != 6) fail($sformatf("verdict slots, offset %0d: PERF_VLAT %0d, expected 6", offset, vlat));
      if (holds == 3) full_hits++;
    end
    $display("verdict slots: held first verdicts by release cycle after the scatter's first beat:%s", pattern);
    if (full_hits == 0) begin
      fail("verdict slots: no release held the lone element at a response beat while its pair arrived (3 held first verdicts)");
    end
    latency_min = 4;
    latency_max = 30;
    gap_percent = 10;
    check_memory("after the verdict-slot sweep");
  endtask

  // Filled too early, from the allocation model. Each gather takes the same entry of an idle
  // bank with every return credit free, so its head record is read in the first cycle its
  // entry counts as filled. The elements lie in words 6 and 7, which the last response beat
  // writes, so a read ahead of that write returns the previous line's words.
  task automatic test_first_read();
    bit [63:0] base;
    base = window_base + 64'h3_4000;
    rf_mode = RF_HIGH;
    for (int i = 0; i < 16; i++) begin
      bit [63:0] line;
      vlsu_tb_op op;
      line = base + 64'(i * 256);
      gap_percent = i % 2 == 0 ? 0 : 50;
      latency_min = 2 + i % 3;
      latency_max = latency_min;
      drain();
      case (i % 4)
        0: op = make_op(0, 0, 3, 1, line + 56, 8);
        1: op = make_op(0, 0, 3, 2, line + 48, 8);
        2: op = make_op(0, 0, 2, 1, line + 60, 4);
        default: op = make_op(0, 0, 0, 2, line + 63, -64'd1);
      endcase
      run_op(op);
      wait_done(op);
    end
    gap_percent = 10;
    latency_min = 4;
    latency_max = 30;
    rf_mode = RF_RANDOM;
    drain();
  endtask

  // A coalesced gather line in every entry. Older one-element gathers hold i entries with
  // their lines waiting, so that a gather of 40 one-byte elements on one line takes the next
  // entry. That entry must stay until its last record has been read, so a bank that freed it
  // early would wait for a fill that never comes or return another line's bytes.
  task automatic test_coalesced_every_entry();
    rf_mode = RF_HIGH;
    latency_min = 2;
    latency_max = 6;
    for (int bank = 0; bank < 4; bank++) begin
      bit [63:0] lines;
      lines = window_base + 64'h3_8000 + 64'(bank * 64);
      for (int i = 0; i < 24; i++) begin
        vlsu_tb_op op;
        int waited;
        drain();
        hold_responses[bank] = 1;
        if (i > 0) post_op(make_op(0, 0, 3, i, lines + 256, 256));
        op = make_op(0, 1, 0, 40, lines, 0);
        for (int n = 0; n < 64; n++) op.index[n] = 64'((n * 7) % 64);
        post_op(op);
        waited = 0;
        while (!op.ordered && waited < 300) begin
          @(posedge clk);
          waited++;
        end
        if (!op.ordered) fail($sformatf("bank %0d: a 40-element gather behind %0d waiting lines was not accepted", bank, i));
        @(negedge clk);
        hold_responses[bank] = 0;
        wait_done(op);
      end
    end
    latency_min = 4;
    latency_max = 30;
    rf_mode = RF_RANDOM;
    drain();
  endtask

  // Full record store and full entry table before the end marker. Gathers never hold each
  // other, so every held first verdict of a gather-only case comes from a full store or table,
  // and a read of the line before the gather is ordered shows an entry closed ahead of its end
  // marker.
  task automatic test_full_store();
    bit [63:0] base;
    bit [31:0] holds;
    base = window_base + 64'hE_0000;
    rf_mode = RF_RANDOM;

    // records held by an older gather whose line waits for its response, one bank a trial
    for (int trial = 0; trial < 4; trial++) begin
      vlsu_tb_op older;
      vlsu_tb_op op;
      bit [63:0] older_base;
      line_t full_line;
      int width;
      int reads;
      bit early;
      drain();
      reg_write(REG_PERF_HOLDS, 0);
      width = trial % 2 == 0 ? 0 : 3;
      older_base = base + 64'(trial * 1024 + trial * 64);
      full_line = 42'((older_base + 256) >> 6);
      hold_responses[trial] = 1;
      older = make_op(0, 0, 0, trial < 2 ? 8 : 40, older_base, 1);
      run_op(older);
      wait_reads(42'(older_base >> 6), reads_of(42'(older_base >> 6)) + 1, "full record store");
      op = make_op(0, 1, width, 64, older_base + 256, 0);
      for (int n = 0; n < 64; n++) begin
        op.index[n] = width == 0 ? 64'($urandom_range(63)) : 64'($urandom_range(7) << 3);
      end
      reads = reads_of(full_line);
      post_op(op);
      wait_reads(full_line, reads + 1, "full record store");
      early = !op.ordered;
      $display("full record store %0d: first read of the gather's line at cycle %0d, %0d of %0d beats taken, ordered %0d",
               trial, cycle, op.beats_taken, op.beats(), op.ordered);
      if (!early) fail($sformatf("full record store %0d: the gather's line was read only after the gather was ordered", trial));
      wait_clocks(60);
      if (op.ordered) fail($sformatf("full record store %0d: gather ordered while its element had no record", trial));
      @(negedge clk);
      hold_responses[trial] = 0;
      wait_done(op);
      drain();
      reg_read(REG_PERF_HOLDS, holds);
      $display("full record store %0d: %0d reads of the gather's line, PERF_HOLDS %0d", trial,
               reads_of(full_line) - reads, holds);
      if (reads_of(full_line) - reads < 2) fail($sformatf("full record store %0d: the gather's line was read %0d times, expected the early read and one after the end marker",
                                                         trial, reads_of(full_line) - reads));
      if (holds == 0) fail($sformatf("full record store %0d: no held first verdict", trial));
    end

    // 64 lines in one bank, more than the table's entries at any size, with slow or held lines
    for (int trial = 0; trial < 3; trial++) begin
      vlsu_tb_op older;
      vlsu_tb_op op;
      bit [63:0] lines;
      line_t first_line;
      int bank;
      int reads;
      drain();
      reg_write(REG_PERF_HOLDS, 0);
      bank = (trial + 1) % 4;
      lines = base + 64'h1_0000 + 64'(trial * 64'h1_0000) + 64'(bank * 64);
      first_line = 42'(lines >> 6);
      if (trial == 1) begin
        hold_responses[bank] = 1;
        older = make_op(0, 0, 3, 16, lines + 64'h8000, 256);
        post_op(older);
      end
      if (trial == 2) begin
        latency_min = 60;
        latency_max = 120;
      end else begin
        hold_responses[bank] = 1;
      end
      op = make_op(0, 0, 3, 64, lines, 256);
      reads = reads_of(first_line);
      post_op(op);
      wait_reads(first_line, reads + 1, "full table");
      $display("full table %0d: first read at cycle %0d, %0d of %0d beats taken, ordered %0d",
               trial, cycle, op.beats_taken, op.beats(), op.ordered);
      if (op.ordered) fail($sformatf("full table %0d: the first line was read only after the gather was ordered", trial));
      if (trial != 2) begin
        wait_clocks(60);
        if (op.ordered) fail($sformatf("full table %0d: gather ordered while the table was full of held lines", trial));
        @(negedge clk);
        hold_responses[bank] = 0;
      end
      wait_done(op);
      drain();
      latency_min = 4;
      latency_max = 30;
      reg_read(REG_PERF_HOLDS, holds);
      $display("full table %0d: PERF_HOLDS %0d", trial, holds);
      if (holds == 0) fail($sformatf("full table %0d: no held first verdict", trial));
    end

    // a scatter over 64 lines while bank 0 has no request credits, read back by a gather
    begin
      vlsu_tb_op scatter;
      bit [63:0] lines;
      lines = base + 64'h4_0000;
      drain();
      use_up_credits(base + 64'h5_0000);
      scatter = make_op(1, 0, 3, 64, lines, 256);
      post_op(scatter);
      wait_clocks(150);
      if (scatter.ordered) fail("full table: scatter ordered while bank 0 could send none of its lines");
      @(negedge clk);
      hold_credits[0] = 0;
      run_op(make_op(0, 0, 3, 64, lines, 256));
      drain();
    end

    // A scatter that fills the table and then comes back to the bytes of its first lines, whose
    // entries it has closed itself. The later elements must reach the cache last.
    begin
      vlsu_tb_op scatter;
      bit [63:0] lines;
      lines = base + 64'h6_0000;
      drain();
      use_up_credits(base + 64'h7_0000);
      scatter = make_op(1, 1, 3, 64, lines, 0);
      for (int n = 0; n < 64; n++) scatter.index[n] = n < 50 ? 64'(n * 256) : 64'((n - 50) * 256);
      post_op(scatter);
      wait_clocks(150);
      @(negedge clk);
      hold_credits[0] = 0;
      wait_done(scatter);
      run_op(make_op(0, 0, 3, 50, lines, 256));
      drain();
    end
    check_memory("after full store and table cases");
  endtask

  // The release-order finding of the cache-port model. A core reset comes with a write half
  // sent, a read open and credits in flight, the cache banks leave reset one edge before the
  // block's banks, and a scatter and a gather wait to be taken first after the reset.
  task automatic test_release_order();
    bit [63:0] base;
    vlsu_tb_op gather;
    vlsu_tb_op first_scatter;
    vlsu_tb_op first_gather;
    line_t read_line;
    int waited;
    base = window_base + 64'h6_8000;
    read_line = 42'(base >> 6);
    drain();
    cache_reset_delay = 3;
    hold_responses[0] = 1;
    hold_credits[0] = 1;
    gather = make_op(0, 0, 3, 8, base, 8);
    run_op(gather);
    wait_reads(read_line, reads_of(read_line) + 1, "release order");
    post_op(make_op(1, 0, 3, 8, base + 64'h100, 8));
    post_op(make_op(1, 0, 3, 8, base + 64'h200, 8));
    waited = 0;
    while (!(bank_request_credits[0] == 0 && write_open[0]) && waited < 400) begin
      @(posedge clk);
      waited++;
    end
    if (!write_open[0]) fail("release order: no write was half sent when the reset came");
    $display("release order: core reset at cycle %0d with a write half sent, a read open and %0d request credits out",
             cycle, vlsu_pkg::REQ_CREDITS - bank_request_credits[0]);
    assert_core_reset();
    wait_clocks(BANK_RESET_EDGE + 2);
    @(negedge clk);
    hold_responses[0] = 0;
    hold_credits[0] = 0;
    first_scatter = make_op(1, 0, 3, 8, base + 64'h100, 8);
    first_gather = make_op(0, 0, 3, 8, base, 8);
    post_op(first_scatter);
    post_op(first_gather);
    wait_clocks(4);
    @(negedge clk);
    rst_n = 1;
    wait_done(first_scatter);
    wait_done(first_gather);
    $display("release order: first beat taken at edge %0d after the release", first_beat_edge);
    drain();

    // the block holds its eight request credits again
    hold_credits[0] = 1;
    for (int i = 0; i < 3; i++) post_op(make_op(1, 0, 3, 8, base + 64'h1000 + 64'(i * 256), 8));
    waited = 0;
    while (bank_request_credits[0] != 0 && waited < 300) begin
      @(posedge clk);
      waited++;
    end
    wait_clocks(30);
    if (bank_request_credits[0] != 0) begin
      fail($sformatf("release order: bank 0 sent %0d request beats on its credits after the reset, expected 8",
                     vlsu_pkg::REQ_CREDITS - bank_request_credits[0]));
    end
    @(negedge clk);
    hold_credits[0] = 0;
    drain();
    cache_reset_delay = 0;
  endtask

  // ------------------------------------------------------------------
  // main

  initial begin
    int seed;
    string name;
    if (!$value$plusargs("test=%s", name)) name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("max_cycles=%d", max_cycles)) max_cycles = 60000;
    test_name = name;
    void'($urandom(seed));
    startup();
    case (name)
      "workload": test_workload();
      "verdict_latency": test_verdict_latency();
      "line_store_ports": test_line_store_ports();
      "coalesced_gather": test_coalesced_gather();
      "completion": test_completion();
      "core_reset": test_core_reset();
      "error_status": test_error_status();
      "one_line_gather": test_one_line_gather();
      "axi_reset": test_axi_reset();
      "enable": test_enable();
      "address_errors": test_address_errors();
      "axi_errors": test_axi_errors();
      default: fail($sformatf("unknown test %s", name));
    endcase
    drain();
    check_memory("at the end");
    $display("%s: %0d operations finished in %0d cycles, %0d write beats after an idle cycle", name, completed_ops,
             cycle, write_gaps[0] + write_gaps[1] + write_gaps[2] + write_gaps[3]);
    if (errors != 0) begin
      $display("BENCH FAIL %s: %0d errors", name, errors);
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
