.. ============================================================================
.. clock_tree.rst
.. Insertion delay of the clk_core tree and its repair
.. ============================================================================

=========================================
Clock Tree of clk_core: Insertion Delay
=========================================

On run 9's extracted final layout, the clk_core tree reaches its 151 port
registers after 579.2 ps on average at SS (593.4 ps in run 6, Run 6: Second
Pass to GDS, section 3). An ungated tree of this size on this die comes to
about 330 ps. The difference is not spent in wires. It is made of the delay
buffers that the tree builder adds to every ungated and singly gated sink to
match the latest sinks, which sit behind two clock gates in series. The fix
makes that gated path faster, and every padded path shrinks with it.

Unless stated otherwise, the figures are at SS and come from the skew and
insertion script on a stage database with placement parasitics. The run 9
rows are run 9's own databases. Each trial rebuilt the tree and repair
stages from run 9's placement in a stage folder of its own, with run 9's
stage scripts apart from the change named, on one thread for the tree and
two for repair.

1 Tree of run 9
===============

The tree builder splits clk_core into a gate tree and a register tree. The
gate tree carries the 18 clock gates on clk_core itself, namely the two
engine gates, eight context source gates and eight buffer bank gates. Behind
each engine gate, the engine clock is split again into a tree for its 16
packer word gates and two slot gates and a tree for its 841 registers, and
every gate drives a tree of its own. After the trees are built, the
latencies are balanced::

   [INFO CTS-0098] Clock net "clk_core_regs"
   [INFO CTS-0099]  Sinks 6437
   [INFO CTS-0100]  Leaf buffers 722
   [INFO CTS-0102]  Path depth 6 - 7
   ...
   [INFO CTS-0033] Balancing latency for clock clk_core
   [INFO CTS-0036]  inserted 49 delay buffers

The register domains of run 9's final database, with the extracted
parasitics of its ECO stage, are given below. The stages are the buffers and
gates from the port to the leaf driver, and the mean is the arrival at the
leaf driver's output. The buffer bank gates clock only SRAMs.

========================  =====  ======  =============  =========
domain                    flops  stages  delay buffers  mean (ps)
========================  =====  ======  =============  =========
ungated                   5,818  17      9              581.8
engine gate               1,682  10-11   1              553.3
context source gate       1,040  16-17   9-11           590.0
engine gate, packer gate  1,024  10-12   0-2            546.2
engine gate, slot gates   512    11      0              552.1
========================  =====  ======  =============  =========

2 Where the insertion goes
==========================

The path to a port register on the same database starts with nine BUFx12
delay buffers in series::

   Fanout    Cap   Slew  Delay   Time   Description
        2   17.7  145.7   54.7   54.7 ^ clk_core (in)
        1    2.1   18.5   49.6  104.3 ^ delaybuf_40_clk_core/Y (BUFx12_ASAP7_75t_L)
        1    2.2   11.5   26.9  131.2 ^ delaybuf_41_clk_core/Y (BUFx12_ASAP7_75t_L)
        ... delaybuf_42 to delaybuf_47, 24.6 to 24.9 ps each ...
        1    2.4   11.7   24.9  304.8 ^ delaybuf_48_clk_core/Y (BUFx12_ASAP7_75t_L)
        1    1.3   10.6   24.3  329.1 ^ clkbuf_regs_0_clk_core/Y (BUFx12_ASAP7_75t_L)
        2   11.2   21.4   28.8  357.9 ^ clkbuf_0_clk_core_regs/Y (BUFx12_ASAP7_75t_L)
        2    7.3   21.1   35.0  392.9 ^ clkbuf_1_0_0_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
        ... levels 2, 3, 5 and 6 of the register tree ...
        9    6.0   18.3   41.2  579.2 ^ clkbuf_leaf_51_clk_core_regs/Y (BUFx8_ASAP7_75t_L)
                  18.4    0.6  579.8 ^ u_ingress.edge_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)

The 579.8 ps of this path divide as follows.

=====================================  ============  ==========
part                                   cells         delay (ps)
=====================================  ============  ==========
clock port, BUFx2 RVT driver, 17.7 fF  --            54.7
delay buffers                          9 BUFx12 L    250.1
root buffers of the register tree      2 BUFx12 L    53.1
register tree levels 1, 2, 3, 5 and 6  5 BUFx8/12 L  180.1
leaf buffer and wire to the flop       1 BUFx8 L     41.8
=====================================  ============  ==========

Without the delay buffers the ungated tree would reach its flops after about
330 ps, in line with the kit's reference of about 300 ps for a 52,000-cell
tree in LVT. The delay buffers follow the latest gated path, which passes
both gates of an engine. Its stages (packer word 0 of engine 0, same
database) are listed below.

====================================================  ==========  ============
stage                                                 delay (ps)  arrival (ps)
====================================================  ==========  ============
port to the gate tree's root input, at the centre     73.8        73.8
gate tree, 3 buffers (L), with wires                  149.0       222.8
engine gate, ICGx1 RVT                                64.3        287.1
engine gate tree, 2 buffers (L)                       84.7        371.8
delay buffer and leaf buffer (L)                      78.7        450.5
packer word gate, ICGx1 RVT                           30.5        481.0
packer word tree, 2 buffers (L), to the leaf outputs  65.5        546.5
====================================================  ==========  ============

The ungated flops ended about 30 ps later than the gated ones they were
balanced to. The engine gate, an ICGx1 RVT cell at 64 ps, is the slowest
stage of the path, and every other clock cell is LVT.

3 Trunk wires
=============

The clock pin is on the south edge at x = 110.0 um, on M5. The routed
lengths of the trunk to the north-east corner of the register tree, on run
9's final database, are listed below in um.

===============================  =====  ====  ====  ========================================================
net                              total  M4    M5    from, to
===============================  =====  ====  ====  ========================================================
clk_core                         116.5  31.8  84.4  pin to delaybuf_40 and the gate tree's root (80.2, 84.5)
delaynet_40 to delaynet_48       84.7   9.4   72.2  delay buffers (111.6, 8.6) to (124.4, 75.9)
clknet_0_clk_core_regs           70.4   70.2  --    root (125.6, 85.3)
clknet_1_1_0_clk_core_regs       46.5   39.5  6.6   level 1 (160.7, 85.3)
clknet_2_3_0_clk_core_regs       54.9   26.5  27.0  level 2 (194.6, 92.1)
clknet_3_7_0_clk_core_regs       51.9   27.0  24.4  level 3 (208.1, 119.1)
clknet_5_31_0_clk_core_regs      25.2   14.1  11.0  level 5 (224.0, 143.4)
clknet_6_63__leaf_clk_core_regs  76.4   47.6  24.5  level 6 (237.2, 154.4)
clknet_leaf_392_clk_core_regs    8.4    0.1   --    leaf (245.4, 166.9), 6.4 on M2
===============================  =====  ====  ====  ========================================================

The delay buffers stand about 8.5 um apart along one M5 run from the pin
towards the register root, each loaded by 2 to 3 fF. The trunk is made of
padding, not of repeaters.

4 Trials
========

The clk_core figures of each trial's tree stage are listed below, in ps.
Trial A reproduced run 9's tree stage exactly (78,050 cells, WNS -446.2 ps,
FF hold -370.0 ps).

=====  ======================================  =======  =============  ==============  ============
trial  change from run 9                       delay    registers      port registers  macros
                                               buffers  mean / skew    mean / skew     mean / skew
=====  ======================================  =======  =============  ==============  ============
A      none                                    49       608.6 / 99.4   618.0 / 21.9    613.8 / 63.4
B      SLVT tree buffers                       49       531.7 / 81.5   533.0 / 14.9    537.0 / 39.7
C      every clock gate ICGx2 SLVT             35       523.8 / 90.7   527.6 / 21.9    532.4 / 39.7
D      B and C                                 34       456.1 / 75.8   454.3 / 14.9    460.7 / 38.9
E      D, BUFx16f SLVT at the clock pin        61       457.7 / 103.8  460.7 / 14.9    470.7 / 33.6
F      D, gate clusters of 10 and 100 um       51       498.0 / 66.9   506.2 / 14.9    502.8 / 56.6
G      D, gate clusters of 20 and 250 um       --       --             --              --
H      D, clock gates ICGx4 SLVT               33       453.1 / 73.7   454.3 / 14.9    462.6 / 32.0
I      D, -balance_levels                      34       456.1 / 75.8   454.3 / 14.9    460.7 / 38.9
J      D, BUFx12 and BUFx16f SLVT on the list  38       441.4 / 56.2   440.3 / 13.3    453.8 / 36.2
K      J, BUFx16f SLVT root buffer             44       438.1 / 60.0   442.2 / 13.3    445.0 / 23.5
=====  ======================================  =======  =============  ==============  ============

Trial G stopped on an assertion in the tree builder's clustering. A root
buffer at the pin (E) took the port's load but not the wire to the centre,
and the tree builder padded the other branches with more delay buffers, so
it gained nothing. Larger gate clusters (F) made the gate tree's leaf nets
slower, and -balance_levels (I) changed nothing. With BUFx16f as the leaf
buffer (J), the register tree has 332 leaf buffers and a depth of 5 to 6,
against 722 and 6 to 7, and its skew falls from 75.8 to 56.2 ps.

5 Fix and repair
================

The tree stage now swaps the 54 clock gates to ICGx2_ASAP7_75t_SL before the
trees are built, and builds them from SLVT buffers, with BUFx12 as the root
buffer and BUFx4, BUFx8, BUFx12 and BUFx16f on the list (trial J). The gates
keep their function and pins. Repair was run on trials D and J, and the run
9 column is that of run 9's repair stage. The FF rows come from the same
script at FF on the repair databases.

===============================  ============  ============  ============
figure                           run 9         trial D       trial J
===============================  ============  ============  ============
port registers, mean at SS (ps)  618.0         454.3         440.3
port registers, skew at SS (ps)  21.9          14.9          13.3
registers, skew at SS (ps)       99.4          75.8          56.2
macros, mean / skew at SS (ps)   613.8 / 63.4  460.7 / 38.9  453.8 / 36.2
port registers, mean at FF (ps)  348.2         --            273.7
registers, skew at FF (ps)       69.9          --            44.5
delay buffers                    49            34            38
setup endpoints before repair    396           339           317
hold endpoints before repair     2,842         2,270         2,163
hold buffers                     5,842         4,458         4,113
clk_core WNS / TNS at SS (ps)    +18.4 / 0     +21.2 / 0     +22.7 / 0
clk_core hold at FF (ps)         +13.4         +14.2         +12.6
clk_egress WNS at SS (ps)        +57.4         +60.1         +60.6
cells after repair               84,023        82,562        81,703
SLVT share                       12.2 %        14.4 %        13.9 %
===============================  ============  ============  ============

The tree stage as now written, rerun with its repair stage on run 9's
placement, gave trial J's figures exactly (77,467 cells after the tree,
81,703 after repair). Run 9's setup repair ended with one endpoint short of
its margin (the enable of buffer bank gate 6), and both trials ended with
none. Repair does
not change the trees, so the insertion figures are those of the tree stage.

6 Unchecked
===========

Run 9's constraints, from before the egress reset change of commit a488990,
were used for the trials' repair stages. The present constraints, applied to
run 9's netlist, time the old core reset path to m_axis_tvalid as a 1 ps
crossing (-1,055.7 ps in trial D), which no repair can meet. The new netlist
has no such path, so the next full run's figures will differ from these.

The scan hold stage, routing and extraction were not run on the trials, so
every trial figure uses placement parasitics. Run 9's port registers went
from 618.0 ps on these estimates to 579.2 ps on the extracted route, and a
similar change is expected. The TT arrivals of the trials, the FF arrivals
of trial D, the power of the SLVT clock cells, and the gate-level simulation and equivalence of a
netlist with ICGx2 SLVT gates were not checked. The latest gated path still
sets the insertion, and feeding the engine gates from the root without the
gate tree, or moving them, was not tried.
