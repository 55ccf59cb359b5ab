-- CONSTANTS
const
  MUTANT : 0;      -- 0 level handshake; 1 toggle handshake; 2 ring reset clears the words; 3 ring side gives up a frame when core ready falls; 4 reset value of a synchronizer taken as the level seen low; 5 ring reset shorter than the core side's answer

-- TYPES
type
  Access    : 0..3;     -- 0 is the reset value of the words, 1 to 3 name accesses
  RingState : enum { IDLE, WAIT_ACK, WAIT_ACK_LOW };

-- STATE
var
  -- ring_clk domain
  ring_state  : RingState;
  req         : boolean;
  words       : Access;
  ring_armed  : boolean;     -- acknowledge seen low since ring reset
  ack_sync1   : boolean;
  ack_sync2   : boolean;
  ready_sync1 : boolean;
  ready_sync2 : boolean;
  ring_reset  : boolean;
  ring_filled : 0..2;        -- edges since reset, until the synchronizer holds real samples

  -- core_clk domain
  ack         : boolean;
  not_ready   : boolean;     -- status 1 sent with the acknowledge, kept through core reset
  core_armed  : boolean;     -- request seen low since core reset
  core_init   : boolean;     -- tag initialization done
  core_filled : 0..2;
  req_sync1   : boolean;
  req_sync2   : boolean;

  -- checks
  next_access : Access;
  current     : Access;      -- last access started by the ring side
  done        : boolean;     -- current access done in the core domain

function core_ready() : boolean;
begin
  return core_init & core_armed;
end;

procedure perform(access : Access);
begin
  if access = 0 then error "phantom access with reset words"; endif;
  if access != current then error "access not started by the ring side"; endif;
  if done then error "access repeated"; endif;
  done := true;
end;

-- RING CLOCK EDGE
rule "ring_clk edge"
  !ring_reset
==>
var next_req   : boolean;
    next_state : RingState;
    next_words : Access;
    next_armed : boolean;
begin
  next_req := req;
  next_state := ring_state;
  next_words := words;
  next_armed := ring_armed | (ring_filled = 2 & !ack_sync2);
  if MUTANT = 4 then next_armed := ring_armed | !ack_sync2; endif;

  if MUTANT = 1 then
    -- toggle: one request edge per access, acknowledged by a matching level
    switch ring_state
    case IDLE:
      if ready_sync2 then
        next_words := next_access;
        current := next_access;
        done := false;
        next_access := next_access % 3 + 1;
        next_req := !req;
        next_state := WAIT_ACK;
      endif;
    case WAIT_ACK:
      if ack_sync2 = req then
        if !done then error "frame returned without its access"; endif;
        next_state := IDLE;
      endif;
    else
    endswitch;
  else
    switch ring_state
    case IDLE:
      if ready_sync2 & ring_armed & !ack_sync2 then
        next_words := next_access;
        current := next_access;
        done := false;
        next_access := next_access % 3 + 1;
        next_req := true;
        next_state := WAIT_ACK;
      endif;
    case WAIT_ACK:
      if ack_sync2 then
        if !done & !not_ready then error "frame returned without its access"; endif;
        next_req := false;
        next_state := WAIT_ACK_LOW;
      elsif MUTANT = 3 & !ready_sync2 then
        next_req := false;
        next_state := WAIT_ACK_LOW;
      endif;
    case WAIT_ACK_LOW:
      if !ack_sync2 then
        next_state := IDLE;
      endif;
    endswitch;
  endif;

  req := next_req;
  ring_state := next_state;
  words := next_words;
  ring_armed := next_armed;
  ack_sync2 := ack_sync1;
  ack_sync1 := ack;
  ready_sync2 := ready_sync1;
  ready_sync1 := core_ready();
  if ring_filled < 2 then ring_filled := ring_filled + 1; endif;
end;

-- CORE CLOCK EDGE
rule "core_clk edge"
  true
==>
var next_ack   : boolean;
    next_armed : boolean;
begin
  next_ack := ack;
  next_armed := core_armed | (core_filled = 2 & !req_sync2);
  if MUTANT = 4 then next_armed := core_armed | !req_sync2; endif;

  if MUTANT = 1 then
    if req_sync2 != ack then
      perform(words);
      next_ack := req_sync2;
    endif;
  else
    -- A request seen before the core has seen the request low since its
    -- own reset, or before tag initialization ends, is answered with
    -- status 1 and not performed.
    if req_sync2 & !ack then
      if core_armed & core_init then
        perform(words);
        not_ready := false;
      else
        not_ready := true;
      endif;
      next_ack := true;
    elsif !req_sync2 & ack then
      next_ack := false;
    endif;
  endif;

  ack := next_ack;
  core_armed := next_armed;
  req_sync2 := req_sync1;
  req_sync1 := req;
  if core_filled < 2 then core_filled := core_filled + 1; endif;
end;

rule "core finishes tag initialization"
  !core_init
==>
begin
  core_init := true;
end;

-- RESETS OF ONE SIDE
rule "ring_rst_n asserted"
  !ring_reset
==>
begin
  ring_reset := true;
  ring_state := IDLE;
  req := false;
  if MUTANT = 2 then words := 0; endif;
  ring_armed := false;
  ring_filled := 0;
  ack_sync1 := false;
  ack_sync2 := false;
  ready_sync1 := false;
  ready_sync2 := false;
end;

-- The ring reset synchronizer holds the ring side in reset for at least two
-- ring_clk cycles (17 core_clk cycles), far longer than the core side needs
-- to see the request low and drop its acknowledge (4 core_clk cycles).
rule "ring_rst_n released"
  ring_reset & (MUTANT = 5 | (!req_sync1 & !req_sync2 & !ack))
==>
begin
  ring_reset := false;
end;

rule "core_rst_n pulse"
  true
==>
begin
  ack := false;
  core_armed := false;
  core_filled := 0;
  core_init := false;
  req_sync1 := false;
  req_sync2 := false;
end;

startstate
begin
  ring_state := IDLE;
  req := false;
  words := 0;
  ring_armed := false;
  ring_filled := 0;
  ack_sync1 := false;
  ack_sync2 := false;
  ready_sync1 := false;
  ready_sync2 := false;
  ring_reset := false;
  ack := false;
  not_ready := false;
  core_armed := false;
  core_filled := 0;
  core_init := false;
  req_sync1 := false;
  req_sync2 := false;
  next_access := 1;
  current := 0;
  done := false;
end;

liveness "the ring side can finish every frame"
  ring_state = IDLE;
