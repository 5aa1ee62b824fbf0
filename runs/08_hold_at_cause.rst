Hold at its cause
=================

The layout of commit 4a600f2 carried 7,756 hold cells, a sixth of its cells. They
were counted by the endpoints that they delay (``make hold-report``, with the
script of commit 3d37a4a, on that commit's layout rebuilt in a scratch folder):

=================================== =========== ===========
Endpoint class                      4a600f2     8bbfda9
=================================== =========== ===========
Scan inputs (``SI``)                6,010       1,881
Memory write data (``wd_in``)       1,366       830
Memory address (``addr_in``)        0           5
Register data (``D``)               300         241
Ports and mixed                     80          32
All hold cells                      7,756       2,989
=================================== =========== ===========

Causes
------

Scan inputs. The chains were stitched by location before the tree existed, so a
shift path often ran from one leaf to a later one, and nearly every flop was
padded. Timing the scan inputs after the tree showed two groups (FF, placement
parasitics, 15 ps window): hops between flops on one clock net had 11 to 15 ps
of slack, hops between nets ran down to -27 ps. A hop on one net keeps the
common-path credit of the whole tree, which a hop between nets of equal arrival
loses. The chains are therefore reordered after the tree: each keeps its flops,
visits its clock nets from the latest mean arrival to the earliest, and within a
net goes by distance. Two variants were tried and dropped, since they padded
more: ordering by arrival in 1.5 ps steps across nets (4,221 scan-input cells, no
common-path credit) and by arrival within a net (2,161, longer hops). The chain
head takes ``scan_in`` and is a port register, so it is the flop nearest the
register mean; the first version began with the latest flop, a held word 77 ps
after the mean, and failed sign-off's port skew at SS and TT.

Write data. The held word of each bank is registered beside its memories and
merged through one AND-OR into ``wd_in``, whose hold requirement is 50 ps. The
memories were hung three tree levels above their nearest leaf, which gave leads
of -13 to +78 ps (SS), so some banks needed three hold cells a bit. Now each pair
of memories shares one buffer, fed from the tree net whose timed arrival comes
nearest a 70 ps lead; the south banks reach 53 to 65 ps, the north banks 32 to
63 ps, as the nets near banks 0 and 2 arrive late and a far net costs more in
wire than it gains. Where the lead falls short, the held words' clock gate gets
clock buffers. A first version allowed six, which left 154 cells on the write
data but clocked the held words of the north banks 78.5 ps after the register
mean, and sign-off measured 108.8 ps of clock skew at SS (commit 91daf63), over
the specification's 80 ps. A buffer is now added only while the held words stay
within 60 ps of the mean on the placement's estimate (39.0 ps after routing,
skew 66.3 ps), and while the read data into them keeps 15 ps over the target at
SS, where the memories' clock-to-output is 196 ps at every corner. The write data
that this leaves short is padded by the hold repair (830 cells).

Margins. Hold was repaired to 15 ps at the tree and on the global routes, to
cover what detailed routing takes back. It is now repaired to 5 ps at the tree,
12 ps on the global routes and 12 ps in a new post-route stage on the extracted
routes (flow/eco.tcl), which adds what detailed routing took (1,393 cells here).

Floor
-----

The memories' requirement leaves a window for each bank: write data needs the
held words clocked at least 50 ps + 10 ps uncertainty + 12 ps margin - 25 ps of
clock-to-output and AND-OR = 47 ps after the memories at FF, and read data into
the held words needs them at most 196 ps - 10 ps - 7 ps hold - 12 ps = 167 ps
after the memories at SS. With a 70 ps lead every bank fits the window with no
delay of its held words and no hold cell. The floor on the write data is set by
the banks whose lead falls short: their held words may be clocked at most about
60 ps after the mean before the skew bound binds, so a bank with a lead of 33 ps
at SS (about 12 ps at FF) is short by 10 to 20 ps at FF on most bits, one delay
cell each, which is what the 830 cells on the north banks' write data are. The
scan inputs keep a floor of their own: 1,250 hops on one net end under 15 ps
after routing, and those under the 12 ps margin take one delay cell each.

Results
-------

============================== =============== ===============
Figure                         4a600f2         8bbfda9
============================== =============== ===============
Setup, flow, SS                +102.9 ps       +108.8 ps
Hold, flow, FF                 +10.7 ps        +13.5 ps
Clock skew, SS, own report     36.3 ps         66.3 ps
Hold cells                     7,756           2,989
Buffers and delay cells        11,502          6,727
Cells (taps and fill aside)    46,818          42,097
Global route edges over        78              32
reserve
============================== =============== ===============

Sign-off's own figures (whole runs, ``--record``; the run of 4a600f2 recorded
only the worst over both modes):

============================== =============== ===============
Sign-off figure                4a600f2         8bbfda9
============================== =============== ===============
Setup, func, SS                +93.0 ps        +112.2 ps
Setup, shift, SS               not recorded    +773.4 ps
Hold, func, FF                 +11.2 ps (both  +12.9 ps
                               modes)
Hold, shift, FF                                +12.9 ps
Clock skew, SS                 not recorded    64.6 ps
Cells (placed)                 46,818          42,097
============================== =============== ===============

The flow's figures come from its own extraction after the final stage. The scratch builds
named here were made from the netlist of the same commit and are not kept. The
skew rose because the held words are clocked later; the memories, clocked early
on purpose, are no registers of the tree and do not count in it.
