-- one rule is one core_clk cycle, its parameters are the inputs at the pins,
-- and the body computes every combinational value before loading registers.
-- the mirror stream is taken as sending a write in its allocation cycle,
-- earlier than staging can, so acknowledgments may come from the next cycle.
-- pages 0 and 1 are mirrored on queue pairs 0 and 1, page 2 is local, and
-- stored values are write indices.

const
  WRITES: 4;
  ENTRIES: 3;
  SEGMENTS: 2;
  SEGMENT_ENTRIES: 2;
  IDS: 2;
  QPS: 1;
  PSN_MOD: 8;
  PSN_HALF: 4;
  PSN_START: 6;
  STALE: 1;
  AHEAD: 1;
  REPEATS: 1;
  B_STALL: false;
  INTAKE: 2;
  MIRROR_PAGES: 1;

  -- cycles the engine may take to finish once the fabric and the destination
  -- have nothing left to answer; a longer wait is a deadlock
  QUIET_LIMIT: 24;

  -- an acknowledgment and a local B for one entry in one cycle both take effect
  BOTH_EVENTS: true;

  -- a completion read issued in the cycle its tag is allocated is read again
  REREAD_SAME_CYCLE: true;

  -- the next PSN read takes the pending write-back from the forward register
  FORWARD: true;

  -- the intercept covers the allocation two cycles before a decision itself
  OWN_COVER: true;

type
  write_t: 0..WRITES - 1;
  value_t: 0..WRITES;
  count_t: 0..WRITES;
  tag_t: 0..ENTRIES - 1;
  segment_t: 0..SEGMENTS - 1;
  id_t: 0..IDS - 1;
  qp_t: 0..QPS - 1;
  psn_t: 0..PSN_MOD - 1;
  page_t: 0..2;
  age_t: 0..3;

  entry_t: record
    valid: boolean;
    write: write_t;
    mirror: boolean;
    qp: qp_t;
    psn: psn_t;
    id: id_t;
    page: page_t;
    local_done: boolean;
    remote_done: boolean;
    resp: write_t;
  end;

  alloc_t: record
    valid: boolean;
    tag: tag_t;
    write: write_t;
    mirror: boolean;
    qp: qp_t;
    psn: psn_t;
    id: id_t;
    page: page_t;
  end;

  rack_t: record
    valid: boolean;
    qp: qp_t;
    psn: psn_t;
  end;

  local_b_t: record
    valid: boolean;
    tag: tag_t;
    resp: write_t;
  end;

  free_t: record
    valid: boolean;
    tag: tag_t;
  end;

  -- intercept
  stage_t: record
    valid: boolean;
    write: write_t;
    id: id_t;
    page: page_t;
    forward: boolean;
    sample: psn_t;
  end;

  waiting_t: record
    write: write_t;
    id: id_t;
    page: page_t;
    psn: psn_t;
  end;

  psn_write_t: record
    valid: boolean;
    qp: qp_t;
    psn: psn_t;
  end;

  query_t: record
    valid: boolean;
    write: write_t;
    id: id_t;
    page: page_t;
  end;

  result_t: record
    valid: boolean;
    write: write_t;
    hit: boolean;
  end;

  -- id lists
  list_t: record
    busy: boolean;
    head: tag_t;
    tail: tag_t;
  end;

  -- retire and completion records
  record_t: record
    garbage: boolean;
    write: write_t;
    id: id_t;
  end;

  record_write_t: record
    valid: boolean;
    tag: tag_t;
    write: write_t;
    id: id_t;
  end;

  read_t: record
    valid: boolean;
    tag: tag_t;
    stale: boolean;
    data: record_t;
  end;

  slot_t: record
    valid: boolean;
    tag: tag_t;
    data: record_t;
  end;

  b_out_t: record
    valid: boolean;
    write: write_t;
    id: id_t;
    resp: write_t;
  end;

  -- fabric and destination
  fabric_item_t: record
    write: write_t;
    page: page_t;
  end;

  fabric_queue_t: record
    count: 0..ENTRIES;
    items: array [0..ENTRIES - 1] of fabric_item_t;
  end;

  fabric_b_t: record
    valid: boolean;
    id: id_t;
    resp: write_t;
  end;

  sent_item_t: record
    write: write_t;
    psn: psn_t;
    page: page_t;
  end;

  sent_queue_t: record
    count: 0..ENTRIES;
    items: array [0..ENTRIES - 1] of sent_item_t;
  end;

var
  odd_cycle: boolean;
  repeats_left: 0..REPEATS;
  quiet: 0..QUIET_LIMIT;

  -- device
  write_id: array [write_t] of id_t;
  write_page: array [write_t] of page_t;
  issued: count_t;
  allocated: count_t;
  freed: count_t;
  retired: count_t;

  -- intercept
  stage1: stage_t;
  stage2: stage_t;
  stage3: stage_t;
  waiting: array [0..INTAKE] of waiting_t;
  waiting_count: 0..INTAKE + 1;
  psn_table: array [qp_t] of psn_t;
  psn_write: psn_write_t;
  forward_reg: psn_write_t;
  last_alloc_age: age_t;
  last_alloc_id: id_t;
  last_alloc_page: page_t;

  -- tracker
  entries: array [tag_t] of entry_t;
  alloc_bc: array [segment_t] of alloc_t;
  rack_in: rack_t;
  rack_bc: array [segment_t] of rack_t;
  local_b_bc: array [segment_t] of local_b_t;
  free_bc: array [segment_t] of free_t;
  done_reg: array [tag_t] of boolean;
  tail: tag_t;
  occupied: 0..ENTRIES;
  query: query_t;
  result: result_t;

  -- id lists
  lists: array [id_t] of list_t;
  next_tag: array [tag_t] of tag_t;

  -- retire
  retire_head: tag_t;
  records: array [tag_t] of record_t;
  record_write: record_write_t;
  read1: read_t;
  read2: read_t;
  read3: read_t;
  slot_head: slot_t;
  slot_next: slot_t;
  b_out: b_out_t;

  -- fabric, local memory, destination
  fabric: array [id_t] of fabric_queue_t;
  fabric_b: fabric_b_t;
  local_memory: array [page_t] of value_t;
  committed: array [write_t] of boolean;
  sent: array [qp_t] of sent_queue_t;
  newest_ack: array [qp_t] of psn_t;
  remote_memory: array [page_t] of value_t;
  applied: array [write_t] of boolean;

function mirrored(page: page_t): boolean;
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

function covered(ack: psn_t; psn: psn_t): boolean;
begin
  return (ack + PSN_MOD - psn) % PSN_MOD < PSN_HALF;
end;

function segment_of(tag: tag_t): segment_t;
begin
  return tag / SEGMENT_ENTRIES;
end;

function intake_count(): 0..INTAKE + 4;
var
  n: 0..INTAKE + 4;
begin
  n := waiting_count;
  if stage1.valid then n := n + 1; end;
  if stage2.valid then n := n + 1; end;
  if stage3.valid then n := n + 1; end;
  return n;
end;

-- legal acknowledgment: stale by at most STALE, or up to a sent write (which it applies)
function ack_legal(qp: qp_t; back: 0..STALE; ahead: 0..ENTRIES): boolean;
begin
  if ahead = 0 then
    return true;
  else
    return back = 0 & ahead <= sent[qp].count;
  end;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_slot(var s: slot_t);
begin
  undefine s;
  s.valid := false;
end;

ruleset device: 0..IDS * 3;
        fabric_id: 0..IDS;
        ack_qp: qp_t;
        ack_back: 0..STALE;
        ack_ahead: 0..AHEAD;
        ack_on: boolean;
        b_ready: boolean do
  rule "cycle"
    retired < WRITES
    -- device write only when the intake takes it: even cycle and room
    & (device = 0
       | (!odd_cycle & issued < WRITES & intake_count() <= INTAKE
          & ((device - 1) % 3 = 2 | (device - 1) % 3 < MIRROR_PAGES)))
    -- fabric B only for a write it holds
    & (fabric_id = 0 | fabric[fabric_id - 1].count > 0)
    -- one encoding for no acknowledgment
    & (ack_on | (ack_qp = 0 & ack_back = 0 & ack_ahead = 0))
    & (!ack_on | ack_legal(ack_qp, ack_back, ack_ahead))
    & (!ack_on | ack_ahead > 0 | repeats_left > 0)
    & (B_STALL | b_ready)
  ==>
  var
    -- combinational values of the cycle
    new_id: id_t;
    new_page: page_t;
    arrive_psn: psn_t;
    alloc: alloc_t;
    candidate: query_t;
    own_hit: boolean;
    hit: boolean;
    local_b: local_b_t;
    retire: boolean;
    free_tag: tag_t;
    forward_flag: boolean;
    sample: psn_t;
    read_issue: boolean;
    read_tag: tag_t;
    retire_ready: boolean;
    head_write: waiting_t;
    -- next state where old values are still needed
    next_entries: array [tag_t] of entry_t;
    seg: segment_t;
    set_remote: boolean;
    set_local: boolean;
    clear_now: boolean;
    pop_tag: tag_t;
    item: sent_item_t;
    rack_now: rack_t;
    deliver: read_t;
  begin
    -- device B
    if b_out.valid & b_ready then
      if retired >= issued then
        error "B for a write the device did not issue";
      end;
      assert b_out.write = retired "B out of arrival order";
      assert b_out.id = write_id[retired] "B carries another write's id";
      assert b_out.resp = retired "B carries another write's response";
      assert committed[retired] "B before the local copy";
      if mirrored(write_page[retired]) then
        assert applied[retired] "B before the remote copy";
      end;
      retired := retired + 1;
    end;

    -- allocation (I4)
    undefine alloc;
    alloc.valid := false;
    if waiting_count > 0 then
      head_write := waiting[0];
      own_hit := OWN_COVER
        & last_alloc_age = 2
        & last_alloc_page = head_write.page
        & last_alloc_id != head_write.id;
      hit := mirrored(head_write.page)
        & (!result.valid | result.write != head_write.write | result.hit | own_hit);
      if last_alloc_age != 1 & occupied < ENTRIES & !hit then
        alloc.valid := true;
        alloc.tag := tail;
        alloc.write := head_write.write;
        alloc.mirror := mirrored(head_write.page);
        alloc.id := head_write.id;
        alloc.page := head_write.page;
        if alloc.mirror then
          alloc.qp := page_qp(head_write.page);
          alloc.psn := head_write.psn;
        end;
      end;
    end;

    -- hazard query candidate
    -- oldest write that is not allocated in this cycle
    undefine candidate;
    candidate.valid := false;
    if waiting_count > (alloc.valid ? 1 : 0) then
      candidate.valid := true;
      candidate.write := waiting[alloc.valid ? 1 : 0].write;
      candidate.id := waiting[alloc.valid ? 1 : 0].id;
      candidate.page := waiting[alloc.valid ? 1 : 0].page;
    elsif stage3.valid then
      candidate.valid := true;
      candidate.write := stage3.write;
      candidate.id := stage3.id;
      candidate.page := stage3.page;
    elsif stage2.valid then
      candidate.valid := true;
      candidate.write := stage2.write;
      candidate.id := stage2.id;
      candidate.page := stage2.page;
    end;
    if candidate.valid then
      if !mirrored(candidate.page) then
        undefine candidate;
        candidate.valid := false;
      end;
    end;

    -- local B from the id list
    undefine local_b;
    local_b.valid := false;
    if fabric_b.valid then
      if !lists[fabric_b.id].busy then
        error "fabric B with no write of its id waiting";
      end;
      local_b.valid := true;
      local_b.tag := lists[fabric_b.id].head;
      local_b.resp := fabric_b.resp;
    end;

    -- retire
    retire_ready := !b_out.valid | b_ready;
    retire := done_reg[retire_head]
      & slot_head.valid
      & retire_ready;
    free_tag := retire_head;
    if retire then
      assert slot_head.tag = retire_head "record of another tag";
      if slot_head.data.garbage then
        error "B built from a record that was never written";
      end;
      if !(entries[retire_head].valid
           & entries[retire_head].local_done
           & entries[retire_head].remote_done) then
        error "retire of an entry that is not complete";
      end;
    end;

    -- completion read: head first, then the next head
    read_issue := false;
    read_tag := retire_head;
    if !slot_head.valid
       & !(read1.valid & read1.tag = retire_head & !read1.stale)
       & !(read2.valid & read2.tag = retire_head & !read2.stale)
       & !(read3.valid & read3.tag = retire_head & !read3.stale) then
      read_issue := true;
      read_tag := retire_head;
    elsif !slot_next.valid
       & !(read1.valid & read1.tag = (retire_head + 1) % ENTRIES & !read1.stale)
       & !(read2.valid & read2.tag = (retire_head + 1) % ENTRIES & !read2.stale)
       & !(read3.valid & read3.tag = (retire_head + 1) % ENTRIES & !read3.stale) then
      read_issue := true;
      read_tag := (retire_head + 1) % ENTRIES;
    end;

    -- edge: device B register
    if retire then
      b_out.valid := true;
      b_out.write := slot_head.data.write;
      b_out.id := slot_head.data.id;
      b_out.resp := entries[retire_head].resp;
    elsif b_out.valid & b_ready then
      undefine b_out;
      b_out.valid := false;
    end;

    -- edge: retire records
    -- returning read goes to its slot unless the tag was allocated since
    deliver := read3;
    if alloc.valid & deliver.valid then
      if deliver.tag = alloc.tag then
        deliver.stale := true;
      end;
    end;
    if retire then
      slot_head := slot_next;
      clear_slot(slot_next);
      retire_head := (retire_head + 1) % ENTRIES;
      freed := freed + 1;
    end;
    if deliver.valid & !deliver.stale then
      if !slot_head.valid & deliver.tag = retire_head then
        slot_head.valid := true;
        slot_head.tag := deliver.tag;
        slot_head.data := deliver.data;
      elsif !slot_next.valid & deliver.tag = (retire_head + 1) % ENTRIES then
        slot_next.valid := true;
        slot_next.tag := deliver.tag;
        slot_next.data := deliver.data;
      end;
    end;
    if alloc.valid then
      if slot_head.valid & slot_head.tag = alloc.tag then
        clear_slot(slot_head);
      end;
      if slot_next.valid & slot_next.tag = alloc.tag then
        clear_slot(slot_next);
      end;
    end;

    -- read pipeline: request register, macro read, data register
    read3 := read2;
    read2 := read1;
    if read2.valid then
      if record_write.valid & record_write.tag = read2.tag then
        -- register file written and read at one edge
        read2.data.garbage := true;
        undefine read2.data.write;
        undefine read2.data.id;
      else
        read2.data := records[read2.tag];
      end;
    end;
    if record_write.valid then
      records[record_write.tag].garbage := false;
      records[record_write.tag].write := record_write.write;
      records[record_write.tag].id := record_write.id;
    end;
    clear_read(read1);
    if read_issue then
      read1.valid := true;
      read1.tag := read_tag;
      read1.stale := false;
      if alloc.valid & alloc.tag = read_tag then
        read1.stale := REREAD_SAME_CYCLE;
      end;
    end;
    if alloc.valid then
      if read2.valid & read2.tag = alloc.tag then
        read2.stale := true;
      end;
      if read3.valid & read3.tag = alloc.tag then
        read3.stale := true;
      end;
    end;
    undefine record_write;
    record_write.valid := false;
    if alloc.valid then
      record_write.valid := true;
      record_write.tag := alloc.tag;
      record_write.write := alloc.write;
      record_write.id := alloc.id;
    end;

    -- edge: tracker entries
    for t: tag_t do
      next_entries[t] := entries[t];
      seg := segment_of(t);
      if alloc_bc[seg].valid & alloc_bc[seg].tag = t then
        if entries[t].valid then
          error "allocation over a valid entry";
        end;
        if local_b_bc[seg].valid & local_b_bc[seg].tag = t then
          error "local B for an entry being allocated";
        end;
        if free_bc[seg].valid & free_bc[seg].tag = t then
          error "free and allocation of one entry in one cycle";
        end;
        undefine next_entries[t];
        next_entries[t].valid := true;
        next_entries[t].write := alloc_bc[seg].write;
        next_entries[t].mirror := alloc_bc[seg].mirror;
        next_entries[t].id := alloc_bc[seg].id;
        next_entries[t].page := alloc_bc[seg].page;
        next_entries[t].local_done := false;
        next_entries[t].remote_done := !alloc_bc[seg].mirror;
        if alloc_bc[seg].mirror then
          next_entries[t].qp := alloc_bc[seg].qp;
          next_entries[t].psn := alloc_bc[seg].psn;
        end;
      elsif entries[t].valid then
        set_local := local_b_bc[seg].valid & local_b_bc[seg].tag = t;
        set_remote := false;
        if rack_bc[seg].valid & entries[t].mirror then
          set_remote := entries[t].qp = rack_bc[seg].qp
            & covered(rack_bc[seg].psn, entries[t].psn);
        end;
        clear_now := free_bc[seg].valid & free_bc[seg].tag = t;
        if set_local then
          if entries[t].local_done then
            error "second local B for one entry";
          end;
          assert entries[t].write = local_b_bc[seg].resp "local B matched to another write";
        end;
        if clear_now then
          if set_local then
            error "local B for an entry being freed";
          end;
          undefine next_entries[t];
          next_entries[t].valid := false;
        else
          if set_local then
            next_entries[t].local_done := true;
            next_entries[t].resp := local_b_bc[seg].resp;
          end;
          if set_remote & (BOTH_EVENTS | !set_local) then
            next_entries[t].remote_done := true;
          end;
        end;
      else
        if local_b_bc[seg].valid & local_b_bc[seg].tag = t then
          error "local B for an invalid entry";
        end;
        if free_bc[seg].valid & free_bc[seg].tag = t then
          error "free of an invalid entry";
        end;
      end;
    end;

    -- hazard result from the registered query, against the entries of this cycle
    undefine result;
    result.valid := false;
    if query.valid then
      result.valid := true;
      result.write := query.write;
      result.hit := exists t: tag_t do
        entries[t].valid
        & !entries[t].local_done
        & entries[t].page = query.page
        & entries[t].id != query.id
      end;
    end;
    query := candidate;

    -- done vector
    for t: tag_t do
      done_reg[t] := entries[t].valid & entries[t].local_done & entries[t].remote_done;
    end;

    -- occupancy falls when a clear takes effect
    if free_bc[0].valid then
      occupied := occupied - 1;
    end;
    if alloc.valid then
      occupied := occupied + 1;
      tail := (tail + 1) % ENTRIES;
    end;

    entries := next_entries;

    -- broadcast registers of every segment
    undefine rack_now;
    rack_now.valid := false;
    if ack_on then
      rack_now.valid := true;
      rack_now.qp := ack_qp;
      if ack_ahead = 0 then
        rack_now.psn := (newest_ack[ack_qp] + PSN_MOD - ack_back) % PSN_MOD;
      else
        rack_now.psn := sent[ack_qp].items[ack_ahead - 1].psn;
      end;
    end;
    if ack_on & ack_ahead = 0 then
      repeats_left := repeats_left - 1;
    end;
    for s: segment_t do
      alloc_bc[s] := alloc;
      rack_bc[s] := rack_in;
      local_b_bc[s] := local_b;
      undefine free_bc[s];
      free_bc[s].valid := false;
      if retire then
        free_bc[s].valid := true;
        free_bc[s].tag := free_tag;
      end;
    end;
    rack_in := rack_now;

    -- edge: id lists
    if local_b.valid then
      pop_tag := lists[fabric_b.id].head;
      if lists[fabric_b.id].tail = pop_tag then
        if alloc.valid & alloc.id = fabric_b.id then
          lists[fabric_b.id].head := alloc.tag;
          lists[fabric_b.id].tail := alloc.tag;
        else
          undefine lists[fabric_b.id];
          lists[fabric_b.id].busy := false;
        end;
      else
        lists[fabric_b.id].head := next_tag[pop_tag];
        if alloc.valid & alloc.id = fabric_b.id then
          next_tag[lists[fabric_b.id].tail] := alloc.tag;
          lists[fabric_b.id].tail := alloc.tag;
        end;
      end;
      undefine next_tag[pop_tag];
    end;
    if alloc.valid & !(local_b.valid & alloc.id = fabric_b.id) then
      if lists[alloc.id].busy then
        next_tag[lists[alloc.id].tail] := alloc.tag;
        lists[alloc.id].tail := alloc.tag;
      else
        lists[alloc.id].busy := true;
        lists[alloc.id].head := alloc.tag;
        lists[alloc.id].tail := alloc.tag;
      end;
    end;

    -- edge: fabric
    undefine fabric_b;
    fabric_b.valid := false;
    if fabric_id > 0 then
      item.write := fabric[fabric_id - 1].items[0].write;
      item.page := fabric[fabric_id - 1].items[0].page;
      local_memory[item.page] := item.write;
      committed[item.write] := true;
      for i: 0..ENTRIES - 2 do
        if i + 1 < fabric[fabric_id - 1].count then
          fabric[fabric_id - 1].items[i] := fabric[fabric_id - 1].items[i + 1];
        else
          undefine fabric[fabric_id - 1].items[i];
        end;
      end;
      undefine fabric[fabric_id - 1].items[ENTRIES - 1];
      fabric[fabric_id - 1].count := fabric[fabric_id - 1].count - 1;
      fabric_b.valid := true;
      fabric_b.id := fabric_id - 1;
      fabric_b.resp := item.write;
    end;
    if alloc.valid then
      fabric[alloc.id].items[fabric[alloc.id].count].write := alloc.write;
      fabric[alloc.id].items[fabric[alloc.id].count].page := alloc.page;
      fabric[alloc.id].count := fabric[alloc.id].count + 1;
    end;

    -- edge: destination
    if ack_on & ack_ahead > 0 then
      for k: 1..ENTRIES do
        if k <= ack_ahead then
          item := sent[ack_qp].items[0];
          if item.psn != (newest_ack[ack_qp] + 1) % PSN_MOD then
            error "destination got a PSN out of sequence";
          end;
          remote_memory[item.page] := item.write;
          applied[item.write] := true;
          newest_ack[ack_qp] := item.psn;
          for i: 0..ENTRIES - 2 do
            if i + 1 < sent[ack_qp].count then
              sent[ack_qp].items[i] := sent[ack_qp].items[i + 1];
            else
              undefine sent[ack_qp].items[i];
            end;
          end;
          undefine sent[ack_qp].items[ENTRIES - 1];
          sent[ack_qp].count := sent[ack_qp].count - 1;
        end;
      end;
    end;
    if alloc.valid & alloc.mirror then
      sent[alloc.qp].items[sent[alloc.qp].count].write := alloc.write;
      sent[alloc.qp].items[sent[alloc.qp].count].psn := alloc.psn;
      sent[alloc.qp].items[sent[alloc.qp].count].page := alloc.page;
      sent[alloc.qp].count := sent[alloc.qp].count + 1;
    end;

    -- edge: intercept
    -- allocation leaves the waiting queue
    if alloc.valid then
      for i: 0..INTAKE - 1 do
        if i + 1 < waiting_count then
          waiting[i] := waiting[i + 1];
        else
          undefine waiting[i];
        end;
      end;
      undefine waiting[INTAKE];
      waiting_count := waiting_count - 1;
      allocated := allocated + 1;
      last_alloc_age := 1;
      last_alloc_id := alloc.id;
      last_alloc_page := alloc.page;
    elsif last_alloc_age = 1 then
      last_alloc_age := 2;
    elsif last_alloc_age = 2 then
      last_alloc_age := 0;
      undefine last_alloc_id;
      undefine last_alloc_page;
    end;

    -- PSN data arrives three cycles after the read, write-back requested now
    if stage3.valid then
      if mirrored(stage3.page) then
        arrive_psn := stage3.sample;
        if FORWARD & stage3.forward & forward_reg.valid then
          if forward_reg.qp = page_qp(stage3.page) then
            arrive_psn := forward_reg.psn;
          end;
        end;
      end;
      waiting[waiting_count].write := stage3.write;
      waiting[waiting_count].id := stage3.id;
      waiting[waiting_count].page := stage3.page;
      if mirrored(stage3.page) then
        waiting[waiting_count].psn := arrive_psn;
      end;
      waiting_count := waiting_count + 1;
    end;

    -- PSN macro: read samples at odd edges, write-backs land at even edges
    if stage1.valid & mirrored(stage1.page) then
      if psn_write.valid then
        error "PSN read and write at one edge";
      end;
      sample := psn_table[page_qp(stage1.page)];
    end;
    if psn_write.valid then
      psn_table[psn_write.qp] := psn_write.psn;
    end;
    undefine psn_write;
    psn_write.valid := false;
    if stage3.valid & mirrored(stage3.page) then
      psn_write.valid := true;
      psn_write.qp := page_qp(stage3.page);
      psn_write.psn := (arrive_psn + 1) % PSN_MOD;
      forward_reg := psn_write;
    end;

    -- a read two cycles ahead has its write-back still pending at this read
    forward_flag := stage2.valid & mirrored(stage2.page);
    stage3 := stage2;
    stage2 := stage1;
    if stage2.valid & mirrored(stage2.page) then
      stage2.sample := sample;
    end;
    clear_stage(stage1);
    if device > 0 then
      new_id := (device - 1) / 3;
      new_page := (device - 1) % 3;
      write_id[issued] := new_id;
      write_page[issued] := new_page;
      stage1.valid := true;
      stage1.write := issued;
      stage1.id := new_id;
      stage1.page := new_page;
      stage1.forward := forward_flag;
      issued := issued + 1;
    end;

    -- the forward register matters only to a read that was flagged for it
    if !(stage1.valid & stage1.forward)
       & !(stage2.valid & stage2.forward)
       & !(stage3.valid & stage3.forward) then
      undefine forward_reg;
      forward_reg.valid := false;
    end;

    odd_cycle := !odd_cycle;

    if issued = WRITES
       & forall i: id_t do fabric[i].count = 0 end
       & forall q: qp_t do sent[q].count = 0 end then
      if quiet + 1 >= QUIET_LIMIT then
        error "no progress with nothing left to answer";
      end;
      quiet := quiet + 1;
    else
      quiet := 0;
    end;
  end;
end;

rule "finished"
  retired = WRITES
==>
begin
end;

startstate
begin
  odd_cycle := false;
  repeats_left := REPEATS;
  quiet := 0;
  undefine write_id;
  undefine write_page;
  issued := 0;
  allocated := 0;
  freed := 0;
  retired := 0;

  clear_stage(stage1);
  clear_stage(stage2);
  clear_stage(stage3);
  undefine waiting;
  waiting_count := 0;
  for q: qp_t do
    psn_table[q] := PSN_START;
    newest_ack[q] := (PSN_START + PSN_MOD - 1) % PSN_MOD;
    undefine sent[q];
    sent[q].count := 0;
  end;
  undefine psn_write;
  psn_write.valid := false;
  undefine forward_reg;
  forward_reg.valid := false;
  last_alloc_age := 0;
  undefine last_alloc_id;
  undefine last_alloc_page;

  for t: tag_t do
    undefine entries[t];
    entries[t].valid := false;
    done_reg[t] := false;
    records[t].garbage := true;
    undefine records[t].write;
    undefine records[t].id;
  end;
  undefine next_tag;
  for s: segment_t do
    undefine alloc_bc[s];
    alloc_bc[s].valid := false;
    undefine rack_bc[s];
    rack_bc[s].valid := false;
    undefine local_b_bc[s];
    local_b_bc[s].valid := false;
    undefine free_bc[s];
    free_bc[s].valid := false;
  end;
  undefine rack_in;
  rack_in.valid := false;
  tail := 0;
  occupied := 0;
  undefine query;
  query.valid := false;
  undefine result;
  result.valid := false;

  for i: id_t do
    undefine lists[i];
    lists[i].busy := false;
    undefine fabric[i];
    fabric[i].count := 0;
  end;

  retire_head := 0;
  undefine record_write;
  record_write.valid := false;
  clear_read(read1);
  clear_read(read2);
  clear_read(read3);
  clear_slot(slot_head);
  clear_slot(slot_next);
  undefine b_out;
  b_out.valid := false;

  undefine fabric_b;
  fabric_b.valid := false;
  for p: page_t do
    local_memory[p] := WRITES;
    remote_memory[p] := WRITES;
  end;
  for w: write_t do
    committed[w] := false;
    applied[w] := false;
  end;
end;

-- ownership: a waiting entry is on its id list, and a listed tag waits
function listed(id: id_t; tag: tag_t): boolean;
var
  at: tag_t;
  found: boolean;
  steps: 0..ENTRIES;
begin
  if !lists[id].busy then
    return false;
  end;
  at := lists[id].head;
  found := false;
  steps := 0;
  while !found & steps < ENTRIES do
    if at = tag then
      found := true;
    elsif at = lists[id].tail then
      steps := ENTRIES;
    else
      at := next_tag[at];
      steps := steps + 1;
    end;
  end;
  return found;
end;

function list_length(id: id_t): 0..ENTRIES + 1;
var
  at: tag_t;
  n: 0..ENTRIES + 1;
  ended: boolean;
begin
  if !lists[id].busy then
    return 0;
  end;
  at := lists[id].head;
  n := 1;
  ended := false;
  while !ended & n <= ENTRIES do
    if at = lists[id].tail then
      ended := true;
    else
      at := next_tag[at];
      n := n + 1;
    end;
  end;
  return n;
end;

function waiting_for_local(tag: tag_t): boolean;
begin
  return (entries[tag].valid
          & !entries[tag].local_done
          & !(local_b_bc[0].valid & local_b_bc[0].tag = tag))
         | (alloc_bc[0].valid & alloc_bc[0].tag = tag);
end;

function waiting_id(tag: tag_t): id_t;
begin
  if alloc_bc[0].valid & alloc_bc[0].tag = tag then
    return alloc_bc[0].id;
  else
    return entries[tag].id;
  end;
end;

invariant "every waiting entry is on its id list"
  forall t: tag_t do
    waiting_for_local(t) -> listed(waiting_id(t), t)
  end;

invariant "every listed tag waits under that id"
  forall i: id_t do
    forall t: tag_t do
      listed(i, t) -> (waiting_for_local(t) & waiting_id(t) = i)
    end
  end;

invariant "id lists hold each tag once"
  list_length(0) + list_length(1)
  = (fabric_b.valid ? 1 : 0)
    + fabric[0].count + fabric[1].count;

invariant "tracker holds the unretired writes in order"
  forall k: 0..ENTRIES - 1 do
    k < allocated - freed
    ->
    ((entries[(retire_head + k) % ENTRIES].valid
      & entries[(retire_head + k) % ENTRIES].write = freed + k)
     | (alloc_bc[0].valid
        & alloc_bc[0].tag = (retire_head + k) % ENTRIES
        & alloc_bc[0].write = freed + k))
  end;

invariant "local and remote copies agree"
  retired = WRITES
  ->
  forall p: page_t do
    mirrored(p) -> local_memory[p] = remote_memory[p]
  end;
