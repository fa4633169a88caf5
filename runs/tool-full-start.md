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
