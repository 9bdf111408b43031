.. ---------------------------------------------------------------------------
.. design_review.rst
.. Faults found in the plan and their fixes
.. ---------------------------------------------------------------------------

=============================
Lympstone-WBE design review
=============================

1. Scope
========

The architecture plan was reviewed twice before any RTL was written, by
reviewers who had only the requirements and the plan. The first review is
recorded in "Lympstone-WBE design review of the architecture plan" (findings
DR-1 to DR-19). The second review worked six further cases through the plan
(R2-1 to R2-6). Each finding below gives the failing case in short, its
severity, the fix in this specification, and the test or run that shows the
fix. A fix is closed only when its test or run has passed; section 4 gives
the state of each.

2. First review
===============

The findings of the first review are listed below. Tests are runs of the
top-level testbench (``+test=NAME``); runs are flow or sign-off runs.

=====  =======================================  ========  ===================================================  ==========================================
Id     Failing case                             Severity  Fix                                                  Test or run
=====  =======================================  ========  ===================================================  ==========================================
DR-1   A refault during a page's fill misses    serious   Tag taken at binding; a filling frame answers hit    ``refault``: queries during and after fill
       or returns another frame's rows                    with rows 0 (interface 7.2)
DR-2   One pin flag loses a second holder's     serious   6-bit pin count per tag; ``refault_q_ready`` falls   ``refault``: two pins, staggered releases,
       pin                                                at 63 pins (interface 7.3, 7.4)                      release with no pin, pin and release in one
                                                                                                               cycle
DR-3   The merge chain interleaves two          serious   A hop holds its other input until the segment's      ``egress``: all four lanes send at once
       segments                                           last row; header fields travel with the first row
DR-4   Binding at a page boundary stalls the    serious   Pages back to back in a lane; row credits at the     ``workload`` (page rate), ``ring_full``
       stream or overruns the ring                        top (interface 10.3)
DR-5   Egress reads stall the packer            serious   A waiting packer row wins the ring port              ``workload`` with segment reads and
                                                                                                               retransmits
DR-6   A reset of one domain corrupts the       serious   Each two-clock FIFO is reset as one unit on both     ``reset_core``, ``reset_tx``,
       two-clock FIFOs                                    sides (interface 8)                                  ``reset_both``
DR-7   A page dropped for a pairing error       serious   Abort token through the lane; tag, CAM entry and     ``errors``: each kind of pairing error,
       leaks its tag and rows                             66 rows returned (interface 3.2, 7.6)                four aborts in one lane
DR-8   A registered ready accepts a transfer    serious   Ready registers take the early reset, one cycle      ``reset_core``, ``reset_tx``: reset in each
       on the first edge in reset                         ahead of the logic (interface 8.1)                   phase of a transfer
DR-9   Nine 64x64 macros do not fit in one      serious   Two facing stacks of five and four at the            top floorplan of revisions A and B
       stack on the east edge                             north-east                                           (``make top-floorplan REV=a|b``)
DR-10  Choosing the newest of 64 CAM matches    serious   64 x 64 order matrix written at insertion            tracker placed timing at the slow corner;
       by age compares misses the cycle                                                                        ``refault`` with two frames of one page
DR-11  A stale acknowledgment after a           lesser    Acknowledgments carry the sequence number            ``retransmit``: wrong sequence number
       retransmit frees a reused tag
DR-12  A tag freed and reused between compare   lesser    Three cycles before a freed tag is bound again       pipeline model (``make model``)
       and resolve passes the state mask
DR-13  Record port contention delays the        lesser    The refault read has fixed priority                  ``refault``: latency under load
       refault answer
DR-14  The ring holds frames only about         lesser    The page rate is stated for a 500 ns                 ``workload``
       0.95 us                                            acknowledgment round trip (interface 9)
DR-15  Bands lose their spare tracks in         lesser    Bands sized with 10% spare tracks in revision A      top global route of revision B
       revision B
DR-16  No grid named for the top's own cells    lesser    Top grid of M1 rails, M5 and M6 straps, M7, M8, M9   top power grid and IR drop runs
       and macros                                         (plan, section 7)
DR-17  Send time stamped at scheduling          lesser    Stamped when the segment's last row passes the       ``retransmit``: ``tx_tready`` held low past
       retransmits segments that never left               merge chain (interface 6.5)                          the timeout
DR-18  The page rate is not the line rate       lesser    The page rate is stated at the interface rate; the   none needed; figures in interface 9
                                                          line-rate figure is listed
DR-19  A retransmitted older frame of a page    lesser    A frame waits for every older frame of its page      ``refault`` and ``retransmit`` with two
       arrives after a newer one                          (interface 5.3)                                      frames of one page
=====  =======================================  ========  ===================================================  ==========================================

3. Second review
================

The cases of the second review are listed below. Each held for the plan as
written.

=====  =======================================  ========  ===================================================  ==========================================
Id     Failing case                             Severity  Fix                                                  Test or run
=====  =======================================  ========  ===================================================  ==========================================
R2-1   A late acknowledgment frees rows that a  serious   Sends outstanding are counted per tag; no release    ``retransmit``: late acknowledgment while a
       waiting retransmission has still to                and no newer frame of the page is sent until the     retransmission is held
       read                                               count is zero (interface 5.3, 7.5)
R2-2   A refault returns an old frame after     serious   Once a frame is acknowledged, older frames of its    ``refault``: newer frame freed while the
       the page's newer frame was freed                   page stop matching (interface 7.2)                   older one is pinned
R2-3   Aborted pages never return their row     serious   The abort report returns all 66 rows (interface      ``errors``: four aborts in one lane
       credits; a lane is lost after three                7.6, 10.3)
R2-4   Disabling a lane hangs the ingress with  serious   The lane enable is removed; no requirement asks for  none needed; the register does not exist
       four pages interleaved                             it (interface 6.3)
R2-5   A reset of one domain cuts an egress     serious   Core reset: the output ends a cut packet with an     ``reset_core``, ``reset_tx``
       packet and joins it to the next                    abort marker; transport reset: the framer drops
                                                          rows until a segment's first row (interface 8.2,
                                                          8.3)
R2-6   After a core reset an old                serious   A session number in every frame and                  ``reset_core``: old acknowledgments after
       acknowledgment frees a new frame                   acknowledgment; nothing is sent after a core reset   the reset
                                                          until a session is configured (interface 6.3)
=====  =======================================  ========  ===================================================  ==========================================

4. State
========

The state of each fix is given in the table below, with the run that shows
it. A fix whose test or run has not yet passed is open. The testbench runs
named here all passed in the sign-off command's bench check at commit
b69b705 (``signoff run signoff/wbe_top.toml --only design,bench``).

===========  ======  ================================================================
Finding      State   Evidence
===========  ======  ================================================================
DR-1         closed  ``refault``
DR-2         closed  ``refault``
DR-3         closed  ``egress``
DR-4         closed  ``workload`` (64.00 cycles a page), ``ring_full``
DR-5         closed  ``workload``
DR-6         closed  ``reset_core``, ``reset_tx``, ``reset_both``
DR-7         closed  ``errors``
DR-8         closed  ``reset_core``, ``reset_tx``
DR-9         closed  top floorplans of both revisions (``runs/placement_top_regions.rst``)
DR-10        closed  tracker routed at +35.3 ps setup at the slow corner
                     (``runs/signoff/wbe_tracker_a_run1.txt``); ``refault``
DR-11        closed  ``retransmit``
DR-12        closed  refault pipeline model (``murphi/README.rst``); the model passes
                     with a hold of 0, so the three cycles are margin
DR-13        closed  ``refault`` (6 cycles under load)
DR-14        closed  ``workload``
DR-15        closed  revision B keeps revision A's south band (42.12 um) and routes with no router violation (route-2 to route-11); the slew misses of its earlier runs, on nets that the router leads round under the lanes' pin rows, are closed by the ECO stage's driver-side buffers; top B run 4 on route-11 (make signoff of commit 5cebd35): SIGNOFF PASS (``runs/top_closure.rst``, sections 3, 5, 7, 12, 15 and 16)
DR-16        closed  the top's grid is derived from the current of each region (plan, section 8); top sign-off runs of the release run: 1.83% (revision A, run 4) and 1.76% (revision B, run 2) on VSS against the top's 2.0%
DR-17        closed  ``retransmit``
DR-18        closed  no test needed; figures in the interface specification, section 9
DR-19        closed  ``refault``, ``retransmit``
R2-1         closed  ``retransmit``
R2-2         closed  ``refault``
R2-3         closed  ``errors``
R2-4         closed  no test needed; the register does not exist
R2-5         closed  ``reset_core``, ``reset_tx``
R2-6         closed  ``reset_core``
===========  ======  ================================================================
