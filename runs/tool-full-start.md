# Tool run on the full-size start

`make fft-eco` (tests/eco/run_block.py with
tests/cases/fft/eco-check-full.toml) ran the tool on the frozen full-size
start (runs/fft-start.md, core period 1,335 ps) at commit ebe1e0c, with
the run configuration tests/cases/fft/eco-full.toml of the next commit:
the wire-free round alone (rounds.wiring = 0), two threads a worker, on a
machine that was also running a clean-clone CI run. Its sign-off of the
result failed on slack, whose row eco-fft:slack was added to the pending
list afterwards, and run_block therefore stopped before the judge; the
judge's three steps were then run by hand with run_block's own commands
and folders.

## Steps

| Step | Exit | Time (s) |
|---|---|---|
| tregaron-eco check | 0 | 116 |
| tregaron-eco run | 1 (TNS bar missed) | 966 |
| tregaron-eco replay (netlist and wiring digests equal to final.odb) | 0 | 68 |
| signoff, start (timing; slack pending) | 0 | 432 |
| signoff, result (timing, frozen, placement, routing) | 1 (slack, before its pending row) | about 640 |
| judge measure, start and result; compare | 0, 0, 1 (JUDGE FAIL: tns func/SS) | about 300 |

## Before and after

The judge's figures, on sign-off's extraction of each layout. Only func/SS
failed at the start.

| Scenario | WNS before (ps) | WNS after (ps) | TNS before (ps) | TNS after (ps) | Setup failures | Hold failures | Electrical |
|---|---|---|---|---|---|---|---|
| func/SS | -115.89 | -101.91 | -2,222.84 | -1,274.95 | 47, 33 | 0, 0 | 0, 0 |
| func/TT | 0 | 0 | 0 | 0 | 0, 0 | 0, 0 | 0, 0 |
| func/FF | 0 | 0 | 0 | 0 | 0, 0 | 0, 0 | 0, 0 |
| bringup/SS | 0 | 0 | 0 | 0 | 0, 0 | 0, 0 | 0, 0 |
| bringup/TT | 0 | 0 | 0 | 0 | 0, 0 | 0, 0 | 0, 0 |
| bringup/FF | 0 | 0 | 0 | 0 | 0, 0 | 0, 0 | 0, 0 |

| Bar | Before | After | Limit | Result |
|---|---|---|---|---|
| func/SS TNS | -2,222.84 ps | -1,274.95 ps (cut by 42.6%) | at least -333.43 ps (an 85% cut) | fail |
| WNS, every scenario | | no worse | not worse than the start | pass |
| Hold, every scenario | 0 | 0 | 0 | pass |
| Standard-cell area | 4,333.643 um2 | 4,333.643 um2 | at most 103% | pass |
| Leakage at FF | 74,313.6 nW | 74,541.7 nW (+0.31%) | at most 110% | pass |

RVT went from 28,027 to 27,962 cells, LVT from 2,345 to 2,390 and SLVT
from 8,123 to 8,143: 65 swaps from RVT to LVT and 20 from LVT to SLVT.

Sign-off's result run read setup slack -101.91 ps over 33 endpoints
(1.275 ns in all), equal to the tool's own figures, and passed frozen
(ports, logic, placement, clock tree, pins, outline), placement, routing,
electrical, parasitics, corners, clocks, constrained, exceptions and sdc.
The placement is the start's (runs/pictures/fft-start-placement.png),
since a wire-free round moves no cell.

## The tool's report

| Figure | Value |
|---|---|
| Setup candidates, in four draws | 514 |
| Changes kept | 85 Vt swaps |
| Routes, released nets, untouched nets moved (clock) | 0, 0, 0 (0) |
| Leakage ledger, setup | 186.0 nW spent of 7,313.0 nW (the hold reserve 731.3 nW) |
| Area ledger | nothing spent |
| Run time | 963 s: load 108, maps 27, setup 692, write 19 |
| Peak memory | 1.51 to 1.63 GB a scenario worker, 0.72 GB the layout worker |

Of the 47 start violations, 14 were fixed and 33 are left with the reason
path_exhausted: no cell on their worst paths has a faster flavour with
equal pin shapes, and some have a stronger size that does not fit beside
them, which a wire-free round cannot use in any case. The fourth draw
still accepted 13 swaps, so the limit of four draws may have cut some
gain. The start is 21% SLVT, set by the stock repair on exactly these
multiplier paths, so the Vt lever is mostly spent before the tool starts
(runs/fft-start.md).

## Not covered

No wiring round ran in this recorded run, so resizing, buffering, hold
repair with new cells, the ECO route and its replay were not exercised at
full size. Sign-off's function group, DRC and LVS decks, power and IR drop
were not run on the result.

## A run with one wiring round

The run configuration tests/cases/fft/eco-full-w1.toml (commit 42ed233)
adds one wiring round, with 20 minutes of repair a round, ahead of the
wire-free round. Its first run ended with status 1 after 49 minutes,
because a comment in that configuration file was edited while it ran and
the tool's check of its input digests caught the change; the file was
committed unchanged and the run repeated on a quiet machine, with the same
figures. The repeated run's figures follow, the tool's own and, below,
sign-off's and the judge's.

| Figure | Value |
|---|---|
| func/SS WNS, TNS (tool) | -115.9 to -100.1 ps, -2,222.8 to -1,178.6 ps (a 47.0% cut) |
| Round 1, wiring | 449 candidates, 27 Vt swaps, 3 resizes and 2 buffers kept; 2 route attempts, 1 net released, no net moved, no marker; good after its extraction; 2,181 s |
| Round 2, wire-free | 483 candidates in four draws, 80 Vt swaps; good; 564 s |
| Estimate error after round 1's extraction | 1,254 endpoint samples a corner; quantile 1.06 ps at SS (largest 21.0 ps), 0.80 ps at TT, 0.04 ps at FF |
| Violations left | 30, each path_exhausted |
| Ledger | area +0.364 um2 of 130.0; leakage +147.0 nW of 7,313.0 |
| Run time | 2,960 s: load 96, setup 1,802, route 812, extract 89, write 22 |
| Peak memory | 1.53 to 1.65 GB a scenario worker, 0.89 GB the layout worker |

The round's setup repair used its whole 20 minutes: at full size a trial
of a batch with estimated wiring took about five seconds, and most
batches held one candidate, because the failing endpoints share the
multipliers' cones.

Sign-off of the result (`signoff run signoff/eco-fft-w1.toml --only
timing,frozen,placement,routing --out build/signoff/fft-full-w1-result`)
read setup slack -100.13 ps over 30 endpoints, equal to the tool's own,
with slack open under the pending row eco-fft-w1:slack, and passed frozen
(ports, logic, placement, clock tree, pins, outline), placement, routing,
electrical, parasitics, corners, clocks, constrained, exceptions and sdc,
in 393 s. The judge compared the result with the start's measurement of
the wire-free run above.

| Bar | Before | After | Limit | Result |
|---|---|---|---|---|
| func/SS TNS | -2,222.84 ps | -1,178.63 ps (cut by 47.0%) | at least -333.43 ps | fail |
| func/SS WNS | -115.89 ps | -100.13 ps | not worse | pass |
| Hold and electrical, every scenario | 0 | 0 | 0 | pass |
| Standard-cell area | 4,333.643 um2 | 4,334.007 um2 (+0.01%) | at most 103% | pass |
| Leakage at FF | 74,313.6 nW | 74,498.1 nW (+0.25%) | at most 110% | pass |

The two new buffers sit on free sites and every start cell kept its place
(sign-off's frozen placement check), so the placement picture is the
start's.

`tregaron-eco replay` of this run's changes.tcl on the start database
(both rounds, with round 1's legalization, two route attempts, the net
release and fill) ended with status 0 in 832 s, so the netlist and wiring
digests of every round's end equal those recorded, and the last equal
final.odb's.
