-- CONSTANTS
const
  SETS      : 2;
  WAYS      : 2;
  LINES     : 4;      -- lines 0 to 2 in set 0, line 3 in set 1
  ENTRIES   : 2;      -- tracker entries
  SLOTS     : 2;      -- forward slots
  HIT_QUEUE : 2;      -- hit queue entries, also the number of data credits
  REVISION_B : true;  -- a snoop matching a complete write-back is answered from its rows
  DRAIN_LIMIT : 24;   -- cycles for the slice to go idle once arrivals stop
  MUTANT    : 0;      -- 0 as planned; 1 array read every cycle; 2 snoops reserve no tracker entry; 3 entry freed while its rows are read

-- TYPES
type
  Set     : 0..SETS-1;
  Way     : 0..WAYS-1;
  Line    : 0..LINES-1;
  Entry   : 0..ENTRIES-1;
  Slot    : 0..SLOTS-1;
  Credits : 0..HIT_QUEUE;
  OpKind  : enum { SNOOP, READ_SHARED, READ_UNIQUE };
  ReadKind : enum { TO_OUTPUT, TO_ROWS };

  Operation : record
    valid    : boolean;
    kind     : OpKind;
    line     : Line;
    slot     : Slot;       -- reserved forward slot
    entry    : Entry;      -- reserved tracker entry
    has_slot : boolean;
    has_entry : boolean;
    replayed : boolean;
  end;

  ArrayRead : record
    valid : boolean;
    kind  : ReadKind;
    line  : Line;
    entry : Entry;         -- rows written by a read to the tracker
  end;

  Tag : record
    valid : boolean;
    line  : Line;
  end;

  SlotState : enum { FREE_SLOT, RESERVED_SLOT, WAITING, FILLING };
  ForwardSlot : record
    state : SlotState;
    line  : Line;
    entry : Entry;
  end;

  EntryState : enum { FREE_ENTRY, RESERVED_ENTRY, WRITING, PENDING };
  TrackerEntry : record
    state        : EntryState;
    line         : Line;
    rows_written : boolean;
    sent         : boolean;      -- WB_FULL beats read out of the rows
    completed    : boolean;      -- COMP_WB seen, waiting for queued reads
    reads        : 0..2;         -- queued reads of the rows
  end;

  RowRead : record
    valid : boolean;
    entry : Entry;
    line  : Line;
    write_back : boolean;        -- WB_FULL beats, else a snoop answer
  end;

-- STATE
var
  tags        : array [Set] of array [Way] of Tag;
  lru         : array [Set] of Way;        -- way to replace next
  request     : Operation;                 -- mesh request waiting at the slice input
  replay      : Operation;
  s2          : Operation;
  hit_queue   : array [0..HIT_QUEUE-1] of ArrayRead;
  s3          : ArrayRead;
  s4          : ArrayRead;
  array_wait  : 0..3;                      -- cycles, this one included, before the array takes the next access
  credits     : Credits;
  slots       : array [Slot] of ForwardSlot;
  entries     : array [Entry] of TrackerEntry;
  row_reads   : array [0..2] of RowRead;     -- reads of tracker rows, oldest first
  draining    : boolean;                   -- arrivals have stopped
  drain_cycles : 0..DRAIN_LIMIT;

function set_of(line : Line) : Set;
begin
  if line = 3 then return 1; endif;
  return 0;
end;

-- S1 CHECKS
function tracker_match(line : Line) : boolean;
begin
  return exists e : Entry do
    (entries[e].state = WRITING | entries[e].state = PENDING) &
    !entries[e].completed & entries[e].line = line
  endexists;
end;

function complete_match(line : Line) : Entry;
begin
  for e : Entry do
    if entries[e].state = PENDING & !entries[e].completed &
       entries[e].line = line & entries[e].rows_written then
      return e;
    endif;
  endfor;
  return 0;
end;

function has_complete_match(line : Line) : boolean;
begin
  return exists e : Entry do
    entries[e].state = PENDING & !entries[e].completed &
    entries[e].line = line & entries[e].rows_written
  endexists;
end;

function set_hazard(line : Line) : boolean;
var set : Set;
begin
  set := set_of(line);
  if s2.valid & set_of(s2.line) = set then return true; endif;
  if replay.valid & set_of(replay.line) = set then return true; endif;
  if s3.valid & set_of(s3.line) = set then return true; endif;
  for q : 0..HIT_QUEUE-1 do
    if hit_queue[q].valid & set_of(hit_queue[q].line) = set then return true; endif;
  endfor;
  for f : Slot do
    if (slots[f].state = WAITING | slots[f].state = FILLING) & set_of(slots[f].line) = set then
      return true;
    endif;
  endfor;
  return false;
end;

function free_slot_exists() : boolean;
begin
  return exists f : Slot do slots[f].state = FREE_SLOT endexists;
end;

function free_entry_exists() : boolean;
begin
  return exists e : Entry do entries[e].state = FREE_ENTRY endexists;
end;

function row_reads_empty() : boolean;
begin
  return forall r : 0..2 do !row_reads[r].valid endforall;
end;

procedure queue_row_read(entry : Entry; write_back : boolean);
var placed : boolean;
begin
  placed := false;
  for r : 0..2 do
    if !placed & !row_reads[r].valid then
      row_reads[r].valid := true;
      row_reads[r].entry := entry;
      row_reads[r].line := entries[entry].line;
      row_reads[r].write_back := write_back;
      placed := true;
    endif;
  endfor;
  if !placed then error "row read queue full"; endif;
  entries[entry].reads := entries[entry].reads + 1;
end;

procedure reserve(var op : Operation; slot : boolean; entry : boolean);
var done_slot : boolean;
    done_entry : boolean;
begin
  done_slot := false;
  done_entry := false;
  op.has_slot := false;
  op.has_entry := false;
  if slot then
    for f : Slot do
      if !done_slot & slots[f].state = FREE_SLOT then
        slots[f].state := RESERVED_SLOT;
        op.slot := f;
        op.has_slot := true;
        done_slot := true;
      endif;
    endfor;
  endif;
  if entry then
    for e : Entry do
      if !done_entry & entries[e].state = FREE_ENTRY then
        entries[e].state := RESERVED_ENTRY;
        op.entry := e;
        op.has_entry := true;
        done_entry := true;
      endif;
    endfor;
  endif;
  credits := credits - 1;
end;

procedure free_entry(e : Entry);
begin
  undefine entries[e];
  entries[e].state := FREE_ENTRY;
end;

procedure release(var op : Operation; slot : boolean; entry : boolean);
begin
  if slot & op.has_slot then
    undefine slots[op.slot];
    slots[op.slot].state := FREE_SLOT;
    op.has_slot := false;
  endif;
  if entry & op.has_entry then
    free_entry(op.entry);
    op.has_entry := false;
  endif;
end;

-- ARRAY
procedure enqueue_read(kind : ReadKind; line : Line; entry : Entry);
var placed : boolean;
begin
  placed := false;
  for q : 0..HIT_QUEUE-1 do
    if !placed & !hit_queue[q].valid then
      hit_queue[q].valid := true;
      hit_queue[q].kind := kind;
      hit_queue[q].line := line;
      if kind = TO_ROWS then hit_queue[q].entry := entry; endif;
      placed := true;
    endif;
  endfor;
  if !placed then error "hit queue overflow"; endif;
end;

function way_of(line : Line) : Way;
begin
  for w : Way do
    if tags[set_of(line)][w].valid & tags[set_of(line)][w].line = line then return w; endif;
  endfor;
  return 0;
end;

function hit(line : Line) : boolean;
begin
  return exists w : Way do
    tags[set_of(line)][w].valid & tags[set_of(line)][w].line = line
  endexists;
end;

procedure touch(line : Line);
begin
  lru[set_of(line)] := 1 - way_of(line);
end;

procedure invalidate(line : Line);
var w : Way;
begin
  w := way_of(line);
  undefine tags[set_of(line)][w];
  tags[set_of(line)][w].valid := false;
end;

-- S2
-- ecc: 0 clean, 1 single-bit error, 2 double-bit error in the tag read
procedure stage2(ecc : 0..2; var issue : ArrayRead);
var op : Operation;
    w  : Way;
begin
  op := s2;
  undefine s2;
  s2.valid := false;
  if !op.valid then return; endif;

  -- A corrected tag is written back and the operation goes round again,
  -- keeping what it reserved.
  if ecc = 1 & !op.replayed then
    op.replayed := true;
    replay := op;
    return;
  endif;

  if ecc = 2 then
    w := way_of(op.line);
    undefine tags[set_of(op.line)][w];
    tags[set_of(op.line)][w].valid := false;
    release(op, true, true);
    credits := credits + 1;
    return;
  endif;

  if hit(op.line) then
    touch(op.line);
    switch op.kind
    case SNOOP, READ_SHARED:
      release(op, true, true);
      if !hit_queue[0].valid & array_wait = 0 & !issue.valid then
        issue.valid := true;
        issue.kind := TO_OUTPUT;
        issue.line := op.line;
        credits := credits + 1;
      else
        enqueue_read(TO_OUTPUT, op.line, 0);
      endif;
    case READ_UNIQUE:
      if !op.has_entry then error "ownership hit without a tracker entry"; endif;
      entries[op.entry].state := WRITING;
      entries[op.entry].line := op.line;
      entries[op.entry].rows_written := false;
      entries[op.entry].sent := false;
      entries[op.entry].completed := false;
      entries[op.entry].reads := 0;
      invalidate(op.line);
      enqueue_read(TO_ROWS, op.line, op.entry);
    endswitch;
  else
    credits := credits + 1;
    if op.kind = SNOOP then
      if !op.has_slot then error "snoop miss without a forward slot"; endif;
      slots[op.slot].state := WAITING;
      slots[op.slot].line := op.line;
      if op.has_entry then
        slots[op.slot].entry := op.entry;
      endif;
    else
      release(op, true, true);
    endif;
  endif;
end;

-- S1
-- A snoop is accepted or retried in the cycle it arrives. A request waits
-- at the input while it meets a hazard or lacks a credit or an entry.
procedure stage1(snoop : 0..LINES);
var op : Operation;
    line : Line;
begin
  if replay.valid then
    s2 := replay;
    undefine replay;
    replay.valid := false;
    return;
  endif;

  if snoop != 0 then
    line := snoop - 1;
    if tracker_match(line) then
      if REVISION_B & has_complete_match(line) & row_reads_empty() then
        queue_row_read(complete_match(line), false);
      endif;
      return;
    endif;
    if set_hazard(line) | !free_slot_exists() | !free_entry_exists() | credits = 0 then
      return;
    endif;
    undefine op;
    op.valid := true;
    op.kind := SNOOP;
    op.line := line;
    op.replayed := false;
    reserve(op, true, MUTANT != 2);
    s2 := op;
    return;
  endif;

  if request.valid then
    line := request.line;
    if tracker_match(line) then
      undefine request;
      request.valid := false;
      return;
    endif;
    if set_hazard(line) | credits = 0 |
       (request.kind = READ_UNIQUE & !free_entry_exists()) then
      return;
    endif;
    op := request;
    undefine request;
    request.valid := false;
    reserve(op, false, op.kind = READ_UNIQUE);
    s2 := op;
  endif;
end;

-- ARRAY AND READ PATH
procedure read_path(var issue : ArrayRead);
var e : Entry;
begin
  -- beat 0 leaves from S3 and beat 1 from S4 through one output register
  if s3.valid & s4.valid then
    error "line reads collide on the beat path";
  endif;

  if s4.valid & s4.kind = TO_ROWS then
    e := s4.entry;
    if entries[e].state != WRITING | entries[e].line != s4.line then
      error "rows written for an entry that does not hold the line";
    endif;
    entries[e].rows_written := true;
    entries[e].state := PENDING;
    queue_row_read(e, true);
  endif;

  s4 := s3;
  undefine s3;
  s3.valid := false;

  if array_wait = 0 & hit_queue[0].valid then
    issue := hit_queue[0];
    for q : 0..HIT_QUEUE-2 do
      hit_queue[q] := hit_queue[q+1];
    endfor;
    undefine hit_queue[HIT_QUEUE-1];
    hit_queue[HIT_QUEUE-1].valid := false;
    credits := credits + 1;
  endif;
end;

procedure fill(f : Slot; var issue : ArrayRead);
var set : Set;
    w : Way;
    full : boolean;
begin
  set := set_of(slots[f].line);
  full := forall x : Way do tags[set][x].valid endforall;
  if full then
    w := lru[set];
    if isundefined(slots[f].entry) then
      error "no tracker entry for the victim";
    endif;
    entries[slots[f].entry].state := WRITING;
    entries[slots[f].entry].line := tags[set][w].line;
    entries[slots[f].entry].rows_written := false;
    entries[slots[f].entry].sent := false;
    entries[slots[f].entry].completed := false;
    entries[slots[f].entry].reads := 0;
    issue.valid := true;
    issue.kind := TO_ROWS;
    issue.line := tags[set][w].line;
    issue.entry := slots[f].entry;
    array_wait := 3;
  else
    if tags[set][0].valid then w := 1; else w := 0; endif;
    if !isundefined(slots[f].entry) then free_entry(slots[f].entry); endif;
    array_wait := 2;
  endif;
  tags[set][w].valid := true;
  tags[set][w].line := slots[f].line;
  lru[set] := 1 - w;
  undefine slots[f];
  slots[f].state := FREE_SLOT;
end;

function answer_due() : boolean;
begin
  return (exists f : Slot do slots[f].state = WAITING endexists) |
         (exists e : Entry do
            entries[e].state = PENDING & entries[e].sent & !entries[e].completed
          endexists);
end;

function idle() : boolean;
begin
  return !request.valid & !replay.valid & !s2.valid & !s3.valid & !s4.valid &
         !hit_queue[0].valid & row_reads_empty() & credits = HIT_QUEUE &
         (forall f : Slot do slots[f].state = FREE_SLOT endforall) &
         (forall e : Entry do entries[e].state = FREE_ENTRY endforall);
end;

-- ONE CORE CLOCK CYCLE
-- snoop: 0 none, else a peer snoop of line snoop-1
-- event: 0 none; 1, 2 clean answer for slot 0, 1; 3, 4 dirty answer for
-- slot 0, 1; 5, 6 COMP_WB for entry 0, 1
ruleset snoop : 0..LINES; ecc : 0..2; event : 0..6; drain : 0..1 do
  rule "core_clk cycle"
    (ecc = 0 | (s2.valid & !s2.replayed)) &
    (event = 0 |
     (event <= 2 & slots[event-1].state = WAITING) |
     (event >= 3 & event <= 4 & slots[event-3].state = WAITING) |
     (event >= 5 & entries[event-5].state = PENDING &
      entries[event-5].sent & !entries[event-5].completed)) &
    (drain = 0 | row_reads[0].valid) &
    (!draining | (snoop = 0 & ecc = 0 & (drain = 1 | !row_reads[0].valid) &
                  (event != 0 | !answer_due())))
  ==>
  var issue : ArrayRead;
      e : Entry;
      filled : boolean;
  begin
    undefine issue;
    issue.valid := false;

    read_path(issue);
    stage2(ecc, issue);

    if issue.valid then
      s3 := issue;
      if MUTANT = 1 then array_wait := 1; else array_wait := 2; endif;
    elsif array_wait = 0 & !hit_queue[0].valid then
      filled := false;
      for f : Slot do
        if !filled & slots[f].state = FILLING then
          fill(f, issue);
          filled := true;
        endif;
      endfor;
      if issue.valid then s3 := issue; endif;
    endif;

    stage1(snoop);

    -- MESH ANSWERS AND HOME COMPLETIONS
    if event >= 1 & event <= 2 then
      if !isundefined(slots[event-1].entry) then free_entry(slots[event-1].entry); endif;
      undefine slots[event-1];
      slots[event-1].state := FREE_SLOT;
    elsif event >= 3 & event <= 4 then
      slots[event-3].state := FILLING;
    elsif event >= 5 then
      e := event - 5;
      if entries[e].reads > 0 & MUTANT != 3 then
        entries[e].completed := true;
      else
        free_entry(e);
      endif;
    endif;

    if array_wait > 0 then array_wait := array_wait - 1; endif;

    -- ROW READS TO THE ADAPTER
    if drain = 1 then
      e := row_reads[0].entry;
      if entries[e].state != PENDING | entries[e].line != row_reads[0].line |
         !entries[e].rows_written then
        error "rows read after their entry was freed or reused";
      endif;
      if row_reads[0].write_back then entries[e].sent := true; endif;
      entries[e].reads := entries[e].reads - 1;
      for r : 0..1 do
        row_reads[r] := row_reads[r+1];
      endfor;
      undefine row_reads[2];
      row_reads[2].valid := false;
      if entries[e].completed & entries[e].reads = 0 then
        free_entry(e);
      endif;
    endif;

    -- Once arrivals stop, the mesh and the home answer at once and the
    -- adapter takes every row read, so the slice must go idle in time.
    if draining & !idle() then
      if drain_cycles = DRAIN_LIMIT then error "slice did not drain"; endif;
      drain_cycles := drain_cycles + 1;
    endif;
  end;
endruleset;

rule "arrivals stop"
  !draining
==>
begin
  draining := true;
  drain_cycles := 0;
end;

ruleset line : Line; unique : boolean do
  rule "mesh request reaches the slice"
    !request.valid & !draining
  ==>
  begin
    request.valid := true;
    request.line := line;
    if unique then request.kind := READ_UNIQUE; else request.kind := READ_SHARED; endif;
    request.replayed := false;
  end;
endruleset;

-- START: line 0 and line 1 Owned in set 0
startstate
begin
  for s : Set do
    for w : Way do
      undefine tags[s][w];
      tags[s][w].valid := false;
    endfor;
    lru[s] := 0;
  endfor;
  tags[0][0].valid := true;
  tags[0][0].line := 0;
  tags[0][1].valid := true;
  tags[0][1].line := 1;
  tags[1][0].valid := true;
  tags[1][0].line := 3;
  undefine request;
  request.valid := false;
  undefine replay;
  replay.valid := false;
  undefine s2;
  s2.valid := false;
  for q : 0..HIT_QUEUE-1 do
    undefine hit_queue[q];
    hit_queue[q].valid := false;
  endfor;
  undefine s3;
  s3.valid := false;
  undefine s4;
  s4.valid := false;
  array_wait := 0;
  credits := HIT_QUEUE;
  for f : Slot do
    undefine slots[f];
    slots[f].state := FREE_SLOT;
  endfor;
  for e : Entry do
    undefine entries[e];
    entries[e].state := FREE_ENTRY;
  endfor;
  for r : 0..2 do
    undefine row_reads[r];
    row_reads[r].valid := false;
  endfor;
  draining := false;
  drain_cycles := 0;
end;

-- PROPERTIES
function credit_holders() : 0..HIT_QUEUE+2;
var count : 0..HIT_QUEUE+2;
begin
  count := 0;
  if s2.valid then count := count + 1; endif;
  if replay.valid then count := count + 1; endif;
  for q : 0..HIT_QUEUE-1 do
    if hit_queue[q].valid then count := count + 1; endif;
  endfor;
  return count;
end;

invariant "every data credit is held by one operation"
  credits + credit_holders() = HIT_QUEUE;
