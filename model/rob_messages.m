-- Tinsnips-ROB message protocol: allocation, completion, drain and count release

const
  TENANTS: 2;
  TAGS: 3;
  SLICES: 4;
  SLOTS: 2;
  MAX_LEN: 2;
  BEATS: 3;
  LIST_MAX: 6;
  NOTICE_DEPTH: 2;

type
  tenant_t: 0..TENANTS-1;
  tag_t: scalarset(TAGS);
  slice_t: 0..SLICES-1;
  index_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  length_t: 1..MAX_LEN;
  slot_count_t: 0..SLICES*SLOTS;
  tag_count_t: 0..TAGS;

  slot_t: record
    slice: slice_t;
    index: index_t;
  end;

  token_t: record
    tag: tag_t;
    beat: beat_t;
  end;

  tag_entry_t: record
    live: boolean;
    tenant: tenant_t;
    length: length_t;
    first: slice_t;
    index: array [0..MAX_LEN-1] of index_t;
    received: array [0..MAX_LEN-1] of boolean;
  end;

  slot_state_t: enum { FREE, HELD, WRITTEN };

  -- owner is the reference for the checks: the beat that holds the slot
  slot_entry_t: record
    state: slot_state_t;
    owner: token_t;
    data: token_t;
  end;

  list_entry_t: record
    slot: slot_t;
    tag: tag_t;
    last: boolean;
  end;

  order_list_t: record
    length: 0..LIST_MAX;
    entry: array [0..LIST_MAX-1] of list_entry_t;
  end;

  request_queue_t: record
    count: 0..TAGS;
    tag: array [0..TAGS-1] of tag_t;
    beat: beat_t;
  end;

  notice_t: record
    tenant: tenant_t;
    last: boolean;
  end;

var
  tags: array [tag_t] of tag_entry_t;
  slots: array [slice_t] of array [index_t] of slot_entry_t;
  lists: array [tenant_t] of order_list_t;
  next_slice: array [tenant_t] of slice_t;

  reserve: array [tenant_t] of tag_count_t;
  held_slots: array [tenant_t] of slot_count_t;
  held_tags: array [tenant_t] of tag_count_t;
  free_tags: tag_count_t;

  -- release notices on their way to the counts, oldest first
  notice_count: 0..NOTICE_DEPTH;
  notices: array [0..NOTICE_DEPTH-1] of notice_t;

  -- reference: each tenant's requests in grant order
  requests: array [tenant_t] of request_queue_t;

-- Limits

function cap(t: tenant_t): slot_count_t;
begin
  if t = 0 then
    return 2;
  else
    return SLICES * SLOTS;
  end;
end;

function unused(r: slot_count_t; g: slot_count_t): slot_count_t;
begin
  if r > g then
    return r - g;
  else
    return 0;
  end;
end;

function unused_total(): slot_count_t;
var sum: slot_count_t;
begin
  sum := 0;
  for t: tenant_t do
    sum := sum + unused(reserve[t], held_tags[t]);
  end;
  return sum;
end;

function reserve_total(): slot_count_t;
var sum: slot_count_t;
begin
  sum := 0;
  for t: tenant_t do
    sum := sum + reserve[t];
  end;
  return sum;
end;

-- Slot messages

procedure slot_grant(slice: slice_t; index: index_t; owner: token_t);
begin
  alias s: slots[slice][index] do
    switch s.state
    case FREE:
      s.state := HELD;
      s.owner := owner;
    else
      error "grant of a slot that is not free";
    end;
  end;
end;

procedure slot_write(slice: slice_t; index: index_t; data: token_t);
begin
  alias s: slots[slice][index] do
    switch s.state
    case HELD:
      if s.owner != data then
        error "beat written into a slot of another request";
      end;
      s.state := WRITTEN;
      s.data := data;
    case WRITTEN:
      error "second write to a slot";
    else
      error "write to a free slot";
    end;
  end;
end;

procedure slot_release(slice: slice_t; index: index_t);
begin
  alias s: slots[slice][index] do
    switch s.state
    case WRITTEN:
      s.state := FREE;
      undefine s.owner;
      undefine s.data;
    else
      error "release of a slot that was not written";
    end;
  end;
end;

-- Tag messages

procedure tag_free(tag: tag_t; tenant: tenant_t);
begin
  alias e: tags[tag] do
    if !e.live | e.tenant != tenant then
      error "free of a tag that the tenant does not hold";
    end;
    undefine e;
    e.live := false;
  end;
end;

-- Allocation

ruleset t: tenant_t; n: length_t; g: tag_t do
  rule "allocate"
    !tags[g].live | forall h: tag_t do tags[h].live end
  ==>
  var
    within: boolean;
    beyond: boolean;
    tag: tag_t;
    found: boolean;
    slice: slice_t;
    index: index_t;
    token: token_t;
  begin
    within := held_slots[t] + n <= reserve[t];
    beyond := held_slots[t] + n <= cap(t)
              & free_tags + unused(reserve[t], held_tags[t])
                >= 1 + unused_total() + unused(reserve[t], held_tags[t] + 1);

    cover "request within its reserve takes the last spare tag"
      within & free_tags = unused_total();
    cover "request refused to keep the tags of other reserves"
      !within & held_slots[t] + n <= cap(t) & !beyond;
    cover "request refused at its cap"
      !within & held_slots[t] + n > cap(t);
    cover "request within a reserve above its cap granted"
      within & held_slots[t] + n > cap(t);

    if within | beyond then
      if free_tags = 0 then
        error "grant with no free tag in the counts";
      end;

      if tags[g].live then
        error "counts show a free tag but every tag is live";
      end;
      tag := g;

      alias e: tags[tag] do
        e.live := true;
        e.tenant := t;
        e.length := n;
        e.first := next_slice[t];
        for b := 0 to n - 1 do
          slice := (next_slice[t] + b) % SLICES;
          found := false;
          for i: index_t do
            if !found & slots[slice][i].state = FREE then
              found := true;
              index := i;
            end;
          end;
          if !found then
            error "slice has no free slot while a tag is free";
          end;
          token.tag := tag;
          token.beat := b;
          slot_grant(slice, index, token);
          e.index[b] := index;
          e.received[b] := false;

          alias l: lists[t] do
            l.entry[l.length].slot.slice := slice;
            l.entry[l.length].slot.index := index;
            l.entry[l.length].tag := tag;
            l.entry[l.length].last := b = n - 1;
            l.length := l.length + 1;
          end;
        end;
      end;

      next_slice[t] := (next_slice[t] + n) % SLICES;
      held_slots[t] := held_slots[t] + n;
      held_tags[t] := held_tags[t] + 1;
      free_tags := free_tags - 1;

      alias q: requests[t] do
        if q.count = 0 then
          q.beat := 0;
        end;
        q.tag[q.count] := tag;
        q.count := q.count + 1;
      end;
    elsif within then
      error "request within its reserve refused";
    end;
  end;
end;

-- Completion beats, in any order and any number

ruleset g: tag_t; b: beat_t do
  rule "complete"
    true
  ==>
  var token: token_t;
  begin
    alias e: tags[g] do
      if !e.live then
        cover "beat for a free tag dropped" true;
      elsif b >= e.length then
        cover "beat beyond the length dropped" true;
      elsif e.received[b] then
        alias s: slots[(e.first + b) % SLICES][e.index[b]] do
          cover "late duplicate dropped after its slot went to another request"
            s.state != FREE & (s.owner.tag != g | s.owner.beat != b);
        end;
      else
        e.received[b] := true;
        token.tag := g;
        token.beat := b;
        slot_write((e.first + b) % SLICES, e.index[b], token);
      end;
    end;
  end;
end;

-- Drain of a tenant head

ruleset t: tenant_t do
  rule "drain"
    lists[t].length > 0
    & slots[lists[t].entry[0].slot.slice][lists[t].entry[0].slot.index].state = WRITTEN
    & notice_count < NOTICE_DEPTH
  ==>
  var
    head: list_entry_t;
    k: 0..LIST_MAX;
  begin
    head := lists[t].entry[0];
    cover "drain while an earlier release is still on its way to the counts"
      notice_count > 0;

    alias s: slots[head.slot.slice][head.slot.index]; q: requests[t] do
      if s.data != s.owner then
        error "drained beat is not the one completed for its slot";
      end;
      if s.owner.tag != q.tag[0] | s.owner.beat != q.beat then
        error "beat drained out of allocation order";
      end;
      if head.tag != s.owner.tag | head.last != (s.owner.beat = tags[head.tag].length - 1) then
        error "order list entry does not match its slot";
      end;
      if (tags[head.tag].first + s.owner.beat) % SLICES != head.slot.slice
         | tags[head.tag].index[s.owner.beat] != head.slot.index then
        error "tag table does not point at the drained slot";
      end;

      if head.last then
        k := 1;
        while k < q.count do
          q.tag[k - 1] := q.tag[k];
          k := k + 1;
        end;
        undefine q.tag[q.count - 1];
        q.count := q.count - 1;
        if q.count = 0 then
          undefine q.beat;
        else
          q.beat := 0;
        end;
      else
        q.beat := q.beat + 1;
      end;
    end;

    slot_release(head.slot.slice, head.slot.index);
    if head.last then
      tag_free(head.tag, t);
    end;

    alias l: lists[t] do
      k := 1;
      while k < l.length do
        l.entry[k - 1] := l.entry[k];
        k := k + 1;
      end;
      undefine l.entry[l.length - 1];
      l.length := l.length - 1;
    end;

    notices[notice_count].tenant := t;
    notices[notice_count].last := head.last;
    notice_count := notice_count + 1;
  end;
end;

-- Releases reach the counts in order

rule "count release"
  notice_count > 0
==>
var k: 0..NOTICE_DEPTH;
begin
  alias n: notices[0] do
    held_slots[n.tenant] := held_slots[n.tenant] - 1;
    if n.last then
      held_tags[n.tenant] := held_tags[n.tenant] - 1;
      free_tags := free_tags + 1;
    end;
  end;
  k := 1;
  while k < notice_count do
    notices[k - 1] := notices[k];
    k := k + 1;
  end;
  undefine notices[notice_count - 1];
  notice_count := notice_count - 1;
end;

-- Reserve writes over APB

ruleset t: tenant_t; v: tag_count_t do
  rule "write reserve"
    v != reserve[t]
  ==>
  begin
    if reserve_total() - reserve[t] + v > TAGS then
      -- refused, sum of reserves
    elsif v > reserve[t]
          & free_tags + unused(reserve[t], held_tags[t]) < unused_total() + unused(v, held_tags[t]) then
      cover "reserve rise refused, free tags short" true;
    else
      reserve[t] := v;
      assert reserve_total() <= TAGS "sum of reserves above the tags";
    end;
  end;
end;

startstate
begin
  for g: tag_t do
    undefine tags[g];
    tags[g].live := false;
  end;
  for s: slice_t do
    for i: index_t do
      undefine slots[s][i];
      slots[s][i].state := FREE;
    end;
  end;
  for t: tenant_t do
    undefine lists[t];
    lists[t].length := 0;
    next_slice[t] := 0;
    reserve[t] := 0;
    held_slots[t] := 0;
    held_tags[t] := 0;
    undefine requests[t];
    requests[t].count := 0;
  end;
  free_tags := TAGS;
  undefine notices;
  notice_count := 0;
end;

-- Properties

invariant "free tags cover the unused reserve"
  free_tags >= unused_total();

invariant "every counted tag covers a counted slot"
  forall t: tenant_t do held_tags[t] <= held_slots[t] end;

-- Every progress step (a missing beat, a drain, a count update) lowers
-- 2 x missing beats + 2 x listed slots + notices, so a state that is not
-- drained and has none of them enabled is the only way to deadlock.
invariant "a request that is not drained can make progress"
  forall t: tenant_t do lists[t].length = 0 end
  | notice_count > 0
  | exists t: tenant_t do
      lists[t].length > 0
      & slots[lists[t].entry[0].slot.slice][lists[t].entry[0].slot.index].state = WRITTEN
    end
  | exists g: tag_t do
      tags[g].live & exists b: 0..MAX_LEN-1 do b < tags[g].length & !tags[g].received[b] end
    end;
