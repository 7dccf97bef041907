-- Bank compare-and-allocate pipeline, cycle by cycle

const
  ENTRIES : 2;
  RECORDS : 2;
  SLOTS : 2;
  STAGES : 4;
  HOLD_DEPTH : 10;
  INSTRS : 2;
  ELEMENTS : 3;
  -- elements and response errors of one run
  EVENTS : 4;
  REQ_CREDITS : 2;
  RSP_CREDITS : 1;
  RET_CREDITS : 1;
  RESPONSE_ERRORS : 1;

  -- A line holds three bytes in two words: word 0 is bytes 0 and 1, word 1 is byte 2.
  -- A beat carries one word, so a line moves in two beats.
  -- Places 0 to 2 are single bytes. PLACES = 4 adds place 3, two bytes at offset 0,
  -- at several times the run time.
  BYTES : 3;
  WORDS : 2;
  PLACES : 3;

  -- An element leaving the hold buffer is accepted only into a verdict slot that the
  -- first verdicts of this cycle's arrivals leave free. Setting this to false gives the
  -- rule as first written, which needs up to four verdicts in one cycle.
  SHARED_VERDICT_SLOTS : true;

type
  line_t : scalarset(2);
  byte_t : 0..BYTES-1;
  word_t : 0..WORDS-1;
  place_t : 0..PLACES-1;
  slot_t : 0..SLOTS-1;
  instr_t : 0..INSTRS-1;
  elem_t : 0..INSTRS*ELEMENTS-1;
  value_t : 0..INSTRS*ELEMENTS;
  entry_t : 0..ENTRIES-1;
  hold_t : 0..HOLD_DEPTH-1;
  record_t : 0..RECORDS-1;

  item_kind_t : enum { ELEMENT, END_MARKER };

  item_rec : record
    kind : item_kind_t;
    instr : instr_t;
    elem : elem_t;
    line : line_t;
    place : place_t;
  end;
  pair_t : array [slot_t] of item_rec;

  entry_state_t : enum { FREE, OPEN, CLOSED, SENDING, REQUESTED, FILLED };

  entry_rec : record
    state : entry_state_t;
    line : line_t;
    mask : array [byte_t] of boolean;
    instr : instr_t;
    scatter : boolean;
    bad : boolean;
    count : 0..ELEMENTS;
    records : 0..RECORDS;
    beats : 0..WORDS;
  end;

  gather_rec : record
    entry : entry_t;
    place : place_t;
    elem : elem_t;
  end;

  -- line-store ports, one per SRAM, loaded at a clock edge and used at the next one
  write_port_rec : record
    row : entry_t;
    enable : array [byte_t] of boolean;
    data : array [byte_t] of value_t;
  end;

  read_port_rec : record
    row : entry_t;
  end;

  beat_read_rec : record
    entry : entry_t;
    beat : word_t;
  end;

  element_read_rec : record
    entry : entry_t;
    line : line_t;
    place : place_t;
    elem : elem_t;
    bad : boolean;
  end;

  response_rec : record
    entry : entry_t;
    beat : word_t;
    data : array [byte_t] of value_t;
    err : boolean;
  end;

  phase_t : enum { ADDRESS, AGEN, CLOCK };

var
  phase : phase_t;
  finished : boolean;

  -- address generator and sequential reference
  agen_instr : 0..INSTRS;
  agen_count : 0..ELEMENTS;
  agen_left : 0..EVENTS;
  scatter : array [instr_t] of boolean;
  shadow : array [line_t] of array [byte_t] of value_t;
  captured : pair_t;

  -- pipeline registers ahead of the allocation stage
  dispatch : pair_t;
  crossbar : pair_t;
  bank_input : pair_t;
  decode : pair_t;
  in_stall : boolean;

  -- hold buffer
  hold : array [hold_t] of item_rec;
  hold_count : 0..HOLD_DEPTH;

  -- entry table, line store and record store
  entry : array [entry_t] of entry_rec;
  store : array [entry_t] of array [byte_t] of value_t;
  write_port : array [word_t] of write_port_rec;
  read_port : array [word_t] of read_port_rec;
  records : array [record_t] of gather_rec;
  record_count : 0..RECORDS;

  -- bank_cache
  sender : entry_t;
  sender_beat : word_t;
  beat_read : beat_read_rec;
  round_robin : entry_t;
  req_credits : 0..REQ_CREDITS;
  response : response_rec;

  -- bank_ret
  element_read : array [slot_t] of element_read_rec;
  ret_credits : 0..RET_CREDITS;
  ret_priority : boolean;

  -- cache bank and top
  memory : array [line_t] of array [byte_t] of value_t;
  cache_held : 0..REQ_CREDITS;
  cache_read : array [entry_t] of line_t;
  responder : entry_t;
  responder_beat : word_t;
  rsp_credits : 0..RSP_CREDITS;
  errors_left : 0..RESPONSE_ERRORS;
  top_held : 0..RET_CREDITS;

  -- completion bookkeeping
  first_verdict : array [elem_t] of boolean;
  accepted : array [elem_t] of boolean;
  returned : array [elem_t] of boolean;
  unsent : array [instr_t] of 0..ELEMENTS;

-- element geometry

function covers(p : place_t; b : byte_t) : boolean;
begin
  if p = 3 then
    return b < 2;
  else
    return b = p;
  end;
end;

function word_of(p : place_t) : word_t;
begin
  if p = 2 then
    return 1;
  else
    return 0;
  end;
end;

function byte_word(b : byte_t) : word_t;
begin
  if b = 2 then
    return 1;
  else
    return 0;
  end;
end;

function is_element(var x : item_rec) : boolean;
begin
  return !isundefined(x.kind) & x.kind = ELEMENT;
end;

function is_end(var x : item_rec) : boolean;
begin
  return !isundefined(x.kind) & x.kind = END_MARKER;
end;

function is_empty(var x : item_rec) : boolean;
begin
  return isundefined(x.kind);
end;

function pair_size(var p : pair_t) : 0..SLOTS;
var n : 0..SLOTS;
begin
  n := 0;
  for s : slot_t do
    if !is_empty(p[s]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight() : 0..SLOTS*STAGES;
begin
  return pair_size(dispatch) + pair_size(crossbar) + pair_size(bank_input) + pair_size(decode);
end;

function expected(e : elem_t; l : line_t; b : byte_t) : value_t;
begin
  -- gathers of the first instruction see the initial memory, later ones see the
  -- stores of every older instruction
  if e < ELEMENTS then
    return 0;
  else
    return shadow[l][b];
  end;
end;

-- hold buffer

procedure hold_push(var x : item_rec);
begin
  assert hold_count < HOLD_DEPTH "hold buffer overflow";
  hold[hold_count] := x;
  hold_count := hold_count + 1;
end;

procedure hold_pop();
begin
  for i : 0..HOLD_DEPTH-2 do
    hold[i] := hold[i+1];
  end;
  undefine hold[HOLD_DEPTH-1];
  hold_count := hold_count - 1;
end;

-- entries

procedure free_entry(e : entry_t);
begin
  entry[e].state := FREE;
  undefine entry[e].line;
  undefine entry[e].mask;
  undefine entry[e].instr;
  undefine entry[e].scatter;
  undefine entry[e].bad;
  undefine entry[e].count;
  undefine entry[e].records;
  undefine entry[e].beats;
end;

procedure close_open(all : boolean; tag : instr_t);
begin
  for e : entry_t do
    if entry[e].state = OPEN then
      if all | entry[e].instr = tag then
        entry[e].state := CLOSED;
      end;
    end;
  end;
end;

-- cache bank

procedure cache_takes_write(e : entry_t; beat : word_t; var data : array [byte_t] of value_t);
begin
  assert cache_held < REQ_CREDITS "request buffer overrun";
  cache_held := cache_held + 1;
  for b : byte_t do
    if byte_word(b) = beat & entry[e].mask[b] then
      memory[entry[e].line][b] := data[b];
    end;
  end;
end;

procedure cache_takes_read(e : entry_t);
begin
  assert cache_held < REQ_CREDITS "request buffer overrun";
  cache_held := cache_held + 1;
  assert isundefined(cache_read[e]) "read on a tag whose read is still open";
  cache_read[e] := entry[e].line;
end;

-- top return buffer

procedure top_takes(var r : element_read_rec; var data : array [byte_t] of value_t);
begin
  assert top_held < RET_CREDITS "return buffer overrun";
  top_held := top_held + 1;
  assert !returned[r.elem] "gather element returned twice";
  returned[r.elem] := true;
  if !r.bad then
    for b : byte_t do
      if covers(r.place, b) then
        assert data[b] = expected(r.elem, r.line, b) "gather returned a value other than sequential execution";
      end;
    end;
  end;
end;

-- one clock edge

procedure clock_edge(cache_credit : boolean; rsp_action : 0..ENTRIES+1; rsp_err : boolean;
                     ret_back : 0..SLOTS);
var
  pre : array [entry_t] of entry_rec;
  pre_records : 0..RECORDS;
  pre_hold : 0..HOLD_DEPTH;
  pre_occupancy : 0..HOLD_DEPTH+SLOTS*STAGES;
  rsp : response_rec;
  old_write : array [word_t] of write_port_rec;
  old_read : array [word_t] of read_port_rec;
  sram_out : array [byte_t] of value_t;
  arrivals : 0..SLOTS;
  from_hold : boolean;
  cand : pair_t;
  ncand : 0..SLOTS;
  room : 0..SLOTS;
  verdicts : 0..2*SLOTS;
  taken : 0..SLOTS;
  held : boolean;
  close_all : boolean;
  target : array [slot_t] of entry_t;
  fresh : array [slot_t] of boolean;
  found : boolean;
  pushed : 0..SLOTS;
  x : item_rec;
  e : entry_t;
  w : word_t;
  cache_word : word_t;
  cache_wants : boolean;
  issued : 0..SLOTS;
  r : gather_rec;
  k : word_t;
  t : entry_t;
  data : array [byte_t] of value_t;
  sender_busy : boolean;
begin
  -- start-of-cycle values that later steps must not see updated
  for i : entry_t do
    pre[i] := entry[i];
  end;
  pre_records := record_count;
  pre_hold := hold_count;
  pre_occupancy := hold_count + in_flight();
  rsp := response;
  sender_busy := !isundefined(sender);

  -- line store: reads see the array before this edge's writes
  old_write := write_port;
  old_read := read_port;
  undefine write_port;
  undefine read_port;
  undefine sram_out;
  for b : byte_t do
    w := byte_word(b);
    if !isundefined(old_read[w].row) then
      if !isundefined(store[old_read[w].row][b]) then
        sram_out[b] := store[old_read[w].row][b];
      end;
    end;
  end;
  for b : byte_t do
    w := byte_word(b);
    if !isundefined(old_write[w].row) then
      if old_write[w].enable[b] then
        store[old_write[w].row][b] := old_write[w].data[b];
      end;
    end;
  end;

  -- rows of free entries hold nothing of interest
  for i : entry_t do
    if entry[i].state = FREE then
      undefine store[i];
    end;
  end;

  -- scatter beat read at the last edge goes out on the request channel
  if !isundefined(beat_read.entry) then
    e := beat_read.entry;
    undefine data;
    for b : byte_t do
      if byte_word(b) = beat_read.beat & entry[e].mask[b] then
        data[b] := sram_out[b];
      end;
    end;
    cache_takes_write(e, beat_read.beat, data);
    if beat_read.beat = WORDS - 1 then
      assert unsent[entry[e].instr] >= entry[e].count "sent count above the accepted count";
      unsent[entry[e].instr] := unsent[entry[e].instr] - entry[e].count;
      free_entry(e);
      undefine sender;
      undefine sender_beat;
    end;
    undefine beat_read;
  end;

  -- gather elements read at the last edge go to the top
  for s : slot_t do
    if !isundefined(element_read[s].elem) then
      undefine data;
      if !element_read[s].bad then
        for b : byte_t do
          if covers(element_read[s].place, b) then
            data[b] := sram_out[b];
          end;
        end;
      end;
      top_takes(element_read[s], data);
    end;
  end;
  undefine element_read;

  -- registered response beat takes its SRAM's write port
  if !isundefined(rsp.entry) then
    e := rsp.entry;
    assert pre[e].state = REQUESTED "response to a line that was not requested";
    assert pre[e].beats = rsp.beat "response beat out of order";
    write_port[rsp.beat].row := e;
    for b : byte_t do
      write_port[rsp.beat].enable[b] := byte_word(b) = rsp.beat;
      if byte_word(b) = rsp.beat then
        write_port[rsp.beat].data[b] := rsp.data[b];
      end;
    end;
    entry[e].beats := rsp.beat + 1;
    entry[e].bad := entry[e].bad | rsp.err;
    if rsp.beat = WORDS - 1 then
      entry[e].state := FILLED;
    end;
    assert rsp_credits < RSP_CREDITS "response credit returned twice";
    rsp_credits := rsp_credits + 1;
  end;

  -- allocation stage: pick the two oldest items
  arrivals := 0;
  for s : slot_t do
    if is_element(decode[s]) then
      arrivals := arrivals + 1;
    end;
  end;
  from_hold := hold_count > 0;
  undefine cand;
  ncand := 0;
  if from_hold then
    if is_end(hold[0]) then
      close_open(false, hold[0].instr);
      hold_pop();
    else
      cand[0] := hold[0];
      ncand := 1;
      if hold_count > 1 then
        if is_element(hold[1]) then
          cand[1] := hold[1];
          ncand := 2;
        end;
      end;
    end;
    if SHARED_VERDICT_SLOTS then
      room := SLOTS - arrivals;
    else
      room := SLOTS;
    end;
  else
    if is_end(decode[0]) then
      close_open(false, decode[0].instr);
    else
      for s : slot_t do
        if is_element(decode[s]) then
          cand[s] := decode[s];
          ncand := s + 1;
        end;
      end;
    end;
    room := SLOTS;
  end;

  -- allocation stage: compare, coalesce, allocate, check ports
  verdicts := 0;
  taken := 0;
  held := false;
  close_all := false;
  pushed := 0;
  undefine target;
  for s : slot_t do
    fresh[s] := false;
  end;
  for s : slot_t do
    if s < ncand & !held then
      x := cand[s];

      -- verdict slot
      if s >= room then
        held := true;
      end;

      -- overlap with an older access
      if !held then
        for i : entry_t do
          if pre[i].state != FREE then
            if pre[i].line = x.line & (pre[i].state != OPEN | pre[i].instr != x.instr)
               & (pre[i].scatter | scatter[x.instr]) then
              for b : byte_t do
                if pre[i].mask[b] & covers(x.place, b) then
                  held := true;
                end;
              end;
            end;
          end;
        end;
      end;

      -- entry: slot 0's line, an open entry of the same instruction, or a free one
      if !held then
        found := false;
        if s = 1 then
          if x.line = cand[0].line then
            target[s] := target[0];
            found := true;
          end;
        end;
        if !found then
          for i : entry_t do
            if !found & pre[i].state = OPEN then
              if pre[i].instr = x.instr & pre[i].line = x.line then
                target[s] := i;
                found := true;
              end;
            end;
          end;
        end;
        if !found then
          for i : entry_t do
            if !found & pre[i].state = FREE then
              if s = 0 | !fresh[0] | target[0] != i then
                target[s] := i;
                fresh[s] := true;
                found := true;
              end;
            end;
          end;
        end;
        if !found then
          held := true;
          close_all := true;
        end;
      end;

      -- record store
      if !held & !scatter[x.instr] then
        if pre_records + pushed >= RECORDS then
          held := true;
          close_all := true;
        end;
      end;

      -- line-store write port
      if !held & scatter[x.instr] then
        w := word_of(x.place);
        if !isundefined(rsp.entry) then
          if rsp.beat = w then
            held := true;
          end;
        end;
        if !held & s = 1 & scatter[cand[0].instr] then
          if word_of(cand[0].place) = w & target[0] != target[1] then
            held := true;
          end;
        end;
      end;

      -- accepted
      if !held then
        e := target[s];
        if fresh[s] then
          entry[e].state := OPEN;
          entry[e].line := x.line;
          entry[e].instr := x.instr;
          entry[e].scatter := scatter[x.instr];
          entry[e].bad := false;
          entry[e].count := 0;
          entry[e].records := 0;
          entry[e].beats := 0;
          for b : byte_t do
            entry[e].mask[b] := false;
          end;
        end;
        for b : byte_t do
          if covers(x.place, b) then
            entry[e].mask[b] := true;
          end;
        end;
        if scatter[x.instr] then
          entry[e].count := entry[e].count + 1;
          unsent[x.instr] := unsent[x.instr] + 1;
          w := word_of(x.place);
          if s = 0 | isundefined(write_port[w].row) then
            assert isundefined(write_port[w].row) "two writes on one line-store port";
            write_port[w].row := e;
            for b : byte_t do
              write_port[w].enable[b] := false;
            end;
          end;
          -- slot 1 merges into slot 0's write with its own bytes on top
          for b : byte_t do
            if covers(x.place, b) then
              write_port[w].enable[b] := true;
              write_port[w].data[b] := x.elem + 1;
            end;
          end;
        else
          records[pre_records + pushed].entry := e;
          records[pre_records + pushed].place := x.place;
          records[pre_records + pushed].elem := x.elem;
          pushed := pushed + 1;
          entry[e].records := entry[e].records + 1;
        end;
        assert !accepted[x.elem] "element accepted twice";
        accepted[x.elem] := true;
        verdicts := verdicts + 1;
        taken := taken + 1;
        if !from_hold then
          assert !first_verdict[x.elem] "second first verdict";
          first_verdict[x.elem] := true;
        end;
      end;
    end;
  end;
  if close_all then
    close_open(true, 0);
  end;

  -- allocation stage: update the hold buffer
  if from_hold then
    for i : 1..SLOTS do
      if i <= taken then
        hold_pop();
      end;
    end;
    for s : slot_t do
      if !is_empty(decode[s]) then
        hold_push(decode[s]);
      end;
    end;
  else
    for s : slot_t do
      if s >= taken & s < ncand then
        hold_push(cand[s]);
      end;
    end;
  end;

  -- every element leaving the decode register gets its first verdict now
  for s : slot_t do
    if is_element(decode[s]) then
      if !first_verdict[decode[s].elem] then
        first_verdict[decode[s].elem] := true;
        verdicts := verdicts + 1;
      end;
    end;
  end;
  assert verdicts <= SLOTS "more verdicts than verdict slots in one cycle";

  -- bank_cache: pick a closed entry round-robin when the channel is free
  if !sender_busy & req_credits > 0 then
    found := false;
    for j : 0..ENTRIES-1 do
      t := (round_robin + j) % ENTRIES;
      if !found & pre[t].state = CLOSED then
        found := true;
        e := t;
      end;
    end;
    if found then
      round_robin := (e + 1) % ENTRIES;
      if pre[e].scatter then
        entry[e].state := SENDING;
        sender := e;
        sender_beat := 0;
      else
        entry[e].state := REQUESTED;
        req_credits := req_credits - 1;
        cache_takes_read(e);
      end;
    end;
  end;

  -- read ports: bank_cache and bank_ret alternate on a conflict
  cache_wants := false;
  if !isundefined(sender) & !isundefined(sender_beat) & req_credits > 0 then
    cache_wants := true;
    cache_word := sender_beat;
  end;
  issued := 0;
  for s : slot_t do
    if s = issued & s < pre_records & s < ret_credits then
      r := records[s];
      if pre[r.entry].state = FILLED then
        if pre[r.entry].bad then
          element_read[s].bad := true;
        else
          w := word_of(r.place);
          if !isundefined(read_port[w].row) then
            if read_port[w].row = r.entry then
              element_read[s].bad := false;
            end;
          elsif cache_wants & cache_word = w then
            if ret_priority then
              cache_wants := false;
              read_port[w].row := r.entry;
              element_read[s].bad := false;
            end;
            ret_priority := !ret_priority;
          else
            read_port[w].row := r.entry;
            element_read[s].bad := false;
          end;
        end;
        if !isundefined(element_read[s].bad) then
          element_read[s].entry := r.entry;
          element_read[s].line := pre[r.entry].line;
          element_read[s].place := r.place;
          element_read[s].elem := r.elem;
          issued := issued + 1;
          entry[r.entry].records := entry[r.entry].records - 1;
          if entry[r.entry].records = 0 then
            free_entry(r.entry);
          end;
        end;
      end;
    end;
  end;
  for i : 1..SLOTS do
    if i <= issued then
      for j : 0..RECORDS-2 do
        records[j] := records[j+1];
      end;
      undefine records[RECORDS-1];
      record_count := record_count - 1;
    end;
  end;
  record_count := record_count + pushed;
  ret_credits := ret_credits - issued;

  if cache_wants then
    if isundefined(read_port[cache_word].row) then
      read_port[cache_word].row := sender;
      beat_read.entry := sender;
      beat_read.beat := cache_word;
      req_credits := req_credits - 1;
      if cache_word = WORDS - 1 then
        undefine sender_beat;
      else
        sender_beat := cache_word + 1;
      end;
    end;
  end;

  -- pipeline registers; the top captures nothing while in_stall is high
  decode := bank_input;
  bank_input := crossbar;
  crossbar := dispatch;
  if in_stall then
    undefine dispatch;
  else
    dispatch := captured;
  end;
  undefine captured;
  in_stall := hold_count > 0;
  if pre_hold > 0 & hold_count > 0 then
    assert hold_count + in_flight() <= pre_occupancy "element captured while in_stall was high";
  end;

  -- cache bank: credit, response beat
  if cache_credit then
    cache_held := cache_held - 1;
    assert req_credits < REQ_CREDITS "request credit above its initial value";
    req_credits := req_credits + 1;
  end;
  undefine response;
  if rsp_action = 1 then
    t := responder;
    k := responder_beat;
  elsif rsp_action > 1 then
    t := rsp_action - 2;
    k := 0;
    responder := t;
  end;
  if rsp_action > 0 then
    response.entry := t;
    response.beat := k;
    response.err := rsp_err;
    for b : byte_t do
      if byte_word(b) = k then
        response.data[b] := memory[cache_read[t]][b];
      end;
    end;
    if rsp_err then
      errors_left := errors_left - 1;
      agen_left := agen_left - 1;
    end;
    rsp_credits := rsp_credits - 1;
    if k = WORDS - 1 then
      undefine cache_read[t];
      undefine responder;
      undefine responder_beat;
    else
      responder_beat := k + 1;
    end;
  end;

  -- top: return buffer drains
  top_held := top_held - ret_back;
  assert ret_credits + ret_back <= RET_CREDITS "return credit above its initial value";
  ret_credits := ret_credits + ret_back;
end;

startstate
begin
  phase := AGEN;
  finished := false;
  agen_instr := 0;
  agen_count := 0;
  agen_left := EVENTS;
  undefine scatter;
  for l : line_t do
    for b : byte_t do
      shadow[l][b] := 0;
      memory[l][b] := 0;
    end;
  end;
  undefine captured;
  undefine dispatch;
  undefine crossbar;
  undefine bank_input;
  undefine decode;
  in_stall := false;
  undefine hold;
  hold_count := 0;
  for e : entry_t do
    free_entry(e);
  end;
  undefine store;
  undefine write_port;
  undefine read_port;
  undefine records;
  record_count := 0;
  undefine sender;
  undefine sender_beat;
  undefine beat_read;
  round_robin := 0;
  req_credits := REQ_CREDITS;
  undefine response;
  undefine element_read;
  ret_credits := RET_CREDITS;
  ret_priority := false;
  cache_held := 0;
  undefine cache_read;
  undefine responder;
  undefine responder_beat;
  rsp_credits := RSP_CREDITS;
  errors_left := RESPONSE_ERRORS;
  top_held := 0;
  for i : elem_t do
    first_verdict[i] := false;
    accepted[i] := false;
    returned[i] := false;
  end;
  for i : instr_t do
    unsent[i] := 0;
  end;
end;

-- address generator: what the dispatch register captures at the next edge

function agen_ready() : boolean;
begin
  return agen_instr < INSTRS & !in_stall;
end;

procedure capture(s : slot_t);
begin
  captured[s].kind := ELEMENT;
  captured[s].instr := agen_instr;
  captured[s].elem := agen_instr * ELEMENTS + agen_count;
  agen_count := agen_count + 1;
  agen_left := agen_left - 1;
end;

-- an event that leaves one element for every instruction still without one
function spare_event() : boolean;
begin
  if agen_count > 0 then
    return agen_left > INSTRS - 1 - agen_instr;
  else
    return agen_left > INSTRS - agen_instr;
  end;
end;

rule "agen idle"
  phase = AGEN & agen_ready()
==>
begin
  phase := CLOCK;
end;

rule "agen sends one element"
  phase = AGEN & agen_ready() & agen_count < ELEMENTS & agen_left > INSTRS - 1 - agen_instr
==>
begin
  capture(0);
  phase := CLOCK;
end;

rule "agen sends two elements"
  phase = AGEN & agen_ready() & agen_count + 2 <= ELEMENTS & agen_left > INSTRS - agen_instr
==>
begin
  capture(0);
  capture(1);
  phase := CLOCK;
end;

rule "agen sends end marker"
  phase = AGEN & agen_ready() & agen_count > 0
==>
begin
  captured[0].kind := END_MARKER;
  captured[0].instr := agen_instr;
  agen_instr := agen_instr + 1;
  agen_count := 0;
  phase := CLOCK;
end;

-- Element addresses are chosen as the elements reach the allocation stage, which they do
-- in program order. Nothing ahead of that stage looks at them, so the registers in front
-- carry only the element number and the state space stays small.

procedure place_element(s : slot_t; kind : boolean; l : line_t; p : place_t);
begin
  scatter[decode[s].instr] := kind;
  decode[s].line := l;
  decode[s].place := p;
  if kind then
    for b : byte_t do
      if covers(p, b) then
        shadow[l][b] := decode[s].elem + 1;
      end;
    end;
  end;
end;

function kind_allowed(kind : boolean) : boolean;
begin
  return isundefined(scatter[decode[0].instr]) | scatter[decode[0].instr] = kind;
end;

ruleset kind : boolean; l0 : line_t; p0 : place_t do
  rule "element address chosen"
    phase = ADDRESS & is_element(decode[0]) & !is_element(decode[1]) & kind_allowed(kind)
  ==>
  begin
    place_element(0, kind, l0, p0);
    phase := AGEN;
  end;

  ruleset l1 : line_t; p1 : place_t do
    rule "pair addresses chosen"
      phase = ADDRESS & is_element(decode[1]) & kind_allowed(kind)
    ==>
    begin
      place_element(0, kind, l0, p0);
      place_element(1, kind, l1, p1);
      phase := AGEN;
    end;
  end;
end;

-- clock edge with the cache bank's and the top's inputs

function quiet() : boolean;
begin
  return agen_instr = INSTRS & hold_count = 0 & record_count = 0 &
         isundefined(sender) & isundefined(beat_read.entry) &
         isundefined(response.entry) & isundefined(responder) &
         (forall e : entry_t do entry[e].state = FREE end) &
         (forall s : slot_t do isundefined(element_read[s].elem) end) &
         (forall w : word_t do isundefined(write_port[w].row) end) &
         in_flight() = 0;
end;

-- rsp_action: 0 no beat, 1 next beat of the current response, 2 + t first beat for entry t
ruleset cache_credit : boolean; rsp_action : 0..ENTRIES+1; rsp_err : boolean;
        ret_back : 0..SLOTS do
  rule "clock"
    (phase = CLOCK | (phase = AGEN & !agen_ready())) &
    (cache_credit -> cache_held > 0) &
    (rsp_action = 1 -> (!isundefined(responder) & rsp_credits > 0)) &
    (rsp_action > 1 -> (isundefined(responder) & rsp_credits > 0 &
                        !isundefined(cache_read[rsp_action - 2]))) &
    (rsp_err -> (rsp_action > 0 & errors_left > 0 & spare_event())) &
    ret_back <= top_held & !quiet()
  ==>
  begin
    clock_edge(cache_credit, rsp_action, rsp_err, ret_back);
    if is_element(decode[0]) then
      phase := ADDRESS;
    else
      phase := AGEN;
    end;
  end;
end;

-- properties

invariant "memory after the run equals sequential execution"
  quiet() -> forall l : line_t do forall b : byte_t do memory[l][b] = shadow[l][b] end end;

invariant "every element accepted, every gather element returned, every line sent"
  quiet() ->
    (forall i : elem_t do
       (first_verdict[i] -> accepted[i]) &
       (accepted[i] & !scatter[i / ELEMENTS] -> returned[i])
     end) &
    (forall i : instr_t do unsent[i] = 0 end);

-- The finished state toggles a flag so that the stuttering check flags only a pipeline
-- that can make no further move.
rule "run complete"
  quiet()
==>
begin
  finished := !finished;
end;
