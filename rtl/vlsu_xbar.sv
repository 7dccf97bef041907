// Crossbar register of one bank, placed beside the bank and never holding
module vlsu_xbar
  import vlsu_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,

  // dispatch register of this bank
  input  logic [SLOTS-1:0]                 disp_valid,
  input  logic                             disp_end,
  input  logic                             disp_scatter,
  input  logic [1:0]                       disp_width,
  input  logic [TAG_W-1:0]                 disp_itag,
  input  logic [STAMP_W-1:0]               disp_stamp,
  input  logic [SLOTS-1:0][LINE_TAG_W-1:0] disp_line,
  input  logic [SLOTS-1:0][5:0]            disp_offset,
  input  logic [SLOTS-1:0][63:0]           disp_payload,

  // bank input slots
  output logic [1:0]                       in_valid,
  output logic [1:0]                       in_end,
  output logic [1:0]                       in_scatter,
  output logic [3:0]                       in_width,
  output logic [79:0]                      in_line,
  output logic [11:0]                      in_offset,
  output logic [5:0]                       in_itag,
  output logic [17:0]                      in_slot,
  output logic [127:0]                     in_data,
  output logic [7:0]                       in_stamp
);

  logic [SLOTS-1:0]                 valid_q;
  logic                             end_q;
  logic                             scatter_q;
  logic [1:0]                       width_q;
  logic [TAG_W-1:0]                 itag_q;
  logic [STAMP_W-1:0]               stamp_q;
  logic [SLOTS-1:0][LINE_TAG_W-1:0] line_q;
  logic [SLOTS-1:0][5:0]            offset_q;
  logic [SLOTS-1:0][63:0]           payload_q;
  logic                             gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= disp_valid;
    end
  end

  vlsu_clock_gate u_gate (
    .clk     (clk),
    .en      (disp_valid[0]),
    .test_en (scan_en),
    .gclk    (gclk)
  );

  always_ff @(posedge gclk) begin
    end_q <= disp_end;
    scatter_q <= disp_scatter;
    width_q <= disp_width;
    itag_q <= disp_itag;
    stamp_q <= disp_stamp;
    line_q <= disp_line;
    offset_q <= disp_offset;
    payload_q <= disp_payload;
  end

  // Both slots carry one instruction, so its fields are held once and driven to both.
  assign in_valid = valid_q;
  assign in_end = {1'b0, end_q};
  assign in_scatter = {2{scatter_q}};
  assign in_width = {2{width_q}};
  assign in_itag = {2{itag_q}};
  assign in_stamp = {2{stamp_q}};
  assign in_line = line_q;
  assign in_offset = offset_q;
  assign in_slot = {payload_q[1][SLOT_W-1:0], payload_q[0][SLOT_W-1:0]};
  assign in_data = payload_q;

endmodule
