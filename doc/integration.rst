.. ---------------------------------------------------------------------------
.. integration.rst
.. Notes for chip integration of the engine
.. ---------------------------------------------------------------------------

==========================================
Lympstone-WBE integration notes
==========================================

1. Deliverables
===============

Each outline revision is delivered as a set of views of the block and of both
partitions, built by ``make handoff`` under ``build/handoff/REV/``. The views
are listed below.

==============  ==========================================================
View            Contents
==============  ==========================================================
GDS             layout of ``wbe_top`` with the partitions merged; the kit's
                memory macros stay as empty cells
LEF             abstract of ``wbe_top``, ``wbe_lane`` and ``wbe_tracker``
Liberty         timing views of each level at the SS, TT and FF corners
Netlist         final netlists of the three levels, with scan chains
SPEF            extracted parasitics of each level at each corner
SDC             the constraints of each level in the functional and scan
                shift modes
==============  ==========================================================

The netlists and the RTL are the same in both revisions; only placement,
clock trees and routing differ.

2. Outline and pins
===================

Revision A is 501.12 x 310.77 um. Revision B is the same frame less a south
strip of 25.11 um (93 rows, 8% of the height), so its die runs from
y = 25.11 um to y = 310.77 um. West, north and east pins and the monitor
keep-out have the same coordinates in both revisions. South pins keep their x
coordinates, order and spacing and move to the new south edge. The thermal and
process monitor's keep-out covers (8.64, 276.45) to (38.64, 306.45) um, for
placement and for routing on M1 to M5.

The top routes on M1 to M7. M8 and M9 carry the power mesh, and the engine
is fed at the chip's bumps on M9, a checkerboard of VDD and VSS on a 21.6 um
pitch whose map stands in ``signoff/wbe_top.bumps_a.toml`` and
``signoff/wbe_top.bumps_b.toml``.

3. Clocks and resets
====================

``clk_core`` runs at 740 ps and ``clk_tx`` at 1,000 ps. The two are
asynchronous, and both must run while either reset is asserted. Each reset
pin must stay low for at least 64 cycles of both clocks, and high for at
least 64 cycles of both clocks before it is asserted again. The scan shift
mode runs both clocks at 10 ns with ``scan_en`` and ``test_mode`` high;
thirteen chains run from ``scan_in[12:0]`` to ``scan_out[12:0]``.

4. Port budgets
===============

Every functional port is registered inside the block. The budgets below
count from the mean clock arrival at the block's port registers.

=====================================  ==========  =========  ==========
Interface                              Edge        Input      Output
=====================================  ==========  =========  ==========
eviction stream (``evict_*``)          west        330 ps     300 ps
refault port (``refault_*``)           north       260 ps     330 ps
shadow stream (``shadow_*``)           south       300 ps     260 ps
transport and acks (``tx_*``,          east        400 ps     450 ps
``ack_*``)
=====================================  ==========  =========  ==========

The eviction and shadow streams and the refault port are on ``clk_core``; the
transport egress and the acknowledgment stream are on ``clk_tx``.

5. Rules for the rest of the system
===================================

The engine relies on the host and the remote node for the following rules,
which the interface specification states in full.

* The host sets a session number by a configuration write after every core
  reset, different from every session whose packets may still be in the
  network, before any frame is sent.
* The host discards the refault answers that it holds across a core reset,
  and releases none of their pins.
* The remote node takes a segment with its tag's current sequence number as
  part of the current frame, the next number as a new frame and any other as
  an old copy. The network must deliver no segment or acknowledgment more
  than 48 us after it was sent.
* The remote node discards a packet that ends with an abort marker.

6. Not delivered
================

The kit's memory macros have no layout in the kit, so the GDS holds them as
empty cells. No metal fill beyond the router's is drawn. The figures of
the kit's memory models come from their abstract timing views and are
estimates.
