-- SIZES
const
  FIFO_COUNT: 2;
  LINK_COUNT: 2;
  QUEUE_DEPTH: 2;             -- crossbar queue entries per FIFO
  HIT_DEPTH: 1;               -- records a hit FIFO holds here
  MAX_RECORDS: 2;             -- records per hit packet
  TIME_TICKS: true;
  TIME_CLEAR_AT_HEADER: true;
  MASK_DROPS_TIME: true;
  SEQ_LIMIT: 8;
  GRANT_SLOTS: 2;

  -- Seeded errors for the make target that shows each check failing.
  -- 0 is the design, 1 to 4 each break one rule of the protocol.
  FAULT: 0;

-- TYPES
type
  fifo_t: scalarset(FIFO_COUNT);
  link_t: scalarset(LINK_COUNT);
  seq_t: 0..SEQ_LIMIT - 1;    -- records ahead of this one before it leaves
  count_t: 1..MAX_RECORDS;
  records_t: 0..MAX_RECORDS;

  packet_t: enum { NO_PACKET, HIT_PACKET, TIME_PACKET };
  grant_kind_t: enum { GRANT, TIME_REQUEST };

  grant_message_t: record
    kind: grant_kind_t;
    fifo: fifo_t;
    count: count_t;
  end;

  hit_fifo_t: record
    count: 0..HIT_DEPTH;
    credit: 0..QUEUE_DEPTH;
    next_seq: seq_t;          -- offset the next written record gets
  end;

  queue_t: record
    length: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH - 1] of seq_t;
  end;

  grant_channel_t: record
    length: 0..GRANT_SLOTS;
    entry: array [0..GRANT_SLOTS - 1] of grant_message_t;
  end;

  -- Each report is its own wire, so reports of different kinds may
  -- arrive in any order.
  report_t: record
    last_taken: boolean;
    release: array [fifo_t] of boolean;
    header_sent: array [fifo_t] of boolean;
    time_cleared: boolean;
  end;

  framer_t: record
    kind: packet_t;
    fifo: fifo_t;
    count: count_t;
    taken: records_t;
    sent: records_t;
    held: boolean;            -- record register loaded, record not yet on the port
    held_seq: seq_t;
    next_valid: boolean;      -- pending grant
    next_fifo: fifo_t;
    next_count: count_t;
    time_request: boolean;
  end;

-- STATE
var
  hit_fifo: array [fifo_t] of hit_fifo_t;
  record_channel: array [fifo_t] of queue_t;
  queue: array [fifo_t] of queue_t;
  credit_channel: array [fifo_t] of 0..QUEUE_DEPTH;
  grant_channel: array [link_t] of grant_channel_t;
  report: array [link_t] of report_t;

  owner: array [fifo_t] of link_t;
  busy: array [link_t] of boolean;
  time_pending: array [link_t] of boolean;
  in_service: array [link_t] of boolean;

  framer: array [link_t] of framer_t;
  holding: array [link_t] of fifo_t;      -- granted, records still to take
  port_open: array [fifo_t] of boolean;   -- header on a port, check byte not yet

-- HELPERS
function min(a: records_t; b: 0..QUEUE_DEPTH): records_t;
begin
  if a < b then
    return a;
  endif;
  return b;
end;

procedure push_record(var channel: queue_t; seq: seq_t);
begin
  if channel.length = QUEUE_DEPTH then
    error "record arrives at a full queue";
  endif;
  channel.entry[channel.length] := seq;
  channel.length := channel.length + 1;
end;

procedure pop_record(var channel: queue_t);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    if i + 1 < channel.length then
      channel.entry[i] := channel.entry[i + 1];
    endif;
  end;
  channel.length := channel.length - 1;
  undefine channel.entry[channel.length];
end;

procedure shift_records(var channel: queue_t);
begin
  for i: 0..QUEUE_DEPTH - 1 do
    if i < channel.length then
      channel.entry[i] := channel.entry[i] - 1;
    endif;
  end;
end;

procedure send_grant(l: link_t; f: fifo_t; count: count_t);
var slot: 0..GRANT_SLOTS;
begin
  slot := grant_channel[l].length;
  if slot = GRANT_SLOTS then
    error "grant channel overflow";
  endif;
  grant_channel[l].entry[slot].kind := GRANT;
  grant_channel[l].entry[slot].fifo := f;
  grant_channel[l].entry[slot].count := count;
  grant_channel[l].length := slot + 1;
end;

procedure send_time_request(l: link_t);
var slot: 0..GRANT_SLOTS;
begin
  slot := grant_channel[l].length;
  if slot = GRANT_SLOTS then
    error "grant channel overflow";
  endif;
  grant_channel[l].entry[slot].kind := TIME_REQUEST;
  grant_channel[l].length := slot + 1;
end;

procedure report_last_taken(l: link_t);
begin
  if report[l].last_taken then
    error "second last-record report before the first was taken";
  endif;
  report[l].last_taken := true;
end;

procedure report_release(l: link_t; f: fifo_t);
begin
  if report[l].release[f] then
    error "second release report before the first was taken";
  endif;
  report[l].release[f] := true;
end;

procedure clear_time_request(l: link_t);
begin
  framer[l].time_request := false;
  if report[l].time_cleared then
    error "second time packet report before the first was taken";
  endif;
  report[l].time_cleared := true;
end;

procedure clear_packet(var frame: framer_t);
begin
  frame.kind := NO_PACKET;
  undefine frame.fifo;
  undefine frame.count;
  undefine frame.taken;
  undefine frame.sent;
end;

-- A record leaves: every offset of its FIFO moves down by one, so the
-- next record to leave always has offset 0.
procedure record_leaves(f: fifo_t);
begin
  hit_fifo[f].next_seq := hit_fifo[f].next_seq - 1;
  shift_records(record_channel[f]);
  shift_records(queue[f]);
  for l: link_t do
    if framer[l].held & framer[l].fifo = f then
      framer[l].held_seq := framer[l].held_seq - 1;
    endif;
  end;
end;

-- The allocator reads the queue occupancy. Records still on their way
-- from the hit FIFO are not ready, which seeded error 2 ignores.
function ready(f: fifo_t): 0..QUEUE_DEPTH;
begin
  if FAULT = 2 then
    return min(MAX_RECORDS, queue[f].length + record_channel[f].length);
  endif;
  return queue[f].length;
end;

function records_of(f: fifo_t): 0..SEQ_LIMIT;
var total: 0..SEQ_LIMIT;
begin
  total := hit_fifo[f].count + record_channel[f].length + queue[f].length;
  for l: link_t do
    if framer[l].held & framer[l].fifo = f then
      total := total + 1;
    endif;
  end;
  return total;
end;

-- RESET
startstate "reset"
begin
  for f: fifo_t do
    hit_fifo[f].count := 0;
    hit_fifo[f].credit := QUEUE_DEPTH;
    hit_fifo[f].next_seq := 0;
    record_channel[f].length := 0;
    queue[f].length := 0;
    for i: 0..QUEUE_DEPTH - 1 do
      undefine record_channel[f].entry[i];
      undefine queue[f].entry[i];
    end;
    credit_channel[f] := 0;
    undefine owner[f];
    port_open[f] := false;
  end;

  for l: link_t do
    grant_channel[l].length := 0;
    undefine grant_channel[l].entry;
    report[l].last_taken := false;
    report[l].time_cleared := false;
    for f: fifo_t do
      report[l].release[f] := false;
      report[l].header_sent[f] := false;
    end;
    busy[l] := false;
    time_pending[l] := false;
    in_service[l] := true;
    undefine holding[l];
    undefine framer[l];
    clear_packet(framer[l]);
    framer[l].held := false;
    framer[l].next_valid := false;
    framer[l].time_request := false;
  end;
end;

-- HIT FIFO AND CROSSBAR QUEUE
ruleset f: fifo_t do

  rule "group writes a record"
    hit_fifo[f].count < HIT_DEPTH
  ==>
  begin
    hit_fifo[f].count := hit_fifo[f].count + 1;
    hit_fifo[f].next_seq := hit_fifo[f].next_seq + 1;
  end;

  rule "hit FIFO sends its head record"
    hit_fifo[f].count > 0 & hit_fifo[f].credit > 0
  ==>
  begin
    push_record(record_channel[f], hit_fifo[f].next_seq - hit_fifo[f].count);
    hit_fifo[f].count := hit_fifo[f].count - 1;
    hit_fifo[f].credit := hit_fifo[f].credit - 1;
  end;

  rule "hit FIFO takes a credit"
    credit_channel[f] > 0
  ==>
  begin
    if hit_fifo[f].credit = QUEUE_DEPTH then
      error "credit beyond the queue depth";
    endif;
    credit_channel[f] := credit_channel[f] - 1;
    hit_fifo[f].credit := hit_fifo[f].credit + 1;
  end;

  rule "queue takes a record"
    record_channel[f].length > 0
  ==>
  begin
    push_record(queue[f], record_channel[f].entry[0]);
    pop_record(record_channel[f]);
  end;

end;

-- ALLOCATOR
ruleset f: fifo_t; l: link_t do

  rule "allocator grants"
    isundefined(owner[f]) & ready(f) > 0 & in_service[l] & !busy[l] & !time_pending[l]
  ==>
  var count: records_t;
  begin
    count := min(MAX_RECORDS, ready(f));
    if FAULT != 4 then
      owner[f] := l;
    endif;
    busy[l] := true;
    holding[l] := f;
    send_grant(l, f, count);
  end;


  rule "allocator takes a release"
    report[l].release[f]
  ==>
  begin
    report[l].release[f] := false;
    if isundefined(owner[f]) then
      error "release of a FIFO without owner";
    elsif owner[f] != l then
      error "release by a link that does not own the FIFO";
    endif;
    undefine owner[f];
  end;

  rule "allocator takes a header report"
    report[l].header_sent[f]
  ==>
  begin
    report[l].header_sent[f] := false;
    owner[f] := l;
  end;

end;

ruleset l: link_t do

  rule "allocator takes a last-record report"
    report[l].last_taken
  ==>
  begin
    report[l].last_taken := false;
    if !busy[l] then
      error "last-record report from a free link";
    endif;
    busy[l] := false;
  end;

  rule "allocator takes a time packet report"
    report[l].time_cleared
  ==>
  begin
    report[l].time_cleared := false;
    if !time_pending[l] then
      error "time packet report without a request";
    endif;
    time_pending[l] := false;
  end;

  -- Ticks are 16,384 cycles apart, far longer than any packet, so a tick
  -- is only allowed once every earlier time packet has been sent.
  rule "time tick"
    TIME_TICKS & forall k: link_t do !time_pending[k] & framer[k].kind != TIME_PACKET end
  ==>
  begin
    for k: link_t do
      if in_service[k] then
        time_pending[k] := true;
        send_time_request(k);
      endif;
    end;
  end;

  rule "link mask write"
    true
  ==>
  begin
    if in_service[l] & !exists k: link_t do k != l & in_service[k] end then
      -- write of an empty mask is refused
    else
      in_service[l] := !in_service[l];
      if FAULT = 3 & !in_service[l] & framer[l].next_valid then
        framer[l].next_valid := false;
        undefine framer[l].next_fifo;
        undefine framer[l].next_count;
      endif;
    endif;
  end;

end;

-- FRAMER
ruleset l: link_t do

  rule "framer takes a grant message"
    grant_channel[l].length > 0
  ==>
  var message: grant_message_t;
  begin
    message := grant_channel[l].entry[0];
    if grant_channel[l].length > 1 then
      grant_channel[l].entry[0] := grant_channel[l].entry[1];
    endif;
    grant_channel[l].length := grant_channel[l].length - 1;
    undefine grant_channel[l].entry[grant_channel[l].length];

    if message.kind = TIME_REQUEST then
      if framer[l].time_request then
        error "second time request before the first was sent";
      endif;
      framer[l].time_request := true;
    else
      if framer[l].time_request then
        error "grant to a link with a time packet to send";
      endif;
      if framer[l].next_valid then
        error "grant to a link with a pending grant";
      endif;
      if framer[l].kind = TIME_PACKET & !TIME_CLEAR_AT_HEADER then
        error "grant during a time packet";
      endif;
      if framer[l].kind = HIT_PACKET & framer[l].taken < framer[l].count then
        error "grant before the last record was taken";
      endif;
      framer[l].next_valid := true;
      framer[l].next_fifo := message.fifo;
      framer[l].next_count := message.count;
    endif;
  end;

  rule "framer starts a packet with its header"
    framer[l].kind = NO_PACKET
    & (framer[l].next_valid | framer[l].time_request & (in_service[l] | !MASK_DROPS_TIME))
  ==>
  begin
    if framer[l].next_valid then
      framer[l].kind := HIT_PACKET;
      framer[l].fifo := framer[l].next_fifo;
      framer[l].count := framer[l].next_count;
      framer[l].taken := 0;
      framer[l].sent := 0;
      framer[l].next_valid := false;
      if port_open[framer[l].fifo] then
        error "header before the previous check byte of its FIFO";
      endif;
      port_open[framer[l].fifo] := true;
      if FAULT = 4 then
        report[l].header_sent[framer[l].fifo] := true;
      endif;
      undefine framer[l].next_fifo;
      undefine framer[l].next_count;
    else
      framer[l].kind := TIME_PACKET;
      if TIME_CLEAR_AT_HEADER then
        clear_time_request(l);
      endif;
    endif;
  end;

  rule "framer drops a time packet out of service"
    MASK_DROPS_TIME & framer[l].time_request & !in_service[l] & framer[l].kind != TIME_PACKET
  ==>
  begin
    clear_time_request(l);
  end;

  -- The queue sits beside the framers, so a pop and its record are one step.
  rule "framer pops a record"
    framer[l].kind = HIT_PACKET & framer[l].taken < framer[l].count & !framer[l].held
  ==>
  var f: fifo_t;
  begin
    f := framer[l].fifo;
    if queue[f].length = 0 then
      error "pop of an empty queue";
    endif;
    framer[l].held := true;
    framer[l].held_seq := queue[f].entry[0];
    framer[l].taken := framer[l].taken + 1;
    pop_record(queue[f]);
    credit_channel[f] := credit_channel[f] + 1;
    if framer[l].taken = framer[l].count then
      undefine holding[l];
      report_last_taken(l);
      if FAULT = 1 then
        report_release(l, f);
      endif;
    endif;
  end;

  rule "record on the port"
    framer[l].kind = HIT_PACKET & framer[l].held
  ==>
  begin
    if framer[l].held_seq != 0 then
      error "record leaves out of order";
    endif;
    framer[l].held := false;
    undefine framer[l].held_seq;
    framer[l].sent := framer[l].sent + 1;
    record_leaves(framer[l].fifo);
  end;

  rule "check byte on the port"
    framer[l].kind = HIT_PACKET & framer[l].sent = framer[l].count
  ==>
  begin
    port_open[framer[l].fifo] := false;
    if FAULT != 1 then
      report_release(l, framer[l].fifo);
    endif;
    clear_packet(framer[l]);
  end;

  rule "time packet check byte on the port"
    framer[l].kind = TIME_PACKET
  ==>
  begin
    if !TIME_CLEAR_AT_HEADER then
      clear_time_request(l);
    endif;
    clear_packet(framer[l]);
  end;

end;

-- OWNERSHIP
invariant "a FIFO is held by at most one link"
  forall l: link_t do
    forall k: link_t do
      (l != k & !isundefined(holding[l]) & !isundefined(holding[k])) -> holding[l] != holding[k]
    end
  end;

invariant "a link holding a FIFO owns it"
  forall l: link_t do
    !isundefined(holding[l]) -> (!isundefined(owner[holding[l]]) & owner[holding[l]] = l)
  end;

invariant "a link is busy exactly while a granted packet has records to take"
  forall l: link_t do
    busy[l] = (report[l].last_taken | !isundefined(holding[l]))
  end;

-- DATA
invariant "every written record is somewhere until it leaves"
  forall f: fifo_t do
    hit_fifo[f].next_seq = records_of(f)
  end;

invariant "credits and queue places agree"
  forall f: fifo_t do
    hit_fifo[f].credit + record_channel[f].length + queue[f].length
      + credit_channel[f] = QUEUE_DEPTH
  end;

-- PROGRESS
liveness "every record leaves and every link goes idle"
  forall f: fifo_t do
    hit_fifo[f].count = 0 & record_channel[f].length = 0 & queue[f].length = 0
    & isundefined(owner[f])
  end
  & forall l: link_t do
    framer[l].kind = NO_PACKET & !framer[l].next_valid & !framer[l].time_request
    & grant_channel[l].length = 0 & !report[l].last_taken & !report[l].time_cleared
    & forall f: fifo_t do !report[l].release[f] end
  end;

-- COVERAGE
cover "full packet granted"
  exists l: link_t do framer[l].kind = HIT_PACKET & framer[l].count = MAX_RECORDS end;

cover "grant pending behind a packet"
  exists l: link_t do framer[l].kind = HIT_PACKET & framer[l].next_valid end;

cover "time request behind a pending grant"
  !TIME_TICKS | exists l: link_t do framer[l].next_valid & framer[l].time_request end;

cover "both links send hit packets"
  forall l: link_t do framer[l].kind = HIT_PACKET end;

cover "link out of service finishes a pending grant"
  exists l: link_t do !in_service[l] & framer[l].next_valid end;

cover "grant taken during a time packet"
  !TIME_TICKS | !TIME_CLEAR_AT_HEADER
  | exists l: link_t do framer[l].kind = TIME_PACKET & framer[l].next_valid end;

cover "time request on a link out of service"
  !TIME_TICKS | exists l: link_t do !in_service[l] & framer[l].time_request end;
