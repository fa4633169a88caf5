# CI run time from a clean clone

`.ci/run` was timed twice on this machine, each time on a fresh `git clone`
of the branch with an empty build folder and HOME set to an empty folder,
with NUM_CORES=3 and under nice. The first run (commit a40ad51) ran
`make test` one target after another. The second (commit 82c1ad9) ran it
with three jobs, so that every target that needs no layout runs beside the
flow. The machine's load average was 14 to 20 during the first run and 9 to
14 during the second. Both ended with exit status 2, because `make eco-ci`
ends with RUN_BLOCK MISS when the tool's worker crashes (runs/tool-ci.md).
Every other target passed.

## Time by step

The table gives each step's time, read from the step's own output and the
build folder's file times.

| Step | Sequential (s) | Three jobs (s) |
|---|---|---|
| Virtual environment and packages | about 10 | about 10 |
| Lint | about 3 | ends at 12 |
| Unit, judge, settings and tool tests | 47 | 37, ends at 49 |
| Testbench, CI size | 36 | ends at 52 |
| Synthesis | 18 | 12, ends at 24 |
| Constraint checks | about 13 | ends at 61 |
| Planted faults (5, each caught) | 35 | 33, ends at 85 |
| Floorplan to final report | 818 | 728 |
| tregaron-eco check | 21 | 22 |
| tregaron-eco run (worker crash) | 68 | 86 |
| tregaron-eco replay | 4 | 3 |
| Sign-off and judge of the start, beside the tool | 41 + 15 | 49 + 21 |
| Sign-off of the result | 32 | 34 |
| Judge of the result and comparison | 12 | 18 |
| Whole run | 1,117 | 915 |

In the second run every target but the flow and `make eco-ci` had ended 85
s after the start, while the flow was still placing. The flow took 728 of
the 915 s, 490 of them in the route stage, and `make eco-ci` took the last
163 s. Both rebuilt starts have a netlist and a DEF equal to those of the
frozen start, and a SPEF that differs only in its date line.

## What holds the time

The flow holds it. Its 728 s cannot be cut without changing the stock
flow: each of its 14 steps reads the Liberty files of both corners and
three flavors, the tree and global-route steps run the stock repair at a
period it cannot close, and the router needs three passes on about 5,800
nets. A smaller configuration does not help, because the flow time hardly
follows the size and a smaller set fails setup on control paths rather
than full adders (runs/fft-ci-start.md).

The tool's part is short here only because its worker crashes in the
wiring round. In a run from a copy of the tool that drew no clones
(runs/tool-ci.md) the tool took 198 s, about 110 s more than here, and its
round fell back, so its replay routed nothing. A working wiring round adds
that and a replay with its own route, so CI is likely to take about 18 to
20 minutes once the crash is mended. That figure is an estimate; no
committed run has measured it.

## Not checked

The runs used three cores for the flow. With NUM_CORES unset the flow
takes every core of the machine, which was not timed. Whether the flow
rebuilds the same start on another number of cores was not checked.

## Third run, with the tool's wiring round

`.ci/run` ran once more on a fresh clone of main at commit 079885b, with an
empty build folder and HOME set to an empty folder, with NUM_CORES unset
(the flow took every core) and under nice, on a machine busy with a
full-size tool run and other flows. It ended with exit status 0 in 1,273 s
(21.2 minutes). `make eco-ci` ended with RUN_BLOCK MISS on the seven bars
that eco-check-ci.toml lists as expected misses, which no longer fail the
target (runs/tool-ci.md).

| Step | Time (s) |
|---|---|
| Synthesis, before the other targets | 22 |
| Floorplan | 106 |
| Placement | 327 |
| Tree | 51 |
| Route | 378 |
| Finish | 47 |
| Flow, all stages | 910 |
| tregaron-eco check | 26 |
| tregaron-eco run (wiring round with its route and extraction, fall-back, wire-free round) | 233 |
| tregaron-eco replay | 7 |
| Sign-off and judge of the start, beside the tool | 50 + 20 |
| Sign-off and judge of the result, and comparison | 41 + 16 + 0.2 |
| Whole run | 1,273 |

The flow again holds most of the time, and placement took longer than in
the second run on a busier machine. The tool's run now includes the
wiring round's route and extraction, about 150 s more than the crashed
run. The run is within the CI aim of about 25 minutes but over twenty.

## Fourth figure, the landing run

The landing of commit 8926d80 ran `.ci/run` on a clean checkout of this
machine, with the tool's wiring round and the listed misses of the third
run, and reported a pass in 671 s (11.2 minutes). Its log is not kept
(only a failed landing's is), so its steps cannot be split as above. No
other run loaded the machine at the time, which is the likely reason for
the half of the third run's time.

## Fifth run, with the kept wiring round and the deck check

`.ci/run` ran on a fresh clone of main at commit 4fe7da5, with an empty
build folder and HOME set to an empty folder, under nice, on a machine
that was running a full-size tool run and sign-off of the full-size start
at the same time. It ended with exit status 0 in 909 s (15.2 minutes).
The tool's wiring round is now kept on the CI start, so the replay repeats
its route (runs/tool-ci.md), and the deck check of new wiring ran in it.

| Step | Time (s) |
|---|---|
| Flow, all stages | 666 |
| tregaron-eco check | 19 |
| tregaron-eco run (kept wiring round with route, extraction and deck check, wire-free round) | 122 |
| tregaron-eco replay (route repeated, digests equal) | 25 |
| Sign-off and judge of the start, beside the tool | 39 + 13 |
| Sign-off and judge of the result, and comparison | 42 + 15 + 0.2 |
| Whole run | 909 |

## Sixth run, beside the full-size release run

`.ci/run` ran on a fresh clone of main at commit 718c841, with an empty
build folder, HOME set to an empty folder and NUM_CORES=3, under nice,
while the machine ran the full-size tool run and the whole sign-off of the
full-size start (runs/release-1.0.md). It ended with exit status 0 in
1,076 s (17.9 minutes), within the aim of about 25 minutes and over
twenty. The tool's route settling and the new tests of the route checks,
guard bands and estimates ran in it.

| Step | Time (s) |
|---|---|
| Flow, all stages (detailed route 412) | 787 |
| tregaron-eco check | 26 |
| tregaron-eco run | 152 |
| tregaron-eco replay | 28 |
| Sign-off and judge of the start, beside the tool | 50 + 17 |
| Sign-off and judge of the result, and comparison | 40 + 15 + 0.2 |
| Whole run | 1,076 |

## Seventh run, version 1.0

`.ci/run` ran in the same way on a fresh clone of commit 6ae12bf (version
1.0, the route check compared with the start) beside the end of the last
full-size tool run of the release record, and ended with exit status 0 in
831 s (13.9 minutes); the tool's CI run took 99 s and its replay 20 s.

## Eighth and ninth runs, two wiring rounds at full size beside them

`.ci/run` ran in the same way, with an empty HOME, on fresh clones of
commit 4808f14 (trial and cone changes, resizing with shifts) and of
commit 00571ea (bad input, replay messages and the M2 to M5 default), the
first beside a full-size replay and sign-off. Both ended with exit status 0,
in 658 s and 697 s. The CI block's result kept its listed misses (hold in
every scenario and func/SS TNS).

## Tenth run, beside a full-size tool run

`.ci/run` ran with an empty HOME and `env -i` on a fresh clone of commit
4c4fbe3 (trials that keep restored wires, removals last in a draw, port
nets estimated, the flop_resize fixes, the front-end refusal merged, the
deck check of vacated wiring and the run_block time-out), beside the
rounds of one full-size tool run, and ended with exit status 0 in 799 s
(13.3 minutes). Later commits of that session change the deck check's
start window clean-up, tests and documents.

A second clean clone, of commit af7f1bf (the deck check's start window
clean-up, the GCell helper, tests and records), passed in the same way in
716 s (11.9 minutes) with the machine otherwise idle.

## Eleventh run, beside a full-size run and the small cases

`.ci/run` ran with an empty HOME and `env -i` on a fresh clone of commit
570623f (the deck check's notes of old wiring, shifts through the
front-end refusal, port-net factors, mirrored cells kept at their
lower-left corner, and the guard sample without clock-only endpoints),
beside the second wiring round of a full-size tool run and the whole small
suite (tests/small), and ended with exit status 0 in 1,469 s (24.5
minutes), over the twenty-minute aim. The unit, tool, eco, judge, sign-off
and fault tests gave 1,076 passed and 2 strict expected failures, and the
CI block's result kept its listed misses. The time on an idle machine was
not measured for this commit.

## Twelfth and thirteenth runs, with the CI repeat and the LDPC bench

`.ci/run` ran with an empty HOME and `env -i` on fresh clones of commit
4e0fd34 (the counted repair, the CI repeat, cut candidates and the turn of
route sessions) and commit 61cc88e (with the LDPC decoder's lint and bench
added to `make test`), beside two stock flows of the FFT engine, the LDPC
decoder's flow and sign-off runs, at a load average of 20 to 37 on 15
cores. Both ended with exit status 0, in 2,632 s (43.9 minutes) and 1,618 s
(27.0 minutes), over the twenty-minute aim. In both the repeat's change
lists were byte-equal and the CI block kept its listed misses (hold at
out_valid and output_take_q, and func/SS TNS). The time on an idle machine
was not measured for these commits.

## Fourteenth run, beside a full-size tool run

`.ci/run` ran with an empty HOME and `env -i` on a fresh clone of commit
d017ac5 (the rule against repeated route attempts, setup trial counts
and the side-path test, the shared flow stages and SRAM model), with
NUM_CORES=4 and its route sessions on a lock file of their own
(TREGARON_TURN_LOCK), beside the second wiring round of the first FFT
start's tool run. It ended with exit status 0 in 1,521 s (25.3 minutes),
over the twenty-minute aim. The unit, tool, eco, judge, sign-off and
fault tests gave 1,546 passed and 4 strict expected failures, and the CI
block kept its listed misses (hold in every scenario at out_valid and
output_take_q, and func/SS TNS). The time on an idle machine was not
measured for this commit.

## Fifteenth to seventeenth runs, on a new machine

`.ci/run` ran with an empty HOME and `env -i` on fresh clones, each with
its route sessions on a lock file of its own, beside full-size stock
flows and tool runs.

| Commit | NUM_CORES | Beside it | Status | Time (s) |
|---|---:|---|---|---:|
| 8b4c9d5 | 6 | three full-size stock flows | 0 | 934 |
| 25c8687 (path guard) | 4 | two full-size tool runs and a stock flow | 0 | 1,233 |
| 0cff816 (settling route) | 4 | the LDPC tool run and sign-off of the drop's result | 0 | 872 |

The last gave 1,567 passed and 4 strict expected failures in the unit,
tool, eco, judge, sign-off and fault tests, and the CI block kept its
listed misses. Two of the three are within the twenty-minute aim.
