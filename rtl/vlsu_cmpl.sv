// Completion tracking of the top level.
// Each tag counts down the elements that are not yet accepted by their banks (ordered at zero) and, for a scatter,
// those not yet sent to the cache. Inactive elements leave both counts when the address generator reports them,
// and a gather is done when the reorder buffer retires its last group. Verdicts are registered at the pins (edge 5)
// and update the counts at the next edge (edge 6), where the verdict latency is also measured.
module vlsu_cmpl
  import vlsu_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  // the assertions' enable, which the logic does not use
  input  logic                                   checks_on,

  // operation start
  input  logic                                   start_valid,
  input  logic [TAG_W-1:0]                       start_tag,
  input  logic [VL_W-1:0]                        start_vl,
  input  logic                                   start_scatter,

  // per-beat report of the address generator
  input  logic                                   report_valid,
  input  logic [TAG_W-1:0]                       report_tag,
  input  logic [2:0]                             report_inactive,
  input  logic                                   report_error,

  // bank verdicts and sent lines
  input  logic [NUM_BANKS-1:0][SLOTS-1:0]        vrd_valid,
  input  logic [NUM_BANKS-1:0][SLOTS-1:0]        vrd_accept,
  input  logic [NUM_BANKS-1:0][SLOTS-1:0]        vrd_first,
  input  logic [NUM_BANKS-1:0][SLOTS-1:0][TAG_W-1:0]   vrd_itag,
  input  logic [NUM_BANKS-1:0][SLOTS-1:0][STAMP_W-1:0] vrd_stamp,
  input  logic [NUM_BANKS-1:0]                   sent_valid,
  input  logic [NUM_BANKS-1:0][TAG_W-1:0]        sent_itag,
  input  logic [NUM_BANKS-1:0][VL_W-1:0]         sent_count,

  // reorder-buffer retirement
  input  logic                                   retire_valid,
  input  logic [TAG_W-1:0]                       retire_tag,
  input  logic                                   retire_last,
  input  logic                                   retire_error,

  // stamp counter
  input  logic [STAMP_W-1:0]                     now,

  // sequencer completions
  output logic [TAGS-1:0]                        seq_ordered,
  output logic [TAGS-1:0]                        seq_done,
  output logic [TAGS-1:0]                        seq_done_err,

  // performance events
  output logic                                   latency_valid,
  output logic [STAMP_W-1:0]                     latency_max,
  output logic [3:0]                             held_count
);

  localparam int VERDICTS = NUM_BANKS * SLOTS;

  // verdict input register
  logic [VERDICTS-1:0]                 vrd_valid_q;
  logic [VERDICTS-1:0]                 vrd_accept_q;
  logic [VERDICTS-1:0]                 vrd_first_q;
  logic [VERDICTS-1:0][TAG_W-1:0]      vrd_itag_q;
  logic [VERDICTS-1:0][STAMP_W-1:0]    vrd_stamp_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid_q <= '0;
    end else begin
      vrd_valid_q <= vrd_valid;
    end
  end

  always_ff @(posedge clk) begin
    vrd_accept_q <= vrd_accept;
    vrd_first_q <= vrd_first;
    vrd_itag_q <= vrd_itag;
    vrd_stamp_q <= vrd_stamp;
  end

  // Sent reports are held per bank and taken one bank a cycle in turn. A bank reports at most once in four
  // cycles, because a line leaves in four request beats, so a held report is always taken before the next.
  logic [NUM_BANKS-1:0]                sent_held_q;
  logic [NUM_BANKS-1:0][TAG_W-1:0]     sent_itag_q;
  logic [NUM_BANKS-1:0][VL_W-1:0]      sent_count_q;
  logic [1:0]                          sent_turn_q;
  logic                                turn_valid;
  logic [TAG_W-1:0]                    turn_itag;
  logic [VL_W-1:0]                     turn_count;

  always_comb begin
    turn_valid = 1'b0;
    turn_itag = '0;
    turn_count = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (sent_turn_q == 2'(b)) begin
        turn_valid = sent_held_q[b];
        turn_itag = sent_itag_q[b];
        turn_count = sent_count_q[b];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_held_q <= '0;
      sent_turn_q <= 2'd0;
    end else begin
      sent_turn_q <= sent_turn_q + 2'd1;
      for (int b = 0; b < NUM_BANKS; b++) begin
        assert (!checks_on || !(sent_valid[b] && sent_held_q[b] && (sent_turn_q != 2'(b))));
        if (sent_valid[b]) begin
          sent_held_q[b] <= 1'b1;
        end else if (sent_turn_q == 2'(b)) begin
          sent_held_q[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (sent_valid[b]) begin
        sent_itag_q[b] <= sent_itag[b];
        sent_count_q[b] <= sent_count[b];
      end
    end
  end

  // per-tag decrements
  logic [TAGS-1:0][VERDICTS-1:0]       accept_hit;
  logic [TAGS-1:0][3:0]                accepted;
  logic [TAGS-1:0][3:0]                order_step;
  logic [TAGS-1:0][VL_W-1:0]           sent_step;
  logic [TAGS-1:0][2:0]                inactive;
  logic [TAGS-1:0]                     beat_error;
  logic [TAGS-1:0]                     group_error;
  logic [TAGS-1:0]                     last_group;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      accepted[t] = 4'd0;
      for (int v = 0; v < VERDICTS; v++) begin
        accept_hit[t][v] = vrd_valid_q[v] & vrd_accept_q[v] & (vrd_itag_q[v] == TAG_W'(t));
        accepted[t] = accepted[t] + 4'(accept_hit[t][v]);
      end
      inactive[t] = (report_valid && (report_tag == TAG_W'(t))) ? report_inactive : 3'd0;
      order_step[t] = accepted[t] + 4'(inactive[t]);
      sent_step[t] = VL_W'(inactive[t]);
      if (turn_valid && (turn_itag == TAG_W'(t))) begin
        sent_step[t] = sent_step[t] + turn_count;
      end
      beat_error[t] = report_valid & report_error & (report_tag == TAG_W'(t));
      group_error[t] = retire_valid & retire_error & (retire_tag == TAG_W'(t));
      last_group[t] = retire_valid & retire_last & (retire_tag == TAG_W'(t));
    end
  end

  // per-tag state
  logic [TAGS-1:0]                     busy_q;
  logic [TAGS-1:0]                     scatter_q;
  logic [TAGS-1:0]                     ordered_q;
  logic [TAGS-1:0]                     retired_q;
  logic [TAGS-1:0]                     error_q;
  logic [TAGS-1:0][VL_W-1:0]           order_left_q;
  logic [TAGS-1:0][VL_W-1:0]           sent_left_q;
  logic [TAGS-1:0]                     ordered_now;
  logic [TAGS-1:0]                     done_now;
  logic [TAGS-1:0]                     ordered_pulse_q;
  logic [TAGS-1:0]                     done_pulse_q;
  logic [TAGS-1:0]                     done_err_q;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      ordered_now[t] = busy_q[t] & ~ordered_q[t] & (order_left_q[t] == '0);
      if (scatter_q[t]) begin
        done_now[t] = busy_q[t] & (ordered_q[t] | ordered_now[t]) & (sent_left_q[t] == '0);
      end else begin
        done_now[t] = busy_q[t] & (ordered_q[t] | ordered_now[t]) & retired_q[t];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (!rst_n) begin
        busy_q[t] <= 1'b0;
        ordered_q[t] <= 1'b0;
      end else if (start_valid && (start_tag == TAG_W'(t))) begin
        busy_q[t] <= 1'b1;
        ordered_q[t] <= 1'b0;
      end else begin
        busy_q[t] <= busy_q[t] & ~done_now[t];
        ordered_q[t] <= ordered_q[t] | ordered_now[t];
      end
    end
  end

  // A gather with vl = 0 allocates no reorder group, so it starts as retired.
  always_ff @(posedge clk) begin
    for (int t = 0; t < TAGS; t++) begin
      if (start_valid && (start_tag == TAG_W'(t))) begin
        scatter_q[t] <= start_scatter;
        retired_q[t] <= (start_vl == '0);
        error_q[t] <= 1'b0;
        order_left_q[t] <= start_vl;
        sent_left_q[t] <= start_vl;
      end else begin
        retired_q[t] <= retired_q[t] | last_group[t];
        error_q[t] <= error_q[t] | beat_error[t] | group_error[t];
        order_left_q[t] <= order_left_q[t] - VL_W'(order_step[t]);
        sent_left_q[t] <= sent_left_q[t] - sent_step[t];
      end
    end
  end

  // completion pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ordered_pulse_q <= '0;
      done_pulse_q <= '0;
      done_err_q <= '0;
    end else begin
      ordered_pulse_q <= ordered_now;
      done_pulse_q <= done_now;
      done_err_q <= done_now & error_q;
    end
  end

  assign seq_ordered = ordered_pulse_q;
  assign seq_done = done_pulse_q;
  assign seq_done_err = done_err_q;

  // verdict latency and held first verdicts
  localparam int LATENCIES = 1 << STAMP_W;

  logic [STAMP_W-1:0]                  now_q;
  logic [STAMP_W-1:0]                  now_next;
  logic [VERDICTS-1:0][STAMP_W-1:0]    latency;
  logic [LATENCIES-1:1]                exceeded;
  logic [STAMP_W-1:0]                  max_all;
  logic [VERDICTS-1:0]                 held_first;
  logic [3:0]                          held;
  logic                                latency_valid_q;
  logic [STAMP_W-1:0]                  latency_max_q;
  logic [3:0]                          held_count_q;

  // The stamp counter arrives from the address generator and is registered here first, so the value that it takes
  // at the update edge is two ahead of the registered one. The reset value keeps that true in the first cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now_q <= '1;
    end else begin
      now_q <= now;
    end
  end

  assign now_next = now_q + STAMP_W'(2);

  always_comb begin
    held = 4'd0;
    for (int v = 0; v < VERDICTS; v++) begin
      latency[v] = (vrd_valid_q[v] & vrd_first_q[v]) ? (now_next - vrd_stamp_q[v]) : '0;
      held_first[v] = vrd_valid_q[v] & vrd_first_q[v] & ~vrd_accept_q[v];
      held = held + 4'(held_first[v]);
    end
  end

  // The largest latency of the cycle comes from a thermometer code (exceeded[k]: some latency is k or more), whose
  // top set bit is encoded. This is shallower than a tree of comparators.
  always_comb begin
    exceeded = '0;
    for (int k = 1; k < LATENCIES; k++) begin
      for (int v = 0; v < VERDICTS; v++) begin
        exceeded[k] = exceeded[k] | (latency[v] >= STAMP_W'(k));
      end
    end
    max_all = '0;
    for (int k = 1; k < LATENCIES - 1; k++) begin
      max_all = max_all | ((exceeded[k] & ~exceeded[k+1]) ? STAMP_W'(k) : '0);
    end
    max_all = max_all | (exceeded[LATENCIES-1] ? STAMP_W'(LATENCIES - 1) : '0);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      latency_valid_q <= 1'b0;
      held_count_q <= 4'd0;
    end else begin
      latency_valid_q <= |(vrd_valid_q & vrd_first_q);
      held_count_q <= held;
    end
  end

  always_ff @(posedge clk) begin
    latency_max_q <= max_all;
  end

  assign latency_valid = latency_valid_q;
  assign latency_max = latency_max_q;
  assign held_count = held_count_q;

endmodule
