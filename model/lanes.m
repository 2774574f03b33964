-- Lane alignment, elastic buffers and deskew of the pvd block

const
  LANES: 2;
  DEPTH: 3;
  POINTERS: 6;
  PERIOD: 3;
  WIRE: 2;
  LENGTH0: 3;
  LENGTH1: 2;
  MAXLENGTH: 3;

  -- one fault per run, either a bad code, a lane reset or an overrun of stream_hold
  -- on the last lane, which stands for any lane because the lanes are alike
  FAULTS: 1;
  BAD_WORDS: true;
  LANE_RESETS: true;
  OVERRUNS: true;
  ABORTS: 1;

  -- rules under test
  ARM_CHECK: true;
  SOURCE_WAITS_FOR_LOCK: false;
  ABORT_ONLY_AFTER_START: false;
  FLAG_OUTSIDE_PATTERN: false;
  OVERFLOW_TOGGLE: false;
  STRICT_ORDER: false;
  BROKEN_HUNT: false;

type
  lane_t: 0..LANES-1;
  pointer_t: 0..POINTERS-1;
  slot_t: 0..PERIOD-1;
  stream_t: 0..1;
  pattern_t: 0..2;
  index_t: 0..MAXLENGTH-1;
  count_t: 0..MAXLENGTH;
  tag_t: 0..2;
  kind_t: enum { IDLE, ALIGN, START, DATA, BAD };
  drops_t: 0..3;

  word_t: record
    tag: tag_t;
    stream: stream_t;
    index: index_t;
  end;

  symbol_t: record
    kind: kind_t;
    stream: stream_t;
    index: index_t;
  end;

  wire_t: record
    count: 0..WIRE;
    entry: array [0..WIRE-1] of symbol_t;
  end;

  lane_side_t: record
    reset: boolean;
    locked: boolean;
    marked: boolean;
    position: slot_t;
    pending: tag_t;
    write_pointer: pointer_t;
    read_sync: pointer_t;
    store: array [0..DEPTH-1] of word_t;
    drops: drops_t;
  end;

  core_side_t: record
    read_pointer: pointer_t;
    write_sync: pointer_t;
    partner_reset: boolean;
    locked: boolean;
    lost: boolean;
    drops_seen: drops_t;
  end;

  flag_queue_t: record
    count: 0..2;
    value: array [0..1] of boolean;
  end;

  deskew_t: enum { STOP, HUNT, RUN, PARK };

var
  -- source
  source_slot: slot_t;
  source_stream: pattern_t;
  source_active: boolean;
  source_index: count_t;
  wire: array [lane_t] of wire_t;

  -- lanes and buffers
  lane: array [lane_t] of lane_side_t;
  core: array [lane_t] of core_side_t;
  lock_queue: array [lane_t] of flag_queue_t;
  reset_queue: array [lane_t] of flag_queue_t;

  -- deskew and run control
  deskew: deskew_t;
  started: boolean;
  pattern: pattern_t;
  armed: boolean;
  strobed: boolean;
  stream_error: boolean;
  finished: boolean;
  cut: boolean;
  cleared: boolean;

  -- checker
  expected: count_t;
  bad: boolean;
  lost: array [stream_t] of boolean;
  faults_left: 0..FAULTS;
  aborts_left: 0..ABORTS;

function Length(s: stream_t): count_t;
begin
  if s = 0 then return LENGTH0; else return LENGTH1; endif;
end;

function Distance(a: pointer_t; b: pointer_t): pointer_t;
begin
  return (a + POINTERS - b) % POINTERS;
end;

-- lane-side view of the level
function LaneLevel(l: lane_t): pointer_t;
begin
  return Distance(lane[l].write_pointer, lane[l].read_sync);
end;

function WireData(l: lane_t): 0..WIRE;
var n: 0..WIRE;
begin
  n := 0;
  for i: 0..WIRE-1 do
    if i < wire[l].count & wire[l].entry[i].kind = DATA then n := n + 1; endif;
  endfor;
  return n;
end;

-- ideal stream_hold: the source sends data only when it cannot overflow a buffer
function HoldLow(): boolean;
begin
  for l: lane_t do
    if !lane[l].reset & LaneLevel(l) + WireData(l) >= DEPTH then return false; endif;
  endfor;
  return true;
end;

function HeadValid(l: lane_t): boolean;
begin
  return !core[l].partner_reset & core[l].write_sync != core[l].read_pointer;
end;

-- a head outside the words written reads stale storage
function HeadJunk(l: lane_t): boolean;
begin
  return Distance(core[l].write_sync, core[l].read_pointer) > DEPTH
         | isundefined(lane[l].store[core[l].read_pointer % DEPTH].tag);
end;

function HeadTag(l: lane_t): tag_t;
begin
  if HeadJunk(l) then return 0; endif;
  return lane[l].store[core[l].read_pointer % DEPTH].tag;
end;

function ErrorPending(): boolean;
begin
  if stream_error then return true; endif;
  for l: lane_t do
    for i: 0..1 do
      if i < lock_queue[l].count & !lock_queue[l].value[i] then return true; endif;
      if i < reset_queue[l].count & reset_queue[l].value[i] then return true; endif;
    endfor;
    if core[l].partner_reset then return true; endif;
    if lane[l].drops != core[l].drops_seen then return true; endif;
  endfor;
  return false;
end;

procedure Finish();
begin
  finished := true;
  undefine source_slot;
  undefine source_stream;
  undefine source_active;
  undefine source_index;
  undefine wire;
  undefine lane;
  undefine core;
  undefine lock_queue;
  undefine reset_queue;
  undefine deskew;
  undefine started;
  undefine pattern;
  undefine armed;
  undefine strobed;
  undefine expected;
  undefine bad;
  undefine lost;
  undefine faults_left;
  undefine aborts_left;
  undefine cut;
  undefine cleared;
end;

procedure RaiseError();
begin
  stream_error := true;
  Finish();
end;

procedure StreamEvent();
begin
  if armed | FLAG_OUTSIDE_PATTERN then RaiseError(); endif;
end;

procedure Push(var q: flag_queue_t; v: boolean);
begin
  assert q.count < 2 "flag queue overflow";
  q.value[q.count] := v;
  q.count := q.count + 1;
end;

procedure Pop(var q: flag_queue_t);
begin
  if q.count = 2 then
    q.value[0] := q.value[1];
    undefine q.value[1];
  else
    undefine q.value[0];
  endif;
  q.count := q.count - 1;
end;

procedure Lose(w: symbol_t);
begin
  if w.kind = DATA then lost[w.stream] := true; endif;
end;

-- source
procedure Emit(k: kind_t; bad_lane: 0..LANES);
var s: symbol_t;
begin
  undefine s;
  s.kind := k;
  if k = DATA then
    s.stream := source_stream;
    s.index := source_index;
  endif;
  for l: lane_t do
    if l = bad_lane then
      Lose(s);
      wire[l].entry[wire[l].count].kind := BAD;
    else
      wire[l].entry[wire[l].count] := s;
    endif;
    wire[l].count := wire[l].count + 1;
  endfor;

  source_slot := (source_slot + 1) % PERIOD;
  if k = START then
    source_active := true;
    source_index := 0;
  elsif k = DATA then
    source_index := source_index + 1;
    if source_index = Length(source_stream) then
      source_active := false;
      source_stream := source_stream + 1;
      undefine source_index;
    endif;
  endif;
end;

function WireRoom(): boolean;
begin
  for l: lane_t do
    if wire[l].count = WIRE then return false; endif;
  endfor;
  return true;
end;

function AllLocked(): boolean;
begin
  for l: lane_t do
    if !lane[l].locked then return false; endif;
  endfor;
  return true;
end;

-- software clears LANES and only then lets the source send its first START
function MayStart(): boolean;
begin
  return !source_active & source_stream < 2
         & (source_stream > 0 | cleared & (!SOURCE_WAITS_FOR_LOCK | AllLocked()));
end;

ruleset bad_lane: 0..LANES do
  rule "source marker"
    !finished & WireRoom() & source_slot = 0
    & (bad_lane = LANES | bad_lane = LANES-1 & BAD_WORDS & faults_left > 0)
  ==>
  begin
    if bad_lane != LANES then faults_left := faults_left - 1; endif;
    Emit(ALIGN, bad_lane);
  end;

  rule "source start"
    !finished & WireRoom() & source_slot = 0 & MayStart()
    & (bad_lane = LANES | bad_lane = LANES-1 & BAD_WORDS & faults_left > 0)
  ==>
  begin
    if bad_lane != LANES then faults_left := faults_left - 1; endif;
    Emit(START, bad_lane);
  end;

  rule "source idle"
    !finished & WireRoom() & source_slot != 0 & !(source_active & HoldLow())
    & (bad_lane = LANES | bad_lane = LANES-1 & BAD_WORDS & faults_left > 0)
  ==>
  begin
    if bad_lane != LANES then faults_left := faults_left - 1; endif;
    Emit(IDLE, bad_lane);
  end;

  rule "source data"
    !finished & WireRoom() & source_slot != 0 & source_active & HoldLow()
    & (bad_lane = LANES | bad_lane = LANES-1 & BAD_WORDS & faults_left > 0)
  ==>
  begin
    if bad_lane != LANES then faults_left := faults_left - 1; endif;
    Emit(DATA, bad_lane);
  end;
end;

rule "source overrun"
  !finished & WireRoom() & source_slot != 0 & source_active & !HoldLow()
  & OVERRUNS & faults_left > 0
==>
begin
  faults_left := faults_left - 1;
  Emit(DATA, LANES);
end;

-- lane receiver and write side
procedure Write(l: lane_t; w: symbol_t);
var p: pointer_t;
begin
  if LaneLevel(l) >= DEPTH then
    Lose(w);
    -- a 2-bit Gray count of dropped words, or a toggle
    if OVERFLOW_TOGGLE then
      lane[l].drops := (lane[l].drops + 1) % 2;
    else
      lane[l].drops := (lane[l].drops + 1) % 4;
    endif;
  else
    p := lane[l].write_pointer;
    lane[l].store[p % DEPTH].tag := lane[l].pending;
    lane[l].store[p % DEPTH].stream := w.stream;
    lane[l].store[p % DEPTH].index := w.index;
    lane[l].write_pointer := (p + 1) % POINTERS;
  endif;
  lane[l].pending := 0;
end;

procedure LoseLock(l: lane_t; w: symbol_t);
begin
  lane[l].locked := false;
  Push(lock_queue[l], false);
  lane[l].pending := 0;
  if w.kind = ALIGN | w.kind = START then
    lane[l].marked := true;
    lane[l].position := 0;
  else
    lane[l].marked := false;
    undefine lane[l].position;
  endif;
  Lose(w);
end;

ruleset l: lane_t do
  rule "lane receive"
    !finished & wire[l].count > 0 & lock_queue[l].count < 2
  ==>
  var w: symbol_t;
      p: slot_t;
  begin
    w := wire[l].entry[0];
    for i: 0..WIRE-2 do
      if i + 1 < wire[l].count then
        wire[l].entry[i] := wire[l].entry[i+1];
      else
        undefine wire[l].entry[i];
      endif;
    endfor;
    undefine wire[l].entry[WIRE-1];
    wire[l].count := wire[l].count - 1;

    if lane[l].reset then
      Lose(w);

    elsif !lane[l].locked then
      if w.kind = ALIGN | w.kind = START then
        if lane[l].marked & lane[l].position = PERIOD-1 then
          lane[l].locked := true;
          Push(lock_queue[l], true);
          lane[l].position := 0;
          if w.kind = START then lane[l].pending := 2; else lane[l].pending := 1; endif;
        else
          lane[l].marked := true;
          lane[l].position := 0;
        endif;
      else
        Lose(w);
        if lane[l].marked & lane[l].position != PERIOD-1 & w.kind != BAD then
          lane[l].position := lane[l].position + 1;
        else
          lane[l].marked := false;
          undefine lane[l].position;
        endif;
      endif;

    else
      p := (lane[l].position + 1) % PERIOD;
      if p = 0 then
        if w.kind = START | (w.kind = ALIGN & lane[l].pending = 2) then
          lane[l].pending := 2;
          lane[l].position := 0;
        elsif w.kind = ALIGN then
          lane[l].pending := 1;
          lane[l].position := 0;
        else
          LoseLock(l, w);
        endif;
      else
        if w.kind = DATA then
          Write(l, w);
          lane[l].position := p;
        elsif w.kind = IDLE then
          lane[l].position := p;
        else
          LoseLock(l, w);
        endif;
      endif;
    endif;
  end;

  -- pointers cross as sampled values, so a late sample stands for a slow synchronizer
  rule "write pointer sync"
    !finished & !core[l].partner_reset
    & lane[l].write_pointer != core[l].write_sync
  ==>
  begin
    core[l].write_sync := lane[l].write_pointer;
  end;

  rule "read pointer sync"
    !finished & !lane[l].reset
    & core[l].read_pointer != lane[l].read_sync
  ==>
  begin
    lane[l].read_sync := core[l].read_pointer;
  end;

  -- lock flag to the core
  rule "lock arrive"
    !finished & lock_queue[l].count > 0
  ==>
  var v: boolean;
  begin
    v := lock_queue[l].value[0];
    Pop(lock_queue[l]);
    if v = core[l].locked then
      error "lock change that the core did not expect";
    endif;
    core[l].locked := v;
    if !v then
      core[l].lost := true;
      StreamEvent();
    endif;
  end;

  -- drop count to the core, sampled
  rule "overflow sample"
    !finished & lane[l].drops != core[l].drops_seen
  ==>
  begin
    core[l].drops_seen := lane[l].drops;
    core[l].lost := true;
    StreamEvent();
  end;

  -- reset of the lane side, synchronized into the core side
  rule "lane reset assert"
    !finished & l = LANES-1 & LANE_RESETS & faults_left > 0 & !lane[l].reset & lock_queue[l].count < 2
  ==>
  begin
    faults_left := faults_left - 1;
    lane[l].reset := true;
    if lane[l].locked then Push(lock_queue[l], false); endif;
    lane[l].locked := false;
    lane[l].marked := false;
    undefine lane[l].position;
    lane[l].pending := 0;
    lane[l].write_pointer := 0;
    lane[l].read_sync := 0;
    Push(reset_queue[l], true);
  end;

  -- the minimum reset length outlasts the core-side clear and both pointer synchronizers
  rule "lane reset release"
    !finished & lane[l].reset & core[l].partner_reset & reset_queue[l].count = 0
  ==>
  begin
    lane[l].reset := false;
    Push(reset_queue[l], false);
  end;

  rule "reset arrive"
    !finished & reset_queue[l].count > 0
  ==>
  var v: boolean;
  begin
    v := reset_queue[l].value[0];
    Pop(reset_queue[l]);
    if v = core[l].partner_reset then
      error "reset change that the core did not expect";
    endif;
    core[l].partner_reset := v;
    if v then
      core[l].read_pointer := 0;
      core[l].write_sync := 0;
      core[l].lost := true;
      StreamEvent();
    endif;
  end;
end;

-- deskew
procedure Retire(l: lane_t);
begin
  undefine lane[l].store[core[l].read_pointer % DEPTH];
  core[l].read_pointer := (core[l].read_pointer + 1) % POINTERS;
end;

procedure PatternDone();
begin
  assert !lost[pattern] "pattern ended with words lost and no error";
  armed := false;
  pattern := pattern + 1;
  undefine expected;
  bad := false;
  if pattern = 2 then
    cover "second pattern completes" true;
    Finish();
  endif;
end;

procedure StreamWord();
var w: array [lane_t] of word_t;
    junk: boolean;
    apart: boolean;
    order: boolean;
begin
  junk := false;
  for l: lane_t do
    if HeadJunk(l) then junk := true; else w[l] := lane[l].store[core[l].read_pointer % DEPTH]; endif;
  endfor;
  for l: lane_t do
    Retire(l);
  endfor;
  if !armed then return; endif;

  apart := junk;
  order := false;
  if !junk then
    for l: lane_t do
      if w[l].stream != w[0].stream | w[l].index != w[0].index then apart := true; endif;
    endfor;
    order := w[0].stream = pattern & w[0].index = expected;
  endif;

  if !apart & order then
    expected := expected + 1;
    if expected = Length(pattern) then PatternDone(); endif;
  else
    bad := true;
    assert !STRICT_ORDER "a stream word was written ahead of its error";
    assert apart | ErrorPending() "stream word out of order with no error";
    assert !apart | ErrorPending() "lanes popped apart with no error";
  endif;
end;

ruleset l: lane_t do
  rule "hunt discard"
    !finished & deskew = HUNT & HeadValid(l) & (HeadTag(l) != 2 | BROKEN_HUNT)
  ==>
  begin
    if !HeadJunk(l) & lane[l].store[core[l].read_pointer % DEPTH].stream = pattern then
      lost[pattern] := true;
    endif;
    Retire(l);
  end;
end;

rule "hunt found"
  !finished & deskew = HUNT
  & forall l: lane_t do HeadValid(l) & HeadTag(l) = 2 endforall
==>
begin
  deskew := RUN;
  started := true;
  StreamWord();
end;

rule "run pop"
  !finished & deskew = RUN
  & forall l: lane_t do HeadValid(l) & HeadTag(l) != 2 endforall
==>
begin
  if exists l: lane_t do HeadTag(l) = 1 endexists
     & exists l: lane_t do HeadTag(l) = 0 endexists then
    RaiseError();
  else
    StreamWord();
  endif;
end;

rule "run park"
  !finished & deskew = RUN
  & exists l: lane_t do HeadValid(l) & HeadTag(l) = 2 endexists
==>
begin
  deskew := PARK;
end;

-- software and run control
-- A clear of LANES takes only for a lane that the core sees locked.
rule "clear lanes"
  !finished & !cleared
==>
begin
  for l: lane_t do
    if core[l].locked then core[l].lost := false; endif;
  endfor;
  cut := false;
  cleared := true;
end;

rule "arm"
  !finished & !armed & pattern < 2
==>
begin
  if ARM_CHECK
     & (cut | deskew = HUNT | exists l: lane_t do core[l].lost | !core[l].locked endexists) then
    -- refused, with ERROR bit 9
    RaiseError();
  else
    armed := true;
    deskew := HUNT;
    started := false;
    strobed := false;
    expected := 0;
    bad := false;
  endif;
end;

rule "strobe"
  !finished & armed & !strobed
==>
begin
  strobed := true;
  if !started then RaiseError(); endif;
end;

rule "abort"
  !finished & armed & aborts_left > 0 & (started | !ABORT_ONLY_AFTER_START)
==>
begin
  aborts_left := aborts_left - 1;
  armed := false;
  if deskew = HUNT then cut := true; endif;
  deskew := STOP;
  pattern := pattern + 1;
  undefine expected;
  bad := false;
  if pattern = 2 then Finish(); endif;
end;

rule "finished"
  finished
==>
begin
end;

startstate
begin
  source_slot := 0;
  source_stream := 0;
  source_active := false;
  undefine source_index;
  for l: lane_t do
    wire[l].count := 0;
    undefine wire[l].entry;
    lane[l].reset := false;
    lane[l].locked := false;
    lane[l].marked := false;
    undefine lane[l].position;
    lane[l].pending := 0;
    lane[l].write_pointer := 0;
    lane[l].read_sync := 0;
    undefine lane[l].store;
    lane[l].drops := 0;
    core[l].read_pointer := 0;
    core[l].write_sync := 0;
    core[l].partner_reset := false;
    core[l].locked := false;
    core[l].lost := true;
    core[l].drops_seen := 0;
    lock_queue[l].count := 0;
    undefine lock_queue[l].value;
    reset_queue[l].count := 0;
    undefine reset_queue[l].value;
  endfor;
  deskew := STOP;
  started := false;
  pattern := 0;
  armed := false;
  strobed := false;
  stream_error := false;
  finished := false;
  cut := false;
  cleared := false;
  undefine expected;
  bad := false;
  for s: stream_t do lost[s] := false; endfor;
  faults_left := FAULTS;
  aborts_left := ABORTS;
end;

liveness "pattern ends or error" finished;
