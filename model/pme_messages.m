const
  LINES: 2;
  VERSIONS: 3;
  FRAMES: 2;
  CREDITS: 3;
  REDO_LIMIT: 1;
  STORES: 3;
  ATTEMPTS: 2;
  RESETS: 1;
  ACCESS_DEPTH: 2;
  LINK_DEPTH: 3;
  WRITE_DEPTH: 6;

  -- abort decided mid-pass as soon as it is certain
  EARLY_ABORT: false;

  -- remap_ready once the old translation's accesses are accepted, not released
  READY_ON_ACCEPT: false;

  -- seeded protocol faults, 0 is the design
  FAULT: 0;
  REREAD_OUTSTANDING: 1;
  DONE_BEFORE_CREDIT: 2;
  ABORT_FREE_BEFORE_CREDIT: 3;
  CREDIT_IN_DRAIN: 4;
  SHORT_DRAIN: 5;
  READ_PASSES_VERDICT: 6;
  REMAP_READY_EARLY: 7;
  RESET_FREES_COMMITTED: 8;
  SLOT_KEPT_AFTER_ABORT: 9;

type
  line_t: 0..LINES-1;
  beat_t: 0..1;
  version_t: 0..VERSIONS-1;
  frame_t: 0..FRAMES-1;
  attempt_t: 1..ATTEMPTS;
  pass_t: 0..REDO_LIMIT+1;
  pointer_t: 0..LINES;
  credit_t: 0..CREDITS;

  entry_state_t: enum {FREE, WAIT, COPY, DRAIN, NOTIFY, RETIRE};
  verdict_t: enum {PEER, PEER_TRACKED, LOCAL};
  access_stage_t: enum {PRESENTED, ACCEPTED, DECIDED};
  map_t: enum {MAP_PEER, MAP_INVALID, MAP_LOCAL};
  phase_t: enum {IDLE, ASKED, READING, STAGED};
  link_kind_t: enum {LINK_STORE, LINK_READ};
  write_stage_t: enum {WRITING, CREDITING};

  access_t: record
    line: line_t;
    version: version_t;
    stage: access_stage_t;
    retry: boolean;
    verdict: verdict_t;
    frame: frame_t;
  end;

  entry_t: record
    state: entry_state_t;
    attempt: attempt_t;
    frame: frame_t;
    pass: pass_t;
    pointer: pointer_t;
    copied: array [line_t] of boolean;
    redo: array [line_t] of boolean;
    outstanding: array [line_t] of boolean;
    request_sent: boolean;
  end;

  engine_line_t: record
    phase: phase_t;
    ahead: 0..ACCESS_DEPTH;
    version: version_t;
    unwritten: 0..2;
    uncredited: 0..2;
    reported: boolean;
  end;

  link_item_t: record
    kind: link_kind_t;
    line: line_t;
    version: version_t;
    attempt: attempt_t;
  end;

  response_t: record
    valid: boolean;
    attempt: attempt_t;
    version: version_t;
  end;

  write_t: record
    frame: frame_t;
    line: line_t;
    beat: beat_t;
    version: version_t;
    attempt: attempt_t;
    stage: write_stage_t;
  end;

  commit_request_t: record
    valid: boolean;
    frame: frame_t;
  end;

var
  -- gpu and mmu
  stores_left: 0..STORES;
  newest: array [line_t] of version_t;
  map: map_t;
  map_frame: frame_t;

  -- endpoint and access pipeline, oldest first
  access: array [0..ACCESS_DEPTH-1] of access_t;
  access_count: 0..ACCESS_DEPTH;

  -- peer link and peer memory
  link: array [0..LINK_DEPTH-1] of link_item_t;
  link_count: 0..LINK_DEPTH;
  response: array [line_t] of response_t;
  peer: array [line_t] of version_t;
  peer_newest: array [line_t] of version_t;

  -- slice table
  entry: entry_t;
  attempts_used: 0..ATTEMPTS;
  committed: boolean;

  -- copy engine
  slot_busy: boolean;
  slot_attempt: attempt_t;
  slot_frame: frame_t;
  engine: array [line_t] of engine_line_t;
  credits: credit_t;
  tracked: 0..WRITE_DEPTH;
  drain: boolean;

  -- local memory
  write: array [0..WRITE_DEPTH-1] of write_t;
  write_count: 0..WRITE_DEPTH;
  memory: array [frame_t] of array [line_t] of array [beat_t] of version_t;

  -- commit control and frame pool
  commit_request: commit_request_t;
  notice_valid: boolean;
  notice_frame: frame_t;
  pool: array [frame_t] of frame_t;
  pool_count: 0..FRAMES;

  -- core reset
  resets_left: 0..RESETS;
  clearing: boolean;

-- queue functions

procedure pop_access();
begin
  for i: 0..ACCESS_DEPTH-2 do
    if i + 1 < access_count then
      access[i] := access[i+1];
    endif;
  endfor;
  undefine access[access_count-1];
  access_count := access_count - 1;
end;

procedure pop_link();
begin
  for i: 0..LINK_DEPTH-2 do
    if i + 1 < link_count then
      link[i] := link[i+1];
    endif;
  endfor;
  undefine link[link_count-1];
  link_count := link_count - 1;
end;

procedure pop_write();
begin
  for i: 0..WRITE_DEPTH-2 do
    if i + 1 < write_count then
      write[i] := write[i+1];
    endif;
  endfor;
  undefine write[write_count-1];
  write_count := write_count - 1;
end;

procedure push_pool(f: frame_t);
begin
  pool[pool_count] := f;
  pool_count := pool_count + 1;
  undefine memory[f];
end;

function first_access(stage: access_stage_t): 0..ACCESS_DEPTH;
begin
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if access[i].stage = stage then
        return i;
      endif;
    endif;
  endfor;
  return ACCESS_DEPTH;
end;

function decided_count(): 0..ACCESS_DEPTH;
var n: 0..ACCESS_DEPTH;
begin
  n := 0;
  for i: 0..ACCESS_DEPTH-1 do
    if i < access_count then
      if access[i].stage = DECIDED then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function first_write(): 0..WRITE_DEPTH;
begin
  for i: 0..WRITE_DEPTH-1 do
    if i < write_count then
      if write[i].stage = WRITING then
        return i;
      endif;
    endif;
  endfor;
  return WRITE_DEPTH;
end;

-- table functions

function next_read(): pointer_t;
begin
  for l: line_t do
    if l >= entry.pointer & (entry.pass = 0 | entry.redo[l]) then
      return l;
    endif;
  endfor;
  return LINES;
end;

function copying(): boolean;
begin
  return entry.state = COPY | entry.state = DRAIN;
end;

function nothing_outstanding(): boolean;
begin
  return forall l: line_t do !entry.outstanding[l] endforall;
end;

function frame_owned(f: frame_t): boolean;
begin
  return (exists i: frame_t do i < pool_count & pool[i] = f endexists)
       | (entry.state != FREE & entry.state != WAIT & entry.frame = f)
       | (map = MAP_LOCAL & map_frame = f);
end;

procedure free_entry();
begin
  entry.state := FREE;
  undefine entry.attempt;
  undefine entry.frame;
  undefine entry.pass;
  undefine entry.pointer;
  undefine entry.copied;
  undefine entry.redo;
  undefine entry.outstanding;
  undefine entry.request_sent;
end;

procedure release_slot();
begin
  slot_busy := false;
  undefine slot_attempt;
  undefine slot_frame;
end;

procedure idle_line(l: line_t);
begin
  engine[l].phase := IDLE;
  undefine engine[l].ahead;
  undefine engine[l].version;
  undefine engine[l].unwritten;
  undefine engine[l].uncredited;
  undefine engine[l].reported;
end;

procedure report_done(l: line_t);
begin
  if !copying() then
    error "line done reported to an entry that is not copying";
  endif;
  if !entry.outstanding[l] then
    error "line done reported for a line with no read outstanding";
  endif;
  entry.outstanding[l] := false;
end;

startstate "power-up"
begin
  stores_left := STORES;
  for l: line_t do
    newest[l] := 0;
    peer[l] := 0;
    peer_newest[l] := 0;
    undefine response[l];
    response[l].valid := false;
    idle_line(l);
  endfor;
  map := MAP_PEER;
  undefine map_frame;

  undefine access;
  access_count := 0;
  undefine link;
  link_count := 0;

  undefine entry;
  free_entry();
  attempts_used := 0;
  committed := false;

  release_slot();
  credits := CREDITS;
  tracked := 0;
  drain := false;

  undefine write;
  write_count := 0;
  undefine memory;

  undefine commit_request;
  commit_request.valid := false;
  notice_valid := false;
  undefine notice_frame;
  undefine pool;
  pool_count := 0;
  for f: frame_t do
    push_pool(f);
  endfor;

  resets_left := RESETS;
  clearing := false;
end;

-- gpu stores

ruleset l: line_t do
  rule "gpu store"
    stores_left > 0 & map != MAP_INVALID & (map = MAP_LOCAL | access_count < ACCESS_DEPTH)
  ==>
  var v: version_t;
  begin
    v := (newest[l] + 1) % VERSIONS;
    newest[l] := v;
    stores_left := stores_left - 1;
    if map = MAP_LOCAL then
      for b: beat_t do
        memory[map_frame][l][b] := v;
      endfor;
    else
      access[access_count].line := l;
      access[access_count].version := v;
      access[access_count].stage := PRESENTED;
      access[access_count].retry := false;
      access_count := access_count + 1;
    endif;
  endrule;
endruleset;

-- access port

rule "access accepted"
  !clearing & first_access(PRESENTED) < ACCESS_DEPTH
==>
begin
  access[first_access(PRESENTED)].stage := ACCEPTED;
endrule;

rule "stage 3 lookup"
  first_access(ACCEPTED) < ACCESS_DEPTH
==>
var i: 0..ACCESS_DEPTH-1;
    l: line_t;
begin
  i := first_access(ACCEPTED);
  l := access[i].line;
  access[i].stage := DECIDED;
  switch entry.state
  case FREE:
    access[i].verdict := PEER;
  case WAIT, DRAIN:
    access[i].verdict := PEER_TRACKED;
  case COPY:
    access[i].verdict := PEER_TRACKED;
    if entry.copied[l] then
      entry.redo[l] := true;
    endif;
  case NOTIFY, RETIRE:
    access[i].verdict := LOCAL;
    access[i].frame := entry.frame;
  endswitch;
  if access[i].verdict != LOCAL & committed then
    error "store routed to peer memory after its page committed";
  endif;
endrule;

rule "verdict released"
  access_count > 0 & access[0].stage = DECIDED
  & (access[0].verdict = LOCAL | link_count < LINK_DEPTH)
==>
begin
  if access[0].verdict = LOCAL then
    for b: beat_t do
      memory[access[0].frame][access[0].line][b] := access[0].version;
    endfor;
  else
    if committed then
      error "store released to peer memory after its page committed";
    endif;
    peer_newest[access[0].line] := access[0].version;
    link[link_count].kind := LINK_STORE;
    link[link_count].line := access[0].line;
    link[link_count].version := access[0].version;
    link_count := link_count + 1;
  endif;
  pop_access();
  for l: line_t do
    if engine[l].phase = ASKED then
      if engine[l].ahead > 0 then
        engine[l].ahead := engine[l].ahead - 1;
      endif;
    endif;
  endfor;
endrule;

-- table entry life

rule "threshold reached"
  entry.state = FREE & map = MAP_PEER & attempts_used < ATTEMPTS & !clearing
==>
begin
  attempts_used := attempts_used + 1;
  entry.state := WAIT;
  entry.attempt := attempts_used;
endrule;

rule "slot and frame granted"
  entry.state = WAIT & !slot_busy & pool_count > 0
==>
begin
  entry.state := COPY;
  entry.frame := pool[0];
  for i: 0..FRAMES-2 do
    if i + 1 < pool_count then
      pool[i] := pool[i+1];
    endif;
  endfor;
  undefine pool[pool_count-1];
  pool_count := pool_count - 1;
  entry.pass := 0;
  entry.pointer := 0;
  for l: line_t do
    entry.copied[l] := false;
    entry.redo[l] := false;
    entry.outstanding[l] := false;
    if engine[l].phase != IDLE then
      error "slot granted while the copy engine still holds a line";
    endif;
  endfor;
  slot_busy := true;
  slot_attempt := entry.attempt;
  slot_frame := entry.frame;
endrule;

procedure issue_read(l: line_t);
begin
  entry.copied[l] := true;
  entry.outstanding[l] := true;
  entry.redo[l] := false;
  if engine[l].phase != IDLE then
    error "read request for a line whose read is outstanding";
  endif;
  engine[l].phase := ASKED;
  engine[l].ahead := decided_count();
end;

rule "read request"
  entry.state = COPY & !drain & entry.pointer < LINES & next_read() < LINES
==>
var l: line_t;
begin
  l := next_read();
  issue_read(l);
  entry.pointer := l + 1;
endrule;

ruleset l: line_t do
  rule "re-read at once"
    FAULT = REREAD_OUTSTANDING & entry.state = COPY & !drain
    & entry.redo[l] & entry.outstanding[l]
  ==>
  begin
    issue_read(l);
  endrule;
endruleset;

rule "sweep ends"
  entry.state = COPY & entry.pointer < LINES & next_read() = LINES
==>
begin
  entry.pointer := LINES;
endrule;

rule "pass ends"
  entry.state = COPY & entry.pointer = LINES & nothing_outstanding()
==>
begin
  if forall l: line_t do !entry.redo[l] endforall then
    for l: line_t do
      for b: beat_t do
        if isundefined(memory[entry.frame][l][b]) then
          error "page committed with a line never written";
        elsif memory[entry.frame][l][b] != peer_newest[l] then
          error "page committed with a line older than the newest store";
        endif;
      endfor;
    endfor;
    entry.state := NOTIFY;
    entry.request_sent := false;
    undefine entry.pass;
    undefine entry.pointer;
    undefine entry.copied;
    undefine entry.redo;
    undefine entry.outstanding;
    committed := true;
    release_slot();
  else
    entry.pass := entry.pass + 1;
    if entry.pass > REDO_LIMIT then
      entry.state := DRAIN;
    else
      entry.pointer := 0;
    endif;
  endif;
endrule;

rule "abort before the pass ends"
  EARLY_ABORT & entry.state = COPY & entry.pass = REDO_LIMIT
  & (exists l: line_t do entry.redo[l] & l < entry.pointer endexists)
==>
begin
  entry.state := DRAIN;
endrule;

rule "abort drained"
  entry.state = DRAIN
  & (FAULT = ABORT_FREE_BEFORE_CREDIT
     ? forall l: line_t do engine[l].phase = IDLE | engine[l].phase = STAGED endforall
     : nothing_outstanding())
==>
begin
  push_pool(entry.frame);
  free_entry();
  if FAULT = ABORT_FREE_BEFORE_CREDIT then
    slot_busy := false;
  elsif FAULT != SLOT_KEPT_AFTER_ABORT then
    release_slot();
  endif;
endrule;

-- copy engine

ruleset l: line_t do
  rule "read presented on link_req"
    engine[l].phase = ASKED & !drain & link_count < LINK_DEPTH
    & (engine[l].ahead = 0 | FAULT = READ_PASSES_VERDICT)
  ==>
  begin
    engine[l].phase := READING;
    undefine engine[l].ahead;
    link[link_count].kind := LINK_READ;
    link[link_count].line := l;
    link[link_count].attempt := slot_attempt;
    link_count := link_count + 1;
  endrule;

  rule "response beats taken"
    response[l].valid
  ==>
  begin
    if drain then
    elsif engine[l].phase != READING then
      error "link response for a line with no read outstanding";
    elsif response[l].attempt != slot_attempt then
      error "line data taken from another migration's read";
    else
      engine[l].phase := STAGED;
      engine[l].version := response[l].version;
      engine[l].unwritten := 2;
      engine[l].uncredited := 0;
      engine[l].reported := false;
      if FAULT = DONE_BEFORE_CREDIT then
        report_done(l);
        engine[l].reported := true;
      endif;
    endif;
    undefine response[l];
    response[l].valid := false;
  endrule;

  rule "local write"
    engine[l].phase = STAGED & engine[l].unwritten > 0 & !drain & credits > 0
    & write_count < WRITE_DEPTH
  ==>
  begin
    write[write_count].frame := slot_frame;
    write[write_count].line := l;
    write[write_count].beat := 2 - engine[l].unwritten;
    write[write_count].version := engine[l].version;
    write[write_count].attempt := slot_attempt;
    write[write_count].stage := WRITING;
    write_count := write_count + 1;
    tracked := tracked + 1;
    credits := credits - 1;
    engine[l].unwritten := engine[l].unwritten - 1;
    engine[l].uncredited := engine[l].uncredited + 1;
  endrule;
endruleset;

rule "local credit returned"
  write_count > 0 & write[0].stage = CREDITING
==>
var l: line_t;
begin
  l := write[0].line;
  if drain then
    if FAULT = CREDIT_IN_DRAIN then
      if credits = CREDITS then
        error "credit count above the local memory's credits";
      endif;
      credits := credits + 1;
    endif;
  elsif tracked = 0 then
    error "local_wr_credit with no local write outstanding";
  elsif tracked < write_count then
    error "credit of a write from before the core reset counted for a later write";
  else
    tracked := tracked - 1;
    if credits = CREDITS then
      error "credit count above the local memory's credits";
    endif;
    credits := credits + 1;
    engine[l].uncredited := engine[l].uncredited - 1;
    if engine[l].unwritten = 0 & engine[l].uncredited = 0 then
      if !engine[l].reported then
        report_done(l);
      endif;
      idle_line(l);
    endif;
  endif;
  pop_write();
endrule;

rule "drain ends"
  drain
  & (forall l: line_t do !response[l].valid endforall)
  & (forall i: 0..LINK_DEPTH-1 do i < link_count -> link[i].kind != LINK_READ endforall)
  & (write_count = 0 | FAULT = SHORT_DRAIN)
==>
begin
  drain := false;
  if FAULT != CREDIT_IN_DRAIN then
    credits := CREDITS;
  endif;
  tracked := 0;
endrule;

-- peer memory

rule "peer link serves"
  link_count > 0
==>
var l: line_t;
begin
  l := link[0].line;
  if link[0].kind = LINK_STORE then
    peer[l] := link[0].version;
  else
    if response[l].valid then
      error "two reads of one line outstanding on the link";
    endif;
    response[l].valid := true;
    response[l].attempt := link[0].attempt;
    response[l].version := peer[l];
  endif;
  pop_link();
endrule;

-- local memory

rule "local write visible"
  first_write() < WRITE_DEPTH
==>
var i: 0..WRITE_DEPTH-1;
begin
  i := first_write();
  memory[write[i].frame][write[i].line][write[i].beat] := write[i].version;
  write[i].stage := CREDITING;
endrule;

-- commit and remap

rule "commit request"
  entry.state = NOTIFY & !entry.request_sent
==>
begin
  entry.request_sent := true;
  commit_request.valid := true;
  commit_request.frame := entry.frame;
endrule;

rule "commit request taken"
  commit_request.valid
==>
begin
  if notice_valid then
    error "commit request while a remap notice is on offer";
  endif;
  notice_valid := true;
  notice_frame := commit_request.frame;
  undefine commit_request;
  commit_request.valid := false;
endrule;

rule "mmu invalidates"
  notice_valid & map = MAP_PEER
==>
begin
  map := MAP_INVALID;
endrule;

rule "remap_ready"
  notice_valid & map = MAP_INVALID
  & (FAULT = REMAP_READY_EARLY
     | (READY_ON_ACCEPT ? first_access(PRESENTED) = ACCESS_DEPTH : access_count = 0))
==>
begin
  if entry.state != NOTIFY then
    error "remap notice taken for an entry that is not committed";
  endif;
  notice_valid := false;
  map := MAP_LOCAL;
  map_frame := notice_frame;
  undefine notice_frame;
  entry.state := RETIRE;
  undefine entry.request_sent;
endrule;

rule "retire interval ends"
  entry.state = RETIRE & first_access(ACCEPTED) = ACCESS_DEPTH
  & !clearing
  & !(exists i: 0..ACCESS_DEPTH-1 do
        i < access_count & access[i].retry & access[i].stage = PRESENTED
      endexists)
==>
begin
  free_entry();
endrule;

-- software

ruleset f: frame_t do
  rule "frame pushed"
    !drain & !frame_owned(f)
  ==>
  begin
    push_pool(f);
  endrule;
endruleset;

-- core reset alone

ruleset mmu_keeps_invalid: boolean do
  rule "core reset"
    resets_left > 0 & (map = MAP_INVALID | mmu_keeps_invalid)
  ==>
  begin
    resets_left := resets_left - 1;
    clearing := true;
    drain := true;
    if FAULT = CREDIT_IN_DRAIN then
      credits := CREDITS;
    else
      undefine credits;
    endif;
    tracked := 0;

    if entry.state = WAIT | copying() | FAULT = RESET_FREES_COMMITTED then
      free_entry();
    elsif entry.state = NOTIFY then
      entry.request_sent := false;
    endif;
    release_slot();
    for l: line_t do
      idle_line(l);
    endfor;

    undefine commit_request;
    commit_request.valid := false;
    notice_valid := false;
    undefine notice_frame;
    if map = MAP_INVALID & !mmu_keeps_invalid then
      map := MAP_PEER;
    endif;

    undefine pool;
    pool_count := 0;

    for i: 0..ACCESS_DEPTH-1 do
      if i < access_count then
        access[i].stage := PRESENTED;
        access[i].retry := true;
        undefine access[i].verdict;
        undefine access[i].frame;
      endif;
    endfor;
  endrule;
endruleset;

rule "counter clear done"
  clearing
==>
begin
  clearing := false;
endrule;

-- end of run

rule "quiescent"
  stores_left = 0 & access_count = 0 & link_count = 0 & write_count = 0
  & (forall l: line_t do !response[l].valid endforall)
  & entry.state = FREE & !drain & !clearing & !commit_request.valid & !notice_valid
  & map != MAP_INVALID
==>
begin
  for l: line_t do
    if map = MAP_LOCAL then
      for b: beat_t do
        if isundefined(memory[map_frame][l][b]) then
          error "local frame of a committed page not written";
        elsif memory[map_frame][l][b] != newest[l] then
          error "store lost in local memory";
        endif;
      endfor;
    else
      if committed then
        error "committed page mapped back to peer memory";
      endif;
      if peer[l] != newest[l] then
        error "store lost in peer memory";
      endif;
    endif;
  endfor;
endrule;

-- ownership

invariant "frame held by one owner"
  forall f: frame_t do
    ((exists i: frame_t do i < pool_count & pool[i] = f endexists) ? 1 : 0)
    + ((copying() | entry.state = NOTIFY) & entry.frame = f ? 1 : 0)
    + ((map = MAP_LOCAL & map_frame = f) ? 1 : 0)
    <= 1
  endforall
  & forall i: 0..FRAMES-1 do
      forall j: 0..FRAMES-1 do
        (i < j & j < pool_count) -> pool[i] != pool[j]
      endforall
    endforall;

invariant "local writes belong to the copying entry"
  drain
  | forall i: 0..WRITE_DEPTH-1 do
      i < write_count
      -> (copying() & entry.attempt = write[i].attempt
          & entry.frame = write[i].frame)
    endforall;

invariant "reads belong to the copying entry"
  drain
  | forall l: line_t do
      (engine[l].phase != IDLE
       -> (copying() & entry.attempt = slot_attempt & entry.outstanding[l]))
      & (response[l].valid -> engine[l].phase = READING)
    endforall;

invariant "one read per line on the link"
  forall l: line_t do
    (response[l].valid ? 1 : 0)
    + (exists i: 0..LINK_DEPTH-1 do
         i < link_count & link[i].kind = LINK_READ & link[i].line = l
       endexists ? 1 : 0)
    <= 1
  endforall;

invariant "credits conserved"
  drain | credits + tracked = CREDITS;

-- data

invariant "committed entry keeps the local verdict"
  committed & map != MAP_LOCAL -> entry.state = NOTIFY;

-- progress

liveness "entry ends"
  entry.state = FREE;

-- reachability of the cases that matter

cover "store marks a line whose read is outstanding"
  entry.state = COPY & exists l: line_t do entry.redo[l] & entry.outstanding[l] endexists;
cover "redo pass"
  entry.state = COPY & entry.pass = REDO_LIMIT;
cover "abort"
  entry.state = DRAIN;
cover "abort with work outstanding"
  !EARLY_ABORT | (entry.state = DRAIN & !nothing_outstanding());
cover "commit"
  entry.state = NOTIFY;
cover "late response in the drain"
  drain & exists l: line_t do response[l].valid endexists;
cover "late credit in the drain"
  drain & write_count > 0;
cover "retire interval restarted by a core reset"
  entry.state = RETIRE & clearing;
cover "notice sent again after a core reset"
  entry.state = NOTIFY & map = MAP_INVALID & !notice_valid;
cover "store routed local"
  access_count > 0 & access[0].stage = DECIDED & access[0].verdict = LOCAL;
