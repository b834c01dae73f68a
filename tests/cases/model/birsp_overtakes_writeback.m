-- A block that forwards the host's snoop response at once, ahead of the writeback that the
-- snoop caused. run.sh must report the stale line handed out.

type
  value_t : 0..1;

var
  memory : value_t;
  writeback_queued : boolean;
  response_sent : boolean;
  host_dirty : boolean;

startstate
begin
  memory := 0;
  writeback_queued := false;
  response_sent := false;
  host_dirty := true;
end;

rule "host answers snoop with a writeback"
  host_dirty
==>
begin
  host_dirty := false;
  writeback_queued := true;
end;

rule "block sends snoop response"
  !host_dirty & !response_sent
==>
begin
  response_sent := true;
end;

rule "block sends writeback"
  writeback_queued
==>
begin
  writeback_queued := false;
  memory := 1;
end;

rule "pool hands the line out"
  response_sent
==>
begin
  assert memory = 1 "pool hands out stale data";
  response_sent := false;
  memory := 0;
  host_dirty := true;
end;
