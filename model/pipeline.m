-- SIZES
const
  ENTRIES: 2;
  IDS: 2;
  WRITES: 2;            -- write bursts of the slice
  READS: 2;             -- read bursts of the slice
  OTHERS: 1;            -- subbursts granted to another port
  WRITE_FIFO: 4;
  READ_FIFO: 4;
  ORDER: 2;
  LATENCY: 1;           -- release to the top's W register
  SKID: 4;              -- LATENCY + the largest unsplit burst
  BYPASS: true;         -- carry of a B into the entry issued in the same cycle

type
  Id: 0..IDS-1;
  Slot: 0..ENTRIES-1;
  SlotCount: 0..ENTRIES;
  WriteSeq: 0..WRITES-1;
  ReadSeq: 0..READS-1;
  Beats: 0..4;
  Shape: enum { SHORT, LONG, EXCL };  -- 1 beat, 1+2+1 beats, unsplit 3 beats
  Resp: enum { OKAY, SLVERR };        -- DECERR merges like SLVERR here
  Source: enum { SLICE, OTHER };

  WriteEntry: record
    seq: WriteSeq;
    sub: 0..2;
    id: Id;
    final: boolean;
    answered: boolean;
    resp: Resp;
    older: array[Slot] of boolean;   -- age matrix row
  end;

  ReadEntry: record
    seq: ReadSeq;
    sub: 0..2;
    id: Id;
    final: boolean;
    left: Beats;
    older: array[Slot] of boolean;
  end;

  Splitter: record
    seq: WriteSeq;
    shape: Shape;
    id: Id;
    sub: 0..3;
  end;

  Request: record
    source: Source;
    seq: WriteSeq;
    sub: 0..2;
    id: Id;
    beats: Beats;
    moved: Beats;
  end;

  ReadRequest: record
    seq: ReadSeq;
    sub: 0..2;
    id: Id;
    beats: Beats;
    moved: Beats;
  end;

  WBeat: record
    source: Source;
    last: boolean;
  end;

var
  -- master side
  write_bursts: 0..WRITES;
  write_shape: array[WriteSeq] of Shape;
  write_id: array[WriteSeq] of Id;
  write_expect: array[WriteSeq] of Resp;
  write_done: array[WriteSeq] of boolean;
  beats_sent: 0..4;                    -- W beats of the burst the master is writing
  writing: 0..WRITES;
  read_bursts: 0..READS;
  read_shape: array[ReadSeq] of Shape;
  read_id: array[ReadSeq] of Id;
  read_got: array[ReadSeq] of Beats;
  others: 0..OTHERS;

  -- equalizer
  write_valid: array[Slot] of boolean;
  write_table: array[Slot] of WriteEntry;
  accumulator: Resp;
  write_split: Splitter;
  write_splitting: boolean;
  fifo_count: 0..WRITE_FIFO;           -- beats in the write FIFO
  fifo_claimed: 0..WRITE_FIFO;         -- of those, beats of issued subbursts
  read_valid: array[Slot] of boolean;
  read_table: array[Slot] of ReadEntry;
  read_split: Splitter;
  read_splitting: boolean;
  reserved: 0..READ_FIFO;
  read_fifo: array[0..READ_FIFO-1] of record seq: ReadSeq; last: boolean; end;
  read_count: 0..READ_FIFO;
  b_out_valid: boolean;
  b_out_slot: Slot;

  -- top
  aw_queue_valid: boolean;
  aw_queue: Request;
  ar_queue_valid: boolean;
  ar_queue: ReadRequest;
  order: array[0..ORDER-1] of record source: Source; beats: Beats; end;
  order_count: 0..ORDER;
  sending: boolean;                    -- a release is moving beats onto the W bus
  send_source: Source;
  send_left: Beats;
  stage: array[0..LATENCY-1] of WBeat;
  stage_valid: array[0..LATENCY-1] of boolean;
  skid: array[0..SKID-1] of WBeat;
  skid_count: 0..SKID;

  -- NoC, oldest first
  noc_write: array[0..ENTRIES] of Request;
  noc_writes: 0..ENTRIES+1;
  noc_read: array[0..ENTRIES-1] of ReadRequest;
  noc_reads: 0..ENTRIES;
  finished: boolean;

-- SHAPES
function subs(s: Shape): 0..3;
begin
  if s = LONG then return 3; endif;
  return 1;
end;

function total(s: Shape): Beats;
begin
  switch s
  case SHORT: return 1;
  case LONG: return 4;
  else return 3;
  endswitch;
end;

function sub_beats(s: Shape; k: 0..2): Beats;
begin
  if s = LONG then
    if k = 1 then return 2; endif;
    return 1;
  endif;
  return total(s);
end;

function merge(carried: Resp; own: Resp): Resp;
begin
  if carried = SLVERR | own = SLVERR then return SLVERR; endif;
  return own;
end;

function shape_of(n: 0..2): Shape;
begin
  switch n
  case 0: return SHORT;
  case 1: return LONG;
  else return EXCL;
  endswitch;
end;

function resp_of(n: 0..1): Resp;
begin
  if n = 0 then return OKAY; endif;
  return SLVERR;
end;

function in_flight(): Beats;
var n: Beats;
begin
  n := 0;
  for k: 0..LATENCY-1 do
    if stage_valid[k] then n := n + 1; endif;
  endfor;
  if sending then n := n + send_left; endif;
  return n;
end;

function writes_done(): boolean;
begin
  if write_bursts < WRITES | others < OTHERS then
    return false;
  endif;
  for s: WriteSeq do
    if !write_done[s] then return false; endif;
  endfor;
  return skid_count = 0 & !sending & order_count = 0;
end;

function all_done(): boolean;
begin
  if !writes_done() | read_bursts < READS then
    return false;
  endif;
  for s: ReadSeq do
    if read_got[s] < total(read_shape[s]) then return false; endif;
  endfor;
  return true;
end;

function noc_oldest_write(i: 0..ENTRIES): boolean;
begin
  for j: 0..ENTRIES do
    if j < i then
      if noc_write[j].source = noc_write[i].source & noc_write[j].id = noc_write[i].id then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function noc_oldest_read(i: 0..ENTRIES-1): boolean;
begin
  for j: 0..ENTRIES-1 do
    if j < i then
      if noc_read[j].id = noc_read[i].id then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- oldest valid write entry with this ID that has no B yet
function write_owner(i: Id): SlotCount;
begin
  for e: Slot do
    if write_valid[e] then
      if write_table[e].id = i & !write_table[e].answered then
        if forall f: Slot do
             (write_valid[f] & f != e & write_table[f].id = i & !write_table[f].answered)
             -> write_table[e].older[f]
           endforall then
          return e;
        endif;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

-- next-oldest valid write entry with the ID of entry e
function write_next(e: Slot): SlotCount;
begin
  for f: Slot do
    if write_valid[f] & f != e then
      if write_table[f].id = write_table[e].id & write_table[e].older[f] then
        if forall g: Slot do
             (write_valid[g] & g != e & g != f & write_table[g].id = write_table[e].id & write_table[e].older[g])
             -> write_table[f].older[g]
           endforall then
          return f;
        endif;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

function read_owner(i: Id): SlotCount;
begin
  for e: Slot do
    if read_valid[e] then
      if read_table[e].id = i then
        if forall f: Slot do
             (read_valid[f] & f != e & read_table[f].id = i) -> read_table[e].older[f]
           endforall then
          return e;
        endif;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

-- oldest answered final entry
function b_candidate(): SlotCount;
begin
  for e: Slot do
    if write_valid[e] then
      if write_table[e].answered then
        if forall f: Slot do
             (write_valid[f] & f != e & write_table[f].answered) -> write_table[e].older[f]
           endforall then
          return e;
        endif;
      endif;
    endif;
  endfor;
  return ENTRIES;
end;

function free_write_slot(): SlotCount;
begin
  for e: Slot do
    if !write_valid[e] then return e; endif;
  endfor;
  return ENTRIES;
end;

function free_read_slot(): SlotCount;
begin
  for e: Slot do
    if !read_valid[e] then return e; endif;
  endfor;
  return ENTRIES;
end;

-- ONE CYCLE
-- Every decision reads the registers as they were at the start of the
-- cycle. Only the bypass named BYPASS looks at a result of the same cycle.
-- WRITE CYCLE
-- aw_in is 0 (none) or 1 + 2 * shape + id, b_in is 0 (none) or
-- 1 + 2 * NoC entry + response, so each input combination appears once.
-- Every decision reads the registers as they were at the start of the
-- cycle. Only the bypass named BYPASS looks at a result of the same cycle.
-- The read side shares no register with the write side. It steps in its
-- own rule and only once the writes are done, which covers every read
-- sequence without the product of the two state spaces.
ruleset aw_in: 0..6; w_valid: boolean; b_in: 0..6; b_ready: boolean; grant: 0..2; w_ready: boolean do
rule "write cycle"
  (aw_in > 0 -> (write_bursts < WRITES & !write_splitting))
  & (w_valid -> (writing < write_bursts & fifo_count < WRITE_FIFO))
  & (b_in > 0 -> ((b_in - 1) / 2 < noc_writes
                  & noc_write[(b_in - 1) / 2].moved = noc_write[(b_in - 1) / 2].beats
                  & noc_oldest_write((b_in - 1) / 2)))
  & (grant = 1 -> aw_queue_valid & order_count < ORDER)
  & (grant = 2 -> others < OTHERS & order_count < ORDER)
  & (b_ready -> b_out_valid)
  & (w_ready -> skid_count > 0)
==>
var
  e: SlotCount; f: SlotCount; s: WriteSeq; carry: Resp;
  carry_to_accumulator: boolean; n: Beats; head: 0..ENTRIES+1; issue: boolean;
  free_b: SlotCount; next_write_valid: array[Slot] of boolean;
  beat: WBeat; released: boolean; from_grant: boolean;
  start_write: boolean; write_shape_in: Shape; write_id_in: Id;
  b_pick: 0..ENTRIES+1; b_resp: Resp; unclaimed: 0..WRITE_FIFO;
begin
  unclaimed := fifo_count - fifo_claimed;
  start_write := aw_in > 0;
  if start_write then
    write_shape_in := shape_of((aw_in - 1) / 2);
    write_id_in := (aw_in - 1) % 2;
  endif;
  b_pick := ENTRIES + 1;
  if b_in > 0 then
    b_pick := (b_in - 1) / 2;
    b_resp := resp_of((b_in - 1) % 2);
  endif;
  next_write_valid := write_valid;
  carry_to_accumulator := false;
  undefine carry;
  free_b := ENTRIES;

  -- MASTER W
  if w_valid then
    fifo_count := fifo_count + 1;
    beats_sent := beats_sent + 1;
    if beats_sent = total(write_shape[writing]) then
      writing := writing + 1;
      beats_sent := 0;
    endif;
  endif;

  -- B FROM THE NOC
  if b_pick < ENTRIES+1 then
    if noc_write[b_pick].source = SLICE then
      s := noc_write[b_pick].seq;
      if noc_write[b_pick].sub = 0 then
        write_expect[s] := b_resp;
      else
        write_expect[s] := merge(write_expect[s], b_resp);
      endif;
      e := write_owner(noc_write[b_pick].id);
      if e = ENTRIES then
        error "B with no open entry of its ID";
      endif;
      if write_table[e].seq != s | write_table[e].sub != noc_write[b_pick].sub then
        error "B matched to an entry of another subburst";
      endif;
      if write_table[e].final then
        write_table[e].resp := merge(write_table[e].resp, b_resp);
        write_table[e].answered := true;
      else
        carry := merge(write_table[e].resp, b_resp);
        f := write_next(e);
        if f = ENTRIES then
          if !write_splitting | write_split.seq != s then
            error "carry with no register to take it";
          endif;
          carry_to_accumulator := true;
        else
          if write_table[f].seq != s then
            error "response carried into another burst";
          endif;
          write_table[f].resp := merge(write_table[f].resp, carry);
        endif;
        next_write_valid[e] := false;
      endif;
    endif;
    for k: 0..ENTRIES-1 do
      if k >= b_pick then
        noc_write[k] := noc_write[k+1];
      endif;
    endfor;
    undefine noc_write[ENTRIES];
    noc_writes := noc_writes - 1;
  endif;

  -- SLAVE PORT B
  if b_ready then
    s := write_table[b_out_slot].seq;
    for t: WriteSeq do
      if t < s & write_id[t] = write_id[s] & !write_done[t] then
        error "B out of order within one ID";
      endif;
    endfor;
    if write_table[b_out_slot].resp != write_expect[s] then
      error "merged BRESP wrong";
    endif;
    write_done[s] := true;
    undefine write_expect[s];
    free_b := b_out_slot;
    next_write_valid[b_out_slot] := false;
    b_out_valid := false;
    undefine b_out_slot;
  endif;

  -- WRITE SPLITTER
  -- Slots freed in this cycle are reused from the next cycle on.
  issue := false;
  if write_splitting & !aw_queue_valid then
    n := sub_beats(write_split.shape, write_split.sub);
    e := free_write_slot();
    issue := e < ENTRIES & unclaimed >= n;
  endif;

  if carry_to_accumulator then
    carry := merge(accumulator, carry);
  endif;
  if issue then
    alias entry: write_table[e] do
      entry.seq := write_split.seq;
      entry.sub := write_split.sub;
      entry.id := write_split.id;
      entry.final := (write_split.sub + 1 = subs(write_split.shape));
      entry.answered := false;
      if write_split.sub = 0 then
        entry.resp := OKAY;
      elsif carry_to_accumulator & BYPASS then
        entry.resp := carry;
      else
        entry.resp := accumulator;
      endif;
      for g: Slot do
        entry.older[g] := false;
        if g != e & next_write_valid[g] then
          write_table[g].older[e] := true;
        endif;
      endfor;
    endalias;
    next_write_valid[e] := true;

    aw_queue_valid := true;
    aw_queue.source := SLICE;
    aw_queue.seq := write_split.seq;
    aw_queue.sub := write_split.sub;
    aw_queue.id := write_split.id;
    aw_queue.beats := n;
    aw_queue.moved := 0;
    fifo_claimed := fifo_claimed + n;
  endif;

  if carry_to_accumulator then
    accumulator := carry;
  endif;
  if issue then
    if write_split.sub = 0 then
      accumulator := OKAY;
    endif;
    if write_split.sub + 1 = subs(write_split.shape) then
      undefine accumulator;
      write_splitting := false;
      undefine write_split;
    else
      write_split.sub := write_split.sub + 1;
    endif;
  endif;

  if start_write then
    write_shape[write_bursts] := write_shape_in;
    write_id[write_bursts] := write_id_in;
    write_done[write_bursts] := false;
    write_splitting := true;
    write_split.seq := write_bursts;
    write_split.shape := write_shape_in;
    write_split.id := write_id_in;
    write_split.sub := 0;
    write_bursts := write_bursts + 1;
  endif;

  -- TABLE VALID BITS
  for g: Slot do
    if write_valid[g] & !next_write_valid[g] then
      undefine write_table[g];
      for h: Slot do
        if next_write_valid[h] then
          undefine write_table[h].older[g];
        endif;
      endfor;
    endif;
  endfor;
  write_valid := next_write_valid;
  for g: Slot do
    if write_valid[g] then
      write_table[g].older[g] := false;
    endif;
  endfor;

  -- B OUTPUT REGISTER
  if !b_out_valid & free_b = ENTRIES then
    e := b_candidate();
    if e < ENTRIES then
      b_out_valid := true;
      b_out_slot := e;
    endif;
  endif;

  -- NOC W
  if w_ready then
    head := ENTRIES+1;
    for i: 0..ENTRIES do
      if head = ENTRIES+1 & i < noc_writes then
        if noc_write[i].moved < noc_write[i].beats then
          head := i;
        endif;
      endif;
    endfor;
    if head = ENTRIES+1 then
      error "W beat without an AW";
    endif;
    if skid[0].source != noc_write[head].source then
      error "W beat out of AW order";
    endif;
    if skid[0].last != (noc_write[head].moved + 1 = noc_write[head].beats) then
      error "WLAST not on the last beat of the subburst";
    endif;
    noc_write[head].moved := noc_write[head].moved + 1;
    for k: 0..SKID-2 do
      skid[k] := skid[k+1];
    endfor;
    undefine skid[SKID-1];
    skid_count := skid_count - 1;
  endif;

  -- W SCHEDULER
  -- Release decisions use the start-of-cycle counts. A release may start
  -- in the cycle that the previous one sends its last beat.
  released := false;
  from_grant := false;
  if !sending | send_left = 1 then
    if order_count > 0 then
      if skid_count + in_flight() + order[0].beats <= SKID then
        released := true;
        n := order[0].beats;
        beat.source := order[0].source;
        for k: 0..ORDER-2 do
          order[k] := order[k+1];
        endfor;
        undefine order[ORDER-1];
        order_count := order_count - 1;
      endif;
    elsif grant > 0 then
      -- grant cycle release when the bus is idle
      if grant = 1 then n := aw_queue.beats; else n := 2; endif;
      if skid_count + in_flight() + n <= SKID then
        released := true;
        from_grant := true;
        if grant = 1 then beat.source := SLICE; else beat.source := OTHER; endif;
      endif;
    endif;
  endif;

  -- the oldest stage enters the skid
  if stage_valid[LATENCY-1] then
    if skid_count = SKID then
      error "W skid overflow";
    endif;
    skid[skid_count] := stage[LATENCY-1];
    skid_count := skid_count + 1;
  endif;
  for k: 0..LATENCY-1 do
    if k + 1 < LATENCY then
      stage[LATENCY-1-k] := stage[LATENCY-2-k];
      stage_valid[LATENCY-1-k] := stage_valid[LATENCY-2-k];
    endif;
  endfor;
  stage_valid[0] := false;
  undefine stage[0];
  if sending then
    stage_valid[0] := true;
    stage[0].source := send_source;
    stage[0].last := (send_left = 1);
    if send_source = SLICE then
      if fifo_claimed = 0 then
        error "W released before its beats were claimed";
      endif;
      fifo_count := fifo_count - 1;
      fifo_claimed := fifo_claimed - 1;
    endif;
    send_left := send_left - 1;
    if send_left = 0 then
      sending := false;
      undefine send_source;
    endif;
  endif;
  if released then
    sending := true;
    send_source := beat.source;
    send_left := n;
  endif;

  -- TOP AW GRANT
  if grant > 0 then
    if grant = 1 then
      noc_write[noc_writes] := aw_queue;
      aw_queue_valid := false;
      undefine aw_queue;
    else
      noc_write[noc_writes].source := OTHER;
      noc_write[noc_writes].seq := 0;
      noc_write[noc_writes].sub := 0;
      noc_write[noc_writes].id := 0;
      noc_write[noc_writes].beats := 2;
      noc_write[noc_writes].moved := 0;
      others := others + 1;
    endif;
    if !from_grant then
      order[order_count].source := noc_write[noc_writes].source;
      order[order_count].beats := noc_write[noc_writes].beats;
      order_count := order_count + 1;
    endif;
    noc_writes := noc_writes + 1;
  endif;
end;
endruleset;

-- READ CYCLE
ruleset ar_in: 0..6; r_pick: 0..ENTRIES; r_ready: boolean do
rule "read cycle"
  writes_done()
  & (ar_in > 0 -> (read_bursts < READS & !read_splitting))
  & (r_pick < ENTRIES -> (r_pick < noc_reads & noc_oldest_read(r_pick)))
  & (r_ready -> read_count > 0)
==>
var
  e: SlotCount; n: Beats; next_read_valid: array[Slot] of boolean;
  start_read: boolean; read_shape_in: Shape; read_id_in: Id;
begin
  start_read := ar_in > 0;
  if start_read then
    read_shape_in := shape_of((ar_in - 1) / 2);
    read_id_in := (ar_in - 1) % 2;
  endif;
  next_read_valid := read_valid;

  -- R FROM THE NOC
  if r_pick < ENTRIES then
    e := read_owner(noc_read[r_pick].id);
    if e = ENTRIES then
      error "R beat with no open entry of its ID";
    endif;
    if read_table[e].seq != noc_read[r_pick].seq | read_table[e].sub != noc_read[r_pick].sub then
      error "R beat matched to an entry of another subburst";
    endif;
    if read_count = READ_FIFO then
      error "R beat with no reserved space";
    endif;
    read_fifo[read_count].seq := read_table[e].seq;
    read_fifo[read_count].last := read_table[e].final & read_table[e].left = 1;
    read_count := read_count + 1;
    read_table[e].left := read_table[e].left - 1;
    if read_table[e].left = 0 then
      next_read_valid[e] := false;
    endif;
    noc_read[r_pick].moved := noc_read[r_pick].moved + 1;
    if noc_read[r_pick].moved = noc_read[r_pick].beats then
      for k: 0..ENTRIES-2 do
        if k >= r_pick then
          noc_read[k] := noc_read[k+1];
        endif;
      endfor;
      undefine noc_read[ENTRIES-1];
      noc_reads := noc_reads - 1;
    endif;
  endif;

  -- SLAVE PORT R
  if r_ready then
    for t: ReadSeq do
      if t < read_fifo[0].seq & read_id[t] = read_id[read_fifo[0].seq]
         & read_got[t] < total(read_shape[t]) then
        error "R beat out of order within one ID";
      endif;
    endfor;
    alias got: read_got[read_fifo[0].seq] do
      if read_fifo[0].last != (got + 1 = total(read_shape[read_fifo[0].seq])) then
        error "RLAST not on the last beat of the burst";
      endif;
      got := got + 1;
    endalias;
    for k: 0..READ_FIFO-2 do
      read_fifo[k] := read_fifo[k+1];
    endfor;
    undefine read_fifo[READ_FIFO-1];
    read_count := read_count - 1;
    reserved := reserved - 1;
  endif;

  -- READ SPLITTER
  if ar_queue_valid then
    noc_read[noc_reads] := ar_queue;
    noc_reads := noc_reads + 1;
    ar_queue_valid := false;
    undefine ar_queue;
  elsif read_splitting then
    n := sub_beats(read_split.shape, read_split.sub);
    e := free_read_slot();
    if e < ENTRIES & reserved + n <= READ_FIFO then
      alias entry: read_table[e] do
        entry.seq := read_split.seq;
        entry.sub := read_split.sub;
        entry.id := read_split.id;
        entry.final := (read_split.sub + 1 = subs(read_split.shape));
        entry.left := n;
        for g: Slot do
          entry.older[g] := false;
          if g != e & next_read_valid[g] then
            read_table[g].older[e] := true;
          endif;
        endfor;
      endalias;
      next_read_valid[e] := true;
      reserved := reserved + n;

      ar_queue_valid := true;
      ar_queue.seq := read_split.seq;
      ar_queue.sub := read_split.sub;
      ar_queue.id := read_split.id;
      ar_queue.beats := n;
      ar_queue.moved := 0;
      if read_split.sub + 1 = subs(read_split.shape) then
        read_splitting := false;
        undefine read_split;
      else
        read_split.sub := read_split.sub + 1;
      endif;
    endif;
  endif;

  if start_read then
    read_shape[read_bursts] := read_shape_in;
    read_id[read_bursts] := read_id_in;
    read_got[read_bursts] := 0;
    read_splitting := true;
    read_split.seq := read_bursts;
    read_split.shape := read_shape_in;
    read_split.id := read_id_in;
    read_split.sub := 0;
    read_bursts := read_bursts + 1;
  endif;

  -- TABLE VALID BITS
  for g: Slot do
    if read_valid[g] & !next_read_valid[g] then
      undefine read_table[g];
      for h: Slot do
        if next_read_valid[h] then
          undefine read_table[h].older[g];
        endif;
      endfor;
    endif;
  endfor;
  read_valid := next_read_valid;
  for g: Slot do
    if read_valid[g] then
      read_table[g].older[g] := false;
    endif;
  endfor;
end;
endruleset;

-- START
startstate
begin
  undefine write_shape;
  undefine write_id;
  undefine write_expect;
  undefine write_done;
  undefine read_shape;
  undefine read_id;
  undefine read_got;
  undefine write_table;
  undefine accumulator;
  undefine write_split;
  undefine read_table;
  undefine read_split;
  undefine read_fifo;
  undefine b_out_slot;
  undefine aw_queue;
  undefine ar_queue;
  undefine order;
  undefine send_source;
  undefine send_left;
  undefine stage;
  undefine skid;
  undefine noc_write;
  undefine noc_read;
  write_bursts := 0;
  beats_sent := 0;
  writing := 0;
  read_bursts := 0;
  others := 0;
  for g: Slot do
    write_valid[g] := false;
    read_valid[g] := false;
  endfor;
  write_splitting := false;
  read_splitting := false;
  fifo_count := 0;
  fifo_claimed := 0;
  reserved := 0;
  read_count := 0;
  b_out_valid := false;
  aw_queue_valid := false;
  ar_queue_valid := false;
  order_count := 0;
  sending := false;
  for k: 0..LATENCY-1 do
    stage_valid[k] := false;
  endfor;
  skid_count := 0;
  noc_writes := 0;
  noc_reads := 0;
  finished := false;
end;

-- PROPERTIES
invariant "one entry per write subburst"
  forall e: Slot do forall f: Slot do
    (e != f & write_valid[e] & write_valid[f])
    -> (!(write_table[e].seq = write_table[f].seq & write_table[e].sub = write_table[f].sub)
        & write_table[e].older[f] != write_table[f].older[e])
  endforall endforall;

invariant "one entry per read subburst"
  forall e: Slot do forall f: Slot do
    (e != f & read_valid[e] & read_valid[f])
    -> (!(read_table[e].seq = read_table[f].seq & read_table[e].sub = read_table[f].sub)
        & read_table[e].older[f] != read_table[f].older[e])
  endforall endforall;

invariant "reservation covers the read FIFO"
  read_count <= reserved;

invariant "skid room counts beats in flight"
  skid_count + in_flight() <= SKID;

-- DEADLOCK
-- Idle cycles always exist here, so a deadlock shows as a state whose every
-- cycle leaves it unchanged. The finished state toggles a bit to stay
-- clear of that check.
rule "all bursts done"
  all_done()
==>
begin
  finished := !finished;
end;
