-- SIZES
const
  PORTS: 2;
  PACKETS: 2;                -- packets each link partner sends
  MAX_WORDS: 3;              -- longest packet, words
  WINDOW: 2;                 -- credit window and receive FIFO, words
  FCT_WORDS: 1;              -- words granted by one FCT
  FCT_WAIT: 1;               -- words sent while an FCT waits before it goes alone
  PAGES: 4;
  PAGE_WORDS: 2;
  PAGE_CAP: 2;
  HOLD_BACK: 1;              -- pages kept for inputs writing a queue's head packet
  MAX_LEN: 3;                -- length limit, words
  WIRE: 8;                   -- N-chars in flight on one direction of a link
  QDEPTH: 4;                 -- packets one output queue can hold
  RESETS: 1;                 -- switch resets in one run
  LANE_DROPS: 1;             -- lane losses in one run, both partners together
  SCENARIO: 0;               -- packets the partners send, see start state

-- RULE CHOICES
-- SPONTANEOUS_LINK_UP true: the partner sends LINK_UP by itself when its lane
-- returns and the switch takes it like the answer to a RESTART. false: the
-- partner sends LINK_UP only to answer a RESTART, and the switch sends
-- RESTART again after a quiet time while the answers say the lane is down.
  SPONTANEOUS_LINK_UP: false;
-- CREDIT_ON_DROP false returns credit only for words written to the buffer.
  CREDIT_ON_DROP: true;

type
  port_t: 0..PORTS-1;
  seq_t: 0..PACKETS-1;
  next_t: 0..PACKETS;
  order_t: -1..PACKETS-1;
  idx_t: 0..MAX_WORDS-1;
  len_t: 1..MAX_WORDS;
  count_t: 0..MAX_WORDS;
  stored_t: 0..MAX_WORDS+1;
  credit_t: 0..WINDOW;
  page_t: 0..PAGES;

  kind_t: enum {WORD, FCT, LINK_UP, LINK_DOWN, RESTART};
  mark_t: enum {NO_MARK, EOP, EEP};
  state_t: enum {UP, QUIET, WAITING, DOWN};
  outcome_t: enum {NONE, DELIVERED, DELIVERED_EEP, DROPPED, LOST};

  nchar_t: record
    kind: kind_t;
    data: boolean;           -- word carries packet data (false: an EEP on its own)
    src: port_t;
    seq: seq_t;
    idx: idx_t;
    dst: port_t;
    mark: mark_t;
    twin: boolean;           -- end marker carries an FCT
    answer: boolean;         -- LINK_UP or LINK_DOWN sent as the answer to RESTART
  end;

  wire_t: record
    items: array[0..WIRE-1] of nchar_t;
    count: 0..WIRE;
  end;

  partner_t: record
    lane: boolean;
    linked: boolean;         -- traffic flows: lane up and LINK_UP sent
    answer_due: boolean;     -- RESTART seen, LINK_UP not yet sent
    tx_credit: credit_t;
    rx_outstanding: credit_t;
    fct_pending: credit_t;
    fct_wait: 0..FCT_WAIT;
    next_seq: next_t;
    sent: count_t;           -- words sent of packet next_seq
    rx_open: boolean;
    rx_src: port_t;
    rx_seq: seq_t;
    rx_idx: count_t;
    last_seq: array[port_t] of order_t;
  end;

  entry_t: record
    src: port_t;
    seq: seq_t;
    written: count_t;        -- data words written
    mark: mark_t;            -- NO_MARK while the packet is open
    eep_word: boolean;       -- an EEP word was written after the data
    read: stored_t;
    pages: page_t;
  end;

  queue_t: record
    entries: array[0..QDEPTH-1] of entry_t;
    count: 0..QDEPTH;
  end;

  port_state_t: record
    link: state_t;
    restart_due: boolean;
    rx_outstanding: credit_t;
    unreturned: credit_t;    -- words that left the FIFO without returning credit
    fifo: array[0..WINDOW-1] of nchar_t;
    fifo_count: credit_t;
    tx_credit: credit_t;
    fct_pending: credit_t;
    fct_wait: 0..FCT_WAIT;
    in_open: boolean;
    in_drop: boolean;        -- discarding up to the next end marker
    in_out: port_t;
    in_seq: seq_t;
  end;

var
  partner: array[port_t] of partner_t;
  to_partner: array[port_t] of wire_t;
  to_switch: array[port_t] of wire_t;
  port: array[port_t] of port_state_t;
  queue: array[port_t] of queue_t;
  free_pages: page_t;
  resets_left: 0..RESETS;
  lane_drops_left: 0..LANE_DROPS;
  outcome: array[port_t] of array[seq_t] of outcome_t;
  length: array[port_t] of array[seq_t] of len_t;    -- fixed for the run
  target: array[port_t] of array[seq_t] of port_t;
  packets: array[port_t] of next_t;

-- WIRES
procedure send(var w: wire_t; n: nchar_t);
begin
  assert w.count < WIRE "wire model too short";
  w.items[w.count] := n;
  w.count := w.count + 1;
end;

procedure pop(var w: wire_t);
begin
  for i: 0..WIRE-2 do
    if i + 1 < w.count then
      w.items[i] := w.items[i + 1];
    end;
  end;
  w.count := w.count - 1;
  undefine w.items[w.count];
end;

function control(k: kind_t; a: boolean): nchar_t;
var n: nchar_t;
begin
  undefine n;
  n.kind := k;
  if k = LINK_UP | k = LINK_DOWN then
    n.answer := a;
  end;
  return n;
end;

-- OUTCOMES
procedure settle(s: port_t; q: seq_t; o: outcome_t);
begin
  if o = LOST then
    if outcome[s][q] = NONE then
      outcome[s][q] := LOST;
    end;
  elsif o = DELIVERED_EEP & outcome[s][q] = LOST then
    outcome[s][q] := o;
  else
    assert outcome[s][q] = NONE "packet settled twice";
    outcome[s][q] := o;
  end;
end;

-- QUEUE MANAGER
function queue_pages(o: port_t): 0..PAGES*QDEPTH;
var total: 0..PAGES*QDEPTH;
begin
  total := 0;
  for e: 0..QDEPTH-1 do
    if e < queue[o].count then
      total := total + queue[o].entries[e].pages;
    end;
  end;
  return total;
end;

function reserved(): 0..PORTS*WINDOW;
var total: 0..PORTS*WINDOW;
begin
  total := 0;
  for p: port_t do
    total := total + port[p].rx_outstanding + port[p].fifo_count;
  end;
  return total;
end;

function stored(e: entry_t): stored_t;
begin
  if e.eep_word then
    return e.written + 1;
  end;
  return e.written;
end;

function open_entry(i: port_t): 0..QDEPTH-1;
begin
  for e: 0..QDEPTH-1 do
    if e < queue[port[i].in_out].count then
      if queue[port[i].in_out].entries[e].src = i
         & queue[port[i].in_out].entries[e].seq = port[i].in_seq then
        return e;
      end;
    end;
  end;
  error "open packet not in its queue";
end;

procedure take_page();
begin
  assert free_pages > 0 "no free page for a word";
  free_pages := free_pages - 1;
end;

procedure remove_entry(o: port_t; e: 0..QDEPTH-1);
begin
  for k: 0..QDEPTH-2 do
    if k >= e & k + 1 < queue[o].count then
      queue[o].entries[k] := queue[o].entries[k + 1];
    end;
  end;
  queue[o].count := queue[o].count - 1;
  undefine queue[o].entries[queue[o].count];
end;

-- End the open packet of input i with an EEP word of its own.
procedure cut_open_packet(i: port_t);
var e: 0..QDEPTH-1;
    o: port_t;
begin
  if port[i].in_open then
    o := port[i].in_out;
    e := open_entry(i);
    if stored(queue[o].entries[e]) % PAGE_WORDS = 0 then
      take_page();
      queue[o].entries[e].pages := queue[o].entries[e].pages + 1;
    end;
    queue[o].entries[e].eep_word := true;
    queue[o].entries[e].mark := EEP;
  end;
  port[i].in_open := false;
  port[i].in_drop := false;
  undefine port[i].in_out;
  undefine port[i].in_seq;
end;

-- Discard every packet queued to output o. A packet still being written
-- makes its input discard the rest of it.
procedure flush_queue(o: port_t);
var n: entry_t;
begin
  for e: 0..QDEPTH-1 do
    if e < queue[o].count then
      n := queue[o].entries[e];
      free_pages := free_pages + n.pages;
      if n.read = 0 then
        settle(n.src, n.seq, DROPPED);
      end;
      if n.mark = NO_MARK then
        port[n.src].in_open := false;
        port[n.src].in_drop := true;
        undefine port[n.src].in_out;
        undefine port[n.src].in_seq;
      end;
    end;
  end;
  queue[o].count := 0;
  undefine queue[o].entries;
end;

procedure drop_credit(p: port_t);
begin
  port[p].rx_outstanding := 0;
  port[p].unreturned := 0;
  port[p].tx_credit := 0;
  port[p].fct_pending := 0;
  port[p].fct_wait := 0;
end;

-- Port p goes down: the receive side ends its open packet and empties its
-- FIFO, the transmit side discards its queue.
procedure port_down(p: port_t);
var n: nchar_t;
begin
  cut_open_packet(p);
  for k: 0..WINDOW-1 do
    if k < port[p].fifo_count then
      n := port[p].fifo[k];
      if n.idx = 0 then
        settle(n.src, n.seq, DROPPED);
      end;
    end;
  end;
  port[p].fifo_count := 0;
  undefine port[p].fifo;
  drop_credit(p);
  flush_queue(p);
end;

-- PARTNER
procedure partner_drop_state(p: port_t);
begin
  partner[p].tx_credit := 0;
  partner[p].rx_outstanding := 0;
  partner[p].fct_pending := 0;
  partner[p].fct_wait := 0;
  if partner[p].rx_open then
    settle(partner[p].rx_src, partner[p].rx_seq, DELIVERED_EEP);
    partner[p].rx_open := false;
    undefine partner[p].rx_src;
    undefine partner[p].rx_seq;
    undefine partner[p].rx_idx;
  end;
  if partner[p].sent > 0 then
    partner[p].next_seq := partner[p].next_seq + 1;
    partner[p].sent := 0;
  end;
end;

procedure partner_answer(p: port_t);
begin
  send(to_switch[p], control(LINK_UP, true));
  partner[p].answer_due := false;
  partner[p].linked := true;
end;

function partner_word_ready(p: port_t): boolean;
begin
  return partner[p].next_seq < packets[p];
end;

ruleset p: port_t do
  rule "partner sends a word"
    partner[p].linked & partner_word_ready(p) & partner[p].tx_credit > 0
    & !(partner[p].fct_pending > 0 & partner[p].fct_wait = FCT_WAIT)
  ==>
  var n: nchar_t;
      last: boolean;
  begin
    undefine n;
    last := partner[p].sent + 1 = length[p][partner[p].next_seq];
    n.kind := WORD;
    n.data := true;
    n.src := p;
    n.seq := partner[p].next_seq;
    n.idx := partner[p].sent;
    n.dst := target[p][partner[p].next_seq];
    n.twin := false;
    if last then
      n.mark := EOP;
      if partner[p].fct_pending > 0 then
        n.twin := true;
        partner[p].fct_pending := partner[p].fct_pending - 1;
        partner[p].fct_wait := 0;
      end;
    else
      n.mark := NO_MARK;
      if partner[p].fct_pending > 0 then
        partner[p].fct_wait := partner[p].fct_wait + 1;
      end;
    end;
    send(to_switch[p], n);
    partner[p].tx_credit := partner[p].tx_credit - 1;
    if last then
      partner[p].next_seq := partner[p].next_seq + 1;
      partner[p].sent := 0;
    else
      partner[p].sent := partner[p].sent + 1;
    end;
  end;

  rule "partner sends a lone FCT"
    partner[p].linked & partner[p].fct_pending > 0
    & (!partner_word_ready(p) | partner[p].tx_credit = 0
       | partner[p].fct_wait = FCT_WAIT)
  ==>
  begin
    send(to_switch[p], control(FCT, false));
    partner[p].fct_pending := partner[p].fct_pending - 1;
    partner[p].fct_wait := 0;
  end;

  rule "partner grants credit"
    partner[p].linked & partner[p].rx_outstanding < WINDOW
  ==>
  begin
    partner[p].rx_outstanding := partner[p].rx_outstanding + FCT_WORDS;
    partner[p].fct_pending := partner[p].fct_pending + 1;
  end;

  rule "partner loses its lane"
    partner[p].lane & lane_drops_left > 0
  ==>
  begin
    lane_drops_left := lane_drops_left - 1;
    partner[p].lane := false;
    if partner[p].linked | SPONTANEOUS_LINK_UP then
      send(to_switch[p], control(LINK_DOWN, false));
    end;
    partner[p].linked := false;
    partner_drop_state(p);
  end;

  rule "partner lane comes up"
    !partner[p].lane
  ==>
  begin
    partner[p].lane := true;
    if SPONTANEOUS_LINK_UP then
      partner_answer(p);
    end;
  end;

  rule "partner receives"
    to_partner[p].count > 0
  ==>
  var n: nchar_t;
  begin
    n := to_partner[p].items[0];
    pop(to_partner[p]);
    switch n.kind
    case WORD:
      if partner[p].linked then
        assert partner[p].rx_outstanding > 0 "word without credit at the partner";
        partner[p].rx_outstanding := partner[p].rx_outstanding - 1;
        if n.data then
          if partner[p].rx_open then
            assert n.src = partner[p].rx_src & n.seq = partner[p].rx_seq
                   & n.idx = partner[p].rx_idx "packets merged";
          else
            assert n.idx = 0 "packet starts inside";
            assert partner[p].last_seq[n.src] < n.seq "packets out of order";
            partner[p].last_seq[n.src] := n.seq;
            partner[p].rx_open := true;
            partner[p].rx_src := n.src;
            partner[p].rx_seq := n.seq;
          end;
          partner[p].rx_idx := n.idx + 1;
        else
          assert partner[p].rx_open & n.mark = EEP "lone EEP outside a packet";
        end;
        if n.mark = EOP then
          assert n.idx + 1 = length[n.src][n.seq] "EOP before the end";
          settle(n.src, n.seq, DELIVERED);
        elsif n.mark = EEP then
          settle(partner[p].rx_src, partner[p].rx_seq, DELIVERED_EEP);
        end;
        if n.mark != NO_MARK then
          partner[p].rx_open := false;
          undefine partner[p].rx_src;
          undefine partner[p].rx_seq;
          undefine partner[p].rx_idx;
        end;
        if n.twin then
          assert partner[p].tx_credit < WINDOW "partner credit above window";
          partner[p].tx_credit := partner[p].tx_credit + FCT_WORDS;
        end;
      elsif n.data then
        settle(n.src, n.seq, LOST);
      end;
    case FCT:
      if partner[p].linked then
        assert partner[p].tx_credit < WINDOW "partner credit above window";
        partner[p].tx_credit := partner[p].tx_credit + FCT_WORDS;
      end;
    case RESTART:
      partner_drop_state(p);
      partner[p].linked := false;
      if partner[p].lane then
        partner_answer(p);
      elsif SPONTANEOUS_LINK_UP then
        partner[p].answer_due := true;
      else
        send(to_switch[p], control(LINK_DOWN, true));
      end;
    else
      error "switch sent a partner code";
    end;
  end;
end;

-- An input writing the head packet of its queue may take the last pages,
-- because that packet blocks every packet behind it until it ends.
function hold_back(p: port_t): 0..HOLD_BACK;
begin
  if port[p].in_open then
    if queue[port[p].in_out].entries[0].src = p
       & queue[port[p].in_out].entries[0].seq = port[p].in_seq then
      return 0;
    end;
  end;
  return HOLD_BACK;
end;

-- SWITCH RECEIVE AND LINK STATE
ruleset p: port_t do
  rule "switch receives"
    to_switch[p].count > 0
  ==>
  var n: nchar_t;
  begin
    n := to_switch[p].items[0];
    pop(to_switch[p]);
    switch n.kind
    case WORD:
      if port[p].link = UP then
        assert port[p].rx_outstanding > 0 "credit error at the switch";
        assert port[p].fifo_count < WINDOW "receive FIFO overflow";
        port[p].rx_outstanding := port[p].rx_outstanding - 1;
        if n.twin then
          assert port[p].tx_credit < WINDOW "switch credit above window";
          port[p].tx_credit := port[p].tx_credit + FCT_WORDS;
        end;
        n.twin := false;
        port[p].fifo[port[p].fifo_count] := n;
        port[p].fifo_count := port[p].fifo_count + 1;
      else
        settle(n.src, n.seq, LOST);
      end;
    case FCT:
      if port[p].link = UP then
        assert port[p].tx_credit < WINDOW "switch credit above window";
        port[p].tx_credit := port[p].tx_credit + FCT_WORDS;
      end;
    case LINK_UP:
      -- With spontaneous LINK_UP a second one can arrive while the port is
      -- up. It is taken as a new start with both credits from zero.
      if port[p].link = UP & SPONTANEOUS_LINK_UP then
        port_down(p);
      else
        assert port[p].link != UP "LINK_UP while the port is up";
      end;
      if port[p].link != QUIET & !port[p].restart_due then
        port[p].link := UP;
      end;
    case LINK_DOWN:
      if port[p].link = UP then
        port_down(p);
      end;
      if SPONTANEOUS_LINK_UP then
        port[p].link := DOWN;
      elsif port[p].link != QUIET then
        port[p].link := QUIET;
      end;
    else
      error "partner sent RESTART";
    end;
  end;

  rule "switch grants credit"
    port[p].link = UP
    & port[p].rx_outstanding + port[p].fifo_count + port[p].unreturned < WINDOW
    & free_pages >= reserved() + FCT_WORDS + hold_back(p)
  ==>
  begin
    port[p].rx_outstanding := port[p].rx_outstanding + FCT_WORDS;
    port[p].fct_pending := port[p].fct_pending + 1;
  end;
end;

-- SWITCH WRITE
function admission_waits(p: port_t): boolean;
var n: nchar_t;
begin
  if port[p].fifo_count = 0 | port[p].in_open | port[p].in_drop then
    return false;
  end;
  n := port[p].fifo[0];
  return port[n.dst].link = UP & queue_pages(n.dst) >= PAGE_CAP;
end;

procedure write_word(p: port_t; n: nchar_t);
var o: port_t;
    e: 0..QDEPTH-1;
begin
  o := port[p].in_out;
  e := open_entry(p);
  assert n.seq = port[p].in_seq & n.idx = queue[o].entries[e].written "word out of place";
  if queue[o].entries[e].written % PAGE_WORDS = 0 then
    take_page();
    queue[o].entries[e].pages := queue[o].entries[e].pages + 1;
  end;
  queue[o].entries[e].written := queue[o].entries[e].written + 1;
  if n.mark != NO_MARK then
    queue[o].entries[e].mark := n.mark;
  elsif queue[o].entries[e].written = MAX_LEN then
    queue[o].entries[e].mark := EEP;
  end;
  if queue[o].entries[e].mark != NO_MARK then
    port[p].in_open := false;
    undefine port[p].in_out;
    undefine port[p].in_seq;
    port[p].in_drop := n.mark = NO_MARK;
  end;
end;

ruleset p: port_t do
  rule "switch moves a word from the FIFO"
    port[p].fifo_count > 0 & !admission_waits(p)
  ==>
  var n: nchar_t;
      o: port_t;
  begin
    n := port[p].fifo[0];
    for k: 0..WINDOW-2 do
      if k + 1 < port[p].fifo_count then
        port[p].fifo[k] := port[p].fifo[k + 1];
      end;
    end;
    port[p].fifo_count := port[p].fifo_count - 1;
    undefine port[p].fifo[port[p].fifo_count];

    if port[p].in_drop then
      if !CREDIT_ON_DROP then
        port[p].unreturned := port[p].unreturned + 1;
      end;
      if n.mark != NO_MARK then
        port[p].in_drop := false;
      end;
    elsif !port[p].in_open then
      assert n.idx = 0 "packet starts inside";
      o := n.dst;
      if port[o].link != UP then
        settle(n.src, n.seq, DROPPED);
        if !CREDIT_ON_DROP then
          port[p].unreturned := port[p].unreturned + 1;
        end;
        port[p].in_drop := n.mark = NO_MARK;
      else
        assert queue[o].count < QDEPTH "queue model too short";
        queue[o].entries[queue[o].count].src := p;
        queue[o].entries[queue[o].count].seq := n.seq;
        queue[o].entries[queue[o].count].written := 0;
        queue[o].entries[queue[o].count].mark := NO_MARK;
        queue[o].entries[queue[o].count].eep_word := false;
        queue[o].entries[queue[o].count].read := 0;
        queue[o].entries[queue[o].count].pages := 0;
        queue[o].count := queue[o].count + 1;
        port[p].in_open := true;
        port[p].in_out := o;
        port[p].in_seq := n.seq;
        write_word(p, n);
      end;
    else
      write_word(p, n);
    end;
  end;
end;

-- SWITCH TRANSMIT
function word_ready(p: port_t): boolean;
begin
  return queue[p].count > 0 & queue[p].entries[0].read < stored(queue[p].entries[0]);
end;

ruleset p: port_t do
  rule "switch sends RESTART"
    port[p].restart_due
  ==>
  begin
    send(to_partner[p], control(RESTART, false));
    port[p].restart_due := false;
  end;

  rule "switch sends a lone FCT"
    port[p].link = UP & port[p].fct_pending > 0
    & (!word_ready(p) | port[p].tx_credit = 0 | port[p].fct_wait = FCT_WAIT)
  ==>
  begin
    send(to_partner[p], control(FCT, false));
    port[p].fct_pending := port[p].fct_pending - 1;
    port[p].fct_wait := 0;
  end;

  rule "switch sends a word"
    port[p].link = UP & word_ready(p) & port[p].tx_credit > 0
    & !(port[p].fct_pending > 0 & port[p].fct_wait = FCT_WAIT)
  ==>
  var n: nchar_t;
      e: entry_t;
      k: count_t;
      last: boolean;
  begin
    e := queue[p].entries[0];
    k := e.read;
    last := e.mark != NO_MARK & k + 1 = stored(e);
    undefine n;
    n.kind := WORD;
    n.twin := false;
    if k < e.written then
      n.data := true;
      n.src := e.src;
      n.seq := e.seq;
      n.idx := k;
      if last then
        n.mark := e.mark;
      else
        n.mark := NO_MARK;
      end;
    else
      n.data := false;
      n.mark := EEP;
    end;
    if n.mark != NO_MARK then
      if port[p].fct_pending > 0 then
        n.twin := true;
        port[p].fct_pending := port[p].fct_pending - 1;
        port[p].fct_wait := 0;
      end;
    elsif port[p].fct_pending > 0 then
      port[p].fct_wait := port[p].fct_wait + 1;
    end;
    send(to_partner[p], n);
    port[p].tx_credit := port[p].tx_credit - 1;

    e.read := k + 1;
    if (k + 1) % PAGE_WORDS = 0 | last then
      e.pages := e.pages - 1;
      free_pages := free_pages + 1;
    end;
    queue[p].entries[0] := e;
    if last then
      remove_entry(p, 0);
    end;
  end;
end;

-- SWITCH RESET AND RESTART
procedure start_port(p: port_t);
begin
  port[p].fifo_count := 0;
  port[p].in_open := false;
  port[p].in_drop := false;
  drop_credit(p);
  port[p].restart_due := SPONTANEOUS_LINK_UP;
  if SPONTANEOUS_LINK_UP then
    port[p].link := WAITING;
  else
    port[p].link := QUIET;
  end;
end;

-- The quiet time is taken to outlast the round trip and the partner's answer,
-- so the guard waits for the wires to hold no RESTART and no answer.
ruleset p: port_t do
  rule "switch ends the quiet time"
    port[p].link = QUIET
    & !(exists k: 0..WIRE-1 do k < to_partner[p].count & to_partner[p].items[k].kind = RESTART end)
    & !(exists k: 0..WIRE-1 do k < to_switch[p].count
          & (to_switch[p].items[k].kind = LINK_UP | to_switch[p].items[k].kind = LINK_DOWN)
          & to_switch[p].items[k].answer end)
  ==>
  begin
    send(to_partner[p], control(RESTART, false));
    port[p].link := WAITING;
  end;
end;

-- The partners keep their state and the wires keep what is in flight.
rule "switch reset"
  resets_left > 0
==>
begin
  for o: port_t do
    for e: 0..QDEPTH-1 do
      if e < queue[o].count then
        if queue[o].entries[e].read = 0 then
          settle(queue[o].entries[e].src, queue[o].entries[e].seq, LOST);
        end;
      end;
    end;
    for k: 0..WINDOW-1 do
      if k < port[o].fifo_count then
        settle(port[o].fifo[k].src, port[o].fifo[k].seq, LOST);
      end;
    end;
  end;
  resets_left := resets_left - 1;
  free_pages := PAGES;
  for o: port_t do
    queue[o].count := 0;
    undefine queue[o].entries;
    undefine port[o];
    start_port(o);
    port[o].fifo_count := 0;
    port[o].in_open := false;
    port[o].in_drop := false;
    drop_credit(o);
  end;
end;

-- START
procedure packet(p: port_t; q: seq_t; l: len_t; d: port_t);
begin
  length[p][q] := l;
  target[p][q] := d;
  packets[p] := q + 1;
end;

-- Scenario 0: a long packet still arriving while one-word packets of the
-- other input join its queue, and two packets in turn on one pair.
-- Scenario 1: both inputs to both outputs, crossing.
-- Scenario 2: two long packets to one output against the page cap.
-- Scenario 3: long packets crossing through both outputs.
-- Scenarios 4 to 6, for resets and lane losses: one packet from each input.
procedure set_scenario();
begin
  undefine length;
  undefine target;
  for p: port_t do
    packets[p] := 0;
  end;
  switch SCENARIO
  case 0:
    packet(0, 0, 3, 0); packet(0, 1, 1, 0);
    packet(1, 0, 1, 0); packet(1, 1, 1, 0);
  case 1:
    packet(0, 0, 2, 1); packet(0, 1, 1, 0);
    packet(1, 0, 1, 0); packet(1, 1, 2, 1);
  case 2:
    packet(0, 0, 3, 0); packet(0, 1, 1, 1);
    packet(1, 0, 3, 0); packet(1, 1, 1, 0);
  case 3:
    packet(0, 0, 3, 1); packet(0, 1, 1, 0);
    packet(1, 0, 3, 0); packet(1, 1, 1, 1);
  case 4:
    packet(0, 0, 3, 1);
    packet(1, 0, 1, 1);
  case 5:
    packet(0, 0, 3, 0);
    packet(1, 0, 2, 1);
  else
    packet(0, 0, 2, 1);
    packet(1, 0, 1, 0);
  end;
end;

startstate
begin
  undefine partner;
  undefine to_partner;
  undefine to_switch;
  undefine port;
  undefine queue;
  set_scenario();
  for p: port_t do
    partner[p].lane := true;
    partner[p].linked := false;
    partner[p].answer_due := false;
    partner[p].next_seq := 0;
    partner[p].sent := 0;
    partner[p].rx_open := false;
    for s: port_t do
      partner[p].last_seq[s] := -1;
    end;
    partner[p].tx_credit := 0;
    partner[p].rx_outstanding := 0;
    partner[p].fct_pending := 0;
    partner[p].fct_wait := 0;
    to_partner[p].count := 0;
    to_switch[p].count := 0;
    start_port(p);
    queue[p].count := 0;
    for q: seq_t do
      outcome[p][q] := NONE;
    end;
  end;
  free_pages := PAGES;
  resets_left := RESETS;
  lane_drops_left := LANE_DROPS;
end;

-- PROPERTIES
function drained(): boolean;
begin
  return forall p: port_t do
    partner[p].next_seq = packets[p] & !partner[p].rx_open
    & partner[p].linked & port[p].link = UP
    & to_partner[p].count = 0 & to_switch[p].count = 0
    & port[p].fifo_count = 0 & !port[p].in_open & !port[p].in_drop
    & queue[p].count = 0
  end;
end;

invariant "pages cover every credited word"
  free_pages >= reserved();

invariant "receive window"
  forall p: port_t do
    port[p].rx_outstanding + port[p].fifo_count + port[p].unreturned <= WINDOW
  end;

invariant "every packet settled once drained"
  drained() -> forall p: port_t do forall q: seq_t do
    q < packets[p] -> outcome[p][q] != NONE end end;

invariant "pages owned once"
  free_pages + queue_pages(0) + queue_pages(1) = PAGES;

liveness "traffic drains"
  drained();

-- REACHABLE CASES
cover "both ends without credit and an FCT due at each"
  exists p: port_t do
    port[p].link = UP & partner[p].linked
    & port[p].tx_credit = 0 & partner[p].tx_credit = 0
    & port[p].fct_pending > 0 & partner[p].fct_pending > 0
  end;

cover "switch sends a lone FCT after waiting"
  exists p: port_t do
    port[p].link = UP & port[p].fct_pending > 0 & port[p].fct_wait = FCT_WAIT
    & word_ready(p) & port[p].tx_credit > 0
  end;

-- Scenarios 1, 5 and 6 never fill a queue to the cap.
cover "new packet waits at the page cap"
  SCENARIO = 1 | SCENARIO >= 5 | exists p: port_t do admission_waits(p) end;
