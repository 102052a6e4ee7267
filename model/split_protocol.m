-- Messages between the bucket manager, the split engine, the hazard unit with
-- its replay queue, the directory, the log and the host, delivered in any order.
-- Each kind of message has its own one-place channel, so a second message of a
-- kind in flight is an error, as is a message that the receiver's state does
-- not expect. Four entries, G from 1 to 2 (2 plays the part of 12), two lookups.

const
  ENTRIES: 4;
  MAX_DEPTH: 2;
  LOOKUPS: 2;
  REPLAY: 2;
  RECORDS: 4;

type
  Index: 0..ENTRIES-1;
  Ptr: 0..3;
  Depth: 0..MAX_DEPTH;
  GlobalDepth: 1..MAX_DEPTH;
  Id: 0..LOOKUPS-1;
  Status: enum { DONE, STALE, FULL, UNCORRECTABLE };
  Kind: enum { DOUBLING, SPLIT };

  Entry: record
    ptr: Ptr;
    depth: Depth;
  end;

  Command: record
    prefix: Index;
    depth: Depth;
    new_ptr: Ptr;
  end;

  Channel: record
    valid: boolean;
    index: Index;
    entry: Entry;
    bad: boolean;
    status: Status;
    kind: Kind;
    seq: 0..RECORDS-1;
    last: boolean;
  end;

  LookupState: enum { FREE, FRONT, REPLAYED, RESPONDING };
  Lookup: record
    state: LookupState;
    hash: Index;
    marked: boolean;
    ptr: Ptr;
  end;

  EngineState: enum { IDLE, CHECK, DOUBLE_READ, DOUBLE_WRITE, DOUBLE_RECORD,
                      OPENING, WRITING, FINISH, ACKED };

var
  directory: array [Index] of Entry;
  global_depth: GlobalDepth;

  -- channels
  command: Channel;
  command_fields: Command;
  acknowledge: Channel;
  read: Channel;
  read_data: Channel;
  write: Channel;
  write_done: Channel;
  open: Channel;
  open_done: Channel;
  close: Channel;
  marks_clear: Channel;
  log_write: Channel;
  record_done: Channel;
  request: array [Id] of Channel;
  response: array [Id] of Channel;

  -- bucket manager and host
  manager_waiting: boolean;
  lookups: array [Id] of Lookup;

  -- split engine
  engine: EngineState;
  split: Command;
  old_ptr: Ptr;
  copy: Index;
  window: 0..1;
  record_written: boolean;
  marks_cleared: boolean;
  error_used: boolean;

  -- hazard unit
  window_open: boolean;
  window_index: Index;
  marking: boolean;
  clear_pending: boolean;
  replay: array [0..REPLAY-1] of Id;
  replay_count: 0..REPLAY;

  -- log
  log_seq: 0..RECORDS;
  logged_split: boolean;

  -- reference: acknowledged mapping and mapping after the split in progress
  committed: array [Index] of Ptr;
  pending: array [Index] of Ptr;

procedure send(var channel: Channel);
begin
  assert !channel.valid "second message of one kind in flight";
  channel.valid := true;
end;

procedure consume(var channel: Channel);
begin
  channel.valid := false;
  undefine channel.index;
  undefine channel.entry;
  undefine channel.bad;
  undefine channel.status;
  undefine channel.kind;
  undefine channel.seq;
  undefine channel.last;
end;

function matches(hash: Index): boolean;
begin
  return hash % (1 << split.depth) = split.prefix;
end;

function affected_word(number: 0..1): Index;
begin
  return split.prefix + number * (1 << split.depth);
end;

procedure acknowledge_with(status: Status);
begin
  send(acknowledge);
  acknowledge.status := status;
  if status = DONE then
    assert logged_split "acknowledge before the split record";
    for index: Index do
      committed[index] := pending[index];
    end;
  else
    for index: Index do
      pending[index] := committed[index];
    end;
  end;
  engine := ACKED;
end;

-- E3 for a lookup from the front or a reissue
procedure pass_e3(id: Id);
var word: Index;
begin
  word := lookups[id].hash % (1 << global_depth);
  if window_open & word = window_index then
    assert replay_count < REPLAY "diversion into a full replay queue";
    replay[replay_count] := id;
    replay_count := replay_count + 1;
    lookups[id].state := REPLAYED;
  else
    assert !isundefined(directory[word].ptr) "lookup reads a word that holds no entry";
    lookups[id].ptr := directory[word].ptr;
    lookups[id].marked := false;
    if marking then
      lookups[id].marked := matches(lookups[id].hash);
    end;
    lookups[id].state := RESPONDING;
    send(response[id]);
  end;
end;

-- bucket manager
ruleset prefix: Index; depth: Depth do
rule "split command"
  !manager_waiting & engine = IDLE & prefix < (1 << depth)
==>
begin
  send(command);
  command_fields.prefix := prefix;
  command_fields.depth := depth;
  command_fields.new_ptr := 2 + prefix % 2;
  manager_waiting := true;
end;
end;

rule "acknowledge transfer"
  acknowledge.valid
==>
begin
  assert manager_waiting & engine = ACKED "acknowledge not expected";
  consume(acknowledge);
  manager_waiting := false;
  engine := IDLE;
end;

-- host
ruleset id: Id; hash: Index do
rule "lookup request"
  lookups[id].state = FREE
==>
begin
  lookups[id].state := FRONT;
  lookups[id].hash := hash;
  send(request[id]);
end;
end;

ruleset id: Id do
rule "response transfer"
  response[id].valid
==>
var hash: Index;
begin
  assert lookups[id].state = RESPONDING "response not expected";
  hash := lookups[id].hash;
  assert lookups[id].ptr = committed[hash] | (engine != IDLE & engine != ACKED & lookups[id].ptr = pending[hash])
    "lookup returns a pointer that is neither current nor the split's";
  consume(response[id]);
  lookups[id].state := FREE;
  lookups[id].marked := false;
  undefine lookups[id].hash;
  undefine lookups[id].ptr;
end;

rule "lookup at E3"
  request[id].valid
==>
begin
  assert lookups[id].state = FRONT "request not expected";
  consume(request[id]);
  pass_e3(id);
end;
end;

-- hazard unit
rule "reissue"
  replay_count > 0 & !window_open
==>
var id: Id;
begin
  id := replay[0];
  replay_count := replay_count - 1;
  for i := 0 to REPLAY-1 do
    if i < replay_count then
      replay[i] := replay[i + 1];
    else
      undefine replay[i];
    end;
  end;
  pass_e3(id);
end;

rule "window open"
  open.valid & replay_count = 0 & !window_open
==>
begin
  window_open := true;
  window_index := open.index;
  if !marking then
    marking := true;
    for id: Id do
      if lookups[id].state = RESPONDING & matches(lookups[id].hash) then
        lookups[id].marked := true;
      end;
    end;
  end;
  consume(open);
  send(open_done);
end;

rule "window close"
  close.valid
==>
begin
  assert window_open & close.index = window_index "close not expected";
  window_open := false;
  undefine window_index;
  if close.last then
    marking := false;
    clear_pending := true;
  end;
  consume(close);
end;

rule "marks clear"
  clear_pending & !exists id: Id do lookups[id].marked endexists
==>
begin
  clear_pending := false;
  send(marks_clear);
end;

-- directory, behind the E3 slot and bank arbitration
ruleset bad: boolean do
rule "engine read"
  read.valid & (!bad | !error_used)
==>
begin
  assert !isundefined(directory[read.index].ptr) "engine reads a word that holds no entry";
  send(read_data);
  read_data.index := read.index;
  read_data.entry := directory[read.index];
  read_data.bad := bad;
  if bad then error_used := true; end;
  consume(read);
end;
end;

rule "engine write"
  write.valid
==>
begin
  directory[write.index] := write.entry;
  send(write_done);
  write_done.index := write.index;
  consume(write);
end;

-- log
rule "log write"
  log_write.valid
==>
begin
  assert log_write.seq = log_seq "record out of sequence";
  if log_write.kind = SPLIT then logged_split := true; end;
  log_seq := log_seq + 1;
  consume(log_write);
  send(record_done);
end;

-- split engine
rule "split command taken"
  command.valid
==>
begin
  assert engine = IDLE "split command not expected";
  split := command_fields;
  undefine command_fields;
  consume(command);
  logged_split := false;
  if split.depth > global_depth then
    acknowledge_with(STALE);
  elsif split.depth = MAX_DEPTH then
    acknowledge_with(FULL);
  else
    engine := CHECK;
    send(read);
    read.index := split.prefix;
  end;
end;

procedure open_window(number: 0..1);
begin
  window := number;
  engine := OPENING;
  send(open);
  open.index := affected_word(number);
end;

rule "read data"
  read_data.valid
==>
var entry: Entry;
begin
  entry := read_data.entry;
  if engine = CHECK then
    if read_data.bad then
      acknowledge_with(UNCORRECTABLE);
    elsif entry.depth != split.depth then
      acknowledge_with(STALE);
    else
      old_ptr := entry.ptr;
      for index: Index do
        if matches(index) & index / (1 << split.depth) % 2 = 1 then
          pending[index] := split.new_ptr;
        end;
      end;
      if split.depth = global_depth then
        engine := DOUBLE_READ;
        copy := 0;
        send(read);
        read.index := 0;
      else
        open_window(0);
      end;
    end;
  elsif engine = DOUBLE_READ then
    assert read_data.index = copy "doubling read out of order";
    if read_data.bad then
      acknowledge_with(UNCORRECTABLE);
    else
      engine := DOUBLE_WRITE;
      send(write);
      write.index := copy + (1 << global_depth);
      write.entry := entry;
    end;
  else
    error "read data not expected";
  end;
  consume(read_data);
end;

rule "write done"
  write_done.valid
==>
begin
  if engine = DOUBLE_WRITE then
    if copy + 1 < (1 << global_depth) then
      copy := copy + 1;
      engine := DOUBLE_READ;
      send(read);
      read.index := copy;
    else
      engine := DOUBLE_RECORD;
      send(log_write);
      log_write.kind := DOUBLING;
      log_write.seq := log_seq;
    end;
  elsif engine = WRITING then
    send(close);
    close.index := affected_word(window);
    close.last := window = 1;
    if window = 0 then
      open_window(1);
    else
      engine := FINISH;
      record_written := false;
      marks_cleared := false;
      send(log_write);
      log_write.kind := SPLIT;
      log_write.seq := log_seq;
    end;
  else
    error "write done not expected";
  end;
  consume(write_done);
end;

rule "window opened"
  open_done.valid
==>
var word: Index;
begin
  assert engine = OPENING "window open not expected";
  consume(open_done);
  word := affected_word(window);
  engine := WRITING;
  send(write);
  write.index := word;
  write.entry.depth := split.depth + 1;
  if word / (1 << split.depth) % 2 = 1 then
    write.entry.ptr := split.new_ptr;
  else
    write.entry.ptr := old_ptr;
  end;
end;

rule "record done"
  record_done.valid
==>
begin
  consume(record_done);
  if engine = DOUBLE_RECORD then
    global_depth := global_depth + 1;
    open_window(0);
  elsif engine = FINISH then
    record_written := true;
    if marks_cleared then acknowledge_with(DONE); end;
  else
    error "record done not expected";
  end;
end;

rule "marks cleared"
  marks_clear.valid
==>
begin
  assert engine = FINISH "marks clear not expected";
  consume(marks_clear);
  marks_cleared := true;
  if record_written then acknowledge_with(DONE); end;
end;

startstate
begin
  global_depth := 1;
  for index: Index do
    if index < 2 then
      directory[index].ptr := index;
      directory[index].depth := 1;
    else
      undefine directory[index];
    end;
    committed[index] := index % 2;
    pending[index] := index % 2;
  end;
  consume(command);
  undefine command_fields;
  consume(acknowledge);
  consume(read);
  consume(read_data);
  consume(write);
  consume(write_done);
  consume(open);
  consume(open_done);
  consume(close);
  consume(marks_clear);
  consume(log_write);
  consume(record_done);
  for id: Id do
    consume(request[id]);
    consume(response[id]);
    lookups[id].state := FREE;
    undefine lookups[id].hash;
    lookups[id].marked := false;
    undefine lookups[id].ptr;
  end;
  manager_waiting := false;
  engine := IDLE;
  undefine split;
  undefine old_ptr;
  undefine copy;
  window := 0;
  record_written := false;
  marks_cleared := false;
  error_used := false;
  window_open := false;
  undefine window_index;
  marking := false;
  clear_pending := false;
  undefine replay;
  replay_count := 0;
  log_seq := 1;
  logged_split := false;
end;

invariant "one split at a time"
  command.valid -> engine = IDLE;

invariant "marks only while a split is open"
  (exists id: Id do lookups[id].marked endexists) -> (engine != IDLE & engine != ACKED);

liveness "every split is acknowledged"
  engine = IDLE & !manager_waiting;

liveness "every lookup responds"
  lookups[0].state = FREE & lookups[1].state = FREE;
