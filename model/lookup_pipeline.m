-- One rule firing is one clk_core edge. Four words at G 2 in two banks, a split
-- of prefix 0 at local depth 1, so words 0 and 2 form two windows of one word
-- (a replay queue of two gives a window of 2^0 words). The bank is word bit 0
-- (both windows in one bank, as for d >= 3) or bit 1 (one bank each).

const
  WORDS: 4;
  REPLAY: 2;
  CREDITS: 4;
  BACK: 3;
  MAX_LATENCY: 8;
  AGE_LIMIT: 9;

type
  Word: 0..WORDS-1;
  Age: 0..AGE_LIMIT;

  Lookup: record
    word: Word;
    marked: boolean;
    stale: boolean;
    replayed: boolean;
    age: Age;
  end;

  Stage: record
    valid: boolean;
    lookup: Lookup;
  end;

  EngineState: enum { IDLE, CHECK, CHECK_WAIT, WINDOW_WAIT, WINDOW_OPEN, LOG_RECORD, MARK_WAIT, ACK };
  SlotOwner: enum { FREE, ENGINE_READ, ENGINE_WRITE, REISSUE };

var
  bank_bit: 0..1;
  front: array [0..2] of Stage;
  back: array [0..BACK-1] of Stage;
  response: array [0..CREDITS-1] of Lookup;
  response_count: 0..CREDITS;
  replay: array [0..REPLAY-1] of Lookup;
  replay_count: 0..REPLAY;
  credits: 0..CREDITS;
  req_ready: boolean;
  credit_short: boolean;
  slot: SlotOwner;
  reissue: Lookup;
  quiet: 0..3;
  engine: EngineState;
  window: 0..1;
  refusals: 0..3;
  read_wait: 0..BACK;
  check_ok: boolean;
  written: array [Word] of boolean;
  marking: boolean;
  acked: boolean;
  ready_always: boolean;
  lost: array [0..2] of boolean;

function bank(word: Word): 0..1;
begin
  if bank_bit = 0 then return word % 2; else return (word / 2) % 2; end;
end;

function matches(word: Word): boolean;
begin
  return word % 2 = 0;
end;

function window_word(number: 0..1): Word;
begin
  return 2 * number;
end;

procedure age_one(var lookup: Lookup);
begin
  if ready_always & lookup.age < AGE_LIMIT then
    lookup.age := lookup.age + 1;
  end;
end;

procedure clear_stage(var stage: Stage);
begin
  stage.valid := false;
  undefine stage.lookup;
end;

function marked_left(): boolean;
begin
  for i := 0 to BACK-1 do
    if back[i].valid & back[i].lookup.marked then return true; end;
  end;
  for i := 0 to CREDITS-1 do
    if i < response_count & response[i].marked then return true; end;
  end;
  return false;
end;

function held_credits(): 0..CREDITS+3+BACK+1;
var held: 0..CREDITS+3+BACK+1;
begin
  held := response_count;
  for i := 0 to 2 do
    if front[i].valid then held := held + 1; end;
  end;
  for i := 0 to BACK-1 do
    if back[i].valid then held := held + 1; end;
  end;
  if slot = REISSUE then held := held + 1; end;
  return held;
end;

ruleset req_valid: boolean; req_word: Word; rsp_ready: boolean; split_valid: boolean;
        ack_ready: boolean; entry_ok: boolean do
rule "clock edge"
  (req_valid | req_word = 0)
  & (engine = IDLE | !split_valid)
  & (engine = CHECK_WAIT | entry_ok)
  & (engine = ACK | !ack_ready)
==>
var
  operation: Stage;
  operation_owner: SlotOwner;
  entering: Stage;
  busy_bank: 0..2;
  opening: boolean;
  diverted: boolean;
  transfer: boolean;
  head: Lookup;
  grant: SlotOwner;
  lost_now: boolean;
  count: 0..4;
begin
  -- ages, counted in edges since acceptance
  if !rsp_ready then
    ready_always := false;
  end;
  for i := 0 to 2 do
    if front[i].valid then
      if ready_always then age_one(front[i].lookup); else front[i].lookup.age := 0; end;
    end;
  end;
  for i := 0 to BACK-1 do
    if back[i].valid then
      if ready_always then age_one(back[i].lookup); else back[i].lookup.age := 0; end;
    end;
  end;
  for i := 0 to CREDITS-1 do
    if i < response_count then
      if ready_always then age_one(response[i]); else response[i].age := 0; end;
    end;
  end;

  -- cycles in four without acceptance for a reason other than credits
  lost_now := !req_ready & !credit_short;
  count := 0;
  if lost_now then count := count + 1; end;
  for i := 0 to 2 do
    if lost[i] then count := count + 1; end;
  end;
  assert count <= 1 "more than one cycle in four lost for lookups";
  lost[2] := lost[1];
  lost[1] := lost[0];
  lost[0] := lost_now;

  -- response transfer
  transfer := response_count > 0 & rsp_ready;
  if transfer then
    head := response[0];
    assert !(acked & head.stale) "a lookup completes after the acknowledge with the pre-split pointer";
    assert !(ready_always & !head.replayed & head.age > MAX_LATENCY) "lookup latency above 8 cycles";
    for i := 0 to CREDITS-2 do
      response[i] := response[i + 1];
    end;
    undefine response[CREDITS-1];
    response_count := response_count - 1;
    credits := credits + 1;
  end;

  -- E3 slot: a reserved operation, else the lookup in R2
  operation_owner := slot;
  if slot = REISSUE then
    operation.valid := true;
    operation.lookup := reissue;
  elsif slot = FREE then
    operation := front[2];
  else
    clear_stage(operation);
  end;
  assert !(slot != FREE & req_ready) "request accepted in a reserved cycle";
  slot := FREE;
  undefine reissue;

  -- window opening, only with an empty replay queue
  opening := false;
  if engine = WINDOW_WAIT & replay_count = 0 then
    opening := true;
    engine := WINDOW_OPEN;
    refusals := 0;
    if window = 0 then
      marking := true;
      for i := 0 to BACK-1 do
        if back[i].valid & matches(back[i].lookup.word) then back[i].lookup.marked := true; end;
      end;
      for i := 0 to CREDITS-1 do
        if i < response_count & matches(response[i].word) then response[i].marked := true; end;
      end;
    end;
  end;

  -- compare, divert or read
  busy_bank := 2;
  diverted := false;
  clear_stage(entering);
  if operation.valid then
    if engine = WINDOW_OPEN & operation.lookup.word = window_word(window) then
      assert replay_count < REPLAY "diversion into a full replay queue";
      diverted := true;
      replay[replay_count] := operation.lookup;
      replay[replay_count].replayed := true;
      replay[replay_count].marked := false;
      replay[replay_count].stale := false;
      replay[replay_count].age := 0;
      replay_count := replay_count + 1;
      credits := credits + 1;
    else
      entering := operation;
      entering.lookup.stale := matches(operation.lookup.word) & !written[operation.lookup.word];
      entering.lookup.marked := marking & matches(operation.lookup.word);
      busy_bank := bank(operation.lookup.word);
    end;
  elsif operation_owner = ENGINE_READ then
    busy_bank := bank(0);
    read_wait := BACK;
  end;

  -- split write of the open window, not in its opening cycle
  if engine = WINDOW_OPEN & !opening then
    if operation_owner = ENGINE_WRITE | busy_bank != bank(window_word(window)) then
      assert !written[window_word(window)] "word written twice";
      written[window_word(window)] := true;
      refusals := 0;
      if window = 0 then
        window := 1;
        engine := WINDOW_WAIT;
      else
        window := 0;
        engine := LOG_RECORD;
      end;
    else
      if refusals < 3 then refusals := refusals + 1; end;
    end;
  else
    assert operation_owner != ENGINE_WRITE "reserved write without an open window";
  end;

  -- R3 onward never stalls; the response register loads at E6
  if back[BACK-1].valid then
    assert response_count < CREDITS "response queue overflow";
    response[response_count] := back[BACK-1].lookup;
    response_count := response_count + 1;
  end;
  for i := BACK-1 to 1 by -1 do
    back[i] := back[i - 1];
  end;
  back[0] := entering;

  -- engine read result
  if read_wait > 0 then
    read_wait := read_wait - 1;
    if read_wait = 0 then
      assert engine = CHECK_WAIT "engine read result without a check";
      if entry_ok then
        check_ok := true;
        window := 0;
        engine := WINDOW_WAIT;
      else
        check_ok := false;
        engine := ACK;
      end;
    end;
  end;

  -- front moves unless the slot was reserved
  if operation_owner = FREE then
    front[2] := front[1];
    front[1] := front[0];
    if req_valid & req_ready then
      front[0].valid := true;
      front[0].lookup.word := req_word;
      front[0].lookup.marked := false;
      front[0].lookup.stale := false;
      front[0].lookup.replayed := false;
      front[0].lookup.age := 0;
      assert credits > 0 "acceptance without a credit";
      credits := credits - 1;
    else
      clear_stage(front[0]);
    end;
  end;

  -- split engine
  if engine = LOG_RECORD then
    marking := false;
    engine := MARK_WAIT;
  elsif engine = MARK_WAIT then
    if !marked_left() then
      acked := true;
      engine := ACK;
    end;
  elsif engine = ACK then
    if ack_ready then
      engine := IDLE;
    end;
  elsif engine = IDLE & split_valid then
    engine := CHECK;
    acked := false;
    check_ok := false;
    for word: Word do
      written[word] := false;
    end;
    for i := 0 to BACK-1 do
      if back[i].valid then back[i].lookup.stale := matches(back[i].lookup.word); end;
    end;
    for i := 0 to CREDITS-1 do
      if i < response_count then response[i].stale := matches(response[i].word); end;
    end;
  end;

  -- reservation of the next cycle: write, then read, then reissue
  grant := FREE;
  if quiet = 3 then
    if engine = WINDOW_OPEN & refusals = 3 then
      grant := ENGINE_WRITE;
    elsif engine = CHECK then
      grant := ENGINE_READ;
      engine := CHECK_WAIT;
    elsif engine != WINDOW_OPEN & replay_count > 0 & credits > 0 then
      grant := REISSUE;
      reissue := replay[0];
      for i := 0 to REPLAY-2 do
        replay[i] := replay[i + 1];
      end;
      undefine replay[REPLAY-1];
      replay_count := replay_count - 1;
      credits := credits - 1;
    end;
  end;
  slot := grant;
  if grant = FREE then
    if quiet < 3 then quiet := quiet + 1; end;
  else
    quiet := 0;
  end;

  req_ready := slot = FREE & credits > 0;
  credit_short := credits = 0;
end;
end;

ruleset arrangement: 0..1 do
startstate
begin
  bank_bit := arrangement;
  for i := 0 to 2 do
    clear_stage(front[i]);
  end;
  for i := 0 to BACK-1 do
    clear_stage(back[i]);
  end;
  undefine response;
  response_count := 0;
  undefine replay;
  replay_count := 0;
  credits := CREDITS;
  req_ready := true;
  credit_short := false;
  slot := FREE;
  undefine reissue;
  quiet := 3;
  engine := IDLE;
  window := 0;
  refusals := 0;
  read_wait := 0;
  check_ok := false;
  for word: Word do
    written[word] := true;
  end;
  marking := false;
  acked := false;
  ready_always := true;
  for i := 0 to 2 do
    lost[i] := false;
  end;
end;
end;

invariant "credits are conserved"
  credits + held_credits() = CREDITS;

invariant "marks only during a split"
  marked_left() -> (engine = WINDOW_OPEN | engine = WINDOW_WAIT | engine = LOG_RECORD | engine = MARK_WAIT);

invariant "a reissue waits for its window to close"
  slot = REISSUE -> engine != WINDOW_OPEN;

liveness "the split engine returns to idle"
  engine = IDLE;

liveness "the replay queue empties"
  replay_count = 0 & slot != REISSUE;
