-- ============================================================================
-- pipeline.m: slice link pipeline and grant loop
-- ============================================================================

const
  SLOTS           : 3;
  TENANTS         : 2;
  MAX_CHUNKS      : 2;
  FIFO_DEPTH      : 1;
  EGRESS_CREDITS  : 2;
  RELEASE_CREDITS : 1;
  RESETS          : 1;

type
  Slot        : scalarset(SLOTS);
  Tenant      : scalarset(TENANTS);
  Bit         : scalarset(2);
  Chunks      : 1..MAX_CHUNKS;
  Chunk       : 0..MAX_CHUNKS-1;
  Generation  : 0..1;
  Count       : 0..SLOTS;
  Depth       : 0..SLOTS+1;
  Position    : 0..SLOTS;

  NextState   : enum { NEXT_UNKNOWN, NEXT_NONE, NEXT_KNOWN };
  TagState    : enum { TAG_FREE, TAG_OUTSTANDING, TAG_RELEASED };

  IssueRecord : record
    slot   : Slot;
    tenant : Tenant;
    bit    : Bit;
    chunks : Chunks;
  end;

  IssueFifo : record
    count : 0..FIFO_DEPTH;
    entry : array [0..FIFO_DEPTH-1] of IssueRecord;
  end;

  -- Stream table row: tail of each stream of one tenant
  Row : array [Bit] of Slot;

  LinkStage : record
    valid : boolean;
    item  : IssueRecord;
    row   : Row;
  end;

  Beat : record
    valid : boolean;
    slot  : Slot;
    data  : Generation;
  end;

  -- Chunk 0 of one fill, named by its slot and generation
  Fill : record
    slot       : Slot;
    generation : Generation;
  end;

  -- Bypass register: the stream whose head it serves and that head's chunk 0
  BypassEntry : record
    valid  : boolean;
    tenant : Tenant;
    bit    : Bit;
    fill   : Fill;
  end;

  StreamState : record
    head_valid   : boolean;
    head         : Slot;
    head_chunks  : Chunks;
    next_state   : NextState;
    next         : Slot;
    next_chunks  : Chunks;
    next_arrived : boolean;
    ready        : boolean;
    chunk        : Chunk;
  end;

  GrantChoice : record
    valid  : boolean;
    tenant : Tenant;
    bit    : Bit;
  end;

  GrantStage : record
    valid  : boolean;
    tenant : Tenant;
    bit    : Bit;
    slot   : Slot;
    chunk  : Chunk;
    last   : boolean;
    bypass : boolean;
  end;

  -- Refill read: head is the slot whose link entry is read. Refill data:
  -- head as above, next and next_chunks as read.
  RefillStage : record
    valid       : boolean;
    tenant      : Tenant;
    bit         : Bit;
    head        : Slot;
    next        : Slot;
    next_chunks : Chunks;
  end;

  ExpectedRead : record
    slot       : Slot;
    generation : Generation;
    chunks     : Chunks;
  end;

  -- One deeper than the slots: a tag can be issued again while its last
  -- chunk is still in the bank read stage.
  ExpectedQueue : record
    count : Depth;
    entry : array [Position] of ExpectedRead;
  end;

var
  -- Requester and consumer
  tag_state         : array [Slot] of TagState;
  tag_generation    : array [Slot] of Generation;
  completion_flying : array [Slot] of array [Generation] of boolean;
  expected          : array [Tenant] of array [Bit] of ExpectedQueue;
  expected_chunk    : array [Tenant] of array [Bit] of Chunk;

  -- Completion input register
  input_beat : Beat;

  -- Per-slot flags
  issued     : array [Slot] of boolean;
  arrived    : array [Slot] of boolean;
  link_valid : array [Slot] of boolean;

  -- SRAM contents
  link_next    : array [Slot] of Slot;
  link_chunks  : array [Slot] of Chunks;
  stream_table : array [Tenant] of Row;
  bank_data    : array [Slot] of Generation;

  -- Issue queue and link pipeline
  fifo       : IssueFifo;
  link_stage : LinkStage;

  -- Completion buffer
  write_buffer : Beat;
  bypass       : BypassEntry;

  -- Streams, grant and refill
  stream      : array [Tenant] of array [Bit] of StreamState;
  grant_stage : GrantStage;
  refill_read : RefillStage;
  refill_data : RefillStage;

  -- Credits
  egress_credits  : 0..EGRESS_CREDITS;
  egress_held     : 0..EGRESS_CREDITS;
  release_credits : 0..RELEASE_CREDITS;

  resets_left : 0..RESETS;

-- ----------------------------------------------------------------------------
-- Clearing, copying and queues
-- ----------------------------------------------------------------------------

procedure CopySlot(var target : Slot; source : Slot);
begin
  if isundefined(source) then
    undefine target;
  else
    target := source;
  endif;
end;

procedure ClearBeat(var beat : Beat);
begin
  beat.valid := false;
  undefine beat.slot;
  undefine beat.data;
end;

procedure ClearRefill(var stage : RefillStage);
begin
  stage.valid := false;
  undefine stage.tenant;
  undefine stage.bit;
  undefine stage.head;
  undefine stage.next;
  undefine stage.next_chunks;
end;

procedure ClearGrant(var stage : GrantStage);
begin
  stage.valid := false;
  undefine stage.tenant;
  undefine stage.bit;
  undefine stage.slot;
  undefine stage.chunk;
  undefine stage.last;
  undefine stage.bypass;
end;

procedure ClearBypass();
begin
  bypass.valid := false;
  undefine bypass.tenant;
  undefine bypass.bit;
  undefine bypass.fill;
end;

procedure ClearLinkStage();
begin
  link_stage.valid := false;
  undefine link_stage.item;
  undefine link_stage.row;
end;

procedure EmptyStream(var state : StreamState);
begin
  state.head_valid   := false;
  undefine state.head;
  undefine state.head_chunks;
  undefine state.next_state;
  undefine state.next;
  undefine state.next_chunks;
  state.next_arrived := false;
  state.ready        := false;
  state.chunk        := 0;
end;

procedure ClearExpected(var queue : ExpectedQueue);
begin
  queue.count := 0;
  for i : Position do
    undefine queue.entry[i];
  end;
end;

procedure PushExpected(var queue : ExpectedQueue; item : ExpectedRead);
begin
  assert queue.count <= SLOTS "expected queue overflow";
  queue.entry[queue.count] := item;
  queue.count := queue.count + 1;
end;

procedure PopExpected(var queue : ExpectedQueue);
begin
  for i : Position do
    if i + 1 < queue.count then
      queue.entry[i] := queue.entry[i+1];
    endif;
  end;
  undefine queue.entry[queue.count-1];
  queue.count := queue.count - 1;
end;

-- ----------------------------------------------------------------------------
-- Bank arbitration and grant eligibility
-- ----------------------------------------------------------------------------

-- The arrival flag is set when the beat is accepted, so a beat for a slot
-- whose beat waits in the write buffer is dropped by that flag alone.
function BeatAccepted() : boolean;
begin
  return input_beat.valid
         & issued[input_beat.slot]
         & !arrived[input_beat.slot];
end;

function BankReadNow() : boolean;
begin
  return grant_stage.valid & !grant_stage.bypass;
end;

-- Write buffer state in the next cycle, known in this one
function FullNext() : boolean;
begin
  return BeatAccepted() & (BankReadNow() | write_buffer.valid);
end;

-- Any beat blocks the bank read, dropped or not, which keeps the drop check
-- out of the grant loop.
function ReadBlocked() : boolean;
begin
  return input_beat.valid & (BankReadNow() | write_buffer.valid);
end;

function FromBypass(tenant : Tenant; bit : Bit) : boolean;
begin
  return bypass.valid & bypass.tenant = tenant & bypass.bit = bit;
end;

function HeadHit(tenant : Tenant; bit : Bit) : boolean;
begin
  return stream[tenant][bit].head_valid & stream[tenant][bit].head = input_beat.slot;
end;

function LastChunk(tenant : Tenant; bit : Bit) : boolean;
begin
  return stream[tenant][bit].chunk + 1 = stream[tenant][bit].head_chunks;
end;

function Eligible(tenant : Tenant; bit : Bit) : boolean;
begin
  return stream[tenant][bit].head_valid
         & stream[tenant][bit].ready
         & egress_credits > 0
         & (!ReadBlocked() | FromBypass(tenant, bit))
         & (!LastChunk(tenant, bit)
            | (stream[tenant][bit].next_state != NEXT_UNKNOWN & release_credits > 0));
end;

function AnyEligible() : boolean;
begin
  return exists tenant : Tenant do exists bit : Bit do Eligible(tenant, bit) end end;
end;

-- ----------------------------------------------------------------------------
-- Canonical form of idle fields
-- ----------------------------------------------------------------------------

-- Fields that the logic never reads in the present state are undefined, so
-- that states differing only in stale values are merged. Any read of such a
-- field by the model of the logic is then reported as an error.
procedure Canonicalize();
var
  referenced : boolean;
begin
  for tenant : Tenant do
    for bit : Bit do
      if !stream[tenant][bit].head_valid then
        EmptyStream(stream[tenant][bit]);
        undefine stream_table[tenant][bit];
        if link_stage.valid then
          if link_stage.item.tenant = tenant then
            undefine link_stage.row[bit];
          endif;
        endif;
      elsif stream[tenant][bit].next_state != NEXT_KNOWN then
        undefine stream[tenant][bit].next;
        undefine stream[tenant][bit].next_chunks;
        stream[tenant][bit].next_arrived := false;
      endif;
    end;
  end;

  -- Link-valid flags have no reset, so the flag of a slot that is not
  -- issued is never read before FIFO entry clears it.
  for slot : Slot do
    if !issued[slot] then
      undefine link_valid[slot];
      undefine link_next[slot];
      undefine link_chunks[slot];
    elsif !link_valid[slot] then
      undefine link_next[slot];
      undefine link_chunks[slot];
    endif;

    if !arrived[slot] | (write_buffer.valid & write_buffer.slot = slot) then
      undefine bank_data[slot];
    endif;

    referenced := tag_state[slot] != TAG_FREE
                  | completion_flying[slot][0]
                  | completion_flying[slot][1]
                  | (input_beat.valid & input_beat.slot = slot)
                  | (write_buffer.valid & write_buffer.slot = slot);
    if !referenced then
      undefine tag_generation[slot];
    endif;
  end;

  -- The bypass data stays in the register after use and is read by the
  -- read stage in the cycle after the grant.
  if !bypass.valid then
    undefine bypass.tenant;
    undefine bypass.bit;
    if !(grant_stage.valid & grant_stage.bypass) then
      undefine bypass.fill;
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

procedure ResetCore();
begin
  for slot : Slot do
    issued[slot]  := false;
    arrived[slot] := false;
  end;
  for tenant : Tenant do
    for bit : Bit do
      EmptyStream(stream[tenant][bit]);
    end;
  end;
  ClearBeat(input_beat);
  fifo.count := 0;
  for i : 0..FIFO_DEPTH-1 do
    undefine fifo.entry[i];
  end;
  ClearLinkStage();
  ClearBeat(write_buffer);
  ClearBypass();
  ClearGrant(grant_stage);
  ClearRefill(refill_read);
  ClearRefill(refill_data);
  egress_credits  := EGRESS_CREDITS;
  egress_held     := 0;
  release_credits := RELEASE_CREDITS;
end;

startstate "idle"
begin
  for slot : Slot do
    tag_state[slot] := TAG_FREE;
    undefine tag_generation[slot];
    for generation : Generation do
      completion_flying[slot][generation] := false;
    end;
    undefine link_valid[slot];
    undefine link_next[slot];
    undefine link_chunks[slot];
    undefine bank_data[slot];
  end;
  for tenant : Tenant do
    undefine stream_table[tenant];
    for bit : Bit do
      ClearExpected(expected[tenant][bit]);
      expected_chunk[tenant][bit] := 0;
    end;
  end;
  ResetCore();
  resets_left := RESETS;
end;

-- ----------------------------------------------------------------------------
-- Requester
-- ----------------------------------------------------------------------------

-- A record enters the FIFO between two clocks, and its beat may meet the drop
-- check from the next cycle on. A late beat for a reused tag must have met
-- the check before that. The top guarantees it, because a beat takes five
-- edges to the check and a record six to FIFO entry, and the requester
-- reuses a tag only after its old beat has been accepted.
ruleset slot : Slot; tenant : Tenant; bit : Bit; chunks : Chunks do
  rule "record enters the FIFO"
    fifo.count < FIFO_DEPTH
    & tag_state[slot] = TAG_FREE
    & !completion_flying[slot][0]
    & !completion_flying[slot][1]
    & !(input_beat.valid & input_beat.slot = slot)
  ==>
  var
    read : ExpectedRead;
  begin
    tag_state[slot] := TAG_OUTSTANDING;
    if isundefined(tag_generation[slot]) then
      tag_generation[slot] := 0;
    else
      tag_generation[slot] := 1 - tag_generation[slot];
    endif;
    completion_flying[slot][tag_generation[slot]] := true;

    -- Record for a slot already issued is dropped
    if !issued[slot] then
      issued[slot]     := true;
      link_valid[slot] := false;
      fifo.entry[fifo.count].slot   := slot;
      fifo.entry[fifo.count].tenant := tenant;
      fifo.entry[fifo.count].bit    := bit;
      fifo.entry[fifo.count].chunks := chunks;
      fifo.count := fifo.count + 1;

      read.slot       := slot;
      read.generation := tag_generation[slot];
      read.chunks     := chunks;
      PushExpected(expected[tenant][bit], read);
    endif;
    Canonicalize();
  end;
end;

ruleset slot : Slot; generation : Generation do
  rule "present beat"
    !input_beat.valid & completion_flying[slot][generation]
  ==>
  begin
    completion_flying[slot][generation] := false;
    input_beat.valid := true;
    input_beat.slot  := slot;
    input_beat.data  := generation;
    Canonicalize();
  end;
end;

-- A second beat for a read whose beat waits in the write buffer, carrying
-- other data. It must be dropped.
rule "present duplicate beat"
  !input_beat.valid & write_buffer.valid
==>
begin
  input_beat.valid := true;
  input_beat.slot  := write_buffer.slot;
  input_beat.data  := 1 - write_buffer.data;
  Canonicalize();
end;

ruleset slot : Slot do
  rule "release returns"
    tag_state[slot] = TAG_RELEASED
  ==>
  begin
    tag_state[slot] := TAG_FREE;
    release_credits := release_credits + 1;
    Canonicalize();
  end;
end;

rule "egress credit returns"
  egress_held > 0
==>
begin
  egress_held    := egress_held - 1;
  egress_credits := egress_credits + 1;
end;

-- ----------------------------------------------------------------------------
-- Core reset alone
-- ----------------------------------------------------------------------------

-- The SRAMs keep their contents. They are undefined here because the logic
-- must never read what they held before the reset.
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;

  for slot : Slot do
    tag_state[slot] := TAG_FREE;
    undefine link_next[slot];
    undefine link_chunks[slot];
    undefine bank_data[slot];
  end;
  for tenant : Tenant do
    undefine stream_table[tenant];
    for bit : Bit do
      ClearExpected(expected[tenant][bit]);
      expected_chunk[tenant][bit] := 0;
    end;
  end;
  ResetCore();
  Canonicalize();
end;

-- ----------------------------------------------------------------------------
-- One clock cycle of the slice
-- ----------------------------------------------------------------------------

procedure Clock(var choice : GrantChoice);
var
  accepted     : boolean;
  read_now     : boolean;
  write_valid  : boolean;
  write_slot   : Slot;
  write_data   : Generation;
  buffer_next  : Beat;
  capture      : boolean;
  hit_tenant   : Tenant;
  hit_bit      : Bit;

  fill         : Fill;
  read         : ExpectedRead;
  released     : boolean;
  release_slot : Slot;

  granted      : GrantStage;
  advance      : boolean;
  old_head     : Slot;
  old_next     : NextState;
  next_linked  : boolean;
  refill_next  : RefillStage;

  item         : IssueRecord;
  link_active  : boolean;
  link_empty   : boolean;
  link_stall   : boolean;
  link_write   : boolean;
  link_tail    : Slot;
  link_unknown : boolean;
  link_refill  : boolean;
  row_written  : Row;
  pop          : boolean;
  forward      : boolean;
  table_read   : boolean;
begin
  if choice.valid then
    assert Eligible(choice.tenant, choice.bit) "grant of a stream that is not eligible";
  endif;

  -- Completion input: drop check and bank arbitration
  accepted := BeatAccepted();
  read_now := BankReadNow();
  write_valid := false;
  undefine write_slot;
  undefine write_data;
  ClearBeat(buffer_next);

  if write_buffer.valid then
    assert !read_now "bank read granted while the write buffer is full";
    write_valid := true;
    write_slot  := write_buffer.slot;
    write_data  := write_buffer.data;
    if accepted then
      buffer_next := input_beat;
    endif;
  elsif accepted & read_now then
    buffer_next := input_beat;
  elsif accepted then
    write_valid := true;
    write_slot  := input_beat.slot;
    write_data  := input_beat.data;
  endif;
  assert buffer_next.valid = FullNext() "write buffer state differs from its prediction";

  -- Bypass capture, only into a free register and never while the read
  -- stage still needs the data of a bypass grant
  capture := false;
  undefine hit_tenant;
  undefine hit_bit;
  if accepted & !bypass.valid & !(grant_stage.valid & grant_stage.bypass) then
    for tenant : Tenant do
      for bit : Bit do
        if HeadHit(tenant, bit) then
          capture    := true;
          hit_tenant := tenant;
          hit_bit    := bit;
        endif;
      end;
    end;
  endif;

  -- Chunk of last cycle's grant, checked as it enters the egress FIFO. A
  -- bank read sees the banks before this cycle's write, which never meets
  -- it. The bypass data is taken one cycle later, after this cycle's capture.
  released := false;
  undefine release_slot;
  if grant_stage.valid then
    if grant_stage.bypass then
      if capture then
        fill.slot       := input_beat.slot;
        fill.generation := input_beat.data;
      else
        fill := bypass.fill;
      endif;
    else
      fill.slot       := grant_stage.slot;
      fill.generation := bank_data[grant_stage.slot];
    endif;

    alias queue : expected[grant_stage.tenant][grant_stage.bit] do
      assert queue.count > 0 "chunk from a stream with no read outstanding";
      read := queue.entry[0];
      assert grant_stage.slot = read.slot "chunk out of issue order";
      assert grant_stage.chunk = expected_chunk[grant_stage.tenant][grant_stage.bit] "chunk index out of order";
      assert fill.slot = read.slot & fill.generation = read.generation "chunk data from another fill";
      assert grant_stage.last = (grant_stage.chunk + 1 = read.chunks) "last flag wrong";
      if grant_stage.last then
        PopExpected(queue);
        expected_chunk[grant_stage.tenant][grant_stage.bit] := 0;
      else
        expected_chunk[grant_stage.tenant][grant_stage.bit] := grant_stage.chunk + 1;
      endif;
    end;
    egress_held := egress_held + 1;

    if grant_stage.last then
      released      := true;
      release_slot  := grant_stage.slot;
    endif;
  endif;

  -- Link stage decisions, from the state at the start of the cycle
  link_active := link_stage.valid;
  link_empty  := false;
  link_stall  := false;
  link_write  := false;
  link_unknown := false;
  link_refill  := false;
  undefine link_tail;
  undefine item;
  if link_active then
    item       := link_stage.item;
    link_empty := !stream[item.tenant][item.bit].head_valid;

    -- The refill read has the link table, and the link stage waits for it
    -- even when its stream is empty and it writes no link.
    link_stall := refill_read.valid;
    link_write := !link_empty & !link_stall;
    if link_write then
      link_tail    := link_stage.row[item.bit];
      link_unknown := stream[item.tenant][item.bit].next_state = NEXT_UNKNOWN;
      if refill_data.valid then
        link_refill := refill_data.tenant = item.tenant & refill_data.bit = item.bit;
      endif;
    endif;
  endif;

  -- Grant
  ClearGrant(granted);
  advance := false;
  undefine old_head;
  undefine old_next;
  next_linked := false;
  ClearRefill(refill_next);
  if choice.valid then
    alias state : stream[choice.tenant][choice.bit] do
      granted.valid  := true;
      granted.tenant := choice.tenant;
      granted.bit    := choice.bit;
      granted.slot   := state.head;
      granted.chunk  := state.chunk;
      granted.last   := LastChunk(choice.tenant, choice.bit);
      granted.bypass := FromBypass(choice.tenant, choice.bit);
      assert issued[state.head] & arrived[state.head] "grant of a slot that has not arrived";
      egress_credits := egress_credits - 1;

      if granted.last then
        advance  := true;
        old_head := state.head;
        old_next := state.next_state;
        assert old_next != NEXT_UNKNOWN "advance with the next slot unknown";
        if old_next = NEXT_KNOWN then
          next_linked := link_valid[state.next];
        endif;
        assert release_credits > 0 "release without a credit";
        release_credits := release_credits - 1;
      else
        state.chunk := state.chunk + 1;
      endif;
    end;
  endif;

  -- Refill data returns: the head's next slot becomes known
  if refill_data.valid then
    alias state : stream[refill_data.tenant][refill_data.bit] do
      assert state.head_valid & state.head = refill_data.head "refill for a head that has moved";
      assert state.next_state = NEXT_UNKNOWN "refill while the next slot is known";
      state.next_state   := NEXT_KNOWN;
      state.next         := refill_data.next;
      state.next_chunks  := refill_data.next_chunks;
      state.next_arrived := arrived[refill_data.next];
    end;
  endif;

  -- Refill read at the link SRAM
  ClearRefill(refill_data);
  if refill_read.valid then
    assert issued[refill_read.head] & link_valid[refill_read.head] "refill read of a slot with no link";
    refill_data             := refill_read;
    refill_data.next        := link_next[refill_read.head];
    refill_data.next_chunks := link_chunks[refill_read.head];
  endif;

  -- Link stage actions
  if link_active & link_empty & !link_stall then
    alias state : stream[item.tenant][item.bit] do
      state.head_valid  := true;
      state.head        := item.slot;
      state.head_chunks := item.chunks;
      state.chunk       := 0;
      state.next_state  := NEXT_NONE;
      state.ready       := arrived[item.slot];
    end;
  endif;

  if link_write then
    assert !refill_read.valid "link table read and written in one cycle";

    -- A link lands on a stream whose next slot is unknown only as its refill
    -- data returns, and the refilled slot is then the link's tail or has a
    -- link of its own. The RTL's next-state update relies on this.
    if link_unknown then
      assert link_refill "link on an unknown next slot without its refill data";
      alias state : stream[item.tenant][item.bit] do
        assert link_tail = state.next | link_valid[state.next] "refilled next slot neither tail nor linked";
      end;
    endif;
    link_next[link_tail]   := item.slot;
    link_chunks[link_tail] := item.chunks;
    link_valid[link_tail]  := true;

    -- Behind the head that stays: the head's next becomes known
    alias state : stream[item.tenant][item.bit] do
      if link_tail = state.head & !(advance & choice.tenant = item.tenant & choice.bit = item.bit) then
        assert state.next_state = NEXT_NONE "link behind a head that has a next slot";
        state.next_state   := NEXT_KNOWN;
        state.next         := item.slot;
        state.next_chunks  := item.chunks;
        state.next_arrived := arrived[item.slot];
      endif;
    end;
  endif;

  -- Head advance, with the same-cycle link rules
  if advance then
    alias state : stream[choice.tenant][choice.bit] do
      if old_next = NEXT_KNOWN then
        state.head        := state.next;
        state.head_chunks := state.next_chunks;
        state.ready       := state.next_arrived;
        state.chunk       := 0;
        if link_write & item.tenant = choice.tenant & item.bit = choice.bit & link_tail = state.head then
          state.next_state   := NEXT_KNOWN;
          state.next         := item.slot;
          state.next_chunks  := item.chunks;
          state.next_arrived := arrived[item.slot];
        elsif next_linked then
          state.next_state := NEXT_UNKNOWN;
          refill_next.valid  := true;
          refill_next.tenant := choice.tenant;
          refill_next.bit    := choice.bit;
          refill_next.head   := state.head;
        else
          state.next_state := NEXT_NONE;
        endif;
      else
        if link_write & item.tenant = choice.tenant & item.bit = choice.bit & link_tail = old_head then
          state.head        := item.slot;
          state.head_chunks := item.chunks;
          state.ready       := arrived[item.slot];
          state.chunk       := 0;
          state.next_state  := NEXT_NONE;
        else
          EmptyStream(state);
        endif;
      endif;
    end;
  endif;

  -- Link pipeline: row write, then L0 pop with forwarding
  pop := false;
  if link_active & !link_stall then
    row_written            := link_stage.row;
    row_written[item.bit]  := item.slot;
    for bit : Bit do
      CopySlot(stream_table[item.tenant][bit], row_written[bit]);
    end;
  endif;

  forward    := false;
  table_read := false;
  if fifo.count > 0 then
    if !link_active then
      pop        := true;
      table_read := true;
    elsif !link_stall & fifo.entry[0].tenant = item.tenant then
      pop     := true;
      forward := true;
    endif;
  endif;
  assert !(table_read & link_active & !link_stall) "stream table read and written in one cycle";

  if pop then
    link_stage.item := fifo.entry[0];
    for bit : Bit do
      if forward then
        CopySlot(link_stage.row[bit], row_written[bit]);
      else
        CopySlot(link_stage.row[bit], stream_table[fifo.entry[0].tenant][bit]);
      endif;
    end;
    link_stage.valid := true;
    for i : 0..FIFO_DEPTH-1 do
      if i + 1 < fifo.count then
        fifo.entry[i] := fifo.entry[i+1];
      endif;
    end;
    undefine fifo.entry[fifo.count-1];
    fifo.count := fifo.count - 1;
  elsif link_active & !link_stall then
    ClearLinkStage();
  endif;

  -- Accepted beat: arrival, ready and next-arrived from the updated state
  if accepted then
    arrived[input_beat.slot] := true;
    for tenant : Tenant do
      for bit : Bit do
        alias state : stream[tenant][bit] do
          if state.head_valid then
            if state.head = input_beat.slot then
              state.ready := true;
            endif;
            if state.next_state = NEXT_KNOWN then
              if state.next = input_beat.slot then
                state.next_arrived := true;
              endif;
            endif;
          endif;
        end;
      end;
    end;
  endif;

  -- Bank write
  if write_valid then
    bank_data[write_slot] := write_data;
  endif;

  -- Bypass register
  if capture then
    bypass.valid  := true;
    bypass.tenant := hit_tenant;
    bypass.bit    := hit_bit;
    bypass.fill.slot       := input_beat.slot;
    bypass.fill.generation := input_beat.data;
  elsif granted.valid & granted.bypass then
    bypass.valid := false;
  endif;

  -- Release of last cycle's final chunk, from the grant register
  if released then
    issued[release_slot]  := false;
    arrived[release_slot] := false;
    assert tag_state[release_slot] = TAG_OUTSTANDING "release of a tag that is not outstanding";
    tag_state[release_slot] := TAG_RELEASED;
  endif;

  -- Pipeline registers
  write_buffer := buffer_next;
  ClearBeat(input_beat);
  grant_stage  := granted;
  refill_read  := refill_next;

  Canonicalize();
end;

ruleset tenant : Tenant; bit : Bit do
  rule "clock with grant"
    Eligible(tenant, bit)
  ==>
  var
    choice : GrantChoice;
  begin
    choice.valid  := true;
    choice.tenant := tenant;
    choice.bit    := bit;
    Clock(choice);
  end;
end;

rule "clock without grant"
  !AnyEligible()
==>
var
  choice : GrantChoice;
begin
  choice.valid := false;
  undefine choice.tenant;
  undefine choice.bit;
  Clock(choice);
end;

-- ----------------------------------------------------------------------------
-- Stream structure
-- ----------------------------------------------------------------------------

-- Walks a stream from its head through the next flops and the link table,
-- then through its records still in the link stage and the FIFO, and
-- compares the whole with the reads that the requester issued to it.
function StreamMatches(tenant : Tenant; bit : Bit) : boolean;
var
  position : 0..SLOTS+3;
  current  : Slot;
  walking  : boolean;
begin
  position := 0;
  alias queue : expected[tenant][bit] do

  -- A last chunk granted in the previous cycle is still expected
  if grant_stage.valid then
    if grant_stage.tenant = tenant & grant_stage.bit = bit & grant_stage.last then
      if queue.count = 0 then return false; endif;
      if queue.entry[0].slot != grant_stage.slot then return false; endif;
      position := 1;
    endif;
  endif;

  if stream[tenant][bit].head_valid then
    alias state : stream[tenant][bit] do
      current := state.head;
      if position >= queue.count then return false; endif;
      if queue.entry[position].slot != current then return false; endif;
      if queue.entry[position].chunks != state.head_chunks then return false; endif;
      position := position + 1;

      switch state.next_state
      case NEXT_NONE:
        if link_valid[current] then return false; endif;
        walking := false;
      case NEXT_KNOWN:
        if !link_valid[current] then return false; endif;
        if link_next[current] != state.next then return false; endif;
        if link_chunks[current] != state.next_chunks then return false; endif;
        walking := true;
      case NEXT_UNKNOWN:
        if !link_valid[current] then return false; endif;
        walking := true;
      endswitch;

      while walking do
        current := link_next[current];
        if position >= queue.count then return false; endif;
        if queue.entry[position].slot != current then return false; endif;
        if queue.entry[position].chunks != link_chunks[queue.entry[position-1].slot] then
          return false;
        endif;
        if !issued[current] then return false; endif;
        position := position + 1;
        walking := link_valid[current];
      end;

      -- Tail in the stream table and in a row held by the link stage
      if isundefined(stream_table[tenant][bit]) then return false; endif;
      if stream_table[tenant][bit] != current then return false; endif;
      if link_stage.valid then
        if link_stage.item.tenant = tenant then
          if isundefined(link_stage.row[bit]) then return false; endif;
          if link_stage.row[bit] != current then return false; endif;
        endif;
      endif;
    end;
  endif;

  if link_stage.valid then
    if link_stage.item.tenant = tenant & link_stage.item.bit = bit then
      if position >= queue.count then return false; endif;
      if queue.entry[position].slot != link_stage.item.slot then return false; endif;
      position := position + 1;
    endif;
  endif;

  for i : 0..FIFO_DEPTH-1 do
    if i < fifo.count then
      if fifo.entry[i].tenant = tenant & fifo.entry[i].bit = bit then
        if position >= queue.count then return false; endif;
        if queue.entry[position].slot != fifo.entry[i].slot then return false; endif;
        position := position + 1;
      endif;
    endif;
  end;

  return position = queue.count;
  end;
end;

function ReleasesPending() : Count;
var
  found : Count;
begin
  found := 0;
  for slot : Slot do
    if tag_state[slot] = TAG_RELEASED then
      found := found + 1;
    endif;
  end;
  return found;
end;

-- Number of reads outstanding on a slot in the requester's view
function Places(slot : Slot) : 0..SLOTS+3;
var
  found : 0..SLOTS+3;
begin
  found := 0;
  for tenant : Tenant do
    for bit : Bit do
      for i : Position do
        if i < expected[tenant][bit].count then
          if expected[tenant][bit].entry[i].slot = slot then
            found := found + 1;
          endif;
        endif;
      end;
    end;
  end;
  return found;
end;

-- ----------------------------------------------------------------------------
-- Ownership, order and flag invariants
-- ----------------------------------------------------------------------------

invariant "each stream holds exactly its issued reads in issue order"
  forall tenant : Tenant do forall bit : Bit do
    StreamMatches(tenant, bit)
  end end;

invariant "a slot is in one stream at a time"
  forall slot : Slot do
    Places(slot) <= 1
    | (Places(slot) = 2 & grant_stage.valid & grant_stage.last & grant_stage.slot = slot)
  end;

invariant "issued slots are outstanding at the requester"
  forall slot : Slot do
    issued[slot] -> tag_state[slot] = TAG_OUTSTANDING
  end;

-- An arrived slot holds its data in the banks, or in the write buffer for
-- one cycle
invariant "arrived slots hold their own data"
  forall slot : Slot do
    arrived[slot]
      -> (issued[slot]
          & ((write_buffer.valid & write_buffer.slot = slot)
             ? write_buffer.data = tag_generation[slot]
             : bank_data[slot] = tag_generation[slot]))
  end;

invariant "ready flag follows the head arrival"
  forall tenant : Tenant do forall bit : Bit do
    stream[tenant][bit].ready
      = (stream[tenant][bit].head_valid & arrived[stream[tenant][bit].head])
  end end;

invariant "next-arrived flag follows the next slot arrival"
  forall tenant : Tenant do forall bit : Bit do
    stream[tenant][bit].next_arrived
      = (stream[tenant][bit].head_valid
         & stream[tenant][bit].next_state = NEXT_KNOWN
         & arrived[stream[tenant][bit].next])
  end end;

invariant "next slot unknown exactly while a refill is in flight"
  forall tenant : Tenant do forall bit : Bit do
    (stream[tenant][bit].head_valid & stream[tenant][bit].next_state = NEXT_UNKNOWN)
      = ((refill_read.valid & refill_read.tenant = tenant & refill_read.bit = bit)
         | (refill_data.valid & refill_data.tenant = tenant & refill_data.bit = bit))
  end end;

invariant "write buffer holds an arrived slot"
  write_buffer.valid -> (issued[write_buffer.slot] & arrived[write_buffer.slot]);

invariant "bypass holds the data of a waiting head"
  bypass.valid ->
    (issued[bypass.fill.slot]
     & bypass.fill.generation = tag_generation[bypass.fill.slot]
     & stream[bypass.tenant][bypass.bit].head_valid
     & stream[bypass.tenant][bypass.bit].head = bypass.fill.slot
     & stream[bypass.tenant][bypass.bit].chunk = 0);

invariant "credits balance"
  egress_credits + egress_held + (grant_stage.valid ? 1 : 0) = EGRESS_CREDITS
  & release_credits + ReleasesPending() + ((grant_stage.valid & grant_stage.last) ? 1 : 0)
    = RELEASE_CREDITS;

-- ----------------------------------------------------------------------------
-- Progress
-- ----------------------------------------------------------------------------

liveness "every read completes and every tag returns"
  forall slot : Slot do
    tag_state[slot] = TAG_FREE
    & !completion_flying[slot][0]
    & !completion_flying[slot][1]
  end
  & !grant_stage.valid;

-- ----------------------------------------------------------------------------
-- Cases reached
-- ----------------------------------------------------------------------------

cover "late beat for a slot freed by the core reset"
  resets_left = 0 & input_beat.valid & !issued[input_beat.slot];

cover "write buffer full with a beat waiting and a stream ready"
  write_buffer.valid & BeatAccepted()
  & exists tenant : Tenant do exists bit : Bit do stream[tenant][bit].ready end end;

cover "bypass grant while the write buffer is full"
  grant_stage.valid & grant_stage.bypass & write_buffer.valid;

cover "bank read blocked for a ready stream"
  ReadBlocked()
  & exists tenant : Tenant do exists bit : Bit do
      stream[tenant][bit].ready & !FromBypass(tenant, bit)
    end end;

cover "beat accepted and slot linked in one cycle"
  link_stage.valid & !refill_read.valid
  & BeatAccepted() & input_beat.slot = link_stage.item.slot;

cover "bank read granted for a slot whose beat waits in the write buffer"
  write_buffer.valid
  & exists tenant : Tenant do exists bit : Bit do
      Eligible(tenant, bit) & !FromBypass(tenant, bit)
      & stream[tenant][bit].head = write_buffer.slot
    end end;

cover "duplicate of a beat that waits in the write buffer"
  write_buffer.valid & input_beat.valid & input_beat.slot = write_buffer.slot;

cover "bypass capture refused while a bypass grant is read"
  BeatAccepted() & grant_stage.valid & grant_stage.bypass
  & exists tenant : Tenant do exists bit : Bit do HeadHit(tenant, bit) end end;

cover "bypass capture refused while the register is held"
  BeatAccepted() & bypass.valid
  & exists tenant : Tenant do exists bit : Bit do HeadHit(tenant, bit) end end;

cover "link behind a head whose last chunk is the only grant"
  link_stage.valid & !refill_read.valid
  & stream[link_stage.item.tenant][link_stage.item.bit].head_valid
  & link_stage.row[link_stage.item.bit] = stream[link_stage.item.tenant][link_stage.item.bit].head
  & Eligible(link_stage.item.tenant, link_stage.item.bit)
  & LastChunk(link_stage.item.tenant, link_stage.item.bit)
  & forall tenant : Tenant do forall bit : Bit do
      Eligible(tenant, bit) -> (tenant = link_stage.item.tenant & bit = link_stage.item.bit)
    end end;

cover "link behind the new head during the advance"
  link_stage.valid & !refill_read.valid
  & stream[link_stage.item.tenant][link_stage.item.bit].head_valid
  & stream[link_stage.item.tenant][link_stage.item.bit].next_state = NEXT_KNOWN
  & link_stage.row[link_stage.item.bit] = stream[link_stage.item.tenant][link_stage.item.bit].next
  & Eligible(link_stage.item.tenant, link_stage.item.bit)
  & LastChunk(link_stage.item.tenant, link_stage.item.bit)
  & forall tenant : Tenant do forall bit : Bit do
      Eligible(tenant, bit) -> (tenant = link_stage.item.tenant & bit = link_stage.item.bit)
    end end;

-- A refill needs three slots in one stream and the stall a fourth, and two
-- tenants need two, so each configuration reaches only one of these cases.
cover "refill read stalls a link write"
  SLOTS < 4
  | refill_read.valid & link_stage.valid
  & stream[link_stage.item.tenant][link_stage.item.bit].head_valid;

cover "advance to a head with no next slot"
  exists tenant : Tenant do exists bit : Bit do
    stream[tenant][bit].head_valid & stream[tenant][bit].ready
    & stream[tenant][bit].next_state = NEXT_KNOWN
    & !link_valid[stream[tenant][bit].next]
    & LastChunk(tenant, bit) & Eligible(tenant, bit)
  end end;

cover "two records to an empty stream back to back"
  link_stage.valid & fifo.count > 0
  & !stream[link_stage.item.tenant][link_stage.item.bit].head_valid
  & fifo.entry[0].tenant = link_stage.item.tenant
  & fifo.entry[0].bit = link_stage.item.bit;

cover "records of two tenants back to back"
  TENANTS < 2
  | link_stage.valid & fifo.count > 0
  & fifo.entry[0].tenant != link_stage.item.tenant;

cover "one-chunk slots of a lone stream granted back to back"
  grant_stage.valid & grant_stage.last & grant_stage.chunk = 0
  & stream[grant_stage.tenant][grant_stage.bit].head_valid
  & Eligible(grant_stage.tenant, grant_stage.bit);
