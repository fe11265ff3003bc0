-- Allocator grant, credit counter and ready reload for one output, cycle by cycle

-- One rule is one clock edge. Its parameters are the inputs of that cycle:
-- the request registers, a downstream queue read, and one event: a reset
-- or enable change of the downstream input, a fall of the ready that the
-- downstream sees from us (the other direction of the link), a notice, or
-- a reset of our own tile. The counter is the escape region (10 flits),
-- where the entering need of 10 is hardest to meet.

const
  INPUTS: 2;
  SIZE: 10;
  PACKET: 5;
  QUIET: 16;
  DEPTH: 9;

  -- Design rules that can be switched off to see the checks fail
  LOAD_RULE: true;

type
  input_t: 0..INPUTS-1;
  request_t: 0..2;
  flits_t: 0..SIZE;
  event_t: enum { STEADY, RESET_START, RESET_END, DISABLE, ENABLE, PARTNER_FALL, NOTICE,
                   TOP_RESET_START, TOP_RESET_END };

var
  -- Top: request registers, allocator and counter
  request: array[input_t] of request_t;
  history: array[0..DEPTH-1] of boolean;
  last_input: input_t;
  counter: flits_t;
  credit_reg: boolean;
  ready_reg: boolean;
  ready_q: boolean;
  armed: boolean;
  loaded: boolean;
  top_reset: boolean;

  -- Downstream input
  occupancy: flits_t;
  credit_pin: boolean;
  rx_ready: boolean;
  notice_q: boolean;
  open_packet: boolean;
  in_reset: boolean;
  enabled: boolean;
  quiet: 0..QUIET-1;

-- Room a request needs: 0 none, 1 continuing, 2 entering
function need(r: request_t): 0..SIZE;
begin
  return r * PACKET;
end;

-- history[k] is a grant registered k edges before the last one.
function output_busy(): boolean;
begin
  return history[0] | history[1] | history[2] | history[3];
end;

function input_busy(i: input_t): boolean;
begin
  return output_busy() & last_input = i;
end;

-- Flits granted but not yet stored downstream. The rest of a packet whose
-- head was ignored is ignored too, so it does not count.
function in_flight(): 0..2*PACKET;
var
  total: 0..2*PACKET;
begin
  total := 0;
  for k: 0..DEPTH-1 do
    if history[k] then
      if k <= 4 then
        total := total + PACKET;
      elsif open_packet then
        total := total + DEPTH - k;
      endif;
    endif;
  end;
  return total;
end;

function eligible(i: input_t): boolean;
begin
  return request[i] != 0 & !input_busy(i) & !output_busy() & loaded & !top_reset &
         counter >= need(request[i]);
end;

startstate
begin
  for i: input_t do
    request[i] := 0;
  end;
  for k: 0..DEPTH-1 do
    history[k] := false;
  end;
  last_input := INPUTS - 1;
  counter := 0;
  credit_reg := false;
  ready_reg := false;
  ready_q := false;
  armed := false;
  loaded := false;
  top_reset := false;
  occupancy := 0;
  credit_pin := false;
  rx_ready := false;
  notice_q := false;
  open_packet := false;
  in_reset := false;
  enabled := true;
  quiet := 0;
end;

ruleset r0: request_t; r1: request_t; read: boolean; event: event_t do

  rule "clock edge"
    (event != RESET_START | !in_reset) & (event != RESET_END | in_reset) &
    (event != DISABLE | enabled) & (event != ENABLE | !enabled) &
    (event != NOTICE | !rx_ready & !in_reset & quiet = QUIET - 1) &
    (event != TOP_RESET_START | !top_reset) & (event != TOP_RESET_END | top_reset) &
    (!read | occupancy > 0)
  ==>
  var
    grant: boolean;
    winner: input_t;
    next_counter: 0..SIZE+1;
    next_rx_ready: boolean;
    reload: boolean;
    arriving: 0..DEPTH;
  begin
    -- Grant: round robin from the input after the last winner
    grant := false;
    winner := last_input;
    for step: 1..INPUTS do
      if !grant & eligible((last_input + step) % INPUTS) then
        grant := true;
        winner := (last_input + step) % INPUTS;
      endif;
    end;
    if grant & SIZE - occupancy - in_flight() < need(request[winner]) then
      error "grant without the room it needs downstream";
    endif;

    -- Counter: decrement, credit, and the load after a low and two high
    -- samples of the registered ready
    if LOAD_RULE then
      reload := ready_reg & ready_q & armed & !loaded;
    else
      reload := ready_reg & !ready_q;
    endif;
    next_counter := counter;
    if grant then
      next_counter := next_counter - PACKET;
    endif;
    if credit_reg & loaded then
      if next_counter >= SIZE then
        error "credit arrives at a full counter";
      endif;
      next_counter := next_counter + 1;
    endif;
    if reload then
      next_counter := SIZE;
    endif;

    -- Flit on the output pins is captured downstream at this edge
    arriving := DEPTH;
    for k: 4..DEPTH-1 do
      if history[k] then
        arriving := k;
      endif;
    end;
    if arriving = 4 then
      open_packet := rx_ready & !notice_q & !in_reset;
    endif;
    if arriving < DEPTH & open_packet then
      if occupancy >= SIZE then
        error "flit arrives at a full downstream region";
      endif;
      occupancy := occupancy + 1;
    endif;
    if arriving = DEPTH - 1 then
      open_packet := false;
    endif;

    -- Downstream read returns a credit in its output register
    credit_reg := credit_pin;
    credit_pin := false;
    if read & !in_reset then
      occupancy := occupancy - 1;
      credit_pin := true;
    endif;

    -- Downstream ready. A notice is high for one cycle and restarts the
    -- quiet time. A fall of the ready seen from us restarts it too, and wins
    -- over a rise.
    next_rx_ready := rx_ready;
    if event = RESET_START then
      in_reset := true;
    elsif event = RESET_END then
      in_reset := false;
    elsif event = DISABLE then
      enabled := false;
    elsif event = ENABLE then
      enabled := true;
    endif;
    if in_reset then
      occupancy := 0;
      open_packet := false;
      credit_pin := false;
    endif;
    if notice_q then
      next_rx_ready := false;
    elsif event = NOTICE then
      next_rx_ready := true;
    elsif in_reset | !enabled | event = PARTNER_FALL then
      next_rx_ready := false;
    elsif !rx_ready & quiet = QUIET - 1 & occupancy = 0 & !open_packet & !credit_pin then
      next_rx_ready := true;
    endif;
    if in_reset | rx_ready | notice_q | event = PARTNER_FALL then
      quiet := 0;
    elsif quiet < QUIET - 1 then
      quiet := quiet + 1;
    endif;
    notice_q := event = NOTICE;

    -- Our reset clears the grant pipeline before the link pins. A packet
    -- whose head is already out is completed downstream, with filler if need be.
    if event = TOP_RESET_START then
      top_reset := true;
    elsif event = TOP_RESET_END then
      top_reset := false;
    endif;

    -- Register updates at the top. The first ready register is not reset.
    if top_reset then
      ready_q := false;
      armed := false;
      loaded := false;
      counter := 0;
    else
      ready_q := ready_reg;
      armed := armed | !ready_reg;
      if LOAD_RULE then
        loaded := ready_reg & (loaded | reload);
      else
        loaded := ready_reg;
      endif;
      counter := next_counter;
    endif;
    ready_reg := rx_ready;
    rx_ready := next_rx_ready;
    for k: 0..DEPTH-2 do
      history[DEPTH - 1 - k] := history[DEPTH - 2 - k];
    end;
    history[0] := grant;
    if top_reset then
      for k: 0..3 do
        history[k] := false;
      end;
    endif;
    if grant then
      last_input := winner;
    endif;
    request[0] := r0;
    request[1] := r1;
  end;

end;

invariant "counter never exceeds the free room downstream"
  loaded -> counter + occupancy + in_flight() <= SIZE;
