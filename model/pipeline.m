-- Pistoia-HA tag pipeline model

const
  LANE_COUNT: 2;
  TAG_COUNT: 2;
  LINE_COUNT: 3;
  WAY_COUNT: 2;
  MSHR_WAY_COUNT: 2;
  SLOT_COUNT: 1;
  REPLAY_DEPTH: 2;
  EVICTION_BUFFER_COUNT: 1;
  LINE_BUFFER_COUNT: 1;
  BEAT_COUNT: 2;
  VALUE_COUNT: 2;
  JOB_DEPTH: 3;
  HELD_DEPTH: 3;
  HOST_QUEUE_DEPTH: 3;
  REQUEST_LIMIT: 4;
  OUTSTANDING_LIMIT: LANE_COUNT * TAG_COUNT;

type
  Lane: scalarset(LANE_COUNT);
  Line: scalarset(LINE_COUNT);
  Way: scalarset(WAY_COUNT);
  MshrWay: scalarset(MSHR_WAY_COUNT);
  Tag: 0..TAG_COUNT - 1;
  Value: 0..VALUE_COUNT - 1;
  Beat: 0..BEAT_COUNT - 1;
  LineData: array[Beat] of Value;
  LineBufferIndex: 0..LINE_BUFFER_COUNT - 1;
  EvictionIndex: 0..EVICTION_BUFFER_COUNT - 1;
  SlotCount: 0..SLOT_COUNT;
  ReplaySlot: 0..REPLAY_DEPTH - 1;

  Kind: enum { LANE_OP, QUEUE_OP, FILL_OP, TAG_SLOT };
  Outcome: enum { REPLAY, READ_HIT, WRITE_HIT, MERGE, READ_MISS, WRITE_MISS, RETIRE, OTHER_VICTIM };
  JobKind: enum { HIT_READ, WRITE_DATA, FILL_WRITE, VICTIM_READ };
  FillState: enum { FILL_FREE, FILL_COLLECTING, FILL_FULL, FILL_GRANTED, FILL_WRITING };
  LineBufferState: enum { BUFFER_FREE, BUFFER_RESERVED, BUFFER_LOADING, BUFFER_SENDING };

  Answer: record
    lane: Lane;
    tag: Tag;
  end;

  RowEntry: record
    valid: boolean;
    line: Line;
    count: SlotCount;
    way: Way;
  end;

  Row: array[MshrWay] of RowEntry;

  -- One replay slot, where older[other] is set while the valid entry other is older
  ReplayEntry: record
    valid: boolean;
    waiting: boolean;
    ready: boolean;
    older: array[ReplaySlot] of boolean;
    lane: Lane;
    tag: Tag;
    write: boolean;
    line: Line;
    data: Value;
  end;
  SlotRow: array[0..SLOT_COUNT] of Answer;

  -- One pipeline register, with the P1 reads and the P2 decision it carries
  Stage: record
    valid: boolean;
    kind: Kind;
    lane: Lane;
    tag: Tag;
    write: boolean;
    line: Line;
    data: Value;
    line_buffer: LineBufferIndex;
    slot: ReplaySlot;
    entry: MshrWay;
    tags: array[Way] of Line;
    row: Row;
    slots: SlotRow;
    outcome: Outcome;
    way: Way;
    evict: boolean;
    victim_line: Line;
    writes_row: boolean;
    new_row: Row;
  end;

  Job: record
    kind: JobKind;
    next: 0..BEAT_COUNT;
    target: LineBufferIndex;
    data: Value;
  end;

  Request: record
    tag: Tag;
    write: boolean;
    line: Line;
    data: Value;
    committed: boolean;
  end;

  FifoEntry: record
    tag: Tag;
    write: boolean;
    line: Line;
    data: Value;
  end;

  HeldTagWrite: record
    way: Way;
    line: Line;
    slot_granted: boolean;
  end;

  HostRequest: record
    write: boolean;
    line: Line;
    entry: MshrWay;
    data: LineData;
  end;

  HostResponse: record
    entry: MshrWay;
    data: LineData;
  end;

var
  requests_left: 0..REQUEST_LIMIT;
  outstanding_limit: 0..OUTSTANDING_LIMIT;
  idle_phase: boolean;

  -- Requesters and their lane FIFOs
  pending: array[Lane] of record
    entries: array[0..TAG_COUNT - 1] of Request;
    count: 0..TAG_COUNT;
  end;
  fifos: array[Lane] of record
    entries: array[0..TAG_COUNT - 1] of FifoEntry;
    count: 0..TAG_COUNT;
  end;

  -- Pipeline registers
  p0: Stage;
  p1: Stage;
  p2: Stage;
  p3: Stage;
  last_row_valid: boolean;
  last_row: Row;

  -- Tag macro, valid and dirty flops, held tag writes
  tag_macro: array[Way] of Line;
  valid: array[Way] of boolean;
  dirty: array[Way] of boolean;
  held: record
    entries: array[0..HELD_DEPTH - 1] of HeldTagWrite;
    count: 0..HELD_DEPTH;
  end;

  -- MSHR row and merge-slot rows of the set
  mshr_row: Row;
  slot_rows: array[MshrWay] of SlotRow;

  -- Replay slots and the registered issue candidate
  replay: record
    entries: array[ReplaySlot] of ReplayEntry;
    issue_valid: boolean;
    issue_slot: ReplaySlot;
  end;

  -- Wake raised during a clock edge, clear between edges
  wake: boolean;

  -- Data ways and their beat jobs
  data_ways: array[Way] of LineData;
  jobs: array[Way] of record
    entries: array[0..JOB_DEPTH - 1] of Job;
    count: 0..JOB_DEPTH;
  end;

  fill: record
    state: FillState;
    entry: MshrWay;
    data: LineData;
    beats: 0..BEAT_COUNT;
    way: Way;
  end;

  eviction_buffers: array[EvictionIndex] of record
    valid: boolean;
    line: Line;
    data: LineData;
    read: 0..BEAT_COUNT;
    sent: 0..BEAT_COUNT;
  end;

  line_buffers: array[LineBufferIndex] of record
    state: LineBufferState;
    data: LineData;
    beats: 0..BEAT_COUNT;
    answers: array[0..SLOT_COUNT] of Answer;
    count: 0..SLOT_COUNT + 1;
  end;

  host_queue: record
    entries: array[0..HOST_QUEUE_DEPTH - 1] of HostRequest;
    count: 0..HOST_QUEUE_DEPTH;
  end;
  host_responses: record
    entries: array[0..MSHR_WAY_COUNT - 1] of HostResponse;
    count: 0..MSHR_WAY_COUNT;
  end;
  host_memory: array[Line] of LineData;

  -- Value of each line in the serial order of committed requests
  committed_data: array[Line] of Value;

-- Helpers

function WholeLine(value: Value): LineData;
var
  data: LineData;
begin
  for beat: Beat do
    data[beat] := value;
  end;
  return data;
end;

procedure Bubble(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

function IsOp(stage: Stage): boolean;
begin
  return stage.valid & stage.kind != TAG_SLOT;
end;

function IsFresh(stage: Stage): boolean;
begin
  return stage.valid & stage.kind = LANE_OP;
end;

function FreshInFlight(): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if IsFresh(p0) then count := count + 1; endif;
  if IsFresh(p1) then count := count + 1; endif;
  if IsFresh(p2) then count := count + 1; endif;
  if IsFresh(p3) then count := count + 1; endif;
  return count;
end;

function FreeSlots(): 0..REPLAY_DEPTH;
var
  count: 0..REPLAY_DEPTH;
begin
  count := 0;
  for slot: ReplaySlot do
    if !replay.entries[slot].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

-- Slot released by the re-issued request in P3
function ReleasedByP3(slot: ReplaySlot): boolean;
begin
  return p3.valid & p3.kind = QUEUE_OP & p3.outcome != REPLAY & p3.slot = slot;
end;

-- Request in P0 to P3 issued from a slot
function IssuedCount(slot: ReplaySlot): 0..4;
var
  count: 0..4;
begin
  count := 0;
  if p0.valid & p0.kind = QUEUE_OP then if p0.slot = slot then count := count + 1; endif; endif;
  if p1.valid & p1.kind = QUEUE_OP then if p1.slot = slot then count := count + 1; endif; endif;
  if p2.valid & p2.kind = QUEUE_OP then if p2.slot = slot then count := count + 1; endif; endif;
  if p3.valid & p3.kind = QUEUE_OP then if p3.slot = slot then count := count + 1; endif; endif;
  return count;
end;

-- Tag of a way as lookups see it, held writes first
function TagView(stage: Stage; way: Way): Line;
var
  line: Line;
begin
  if !isundefined(stage.tags[way]) then
    line := stage.tags[way];
  endif;
  for index := 0 to HELD_DEPTH - 1 do
    if index < held.count then
      if held.entries[index].way = way then
        line := held.entries[index].line;
      endif;
    endif;
  end;
  return line;
end;

function EffectiveTag(way: Way): Line;
var
  line: Line;
begin
  if !isundefined(tag_macro[way]) then
    line := tag_macro[way];
  endif;
  for index := 0 to HELD_DEPTH - 1 do
    if index < held.count then
      if held.entries[index].way = way then
        line := held.entries[index].line;
      endif;
    endif;
  end;
  return line;
end;

function HeldFor(way: Way): boolean;
begin
  return exists index: 0..HELD_DEPTH - 1 do
    index < held.count & held.entries[index].way = way
  end;
end;

function TagKnown(stage: Stage; way: Way): boolean;
begin
  return HeldFor(way) | !isundefined(stage.tags[way]);
end;

function EffectiveKnown(way: Way): boolean;
begin
  return HeldFor(way) | !isundefined(tag_macro[way]);
end;

-- MSHR row as P2 sees it, bypassing the writes of the two operations ahead
function RowView(stage: Stage): Row;
begin
  if p3.valid & p3.kind != TAG_SLOT then
    if p3.writes_row then
      return p3.new_row;
    endif;
  endif;
  if last_row_valid then
    return last_row;
  endif;
  return stage.row;
end;

-- Replay entry of the line older than the request, less the slot that P3 releases
function OlderInReplay(stage: Stage): boolean;
begin
  return exists slot: ReplaySlot do
    replay.entries[slot].valid
    & replay.entries[slot].line = stage.line
    & (stage.kind = LANE_OP | replay.entries[stage.slot].older[slot])
    & !ReleasedByP3(slot)
  end;
end;

function LineEvicting(line: Line): boolean;
begin
  return exists buffer: EvictionIndex do
    eviction_buffers[buffer].valid & eviction_buffers[buffer].line = line
  end;
end;

function FreeEvictionBuffers(): 0..EVICTION_BUFFER_COUNT;
var
  count: 0..EVICTION_BUFFER_COUNT;
begin
  count := 0;
  for buffer: EvictionIndex do
    if !eviction_buffers[buffer].valid then
      count := count + 1;
    endif;
  end;
  return count;
end;

function GrantedFillLine(stage: Stage; line: Line): boolean;
begin
  return stage.valid & stage.kind = FILL_OP & stage.line = line;
end;

-- Dirty bit with a write hit in P3
function DirtyView(way: Way): boolean;
begin
  return dirty[way] | (p3.valid & p3.kind != TAG_SLOT & p3.outcome = WRITE_HIT & p3.way = way);
end;

-- Free eviction buffer after the claim of the operation in P3
function EvictionBufferLeft(): boolean;
begin
  if p3.valid & p3.kind != TAG_SLOT then
    if (p3.outcome = READ_MISS | p3.outcome = WRITE_MISS) & p3.evict then
      return FreeEvictionBuffers() > 1;
    endif;
  endif;
  return FreeEvictionBuffers() > 0;
end;

-- Way written by an allocation in P3
function AllocatedAhead(way: Way): boolean;
begin
  return p3.valid & p3.kind != TAG_SLOT
         & (p3.outcome = READ_MISS | p3.outcome = WRITE_MISS)
         & p3.way = way;
end;

function ReservedInRow(row: Row; way: Way): boolean;
begin
  return exists entry: MshrWay do row[entry].valid & row[entry].way = way end;
end;

function VictimAllowed(row: Row; way: Way): boolean;
begin
  return !ReservedInRow(row, way) & !AllocatedAhead(way);
end;

-- Merge decision of P2
function Decide(stage: Stage; victim: Way): Outcome;
var
  row: Row;
  line: Line;
  hit: boolean;
  hit_way: Way;
begin
  if stage.kind = FILL_OP then
    return RETIRE;
  endif;

  line := stage.line;
  row := RowView(stage);

  -- Keep an older request to the line ahead
  if OlderInReplay(stage) then
    return REPLAY;
  endif;
  if p3.valid & p3.kind != TAG_SLOT then
    if stage.kind = LANE_OP & p3.kind = LANE_OP & p3.line = line & p3.outcome = REPLAY then
      return REPLAY;
    endif;

    -- Compare the line that P3 allocates
    if p3.line = line & (p3.outcome = READ_MISS | p3.outcome = WRITE_MISS) then
      return REPLAY;
    endif;

  endif;

  -- Compare the line of every granted fill
  if GrantedFillLine(p0, line) | GrantedFillLine(p1, line) | GrantedFillLine(p3, line) then
    return REPLAY;
  endif;

  -- Compare lines in eviction buffers and the dirty victim of P3
  if LineEvicting(line) then
    return REPLAY;
  endif;
  if p3.valid & p3.kind != TAG_SLOT then
    if (p3.outcome = READ_MISS | p3.outcome = WRITE_MISS) & p3.evict then
      if p3.victim_line = line then
        return REPLAY;
      endif;
    endif;
  endif;

  hit := false;
  for way: Way do
    if valid[way] then
      if TagKnown(stage, way) then
        if TagView(stage, way) = line then
          hit := true;
          hit_way := way;
        endif;
      endif;
    endif;
  end;
  if hit then
    if AllocatedAhead(hit_way) then
      return REPLAY;
    endif;
    if stage.write then
      return WRITE_HIT;
    endif;
    return READ_HIT;
  endif;

  for entry: MshrWay do
    if row[entry].valid & row[entry].line = line then
      if stage.write | row[entry].count = SLOT_COUNT then
        return REPLAY;
      endif;
      return MERGE;
    endif;
  end;

  if !stage.write & forall entry: MshrWay do row[entry].valid end then
    return REPLAY;
  endif;

  -- Choose a victim outside the reserved ways
  if forall way: Way do !VictimAllowed(row, way) end then
    return REPLAY;
  endif;
  if !VictimAllowed(row, victim) then
    return OTHER_VICTIM;
  endif;
  if valid[victim] & DirtyView(victim) & !EvictionBufferLeft() then
    return REPLAY;
  endif;
  if stage.write then
    return WRITE_MISS;
  endif;
  return READ_MISS;
end;

function HitWay(stage: Stage): Way;
var
  found: Way;
begin
  undefine found;
  for way: Way do
    if valid[way] then
      if TagKnown(stage, way) then
        if TagView(stage, way) = stage.line then
          found := way;
        endif;
      endif;
    endif;
  end;
  return found;
end;

procedure AddJob(way: Way; kind: JobKind; target: LineBufferIndex; data: Value);
begin
  alias queue: jobs[way] do
    assert queue.count < JOB_DEPTH "beat job queue overflow";
    undefine queue.entries[queue.count];
    queue.entries[queue.count].kind := kind;
    queue.entries[queue.count].next := 0;
    if kind = HIT_READ then
      queue.entries[queue.count].target := target;
    endif;
    if kind = WRITE_DATA then
      queue.entries[queue.count].data := data;
    endif;
    queue.count := queue.count + 1;
  end;
end;

-- Check that no older replay entry of the line is still waiting
procedure CheckLineOrder(stage: Stage);
begin
  if exists slot: ReplaySlot do
       replay.entries[slot].valid
       & replay.entries[slot].line = stage.line
       & (stage.kind = LANE_OP | replay.entries[stage.slot].older[slot])
     end then
    error "request committed ahead of an older replay entry of its line";
  endif;
end;

-- Check lane order and record the serial value
procedure Commit(stage: Stage);
var
  found: boolean;
begin
  CheckLineOrder(stage);
  alias requester: pending[stage.lane] do
    found := false;
    for index := 0 to TAG_COUNT - 1 do
      if !found & index < requester.count then
        if requester.entries[index].tag = stage.tag then
          found := true;
          if stage.write then
            committed_data[stage.line] := stage.data;
          else
            requester.entries[index].data := committed_data[stage.line];
          endif;
          requester.entries[index].committed := true;
        elsif requester.entries[index].line = stage.line
              & !requester.entries[index].committed then
          error "request committed ahead of an older request of its lane to its line";
        endif;
      endif;
    end;
    assert found "committed request is not outstanding";
  end;
end;

-- Check a completion at the lane
procedure Complete(lane: Lane; tag: Tag; write: boolean; data: LineData);
var
  found: boolean;
begin
  alias requester: pending[lane] do
    found := false;
    for position := 0 to TAG_COUNT - 1 do
      if !found & position < requester.count then
        if requester.entries[position].tag = tag then
          found := true;
          alias request: requester.entries[position] do
            if !request.committed | request.write != write then
              error "completion that the requester does not expect";
            endif;
            if !write then
              for beat: Beat do
                if data[beat] != request.data then
                  error "read returned data other than the latest committed write";
                endif;
              end;
            endif;
          end;
          for shift := 0 to TAG_COUNT - 2 do
            if shift >= position then
              requester.entries[shift] := requester.entries[shift + 1];
            endif;
          end;
          undefine requester.entries[TAG_COUNT - 1];
          requester.count := requester.count - 1;
        endif;
      endif;
    end;
    if !found then
      error "completion for a tag with no outstanding request";
    endif;
  end;
end;

procedure ReleaseLineBuffer(stage: Stage);
begin
  if !stage.write & stage.kind != FILL_OP then
    assert line_buffers[stage.line_buffer].state = BUFFER_RESERVED "line buffer not reserved";
    undefine line_buffers[stage.line_buffer];
    line_buffers[stage.line_buffer].state := BUFFER_FREE;
  endif;
end;

procedure PushHost(request: HostRequest);
begin
  assert host_queue.count < HOST_QUEUE_DEPTH "host queue overflow";
  host_queue.entries[host_queue.count] := request;
  host_queue.count := host_queue.count + 1;
end;

-- Take the victim out of the way
procedure Evict(stage: Stage);
var
  placed: boolean;
begin
  if stage.evict then
    placed := false;
    for buffer: EvictionIndex do
      if !placed & !eviction_buffers[buffer].valid then
        placed := true;
        undefine eviction_buffers[buffer];
        eviction_buffers[buffer].valid := true;
        eviction_buffers[buffer].line := stage.victim_line;
        eviction_buffers[buffer].read := 0;
        eviction_buffers[buffer].sent := 0;
        AddJob(stage.way, VICTIM_READ, 0, 0);
      endif;
    end;
    if !placed then
      error "two dirty victims claimed one eviction buffer";
    endif;
  endif;
  valid[stage.way] := false;
  dirty[stage.way] := false;
end;

-- Push a fresh request into the lowest free slot, younger than every valid entry
procedure PushReplay(stage: Stage);
var
  placed: boolean;
begin
  placed := false;
  for slot: ReplaySlot do
    if !placed & !replay.entries[slot].valid then
      placed := true;
      alias entry: replay.entries[slot] do
        undefine entry;
        entry.valid := true;
        entry.waiting := true;
        entry.ready := true;
        for other: ReplaySlot do
          entry.older[other] := other != slot & replay.entries[other].valid;
        end;
        entry.lane := stage.lane;
        entry.tag := stage.tag;
        entry.write := stage.write;
        entry.line := stage.line;
        if stage.write then
          entry.data := stage.data;
        endif;
      end;
      for other: ReplaySlot do
        if replay.entries[other].valid then
          replay.entries[other].older[slot] := false;
        endif;
      end;
    endif;
  end;
  assert placed "replay queue overflow";
end;

-- P3 work of one operation
procedure Execute(stage: Stage);
var
  request: HostRequest;
begin
  if stage.writes_row then
    mshr_row := stage.new_row;
  endif;

  switch stage.outcome
  case REPLAY:
    ReleaseLineBuffer(stage);

    -- Keep the slot of a re-issued request, which waits for a wake unless one came in flight
    if stage.kind = QUEUE_OP then
      assert replay.entries[stage.slot].valid & !replay.entries[stage.slot].waiting
        "re-issued request lost its replay slot";
      replay.entries[stage.slot].waiting := true;
    else
      PushReplay(stage);
    endif;

  case READ_HIT:
    Commit(stage);
    AddJob(stage.way, HIT_READ, stage.line_buffer, 0);
    line_buffers[stage.line_buffer].state := BUFFER_LOADING;
    line_buffers[stage.line_buffer].beats := 0;
    line_buffers[stage.line_buffer].answers[0].lane := stage.lane;
    line_buffers[stage.line_buffer].answers[0].tag := stage.tag;
    line_buffers[stage.line_buffer].count := 1;

  case WRITE_HIT:
    Commit(stage);
    AddJob(stage.way, WRITE_DATA, 0, stage.data);
    dirty[stage.way] := true;
    Complete(stage.lane, stage.tag, true, WholeLine(0));

  case MERGE:
    Commit(stage);
    ReleaseLineBuffer(stage);
    for entry: MshrWay do
      if stage.new_row[entry].valid & stage.new_row[entry].line = stage.line then
        slot_rows[entry][stage.new_row[entry].count].lane := stage.lane;
        slot_rows[entry][stage.new_row[entry].count].tag := stage.tag;
      endif;
    end;

  case READ_MISS:
    Commit(stage);
    ReleaseLineBuffer(stage);
    Evict(stage);
    for entry: MshrWay do
      if stage.new_row[entry].valid & stage.new_row[entry].line = stage.line then
        undefine slot_rows[entry];
        slot_rows[entry][0].lane := stage.lane;
        slot_rows[entry][0].tag := stage.tag;
        undefine request;
        request.write := false;
        request.line := stage.line;
        request.entry := entry;
        PushHost(request);
      endif;
    end;

  case WRITE_MISS:
    Commit(stage);
    Evict(stage);
    valid[stage.way] := true;
    dirty[stage.way] := true;
    AddJob(stage.way, WRITE_DATA, 0, stage.data);
    Complete(stage.lane, stage.tag, true, WholeLine(0));

  case RETIRE:
    wake := true;
    valid[stage.way] := true;
    dirty[stage.way] := false;
    AddJob(stage.way, FILL_WRITE, 0, 0);
    fill.state := FILL_WRITING;
    fill.way := stage.way;

    -- Answer every requester from one line buffer
    alias buffer: line_buffers[stage.line_buffer] do
      buffer.state := BUFFER_SENDING;
      buffer.data := fill.data;
      buffer.beats := BEAT_COUNT;
      buffer.count := stage.row[stage.entry].count + 1;
      for index := 0 to SLOT_COUNT do
        if index < buffer.count then
          buffer.answers[index] := stage.slots[index];
        endif;
      end;
    end;
  endswitch;

  -- Release the slot of a finished re-issued request and wake the others
  if stage.kind = QUEUE_OP & stage.outcome != REPLAY then
    undefine replay.entries[stage.slot];
    replay.entries[stage.slot].valid := false;
    for slot: ReplaySlot do
      if replay.entries[slot].valid then
        replay.entries[slot].older[stage.slot] := false;
      endif;
    end;
    wake := true;
  endif;
end;

-- Serve one beat of one job in a way
procedure ServeBeat(way: Way);
var
  chosen: 0..JOB_DEPTH;
  eligible: boolean;
  beat: Beat;
begin
  alias queue: jobs[way] do
    chosen := JOB_DEPTH;

    -- Take the oldest eligible hit read, else the oldest eligible job
    for pass := 0 to 1 do
      for index := 0 to JOB_DEPTH - 1 do
        if chosen = JOB_DEPTH & index < queue.count then
          if pass = 1 | queue.entries[index].kind = HIT_READ then
            eligible := true;
            for older := 0 to JOB_DEPTH - 1 do
              if older < index then
                if queue.entries[older].next <= queue.entries[index].next then
                  eligible := false;
                endif;
              endif;
            end;
            if eligible then
              chosen := index;
            endif;
          endif;
        endif;
      end;
    end;

    if chosen < JOB_DEPTH then
      alias job: queue.entries[chosen] do
        beat := job.next;
        switch job.kind
        case HIT_READ:
          line_buffers[job.target].data[beat] := data_ways[way][beat];
          line_buffers[job.target].beats := line_buffers[job.target].beats + 1;
          if line_buffers[job.target].beats = BEAT_COUNT then
            line_buffers[job.target].state := BUFFER_SENDING;
          endif;
        case WRITE_DATA:
          data_ways[way][beat] := job.data;
        case FILL_WRITE:
          data_ways[way][beat] := fill.data[beat];
        case VICTIM_READ:
          for buffer: EvictionIndex do
            if eviction_buffers[buffer].valid & eviction_buffers[buffer].read = beat then
              eviction_buffers[buffer].data[beat] := data_ways[way][beat];
              eviction_buffers[buffer].read := beat + 1;
            endif;
          end;
        endswitch;
        job.next := job.next + 1;
        if job.next = BEAT_COUNT then
          wake := true;
          if job.kind = FILL_WRITE then
            undefine fill;
            fill.state := FILL_FREE;
          endif;
          for index := 0 to JOB_DEPTH - 2 do
            if index >= chosen then
              queue.entries[index] := queue.entries[index + 1];
            endif;
          end;
          undefine queue.entries[JOB_DEPTH - 1];
          queue.count := queue.count - 1;
        endif;
      end;
    endif;
  end;
end;

-- Host ready for an eviction only while it holds no other write
function WritesQueued(): 0..HOST_QUEUE_DEPTH;
var
  count: 0..HOST_QUEUE_DEPTH;
begin
  count := 0;
  for index := 0 to HOST_QUEUE_DEPTH - 1 do
    if index < host_queue.count then
      if host_queue.entries[index].write then
        count := count + 1;
      endif;
    endif;
  end;
  return count;
end;

function Quiescent(): boolean;
begin
  return !p0.valid & !p1.valid & !p2.valid & !p3.valid
         & held.count = 0
         & (forall slot: ReplaySlot do !replay.entries[slot].valid end)
         & host_queue.count = 0 & host_responses.count = 0
         & fill.state = FILL_FREE
         & (forall lane: Lane do pending[lane].count = 0 end)
         & (forall entry: MshrWay do !mshr_row[entry].valid end)
         & (forall way: Way do jobs[way].count = 0 end)
         & (forall buffer: EvictionIndex do !eviction_buffers[buffer].valid end)
         & (forall buffer: LineBufferIndex do line_buffers[buffer].state = BUFFER_FREE end);
end;

function FreeLineBuffer(): boolean;
begin
  return exists buffer: LineBufferIndex do line_buffers[buffer].state = BUFFER_FREE end;
end;

function FirstFreeLineBuffer(): LineBufferIndex;
begin
  for buffer: LineBufferIndex do
    if line_buffers[buffer].state = BUFFER_FREE then
      return buffer;
    endif;
  end;
  error "no free line buffer";
end;

-- Power-up

procedure PowerUp(requests: 0..REQUEST_LIMIT; outstanding: 0..OUTSTANDING_LIMIT);
begin
  requests_left := requests;
  outstanding_limit := outstanding;
  idle_phase := false;
  undefine pending;
  undefine fifos;
  for lane: Lane do
    pending[lane].count := 0;
    fifos[lane].count := 0;
  end;
  Bubble(p0);
  Bubble(p1);
  Bubble(p2);
  Bubble(p3);
  last_row_valid := false;
  undefine last_row;
  undefine tag_macro;
  undefine held;
  held.count := 0;
  undefine mshr_row;
  undefine slot_rows;
  undefine replay;
  for slot: ReplaySlot do
    replay.entries[slot].valid := false;
  end;
  replay.issue_valid := false;
  wake := false;
  undefine jobs;
  undefine fill;
  fill.state := FILL_FREE;
  undefine eviction_buffers;
  undefine line_buffers;
  undefine host_queue;
  undefine host_responses;
  host_queue.count := 0;
  host_responses.count := 0;
  for way: Way do
    valid[way] := false;
    dirty[way] := false;
    data_ways[way] := WholeLine(0);
    jobs[way].count := 0;
  end;
  for entry: MshrWay do
    mshr_row[entry].valid := false;
  end;
  for buffer: EvictionIndex do
    eviction_buffers[buffer].valid := false;
  end;
  for buffer: LineBufferIndex do
    line_buffers[buffer].state := BUFFER_FREE;
  end;
  for line: Line do
    host_memory[line] := WholeLine(0);
    committed_data[line] := 0;
  end;
end;

-- Run three requests freely, and four with at most two outstanding, which keeps
-- the whole check within a few minutes
startstate "three requests"
begin
  PowerUp(REQUEST_LIMIT - 1, OUTSTANDING_LIMIT);
end;

startstate "four requests, two outstanding"
begin
  PowerUp(REQUEST_LIMIT, 2);
end;

function TotalPending(): 0..OUTSTANDING_LIMIT;
var
  count: 0..OUTSTANDING_LIMIT;
begin
  count := 0;
  for lane: Lane do
    count := count + pending[lane].count;
  end;
  return count;
end;

-- Requesters send between clock edges

ruleset lane: Lane; line: Line; write: boolean; data: Value do
  rule "lane sends a request"
    requests_left > 0
    & pending[lane].count < TAG_COUNT
    & TotalPending() < outstanding_limit
    & (write | data = 0)
  ==>
  var
    tag: Tag;
    used: boolean;
  begin
    requests_left := requests_left - 1;
    alias requester: pending[lane] do
      tag := 0;
      for candidate := TAG_COUNT - 1 to 0 by -1 do
        used := false;
        for index := 0 to TAG_COUNT - 1 do
          if index < requester.count then
            if requester.entries[index].tag = candidate then
              used := true;
            endif;
          endif;
        end;
        if !used then
          tag := candidate;
        endif;
      end;
      undefine requester.entries[requester.count];
      requester.entries[requester.count].tag := tag;
      requester.entries[requester.count].write := write;
      requester.entries[requester.count].line := line;
      requester.entries[requester.count].committed := false;
      if write then
        requester.entries[requester.count].data := data;
      endif;
      requester.count := requester.count + 1;
    end;

    alias entry: fifos[lane].entries[fifos[lane].count] do
      undefine entry;
      entry.tag := tag;
      entry.write := write;
      entry.line := line;
      if write then
        entry.data := data;
      endif;
    end;
    fifos[lane].count := fifos[lane].count + 1;
  end;
end;

-- The host serves a request between clock edges

ruleset index: 0..HOST_QUEUE_DEPTH - 1 do
  rule "host serves a request"
    index < host_queue.count
    & !(exists older: 0..HOST_QUEUE_DEPTH - 1 do
          older < index & host_queue.entries[older].line = host_queue.entries[index].line
        end)
  ==>
  var
    request: HostRequest;
  begin
    request := host_queue.entries[index];
    for shift := 0 to HOST_QUEUE_DEPTH - 2 do
      if shift >= index then
        host_queue.entries[shift] := host_queue.entries[shift + 1];
      endif;
    end;
    undefine host_queue.entries[HOST_QUEUE_DEPTH - 1];
    host_queue.count := host_queue.count - 1;

    if request.write then
      host_memory[request.line] := request.data;
    else
      assert host_responses.count < MSHR_WAY_COUNT "host response overflow";
      host_responses.entries[host_responses.count].entry := request.entry;
      host_responses.entries[host_responses.count].data := host_memory[request.line];
      host_responses.count := host_responses.count + 1;
    endif;
  end;
end;

-- Let a finished run idle without counting as a deadlock
rule "idle after the last request"
  requests_left = 0 & Quiescent()
==>
begin
  idle_phase := !idle_phase;
end;

-- Clock edge

ruleset victim: Way; granted_lane: Lane; response: 0..MSHR_WAY_COUNT do
  rule "clock"
    (response = MSHR_WAY_COUNT | (fill.state = FILL_FREE & response < host_responses.count))
    & (fifos[granted_lane].count > 0 | forall lane: Lane do fifos[lane].count = 0 end)
    & !(IsOp(p2) & Decide(p2, victim) = OTHER_VICTIM)
  ==>
  var
    source: Kind;
    granting: boolean;
    read_stage: Stage;
    decided: Stage;
    outcome: Outcome;
    row: Row;
    placed: boolean;
    holds: boolean;
    new_held: HeldTagWrite;
    grant: Stage;
    request: HostRequest;
    taking: boolean;
    taken_slot: ReplaySlot;
    candidate: array[ReplaySlot] of boolean;
    next_issue_valid: boolean;
    next_issue_slot: ReplaySlot;
  begin

    -- Arbitrate on the registered state: held tag write, fill, replay queue, lanes
    granting := true;
    if exists index: 0..HELD_DEPTH - 1 do
         index < held.count & !held.entries[index].slot_granted
       end then
      source := TAG_SLOT;
    elsif fill.state = FILL_FULL & FreeLineBuffer() then
      source := FILL_OP;
    elsif replay.issue_valid
          & (replay.entries[replay.issue_slot].write | FreeLineBuffer()) then
      source := QUEUE_OP;
    elsif fifos[granted_lane].count > 0
          & FreeSlots() >= FreshInFlight() + 1
          & (fifos[granted_lane].entries[0].write | FreeLineBuffer()) then
      source := LANE_OP;
    else
      granting := false;
    endif;

    taking := granting & source = QUEUE_OP;
    undefine taken_slot;
    if taking then
      taken_slot := replay.issue_slot;
    endif;

    -- Find the oldest waiting ready entry for the next cycle, less the one taken now
    for slot: ReplaySlot do
      candidate[slot] := replay.entries[slot].valid & replay.entries[slot].waiting
                         & replay.entries[slot].ready & !(taking & slot = taken_slot);
    end;
    next_issue_valid := false;
    undefine next_issue_slot;
    for slot: ReplaySlot do
      if candidate[slot]
         & !(exists other: ReplaySlot do candidate[other] & replay.entries[slot].older[other] end) then
        assert !next_issue_valid "two oldest replay candidates";
        next_issue_valid := true;
        next_issue_slot := slot;
      endif;
    end;

    -- P1 reads the tag macro, the MSHR row and a fill's merge slots
    read_stage := p1;
    if IsOp(p1) then
      for way: Way do
        if isundefined(tag_macro[way]) then
          undefine read_stage.tags[way];
        else
          read_stage.tags[way] := tag_macro[way];
        endif;
      end;
      read_stage.row := mshr_row;
      if p1.kind = FILL_OP then
        read_stage.slots := slot_rows[p1.entry];
      endif;
    endif;

    -- P2 decides
    decided := p2;
    holds := false;
    if IsOp(p2) then
      outcome := Decide(p2, victim);
      row := RowView(p2);
      decided.outcome := outcome;
      decided.writes_row := false;
      undefine decided.new_row;
      undefine decided.evict;
      undefine decided.victim_line;
      undefine decided.tags;
      switch outcome
      case READ_HIT, WRITE_HIT:
        decided.way := HitWay(p2);
      case MERGE:
        for entry: MshrWay do
          if row[entry].valid & row[entry].line = p2.line then
            row[entry].count := row[entry].count + 1;
          endif;
        end;
        decided.writes_row := true;
        decided.new_row := row;
      case READ_MISS, WRITE_MISS:
        decided.way := victim;
        decided.evict := valid[victim] & DirtyView(victim);
        if decided.evict then
          decided.victim_line := TagView(p2, victim);
        endif;
        if outcome = READ_MISS then
          placed := false;
          for entry: MshrWay do
            if !placed & !row[entry].valid then
              placed := true;
              row[entry].valid := true;
              row[entry].line := p2.line;
              row[entry].count := 0;
              row[entry].way := victim;
            endif;
          end;
          decided.writes_row := true;
          decided.new_row := row;
        endif;
      case RETIRE:
        decided.way := row[p2.entry].way;
        decided.line := row[p2.entry].line;
        decided.row := row;
        undefine row[p2.entry];
        row[p2.entry].valid := false;
        decided.writes_row := true;
        decided.new_row := row;
      else
      endswitch;

      if outcome = WRITE_MISS | outcome = RETIRE then
        holds := true;
        new_held.way := decided.way;
        new_held.line := decided.line;
        new_held.slot_granted := false;
      endif;
    endif;

    -- Write a held tag in the empty P1 slot
    if p1.valid & p1.kind = TAG_SLOT then
      assert held.count > 0 & held.entries[0].slot_granted "empty P1 slot without a held tag write";
      tag_macro[held.entries[0].way] := held.entries[0].line;
      for index := 0 to HELD_DEPTH - 2 do
        held.entries[index] := held.entries[index + 1];
      end;
      undefine held.entries[HELD_DEPTH - 1];
      held.count := held.count - 1;
    endif;

    -- Hold a new tag until the arbiter leaves a P1 slot empty
    if holds then
      assert held.count < HELD_DEPTH "held tag write overflow";
      held.entries[held.count] := new_held;
      held.count := held.count + 1;
    endif;

    -- Serve the data macros
    for way: Way do
      ServeBeat(way);
    end;

    -- P3 writes
    if IsOp(p3) then
      Execute(p3);
    endif;

    -- Send answers from line buffers
    for buffer: LineBufferIndex do
      alias line_buffer: line_buffers[buffer] do
        if line_buffer.state = BUFFER_SENDING then
          Complete(line_buffer.answers[0].lane, line_buffer.answers[0].tag, false, line_buffer.data);
          for index := 0 to SLOT_COUNT - 1 do
            line_buffer.answers[index] := line_buffer.answers[index + 1];
          end;
          undefine line_buffer.answers[SLOT_COUNT];
          line_buffer.count := line_buffer.count - 1;
          if line_buffer.count = 0 then
            undefine line_buffer;
            line_buffer.state := BUFFER_FREE;
          endif;
        endif;
      end;
    end;

    -- Send a finished eviction to the host
    for buffer: EvictionIndex do
      alias eviction: eviction_buffers[buffer] do
        if eviction.valid & eviction.read = BEAT_COUNT & WritesQueued() < EVICTION_BUFFER_COUNT then
          eviction.sent := eviction.sent + 1;

          -- Free the buffer once the host holds its last beat
          if eviction.sent = BEAT_COUNT then
            wake := true;
            undefine request;
            request.write := true;
            request.line := eviction.line;
            request.data := eviction.data;
            PushHost(request);
            undefine eviction;
            eviction.valid := false;
          endif;
        endif;
      end;
    end;

    -- Collect a host response in the fill buffer
    if fill.state = FILL_COLLECTING then
      fill.beats := fill.beats + 1;
      if fill.beats = BEAT_COUNT then
        fill.state := FILL_FULL;
      endif;
    endif;
    if response < MSHR_WAY_COUNT then
      fill.state := FILL_COLLECTING;
      fill.entry := host_responses.entries[response].entry;
      fill.data := host_responses.entries[response].data;
      fill.beats := 1;
      if !mshr_row[fill.entry].valid then
        error "host response for no waiting MSHR entry";
      endif;
      for shift := 0 to MSHR_WAY_COUNT - 2 do
        if shift >= response then
          host_responses.entries[shift] := host_responses.entries[shift + 1];
        endif;
      end;
      undefine host_responses.entries[MSHR_WAY_COUNT - 1];
      host_responses.count := host_responses.count - 1;
    endif;

    -- Take the granted operation
    undefine grant;
    grant.valid := false;
    if granting then
      switch source
      case TAG_SLOT:
        placed := false;
        for index := 0 to HELD_DEPTH - 1 do
          if !placed & index < held.count then
            if !held.entries[index].slot_granted then
              held.entries[index].slot_granted := true;
              placed := true;
            endif;
          endif;
        end;
        grant.valid := true;
        grant.kind := TAG_SLOT;
      case FILL_OP:
        grant.valid := true;
        grant.kind := FILL_OP;
        grant.entry := fill.entry;
        grant.line := mshr_row[fill.entry].line;
        fill.state := FILL_GRANTED;
      case QUEUE_OP:
        alias entry: replay.entries[taken_slot] do
          grant.valid := true;
          grant.kind := QUEUE_OP;
          grant.slot := taken_slot;
          grant.lane := entry.lane;
          grant.tag := entry.tag;
          grant.write := entry.write;
          grant.line := entry.line;
          if entry.write then
            grant.data := entry.data;
          endif;
          entry.waiting := false;
          entry.ready := false;
        end;
      case LANE_OP:
        alias entry: fifos[granted_lane].entries[0] do
          grant.valid := true;
          grant.kind := LANE_OP;
          grant.lane := granted_lane;
          grant.tag := entry.tag;
          grant.write := entry.write;
          grant.line := entry.line;
          if entry.write then
            grant.data := entry.data;
          endif;
        end;
        for index := 0 to TAG_COUNT - 2 do
          fifos[granted_lane].entries[index] := fifos[granted_lane].entries[index + 1];
        end;
        undefine fifos[granted_lane].entries[TAG_COUNT - 1];
        fifos[granted_lane].count := fifos[granted_lane].count - 1;
      endswitch;

      -- Reserve a line buffer for a read or a fill
      if source = FILL_OP | ((source = QUEUE_OP | source = LANE_OP) & !grant.write) then
        grant.line_buffer := FirstFreeLineBuffer();
        line_buffers[grant.line_buffer].state := BUFFER_RESERVED;
      endif;
    endif;

    -- Register the issue candidate
    replay.issue_valid := next_issue_valid;
    undefine replay.issue_slot;
    if next_issue_valid then
      replay.issue_slot := next_issue_slot;
    endif;

    -- Wake every valid entry but the one taken at this edge, in flight or not
    -- The design applies its registered wake one cycle later to the entries not taken
    -- in the wake's cycle, which gives the same ready bits as this immediate wake.
    if wake then
      for slot: ReplaySlot do
        if replay.entries[slot].valid & !(taking & slot = taken_slot) then
          replay.entries[slot].ready := true;
        endif;
      end;
    endif;
    wake := false;

    -- Register the row written in P3 for the lookup two behind
    last_row_valid := IsOp(p3) & p3.writes_row;
    if last_row_valid then
      last_row := p3.new_row;
    else
      undefine last_row;
    endif;

    -- Advance the pipeline
    p3 := decided;
    if IsOp(p3) & p3.kind != FILL_OP then
      undefine p3.slots;
      undefine p3.row;
    endif;
    p2 := read_stage;
    p1 := p0;
    p0 := grant;
  end;
end;

-- Ownership

invariant "one data way per line"
  forall first: Way do forall second: Way do
    first = second | !valid[first] | !valid[second]
    | !EffectiveKnown(first) | !EffectiveKnown(second)
    | EffectiveTag(first) != EffectiveTag(second)
  end end;

invariant "valid way has a tag"
  forall way: Way do !valid[way] | EffectiveKnown(way) end;

invariant "one MSHR entry per line"
  forall first: MshrWay do forall second: MshrWay do
    first = second | !mshr_row[first].valid | !mshr_row[second].valid
    | mshr_row[first].line != mshr_row[second].line
  end end;

invariant "no reserved way taken twice"
  forall first: MshrWay do forall second: MshrWay do
    first = second | !mshr_row[first].valid | !mshr_row[second].valid
    | mshr_row[first].way != mshr_row[second].way
  end end;

invariant "reserved way holds no valid line"
  forall entry: MshrWay do
    !mshr_row[entry].valid | !valid[mshr_row[entry].way]
  end;

invariant "line in flight is not resident"
  forall entry: MshrWay do forall way: Way do
    !mshr_row[entry].valid | !valid[way] | !EffectiveKnown(way)
    | EffectiveTag(way) != mshr_row[entry].line
  end end;


-- Replay queue

invariant "age bits order the valid replay entries"
  forall first: ReplaySlot do forall second: ReplaySlot do
    !replay.entries[first].valid
    | (!replay.entries[second].valid & !replay.entries[first].older[second])
    | (first = second & !replay.entries[first].older[second])
    | (first != second & replay.entries[second].valid
       & replay.entries[first].older[second] != replay.entries[second].older[first])
  end end;

invariant "age bits are transitive"
  forall first: ReplaySlot do forall second: ReplaySlot do forall third: ReplaySlot do
    !replay.entries[first].valid | !replay.entries[second].valid | !replay.entries[third].valid
    | !replay.entries[first].older[second] | !replay.entries[second].older[third]
    | replay.entries[first].older[third]
  end end end;

invariant "replay entry waits or is in flight exactly once"
  forall slot: ReplaySlot do
    (replay.entries[slot].valid & replay.entries[slot].waiting & IssuedCount(slot) = 0)
    | (replay.entries[slot].valid & !replay.entries[slot].waiting & IssuedCount(slot) = 1)
    | (!replay.entries[slot].valid & IssuedCount(slot) = 0)
  end;

invariant "issue candidate is a waiting ready entry"
  !replay.issue_valid
  | (replay.entries[replay.issue_slot].valid & replay.entries[replay.issue_slot].waiting
     & replay.entries[replay.issue_slot].ready);

-- Fail when every valid entry sleeps and nothing left in motion can wake one
invariant "no lost wake-up"
  !((forall slot: ReplaySlot do
       !replay.entries[slot].valid
       | (replay.entries[slot].waiting & !replay.entries[slot].ready)
     end)
    & (exists slot: ReplaySlot do replay.entries[slot].valid end)
    & !p0.valid & !p1.valid & !p2.valid & !p3.valid
    & held.count = 0 & fill.state = FILL_FREE
    & host_queue.count = 0 & host_responses.count = 0
    & (forall way: Way do jobs[way].count = 0 end)
    & (forall buffer: EvictionIndex do !eviction_buffers[buffer].valid end));
