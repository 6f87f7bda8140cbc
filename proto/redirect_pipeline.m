-- =============================================================================
-- redirect_pipeline.m  Redirect pipeline against tracker and in-flight table
-- =============================================================================

-- Every rule is one core clock cycle. Its parameters are the inputs of that
-- cycle: a host write leaving R2, host_fwd_ready, the last write response of
-- each in-flight entry, and an allocation by the dispatcher. One context is
-- active in collapse mode throughout, and every request is a write that hits
-- it, because reads are steered by the same logic and mark nothing.
-- R1 and R2 only delay a request, so they are left out, and the tracker is
-- sampled on the edge at which a request enters R3.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  SUBPAGES : 2;
  LINES    : 2;
  ENTRIES  : 2;
  T_VIS    : 2;
  RETAIN   : 3;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  subpage_t : 0..SUBPAGES-1;
  line_t    : 0..LINES-1;
  entry_id  : 0..ENTRIES-1;
  stage_t   : 3..5;
  slot_t    : 0..T_VIS-1;
  retain_t  : 0..RETAIN;

  code_t    : enum { OLD, NEW };
  entry_state_t : enum { E_FREE, E_COPY, E_WAIT, E_COMMIT, E_RETAIN };

  -- code is the tracker data from R3 on, found and entry the in-flight
  -- compare of R3, registered into R4
  request_t : record
    valid : boolean;
    sub   : subpage_t;
    line  : line_t;
    code  : code_t;
    found : boolean;
    entry : entry_id;
  end;

  entry_t : record
    state  : entry_state_t;
    sub    : subpage_t;
    dirty  : array [line_t] of boolean;
    retain : retain_t;
  end;

  access_t : record
    valid : boolean;
    sub   : subpage_t;
  end;

  forwarded_t : record
    valid : boolean;
    sub   : subpage_t;
    line  : line_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  stage     : array [stage_t] of request_t;
  tracker   : array [subpage_t] of code_t;
  write_reg : access_t;
  entries   : array [entry_id] of entry_t;
  window    : array [slot_t] of forwarded_t;

  -- reference state: subpages taken by the dispatcher, subpages whose commit
  -- was issued, and lines with a write to the old page that no round has read
  allocated : array [subpage_t] of boolean;
  committed : array [subpage_t] of boolean;
  owed      : array [subpage_t] of array [line_t] of boolean;

-- -----------------------------------------------------------------------------
-- Queries
-- -----------------------------------------------------------------------------

function in_stage(n : stage_t; s : subpage_t; l : line_t) : boolean;
begin
  return stage[n].valid & stage[n].sub = s & stage[n].line = l;
end;

function in_window(s : subpage_t; l : line_t) : boolean;
begin
  return exists w : slot_t do
    window[w].valid & window[w].sub = s & window[w].line = l
  endexists;
end;

-- a write to the line is in R4, R5 or the window
function recent_write(s : subpage_t; l : line_t) : boolean;
begin
  return in_stage(4, s, l) | in_stage(5, s, l) | in_window(s, l);
end;

function live(e : entry_id) : boolean;
begin
  return entries[e].state = E_COPY | entries[e].state = E_WAIT
       | entries[e].state = E_COMMIT;
end;

function any_dirty(e : entry_id) : boolean;
begin
  return exists l : line_t do entries[e].dirty[l] endexists;
end;

function window_clear(entry : entry_t) : boolean;
begin
  return forall l : line_t do
    entry.dirty[l] -> !recent_write(entry.sub, l)
  endforall;
end;

-- -----------------------------------------------------------------------------
-- Updates
-- -----------------------------------------------------------------------------

procedure clear_request(var request : request_t);
begin
  request.valid := false;
  undefine request.sub;
  undefine request.line;
  undefine request.code;
  undefine request.found;
  undefine request.entry;
end;

procedure clear_access(var access : access_t);
begin
  access.valid := false;
  undefine access.sub;
end;

procedure clear_forwarded(var forwarded : forwarded_t);
begin
  forwarded.valid := false;
  undefine forwarded.sub;
  undefine forwarded.line;
end;

procedure free_entry(e : entry_id);
begin
  entries[e].state := E_FREE;
  undefine entries[e].sub;
  undefine entries[e].dirty;
  undefine entries[e].retain;
end;

-- A round reads its lines when it starts. A line whose write is still on its
-- way to memory stays owed.
procedure read_lines(s : subpage_t; lines : array [line_t] of boolean);
begin
  for l : line_t do
    if lines[l] & !in_stage(5, s, l) & !in_window(s, l) then
      owed[s][l] := false;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  for n : stage_t do
    clear_request(stage[n]);
  end;
  for s : subpage_t do
    tracker[s] := OLD;
    allocated[s] := false;
    committed[s] := false;
    for l : line_t do
      owed[s][l] := false;
    end;
  end;
  clear_access(write_reg);
  for e : entry_id do
    free_entry(e);
  end;
  for w : slot_t do
    clear_forwarded(window[w]);
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- Every decision reads the state before the edge, and every update is the
-- state after it. A stalled R4 neither marks nor steers until it moves.
ruleset request : 0..SUBPAGES*LINES; ready : boolean;
        last0 : boolean; last1 : boolean; allocate : 0..SUBPAGES do
  rule "cycle"
    (last0 -> entries[0].state = E_COPY)
    & (last1 -> entries[1].state = E_COPY)
    & (allocate < SUBPAGES
       -> (!allocated[allocate]
           & exists e : entry_id do entries[e].state = E_FREE endexists))
  ==>
  var
    before   : array [entry_id] of entry_t;
    codes    : array [subpage_t] of code_t;
    written  : access_t;
    advance  : boolean;
    last     : array [entry_id] of boolean;
    marked   : array [entry_id] of boolean;
    target   : code_t;
    port     : boolean;
    free     : entry_id;
    found    : boolean;
    snapshot : array [line_t] of boolean;
  begin
    before := entries;
    codes := tracker;
    written := write_reg;
    advance := !stage[5].valid | ready;
    last[0] := last0;
    last[1] := last1;

    -- R4 select
    for e : entry_id do
      marked[e] := false;
    end;
    undefine target;
    if stage[4].valid & advance then
      target := stage[4].code;
      if stage[4].found then
        if before[stage[4].entry].state != E_FREE
           & before[stage[4].entry].sub = stage[4].sub then
          if live(stage[4].entry) then
            target := OLD;
            marked[stage[4].entry] := true;
          else
            target := NEW;
          end;
        end;
      end;
      if committed[stage[4].sub] & target != NEW then
        error "request after the commit not steered by the committed code";
      end;
    end;

    -- in-flight entries, a mark in the cycle of the last response wins
    port := false;
    clear_access(write_reg);
    for e : entry_id do
      if marked[e] then
        entries[e].dirty[stage[4].line] := true;
      end;

      if before[e].state = E_COPY & last[e] then
        if any_dirty(e) then
          entries[e].state := E_WAIT;
        else
          entries[e].state := E_COMMIT;
        end;
      elsif before[e].state = E_COMMIT & marked[e] then
        entries[e].state := E_WAIT;
      elsif before[e].state = E_WAIT & window_clear(before[e]) then
        for m : line_t do
          snapshot[m] := before[e].dirty[m];
          entries[e].dirty[m] := marked[e] & stage[4].line = m;
        end;
        read_lines(before[e].sub, snapshot);
        entries[e].state := E_COPY;
      elsif before[e].state = E_RETAIN & advance then
        if before[e].retain = 1 then
          free_entry(e);
        else
          entries[e].retain := before[e].retain - 1;
        end;
      end;

      -- tracker write port, one commit per cycle
      if !port & entries[e].state = E_COMMIT then
        port := true;
        write_reg.valid := true;
        write_reg.sub := entries[e].sub;
        committed[entries[e].sub] := true;
        entries[e].state := E_RETAIN;
        entries[e].retain := RETAIN;
      end;
    end;

    -- tracker write lands on this edge, after the read below has sampled
    if written.valid then
      tracker[written.sub] := NEW;
    end;

    -- allocation sees writes in R3, R4, R5 and the window
    if allocate < SUBPAGES then
      found := false;
      for e : entry_id do
        if !found & before[e].state = E_FREE then
          found := true;
          free := e;
        end;
      end;
      entries[free].state := E_COPY;
      entries[free].sub := allocate;
      for m : line_t do
        entries[free].dirty[m] := recent_write(allocate, m)
                                  | in_stage(3, allocate, m);
        snapshot[m] := true;
      end;
      read_lines(allocate, snapshot);
      allocated[allocate] := true;
    end;

    -- writes to the old page are owed a copy
    if stage[4].valid & advance & target = OLD then
      owed[stage[4].sub][stage[4].line] := true;
    end;

    -- window of forwarded writes
    for w := T_VIS-1 to 1 by -1 do
      window[w] := window[w-1];
    end;
    clear_forwarded(window[0]);
    if stage[5].valid & ready then
      window[0].valid := true;
      window[0].sub := stage[5].sub;
      window[0].line := stage[5].line;
    end;

    -- pipeline
    if advance then
      stage[5] := stage[4];
      stage[4] := stage[3];
      if stage[4].valid then
        stage[4].found := false;
        for e : entry_id do
          if before[e].state != E_FREE & before[e].sub = stage[4].sub then
            stage[4].found := true;
            stage[4].entry := e;
          end;
        end;
      end;
      clear_request(stage[3]);
      if request < SUBPAGES*LINES then
        stage[3].valid := true;
        stage[3].sub := request / LINES;
        stage[3].line := request % LINES;
        stage[3].code := codes[stage[3].sub];
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "committed subpage owes no line"
  forall s : subpage_t do
    forall l : line_t do
      committed[s] -> !owed[s][l]
    endforall
  endforall;

invariant "tracker and retained entry agree after the window"
  forall s : subpage_t do
    (committed[s] & !write_reg.valid
     & !(exists e : entry_id do entries[e].state != E_FREE & entries[e].sub = s endexists))
    -> tracker[s] = NEW
  endforall;
