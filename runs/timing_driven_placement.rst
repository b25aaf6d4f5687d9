Timing-driven global placement
==============================

Timing-driven global placement stops at its first timing iteration with an assertion inside
OpenSTA, called from the resizer's rebuffering::

   stl_vector.h:1130: ... [with _Tp = sta::Delay ...]: Assertion '__n < this->size()' failed.
   Signal 6 received
    6# sta::RequiredCmp::requiredsSave(sta::Vertex*, sta::StaState const*)
   10# rsz::Rebuffer::fullyRebuffer(sta::Pin*)
   11# rsz::Resizer::findResizeSlacks(bool)

This was seen on an earlier netlist of the same top, before the full-size RTL was in, and
has not been retried on the full-size netlist. We tried it with both corners and with the slow corner alone, and with
``-keep_resize_below_overflow 0``. All three stopped the same way. With an SDC that only
creates ``clk_core`` the same placement runs to the end, so something in
``constraints/bolus_chip.sdc`` sets it off (candidates: generated clocks on output ports,
``set_disable_timing`` on the test clock multiplexers, ``-ignore_clock_latency`` bounds).
We have not narrowed it down further.

Fix for now: ``flow/global_place.tcl`` places by wire length only. Timing repair follows
in later stages.

.. list-table::
   :header-rows: 1

   * - variant
     - result
   * - ``-timing_driven``, slow and fast corners
     - abort (signal 6)
   * - ``-timing_driven``, slow corner only
     - abort (signal 6)
   * - ``-timing_driven -keep_resize_below_overflow 0``
     - abort (signal 6)
   * - ``-timing_driven``, SDC with ``clk_core`` only
     - completes
   * - wire length only, full SDC
     - completes
