-- line 0 belongs to the page in the hot frame, line 1 to a cold page

const
  LINES: 2;
  SKID_SIZE: 2;
  SB_SIZE: 2;
  SECTORS: 2;
  SLOTS: 1;
  EAST_SIZE: 2;
  MAX_STORES: 2;
  WAIT_LIMIT: 7;

  -- protocol rules, each set false gives a counterexample
  DROP_AT_CHOICE: true;
  EVICTION_PLACE_AT_CHOICE: true;
  PROBE_WAITS_FOR_EVICTION: true;
  PROBE_WAITS_FOR_OLDER_ONLY: true;
  DEMOTION_WAITS_FOR_PROBE: true;

type
  line_t: 0..LINES-1;
  byte_t: 0..1;
  count_t: 0..MAX_STORES;
  value_t: 0..LINES*(MAX_STORES+1)-1;
  data_t: array[byte_t] of value_t;
  mask_t: array[byte_t] of boolean;
  skid_index_t: 0..SKID_SIZE-1;
  skid_count_t: 0..SKID_SIZE;
  sb_index_t: 0..SB_SIZE-1;
  sb_find_t: -1..SB_SIZE-1;
  sector_t: 0..SECTORS-1;
  slot_t: 0..SLOTS-1;
  east_index_t: 0..EAST_SIZE-1;
  east_count_t: 0..EAST_SIZE;
  wait_t: 0..WAIT_LIMIT+1;
  route_t: enum { NO_ROUTE, TO_FRAME, TO_PACKER, TO_EAST };
  kind_t: enum { KIND_SINGLE, KIND_SECTOR, KIND_DEMOTED };
  probe_stage_t: enum { PROBE_IDLE, PROBE_LOOKUP, PROBE_READ };
  input_t: 0..4;

  store_t: record
    line: line_t;
    mask: mask_t;
    data: data_t;
    older: boolean;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    age: sb_index_t;
    chosen: boolean;
    leaving: boolean;
  end;

  row_t: record
    mask: mask_t;
    data: data_t;
  end;

  slot_entry_t: record
    valid: boolean;
    filled: boolean;
    line: line_t;
    data: data_t;
    sent: boolean;
  end;

  beat_t: record
    filled: boolean;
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

  skid: array[skid_index_t] of store_t;
  skid_used: skid_count_t;
  st_ready: boolean;

  tags: array[sb_index_t] of tag_t;
  regfile: array[sb_index_t] of row_t;
  free_next: sb_find_t;
  write: record
    valid: boolean;
    entry: sb_index_t;
    line: line_t;
    mask: mask_t;
    data: data_t;
    older: boolean;
  end;

  evict_read: record
    valid: boolean;
    entry: sb_index_t;
    route: route_t;
    sector: sector_t;
    slot: slot_t;
  end;
  evict_data: record
    valid: boolean;
    line: line_t;
    mask: mask_t;
    data: data_t;
    route: route_t;
    sector: sector_t;
    slot: slot_t;
  end;

  dirty: boolean;
  sram: data_t;
  merge: record
    valid: boolean;
    data: data_t;
  end;
  bank_queue: record
    valid: boolean;
    filled: boolean;
    mask: mask_t;
    data: data_t;
    older: boolean;
  end;

  sectors: array[sector_t] of record
    closed: boolean;
    slot: array[slot_t] of slot_entry_t;
  end;
  fill: sector_t;
  drain: sector_t;

  east: array[east_index_t] of beat_t;
  east_used: east_count_t;

  probe: record
    stage: probe_stage_t;
    line: line_t;
    wanted: data_t;
    wait: wait_t;
    entry: sb_find_t;
    from_frame: boolean;
    packed: boolean;
    packed_data: data_t;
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

function ones(): mask_t;
var
  m: mask_t;
begin
  m[0] := true;
  m[1] := true;
  return m;
end;

-- tag cam

function matched(i: sb_index_t): boolean;
begin
  if DROP_AT_CHOICE then
    return tags[i].valid & !tags[i].chosen;
  endif;
  return tags[i].valid & !tags[i].leaving;
end;

function sb_find(l: line_t): sb_find_t;
begin
  for i: sb_index_t do
    if matched(i) then
      if tags[i].line = l then
        return i;
      endif;
    endif;
  endfor;
  return -1;
end;

function sb_holders(l: line_t): 0..SB_SIZE;
var
  n: 0..SB_SIZE;
begin
  n := 0;
  for i: sb_index_t do
    if matched(i) then
      if tags[i].line = l then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function sb_used(): 0..SB_SIZE;
var
  n: 0..SB_SIZE;
begin
  n := 0;
  for i: sb_index_t do
    if tags[i].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function lowest_free(): sb_find_t;
begin
  for i: sb_index_t do
    if !tags[i].valid then
      return i;
    endif;
  endfor;
  return -1;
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

function free_slot(): -1..SLOTS-1;
begin
  if sectors[fill].closed then
    return -1;
  endif;
  for k: slot_t do
    if !sectors[fill].slot[k].valid then
      return k;
    endif;
  endfor;
  return -1;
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

-- eviction route, decided at choice

function route(i: sb_index_t): route_t;
var
  l: line_t;
begin
  l := tags[i].line;
  if l = 0 then
    if full(regfile[i].mask) then
      if EVICTION_PLACE_AT_CHOICE & bank_queue.valid then
        return NO_ROUTE;
      endif;
      return TO_FRAME;
    endif;
    if EVICTION_PLACE_AT_CHOICE & east_used = EAST_SIZE then
      return NO_ROUTE;
    endif;
    return TO_EAST;
  endif;
  if packer_holds(l) then
    if full(regfile[i].mask) & free_slot() >= 0 then
      return TO_PACKER;
    endif;
    return NO_ROUTE;
  endif;
  if full(regfile[i].mask) & free_slot() >= 0 then
    return TO_PACKER;
  endif;
  if EVICTION_PLACE_AT_CHOICE & east_used = EAST_SIZE then
    return NO_ROUTE;
  endif;
  return TO_EAST;
end;

function eviction_in_flight(l: line_t): boolean;
begin
  if evict_read.valid then
    if tags[evict_read.entry].line = l then
      return true;
    endif;
  endif;
  if evict_data.valid then
    if evict_data.line = l then
      return true;
    endif;
  endif;
  return false;
end;

procedure push_east(l: line_t; k: kind_t; m: mask_t; d: data_t; s: sector_t; t: slot_t);
begin
  east[east_used].filled := true;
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

function store_pending(l: line_t): boolean;
begin
  for j: skid_index_t do
    if j < skid_used then
      if skid[j].line = l & (skid[j].older | !PROBE_WAITS_FOR_OLDER_ONLY) then
        return true;
      endif;
    endif;
  endfor;
  if write.valid then
    if write.line = l & (write.older | !PROBE_WAITS_FOR_OLDER_ONLY) then
      return true;
    endif;
  endif;
  if bank_queue.valid & l = 0 then
    if bank_queue.older | !PROBE_WAITS_FOR_OLDER_ONLY then
      return true;
    endif;
  endif;
  return false;
end;

function block_empty(): boolean;
begin
  return skid_used = 0 & sb_used() = 0 & !write.valid & !evict_read.valid & !evict_data.valid
       & !bank_queue.valid & !merge.valid & !dirty & east_used = 0
       & (forall s: sector_t do sector_empty(s) endforall);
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
  skid_used := 0;
  st_ready := true;
  for i: sb_index_t do
    undefine tags[i];
    tags[i].valid := false;
  endfor;
  undefine regfile;
  free_next := 0;
  undefine write;
  write.valid := false;
  undefine evict_read;
  evict_read.valid := false;
  undefine evict_data;
  evict_data.valid := false;
  dirty := false;
  undefine sram;
  undefine merge;
  merge.valid := false;
  undefine bank_queue;
  bank_queue.valid := false;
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
  probe.stage := PROBE_IDLE;
  undefine miss;
  miss.valid := false;
end;

-- st_input: 0 none, 1 + 2 * line + (0 full, 1 partial)
-- pq_input: 0 none, 1 + line
ruleset st_input: input_t; pq_input: 0..LINES; ready: boolean; evict: boolean; close: boolean; flush: boolean do
  rule "cycle"
    (st_input > 0 -> st_ready & stores[(st_input - 1) / 2] < MAX_STORES)
    & (pq_input > 0 -> probe.stage = PROBE_IDLE & !miss.valid)
    & (close -> !sectors[fill].closed & !sector_empty(fill))
    & (flush -> dirty)
  ==>
  var
    regfile_port: boolean;
    sram_port: boolean;
    bank_full: boolean;
    i: sb_find_t;
    e: sb_index_t;
    l: line_t;
    m: mask_t;
    d: data_t;
    r: route_t;
    k: -1..SLOTS-1;
    oldest: sb_find_t;
    waiting: boolean;
    v: value_t;
  begin
    regfile_port := false;
    sram_port := false;
    bank_full := bank_queue.valid;

    -- miss release
    if miss.valid & miss.ahead = 0 & ready then
      for b: byte_t do
        if !miss.mask[b] then
          assert owner(image[miss.line][b]) = miss.line & image[miss.line][b] >= miss.wanted[b]
            "back end answers a miss from older data";
        endif;
      endfor;
      undefine miss;
      miss.valid := false;
    endif;

    -- east port
    if ready & east_used > 0 & east[0].filled then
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
        undefine sectors[east[0].sector].slot[east[0].slot];
        sectors[east[0].sector].slot[east[0].slot].valid := false;
        if sector_empty(east[0].sector) then
          sectors[east[0].sector].closed := false;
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
    endif;

    -- probe read and return
    if probe.stage = PROBE_READ then
      l := probe.line;
      m[0] := false;
      m[1] := false;
      undefine d;
      if probe.packed then
        m := ones();
        d := probe.packed_data;
      endif;
      if probe.from_frame then
        m := ones();
        if merge.valid then
          d := merge.data;
        else
          d := sram;
          sram_port := true;
        endif;
      endif;
      if probe.entry >= 0 then
        regfile_port := true;
        for b: byte_t do
          if regfile[probe.entry].mask[b] then
            m[b] := true;
            d[b] := regfile[probe.entry].data[b];
          endif;
        endfor;
      endif;
      for b: byte_t do
        if m[b] then
          assert !isundefined(d[b]) & owner(d[b]) = l & d[b] >= probe.wanted[b]
            "probe returns a byte that is not the newest";
        endif;
      endfor;
      if !full(m) then
        miss.valid := true;
        miss.line := l;
        miss.mask := m;
        miss.wanted := probe.wanted;
        miss.ahead := east_used;
      endif;
      undefine probe;
      probe.stage := PROBE_IDLE;
    endif;

    -- probe lookup, one cycle after acceptance
    if probe.stage = PROBE_LOOKUP then
      l := probe.line;
      waiting := store_pending(l);
      if PROBE_WAITS_FOR_EVICTION & eviction_in_flight(l) then
        waiting := true;
      endif;
      -- the bound is counted in cycles with the east port ready
      if waiting & ready then
        assert probe.wait < WAIT_LIMIT "probe waits past its bound";
        probe.wait := probe.wait + 1;
      elsif waiting then
      else
        probe.stage := PROBE_READ;
        probe.entry := sb_find(l);
        probe.from_frame := l = 0 & dirty;
        probe.packed := false;
        for s0: sector_t do
          for k0: slot_t do
            alias s: (drain + s0) % SECTORS do
              if sectors[s].slot[k0].valid then
                if sectors[s].slot[k0].line = l & sectors[s].slot[k0].filled then
                  probe.packed := true;
                  probe.packed_data := sectors[s].slot[k0].data;
                endif;
              endif;
            endalias;
          endfor;
        endfor;
      endif;
    endif;

    -- eviction delivery
    if evict_data.valid then
      switch evict_data.route
      case TO_FRAME:
        if EVICTION_PLACE_AT_CHOICE then
          bank_queue.filled := true;
          bank_queue.data := evict_data.data;
          undefine evict_data;
          evict_data.valid := false;
        elsif !bank_queue.valid then
          bank_queue.valid := true;
          bank_queue.filled := true;
          bank_queue.mask := ones();
          bank_queue.data := evict_data.data;
          bank_queue.older := false;
          undefine evict_data;
          evict_data.valid := false;
        endif;
      case TO_PACKER:
        sectors[evict_data.sector].slot[evict_data.slot].filled := true;
        sectors[evict_data.sector].slot[evict_data.slot].data := evict_data.data;
        undefine evict_data;
        evict_data.valid := false;
      case TO_EAST:
        if EVICTION_PLACE_AT_CHOICE then
          k := -1;
          for j: east_index_t do
            if k < 0 & j < east_used then
              if !east[j].filled then
                k := 0;
                east[j].filled := true;
                east[j].mask := evict_data.mask;
                east[j].data := evict_data.data;
              endif;
            endif;
          endfor;
          undefine evict_data;
          evict_data.valid := false;
        elsif east_used < EAST_SIZE then
          push_east(evict_data.line, KIND_SINGLE, evict_data.mask, evict_data.data, 0, 0);
          undefine evict_data;
          evict_data.valid := false;
        endif;
      endswitch;
    endif;

    -- eviction regfile read, probes have the port first
    if evict_read.valid & !evict_data.valid & !regfile_port then
      e := evict_read.entry;
      evict_data.valid := true;
      evict_data.line := tags[e].line;
      evict_data.mask := regfile[e].mask;
      evict_data.data := regfile[e].data;
      evict_data.route := evict_read.route;
      if evict_read.route = TO_PACKER then
        evict_data.sector := evict_read.sector;
        evict_data.slot := evict_read.slot;
      else
        undefine evict_data.sector;
        undefine evict_data.slot;
      endif;
      for j: sb_index_t do
        if tags[j].valid & tags[j].age > tags[e].age then
          tags[j].age := tags[j].age - 1;
        endif;
      endfor;
      undefine tags[e];
      tags[e].valid := false;
      undefine regfile[e];
      undefine evict_read;
      evict_read.valid := false;
    elsif evict_read.valid then
      tags[evict_read.entry].leaving := true;
    endif;

    -- hot-page bank, probe reads have the sram first
    if bank_queue.valid then
      if bank_queue.filled & (merge.valid | !sram_port) then
        if !merge.valid then
          merge.valid := true;
          for b: byte_t do
            if !bank_queue.mask[b] then
              merge.data[b] := sram[b];
            endif;
          endfor;
          sram_port := true;
        endif;
        for b: byte_t do
          if bank_queue.mask[b] then
            merge.data[b] := bank_queue.data[b];
          endif;
        endfor;
        undefine bank_queue;
        bank_queue.valid := false;
      endif;
    elsif flush & east_used < EAST_SIZE & (merge.valid | !sram_port)
          & !(DEMOTION_WAITS_FOR_PROBE & probe.stage = PROBE_READ & probe.from_frame) then
      if merge.valid then
        push_east(0, KIND_DEMOTED, ones(), merge.data, 0, 0);
        undefine merge;
        merge.valid := false;
      else
        push_east(0, KIND_DEMOTED, ones(), sram, 0, 0);
        sram_port := true;
      endif;
      dirty := false;
    elsif merge.valid & !sram_port then
      sram := merge.data;
      undefine merge;
      merge.valid := false;
    endif;

    -- sector close and drain
    if close then
      close_sector();
    endif;
    for k0: slot_t do
      if sectors[drain].closed & sectors[drain].slot[k0].valid & sectors[drain].slot[k0].filled
         & !sectors[drain].slot[k0].sent & east_used < EAST_SIZE
         & (forall j: slot_t do j < k0 -> !(sectors[drain].slot[j].valid & !sectors[drain].slot[j].sent) endforall) then
        push_east(sectors[drain].slot[k0].line, KIND_SECTOR, ones(), sectors[drain].slot[k0].data, drain, k0);
        sectors[drain].slot[k0].sent := true;
      endif;
    endfor;

    -- regfile write of the last decision
    if write.valid then
      for b: byte_t do
        if write.mask[b] then
          regfile[write.entry].mask[b] := true;
          regfile[write.entry].data[b] := write.data[b];
        endif;
      endfor;
      undefine write;
      write.valid := false;
    endif;

    -- eviction choice, one cycle ahead of the read
    if !evict_read.valid & (evict | (skid_used > 0 & free_next < 0)) then
      oldest := -1;
      for a: sb_index_t do
        for j: sb_index_t do
          if oldest < 0 & tags[j].valid then
            if tags[j].age = a & !tags[j].chosen then
              if route(j) != NO_ROUTE then
                oldest := j;
              endif;
            endif;
          endif;
        endfor;
      endfor;
      if oldest >= 0 then
        r := route(oldest);
        evict_read.valid := true;
        evict_read.entry := oldest;
        evict_read.route := r;
        tags[oldest].chosen := true;
        if r = TO_FRAME then
          dirty := true;
          if EVICTION_PLACE_AT_CHOICE then
            bank_queue.valid := true;
            bank_queue.filled := false;
            bank_queue.mask := ones();
            undefine bank_queue.data;
            bank_queue.older := false;
          endif;
        endif;
        if r = TO_EAST & EVICTION_PLACE_AT_CHOICE then
          east[east_used].filled := false;
          east[east_used].line := tags[oldest].line;
          east[east_used].kind := KIND_SINGLE;
          undefine east[east_used].mask;
          undefine east[east_used].data;
          undefine east[east_used].sector;
          undefine east[east_used].slot;
          east_used := east_used + 1;
        endif;
        if r = TO_PACKER then
          k := free_slot();
          evict_read.sector := fill;
          evict_read.slot := k;
          sectors[fill].slot[k].valid := true;
          sectors[fill].slot[k].filled := false;
          sectors[fill].slot[k].line := tags[oldest].line;
          sectors[fill].slot[k].sent := false;
          if free_slot() < 0 then
            close_sector();
          endif;
        else
          undefine evict_read.sector;
          undefine evict_read.slot;
        endif;
      endif;
    endif;

    -- store decision
    if skid_used > 0 then
      l := skid[0].line;
      i := sb_find(l);
      if i >= 0 then
        write.valid := true;
        write.entry := i;
        write.line := l;
        write.mask := skid[0].mask;
        write.data := skid[0].data;
        write.older := skid[0].older;
      elsif l = 0 & (dirty | full(skid[0].mask)) then
        if !bank_full then
          bank_queue.valid := true;
          bank_queue.filled := true;
          bank_queue.mask := skid[0].mask;
          bank_queue.data := skid[0].data;
          bank_queue.older := skid[0].older;
          dirty := true;
          i := 0;
        endif;
      elsif free_next >= 0 then
        e := free_next;
        tags[e].valid := true;
        tags[e].line := l;
        tags[e].age := sb_used() - 1;
        tags[e].chosen := false;
        tags[e].leaving := false;
        regfile[e].mask[0] := false;
        regfile[e].mask[1] := false;
        write.valid := true;
        write.entry := e;
        write.line := l;
        write.mask := skid[0].mask;
        write.data := skid[0].data;
        write.older := skid[0].older;
        i := 0;
      endif;
      if i >= 0 then
        for j: skid_index_t do
          if j + 1 < skid_used then
            skid[j] := skid[j + 1];
          endif;
        endfor;
        skid_used := skid_used - 1;
        undefine skid[skid_used];
      endif;
    endif;

    -- acceptance
    if st_input > 0 then
      l := (st_input - 1) / 2;
      stores[l] := stores[l] + 1;
      v := value(l, stores[l]);
      skid[skid_used].line := l;
      skid[skid_used].mask[0] := true;
      skid[skid_used].mask[1] := (st_input - 1) % 2 = 0;
      skid[skid_used].data[0] := v;
      newest[l][0] := v;
      if (st_input - 1) % 2 = 0 then
        skid[skid_used].data[1] := v;
        newest[l][1] := v;
      else
        undefine skid[skid_used].data[1];
      endif;
      skid[skid_used].older := false;
      skid_used := skid_used + 1;
    endif;
    if pq_input > 0 then
      l := pq_input - 1;
      probe.stage := PROBE_LOOKUP;
      probe.line := l;
      probe.wanted := newest[l];
      probe.wait := 0;
      undefine probe.entry;
      undefine probe.from_frame;
      undefine probe.packed;
      undefine probe.packed_data;
      for j: skid_index_t do
        if j < skid_used then
          skid[j].older := true;
        endif;
      endfor;
      if write.valid then
        write.older := true;
      endif;
      if bank_queue.valid then
        bank_queue.older := true;
      endif;
    endif;
    if probe.stage = PROBE_IDLE then
      for j: skid_index_t do
        if j < skid_used then
          skid[j].older := false;
        endif;
      endfor;
      if write.valid then
        write.older := false;
      endif;
      if bank_queue.valid then
        bank_queue.older := false;
      endif;
    endif;

    -- flops for the next cycle
    st_ready := skid_used < SKID_SIZE;
    free_next := lowest_free();
  end;
endruleset;

invariant "one searched holder"
  forall l: line_t do
    sb_holders(l) <= 1
    & ((l = 0 & dirty) -> sb_holders(l) = 0 & !packer_holds(l))
  endforall;

invariant "back end image is final once the block is empty"
  block_empty() ->
    forall l: line_t do
      forall b: byte_t do
        image[l][b] = newest[l][b]
      endforall
    endforall;

liveness "stores and probes complete"
  skid_used = 0 & probe.stage = PROBE_IDLE & !miss.valid;
