-- Lorne-ASU message model

const
  SLOTS: 3;
  WARPS: 2;
  QUADS: 2;
  SETUP_DEPTH: 2;
  WQ_DEPTH: 1;

type
  -- Positions and slots count from the tail, so the ring has no rotated copies.
  position_t: 0..SLOTS;
  slot_t: 0..SLOTS-1;
  warp_t: scalarset(WARPS);
  quad_t: 0..QUADS-1;
  -- one instance in flight and one in the launch station
  instance_count_t: 0..2;

  launch_entry_t: record
    pass: boolean;
    warp: warp_t;
    valid: array [quad_t] of boolean;
    position: array [quad_t] of position_t;
  end;

  read_entry_t: record
    warp: warp_t;
    expected: array [quad_t] of position_t;
    ahead: 0..SETUP_DEPTH;
    tagged: boolean;
  end;

  quads_t: record
    valid: array [quad_t] of boolean;
    position: array [quad_t] of position_t;
  end;

  descriptor_t: record
    read: read_entry_t;
    quads: quads_t;
    granted: array [quad_t] of boolean;
  end;

  warp_record_t: record
    in_flight: boolean;
    first: position_t;
    quads: quads_t;
  end;

var
  -- slot ring
  has_origin: boolean;
  open_count: 0..SLOTS;
  reached: position_t;
  data: array [slot_t] of position_t;

  -- input stations
  setup_station: array [0..SETUP_DEPTH-1] of position_t;
  setup_count: 0..SETUP_DEPTH;
  launch_full: boolean;
  launch_station: launch_entry_t;
  read_full: boolean;
  read_station: read_entry_t;

  -- warp table and recorded retires
  warps: array [warp_t] of warp_record_t;
  recorded: array [warp_t] of instance_count_t;

  -- read path
  descriptor_full: boolean;
  descriptor: descriptor_t;
  kept_warp: warp_t;
  kept: quads_t;
  write_credit: 0..WQ_DEPTH;

  -- environment
  next_new: 0..SLOTS+1;
  live: array [warp_t] of instance_count_t;


function slot_of(position: position_t): slot_t;
begin
  return position % SLOTS;
end;

function map_slot(slot: slot_t): position_t;
begin
  return reached + (slot - reached % SLOTS + SLOTS) % SLOTS;
end;

function head_waits_for_slot(): boolean;
begin
  return setup_count > 0 & has_origin & open_count = SLOTS
         & slot_of(setup_station[0]) = open_count % SLOTS;
end;

function holds_update(i: 0..SETUP_DEPTH-1): boolean;
begin
  return i < setup_count & has_origin & slot_of(setup_station[i]) < open_count;
end;

-- Keep every update in the station ahead of reads, not only one waiting for
-- its credit, because rules here fire in any order and a head with a credit
-- need not leave before a read is granted.
function bank_blocked(): boolean;
begin
  if head_waits_for_slot() then
    return false;
  end;
  return (setup_count > 0 & write_credit = 0)
         | exists i: 0..SETUP_DEPTH-1 do holds_update(i) end;
end;

function tail_written(): boolean;
begin
  return open_count < SLOTS
         & exists i: 0..SETUP_DEPTH-1 do i < setup_count & slot_of(setup_station[i]) = 0 end;
end;

function launch_waits(warp: warp_t): boolean;
begin
  return launch_full & !launch_station.pass & launch_station.warp = warp;
end;

function instances(warp: warp_t): instance_count_t;
begin
  return (warps[warp].in_flight ? 1 : 0) + (launch_waits(warp) ? 1 : 0);
end;

function tail_named(): boolean;
begin
  return exists w: warp_t do warps[w].in_flight & warps[w].first = 0 end;
end;

function reads_pending(warp: warp_t): boolean;
begin
  return (read_full & read_station.warp = warp
          & !(read_station.tagged & launch_waits(warp)))
         | (descriptor_full & descriptor.read.warp = warp);
end;

function expected_quads(warp: warp_t): quads_t;
var quads: quads_t;
begin
  if launch_waits(warp) then
    quads.valid := launch_station.valid;
    quads.position := launch_station.position;
  else
    quads := warps[warp].quads;
  end;
  return quads;
end;

function merged_into(quads: quads_t; q: quad_t; m: quad_t): boolean;
begin
  return quads.valid[q] & quads.valid[m] & quads.position[m] = quads.position[q]
         & !exists p: quad_t do p < q & quads.valid[p] & quads.position[p] = quads.position[q] end;
end;

procedure lower(var position: position_t);
begin
  if !isundefined(position) then
    assert position > 0 "position freed while still named";
    position := position - 1;
  end;
end;


-- Setup unit

-- Send a new primitive only while no other waits in the station. Two of them
-- never share the station when a primitive has more attributes than the station
-- has entries.
rule "setup sends new primitive"
  setup_count < SETUP_DEPTH & next_new <= SLOTS
  & !exists i: 0..SETUP_DEPTH-1 do i < setup_count & setup_station[i] >= open_count end
==>
begin
  setup_station[setup_count] := next_new;
  setup_count := setup_count + 1;
  next_new := next_new + 1;
end;

-- Update only the newest SLOTS-1 primitives. With every slot open, a write to
-- an older one is taken as the next primitive.
ruleset age: 0..SLOTS-2 do
  rule "setup sends update"
    setup_count < SETUP_DEPTH & age < next_new
  ==>
  begin
    setup_station[setup_count] := next_new - 1 - age;
    setup_count := setup_count + 1;
  end;
end;


-- Rasterizer

ruleset step: 1..SLOTS-1 do
  rule "rasterizer passes slot"
    !launch_full & next_new > 0
    & (has_origin ? reached : 0) + step < next_new
  ==>
  begin
    undefine launch_station;
    launch_station.pass := true;
    for q: quad_t do
      launch_station.valid[q] := false;
    end;
    launch_station.position[0] := (has_origin ? reached : 0) + step;
    launch_full := true;
  end;
end;

ruleset warp: warp_t; head: 0..SLOTS-1; second: 0..SLOTS do
  rule "rasterizer launches warp"
    !launch_full & next_new > 0
    & (has_origin ? reached : 0) + head < next_new
    & (second = SLOTS | (head <= second & (has_origin ? reached : 0) + second < next_new))
  ==>
  begin
    undefine launch_station;
    launch_station.pass := false;
    launch_station.warp := warp;
    launch_station.valid[0] := true;
    launch_station.position[0] := (has_origin ? reached : 0) + head;
    launch_station.valid[1] := second < SLOTS;
    if second < SLOTS then
      launch_station.position[1] := (has_origin ? reached : 0) + second;
    end;
    launch_full := true;
    live[warp] := live[warp] + 1;
  end;
end;


-- Shader

ruleset warp: warp_t do
  rule "shader reads warp"
    live[warp] > 0 & !read_full
  ==>
  var quads: quads_t;
  begin
    quads := expected_quads(warp);
    undefine read_station;
    read_station.warp := warp;
    for q: quad_t do
      if quads.valid[q] then
        read_station.expected[q] := quads.position[q];
      end;
    end;
    read_station.ahead := setup_count;
    read_station.tagged := launch_waits(warp);
    read_full := true;
  end;

  -- Record the retire in the same step. The retire station never waits, so
  -- holding a retire there only doubles the states. The first retire of an ID
  -- belongs to the warp in flight and the next to its waiting relaunch.
  rule "shader retires warp"
    live[warp] > 0
  ==>
  begin
    if recorded[warp] >= instances(warp) then
      error "retire beyond the warps of its ID";
    end;
    recorded[warp] := recorded[warp] + 1;
    live[warp] := live[warp] - 1;
  end;
end;


-- Hub setup station

rule "setup write leaves station"
  setup_count > 0 & write_credit > 0 & !head_waits_for_slot()
==>
var position: position_t;
    slot: slot_t;
begin
  position := setup_station[0];
  slot := slot_of(position);

  -- classify against the ring
  if !has_origin then
    assert position = 0 "first write is not the origin";
    has_origin := true;
    open_count := 1;
    reached := 0;
  elsif slot = open_count % SLOTS then
    assert position = open_count "write opens the wrong primitive";
    open_count := open_count + 1;
  elsif slot < open_count then
    assert position = slot "update reaches another primitive";
  else
    error "setup write to a slot neither open nor next";
  end;

  -- issue to the bank
  write_credit := write_credit - 1;
  data[slot] := position;

  -- pop and age the reads behind it
  if read_full & read_station.ahead > 0 then
    read_station.ahead := read_station.ahead - 1;
  end;
  if descriptor_full & descriptor.read.ahead > 0 then
    descriptor.read.ahead := descriptor.read.ahead - 1;
  end;
  for i: 0..SETUP_DEPTH-2 do
    if i + 1 < setup_count then
      setup_station[i] := setup_station[i + 1];
    end;
  end;
  undefine setup_station[setup_count - 1];
  setup_count := setup_count - 1;
end;

-- Drain and credit return are one step. The delay between them only stretches
-- the credit wait, which the bank block already covers.
rule "bank drains write"
  write_credit < WQ_DEPTH
==>
begin
  write_credit := write_credit + 1;
end;


-- Hub launch station

rule "launch station takes head"
  launch_full & has_origin
==>
var warp: warp_t;
begin
  -- check the hub mapping
  for q: quad_t do
    if launch_station.valid[q] | q = 0 then
      assert map_slot(slot_of(launch_station.position[q])) = launch_station.position[q]
             "launch maps to another position";
    end;
  end;

  -- take a pass
  if launch_station.pass then
    reached := launch_station.position[0];
    undefine launch_station;
    launch_full := false;
    return;
  end;

  -- hold a launch beyond the head, moving the reached position to quad 0
  if exists q: quad_t do launch_station.valid[q] & launch_station.position[q] >= open_count end then
    reached := launch_station.position[0];
    return;
  end;

  -- hold a relaunch
  warp := launch_station.warp;
  if warps[warp].in_flight then
    return;
  end;

  -- enter the warp table
  warps[warp].in_flight := true;
  warps[warp].first := launch_station.position[0];
  warps[warp].quads.valid := launch_station.valid;
  warps[warp].quads.position := launch_station.position;
  for q: quad_t do
    if launch_station.valid[q] then
      reached := launch_station.position[q];
    end;
  end;

  -- Clear the tag of a read that waited for this launch. A tag left set would
  -- hold the read for a later relaunch of the warp, and the retire would then
  -- no longer count it.
  if read_full & read_station.warp = warp then
    read_station.tagged := false;
  end;
  undefine launch_station;
  launch_full := false;
end;


-- Hub read path

rule "read leaves station"
  read_full & !descriptor_full
  & !(read_station.tagged & launch_waits(read_station.warp))
==>
var warp: warp_t;
begin
  warp := read_station.warp;
  if !warps[warp].in_flight then
    error "read of a warp that is not in flight";
  end;

  -- reuse the kept descriptor or look up the table
  if isundefined(kept_warp) then
    kept_warp := warp;
    kept := warps[warp].quads;
  elsif kept_warp != warp then
    kept_warp := warp;
    kept := warps[warp].quads;
  end;

  for q: quad_t do
    assert kept.valid[q] = !isundefined(read_station.expected[q]) "descriptor covers other quads";
  end;

  undefine descriptor;
  descriptor.read := read_station;
  descriptor.quads := kept;
  for q: quad_t do
    if kept.valid[q] then
      descriptor.granted[q] := false;
    end;
  end;
  descriptor_full := true;
  undefine read_station;
  read_full := false;
end;

ruleset q: quad_t do
  rule "arbiter grants request"
    descriptor_full & descriptor.quads.valid[q] & !descriptor.granted[q]
    & !exists p: quad_t do p < q & merged_into(descriptor.quads, p, q) end
    & !bank_blocked()
  ==>
  var planes: position_t;
  begin
    planes := data[slot_of(descriptor.quads.position[q])];

    -- check the plane set against what each quad of the mask named
    for m: quad_t do
      if merged_into(descriptor.quads, q, m) then
        assert !isundefined(planes) "read returns unwritten planes";
        assert planes = descriptor.read.expected[m] "read returns another primitive";
      end;
    end;

    -- The station may let an update pass while its head waits for a slot.
    for i: 0..SETUP_DEPTH-1 do
      if i < descriptor.read.ahead & !(i = 1 & head_waits_for_slot()) then
        assert setup_station[i] != planes "read overtakes a setup write accepted before it";
      end;
    end;

    descriptor.granted[q] := true;
    for m: quad_t do
      if merged_into(descriptor.quads, q, m) then
        descriptor.granted[m] := true;
      end;
    end;

    -- pop the descriptor when done
    if forall m: quad_t do !descriptor.quads.valid[m] | descriptor.granted[m] end then
      undefine descriptor;
      descriptor_full := false;
    end;
  end;
end;


-- Hub retire and slot release

-- Retires of different warps take effect in any order.
ruleset warp: warp_t do
  rule "retire takes effect"
    recorded[warp] > 0 & warps[warp].in_flight & !reads_pending(warp)
  ==>
  begin
    undefine warps[warp];
    warps[warp].in_flight := false;
    recorded[warp] := recorded[warp] - 1;
    if !isundefined(kept_warp) then
      if kept_warp = warp then
        undefine kept_warp;
        undefine kept;
      end;
    end;
  end;
end;

rule "tail frees"
  has_origin & open_count > 0 & reached > 0 & !tail_written()
  & !tail_named()
==>
begin
  -- check that nothing still names the tail
  for w: warp_t do
    if warps[w].in_flight then
      for q: quad_t do
        assert !warps[w].quads.valid[q] | warps[w].quads.position[q] != 0
               "slot freed while a warp in flight names it";
      end;
    end;
  end;
  for i: 0..SETUP_DEPTH-1 do
    if i < setup_count then
      assert setup_station[i] != 0 "slot freed under an update of it";
    end;
  end;

  -- shift every position down by one
  lower(reached);
  for s: slot_t do
    if s + 1 < SLOTS then
      undefine data[s];
      if !isundefined(data[s + 1]) then
        data[s] := data[s + 1] - 1;
      end;
    end;
  end;
  undefine data[SLOTS-1];
  for i: 0..SETUP_DEPTH-1 do
    lower(setup_station[i]);
  end;
  for q: quad_t do
    lower(launch_station.position[q]);
    lower(read_station.expected[q]);
    lower(descriptor.read.expected[q]);
    lower(descriptor.quads.position[q]);
    lower(kept.position[q]);
  end;
  for w: warp_t do
    lower(warps[w].first);
    for q: quad_t do
      lower(warps[w].quads.position[q]);
    end;
  end;
  next_new := next_new - 1;
  open_count := open_count - 1;
end;


startstate
begin
  has_origin := false;
  open_count := 0;
  setup_count := 0;
  launch_full := false;
  read_full := false;
  descriptor_full := false;
  write_credit := WQ_DEPTH;
  next_new := 0;
  for w: warp_t do
    warps[w].in_flight := false;
    recorded[w] := 0;
    live[w] := 0;
  end;
end;


-- Checks

invariant "warp in flight names only open positions"
  forall w: warp_t do
    !warps[w].in_flight
    | forall q: quad_t do !warps[w].quads.valid[q] | warps[w].quads.position[q] < open_count end
  end;

invariant "recorded retires never outnumber the warps of their ID"
  forall w: warp_t do recorded[w] <= instances(w) end;

invariant "reached position never passes the newest primitive"
  !has_origin | reached < next_new;

liveness "every accepted request completes"
  setup_count = 0 & !launch_full & !read_full & !descriptor_full
  & forall w: warp_t do recorded[w] = 0 end;
