-- CONSTANTS
const
  LINES      : 1;      -- line addresses, all in one slice set of one way
  NET_SLOTS  : 8;
  MAX_RESETS : 1;
  PEER_OWNS  : true;   -- the peer die may ask for ownership
  MUTANT     : 0;      -- 0 as specified; 1 completion ignores its epoch; 2 home does not wait for COMP_ACK; 3 slice does not wait for COMP_ACK; 4 reset before the home has taken a write-back

-- TYPES
type
  Line     : 0..LINES-1;
  Value    : 0..1;
  Die      : 0..1;      -- 0 this die, 1 the peer die; the home die holds no copy
  Epoch    : 0..1;
  Node     : enum { LOCAL, SLICE, PEER, HOME };
  Kind     : enum { RD_SHARED, RD_UNIQUE, WB_FULL, SNP_SHARED, SNP_UNIQUE,
                    COMP_DATA, COMP_WB, SNP_RESP_DATA, SNP_RESP, RETRY, COMP_ACK };
  State    : enum { I, SC, SD, UD, UC };
  Presence : array [Die] of boolean;
  Slot     : 0..NET_SLOTS-1;

  Message : record
    kind     : Kind;
    src      : Node;
    dst      : Node;
    line     : Line;
    state    : State;
    data     : Value;
    presence : Presence;
    ret      : Die;
    epoch    : Epoch;
  end;

  Pending : enum { NONE, WANT_SHARED, WANT_UNIQUE };
  Copy : record
    state   : State;
    data    : Value;
    pending : Pending;
  end;

  Phase : enum { SNOOP_OWNER, INVALIDATE, WAIT_ACK };
  Transaction : record
    busy      : boolean;
    requester : Die;
    unique    : boolean;
    phase     : Phase;
    target    : Die;
    has_data  : boolean;
    dirty     : boolean;
    data      : Value;
  end;

  Directory : record
    has_owner : boolean;
    owner     : Die;
    sharers   : Presence;
    memory    : Value;
  end;

  SliceLine : record
    valid    : boolean;
    line     : Line;
    data     : Value;
    presence : Presence;
  end;

  ForwardSlot : record
    busy    : boolean;
    line    : Line;
    unique  : boolean;
    ret     : Die;
    hit     : boolean;      -- hit unique, local copies being invalidated
  end;

  TrackerEntry : record
    busy     : boolean;
    reserved : boolean;
    line     : Line;
    epoch    : Epoch;
  end;

-- STATE
var
  net       : array [Slot] of Message;
  local     : array [Line] of Copy;
  peer      : array [Line] of Copy;
  home      : array [Line] of Directory;
  txn       : array [Line] of Transaction;
  way       : SliceLine;
  forward   : ForwardSlot;
  tracker   : TrackerEntry;
  ack_wait  : boolean;
  ack_line  : Line;
  epoch     : Epoch;
  resets    : 0..MAX_RESETS;
  latest    : array [Line] of Value;

-- NETWORK
-- The network is kept sorted, so that it acts as an unordered set and the
-- order of arrival does not multiply the states.
function rank_kind(kind : Kind) : 0..15;
var r : 0..15;
begin
  r := 0;
  for x : Kind do
    if x = kind then return r; endif;
    r := r + 1;
  endfor;
  return r;
end;

function rank_node(node : Node) : 0..3;
begin
  switch node
  case LOCAL: return 0;
  case SLICE: return 1;
  case PEER:  return 2;
  else        return 3;
  endswitch;
end;

function rank_state(state : State) : 0..5;
begin
  if isundefined(state) then return 0; endif;
  switch state
  case I:  return 1;
  case SC: return 2;
  case SD: return 3;
  case UD: return 4;
  else     return 5;
  endswitch;
end;

function rank_bit(bit : boolean) : 0..2;
begin
  if isundefined(bit) then return 0; endif;
  if bit then return 2; endif;
  return 1;
end;

function rank_small(value : 0..1) : 0..2;
begin
  if isundefined(value) then return 0; endif;
  return value + 1;
end;

function key(message : Message) : 0..2000000;
var k : 0..2000000;
begin
  if isundefined(message.kind) then return 2000000; endif;
  k := rank_kind(message.kind);
  k := k * 4 + rank_node(message.src);
  k := k * 4 + rank_node(message.dst);
  k := k * LINES + message.line;
  k := k * 6 + rank_state(message.state);
  k := k * 3 + rank_small(message.data);
  k := k * 3 + rank_bit(message.presence[0]);
  k := k * 3 + rank_bit(message.presence[1]);
  k := k * 3 + rank_small(message.ret);
  k := k * 3 + rank_small(message.epoch);
  return k;
end;

procedure swap_if_unordered(i : 0..NET_SLOTS-2);
var held : Message;
begin
  if key(net[i]) > key(net[i+1]) then
    held := net[i];
    net[i] := net[i+1];
    net[i+1] := held;
  endif;
end;

function in_flight(): 0..NET_SLOTS;
var count : 0..NET_SLOTS;
begin
  count := 0;
  for s : Slot do
    if !isundefined(net[s].kind) then count := count + 1; endif;
  endfor;
  return count;
end;

procedure send(message : Message);
begin
  if !isundefined(net[NET_SLOTS-1].kind) then error "network full"; endif;
  net[NET_SLOTS-1] := message;
  for i := NET_SLOTS-2 to 0 by -1 do
    swap_if_unordered(i);
  endfor;
end;

procedure consume(s : Slot);
begin
  undefine net[s];
  if s < NET_SLOTS-1 then
    for i := s to NET_SLOTS-2 do
      swap_if_unordered(i);
    endfor;
  endif;
end;

function die_of(node : Node) : Die;
begin
  if node = PEER then return 1; endif;
  return 0;
end;

function requester_node(die : Die) : Node;
begin
  if die = 1 then return PEER; endif;
  return LOCAL;
end;

function snoop_node(die : Die) : Node;
begin
  if die = 1 then return PEER; endif;
  return SLICE;
end;

procedure post(kind : Kind; src : Node; dst : Node; line : Line);
var message : Message;
begin
  undefine message;
  message.kind := kind;
  message.src := src;
  message.dst := dst;
  message.line := line;
  send(message);
end;

procedure post_state(kind : Kind; src : Node; dst : Node; line : Line; state : State);
var message : Message;
begin
  undefine message;
  message.kind := kind;
  message.src := src;
  message.dst := dst;
  message.line := line;
  message.state := state;
  send(message);
end;

procedure post_snoop(kind : Kind; src : Node; dst : Node; line : Line; ret : Die);
var message : Message;
begin
  undefine message;
  message.kind := kind;
  message.src := src;
  message.dst := dst;
  message.line := line;
  message.ret := ret;
  send(message);
end;

procedure post_data(kind : Kind; src : Node; dst : Node; line : Line; state : State; data : Value);
var message : Message;
begin
  undefine message;
  message.kind := kind;
  message.src := src;
  message.dst := dst;
  message.line := line;
  message.state := state;
  message.data := data;
  send(message);
end;

procedure post_owned(kind : Kind; line : Line; state : State; data : Value; presence : Presence);
var message : Message;
begin
  undefine message;
  message.kind := kind;
  message.src := SLICE;
  message.dst := HOME;
  message.line := line;
  message.state := state;
  message.data := data;
  message.presence := presence;
  send(message);
end;

-- HOME DIE
procedure home_grant(line : Line);
var state : State;
    data  : Value;
begin
  alias t : txn[line]; d : home[line] do
    if t.has_data then data := t.data; else data := d.memory; endif;
    if t.unique then
      if t.has_data & t.dirty then state := UD; else state := UC; endif;
      d.has_owner := true;
      d.owner := t.requester;
      for k : Die do d.sharers[k] := false; endfor;
    else
      state := SC;
      d.sharers[t.requester] := true;
    endif;
    post_data(COMP_DATA, HOME, requester_node(t.requester), line, state, data);
    if MUTANT = 2 then
      undefine t;
      t.busy := false;
    else
      t.phase := WAIT_ACK;
      undefine t.target;
    endif;
  endalias;
end;

procedure home_dispatch(line : Line);
var found  : boolean;
    sharer : Die;
begin
  alias t : txn[line]; d : home[line] do
    if d.has_owner & d.owner != t.requester & !t.has_data then
      if t.unique then
        post_snoop(SNP_UNIQUE, HOME, snoop_node(d.owner), line, t.requester);
      else
        post_snoop(SNP_SHARED, HOME, snoop_node(d.owner), line, t.requester);
      endif;
      t.phase := SNOOP_OWNER;
      t.target := d.owner;
      return;
    endif;
    -- An owner that asks again has dropped its clean copy silently.
    if d.has_owner & d.owner = t.requester then
      d.has_owner := false;
      undefine d.owner;
    endif;
    found := false;
    for k : Die do
      if t.unique & k != t.requester & d.sharers[k] & !found then
        found := true;
        sharer := k;
      endif;
    endfor;
    if found then
      post_snoop(SNP_UNIQUE, HOME, snoop_node(sharer), line, t.requester);
      t.phase := INVALIDATE;
      t.target := sharer;
      return;
    endif;
    home_grant(line);
  endalias;
end;

procedure home_snoop_answer(line : Line; message : Message);
var owner : Die;
begin
  alias t : txn[line]; d : home[line] do
    if !t.busy | t.phase = WAIT_ACK | t.target != die_of(message.src) then
      error "home: snoop answer without a snoop";
    endif;
    owner := t.target;

    if message.kind = RETRY then
      home_dispatch(line);
      return;
    endif;

    if t.phase = INVALIDATE then
      if message.kind != SNP_RESP | message.state != I then
        error "home: invalidation answered with a copy kept";
      endif;
      d.sharers[owner] := false;
      home_dispatch(line);
      return;
    endif;

    if message.kind = SNP_RESP_DATA then
      t.has_data := true;
      t.data := message.data;
      t.dirty := message.state = SD | message.state = UD;
      if !isundefined(message.presence[0]) then
        for k : Die do
          if message.presence[k] then d.sharers[k] := true; endif;
        endfor;
      endif;
      switch message.state
      case SD:
        if t.unique then error "home: SD answer to SNP_UNIQUE"; endif;
      case UD:
        d.has_owner := false;
        undefine d.owner;
        d.sharers[owner] := false;
        if !t.unique then
          d.memory := message.data;
          t.dirty := false;
        endif;
      case SC:
        d.has_owner := false;
        undefine d.owner;
        d.sharers[owner] := true;
      case UC:
        d.has_owner := false;
        undefine d.owner;
        d.sharers[owner] := false;
      else
        error "home: bad state in SNP_RESP_DATA";
      endswitch;
    elsif message.kind = SNP_RESP then
      d.has_owner := false;
      undefine d.owner;
      switch message.state
      case I:
        d.sharers[owner] := false;
      case SC:
        d.sharers[owner] := true;
      else
        error "home: bad state in SNP_RESP";
      endswitch;
    else
      error "home: unexpected snoop answer";
    endif;

    if t.has_data & !t.unique then
      home_grant(line);
    else
      home_dispatch(line);
    endif;
  endalias;
end;

ruleset s : Slot do
  rule "home receives"
    !isundefined(net[s].kind) & net[s].dst = HOME
  ==>
  var m : Message;
  begin
    m := net[s];
    consume(s);
    alias t : txn[m.line]; d : home[m.line] do
      switch m.kind
      case RD_SHARED, RD_UNIQUE:
        if t.busy then
          post(RETRY, HOME, m.src, m.line);
        else
          undefine t;
          t.busy := true;
          t.requester := die_of(m.src);
          t.unique := m.kind = RD_UNIQUE;
          t.has_data := false;
          home_dispatch(m.line);
        endif;

      -- Write-backs are taken even while the line is busy, because the
      -- slice retries every snoop of a line that it is writing back.
      case WB_FULL:
        if !(d.has_owner & d.owner = 0) then
          error "home: write-back from a die that does not own the line";
        endif;
        d.memory := m.data;
        d.has_owner := false;
        undefine d.owner;
        for k : Die do
          if m.presence[k] then d.sharers[k] := true; endif;
        endfor;
        undefine m.state;
        undefine m.data;
        undefine m.presence;
        m.kind := COMP_WB;
        m.src := HOME;
        m.dst := SLICE;
        send(m);

      case SNP_RESP_DATA, SNP_RESP, RETRY:
        home_snoop_answer(m.line, m);

      case COMP_ACK:
        if !t.busy | t.phase != WAIT_ACK | t.requester != die_of(m.src) then
          error "home: unexpected COMP_ACK";
        endif;
        undefine t;
        t.busy := false;

      else
        error "home: unexpected message";
      endswitch;
    endalias;
  end;
endruleset;

-- CACHES ON THE MESH AND ON THE PEER DIE
procedure take_completion(var copy : Copy; message : Message; line : Line; me : Node);
begin
  switch message.kind
  case COMP_DATA:
    if copy.pending = NONE then error "cache: data without a request"; endif;
    if message.data != latest[line] then error "cache: stale data on a read"; endif;
    copy.state := message.state;
    copy.data := message.data;
    copy.pending := NONE;
    if message.src = HOME & MUTANT != 2 then
      post(COMP_ACK, me, HOME, line);
    endif;
    if message.src = SLICE & MUTANT != 3 then
      post(COMP_ACK, me, SLICE, line);
    endif;
  case RETRY:
    if copy.pending = NONE then error "cache: RETRY without a request"; endif;
    copy.pending := NONE;
  else
    error "cache: unexpected completion";
  endswitch;
end;

-- choice picks between the two answers that a state allows
procedure answer_snoop(var copy : Copy; message : Message; me : Node; choice : 0..1);
begin
  if message.kind = SNP_SHARED then
    switch copy.state
    case UD:
      if choice = 0 then
        post_data(SNP_RESP_DATA, me, message.src, message.line, SD, copy.data);
        if me = PEER then copy.state := SD; else copy.state := SC; endif;
      else
        post_data(SNP_RESP_DATA, me, message.src, message.line, UD, copy.data);
        copy.state := I;
      endif;
    case SD:
      post_data(SNP_RESP_DATA, me, message.src, message.line, SD, copy.data);
    case UC:
      if choice = 0 then
        post_data(SNP_RESP_DATA, me, message.src, message.line, SC, copy.data);
      else
        post_state(SNP_RESP, me, message.src, message.line, SC);
      endif;
      copy.state := SC;
    case SC:
      post_state(SNP_RESP, me, message.src, message.line, SC);
    case I:
      post_state(SNP_RESP, me, message.src, message.line, I);
    endswitch;
  elsif message.kind = SNP_UNIQUE then
    switch copy.state
    case UD, SD:
      post_data(SNP_RESP_DATA, me, message.src, message.line, UD, copy.data);
    case UC:
      if choice = 0 then
        post_data(SNP_RESP_DATA, me, message.src, message.line, UC, copy.data);
      else
        post_state(SNP_RESP, me, message.src, message.line, I);
      endif;
    else
      post_state(SNP_RESP, me, message.src, message.line, I);
    endswitch;
    copy.state := I;
    undefine copy.data;
  else
    error "cache: unexpected snoop";
  endif;
  if copy.state = I then undefine copy.data; endif;
end;

ruleset s : Slot do
  rule "local cache takes a completion"
    !isundefined(net[s].kind) & net[s].dst = LOCAL &
    net[s].kind != SNP_SHARED & net[s].kind != SNP_UNIQUE
  ==>
  var m : Message;
  begin
    m := net[s];
    consume(s);
    take_completion(local[m.line], m, m.line, LOCAL);
  end;

  rule "peer die takes a completion"
    !isundefined(net[s].kind) & net[s].dst = PEER &
    net[s].kind != SNP_SHARED & net[s].kind != SNP_UNIQUE
  ==>
  var m : Message;
  begin
    m := net[s];
    consume(s);
    take_completion(peer[m.line], m, m.line, PEER);
  end;

  ruleset choice : 0..1 do
    rule "local cache answers a forwarded snoop"
      !isundefined(net[s].kind) & net[s].dst = LOCAL &
      (net[s].kind = SNP_SHARED | net[s].kind = SNP_UNIQUE)
    ==>
    var m : Message;
    begin
      m := net[s];
      consume(s);
      answer_snoop(local[m.line], m, LOCAL, choice);
    end;

    rule "peer die answers a snoop"
      !isundefined(net[s].kind) & net[s].dst = PEER &
      (net[s].kind = SNP_SHARED | net[s].kind = SNP_UNIQUE)
    ==>
    var m : Message;
    begin
      m := net[s];
      consume(s);
      answer_snoop(peer[m.line], m, PEER, choice);
    end;
  endruleset;
endruleset;

ruleset a : Line do
  rule "local cache reads"
    local[a].state = I & local[a].pending = NONE
  ==>
  begin
    local[a].pending := WANT_SHARED;
    post(RD_SHARED, LOCAL, SLICE, a);
  end;

  rule "local cache asks for ownership"
    (local[a].state = I | local[a].state = SC) & local[a].pending = NONE
  ==>
  begin
    local[a].pending := WANT_UNIQUE;
    post(RD_UNIQUE, LOCAL, SLICE, a);
  end;

  rule "local cache writes"
    (local[a].state = UC | local[a].state = UD) & local[a].pending = NONE
  ==>
  begin
    local[a].data := 1 - local[a].data;
    local[a].state := UD;
    latest[a] := local[a].data;
  end;

  rule "local cache drops a clean copy"
    (local[a].state = SC | local[a].state = UC) & local[a].pending = NONE
  ==>
  begin
    local[a].state := I;
    undefine local[a].data;
  end;

  rule "peer die reads"
    peer[a].state = I & peer[a].pending = NONE
  ==>
  begin
    peer[a].pending := WANT_SHARED;
    post(RD_SHARED, PEER, HOME, a);
  end;

  rule "peer die asks for ownership"
    PEER_OWNS & (peer[a].state = I | peer[a].state = SC) & peer[a].pending = NONE
  ==>
  begin
    peer[a].pending := WANT_UNIQUE;
    post(RD_UNIQUE, PEER, HOME, a);
  end;

  rule "peer die writes"
    (peer[a].state = UC | peer[a].state = UD) & peer[a].pending = NONE
  ==>
  begin
    peer[a].data := 1 - peer[a].data;
    peer[a].state := UD;
    latest[a] := peer[a].data;
  end;

  rule "peer die drops a clean copy"
    (peer[a].state = SC | peer[a].state = UC) & peer[a].pending = NONE
  ==>
  begin
    peer[a].state := I;
    undefine peer[a].data;
  end;
endruleset;

-- SLICE OF THIS DIE
procedure free_forward();
begin
  undefine forward;
  forward.busy := false;
  if tracker.reserved then
    undefine tracker;
    tracker.busy := false;
    tracker.reserved := false;
  endif;
end;

procedure write_back();
var message : Message;
begin
  if !tracker.reserved & tracker.busy then error "slice: no tracker entry for a write-back"; endif;
  undefine message;
  message.kind := WB_FULL;
  message.src := SLICE;
  message.dst := HOME;
  message.line := way.line;
  message.data := way.data;
  message.presence := way.presence;
  message.epoch := epoch;
  send(message);
  tracker.busy := true;
  tracker.reserved := false;
  tracker.line := way.line;
  tracker.epoch := epoch;
  undefine way;
  way.valid := false;
end;

function pending_write_back(line : Line) : boolean;
begin
  return tracker.busy & tracker.line = line;
end;

-- Requests wait behind a forwarded snoop or an unacknowledged hit of their
-- set, and an ownership
-- hit waits for a free tracker entry.
function slice_takes(message : Message) : boolean;
begin
  if message.kind = RD_SHARED | message.kind = RD_UNIQUE then
    if pending_write_back(message.line) then return true; endif;
    if forward.busy | ack_wait then return false; endif;
    if message.kind = RD_UNIQUE & way.valid & way.line = message.line then
      return !tracker.busy & !tracker.reserved;
    endif;
  endif;
  return true;
end;

procedure slice_snoop(message : Message);
begin
  if pending_write_back(message.line) | forward.busy |
     (ack_wait & ack_line = message.line) | tracker.busy | tracker.reserved then
    post(RETRY, SLICE, HOME, message.line);
    return;
  endif;

  if way.valid & way.line = message.line then
    if message.kind = SNP_SHARED then
      way.presence[message.ret] := true;
      post_owned(SNP_RESP_DATA, way.line, SD, way.data, way.presence);
    elsif way.presence[0] then
      forward.busy := true;
      forward.line := message.line;
      forward.unique := true;
      forward.ret := message.ret;
      forward.hit := true;
      post(SNP_UNIQUE, SLICE, LOCAL, message.line);
    else
      post_owned(SNP_RESP_DATA, way.line, UD, way.data, way.presence);
      undefine way;
      way.valid := false;
    endif;
    return;
  endif;

  forward.busy := true;
  forward.line := message.line;
  forward.unique := message.kind = SNP_UNIQUE;
  forward.ret := message.ret;
  forward.hit := false;
  tracker.reserved := true;
  post(message.kind, SLICE, LOCAL, message.line);
end;

procedure slice_forward_answer(message : Message);
var presence : Presence;
begin
  if !forward.busy | forward.line != message.line then
    error "slice: snoop answer without a forwarded snoop";
  endif;

  if forward.hit then
    if message.kind != SNP_RESP | message.state != I then
      error "slice: local copy kept after SNP_UNIQUE";
    endif;
    way.presence[0] := false;
    post_owned(SNP_RESP_DATA, way.line, UD, way.data, way.presence);
    undefine way;
    way.valid := false;
    free_forward();
    return;
  endif;

  if message.kind = SNP_RESP then
    post_state(SNP_RESP, SLICE, HOME, message.line, message.state);
  elsif message.kind != SNP_RESP_DATA then
    error "slice: unexpected answer to a forwarded snoop";
  elsif message.state = SC | message.state = UC then
    post_data(SNP_RESP_DATA, SLICE, HOME, message.line, message.state, message.data);
  elsif forward.unique then
    post_data(SNP_RESP_DATA, SLICE, HOME, message.line, UD, message.data);
  else
    if way.valid then
      write_back();
    endif;
    for k : Die do presence[k] := false; endfor;
    presence[forward.ret] := true;
    if message.state = SD then presence[0] := true; endif;
    way.valid := true;
    way.line := message.line;
    way.data := message.data;
    way.presence := presence;
    post_owned(SNP_RESP_DATA, way.line, SD, way.data, presence);
  endif;
  free_forward();
end;

ruleset s : Slot do
  rule "slice receives"
    !isundefined(net[s].kind) & net[s].dst = SLICE & slice_takes(net[s])
  ==>
  var m : Message;
  begin
    m := net[s];
    consume(s);
    switch m.kind
    case RD_SHARED, RD_UNIQUE:
      if pending_write_back(m.line) then
        post(RETRY, SLICE, LOCAL, m.line);
      elsif way.valid & way.line = m.line then
        if m.kind = RD_SHARED then
          way.presence[0] := true;
          post_data(COMP_DATA, SLICE, LOCAL, m.line, SC, way.data);
          if MUTANT != 3 then
            ack_wait := true;
            ack_line := m.line;
          endif;
        else
          tracker.reserved := true;
          write_back();
          post(RETRY, SLICE, LOCAL, m.line);
        endif;
      else
        m.dst := HOME;
        send(m);
      endif;

    case SNP_SHARED, SNP_UNIQUE:
      slice_snoop(m);

    case SNP_RESP, SNP_RESP_DATA:
      slice_forward_answer(m);

    case COMP_WB:
      if tracker.busy & (MUTANT = 1 | tracker.epoch = m.epoch) then
        undefine tracker;
        tracker.busy := false;
        tracker.reserved := false;
      endif;

    case COMP_ACK:
      if !ack_wait | ack_line != m.line then error "slice: unexpected COMP_ACK"; endif;
      ack_wait := false;
      undefine ack_line;

    else
      error "slice: unexpected message";
    endswitch;
  end;
endruleset;

-- CORE RESET OF THIS DIE
-- The system flushes first: no Owned line, no copy on the mesh and nothing
-- in flight to or from this die but write-back completions.
function quiet_for_reset() : boolean;
begin
  if way.valid | forward.busy | ack_wait then return false; endif;
  for a : Line do
    if local[a].state != I | local[a].pending != NONE then return false; endif;
    if txn[a].busy & txn[a].phase != WAIT_ACK & txn[a].target = 0 then return false; endif;
  endfor;
  for s : Slot do
    if !isundefined(net[s].kind) then
      if net[s].dst = LOCAL | net[s].dst = SLICE then
        if net[s].kind != COMP_WB then return false; endif;
      elsif net[s].src = LOCAL | net[s].src = SLICE then
        if !(MUTANT = 4 & net[s].kind = WB_FULL) then return false; endif;
      endif;
    endif;
  endfor;
  return true;
end;

rule "core reset of this die"
  resets < MAX_RESETS & quiet_for_reset()
==>
begin
  undefine tracker;
  tracker.busy := false;
  tracker.reserved := false;
  epoch := 1 - epoch;
  resets := resets + 1;
end;

-- START
startstate
begin
  undefine net;
  for a : Line do
    local[a].state := I;
    local[a].pending := NONE;
    undefine local[a].data;
    peer[a].state := I;
    peer[a].pending := NONE;
    undefine peer[a].data;
    home[a].has_owner := false;
    undefine home[a].owner;
    for k : Die do home[a].sharers[k] := false; endfor;
    home[a].memory := 0;
    undefine txn[a];
    txn[a].busy := false;
    latest[a] := 0;
  endfor;
  undefine way;
  way.valid := false;
  undefine forward;
  forward.busy := false;
  undefine tracker;
  tracker.busy := false;
  tracker.reserved := false;
  ack_wait := false;
  undefine ack_line;
  epoch := 0;
  resets := 0;
end;

-- PROPERTIES
function dirty_holders(a : Line) : 0..4;
var count : 0..4;
begin
  count := 0;
  if way.valid & way.line = a then count := count + 1; endif;
  if local[a].state = UD then count := count + 1; endif;
  if peer[a].state = UD | peer[a].state = SD then count := count + 1; endif;
  return count;
end;

invariant "at most one dirty owner"
  forall a : Line do dirty_holders(a) <= 1 endforall;

invariant "single writer"
  forall a : Line do
    ((local[a].state = UC | local[a].state = UD) ->
       (peer[a].state = I & !(way.valid & way.line = a))) &
    ((peer[a].state = UC | peer[a].state = UD) ->
       (local[a].state = I & !(way.valid & way.line = a)))
  endforall;

invariant "every copy holds the last written value"
  forall a : Line do
    (local[a].state != I -> local[a].data = latest[a]) &
    (peer[a].state != I -> peer[a].data = latest[a]) &
    ((way.valid & way.line = a) -> way.data = latest[a])
  endforall;

invariant "presence covers every shared copy of an Owned line"
  way.valid ->
    ((local[way.line].state != I -> way.presence[0]) &
     (peer[way.line].state != I -> way.presence[1]));

liveness "every request and write-back can complete"
  in_flight() = 0 & !forward.busy & !tracker.busy & !ack_wait &
  forall a : Line do
    local[a].pending = NONE & peer[a].pending = NONE & !txn[a].busy
  endforall;
