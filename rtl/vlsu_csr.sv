// Configuration and status registers behind AXI4-Lite.
// The AXI side and CTRL run on axi_clk, while the sticky error bits and the PERF registers run on clk and are read
// as levels, since the two clocks are synchronous. A write-1-to-clear or a PERF clear leaves the AXI side as a level
// one axi_clk cycle long, and the core applies it once at the first clk edge that sees it, where a set wins.
module vlsu_csr
  import vlsu_pkg::*;
(
  input  logic                 axi_clk,
  input  logic                 axi_rst_n,
  input  logic                 clk,
  input  logic                 rst_n,

  // AXI4-Lite
  input  logic                 s_axi_awvalid,
  output logic                 s_axi_awready,
  input  logic [11:0]          s_axi_awaddr,
  input  logic                 s_axi_wvalid,
  output logic                 s_axi_wready,
  input  logic [31:0]          s_axi_wdata,
  input  logic [3:0]           s_axi_wstrb,
  output logic                 s_axi_bvalid,
  input  logic                 s_axi_bready,
  output logic [1:0]           s_axi_bresp,
  input  logic                 s_axi_arvalid,
  output logic                 s_axi_arready,
  input  logic [11:0]          s_axi_araddr,
  output logic                 s_axi_rvalid,
  input  logic                 s_axi_rready,
  output logic [31:0]          s_axi_rdata,
  output logic [1:0]           s_axi_rresp,

  // configuration
  output logic                 enable,

  // core-domain events
  input  logic                 err_range,
  input  logic                 err_align,
  input  logic                 err_cache,
  input  logic                 latency_valid,
  input  logic [STAMP_W-1:0]   latency_max,
  input  logic [3:0]           held_count
);

  localparam logic [9:0]  ADDR_ID = 10'h000;
  localparam logic [9:0]  ADDR_CTRL = 10'h001;
  localparam logic [9:0]  ADDR_ERR_STATUS = 10'h002;
  localparam logic [9:0]  ADDR_PERF_VLAT = 10'h003;
  localparam logic [9:0]  ADDR_PERF_HOLDS = 10'h004;
  localparam logic [31:0] ID_VALUE = 32'h564C5355;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  // core-domain registers, read by the AXI side as levels
  logic [2:0]          status_q;
  logic [STAMP_W-1:0]  vlat_q;
  logic [15:0]         holds_q;

  // write channel
  logic                awready_q;
  logic                wready_q;
  logic                bvalid_q;
  logic [1:0]          bresp_q;
  logic                aw_held_q;
  logic                w_held_q;
  logic [11:0]         awaddr_q;
  logic [2:0]          wdata_q;
  logic [3:0]          wstrb_q;
  logic                aw_fire;
  logic                w_fire;
  logic                do_write;
  logic                aw_held_next;
  logic                w_held_next;
  logic                bvalid_next;
  logic                write_aligned;
  logic                write_mapped;
  logic                enable_q;
  logic [2:0]          clear_status_q;
  logic                clear_vlat_q;
  logic                clear_holds_q;

  assign aw_fire = s_axi_awvalid & awready_q;
  assign w_fire = s_axi_wvalid & wready_q;
  assign do_write = aw_held_q & w_held_q;
  assign aw_held_next = (aw_held_q | aw_fire) & ~do_write;
  assign w_held_next = (w_held_q | w_fire) & ~do_write;
  assign bvalid_next = do_write | (bvalid_q & ~s_axi_bready);
  assign write_aligned = (awaddr_q[1:0] == 2'b00);
  assign write_mapped = write_aligned & (awaddr_q[11:2] <= ADDR_PERF_HOLDS);

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      awready_q <= 1'b0;
      wready_q <= 1'b0;
      bvalid_q <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q <= ~w_held_next & ~bvalid_next;
      bvalid_q <= bvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q <= w_held_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      awaddr_q <= s_axi_awaddr;
    end
    if (w_fire) begin
      wdata_q <= s_axi_wdata[2:0];
      wstrb_q <= s_axi_wstrb;
    end
    if (do_write) begin
      bresp_q <= write_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  // register writes, each clear high for exactly one axi_clk cycle
  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      enable_q <= 1'b1;
      clear_status_q <= 3'b000;
      clear_vlat_q <= 1'b0;
      clear_holds_q <= 1'b0;
    end else begin
      if (do_write && write_aligned && (awaddr_q[11:2] == ADDR_CTRL) && wstrb_q[0]) begin
        enable_q <= wdata_q[0];
      end
      clear_status_q <= (do_write && write_aligned && (awaddr_q[11:2] == ADDR_ERR_STATUS) && wstrb_q[0]) ? wdata_q[2:0] : 3'b000;
      clear_vlat_q <= do_write & write_aligned & (awaddr_q[11:2] == ADDR_PERF_VLAT) & (|wstrb_q);
      clear_holds_q <= do_write & write_aligned & (awaddr_q[11:2] == ADDR_PERF_HOLDS) & (|wstrb_q);
    end
  end

  assign s_axi_awready = awready_q;
  assign s_axi_wready = wready_q;
  assign s_axi_bvalid = bvalid_q;
  assign s_axi_bresp = bresp_q;
  assign enable = enable_q;

  // read channel
  logic                arready_q;
  logic                rvalid_q;
  logic [15:0]         rdata_q;
  logic                id_read_q;
  logic [1:0]          rresp_q;
  logic                ar_fire;
  logic                rvalid_next;
  logic                read_aligned;
  logic [15:0]         read_value;
  logic                read_id;
  logic                read_mapped;

  assign ar_fire = s_axi_arvalid & arready_q;
  assign rvalid_next = ar_fire | (rvalid_q & ~s_axi_rready);
  assign read_aligned = (s_axi_araddr[1:0] == 2'b00);
  assign read_id = read_aligned & (s_axi_araddr[11:2] == ADDR_ID);

  always_comb begin
    read_mapped = read_aligned;
    case (s_axi_araddr[11:2])
      ADDR_ID:         read_value = ID_VALUE[15:0];
      ADDR_CTRL:       read_value = {15'd0, enable_q};
      ADDR_ERR_STATUS: read_value = {13'd0, status_q};
      ADDR_PERF_VLAT:  read_value = {12'd0, vlat_q};
      ADDR_PERF_HOLDS: read_value = holds_q;
      default: begin
        read_value = 16'd0;
        read_mapped = 1'b0;
      end
    endcase
    if (!read_aligned) begin
      read_value = 16'd0;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (!axi_rst_n) begin
      arready_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      arready_q <= ~rvalid_next;
      rvalid_q <= rvalid_next;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire) begin
      rdata_q <= read_value;
      id_read_q <= read_id;
      rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
    end
  end

  assign s_axi_arready = arready_q;
  assign s_axi_rvalid = rvalid_q;
  // Only the ID register sets bits 31:16, so one flop marks an ID read and gates the constant. With a flop for
  // each bit, synthesis merges the equal ones and a single flop drives several outputs.
  assign s_axi_rdata = {ID_VALUE[31:16] & {16{id_read_q}}, rdata_q};
  assign s_axi_rresp = rresp_q;

  // clears seen by the core, once per level
  logic [2:0]          status_level_q;
  logic                vlat_level_q;
  logic                holds_level_q;
  logic [2:0]          status_clear;
  logic                vlat_clear;
  logic                holds_clear;
  logic [16:0]         holds_sum;
  logic [4:0]          holds_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_level_q <= 3'b000;
      vlat_level_q <= 1'b0;
      holds_level_q <= 1'b0;
    end else begin
      status_level_q <= clear_status_q;
      vlat_level_q <= clear_vlat_q;
      holds_level_q <= clear_holds_q;
    end
  end

  assign status_clear = clear_status_q & ~status_level_q;
  assign vlat_clear = clear_vlat_q & ~vlat_level_q;
  assign holds_clear = clear_holds_q & ~holds_level_q;

  // PERF_HOLDS adds at most eight a cycle, so only its low four bits take a full add, and each higher bit flips
  // when the carry out of them meets a run of ones below it. The runs come straight from the register. The carry
  // and the runs are kept, so that synthesis does not ripple the carry through the upper bits.
  (* keep *) logic     holds_carry;
  (* keep *) logic [16:4] holds_ones;

  assign holds_low = {1'b0, holds_q[3:0]} + {1'b0, held_count};
  assign holds_carry = holds_low[4];

  always_comb begin
    for (int k = 4; k <= 16; k++) begin
      holds_ones[k] = &(holds_q[15:4] | (12'hfff << (k - 4)));
    end
    holds_sum[3:0] = holds_low[3:0];
    for (int k = 4; k < 16; k++) begin
      holds_sum[k] = holds_q[k] ^ (holds_carry & holds_ones[k]);
    end
    holds_sum[16] = holds_carry & holds_ones[16];
  end

  // sticky status and PERF registers, where a set wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_q <= 3'b000;
      vlat_q <= '0;
      holds_q <= 16'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | {err_cache, err_align, err_range};
      if (latency_valid && (vlat_clear || (latency_max > vlat_q))) begin
        vlat_q <= latency_max;
      end else if (vlat_clear) begin
        vlat_q <= '0;
      end
      if (holds_clear) begin
        holds_q <= 16'(held_count);
      end else if (holds_sum[16]) begin
        holds_q <= 16'hffff;
      end else begin
        holds_q <= holds_sum[15:0];
      end
    end
  end

endmodule
