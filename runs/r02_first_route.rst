.. ============================================================================
.. r02_first_route.rst    first routed layout and its timing
.. ============================================================================

============================
r02: first route to GDS
============================

The second RTL round (commit aa5221b, 79,557 synthesized cells) went through
the whole flow to GDS on 6 threads in about ten minutes: scan chains stitched
after global placement, the designed clock trunk, global and detailed routing
on M1 to M7, fill and the GDS merge. The sign-off command's slack, electrical
and clocks checks were then run on it with extracted parasitics.

The run gave the figures below.

=================================  ============================================
Item                               Value
=================================  ============================================
Cells after routing                98,170 (14,129 repair buffers)
Setup, every mode and corner       met
Hold                               -0.4 ps, one endpoint, shift at FF
Router markers                     3, M4 spacing at SRAM pins
Static IR drop (flow's estimate)   1.11% VDD, 0.82% VSS
=================================  ============================================

Setup closed after routing although synthesis had estimated -157 ps, because
timing repair sized and buffered the long paths, at the cost of about 14,000
buffers. The one hold miss is an input-port path with a zero minimum input
delay (``dma_sqe_data[5]`` into the input register), which the flow's last
repair saw as met.

The electrical check also found ``scan_out[13]`` and ``scan_out[14]`` driven
straight from the last flop of their chains, with no buffer at the port. The
three router markers sit where M4 wires reach the pins of the bottom SRAM of a
group.
