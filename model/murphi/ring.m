-- Credit, ready and bubble protocol on one direction of a ring of tiles

-- Room and credits are counted in whole packets (one unit = 5 flits).
-- Every tile has a ring input fed by the tile before it and a terminal
-- output that always sinks. Terminals inject straight onto the ring.
-- Tile GTILE also has a global port whose output is looped back to its
-- own global input, so phase-0 packets cross the global hop, change to
-- VC2 or VC3 and come back onto the same ring. A remote packet is given
-- its final tile (REMOTE_DEST) when it crosses the hop.

-- With reset, every link also carries the other ring direction as one
-- region of BACK packets whose traffic is not followed, and both ready
-- bits of the link are modelled. Direction j < TILES is the ring link into
-- tile j, and direction TILES + k is the reverse link from tile k to the
-- tile before it. A tile can be reset RESETS times and ports can be
-- disabled DISABLES times in all, so that the checks below still see the
-- ring settle.

const
  TILES: 3;
  ESC: 2;
  SHARED: 2;
  QMAX: 2;
  BACK: 1;
  GTILE: 0;
  RTILE: 1;
  STILE: 1;
  REMOTE_DEST: 2;

  -- Configuration
  USE_GLOBAL: false;
  USE_RESET: false;
  RESET_ANY: true;
  RESETS: 1;
  DISABLES: 1;
  IDLE_CHECK: true;
  ADAPTIVE: true;
  LOCAL_TRAFFIC: true;
  WATCH: 1;
  STARVE_CHECK: false;
  STARVE_PASSES: 4;
  PAUSE_AFTER: 1;

  -- Design rules that can be switched off to see the checks fail
  BUBBLE_RULE: true;
  QUIET_RULE: true;
  LOAD_RULE: true;
  LOW_SEEN_RULE: true;
  NOTICE_RULE: true;
  ENTRY_PAUSE: true;
  TURN_RULE: true;

type
  tile_t: 0..TILES-1;
  dir_t: 0..2*TILES-1;
  vc_t: 0..3;
  region_t: 0..2;
  room_t: 0..QMAX;
  count_t: 0..QMAX;
  credit_t: 0..2*QMAX;
  back_room_t: 0..BACK;

  packet_t: record
    dest: tile_t;
    remote: boolean;
    mark: 0..2;
  end;

  queue_t: record
    count: count_t;
    slot: array[0..QMAX-1] of packet_t;
  end;

  port_t: record
    queue: array[vc_t] of queue_t;
    wire_full: boolean;
    wire_vc: vc_t;
    wire_packet: packet_t;
    counter: array[region_t] of room_t;
    credits: array[region_t] of credit_t;
  end;

  -- Reverse link: queue, wire and credits of one region, counted only
  back_t: record
    count: back_room_t;
    wire: boolean;
    counter: back_room_t;
    credits: credit_t;
  end;

  -- Ready of one link direction. The first two fields belong to the
  -- downstream input, the last three to the upstream output. pending holds
  -- the ready changes that the upstream has not sampled yet.
  hand_t: record
    ready: boolean;
    enabled: boolean;
    pending: 0..2;
    view: boolean;
    armed: boolean;
    loaded: boolean;
  end;

  terminal_t: record
    full: boolean;
    escape: boolean;
    packet: packet_t;
  end;

var
  ring: array[tile_t] of port_t;
  back: array[tile_t] of back_t;
  hand: array[dir_t] of hand_t;
  glob: port_t;
  waiting: terminal_t;
  in_reset: array[tile_t] of boolean;
  resets: 0..RESETS;
  disables: 0..DISABLES;
  watch: 0..2;
  waited: 0..STARVE_PASSES;

  -- Entry pause of tile STILE on the VC1 region of its ring output
  pause: boolean;
  passes: 0..PAUSE_AFTER;
  owed: boolean;
  held: 0..2;

-- Regions and room

function region(v: vc_t): region_t;
begin
  if v = 1 then
    return 0;
  elsif v = 3 then
    return 1;
  else
    return 2;
  endif;
end;

function size(r: region_t): room_t;
begin
  if r = 2 then
    return SHARED;
  else
    return ESC;
  endif;
end;

function used(var p: port_t; r: region_t): 0..2*QMAX;
begin
  if r = 0 then
    return p.queue[1].count;
  elsif r = 1 then
    return p.queue[3].count;
  else
    return p.queue[0].count + p.queue[2].count;
  endif;
end;

function next_tile(t: tile_t): tile_t;
begin
  return (t + 1) % TILES;
end;

function previous_tile(t: tile_t): tile_t;
begin
  return (t + TILES - 1) % TILES;
end;

-- Link directions

function downstream(j: dir_t): tile_t;
begin
  if j < TILES then
    return j;
  else
    return previous_tile(j - TILES);
  endif;
end;

function upstream(j: dir_t): tile_t;
begin
  if j < TILES then
    return previous_tile(j);
  else
    return j - TILES;
  endif;
end;

-- The other direction of the same link
function partner(j: dir_t): dir_t;
begin
  if j < TILES then
    return j + TILES;
  else
    return j - TILES;
  endif;
end;

function input_empty(j: dir_t): boolean;
begin
  if j < TILES then
    return forall v: vc_t do ring[j].queue[v].count = 0 end;
  else
    return back[j - TILES].count = 0;
  endif;
end;

function wire_empty(j: dir_t): boolean;
begin
  if j < TILES then
    return !ring[j].wire_full;
  else
    return !back[j - TILES].wire;
  endif;
end;

function credits_clear(j: dir_t): boolean;
begin
  if j < TILES then
    return forall r: region_t do ring[j].credits[r] = 0 end;
  else
    return back[j - TILES].credits = 0;
  endif;
end;

-- Reverse traffic runs only on the links of a tile that can be reset.
function reverse_used(k: tile_t): boolean;
begin
  return RESET_ANY | k = RTILE | k = next_tile(RTILE);
end;

function tile_in_reset(t: tile_t): boolean;
begin
  return USE_RESET & in_reset[t];
end;

-- Where a packet leaves tile t: 0 terminal, 1 ring, 2 global
function target(var k: packet_t; t: tile_t): 0..2;
begin
  if k.remote then
    if t = GTILE then
      return 2;
    else
      return 1;
    endif;
  elsif k.dest = t then
    return 0;
  else
    return 1;
  endif;
end;

-- Entering a ring needs two packets of room, continuing needs one.
function need(continuing: boolean): 1..2;
begin
  if continuing | !BUBBLE_RULE then
    return 1;
  else
    return 2;
  endif;
end;

function can_send(var p: port_t; open: boolean; v: vc_t; room: 1..2): boolean;
begin
  return open & !p.wire_full & p.counter[region(v)] >= room;
end;

-- Tile n's ring input, seen from the tile before it
function ring_can_send(n: tile_t; v: vc_t; room: 1..2): boolean;
begin
  return can_send(ring[n], hand[n].loaded, v, room);
end;

-- Order watch on one flow

procedure deliver(k: packet_t);
begin
  if k.mark = 2 & watch = 1 then
    error "packet overtook an earlier packet of its flow";
  endif;
  if k.mark = 1 then
    watch := 2;
  endif;
end;

procedure drop(k: packet_t);
begin
  if k.mark = 1 then
    watch := 2;
  endif;
end;

function watched(t: tile_t; escape: boolean; remote: boolean; dest: tile_t): boolean;
begin
  return WATCH != 0 & t = 0 & dest = TILES - 1 & !remote & escape = (WATCH = 1);
end;

-- Queues and links

procedure push(var q: queue_t; k: packet_t);
begin
  q.slot[q.count] := k;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i: 0..QMAX-2 do
    if i + 1 < q.count then
      q.slot[i] := q.slot[i + 1];
    endif;
  end;
  q.count := q.count - 1;
  undefine q.slot[q.count];
end;

-- An input that is not ready ignores the packet and returns no credit.
procedure arrive(var p: port_t; ready: boolean; v: vc_t; k: packet_t);
begin
  if ready then
    if used(p, region(v)) >= size(region(v)) then
      error "packet arrives at a full region";
    endif;
    push(p.queue[v], k);
  else
    drop(k);
  endif;
end;

-- Without reset the wire and the credit delay are left out, because a
-- late credit only lowers a counter.
procedure send(var p: port_t; ready: boolean; v: vc_t; k: packet_t);
begin
  p.counter[region(v)] := p.counter[region(v)] - 1;
  if USE_RESET then
    p.wire_full := true;
    p.wire_vc := v;
    p.wire_packet := k;
  else
    arrive(p, ready, v, k);
  endif;
end;

procedure send_ring(n: tile_t; v: vc_t; k: packet_t);
begin
  send(ring[n], hand[n].ready, v, k);
end;

procedure count_credit(var p: port_t; r: region_t);
begin
  if p.counter[r] >= size(r) then
    error "credit arrives at a full counter";
  endif;
  p.counter[r] := p.counter[r] + 1;
end;

procedure take_head(var p: port_t; v: vc_t);
begin
  pop(p.queue[v]);
  if USE_RESET then
    p.credits[region(v)] := p.credits[region(v)] + 1;
  else
    count_credit(p, region(v));
  endif;
end;

function room_exceeded(j: dir_t): boolean;
begin
  if !hand[j].loaded then
    return false;
  endif;
  if j >= TILES then
    return back[j - TILES].counter + back[j - TILES].credits + back[j - TILES].count +
           (back[j - TILES].wire ? 1 : 0) > BACK;
  endif;
  return exists r: region_t do
    ring[j].counter[r] + ring[j].credits[r] + used(ring[j], r) +
    (ring[j].wire_full & region(ring[j].wire_vc) = r ? 1 : 0) > size(r)
  end;
end;

procedure check_room(j: dir_t);
begin
  if room_exceeded(j) then
    error "counter exceeds free room";
  endif;
end;

procedure check_glob();
begin
  for r: region_t do
    if glob.counter[r] + used(glob, r) > size(r) then
      error "counter exceeds free room";
    endif;
  end;
end;

-- Ready protocol

-- The downstream's ready falls. The upstream sees the fall later.
procedure lower(j: dir_t);
begin
  if hand[j].ready then
    hand[j].ready := false;
    hand[j].pending := hand[j].pending + 1;
  endif;
end;

procedure unload(j: dir_t);
begin
  hand[j].loaded := false;
  if j < TILES then
    for r: region_t do
      ring[j].counter[r] := 0;
    end;
  else
    back[j - TILES].counter := 0;
  endif;
end;

procedure load(j: dir_t);
begin
  hand[j].loaded := true;
  if j < TILES then
    for r: region_t do
      ring[j].counter[r] := size(r);
    end;
  else
    back[j - TILES].counter := BACK;
  endif;
  check_room(j);
end;

-- The sample that the upstream takes next: the oldest unsampled change,
-- or the ready as it is now.
function next_sample(j: dir_t): boolean;
begin
  if hand[j].pending = 2 then
    return !hand[j].ready;
  else
    return hand[j].ready;
  endif;
end;

-- The quiet time covers a packet granted upstream before it saw ready
-- fall, and the upstream sampling every change of ready, the notice too.
-- A restart by the partner's fall only lengthens it here, since the
-- condition is on the link itself and not on a count of cycles.
function quiet(j: dir_t): boolean;
begin
  return hand[j].pending = 0 & (wire_empty(j) | !QUIET_RULE);
end;

-- A sample of an unchanged ready matters only where it arms or loads.
function resample_matters(j: dir_t): boolean;
begin
  if tile_in_reset(upstream(j)) then
    return false;
  endif;
  if hand[j].ready then
    if LOAD_RULE then
      return !hand[j].view | (hand[j].armed & !hand[j].loaded);
    else
      return !hand[j].view;
    endif;
  else
    return hand[j].view | !hand[j].armed;
  endif;
end;

-- Starvation watch on the waiting terminal packet of tile STILE

function entering_can_move(): boolean;
var
  n: tile_t;
begin
  if !waiting.full then
    return false;
  endif;
  n := next_tile(STILE);
  if waiting.escape then
    return ring_can_send(n, 1, need(false));
  endif;
  return ring_can_send(n, 0, need(false)) | ring_can_send(n, 1, need(false));
end;

-- The waiting packet requests VC1 without room. An adaptive packet
-- requests VC1 only while the shared pool lacks room, and the region's
-- count alone decides whether it waits.
function entering_waits(): boolean;
var
  n: tile_t;
begin
  n := next_tile(STILE);
  return waiting.full & ring[n].counter[0] < need(false) &
         (waiting.escape | ring[n].counter[2] < need(false));
end;

-- A continuing VC1 head of tile STILE that has room
function continuing_has_room(): boolean;
begin
  return ring[STILE].queue[1].count > 0 &
         target(ring[STILE].queue[1].slot[0], STILE) = 1 &
         ring_can_send(next_tile(STILE), 1, need(true));
end;

-- Counts restart whenever the waiting packet has room, since the
-- round-robin arbiters then give it its turn.
procedure observe();
begin
  if entering_can_move() then
    waited := 0;
  endif;
  if waiting.full & !pause & ring_can_send(next_tile(STILE), 1, need(false)) then
    passes := 0;
  endif;
  if STARVE_CHECK & ENTRY_PAUSE & pause & continuing_has_room() then
    if held = 2 then
      error "continuing packet held by a second pause";
    endif;
    held := 1;
  endif;
end;

-- Entry pause
-- A waiting packet at tile STILE always waits on VC1, because an adaptive
-- packet falls back to VC1 while the shared pool lacks room. The pause holds
-- continuing VC1 packets of tile STILE once PAUSE_AFTER of them have passed,
-- or earlier when the wait reaches its limit in time.

function paused(t: tile_t; v: vc_t): boolean;
begin
  return ENTRY_PAUSE & pause & t = STILE & v = 1;
end;

procedure begin_pause();
begin
  if ENTRY_PAUSE & entering_waits() & !owed then
    pause := true;
  endif;
end;

procedure count_pass(t: tile_t; v: vc_t);
begin
  if STARVE_CHECK & waiting.full & t = STILE & v = 1 then
    if waited = STARVE_PASSES then
      error "entering packet starves behind continuing traffic";
    endif;
    waited := waited + 1;
  endif;
  if t = STILE & v = 1 then
    owed := false;
    held := 0;
    if ENTRY_PAUSE & waiting.full then
      if passes < PAUSE_AFTER then
        passes := passes + 1;
      endif;
      if passes = PAUSE_AFTER then
        begin_pause();
      endif;
    endif;
  endif;
end;

-- Every end of a pause owes continuing traffic a turn. restart is the wait
-- after the end.
procedure end_pause(restart: 0..PAUSE_AFTER);
begin
  if pause then
    pause := false;
    owed := TURN_RULE;
    if held = 1 then
      held := 2;
    endif;
  endif;
  passes := restart;
end;

-- An entering packet granted into the VC1 region of tile STILE's ring
-- output ends a pause and restarts the wait.
procedure entering_granted(t: tile_t; w: vc_t);
begin
  if t = STILE & w = 1 then
    end_pause(0);
  endif;
end;

-- A pause also ends after 64 cycles without a credit for its region, which
-- is modelled as a region from which no packet can leave. The wait then
-- restarts 8 cycles short of its limit, so one more pass starts a pause.
function downstream_stuck(): boolean;
var
  n: tile_t;
begin
  n := next_tile(STILE);
  if ring[n].credits[0] > 0 then
    return false;
  endif;
  if ring[n].queue[1].count = 0 then
    return true;
  endif;
  switch target(ring[n].queue[1].slot[0], n)
  case 0:
    return false;
  case 1:
    return paused(n, 1) | !ring_can_send(next_tile(n), 1, need(true));
  else
    return !(USE_GLOBAL & can_send(glob, true, 3, 1));
  endswitch;
end;

-- Idle: nothing queued or in flight, every counter loaded and full

function idle(): boolean;
begin
  return forall t: tile_t do
           !in_reset[t] &
           input_empty(t) & wire_empty(t) & credits_clear(t) &
           input_empty(t + TILES) & wire_empty(t + TILES) & credits_clear(t + TILES) &
           back[t].counter = BACK &
           forall r: region_t do ring[t].counter[r] = size(r) end
         end &
         forall j: dir_t do hand[j].loaded & hand[j].pending = 0 end;
end;

startstate
begin
  for t: tile_t do
    for v: vc_t do
      ring[t].queue[v].count := 0;
      undefine ring[t].queue[v].slot;
    end;
    ring[t].wire_full := false;
    undefine ring[t].wire_vc;
    undefine ring[t].wire_packet;
    for r: region_t do
      ring[t].counter[r] := size(r);
      ring[t].credits[r] := 0;
    end;
    back[t].count := 0;
    back[t].wire := false;
    back[t].counter := BACK;
    back[t].credits := 0;
    in_reset[t] := false;
  end;
  for j: dir_t do
    hand[j].ready := true;
    hand[j].enabled := true;
    hand[j].pending := 0;
    hand[j].view := true;
    hand[j].armed := true;
    hand[j].loaded := true;
  end;
  for v: vc_t do
    glob.queue[v].count := 0;
    undefine glob.queue[v].slot;
  end;
  for r: region_t do
    glob.counter[r] := size(r);
    glob.credits[r] := 0;
  end;
  glob.wire_full := false;
  undefine glob.wire_vc;
  undefine glob.wire_packet;
  waiting.full := false;
  undefine waiting.escape;
  undefine waiting.packet;
  resets := 0;
  disables := 0;
  watch := 0;
  waited := 0;
  pause := false;
  passes := 0;
  owed := false;
  held := 0;
end;

-- Ring input heads

ruleset t: tile_t; v: vc_t do

  rule "ring head leaves to the terminal"
    ring[t].queue[v].count > 0 & target(ring[t].queue[v].slot[0], t) = 0
  ==>
  begin
    deliver(ring[t].queue[v].slot[0]);
    take_head(ring[t], v);
    observe();
  end;

  rule "ring head continues on its VC"
    ring[t].queue[v].count > 0 & target(ring[t].queue[v].slot[0], t) = 1 &
    !tile_in_reset(t) & ring_can_send(next_tile(t), v, need(true)) & !paused(t, v)
  ==>
  var
    k: packet_t;
  begin
    k := ring[t].queue[v].slot[0];
    take_head(ring[t], v);
    send_ring(next_tile(t), v, k);
    count_pass(t, v);
    check_room(next_tile(t));
    observe();
  end;

  -- A change from an adaptive VC to the escape VC counts as entering.
  rule "ring head falls back to escape"
    v % 2 = 0 &
    ring[t].queue[v].count > 0 & target(ring[t].queue[v].slot[0], t) = 1 &
    !tile_in_reset(t) & ring_can_send(next_tile(t), v + 1, need(false))
  ==>
  var
    k: packet_t;
  begin
    k := ring[t].queue[v].slot[0];
    take_head(ring[t], v);
    send_ring(next_tile(t), v + 1, k);
    entering_granted(t, v + 1);
    check_room(next_tile(t));
    observe();
  end;

end;

-- Global hop of tile GTILE and the global input

ruleset v: 0..1; w: 2..3; d: tile_t do

  rule "ring head crosses the global hop"
    USE_GLOBAL & (v = 0 | w = 3) & d = REMOTE_DEST &
    ring[GTILE].queue[v].count > 0 & target(ring[GTILE].queue[v].slot[0], GTILE) = 2 &
    can_send(glob, true, w, 1)
  ==>
  var
    k: packet_t;
  begin
    k := ring[GTILE].queue[v].slot[0];
    k.remote := false;
    k.dest := d;
    take_head(ring[GTILE], v);
    send(glob, true, w, k);
    check_glob();
  end;

end;

ruleset v: 2..3; w: 2..3 do

  rule "global head leaves to the terminal"
    USE_GLOBAL & w = v &
    glob.queue[v].count > 0 & target(glob.queue[v].slot[0], GTILE) = 0
  ==>
  begin
    deliver(glob.queue[v].slot[0]);
    take_head(glob, v);
  end;

  rule "global head enters the ring"
    USE_GLOBAL & (w = v | w = 3) &
    glob.queue[v].count > 0 & target(glob.queue[v].slot[0], GTILE) = 1 &
    ring_can_send(next_tile(GTILE), w, need(false))
  ==>
  var
    k: packet_t;
  begin
    k := glob.queue[v].slot[0];
    take_head(glob, v);
    send_ring(next_tile(GTILE), w, k);
    check_room(next_tile(GTILE));
  end;

end;

-- Terminal inputs enter the ring on VC0 or VC1 and need two packets of room

ruleset t: tile_t; escape: boolean; remote: boolean; dest: tile_t; mark: boolean; w: 0..1 do

  rule "terminal packet enters the ring"
    !tile_in_reset(t) & !(STARVE_CHECK & t = STILE) &
    (!escape | w = 1) & (ADAPTIVE | escape) & (USE_GLOBAL | !remote) &
    (remote -> (dest = 0 & t != GTILE)) & (!remote -> (dest != t & LOCAL_TRAFFIC)) &
    (mark -> (watched(t, escape, remote, dest) & watch = 0)) &
    ring_can_send(next_tile(t), w, need(false))
  ==>
  var
    k: packet_t;
  begin
    k.dest := dest;
    k.remote := remote;
    k.mark := 0;
    if mark then
      k.mark := 1;
      watch := 1;
    elsif watched(t, escape, remote, dest) & watch = 1 then
      k.mark := 2;
    endif;
    send_ring(next_tile(t), w, k);
    check_room(next_tile(t));
    observe();
  end;

end;

-- The starvation check keeps one entering packet waiting at tile STILE.

ruleset dest: tile_t; escape: boolean do

  rule "terminal offers a packet"
    STARVE_CHECK & !waiting.full & dest != STILE
  ==>
  begin
    waiting.full := true;
    waiting.escape := escape;
    waiting.packet.dest := dest;
    waiting.packet.remote := false;
    waiting.packet.mark := 0;
    observe();
  end;

end;

-- A grant on VC0 is not a grant into the VC1 region, but the wait for it
-- then ends through the idle limit, with the same effect.
ruleset w: 0..1 do

  rule "waiting packet enters the ring"
    STARVE_CHECK & waiting.full & (!waiting.escape | w = 1) &
    ring_can_send(next_tile(STILE), w, need(false))
  ==>
  begin
    send_ring(next_tile(STILE), w, waiting.packet);
    waiting.full := false;
    undefine waiting.escape;
    undefine waiting.packet;
    waited := 0;
    end_pause(0);
    observe();
  end;

end;

rule "entry wait reaches its limit"
  STARVE_CHECK & ENTRY_PAUSE & !pause & !owed & entering_waits()
==>
begin
  passes := PAUSE_AFTER;
  begin_pause();
  observe();
end;

-- Counters that are not loaded clear the pause and the turn.
rule "entry pause ends when the counters are not loaded"
  (pause | owed) & !hand[next_tile(STILE)].loaded
==>
begin
  pause := false;
  owed := false;
  passes := 0;
  held := 0;
end;

rule "entry pause times out"
  pause & hand[next_tile(STILE)].loaded & downstream_stuck()
==>
begin
  end_pause(PAUSE_AFTER - 1);
  observe();
end;

-- Links with reset: packets forward, credits and ready back

ruleset t: tile_t do

  rule "packet arrives on the ring link"
    USE_RESET & ring[t].wire_full
  ==>
  var
    k: packet_t;
    v: vc_t;
  begin
    k := ring[t].wire_packet;
    v := ring[t].wire_vc;
    ring[t].wire_full := false;
    undefine ring[t].wire_vc;
    undefine ring[t].wire_packet;
    arrive(ring[t], hand[t].ready, v, k);
  end;

  -- Reverse traffic is sent, stored and drained freely.
  rule "packet is sent on the reverse link"
    USE_RESET & reverse_used(t) & hand[t + TILES].loaded & !back[t].wire & back[t].counter > 0
  ==>
  begin
    back[t].counter := back[t].counter - 1;
    back[t].wire := true;
  end;

  rule "packet arrives on the reverse link"
    USE_RESET & back[t].wire
  ==>
  begin
    back[t].wire := false;
    if hand[t + TILES].ready then
      if back[t].count >= BACK then
        error "packet arrives at a full region";
      endif;
      back[t].count := back[t].count + 1;
    endif;
  end;

  rule "reverse head leaves"
    USE_RESET & back[t].count > 0
  ==>
  begin
    back[t].count := back[t].count - 1;
    back[t].credits := back[t].credits + 1;
  end;

  -- Credits are ignored while the counters are not loaded.
  rule "credit arrives on the reverse link"
    USE_RESET & back[t].credits > 0
  ==>
  begin
    back[t].credits := back[t].credits - 1;
    if hand[t + TILES].loaded then
      if back[t].counter >= BACK then
        error "credit arrives at a full counter";
      endif;
      back[t].counter := back[t].counter + 1;
    endif;
  end;

end;

ruleset t: tile_t; r: region_t do

  rule "credit arrives on the ring link"
    USE_RESET & ring[t].credits[r] > 0
  ==>
  begin
    ring[t].credits[r] := ring[t].credits[r] - 1;
    if hand[t].loaded then
      count_credit(ring[t], r);
    endif;
  end;

end;

ruleset j: dir_t do

  -- Ready travels one register behind the credits, so a change is sampled
  -- only after every credit sent before it. The registers of a tile in
  -- reset hold, so its samples are lost. The sample is also the tile's
  -- registered P_tx_ready, whose fall lowers the tile's own ready on the
  -- other direction of the link.
  rule "upstream samples ready"
    USE_RESET &
    (hand[j].pending > 0 & credits_clear(j) | hand[j].pending = 0 & resample_matters(j))
  ==>
  var
    value: boolean;
    fell: boolean;
  begin
    value := next_sample(j);
    if hand[j].pending > 0 then
      hand[j].pending := hand[j].pending - 1;
    endif;
    if !tile_in_reset(upstream(j)) then
      fell := hand[j].view & !value;
      if !value then
        hand[j].armed := true;
        unload(j);
      elsif !hand[j].loaded &
            (LOAD_RULE & hand[j].view & hand[j].armed | !LOAD_RULE & !hand[j].view) then
        load(j);
      endif;
      hand[j].view := value;
      if fell then
        lower(partner(j));
      endif;
    endif;
  end;

  rule "ready rises"
    USE_RESET & !hand[j].ready & hand[j].enabled & quiet(j) &
    !tile_in_reset(downstream(j)) & input_empty(j) &
    (hand[partner(j)].armed | !LOW_SEEN_RULE)
  ==>
  begin
    hand[j].ready := true;
    hand[j].pending := hand[j].pending + 1;
  end;

  -- A notice is ready high for one sample. The next notice would come 17
  -- cycles later, after the partner's answer to this one has arrived.
  rule "notice"
    USE_RESET & NOTICE_RULE & !hand[j].ready & quiet(j) &
    !tile_in_reset(downstream(j)) &
    hand[partner(j)].view & !hand[partner(j)].armed & hand[partner(j)].pending = 0
  ==>
  begin
    hand[j].pending := 2;
  end;

  rule "port is disabled"
    USE_RESET & hand[j].enabled & disables < DISABLES & !tile_in_reset(downstream(j))
  ==>
  begin
    hand[j].enabled := false;
    disables := disables + 1;
    lower(j);
  end;

  rule "port is enabled"
    USE_RESET & !hand[j].enabled & !tile_in_reset(downstream(j))
  ==>
  begin
    hand[j].enabled := true;
  end;

end;

-- Reset of a tile: both of its ring ports, inputs and outputs

ruleset t: tile_t do

  rule "tile enters reset"
    USE_RESET & !in_reset[t] & resets < RESETS & (RESET_ANY | t = RTILE)
  ==>
  var
    input: dir_t;
  begin
    in_reset[t] := true;
    resets := resets + 1;

    -- Inputs: the ring link from the tile before, the reverse link from the tile after
    for v: vc_t do
      for i: 0..QMAX-1 do
        if i < ring[t].queue[v].count then
          drop(ring[t].queue[v].slot[i]);
        endif;
      end;
      ring[t].queue[v].count := 0;
      undefine ring[t].queue[v].slot;
    end;
    back[next_tile(t)].count := 0;
    for side: 0..1 do
      input := (side = 0 ? t : next_tile(t) + TILES);
      lower(input);
      hand[input].enabled := false;
    end;

    -- Outputs: the ring link to the tile after, the reverse link to the tile before
    unload(next_tile(t));
    unload(t + TILES);
    hand[next_tile(t)].view := false;
    hand[next_tile(t)].armed := false;
    hand[t + TILES].view := false;
    hand[t + TILES].armed := false;
  end;

  rule "tile leaves reset"
    USE_RESET & in_reset[t]
  ==>
  begin
    in_reset[t] := false;
  end;

end;

-- Properties

invariant "counter never exceeds free room"
  forall j: dir_t do !room_exceeded(j) end;

-- From every state the links can drain and load again, with every counter
-- back at its full room. A lost credit, a link whose counters never load
-- again and a ring that cannot drain all fail here.
liveness "links return to idle"
  !(USE_RESET & IDLE_CHECK) | idle();
