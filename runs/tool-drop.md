# Tool run on the FFT engine's netlist drop

The drop's start (runs/fft-drop-start.md) fails setup at func/SS on three
endpoints, with a WNS of -20.67 ps and a TNS of -37.28 ps, and hold at FF
in both modes on four SRAM write-data pins by at most 0.34 ps. The tool
runs on it with the first start's run configuration, changed only in the
paths of its inputs (tests/cases/fft/eco-drop.toml).

## 1 Run at commit bb24822

The drop's start was rebuilt from an empty folder on a new machine with
equal digests (runs/fft-drop-start.md, section 8.1). A first `make
fft-drop-eco` in the same clone was stopped by hand after about a quarter of an hour, in
its first wiring round, to leave memory for the route checks of the first
start's and the LDPC decoder's tool runs beside it. The second ran at
NUM_CORES=4 beside the LDPC run and the end of the first start's run, and
ended with RUN_BLOCK PASS after 37 min 33 s (largest process 8.4 GB).

    status 0: every bar met

| Round | Draws | Trials | Kept | Dropped | Routes | Time (s) |
|---|---:|---:|---:|---:|---:|---:|
| 1, wiring | 1 | 18 | 20 | 2 | 2 | 801 |
| 2, wiring | 1 | 1 | 7 | 1 | 3 | 784 |
| 3, wire-free | 0 | 0 | 0 | 0 | 0 | 22 |

The change list keeps 19 pin swaps, 4 hold delays, 3 downsizes and a Vt
swap, with 3 reverts. Of five failed trials timed again path by path, one
then passed. u_core.u_butterfly.u_re[5] failed its first route in both
wiring rounds and passed once its wiring was given back. Replay gave
equal digests in 230 s, and sign-off's timing, frozen, placement and
routing checks passed on the result, as did the judge in a fresh process.

| Figure | Start | Result | Bar | Verdict |
|---|---:|---:|---|---|
| func/SS WNS (ps) | -20.67 | 0.00 | no worse | met |
| func/SS TNS (ps) | -37.28 | 0.00 | at least -5.59 (85% cut) | met |
| Setup failures at func/SS | 3 | 0 | | |
| Hold failures, func/FF and bringup/FF | 4 and 4 | 0 and 0 | 0 | met |
| Slew, capacitance, fanout, every scenario | 0 | 0 | 0 | met |
| Standard-cell area (um2) | 4,309.965 | 4,310.198 (+0.005%) | at most +3% | met |
| Leakage at FF (nW) | 73,967.1 | 73,967.9 (+0.001%) | at most +10% | met |
| RVT, LVT, SLVT cells | 28,142, 1,903, 8,095 | 28,145, 1,904, 8,095 | | |
| Start cells moved | | 0 | legal, at most 4 sites | met |

The picture shows the 26 cells that the change list edits, in red
(tests/analysis/change_map.py on the result's database).

![Cells changed on the drop's start at commit bb24822](pictures/fft-drop-bb24822-changes.png)

## 2 Every sign-off group

tests/signoff/run_groups.py then ran every group on the start
(signoff/fft-drop.toml) and on the result (signoff/eco-fft-drop.toml),
each in its own folder, with the whole-die DRC of both and the result's
markers compared with the start's, in 1 h 1 min at four jobs:

    PASS  fft-drop                     drc_whole       841.3 s
            drc_whole: 33231 markers in 16 rules over 169 windows of .../build/gds/fft-drop-start.gds
    PASS  eco-fft-drop                 drc_whole       763.7 s
            drc_whole: 33227 markers in 16 rules over 169 windows of .../build/gds/eco-fft-drop.gds
            drc_whole: 0 markers that the start lacks
    PASS  eco-fft-drop                 new_markers       0.0 s
            start 9339, result 9337, new 0

| Group | Start | Result |
|---|---|---|
| function (design, bench, coverage, gate-level simulation, mutants) | pass | pass |
| logic (size, structure, crossings, equivalence, RTL; frozen on the result) | pass | pass |
| timing | slack open (45 of 48 items), the rest pass | pass, setup slack +1.3 ps, hold slack +0.4 ps |
| layout (placement, grid, macros, routing, power 34.20 mW, IR drop) | pass | pass |
| decks (DRC sample, LVS) | pass | pass |
| Whole-die DRC | 33,231 markers in 16 stock rules | 33,227, none that the start lacks |

run_groups counts an open check as passing its group, so the start's
timing group, whose slack check is open on its setup and hold misses,
reads PASS in the summary. On the result every sign-off check passes,
slack included, so the drop's result signs off in full. The ASAP7 kit has no LVS deck, so lvs traces metal to
the cells' pins and extracts no device, as the README says for every
block.
