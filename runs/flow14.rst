===========================================================
flow14: the ECO's latency window and the always-open branch
===========================================================

This record covers the runs between release 1.2 (run ``release3``) and
release 1.3. Each started from a copy of ``release3``'s build folder, whose
stages up to the one named were kept: their stamps held, since no input of
theirs changed. The clock figures are those of ``checks/clock_tree.tcl``'s
method (nominal extraction, slow corner, arrival from the clock pad); the
ECO's own window figures read the slow corner's scaled extraction and count
from the clock source, so they lie about 0.37 ns higher.

1 Clock skew: the ECO's slew mends and its latency window
=========================================================

``release3``'s skew of 0.663 ns came from the ECO stages. On its routed
database before the ECO the core_clk sinks spread from 2.520 to 2.935 ns
(0.415 ns); after the ECO from 2.503 to 3.148 ns, and after the shift hold
ECO from 2.485 to 3.149 ns. The latest sink, bank 5 ``read_issued``, was
0.214 ns later than at routing, behind a 4x buffer that the clock-pin slew
mend had put in front of it after the clock ECO had drawn its window; the
earliest, ``seconds[38]``, was 0.171 ns earlier, behind a timebase gate
that a slew mend had split and moved to its registers.

``eco-split`` (ECO stages again on ``release3``'s routing) split a clock
tree buffer as a bank gate is split, instead of buffering its pins. The
tree buffer ``clkbuf_5_20`` at the spine head drove five registers 470 um
south in a bank channel; split, it and its copy moved to the registers, and
the long wire went to their input net, driven by a delay cell. The bank 5
registers came 0.4 to 0.72 ns later: insertion 3.653 ns and skew 1.167 ns.
The change was dropped.

``eco-window`` (the same start) mends clock-pin slew first, with release3's
rules, routes and extracts the mends, and only then draws the clock ECO's
window: the ECO's extraction read 2.854 to 3.570 ns after the mends, and the
window's early rounds put 34 cells in front of the sinks more than 0.55 ns
under the latest. The pins still over the limit after that (22 nets on the
new routes) are mended only where the window has room: a buffer where the
pins stay 0.25 ns under the latest sink, a split where the gate's registers
stay 0.2 ns over the earliest. The shift hold ECO mends with the same rule
on scan_clk's window, and found no clock net over the limit. Skew 0.570 ns
(2.633 to 3.203 ns), insertion 3.203 ns.

Its quick sign-off (clocks, slack and electrical) failed one item: scan_clk
port skew 1.270 ns against 1.2, ``u_core.u_ts_reset_sync.stage2`` at 1.731
ns against a mean of 3.001 ns (``release3``: 1.138 ns, the same register).
The ts-side reset synchronizer is a port register of rst_n in shift mode
and stands on the ts root, ahead of the ts_rx gate's tree. The shift hold
ECO now puts a delay chain in front of every rst_n register more than 0.5
ns under the median of the scan_clk register clock pins (two registers,
three cells). Run again from the shift hold ECO, the quick sign-off passed
clocks (30 of 30), slack (setup +0.257 ns, hold +0.047 ns) and electrical
(28 of 28): port skew at most 0.518 ns over all clocks, clock-pin slew
114.8 ps at typical (``release3``: 138.0 ps).

2 Power: the always-open branch
===============================

On ``release3`` the always-open branch behind ``u_cg_free`` drew 635 uW of
the 1,339 uW of idle. It fed 59 bank gates after the ECO, most of them the
timebase's, which open in 1 cycle of 13, and 25 registers, over 1.5 by 1.0
mm, with 61 tree cells running in every cycle and 12.8 mm of half-perimeter
wire on its always-running nets. Synthesis had made each of the timebase's
gates into copies of 8 registers, and the clock stage had kept them as 29
families, since repair had given their enables different buffered nets.

``free-gates`` (clock stage again on ``release3``'s placement) takes the
copies of one gate on that branch together through their enable's repair
buffers (8 families), keeps one gate of each, has the tree builder build a
tree from it to its registers, and places the branch's 24 registers other
than the tx_clk divider at the gate cluster. The tree builder moved the 8
gates back to the centre of their sinks, so the branch still reached the
timebase. Power check: idle 1,099 uW (41.7% of 2,638 uW at full load),
partial 1,589 uW (60.2%); the always-open subtree 393 uW in idle. The
phase counter, its tick and the tx_clk phase register, moved to the
cluster, drove the timebase 0.6 mm away through buffers in every cycle:
repair buffers drew 202 uW in idle (``release3``: 94) and unnamed logic
119 uW (39). Skew 0.579 ns, insertion 3.221 ns.

``free-cluster`` made the gates FIRM at the cluster and left the phase
counter, tick and tx_clk phase register beside their logic. It was
stopped in the clock stage: each 1x gate drove its tree's root 0.6 mm away,
and the latest sinks, the timebase registers, raised the stage's ceiling
from 3.30 to 3.65 ns, which would have taken the insertion over 3.5 ns.
Each such gate now drives a 16x buffer beside it, as the level 1 gates do.

``flow14`` takes both changes (commit e8ed5d9 on branch ``s7d``, which
was not merged): the clock stage's ceiling was 3.302 ns, the routing stage's
balance 3.875 ns on the global route (``release3``: 3.718 ns), and the ECO's
window read 2.952 to 3.700 ns. Its always-open branch ran 28 tree cells and
8 gates in every cycle on 4.8 mm of half-perimeter wire. A clean clone of
the same commit with an empty ``build/`` (run ``repeat-flow14``, built to
its GDS and not signed off) wrote the same final DEF and netlist, byte for byte, as
``flow14`` in its copied folder, so the flow repeats exactly at a fixed
thread count. Its quick sign-off (clocks, slack and electrical) failed
slack: shift-mode output setup -0.087 ns at ``tx_clk``, the divider's
falling edge at 3.134 ns against 2.741 ns in ``release3``, since it
follows the tree's higher latency. The project's clock check read
insertion 3.461 ns and skew 0.638 ns, from ``bank_addr[0][5]`` at 2.824 ns
to ``index_wr_data[8]`` at 3.461 ns, behind a 4x buffer of the ECO's
guarded slew mend: the guard counts 0.25 ns for a buffer, and legalization
put this one 90 um from its four pins (at 1709 um against their 1601 to
1632 um), which made them the latest sinks by 0.13 ns. Power
check: idle 945 uW, 38.1% of 2,483 uW at full load, and partial 1,434 uW,
57.8% (37.1% and 57.1% at typical); the always-open subtree drew 355 uW in
idle, most of it in the 8x buffers that the tree builder chose for the
branch's register tree (7 uW each of internal power) and its wire to the
phase counter and the divider.

``flow14`` was not taken into release 1.3: the release is ``eco-window``'s
layout (``release4.rst``), and the always-open branch's change stays a
branch with its record here. What it needs before it can be taken: the
tree's latency back under the ceiling that ``release3`` had (its gates at
the cluster add a gate and a buffer stage ahead of the timebase's tree),
the divider's launch for the shift-mode output, and a guarded slew mend
that judges the buffer where legalization puts it.
