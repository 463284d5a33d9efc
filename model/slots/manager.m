-- ==========================================================================
-- manager.m  Slot manager and write control, cycle by cycle
-- ==========================================================================

-- One rule firing is one core_clk cycle. Its parameters are the inputs of
-- that cycle, and its body computes every register of the next cycle from
-- the registers of this one. A frame is two FIFO words, its first and its
-- last, and each word carries the pixels of one write burst. A close word
-- follows the last word, and its measurement matches the entry in use or
-- differs from it.
const
  SLOTS       : 3;
  MODES       : 2;
  WRITE_LIMIT : 2;
  READ_LIMIT  : 1;

type
  slot_t    : 0..SLOTS-1;
  mode_t    : 0..MODES-1;
  writer_t  : enum { WRITER_IDLE, WRITER_FRAME, WRITER_DRAIN, WRITER_DISCARD };
  word_t    : enum { NO_WORD, FIRST_WORD, LAST_WORD, MATCH_WORD, DIFFER_WORD,
                     ABORT_WORD, OVERFLOW_WORD };
  capture_t : enum { CAPTURE_WAIT, CAPTURE_FRAME, CAPTURE_CLOSE };

  -- inputs of a cycle
  level_t    : enum { LEVEL_RUN, LEVEL_FIFO_RESET, LEVEL_DISABLED };
  response_t : enum { NO_RESPONSE, RESPONSE_OKAY, RESPONSE_SLVERR };
  reader_t   : enum { NO_READ, READ_FETCH, READ_DONE };

var
  -- capture, FIFO and the word register at the write engine input
  capture    : capture_t;
  word       : word_t;
  word_mode  : mode_t;
  word_frame : boolean;

  -- timing controller: capture_enable of the last cycle and the mode
  enable     : boolean;
  mode       : mode_t;

  -- memory: bursts waiting for a response, and the B register
  slave_count : 0..WRITE_LIMIT;
  slave_slot  : array [0..WRITE_LIMIT-1] of slot_t;
  b_valid     : boolean;
  b_error     : boolean;

  -- write control
  writer      : writer_t;
  outstanding : 0..WRITE_LIMIT;
  frame_mode  : mode_t;
  closed      : boolean;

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

  -- read engine, bursts in flight to each slot
  read_count : 0..READ_LIMIT;
  reads      : array [slot_t] of 0..READ_LIMIT;

  -- ghosts
  content_mode : array [slot_t] of mode_t;
  content_ok   : array [slot_t] of boolean;
  newer        : array [slot_t] of boolean;
  quiet        : boolean;
  capture_tag  : boolean;
  frame_tag    : boolean;
  close_tag    : boolean;

-- ==========================================================================
-- Functions
-- ==========================================================================

-- third slot, or the lower free one while nothing is read
function free_slot(valid : boolean; read : slot_t; taken : slot_t) : slot_t;
begin
  if valid then
    return (SLOTS * (SLOTS - 1) / 2) - read - taken;
  elsif taken = 0 then
    return 1;
  else
    return 0;
  end;
end;

procedure reset_core();
begin
  capture := CAPTURE_WAIT;
  word := NO_WORD;
  undefine word_mode;
  undefine word_frame;
  enable := false;
  slave_count := 0;
  undefine slave_slot;
  b_valid := false;
  b_error := false;
  writer := WRITER_IDLE;
  outstanding := 0;
  undefine frame_mode;
  closed := false;
  undefine frame_tag;
  undefine close_tag;
  write_slot := 0;
  newest_valid := false;
  undefine newest_slot;
  read_valid := false;
  undefine read_slot;
  fresh := false;
  stale := true;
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
-- Start and reset
-- ==========================================================================

startstate "reset"
begin
  mode := 0;
  reset_core();
  quiet := false;
  capture_tag := false;
end;

-- the core reset is also the AXI reset and holds the FIFO in reset
rule "core reset"
  !quiet
==>
begin
  reset_core();
end;

-- the window and steps change only while capture is disabled
ruleset next_mode : mode_t do
  rule "mode changes"
    !enable & mode != next_mode
  ==>
  begin
    mode := next_mode;
  end;
end;

rule "faults end"
  !quiet
==>
begin
  quiet := true;
end;

-- ==========================================================================
-- One cycle
-- ==========================================================================

ruleset take : boolean; level : level_t; response : response_t;
        arrival : word_t; reader : reader_t do
rule "cycle"
  -- inputs the environment can give in this cycle
  (!quiet | (level = LEVEL_RUN & response != RESPONSE_SLVERR
             & arrival != ABORT_WORD & arrival != OVERFLOW_WORD & arrival != DIFFER_WORD))
  & (response = NO_RESPONSE | slave_count > 0)
  & (reader != READ_FETCH | (read_valid & read_count < READ_LIMIT))
  & (reader != READ_DONE | read_count > 0)
  & (arrival = NO_WORD
     | (capture = CAPTURE_WAIT & (arrival = FIRST_WORD | arrival = OVERFLOW_WORD))
     | (capture = CAPTURE_FRAME
        & (arrival = LAST_WORD | arrival = ABORT_WORD | arrival = OVERFLOW_WORD))
     | (capture = CAPTURE_CLOSE
        & (arrival = MATCH_WORD | arrival = DIFFER_WORD | arrival = OVERFLOW_WORD)))
==>
var
  fifo_down      : boolean;
  enabled        : boolean;
  publish        : boolean;
  write_error    : boolean;
  abort_word     : boolean;
  close_word     : boolean;
  close_wait     : boolean;
  close_take     : boolean;
  word_abort     : boolean;
  abort          : boolean;
  start          : boolean;
  issue          : boolean;
  pop            : boolean;
  take_fresh     : boolean;
  take_stale     : boolean;
  take_valid     : boolean;
  take_slot      : slot_t;
  next_writer    : writer_t;
  next_write     : slot_t;
  next_count     : 0..WRITE_LIMIT;
begin
  -- levels of this cycle
  enabled := level != LEVEL_DISABLED;
  fifo_down := level != LEVEL_RUN;

  assert outstanding = slave_count + (b_valid ? 1 : 0) "write counter lost a burst";

  -- unexpected words
  if !fifo_down then
    if word = FIRST_WORD & writer = WRITER_FRAME then
      error "frame start inside a frame";
    end;
    if word = LAST_WORD & writer = WRITER_IDLE then
      error "frame end outside a frame";
    end;
    if word = ABORT_WORD & writer = WRITER_IDLE then
      error "abort outside a frame";
    end;
    if (word = MATCH_WORD | word = DIFFER_WORD) & writer = WRITER_FRAME then
      error "close word inside a frame";
    end;
  end;

  -- write control
  publish := writer = WRITER_DRAIN & outstanding = 0 & closed;
  write_error := b_valid & b_error;
  abort_word := word = ABORT_WORD | word = OVERFLOW_WORD;
  close_word := word = MATCH_WORD | word = DIFFER_WORD;
  close_wait := writer = WRITER_DRAIN & !closed;
  close_take := close_wait & close_word & !fifo_down;
  word_abort := (writer = WRITER_FRAME | close_wait) & abort_word;
  abort := (writer = WRITER_FRAME | writer = WRITER_DRAIN) & !publish
           & (fifo_down | write_error | word_abort | (close_take & word = DIFFER_WORD));
  start := (writer = WRITER_IDLE | writer = WRITER_DISCARD) & !fifo_down
           & word = FIRST_WORD & outstanding = 0 & reads[write_slot] = 0;
  issue := start
           | (writer = WRITER_FRAME & !fifo_down & !abort & word = LAST_WORD
              & outstanding < WRITE_LIMIT);
  pop := !fifo_down
         & (issue
            | (writer != WRITER_DRAIN & abort_word)
            | word_abort
            | close_take
            | ((writer = WRITER_IDLE | writer = WRITER_DISCARD) & close_word)
            | (writer = WRITER_DISCARD & word = LAST_WORD));

  if publish then
    next_writer := WRITER_IDLE;
  elsif abort then
    if fifo_down | pop then
      next_writer := WRITER_IDLE;
    else
      next_writer := WRITER_DISCARD;
    end;
  elsif fifo_down then
    next_writer := WRITER_IDLE;
  elsif start then
    next_writer := WRITER_FRAME;
  elsif issue then
    next_writer := WRITER_DRAIN;
  elsif writer = WRITER_DISCARD & pop & abort_word then
    next_writer := WRITER_IDLE;
  else
    next_writer := writer;
  end;

  next_count := outstanding;
  if issue then
    next_count := next_count + 1;
  end;
  if b_valid then
    next_count := next_count - 1;
  end;

  -- take first
  take_fresh := take & fresh;
  take_stale := take & !fresh & stale;
  take_valid := read_valid;
  if read_valid then
    take_slot := read_slot;
  end;
  if take_fresh then
    assert newer[newest_slot] "order: reader goes back to an older frame";
    take_valid := true;
    take_slot := newest_slot;
    read_mode := descriptor[newest_slot];
    fresh := false;
    for s : slot_t do
      newer[s] := false;
    end;
  elsif take_stale then
    take_valid := false;
    undefine take_slot;
    undefine read_mode;
  end;
  if take then
    stale := false;
  end;

  -- publication second, on the state the take left
  next_write := write_slot;
  if publish then
    assert closed "close: frame published without a matching close word";
    assert close_tag = frame_tag "close: frame published on another frame's close word";
    assert descriptor[write_slot] = frame_mode "descriptor: slot written with another mode";
    content_mode[write_slot] := frame_mode;
    content_ok[write_slot] := true;
    newer[write_slot] := true;
    newest_valid := true;
    newest_slot := write_slot;
    fresh := true;
    next_write := free_slot(take_valid, take_slot, write_slot);
    undefine frame_mode;
  end;

  -- an abort keeps W
  if abort then
    undefine frame_mode;
  end;

  -- the close condition clears at every publication, abort and start
  if publish | abort | start then
    closed := false;
    undefine frame_tag;
    undefine close_tag;
  elsif close_take & word = MATCH_WORD then
    closed := true;
    close_tag := word_frame;
  end;

  -- capture disabled drops N
  if !enabled then
    newest_valid := false;
    undefine newest_slot;
    fresh := false;
    stale := true;
  end;

  -- start of a captured frame writes the descriptor of W
  if start then
    descriptor[write_slot] := mode;
    frame_mode := word_mode;
    frame_tag := word_frame;
    content_ok[write_slot] := false;
    undefine content_mode[write_slot];
  end;

  -- write bursts reach memory, responses come back in order
  if response != NO_RESPONSE then
    for i : 0..WRITE_LIMIT-1 do
      if i + 1 < slave_count then
        slave_slot[i] := slave_slot[i+1];
      else
        undefine slave_slot[i];
      end;
    end;
    slave_count := slave_count - 1;
  end;
  if issue then
    slave_slot[slave_count] := write_slot;
    slave_count := slave_count + 1;
  end;
  b_valid := response != NO_RESPONSE;
  b_error := response = RESPONSE_SLVERR;

  -- reads to the slot that R names in this cycle
  if reader = READ_FETCH then
    reads[read_slot] := reads[read_slot] + 1;
    read_count := read_count + 1;
  elsif reader = READ_DONE then
    for s : slot_t do
      if reads[s] > 0 then
        reads[s] := reads[s] - 1;
      end;
    end;
    read_count := 0;
  end;

  -- capture and the word register
  if pop then
    word := NO_WORD;
    undefine word_mode;
    undefine word_frame;
  end;
  if fifo_down then
    word := NO_WORD;
    undefine word_mode;
    undefine word_frame;
    capture := CAPTURE_WAIT;
  elsif arrival != NO_WORD & word = NO_WORD then
    word := arrival;
    if arrival = FIRST_WORD then
      capture_tag := !capture_tag;
      word_mode := mode;
      word_frame := capture_tag;
      capture := CAPTURE_FRAME;
    elsif arrival = LAST_WORD then
      capture := CAPTURE_CLOSE;
    elsif arrival = MATCH_WORD | arrival = DIFFER_WORD then
      word_frame := capture_tag;
      capture := CAPTURE_WAIT;
    else
      capture := CAPTURE_WAIT;
    end;
  end;

  -- registers
  writer := next_writer;
  outstanding := next_count;
  write_slot := next_write;
  read_valid := take_valid;
  if take_valid then
    read_slot := take_slot;
  else
    undefine read_slot;
  end;
  enable := enabled;
end;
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
    i < slave_count ->
      ((!read_valid | slave_slot[i] != read_slot)
       & (!newest_valid | slave_slot[i] != newest_slot)
       & reads[slave_slot[i]] = 0)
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
