-- ==========================================================================
-- messages.m  Frame-slot protocol, message level
-- ==========================================================================

-- A frame is two FIFO words, its first and its last, and each word carries
-- the pixels of one write burst. A close word follows the last word and
-- carries whether the frame's own measurement matched the entry in use.
const
  SLOTS       : 3;
  MODES       : 2;
  WRITE_LIMIT : 2;
  READ_LIMIT  : 1;

type
  slot_t     : 0..SLOTS-1;
  mode_t     : 0..MODES-1;
  kind_t     : enum { FRAME_START, FRAME_END, CLOSE, ABORT };
  response_t : enum { PENDING, OKAY, SLVERR };
  capture_t  : enum { CAPTURE_RESET, CAPTURE_WAIT, CAPTURE_FRAME, CAPTURE_CLOSE, CAPTURE_OVERFLOW };
  writer_t   : enum { WRITER_IDLE, WRITER_FRAME, WRITER_DRAIN, WRITER_DISCARD };

  -- mode is the ghost mode of a frame start, overflow marks an abort word,
  -- match a close word, and frame is the ghost frame of both
  word_t : record
    kind     : kind_t;
    mode     : mode_t;
    overflow : boolean;
    match    : boolean;
    frame    : boolean;
  end;

  write_t : record
    slot     : slot_t;
    response : response_t;
  end;

var
  -- capture domain and its one-word FIFO
  capture_state : capture_t;
  fifo_full     : boolean;
  fifo          : word_t;
  fifo_reset    : boolean;

  -- timing controller
  enable : boolean;
  mode   : mode_t;

  -- write engine
  writer      : writer_t;
  frame_mode  : mode_t;
  closed      : boolean;
  write_count : 0..WRITE_LIMIT;
  writes      : array [0..WRITE_LIMIT-1] of write_t;

  -- slot manager
  write_slot   : slot_t;
  newest_valid : boolean;
  newest_slot  : slot_t;
  read_valid   : boolean;
  read_slot    : slot_t;
  fresh        : boolean;
  stale        : boolean;
  descriptor   : array [slot_t] of mode_t;
  read_mode    : mode_t;

  -- reader, read bursts in flight to each slot
  read_count : 0..READ_LIMIT;
  reads      : array [slot_t] of 0..READ_LIMIT;

  -- ghosts: content of each slot, publications since the last take, faults,
  -- and the frame bits of the capture, the open frame and its close word
  content_mode  : array [slot_t] of mode_t;
  content_ok    : array [slot_t] of boolean;
  newer         : array [slot_t] of boolean;
  quiet         : boolean;
  capture_frame : boolean;
  frame_tag     : boolean;
  close_tag     : boolean;

-- ==========================================================================
-- Functions
-- ==========================================================================

procedure fifo_put(kind : kind_t; flag : boolean);
begin
  assert !fifo_full "FIFO written while full";
  fifo.kind := kind;
  if kind = FRAME_START then
    capture_frame := !capture_frame;
    fifo.mode := mode;
  end;
  if kind = FRAME_START | kind = CLOSE then
    fifo.frame := capture_frame;
  end;
  if kind = ABORT then
    fifo.overflow := flag;
  end;
  if kind = CLOSE then
    fifo.match := flag;
  end;
  fifo_full := true;
end;

procedure fifo_take();
begin
  undefine fifo;
  fifo_full := false;
end;

-- a word that finds the FIFO full is lost, and an abort word follows
procedure capture_write(kind : kind_t; flag : boolean; next : capture_t);
begin
  if fifo_full then
    capture_state := CAPTURE_OVERFLOW;
  else
    fifo_put(kind, flag);
    capture_state := next;
  end;
end;

procedure capture_hold();
begin
  capture_state := CAPTURE_RESET;
  fifo_take();
  fifo_reset := true;
end;

procedure abort_frame(next : writer_t);
begin
  writer := next;
  undefine frame_mode;
  closed := false;
  undefine frame_tag;
  undefine close_tag;
end;

function read_pending(slot : slot_t) : boolean;
begin
  return reads[slot] != 0;
end;

-- third slot, or the lower free one while nothing is read
function free_slot(taken : slot_t) : slot_t;
begin
  if read_valid then
    return (SLOTS * (SLOTS - 1) / 2) - read_slot - taken;
  elsif taken = 0 then
    return 1;
  else
    return 0;
  end;
end;

procedure issue_write();
begin
  writes[write_count].slot := write_slot;
  writes[write_count].response := PENDING;
  write_count := write_count + 1;
end;

procedure core_reset();
begin
  enable := false;
  writer := WRITER_IDLE;
  undefine frame_mode;
  closed := false;
  undefine frame_tag;
  undefine close_tag;
  write_count := 0;
  undefine writes;
  write_slot := 0;
  newest_valid := false;
  undefine newest_slot;
  read_valid := false;
  undefine read_slot;
  fresh := false;
  stale := false;
  undefine descriptor;
  undefine read_mode;
  read_count := 0;
  undefine content_mode;
  for s : slot_t do
    reads[s] := 0;
    content_ok[s] := false;
    newer[s] := false;
  end;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

startstate "reset"
begin
  capture_state := CAPTURE_RESET;
  fifo_take();
  fifo_reset := false;
  capture_frame := false;
  mode := 0;
  core_reset();
  quiet := false;
end;

-- ==========================================================================
-- Capture domain
-- ==========================================================================

rule "capture frame start"
  capture_state = CAPTURE_WAIT & (!fifo_full | !quiet)
==>
begin
  capture_write(FRAME_START, false, CAPTURE_FRAME);
end;

rule "capture frame end"
  capture_state = CAPTURE_FRAME & (!fifo_full | !quiet)
==>
begin
  capture_write(FRAME_END, false, CAPTURE_CLOSE);
end;

-- the vsync edge after the last word, with a measurement that matches
-- the entry in use or, while faults last, one that differs
ruleset match : boolean do
  rule "capture close"
    capture_state = CAPTURE_CLOSE & (!fifo_full | !quiet) & (match | !quiet)
  ==>
  begin
    capture_write(CLOSE, match, CAPTURE_WAIT);
  end;
end;

-- the capture ends a frame early on its own (window or sync fault)
rule "capture abort"
  capture_state = CAPTURE_FRAME & !fifo_full & !quiet
==>
begin
  fifo_put(ABORT, false);
  capture_state := CAPTURE_WAIT;
end;

rule "capture overflow abort"
  capture_state = CAPTURE_OVERFLOW & !fifo_full
==>
begin
  fifo_put(ABORT, true);
  capture_state := CAPTURE_WAIT;
end;

-- both FIFO sides stay in reset until the read side has seen it
rule "capture reset"
  !quiet & capture_state != CAPTURE_RESET
==>
begin
  capture_hold();
end;

rule "capture starts"
  capture_state = CAPTURE_RESET & !fifo_reset & enable
==>
begin
  capture_state := CAPTURE_WAIT;
end;

-- ==========================================================================
-- Timing controller
-- ==========================================================================

-- disabling capture holds both FIFO sides in reset, ends the frame in
-- progress and drops N, all seen in one core_clk cycle
rule "mode lost"
  !quiet & enable
==>
begin
  enable := false;
  capture_hold();
  if writer = WRITER_FRAME | writer = WRITER_DRAIN then
    abort_frame(WRITER_DISCARD);
  end;
  newest_valid := false;
  undefine newest_slot;
  fresh := false;
  stale := true;
end;

ruleset next_mode : mode_t do
  rule "mode locked"
    !enable
  ==>
  begin
    mode := next_mode;
    enable := true;
  end;
end;

-- ==========================================================================
-- Write engine
-- ==========================================================================

rule "writer sees FIFO reset"
  fifo_reset
==>
begin
  abort_frame(WRITER_IDLE);
  fifo_reset := false;
end;

-- a word that the writer can never take in its state
rule "writer meets unexpected word"
  fifo_full & !fifo_reset
  & ((fifo.kind = FRAME_START & writer = WRITER_FRAME)
     | (fifo.kind = FRAME_END & (writer = WRITER_IDLE | writer = WRITER_DRAIN))
     | (fifo.kind = CLOSE & writer = WRITER_FRAME)
     | (fifo.kind = ABORT & writer = WRITER_IDLE & !fifo.overflow))
==>
begin
  error "unexpected FIFO word";
end;

rule "writer takes frame start"
  fifo_full & fifo.kind = FRAME_START & !fifo_reset
  & (writer = WRITER_IDLE | writer = WRITER_DISCARD) & write_count = 0 & !read_pending(write_slot)
==>
begin
  writer := WRITER_FRAME;
  frame_mode := fifo.mode;
  frame_tag := fifo.frame;
  closed := false;
  undefine close_tag;
  descriptor[write_slot] := mode;
  content_ok[write_slot] := false;
  undefine content_mode[write_slot];
  issue_write();
  fifo_take();
end;

rule "writer takes frame end"
  fifo_full & fifo.kind = FRAME_END & !fifo_reset
  & (writer = WRITER_DISCARD | (writer = WRITER_FRAME & write_count < WRITE_LIMIT & !read_pending(write_slot)))
==>
begin
  if writer = WRITER_FRAME then
    issue_write();
    writer := WRITER_DRAIN;
  end;
  fifo_take();
end;

-- A close word is taken only in the drain state, and one that differs
-- from the entry aborts the frame. In idle or discard it is dropped.
rule "writer takes close"
  fifo_full & fifo.kind = CLOSE & !fifo_reset
  & (writer = WRITER_IDLE | writer = WRITER_DISCARD | (writer = WRITER_DRAIN & !closed))
==>
begin
  if writer = WRITER_DRAIN then
    if fifo.match then
      closed := true;
      close_tag := fifo.frame;
    else
      abort_frame(WRITER_IDLE);
    end;
  end;
  fifo_take();
end;

-- in the drain state an abort word stands for a lost close word, and once
-- the frame is closed it belongs to the next frame and waits
rule "writer takes abort"
  fifo_full & fifo.kind = ABORT & !fifo_reset & (writer != WRITER_DRAIN | !closed)
==>
begin
  abort_frame(WRITER_IDLE);
  fifo_take();
end;

-- write responses come back in order, one ID
ruleset response : response_t do
  rule "memory answers write"
    write_count > 0 & response != PENDING & (response = OKAY | !quiet)
  ==>
  var
    first : 0..WRITE_LIMIT;
  begin
    first := WRITE_LIMIT;
    for i : 0..WRITE_LIMIT-1 do
      if first = WRITE_LIMIT & i < write_count then
        if writes[i].response = PENDING then
          first := i;
        end;
      end;
    end;
    if first != WRITE_LIMIT then
      writes[first].response := response;
    end;
  end;
end;

rule "writer takes response"
  write_count > 0 & writes[0].response != PENDING
==>
begin
  if writes[0].response = SLVERR & (writer = WRITER_FRAME | writer = WRITER_DRAIN) then
    abort_frame(WRITER_DISCARD);
  end;
  for i : 0..WRITE_LIMIT-2 do
    writes[i] := writes[i+1];
  end;
  undefine writes[WRITE_LIMIT-1];
  write_count := write_count - 1;
end;

-- ==========================================================================
-- Slot manager
-- ==========================================================================

rule "publish"
  writer = WRITER_DRAIN & write_count = 0 & closed
==>
begin
  assert closed "close: frame published without a matching close word";
  assert close_tag = frame_tag "close: frame published on another frame's close word";
  assert descriptor[write_slot] = frame_mode "descriptor: slot written with another mode";
  content_mode[write_slot] := frame_mode;
  content_ok[write_slot] := true;
  newer[write_slot] := true;
  newest_valid := true;
  newest_slot := write_slot;
  fresh := true;
  write_slot := free_slot(write_slot);
  abort_frame(WRITER_IDLE);
end;

rule "output frame start"
  fresh | stale
==>
begin
  if fresh then
    assert newer[newest_slot] "order: reader goes back to an older frame";
    read_valid := true;
    read_slot := newest_slot;
    read_mode := descriptor[newest_slot];
    fresh := false;
  else
    read_valid := false;
    undefine read_slot;
    undefine read_mode;
  end;
  stale := false;
  for s : slot_t do
    newer[s] := false;
  end;
end;

-- ==========================================================================
-- Reader and memory
-- ==========================================================================

rule "reader fetches"
  read_valid & read_count < READ_LIMIT
==>
begin
  reads[read_slot] := reads[read_slot] + 1;
  read_count := read_count + 1;
end;

ruleset slot : slot_t do
  rule "memory answers read"
    reads[slot] > 0
  ==>
  begin
    reads[slot] := reads[slot] - 1;
    read_count := read_count - 1;
  end;
end;

-- ==========================================================================
-- Core reset and end of faults
-- ==========================================================================

-- the core reset is also the AXI reset, and it resets the FIFO write side
rule "core reset"
  !quiet
==>
begin
  core_reset();
  capture_state := CAPTURE_RESET;
  fifo_take();
  fifo_reset := false;
end;

rule "faults end"
  !quiet
==>
begin
  quiet := true;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "ownership: reader slot is not the write slot"
  read_valid -> read_slot != write_slot;

invariant "ownership: newest slot is not the write slot"
  newest_valid -> newest_slot != write_slot;

invariant "ownership: no write burst to a slot being read"
  forall i : 0..WRITE_LIMIT-1 do
    i < write_count ->
      ((!read_valid | writes[i].slot != read_slot)
       & (!newest_valid | writes[i].slot != newest_slot)
       & !read_pending(writes[i].slot))
  end;

invariant "data: shown and newest slots hold whole frames"
  (!read_valid | content_ok[read_slot]) & (!newest_valid | content_ok[newest_slot]);

invariant "descriptor: follows its slot"
  (!read_valid | read_mode = content_mode[read_slot])
  & (!newest_valid | descriptor[newest_slot] = content_mode[newest_slot]);

invariant "descriptor: newest frame is of the current mode"
  newest_valid -> content_mode[newest_slot] = mode;

-- once faults end, a frame is always published again
liveness "progress: a frame is published"
  quiet & fresh & writer = WRITER_IDLE;
