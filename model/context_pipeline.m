-- Context pipeline

const
  CONTEXTS: 2;
  LANES: 2;
  SEQUENCES: 2;

type
  context_t: scalarset(CONTEXTS);
  lane_t: 0..LANES-1;
  sequence_t: 0..SEQUENCES-1;

  phase_t: enum {ReadCycle, WriteCycle};
  kind_t: enum {Normal, Refresh, StateRead, StateWrite, TemplateRead, HoldSet, HoldRelease};

  -- The state word has two byte lanes for the strobes: the expected
  -- sequence and one attribute bit standing for length, class and flags.
  state_t: record
    sequence: sequence_t;
    attribute: boolean;
  end;

  template_t: array[lane_t] of boolean;

  forward_t: record
    valid: boolean;
    context: context_t;
    state: state_t;
    template: template_t;
  end;

  -- Fields from expect_sent on are the reference's outcome, set at issue.
  operation_t: record
    kind: kind_t;
    context: context_t;
    sequence: sequence_t;
    data: state_t;
    strobe_sequence: boolean;
    strobe_attribute: boolean;
    lane: lane_t;
    state_read: state_t;
    template_read: template_t;
    new_state: state_t;
    new_template: template_t;
    writes_state: boolean;
    writes_template: boolean;
    expect_sent: boolean;
    expect_state: state_t;
    expect_template: template_t;
  end;

  commit_t: record
    valid: boolean;
    context: context_t;
    lane: lane_t;
    data: boolean;
  end;

var
  -- Tables
  state_sram: array[context_t] of state_t;
  template_sram: array[context_t] of template_t;
  in_sync: array[context_t] of boolean;
  hold_valid: boolean;
  hold_context: context_t;

  -- SRAM outputs, valid only in the cycle after a read
  state_returned: boolean;
  state_rdata: state_t;
  template_returned: boolean;
  template_rdata: template_t;

  -- Pipeline
  phase: phase_t;
  stall: boolean;
  young: operation_t;
  old: operation_t;
  young_valid: boolean;
  old_valid: boolean;
  state_forward: forward_t;
  template_forward: forward_t;
  staging: commit_t;

  -- AXI slot request, one access at a time
  axi_busy: boolean;
  axi_waiting: boolean;
  axi_operation: operation_t;

  -- Reference, one operation at a time in slot order
  reference_state: array[context_t] of state_t;
  reference_template: array[context_t] of template_t;
  reference_in_sync: array[context_t] of boolean;
  reference_hold_valid: boolean;
  reference_hold_context: context_t;

function held(c: context_t): boolean;
begin
  return hold_valid & hold_context = c;
end;

function reference_held(c: context_t): boolean;
begin
  return reference_hold_valid & reference_hold_context = c;
end;

function reads_state(operation: operation_t): boolean;
begin
  return operation.kind = Normal | operation.kind = StateRead | operation.kind = StateWrite;
end;

function reads_template(operation: operation_t): boolean;
begin
  return operation.kind = Normal | operation.kind = TemplateRead;
end;

-- Apply an operation to the reference at issue
procedure reference_apply(var operation: operation_t);
var
  c: context_t;
begin
  if operation.kind != HoldRelease then
    c := operation.context;
  end;
  operation.expect_sent := false;
  switch operation.kind
  case Normal:
    if !reference_held(c) & reference_in_sync[c] then
      if operation.sequence = reference_state[c].sequence then
        reference_state[c].sequence := (operation.sequence + 1) % SEQUENCES;
        operation.expect_sent := true;
        operation.expect_template := reference_template[c];
      else
        reference_in_sync[c] := false;
      end;
    end;
    operation.expect_state := reference_state[c];
  case Refresh:
    if !reference_held(c) then
      reference_state[c].sequence := (operation.sequence + 1) % SEQUENCES;
      reference_state[c].attribute := operation.data.attribute;
      for l: lane_t do
        reference_template[c][l] := operation.data.attribute;
      end;
      reference_in_sync[c] := true;
      operation.expect_sent := true;
    end;
    operation.expect_state := reference_state[c];
    operation.expect_template := reference_template[c];
  case StateRead:
    operation.expect_state := reference_state[c];
  case StateWrite:
    if reference_held(c) then
      if operation.strobe_sequence then
        reference_state[c].sequence := operation.data.sequence;
      end;
      if operation.strobe_attribute then
        reference_state[c].attribute := operation.data.attribute;
      end;
      operation.expect_sent := true;
    end;
    operation.expect_state := reference_state[c];
  case TemplateRead:
    operation.expect_template := reference_template[c];
  case HoldSet:
    reference_hold_valid := true;
    reference_hold_context := c;
    reference_in_sync[c] := false;
  case HoldRelease:
    if reference_hold_valid then
      reference_in_sync[reference_hold_context] := true;
      reference_hold_valid := false;
      undefine reference_hold_context;
    end;
  end;
end;

-- Sequence check and AXI slot work, with one-behind forwarding
procedure check(var operation: operation_t);
var
  c: context_t;
  state: state_t;
  template: template_t;
begin
  if operation.kind != HoldRelease then
    c := operation.context;
  end;
  operation.writes_state := false;
  operation.writes_template := false;

  -- Forward from the slot ahead
  if reads_state(operation) then
    if state_forward.valid & state_forward.context = c then
      state := state_forward.state;
    else
      state := operation.state_read;
    end;
  end;
  if reads_template(operation) then
    if template_forward.valid & template_forward.context = c then
      template := template_forward.template;
    else
      template := operation.template_read;
    end;
  end;

  switch operation.kind
  case Normal:
    if !held(c) & in_sync[c] then
      if operation.sequence = state.sequence then
        assert operation.expect_sent "cell accepted that the reference drops";
        assert template = operation.expect_template "cell sent with a stale template";
        operation.new_state := state;
        operation.new_state.sequence := (operation.sequence + 1) % SEQUENCES;
        operation.writes_state := true;
      else
        in_sync[c] := false;
        assert !operation.expect_sent "cell dropped that the reference accepts";
      end;
    else
      assert !operation.expect_sent "cell dropped that the reference accepts";
    end;
  case Refresh:
    if !held(c) then
      operation.new_state.sequence := (operation.sequence + 1) % SEQUENCES;
      operation.new_state.attribute := operation.data.attribute;
      for l: lane_t do
        operation.new_template[l] := operation.data.attribute;
      end;
      operation.writes_state := true;
      operation.writes_template := true;
      in_sync[c] := true;
    end;
    assert operation.writes_state = operation.expect_sent "refresh outcome differs from the reference";
  case StateRead:
    assert state = operation.expect_state "state read returns a stale word";
  case StateWrite:
    if held(c) then
      operation.new_state := state;
      if operation.strobe_sequence then
        operation.new_state.sequence := operation.data.sequence;
      end;
      if operation.strobe_attribute then
        operation.new_state.attribute := operation.data.attribute;
      end;
      operation.writes_state := true;
    end;
    assert operation.writes_state = operation.expect_sent "state write outcome differs from the reference";
  case TemplateRead:
    assert template[operation.lane] = operation.expect_template[operation.lane] "template read returns a stale lane";
  case HoldSet:
    hold_valid := true;
    hold_context := c;
    in_sync[c] := false;
  case HoldRelease:
    if hold_valid then
      in_sync[hold_context] := true;
      hold_valid := false;
      undefine hold_context;
    end;
  end;

  if operation.writes_state then
    assert operation.new_state = operation.expect_state "state written differs from the reference";
  end;
  if operation.writes_template then
    assert operation.new_template = operation.expect_template "template written differs from the reference";
  end;

  -- The forwarding registers serve the next slot only, because lane commits
  -- change the template SRAM between slots.
  if operation.writes_state then
    state_forward.valid := true;
    state_forward.context := c;
    state_forward.state := operation.new_state;
  else
    undefine state_forward;
    state_forward.valid := false;
  end;
  if operation.writes_template then
    template_forward.valid := true;
    template_forward.context := c;
    template_forward.template := operation.new_template;
  else
    undefine template_forward;
    template_forward.valid := false;
  end;

  -- Drop what the write cycle ignores
  undefine operation.sequence;
  undefine operation.data;
  undefine operation.strobe_sequence;
  undefine operation.strobe_attribute;
  undefine operation.lane;
  undefine operation.state_read;
  undefine operation.template_read;
  undefine operation.expect_sent;
  undefine operation.expect_state;
  undefine operation.expect_template;
end;

procedure finish(operation: operation_t);
begin
  if operation.kind != Normal & operation.kind != Refresh then
    axi_busy := false;
  end;
end;

procedure clear_forwarding();
begin
  undefine state_forward;
  state_forward.valid := false;
  undefine template_forward;
  template_forward.valid := false;
end;

-- One clk_core cycle
procedure clock(incoming_valid: boolean; incoming: operation_t; next_stall: boolean);
var
  state_reads: 0..2;
  state_writes: 0..2;
  template_reads: 0..2;
  template_writes: 0..2;
  read_context: context_t;
  read_state: boolean;
  read_template: boolean;
  write_cycle: boolean;
begin
  state_reads := 0;
  state_writes := 0;
  template_reads := 0;
  template_writes := 0;
  read_state := false;
  read_template := false;
  write_cycle := phase = WriteCycle;

  -- Capture SRAM data in the cycle after the read, stall or not, because the
  -- macro output is undefined from the next cycle on.
  if state_returned then
    young.state_read := state_rdata;
  end;
  if template_returned then
    young.template_read := template_rdata;
  end;

  if !stall & phase = ReadCycle then
    -- Check the older slot
    if old_valid then
      check(old);
    else
      clear_forwarding();
    end;

    -- Issue the new slot and its reads
    young_valid := incoming_valid;
    if incoming_valid then
      young := incoming;
      reference_apply(young);
      if reads_state(young) then
        read_context := young.context;
        read_state := true;
        state_reads := state_reads + 1;
      end;
      if reads_template(young) then
        read_context := young.context;
        read_template := true;
        template_reads := template_reads + 1;
      end;
    else
      undefine young;
    end;
    phase := WriteCycle;

  elsif !stall & phase = WriteCycle then
    -- Write the results of the older slot
    if old_valid then
      if old.writes_state then
        state_sram[old.context] := old.new_state;
        state_writes := state_writes + 1;
      end;
      if old.writes_template then
        template_sram[old.context] := old.new_template;
        template_writes := template_writes + 1;
      end;
      finish(old);
    end;

    -- Move the younger slot on
    old_valid := young_valid;
    old := young;
    young_valid := false;
    undefine young;
    phase := ReadCycle;
  end;

  -- Commit a staged lane in a free write cycle
  if staging.valid & write_cycle & template_writes = 0 then
    if held(staging.context) then
      template_sram[staging.context][staging.lane] := staging.data;
      template_writes := template_writes + 1;
    end;
    if reference_held(staging.context) then
      reference_template[staging.context][staging.lane] := staging.data;
    end;
    undefine staging;
    staging.valid := false;
    axi_busy := false;
  end;

  assert state_reads + state_writes <= 1 "state SRAM asked to read and write in one cycle";
  assert template_reads + template_writes <= 1 "template SRAM asked to read and write in one cycle";

  -- Drive the SRAM outputs for the next cycle
  state_returned := read_state;
  if read_state then
    state_rdata := state_sram[read_context];
  else
    undefine state_rdata;
  end;
  template_returned := read_template;
  if read_template then
    template_rdata := template_sram[read_context];
  else
    undefine template_rdata;
  end;

  stall := next_stall;
end;

-- Power up with every context out of sync
startstate "power up"
begin
  for c: context_t do
    state_sram[c].sequence := 0;
    state_sram[c].attribute := false;
    for l: lane_t do
      template_sram[c][l] := false;
    end;
    in_sync[c] := false;
  end;
  hold_valid := false;
  undefine hold_context;
  state_returned := false;
  undefine state_rdata;
  template_returned := false;
  undefine template_rdata;
  phase := ReadCycle;
  stall := false;
  young_valid := false;
  old_valid := false;
  undefine young;
  undefine old;
  clear_forwarding();
  undefine staging;
  staging.valid := false;
  axi_busy := false;
  axi_waiting := false;
  undefine axi_operation;
  reference_state := state_sram;
  reference_template := template_sram;
  reference_in_sync := in_sync;
  reference_hold_valid := false;
  undefine reference_hold_context;
end;

-- Clock, with a cell, an AXI slot or nothing at the slot boundary

ruleset next_stall: boolean do
  rule "clock, no new slot"
    !(phase = ReadCycle & !stall & axi_waiting)
  ==>
  var
    nothing: operation_t;
  begin
    undefine nothing;
    clock(false, nothing, next_stall);
  end;

  rule "clock, AXI slot"
    phase = ReadCycle & !stall & axi_waiting
  ==>
  begin
    axi_waiting := false;
    clock(true, axi_operation, next_stall);
    undefine axi_operation;
  end;
end;

ruleset next_stall: boolean; c: context_t; sequence: sequence_t do
  rule "clock, normal cell"
    phase = ReadCycle & !stall & !axi_waiting
  ==>
  var
    cell: operation_t;
  begin
    undefine cell;
    cell.kind := Normal;
    cell.context := c;
    cell.sequence := sequence;
    clock(true, cell, next_stall);
  end;
end;

ruleset next_stall: boolean; c: context_t; sequence: sequence_t; header: boolean do
  rule "clock, refresh cell"
    phase = ReadCycle & !stall & !axi_waiting
  ==>
  var
    cell: operation_t;
  begin
    undefine cell;
    cell.kind := Refresh;
    cell.context := c;
    cell.sequence := sequence;
    cell.data.attribute := header;
    clock(true, cell, next_stall);
  end;
end;

-- AXI requests

ruleset c: context_t do
  rule "axi state read"
    !axi_busy
  ==>
  begin
    undefine axi_operation;
    axi_operation.kind := StateRead;
    axi_operation.context := c;
    axi_busy := true;
    axi_waiting := true;
  end;

  rule "axi hold set"
    !axi_busy
  ==>
  begin
    undefine axi_operation;
    axi_operation.kind := HoldSet;
    axi_operation.context := c;
    axi_busy := true;
    axi_waiting := true;
  end;
end;

rule "axi hold release"
  !axi_busy
==>
begin
  undefine axi_operation;
  axi_operation.kind := HoldRelease;
  axi_busy := true;
  axi_waiting := true;
end;

ruleset c: context_t; sequence: sequence_t; attribute: boolean; strobe: 1..3 do
  rule "axi state write"
    !axi_busy
  ==>
  begin
    undefine axi_operation;
    axi_operation.kind := StateWrite;
    axi_operation.context := c;
    axi_operation.data.sequence := sequence;
    axi_operation.data.attribute := attribute;
    axi_operation.strobe_sequence := strobe != 2;
    axi_operation.strobe_attribute := strobe != 1;
    axi_busy := true;
    axi_waiting := true;
  end;
end;

ruleset c: context_t; l: lane_t do
  rule "axi template read"
    !axi_busy
  ==>
  begin
    undefine axi_operation;
    axi_operation.kind := TemplateRead;
    axi_operation.context := c;
    axi_operation.lane := l;
    axi_busy := true;
    axi_waiting := true;
  end;
end;

ruleset c: context_t; l: lane_t; data: boolean do
  rule "axi template lane commit"
    !axi_busy
  ==>
  begin
    staging.valid := true;
    staging.context := c;
    staging.lane := l;
    staging.data := data;
    axi_busy := true;
  end;
end;

-- Properties

invariant "an idle pipeline holds the reference tables"
  (!young_valid & !old_valid & !staging.valid & !axi_waiting)
  -> (state_sram = reference_state
      & template_sram = reference_template
      & in_sync = reference_in_sync
      & hold_valid = reference_hold_valid
      & (!hold_valid | hold_context = reference_hold_context));

cover "a cell takes the state of the cell ahead"
  !stall & phase = ReadCycle & old_valid & old.kind = Normal
  & state_forward.valid & state_forward.context = old.context;

cover "a cell takes the template of the refresh ahead"
  !stall & phase = ReadCycle & old_valid & old.kind = Normal
  & template_forward.valid & template_forward.context = old.context;

cover "SRAM data returns in a stalled cycle"
  stall & state_returned;

cover "a template read takes the refresh ahead"
  !stall & phase = ReadCycle & old_valid & old.kind = TemplateRead
  & template_forward.valid & template_forward.context = old.context;

cover "a lane commit waits in a stall"
  staging.valid & stall;
