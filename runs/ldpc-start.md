# LDPC decoder start

This is the start and baseline of the LDPC decoder (Z = 11, four
fakeram7_64x28), frozen at a clock period of 2,420 ps. It was built by
`make ldpc-start` (tests/cases/ldpc/flow/run_flow.sh full) from an empty
build folder on the flow inputs of commit b5e8b1e, which differ from the
frozen files below only in the digest check that later commits added.
The choice of period is recorded in runs/ldpc-flow-attempts.md,
sections 3 to 5.

## 1. Figures

The judge (tests/judge/judge.py measure tests/cases/ldpc/judge.toml)
timed sign-off's netlist and extraction in each scenario. Setup fails in
func/SS alone, hold is met everywhere, and eight pins at SS and four at FF
are over the slew limit.

| Scenario | WNS (ps) | TNS (ps) | Setup failures | Hold failures | Electrical |
|---|---|---|---|---|---|
| func/SS | -164.08 | -67,090.34 | 684 | 0 | 8 |
| func/TT | 0 | 0 | 0 | 0 | 0 |
| func/FF | 0 | 0 | 0 | 0 | 4 |

The WNS is 6.8% of the period. The worst hold slack is +2.6 ps at FF. The
slew misses are all loads of one net, which a BUFx5 placed by the stock
repair (place18500) drives with 40 loads, and the worst is 325.8 ps
against 320 ps. Capacitance is met with 13.8 fF to spare at the worst
pin, and neither Liberty nor the SDC sets a fanout limit. The block
figures below come from the same measurement at FF and from sign-off's
layout group.

| Figure | Value |
|---|---|
| Cells | 37,894 (37,890 standard cells, 4 SRAMs) |
| Synthesis | 29,352 cells (29,348 in sign-off's size check), 1,770 registers |
| Standard-cell area | 4,221.8 um2 |
| Core area | 6,737.1 um2, of it 351.1 um2 SRAMs |
| Utilization of the core (sign-off's utilisation_pct) | 68.3% |
| Standard-cell leakage | 89,764.2 nW |
| RVT | 20,826 cells (55.0%), 2,233.3 nW (2.5%) |
| LVT | 8,386 cells (22.1%), 7,015.7 nW (7.8%) |
| SLVT | 8,678 cells (22.9%), 80,515.2 nW (89.7%) |
| Clock latency, skew and slew | 249.8 ps at SS, 19.9 ps, 22.4 ps |
| Power (workload run), IR drop | 10.84 mW, 0.47% (3.3 mV) |

The plan asks for at least 80% of the standard cells RVT. The stock
repair, given all three flavours, leaves 55.0% at 2,420 ps and left 58.1%
at 2,600 ps, where setup was met, so no period in the band gives a start
that is 80% RVT with this flow. The start keeps the requirements' WNS band
and misses the plan's floor by 25 points.

## 2. Sign-off

Each group ran with its own output folder, the first three at once.

| Group | Command | Verdict |
|---|---|---|
| timing | `signoff run signoff/ldpc.toml --only timing --out build/signoff/ldpc-start` | slack and electrical failed, the other six checks passed |
| logic | `... --only logic --out build/signoff/ldpc-start-logic` | passed (size, structure, crossings, equiv, rtl), frozen N/A |
| function | `... --only function --out build/signoff/ldpc-start-function` | passed (design, bench, gatesim, coverage 100% of lines and branches, mutants 90% and 95% in control) |
| layout | `... --only layout --out build/signoff/ldpc-start-layout` | placement, grid, routing, macros, power and IR drop passed, antenna N/A |
| decks | `tests/signoff/run_groups.py --start signoff/ldpc.toml --groups decks --out build/signoff/groups-ldpc-decks -j 3` | DRC and LVS passed |

Sign-off's timing group read:

    FAIL  slack        23 of 24 items passed, 188 s
            fail setup/func/SS: -0.16408 ns (at least 0), message_q[10][74]$_DFF_P_/Q to decisions[20]$_DFFE_PP_/D; 684 of 1897 endpoints miss, by 67.09 ns in all
    FAIL  electrical   5 of 7 items passed, 188 s
            fail slew/func/SS: 8 pins over; worst _54593_/A2 0.3258 ns (at most 0.32), _54592_/B 0.3258 ns (at most 0.32)
            fail slew/func/FF: 4 pins over; worst _54593_/A2 0.3229 ns (at most 0.32), _54592_/B 0.3229 ns (at most 0.32)

Both failures are the tool's work, so they stand on the pending list
(signoff/pending, rows ldpc:slack and ldpc:electrical). The first decks
run stopped because tests/signoff/run_groups.py streamed the GDS with
the FFT engine's top cell; it now takes the top from the design
description. The DRC deck on every window (tests/signoff/drc_whole.py on the
stream of the frozen start, -j 3) then ran from 18:47 to 19:14 on the
day the start was built, on all 81 windows. Its printed summary was not
kept, and these figures were read from the markers.txt that it
writes once every window has finished: 21,898 markers in 17 rules, every
one of them in sign-off's list of rules that stock blocks break (the
largest V4.M5.AUX.2 with 9,326, V2.M3.AUX.2 with 4,471 and V1.S.4 with
1,902), so no marker lies in a rule that sign-off judges. The FFT
engine's starts break 16 of those rules; the LDPC start adds 9 markers
of M1.S.4-5. `make ldpc-signoff`,
which runs the same groups one after another, was not run as one
target. The mutant survivors that the function group printed are listed
in section 5.

## 3. Run time

The step logs give the time below (tests/cases/fft/flow/flow_figures.py).
/usr/bin/time -v measured 2:30:35 and a peak resident size of 10.8 GB for
the whole make target, on five cores of a machine at a load of 25 to 33.

| Stage | Elapsed (s) | Peak memory (GB) |
|---|---|---|
| Synthesis | 248 | 0.46 |
| Floorplan | 428 | 0.80 |
| Placement | 764 | 1.14 |
| Clock tree, with repair | 697 | 1.17 |
| Global route, with repair | 937 | 1.55 |
| Detailed route | 5,678 | 10.28 |
| Fill and final report | 242 | 1.63 |
| All | 8,995 | 10.28 |

## 4. Placement

![Placement of the LDPC start](pictures/ldpc-start-placement.png)

## 5. Frozen files

`make ldpc-start` compares the rebuilt 6_final.v and 6_final.def with the
digests below (tests/cases/ldpc/flow/start-full.sha256) and stops if
either differs. The check passed on this build and failed, as it should,
on a digest file with one digit changed. A second build from an empty folder was started with `make ldpc-start`
in a clean clone of commit 643c490 at NUM_CORES=4, beside the first FFT
start's tool run. Synthesis, floorplan, placement and clock tree took
187, 264, 497 and 971 s. The build was stopped in detailed routing, to
free its 9 GB for the route check of the tool run beside it, so the
final digests were not compared. Every result file of the four stamped
stages is byte-equal to the frozen build's (1_synth.odb to 4_cts.odb,
3_2_place_iop.tcl and the SDC files), as is the global route's
route.guide. The two 5_1_grt.odb files differ, but the DEF and Verilog
that OpenROAD writes from each are byte-equal, so placement and netlist
agree through global routing and the difference lies in data that
neither holds. Whether detailed routing repeats was not shown by that
build.

The build folder did not survive a change of machine, so `make
ldpc-start` ran again from an empty folder on commit 8b4c9d5 at
NUM_CORES=5, beside the first FFT start's rebuild and the drop start's. It
took 51 min 36 s with a peak resident size of 10.9 GB (detailed routing
1,745 s, 10.35 GB), and its 6_final.v and 6_final.def matched the digests
below:

    check_digests: 2 files of .../build/ldpc-full/results/asap7/ldpc_z11/base match tests/cases/ldpc/flow/start-full.sha256

So the start rebuilds byte for byte through detailed routing on this
machine. The sign-off groups were not run again on this build.

| File | SHA-256 |
|---|---|
| 6_final.v | `65ffc8904fc1156436e29859897df848ddb1749161be81a039a54bb622b09081` |
| 6_final.def | `960380154cbcd4e692f7f5c59e5f862e3af63e1299c3174302abe4a67020cf4b` |

Sign-off's mutant run left four survivors, within its bars. Two are
equivalent or nearly so (the first-iteration term of the old message's
sign, whose magnitude is already zero, and a bit of the posterior clip's
constant). Two show gaps of the testbench: a load that writes every
column in every load cycle (ldpc_decoder.sv, `load_column == j` stuck at
1) and an input frame flag that is never reset (ldpc_buffer.sv,
frame_open_q). The second means that no run sends a continuation beat
without in_first after a reset in mid-input.
