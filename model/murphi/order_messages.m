-- Ordering messages of Sitar-ORD

-- Port 0 is modelled whole. Port 1 only sends posted writes, because wait
-- queues share nothing but the posted queues and the scoreboard. A write
-- waits in the enqueue flops until its queue has room, which stands in for
-- the crossbar skid.
const
  HELD_PORT: 0;
  OTHER_PORT: 1;
  EGRESS_COUNT: 2;
  TOKEN_COUNT: 4;
  TOKEN_HALF: 2;
  QUEUE_DEPTH: 1;
  WAIT_DEPTH: 4;
  CLASS_CREDIT: 2;

type
  port_t: 0..1;
  egress_t: 0..EGRESS_COUNT-1;
  token_t: 0..TOKEN_COUNT-1;
  held_class_t: enum { NONPOSTED, COMPLETION };
  queue_count_t: 0..QUEUE_DEPTH;
  wait_count_t: 0..WAIT_DEPTH;
  posted_count_t: 0..QUEUE_DEPTH+1;

  posted_word_t: record
    ingress: port_t;
    egress: egress_t;
    token: token_t;
  end;

  -- The ahead field is a check and has no hardware counterpart. It counts
  -- the posted writes of port 0 to the entry's egress that were taken
  -- before the entry and have not yet left.
  wait_entry_t: record
    class: held_class_t;
    egress: egress_t;
    barrier: token_t;
    barrier_valid: boolean;
    released: boolean;
    ahead: posted_count_t;
  end;

  queue_t: record
    words: array [1..QUEUE_DEPTH] of posted_word_t;
    count: queue_count_t;
  end;

  score_t: record
    count: posted_count_t;
    departed: token_t;
    departed_valid: boolean;
  end;

var
  next_token: array [egress_t] of token_t;
  token_valid: array [egress_t] of boolean;
  enq_word: posted_word_t;
  enq_valid: boolean;
  wait: array [1..WAIT_DEPTH] of wait_entry_t;
  wait_count: wait_count_t;
  seen_token: array [egress_t] of token_t;
  seen_valid: array [egress_t] of boolean;
  completion_pending: boolean;
  completion_egress: egress_t;
  nonposted_blocked: boolean;
  queues: array [egress_t] of queue_t;
  scores: array [port_t] of array [egress_t] of score_t;

-- Compare tokens modulo TOKEN_COUNT
function at_or_after(departed: token_t; barrier: token_t): boolean;
begin
  return (departed + TOKEN_COUNT - barrier) % TOKEN_COUNT < TOKEN_HALF;
end;

function token_before(t: token_t): token_t;
begin
  return (t + TOKEN_COUNT - 1) % TOKEN_COUNT;
end;

function class_count(c: held_class_t): wait_count_t;
var n: wait_count_t;
begin
  n := 0;
  for i: 1..WAIT_DEPTH do
    if i <= wait_count & wait[i].class = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function has_credit(c: held_class_t): boolean;
begin
  return class_count(c) < CLASS_CREDIT;
end;

-- Count the writes of port p in queue e
function queued(p: port_t; e: egress_t): posted_count_t;
var n: posted_count_t;
begin
  n := 0;
  for i: 1..QUEUE_DEPTH do
    if i <= queues[e].count & queues[e].words[i].ingress = p then
      n := n + 1;
    end;
  end;
  return n;
end;

function departure_unseen(e: egress_t): boolean;
begin
  return scores[HELD_PORT][e].departed_valid
    & (!seen_valid[e] | seen_token[e] != scores[HELD_PORT][e].departed);
end;

-- Release entries of egress e and forget their barriers
procedure evaluate_release(e: egress_t);
begin
  for i: 1..WAIT_DEPTH do
    if i <= wait_count then
      alias entry: wait[i] do
        if entry.egress = e & !entry.released then
          if !entry.barrier_valid then
            entry.released := true;
          elsif seen_valid[e] & at_or_after(seen_token[e], entry.barrier) then
            entry.released := true;
          end;
          if entry.released then
            undefine entry.barrier;
            undefine entry.barrier_valid;
          end;
        end;
      end;
    end;
  end;
end;

-- Receive a held descriptor into the wait queue
procedure wait_receive(c: held_class_t; e: egress_t);
begin
  if wait_count = WAIT_DEPTH then
    error "wait queue entry arrived with the queue full";
  end;
  wait_count := wait_count + 1;
  alias entry: wait[wait_count] do
    entry.class := c;
    entry.egress := e;
    entry.barrier_valid := token_valid[e];
    if token_valid[e] then
      entry.barrier := token_before(next_token[e]);
    else
      undefine entry.barrier;
    end;
    entry.released := false;
    entry.ahead := queued(HELD_PORT, e);
  end;
  evaluate_release(e);
end;

-- Receive a write at a posted queue
procedure queue_receive(w: posted_word_t);
begin
  alias queue: queues[w.egress] do
    if queue.count = QUEUE_DEPTH then
      error "write arrived with the posted queue full";
    end;
    queue.count := queue.count + 1;
    queue.words[queue.count] := w;
  end;
  scores[w.ingress][w.egress].count := scores[w.ingress][w.egress].count + 1;
end;

-- Every token operation is a difference modulo TOKEN_COUNT, so moving all
-- tokens of one egress by the same amount changes no outcome. Step them
-- back by one instead of stepping the departed token, to keep the
-- departed token at 0 and the state space small.
procedure rotate_tokens(e: egress_t);
begin
  next_token[e] := token_before(next_token[e]);
  if seen_valid[e] then
    seen_token[e] := token_before(seen_token[e]);
  end;
  if enq_valid & enq_word.egress = e then
    enq_word.token := token_before(enq_word.token);
  end;
  for i: 1..QUEUE_DEPTH do
    if i <= queues[e].count & queues[e].words[i].ingress = HELD_PORT then
      queues[e].words[i].token := token_before(queues[e].words[i].token);
    end;
  end;
  for i: 1..WAIT_DEPTH do
    if i <= wait_count then
      if wait[i].egress = e & !wait[i].released & wait[i].barrier_valid then
        wait[i].barrier := token_before(wait[i].barrier);
      end;
    end;
  end;
end;

-- Receive a departure at the scoreboard
procedure score_receive(w: posted_word_t);
begin
  alias score: scores[w.ingress][w.egress] do
    if score.count = 0 then
      error "departure of a write that was never counted";
    end;
    score.count := score.count - 1;

    if w.ingress = HELD_PORT then
      if score.departed_valid then
        if w.token != (score.departed + 1) % TOKEN_COUNT then
          error "departed write carries an unexpected token";
        end;
        rotate_tokens(w.egress);
      else
        if w.token != 0 then
          error "first departed write carries a token other than 0";
        end;
        score.departed := 0;
        score.departed_valid := true;
      end;
    end;
  end;

  -- Step the check field of entries behind this write
  if w.ingress = HELD_PORT then
    for i: 1..WAIT_DEPTH do
      if i <= wait_count then
        if wait[i].egress = w.egress & wait[i].ahead > 0 then
          wait[i].ahead := wait[i].ahead - 1;
        end;
      end;
    end;
  end;
end;

startstate "core reset"
begin
  for e: egress_t do
    next_token[e] := 0;
    token_valid[e] := false;
    undefine seen_token[e];
    seen_valid[e] := false;
    undefine queues[e].words;
    queues[e].count := 0;
    for p: port_t do
      scores[p][e].count := 0;
      undefine scores[p][e].departed;
      scores[p][e].departed_valid := false;
    end;
  end;
  undefine enq_word;
  enq_valid := false;
  undefine wait;
  wait_count := 0;
  completion_pending := false;
  undefine completion_egress;
  nonposted_blocked := false;
end;

ruleset e: egress_t do

  rule "port 0 takes a posted write"
    !enq_valid
  ==>
  begin
    enq_word.ingress := HELD_PORT;
    enq_word.egress := e;
    enq_word.token := next_token[e];
    enq_valid := true;
    next_token[e] := (next_token[e] + 1) % TOKEN_COUNT;
    token_valid[e] := true;
  end;

  rule "port 0 takes a non-posted request"
    !enq_valid & has_credit(NONPOSTED)
  ==>
  begin
    wait_receive(NONPOSTED, e);
  end;

  rule "data link layer holds a completion"
    !completion_pending
  ==>
  begin
    completion_pending := true;
    completion_egress := e;
  end;

  -- Tokens of port 1 stay undefined, because nothing waits on them
  rule "crossbar takes a write of port 1"
    queues[e].count < QUEUE_DEPTH
  ==>
  var w: posted_word_t;
  begin
    w.ingress := OTHER_PORT;
    w.egress := e;
    undefine w.token;
    queue_receive(w);
  end;

  -- The partition sees each departed token one cycle after the scoreboard
  -- steps, and the scoreboard steps at most once a cycle. Hold a departure
  -- of port 0 here until the previous one was seen.
  rule "scheduler grants a posted write"
    queues[e].count > 0
    & (queues[e].words[1].ingress != HELD_PORT | !departure_unseen(e))
  ==>
  var w: posted_word_t;
  begin
    alias queue: queues[e] do
      w := queue.words[1];
      for i: 1..QUEUE_DEPTH do
        if i < queue.count then
          queue.words[i] := queue.words[i + 1];
        end;
      end;
      undefine queue.words[queue.count];
      queue.count := queue.count - 1;
    end;
    score_receive(w);
  end;

  rule "partition sees a departure"
    departure_unseen(e)
  ==>
  begin
    if seen_valid[e] then
      seen_token[e] := (seen_token[e] + 1) % TOKEN_COUNT;
    else
      seen_token[e] := 0;
      seen_valid[e] := true;
    end;
    evaluate_release(e);
  end;

end;

rule "port 0 takes a completion"
  completion_pending & !enq_valid & has_credit(COMPLETION)
==>
begin
  wait_receive(COMPLETION, completion_egress);
  completion_pending := false;
  undefine completion_egress;
end;

rule "crossbar takes the write of port 0"
  enq_valid & queues[enq_word.egress].count < QUEUE_DEPTH
==>
begin
  queue_receive(enq_word);
  undefine enq_word;
  enq_valid := false;
end;

rule "fabric blocks non-posted requests for good"
  !nonposted_blocked
==>
begin
  nonposted_blocked := true;
end;

-- Fabric takes the oldest released entry of a ready class
ruleset c: held_class_t do
  rule "fabric takes a held descriptor"
    (c = COMPLETION | !nonposted_blocked)
    & exists i: 1..WAIT_DEPTH do
        i <= wait_count & wait[i].class = c & wait[i].released
      end
  ==>
  var k: wait_count_t;
  begin
    k := 0;
    for i: 1..WAIT_DEPTH do
      if k = 0 & i <= wait_count then
        if wait[i].class = c & wait[i].released then
          k := i;
        end;
      end;
    end;

    if wait[k].ahead != 0 then
      error "held descriptor left before an earlier posted write to its egress";
    end;
    for i: 1..WAIT_DEPTH do
      if i < k then
        if wait[i].class = c & wait[i].egress = wait[k].egress then
          error "held descriptor passed an older one of its class and egress";
        end;
      end;
    end;

    for i: 1..WAIT_DEPTH do
      if i >= k & i < wait_count then
        wait[i] := wait[i + 1];
      end;
    end;
    undefine wait[wait_count];
    wait_count := wait_count - 1;
  end;
end;

invariant "scoreboard counts the writes in the queues"
  forall p: port_t do
    forall e: egress_t do
      scores[p][e].count = queued(p, e)
    end
  end;

-- Completions and posted writes drain, even with requests blocked
liveness "completions and posted writes drain"
  !completion_pending
  & !enq_valid
  & class_count(COMPLETION) = 0
  & (nonposted_blocked | wait_count = 0)
  & forall e: egress_t do
      queues[e].count = 0
    end;
