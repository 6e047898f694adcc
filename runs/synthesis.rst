Synthesis size and ORDER_DEPTH
==============================

The ordering window's depth is the one sizing parameter, and the
specification sets it within 16 to 48 to come nearest the planned 50,000
cells. The whole RTL at commit d8a3c25 was synthesized at the slow corner
with LVT and SLVT cells at each allowed depth (``make synth`` with
``ORDER_DEPTH`` set, 8 threads). Slack is the synthesis estimate with wire
loads and ideal clocks, and rests on the typical-only SRAM views, so it is an
estimate.

.. list-table::
   :header-rows: 1

   * - ORDER_DEPTH
     - Cells (18 macros included)
     - Flops
     - WNS (ps)
     - TNS (ns)
   * - 16
     - 68,570
     - 21,500
     - -41.7
     - -0.27
   * - 32
     - 72,781
     - 22,400
     - +5.8
     - 0.0
   * - 48
     - 77,037
     - 23,300
     - -19.2
     - -0.03

ORDER_DEPTH is set to 16, the nearest to 50,000. The design is still about
37% over the planned size with it set, so the planned size is corrected to
about 68,600 cells after synthesis. The plan's size table undercounts three
things:

- Each 16 window entries cost about 4,200 cells, not 2,800, because the
  38-bit line compare and the serial-number age compare are built per entry.
- The partner store holds eight rows, not five, so that no waiting operand
  pair is dropped to a bank read (see the forwarding rule in the interface
  specification).
- The kit's scan-ready flop has only an inverted output, and about 12,900
  inverters restore the polarity of the registers.

Nothing was padded or cut to reach a number. The cell ceiling in the locked
limits (100,000) still holds.
