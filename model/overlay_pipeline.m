-- Overlay pipeline, one rule firing per clk_core edge

const
  TAGS: 2;
  BOOKS: 2;
  PRICES: 2;
  MAX_RESTING: 1;
  MAX_FLIGHT: TAGS;
  DEPTH: 1;
  FIFO_DEPTH: 2 * DEPTH;

  -- Arrivals in one run
  ORDERS: 2;
  ANSWERS: 2;
  UPDATES: 1;
  CHECK_DRAIN: true;

  -- Planted faults. make model sets each one to false and expects the
  -- search to stop on it.
  FORWARD_BOOK: true;
  TAG_STALL: true;
  ACK_FIRST_ON_TIE: true;

type
  tag_t: scalarset(TAGS);
  book_t: scalarset(BOOKS);
  price_t: scalarset(PRICES);
  slot_index_t: 0..1;
  slot_or_none_t: -1..1;
  quantity_t: -1..1;
  resting_t: 0..MAX_RESTING;
  flight_t: 0..MAX_FLIGHT;
  depth_t: 0..DEPTH;
  fifo_count_t: 0..FIFO_DEPTH;

  kind_t: enum { NONE, MD, OE, ACK, REJ };
  port_t: enum { OE_PORT, ACK_PORT };

  slot_t: record
    price: price_t;
    resting: resting_t;
    flight: flight_t;
  end;

  word_t: array [slot_index_t] of slot_t;

  journal_entry_t: record
    in_use: boolean;
    book: book_t;
    price: price_t;
    quantity: quantity_t;
    tracked: boolean;
  end;

  -- Fields are defined only where the kind and stage use them. The word
  -- holds the read data at edge 2, the word after forwarding at edge 3 and
  -- the new word at edge 4. An answer carries the order that acceptance
  -- order gives until its lookup, and the journal's copy after it.
  event_t: record
    kind: kind_t;
    tag: tag_t;
    book: book_t;
    price: price_t;
    quantity: quantity_t;
    tracked: boolean;
    expect_drop: boolean;
    forward: boolean;
    word: word_t;
  end;

  lookup_t: record
    event: event_t;
    entry: journal_entry_t;
  end;

  tag_state_t: record
    in_use: boolean;
    book: book_t;
    price: price_t;
    quantity: quantity_t;
  end;

var
  phase: 0..1;

  -- skid buffers, with a flag for the entry that the coming edge accepts
  md_new: boolean;
  orders_left: 0..ORDERS;
  answers_left: 0..ANSWERS;
  updates_left: 0..UPDATES;
  oe_new: boolean;
  ack_new: boolean;
  md_queue: array [0..DEPTH-1] of event_t;
  md_count: depth_t;
  oe_queue: array [0..DEPTH-1] of event_t;
  oe_count: depth_t;
  ack_queue: array [0..DEPTH-1] of event_t;
  ack_count: depth_t;
  order_fifo: array [0..FIFO_DEPTH-1] of port_t;
  order_count: fifo_count_t;

  -- tag unit and pipeline
  lookup: lookup_t;
  tag_out: event_t;
  stage1: event_t;
  stage2: event_t;
  stage3: event_t;
  stage4: event_t;

  -- tables
  own: array [book_t] of word_t;
  journal: array [tag_t] of journal_entry_t;

  -- reference: tags in acceptance order, books in issue order
  expected_tag: array [tag_t] of tag_state_t;
  expected_own: array [book_t] of word_t;
  expected_tracked: array [tag_t] of boolean;

-- Book word helpers

function slot_free(w: word_t; s: slot_index_t): boolean;
begin
  return w[s].resting = 0 & w[s].flight = 0;
end;

function live_slot(w: word_t; p: price_t): slot_or_none_t;
begin
  for s: slot_index_t do
    if !slot_free(w, s) then
      if w[s].price = p then
        return s;
      endif;
    endif;
  endfor;
  return -1;
end;

function lowest_free_slot(w: word_t): slot_or_none_t;
begin
  for s: slot_index_t do
    if slot_free(w, s) then
      return s;
    endif;
  endfor;
  return -1;
end;

function add_resting(r: resting_t; q: quantity_t): resting_t;
begin
  if r + q > MAX_RESTING then
    return MAX_RESTING;
  elsif r + q < 0 then
    return 0;
  else
    return r + q;
  endif;
end;

function touches_tag(e: event_t): boolean;
begin
  return e.kind = OE | e.kind = ACK | e.kind = REJ;
end;

-- New own-book word of one event

procedure apply_event(var w: word_t; var e: event_t);
var s: slot_or_none_t;
begin
  if e.kind = OE then
    s := live_slot(w, e.price);
    if s = -1 & e.quantity > 0 then
      s := lowest_free_slot(w);
      if s != -1 then
        w[s].price := e.price;
      endif;
    endif;
    e.tracked := s != -1;
    if s != -1 & e.quantity > 0 then
      if w[s].flight + e.quantity > MAX_FLIGHT then
        error "in-flight quantity out of range";
      endif;
      w[s].flight := w[s].flight + e.quantity;
    endif;

  elsif (e.kind = ACK | e.kind = REJ) & e.tracked then
    s := live_slot(w, e.price);
    if s = -1 then
      if e.quantity > 0 then
        error "in-flight order found no slot";
      endif;
    else
      if e.quantity > 0 then
        if w[s].flight < e.quantity then
          error "in-flight quantity would go negative";
        endif;
        w[s].flight := w[s].flight - e.quantity;
      endif;
      if e.kind = ACK then
        w[s].resting := add_resting(w[s].resting, e.quantity);
      endif;
      if slot_free(w, s) then
        undefine w[s].price;
      endif;
    endif;
  endif;
end;

-- Reference tag state, applied in acceptance order. Each accepted event
-- carries its expected outcome, and an answer the order that it must act on.

procedure expect_tag(var e: event_t);
var t: tag_t;
begin
  t := e.tag;
  if e.kind = OE then
    e.expect_drop := expected_tag[t].in_use;
    if !e.expect_drop then
      expected_tag[t].in_use := true;
      expected_tag[t].book := e.book;
      expected_tag[t].price := e.price;
      expected_tag[t].quantity := e.quantity;
    endif;
  else
    e.expect_drop := !expected_tag[t].in_use;
    if !e.expect_drop then
      e.book := expected_tag[t].book;
      e.price := expected_tag[t].price;
      e.quantity := expected_tag[t].quantity;
      undefine expected_tag[t];
      expected_tag[t].in_use := false;
    endif;
  endif;
end;

procedure check_tag(l: lookup_t; dropped: boolean);
begin
  if dropped != l.event.expect_drop then
    error "tag outcome differs from acceptance order";
  endif;
  if l.event.kind != OE & !dropped then
    if l.entry.book != l.event.book
       | l.entry.price != l.event.price
       | l.entry.quantity != l.event.quantity then
      error "answer acts on another order";
    endif;
  endif;
end;

-- Reference books in issue order, checked where the event has its word

procedure expect_books(event: event_t);
var w: word_t;
var e: event_t;
begin
  e := event;
  if e.word != expected_own[e.book] then
    error "event sees another own-book word than issue order gives";
  endif;
  if (e.kind = ACK | e.kind = REJ) & e.tracked != expected_tracked[e.tag] then
    error "answer carries another tracked flag than its order";
  endif;

  w := expected_own[e.book];
  apply_event(w, e);
  expected_own[e.book] := w;
  if e.kind = MD then
    -- no own-book change
  elsif e.kind = OE then
    expected_tracked[e.tag] := e.tracked;
  else
    undefine expected_tracked[e.tag];
  endif;
end;

-- One rising edge of clk_core

procedure clock_edge(market_first: boolean);
var next1: event_t;
var next2: event_t;
var next3: event_t;
var next4: event_t;
var issued_tag_out: boolean;
var dropped: boolean;
var t: tag_t;
var stall: boolean;
var take_oe: boolean;
var take_ack: boolean;
begin
  -- edge 5: own books and journal written
  if touches_tag(stage4) then
    if stage1.kind != NONE then
      error "own-book write and read on one edge";
    endif;
    own[stage4.book] := stage4.word;
    t := stage4.tag;
    if stage4.kind = OE then
      journal[t].in_use := true;
      journal[t].book := stage4.book;
      journal[t].price := stage4.price;
      journal[t].quantity := stage4.quantity;
      journal[t].tracked := stage4.tracked;
    else
      undefine journal[t];
      journal[t].in_use := false;
    endif;
  endif;

  -- edge 4: new own-book word
  next4 := stage3;
  if stage3.kind != NONE then
    apply_event(next4.word, next4);
    undefine next4.forward;
  endif;

  -- edge 3: read data registered, forwarded from the event two cycles ahead
  next3 := stage2;
  if stage2.kind != NONE then
    if FORWARD_BOOK & stage2.forward then
      next3.word := stage4.word;
    endif;
    expect_books(next3);
  endif;

  -- edge 2: own books read
  next2 := stage1;
  if stage1.kind != NONE then
    next2.word := own[stage1.book];
  endif;

  -- edge 1: issue on phase 0
  undefine next1;
  next1.kind := NONE;
  issued_tag_out := false;
  if phase = 0 then
    if md_count > 0 & !md_new & (market_first | tag_out.kind = NONE) then
      next1 := md_queue[0];
      for i: 0..DEPTH-1 do
        if i + 1 < md_count then
          md_queue[i] := md_queue[i + 1];
        endif;
      endfor;
      md_count := md_count - 1;
      undefine md_queue[md_count];
      md_queue[md_count].kind := NONE;
    elsif tag_out.kind != NONE then
      next1 := tag_out;
      issued_tag_out := true;
    endif;
    if next1.kind != NONE then
      next1.forward := stage2.kind != NONE & stage2.book = next1.book;
    endif;
  endif;

  -- tag unit: lookup result registered
  if issued_tag_out then
    undefine tag_out;
    tag_out.kind := NONE;
  endif;
  if lookup.event.kind != NONE & tag_out.kind = NONE then
    if lookup.event.kind = OE then
      dropped := lookup.entry.in_use;
    else
      dropped := !lookup.entry.in_use;
    endif;
    check_tag(lookup, dropped);
    if !dropped then
      tag_out := lookup.event;
      undefine tag_out.expect_drop;
      if lookup.event.kind != OE then
        tag_out.book := lookup.entry.book;
        tag_out.price := lookup.entry.price;
        tag_out.quantity := lookup.entry.quantity;
        tag_out.tracked := lookup.entry.tracked;
      endif;
    endif;
    undefine lookup;
    lookup.event.kind := NONE;
  endif;

  -- tag unit: journal lookup starts on phase 1
  if phase = 1 & lookup.event.kind = NONE & order_count > 0 then
    if order_fifo[0] = OE_PORT then
      t := oe_queue[0].tag;
    else
      t := ack_queue[0].tag;
    endif;
    -- Only one lookup is in flight, so the lookup register needs no compare.
    stall := (touches_tag(tag_out) & tag_out.tag = t)
           | (touches_tag(stage1) & stage1.tag = t)
           | (touches_tag(stage2) & stage2.tag = t)
           | (touches_tag(stage3) & stage3.tag = t)
           | (touches_tag(stage4) & stage4.tag = t);
    if !(TAG_STALL & stall) then
      if order_fifo[0] = OE_PORT then
        lookup.event := oe_queue[0];
        for i: 0..DEPTH-1 do
          if i + 1 < oe_count then
            oe_queue[i] := oe_queue[i + 1];
          endif;
        endfor;
        oe_count := oe_count - 1;
        undefine oe_queue[oe_count];
        oe_queue[oe_count].kind := NONE;
      else
        lookup.event := ack_queue[0];
        for i: 0..DEPTH-1 do
          if i + 1 < ack_count then
            ack_queue[i] := ack_queue[i + 1];
          endif;
        endfor;
        ack_count := ack_count - 1;
        undefine ack_queue[ack_count];
        ack_queue[ack_count].kind := NONE;
      endif;
      lookup.entry := journal[t];
      for i: 0..FIFO_DEPTH-1 do
        if i + 1 < order_count then
          order_fifo[i] := order_fifo[i + 1];
        endif;
      endfor;
      order_count := order_count - 1;
      undefine order_fifo[order_count];
    endif;
  endif;

  -- edge 0: ports accept, and the order of acceptance is kept
  take_oe := oe_new;
  take_ack := ack_new;
  if take_ack then
    expect_tag(ack_queue[ack_count - 1]);
  endif;
  if take_oe then
    expect_tag(oe_queue[oe_count - 1]);
  endif;
  if take_ack & (ACK_FIRST_ON_TIE | !take_oe) then
    order_fifo[order_count] := ACK_PORT;
    order_count := order_count + 1;
  endif;
  if take_oe then
    order_fifo[order_count] := OE_PORT;
    order_count := order_count + 1;
  endif;
  if take_ack & !ACK_FIRST_ON_TIE & take_oe then
    order_fifo[order_count] := ACK_PORT;
    order_count := order_count + 1;
  endif;
  md_new := false;
  oe_new := false;
  ack_new := false;

  stage1 := next1;
  stage2 := next2;
  stage3 := next3;
  stage4 := next4;
  phase := 1 - phase;
end;

function empty_event(): event_t;
var e: event_t;
begin
  undefine e;
  e.kind := NONE;
  return e;
end;

startstate
begin
  phase := 0;
  md_new := false;
  oe_new := false;
  ack_new := false;
  orders_left := ORDERS;
  answers_left := ANSWERS;
  updates_left := UPDATES;
  for i: 0..DEPTH-1 do
    md_queue[i] := empty_event();
    oe_queue[i] := empty_event();
    ack_queue[i] := empty_event();
  endfor;
  md_count := 0;
  oe_count := 0;
  ack_count := 0;
  undefine order_fifo;
  order_count := 0;
  undefine lookup;
  lookup.event.kind := NONE;
  tag_out := empty_event();
  stage1 := empty_event();
  stage2 := empty_event();
  stage3 := empty_event();
  stage4 := empty_event();
  for b: book_t do
    for s: slot_index_t do
      undefine own[b][s].price;
      own[b][s].resting := 0;
      own[b][s].flight := 0;
    endfor;
    expected_own[b] := own[b];
  endfor;
  for t: tag_t do
    undefine journal[t];
    journal[t].in_use := false;
    undefine expected_tag[t];
    expected_tag[t].in_use := false;
    undefine expected_tracked[t];
  endfor;
end;

-- Sources: at most one transfer a port and edge

ruleset b: book_t do
  rule "market update arrives"
    !md_new & md_count < DEPTH & updates_left > 0
  ==>
  begin
    updates_left := updates_left - 1;
    md_queue[md_count].kind := MD;
    md_queue[md_count].book := b;
    md_count := md_count + 1;
    md_new := true;
  end;
endruleset;

ruleset t: tag_t; b: book_t; p: price_t; q: quantity_t do
  rule "own order arrives"
    !oe_new & oe_count < DEPTH & q != 0 & orders_left > 0
  ==>
  begin
    orders_left := orders_left - 1;
    oe_queue[oe_count].kind := OE;
    oe_queue[oe_count].tag := t;
    oe_queue[oe_count].book := b;
    oe_queue[oe_count].price := p;
    oe_queue[oe_count].quantity := q;
    oe_count := oe_count + 1;
    oe_new := true;
  end;
endruleset;

ruleset t: tag_t; reject: boolean do
  rule "answer arrives"
    !ack_new & ack_count < DEPTH & answers_left > 0
  ==>
  begin
    answers_left := answers_left - 1;
    ack_queue[ack_count].kind := (reject ? REJ : ACK);
    ack_queue[ack_count].tag := t;
    ack_count := ack_count + 1;
    ack_new := true;
  end;
endruleset;

-- The arbiter's choice is left open, which covers round-robin order

ruleset market_first: boolean do
  rule "clock edge"
    true
  ==>
  begin
    clock_edge(market_first);
  end;
endruleset;

liveness "pipeline drains"
  !CHECK_DRAIN
  | (md_count = 0 & oe_count = 0 & ack_count = 0
     & lookup.event.kind = NONE & tag_out.kind = NONE
     & stage1.kind = NONE & stage2.kind = NONE & stage3.kind = NONE & stage4.kind = NONE);

-- Cases that the search must reach

cover "answer looked up while a new order on its tag and another leg waits"
  lookup.event.kind = ACK & lookup.entry.in_use & oe_count > 0
  & oe_queue[0].tag = lookup.event.tag & oe_queue[0].book != lookup.entry.book;

cover "forwarded word differs from the word read"
  stage2.kind != NONE & stage2.forward & stage4.kind != NONE & stage4.word != stage2.word;

cover "answer waits in the tag stall"
  phase = 1 & lookup.event.kind = NONE & order_count > 0 & order_fifo[0] = ACK_PORT
  & (stage1.kind = OE & stage1.tag = ack_queue[0].tag
     | stage3.kind = OE & stage3.tag = ack_queue[0].tag);

cover "own order and answer accepted on one edge"
  oe_new & ack_new;
