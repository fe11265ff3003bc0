-- Allocator grant, credit counter and ready reload for one output, cycle by cycle

-- One rule is one clock edge. Its parameters are the inputs of that cycle:
-- the request registers, a downstream queue read, and a downstream reset
-- or enable change. The counter is the escape region (10 flits), where
-- the entering need of 10 is hardest to meet.

const
  INPUTS: 2;
  SIZE: 10;
  PACKET: 5;
  QUIET: 16;
  DEPTH: 9;

type
  input_t: 0..INPUTS-1;
  request_t: 0..2;
  flits_t: 0..SIZE;
  event_t: enum { STEADY, RESET_START, RESET_END, DISABLE, ENABLE };

var
  -- Top: request registers, allocator and counter
  request: array[input_t] of request_t;
  history: array[0..DEPTH-1] of boolean;
  last_input: input_t;
  counter: flits_t;
  credit_reg: boolean;
  ready_reg: boolean;
  ready_q: boolean;

  -- Downstream input
  occupancy: flits_t;
  credit_pin: boolean;
  rx_ready: boolean;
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
  return request[i] != 0 & !input_busy(i) & !output_busy() & ready_q &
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
  occupancy := 0;
  credit_pin := false;
  rx_ready := false;
  open_packet := false;
  in_reset := false;
  enabled := true;
  quiet := 0;
end;

ruleset r0: request_t; r1: request_t; read: boolean; event: event_t do

  rule "clock edge"
    (event != RESET_START | !in_reset) & (event != RESET_END | in_reset) &
    (event != DISABLE | enabled) & (event != ENABLE | !enabled) &
    (!read | occupancy > 0)
  ==>
  var
    grant: boolean;
    winner: input_t;
    next_counter: 0..SIZE+1;
    next_rx_ready: boolean;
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

    -- Counter: decrement, credit, reload on the rising registered ready
    next_counter := counter;
    if grant then
      next_counter := next_counter - PACKET;
    endif;
    if credit_reg & ready_q then
      if next_counter >= SIZE then
        error "credit arrives at a full counter";
      endif;
      next_counter := next_counter + 1;
    endif;
    if ready_reg & !ready_q then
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
      open_packet := rx_ready & !in_reset;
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

    -- Downstream ready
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
    if in_reset | !enabled then
      next_rx_ready := false;
    elsif !rx_ready & quiet = QUIET - 1 & occupancy = 0 & !open_packet & !credit_pin then
      next_rx_ready := true;
    endif;
    if in_reset | rx_ready then
      quiet := 0;
    elsif quiet < QUIET - 1 then
      quiet := quiet + 1;
    endif;

    -- Register updates at the top
    ready_q := ready_reg;
    ready_reg := rx_ready;
    rx_ready := next_rx_ready;
    counter := next_counter;
    for k: 0..DEPTH-2 do
      history[DEPTH - 1 - k] := history[DEPTH - 2 - k];
    end;
    history[0] := grant;
    if grant then
      last_input := winner;
    endif;
    request[0] := r0;
    request[1] := r1;
  end;

end;

invariant "counter never exceeds the free room downstream"
  ready_q -> counter + occupancy + in_flight() <= SIZE;
