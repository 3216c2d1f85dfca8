-- Own orders and their answers, message by message, against a ledger by price

const
  TAGS: 3;
  BOOKS: 1;
  PRICES: 3;
  MAX_QUANTITY: 1;
  MAX_RESTING: 2;
  MAX_FLIGHT: TAGS * MAX_QUANTITY;
  CHANNEL: 2;

  -- The gateway sends a tag again only once the block has accepted the
  -- answer to its previous order. With false it may do so as soon as the
  -- exchange session has sent that answer.
  REUSE_AFTER_ACCEPT: true;

  -- A repeated or unknown answer reaches the block only while its tag is
  -- free. With false a repeat may follow the answer on the channel.
  REPEAT_WHILE_FREE: true;

type
  tag_t: scalarset(TAGS);
  book_t: scalarset(BOOKS);
  price_t: scalarset(PRICES);
  slot_t: 0..1;
  slot_or_none_t: -1..1;
  quantity_t: -1..MAX_QUANTITY;
  resting_t: 0..MAX_RESTING;
  flight_t: 0..MAX_FLIGHT;
  count_t: 0..CHANNEL;

  order_t: record
    book: book_t;
    price: price_t;
    quantity: quantity_t;
    tracked: boolean;
  end;

  slot_entry_t: record
    price: price_t;
    resting: resting_t;
    flight: flight_t;
  end;

  journal_entry_t: record
    in_use: boolean;
    order: order_t;
  end;

  -- genuine and order are ghost fields: the exchange's answer to the order
  -- that it holds under this tag
  answer_t: record
    tag: tag_t;
    reject: boolean;
    genuine: boolean;
    order: order_t;
  end;

var
  slots: array [book_t] of array [slot_t] of slot_entry_t;
  journal: array [tag_t] of journal_entry_t;

  exchange_live: array [tag_t] of boolean;
  exchange_order: array [tag_t] of order_t;
  gateway_busy: array [tag_t] of boolean;
  channel: array [count_t] of answer_t;
  channel_count: count_t;

  ledger_resting: array [book_t] of array [price_t] of resting_t;
  ledger_flight: array [book_t] of array [price_t] of flight_t;

-- Slot helpers

function slot_free(b: book_t; s: slot_t): boolean;
begin
  return slots[b][s].resting = 0 & slots[b][s].flight = 0;
end;

function live_slot(b: book_t; p: price_t): slot_or_none_t;
begin
  for s: slot_t do
    if !slot_free(b, s) then
      if slots[b][s].price = p then
        return s;
      endif;
    endif;
  endfor;
  return -1;
end;

function lowest_free_slot(b: book_t): slot_or_none_t;
begin
  for s: slot_t do
    if slot_free(b, s) then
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

-- Block: own order

procedure block_order(t: tag_t; b: book_t; p: price_t; q: quantity_t);
var s: slot_or_none_t;
begin
  -- tag in use: dropped and counted
  if journal[t].in_use then
    return;
  endif;

  s := live_slot(b, p);
  if s = -1 & q > 0 then
    s := lowest_free_slot(b);
    if s != -1 then
      slots[b][s].price := p;
    endif;
  endif;

  journal[t].in_use := true;
  journal[t].order.book := b;
  journal[t].order.price := p;
  journal[t].order.quantity := q;
  journal[t].order.tracked := s != -1;

  if s != -1 & q > 0 then
    if slots[b][s].flight + q > MAX_FLIGHT then
      error "in-flight quantity out of range";
    endif;
    slots[b][s].flight := slots[b][s].flight + q;
  endif;
end;

-- Block: acknowledge or reject

procedure block_answer(t: tag_t; reject: boolean);
var s: slot_or_none_t;
var o: order_t;
begin
  -- free tag: dropped and counted
  if !journal[t].in_use then
    return;
  endif;

  o := journal[t].order;
  if o.tracked then
    s := live_slot(o.book, o.price);
    if s = -1 then
      if o.quantity > 0 then
        error "in-flight order found no slot";
      endif;
    else
      if o.quantity > 0 then
        if slots[o.book][s].flight < o.quantity then
          error "in-flight quantity would go negative";
        endif;
        slots[o.book][s].flight := slots[o.book][s].flight - o.quantity;
        if !reject then
          slots[o.book][s].resting := add_resting(slots[o.book][s].resting, o.quantity);
        endif;
      elsif !reject then
        slots[o.book][s].resting := add_resting(slots[o.book][s].resting, o.quantity);
      endif;
      if slot_free(o.book, s) then
        undefine slots[o.book][s].price;
      endif;
    endif;
  endif;

  undefine journal[t].order;
  journal[t].in_use := false;
end;

-- Ledger by price

function ledger_holds(b: book_t; p: price_t): boolean;
begin
  return ledger_resting[b][p] > 0 | ledger_flight[b][p] > 0;
end;

function ledger_prices(b: book_t): 0..PRICES;
var n: 0..PRICES;
begin
  n := 0;
  for p: price_t do
    if ledger_holds(b, p) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

procedure ledger_order(t: tag_t; b: book_t; p: price_t; q: quantity_t);
begin
  exchange_order[t].book := b;
  exchange_order[t].price := p;
  exchange_order[t].quantity := q;
  exchange_order[t].tracked := ledger_holds(b, p) | (q > 0 & ledger_prices(b) < 2);
  if exchange_order[t].tracked & q > 0 then
    ledger_flight[b][p] := ledger_flight[b][p] + q;
  endif;
end;

procedure ledger_answer(o: order_t; reject: boolean);
begin
  if o.tracked then
    if o.quantity > 0 then
      ledger_flight[o.book][o.price] := ledger_flight[o.book][o.price] - o.quantity;
    endif;
    if !reject then
      ledger_resting[o.book][o.price] := add_resting(ledger_resting[o.book][o.price], o.quantity);
    endif;
  endif;
end;

-- Answer channel

procedure push_answer(t: tag_t; reject: boolean; genuine: boolean);
begin
  channel[channel_count].tag := t;
  channel[channel_count].reject := reject;
  channel[channel_count].genuine := genuine;
  if genuine then
    channel[channel_count].order := exchange_order[t];
  endif;
  channel_count := channel_count + 1;
end;

function answer_on_channel(t: tag_t): boolean;
begin
  for i: count_t do
    if i < channel_count then
      if channel[i].tag = t & channel[i].genuine then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

startstate
begin
  for b: book_t do
    for s: slot_t do
      undefine slots[b][s].price;
      slots[b][s].resting := 0;
      slots[b][s].flight := 0;
    endfor;
    for p: price_t do
      ledger_resting[b][p] := 0;
      ledger_flight[b][p] := 0;
    endfor;
  endfor;
  for t: tag_t do
    journal[t].in_use := false;
    undefine journal[t].order;
    exchange_live[t] := false;
    undefine exchange_order[t];
    gateway_busy[t] := false;
  endfor;
  undefine channel;
  channel_count := 0;
end;

-- Gateway: new order

ruleset t: tag_t; b: book_t; p: price_t; q: quantity_t do
  rule "gateway sends an own order"
    !gateway_busy[t]
  ==>
  begin
    gateway_busy[t] := true;
    exchange_live[t] := true;
    ledger_order(t, b, p, q);
    block_order(t, b, p, q);
  end;
endruleset;

-- Gateway: repeated order on a tag in use (the exchange never sees it)

ruleset t: tag_t; b: book_t; p: price_t; q: quantity_t do
  rule "own order on a tag in use"
    journal[t].in_use
  ==>
  begin
    block_order(t, b, p, q);
  end;
endruleset;

-- Exchange session: answer

ruleset t: tag_t; reject: boolean do
  rule "exchange answers an order"
    exchange_live[t] & channel_count < CHANNEL
  ==>
  begin
    push_answer(t, reject, true);
    exchange_live[t] := false;
    undefine exchange_order[t];
    if !REUSE_AFTER_ACCEPT then
      gateway_busy[t] := false;
    endif;
  end;
endruleset;

-- Block: accept the oldest answer

rule "block accepts an answer"
  channel_count > 0
==>
var a: answer_t;
begin
  a := channel[0];
  for i: count_t do
    if i + 1 < channel_count then
      channel[i] := channel[i + 1];
    endif;
  endfor;
  channel_count := channel_count - 1;
  undefine channel[channel_count];

  block_answer(a.tag, a.reject);
  if a.genuine then
    ledger_answer(a.order, a.reject);
    if REUSE_AFTER_ACCEPT then
      gateway_busy[a.tag] := false;
    endif;
  endif;
end;

-- Repeated or unknown answer

ruleset t: tag_t; reject: boolean do
  rule "repeated answer on a free tag"
    REPEAT_WHILE_FREE & !journal[t].in_use
  ==>
  begin
    block_answer(t, reject);
  end;

  rule "repeated answer behind the answer"
    !REPEAT_WHILE_FREE & !exchange_live[t] & channel_count < CHANNEL
  ==>
  begin
    push_answer(t, reject, false);
  end;
endruleset;

-- Books against the ledger

invariant "own books equal the ledger"
  forall b: book_t do
    forall p: price_t do
      (live_slot(b, p) = -1
        -> (ledger_resting[b][p] = 0 & ledger_flight[b][p] = 0))
      &
      (live_slot(b, p) != -1
        -> (slots[b][live_slot(b, p)].resting = ledger_resting[b][p]
            & slots[b][live_slot(b, p)].flight = ledger_flight[b][p]))
    endforall
  endforall;

invariant "one live slot per price"
  forall b: book_t do
    !(!slot_free(b, 0) & !slot_free(b, 1) & slots[b][0].price = slots[b][1].price)
  endforall;

-- Tags against the exchange

invariant "journal holds exactly the outstanding orders"
  forall t: tag_t do
    (journal[t].in_use = (exchange_live[t] | answer_on_channel(t)))
    &
    (exchange_live[t] -> journal[t].order = exchange_order[t])
  endforall;

invariant "answer on the channel belongs to the journal entry"
  forall i: count_t do
    (i < channel_count & channel[i].genuine)
      -> (journal[channel[i].tag].in_use
          & journal[channel[i].tag].order = channel[i].order)
  endforall;

liveness "every tag comes back"
  forall t: tag_t do
    !journal[t].in_use & !gateway_busy[t]
  endforall;

-- Cases that the search must reach

cover "order at a third price is untracked"
  exists t: tag_t do
    journal[t].in_use & !journal[t].order.tracked & journal[t].order.quantity > 0
  endexists;

cover "tracked order in the second slot"
  exists t: tag_t do
    journal[t].in_use & journal[t].order.tracked & journal[t].order.quantity > 0
    & live_slot(journal[t].order.book, journal[t].order.price) = 1
  endexists;
