-- Goral-SRA message protocol: ordering, replay, retry status and restart

-- Sizes
const
  ENTRIES: 2;
  TAGS: 2;
  POSTED_CREDITS: 1;
  COMPLETION_RESERVE: 2;
  READ_BUDGET: 2;
  RING_SIZE: 3;
  NPD_CREDITS: 1;
  DOWN_DEPTH: 1;
  TX_DEPTH: 2;
  LINK_DEPTH: 1;
  OUTBOX_SIZE: 2;
  DOWN_SEQS: 4;
  UP_SEQS: 4;
  GRANTS: 8;
  MAX_AGE: 7;
  MAX_RESETS: 2;
  RESET_REQUESTS: 3;

-- Rules under test
-- Each is true for the rules in force. Setting one to false restores the earlier
-- or the literal rule, so that its counterexample can be seen again.
const
  REMOVE_EXPIRED_UNSENT: true;
  LOCAL_PASSES_PARTIAL: true;
  PASS_BLOCKED_READ: true;
  LRST_WITH_CONTROLLER_RESET: true;
  RELEASE_NPD_WHEN_SENT: true;
  EMULATOR_DROPS_PARTIAL_AT_RESTART: true;
  EMULATOR_DROPS_COMPLETIONS_AT_RESTART: true;
  RESTART_MARKS_CREDIT_RESET: true;
  RETURN_GRANT_OF_DISCARDED_READ: true;
  RESTART_COUNT_IN_ECHO: true;
  CLAIM_WITH_ROOM: true;
  EXPIRE_WHILE_ANSWERING: true;
  ADAPTER_RETURNS_UNUSED_BUDGET: true;

type
  EntryId: scalarset(ENTRIES);
  TagId: scalarset(TAGS);
  SlotId: scalarset(ENTRIES);
  DownSeq: 0..DOWN_SEQS-1;
  UpSeq: 0..UP_SEQS-1;
  Grant: 0..GRANTS-1;
  GrantRoom: -(GRANTS/2)..GRANTS/2-1;
  Age: 0..MAX_AGE;
  Generation: 0..1;

  DownKind: enum { Posted, MemRead, CfgWrite, HostCompletion };
  UpKind: enum { UpRead, UpCompletion, UpEcho };
  TxKind: enum { TxRead, TxCompletion, TxLocal };
  EntryState: enum { Free, Unsent, Sent, Answering, Owed, Skip };
  Scenario: enum { Ordering, Replay, Halt, EmulatorReads, Resets, ResetReads };

  DownMessage: record
    kind: DownKind;
    entry: EntryId;
    seq: DownSeq;
    tag: TagId;
    generation: Generation;
    last: boolean;
    age: Age;
  end;

  UpMessage: record
    kind: UpKind;
    seq: UpSeq;
    entry: EntryId;
    hseq: DownSeq;
    tag: TagId;
    generation: Generation;
    restart: DownSeq;
    count: 0..1;
  end;

  TxItem: record
    kind: TxKind;
    tag: TagId;
    generation: Generation;
  end;

  Entry: record
    state: EntryState;
    kind: DownKind;
    tag: TagId;
    generation: Generation;
    ahead: 0..RING_SIZE;
    hseq: DownSeq;
    age: Age;
    data: boolean;
  end;

  HostTag: record
    busy: boolean;
    kind: DownKind;
    generation: Generation;
  end;

  Pending: record
    valid: boolean;
    entry: EntryId;
    hseq: DownSeq;
    kind: DownKind;
    tag: TagId;
    generation: Generation;
  end;

var
  -- Host and controller
  host_ph: 0..POSTED_CREDITS;
  host_nph: 0..ENTRIES;
  host_npd: 0..NPD_CREDITS;
  host_tag: array [TagId] of HostTag;
  tx_np_credit: boolean;
  host_read_pending: boolean;
  host_read_generation: Generation;
  host_read_answered: 0..READ_BUDGET-1;

  -- Forward ring and tracker
  ring: array [0..RING_SIZE-1] of DownMessage;
  ring_count: 0..RING_SIZE;
  reserve_used: 0..COMPLETION_RESERVE;
  entry: array [EntryId] of Entry;
  np_order: array [0..ENTRIES-1] of EntryId;
  np_count: 0..ENTRIES;
  npd_used: 0..NPD_CREDITS;
  grant_limit: Grant;

  -- Read table, one entry because one emulator read is at the host at a time
  read_table_valid: boolean;
  read_table_left: 0..READ_BUDGET;

  -- Dispatch and dn_cdc
  dispatch_busy: boolean;
  dispatch_message: DownMessage;
  down: array [0..DOWN_DEPTH-1] of DownMessage;
  down_count: 0..DOWN_DEPTH;
  restart_due: boolean;
  restart_seq: DownSeq;
  restart_credit_reset: boolean;
  echo_seq: DownSeq;
  restart_count: 0..1;
  echo_count: 0..1;

  -- up_link, up_cdc and transmit buffer
  await_echo: boolean;
  partial_valid: boolean;
  partial: UpMessage;
  partial_matched: boolean;
  tx: array [0..TX_DEPTH-1] of TxItem;
  tx_count: 0..TX_DEPTH;

  -- Emulator and link
  emulator_partial_valid: boolean;
  emulator_partial: DownMessage;
  pending: array [SlotId] of Pending;
  outbox: array [0..OUTBOX_SIZE-1] of UpMessage;
  outbox_count: 0..OUTBOX_SIZE;
  outbox_sent: 0..OUTBOX_SIZE;
  link: array [0..LINK_DEPTH-1] of UpMessage;
  link_count: 0..LINK_DEPTH;
  next_up_seq: UpSeq;
  issued: Grant;
  read_open: boolean;
  read_generation: Generation;
  read_used: 0..READ_BUDGET;

  -- Scenario
  scenario: Scenario;
  halt_allowed: boolean;
  halted: boolean;
  draining: boolean;
  resets_left: 0..MAX_RESETS;
  requests_left: 0..RESET_REQUESTS;

-- Helpers
function split_dispatch(): boolean;
begin
  return scenario = Resets | scenario = ResetReads | scenario = Halt;
end;

function split_emulator_receive(): boolean;
begin
  return scenario = Resets | scenario = ResetReads;
end;

function split_transmit_store(): boolean;
begin
  return scenario = Resets | scenario = ResetReads | scenario = Halt;
end;

-- The scenarios with link faults, resets or emulator reads use one entry at a time
function entries_in_use(): 0..ENTRIES;
begin
  return (scenario = Ordering | scenario = Halt) ? ENTRIES : 1;
end;

function is_config(kind: DownKind): boolean;
begin
  return kind = CfgWrite;
end;

-- Limit less issued totals, read as a signed number as the emulator does
function grant_room(): GrantRoom;
begin
  return (grant_limit + GRANTS + GRANTS/2 - issued) % GRANTS - GRANTS/2;
end;

function live_entries(): 0..ENTRIES;
var count: 0..ENTRIES;
begin
  count := 0;
  for e: EntryId do
    if entry[e].state != Free then count := count + 1; endif;
  endfor;
  return count;
end;

function posted_in_ring(): 0..RING_SIZE;
var count: 0..RING_SIZE;
begin
  count := 0;
  for i: 0..RING_SIZE-1 do
    if i < ring_count then
      if ring[i].kind = Posted then count := count + 1; endif;
    endif;
  endfor;
  return count;
end;

function claimed(e: EntryId): boolean;
begin
  if !dispatch_busy then return false; endif;
  if dispatch_message.kind = Posted | dispatch_message.kind = HostCompletion then return false; endif;
  return dispatch_message.entry = e;
end;

procedure clear_entry(e: EntryId);
begin
  undefine entry[e];
  entry[e].state := Free;
end;

-- Every stored TLP grows one step older when a host TLP arrives
procedure age_stores();
begin
  for i: 0..RING_SIZE-1 do
    if i < ring_count & ring[i].age < MAX_AGE then ring[i].age := ring[i].age + 1; endif;
  endfor;
  for e: EntryId do
    if entry[e].state = Unsent & entry[e].age < MAX_AGE then
      entry[e].age := entry[e].age + 1;
    endif;
  endfor;
end;

-- Ages are kept as ranks among the stored TLPs, so that only their order is state
procedure rank_ages();
var younger: Age;
var ring_ranks: array [0..RING_SIZE-1] of Age;
var entry_ranks: array [EntryId] of Age;
begin
  for i: 0..RING_SIZE-1 do
    if i < ring_count then
      younger := 0;
      for j: 0..RING_SIZE-1 do
        if j < ring_count then
          if ring[j].age < ring[i].age then younger := younger + 1; endif;
        endif;
      endfor;
      for f: EntryId do
        if entry[f].state = Unsent then
          if entry[f].age < ring[i].age then younger := younger + 1; endif;
        endif;
      endfor;
      ring_ranks[i] := younger;
    endif;
  endfor;
  for e: EntryId do
    if entry[e].state = Unsent then
      younger := 0;
      for j: 0..RING_SIZE-1 do
        if j < ring_count then
          if ring[j].age < entry[e].age then younger := younger + 1; endif;
        endif;
      endfor;
      for f: EntryId do
        if entry[f].state = Unsent then
          if entry[f].age < entry[e].age then younger := younger + 1; endif;
        endif;
      endfor;
      entry_ranks[e] := younger;
    endif;
  endfor;
  for i: 0..RING_SIZE-1 do
    if i < ring_count then ring[i].age := ring_ranks[i]; endif;
  endfor;
  for e: EntryId do
    if entry[e].state = Unsent then entry[e].age := entry_ranks[e]; endif;
  endfor;
end;

procedure remove_np(e: EntryId);
var j: 0..ENTRIES;
begin
  j := 0;
  for i: 0..ENTRIES-1 do
    if i < np_count & np_order[i] != e then
      np_order[j] := np_order[i];
      j := j + 1;
    endif;
  endfor;
  assert j = np_count - 1 "entry missing from dispatch order";
  np_count := j;
  undefine np_order[j];
end;

procedure pop_ring();
begin
  for i: 0..RING_SIZE-1 do
    if i + 1 < ring_count then ring[i] := ring[i+1]; endif;
  endfor;
  ring_count := ring_count - 1;
  undefine ring[ring_count];
end;

procedure pop_down();
begin
  for i: 0..DOWN_DEPTH-1 do
    if i + 1 < down_count then down[i] := down[i+1]; endif;
  endfor;
  down_count := down_count - 1;
  undefine down[down_count];
end;

procedure pop_link();
begin
  for i: 0..LINK_DEPTH-1 do
    if i + 1 < link_count then link[i] := link[i+1]; endif;
  endfor;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure pop_outbox();
begin
  for i: 0..OUTBOX_SIZE-1 do
    if i + 1 < outbox_count then outbox[i] := outbox[i+1]; endif;
  endfor;
  outbox_count := outbox_count - 1;
  undefine outbox[outbox_count];
  if outbox_sent > 0 then outbox_sent := outbox_sent - 1; endif;
end;

procedure remove_tx(index: 0..TX_DEPTH-1);
begin
  for i: 0..TX_DEPTH-1 do
    if i >= index & i + 1 < tx_count then tx[i] := tx[i+1]; endif;
  endfor;
  tx_count := tx_count - 1;
  undefine tx[tx_count];
end;

procedure push_outbox(message: UpMessage);
begin
  assert outbox_count < OUTBOX_SIZE "emulator outbox overflow";
  outbox[outbox_count] := message;
  outbox[outbox_count].seq := next_up_seq;
  next_up_seq := (next_up_seq + 1) % UP_SEQS;
  outbox_count := outbox_count + 1;
end;

procedure release_entry(e: EntryId);
begin
  if entry[e].data then
    npd_used := npd_used - 1;
    host_npd := host_npd + 1;
  endif;
  clear_entry(e);
  host_nph := host_nph + 1;
end;

-- Sequence numbers are kept relative: 0 is the next downstream number and the last
-- accepted upstream number, so the absolute values never multiply the states
procedure shift(var value: DownSeq; k: DownSeq);
begin
  if !isundefined(value) then value := (value + DOWN_SEQS - k) % DOWN_SEQS; endif;
end;

procedure shift_message(var message: UpMessage; k: DownSeq);
begin
  if message.kind = UpCompletion then shift(message.hseq, k); endif;
  if message.kind = UpEcho then shift(message.restart, k); endif;
end;

procedure shift_down(k: DownSeq);
begin
  for e: EntryId do
    if entry[e].state != Free then shift(entry[e].hseq, k); endif;
  endfor;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count then shift(down[i].seq, k); endif;
  endfor;
  if emulator_partial_valid then shift(emulator_partial.seq, k); endif;
  for slot: SlotId do
    if pending[slot].valid then shift(pending[slot].hseq, k); endif;
  endfor;
  for i: 0..OUTBOX_SIZE-1 do
    if i < outbox_count then shift_message(outbox[i], k); endif;
  endfor;
  for i: 0..LINK_DEPTH-1 do
    if i < link_count then shift_message(link[i], k); endif;
  endfor;
  if partial_valid then shift_message(partial, k); endif;
  if restart_due then shift(restart_seq, k); endif;
  if await_echo then shift(echo_seq, k); endif;
end;

procedure shift_up(k: UpSeq);
begin
  for i: 0..OUTBOX_SIZE-1 do
    if i < outbox_count then outbox[i].seq := (outbox[i].seq + UP_SEQS - k) % UP_SEQS; endif;
  endfor;
  for i: 0..LINK_DEPTH-1 do
    if i < link_count then link[i].seq := (link[i].seq + UP_SEQS - k) % UP_SEQS; endif;
  endfor;
  next_up_seq := (next_up_seq + UP_SEQS - k) % UP_SEQS;
end;

-- The count changes only once a restart has been sent, so that an echo of the
-- previous restart can never match
procedure new_restart();
begin
  if !restart_due then restart_count := 1 - restart_count; endif;
  restart_due := true;
  await_echo := true;
  echo_count := restart_count;
end;

-- Reset of the lclk domain, together with the controller's transaction layer
procedure lclk_reset();
begin
  undefine ring;
  ring_count := 0;
  reserve_used := 0;
  for e: EntryId do clear_entry(e); endfor;
  undefine np_order;
  np_count := 0;
  npd_used := 0;
  grant_limit := COMPLETION_RESERVE;
  read_table_valid := false;
  undefine read_table_left;
  dispatch_busy := false;
  undefine dispatch_message;
  undefine down;
  down_count := 0;
  partial_valid := false;
  undefine partial;
  undefine partial_matched;
  undefine tx;
  tx_count := 0;

  if LRST_WITH_CONTROLLER_RESET then
    host_ph := POSTED_CREDITS;
    host_nph := ENTRIES;
    host_npd := NPD_CREDITS;
    for t: TagId do
      if host_tag[t].busy then
        host_tag[t].busy := false;
        undefine host_tag[t].kind;
      endif;
    endfor;
    tx_np_credit := false;
    host_read_pending := false;
    undefine host_read_generation;
    undefine host_read_answered;
  endif;

  -- dn_link ends a message it is sending with abort
  emulator_partial_valid := false;
  undefine emulator_partial;

  new_restart();
  restart_seq := 0;
  restart_credit_reset := true;
  echo_seq := 0;
end;

-- Reset of the eclk domain alone
procedure eclk_reset();
begin
  undefine down;
  down_count := 0;

  -- A discarded emulator read returns its budget to the grant
  if partial_valid then
    if partial.kind = UpRead & RETURN_GRANT_OF_DISCARDED_READ then
      grant_limit := (grant_limit + READ_BUDGET) % GRANTS;
    endif;
  endif;

  -- Dispatch drops the rest of its TLP, an NP request stays unsent
  if dispatch_busy then
    dispatch_busy := false;
    undefine dispatch_message;
  endif;

  -- Transmit buffer discards a partly stored TLP
  if partial_valid then
    if partial.kind = UpCompletion & partial_matched then
      entry[partial.entry].state := Sent;
    endif;
    partial_valid := false;
    undefine partial;
    undefine partial_matched;
  endif;

  -- Sent entries owe a locally built completion
  for e: EntryId do
    if entry[e].state = Sent | entry[e].state = Answering then
      entry[e].state := Owed;
    endif;
  endfor;

  -- A restart still to be sent keeps the credit reset mark of an earlier lrst_n
  if !restart_due then restart_credit_reset := false; endif;
  new_restart();
  restart_seq := 0;
  echo_seq := 0;
end;

ruleset chosen: Scenario do
startstate "start"
begin
  host_ph := POSTED_CREDITS;
  host_nph := ENTRIES;
  host_npd := NPD_CREDITS;
  for t: TagId do
    host_tag[t].busy := false;
    undefine host_tag[t].kind;
    host_tag[t].generation := 0;
  endfor;
  tx_np_credit := false;
  host_read_pending := false;
  undefine host_read_generation;
  undefine host_read_answered;

  undefine ring;
  ring_count := 0;
  reserve_used := 0;
  for e: EntryId do clear_entry(e); endfor;
  undefine np_order;
  np_count := 0;
  npd_used := 0;
  grant_limit := COMPLETION_RESERVE;
  read_table_valid := false;
  undefine read_table_left;

  dispatch_busy := false;
  undefine dispatch_message;
  undefine down;
  down_count := 0;
  restart_due := false;
  undefine restart_seq;
  undefine restart_credit_reset;
  undefine echo_seq;
  restart_count := 0;
  undefine echo_count;

  await_echo := false;
  partial_valid := false;
  undefine partial;
  undefine partial_matched;
  undefine tx;
  tx_count := 0;

  emulator_partial_valid := false;
  undefine emulator_partial;
  for slot: SlotId do
    undefine pending[slot];
    pending[slot].valid := false;
  endfor;
  undefine outbox;
  outbox_count := 0;
  outbox_sent := 0;
  undefine link;
  link_count := 0;
  next_up_seq := 1;
  issued := 0;
  read_open := false;
  read_generation := 0;
  undefine read_used;

  scenario := chosen;
  halt_allowed := chosen = Halt;
  halted := false;
  draining := false;
  resets_left := (chosen = ResetReads | chosen = Resets) ? MAX_RESETS : 0;
  requests_left := RESET_REQUESTS;
end;
endruleset;

-- Host
rule "host posted write"
  (scenario = Ordering | scenario = ResetReads) & !draining & host_ph > 0
==>
begin
  assert posted_in_ring() < POSTED_CREDITS "posted credit overflow";
  age_stores();
  host_ph := host_ph - 1;
  ring[ring_count].kind := Posted;
  ring[ring_count].age := 0;
  ring_count := ring_count + 1;
  rank_ages();
end;

ruleset t: TagId; e: EntryId; kind: DownKind do
rule "host non-posted request"
  (kind = MemRead | (kind = CfgWrite & scenario != EmulatorReads)) &
  scenario != ResetReads & !draining & (scenario != Resets | requests_left > 0) &
  (live_entries() < entries_in_use()) & host_nph > 0 & !host_tag[t].busy & entry[e].state = Free &
  (kind != CfgWrite | host_npd > 0)
==>
begin
  if scenario = Resets then requests_left := requests_left - 1; endif;
  age_stores();
  host_nph := host_nph - 1;
  host_tag[t].busy := true;
  host_tag[t].kind := kind;
  host_tag[t].generation := 1 - host_tag[t].generation;

  entry[e].state := Unsent;
  entry[e].kind := kind;
  entry[e].tag := t;
  entry[e].generation := host_tag[t].generation;
  entry[e].ahead := ring_count;
  entry[e].age := 0;
  entry[e].data := kind = CfgWrite;
  if kind = CfgWrite then
    assert npd_used < NPD_CREDITS "non-posted data credit overflow";
    host_npd := host_npd - 1;
    npd_used := npd_used + 1;
  endif;
  np_order[np_count] := e;
  np_count := np_count + 1;
  rank_ages();
end;
endruleset;

-- The host holds back tx_np_credit while its own requests are open
rule "host grants non-posted credit"
  !tx_np_credit & forall t: TagId do !host_tag[t].busy endforall
==>
begin
  tx_np_credit := true;
end;

-- The host answers with one completion or splits the read into two, each of one
-- credit, so a read may leave half its budget unused
ruleset last: boolean do
rule "host answers emulator read"
  host_read_pending & (last | host_read_answered + 1 < READ_BUDGET)
==>
begin
  assert reserve_used < COMPLETION_RESERVE & ring_count < RING_SIZE "completion reserve overflow";
  age_stores();
  reserve_used := reserve_used + 1;
  ring[ring_count].kind := HostCompletion;
  ring[ring_count].generation := host_read_generation;
  ring[ring_count].last := last;
  ring[ring_count].age := 0;
  ring_count := ring_count + 1;
  rank_ages();

  -- Read table
  if read_table_valid then
    read_table_left := read_table_left - 1;
    if last then
      grant_limit := (grant_limit + read_table_left) % GRANTS;
      read_table_valid := false;
      undefine read_table_left;
    endif;
  endif;

  if last then
    host_read_pending := false;
    undefine host_read_generation;
    undefine host_read_answered;
  else
    host_read_answered := host_read_answered + 1;
  endif;
end;
endruleset;

procedure write_whole();
var e: EntryId;
begin
  dispatch_message.seq := 0;
  if dispatch_message.kind = Posted | dispatch_message.kind = HostCompletion then
    undefine dispatch_message.entry;
    undefine dispatch_message.tag;
  else
    e := dispatch_message.entry;
    assert entry[e].state = Unsent "claimed entry changed state";
    entry[e].state := Sent;
    entry[e].hseq := 0;
    undefine entry[e].ahead;
    undefine entry[e].age;
    remove_np(e);
    rank_ages();
    if entry[e].data then
      entry[e].data := false;
      npd_used := npd_used - 1;
      host_npd := host_npd + 1;
    endif;
  endif;
  down[down_count] := dispatch_message;
  down_count := down_count + 1;
  shift_down(1);
  dispatch_busy := false;
  undefine dispatch_message;
end;

-- Dispatch
rule "dispatch starts non-posted request"
  !dispatch_busy & np_count > 0 & entry[np_order[0]].ahead = 0 &
  entry[np_order[0]].state = Unsent &
  (!CLAIM_WITH_ROOM | down_count < DOWN_DEPTH) & (split_dispatch() | down_count < DOWN_DEPTH)
==>
var e: EntryId;
begin
  e := np_order[0];
  assert entry[e].kind != CfgWrite | entry[e].data "request data released before it was sent";
  for i: 0..RING_SIZE-1 do
    if i < ring_count then
      assert ring[i].age < entry[e].age "request passes an earlier TLP";
    endif;
  endfor;
  dispatch_busy := true;
  dispatch_message.kind := entry[e].kind;
  dispatch_message.entry := e;
  dispatch_message.tag := entry[e].tag;
  dispatch_message.generation := entry[e].generation;
  if !RELEASE_NPD_WHEN_SENT & entry[e].data then
    entry[e].data := false;
    npd_used := npd_used - 1;
    host_npd := host_npd + 1;
  endif;
  if !split_dispatch() then write_whole(); endif;
end;

-- Earlier rule: an expired request that was never sent waits for dispatch
rule "dispatch drops skipped request"
  !dispatch_busy & np_count > 0 & entry[np_order[0]].ahead = 0 &
  entry[np_order[0]].state = Skip
==>
var e: EntryId;
begin
  e := np_order[0];
  remove_np(e);
  release_entry(e);
end;

rule "dispatch starts forward TLP"
  !dispatch_busy & ring_count > 0 &
  (np_count = 0 | entry[np_order[0]].ahead > 0) & (split_dispatch() | down_count < DOWN_DEPTH)
==>
begin
  for i: 0..ENTRIES-1 do
    if i < np_count then
      if entry[np_order[i]].state = Unsent then
        assert entry[np_order[i]].age < ring[0].age "TLP passes an earlier request";
      endif;
    endif;
  endfor;
  dispatch_busy := true;
  dispatch_message := ring[0];
  undefine dispatch_message.age;

  -- Credits of a forward TLP are released at its read
  if ring[0].kind = Posted then
    host_ph := host_ph + 1;
  else
    reserve_used := reserve_used - 1;
    grant_limit := (grant_limit + 1) % GRANTS;
  endif;
  pop_ring();
  for e: EntryId do
    if (entry[e].state = Unsent | entry[e].state = Skip) & entry[e].ahead > 0 then
      entry[e].ahead := entry[e].ahead - 1;
    endif;
  endfor;
  rank_ages();
  if !split_dispatch() then write_whole(); endif;
end;

rule "dispatch writes message whole"
  dispatch_busy & down_count < DOWN_DEPTH
==>
begin
  write_whole();
end;

-- Retry status on expiry
ruleset e: EntryId do
rule "configuration request expires"
  (entry[e].state = Unsent | entry[e].state = Sent |
   (entry[e].state = Answering & EXPIRE_WHILE_ANSWERING)) &
  is_config(entry[e].kind) & !claimed(e)
==>
begin
  if entry[e].state = Answering then
    -- The completion still being stored is discarded at its end
    entry[e].state := Owed;
    partial_matched := false;
  elsif entry[e].state = Sent then
    entry[e].state := Owed;
  elsif REMOVE_EXPIRED_UNSENT then
    remove_np(e);
    entry[e].state := Owed;
    undefine entry[e].age;
    undefine entry[e].ahead;
    rank_ages();
    if entry[e].data then
      entry[e].data := false;
      npd_used := npd_used - 1;
      host_npd := host_npd + 1;
    endif;
  else
    assert tx_count < TX_DEPTH "no room for retry status";
    entry[e].state := Skip;
    undefine entry[e].age;
    rank_ages();
    tx[tx_count].kind := TxLocal;
    tx[tx_count].tag := entry[e].tag;
    tx[tx_count].generation := entry[e].generation;
    tx_count := tx_count + 1;
  endif;
end;

rule "tracker queues local completion"
  entry[e].state = Owed & tx_count < TX_DEPTH &
  (LOCAL_PASSES_PARTIAL | !partial_valid)
==>
begin
  tx[tx_count].kind := TxLocal;
  tx[tx_count].tag := entry[e].tag;
  tx[tx_count].generation := entry[e].generation;
  tx_count := tx_count + 1;
  release_entry(e);
end;
endruleset;

-- Emulator receives
rule "restart message"
  restart_due & !halted
==>
var kept: 0..OUTBOX_SIZE;
begin
  if emulator_partial_valid then
    assert EMULATOR_DROPS_PARTIAL_AT_RESTART "restart arrives inside a message";
    emulator_partial_valid := false;
    undefine emulator_partial;
  endif;
  restart_due := false;

  -- Requests from before the restart are discarded
  for slot: SlotId do
    undefine pending[slot];
    pending[slot].valid := false;
  endfor;

  -- Open reads fail, and one never accepted gives back its completion credits
  kept := 0;
  for i: 0..OUTBOX_SIZE-1 do
    if i < outbox_count then
      if outbox[i].kind = UpRead & RESTART_MARKS_CREDIT_RESET then
        issued := (issued + GRANTS - READ_BUDGET) % GRANTS;
      elsif !(EMULATOR_DROPS_COMPLETIONS_AT_RESTART & outbox[i].kind = UpCompletion) &
         outbox[i].kind != UpEcho then
        outbox[kept] := outbox[i];
        kept := kept + 1;
      endif;
    endif;
  endfor;
  if RESTART_MARKS_CREDIT_RESET then
    read_open := false;
    undefine read_used;
    if restart_credit_reset then issued := 0; endif;
  endif;
  for i: 0..OUTBOX_SIZE-1 do
    if i >= kept then undefine outbox[i]; endif;
  endfor;
  outbox_count := kept;
  outbox_sent := 0;

  assert outbox_count < OUTBOX_SIZE "emulator outbox overflow";
  for i: 0..OUTBOX_SIZE-1 do
    if i + 1 < OUTBOX_SIZE & i + 1 <= outbox_count then
      outbox[outbox_count - i] := outbox[outbox_count - i - 1];
    endif;
  endfor;
  undefine outbox[0];
  outbox[0].kind := UpEcho;
  outbox[0].restart := restart_seq;
  outbox[0].count := restart_count;
  outbox_count := outbox_count + 1;
  for i: 0..OUTBOX_SIZE-1 do
    if i < outbox_count then
      outbox[i].seq := (next_up_seq + i) % UP_SEQS;
    endif;
  endfor;
  next_up_seq := (next_up_seq + outbox_count) % UP_SEQS;
  undefine restart_seq;
  undefine restart_credit_reset;
end;

-- Downstream numbers stand for 16-bit ones, so no completion may still be on its
-- way when the number has moved half its range past the request
function too_far(seq: DownSeq; hseq: DownSeq): boolean;
begin
  return (seq + DOWN_SEQS - hseq) % DOWN_SEQS >= DOWN_SEQS / 2;
end;

function within_window(seq: DownSeq): boolean;
begin
  for slot: SlotId do
    if pending[slot].valid then
      if too_far(seq, pending[slot].hseq) then return false; endif;
    endif;
  endfor;
  for i: 0..OUTBOX_SIZE-1 do
    if i < outbox_count then
      if outbox[i].kind = UpCompletion then
        if too_far(seq, outbox[i].hseq) then return false; endif;
      endif;
    endif;
  endfor;
  for i: 0..LINK_DEPTH-1 do
    if i < link_count then
      if link[i].kind = UpCompletion then
        if too_far(seq, link[i].hseq) then return false; endif;
      endif;
    endif;
  endfor;
  if partial_valid then
    if partial.kind = UpCompletion then
      if too_far(seq, partial.hseq) then return false; endif;
    endif;
  endif;
  return true;
end;

-- Completions of a read that failed at a restart carry the old generation and are
-- ignored
procedure emulator_message_end();
begin
  if emulator_partial.kind = HostCompletion then
    if read_open & emulator_partial.generation = read_generation then
      if !ADAPTER_RETURNS_UNUSED_BUDGET then
        read_used := read_used + 1;
      endif;
      if emulator_partial.last then
        if !ADAPTER_RETURNS_UNUSED_BUDGET then
          issued := (issued + GRANTS - (READ_BUDGET - read_used)) % GRANTS;
          undefine read_used;
        endif;
        read_open := false;
      endif;
    else
      assert RESTART_MARKS_CREDIT_RESET "completion for no open read";
    endif;
  endif;
  emulator_partial_valid := false;
  undefine emulator_partial;
end;

procedure emulator_request_end(slot: SlotId);
begin
  pending[slot].valid := true;
  pending[slot].entry := emulator_partial.entry;
  pending[slot].hseq := emulator_partial.seq;
  pending[slot].kind := emulator_partial.kind;
  pending[slot].tag := emulator_partial.tag;
  pending[slot].generation := emulator_partial.generation;
  emulator_partial_valid := false;
  undefine emulator_partial;
end;

ruleset slot: SlotId do
rule "emulator takes message header"
  !halted & !restart_due & down_count > 0 & !emulator_partial_valid &
  within_window(down[0].seq) &
  (down[0].kind = Posted | down[0].kind = HostCompletion | !pending[slot].valid)
==>
begin
  emulator_partial := down[0];
  emulator_partial_valid := true;
  pop_down();
  if !split_emulator_receive() then
    if emulator_partial.kind = Posted | emulator_partial.kind = HostCompletion then
      emulator_message_end();
    else
      emulator_request_end(slot);
    endif;
  endif;
end;
endruleset;

rule "emulator takes message end"
  !halted & emulator_partial_valid &
  (emulator_partial.kind = Posted | emulator_partial.kind = HostCompletion)
==>
begin
  emulator_message_end();
end;

ruleset slot: SlotId do
rule "emulator takes request end"
  !halted & emulator_partial_valid &
  (emulator_partial.kind = MemRead | emulator_partial.kind = CfgWrite) &
  !pending[slot].valid
==>
begin
  emulator_request_end(slot);
end;
endruleset;

-- Emulator answers, possibly late and in any order
ruleset p: SlotId do
rule "emulator answers request"
  !halted & pending[p].valid & outbox_count < OUTBOX_SIZE
==>
var message: UpMessage;
begin
  undefine message;
  message.kind := UpCompletion;
  message.entry := pending[p].entry;
  message.hseq := pending[p].hseq;
  message.tag := pending[p].tag;
  message.generation := pending[p].generation;
  push_outbox(message);
  undefine pending[p];
  pending[p].valid := false;
end;
endruleset;

-- Emulator's own read
rule "emulator read"
  (scenario = EmulatorReads | scenario = ResetReads) & !draining & !halted & !read_open &
  grant_room() >= READ_BUDGET & outbox_count < OUTBOX_SIZE - 1
==>
var message: UpMessage;
begin
  read_generation := 1 - read_generation;
  undefine message;
  message.kind := UpRead;
  message.generation := read_generation;
  push_outbox(message);
  issued := (issued + READ_BUDGET) % GRANTS;
  read_open := true;
  if !ADAPTER_RETURNS_UNUSED_BUDGET then read_used := 0; endif;
end;

-- Link: send, replay from the first unacknowledged message, lose
rule "emulator sends upstream"
  !halted & outbox_sent < outbox_count & link_count < LINK_DEPTH
==>
begin
  link[link_count] := outbox[outbox_sent];
  link_count := link_count + 1;
  outbox_sent := outbox_sent + 1;
end;

rule "emulator replays"
  scenario = Replay & !halted & outbox_sent > 0 & (!draining | link_count = 0)
==>
begin
  outbox_sent := 0;
end;

rule "link loses message"
  scenario = Replay & !draining & !halted & link_count > 0
==>
begin
  pop_link();
end;

-- Transmit buffer
procedure store_last_word();
begin
  undefine tx[tx_count];
  switch partial.kind
  case UpRead:
    tx[tx_count].kind := TxRead;
    tx[tx_count].generation := partial.generation;
  else
    tx[tx_count].kind := TxCompletion;
    tx[tx_count].tag := partial.tag;
    tx[tx_count].generation := partial.generation;
    if partial_matched then
      assert entry[partial.entry].state = Answering "completion retires an entry that is not answering";
      release_entry(partial.entry);
    endif;
  endswitch;
  if partial.kind = UpRead | partial_matched then
    tx_count := tx_count + 1;
  else
    undefine tx[tx_count];
  endif;
  partial_valid := false;
  undefine partial;
  undefine partial_matched;
end;

-- up_cdc is folded into the transmit buffer's first word
procedure first_word(message: UpMessage);
var matched: boolean;
begin
  if message.kind = UpCompletion then
    matched := false;
    if entry[message.entry].state = Sent | entry[message.entry].state = Answering then
      if entry[message.entry].hseq = message.hseq then matched := true; endif;
    endif;
    if matched then
      entry[message.entry].state := Answering;
      partial := message;
      partial_valid := true;
      partial_matched := true;
    endif;
  else
    partial := message;
    partial_valid := true;
    partial_matched := false;
  endif;
  if partial_valid & !split_transmit_store() then store_last_word(); endif;
end;

-- up_link
rule "up_link receives"
  !halted & link_count > 0 & !partial_valid & (split_transmit_store() | tx_count < TX_DEPTH)
==>
var message: UpMessage;
begin
  message := link[0];
  pop_link();

  -- Everything up to the echo of the restart is dropped without counting
  if await_echo then
    if message.kind = UpEcho then
      if message.restart = echo_seq & (!RESTART_COUNT_IN_ECHO | message.count = echo_count) then
        await_echo := false;
        undefine echo_seq;
        undefine echo_count;
        if outbox_count > 0 then
          if outbox[0].kind = UpEcho & outbox[0].seq = message.seq then pop_outbox(); endif;
        endif;
        shift_up(message.seq);
      endif;
    endif;

  -- Next expected number is accepted, a replay or a gap is dropped
  elsif message.seq = 1 then
    if outbox_count > 0 then
      if outbox[0].seq = 1 then pop_outbox(); endif;
    endif;
    shift_up(1);
    if message.kind != UpEcho then
      undefine message.seq;
      first_word(message);
    endif;
  endif;
end;

-- The emulator may stop in the middle of a message, so a halt holds the rest
rule "transmit buffer takes last word"
  partial_valid & tx_count < TX_DEPTH & !halted
==>
begin
  store_last_word();
end;

-- tx_ order
function may_leave(index: 0..TX_DEPTH-1): boolean;
begin
  for j: 0..TX_DEPTH-1 do
    if j < index & tx[j].kind != TxRead then return false; endif;
  endfor;
  if tx[index].kind = TxRead then
    return index = 0 & tx_np_credit;
  endif;
  return PASS_BLOCKED_READ | index = 0;
end;

ruleset i: 0..TX_DEPTH-1 do
rule "controller takes TLP"
  i < tx_count & may_leave(i)
==>
var t: TagId;
begin
  switch tx[i].kind
  case TxRead:
    assert !host_read_pending "second emulator read while one is open";
    tx_np_credit := false;
    host_read_pending := true;
    host_read_generation := tx[i].generation;
    host_read_answered := 0;
    if ADAPTER_RETURNS_UNUSED_BUDGET then
      read_table_valid := true;
      read_table_left := READ_BUDGET;
    endif;
  else
    t := tx[i].tag;
    assert host_tag[t].busy & host_tag[t].generation = tx[i].generation
      "stale or duplicate completion reaches the host";
    host_tag[t].busy := false;
    undefine host_tag[t].kind;
  endswitch;
  remove_tx(i);
end;
endruleset;

-- Resets and halt
-- The numbers restart at 0, which may be any distance from those still held by
-- the emulator
ruleset offset: DownSeq do
rule "lrst_n"
  !draining & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  lclk_reset();
  shift_down(offset);
  restart_seq := 0;
  echo_seq := 0;
end;
endruleset;

rule "erst_n"
  !draining & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  eclk_reset();
end;

rule "emulator halts"
  halt_allowed & !draining & !halted
==>
begin
  halted := true;
end;

-- Properties
function quiet(): boolean;
begin
  return ring_count = 0 & live_entries() = 0 & !dispatch_busy & down_count = 0 &
    !restart_due & !await_echo & !partial_valid & tx_count = 0 &
    !emulator_partial_valid & outbox_count = 0 & link_count = 0 & !read_open &
    !host_read_pending & !read_table_valid &
    forall slot: SlotId do !pending[slot].valid endforall &
    forall t: TagId do !host_tag[t].busy endforall;
end;

function halt_settled(): boolean;
var reads: 0..TAGS;
begin
  reads := 0;
  for t: TagId do
    if host_tag[t].busy then
      if is_config(host_tag[t].kind) then return false; endif;
      reads := reads + 1;
    endif;
  endfor;
  return host_nph + reads = ENTRIES;
end;

invariant "posted credits are conserved"
  host_ph + posted_in_ring() = POSTED_CREDITS;

invariant "non-posted header credits are conserved"
  host_nph + live_entries() = ENTRIES;

invariant "non-posted data credits are conserved"
  host_npd + npd_used = NPD_CREDITS;

invariant "credits return when drained"
  quiet() -> (host_ph = POSTED_CREDITS & host_nph = ENTRIES & host_npd = NPD_CREDITS &
              reserve_used = 0);

invariant "completion budget returns whole"
  quiet() -> grant_room() = COMPLETION_RESERVE;

-- Drain: the host and the faults stop, and everything must then settle. The
-- checker is run with deadlock detection, so a state where nothing can move
-- before it has settled is reported.
rule "host stops"
  !draining & (!halt_allowed | halted)
==>
begin
  draining := true;
end;

rule "settled"
  draining & (halted ? halt_settled() : quiet())
==>
begin
end;
