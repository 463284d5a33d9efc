=====================================
FRC frame-slot protocol
=====================================

1 Design
========

The frame buffer keeps three frame slots in DRAM. Capture writes slot W,
the newest whole frame is slot N, and the output reads slot R. A frame is
published, and becomes N, only after the write response of its last burst
and after its close word, the frame's own line count and sync polarities,
has matched the entry in use.
The reader takes N at an output frame start if N was published since the
last take, and otherwise repeats R. W is chosen at publication as the slot
that is neither R nor the new N, and it is held until a frame in it is
published. Each slot carries a descriptor (active width and height,
``HSTEP``, ``VSTEP``) that is written at the first word of a frame and
loaded by the reader with the slot.

The slot rules seen at the ports and registers are given in section 4.5 of
the interface document. This document adds the internal order of events,
the rules that the interface leaves to the design, and the model check
that covers them. The models are ``model/slots/messages.m`` and
``model/slots/manager.m``, run by ``model/slots/run.sh`` (``make model``).

2 State
=======

The slot manager and the write control hold the state below. Every field
is cleared by the core reset.

================  =====================================================================
State             Meaning
================  =====================================================================
W                 Slot written by capture, 0 after reset
N, N valid        Newest published slot
R, R valid        Slot read by the output, which shows the background color while R is not valid
fresh             N was published since the last take
stale             Capture was disabled since the last take
descriptor 0..2   Descriptor of the frame in each slot
outstanding       Write bursts whose response has not yet been received
closed            The frame's close word was read in the drain state and matched
read bursts       Read bursts in flight to each slot
writer            Write control state: idle, frame, drain or discard
================  =====================================================================

The write control moves between its states as follows.

=========  =================================================  ==========
State      Leaves on                                          To
=========  =================================================  ==========
idle       first word of a frame, taken                       frame
frame      last word of the frame, taken                      drain
frame      abort word, FIFO reset or capture disabled         idle
frame      write error                                        discard
drain      closed, last response, all OKAY (publication)      idle
drain      close word that differs from the entry, taken      idle
drain      abort word before the close word, taken            idle
drain      FIFO reset or capture disabled                     idle
drain      write error                                        discard
discard    first word of a frame, taken                       frame
discard    abort word, FIFO reset or capture disabled         idle
=========  =================================================  ==========

In the idle and discard states every word but the first word of a frame
is dropped, close words included. In the drain state only a close word or
an abort word is taken, and only until the frame is closed. A matching
close word sets closed. An abort word there stands for a close word lost
to a full FIFO. Once the frame is closed, the next frame's words wait for
the idle state. An abort word carries no pixels, so the frame's open
burst is completed with zero beats before the state changes.

3 Events and order
==================

3.1 Events in one cycle
-----------------------

Events that fall in one ``core_clk`` cycle are applied in the order below,
each on the state left by the one before it.

=====  ======================  ===========================================================
Order  Event                   Effect
=====  ======================  ===========================================================
1      take                    at ``output_frame_start``: if fresh, R = N and the descriptor of N is loaded; else if stale, R is not valid; else R is repeated
2      publication             N = W, fresh is set, W = the slot that is neither R nor N, or the lower free slot while R is not valid
3      abort                   the frame in W is dropped and W is kept
4      capture disabled        N is dropped, fresh is cleared and stale is set
5      first word of a frame   the descriptor of W is written from the controller's values
=====  ======================  ===========================================================

A take followed by a publication cannot give R = W, because the
publication chooses W after R has moved. Applying both on the state before
the cycle does (section 4.6).

A frame is published at the second rising edge of ``core_clk`` after the
edge that transfers its last write response, or at the first edge after
the edge that takes its matching close word, whichever is later. An
``output_frame_start`` sampled at that edge shares the cycle with the
publication.

3.2 Rules decided by the design
-------------------------------

The interface leaves the following to the design. The first four rules
are part of both models.

- A first word of a frame is taken only in the idle and discard states,
  so it waits until the previous frame has been published or aborted. It
  also waits until every write response of earlier frames has been
  received and no read burst is in flight to W. The response condition
  gives each response to the frame that wrote it. The read condition is
  needed because a read burst issued before a take can still be in
  flight when its slot becomes W at the next publication.
- The close condition is set only by a matching close word read in the
  drain state and is cleared at every publication, abort and frame start.
  A frame stays open until its publication edge, so every abort cause up
  to that edge aborts it.
- A frame whose publication falls in the cycle in which capture is
  disabled is published, and N is then dropped in the same cycle.
- A FIFO reset (a reset of either clock domain, or capture disabled) in
  the drain state aborts the frame, although all of its words were taken.
- ``fifo_reset_n`` falls asynchronously with a capture reset, so it passes
  a two-stage synchronizer and acts two cycles later. Words already taken
  into the input register of the write control in those cycles belong to
  the aborted frame. A disable acts in the cycle in which
  ``capture_enable`` falls.
- The ``STATUS`` fields ``newest_slot`` and ``read_slot`` read 3 while N or
  R is not valid.
- ``COUNT_REPEATED`` counts a take that keeps a valid R. A take that shows
  the background color is not counted.

4 Models
========

4.1 Messages
------------

``messages.m`` is an asynchronous model in which every step is one
message or event: capture words into the FIFO, the writer taking a word,
bursts reaching memory and their responses, publication, the take, read
bursts, capture overflow and aborts, capture disable and relock, and each
domain's reset. A close word either matches the entry or, while faults
last, differs from it. A word that the writer can never take in its state is an
error. Write responses come back in order, as with one AXI ID.

4.2 Slot manager
----------------

``manager.m`` is the write control and slot manager cycle by cycle. One
rule firing is one cycle. Its parameters are the inputs of that cycle
(output frame start, FIFO reset or capture disabled, a write response, a
new FIFO word and a read fetch or completion), and its body computes every
register of the next cycle from the registers of this one, with the event
order of section 3.1. It has the tables of section 2 and only the stalls
of section 3.2, and it checks that the write counter equals the bursts in
memory plus the response register.

4.3 Properties
--------------

Both models check the properties below. Ghost state records the mode of
the frame held in each slot and the slots published since the last take.

============  ===============================================================================
Property      Check
============  ===============================================================================
Close         A frame is published only after a matching close word, and only on the close word written after its own first word (a ghost bit marks each frame and its close word)
Ownership     R differs from W and N differs from W in every state, and no write burst is in flight to R, to N or to a slot with a read burst in flight
Data          R and N hold a frame whose every burst got an OKAY response, with no write begun in the slot since
Order         A take only moves R to a frame published after the previous take
Descriptor    The descriptor loaded for R, and the descriptor of N, are those of the frame in the slot, and N holds a frame of the current mode
Deadlock      No state in which nothing but stuttering is possible
Progress      Once faults end, a state with a new publication and the writer idle can always be reached
============  ===============================================================================

4.4 Size and what is left out
-----------------------------

The models are run at the smallest size at which the requests collide:
3 slots, 2 source modes, one writer and one reader, 2 write bursts and
1 read burst in flight. They leave out the following.

- Pixels, addresses, lines and burst beats. A frame is two FIFO words,
  each carrying one write burst, and a close word, so the zero-beat
  padding and the AW and W channel timing are not modeled. A burst reaches
  memory in the cycle in which it is issued.
- The measurement itself. A close word matches or differs by choice, and
  a difference is a fault, so none comes after the faults end.
- In ``messages.m`` the FIFO holds one word, a reset or a mode change acts
  in one step on both sides, and a capture disable reaches the write
  control and the slot manager in the same step.
- The 8 read bursts and the 16 write bursts of the hardware, the event
  counters, and the vertical scaler's use of the beats.
- Resets and capture disable are one-cycle events in ``manager.m``, where
  reset release and synchronizer delays are not modeled.

4.5 Results
-----------

The runs below used two threads and the verifier built with
``gcc -O2 -mcx16``.

==============  ===========  =============  ======  ========
Model           States       Rules fired    Time    Result
==============  ===========  =============  ======  ========
messages.m      1,884,784    12,187,088     42 s    no error
manager.m       805,016      29,668,104     213 s   no error
==============  ===========  =============  ======  ========

The ghost bit that ties a close word to its frame about doubles the
state count of each model.

4.6 Broken variants
-------------------

Each variant in ``tests/cases/slots`` is a patch to one model that breaks
one rule, and ``run.sh`` requires it to fail with the error that it names.

===============================  ==========  ============================================================
Variant                          Model       Failure
===============================  ==========  ============================================================
publication_before_take          manager.m   Ownership, R = W after a shared cycle
publication_before_close         manager.m   Close, frame published before its close word
frame_start_during_reads         messages.m  Ownership, write burst to a slot with a read in flight
responses_lost_in_discard        messages.m  Deadlock, next frame start waits for ever
close_outside_drain              messages.m  Close, frame published on the close word of an aborted frame
===============================  ==========  ============================================================

In ``publication_before_take`` the first frame after reset is published
in slot 0, so W = 1 and R is not valid. The last response of the frame in
slot 1 and an output frame start then fall in one cycle. The take makes
R = 0, while a publication computed on the old state takes the lower free
slot other than 1, which is also 0.
