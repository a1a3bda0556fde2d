-- Event builder messages

const
  GROUPS: 2;
  SLOTS: 2;
  PAGES: 3;
  HALF_WORDS: 2;
  HITS_PER_BUNCH: 2;
  ID_RANGE: 32;
  SPREAD: 6;

  -- Nonzero values break one rule each, for make model-faults:
  -- 1 map bit left set on a taken page, 2 no bunch-ID check,
  -- 3 youngest complete slot read first, 4 tail page read as full,
  -- 5 older word held, 6 newer word discarded instead of closing the slot,
  -- 7 head word compared while outside the window.
  BUG_MODE: 0;

type
  Group: 0..GROUPS-1;
  Slot: 0..SLOTS-1;
  Place: 0..2*SLOTS-1;
  Page: scalarset(PAGES);
  Lane: 0..1;
  WordIndex: 0..HALF_WORDS-1;
  Fill: 0..HALF_WORDS;
  BunchId: 0..ID_RANGE-1;
  HitCount: 0..2*GROUPS*HITS_PER_BUNCH;
  Order: enum {Same, Newer, Older};
  SlotState: enum {Free, Open, Reading};

  Entry: record
    state: SlotState;
    id: BunchId;
    head: Page;
    last: Page;
    tail: array [Lane] of Page;
    fill: array [Lane] of Fill;
    count: HitCount;
  end;

var
  -- column groups, outside the core reset
  source: array [Group] of record
    id: BunchId;
    hits: 0..HITS_PER_BUNCH;
  end;
  lost_eob_armed: boolean;
  reset_armed: boolean;

  -- allocator
  word_place: array [Group] of Place;
  entry: array [Slot] of Entry;
  link: array [Page] of Page;
  page_free: array [Page] of boolean;
  ram: array [Page] of array [Lane] of array [WordIndex] of BunchId;

  -- join
  tokens: array [Group] of Place;
  join_place: array [Group] of Place;
  oldest: Place;

  -- frees from the sequencer
  page_free_sent: array [Page] of boolean;
  slot_to_free: Slot;

  -- sequencer
  reader: record
    busy: boolean;
    slot: Slot;
    page: Page;
    passed: array [Lane] of boolean;
    words: HitCount;
  end;

  -- output order, kept across a core reset
  last_out: BunchId;

-- Ring arithmetic

function distance(start: Place; place: Place): Place;
begin
  return (place + 2*SLOTS - start) % (2*SLOTS);
end;

function ring(place: Place): Slot;
begin
  return place % SLOTS;
end;

function next_place(place: Place): Place;
begin
  return (place + 1) % (2*SLOTS);
end;

function in_window(place: Place): boolean;
begin
  return distance(oldest, place) < SLOTS;
end;

-- Bunch ID order, modulo the range within half of it

function order(word: BunchId; slot: BunchId): Order;
var difference: BunchId;
begin
  difference := (word + ID_RANGE - slot) % ID_RANGE;
  if difference = 0 then
    return Same;
  elsif difference < ID_RANGE / 2 then
    return Newer;
  else
    return Older;
  endif;
end;

function signed_offset(id: BunchId): -ID_RANGE..ID_RANGE;
begin
  if id < ID_RANGE / 2 then
    return id;
  else
    return id - ID_RANGE;
  endif;
end;

-- Canonical form
-- IDs are kept relative to group 0 and the ring is turned so that the oldest
-- slot is entry 0. Only differences matter to the rules, and this cuts the
-- state count by the ID range and the ring size.

procedure rotate(var id: BunchId; base: BunchId);
begin
  if !isundefined(id) then
    id := (id + ID_RANGE - base) % ID_RANGE;
  endif;
end;

procedure normalize();
var base: BunchId;
var turn: Slot;
var turned: array [Slot] of Entry;
begin
  -- turn the ring
  if oldest != 0 then
    turn := ring(oldest);
    for g: Group do
      word_place[g] := distance(oldest, word_place[g]);
      join_place[g] := distance(oldest, join_place[g]);
    endfor;
    for s: Slot do
      turned[s] := entry[(s + turn) % SLOTS];
    endfor;
    entry := turned;
    if !isundefined(reader.slot) then
      reader.slot := (reader.slot + SLOTS - turn) % SLOTS;
    endif;
    if !isundefined(slot_to_free) then
      slot_to_free := (slot_to_free + SLOTS - turn) % SLOTS;
    endif;
    oldest := 0;
  endif;

  -- shift the IDs
  base := source[0].id;
  for g: Group do
    rotate(source[g].id, base);
  endfor;
  for s: Slot do
    rotate(entry[s].id, base);
  endfor;
  for p: Page do
    for k: Lane do
      for i: WordIndex do
        rotate(ram[p][k][i], base);
      endfor;
    endfor;
  endfor;
  rotate(last_out, base);
end;

-- Pages

procedure take_page(p: Page);
begin
  if !page_free[p] then
    error "page taken while not free";
  endif;
  if BUG_MODE != 1 then
    page_free[p] := false;
  endif;
  undefine link[p];
end;

procedure send_page_free(p: Page);
begin
  if page_free_sent[p] then
    error "page freed twice";
  endif;
  page_free_sent[p] := true;
end;

function any_page_free(): boolean;
begin
  return exists p: Page do page_free[p] endexists;
end;

-- Hit allocation

function needs_page(s: Slot; k: Lane): boolean;
begin
  alias e: entry[s] do
    if e.state = Free | isundefined(e.head) then
      return true;
    endif;
    return e.fill[k] = HALF_WORDS & e.tail[k] = e.last;
  endalias;
end;

procedure write_hit(s: Slot; k: Lane; id: BunchId; p: Page);
var page: Page;
begin
  alias e: entry[s] do
    -- move the lane to its next page
    if isundefined(e.head) then
      take_page(p);
      e.head := p;
      e.last := p;
      e.tail[0] := p;
      e.tail[1] := p;
      e.fill[0] := 0;
      e.fill[1] := 0;
    elsif e.fill[k] = HALF_WORDS then
      if needs_page(s, k) then
        cover "chain grows to a second page" true;
        take_page(p);
        link[e.last] := p;
        e.last := p;
        page := p;
      else
        page := link[e.tail[k]];
      endif;
      e.tail[k] := page;
      e.fill[k] := 0;
    endif;

    -- store the word
    if !isundefined(ram[e.tail[k]][k][e.fill[k]]) then
      error "write over a stored word";
    endif;
    ram[e.tail[k]][k][e.fill[k]] := id;
    e.fill[k] := e.fill[k] + 1;
    e.count := e.count + 1;
  endalias;
end;

-- Word at the head of a group

procedure open_slot(s: Slot; id: BunchId);
begin
  undefine entry[s];
  entry[s].state := Open;
  entry[s].id := id;
  entry[s].count := 0;
end;

function head_order(g: Group): Order;
begin
  alias e: entry[ring(word_place[g])] do
    if e.state = Free | BUG_MODE = 2 then
      return Same;
    endif;
    return order(source[g].id, e.id);
  endalias;
end;

function head_ready(g: Group): boolean;
begin
  return in_window(word_place[g]) | BUG_MODE = 7;
end;

procedure enter_slot(g: Group);
var s: Slot;
begin
  s := ring(word_place[g]);
  if entry[s].state = Reading then
    error "word for a slot being read";
  endif;
  if entry[s].state = Free then
    open_slot(s, source[g].id);
  endif;
end;

function discarded(g: Group): boolean;
begin
  switch head_order(g)
  case Older:
    return BUG_MODE != 5;
  case Newer:
    return BUG_MODE = 6;
  else
    return false;
  endswitch;
end;

procedure pass_slot(g: Group);
begin
  word_place[g] := next_place(word_place[g]);
  tokens[g] := tokens[g] + 1;
end;

procedure next_bunch(g: Group);
begin
  source[g].id := (source[g].id + 1) % ID_RANGE;
  source[g].hits := 0;
end;

-- Sequencer

function half_words(k: Lane): Fill;
begin
  if reader.passed[k] then
    return 0;
  elsif reader.page = entry[reader.slot].tail[k] & BUG_MODE != 4 then
    return entry[reader.slot].fill[k];
  else
    return HALF_WORDS;
  endif;
end;

procedure finish_frame(s: Slot);
begin
  if reader.words != entry[s].count then
    error "frame does not hold every accepted hit";
  endif;
  if !isundefined(last_out) then
    if order(entry[s].id, last_out) != Newer then
      error "bunches leave out of order";
    endif;
  endif;
  last_out := entry[s].id;
  slot_to_free := s;
  undefine reader;
  reader.busy := false;
end;

function complete(s: Slot): boolean;
var place: Place;
begin
  if entry[s].state != Open then
    return false;
  endif;
  place := (oldest + (s + SLOTS - ring(oldest)) % SLOTS) % (2*SLOTS);
  for g: Group do
    if distance(oldest, join_place[g]) <= distance(oldest, place) then
      return false;
    endif;
  endfor;
  return true;
end;

-- Page ownership

function ownership_holds(): boolean;
var owners: array [Page] of 0..SLOTS+2;
var page: Page;
var last: Page;
var steps: 0..PAGES;
begin
  for p: Page do
    owners[p] := 0;
    if page_free[p] then
      owners[p] := owners[p] + 1;
    endif;
    if page_free_sent[p] then
      owners[p] := owners[p] + 1;
    endif;
  endfor;

  for s: Slot do
    undefine page;
    if entry[s].state = Open & !isundefined(entry[s].head) then
      page := entry[s].head;
    elsif entry[s].state = Reading & reader.busy & reader.slot = s then
      page := reader.page;
    endif;
    if !isundefined(page) then
      last := entry[s].last;
      steps := 0;
      while page != last do
        owners[page] := owners[page] + 1;
        steps := steps + 1;
        if steps = PAGES | isundefined(link[page]) then
          return false;
        endif;
        page := link[page];
      endwhile;
      if owners[page] > SLOTS then
        return false;
      endif;
      owners[page] := owners[page] + 1;
    endif;
  endfor;

  return forall p: Page do owners[p] = 1 endforall;
end;

-- Core reset

procedure reset_core();
begin
  for g: Group do
    word_place[g] := 0;
    tokens[g] := 0;
    join_place[g] := 0;
  endfor;
  for s: Slot do
    undefine entry[s];
    entry[s].state := Free;
  endfor;
  for p: Page do
    undefine link[p];
    page_free[p] := true;
    page_free_sent[p] := false;
    undefine ram[p];
  endfor;
  oldest := 0;
  undefine slot_to_free;
  undefine reader;
  reader.busy := false;
end;

-- Start states, each fault at most once

procedure start(lose_eob: boolean; reset: boolean);
begin
  for g: Group do
    source[g].id := 0;
    source[g].hits := 0;
  endfor;
  lost_eob_armed := lose_eob;
  reset_armed := reset;
  undefine last_out;
  reset_core();
end;

startstate "without faults"
begin
  start(false, false);
end;

startstate "with one lost eob"
begin
  start(true, false);
end;

startstate "with one core reset"
begin
  start(false, true);
end;

startstate "with a lost eob and a core reset"
begin
  start(true, true);
end;

-- Faults

ruleset g: Group do
  rule "lose eob"
    lost_eob_armed
  ==>
  begin
    next_bunch(g);
    lost_eob_armed := false;
    normalize();
  end;
endruleset;

rule "core reset"
  reset_armed
==>
begin
  reset_armed := false;
  reset_core();
  normalize();
end;

-- Words from the column groups
-- The word at the head of a group is the source itself: a hit while the
-- bunch may take more, or its EOB. A FIFO only delays it, and a core reset
-- loses FIFO words and processed words alike.

ruleset g: Group do

  rule "eob"
    head_ready(g) & head_order(g) = Same
  ==>
  begin
    enter_slot(g);
    pass_slot(g);
    next_bunch(g);
    normalize();
  end;

  rule "close for newer word"
    head_ready(g) & head_order(g) = Newer & BUG_MODE != 6
  ==>
  begin
    cover "newer word closes a slot" true;
    enter_slot(g);
    pass_slot(g);
    normalize();
  end;

  rule "discard hit"
    head_ready(g) & discarded(g) & source[g].hits < HITS_PER_BUNCH
  ==>
  begin
    enter_slot(g);
    source[g].hits := source[g].hits + 1;
    normalize();
  end;

  rule "discard eob"
    head_ready(g) & discarded(g)
  ==>
  begin
    enter_slot(g);
    next_bunch(g);
    normalize();
  end;

endruleset;

-- Accepted hits, on either lane

function hit_ready(g: Group): boolean;
begin
  return head_ready(g) & head_order(g) = Same
         & source[g].hits < HITS_PER_BUNCH;
end;

ruleset g: Group; k: Lane do

  rule "hit"
    hit_ready(g) & !needs_page(ring(word_place[g]), k)
  ==>
  var page: Page;
  begin
    enter_slot(g);
    undefine page;
    write_hit(ring(word_place[g]), k, source[g].id, page);
    source[g].hits := source[g].hits + 1;
    normalize();
  end;

  rule "hit without a page"
    hit_ready(g) & needs_page(ring(word_place[g]), k) & !any_page_free()
  ==>
  begin
    cover "hit dropped without a page" true;
    enter_slot(g);
    source[g].hits := source[g].hits + 1;
    normalize();
  end;

endruleset;

ruleset g: Group; k: Lane; p: Page do
  rule "hit on a new page"
    hit_ready(g) & needs_page(ring(word_place[g]), k) & page_free[p]
  ==>
  begin
    enter_slot(g);
    write_hit(ring(word_place[g]), k, source[g].id, p);
    source[g].hits := source[g].hits + 1;
    normalize();
  end;
endruleset;

-- Join

ruleset g: Group do
  rule "token"
    tokens[g] > 0
  ==>
  begin
    if entry[ring(join_place[g])].state != Open then
      error "token for a slot that is not open";
    endif;
    join_place[g] := next_place(join_place[g]);
    tokens[g] := tokens[g] - 1;
  end;
endruleset;

-- Sequencer

rule "start frame"
  !reader.busy & isundefined(slot_to_free) & complete(ring(oldest))
==>
var s: Slot;
begin
  s := ring(oldest);
  if BUG_MODE = 3 & complete(ring(next_place(oldest))) then
    s := ring(next_place(oldest));
  endif;
  entry[s].state := Reading;
  reader.slot := s;
  reader.words := 0;
  if isundefined(entry[s].head) then
    cover "bunch without a page leaves" true;
    finish_frame(s);
  else
    reader.busy := true;
    reader.page := entry[s].head;
    reader.passed[0] := false;
    reader.passed[1] := false;
  endif;
end;

rule "read page"
  reader.busy
==>
var s: Slot;
var page: Page;
begin
  s := reader.slot;
  page := reader.page;

  -- read both halves, beat by beat
  if half_words(0) = 0 & half_words(1) = 0 then
    error "empty page in a chain";
  endif;
  for k: Lane do
    for i: WordIndex do
      if i < half_words(k) then
        if isundefined(ram[page][k][i]) then
          error "read of an unwritten word";
        endif;
        if ram[page][k][i] != entry[s].id then
          error "word of another bunch";
        endif;
        reader.words := reader.words + 1;
      elsif !isundefined(ram[page][k][i]) then
        error "page freed with an unread hit";
      endif;
    endfor;
  endfor;

  -- free the page and follow the chain
  -- Read words are dropped from the model here, so a second read of a word
  -- shows up as a read of an unwritten word.
  for k: Lane do
    if page = entry[s].tail[k] then
      reader.passed[k] := true;
    endif;
  endfor;
  send_page_free(page);
  undefine ram[page];
  if page = entry[s].last then
    finish_frame(s);
  else
    reader.page := link[page];
  endif;
  undefine link[page];
end;

-- Frees at the allocator

ruleset p: Page do
  rule "page free"
    page_free_sent[p]
  ==>
  begin
    if page_free[p] then
      error "free of a free page";
    endif;
    page_free[p] := true;
    page_free_sent[p] := false;
  end;
endruleset;

rule "slot free"
  !isundefined(slot_to_free)
==>
var s: Slot;
begin
  s := slot_to_free;
  undefine slot_to_free;
  if entry[s].state != Reading then
    error "slot free for a slot not being read";
  endif;
  if exists p: Page do page_free_sent[p] endexists then
    cover "slot freed before its last page" true;
  endif;
  undefine entry[s];
  entry[s].state := Free;
  if s = ring(oldest) then
    oldest := next_place(oldest);
  endif;
  normalize();
end;

-- Properties

invariant "each page is free or in exactly one chain"
  ownership_holds();

invariant "pointers stay in the window"
  forall g: Group do
    distance(oldest, join_place[g]) <= distance(oldest, word_place[g])
    & distance(oldest, word_place[g]) <= SLOTS
  endforall;

-- The groups receive the same triggers, so they are taken to stay within
-- SPREAD bunches of each other. The correct protocol keeps them within 5 at
-- these sizes, so this cuts no state of it.
assume "column groups stay within a few bunches"
  forall g: Group do
    forall h: Group do
      signed_offset(source[g].id) - signed_offset(source[h].id) <= SPREAD
    endforall
  endforall;

invariant "bunch IDs in flight span less than half the range"
  forall g: Group do
    forall s: Slot do
      entry[s].state = Free
      | signed_offset(source[g].id) - signed_offset(entry[s].id) < ID_RANGE / 2
    endforall
  endforall;

cover "older word at the head of a group"
  exists g: Group do head_ready(g) & head_order(g) = Older endexists;

-- A core reset empties every slot, so the property asks for it to have
-- happened already. States before a reset are checked through the start
-- states without one.
liveness "every opened bunch can complete"
  !reset_armed & forall s: Slot do entry[s].state = Free endforall;
