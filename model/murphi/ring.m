-- Credit, ready and bubble protocol on one direction of a ring of tiles

-- Room and credits are counted in whole packets (one unit = 5 flits).
-- Every tile has a ring input fed by the tile before it and a terminal
-- output that always sinks. Terminals inject straight onto the ring.
-- Tile GTILE also has a global port whose output is looped back to its
-- own global input, so phase-0 packets cross the global hop, change to
-- VC2 or VC3 and come back onto the same ring. A remote packet is given
-- its final tile (REMOTE_DEST) when it crosses the hop.

const
  TILES: 3;
  ESC: 2;
  SHARED: 2;
  QMAX: 2;
  GTILE: 0;
  RTILE: 1;
  STILE: 1;
  REMOTE_DEST: 2;

  -- Configuration
  USE_GLOBAL: false;
  USE_RESET: false;
  ADAPTIVE: true;
  LOCAL_TRAFFIC: true;
  WATCH: 1;
  STARVE_CHECK: false;
  STARVE_PASSES: 4;
  PAUSE_AFTER: 1;

  -- Design rules that can be switched off to see the checks fail
  BUBBLE_RULE: true;
  QUIET_RULE: true;
  RESET_LENGTH_RULE: true;
  ENTRY_PAUSE: true;

type
  tile_t: 0..TILES-1;
  vc_t: 0..3;
  region_t: 0..2;
  room_t: 0..QMAX;
  count_t: 0..QMAX;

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
    credits: array[region_t] of room_t;
    ready: boolean;
    seen: boolean;
    partner_reset: boolean;
  end;

  terminal_t: record
    full: boolean;
    escape: boolean;
    packet: packet_t;
  end;

var
  ring: array[tile_t] of port_t;
  glob: port_t;
  waiting: terminal_t;
  in_reset: boolean;
  watch: 0..2;
  waited: 0..STARVE_PASSES;

  -- Entry pause of tile STILE on the VC1 region of its ring output
  pause: boolean;
  passes: 0..PAUSE_AFTER;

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

function tile_in_reset(t: tile_t): boolean;
begin
  return USE_RESET & in_reset & t = RTILE;
end;

function upstream_in_reset(t: tile_t): boolean;
begin
  return tile_in_reset((t + TILES - 1) % TILES);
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

function can_send(var p: port_t; v: vc_t; room: 1..2): boolean;
begin
  return p.seen & !p.wire_full & p.counter[region(v)] >= room;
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
procedure arrive(var p: port_t; v: vc_t; k: packet_t);
begin
  if p.ready then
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
procedure send(var p: port_t; v: vc_t; k: packet_t);
begin
  p.counter[region(v)] := p.counter[region(v)] - 1;
  if USE_RESET then
    p.wire_full := true;
    p.wire_vc := v;
    p.wire_packet := k;
  else
    arrive(p, v, k);
  endif;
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

procedure check_room(var p: port_t);
begin
  for r: region_t do
    if p.seen & p.counter[r] + p.credits[r] + used(p, r) > size(r) then
      error "counter exceeds free room";
    endif;
  end;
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
    return can_send(ring[n], 1, need(false));
  endif;
  return can_send(ring[n], 0, need(false)) | can_send(ring[n], 1, need(false));
end;

-- Counts restart whenever the waiting packet has room, since the
-- round-robin arbiters then give it its turn.
procedure observe();
begin
  if entering_can_move() then
    waited := 0;
  endif;
  if waiting.full & !pause & can_send(ring[next_tile(STILE)], 1, need(false)) then
    passes := 0;
  endif;
end;

-- Entry pause
-- A waiting packet at tile STILE always waits on VC1, because an adaptive
-- packet falls back to VC1 while the shared pool lacks room. The pause holds
-- continuing VC1 packets of tile STILE once PAUSE_AFTER of them have passed.

function paused(t: tile_t; v: vc_t): boolean;
begin
  return ENTRY_PAUSE & pause & t = STILE & v = 1;
end;

procedure count_pass(t: tile_t; v: vc_t);
begin
  if STARVE_CHECK & waiting.full & t = STILE & v = 1 then
    if waited = STARVE_PASSES then
      error "entering packet starves behind continuing traffic";
    endif;
    waited := waited + 1;
  endif;
  if ENTRY_PAUSE & waiting.full & t = STILE & v = 1 then
    if passes < PAUSE_AFTER then
      passes := passes + 1;
    endif;
    if passes = PAUSE_AFTER then
      pause := true;
    endif;
  endif;
end;

procedure end_pause();
begin
  pause := false;
  passes := 0;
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
    return paused(n, 1) | !can_send(ring[next_tile(n)], 1, need(true));
  else
    return !(USE_GLOBAL & can_send(glob, 3, 1));
  endswitch;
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
    ring[t].ready := true;
    ring[t].seen := true;
    ring[t].partner_reset := false;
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
  glob.ready := true;
  glob.seen := true;
  glob.partner_reset := false;
  waiting.full := false;
  undefine waiting.escape;
  undefine waiting.packet;
  in_reset := false;
  watch := 0;
  waited := 0;
  pause := false;
  passes := 0;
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
    can_send(ring[next_tile(t)], v, need(true)) & !paused(t, v)
  ==>
  var
    k: packet_t;
  begin
    k := ring[t].queue[v].slot[0];
    take_head(ring[t], v);
    send(ring[next_tile(t)], v, k);
    count_pass(t, v);
    check_room(ring[next_tile(t)]);
    observe();
  end;

  -- A change from an adaptive VC to the escape VC counts as entering.
  rule "ring head falls back to escape"
    v % 2 = 0 &
    ring[t].queue[v].count > 0 & target(ring[t].queue[v].slot[0], t) = 1 &
    can_send(ring[next_tile(t)], v + 1, need(false))
  ==>
  var
    k: packet_t;
  begin
    k := ring[t].queue[v].slot[0];
    take_head(ring[t], v);
    send(ring[next_tile(t)], v + 1, k);
    check_room(ring[next_tile(t)]);
    observe();
  end;

end;

-- Global hop of tile GTILE and the global input

ruleset v: 0..1; w: 2..3; d: tile_t do

  rule "ring head crosses the global hop"
    USE_GLOBAL & (v = 0 | w = 3) & d = REMOTE_DEST &
    ring[GTILE].queue[v].count > 0 & target(ring[GTILE].queue[v].slot[0], GTILE) = 2 &
    can_send(glob, w, 1)
  ==>
  var
    k: packet_t;
  begin
    k := ring[GTILE].queue[v].slot[0];
    k.remote := false;
    k.dest := d;
    take_head(ring[GTILE], v);
    send(glob, w, k);
    check_room(glob);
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
    can_send(ring[next_tile(GTILE)], w, need(false))
  ==>
  var
    k: packet_t;
  begin
    k := glob.queue[v].slot[0];
    take_head(glob, v);
    send(ring[next_tile(GTILE)], w, k);
    check_room(ring[next_tile(GTILE)]);
  end;

end;

-- Terminal inputs enter the ring on VC0 or VC1 and need two packets of room

ruleset t: tile_t; escape: boolean; remote: boolean; dest: tile_t; mark: boolean; w: 0..1 do

  rule "terminal packet enters the ring"
    !tile_in_reset(t) & !(STARVE_CHECK & t = STILE) &
    (!escape | w = 1) & (ADAPTIVE | escape) & (USE_GLOBAL | !remote) &
    (remote -> (dest = 0 & t != GTILE)) & (!remote -> (dest != t & LOCAL_TRAFFIC)) &
    (mark -> (watched(t, escape, remote, dest) & watch = 0)) &
    can_send(ring[next_tile(t)], w, need(false))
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
    send(ring[next_tile(t)], w, k);
    check_room(ring[next_tile(t)]);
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

ruleset w: 0..1 do

  rule "waiting packet enters the ring"
    STARVE_CHECK & waiting.full & (!waiting.escape | w = 1) &
    can_send(ring[next_tile(STILE)], w, need(false))
  ==>
  begin
    send(ring[next_tile(STILE)], w, waiting.packet);
    waiting.full := false;
    undefine waiting.escape;
    undefine waiting.packet;
    waited := 0;
    end_pause();
    observe();
  end;

end;

rule "entry pause ends when the downstream is not ready"
  pause & !ring[next_tile(STILE)].seen
==>
begin
  end_pause();
end;

rule "entry pause times out"
  pause & ring[next_tile(STILE)].seen & downstream_stuck()
==>
begin
  pause := false;
  passes := PAUSE_AFTER - 1;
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
    arrive(ring[t], v, k);
  end;

end;

ruleset t: tile_t; r: region_t do

  -- Credits are ignored while the upstream sees ready low.
  rule "credit arrives on the ring link"
    USE_RESET & ring[t].credits[r] > 0
  ==>
  begin
    ring[t].credits[r] := ring[t].credits[r] - 1;
    if ring[t].seen & !upstream_in_reset(t) then
      count_credit(ring[t], r);
    endif;
  end;

end;

ruleset t: tile_t do

  -- Ready travels one register behind the credits, so a change is seen
  -- only after every credit sent before it has been counted.
  rule "upstream sees ready change"
    USE_RESET & ring[t].seen != ring[t].ready & !upstream_in_reset(t) &
    ring[t].credits[0] = 0 & ring[t].credits[1] = 0 & ring[t].credits[2] = 0
  ==>
  begin
    ring[t].seen := ring[t].ready;
    if ring[t].ready then
      for r: region_t do
        ring[t].counter[r] := size(r);
      end;
    endif;
    check_room(ring[t]);
  end;

  -- The quiet time covers a packet granted upstream before it saw ready
  -- fall, and the upstream seeing the fall.
  rule "ready rises"
    USE_RESET & !ring[t].ready & !tile_in_reset(t) & !ring[t].partner_reset &
    !ring[t].seen & (!ring[t].wire_full | !QUIET_RULE) &
    forall v: vc_t do ring[t].queue[v].count = 0 end
  ==>
  begin
    ring[t].ready := true;
  end;

  rule "ready falls after the link partner resets"
    USE_RESET & ring[t].partner_reset
  ==>
  begin
    ring[t].ready := false;
    ring[t].partner_reset := false;
  end;

end;

-- Reset of tile RTILE

rule "tile enters reset"
  USE_RESET & !in_reset
==>
begin
  in_reset := true;
  for v: vc_t do
    for i: 0..QMAX-1 do
      if i < ring[RTILE].queue[v].count then
        drop(ring[RTILE].queue[v].slot[i]);
      endif;
    end;
    ring[RTILE].queue[v].count := 0;
    undefine ring[RTILE].queue[v].slot;
  end;
  ring[RTILE].ready := false;
  ring[RTILE].partner_reset := false;
  for r: region_t do
    ring[next_tile(RTILE)].counter[r] := 0;
  end;
  ring[next_tile(RTILE)].seen := false;
  ring[next_tile(RTILE)].partner_reset := true;
end;

-- The minimum reset length lets the neighbour drop its ready first.
rule "tile leaves reset"
  USE_RESET & in_reset & (!ring[next_tile(RTILE)].partner_reset | !RESET_LENGTH_RULE)
==>
begin
  in_reset := false;
end;

-- Properties

invariant "counter never exceeds free room"
  forall t: tile_t do forall r: region_t do
    ring[t].seen ->
      ring[t].counter[r] + ring[t].credits[r] + used(ring[t], r) +
      (ring[t].wire_full & region(ring[t].wire_vc) = r ? 1 : 0) <= size(r)
  end end;
