-- ============================================================================
-- bank_rmw.m    Grid bank pair read-modify-write pipeline
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  ENGINES    : 2;
  CELLS      : 2;
  WORD       : 3;
  ADDEND_MAX : 2;

type
  engine_t  : 0..ENGINES-1;
  cell_t    : 0..CELLS-1;
  parity_t  : 0..1;
  address_t : 0..2*CELLS-1;
  word_t    : 0..WORD-1;
  addend_t  : 1..ADDEND_MAX;
  owner_t   : enum { IDLE, UPDATE, SLICE };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  memory       : array [address_t] of word_t;
  reference    : array [address_t] of word_t;
  splat_parity : parity_t;

  -- update request registers at the bank section
  update_request : array [engine_t] of record
    valid  : boolean;
    cell   : cell_t;
    addend : addend_t;
  end;
  last_flush_sent : array [engine_t] of boolean;
  passed_over     : array [engine_t] of boolean;
  round_robin     : engine_t;

  slice_request : record
    valid : boolean;
    cell  : cell_t;
  end;

  -- update whose read was issued in the previous cycle
  write_stage : record
    valid   : boolean;
    address : address_t;
    addend  : addend_t;
    engine  : engine_t;
  end;

  -- port B output, valid in the cycle after the read
  port_b : record
    owner   : owner_t;
    address : address_t;
    data    : word_t;
  end;

  -- address written in the previous cycle, for coverage only
  previous_write : record
    valid   : boolean;
    address : address_t;
  end;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function address_of(parity : parity_t; cell : cell_t) : address_t;
begin
  return parity * CELLS + cell;
end;

function splat_done(e : engine_t) : boolean;
begin
  return last_flush_sent[e]
       & !update_request[e].valid
       & !(write_stage.valid & write_stage.engine = e);
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate "grid initialised"
begin
  for a : address_t do
    memory[a] := 0;
    reference[a] := 0;
  end;
  splat_parity := 0;

  for e : engine_t do
    undefine update_request[e];
    update_request[e].valid := false;
    last_flush_sent[e] := false;
    undefine passed_over[e];
  end;
  round_robin := 0;

  undefine slice_request;
  slice_request.valid := false;

  undefine write_stage;
  write_stage.valid := false;

  undefine port_b;
  port_b.owner := IDLE;

  undefine previous_write;
  previous_write.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Engines and slice fetches
-- ----------------------------------------------------------------------------

ruleset e : engine_t; c : cell_t; a : addend_t do
  rule "engine presents update"
    !update_request[e].valid & !last_flush_sent[e]
  ==>
  begin
    update_request[e].valid := true;
    update_request[e].cell := c;
    update_request[e].addend := a;
    passed_over[e] := false;
  end;
end;

ruleset e : engine_t do
  rule "engine sends last flush"
    !last_flush_sent[e]
  ==>
  begin
    last_flush_sent[e] := true;
  end;
end;

-- Slice fetches address the slice buffer only, which the parity bit of the
-- address keeps apart from the splat buffer.
ruleset c : cell_t do
  rule "slice fetch"
    !slice_request.valid
  ==>
  begin
    slice_request.valid := true;
    slice_request.cell := c;
  end;
end;

-- ----------------------------------------------------------------------------
-- Frame boundary
-- ----------------------------------------------------------------------------

-- The blur's first read may follow splat-done in the next cycle, so the swap
-- is taken as soon as every engine's flushes have been acknowledged.
rule "splat-done and buffer swap"
  forall e : engine_t do splat_done(e) end
  & !slice_request.valid & port_b.owner != SLICE
==>
begin
  splat_parity := 1 - splat_parity;
  for c : cell_t do
    memory[address_of(splat_parity, c)] := 0;
    reference[address_of(splat_parity, c)] := 0;
  end;
  for e : engine_t do
    last_flush_sent[e] := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

rule "core clock"
  true
==>
var
  granted      : boolean;
  winner       : engine_t;
  fold         : boolean;
  grant_addr   : address_t;
  read_owner   : owner_t;
  read_addr    : address_t;
  write_value  : word_t;
  next_port_b_data : word_t;
begin
  -- arbitration
  granted := false;
  fold := false;
  read_owner := IDLE;
  if slice_request.valid then
    read_owner := SLICE;
    read_addr := address_of(1 - splat_parity, slice_request.cell);
  elsif update_request[round_robin].valid then
    granted := true;
    winner := round_robin;
  elsif update_request[1 - round_robin].valid then
    granted := true;
    winner := 1 - round_robin;
  end;

  -- fold or read
  if granted then
    grant_addr := address_of(splat_parity, update_request[winner].cell);
    if write_stage.valid & write_stage.address = grant_addr then
      fold := true;
      cover "fold into the write" true;
    else
      read_owner := UPDATE;
      read_addr := grant_addr;
      if previous_write.valid & previous_write.address = grant_addr then
        cover "read of the cell written in the previous cycle" true;
      end;
    end;
  end;

  -- waiting bound
  for e : engine_t do
    if update_request[e].valid & !slice_request.valid & !(granted & winner = e) then
      assert !passed_over[e] "update passed over twice";
      passed_over[e] := true;
    end;
  end;

  -- macro rule
  if write_stage.valid & read_owner != IDLE then
    assert read_addr != write_stage.address "read meets write on one address";
  end;

  -- slice response
  if port_b.owner = SLICE then
    assert port_b.data = reference[port_b.address] "slice read misses a committed update";
    cover "slice read after the swap" port_b.data != 0;
  end;

  -- port B read, taken before this cycle's write
  if read_owner != IDLE then
    next_port_b_data := memory[read_addr];
  end;

  -- write through port A
  if write_stage.valid then
    assert port_b.owner = UPDATE & port_b.address = write_stage.address "write without its read";
    write_value := (port_b.data + write_stage.addend) % WORD;
    if fold then
      write_value := (write_value + update_request[winner].addend) % WORD;
    end;
    memory[write_stage.address] := write_value;
  end;

  -- reference sum
  if granted then
    reference[grant_addr] := (reference[grant_addr] + update_request[winner].addend) % WORD;
  end;

  -- pipeline advance
  if write_stage.valid then
    previous_write.valid := true;
    previous_write.address := write_stage.address;
  else
    undefine previous_write;
    previous_write.valid := false;
  end;

  if read_owner = UPDATE then
    write_stage.valid := true;
    write_stage.address := read_addr;
    write_stage.addend := update_request[winner].addend;
    write_stage.engine := winner;
  else
    undefine write_stage;
    write_stage.valid := false;
  end;

  if read_owner = IDLE then
    undefine port_b;
    port_b.owner := IDLE;
  else
    port_b.owner := read_owner;
    port_b.address := read_addr;
    port_b.data := next_port_b_data;
  end;

  if slice_request.valid then
    undefine slice_request;
    slice_request.valid := false;
  end;

  if granted then
    undefine update_request[winner];
    update_request[winner].valid := false;
    undefine passed_over[winner];
    round_robin := 1 - winner;
  end;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "memory equals reference outside the write stage"
  forall a : address_t do
    (write_stage.valid & write_stage.address = a)
      | memory[a] = reference[a]
  end;

invariant "write stage completes the reference"
  write_stage.valid ->
    (memory[write_stage.address] + write_stage.addend) % WORD
      = reference[write_stage.address];

invariant "slice buffer is never written"
  !(write_stage.valid & write_stage.address / CELLS != splat_parity);

liveness "every request served and the pipeline empty"
  !slice_request.valid & !write_stage.valid
  & forall e : engine_t do !update_request[e].valid end;
