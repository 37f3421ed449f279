-- Credit and occupancy protocol of one queue between an ingress unit and an output

-- A cell has two words here instead of sixteen, which is enough for a read
-- to meet a write inside a cell. The sender is the environment. It keeps the
-- sender obligations, except that it may break one rule once per core reset
-- (a cell without a credit, or frame flags out of order), and it carries an
-- open frame across a core reset. Messages travel on ordered channels with
-- any delay.

const
  SLOTS : 2;
  WORDS : 2;
  EAST_DEPTH : 3;
  WEST_DEPTH : 2;
  CREDIT_DEPTH : 4;
  SEQUENCES : 4;

type
  SlotIndex : 0..SLOTS-1;
  WordCount : 0..WORDS;
  Sequence : 0..SEQUENCES-1;
  CreditCount : 0..SLOTS+1;

  EastKind : enum { start_event, word_event, abort_event };
  EastMessage : record
    kind : EastKind;
    slot : SlotIndex;
    first : boolean;
    last : boolean;
    sequence : Sequence;
  end;

  CreditKind : enum { init_rise, credit, init_fall };

  IngressMode : enum { idle, open, dropping };

  StatusSlot : record
    occupied : boolean;
    words : WordCount;
    first : boolean;
    last : boolean;
    abort_after : boolean;
    sequence : Sequence;
  end;

var
  -- sender, outside the block
  sender_credits : CreditCount;
  sender_in_init : boolean;
  sender_frame_open : boolean;
  sender_broke_rule : boolean;
  sender_overran : boolean;
  sender_synced : boolean;

  -- credit pins and the sender's sampling of them
  credit_pipe : array [0..CREDIT_DEPTH-1] of CreditKind;
  credit_count : 0..CREDIT_DEPTH;

  -- core reset and initial credits
  credit_init : boolean;
  initial_left : 0..SLOTS;
  resets_left : 0..1;

  -- ingress unit
  ingress_busy : array [SlotIndex] of boolean;
  ingress_write_slot : SlotIndex;
  ingress_mode : IngressMode;
  ingress_writing : boolean;
  ingress_slot : SlotIndex;
  ingress_word : WordCount;
  ingress_sequence : Sequence;

  -- start, word and abort events travelling east
  east_pipe : array [0..EAST_DEPTH-1] of EastMessage;
  east_count : 0..EAST_DEPTH;

  -- queue status
  status : array [SlotIndex] of StatusSlot;
  status_last_started : SlotIndex;
  status_abort_now : boolean;

  -- output
  output_read_slot : SlotIndex;
  output_word : 0..WORDS-1;
  output_frame_open : boolean;
  output_expected : Sequence;

  -- free events travelling west
  west_pipe : array [0..WEST_DEPTH-1] of SlotIndex;
  west_count : 0..WEST_DEPTH;

  -- what the SRAM really holds, for the checks
  sram_held : array [SlotIndex] of boolean;
  sram_words : array [SlotIndex] of WordCount;
  mac_frame_open : boolean;

-- Channels

procedure east_push(kind : EastKind; slot : SlotIndex; first : boolean; last : boolean; sequence : Sequence);
begin
  assert east_count < EAST_DEPTH "east channel overflow";
  east_pipe[east_count].kind := kind;
  east_pipe[east_count].slot := slot;
  east_pipe[east_count].first := first;
  east_pipe[east_count].last := last;
  east_pipe[east_count].sequence := sequence;
  east_count := east_count + 1;
end;

procedure east_pop();
begin
  for i : 0..EAST_DEPTH-2 do
    if i + 1 < east_count then
      east_pipe[i] := east_pipe[i+1];
    end;
  end;
  undefine east_pipe[east_count-1];
  east_count := east_count - 1;
end;

procedure west_push(slot : SlotIndex);
begin
  assert west_count < WEST_DEPTH "west channel overflow";
  west_pipe[west_count] := slot;
  west_count := west_count + 1;
end;

procedure west_pop();
begin
  for i : 0..WEST_DEPTH-2 do
    if i + 1 < west_count then
      west_pipe[i] := west_pipe[i+1];
    end;
  end;
  undefine west_pipe[west_count-1];
  west_count := west_count - 1;
end;

procedure credit_push(kind : CreditKind);
begin
  assert credit_count < CREDIT_DEPTH "credit pins overflow";
  credit_pipe[credit_count] := kind;
  credit_count := credit_count + 1;
end;

procedure credit_pop();
begin
  for i : 0..CREDIT_DEPTH-2 do
    if i + 1 < credit_count then
      credit_pipe[i] := credit_pipe[i+1];
    end;
  end;
  undefine credit_pipe[credit_count-1];
  credit_count := credit_count - 1;
end;

function init_rise_pending() : boolean;
begin
  for i : 0..CREDIT_DEPTH-1 do
    if i < credit_count then
      if credit_pipe[i] = init_rise then
        return true;
      end;
    end;
  end;
  return false;
end;

function credits_in_pipe() : CreditCount;
var count : CreditCount;
begin
  count := 0;
  for i : 0..CREDIT_DEPTH-1 do
    if i < credit_count then
      if credit_pipe[i] = credit then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ingress_occupancy() : 0..SLOTS;
var count : 0..SLOTS;
begin
  count := 0;
  for s : SlotIndex do
    if ingress_busy[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Core reset

procedure reset_core();
begin
  credit_init := true;
  initial_left := SLOTS;

  for s : SlotIndex do
    ingress_busy[s] := false;
    status[s].occupied := false;
    status[s].words := 0;
    undefine status[s].first;
    undefine status[s].last;
    status[s].abort_after := false;
    undefine status[s].sequence;
    sram_held[s] := false;
    sram_words[s] := 0;
  end;
  ingress_write_slot := 0;
  ingress_mode := idle;
  ingress_writing := false;
  undefine ingress_slot;
  undefine ingress_word;
  ingress_sequence := 0;
  status_last_started := 0;
  status_abort_now := false;
  output_read_slot := 0;
  output_word := 0;
  output_frame_open := false;
  output_expected := 0;

  -- the MAC discards a frame that has not seen its last word
  mac_frame_open := false;

  undefine east_pipe;
  east_count := 0;
  undefine west_pipe;
  west_count := 0;
  undefine credit_pipe;
  credit_count := 0;

  -- the sender samples credit_init high before any initial credit
  credit_push(init_rise);
  sender_synced := false;
end;

-- Ingress unit, header checks in the order of the interface

-- A cell dropped while its queue has room was sent against a credit, which
-- goes back at once. A cell that finds the queue full had none.
procedure ingress_drop();
begin
  if ingress_busy[ingress_write_slot] then
    assert !(sender_synced & !sender_overran) "queue full for a sender that kept the credit rule";
    cover "cell dropped for a full queue" true;
  else
    cover "dropped cell returns its credit" true;
    credit_push(credit);
  end;
end;

procedure ingress_accept(first : boolean; last : boolean);
var slot : SlotIndex;
begin
  slot := ingress_write_slot;
  assert !sram_held[slot] "slot written while it holds a cell";
  ingress_busy[slot] := true;
  sram_held[slot] := true;
  sram_words[slot] := 1;
  east_push(start_event, slot, first, last, ingress_sequence);
  ingress_slot := slot;
  ingress_word := 1;
  ingress_writing := true;
  ingress_write_slot := (slot + 1) % SLOTS;
end;

procedure ingress_take(first : boolean; last : boolean);
begin
  -- cells are ignored while credit_init is high
  if credit_init then
    return;
  end;

  switch ingress_mode
  case idle:
    if !first then
      ingress_drop();
      ingress_mode := last ? idle : dropping;
    elsif ingress_busy[ingress_write_slot] then
      ingress_drop();
      ingress_mode := last ? idle : dropping;
    else
      ingress_accept(first, last);
      ingress_mode := last ? idle : open;
    end;

  case open:
    -- a second first cell drops the new frame and closes the open one by an abort
    if first then
      ingress_drop();
      east_push(abort_event, 0, false, false, 0);
      ingress_mode := last ? idle : dropping;
    elsif ingress_busy[ingress_write_slot] then
      ingress_drop();
      east_push(abort_event, 0, false, false, 0);
      ingress_mode := last ? idle : dropping;
    else
      ingress_accept(first, last);
      ingress_mode := last ? idle : open;
    end;

  case dropping:
    if !first then
      ingress_drop();
      ingress_mode := last ? idle : dropping;
    elsif ingress_busy[ingress_write_slot] then
      ingress_drop();
      ingress_mode := last ? idle : dropping;
    else
      ingress_accept(first, last);
      ingress_mode := last ? idle : open;
    end;

  end;

  if !ingress_writing then
    undefine ingress_slot;
    undefine ingress_word;
  end;
end;

-- Start state: just out of a core reset

startstate "power_on"
begin
  sender_credits := 0;
  sender_in_init := false;
  sender_frame_open := false;
  sender_broke_rule := false;
  sender_overran := false;
  resets_left := 1;
  reset_core();
end;

-- Sender

ruleset first : boolean; last : boolean do
  rule "sender sends a cell"
    !sender_in_init & sender_credits > 0 & !ingress_writing
    & first = !sender_frame_open & east_count < EAST_DEPTH & credit_count < CREDIT_DEPTH
  ==>
  begin
    sender_credits := sender_credits - 1;
    sender_frame_open := !last;
    ingress_take(first, last);
  end;

  rule "sender breaks a rule"
    !sender_in_init & !sender_broke_rule & !ingress_writing
    & (sender_credits = 0 | first != !sender_frame_open)
    & east_count < EAST_DEPTH & credit_count < CREDIT_DEPTH
  ==>
  begin
    sender_broke_rule := true;
    if sender_credits = 0 then
      sender_overran := true;
    else
      sender_credits := sender_credits - 1;
    end;
    sender_frame_open := !last;
    ingress_take(first, last);
  end;
end;

rule "sender samples the credit pins"
  credit_count > 0
==>
begin
  switch credit_pipe[0]
  case init_rise:
    -- counters cleared while credit_init is high; an open frame goes on
    sender_credits := 0;
    sender_in_init := true;
    sender_broke_rule := false;
    sender_overran := false;
    sender_synced := true;
  case credit:
    assert sender_credits < SLOTS + 1 "sender credit counter overflow";
    sender_credits := sender_credits + 1;
  case init_fall:
    sender_in_init := false;
  end;
  credit_pop();
end;

-- Core reset, once per run so that deadlocks stay visible

rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

rule "initial credit granted"
  credit_init & initial_left > 0 & credit_count < CREDIT_DEPTH
==>
begin
  initial_left := initial_left - 1;
  credit_push(credit);
end;

-- credit_init lasts 2 * QUEUES + 2 cycles, so the sender has seen it rise
rule "credit_init falls"
  credit_init & initial_left = 0 & !init_rise_pending() & credit_count < CREDIT_DEPTH
==>
begin
  credit_init := false;
  credit_push(init_fall);
  sender_synced := true;
end;

-- Ingress write pipeline

rule "ingress writes the next word"
  ingress_writing & east_count < EAST_DEPTH
==>
begin
  assert sram_held[ingress_slot] "word written into a free slot";
  sram_words[ingress_slot] := sram_words[ingress_slot] + 1;
  east_push(word_event, ingress_slot, false, false, 0);
  ingress_word := ingress_word + 1;
  if ingress_word = WORDS then
    ingress_writing := false;
    ingress_sequence := (ingress_sequence + 1) % SEQUENCES;
    undefine ingress_slot;
    undefine ingress_word;
  end;
end;

-- Queue status

rule "status takes an east event"
  east_count > 0
==>
var message : EastMessage;
begin
  message := east_pipe[0];
  east_pop();
  switch message.kind
  case start_event:
    if status[message.slot].occupied then
      error "start event for an occupied slot";
    end;
    status[message.slot].occupied := true;
    status[message.slot].words := 1;
    status[message.slot].first := message.first;
    status[message.slot].last := message.last;
    status[message.slot].sequence := message.sequence;
    status[message.slot].abort_after := false;
    status_last_started := message.slot;
  case word_event:
    if !status[message.slot].occupied | status[message.slot].words = WORDS then
      error "word event for a slot that does not expect one";
    end;
    status[message.slot].words := status[message.slot].words + 1;
  case abort_event:
    -- attach the abort to the last accepted cell, or raise it at once if that cell has left
    if status[status_last_started].occupied then
      if status[status_last_started].abort_after | status[status_last_started].last then
        error "abort event for a cell that already ends its frame";
      end;
      cover "abort attached to a queued cell" true;
      status[status_last_started].abort_after := true;
    else
      cover "abort after the frame's cells have left" true;
      if status_abort_now then
        error "second abort event before the first was taken";
      end;
      status_abort_now := true;
    end;
  end;
end;

-- Output

rule "output closes a frame with abort"
  status_abort_now
==>
begin
  if !output_frame_open then
    error "abort without an open frame";
  end;
  assert mac_frame_open "abort word outside a frame";
  mac_frame_open := false;
  output_frame_open := false;
  status_abort_now := false;
end;

rule "output reads a word"
  !status_abort_now
  & status[output_read_slot].occupied
  & output_word < status[output_read_slot].words
  & (output_word < WORDS - 1 | west_count < WEST_DEPTH)
==>
var slot : SlotIndex;
begin
  slot := output_read_slot;
  assert sram_held[slot] "slot read while free";
  assert output_word < sram_words[slot] "read passed the write";
  cover "read of the last word written" output_word + 1 = sram_words[slot] & ingress_writing;

  if output_word = 0 then
    assert status[slot].sequence = output_expected "cells out of queue order";
    if status[slot].first then
      assert !output_frame_open "a frame starts inside another frame";
      assert !mac_frame_open "frames interleave on the MAC";
      output_frame_open := true;
      mac_frame_open := true;
    else
      assert output_frame_open "a later cell without an open frame";
    end;
  end;

  if output_word < WORDS - 1 then
    output_word := output_word + 1;
  else
    -- word 15 read: slot freed, free event sent west
    output_word := 0;
    output_expected := (output_expected + 1) % SEQUENCES;
    if status[slot].last | status[slot].abort_after then
      assert mac_frame_open "frame end outside a frame";
      mac_frame_open := false;
      output_frame_open := false;
    end;
    status[slot].occupied := false;
    status[slot].words := 0;
    undefine status[slot].first;
    undefine status[slot].last;
    status[slot].abort_after := false;
    undefine status[slot].sequence;
    sram_held[slot] := false;
    sram_words[slot] := 0;
    output_read_slot := (slot + 1) % SLOTS;
    west_push(slot);
  end;
end;

-- Free event reaches the ingress unit, credit to the pins

rule "ingress takes a free event"
  west_count > 0 & credit_count < CREDIT_DEPTH
==>
begin
  if !ingress_busy[west_pipe[0]] then
    error "free event for a slot that the ingress unit holds free";
  end;
  ingress_busy[west_pipe[0]] := false;
  west_pop();
  credit_push(credit);
end;

-- Checks

invariant "credits balance for a sender that keeps the credit rule"
  (sender_synced & !sender_overran)
  -> sender_credits + credits_in_pipe() + ingress_occupancy() + initial_left = SLOTS;

invariant "ingress view never frees a slot early"
  forall s : SlotIndex do
    sram_held[s] -> ingress_busy[s]
  end;

liveness "every credit comes back"
  !credit_init & credit_count = 0 & east_count = 0 & west_count = 0
  & ingress_occupancy() = 0 & !ingress_writing
  & (sender_synced & !sender_overran -> sender_credits = SLOTS);
