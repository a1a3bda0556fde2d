-- Allocator pipeline, cycle by cycle

const
  GROUPS: 2;
  SLOTS: 2;
  PAGES: 2;
  HALF_WORDS: 2;
  HITS_PER_BUNCH: 4;
  TRUNCATION: 6;
  WRITE_EDGES: 2;
  ID_RANGE: 32;

  -- Nonzero values break one rule each, for make model-faults:
  -- 1 last free page given to both lanes, 2 window counted from the oldest
  -- unread slot, 3 write reaches the macro four edges after the allocator,
  -- 4 page freed after its first beat, 5 youngest complete slot read first,
  -- 6 hit dropped for want of a page still counted,
  -- 7 disabled group never leaves the join, 8 lag bit without its margin,
  -- 9 sequencer started by the completion register alone.
  BUG_MODE: 0;

  WRITE_DEPTH: (BUG_MODE = 3) ? 4 : WRITE_EDGES;

type
  Group: 0..GROUPS-1;
  GroupChoice: 0..GROUPS;
  Slot: 0..SLOTS-1;
  Place: 0..2*SLOTS-1;
  Page: 0..PAGES-1;
  PageChoice: 0..PAGES;
  Lane: 0..1;
  WordIndex: 0..HALF_WORDS-1;
  Fill: 0..HALF_WORDS;
  BunchId: 0..ID_RANGE-1;
  HitCount: 0..GROUPS*HITS_PER_BUNCH;
  Stage: 1..WRITE_DEPTH;
  Input: enum {Quiet, SendHit, SendEob};
  Token: enum {Pass, Leave};
  Order: enum {Same, Newer, Older};
  SlotState: enum {Free, Open, Reading};

  LaneHit: record
    slot: Slot;
    id: BunchId;
  end;

  Write: record
    page: Page;
    index: WordIndex;
    id: BunchId;
  end;

  Entry: record
    state: SlotState;
    id: BunchId;
    head: Page;
    last: Page;
    tail: array [Lane] of Page;
    fill: array [Lane] of Fill;
    count: HitCount;
    lag: Lane;
    margin: HitCount;
  end;

  Beat: record
    slot: Slot;
    page: Page;
    beat: WordIndex;
    lanes: array [Lane] of boolean;
    page_end: boolean;
    frame_end: boolean;
  end;

var
  -- column groups
  source: array [Group] of record
    id: BunchId;
    hits: 0..HITS_PER_BUNCH;
  end;
  disable_armed: boolean;

  -- pop stage and token path
  enabled: array [Group] of boolean;
  word_place: array [Group] of Place;
  token: array [Group] of Token;

  -- lane registers at the allocator, in grant order
  bus: array [Lane] of LaneHit;

  -- allocator tables
  entry: array [Slot] of Entry;
  link: array [Page] of Page;
  page_free: array [Page] of boolean;

  -- write path and macros
  write: array [Stage] of array [Lane] of Write;
  ram: array [Page] of array [Lane] of array [WordIndex] of BunchId;

  -- join
  member: array [Group] of boolean;
  join_place: array [Group] of Place;
  oldest: Place;
  complete_q: boolean;

  -- sequencer
  reader: record
    busy: boolean;
    slot: Slot;
    page: Page;
    beat: WordIndex;
    passed: array [Lane] of boolean;
  end;
  read: Beat;
  page_to_free: Page;
  slot_to_free: Slot;

  -- output checks
  words_read: HitCount;
  last_out: BunchId;

-- Ring and bunch ID arithmetic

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

function place_of(s: Slot): Place;
begin
  return (oldest + (s + SLOTS - ring(oldest)) % SLOTS) % (2*SLOTS);
end;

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
-- IDs are kept relative to the lowest enabled group and the ring is turned
-- so that the oldest slot is entry 0.

procedure rotate(var id: BunchId; base: BunchId);
begin
  if !isundefined(id) then
    id := (id + ID_RANGE - base) % ID_RANGE;
  endif;
end;

procedure turn_slot(var s: Slot; turn: Slot);
begin
  if !isundefined(s) then
    s := (s + SLOTS - turn) % SLOTS;
  endif;
end;

procedure turn_place(var place: Place);
begin
  if !isundefined(place) then
    place := distance(oldest, place);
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
      turn_place(word_place[g]);
      turn_place(join_place[g]);
    endfor;
    for s: Slot do
      turned[s] := entry[(s + turn) % SLOTS];
    endfor;
    entry := turned;
    for b: Lane do
      turn_slot(bus[b].slot, turn);
    endfor;
    turn_slot(reader.slot, turn);
    turn_slot(read.slot, turn);
    turn_slot(slot_to_free, turn);
    oldest := 0;
  endif;

  -- shift the IDs
  if enabled[0] then
    base := source[0].id;
  else
    base := source[1].id;
  endif;
  for g: Group do
    rotate(source[g].id, base);
  endfor;
  for b: Lane do
    rotate(bus[b].id, base);
  endfor;
  for s: Slot do
    rotate(entry[s].id, base);
  endfor;
  for i: Stage do
    for k: Lane do
      rotate(write[i][k].id, base);
    endfor;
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

-- Join completion

function passed(g: Group; s: Slot): boolean;
begin
  return distance(oldest, join_place[g]) > distance(oldest, place_of(s));
end;

function complete(s: Slot): boolean;
begin
  if entry[s].state != Open then
    return false;
  endif;
  for g: Group do
    if member[g] then
      if !passed(g, s) then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- Allocator helpers

function needs_page(s: Slot; k: Lane): boolean;
begin
  alias e: entry[s] do
    if isundefined(e.head) then
      return true;
    endif;
    return e.fill[k] = HALF_WORDS & e.tail[k] = e.last;
  endalias;
end;

function lowest_free(): PageChoice;
begin
  for p: Page do
    if page_free[p] then
      return p;
    endif;
  endfor;
  return PAGES;
end;

function highest_free(): PageChoice;
var result: PageChoice;
begin
  result := PAGES;
  for p: Page do
    if page_free[p] then
      result := p;
    endif;
  endfor;
  return result;
end;

procedure take_page(p: Page);
begin
  if !page_free[p] then
    error "page taken while not free";
  endif;
  page_free[p] := false;
  undefine link[p];
end;

-- Write one hit on lane k, with page p if the lane needs one
procedure store_hit(s: Slot; k: Lane; id: BunchId; p: PageChoice);
var page: Page;
begin
  alias e: entry[s] do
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
        take_page(p);
        link[e.last] := p;
        e.last := p;
        page := p;
      else
        cover "lane follows its chain" true;
        page := link[e.tail[k]];
      endif;
      e.tail[k] := page;
      e.fill[k] := 0;
    endif;

    write[1][k].page := e.tail[k];
    write[1][k].index := e.fill[k];
    write[1][k].id := id;
    e.fill[k] := e.fill[k] + 1;
    e.count := e.count + 1;
  endalias;
end;

-- Sequencer helpers

function half_words(k: Lane): Fill;
begin
  if reader.passed[k] then
    return 0;
  elsif reader.page = entry[reader.slot].tail[k] then
    return entry[reader.slot].fill[k];
  else
    return HALF_WORDS;
  endif;
end;

-- Words in one half of a bunch

function half_count(s: Slot; k: Lane): HitCount;
var page: Page;
var words: HitCount;
begin
  words := 0;
  page := entry[s].head;
  while page != entry[s].tail[k] & words < PAGES * HALF_WORDS do
    words := words + HALF_WORDS;
    page := link[page];
  endwhile;
  return words + entry[s].fill[k];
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
    if !isundefined(page_to_free) then
      if page_to_free = p then
        owners[p] := owners[p] + 1;
      endif;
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

-- Start states

procedure start(disable: boolean);
begin
  for g: Group do
    source[g].id := 0;
    source[g].hits := 0;
    enabled[g] := true;
    word_place[g] := 0;
    undefine token[g];
    member[g] := true;
    join_place[g] := 0;
  endfor;
  disable_armed := disable;
  undefine bus;
  for s: Slot do
    undefine entry[s];
    entry[s].state := Free;
  endfor;
  undefine link;
  for p: Page do
    page_free[p] := true;
  endfor;
  undefine write;
  undefine ram;
  oldest := 0;
  complete_q := false;
  undefine reader;
  reader.busy := false;
  undefine read;
  undefine page_to_free;
  undefine slot_to_free;
  undefine words_read;
  undefine last_out;
end;

startstate "without disable"
begin
  start(false);
end;

startstate "with one group disable"
begin
  start(true);
end;

-- One clock cycle
-- Every stage works from the registers as they stand at the start of the
-- cycle, so the stages run from the macros back to the pop stage, and the
-- frees that were registered last cycle land at the end.

ruleset input0: Input; input1: Input; disable: GroupChoice do
  rule "cycle"
    (input0 != SendHit | (enabled[0] & source[0].hits < HITS_PER_BUNCH))
    & (input1 != SendHit | (enabled[1] & source[1].hits < HITS_PER_BUNCH))
    & (input0 = Quiet | enabled[0])
    & (input1 = Quiet | enabled[1])
    & (disable = GROUPS | (disable_armed & enabled[disable]
                           & (disable = 0 -> input0 = Quiet)
                           & (disable = 1 -> input1 = Quiet)))
  ==>
  var input: array [Group] of Input;
  var next_read: Beat;
  var next_page_free: Page;
  var next_slot_free: Slot;
  var next_complete: boolean;
  var next_token: array [Group] of Token;
  var next_bus: array [Lane] of LaneHit;
  var requests: 0..2;
  var opened: array [Slot] of boolean;
  var hit: array [Lane] of LaneHit;
  var candidate: array [Lane] of PageChoice;
  var written: array [Slot] of array [Lane] of boolean;
  var s: Slot;
  var beats: Fill;
  var order_now: Order;
  var taken: PageChoice;
  var swap: boolean;
  var further: boolean;
  begin
    input[0] := input0;
    input[1] := input1;
    next_complete := complete(ring(oldest));

    -- macros: sample the read issued last cycle, then commit the oldest write
    if !isundefined(read.page) then
      alias r: read do
        for k: Lane do
          if r.lanes[k] then
            for i: Stage do
              if !isundefined(write[i][k].page) then
                if write[i][k].page = r.page & write[i][k].index = r.beat then
                  error "read meets a pending write to the same word";
                endif;
              endif;
            endfor;
            if isundefined(ram[r.page][k][r.beat]) then
              error "read of an unwritten word";
            endif;
            if ram[r.page][k][r.beat] != entry[r.slot].id then
              error "word of another bunch";
            endif;
            undefine ram[r.page][k][r.beat];
            words_read := words_read + 1;
          endif;
        endfor;
        if r.page_end then
          for k: Lane do
            for i: WordIndex do
              if !isundefined(ram[r.page][k][i]) then
                error "page freed with an unread hit";
              endif;
            endfor;
          endfor;
        endif;
        if r.frame_end then
          if words_read != entry[r.slot].count then
            error "frame does not hold every accepted hit";
          endif;
          undefine words_read;
        endif;
      endalias;
    endif;
    for k: Lane do
      alias w: write[WRITE_DEPTH][k] do
        if !isundefined(w.page) then
          if !isundefined(ram[w.page][k][w.index]) then
            error "write over a stored word";
          endif;
          ram[w.page][k][w.index] := w.id;
        endif;
      endalias;
    endfor;
    for i := WRITE_DEPTH to 2 by -1 do
      write[i] := write[i-1];
    endfor;
    undefine write[1];

    -- sequencer: start a complete bunch and issue one beat
    undefine next_read;
    undefine next_page_free;
    undefine next_slot_free;
    -- The completion register lags the slot by a cycle, and a bunch without
    -- a page frees its slot at the next edge, so the slot must still be open.
    if !reader.busy & complete_q
       & (entry[ring(oldest)].state = Open | BUG_MODE = 9) then
      s := ring(oldest);
      if BUG_MODE = 5 & complete(ring(next_place(oldest))) then
        s := ring(next_place(oldest));
      endif;
      if !isundefined(last_out) then
        if order(entry[s].id, last_out) != Newer then
          error "bunches leave out of order";
        endif;
      endif;
      last_out := entry[s].id;
      entry[s].state := Reading;
      words_read := 0;
      if isundefined(entry[s].head) then
        if entry[s].count != 0 then
          error "hits counted in a bunch without a page";
        endif;
        undefine words_read;
        next_slot_free := s;
      else
        reader.busy := true;
        reader.slot := s;
        reader.page := entry[s].head;
        reader.beat := 0;
        reader.passed[0] := false;
        reader.passed[1] := false;
      endif;
    endif;
    if reader.busy then
      s := reader.slot;
      next_read.slot := s;
      next_read.page := reader.page;
      next_read.beat := reader.beat;
      beats := 0;
      for k: Lane do
        next_read.lanes[k] := reader.beat < half_words(k);
        if half_words(k) > beats then
          beats := half_words(k);
        endif;
      endfor;
      if beats = 0 then
        error "empty page in a chain";
      endif;
      next_read.page_end := reader.beat + 1 = beats;
      next_read.frame_end := next_read.page_end & reader.page = entry[s].last;
      if next_read.page_end | (BUG_MODE = 4 & reader.beat = 0) then
        next_page_free := reader.page;
      endif;
      if next_read.page_end then
        for k: Lane do
          if reader.page = entry[s].tail[k] then
            reader.passed[k] := true;
          endif;
        endfor;
        if next_read.frame_end then
          next_slot_free := s;
          undefine reader;
          reader.busy := false;
        else
          reader.page := link[reader.page];
          reader.beat := 0;
        endif;
      else
        reader.beat := reader.beat + 1;
      endif;
    endif;

    -- join: take the tokens
    for g: Group do
      if !isundefined(token[g]) then
        switch token[g]
        case Pass:
          if entry[ring(join_place[g])].state != Open then
            error "token for a slot that is not open";
          endif;
          join_place[g] := next_place(join_place[g]);
        case Leave:
          if BUG_MODE != 7 then
            member[g] := false;
            undefine join_place[g];
          endif;
        endswitch;
      endif;
    endfor;

    -- allocator: lane choice
    -- A single hit goes to its bunch's lagging half. Two hits of different
    -- bunches take their lagging halves, and when both lag on one lane the
    -- bunch that lags further takes it, bus 0 on a tie.
    undefine hit;
    if !isundefined(bus[0].slot) & !isundefined(bus[1].slot) then
      further := false;
      alias first: entry[bus[0].slot]; second: entry[bus[1].slot] do
        if bus[0].slot = bus[1].slot then
          swap := false;
        elsif first.lag != second.lag | BUG_MODE = 8 then
          swap := first.lag = 1 & second.lag = 0;
        elsif second.margin > first.margin then
          further := true;
          swap := second.lag = 0;
        else
          swap := first.lag = 1;
        endif;
      endalias;
      if further then
        cover "bus 1 lags further and takes the lane" true;
      endif;
      if swap then
        cover "granted hits swap lanes" true;
        hit[0] := bus[1];
        hit[1] := bus[0];
      else
        hit[0] := bus[0];
        hit[1] := bus[1];
      endif;
    else
      for b: Lane do
        if !isundefined(bus[b].slot) then
          hit[entry[bus[b].slot].lag] := bus[b];
        endif;
      endfor;
    endif;

    -- allocator: lane 0 first, then lane 1 with lane 0's update in view
    -- Lane 0 searches the map from the lowest page and lane 1 from the
    -- highest. Two lanes of one bunch that both need a page share the one
    -- that lane 0 takes, and when lane 0 took the only free page for another
    -- bunch, lane 1's hit is dropped.
    candidate[0] := lowest_free();
    candidate[1] := highest_free();
    taken := PAGES;
    for t: Slot do
      for k: Lane do
        written[t][k] := false;
      endfor;
    endfor;
    for k: Lane do
      if !isundefined(hit[k].slot) then
        s := hit[k].slot;
        if entry[s].state != Open then
          error "hit for a slot that is not open";
        endif;
        if k = 1 & written[s][0] & taken != PAGES & entry[s].fill[1] = HALF_WORDS then
          cover "two lanes of one bunch share a new page" true;
        endif;
        if entry[s].count >= TRUNCATION then
          cover "hit truncated" true;
        elsif !needs_page(s, k) then
          store_hit(s, k, hit[k].id, PAGES);
          written[s][k] := true;
        elsif k = 1 & taken = candidate[1] & taken != PAGES & BUG_MODE != 1 then
          cover "last free page wanted by both lanes" true;
          if BUG_MODE = 6 then
            entry[s].count := entry[s].count + 1;
          endif;
        elsif candidate[k] != PAGES then
          if BUG_MODE = 1 then
            page_free[candidate[k]] := true;
          endif;
          taken := candidate[k];
          store_hit(s, k, hit[k].id, candidate[k]);
          written[s][k] := true;
        elsif BUG_MODE = 6 then
          entry[s].count := entry[s].count + 1;
        endif;
      endif;
    endfor;

    -- allocator: lagging half and its margin, for bunches written on one lane
    for t: Slot do
      if written[t][0] != written[t][1] then
        alias e: entry[t] do
          if BUG_MODE = 8 then
            e.lag := written[t][0] ? 1 : 0;
          elsif written[t][e.lag] then
            if e.margin = 0 then
              e.lag := 1 - e.lag;
              e.margin := 1;
            else
              e.margin := e.margin - 1;
            endif;
          else
            e.margin := e.margin + 1;
          endif;
        endalias;
      endif;
    endfor;

    -- pop stage: disable, compare with the slot, open, pop
    for g: Group do
      undefine next_token[g];
    endfor;
    if disable != GROUPS then
      if !isundefined(bus[0].slot) then
        cover "group disabled with a hit in the lane registers" true;
      endif;
      enabled[disable] := false;
      disable_armed := false;
      undefine source[disable];
      undefine word_place[disable];
      next_token[disable] := Leave;
    endif;
    undefine next_bus;
    requests := 0;
    for t: Slot do
      opened[t] := false;
    endfor;
    for g: Group do
      if enabled[g] & input[g] != Quiet
         & (distance(oldest, word_place[g]) < SLOTS
            | (BUG_MODE = 2 & distance(oldest, word_place[g]) = SLOTS
               & entry[ring(oldest)].state = Reading)) then
        s := ring(word_place[g]);
        if entry[s].state = Reading then
          error "word for a slot being read";
        endif;
        if entry[s].state = Free then
          order_now := Same;
        else
          order_now := order(source[g].id, entry[s].id);
        endif;

        -- Of two groups that find one slot free in a cycle, the lower one
        -- opens it and the other waits a cycle.
        if !opened[s] then
          if entry[s].state = Free then
            undefine entry[s];
            entry[s].state := Open;
            entry[s].id := source[g].id;
            entry[s].count := 0;
            entry[s].lag := 0;
            entry[s].margin := 0;
            opened[s] := true;
          endif;

          switch order_now
          case Same:
            if input[g] = SendHit then
              next_bus[requests].slot := s;
              next_bus[requests].id := source[g].id;
              requests := requests + 1;
              source[g].hits := source[g].hits + 1;
            else
              next_token[g] := Pass;
              word_place[g] := next_place(word_place[g]);
              source[g].id := (source[g].id + 1) % ID_RANGE;
              source[g].hits := 0;
            endif;
          case Older:
            if input[g] = SendHit then
              source[g].hits := source[g].hits + 1;
            else
              source[g].id := (source[g].id + 1) % ID_RANGE;
              source[g].hits := 0;
            endif;
          case Newer:
            next_token[g] := Pass;
            word_place[g] := next_place(word_place[g]);
          endswitch;
        endif;
      endif;
    endfor;

    -- frees registered last cycle
    if !isundefined(page_to_free) then
      if page_free[page_to_free] then
        error "page freed twice";
      endif;
      for k: Lane do
        for i: WordIndex do
          if !isundefined(ram[page_to_free][k][i]) then
            error "page freed with an unread hit";
          endif;
        endfor;
      endfor;
      page_free[page_to_free] := true;
      undefine link[page_to_free];
    endif;
    if !isundefined(slot_to_free) then
      if entry[slot_to_free].state != Reading then
        error "slot free for a slot not being read";
      endif;
      undefine entry[slot_to_free];
      entry[slot_to_free].state := Free;
      if slot_to_free = ring(oldest) then
        oldest := next_place(oldest);
      endif;
    endif;

    -- clock the registers
    read := next_read;
    undefine page_to_free;
    if !isundefined(next_page_free) then
      page_to_free := next_page_free;
    endif;
    undefine slot_to_free;
    if !isundefined(next_slot_free) then
      slot_to_free := next_slot_free;
    endif;
    complete_q := next_complete;
    token := next_token;
    bus := next_bus;
    normalize();
  end;
endruleset;

-- Properties

invariant "each page is free or in exactly one chain"
  ownership_holds();

invariant "pointers stay in the window"
  forall g: Group do
    (!enabled[g]
     | distance(oldest, word_place[g]) <= SLOTS)
    & (!member[g] | isundefined(join_place[g]) | !enabled[g]
       | distance(oldest, join_place[g]) <= distance(oldest, word_place[g]))
  endforall;

invariant "the halves of a bunch differ by at most two words"
  forall s: Slot do
    entry[s].state != Open | isundefined(entry[s].head)
    | (half_count(s, 0) <= half_count(s, 1) + 2
       & half_count(s, 1) <= half_count(s, 0) + 2)
  endforall;

invariant "bunch IDs in flight span less than half the range"
  forall g: Group do
    !enabled[g]
    | forall s: Slot do
        entry[s].state = Free
        | signed_offset(source[g].id) - signed_offset(entry[s].id) < ID_RANGE / 2
      endforall
  endforall;

-- Bunches complete in ring order, so it is enough that the oldest one can.
liveness "every opened bunch can complete"
  entry[ring(oldest)].state != Open;
