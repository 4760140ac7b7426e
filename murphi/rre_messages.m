-- Wanaka-RRE message model: one row, its requests, the network and a core reset

const
  SEGS: 2;
  GENS: 4;
  QUARANTINE: 1;
  LIFETIME: 3;
  MAX_REISSUE: 1;
  TIMEOUT: 1;
  REARM: 1;
  NET: 2;
  CPL_DEPTH: 3;
  ENDS_DEPTH: 2;
  ISSUE_HOLD: 1;
  QUARANTINE_FROM_CPL: 1;
  RESETS: 1;

type
  Seg: 0..SEGS-1;
  Gen: 0..GENS-1;
  Age: 0..LIFETIME;
  Slot: 0..NET-1;
  Timer: 0..QUARANTINE+TIMEOUT+REARM;
  Hold: 0..GENS*QUARANTINE;
  Count: 0..MAX_REISSUE;
  Bits: array [Seg] of boolean;

  RowState: enum { Free, Active, Ended, Quarantined };
  Kind: enum { Issued, Done, Aborted };
  ReqState: enum { Idle, Outstanding };

  -- owned is a ghost bit: the message belongs to the row's latest life
  Segment: record
    valid: boolean;
    gen: Gen;
    seg: Seg;
    age: Age;
    owned: boolean;
  end;

  Completion: record
    kind: Kind;
    gen: Gen;
    owned: boolean;
  end;

  Range: record
    valid: boolean;
    gen: Gen;
    missing: Bits;
  end;

  Request: record
    state: ReqState;
    owned: boolean;
    send: Bits;
  end;

var
  row_state: RowState;
  row_gen: Gen;
  row_bits: Bits;
  row_count: Count;
  row_timer: Timer;
  hold: Hold;
  resets_left: 0..RESETS;

  issue_pending: boolean;
  request: array [Gen] of Request;

  net: array [Slot] of Segment;
  cpl: array [0..CPL_DEPTH-1] of Completion;
  cpl_count: 0..CPL_DEPTH;
  range: Range;

-- helpers

function all_arrived(): boolean;
begin
  for s: Seg do
    if !row_bits[s] then return false; endif;
  end;
  return true;
end;

function net_count(): 0..NET;
var n: 0..NET;
begin
  n := 0;
  for i: Slot do
    if net[i].valid then n := n + 1; endif;
  end;
  return n;
end;

function seg_key(i: Slot): 0..1023;
begin
  return ((net[i].gen * SEGS + net[i].seg) * (LIFETIME+1) + net[i].age) * 2
         + (net[i].owned ? 1 : 0);
end;

-- Keep the network in a canonical order so that slot order adds no states.
procedure sort_net();
var t: Segment;
begin
  if !net[0].valid & net[1].valid then
    net[0] := net[1];
    undefine net[1];
    net[1].valid := false;
  elsif net[0].valid & net[1].valid then
    if seg_key(1) < seg_key(0) then
      t := net[0];
      net[0] := net[1];
      net[1] := t;
    endif;
  endif;
end;

procedure clear_slot(i: Slot);
begin
  undefine net[i];
  net[i].valid := false;
end;

procedure clear_request(g: Gen);
begin
  undefine request[g];
  request[g].state := Idle;
end;

function ends_count(): 0..CPL_DEPTH;
var n: 0..CPL_DEPTH;
begin
  n := 0;
  for j: 0..CPL_DEPTH-1 do
    if j < cpl_count then
      if cpl[j].kind != Issued then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function end_room(): boolean;
begin
  return ends_count() < ENDS_DEPTH & cpl_count < CPL_DEPTH;
end;

procedure push_cpl(k: Kind; g: Gen; owned: boolean);
begin
  cpl[cpl_count].kind := k;
  cpl[cpl_count].gen := g;
  cpl[cpl_count].owned := owned;
  cpl_count := cpl_count + 1;
end;

procedure pop_cpl(j: 0..CPL_DEPTH-1);
begin
  for k: 0..CPL_DEPTH-2 do
    if k >= j then cpl[k] := cpl[k+1]; endif;
  end;
  undefine cpl[CPL_DEPTH-1];
  cpl_count := cpl_count - 1;
end;

-- Issued records leave in order, but they pass done and aborted records,
-- which wait in the slice for their placements.
function may_leave(j: 0..CPL_DEPTH-1): boolean;
begin
  if j >= cpl_count then return false; endif;
  if j = 0 then return true; endif;
  if cpl[j].kind != Issued then return false; endif;
  for k: 0..CPL_DEPTH-1 do
    if k < j then
      if cpl[k].kind = Issued then return false; endif;
    endif;
  end;
  return true;
end;

procedure end_life(k: Kind);
begin
  push_cpl(k, row_gen, true);
  undefine row_bits;
  undefine row_count;
  if QUARANTINE_FROM_CPL = 1 then
    row_state := Ended;
    undefine row_timer;
  else
    row_state := Quarantined;
    row_timer := 0;
  endif;
end;

-- Everything that exists at an allocation refers to an earlier life.
procedure disown_all();
begin
  for g: Gen do
    if request[g].state = Outstanding then request[g].owned := false; endif;
  end;
  for i: Slot do
    if net[i].valid then net[i].owned := false; endif;
  end;
  for j: 0..CPL_DEPTH-1 do
    if j < cpl_count then cpl[j].owned := false; endif;
  end;
end;

function time_runs(): boolean;
begin
  return (row_state = Active & row_timer > 0)
       | (row_state = Quarantined & row_timer < QUARANTINE)
       | hold > 0
       | net[0].valid;
end;

function segment_at_limit(): boolean;
begin
  for i: Slot do
    if net[i].valid & net[i].age = LIFETIME then return true; endif;
  end;
  return false;
end;

-- requester

rule "issue request"
  !issue_pending
==>
begin
  issue_pending := true;
end;

ruleset j: 0..CPL_DEPTH-1 do
  rule "completion record arrives"
    may_leave(j)
  ==>
  var g: Gen;
  begin
    g := cpl[j].gen;
    if cpl[j].kind = Issued then
      if request[g].state != Idle then
        error "issued record for an ID that is still outstanding";
      endif;
      request[g].state := Outstanding;
      request[g].owned := cpl[j].owned;
      for s: Seg do request[g].send[s] := true; end;
    else
      if request[g].state != Outstanding then
        error "done or aborted record for an ID that is not outstanding";
      endif;
      clear_request(g);

      -- the slice learns that its record has left the block
      if QUARANTINE_FROM_CPL = 1 then
        if row_state != Ended | row_gen != g then
          error "record taken for a row that is not waiting for it";
        endif;
        row_state := Quarantined;
        row_timer := 0;
      endif;
    endif;
    pop_cpl(j);
  end;
end;

ruleset g: Gen; s: Seg do
  rule "read sent"
    request[g].state = Outstanding & request[g].send[s] & net_count() < NET
  ==>
  begin
    net[NET-1].valid := true;
    net[NET-1].gen := g;
    net[NET-1].seg := s;
    net[NET-1].age := 0;
    net[NET-1].owned := request[g].owned;
    request[g].send[s] := false;
    sort_net();
  end;
end;

-- A range can arrive after its request ended and is then dropped.
rule "range arrives"
  range.valid
==>
var g: Gen;
begin
  g := range.gen;
  if request[g].state = Outstanding then
    for s: Seg do
      if range.missing[s] then request[g].send[s] := true; endif;
    end;
  endif;
  undefine range;
  range.valid := false;
end;

-- network

ruleset i: Slot do
  rule "segment lost"
    net[i].valid
  ==>
  begin
    clear_slot(i);
    sort_net();
  end;

  rule "segment duplicated"
    net[i].valid & net_count() < NET
  ==>
  begin
    net[NET-1] := net[i];
    sort_net();
  end;

  rule "segment delivered"
    net[i].valid & end_room()
  ==>
  var g: Gen;
  var s: Seg;
  begin
    g := net[i].gen;
    s := net[i].seg;
    if row_state = Active & row_gen = g & !row_bits[s] then
      if !net[i].owned then
        error "segment of an earlier life accepted by the current request";
      endif;
      row_bits[s] := true;
      if all_arrived() then end_life(Done); endif;
    endif;
    clear_slot(i);
    sort_net();
  end;
end;

-- engine

rule "row allocated"
  issue_pending & row_state = Free & hold = 0 & cpl_count < CPL_DEPTH
==>
begin
  disown_all();
  row_state := Active;
  row_gen := (row_gen + 1) % GENS;
  for s: Seg do row_bits[s] := false; end;
  row_count := 0;
  row_timer := TIMEOUT;
  push_cpl(Issued, row_gen, true);
  issue_pending := false;
end;

rule "deadline expires, ranges out"
  row_state = Active & row_timer = 0 & row_count < MAX_REISSUE & !range.valid
==>
begin
  range.valid := true;
  range.gen := row_gen;
  for s: Seg do range.missing[s] := !row_bits[s]; end;
  row_count := row_count + 1;
  row_timer := REARM;
end;

rule "deadline expires, abort"
  row_state = Active & row_timer = 0 & row_count = MAX_REISSUE & end_room()
==>
begin
  end_life(Aborted);
end;

rule "quarantine over"
  row_state = Quarantined & row_timer >= QUARANTINE
==>
begin
  row_state := Free;
  undefine row_timer;
end;

-- A segment may see at most LIFETIME tick edges in flight.
rule "tick"
  time_runs() & !segment_at_limit()
==>
begin
  for i: Slot do
    if net[i].valid then net[i].age := net[i].age + 1; endif;
  end;
  if row_state = Active & row_timer > 0 then row_timer := row_timer - 1; endif;
  if row_state = Quarantined & row_timer < QUARANTINE then row_timer := row_timer + 1; endif;
  if hold > 0 then hold := hold - 1; endif;
end;

-- Generations restart at a core reset. The transmit side forgets its requests
-- with it, but the segments already in the network keep arriving.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  disown_all();
  for g: Gen do clear_request(g); end;
  issue_pending := false;
  row_state := Free;
  row_gen := 0;
  undefine row_bits;
  undefine row_count;
  undefine row_timer;
  undefine cpl;
  cpl_count := 0;
  undefine range;
  range.valid := false;
  if ISSUE_HOLD = 1 then hold := GENS * QUARANTINE; else hold := 0; endif;
end;

startstate
begin
  row_state := Free;
  row_gen := 0;
  undefine row_bits;
  undefine row_count;
  undefine row_timer;
  hold := 0;
  resets_left := RESETS;
  issue_pending := false;
  for g: Gen do clear_request(g); end;
  for i: Slot do clear_slot(i); end;
  undefine cpl;
  cpl_count := 0;
  undefine range;
  range.valid := false;
end;

liveness "every request can end"
  !issue_pending & cpl_count = 0 & row_state = Free;
