-- Hash-index operations and their bank messages, one atomic step at a time

const
  BUCKETS: 4;
  SLOTS: 1;
  STASH: 1;
  KICK_LIMIT: 2;
  ENTRIES: 2;
  KEYS: 4;
  VALUES: 2;

  -- undispatched operations wait for the kick chain's in-hand pair
  R1_RULE: true;

type
  bucket_t: 0..BUCKETS-1;
  slot_t: 0..SLOTS-1;
  stash_t: 0..STASH-1;
  entry_t: 0..ENTRIES-1;
  key_t: 0..KEYS-1;
  value_t: 0..VALUES-1;
  fp_t: 0..2;
  count_t: 0..KICK_LIMIT;

  kind_t: enum { OP_GET, OP_PUT, OP_DELETE };
  phase_t: enum { FREE, WAITING, PROBING, VERIFYING, WRITING, INSERTING, PARKED, CHAIN_WAIT, KICKING };
  bank_op_t: enum { PROBE, WRITE, INSERT, KICK };
  bank_status_t: enum { NOMATCH, MATCH, DONE, FULL, EVICT };
  result_t: enum { HIT, MISS, INSERTED, UPDATED, DELETED, NOT_FOUND, TABLE_FULL };

  item_t: record
    key: key_t;
    value: value_t;
  end;

  cell_t: record
    valid: boolean;
    item: item_t;
  end;

  request_t: record
    valid: boolean;
    op: bank_op_t;
    bucket: bucket_t;
    slot: slot_t;
    fp: fp_t;
    store: boolean;
    item: item_t;
  end;

  response_t: record
    valid: boolean;
    status: bank_status_t;
    slot: slot_t;
    item: item_t;
  end;

  entry_r: record
    phase: phase_t;
    chained: boolean;
    kind: kind_t;
    key: key_t;
    value: value_t;
    alternate: boolean;
    in_stash: boolean;
    slot: slot_t;
    stash: stash_t;
    found: item_t;
    req: request_t;
    rsp: response_t;
  end;

  chain_r: record
    active: boolean;
    owner: entry_t;
    hand: item_t;
    target: bucket_t;
    count: count_t;
    reserved: stash_t;
  end;

  reference_r: record
    present: boolean;
    value: value_t;
  end;

var
  table: array[bucket_t] of array[slot_t] of cell_t;
  stash: array[stash_t] of cell_t;
  ops: array[entry_t] of entry_r;
  older: array[entry_t] of array[entry_t] of boolean;
  waits: array[entry_t] of array[entry_t] of boolean;
  chain: chain_r;
  reference: array[key_t] of reference_r;

-- key geometry
-- Keys 0 and 1 carry the chain hazard: a chain started by key 2 evicts key 0 from
-- bucket 0 into bucket 1, where it evicts key 1. Key 3 shares key 2's fingerprint.

function first_bucket(k: key_t): bucket_t;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
  case 2: return 0;
  else return 3;
  endswitch;
end;

function second_bucket(k: key_t): bucket_t;
begin
  switch k
  case 0: return 1;
  case 1: return 2;
  case 2: return 3;
  else return 0;
  endswitch;
end;

function fingerprint(k: key_t): fp_t;
begin
  switch k
  case 0: return 0;
  case 1: return 1;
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
  return ops[e].phase = PROBING | ops[e].phase = VERIFYING | ops[e].phase = WRITING | ops[e].phase = INSERTING;
end;

function both_gets(e: entry_t; j: entry_t): boolean;
begin
  return ops[e].kind = OP_GET & ops[j].kind = OP_GET;
end;

-- while a chain runs, its put's entry holds the pair of the item in hand
function admit_pair_meets(e: entry_t; j: entry_t): boolean;
begin
  if chain.active & chain.owner = j then
    return pairs_meet(ops[e].key, chain.hand.key);
  endif;
  return pairs_meet(ops[e].key, ops[j].key);
end;

function held_by_chain(e: entry_t): boolean;
begin
  return R1_RULE & chain.active & chain.owner != e & pairs_meet(ops[e].key, chain.hand.key);
end;

function may_dispatch(e: entry_t): boolean;
begin
  for j: entry_t do
    if waits[e][j] then
      return false;
    endif;
  endfor;
  return !held_by_chain(e);
end;

function stash_free(s: stash_t): boolean;
begin
  return !stash[s].valid & !(chain.active & chain.reserved = s);
end;

-- the chain's item in hand, which rides in the kick and comes back as the victim
function holding(k: key_t): boolean;
var owner: entry_t;
begin
  if !chain.active then
    return false;
  endif;
  owner := chain.owner;
  if ops[owner].rsp.valid then
    return ops[owner].rsp.status = EVICT & ops[owner].rsp.item.key = k;
  endif;
  return chain.hand.key = k;
end;

function held_value(): value_t;
var owner: entry_t;
begin
  owner := chain.owner;
  if ops[owner].rsp.valid then
    return ops[owner].rsp.item.value;
  endif;
  return chain.hand.value;
end;

function stored_count(k: key_t): 0..BUCKETS*SLOTS+STASH+1;
var count: 0..BUCKETS*SLOTS+STASH+1;
begin
  count := 0;
  for b: bucket_t do
    for s: slot_t do
      if table[b][s].valid & table[b][s].item.key = k then
        count := count + 1;
      endif;
    endfor;
  endfor;
  for s: stash_t do
    if stash[s].valid & stash[s].item.key = k then
      count := count + 1;
    endif;
  endfor;
  if holding(k) then
    count := count + 1;
  endif;
  return count;
end;

function stored_value(k: key_t): value_t;
begin
  for b: bucket_t do
    for s: slot_t do
      if table[b][s].valid & table[b][s].item.key = k then
        return table[b][s].item.value;
      endif;
    endfor;
  endfor;
  for s: stash_t do
    if stash[s].valid & stash[s].item.key = k then
      return stash[s].item.value;
    endif;
  endfor;
  return held_value();
end;

function writes_bucket(e: entry_t; b: bucket_t): boolean;
begin
  return ops[e].req.valid & ops[e].req.op != PROBE & ops[e].req.bucket = b;
end;

function uses_bucket(e: entry_t; b: bucket_t): boolean;
begin
  return (dispatched(e) & in_pair(ops[e].key, b)) | (ops[e].req.valid & ops[e].req.bucket = b);
end;

-- messages

procedure send(e: entry_t; op: bank_op_t; b: bucket_t; s: slot_t; store: boolean);
begin
  assert !ops[e].req.valid & !ops[e].rsp.valid "second request of one operation";
  ops[e].req.valid := true;
  ops[e].req.op := op;
  ops[e].req.bucket := b;
  ops[e].req.slot := s;
  ops[e].req.fp := fingerprint(ops[e].key);
  ops[e].req.store := store;
  undefine ops[e].req.item;
  if store then
    ops[e].req.item.key := ops[e].key;
    ops[e].req.item.value := ops[e].value;
  endif;
end;

procedure probe(e: entry_t; alternate: boolean; s: slot_t);
begin
  ops[e].phase := PROBING;
  ops[e].alternate := alternate;
  if alternate then
    send(e, PROBE, second_bucket(ops[e].key), s, false);
  else
    send(e, PROBE, first_bucket(ops[e].key), s, false);
  endif;
end;

procedure respond(e: entry_t; status: bank_status_t);
begin
  undefine ops[e].rsp;
  ops[e].rsp.valid := true;
  ops[e].rsp.status := status;
end;

-- completion and checks

procedure complete(e: entry_t; result: result_t; value: value_t);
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
    assert ops[e].kind = OP_GET & reference[k].present & reference[k].value = value "get returns a wrong value";
  case MISS:
    assert ops[e].kind = OP_GET & !reference[k].present "get misses a stored key";
    assert stored_count(k) = 0 "get misses a key that is in the table or in hand";
  case INSERTED:
    assert ops[e].kind = OP_PUT "insert by a get or delete";
    if !ops[e].chained then
      assert !reference[k].present "put inserts a second copy";
      reference[k].present := true;
      reference[k].value := ops[e].value;
    endif;
  case UPDATED:
    assert ops[e].kind = OP_PUT & reference[k].present & reference[k].value = value "update returns a wrong value";
    reference[k].value := ops[e].value;
  case DELETED:
    assert ops[e].kind = OP_DELETE & reference[k].present & reference[k].value = value "delete returns a wrong value";
    reference[k].present := false;
    undefine reference[k].value;
  case NOT_FOUND:
    assert ops[e].kind = OP_DELETE & !reference[k].present "delete misses a stored key";
  case TABLE_FULL:
    assert ops[e].kind = OP_PUT & !reference[k].present "table full for a stored key";
    for s: stash_t do
      assert !stash_free(s) "table full with a free stash entry";
    endfor;
  endswitch;

  -- retire
  undefine ops[e];
  ops[e].phase := FREE;
  ops[e].req.valid := false;
  ops[e].rsp.valid := false;
  for j: entry_t do
    older[j][e] := false;
    older[e][j] := false;
    waits[j][e] := false;
    waits[e][j] := false;
  endfor;
end;

procedure end_chain();
var owner: entry_t;
begin
  owner := chain.owner;
  undefine chain;
  chain.active := false;
  complete(owner, INSERTED, 0);

  -- parked puts start again from their probe
  for j: entry_t do
    if ops[j].phase = PARKED then
      probe(j, false, 0);
    endif;
  endfor;
end;

-- search steps after a miss in one place

procedure search_stash(e: entry_t; start: 0..STASH);
var k: key_t;
begin
  k := ops[e].key;
  for s: stash_t do
    if s >= start & ops[e].phase = PROBING & stash[s].valid
       & fingerprint(stash[s].item.key) = fingerprint(k)
       & same_pair(stash[s].item.key, k) then
      ops[e].phase := VERIFYING;
      ops[e].in_stash := true;
      ops[e].stash := s;
      ops[e].found := stash[s].item;
    endif;
  endfor;
  if ops[e].phase = VERIFYING then
    return;
  endif;

  -- not found
  switch ops[e].kind
  case OP_GET:
    complete(e, MISS, 0);
  case OP_DELETE:
    complete(e, NOT_FOUND, 0);
  case OP_PUT:
    ops[e].phase := INSERTING;
    ops[e].alternate := false;
    send(e, INSERT, first_bucket(k), 0, true);
  endswitch;
end;

procedure bucket_missed(e: entry_t);
begin
  if ops[e].alternate then
    search_stash(e, 0);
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
    complete(e, HIT, ops[e].found.value);
  case OP_PUT:
    if ops[e].in_stash then
      stash[ops[e].stash].item.value := ops[e].value;
      complete(e, UPDATED, ops[e].found.value);
    else
      ops[e].phase := WRITING;
      send(e, WRITE, b, ops[e].slot, true);
    endif;
  case OP_DELETE:
    if ops[e].in_stash then
      undefine stash[ops[e].stash];
      stash[ops[e].stash].valid := false;
      complete(e, DELETED, ops[e].found.value);
    else
      ops[e].phase := WRITING;
      send(e, WRITE, b, ops[e].slot, false);
    endif;
  endswitch;
end;

procedure start_chain(e: entry_t);
var reserved: stash_t;
var any: boolean;
begin
  if chain.active then
    ops[e].phase := PARKED;
    undefine ops[e].alternate;
    return;
  endif;

  any := false;
  for s: stash_t do
    if !any & stash_free(s) then
      any := true;
      reserved := s;
    endif;
  endfor;
  if !any then
    complete(e, TABLE_FULL, 0);
    return;
  endif;

  -- the put takes effect when its chain starts
  assert !reference[ops[e].key].present "put inserts a second copy";
  reference[ops[e].key].present := true;
  reference[ops[e].key].value := ops[e].value;
  ops[e].chained := true;

  chain.active := true;
  chain.owner := e;
  chain.hand.key := ops[e].key;
  chain.hand.value := ops[e].value;
  chain.target := first_bucket(ops[e].key);
  chain.count := 0;
  chain.reserved := reserved;
  ops[e].phase := CHAIN_WAIT;
  undefine ops[e].alternate;
end;

startstate "empty"
begin
  for b: bucket_t do
    for s: slot_t do
      undefine table[b][s];
      table[b][s].valid := false;
    endfor;
  endfor;
  for s: stash_t do
    undefine stash[s];
    stash[s].valid := false;
  endfor;
  for e: entry_t do
    undefine ops[e];
    ops[e].phase := FREE;
    ops[e].req.valid := false;
    ops[e].rsp.valid := false;
    for j: entry_t do
      older[e][j] := false;
      waits[e][j] := false;
    endfor;
  endfor;
  undefine chain;
  chain.active := false;
  for k: key_t do
    undefine reference[k];
    reference[k].present := false;
  endfor;
end;

-- admit, into the lowest free entry

ruleset kind: kind_t; k: key_t; v: value_t do
  rule "admit"
    (kind = OP_PUT | v = 0) & exists e: entry_t do ops[e].phase = FREE endexists
  ==>
  var e: entry_t;
  var taken: boolean;
  begin
    taken := false;
    for j: entry_t do
      if !taken & ops[j].phase = FREE then
        e := j;
        taken := true;
      endif;
    endfor;

    ops[e].phase := WAITING;
    ops[e].chained := false;
    ops[e].kind := kind;
    ops[e].key := k;
    if kind = OP_PUT then
      ops[e].value := v;
    endif;
    for j: entry_t do
      older[j][e] := j != e & live(j);
      waits[e][j] := j != e & live(j) & !both_gets(e, j) & admit_pair_meets(e, j);
    endfor;
  end;
end;

ruleset e: entry_t do
  rule "dispatch"
    ops[e].phase = WAITING & may_dispatch(e)
  ==>
  begin
    probe(e, false, 0);
  end;

  -- the bank handles one request atomically
  rule "bank"
    ops[e].req.valid
  ==>
  var b: bucket_t;
  var s: slot_t;
  var hit: boolean;
  var free: boolean;
  var first_free: slot_t;
  begin
    assert !ops[e].rsp.valid "response slot busy";
    b := ops[e].req.bucket;

    hit := false;
    free := false;
    for t: slot_t do
      if !table[b][t].valid & !free then
        free := true;
        first_free := t;
      endif;
    endfor;

    switch ops[e].req.op
    case PROBE:
      for t: slot_t do
        if !hit & t >= ops[e].req.slot & table[b][t].valid
           & fingerprint(table[b][t].item.key) = ops[e].req.fp then
          hit := true;
          s := t;
        endif;
      endfor;
      if hit then
        respond(e, MATCH);
        ops[e].rsp.slot := s;
        ops[e].rsp.item := table[b][s].item;
      else
        respond(e, NOMATCH);
      endif;
    case WRITE:
      s := ops[e].req.slot;
      assert table[b][s].valid "write to an empty slot";
      if ops[e].req.store then
        table[b][s].item := ops[e].req.item;
      else
        undefine table[b][s];
        table[b][s].valid := false;
      endif;
      respond(e, DONE);
    case INSERT:
      if free then
        table[b][first_free].valid := true;
        table[b][first_free].item := ops[e].req.item;
        respond(e, DONE);
      else
        respond(e, FULL);
      endif;
    case KICK:
      if free then
        table[b][first_free].valid := true;
        table[b][first_free].item := ops[e].req.item;
        respond(e, DONE);
      else
        s := ops[e].req.slot;
        respond(e, EVICT);
        ops[e].rsp.item := table[b][s].item;
        table[b][s].item := ops[e].req.item;
      endif;
    endswitch;

    undefine ops[e].req;
    ops[e].req.valid := false;
  end;

  rule "response"
    ops[e].rsp.valid
  ==>
  var status: bank_status_t;
  var slot: slot_t;
  var item: item_t;
  begin
    status := ops[e].rsp.status;
    if status = MATCH then
      slot := ops[e].rsp.slot;
    endif;
    if status = MATCH | status = EVICT then
      item := ops[e].rsp.item;
    endif;
    undefine ops[e].rsp;
    ops[e].rsp.valid := false;

    switch ops[e].phase
    case PROBING:
      switch status
      case MATCH:
        ops[e].phase := VERIFYING;
        ops[e].in_stash := false;
        ops[e].slot := slot;
        ops[e].found := item;
      case NOMATCH:
        bucket_missed(e);
      else
        error "unexpected response to a probe";
      endswitch;

    case WRITING:
      switch status
      case DONE:
        if ops[e].kind = OP_PUT then
          complete(e, UPDATED, ops[e].found.value);
        else
          complete(e, DELETED, ops[e].found.value);
        endif;
      else
        error "unexpected response to a write";
      endswitch;

    case INSERTING:
      switch status
      case DONE:
        complete(e, INSERTED, 0);
      case FULL:
        if ops[e].alternate then
          start_chain(e);
        else
          ops[e].alternate := true;
          send(e, INSERT, second_bucket(ops[e].key), 0, true);
        endif;
      else
        error "unexpected response to an insert";
      endswitch;

    case KICKING:
      assert chain.active & chain.owner = e "kick response without a chain";
      switch status
      case DONE:
        end_chain();
      case EVICT:
        chain.count := chain.count + 1;
        chain.hand := item;
        chain.target := other_bucket(item.key, chain.target);
        if chain.count = KICK_LIMIT then
          stash[chain.reserved].valid := true;
          stash[chain.reserved].item := chain.hand;
          end_chain();
        else
          ops[e].phase := CHAIN_WAIT;
        endif;
      else
        error "unexpected response to a kick";
      endswitch;

    else
      error "response in a state that expects none";
    endswitch;
  end;

  -- flash read of the stored key
  rule "verify"
    ops[e].phase = VERIFYING
  ==>
  begin
    if ops[e].found.key = ops[e].key then
      found(e);
    elsif ops[e].in_stash then
      ops[e].phase := PROBING;
      search_stash(e, ops[e].stash + 1);
    elsif ops[e].slot = SLOTS - 1 then
      -- past the last slot the next place is searched without a probe
      ops[e].phase := PROBING;
      bucket_missed(e);
    else
      probe(e, ops[e].alternate, ops[e].slot + 1);
    endif;
  end;

  -- one displacement, once the bucket is quiet
  rule "kick"
    ops[e].phase = CHAIN_WAIT
    & !exists j: entry_t do j != e & uses_bucket(j, chain.target) endexists
  ==>
  begin
    ops[e].phase := KICKING;
    send(e, KICK, chain.target, chain.count % SLOTS, false);
    ops[e].req.item := chain.hand;
  end;
end;

-- properties

invariant "one writer per bucket"
  forall b: bucket_t do
    forall e: entry_t do
      forall j: entry_t do
        (e != j & writes_bucket(e, b)) -> !uses_bucket(j, b)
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
    -> (reference[k].present
        ? (stored_count(k) = 1 & stored_value(k) = reference[k].value)
        : stored_count(k) = 0)
  endforall;

liveness "every operation completes"
  forall e: entry_t do ops[e].phase = FREE endforall;
