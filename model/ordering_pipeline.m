-- Scoreboard pipeline of the hash index, one rule firing per clock cycle

const
  BUCKETS: 4;
  SLOTS: 1;
  STASH: 1;
  KICK_LIMIT: 2;
  ENTRIES: 3;
  KEYS: 6;
  OPERATIONS: 3;
  -- lane grants of one cycle, one bit per entry
  GRANTS: 8;

  -- undispatched operations wait for the kick chain's in-hand pair
  R1_RULE: true;
  -- wait bits for the in-hand pair come from the pair being loaded, not the one held,
  -- for waiting operations and for the one being admitted
  R1_FROM_NEXT_PAIR: true;
  R1_ADMIT_FROM_NEXT_PAIR: true;

type
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH-1;
  entry_t: 0..ENTRIES-1;
  key_t: 0..KEYS-1;
  fp_t: 0..3;
  count_t: 0..KICK_LIMIT;
  grant_t: 0..GRANTS-1;
  flash_t: 0..ENTRIES;
  budget_t: 0..OPERATIONS;

  kind_t: enum { OP_NONE, OP_GET, OP_PUT, OP_DELETE };
  phase_t: enum { FREE, WAITING, READY, BUSY, VERIFYING, PARKED, CHAIN_WAIT };
  stage_t: enum { DISPATCH, BANK, RESPONSE };
  bank_op_t: enum { PROBE, WRITE, INSERT, KICK };
  bank_status_t: enum { NOMATCH, MATCH, DONE, FULL, EVICT };
  result_t: enum { HIT, MISS, INSERTED, UPDATED, DELETED, NOT_FOUND, TABLE_FULL };

  cell_t: record
    valid: boolean;
    key: key_t;
  end;

  entry_r: record
    phase: phase_t;
    chained: boolean;
    stage: stage_t;
    kind: kind_t;
    key: key_t;
    alternate: boolean;
    in_stash: boolean;
    slot: slot_t;
    stash: stash_t;
    found: key_t;
    req_op: bank_op_t;
    req_bucket: bucket_t;
    req_slot: slot_t;
    req_store: boolean;
    req_key: key_t;
    rsp_status: bank_status_t;
    rsp_slot: slot_t;
    rsp_key: key_t;
  end;

  chain_r: record
    active: boolean;
    owner: entry_t;
    hand: key_t;
    target: bucket_t;
    count: count_t;
    reserved: stash_t;
  end;

  stash_a: array[stash_t] of cell_t;
  parked_a: array[entry_t] of boolean;

var
  table: array[bucket_t] of array[slot_t] of cell_t;
  stash: stash_a;
  ops: array[entry_t] of entry_r;
  older: array[entry_t] of array[entry_t] of boolean;
  waits: array[entry_t] of array[entry_t] of boolean;
  held: array[entry_t] of boolean;
  chain: chain_r;
  reference: array[key_t] of boolean;
  admitted: budget_t;

-- key geometry
-- Keys 0 to 3 are those of the operations model. Key 5 fills bucket 2, so a put of
-- key 4 needs a chain too, and key 4 shares key 1's fingerprint.

function first_bucket(k: key_t): bucket_t;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
  case 2: return 0;
  case 3: return 3;
  else return 2;
  endswitch;
end;

function second_bucket(k: key_t): bucket_t;
begin
  switch k
  case 0: return 1;
  case 1: return 2;
  case 2: return 3;
  case 3: return 0;
  case 4: return 1;
  else return 3;
  endswitch;
end;

function fingerprint(k: key_t): fp_t;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
  case 4: return 1;
  case 5: return 3;
  else return 2;
  endswitch;
end;

function other_bucket(k: key_t; b: bucket_t): bucket_t;
begin
  if first_bucket(k) = b then
    return second_bucket(k);
  endif;
  return first_bucket(k);
end;

function in_pair(k: key_t; b: bucket_t): boolean;
begin
  return first_bucket(k) = b | second_bucket(k) = b;
end;

function pairs_meet(a: key_t; b: key_t): boolean;
begin
  return in_pair(a, first_bucket(b)) | in_pair(a, second_bucket(b));
end;

function same_pair(a: key_t; b: key_t): boolean;
begin
  return in_pair(a, first_bucket(b)) & in_pair(a, second_bucket(b));
end;

-- scoreboard helpers

function live(e: entry_t): boolean;
begin
  return ops[e].phase != FREE;
end;

function dispatched(e: entry_t): boolean;
begin
  return (ops[e].phase = READY | ops[e].phase = BUSY | ops[e].phase = VERIFYING)
         & !(chain.active & chain.owner = e);
end;

function both_gets(e: entry_t; j: entry_t): boolean;
begin
  return ops[e].kind = OP_GET & ops[j].kind = OP_GET;
end;

function granted(g: grant_t; e: entry_t): boolean;
var rest: grant_t;
begin
  rest := g;
  for i: entry_t do
    if i = e then
      return rest % 2 = 1;
    endif;
    rest := rest / 2;
  endfor;
  return false;
end;

-- a bucket is quiet for a displacement when no other dispatched operation may touch it
function quiet(b: bucket_t): boolean;
begin
  for j: entry_t do
    if dispatched(j) & in_pair(ops[j].key, b) then
      return false;
    endif;
  endfor;
  return true;
end;

function may_dispatch(e: entry_t): boolean;
begin
  for j: entry_t do
    if waits[e][j] then
      return false;
    endif;
  endfor;
  return !held[e];
end;

-- an entry that asks for a lane this cycle
function requester(e: entry_t): boolean;
begin
  switch ops[e].phase
  case WAITING:
    return may_dispatch(e);
  case READY:
    return true;
  case CHAIN_WAIT:
    return chain.active & chain.owner = e & quiet(chain.target);
  else
    return false;
  endswitch;
end;

function stash_free(s: stash_t): boolean;
begin
  return !stash[s].valid & !(chain.active & chain.reserved = s);
end;

function hand_count(k: key_t): 0..1;
var owner: entry_t;
begin
  if !chain.active then
    return 0;
  endif;
  owner := chain.owner;
  if ops[owner].phase = BUSY & ops[owner].stage = RESPONSE then
    if ops[owner].rsp_status = EVICT & ops[owner].rsp_key = k then
      return 1;
    endif;
    return 0;
  endif;
  if chain.hand = k then
    return 1;
  endif;
  return 0;
end;

function stored_count(k: key_t): 0..BUCKETS*SLOTS+STASH+1;
var count: 0..BUCKETS*SLOTS+STASH+1;
begin
  count := hand_count(k);
  for b: bucket_t do
    for s: slot_t do
      if table[b][s].valid & table[b][s].key = k then
        count := count + 1;
      endif;
    endfor;
  endfor;
  for s: stash_t do
    if stash[s].valid & stash[s].key = k then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- request set-up, issued through a lane later

procedure request(e: entry_t; op: bank_op_t; b: bucket_t; s: slot_t; store: boolean);
begin
  ops[e].phase := READY;
  undefine ops[e].stage;
  ops[e].req_op := op;
  ops[e].req_bucket := b;
  ops[e].req_slot := s;
  ops[e].req_store := store;
  ops[e].req_key := ops[e].key;
  undefine ops[e].rsp_status;
  undefine ops[e].rsp_slot;
  undefine ops[e].rsp_key;
end;

procedure probe(e: entry_t; alternate: boolean; s: slot_t);
begin
  ops[e].alternate := alternate;
  if alternate then
    request(e, PROBE, second_bucket(ops[e].key), s, false);
  else
    request(e, PROBE, first_bucket(ops[e].key), s, false);
  endif;
end;

-- completion and checks

procedure complete(e: entry_t; result: result_t);
var k: key_t;
begin
  k := ops[e].key;

  -- order
  for j: entry_t do
    if j != e & live(j) & older[j][e] & !both_gets(e, j) & pairs_meet(ops[j].key, k)
       & !(chain.active & chain.owner = j) then
      error "an operation completes ahead of an older one on its buckets";
    endif;
  endfor;

  -- data
  switch result
  case HIT:
    assert ops[e].kind = OP_GET & reference[k] "get hits a deleted key";
  case MISS:
    assert ops[e].kind = OP_GET & !reference[k] "get misses a stored key";
    assert stored_count(k) = 0 "get misses a key that is in the table or in hand";
  case INSERTED:
    assert ops[e].kind = OP_PUT "insert by a get or delete";
    if !ops[e].chained then
      assert !reference[k] "put inserts a second copy";
      reference[k] := true;
    endif;
  case UPDATED:
    assert ops[e].kind = OP_PUT & reference[k] "put updates a deleted key";
  case DELETED:
    assert ops[e].kind = OP_DELETE & reference[k] "delete of a deleted key";
    reference[k] := false;
  case NOT_FOUND:
    assert ops[e].kind = OP_DELETE & !reference[k] "delete misses a stored key";
  case TABLE_FULL:
    assert ops[e].kind = OP_PUT & !reference[k] "table full for a stored key";
  endswitch;

  -- retire, clearing the wait column at the same edge
  undefine ops[e];
  ops[e].phase := FREE;
  for j: entry_t do
    older[j][e] := false;
    older[e][j] := false;
    waits[j][e] := false;
    waits[e][j] := false;
  endfor;
end;

-- parked puts restart from their probe, also one that parks in the cycle the chain ends
procedure end_chain(parked: parked_a);
var owner: entry_t;
begin
  owner := chain.owner;
  undefine chain;
  chain.active := false;
  complete(owner, INSERTED);
  for j: entry_t do
    if parked[j] | ops[j].phase = PARKED then
      probe(j, false, 0);
    endif;
  endfor;
end;

procedure search_stash(e: entry_t; start: 0..STASH; seen: stash_a);
var k: key_t;
var hit: boolean;
begin
  k := ops[e].key;
  hit := false;
  for s: stash_t do
    if !hit & s >= start & seen[s].valid & fingerprint(seen[s].key) = fingerprint(k) & same_pair(seen[s].key, k) then
      hit := true;
      ops[e].phase := VERIFYING;
      undefine ops[e].stage;
      ops[e].in_stash := true;
      ops[e].stash := s;
      ops[e].found := seen[s].key;
    endif;
  endfor;
  if hit then
    return;
  endif;

  switch ops[e].kind
  case OP_GET:
    complete(e, MISS);
  case OP_DELETE:
    complete(e, NOT_FOUND);
  case OP_PUT:
    ops[e].alternate := false;
    request(e, INSERT, first_bucket(k), 0, true);
  endswitch;
end;

procedure bucket_missed(e: entry_t; seen: stash_a);
begin
  if ops[e].alternate then
    search_stash(e, 0, seen);
  else
    probe(e, true, 0);
  endif;
end;

procedure found(e: entry_t);
var b: bucket_t;
begin
  if ops[e].alternate then
    b := second_bucket(ops[e].key);
  else
    b := first_bucket(ops[e].key);
  endif;

  switch ops[e].kind
  case OP_GET:
    complete(e, HIT);
  case OP_PUT:
    if ops[e].in_stash then
      complete(e, UPDATED);
    else
      request(e, WRITE, b, ops[e].slot, true);
    endif;
  case OP_DELETE:
    if ops[e].in_stash then
      undefine stash[ops[e].stash];
      stash[ops[e].stash].valid := false;
      complete(e, DELETED);
    else
      request(e, WRITE, b, ops[e].slot, false);
    endif;
  endswitch;
end;

procedure initialise();
begin
  for b: bucket_t do
    for s: slot_t do
      undefine table[b][s];
      table[b][s].valid := false;
    endfor;
  endfor;
  table[0][0].valid := true;
  table[0][0].key := 0;
  table[1][0].valid := true;
  table[1][0].key := 1;
  table[2][0].valid := true;
  table[2][0].key := 5;
  table[3][0].valid := true;
  table[3][0].key := 3;
  for s: stash_t do
    undefine stash[s];
    stash[s].valid := false;
  endfor;
  for e: entry_t do
    undefine ops[e];
    ops[e].phase := FREE;
    held[e] := false;
    for j: entry_t do
      older[e][j] := false;
      waits[e][j] := false;
    endfor;
  endfor;
  undefine chain;
  chain.active := false;
  for k: key_t do
    reference[k] := k != 2 & k != 4;
  endfor;
  admitted := 0;
end;

startstate "chain hazard table"
begin
  initialise();
end;

-- a finished run starts again, so that a stuck operation shows as a deadlock
rule "next run"
  admitted = OPERATIONS & forall e: entry_t do ops[e].phase = FREE endforall
==>
begin
  initialise();
end;

-- one clock cycle: admit, lane grants, flash return and bank order are the inputs

ruleset kind: kind_t; k: key_t; grant: grant_t; flash: flash_t; descending: boolean do
  rule "cycle"
    (kind = OP_NONE ? k = 0 : (admitted < OPERATIONS & exists e: entry_t do ops[e].phase = FREE endexists))
    & (forall e: entry_t do granted(grant, e) -> requester(e) endforall)
    & (flash = ENTRIES | ops[flash].phase = VERIFYING)
    & (descending -> exists e: entry_t do exists j: entry_t do
         e < j & ops[e].phase = BUSY & ops[e].stage = BANK & ops[j].phase = BUSY & ops[j].stage = BANK
       endexists endexists)
  ==>
  var start_phase: array[entry_t] of phase_t;
  var start_stage: array[entry_t] of stage_t;
  var start_live: array[entry_t] of boolean;
  var lane: array[entry_t] of boolean;
  var parked: parked_a;
  var seen: stash_a;
  var start_chain: chain_r;
  var chain_busy: boolean;
  var chain_ended: boolean;
  var newcomer: entry_t;
  var admitting: boolean;
  var e: entry_t;
  var b: bucket_t;
  var s: slot_t;
  var free: boolean;
  var first_free: slot_t;
  var hit: boolean;
  var status: bank_status_t;
  var victim: key_t;
  var any: boolean;
  var reserved: stash_t;
  begin
    -- state at the start of the cycle
    for j: entry_t do
      start_phase[j] := ops[j].phase;
      if ops[j].phase = BUSY then
        start_stage[j] := ops[j].stage;
      else
        undefine start_stage[j];
      endif;
      start_live[j] := live(j);
      lane[j] := granted(grant, j);
      parked[j] := ops[j].phase = PARKED;
    endfor;
    seen := stash;
    start_chain := chain;
    chain_busy := chain.active;
    chain_ended := false;

    -- bank access, one request after the other
    for i: entry_t do
      if descending then
        e := ENTRIES - 1 - i;
      else
        e := i;
      endif;
      if start_phase[e] = BUSY & start_stage[e] = BANK then
        b := ops[e].req_bucket;
        free := false;
        for t: slot_t do
          if !free & !table[b][t].valid then
            free := true;
            first_free := t;
          endif;
        endfor;
        ops[e].stage := RESPONSE;
        switch ops[e].req_op
        case PROBE:
          hit := false;
          for t: slot_t do
            if !hit & t >= ops[e].req_slot & table[b][t].valid
               & fingerprint(table[b][t].key) = fingerprint(ops[e].req_key) then
              hit := true;
              s := t;
            endif;
          endfor;
          if hit then
            ops[e].rsp_status := MATCH;
            ops[e].rsp_slot := s;
            ops[e].rsp_key := table[b][s].key;
          else
            ops[e].rsp_status := NOMATCH;
          endif;
        case WRITE:
          s := ops[e].req_slot;
          assert table[b][s].valid "write to an empty slot";
          if !ops[e].req_store then
            undefine table[b][s];
            table[b][s].valid := false;
          endif;
          ops[e].rsp_status := DONE;
        case INSERT:
          if free then
            table[b][first_free].valid := true;
            table[b][first_free].key := ops[e].req_key;
            ops[e].rsp_status := DONE;
          else
            ops[e].rsp_status := FULL;
          endif;
        case KICK:
          if free then
            table[b][first_free].valid := true;
            table[b][first_free].key := ops[e].req_key;
            ops[e].rsp_status := DONE;
          else
            s := ops[e].req_slot;
            ops[e].rsp_status := EVICT;
            ops[e].rsp_key := table[b][s].key;
            table[b][s].key := ops[e].req_key;
          endif;
        endswitch;
      endif;
    endfor;

    -- scoreboard update from the response registers
    for e: entry_t do
      if start_phase[e] = BUSY & start_stage[e] = RESPONSE then
        status := ops[e].rsp_status;
        switch ops[e].req_op
        case PROBE:
          switch status
          case MATCH:
            ops[e].phase := VERIFYING;
            undefine ops[e].stage;
            ops[e].in_stash := false;
            ops[e].slot := ops[e].rsp_slot;
            ops[e].found := ops[e].rsp_key;
          case NOMATCH:
            bucket_missed(e, seen);
          else
            error "unexpected response to a probe";
          endswitch;

        case WRITE:
          if status != DONE then
            error "unexpected response to a write";
          elsif ops[e].kind = OP_PUT then
            complete(e, UPDATED);
          else
            complete(e, DELETED);
          endif;

        case INSERT:
          switch status
          case DONE:
            complete(e, INSERTED);
          case FULL:
            if !ops[e].alternate then
              ops[e].alternate := true;
              request(e, INSERT, second_bucket(ops[e].key), 0, true);
            elsif chain_ended then
              probe(e, false, 0);
            elsif chain_busy then
              ops[e].phase := PARKED;
              undefine ops[e].stage;
              undefine ops[e].alternate;
            else
              any := false;
              for t: stash_t do
                if !any & stash_free(t) then
                  any := true;
                  reserved := t;
                endif;
              endfor;
              if any then
                assert !reference[ops[e].key] "put inserts a second copy";
                reference[ops[e].key] := true;
                ops[e].chained := true;
                chain_busy := true;
                chain.active := true;
                chain.owner := e;
                chain.hand := ops[e].key;
                chain.target := first_bucket(ops[e].key);
                chain.count := 0;
                chain.reserved := reserved;
                ops[e].phase := CHAIN_WAIT;
                undefine ops[e].stage;
                undefine ops[e].alternate;
              else
                complete(e, TABLE_FULL);
              endif;
            endif;
          else
            error "unexpected response to an insert";
          endswitch;

        case KICK:
          assert chain.active & chain.owner = e "kick response without a chain";
          switch status
          case DONE:
            chain_ended := true;
            end_chain(parked);
          case EVICT:
            victim := ops[e].rsp_key;
            chain.count := chain.count + 1;
            chain.hand := victim;
            chain.target := other_bucket(victim, chain.target);
            if chain.count = KICK_LIMIT then
              stash[chain.reserved].valid := true;
              stash[chain.reserved].key := victim;
              chain_ended := true;
              end_chain(parked);
            else
              ops[e].phase := CHAIN_WAIT;
              undefine ops[e].stage;
            endif;
          else
            error "unexpected response to a kick";
          endswitch;
        endswitch;
      endif;
    endfor;

    -- flash returns the stored key of one operation
    if flash != ENTRIES then
      e := flash;
      if ops[e].found = ops[e].key then
        found(e);
      elsif ops[e].in_stash then
        search_stash(e, ops[e].stash + 1, seen);
      elsif ops[e].slot = SLOTS - 1 then
        bucket_missed(e, seen);
      else
        probe(e, ops[e].alternate, ops[e].slot + 1);
      endif;
    endif;

    -- requests move down the pipeline
    for e: entry_t do
      if start_phase[e] = BUSY & start_stage[e] = DISPATCH then
        ops[e].stage := BANK;
      endif;
    endfor;

    -- lanes load the dispatch register
    for e: entry_t do
      if lane[e] then
        switch start_phase[e]
        case WAITING:
          probe(e, false, 0);
        case CHAIN_WAIT:
          request(e, KICK, chain.target, chain.count % SLOTS, true);
          ops[e].req_key := chain.hand;
        endswitch;
        ops[e].phase := BUSY;
        ops[e].stage := DISPATCH;
      endif;
    endfor;

    -- admit into the lowest entry free at the start of the cycle, compared with the
    -- chain owner's entry as it holds the in-hand pair during the cycle
    admitting := false;
    if kind != OP_NONE then
      for j: entry_t do
        if !admitting & !start_live[j] then
          admitting := true;
          newcomer := j;
        endif;
      endfor;
      e := newcomer;
      ops[e].phase := WAITING;
      ops[e].chained := false;
      ops[e].kind := kind;
      ops[e].key := k;
      admitted := admitted + 1;
      for j: entry_t do
        older[j][e] := j != e & live(j);
        if start_chain.active & start_chain.owner = j & live(j) then
          waits[e][j] := !both_gets(e, j) & pairs_meet(k, start_chain.hand);
        else
          waits[e][j] := j != e & live(j) & !both_gets(e, j) & pairs_meet(k, ops[j].key);
        endif;
      endfor;
    endif;

    -- wait bits for the in-hand pair
    for j: entry_t do
      if (admitting & j = newcomer & R1_ADMIT_FROM_NEXT_PAIR) | (!(admitting & j = newcomer) & R1_FROM_NEXT_PAIR) then
        held[j] := R1_RULE & ops[j].phase = WAITING & chain.active & chain.owner != j
                   & pairs_meet(ops[j].key, chain.hand);
      else
        held[j] := R1_RULE & ops[j].phase = WAITING & start_chain.active & start_chain.owner != j
                   & pairs_meet(ops[j].key, start_chain.hand);
      endif;
    endfor;
  end;
end;

-- properties

invariant "one writer per bucket"
  forall b: bucket_t do
    forall e: entry_t do
      forall j: entry_t do
        (e != j & ops[e].phase = BUSY & ops[e].stage != RESPONSE & ops[e].req_op != PROBE & ops[e].req_bucket = b)
        -> !((ops[j].phase = BUSY & ops[j].req_bucket = b) | (dispatched(j) & in_pair(ops[j].key, b)))
      endforall
    endforall
  endforall;

invariant "no key stored twice"
  forall k: key_t do
    stored_count(k) <= 1
  endforall;

invariant "table agrees with results"
  forall k: key_t do
    (!exists e: entry_t do live(e) & ops[e].kind != OP_GET & ops[e].key = k endexists)
    -> (reference[k] ? stored_count(k) = 1 : stored_count(k) = 0)
  endforall;

