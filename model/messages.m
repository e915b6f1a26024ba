-- SIZES
const
  PORTS: 2;
  IDS: 2;
  BURSTS: 2;            -- bursts per port, reads and writes together
  TOTAL: 2;             -- bursts of both ports
  ENTRIES: 2;           -- table entries per port and direction
  MAX_SUBS: 3;
  MAX_BEATS: 4;         -- beats of the longest burst
  WRITE_FIFO: 4;
  READ_FIFO: 4;
  QUEUE: 1;             -- top request queue entries per port and direction
  ORDER: 2;             -- W order queue entries
  SKID: 3;              -- room beyond the release latency, one unsplit exclusive
  NOC_SUBS: 4;          -- PORTS * ENTRIES

type
  Port: scalarset(PORTS);
  Id: scalarset(IDS);
  Seq: 0..BURSTS-1;
  SeqCount: 0..BURSTS;
  Sub: 0..MAX_SUBS-1;
  SubCount: 0..MAX_SUBS;
  Beat: 0..MAX_BEATS-1;
  BeatCount: 0..MAX_BEATS;
  Dir: enum { READ, WRITE };
  Shape: enum { SHORT, LONG, EXCL };   -- 1 beat, 3 subbursts of 1+2+1 beats, unsplit 3 beats
  Resp: enum { OKAY, EXOKAY, SLVERR, DECERR };

  Burst: record
    dir: Dir;
    id: Id;
    shape: Shape;
    accepted: boolean;    -- AW or AR handshake done
    issued: SubCount;     -- subbursts issued by the equalizer
    sent: BeatCount;      -- W beats taken from the master
    got: BeatCount;       -- R beats handed to the master
    expect: Resp;         -- merge of the subburst responses seen at the NoC
    done: boolean;
  end;

  Tag: record
    seq: Seq;
    beat: Beat;
  end;

  Request: record         -- one subburst on its way to the NoC
    port: Port;
    seq: Seq;
    sub: Sub;
    id: Id;
    beats: BeatCount;
    first: Beat;
    excl: boolean;
    moved: BeatCount;     -- W beats taken, or R beats returned, by the NoC
  end;

  WriteEntry: record
    seq: Seq;
    sub: Sub;
    id: Id;
    final: boolean;
    answered: boolean;    -- final entry holding its merged B
    resp: Resp;           -- carried merge of earlier subbursts
  end;

  ReadEntry: record
    seq: Seq;
    sub: Sub;
    id: Id;
    final: boolean;
    left: BeatCount;
  end;

  SkidBeat: record
    port: Port;
    seq: Seq;
    beat: Beat;
    last: boolean;
  end;

  ReadBeat: record
    seq: Seq;
    beat: Beat;
    last: boolean;
  end;

  OrderEntry: record
    port: Port;
    beats: BeatCount;
  end;

var
  burst: array[Port] of array[Seq] of Burst;
  next: array[Port] of SeqCount;
  started: 0..TOTAL;

  -- slice
  write_fifo: array[Port] of array[0..WRITE_FIFO-1] of Tag;
  write_count: array[Port] of 0..WRITE_FIFO;
  write_table: array[Port] of array[0..ENTRIES-1] of WriteEntry;   -- oldest first
  write_used: array[Port] of 0..ENTRIES;
  accumulator: array[Port] of Resp;
  read_table: array[Port] of array[0..ENTRIES-1] of ReadEntry;
  read_used: array[Port] of 0..ENTRIES;
  read_fifo: array[Port] of array[0..READ_FIFO-1] of ReadBeat;
  read_count: array[Port] of 0..READ_FIFO;
  reserved: array[Port] of 0..READ_FIFO;

  -- top
  aw_queue: array[Port] of array[0..QUEUE-1] of Request;
  aw_queued: array[Port] of 0..QUEUE;
  ar_queue: array[Port] of array[0..QUEUE-1] of Request;
  ar_queued: array[Port] of 0..QUEUE;
  order: array[0..ORDER-1] of OrderEntry;
  order_count: 0..ORDER;
  skid: array[0..SKID-1] of SkidBeat;
  skid_count: 0..SKID;

  -- NoC, oldest first
  noc_write: array[0..NOC_SUBS-1] of Request;
  noc_writes: 0..NOC_SUBS;
  noc_read: array[0..NOC_SUBS-1] of Request;
  noc_reads: 0..NOC_SUBS;

-- BURST SHAPES
function subs(s: Shape): SubCount;
begin
  if s = LONG then return 3; endif;
  return 1;
end;

function total(s: Shape): BeatCount;
begin
  switch s
  case SHORT: return 1;
  case LONG: return 4;
  else return 3;
  endswitch;
end;

function sub_beats(s: Shape; k: Sub): BeatCount;
begin
  if s = LONG then
    if k = 1 then return 2; endif;
    return 1;
  endif;
  return total(s);
end;

function sub_first(s: Shape; k: Sub): Beat;
begin
  if s = LONG then
    switch k
    case 0: return 0;
    case 1: return 1;
    else return 3;
    endswitch;
  endif;
  return 0;
end;

function merge(carried: Resp; own: Resp): Resp;
begin
  if carried = DECERR | own = DECERR then return DECERR; endif;
  if carried = SLVERR | own = SLVERR then return SLVERR; endif;
  return own;
end;

-- the burst that the splitter of one direction works on
function current(p: Port; d: Dir): SeqCount;
begin
  for s: Seq do
    if s < next[p] then
      if !burst[p][s].done then
        if burst[p][s].dir = d & burst[p][s].issued < subs(burst[p][s].shape) then
          return s;
        endif;
      endif;
    endif;
  endfor;
  return BURSTS;
end;

-- the write burst whose W beats the master sends next
function writing(p: Port): SeqCount;
begin
  for s: Seq do
    if s < next[p] then
      if !burst[p][s].done then
        if burst[p][s].dir = WRITE & burst[p][s].sent < total(burst[p][s].shape) then
          return s;
        endif;
      endif;
    endif;
  endfor;
  return BURSTS;
end;

-- beats of subburst k in the FIFO, behind those of earlier subbursts
function buffered(p: Port; s: Seq; k: Sub): BeatCount;
var n: BeatCount;
begin
  n := 0;
  for j: 0..WRITE_FIFO-1 do
    if j < write_count[p] then
      if write_fifo[p][j].seq = s & write_fifo[p][j].beat >= sub_first(burst[p][s].shape, k) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function all_done(): boolean;
begin
  if started < TOTAL then return false; endif;
  for p: Port do
    for s: Seq do
      if s < next[p] then
        if !burst[p][s].done then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- every older burst of this port with this direction and ID is done
function in_order(p: Port; s: Seq): boolean;
begin
  for t: Seq do
    if t < s then
      if !burst[p][t].done then
        if burst[p][t].dir = burst[p][s].dir & burst[p][t].id = burst[p][s].id then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- AW and AR are accepted in the order that the master sends them
function may_accept(p: Port; s: Seq): boolean;
begin
  for t: Seq do
    if t < s then
      if !burst[p][t].done then
        if burst[p][t].dir = burst[p][s].dir & !burst[p][t].accepted then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

-- only the done flag of a finished burst stays defined
procedure finish(p: Port; s: Seq);
begin
  undefine burst[p][s];
  burst[p][s].done := true;
end;

-- the NoC keeps order only among requests with one master ID
function noc_oldest_write(i: 0..NOC_SUBS-1): boolean;
begin
  for j: 0..NOC_SUBS-1 do
    if j < i then
      if noc_write[j].port = noc_write[i].port & noc_write[j].id = noc_write[i].id then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function noc_oldest_read(i: 0..NOC_SUBS-1): boolean;
begin
  for j: 0..NOC_SUBS-1 do
    if j < i then
      if noc_read[j].port = noc_read[i].port & noc_read[j].id = noc_read[i].id then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- QUEUE HELPERS
procedure drop_write_entry(p: Port; e: 0..ENTRIES-1);
begin
  for k: 0..ENTRIES-2 do
    if k >= e then
      write_table[p][k] := write_table[p][k+1];
    endif;
  endfor;
  undefine write_table[p][ENTRIES-1];
  write_used[p] := write_used[p] - 1;
end;

procedure drop_read_entry(p: Port; e: 0..ENTRIES-1);
begin
  for k: 0..ENTRIES-2 do
    if k >= e then
      read_table[p][k] := read_table[p][k+1];
    endif;
  endfor;
  undefine read_table[p][ENTRIES-1];
  read_used[p] := read_used[p] - 1;
end;

procedure drop_noc_write(i: 0..NOC_SUBS-1);
begin
  for k: 0..NOC_SUBS-2 do
    if k >= i then
      noc_write[k] := noc_write[k+1];
    endif;
  endfor;
  undefine noc_write[NOC_SUBS-1];
  noc_writes := noc_writes - 1;
end;

procedure drop_noc_read(i: 0..NOC_SUBS-1);
begin
  for k: 0..NOC_SUBS-2 do
    if k >= i then
      noc_read[k] := noc_read[k+1];
    endif;
  endfor;
  undefine noc_read[NOC_SUBS-1];
  noc_reads := noc_reads - 1;
end;

-- MASTERS
ruleset p: Port; d: Dir; i: Id; s: Shape do
  rule "master starts a burst"
    next[p] < BURSTS & started < TOTAL
  ==>
  begin
    alias b: burst[p][next[p]] do
      b.dir := d;
      b.id := i;
      b.shape := s;
      b.accepted := false;
      b.issued := 0;
      b.sent := 0;
      b.got := 0;
      b.done := false;
    endalias;
    next[p] := next[p] + 1;
    started := started + 1;
  end;
endruleset;

ruleset p: Port; s: Seq do
  rule "slave port accepts AW or AR"
    s < next[p]
    & !burst[p][s].done & !burst[p][s].accepted
    & may_accept(p, s)
  ==>
  begin
    burst[p][s].accepted := true;
  end;
endruleset;

-- W beats may come ahead of their AW
ruleset p: Port do
  rule "slave port accepts a W beat"
    writing(p) < BURSTS & write_count[p] < WRITE_FIFO
  ==>
  var s: Seq;
  begin
    s := writing(p);
    write_fifo[p][write_count[p]].seq := s;
    write_fifo[p][write_count[p]].beat := burst[p][s].sent;
    write_count[p] := write_count[p] + 1;
    burst[p][s].sent := burst[p][s].sent + 1;
  end;
endruleset;

-- EQUALIZER, WRITES
-- A subburst is issued when its AW is in, its beats are buffered and an
-- entry and a queue credit are free.
ruleset p: Port do
  rule "equalizer issues a write subburst"
    current(p, WRITE) < BURSTS
    & burst[p][current(p, WRITE)].accepted
    & write_used[p] < ENTRIES
    & aw_queued[p] < QUEUE
    & buffered(p, current(p, WRITE), burst[p][current(p, WRITE)].issued)
      >= sub_beats(burst[p][current(p, WRITE)].shape, burst[p][current(p, WRITE)].issued)
  ==>
  var s: Seq; k: Sub; n: BeatCount;
  begin
    s := current(p, WRITE);
    k := burst[p][s].issued;
    n := sub_beats(burst[p][s].shape, k);

    if k = 0 then
      accumulator[p] := OKAY;
    endif;
    alias e: write_table[p][write_used[p]] do
      e.seq := s;
      e.sub := k;
      e.id := burst[p][s].id;
      e.final := (k + 1 = subs(burst[p][s].shape));
      e.answered := false;
      e.resp := accumulator[p];
    endalias;
    write_used[p] := write_used[p] + 1;
    if k + 1 = subs(burst[p][s].shape) then
      undefine accumulator[p];
    endif;

    alias q: aw_queue[p][aw_queued[p]] do
      q.port := p;
      q.seq := s;
      q.sub := k;
      q.id := burst[p][s].id;
      q.beats := n;
      q.first := sub_first(burst[p][s].shape, k);
      q.excl := (burst[p][s].shape = EXCL);
      q.moved := 0;
    endalias;
    aw_queued[p] := aw_queued[p] + 1;
    burst[p][s].issued := k + 1;
  end;
endruleset;

-- EQUALIZER, READS
ruleset p: Port do
  rule "equalizer issues a read subburst"
    current(p, READ) < BURSTS
    & burst[p][current(p, READ)].accepted
    & read_used[p] < ENTRIES
    & ar_queued[p] < QUEUE
    & reserved[p] + sub_beats(burst[p][current(p, READ)].shape, burst[p][current(p, READ)].issued) <= READ_FIFO
  ==>
  var s: Seq; k: Sub; n: BeatCount;
  begin
    s := current(p, READ);
    k := burst[p][s].issued;
    n := sub_beats(burst[p][s].shape, k);
    reserved[p] := reserved[p] + n;

    alias e: read_table[p][read_used[p]] do
      e.seq := s;
      e.sub := k;
      e.id := burst[p][s].id;
      e.final := (k + 1 = subs(burst[p][s].shape));
      e.left := n;
    endalias;
    read_used[p] := read_used[p] + 1;

    alias q: ar_queue[p][ar_queued[p]] do
      q.port := p;
      q.seq := s;
      q.sub := k;
      q.id := burst[p][s].id;
      q.beats := n;
      q.first := sub_first(burst[p][s].shape, k);
      q.excl := (burst[p][s].shape = EXCL);
      q.moved := 0;
    endalias;
    ar_queued[p] := ar_queued[p] + 1;
    burst[p][s].issued := k + 1;
  end;
endruleset;

-- TOP, ARBITERS
-- Any grant order is allowed here, which covers round robin.
ruleset p: Port do
  rule "top grants AW"
    aw_queued[p] > 0 & order_count < ORDER & noc_writes < NOC_SUBS
  ==>
  begin
    noc_write[noc_writes] := aw_queue[p][0];
    noc_writes := noc_writes + 1;
    order[order_count].port := p;
    order[order_count].beats := aw_queue[p][0].beats;
    order_count := order_count + 1;
    for k: 0..QUEUE-1 do
      if k + 1 < QUEUE then
        aw_queue[p][k] := aw_queue[p][k+1];
      endif;
    endfor;
    undefine aw_queue[p][QUEUE-1];
    aw_queued[p] := aw_queued[p] - 1;
  end;

  rule "top grants AR"
    ar_queued[p] > 0 & noc_reads < NOC_SUBS
  ==>
  begin
    noc_read[noc_reads] := ar_queue[p][0];
    noc_reads := noc_reads + 1;
    for k: 0..QUEUE-1 do
      if k + 1 < QUEUE then
        ar_queue[p][k] := ar_queue[p][k+1];
      endif;
    endfor;
    undefine ar_queue[p][QUEUE-1];
    ar_queued[p] := ar_queued[p] - 1;
  end;
endruleset;

-- TOP, W SCHEDULER
-- The release latency is the same from every slice, so released beats are
-- appended to the skid in release order.
rule "top releases W of the oldest grant"
  order_count > 0 & skid_count + order[0].beats <= SKID
==>
var p: Port; n: BeatCount;
begin
  p := order[0].port;
  n := order[0].beats;
  if write_count[p] < n then
    error "release finds too few beats in the slice";
  endif;

  for j: 0..MAX_BEATS-1 do
    if j < n then
      skid[skid_count].port := p;
      skid[skid_count].seq := write_fifo[p][0].seq;
      skid[skid_count].beat := write_fifo[p][0].beat;
      skid[skid_count].last := (j + 1 = n);
      skid_count := skid_count + 1;
      for k: 0..WRITE_FIFO-2 do
        write_fifo[p][k] := write_fifo[p][k+1];
      endfor;
      undefine write_fifo[p][WRITE_FIFO-1];
      write_count[p] := write_count[p] - 1;
    endif;
  endfor;

  for k: 0..ORDER-2 do
    order[k] := order[k+1];
  endfor;
  undefine order[ORDER-1];
  order_count := order_count - 1;
end;

-- NOC
rule "NoC takes a W beat"
  skid_count > 0
==>
var h: 0..NOC_SUBS;
begin
  h := NOC_SUBS;
  for i: 0..NOC_SUBS-1 do
    if h = NOC_SUBS & i < noc_writes then
      if noc_write[i].moved < noc_write[i].beats then
        h := i;
      endif;
    endif;
  endfor;
  if h = NOC_SUBS then
    error "W beat without an AW";
  endif;

  alias a: noc_write[h] do
    if skid[0].port != a.port | skid[0].seq != a.seq then
      error "W beat out of AW order";
    endif;
    if skid[0].beat != a.first + a.moved then
      error "W beat out of burst order";
    endif;
    if skid[0].last != (a.moved + 1 = a.beats) then
      error "WLAST not on the last beat of the subburst";
    endif;
    a.moved := a.moved + 1;
  endalias;

  for k: 0..SKID-2 do
    skid[k] := skid[k+1];
  endfor;
  undefine skid[SKID-1];
  skid_count := skid_count - 1;
end;

ruleset i: 0..NOC_SUBS-1; r: Resp do
  rule "NoC returns B"
    i < noc_writes
    & noc_write[i].moved = noc_write[i].beats
    & noc_oldest_write(i)
    & (r = EXOKAY -> noc_write[i].excl)
  ==>
  var p: Port; s: Seq; e: 0..ENTRIES; younger: 0..ENTRIES;
  begin
    p := noc_write[i].port;
    s := noc_write[i].seq;
    if noc_write[i].sub = 0 then
      burst[p][s].expect := r;
    else
      burst[p][s].expect := merge(burst[p][s].expect, r);
    endif;

    -- slice: the oldest open entry with this ID owns the B
    e := ENTRIES;
    for j: 0..ENTRIES-1 do
      if e = ENTRIES & j < write_used[p] then
        if write_table[p][j].id = noc_write[i].id & !write_table[p][j].answered then
          e := j;
        endif;
      endif;
    endfor;
    if e = ENTRIES then
      error "B with no open entry of its ID";
    endif;
    if write_table[p][e].seq != s | write_table[p][e].sub != noc_write[i].sub then
      error "B matched to an entry of another subburst";
    endif;

    if write_table[p][e].final then
      write_table[p][e].resp := merge(write_table[p][e].resp, r);
      write_table[p][e].answered := true;
    else
      -- carry into the burst's next entry, or into the splitter's register
      younger := ENTRIES;
      for j: 0..ENTRIES-1 do
        if younger = ENTRIES & j > e & j < write_used[p] then
          if write_table[p][j].id = noc_write[i].id then
            younger := j;
          endif;
        endif;
      endfor;
      if younger = ENTRIES then
        if current(p, WRITE) != s then
          error "carry with no register to take it";
        endif;
        accumulator[p] := merge(accumulator[p], merge(write_table[p][e].resp, r));
      else
        if write_table[p][younger].seq != s then
          error "response carried into another burst";
        endif;
        write_table[p][younger].resp := merge(write_table[p][younger].resp, merge(write_table[p][e].resp, r));
      endif;
      drop_write_entry(p, e);
    endif;

    drop_noc_write(i);
  end;
endruleset;

ruleset i: 0..NOC_SUBS-1; r: Resp do
  rule "NoC returns an R beat"
    i < noc_reads
    & noc_oldest_read(i)
    & (r = EXOKAY -> noc_read[i].excl)
  ==>
  var p: Port; s: Seq; e: 0..ENTRIES; beat: Beat;
  begin
    p := noc_read[i].port;
    s := noc_read[i].seq;
    beat := noc_read[i].first + noc_read[i].moved;

    -- slice: the oldest open entry with this ID owns the beat
    e := ENTRIES;
    for j: 0..ENTRIES-1 do
      if e = ENTRIES & j < read_used[p] then
        if read_table[p][j].id = noc_read[i].id then
          e := j;
        endif;
      endif;
    endfor;
    if e = ENTRIES then
      error "R beat with no open entry of its ID";
    endif;
    if read_table[p][e].seq != s | read_table[p][e].sub != noc_read[i].sub then
      error "R beat matched to an entry of another subburst";
    endif;
    if read_count[p] = READ_FIFO then
      error "R beat with no reserved space";
    endif;

    read_fifo[p][read_count[p]].seq := s;
    read_fifo[p][read_count[p]].beat := beat;
    read_fifo[p][read_count[p]].last := read_table[p][e].final & read_table[p][e].left = 1;
    read_count[p] := read_count[p] + 1;
    read_table[p][e].left := read_table[p][e].left - 1;
    if read_table[p][e].left = 0 then
      drop_read_entry(p, e);
    endif;

    noc_read[i].moved := noc_read[i].moved + 1;
    if noc_read[i].moved = noc_read[i].beats then
      drop_noc_read(i);
    endif;
  end;
endruleset;

-- SLAVE PORT RETURNS
-- The merged B of the oldest answered final entry is offered.
ruleset p: Port do
  rule "master takes B"
    exists j: 0..ENTRIES-1 do j < write_used[p] & write_table[p][j].answered endexists
  ==>
  var e: 0..ENTRIES; s: Seq;
  begin
    e := ENTRIES;
    for j: 0..ENTRIES-1 do
      if e = ENTRIES & j < write_used[p] then
        if write_table[p][j].answered then
          e := j;
        endif;
      endif;
    endfor;
    s := write_table[p][e].seq;

    if burst[p][s].issued != subs(burst[p][s].shape) then
      error "B before the last subburst was issued";
    endif;
    if !in_order(p, s) then
      error "B out of order within one ID";
    endif;
    if write_table[p][e].resp != burst[p][s].expect then
      error "merged BRESP wrong";
    endif;
    if burst[p][s].sent != total(burst[p][s].shape) then
      error "B before every W beat was taken";
    endif;
    finish(p, s);
    drop_write_entry(p, e);
  end;

  rule "master takes an R beat"
    read_count[p] > 0
  ==>
  var s: Seq;
  begin
    s := read_fifo[p][0].seq;
    if !in_order(p, s) then
      error "R beat out of order within one ID";
    endif;
    if read_fifo[p][0].beat != burst[p][s].got then
      error "R beat out of burst order";
    endif;
    if read_fifo[p][0].last != (burst[p][s].got + 1 = total(burst[p][s].shape)) then
      error "RLAST not on the last beat of the burst";
    endif;
    burst[p][s].got := burst[p][s].got + 1;
    if burst[p][s].got = total(burst[p][s].shape) then
      finish(p, s);
    endif;

    for k: 0..READ_FIFO-2 do
      read_fifo[p][k] := read_fifo[p][k+1];
    endfor;
    undefine read_fifo[p][READ_FIFO-1];
    read_count[p] := read_count[p] - 1;
    reserved[p] := reserved[p] - 1;
  end;
endruleset;

rule "all bursts done"
  all_done()
==>
begin
end;

-- START
startstate
begin
  undefine burst;
  undefine write_fifo;
  undefine write_table;
  undefine accumulator;
  undefine read_table;
  undefine read_fifo;
  undefine aw_queue;
  undefine ar_queue;
  undefine order;
  undefine skid;
  undefine noc_write;
  undefine noc_read;
  for p: Port do
    next[p] := 0;
    write_count[p] := 0;
    write_used[p] := 0;
    read_used[p] := 0;
    read_count[p] := 0;
    reserved[p] := 0;
    aw_queued[p] := 0;
    ar_queued[p] := 0;
  endfor;
  started := 0;
  order_count := 0;
  skid_count := 0;
  noc_writes := 0;
  noc_reads := 0;
end;

-- PROPERTIES
invariant "one entry per subburst"
  forall p: Port do forall j: 0..ENTRIES-1 do forall k: 0..ENTRIES-1 do
    (j < k & k < write_used[p])
    -> !(write_table[p][j].seq = write_table[p][k].seq & write_table[p][j].sub = write_table[p][k].sub)
  endforall endforall endforall;

invariant "unsplit exclusive"
  forall p: Port do forall s: Seq do
    (s < next[p] & !burst[p][s].done) -> (burst[p][s].shape = EXCL -> burst[p][s].issued <= 1)
  endforall endforall;

invariant "reservation covers the read FIFO"
  forall p: Port do read_count[p] <= reserved[p] endforall;

liveness "every burst completes"
  all_done();
