-- SIZES
const
  INPUTS: 2;
  OUTPUTS: 2;
  SLOTS: 4;                  -- slot 2p writes input p, slot 2p+1 reads for output p
  PAGES: 4;
  PAGE_WORDS: 2;
  PAGE_CAP: 2;
  HOLD_BACK: 1;              -- pages kept for inputs writing an output's first packet
  WINDOW: 2;                 -- credit window and receive FIFO, words
  OUT_CREDIT: 2;             -- transmit credit from the partner, words
  PACKETS: 2;
  MAX_WORDS: 3;
  LOG: 3;                    -- packets admitted to one output and not yet sent
  READ_LATENCY: 3;           -- read slot to corrected word: capture, syndrome, correct

-- RULE CHOICES
-- FREE_RULE 0: a page is freed when its last word (word 15 or the end
-- marker) comes out of the read pipeline. 1: as 0 for the page with the end
-- marker, but a full page is freed in the read slot that follows its link.
-- 2: both are freed in the transmit unit's own read slot.
  FREE_RULE: 2;
-- MUTATION 1 drops the cut-through guard and 2 puts a new packet at the head
-- of its queue. Both must fail.
  MUTATION: 0;

type
  input_t: 0..INPUTS-1;
  output_t: 0..OUTPUTS-1;
  slot_t: 0..SLOTS-1;
  page_t: 0..PAGES-1;
  count_t: 0..PAGES;
  word_t: 0..PAGE_WORDS-1;
  position_t: 0..PAGE_WORDS;
  seq_t: 0..PACKETS-1;
  next_t: 0..PACKETS;
  idx_t: 0..MAX_WORDS-1;
  len_t: 1..MAX_WORDS;
  credit_t: 0..WINDOW;
  stage_t: 1..READ_LATENCY;

  data_t: record
    src: input_t;
    seq: seq_t;
    idx: idx_t;
    last: boolean;           -- word holds the end marker
  end;

  fifo_word_t: record
    data: data_t;
    dst: output_t;
  end;

  writer_t: record
    open: boolean;
    current: page_t;
    index: position_t;       -- words written in the current page
    head: page_t;            -- head page of the open packet
    output: output_t;
  end;

  queue_t: record
    head: page_t;            -- head page of the first waiting packet
    tail: page_t;
    packets: 0..PACKETS*INPUTS;
    pages: count_t;          -- pages held, the packet being sent included
  end;

  reader_t: record
    active: boolean;         -- a packet is being sent
    head: page_t;
    page: page_t;
    word: position_t;        -- next word to read
    end_seen: boolean;       -- the end marker came out of the pipeline
  end;

  stage_entry_t: record
    valid: boolean;
    page: page_t;
    word: word_t;
    data: data_t;
  end;

  source_t: record
    seq: next_t;             -- next word to arrive
    idx: idx_t;
    length: len_t;           -- of the packet arriving
    target: output_t;
  end;

var
  slot: slot_t;

  -- tables
  page_next: array[page_t] of page_t;
  packet_next: array[page_t] of page_t;
  free_head: page_t;
  free_tail: page_t;
  free_count: count_t;
  queue: array[output_t] of queue_t;
  writer: array[input_t] of writer_t;
  buffer: array[page_t] of array[word_t] of data_t;

  -- receive side
  outstanding: array[input_t] of credit_t;
  fifo: array[input_t] of array[0..WINDOW-1] of fifo_word_t;
  fifo_count: array[input_t] of credit_t;
  source: array[input_t] of source_t;

  -- transmit side
  reader: array[output_t] of reader_t;
  pipeline: array[output_t] of array[stage_t] of stage_entry_t;
  credit: array[output_t] of 0..OUT_CREDIT;

  -- checks
  in_use: array[page_t] of boolean;
  log: array[output_t] of array[0..LOG-1] of data_t;  -- admission order
  log_count: array[output_t] of 0..LOG;
  expect_idx: array[output_t] of idx_t;

-- FREE LIST
-- Pops and pushes of one cycle both see the list as it was at the start of
-- the cycle. There is no bypass between them.
procedure free_list_update(pop: boolean; var popped: page_t; push: boolean; pushed: page_t);
var head: page_t;
    tail: page_t;
    count: count_t;
    next_head: page_t;
begin
  undefine head;
  undefine tail;
  undefine next_head;
  count := free_count;
  if count > 0 then
    head := free_head;
    tail := free_tail;
  end;
  if pop then
    assert count > 0 "free list empty";
    assert !in_use[head] "free page in use";
    popped := head;
    in_use[head] := true;
    if count > 1 then
      next_head := page_next[head];
    end;
    undefine page_next[head];
  end;
  if push then
    assert in_use[pushed] "page freed twice";
    in_use[pushed] := false;
    undefine buffer[pushed];
    undefine page_next[pushed];
    undefine packet_next[pushed];
  end;

  if pop & push then
    page_next[tail] := pushed;
    free_tail := pushed;
    if isundefined(next_head) then
      undefine free_head;
    else
      free_head := next_head;
    end;
  elsif pop then
    free_count := count - 1;
    if count = 1 then
      undefine free_head;
      undefine free_tail;
    else
      free_head := next_head;
    end;
  elsif push then
    if count = 0 then
      free_head := pushed;
    else
      page_next[tail] := pushed;
    end;
    free_tail := pushed;
    free_count := count + 1;
  end;
end;

-- RECEIVE SIDE
function reserved(): 0..INPUTS*WINDOW*2;
var total: 0..INPUTS*WINDOW*2;
begin
  total := 0;
  for i: input_t do
    total := total + outstanding[i] + fifo_count[i];
  end;
  return total;
end;

-- The first packet of an output blocks every packet behind it until it ends,
-- so its input may take the last pages.
function first_packet(i: input_t): boolean;
var o: output_t;
begin
  if !writer[i].open then
    return false;
  end;
  o := writer[i].output;
  if reader[o].active then
    return reader[o].head = writer[i].head;
  end;
  if queue[o].packets = 0 then
    return false;
  end;
  return queue[o].head = writer[i].head;
end;

procedure grant_credit();
begin
  for i: input_t do
    if outstanding[i] + fifo_count[i] < WINDOW then
      if first_packet(i) then
        if free_count >= reserved() + 1 then
          outstanding[i] := outstanding[i] + 1;
        end;
      elsif free_count >= reserved() + 1 + HOLD_BACK then
        outstanding[i] := outstanding[i] + 1;
      end;
    end;
  end;
end;

function words_left(i: input_t): boolean;
begin
  return source[i].seq < PACKETS;
end;

procedure arrive(i: input_t; length: len_t; target: output_t);
var w: fifo_word_t;
    s: seq_t;
begin
  s := source[i].seq;
  if source[i].idx = 0 then
    source[i].length := length;
    source[i].target := target;
  end;
  w.data.src := i;
  w.data.seq := s;
  w.data.idx := source[i].idx;
  w.data.last := source[i].idx + 1 = source[i].length;
  w.dst := source[i].target;
  assert fifo_count[i] < WINDOW "receive FIFO overflow";
  assert outstanding[i] > 0 "word without credit";
  outstanding[i] := outstanding[i] - 1;
  fifo[i][fifo_count[i]] := w;
  fifo_count[i] := fifo_count[i] + 1;
  if w.data.last then
    source[i].seq := s + 1;
    source[i].idx := 0;
    undefine source[i].length;
    undefine source[i].target;
  else
    source[i].idx := source[i].idx + 1;
  end;
end;

-- WRITE SLOT
function admission_waits(i: input_t): boolean;
begin
  return fifo_count[i] > 0 & !writer[i].open
         & queue[fifo[i][0].dst].pages >= PAGE_CAP;
end;

procedure write_slot(i: input_t; var pop: boolean; var popped: page_t);
var w: fifo_word_t;
    o: output_t;
    page: page_t;
    position: word_t;
begin
  pop := false;
  if fifo_count[i] = 0 | admission_waits(i) then
    return;
  end;
  w := fifo[i][0];
  if fifo_count[i] > 1 then
    fifo[i][0] := fifo[i][1];
  end;
  fifo_count[i] := fifo_count[i] - 1;
  undefine fifo[i][fifo_count[i]];

  if !writer[i].open then
    -- new packet: take a page and join the tail of its queue
    o := w.dst;
    pop := true;
    assert free_count > 0 "no free page for a credited word";
    page := free_head;
    position := 0;
    writer[i].open := true;
    writer[i].head := page;
    writer[i].output := o;
    if queue[o].packets = 0 then
      queue[o].head := page;
      queue[o].tail := page;
    elsif MUTATION = 2 then
      packet_next[page] := queue[o].head;
      queue[o].head := page;
    else
      packet_next[queue[o].tail] := page;
      queue[o].tail := page;
    end;
    queue[o].packets := queue[o].packets + 1;
    queue[o].pages := queue[o].pages + 1;
    assert log_count[o] < LOG "admission log too short";
    log[o][log_count[o]] := w.data;
    log_count[o] := log_count[o] + 1;
  elsif writer[i].index = PAGE_WORDS then
    -- current page full: link the next page before writing into it
    pop := true;
    assert free_count > 0 "no free page for a credited word";
    page := free_head;
    position := 0;
    assert in_use[writer[i].current] "link written into a free page";
    page_next[writer[i].current] := page;
    queue[writer[i].output].pages := queue[writer[i].output].pages + 1;
  else
    page := writer[i].current;
    position := writer[i].index;
  end;

  if pop then
    popped := page;
  else
    assert in_use[page] "word written into a free page";
  end;
  buffer[page][position] := w.data;
  writer[i].current := page;
  writer[i].index := position + 1;
  if w.data.last then
    writer[i].open := false;
    undefine writer[i];
    writer[i].open := false;
  end;
end;

-- READ SLOT
function writer_holds(page: page_t): boolean;
begin
  return exists i: input_t do writer[i].open & writer[i].current = page end;
end;

function word_written(page: page_t; word: word_t): boolean;
begin
  if MUTATION = 1 then
    return true;
  end;
  return !(exists i: input_t do
             writer[i].open & writer[i].current = page & word >= writer[i].index end);
end;

procedure issue_read(o: output_t; page: page_t; word: word_t);
begin
  assert in_use[page] "read of a free page";
  assert !isundefined(buffer[page][word].seq) "read of a word never written";
  credit[o] := credit[o] - 1;
  pipeline[o][1].valid := true;
  pipeline[o][1].page := page;
  pipeline[o][1].word := word;
  pipeline[o][1].data := buffer[page][word];
  reader[o].page := page;
  reader[o].word := word + 1;
end;

procedure read_slot(o: output_t; var push: boolean; var pushed: page_t);
var page: page_t;
begin
  push := false;
  assert forall s: stage_t do !pipeline[o][s].valid end "read slot before the last word came out";

  if reader[o].end_seen then
    if FREE_RULE = 2 then
      push := true;
      pushed := reader[o].page;
      queue[o].pages := queue[o].pages - 1;
    end;
    undefine reader[o];
    reader[o].active := false;
    reader[o].end_seen := false;
  end;

  if credit[o] = 0 then
    return;
  end;

  if !reader[o].active then
    if queue[o].packets > 0 then
      page := queue[o].head;
      reader[o].active := true;
      reader[o].end_seen := false;
      reader[o].head := page;
      if queue[o].packets > 1 then
        queue[o].head := packet_next[page];
      else
        undefine queue[o].head;
        undefine queue[o].tail;
      end;
      queue[o].packets := queue[o].packets - 1;
      issue_read(o, page, 0);
    end;
  elsif reader[o].word = PAGE_WORDS then
    -- wait at the end of the page until the writer has linked the next one
    page := reader[o].page;
    if !writer_holds(page) then
      if FREE_RULE >= 1 then
        assert !push "two pages freed in one slot";
        push := true;
        pushed := page;
        queue[o].pages := queue[o].pages - 1;
      end;
      issue_read(o, page_next[page], 0);
    end;
  elsif word_written(reader[o].page, reader[o].word) then
    issue_read(o, reader[o].page, reader[o].word);
  end;
end;

-- CORRECTED WORD
procedure retire(o: output_t; var push: boolean; var pushed: page_t);
var e: stage_entry_t;
begin
  push := false;
  e := pipeline[o][READ_LATENCY];
  if !e.valid then
    return;
  end;
  assert log_count[o] > 0 "word sent that was never admitted";
  assert e.data.src = log[o][0].src & e.data.seq = log[o][0].seq "packets out of order";
  assert e.data.idx = expect_idx[o] "word out of order";
  if e.data.last then
    for k: 0..LOG-2 do
      if k + 1 < log_count[o] then
        log[o][k] := log[o][k + 1];
      end;
    end;
    log_count[o] := log_count[o] - 1;
    undefine log[o][log_count[o]];
    expect_idx[o] := 0;
    reader[o].end_seen := true;
  else
    expect_idx[o] := e.data.idx + 1;
  end;
  if (FREE_RULE = 0 & (e.data.last | e.word = PAGE_WORDS - 1))
     | (FREE_RULE = 1 & e.data.last) then
    assert !writer_holds(e.page) "page freed while its writer still holds it";
    push := true;
    pushed := e.page;
    queue[o].pages := queue[o].pages - 1;
  end;
end;

-- CLOCK
-- Once per slot period the environment may deliver a word to input i (odd
-- slots) and the partner of output o may return a word of credit (even
-- slots). The length and output of a packet are chosen with its first word.
function packet_starts(): boolean;
var i: input_t;
begin
  if slot % 2 = 0 then
    return false;
  end;
  i := slot / 2;
  return outstanding[i] > 0 & words_left(i) & source[i].idx = 0;
end;

ruleset choice: boolean; length: len_t; target: output_t do
  rule "clock"
    (length = 1 & target = 0) | (choice & packet_starts())
  ==>
  var pop: boolean;
      push: boolean;
      any_push: boolean;
      popped: page_t;
      pushed: page_t;
      freed: page_t;
      i: input_t;
      o: output_t;
  begin
    undefine popped;
    undefine pushed;
    undefine freed;
    any_push := false;

    -- pipeline: corrected words leave
    for p: output_t do
      retire(p, push, pushed);
      if push then
        assert !any_push "two pages freed in one cycle";
        any_push := true;
        freed := pushed;
      end;
      for s: 2..READ_LATENCY do
        pipeline[p][READ_LATENCY + 2 - s] := pipeline[p][READ_LATENCY + 1 - s];
      end;
      undefine pipeline[p][1];
      pipeline[p][1].valid := false;
    end;

    -- slot access
    pop := false;
    if slot % 2 = 0 then
      i := slot / 2;
      write_slot(i, pop, popped);
    else
      o := slot / 2;
      read_slot(o, push, pushed);
      if push then
        assert !any_push "two pages freed in one cycle";
        any_push := true;
        freed := pushed;
      end;
    end;
    free_list_update(pop, popped, any_push, freed);

    -- credit
    grant_credit();
    if slot % 2 = 1 then
      i := slot / 2;
      if choice & outstanding[i] > 0 & words_left(i) then
        arrive(i, length, target);
      end;
    else
      o := slot / 2;
      if choice & credit[o] < OUT_CREDIT then
        credit[o] := credit[o] + 1;
      end;
    end;

    slot := (slot + 1) % SLOTS;
  end;
end;

-- START
startstate
begin
  slot := 0;
  undefine page_next;
  undefine packet_next;
  undefine buffer;
  for p: page_t do
    in_use[p] := false;
    if p + 1 < PAGES then
      page_next[p] := p + 1;
    end;
  end;
  free_head := 0;
  free_tail := PAGES - 1;
  free_count := PAGES;
  for i: input_t do
    undefine writer[i];
    writer[i].open := false;
    outstanding[i] := 0;
    undefine fifo[i];
    fifo_count[i] := 0;
  end;
  for o: output_t do
    undefine queue[o];
    queue[o].packets := 0;
    queue[o].pages := 0;
    undefine reader[o];
    reader[o].active := false;
    reader[o].end_seen := false;
    undefine pipeline[o];
    for s: stage_t do
      pipeline[o][s].valid := false;
    end;
    credit[o] := 0;
    undefine log[o];
    log_count[o] := 0;
    expect_idx[o] := 0;
  end;
  for i: input_t do
    undefine source[i];
    source[i].seq := 0;
    source[i].idx := 0;
  end;
end;

-- PROPERTIES
function free_list_consistent(): boolean;
var page: page_t;
    seen: array[page_t] of boolean;
begin
  for p: page_t do
    seen[p] := false;
  end;
  if free_count > 0 then
    page := free_head;
    for k: 1..PAGES do
      if k <= free_count then
        if seen[page] | in_use[page] then
          return false;
        end;
        seen[page] := true;
        if k < free_count then
          page := page_next[page];
        elsif page != free_tail then
          return false;
        end;
      end;
    end;
  end;
  return forall p: page_t do seen[p] = !in_use[p] end;
end;

function pages_in_use(): count_t;
var total: count_t;
begin
  total := 0;
  for p: page_t do
    if in_use[p] then
      total := total + 1;
    end;
  end;
  return total;
end;

function drained(): boolean;
begin
  return forall i: input_t do
           !words_left(i) & fifo_count[i] = 0 & !writer[i].open
         end
       & forall o: output_t do
           queue[o].packets = 0 & !reader[o].active & !reader[o].end_seen
           & forall s: stage_t do !pipeline[o][s].valid end
         end;
end;

invariant "free list head is a page whenever the list is not empty"
  free_count > 0 -> !isundefined(free_head);

invariant "free list holds exactly the free pages"
  free_list_consistent();

invariant "queue page counts match the pages in use"
  queue[0].pages + queue[1].pages = pages_in_use();

invariant "pages cover every credited word"
  free_count >= reserved();

invariant "no page lost once drained"
  drained() -> free_count = PAGES;

liveness "traffic drains"
  drained();

-- REACHABLE CASES
cover "long packet links a page after another packet joined its queue"
  exists i: input_t do
    writer[i].open & writer[i].index = PAGE_WORDS & fifo_count[i] > 0 & slot = 2 * i
    & queue[writer[i].output].packets > 0
    & queue[writer[i].output].tail != writer[i].head
  end;

cover "new packet waits at the cap behind a first packet still arriving"
  exists i: input_t do exists j: input_t do
    i != j & admission_waits(i) & first_packet(j) & writer[j].output = fifo[i][0].dst
  end end;

cover "first packet takes a page with its queue at the cap"
  exists j: input_t do
    first_packet(j) & writer[j].index = PAGE_WORDS & fifo_count[j] > 0 & slot = 2 * j
    & queue[writer[j].output].pages >= PAGE_CAP
  end;

cover "reader in the page its writer is filling"
  exists o: output_t do exists i: input_t do
    reader[o].active & writer[i].open & reader[o].page = writer[i].current
  end end;
