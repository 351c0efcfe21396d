-- pages 0 and 1 are mirrored on queue pairs 0 and 1, page 2 is local, and
-- stored values are write indices

const
  WRITES: 4;
  ENTRIES: 3;
  IDS: 2;
  QPS: 2;
  PSN_MOD: 8;
  PSN_HALF: 4;
  PSN_START: 6;
  ACK_SLOTS: 2;

  -- oldest acknowledgment the transport may deliver, in PSNs behind the newest
  -- one the destination has sent; serial arithmetic needs STALE + ENTRIES <= PSN_HALF
  STALE: 1;

  -- acknowledgments for PSNs the destination has not applied yet
  EARLY: false;

  -- hold a mirrored write while an earlier write under another ID to its page
  -- still waits for its local B
  HOLD: true;

type
  write_t: 0..WRITES - 1;
  value_t: 0..WRITES;
  count_t: 0..WRITES;
  tag_t: 0..ENTRIES - 1;
  id_t: 0..IDS - 1;
  qp_t: 0..QPS - 1;
  psn_t: 0..PSN_MOD - 1;
  page_t: 0..2;
  slot_t: 0..ACK_SLOTS - 1;

  entry_t: record
    valid: boolean;
    write: write_t;
    id: id_t;
    page: page_t;
    mirror: boolean;
    qp: qp_t;
    psn: psn_t;
    local_done: boolean;
    remote_done: boolean;
    resp: write_t;
  end;

  tag_list_t: record
    count: 0..ENTRIES;
    tags: array [0..ENTRIES - 1] of tag_t;
  end;

  fabric_write_t: record
    write: write_t;
    page: page_t;
    committed: boolean;
  end;

  fabric_queue_t: record
    count: 0..ENTRIES;
    writes: array [0..ENTRIES - 1] of fabric_write_t;
  end;

  remote_write_t: record
    write: write_t;
    psn: psn_t;
    page: page_t;
  end;

  remote_queue_t: record
    count: 0..ENTRIES;
    writes: array [0..ENTRIES - 1] of remote_write_t;
  end;

  ack_t: record
    valid: boolean;
    qp: qp_t;
    psn: psn_t;
    delivered: boolean;
  end;

var
  -- device
  write_id: array [write_t] of id_t;
  write_page: array [write_t] of page_t;
  issued: count_t;
  retired: count_t;

  -- engine
  allocated: count_t;
  tracker: array [tag_t] of entry_t;
  head: tag_t;
  tail: tag_t;
  occupied: 0..ENTRIES;
  id_lists: array [id_t] of tag_list_t;
  next_psn: array [qp_t] of psn_t;

  -- memory fabric and local memory
  fabric: array [id_t] of fabric_queue_t;
  local_memory: array [page_t] of value_t;

  -- transport and destination
  in_flight: array [qp_t] of remote_queue_t;
  expected_psn: array [qp_t] of psn_t;
  remote_memory: array [page_t] of value_t;
  committed: array [write_t] of boolean;
  applied: array [write_t] of boolean;
  acks: array [slot_t] of ack_t;

function page_mirrored(page: page_t): boolean;
begin
  return page != 2;
end;

function page_qp(page: page_t): qp_t;
begin
  if page = 0 then
    return 0;
  else
    return QPS - 1;
  end;
end;

function psn_next(psn: psn_t): psn_t;
begin
  return (psn + 1) % PSN_MOD;
end;

-- serial arithmetic: psn is not after ack
function covered(ack: psn_t; psn: psn_t): boolean;
begin
  return (ack + PSN_MOD - psn) % PSN_MOD < PSN_HALF;
end;

function next_tag(tag: tag_t): tag_t;
begin
  return (tag + 1) % ENTRIES;
end;

function hazard(id: id_t; page: page_t): boolean;
begin
  return exists t: tag_t do
    tracker[t].valid
    & !tracker[t].local_done
    & tracker[t].page = page
    & tracker[t].id != id
  end;
end;

procedure clear_entry(tag: tag_t);
begin
  undefine tracker[tag];
  tracker[tag].valid := false;
end;

procedure put_ack(qp: qp_t; psn: psn_t);
var
  placed: boolean;
begin
  placed := false;
  for s: slot_t do
    if !placed & !acks[s].valid then
      acks[s].valid := true;
      acks[s].qp := qp;
      acks[s].psn := psn;
      acks[s].delivered := false;
      placed := true;
    end;
  end;
  assert placed "no acknowledgment slot";
end;

function ack_slot_free(): boolean;
begin
  return exists s: slot_t do !acks[s].valid end;
end;

-- device issues a write
ruleset id: id_t; page: page_t do
  rule "device write"
    issued < WRITES
  ==>
  begin
    write_id[issued] := id;
    write_page[issued] := page;
    issued := issued + 1;
  end;
end;

-- allocation at the tail, in arrival order
rule "allocate"
  allocated < issued
  & occupied < ENTRIES
  & !(HOLD
      & page_mirrored(write_page[allocated])
      & hazard(write_id[allocated], write_page[allocated]))
==>
var
  w: write_t;
  id: id_t;
  page: page_t;
  qp: qp_t;
  list_count: 0..ENTRIES;
  fabric_count: 0..ENTRIES;
  remote_count: 0..ENTRIES;
begin
  w := allocated;
  id := write_id[w];
  page := write_page[w];
  qp := page_qp(page);
  assert !tracker[tail].valid "allocation over a valid entry";

  tracker[tail].valid := true;
  tracker[tail].write := w;
  tracker[tail].id := id;
  tracker[tail].page := page;
  tracker[tail].mirror := page_mirrored(page);
  tracker[tail].local_done := false;
  tracker[tail].remote_done := !page_mirrored(page);
  if page_mirrored(page) then
    tracker[tail].qp := qp;
    tracker[tail].psn := next_psn[qp];
  end;

  -- tag list of the id
  list_count := id_lists[id].count;
  id_lists[id].tags[list_count] := tail;
  id_lists[id].count := list_count + 1;

  -- fabric write keeps the device id
  fabric_count := fabric[id].count;
  fabric[id].writes[fabric_count].write := w;
  fabric[id].writes[fabric_count].page := page;
  fabric[id].writes[fabric_count].committed := false;
  fabric[id].count := fabric_count + 1;

  -- mirror stream
  if page_mirrored(page) then
    remote_count := in_flight[qp].count;
    in_flight[qp].writes[remote_count].write := w;
    in_flight[qp].writes[remote_count].psn := next_psn[qp];
    in_flight[qp].writes[remote_count].page := page;
    in_flight[qp].count := remote_count + 1;
    next_psn[qp] := psn_next(next_psn[qp]);
  end;

  tail := next_tag(tail);
  occupied := occupied + 1;
  allocated := allocated + 1;
end;

-- fabric commits the oldest uncommitted write of an id
ruleset id: id_t do
  rule "fabric commit"
    exists i: 0..ENTRIES - 1 do
      i < fabric[id].count & !fabric[id].writes[i].committed
    end
  ==>
  var
    done: boolean;
  begin
    done := false;
    for i: 0..ENTRIES - 1 do
      if !done & i < fabric[id].count then
        if !fabric[id].writes[i].committed then
          fabric[id].writes[i].committed := true;
          local_memory[fabric[id].writes[i].page] := fabric[id].writes[i].write;
          committed[fabric[id].writes[i].write] := true;
          done := true;
        end;
      end;
    end;
  end;
end;

-- fabric B, in order per id; the engine sets the local bit of the oldest waiting entry of the id
ruleset id: id_t do
  rule "fabric response"
    fabric[id].count > 0 & fabric[id].writes[0].committed
  ==>
  var
    token: write_t;
    tag: tag_t;
  begin
    token := fabric[id].writes[0].write;
    for i: 0..ENTRIES - 2 do
      if i + 1 < fabric[id].count then
        fabric[id].writes[i] := fabric[id].writes[i + 1];
      else
        undefine fabric[id].writes[i];
      end;
    end;
    undefine fabric[id].writes[ENTRIES - 1];
    fabric[id].count := fabric[id].count - 1;

    if id_lists[id].count = 0 then
      error "fabric B with no write of its id waiting";
    end;
    tag := id_lists[id].tags[0];
    for i: 0..ENTRIES - 2 do
      if i + 1 < id_lists[id].count then
        id_lists[id].tags[i] := id_lists[id].tags[i + 1];
      else
        undefine id_lists[id].tags[i];
      end;
    end;
    undefine id_lists[id].tags[ENTRIES - 1];
    id_lists[id].count := id_lists[id].count - 1;

    if !tracker[tag].valid | tracker[tag].local_done then
      error "local B for an entry that does not wait for one";
    end;
    assert tracker[tag].write = token "local B matched to another write";
    tracker[tag].local_done := true;
    tracker[tag].resp := token;
  end;
end;

-- destination applies the next write of a queue pair and acknowledges it
ruleset qp: qp_t do
  rule "destination apply"
    in_flight[qp].count > 0 & ack_slot_free()
  ==>
  var
    head_write: remote_write_t;
  begin
    head_write := in_flight[qp].writes[0];
    for i: 0..ENTRIES - 2 do
      if i + 1 < in_flight[qp].count then
        in_flight[qp].writes[i] := in_flight[qp].writes[i + 1];
      else
        undefine in_flight[qp].writes[i];
      end;
    end;
    undefine in_flight[qp].writes[ENTRIES - 1];
    in_flight[qp].count := in_flight[qp].count - 1;

    if head_write.psn != expected_psn[qp] then
      error "destination got a PSN out of sequence";
    end;
    remote_memory[head_write.page] := head_write.write;
    applied[head_write.write] := true;
    put_ack(qp, expected_psn[qp]);
    expected_psn[qp] := psn_next(expected_psn[qp]);
  end;
end;

-- acknowledgment ahead of the destination (only with EARLY)
ruleset qp: qp_t; i: 0..ENTRIES - 1 do
  rule "early acknowledgment"
    EARLY & i < in_flight[qp].count & ack_slot_free()
  ==>
  begin
    put_ack(qp, in_flight[qp].writes[i].psn);
  end;
end;

-- delivery in any order and any number of times, within the staleness bound
ruleset s: slot_t do
  rule "acknowledgment"
    acks[s].valid
    & ((expected_psn[acks[s].qp] + PSN_MOD - 1 - acks[s].psn) % PSN_MOD <= STALE
       | (acks[s].psn + PSN_MOD + 1 - expected_psn[acks[s].qp]) % PSN_MOD <= ENTRIES)
  ==>
  begin
    for t: tag_t do
      if tracker[t].valid & tracker[t].mirror then
        if tracker[t].qp = acks[s].qp & covered(acks[s].psn, tracker[t].psn) then
          tracker[t].remote_done := true;
        end;
      end;
    end;
    acks[s].delivered := true;
  end;
end;

-- the transport forgets an acknowledgment once delivered or superseded
ruleset s: slot_t do
  rule "acknowledgment dropped"
    acks[s].valid
    & (acks[s].delivered
       | acks[s].psn != (expected_psn[acks[s].qp] + PSN_MOD - 1) % PSN_MOD)
  ==>
  begin
    undefine acks[s];
    acks[s].valid := false;
  end;
end;

-- retire in arrival order once both bits are set
rule "retire"
  tracker[head].valid & tracker[head].local_done & tracker[head].remote_done
==>
begin
  if retired >= issued then
    error "B for a write the device did not issue";
  end;
  assert tracker[head].resp = retired "B carries another write's response";
  assert tracker[head].id = write_id[retired] "B carries another write's id";
  assert committed[retired] "B before the local copy";
  if page_mirrored(write_page[retired]) then
    assert applied[retired] "B before the remote copy";
  end;

  clear_entry(head);
  head := next_tag(head);
  occupied := occupied - 1;
  retired := retired + 1;
end;

rule "finished"
  retired = WRITES
  & forall s: slot_t do !acks[s].valid end
==>
begin
end;

startstate
begin
  undefine write_id;
  undefine write_page;
  issued := 0;
  retired := 0;
  allocated := 0;
  for t: tag_t do
    clear_entry(t);
  end;
  head := 0;
  tail := 0;
  occupied := 0;
  for id: id_t do
    undefine id_lists[id];
    id_lists[id].count := 0;
    undefine fabric[id];
    fabric[id].count := 0;
  end;
  for qp: qp_t do
    next_psn[qp] := PSN_START;
    expected_psn[qp] := PSN_START;
    undefine in_flight[qp];
    in_flight[qp].count := 0;
  end;
  for p: page_t do
    local_memory[p] := WRITES;
    remote_memory[p] := WRITES;
  end;
  for w: write_t do
    committed[w] := false;
    applied[w] := false;
  end;
  for s: slot_t do
    undefine acks[s];
    acks[s].valid := false;
  end;
end;

-- ownership: every waiting entry is listed once under its id, in arrival order
invariant "tag lists match the tracker"
  forall t: tag_t do
    (tracker[t].valid & !tracker[t].local_done)
    ->
    (exists i: 0..ENTRIES - 1 do
       i < id_lists[tracker[t].id].count & id_lists[tracker[t].id].tags[i] = t
     end)
  end
  &
  forall id: id_t do
    forall i: 0..ENTRIES - 1 do
      i < id_lists[id].count
      ->
      (tracker[id_lists[id].tags[i]].valid
       & !tracker[id_lists[id].tags[i]].local_done
       & tracker[id_lists[id].tags[i]].id = id
       & forall j: 0..ENTRIES - 1 do
           (j < id_lists[id].count & j != i) -> id_lists[id].tags[j] != id_lists[id].tags[i]
         end
       & (i > 0 -> tracker[id_lists[id].tags[i - 1]].write < tracker[id_lists[id].tags[i]].write))
    end
  end;

invariant "one write per tag"
  forall t: tag_t do
    forall u: tag_t do
      (t != u & tracker[t].valid & tracker[u].valid) -> tracker[t].write != tracker[u].write
    end
  end;

invariant "tracker holds the unretired writes in order"
  occupied = allocated - retired
  & forall k: 0..ENTRIES - 1 do
      k < occupied -> tracker[(head + k) % ENTRIES].write = retired + k
    end;

-- data: with every write retired both copies hold the same last write
invariant "local and remote copies agree"
  retired = WRITES
  ->
  forall p: page_t do
    page_mirrored(p) -> local_memory[p] = remote_memory[p]
  end;

liveness "every write completes"
  retired = WRITES;
