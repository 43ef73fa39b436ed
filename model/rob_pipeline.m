-- Tinsnips-ROB ordering pipeline, one rule firing per core clock cycle

const
  TENANTS: 2;
  TAGS: 2;
  SLICES: 4;
  SLOTS: 2;
  MAX_LEN: 2;
  LIST_MAX: 4;
  RESERVE: 0;
  CAP: 8;
  LINK_QUEUE_DEPTH: 1;
  STAGING_DEPTH: 1;

type
  tenant_t: scalarset(TENANTS);
  tag_t: scalarset(TAGS);
  slice_t: 0..SLICES-1;
  index_t: 0..SLOTS-1;
  beat_t: 0..MAX_LEN-1;
  length_t: 1..MAX_LEN;
  slot_count_t: 0..SLICES*SLOTS;
  tag_count_t: 0..TAGS;
  list_length_t: 0..LIST_MAX;
  position_t: 0..LIST_MAX-1;

  slot_t: record
    slice: slice_t;
    index: index_t;
  end;

  token_t: record
    tag: tag_t;
    beat: beat_t;
  end;

  table_entry_t: record
    tenant: tenant_t;
    length: length_t;
    first: slice_t;
    index: array [0..MAX_LEN-1] of index_t;
  end;

  -- H, N1 and N2 of a tenant. A fetched slot waits one cycle, then reads its
  -- ready flag.
  lookup_t: enum { LOOKUP_NONE, LOOKUP_WAIT, LOOKUP_READ };
  pointer_t: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
    last: boolean;
    ready: boolean;
    lookup: lookup_t;
  end;

  tail_t: record
    valid: boolean;
    slot: slot_t;
  end;

  reference_entry_t: record
    slot: slot_t;
    token: token_t;
    last: boolean;
  end;

  tenant_state_t: record
    head: pointer_t;
    next1: pointer_t;
    next2: pointer_t;
    tail: tail_t;
    tail_prev: tail_t;
    length: list_length_t;
    next_slice: slice_t;

    -- reference for the checks: the tenant's slots in allocation order
    reference: array [position_t] of reference_entry_t;
  end;

  link_entry_t: record
    index: index_t;
    tag: tag_t;
    last: boolean;
  end;

  link_write_t: record
    index: index_t;
    entry: link_entry_t;
  end;

  link_memory_t: record
    entry: array [index_t] of link_entry_t;
    count: 0..LINK_QUEUE_DEPTH;
    queue: array [0..LINK_QUEUE_DEPTH-1] of link_write_t;
  end;

  beat_stage_t: record
    valid: boolean;
    slot: slot_t;
    data: token_t;
  end;

  checked_stage_t: record
    valid: boolean;
    data: token_t;
    length: length_t;
    slot: slot_t;
  end;

  -- expected is the beat completed for the slot, for the data check
  read_stage_t: record
    valid: boolean;
    slot: slot_t;
    expected: token_t;
  end;

  staged_t: record
    index: index_t;
    data: token_t;
  end;

  slice_state_t: record
    sram: array [index_t] of token_t;
    count: 0..STAGING_DEPTH;
    staging: array [0..STAGING_DEPTH-1] of staged_t;
  end;

  shadow_t: record
    count: 0..STAGING_DEPTH;
    entry: array [0..STAGING_DEPTH-1] of index_t;
  end;

  write_event_t: record
    valid: boolean;
    index: index_t;
  end;

  input_t: record
    request: boolean;
    alloc_tenant: tenant_t;
    alloc_length: length_t;
    alloc_tag: tag_t;
    beat: boolean;
    comp: token_t;
    grant: boolean;
    grant_tenant: tenant_t;
  end;

  release_t: record
    valid: boolean;
    tenant: tenant_t;
    last: boolean;
  end;

  core_t: record
    -- allocator
    hold: 0..MAX_LEN-1;
    held_slots: array [tenant_t] of slot_count_t;
    held_tags: array [tenant_t] of tag_count_t;
    free_tags: tag_count_t;
    release: release_t;
    tag_live: array [tag_t] of boolean;
    table: array [tag_t] of table_entry_t;
    received: array [tag_t] of array [0..MAX_LEN-1] of boolean;

    -- slot owner; undefined is a free slot in the bitmap
    owner: array [slice_t] of array [index_t] of token_t;

    -- order lists and drain
    tenants: array [tenant_t] of tenant_state_t;
    link: array [slice_t] of link_memory_t;
    ready: array [slice_t] of array [index_t] of boolean;
    grantable: array [tenant_t] of boolean;
    grant: read_stage_t;
    shadow: array [slice_t] of shadow_t;
    written: array [slice_t] of write_event_t;

    -- completion path
    checked: checked_stage_t;
    resolved: beat_stage_t;
    carry: beat_stage_t;

    -- slices
    slice_write: beat_stage_t;
    slice_read: read_stage_t;
    slices: array [slice_t] of slice_state_t;
  end;

var
  core: core_t;

-- Helpers

function reserve(t: tenant_t): tag_count_t;
begin
  return RESERVE;
end;

function cap(t: tenant_t): slot_count_t;
begin
  return CAP;
end;

function unused(r: slot_count_t; g: slot_count_t): slot_count_t;
begin
  if r > g then
    return r - g;
  else
    return 0;
  end;
end;

function unused_total(var c: core_t): slot_count_t;
var sum: slot_count_t;
begin
  sum := 0;
  for t: tenant_t do
    sum := sum + unused(reserve(t), c.held_tags[t]);
  end;
  return sum;
end;

function same_slot(a: slot_t; b: slot_t): boolean;
begin
  return a.slice = b.slice & a.index = b.index;
end;

-- Slot written at the end of this cycle, from the top's write events
function written_now(var c: core_t; s: slot_t): boolean;
begin
  return c.written[s.slice].valid & c.written[s.slice].index = s.index;
end;

-- Staging shadow one cycle ahead: the SRAM port of slice k in the next cycle
procedure shadow_step(var c: core_t; k: slice_t; var next: shadow_t; var event: write_event_t);
var
  read: boolean;
  write: boolean;
  i: 0..STAGING_DEPTH;
begin
  next := c.shadow[k];
  undefine event;
  event.valid := false;
  read := c.grant.valid & c.grant.slot.slice = k;
  write := c.carry.valid & c.carry.slot.slice = k;

  if !read & next.count > 0 then
    event.valid := true;
    event.index := next.entry[0];
    i := 1;
    while i < next.count do
      next.entry[i - 1] := next.entry[i];
      i := i + 1;
    end;
    undefine next.entry[next.count - 1];
    next.count := next.count - 1;
    if write then
      next.entry[next.count] := c.carry.slot.index;
      next.count := next.count + 1;
    end;
  elsif !read & write then
    event.valid := true;
    event.index := c.carry.slot.index;
  elsif write then
    if next.count = STAGING_DEPTH then
      error "staging shadow overflow";
    end;
    next.entry[next.count] := c.carry.slot.index;
    next.count := next.count + 1;
  end;
end;

-- Link memory read with forwarding from the write queue
function link_read(var c: core_t; m: slice_t; index: index_t): link_entry_t;
var
  found: boolean;
  result: link_entry_t;
begin
  found := false;
  undefine result;
  for q := LINK_QUEUE_DEPTH - 1 to 0 by -1 do
    if !found & q < c.link[m].count then
      if c.link[m].queue[q].index = index then
        found := true;
        result := c.link[m].queue[q].entry;
      end;
    end;
  end;
  if !found then
    result := c.link[m].entry[index];
  end;
  return result;
end;

function fetch_needed(var c: core_t; t: tenant_t): boolean;
begin
  return c.tenants[t].length >= 4;
end;

function eligible(var c: core_t; t: tenant_t): boolean;
var
  k: slice_t;
  shadow: shadow_t;
  event: write_event_t;
begin
  alias h: c.tenants[t].head do
    if !h.valid then
      return false;
    end;
    if !h.ready | h.lookup != LOOKUP_NONE then
      return false;
    end;
    k := h.slot.slice;
  end;

  -- hold back only when staging is full and a write meets the read
  if c.resolved.valid & c.resolved.slot.slice = k then
    shadow_step(c, k, shadow, event);
    if shadow.count = STAGING_DEPTH then
      return false;
    end;
  end;

  if fetch_needed(c, t) then
    if c.link[c.tenants[t].next1.slot.slice].count = LINK_QUEUE_DEPTH then
      return false;
    end;
  end;
  return true;
end;

-- New ready bit of a pointer at the end of the cycle
procedure settle_ready(var c: core_t; var p: pointer_t);
begin
  if p.valid then
    switch p.lookup
    case LOOKUP_NONE:
      p.ready := p.ready | written_now(c, p.slot);
    case LOOKUP_WAIT:
      p.lookup := LOOKUP_READ;
    case LOOKUP_READ:
      p.ready := c.ready[p.slot.slice][p.slot.index] | written_now(c, p.slot);
      p.lookup := LOOKUP_NONE;
    end;
  end;
end;

function pointer_matches(var p: pointer_t; var r: reference_entry_t): boolean;
begin
  return p.valid & same_slot(p.slot, r.slot) & p.tag = r.token.tag & p.last = r.last;
end;

function tail_matches(var p: tail_t; var r: reference_entry_t): boolean;
begin
  return p.valid & same_slot(p.slot, r.slot);
end;

-- Pointer registers against the reference list
function list_registers_match(var ts: tenant_state_t): boolean;
var length: list_length_t;
begin
  length := ts.length;
  if length = 0 then
    return !ts.head.valid & !ts.next1.valid & !ts.next2.valid & !ts.tail.valid & !ts.tail_prev.valid;
  end;
  if !pointer_matches(ts.head, ts.reference[0])
     | !tail_matches(ts.tail, ts.reference[length - 1]) then
    return false;
  end;
  if length = 1 then
    return !ts.next1.valid & !ts.next2.valid & !ts.tail_prev.valid;
  end;
  if !pointer_matches(ts.next1, ts.reference[1])
     | !tail_matches(ts.tail_prev, ts.reference[length - 2]) then
    return false;
  end;
  if length = 2 then
    return !ts.next2.valid;
  end;
  return pointer_matches(ts.next2, ts.reference[2]);
end;

procedure clear_pointer(var p: pointer_t);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_tail(var p: tail_t);
begin
  undefine p;
  p.valid := false;
end;

-- SRAM port of each slice: the read, else the oldest staged beat, else the write
procedure slice_ports(var o: core_t);
var
  event: write_event_t;
  read: boolean;
  write: boolean;
  i: 0..STAGING_DEPTH;
begin
  for s: slice_t do
    alias sl: core.slices[s] do
      read := o.slice_read.valid & o.slice_read.slot.slice = s;
      write := o.slice_write.valid & o.slice_write.slot.slice = s;
      undefine event;
      event.valid := false;

      if read then
        if isundefined(sl.sram[o.slice_read.slot.index].tag) then
          error "drain read of a slot that was never written";
        end;
        if sl.sram[o.slice_read.slot.index] != o.slice_read.expected then
          error "drained beat is not the one completed for its slot";
        end;
        undefine sl.sram[o.slice_read.slot.index];
      elsif sl.count > 0 then
        if !isundefined(sl.sram[sl.staging[0].index].tag) then
          error "second write to a slot";
        end;
        if isundefined(o.owner[s][sl.staging[0].index].tag) then
          error "staged beat written into a free slot";
        end;
        if o.owner[s][sl.staging[0].index] != sl.staging[0].data then
          error "staged beat written into a slot of another request";
        end;
        sl.sram[sl.staging[0].index] := sl.staging[0].data;
        event.valid := true;
        event.index := sl.staging[0].index;
        i := 1;
        while i < sl.count do
          sl.staging[i - 1] := sl.staging[i];
          i := i + 1;
        end;
        undefine sl.staging[sl.count - 1];
        sl.count := sl.count - 1;
      elsif write then
        if !isundefined(sl.sram[o.slice_write.slot.index].tag) then
          error "second write to a slot";
        end;
        if isundefined(o.owner[s][o.slice_write.slot.index].tag) then
          error "beat written into a free slot";
        end;
        if o.owner[s][o.slice_write.slot.index] != o.slice_write.data then
          error "beat written into a slot of another request";
        end;
        sl.sram[o.slice_write.slot.index] := o.slice_write.data;
        event.valid := true;
        event.index := o.slice_write.slot.index;
      end;

      if write & (read | o.slices[s].count > 0) then
        if sl.count = STAGING_DEPTH then
          error "staging queue overflow";
        end;
        sl.staging[sl.count].index := o.slice_write.slot.index;
        sl.staging[sl.count].data := o.slice_write.data;
        sl.count := sl.count + 1;
        cover "staging queue full" sl.count = STAGING_DEPTH;
      end;

      -- the shadow predicted this cycle one cycle ago
      if o.shadow[s].count != sl.count then
        error "staging shadow differs from the slice";
      end;
      for q := 0 to STAGING_DEPTH - 1 do
        if q < sl.count then
          if o.shadow[s].entry[q] != sl.staging[q].index then
            error "staging shadow differs from the slice";
          end;
        end;
      end;
      if o.written[s].valid != event.valid then
        error "ready flag set in a cycle without a slice write";
      end;
      if event.valid then
        if o.written[s].index != event.index then
          error "ready flag set for another slot than the one written";
        end;
      end;
    end;
  end;
end;

-- Completion path from the check stage to the slice inputs
procedure completion_path(var o: core_t; var input: input_t);
begin
  -- Read and write pipelines towards the slices
  core.slice_read := o.grant;
  core.slice_write := o.carry;
  core.carry := o.resolved;

  -- Slot resolution and range check
  undefine core.resolved;
  core.resolved.valid := false;
  if o.checked.valid then
    if o.checked.data.beat < o.checked.length then
      core.resolved.valid := true;
      core.resolved.slot := o.checked.slot;
      core.resolved.data := o.checked.data;
    end;
  end;

  -- Completion check: live tag, not received, tag table read.
  -- The received flag is set here, on the check edge, and not after the range
  -- check, so that a duplicate in the next cycle already sees it.
  undefine core.checked;
  core.checked.valid := false;
  if input.beat then
    alias comp: input.comp do
    if o.tag_live[comp.tag] then
      if !o.received[comp.tag][comp.beat] then
        core.checked.valid := true;
        core.received[comp.tag][comp.beat] := true;
      else
        cover "duplicate dropped while the first copy is in flight" true;
      end;
      if core.checked.valid then
        alias e: o.table[comp.tag] do
          core.checked.data := comp;
          core.checked.length := e.length;
          if comp.beat < e.length then
            core.checked.slot.slice := (e.first + comp.beat) % SLICES;
            core.checked.slot.index := e.index[comp.beat];
          end;
        end;
      end;
    end;
    end;
  end;
end;

-- Ready flags, staging shadow and counts
procedure bookkeeping(var o: core_t);
begin
  -- Ready flags from the write events predicted last cycle
  for s: slice_t do
    if o.written[s].valid then
      core.ready[s][o.written[s].index] := true;
    end;
  end;

  -- Staging shadow for the next cycle
  for s: slice_t do
    shadow_step(o, s, core.shadow[s], core.written[s]);
  end;

  -- Releases reach the counts one cycle late
  if o.release.valid then
    alias t: o.release.tenant do
      core.held_slots[t] := core.held_slots[t] - 1;
      if o.release.last then
        core.held_tags[t] := core.held_tags[t] - 1;
        core.free_tags := core.free_tags + 1;
      end;
    end;
  end;
  undefine core.release;
  core.release.valid := false;
end;

-- Link memory ports, ready bits and the drain grant
procedure drain(var o: core_t; var input: input_t);
var
  fetch_slice: slice_t;
  fetching: boolean;
  fetched: link_entry_t;
  target: slot_t;
  i: 0..LIST_MAX;
  held_shadow: shadow_t;
  held_event: write_event_t;
  forwarded: boolean;
  back_to_back: boolean;
  staging_held: boolean;
  queue_held: boolean;
begin
  -- Link memory ports: fetch first, or the oldest queued write
  fetching := false;
  if input.grant then
    if fetch_needed(o, input.grant_tenant) then
      fetching := true;
      fetch_slice := o.tenants[input.grant_tenant].next1.slot.slice;
      if o.link[fetch_slice].count = LINK_QUEUE_DEPTH then
        error "fetch issued to a memory with a full write queue";
      end;
      fetched := link_read(o, fetch_slice, o.tenants[input.grant_tenant].next1.slot.index);
      forwarded := exists q: 0..LINK_QUEUE_DEPTH-1 do
                     q < o.link[fetch_slice].count
                     & o.link[fetch_slice].queue[q].index = o.tenants[input.grant_tenant].next1.slot.index
                   end;
      back_to_back := o.tenants[input.grant_tenant].next2.lookup = LOOKUP_WAIT;
      cover "fetch forwarded from the write queue" forwarded;
      cover "back-to-back releases, each with a fetch" back_to_back;
    end;
  end;
  for m: slice_t do
    alias l: core.link[m] do
      if !(fetching & fetch_slice = m) & l.count > 0 then
        l.entry[l.queue[0].index] := l.queue[0].entry;
        i := 1;
        while i < l.count do
          l.queue[i - 1] := l.queue[i];
          i := i + 1;
        end;
        undefine l.queue[l.count - 1];
        l.count := l.count - 1;
      end;
    end;
  end;

  for t: tenant_t do
    alias h: o.tenants[t].head do
      staging_held := false;
      queue_held := false;
      if h.valid & h.ready & h.lookup = LOOKUP_NONE then
        if o.resolved.valid & o.resolved.slot.slice = h.slot.slice then
          shadow_step(o, h.slot.slice, held_shadow, held_event);
          staging_held := held_shadow.count = STAGING_DEPTH;
        end;
        if fetch_needed(o, t) then
          queue_held := o.link[o.tenants[t].next1.slot.slice].count = LINK_QUEUE_DEPTH;
        end;
      end;
      cover "read held back by a full staging queue" staging_held;
      cover "fetch held back by a full write queue" queue_held;
    end;
    cover "fetched slot written while its ready lookup is pending"
      o.tenants[t].next2.valid & o.tenants[t].next2.lookup != LOOKUP_NONE
      & written_now(o, o.tenants[t].next2.slot)
      | o.tenants[t].next1.valid & o.tenants[t].next1.lookup != LOOKUP_NONE
      & written_now(o, o.tenants[t].next1.slot);
  end;

  -- Ready bits of H, N1, N2
  for t: tenant_t do
    settle_ready(o, core.tenants[t].head);
    settle_ready(o, core.tenants[t].next1);
    settle_ready(o, core.tenants[t].next2);
  end;

  -- Drain grant: release H, shift, fetch the new N2
  undefine core.grant;
  core.grant.valid := false;
  if input.grant then
    alias ts: core.tenants[input.grant_tenant]; h: o.tenants[input.grant_tenant].head do
      core.grant.valid := true;
      core.grant.slot := h.slot;
      core.grant.expected := ts.reference[0].token;

      core.ready[h.slot.slice][h.slot.index] := false;
      undefine core.owner[h.slot.slice][h.slot.index];
      undefine core.link[h.slot.slice].entry[h.slot.index];
      if h.last then
        core.tag_live[h.tag] := false;
        undefine core.table[h.tag];
        undefine core.received[h.tag];
      end;
      core.release.valid := true;
      core.release.tenant := input.grant_tenant;
      core.release.last := h.last;

      ts.head := ts.next1;
      ts.next1 := ts.next2;
      clear_pointer(ts.next2);
      if fetching then
        if isundefined(fetched.index) then
          error "stale link: fetch read an entry that was never written";
        end;
        target.slice := (fetch_slice + 2) % SLICES;
        target.index := fetched.index;
        if !same_slot(target, ts.reference[3].slot) | fetched.tag != ts.reference[3].token.tag
           | fetched.last != ts.reference[3].last then
          error "stale link: fetch read an old entry";
        end;
        ts.next2.valid := true;
        ts.next2.slot := target;
        ts.next2.tag := fetched.tag;
        ts.next2.last := fetched.last;
        ts.next2.ready := false;
        ts.next2.lookup := LOOKUP_WAIT;
      end;

      i := 1;
      while i < ts.length do
        ts.reference[i - 1] := ts.reference[i];
        i := i + 1;
      end;
      undefine ts.reference[ts.length - 1];
      ts.length := ts.length - 1;
      if ts.length < 2 then
        clear_tail(ts.tail_prev);
      end;
      if ts.length < 1 then
        clear_tail(ts.tail);
      end;
    end;
  end;
end;

-- Admission and append of a request
procedure admission(var o: core_t; var input: input_t);
var
  k: slice_t;
  within: boolean;
  beyond: boolean;
  tag: tag_t;
  new_slots: array [0..MAX_LEN-1] of slot_t;
  position: 0..LIST_MAX;
  target: slot_t;
  pushed: array [slice_t] of boolean;
  found: boolean;
begin
  for m: slice_t do
    pushed[m] := false;
  end;

  if o.hold > 0 then
    core.hold := o.hold - 1;
  end;
  if input.request then
    alias alloc_tenant: input.alloc_tenant; alloc_length: input.alloc_length do
    core.hold := alloc_length - 1;
    within := o.held_slots[alloc_tenant] + alloc_length <= reserve(alloc_tenant);
    beyond := o.held_slots[alloc_tenant] + alloc_length <= cap(alloc_tenant)
              & o.free_tags + unused(reserve(alloc_tenant), o.held_tags[alloc_tenant])
                >= 1 + unused_total(o) + unused(reserve(alloc_tenant), o.held_tags[alloc_tenant] + 1);

    if within | beyond then
      if o.tag_live[input.alloc_tag] then
        error "grant with every tag live";
      end;
      tag := input.alloc_tag;

      alias ts: core.tenants[alloc_tenant] do
        for b := 0 to MAX_LEN - 1 do
          if b < alloc_length then
            k := (o.tenants[alloc_tenant].next_slice + b) % SLICES;
            found := false;
            for x: index_t do
              if !found & isundefined(o.owner[k][x].tag) then
                found := true;
                new_slots[b].slice := k;
                new_slots[b].index := x;
              end;
            end;
            if !found then
              error "slice has no free slot while a tag is free";
            end;
            core.owner[k][new_slots[b].index].tag := tag;
            core.owner[k][new_slots[b].index].beat := b;
          end;
        end;

        core.tag_live[tag] := true;
        core.table[tag].tenant := alloc_tenant;
        core.table[tag].length := alloc_length;
        core.table[tag].first := o.tenants[alloc_tenant].next_slice;
        for b := 0 to MAX_LEN - 1 do
          core.received[tag][b] := false;
          if b < alloc_length then
            core.table[tag].index[b] := new_slots[b].index;
          end;
        end;
        ts.next_slice := (o.tenants[alloc_tenant].next_slice + alloc_length) % SLICES;

        core.held_slots[alloc_tenant] := core.held_slots[alloc_tenant] + alloc_length;
        core.held_tags[alloc_tenant] := core.held_tags[alloc_tenant] + 1;
        core.free_tags := core.free_tags - 1;

        -- position after this cycle's release
        for b := 0 to MAX_LEN - 1 do
          if b < alloc_length then
            position := ts.length;
            switch position
            case 0:
              if ts.head.valid then error "append loads a busy H"; end;
              ts.head.valid := true;
              ts.head.slot := new_slots[b];
              ts.head.tag := tag;
              ts.head.last := b = alloc_length - 1;
              ts.head.ready := false;
              ts.head.lookup := LOOKUP_NONE;
            case 1:
              if ts.next1.valid then error "append loads a busy N1"; end;
              ts.next1.valid := true;
              ts.next1.slot := new_slots[b];
              ts.next1.tag := tag;
              ts.next1.last := b = alloc_length - 1;
              ts.next1.ready := false;
              ts.next1.lookup := LOOKUP_NONE;
            case 2:
              if ts.next2.valid then error "append loads a busy N2"; end;
              cover "appended slot loaded into N2 as H is released" input.grant
                & input.grant_tenant = alloc_tenant;
              ts.next2.valid := true;
              ts.next2.slot := new_slots[b];
              ts.next2.tag := tag;
              ts.next2.last := b = alloc_length - 1;
              ts.next2.ready := false;
              ts.next2.lookup := LOOKUP_NONE;
            end;

            -- link entry of the slot two places ahead of the new one
            if position >= 2 then
              target := ts.tail_prev.slot;
              if !same_slot(target, ts.reference[position - 2].slot) then
                error "link write for the wrong slot";
              end;
              alias l: core.link[target.slice] do
                if pushed[target.slice] then
                  error "two link writes to one memory in a cycle";
                end;
                pushed[target.slice] := true;
                if l.count = LINK_QUEUE_DEPTH then
                  error "link write queue overflow";
                end;
                cover "link write queue full" l.count = LINK_QUEUE_DEPTH - 1;
                l.queue[l.count].index := target.index;
                l.queue[l.count].entry.index := new_slots[b].index;
                l.queue[l.count].entry.tag := tag;
                l.queue[l.count].entry.last := b = alloc_length - 1;
                l.count := l.count + 1;
              end;
            end;

            ts.reference[position].slot := new_slots[b];
            ts.reference[position].token.tag := tag;
            ts.reference[position].token.beat := b;
            ts.reference[position].last := b = alloc_length - 1;
            ts.length := ts.length + 1;
            if b >= 1 then
              ts.tail_prev.valid := true;
              ts.tail_prev.slot := new_slots[b - 1];
            elsif ts.tail.valid then
              ts.tail_prev := ts.tail;
            end;
            ts.tail.valid := true;
            ts.tail.slot := new_slots[b];
          end;
        end;
      end;
    elsif within then
      error "request within its reserve refused";
    end;
    end;
  end;
end;

-- One clock cycle
procedure cycle(var input: input_t);
var o: core_t;
begin
  o := core;
  slice_ports(o);
  completion_path(o, input);
  bookkeeping(o);
  drain(o, input);
  admission(o, input);

  if core.free_tags < unused_total(core) then
    error "free tags below the unused reserve";
  end;
  for t: tenant_t do
    alias ts: core.tenants[t] do
      if !list_registers_match(ts) then
        error "H, N1, N2 or the tail registers disagree with the order list";
      end;
      if ts.head.valid & ts.head.lookup != LOOKUP_NONE then
        error "H ready bit still waiting for its lookup";
      end;
    end;
  end;

  for t: tenant_t do
    core.grantable[t] := eligible(core, t);
  end;
end;

-- Inputs of a cycle: request, completion beat, drain grant

function alloc_allowed(a: tag_t): boolean;
begin
  return core.hold = 0 & (!core.tag_live[a] | forall g: tag_t do core.tag_live[g] end);
end;

function beat_allowed(g: tag_t; b: beat_t): boolean;
begin
  if !core.tag_live[g] | b >= core.table[g].length then
    return false;
  end;
  if !core.received[g][b] then
    return true;
  end;

  -- a duplicate, offered while the first copy is still in the check stages
  return core.checked.valid & core.checked.data.tag = g & core.checked.data.beat = b
         | core.resolved.valid & core.resolved.data.tag = g & core.resolved.data.beat = b;
end;

procedure clear_input(var input: input_t);
begin
  undefine input;
  input.request := false;
  input.beat := false;
  input.grant := false;
end;

procedure set_request(var input: input_t; t: tenant_t; n: length_t; a: tag_t);
begin
  input.request := true;
  input.alloc_tenant := t;
  input.alloc_length := n;
  input.alloc_tag := a;
end;

procedure set_beat(var input: input_t; g: tag_t; b: beat_t);
begin
  input.beat := true;
  input.comp.tag := g;
  input.comp.beat := b;
end;

procedure set_grant(var input: input_t; d: tenant_t);
begin
  input.grant := true;
  input.grant_tenant := d;
end;

rule "cycle"
  true
==>
var input: input_t;
begin
  clear_input(input);
  cycle(input);
end;

ruleset d: tenant_t do
  rule "cycle with grant"
    core.grantable[d]
  ==>
  var input: input_t;
  begin
    clear_input(input);
    set_grant(input, d);
    cycle(input);
  end;
end;

ruleset g: tag_t; b: beat_t do
  rule "cycle with beat"
    beat_allowed(g, b)
  ==>
  var input: input_t;
  begin
    clear_input(input);
    set_beat(input, g, b);
    cycle(input);
  end;
end;

ruleset g: tag_t; b: beat_t; d: tenant_t do
  rule "cycle with beat and grant"
    beat_allowed(g, b) & core.grantable[d]
  ==>
  var input: input_t;
  begin
    clear_input(input);
    set_beat(input, g, b);
    set_grant(input, d);
    cycle(input);
  end;
end;

ruleset t: tenant_t; n: length_t; a: tag_t do
  rule "cycle with request"
    alloc_allowed(a)
  ==>
  var input: input_t;
  begin
    clear_input(input);
    set_request(input, t, n, a);
    cycle(input);
  end;
end;

ruleset t: tenant_t; n: length_t; a: tag_t; d: tenant_t do
  rule "cycle with request and grant"
    alloc_allowed(a) & core.grantable[d]
  ==>
  var input: input_t;
  begin
    clear_input(input);
    set_request(input, t, n, a);
    set_grant(input, d);
    cycle(input);
  end;
end;

ruleset t: tenant_t; n: length_t; a: tag_t; g: tag_t; b: beat_t do
  rule "cycle with request and beat"
    alloc_allowed(a) & beat_allowed(g, b)
  ==>
  var input: input_t;
  begin
    clear_input(input);
    set_request(input, t, n, a);
    set_beat(input, g, b);
    cycle(input);
  end;
end;

ruleset t: tenant_t; n: length_t; a: tag_t; g: tag_t; b: beat_t; d: tenant_t do
  rule "cycle with request, beat and grant"
    alloc_allowed(a) & beat_allowed(g, b) & core.grantable[d]
  ==>
  var input: input_t;
  begin
    clear_input(input);
    set_request(input, t, n, a);
    set_beat(input, g, b);
    set_grant(input, d);
    cycle(input);
  end;
end;

startstate
begin
  undefine core;
  core.hold := 0;
  core.free_tags := TAGS;
  undefine core.release;
  core.release.valid := false;
  for t: tenant_t do
    core.held_slots[t] := 0;
    core.held_tags[t] := 0;
    clear_pointer(core.tenants[t].head);
    clear_pointer(core.tenants[t].next1);
    clear_pointer(core.tenants[t].next2);
    clear_tail(core.tenants[t].tail);
    clear_tail(core.tenants[t].tail_prev);
    core.tenants[t].length := 0;
    core.tenants[t].next_slice := 0;
  end;
  for g: tag_t do
    core.tag_live[g] := false;
  end;
  for s: slice_t do
    for x: index_t do
      core.ready[s][x] := false;
    end;
    core.link[s].count := 0;
    core.slices[s].count := 0;
    core.shadow[s].count := 0;
    core.written[s].valid := false;
  end;
  core.grant.valid := false;
  core.checked.valid := false;
  core.resolved.valid := false;
  core.carry.valid := false;
  core.slice_write.valid := false;
  core.slice_read.valid := false;
  for t: tenant_t do
    core.grantable[t] := false;
  end;
end;

-- With no new requests, every cycle moves a beat, a read, a queued write or a
-- lookup along, sends a missing beat or grants a head, so the pipeline comes
-- to rest. A state at rest that is not drained and has no eligible tenant is
-- a deadlock.
function at_rest(): boolean;
begin
  if core.checked.valid | core.resolved.valid | core.carry.valid | core.slice_write.valid
     | core.slice_read.valid | core.grant.valid | core.release.valid then
    return false;
  end;
  for s: slice_t do
    if core.slices[s].count > 0 | core.link[s].count > 0 | core.written[s].valid then
      return false;
    end;
  end;
  for t: tenant_t do
    if core.tenants[t].next1.valid & core.tenants[t].next1.lookup != LOOKUP_NONE then
      return false;
    end;
    if core.tenants[t].next2.valid & core.tenants[t].next2.lookup != LOOKUP_NONE then
      return false;
    end;
  end;
  return true;
end;

invariant "a request that is not drained can make progress"
  exists t: tenant_t do core.grantable[t] end
  | forall t: tenant_t do core.tenants[t].length = 0 end
  | !at_rest()
  | exists g: tag_t do
      core.tag_live[g]
      & exists b: beat_t do b < core.table[g].length & !core.received[g][b] end
    end;
