-- one rule firing is one clk_core cycle, and its parameters are the inputs of that cycle
const
  TAGS : 2;
  VCS : 2;
  IDS : 3;
  MISS_BOUND : 5;
  RELEASE_WAIT_LIMIT : 2;

  -- rules, cleared one at a time by run.sh
  MATCH_SKIPS_RETIRING : true;
  MASK_CLEARS_ON_ACCEPT : true;
  MISSES_TAKE_TURNS : true;

type
  tag_t : 0..TAGS - 1;
  vc_t : 0..VCS - 1;
  id_t : 0..IDS - 1;
  age_t : 0..MISS_BOUND;
  line_t : enum { LINE_A, LINE_B };
  tag_state_t : enum { TAG_FREE, TAG_WAIT_DATA, TAG_READY, TAG_RETIRING };
  tag_entry_t : record
    state : tag_state_t;
    line : line_t;
    vc : vc_t;
    has_next : boolean;
    next : tag_t;
  end;
  vc_order_t : record
    empty : boolean;
    head : tag_t;
    tail : tag_t;
  end;
  entry_state_t : enum {
    ENTRY_FREE, ENTRY_MATCHING, ENTRY_HELD, ENTRY_UNREAD, ENTRY_RELEASE,
    ENTRY_MISS, ENTRY_PRESENTED, ENTRY_ISSUED
  };
  entry_t : record
    state : entry_state_t;
    mask : array [tag_t] of boolean;
    -- reads whose responses must be accepted before this snoop is presented
    before : array [tag_t] of boolean;
    bounded : boolean;
    age : age_t;
  end;

var
  -- read tags and per-VC order
  tags : array [tag_t] of tag_entry_t;
  order : array [vc_t] of vc_order_t;
  next_vc : vc_t;

  -- host response register and the holding register behind it
  rsp_valid : boolean;
  rsp_tag : tag_t;
  hold_valid : boolean;
  hold_tag : tag_t;

  -- BI receive register, entries by BI id, miss queue, release register, host_bisnp register
  rx_valid : boolean;
  rx_id : id_t;
  rx_line : line_t;
  entries : array [id_t] of entry_t;
  miss_queue : array [0..IDS - 1] of id_t;
  miss_count : 0..IDS;
  release_valid : boolean;
  release_id : id_t;
  release_wait : 0..RELEASE_WAIT_LIMIT;
  out_valid : boolean;
  out_id : id_t;
  out_miss : boolean;
  last_grant_miss : boolean;
  backlog : boolean;

  -- responses accepted out of VC order would show here
  older : array [tag_t] of array [tag_t] of boolean;

function tag_valid(t : tag_t) : boolean;
begin
  return tags[t].state != TAG_FREE;
end;

procedure clear_entry(e : id_t);
begin
  entries[e].state := ENTRY_FREE;
  undefine entries[e].mask;
  undefine entries[e].before;
  undefine entries[e].bounded;
  undefine entries[e].age;
end;

startstate
begin
  for t : tag_t do
    tags[t].state := TAG_FREE;
    undefine tags[t].line;
    undefine tags[t].vc;
    tags[t].has_next := false;
    undefine tags[t].next;
    for u : tag_t do
      older[t][u] := false;
    end;
  end;
  for v : vc_t do
    order[v].empty := true;
    undefine order[v].head;
    undefine order[v].tail;
  end;
  next_vc := 0;
  rsp_valid := false;
  undefine rsp_tag;
  hold_valid := false;
  undefine hold_tag;
  rx_valid := false;
  undefine rx_id;
  undefine rx_line;
  for e : id_t do
    clear_entry(e);
  end;
  undefine miss_queue;
  miss_count := 0;
  release_valid := false;
  undefine release_id;
  undefine release_wait;
  out_valid := false;
  undefine out_id;
  undefine out_miss;
  last_grant_miss := false;
  backlog := false;
end;

-- alloc: 0 none, else line and VC of a new read. arrive: tag whose line arrives, TAGS for none.
-- bi: 0 none, 1 for line A, 2 for line B. answer: the host answers its oldest open snoop id.
ruleset alloc : 0..2 * VCS; arrive : 0..TAGS; bi : 0..2;
        rsp_ready : boolean; bisnp_ready : boolean; answer : boolean do
rule "cycle"
  (alloc = 0 | exists t : tag_t do tags[t].state = TAG_FREE endexists)
  & (arrive = TAGS | tags[arrive].state = TAG_WAIT_DATA)
  & (bi = 0 | exists e : id_t do entries[e].state = ENTRY_FREE endexists)
  & (!answer | exists e : id_t do entries[e].state = ENTRY_ISSUED endexists)
==>
var
  rsp_fire : boolean;
  bisnp_fire : boolean;
  retiring : tag_t;
  out_free : boolean;
  grant_miss : boolean;
  grant_release : boolean;
  granted : id_t;
  answered_valid : boolean;
  answered : id_t;
  hit : boolean;
  snpq_write : boolean;
  new_miss : boolean;
  new_miss_id : id_t;
  unread_at_start : array [id_t] of boolean;
  held_at_start : array [id_t] of boolean;
  stalled : boolean;
  ready_at_start : array [tag_t] of boolean;
  free_id_valid : boolean;
  free_id : id_t;
  free_tag_valid : boolean;
  free_tag : tag_t;
  picked_valid : boolean;
  picked : tag_t;
  rsp_free : boolean;
  hold_free : boolean;
  new_tag : tag_t;
  new_vc : vc_t;
  bi_line : line_t;
  v : vc_t;
begin
  rsp_fire := rsp_valid & rsp_ready;
  bisnp_fire := out_valid & bisnp_ready;
  stalled := out_valid & !bisnp_ready;
  if rsp_fire then
    retiring := rsp_tag;
  end;

  -- start-of-cycle views
  answered_valid := false;
  free_id_valid := false;
  for e : id_t do
    unread_at_start[e] := entries[e].state = ENTRY_UNREAD;
    held_at_start[e] := entries[e].state = ENTRY_HELD;
    if answer & !answered_valid & entries[e].state = ENTRY_ISSUED then
      answered_valid := true;
      answered := e;
    end;
    if !free_id_valid & entries[e].state = ENTRY_FREE then
      free_id_valid := true;
      free_id := e;
    end;
  end;
  free_tag_valid := false;
  for t : tag_t do
    ready_at_start[t] := tags[t].state = TAG_READY | arrive = t;
    if !free_tag_valid & tags[t].state = TAG_FREE then
      free_tag_valid := true;
      free_tag := t;
    end;
  end;

  -- host_bisnp arbitration
  out_free := !out_valid | bisnp_fire;
  grant_miss := false;
  grant_release := false;
  if out_free then
    if miss_count > 0 & release_valid then
      if MISSES_TAKE_TURNS & backlog & last_grant_miss then
        grant_release := true;
      else
        grant_miss := true;
      end;
    elsif miss_count > 0 then
      grant_miss := true;
    elsif release_valid then
      grant_release := true;
    end;
  end;

  -- host_bisnp transfer
  if bisnp_fire then
    if entries[out_id].state != ENTRY_PRESENTED then
      error "host_bisnp transfer of an id that is not presented";
    end;
    entries[out_id].state := ENTRY_ISSUED;
    undefine entries[out_id].bounded;
    undefine entries[out_id].age;
    out_valid := false;
    undefine out_id;
    undefine out_miss;
  end;

  -- load host_bisnp register
  if grant_miss then
    granted := miss_queue[0];
    for i : 0..IDS - 2 do
      if i + 1 < miss_count then
        miss_queue[i] := miss_queue[i + 1];
      else
        undefine miss_queue[i];
      end;
    end;
    undefine miss_queue[IDS - 1];
    miss_count := miss_count - 1;
    if entries[granted].state != ENTRY_MISS then
      error "miss queue holds an id that is not a miss";
    end;
    last_grant_miss := true;
    out_miss := true;
    if release_valid then
      if release_wait = RELEASE_WAIT_LIMIT then
        error "release passed over by too many misses";
      end;
      release_wait := release_wait + 1;
    end;
  end;
  if grant_release then
    granted := release_id;
    if entries[granted].state != ENTRY_RELEASE then
      error "release register holds an id that is not released";
    end;
    release_valid := false;
    undefine release_id;
    undefine release_wait;
    last_grant_miss := false;
    out_miss := false;
  end;
  if grant_miss | grant_release then
    entries[granted].state := ENTRY_PRESENTED;
    out_valid := true;
    out_id := granted;
  end;

  -- host_birsp returns the id
  if answered_valid then
    clear_entry(answered);
  end;

  -- match against every valid tag
  snpq_write := false;
  new_miss := false;
  if rx_valid then
    if entries[rx_id].state != ENTRY_MATCHING then
      error "receive register holds an id that is not matching";
    end;
    hit := false;
    for t : tag_t do
      if tag_valid(t) & tags[t].line = rx_line
         & !(MATCH_SKIPS_RETIRING & rsp_fire & t = retiring) then
        entries[rx_id].mask[t] := true;
        hit := true;
      else
        entries[rx_id].mask[t] := false;
      end;
    end;
    if hit then
      entries[rx_id].state := ENTRY_HELD;
      undefine entries[rx_id].bounded;
      undefine entries[rx_id].age;
      snpq_write := true;
    else
      entries[rx_id].state := ENTRY_MISS;
      undefine entries[rx_id].mask;
      new_miss := true;
      new_miss_id := rx_id;
    end;
    rx_valid := false;
    undefine rx_id;
    undefine rx_line;
  end;
  if new_miss then
    if miss_count = IDS then
      error "miss queue overflow";
    end;
    miss_queue[miss_count] := new_miss_id;
    miss_count := miss_count + 1;
  end;

  -- host_rsp transfer clears mask bits and the checks' records
  if rsp_fire then
    for u : tag_t do
      if older[retiring][u] then
        error "read response out of VC order";
      end;
    end;
    for e : id_t do
      if entries[e].state != ENTRY_FREE then
        entries[e].before[retiring] := false;
      end;
      if MASK_CLEARS_ON_ACCEPT & held_at_start[e] then
        entries[e].mask[retiring] := false;
      end;
    end;
    for t : tag_t do
      older[t][retiring] := false;
    end;
    tags[retiring].state := TAG_FREE;
    undefine tags[retiring].line;
    undefine tags[retiring].vc;
    tags[retiring].has_next := false;
    undefine tags[retiring].next;
  end;

  -- u_snpq has one port, so a release reads it only in a cycle without a hit
  if !snpq_write & !release_valid then
    for e : id_t do
      if !release_valid & unread_at_start[e] then
        entries[e].state := ENTRY_RELEASE;
        undefine entries[e].mask;
        release_valid := true;
        release_id := e;
        release_wait := 0;
      end;
    end;
  end;

  -- retire scheduler, straight to the response register or into the holding register
  rsp_free := !rsp_valid | rsp_fire;
  if rsp_free then
    rsp_valid := false;
    undefine rsp_tag;
    if hold_valid then
      rsp_valid := true;
      rsp_tag := hold_tag;
      hold_valid := false;
      undefine hold_tag;
    end;
  end;
  hold_free := !hold_valid;
  picked_valid := false;
  if !rsp_valid | hold_free then
    for step : 0..VCS - 1 do
      v := (next_vc + step) % VCS;
      if !picked_valid & !order[v].empty then
        if ready_at_start[order[v].head] then
          picked_valid := true;
          picked := order[v].head;
        end;
      end;
    end;
  end;
  if picked_valid then
    v := tags[picked].vc;
    next_vc := (v + 1) % VCS;
    if tags[picked].has_next then
      order[v].head := tags[picked].next;
    else
      order[v].empty := true;
      undefine order[v].head;
      undefine order[v].tail;
    end;
    tags[picked].state := TAG_RETIRING;
    tags[picked].has_next := false;
    undefine tags[picked].next;
    if !MASK_CLEARS_ON_ACCEPT then
      for e : id_t do
        if held_at_start[e] then
          entries[e].mask[picked] := false;
        end;
      end;
    end;
    if !rsp_valid then
      rsp_valid := true;
      rsp_tag := picked;
    else
      hold_valid := true;
      hold_tag := picked;
    end;
  end;

  -- a held entry with an empty mask waits for its u_snpq read
  for e : id_t do
    if entries[e].state = ENTRY_HELD then
      if forall t : tag_t do !entries[e].mask[t] endforall then
        entries[e].state := ENTRY_UNREAD;
      end;
    end;
  end;

  -- line arrives from the pool
  if arrive != TAGS & tags[arrive].state = TAG_WAIT_DATA then
    tags[arrive].state := TAG_READY;
  end;

  -- tag allocation from the registered free-list head
  if alloc != 0 then
    new_tag := free_tag;
    new_vc := (alloc - 1) % VCS;
    tags[new_tag].state := TAG_WAIT_DATA;
    if alloc <= VCS then
      tags[new_tag].line := LINE_A;
    else
      tags[new_tag].line := LINE_B;
    end;
    tags[new_tag].vc := new_vc;
    tags[new_tag].has_next := false;
    for u : tag_t do
      older[new_tag][u] := u != new_tag & tag_valid(u) & tags[u].vc = new_vc;
    end;
    if order[new_vc].empty then
      order[new_vc].empty := false;
      order[new_vc].head := new_tag;
    else
      tags[order[new_vc].tail].has_next := true;
      tags[order[new_vc].tail].next := new_tag;
    end;
    order[new_vc].tail := new_tag;
  end;

  -- ages of misses, counted in cycles after the fab_rx transfer
  for e : id_t do
    if (entries[e].state = ENTRY_MATCHING | entries[e].state = ENTRY_MISS
        | entries[e].state = ENTRY_PRESENTED) & !isundefined(entries[e].bounded) then
      if !bisnp_ready then
        undefine entries[e].bounded;
        undefine entries[e].age;
      else
        if entries[e].age = MISS_BOUND - 1 then
          error "miss not on host_bisnp within the bound";
        end;
        entries[e].age := entries[e].age + 1;
      end;
    end;
  end;

  -- BI accepted on fab_rx
  if bi != 0 then
    if bi = 1 then
      bi_line := LINE_A;
    else
      bi_line := LINE_B;
    end;
    rx_valid := true;
    rx_id := free_id;
    rx_line := bi_line;
    entries[free_id].state := ENTRY_MATCHING;
    undefine entries[free_id].mask;
    for t : tag_t do
      entries[free_id].before[t] := tag_valid(t) & tags[t].line = bi_line;
    end;
    -- the bound holds for a miss that finds no misses queued from a stall
    if !backlog then
      entries[free_id].bounded := true;
      entries[free_id].age := 0;
    else
      undefine entries[free_id].bounded;
      undefine entries[free_id].age;
    end;
  end;

  -- misses queued behind a stalled host_bisnp
  if stalled & (miss_count > 0 | out_miss) then
    backlog := true;
  end;
  if miss_count = 0 & !(out_valid & out_miss) then
    backlog := false;
  end;
end;
end;

invariant "snoop presented while a read that it hit has data not yet accepted"
  !out_valid
  | forall t : tag_t do !entries[out_id].before[t] endforall;

invariant "wait mask names a read that was not in flight at the match"
  forall e : id_t do
    entries[e].state != ENTRY_HELD
    | forall t : tag_t do !entries[e].mask[t] | entries[e].before[t] endforall
  endforall;

liveness "snoops drain"
  !rx_valid & !out_valid & !release_valid & miss_count = 0
  & forall e : id_t do entries[e].state = ENTRY_FREE endforall;
