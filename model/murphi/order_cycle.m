-- Cycle model of the Sitar-ORD ordering path

-- One rule firing is one core_clk cycle. Port 0 is modelled with its C3
-- and C4 stages, token table, wait queue and fabric output register, and
-- the top with its skid, lane pipeline, posted queue and scoreboard. Other
-- ports appear only as lost arbitration.
const
  EGRESS_COUNT: 1;
  GRANT_SETS: 2;
  TOKEN_COUNT: 8;
  TOKEN_HALF: 4;
  SKID_DEPTH: 2;
  QUEUE_DEPTH: 2;
  WAIT_DEPTH: 4;
  CLASS_CREDIT: 2;

type
  egress_t: 0..EGRESS_COUNT-1;
  grant_set_t: 0..GRANT_SETS-1;
  token_t: 0..TOKEN_COUNT-1;
  class_t: enum { NONE, POSTED, NONPOSTED, COMPLETION };
  slot_t: 0..QUEUE_DEPTH-1;
  held_t: 0..QUEUE_DEPTH;
  skid_count_t: 0..SKID_DEPTH;
  wait_count_t: 0..WAIT_DEPTH;
  flight_t: 0..SKID_DEPTH+QUEUE_DEPTH+4;

  -- C3 holds class and egress, C4 adds the token of a posted write or the
  -- barrier of a held descriptor. The ahead field is a check and has no
  -- hardware counterpart: it counts the earlier posted writes to the same
  -- egress that have not yet appeared on sched_data.
  stage_t: record
    class: class_t;
    egress: egress_t;
    token: token_t;
    token_valid: boolean;
    ahead: flight_t;
  end;

  skid_entry_t: record
    egress: egress_t;
    token: token_t;
  end;

  wait_entry_t: record
    class: class_t;
    egress: egress_t;
    barrier: token_t;
    barrier_valid: boolean;
    released: boolean;
    ahead: flight_t;
  end;

  token_table_t: record
    next_token: token_t;
    last_valid: boolean;
  end;

  lane_t: record
    winner_valid: boolean;
    winner_token: token_t;
    write_valid: boolean;
    write_slot: slot_t;
    write_token: token_t;
    memory: array [slot_t] of token_t;
    head: slot_t;
    held: held_t;
    read_data: token_t;
    grant: boolean;
    request: boolean;
    request_before: boolean;
    out_valid: boolean;
    out_token: token_t;
  end;

  score_t: record
    count: flight_t;
    departed: token_t;
    departed_valid: boolean;
  end;

var
  c3: stage_t;
  c4: stage_t;
  tokens: array [egress_t] of token_table_t;
  wait: array [1..WAIT_DEPTH] of wait_entry_t;
  wait_count: wait_count_t;
  offer_valid: boolean;
  offer_index: wait_count_t;
  nonposted_ready: boolean;
  completion_ready: boolean;
  skid: array [1..SKID_DEPTH] of skid_entry_t;
  skid_count: skid_count_t;
  enq_ready: boolean;
  lanes: array [egress_t] of lane_t;
  scores: array [egress_t] of score_t;
  in_flight: array [egress_t] of flight_t;

-- Compare tokens modulo TOKEN_COUNT
function at_or_after(departed: token_t; barrier: token_t): boolean;
begin
  return (departed + TOKEN_COUNT - barrier) % TOKEN_COUNT < TOKEN_HALF;
end;

function token_after(t: token_t): token_t;
begin
  return (t + 1) % TOKEN_COUNT;
end;

function token_before(t: token_t): token_t;
begin
  return (t + TOKEN_COUNT - 1) % TOKEN_COUNT;
end;

function granted(grants: grant_set_t; e: egress_t): boolean;
var value: grant_set_t;
begin
  value := grants;
  for i: egress_t do
    if i < e then
      value := value / 2;
    end;
  end;
  return value % 2 = 1;
end;

function class_ready(c: class_t): boolean;
begin
  return (c = NONPOSTED & nonposted_ready) | (c = COMPLETION & completion_ready);
end;

-- Count held descriptors of a class from C3 to the fabric
function class_count(c: class_t): wait_count_t;
var n: wait_count_t;
begin
  n := 0;
  if c3.class = c then
    n := n + 1;
  end;
  if c4.class = c then
    n := n + 1;
  end;
  for i: 1..WAIT_DEPTH do
    if i <= wait_count & wait[i].class = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function skid_words(e: egress_t): flight_t;
var n: flight_t;
begin
  n := 0;
  for i: 1..SKID_DEPTH do
    if i <= skid_count & skid[i].egress = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function offered_class(): class_t;
begin
  if offer_valid then
    return wait[offer_index].class;
  end;
  return NONE;
end;

function stall(): boolean;
begin
  return c4.class = POSTED & !enq_ready;
end;

procedure clear_stage(var s: stage_t);
begin
  s.class := NONE;
  undefine s.egress;
  undefine s.token;
  undefine s.token_valid;
  undefine s.ahead;
end;

-- Every token operation is a difference modulo TOKEN_COUNT, so moving all
-- tokens of one egress by the same amount changes no outcome. Step them
-- back by one instead of stepping the departed token, to keep the
-- departed token at 0 and the state space small.
procedure rotate_tokens(e: egress_t);
begin
  tokens[e].next_token := token_before(tokens[e].next_token);
  if c4.class != NONE & c4.egress = e & !isundefined(c4.token) then
    c4.token := token_before(c4.token);
  end;
  for i: 1..WAIT_DEPTH do
    if i <= wait_count then
      if wait[i].egress = e & !isundefined(wait[i].barrier) then
        wait[i].barrier := token_before(wait[i].barrier);
      end;
    end;
  end;
  for i: 1..SKID_DEPTH do
    if i <= skid_count then
      if skid[i].egress = e then
        skid[i].token := token_before(skid[i].token);
      end;
    end;
  end;
  alias lane: lanes[e] do
    if lane.winner_valid then
      lane.winner_token := token_before(lane.winner_token);
    end;
    if lane.write_valid then
      lane.write_token := token_before(lane.write_token);
    end;
    for s: slot_t do
      if !isundefined(lane.memory[s]) then
        lane.memory[s] := token_before(lane.memory[s]);
      end;
    end;
    if !isundefined(lane.read_data) then
      lane.read_data := token_before(lane.read_data);
    end;
    if lane.out_valid then
      lane.out_token := token_before(lane.out_token);
    end;
  end;
end;

-- One core_clk cycle
procedure clock(arrival_class: class_t; arrival_egress: egress_t; win: boolean;
                grants: grant_set_t; nonposted_next: boolean; completion_next: boolean);
var
  stalled: boolean;
  enq_fire: boolean;
  taken: boolean;
  choice: wait_count_t;
  moved: boolean;
  winner_egress: egress_t;
  head_token: token_t;
  read_slot: slot_t;
  old: lane_t;
  appeared: array [egress_t] of boolean;
  stepped: array [egress_t] of boolean;
  released: array [1..WAIT_DEPTH] of boolean;
begin
  stalled := stall();
  enq_fire := c4.class = POSTED & enq_ready;
  for e: egress_t do
    appeared[e] := lanes[e].out_valid;
    stepped[e] := false;
  end;

  -- Check the descriptor on the fabric bus
  taken := false;
  if offer_valid then
    alias offer: wait[offer_index] do
      if offer.ahead != 0 then
        error "held descriptor on the fabric bus before an earlier posted write was on sched_data";
      end;
      taken := class_ready(offer.class);
      if taken then
        for i: 1..WAIT_DEPTH do
          if i < offer_index then
            if wait[i].class = offer.class & wait[i].egress = offer.egress then
              error "held descriptor passed an older one of its class and egress";
            end;
          end;
        end;
      end;
    end;
  end;

  -- Pick the next offer from this cycle's readies
  choice := 0;
  for i: 1..WAIT_DEPTH do
    if choice = 0 & i <= wait_count then
      if wait[i].released & class_ready(wait[i].class)
         & !(offer_valid & i = offer_index) then
        choice := i;
      end;
    end;
  end;

  -- Release from the departed tokens
  for i: 1..WAIT_DEPTH do
    if i <= wait_count then
      alias w: wait[i] do
        released[i] := w.released;
        if !w.released then
          if !w.barrier_valid then
            released[i] := true;
          elsif scores[w.egress].departed_valid
                & at_or_after(scores[w.egress].departed, w.barrier) then
            released[i] := true;
          end;
        end;
      end;
    end;
  end;

  -- Arbitrate the skid head
  moved := false;
  if skid_count > 0 & win then
    winner_egress := skid[1].egress;
    alias lane: lanes[winner_egress] do
      moved := lane.held + (lane.winner_valid ? 1 : 0) < QUEUE_DEPTH;
    end;
  end;

  for e: egress_t do
    old := lanes[e];
    alias lane: lanes[e] do
    alias score: scores[e] do

      -- Load the descriptor-out registers and step the scoreboard
      lane.out_valid := old.grant;
      if old.grant then
        if old.held = 0 then
          error "grant register set with the queue empty";
        end;
        if isundefined(old.read_data) then
          error "head select takes a word the macro did not show";
        else
          head_token := old.read_data;
        end;
        if score.departed_valid then
          if head_token != token_after(score.departed) then
            error "head word is not the next write of its egress";
          end;
          stepped[e] := true;
        else
          if head_token != 0 then
            error "first head word after reset carries a token other than 0";
          end;
          score.departed := 0;
          score.departed_valid := true;
        end;
        lane.out_token := head_token;
        score.count := score.count - 1;
      else
        undefine lane.out_token;
      end;
      if enq_fire & c4.egress = e then
        score.count := score.count + 1;
      end;

      -- Read the next head whenever a word is held. A held output or a
      -- slot with no word left shows a word already sent, and a read of
      -- the slot being written shows X. Both stay undefined, so using
      -- either is an error.
      read_slot := (old.head + (old.grant ? 1 : 0)) % QUEUE_DEPTH;
      if old.held = 0 then
        undefine lane.read_data;
      elsif old.write_valid & old.write_slot = read_slot then
        undefine lane.read_data;
      elsif isundefined(old.memory[read_slot]) then
        undefine lane.read_data;
      else
        lane.read_data := old.memory[read_slot];
      end;

      -- Write the macro from the write stage
      if old.grant then
        undefine lane.memory[old.head];
      end;
      if old.write_valid then
        if !isundefined(lane.memory[old.write_slot]) then
          error "write stage overwrites a word still in the queue";
        end;
        lane.memory[old.write_slot] := old.write_token;
      end;

      -- Move the winner register into the write stage
      lane.write_valid := old.winner_valid;
      if old.winner_valid then
        lane.write_slot := (old.head + old.held) % QUEUE_DEPTH;
        lane.write_token := old.winner_token;
      else
        undefine lane.write_slot;
        undefine lane.write_token;
      end;
      lane.held := old.held + (old.winner_valid ? 1 : 0) - (old.grant ? 1 : 0);
      lane.head := (old.head + (old.grant ? 1 : 0)) % QUEUE_DEPTH;

      -- Load the winner register from the skid head
      lane.winner_valid := moved & winner_egress = e;
      if lane.winner_valid then
        lane.winner_token := skid[1].token;
      else
        undefine lane.winner_token;
      end;

      -- Capture a grant with the request of the cycle before
      lane.grant := granted(grants, e) & old.request_before;

      -- Ask while a word is left beyond the pop and both open requests
      lane.request_before := old.request;
      lane.request := old.held >= 1 + (old.grant ? 1 : 0) + (old.request_before ? 1 : 0)
                                    + (old.request ? 1 : 0);
    end;
    end;
  end;

  -- Pop and push the skid
  if moved then
    for i: 1..SKID_DEPTH do
      if i < skid_count then
        skid[i] := skid[i + 1];
      end;
    end;
    undefine skid[skid_count];
    skid_count := skid_count - 1;
  end;
  if enq_fire then
    if skid_count = SKID_DEPTH then
      error "enqueue with the skid full";
    end;
    skid_count := skid_count + 1;
    skid[skid_count].egress := c4.egress;
    skid[skid_count].token := c4.token;
  end;
  enq_ready := skid_count < SKID_DEPTH;

  -- Latch releases and forget released barriers
  for i: 1..WAIT_DEPTH do
    if i <= wait_count then
      alias w: wait[i] do
        if released[i] & !w.released then
          w.released := true;
          undefine w.barrier;
          undefine w.barrier_valid;
        end;
        if appeared[w.egress] & w.ahead > 0 then
          w.ahead := w.ahead - 1;
        end;
      end;
    end;
  end;

  -- Free the entry the fabric took
  if taken then
    for i: 1..WAIT_DEPTH do
      if i >= offer_index & i < wait_count then
        wait[i] := wait[i + 1];
      end;
    end;
    undefine wait[wait_count];
    wait_count := wait_count - 1;
  end;

  -- Write a held descriptor from C4 into the wait queue
  if c4.class = NONPOSTED | c4.class = COMPLETION then
    if wait_count = WAIT_DEPTH then
      error "wait queue entry arrived with the queue full";
    end;
    wait_count := wait_count + 1;
    alias w: wait[wait_count] do
      w.class := c4.class;
      w.egress := c4.egress;
      w.released := !c4.token_valid;
      if c4.token_valid then
        w.barrier := c4.token;
        w.barrier_valid := true;
      end;
      w.ahead := c4.ahead;
      if appeared[c4.egress] & w.ahead > 0 then
        w.ahead := w.ahead - 1;
      end;
    end;
  end;

  -- Load the fabric output register
  if taken & choice = offer_index then
    error "fabric output register offers a descriptor it already sent";
  end;
  if taken & choice > offer_index then
    choice := choice - 1;
  end;
  offer_valid := choice != 0;
  if offer_valid then
    offer_index := choice;
  else
    undefine offer_index;
  end;
  nonposted_ready := nonposted_next;
  completion_ready := completion_next;

  -- Move C3 to C4 and take the arrival, unless enq_ready stalls them
  if !stalled then
    if c3.class = POSTED then
      alias table: tokens[c3.egress] do
        c4.class := POSTED;
        c4.egress := c3.egress;
        c4.token := table.next_token;
        undefine c4.token_valid;
        undefine c4.ahead;
        table.next_token := token_after(table.next_token);
        table.last_valid := true;
      end;
      in_flight[c3.egress] := in_flight[c3.egress] + 1;
    elsif c3.class = NONPOSTED | c3.class = COMPLETION then
      alias table: tokens[c3.egress] do
        c4.class := c3.class;
        c4.egress := c3.egress;
        c4.token_valid := table.last_valid;
        if table.last_valid then
          c4.token := token_before(table.next_token);
        else
          undefine c4.token;
        end;
        c4.ahead := in_flight[c3.egress];
        if appeared[c3.egress] & c4.ahead > 0 then
          c4.ahead := c4.ahead - 1;
        end;
      end;
    else
      clear_stage(c4);
    end;

    clear_stage(c3);
    if arrival_class != NONE then
      c3.class := arrival_class;
      c3.egress := arrival_egress;
    end;
  end;

  for e: egress_t do
    if appeared[e] then
      in_flight[e] := in_flight[e] - 1;
    end;
    if stepped[e] then
      rotate_tokens(e);
    end;
  end;
end;

startstate "core reset"
begin
  clear_stage(c3);
  clear_stage(c4);
  for e: egress_t do
    tokens[e].next_token := 0;
    tokens[e].last_valid := false;
    alias lane: lanes[e] do
      lane.winner_valid := false;
      undefine lane.winner_token;
      lane.write_valid := false;
      undefine lane.write_slot;
      undefine lane.write_token;
      undefine lane.memory;
      lane.head := 0;
      lane.held := 0;
      undefine lane.read_data;
      lane.grant := false;
      lane.request := false;
      lane.request_before := false;
      lane.out_valid := false;
      undefine lane.out_token;
    end;
    scores[e].count := 0;
    undefine scores[e].departed;
    scores[e].departed_valid := false;
    in_flight[e] := 0;
  end;
  undefine wait;
  wait_count := 0;
  offer_valid := false;
  undefine offer_index;
  nonposted_ready := false;
  completion_ready := false;
  undefine skid;
  skid_count := 0;
  enq_ready := false;
end;

-- A fabric ready that is high stays high until its class transfers
ruleset arrival_class: class_t; arrival_egress: egress_t; win: boolean; grants: grant_set_t;
        nonposted_next: boolean; completion_next: boolean do
  rule "core_clk cycle"
    (arrival_class = NONE -> arrival_egress = 0)
    & (stall() -> arrival_class = NONE)
    & (arrival_class = NONPOSTED -> class_count(NONPOSTED) < CLASS_CREDIT)
    & (arrival_class = COMPLETION -> class_count(COMPLETION) < CLASS_CREDIT)
    & (win -> skid_count > 0)
    & (forall e: egress_t do granted(grants, e) -> lanes[e].request_before end)
    & (nonposted_ready & offered_class() != NONPOSTED -> nonposted_next)
    & (completion_ready & offered_class() != COMPLETION -> completion_next)
  ==>
  begin
    clock(arrival_class, arrival_egress, win, grants, nonposted_next, completion_next);
  end;
end;

invariant "scoreboard counts the writes between enqueue and grant"
  forall e: egress_t do
    scores[e].count = skid_words(e) + (lanes[e].winner_valid ? 1 : 0) + lanes[e].held
  end;

liveness "ordering path drains"
  c3.class = NONE
  & c4.class = NONE
  & wait_count = 0
  & skid_count = 0
  & forall e: egress_t do
      lanes[e].held = 0 & !lanes[e].winner_valid & !lanes[e].grant & !lanes[e].out_valid
    end;
