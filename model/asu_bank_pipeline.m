-- Lorne-ASU bank pipeline model

const
  WQ_DEPTH: 2;
  ADDRESSES: 2;
  VERSIONS: 5;
  NONE: ADDRESSES;

type
  address_t: 0..ADDRESSES-1;
  choice_t: 0..ADDRESSES;
  version_t: 0..VERSIONS-1;
  credit_t: 0..WQ_DEPTH;
  fill_t: 0..WQ_DEPTH;

  planes_t: record
    address: address_t;
    version: version_t;
  end;

  write_t: record
    valid: boolean;
    address: address_t;
    planes: planes_t;
  end;

  read_t: record
    valid: boolean;
    address: address_t;
    expected: planes_t;
  end;

  lookup_t: record
    valid: boolean;
    expected: planes_t;
    forwarded: boolean;
    forward_planes: planes_t;
    sram_planes: planes_t;
  end;

var
  -- hub
  setup_full: boolean;
  setup_address: address_t;
  hub_credits: credit_t;
  hub_started: boolean;
  hub_write: write_t;
  hub_request: read_t;
  hub_return_credit: boolean;
  newest: array [address_t] of planes_t;

  -- bank
  bank_write: write_t;
  bank_request: read_t;
  queue: array [0..WQ_DEPTH-1] of planes_t;
  queue_address: array [0..WQ_DEPTH-1] of address_t;
  queue_count: fill_t;
  lookup: lookup_t;
  return_valid: boolean;
  return_planes: planes_t;
  owed: 0..WQ_DEPTH;
  return_credit: boolean;
  sram: array [address_t] of planes_t;


function next_planes(address: address_t): planes_t;
var planes: planes_t;
begin
  planes.address := address;
  if address = 0 then
    planes.version := (newest[address].version + 1) % VERSIONS;
  else
    planes.version := 0;
  end;
  return planes;
end;

procedure clear_write(var station: write_t);
begin
  undefine station;
  station.valid := false;
end;

procedure clear_read(var station: read_t);
begin
  undefine station;
  station.valid := false;
end;


-- One rule is one clock edge. Every register takes its next value from the
-- state before the edge, so the body reads old values first and writes last.

ruleset setup_in: choice_t; grant_in: choice_t do
  rule "clock"
    (setup_in = NONE | !setup_full | hub_credits > 0)
    & (grant_in = NONE | (hub_started & !setup_full))
  ==>
  var issue: boolean;
      drain: boolean;
      forwarded: boolean;
      forward_planes: planes_t;
      next_queue: array [0..WQ_DEPTH-1] of planes_t;
      next_address: array [0..WQ_DEPTH-1] of address_t;
      next_count: fill_t;
      next_lookup: lookup_t;
      next_request: read_t;
      next_write: write_t;
      next_newest: array [address_t] of planes_t;
  begin
    -- hub write issue
    issue := setup_full & hub_credits > 0;
    next_newest := newest;
    clear_write(next_write);
    if issue then
      next_write.valid := true;
      next_write.address := setup_address;
      next_write.planes := next_planes(setup_address);
      next_newest[setup_address] := next_write.planes;
    end;

    -- hub grant, which sees a write issued at the same edge
    clear_read(next_request);
    if grant_in != NONE then
      next_request.valid := true;
      next_request.address := grant_in;
      next_request.expected := next_newest[grant_in];
    end;

    -- bank forwarding, newest match first
    undefine next_lookup;
    next_lookup.valid := false;
    if bank_request.valid then
      forwarded := false;
      undefine forward_planes;
      if bank_write.valid & bank_write.address = bank_request.address then
        forwarded := true;
        forward_planes := bank_write.planes;
      else
        for i: 0..WQ_DEPTH-1 do
          if i < queue_count then
            if queue_address[i] = bank_request.address then
              forwarded := true;
              forward_planes := queue[i];
            end;
          end;
        end;
      end;
      next_lookup.valid := true;
      next_lookup.expected := bank_request.expected;
      next_lookup.forwarded := forwarded;
      if forwarded then
        next_lookup.forward_planes := forward_planes;
      end;
      next_lookup.sram_planes := sram[bank_request.address];
    end;

    -- bank holding queue, drain only in a cycle with no read
    drain := queue_count > 0 & !bank_request.valid;
    undefine next_queue;
    undefine next_address;
    next_count := 0;
    for i: 0..WQ_DEPTH-1 do
      if i < queue_count & !(drain & i = 0) then
        next_queue[next_count] := queue[i];
        next_address[next_count] := queue_address[i];
        next_count := next_count + 1;
      end;
    end;
    if bank_write.valid then
      assert next_count < WQ_DEPTH "holding queue overflow";
      next_queue[next_count] := bank_write.planes;
      next_address[next_count] := bank_write.address;
      next_count := next_count + 1;
    end;

    -- return station
    if lookup.valid then
      return_valid := true;
      if lookup.forwarded then
        return_planes := lookup.forward_planes;
      else
        return_planes := lookup.sram_planes;
      end;
      assert return_planes = lookup.expected "read returns stale planes";
    else
      return_valid := false;
      undefine return_planes;
    end;

    -- credits
    if hub_return_credit then
      hub_started := true;
    end;
    hub_credits := hub_credits + (hub_return_credit ? 1 : 0) - (issue ? 1 : 0);
    hub_return_credit := return_credit;
    return_credit := owed > 0;
    owed := owed - (owed > 0 ? 1 : 0) + (drain ? 1 : 0);

    -- SRAM write on drain
    if drain then
      sram[queue_address[0]] := queue[0];
    end;

    -- register loads
    lookup := next_lookup;
    queue := next_queue;
    queue_address := next_address;
    queue_count := next_count;
    bank_request := hub_request;
    bank_write := hub_write;
    hub_request := next_request;
    hub_write := next_write;
    newest := next_newest;

    -- setup station
    if issue then
      setup_full := false;
      undefine setup_address;
    end;
    if setup_in != NONE then
      setup_full := true;
      setup_address := setup_in;
    end;
  end;
end;


startstate
begin
  setup_full := false;
  hub_credits := 0;
  hub_started := false;
  clear_write(hub_write);
  clear_read(hub_request);
  hub_return_credit := false;
  clear_write(bank_write);
  clear_read(bank_request);
  queue_count := 0;
  lookup.valid := false;
  return_valid := false;
  owed := WQ_DEPTH;
  return_credit := false;
  for a: address_t do
    newest[a].address := a;
    newest[a].version := 0;
    sram[a] := newest[a];
  end;
end;


-- Checks

invariant "credits conserved"
  hub_credits + (hub_return_credit ? 1 : 0) + (return_credit ? 1 : 0) + owed
  + queue_count + (bank_write.valid ? 1 : 0) + (hub_write.valid ? 1 : 0) = WQ_DEPTH;

liveness "setup write always issues"
  !setup_full;
