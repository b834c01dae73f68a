const
  -- rules, cleared one at a time by run.sh
  HOST_WAITS_FOR_WRITE_ACCEPT : true;
  BLOCK_HOLDS_HIT_SNOOP : true;
  BLOCK_ORDERS_BIRSP : true;
  ERROR_WRITE_FINISHES : true;
  RESET_HEADER_AFTER_COMMIT : true;
  DISCARD_UNTIL_RESET_ACK : true;
  RESET_EPOCH : true;
  BOTH_RESETS_WHILE_ANSWERED : true;
  POOL_SERVES_READ_DURING_BI : true;
  POOL_TAKES_WRITE_DURING_BI : true;
  POOL_KEEPS_HOST_AFTER_LATE_READ : true;
  CORE_RESETS : 3;

  REQ_DEPTH : 2;
  WRITE_DEPTH : 2;
  TX_DEPTH : 4;
  RX_DEPTH : 4;

type
  value_t : 0..2;
  epoch_t : 0..3;
  field_t : 0..3;
  line_t : enum { INVALID, EXCLUSIVE, MODIFIED };
  request_kind_t : enum { REQ_READ, REQ_WRITE_X, REQ_WRITE_U };
  request_t : record
    kind : request_kind_t;
    data : value_t;
  end;
  tx_kind_t : enum { TX_READ, TX_WRITE, TX_BIRSP, TX_BIRSP_NO_MAPPING, TX_RESET };
  tx_t : record
    kind : tx_kind_t;
    data : field_t;
  end;
  rx_kind_t : enum { RX_DATA, RX_CMP, RX_BI, RX_RESET_ACK };
  rx_t : record
    kind : rx_kind_t;
    data : field_t;
  end;
  snoop_state_t : enum { SNOOP_NONE, SNOOP_RECEIVED, SNOOP_ANSWERED };
  phase_t : enum { RUNNING, WAIT_COMMIT, SEND_RESET, WAIT_RESET_ACK };
  tag_state_t : enum { TAG_FREE, TAG_ALLOCATED, TAG_SENT, TAG_DATA };
  entry_state_t : enum { ENTRY_FREE, ENTRY_HELD, ENTRY_READY, ENTRY_ISSUED };

var
  -- host and its link controller
  host_line : line_t;
  host_data : value_t;
  host_read_pending : boolean;
  host_write_pending : boolean;
  host_write_u_pending : boolean;
  host_snoop : snoop_state_t;
  birsp_valid : boolean;
  req_queue : array [0..REQ_DEPTH - 1] of request_t;
  req_count : 0..REQ_DEPTH;

  -- block
  phase : phase_t;
  epoch : epoch_t;
  mapped : boolean;
  tag : tag_state_t;
  tag_data : value_t;
  write_queue : array [0..WRITE_DEPTH - 1] of request_t;
  write_count : 0..WRITE_DEPTH;
  writes_at_pool : 0..2;
  entry : entry_state_t;
  birsp_waiting : boolean;
  birsp_ahead : 0..WRITE_DEPTH;

  -- fabric, transmit in order, receive in any order up to a reset ack
  tx_queue : array [0..TX_DEPTH - 1] of tx_t;
  tx_count : 0..TX_DEPTH;
  rx_queue : array [0..RX_DEPTH - 1] of rx_t;
  rx_count : 0..RX_DEPTH;

  -- pool and the other owner
  memory : value_t;
  host_holds : boolean;
  other_holds : boolean;
  other_wants : boolean;
  bi_outstanding : boolean;
  read_during_bi : boolean;

  -- checks
  latest : value_t;
  writebacks_owed : 0..3;
  resets_left : 0..CORE_RESETS;

procedure req_push(kind : request_kind_t);
begin
  req_queue[req_count].kind := kind;
  undefine req_queue[req_count].data;
  req_count := req_count + 1;
end;

procedure req_pop();
begin
  for i : 0..REQ_DEPTH - 2 do
    req_queue[i] := req_queue[i + 1];
  end;
  undefine req_queue[REQ_DEPTH - 1];
  req_count := req_count - 1;
end;

procedure write_pop();
begin
  for i : 0..WRITE_DEPTH - 2 do
    write_queue[i] := write_queue[i + 1];
  end;
  undefine write_queue[WRITE_DEPTH - 1];
  write_count := write_count - 1;
end;

procedure tx_push(kind : tx_kind_t);
begin
  tx_queue[tx_count].kind := kind;
  undefine tx_queue[tx_count].data;
  tx_count := tx_count + 1;
end;

procedure tx_pop();
begin
  for i : 0..TX_DEPTH - 2 do
    tx_queue[i] := tx_queue[i + 1];
  end;
  undefine tx_queue[TX_DEPTH - 1];
  tx_count := tx_count - 1;
end;

procedure rx_push(kind : rx_kind_t);
begin
  rx_queue[rx_count].kind := kind;
  undefine rx_queue[rx_count].data;
  rx_count := rx_count + 1;
end;

procedure rx_remove(index : 0..RX_DEPTH - 1);
begin
  for i : 0..RX_DEPTH - 2 do
    if i >= index then
      rx_queue[i] := rx_queue[i + 1];
    end;
  end;
  undefine rx_queue[RX_DEPTH - 1];
  rx_count := rx_count - 1;
end;

function rx_deliverable(index : 0..RX_DEPTH - 1) : boolean;
begin
  if rx_queue[index].kind = RX_RESET_ACK & index > 0 then
    return false;
  end;
  for i : 0..RX_DEPTH - 1 do
    if i < index & rx_queue[i].kind = RX_RESET_ACK then
      return false;
    end;
  end;
  return true;
end;

function write_x_unaccepted() : boolean;
begin
  for i : 0..REQ_DEPTH - 1 do
    if i < req_count & req_queue[i].kind = REQ_WRITE_X then
      return true;
    end;
  end;
  return false;
end;

function writes_x_in_tx() : 0..TX_DEPTH;
var count : 0..TX_DEPTH;
begin
  count := 0;
  for i : 0..TX_DEPTH - 1 do
    if i < tx_count & tx_queue[i].kind = TX_WRITE then
      count := count + 1;
    end;
  end;
  return count;
end;

function writes_x_in_flight() : 0..3;
var count : 0..REQ_DEPTH + WRITE_DEPTH + TX_DEPTH;
begin
  count := writes_x_in_tx();
  for i : 0..REQ_DEPTH - 1 do
    if i < req_count & req_queue[i].kind = REQ_WRITE_X then
      count := count + 1;
    end;
  end;
  for i : 0..WRITE_DEPTH - 1 do
    if i < write_count & write_queue[i].kind = REQ_WRITE_X then
      count := count + 1;
    end;
  end;
  assert count <= 3 "more writebacks in flight than the host can have";
  return count;
end;

function resets_answered() : boolean;
begin
  if phase = WAIT_RESET_ACK then
    return false;
  end;
  for i : 0..TX_DEPTH - 1 do
    if i < tx_count & tx_queue[i].kind = TX_RESET then
      return false;
    end;
  end;
  for i : 0..RX_DEPTH - 1 do
    if i < rx_count & rx_queue[i].kind = RX_RESET_ACK then
      return false;
    end;
  end;
  return true;
end;

procedure writes_ahead_finished();
begin
  if birsp_waiting & birsp_ahead > 0 then
    birsp_ahead := birsp_ahead - 1;
  end;
end;

startstate
begin
  host_line := INVALID;
  undefine host_data;
  host_read_pending := false;
  host_write_pending := false;
  host_write_u_pending := false;
  host_snoop := SNOOP_NONE;
  birsp_valid := false;
  undefine req_queue;
  req_count := 0;

  phase := RUNNING;
  epoch := 0;
  mapped := true;
  tag := TAG_FREE;
  undefine tag_data;
  undefine write_queue;
  write_count := 0;
  writes_at_pool := 0;
  entry := ENTRY_FREE;
  birsp_waiting := false;
  undefine birsp_ahead;

  undefine tx_queue;
  tx_count := 0;
  undefine rx_queue;
  rx_count := 0;

  memory := 0;
  host_holds := false;
  other_holds := false;
  other_wants := false;
  bi_outstanding := false;
  read_during_bi := false;

  latest := 0;
  writebacks_owed := 0;
  resets_left := CORE_RESETS;
end;

-- host

rule "host reads X"
  host_line = INVALID & !host_read_pending & !host_write_pending & req_count < REQ_DEPTH
==>
begin
  req_push(REQ_READ);
  host_read_pending := true;
end;

rule "host stores to X"
  host_line = EXCLUSIVE
==>
begin
  latest := (latest + 1) % 3;
  host_line := MODIFIED;
  host_data := latest;
end;

rule "host drops clean X"
  host_line = EXCLUSIVE
==>
begin
  host_line := INVALID;
  undefine host_data;
end;

rule "host writes back dirty X"
  host_line = MODIFIED & req_count < REQ_DEPTH
==>
begin
  req_push(REQ_WRITE_X);
  req_queue[req_count - 1].data := host_data;
  host_write_pending := true;
  host_line := INVALID;
  undefine host_data;
end;

rule "host writes U"
  !host_write_u_pending & req_count < REQ_DEPTH
==>
begin
  req_push(REQ_WRITE_U);
  host_write_u_pending := true;
end;

rule "host answers snoop"
  host_snoop = SNOOP_RECEIVED & (host_line != MODIFIED | req_count < REQ_DEPTH)
==>
begin
  if host_line = MODIFIED then
    req_push(REQ_WRITE_X);
    req_queue[req_count - 1].data := host_data;
    host_write_pending := true;
  end;
  host_line := INVALID;
  undefine host_data;
  writebacks_owed := writes_x_in_flight();
  host_snoop := SNOOP_ANSWERED;
end;

rule "host sends snoop response"
  host_snoop = SNOOP_ANSWERED & !birsp_valid
  & (!HOST_WAITS_FOR_WRITE_ACCEPT | !write_x_unaccepted())
==>
begin
  birsp_valid := true;
  host_snoop := SNOOP_NONE;
end;

-- block, host side

rule "block accepts read"
  phase = RUNNING & mapped & req_count > 0 & req_queue[0].kind = REQ_READ & tag = TAG_FREE
==>
begin
  req_pop();
  tag := TAG_ALLOCATED;
end;

rule "block accepts write"
  phase = RUNNING & mapped & req_count > 0 & req_queue[0].kind != REQ_READ & write_count < WRITE_DEPTH
==>
begin
  write_queue[write_count] := req_queue[0];
  write_count := write_count + 1;
  req_pop();
end;

rule "block retires read"
  tag = TAG_DATA
==>
begin
  if !host_read_pending | host_line != INVALID then
    error "read data that the host does not expect";
  end;
  assert tag_data = latest "stale read data given to the host";
  assert !other_holds "host given a line that another owner holds";
  host_line := EXCLUSIVE;
  host_data := tag_data;
  host_read_pending := false;
  tag := TAG_FREE;
  undefine tag_data;
  if entry = ENTRY_HELD then
    entry := ENTRY_READY;
  end;
end;

rule "block issues snoop"
  entry = ENTRY_READY
==>
begin
  if host_snoop != SNOOP_NONE then
    error "snoop while the host has one open";
  end;
  host_snoop := SNOOP_RECEIVED;
  entry := ENTRY_ISSUED;
end;

rule "block accepts snoop response"
  birsp_valid & phase = RUNNING
==>
begin
  birsp_valid := false;
  if entry != ENTRY_ISSUED | birsp_waiting then
    error "snoop response with no snoop issued";
  end;
  entry := ENTRY_FREE;
  birsp_waiting := true;
  if BLOCK_ORDERS_BIRSP then
    birsp_ahead := write_count;
  else
    birsp_ahead := 0;
  end;
end;

-- block, fabric side

rule "block sends read"
  tag = TAG_ALLOCATED & tx_count < TX_DEPTH
==>
begin
  tx_push(TX_READ);
  tag := TAG_SENT;
end;

rule "block sends write"
  write_count > 0 & write_queue[0].kind = REQ_WRITE_X & tx_count < TX_DEPTH
==>
begin
  tx_push(TX_WRITE);
  tx_queue[tx_count - 1].data := write_queue[0].data;
  write_pop();
  writes_at_pool := writes_at_pool + 1;
  writes_ahead_finished();
end;

rule "block ends write to U with an error"
  write_count > 0 & write_queue[0].kind = REQ_WRITE_U
==>
begin
  if !host_write_u_pending then
    error "error completion that the host does not expect";
  end;
  write_pop();
  host_write_u_pending := false;
  if ERROR_WRITE_FINISHES then
    writes_ahead_finished();
  end;
end;

rule "block sends snoop response"
  birsp_waiting & birsp_ahead = 0 & tx_count < TX_DEPTH
==>
begin
  tx_push(TX_BIRSP);
  birsp_waiting := false;
  undefine birsp_ahead;
end;

ruleset index : 0..RX_DEPTH - 1 do
  rule "block receives"
    index < rx_count & rx_deliverable(index)
    & (rx_queue[index].kind != RX_BI | mapped | tx_count < TX_DEPTH)
  ==>
  var message : rx_t;
  begin
    message := rx_queue[index];
    rx_remove(index);
    if message.kind = RX_RESET_ACK then
      if phase = RUNNING then
        error "reset ack while running";
      end;
      if phase = WAIT_RESET_ACK & message.data = epoch then
        phase := RUNNING;
      end;
    elsif phase != RUNNING & DISCARD_UNTIL_RESET_ACK then
      -- discarded
    else
      switch message.kind
      case RX_DATA:
        if tag != TAG_SENT then
          error "read data with no read in flight";
        end;
        tag := TAG_DATA;
        tag_data := message.data;
      case RX_CMP:
        if writes_at_pool = 0 | !host_write_pending then
          error "write completion with no write in flight";
        end;
        writes_at_pool := writes_at_pool - 1;
        host_write_pending := false;
      case RX_BI:
        if entry != ENTRY_FREE | birsp_waiting then
          error "second back-invalidate for the line";
        end;
        if !mapped then
          tx_push(TX_BIRSP_NO_MAPPING);
        elsif tag != TAG_FREE & BLOCK_HOLDS_HIT_SNOOP then
          entry := ENTRY_HELD;
        else
          entry := ENTRY_READY;
        end;
      end;
    end;
  end;
end;

-- core reset and window commit

procedure core_reset();
begin
  resets_left := resets_left - 1;
  if tag != TAG_FREE then
    host_read_pending := false;
  end;
  for i : 0..WRITE_DEPTH - 1 do
    if i < write_count then
      if write_queue[i].kind = REQ_WRITE_X then
        -- the reset loses this writeback, so memory holds the line's value from now on
        host_write_pending := false;
        latest := memory;
      else
        host_write_u_pending := false;
      end;
    end;
  end;
  if writes_at_pool > 0 then
    host_write_pending := false;
  end;
  tag := TAG_FREE;
  undefine tag_data;
  undefine write_queue;
  write_count := 0;
  writes_at_pool := 0;
  entry := ENTRY_FREE;
  birsp_waiting := false;
  undefine birsp_ahead;
  mapped := false;
  host_snoop := SNOOP_NONE;
  birsp_valid := false;
  if writebacks_owed > writes_x_in_tx() then
    writebacks_owed := writes_x_in_tx();
  end;
  if RESET_HEADER_AFTER_COMMIT then
    phase := WAIT_COMMIT;
  else
    phase := SEND_RESET;
  end;
end;

-- the core reset alone keeps the epoch
rule "core reset"
  resets_left > 0
==>
begin
  core_reset();
end;

-- both resets together restart the epoch, so that the next RESET carries 0, which is allowed only
-- while every RESET has been answered
rule "both resets"
  resets_left > 0 & (!BOTH_RESETS_WHILE_ANSWERED | resets_answered())
==>
begin
  core_reset();
  epoch := 3;
end;

rule "software commits windows"
  !mapped
==>
begin
  mapped := true;
  if phase = WAIT_COMMIT then
    phase := SEND_RESET;
  end;
end;

rule "block sends reset header"
  phase = SEND_RESET & tx_count < TX_DEPTH
==>
begin
  if RESET_EPOCH then
    epoch := (epoch + 1) % 4;
  end;
  tx_push(TX_RESET);
  tx_queue[tx_count - 1].data := epoch;
  phase := WAIT_RESET_ACK;
end;

-- pool

rule "pool takes transmit beat"
  tx_count > 0
  & (tx_queue[0].kind != TX_READ | POOL_SERVES_READ_DURING_BI | !bi_outstanding)
  & (tx_queue[0].kind != TX_WRITE | POOL_TAKES_WRITE_DURING_BI | !bi_outstanding)
  & (tx_queue[0].kind = TX_BIRSP | tx_queue[0].kind = TX_BIRSP_NO_MAPPING | rx_count < RX_DEPTH)
==>
var message : tx_t;
begin
  message := tx_queue[0];
  tx_pop();
  switch message.kind
  case TX_READ:
    other_holds := false;
    assert memory = latest "pool hands out stale data";
    host_holds := true;
    if bi_outstanding then
      read_during_bi := true;
    end;
    rx_push(RX_DATA);
    rx_queue[rx_count - 1].data := memory;
  case TX_WRITE:
    memory := message.data;
    if writebacks_owed > 0 then
      writebacks_owed := writebacks_owed - 1;
    end;
    rx_push(RX_CMP);
  case TX_BIRSP, TX_BIRSP_NO_MAPPING:
    if !bi_outstanding then
      error "back-invalidate response with none outstanding";
    end;
    assert writebacks_owed = 0 "back-invalidate response overtook the writeback";
    bi_outstanding := false;
    host_holds := POOL_KEEPS_HOST_AFTER_LATE_READ & read_during_bi;
    read_during_bi := false;
  case TX_RESET:
    bi_outstanding := false;
    read_during_bi := false;
    rx_push(RX_RESET_ACK);
    rx_queue[rx_count - 1].data := message.data;
  end;
end;

rule "other owner asks for X"
  !other_wants & !other_holds
==>
begin
  other_wants := true;
end;

rule "pool sends back-invalidate"
  other_wants & host_holds & !bi_outstanding & rx_count < RX_DEPTH
==>
begin
  rx_push(RX_BI);
  bi_outstanding := true;
  read_during_bi := false;
end;

rule "pool hands X to the other owner"
  other_wants & !host_holds & !bi_outstanding & !other_holds
==>
begin
  assert memory = latest "pool hands out stale data";
  assert host_line = INVALID "pool hands X to another owner while the host holds it";
  other_holds := true;
end;

rule "other owner stores to X"
  other_holds
==>
begin
  latest := (latest + 1) % 3;
  memory := latest;
end;

rule "other owner releases X"
  other_holds
==>
begin
  other_holds := false;
  other_wants := false;
end;

invariant "host copy is current"
  host_line = INVALID | host_data = latest;

invariant "snoop response held by no write"
  !birsp_waiting | birsp_ahead <= write_count;

invariant "host and another owner both hold X"
  host_line = INVALID | !other_holds;

liveness "traffic drains"
  phase = RUNNING & req_count = 0 & tx_count = 0 & rx_count = 0
  & tag = TAG_FREE & write_count = 0 & entry = ENTRY_FREE & !birsp_waiting & !birsp_valid
  & host_snoop = SNOOP_NONE & !bi_outstanding
  & !host_read_pending & !host_write_pending & !host_write_u_pending;
