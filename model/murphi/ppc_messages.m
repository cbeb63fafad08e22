-- Miss protocol of the pyramid patch cache at message level. Slices allocate
-- MSHRs and send misses under miss credits, the coalescer joins misses to its
-- table of outstanding lines, the AXI port returns reads in order, and the
-- fill broadcast hands each line to the MSHRs that asked for it. Time is left
-- out: every step is a rule that may fire in any order.

const
  SLICES: 2;
  MSHRS: 2;
  LINES: 3;
  COALESCER_ENTRIES: 4;
  MISS_CREDITS: 1;
  AXI_READS: 2;

type
  slice_t: scalarset(SLICES);
  mshr_t: scalarset(MSHRS);
  line_t: scalarset(LINES);
  entry_t: scalarset(COALESCER_ENTRIES);

  miss_queue_slot_t: 0..MSHRS-1;
  miss_fifo_slot_t: 0..MISS_CREDITS-1;
  axi_slot_t: 0..AXI_READS-1;

  mshr_state_t: enum {
    MSHR_FREE,
    MSHR_QUEUED,
    MSHR_SENT,
    MSHR_FILL_FIRST,
    MSHR_FILL_SECOND
  };

  mshr_rec: record
    state: mshr_state_t;
    line: line_t;
  end;

  slice_rec: record
    line_valid: array[line_t] of boolean;
    mshr: array[mshr_t] of mshr_rec;
    miss_queue: array[miss_queue_slot_t] of mshr_t;
    miss_queue_count: 0..MSHRS;
    miss_credits: 0..MISS_CREDITS;
  end;

  miss_rec: record
    line: line_t;
    mshr: mshr_t;
  end;

  miss_fifo_rec: record
    slot: array[miss_fifo_slot_t] of miss_rec;
    count: 0..MISS_CREDITS;
    credit_pulses: 0..MISS_CREDITS;
  end;

  entry_state_t: enum {
    ENTRY_FREE,
    ENTRY_ADDRESS,
    ENTRY_ISSUED,
    ENTRY_BROADCAST
  };

  entry_rec: record
    state: entry_state_t;
    line: line_t;
    requester: array[slice_t] of boolean;
    requester_mshr: array[slice_t] of mshr_t;
    data: line_t;
  end;

  axi_read_rec: record
    entry: entry_t;
    line: line_t;
  end;

var
  slices: array[slice_t] of slice_rec;
  miss_fifo: array[slice_t] of miss_fifo_rec;
  entries: array[entry_t] of entry_rec;
  axi_reads: array[axi_slot_t] of axi_read_rec;
  axi_count: 0..AXI_READS;

-- Functions

function slice_holds_mshr(s: slice_t; l: line_t): boolean;
begin
  return exists m: mshr_t do
    slices[s].mshr[m].state != MSHR_FREE & slices[s].mshr[m].line = l
  end;
end;

function open_entry_count(l: line_t): 0..COALESCER_ENTRIES;
var count: 0..COALESCER_ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if (entries[e].state = ENTRY_ADDRESS | entries[e].state = ENTRY_ISSUED)
       & entries[e].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

function entry_count(): 0..COALESCER_ENTRIES;
var count: 0..COALESCER_ENTRIES;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function broadcast_busy(): boolean;
begin
  return exists e: entry_t do entries[e].state = ENTRY_BROADCAST end;
end;

function references_to(s: slice_t; m: mshr_t): 0..COALESCER_ENTRIES + MISS_CREDITS;
var count: 0..COALESCER_ENTRIES + MISS_CREDITS;
begin
  count := 0;
  for e: entry_t do
    if entries[e].state != ENTRY_FREE & entries[e].requester[s]
       & entries[e].requester_mshr[s] = m then
      count := count + 1;
    end;
  end;
  for i: miss_fifo_slot_t do
    if i < miss_fifo[s].count then
      if miss_fifo[s].slot[i].mshr = m then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

procedure free_entry(e: entry_t);
begin
  undefine entries[e];
  entries[e].state := ENTRY_FREE;
  for s: slice_t do
    entries[e].requester[s] := false;
  end;
end;

procedure allocate_mshr(s: slice_t; m: mshr_t; l: line_t);
begin
  assert !slices[s].line_valid[l] "fetch of a line the slice holds valid";
  assert !slice_holds_mshr(s, l) "second MSHR for one line";
  slices[s].mshr[m].state := MSHR_QUEUED;
  slices[s].mshr[m].line := l;
  slices[s].miss_queue[slices[s].miss_queue_count] := m;
  slices[s].miss_queue_count := slices[s].miss_queue_count + 1;
end;

-- Reset

startstate "reset"
begin
  undefine slices;
  undefine miss_fifo;
  undefine axi_reads;
  for s: slice_t do
    for l: line_t do
      slices[s].line_valid[l] := false;
    end;
    for m: mshr_t do
      slices[s].mshr[m].state := MSHR_FREE;
    end;
    slices[s].miss_queue_count := 0;
    slices[s].miss_credits := MISS_CREDITS;
    miss_fifo[s].count := 0;
    miss_fifo[s].credit_pulses := 0;
  end;
  for e: entry_t do
    free_entry(e);
  end;
  axi_count := 0;
end;

-- Slice: allocation in stage D

-- A victim is any valid line whose way no MSHR pins. PFB pins are not
-- modelled here, so the model may evict more lines than the slice would.
ruleset s: slice_t; m: mshr_t; l: line_t do
  rule "slice allocates an MSHR"
    slices[s].mshr[m].state = MSHR_FREE
    & !slices[s].line_valid[l]
    & !slice_holds_mshr(s, l)
  ==>
  begin
    allocate_mshr(s, m, l);
  end;

  ruleset victim: line_t do
    rule "slice allocates an MSHR and evicts a line"
      slices[s].mshr[m].state = MSHR_FREE
      & !slices[s].line_valid[l]
      & !slice_holds_mshr(s, l)
      & slices[s].line_valid[victim]
      & !slice_holds_mshr(s, victim)
    ==>
    begin
      cover "a valid line is evicted" true;
      slices[s].line_valid[victim] := false;
      allocate_mshr(s, m, l);
    end;
  end;
end;

-- Slice: miss port

ruleset s: slice_t do
  rule "slice sends a miss"
    slices[s].miss_queue_count > 0 & slices[s].miss_credits > 0
  ==>
  var m: mshr_t;
  begin
    m := slices[s].miss_queue[0];
    for i: miss_queue_slot_t do
      if i + 1 < slices[s].miss_queue_count then
        slices[s].miss_queue[i] := slices[s].miss_queue[i + 1];
      end;
    end;
    slices[s].miss_queue_count := slices[s].miss_queue_count - 1;
    undefine slices[s].miss_queue[slices[s].miss_queue_count];

    if slices[s].mshr[m].state != MSHR_QUEUED then
      error "miss port sends an MSHR that is not queued";
    end;
    if miss_fifo[s].count = MISS_CREDITS then
      error "miss FIFO overflow";
    end;

    miss_fifo[s].slot[miss_fifo[s].count].line := slices[s].mshr[m].line;
    miss_fifo[s].slot[miss_fifo[s].count].mshr := m;
    miss_fifo[s].count := miss_fifo[s].count + 1;
    slices[s].miss_credits := slices[s].miss_credits - 1;
    slices[s].mshr[m].state := MSHR_SENT;
  end;

  rule "miss credit returns"
    miss_fifo[s].credit_pulses > 0
  ==>
  begin
    miss_fifo[s].credit_pulses := miss_fifo[s].credit_pulses - 1;
    if slices[s].miss_credits = MISS_CREDITS then
      error "miss credit returned to a full counter";
    end;
    slices[s].miss_credits := slices[s].miss_credits + 1;
  end;
end;

-- Coalescer

-- The arbiter is round-robin in the design. Any slice with a miss may win
-- here, which covers every order the arbiter can produce.
ruleset s: slice_t do
  rule "coalescer takes a miss"
    miss_fifo[s].count > 0
  ==>
  var
    miss: miss_rec;
    joined: boolean;
    placed: boolean;
  begin
    miss := miss_fifo[s].slot[0];
    for i: miss_fifo_slot_t do
      if i + 1 < miss_fifo[s].count then
        miss_fifo[s].slot[i] := miss_fifo[s].slot[i + 1];
      end;
    end;
    miss_fifo[s].count := miss_fifo[s].count - 1;
    undefine miss_fifo[s].slot[miss_fifo[s].count];
    miss_fifo[s].credit_pulses := miss_fifo[s].credit_pulses + 1;

    if slices[s].mshr[miss.mshr].state != MSHR_SENT
       | slices[s].mshr[miss.mshr].line != miss.line then
      error "coalescer takes a miss that its MSHR does not match";
    end;

    -- Join an open entry, never the one being broadcast
    joined := false;
    for e: entry_t do
      if (entries[e].state = ENTRY_ADDRESS | entries[e].state = ENTRY_ISSUED)
         & entries[e].line = miss.line then
        if entries[e].requester[s] then
          error "second miss of one slice for an outstanding line";
        end;
        entries[e].requester[s] := true;
        entries[e].requester_mshr[s] := miss.mshr;
        joined := true;
      end;
    end;

    if !joined then
      placed := false;
      for e: entry_t do
        if !placed & entries[e].state = ENTRY_FREE then
          entries[e].state := ENTRY_ADDRESS;
          entries[e].line := miss.line;
          entries[e].requester[s] := true;
          entries[e].requester_mshr[s] := miss.mshr;
          placed := true;
        end;
      end;
      if !placed then
        error "coalescer overflow";
      end;
    end;
  end;
end;

-- AXI read port

ruleset e: entry_t do
  rule "AXI read address"
    entries[e].state = ENTRY_ADDRESS & axi_count < AXI_READS
  ==>
  begin
    for s: slice_t do
      if entries[e].requester[s] then
        assert !slices[s].line_valid[entries[e].line]
          "fetch of a line a requesting slice holds valid";
      end;
    end;
    axi_reads[axi_count].entry := e;
    axi_reads[axi_count].line := entries[e].line;
    axi_count := axi_count + 1;
    entries[e].state := ENTRY_ISSUED;
  end;
end;

-- Memory returns the data of the oldest read address. The line is assembled
-- from its two beats while the broadcast register is free.
rule "AXI read data"
  axi_count > 0 & !broadcast_busy()
==>
var e: entry_t;
begin
  e := axi_reads[0].entry;
  if entries[e].state != ENTRY_ISSUED then
    error "read data for an entry that has no read outstanding";
  end;
  entries[e].data := axi_reads[0].line;
  entries[e].state := ENTRY_BROADCAST;

  for i: axi_slot_t do
    if i + 1 < axi_count then
      axi_reads[i] := axi_reads[i + 1];
    end;
  end;
  axi_count := axi_count - 1;
  undefine axi_reads[axi_count];
end;

-- Fill broadcast

-- The entry is freed at the edge that loads the broadcast register, so a
-- join in that cycle would be lost. Between "AXI read data" and this rule
-- the entry is in ENTRY_BROADCAST and takes no join.
ruleset e: entry_t do
  rule "fill broadcast"
    entries[e].state = ENTRY_BROADCAST
  ==>
  var m: mshr_t;
  begin
    if !(exists s: slice_t do entries[e].requester[s] end) then
      error "broadcast of an entry with no requester";
    end;
    for s: slice_t do
      if entries[e].requester[s] then
        m := entries[e].requester_mshr[s];
        if slices[s].mshr[m].state != MSHR_SENT then
          error "fill for an MSHR that expects none";
        end;
        if slices[s].mshr[m].line != entries[e].data then
          error "fill carries the data of another line";
        end;
        slices[s].mshr[m].state := MSHR_FILL_FIRST;
      end;
    end;
    free_entry(e);
  end;
end;

-- Slice: fill in stage A

ruleset s: slice_t; m: mshr_t do
  rule "fill writes the tag"
    slices[s].mshr[m].state = MSHR_FILL_FIRST
  ==>
  begin
    assert !slices[s].line_valid[slices[s].mshr[m].line]
      "fill of a line the slice already holds valid";
    slices[s].line_valid[slices[s].mshr[m].line] := true;
    slices[s].mshr[m].state := MSHR_FILL_SECOND;
  end;

  rule "fill frees the MSHR"
    slices[s].mshr[m].state = MSHR_FILL_SECOND
  ==>
  begin
    undefine slices[s].mshr[m].line;
    slices[s].mshr[m].state := MSHR_FREE;
  end;
end;

-- Invariants

invariant "coalescer never needs more entries than MSHRs"
  entry_count() <= SLICES * MSHRS;

invariant "one open entry per line"
  forall l: line_t do open_entry_count(l) <= 1 end;

invariant "every entry has a requester"
  forall e: entry_t do
    entries[e].state = ENTRY_FREE
    | exists s: slice_t do entries[e].requester[s] end
  end;

-- A sent miss is either in its miss FIFO or in exactly one entry, and an
-- MSHR in any other state is in neither.
invariant "every sent miss is held exactly once"
  forall s: slice_t do
    forall m: mshr_t do
      slices[s].mshr[m].state = MSHR_SENT
        -> references_to(s, m) = 1
    end
  end;

invariant "no reference to an MSHR that is not waiting"
  forall s: slice_t do
    forall m: mshr_t do
      slices[s].mshr[m].state != MSHR_SENT
        -> references_to(s, m) = 0
    end
  end;

invariant "miss credits are conserved"
  forall s: slice_t do
    slices[s].miss_credits + miss_fifo[s].count + miss_fifo[s].credit_pulses
      = MISS_CREDITS
  end;

-- Progress: while any miss is outstanding, some step other than a new
-- allocation is enabled.
function work_pending(): boolean;
begin
  return (exists s: slice_t do
            (exists m: mshr_t do slices[s].mshr[m].state != MSHR_FREE end)
            | miss_fifo[s].count > 0 | miss_fifo[s].credit_pulses > 0
          end)
         | exists e: entry_t do entries[e].state != ENTRY_FREE end;
end;

function progress_enabled(): boolean;
begin
  return (exists s: slice_t do
            (slices[s].miss_queue_count > 0 & slices[s].miss_credits > 0)
            | miss_fifo[s].credit_pulses > 0
            | miss_fifo[s].count > 0
            | exists m: mshr_t do
                slices[s].mshr[m].state = MSHR_FILL_FIRST
                | slices[s].mshr[m].state = MSHR_FILL_SECOND
              end
          end)
         | (exists e: entry_t do
              (entries[e].state = ENTRY_ADDRESS & axi_count < AXI_READS)
              | entries[e].state = ENTRY_BROADCAST
            end)
         | (axi_count > 0 & !broadcast_busy());
end;

invariant "no deadlock with a miss outstanding"
  work_pending() -> progress_enabled();

-- From every reachable state some order of steps fills every MSHR.
liveness "every MSHR is filled"
  forall s: slice_t do
    forall m: mshr_t do slices[s].mshr[m].state = MSHR_FREE end
  end;

-- Coverage

cover "two slices share one read"
  exists e: entry_t do
    entries[e].state != ENTRY_FREE
    & forall s: slice_t do entries[e].requester[s] end
  end;

cover "a miss during the broadcast of its line opens a second entry"
  exists e: entry_t do
    entries[e].state = ENTRY_BROADCAST & open_entry_count(entries[e].line) = 1
  end;

cover "coalescer holds one entry per MSHR"
  entry_count() = SLICES * MSHRS;

cover "AXI read queue full"
  axi_count = AXI_READS;

cover "miss waits for a credit"
  exists s: slice_t do
    slices[s].miss_queue_count > 0 & slices[s].miss_credits = 0
  end;
