-- line l is the only line of page l, and both pages share the one frame

const
  LINES: 2;
  SB_SIZE: 2;
  SECTORS: 2;
  SLOTS: 1;
  EAST_SIZE: 2;
  MAX_STORES: 2;

  -- protocol rules, each set false gives a counterexample
  DEMOTION_IN_BANK_ORDER: true;
  EVICTION_PLACE_AT_CHOICE: true;
  PROBE_NEWEST_SLOT: true;
  DEMOTING_FRAME_TAKES_DIRTY_ONLY: true;

type
  line_t: 0..LINES-1;
  byte_t: 0..1;
  count_t: 0..MAX_STORES;
  value_t: 0..LINES*(MAX_STORES+1)-1;
  data_t: array[byte_t] of value_t;
  mask_t: array[byte_t] of boolean;
  sb_index_t: 0..SB_SIZE-1;
  sb_count_t: 0..SB_SIZE;
  sb_find_t: -1..SB_SIZE-1;
  sector_t: 0..SECTORS-1;
  slot_t: 0..SLOTS-1;
  east_index_t: 0..EAST_SIZE-1;
  east_count_t: 0..EAST_SIZE;
  route_t: enum { NO_ROUTE, TO_FRAME, TO_PACKER, TO_EAST };
  outcome_t: enum { MERGE_IN_BUFFER, TO_BANK, ALLOCATE, WAIT };
  frame_state_t: enum { FRAME_FREE, FRAME_HOT, FRAME_DEMOTING };
  kind_t: enum { KIND_SINGLE, KIND_SECTOR, KIND_DEMOTED };

  store_t: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
    data: data_t;
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
    data: data_t;
    leaving: boolean;
  end;

  slot_entry_t: record
    valid: boolean;
    line: line_t;
    data: data_t;
    sent: boolean;
  end;

  sector_rec_t: record
    closed: boolean;
    slot: array[slot_t] of slot_entry_t;
  end;

  beat_t: record
    line: line_t;
    kind: kind_t;
    mask: mask_t;
    data: data_t;
    sector: sector_t;
    slot: slot_t;
  end;

var
  stores: array[line_t] of count_t;
  newest: array[line_t] of data_t;
  image: array[line_t] of data_t;

  skid: store_t;
  sb: array[sb_index_t] of entry_t;
  sb_used: sb_count_t;
  flight: record
    valid: boolean;
    entry: sb_index_t;
    route: route_t;
  end;

  frame: record
    state: frame_state_t;
    page: line_t;
    dirty: boolean;
    passed: boolean;
    sram: data_t;
  end;
  merge: record
    valid: boolean;
    data: data_t;
  end;
  bank_queue: store_t;

  promotion: record
    active: boolean;
    page: line_t;
  end;

  sectors: array[sector_t] of sector_rec_t;
  fill: sector_t;
  drain: sector_t;

  east: array[east_index_t] of beat_t;
  east_used: east_count_t;

  probe: record
    valid: boolean;
    line: line_t;
  end;
  miss: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
    wanted: data_t;
    ahead: east_count_t;
  end;

function value(l: line_t; v: count_t): value_t;
begin
  return l * (MAX_STORES + 1) + v;
end;

function owner(x: value_t): line_t;
begin
  return x / (MAX_STORES + 1);
end;

function full(m: mask_t): boolean;
begin
  return m[0] & m[1];
end;

-- store buffer

function sb_find(l: line_t): sb_find_t;
begin
  for i: sb_index_t do
    if i < sb_used then
      if sb[i].line = l & !sb[i].leaving then
        return i;
      endif;
    endif;
  endfor;
  return -1;
end;

procedure sb_remove(i: sb_index_t);
begin
  for j: sb_index_t do
    if j >= i & j + 1 < sb_used then
      sb[j] := sb[j + 1];
    endif;
  endfor;
  sb_used := sb_used - 1;
  undefine sb[sb_used];
  sb[sb_used].valid := false;
end;

-- hot frame

function frame_searched(l: line_t): boolean;
begin
  if frame.state = FRAME_HOT then
    return frame.page = l;
  endif;
  if frame.state = FRAME_DEMOTING then
    return frame.page = l & !frame.passed;
  endif;
  return false;
end;

function frame_holds(l: line_t): boolean;
begin
  return frame_searched(l) & frame.dirty;
end;

-- a demoting frame takes only stores to its dirty lines that are not yet streamed
function frame_takes(l: line_t; whole: boolean): boolean;
begin
  if frame.state = FRAME_HOT then
    return frame.page = l & (frame.dirty | whole);
  endif;
  if DEMOTING_FRAME_TAKES_DIRTY_ONLY then
    return frame_holds(l);
  endif;
  return frame_searched(l) & (frame.dirty | whole);
end;

function frame_data(): data_t;
begin
  if merge.valid then
    return merge.data;
  endif;
  return frame.sram;
end;

-- packer

function packer_holds(l: line_t): boolean;
begin
  for s: sector_t do
    for k: slot_t do
      if sectors[s].slot[k].valid then
        if sectors[s].slot[k].line = l then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

function packer_room(): boolean;
begin
  if sectors[fill].closed then
    return false;
  endif;
  for k: slot_t do
    if !sectors[fill].slot[k].valid then
      return true;
    endif;
  endfor;
  return false;
end;

function sector_empty(s: sector_t): boolean;
begin
  for k: slot_t do
    if sectors[s].slot[k].valid then
      return false;
    endif;
  endfor;
  return true;
end;

procedure close_sector();
begin
  sectors[fill].closed := true;
  fill := (fill + 1) % SECTORS;
end;

procedure pack(l: line_t; d: data_t);
var
  placed: boolean;
begin
  placed := false;
  for k: slot_t do
    if !placed & !sectors[fill].slot[k].valid then
      sectors[fill].slot[k].valid := true;
      sectors[fill].slot[k].line := l;
      sectors[fill].slot[k].data := d;
      sectors[fill].slot[k].sent := false;
      placed := true;
    endif;
  endfor;
  if !packer_room() then
    close_sector();
  endif;
end;

-- east queue

procedure push_east(l: line_t; k: kind_t; m: mask_t; d: data_t; s: sector_t; t: slot_t);
begin
  east[east_used].line := l;
  east[east_used].kind := k;
  east[east_used].mask := m;
  east[east_used].data := d;
  if k = KIND_SECTOR then
    east[east_used].sector := s;
    east[east_used].slot := t;
  else
    undefine east[east_used].sector;
    undefine east[east_used].slot;
  endif;
  east_used := east_used + 1;
end;

-- eviction

function route(i: sb_index_t; prefer_east: boolean): route_t;
var
  l: line_t;
begin
  if sb[i].leaving then
    return NO_ROUTE;
  endif;
  l := sb[i].line;
  if frame.state = FRAME_HOT & frame.page = l then
    if full(sb[i].mask) then
      return TO_FRAME;
    endif;
    return TO_EAST;
  endif;
  if promotion.active & promotion.page = l & full(sb[i].mask) then
    return NO_ROUTE;
  endif;
  if packer_holds(l) then
    if full(sb[i].mask) & packer_room() then
      return TO_PACKER;
    endif;
    return NO_ROUTE;
  endif;
  if full(sb[i].mask) & packer_room() & !prefer_east then
    return TO_PACKER;
  endif;
  return TO_EAST;
end;

function oldest_eligible(): sb_find_t;
begin
  for i: sb_index_t do
    if i < sb_used then
      if route(i, false) != NO_ROUTE then
        return i;
      endif;
    endif;
  endfor;
  return -1;
end;

function place_free(r: route_t): boolean;
begin
  switch r
  case TO_FRAME:
    return !bank_queue.valid;
  case TO_PACKER:
    return packer_room();
  case TO_EAST:
    return east_used < EAST_SIZE;
  else
    return false;
  endswitch;
end;

procedure deliver(i: sb_index_t; r: route_t);
var
  ones: mask_t;
begin
  ones[0] := true;
  ones[1] := true;
  switch r
  case TO_FRAME:
    bank_queue.valid := true;
    bank_queue.line := sb[i].line;
    bank_queue.mask := ones;
    bank_queue.data := sb[i].data;
    frame.dirty := true;
  case TO_PACKER:
    pack(sb[i].line, sb[i].data);
  case TO_EAST:
    push_east(sb[i].line, KIND_SINGLE, sb[i].mask, sb[i].data, 0, 0);
  endswitch;
  sb_remove(i);
end;

-- quiescence

function block_empty(): boolean;
begin
  return !skid.valid & sb_used = 0 & !flight.valid & !bank_queue.valid & !merge.valid
       & !(frame.state != FRAME_FREE & frame.dirty) & east_used = 0
       & (forall s: sector_t do sector_empty(s) endforall) & !promotion.active;
end;

startstate "reset"
begin
  for l: line_t do
    stores[l] := 0;
    for b: byte_t do
      newest[l][b] := value(l, 0);
      image[l][b] := value(l, 0);
    endfor;
  endfor;
  undefine skid;
  skid.valid := false;
  for i: sb_index_t do
    undefine sb[i];
    sb[i].valid := false;
  endfor;
  sb_used := 0;
  undefine flight;
  flight.valid := false;
  undefine frame;
  frame.state := FRAME_FREE;
  frame.dirty := false;
  undefine merge;
  merge.valid := false;
  undefine bank_queue;
  bank_queue.valid := false;
  undefine promotion;
  promotion.active := false;
  for s: sector_t do
    sectors[s].closed := false;
    for k: slot_t do
      undefine sectors[s].slot[k];
      sectors[s].slot[k].valid := false;
    endfor;
  endfor;
  fill := 0;
  drain := 0;
  undefine east;
  east_used := 0;
  undefine probe;
  probe.valid := false;
  undefine miss;
  miss.valid := false;
end;

-- stores

ruleset l: line_t; whole: boolean do
  rule "store accepted"
    !skid.valid & stores[l] < MAX_STORES
  ==>
  var
    v: value_t;
  begin
    stores[l] := stores[l] + 1;
    v := value(l, stores[l]);
    newest[l][0] := v;
    skid.valid := true;
    skid.line := l;
    skid.mask[0] := true;
    skid.mask[1] := whole;
    skid.data[0] := v;
    if whole then
      newest[l][1] := v;
      skid.data[1] := v;
    else
      undefine skid.data[1];
    endif;
  end;
endruleset;

function outcome(): outcome_t;
begin
  if sb_find(skid.line) >= 0 then
    return MERGE_IN_BUFFER;
  endif;
  if frame_takes(skid.line, full(skid.mask)) then
    if bank_queue.valid then
      return WAIT;
    endif;
    return TO_BANK;
  endif;
  if sb_used < SB_SIZE then
    return ALLOCATE;
  endif;
  return WAIT;
end;

function may_promote(l: line_t): boolean;
begin
  return !promotion.active & !(frame.state = FRAME_HOT & frame.page = l);
end;

ruleset promote: boolean do
  rule "store decided"
    skid.valid & outcome() != WAIT
    & (promote -> outcome() = ALLOCATE & may_promote(skid.line))
  ==>
  var
    i: sb_find_t;
    l: line_t;
  begin
    l := skid.line;
    switch outcome()
    case MERGE_IN_BUFFER:
      i := sb_find(l);
      for b: byte_t do
        if skid.mask[b] then
          sb[i].mask[b] := true;
          sb[i].data[b] := skid.data[b];
        endif;
      endfor;
    case TO_BANK:
      bank_queue := skid;
      frame.dirty := true;
    case ALLOCATE:
      sb[sb_used].valid := true;
      sb[sb_used].line := l;
      sb[sb_used].mask := skid.mask;
      sb[sb_used].data := skid.data;
      sb[sb_used].leaving := false;
      sb_used := sb_used + 1;
      if promote then
        promotion.active := true;
        promotion.page := l;
      endif;
    endswitch;
    undefine skid;
    skid.valid := false;
  end;
endruleset;

-- eviction

ruleset prefer_east: boolean do
  rule "eviction chosen"
    !flight.valid & oldest_eligible() >= 0
    & (prefer_east -> route(oldest_eligible(), false) = TO_PACKER)
    & (EVICTION_PLACE_AT_CHOICE -> place_free(route(oldest_eligible(), prefer_east)))
  ==>
  var
    i: sb_index_t;
    r: route_t;
  begin
    i := oldest_eligible();
    r := route(i, prefer_east);
    if EVICTION_PLACE_AT_CHOICE then
      deliver(i, r);
    else
      sb[i].leaving := true;
      flight.valid := true;
      flight.entry := i;
      flight.route := r;
      if r = TO_FRAME then
        frame.dirty := true;
      endif;
    endif;
  end;
endruleset;

rule "eviction delivered"
  flight.valid & place_free(flight.route)
==>
begin
  deliver(flight.entry, flight.route);
  undefine flight;
  flight.valid := false;
end;

-- hot-page bank

rule "bank merges store"
  bank_queue.valid
==>
begin
  if !merge.valid then
    merge.valid := true;
    for b: byte_t do
      if !bank_queue.mask[b] then
        merge.data[b] := frame.sram[b];
      endif;
    endfor;
  endif;
  for b: byte_t do
    if bank_queue.mask[b] then
      merge.data[b] := bank_queue.data[b];
    endif;
  endfor;
  undefine bank_queue;
  bank_queue.valid := false;
end;

rule "merge register written back"
  merge.valid
==>
begin
  frame.sram := merge.data;
  undefine merge;
  merge.valid := false;
end;

-- promotion and demotion

rule "promotion demotes frame"
  promotion.active & frame.state = FRAME_HOT
==>
begin
  frame.state := FRAME_DEMOTING;
  frame.passed := false;
end;

rule "flush demotes frame"
  !promotion.active & frame.state = FRAME_HOT
==>
begin
  frame.state := FRAME_DEMOTING;
  frame.passed := false;
end;

rule "demotion reads line"
  frame.state = FRAME_DEMOTING & !frame.passed
  & (frame.dirty -> east_used < EAST_SIZE)
  & (DEMOTION_IN_BANK_ORDER -> !bank_queue.valid)
==>
var
  ones: mask_t;
begin
  ones[0] := true;
  ones[1] := true;
  if frame.dirty then
    if DEMOTION_IN_BANK_ORDER then
      push_east(frame.page, KIND_DEMOTED, ones, frame_data(), 0, 0);
      undefine merge;
      merge.valid := false;
    else
      push_east(frame.page, KIND_DEMOTED, ones, frame.sram, 0, 0);
    endif;
  endif;
  frame.passed := true;
end;

rule "demotion ends"
  frame.state = FRAME_DEMOTING & frame.passed
  & (DEMOTION_IN_BANK_ORDER -> !bank_queue.valid & !merge.valid)
==>
begin
  frame.state := FRAME_FREE;
  frame.dirty := false;
  undefine frame.page;
  undefine frame.passed;
  if DEMOTION_IN_BANK_ORDER then
    undefine frame.sram;
  endif;
end;

rule "promotion takes frame"
  promotion.active & frame.state = FRAME_FREE
  & !packer_holds(promotion.page)
  & !(flight.valid & sb[flight.entry].line = promotion.page)
==>
var
  i: sb_find_t;
begin
  frame.state := FRAME_HOT;
  frame.page := promotion.page;
  frame.dirty := false;
  undefine frame.sram;
  i := sb_find(promotion.page);
  if i >= 0 then
    if full(sb[i].mask) then
      frame.sram := sb[i].data;
      frame.dirty := true;
      sb_remove(i);
    endif;
  endif;
  undefine promotion;
  promotion.active := false;
end;

-- packer

rule "sector closed"
  !sectors[fill].closed & !sector_empty(fill)
==>
begin
  close_sector();
end;

ruleset k: slot_t do
  rule "sector line queued east"
    sectors[drain].closed & sectors[drain].slot[k].valid & !sectors[drain].slot[k].sent
    & east_used < EAST_SIZE
    & forall j: slot_t do
        j < k -> !(sectors[drain].slot[j].valid & !sectors[drain].slot[j].sent)
      endforall
  ==>
  var
    ones: mask_t;
  begin
    ones[0] := true;
    ones[1] := true;
    push_east(sectors[drain].slot[k].line, KIND_SECTOR, ones, sectors[drain].slot[k].data, drain, k);
    sectors[drain].slot[k].sent := true;
  end;
endruleset;

-- egress

rule "east beat leaves"
  east_used > 0
==>
var
  l: line_t;
  s: sector_t;
begin
  l := east[0].line;
  for b: byte_t do
    if east[0].mask[b] then
      assert !isundefined(east[0].data[b]) "east beat carries bytes never stored";
      assert owner(east[0].data[b]) = l "east beat carries another line";
      assert east[0].data[b] >= image[l][b] "back end image goes back";
      image[l][b] := east[0].data[b];
    endif;
  endfor;
  if east[0].kind = KIND_SECTOR then
    s := east[0].sector;
    undefine sectors[s].slot[east[0].slot];
    sectors[s].slot[east[0].slot].valid := false;
    if sector_empty(s) then
      sectors[s].closed := false;
      drain := (drain + 1) % SECTORS;
    endif;
  endif;
  for j: east_index_t do
    if j + 1 < east_used then
      east[j] := east[j + 1];
    endif;
  endfor;
  east_used := east_used - 1;
  undefine east[east_used];
  if miss.valid & miss.ahead > 0 then
    miss.ahead := miss.ahead - 1;
  endif;
end;

rule "miss request leaves"
  miss.valid & miss.ahead = 0
==>
begin
  for b: byte_t do
    if !miss.mask[b] then
      assert owner(image[miss.line][b]) = miss.line & image[miss.line][b] >= miss.wanted[b]
        "back end answers a miss from older data";
    endif;
  endfor;
  undefine miss;
  miss.valid := false;
end;

-- probes

ruleset l: line_t do
  rule "probe accepted"
    !probe.valid
  ==>
  begin
    probe.valid := true;
    probe.line := l;
  end;
endruleset;

rule "probe looks up"
  probe.valid & !miss.valid
  & !(skid.valid & skid.line = probe.line)
  & !(bank_queue.valid & bank_queue.line = probe.line)
==>
var
  l: line_t;
  mask: mask_t;
  data: data_t;
  found: boolean;
begin
  l := probe.line;
  mask[0] := false;
  mask[1] := false;
  undefine data;

  found := false;
  for s0: sector_t do
    for k: slot_t do
      alias s: (drain + s0) % SECTORS do
        if sectors[s].slot[k].valid then
          if sectors[s].slot[k].line = l & (PROBE_NEWEST_SLOT | !found) then
            mask[0] := true;
            mask[1] := true;
            data := sectors[s].slot[k].data;
            found := true;
          endif;
        endif;
      endalias;
    endfor;
  endfor;

  if frame_holds(l) then
    mask[0] := true;
    mask[1] := true;
    data := frame_data();
  endif;

  for i: sb_index_t do
    if i < sb_used then
      if sb[i].line = l & !sb[i].leaving then
        for b: byte_t do
          if sb[i].mask[b] then
            mask[b] := true;
            data[b] := sb[i].data[b];
          endif;
        endfor;
      endif;
    endif;
  endfor;

  for b: byte_t do
    if mask[b] then
      assert data[b] = newest[l][b] "probe returns a byte that is not the newest";
    endif;
  endfor;

  if !full(mask) then
    miss.valid := true;
    miss.line := l;
    miss.mask := mask;
    miss.wanted := newest[l];
    miss.ahead := east_used;
  endif;
  undefine probe;
  probe.valid := false;
end;

-- checks

function sb_holders(l: line_t): sb_count_t;
var
  n: sb_count_t;
begin
  n := 0;
  for i: sb_index_t do
    if i < sb_used then
      if sb[i].line = l & !sb[i].leaving then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

invariant "one searched holder"
  forall l: line_t do
    sb_holders(l) <= 1
    & (frame_holds(l) -> sb_holders(l) = 0 & !packer_holds(l))
  endforall;

invariant "back end image is final once the block is empty"
  block_empty() ->
    forall l: line_t do
      forall b: byte_t do
        image[l][b] = newest[l][b]
      endforall
    endforall;

liveness "stores and probes complete"
  !skid.valid & !probe.valid & !miss.valid;
