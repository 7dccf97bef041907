-- Cache port of one bank: credited request and response channels and the shared reset

const
  ENTRIES : 2;
  LINES : 2;
  BEATS : 4;
  REQ_CREDITS : 2;
  RSP_CREDITS : 2;
  RESETS : 2;

  -- The cache bank must leave reset no later than the bank. Setting this to false lets
  -- either end leave first, which loses request beats sent into a cache still in reset.
  CACHE_RELEASES_FIRST : true;

type
  entry_t : scalarset(ENTRIES);
  line_t : scalarset(LINES);
  beat_t : 0..BEATS-1;
  gen_t : 0..1;

  entry_state_t : enum { FREE, WRITE_READY, WRITING, READ_READY, REQUESTED, FILLING };

  -- gen toggles on every allocation of the entry and survives reset. It stands for the
  -- data of the line, so that a beat of an older use of the same tag is recognized.
  entry_rec : record
    state : entry_state_t;
    line : line_t;
    beat : beat_t;
    gen : gen_t;
  end;

  request_t : record
    write : boolean;
    tag : entry_t;
    line : line_t;
    beat : beat_t;
    gen : gen_t;
    last : boolean;
  end;

  response_t : record
    tag : entry_t;
    line : line_t;
    beat : beat_t;
    gen : gen_t;
    last : boolean;
  end;

  read_rec : record
    valid : boolean;
    line : line_t;
    gen : gen_t;
  end;

  assembly_rec : record
    tag : entry_t;
    line : line_t;
    beat : beat_t;
    gen : gen_t;
  end;

  reset_phase_t : enum { RUNNING, ASSERTED, RELEASED };

var
  -- bank end
  bank_in_reset : boolean;
  entry : array [entry_t] of entry_rec;
  req_credits : 0..REQ_CREDITS;
  writer : entry_t;
  receiver : entry_t;

  -- channels: beats on the wires and in the receiving buffer, credits on the wires
  req_queue : array [0..REQ_CREDITS-1] of request_t;
  req_count : 0..REQ_CREDITS;
  rsp_queue : array [0..RSP_CREDITS-1] of response_t;
  rsp_count : 0..RSP_CREDITS;
  req_credit_flight : 0..REQ_CREDITS;
  rsp_credit_flight : 0..RSP_CREDITS;

  -- cache end
  cache_in_reset : boolean;
  assembly : assembly_rec;
  cache_read : array [entry_t] of read_rec;
  rsp_credits : 0..RSP_CREDITS;
  responder : entry_t;
  responder_beat : beat_t;

  -- shared rst_n
  reset_phase : reset_phase_t;
  resets_left : 0..RESETS;

-- channel helpers

procedure send_request(write : boolean; tag : entry_t; beat : beat_t);
var r : request_t;
begin
  r.write := write;
  r.tag := tag;
  r.line := entry[tag].line;
  r.gen := entry[tag].gen;
  if write then
    r.beat := beat;
    r.last := beat = BEATS - 1;
  else
    undefine r.beat;
    r.last := true;
  end;
  req_credits := req_credits - 1;

  -- a cache in reset captures nothing
  if !cache_in_reset then
    assert req_count < REQ_CREDITS "request buffer overrun";
    req_queue[req_count] := r;
    req_count := req_count + 1;
  end;
end;

procedure send_response(tag : entry_t; beat : beat_t);
var r : response_t;
begin
  r.tag := tag;
  r.line := cache_read[tag].line;
  r.gen := cache_read[tag].gen;
  r.beat := beat;
  r.last := beat = BEATS - 1;
  rsp_credits := rsp_credits - 1;

  if !bank_in_reset then
    assert rsp_count < RSP_CREDITS "response buffer overrun";
    rsp_queue[rsp_count] := r;
    rsp_count := rsp_count + 1;
  end;
end;

procedure free_entry(e : entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].beat;
end;

-- resets

procedure reset_bank();
begin
  bank_in_reset := true;
  for e : entry_t do
    free_entry(e);
  end;
  req_credits := REQ_CREDITS;
  undefine writer;
  undefine receiver;
  rsp_count := 0;
  undefine rsp_queue;
  req_credit_flight := 0;
end;

procedure reset_cache();
begin
  cache_in_reset := true;
  req_count := 0;
  undefine req_queue;
  undefine assembly;
  for t : entry_t do
    cache_read[t].valid := false;
    undefine cache_read[t].line;
    undefine cache_read[t].gen;
  end;
  rsp_credits := RSP_CREDITS;
  undefine responder;
  undefine responder_beat;
  rsp_credit_flight := 0;
end;

startstate
begin
  for e : entry_t do
    entry[e].gen := 0;
  end;
  reset_bank();
  reset_cache();
  bank_in_reset := false;
  cache_in_reset := false;
  reset_phase := RUNNING;
  resets_left := RESETS;
end;

-- bank: lines become ready to send

ruleset e : entry_t; l : line_t do
  rule "scatter line closed"
    !bank_in_reset & entry[e].state = FREE
  ==>
  begin
    entry[e].state := WRITE_READY;
    entry[e].line := l;
    entry[e].gen := 1 - entry[e].gen;
  end;

  rule "gather line closed"
    !bank_in_reset & entry[e].state = FREE
  ==>
  begin
    entry[e].state := READ_READY;
    entry[e].line := l;
    entry[e].gen := 1 - entry[e].gen;
  end;
end;

-- bank: request channel

ruleset e : entry_t do
  rule "write beat 0 sent"
    !bank_in_reset & entry[e].state = WRITE_READY & isundefined(writer) & req_credits > 0
  ==>
  begin
    send_request(true, e, 0);
    entry[e].state := WRITING;
    entry[e].beat := 1;
    writer := e;
  end;

  rule "read beat sent"
    !bank_in_reset & entry[e].state = READ_READY & isundefined(writer) & req_credits > 0
  ==>
  begin
    send_request(false, e, 0);
    entry[e].state := REQUESTED;
  end;
end;

-- A write keeps the request channel until its last beat, so no other beat can come
-- between beats of one line.
rule "next write beat sent"
  !bank_in_reset & !isundefined(writer) & req_credits > 0
==>
var e : entry_t;
begin
  e := writer;
  send_request(true, e, entry[e].beat);
  if entry[e].beat = BEATS - 1 then
    free_entry(e);
    undefine writer;
  else
    entry[e].beat := entry[e].beat + 1;
  end;
end;

-- bank: response channel

rule "response beat written"
  !bank_in_reset & rsp_count > 0
==>
var r : response_t;
    e : entry_t;
begin
  r := rsp_queue[0];
  for i : 0..RSP_CREDITS-2 do
    rsp_queue[i] := rsp_queue[i+1];
  end;
  undefine rsp_queue[RSP_CREDITS-1];
  rsp_count := rsp_count - 1;

  e := r.tag;
  if isundefined(receiver) then
    assert entry[e].state = REQUESTED "response to a line that was not requested";
    assert r.beat = 0 "response starts after beat 0";
  else
    assert e = receiver "beats of two responses interleaved";
    assert entry[e].state = FILLING & r.beat = entry[e].beat "response beat out of order";
  end;
  assert r.line = entry[e].line & r.gen = entry[e].gen "response carries another line";
  assert r.last = (r.beat = BEATS - 1) "response last flag on the wrong beat";

  if r.last then
    free_entry(e);
    undefine receiver;
  else
    entry[e].state := FILLING;
    entry[e].beat := r.beat + 1;
    receiver := e;
  end;

  -- credit back to the cache
  if !cache_in_reset then
    assert rsp_credit_flight < RSP_CREDITS "response credit returned twice";
    rsp_credit_flight := rsp_credit_flight + 1;
  end;
end;

rule "request credit received"
  req_credit_flight > 0
==>
begin
  req_credit_flight := req_credit_flight - 1;
  assert req_credits < REQ_CREDITS "request credit count above its initial value";
  req_credits := req_credits + 1;
end;

-- cache: request channel

rule "request beat taken"
  !cache_in_reset & req_count > 0
==>
var r : request_t;
begin
  r := req_queue[0];
  for i : 0..REQ_CREDITS-2 do
    req_queue[i] := req_queue[i+1];
  end;
  undefine req_queue[REQ_CREDITS-1];
  req_count := req_count - 1;

  if r.write then
    if isundefined(assembly.tag) then
      assert r.beat = 0 "write beat without the start of its line";
      assembly.tag := r.tag;
      assembly.line := r.line;
      assembly.gen := r.gen;
    else
      assert r.tag = assembly.tag & r.line = assembly.line & r.gen = assembly.gen
        "write beats of two lines merged";
      assert r.beat = assembly.beat "write beat out of order";
    end;
    assert r.last = (r.beat = BEATS - 1) "write last flag on the wrong beat";
    if r.last then
      undefine assembly;
    else
      assembly.beat := r.beat + 1;
    end;
  else
    assert isundefined(assembly.tag) "read beat inside a write";
    assert r.last "read beat without last";
    assert !cache_read[r.tag].valid "read on a tag whose read is still open";
    cache_read[r.tag].valid := true;
    cache_read[r.tag].line := r.line;
    cache_read[r.tag].gen := r.gen;
  end;

  -- credit back to the bank
  if !bank_in_reset then
    assert req_credit_flight < REQ_CREDITS "request credit returned twice";
    req_credit_flight := req_credit_flight + 1;
  end;
end;

-- cache: response channel, reads answered in any order

ruleset t : entry_t do
  rule "response beat 0 sent"
    !cache_in_reset & isundefined(responder) & cache_read[t].valid & rsp_credits > 0
  ==>
  begin
    send_response(t, 0);
    responder := t;
    responder_beat := 1;
  end;
end;

rule "next response beat sent"
  !cache_in_reset & !isundefined(responder) & rsp_credits > 0
==>
var t : entry_t;
begin
  t := responder;
  send_response(t, responder_beat);
  if responder_beat = BEATS - 1 then
    cache_read[t].valid := false;
    undefine cache_read[t].line;
    undefine cache_read[t].gen;
    undefine responder;
    undefine responder_beat;
  else
    responder_beat := responder_beat + 1;
  end;
end;

rule "response credit received"
  rsp_credit_flight > 0
==>
begin
  rsp_credit_flight := rsp_credit_flight - 1;
  assert rsp_credits < RSP_CREDITS "response credit count above its initial value";
  rsp_credits := rsp_credits + 1;
end;

-- shared rst_n: each end enters and leaves reset on its own cycle

rule "rst_n asserted"
  reset_phase = RUNNING & resets_left > 0
==>
begin
  reset_phase := ASSERTED;
  resets_left := resets_left - 1;
end;

rule "bank enters reset"
  reset_phase = ASSERTED & !bank_in_reset
==>
begin
  reset_bank();
end;

rule "cache enters reset"
  reset_phase = ASSERTED & !cache_in_reset
==>
begin
  reset_cache();
end;

-- rst_n is held until both ends are in reset and the wires have drained
rule "rst_n released"
  reset_phase = ASSERTED & bank_in_reset & cache_in_reset
==>
begin
  reset_phase := RELEASED;
end;

rule "bank leaves reset"
  reset_phase = RELEASED & bank_in_reset & (!CACHE_RELEASES_FIRST | !cache_in_reset)
==>
begin
  bank_in_reset := false;
  if !cache_in_reset then
    reset_phase := RUNNING;
  end;
end;

rule "cache leaves reset"
  reset_phase = RELEASED & cache_in_reset
==>
begin
  cache_in_reset := false;
  if !bank_in_reset then
    reset_phase := RUNNING;
  end;
end;

-- properties

invariant "request credits conserved"
  (!bank_in_reset & !cache_in_reset) ->
    req_credits + req_count + req_credit_flight = REQ_CREDITS;

invariant "response credits conserved"
  (!bank_in_reset & !cache_in_reset) ->
    rsp_credits + rsp_count + rsp_credit_flight = RSP_CREDITS;

liveness "port drains"
  reset_phase = RUNNING & req_count = 0 & rsp_count = 0 &
  req_credits = REQ_CREDITS & rsp_credits = RSP_CREDITS &
  (forall e : entry_t do entry[e].state = FREE end);
