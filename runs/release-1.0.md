# Release 1.0 run on the full-size FFT engine

The release run rebuilt the full-size start from a clean clone with an
empty build folder, ran the tool's full-size target on it, and put start
and result through every sign-off group. It began at the start of a
session, on a machine of 15 cores and 48 GB. Beside it ran three CI runs
(runs/ci-time.md), the worker tests, one tool run on the earlier build of
the same start during the flow (runs/tool-full-attempts.md, section 10),
and the later tool runs below, so the times are those of a shared
machine.

## 1 Checkouts

Three clean clones were used, each with an empty build folder of its own.

| Clone | Commit | Steps |
|---|---|---|
| First | fd4a560, then 85f8530 (git pull) | `make fft-start`, the sign-off of the start, the first `make fft-eco` |
| Second | 16dd794, restarted at f2aec1c | the second `make fft-eco`, on the first clone's start (its build/fft-full linked), and the sign-off of its result |
| Third | 14fcbd6 | the third `make fft-eco` on the same start, and the DRC deck on every window of its result (section 7) |

The first `make fft-eco` fell back to the start, for a fault that commit
16dd794 fixes (section 4), so the tool ran again in the second clone. Its
first try at 16dd794 was stopped in its repair step, about 18 minutes in, when
commit f2aec1c mended the route check of restored wiring, and it was run
again from the beginning at f2aec1c. The flow's inputs are the same at all
these commits, so the second clone's `make fft-eco` found every stage of
the linked start up to date by its stamps and ran no flow step.

## 2 The start

`make fft-start` ran at NUM_CORES=10 in 2,464 s (41 minutes), with a
peak of 12.8 GB in detailed routing. The stage times follow.

| Stage | Time (s) |
|---|---|
| Synthesis | 123 |
| Floorplan | 206 |
| Placement | 198 |
| Clock tree, with repair | 467 |
| Global and detailed route, with repair | 1,370 |
| Fill and final report | 100 |

Its netlist (6_final.v), DEF (6_final.def) and SDC are byte for byte
those of the build that the tool was tuned on, and its SPEF differs only
in the date line (SHA-256 of each, compared with that build). The
databases (6_final.odb) differ in their bytes; their DEF is equal. The
global-route log differs from that build's only in its run times.

Of the frozen files of runs/fft-start.md, three differ from their frozen
digests, and none changes the full size's flow commands. designs/fft.json
and signoff/fft.toml gained the testbench and the GDS path that sign-off
needs (runs/signoff-full.md, section 8). run_flow.sh gained the CI size
(commit 5fc5312), a stop after synthesis for CI's parallel make (82c1ad9)
and stage stamps counted from the case folder (2f2b3a5). `signoff lock`
passes (none of its four locked files missing or changed).

## 3 Sign-off of the start

tests/signoff/run_groups.py ran every group on the start at two jobs in
58 minutes, with a peak of 7.2 GB.

| Group | Verdict | Time (s) |
|---|---|---|
| function (design, bench, coverage, mutants, gatesim) | pass | 378 |
| logic (size, equiv, rtl, structure, crossings; frozen N/A) | pass | 73 |
| timing | open (slack, the tool's work) | 388 |
| layout (placement, macros, grid, routing, power, ir; antenna N/A) | pass | 282 |
| decks (drc on sign-off's sample, lvs) | pass | 563 |
| DRC deck on every window | 32,962 markers | 1,815 |

The figures are those of the frozen start: func/SS WNS -115.89 ps, hold
slack +3.4 ps, power 34.252 mW at TT, 32,962 markers of the flow's deck
in 16 rules over the 169 windows, as before.

## 4 First make fft-eco, commit 85f8530

The tool's wiring round failed its routes and the run fell back to the
start, so the result holds the wire-free round's Vt swaps alone: func/SS
TNS -851.82 ps (a 61.7% cut), the figures of attempt 8. The cause was a
supply net released as a blocker and given signal wiring by the router
(runs/tool-full-attempts.md, section 11). The target took 88.8 minutes,
with a peak of 30.2 GB in the route check.

## 5 Second make fft-eco, commit f2aec1c

With supply nets never released, the wiring round routed faster and the
target's largest process held 16.3 GB, but a net given back its start
wiring failed on a marker that the start has, and the run fell back to the
start again (runs/tool-full-attempts.md, section 12). The target took
67.7 minutes; replay, sign-off of the result (timing, frozen, placement,
routing) and the judge ran. Its result is the release result judged below.
The judge's figures follow (judge.py measure in a fresh process, every
scenario met but func/SS).

| Figure | Start | Result | Bar | Verdict |
|---|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -97.77 | not worse in any scenario | met |
| func/SS TNS (ps) | -2,222.84 | -851.82 (a 61.7% cut) | at least an 85% cut (-333.43) | missed |
| func/SS setup failures | 47 | 24 | | |
| Hold failures, every scenario | 0 | 0 | 0 | met |
| Slew, capacitance, fanout, every scenario | 0 | 0 | 0 | met |
| Standard-cell area (um2) | 4,333.643 | 4,333.643 | at most 103% | met |
| Leakage at FF (nW) | 74,313.6 | 74,997.2 (+0.92%) | at most 110% | met |
| Cells moved, logic changed | | 0, none | none | met |

The result holds 304 Vt swaps of the wire-free round, on 280 cells, and
no new wiring. The 24 endpoints left have the reason buffer_removal_off.
The report's round lines read:

    round 1 wiring: candidates 2479, accepted 202, reverted 0, dropped 8, routes 3, settle steps 1,
        released 7, moved 0 (clock 0), markers 1, not good, 2917 s, deck checks 103.1 s (6 markers),
        106.9 s (5 markers), 176.0 s (0 markers)
    round 2 wire_free: candidates 3257, accepted 304, reverted 0, dropped 0, routes 0, released 0,
        moved 0 (clock 0), markers 0, good, 600 s

The picture shows the placement with the swapped cells in red
(tests/analysis/change_map.py on the result and its change list).

![Cells changed by the release result](pictures/fft-release-1.0-changes.png)

## 6 Sign-off of the result

The groups ran on the result at three jobs, beside the third tool run of
section 7.

| Group | Start | Result |
|---|---|---|
| function (design, bench, coverage, mutants, gatesim) | pass | pass |
| logic (size, equiv, rtl, structure, crossings; frozen on the result) | pass (frozen N/A) | pass |
| timing | open (slack) | open (slack, -97.77 ps) |
| layout (placement, macros, grid, routing, power, ir; antenna N/A) | pass | pass |
| decks (drc on sign-off's sample, lvs) | pass | pass |
| DRC deck on every window | 32,962 markers | 32,962, none that the start lacks |
| Sign-off's DRC sample compared | 9,460 markers | 9,460, none new |

run_groups.py ended with RUN_GROUPS PASS after 45.9 minutes, with a peak
of 7.2 GB:

    PASS  eco-fft                      drc_whole      1213.1 s
            drc_whole: 32962 markers in 16 rules over 169 windows of .../build/gds/eco-fft.gds
            drc_whole: 0 markers that the start lacks
    PASS  eco-fft                      new_markers       0.0 s
            start 9460, result 9460, new 0

The result's power at TT on the bench's workload is 34.257 mW against the
start's 34.252 mW (leakage 1.6271 against 1.6262 mW), and the worst drop
is 0.441% (3.09 mV) on both, within the specification's 5%. In the usual
terms, cells, taps and SRAMs over the core area (sign-off's
utilisation_pct), the utilization is 62.9% on both, against the
requirements' figure of about 65%; the start's record gives 45.5%, the
standard cells' share of the core outside the SRAMs.

The tools of the runs above report version 0.1.0. The version number is
set to 1.0 on the commit that records this run; the release figures come
from the tool of commit f2aec1c, and the tool of 1.0 holds the later fix
of commit 14fcbd6, whose full-size run is section 7.

## 7 Third make fft-eco, commit 14fcbd6

With the route check comparing its markers with the start's, a third
clean clone ran `make fft-eco` on the same start, beside the sign-off of
section 6 and a CI run. Its wiring round was kept with the deck check on,
and the flow's DRC deck on every window of its result finds no marker that
the start lacks (runs/tool-full-attempts.md, section 13). The judge read
func/SS TNS -622.56 ps (a 72.0% cut) and WNS -93.23 ps, with hold and the
electrical limits met in every scenario, area +0.01% and leakage +0.86%;
replay repeated its routes with equal digests, and sign-off's timing,
frozen, placement and routing checks passed but slack. The target took
84.6 minutes with a peak of 15.3 GB. The whole
sign-off of section 6 was not run on this result in that session, so the
release result stays that of section 5.

## 8 Whole sign-off of the result of commit 14fcbd6

In a later session tests/signoff/run_groups.py ran every group on the
result of section 7 at two jobs (commit 14fcbd6's clone, the start's
groups of section 3 copied into its output folder, `--start-done`),
beside two full-size tool runs. It ended with RUN_GROUPS PASS after
66 minutes.

| Group | Result of commit 14fcbd6 |
|---|---|
| function (design, bench, coverage, mutants, gatesim) | pass |
| logic (size, equiv, rtl, structure, crossings, frozen) | pass |
| timing | open (slack, -93.23 ps, 18 of 3,216 endpoints) |
| layout (placement, macros, grid, routing, power, ir; antenna N/A) | pass, power 34.258 mW |
| decks (drc on sign-off's sample, lvs) | pass, 9,447 markers in 15 rules that stock blocks break too |
| DRC deck on every window | 32,939 markers, none that the start lacks |

This is the first full-size result with new wiring that passes every
sign-off group but slack.

    PASS  eco-fft                      drc_whole      1804.5 s
            drc_whole: 32939 markers in 16 rules over 169 windows of /work/release3/build/gds/eco-fft.gds
            drc_whole: 0 markers that the start lacks
    PASS  eco-fft                      new_markers       0.0 s
    RUN_GROUPS PASS
