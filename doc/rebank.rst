.. ============================================================================
.. rebank.rst
.. Rebank record of the payload buffers
.. ============================================================================

===================================
Bilene-BSR Payload Buffer Rebank
===================================

The memory release that Bilene-BSR is closed on withdraws the 256x128 shape,
which the first plan drew for the eight payload buffers. Each buffer is
rebanked on the released 256x64 shape at the same capacity and the same
latency, and the withdrawn views are removed from the kit that the flow reads.

1 Organization
==============

Each payload buffer is built from two ``fakeram_256x64`` macros, as below.

==============  ========================  ========================
property        withdrawn shape           rebanked buffer
==============  ========================  ========================
macros          1 x fakeram_256x128       2 x fakeram_256x64
lines           256                       256
line width      16 bytes                  16 bytes (8 per bank)
capacity        4 KB                      4 KB
read latency    1 cycle                   1 cycle
ports           1 read or write a cycle   1 read or write a cycle
==============  ========================  ========================

Bank 0 holds bytes 0 to 7 and bank 1 bytes 8 to 15 of every line. The two
banks share address, chip enable, write enable and clock gate, so a buffer
behaves exactly as one 256 x 128 memory, and the arbiter, the forwarding path
and the read muxes see no difference. The rebank adds 8 macros (16 in place of
8) and a second pin channel edge per buffer. The two banks of a buffer are
placed as a mirrored pair whose pin edges face one shared channel.

2 Removal of the withdrawn views
================================

The flow never reads the installed platform directly. At build time it copies
the ASAP7 platform into the build folder and deletes every view of
``fakeram_256x128`` from the copy (LEF, Liberty, Verilog and GDS where
present). Synthesis, floorplan, placement and every later stage read only the
copy, so an instance of the withdrawn shape cannot be linked.

3 Checks
========

A project check searches the synthesized netlist and the placed database for
any instance or master named ``fakeram_256x128``, and fails if it finds one or
if the file that it must read is missing. It runs in CI on every landing, on
the netlist and on the placed design, and is shown to fail on a small netlist
under tests/cases/ that instantiates the withdrawn shape. The results are in
the run table in runs/.
