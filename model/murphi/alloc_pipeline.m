-- SIZES
const
  FIFO_COUNT: 2;
  LINK_COUNT: 2;
  QUEUE_DEPTH: 4;             -- crossbar queue entries per FIFO
  HIT_DEPTH: 1;               -- records a hit FIFO holds here
  MAX_RECORDS: 3;             -- records per hit packet
  RECORD_BYTES: 6;
  TIME_BYTES: 5;              -- 0xC0, three epoch bytes, check
  LAST_POSITION: 1 + MAX_RECORDS * RECORD_BYTES;
  SEQ_LIMIT: 7;
  STALL_LIMIT: 3;             -- cycles with records waiting and none moving

  -- The RTL has three registers from a FIFO read to the queue and two
  -- from a pop back to the credit counter. Two of the record registers
  -- are moved to the credit path here. The round trip stays at seven
  -- cycles, and since a group may write at any time the crossbar sees the
  -- same arrivals, with far fewer states.
  RECORD_STAGES: 1;
  CREDIT_STAGES: 4;

  -- Time packets
  TIME_CLEAR_AT_HEADER: true;
  MASK_DROPS_TIME: true;

  -- Seeded errors for the make target that shows each check failing.
  -- 0 is the design, 1 to 4 each break one rule of the protocol.
  FAULT: 0;

-- TYPES
type
  fifo_t: scalarset(FIFO_COUNT);
  link_t: scalarset(LINK_COUNT);
  count_t: 1..MAX_RECORDS;
  record_stage_t: 0..RECORD_STAGES - 1;
  credit_stage_t: 0..CREDIT_STAGES - 1;
  records_t: 0..MAX_RECORDS;
  position_t: 0..LAST_POSITION;
  seq_t: 0..SEQ_LIMIT - 1;    -- records of the FIFO ahead of this one
  packet_t: enum { IDLE, HIT_PACKET, TIME_PACKET };
  write_count_t: 0..FIFO_COUNT;

  fifo_state_t: record
    hit_count: 0..HIT_DEPTH;        -- records in the hit FIFO
    credit: 0..QUEUE_DEPTH;         -- credit counter at the hit FIFO
    in_flight: array [record_stage_t] of boolean;
    returning: array [credit_stage_t] of 0..LINK_COUNT;
    queue_count: 0..QUEUE_DEPTH;
    owner: link_t;                  -- undefined while free
    held: 0..LINK_COUNT;            -- popped, first byte not yet on a port
    written: 0..SEQ_LIMIT;          -- written and not yet on a port
    port_open: boolean;             -- header on a port, check byte not yet
  end;

  link_state_t: record
    kind: packet_t;                 -- packet whose byte is on the port
    fifo: fifo_t;
    count: count_t;
    position: position_t;           -- 0 header, 6n+1 check
    record_valid: boolean;          -- record register loaded, first byte not yet out
    record_seq: seq_t;
    grant_valid: boolean;           -- grant register, waits for the current packet
    grant_fifo: fifo_t;
    grant_count: count_t;
    busy: boolean;                  -- granted packet with records still to take
    time_pending: boolean;
  end;

  state_t: record
    fifo: array [fifo_t] of fifo_state_t;
    link: array [link_t] of link_state_t;
    fifo_pointer: fifo_t;
    link_pointer: link_t;
    stall: 0..STALL_LIMIT + 1;
  end;

var
  now: state_t;

-- HELPERS
function min(a: records_t; b: 0..QUEUE_DEPTH): records_t;
begin
  if a < b then
    return a;
  endif;
  return b;
end;

-- With two links every mask but 0 leaves at most one link out of service.
function in_service(l: link_t; mask_out: boolean; out_link: link_t): boolean;
begin
  return !mask_out | l != out_link;
end;

-- No write, a write of one FIFO, or a write of both
function writes(f: fifo_t; write_count: write_count_t; write_fifo: fifo_t): boolean;
begin
  return write_count = FIFO_COUNT | write_count = 1 & f = write_fifo;
end;

function flying(f: fifo_t): 0..RECORD_STAGES;
var total: 0..RECORD_STAGES;
begin
  total := 0;
  for s: record_stage_t do
    if now.fifo[f].in_flight[s] then
      total := total + 1;
    endif;
  end;
  return total;
end;

function credits_returning(f: fifo_t): 0..CREDIT_STAGES * LINK_COUNT;
var total: 0..CREDIT_STAGES * LINK_COUNT;
begin
  total := 0;
  for s: credit_stage_t do
    total := total + now.fifo[f].returning[s];
  end;
  return total;
end;

function check_position(count: count_t): position_t;
begin
  return 1 + count * RECORD_BYTES;
end;

-- Record i of a packet is loaded into the record register in the cycle
-- before its first byte is placed in the port register, which is the
-- cycle in which the byte at position 6i - 1 is on the port.
function popped(position: position_t; count: count_t): records_t;
begin
  if position / RECORD_BYTES >= count then
    return count;
  endif;
  return 1 + position / RECORD_BYTES;
end;

function holding(l: link_t; f: fifo_t): boolean;
begin
  if now.link[l].grant_valid & now.link[l].grant_fifo = f then
    return true;
  endif;
  return now.link[l].kind = HIT_PACKET & now.link[l].fifo = f
         & popped(now.link[l].position, now.link[l].count) < now.link[l].count;
end;

function holds_any(l: link_t): boolean;
begin
  for f: fifo_t do
    if holding(l, f) then
      return true;
    endif;
  end;
  return false;
end;

-- A full hit FIFO takes a write in the cycle in which it sends its head.
function has_room(f: fifo_t): boolean;
begin
  return now.fifo[f].hit_count < HIT_DEPTH | now.fifo[f].credit > 0;
end;

-- Inputs that lead to the same next state are explored once. A link is
-- only taken out of service in a cycle in which that can change the next
-- state, through a tick, a grant to it or a time packet it drops.
function mask_matters(l: link_t; tick: boolean): boolean;
begin
  if tick then
    return true;
  endif;
  if MASK_DROPS_TIME & now.link[l].time_pending then
    return true;
  endif;
  if FAULT = 3 & now.link[l].grant_valid then
    return true;
  endif;
  if now.link[l].busy | now.link[l].time_pending then
    return false;
  endif;
  return exists f: fifo_t do
    isundefined(now.fifo[f].owner) & now.fifo[f].queue_count > 0
  end;
end;

procedure clear_packet(var port: link_state_t);
begin
  port.kind := IDLE;
  undefine port.fifo;
  undefine port.count;
  undefine port.position;
end;

procedure clear_grant(var port: link_state_t);
begin
  port.grant_valid := false;
  undefine port.grant_fifo;
  undefine port.grant_count;
end;

-- A record pop loads the record register and frees a queue entry.
-- Arrivals are added to the queue after the pops of the same cycle.
procedure pop(var next: state_t; l: link_t; f: fifo_t; last: boolean);
begin
  if next.fifo[f].queue_count = 0 then
    error "pop of an empty queue";
  endif;
  if next.link[l].record_valid then
    error "record register loaded before its record left";
  endif;
  next.fifo[f].queue_count := next.fifo[f].queue_count - 1;
  if FAULT != 2 then
    next.fifo[f].returning[0] := next.fifo[f].returning[0] + 1;
  endif;
  next.link[l].record_valid := true;
  next.link[l].record_seq := next.fifo[f].held;
  next.fifo[f].held := next.fifo[f].held + 1;

  if last then
    next.link[l].busy := false;
    if FAULT = 1 then
      undefine next.fifo[f].owner;
    endif;
  endif;
end;

-- RESET
-- The reset pointers are any FIFO and any link, which symmetry makes one state.
ruleset first_fifo: fifo_t; first_link: link_t do
startstate "reset"
begin
  undefine now;
  for f: fifo_t do
    now.fifo[f].hit_count := 0;
    now.fifo[f].credit := QUEUE_DEPTH;
    for s: record_stage_t do
      now.fifo[f].in_flight[s] := false;
    end;
    for s: credit_stage_t do
      now.fifo[f].returning[s] := 0;
    end;
    now.fifo[f].queue_count := 0;
    now.fifo[f].held := 0;
    now.fifo[f].written := 0;
    now.fifo[f].port_open := false;
  end;
  for l: link_t do
    clear_packet(now.link[l]);
    clear_grant(now.link[l]);
    now.link[l].record_valid := false;
    now.link[l].busy := false;
    now.link[l].time_pending := false;
  end;
  now.fifo_pointer := first_fifo;
  now.link_pointer := first_link;
  now.stall := 0;
end;
end;

-- CLOCK
-- One rule is one core cycle. Every decision reads the registered state
-- (before) and writes the registers of the next cycle (now).
-- Inputs whose FIFO or link parameter is unused take it from the pointers,
-- so each input is explored once.
ruleset write_count: write_count_t; write_fifo: fifo_t;
        mask_out: boolean; out_link: link_t; tick: boolean do
rule "cycle"
  (write_count = 1 | write_fifo = now.fifo_pointer)
  & (mask_out | out_link = now.link_pointer)
  & (!tick | forall l: link_t do
               !now.link[l].time_pending & now.link[l].kind != TIME_PACKET
             end)
  & (forall f: fifo_t do !writes(f, write_count, write_fifo) | has_room(f) end)
  & (forall l: link_t do in_service(l, mask_out, out_link) | mask_matters(l, tick) end)
==>
var
  before: state_t;
  f: fifo_t;
  last_position: position_t;
  granted: boolean;
  grant_fifo: fifo_t;
  grant_link: link_t;
  sent: boolean;
  moved: boolean;
begin
  before := now;
  moved := false;

  -- RECORD AND CREDIT REGISTERS
  for f: fifo_t do
    for s: record_stage_t do
      if before.fifo[f].in_flight[s] then
        moved := true;
      endif;
      if s = 0 then
        now.fifo[f].in_flight[s] := false;
      else
        now.fifo[f].in_flight[s] := before.fifo[f].in_flight[s - 1];
      endif;
    end;
    for s: credit_stage_t do
      if s = 0 then
        now.fifo[f].returning[s] := 0;
      else
        now.fifo[f].returning[s] := before.fifo[f].returning[s - 1];
      endif;
    end;
  end;

  -- PORT CHECKS
  for l: link_t do
    if before.link[l].kind = HIT_PACKET then
      moved := true;
      f := before.link[l].fifo;
      last_position := check_position(before.link[l].count);

      if before.link[l].position = 0 then
        if before.fifo[f].port_open then
          error "header before the previous check byte of its FIFO";
        endif;
        now.fifo[f].port_open := true;
      elsif before.link[l].position = last_position then
        now.fifo[f].port_open := false;
      elsif before.link[l].position % RECORD_BYTES = 1 then
        if !before.link[l].record_valid then
          error "record byte without a record";
        endif;
        if before.link[l].record_seq != 0 then
          error "record leaves out of order";
        endif;
        now.link[l].record_valid := false;
        undefine now.link[l].record_seq;
        now.fifo[f].held := now.fifo[f].held - 1;
        now.fifo[f].written := now.fifo[f].written - 1;
        for k: link_t do
          if k != l & now.link[k].record_valid & now.link[k].fifo = f then
            now.link[k].record_seq := now.link[k].record_seq - 1;
          endif;
        end;
      endif;
    endif;
  end;

  -- FRAMERS
  for l: link_t do
    if before.link[l].kind = HIT_PACKET
       & before.link[l].position != check_position(before.link[l].count) then
      f := before.link[l].fifo;
      now.link[l].position := before.link[l].position + 1;

      if before.link[l].position % RECORD_BYTES = RECORD_BYTES - 1
         & before.link[l].position + 1 < RECORD_BYTES * before.link[l].count then
        pop(now, l, f,
            before.link[l].position + 1 = RECORD_BYTES * (before.link[l].count - 1));
      endif;

      -- Ownership ends at the same edge that places the check byte
      if before.link[l].position = RECORD_BYTES * before.link[l].count & FAULT != 1 then
        undefine now.fifo[f].owner;
      endif;

    elsif before.link[l].kind = TIME_PACKET & before.link[l].position != TIME_BYTES - 1 then
      now.link[l].position := before.link[l].position + 1;
      if before.link[l].position = TIME_BYTES - 2 & !TIME_CLEAR_AT_HEADER then
        now.link[l].time_pending := false;
      endif;

    elsif before.link[l].grant_valid then
      f := before.link[l].grant_fifo;
      now.link[l].kind := HIT_PACKET;
      now.link[l].fifo := f;
      now.link[l].count := before.link[l].grant_count;
      now.link[l].position := 0;
      clear_grant(now.link[l]);
      if FAULT = 4 then
        now.fifo[f].owner := l;
      endif;
      pop(now, l, f, before.link[l].grant_count = 1);
      moved := true;

    elsif before.link[l].time_pending & (in_service(l, mask_out, out_link) | !MASK_DROPS_TIME) then
      now.link[l].kind := TIME_PACKET;
      undefine now.link[l].fifo;
      undefine now.link[l].count;
      now.link[l].position := 0;
      if TIME_CLEAR_AT_HEADER then
        now.link[l].time_pending := false;
      endif;

    else
      clear_packet(now.link[l]);
    endif;
  end;

  -- ALLOCATOR
  -- With two FIFOs the round robin tries the FIFO at the pointer and then
  -- the other one, and links are tried the same way. Each pass looks at one
  -- FIFO or link, so the result does not depend on the order of a scalarset
  -- loop. More than two of either would need numbered types again.
  granted := false;
  for fifo_pass: 0..1 do
    for f: fifo_t do
      if (fifo_pass = 0) = (f = before.fifo_pointer) & !granted
         & isundefined(before.fifo[f].owner) & before.fifo[f].queue_count > 0 then
        for link_pass: 0..1 do
          for l: link_t do
            if (link_pass = 0) = (l = before.link_pointer) & !granted
               & in_service(l, mask_out, out_link) & !before.link[l].busy
               & !before.link[l].time_pending then
              granted := true;
              grant_fifo := f;
              grant_link := l;
            endif;
          end;
        end;
      endif;
    end;
  end;

  if granted then
    moved := true;
    if FAULT = 4 then
      -- owner is written when the framer starts the packet
    else
      now.fifo[grant_fifo].owner := grant_link;
    endif;
    now.link[grant_link].busy := true;
    now.link[grant_link].grant_valid := true;
    now.link[grant_link].grant_fifo := grant_fifo;
    now.link[grant_link].grant_count := min(MAX_RECORDS, before.fifo[grant_fifo].queue_count);
    for f: fifo_t do
      if f != grant_fifo then
        now.fifo_pointer := f;
      endif;
    end;
    for l: link_t do
      if l != grant_link then
        now.link_pointer := l;
      endif;
    end;
  endif;

  -- TIME TICK AND LINK MASK
  for l: link_t do
    if MASK_DROPS_TIME & !in_service(l, mask_out, out_link) then
      now.link[l].time_pending := false;
    endif;
    if tick & in_service(l, mask_out, out_link) then
      now.link[l].time_pending := true;
    endif;
    if FAULT = 3 & !in_service(l, mask_out, out_link) & now.link[l].grant_valid
       & now.link[l].kind != IDLE then
      clear_grant(now.link[l]);
      now.link[l].busy := false;
    endif;
  end;

  -- HIT FIFOS AND QUEUES
  for f: fifo_t do
    sent := before.fifo[f].hit_count > 0 & before.fifo[f].credit > 0;
    if sent then
      moved := true;
      now.fifo[f].in_flight[0] := true;
      now.fifo[f].hit_count := now.fifo[f].hit_count - 1;
      now.fifo[f].credit := now.fifo[f].credit - 1;
    endif;

    if before.fifo[f].returning[CREDIT_STAGES - 1] > 0 then
      if now.fifo[f].credit + before.fifo[f].returning[CREDIT_STAGES - 1] > QUEUE_DEPTH then
        error "credit beyond the queue depth";
      endif;
      now.fifo[f].credit := now.fifo[f].credit + before.fifo[f].returning[CREDIT_STAGES - 1];
    endif;

    -- Test the count registered before this cycle's pops. The RTL queue
    -- drops a record that finds it full even when a pop frees a place.
    if before.fifo[f].in_flight[RECORD_STAGES - 1] then
      if before.fifo[f].queue_count = QUEUE_DEPTH then
        error "record arrives at a full queue";
      endif;
      now.fifo[f].queue_count := now.fifo[f].queue_count + 1;
      if FAULT = 2 then
        now.fifo[f].returning[0] := now.fifo[f].returning[0] + 1;
      endif;
    endif;
  end;

  -- PROGRESS COUNTER
  if moved | forall f: fifo_t do before.fifo[f].written = 0 end then
    now.stall := 0;
  else
    now.stall := before.stall + 1;
  endif;

  -- GROUP WRITES
  for f: fifo_t do
    if writes(f, write_count, write_fifo) then
      now.fifo[f].hit_count := now.fifo[f].hit_count + 1;
      now.fifo[f].written := now.fifo[f].written + 1;
    endif;
  end;
end;
end;

-- OWNERSHIP
invariant "a FIFO is held by at most one link"
  forall f: fifo_t do
    forall l: link_t do
      forall k: link_t do
        l != k -> !(holding(l, f) & holding(k, f))
      end
    end
  end;

invariant "a link holding a FIFO owns it"
  forall l: link_t do
    forall f: fifo_t do
      holding(l, f) -> (!isundefined(now.fifo[f].owner) & now.fifo[f].owner = l)
    end
  end;

invariant "a link is busy exactly while a granted packet has records to take"
  forall l: link_t do
    now.link[l].busy = holds_any(l)
  end;

-- DATA
invariant "every written record is somewhere until it leaves"
  forall f: fifo_t do
    now.fifo[f].written = now.fifo[f].hit_count + flying(f)
                          + now.fifo[f].queue_count + now.fifo[f].held
  end;

invariant "credits and queue places agree"
  forall f: fifo_t do
    now.fifo[f].credit + flying(f) + now.fifo[f].queue_count
      + credits_returning(f) = QUEUE_DEPTH
  end;

-- PROGRESS
-- Without new writes the moves of records are finite, so a bound on the
-- cycles without a move means that every record can leave from every state.
invariant "records never wait without moving for more than the stall limit"
  now.stall <= STALL_LIMIT;

-- COVERAGE
cover "full packet"
  exists l: link_t do now.link[l].kind = HIT_PACKET & now.link[l].count = MAX_RECORDS end;

cover "next header follows the check byte at once"
  exists l: link_t do
    now.link[l].kind = HIT_PACKET & now.link[l].position = check_position(now.link[l].count)
    & now.link[l].grant_valid
  end;

cover "time packet behind a granted packet"
  exists l: link_t do
    now.link[l].time_pending & now.link[l].grant_valid & now.link[l].kind = HIT_PACKET
  end;

cover "grant made during a time packet"
  !TIME_CLEAR_AT_HEADER
  | exists l: link_t do now.link[l].kind = TIME_PACKET & now.link[l].grant_valid end;

cover "queue full"
  exists f: fifo_t do now.fifo[f].queue_count = QUEUE_DEPTH end;

cover "both links send full packets"
  forall l: link_t do now.link[l].kind = HIT_PACKET & now.link[l].count = MAX_RECORDS end;
