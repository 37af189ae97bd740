-- ============================================================================
-- atc_pipeline.m: bank pipeline, cycle by cycle
-- ============================================================================

const
  LINK_COUNT       : 2;
  SLOT_COUNT       : 2;
  SET_COUNT        : 2;
  WAY_COUNT        : 2;
  PAGE_COUNT       : 3;
  FILL_QUEUE_DEPTH : 3;
  LOOKUP_LIMIT_0   : 2;
  LOOKUP_LIMIT_1   : 1;
  LOOKUP_MAX       : 2;
  WRITES           : true;
  WALK_LIMIT       : 1;
  ERROR_LIMIT      : 0;
  WALK_SHARE_WAIT  : 3;
  WALK_WAIT_LIMIT  : 7;

  -- Interlock switch: 2 is the specified interlock, 1 checks the compare and
  -- output registers only, 0 has none.
  INTERLOCK              : 2;
  STALE_AT_WALK_START    : true;
  MARKER_AFTER_LAST_OP   : true;
  ERROR_REPLAY_INTERLOCK : true;
  FILLED_OWNER           : true;

  -- Without arrival order the lowest ready slot replays first, and a miss
  -- takes a way whatever older slot of its link waits in the set.
  ARRIVAL_ORDER          : true;
  DEFERRED_HOLDER_WAKES  : true;
  FILL_READ_BEFORE_WALK  : true;

type
  Link     : 0..LINK_COUNT-1;
  SlotId   : 0..SLOT_COUNT-1;
  SetId    : 0..SET_COUNT-1;
  WayId    : 0..WAY_COUNT-1;
  Page     : 0..PAGE_COUNT-1;

  TagState : enum { TAG_INVALID, TAG_VALID, TAG_PENDING };

  -- Doom is not carried by hardware. A translation is doomed once an
  -- invalidation covering it reaches the bank, and dead once its marker left.
  Doom     : enum { DOOM_NONE, DOOM_DOOMED, DOOM_DEAD };

  Tag : record
    state        : TagState;
    link         : Link;
    page         : Page;
    parity_error : boolean;
  end;

  Word : array [WayId] of Tag;

  -- One 256x64 macro per way. link and page name the key it was filled for.
  TranslationWay : record
    link          : Link;
    page          : Page;
    doom          : Doom;
    ask_write     : boolean;
    uncorrectable : boolean;
  end;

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
    sent         : boolean;
    stale        : boolean;
    ask_write    : boolean;
    answered     : boolean;
    cross        : Doom;
    expects_hit  : boolean;
    age          : 0..SLOT_COUNT-1;
  end;

  OpKind : enum { OP_NONE, OP_LOOKUP, OP_REPLAY, OP_FAILED, OP_FILL, OP_WALK };

  Action : enum { ACT_NONE, ACT_HIT, ACT_PARK_KEY, ACT_PARK_SET, ACT_DEFER,
                  ACT_OWN, ACT_FILL, ACT_FILL_ERROR, ACT_DISCARD, ACT_CLEAR };

  Op : record
    kind    : OpKind;
    link    : Link;
    set     : SetId;
    page    : Page;
    write   : boolean;
    slot    : SlotId;
    failed  : boolean;
    doom    : Doom;
    action  : Action;
    way     : WayId;
    upgrade : boolean;
    reuse   : boolean;
    release : boolean;
    last    : boolean;
    all     : boolean;
    writes  : boolean;
    word    : Word;
    -- A fill's owner was stale as the fill left the fill queue. Not carried
    -- by hardware.
    stale   : boolean;
  end;

  Command : record
    walk   : boolean;
    link   : Link;
    page   : Page;
    all    : boolean;
    failed : boolean;
    doom   : Doom;
  end;

var
  -- tables
  tags          : array [SetId] of Word;
  translations  : array [SetId] of array [WayId] of TranslationWay;
  victim_next   : WayId;
  slots         : array [Link] of array [SlotId] of Slot;

  -- pipeline registers
  input         : Op;
  address_stage : Op;
  compare_stage : Op;
  output_stage  : Op;

  -- fill queue and walk
  fill_queue    : array [0..FILL_QUEUE_DEPTH-1] of Command;
  fill_count    : 0..FILL_QUEUE_DEPTH;
  walk_started  : boolean;
  walk_next     : 0..SET_COUNT;
  walk_wait     : 0..WALK_WAIT_LIMIT;

  -- ingress and environment
  slot_credit   : array [Link] of 0..SLOT_COUNT;
  ready_count   : array [Link] of 0..SLOT_COUNT;
  lookups_left  : array [Link] of 0..LOOKUP_MAX;
  walks_left    : 0..WALK_LIMIT;
  errors_left   : 0..ERROR_LIMIT;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function set_of(p: Page): SetId;
begin
  return p / 2;
end;

function slot_limit(l: Link): 0..SLOT_COUNT;
begin
  if l = 0 then
    return SLOT_COUNT;
  else
    return 1;
  end;
end;

-- The owner holds its way, pending or filled. A stored fill makes the other
-- slots of its link parked in the set readers of the way, marked filled
-- without being the owner, and they hold it until they replay.
function holder(l: Link; i: SlotId): boolean;
begin
  return slots[l][i].valid & (slots[l][i].owner | slots[l][i].filled);
end;

function owned(s: SetId; w: WayId): boolean;
begin
  return exists l: Link do exists i: SlotId do
    holder(l, i) & set_of(slots[l][i].page) = s & slots[l][i].way = w
  end end;
end;

function pending_way(s: SetId; w: WayId): boolean;
begin
  return exists l: Link do exists i: SlotId do
    slots[l][i].valid & slots[l][i].owner & !slots[l][i].filled
    & set_of(slots[l][i].page) = s & slots[l][i].way = w
  end end;
end;

function is_self(o: Op; l: Link; i: SlotId): boolean;
begin
  return o.kind = OP_REPLAY & o.link = l & o.slot = i;
end;

-- A replay does not count its own slot as a reader, so the last holder of a
-- way sees it as any valid way.
function owned_for(o: Op; s: SetId; w: WayId): boolean;
begin
  return exists l: Link do exists i: SlotId do
    holder(l, i) & set_of(slots[l][i].page) = s & slots[l][i].way = w
    & (slots[l][i].owner | !is_self(o, l, i))
  end end;
end;

function link_holds(o: Op): boolean;
begin
  return exists i: SlotId do
    holder(o.link, i) & set_of(slots[o.link][i].page) = o.set & !is_self(o, o.link, i)
  end;
end;

function own_filled(o: Op): boolean;
begin
  if o.kind != OP_REPLAY then
    return false;
  end;
  if !slots[o.link][o.slot].owner then
    return false;
  end;
  return slots[o.link][o.slot].filled;
end;

function own_reader(o: Op): boolean;
begin
  if o.kind != OP_REPLAY then
    return false;
  end;
  if slots[o.link][o.slot].owner then
    return false;
  end;
  return slots[o.link][o.slot].filled;
end;

function link_owns(l: Link; s: SetId): boolean;
begin
  return exists i: SlotId do
    holder(l, i) & set_of(slots[l][i].page) = s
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
-- 0 for the oldest.
function older(l: Link; i: SlotId; j: SlotId): boolean;
begin
  return slots[l][i].age < slots[l][j].age;
end;

-- Every valid slot of the link in the set arrived before a lookup. A replay
-- keeps the age of its slot.
function older_waits(o: Op): boolean;
begin
  for i: SlotId do
    if slots[o.link][i].valid & set_of(slots[o.link][i].page) = o.set then
      if o.kind = OP_LOOKUP then
        return true;
      end;
      if i != o.slot & older(o.link, i, o.slot) then
        return true;
      end;
    end;
  end;
  return false;
end;

function reads_sram(o: Op): boolean;
begin
  return o.kind = OP_LOOKUP | o.kind = OP_REPLAY | o.kind = OP_FILL | o.kind = OP_WALK;
end;

-- An error replay reads no tag, but it holds its set in the interlock so
-- that no fill of that set can mark its slot ready again while it is in
-- flight.
function holds_set(o: Op): boolean;
begin
  return reads_sram(o) | (o.kind = OP_FAILED & ERROR_REPLAY_INTERLOCK);
end;

function walk_covers(c: Command; l: Link; p: Page): boolean;
begin
  return c.link = l & (c.all | c.page = p);
end;

function in_pipeline(l: Link; i: SlotId): boolean;
begin
  return ((address_stage.kind = OP_REPLAY | address_stage.kind = OP_FAILED)
          & address_stage.link = l & address_stage.slot = i)
       | ((compare_stage.kind = OP_REPLAY | compare_stage.kind = OP_FAILED)
          & compare_stage.link = l & compare_stage.slot = i)
       | ((output_stage.kind = OP_REPLAY | output_stage.kind = OP_FAILED)
          & output_stage.link = l & output_stage.slot = i);
end;

function key_stored(l: Link; p: Page): boolean;
begin
  return exists w: WayId do
    tags[set_of(p)][w].state = TAG_VALID & !tags[set_of(p)][w].parity_error
    & tags[set_of(p)][w].link = l & tags[set_of(p)][w].page = p
  end;
end;

-- A slot that was parked when its key's completion was stored must hit the
-- way of that completion when it replays, unless it needs more rights or the
-- way took a stored error. A walk that clears the way excuses it.
procedure check_answer(o: Op);
begin
  if o.kind = OP_REPLAY then
    if slots[o.link][o.slot].expects_hit & o.action != ACT_HIT & !o.upgrade then
      assert exists w: WayId do
          tags[o.set][w].state != TAG_INVALID & tags[o.set][w].link = o.link
          & tags[o.set][w].page = o.page
          & (tags[o.set][w].parity_error
             | (tags[o.set][w].state = TAG_VALID & translations[o.set][w].uncorrectable))
        end
        "a stored fill answers no lookup of its key";
    end;
    if slots[o.link][o.slot].expects_hit & o.action = ACT_HIT & holder(o.link, o.slot) then
      assert o.way = slots[o.link][o.slot].way "a stored fill answers no lookup of its key";
    end;
  end;
end;

procedure clear_op(var o: Op);
begin
  undefine o;
  o.kind := OP_NONE;
end;

procedure invalidate_tag(var t: Tag);
begin
  undefine t;
  t.state := TAG_INVALID;
  t.parity_error := false;
end;

procedure clear_owner(l: Link; i: SlotId);
begin
  slots[l][i].owner := false;
  slots[l][i].filled := false;
  slots[l][i].expects_hit := false;
  undefine slots[l][i].way;
  undefine slots[l][i].sent;
  undefine slots[l][i].stale;
  undefine slots[l][i].ask_write;
  undefine slots[l][i].answered;
  undefine slots[l][i].cross;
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

-- ----------------------------------------------------------------------------
-- Compare: runs on the data read at the SRAM address edge
-- ----------------------------------------------------------------------------

procedure compare_lookup(var o: Op);
var s: SetId;
    found: boolean;
    m: WayId;
    v: WayId;
    picked: boolean;
    own: boolean;
    lost: boolean;
begin
  s := o.set;
  o.word := tags[s];
  o.writes := false;
  o.upgrade := false;
  o.reuse := false;
  o.release := false;
  own := own_filled(o);
  lost := false;

  -- tag parity
  for w: WayId do
    if tags[s][w].parity_error & !owned_for(o, s, w) then
      invalidate_tag(o.word[w]);
      o.writes := true;
    end;
  end;

  -- match
  found := false;
  for w: WayId do
    if !tags[s][w].parity_error & tags[s][w].state != TAG_INVALID then
      if tags[s][w].state = TAG_VALID | owned_for(o, s, w) then
        if tags[s][w].link = o.link & tags[s][w].page = o.page then
          assert !found "two ways match one key";
          found := true;
          m := w;
        end;
      end;
    end;
  end;

  if found & pending_way(s, m) then
    o.action := ACT_PARK_KEY;
    return;
  end;

  -- A held way is hit like a valid one. Only its holders invalidate it. The
  -- last holder's hit wakes the link's slots parked behind the holders.
  if found then
    if o.write & !translations[s][m].ask_write then
      o.upgrade := true;
    elsif translations[s][m].uncorrectable then
      if !owned_for(o, s, m) then
        invalidate_tag(o.word[m]);
        o.writes := true;
        lost := true;
      end;
      found := false;
    else
      assert translations[s][m].link = o.link & translations[s][m].page = o.page
        "hit returns the translation of another key";
      o.action := ACT_HIT;
      o.way := m;
      o.doom := translations[s][m].doom;
      o.release := (own | own_reader(o)) & !link_holds(o);
      return;
    end;
  end;

  -- The filled owner's own replay that does not hit asks again on its way.
  if own then
    v := slots[o.link][o.slot].way;
    o.action := ACT_OWN;
    o.reuse := true;
    o.way := v;
    o.word[v].state := TAG_PENDING;
    o.word[v].link := o.link;
    o.word[v].page := o.page;
    o.word[v].parity_error := false;
    o.writes := true;
    return;
  end;

  -- miss
  if link_holds(o) then
    o.action := ACT_PARK_SET;
    return;
  end;

  -- A miss behind an older slot of its link in the set parks ready and
  -- replays after it. The last reader's deferred replay wakes the others.
  if ARRIVAL_ORDER & older_waits(o) then
    o.action := ACT_DEFER;
    o.release := own_reader(o);
    return;
  end;
  picked := false;
  if o.upgrade | lost then
    v := m;
    picked := true;
    o.reuse := true;
  end;
  for w: WayId do
    if !picked & !owned_for(o, s, w) & o.word[w].state = TAG_INVALID then
      v := w;
      picked := true;
    end;
  end;
  if !picked then
    v := victim_next;
    if owned_for(o, s, v) then
      v := (v + 1) % WAY_COUNT;
    end;
    assert !owned_for(o, s, v) "miss finds no victim";
  end;
  o.action := ACT_OWN;
  o.way := v;
  o.word[v].state := TAG_PENDING;
  o.word[v].link := o.link;
  o.word[v].page := o.page;
  o.word[v].parity_error := false;
  o.writes := true;
end;

procedure compare_fill(var o: Op);
var s: SetId;
    found: boolean;
    k: SlotId;
begin
  s := o.set;
  o.word := tags[s];
  o.writes := false;
  found := false;
  for i: SlotId do
    if slots[o.link][i].valid & slots[o.link][i].owner & set_of(slots[o.link][i].page) = s then
      found := true;
      k := i;
    end;
  end;
  if !found then
    error "completion finds no pending way";
  end;
  if slots[o.link][k].page != o.page then
    error "completion key differs from the pending request";
  end;
  if slots[o.link][k].filled then
    error "completion finds its way already filled";
  end;
  o.slot := k;
  o.way := slots[o.link][k].way;

  if slots[o.link][k].stale then
    assert o.stale "a completion that left the fill queue ahead of a walk is discarded";
    o.action := ACT_DISCARD;
  elsif o.failed then
    o.action := ACT_FILL_ERROR;
    invalidate_tag(o.word[o.way]);
    o.writes := true;
  else
    o.action := ACT_FILL;
    o.word[o.way].state := TAG_VALID;
    o.word[o.way].link := o.link;
    o.word[o.way].page := o.page;
    o.word[o.way].parity_error := false;
    o.writes := true;
  end;
end;

procedure compare_walk(var o: Op);
var s: SetId;
    cleared: array [WayId] of boolean;
begin
  s := o.set;
  o.word := tags[s];
  o.writes := false;
  o.release := false;
  o.action := ACT_CLEAR;

  -- Pending ways are left to their owners. Held ways are cleared like
  -- valid ones.
  for w: WayId do
    cleared[w] := false;
    if !pending_way(s, w) then
      if tags[s][w].parity_error then
        cleared[w] := true;
      elsif tags[s][w].state = TAG_VALID then
        if translations[s][w].uncorrectable then
          cleared[w] := true;
        elsif tags[s][w].link = o.link & (o.all | tags[s][w].page = o.page) then
          cleared[w] := true;
        end;
      end;
    end;
    if cleared[w] then
      invalidate_tag(o.word[w]);
      o.writes := true;
    end;
  end;

  -- A cleared way releases its filled owner and leaves its readers.
  for i: SlotId do
    if slots[o.link][i].valid & slots[o.link][i].owner & set_of(slots[o.link][i].page) = s then
      if slots[o.link][i].filled & cleared[slots[o.link][i].way] then
        o.release := true;
        o.slot := i;
      end;
    end;
  end;
  assert !exists l: Link do exists i: SlotId do
      l != o.link & slots[l][i].valid & slots[l][i].owner & slots[l][i].filled
      & set_of(slots[l][i].page) = s & cleared[slots[l][i].way]
    end end
    "walk clears a filled way of another link";
end;

-- Fields that the output stage no longer needs are dropped, so that equal
-- states compare equal.
procedure trim(var o: Op);
begin
  if !o.writes then
    undefine o.word;
  end;
  if o.action != ACT_OWN then
    undefine o.upgrade;
    undefine o.reuse;
    if o.action != ACT_FILL & o.action != ACT_FILL_ERROR & o.action != ACT_DISCARD then
      undefine o.way;
    end;
  end;
  if o.action != ACT_HIT & o.action != ACT_DEFER & o.kind != OP_WALK then
    undefine o.release;
  end;
  if o.action != ACT_HIT & o.kind != OP_FILL then
    undefine o.doom;
  end;
  if o.kind = OP_WALK then
    undefine o.link;
    undefine o.page;
    undefine o.all;
    if !o.release then
      undefine o.slot;
    end;
  end;
  if o.kind = OP_FILL then
    undefine o.failed;
  end;
  undefine o.stale;
end;

-- ----------------------------------------------------------------------------
-- Retire: the write and every flop update leave the output stage together
-- ----------------------------------------------------------------------------

procedure wake(l: Link; s: SetId; failed: boolean);
begin
  for i: SlotId do
    if slots[l][i].valid & !slots[l][i].ready & set_of(slots[l][i].page) = s then
      slots[l][i].ready := true;
      slots[l][i].ready_error := failed & slots[l][i].waits_on_key;
      ready_count[l] := ready_count[l] + 1;
    end;
  end;
end;

procedure park(o: Op; waits_on_key: boolean; ready: boolean);
var k: SlotId;
    found: boolean;
begin
  if o.kind = OP_REPLAY then
    k := o.slot;
  else
    found := false;
    for i: SlotId do
      if !found & !slots[o.link][i].valid then
        found := true;
        k := i;
      end;
    end;
    assert found "lookup finds no free waiting slot";
    slots[o.link][k].age := valid_slots(o.link);
    slots[o.link][k].valid := true;
    slots[o.link][k].page := o.page;
    slots[o.link][k].write := o.write;
    slots[o.link][k].owner := false;
    slots[o.link][k].filled := false;
  end;
  slots[o.link][k].ready := ready;
  slots[o.link][k].ready_error := false;
  slots[o.link][k].waits_on_key := waits_on_key;
  if ready then
    ready_count[o.link] := ready_count[o.link] + 1;
  end;
  slots[o.link][k].expects_hit := false;
  if !slots[o.link][k].owner then
    slots[o.link][k].filled := false;
    undefine slots[o.link][k].way;
  end;
  if o.action = ACT_OWN then
    slots[o.link][k].owner := true;
    slots[o.link][k].filled := false;
    slots[o.link][k].way := o.way;
    slots[o.link][k].sent := o.link != 0;
    slots[o.link][k].stale := false;
    slots[o.link][k].ask_write := o.write | o.upgrade;
    slots[o.link][k].answered := false;
    slots[o.link][k].cross := DOOM_NONE;
  end;
end;

function doomed(o: Op): boolean;
begin
  if o.kind = OP_FILL then
    return o.doom = DOOM_DOOMED;
  end;
  if o.kind = OP_NONE | isundefined(o.action) then
    return false;
  end;
  return o.action = ACT_HIT & o.doom = DOOM_DOOMED;
end;

procedure marker();
begin
  for s: SetId do
    for w: WayId do
      if tags[s][w].state = TAG_VALID & !tags[s][w].parity_error then
        assert translations[s][w].doom != DOOM_DOOMED
          "walk-done marker leaves before an invalidated translation is cleared";
      end;
    end;
  end;
  assert !doomed(address_stage) & !doomed(compare_stage) & !doomed(output_stage)
    "walk-done marker overtakes a use of an invalidated translation";

  -- doomed becomes dead
  for s: SetId do
    for w: WayId do
      if tags[s][w].state = TAG_VALID then
        if translations[s][w].doom = DOOM_DOOMED then
          translations[s][w].doom := DOOM_DEAD;
        end;
      end;
    end;
  end;
  for k := 1 to FILL_QUEUE_DEPTH - 1 do
    if k < fill_count then
      if !fill_queue[k].walk & fill_queue[k].doom = DOOM_DOOMED then
        fill_queue[k].doom := DOOM_DEAD;
      end;
    end;
  end;
  for l: Link do
    for i: SlotId do
      if slots[l][i].valid & slots[l][i].owner then
        if slots[l][i].cross = DOOM_DOOMED then
          slots[l][i].cross := DOOM_DEAD;
        end;
      end;
    end;
  end;

  -- pop the walk
  for k := 0 to FILL_QUEUE_DEPTH - 2 do
    fill_queue[k] := fill_queue[k + 1];
  end;
  fill_count := fill_count - 1;
  undefine fill_queue[fill_count];
  walk_started := false;
  undefine walk_next;
  walk_wait := 0;
end;

procedure retire(o: Op);
begin
  if o.writes then
    tags[o.set] := o.word;
  end;

  switch o.action
  case ACT_HIT:
    assert o.doom != DOOM_DEAD "translated request uses an invalidated translation";
    if o.kind = OP_REPLAY then
      free_slot(o.link, o.slot);
      if o.release then
        wake(o.link, o.set, false);
      end;
    else
      slot_credit[o.link] := slot_credit[o.link] + 1;
    end;
  case ACT_PARK_KEY:
    park(o, true, false);
  case ACT_PARK_SET:
    park(o, false, false);
  case ACT_DEFER:
    park(o, false, true);
    if o.release & DEFERRED_HOLDER_WAKES then
      wake(o.link, o.set, false);
    end;
  case ACT_OWN:
    if own_filled(o) then
      for i: SlotId do
        if slots[o.link][i].valid & set_of(slots[o.link][i].page) = o.set then
          slots[o.link][i].expects_hit := false;
        end;
      end;
    end;
    park(o, true, false);
  case ACT_FILL:
    assert o.doom != DOOM_DEAD "a completion that crossed an invalidation is stored";
    translations[o.set][o.way].link := o.link;
    translations[o.set][o.way].page := o.page;
    translations[o.set][o.way].doom := o.doom;
    translations[o.set][o.way].ask_write := slots[o.link][o.slot].ask_write;
    translations[o.set][o.way].uncorrectable := false;
    if FILLED_OWNER then
      slots[o.link][o.slot].filled := true;
      slots[o.link][o.slot].stale := false;
      for i: SlotId do
        if slots[o.link][i].valid & !slots[o.link][i].owner & set_of(slots[o.link][i].page) = o.set then
          if !slots[o.link][i].ready_error then
            slots[o.link][i].filled := true;
            slots[o.link][i].way := o.way;
          end;
        end;
      end;
    else
      clear_owner(o.link, o.slot);
    end;
    for i: SlotId do
      if slots[o.link][i].valid & slots[o.link][i].page = o.page then
        slots[o.link][i].expects_hit := !slots[o.link][i].ready_error;
      end;
    end;
    wake(o.link, o.set, false);
  case ACT_FILL_ERROR:
    clear_owner(o.link, o.slot);
    wake(o.link, o.set, true);
  case ACT_DISCARD:
    slots[o.link][o.slot].sent := false;
    slots[o.link][o.slot].stale := false;
    slots[o.link][o.slot].answered := false;
    slots[o.link][o.slot].cross := DOOM_NONE;
  case ACT_CLEAR:
    if o.release then
      clear_owner(0, o.slot);
    end;
    for i: SlotId do
      if slots[0][i].valid then
        if slots[0][i].expects_hit & !key_stored(0, slots[0][i].page) then
          slots[0][i].expects_hit := false;
        end;
      end;
    end;
  else
  end;

  -- The last walk op carries the marker, behind its own write.
  switch o.kind
  case OP_FAILED:
    free_slot(o.link, o.slot);
  case OP_WALK:
    if o.last & MARKER_AFTER_LAST_OP then
      marker();
    end;
  else
  end;
end;

-- ----------------------------------------------------------------------------
-- Arbitration
-- ----------------------------------------------------------------------------

-- A lookup that hits changes nothing, so only it leaves its set free from
-- the compare register on.
function may_change(o: Op): boolean;
begin
  return o.writes | o.kind != OP_LOOKUP | o.action != ACT_HIT;
end;

function blocked(s: SetId): boolean;
var port_busy: boolean;
begin
  port_busy := output_stage.kind != OP_NONE & output_stage.writes;
  if port_busy then
    return true;
  end;
  if INTERLOCK = 2 then
    return (holds_set(address_stage) & address_stage.set = s)
         | (holds_set(compare_stage) & compare_stage.set = s & may_change(compare_stage));
  elsif INTERLOCK = 1 then
    return (holds_set(compare_stage) & compare_stage.set = s)
         | (holds_set(output_stage) & output_stage.set = s & output_stage.writes);
  else
    return false;
  end;
end;

-- The oldest ready slot of the link replays first.
function first_ready(l: Link): SlotId;
var found: boolean;
    k: SlotId;
begin
  found := false;
  for i: SlotId do
    if slots[l][i].valid & slots[l][i].ready then
      if !found | (ARRIVAL_ORDER & older(l, i, k)) then
        found := true;
        k := i;
      end;
    end;
  end;
  if !found then
    error "replay grant finds no ready slot";
  end;
  return k;
end;

function input_can_issue(): boolean;
var i: SlotId;
begin
  switch input.kind
  case OP_NONE:
    return false;
  case OP_LOOKUP:
    return !blocked(input.set);
  else
    i := first_ready(input.link);
    if slots[input.link][i].ready_error & !ERROR_REPLAY_INTERLOCK then
      return true;
    end;
    return !blocked(set_of(slots[input.link][i].page));
  end;
end;

function walk_can_issue(): boolean;
begin
  if !walk_started | walk_next = SET_COUNT then
    return false;
  end;
  return !blocked(walk_next);
end;

function fill_can_issue(): boolean;
begin
  if fill_count = 0 then
    return false;
  end;
  if fill_queue[0].walk then
    return false;
  end;
  return !blocked(set_of(fill_queue[0].page));
end;

procedure mark_stale(l: Link);
begin
  if STALE_AT_WALK_START then
    for i: SlotId do
      if slots[l][i].valid & slots[l][i].owner then
        if slots[l][i].sent & !slots[l][i].filled then
          slots[l][i].stale := true;
        end;
      end;
    end;
  end;
end;

function owner_stale(l: Link; s: SetId): boolean;
begin
  for i: SlotId do
    if slots[l][i].valid & slots[l][i].owner & set_of(slots[l][i].page) = s then
      if slots[l][i].sent & !slots[l][i].filled then
        return slots[l][i].stale;
      end;
    end;
  end;
  return false;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate "reset"
begin
  for s: SetId do
    for w: WayId do
      invalidate_tag(tags[s][w]);
      undefine translations[s][w];
    end;
  end;
  victim_next := 0;
  for l: Link do
    for i: SlotId do
      undefine slots[l][i];
      slots[l][i].valid := false;
    end;
    slot_credit[l] := slot_limit(l);
    ready_count[l] := 0;
  end;
  lookups_left[0] := LOOKUP_LIMIT_0;
  lookups_left[1] := LOOKUP_LIMIT_1;
  walks_left := WALK_LIMIT;
  errors_left := ERROR_LIMIT;
  clear_op(input);
  clear_op(address_stage);
  clear_op(compare_stage);
  clear_op(output_stage);
  undefine fill_queue;
  fill_count := 0;
  walk_started := false;
  undefine walk_next;
  walk_wait := 0;
end;

-- ----------------------------------------------------------------------------
-- Clock edge
-- ----------------------------------------------------------------------------

rule "clock"
  true
==>
var issued: Op;
    take_fill: boolean;
    take_walk: boolean;
    take_input: boolean;
    walk_wants: boolean;
    due: boolean;
    c: Command;
    k: SlotId;
    retiring: Op;
    start_walk: boolean;
begin
  -- arbitration sees the registers before the edge
  take_fill := fill_can_issue();
  walk_wants := walk_started & walk_next < SET_COUNT;
  start_walk := !walk_started & fill_count > 0;
  if start_walk then
    start_walk := fill_queue[0].walk;
  end;
  due := walk_wait >= WALK_SHARE_WAIT;
  take_walk := false;
  take_input := false;
  -- A walk that has waited three cycles goes first when its set is free.
  if due & walk_can_issue() then
    take_walk := true;
    take_fill := false;
  elsif !take_fill then
    if input_can_issue() then
      take_input := true;
    elsif walk_can_issue() then
      take_walk := true;
    end;
  end;

  clear_op(issued);
  if take_fill then
    c := fill_queue[0];
    issued.kind := OP_FILL;
    issued.link := c.link;
    issued.page := c.page;
    issued.set := set_of(c.page);
    issued.failed := c.failed;
    issued.doom := c.doom;
    issued.stale := owner_stale(c.link, issued.set);
    for j := 0 to FILL_QUEUE_DEPTH - 2 do
      fill_queue[j] := fill_queue[j + 1];
    end;
    fill_count := fill_count - 1;
    undefine fill_queue[fill_count];
  elsif take_walk then
    issued.kind := OP_WALK;
    issued.set := walk_next;
    issued.link := fill_queue[0].link;
    issued.page := fill_queue[0].page;
    issued.all := fill_queue[0].all;
    issued.last := walk_next = SET_COUNT - 1;
    walk_next := walk_next + 1;
  elsif take_input then
    issued := input;
    if input.kind = OP_REPLAY then
      k := first_ready(input.link);
      issued.slot := k;
      issued.page := slots[input.link][k].page;
      issued.set := set_of(issued.page);
      issued.write := slots[input.link][k].write;
      if slots[input.link][k].ready_error then
        issued.kind := OP_FAILED;
        undefine issued.page;
        undefine issued.write;
      end;
    end;
    clear_op(input);
  end;

  if walk_wants then
    if take_walk then
      walk_wait := 0;
    elsif walk_wait < WALK_WAIT_LIMIT then
      walk_wait := walk_wait + 1;
    else
      error "walk waits longer than its guaranteed share allows";
    end;
  end;

  -- The early marker leaves with the last set's read.
  if !MARKER_AFTER_LAST_OP & issued.kind = OP_WALK then
    if issued.last then
      marker();
    end;
  end;

  if start_walk & !FILL_READ_BEFORE_WALK then
    mark_stale(fill_queue[0].link);
  end;

  -- compare for the op read at the previous edge
  switch address_stage.kind
  case OP_LOOKUP, OP_REPLAY:
    compare_lookup(address_stage);
  case OP_FILL:
    compare_fill(address_stage);
  case OP_WALK:
    compare_walk(address_stage);
  case OP_FAILED:
    address_stage.action := ACT_NONE;
    address_stage.writes := false;
  else
  end;
  if address_stage.kind != OP_NONE then
    check_answer(address_stage);
    trim(address_stage);
  end;

  -- walk start marks the link's sent owners stale
  if start_walk then
    walk_started := true;
    walk_next := 0;
    walk_wait := 0;
    if FILL_READ_BEFORE_WALK then
      mark_stale(fill_queue[0].link);
    end;
  end;

  -- retire and shift
  retiring := output_stage;
  output_stage := compare_stage;
  compare_stage := address_stage;
  address_stage := issued;
  if retiring.kind != OP_NONE then
    retire(retiring);
  end;

  -- The slot of an issued replay leaves the ready state at this edge. A
  -- retiring op's scan saw it still ready, so it marks it no second time.
  if issued.kind = OP_REPLAY | issued.kind = OP_FAILED then
    slots[issued.link][issued.slot].ready := false;
  end;

  -- One 2-bit round-robin pointer per bank.
  if retiring.kind != OP_NONE & retiring.action = ACT_OWN & !retiring.reuse then
    victim_next := (retiring.way + 1) % WAY_COUNT;
  end;
end;

-- ----------------------------------------------------------------------------
-- East: lookups and replay grants from the ingress
-- ----------------------------------------------------------------------------

ruleset l: Link; p: Page; write: boolean do
rule "ingress issues a lookup"
  input.kind = OP_NONE & lookups_left[l] > 0 & slot_credit[l] > 0
  & (l = 0 | (p = 0 & !write)) & (WRITES | !write)
==>
begin
  lookups_left[l] := lookups_left[l] - 1;
  slot_credit[l] := slot_credit[l] - 1;
  input.kind := OP_LOOKUP;
  input.link := l;
  input.page := p;
  input.set := set_of(p);
  input.write := write;
end;
end;

ruleset l: Link do
rule "ingress issues a replay grant"
  input.kind = OP_NONE & ready_count[l] > 0
==>
begin
  ready_count[l] := ready_count[l] - 1;
  input.kind := OP_REPLAY;
  input.link := l;
end;
end;

-- ----------------------------------------------------------------------------
-- West: requests, completions and invalidations
-- ----------------------------------------------------------------------------

-- Link 1 has no invalidations, so its requests are sent as they are made.
-- The wait in the ATS slot for an np credit changes no flag of the bank, so
-- only the message model has it.
ruleset i: SlotId do
rule "ATS request is sent on atsreq"
  slots[0][i].valid & slots[0][i].owner & !slots[0][i].sent
==>
begin
  slots[0][i].sent := true;
end;
end;

-- A completion that an invalidation overtook may carry the old translation.
ruleset l: Link; i: SlotId; failed: boolean; crossed: boolean do
rule "completion reaches the fill queue"
  fill_count < FILL_QUEUE_DEPTH
  & slots[l][i].valid & slots[l][i].owner & slots[l][i].sent & !slots[l][i].answered
  & (!crossed | (!failed & slots[l][i].cross != DOOM_NONE))
==>
begin
  slots[l][i].answered := true;
  undefine fill_queue[fill_count];
  fill_queue[fill_count].walk := false;
  fill_queue[fill_count].link := l;
  fill_queue[fill_count].page := slots[l][i].page;
  fill_queue[fill_count].failed := failed;
  if crossed then
    fill_queue[fill_count].doom := slots[l][i].cross;
  else
    fill_queue[fill_count].doom := DOOM_NONE;
  end;
  fill_count := fill_count + 1;
end;
end;

-- Every translation that exists when the invalidation arrives is doomed.
ruleset p: Page; all: boolean do
rule "invalidation reaches the fill queue"
  fill_count < FILL_QUEUE_DEPTH & walks_left > 0 & (!all | p = 0)
==>
var c: Command;
begin
  walks_left := walks_left - 1;
  undefine c;
  c.walk := true;
  c.link := 0;
  c.page := p;
  c.all := all;

  for s: SetId do
    for w: WayId do
      if tags[s][w].state = TAG_VALID then
        if walk_covers(c, translations[s][w].link, translations[s][w].page)
           & translations[s][w].doom = DOOM_NONE then
          translations[s][w].doom := DOOM_DOOMED;
        end;
      end;
    end;
  end;
  for k := 0 to FILL_QUEUE_DEPTH - 1 do
    if k < fill_count then
      if !fill_queue[k].walk & walk_covers(c, fill_queue[k].link, fill_queue[k].page)
         & fill_queue[k].doom = DOOM_NONE then
        fill_queue[k].doom := DOOM_DOOMED;
      end;
    end;
  end;
  if address_stage.kind = OP_FILL & walk_covers(c, address_stage.link, address_stage.page)
     & address_stage.doom = DOOM_NONE then
    address_stage.doom := DOOM_DOOMED;
  end;
  if compare_stage.kind = OP_FILL & walk_covers(c, compare_stage.link, compare_stage.page)
     & compare_stage.doom = DOOM_NONE then
    compare_stage.doom := DOOM_DOOMED;
  end;
  if output_stage.kind = OP_FILL & walk_covers(c, output_stage.link, output_stage.page)
     & output_stage.doom = DOOM_NONE then
    output_stage.doom := DOOM_DOOMED;
  end;
  if compare_stage.kind != OP_NONE & compare_stage.action = ACT_HIT then
    if walk_covers(c, compare_stage.link, compare_stage.page) & compare_stage.doom = DOOM_NONE then
      compare_stage.doom := DOOM_DOOMED;
    end;
  end;
  if output_stage.kind != OP_NONE & output_stage.action = ACT_HIT then
    if walk_covers(c, output_stage.link, output_stage.page) & output_stage.doom = DOOM_NONE then
      output_stage.doom := DOOM_DOOMED;
    end;
  end;
  for i: SlotId do
    if slots[0][i].valid & slots[0][i].owner then
      if slots[0][i].sent & !slots[0][i].answered & walk_covers(c, 0, slots[0][i].page) then
        slots[0][i].cross := DOOM_DOOMED;
      end;
    end;
  end;

  fill_queue[fill_count] := c;
  fill_count := fill_count + 1;
end;
end;

-- ----------------------------------------------------------------------------
-- Stored errors
-- ----------------------------------------------------------------------------

ruleset s: SetId; w: WayId do
rule "tag parity error"
  errors_left > 0 & tags[s][w].state != TAG_INVALID & !tags[s][w].parity_error
==>
begin
  errors_left := errors_left - 1;
  tags[s][w].parity_error := true;
end;

rule "uncorrectable translation"
  errors_left > 0 & tags[s][w].state = TAG_VALID & !tags[s][w].parity_error
==>
begin
  errors_left := errors_left - 1;
  translations[s][w].uncorrectable := true;
end;
end;

-- ----------------------------------------------------------------------------
-- Ownership
-- ----------------------------------------------------------------------------

invariant "at most one owner per link and set"
  forall l: Link do forall i: SlotId do forall j: SlotId do
    (i < j & slots[l][i].valid & slots[l][j].valid & slots[l][i].owner & slots[l][j].owner)
    -> set_of(slots[l][i].page) != set_of(slots[l][j].page)
  end end end;

invariant "an owner is the oldest valid slot of its link in its set"
  forall l: Link do forall i: SlotId do forall j: SlotId do
    (i != j & slots[l][i].valid & slots[l][i].owner & slots[l][j].valid
     & set_of(slots[l][i].page) = set_of(slots[l][j].page))
    -> older(l, i, j)
  end end end;

invariant "an owned way holds its owner's key"
  forall l: Link do forall i: SlotId do
    (slots[l][i].valid & slots[l][i].owner)
    -> (tags[set_of(slots[l][i].page)][slots[l][i].way].state != TAG_INVALID
        & (tags[set_of(slots[l][i].page)][slots[l][i].way].state = TAG_VALID) = slots[l][i].filled
        & tags[set_of(slots[l][i].page)][slots[l][i].way].link = l
        & tags[set_of(slots[l][i].page)][slots[l][i].way].page = slots[l][i].page)
  end end;

invariant "a pending tag has an owner and no way has two"
  forall s: SetId do forall w: WayId do
    (tags[s][w].state != TAG_PENDING | pending_way(s, w))
    & (forall l: Link do forall i: SlotId do forall m: Link do forall j: SlotId do
            (slots[l][i].valid & slots[l][i].owner & set_of(slots[l][i].page) = s & slots[l][i].way = w
             & slots[m][j].valid & slots[m][j].owner & set_of(slots[m][j].page) = s & slots[m][j].way = w)
            -> (l = m & i = j)
       end end end end)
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
            (m != l & holder(m, j) & set_of(slots[m][j].page) = set_of(slots[l][i].page))
            -> slots[m][j].way != slots[l][i].way
          end end)
  end end;

invariant "one live way per key"
  forall s: SetId do
    (tags[s][0].state != TAG_INVALID & !tags[s][0].parity_error
     & tags[s][1].state != TAG_INVALID & !tags[s][1].parity_error)
    -> (tags[s][0].link != tags[s][1].link | tags[s][0].page != tags[s][1].page)
  end;

-- ----------------------------------------------------------------------------
-- Data
-- ----------------------------------------------------------------------------

invariant "a valid tag and its translation name one key"
  forall s: SetId do forall w: WayId do
    tags[s][w].state = TAG_VALID
    -> (translations[s][w].link = tags[s][w].link & translations[s][w].page = tags[s][w].page)
  end end;

invariant "no stored translation outlives its walk-done marker"
  forall s: SetId do forall w: WayId do
    (tags[s][w].state = TAG_VALID & !tags[s][w].parity_error)
    -> translations[s][w].doom != DOOM_DEAD
  end end;

-- ----------------------------------------------------------------------------
-- Waiting slots and credits
-- ----------------------------------------------------------------------------

-- A walk that clears a filled way leaves the owner's replay to ask again.
-- A younger ready slot would only park again behind the waiting one, so the
-- slot that asks again must be older.
invariant "a parked lookup has an owner to wake it"
  forall l: Link do forall i: SlotId do
    (slots[l][i].valid & !slots[l][i].ready & !in_pipeline(l, i))
    -> (link_owns(l, set_of(slots[l][i].page))
        | exists j: SlotId do
            slots[l][j].valid & set_of(slots[l][j].page) = set_of(slots[l][i].page)
            & older(l, j, i)
            & ((slots[l][j].ready & !slots[l][j].ready_error) | in_pipeline(l, j))
          end)
  end end;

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

function granted(l: Link): 0..1;
begin
  if input.kind = OP_REPLAY & input.link = l then
    return 1;
  end;
  return 0;
end;

invariant "replay-ready count matches ready slots"
  forall l: Link do ready_count[l] + granted(l) = ready_slots(l) end;

function lookups_in_flight(l: Link): 0..4;
var n: 0..4;
begin
  n := 0;
  if input.kind = OP_LOOKUP & input.link = l then
    n := n + 1;
  end;
  if address_stage.kind = OP_LOOKUP & address_stage.link = l then
    n := n + 1;
  end;
  if compare_stage.kind = OP_LOOKUP & compare_stage.link = l then
    n := n + 1;
  end;
  if output_stage.kind = OP_LOOKUP & output_stage.link = l then
    n := n + 1;
  end;
  return n;
end;

invariant "waiting-slot credits balance"
  forall l: Link do slot_credit[l] + valid_slots(l) + lookups_in_flight(l) = slot_limit(l) end;
