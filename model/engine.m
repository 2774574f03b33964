-- Loop engine of the pvd block, one rule firing per core cycle

const
  LEVELS: 2;
  QUEUE: 3;
  LINES: 4;
  DESCRIPTORS: 4;
  TOKENS: 10;
  EXPANSION: 27;
  SHAPES: 14;

  -- rules under test
  BROKEN_STALE: false;
  BROKEN_REARM: false;

type
  line_t: 0..LINES-1;
  level_t: 0..LEVELS;
  number_t: 0..DESCRIPTORS;
  vector_t: 1..6;
  cause_t: 0..10;
  kind_t: enum { LOOP_BEGIN, LOOP_END, LITERAL, REPEAT, HALT };
  mode_t: enum { STREAM, REPLAY };

  token_t: record
    kind: kind_t;
    argument: 0..6;
  end;

  descriptor_t: record
    start: 0..LINES;
    length: 1..LINES;
    count: 1..3;
  end;

  entry_t: record
    number: 0..DESCRIPTORS-1;
    start: line_t;
    last: line_t;
    left: 0..2;
    saved_head: number_t;
    saved_count: 0..QUEUE;
  end;

var
  -- program
  token: array [0..TOKENS-1] of token_t;
  table: array [0..DESCRIPTORS-1] of descriptor_t;
  reference: array [0..EXPANSION-1] of vector_t;
  reference_length: 0..EXPANSION;
  expected_cause: cause_t;

  -- decoder
  position: 0..TOKENS-1;
  repeats: 0..2;
  previous: vector_t;

  -- engine
  mode: mode_t;
  replay_base: level_t;
  next_line: line_t;
  level: array [0..LEVELS-1] of entry_t;
  depth: level_t;
  write_line: 0..LINES;
  current: line_t;
  ended: level_t;
  queue_head: number_t;
  queue_count: 0..QUEUE;
  queue_sent: boolean;
  queue_back: boolean;
  next_expected: number_t;
  cache: array [line_t] of vector_t;

  -- checker
  issued: 0..EXPANSION;
  finished: boolean;
  cause: cause_t;

-- program loading
procedure Token(i: 0..TOKENS-1; k: kind_t; a: 0..6);
begin
  token[i].kind := k;
  token[i].argument := a;
end;

procedure Describe(n: 0..DESCRIPTORS-1; s: 0..LINES; l: 1..LINES; c: 1..3);
begin
  table[n].start := s;
  table[n].length := l;
  table[n].count := c;
end;

procedure Expand();
var ret: array [0..LEVELS-1] of 0..TOKENS-1;
    left: array [0..LEVELS-1] of 0..2;
    sp: 0..LEVELS;
    pc: 0..TOKENS-1;
    last: vector_t;
begin
  sp := 0;
  pc := 0;
  reference_length := 0;
  while token[pc].kind != HALT do
    switch token[pc].kind
    case LOOP_BEGIN:
      ret[sp] := pc + 1;
      left[sp] := table[token[pc].argument].count - 1;
      sp := sp + 1;
      pc := pc + 1;
    case LOOP_END:
      if left[sp-1] > 0 then
        left[sp-1] := left[sp-1] - 1;
        pc := ret[sp-1];
      else
        sp := sp - 1;
        pc := pc + 1;
      endif;
    case LITERAL:
      last := token[pc].argument;
      reference[reference_length] := last;
      reference_length := reference_length + 1;
      pc := pc + 1;
    case REPEAT:
      for i: 1..2 do
        if i <= token[pc].argument then
          reference[reference_length] := last;
          reference_length := reference_length + 1;
        endif;
      endfor;
      pc := pc + 1;
    endswitch;
  endwhile;
end;

-- letters a b c x y z are vectors 1 to 6
procedure Load(shape: 0..SHAPES-1; c0: 1..3; c1: 1..3; c2: 1..2; n: 1..2;
               o: 0..1; stale: line_t);
var loops: number_t;
begin
  undefine token;
  undefine table;
  expected_cause := 0;
  switch shape
  case 0: -- A { a B { b c } }, shared last line
    Token(0, LOOP_BEGIN, 0); Token(1, LITERAL, 1); Token(2, LOOP_BEGIN, 1); Token(3, LITERAL, 2);
    Token(4, LITERAL, 3); Token(5, LOOP_END, 0); Token(6, LOOP_END, 0); Token(7, HALT, 0);
    Describe(0, o, 3, c0); Describe(1, o+1, 2, c1); loops := 2;
  case 1: -- A { B { x } }, shared first and last line
    Token(0, LOOP_BEGIN, 0); Token(1, LOOP_BEGIN, 1); Token(2, LITERAL, 4); Token(3, LOOP_END, 0);
    Token(4, LOOP_END, 0); Token(5, HALT, 0);
    Describe(0, o, 1, c0); Describe(1, o, 1, c1); loops := 2;
  case 2: -- A { B { x } y }, shared first line
    Token(0, LOOP_BEGIN, 0); Token(1, LOOP_BEGIN, 1); Token(2, LITERAL, 4); Token(3, LOOP_END, 0);
    Token(4, LITERAL, 5); Token(5, LOOP_END, 0); Token(6, HALT, 0);
    Describe(0, o, 2, c0); Describe(1, o, 1, c1); loops := 2;
  case 3: -- A { x } B { y }, siblings back to back
    Token(0, LOOP_BEGIN, 0); Token(1, LITERAL, 4); Token(2, LOOP_END, 0); Token(3, LOOP_BEGIN, 1);
    Token(4, LITERAL, 5); Token(5, LOOP_END, 0); Token(6, HALT, 0);
    Describe(0, o, 1, c0); Describe(1, o+1, 1, c1); loops := 2;
  case 4: -- A { a B { b } c }
    Token(0, LOOP_BEGIN, 0); Token(1, LITERAL, 1); Token(2, LOOP_BEGIN, 1); Token(3, LITERAL, 2);
    Token(4, LOOP_END, 0); Token(5, LITERAL, 3); Token(6, LOOP_END, 0); Token(7, HALT, 0);
    Describe(0, o, 3, c0); Describe(1, o+1, 1, c1); loops := 2;
  case 5: -- A { a repeat n }
    Token(0, LOOP_BEGIN, 0); Token(1, LITERAL, 1); Token(2, REPEAT, n); Token(3, LOOP_END, 0);
    Token(4, HALT, 0);
    Describe(0, o, 1+n, c0); loops := 1;
  case 6: -- A { B { x } C { y } }
    Token(0, LOOP_BEGIN, 0); Token(1, LOOP_BEGIN, 1); Token(2, LITERAL, 4); Token(3, LOOP_END, 0);
    Token(4, LOOP_BEGIN, 2); Token(5, LITERAL, 5); Token(6, LOOP_END, 0); Token(7, LOOP_END, 0);
    Token(8, HALT, 0);
    Describe(0, o, 2, c0); Describe(1, o, 1, c1); Describe(2, o+1, 1, c2); loops := 3;
  case 7: -- a repeat n, no loop
    Token(0, LITERAL, 1); Token(1, REPEAT, n); Token(2, HALT, 0);
    loops := 0;
  case 8: -- A { B { x } } z C { y }, loops after a replay
    Token(0, LOOP_BEGIN, 0); Token(1, LOOP_BEGIN, 1); Token(2, LITERAL, 4); Token(3, LOOP_END, 0);
    Token(4, LOOP_END, 0); Token(5, LITERAL, 6); Token(6, LOOP_BEGIN, 2); Token(7, LITERAL, 5);
    Token(8, LOOP_END, 0); Token(9, HALT, 0);
    Describe(0, o, 1, c0); Describe(1, o, 1, c1); Describe(2, o, 1, c2); loops := 3;
  case 9: -- A { B { x repeat n } }
    Token(0, LOOP_BEGIN, 0); Token(1, LOOP_BEGIN, 1); Token(2, LITERAL, 4); Token(3, REPEAT, n);
    Token(4, LOOP_END, 0); Token(5, LOOP_END, 0); Token(6, HALT, 0);
    Describe(0, o, 1+n, c0); Describe(1, o, 1+n, c1); loops := 2;
  case 10: -- A { B { C { x } } }, one level too many
    Token(0, LOOP_BEGIN, 0); Token(1, LOOP_BEGIN, 1); Token(2, LOOP_BEGIN, 2); Token(3, LITERAL, 4);
    Token(4, LOOP_END, 0); Token(5, LOOP_END, 0); Token(6, LOOP_END, 0); Token(7, HALT, 0);
    Describe(0, o, 1, c0); Describe(1, o, 1, c1); Describe(2, o, 1, c2); loops := 3;
    expected_cause := 5;
  case 11: -- A { a b } with a descriptor of one line
    Token(0, LOOP_BEGIN, 0); Token(1, LITERAL, 1); Token(2, LITERAL, 2); Token(3, LOOP_END, 0);
    Token(4, HALT, 0);
    Describe(0, o, 1, c0); loops := 1;
    expected_cause := 9;
  case 12: -- A { a b } starting on the last line
    Token(0, LOOP_BEGIN, 0); Token(1, LITERAL, 1); Token(2, LITERAL, 2); Token(3, LOOP_END, 0);
    Token(4, HALT, 0);
    Describe(0, LINES-1, 2, c0); loops := 1;
    expected_cause := 7;
  case 13: -- A { a HALT, no loop-end
    Token(0, LOOP_BEGIN, 0); Token(1, LITERAL, 1); Token(2, HALT, 0);
    Describe(0, o, 2, c0); loops := 1;
    expected_cause := 10;
  endswitch;

  -- every entry after the program's loops is stale
  for i: 0..DESCRIPTORS-1 do
    if i >= loops then Describe(i, stale, 1, 2); endif;
  endfor;

  -- the loop-begins carry their descriptor numbers in program order
  loops := 0;
  for i: 0..TOKENS-1 do
    if !isundefined(token[i].kind) then
      if token[i].kind = LOOP_BEGIN then
        token[i].argument := loops;
        loops := loops + 1;
      endif;
    endif;
  endfor;

  undefine reference;
  reference_length := 0;
  if expected_cause = 0 then Expand(); endif;
end;

-- checker
procedure Finish();
begin
  finished := true;
  undefine position;
  undefine repeats;
  undefine previous;
  undefine mode;
  undefine replay_base;
  undefine next_line;
  undefine level;
  undefine depth;
  undefine write_line;
  undefine current;
  undefine ended;
  undefine queue_head;
  undefine queue_count;
  undefine queue_sent;
  undefine queue_back;
  undefine next_expected;
  undefine cache;
  undefine issued;
  undefine token;
  undefine table;
  undefine reference;
  undefine reference_length;
end;

procedure Fail(c: cause_t);
begin
  assert expected_cause != 0 "pattern error on a legal program";
  assert c = expected_cause "pattern error with the wrong cause";
  cause := c;
  Finish();
end;

procedure Issue(v: vector_t);
begin
  if expected_cause = 0 then
    assert issued < reference_length "vector issued after the expansion";
    assert reference[issued] = v "issued vector differs from the expansion";
  endif;
  if issued < EXPANSION then issued := issued + 1; endif;
end;

procedure Done();
begin
  assert expected_cause = 0 "illegal program ended without a pattern error";
  assert issued = reference_length "pattern ended before its expansion";
  Finish();
end;

-- stack
function Push(n: number_t): boolean;
var d: descriptor_t;
begin
  if depth = LEVELS then Fail(5); return false; endif;
  d := table[n];
  if d.start + d.length - 1 > LINES-1 then Fail(7); return false; endif;
  level[depth].number := n;
  level[depth].start := d.start;
  level[depth].last := d.start + d.length - 1;
  level[depth].left := d.count - 1;
  level[depth].saved_head := n + 1;
  level[depth].saved_count := queue_count - 1;
  depth := depth + 1;
  queue_head := queue_head + 1;
  queue_count := queue_count - 1;
  return true;
end;

procedure PopTo(d: level_t);
begin
  for i: 0..LEVELS-1 do
    if i >= d then undefine level[i]; endif;
  endfor;
  depth := d;
end;

-- loops met in a replay are the queued descriptors before the stream's next loop-begin
function ReplayPushes(line: line_t): boolean;
begin
  while queue_head < DESCRIPTORS & (queue_head < next_expected | BROKEN_STALE)
        & table[queue_head].start = line do
    if queue_count = 0 then Fail(6); return false; endif;
    if !Push(queue_head) then return false; endif;
  endwhile;
  return true;
end;

-- compare the line just issued with every open level's last line
function Compare(streamed: boolean): boolean;
var hits: level_t;
    jump: level_t;
    found: boolean;
begin
  hits := 0;
  found := false;
  for i: 0..LEVELS-1 do
    if i < depth then
      if level[i].last = current then
        hits := hits + 1;
        if level[i].left > 0 then jump := i; found := true; endif;
      endif;
    endif;
  endfor;
  if streamed then ended := hits; endif;

  if found then
    PopTo(jump + 1);
    level[jump].left := level[jump].left - 1;
    if mode = STREAM then
      mode := REPLAY;
      replay_base := jump;
    elsif jump < replay_base then
      replay_base := jump;
    endif;
    next_line := level[jump].start;
    if !BROKEN_REARM then
      queue_head := level[jump].saved_head;
      queue_count := level[jump].saved_count;
      queue_sent := false;
      queue_back := false;
    endif;
    return ReplayPushes(next_line);
  endif;

  PopTo(depth - hits);
  if mode = REPLAY then
    if depth > replay_base then
      next_line := current + 1;
      return ReplayPushes(next_line);
    endif;
    mode := STREAM;
    undefine replay_base;
    undefine next_line;
    assert BROKEN_STALE | BROKEN_REARM | queue_head = next_expected "queue lost its place after a replay";
  endif;
  return true;
end;

-- A read sent in one cycle returns in the next and fills the queue at the
-- end of the cycle after, so its entry can be pushed in the third cycle.
procedure Refill();
var ahead: 0..QUEUE+1;
begin
  if queue_back then
    queue_count := queue_count + 1;
  endif;
  queue_back := queue_sent;
  ahead := queue_count;
  if queue_back then ahead := ahead + 1; endif;
  queue_sent := ahead < QUEUE & queue_head + ahead < DESCRIPTORS;
end;

rule "cycle"
  !finished
==>
var pops: 0..LEVELS+1;
    pushes: 0..LEVELS+1;
    v: vector_t;
    halt: boolean;
begin
  if mode = STREAM then
    -- the group at E2
    pops := 0;
    pushes := 0;
    halt := false;
    if repeats > 0 then
      repeats := repeats - 1;
      v := previous;
    else
      while token[position].kind = LOOP_END | token[position].kind = LOOP_BEGIN do
        if token[position].kind = LOOP_END then pops := pops + 1; else pushes := pushes + 1; endif;
        position := position + 1;
      endwhile;
      switch token[position].kind
      case LITERAL:
        v := token[position].argument;
        position := position + 1;
      case REPEAT:
        v := previous;
        repeats := token[position].argument - 1;
        position := position + 1;
      case HALT:
        halt := true;
      endswitch;
      if pops != ended then Fail(9); return; endif;
      ended := 0;
    endif;

    for k: 1..LEVELS+1 do
      if k <= pushes then
        if depth < LEVELS & queue_count = 0 then Fail(6); return; endif;
        assert queue_head = next_expected "loop-begin out of program order";
        if depth < LEVELS & depth > 0 & table[queue_head].start != write_line then Fail(8); return; endif;
        if depth = 0 then write_line := table[queue_head].start; endif;
        if !Push(queue_head) then return; endif;
        next_expected := next_expected + 1;
      endif;
    endfor;

    if halt then
      if depth > 0 then Fail(10); else Done(); endif;
      return;
    endif;

    Issue(v);
    previous := v;
    if depth > 0 then
      assert write_line < LINES "write past the last cache line";
      cache[write_line] := v;
      current := write_line;
      write_line := write_line + 1;
      if !Compare(true) then return; endif;
    endif;
  else
    v := cache[next_line];
    Issue(v);
    current := next_line;
    if !Compare(false) then return; endif;
  endif;
  Refill();
end;

rule "finished"
  finished
==>
begin
end;

ruleset shape: 0..SHAPES-1; c0: 1..3; c1: 1..3; c2: 1..2; n: 1..2; o: 0..1; stale: line_t do
  startstate
  begin
    Load(shape, c0, c1, c2, n, o, stale);
    position := 0;
    repeats := 0;
    undefine previous;
    mode := STREAM;
    undefine replay_base;
    undefine next_line;
    undefine level;
    depth := 0;
    write_line := 0;
    undefine current;
    ended := 0;
    -- primed: the queue is full before the first cycle
    queue_head := 0;
    queue_count := QUEUE;
    queue_sent := false;
    queue_back := false;
    next_expected := 0;
    undefine cache;
    issued := 0;
    finished := false;
    cause := 0;
  end;
end;

liveness "pattern ends" finished;
