const
  LINES: 2;
  LANES: 2;
  VERSIONS: 3;
  REDO_LIMIT: 2;
  STORES: 6;
  ATTEMPTS: 2;
  VERDICT_STAGES: 3;
  READ_STAGES: 4;

  -- a store marking a line in the cycle its re-read is issued keeps the redo bit
  REISSUE_KEEPS_REDO: false;

  -- seeded protocol faults, 0 is the design
  FAULT: 0;
  COMMIT_BEFORE_STORES: 1;
  READ_AS_FAST_AS_VERDICT: 2;
  REREAD_OUTSTANDING: 3;
  MARK_AT_LINK_REQ: 4;
  DRAIN_WAITS_FOR_REDO: 5;

type
  line_t: 0..LINES-1;
  lane_t: 0..LANES-1;
  version_t: 0..VERSIONS-1;
  pass_t: 0..REDO_LIMIT+1;
  pointer_t: 0..LINES;
  read_stage_t: 1..READ_STAGES;
  verdict_stage_t: 1..VERDICT_STAGES;

  entry_state_t: enum {FREE, WAIT, COPY, DRAIN, NOTIFY};
  verdict_t: enum {PEER, PEER_TRACKED, LOCAL};
  phase_t: enum {IDLE, REQUEST, LINKED, STAGED};

  entry_t: record
    state: entry_state_t;
    pass: pass_t;
    pointer: pointer_t;
    copied: array [line_t] of boolean;
    redo: array [line_t] of boolean;
    outstanding: array [line_t] of boolean;
  end;

  verdict_reg_t: record
    valid: boolean;
    line: line_t;
    version: version_t;
    verdict: verdict_t;
  end;

  engine_line_t: record
    phase: phase_t;
    stage: read_stage_t;
    version: version_t;
  end;

var
  entry: entry_t;
  attempts_used: 0..ATTEMPTS;
  committed: boolean;

  verdict_pipe: array [verdict_stage_t] of array [lane_t] of verdict_reg_t;
  engine: array [line_t] of engine_line_t;

  stores_left: 0..STORES;
  newest: array [line_t] of version_t;
  peer: array [line_t] of version_t;
  peer_newest: array [line_t] of version_t;
  frame: array [line_t] of version_t;

function read_stages(): read_stage_t;
begin
  return FAULT = READ_AS_FAST_AS_VERDICT ? VERDICT_STAGES : READ_STAGES;
end;

function lane_count(lanes: 0..6): 0..LANES;
begin
  return lanes = 0 ? 0 : (lanes <= 2 ? 1 : 2);
end;

function lane_line(lanes: 0..6; lane: lane_t): line_t;
begin
  switch lanes
  case 1: return 0;
  case 2: return 1;
  case 3: return 0;
  case 4: return lane = 0 ? 0 : 1;
  case 5: return lane = 0 ? 1 : 0;
  else return 1;
  endswitch;
end;

function presenting(): pointer_t;
begin
  for l: line_t do
    if engine[l].phase = REQUEST then
      if engine[l].stage = read_stages() then
        return l;
      endif;
    endif;
  endfor;
  return LINES;
end;

function releasing_peer(): boolean;
begin
  return exists lane: lane_t do
    verdict_pipe[VERDICT_STAGES][lane].valid
    & verdict_pipe[VERDICT_STAGES][lane].verdict != LOCAL
  endexists;
end;

function pipe_empty(): boolean;
begin
  return forall s: verdict_stage_t do
    forall lane: lane_t do !verdict_pipe[s][lane].valid endforall
  endforall;
end;

procedure clear_reg(var reg: verdict_reg_t);
begin
  undefine reg;
  reg.valid := false;
end;

procedure idle_line(l: line_t);
begin
  undefine engine[l];
  engine[l].phase := IDLE;
end;

procedure free_entry();
begin
  undefine entry;
  entry.state := FREE;
end;

procedure fresh_copy();
begin
  entry.state := COPY;
  entry.pass := 0;
  entry.pointer := 0;
  for l: line_t do
    entry.copied[l] := false;
    entry.redo[l] := false;
    entry.outstanding[l] := false;
  endfor;
  undefine frame;
end;

procedure present(presented: pointer_t; link_ready: boolean);
begin
  if presented < LINES & link_ready then
    engine[presented].phase := LINKED;
    undefine engine[presented].stage;
    engine[presented].version := peer[presented];
    if FAULT = MARK_AT_LINK_REQ then
      entry.copied[presented] := true;
    endif;
  endif;
end;

procedure release();
begin
  for lane: lane_t do
    alias reg: verdict_pipe[VERDICT_STAGES][lane] do
      if reg.valid then
        if reg.verdict = LOCAL then
          frame[reg.line] := reg.version;
        else
          if committed then
            error "store released to peer memory after its page committed";
          endif;
          peer[reg.line] := reg.version;
          peer_newest[reg.line] := reg.version;
        endif;
      endif;
    endalias;
  endfor;
end;

startstate "power-up"
begin
  free_entry();
  attempts_used := 0;
  committed := false;
  for s: verdict_stage_t do
    for lane: lane_t do
      clear_reg(verdict_pipe[s][lane]);
    endfor;
  endfor;
  for l: line_t do
    idle_line(l);
    newest[l] := 0;
    peer[l] := 0;
    peer_newest[l] := 0;
  endfor;
  undefine frame;
  stores_left := STORES;
end;

-- one clk_core cycle per rule; the parameters are the cycle's inputs
--   lanes: stores at stage 3 (none, one on line 0 or 1, or one per lane)
--   table: threshold reached, slot and frame granted, or both
--   event: copy engine takes a line's response, or reports a line done

ruleset lanes: 0..6; table: 0..3; link_ready: boolean; event: 0..4; read_first: boolean do
  rule "cycle"
    lane_count(lanes) <= stores_left
    & (table = 0
       | ((table = 1 | table = 3) & entry.state = FREE & attempts_used < ATTEMPTS)
       | (table = 2 & entry.state = WAIT))
    & (!link_ready | presenting() < LINES)
    & (event = 0
       | (event <= 2 & engine[event - 1].phase = LINKED)
       | (event >= 3 & engine[event - 3].phase = STAGED))
    & (!read_first | (presenting() < LINES & link_ready & releasing_peer()))
  ==>
  var
    old: entry_t;
    granted: boolean;
    stalled: boolean;
    presented: pointer_t;
    issued: pointer_t;
    marks: array [line_t] of boolean;
    looked_up: array [lane_t] of verdict_reg_t;
    l: line_t;
    v: version_t;
    commit_seen: boolean;

  begin
    old := entry;
    granted := table >= 2;

    -- west edge and link_req, in either order within the cycle
    presented := presenting();
    if presented < LINES & link_ready & releasing_peer() then
      if verdict_pipe[VERDICT_STAGES][0].valid & verdict_pipe[VERDICT_STAGES][0].line = presented
         | verdict_pipe[VERDICT_STAGES][1].valid & verdict_pipe[VERDICT_STAGES][1].line = presented then
        cover "store and read of one line meet at the endpoint" true;
      endif;
    endif;
    if read_first then
      present(presented, link_ready);
      release();
    else
      release();
      present(presented, link_ready);
    endif;
    stalled := presented < LINES & !link_ready;
    if stalled then
      cover "link_req stalled" true;
    endif;

    -- copy engine
    if event = 1 | event = 2 then
      engine[event - 1].phase := STAGED;
    elsif event >= 3 then
      l := event - 3;
      frame[l] := engine[l].version;
      idle_line(l);
      if !(old.state = COPY | old.state = DRAIN) then
        error "line done reported to an entry that is not copying";
      endif;
      if !old.outstanding[l] then
        error "line done reported for a line with no read outstanding";
      endif;
      entry.outstanding[l] := false;
    endif;

    -- read request pipeline to link_req
    if !stalled then
      for i: line_t do
        if engine[i].phase = REQUEST then
          if engine[i].stage < read_stages() then
            engine[i].stage := engine[i].stage + 1;
          endif;
        endif;
      endfor;
    endif;

    -- table allocation
    if table = 1 then
      attempts_used := attempts_used + 1;
      entry.state := WAIT;
    elsif table = 2 then
      fresh_copy();
    elsif table = 3 then
      attempts_used := attempts_used + 1;
      fresh_copy();
    endif;

    -- read issue
    issued := LINES;
    if (old.state = COPY | granted) & !stalled then
      if FAULT = REREAD_OUTSTANDING & old.state = COPY then
        for i: line_t do
          if issued = LINES & old.redo[i] & old.outstanding[i] then
            issued := i;
          endif;
        endfor;
      endif;
      if issued = LINES & entry.pointer < LINES then
        for i: line_t do
          if issued = LINES & i >= entry.pointer & (entry.pass = 0 | entry.redo[i]) then
            issued := i;
          endif;
        endfor;
        if issued = LINES then
          entry.pointer := LINES;
        endif;
      endif;
      if issued < LINES then
        if engine[issued].phase != IDLE then
          error "read request for a line whose read is outstanding";
        endif;
        engine[issued].phase := REQUEST;
        engine[issued].stage := 1;
        if FAULT != MARK_AT_LINK_REQ then
          entry.copied[issued] := true;
        endif;
        entry.outstanding[issued] := true;
        entry.redo[issued] := false;
        if issued >= entry.pointer then
          entry.pointer := issued + 1;
        endif;
      endif;
    endif;

    -- stage 3 lookups, both lanes against the table as it stood at the start of the cycle
    for i: line_t do
      marks[i] := false;
    endfor;
    for lane: lane_t do
      clear_reg(looked_up[lane]);
      if lane < lane_count(lanes) then
        l := lane_line(lanes, lane);
        v := (newest[l] + 1) % VERSIONS;
        newest[l] := v;
        stores_left := stores_left - 1;
        looked_up[lane].valid := true;
        looked_up[lane].line := l;
        looked_up[lane].version := v;
        switch old.state
        case FREE:
          looked_up[lane].verdict := PEER;
        case WAIT, DRAIN:
          looked_up[lane].verdict := PEER_TRACKED;
        case COPY:
          looked_up[lane].verdict := PEER_TRACKED;
          if old.copied[l] then
            marks[l] := true;
          endif;
        case NOTIFY:
          looked_up[lane].verdict := LOCAL;
        endswitch;
        if looked_up[lane].verdict != LOCAL & committed then
          error "store routed to peer memory after its page committed";
        endif;
        if issued = l then
          if old.state = FREE then
            cover "store finds no entry in the cycle its line is marked" true;
          elsif old.state != COPY | !old.copied[l] then
            cover "store finds its line uncopied in the cycle it is marked" true;
          else
            cover "store marks a line in the cycle its re-read is issued" true;
          endif;
        endif;
      endif;
    endfor;
    if lane_count(lanes) = 2 & lane_line(lanes, 0) = lane_line(lanes, 1) & old.state = COPY then
      cover "both lanes store to one line in one cycle" true;
    endif;
    for i: line_t do
      if marks[i] then
        if old.outstanding[i] then
          cover "store marks a line whose read is outstanding" true;
        endif;
        if issued != i | REISSUE_KEEPS_REDO then
          entry.redo[i] := true;
        endif;
      endif;
    endfor;

    -- pass end, after this cycle's stores and done reports
    if old.state = COPY & old.pointer = LINES
       & forall i: line_t do !entry.outstanding[i] endforall then
      if FAULT = COMMIT_BEFORE_STORES then
        commit_seen := forall i: line_t do !old.redo[i] endforall;
      else
        commit_seen := forall i: line_t do !entry.redo[i] endforall;
      endif;
      if (forall i: line_t do !old.redo[i] endforall) & !commit_seen then
        cover "store in the commit cycle holds the commit back" true;
      endif;
      if commit_seen then
        for i: line_t do
          if isundefined(frame[i]) then
            error "page committed with a line never written";
          elsif frame[i] != peer_newest[i] then
            error "page committed with a line older than the newest store";
          endif;
        endfor;
        cover "commit" true;
        undefine entry;
        entry.state := NOTIFY;
        committed := true;
      else
        entry.pass := entry.pass + 1;
        if entry.pass > REDO_LIMIT then
          cover "abort" true;
          entry.state := DRAIN;
          undefine entry.pass;
          undefine entry.pointer;
          undefine entry.copied;
          if FAULT != DRAIN_WAITS_FOR_REDO then
            undefine entry.redo;
          endif;
        else
          entry.pointer := 0;
        endif;
      endif;
    endif;

    -- abort drained
    if old.state = DRAIN then
      if (forall i: line_t do engine[i].phase = IDLE endforall)
         & (FAULT != DRAIN_WAITS_FOR_REDO | forall i: line_t do !old.redo[i] endforall) then
        free_entry();
        undefine frame;
      endif;
    endif;

    -- verdict registers toward the west edge
    for s: verdict_stage_t do
      if s < VERDICT_STAGES then
        verdict_pipe[VERDICT_STAGES + 1 - s] := verdict_pipe[VERDICT_STAGES - s];
      endif;
    endfor;
    verdict_pipe[1] := looked_up;
  endrule;
endruleset;

invariant "no store lost"
  pipe_empty()
  -> forall l: line_t do
       committed
       ? (!isundefined(frame[l]) & frame[l] = newest[l])
       : peer[l] = newest[l]
     endforall;

invariant "reads belong to the copying entry"
  forall l: line_t do
    engine[l].phase != IDLE
    -> ((entry.state = COPY | entry.state = DRAIN) & entry.outstanding[l])
  endforall;

liveness "entry ends"
  entry.state = FREE | entry.state = NOTIFY;
