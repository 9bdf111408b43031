.. ---------------------------------------------------------------------------
.. interface.rst
.. Ports, formats, ordering and reset behaviour
.. ---------------------------------------------------------------------------

=====================================
Lympstone-WBE interface specification
=====================================

1. Function
===========

The engine takes dirty 4 KiB pages and their clean shadow copies on two
512-bit streams, compares each 64-byte line with its shadow, and builds a
frame for each page that holds a header, a line bitmap, a word mask for each
line and the changed 8-byte words. Frames wait in a lane's ring until the
remote memory node acknowledges them, and leave on the 512-bit transport
egress as segments. A refault query finds an in-flight frame of a page and
returns where its data lies in the engine, and pins it until the host
releases it.

Everything in this document is seen at the ports of ``wbe_top``. Section 10
states the ports of the two hardened partitions. A cycle is a ``clk_core``
cycle unless a clause names ``clk_tx``.

2. Clocks, resets and test ports
================================

The ports of this group are listed in the table below.

==================  ===  ==========================================================
Port                Dir  Function
==================  ===  ==========================================================
``clk_core``        in   core clock, 740 ps (1.351 GHz)
``clk_tx``          in   transport clock, 1,000 ps, asynchronous to ``clk_core``
``rst_core_n``      in   core domain reset, active low, asynchronous assertion
``rst_tx_n``        in   transport domain reset, active low, asynchronous assertion
``scan_en``         in   scan shift enable; also the clock gates' test enable
``test_mode``       in   holds every synchronized reset inactive; 0 in operation
``scan_in[12:0]``   in   scan chain inputs
``scan_out[12:0]``  out  scan chain outputs
==================  ===  ==========================================================

The scan chains are assigned as follows: bits 0 to 7 belong to the lanes
(lane *k* uses bits 2\ *k* and 2\ *k*\ +1), bits 8 and 9 to the tracker,
bits 10 and 11 to the top's ``clk_core`` registers and bit 12 to the top's
``clk_tx`` registers. In operation ``scan_en`` and ``test_mode`` are 0.

Each reset pin goes through a synchronizer in its own domain, which asserts
and releases the domain's reset synchronously. The reset behaviour is given
in section 8.

3. Ingress streams
==================

3.1 Ports
---------

The eviction stream enters on the west edge and the shadow stream on the
south edge. Both are AXI4-Stream on ``clk_core``.

=======================  ===  ==============================================
Port                     Dir  Function
=======================  ===  ==============================================
``evict_tdata[511:0]``   in   one 64-byte line of the dirty page
``evict_tvalid``         in   beat valid
``evict_tlast``          in   last beat of a page (its 64th)
``evict_tid[1:0]``       in   page stream identifier (TID)
``evict_tuser[29:0]``    in   page number, the same on every beat of a page
``evict_tready``         out  beat accepted when high with ``evict_tvalid``
``shadow_tdata[511:0]``  in   the same line of the clean shadow copy
``shadow_tvalid``        in   beat valid
``shadow_tlast``         in   last beat of a page
``shadow_tid[1:0]``      in   TID
``shadow_tready``        out  beat accepted when high with ``shadow_tvalid``
=======================  ===  ==============================================

A beat is transferred at a rising edge of ``clk_core`` at which both
``tvalid`` and ``tready`` are high. Each ``tready`` is driven from a register
and does not depend on ``tvalid`` in the same cycle. The two streams are
accepted independently, and each can run up to two beats ahead of the other.

3.2 Pages and pairing
---------------------

Up to four pages are in progress at once, one for each TID, and their beats
may interleave beat by beat. Each page is 64 beats in line order, beat *i*
holding line *i*, with ``tlast`` on the 64th beat only. The shadow stream
carries the same sequence of (TID, beat) as the eviction stream, so the
*n*-th shadow beat is the shadow of the *n*-th eviction beat.

The engine pairs the heads of the two streams in order. A pair is a
protocol error when any of the following holds:

* the two TIDs differ,
* the two ``tlast`` values differ,
* ``tlast`` is high on a beat that is not the page's 64th, or low on the 64th.

On an error the engine counts one pairing error and aborts the page of each
TID involved (the eviction head's TID and, where it differs, the shadow
head's TID). For each aborted TID, each stream discards that TID's beats,
starting with its current head if the head belongs to that TID, up to and
including the next beat of that TID with ``tlast``. An aborted page produces
no frame and no packet. Its tag, CAM entry and ring rows are returned
(section 7.6). The next beat of that TID after the discard starts a new page.
A TID that is aborted without a page in progress (the shadow head's TID when
it differs) has its next page discarded whole in the eviction stream, and in
the shadow stream too unless the shadow head carries ``tlast``.
The pairing error counter counts the error within 8 cycles after both beats
of the error pair are accepted, unless a pair ahead of it waits for a tag or
a lane (section 3.3).

The streams are in step again once each has passed the discarded beats. When
the fault is in ``tlast`` itself (a ``tlast`` on one stream only, or on a beat
other than the 64th), the beats after the discard may be out of step, and
further pairs are then errors under the same rules until both streams reach a
``tlast`` of the same TID together. Only a core reset brings the streams back
in step at once.
A pair whose TIDs differ while both beats carry ``tlast`` is a fault in
``tlast`` for both TIDs, and the streams may stay out of step after it.

3.3 Binding and backpressure
----------------------------

At a page's first pair the engine takes a free frame tag and binds the TID
to the lowest-numbered lane that has no page in progress and at least 66
free ring rows. The binding holds until the page's last pair. Each stream
has a skid buffer of two beats. A first pair binds at the head of both
buffers, or in the second place of both while the pair at the head does not
bind in that cycle, so it does not wait for the pair ahead of it. At most one
pair binds in a cycle, and pages bind in the order of their first pairs.
When no tag or no such lane is available, the first pair waits, the skid
buffers fill, and both ``tready`` fall. Pages of other TIDs behind the
waiting pair wait too.

The lowest-numbered lane is chosen among those with free rows, whether or
not its ingress FIFO has room. Every pair, bound first pairs included, goes
to its lane from the head of both buffers, and waits there until the lane's
ingress FIFO has room. A page whose last pair is at the head no longer has
its lane: a first pair behind that pair may bind to the lane while the pair
waits. A pairing error that aborts bound pages waits at the head until each
lane concerned has room for its abort token, and a first pair behind it
binds meanwhile, to those lanes too. A first pair of a TID that the error
aborts binds meanwhile only when both heads are of that TID and carry
``tlast``, so that the discard ends at the heads (section 3.2).
The tag value is taken from a free list and is not otherwise specified. The
frame's sequence number is the number of earlier frames of the same tag that
reached frame end since reset, modulo 256. An aborted page does not advance
it, so the remote node can take the number after the tag's current one as its
next frame.

4. Frames
=========

4.1 Comparison
--------------

A line is 64 bytes, held as eight 8-byte words. Word *j* of line *i* is
bits [64\ *j*\ +63 : 64\ *j*] of beat *i* of the page. A word is changed when
it differs in any bit from the same word of the shadow. The line mask of
line *i* has bit *j* set when word *j* is changed. Bit *i* of the line bitmap
is set when the line mask of line *i* is not zero.

4.2 Frame layout
----------------

A frame is a sequence of 64-byte rows. It holds two header rows and then the
changed words of the page (the eviction data, not the difference) in order
of line and then of word, eight words to a row. Word *n* of the sequence
lies in row 2 + *n* / 8 at bits [64(*n* mod 8)+63 : 64(*n* mod 8)]. Unused
words of the last row are zero. A frame of *w* changed words has
2 + ceil(*w* / 8) rows, from 2 to 66.

The header row (row 0) holds the fields below; other bits are zero.

=========  ======  =================================
Bits       Field   Meaning
=========  ======  =================================
[63:0]     bitmap  line bitmap
[93:64]    page    page number from ``evict_tuser``
[103:96]   seq     frame sequence number
[109:104]  tag     frame tag
[121:112]  words   number of changed words, 0 to 512
=========  ======  =================================

Row 1 holds the 64 line masks: byte *i* (bits [8\ *i*\ +7 : 8\ *i*]) is the
mask of line *i*, zero for an unchanged line.

4.3 Segments
------------

A frame is sent as segments of at most 17 rows. Segment *s* holds rows
17\ *s* to min(17\ *s* + 16, rows - 1), so a frame has one to four segments
(a 66-row frame has segments of 17, 17, 17 and 15 rows). Each segment is
sent, acknowledged and retransmitted on its own. A frame is acknowledged when
all its segments are.

5. Transport egress
===================

5.1 Ports
---------

The egress is AXI4-Stream on ``clk_tx`` on the east edge.

===================  ===  =======================================
Port                 Dir  Function
===================  ===  =======================================
``tx_tdata[511:0]``  out  packet beat
``tx_tvalid``        out  beat valid
``tx_tlast``         out  last beat of a packet
``tx_tready``        in   beat taken when high with ``tx_tvalid``
===================  ===  =======================================

Once ``tx_tvalid`` is high it stays high, with ``tx_tdata`` and ``tx_tlast``
unchanged, until the beat is taken. Packets never interleave.

5.2 Packets
-----------

Two kinds of packet leave on the egress. A segment packet is a header beat
followed by the segment's rows, with ``tx_tlast`` on the last row, so a
complete segment packet whose header gives *N* segment rows is *N* + 1
beats. A status packet is one beat, with ``tx_tlast`` high. The
kind is in bits [3:0] of the first beat. The fields of a header beat are
listed below; bits not listed are zero.

=======  ============  ===============================================
Bits     Field         Meaning
=======  ============  ===============================================
[3:0]    kind          1 segment, 2 status, 3 abort marker
[11:4]   engine        engine identifier register
[27:12]  node          remote node identifier register
[35:28]  session       session register (segment packets)
[41:36]  tag           frame tag (segment packets)
[49:42]  seq           frame sequence number (segment packets)
[51:50]  segment       segment index, 0 to 3
[56:52]  segment rows  rows in this segment, 1 to 17
[63:57]  frame rows    rows in the frame, 2 to 66
[67:64]  retry         earlier sends of this segment, saturating at 15
=======  ============  ===============================================

A status packet is zero except for kind 2, engine, node and the event counters of
section 6.4 in bits [143:64].

A segment packet that a core reset cuts short (section 8.2) is aborted. In
place of each row that it did not send, the engine sends a zero beat with
``tx_tlast`` low, and then an abort marker: one beat that carries kind 3 and
nothing else, with ``tx_tlast`` high. An aborted segment packet is therefore
always *N* + 2 beats, and its marker lies after the place of the last row,
where no row can be. The remote node tells the two apart by the place of
``tx_tlast`` alone, whatever the beats hold: on beat *N* + 1 the packet is
complete, on beat *N* + 2 it is aborted, and the remote node discards it.
``tx_tlast`` comes on no other beat of a segment packet.

5.3 Send order
--------------

The engine sends a frame's segments only while the session register is
valid (section 6.3). The order of segments of different pages is free. For
one page, the engine sends no segment of a frame while an older frame of the
same page is unacknowledged or has a send that has not yet passed the merge
chain, so the remote node receives a page's frames in the order of eviction.
Of two frames of one page, the older is the one whose last pair was accepted
first; for last pairs accepted fewer than 64 cycles apart the order is free.
A frame whose last pair has not been accepted is newer than every frame of
its page whose last pair has.
A segment is sent again when it is not acknowledged within the retransmit
timeout (section 6.5).
The order of the segments of one frame is free.

6. Acknowledgments and configuration
====================================

6.1 Ports
---------

Acknowledgments and configuration writes arrive on one AXI4-Stream on
``clk_tx`` on the east edge.

===================  ===  ===========================================
Port                 Dir  Function
===================  ===  ===========================================
``ack_tdata[63:0]``  in   packet beat
``ack_tvalid``       in   beat valid
``ack_tlast``        in   last beat of a packet
``ack_tready``       out  beat accepted when high with ``ack_tvalid``
===================  ===  ===========================================

Every valid packet is one beat with ``ack_tlast`` high. A beat with
``ack_tlast`` low starts a malformed packet: it and every beat up to and
including the next beat with ``ack_tlast`` are dropped, and one malformed
packet is counted. A one-beat packet of an unknown kind, or a configuration
write to an unassigned address, is dropped and counted as malformed too.
A reset of either domain ends a malformed packet.

6.2 Acknowledgment
------------------

An acknowledgment beat holds the fields below; other bits are ignored.

=======  =======  =================================
Bits     Field    Meaning
=======  =======  =================================
[3:0]    kind     1
[11:4]   session  session of the acknowledged frame
[17:12]  tag      frame tag
[19:18]  segment  segment index
[27:20]  seq      frame sequence number
=======  =======  =================================

An acknowledgment is stale, and is dropped and counted, when its session is
not the session register's, when the tag's current frame is not complete or
has another sequence number, or when the segment index is not below the
frame's segment count. A repeated acknowledgment of a segment that is already
acknowledged is dropped without a count.
An acknowledgment of a tag that has no frame is stale.
An acknowledgment takes effect within 11 cycles after its beat is accepted
(a fresh one has acknowledged its segment, a stale one has been counted),
unless it follows a status request that waits in the decoder (section 6.3).

The remote node takes a segment whose sequence number is its tag's current one
as part of the current frame, the next number modulo 256 as a new frame, and
any other as an old copy, which it drops. This holds only while the network
delivers no segment or acknowledgment after its tag has carried 255 later
frames. A tag carries at most one frame every 256 cycles, so a network
lifetime of packets under 48 us is enough.

6.3 Configuration registers
---------------------------

A configuration beat holds kind 2 in bits [3:0], the register address in
bits [7:4] and the value in bits [39:8]. The registers are listed below. All
of them take their reset values on a core reset.
Bits [63:40] are ignored.

=======  ========  ====  =======  ===========================================
Address  Register  Bits  Reset    Function
=======  ========  ====  =======  ===========================================
0        timeout   16    256      retransmit timeout in units of 16 cycles
1        node      16    0        remote node identifier for packet headers
2        engine    8     0        engine identifier for packet headers
3        session   8     invalid  session number; a write also makes it valid
15       status    none  none     a write requests one status packet
=======  ========  ====  =======  ===========================================

The session register is written only after a core reset, before any frame is sent.
No segment is sent while the session register is invalid. After a core reset
it stays invalid until a configuration write supplies a session number, so
that acknowledgments still in the network from before the reset, which carry
the old session, are dropped. The session written after a core reset must
differ from every session whose packets can still arrive, for example the
previous session plus one. The remote node drops segments of other sessions
and starts a new session with no frames. A status request is answered by one status
packet, sent between two other packets. Its counters are taken as of the
cycle in which the request is decoded, so they count every event of the
acknowledgment stream up to the beat before it and none of the request beat
or a later beat; section 6.4 states the boundary for the other events. A
second request waits in the decoder, and holds back the acknowledgment stream,
until the first packet has been written. Value bits above a register's width
are ignored. An acknowledgment that arrives while the session register is
invalid is stale.

6.4 Event counters
------------------

The engine keeps five 16-bit counters that wrap at 2\ :sup:`16` and are
cleared by a core reset. A status packet carries them at the positions
below.

=========  ===========  ==============================================
Bits       Counter      Counts
=========  ===========  ==============================================
[79:64]    pairing      pairing errors (section 3.2)
[95:80]    stale ack    stale acknowledgments (section 6.2)
[111:96]   bad release  releases of a tag with no pin (section 7.4)
[127:112]  malformed    malformed packets on the acknowledgment stream
[143:128]  retransmit   segments sent again after a timeout
=========  ===========  ==============================================

The acknowledgment stream's beats are decoded one at a time, in order, each
in one ``clk_core`` cycle a few cycles after it is accepted. A status packet
takes the counters at the end of the third ``clk_core`` cycle after the
cycle in which its request is decoded. Each counter follows its events at a
fixed delay, so that the packet counts:

* stale acknowledgments and malformed packets of every beat before the
  request, and of none of the request beat or a later beat;
* pairing errors whose pair is formed at the heads of the two streams no
  later than the cycle after the request's decode cycle;
* bad releases accepted at a rising edge of ``clk_core`` no later than the
  one that starts the request's decode cycle;
* retransmissions commanded no later than the second cycle after the
  request's decode cycle.

An event after its boundary is counted in the next status packet.

6.5 Retransmission
------------------

A segment's send time is the cycle in which its last row passes the egress
merge chain into the framer. A sent segment that is not acknowledged within
the timeout register's value times 16 cycles is queued to be sent again.
The timeout is checked by a scan of all segments that takes 256 cycles plus
one cycle for each segment reported sent during the scan, so a
retransmission is queued between the timeout and 600 cycles after it. A
segment is never queued twice at once. The retry field of its header counts
the earlier sends, and the retransmit counter counts each send with a retry
above 0 when it is commanded, so a segment acknowledged after its timeout but
before it is sent again is not counted.

7. Refault port
===============

7.1 Ports
---------

The refault port is on the north edge, on ``clk_core``.

========================  ===  =====================================================
Port                      Dir  Function
========================  ===  =====================================================
``refault_q_valid``       in   query valid
``refault_q_page[29:0]``  in   page number
``refault_q_ready``       out  query accepted when high with ``refault_q_valid``
``refault_r_valid``       out  answer valid, one cycle for each query
``refault_r_hit``         out  the page has a frame in the engine
``refault_r_lane[1:0]``   out  lane of the frame
``refault_r_row[7:0]``    out  first ring row of the frame
``refault_r_rows[6:0]``   out  rows of the frame; 0 while the frame is being written
``refault_r_tag[5:0]``    out  frame tag, the handle for the release
``refault_u_valid``       in   release valid
``refault_u_tag[5:0]``    in   tag to release
``refault_u_ready``       out  release accepted when high with ``refault_u_valid``
========================  ===  =====================================================

7.2 Answers
-----------

Each accepted query gets exactly one answer, in query order, with
``refault_r_valid`` high for one cycle. Without contention the answer is
sampled high at most 7 rising edges after the edge at which the query was
accepted; the engine has no contention on this path, so the bound always
holds. The answer depends on the newest frame of the page that still
matches, as the table below states, with frames of one page ordered as in
section 5.3; of two frames that are both being written, the one bound later
is the newer. A frame matches from its binding until its release, except
that once a frame is acknowledged, every older frame of the same page stops
matching.

===================================  ===  ====  ===  ====  ===  ===
Newest matching frame                hit  lane  row  rows  tag  pin
===================================  ===  ====  ===  ====  ===  ===
none                                 0    0     0    0     0    no
being written (bound, not complete)  1    yes   0    0     yes  no
complete, acknowledged or not        1    yes   yes  yes   yes  yes
===================================  ===  ====  ===  ====  ===  ===

While ``refault_r_valid`` is low the answer fields hold the last answer, and
they are 0 after a core reset. A hit with ``refault_r_rows`` of 0 means that
the frame is still being written and the host should query again. A hit with rows pins the frame: its
ring rows and tag stay as they are until every pin has been released. A query
accepted 8 or more cycles after both first beats of a page were accepted,
with a tag and a lane free for the page, sees the page's new frame, whatever
pairs wait ahead of those beats. For a query accepted earlier the order is
free.

7.3 Query backpressure
----------------------

``refault_q_ready`` is driven from a register. It is low while the number of
pins outstanding plus the number of queries accepted and not yet answered is
63 or more, so that no tag ever holds more than 63 pins. The register is
loaded with the count as it stands after the edge, including a query
accepted at that edge.

7.4 Release
-----------

A release names a tag and removes one of its pins. ``refault_u_ready`` is
high whenever the core domain is out of reset. A release of a tag that has no
pin is ignored and counted as a bad release. A pin and a release of the same
tag that take effect in the same cycle cancel, and the count is unchanged.
A pin also holds every later frame of its lane (section 7.5), so a pin held
long enough can stop both streams until it is released: the frames behind it
keep their tags and ring rows, and a page waits when no tag or no lane with 66
free rows is left (section 3.3).

7.5 Frame release
-----------------

A frame is released when it is acknowledged, has no pin, has no send that
has not yet passed the merge chain, and every frame bound before it in its lane has been
released. Its ring rows then become free, its CAM entry is cleared, and its
tag returns to the free list. A tag is not bound again until at least three
cycles after its return.
Once every send of the frame has passed the merge chain, the release follows
within 16 cycles the last of these events: the acceptance of the frame's last
acknowledgment, the acceptance of the release of its last pin, and the release
of the frames bound before it in its lane. A binding, an abort that waits for
removal (section 7.6) and a query of the frame's page that is being answered
each come before the release, which then waits until none is left. A query
accepted after the release misses the frame.

7.6 Abort
---------

The frame of an aborted page is removed when the lane has discarded the
page's beats and moved its write pointer back to the frame's start row. Its
CAM entry is cleared at once, its tag returns to the free list, and all 66
ring rows reserved for it become free again, so that any number of aborts
leave the lane usable. Between the pairing error and that point, a query for
the page answers "being written".
When no other aborted frame waits for removal, the removal follows within 27
cycles after both beats of the error pair are accepted, unless a pair ahead
of it waits for a tag or a lane (section 3.3). Aborted frames that wait
together are removed one at a time, at most one every other cycle, in
rotating tag order, and a binding comes before each. A query accepted after the removal misses the
frame.

7.7 Requests that meet
----------------------

The outcome of each case in which two requests meet on one frame, tag or
resource is stated below.

================================================  ===============================================================
Case                                              Outcome
================================================  ===============================================================
Refault and frame release in the same cycle       the pin wins; the answer is a hit with rows and the frame stays
Refault in the cycle of the frame's last ack      a hit with rows; the frame stays acknowledged and pinned, and
                                                  the release of its last pin frees it
Refault of a frame freed before it is resolved    the frame is masked by the tag's current state; an older
                                                  frame of the page that still matches answers, else a miss
Refault of a frame whose record is being written  the frame answers "being written" until its record is
                                                  written; it is complete only from that write
Pin and release of one tag in the same cycle      they cancel
Release with no pin                               ignored, counted
Acknowledgment and timeout of one segment         the acknowledgment wins if it arrives first; a retransmission
                                                  already queued is still sent, and its acknowledgment is a
                                                  repeat, dropped without a count, while the frame is held,
                                                  and stale after the frame's release
Late acknowledgment while a retransmission waits  the segment is acknowledged; the frame is not released until
                                                  the waiting send has passed the merge chain
Two frames of one page                            older is the one whose last pair was accepted first (section
                                                  5.3); the newer is not sent before the older is acknowledged
                                                  with no send outstanding; a query answers from the newer; once
                                                  the newer is acknowledged, the older no longer matches
Tag reuse                                         a tag is bound again at least three cycles after its release;
                                                  a query resolved on the old frame never returns the new one
Abort after a pairing error                       the frame is removed as in section 7.6; beats are dropped as in
                                                  section 3.2
Ring row write and ring row read in one cycle     the packer's row write wins; reads take the other cycles
Two lanes ready to send on the merge chain        segments are never interleaved; each hop alternates between its
                                                  own lane and the traffic from the west at segment boundaries
Binding and query for the same page               order free for 8 cycles (section 7.2)
================================================  ===============================================================

8. Resets
=========

8.1 Minimum length and clocks
-----------------------------

Both clocks run while either reset is asserted. Each reset pin must stay low
for at least 64 cycles of ``clk_core`` and 64 cycles of ``clk_tx``. That
covers the two-stage synchronizers of both domains, the partition reset
registers, the crossing of each reset into the other domain for the two-clock
FIFOs, and the pipelines of each domain.

After a reset pin is released, it must stay high for at least 64 cycles of
each clock before it is asserted again.

Each ready output is low at every edge at which the logic behind its port is
in reset. It falls within 4 cycles of its own clock after its own domain's
reset pin falls (``ack_tready`` within 8 ``clk_tx`` cycles after
``rst_core_n`` falls), and rises within 12 cycles of its own clock after the
last of the resets that hold its logic is released. No transfer is accepted at an edge at
which the logic behind the port is in reset. A transfer offered at the first
edge at which the ready output is high again is accepted.

8.2 Core reset alone
--------------------

A core reset clears every frame, tag, pin, credit, counter and configuration
register. Every pin taken before the reset is void: the host discards the
answers that it holds and releases none of them. ``evict_tready``, ``shadow_tready``, ``refault_q_ready`` and
``refault_u_ready`` are low, and no answer is given for a query that was
accepted before the reset and not yet answered. Both two-clock FIFOs are
reset on both sides, so ``ack_tready`` is low too, and acknowledgments in the
FIFO are lost. The transport output is not reset: a beat already offered on
``tx_tvalid`` stays offered until it is taken, and if a segment packet was in
progress, the engine then ends it as an aborted packet (section 5.2): zero
beats in place of the rows that it has not offered, then the abort marker.
The transport side learns of the core reset about 6 ``clk_tx`` cycles after
the pin falls, and rows offered in that window are still rows of the packet;
the zero beats stand for the rows after them. A further core reset while the
zero beats or the marker are still to be sent changes neither: the packet
ends with its marker on beat *N* + 2, and no second marker follows. After
the marker ``tx_tvalid`` stays low until the core domain is out of reset and
has a packet to send. After the release, no segment is sent until a configuration
write supplies a session number (section 6.3).

8.3 Transport reset alone
-------------------------

A transport reset clears the transport output and both two-clock FIFOs on both
sides. ``tx_tvalid`` is low and ``ack_tready`` is low during the reset. A
packet in progress on the egress is cut without a ``tx_tlast``, and the
transport receiver is taken to be reset with it. This holds for an aborted
packet whose zero beats or marker are still to be sent too: they are not
sent, and no marker follows the reset. Frames, tags, pins and
configuration in the core domain are kept. Segments held in the egress FIFO
or in the framer are lost and count as sent, so they are sent again on
timeout. Rows of a segment that reach the framer after the reset without the
segment's first row are dropped and reported sent, and the first packet after
the reset starts with a header beat. A segment whose first row reaches the
framer during the reset waits, and holds back the merge chain, until the
FIFO is out of reset. The ingress and refault ports keep working during a
transport reset.
``tx_tvalid`` falls within 5 ``clk_tx`` cycles after ``rst_tx_n`` falls.

8.4 Both resets
---------------

With both resets asserted the whole engine is reset. The outputs are as in
sections 8.2 and 8.3, except that ``tx_tvalid`` is low.

9. Rates and figures
====================

With ``LANE_BITS`` at 128 each lane takes 128 bits of page and 128 bits of
shadow in each cycle, so a lane takes a page in 256 cycles and the four lanes
together take one page every 64 cycles. The page rate holds for pages with at
most half their lines changed, with four TIDs interleaved beat by beat, the
transport taking a beat in every ``clk_tx`` cycle, and each segment
acknowledged 500 ns after its last beat leaves the egress. A page with half
its lines fully changed makes a 34-row frame of two segments, or 36 beats on
the egress, against 47.4 ns per page. At the line rate of a 400 Gb/s port
those 36 beats take 46.1 ns. The refault answer follows its query by at most 7
cycles.

The testbench prints three figures. ``page_cycles`` is the mean number of
cycles per page in steady state under the load above. ``lane_bits`` is
``LANE_BITS``. ``refault_cycles`` is the largest number of rising edges from a
query's acceptance to the edge at which its answer is first sampled, without
contention.

10. Partition ports
===================

10.1 Common rules
-----------------

The lane and the tracker are hardened partitions on ``clk_core`` (port
``clk``). Each takes ``reset`` and ``reset_early`` from the top's core reset
synchronizer through a register beside its pins in the top and one register
stage of its own, so it leaves reset two cycles after the top's logic, and holds them inactive
while ``test_mode`` is high. Each carries its own scan ports. Every partition
output is driven from a register and every input goes to a register, except
``eg_ready``, which enables the lane's egress output register and steps its
output queue through a few gates. Interfaces
without backpressure carry one-cycle pulses and are flow-controlled by
credits, so the top can add pipeline registers on them.

10.2 Lane
---------

The lane's ports are listed below, grouped by interface.

==========================  ======  ================================================================
Port                        Dir     Function
==========================  ======  ================================================================
``in_valid``                in      one beat pair, or an abort token, enters the ingress FIFO
``in_first``                in      first pair of a page; qualifies the three fields below
``in_tag[5:0]``             in      frame tag
``in_seq[7:0]``             in      frame sequence number
``in_page_number[29:0]``    in      page number
``in_last``                 in      last pair of a page
``in_abort``                in      abort token: the page in progress is aborted
``in_page[511:0]``          in      eviction beat
``in_shadow[511:0]``        in      shadow beat
``in_credit``               out     one ingress FIFO entry freed (4 entries, 4 credits at reset)
``fe_valid``                out     frame end report
``fe_abort``                out     the report is of an aborted page; rows are 0
``fe_tag[5:0]``             out     frame tag
``fe_start_row[7:0]``       out     first ring row of the frame
``fe_rows[6:0]``            out     rows of the frame, 2 to 66
``sc_valid``                in      send command
``sc_row[7:0]``             in      first ring row of the segment
``sc_rows[4:0]``            in      rows of the segment, 1 to 17
``sc_info[31:0]``           in      send information, passed beside every row of the segment
``sc_credit``               out     one command taken from the queue (2 entries, 2 credits at reset)
``eg_valid``, ``eg_ready``  out/in  row handshake with the merge chain hop
``eg_first``, ``eg_last``   out     first and last row of a segment
``eg_info[31:0]``           out     send information of the segment
``eg_data[511:0]``          out     ring row
==========================  ======  ================================================================

The send information holds, from the least significant bit, the tag (6
bits), seq (8), segment (2), segment rows (5), frame rows (7) and retry (4).
``LANE_BITS`` is 64 or 128. The comparison is made as a pair enters the
ingress FIFO, which then holds the page beat and its eight word-changed flags.
Pages run back to back in a lane: the lane takes the next page's first pair
as soon as the previous page's last pair has entered its FIFO. ``in_credit``
pulses when the slicer frees an entry, and ``sc_credit`` when a command moves
from the queue into the reader. The frame's
start row is the lane's write pointer when the page's first slice reaches the
packer; the packer reserves the two header rows there and writes them at the
page's end. An abort token follows at least the page's first pair, and its fields
are ignored. It makes the lane discard the rest of the page and move its
write pointer back to the frame's start row, then report ``fe_abort`` with the
tag and start row and 0 rows. ``fe_valid`` of a complete frame is set at the
edge that writes its header row, after all its other rows. The ring has one port: a row waiting in the packer wins it, and
the reader takes the other cycles, at least 0.742 row per cycle with fully
changed pages at either width.
``in_first`` and ``in_last`` are low with an abort token.
The write pointer is row 0 after a core reset.

10.3 Tracker
------------

The tracker's ports are listed below, grouped by interface.

==========================================================  ===  ==================================================
Port                                                        Dir  Function
==========================================================  ===  ==================================================
``tag_valid``, ``tag_id[5:0]``, ``tag_seq[7:0]``            out  a free tag and its next sequence number to the
                                                                 binding logic's tag queue (4 entries, 4 credits)
``tag_credit``                                              in   one tag taken from the queue
``bind_valid``, ``bind_tag``, ``bind_lane``,                in   a page bound to a tag and a lane
``bind_page_number``
``fe_valid[3:0]`` and fields for each lane                  in   frame end reports of the four lanes
``sc_valid[3:0]``, ``sc_row``, ``sc_rows``, ``sc_info``     out  send command to one lane
``sc_credit[3:0]``                                          in   lane command credits
``sd_valid``, ``sd_tag``, ``sd_segment``                    in   a segment's last row passed the merge chain
``ack_valid``, ``ack_tag``, ``ack_segment``, ``ack_seq``    in   an acknowledgment whose session matched
``rel_valid``, ``rel_lane``, ``rel_rows``                   out  a frame released; its rows are free
``cfg_timeout[15:0]``, ``cfg_send_enable``                  in   timeout register and session valid
``rq_valid``, ``rq_page_number``                            in   refault query from the pin register
``ra_valid``, ``ra_hit``, ``ra_lane``, ``ra_row``,          out  answer, in query order, 3 cycles after
``ra_rows``, ``ra_tag``                                          ``rq_valid`` is sampled
``ru_valid``, ``ru_tag``                                    in   release of one pin
``pin_total[6:0]``                                          out  pins outstanding
``count_stale_acks``, ``count_bad_releases``,               out  event counters
``count_retransmits``
==========================================================  ===  ==================================================

The top returns ring credits to a lane as follows: a binding takes 66 rows,
a frame end report returns 66 minus the frame's rows, an abort report returns
66, and a release returns the frame's rows.
