const
  -- the tile has 4 FIFO entries
  DEPTH: 2;
  TAGS: 4;

  -- true selects the per-lane push and per-lane ready that the design review
  -- rejected in finding R1; the checked model keeps it false
  LANE_PUSH: false;

type
  lane_t: 0..3;
  code_t: 0..2;
  tag_t: 0..TAGS-1;
  count_t: 0..DEPTH;
  slot_t: 0..DEPTH-1;
  consumer_t: 0..1;
  owner_t: 0..2;
  mask_t: 0..15;
  take_t: 0..3;

  fifo_t: record
    count: count_t;
    entry: array [slot_t] of tag_t;
  end;

const
  UNROUTED: 2;

var
  -- configuration, fixed after the start state
  code: code_t;
  owner: array [lane_t] of owner_t;

  -- tables derived from the configuration
  lowest: array [lane_t] of lane_t;
  routed: array [lane_t] of boolean;
  open: array [lane_t] of boolean;
  active: array [consumer_t] of boolean;

  -- sending output register and its word source
  send_valid: array [lane_t] of boolean;
  send_data: array [lane_t] of tag_t;
  send_next: array [lane_t] of tag_t;

  -- receiving FIFOs and their registered readies
  ready: array [lane_t] of boolean;
  fifo: array [lane_t] of fifo_t;

  -- scoreboard
  expect: array [consumer_t] of tag_t;

  -- functions of the state above, kept to make the rule guards cheap
  may_offer: array [lane_t] of boolean;
  may_take: array [consumer_t] of boolean;

function bit(m: mask_t; b: lane_t): boolean;
begin
  return (m >> b) % 2 = 1;
end;

procedure derive();
begin
  for l: lane_t do
    may_offer[l] := lowest[l] = l & open[l] & (!send_valid[l] | ready[l]);
  endfor;
  for c: consumer_t do
    may_take[c] := active[c];
  endfor;
  for l: lane_t do
    if owner[l] != UNROUTED & fifo[l].count = 0 then
      may_take[owner[l]] := false;
    endif;
  endfor;
end;

-- offers and takes that change nothing are left out to avoid duplicate edges
function canonical(offer: mask_t; take: take_t): boolean;
begin
  for l: lane_t do
    if bit(offer, l) & !may_offer[l] then
      return false;
    endif;
  endfor;
  for c: consumer_t do
    if bit(take, c) & !may_take[c] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clock(offer: mask_t; take: take_t);
var
  whole: array [lane_t] of boolean;
  moved: array [lane_t] of boolean;
  push: array [lane_t] of boolean;
  free: array [lane_t] of boolean;
begin
  -- the receiver expects one valid and one ready per sub-channel
  for l: lane_t do
    assert send_valid[l] = send_valid[lowest[l]] "valid on only some lanes of a sub-channel";
    if !LANE_PUSH then
      assert ready[l] = ready[lowest[l]] "ready differs between lanes of a sub-channel";
    endif;
  endfor;

  -- transfers on the link
  for l: lane_t do
    whole[l] := true;
  endfor;
  for l: lane_t do
    if !send_valid[l] then
      whole[lowest[l]] := false;
    endif;
  endfor;
  for l: lane_t do
    moved[l] := whole[lowest[l]] & ready[lowest[l]];
    if LANE_PUSH then
      push[l] := send_valid[l] & ready[l] & routed[l];
    else
      push[l] := moved[l] & routed[l];
    endif;
    assert !moved[l] | open[l] "transfer on a sub-channel with no routed lane";
  endfor;

  -- pops by the two output sub-channels
  for l: lane_t do
    if owner[l] != UNROUTED then
      if bit(take, owner[l]) then
        assert fifo[l].count > 0 "pop of an empty FIFO lane";
        assert fifo[l].entry[0] = expect[owner[l]] "byte lost, repeated or out of line";
        for k := 0 to DEPTH - 2 do
          if k + 1 < fifo[l].count then
            fifo[l].entry[k] := fifo[l].entry[k + 1];
          endif;
        endfor;
        undefine fifo[l].entry[fifo[l].count - 1];
        fifo[l].count := fifo[l].count - 1;
      endif;
    endif;
  endfor;
  for c: consumer_t do
    if bit(take, c) then
      expect[c] := (expect[c] + 1) % TAGS;
    endif;
  endfor;

  -- pushes of routed lanes, unrouted bytes dropped
  for l: lane_t do
    if push[l] then
      assert fifo[l].count < DEPTH "push into a full FIFO lane";
      fifo[l].entry[fifo[l].count] := send_data[l];
      fifo[l].count := fifo[l].count + 1;
    endif;
  endfor;

  -- sending register advances
  for l: lane_t do
    whole[l] := !send_valid[l] | moved[l];
  endfor;
  for l: lane_t do
    if whole[lowest[l]] then
      if bit(offer, lowest[l]) then
        send_valid[l] := true;
        send_data[l] := send_next[lowest[l]];
      else
        send_valid[l] := false;
        undefine send_data[l];
      endif;
    endif;
  endfor;
  for l: lane_t do
    if bit(offer, l) then
      send_next[l] := (send_next[l] + 1) % TAGS;
    endif;
  endfor;

  -- registered readies from the counts after this edge
  for l: lane_t do
    free[l] := open[l];
  endfor;
  for l: lane_t do
    if routed[l] & fifo[l].count = DEPTH then
      free[lowest[l]] := false;
    endif;
  endfor;
  for l: lane_t do
    if LANE_PUSH then
      ready[l] := routed[l] & fifo[l].count < DEPTH;
    else
      ready[l] := free[lowest[l]];
    endif;
  endfor;

  derive();
end;

ruleset width: code_t; o0: owner_t; o1: owner_t; o2: owner_t; o3: owner_t do
  startstate "reset"
    code := width;
    owner[0] := o0;
    owner[1] := o1;
    owner[2] := o2;
    owner[3] := o3;
    for l: lane_t do
      if code = 0 then
        lowest[l] := l;
      elsif code = 1 then
        lowest[l] := l - l % 2;
      else
        lowest[l] := 0;
      endif;
      routed[l] := owner[l] != UNROUTED;
    endfor;
    for l: lane_t do
      open[l] := false;
    endfor;
    for l: lane_t do
      if routed[l] then
        open[lowest[l]] := true;
      endif;
    endfor;
    for l: lane_t do
      open[l] := open[lowest[l]];
    endfor;
    for c: consumer_t do
      active[c] := false;
      expect[c] := 0;
    endfor;
    for l: lane_t do
      if routed[l] then
        active[owner[l]] := true;
      endif;
    endfor;
    for l: lane_t do
      send_valid[l] := false;
      undefine send_data[l];
      if lowest[l] = l then
        send_next[l] := 0;
      else
        undefine send_next[l];
      endif;
      ready[l] := false;
      fifo[l].count := 0;
      undefine fifo[l].entry;
    endfor;
    derive();
  endstartstate;
endruleset;

-- one firing is one rising edge of clk
ruleset offer: mask_t; take: take_t do
  rule "edge"
    canonical(offer, take)
  ==>
    clock(offer, take);
  endrule;
endruleset;

-- a link with nothing routed does nothing, and consumer 1 never owns the
-- lowest routed lane, which drops the mirror image of every configuration
assume "routed and in canonical order"
  exists l: lane_t do routed[l] endexists &
  forall l: lane_t do
    (owner[l] = 1) -> exists k: lane_t do k < l & owner[k] = 0 endexists
  endforall;

ruleset c: consumer_t do
  liveness "consumer reaches tag 0" !active[c] | expect[c] = 0;
  liveness "consumer reaches tag 2" !active[c] | expect[c] = 2;
endruleset;
