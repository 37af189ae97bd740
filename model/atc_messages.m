-- ============================================================================
-- atc_messages.m: miss, fill and invalidation messages of one bank
-- ============================================================================

const
  LINK_COUNT       : 2;
  SLOT_COUNT       : 2;
  SET_COUNT        : 1;
  WAY_COUNT        : 2;
  PAGE_COUNT       : 2 * SET_COUNT;
  LOOKUP_LIMIT_0   : 2;
  LOOKUP_LIMIT_1   : 1;
  LOOKUP_MAX       : 2;
  REMAP_LIMIT      : 2;
  LINK_QUEUE_DEPTH : 2;
  DRAIN_DEPTH      : 2;
  HOST_QUEUE_DEPTH : REMAP_LIMIT + SET_COUNT;
  ERROR_LIMIT      : 1;
  UNASKED_LIMIT    : 1;

  -- Rule switches. Each is true for the specified behaviour.
  STALE_EVERY_SENT_OWNER     : true;
  WAKE_WHOLE_SET_ON_ERROR    : true;
  UPGRADE_TAKES_MATCHING_WAY : true;
  DRAIN_BEFORE_COMPLETION    : true;
  OWNER_FLOPS_DECIDE         : true;

type
  Link     : 0..LINK_COUNT-1;
  SlotId   : scalarset(SLOT_COUNT);
  SetId    : 0..SET_COUNT-1;
  WayId    : 0..WAY_COUNT-1;
  Page     : 0..PAGE_COUNT-1;
  Version  : 0..REMAP_LIMIT;
  ITag     : 1..REMAP_LIMIT;

  TagState : enum { TAG_INVALID, TAG_VALID, TAG_PENDING, TAG_STALE };
  Status   : enum { CPL_OK, CPL_NOT_PRESENT, CPL_ERROR };

  -- Pages 2k and 2k+1 form one large page while the host maps them so.
  Translation : record
    version : Version;
    large   : boolean;
  end;

  TagWay : record
    state         : TagState;
    link          : Link;
    page          : Page;
    parity_error  : boolean;
    translation   : Translation;
    ask_write     : boolean;
    uncorrectable : boolean;
  end;

  -- requested and expects_hit are not carried by hardware. requested records
  -- that the request is on atsreq, and expects_hit that the slot was parked
  -- when a completion for its key was stored.
  Slot : record
    valid        : boolean;
    page         : Page;
    write        : boolean;
    ready        : boolean;
    ready_error  : boolean;
    waits_on_key : boolean;
    owner        : boolean;
    filled       : boolean;
    way          : WayId;
    handed       : boolean;
    sent         : boolean;
    stale        : boolean;
    ask_write    : boolean;
    requested    : boolean;
    expects_hit  : boolean;
    age          : 0..SLOT_COUNT-1;
  end;

  MessageKind : enum { MSG_COMPLETION, MSG_INVALIDATION };

  -- crossed is not carried by hardware. It records that an invalidation
  -- covering this completion overtook it on the link.
  Message : record
    kind        : MessageKind;
    page        : Page;
    status      : Status;
    translation : Translation;
    crossed     : boolean;
    itag        : ITag;
    all         : boolean;
  end;

  Invalidation : record
    page : Page;
    all  : boolean;
    done : boolean;
  end;

  Host : record
    version   : Version;
    large     : boolean;
    log       : array [ITag] of Invalidation;
    queue     : array [0..HOST_QUEUE_DEPTH-1] of Message;
    count     : 0..HOST_QUEUE_DEPTH;
    completed : Version;
  end;

  Response : record
    translated  : boolean;
    page        : Page;
    translation : Translation;
  end;

  DrainEntry : record
    itag      : ITag;
    remaining : 0..LINK_QUEUE_DEPTH;
  end;

var
  -- bank
  tags          : array [SetId] of array [WayId] of TagWay;
  victim_next   : WayId;
  slots         : array [Link] of array [SlotId] of Slot;
  errors_left   : 0..ERROR_LIMIT;

  -- ingress
  slot_credit   : array [Link] of 0..SLOT_COUNT;
  queue_credit  : array [Link] of 0..LINK_QUEUE_DEPTH;
  ready_count   : array [Link] of 0..SLOT_COUNT;
  outstanding   : array [Link] of 0..SLOT_COUNT + LINK_QUEUE_DEPTH;
  lookups_left  : array [Link] of 0..LOOKUP_MAX;

  -- west end
  link_queue    : array [Link] of array [0..LINK_QUEUE_DEPTH-1] of Response;
  link_count    : array [Link] of 0..LINK_QUEUE_DEPTH;
  drain         : array [Link] of array [0..DRAIN_DEPTH-1] of DrainEntry;
  drain_count   : array [Link] of 0..DRAIN_DEPTH;

  -- hosts
  host          : array [Link] of Host;
  unasked_left  : 0..UNASKED_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function set_of(p: Page): SetId;
begin
  return p / 2;
end;

function lookup_limit(l: Link): 0..LOOKUP_MAX;
begin
  if l = 0 then
    return LOOKUP_LIMIT_0;
  else
    return LOOKUP_LIMIT_1;
  end;
end;

-- An invalidation covers a translation of the same page, every translation
-- when its range is all, and the large page around its page.
function covers(l: Link; t: ITag; p: Page; large: boolean): boolean;
begin
  if host[l].log[t].all then
    return true;
  end;
  if host[l].log[t].page = p then
    return true;
  end;
  return large & set_of(host[l].log[t].page) = set_of(p);
end;

-- A translation is dead once the completion of a later invalidation that
-- covers it has been sent.
function dead(l: Link; p: Page; x: Translation): boolean;
begin
  for t: ITag do
    if t > x.version & t <= host[l].completed then
      if covers(l, t, p, x.large) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- The owner holds its way, pending or filled. A stored fill makes the other
-- slots of its link parked in the set readers of the way, marked filled
-- without being the owner, and they hold it until they replay.
function holder(l: Link; i: SlotId): boolean;
begin
  return slots[l][i].valid & (slots[l][i].owner | slots[l][i].filled);
end;

function holds(l: Link; i: SlotId; s: SetId): boolean;
begin
  return holder(l, i) & set_of(slots[l][i].page) = s;
end;

function owned(s: SetId; w: WayId): boolean;
begin
  return exists l: Link do exists i: SlotId do
    holds(l, i, s) & slots[l][i].way = w
  end end;
end;

function pending_way(s: SetId; w: WayId): boolean;
begin
  return exists l: Link do exists i: SlotId do
    slots[l][i].valid & slots[l][i].owner & !slots[l][i].filled
    & set_of(slots[l][i].page) = s & slots[l][i].way = w
  end end;
end;

function link_owns(l: Link; s: SetId): boolean;
begin
  return exists i: SlotId do
    holds(l, i, s)
  end;
end;

function valid_slots(l: Link): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for i: SlotId do
    if slots[l][i].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A slot's age is its rank in the arrival order of its link's valid slots,
-- 0 for the oldest. A replay keeps the age of its slot.
function older(l: Link; i: SlotId; j: SlotId): boolean;
begin
  return slots[l][i].age < slots[l][j].age;
end;

function older_waits(l: Link; i: SlotId): boolean;
begin
  return exists j: SlotId do
    j != i & slots[l][j].valid & set_of(slots[l][j].page) = set_of(slots[l][i].page)
    & older(l, j, i)
  end;
end;

function matches(s: SetId; w: WayId; l: Link; p: Page): boolean;
begin
  if tags[s][w].parity_error | tags[s][w].state = TAG_INVALID then
    return false;
  end;
  if tags[s][w].state != TAG_VALID & !owned(s, w) then
    return false;
  end;
  return tags[s][w].link = l & tags[s][w].page = p;
end;

function live(s: SetId; w: WayId): boolean;
begin
  return !tags[s][w].parity_error & tags[s][w].state != TAG_INVALID
         & (tags[s][w].state = TAG_VALID | owned(s, w));
end;

procedure invalidate_way(s: SetId; w: WayId);
begin
  undefine tags[s][w];
  tags[s][w].state := TAG_INVALID;
  tags[s][w].parity_error := false;
end;

procedure free_slot(l: Link; i: SlotId);
begin
  for j: SlotId do
    if slots[l][j].valid & older(l, i, j) then
      slots[l][j].age := slots[l][j].age - 1;
    end;
  end;
  undefine slots[l][i];
  slots[l][i].valid := false;
  slot_credit[l] := slot_credit[l] + 1;
end;

procedure clear_owner(l: Link; i: SlotId);
begin
  slots[l][i].owner := false;
  slots[l][i].filled := false;
  slots[l][i].expects_hit := false;
  undefine slots[l][i].way;
  undefine slots[l][i].handed;
  undefine slots[l][i].sent;
  undefine slots[l][i].stale;
  undefine slots[l][i].ask_write;
  undefine slots[l][i].requested;
end;

-- Without owner flops, a pending way with a bad tag is lost with its
-- request. Its parked lookups keep waiting.
procedure drop_owner(s: SetId; w: WayId);
begin
  for l: Link do
    for i: SlotId do
      if slots[l][i].valid & slots[l][i].owner & set_of(slots[l][i].page) = s then
        if slots[l][i].way = w then
          clear_owner(l, i);
        end;
      end;
    end;
  end;
end;

-- The link output queue credit taken at issue guarantees the entry. Link 1
-- has no invalidations, so its responses leave at once.
procedure respond(l: Link; translated: boolean; p: Page; x: Translation);
begin
  if l != 0 then
    queue_credit[l] := queue_credit[l] + 1;
    outstanding[l] := outstanding[l] - 1;
    return;
  end;
  assert link_count[l] < LINK_QUEUE_DEPTH "link queue overflow";
  undefine link_queue[l][link_count[l]];
  link_queue[l][link_count[l]].translated := translated;
  if translated then
    link_queue[l][link_count[l]].page := p;
    link_queue[l][link_count[l]].translation := x;
  end;
  link_count[l] := link_count[l] + 1;
end;

procedure respond_failed(l: Link);
begin
  if l != 0 then
    queue_credit[l] := queue_credit[l] + 1;
    outstanding[l] := outstanding[l] - 1;
    return;
  end;
  assert link_count[l] < LINK_QUEUE_DEPTH "link queue overflow";
  undefine link_queue[l][link_count[l]];
  link_queue[l][link_count[l]].translated := false;
  link_count[l] := link_count[l] + 1;
end;

-- Parking returns the link output queue credit. The waiting-slot credit
-- stays taken until the response leaves the bank.
procedure park(l: Link; i: SlotId; waits_on_key: boolean);
begin
  slots[l][i].ready := false;
  slots[l][i].ready_error := false;
  slots[l][i].waits_on_key := waits_on_key;
  queue_credit[l] := queue_credit[l] + 1;
end;

procedure wake(l: Link; s: SetId; failed: boolean);
begin
  for i: SlotId do
    if slots[l][i].valid & !slots[l][i].ready & set_of(slots[l][i].page) = s then
      if WAKE_WHOLE_SET_ON_ERROR | !failed | slots[l][i].waits_on_key then
        slots[l][i].ready := true;
        slots[l][i].ready_error := failed & slots[l][i].waits_on_key;
        ready_count[l] := ready_count[l] + 1;
      end;
    end;
  end;
end;

-- Victim: a non-owned way with a parity error, else an invalid non-owned
-- way, else a valid non-owned way from the round-robin pointer.
function choose_victim(s: SetId): WayId;
var w: WayId;
begin
  for v: WayId do
    if !owned(s, v) & tags[s][v].parity_error then
      return v;
    end;
  end;
  for v: WayId do
    if !owned(s, v) & tags[s][v].state = TAG_INVALID then
      return v;
    end;
  end;
  w := victim_next;
  for k: WayId do
    if !owned(s, w) then
      return w;
    end;
    w := (w + 1) % WAY_COUNT;
  end;
  error "miss finds no victim";
end;

-- ----------------------------------------------------------------------------
-- Bank lookup and replay
-- ----------------------------------------------------------------------------

procedure lookup(l: Link; i: SlotId; var hit: boolean; var hit_way: WayId);
var s: SetId;
    p: Page;
    found: boolean;
    m: WayId;
    upgrade: boolean;
    lost: boolean;
    v: WayId;
    own_filled: boolean;
    held: boolean;
begin
  p := slots[l][i].page;
  s := set_of(p);
  hit := false;
  upgrade := false;
  lost := false;
  held := slots[l][i].filled;
  own_filled := held & slots[l][i].owner;

  -- A replay does not count itself as a holder. A filled owner keeps its
  -- flags until the outcome, because it may take its way back.
  slots[l][i].expects_hit := false;
  if held & !own_filled then
    slots[l][i].filled := false;
    undefine slots[l][i].way;
  end;

  -- tag parity
  for w: WayId do
    if tags[s][w].parity_error then
      if !owned(s, w) then
        invalidate_way(s, w);
      elsif !OWNER_FLOPS_DECIDE then
        drop_owner(s, w);
        invalidate_way(s, w);
      end;
    end;
  end;

  -- match
  found := false;
  for w: WayId do
    if matches(s, w, l, p) then
      assert !found "two ways match one key";
      found := true;
      m := w;
    end;
  end;

  if found & pending_way(s, m) then
    park(l, i, true);
    return;
  end;

  -- A held way is hit like a valid one. Only its holders invalidate it.
  if found then
    if slots[l][i].write & !tags[s][m].ask_write then
      upgrade := true;
    elsif tags[s][m].uncorrectable then
      if !owned(s, m) then
        invalidate_way(s, m);
        lost := true;
      end;
      found := false;
    else
      respond(l, true, p, tags[s][m].translation);
      free_slot(l, i);
      hit := true;
      hit_way := m;
      if held & !link_owns(l, s) then
        wake(l, s, false);
      end;
      return;
    end;
  end;

  -- The filled owner's own replay that does not hit asks again on its way.
  -- The readers of its key then wait for the new completion.
  if own_filled then
    v := slots[l][i].way;
    undefine tags[s][v];
    tags[s][v].state := TAG_PENDING;
    tags[s][v].link := l;
    tags[s][v].page := p;
    tags[s][v].parity_error := false;
    slots[l][i].filled := false;
    slots[l][i].handed := false;
    slots[l][i].sent := false;
    slots[l][i].stale := false;
    slots[l][i].ask_write := slots[l][i].write | upgrade;
    slots[l][i].requested := false;
    for j: SlotId do
      if slots[l][j].valid & set_of(slots[l][j].page) = s then
        slots[l][j].expects_hit := false;
      end;
    end;
    park(l, i, true);
    return;
  end;

  -- miss
  if link_owns(l, s) then
    park(l, i, false);
    return;
  end;

  -- A miss behind an older slot of its link in the set parks ready and
  -- replays after it. The last reader's deferred replay wakes the others.
  if older_waits(l, i) then
    park(l, i, false);
    slots[l][i].ready := true;
    ready_count[l] := ready_count[l] + 1;
    if held then
      wake(l, s, false);
    end;
    return;
  end;
  if (upgrade & UPGRADE_TAKES_MATCHING_WAY) | lost then
    v := m;
  else
    v := choose_victim(s);
  end;
  assert !owned(s, v) "victim is owned";
  if !upgrade & tags[s][v].state = TAG_VALID & !tags[s][v].parity_error then
    victim_next := (v + 1) % WAY_COUNT;
  end;
  undefine tags[s][v];
  tags[s][v].state := TAG_PENDING;
  tags[s][v].link := l;
  tags[s][v].page := p;
  tags[s][v].parity_error := false;
  slots[l][i].owner := true;
  slots[l][i].filled := false;
  slots[l][i].way := v;
  slots[l][i].handed := false;
  slots[l][i].sent := false;
  slots[l][i].stale := false;
  slots[l][i].ask_write := slots[l][i].write | upgrade;
  slots[l][i].requested := false;
  park(l, i, true);
end;

-- A slot that was parked when its key's completion was stored must hit the
-- way of that completion, unless it needs a right that was not asked, the
-- way has a stored error, or a walk has cleared it (which ends the wait).
procedure access(l: Link; i: SlotId);
var s: SetId;
    p: Page;
    expects_hit: boolean;
    held: boolean;
    w: WayId;
    excused: boolean;
    hit: boolean;
    hit_way: WayId;
begin
  p := slots[l][i].page;
  s := set_of(p);
  expects_hit := slots[l][i].expects_hit;
  held := slots[l][i].filled;
  if held then
    w := slots[l][i].way;
  end;
  excused := exists v: WayId do
      tags[s][v].state != TAG_INVALID & tags[s][v].link = l & tags[s][v].page = p
      & (tags[s][v].parity_error
         | (tags[s][v].state = TAG_VALID
            & (tags[s][v].uncorrectable | (slots[l][i].write & !tags[s][v].ask_write))))
    end;

  lookup(l, i, hit, hit_way);

  if expects_hit then
    if !hit then
      assert excused "a stored fill answers no lookup of its key";
    elsif held then
      assert hit_way = w "a stored fill answers no lookup of its key";
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank fill and walk
-- ----------------------------------------------------------------------------

-- An unexpected completion answers no request. It is dropped unless it
-- finds a pending owner of its key marked sent.
procedure fill(l: Link; c: Message; unasked: boolean);
var s: SetId;
    found: boolean;
    o: SlotId;
    w: WayId;
begin
  s := set_of(c.page);
  found := false;
  for i: SlotId do
    if slots[l][i].valid & slots[l][i].owner & set_of(slots[l][i].page) = s then
      found := true;
      o := i;
    end;
  end;
  if unasked then
    if !found then
      return;
    end;
    if slots[l][o].filled | slots[l][o].page != c.page | !slots[l][o].sent then
      return;
    end;
  end;
  if !found then
    error "completion finds no pending way";
  end;
  if slots[l][o].filled then
    error "completion finds its way already filled";
  end;
  if slots[l][o].page != c.page then
    error "completion key differs from the pending request";
  end;
  assert slots[l][o].sent & slots[l][o].requested
    "a completion matches an owner whose request is not yet sent";
  w := slots[l][o].way;

  if slots[l][o].stale then
    slots[l][o].sent := false;
    slots[l][o].stale := false;
    slots[l][o].requested := false;
    tags[s][w].state := TAG_PENDING;
  elsif c.status != CPL_OK then
    invalidate_way(s, w);
    clear_owner(l, o);
    wake(l, s, true);
  else
    assert !c.crossed "a completion that crossed an invalidation is stored";
    undefine tags[s][w];
    tags[s][w].state := TAG_VALID;
    tags[s][w].link := l;
    tags[s][w].page := c.page;
    tags[s][w].parity_error := false;
    tags[s][w].translation := c.translation;
    tags[s][w].ask_write := slots[l][o].ask_write;
    tags[s][w].uncorrectable := false;
    slots[l][o].filled := true;
    slots[l][o].stale := false;

    -- readers
    for i: SlotId do
      if slots[l][i].valid & set_of(slots[l][i].page) = s then
        if !(slots[l][i].ready & slots[l][i].ready_error) then
          if !slots[l][i].owner then
            slots[l][i].filled := true;
            slots[l][i].way := w;
          end;
          slots[l][i].expects_hit := slots[l][i].page = c.page;
        end;
      end;
    end;
    wake(l, s, false);
  end;
end;

-- The walk is one step here: marking, every set's clear and the marker.
-- The pipeline model checks the cycles in between.
procedure walk(l: Link; c: Message);
var cleared: array [SetId] of array [WayId] of boolean;
begin
  for i: SlotId do
    if slots[l][i].valid & slots[l][i].owner then
      if slots[l][i].sent & !slots[l][i].filled
         & (STALE_EVERY_SENT_OWNER | c.all | c.page = slots[l][i].page) then
        slots[l][i].stale := true;
        tags[set_of(slots[l][i].page)][slots[l][i].way].state := TAG_STALE;
      end;
    end;
  end;

  -- Pending ways are left to their owners. Held ways are cleared like
  -- valid ones.
  for s: SetId do
    for w: WayId do
      cleared[s][w] := false;
      if !pending_way(s, w) then
        if tags[s][w].parity_error then
          cleared[s][w] := true;
        elsif tags[s][w].state = TAG_VALID then
          if tags[s][w].uncorrectable then
            cleared[s][w] := true;
          elsif tags[s][w].link = l
                & covers(l, c.itag, tags[s][w].page, tags[s][w].translation.large) then
            cleared[s][w] := true;
          end;
        end;
      end;
      if cleared[s][w] then
        invalidate_way(s, w);
      end;
    end;
  end;

  -- A cleared way releases its filled owner and leaves its readers, whose
  -- replays then ask again.
  for m: Link do
    for i: SlotId do
      if slots[m][i].valid & slots[m][i].owner & slots[m][i].filled then
        if cleared[set_of(slots[m][i].page)][slots[m][i].way] then
          clear_owner(m, i);
        end;
      end;
    end;
  end;

  -- A slot whose key the walk cleared waits for a later completion.
  for m: Link do
    for i: SlotId do
      if slots[m][i].valid then
        if slots[m][i].expects_hit
           & !exists w: WayId do
               tags[set_of(slots[m][i].page)][w].state = TAG_VALID
               & tags[set_of(slots[m][i].page)][w].link = m
               & tags[set_of(slots[m][i].page)][w].page = slots[m][i].page
             end then
          slots[m][i].expects_hit := false;
        end;
      end;
    end;
  end;

  assert drain_count[l] < DRAIN_DEPTH "drain queue overflow";
  drain[l][drain_count[l]].itag := c.itag;
  if DRAIN_BEFORE_COMPLETION then
    drain[l][drain_count[l]].remaining := link_count[l];
  else
    drain[l][drain_count[l]].remaining := 0;
  end;
  drain_count[l] := drain_count[l] + 1;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset large_page: boolean do
startstate "reset"
begin
  for s: SetId do
    for w: WayId do
      invalidate_way(s, w);
    end;
  end;
  victim_next := 0;
  errors_left := ERROR_LIMIT;
  unasked_left := UNASKED_LIMIT;
  for l: Link do
    for i: SlotId do
      undefine slots[l][i];
      slots[l][i].valid := false;
    end;
    slot_credit[l] := SLOT_COUNT;
    queue_credit[l] := LINK_QUEUE_DEPTH;
    ready_count[l] := 0;
    outstanding[l] := 0;
    lookups_left[l] := lookup_limit(l);
    undefine link_queue[l];
    link_count[l] := 0;
    undefine drain[l];
    drain_count[l] := 0;
    undefine host[l];
    host[l].version := 0;
    host[l].large := large_page & l = 0;
    host[l].count := 0;
    host[l].completed := 0;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- DMA side and ingress
-- ----------------------------------------------------------------------------

-- Link 1 only competes for ways, with read lookups of one page.
ruleset l: Link; p: Page; write: boolean do
rule "lookup"
  lookups_left[l] > 0 & slot_credit[l] > 0 & queue_credit[l] > 0
  & (l = 0 | (p = 0 & !write))
==>
var i: SlotId;
    found: boolean;
begin
  found := false;
  for k: SlotId do
    if !found & !slots[l][k].valid then
      found := true;
      i := k;
    end;
  end;
  assert found "lookup finds no free waiting slot";
  slots[l][i].age := valid_slots(l);
  lookups_left[l] := lookups_left[l] - 1;
  slot_credit[l] := slot_credit[l] - 1;
  queue_credit[l] := queue_credit[l] - 1;
  outstanding[l] := outstanding[l] + 1;
  slots[l][i].valid := true;
  slots[l][i].page := p;
  slots[l][i].write := write;
  slots[l][i].owner := false;
  slots[l][i].filled := false;
  slots[l][i].expects_hit := false;
  slots[l][i].ready := false;
  access(l, i);
end;
end;

ruleset l: Link; i: SlotId do
rule "replay grant"
  ready_count[l] > 0 & queue_credit[l] > 0 & slots[l][i].valid & slots[l][i].ready
==>
begin
  ready_count[l] := ready_count[l] - 1;
  queue_credit[l] := queue_credit[l] - 1;
  if slots[l][i].ready_error then
    respond_failed(l);
    free_slot(l, i);
  else
    slots[l][i].ready := false;
    access(l, i);
  end;
end;
end;

ruleset l: Link do
rule "translated request leaves"
  link_count[l] > 0
==>
begin
  if link_queue[l][0].translated then
    assert !dead(l, link_queue[l][0].page, link_queue[l][0].translation)
      "translated request uses an invalidated translation";
  end;
  for k := 0 to LINK_QUEUE_DEPTH - 2 do
    link_queue[l][k] := link_queue[l][k + 1];
  end;
  link_count[l] := link_count[l] - 1;
  undefine link_queue[l][link_count[l]];
  queue_credit[l] := queue_credit[l] + 1;
  outstanding[l] := outstanding[l] - 1;
  for d := 0 to DRAIN_DEPTH - 1 do
    if d < drain_count[l] then
      if drain[l][d].remaining > 0 then
        drain[l][d].remaining := drain[l][d].remaining - 1;
      end;
    end;
  end;
end;
end;

-- ----------------------------------------------------------------------------
-- ATS requests and the host
-- ----------------------------------------------------------------------------

-- The link's ATS slot holds one request, which waits there until the
-- controller grants an np credit.
ruleset i: SlotId do
rule "ATS request leaves the bank"
  slots[0][i].valid & slots[0][i].owner & !slots[0][i].sent & !slots[0][i].handed
  & !exists j: SlotId do
      slots[0][j].valid & slots[0][j].owner & slots[0][j].handed
    end
==>
begin
  slots[0][i].handed := true;
end;
end;

-- The request on atsreq, the returning credit that marks the owner sent, the
-- host's answer and its place in the host queue are one step. The answer
-- reads the page table as it is then.
ruleset i: SlotId; status: Status do
rule "ATS request is sent and answered"
  slots[0][i].valid & slots[0][i].owner & slots[0][i].handed
==>
var c: Message;
begin
  assert host[0].count < HOST_QUEUE_DEPTH "host queue overflow";
  slots[0][i].handed := false;
  slots[0][i].sent := true;
  slots[0][i].requested := true;
  undefine c;
  c.kind := MSG_COMPLETION;
  c.page := slots[0][i].page;
  c.status := status;
  c.crossed := false;
  if status = CPL_OK then
    c.translation.version := host[0].version;
    c.translation.large := host[0].large & set_of(c.page) = 0;
  end;
  host[0].queue[host[0].count] := c;
  host[0].count := host[0].count + 1;
end;
end;

-- Link 1 has neither remaps nor invalidations, so its request, answer and
-- fill are one step.
ruleset i: SlotId; status: Status do
rule "link 1 request is answered and filled"
  slots[1][i].valid & slots[1][i].owner & !slots[1][i].sent
==>
var c: Message;
begin
  slots[1][i].sent := true;
  slots[1][i].requested := true;
  undefine c;
  c.kind := MSG_COMPLETION;
  c.page := slots[1][i].page;
  c.status := status;
  c.crossed := false;
  if status = CPL_OK then
    c.translation.version := 0;
    c.translation.large := false;
  end;
  fill(1, c, false);
end;
end;

-- A completion that answers no request on atsreq, such as one of a host
-- that does not conform, reaches the bank as it is sent.
ruleset p: Page do
rule "unexpected completion reaches the bank"
  unasked_left > 0
  & !exists i: SlotId do
      slots[0][i].valid & slots[0][i].owner & slots[0][i].page = p
      & slots[0][i].requested & !slots[0][i].filled
    end
==>
var c: Message;
begin
  unasked_left := unasked_left - 1;
  undefine c;
  c.kind := MSG_COMPLETION;
  c.page := p;
  c.status := CPL_OK;
  c.crossed := false;
  c.translation.version := host[0].version;
  c.translation.large := host[0].large & set_of(p) = 0;
  fill(0, c, true);
end;
end;

ruleset p: Page; all: boolean do
rule "host remaps a page"
  host[0].version < REMAP_LIMIT & host[0].count < HOST_QUEUE_DEPTH & (!all | p = 0)
==>
var t: ITag;
begin
  host[0].version := host[0].version + 1;
  t := host[0].version;
  host[0].log[t].page := p;
  host[0].log[t].all := all;
  host[0].log[t].done := false;
  if all | set_of(p) = 0 then
    host[0].large := false;
  end;
  undefine host[0].queue[host[0].count];
  host[0].queue[host[0].count].kind := MSG_INVALIDATION;
  host[0].queue[host[0].count].page := p;
  host[0].queue[host[0].count].all := all;
  host[0].queue[host[0].count].itag := t;
  host[0].count := host[0].count + 1;
end;
end;

-- Invalidations are posted, so one may pass completions but never another
-- invalidation. Completions never pass an invalidation. The bank takes each
-- message as it arrives, a walk only with a free drain entry.
ruleset k: 0..HOST_QUEUE_DEPTH-1 do
rule "host message reaches the bank"
  k < host[0].count
  & forall j: 0..HOST_QUEUE_DEPTH-1 do
      j >= k | host[0].queue[j].kind = MSG_COMPLETION
    end
  & (host[0].queue[k].kind = MSG_COMPLETION | drain_count[0] < DRAIN_DEPTH)
==>
var m: Message;
begin
  m := host[0].queue[k];
  if m.kind = MSG_INVALIDATION then
    for j := 0 to HOST_QUEUE_DEPTH - 1 do
      if j < k then
        if host[0].queue[j].status = CPL_OK then
          if host[0].queue[j].translation.version < m.itag
             & covers(0, m.itag, host[0].queue[j].page, host[0].queue[j].translation.large) then
            host[0].queue[j].crossed := true;
          end;
        end;
      end;
    end;
  end;
  for j := 0 to HOST_QUEUE_DEPTH - 2 do
    if j >= k then
      host[0].queue[j] := host[0].queue[j + 1];
    end;
  end;
  host[0].count := host[0].count - 1;
  undefine host[0].queue[host[0].count];
  if m.kind = MSG_INVALIDATION then
    walk(0, m);
  else
    fill(0, m, false);
  end;
end;
end;

ruleset l: Link do
rule "invalidation completion leaves"
  drain_count[l] > 0 & drain[l][0].remaining = 0
==>
var t: ITag;
begin
  t := drain[l][0].itag;
  if t != host[l].completed + 1 then
    error "invalidation completions out of order";
  end;
  host[l].log[t].done := true;
  host[l].completed := t;
  for k := 0 to DRAIN_DEPTH - 2 do
    drain[l][k] := drain[l][k + 1];
  end;
  drain_count[l] := drain_count[l] - 1;
  undefine drain[l][drain_count[l]];
end;
end;

-- ----------------------------------------------------------------------------
-- Stored errors
-- ----------------------------------------------------------------------------

ruleset s: SetId; w: WayId do
rule "tag parity error"
  errors_left > 0 & tags[s][w].state != TAG_INVALID & !tags[s][w].parity_error
  & tags[s][w].link = 0
==>
begin
  errors_left := errors_left - 1;
  tags[s][w].parity_error := true;
end;

rule "uncorrectable translation"
  errors_left > 0 & tags[s][w].state = TAG_VALID & !tags[s][w].parity_error
  & tags[s][w].link = 0
==>
begin
  errors_left := errors_left - 1;
  tags[s][w].uncorrectable := true;
end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "at most one owner per link and set"
  forall l: Link do forall i: SlotId do forall j: SlotId do
    (i != j & slots[l][i].valid & slots[l][j].valid & slots[l][i].owner & slots[l][j].owner)
    -> set_of(slots[l][i].page) != set_of(slots[l][j].page)
  end end end;

invariant "an owner is the oldest valid slot of its link in its set"
  forall l: Link do forall i: SlotId do forall j: SlotId do
    (i != j & slots[l][i].valid & slots[l][i].owner & slots[l][j].valid
     & set_of(slots[l][i].page) = set_of(slots[l][j].page))
    -> older(l, i, j)
  end end end;

invariant "an owned way is held by one owner and tagged with its key"
  forall l: Link do forall i: SlotId do
    (slots[l][i].valid & slots[l][i].owner)
    -> (tags[set_of(slots[l][i].page)][slots[l][i].way].state != TAG_INVALID
        & (tags[set_of(slots[l][i].page)][slots[l][i].way].state = TAG_VALID) = slots[l][i].filled
        & tags[set_of(slots[l][i].page)][slots[l][i].way].link = l
        & tags[set_of(slots[l][i].page)][slots[l][i].way].page = slots[l][i].page
        & (tags[set_of(slots[l][i].page)][slots[l][i].way].state = TAG_STALE) = slots[l][i].stale
        & forall m: Link do forall j: SlotId do
            (slots[m][j].valid & slots[m][j].owner & (m != l | j != i)
             & set_of(slots[m][j].page) = set_of(slots[l][i].page))
            -> slots[m][j].way != slots[l][i].way
          end end)
  end end;

invariant "a pending tag has an owner"
  forall s: SetId do forall w: WayId do
    (tags[s][w].state = TAG_PENDING | tags[s][w].state = TAG_STALE) -> pending_way(s, w)
  end end;

invariant "a link owns or holds at most one way of a set"
  forall l: Link do forall i: SlotId do forall j: SlotId do
    (holder(l, i) & holder(l, j) & set_of(slots[l][i].page) = set_of(slots[l][j].page))
    -> slots[l][i].way = slots[l][j].way
  end end end;

invariant "a held way belongs to its link alone"
  forall l: Link do forall i: SlotId do
    holder(l, i)
    -> ((tags[set_of(slots[l][i].page)][slots[l][i].way].state = TAG_INVALID
         | tags[set_of(slots[l][i].page)][slots[l][i].way].link = l)
        & forall m: Link do forall j: SlotId do
            (m != l & holds(m, j, set_of(slots[l][i].page)))
            -> slots[m][j].way != slots[l][i].way
          end end)
  end end;

invariant "one live way per key"
  forall s: SetId do forall v: WayId do forall w: WayId do
    (v < w & live(s, v) & live(s, w))
    -> (tags[s][v].link != tags[s][w].link | tags[s][v].page != tags[s][w].page)
  end end end;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

invariant "no stored translation outlives its invalidation completion"
  forall s: SetId do forall w: WayId do
    (tags[s][w].state = TAG_VALID & !tags[s][w].parity_error)
    -> !dead(tags[s][w].link, tags[s][w].page, tags[s][w].translation)
  end end;

invariant "no queued translated request outlives its invalidation completion"
  forall l: Link do forall k: 0..LINK_QUEUE_DEPTH-1 do
    (k < link_count[l] & link_queue[l][k].translated)
    -> !dead(l, link_queue[l][k].page, link_queue[l][k].translation)
  end end;

-- ----------------------------------------------------------------------------
-- Credits and answers
-- ----------------------------------------------------------------------------

function ready_slots(l: Link): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for i: SlotId do
    if slots[l][i].valid & slots[l][i].ready then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "waiting-slot credits balance"
  forall l: Link do slot_credit[l] + valid_slots(l) = SLOT_COUNT end;

invariant "link output queue credits balance"
  forall l: Link do queue_credit[l] + link_count[l] = LINK_QUEUE_DEPTH end;

invariant "replay-ready count matches ready slots"
  forall l: Link do ready_count[l] = ready_slots(l) end;

invariant "every lookup is answered once"
  forall l: Link do outstanding[l] = valid_slots(l) + link_count[l] end;

-- A walk that clears a filled way leaves the owner's replay to ask again.
-- A younger ready slot would only park again behind the waiting one, so the
-- slot that asks again must be older.
invariant "a parked lookup has an owner to wake it"
  forall l: Link do forall i: SlotId do
    (slots[l][i].valid & !slots[l][i].ready)
    -> (link_owns(l, set_of(slots[l][i].page))
        | exists j: SlotId do
            slots[l][j].valid & slots[l][j].ready & !slots[l][j].ready_error
            & set_of(slots[l][j].page) = set_of(slots[l][i].page)
            & older(l, j, i)
          end)
  end end;

-- The budgets end every run. A run that stops anywhere but in the finished
-- state is reported by the checker as a deadlock.
function finished(): boolean;
begin
  return forall l: Link do
    host[l].count = 0 & link_count[l] = 0 & drain_count[l] = 0 & valid_slots(l) = 0 & ready_count[l] = 0
    & slot_credit[l] = SLOT_COUNT & queue_credit[l] = LINK_QUEUE_DEPTH & outstanding[l] = 0
  end;
end;

rule "finished"
  finished()
==>
begin
end;
