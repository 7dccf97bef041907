// Bank control outputs from reset flops, except ret_valid[1], a sticky flag whose flop has no reset
module vlsu_bank (clk, rst_n, in_valid, in_stall, bank_ready, vrd_valid, sent_valid, ret_valid,
  cache_req_valid, cache_req_last, cache_rsp_credit);
  input clk;
  input rst_n;
  input [1:0] in_valid;
  output in_stall;
  output bank_ready;
  output [1:0] vrd_valid;
  output sent_valid;
  output [1:0] ret_valid;
  output cache_req_valid;
  output cache_req_last;
  output cache_rsp_credit;
  wire busy_next;
  wire busy_n;
  wire busy;
  wire ready_n;
  wire flag_next;
  wire flag_n;

  AND2x2_ASAP7_75t_L busy_reset (.A(rst_n), .B(in_valid[0]), .Y(busy_next));
  DFFHQNx1_ASAP7_75t_L busy_flop (.CLK(clk), .D(busy_next), .QN(busy_n));
  INVx1_ASAP7_75t_L busy_out (.A(busy_n), .Y(busy));
  DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(clk), .D(rst_n), .QN(ready_n));
  INVx1_ASAP7_75t_L ready_out (.A(ready_n), .Y(bank_ready));
  BUFx2_ASAP7_75t_L stall (.A(ready_n), .Y(in_stall));
  BUFx2_ASAP7_75t_L verdict0 (.A(busy), .Y(vrd_valid[0]));
  BUFx2_ASAP7_75t_L verdict1 (.A(busy), .Y(vrd_valid[1]));
  BUFx2_ASAP7_75t_L sent (.A(busy), .Y(sent_valid));
  BUFx2_ASAP7_75t_L return0 (.A(busy), .Y(ret_valid[0]));
  BUFx2_ASAP7_75t_L request (.A(busy), .Y(cache_req_valid));
  BUFx2_ASAP7_75t_L request_last (.A(busy), .Y(cache_req_last));
  BUFx2_ASAP7_75t_L credit (.A(busy), .Y(cache_rsp_credit));

  OR2x2_ASAP7_75t_L flag_hold (.A(ret_valid[1]), .B(in_valid[1]), .Y(flag_next));
  DFFHQNx1_ASAP7_75t_L flag_flop (.CLK(clk), .D(flag_next), .QN(flag_n));
  INVx1_ASAP7_75t_L flag_out (.A(flag_n), .Y(ret_valid[1]));
endmodule
