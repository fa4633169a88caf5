# FFT engine start at the CI size

This record is of the start built before commit fe7bcad. That commit
changed the RTL and constraints, and the CI start was built again as a new
start with a new baseline (runs/fft-starts-rebuilt.md).

This run took the FFT engine's CI configuration (N = 64, 3-bit data,
4-bit twiddles, 6-bit words in 12 fakeram7_64x21, a 95.04 × 36.72 um die)
through the stock flow at a core period of 540 ps, with
`tests/cases/fft/flow/run_flow.sh ci 540` on three cores (NUM_CORES=3,
under nice) of a machine whose load average stayed between 15 and 20. The
flow's inputs are those of commit 5fc5312, and the stage stamps of the
build equal the ones that commit's run_flow.sh computes. This is a new
start with a new baseline. It replaces the reduced start
(runs/fft-reduced-start.md) in CI, and the reduced start is kept as a
make target outside CI. The start was frozen with this record, before
any tool run on it.

## Why the reduced flow took so long

The reduced start was rebuilt on unchanged inputs beside this work, with
five threads, in 1,466 s, of which detailed routing took 770 s and 3,306
s of CPU time (its log, 5_2_route.log). The earlier 3,913 s came from the
same work on two cores of a loaded machine. The router converged in four
passes and a final pass of guide tiles. Its passes are listed below.

| Pass | Violations after it | CPU (min:s) | Elapsed (min:s) |
|---|---|---|---|
| Pin access | | 6:55 | 1:23 |
| 0 | 3,639 | 13:47 | 2:53 |
| 1 | 531 | 18:54 | 4:04 |
| 2 | 431 | 11:32 | 2:41 |
| 3 | 5 | 5:09 | 1:13 |
| 4, guide tiles | 0 | 0:07 | 0:03 |

The SRAMs do not hold it up. Pin access found an access point for each of
the 306 SRAM pin shapes and for each of the 59,884 standard-cell pins,
and global routing used 17.3% of the routing resources with no overflow
on any layer (M2 at 39%). The violations left after the first pass lie
in the standard-cell rows, on M1 and M2:

    Viol/Layer          M1     M2     V2     M3     V3     M4
    Metal Spacing      753     62      0    172      0     10
    Short              213    227      1     57      5     31
    eolKeepOut           0    867      0     79      0     48
    Recheck              0    538      0    292      0     47

The time is therefore the router's work on 23,111 nets at about 0.13 CPU
seconds a net, two thirds of it in the passes that clear the end-of-line
and spacing violations between dense cells. The CI size routes at the
same rate (0.14 to 0.15 CPU seconds a net), so only a smaller netlist
shortens the route.

## Choice of the size

Every twiddle SRAM must hold part of a twiddle entry, or synthesis removes
it (6 TW_W > 3 RAM_W). A trial with 4-bit data and 4-bit twiddles in
21-bit words kept 10 of the 12 SRAMs, so the CI size writes narrower words
into the macro (doc/fft.rst, section 10). The sets below were synthesized
by the stock flow's Yosys step.

| RAM_W | DATA_W | TW_W | Multipliers | Standard cells after synthesis |
|---|---|---|---|---|
| 10 | 5 | 6 | 7 × 6 | 7,075 |
| 8 | 4 | 5 | 6 × 5 | 5,615 |
| 6 | 3 | 4 | 5 × 4 | 4,154 |
| 5 | 2 | 3 | 4 × 3 | 3,017 |

The two smallest were taken through the whole flow, at periods chosen from
the floorplan step's repair, which swaps flavors and sizes on wire-free
timing. That repair closed setup at 600 ps and ended at -23.1 ps at 550 ps
for the 5 × 4 set, and closed at 500 ps and ended at -29.1 ps at 450 ps for
the 4 × 3 set, which puts their limits near 573 and 479 ps. The two flows
ran with the stage targets of run_flow.sh and config-ci.mk's settings,
from a script outside the repository that set the word widths (its runs
are not starts). Their figures follow, timed on the flow's own extraction
with flow.sdc at the slow corner.

| Set | Period (ps) | Flow time (s) | Standard cells | Nets | Route (s) | WNS (ps) | Worst endpoints |
|---|---|---|---|---|---|---|---|
| 5 × 4 | 530 | 805 | 5,140 | 5,832 | 390 | -48.5 | multiplier sums (v_im_q), then read-out queue |
| 4 × 3 | 445 | 763 | 3,946 | 4,447 | 429 | -108.4 | read-out queue counters (queue_count_q, readout_credit_q) |

The flow time hardly follows the size. A straight line through the two
points gives about 625 s for no cells at all and 0.035 s a cell. Each of
the 14 steps reads the Liberty files of both corners and all three
flavors (10 to 15 s each), the tree and global-route steps run the stock
repair, and the router's time varies from run to run: on the smaller set a
pass of stubborn tiles took 2:58 for 6 violations. The 4 × 3 set also
fails setup first on the read-out queue's counters, whose paths do not
shrink with the words, and not on full adders. The 5 × 4 set is therefore
the CI size. Its whole flow takes 13 to 16 minutes on three cores of this
loaded machine, over the ten minutes that the plan gives it, and no
smaller set of the engine brings it under.

## Choice of the period

At 530 ps the 5 × 4 set ended 9.2% of the period negative, close to the
band's edge, with two read-out queue endpoints among the failing ones. At
540 ps it ended 6.4% negative, and its failing endpoints are the
multipliers' product sums and the butterfly's scaling, both on chains of
full adders, with two read-out queue endpoints. On the worst path every
cell but one half adder is SLVT already (sign-off's setup report):

    u_core.u_butterfly.g_multiply[1].re_im_q[1]$_DFF_P_/Q to
    u_core.u_butterfly.g_multiply[1].v_im_q[3]$_DFF_P_/D   -34.3 ps
    five FAx1_ASAP7_75t_SL, then HAxp5_ASAP7_75t_R (115 ps) and an inverter

The stock hold repair left nine endpoints of the forwarded outputs
failing hold in every scenario (u_core.handoff_*_q to u_output.out_*).
The output registers' clock comes through the divider and its buffer and
arrives 242 ps after the handoff registers' clock, against a data path of
145 ps. With the slow and the fast corner in one session the stock repair
saw these endpoints 390 ps short and stopped (RSZ-0064), as on the full
size (README, known issues). Setup on the same paths has a whole core
period, so they can be fixed, and they are left to the tool.

## Figures

The judge (tests/judge/judge.py measure tests/cases/fft/judge-ci.toml)
timed sign-off's netlist and extraction of this start in each scenario.

| Scenario | WNS (ps) | TNS (ps) | Setup failures | Hold failures | Electrical |
|---|---|---|---|---|---|
| func/SS | -34.34 | -173.18 | 11 | 9 | 0 |
| func/TT | 0 | 0 | 0 | 9 | 0 |
| func/FF | 0 | 0 | 0 | 9 | 0 |
| bringup/SS | 0 | 0 | 0 | 9 | 0 |
| bringup/TT | 0 | 0 | 0 | 9 | 0 |
| bringup/FF | 0 | 0 | 0 | 9 | 0 |

The block figures below come from the same measurement, at the FF corner.

| Figure | Value |
|---|---|
| Cells | 5,152 (5,140 standard cells, 12 SRAMs) |
| Standard-cell area | 691.0 um2 |
| Standard-cell leakage | 14,785 nW |
| RVT | 3,615 cells (70.3%), 451 nW (3.1%) |
| LVT | 249 cells (4.8%), 211 nW (1.4%) |
| SLVT | 1,276 cells (24.8%), 14,122 nW (95.5%) |
| Pointer-bus clock spread | at most 2.58 ps at launch and 1.26 ps at capture, against 50 ps |

RVT holds 70.3% of the cells, under the plan's 80%, for the reason given
for the full-size start: the stock repair leaves setup failing only at
periods where it has already swapped many cells.

Sign-off's timing group (`signoff run signoff/fft-ci.toml --only timing`)
passed every check but slack, which holds the setup and hold misses above
and is on the pending list (fft-ci:slack):

    FAIL  slack        41 of 48 items passed, 31 s
        fail setup/func/SS: -0.034335 ns (at least 0), ... 11 of 879 endpoints miss, by 0.1732 ns in all
        fail hold/func/SS: -0.12825 ns (at least 0), u_core.handoff_im_q[2]$_DFFE_PP_/Q to
             u_output.out_im[2]$_DFFE_PP_/D; 9 of 876 endpoints miss, by 1.103 ns in all
    figures: period_ns=0.54 setup_slack_ns=-0.034335 hold_slack_ns=-0.12825 timed_endpoints=2074

The logic and layout groups passed size, structure, equiv, crossings (12 of
12), placement, grid, routing and macros. The rtl check failed, because
designs/fft-ci.json can give the RTL no parameters and fft_engine.sv has no
define for the CI set, so the RTL elaborates at the full-size defaults,
which the CI wrapper rejects (`fft_ram: the CI size has no SRAM macro for
256 x 32`); it is on the pending list (fft-ci:rtl). Power and IR drop
could not run, because the design gives no bench workload.

## Run time

The step logs give the time below (tests/cases/fft/flow/flow_figures.py).

| Stage | Elapsed (s) | Peak memory (GB) |
|---|---|---|
| Synthesis | 15 | 0.29 |
| Floorplan | 73 | 0.69 |
| Placement | 93 | 0.82 |
| Clock tree, with repair | 77 | 0.76 |
| Global route, with repair | 193 | 0.91 |
| Detailed route | 429 | 2.96 |
| Fill and final report | 65 | 0.88 |
| All | 946 | 2.96 |

The router needed three passes and two of guide tiles (975, 48, 66, 1 and
0 violations), 14:33 of CPU time and 5:53 elapsed.

## The full size is unchanged

The CI size adds files of its own and a branch of run_flow.sh that the
full size does not take. The full size's stamp chain was computed from
run_flow.sh's digest rules, for the checkout as it stands at /work/main,
once on commit 6a14a2c and once on this branch; both equal the stamps of
the full-size build made on 6a14a2c. run_flow.sh itself, run at one path
with a make that does nothing, gave equal stamps before and after the
change.

| Stage | Stamp (commit 6a14a2c, this branch and the full-size build) |
|---|---|
| synth | 1f73eeae8a100e69697206c6d10aac85f9c451a4207241011e57157f03eb205f |
| floorplan | b0a0fed25224831a76f0182cc0f471933b2188a28fa4d32b90c49959fa0e1781 |
| place | 6d8ae7fd49b1246e650b009b7ec353d0ce95c607193ff7f9c37d8267fcaae76b |
| cts | 2e9f081c4a8e5f8a7faa611d28a886d8aa55de346ac721ec612a75d36d908024 |
| route | b52bbf33d0a2e713aa666745816246c54ffdd5d8ca22bc861ced04bd123e8492 |
| finish | 538747bff6de68300ce1796b49f2bbfc038ea6941b8f81219285e7a05eb8c8bd |

## Testbench

`tests/cases/fft/tb/run.sh ci` passed all 11 runs on the CI set. With one
expected word of the committed vectors changed by a bit, 7 of the 11 runs
failed, as they must.

## Not checked

Sign-off's function group (bench, coverage, mutants, gate simulation) and
its decks (DRC, LVS) were not run on this start. The testbench passes the
CI set to the engine as parameters, so it cannot run on a netlist of this
size. Two rebuilds from clean clones, on three cores each, gave the same
netlist and DEF and a SPEF that differs only in its date (runs/ci-time.md).
Whether a flow on another number of cores rebuilds this start exactly was
not checked.
