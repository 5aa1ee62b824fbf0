Hold at its cause
=================

The layout of commit 4a600f2 carried 7,756 hold cells, a sixth of its cells. They
were counted by the endpoints that they delay (``make hold-report``, with the
script of commit 3d37a4a, on that commit's layout rebuilt in a scratch folder):

=================================== =========== ===========
Endpoint class                      4a600f2     this record
=================================== =========== ===========
Scan inputs (``SI``)                6,010       1,864
Memory write data (``wd_in``)       1,366       154
Memory address (``addr_in``)        0           6
Register data (``D``)               300         222
Ports and mixed                     80          23
All hold cells                      7,756       2,269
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
nearest a 70 ps lead, and where the lead falls short (the north banks reach only
12 to 65 ps, as the nets near them arrive late) the held words' clock gate gets
up to six clock buffers. The buffers stop while the read data from the memories
into the held words keeps 16 ps over the target at SS, where the memories'
clock-to-output is 196 ps at every corner.

Margins. Hold was repaired to 15 ps at the tree and on the global routes, to
cover what detailed routing takes back. It is now repaired to 5 ps at the tree,
12 ps on the global routes and 12 ps in a new post-route stage on the extracted
routes (flow/eco.tcl), which adds what detailed routing took (1,412 cells here).

Floor
-----

The memories' requirement leaves a window for each bank: write data needs the
held words clocked at least 50 ps + 10 ps uncertainty + 12 ps margin - 25 ps of
clock-to-output and AND-OR = 47 ps after the memories at FF, and read data into
the held words needs them at most 196 ps - 10 ps - 7 ps hold - 12 ps = 167 ps
after the memories at SS. Every bank fits the window with clock buffers alone,
so the memories need no hold cells in principle; the 160 left on their inputs
are bits whose AND-OR sits far from the pin. The scan inputs keep a floor of
their own: 1,231 hops on one net end under 15 ps after routing, and those under
the 12 ps margin take one delay cell each.

Results
-------

============================== =============== ===============
Figure                         4a600f2         this record
============================== =============== ===============
Setup, flow, SS                +102.9 ps       +123.5 ps
Hold, flow, FF                 +10.7 ps        +13.5 ps
Hold cells                     7,756           2,269
Buffers and delay cells        11,502          6,284
Cells (taps and fill aside)    46,818          41,604
Global route edges over        78              39
reserve
============================== =============== ===============

The flow's figures come from its own extraction after the final stage. The
sign-off figures of the same layout are in the run table. The scratch builds
named here were made from the same placement and are not kept.
