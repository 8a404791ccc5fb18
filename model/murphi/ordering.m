-- Ordering protocol of the tile-bin sorter: lanes, crossbar, sequencer, slices

const
  LANES: 2;
  SLICES: 2;
  TILES: 2;
  WINDOW: 2;
  RESERVE: 1;
  ORDINARY: 1;
  SLOTS: RESERVE + ORDINARY;
  ENTRIES: 2;
  QUEUE_DEPTH: 1;
  LINK_DEPTH: 2;

  -- Patches 0 to LAST_PATCH make up the pass. One more patch, of the next
  -- pass, is offered on a lane so that the pass limit has something to hold.
  LAST_PATCH: 2;
  PATCHES: 4;

  -- Rules of the architecture plan that the specification replaced
  SPLICE_ON_PASS: false;
  PATCH_FROM_POINTER: false;
  LIMIT_AT_FLUSH: false;

  -- Off only to look for a hang behind a known bin fault
  CHECK_BINS: true;

type
  lane_t: scalarset(LANES);
  slice_t: scalarset(SLICES);
  tile_t: scalarset(TILES);
  list_t: 0..WINDOW - 1;
  slot_t: 0..SLOTS - 1;
  patch_t: 0..PATCHES - 1;
  pointer_t: 0..PATCHES;
  seq_t: 0..ENTRIES - 1;
  count_t: 0..ENTRIES;
  class_t: enum { RESERVE_CLASS, ORDINARY_CLASS };
  kind_t: enum { ENTRY, POINTER };

  entry_t: record
    patch: patch_t;
    seq: seq_t;
    tile: tile_t;
    class: class_t;
  end;

  queue_t: record
    item: array [0..QUEUE_DEPTH - 1] of entry_t;
    length: 0..QUEUE_DEPTH;
  end;

  message_t: record
    kind: kind_t;
    entry: entry_t;
  end;

  link_t: record
    item: array [0..LINK_DEPTH - 1] of message_t;
    length: 0..LINK_DEPTH;
  end;

  slot_record_t: record
    used: boolean;
    entry: entry_t;
    field: patch_t;
    next: slot_t;
  end;

  list_record_t: record
    head: slot_t;
    tail: slot_t;
  end;

  bin_t: record
    patch: patch_t;
    seq: seq_t;
  end;

  slice_record_t: record
    pointer: pointer_t;
    counter: list_t;
    slot: array [slot_t] of slot_record_t;
    list: array [list_t] of list_record_t;
    release: list_record_t;
    bin: array [tile_t] of bin_t;
  end;

  lane_record_t: record
    patch: patch_t;
    sent: count_t;
  end;

  marks_t: record
    item: array [0..WINDOW - 1] of patch_t;
    length: 0..WINDOW;
  end;

var
  lane: array [lane_t] of lane_record_t;
  next_patch: pointer_t;
  flush_command: boolean;

  queue: array [lane_t] of array [slice_t] of queue_t;
  reserve_credits: array [slice_t] of 0..RESERVE;
  ordinary_credits: array [slice_t] of 0..ORDINARY;

  marks: array [lane_t] of marks_t;
  complete: array [patch_t] of boolean;
  retire_pointer: pointer_t;

  link: array [slice_t] of link_t;
  slice: array [slice_t] of slice_record_t;

  sent: array [patch_t] of count_t;
  appended: array [patch_t] of count_t;

-- Lane limit

function lane_limit(): pointer_t;
begin
  if LIMIT_AT_FLUSH & !flush_command then
    return PATCHES - 1;
  endif;
  return LAST_PATCH;
end;

function lane_may_take(patch: patch_t): boolean;
begin
  return patch - retire_pointer < WINDOW & patch <= lane_limit();
end;

-- Bin append with order and data checks

procedure append(s: slice_t; entry: entry_t; field: patch_t);
begin
  assert !CHECK_BINS | field = entry.patch "bin entry carries the wrong patch number";
  assert !CHECK_BINS | entry.patch <= LAST_PATCH "entry of the next pass binned in this pass";
  alias bin: slice[s].bin[entry.tile] do
    if CHECK_BINS & !isundefined(bin.patch) then
      assert bin.patch < entry.patch
           | (bin.patch = entry.patch & bin.seq < entry.seq)
        "bin out of patch order or entry duplicated";
    endif;
    bin.patch := entry.patch;
    bin.seq := entry.seq;
  endalias;
  appended[entry.patch] := appended[entry.patch] + 1;
end;

procedure return_credit(s: slice_t; class: class_t);
begin
  if class = RESERVE_CLASS then
    reserve_credits[s] := reserve_credits[s] + 1;
  else
    ordinary_credits[s] := ordinary_credits[s] + 1;
  endif;
end;

-- Reorder lists

procedure list_push(var list: list_record_t; var slots: array [slot_t] of slot_record_t; slot: slot_t);
begin
  if isundefined(list.head) then
    list.head := slot;
  else
    slots[list.tail].next := slot;
  endif;
  list.tail := slot;
end;

procedure splice(s: slice_t; index: list_t);
begin
  alias sl: slice[s] do
    if !isundefined(sl.list[index].head) then
      if isundefined(sl.release.head) then
        sl.release.head := sl.list[index].head;
      else
        sl.slot[sl.release.tail].next := sl.list[index].head;
      endif;
      sl.release.tail := sl.list[index].tail;
    endif;
    undefine sl.list[index];
  endalias;
end;

function free_slot(s: slice_t): slot_t;
var result: slot_t;
begin
  undefine result;
  for i: slot_t do
    if isundefined(result) & !slice[s].slot[i].used then
      result := i;
    endif;
  endfor;
  return result;
end;

procedure hold(s: slice_t; entry: entry_t; distance: 0..WINDOW - 1);
var slot: slot_t;
    index: list_t;
begin
  slot := free_slot(s);
  assert !isundefined(slot) "credited entry finds no free slot";
  alias sl: slice[s] do
    sl.slot[slot].used := true;
    sl.slot[slot].entry := entry;
    sl.slot[slot].field := entry.patch;
    if distance = 0 then
      list_push(sl.release, sl.slot, slot);
    else
      index := (sl.counter + distance) % WINDOW;
      list_push(sl.list[index], sl.slot, slot);
    endif;
  endalias;
end;

procedure link_pop(s: slice_t);
begin
  alias l: link[s] do
    for i := 0 to LINK_DEPTH - 1 do
      if i + 1 < LINK_DEPTH then
        l.item[i] := l.item[i + 1];
      endif;
    endfor;
    undefine l.item[LINK_DEPTH - 1];
    l.length := l.length - 1;
  endalias;
end;

procedure queue_pop(l: lane_t; s: slice_t);
begin
  alias q: queue[l][s] do
    for i := 0 to QUEUE_DEPTH - 1 do
      if i + 1 < QUEUE_DEPTH then
        q.item[i] := q.item[i + 1];
      endif;
    endfor;
    undefine q.item[QUEUE_DEPTH - 1];
    q.length := q.length - 1;
  endalias;
end;

function head_is_oldest(l: lane_t; s: slice_t): boolean;
begin
  return queue[l][s].length > 0 & queue[l][s].item[0].patch = retire_pointer;
end;

function credit_for(s: slice_t; patch: patch_t): boolean;
begin
  return ordinary_credits[s] > 0 | (patch = retire_pointer & reserve_credits[s] > 0);
end;

function slice_empty(s: slice_t): boolean;
begin
  return isundefined(slice[s].release.head)
       & forall i: list_t do isundefined(slice[s].list[i].head) endforall;
end;

startstate "reset"
begin
  undefine lane;
  next_patch := 0;
  flush_command := false;
  for l: lane_t do
    for s: slice_t do
      undefine queue[l][s];
      queue[l][s].length := 0;
    endfor;
    undefine marks[l];
    marks[l].length := 0;
  endfor;
  for s: slice_t do
    reserve_credits[s] := RESERVE;
    ordinary_credits[s] := ORDINARY;
    undefine link[s];
    link[s].length := 0;
    undefine slice[s];
    slice[s].pointer := 0;
    slice[s].counter := 0;
    for i: slot_t do
      slice[s].slot[i].used := false;
    endfor;
  endfor;
  for p: patch_t do
    complete[p] := false;
    sent[p] := 0;
    appended[p] := 0;
  endfor;
  retire_pointer := 0;
end;

-- Tessellator hands the next patch to an idle lane

ruleset l: lane_t do
  rule "lane takes next patch"
    isundefined(lane[l].patch) & next_patch < PATCHES
  ==>
  begin
    lane[l].patch := next_patch;
    lane[l].sent := 0;
    next_patch := next_patch + 1;
  endrule;
endruleset;

-- Lane sends an entry

ruleset l: lane_t; s: slice_t; t: tile_t do
  rule "lane sends entry"
    !isundefined(lane[l].patch)
    & lane[l].sent < ENTRIES
    & lane_may_take(lane[l].patch)
    & queue[l][s].length < QUEUE_DEPTH
  ==>
  begin
    alias q: queue[l][s]; p: lane[l].patch do
      q.item[q.length].patch := p;
      q.item[q.length].seq := lane[l].sent;
      q.item[q.length].tile := t;
      q.length := q.length + 1;
      sent[p] := sent[p] + 1;
    endalias;
    lane[l].sent := lane[l].sent + 1;
  endrule;
endruleset;

-- Lane sends the patch-end mark

ruleset l: lane_t do
  rule "lane sends mark"
    !isundefined(lane[l].patch)
    & lane_may_take(lane[l].patch)
  ==>
  begin
    assert marks[l].length < WINDOW "mark queue overflow";
    marks[l].item[marks[l].length] := lane[l].patch;
    marks[l].length := marks[l].length + 1;
    undefine lane[l];
  endrule;
endruleset;

-- Software names the last patch (plan only)

rule "flush command"
  LIMIT_AT_FLUSH & !flush_command
==>
begin
  flush_command := true;
endrule;

-- Crossbar grant, oldest patch first

ruleset l: lane_t; s: slice_t do
  rule "crossbar grant"
    queue[l][s].length > 0
    & credit_for(s, queue[l][s].item[0].patch)
    & link[s].length < LINK_DEPTH
    & (head_is_oldest(l, s)
       | !exists k: lane_t do
            head_is_oldest(k, s) & credit_for(s, retire_pointer)
          endexists)
  ==>
  var entry: entry_t;
  begin
    entry := queue[l][s].item[0];
    if entry.patch = retire_pointer & reserve_credits[s] > 0 then
      entry.class := RESERVE_CLASS;
      reserve_credits[s] := reserve_credits[s] - 1;
    else
      entry.class := ORDINARY_CLASS;
      ordinary_credits[s] := ordinary_credits[s] - 1;
    endif;
    queue_pop(l, s);
    alias m: link[s].item[link[s].length] do
      m.kind := ENTRY;
      m.entry := entry;
    endalias;
    link[s].length := link[s].length + 1;
  endrule;
endruleset;

-- Sequencer completion

ruleset l: lane_t do
  rule "patch complete"
    marks[l].length > 0
    & forall s: slice_t do
        queue[l][s].length = 0 | queue[l][s].item[0].patch != marks[l].item[0]
      endforall
  ==>
  begin
    complete[marks[l].item[0]] := true;
    for i := 0 to WINDOW - 2 do
      if isundefined(marks[l].item[i + 1]) then
        undefine marks[l].item[i];
      else
        marks[l].item[i] := marks[l].item[i + 1];
      endif;
    endfor;
    undefine marks[l].item[WINDOW - 1];
    marks[l].length := marks[l].length - 1;
  endrule;
endruleset;

-- Retire pointer moves one patch and is sent behind the entries granted so far

rule "pointer advances"
  retire_pointer < PATCHES
  & complete[retire_pointer]
  & forall s: slice_t do link[s].length < LINK_DEPTH endforall
==>
begin
  complete[retire_pointer] := false;
  retire_pointer := retire_pointer + 1;
  for s: slice_t do
    link[s].item[link[s].length].kind := POINTER;
    link[s].length := link[s].length + 1;
  endfor;
endrule;

-- Slice takes the next message of its link

ruleset s: slice_t do
  rule "slice takes pointer"
    link[s].length > 0 & link[s].item[0].kind = POINTER
  ==>
  var passed: list_t;
  begin
    alias sl: slice[s] do
      passed := sl.counter;
      sl.pointer := sl.pointer + 1;
      sl.counter := (sl.counter + 1) % WINDOW;
      if SPLICE_ON_PASS then
        splice(s, passed);
      else
        splice(s, sl.counter);
      endif;
    endalias;
    link_pop(s);
  endrule;

  rule "slice takes entry"
    link[s].length > 0 & link[s].item[0].kind = ENTRY
  ==>
  var entry: entry_t;
      distance: 0..PATCHES;
  begin
    entry := link[s].item[0].entry;
    link_pop(s);
    if entry.patch < slice[s].pointer | entry.patch - slice[s].pointer >= WINDOW then
      error "entry outside the window of its slice";
    endif;
    distance := entry.patch - slice[s].pointer;
    if distance = 0 & isundefined(slice[s].release.head) then
      append(s, entry, entry.patch);
      return_credit(s, entry.class);
    else
      hold(s, entry, distance);
    endif;
  endrule;

  rule "release list gives an entry"
    !isundefined(slice[s].release.head)
  ==>
  var head: slot_t;
      field: patch_t;
  begin
    alias sl: slice[s] do
      head := sl.release.head;
      if PATCH_FROM_POINTER then
        field := sl.pointer;
      else
        field := sl.slot[head].field;
      endif;
      append(s, sl.slot[head].entry, field);
      return_credit(s, sl.slot[head].entry.class);
      if head = sl.release.tail then
        undefine sl.release;
      else
        sl.release.head := sl.slot[head].next;
      endif;
      undefine sl.slot[head];
      sl.slot[head].used := false;
    endalias;
  endrule;
endruleset;

-- Ownership: every used slot sits on exactly one list, free slots on none

function slot_owners(s: slice_t; i: slot_t): 0..WINDOW + 1;
var owners: 0..WINDOW + 1;
    cursor: slot_t;
    steps: 0..SLOTS + 1;
begin
  owners := 0;
  if isundefined(slice[s].release.head) then undefine cursor; else cursor := slice[s].release.head; endif;
  steps := 0;
  while !isundefined(cursor) & steps <= SLOTS do
    if cursor = i then owners := owners + 1; endif;
    if cursor = slice[s].release.tail then undefine cursor; else cursor := slice[s].slot[cursor].next; endif;
    steps := steps + 1;
  endwhile;
  for k: list_t do
    if isundefined(slice[s].list[k].head) then undefine cursor; else cursor := slice[s].list[k].head; endif;
    steps := 0;
    while !isundefined(cursor) & steps <= SLOTS do
      if cursor = i then owners := owners + 1; endif;
      if cursor = slice[s].list[k].tail then undefine cursor; else cursor := slice[s].slot[cursor].next; endif;
      steps := steps + 1;
    endwhile;
  endfor;
  return owners;
end;

invariant "each slot on exactly one list"
  forall s: slice_t do
    forall i: slot_t do
      slot_owners(s, i) = (slice[s].slot[i].used ? 1 : 0)
    endforall
  endforall;

-- Entries held on a patch list belong to that list's patch

function lists_hold_own_patch(s: slice_t): boolean;
var cursor: slot_t;
    steps: 0..SLOTS + 1;
    patch: 0..PATCHES + WINDOW;
begin
  for k: list_t do
    patch := slice[s].pointer + (k + WINDOW - slice[s].counter) % WINDOW;
    if isundefined(slice[s].list[k].head) then undefine cursor; else cursor := slice[s].list[k].head; endif;
    steps := 0;
    while !isundefined(cursor) & steps <= SLOTS do
      if slice[s].slot[cursor].entry.patch != patch then return false; endif;
      if cursor = slice[s].list[k].tail then undefine cursor; else cursor := slice[s].slot[cursor].next; endif;
      steps := steps + 1;
    endwhile;
  endfor;
  return true;
end;

function release_patches(s: slice_t): 0..SLOTS;
var cursor: slot_t;
    steps: 0..SLOTS + 1;
    last: patch_t;
    count: 0..SLOTS;
begin
  count := 0;
  undefine last;
  if isundefined(slice[s].release.head) then undefine cursor; else cursor := slice[s].release.head; endif;
  steps := 0;
  while !isundefined(cursor) & steps <= SLOTS do
    if isundefined(last) | slice[s].slot[cursor].entry.patch != last then
      count := count + 1;
      last := slice[s].slot[cursor].entry.patch;
    endif;
    if cursor = slice[s].release.tail then undefine cursor; else cursor := slice[s].slot[cursor].next; endif;
    steps := steps + 1;
  endwhile;
  return count;
end;

invariant "held entries on their own patch list"
  forall s: slice_t do lists_hold_own_patch(s) endforall;

-- Credit conservation per class

function held_in_class(s: slice_t; class: class_t): 0..SLOTS + LINK_DEPTH;
var count: 0..SLOTS + LINK_DEPTH;
begin
  count := 0;
  for i: slot_t do
    if slice[s].slot[i].used & slice[s].slot[i].entry.class = class then
      count := count + 1;
    endif;
  endfor;
  for i := 0 to LINK_DEPTH - 1 do
    if i < link[s].length & link[s].item[i].kind = ENTRY & link[s].item[i].entry.class = class then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

invariant "reserve credits conserved"
  forall s: slice_t do
    reserve_credits[s] + held_in_class(s, RESERVE_CLASS) = RESERVE
  endforall;

invariant "ordinary credits conserved"
  forall s: slice_t do
    ordinary_credits[s] + held_in_class(s, ORDINARY_CLASS) = ORDINARY
  endforall;

-- End of the pass: every patch retired and every bin complete

function pass_complete(): boolean;
begin
  return retire_pointer >= LAST_PATCH + 1
       & forall l: lane_t do
           (isundefined(lane[l].patch) | lane[l].patch > LAST_PATCH)
           & forall s: slice_t do queue[l][s].length = 0 endforall
         endforall
       & forall s: slice_t do
           link[s].length = 0
           & slice[s].pointer = retire_pointer
           & slice_empty(s)
           & reserve_credits[s] = RESERVE
           & ordinary_credits[s] = ORDINARY
         endforall
       & forall p: patch_t do
           p > LAST_PATCH | appended[p] = sent[p]
         endforall;
end;

-- Every rule makes progress, so the model has no cycle and a state in which
-- nothing but this rule can fire is a deadlock unless the pass is complete.
rule "pass complete"
  pass_complete()
==>
begin
endrule;

-- Runs that matter

cover "pass complete" pass_complete();

cover "pointer moves twice with no entry between"
  exists s: slice_t do
    link[s].length >= 2 & link[s].item[0].kind = POINTER & link[s].item[1].kind = POINTER
  endexists;

cover "release list holds two patches"
  exists s: slice_t do release_patches(s) >= 2 endexists;

cover "oldest entry passes straight"
  exists p: patch_t do appended[p] > 0 & p = retire_pointer endexists;
