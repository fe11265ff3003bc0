-- Entry pause of one region of a ring output

-- Room is counted in packets (one unit = 5 flits) and the region holds two.
-- The continuing input has CONTINUING VCs that continue into the region
-- (one for an escape region, VC0 and VC2 for the shared pool) and shares
-- the grants among them round robin. Another input holds an entering
-- packet. A credit returns as soon as the downstream drains a packet, and
-- the output picks freely between the two inputs.

-- Time is not modelled. The wait may reach its limit whenever an entering
-- packet waits. A pause may end without an entering grant whenever the
-- entering packet lacks room or has gone, which stands for 64 cycles
-- without a credit and for 8 idle cycles.

const
  CONTINUING: 1;
  ROOM: 2;
  HOLDS: 1;

  -- Design rule that can be switched off to see the check fail
  TURN_RULE: true;

type
  vc_t: 0..CONTINUING-1;

var
  counter: 0..ROOM;
  head: array[vc_t] of boolean;
  last_vc: vc_t;
  entering: boolean;
  pause: boolean;
  owed: boolean;

  -- Pauses that have held the head while it had room, and whether the
  -- current one does
  held: array[vc_t] of 0..HOLDS;
  holding: array[vc_t] of boolean;

function eligible(v: vc_t): boolean;
begin
  return head[v] & counter >= 1 & !pause;
end;

-- Round robin among the continuing VCs, from the one after the last winner
function picked(v: vc_t): boolean;
begin
  for step: 1..CONTINUING do
    if eligible((last_vc + step) % CONTINUING) then
      return (last_vc + step) % CONTINUING = v;
    endif;
  end;
  return false;
end;

procedure observe();
begin
  for v: vc_t do
    if pause & head[v] & counter >= 1 & !holding[v] then
      if held[v] = HOLDS then
        error "continuing packet held by one pause too many";
      endif;
      holding[v] := true;
    endif;
  end;
end;

procedure end_pause();
begin
  if pause then
    pause := false;
    owed := TURN_RULE;
    for v: vc_t do
      if holding[v] then
        held[v] := held[v] + 1;
        holding[v] := false;
      endif;
    end;
  endif;
end;

startstate
begin
  counter := ROOM;
  for v: vc_t do
    head[v] := false;
    held[v] := 0;
    holding[v] := false;
  end;
  last_vc := 0;
  entering := false;
  pause := false;
  owed := false;
end;

ruleset v: vc_t do

  rule "continuing packet reaches the head"
    !head[v]
  ==>
  begin
    head[v] := true;
    observe();
  end;

  rule "continuing packet is granted"
    picked(v)
  ==>
  begin
    head[v] := false;
    held[v] := 0;
    holding[v] := false;
    counter := counter - 1;
    last_vc := v;
    owed := false;
    observe();
  end;

end;

rule "entering packet reaches the head"
  !entering
==>
begin
  entering := true;
  observe();
end;

rule "entering packet is granted"
  entering & counter = ROOM
==>
begin
  entering := false;
  counter := 0;
  end_pause();
  observe();
end;

rule "downstream returns a credit"
  counter < ROOM
==>
begin
  counter := counter + 1;
  observe();
end;

rule "wait reaches its limit"
  entering & counter < ROOM & !pause & !owed
==>
begin
  pause := true;
  observe();
end;

rule "pause ends without an entering grant"
  pause & (counter < ROOM | !entering)
==>
begin
  end_pause();
  observe();
end;
