-- One slice of the pyramid patch cache from stage T to stage A, one rule
-- firing per clock edge. The rule computes every stage's next state from the
-- current one and from inputs chosen freely each cycle: a new request, a
-- tracker return that gives back a credit, and a fill for a waiting MSHR.
-- Requests are checked for the data they read, their order per track and
-- their return credits as they enter stage A.

const
  SETS: 2;
  WAYS: 1;
  SET0_LINES: 2;
  SET1_LINES: 1;
  LINES: SET0_LINES + SET1_LINES;
  MSHRS: 2;
  PFB_DEPTH: 2;
  RSP_CREDITS: 2;
  IN_FLIGHT: PFB_DEPTH + 2;
  -- Zero turns the drain check off, which the two-set run cannot afford
  DRAIN_CYCLES: 0;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  line_t: 0..LINES-1;
  mshr_t: 0..MSHRS-1;
  pfb_t: 0..PFB_DEPTH-1;
  track_t: scalarset(2);
  rank_t: 0..IN_FLIGHT-1;
  credit_t: 0..RSP_CREDITS;
  half_t: 0..1;

  -- Corners with different lines lie in different sets, so a request has
  -- at most one line in each set and corner c is looked up in set c.
  corner_t: set_t;

  tag_rec: record
    valid: boolean;
    line: line_t;
  end;

  bank_rec: record
    half: array[half_t] of line_t;
  end;

  mshr_state_t: enum { MSHR_FREE, MSHR_WAITING, MSHR_FILLING };

  mshr_rec: record
    state: mshr_state_t;
    line: line_t;
    way: way_t;
  end;

  -- Hit and way from the tag array, and the MSHR that the line merges into
  lookup_rec: record
    needed: boolean;
    line: line_t;
    hit: boolean;
    way: way_t;
    merged: boolean;
    mshr: mshr_t;
  end;

  -- rank: number of older requests of the same track still before stage A
  request_rec: record
    valid: boolean;
    track: track_t;
    rank: rank_t;
    corner: array[corner_t] of lookup_rec;
  end;

  pfb_corner_rec: record
    needed: boolean;
    line: line_t;
    way: way_t;
  end;

  pfb_rec: record
    valid: boolean;
    track: track_t;
    rank: rank_t;
    corner: array[corner_t] of pfb_corner_rec;
    wait: array[mshr_t] of boolean;
    linked: boolean;
    link: pfb_t;
    tail: boolean;
  end;

  fill_phase_t: enum { FILL_NONE, FILL_FIRST, FILL_SECOND };

  slice_rec: record
    tag: array[set_t] of array[way_t] of tag_rec;
    bank: array[set_t] of array[way_t] of bank_rec;
    mshr: array[mshr_t] of mshr_rec;
    pfb: array[pfb_t] of pfb_rec;
    stage_t: request_rec;
    stage_d: request_rec;
    fill_valid: boolean;
    fill_mshr: mshr_t;
    a_fill: fill_phase_t;
    a_mshr: mshr_t;
    credits: credit_t;
  end;

var
  slice: slice_rec;

-- Functions

function set_of(l: line_t): set_t;
begin
  if l < SET0_LINES then
    return 0;
  else
    return SETS - 1;
  end;
end;

function line_valid(var st: slice_rec; l: line_t): boolean;
begin
  return exists w: way_t do
    st.tag[set_of(l)][w].valid & st.tag[set_of(l)][w].line = l
  end;
end;

function mshr_holds(var st: slice_rec; l: line_t): boolean;
begin
  return exists m: mshr_t do
    st.mshr[m].state != MSHR_FREE & st.mshr[m].line = l
  end;
end;

function pinned(var st: slice_rec; s: set_t; w: way_t): boolean;
begin
  return (exists p: pfb_t do
            st.pfb[p].valid & st.pfb[p].corner[s].needed
            & st.pfb[p].corner[s].way = w
          end)
         | exists m: mshr_t do
             st.mshr[m].state != MSHR_FREE & set_of(st.mshr[m].line) = s
             & st.mshr[m].way = w
           end;
end;

procedure clear_request(var r: request_rec);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_pfb(var p: pfb_rec);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_mshr(var m: mshr_rec);
begin
  undefine m;
  m.state := MSHR_FREE;
end;

-- One clock edge

procedure clock(var st: slice_rec; req_valid: boolean; req_track: track_t;
                req_line0: 0..SET0_LINES; req_line1: 0..SET1_LINES;
                rsp_credit: boolean; fill: 0..MSHRS);
var
  nx: slice_rec;
  tag_write: boolean;
  write_set: set_t;
  write_way: way_t;
  write_line: line_t;
  woken: boolean;
  woken_mshr: mshr_t;
  fill_takes_a: boolean;
  replay: boolean;
  replay_entry: pfb_t;
  ready: boolean;
  track_in_pfb: boolean;
  all_hit: boolean;
  issue: boolean;
  allocate: boolean;
  enqueue: boolean;
  free_entry: boolean;
  new_entry: pfb_t;
  alloc: array[corner_t] of boolean;
  new_mshr: array[corner_t] of mshr_t;
  victim: array[corner_t] of way_t;
  taken: array[mshr_t] of boolean;
  found: boolean;
  mshr_short: boolean;
  way_short: boolean;
  allocations: 0..SETS;
  read_enters_a: boolean;
  read: request_rec;
  d_leaves: boolean;
  merge_mshr: mshr_t;
  count: 0..IN_FLIGHT;
begin
  nx := st;
  track_in_pfb := false;
  all_hit := false;

  -- Fill in stage A this cycle
  tag_write := false;
  woken := false;
  undefine write_set;
  undefine write_way;
  undefine write_line;
  undefine woken_mshr;
  if st.a_fill = FILL_FIRST then
    tag_write := true;
    write_line := st.mshr[st.a_mshr].line;
    write_set := set_of(write_line);
    write_way := st.mshr[st.a_mshr].way;
    if st.tag[write_set][write_way].valid then
      error "fill writes the tag of a valid way";
    end;
    nx.tag[write_set][write_way].valid := true;
    nx.tag[write_set][write_way].line := write_line;
    nx.bank[write_set][write_way].half[0] := write_line;
  elsif st.a_fill = FILL_SECOND then
    woken := true;
    woken_mshr := st.a_mshr;
    nx.bank[set_of(st.mshr[woken_mshr].line)][st.mshr[woken_mshr].way].half[1]
      := st.mshr[woken_mshr].line;
    clear_mshr(nx.mshr[woken_mshr]);
    for p: pfb_t do
      if st.pfb[p].valid then
        nx.pfb[p].wait[woken_mshr] := false;
      end;
    end;
  end;

  -- Stage A arbitration: fill, then replay, then the request in D
  fill_takes_a := st.fill_valid | st.a_fill = FILL_FIRST;
  if st.fill_valid & st.a_fill = FILL_FIRST then
    error "two fills in stage A";
  end;
  if st.fill_valid then
    nx.a_fill := FILL_FIRST;
    nx.a_mshr := st.fill_mshr;
  elsif st.a_fill = FILL_FIRST then
    nx.a_fill := FILL_SECOND;
  else
    nx.a_fill := FILL_NONE;
    undefine nx.a_mshr;
  end;

  replay := false;
  undefine replay_entry;
  if !fill_takes_a & st.credits > 0 then
    for p: pfb_t do
      ready := st.pfb[p].valid & !st.pfb[p].linked
               & forall m: mshr_t do !st.pfb[p].wait[m] end;
      if !replay & ready then
        replay := true;
        replay_entry := p;
      end;
    end;
  end;

  -- Stage D: issue, enqueue with any allocations, or hold
  issue := false;
  allocate := false;
  enqueue := false;
  for c: corner_t do
    alloc[c] := false;
    undefine new_mshr[c];
    undefine victim[c];
  end;
  if st.stage_d.valid then
    track_in_pfb := exists p: pfb_t do
      st.pfb[p].valid & st.pfb[p].track = st.stage_d.track
    end;
    all_hit := forall c: corner_t do
      !st.stage_d.corner[c].needed | st.stage_d.corner[c].hit
    end;
    for c: corner_t do
      alloc[c] := st.stage_d.corner[c].needed & !st.stage_d.corner[c].hit
                  & !st.stage_d.corner[c].merged;
    end;
    allocate := exists c: corner_t do alloc[c] end;

    if all_hit then
      if track_in_pfb then
        enqueue := true;
      elsif !fill_takes_a & !replay & st.credits > 0 then
        issue := true;
      end;
    else
      enqueue := true;
    end;
  end;

  -- Enqueue needs a free entry
  free_entry := false;
  undefine new_entry;
  for p: pfb_t do
    if !free_entry & !st.pfb[p].valid then
      free_entry := true;
      new_entry := p;
    end;
  end;

  -- Each new line needs its own MSHR and a way that is not pinned
  mshr_short := false;
  way_short := false;
  allocations := 0;
  for m: mshr_t do
    taken[m] := false;
  end;
  for c: corner_t do
    if alloc[c] then
      allocations := allocations + 1;
      found := false;
      for m: mshr_t do
        if !found & st.mshr[m].state = MSHR_FREE & !taken[m] then
          found := true;
          new_mshr[c] := m;
          taken[m] := true;
        end;
      end;
      if !found then
        mshr_short := true;
      end;

      found := false;
      for w: way_t do
        if !found & !st.tag[c][w].valid & !pinned(st, c, w) then
          found := true;
          victim[c] := w;
        end;
      end;
      for w: way_t do
        if !found & st.tag[c][w].valid & !pinned(st, c, w) then
          found := true;
          victim[c] := w;
        end;
      end;
      if !found then
        way_short := true;
      end;
    end;
  end;

  if allocate then
    if mshr_short then
      cover "allocation holds for an MSHR" true;
      if exists m: mshr_t do st.mshr[m].state = MSHR_FREE end then
        cover "a two-line miss holds with one MSHR free" true;
      end;
    elsif way_short then
      cover "allocation holds because every way is pinned" true;
    elsif !free_entry then
      cover "allocation holds for a PFB entry" true;
    end;
  elsif enqueue & !free_entry then
    cover "request holds in D for a PFB entry" true;
  end;
  if !free_entry | mshr_short | way_short then
    enqueue := false;
  end;
  if !enqueue then
    allocate := false;
    for c: corner_t do
      alloc[c] := false;
    end;
  end;

  -- Allocate every new line at once
  if allocate then
    for c: corner_t do
      if alloc[c] then
        if line_valid(st, st.stage_d.corner[c].line)
           | mshr_holds(st, st.stage_d.corner[c].line) then
          error "fetch of a line that is valid or already has an MSHR";
        end;
        if st.tag[c][victim[c]].valid then
          cover "a valid line is evicted" true;
        end;
        nx.mshr[new_mshr[c]].state := MSHR_WAITING;
        nx.mshr[new_mshr[c]].line := st.stage_d.corner[c].line;
        nx.mshr[new_mshr[c]].way := victim[c];
        -- The victim's data is lost from here on, so clobber it now to catch
        -- any later read of the old line.
        nx.tag[c][victim[c]].valid := false;
        undefine nx.tag[c][victim[c]].line;
        undefine nx.bank[c][victim[c]];
      end;
    end;
    if allocations > 1 then
      cover "two MSHRs are allocated in one cycle" true;
    end;
  end;

  -- Replay leaves the PFB
  if replay then
    clear_pfb(nx.pfb[replay_entry]);
    for p: pfb_t do
      if nx.pfb[p].valid & nx.pfb[p].linked
         & nx.pfb[p].link = replay_entry then
        nx.pfb[p].linked := false;
        undefine nx.pfb[p].link;
      end;
    end;
    if st.stage_d.valid & !fill_takes_a & st.credits > 0 & !track_in_pfb
       & all_hit then
      cover "a replay takes stage A ahead of a hit" true;
    end;
  end;

  -- Enqueue into the PFB
  if enqueue then
    nx.pfb[new_entry].valid := true;
    nx.pfb[new_entry].track := st.stage_d.track;
    nx.pfb[new_entry].rank := st.stage_d.rank;
    for m: mshr_t do
      nx.pfb[new_entry].wait[m] := false;
    end;
    for c: corner_t do
      nx.pfb[new_entry].corner[c].needed := st.stage_d.corner[c].needed;
      if st.stage_d.corner[c].needed then
        nx.pfb[new_entry].corner[c].line := st.stage_d.corner[c].line;
        if st.stage_d.corner[c].hit then
          nx.pfb[new_entry].corner[c].way := st.stage_d.corner[c].way;
        elsif alloc[c] then
          nx.pfb[new_entry].corner[c].way := victim[c];
          nx.pfb[new_entry].wait[new_mshr[c]] := true;
        elsif st.stage_d.corner[c].merged then
          merge_mshr := st.stage_d.corner[c].mshr;
          nx.pfb[new_entry].corner[c].way := st.mshr[merge_mshr].way;
          if !(woken & woken_mshr = merge_mshr) then
            nx.pfb[new_entry].wait[merge_mshr] := true;
          end;
        else
          error "enqueue of a missing corner that has no MSHR";
        end;
      else
        undefine nx.pfb[new_entry].corner[c];
        nx.pfb[new_entry].corner[c].needed := false;
      end;
    end;

    nx.pfb[new_entry].linked := false;
    undefine nx.pfb[new_entry].link;
    for p: pfb_t do
      if st.pfb[p].valid & st.pfb[p].tail
         & st.pfb[p].track = st.stage_d.track then
        if replay & replay_entry = p then
          cover "the tail replays as its successor enqueues" true;
        else
          nx.pfb[new_entry].linked := true;
          nx.pfb[new_entry].link := p;
          nx.pfb[p].tail := false;
        end;
      end;
    end;
    nx.pfb[new_entry].tail := true;

    if forall p: pfb_t do nx.pfb[p].valid end then
      cover "PFB full" true;
    end;
  end;

  -- A read enters stage A
  read_enters_a := issue | replay;
  undefine read;
  if issue then
    read := st.stage_d;
  elsif replay then
    read.valid := true;
    read.track := st.pfb[replay_entry].track;
    read.rank := st.pfb[replay_entry].rank;
    for c: corner_t do
      read.corner[c].needed := st.pfb[replay_entry].corner[c].needed;
      if read.corner[c].needed then
        read.corner[c].line := st.pfb[replay_entry].corner[c].line;
        read.corner[c].way := st.pfb[replay_entry].corner[c].way;
      end;
    end;
  end;

  if read_enters_a then
    if st.credits = 0 then
      error "read enters stage A without a return credit";
    end;
    if read.rank != 0 then
      error "read passes an older request of its track";
    end;
    -- The read sees the banks after this edge's fill write
    for c: corner_t do
      if read.corner[c].needed then
        if isundefined(nx.bank[c][read.corner[c].way].half[0])
           | isundefined(nx.bank[c][read.corner[c].way].half[1]) then
          error "read of a bank word that holds no line";
        end;
        if nx.bank[c][read.corner[c].way].half[0] != read.corner[c].line
           | nx.bank[c][read.corner[c].way].half[1] != read.corner[c].line then
          error "read returns the data of another line";
        end;
      end;
    end;
  end;

  -- Return credits
  nx.credits := st.credits;
  if read_enters_a then
    nx.credits := nx.credits - 1;
  end;
  if rsp_credit & st.credits < RSP_CREDITS then
    nx.credits := nx.credits + 1;
  end;
  if !read_enters_a & st.credits = 0 & st.stage_d.valid & all_hit
     & !track_in_pfb & !fill_takes_a then
    cover "a hit waits for a return credit" true;
  end;

  -- A request held in D allocates nothing, so only the tag write and the
  -- MSHR release change its lookup
  d_leaves := issue | enqueue;
  if st.stage_d.valid & !d_leaves then
    for c: corner_t do
      if st.stage_d.corner[c].needed then
        if tag_write & c = write_set & !st.stage_d.corner[c].hit
           & st.stage_d.corner[c].line = write_line then
          nx.stage_d.corner[c].hit := true;
          nx.stage_d.corner[c].way := write_way;
        end;
        if woken & st.stage_d.corner[c].merged
           & st.stage_d.corner[c].mshr = woken_mshr then
          nx.stage_d.corner[c].merged := false;
          undefine nx.stage_d.corner[c].mshr;
        end;
      end;
    end;
  end;

  -- Stage T moves into D with its lookup, corrected for this edge's tag
  -- write, victims, MSHR release and allocations
  if st.stage_t.valid & (!st.stage_d.valid | d_leaves) then
    nx.stage_d := st.stage_t;
    for c: corner_t do
      if st.stage_t.corner[c].needed then
        nx.stage_d.corner[c].hit := false;
        undefine nx.stage_d.corner[c].way;
        for w: way_t do
          if st.tag[c][w].valid & st.tag[c][w].line = st.stage_t.corner[c].line
          then
            nx.stage_d.corner[c].hit := true;
            nx.stage_d.corner[c].way := w;
          end;
        end;
        if alloc[c] & nx.stage_d.corner[c].hit
           & nx.stage_d.corner[c].way = victim[c] then
          cover "a lookup in T loses its hit to a victim" true;
          nx.stage_d.corner[c].hit := false;
          undefine nx.stage_d.corner[c].way;
        end;
        if tag_write & c = write_set & !nx.stage_d.corner[c].hit
           & st.stage_t.corner[c].line = write_line then
          cover "a lookup in T gains the hit of a fill" true;
          nx.stage_d.corner[c].hit := true;
          nx.stage_d.corner[c].way := write_way;
        end;

        nx.stage_d.corner[c].merged := false;
        undefine nx.stage_d.corner[c].mshr;
        for m: mshr_t do
          if st.mshr[m].state != MSHR_FREE
             & st.mshr[m].line = st.stage_t.corner[c].line
             & !(woken & woken_mshr = m) then
            nx.stage_d.corner[c].merged := true;
            nx.stage_d.corner[c].mshr := m;
          end;
        end;
        if alloc[c] & st.stage_d.corner[c].line = st.stage_t.corner[c].line
        then
          cover "a lookup in T merges into an MSHR allocated in its cycle" true;
          nx.stage_d.corner[c].merged := true;
          nx.stage_d.corner[c].mshr := new_mshr[c];
        end;
      end;
    end;
    clear_request(nx.stage_t);
  elsif d_leaves then
    clear_request(nx.stage_d);
  end;

  -- Order ghost: the read leaving for stage A was the oldest of its track
  if read_enters_a then
    if nx.stage_t.valid & nx.stage_t.track = read.track then
      nx.stage_t.rank := nx.stage_t.rank - 1;
    end;
    if nx.stage_d.valid & nx.stage_d.track = read.track then
      nx.stage_d.rank := nx.stage_d.rank - 1;
    end;
    for p: pfb_t do
      if nx.pfb[p].valid & nx.pfb[p].track = read.track then
        nx.pfb[p].rank := nx.pfb[p].rank - 1;
      end;
    end;
  end;

  -- New request into T
  if req_valid & !nx.stage_t.valid then
    count := 0;
    if nx.stage_d.valid & nx.stage_d.track = req_track then
      count := count + 1;
    end;
    for p: pfb_t do
      if nx.pfb[p].valid & nx.pfb[p].track = req_track then
        count := count + 1;
      end;
    end;
    nx.stage_t.valid := true;
    nx.stage_t.track := req_track;
    nx.stage_t.rank := count;
    for c: corner_t do
      undefine nx.stage_t.corner[c];
      nx.stage_t.corner[c].needed := false;
    end;
    if req_line0 != 0 then
      nx.stage_t.corner[0].needed := true;
      nx.stage_t.corner[0].line := req_line0 - 1;
    end;
    if req_line1 != 0 then
      nx.stage_t.corner[SETS - 1].needed := true;
      nx.stage_t.corner[SETS - 1].line := SET0_LINES + req_line1 - 1;
    end;
  end;

  -- Fill arrives at the boundary register
  if fill != 0 then
    if st.fill_valid then
      error "fills in consecutive cycles";
    end;
    if st.mshr[fill - 1].state != MSHR_WAITING then
      error "fill for an MSHR that waits for none";
    end;
    nx.fill_valid := true;
    nx.fill_mshr := fill - 1;
    nx.mshr[fill - 1].state := MSHR_FILLING;
  else
    nx.fill_valid := false;
    undefine nx.fill_mshr;
  end;

  st := nx;
end;

-- Reset

startstate "reset"
begin
  undefine slice;
  for s: set_t do
    for w: way_t do
      slice.tag[s][w].valid := false;
    end;
  end;
  for m: mshr_t do
    clear_mshr(slice.mshr[m]);
  end;
  for p: pfb_t do
    clear_pfb(slice.pfb[p]);
  end;
  clear_request(slice.stage_t);
  clear_request(slice.stage_d);
  slice.fill_valid := false;
  slice.a_fill := FILL_NONE;
  slice.credits := RSP_CREDITS;
end;

-- Clock edge with free inputs

-- A request offered while T is held stays upstream. A fill comes only for a
-- waiting MSHR and never in two consecutive cycles, as the top guarantees.
function fill_allowed(fill: 0..MSHRS): boolean;
begin
  return fill = 0
         | (!slice.fill_valid & slice.mshr[fill - 1].state = MSHR_WAITING);
end;

ruleset req_track: track_t; req_line0: 0..SET0_LINES;
        req_line1: 0..SET1_LINES; rsp_credit: boolean; fill: 0..MSHRS do
  rule "clock with a request"
    (!rsp_credit | slice.credits < RSP_CREDITS) & fill_allowed(fill)
  ==>
  begin
    clock(slice, true, req_track, req_line0, req_line1, rsp_credit, fill);
  end;
end;

-- The track is unused without a request, so any one of them is passed
ruleset rsp_credit: boolean; fill: 0..MSHRS do
  rule "clock without a request"
    (!rsp_credit | slice.credits < RSP_CREDITS) & fill_allowed(fill)
  ==>
  var stepped: boolean;
  begin
    stepped := false;
    for t: track_t do
      if !stepped then
        clock(slice, false, t, 0, 0, rsp_credit, fill);
        stepped := true;
      end;
    end;
  end;
end;

-- Progress

function work_pending(var st: slice_rec): boolean;
begin
  return st.stage_t.valid | st.stage_d.valid
         | (exists p: pfb_t do st.pfb[p].valid end)
         | (exists m: mshr_t do st.mshr[m].state != MSHR_FREE end)
         | st.fill_valid | st.a_fill != FILL_NONE
         | st.credits < RSP_CREDITS;
end;

-- Next state with no new request, a tracker that takes every return and a
-- fill for the lowest waiting MSHR whenever the top may send one
procedure progress_step(var nx: slice_rec);
var
  fill: 0..MSHRS;
  stepped: boolean;
begin
  fill := 0;
  if !nx.fill_valid then
    for m: mshr_t do
      if fill = 0 & nx.mshr[m].state = MSHR_WAITING then
        fill := m + 1;
      end;
    end;
  end;
  stepped := false;
  for t: track_t do
    if !stepped then
      clock(nx, false, t, 0, 0, nx.credits < RSP_CREDITS, fill);
      stepped := true;
    end;
  end;
end;

function advances(): boolean;
var nx: slice_rec;
begin
  nx := slice;
  progress_step(nx);
  return nx != slice;
end;

invariant "no deadlock with work pending"
  work_pending(slice) -> advances();

-- The same inputs must empty the slice within DRAIN_CYCLES edges
function drains(): boolean;
var
  nx: slice_rec;
  cycles: 0..DRAIN_CYCLES;
begin
  nx := slice;
  cycles := 0;
  while work_pending(nx) & cycles < DRAIN_CYCLES do
    progress_step(nx);
    cycles := cycles + 1;
  end;
  return !work_pending(nx);
end;

invariant "all work drains with a ready tracker"
  DRAIN_CYCLES = 0 | drains();

-- Checks on the state

invariant "one valid way per tag"
  forall l: line_t do
    forall w: way_t do
      forall v: way_t do
        (w != v & slice.tag[set_of(l)][w].valid & slice.tag[set_of(l)][v].valid)
          -> (slice.tag[set_of(l)][w].line != l
              | slice.tag[set_of(l)][v].line != l)
      end
    end
  end;

invariant "stage D agrees with the tag array"
  slice.stage_d.valid ->
    forall c: corner_t do
      slice.stage_d.corner[c].needed ->
        (slice.stage_d.corner[c].hit
           = line_valid(slice, slice.stage_d.corner[c].line))
        & (slice.stage_d.corner[c].hit ->
             (slice.tag[c][slice.stage_d.corner[c].way].valid
              & slice.tag[c][slice.stage_d.corner[c].way].line
                = slice.stage_d.corner[c].line))
    end;

invariant "stage D agrees with the MSHRs"
  slice.stage_d.valid ->
    forall c: corner_t do
      slice.stage_d.corner[c].needed ->
        (slice.stage_d.corner[c].merged
           = mshr_holds(slice, slice.stage_d.corner[c].line))
        & (slice.stage_d.corner[c].merged ->
             (slice.mshr[slice.stage_d.corner[c].mshr].state != MSHR_FREE
              & slice.mshr[slice.stage_d.corner[c].mshr].line
                = slice.stage_d.corner[c].line))
    end;

invariant "no line both valid and waiting for its fill"
  forall m: mshr_t do
    slice.mshr[m].state = MSHR_WAITING -> !line_valid(slice, slice.mshr[m].line)
  end;
