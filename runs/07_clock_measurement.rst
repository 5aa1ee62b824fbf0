Clock measurement and sign-off's port registers
===============================================

The clock report measured the port registers on the fetch, prediction and update
ports only. On the final layout of commit 4a600f2 it counted 155 registers of
``clk`` where the clocks check of sign-off counted 170 in func and 185 in shift,
and it counted none of ``ring_clk``, where sign-off counted 62 and 63. The 15
registers missing in func are the first flops of the core scan chains, which
``scan_in`` reaches in both modes. In shift the last flops of those chains,
which drive ``scan_out``, are added as well.

The report now takes the port registers from the timed paths of every input but
the clocks and of every output, as sign-off does. Paths that no clock launches
are left out, so the reset synchronizers behind ``rst_n`` and ``ring_rst_n`` do
not count, and neither does a clock gate whose enable is on a port path. The
registers behind such a gate count only when a port path of their own ends at
them. Counting the 33 registers behind the ring node's answer gate as well gave
95 registers of ``ring_clk`` against sign-off's 62, so that expansion was
dropped. The report also measures each memory's clock pin against the mean
arrival of the ``clk`` registers.

Figures are from the script at commit 8be69f8 on a copy of the final layout of
commit 4a600f2, the layout of the last whole sign-off run. Sign-off's figures are
from ``signoff run signoff/btb.toml --only clocks`` on the same layout.

=============================== ============ ============ ============
Figure (SS)                     Before       After        Sign-off
=============================== ============ ============ ============
Port registers of clk, func     155          170          170
Port registers of clk, shift    155          185          185
Port registers of ring_clk      0            62 and 63    62 and 63
Farthest clk port register      16.0 ps      16.0 ps      16.0 ps
Farthest ring_clk port register not measured 1.5 ps       1.6 ps
=============================== ============ ============ ============

::

  func   SS     clk            8530      277.9     36.3       170        16.0  ok
  func   SS     ring_clk        101      100.8      3.4        62         1.5  ok
  shift  SS     clk            8530      277.9     36.3       185        16.0  ok

The mean that the report uses lies about 1 ps below sign-off's (254.0 against
254.8 ps at SS), because the report takes each arrival midway between the early
and the late edge.

Two damaged copies of the DEF were run and then removed. With one
``HB3xp67_ASAP7_75t_R`` between the leaf buffer and the clock pin of
``gen_bank[4].u_bank.held[4]`` (the first flop of scan chain 8) the report gave
``over: port offset`` at 54.5 ps at SS in both modes and exited 1, with insertion
(308.5 ps) and skew (66.8 ps) inside their limits. The script before the change
counted 155 registers on the same copy and gave 16.0 ps. With the clock pin of
``gen_bank[5].u_bank.u_mem_low.u_macro`` taken off its net, the first version of
the memory measurement read an arrival of 0 and passed. It now checks that
``clk`` reaches the pin, prints ``unclocked`` and exits 1.

The clock gates on port paths are listed with their own arrival and are not
judged. At SS the update queue's input gate is 58.9 ps early and the ring
node's answer and request gates 66.2 and 50.7 ps, all beyond the 45 ps window.

The layout rebuilt at commit 8eb939a (final DEF sha256 3a57ce5b...), with the
memories' clock feed retuned, fails the report. At SS insertion is 351.9 ps,
skew 108.0 ps, and seven port registers of ``clk`` are more than 45 ps late,
all first flops of scan chains (``gen_bank[2].u_bank.held[2]`` from
``scan_in[12]`` at 76.5 ps, over sign-off's 55.5 ps too). The report before this
change would not have counted them. That layout has not been run through
sign-off.
