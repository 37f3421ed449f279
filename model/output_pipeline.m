-- Output pipeline of one output, cycle by cycle

-- One rule is one rising edge of clk. Two crosspoints feed the output, each
-- with an express queue and a preemptable queue of two slots, and a cell has
-- two words. The ingress side writes as fast as the queue status lets it,
-- which is sooner than credits allow. Traffic comes in rounds: crosspoint 0
-- sends two frames and crosspoint 1 one, each of one or two cells and of
-- either class, and a round may hold one gap inside a cell, one cycle with
-- ready low, and one close and reopen of the preemptable gate. After a round
-- has drained the next one starts, so a state that can only repeat itself
-- is a hang. The first cell of a two-cell preemptable frame may carry the
-- 124-byte flag, which a real header carries only with three cells to go,
-- because the flag is all that the scheduler reads. A cell written into a
-- slot gets a generation bit that differs from the one that the grant
-- register or the read control holds for that slot.

const
  CROSSPOINTS : 2;
  SLOTS : 2;
  WORDS : 2;
  SKID : 4;
  GAPS : 1;
  STALLS : 1;
  GATE_CHANGES : 2;
  PREEMPTABLE : 0;
  EXPRESS : 1;

type
  Crosspoint : 0..CROSSPOINTS-1;
  Class : 0..1;
  SlotIndex : 0..SLOTS-1;
  WordIndex : 0..WORDS-1;
  WordCount : 0..WORDS;

  -- 0 gap, 1 next word, 2 and 3 an express cell (last, not last),
  -- 4 to 6 a preemptable cell (last, short, long)
  IngressAction : 0..6;

  StatusSlot : record
    occupied : boolean;
    granted : boolean;
    words : WordCount;
    first : boolean;
    last : boolean;
    long : boolean;
  end;

  Cell : record
    crosspoint : Crosspoint;
    class : Class;
    slot : SlotIndex;
    generation : boolean;
  end;

var
  -- queue status, placed with the output scheduler
  status : array [Crosspoint] of array [Class] of array [SlotIndex] of StatusSlot;
  grant_slot : array [Crosspoint] of array [Class] of SlotIndex;

  -- arbitration and frame locks
  gate_open_preemptable : boolean;
  lock_held : array [Class] of boolean;
  lock_crosspoint : array [Class] of Crosspoint;
  lock_long : boolean;
  turn : array [Class] of Crosspoint;

  -- grant register and read control
  grant_valid : boolean;
  grant : Cell;
  read_active : boolean;
  read_cell : Cell;
  read_word : WordIndex;
  read_address_valid : boolean;

  -- SRAM output, capture register, egress register and skid buffer
  sram_output : boolean;
  capture : boolean;
  egress_words : 0..SKID;

  -- write register beside each SRAM
  write_valid : array [Crosspoint] of boolean;
  write_class : array [Crosspoint] of Class;
  write_slot : array [Crosspoint] of SlotIndex;

  -- ingress side, which keeps the sender obligations
  ingress_writing : array [Crosspoint] of boolean;
  ingress_class : array [Crosspoint] of Class;
  ingress_slot : array [Crosspoint] of SlotIndex;
  ingress_word : array [Crosspoint] of WordCount;
  ingress_tail : array [Crosspoint] of array [Class] of SlotIndex;
  ingress_cells_left : array [Crosspoint] of array [Class] of 0..1;
  ingress_frames_left : array [Crosspoint] of 0..2;

  -- budgets for word gaps inside a cell, cycles with ready low, and gate changes
  gaps_left : 0..GAPS;
  stalls_left : 0..STALLS;
  gate_changes_left : 0..GATE_CHANGES;

  -- what the SRAMs hold and what each MAC has seen, for the checks
  sram_words : array [Crosspoint] of array [Class] of array [SlotIndex] of WordCount;
  generation : array [Crosspoint] of array [Class] of array [SlotIndex] of boolean;
  mac_open : array [Class] of boolean;
  mac_crosspoint : array [Class] of Crosspoint;
  mac_long : boolean;

function frames(x : Crosspoint) : 0..2;
begin
  return (x = 0) ? 2 : 1;
end;

procedure clear_slot(x : Crosspoint; c : Class; s : SlotIndex);
begin
  status[x][c][s].occupied := false;
  status[x][c][s].granted := false;
  status[x][c][s].words := 0;
  undefine status[x][c][s].first;
  undefine status[x][c][s].last;
  undefine status[x][c][s].long;
  sram_words[x][c][s] := 0;
  undefine generation[x][c][s];
end;

function new_generation(x : Crosspoint; c : Class; s : SlotIndex) : boolean;
begin
  if read_active then
    if read_cell.crosspoint = x & read_cell.class = c & read_cell.slot = s then
      return !read_cell.generation;
    end;
  end;
  if grant_valid then
    if grant.crosspoint = x & grant.class = c & grant.slot = s then
      return !grant.generation;
    end;
  end;
  return false;
end;

startstate "reset"
begin
  for x : Crosspoint do
    for c : Class do
      for s : SlotIndex do
        clear_slot(x, c, s);
      end;
      grant_slot[x][c] := 0;
      ingress_tail[x][c] := 0;
      ingress_cells_left[x][c] := 0;
    end;
    ingress_frames_left[x] := frames(x);
    write_valid[x] := false;
    undefine write_class[x];
    undefine write_slot[x];
    ingress_writing[x] := false;
    undefine ingress_class[x];
    undefine ingress_slot[x];
    undefine ingress_word[x];
  end;
  gate_open_preemptable := true;
  gaps_left := GAPS;
  stalls_left := STALLS;
  gate_changes_left := GATE_CHANGES;
  for c : Class do
    lock_held[c] := false;
    undefine lock_crosspoint[c];
    turn[c] := CROSSPOINTS - 1;
    mac_open[c] := false;
    undefine mac_crosspoint[c];
  end;
  undefine lock_long;
  undefine mac_long;
  grant_valid := false;
  undefine grant;
  read_active := false;
  undefine read_cell;
  undefine read_word;
  read_address_valid := false;
  sram_output := false;
  capture := false;
  egress_words := 0;
end;

function gaps_taken(action0 : IngressAction; action1 : IngressAction) : 0..2;
begin
  return ((ingress_writing[0] & action0 = 0) ? 1 : 0) + ((ingress_writing[1] & action1 = 0) ? 1 : 0);
end;

function action_allowed(x : Crosspoint; action : IngressAction) : boolean;
var c : Class;
begin
  if action = 0 then
    return true;
  elsif action = 1 then
    return ingress_writing[x];
  else
    c := (action < 4) ? EXPRESS : PREEMPTABLE;
    -- a cell is sent only against a free slot of its queue
    if ingress_writing[x] | status[x][c][ingress_tail[x][c]].occupied then
      return false;
    end;
    switch ingress_cells_left[x][c]
    case 0:
      return ingress_frames_left[x] > 0;
    case 1:
      return action = 2 | action = 4;
    end;
  end;
end;

-- A cell may be granted from the registered status when it is at the head
-- of its queue and has not been granted yet.
function head_ready(x : Crosspoint; c : Class) : boolean;
begin
  return status[x][c][grant_slot[x][c]].occupied & !status[x][c][grant_slot[x][c]].granted;
end;

function head_first(x : Crosspoint; c : Class) : boolean;
begin
  return status[x][c][grant_slot[x][c]].first;
end;

function drained() : boolean;
begin
  for x : Crosspoint do
    if ingress_writing[x] | write_valid[x] | ingress_frames_left[x] != 0 then
      return false;
    end;
    for c : Class do
      if ingress_cells_left[x][c] != 0 | status[x][c][0].occupied | status[x][c][1].occupied then
        return false;
      end;
    end;
  end;
  return !grant_valid & !read_active & egress_words = 0 & !capture & !sram_output;
end;

ruleset action0 : IngressAction; action1 : IngressAction; ready : boolean;
        gate_preemptable : boolean do
rule "clock"
  action_allowed(0, action0) & action_allowed(1, action1)
  & gaps_taken(action0, action1) <= gaps_left
  & (ready | stalls_left > 0)
  & (gate_preemptable = gate_open_preemptable | gate_changes_left > (gate_preemptable ? 0 : 1))
==>
var
  grant_next : boolean;
  grant_cell : Cell;
  candidate : Crosspoint;
  found : boolean;
  chosen_class : Class;
  consumed : boolean;
  read_free : boolean;
  free_now : boolean;
  free_cell : Cell;
  read_now : boolean;
  delivered : boolean;
  in_flight : 0..SKID+3;
  action : IngressAction;
  c : Class;
  s : SlotIndex;
  flags : StatusSlot;
begin
  -- All decisions below use the registers as they were before this edge.

  -- Read of the word whose address is presented to port B
  read_now := read_active & read_address_valid;
  free_now := false;
  if read_now then
    flags := status[read_cell.crosspoint][read_cell.class][read_cell.slot];
    assert flags.occupied "slot read while free";
    assert generation[read_cell.crosspoint][read_cell.class][read_cell.slot] = read_cell.generation
      "slot rewritten under its read";
    assert read_word < sram_words[read_cell.crosspoint][read_cell.class][read_cell.slot]
      "read passed the write";

    -- word 0 goes to the MAC in read order, which is egress order
    if read_word = 0 then
      c := read_cell.class;
      if flags.first then
        assert !mac_open[c] "frames interleave on one MAC";
      else
        assert mac_open[c] & mac_crosspoint[c] = read_cell.crosspoint "a later cell outside its frame";
      end;
      if c = EXPRESS & mac_open[PREEMPTABLE] then
        cover "express cell inside a preemptable frame" true;
        assert mac_long "express cell with less than 64 bytes of the preemptable frame left";
      end;
      if flags.last then
        mac_open[c] := false;
        undefine mac_crosspoint[c];
      else
        mac_open[c] := true;
        mac_crosspoint[c] := read_cell.crosspoint;
      end;
      if c = PREEMPTABLE then
        if flags.last then
          undefine mac_long;
        else
          mac_long := flags.long;
        end;
      end;
    end;

    if read_word = WORDS - 1 then
      free_now := true;
      free_cell := read_cell;
    end;
  end;

  -- The read control takes the next cell when it has none or reads the last
  -- word of its cell at this edge. The grant register waits only while the
  -- read control is busy, so a grant addresses word 0 on the next edge.
  read_free := !read_active | (read_now & read_word = WORDS - 1);
  consumed := grant_valid & read_free;

  -- Arbitration, one cycle, from registered status, locks and gate mask
  grant_next := false;
  if !grant_valid | consumed then
    found := false;

    -- express goes first, but never inside a preemptable frame at a short boundary
    if !(lock_held[PREEMPTABLE] & !lock_long) then
      if lock_held[EXPRESS] then
        candidate := lock_crosspoint[EXPRESS];
        found := head_ready(candidate, EXPRESS);
      else
        for step : 1..CROSSPOINTS do
          if !found then
            candidate := (turn[EXPRESS] + step) % CROSSPOINTS;
            found := head_ready(candidate, EXPRESS) & head_first(candidate, EXPRESS);
          end;
        end;
      end;
      chosen_class := EXPRESS;
    end;

    if !found then
      if lock_held[PREEMPTABLE] then
        candidate := lock_crosspoint[PREEMPTABLE];
        found := head_ready(candidate, PREEMPTABLE) & gate_open_preemptable;
      else
        for step : 1..CROSSPOINTS do
          if !found then
            candidate := (turn[PREEMPTABLE] + step) % CROSSPOINTS;
            found := head_ready(candidate, PREEMPTABLE) & head_first(candidate, PREEMPTABLE)
                     & gate_open_preemptable;
          end;
        end;
      end;
      chosen_class := PREEMPTABLE;
    end;

    if found then
      grant_next := true;
      grant_cell.crosspoint := candidate;
      grant_cell.class := chosen_class;
      grant_cell.slot := grant_slot[candidate][chosen_class];
      grant_cell.generation := generation[candidate][chosen_class][grant_cell.slot];
    end;
  end;

  -- Register updates at this edge

  gaps_left := gaps_left - gaps_taken(action0, action1);
  if !ready then
    stalls_left := stalls_left - 1;
  end;
  if gate_preemptable != gate_open_preemptable then
    gate_changes_left := gate_changes_left - 1;
  end;

  -- egress register and skid buffer
  delivered := egress_words > 0 & ready;
  in_flight := egress_words + (capture ? 1 : 0);
  if delivered then
    in_flight := in_flight - 1;
  end;
  assert in_flight <= SKID "skid buffer overflow";
  egress_words := in_flight;
  capture := sram_output;
  sram_output := read_now;

  -- port A writes from the write registers
  for x : Crosspoint do
    if write_valid[x] then
      assert status[x][write_class[x]][write_slot[x]].occupied "word written into a free slot";
      sram_words[x][write_class[x]][write_slot[x]] := sram_words[x][write_class[x]][write_slot[x]] + 1;
    end;
  end;

  -- slot freed when its last word is read
  if free_now then
    clear_slot(free_cell.crosspoint, free_cell.class, free_cell.slot);
  end;

  -- grant register, frame locks and turns
  if grant_next then
    flags := status[grant_cell.crosspoint][grant_cell.class][grant_cell.slot];
    c := grant_cell.class;
    if flags.first then
      assert !lock_held[c] "frame started while its side is locked";
      turn[c] := grant_cell.crosspoint;
    else
      assert lock_held[c] & lock_crosspoint[c] = grant_cell.crosspoint "later cell granted outside its frame";
    end;
    -- lock released at the grant of the last cell
    if flags.last then
      lock_held[c] := false;
      undefine lock_crosspoint[c];
    else
      lock_held[c] := true;
      lock_crosspoint[c] := grant_cell.crosspoint;
    end;
    if c = PREEMPTABLE then
      if flags.last then
        undefine lock_long;
      else
        lock_long := flags.long;
      end;
    end;
    status[grant_cell.crosspoint][c][grant_cell.slot].granted := true;
    grant_slot[grant_cell.crosspoint][c] := (grant_cell.slot + 1) % SLOTS;
  end;

  -- read control: next word, the waiting grant, or the new grant
  if read_now & read_word < WORDS - 1 then
    read_word := read_word + 1;
  elsif read_free then
    if grant_valid then
      read_active := true;
      read_cell := grant;
      read_word := 0;
    elsif grant_next then
      read_active := true;
      read_cell := grant_cell;
      read_word := 0;
    else
      read_active := false;
      undefine read_cell;
      undefine read_word;
    end;
  end;
  -- the address goes to port B only once the word is counted and the skid buffer has room
  if read_active then
    cover "read waits for a word" read_word >= status[read_cell.crosspoint][read_cell.class][read_cell.slot].words;
    read_address_valid :=
      read_word < status[read_cell.crosspoint][read_cell.class][read_cell.slot].words
      & egress_words + (capture ? 1 : 0) + (sram_output ? 1 : 0) < SKID;
  else
    read_address_valid := false;
  end;
  if consumed | (grant_next & !read_free) then
    grant_valid := grant_next;
    if grant_next then
      grant := grant_cell;
    else
      undefine grant;
    end;
  end;

  -- start and word events registered in the queue status, words into the write registers
  for x : Crosspoint do
    action := (x = 0) ? action0 : action1;
    write_valid[x] := false;
    undefine write_class[x];
    undefine write_slot[x];
    if action = 1 then
      c := ingress_class[x];
      s := ingress_slot[x];
      status[x][c][s].words := status[x][c][s].words + 1;
      write_valid[x] := true;
      write_class[x] := c;
      write_slot[x] := s;
      ingress_word[x] := ingress_word[x] + 1;
      if ingress_word[x] = WORDS then
        ingress_writing[x] := false;
        undefine ingress_class[x];
        undefine ingress_slot[x];
        undefine ingress_word[x];
      end;
    elsif action >= 2 then
      c := (action < 4) ? EXPRESS : PREEMPTABLE;
      s := ingress_tail[x][c];
      assert !status[x][c][s].occupied "cell written into an occupied slot";
      status[x][c][s].occupied := true;
      status[x][c][s].granted := false;
      status[x][c][s].words := 1;
      status[x][c][s].first := ingress_cells_left[x][c] = 0;
      if ingress_cells_left[x][c] = 0 then
        ingress_frames_left[x] := ingress_frames_left[x] - 1;
      end;
      status[x][c][s].last := action = 2 | action = 4;
      -- the 124-byte flag matters only for preemptable cells
      if c = PREEMPTABLE then
        status[x][c][s].long := action = 6;
      end;
      generation[x][c][s] := new_generation(x, c, s);
      ingress_cells_left[x][c] := (action = 2 | action = 4) ? 0 : 1;
      ingress_tail[x][c] := (s + 1) % SLOTS;
      write_valid[x] := true;
      write_class[x] := c;
      write_slot[x] := s;
      ingress_writing[x] := true;
      ingress_class[x] := c;
      ingress_slot[x] := s;
      ingress_word[x] := 1;
    end;
  end;

  -- Slots are alike, so an empty queue restarts at slot 0 to keep the state
  -- space small. The hardware keeps its pointers.
  for x : Crosspoint do
    for c : Class do
      if !status[x][c][0].occupied & !status[x][c][1].occupied then
        grant_slot[x][c] := 0;
        ingress_tail[x][c] := 0;
      end;
    end;
  end;

  -- Once every frame has left, the traffic starts again from the reset
  -- state. A run that can only repeat its own state has hung.
  if drained() then
    for x : Crosspoint do
      ingress_frames_left[x] := frames(x);
    end;
    gaps_left := GAPS;
    stalls_left := STALLS;
    gate_changes_left := GATE_CHANGES;
  end;

  -- gate and guard-band mask, registered
  gate_open_preemptable := gate_preemptable;

  cover "grant at the read of the last word" consumed & grant_next;
end;
end;
