# Full-size runs with the second setup design

These runs took `make fft-eco` (tests/eco/run_block.py with
tests/cases/fft/eco-check-full.toml) over the frozen full-size start
(runs/fft-start.md) with the setup repair of doc/specification.rst,
sections 11.2 and 11.4: batches that share endpoints, repeated draws, the
cheaper trial, and the levers (pin swap, driver clone, load relief,
launch-flop sizing). The run configuration is tests/cases/fft/eco-full.toml,
one wiring round and the wire-free round, four threads a worker. The
machine was shared with other flows and runs each time.

## 1 Attempt 1, commit c943c50: stale load list

The run stopped after 619 s in the wiring round's trials, with 350 changes
accepted and none written out:

    failed step trial in round 1: worker func_SS: trial: bad_request:
    eco: _46789_/A is not a load of u_core.twiddle_data_q\[38\]

A candidate that rewires a net (here a buffer or clone whose loads were
listed when it was drawn) was tried after an accepted pin swap had moved
one of those loads to another net. Only candidates on an edited cell were
dropped as stale. Commit 6a14a2c drops a candidate that rewires a net that
an accepted change rewired, and makes an edit that no longer fits the
netlist a rejected candidate instead of a failed step (specification,
section 11.2). Its log was not kept (the machine was replaced).

## 2 Start rebuilt

The machine was replaced before the next attempt, so the start was built
again from the committed files by `make fft-start` (56 minutes on ten
cores). The judge read the same figures as the frozen record: func/SS WNS
-115.89 ps and TNS -2,222.84 ps over 47 endpoints, 38,495 standard cells,
4,333.643 um2 and a leakage of 74,313,593 pW at FF.

## 3 Attempt 2, commit fb69def: route check killed for memory

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 66 |
| signoff, start (beside the run) | 0 | 288 |
| judge measure, start (beside the run) | 0 | 58 |
| tregaron-eco run | 1 | 2,267 |
| tregaron-eco replay | 0 | 24 |

The wiring round accepted 350 changes in its 1,200 s of repair: 259 pin
swaps, 54 Vt swaps, 35 resizes, one clone and one downsizing, 294 of them
in the first draw over 47 failing endpoints and 56 in the second over 24.
The first route left markers on four nets, and the check of the second
route died without writing its markers. The kernel's log shows an
OpenROAD process of 16 GB killed for memory at that time, on a machine
whose other runs held about 25 GB. The run then failed its route step and
wrote the start as its output (status 1), which the replay reproduced.
Sign-off and the judge of the result were not run.

The coordinator's log, which now records every trial, showed where the
round's time went. Of 1,065 trials, 241 were accepted and 824 rejected:
527 recovered exactly nothing, 194 recovered less than 0.1 ps a member,
99 worsened an endpoint and 4 broke a met endpoint. A candidate drawn from
an endpoint's second or third worst path cannot raise the endpoint's worst
slack alone, yet its estimate counted the endpoint's whole negative slack.
Commit 2983a37 credits a candidate at an endpoint only where its path is
within 0.5 ps of the endpoint's worst slack. On the reduced start's
wire-free run (CI's configuration, tests/cases/fft/eco-reduced.toml with
its output moved) the change cut the swaps that close setup from 175 to
143 and the leakage spent from 67,956 to 58,330 pW. The round took 20
trials, 16 of them accepted, and every bar was met.

The reduced start's run with one wiring round at the same code as attempt
2 (repair_s = 1,800) showed the next fault. After its route and
extraction two endpoints of func/SS were worse than at the start (-0.40
to -3.11 ps and -27.4 to -39.7 ps), the offending changes were pin swaps
and resizes, which the wire-free round cannot revert, and the run fell
back to the start, discarding the round's 293 changes. Commit babdb9e
lets the wire-free round repair forward from such a database, judging the
worsened endpoints against their present values, and keeps its output
only if the final comparison with the start passes (specification,
section 7). On the reduced start with repair_s = 300 the wiring round
kept 172 changes, one endpoint was worse after extraction (-0.40 to
-3.14 ps), and the forward round's 53 swaps left every bar met.

## 4 Attempt 3, commit babdb9e: a fall-back, then the wire-free round

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 59 |
| signoff, start (beside the run) | 0 | 222 |
| judge measure, start (beside the run) | 0 | 48 |
| tregaron-eco run | 1 (TNS bar missed) | 3,615 |
| tregaron-eco replay (digests equal) | 0 | 35 |
| signoff, result (timing, frozen, placement, routing) | 0 | 310 |
| judge measure, result | 0 | 49 |
| judge compare | 1 (JUDGE FAIL: tns func/SS, as listed) | 0.4 |

The whole target took 68 minutes, and the largest process held 17.8 GB.
The workers peaked at 1.5 to 2.4 GB each.

The wiring round accepted 403 changes in three draws (302 pin swaps, 47
resizes, 45 Vt swaps, five buffers, two clones, two downsizings), its
setup repair taking 1,200 s over 1,126 trials of 0.75 s at the median. Its
first two routes left markers on four nets, and the changes on three of
them were dropped before the third route. That route still left three
markers on net5826, which none of the round's kept changes touched after
the drops: its connections were the start's again, but routed anew inside
its window it was not clean. The round was therefore not good, with no
offender to revert, and the run fell back to the start, discarding all 403
changes.

The wire-free round then ran on the start. In 17 draws it accepted 314 Vt
swaps over 737 trials and stopped because no candidate was left, after
767 of its 1,200 s. Every endpoint left has the reason
buffer_removal_off: the cells left on its worst path are buffers that the
stock repair placed, and buffer removal is off (README).

The judge's figures, on sign-off's extraction of each layout, follow. Only
func/SS fails at the start; every other scenario stays met.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -96.02 | not worse |
| func/SS TNS (ps) | -2,222.84 | -857.53 (a 61.4% cut) | at least -333.43 (85%) |
| func/SS setup failures | 47 | 24 | |
| Hold failures, electrical violations | 0, 0 | 0, 0 | 0, 0 |
| Standard-cell area (um2) | 4,333.643 | 4,333.643 | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 74,850.3 (+0.72%) | at most 110% |
| RVT, LVT, SLVT cells | 28,027, 2,345, 8,123 | 27,761, 2,563, 8,171 | |

Sign-off passed frozen, placement and routing on the result and left its
slack open under the pending row eco-fft:slack.

The picture below shows the result's placement, with the 286 cells that
its change list edits in red, the SRAMs in blue and the other cells in
grey. It was drawn by tests/analysis/change_map.py from the result's
database and change list.

![Cells changed by attempt 3](pictures/fft-full-attempt3-changes.png)

Two faults follow from this run. First, a net whose changes were all undone
was routed again rather than given its wiring back; commit 3becfe1 keeps
each net's wiring before the run first routes or releases it and gives it
back before the last route attempt (specification, section 12). Second,
1,039 of 1,863 trials still recovered nothing. The multipliers' endpoints
have several paths within a fraction of a picosecond of their worst slack
through different cells, so a candidate on one of them cannot raise the
endpoint alone, although its path is within 0.5 ps of the worst. This is
listed in the README's known issues; it was not fixed in these runs.

## 5 Attempt 4, commit f73aebb: the wiring round kept

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 77 |
| signoff, start (beside the run) | 0 | 245 |
| judge measure, start (beside the run) | 0 | 61 |
| tregaron-eco run | 1 (TNS bar missed) | 3,592 |
| tregaron-eco replay (routes repeated, digests equal) | 0 | 1,316 |
| signoff, result (timing, frozen, placement, routing) | 0 (slack open, pending) | 168 |
| judge measure, result | 0 | 32 |
| judge compare | 1 (JUDGE FAIL: tns func/SS, as listed) | 0.3 |

The whole target took 86 minutes, and the largest process held 17.6 GB.
The workers peaked at 1.5 to 2.5 GB each. In the run, the setup repair
took 1,866 s, the routes 1,496 s and the extraction 52 s.

The wiring round accepted 393 changes in three draws (297 pin swaps, 46
resizes, 43 Vt swaps, four buffers, two downsizings, one clone). Its first
two routes left markers on the same four nets as attempt 3. The changes on
three of them were dropped, and before the third route the four nets got
back the wiring that they had before the run routed them:

    round 1: wiring given back to 4 nets before route 3: _18815_, _24421_, _25402_, net5826

The third route was clean, no untouched net moved, and after extraction
the round was good, with an estimate error at SS of 33.5 ps at the 95%
quantile and 55.0 ps at most over 2,030 nets. The wire-free round then
accepted 324 Vt swaps in 23 draws and stopped when no candidate was left,
after 694 of its 1,200 s. Of the run's 1,862 trials, 1,008 recovered
nothing (435 in the wiring round, 573 in the wire-free round); the
near-path credit of commit 6edfc86 came after this run.

The judge's figures, on sign-off's extraction of each layout, follow. Only
func/SS fails at the start; every other scenario stays met.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -79.47 | not worse |
| func/SS TNS (ps) | -2,222.84 | -461.35 (a 79.2% cut) | at least -333.43 (85%) |
| func/SS setup failures | 47 | 17 | |
| Hold failures, electrical violations | 0, 0 | 0, 0 | 0, 0 |
| Standard-cell area (um2) | 4,333.643 | 4,335.101 (+0.03%) | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 75,117.3 (+1.08%) | at most 110% |
| Standard cells | 38,495 | 38,500 | |
| RVT, LVT, SLVT cells | 28,027, 2,345, 8,123 | 27,714, 2,612, 8,174 | |

Sign-off passed placement, routing, frozen (ports, logic, placement, clock
tree, pins, outline), electrical, clocks, constrained, exceptions and sdc
on the result, and left its slack open under the pending row
eco-fft:slack. The tool's own figure (-461.7 ps) agrees with the judge's
within 0.4 ps.

The tool gives every one of the 18 endpoints that it leaves the reason
buffer_removal_off: the cells left on their worst paths are buffers that
the stock repair placed (named place* and split*), and buffer removal is
off because sign-off's frozen placement fails a removed start cell
(runs/levers-frozen.md). Removing those buffers, or a result signed off
without frozen placement as the shift lever would need, is the next lever
for the 128 ps still missing to the bar.

The picture below shows the result's placement with the cells that its
change list edits in red (656 cells), drawn by tests/analysis/change_map.py.

![Cells changed by attempt 4](pictures/fft-full-attempt4-changes.png)

## 6 Attempt 5, commit 8608b6e: stock buffers removed, routes kept below M6

This attempt differs from attempt 4 in three ways. Buffer removal is on
(`setup.buffer_removal`), since sign-off's frozen placement passes a removed
start cell that its except list names (runs/levers-frozen.md), and
tests/eco/run_block.py writes that list from the report. The changed nets
are routed on M2 to M5 (`layout.route_layers`), because the router's V5
vias on M6 signal wires made 28 of the 34 new DRC markers of attempt 4
(runs/signoff-full.md). The tool also holds the near-path credit of commit
6edfc86. The run was made from a clean worktree of that commit, and the
fill now connects the supply pins of the cells it places.

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 54 |
| signoff, start (beside the run) | 0 | 187 |
| judge measure, start (beside the run) | 0 | 36 |
| tregaron-eco run | 1 (TNS bar missed) | 3,224 |
| tregaron-eco replay (routes repeated, digests equal) | 0 | 1,271 |
| signoff, result (timing, frozen, placement, routing) | 0 (slack open, pending) | 195 |
| judge measure, result | 0 | 34 |
| judge compare | 1 (JUDGE FAIL: tns func/SS, as listed) | 0.3 |

The whole target took 80 minutes, and the largest process held 18.0 GB.
The workers peaked at 1.5 to 2.1 GB each. The setup repair took 1,654 s,
the routes 1,385 s and the extraction 46 s.

The wiring round accepted 395 changes in five draws (285 pin swaps, 38
resizes, 33 Vt swaps, 32 buffer removals, four downsizings, one buffer).
Its first two routes left markers on the nets that attempts 3 and 4 had
failed on, two changes were dropped, and the third route was clean after
three nets got their wiring back. After extraction four endpoints of
func/SS were worse than at the start by 1.6 to 5.1 ps, so the round was not
good:

    round 1 after extraction: ... g_multiply\[3\].im_im_q\[35\]$_DFF_P_/D ... 'start': -109.03, 'value': -111.13, 'rule': 'worse'
    round 1: repairing forward over 4 failures of its comparison

The wire-free round repaired forward with 217 Vt swaps and ran out of
candidates after 482 of its 1,200 s, and its output passed the comparison
with the start. The judge's figures follow.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -85.74 | not worse |
| func/SS TNS (ps) | -2,222.84 | -562.01 (a 74.7% cut) | at least -333.43 (85%) |
| func/SS setup failures | 47 | 17 | |
| Hold failures, electrical violations | 0, 0 | 0, 0 | 0, 0 |
| Standard-cell area (um2) | 4,333.643 | 4,331.689 (-0.05%) | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 74,711.9 (+0.54%) | at most 110% |
| Standard cells | 38,495 | 38,464 | |
| RVT, LVT, SLVT cells | 28,027, 2,345, 8,123 | 27,815, 2,503, 8,146 | |

Sign-off passed frozen with the 32 removed buffers under except
(`note: placement: frozen.except allows 32 changes`), and placement,
routing, electrical, clocks, constrained, exceptions and sdc, and left the
slack open under eco-fft:slack. The tool's figure (-562.0 ps) agrees with
the judge's.

### 6.1 Cause

The result is 100.7 ps worse than attempt 4. Timing each round's database
with OpenSTA on its own extraction (func/SS, the tool's SDC, propagated
clocks) gives the figures below. The wire-free round recovered about the
same in both attempts, so the loss lies in the wiring round.

| Database | Attempt 4 TNS / WNS (ps) | Attempt 5 TNS / WNS (ps) |
|---|---|---|
| Start | -2,222.8 / -115.9 | -2,222.8 / -115.9 |
| Wiring round, extracted | -1,215.5 / -91.2 | -1,343.7 / -111.1 |
| Output, after the wire-free round | -461.4 / -79.5 | -562.0 / -85.7 |

At its last draw the wiring round estimated 12 failing endpoints, so
its estimate was far too hopeful in both attempts, and more so in this
one. The factors fitted again on the round's changed nets after extraction
show why: the wire resistance of the rerouted nets was 1.75 times the
estimate's r · l in attempt 4 and 2.10 times in attempt 5, where the
changed nets were held to M2 to M5. The estimate of round 1 uses the fit of
the start's nets, which the stock router made with every layer, and a net
routed again by the ECO route in a window of held wiring is longer and
has more vias. The removed buffers add to the error, since each merges two
nets whose new wiring the estimate sees only as a Steiner tree. The round's
estimate error at SS was 39.7 ps at the 95% quantile and 77.5 ps at most,
against 33.5 and 55.0 in attempt 4.

Every endpoint left has the reason path_exhausted: its worst paths now run
through other rows of the multiplier, whose cells are already at the
fastest flavour or have no room for a stronger size. The worst path of
g_multiply[3].im_im_q[35] starts at u_im[14] after the round and at u_im[9]
at the start.

The picture below shows the result's placement with the cells that its
change list edits in red (525 of 557 changed cells; the 32 removed buffers
are gone), drawn by tests/analysis/change_map.py.

![Cells changed by attempt 5](pictures/fft-full-attempt5-changes.png)

## 7 Attempt 6, commit b586fbe: loads' pin capacitance and the deck check

This attempt took the estimate that carries the loads' pin capacitance
(commit bb3c122; the trials had timed every changed net without its pins'
load, runs/tool-ci.md) and the deck check of new wiring (specification,
section 12.1), with buffer removal off again and the changed nets on M2 to
M5. It failed in its wiring round, and its output is the start.

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 61 |
| tregaron-eco run | 1 (failed step) | 2,692 |
| tregaron-eco replay (start digests) | 0 | 21 |
| signoff, result | 1 (frozen cannot judge a result equal to its start) | 164 |

The start fit of the estimate, now in the log, gave a wire resistance of
1.45 times r · l, where the rerouted nets of attempts 4 and 5 had measured
1.75 and 2.10. With the pins' load in every trial, the wiring round
accepted 266 changes in six draws, and its own count of failing endpoints
fell from 47 to 25 instead of to 12 as in attempt 5, so the gains that the
old estimate showed were partly its error.

The deck check raised the failing nets of the first route from 5 to 12.
Ten changes were reverted and eleven nets got their wiring back, and the
third route still failed:

    round 1 route 3: failing nets _06593_ (5 markers, open), _06663_ (4 markers)
    failed step route in round 1: 9 markers or opens left on the changed nets after 3 route attempts
    failed step read_spef in round 1: worker func_SS: read_spef: tool: .../round_1/SS.spef: 0 unknown and 1 unannotated nets

The round was extracted although its routes had failed, and the open net
had no parasitics, so the timer's SPEF check stopped the run, which wrote
the start as its output. Commit 02ea34e writes such a round without
extracting it, so that the run falls back from it as the specification
says. Why a net whose wiring was given back is left open is not yet
known, and the full-size run keeps the deck check off until it is
(tests/cases/fft/eco-full.toml). The process took 49 minutes and held
16.8 GB at most.

The open was found afterwards in the run's change list and in the SPEF
that the failed round's extraction wrote. Two kept pin swaps of the round
sat on one full adder and shared pin CI:

    # eco::swap_pins 848 _63071_ B CI
    # eco::swap_pins 2441 _63071_ A CI

By the second route both touched _06593_, which failed, so both were
dropped, and the drops were applied in the order in which the swaps had
been made (4631 B CI, then 4636 A CI). Two pin swaps that share a pin do
not commute, so _63071_ ended with a third arrangement of its inputs
instead of the start's, which no trial had timed.

| Pin of _63071_ | Start | After the two drops |
|---|---|---|
| A | _06593_ | _06663_ |
| B | _06586_ | _06593_ |
| CI | _06663_ | _06586_ |

No kept change named _06593_ any more, so it was given back the wiring it
had before the run, which ends at pin A, now on _06663_. The extraction
confirms it: _06663_ connects _63071_:A, and _06593_ reaches its driver
alone (`*CONN` holds only `*I *49262:Y O`), the one unannotated net. The
deck check took part only by failing more nets, so that both swaps of the
same cell were dropped. In the change lists of attempts 4 and 5, no
dropped change shared its cell with another change made before the drop.

Commit 3a57182 undoes dropped changes newest first and takes along every
later kept change on the same cells, as reverts after extraction already
did, and commit f8bab4c gives a net its kept wiring back only where its
pins and their shapes are those that the wiring was made for. Both are
tested on small cases (tests/tool/test_route_checks.py with stand-in
workers, tests/workers/test_layout.py on the test block), and each test
failed before its fix. With them, attempt 6's round would also have
dropped the kept Vt swap 2601 of _41076_, made after that cell's dropped
pin swap 1537. The full-size run has not been repeated, and
tests/cases/fft/eco-full.toml still sets deck_check = false.

## 8 Attempt 7, commit 480eff8: the loads' pin capacitance, no deck check

This attempt repeated attempt 6 with the deck check off, so that the
estimate with the loads' pin capacitance could be judged on its own. The
machine also ran the whole sign-off of the start and a CI run at the time.

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 53 |
| signoff, start (beside the run) | 0 | 187 |
| judge measure, start (beside the run) | 0 | 41 |
| tregaron-eco run | 1 (TNS bar missed) | 2,995 |
| tregaron-eco replay (routes repeated, digests equal) | 0 | 1,340 |
| signoff, result (timing, frozen, placement, routing) | 0 (slack open, pending) | 202 |
| judge measure, result | 0 | 34 |
| judge compare | 1 (JUDGE FAIL: tns func/SS, as listed) | 0.3 |

The whole target took 77 minutes, and the largest process held 17.0 GB.

The wiring round made the same first four draws as attempt 6, and its
fifth accepted 10 changes where attempt 6's accepted 16 and went on to a
sixth, because the loaded machine slowed the trials inside the same 1,200 s.
It kept 245 changes (160 pin swaps, 55 Vt swaps, 27 resizes, two
downsizings, one revert), and one pin swap was dropped. The third route
was clean after one net got its wiring back. The estimate now held:

    round 1 func/SS: setup TNS of the endpoints read, -943.1 ps estimated, -1121.5 ps extracted

The round's estimate error at SS was 8.1 ps at the 95% quantile and 26.4 ps
at most, against 33.5 and 55.0 in attempt 4 and 39.7 and 77.5 in attempt 5,
and the round was good. Its extracted TNS of -1,121.5 ps is the best of any
wiring round so far (attempt 4: -1,215.5, attempt 5: -1,343.7). The
wire-free round then accepted 238 Vt swaps and ran out of candidates after
443 s, recovering only 457 ps, where attempts 4 and 5 recovered 754 and
782 ps. The judge's figures follow.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -88.54 | not worse |
| func/SS TNS (ps) | -2,222.84 | -664.33 (a 70.1% cut) | at least -333.43 (85%) |
| func/SS setup failures | 47 | 20 | |
| Hold failures, electrical violations | 0, 0 | 0, 0 | 0, 0 |
| Standard-cell area (um2) | 4,333.643 | 4,334.255 (+0.01%) | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 74,906.7 (+0.80%) | at most 110% |
| RVT, LVT, SLVT cells | 28,027, 2,345, 8,123 | 27,774, 2,558, 8,163 | |

Sign-off passed frozen, placement and routing and left the slack open
under eco-fft:slack. The 20 endpoints left have the reason
buffer_removal_off.

### 8.1 Cause

The wire-free round's candidates were fewer: 2,090 against 2,893 in attempt
4, which ran before the near-path credit of commit 6edfc86. That credit
gives a candidate no gain at an endpoint unless it lies on every path read
within 0.5 ps of the endpoint's worst slack, and the multipliers' endpoints
have many such paths through different cells, so a swap on one of them is
never drawn. Attempt 5 had the credit too and recovered 782 ps in its
wire-free round, but from a worse database, so the runs do not settle how
much of the loss the credit causes. The design review that followed this
run found two faults that bear on the wiring round's remaining optimism
(178 ps over the endpoints read): a Vt swap of a load removed its net's
estimated model in the timer, and a trial's checked endpoints came from a
fanout search that followed only some of a net's loads. Both are fixed
after this run (commits 366589e and 1a44e0d).

![Cells changed by attempt 7](pictures/fft-full-attempt7-changes.png)

## 9 Attempt 8, commit e7ec461: every fix, the deck check on

This attempt took the tool with every fix of this record (the loads' pin
capacitance, the Vt swap that kept its net's estimate, the cone searched
from the load pins, dropped changes undone newest first, wiring given back
only for a net's present pins, an unrouted round left unextracted) and the
deck check on. It ran in a build folder of its own beside the sign-off of
attempt 7.

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 55 |
| tregaron-eco run | 1 (failed route step, then TNS bar missed) | 4,461 |
| tregaron-eco replay (start digests plus the wire-free round) | 0 | 31 |
| signoff, result (timing, frozen, placement, routing) | 0 (slack open, pending) | 193 |
| judge compare | 1 (JUDGE FAIL: tns func/SS, as listed) | 0.3 |

The whole target took 80 minutes, and its largest process held 30.2 GB,
against 17 to 18 GB in the attempts without the deck check; which process
it was is not recorded.

The wiring round accepted 227 changes. The deck check found 9 markers
after the first route, 8 after the second and none after the third, and
took 128, 447 and 483 s, longer than the 150 to 190 s measured on the
start alone (runs/deck-check-full.md), because released neighbours widen
its windows. Eleven changes were dropped and 13 nets got their wiring
back before the third route, which left one router marker on one of them:

    round 1 route 3: failing nets net5692 (1 markers)
    failed step route in round 1: 1 markers or opens left on the changed nets after 3 route attempts
    round 1: routes still fail, so the round is not extracted
    fall-back to the database of round 0

The run fell back to the start as the specification says, and the
wire-free round alone then accepted 304 Vt swaps from 3,257 candidates
in 570 s and ran out.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -97.77 | not worse |
| func/SS TNS (ps) | -2,222.84 | -851.82 (a 61.7% cut) | at least -333.43 (85%) |
| func/SS setup failures | 47 | 24 | |
| Standard-cell area (um2) | 4,333.643 | 4,333.643 | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 74,997.2 (+0.92%) | at most 110% |

The result holds Vt swaps alone, so it adds no wiring. The wire-free round
on the start gives the figure of the tool without its wiring round:
61.7%, against 70.1 to 79.2% where a wiring round was kept. The net that
failed, net5692, had been given back its wiring although the round's
other routes had taken space beside it, which the design review's row on
a restored released neighbour describes (doc/design_review.rst); that row
is still open.

## 10 Wire-free round with the near-path credit off, commit d63bec8

Attempt 7's record left open whether the near-path credit of commit
6edfc86 cost TNS in the wire-free round (section 8.1). The key
`setup.near_paths` was added (default on, the specification's rule), and
the wire-free round alone was run on the full-size start with it off, so
that candidates on parallel near paths keep their gain and can share a
batch. The configuration was eco-full.toml with `rounds.wiring = 0` and
`setup.near_paths = false`, run by `tregaron-eco run` alone (no replay,
sign-off or judge), beside the release build's flow. The comparison is
attempt 8's wire-free round, which ran on the start after its fall-back
with the credit on (section 9).

| Figure | Credit on (attempt 8, wire-free round) | Credit off |
|---|---|---|
| Candidates | 3,257 | 1,665 |
| Vt swaps accepted | 304 | 202 |
| Draws | 20 | 11 |
| Repair time (s) | 570 | 711 |
| func/SS TNS, tool's figure (ps) | -851.8 (61.7%) | -1,018.4 (54.2%) |

With the credit off the first draw took 214 s instead of about 37 s, and
most of its trials were single candidates that recovered nothing. Why the
later draws drew fewer candidates was not traced. The credit does not
explain the smaller wire-free gain of attempt 7,
whose cause stays the database that its wiring round left. The default
stays on, and make fft-eco keeps it.

## 11 Release run, first make fft-eco, commit 85f8530: VSS released

The release run (runs/release-1.0.md) ran `make fft-eco` with the route
settling of commit 3102065, the deck check of restored nets, the reason
route_failed and the predictions read again after drops. Its wiring round
accepted 202 changes and failed like attempt 8: the same net, net5692,
was given back its wiring before the third route and then kept one
marker, the settle step found nothing to drop or give back, and the run
fell back to the start. The wire-free round alone gave the same figures as
attempt 8 (func/SS TNS -851.82 ps, a 61.7% cut, WNS -97.77 ps, 24 setup
failures), and replay, sign-off (timing, frozen, placement, routing) and
the judge ran as listed.

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 57 |
| tregaron-eco run | 1 (failed route step, TNS bar missed) | 4,918 |
| tregaron-eco replay | 0 | 39 |
| signoff, result | 0 (slack open, pending) | 253 |
| judge compare | 1 (tns func/SS, as listed) | 0.4 |

The target took 88.8 minutes, and its largest process held 30.2 GB: the
route check's scratch session of the second and third routes
(check.tcl), sampled every 30 s.

### 11.1 Cause

The change list shows VSS among the nets released before the second
route (`eco::release 2 {VSS _07818_ ...}`) and routed in the second and
third, and the round's database gives VSS a signal dbWire, which the start
does not have (OpenROAD, `[$net getWire]` on both). A route check marker
named VSS as a blocking net, and the rule that never releases a clock net
did not keep a supply net out. The router then took every VSS pin as a
terminal, the route check's window grew to the whole die (30.2 GB, and
routes of 700 to 1,100 s against about 600 s). The settle step found no
kept change on net5692 or its blockers, which fits a blocker such as VSS
that no change touches, but the third check's markers were not kept, and a
check of net5692 alone in the round's database finds none, so the marker's
other party is not known. Attempt 8's change list holds the same
release (`eco::release 2 {VSS ...}`), which explains its failure and its
deck checks of 43,000 tiles after the first route against 4,153 before.
The results of attempts 4, 5 and 7 have no VSS wire. Commit 16dd794
never releases or routes a supply net, and the layout worker refuses one.

## 12 Release run, second make fft-eco, commit f2aec1c: a start marker

With supply nets never released (commit 16dd794) and the route check run
again after a restore (f2aec1c), the same wiring round of 202 changes
routed in 694, 446 and 521 s, its deck checks took 103, 107 and 176 s
(against 128, 447 and 483 s with VSS released), and the target's largest
process held 16.3 GB (the route check), against 30.2 GB. The round still
failed on net5692, given back its wiring before the third route, with one
marker, and the settle step found nothing to drop or give back, so the run
fell back to the start and gave the figures of section 11 again (func/SS
TNS -851.82 ps, 61.7%). The target took 67.7 minutes.

### 12.1 Cause

The third route's nets (315, from the change list) checked in one window
on the round's database give this marker on net5692:

    {Corner Spacing} M2 {65831 67824 65839 67842} {_14331_ net5692}

Both nets' wiring there is the start's (equal net digests in the start and
the round's database), and the same check of the same nets on the start
database gives the same marker among 75. A check of net5692 and _14331_
alone, on either database, gives none, so whether the start's marker is
found depends on the window. The route check counted every marker that it
found, so a net given back its start wiring beside such a marker can never
pass, and no kept change touches _14331_. Commit 14fcbd6 checks the same
nets on a copy of the start database where the check finds markers, and
counts only those that the start lacks by rule, layer and box; on the
start against itself it took the 75 markers to none (143 s for both
checks).

## 13 Commit 14fcbd6: the wiring round kept with the deck check

With the route check counting only markers that the start lacks, the
same configuration (`make fft-eco`, one wiring round, deck check on) ran
in a clean clone on the release run's start, beside the sign-off of the
release result and a CI run, which slowed its trials: the wiring round
accepted 172 changes in its 1,200 s against 202 in section 12. Seven nets
failed the first route (against eleven), five pin swaps were dropped, two
nets were released, seven nets were given back their wiring before the
third route, and the third route's check was clean, so the round was good
and kept. Its deck checks took 111, 98 and 126 s over about 3,000 tiles.

    round 1 func/SS: setup TNS of the endpoints read, -1197.7 ps estimated, -1243.9 ps extracted
    round 1 wiring: candidates 2479, accepted 172, reverted 0, dropped 5, routes 3, released 2, moved
        0 (clock 0), markers 0, good, 2883 s
    round 2 wire_free: candidates 2065, accepted 281, reverted 0, dropped 0, routes 0, released 0,
        moved 0 (clock 0), markers 0, good, 552 s

The round's estimate error at SS was 3.1 ps at the 95% quantile (3,038
samples) and 20.4 ps at most. The tool's own figures were func/SS WNS
-93.2 ps and TNS -622.7 ps, a 72.0% cut, with area +0.01% and leakage
+0.85%; the result holds 100 pin swaps, 24 resizes and 324 Vt swaps, on
414 cells. The 18 endpoints left have the reason buffer_removal_off. The
run took 3,578 s.

After the five drops the coordinator read its predicted slacks again:

    round 1: predicted slacks read again after 5 drops, 5303 moved

The count is of entries by scenario, endpoint and side, of which 3,038
for each corner were compared after extraction. A trial scaled the
timer's slack by its single-precision time unit (1 ps as
9.99999996e-13 s) and the read-back did not, so every entry beyond
250 ps differed by a few 1e-6 ps, over the 1e-6 ps that counts as a
move. Commit 9a61b73 rounds the unit to a power of ten. The entries were
not logged, so how much of the 5,303 this explains was not counted, and
no full-size run has repeated the read since.

![Cells changed by the run of commit 14fcbd6](pictures/fft-full-attempt-14fcbd6-changes.png)

The flow's DRC deck on every window of the result's GDS
(tests/signoff/stream_gds.py, then tests/signoff/drc_whole.py against the
release run's start markers) finds no marker that the start lacks:

    drc_whole: 32939 markers in 16 rules over 169 windows of build/gds/eco-fft-14fcbd6.gds
    drc_whole: 0 markers that the start lacks

This is the first full-size result with new wiring that adds no DRC
marker. The other sign-off groups (function, logic, layout with power and
IR drop, decks) were not run on it in that session; a later session ran
them, and every group passes but slack (runs/release-1.0.md, section 8).

Replay repeated the three routes with equal digests, and sign-off of the
result (timing, frozen, placement, routing) and the judge ran as listed.

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 76 |
| tregaron-eco run | 1 (TNS bar missed) | 3,578 |
| tregaron-eco replay (routes repeated, digests equal) | 0 | 1,191 |
| signoff, result (timing, frozen, placement, routing) | 0 (slack open, pending) | 191 |
| judge compare | 1 (tns func/SS, as listed) | 0.3 |

The target took 84.6 minutes, and its largest process held 15.3 GB. The
judge's figures follow.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -93.23 | not worse |
| func/SS TNS (ps) | -2,222.84 | -622.56 (a 72.0% cut) | at least -333.43 (85%) |
| func/SS setup failures | 47 | 18 | |
| Hold failures, electrical violations | 0, 0 | 0, 0 | 0, 0 |
| Standard-cell area (um2) | 4,333.643 | 4,334.211 (+0.01%) | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 74,949.4 (+0.86%) | at most 110% |

Commit 226f3be then changed how the comparison reaches the start: it reads
the start database from its own file instead of a copy written at load.
The markers compared are the same (on the worker block, 4 start markers
and none counted), and the 90 worker tests and CI's replay pass, but that
commit has not run at full size.

## 14 Commit d3ea1e1: two wiring rounds, the second's check killed

The full-size configuration now takes the specification's two wiring
rounds (tests/cases/fft/eco-full.toml, 20 minutes of repair a round), and
trials read only the block's worst slew slack (runs/trial-profile-full.md,
section 5). The run went through tests/eco/run_block.py with
eco-check-full.toml in a clean clone whose build folder linked the frozen
start, which is what `make fft-eco` runs once the start's stamps hold. It
ran beside other full-size runs (section 15) and the whole sign-off of the
result of section 13.

Round 1 accepted 233 changes from 1,219 trials, against 172 from 1,065 in
section 13. Its three routes left three nets failing, and for the first
time at full size the settle steps mended the round: three steps dropped
three changes in all, gave wiring back to seven nets, and the deck check
and route check after each found the round clean at the third.

    round 1 route 3: failing nets net3392 (1 markers), net3986 (1 markers), net5692 (1 markers)
    round 1: settling after the last route, 2 changes dropped and wiring given back to 4 nets before check 4: _20299_, _27824_, net3392, net3986
    round 1: deck check of 6 nets without a route: 0 markers in 37.5 s
    round 1 wiring: candidates 3174, accepted 233, reverted 0, dropped 13, routes 3, settle steps 3,
        released 7, moved 0 (clock 0), markers 0, good, 4047 s, deck checks 135.1 s (9 markers), 110.1
        s (6 markers), 157.9 s (2 markers)

After its extraction func/SS TNS read -1,126.2 ps (estimated -1,025.4 ps),
and the estimate error at SS was 5.2 ps at the 95% quantile and 25.7 ps
at most, over the 5 ps guard band. Round 2 then accepted 244 changes in
its repair. Its first route was clean of errors, but the kernel killed the
route check's session (15.3 GB) for memory, because the script that
paused the other full-size run's route while this one routed resumed it
when this run's route session ended, before its check began. The run
stopped with status 1 and the failed step, and its output is the database
of round 1, with no wire-free round:

    status 1: failed step route: worker layout: route: bad_request: eco: route: check of the routed nets
        failed, see /tmp/eco_route_1202_1798020792841480/check.log

Replay repeated round 1's three routes and three settle checks with equal
digests in 1,836 s, the first replay of settle steps at full size, and
sign-off of the result (timing, frozen, placement, routing) passed but
slack. The target took 2 h 10 min with a largest process of 16.5 GB.

| Figure | Start | Result (round 1 only) | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -95.58 | not worse |
| func/SS TNS (ps) | -2,222.84 | -1,126.16 (a 49.3% cut) | at least -333.43 |
| func/SS setup failures | 47 | 31 | |
| Hold failures, electrical violations | 0, 0 | 0, 0 | 0, 0 |
| Standard-cell area (um2) | 4,333.643 | 4,334.211 (+0.01%) | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 74,521.0 (+0.28%) | at most 110% |

The run decided three things. A killed helper session read as a bad
request, which commit bc92d94 now reports as the tool's failure. The
target passed the failed step as the listed TNS miss, since exit status 1
stands for both, and run_block now names a failed step as a problem. Two
full-size runs cannot route at once on this machine: a route session
holds about 7 GB and its check about 15 GB beside twelve scenario workers
of about 1.5 GB each, so later runs on one machine alternate their route and check
sessions by a script outside the repository.

## 15 Buffer removal beside section 14

A copy of the configuration with `setup.buffer_removal` set
(tests/cases/fft/eco-full-buffers.toml) ran beside section 14. Its first
run reached its first route with 208 changes accepted (7 of them buffer
removals) and was stopped there, because both runs' route sessions were
growing with 7 GB of memory left. A second start was stopped in its first
round when commit 2223016 (cones kept across rewiring edits) was ready, so
that the buffer-removal run would carry it. Neither decided anything about
the lever.

## 16 Commit 2223016: two wiring rounds with buffer removal

The buffer-removal configuration (tests/cases/fft/eco-full-buffers.toml:
two wiring rounds, 20 minutes of repair a round, `setup.buffer_removal`
set) ran in a clean clone of commit 2223016, which keeps the endpoint
cones across rewiring edits, beside section 14's run, its replay, and the
whole sign-off of section 13's result. Both wiring rounds were good after
three routes each, and the wire-free round followed.

    round 1 wiring: candidates 3339, accepted 201, reverted 0, dropped 6, routes 3, released 4, moved
        0 (clock 0), markers 0, good, 3083 s, deck checks 130.0 s (4 markers), 128.4 s (3 markers),
        97.5 s (0 markers)
    round 2 wiring: candidates 4624, accepted 239, reverted 0, dropped 10, routes 3, released 5, moved
        0 (clock 0), markers 0, good, 2836 s, deck checks 128.3 s (6 markers), 123.1 s (4 markers),
        132.6 s (0 markers)
    round 3 wire_free: candidates 2171, accepted 109, reverted 0, dropped 0, routes 0, released 0,
        moved 0 (clock 0), markers 0, good, 254 s

func/SS TNS read -1,208.5 ps after round 1's extraction and -740.9 ps
after round 2's. The estimate error at SS was 5.5 ps at the 95% quantile
in round 1 and 4.6 ps in round 2, whose guard band the first round had
raised to 5.5 ps. After the drops the predictions read again moved 808 and
701 values (scenario, endpoint and side), against 5,303 before the
rounding fix of commit 9a61b73; that these are the drops' cones alone was
not checked. The result keeps 279 pin swaps, 191 Vt swaps, 35 resizes, 25
buffer removals, 2 downsizes and a clone, and the 17 endpoints left have
the reason path_exhausted. The run took 6,275 s, and replay repeated the
six routes with equal digests in 2,281 s.

The target's sign-off of the result stopped at once, because the
configuration wrote its output to build/eco/fft-full-buffers while the
result's sign-off configuration names build/eco/fft-full. Commit 884aca4
makes both configurations write to build/eco/fft-full. Sign-off (timing,
frozen with the 25 removed buffers excepted, placement, routing), the
judge and the comparison were then run by hand with run_block's own
commands on that output: every check passed but slack.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -76.38 | not worse |
| func/SS TNS (ps) | -2,222.84 | -510.76 (a 77.0% cut) | at least -333.43 (85%) |
| func/SS setup failures | 47 | 17 | |
| Hold failures, electrical violations | 0, 0 | 0, 0 | 0, 0 |
| Standard-cell area (um2) | 4,333.643 | 4,331.980 (-0.04%) | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 74,624.1 (+0.42%) | at most 110% |
| Standard cells | 38,495 | 38,471 | |

This is the best full-size result whose wiring rounds both stood with the
deck check on, and its WNS is the best of any run; its TNS cut is second
to the 79.2% of section 5, whose result added DRC markers. The largest
process held 16.8 GB and the target took 2 h 24 min before the sign-off
fault. The picture shows the placement with the cells that the change list
edits in red (465 of 492 changed cells; the removed buffers are gone),
drawn by tests/analysis/change_map.py.

![Cells changed by the run of commit 2223016](pictures/fft-full-attempt-2223016-changes.png)

Every sign-off group then ran on this result (tests/signoff/run_groups.py
at two jobs, the start's groups of runs/release-1.0.md, section 3, and the
result's configuration that run_block wrote with the 25 removed buffers
excepted from frozen placement). It ended with RUN_GROUPS PASS after
50 minutes: function, logic (frozen included), layout (power 34.254 mW
against 34.252 at the start, IR drop) and decks pass, and timing is open
on slack alone.

    PASS  eco-fft                      drc_whole      1482.5 s
            drc_whole: 32920 markers in 16 rules over 169 windows of /work/run-d/build/gds/eco-fft.gds
            drc_whole: 0 markers that the start lacks
    RUN_GROUPS PASS

## 17 Commit f16dbb6: two wiring rounds, the release configuration

The release configuration (tests/cases/fft/eco-full.toml, two wiring
rounds, buffer removal off) ran in a clean clone of commit f16dbb6, whose
tool differs from section 16's commit 2223016 only in the error code of a
failed helper session, through tests/eco/run_block.py with
eco-check-full.toml, beside section 16's run; the two runs' route and
check sessions took the machine by turns. Its first round drew 10,873
candidates, against 3,174 in section 14 (commit d3ea1e1, before the
load-relief fix of commit dee554b) and 3,339 in section 16; why the
count differs this much from section 16's was not examined.

    round 1 wiring: candidates 10873, accepted 337, reverted 0, dropped 16, routes 3, released 5,
        moved 0 (clock 0), markers 0, good, 2902 s, deck checks 135.8 s (10 markers), 124.0 s (8
        markers), 140.2 s (0 markers)
    round 2 wiring: candidates 6120, accepted 276, reverted 0, dropped 6, routes 3, released 2, moved
        0 (clock 0), markers 0, good, 2586 s, deck checks 96.8 s (7 markers), 103.9 s (6 markers),
        96.4 s (0 markers)
    round 3 wire_free: candidates 1263, accepted 107, reverted 0, dropped 0, routes 0, released 0,
        moved 0 (clock 0), markers 0, good, 243 s

func/SS TNS read -1,051.6 ps after round 1's extraction (-816.4 ps
estimated) and -562.5 ps after round 2's (-414.9 ps estimated). The
estimate error at SS was 9.4 ps at the 95% quantile in round 1 and
11.2 ps in round 2, about twice that of the earlier runs, so round 2's
guard band rose to 9.4 ps; its cause was not examined. The result keeps
378 pin swaps, 276 Vt swaps, 32 resizes, 8 downsizes, 3 clones and a
buffer. The 11 endpoints left have the reason buffer_removal_off. Replay
repeated the six routes with equal digests in 2,764 s, and sign-off of the
result (timing, frozen, placement, routing) passed but slack. The target
took 2 h 27 min with a largest process of 17.1 GB.

| Figure | Start | Result | Bar |
|---|---|---|---|
| func/SS WNS (ps) | -115.89 | -72.15 | not worse |
| func/SS TNS (ps) | -2,222.84 | -346.70 (an 84.4% cut) | at least -333.43 (85%) |
| func/SS setup failures | 47 | 11 | |
| Hold failures, electrical violations | 0, 0 | 0, 0 | 0, 0 |
| Standard-cell area (um2) | 4,333.643 | 4,334.634 (+0.02%) | at most 103% |
| Leakage at FF (nW) | 74,313.6 | 74,888.7 (+0.77%) | at most 110% |

The bar is missed by 13.3 ps. This is the best full-size cut of any run.
The whole sign-off (function, logic, layout, decks, DRC on every window)
was not run on it. The run's trials used a worker
which kept a clone's source-net cone after the clone (commit 8193ce3
mends it); the judge reads the result in full in a fresh process, so the
figures above do not rest on the trials. The next attempt that the report
points to is this configuration with buffer removal set; section 16 ran
that on the same tool and reached 77.0%, so the two levers do not simply
add, and the difference between the two runs' candidate counts and
estimate errors is the first thing to read.

![Cells changed by the release configuration at commit f16dbb6](pictures/fft-full-attempt-f16dbb6-changes.png)

### 17.1 Whole sign-off of this result

tests/signoff/run_groups.py ran every group on this result at two jobs
(clean clone of commit f16dbb6, the start's groups of runs/release-1.0.md
section 3 copied into its output folder, `--start-done`), beside two
full-size tool runs, from 16:01 to 17:02. Every group passes but slack,
except the whole-die DRC, which finds one marker that the start lacks.

    open  slack           221.0 s
          setup/func/SS: -0.072145 ns (at least 0), ... 11 of 3216 endpoints
    FAIL  eco-fft                      drc_whole      1480.3 s
            drc_whole: 32915 markers in 16 rules over 169 windows of .../eco-fft.gds
            drc_whole: 1 markers that the start lacks
      M4.S.3 105.185 72.144 105.185 72.15
    PASS  eco-fft                      new_markers       0.0 s
    RUN_GROUPS FAIL

The marker is the tip of net5671's M4 wire, 42 nm below net5220's start M4
wire and 42 nm above a VDD strap. Neither net5671 nor VDD changed, so the
tool's deck check, which kept only markers touching a routed or released
net, could not see it. net5220 was routed in round 1 and left that track.
The deck's tip-to-tip rule grows each M4 wire by 48 nm toward the adjacent
tracks before it measures 40 nm, so net5220's wire had merged with net5671's tip,
and its removal uncovered the tip. Commit 453f277 makes the deck check take
the tiles of the wiring that routed nets held before the route, and keep a
marker within 0.1 um of such a shape under the net that left it
(specification, section 12.1). That commit had not run at full size when
this was written.

## 18 Commit 836ad85: trials that keep restored wires

Section 17's round estimates were optimistic by up to 48 ps at an endpoint
(g_multiply[2].im_re_q[21], predicted +279.4 ps, extracted +231.6 ps at
func/SS), on a path where only one cell had changed, a Vt swap of
_41604_. That cell loads net5218, whose extracted wire gives 36 ps of
delay and 116 ps of slew at _41604_/A. An OpenSTA script on the start
(read the SPEF, save the driver's reduced pi model and Elmore delays, cut
and join the driver, set them again, then replace a load's master) showed
the cause: the slack was 215.20 ps with the SPEF and with the models set
again, and 242.64 ps once the load was replaced, because replacing a cell
drops the models set on the driver of every net it touches. The scenario
worker gave back such models after every undone trial that had rewired
the net, and set again after a swap only the models of estimated nets, so
from then on the net was timed with no wire. Commit 836ad85 sets the
restored models again after a swap and its undo, and commit 4d05012 moves
their far capacitance by the change in the loads' pins (a resize of a load
had left acc_q[0] of the worker block 2.1 ps optimistic). Tests written
apart from the code (tests/workers/test_trial_restored_nets.py) fail on
the worker before the first of these commits.

The release configuration then ran in a clean clone of commit 836ad85
through tests/eco/run_block.py, beside section 19's run, four helper
sessions and a whole sign-off, so the machine's load stood at about 26 on
15 cores during round 1, whose repair time is wall-clock. Round 1 made 7
draws in its 1,200 s, against 16 in section 17.

| Round | Candidates | Kept | Dropped | func/SS TNS estimated | extracted | Estimate error at SS, 95% / largest |
|---|---|---|---|---|---|---|
| 1 wiring | 5,274 | 250 | 13 | -1,100.1 ps | -1,072.8 ps | 3.4 / 7.9 ps |
| 2 wiring | 8,116 | 236 | 10 | -623.1 ps | -618.0 ps | 2.2 / 10.2 ps |
| 3 wire-free | 1,506 | 130 | 0 | | -440.7 ps (tool) | |

The estimate error is back to the size of the earlier runs, and each
round's predicted TNS is within 28 ps of its extraction, where section 17
predicted -414.9 ps for a round that extracted at -562.5 ps. The cut is
smaller all the same: the tool reads func/SS TNS -440.7 ps (80.2%), WNS
-76.5 ps, with area +0.04% and leakage +0.71%. Round 2 stopped when a draw
kept nothing, not on time. The 15 endpoints left are again the top
multiplier bits, each with the reason buffer_removal_off. Why the timer
with wires kept finds less to keep than the timer of section 17 was not
examined beyond this: section 17's optimistic nets let candidates show a
gain at endpoints whose real gain was smaller, and some of those were
real gains all the same.

The judge, in a fresh process, reads func/SS TNS -440.71 ps and WNS
-76.46 ps, as the tool does, with JUDGE FAIL on that TNS alone and no start
cell moved. Sign-off's timing, frozen, placement and routing checks pass
on the result but slack. The replay timed out at run_block's 3,600 s,
because its route and check sessions took turns with those of two other
full-size runs, so this run's change list was not replayed in full.

![Cells changed at commit 836ad85](pictures/fft-full-attempt-836ad85-changes.png)

## 19 Commit 944f847: buffer removals after the other candidates

Section 16 ranked removals among the other candidates, and its rounds'
first draws took 541 s against 354 s without the lever, so its round 1
made four draws. Commit 944f847 tries removals only after every other
candidate of a draw, on the slacks those leave (specification, section
11.4.4; tests/tool/test_removal_order.py, written apart from the code).
eco-full-buffers.toml ran in a clean clone of that commit beside section
18's run, with the same load on the machine.

| Round | Candidates | Kept | Dropped | func/SS TNS estimated | extracted | Estimate error at SS, 95% / largest |
|---|---|---|---|---|---|---|
| 1 wiring | 4,819 | 239 | 12 | -1,066.0 ps | -1,053.9 ps | 3.2 / 7.8 ps |
| 2 wiring | 5,858 | 249 | 7 | -645.4 ps | -643.7 ps | 3.3 / 6.8 ps |
| 3 wire-free | 1,873 | 133 | 0 | | -431.1 ps (tool) | |

Two removals were kept, both in round 1. The judge, in a fresh process,
reads func/SS TNS -431.07 ps (80.6%) and WNS -69.86 ps, as the tool does,
with area +0.02% and leakage +0.68%, no start cell moved, and JUDGE FAIL
on that TNS alone. Sign-off's timing, frozen, placement and routing
checks pass on the result but slack. Its replay did not finish: its route
check was killed after 790 s to keep the machine's memory for section
18's replay and two tool runs, so this run's change list was not
replayed. The 15 endpoints left are the same top
multiplier bits, now with the reason path_exhausted. Over their paths the
report names 330 cells at their fastest master, 147 whose stronger master
has no room at its origin, and 612 rejected candidates: 384 pin swaps (234
without gain, 150 that would worsen another endpoint), 86 resizes, 68 Vt
swaps, 38 buffers, 18 clones and 18 removals (16 without gain). The
stock buffers on these paths split the fanout of a multiplier operand
register (place5269 serves u_im[18] on the paths to im_im_q[34] and [35],
for example), so a removal hands every sink back to the register. Room is the largest share that a lever not yet run at full size
addresses, and section 20 runs resizing with shifts.

![Cells changed at commit 944f847](pictures/fft-full-attempt-944f847-changes.png)

## 20 Commit a9dfec7: resizing with shifts

Section 19's reasons named 147 cells on the paths left whose stronger
master had no room at its origin. tests/cases/fft/eco-full-shifts.toml is
the release configuration with `setup.shifts` set (specification, section
11.4.6; a shift of at most 4 sites along the row). It ran in a clean clone
of commit a9dfec7, whose tool is that of commit 1aa2cd4: sections 18 and
19's fixes, port nets estimated, the launch-flop rules of commit 99f003c,
the front-end refusal and the deck check of vacated wiring. A run of the
release configuration on the same tool started beside it and was stopped
in its first route, to give this run the machine; it decided nothing.
Section 18's replay then held the route turn for about fifteen minutes
after its own time-out (commit 7ef15ff mends that), so round 1 took
5,313 s, of which the repair made 7 draws.

| Round | Candidates | Kept | Dropped | func/SS TNS estimated | extracted | Estimate error at SS, 95% / largest |
|---|---|---|---|---|---|---|
| 1 wiring | 5,737 | 259 | 12 | -1,028.0 ps | -961.0 ps | 3.6 / 7.9 ps |
| 2 wiring | 6,764 | 216 | 7 | -584.2 ps | -583.1 ps | 2.7 / 8.6 ps |
| 3 wire-free | 1,082 | 156 | 0 | | -393.1 ps (tool) | |

The result keeps 301 pin swaps, 258 Vt swaps, 39 resizes, 7 clones, 6
downsizes and a buffer, and 26 move edits of kept shifts. The tool reads
func/SS TNS -393.1 ps (82.3%) and WNS -76.2 ps, and 18 start cells moved,
the largest by 4 sites (0.216 um), the bound. Of the 13 endpoints left, 12
have the reason buffer_removal_off and one path_exhausted. Round 1 extracted
67 ps better than its estimate; the cause was not examined.

The replay was stopped after 1 minute to leave time for sign-off and the
judge before the session's end, which also stopped run_block, so the
result's sign-off and judge ran by the same functions of
tests/eco/run_block.py from a short script outside the repository. Shifts
bypass the front-end refusal (README, known issues), and the whole-die
DRC, which would show such markers, was not run on this result.

The judge, in a fresh process, reads func/SS TNS -393.05 ps (82.3%) and
WNS -76.24 ps, as the tool does, with area +0.04%, leakage +0.74%, 18 start
cells moved and a largest displacement of 4 sites against the bound of 4,
and JUDGE FAIL on that TNS alone. The tool, the judge and sign-off each
count 18 moved cells. Sign-off's timing, placement and routing checks,
and its frozen checks with frozen placement left out, as the
specification sets for a result with shifts, pass but slack.

![Cells changed at commit a9dfec7](pictures/fft-full-attempt-a9dfec7-changes.png)

## 21 Commit b462d4f: the review fixes, with shifts, on a rebuilt start

The build folder did not survive a change of machine, so the start was
rebuilt from the frozen inputs first (runs/fft-start.md, last section). The
judge and sign-off read the frozen figures from it (func/SS WNS -115.89
ps, TNS -2,222.84 ps). tests/cases/fft/eco-full-shifts.toml then ran
through tests/eco/run_block.py with eco-check-full-shifts.toml in a clean
clone of commit b462d4f, the first full-size run with the deck check's
notes of released and removed nets' old wiring, shift plans put through
the front-end refusal, the port nets' own factors and the guard sample
without clock-only endpoints. The mirrored-cell fixes came later and do
not bear on this start, whose DEF holds no logic cell in FN or S (only
1,412 taps and 6 SRAMs). No other
full-size run shared the machine, but helper sessions ran worker and
small-case tests beside it (load 6 to 10 on 15 cores).

| Round | Candidates | Kept | Dropped | Estimate error at SS, 95% / largest | Endpoint sides left out as clock-only (SS) |
|---|---|---|---|---|---|
| 1 wiring | 1,925 | 170 | 6 | 2.3 / 6.2 ps | 1,336 |
| 2 wiring | 2,375 | 218 | 6 | 2.2 / 11.4 ps | 1,072 |
| 3 wire-free | 1,642 | 188 | 0 | | |

The result keeps 275 pin swaps, 254 Vt swaps, 33 resizes, a clone and a
downsize, and 13 start cells moved by shifts, the largest by the bound of
4 sites. No lever was refused for front-end markers. The port fit set
holds 117 nets (k_r 1.12, k_c 0.76 against 1.97 and 1.00 of the main fit),
so a port net's min analysis took the port factors. The tool read func/SS
TNS -438.0 ps and WNS -84.2 ps, and its 13 endpoints left are the top
multiplier bits, each with the reason buffer_removal_off. The run took
9,994 s (setup 3,022 s, route 6,392 s, its six deck checks 167 to 254 s),
and the target 3 h 57 min with a largest process of 15.6 GB. run_block
ended with RUN_BLOCK FAIL, on the replay's time-out and the listed TNS
miss.

The replay did not finish: run_block's limit of 3,600 s stopped it in
round 2's route checks (section 17's replay took 2,764 s on an idle
machine; this one shared it with CI and the small suite), so this change
list was not replayed in full and no digest was compared. The result's
sign-off (timing, frozen with placement left out, placement, routing) and
the judge ran in fresh processes twice: from a script outside the
repository while the replay ran, with the commands of run_block, and then
by run_block itself, with the same figures. Sign-off passes but slack. The judge reads func/SS TNS -438.02 ps (an 80.3% cut)
and WNS -84.24 ps, area +0.02%, leakage +0.73%, hold and electrical met
in every scenario, and JUDGE FAIL on that TNS alone. The tool, the judge
and sign-off each count 13 moved cells.

The cut is smaller than those of sections 17 and 20. Round 1 drew 1,925
candidates in its 1,200 s of repair, against 5,737 in section 20 and
10,873 in section 17, so it spent its time on fewer trials; why was not
examined. The draws are not logged, and two changes of this commit add
work to each draw that was not timed: every shift plan of a resize is now
enumerated and put through the front-end check, and each estimated net
now looks up whether it reaches a port. Timing one draw at full size with
and without each is the next step.

![Cells changed at commit b462d4f](pictures/fft-full-attempt-b462d4f-changes.png)

## 22 Commit 4bfc58f: make fft-eco from a clean checkout fails on its replay

A clean checkout of commit 4bfc58f with an empty build folder and an empty
HOME ran `make fft-start` and then `make fft-eco` on a machine of 15 cores
and 47 GB that nothing else loaded. The figures below are those of that
run's summary. Its logs and build folder are not on the machine of the
later sections.

| Step | Outcome |
|---|---|
| make fft-start | 3,441 s; 6_final.v and 6_final.def equal to the digests in runs/fft-start.md |
| tregaron-eco run | status 1 after 8,721 s, peak 17.1 GB; round 1 wiring 4,450 s with 5 setup draws in its repair time, round 2 wiring 3,722 s, round 3 wire-free 371 s |
| replay | stopped by run_block's limit after 3,600 s |
| sign-off of the result | timing, frozen, placement and routing pass but slack |
| judge | func/SS TNS -2,222.84 to -528.31 ps (a 76.2% cut), WNS -115.89 to -90.01 ps, 16 endpoints failing; hold and electrical 0 in every scenario; area +0.03%; FF leakage +0.54%; no start cell moved |
| make fft-eco | RUN_BLOCK FAIL on the replay, exit status 2, after 12,686 s |

The committed full-size target therefore fails on its own replay step, as
section 21's did, and its cut is below every figure given since release
1.0 (80.3% to 84.4%). In round 1 the front-end rule for cells beside
mirrored taps (rule 4 of the specification's section on front-end
markers) refused 11 Vt swaps, 7 buffers, 2 resizes, a clone and a
downsizing, among them Vt swaps of the launch registers of failing
multiplier paths (u_core.twiddle_data_q[24], [78], [95] and [96]).

### 22.1 Cause

The change list replays every route attempt of a wiring round. Section
21's own records show where the time goes: its route total was 6,392 s for
six attempts (three in each wiring round), each a scratch route of the
whole block and a route check, 650 to 1,100 s an attempt, with a deck
check of 167 to 254 s in each. A replay of two such rounds routes six
times, so it cannot end inside 3,600 s. In both wiring rounds the same
pin swaps (_41076_ C/A and _42663_ C/A) failed their routes and were
dropped after the second attempt. Round 2 drew them again, because
nothing kept the first round's route failure, so it spent two more
attempts on them.

The cut depends on the machine. The repair of a round is bounded by
wall-clock time (1,200 s in the full-size configuration), and each draw
takes about 630 trials of about 1.2 s at full size, so a round makes two
to five draws according to the machine's load.

### 22.2 Fix and the run that followed

The change list became version 2. A replay routes only the last route
attempt of each wiring round, from the wiring that the round opened
with, and records the earlier attempts without routing them. A candidate
whose edits equal those of a change that a failed route dropped is not
drawn again. The front-end rule beside mirrored row-end taps was
narrowed to the cases that the kit's deck marks (runs/mirrored-tap-junctions.md).
Each round's report now gives the seconds of its steps.

A clean clone of commit 055b366 ran `make fft-eco` at NUM_CORES=4, with
the first start's stages kept from the shared build folder after their
stamps matched. Nothing else ran on the machine for most of the run.

| Step | Section 22 (4bfc58f) | This run (055b366) |
|---|---:|---:|
| tregaron-eco run (s) | 8,721 | 9,642 |
| replay (s) | over 3,600, stopped | 920, digests equal |
| make fft-eco (s) | 12,686, RUN_BLOCK FAIL | 11,078, RUN_BLOCK MISS (listed TNS bar) |
| func/SS TNS (ps) | -528.31 (76.2% cut) | -533.28 (76.0% cut) |
| func/SS WNS (ps) | -90.01 | -84.27 |
| Failing endpoints at func/SS | 16 | 18 |
| Candidates refused beside mirrored taps | 22 in round 1 | 0 |
| Peak memory (GB) | 17.1 | 16.6 |

Hold and electrical violations stayed at zero in every scenario,
standard-cell area rose 0.01% and FF leakage 0.50%, and no start cell
moved. The replay printed its two routes:

    tregaron-eco: replay round 1 route 3: 338.7 s
    tregaron-eco: replay round 2 route 3: 441.1 s

The rounds' own records show where a wiring round's time went.

| Step (s) | Round 1 | Round 2 |
|---|---:|---:|
| Repair (wall-clock limit) | 1,200 | 1,201 |
| Route attempts (scratch route) | 489, 365, 395 | 1,043, 595, 447 |
| Route checks | 279, 220, 237 | 271, 253, 232 |
| Deck checks | 201, 122, 145 | 205, 263, 199 |
| Extraction and timing | 66 | 65 |
| Whole round | 3,904 | 4,948 |

Three route attempts took two thirds of each wiring round, and a deck
check a fifth of each attempt. The repair was still cut by the
wall-clock limit after two draws in round 1 and three in round 2, so the
cut still depends on the machine. Section 23 gives the counted repair
that followed.

The picture below shows the 494 cells that the change list edits, in red
(tests/analysis/change_map.py on the result's database).

![Cells changed at commit 055b366](pictures/fft-full-055b366-changes.png)

### 22.3 Whole sign-off of this result

`make fft-signoff-full` then ran every sign-off group on the first start
and on this result in the same clone, at SIGNOFF_JOBS=2, in 4 h 5 min
beside other runs, with a peak of 7.2 GB. Every group passed on both, with
the result's setup slack on the pending list:

    PASS  eco-fft                      function        586.1 s
    PASS  eco-fft                      logic           245.3 s
    PASS  eco-fft                      timing          987.8 s
    PASS  eco-fft                      layout          542.5 s
    PASS  eco-fft                      decks          1197.8 s
    PASS  eco-fft                      drc_whole      3252.9 s
            drc_whole: 0 markers that the start lacks
            start 9460, result 9445, new 0

The logic group's equivalence check passed, so the result's logic equals
the start's, and the whole-die DRC found no marker that the start lacks.

## 23 Why section 21's first round drew 1,925 candidates, and the counted repair

The coordinator log of section 21's run was read (it does log each draw;
section 21 said it did not). A round's candidate count is the sum of what
its draws build, and a draw builds about the same number in each run, so
the count measures how many draws the round's 1,200 s allowed.

    [  229.2] round 1 wiring opens
    [ 1108.0] round 1: setup draw 1 over 47 failing endpoints accepted 127
    [ 1431.0] round 1: setup draw 2 over 39 failing endpoints accepted 43
    [ 5610.2] round 2: setup draw 3 over 25 failing endpoints accepted 24

The figures of the three runs' first rounds are compared below. All three
ran tests/cases/fft/eco-full.toml or eco-full-shifts.toml, whose repair
limit is the same 1,200 s (`limits.repair_s`), with four threads a worker.

| Run | Draws | Candidates | Candidates a draw | Repair time a draw |
|---|---|---|---|---|
| Section 17 (commit f16dbb6) | 16 | 10,873 | 680 | 75 s |
| Section 20 (commit a9dfec7) | 7 | 5,737 | 820 | 171 s |
| Section 21 (commit b462d4f) | 2 | 1,925 | 962 | 601 s |

The cause is the length of section 21's first draw. It took 879 s: 81 s to
build and estimate its candidates, then 629 trials of 684 members. Only 127
members were kept, and 557 were rejected (318 worsened an endpoint, 173
recovered too little, 12 broke a met endpoint). With 81% of members
rejected, the batch size of the specification's section 11.2 fell to one
member, so nearly every candidate had a trial of its own. The trials were
not slower: the median was 0.79 s (mean 1.19 s), against 0.78 s in
runs/trial-profile-full.md. The second draw was stopped by the wall-clock
limit after 242 trials and 323 s, with 43 changes kept, and round 2 was
stopped the same way in its third draw. Section 20's draws averaged 171 s,
so its first draw tried far fewer members. Its log was not kept, so which
of the changes between commits a9dfec7 and b462d4f gave section 21's first
draw more members to try (the enumerated shift plans and the port nets'
own factors both change which candidates estimate a gain) is not shown.
The machine's load does not explain it, since section 20 shared the
machine with a second full-size run and section 21 did not.

The repair of a round is now bounded by counted work (specification,
section 7.1) and the wall-clock limit is a safety stop. The full-size
configurations (eco-full.toml, eco-full-shifts.toml, eco-full-buffers.toml,
eco-full-w1.toml) allow 16 draws, 3,000 trials and 20,000 candidates a
round, at least the work of section 17's first round (16 draws, 10,873
candidates, and at most about 1,500 trials in its 1,200 s at the median of
0.78 s), with a
safety limit of 7,200 s.

The cost is estimated from section 21's log. A draw costs its build (21 to
81 s) and its trials (1.07 to 1.19 s each on average). Round 2's draws
took 484, 362 and 186 trials, about three quarters of the draw before. If
round 1's draws shrink the same way from its first draw's 629 trials, the
round makes about 2,500 trials, or about 3,000 s of trials and 500 s of
builds, against the 1,200 s it had. The trial count bounds a wiring round's
repair near 3,000 × 1.19 + 16 × 81 = 4,900 s in the worst case, below the
safety limit. Both wiring rounds of section 21 were cut at 1,200 s, so the
run of 9,994 s would take about 14,600 s (4.1 h) if both rounds reach
3,500 s, and 17,400 s (4.8 h) if both reach their trial bound, inside
run_block's 21,600 s for the tool. The make target, which took 3 h 57 min
in section 21, would take about 5 to 6 h. The wire-free round converged in
section 21 (13 draws, the last accepting nothing) and is not expected to
change. These are estimates; no full-size run has been made with the
counted repair.

## 24 Commit 550f6ce: the counted repair with cut candidates fails in its first round

The counted repair (section 23) and the cut candidates (specification,
section 11.2.1) were merged at commit 550f6ce, and a clean clone ran
tests/eco/run_block.py on tests/cases/fft/eco-check-full.toml at
NUM_CORES=5, with the first start's files read from the shared build
folder (their digests equal to runs/fft-start.md). The machine ran about
thirty other processes at the time (a rebuild of the first start, the LDPC
flow, sign-off of other results and test runs), with a load average of 29
to 37 on 15 cores.

The run ended with status 1 after 1,862 s, in round 1's third draw:

    [ 1274.3] round 1: setup draw 1 over 47 failing endpoints accepted 119
    [ 1846.3] round 1: setup draw 2 over 40 failing endpoints accepted 50
    [ 1861.1] failed step internal in round 1: AttributeError: 'Coordinator' object has no attribute 'time_left'

The cut code asked the coordinator for the time left in the round, a call
that the counted repair had removed when both were merged. The tests of
the cut code, written from the specification in a separate branch, had
found the same fault with stand-in workers and kept their tests as
expected failures. The run fell back to the start, and its sign-off and
judge were not of a result.

The cut code now stops on the round's wall-clock safety stop, as the other
candidate builders do (commit 8740219), and the cut tests run as plain
tests. The first two draws took 1,057 and 572 s on the loaded machine,
against 915 and 285 s for the same two draws in section 22.2, and accepted
119 and 50 changes against 119 and 44.

### 24.1 The run again at commit 4e0fd34, stopped by memory

The same clone ran the same call again at commit 4e0fd34, with the time
check mended and the turn of the route sessions in place, from 16:05. Its
first wiring round made the 16 draws that the configuration allows, the
last of them accepting nothing, and kept 299 changes in 1,991 trials,
among them one cut of six that the draws built:

    [  263.6] round 1 wiring opens
    [ 1084.3] round 1: setup draw 1 over 47 failing endpoints accepted 119
    [ 4020.0] round 1: setup draw 16 over 25 failing endpoints accepted 0
    [ 5219.6] failed step route in round 1: worker layout: route: tool: eco: tool: route: check of the routed nets failed

The repair of the round took 3,756 s on the loaded machine, against the
estimate of section 23 of about 3,500 s. The route check of the first
attempt was then killed by the kernel for memory (13.9 GB resident)
while two stock flows of the FFT engine, the LDPC decoder's flow and the
sign-off of section 22.2's result ran beside it:

    Out of memory: Killed process 18474 (openroad.bin) total-vm:14366676kB, anon-rss:13930580kB

The turn of section 12.3 of the specification keeps the tool's own route
sessions apart and knows nothing of other programs, so it cannot prevent
this. The run fell back to the start with status 1. No full-size run of
the counted repair has yet reached the end of a wiring round; the next
one needs the machine to itself, or at least no stock flow beside it.

## 25 Commit 643c490: the counted repair with cut candidates, to its end

A clean clone of commit 643c490 ran tests/eco/run_block.py on
tests/cases/fft/eco-check-full.toml at NUM_CORES=8, with the first start's
files read from the shared build folder (their digests equal to
runs/fft-start.md). It began on an idle machine; a rebuild of the LDPC
start, sign-off of the drop start, a first LDPC tool run and several
test runs came and went beside it, at a load of 6 to 25 on 15 cores.
The LDPC rebuild was stopped before the first route check, so that the
check had its memory.

The tool ended with status 1 on the listed TNS bar alone, after
13,683 s:

    status 1: bars missed: func/SS TNS -375.5 of -2222.8

| Round | Draws | Trials | Candidates | Kept | Dropped | Routes | Stop | Time (s) |
|---|---:|---:|---:|---:|---:|---:|---|---:|
| 1, wiring | 16 | 1,991 | 11,515 | 299 | 12 | 3 | converged | 8,978 |
| 2, wiring | 16 | 1,407 | 7,953 | 195 | 0 | 2 | converged | 3,698 |
| 3, wire-free | 16 | 562 | 1,360 | 180 | 0 | 0 | draws | 737 |

Round 1's repair took 3,528 s and its three route attempts 5,185 s with
their checks; round 2's repair took 1,672 s and its two attempts 1,781 s.
The extraction after round 1 read a func/SS TNS of -1,012.2 ps (-996.6 ps
estimated), after round 2 -558.7 ps (-541.1 ps estimated). The kept
changes were 321 pin swaps, 293 Vt swaps, 35 resizes, 14 clones, 8
downsizes, 3 cuts and 12 reverts. Area rose by 2.1 um2 and leakage by
622 nW of the allowances of 130.0 um2 and 7,431 nW. No start cell moved.

Fourteen failing endpoints were left, all at the top bits of the
multiplier outputs. Seven name a change that a failed route dropped in
round 1, on the nets _18815_, _24421_, net5018, net4917 and net3392
(the first two failed their routes in section 22.2's run too), and the
tool does not draw a dropped change again. The
other seven name the draw count of the wire-free round: its sixteenth
draw still kept two Vt swaps, after 3, 3 and 3 in the three before it,
at 10 to 20 s a draw, while both wiring rounds had converged within
their sixteen. The full-size configurations now allow 48 draws a round
(commit ad54676), which changes only rounds that have not converged by
their sixteenth draw; this was not run.

The replay routed round 1's third attempt and round 2's second in 942 s
and ended with status 0, which it gives only where every round's netlist
and wiring digests equal those of the change list. Sign-off's timing,
frozen, placement and routing checks then passed on the result but slack,
and the judge read it in a fresh process.

| Figure | Start | Section 22.2 (055b366) | This run (643c490) |
|---|---:|---:|---:|
| func/SS TNS (ps) | -2,222.84 | -533.28 (76.0% cut) | -371.77 (83.3% cut) |
| func/SS WNS (ps) | -115.89 | -84.27 | -72.84 |
| Failing endpoints at func/SS | 47 | 18 | 13 |
| Hold and electrical, every scenario | 0 | 0 | 0 |
| Standard-cell area (um2) | 4,333.64 | +0.01% | 4,335.74 (+0.05%) |
| Leakage at FF (nW) | 74,313.6 | +0.50% | 74,935.8 (+0.84%) |
| RVT, LVT, SLVT cells | 28,027, 2,345, 8,123 | | 27,767, 2,576, 8,166 |
| Start cells moved | | 0 | 0 |
| tregaron-eco run (s) | | 9,642 | 13,683 |
| Replay (s) | | 920 | 1,119 |
| make target or run_block (s) | | 11,078 | 15,358 |
| Largest process (GB) | | 16.6 | 19.0 |

The judge failed the TNS bar alone (-371.77 ps against -333.43 ps), and
run_block ended with RUN_BLOCK MISS on that listed bar. The cut is the
second best so far, 38.3 ps short of the bar, against 84.4% at commit
f16dbb6 (section 17), and unlike every earlier full-size run it comes
from counted work, so it does not depend on the machine's load.

The picture below shows the 591 cells that the change list edits, in red
(tests/analysis/change_map.py on the result's database).

![Cells changed at commit 643c490](pictures/fft-full-643c490-changes.png)

## 26 Commit bb24822: 48 draws and the path guard; round 1 fails to settle its routes

The machine was new, so a clean clone of commit 8b4c9d5 rebuilt the first
start from an empty folder, with equal digests (runs/fft-start.md), and
was then moved to commit bb24822, which adds the path guard (specification, section 8)
to the 48 draws a round of commit ad54676 and the repeat-route rule of
commit 74a06b7. `make fft-eco` ran at NUM_CORES=6 beside a rebuild of the
drop start, the LDPC decoder's tool run and, for about a quarter of an hour,
the drop's tool run, which was stopped to leave memory for the route
checks.

The tool ended with status 1 after 6,204 s on a failed step:

    status 1: bars missed: func/SS TNS -776.8 of -2222.8
      failed step route in round 1: 40 markers or opens left on the changed nets after 6 route attempts

Round 1 converged after 19 draws in 1,772 s of repair, with 2,160 trials
and 321 changes kept (202 pin swaps, 78 Vt swaps, 25 resizes, 11 clones,
4 downsizes and a cut). Of 375 failed trials timed again path by path, 22
then passed. Its routes then went as below.

| Step | Failing nets | Action before the next step |
|---|---|---|
| Route 1 | 12, among them _24421_, net3392 and net4917 as in every run | route again |
| Route 2 | 13 | changes dropped, wiring given back to 11 nets |
| Route 3 | 4 (net3986, net5139, net5219, net5537) | settling: 13 changes dropped, wiring given back to 12 nets |
| Check 4 | 20 or more, at least 12 of them clean after route 3, and net5218 and net5258 among those given back | 24 dropped, 34 given back |
| Check 5 | 20 or more, among them net5018 with 12 markers | 15 dropped, 19 given back |
| Check 6 | 13 | none: the settling steps are spent |

The round was not extracted, and the run fell back to the start's
database, so all 321 changes were lost. The wire-free round 2 then kept
380 Vt swaps in 21 draws and 482 s. Replay of that round gave equal
digests in 36 s, and sign-off's timing, frozen, placement and routing
checks passed but slack. make fft-eco took 1 h 49 min with a largest
process of 17.8 GB and ended with RUN_BLOCK FAIL, on the failed route
step.

| Figure | Start | Section 25 (643c490) | This run (bb24822) |
|---|---:|---:|---:|
| func/SS TNS (ps) | -2,222.84 | -371.77 (83.3% cut) | -776.83 (65.1% cut) |
| func/SS WNS (ps) | -115.89 | -72.84 | -97.77 |
| Failing endpoints at func/SS | 47 | 13 | 24 |
| Hold and electrical, every scenario | 0 | 0 | 0 |
| Standard-cell area | 4,333.64 um2 | +0.05% | +0.00% |
| Leakage at FF | 74,313.6 nW | +0.84% | +1.24% |
| Start cells moved | | 0 | 0 |

The picture shows the 350 cells that the result's change list edits, all
from the wire-free round, in red (tests/analysis/change_map.py).

![Cells changed at commit bb24822](pictures/fft-full-bb24822-changes.png)

### 26.1 Cause

Each settling step gives a net that no kept change touches any more the
wiring it had when the round opened, and checks again without routing.
Route 3 and the routes before it had laid other changed nets around the
given-back nets' new wiring, which the old wiring does not match, so the
old wiring comes back across them: check 4 found markers on nets that
route 3 had left clean and on given-back nets themselves. Each further
step drops and gives back more, and the markers spread instead of
shrinking. Section 25's run, before commit 74a06b7, dropped 12 changes in
round 1 and closed after its third route; here the same rule of commit
74a06b7 also gave wiring back before route 3 (11 nets), and route 3 failed
on four nets that had not failed before. That the give-back before route 3
caused those four failures is likely but was not traced marker by marker.

The fix that follows from this, not yet made: after the last route, a net
that a give-back would cross is routed again instead of given back, or
the settling ends with one route of the nets that the given-back wiring
blocks; and a give-back before a route is checked against the wiring laid
since the round opened. Until then a wiring round at full size can lose
all its changes, and the 85% bar was not tried again with the 48 draws or
the path guard in a wiring round that kept its changes.
