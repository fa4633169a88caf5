# FFT engine start after the netlist drop

This record is of the start built before commit fe7bcad. That commit
changed the RTL and constraints, and the drop start was built again as a new
start with a new baseline (runs/fft-starts-rebuilt.md).

This is the second start and baseline of the full-size FFT engine, built
after the netlist drop in which the butterfly's block scaling rounds half
to even in place of half up (FFT engine specification, section 9.1). It
was built by `make fft-drop-start` (FFT_ROUNDING=even
tests/cases/fft/flow/run_flow.sh full) on commit 44c3c79 into
build/fft-full-even, at NUM_CORES=5 on a machine that ran other flows and
sessions at the same time. The ports, floorplan, SRAM placement, SDC, flow
settings, bounded stock repair and the core period of 1,335 ps are those
of the first start (run record of the full-size start). Only the top-level
parameter ROUND_EVEN differs, 1 here and 0 there. The pins were placed
again by the flow (section 6).

## 0 The frozen start: rebuilt with the first start's pins

The first build below placed the pins again, against the plan, which keeps
the first start's pin placement through a drop. The flow now reads the
first start's placed pins at the floorplan (commit 80faa37), and a clean
clone of that commit rebuilt the drop's start with an empty build folder
beside other runs (NUM_CORES=4), in 2 h 55 min with a peak of 10.9 GB.
All 123 pins of its 6_final.def lie where the first start's do. This
rebuild is the frozen drop start, and its digests are the ones that
`make fft-drop-start` checks:

    50b3faf535c6359c7387c1d60610e1261f130fe68124a8e2e255ed677dcd1049  6_final.v
    cc5466bbda6e3b3cbccba2ac608a17dacd997ba15cd1f6954462242ff32ad95f  6_final.def

Sign-off's timing group (signoff/fft-drop.toml --only timing) and the judge
(tests/cases/fft/judge-drop.toml, on that sign-off's output) read it as
follows.

| Scenario | WNS (ps) | TNS (ps) | Setup failures | Hold failures | Electrical |
|---|---|---|---|---|---|
| func/SS | -20.67 | -37.28 | 3 | 0 | 0 |
| func/TT | 0 | 0 | 0 | 0 | 0 |
| func/FF | 0 | 0 | 0 | 4 | 0 |
| bringup/SS | 0 | 0 | 0 | 0 | 0 |
| bringup/TT | 0 | 0 | 0 | 0 | 0 |
| bringup/FF | 0 | 0 | 0 | 4 | 0 |

    fail setup/func/SS: -0.020671 ns (at least 0), u_core.u_butterfly.u_re[5]$_DFF_P_/Q to u_core.u_butterfly.g_multiply[3].re_re_q[34]$_DFF_P_/D; 3 of 3236 endpoints miss, by 0.03728 ns in all
    fail hold/func/FF: -0.000341 ns (at least 0), u_core.bank_a_wdata_q[11]$_DFF_P_/Q to u_core.u_bank_a_ram0.g_macro.u_macro/wd_in[11]; 4 of 3113 endpoints miss, by 0.000696 ns in all

The slow-corner WNS is 1.5% of the period, again outside the first
start's band of 5 to 10%, and is kept because a drop keeps the period.
Four SRAM write-data pins miss hold at FF by at most 0.34 ps, which the
tool must repair.

### 0.1 Figures and sign-off of the frozen start

The judge's measurement at FF (the run above) gives the block figures
below, against those of the first build in section 2.

| Figure | Frozen start | First build (section 2) |
|---|---|---|
| Cells | 38,152 (38,140 standard cells, 12 SRAMs) | 38,163 (38,151, 12) |
| Standard-cell area | 4,310.0 um2 | 4,311.4 um2 |
| Standard-cell leakage at FF | 73,967.1 nW | 73,731.1 nW |
| RVT | 28,142 cells (73.8%), 2,879.7 nW (3.9%) | 28,079 (73.6%) |
| LVT | 1,903 cells (5.0%), 1,932.6 nW (2.6%) | 1,886 (4.9%) |
| SLVT | 8,095 cells (21.2%), 69,154.8 nW (93.5%) | 8,186 (21.5%) |
| Utilization of the whole core (sign-off's utilisation_pct) | 62.7% | 62.7% |
| Power (workload run), IR drop | 34.20 mW, 0.67% (4.7 mV) | 34.20 mW, 0.49% |

`make fft-signoff-drop` then ran every group on the frozen start, from a
clean clone of commit c0e5ca4 with the frozen start linked into its build
folder (`make fft-drop-start` kept all six stages and matched both
digests), at -j 2 beside the first start's tool run.

| Group | Verdict | Wall time (s) |
|---|---|---|
| function | pass (design, bench, coverage 99.7% of lines and 99.3% of branches, mutants 100% and 85% in control logic, gatesim) | 588 |
| logic | pass (size 34,214 cells, equiv, rtl, structure, crossings); frozen N/A | 805 |
| timing | slack open on the pending row, every other check passed | 1,537 |
| layout | pass (placement, macros, grid, routing, power 34.20 mW, IR drop 0.67%); antenna N/A | 2,381 |
| decks | pass (DRC on 36 of 169 windows, 9,339 markers in 15 rules that stock blocks break and sign-off does not judge; LVS) | 2,444 |
| DRC deck on every window | 33,231 markers in 16 rules over 169 windows, all of them rules that stock blocks break | 3,038 |

The wall times come from the groups' log files, two groups at a time on
a machine at a load of 20 to 25. The timing group read:

    OPEN  slack  setup/func/SS: -0.020671 ns (at least 0), u_core.u_butterfly.u_re[5]$_DFF_P_/Q to u_core.u_butterfly.g_multiply[3].re_re_q[34]$_DFF_P_/D; 3 of 3236 endpoints miss, by 0.03728 ns in all; hold/func/FF: -0.000341 ns (at least 0), u_core.bank_a_wdata_q[11]$_DFF_P_/Q to u_core.u_bank_a_ram0.g_macro.u_macro/wd_in[11]; 4 of 3113 endpoints miss, by 0.000696 ns in all

The hold misses sit under the same slack check and the same pending row
as the setup misses, whose text names setup alone. The mutant run left
two survivors in control logic (fft_core.sv, handoff_first_q inverted,
and fft_host.sv, busy_acknowledge_q stuck at 0), within its bar. The
first run of the target was stopped during the whole-die DRC by a stop
meant for another run in the same process group; the DRC was then run
alone with the same command (50 min 38 s, 0.45 GB). The first build had
33,200 markers in the same 16 rules (section 4); the markers are not
compared one by one, because the placements differ. The cell and endpoint comparison of
section 3 and the run time of section 5 remain those of the first build.

## 1 The drop

The rounding sits in the scaling stage of the butterfly, between the
rounded products (v_re_q, v_im_q) and the output lanes (out_lanes). It is
two register stages after the multiplier product registers (re_re_q,
im_im_q, re_im_q, im_re_q), whose top bits limit the first start. The
plan expected the drop to add logic on those limiting paths, but it does
not touch them.

Synthesis gave the counts below (the flow's synth_stat.txt, SRAMs left
out).

| Figure | First start | Drop | Change |
|---|---|---|---|
| Cells after synthesis | 33,750 | 34,214 | +464 (+1.4%) |
| Standard-cell area after synthesis | 3,778.3 um2 | 3,817.3 um2 | +39.1 um2 (+1.0%) |

The die, the rows and the placement of the 12 SRAMs are equal in both
DEFs. The 121 ports keep their names and edges.

## 2 Figures

The judge (tests/judge/judge.py measure tests/cases/fft/judge-drop.toml
--signoff-out build/signoff/fft-drop-start --jobs 4, as
tests/eco/run_block.py calls it) timed sign-off's netlist and extraction of
the drop's start in each scenario, in 283 s. Setup fails in func/SS alone,
at two endpoints. Hold and the electrical limits are met everywhere.

    func/SS     WNS    -8.37 ps  TNS    -8.38 ps  hold failures     0  electrical     0
    func/TT     WNS     0.00 ps  TNS     0.00 ps  hold failures     0  electrical     0
    bringup/SS  WNS     0.00 ps  TNS     0.00 ps  hold failures     0  electrical     0

The scenario figures are listed below.

| Scenario | WNS (ps) | TNS (ps) | Setup failures | Hold failures | Worst hold or removal slack (ps) | Electrical |
|---|---|---|---|---|---|---|
| func/SS | -8.37 | -8.38 | 2 | 0 | +24.6 | 0 |
| func/TT | 0 | 0 | 0 | 0 | +15.6 | 0 |
| func/FF | 0 | 0 | 0 | 0 | +1.5 | 0 |
| bringup/SS | 0 | 0 | 0 | 0 | +24.6 | 0 |
| bringup/TT | 0 | 0 | 0 | 0 | +15.6 | 0 |
| bringup/FF | 0 | 0 | 0 | 0 | +1.5 | 0 |

The slow-corner WNS is -8.37 ps, 0.63% of the period. That is outside
the band of 5 to 10% in which the first start was frozen, and it is
recorded as it fell, because the period is not retuned for a drop. The
two failing endpoints are u_core.u_butterfly.g_multiply[1].im_re_q[35]
(-8.37 ps) and u_core.u_butterfly.g_multiply[3].re_re_q[34] (-0.01 ps).

The block figures below come from the same measurement at the FF corner,
and from sign-off's layout and timing groups.

| Figure | Value |
|---|---|
| Cells | 38,163 (38,151 standard cells, 12 SRAMs) |
| Standard-cell area | 4,311.4 um2 |
| Core area | 13,731 um2, of it 4,213 um2 SRAMs |
| Standard-cell utilization of the core outside the SRAMs | 45.3% (placement density setting 0.65) |
| Utilization of the whole core (standard cells, 88.8 um2 of taps and the SRAMs) | 62.7% |
| Standard-cell leakage at FF | 73,731.1 nW |
| RVT | 28,079 cells (73.6%), 2,885.2 nW (3.9%) |
| LVT | 1,886 cells (4.9%), 1,922.2 nW (2.6%) |
| SLVT | 8,186 cells (21.5%), 68,923.7 nW (93.5%) |
| Worst slew | 288.8 ps at FF, 278.4 ps at SS (limit 320 ps), no pin over |
| Worst capacitance | 19.01 fF at FF (limit 23.04 fF), no pin over |
| Largest fanout | 170 loads (net3829, a placement buffer); neither Liberty nor the SDC limits fanout |
| Worst clock slew | 22.8 ps (limit 60 ps) |
| Pointer-bus clock spread | at most 10.3 ps at launch and 10.1 ps at capture, against 50 ps |

RVT holds 73.6% of the standard cells, against the plan's 80%, as on the
first start (72.8%).

## 3 Against the first start

Both starts were measured by the judge with the same configuration but
for the input paths, and their sign-off timing groups ran on the same
machine. The figures are compared below.

| Figure | First start | Drop | Change |
|---|---|---|---|
| func/SS WNS | -115.89 ps | -8.37 ps | +107.52 ps |
| func/SS TNS | -2,222.84 ps | -8.38 ps | +2,214.46 ps |
| func/SS setup failures | 47 | 2 | -45 |
| Endpoints within 50 ps of a setup failure at func/SS | 100 | 29 | -71 |
| Worst hold slack, FF | +3.43 ps | +1.48 ps | -1.95 ps |
| Hold endpoints within 5 ps at func/FF | 5 | 48 | +43 |
| Standard cells | 38,495 | 38,151 | -344 (-0.9%) |
| Standard-cell area | 4,333.6 um2 | 4,311.4 um2 | -22.2 um2 (-0.5%) |
| Standard-cell leakage at FF | 74,313.6 nW | 73,731.1 nW | -582.5 nW (-0.8%) |
| Timed endpoints (sign-off) | 6,842 | 6,882 | +40 |

The routed cells differ by kind as the table below gives (counted in
6_final.v).

| Kind | First start | Drop | Change |
|---|---|---|---|
| Buffers | 6,092 | 5,270 | -822 |
| Inverters | 10,716 | 10,931 | +215 |
| Full and half adders | 6,301 | 6,331 | +30 |
| Other logic | 12,598 | 12,831 | +233 |
| Registers | 2,614 | 2,614 | 0 |
| Tie cells | 174 | 174 | 0 |
| RVT | 28,027 | 28,079 | +52 |
| LVT | 2,345 | 1,886 | -459 |
| SLVT | 8,123 | 8,186 | +63 |

The endpoints of func/SS were paired by name. Of 3,421 constrained
endpoints in the first start and 3,441 in the drop, 3,317 have the same
name in both. The rest do not pair. They are 103 and 123 max-delay
endpoints whose names synthesis generated (_67007_/SN and the like), with
at least 1,101 ps of slack in the first start and 1,263 ps in the drop,
and one register in each (u_core.u_butterfly.u_re[54] in the first start,
u_re[18] in the drop) with over 1 ns of slack.

| Change at func/SS, paired endpoints | Count |
|---|---|
| Worse in the drop | 1,390 |
| Worse by more than 20 ps | 767 |
| Worse by more than 50 ps | 386 |
| Worse and within 100 ps of failing | 26 |
| Failing in the drop and not in the first start | 1 |
| Better in the drop | 1,927 |

The one new failure is g_multiply[1].im_re_q[35], from +8.20 to -8.37 ps.
The 26 endpoints that are worse and within 100 ps of failing are listed
below, closest to failing first.

| Endpoint | First start (ps) | Drop (ps) |
|---|---|---|
| u_core.u_butterfly.g_multiply[1].im_re_q[35] | 8.20 | -8.37 |
| u_core.u_butterfly.g_multiply[1].im_re_q[33] | 50.38 | 37.21 |
| u_core.u_butterfly.g_multiply[3].re_re_q[30] | 59.57 | 53.59 |
| u_core.u_butterfly.g_multiply[3].im_im_q[31] | 70.83 | 53.79 |
| u_core.u_butterfly.g_multiply[3].re_im_q[28] | 90.94 | 70.98 |
| u_core.u_butterfly.g_multiply[1].im_re_q[31] | 91.01 | 76.43 |
| u_output.out_im[11] | 245.37 | 78.96 |
| u_core.u_butterfly.g_multiply[3].im_im_q[13] | 494.15 | 83.93 |
| u_output.out_im[14] | 175.21 | 87.72 |
| u_output.out_re[13] | 327.13 | 88.34 |
| u_core.u_butterfly.g_multiply[3].im_im_q[28] | 144.88 | 90.65 |
| u_output.out_re[14] | 226.93 | 91.07 |
| u_core.u_butterfly.t2_im_q[15] | 452.12 | 91.25 |
| u_core.u_butterfly.t2_im_q[16] | 450.47 | 91.30 |
| u_output.out_re[9] | 332.04 | 91.69 |
| u_output.out_re[11] | 299.74 | 91.91 |
| u_output.out_im[9] | 237.00 | 92.91 |
| u_output.out_re[10] | 308.05 | 93.92 |
| u_output.out_re[5] | 324.59 | 94.34 |
| u_output.out_re[12] | 302.15 | 94.58 |
| u_output.out_re[6] | 263.92 | 95.25 |
| u_output.out_im[12] | 285.17 | 95.76 |
| u_output.out_re[8] | 208.57 | 96.11 |
| u_core.u_butterfly.g_multiply[3].re_im_q[26] | 134.44 | 97.09 |
| u_core.u_butterfly.t3_re_q[14] | 166.81 | 97.76 |
| u_output.out_im[3] | 316.07 | 98.83 |

The scaling stage that holds the new rounding is not among them. Its 128
out_lanes endpoints have at least +100.4 ps in the drop against +7.6 ps
in the first start, and the rounded products (v_im_q) went from -25.5 to
+80.4 ps.

The drop's start is far less critical than the first, and the flow logs
show where that came from. Before the clock-tree step's repair, the drop
had fewer failing endpoints (148 against 214) and half the endpoint TNS,
though a worse WNS. The bounded repair then left it at -57.6 ps, against
-156.5 ps on the first start, and after the global route at -54.9 ps,
against -167.6 ps:

    first  4_1_cts  final | 0 | 2061 | 46 | 0 | 148 | +0.0% | -156.519 | -28474.7 | -6633.0 | 108
    drop   4_1_cts  final | 0 | 1988 | 54 | 0 | 150 | +0.1% |  -57.628 |  -3531.0 |  -752.9 |  33
    first  5_1_grt  final | 0 | 1589 | 39 | 0 | 211 | +0.0% | -167.603 | -29839.4 | -7518.9 | 121
    drop   5_1_grt  final | 0 | 1536 | 37 | 0 | 192 | +0.0% |  -54.904 |  -4777.0 | -1018.4 |  35

Detailed routing and extraction gained about 50 ps on both. The netlist
change is small and off the limiting paths, so the difference comes from
a new placement of a slightly different netlist and from where the
bounded repair spent its moves, not from the rounding. The hold repair
added 864 buffers in the drop (669 and 195) against 1,892 (1,543 and 349)
in the first start. Those 1,028 fewer hold buffers more than make up the
drop's 822 fewer buffers.

## 4 Sign-off

`make fft-signoff-drop` ran every group on the drop's start alone
(tests/signoff/run_groups.py --start signoff/fft-drop.toml --out
build/signoff/groups-drop -j 3), each group in its own folder. Its first
step, `make fft-drop-start`, kept all six stages of build/fft-full-even.
signoff/fft-drop.toml reads only build/fft-full-even, the drop's GDS and
the block's SDC and limit files, and nothing in the first start's build
folder changed during the run. The verdicts are listed below.

| Group | Verdict | Time (s) |
|---|---|---|
| GDS stream | written, 183 cells, the SRAMs as black boxes | 13 |
| function | pass (design, bench, coverage 99.7% of lines and 99.3% of branches, mutants 100% and 85% in control logic, gatesim) | 379 |
| logic | pass (size 34,214 cells, equiv, rtl, structure, crossings 12 of 12); frozen N/A | 119 |
| timing | fail on slack alone, open with the pending row (below) | 662 |
| layout | pass (placement, macros, grid, routing, power 34.20 mW, IR drop 0.49%); antenna N/A | 361 |
| decks | pass (DRC on 36 of 169 windows, 9,382 markers in 16 rules that stock blocks break and sign-off does not judge; LVS) | 750 |
| DRC deck on every window | 33,200 markers in the same 16 rules | 1,734 |
| project | lock pass; rebuilt, levels, goals and faults N/A; record failed (below) | 1 |

Sign-off's timing group read:

    FAIL  slack        47 of 48 items passed, 200 s
            fail setup/func/SS: -0.00837 ns (at least 0), u_core.u_butterfly.u_im[0]$_DFF_P_/Q to u_core.u_butterfly.g_multiply[1].im_re_q[35]$_DFF_P_/D; 2 of 3236 endpoints miss, by 0.00838 ns in all
    figures: period_ns=1.335 setup_slack_ns=-0.00837 hold_slack_ns=0.001485 timed_endpoints=6882 exceptions=38 excepted_endpoints=4624 max_delays_ns=5.2

Sign-off and the judge agree on WNS and TNS. The setup misses are the
tool's work, as on the first start, so the row fft-drop:slack was added
to signoff/pending. The timing group, run again with the row (`signoff
run signoff/fft-drop.toml --only timing --out
build/signoff/groups-drop-recheck/fft-drop-timing -j 3`, 1,022 s on the
loaded machine), read the same figures with slack open:

    OPEN  slack        47 of 48 items passed, 494 s
            fail setup/func/SS: -0.00837 ns (at least 0), ... 2 of 3236 endpoints miss, by 0.00838 ns in all [open: the netlist drop's start misses setup in func/SS at the first start's period, which a drop keeps (WNS -8.4 ps at 1,335 ps, 2 endpoints); repairing it is the ECO tool's job]

Every other check of the group passed: corners, parasitics, electrical,
clocks (clock slew and port skew), sdc, constrained and exceptions. The
project group passed lock. Its record check failed with "the checks that
ran gave no figure", since it compares the figures of a whole run with
runs/signoff.csv, which the project does not keep.

The whole-die DRC run found 33,200 markers against 32,962 on the first
start, in the same 16 rules. They are not compared marker by marker,
because the placements differ.

## 5 Run time

The step logs give the times below (tests/cases/fft/flow/flow_figures.py).
The first start's column comes from the step logs of its rebuild at
NUM_CORES=12, which took 5,631 s from start to end. Its original build at
four and five cores took 9,574 s.

| Stage | Drop, elapsed (s) | Drop, peak memory (GB) | First start rebuilt, elapsed (s) |
|---|---|---|---|
| Synthesis | 296 | 0.36 | 297 |
| Floorplan | 511 | 0.82 | 532 |
| Placement | 429 | 1.17 | 804 |
| Clock tree, with repair | 1,378 | 1.88 | 961 |
| Global route, with repair | 2,666 | 2.32 | 1,582 |
| Detailed route | 2,961 | 10.93 | 1,176 |
| Fill and final report | 214 | 2.28 | 247 |
| All | 8,454 | 10.93 | 5,600 |

run_flow.sh reported 8,483 s from start to end.

## 6 Placement

![Placement of the drop's start](pictures/fft-drop-start-placement.png)

The picture is the flow's final placement image, scaled to 640 pixels.
The SRAMs and the die are those of the first start. The pins are not:
the flow places them from the global placement (step 3_2_place_iop), so
115 of the 121 pins moved along their own edges, by up to 95.6 um. No pin
changed edge.

## 7 Frozen files

The SHA-256 digests of the drop's outputs are given below. The SPEF
holds a date line, so its digest differs from build to build.

| File | SHA-256 |
|---|---|
| 6_final.v | `ad5518eb73e2504f675476f98475dc63157d4bd83b6c58d623f0de2462e09e97` |
| 6_final.def | `00ab60925f4a6627acb939684bd772a49cf82da78529088cea48ea7efe3f67bb` |
| 6_final.sdc | `9f781f254dd06d6697593c2986d28c549fcfc488f9da1853f4e38424644e2bdb` |
| 6_final.spef | `07822208827dc4c74e867f5215a248dc79f2421e3ca1d14c76db32d81539d2ab` |
| 6_final.odb | `98b74d6740a166c6aff89099fb750f0d2da4c086c013dd1cc6bd29bc34531c61` |

The netlist and DEF digests are in tests/cases/fft/flow/start-drop.sha256,
and `make fft-drop-start` compares them after the flow, as `make
fft-start` does with start-full.sha256. The check adds nothing to the
stage stamps, so it did not make the flow rebuild. On commit e62f9ed
`make fft-drop-start` kept all six stages and read:

    check_digests: 2 files of /work/wt-drop/build/fft-full-even/results/asap7/fft_full/base match tests/cases/fft/flow/start-drop.sha256

With one digit of the recorded netlist digest changed, run_flow.sh kept
the stages again and stopped with exit status 1. The first start's
digests do not match the drop's build either.

The inputs of the drop are the frozen files of the first start, with the
digests of commit 44c3c79 below for those that differ. The RTL sources
gained the ROUND_EVEN parameter, config.mk passes it to synthesis, and
run_flow.sh takes the rounding and the digest file. The half-up value is
meant to elaborate the first start's cells, which the rebuild of section 8
checks.

| File | SHA-256 at commit 44c3c79 |
|---|---|
| tests/cases/fft/rtl/fft_butterfly.sv | `ab8fa8bd3105fd7bab249d4cba7df597b602a8a9c34aa1f9970f63b75a309fbd` |
| tests/cases/fft/rtl/fft_core.sv | `4f496920e5e44c202164e5c97a888d832c41e284b6910a21912b4b42e85a92b9` |
| tests/cases/fft/rtl/fft_engine.sv | `b7d7cc49ab2f50f67163fe6a5b5bdee9ce280e796ef7dc87d2fd40e6e32d465c` |
| tests/cases/fft/flow/config.mk | `d5b220cf08b2f266b202712ba6439f10fa5db99ca10c2e3dbe4f62c138fc32e8` |
| tests/cases/fft/flow/run_flow.sh | `c57c7f3a2d7c7c94eccdd1f2e05ce98ab6546ae9ad137c9dde284c2fc60e5621` |
| designs/fft-drop.json | `ac464aec5ee27fa3fab11a09c89967ec79568c9b03863f171329660e855fa0a0` |
| signoff/fft-drop.toml | `d898cde496caf02f9765542cc360feb4ce60606a514a65086270647952c562af` |

## 8 The first start from the new sources

A clean clone of main after the drop's first merge (commit 0ab2193), with
an empty build folder, ran `make fft-start` at NUM_CORES=5 beside other
flows and runs (a load average of 20 to 37 on 15 cores). The butterfly's
rounding is now a parameter, and the frozen start takes its half-up value.
Every stage ran, and the target's digest check passed:

    run_flow: fft full half_up took 11096 s
    check_digests: 2 files of /work/run-c/build/fft-full/results/asap7/fft_full/base match tests/cases/fft/flow/start-full.sha256

The rebuild took 3 h 5 min with a peak of 11.3 GB in detailed routing
(71 minutes of it), against 3,441 s on an idle machine. The synthesized
netlist differs from the frozen one only in the source line numbers of its
attributes, which the flow drops from 6_final.v.

### 8.1 Rebuild on a new machine

The build folders did not survive a change of machine. In a clean clone of
commit 8b4c9d5 with an empty build folder, `make fft-start` (NUM_CORES=6)
and then `make fft-drop-start` (NUM_CORES=4), the drop started as soon as
the first start's placed pins were written, ran beside the LDPC start's
rebuild. The drop took 1 h 16 min 29 s with a peak resident size of
11.1 GB (clock tree 788 s, global route 1,179 s, detailed route 1,866 s at
10.61 GB), and both digest checks passed:

    check_digests: 2 files of .../build/fft-full-even/results/asap7/fft_full/base match tests/cases/fft/flow/start-drop.sha256

So the drop's start rebuilds byte for byte from committed files, with the
first start's pins taken from a first start that was itself rebuilt.
Every sign-off group then ran again on this build beside the tool's
result and passed, slack open as before, with the same 33,231 stock
markers on the whole die (runs/tool-drop.md, section 2).

## 9 Failed, not run, and weaknesses

The following failed or did not run.

- The slow-corner WNS lies far outside the band of 5 to 10% that the
  first start was frozen in (-8.37 ps on the first build, -20.67 ps on
  the frozen rebuild, 1.5% of the period). It is kept, because a drop
  keeps the period, but the frozen start's TNS of -37.28 ps leaves the
  tool three endpoints to repair, and the 85% cut is then a cut of about
  32 ps.
- The first build did not keep the pins (section 6). The flow now reads
  the first start's pin placement, and the frozen start was rebuilt with
  it (section 0).
- Sign-off's record check failed: it needs the figures of a whole run and
  the project keeps no runs/signoff.csv. A whole `signoff run` without
  --only was not run on this start.
- The DRC markers of the whole die were counted, not compared with the
  first start's, since the two layouts differ.
- The tool has not run on this start (`make fft-drop-eco`).
- Whether a second build repeats the frozen start's digests was not shown
  for the rebuild with the first start's pins.
- Power (34.20 mW) and IR drop (0.67% on the frozen start) are estimates, because the SRAMs'
  views carry no real power data and the activity comes from a run
  without cell delays.

Weaknesses found on the way:

- The plan expects the rounding to add logic on the multiplier output
  paths that limit the block. It sits two register stages later, so the
  drop exercises the tool on the stock flow's variation from one
  placement to the next rather than on the change.
- The hold margin at FF is thinner than on the first start (48 endpoints
  within 5 ps, worst +1.48 ps), so setup changes on the drop will meet
  the hold guard more often.
- The digest check runs only after the flow. A changed input rebuilds
  build/fft-full-even for over two hours before the check stops, and the
  frozen drop start is overwritten by then.
