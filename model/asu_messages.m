-- Lorne-ASU message model

const
  SLOTS: 4;
  BANKS: 2;
  ATTRS: 1;
  WARPS: 2;
  QUADS: 2;
  POSITIONS: 8;
  INDICES: 4;
  WQ_DEPTH: 2;
  SETUP_DEPTH: 2;
  STATION_DEPTH: 1;
  QUEUE_DEPTH: 1;
  PORTS: 1;
  SHADER_DEPTH: 1;

type
  slot_t: 0..SLOTS-1;
  bank_t: 0..BANKS-1;
  attr_t: 0..ATTRS-1;
  warp_t: 0..WARPS-1;
  quad_t: 0..QUADS-1;
  position_t: 0..POSITIONS-1;
  index_t: 0..INDICES-1;
  port_t: 0..PORTS-1;
  open_count_t: 0..SLOTS;
  station_count_t: 0..STATION_DEPTH;
  setup_count_t: 0..SETUP_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  credit_t: 0..WQ_DEPTH;
  shader_credit_t: 0..SHADER_DEPTH;

  setup_entry_t: record
    slot: slot_t;
    attr: attr_t;
    planes: position_t;
  end;

  launch_entry_t: record
    warp: warp_t;
    valid: array [quad_t] of boolean;
    slot: array [quad_t] of slot_t;
    position: array [quad_t] of position_t;
  end;

  read_entry_t: record
    warp: warp_t;
    attr: attr_t;
    position: array [quad_t] of position_t;
    ahead: setup_count_t;
  end;

  request_t: record
    present: boolean;
    slot: slot_t;
    mask: array [quad_t] of boolean;
    granted: boolean;
  end;

  descriptor_t: record
    read: read_entry_t;
    request: array [quad_t] of request_t;
  end;

  warp_record_t: record
    in_flight: boolean;
    held: boolean;
    index: index_t;
    valid: array [quad_t] of boolean;
    slot: array [quad_t] of slot_t;
  end;

var
  -- slot ring
  has_origin: boolean;
  tail: position_t;
  open_count: open_count_t;
  reached: position_t;
  last_user: array [slot_t] of index_t;

  -- launch indices
  oldest: index_t;
  next_index: index_t;
  retired: array [index_t] of boolean;

  -- input stations
  setup_station: array [0..SETUP_DEPTH-1] of setup_entry_t;
  setup_count: setup_count_t;
  launch_station: launch_entry_t;
  launch_full: boolean;
  read_station: array [0..STATION_DEPTH-1] of read_entry_t;
  read_count: station_count_t;
  retire_station: warp_t;
  retire_full: boolean;

  -- read path
  warps: array [warp_t] of warp_record_t;
  descriptors: array [0..QUEUE_DEPTH-1] of descriptor_t;
  descriptor_count: queue_count_t;
  kept_warp: warp_t;
  kept: array [quad_t] of request_t;

  -- banks and credits
  write_credits: array [bank_t] of credit_t;
  queued: array [bank_t] of credit_t;
  owed: array [bank_t] of credit_t;
  bank_started: array [bank_t] of boolean;
  planes: array [slot_t] of array [attr_t] of position_t;
  port_credits: array [port_t] of shader_credit_t;
  shader_held: array [port_t] of shader_credit_t;

  -- environment
  newest_sent: position_t;
  raster_reached: position_t;
  newest_written: 0..ATTRS;
  warp_live: array [warp_t] of boolean;
  warp_position: array [warp_t] of array [quad_t] of position_t;
  warp_valid: array [warp_t] of array [quad_t] of boolean;


function bank_of(slot: slot_t): bank_t;
begin
  return slot % BANKS;
end;

function ports_open(): boolean;
begin
  return forall b: bank_t do bank_started[b] end;
end;

function offset(position: position_t): position_t;
begin
  return (position - tail + POSITIONS) % POSITIONS;
end;

function position_open(position: position_t): boolean;
begin
  return has_origin & offset(position) < open_count;
end;

function slot_open(slot: slot_t): boolean;
begin
  return has_origin & (slot - tail % SLOTS + SLOTS) % SLOTS < open_count;
end;

function open_position(slot: slot_t): position_t;
begin
  return (tail + (slot - tail % SLOTS + SLOTS) % SLOTS) % POSITIONS;
end;

function next_open_slot(): slot_t;
begin
  return (tail + open_count) % SLOTS;
end;

function map_slot(slot: slot_t): position_t;
begin
  return (reached + (slot - reached % SLOTS + SLOTS) % SLOTS) % POSITIONS;
end;

function setup_head_waits_for_slot(): boolean;
begin
  return setup_count > 0 & has_origin & open_count = SLOTS
         & setup_station[0].slot = next_open_slot();
end;

function bank_blocked(bank: bank_t): boolean;
begin
  if setup_head_waits_for_slot() then
    return false;
  end;
  for i: 0..SETUP_DEPTH-1 do
    if i < setup_count then
      if bank_of(setup_station[i].slot) = bank & slot_open(setup_station[i].slot) then
        return true;
      end;
    end;
  end;
  return false;
end;

function index_in_flight(index: index_t): boolean;
begin
  return (index - oldest + INDICES) % INDICES < (next_index - oldest + INDICES) % INDICES;
end;

function reads_pending(warp: warp_t): boolean;
begin
  for i: 0..STATION_DEPTH-1 do
    if i < read_count then
      if read_station[i].warp = warp then
        return true;
      end;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < descriptor_count then
      if descriptors[i].read.warp = warp then
        return true;
      end;
    end;
  end;
  return false;
end;

function launch_waits_for_slot(): boolean;
begin
  if !launch_full | !has_origin then
    return false;
  end;
  return exists q: quad_t do
    launch_station.valid[q] & !position_open(map_slot(launch_station.slot[q]))
  end;
end;

function setup_names_tail(): boolean;
begin
  for i: 0..SETUP_DEPTH-1 do
    if i < setup_count then
      if setup_station[i].slot = tail % SLOTS & !(i = 0 & setup_head_waits_for_slot()) then
        return true;
      end;
    end;
  end;
  return false;
end;

function holding_busy(): boolean;
begin
  return exists w: warp_t do warps[w].in_flight & warps[w].held end;
end;


-- Setup unit

rule "setup opens next primitive"
  ports_open() & setup_count < SETUP_DEPTH
  & (isundefined(newest_sent) | newest_written = ATTRS)
==>
var position: position_t;
begin
  if isundefined(newest_sent) then
    position := 0;
  else
    position := (newest_sent + 1) % POSITIONS;
  end;
  setup_station[setup_count].slot := position % SLOTS;
  setup_station[setup_count].attr := 0;
  setup_station[setup_count].planes := position;
  setup_count := setup_count + 1;
  newest_sent := position;
  newest_written := 1;
end;

ruleset attr: attr_t do
  rule "setup writes newest primitive"
    ports_open() & setup_count < SETUP_DEPTH & !isundefined(newest_sent)
    & attr <= newest_written
  ==>
  begin
    setup_station[setup_count].slot := newest_sent % SLOTS;
    setup_station[setup_count].attr := attr;
    setup_station[setup_count].planes := newest_sent;
    setup_count := setup_count + 1;
    if attr = newest_written then
      newest_written := newest_written + 1;
    end;
  end;
end;


-- Rasterizer

ruleset step: 1..SLOTS-1 do
  rule "raster passes slot"
    ports_open() & !launch_full & !isundefined(newest_sent)
    & step <= (newest_sent - raster_reached + POSITIONS) % POSITIONS
  ==>
  var position: position_t;
  begin
    position := (raster_reached + step) % POSITIONS;
    launch_station.warp := 0;
    for q: quad_t do
      launch_station.valid[q] := false;
    end;
    launch_station.slot[0] := position % SLOTS;
    launch_station.position[0] := position;
    launch_full := true;
    raster_reached := position;
  end;
end;

ruleset warp: warp_t; first: 0..SLOTS-1; second: 0..SLOTS do
  rule "raster launches warp"
    ports_open() & !launch_full & !warp_live[warp] & !isundefined(newest_sent)
    & first <= (newest_sent - raster_reached + POSITIONS) % POSITIONS
    & (second = SLOTS | (first <= second & second <= (newest_sent - raster_reached + POSITIONS) % POSITIONS))
  ==>
  var position: position_t;
      base: position_t;
  begin
    base := raster_reached;
    launch_station.warp := warp;
    for q: quad_t do
      if q = 0 then
        position := (base + first) % POSITIONS;
        launch_station.valid[q] := true;
      elsif second < SLOTS then
        position := (base + second) % POSITIONS;
        launch_station.valid[q] := true;
      else
        undefine position;
        launch_station.valid[q] := false;
      end;
      if launch_station.valid[q] then
        launch_station.slot[q] := position % SLOTS;
        launch_station.position[q] := position;
        warp_position[warp][q] := position;
        raster_reached := position;
      end;
      warp_valid[warp][q] := launch_station.valid[q];
    end;
    launch_full := true;
    warp_live[warp] := true;
  end;
end;


-- Shader

ruleset warp: warp_t; attr: attr_t do
  rule "shader reads warp"
    ports_open() & warp_live[warp] & read_count < STATION_DEPTH
    & (forall q: quad_t do
         !warp_valid[warp][q] | warp_position[warp][q] != newest_sent | attr < newest_written
       end)
    & !(launch_waits_for_slot()
        & exists i: 0..STATION_DEPTH-1 do i < read_count & read_station[i].warp = launch_station.warp end)
  ==>
  begin
    read_station[read_count].warp := warp;
    read_station[read_count].attr := attr;
    read_station[read_count].ahead := setup_count;
    for q: quad_t do
      if warp_valid[warp][q] then
        read_station[read_count].position[q] := warp_position[warp][q];
      end;
    end;
    read_count := read_count + 1;
  end;

  rule "rasterizer retires warp"
    ports_open() & warp_live[warp] & !retire_full & attr = 0
  ==>
  begin
    retire_station := warp;
    retire_full := true;
    warp_live[warp] := false;
    undefine warp_position[warp];
    undefine warp_valid[warp];
  end;
end;

ruleset port: port_t do
  rule "shader returns credit"
    ports_open() & shader_held[port] > 0
  ==>
  begin
    assert port_credits[port] < SHADER_DEPTH "shader credit beyond buffer depth";
    shader_held[port] := shader_held[port] - 1;
    port_credits[port] := port_credits[port] + 1;
  end;
end;


-- Hub setup station

rule "setup write leaves station"
  setup_count > 0 & write_credits[bank_of(setup_station[0].slot)] > 0
  & !setup_head_waits_for_slot()
==>
var entry: setup_entry_t;
    bank: bank_t;
begin
  entry := setup_station[0];
  bank := bank_of(entry.slot);

  -- classify against the ring
  if !has_origin then
    has_origin := true;
    tail := entry.planes;
    open_count := 1;
    reached := entry.planes;
  elsif entry.slot = next_open_slot() then
    assert (tail + open_count) % POSITIONS = entry.planes "write opens the wrong primitive";
    assert forall w: warp_t do
             !warps[w].in_flight
             | forall q: quad_t do !warps[w].valid[q] | warps[w].slot[q] != entry.slot end
           end "slot reopened while a warp that named it is in flight";
    open_count := open_count + 1;
  elsif slot_open(entry.slot) then
    assert open_position(entry.slot) = entry.planes "update reaches another primitive";
  else
    error "setup write to a slot neither open nor next";
  end;

  -- issue to the bank
  write_credits[bank] := write_credits[bank] - 1;
  assert queued[bank] < WQ_DEPTH "holding queue overflow";
  queued[bank] := queued[bank] + 1;
  planes[entry.slot][entry.attr] := entry.planes;

  -- pop and age the reads that were accepted behind it
  for i: 0..STATION_DEPTH-1 do
    if i < read_count then
      if read_station[i].ahead > 0 then
        read_station[i].ahead := read_station[i].ahead - 1;
      end;
    end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < descriptor_count then
      if descriptors[i].read.ahead > 0 then
        descriptors[i].read.ahead := descriptors[i].read.ahead - 1;
      end;
    end;
  end;
  for i: 0..SETUP_DEPTH-2 do
    setup_station[i] := setup_station[i + 1];
  end;
  undefine setup_station[SETUP_DEPTH-1];
  setup_count := setup_count - 1;
end;


-- Banks

ruleset bank: bank_t do
  rule "bank sends reset credit"
    owed[bank] > 0
  ==>
  begin
    owed[bank] := owed[bank] - 1;
    assert write_credits[bank] < WQ_DEPTH "write credit beyond queue depth";
    write_credits[bank] := write_credits[bank] + 1;
    bank_started[bank] := true;
  end;

  -- Drain and credit return are one step here. The delay between them only
  -- stretches the credit wait, which the block on the bank already covers.
  rule "bank drains write"
    queued[bank] > 0
  ==>
  begin
    queued[bank] := queued[bank] - 1;
    assert write_credits[bank] < WQ_DEPTH "write credit beyond queue depth";
    write_credits[bank] := write_credits[bank] + 1;
  end;
end;


-- Hub launch station

rule "launch station takes head"
  launch_full & has_origin
==>
var warp: warp_t;
    position: position_t;
    waits: boolean;
begin
  warp := launch_station.warp;

  -- check the hub mapping
  for q: quad_t do
    if launch_station.valid[q] | q = 0 then
      assert map_slot(launch_station.slot[q]) = launch_station.position[q] "launch maps to another position";
    end;
  end;

  -- slot pass
  if !launch_station.valid[0] then
    reached := map_slot(launch_station.slot[0]);
    undefine launch_station;
    launch_full := false;
    return;
  end;

  -- launch beyond the head moves the reached position to quad 0
  waits := false;
  for q: quad_t do
    if launch_station.valid[q] then
      if !position_open(map_slot(launch_station.slot[q])) then
        waits := true;
      end;
    end;
  end;
  if waits then
    reached := map_slot(launch_station.slot[0]);
    return;
  end;

  -- accept into the holding register
  if holding_busy() | warps[warp].in_flight
     | (next_index - oldest + INDICES) % INDICES >= WARPS then
    return;
  end;
  warps[warp].in_flight := true;
  warps[warp].held := true;
  warps[warp].index := next_index;
  retired[next_index] := false;
  for q: quad_t do
    warps[warp].valid[q] := launch_station.valid[q];
    if launch_station.valid[q] then
      position := map_slot(launch_station.slot[q]);
      warps[warp].slot[q] := launch_station.slot[q];
      last_user[launch_station.slot[q]] := next_index;
      reached := position;
    end;
  end;
  next_index := (next_index + 1) % INDICES;
  undefine launch_station;
  launch_full := false;
end;

ruleset warp: warp_t do
  rule "holding register writes table"
    warps[warp].in_flight & warps[warp].held
  ==>
  begin
    warps[warp].held := false;
  end;
end;


-- Hub read path

rule "read leaves station"
  read_count > 0 & descriptor_count < QUEUE_DEPTH
  & !(launch_full & launch_station.warp = read_station[0].warp & launch_station.valid[0])
==>
var entry: read_entry_t;
    warp: warp_t;
begin
  entry := read_station[0];
  warp := entry.warp;
  if !warps[warp].in_flight then
    error "read of a warp that is not in flight";
  end;

  -- merge quads or reuse the kept descriptor
  if isundefined(kept_warp) | kept_warp != warp then
    undefine kept;
    for q: quad_t do
      kept[q].present := false;
      if warps[warp].valid[q] then
        if !exists p: quad_t do p < q & warps[warp].valid[p] & warps[warp].slot[p] = warps[warp].slot[q] end then
          kept[q].present := true;
          kept[q].slot := warps[warp].slot[q];
          for m: quad_t do
            kept[q].mask[m] := warps[warp].valid[m] & warps[warp].slot[m] = warps[warp].slot[q];
          end;
        end;
      end;
    end;
    kept_warp := warp;
  end;

  descriptors[descriptor_count].read := entry;
  descriptors[descriptor_count].request := kept;
  for q: quad_t do
    if kept[q].present then
      descriptors[descriptor_count].request[q].granted := false;
    end;
  end;
  descriptor_count := descriptor_count + 1;

  for i: 0..STATION_DEPTH-1 do
    if i + 1 < STATION_DEPTH then
      read_station[i] := read_station[i + 1];
    end;
  end;
  undefine read_station[STATION_DEPTH-1];
  read_count := read_count - 1;
end;

ruleset q: quad_t; port: port_t do
  rule "arbiter grants request"
    descriptor_count > 0 & port_credits[port] > 0
    & descriptors[0].request[q].present & !descriptors[0].request[q].granted
    & !bank_blocked(bank_of(descriptors[0].request[q].slot))
  ==>
  var request: request_t;
      data: position_t;
  begin
    request := descriptors[0].request[q];
    data := planes[request.slot][descriptors[0].read.attr];

    -- check the plane set against what the warp named
    for m: quad_t do
      if request.mask[m] then
        assert !isundefined(data) "read returns unwritten planes";
        assert data = descriptors[0].read.position[m] "read returns another primitive";
      end;
    end;
    for i: 0..SETUP_DEPTH-1 do
      if i < descriptors[0].read.ahead then
        for m: quad_t do
          if request.mask[m] then
            assert setup_station[i].planes != descriptors[0].read.position[m]
                   | setup_station[i].attr != descriptors[0].read.attr
                   "read overtakes a setup write accepted before it";
          end;
        end;
      end;
    end;

    port_credits[port] := port_credits[port] - 1;
    shader_held[port] := shader_held[port] + 1;
    descriptors[0].request[q].granted := true;

    -- pop the descriptor when done
    if forall m: quad_t do
         !descriptors[0].request[m].present | descriptors[0].request[m].granted
       end then
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < QUEUE_DEPTH then
          descriptors[i] := descriptors[i + 1];
        end;
      end;
      undefine descriptors[QUEUE_DEPTH-1];
      descriptor_count := descriptor_count - 1;
    end;
  end;
end;


-- Hub retire and slot release

-- A retire also waits behind a launch of its warp that is still in the launch
-- station. Without it a warp retired with no reads is dropped as an error and
-- its launch then stays in flight for good.
rule "retire takes effect"
  retire_full & !reads_pending(retire_station) & !warps[retire_station].held
  & !(launch_full & launch_station.warp = retire_station & launch_station.valid[0])
==>
var warp: warp_t;
begin
  warp := retire_station;
  if !warps[warp].in_flight then
    error "retire of a warp that is not in flight";
  end;
  retired[warps[warp].index] := true;
  undefine warps[warp];
  warps[warp].in_flight := false;
  warps[warp].held := false;
  if !isundefined(kept_warp) then
    if kept_warp = warp then
      undefine kept_warp;
      undefine kept;
    end;
  end;
  undefine retire_station;
  retire_full := false;
end;

rule "oldest index advances"
  oldest != next_index & retired[oldest]
==>
begin
  undefine retired[oldest];
  oldest := (oldest + 1) % INDICES;
end;

-- Hold the tail while a write to its slot waits in the setup station, unless
-- that write is the head waiting for this very slot. A pass can move beyond a
-- primitive whose update is still queued, and the update would then miss its
-- slot.
rule "tail frees"
  has_origin & open_count > 0 & reached != tail
  & !setup_names_tail()
  & (isundefined(last_user[tail % SLOTS]) | !index_in_flight(last_user[tail % SLOTS]))
==>
var slot: slot_t;
begin
  slot := tail % SLOTS;
  undefine last_user[slot];
  undefine planes[slot];
  tail := (tail + 1) % POSITIONS;
  open_count := open_count - 1;
end;


startstate
begin
  has_origin := false;
  open_count := 0;
  oldest := 0;
  next_index := 0;
  setup_count := 0;
  launch_full := false;
  read_count := 0;
  retire_full := false;
  descriptor_count := 0;
  for w: warp_t do
    warps[w].in_flight := false;
    warps[w].held := false;
    warp_live[w] := false;
  end;
  for b: bank_t do
    write_credits[b] := 0;
    queued[b] := 0;
    owed[b] := WQ_DEPTH;
    bank_started[b] := false;
  end;
  for p: port_t do
    port_credits[p] := 0;
    shader_held[p] := SHADER_DEPTH;
  end;
  raster_reached := 0;
end;


-- Checks

invariant "reached position stays inside the live window"
  !has_origin | offset(reached) <= SLOTS + 1;

invariant "open warp names only open slots"
  forall w: warp_t do
    !warps[w].in_flight
    | forall q: quad_t do !warps[w].valid[q] | slot_open(warps[w].slot[q]) end
  end;

liveness "every accepted request completes"
  setup_count = 0 & !launch_full & read_count = 0 & descriptor_count = 0 & !retire_full;
