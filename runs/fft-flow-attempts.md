# FFT engine: stock flow attempts before the start

These runs took the FFT engine through the stock flow while its flow
settings were still being written. Each one stopped or was stopped on a
fault of the settings, and the fix that followed is given. None of them
is a start; their databases were discarded.

## 1. First synthesis and the period estimate

The first full-size synthesis, with a placeholder core period of 700 ps,
gave 33,576 cells. A timing of the synthesized netlist with ideal clocks
at the slow corner showed the limit of the design:

    max_delay/setup group clk_core
    u_core.u_butterfly.g_multiply[2].im_re_q[35]$_DFF_P_/D  680.95 2050.50 -1369.55 (VIOLATED)

Each 18 x 18 product is computed in one cycle, so the core period lies
near 2 ns at the slow corner. The candidate periods were set around it.

## 2. Clock buffers removed before the tree

Candidates at 1,800, 2,050 and 2,300 ps stopped at the clock tree step:

    [WARNING STA-0363] pin 'u_clock_mux_buffer/Y' not found.
    [ERROR STA-0374] empty ports/pins/nets argument.

The flow's buffer removal had taken out the two kit buffers on which the
generated clocks are defined. Fix: post_synth.tcl sets them dont-touch.

## 3. Two generated clocks on one net

The next candidates stopped at the tree again:

    [ERROR CTS-0114] Clock out_clk_core overlaps a previous clock.

The clock on the out_clk port and the divided clock share the divider
buffer's net. Fix: before the tree, the forwarded outputs count from the
divided clock, and the port clock is created with the tree in place.
The tree step then passed on the reduced configuration, with 2,520 hold
buffers and a setup WNS of -15 ps after its repair.

## 4. RTL change during the sweep

The testbench may not override the engine's parameters, and its
port-conflict assertions fired during reset from random starts. The RTL
took the define FFT_REDUCED and reset-disabled assertions, and the
sweep was started again on the changed sources.

## 5. Stock repair limited to RVT

At 2,300 ps the tree step met setup and inserted 4,717 hold buffers, but
every cell of the database was RVT:

    R 41025 other 12
    asap7sc7p5t_28_R_1x_220121a
    fakeram7_256x32

Synthesis with RVT alone wrote a database holding only the RVT cell LEF,
and the later stages load that database without reading LEF, so the
stock repair could never choose LVT or SLVT. Fix: the post-synthesis
database carries the LEF of all three flavors, while synthesis still
maps with RVT Liberty alone. The sweep was started again at 1,600,
1,750, 1,900 and 2,050 ps, since Vt swaps make the stock repair
stronger, and the reduced configuration moved to 1,600 ps.

## 6. Divided clock written ahead of its master

The reduced configuration stopped at global routing:

    [WARNING STA-0351] clock 'core_from_core' not found.
    [ERROR STA-0378] -master_clock argument empty.
    Error: 4_cts.sdc, 16 STA-0378

The tree hook read the SDC again over the constraints from before the
tree, so the divided clock kept its old place in the clock list and was
written ahead of its new master. Fix: the hook deletes the divided clock
before it reads the SDC. The stage stamps were split by stage at the
same time, so the candidates at 1,450, 1,600, 1,750 and 1,900 ps and the
reduced configuration kept their synthesis, floorplan and placement
(whose inputs had not changed) and ran again from the tree.

## 7. The sweep with every flavor: setup closes at every period tried

With LVT and SLVT open to the stock repair, its first repair, at the
floorplan, closed setup on wire-free timing at every period. The log
lines give WNS before and after that repair (ps):

| Period (ps) | Before | After | Cells resized |
|---|---|---|---|
| 1,450 | -742 | +0.01 | 5,012 |
| 1,600 | -592 | +0.02 | 2,824 |
| 1,750 | -442 | +0.05 | 1,454 |
| 1,900 | -292 | +0.29 | 515 |
| 2,050 | -142 | +0.01 | 93 |

The tree stage's repair, with estimated wires, then ran for 27 to 73
minutes a candidate on four cores. It closed setup at 1,750 ps (+0.39)
and 1,900 ps (+0.26), and had reached -25 ps at 1,600 and -30 ps at 1,450
when last read. At 1,750 ps the global-route repair closed setup again
(+0.08) and hold within its margin. Hold after the tree was left at
-349 ps at 1,900 ps, on the forwarded outputs, where the stock hold
repair stops (RSZ-0064).

So none of these periods is likely to end with the slow-corner WNS
between 5% and 10% of the period negative that the start needs: the stock
repair closes setup within a few picoseconds at the global route, and the
reduced configuration at 1,600 ps ended with setup met after extraction
(runs/fft-reduced-start.md). The 2,050 and 1,900 ps candidates were
stopped, and 1,450 ps was stopped in its tree stage to free the machine.
The candidates at 1,600 and 1,750 ps were still routing when this record
was written. A period well under 1,450 ps is the next to try, watched for
the 80% RVT floor, which a stronger repair at a tighter period will press.

## 8. Tighter periods: where the stock repair stops

The next candidates went under 1,450 ps. The floorplan repair, which
sizes and swaps flavors on wire-free timing, now ended short of the
period, and its figure places the block's limit near 1,290 ps (log
lines, ps):

| Period (ps) | Floorplan repair, final WNS | Cells resized (of them Vt swaps) | Tree repair, last WNS read |
|---|---|---|---|
| 1,150 | -281.5 | 6,206 (4,843) | stopped in placement |
| 1,250 | -182.2 | 6,186 (4,823) | -182.4 at move 920 |
| 1,300 | -132.2 | 6,126 (4,763) | -153.9 at move 600 |
| 1,350 | -61.7 | 6,076 (4,713) | -51.9 at move 870 |

At 1,450 and 1,600 ps the tree's repair had ended 25 to 30 ps short, and
the global-route repair then closed setup (section 7), so these four were
expected to end after routing at roughly 0 to 3% (1,350 ps), 6 to 8%
(1,300 ps) and over 10% (1,250 ps) of the period negative. The 1,150 ps
candidate was stopped after its floorplan, the other three in their tree
repair, because of the two faults below.

## 9. Two faults found by sign-off on the reduced start

Sign-off's logic and layout groups, run on the reduced start for the
first time, failed two checks that bear on every start:

    FAIL  crossings  qualified/u_host.twiddle_bus_q: u_core.twiddle_wdata_q[0] takes
          u_host.twiddle_bus_q with no select, enable or clock gate that follows from
          a listed synchroniser out of clk_sample ... and 18 more
    FAIL  grid       pins: 4 supply pins are on no net of their kind: u_clock_mux_buffer/VDD,
          u_clock_mux_buffer/VSS, u_out_clock_buffer/VDD, u_out_clock_buffer/VSS

The core loaded the twiddle bus into its SRAM write-data registers on
every cycle and qualified only the write strobe. The registers now load
only on a qualified write. On the reduced netlist after synthesis the
crossings check then passed (12 of 12 items), and the testbench passed at
both sizes. The two kit buffers were marked dont-touch after synthesis,
and global_connect skips such an instance (ODB-0383), so their supplies
were never joined. The post-synthesis hook now connects them first.

Both fixes change the sources of every start. The reduced start is being
built again, and the full-size candidates started again at 1,260, 1,285
and 1,310 ps, placed by the figures of section 8 to end between 5% and
10% of the period negative.

## 10. Candidates on the changed sources, and the repair's run time

Synthesis of the changed sources gave multipliers about 45 ps slower: the
floorplan repair ended at -216, -192 and -168 ps at 1,260, 1,285 and 1,310
ps (a limit near 1,478 ps, against about 1,432 before). Reading that as the
final figure less about 55 ps, the 1,260 and 1,285 ps candidates were
stopped after placement and 1,335 and 1,360 ps started in their place. The
tree's repair then did better than that reading: at the moves below it had
passed the floorplan figure, so 1,335 and 1,360 ps were expected to end
under 5% and were stopped, and 1,260 and 1,285 ps resumed from their
placement.

| Period (ps) | Floorplan repair, final WNS | Tree repair, last WNS read |
|---|---|---|
| 1,260 | -216.4 | -204.6 at move 1,000 |
| 1,285 | -191.5 | -173.0 at move 1,060 |
| 1,310 | -167.8 | -123.9 at move 4,120 (unchanged since move 2,050) |
| 1,335 | -143.0 | -99.6 at move 1,670 |
| 1,360 | -119.6 | -78.9 at move 1,670 |

The tree stage at 1,310 ps had run for three hours, the last two without
moving WNS, since the stock repair works on every failing endpoint
(TNS_END_PERCENT = 100). A candidate would have taken most of a day, and a
session's end stops every run, so no candidate could finish. The full size
now repairs the worst tenth of its failing endpoints in the tree and
global-route steps (TNS_END_PERCENT = 10, passed by run_flow.sh and part of
those stages' stamps; the reduced start, built before, is unchanged). The
three candidates at 1,260, 1,285 and 1,310 ps were started again from their
placement with that setting.

## 11. A bound on the stock repair's moves

With the worst tenth of the endpoints, the tree stage's repair still moved
about ten cells a minute on a loaded machine and showed no sign of ending:
the three candidates stopped at the end of the previous session had read
the figures below, and in this session, started again from placement, they
read -222.8, -196.0 and -172.9 ps at 1,285, 1,310 and 1,335 ps after about
340 moves and 35 minutes.

| Period (ps) | Tree repair at 10%, last WNS read (previous session) |
|---|---|
| 1,260 | -218.1 at move 740 |
| 1,285 | -192.4 at move 750 |
| 1,310 | -155.5 at move 920 |

Each stage of a candidate therefore had no bound in time, and a session
ends every run. The full size now limits each call of the flow's repair
helper to 500 moves (tests/cases/fft/flow/bound_repair.tcl, sourced as the
tree and global-route stages' PRE hook by run_flow.sh for the full size
alone, with FFT_REPAIR_ITERATIONS=500; the hook and the setting are part of
those stages' stamps, and the reduced stamps are unchanged, checked by
recomputing them). Fewer moves leave a worse WNS at a given period, so the
candidates moved up to 1,310, 1,335 and 1,360 ps, each started from its
placement on five cores.

With the bound, the tree stage took 29 to 32 minutes. Its last figures
follow, the setup repair's and then the hold repair's, from the stage log.

| Period (ps) | Tree stage, setup WNS (ps) | Tree stage, hold WNS (ps) and buffers added |
|---|---|---|
| 1,310 | -181.3 | -430.4 at u_output.out_re[10], 679 |
| 1,335 | -156.5 | -381.5 at out_im[15], 1,543 |
| 1,360 | -132.8 | -433.3 at u_output.out_re[11], 670 |

The hold misses sit on the output registers, whose clock is the core
clock divided by two. With the slow and the fast corner in one session,
the divided clock takes the slow corner's latency up to its divider at
the fast corner too, so the stock repair works on hold misses that a
timer with one corner loaded does not see. The buffers it adds stay in the
start. The global-route stage's repair then read -206.1 ps at 1,310 ps
after 420 moves, about 60 ps short of the band once routing's usual gain
of 20 to 45 ps is allowed, so that candidate was stopped. A candidate at
1,400 ps was started from synthesis on three cores as the band's other
side.
