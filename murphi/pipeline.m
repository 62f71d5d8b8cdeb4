const
  -- the tile has 4 FIFO entries and RETIME_DEPTH 4
  DEPTH: 2;
  BUFFER: 2;
  RETIME: 2;
  PE_STAGES: 2;
  TAGS: 4;
  CONFIGS: 9;

  -- data 0 of an unused lane, distinct from every tag
  ZERO: TAGS;
  NONE: 8;

  -- select values of w input lane 0 and PE output lane 0
  FROM_W: 13;
  FROM_PE: 17;

type
  lane_t: 0..3;

  -- lanes 0 to 3 are the w input and e output lanes, 4 to 7 the PE's
  port_t: 0..7;
  link_t: 0..8;
  half_t: 0..1;
  tag_t: 0..TAGS-1;
  byte_t: 0..TAGS;
  select_t: 0..31;
  depth_t: 0..7;
  retime_t: 0..RETIME;
  stage_t: 0..RETIME-1;
  pe_stage_t: 0..PE_STAGES-1;
  code_t: 0..2;
  mask_t: 0..15;
  config_t: 0..CONFIGS-1;

  queue_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of tag_t;
  end;

var
  -- configuration, fixed after the start state
  setting: config_t;
  code_w: code_t;
  code_e: code_t;
  split: boolean;
  select: array [port_t] of select_t;
  depth: array [port_t] of depth_t;

  -- tables derived from the configuration
  source: array [port_t] of link_t;
  used: array [port_t] of boolean;
  active: array [port_t] of boolean;
  retime: array [port_t] of retime_t;
  out_lowest: array [port_t] of port_t;
  in_lowest: array [port_t] of port_t;
  routed: array [port_t] of boolean;
  open: array [port_t] of boolean;

  -- sender on the w link
  send_valid: array [lane_t] of boolean;
  send_data: array [lane_t] of tag_t;
  send_next: array [lane_t] of tag_t;

  -- w input FIFO and PE output buffer, with their registered readies
  queue: array [port_t] of queue_t;
  ready: array [port_t] of boolean;

  -- retiming bank and output registers
  stage_valid: array [port_t] of array [stage_t] of boolean;
  stage_data: array [port_t] of array [stage_t] of byte_t;
  out_valid: array [port_t] of boolean;
  out_data: array [port_t] of byte_t;

  -- PE pipeline, one per half; half 0 carries the whole sample when not split
  pe_valid: array [half_t] of array [pe_stage_t] of boolean;
  pe_tag: array [half_t] of array [pe_stage_t] of tag_t;

  -- scoreboard, one per output sub-channel at its lowest lane
  expect: array [port_t] of tag_t;

  -- functions of the state above, kept to make the rule guards cheap
  may_offer: array [lane_t] of boolean;
  may_ready: array [lane_t] of boolean;

function bit(m: mask_t; b: lane_t): boolean;
begin
  return (m >> b) % 2 = 1;
end;

function lowest(code: code_t; p: port_t): port_t;
begin
  if code = 0 then
    return p;
  elsif code = 1 then
    return p - p % 2;
  else
    return p - p % 4;
  endif;
end;

function output_lane(o: port_t): 0..19;
begin
  if o < 4 then
    return 4 + o;
  else
    return 12 + o;
  endif;
end;

function half(p: port_t): half_t;
begin
  if split & p % 4 >= 2 then
    return 1;
  else
    return 0;
  endif;
end;

function capacity(s: port_t): 0..DEPTH;
begin
  if s < 4 then
    return DEPTH;
  else
    return BUFFER;
  endif;
end;

procedure configure(n: config_t);
begin
  setting := n;
  for o: port_t do
    select[o] := 0;
    depth[o] := 0;
  endfor;
  split := false;

  -- fused w to fused e, retimed 2; lane 1's depth is ignored
  if n = 0 then
    code_w := 2;
    code_e := 2;
    for b: lane_t do
      select[b] := FROM_W + b;
    endfor;
    depth[0] := 2;
    depth[1] := 1;

  -- 8-bit lanes crossed, a depth above RETIME_DEPTH, a select above 20
  elsif n = 1 then
    code_w := 0;
    code_e := 0;
    select[0] := FROM_W + 1;
    select[1] := FROM_W + 0;
    select[2] := 25;
    depth[0] := 1;
    depth[1] := 7;

  -- fused input split between an output and a PE half, the half's result
  -- on the upper output sub-channel with its lowest lane unused
  elsif n = 2 then
    code_w := 2;
    code_e := 1;
    split := true;
    select[0] := FROM_W + 0;
    select[1] := FROM_W + 1;
    select[3] := FROM_PE + 3;
    select[6] := FROM_W + 2;
    select[7] := FROM_W + 3;
    depth[0] := 1;
    depth[6] := 1;

  -- input through the PE to the output
  elsif n = 3 then
    code_w := 2;
    code_e := 2;
    for b: lane_t do
      select[4 + b] := FROM_W + b;
      select[b] := FROM_PE + b;
    endfor;
    depth[0] := 1;

  -- two output lanes select w lane 1: e lane 1 wins and PE lane 0 carries 0
  elsif n = 4 then
    code_w := 1;
    code_e := 2;
    split := true;
    select[0] := FROM_W + 0;
    select[1] := FROM_W + 1;
    select[2] := FROM_PE + 1;
    select[4] := FROM_W + 1;
    select[5] := FROM_W + 2;
    depth[4] := 2;

  -- fused input to both PE halves, each half's result on its own output
  -- sub-channel, crossed, so that the halves stall apart
  elsif n = 5 then
    code_w := 2;
    code_e := 1;
    split := true;
    for b: lane_t do
      select[4 + b] := FROM_W + b;
    endfor;
    select[0] := FROM_PE + 2;
    select[1] := FROM_PE + 3;
    select[2] := FROM_PE + 0;
    select[3] := FROM_PE + 1;

  -- fused input to both PE halves, joined again at a fused output
  elsif n = 6 then
    code_w := 2;
    code_e := 2;
    split := true;
    for b: lane_t do
      select[4 + b] := FROM_W + b;
      select[b] := FROM_PE + b;
    endfor;
    depth[4] := 1;

  -- fused input forked to the PE and straight across, joined at the output
  elsif n = 7 then
    code_w := 2;
    code_e := 2;
    split := true;
    select[0] := FROM_W + 0;
    select[1] := FROM_W + 1;
    select[2] := FROM_PE + 2;
    select[3] := FROM_PE + 3;
    select[6] := FROM_W + 2;
    select[7] := FROM_W + 3;
    depth[6] := 1;

  -- the two PE halves in series
  else
    code_w := 1;
    code_e := 1;
    split := true;
    select[4] := FROM_W + 0;
    select[5] := FROM_W + 1;
    select[6] := FROM_PE + 0;
    select[7] := FROM_PE + 1;
    select[2] := FROM_PE + 2;
    select[3] := FROM_PE + 3;
    depth[2] := 1;
  endif;
end;

procedure derive_tables();
var
  lane: 0..31;
begin
  -- select decode and the lowest-lane conflict rule
  for o: port_t do
    if select[o] = 0 | select[o] > 20 then
      source[o] := NONE;
    else
      lane := select[o] - 1;
      assert lane >= 12 "select of an input lane outside the model";
      source[o] := lane - 12;
    endif;
  endfor;
  for o: port_t do
    used[o] := source[o] != NONE;
    for p: port_t do
      if source[p] = source[o] & output_lane(p) < output_lane(o) then
        used[o] := false;
      endif;
    endfor;
    if !used[o] then
      source[o] := NONE;
    endif;
  endfor;

  -- sub-channels
  for p: port_t do
    if p < 4 then
      out_lowest[p] := lowest(code_e, p);
      in_lowest[p] := lowest(code_w, p);
    elsif split then
      out_lowest[p] := lowest(1, p);
      in_lowest[p] := lowest(1, p);
    else
      out_lowest[p] := lowest(2, p);
      in_lowest[p] := lowest(2, p);
    endif;
    active[p] := false;
    routed[p] := false;
    open[p] := false;
  endfor;
  for o: port_t do
    if used[o] then
      active[out_lowest[o]] := true;
      routed[source[o]] := true;
      assert !(o >= 4 & source[o] >= 4 & half(o) <= half(source[o])) "PE fed from its own or a later half";
    endif;
  endfor;
  for s: port_t do
    if routed[s] then
      open[in_lowest[s]] := true;
    endif;
  endfor;
  for p: port_t do
    active[p] := active[out_lowest[p]];
    open[p] := open[in_lowest[p]];
    if depth[out_lowest[p]] > RETIME then
      retime[p] := RETIME;
    else
      retime[p] := depth[out_lowest[p]];
    endif;
  endfor;
end;

procedure derive();
begin
  for l: lane_t do
    may_offer[l] := in_lowest[l] = l & open[l] & (!send_valid[l] | ready[l]);
    may_ready[l] := out_lowest[l] = l & active[l] & out_valid[l];
  endfor;
end;

-- offers and readies that change nothing are left out to avoid duplicate edges
function canonical(offer: mask_t; accept: mask_t): boolean;
begin
  for l: lane_t do
    if bit(offer, l) & !may_offer[l] then
      return false;
    endif;
    if bit(accept, l) & !may_ready[l] then
      return false;
    endif;
  endfor;
  return true;
end;

procedure clock(offer: mask_t; accept: mask_t);
var
  whole: array [port_t] of boolean;
  moved: array [lane_t] of boolean;
  out_ready: array [port_t] of boolean;
  advance: array [port_t] of boolean;
  take: array [port_t] of boolean;
  word: array [port_t] of byte_t;
  pop: array [port_t] of boolean;
  push: array [port_t] of boolean;
  push_data: array [port_t] of tag_t;
  sample: array [half_t] of boolean;
  sample_tag: array [half_t] of tag_t;
  enable: array [half_t] of boolean;
  result: tag_t;
  d: retime_t;
  h: half_t;
  s: port_t;
begin
  -- every sub-channel shows one valid and one ready
  for p: port_t do
    assert out_valid[p] = out_valid[out_lowest[p]] "valid on only some lanes of an output sub-channel";
    assert ready[p] = ready[in_lowest[p]] "ready differs between lanes of an input sub-channel";
  endfor;
  for l: lane_t do
    assert send_valid[l] = send_valid[in_lowest[l]] "valid on only some lanes of an input sub-channel";
  endfor;

  -- readies seen by the output registers: the e receiver's, or the PE's
  for p: port_t do
    if p < 4 then
      out_ready[p] := bit(accept, out_lowest[p]);
    else
      out_ready[p] := ready[out_lowest[p]];
    endif;
  endfor;

  -- words leaving the output registers
  for half_index: half_t do
    sample[half_index] := false;
    undefine sample_tag[half_index];
  endfor;
  for o: port_t do
    if out_lowest[o] = o & out_valid[o] & out_ready[o] then
      for p: port_t do
        if out_lowest[p] = o then
          if used[p] then
            assert out_data[p] = expect[o] "word lost, repeated or out of line";
          else
            assert out_data[p] = ZERO "unused lane does not carry 0";
          endif;
        endif;
      endfor;
      if o >= 4 then
        sample[half(o)] := true;
        sample_tag[half(o)] := expect[o];
      endif;
      expect[o] := (expect[o] + 1) % TAGS;
    endif;
  endfor;

  -- pipeline enables and crossbar takes
  for o: port_t do
    whole[o] := true;
  endfor;
  for p: port_t do
    if used[p] then
      if queue[source[p]].count = 0 then
        whole[out_lowest[p]] := false;
      endif;
    endif;
  endfor;
  for p: port_t do
    advance[p] := !out_valid[out_lowest[p]] | out_ready[p];
    take[p] := advance[p] & active[p] & whole[out_lowest[p]];
    pop[p] := false;
    push[p] := false;
    undefine push_data[p];
  endfor;
  for p: port_t do
    if take[p] & used[p] then
      word[p] := queue[source[p]].entry[0];
      pop[source[p]] := true;
    else
      word[p] := ZERO;
    endif;
  endfor;

  -- retiming bank and output registers, one enable per sub-channel
  for p: port_t do
    if advance[p] then
      d := retime[p];
      if d = 0 then
        out_valid[p] := take[p];
        if take[p] then
          out_data[p] := word[p];
        else
          undefine out_data[p];
        endif;
      else
        out_valid[p] := stage_valid[p][d - 1];
        if stage_valid[p][d - 1] then
          out_data[p] := stage_data[p][d - 1];
        else
          undefine out_data[p];
        endif;
        for k: stage_t do
          if RETIME - 1 - k >= 1 & RETIME - 1 - k < d then
            stage_valid[p][RETIME - 1 - k] := stage_valid[p][RETIME - 2 - k];
            if stage_valid[p][RETIME - 2 - k] then
              stage_data[p][RETIME - 1 - k] := stage_data[p][RETIME - 2 - k];
            else
              undefine stage_data[p][RETIME - 1 - k];
            endif;
          endif;
        endfor;
        stage_valid[p][0] := take[p];
        if take[p] then
          stage_data[p][0] := word[p];
        else
          undefine stage_data[p][0];
        endif;
      endif;
    endif;
  endfor;

  -- PE pipeline, enabled by its output buffer's registered ready
  for half_index: half_t do
    h := half_index;
    enable[h] := ready[4 + 2 * h];
    assert !sample[h] | enable[h] "PE took a sample while stalled";
    if enable[h] & (h = 0 | split) then
      if pe_valid[h][PE_STAGES - 1] then
        result := pe_tag[h][PE_STAGES - 1];
        for b: lane_t do
          s := 4 + b;
          if half(s) = h & routed[s] then
            push[s] := true;
            push_data[s] := result;
          endif;
        endfor;
      endif;
      for k: pe_stage_t do
        if PE_STAGES - 1 - k >= 1 then
          pe_valid[h][PE_STAGES - 1 - k] := pe_valid[h][PE_STAGES - 2 - k];
          if pe_valid[h][PE_STAGES - 2 - k] then
            pe_tag[h][PE_STAGES - 1 - k] := pe_tag[h][PE_STAGES - 2 - k];
          else
            undefine pe_tag[h][PE_STAGES - 1 - k];
          endif;
        endif;
      endfor;
      pe_valid[h][0] := sample[h];
      if sample[h] then
        pe_tag[h][0] := sample_tag[h];
      else
        undefine pe_tag[h][0];
      endif;
    endif;
  endfor;

  -- transfers on the w link, unrouted bytes dropped
  for l: lane_t do
    whole[l] := true;
  endfor;
  for l: lane_t do
    if !send_valid[l] then
      whole[in_lowest[l]] := false;
    endif;
  endfor;
  for l: lane_t do
    moved[l] := whole[in_lowest[l]] & ready[in_lowest[l]];
    assert !moved[l] | open[l] "transfer on a sub-channel with no routed lane";
    if moved[l] & routed[l] then
      push[l] := true;
      push_data[l] := send_data[l];
    endif;
  endfor;

  -- pops, then pushes
  for q: port_t do
    if pop[q] then
      assert queue[q].count > 0 "pop of an empty lane";
      for k := 0 to DEPTH - 2 do
        if k + 1 < queue[q].count then
          queue[q].entry[k] := queue[q].entry[k + 1];
        endif;
      endfor;
      undefine queue[q].entry[queue[q].count - 1];
      queue[q].count := queue[q].count - 1;
    endif;
  endfor;
  for q: port_t do
    if push[q] then
      assert queue[q].count < capacity(q) "push into a full lane";
      queue[q].entry[queue[q].count] := push_data[q];
      queue[q].count := queue[q].count + 1;
    endif;
  endfor;

  -- sender on the w link advances
  for l: lane_t do
    whole[l] := !send_valid[l] | moved[l];
  endfor;
  for l: lane_t do
    if whole[in_lowest[l]] then
      if bit(offer, in_lowest[l]) then
        send_valid[l] := true;
        send_data[l] := send_next[in_lowest[l]];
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
  for q: port_t do
    whole[q] := open[q];
  endfor;
  for q: port_t do
    if routed[q] & queue[q].count = capacity(q) then
      whole[in_lowest[q]] := false;
    endif;
  endfor;
  for q: port_t do
    ready[q] := whole[in_lowest[q]];
  endfor;

  derive();
end;

ruleset n: config_t do
  startstate "reset"
    configure(n);
    derive_tables();
    for l: lane_t do
      send_valid[l] := false;
      undefine send_data[l];
      if in_lowest[l] = l then
        send_next[l] := 0;
      else
        undefine send_next[l];
      endif;
    endfor;
    for p: port_t do
      queue[p].count := 0;
      undefine queue[p].entry;
      ready[p] := false;
      for k: stage_t do
        stage_valid[p][k] := false;
      endfor;
      undefine stage_data[p];
      out_valid[p] := false;
      undefine out_data[p];
      if out_lowest[p] = p & active[p] then
        expect[p] := 0;
      else
        undefine expect[p];
      endif;
    endfor;
    for h: half_t do
      for k: pe_stage_t do
        pe_valid[h][k] := false;
      endfor;
      undefine pe_tag[h];
    endfor;
    derive();
  endstartstate;
endruleset;

-- one firing is one rising edge of clk
ruleset offer: mask_t; accept: mask_t do
  rule "edge"
    canonical(offer, accept)
  ==>
    clock(offer, accept);
  endrule;
endruleset;

ruleset o: port_t do
  liveness "output reaches tag 0" !(out_lowest[o] = o & active[o]) | expect[o] = 0;
  liveness "output reaches tag 2" !(out_lowest[o] = o & active[o]) | expect[o] = 2;
endruleset;
