# Seven small-suite failures of the deck-check era

tests/small passed 103 tests at commit 28ce024. At commit d3ea1e1 and on
main at commit 48d2dc2 it failed seven tests outside the lever cases:
three of held_wiring (exit status, outcomes, route markers), one of
hold_sram (outcomes), the bad-input runs netlist_differs and sdc_no_match,
and test_replay's replay of the surviving changes alone. No case's rtl/ or
flow/ folder changed between those commits, so every run below used the
same built starts, copied from an earlier build and accepted by the stage
stamps of tests/cases/build_case.sh. Every run used three cores.

## How it was run

The failing tests were run with `python -m pytest tests/small/... -k`, and
the tool by hand on copies of the cases' run configurations with their
output in a scratch folder. To see the markers, one scratch run of each
case used a copy of the coordinator that logged every failing net's
markers (not committed). The commit that brought the held_wiring and
hold_sram failures was found by running the tool of commits 9fc0cd3 and
fccb76f on both cases, the two sides of the commit that turned the deck
check on by default.

## Bad input left work/deck

The layout worker writes the start's shapes for the deck check to
work/deck in the output folder when it loads (specification, section 5),
and the coordinator runs the netlist and SDC checks after every worker has
loaded. A bad netlist or SDC therefore ended with status 2 and the right
message, but left the output folder with work/deck in it, while a bad
input must write nothing. This came with commit fccb76f, which gave the
layout worker that folder. Since commit 3a265d9 a run that stops on bad
input removes the first of the output folder, work/ and work/deck that
did not exist before its load. A check against an output folder that
already held a file left that file and nothing else.

## Replay did not name the round of a failed step

The run of run_drop.toml records route attempt 3 of round 1 with three
router markers, and a list of the surviving changes alone routes that
attempt with none, so replay stops at the route check:

    before  tregaron-eco: replay failed: changes: eco: route attempt 3: found markers 0 opens 0, recorded markers 3 opens 0 deck 10
    after   tregaron-eco: replay failed: changes: eco: round 1: route attempt 3: found markers 0 opens 0, recorded markers 3 opens 0 deck 10

Before the deck check, that attempt had no marker in the run, replay
passed it and stopped at round 1's digest, whose message names the round.
Since commit d76a6ee the Tcl library names the open round in every
failure of a step during replay, and section 2 of the specification says
so.

## Routes up to M7 broke V5.M6.AUX.2

held_wiring and hold_sram route their delay cells next to SRAM pins,
where the router climbs to M5 and M6. Every V5 via that it puts on an M6
signal wire breaks the deck's V5.M6.AUX.2, a rule that the start breaks
elsewhere but never at the same box. The marker touches only its own net,
so no neighbour is released and the second attempt routes the same
wiring. Two lines of the scratch log of held_wiring:

    DEBUG 1 eco_r1_147_0_n {'markers': [{'rule': 'V5.M6.AUX.2', 'layer': 'V5', 'box': [13.008, 12.992, 13.032, 13.024], 'source': 'deck'}, {'rule': 'V5.M6.AUX.2', 'layer': 'V5', 'box': [13.824, 12.992, 13.848, 13.024], 'source': 'deck'}], 'open': False, 'blocking': []}
    DEBUG 2 eco_r1_147_0_n {'markers': [{'rule': 'V5.M6.AUX.2', 'layer': 'V5', 'box': [13.008, 12.992, 13.032, 13.024], 'source': 'deck'}, {'rule': 'V5.M6.AUX.2', 'layer': 'V5', 'box': [13.824, 12.992, 13.848, 13.024], 'source': 'deck'}], 'open': False, 'blocking': []}

In held_wiring five changes were dropped before the last attempt, whose
route of their source nets hit the same rule. Settling then gave those
nets their start wiring back, which shorted new nets that the last
attempt had laid where that wiring had been (M2 and M3 Short markers), and
after three settle steps two markers were left, so the run fell back to
the start with status 1. In hold_sram the read nets of seven delay cells
failed on V5.M6.AUX.2, M4.S.5 and M5.S.5 in round 1 and six again in
round 2, whose database then held read_q[15]/D 0.50 ps worse at SS than
the start (-22.49 to -22.99 ps), so the run fell back to round 1 and left
seven read paths.

The full-size configuration had set route_layers to M2 and M5 for this
reason since commit 8608b6e. The tool's default of M2 to M7 was left as it
was when commit fccb76f turned the deck check on by default. At commit
9fc0cd3 both cases routed clean in one attempt (held_wiring left 4
violations with no_free_site, hold_sram none), and at commit fccb76f both
fell back. Since commit 63e6880 the default is M2 to M5 (specification,
sections 3 and 12.1). run_drop.toml now names M7, because on M2 to M5 its
window of no margin and one router iteration also routes clean, and the
replay tests need changes dropped after routing.

The figures below are the tool's own, from the report of each run.

| Run | Routes | Deck markers | Dropped | Result | Left |
|---|---|---|---|---|---|
| held_wiring, main (M2 to M7) | 3 and 3 settle steps | 10, 10, 8 | 9 | fall-back to the start, status 1 | 116 (112 fallback, 4 no_free_site) |
| held_wiring, M2 to M5 | 1 | 0 | 0 | good, status 0 | 4 (no_free_site) |
| hold_sram, main (M2 to M7) | 3, then 3 in round 2 | 10, 10, 2, then 11, 11, 0 | 7, then 6 | fall-back to round 1 | 7 (fallback) |
| hold_sram, M2 to M5 | 1 | 0 | 0 | good, status 0 | 0 |
| held_wiring run_drop.toml, M2 to M5 | 1 | 0 | 0 | good | 4 |
| held_wiring run_drop.toml, M2 to M7 (commit 63e6880) | 3, then 3 | 12, 10, 10, then 8, 2, 0 | 6, then 1 | both rounds good, status 0 | 4 |

The CI start (tests/cases/fft/eco-ci.toml) was run by the tool alone with
both layer ranges. Both accepted 7 of 99 candidates in the wiring round,
routed them clean in one attempt with no deck marker, kept the round and
left 2 hold failures in every scenario and status 1 with func/SS TNS
-173.4 ps (M2 to M7) and -173.3 ps (M2 to M5) against -173.2 ps at the
start, as eco-check-ci.toml expects.

## Tests

The counts of both commits follow, from runs of the whole suites on the
same built starts.

| Suite | Commit 48d2dc2 | Commit 63e6880 |
|---|---|---|
| tests/unit and tests/tool | 707 passed, 1 xfailed | 707 passed, 1 xfailed |
| tests/small | 185 passed, 13 failed, 62 skipped | 192 passed, 6 failed, 62 skipped |

At commit 48d2dc2 the thirteen failures were the seven above and the six
of the flop_resize case, which the README's known issues give and which
are all that fail at commit 63e6880. The downsize case passed at both.

## Not run or not checked

`make eco-ci` (sign-off, replay and judge of the CI start's result) and
the worker tests were not run, and no full-size run was made, since the
full-size configuration sets M2 to M5 already. The settling weakness that
held_wiring showed on M2 to M7 is not fixed, and on M2 to M5 no test
reaches it (README, known issues).

# Launch-flop sizing in the flop_resize case

At commit 836ad85 the six tests of the flop_resize case failed for the
reason that the README gave: no register was sized. The case's files and
tests were not changed. Its start was built afresh from them, and every
run below used three cores and the case's own run.toml unless it says
otherwise.

## Guard band on the leaf's endpoints

The swap of launch_q to DFFHQNx2 estimated its data nets, so every
endpoint of set A lost round 1's guard band of 5 ps. The twenty registers
on the leaf clock_a are in set A only because the swap changes the load of
their clock net. Their change comes from the clock pin's capacitance in
Liberty (0.5565 fF in both masters at FF) on held wiring, so only coupling
can make it inexact, and sibling_q/D's hold of 0.40 ps at FF was predicted
at -4.60 ps. Since commit d927bef such endpoints take no guard band, and
take the coupling guard only where the new wiring passes their fanin
(specification, section 8). With that commit alone the sibling still lay
beside the estimate of launch_d, failed on the coupling guard (0.40 - 1.0
ps) and was kept only with an HB1xp67 on source_q, a net that the case
protects. Commit dcaefe2 builds no such combined hold delay on a protected
net.

## Deck markers on launch_net

A scratch run with the guard band set to 0.3 ps, and a copy of the
coordinator that logged the failing net's markers (neither committed),
showed the same two markers after both route attempts:

    DEBUG 1 launch_net {'markers': [{'rule': 'M1.S.2', 'layer': 'M1', 'box': [6.06325, 5.83075, 6.08675, 5.85125], 'source': 'deck'}, {'rule': 'V1.S.4', 'layer': 'V1', 'box': [6.066, 5.83, 6.084, 5.852], 'source': 'deck'}], 'open': False, 'blocking': []}

The box lies on launch_load_0, a NAND2x2 whose A and B are both on
launch_net, about 2 um from launch_q, so the wider master's own M1 and V1
play no part. Routed together with launch_d, which moved from the M2 track
at y = 7.173 um to 7.137 um, launch_net reached B at (6.057, 5.859) and A at
(6.093, 5.823), two V1 vias 25 nm apart corner to corner against the 27 nm
of V1.S.4. The start reaches the two pins 180 nm apart. DFFHQNx1 and
DFFHQNx2 have the same CLK and D shapes, so launch_d need not be routed,
while the start's access via on QN, at (1.053, 0.117) um in the cell, lies
off every QN shape of DFFHQNx2, so launch_net must be. Since commit 99f003c
a sized register routes and estimates only the nets at pins whose shapes
change, and launch_net alone routed clean in one attempt.

## Results

The figures below come from the tool's reports and from the judge of the
test suite, for each commit in turn.

| Commit | Trial of the swap | Route | Run | flop_resize tests |
|---|---|---|---|---|
| 836ad85 | refused, sibling_q/D hold at FF 0.40 - 5.0 ps | none | status 1 | 11 passed, 6 failed, 4 skipped |
| d927bef | kept with a hold delay on source_q | 2 deck markers in attempts 1 and 2, change dropped | status 1, fall-back to the start | 11 passed, 6 failed, 4 skipped |
| dcaefe2 | refused, sibling_q/D at func/SS 0.954 - 1.0 ps | none | status 1 | 11 passed, 6 failed, 4 skipped |
| 99f003c | kept alone | launch_net, 1 attempt, no marker | status 0 | 16 passed, 1 failed, 4 skipped |

At commit 99f003c the judge gives capture_q/D setup at SS from -8.005 to
+11.007 ps and sibling_q/D hold at FF from 0.3980 to 0.3979 ps (the trial
predicted 0.3980 ps) and at SS from 0.9535 to 0.9497 ps, with area
+0.015 um² and FF leakage +3.3 nW. Round 1 sampled its estimate error on
40 endpoint sides at each corner, the leaf's registers among them, with
0.55 ps at FF and 0.87 ps at SS at the 95% quantile.

The test left failing, test_flop_resize_keeps_clock_wiring_and_place,
asks that launch_d be routed, as the table of levers said before commit
99f003c. It stops at that check, so its later checks were made by hand on
the same result: clock_a's and launch_d's wiring equal the start's, and
launch_q stands at (3.996, 7.560) um, R0, with its pins unchanged.

The suites gave the counts below. Those of tests/small at commit 836ad85
were not taken beyond the flop_resize case.

| Suite | Commit 836ad85 | Commit 99f003c |
|---|---|---|
| tests/unit, tests/tool and tests/eco | 784 passed, 2 xfailed | 792 passed, 2 xfailed |
| tests/small, flop_resize case | 11 passed, 6 failed, 4 skipped | 16 passed, 1 failed, 4 skipped |
| tests/small, whole (33.5 min) | not run | 208 passed, 1 failed, 62 skipped, 1 xfailed |

tests/judge, tests/faults and tests/signoff (68 passed) and the worker
tests of tests/workers/test_levers.py and test_trial_cones.py (22 passed)
ran at commit 99f003c only.

## Not run or not checked

`make eco-ci`, the rest of tests/workers, sign-off of the case's result and
any full-size run were not run. The FFT engine's start has no launch-flop
candidate, but the new rule of section 8 also reaches Vt swaps of its
registers in wiring rounds, and its effect there is not measured.

# Route attempts on the same inputs in held_wiring

Before commit 1d14e81 a net that failed its route check with no blocking
net to release was routed again with the same nets and nothing released,
dropped or restored. The window and every other input of an attempt come
from the wiring of the round's opening, so the second attempt found the
same markers as the first. Both wiring rounds of held_wiring's
run_drop.toml did this, and the drops came only before the third attempt:

    eco::check_routes 1 {...} {markers 3 opens 0 deck 12}
    eco::check_routes 2 {...} {markers 3 opens 0 deck 12}
    eco::drop 175 174 route

Since commit 1d14e81 those drops, and the restores with them, are made
after the first failed check, so the second attempt routes other inputs
(specification, section 12). Where nothing is left to drop or give back,
no further attempt is made and the round settles at once.

## Results

Both runs used the same start, built from the case's files at commit
1d14e81, two cores and the configuration's one thread. The earlier tool
ran from an export of commit c0e5ca4 with its output in a scratch folder.
The figures are from each run's report.

| Commit | Routes | Deck markers by attempt | Dropped | Settle steps | Result | Left |
|---|---|---|---|---|---|---|
| c0e5ca4 | 3, then 3 | 12, 12, 4, then 10, 10, 4 | 6, then 5 | 1, then 2 | both rounds good, status 0 | 14 (10 route_failed, 4 no_free_site) |
| 1d14e81 | 3, then 3 | 12, 4, 0, then 10, 4, 0 | 6, then 3 | none | both rounds good, status 0 | 10 (6 route_failed, 4 no_free_site) |

The count of routes is the same, since both rounds still needed their
third attempt, but the second attempt of each round now routes without
the dropped changes, the third is clean, and round 2 keeps two changes
more. Route times are not compared, because the first route of each run
waited up to 1,066 s for the machine-wide turn.

## Tests

tests/unit gave 944 passed and 2 xfailed, tests/tool 370 passed and 2
xfailed, tests/eco 71 passed, tests/judge 27 passed and tests/faults 39
passed. On the new rule 26 cases of tests/tool failed that were written
for the earlier one. Most of their stand-in worlds failed a net at two
checks so that its change was dropped before the third attempt. They now
fail it at one, and their attempt numbers follow. The deck test of
test_shifts_run.py gained a blocking net, so that its net is still routed
again, and a net that fails every check now ends its round after two
routes. test_no_route_attempt_repeats_the_one_before_it passes without its
expected-failure mark, and it, the rewritten
test_failing_net_without_blocker_has_its_change_dropped_at_once and the
new test_attempt_that_would_repeat_the_last_is_not_made each failed on the
coordinator of commit c0e5ca4.

tests/small/test_replay.py and test_replay_digests.py gave 5 passed and 1
failed. The replay of the change list with its drops, the replay of each
round's last attempt alone and the restored nets' digests passed.
test_surviving_changes_alone_do_not_replay failed, because with every drop
made before the last attempt a list of the surviving changes alone routes
the same last attempt and replays to the same digests:

    tregaron-eco: replay routes of every round: 354.7 s, 284.1 s of it waiting for the turn

The same test already failed at commit c0e5ca4, before this rule, from
the merge of the dropped-change fixes (commit 3e9ccaa) on: round 2 there
draws other delays, whose drops leave both rounds' digests as the
survivors give them (runs/small-shared-settings.md). The rule keeps it
failing; it did not start the failure.

## Not run or not checked

The rest of tests/small, tests/workers, `make eco-ci` and every full-size
run were not run. The router's wiring with more than one thread is not
shown to repeat, so an attempt that is no longer made could have routed
differently there.
