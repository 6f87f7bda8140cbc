-- =============================================================================
-- copy_messages.m  Copy protocol between dispatcher, movers and host writes
-- =============================================================================

-- A rule is one message or one register update, and the rule "tick" is a core
-- clock edge. One write leaves host_fwd per cycle. Mover m copies line m of
-- every subpage, so a subpage is striped over the movers at one line per
-- quarter. The run is cut to HOST_WRITES host writes and one STOP, because
-- a larger run does not finish within five minutes on two threads.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  SUBPAGES     : 2;
  LINES        : 2;
  ENTRIES      : 2;
  PIPE_DEPTH   : 2;
  T_VIS        : 2;
  RECOPY_LIMIT : 1;
  RECOPY_WAIT  : 2;
  ZERO_EN      : true;
  ZERO_PAGE    : 0;
  HOST_WRITES  : 2;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  subpage_t : 0..SUBPAGES-1;
  line_t    : 0..LINES-1;
  entry_id  : 0..ENTRIES-1;
  slot_t    : 0..T_VIS-1;
  pipe_t    : 0..PIPE_DEPTH-1;
  count_t   : 0..PIPE_DEPTH;
  round_t   : 0..RECOPY_LIMIT+2;
  wait_t    : 0..RECOPY_WAIT;

  -- 0 is a zero line, 1 and 2 are host data, 3 is stale frame data
  data_t    : 0..3;

  code_t    : enum { OLD, NEW, ERR, WRITTEN };
  context_t : enum { IDLE, ACTIVE, STOPPING, STOPPED, DONE };
  page_t    : enum { OLD_PAGE, NEW_PAGE };
  entry_state_t : enum { E_FREE, E_COPY, E_WAIT, E_COMMIT };
  job_state_t   : enum { J_NONE, J_QUEUED, J_WRITE };

  request_t : record
    valid  : boolean;
    sub    : subpage_t;
    line   : line_t;
    data   : data_t;
    hit    : boolean;
    target : page_t;
    landed : boolean;
  end;

  entry_t : record
    state   : entry_state_t;
    sub     : subpage_t;
    dirty   : array [line_t] of boolean;
    rounds  : round_t;
    wait    : wait_t;
    held    : boolean;
    failed  : boolean;
  end;

  job_t : record
    state : job_state_t;
    zero  : boolean;
    data  : data_t;
    failed : boolean;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  context       : context_t;
  start_wait    : boolean;
  walk          : 0..SUBPAGES;
  code          : array [subpage_t] of code_t;
  entries       : array [entry_id] of entry_t;
  jobs          : array [line_t] of array [entry_id] of job_t;

  -- host request path: R2 and R3, then R4 and R5, then the window
  early         : request_t;
  pipe          : array [pipe_t] of request_t;
  pipe_count    : count_t;
  window        : array [slot_t] of request_t;
  writes_left   : 0..HOST_WRITES;
  stops_left    : 0..1;

  -- memory and the reference data
  old_memory    : array [subpage_t] of array [line_t] of data_t;
  new_memory    : array [subpage_t] of array [line_t] of data_t;
  expected      : array [subpage_t] of array [line_t] of data_t;
  steered_new   : array [subpage_t] of boolean;

-- -----------------------------------------------------------------------------
-- Queries
-- -----------------------------------------------------------------------------

function busy(s : subpage_t) : boolean;
begin
  return exists e : entry_id do
    entries[e].state != E_FREE & entries[e].sub = s
  endexists;
end;

function held(s : subpage_t) : boolean;
begin
  return exists e : entry_id do
    entries[e].state != E_FREE & entries[e].sub = s & entries[e].held
  endexists;
end;

function all_free() : boolean;
begin
  return forall e : entry_id do entries[e].state = E_FREE endforall;
end;

-- a hit write to the line is in R4, R5 or the window
function recent_write(s : subpage_t; l : line_t) : boolean;
begin
  return (exists p : pipe_t do
            p < pipe_count & pipe[p].hit & pipe[p].sub = s & pipe[p].line = l
          endexists)
       | (exists w : slot_t do
            window[w].valid & window[w].hit & window[w].sub = s & window[w].line = l
          endexists);
end;

-- a steered write to the line has not yet reached memory
function line_pending(s : subpage_t; l : line_t) : boolean;
begin
  return (exists p : pipe_t do
            p < pipe_count & pipe[p].sub = s & pipe[p].line = l
          endexists)
       | (exists w : slot_t do
            window[w].valid & !window[w].landed & window[w].sub = s & window[w].line = l
          endexists);
end;

-- a write accepted before the START is still in R3 to R5 or the window
function unmatched_write() : boolean;
begin
  return (early.valid & !early.hit)
       | (exists p : pipe_t do p < pipe_count & !pipe[p].hit endexists)
       | (exists w : slot_t do window[w].valid & !window[w].hit endexists);
end;

function window_clear(e : entry_id) : boolean;
begin
  return forall l : line_t do
    entries[e].dirty[l] -> !recent_write(entries[e].sub, l)
  endforall;
end;

function any_dirty(e : entry_id) : boolean;
begin
  return exists l : line_t do entries[e].dirty[l] endexists;
end;

function round_done(e : entry_id) : boolean;
begin
  return forall m : line_t do jobs[m][e].state = J_NONE endforall;
end;

-- -----------------------------------------------------------------------------
-- Actions
-- -----------------------------------------------------------------------------

procedure clear_request(var request : request_t);
begin
  request.valid := false;
  undefine request.sub;
  undefine request.line;
  undefine request.data;
  undefine request.hit;
  undefine request.target;
  undefine request.landed;
end;

procedure free_entry(e : entry_id);
begin
  entries[e].state := E_FREE;
  undefine entries[e].sub;
  undefine entries[e].dirty;
  undefine entries[e].rounds;
  undefine entries[e].wait;
  undefine entries[e].held;
  undefine entries[e].failed;
end;

procedure issue_job(m : line_t; e : entry_id; zero : boolean);
begin
  if jobs[m][e].state != J_NONE then
    error "job issued to a busy mover slot";
  end;
  jobs[m][e].state := J_QUEUED;
  jobs[m][e].zero := zero;
end;

procedure end_round(e : entry_id);
begin
  if any_dirty(e) then
    entries[e].state := E_WAIT;
    entries[e].wait := 0;
  else
    entries[e].state := E_COMMIT;
  end;
end;

-- -----------------------------------------------------------------------------
-- Reset
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  context := IDLE;
  start_wait := false;
  walk := 0;
  for s : subpage_t do
    code[s] := OLD;
    steered_new[s] := false;
    for l : line_t do
      old_memory[s][l] := 0;
      new_memory[s][l] := 3;
      expected[s][l] := 0;
    end;
  end;
  for e : entry_id do
    free_entry(e);
  end;
  for m : line_t do
    for e : entry_id do
      jobs[m][e].state := J_NONE;
      undefine jobs[m][e].zero;
      undefine jobs[m][e].data;
      undefine jobs[m][e].failed;
    end;
  end;
  clear_request(early);
  for p : pipe_t do
    clear_request(pipe[p]);
  end;
  pipe_count := 0;
  for w : slot_t do
    clear_request(window[w]);
  end;
  writes_left := HOST_WRITES;
  stops_left := 1;
end;

-- -----------------------------------------------------------------------------
-- Clock edge
-- -----------------------------------------------------------------------------

rule "tick"
  true
==>
begin
  -- oldest forwarded write is visible by now
  if window[T_VIS-1].valid & !window[T_VIS-1].landed then
    if window[T_VIS-1].target = OLD_PAGE then
      old_memory[window[T_VIS-1].sub][window[T_VIS-1].line] := window[T_VIS-1].data;
    else
      new_memory[window[T_VIS-1].sub][window[T_VIS-1].line] := window[T_VIS-1].data;
    end;
  end;
  for w := T_VIS-1 to 1 by -1 do
    window[w] := window[w-1];
  end;
  clear_request(window[0]);

  for e : entry_id do
    if entries[e].state = E_WAIT then
      if entries[e].wait < RECOPY_WAIT then
        entries[e].wait := entries[e].wait + 1;
      end;
      if entries[e].wait = RECOPY_WAIT then
        entries[e].held := true;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Host writes
-- -----------------------------------------------------------------------------

-- Writes to a zero-flagged page are excluded before the START, because the
-- flag states that the page is zero when the context starts. Each write to a
-- line carries the other value than the write before it, so a lost last write
-- always leaves a wrong value behind.
ruleset s : subpage_t; l : line_t do
  rule "host write accepted"
    !early.valid & writes_left > 0
    & !(context != IDLE & held(s))
    & !(context = IDLE & ZERO_EN & s = ZERO_PAGE)
  ==>
  begin
    early.valid := true;
    early.sub := s;
    early.line := l;
    early.data := (expected[s][l] = 1 ? 2 : 1);
    early.hit := context != IDLE;
    writes_left := writes_left - 1;
  end;
end;

rule "host write steered in R4"
  early.valid & pipe_count < PIPE_DEPTH
==>
var
  s      : subpage_t;
  l      : line_t;
  target : page_t;
begin
  s := early.sub;
  l := early.line;
  target := OLD_PAGE;

  if early.hit then
    -- mark in flight
    for e : entry_id do
      if entries[e].state != E_FREE & entries[e].sub = s then
        entries[e].dirty[l] := true;
        if entries[e].state = E_COMMIT then
          entries[e].state := E_WAIT;
          entries[e].wait := 0;
        end;
      end;
    end;

    -- zero flag cleared by a host write
    if ZERO_EN & s = ZERO_PAGE & code[s] = OLD then
      code[s] := WRITTEN;
    end;

    if !busy(s) & code[s] = NEW then
      target := NEW_PAGE;
    end;
  end;

  -- ownership check
  if target = OLD_PAGE & early.hit & steered_new[s] then
    error "steering went back from the new page to the old page";
  end;
  if target = NEW_PAGE then
    steered_new[s] := true;
  end;

  expected[s][l] := early.data;
  pipe[pipe_count] := early;
  pipe[pipe_count].target := target;
  pipe[pipe_count].landed := false;
  pipe_count := pipe_count + 1;
  clear_request(early);
end;

rule "host write forwarded"
  pipe_count > 0 & !window[0].valid
==>
begin
  window[0] := pipe[0];
  for p := 0 to PIPE_DEPTH-2 do
    pipe[p] := pipe[p+1];
  end;
  clear_request(pipe[PIPE_DEPTH-1]);
  pipe_count := pipe_count - 1;
end;

-- Writes to one line become visible in order, at any time within T_VIS.
ruleset w : slot_t do
  rule "host write visible"
    window[w].valid & !window[w].landed
    & forall older : slot_t do
        (older > w & window[older].valid
         & window[older].sub = window[w].sub & window[older].line = window[w].line)
        -> window[older].landed
      endforall
  ==>
  begin
    if window[w].target = OLD_PAGE then
      old_memory[window[w].sub][window[w].line] := window[w].data;
    else
      new_memory[window[w].sub][window[w].line] := window[w].data;
    end;
    window[w].landed := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Context commands
-- -----------------------------------------------------------------------------

rule "fresh start"
  context = IDLE
==>
begin
  context := ACTIVE;
  for s : subpage_t do
    code[s] := OLD;
  end;
  walk := 0;
  start_wait := unmatched_write();
end;

rule "fresh start delay ends"
  start_wait & !unmatched_write()
==>
begin
  start_wait := false;
end;

rule "stop"
  context = ACTIVE & stops_left > 0
==>
begin
  context := STOPPING;
  stops_left := stops_left - 1;
end;

rule "resume"
  context = STOPPED | context = DONE
==>
begin
  context := ACTIVE;
  walk := 0;
end;

rule "context stopped"
  context = STOPPING & all_free()
==>
begin
  context := STOPPED;
end;

rule "context done"
  context = ACTIVE & walk = SUBPAGES & all_free()
==>
begin
  context := DONE;
end;

-- -----------------------------------------------------------------------------
-- Dispatcher
-- -----------------------------------------------------------------------------

rule "subpage skipped"
  context = ACTIVE & !start_wait & walk < SUBPAGES
  & (code[walk] = NEW)
==>
begin
  walk := walk + 1;
end;

ruleset e : entry_id do
  rule "subpage allocated"
    context = ACTIVE & !start_wait & walk < SUBPAGES
    & code[walk] != NEW
    & entries[e].state = E_FREE
    & forall lower : entry_id do lower < e -> entries[lower].state != E_FREE endforall
  ==>
  var
    s    : subpage_t;
    zero : boolean;
  begin
    s := walk;
    if busy(s) then
      error "subpage allocated twice";
    end;
    entries[e].state := E_COPY;
    entries[e].sub := s;
    entries[e].rounds := 0;
    entries[e].held := false;
    entries[e].failed := false;
    for l : line_t do
      entries[e].dirty[l] := recent_write(s, l);
    end;
    zero := ZERO_EN & s = ZERO_PAGE & code[s] = OLD & !any_dirty(e);
    for m : line_t do
      issue_job(m, e, zero);
    end;
    walk := walk + 1;
  end;

  rule "recopy round starts"
    entries[e].state = E_WAIT & window_clear(e)
  ==>
  begin
    for m : line_t do
      if entries[e].dirty[m] then
        issue_job(m, e, false);
      end;
      entries[e].dirty[m] := false;
    end;
    entries[e].rounds := entries[e].rounds + 1;
    if entries[e].rounds >= RECOPY_LIMIT then
      entries[e].held := true;
    end;
    undefine entries[e].wait;
    entries[e].state := E_COPY;
  end;

  rule "commit"
    entries[e].state = E_COMMIT
  ==>
  begin
    if entries[e].failed then
      code[entries[e].sub] := ERR;
    else
      code[entries[e].sub] := NEW;
    end;
    free_entry(e);
  end;
end;

-- -----------------------------------------------------------------------------
-- Movers
-- -----------------------------------------------------------------------------

ruleset m : line_t; e : entry_id; okay : boolean do
  rule "mover read response"
    jobs[m][e].state = J_QUEUED & (jobs[m][e].zero -> okay)
  ==>
  begin
    if jobs[m][e].zero then
      jobs[m][e].data := 0;
    elsif okay then
      jobs[m][e].data := old_memory[entries[e].sub][m];
    else
      jobs[m][e].data := 3;
    end;
    jobs[m][e].failed := !okay;
    jobs[m][e].state := J_WRITE;
  end;
end;

-- The write and its response are one step, because the new page of an
-- uncommitted subpage is read by nobody.
ruleset m : line_t; e : entry_id do
  rule "mover write response"
    jobs[m][e].state = J_WRITE
  ==>
  begin
    if entries[e].state != E_COPY then
      error "write response for an entry that is not copying";
    end;
    new_memory[entries[e].sub][m] := jobs[m][e].data;
    if jobs[m][e].failed then
      entries[e].failed := true;
    end;
    jobs[m][e].state := J_NONE;
    undefine jobs[m][e].zero;
    undefine jobs[m][e].data;
    undefine jobs[m][e].failed;
    if round_done(e) then
      end_round(e);
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "no host write lost"
  forall s : subpage_t do
    forall l : line_t do
      (context != IDLE & code[s] = NEW & !busy(s) & !line_pending(s, l))
      -> new_memory[s][l] = expected[s][l]
    endforall
  endforall;

invariant "old page holds the last write"
  forall s : subpage_t do
    forall l : line_t do
      (code[s] != NEW & !line_pending(s, l))
      -> old_memory[s][l] = expected[s][l]
    endforall
  endforall;

invariant "recopy rounds bounded"
  forall e : entry_id do
    entries[e].state != E_FREE -> entries[e].rounds <= RECOPY_LIMIT + 1
  endforall;

liveness "every entry commits"
  all_free();

