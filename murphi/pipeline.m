-- Goral-SRA non-posted tracker and its dispatch handshake, one rule per lclk cycle

-- Sizes
const
  ENTRIES: 2;
  -- every entry holds at most one even and one odd slot, as NP_ENTRIES is at
  -- most half of NP_SLOTS
  SLOTS: 4;
  RING_ROWS: 1;
  RESETS: 1;
  -- cycles from a credit release to the first allocation that can use it
  NPH_LOOP: 2;
  NPD_LOOP: 1;

-- Rules under test
-- Each is true for the current design. Setting one to false restores the
-- earlier rule so that its counterexample can be seen again.
const
  CUT_DURING_RESET_RETIRES: true;
  CLAIM_BLOCKS_REMOVAL: true;
  REMOVAL_FOLLOWS_POP: true;
  MATCH_PROTECTS_ENTRY: true;
  RESET_OVERRIDES_CHECK: true;
  SLOTS_FREED_WHEN_SENT: true;
  SLOT_POOLS_BY_PARITY: true;

type
  EntryId: 0..ENTRIES-1;
  Place: 0..ENTRIES-1;
  PlaceCount: 0..ENTRIES;
  SlotId: 0..SLOTS-1;
  SlotCount: 0..2;
  NphStage: 1..NPH_LOOP;
  NpdStage: 1..NPD_LOOP;
  RingPos: 0..2*RING_ROWS-1;
  -- a row holds the index of the entry that wrote it
  Header: 0..ENTRIES-1;

  EntryState: enum { Free, Unsent, Claimed, Sent, Answering, Stored, Resetting, Local };
  PortOwner: enum { ToDispatch, ToLocal };
  RemoveStage: enum { RemoveIdle, RemoveLocate, RemovePrefix, RemoveGo };
  LocalStage: enum { LocalIdle, LocalRead, LocalWait1, LocalWait2, LocalOut };
  DispatchState: enum { DispatchIdle, DispatchWait, DispatchHave };
  BufferState: enum { BufferIdle, BufferCheck, BufferStore, BufferFinal, BufferWhole };

  QueuePlace: record
    entry: EntryId;
    fwd: RingPos;
    slots: SlotCount;
    slot_a: SlotId;
    slot_b: SlotId;
  end;

var
  -- Tracker registers
  state: array [EntryId] of EntryState;
  config: array [EntryId] of boolean;
  reach: array [EntryId] of boolean;
  row: array [EntryId] of Header;
  queue: array [Place] of QueuePlace;
  queue_count: PlaceCount;
  claimed: boolean;
  spare_valid: boolean;
  spare: EntryId;
  slot_free: array [SlotId] of boolean;
  offer_a_valid: boolean;
  offer_a: SlotId;
  offer_b_valid: boolean;
  offer_b: SlotId;
  remove_stage: RemoveStage;
  remove_entry: EntryId;
  remove_at: array [Place] of boolean;
  remove_ge: array [Place] of boolean;
  remove_slots: SlotCount;
  remove_slot_a: SlotId;
  remove_slot_b: SlotId;
  check_valid: boolean;
  check_entry: EntryId;
  check_good: boolean;
  check_final: boolean;
  check_was_ok: boolean;
  read_pending: boolean;
  read_entry: EntryId;
  macro_valid: boolean;
  macro_owner: PortOwner;
  macro_data: Header;
  capture_valid: boolean;
  capture_owner: PortOwner;
  capture_data: Header;
  local_stage: LocalStage;
  local_entry: EntryId;
  local_header: Header;

  -- Surroundings. Forward positions are kept relative to dispatch's read
  -- position, which is therefore always 0.
  fwd_wr: RingPos;
  dispatch: DispatchState;
  buffer: BufferState;
  buffer_entry: EntryId;
  buffer_cut_ok: boolean;
  erst_on: boolean;
  e_rst_seen: boolean;
  emulator_holds: array [EntryId] of boolean;
  nph_credits: 0..ENTRIES;
  npd_credits: 0..SLOTS;
  nph_return: array [NphStage] of 0..2;
  npd_return: array [NpdStage] of 0..4;
  resets_left: 0..RESETS;
  reset_clocked: boolean;

  -- Reference values
  ref_fwd: array [EntryId] of RingPos;
  ref_waiting: array [EntryId] of boolean;
  ref_older: array [EntryId] of array [EntryId] of boolean;

-- Helpers
function ring_used(): 0..2*RING_ROWS;
begin
  return fwd_wr;
end;

function head_valid(): boolean;
begin
  return queue_count > 0 & !claimed;
end;

function offered(): SlotCount;
var n: SlotCount;
begin
  n := 0;
  if offer_a_valid then n := n + 1; endif;
  if offer_b_valid then n := n + 1; endif;
  return n;
end;

-- np_slot_avail: offer b counts only together with offer a
function slot_avail(): SlotCount;
begin
  if !offer_a_valid then return 0; endif;
  return (offer_b_valid ? 2 : 1);
end;

function nph_in_flight(): 0..2*NPH_LOOP;
var n: 0..2*NPH_LOOP;
begin
  n := 0;
  for i: NphStage do n := n + nph_return[i]; endfor;
  return n;
end;

function npd_in_flight(): 0..4*NPD_LOOP;
var n: 0..4*NPD_LOOP;
begin
  n := 0;
  for i: NpdStage do n := n + npd_return[i]; endfor;
  return n;
end;

function free_entries(): PlaceCount;
var n: PlaceCount;
begin
  n := 0;
  for e: EntryId do
    if state[e] = Free then n := n + 1; endif;
  endfor;
  return n;
end;

function free_slots(): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: SlotId do
    if slot_free[s] then n := n + 1; endif;
  endfor;
  return n;
end;

-- Queued requests that hold slot s
function held_by(s: SlotId): PlaceCount;
var n: PlaceCount;
begin
  n := 0;
  for p: Place do
    if p < queue_count then
      if (queue[p].slots > 0 & queue[p].slot_a = s) | (queue[p].slots > 1 & queue[p].slot_b = s) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Reference values matter only while a request waits to be sent
procedure stop_waiting(e: EntryId);
begin
  ref_waiting[e] := false;
  undefine ref_fwd[e];
  for f: EntryId do
    ref_older[e][f] := false;
    ref_older[f][e] := false;
  endfor;
end;

-- One lclk cycle. alloc: 0 none, 1 CfgRd, 2 CfgWr with one slot, 3 MRd (left
-- out by the clock rule, since 4 covers other requests), 4 CAS with two slots.
-- act: the dispatch step. buf, pick: the transmit buffer step (a check with a
-- stale or a good handle, a last-word check, a cut or a done) and the entry
-- that a first check names. ready: lc_ready.
procedure clock(alloc: 0..4; act: 0..2; buf: 0..2; pick: EntryId; ready: boolean);
var
  old_state: array [EntryId] of EntryState;
  old_queue: array [Place] of QueuePlace;
  do_alloc: boolean;
  alloc_config: boolean;
  alloc_slots: SlotCount;
  claim: boolean;
  fwd_read: boolean;
  sent: boolean;
  unclaim: boolean;
  check: boolean;
  check_in_entry: EntryId;
  check_in_final: boolean;
  check_in_good: boolean;
  done: boolean;
  done_cut: boolean;
  done_retire: boolean;
  match: boolean;
  protect: array [EntryId] of boolean;
  issue: boolean;
  issue_owner: PortOwner;
  issue_entry: EntryId;
  local_read: boolean;
  local_handshake: boolean;
  remove_go: boolean;
  still_unsent: boolean;
  found: boolean;
  shift: array [Place] of boolean;
  any_shift: boolean;
  count: PlaceCount;
  retire_count: 0..2;
  release_slots: 0..4;
  freed: array [SlotId] of boolean;
  lowest: SlotId;
  any_free: boolean;
  take_a: boolean;
  take_b: boolean;
  picked: boolean;
  head: QueuePlace;
  read_done: boolean;
  local_capture: boolean;
  captured: Header;
  old_ge: array [Place] of boolean;
  old_remove_slots: SlotCount;
  old_remove_slot_a: SlotId;
  old_remove_slot_b: SlotId;
begin
  old_state := state;
  read_done := capture_valid & capture_owner = ToDispatch;
  local_capture := capture_valid & capture_owner = ToLocal;
  if capture_valid then captured := capture_data; endif;
  if remove_stage = RemoveGo then
    old_ge := remove_ge;
    old_remove_slots := remove_slots;
    if remove_slots > 0 then old_remove_slot_a := remove_slot_a; endif;
    if remove_slots > 1 then old_remove_slot_b := remove_slot_b; endif;
  endif;
  old_queue := queue;
  if queue_count > 0 then head := queue[0]; endif;

  -- Inputs of the cycle
  do_alloc := alloc != 0;
  alloc_config := alloc = 1 | alloc = 2;
  alloc_slots := (alloc = 2 ? 1 : (alloc = 4 ? 2 : 0));
  claim := dispatch = DispatchIdle & act = 1;
  fwd_read := dispatch = DispatchIdle & act = 2;
  sent := dispatch = DispatchHave & act = 1;
  unclaim := dispatch = DispatchHave & act = 2;
  check := (buffer = BufferIdle & buf != 0) | (buffer = BufferStore & buf = 1);
  check_in_final := buffer = BufferStore;
  if check then
    check_in_entry := (check_in_final ? buffer_entry : pick);
    check_in_good := check_in_final | buf = 2;
  endif;
  done := (buffer = BufferStore & buf = 2) | (buffer = BufferWhole & buf = 1);
  done_cut := buffer = BufferStore & buf = 2;
  done_retire := buffer = BufferWhole & buf = 1;

  -- Ownership and order at the ports
  if do_alloc then
    assert spare_valid "credit allowed a request but no entry is offered";
    assert slot_avail() >= alloc_slots "credit allowed a request but too few slots are offered";
    assert queue_count < ENTRIES "queue full with an entry offered";
  endif;
  if claim then
    assert ref_fwd[head.entry] = 0 "claim before the forward ring reached the request";
    assert head.fwd = ref_fwd[head.entry] "head shows another entry's forward position";
    assert state[head.entry] = Unsent "claimed entry is not unsent";
  endif;
  if fwd_read then
    for e: EntryId do
      assert !(ref_waiting[e] & ref_fwd[e] = 0) "posted write passes an earlier request";
    endfor;
  endif;
  if read_done then
    assert dispatch = DispatchWait "header read done without a claim";
    assert captured = queue[0].entry "dispatch reads another entry's header";
  endif;
  if done_retire then
    assert state[buffer_entry] = Stored | state[buffer_entry] = Resetting
      "completion stored whole for an entry that is not answering";
  endif;

  -- Completion match, second stage: a first word needs a sent entry, a last
  -- word an entry that is still answering
  if check_valid then
    if check_final then
      match := check_good & (state[check_entry] = Answering | state[check_entry] = Resetting);
    else
      match := check_good & state[check_entry] = Sent;
    endif;
    assert match | !check_good | !check_was_ok
      "completion lost to its retry window";
  else
    match := false;
  endif;
  for e: EntryId do
    protect[e] := MATCH_PROTECTS_ENTRY &
      ((check & check_in_entry = e) | (check_valid & check_entry = e));
  endfor;

  -- Single macro port: allocation writes, then dispatch, then local completions
  issue := false;
  local_read := false;
  if !do_alloc then
    if claim then
      issue := true; issue_owner := ToDispatch; issue_entry := head.entry;
    elsif read_pending then
      issue := true; issue_owner := ToDispatch; issue_entry := read_entry;
    elsif local_stage = LocalRead then
      issue := true; issue_owner := ToLocal; issue_entry := local_entry;
      local_read := true;
    endif;
  endif;

  -- Removal of an expired unsent request, last stage
  remove_go := false;
  if remove_stage = RemoveGo then
    still_unsent := state[remove_entry] = Unsent;
    remove_go := still_unsent & !sent &
      !(CLAIM_BLOCKS_REMOVAL & claim & remove_ge[0]);
  endif;

  local_handshake := local_stage = LocalOut & ready;
  if local_handshake then
    assert local_header = local_entry "local completion built from another entry's header";
  endif;

  -- Entry states
  retire_count := 0;
  for e: EntryId do
    switch old_state[e]
    case Free:
      if do_alloc & e = spare then
        state[e] := Unsent;
      endif;
    case Unsent:
      if claim & head.entry = e then
        state[e] := Claimed;
      elsif remove_go & remove_entry = e then
        state[e] := Local;
      endif;
    case Claimed:
      if sent then
        state[e] := (e_rst_seen ? Local : Sent);
      elsif unclaim then
        state[e] := Unsent;
      endif;
    case Sent:
      if match & check_entry = e then
        state[e] := (e_rst_seen ? Resetting : Answering);
      elsif (RESET_OVERRIDES_CHECK & e_rst_seen) |
            (!protect[e] & (e_rst_seen | (reach[e] & config[e]))) then
        state[e] := Local;
      endif;
    case Answering:
      if match & check_entry = e then
        state[e] := (e_rst_seen ? Resetting : Stored);
      elsif done & buffer_entry = e then
        if CUT_DURING_RESET_RETIRES & e_rst_seen then
          state[e] := Local;
        else
          state[e] := Sent;
        endif;
      elsif e_rst_seen then
        state[e] := Resetting;
      elsif !protect[e] & reach[e] & config[e] then
        state[e] := Local;
      endif;
    case Stored:
      if done & buffer_entry = e then
        state[e] := Free;
        retire_count := retire_count + 1;
      elsif e_rst_seen then
        state[e] := Resetting;
      endif;
    case Resetting:
      if done & buffer_entry = e then
        if done_retire then
          state[e] := Free;
          retire_count := retire_count + 1;
        else
          state[e] := Local;
        endif;
      endif;
    case Local:
      if local_handshake & local_entry = e then
        state[e] := Free;
        retire_count := retire_count + 1;
        emulator_holds[e] := false;
      endif;
    endswitch;
  endfor;

  -- Entry fields
  if do_alloc then
    config[spare] := alloc_config;
    reach[spare] := false;
    row[spare] := spare;
    ref_fwd[spare] := fwd_wr;
    ref_waiting[spare] := true;
    for e: EntryId do
      ref_older[e][spare] := e != spare & ref_waiting[e];
      ref_older[spare][e] := false;
    endfor;
  endif;
  for e: EntryId do
    if state[e] = Free & old_state[e] != Free then
      undefine config[e];
      undefine reach[e];
      undefine row[e];
      undefine ref_fwd[e];
      ref_waiting[e] := false;
      for f: EntryId do
        ref_older[e][f] := false;
        ref_older[f][e] := false;
      endfor;
    endif;
  endfor;

  -- Macro read pipeline and header capture
  capture_valid := macro_valid;
  if macro_valid then
    capture_owner := macro_owner;
    capture_data := macro_data;
  else
    undefine capture_owner;
    undefine capture_data;
  endif;
  macro_valid := issue;
  if issue then
    macro_owner := issue_owner;
    macro_data := row[issue_entry];
  else
    undefine macro_owner;
    undefine macro_data;
  endif;
  if claim & do_alloc then
    read_pending := true;
    read_entry := head.entry;
  elsif read_pending & !do_alloc then
    read_pending := false;
    undefine read_entry;
  endif;

  -- Removal pipeline
  if remove_go then
    stop_waiting(remove_entry);
  endif;
  switch remove_stage
  case RemoveIdle:
    picked := false;
    for e: EntryId do
      if !picked & old_state[e] = Unsent & reach[e] & config[e] then
        remove_entry := e;
        picked := true;
      endif;
    endfor;
    if picked then remove_stage := RemoveLocate; endif;
  case RemoveLocate:
    found := false;
    for p: Place do
      remove_at[p] := false;
      if p < queue_count then
        if old_queue[p].entry = remove_entry then
          found := true;
          remove_at[p] := true;
          remove_slots := old_queue[p].slots;
          if old_queue[p].slots > 0 then remove_slot_a := old_queue[p].slot_a; endif;
          if old_queue[p].slots > 1 then remove_slot_b := old_queue[p].slot_b; endif;
        endif;
      endif;
    endfor;
    if found then
      if REMOVAL_FOLLOWS_POP & sent then
        for p: Place do
          if p < ENTRIES-1 then remove_at[p] := remove_at[p+1]; else remove_at[p] := false; endif;
        endfor;
      endif;
      remove_stage := RemovePrefix;
    else
      remove_stage := RemoveIdle;
    endif;
  case RemovePrefix:
    found := false;
    for p: Place do
      if remove_at[p] then found := true; endif;
      remove_ge[p] := found;
    endfor;
    if REMOVAL_FOLLOWS_POP & sent then
      for p: Place do
        if p < ENTRIES-1 then remove_ge[p] := remove_ge[p+1]; else remove_ge[p] := true; endif;
      endfor;
    endif;
    undefine remove_at;
    remove_stage := RemoveGo;
  case RemoveGo:
    if remove_go | !still_unsent then
      remove_stage := RemoveIdle;
    elsif REMOVAL_FOLLOWS_POP & sent then
      for p: Place do
        if p < ENTRIES-1 then remove_ge[p] := remove_ge[p+1]; endif;
      endfor;
    endif;
  endswitch;
  if remove_stage = RemoveIdle then
    undefine remove_entry;
    undefine remove_at;
    undefine remove_ge;
    undefine remove_slots;
    undefine remove_slot_a;
    undefine remove_slot_b;
  endif;

  -- Unsent queue: pop at np_sent, removal from any place, append at the tail
  any_shift := sent | remove_go;
  for p: Place do
    shift[p] := sent | (remove_go & old_ge[p]);
  endfor;
  for p: Place do
    if shift[p] then
      if p < ENTRIES-1 & p+1 < queue_count then
        queue[p] := old_queue[p+1];
      else
        undefine queue[p];
      endif;
    endif;
  endfor;
  count := queue_count - (any_shift ? 1 : 0);
  if do_alloc then
    queue[count].entry := spare;
    queue[count].fwd := fwd_wr;
    queue[count].slots := alloc_slots;
    undefine queue[count].slot_a;
    undefine queue[count].slot_b;
    if alloc_slots > 0 then queue[count].slot_a := offer_a; endif;
    if alloc_slots > 1 then queue[count].slot_b := offer_b; endif;
    count := count + 1;
  endif;
  queue_count := count;
  if claim then
    claimed := true;
  elsif sent | unclaim then
    claimed := false;
  endif;

  -- NP data slots: release, then refill
  for s: SlotId do freed[s] := false; endfor;
  release_slots := 0;
  if sent & SLOTS_FREED_WHEN_SENT then
    if head.slots > 0 then freed[head.slot_a] := true; endif;
    if head.slots > 1 then freed[head.slot_b] := true; endif;
  endif;
  if remove_go then
    release_slots := old_remove_slots;
    if old_remove_slots > 0 then freed[old_remove_slot_a] := true; endif;
    if old_remove_slots > 1 then freed[old_remove_slot_b] := true; endif;
  endif;
  if SLOT_POOLS_BY_PARITY then
    -- offer a from the even slots and offer b from the odd ones, each refilled
    -- at the edge that uses it
    take_a := alloc_slots > 0;
    take_b := alloc_slots = 2;
    if take_a then offer_a_valid := false; undefine offer_a; endif;
    if take_b then offer_b_valid := false; undefine offer_b; endif;
    if !offer_a_valid then
      any_free := false;
      for s: SlotId do
        if s % 2 = 0 & slot_free[s] & !any_free then lowest := s; any_free := true; endif;
      endfor;
      if any_free then
        offer_a_valid := true; offer_a := lowest; slot_free[lowest] := false;
      endif;
    endif;
    if !offer_b_valid then
      any_free := false;
      for s: SlotId do
        if s % 2 = 1 & slot_free[s] & !any_free then lowest := s; any_free := true; endif;
      endfor;
      if any_free then
        offer_b_valid := true; offer_b := lowest; slot_free[lowest] := false;
      endif;
    endif;
  else
    -- earlier rule: one shared pool, one offer refilled a cycle
    any_free := false;
    for s: SlotId do
      if slot_free[s] & !any_free then lowest := s; any_free := true; endif;
    endfor;
    if alloc_slots = 1 then
      offer_a_valid := offer_b_valid;
      if offer_b_valid then offer_a := offer_b; else undefine offer_a; endif;
      offer_b_valid := false;
      undefine offer_b;
    elsif alloc_slots = 2 then
      offer_a_valid := false;
      offer_b_valid := false;
      undefine offer_a;
      undefine offer_b;
    endif;
    if !offer_a_valid then
      if any_free then
        offer_a_valid := true; offer_a := lowest; slot_free[lowest] := false;
      endif;
    elsif !offer_b_valid then
      if any_free then
        offer_b_valid := true; offer_b := lowest; slot_free[lowest] := false;
      endif;
    endif;
  endif;
  for s: SlotId do
    if freed[s] then
      assert !slot_free[s] "slot freed twice";
      slot_free[s] := true;
    endif;
  endfor;

  -- Spare entry for the next allocation
  if !spare_valid | do_alloc then
    picked := false;
    for e: EntryId do
      if !picked & old_state[e] = Free & !(spare_valid & e = spare) then
        spare := e;
        picked := true;
      endif;
    endfor;
    spare_valid := picked;
    if !picked then undefine spare; endif;
  endif;

  -- Local completion pipeline
  switch local_stage
  case LocalIdle:
    picked := false;
    for e: EntryId do
      if !picked & old_state[e] = Local then
        local_entry := e;
        picked := true;
      endif;
    endfor;
    if picked then local_stage := LocalRead; endif;
  case LocalRead:
    if local_read then local_stage := LocalWait1; endif;
  case LocalWait1:
    local_stage := LocalWait2;
  case LocalWait2:
    assert local_capture "local completion header missing";
    local_header := captured;
    local_stage := LocalOut;
  case LocalOut:
    if local_handshake then
      local_stage := LocalIdle;
      undefine local_entry;
      undefine local_header;
    endif;
  endswitch;

  -- Completion check, first stage
  check_valid := check;
  if check then
    check_entry := check_in_entry;
    check_good := check_in_good;
    check_final := check_in_final;
    if check_in_final then
      check_was_ok := old_state[check_in_entry] = Answering | old_state[check_in_entry] = Resetting;
    else
      check_was_ok := old_state[check_in_entry] = Sent & !e_rst_seen;
    endif;
  else
    undefine check_entry;
    undefine check_good;
    undefine check_final;
    undefine check_was_ok;
  endif;

  -- Dispatch
  switch dispatch
  case DispatchIdle:
    if claim then dispatch := DispatchWait; endif;
  case DispatchWait:
    if read_done then dispatch := DispatchHave; endif;
  case DispatchHave:
    if sent then
      stop_waiting(head.entry);
      emulator_holds[head.entry] := !erst_on & !e_rst_seen;
      dispatch := DispatchIdle;
    elsif unclaim then
      dispatch := DispatchIdle;
    endif;
  endswitch;

  -- Transmit buffer
  switch buffer
  case BufferIdle:
    if check then
      buffer := BufferCheck;
      buffer_entry := pick;
    endif;
  case BufferCheck:
    if match then
      buffer := BufferStore;
      buffer_cut_ok := erst_on;
    else
      buffer := BufferIdle;
      undefine buffer_entry;
    endif;
  case BufferStore:
    if erst_on then buffer_cut_ok := true; endif;
    if check then
      buffer := BufferFinal;
      undefine buffer_cut_ok;
    elsif done then
      buffer := BufferIdle;
      undefine buffer_entry;
      undefine buffer_cut_ok;
    endif;
  case BufferFinal:
    if match then
      buffer := BufferWhole;
    else
      buffer := BufferIdle;
      undefine buffer_entry;
    endif;
  case BufferWhole:
    if done then
      emulator_holds[buffer_entry] := false;
      buffer := BufferIdle;
      undefine buffer_entry;
    endif;
  endswitch;

  -- A forward read moves every position down by one
  if fwd_read then
    fwd_wr := (fwd_wr + 2*RING_ROWS - 1) % (2*RING_ROWS);
    for p: Place do
      if p < queue_count then
        queue[p].fwd := (queue[p].fwd + 2*RING_ROWS - 1) % (2*RING_ROWS);
      endif;
    endfor;
    for e: EntryId do
      if ref_waiting[e] then
        ref_fwd[e] := (ref_fwd[e] + 2*RING_ROWS - 1) % (2*RING_ROWS);
      endif;
    endfor;
  endif;

  if e_rst_seen then reset_clocked := true; endif;

  -- Credits: a release can be used NPH_LOOP or NPD_LOOP cycles later
  for i: NphStage do
    if NPH_LOOP + 1 - i > 1 then
      nph_return[NPH_LOOP + 1 - i] := nph_return[NPH_LOOP - i];
    endif;
  endfor;
  for i: NpdStage do
    if NPD_LOOP + 1 - i > 1 then
      npd_return[NPD_LOOP + 1 - i] := npd_return[NPD_LOOP - i];
    endif;
  endfor;
  nph_return[1] := retire_count;
  npd_return[1] := release_slots;
  if sent then npd_return[1] := npd_return[1] + head.slots; endif;
  nph_credits := nph_credits + nph_return[NPH_LOOP];
  npd_credits := npd_credits + npd_return[NPD_LOOP];
  nph_return[NPH_LOOP] := 0;
  npd_return[NPD_LOOP] := 0;
  if do_alloc then
    nph_credits := nph_credits - 1;
    npd_credits := npd_credits - alloc_slots;
  endif;
end;

-- Reset
startstate "reset"
begin
  for e: EntryId do
    state[e] := Free;
    undefine config[e];
    undefine reach[e];
    undefine row[e];
    emulator_holds[e] := false;
    undefine ref_fwd[e];
    ref_waiting[e] := false;
    for f: EntryId do ref_older[e][f] := false; endfor;
  endfor;
  undefine queue;
  queue_count := 0;
  claimed := false;
  -- entry 0 and slots 0 and 1 are offered from reset on
  spare_valid := true;
  spare := 0;
  for s: SlotId do slot_free[s] := s > 1; endfor;
  offer_a_valid := true;
  offer_a := 0;
  offer_b_valid := true;
  offer_b := 1;
  remove_stage := RemoveIdle;
  undefine remove_entry;
  undefine remove_at;
  undefine remove_ge;
  undefine remove_slots;
  undefine remove_slot_a;
  undefine remove_slot_b;
  check_valid := false;
  undefine check_entry;
  undefine check_good;
  undefine check_final;
  undefine check_was_ok;
  read_pending := false;
  undefine read_entry;
  macro_valid := false;
  undefine macro_owner;
  undefine macro_data;
  capture_valid := false;
  undefine capture_owner;
  undefine capture_data;
  local_stage := LocalIdle;
  undefine local_entry;
  undefine local_header;
  fwd_wr := 0;
  dispatch := DispatchIdle;
  buffer := BufferIdle;
  undefine buffer_entry;
  undefine buffer_cut_ok;
  erst_on := false;
  e_rst_seen := false;
  nph_credits := ENTRIES;
  npd_credits := SLOTS;
  for i: NphStage do nph_return[i] := 0; endfor;
  for i: NpdStage do npd_return[i] := 0; endfor;
  resets_left := RESETS;
  reset_clocked := false;
end;

-- The clock
ruleset alloc: 0..4; act: 0..2; buf: 0..2; pick: EntryId; ready: boolean do
  rule "clock"
    -- the host sends only within its credits, one TLP end per cycle
    (ready | local_stage = LocalOut) &
    (alloc != 3) &
    (alloc = 0 | (nph_credits >= 1 &
                  npd_credits >= (alloc = 2 ? 1 : (alloc = 4 ? 2 : 0)))) &
    -- dispatch: claim or read the forward ring when idle, send or cut when it
    -- holds a header; it stops while the eclk domain is in reset
    (act = 0 |
     (dispatch = DispatchIdle & act = 1 & head_valid() & !e_rst_seen & !erst_on &
        queue[0].fwd = 0) |
     (dispatch = DispatchIdle & act = 2 & !e_rst_seen & !erst_on & ring_used() > 0 &
        !(head_valid() & queue[0].fwd = 0)) |
     (dispatch = DispatchHave & act = 1) |
     (dispatch = DispatchHave & act = 2 & (erst_on | e_rst_seen))) &
    -- transmit buffer: check a completion's first word when idle, then check
    -- its last word or cut it, and report it stored whole
    (buf = 0 |
     (buffer = BufferIdle & buf = 1 & state[pick] = Sent) |
     (buffer = BufferIdle & buf = 2 & emulator_holds[pick] & !erst_on) |
     (buffer = BufferStore & buf = 1 & pick = 0) |
     (buffer = BufferStore & buf = 2 & pick = 0 & buffer_cut_ok) |
     (buffer = BufferWhole & buf = 1 & pick = 0)) &
    (buf != 0 | pick = 0)
  ==>
  begin
    clock(alloc, act, buf, pick, ready);
  end;
endruleset;

-- Events between clock edges
rule "posted write arrives"
  ring_used() < RING_ROWS
==>
begin
  fwd_wr := (fwd_wr + 1) % (2*RING_ROWS);
end;

ruleset e: EntryId do
  rule "retry window reached"
    state[e] != Free & config[e] & !reach[e]
  ==>
  begin
    reach[e] := true;
  end;
endruleset;

rule "eclk reset asserted"
  !erst_on & !e_rst_seen & resets_left > 0
==>
begin
  erst_on := true;
  resets_left := resets_left - 1;
  for e: EntryId do emulator_holds[e] := false; endfor;
end;

rule "eclk reset seen in lclk"
  erst_on & !e_rst_seen
==>
begin
  e_rst_seen := true;
end;

rule "eclk reset released"
  erst_on & e_rst_seen
==>
begin
  erst_on := false;
end;

-- the synchronizer holds the reset for at least one lclk edge
rule "eclk reset release seen in lclk"
  !erst_on & e_rst_seen & reset_clocked
==>
begin
  e_rst_seen := false;
  reset_clocked := false;
end;

-- Ownership: every entry is free, spare, queued, claimed or retiring exactly once
invariant "queued entries are unsent and appear once"
  forall p: Place do
    p < queue_count ->
      ((state[queue[p].entry] = Unsent | (p = 0 & claimed & state[queue[p].entry] = Claimed)) &
       forall q: Place do (q < queue_count & q != p) -> queue[q].entry != queue[p].entry endforall)
  endforall;

invariant "every unsent entry is queued"
  forall e: EntryId do
    (state[e] = Unsent | state[e] = Claimed) ->
      exists p: Place do p < queue_count & queue[p].entry = e endexists
  endforall;

invariant "spare entry is free"
  spare_valid -> state[spare] = Free;

invariant "local completion serves a retiring entry"
  local_stage != LocalIdle -> state[local_entry] = Local;

invariant "every slot has exactly one owner"
  forall s: SlotId do
    (slot_free[s] ? 1 : 0) + (offer_a_valid & offer_a = s ? 1 : 0) +
    (offer_b_valid & offer_b = s ? 1 : 0) +
    held_by(s)
    = 1
  endforall;

-- No lost credit: the host's counts plus releases in flight match the free pools
invariant "NPH credits match free entries"
  nph_credits + nph_in_flight() = free_entries();

invariant "NPD credits match free slots"
  npd_credits + npd_in_flight() = free_slots() + offered();

-- Offers: even and odd, and both ready whenever an entry is
invariant "offers hold their own parity"
  SLOT_POOLS_BY_PARITY ->
    ((offer_a_valid -> offer_a % 2 = 0) & (offer_b_valid -> offer_b % 2 = 1));

invariant "offers ready with the spare entry"
  SLOT_POOLS_BY_PARITY -> (spare_valid -> offer_a_valid & offer_b_valid);

-- Order: the head is the oldest unsent entry, with its own fields
invariant "head is the oldest unsent entry"
  head_valid() ->
    forall e: EntryId do
      (state[e] = Unsent & e != queue[0].entry) -> !ref_older[e][queue[0].entry]
    endforall;

invariant "queued entries keep their arrival order"
  forall p: Place do forall q: Place do
    (p < q & q < queue_count) -> ref_older[queue[p].entry][queue[q].entry]
  endforall endforall;

-- Deadlock: from every state the tracker can drain and return every credit
liveness "tracker can drain"
  nph_credits = ENTRIES & npd_credits = SLOTS;
