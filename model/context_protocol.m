-- Context protocol

const
  CONTEXTS: 2;
  SEQUENCES: 2;
  ENTRIES: 2;
  RESETS: 2;

type
  context_t: scalarset(CONTEXTS);
  sequence_t: 0..SEQUENCES-1;
  entry_t: 0..ENTRIES-1;
  count_t: 0..RESETS;

  kind_t: enum {Normal, Refresh};
  writer_t: enum {Fabric, Software};
  chain_t: enum {Broken, Installed, Chained};
  response_t: enum {Okay, SlaveError};
  progress_t: enum {Free, Started};
  access_kind_t: enum {ClassWrite, EditWrite, HoldSet, StateWrite, LaneCommit, HoldRelease};
  step_t: enum {Idle, ClassClear, Entry0, Entry1, ClassSet, Hold, State, Lane, Release};

  -- Chain and last are the checker's view of the stream, not block state.
  context_state_t: record
    expected: sequence_t;
    state_writer: writer_t;
    lane_writer: writer_t;
    in_sync: boolean;
    request: boolean;
    stale_seen: boolean;
    chain: chain_t;
    last: sequence_t;
  end;

  -- Taken, performed and cut are the checker's record of the access.
  access_t: record
    kind: access_kind_t;
    context: context_t;
    entry: entry_t;
    value: boolean;
    taken: boolean;
    performed: boolean;
    cut: boolean;
  end;

var
  -- Fabric
  refresh_wanted: array[context_t] of boolean;

  -- Core domain
  core_reset: boolean;
  core_saw_axi_reset: boolean;
  contexts: array[context_t] of context_state_t;
  hold_valid: boolean;
  hold_context: context_t;
  class_valid: boolean;
  entries: array[entry_t] of boolean;
  resync_full: boolean;
  resync_context: context_t;
  request_copy: boolean;
  acknowledge: boolean;
  response: response_t;
  progress: progress_t;
  core_access: access_t;
  orphan: boolean;

  -- AXI domain
  axi_reset: boolean;
  axi_saw_core_reset: boolean;
  request_toggle: boolean;
  acknowledge_copy: boolean;
  response_copy: response_t;
  outstanding: boolean;
  access: access_t;

  -- Software
  step: step_t;
  install_context: context_t;
  version: boolean;

  -- Every budget is a start state, so a state that only a reset could leave
  -- is also reached with no reset left, where the liveness check sees it.
  resets_left: count_t;

-- Cell moves wait while an AXI handshake step is pending. Those steps touch
-- no context state, so taking them first loses no interleaving of interest.
function handshake_pending(): boolean;
begin
  return !axi_reset & !core_reset
       & ((!outstanding & step != Idle)
          | request_copy != request_toggle
          | (progress = Free & request_copy != acknowledge)
          | acknowledge_copy != acknowledge
          | (outstanding & acknowledge_copy = request_toggle));
end;

function held(c: context_t): boolean;
begin
  return hold_valid & hold_context = c;
end;

procedure clear_core();
begin
  for c: context_t do
    contexts[c].in_sync := false;
    contexts[c].request := false;
    contexts[c].stale_seen := false;
    contexts[c].chain := Broken;
    undefine contexts[c].last;
  end;
  hold_valid := false;
  undefine hold_context;
  class_valid := false;
  resync_full := false;
  undefine resync_context;
  request_copy := false;
  acknowledge := false;
  undefine response;
  progress := Free;
  undefine core_access;
  orphan := false;
end;

procedure clear_axi();
begin
  request_toggle := false;
  acknowledge_copy := false;
  undefine response_copy;
  outstanding := false;
  undefine access;
end;

procedure software_idle();
begin
  step := Idle;
  undefine install_context;
end;

procedure break_chain(c: context_t);
begin
  contexts[c].chain := Broken;
  undefine contexts[c].last;
end;

-- Check a cell as the sequence-check cycle does
procedure check_cell(kind: kind_t; c: context_t; sequence: sequence_t);
begin
  if held(c) then
    -- DROP_HELD, no request
    break_chain(c);

  elsif kind = Refresh then
    contexts[c].state_writer := Fabric;
    contexts[c].lane_writer := Fabric;
    contexts[c].expected := (sequence + 1) % SEQUENCES;
    contexts[c].in_sync := true;
    contexts[c].request := false;
    contexts[c].stale_seen := false;
    contexts[c].chain := Chained;
    contexts[c].last := sequence;

  elsif !contexts[c].in_sync then
    -- DROP_STALE
    contexts[c].request := true;
    contexts[c].stale_seen := true;
    break_chain(c);

  elsif sequence != contexts[c].expected then
    -- DROP_GAP
    contexts[c].in_sync := false;
    contexts[c].request := true;
    contexts[c].stale_seen := true;
    break_chain(c);

  else
    assert contexts[c].chain != Broken "normal cell accepted for a context out of sync";
    if contexts[c].chain = Chained then
      assert sequence = (contexts[c].last + 1) % SEQUENCES "normal cell accepted out of sequence";
    end;
    contexts[c].chain := Chained;
    contexts[c].last := sequence;
    contexts[c].expected := (sequence + 1) % SEQUENCES;

    -- Send the cell unless its class is invalid (DROP_CLASS)
    if class_valid then
      assert contexts[c].state_writer = contexts[c].lane_writer "normal cell sent with a mixed template";
      assert entries[0] = entries[1] "normal cell edited by a half-written class";
    end;
  end;
end;

-- Run an AXI access in the core
procedure perform(a: access_t);
var
  c: context_t;
begin
  response := Okay;
  switch a.kind
  case ClassWrite:
    class_valid := a.value;
  case EditWrite:
    entries[a.entry] := a.value;
  -- Setting HOLD clears in-sync, so a hold that is replaced or lost leaves
  -- its context to a refresh.
  case HoldSet:
    hold_valid := true;
    hold_context := a.context;
    contexts[a.context].in_sync := false;
    break_chain(a.context);
  -- A write to a context that is not held is refused, because rst_core_n can
  -- clear HOLD between two accesses without software seeing it.
  case StateWrite:
    if held(a.context) then
      contexts[a.context].expected := 0;
      contexts[a.context].state_writer := Software;
    else
      response := SlaveError;
    end;
  case LaneCommit:
    if held(a.context) then
      contexts[a.context].lane_writer := Software;
    else
      response := SlaveError;
    end;
  -- A release without a hold changes nothing
  case HoldRelease:
    if hold_valid then
      c := hold_context;
      contexts[c].in_sync := true;
      contexts[c].request := false;
      contexts[c].stale_seen := false;
      contexts[c].chain := Installed;
      undefine contexts[c].last;
      hold_valid := false;
      undefine hold_context;
    end;
  end;
end;

-- Build the access of the current software step
procedure next_access(var a: access_t);
begin
  undefine a;
  a.taken := false;
  a.performed := false;
  a.cut := false;
  switch step
  case ClassClear:
    a.kind := ClassWrite;
    a.value := false;
  case Entry0:
    a.kind := EditWrite;
    a.entry := 0;
    a.value := version;
  case Entry1:
    a.kind := EditWrite;
    a.entry := 1;
    a.value := version;
  case ClassSet:
    a.kind := ClassWrite;
    a.value := true;
  case Hold:
    a.kind := HoldSet;
    a.context := install_context;
  case State:
    a.kind := StateWrite;
    a.context := install_context;
  case Lane:
    a.kind := LaneCommit;
    a.context := install_context;
  case Release:
    a.kind := HoldRelease;
  end;
end;

-- Move to the next step after OKAY
procedure advance_software();
begin
  switch step
  case ClassClear:
    step := Entry0;
  case Entry0:
    step := Entry1;
  case Entry1:
    step := ClassSet;
  case Hold:
    step := State;
  case State:
    step := Lane;
  case Lane:
    step := Release;
  else
    software_idle();
  end;
end;

-- Power up with every context out of sync and the SRAMs unwritten
ruleset resets: count_t do
  startstate "power up"
  begin
    for c: context_t do
      refresh_wanted[c] := false;
      undefine contexts[c].expected;
      undefine contexts[c].state_writer;
      undefine contexts[c].lane_writer;
    end;
    undefine entries;
    core_reset := false;
    core_saw_axi_reset := true;
    clear_core();
    axi_reset := false;
    axi_saw_core_reset := true;
    clear_axi();
    software_idle();
    version := false;
    resets_left := resets;
  end;
end;

-- Fabric

-- Any sequence number may come next, as if any number of cells were lost or
-- overtaken on another plane. The sequence check sees one cell at a time, so
-- the planes and resequencer are left out.
ruleset c: context_t; sequence: sequence_t do
  rule "fabric sends a normal cell"
    !core_reset & !handshake_pending()
  ==>
  begin
    check_cell(Normal, c, sequence);
  end;

  rule "fabric sends a refresh"
    !core_reset & !handshake_pending() & refresh_wanted[c]
  ==>
  begin
    refresh_wanted[c] := false;
    check_cell(Refresh, c, sequence);
  end;
end;

rule "fabric takes a resync request"
  !handshake_pending() & resync_full
==>
begin
  refresh_wanted[resync_context] := true;
  resync_full := false;
  undefine resync_context;
end;

-- Resync scan

ruleset c: context_t do
  rule "resync request presented"
    !core_reset & !handshake_pending() & !resync_full & contexts[c].request
  ==>
  begin
    resync_full := true;
    resync_context := c;
  end;
end;

-- Software

rule "software updates the edit table"
  !axi_reset & step = Idle
==>
begin
  version := !version;
  step := ClassClear;
end;

ruleset c: context_t do
  rule "software installs a template"
    !axi_reset & step = Idle
  ==>
  begin
    install_context := c;
    step := Hold;
  end;
end;

-- AXI domain

rule "axi issues an access"
  !axi_reset & !core_reset & !outstanding & step != Idle
==>
begin
  next_access(access);
  outstanding := true;
  request_toggle := !request_toggle;
end;

rule "axi samples the acknowledge"
  !axi_reset & !core_reset & acknowledge_copy != acknowledge
==>
begin
  assert outstanding & acknowledge = request_toggle "acknowledge with no access outstanding";
  acknowledge_copy := acknowledge;
  response_copy := response;
end;

rule "axi responds"
  !axi_reset & !core_reset & outstanding & acknowledge_copy = request_toggle
==>
begin
  if response_copy = Okay then
    assert access.performed "OKAY for an access the core never ran";
    advance_software();
  else
    software_idle();
  end;
  outstanding := false;
  undefine access;
  undefine response_copy;
end;

rule "axi sees rst_core_n"
  core_reset & !axi_saw_core_reset
==>
begin
  -- End an outstanding access with SLVERR
  if outstanding then
    software_idle();
  end;
  clear_axi();
  axi_saw_core_reset := true;
end;

procedure assert_axi_reset();
begin
  axi_reset := true;
  if progress != Free then
    core_access.cut := true;
  end;
  clear_axi();
  software_idle();
  core_saw_axi_reset := false;
end;

rule "rst_axi_n asserted"
  !axi_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  assert_axi_reset();
end;

rule "rst_axi_n released"
  axi_reset & core_saw_axi_reset
==>
begin
  axi_reset := false;
end;

-- Core domain

rule "core samples the request toggle"
  !core_reset & !axi_reset & request_copy != request_toggle
==>
begin
  assert request_copy = acknowledge "request toggled again before its acknowledge";
  request_copy := request_toggle;
end;

rule "core takes the access"
  !core_reset & !axi_reset & progress = Free & request_copy != acknowledge
==>
begin
  assert outstanding & !access.taken "core runs an access nobody issued";
  access.taken := true;
  core_access := access;
  undefine response;
  progress := Started;
end;

rule "core completes the access"
  !core_reset & progress = Started & !(axi_reset & !core_saw_axi_reset)
==>
begin
  perform(core_access);

  -- Drop the response of an access cut off by rst_axi_n
  if orphan then
    orphan := false;
  else
    assert !core_access.cut "acknowledge for an access from before rst_axi_n";
    access.performed := true;
    acknowledge := !acknowledge;
  end;
  progress := Free;
  undefine core_access;
end;

-- Each domain acts on the other's reset in the edge in which it first sees it,
-- ahead of any toggle compare, so toggle rules wait for that reaction.
rule "core sees rst_axi_n"
  axi_reset & !core_saw_axi_reset
==>
begin
  request_copy := false;
  acknowledge := false;
  if progress != Free then
    orphan := true;
  end;
  core_saw_axi_reset := true;
end;

procedure assert_core_reset();
begin
  core_reset := true;
  clear_core();
  axi_saw_core_reset := false;
end;

rule "rst_core_n asserted"
  !core_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  assert_core_reset();
end;

rule "both resets asserted"
  !core_reset & !axi_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  assert_axi_reset();
  assert_core_reset();
end;

rule "rst_core_n released"
  core_reset & axi_saw_core_reset
==>
begin
  core_reset := false;
end;

-- Properties

invariant "a stale context keeps its request until a refresh"
  forall c: context_t do
    (contexts[c].stale_seen & !contexts[c].in_sync & !held(c)) -> contexts[c].request
  endforall;

invariant "an acknowledge answers only the outstanding access"
  (!axi_reset & !core_reset & !outstanding) -> acknowledge_copy = request_toggle;

invariant "the core runs only the outstanding access"
  (progress != Free & !orphan) -> (outstanding | (axi_reset & !core_saw_axi_reset));

liveness "every context returns to service and every access completes"
  class_valid
  & forall c: context_t do contexts[c].in_sync endforall
  & !outstanding & step = Idle;

cover "an access waits behind one cut off by rst_axi_n"
  orphan & outstanding;

cover "a lane commit is refused"
  step = Lane & outstanding & acknowledge_copy = request_toggle
  & response_copy = SlaveError;

cover "a stale context is requested"
  resync_full & !contexts[resync_context].in_sync;

cover "a normal cell is sent with an installed template"
  class_valid
  & exists c: context_t do
      contexts[c].chain = Chained & contexts[c].lane_writer = Software
    endexists;

cover "a hold outlives rst_axi_n"
  axi_reset & hold_valid;
