==================================================
own-checks: the project's checks on bad inputs
==================================================

Each of the project's own checks was run once on a good input and once on a
copy damaged on purpose, to show that it fails. The inputs were the stand-ins
that existed when the checks were written: the RTL, the synthesized netlist,
the placed database and a scratch clock tree.

1 Results
=========

Each check's good and bad runs are listed below.

==========================  =================================  ====================================================
Check                       Good input, result                 Damaged input, result
==========================  =================================  ====================================================
scan_shift                  scan stage on a placed copy: pass  one SCD rewired past a flop: 1,199 of 2,458 bits
                                                               wrong; a chain file with a gap: cannot read, fail
reset_xcheck                RTL: 22 output bits known          reset of ``tx_p1_out`` removed: tx_p1 unknown
p1_latency                  RTL: worst 4 cycles                P1 start delayed 3 cycles in the core: worst 7
latency_bounds              RTL: every figure of               ``crc_err_set`` registered once more in
                            run ``latency-rtl`` within its     ``cfg_regs``: ``STATUS.CRC_ERR`` at 3T + 12.000C
                            bound, pass                        and 12T + 9.988C, fail
clock_tree.tcl              scratch tree: insertion 3.373 ns   root buffers made buf_1: insertion 3.797 ns, fail
utilization.tcl             placed: 50.5%                      all flops deleted: 44.4%, fail
tm2_spacing.py              placed DEF: closest 5.00 um        a 10 um line 3 um from the ring: 3.00 um, fail
ir_map.py                   scratch voltages: maps drawn       NaN in one line: unparsed line 100, fail
gated_flops.tcl             synthesis: 97.1%                   120 gates made plain latches: 38.3%, fail
memory enables in idle      RTL idle run: none                 L1 macros' MEN tied high: high in every cycle, fail
power_ratios                placed netlist: fail (see below)   unit gates held open: idle 94.8%, fail
check_floorplan.tcl         placed: pass                       top signal layer set to TopMetal1: fail
utilization.tcl, start      flow5: 55.99%, fail (listed)       flow-np16-m3 on the old 2,720 um die: 54.1%, fail
status_outputs.tcl          flow-np16-m3 final netlist: pass   an AND gate, or one inverter, before a pad: fail;
                                                               a port renamed or the netlist cut short: cannot
                                                               run, fail
power_ratios, by unit       flow-np16-m3: tables written       one unit's cells renamed in the idle SAIF: no
                                                               activity on 4,590 pins, fail
synth.tcl, test enables     merged RTL: all 45 gates on        memory wrappers' scan_en left open: 26 gates
                            scan_en                            without it, synthesis stops
place_report.tcl,           flow5 placement: the six status    ``func.sdc`` without the status outputs' max
bounded outputs             outputs count as constrained,      delay: all six listed unconstrained, exit 1
                            pass
idle_sinks.py, gates by     flow5 files with the final         the same without the netlist: ``_41547_`` has
number                      netlist: 302 of 302 with a reason  no reason, fail; a missing netlist: cannot run,
                                                               fail
check_floorplan.tcl, index  flow9 scan database: pass          release1's scan database (index at the head of
and divider                 (utilization 56.3%)                the spine, divider last in chain 1): "index ...
                                                               is not on top of the east column facing
                                                               north" and "the tx_clk divider is not first
                                                               in chain 1", fail
power_report.tcl, corner    flow12 final database and its      the extraction copied alone to another folder,
extraction                  extraction: slow corner read from  without its slow corner file: "cannot run,
                            the scaled file, tables written    .../x_slow.spef is missing", exit 1
ir_handoff.tcl, corner      release3 final database: both      the same copied extraction: "cannot run,
extraction                  rails reported (``release3.rst``)  .../x_slow.spef is missing", exit 1
clock_tree.tcl, clock-pin   release4 final database, three     the same database with a clock-path slew limit
slew at every mode and      modes at three corners: worst      of 0.100 ns added to a copy of ``func.sdc``:
corner                      0.115 ns at typical, no pin over   824 of 5,569 pins over at typical
                            150 ps, pass; 0.171 ns slow and    and 3,852 at slow, fail; release4's clock stage
                            0.078 ns fast reported             database (estimated parasitics) with every
                                                               buffer that drives four or more flip-flops made
                                                               1x: 0.516 ns at typical, fail
power_floor.py (a report,   release4's power files: floor      the same files with the enable flip-flops
not judged)                 347.1 uW, 12.2% of full load       renamed: "cannot run, no cell found for 'level
                                                               1 gate enable flip-flops'", exit 1; a folder
                                                               without the files: cannot run, exit 1
==========================  =================================  ====================================================

On release4's clock stage database without damage, the clock-pin slew read
0.224 ns at typical with 1,628 pins over 150 ps, since placement estimates
overstate the leaf wires; the check judges clock-pin slew on the routed
database's own extraction. A routed copy whose buffers were made 1x in
the database was no bad input: their routed wires no longer start on the
smaller cells' pins (RCX-0114), so the extraction left those nets without
wire and the check read the loads' pin capacitance alone (0.058 ns behind a
1x buffer). The check does not itself find such nets; sign-off's routing
check finds wires that miss their pins.

2 Power ratios
==============

On the placed 8-context netlist at the typical corner, with estimated
parasitics, full load drew 3.54 mW, partial load 2.72 mW and idle 1.39 mW,
so idle is 39.3% (limit 15%) and partial 76.9% (limit 40%). About 110 core
registers that run every cycle (timebase, synchronizers, TS input
registers, the tx_clk divider) drew about 1.1 mW in idle, while a 40 Mbit/s
multiplex keeps the rest of the core idle most of the time. The timebase's
next-time registers were then gated to one cycle in thirteen; the ratios
have not been measured again.

3 Routed layouts of the frozen RTL
==================================

The checks were run by make on the final files of runs ``flow-np16`` and
``flow-np16-m3`` (``make -k ... CHECKS_FLOW=build/flow3`` for the second),
and ``checks/ir_map.py`` on each sign-off's IR results. Their results are
listed below.

====================  ================================  ================================  ================================
Check                 flow-np16                         flow-np16-m3                      flow5
====================  ================================  ================================  ================================
scan_shift            pass, 2,768 bits a chain          pass, 2,768 bits a chain          pass, 2,776 bits a chain
reset_xcheck          pass (RTL)                        pass (RTL)                        pass (RTL)
p1_latency            pass, 4 cycles (RTL)              pass, 4 cycles (RTL)              pass, 4 cycles (RTL)
clock_tree            fail, 3.930 ns, skew 1.164 ns     fail, 3.803 ns, skew 1.382 ns     fail, 3.331 ns, skew 0.723 ns
utilization           pass, 57.0%                       pass, 56.5%                       fail, start 55.99%, final 60.0%
tm2_spacing           pass, closest 5.00 um             pass, closest 5.00 um             pass, closest 5.00 um
gated_flops           pass, 98.1%                       pass, 98.1%                       pass, 99.5%
memory enables        pass, none in idle                pass, none in idle                pass, none in idle
power_ratios          fail, idle 53.3%, partial 84.7%   fail, idle 52.7%, partial 84.8%   fail, idle 53.0%, partial 67.9%
ir_map                pass, VDD 0.07%, VSS 0.09%        pass, VDD 0.06%, VSS 0.07%        pass, VDD 0.06%, VSS 0.06%
status_outputs        --                                pass                              pass
====================  ================================  ================================  ================================

The utilization of the two earlier runs is the final figure, counted before
the starting one was added. The power ratios of ``flow5`` are at the slow
corner, the earlier ones at typical and before the SAIF window was cut (see
``power-by-unit.rst``).

The clock check first read 6.185 ns and 3.609 ns on ``flow-np16``. It took
the scan lockup latch beside the divider, whose enable opens half a period
later, and the ts registers, which reach core_clk only through the ts clock
multiplexer in scan mode, as core_clk sinks. It now takes edge-triggered
sinks on which the timer sees core_clk under the mode's case analysis, and
then read 3.930 ns and 1.164 ns, the figures of the design review's R6.
Both the check and the power report also read the extraction only through a
SPEF from then on (R7).

Idle power rose from 39.3% on the placed 8-context netlist to 52.7% on the
routed layout. The balanced tree toggles its trunk, root and delay cells in
every idle cycle, as the design review's R9 describes.
