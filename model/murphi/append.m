-- Slice append pipeline of the tile-bin sorter, one rule firing per clock cycle

const
  TILES: 2;
  ROWS: 2;
  SLOTS: 2;
  PATCHES: 2;
  WINDOW: 2;
  SPILL_DEPTH: 2;
  BAND_BUFFERS: 2;
  WRITE_BUFFER: 1;
  OUTSTANDING: 1;
  TILE_ENTRIES: 5;
  TILE_CHUNKS: 2;

  -- The slice starts in mid-pass with its spill buffer and both chunk
  -- buffers of its link band holding chunks of other tiles and no spill
  -- credit, so that rows wait after a few appends. Draining them gives the
  -- state after reset.
  START_BUSY: true;

  -- Rules of the architecture plan and the literal reading of the flush text
  PLAN_FLUSH_IDLE: false;
  DONE_AT_WALK_END: false;

  -- Earlier rules of the spill chain: the band passes flush_done on at once,
  -- and the master grants on a level request instead of a count
  TOKEN_UNGATED: false;
  LEVEL_REQUESTS: false;


type
  tile_t: 0..TILES - 1;
  row_t: 0..ROWS - 1;
  slot_t: 0..SLOTS - 1;
  patch_t: 0..PATCHES - 1;
  pointer_t: 0..PATCHES;
  list_t: 0..WINDOW - 1;
  bank_t: 0..3;
  count_t: 0..TILE_ENTRIES;
  position_t: 0..TILE_ENTRIES - 1;
  chunk_index_t: 0..TILE_CHUNKS - 1;
  row_state_t: enum { FREE, OPEN, WAITING };
  link_kind_t: enum { IDLE, CHUNK, DONE };

  held_t: record
    used: boolean;
    tile: tile_t;
    patch: patch_t;
    seq: position_t;
    next: slot_t;
  end;

  list_record_t: record
    head: slot_t;
    tail: slot_t;
  end;

  tile_record_t: record
    count: count_t;
    open: boolean;
    row: row_t;
  end;

  stage_t: record
    valid: boolean;
    tile: tile_t;
    position: position_t;
    fetched: tile_record_t;
  end;

  row_record_t: record
    state: row_state_t;
    tile: tile_t;
    chunk: chunk_index_t;
    bank: array [bank_t] of position_t;
  end;

  -- An undefined tile marks a chunk of a tile outside the model
  chunk_t: record
    tile: tile_t;
    chunk: chunk_index_t;
    keep: 1..4;
    entry: array [bank_t] of position_t;
  end;

  assembly_t: record
    valid: boolean;
    row: row_t;
    read: array [bank_t] of boolean;
    entry: array [bank_t] of position_t;
  end;

  state_t: record
    -- reorder stage
    pointer: pointer_t;
    counter: list_t;
    slot: array [slot_t] of held_t;
    list: array [list_t] of list_record_t;
    release: list_record_t;
    release_valid: boolean;
    release_slot: slot_t;
    reorder_credits: 0..SLOTS;

    -- append path
    read: stage_t;
    update: stage_t;
    records: array [tile_t] of tile_record_t;

    -- bin cache and spill
    row: array [row_t] of row_record_t;
    bypass_valid: boolean;
    bypass: chunk_t;
    assembly: assembly_t;
    spill: array [0..SPILL_DEPTH - 1] of chunk_t;
    spill_count: 0..SPILL_DEPTH;
    second_beat: boolean;
    spill_credits: 0..BAND_BUFFERS;

    -- flush
    flush_req: boolean;
    walking: boolean;
    walk_tile: 0..TILES;
    slice_done: boolean;

    -- spill link and link band
    link_kind: link_kind_t;
    link_chunk: chunk_t;
    band: array [0..BAND_BUFFERS - 1] of chunk_t;
    band_count: 0..BAND_BUFFERS;
    band_done: boolean;

    -- spill chain and AXI master
    announce: boolean;
    announced: 0..BAND_BUFFERS;
    request_stage: boolean;
    request_seen: boolean;
    space: 0..WRITE_BUFFER;
    chain_token: boolean;
    write_buffer: array [0..WRITE_BUFFER - 1] of chunk_t;
    write_count: 0..WRITE_BUFFER;
    token_seen: boolean;
    outstanding: 0..OUTSTANDING;
    flush_done: boolean;
    memory: array [tile_t] of array [chunk_index_t] of 0..4;

    -- reference counts
    arrived: array [tile_t] of array [patch_t] of count_t;
    taken: array [tile_t] of array [patch_t] of count_t;
    binned: array [tile_t] of count_t;
  end;

var
  st: state_t;
  finished: boolean;

-- Small procedures

function tile_total(s: state_t; t: tile_t): count_t;
var total: 0..TILE_ENTRIES * PATCHES;
begin
  total := 0;
  for p: patch_t do total := total + s.arrived[t][p]; endfor;
  return total;
end;

function reorder_empty(s: state_t): boolean;
begin
  return !s.release_valid & forall i: slot_t do !s.slot[i].used endforall;
end;

function free_row(s: state_t): row_t;
var result: row_t;
begin
  undefine result;
  for r: row_t do
    if isundefined(result) & s.row[r].state = FREE then result := r; endif;
  endfor;
  return result;
end;

function free_slot(s: state_t): slot_t;
var result: slot_t;
begin
  undefine result;
  for i: slot_t do
    if isundefined(result) & !s.slot[i].used then result := i; endif;
  endfor;
  return result;
end;

function waiting_rows(s: state_t): boolean;
begin
  return exists r: row_t do s.row[r].state = WAITING endexists;
end;

procedure spill_push(var s: state_t; c: chunk_t);
begin
  assert s.spill_count < SPILL_DEPTH "spill buffer overflow";
  s.spill[s.spill_count] := c;
  s.spill_count := s.spill_count + 1;
end;

procedure release_row(var s: state_t; r: row_t);
begin
  undefine s.row[r];
  s.row[r].state := FREE;
end;

-- Chunk written to memory: data and duplicate checks

procedure memory_write(var s: state_t; c: chunk_t);
begin
  if !isundefined(c.tile) then
    assert s.memory[c.tile][c.chunk] = 0 "chunk spilled twice";
    for k: bank_t do
      if k < c.keep then
        assert c.entry[k] = c.chunk * 4 + k "entry in the wrong chunk position";
      endif;
    endfor;
    s.memory[c.tile][c.chunk] := c.keep;
  endif;
end;

-- Every entry of every bin is in memory, each chunk exactly once

function memory_complete(s: state_t): boolean;
var count: count_t;
begin
  for t: tile_t do
    count := s.binned[t];
    for c: chunk_index_t do
      if c * 4 + 4 <= count then
        if s.memory[t][c] != 4 then return false; endif;
      elsif c * 4 < count then
        if s.memory[t][c] != count - c * 4 then return false; endif;
      else
        if s.memory[t][c] != 0 then return false; endif;
      endif;
    endfor;
  endfor;
  return true;
end;

-- Reorder lists

procedure list_push(var list: list_record_t; var s: state_t; i: slot_t);
begin
  if isundefined(list.head) then
    list.head := i;
  else
    s.slot[list.tail].next := i;
  endif;
  list.tail := i;
end;

-- Entry leaves the reorder stage into the append path

procedure enter_append(var s: state_t; t: tile_t; p: patch_t; q: position_t);
begin
  assert q = s.taken[t][p] "entries of one patch reordered";
  for older: patch_t do
    if older < p then
      assert s.taken[t][older] = s.arrived[t][older] "bin out of patch order";
    endif;
  endfor;
  s.taken[t][p] := s.taken[t][p] + 1;
  s.read.valid := true;
  s.read.tile := t;
  s.read.position := s.binned[t];
  s.binned[t] := s.binned[t] + 1;
end;

-- One clock cycle
--   arrival 0 is no entry, otherwise tile (arrival - 1) / 2 of patch
--   pointer + (arrival - 1) % 2

procedure clock(var s: state_t; arrival: 0..2 * TILES; step: boolean;
                grant: boolean; write: boolean; response: boolean);
var busy: array [bank_t] of boolean;
    wrote: boolean;
    wrote_tile: tile_t;
    rec: tile_record_t;
    r: row_t;
    k: 0..3;
    c: chunk_t;
    read_free: boolean;
    release_empty: boolean;
    release_was_empty: boolean;
    head: slot_t;
    t: tile_t;
    p: 0..PATCHES + 1;
    i: slot_t;
    read_record: tile_record_t;
    done: boolean;
    space: 0..WRITE_BUFFER;
begin
  for b: bank_t do busy[b] := false; endfor;
  wrote := false;
  undefine wrote_tile;

  -- Register file read for the record stage, before this cycle's write
  if s.read.valid then
    read_record := s.records[s.read.tile];
  endif;

  -- AXI responses, and writes from the oldest write buffer entry. An entry
  -- that a write frees is granted again from the next cycle on.
  space := s.space;
  if response & s.outstanding > 0 then
    s.outstanding := s.outstanding - 1;
  endif;
  if write & s.write_count > 0 & s.outstanding < OUTSTANDING then
    memory_write(s, s.write_buffer[0]);
    for j := 0 to WRITE_BUFFER - 1 do
      if j + 1 < WRITE_BUFFER then s.write_buffer[j] := s.write_buffer[j + 1]; endif;
    endfor;
    undefine s.write_buffer[WRITE_BUFFER - 1];
    s.write_count := s.write_count - 1;
    s.outstanding := s.outstanding + 1;
    s.space := s.space + 1;
  endif;

  -- The token reaches the master through the chain, a cycle behind the
  -- band's last chunk at least, and the band passes flush_done on only once
  -- both buffers are empty
  if s.chain_token then
    s.token_seen := true;
  endif;
  if s.band_done & (TOKEN_UNGATED | s.band_count = 0) then
    s.chain_token := true;
  endif;

  -- A grant takes the band's older chunk into write buffer space that the
  -- master holds for it
  if grant & space > 0 & (LEVEL_REQUESTS ? s.request_seen : s.announced > 0) then
    assert s.band_count > 0 "grant finds no chunk";
    assert s.write_count < WRITE_BUFFER "write buffer overflow";
    s.write_buffer[s.write_count] := s.band[0];
    s.write_count := s.write_count + 1;
    for j := 0 to BAND_BUFFERS - 1 do
      if j + 1 < BAND_BUFFERS then s.band[j] := s.band[j + 1]; endif;
    endfor;
    undefine s.band[BAND_BUFFERS - 1];
    s.band_count := s.band_count - 1;
    s.spill_credits := s.spill_credits + 1;
    s.space := s.space - 1;
    if !LEVEL_REQUESTS then
      s.announced := s.announced - 1;
    endif;
  endif;
  if s.announce & !LEVEL_REQUESTS then
    s.announced := s.announced + 1;
  endif;
  s.announce := false;

  -- Spill link delivery into the band
  if s.link_kind = CHUNK then
    assert s.band_count < BAND_BUFFERS "chunk sent without a buffer";
    s.band[s.band_count] := s.link_chunk;
    s.band_count := s.band_count + 1;
    s.announce := true;
  elsif s.link_kind = DONE then
    s.band_done := true;
  endif;
  s.link_kind := IDLE;
  undefine s.link_chunk;

  -- Flush completion at the master
  if !s.flush_done then
    if PLAN_FLUSH_IDLE then
      done := s.slice_done & s.outstanding = 0;
    else
      done := s.token_seen & s.write_count = 0 & s.outstanding = 0;
    endif;
    if done then
      assert memory_complete(s) "FLUSH done with entries not in memory";
      s.flush_done := true;
    endif;
  endif;

  -- Spill buffer sends its oldest chunk as two beats
  if s.spill_count > 0 then
    if !s.second_beat then
      if s.spill_credits > 0 then
        s.spill_credits := s.spill_credits - 1;
        s.second_beat := true;
      endif;
    else
      s.link_kind := CHUNK;
      s.link_chunk := s.spill[0];
      for j := 0 to SPILL_DEPTH - 1 do
        if j + 1 < SPILL_DEPTH then s.spill[j] := s.spill[j + 1]; endif;
      endfor;
      undefine s.spill[SPILL_DEPTH - 1];
      s.spill_count := s.spill_count - 1;
      s.second_beat := false;
    endif;
  endif;

  -- Bank read data of last cycle's bypass
  if s.bypass_valid then
    spill_push(s, s.bypass);
    s.bypass_valid := false;
    undefine s.bypass;
  endif;

  -- Retire pointer reaches the next patch and splices its list
  release_was_empty := isundefined(s.release.head);
  if step then
    assert s.pointer < PATCHES "pointer moved past the last patch";
    s.pointer := s.pointer + 1;
    s.counter := (s.counter + 1) % WINDOW;
    alias l: s.list[s.counter] do
      if !isundefined(l.head) then
        if isundefined(s.release.head) then
          s.release.head := l.head;
        else
          s.slot[s.release.tail].next := l.head;
        endif;
        s.release.tail := l.tail;
      endif;
      undefine l;
    endalias;
    if s.pointer = PATCHES then
      s.flush_req := true;
    endif;
  endif;

  -- Update stage: takes a row if needed, writes the bank and the record
  if s.update.valid then
    rec := s.update.fetched;
    t := s.update.tile;
    if !rec.open & exists f: row_t do s.row[f].state = FREE endexists then
      rec.open := true;
      rec.row := free_row(s);
      s.row[rec.row].state := OPEN;
      s.row[rec.row].tile := t;
      s.row[rec.row].chunk := rec.count / 4;
    endif;
    if rec.open then
      assert s.update.position = rec.count "append sees a stale count";
      r := rec.row;
      k := rec.count % 4;
      if k < 3 then
        s.row[r].bank[k] := s.update.position;
        busy[k] := true;
      elsif s.spill_count < SPILL_DEPTH then
        -- Entry 3 goes round the banks, which are read this cycle
        s.bypass_valid := true;
        s.bypass.tile := t;
        s.bypass.chunk := rec.count / 4;
        s.bypass.keep := 4;
        for b := 0 to 2 do
          s.bypass.entry[b] := s.row[r].bank[b];
          busy[b] := true;
        endfor;
        s.bypass.entry[3] := s.update.position;
        release_row(s, r);
        rec.open := false;
        undefine rec.row;
      else
        s.row[r].bank[3] := s.update.position;
        s.row[r].state := WAITING;
        busy[3] := true;
        rec.open := false;
        undefine rec.row;
      endif;
      rec.count := rec.count + 1;
      s.records[t] := rec;
      wrote := true;
      wrote_tile := t;
      undefine s.update;
      s.update.valid := false;
    endif;
  endif;

  -- Waiting row read one bank a cycle, on a bank the append leaves alone
  if !s.assembly.valid then
    for w: row_t do
      if !s.assembly.valid & s.row[w].state = WAITING then
        undefine s.assembly;
        s.assembly.valid := true;
        s.assembly.row := w;
        for b: bank_t do s.assembly.read[b] := false; endfor;
      endif;
    endfor;
  endif;
  if s.assembly.valid then
    done := false;
    for b: bank_t do
      if !done & !s.assembly.read[b] & !busy[b] then
        s.assembly.read[b] := true;
        s.assembly.entry[b] := s.row[s.assembly.row].bank[b];
        busy[b] := true;
        done := true;
      endif;
    endfor;
    if (forall b: bank_t do s.assembly.read[b] endforall)
       & s.spill_count + (s.bypass_valid ? 1 : 0) < SPILL_DEPTH then
      c.tile := s.row[s.assembly.row].tile;
      c.chunk := s.row[s.assembly.row].chunk;
      c.keep := 4;
      c.entry := s.assembly.entry;
      spill_push(s, c);
      release_row(s, s.assembly.row);
      undefine s.assembly;
      s.assembly.valid := false;
    endif;
  endif;

  -- Record stage moves on, taking the pipeline's record for the same tile
  if s.read.valid & !s.update.valid then
    s.update.valid := true;
    s.update.tile := s.read.tile;
    s.update.position := s.read.position;
    if wrote & wrote_tile = s.read.tile then
      s.update.fetched := s.records[s.read.tile];
    else
      s.update.fetched := read_record;
    endif;
    undefine s.read;
    s.read.valid := false;
  endif;
  read_free := !s.read.valid;

  -- Release list output, ahead of any arriving entry
  release_empty := isundefined(s.release.head);
  if s.release_valid & read_free then
    i := s.release_slot;
    enter_append(s, s.slot[i].tile, s.slot[i].patch, s.slot[i].seq);
    undefine s.slot[i];
    s.slot[i].used := false;
    s.reorder_credits := s.reorder_credits + 1;
    s.release_valid := false;
    undefine s.release_slot;
    read_free := false;
  endif;
  if !release_was_empty & !s.release_valid then
    head := s.release.head;
    s.release_valid := true;
    s.release_slot := head;
    if head = s.release.tail then
      undefine s.release;
    else
      s.release.head := s.slot[head].next;
    endif;
  endif;

  -- Arriving entry
  if arrival > 0 then
    t := (arrival - 1) / 2;
    p := s.pointer + (arrival - 1) % 2;
    assert p < PATCHES & s.reorder_credits > 0 "arrival outside the window";
    s.reorder_credits := s.reorder_credits - 1;
    if p = s.pointer & release_empty & !s.release_valid & read_free then
      enter_append(s, t, p, s.arrived[t][p]);
      s.reorder_credits := s.reorder_credits + 1;
    else
      i := free_slot(s);
      assert !isundefined(i) "credited entry finds no free slot";
      s.slot[i].used := true;
      s.slot[i].tile := t;
      s.slot[i].patch := p;
      s.slot[i].seq := s.arrived[t][p];
      if p = s.pointer then
        list_push(s.release, s, i);
      else
        list_push(s.list[(s.counter + 1) % WINDOW], s, i);
      endif;
    endif;
    s.arrived[t][p] := s.arrived[t][p] + 1;
  endif;

  -- Flush: wait for the slice to empty, walk the records, spill open rows
  if s.flush_req & !s.walking & !s.slice_done & s.walk_tile = 0
     & reorder_empty(s) & !s.read.valid & !s.update.valid
     & (PLAN_FLUSH_IDLE
        | (!waiting_rows(s) & s.spill_count = 0 & !s.bypass_valid)) then
    s.walking := true;
  endif;
  if s.walking & s.spill_count + (s.bypass_valid ? 1 : 0) < SPILL_DEPTH then
    alias w: s.records[s.walk_tile] do
      if w.open then
        c.tile := s.walk_tile;
        c.chunk := w.count / 4;
        c.keep := w.count % 4;
        for b: bank_t do
          if b < w.count % 4 then
            c.entry[b] := s.row[w.row].bank[b];
          else
            undefine c.entry[b];
          endif;
        endfor;
        spill_push(s, c);
        release_row(s, w.row);
        w.open := false;
        undefine w.row;
      endif;
    endalias;
    s.walk_tile := s.walk_tile + 1;
    if s.walk_tile = TILES then
      s.walking := false;
    endif;
  endif;

  -- Slice reports done behind its last chunk
  if s.flush_req & !s.walking & s.walk_tile = TILES & !s.slice_done
     & (PLAN_FLUSH_IDLE | DONE_AT_WALK_END
        | (s.spill_count = 0 & !s.second_beat)) then
    s.slice_done := true;
  endif;
  if s.slice_done & !s.band_done & s.link_kind = IDLE & !PLAN_FLUSH_IDLE then
    s.link_kind := DONE;
  endif;

  -- A level request reaches the master two cycles late, which stands for the
  -- round trip of request and grant
  if LEVEL_REQUESTS then
    s.request_seen := s.request_stage;
    s.request_stage := s.band_count > 0;
  endif;
end;

-- Inputs allowed in a cycle

function arrival_allowed(s: state_t; arrival: 0..2 * TILES; step: boolean): boolean;
var t: tile_t;
    p: 0..PATCHES + 1;
begin
  if step & s.pointer = PATCHES then return false; endif;
  if arrival = 0 then return true; endif;
  t := (arrival - 1) / 2;
  p := s.pointer + (step ? 1 : 0) + (arrival - 1) % 2;
  return p < PATCHES
       & s.reorder_credits > 0
       & tile_total(s, t) < TILE_ENTRIES;
end;

startstate "reset"
begin
  undefine st;
  finished := false;
  st.pointer := 0;
  st.counter := 0;
  for i: slot_t do st.slot[i].used := false; endfor;
  st.release_valid := false;
  st.reorder_credits := SLOTS;
  st.read.valid := false;
  st.update.valid := false;
  for t: tile_t do
    st.records[t].count := 0;
    st.records[t].open := false;
    st.binned[t] := 0;
    for p: patch_t do
      st.arrived[t][p] := 0;
      st.taken[t][p] := 0;
    endfor;
    for c: chunk_index_t do st.memory[t][c] := 0; endfor;
  endfor;
  for r: row_t do st.row[r].state := FREE; endfor;
  st.bypass_valid := false;
  st.assembly.valid := false;
  st.spill_count := 0;
  st.second_beat := false;
  st.flush_req := false;
  st.walking := false;
  st.walk_tile := 0;
  st.slice_done := false;
  st.link_kind := IDLE;
  st.band_done := false;
  st.announce := false;
  st.request_stage := false;
  st.request_seen := false;
  st.space := WRITE_BUFFER;
  st.chain_token := false;
  st.write_count := 0;
  st.token_seen := false;
  st.outstanding := 0;
  st.flush_done := false;
  if START_BUSY then
    st.spill_credits := 0;
    st.band_count := BAND_BUFFERS;
    st.announced := BAND_BUFFERS;
    st.request_stage := LEVEL_REQUESTS;
    st.request_seen := LEVEL_REQUESTS;
    for j := 0 to BAND_BUFFERS - 1 do
      st.band[j].keep := 4;
    endfor;
    st.spill_count := SPILL_DEPTH;
    for j := 0 to SPILL_DEPTH - 1 do
      st.spill[j].keep := 4;
    endfor;
  else
    st.spill_credits := BAND_BUFFERS;
    st.band_count := 0;
    st.announced := 0;
  endif;
end;

-- A grant, write or response that cannot happen would repeat the cycle
-- without it, so those choices are left out.
function master_allowed(s: state_t; grant: boolean; write: boolean;
                        response: boolean): boolean;
begin
  return (!grant | (s.space > 0 & (LEVEL_REQUESTS ? s.request_seen : s.announced > 0)))
       & (!write | s.write_count > 0)
       & (!response | s.outstanding > 0);
end;

ruleset arrival: 0..2 * TILES; step: boolean; grant: boolean; write: boolean;
        response: boolean do
  rule "clock"
    arrival_allowed(st, arrival, step) & master_allowed(st, grant, write, response)
  ==>
  begin
    clock(st, arrival, step, grant, write, response);
  endrule;
endruleset;

-- Ownership: an open row belongs to exactly one tile record, other rows to none

invariant "row ownership"
  forall r: row_t do
    (st.row[r].state = OPEN
       -> (st.records[st.row[r].tile].open & st.records[st.row[r].tile].row = r))
    & forall t: tile_t do
        (st.records[t].open & st.records[t].row = r) -> st.row[r].state = OPEN & st.row[r].tile = t
      endforall
  endforall;

function used_slots(s: state_t): 0..SLOTS;
var count: 0..SLOTS;
begin
  count := 0;
  for i: slot_t do
    if s.slot[i].used then count := count + 1; endif;
  endfor;
  return count;
end;

invariant "reorder credits conserved"
  st.reorder_credits + used_slots(st) = SLOTS;

invariant "rows home after flush"
  !st.flush_done | forall r: row_t do st.row[r].state = FREE endforall;

invariant "spill credits conserved"
  st.spill_credits + (st.second_beat ? 1 : 0) + (st.link_kind = CHUNK ? 1 : 0)
  + st.band_count = BAND_BUFFERS;

invariant "master counts the band's chunks"
  LEVEL_REQUESTS
  | st.announced + (st.announce ? 1 : 0) = st.band_count;

invariant "write buffer space held for every grant"
  st.space + st.write_count = WRITE_BUFFER;

-- A state in which no input changes anything is a deadlock, so the finished
-- slice toggles a spare bit to keep the check quiet there.
rule "pass over"
  st.flush_done
==>
begin
  finished := !finished;
endrule;

cover "waiting row spilled"
  st.assembly.valid & forall b: bank_t do st.assembly.read[b] endforall;

cover "back-to-back appends to one tile"
  st.read.valid & st.update.valid & st.read.tile = st.update.tile;

cover "append stalls for a row"
  st.update.valid & !st.update.fetched.open
  & forall r: row_t do st.row[r].state != FREE endforall;

cover "flush spills an open row"
  st.walking & st.spill_count > 0;

cover "token waits behind a chunk in the band"
  st.band_done & st.band_count > 0;

cover "grant waits for write buffer space"
  st.announced > 0 & st.space = 0;
