====
Runs
====

Every run that decided something is listed below, newest last. Timing is
at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's
uncertainty; before the clock tree, clocks are ideal. Hold before the clock
tree is reported only, since it is repaired after the tree.

=============  ============  ========  ========  ========  ========  =====  ===========
Run            Stage         WNS ns    TNS ns    Hold ns   Overflow  DRC    Cells um2
=============  ============  ========  ========  ========  ========  =====  ===========
place-np8      place         -0.501    -21.37    -0.539    0         --     453,473
place-np16     place         -0.151    -1.634    -0.538    0         --     510,362
scan-np16      scan          -0.247    -2.762    -0.468    --        --     597,475
trial (8 PLP)  final         -0.254    -0.602    +0.141    0         0      623,780
cts-np16       cts           -0.101    -0.967    +0.123    --        --     754,464
route-np16-a   global route  --        --        --        stopped   --     754,464
route-np16-b   route repair  -2.991    -24.7     --        left      --     754,464
signoff-trial  sign-off      -0.973    --        -0.271    --        17     623,780
cts-g          cts           +0.525    --        +0.081    --        --     687,561
route-e        global route  -1.559    --        -0.158    0         --     681,750
flow-np16      cts           +0.650    0.000     +0.049    --        --     695,039
flow-np16      global route  -0.075    --        +0.046    5         --     706,308
flow-np16      routed        -1.071    -5.768    -0.225    --        0      706,901
flow-np16      ECO           -1.168    -1.760    +0.033    --        0      707,464
flow-np16      sign-off      -4.528    --        +0.024    --        19     707,464
flow-np16-m4   global route  --        --        --        77        --     --
flow-np16-m3   cts           +0.387    0.000     +0.078    --        --     678,087
flow-np16-m3   global route  -0.061    --        -0.063    0         --     688,536
flow-np16-m3   routed        -1.053    -5.842    -0.210    --        0      689,178
flow-np16-m3   ECO           +0.036    -2.000    +0.002    --        0      689,829
flow-np16-m3   sign-off      -0.775    --        +0.042    --        20     689,829
drc-fill       sign-off DRC  --        --        --        --        1      689,829
flow4          cts           -0.167    -0.167    +0.134    --        --     681,282
flow4          global route  -1.498    -9.756    -0.438    0         --     686,074
flow4          routed        -1.559    -3.793    -0.082    --        0      742,908
flow4          ECO           -0.261    -0.932    +0.080    --        0      743,735
flow4          sign-off      -0.559    --        -0.151    --        1      743,735
flow5          cts           +0.000    0.000     +0.154    --        --     686,990
flow5          global route  -1.545    -22.35    -0.096    0         --     691,593
flow5          routed        -0.805    -9.418    -0.164    --        0      744,430
flow5          ECO           -0.237    -0.237    +0.155    --        0      745,392
flow5          sign-off      -0.979    --        -0.200    --        1      745,392
flow6          cts           --        --        --        --        --     --
flow6          global route  stopped   --        --        --        --     --
flow7          scan          stopped   --        --        --        --     --
flow8          cts           +0.000    0.000     +0.070    --        --     692,901
flow8          global route  -3.009    -125.9    -0.146    0         --     697,777
flow8          routed        -3.560    -94.96    -0.260    --        0      759,152
flow8          ECO           -2.957    -33.31    +0.144    --        0      761,618
flow8          sign-off DRC  --        --        --        --        0      761,618
release1       cts           +0.000    0.000     +0.188    --        --     692,110
release1       global route  -3.799    -178.4    -0.528    0         --     696,940
release1       routed        -2.465    -177.2    -0.034    --        0      755,202
release1       ECO           -1.325    -87.25    -0.173    --        0      758,263
release1       sign-off      -2.047    --        -0.248    --        0      758,263
flow9          cts           +0.225    0.000     +0.080    --        --     712,880
flow9          global route  -1.056    -15.52    -0.070    0         --     717,648
flow9          routed        -0.942    -9.893    +0.024    --        0      751,162
flow9          ECO           -0.104    -0.105    +0.045    --        0      751,454
flow9          sign-off      -0.001    --        +0.008    --        0      751,454
flow10         cts           +0.225    0.000     +0.080    --        --     713,763
flow10         global route  -1.056    -15.49    -0.071    0         --     718,417
flow10         routed        -0.874    -9.168    +0.026    --        0      751,925
flow10         ECO           -0.103    -0.103    +0.051    --        0      754,720
release2       routed        -0.874    -9.168    +0.026    --        0      751,925
release2       ECO           -0.103    -0.103    +0.051    --        0      754,720
release2       sign-off      +0.117    --        +0.052    --        0      754,823
flow11         cts           +0.244    0.000     +0.078    --        --     731,787
flow11         routed        -0.896    -14.55    -0.002    --        --     804,296
flow11         ECO           -0.465    -4.660    +0.039    --        --     807,301
flow11         sign-off      +0.137    --        +0.051    --        --     807,696
flow12         cts           +0.236    0.000     +0.080    --        --     675,011
flow12         global route  -0.635    -15.05    -0.083    0         --     679,567
flow12         routed        -0.926    -7.662    +0.017    --        0      706,838
flow12         ECO           -0.107    -0.107    +0.028    --        0      711,800
flow12         sign-off      +0.192    --        +0.050    --        0      711,912
release3       cts           +0.236    0.000     +0.080    --        --     674,979
release3       global route  -0.635    -15.05    -0.083    0         --     679,535
release3       routed        -0.976    -8.638    +0.034    --        0      687,048
release3       ECO           -0.142    -0.331    +0.042    --        0      702,659
release3       sign-off      +0.273    --        +0.051    --        0      703,323
eco-split      final         --        --        --        --        --     --
eco-window     ECO           -0.323    -2.077    -0.005    --        0      702,919
eco-window     shift hold    +0.290    0.000     +0.047    --        0      703,757
free-gates     cts           +0.195    0.000     +0.080    --        --     679,134
free-gates     routed        -0.969    -8.617    -0.002    --        0      691,248
free-gates     ECO           -0.322    -1.031    +0.009    --        0      705,979
flow14         cts           +0.263    0.000     +0.080    --        --     677,903
flow14         global route  -1.168    -13.36    -0.230    0         --     682,467
flow14         routed        -0.732    -5.952    +0.009    --        0      691,744
flow14         ECO           -0.323    -1.452    -0.099    --        0      707,088
flow14         quick s-off   -0.087    --        +0.049    --        --     707,810
release4       sign-off      +0.257    --        +0.047    --        0      703,757
release5-pre   routed        -0.973    -8.579    +0.032    --        0      687,059
order-check    cts           --        --        --        --        --     --
release5       cts           +0.236    0.000     +0.080    --        --     674,979
release5       global route  -0.635    -15.05    -0.083    0         --     679,535
release5       routed        -0.921    -7.696    +0.032    --        0      687,075
release5       ECO           -0.333    -2.204    +0.005    --        0      702,915
release5       shift hold    +0.299    0.000     +0.048    --        0      703,528
release5       sign-off      +0.148    --        +0.048    --        0      703,528
pdn-trial      sign-off      --        --        --        --        --     --
release6       cts           +0.046    0.000     +0.065    --        --     682,859
release6       global route  -0.611    -26.89    -0.201    0         --     687,523
release6       routed        -0.900    -5.492    -0.008    --        0      695,650
release6       ECO           -0.418    -2.470    +0.014    --        0      711,410
release6       shift hold    +0.079    0.000     +0.047    --        0      712,147
release6       sign-off      +0.079    --        +0.047    --        0      712,147
window-trial   ECO reading   --        --        --        --        --     --
release7       ECO           -0.424    -2.537    +0.021    --        0      711,178
release7       shift hold    +0.056    0.000     +0.050    --        0      711,769
release7       sign-off      +0.056    --        +0.050    --        0      711,769
repeat-rel7    shift hold    +0.056    --        +0.050    --        0      711,769
latency-rtl    RTL sim       --        --        --        --        --     --
release8       cts           -0.201    -0.201    +0.035    --        --     682,142
release8       global route  -0.633    -13.57    -0.161    0         --     686,877
release8       routed        -0.829    -6.218    -0.008    --        0      694,797
release8       ECO           -0.439    -1.999    +0.003    --        0      710,809
release8       shift hold    +0.293    0.000     +0.045    --        0      711,561
release8       sign-off      +0.293    --        +0.045    --        0      711,561
lock-window    RTL sim       --        --        --        --        --     --
repeat-rel8    shift hold    +0.293    0.000     +0.045    --        0      711,561
repeat-rel8    sign-off      +0.293    --        +0.045    --        0      711,561
=============  ============  ========  ========  ========  ========  =====  ===========

Before the ECO stage, the routed figures of ``flow-np16`` were read without
the extraction (see ``cts-rework.rst``); the table gives them as the ECO
stage read them from the SPEF. A sign-off WNS covers every mode, and its
DRC column counts broken rule windows and markers.

Records: ``place-np8.rst``, ``place-np16.rst`` (which also covers
scan-np16), ``backend-trial.rst``, ``cts-np16.rst`` (which also covers the
routing attempts), ``signoff-trial.rst``, ``cts-rework.rst`` (cts-a to
cts-g and route-e), ``flow-np16.rst``, ``flow-np16-m3.rst`` (which also
covers flow-np16-m4 and drc-fill), ``power-by-unit.rst`` (the power check
by unit on the layout of flow-np16-m3), ``flow5.rst`` (which also covers
flow4 and flow6), ``release1.rst`` (which also covers flow7, flow8 and
diag-route) with ``release1-power.rst``, the power table of the release run,
``flow9.rst`` (which also covers flow10, flow11 and retry-routing),
``release2.rst`` with ``release2-power.rst``, the power table of release
1.1, ``flow12.rst`` (which also covers flow13, the ECO trials
eco-release2 and eco-flow12, and views-release2), ``release3.rst``
with ``release3-power.rst``, the power table of release 1.2, ``flow14.rst``
(which also covers eco-split, eco-window, free-gates, free-cluster and
repeat-flow14), ``release4.rst`` (which also covers repeat-release4) with ``release4-power.rst``, the power
table of release 1.3, ``release5.rst`` (which also covers release5-pre,
order-check, repeat-release5 and retry-routing-2) with
``release5-power.rst``, the power table of release 1.4, ``release6.rst``
(which also covers pdn-trial) with ``release6-power.rst``, the power table
of release 1.5, ``release7.rst`` (which also covers window-trial,
release7-bench and repeat-rel7) with ``release7-power.rst``, the power
table of release 1.6, ``latency-rtl.rst``, a simulation of the RTL that
reached no layout stage, ``release8.rst`` with ``release8-power.rst``,
the power table of release 1.7, and ``lock-window.rst`` (which also covers
repeat-rel8), a testbench episode on the RTL and a repeat of release 1.7.

``pdn-trial`` was ``make gds`` of release 1.4's RTL with the first form of
the supply pad stubs, and a sign-off of its grid, routing, power, IR, DRC
and LVS alone: routing and LVS found a VDD to VSS short on TopMetal2 where
the ring's VSS stubs cross the west and east VDD pads, which the stubs of
``release6`` keep clear of.

``release5-pre`` was a clean clone of commit 5f629fa, stopped in its ECO
once its routed figures differed from ``release4``'s on the same scan
database; ``order-check`` ran the clock stage twice on that scan database
from checkouts at paths of different lengths, which named the ts delay
chains in different orders (``release5.rst``, section 4). From commit
3cd1e38 the flow writes the same databases from any checkout path
(``repeat-release5``). ``retry-routing-2`` ran sign-off's routing check
alone on ``release4``'s database with signoff 1.6d: the same ``tool:`` row.

The ``eco-window`` rows are the flow's reports of the layout that
``release4`` signed off. The ``flow14`` quick sign-off row ran only the
clocks, slack and electrical checks; its hold is sign-off's, and the ECO
row's hold of -0.099 ns is the flow's report with scan_en free, on scan
paths that sign-off times only in shift mode.

Run ``flow6`` took the flow changes that ``flow5``'s sign-off called for
(capture registers beside every macro's pins, the ts_rx branch given back to
the tree builder, slew repair at global route, a balance of the ts input
registers). Its clock stage gave the ts_rx gate 2 tree buffers and no clock
net over fanout 8, but hold repair at global route stopped at the 60%
utilization cap (RSZ-0050) with 426 hold buffers, and its setup read -7.24 ns
at global route before repair against -1.55 ns in ``flow5``. It was stopped
there. Only the ts_rx change was kept.

``signoff.csv`` is written by ``signoff run signoff/otsego_chip.toml --record``
and holds the main figures of the last run recorded, ``release8``.

From ``flow9`` on, the flow reads parasitics as sign-off does (kit vias,
capacitance scaled 1.12 slow and 0.88 fast), so its WNS figures are not
comparable with the earlier rows, which read nominal capacitance: on
``diag-route``'s database the two readings gave -2.280 and -3.293 ns.
The ECO rows of ``flow9``, ``flow10`` and ``release2`` have the tx_data[0]
output as their worst path, timed with both corners loaded, which sign-off
passes. The shift hold ECO that follows read +0.197 ns setup and +0.052 ns
hold under the shift constraints in ``flow10`` and ``release2``.
