First placement
===============

The first full-size netlist through ``make place``: synthesis, floorplan, scan replacement,
grid, global placement by wire length, scan stitching, ``repair_design`` and detailed
placement. No timing repair runs in these stages yet.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - logic cells (no buffers, ties, pads or SRAMs)
     - 77,702
   * - flops
     - 9,413
   * - cell area with scan flops
     - 1,305,722 um2
   * - core at 52%
     - 2,754 um (the pad ring alone allows 3,240 um of die)
   * - die
     - 3,455 um

::

   LOGIC CELLS 77702 (flops 9413)
   OUTLINE cells 1305722 um2, macros 2639461 um2, core at 52% 2754.4 um, die from pads 3240.0 um, die 3455.0 um

The logic is well over the planned 32,000 cells, so the utilization sets the outline and the
die grows from 3,240 to 3,455 um. At the planned size the pad ring would set it.

Placement
---------

::

   [INFO RSZ-0034] Found 693 slew violations.
   [INFO RSZ-0035] Found 1880 fanout violations.
   [INFO RSZ-0036] Found 446 capacitance violations.
   [INFO RSZ-0038] Inserted 11581 buffers in 2564 nets.
   Design area 3994263 um^2 53% utilization.
   RESULT wns -13.015 tns -25699.058 hold 0.086

Four chains of 2,353 and 2,354 flops pass the floorplan check on the legal placement.

The worst path starts at ``u_po_corrector.write_pointer[1]`` and ends at
``u_po_chien_forney.stage_value[27]``. It runs through nets of high fanout that
``repair_design`` splits into strings of ``sg13g2_buf_1``, with single nand3 gates taking
1.5 to 2 ns on their loads. This wants timing repair in the flow and a look at that fanout
in the RTL.

Not checked
-----------

- A global-route estimate of this placement ran for 35 minutes without finishing and was
  stopped. It is now ``make congestion`` and has no result yet, so the channel overflow
  (design review DR-8) is open.
- ``make ci-flow`` fails its constraint checks on this netlist, because the chip's ports are
  all declared ``inout``. STA then asks for input and output delays on every port.
