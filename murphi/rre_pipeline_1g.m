-- Wanaka-RRE slice pipeline of the 1 GHz grade, one rule per clock cycle

const
  ROWS: 2;
  SEGS: 2;
  GENS: 2;
  PLACE_DEPTH: 2;
  PLACE_STOP: 1;
  OUT_DEPTH: 1;
  CPL_DEPTH: 2;
  CPL_STOP: 1;
  SWEEP_WAIT: 0;
  MAX_REISSUE: 1;
  OUTSTANDING_MAX: 4;
  IN_FLIGHT: 2;
  CONTEXT_BYPASS: 1;
  HOLD_REGISTERS: 1;
  COUNT_OWN_PLACEMENT: 1;
  SWEEP_CHECKS_ROW: 1;
  REARM_IGNORES_DESCRIPTORS: 1;
  ENDED_WAITS_FOR_TAKEN: 1;
  REARM_CHECKS_ROW: 1;
  FORWARD_COMPLETION: 1;

type
  Row: 0..ROWS-1;
  Seg: 0..SEGS-1;
  Gen: 0..GENS-1;
  Bits: array [Seg] of boolean;
  Outstanding: 0..OUTSTANDING_MAX;

  RowState: enum { Free, Active, Ended, Quarantined };
  TimeField: enum { Deadline, QuarantineEnd };
  Flag: enum { New, Duplicate, OutOfRange, Stale };
  Source: enum { FromRead, FromBypass };
  Owner: enum { ForS4, ForSweep };
  Phase: enum { Look, Data, Decide, Extract, Offer, Rearm };

  Context: record
    base: Row;
    last: Seg;
    time: TimeField;
  end;

  Descriptor: record
    valid: boolean;
    row: Row;
    gen: Gen;
    seg: Seg;
  end;

  Merge: record
    valid: boolean;
    row: Row;
    gen: Gen;
    seg: Seg;
    source: Source;
    held: boolean;
    hold_bits: Bits;
    hold_context: Context;
  end;

  Retire: record
    valid: boolean;
    row: Row;
    gen: Gen;
    flag: Flag;
    merged: Bits;
    last: Seg;
  end;

  ReadData: record
    valid: boolean;
    owner: Owner;
    bits: Bits;
    context: Context;
  end;

  CplEntry: record
    row: Row;
    count: Outstanding;
    unaccepted: Outstanding;
  end;

var
  -- memories and row flops
  bitmap: array [Row] of Bits;
  context: array [Row] of Context;
  state: array [Row] of RowState;
  gen: array [Row] of Gen;
  fresh: array [Row] of boolean;
  reissues: array [Row] of 0..MAX_REISSUE;

  -- what the request holds, as the interface defines it
  arrived: array [Row] of Bits;
  expired_unarmed: array [Row] of boolean;

  -- the pins have accepted the row's done or aborted record
  end_accepted: array [Row] of boolean;

  -- pipeline
  s2: Descriptor;
  s3: Descriptor;
  s4: Merge;
  s5: Retire;
  rdata: ReadData;
  bypass_bits: Bits;
  bypass_context: Context;
  stall: boolean;
  bubble: boolean;

  -- placements and completions
  place_count: 0..PLACE_DEPTH;
  out_count: 0..OUT_DEPTH;
  place_taken: boolean;
  outstanding: Outstanding;
  cpl: array [0..CPL_DEPTH-1] of CplEntry;
  cpl_count: 0..CPL_DEPTH;

  -- top output and the cpl_taken return, registered again at the slice's edge
  top_cpl_valid: boolean;
  top_cpl_row: Row;
  taken_valid: boolean;
  taken_row: Row;
  slice_taken_valid: boolean;
  slice_taken_row: Row;

  -- sweep and ranges
  phase: Phase;
  pointer: Row;
  looked_state: RowState;
  wait: 0..SWEEP_WAIT;
  kept_row: Row;
  kept_state: RowState;
  kept_gen: Gen;
  kept_bits: Bits;
  kept_context: Context;
  range_valid: boolean;
  range_row: Row;

  -- allocation from the top
  top_free: array [Row] of boolean;
  alloc_valid: boolean;
  alloc_row: Row;
  alloc_last: Seg;

-- helpers

-- Row 0 always holds a request of two segments and row 1 one of a single
-- segment, so that the rows' context words differ.
function last_of(r: Row): Seg;
begin
  return (r = 0) ? SEGS-1 : 0;
end;

function complete(bits: Bits; last: Seg): boolean;
begin
  for s: Seg do
    if s <= last & !bits[s] then return false; endif;
  end;
  return true;
end;

function row_busy(r: Row): boolean;
begin
  return (s3.valid & s3.row = r) | (s4.valid & s4.row = r) | (s5.valid & s5.row = r);
end;

procedure clear_descriptor(var d: Descriptor);
begin
  undefine d;
  d.valid := false;
end;

procedure clear_merge();
begin
  undefine s4;
  s4.valid := false;
end;

procedure clear_retire();
begin
  undefine s5;
  s5.valid := false;
end;

procedure clear_kept();
begin
  undefine kept_row;
  undefine kept_state;
  undefine kept_gen;
  undefine kept_bits;
  undefine kept_context;
end;

-- A row that ends waits for cpl_taken, because its quarantine must count
-- from the record's acceptance at the pins. The weaker rule starts the
-- quarantine as the request ends in the slice.
procedure end_row(r: Row);
begin
  end_accepted[r] := false;
  if ENDED_WAITS_FOR_TAKEN = 1 then
    state[r] := Ended;
  else
    state[r] := Quarantined;
    context[r].time := QuarantineEnd;
  endif;
end;

procedure next_row();
begin
  phase := Look;
  pointer := (pointer + 1) % ROWS;
  wait := 0;
  clear_kept();
end;

-- A descriptor carries the generation that its row has when it enters, so
-- it turns stale when the row is given out again while it is in flight.
-- The ingress register takes it when empty or moving on.
function in_ready(): boolean;
begin
  return !s2.valid | (!stall & !bubble);
end;

function in_flight(): 0..4;
var n: 0..4;
begin
  n := 0;
  if s2.valid then n := n + 1; endif;
  if s3.valid then n := n + 1; endif;
  if s4.valid then n := n + 1; endif;
  if s5.valid then n := n + 1; endif;
  return n;
end;

-- One rule is one clock cycle. Every stage reads the registers and memories
-- as they were at the start of the cycle, so the order below is free.

-- The sweep decides only while no range is waiting, so one input serves as
-- both the expiry test and the range port's ready.
ruleset d: 0..ROWS*SEGS; place_ready: boolean; cpl_accept: boolean;
        choice: boolean; alloc: 0..ROWS do
rule "cycle"
  (!choice | phase = Decide | range_valid)
  & (!cpl_accept | top_cpl_valid)
  & (!place_ready | out_count > 0)
  & (alloc = 0 | (!alloc_valid & top_free[alloc-1]))
  & (d = 0 | (in_ready() & in_flight() < IN_FLIGHT))
==>
var
  o3: Descriptor;
  o4: Merge;
  o5: Retire;
  ostate: array [Row] of RowState;
  ogen: array [Row] of Gen;
  ofresh: array [Row] of boolean;
  obitmap: array [Row] of Bits;
  ocontext: array [Row] of Context;
  oplace_count: 0..PLACE_DEPTH;
  ocpl_count: 0..CPL_DEPTH;
  stalled: boolean;
  port_busy: boolean;
  taken: boolean;
  cpl_push: boolean;
  cpl_ready: boolean;
  accepted: boolean;
  same_row: boolean;
  read_slot: boolean;
  busy: boolean;
  bits: Bits;
  ctx: Context;
  flag: Flag;
  new_rdata: ReadData;
  r: Row;
  old_outstanding: Outstanding;
  expired: boolean;
  range_ready: boolean;
  row_ended: boolean;
  ended_row: Row;
  taken_set: boolean;
  taken_set_row: Row;
  allocate_set: boolean;
  allocate_row: Row;
  complete_set: boolean;
  complete_row: Row;
  swept: boolean;
  swept_row: Row;
begin
  expired := choice & phase = Decide;
  range_ready := choice & range_valid;
  if phase = Decide & range_valid then
    error "sweep decides while a range is waiting";
  endif;
  o3 := s3;
  o4 := s4;
  o5 := s5;
  ostate := state;
  ogen := gen;
  ofresh := fresh;
  obitmap := bitmap;
  ocontext := context;
  oplace_count := place_count;
  ocpl_count := cpl_count;
  stalled := stall;
  port_busy := false;
  cpl_push := false;
  row_ended := false;
  taken_set := false;
  allocate_set := false;
  complete_set := false;
  swept := false;
  undefine new_rdata;
  new_rdata.valid := false;

  -- cpl pins and the cpl_taken return
  -- The quarantine end is written with the row's state change, ahead of the
  -- allocation and the sweep on the context port. The write does not look at
  -- the row, so a take of a row that is not ended is an error here.
  cpl_ready := !top_cpl_valid & cpl_count > 0;
  taken := slice_taken_valid;
  if slice_taken_valid then
    if ENDED_WAITS_FOR_TAKEN = 1 then
      if ostate[slice_taken_row] != Ended then
        error "record taken for a row that is not ended";
      endif;
      context[slice_taken_row].time := QuarantineEnd;
      state[slice_taken_row] := Quarantined;
      port_busy := true;
      taken_set := true;
      taken_set_row := slice_taken_row;
    endif;
    slice_taken_valid := false;
    undefine slice_taken_row;
  endif;
  if taken_valid then
    slice_taken_valid := true;
    slice_taken_row := taken_row;
    taken_valid := false;
    undefine taken_row;
  endif;
  if cpl_accept then
    end_accepted[top_cpl_row] := true;
    taken_valid := true;
    taken_row := top_cpl_row;
    top_cpl_valid := false;
    undefine top_cpl_row;
  endif;

  -- S4: merge
  if o4.valid & !stalled then
    r := o4.row;
    if o4.source = FromBypass then
      bits := bypass_bits;
      if CONTEXT_BYPASS = 1 then
        ctx := bypass_context;
      else
        ctx := rdata.context;
      endif;
    elsif o4.held then
      bits := o4.hold_bits;
      ctx := o4.hold_context;
    else
      if !rdata.valid | rdata.owner != ForS4 then
        error "merge works on read data that was not its own";
      endif;
      bits := rdata.bits;
      ctx := rdata.context;
    endif;
    if o4.source = FromRead & ofresh[r] then
      for s: Seg do bits[s] := false; end;
    endif;

    if ostate[r] != Active | ogen[r] != o4.gen then
      flag := Stale;
    else
      if ctx.base != r then
        error "descriptor merged with another row's context word";
      endif;
      if bits != arrived[r] then
        error "merged row differs from the segments that arrived";
      endif;
      if o4.seg > ctx.last then
        flag := OutOfRange;
      elsif bits[o4.seg] then
        flag := Duplicate;
      else
        flag := New;
      endif;
    endif;

    if flag = New then
      bits[o4.seg] := true;
      bitmap[r] := bits;
      fresh[r] := false;
      arrived[r][o4.seg] := true;
    endif;
    bypass_bits := bits;
    if CONTEXT_BYPASS = 1 then
      bypass_context := ctx;
    endif;

    s5.valid := true;
    s5.row := r;
    s5.gen := o4.gen;
    s5.flag := flag;
    if flag = Stale then
      undefine s5.merged;
      undefine s5.last;
    else
      s5.merged := bits;
      s5.last := ctx.last;
    endif;
    clear_merge();
  elsif o4.valid & stalled & o4.source = FromRead & !o4.held & HOLD_REGISTERS = 1 then
    if !rdata.valid | rdata.owner != ForS4 then
      error "hold registers took read data that was not their own";
    endif;
    s4.held := true;
    s4.hold_bits := rdata.bits;
    s4.hold_context := rdata.context;
  endif;

  -- S5: placement and completion
  if o5.valid & !stalled then
    r := o5.row;
    if o5.flag = New & ostate[r] = Active & ogen[r] = o5.gen & complete(o5.merged, o5.last) then
      if !complete(arrived[r], o5.last) then
        error "done before every segment arrived";
      endif;
      end_row(r);
      undefine reissues[r];
      undefine arrived[r];
      expired_unarmed[r] := false;
      cpl_push := true;
      ended_row := r;
      row_ended := true;
      complete_set := true;
      complete_row := r;
    endif;
    if !(o4.valid & !stalled) then clear_retire(); endif;
  endif;

  -- S3: same-row compare and the read port
  same_row := o3.valid & o4.valid & o4.row = o3.row;
  read_slot := !o3.valid | same_row | stalled;
  if o3.valid & !stalled then
    s4.valid := true;
    s4.row := o3.row;
    s4.gen := o3.gen;
    s4.seg := o3.seg;
    s4.held := false;
    undefine s4.hold_bits;
    undefine s4.hold_context;
    if same_row then
      s4.source := FromBypass;
    else
      s4.source := FromRead;
      new_rdata.valid := true;
      new_rdata.owner := ForS4;
      new_rdata.bits := obitmap[o3.row];
      new_rdata.context := ocontext[o3.row];
    endif;
    clear_descriptor(s3);
  endif;

  -- ingress register into S3
  if !stalled & !bubble & s2.valid then
    s3 := s2;
    clear_descriptor(s2);
  endif;
  bubble := false;
  if d > 0 then
    if s2.valid then
      error "descriptor offered while the ingress register is full";
    endif;
    s2.valid := true;
    s2.row := (d-1) / SEGS;
    s2.gen := ogen[(d-1) / SEGS];
    s2.seg := (d-1) % SEGS;
  endif;

  -- allocation waits for the row to leave S3 to S5, and for a cycle without a take
  if alloc_valid & !taken then
    r := alloc_row;
    busy := (o3.valid & o3.row = r) | (o4.valid & o4.row = r) | (o5.valid & o5.row = r);
    if !busy then
      if ostate[r] != Free then
        error "allocation of a row that is not free";
      endif;
      context[r].base := r;
      context[r].last := alloc_last;
      context[r].time := Deadline;
      state[r] := Active;
      gen[r] := (ogen[r] + 1) % GENS;
      fresh[r] := true;
      reissues[r] := 0;
      for s: Seg do arrived[r][s] := false; end;
      expired_unarmed[r] := false;
      port_busy := true;
      allocate_set := true;
      allocate_row := r;
      undefine alloc_row;
      undefine alloc_last;
      alloc_valid := false;
    endif;
  endif;

  -- sweep
  switch phase
  case Look:
    if looked_state = Free | looked_state = Ended then
      next_row();
    elsif (o3.valid & o3.row = pointer) | (o4.valid & o4.row = pointer) then
      next_row();
    elsif read_slot then
      new_rdata.valid := true;
      new_rdata.owner := ForSweep;
      new_rdata.bits := obitmap[pointer];
      new_rdata.context := ocontext[pointer];
      kept_row := pointer;
      kept_state := looked_state;
      kept_gen := ogen[pointer];
      phase := Data;
      wait := 0;
    elsif wait = SWEEP_WAIT then
      bubble := true;
      wait := 0;
    else
      wait := wait + 1;
    endif;

  case Data:
    if !rdata.valid | rdata.owner != ForSweep then
      error "sweep lost its read data";
    endif;
    kept_bits := rdata.bits;
    if ofresh[kept_row] then
      for s: Seg do kept_bits[s] := false; end;
    endif;
    kept_context := rdata.context;
    phase := Decide;

  case Decide:
    r := kept_row;
    busy := (o3.valid & o3.row = r) | (o4.valid & o4.row = r) | (o5.valid & o5.row = r);
    if SWEEP_CHECKS_ROW = 1 & (looked_state != kept_state | ogen[r] != kept_gen | busy) then
      next_row();
    elsif kept_state = Quarantined then
      if kept_context.time != QuarantineEnd then
        error "row freed without its quarantine end";
      endif;
      if expired then
        if !end_accepted[r] then
          error "row freed before its end record was accepted";
        endif;
        state[r] := Free;
        swept := true;
        swept_row := r;
        undefine end_accepted[r];
        undefine context[r];
        top_free[r] := true;
      endif;
      next_row();
    elsif !expired then
      next_row();
    elsif expired_unarmed[r] then
      error "request expired again before its deadline was re-armed";
    elsif reissues[r] = MAX_REISSUE then
      if ocpl_count < CPL_DEPTH & !cpl_push & !(o5.valid & o5.flag = New) then
        if complete(arrived[r], kept_context.last) then
          error "abort of a request whose segments have all arrived";
        endif;
        end_row(r);
        undefine reissues[r];
        undefine arrived[r];
        cpl_push := true;
        ended_row := r;
        row_ended := true;
        swept := true;
        swept_row := r;
        next_row();
      endif;
    else
      if kept_bits != arrived[r] then
        error "ranges taken from a row that differs from the segments that arrived";
      endif;
      reissues[r] := reissues[r] + 1;
      expired_unarmed[r] := true;
      phase := Extract;
    endif;

  case Extract:
    phase := Offer;

  case Offer:
    if !range_valid then
      range_valid := true;
      range_row := kept_row;
      phase := Rearm;
    endif;

  case Rearm:
    r := kept_row;
    busy := (o3.valid & o3.row = r) | (o4.valid & o4.row = r) | (o5.valid & o5.row = r);
    if !range_valid & !port_busy then
      if (REARM_CHECKS_ROW = 0 | (looked_state = kept_state & ogen[r] = kept_gen))
         & (REARM_IGNORES_DESCRIPTORS = 1 | !busy) then
        context[r] := kept_context;
        context[r].time := Deadline;
        expired_unarmed[r] := false;
        port_busy := true;
      elsif ostate[r] = Active & ogen[r] = kept_gen then
        error "re-arm dropped while the request is still outstanding";
      endif;
      next_row();
    endif;
  endswitch;

  -- lookup register for the next cycle's row
  -- The register loads the table as it stood during this cycle, so every
  -- state change that lands on that row at the end of the cycle is forwarded.
  looked_state := ostate[pointer];
  if taken_set & taken_set_row = pointer then
    looked_state := Quarantined;
  endif;
  if allocate_set & allocate_row = pointer then
    looked_state := Active;
  endif;
  if complete_set & complete_row = pointer & FORWARD_COMPLETION = 1 then
    looked_state := state[complete_row];
  endif;

  -- Every state change of the sweep's own moves the pointer on, so it never
  -- lands on the row that the register loads and needs no forward.
  if swept & swept_row = pointer then
    error "sweep changed the row that the lookup register loads";
  endif;

  -- ranges leave under valid/ready
  if range_ready then
    range_valid := false;
    undefine range_row;
  endif;

  -- placement FIFO, top output register and the place_taken return
  old_outstanding := outstanding;
  if place_taken then
    outstanding := outstanding - 1;
    for j: 0..CPL_DEPTH-1 do
      if j < cpl_count then
        if cpl[j].count > 0 then cpl[j].count := cpl[j].count - 1; endif;
      endif;
    end;
  endif;
  accepted := place_ready & out_count > 0;
  place_taken := accepted;
  if accepted then
    out_count := out_count - 1;
    for j: 0..CPL_DEPTH-1 do
      if j < cpl_count then
        if cpl[j].unaccepted > 0 then cpl[j].unaccepted := cpl[j].unaccepted - 1; endif;
      endif;
    end;
  endif;
  if place_count > 0 & out_count < OUT_DEPTH then
    place_count := place_count - 1;
    out_count := out_count + 1;
  endif;
  if o5.valid & !stalled then
    if place_count = PLACE_DEPTH then
      error "placement FIFO overflow";
    endif;
    place_count := place_count + 1;
    outstanding := outstanding + 1;
  endif;

  -- completion FIFO, whose head leaves once its placements are taken
  if cpl_ready & cpl[0].count = 0 then
    top_cpl_valid := true;
    top_cpl_row := cpl[0].row;
    if cpl[0].unaccepted != 0 then
      error "done record overtook one of the request's placements";
    endif;
    for j: 0..CPL_DEPTH-2 do cpl[j] := cpl[j+1]; end;
    undefine cpl[CPL_DEPTH-1];
    cpl_count := cpl_count - 1;
  endif;
  if cpl_push then
    if cpl_count = CPL_DEPTH then
      error "completion FIFO overflow";
    endif;
    cpl[cpl_count].row := ended_row;
    if COUNT_OWN_PLACEMENT = 1 then
      cpl[cpl_count].count := outstanding;
    else
      cpl[cpl_count].count := old_outstanding;
    endif;
    cpl[cpl_count].unaccepted := place_count + out_count;
    cpl_count := cpl_count + 1;
  endif;

  stall := oplace_count >= PLACE_STOP | ocpl_count >= CPL_STOP;
  if new_rdata.valid then rdata := new_rdata; endif;

  -- A row that ended keeps its old bits until a fresh flag hides them. We
  -- take them as all ones, the leftover that shows a missed fresh flag.
  if row_ended then
    for s: Seg do bitmap[ended_row][s] := true; end;
  endif;

  -- drop register contents that nothing will read
  if !(s4.valid & s4.source = FromBypass) then
    undefine bypass_bits;
    undefine bypass_context;
  endif;
  if !((s4.valid & s4.source = FromRead & !s4.held) | phase = Data | CONTEXT_BYPASS = 0) then
    undefine rdata;
    rdata.valid := false;
  endif;

  -- new work from the top
  if alloc > 0 then
    alloc_valid := true;
    alloc_row := alloc-1;
    alloc_last := last_of(alloc-1);
    top_free[alloc_row] := false;
  endif;
end;
end;

startstate
begin
  for r: Row do
    for s: Seg do bitmap[r][s] := true; end;
    undefine context[r];
    state[r] := Free;
    gen[r] := 0;
    fresh[r] := false;
    undefine reissues[r];
    undefine arrived[r];
    expired_unarmed[r] := false;
    undefine end_accepted[r];
    top_free[r] := true;
  end;
  clear_descriptor(s2);
  clear_descriptor(s3);
  clear_merge();
  clear_retire();
  undefine rdata;
  rdata.valid := false;
  undefine bypass_bits;
  undefine bypass_context;
  stall := false;
  bubble := false;
  place_count := 0;
  out_count := 0;
  place_taken := false;
  outstanding := 0;
  undefine cpl;
  cpl_count := 0;
  top_cpl_valid := false;
  undefine top_cpl_row;
  taken_valid := false;
  undefine taken_row;
  slice_taken_valid := false;
  undefine slice_taken_row;
  phase := Look;
  pointer := 0;
  looked_state := Free;
  wait := 0;
  clear_kept();
  range_valid := false;
  undefine range_row;
  alloc_valid := false;
  undefine alloc_row;
  undefine alloc_last;
end;

-- A completion entry never waits for more place_taken pulses than are
-- still to come, so the completion FIFO always drains.
invariant "completion counts stay within the outstanding placements"
  forall j: 0..CPL_DEPTH-1 do
    j < cpl_count -> cpl[j].count <= outstanding
  end;

invariant "lookup register equals the row table at the pointer"
  looked_state = state[pointer];
